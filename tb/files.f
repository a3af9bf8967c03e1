rtl/common/ilex_pkg.sv
rtl/bank/bank_counters.sv
rtl/bank/bank_fifo.sv
rtl/bank/bank_pick.sv
rtl/bank/bank_pipe.sv
rtl/bank/bank_queues.sv
rtl/bank/dir_ecc_dec.sv
rtl/bank/dir_ecc_enc.sv
rtl/bank/dir_flush.sv
rtl/bank/dir_init.sv
rtl/bank/dir_way.sv
rtl/bank/ilex_bank.sv
rtl/bank/job_slots.sv
rtl/bank/tracker.sv
rtl/bank/victim_select.sv
rtl/common/ilex_clock_gate.sv
rtl/common/ilex_port_in.sv
rtl/common/ilex_port_out.sv
rtl/common/ilex_rf_128x64.sv
rtl/common/ilex_sram_256x64.sv
rtl/common/ilex_sram_64x256.sv
rtl/common/ilex_sync.sv
rtl/snoop/dirty_buffer.sv
rtl/snoop/ilex_snoop.sv
rtl/snoop/snoop_arbiter.sv
rtl/snoop/snoop_collect.sv
rtl/snoop/snoop_complete.sv
rtl/snoop/snoop_issue.sv
rtl/snoop/snoop_table.sv
rtl/snoop/writeback.sv
rtl/top/apb_regs.sv
rtl/top/bank_xbar.sv
rtl/top/cfg_sync.sv
rtl/top/cxl_port.sv
rtl/top/drs_path.sv
rtl/top/host_port.sv
rtl/top/ilex_dir.sv
rtl/top/reset_sync.sv
rtl/top/strip_arbiter.sv
rtl/top/strip_credits.sv
rtl/top/strip_queue.sv
rtl/top/strip_repeater.sv
sim/macros/fakeram7_64x256.sv
sim/macros/fakeram_256x64.sv
sim/macros/fakeregfile_128x64.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
tb/ilex_tb_pkg.sv
tb/ilex_tb_channel.sv
tb/ilex_tb_apb.sv
tb/ilex_tb_host.sv
tb/ilex_tb_device.sv
tb/ilex_tb.sv
