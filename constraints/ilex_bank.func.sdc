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
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every channel meets a repeater flop in the strip, a short wire from the pin. That flop may sit up to the
# 120 ps skew across levels from the mean arrival of the bank's registers. With its clock to QN of 109 ps
# (SDFHx1, SS) and 30 ps of wire and buffer, an input arrives 259 ps after the mean, so inputs get 28% of
# the cycle. An output needs the same 120 ps, the wire and the strip flop's 40 ps setup, 190 ps or 20%.
# The strip flops are balanced to the partitions' insertion, and hold across the boundary is closed in
# flat timing, so the minimum delays are zero.
set input_budget [expr {0.28 * $period}]
set output_budget [expr {0.20 * $period}]
set outside [at_mean_arrival clk]

# HOST READS AND BISNPS
set queue_in [get_ports -filter "direction == input" {hq_* bq_*}]
set queue_out [get_ports -filter "direction == output" {hq_credit bq_credit}]
set_input_delay {*}$outside -max $input_budget $queue_in
set_input_delay {*}$outside -min 0 $queue_in
set_output_delay {*}$outside -max $output_budget $queue_out
set_output_delay {*}$outside -min 0 $queue_out

# NDR, DRS ARRIVAL, PAYLOAD AND RESPONSE SENT
set read_in [get_ports -filter "direction == input" {nd_* dr_* hd_*}]
set read_out [get_ports -filter "direction == output" dp_*]
set_input_delay {*}$outside -max $input_budget $read_in
set_input_delay {*}$outside -min 0 $read_in
set_output_delay {*}$outside -max $output_budget $read_out
set_output_delay {*}$outside -min 0 $read_out

# M2S REQ AND IMMEDIATE BIRSP
set message_in [get_ports {mr_credit br_credit}]
set message_out [get_ports -filter "direction == output" {mr_* br_*}]
set_input_delay {*}$outside -max $input_budget $message_in
set_input_delay {*}$outside -min 0 $message_in
set_output_delay {*}$outside -max $output_budget $message_out
set_output_delay {*}$outside -min 0 $message_out

# SNOOP JOBS AND COMPLETION UPDATES
set job_in [get_ports cu_*]
set job_out [get_ports sj_*]
set_input_delay {*}$outside -max $input_budget $job_in
set_input_delay {*}$outside -min 0 $job_in
set_output_delay {*}$outside -max $output_budget $job_out
set_output_delay {*}$outside -min 0 $job_out

# COMMANDS, STATUS AND RESET
set control_in [get_ports {cmd_* rst_n}]
set control_out [get_ports st_*]
set_input_delay {*}$outside -max $input_budget $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max $output_budget $control_out
set_output_delay {*}$outside -min 0 $control_out

# SCAN PORTS
set scan_in [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {$period / 2}] $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max [expr {$period / 2}] $scan_out
set_output_delay {*}$outside -min 0 $scan_out
