lassign $argv top sdc out_dir threads
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Slow corner, LVT first so that picoseconds and femtofarads are the units. The macros' views are in ns and
# pF, so they come last.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# DFFHQx4 has no scan twin and scan flops come in by the swap after the floorplan. The narrow cells are
# barred in layout as well.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# REGISTERS
# Registers keep their names and polarity and none is merged, so the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
set_thread_count $threads

# PERIOD
# Built for the least area at a period of 900 ps, 5% under the clock, which leaves room for what layout
# loses. Against the given clock the bank's build judged it out of reach and relaxed every path (FLOW-042).
set_free_period -least 900

# DESIGN
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -tradeoff 3
report_results
report_estimate -path_count 10
report_cell_usage -flat

write_netlist $out_dir/synth.v
