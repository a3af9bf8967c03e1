source /opt/signoff/sdc.tcl

# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Latency budget as in the functional mode: 280 ps in the top, 300 ps inside the partition.
set_clock_latency -source 280 [get_clocks clk]
set_clock_latency 300 [get_clocks clk]

# MODE
# Scan enable is held high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take 10%.
set typical_only [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" snp_*]

# PORT BUDGETS
# Shift runs at 10 ns, and every port gets half of it.
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {sj_* snp_* wb_* wc_* er_* rst_n dir_ready scan_en scan_in[*]}]
set outputs [get_ports -filter "direction == output" {snp_* wb_* er_* cu_* st_* scan_out[*]}]
set_input_delay {*}$outside -max [expr {$period / 2}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$period / 2}] $outputs
set_output_delay {*}$outside -min 0 $outputs
