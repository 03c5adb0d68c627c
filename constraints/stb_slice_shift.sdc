# Store buffer slice, scan shift mode

set period 5000.0

# shift clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Hold the chains in shift: every scan flop takes its scan input and every clock gate
# is forced open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The data arrays have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains from and to the top's chains
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.65 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# functional and mode inputs at their share of the shift period
set functional_inputs [get_ports {lookup0_* lookup1_* lookup_fence rst_n drain_grant* drain_epoch* cfg_* scan_en scan_mode}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs

# functional outputs at their share of the shift period
set drain_outputs [get_ports {drain_req_* drain_valid drain_addr* drain_data* drain_mask* drain_check* credit_return* slice_epoch* epoch_pending* event_*}]
set_output_delay {*}$outside -max [expr {0.65 * $period}] $drain_outputs
set_output_delay {*}$outside -min 0.0 $drain_outputs
