source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 952 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan enable is held low in operation. The chains are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take 10%. They are visible only when the slice is timed flat,
# because the top alone sees the partitions as hardened blocks.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {hreq_* hrsp_* snp_*}]

set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# HOST REQUEST AND RESPONSE
set host_in [get_ports -filter "direction == input" {hreq_* hrsp_*}]
set host_out [get_ports -filter "direction == output" {hreq_* hrsp_*}]
set_input_delay {*}$clk_arrival -max 620 $host_in
set_input_delay {*}$clk_arrival -min 0 $host_in
set_output_delay {*}$clk_arrival -max 620 $host_out
set_output_delay {*}$clk_arrival -min 0 $host_out

# HOST SNOOPS
set snoop_in [get_ports -filter "direction == input" snp_*]
set snoop_out [get_ports -filter "direction == output" snp_*]
set_input_delay {*}$clk_arrival -max 475 $snoop_in
set_input_delay {*}$clk_arrival -min 0 $snoop_in
set_output_delay {*}$clk_arrival -max 475 $snoop_out
set_output_delay {*}$clk_arrival -min 0 $snoop_out

# CXL.MEM CHANNELS
set cxl_in [get_ports -filter "direction == input" {m2s_* s2m_*}]
set cxl_out [get_ports -filter "direction == output" {m2s_* s2m_*}]
set_input_delay {*}$clk_arrival -max 380 $cxl_in
set_input_delay {*}$clk_arrival -min 0 $cxl_in
set_output_delay {*}$clk_arrival -max 340 $cxl_out
set_output_delay {*}$clk_arrival -min 0 $cxl_out

# SCAN PORTS
# The partitions' chains come first and the top's clk chains next. The last chain holds the top's pclk flops.
set pclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set scan_clk_in [get_ports scan_en]
set scan_clk_out {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  lappend scan_clk_in [get_ports "scan_in\[$chain\]"]
  lappend scan_clk_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_arrival -max 476 $scan_clk_in
set_input_delay {*}$clk_arrival -min 0 $scan_clk_in
set_output_delay {*}$clk_arrival -max 476 $scan_clk_out
set_output_delay {*}$clk_arrival -min 0 $scan_clk_out

# APB AND THE PCLK SCAN CHAIN
set apb_in [concat [get_ports -filter "direction == input" apb_*] [get_ports "scan_in\[$pclk_chain\]"]]
set apb_out [concat [get_ports -filter "direction == output" apb_*] [get_ports "scan_out\[$pclk_chain\]"]]
set_input_delay {*}$pclk_arrival -max 5000 $apb_in
set_input_delay {*}$pclk_arrival -min 0 $apb_in
set_output_delay {*}$pclk_arrival -max 5000 $apb_out
set_output_delay {*}$pclk_arrival -min 0 $apb_out

# CROSSINGS BETWEEN PCLK AND CLK
# Configuration words and register reads cross on a request and acknowledge pair through two-flop synchronizers,
# and the held words are sampled only once the handshake has settled. The data paths are bounded to one core cycle.
set_max_delay 952 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# Both resets are asynchronous at their pins and reach only the first stage of their own reset synchronizer.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
