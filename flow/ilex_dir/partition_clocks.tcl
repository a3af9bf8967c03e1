# PARTITIONS' REGISTER CLOCK ARRIVALS
# The plan puts the host port registers at the mean clock arrival of the slice, and flat timing counts the host
# ports' 620 ps from that mean. The top's session sees the partitions as hardened blocks, whose registers it cannot
# count. This session times one partition's routed netlist on its extracted parasitics (its views) at one corner,
# from an ideal edge at its clk pin, with the derates of the functional SDC, and writes the number of its register
# clock pins and their mean arrival, midway between early and late, as flat timing takes them (macros left out).
# The top adds these to the arrival at each partition's clock pin (host_clock.tcl).
#
# Environment: PLATFORM_DIR, ILEX_PARTITION (the module), ILEX_PARTITION_VIEWS (the views' stem),
# ILEX_PARTITION_MACRO_LIBS, ILEX_CORNER (slow or fast) and ILEX_PARTITION_OUT (the file written).
set platform $::env(PLATFORM_DIR)
set module $::env(ILEX_PARTITION)
set views $::env(ILEX_PARTITION_VIEWS)
set corner $::env(ILEX_CORNER)
set corner_name [dict get {slow SS fast FF} $corner]

foreach vt {LVT RVT SLVT} {
  set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_name}_nldm_2*.lib*]
  if {![llength $libs]} {
    error "partition clocks: no $vt library at $corner_name in $platform/lib/NLDM"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
foreach lib $::env(ILEX_PARTITION_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $views.v
link_design $module
read_spef $views.spef

create_clock -name clk -period 952 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set count 0
set sum 0.0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[string match fake* [get_property [$pin instance] ref_name]]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "partition clocks: no arrival at [get_full_name $pin]"
  }
  set sum [expr {$sum + ($early + $late) / 2.0}]
  incr count
}
if {$count == 0} {
  error "partition clocks: no register of clk in $module"
}
set mean [expr {$sum / $count}]
set out [open $::env(ILEX_PARTITION_OUT) w]
puts $out [format "%s %s %d %.2f" $module $corner $count $mean]
close $out
puts [format "partition clocks: %s at %s, %d register clock pins, mean arrival %.1f ps after the clk pin" \
  $module $corner $count $mean]
