source /opt/signoff/sdc.tcl

# CLOCK
set period 952
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Latency budget: 280 ps in the top up to the partition pin, 300 ps from the pin to any register or macro.
# The network figure stands only until the tree is built.
set_clock_latency -source 280 [get_clocks clk]
set_clock_latency 300 [get_clocks clk]

# MODE
# Scan enable is held low in operation. The chains are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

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
# Channels to the strip are budgeted as in the bank: a strip flop up to 120 ps from the mean arrival here,
# 109 ps clock to QN and 30 ps of wire in front of an input (28% of the cycle), and 30 ps of wire and 40 ps
# of setup behind an output (20%).
# The host snoop ports keep the top's 475 ps at its pins, plus 25 ps of port buffer and wire in the top and
# the same 120 ps, 620 ps each way. Their port flops stand at the east edge, so the rest of the cycle is
# ample.
set input_budget [expr {0.28 * $period}]
set output_budget [expr {0.20 * $period}]
set host_budget 620
set outside [at_mean_arrival clk]

# SNOOP JOBS
set job_in [get_ports sj_*]
set_input_delay {*}$outside -max $input_budget $job_in
set_input_delay {*}$outside -min 0 $job_in

# HOST SNOOPS
set host_in [get_ports -filter "direction == input" snp_*]
set host_out [get_ports -filter "direction == output" snp_*]
set_input_delay {*}$outside -max $host_budget $host_in
set_input_delay {*}$outside -min 0 $host_in
set_output_delay {*}$outside -max $host_budget $host_out
set_output_delay {*}$outside -min 0 $host_out

# WRITEBACK AND ITS CMP
set writeback_in [get_ports {wb_credit wc_*}]
set writeback_out [get_ports -filter "direction == output" wb_*]
set_input_delay {*}$outside -max $input_budget $writeback_in
set_input_delay {*}$outside -min 0 $writeback_in
set_output_delay {*}$outside -max $output_budget $writeback_out
set_output_delay {*}$outside -min 0 $writeback_out

# BIRSP, COMPLETION UPDATES, STATUS, RESET AND DIRECTORY READY
set result_in [get_ports {er_credit rst_n dir_ready}]
set result_out [get_ports -filter "direction == output" {er_* cu_* st_*}]
set_input_delay {*}$outside -max $input_budget $result_in
set_input_delay {*}$outside -min 0 $result_in
set_output_delay {*}$outside -max $output_budget $result_out
set_output_delay {*}$outside -min 0 $result_out

# SCAN PORTS
set scan_in [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {$period / 2}] $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max [expr {$period / 2}] $scan_out
set_output_delay {*}$outside -min 0 $scan_out
