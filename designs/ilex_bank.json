{
  "top": "ilex_bank",
  "files": [
    "rtl/common/ilex_pkg.sv",
    "rtl/common/ilex_clock_gate.sv",
    "rtl/common/ilex_sram_256x64.sv",
    "rtl/common/ilex_rf_128x64.sv",
    "rtl/bank/bank_fifo.sv",
    "rtl/bank/bank_pick.sv",
    "rtl/bank/bank_queues.sv",
    "rtl/bank/dir_ecc_enc.sv",
    "rtl/bank/dir_ecc_dec.sv",
    "rtl/bank/dir_way.sv",
    "rtl/bank/dir_init.sv",
    "rtl/bank/dir_flush.sv",
    "rtl/bank/victim_select.sv",
    "rtl/bank/tracker.sv",
    "rtl/bank/job_slots.sv",
    "rtl/bank/bank_counters.sv",
    "rtl/bank/bank_pipe.sv",
    "rtl/bank/ilex_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ilex_tb",
    "files": [
      "rtl/common/ilex_port_in.sv",
      "rtl/common/ilex_port_out.sv",
      "rtl/common/ilex_sram_64x256.sv",
      "rtl/common/ilex_sync.sv",
      "rtl/snoop/dirty_buffer.sv",
      "rtl/snoop/ilex_snoop.sv",
      "rtl/snoop/snoop_arbiter.sv",
      "rtl/snoop/snoop_collect.sv",
      "rtl/snoop/snoop_complete.sv",
      "rtl/snoop/snoop_issue.sv",
      "rtl/snoop/snoop_table.sv",
      "rtl/snoop/writeback.sv",
      "rtl/top/apb_regs.sv",
      "rtl/top/bank_xbar.sv",
      "rtl/top/cfg_sync.sv",
      "rtl/top/cxl_port.sv",
      "rtl/top/drs_path.sv",
      "rtl/top/host_port.sv",
      "rtl/top/ilex_dir.sv",
      "rtl/top/reset_sync.sv",
      "rtl/top/strip_arbiter.sv",
      "rtl/top/strip_credits.sv",
      "rtl/top/strip_queue.sv",
      "rtl/top/strip_repeater.sv",
      "tb/ilex_tb_pkg.sv",
      "tb/ilex_tb.sv",
      "tb/ilex_tb_apb.sv",
      "tb/ilex_tb_channel.sv",
      "tb/ilex_tb_device.sv",
      "tb/ilex_tb_host.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=bisnp_latency",
      "+test=conflicts",
      "+test=full_set",
      "+test=ecc",
      "+test=core_reset",
      "+test=apb_reset_window",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=backpressure",
      "+test=apb_regs",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ilex_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ilex_bank/config.mk",
    "sdc": [
      "constraints/ilex_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
