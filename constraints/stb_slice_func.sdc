# Store buffer slice, functional mode

set period 833.0

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Hold scan off in this mode. The layout flow sets LEAVE_SCAN_FREE so that repair also
# sees the shift paths and builds a buffer tree for scan_en.
if {![info exists ::env(LEAVE_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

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

# Input budgets, rebudgeted once from flat timing of the routed top (run 19, func
# at SS; the run record of the port rebudget gives the arrivals). Each group's
# budget is the latest arrival at any of its slice pins, from the mean clock
# arrival, rounded up to a whole percent of the period. Before the rebudget, the
# lookup lanes, fence and reset shared 40%, and grant and epoch 35%.

# Lookup lane data and byte mask: the retire steering registers sit in the
# north band, and the lanes' wires reach a south slice at 74% and 57%. Inside
# the slice they go straight to the entry's input register.
set_input_delay {*}$outside -max [expr {0.74 * $period}] [get_ports {lookup0_data* lookup1_data*}]
set_input_delay {*}$outside -max [expr {0.57 * $period}] [get_ports {lookup0_mask* lookup1_mask*}]
# lane address, which also feeds the slice's tag compare: 51%
set_input_delay {*}$outside -max [expr {0.51 * $period}] [get_ports {lookup0_addr* lookup1_addr*}]
# lane valid flags, fence token and reset: 41%
set_input_delay {*}$outside -max [expr {0.41 * $period}] [get_ports {lookup0_valid lookup1_valid lookup_fence rst_n}]
set lookup_inputs [get_ports {lookup0_* lookup1_* lookup_fence rst_n}]
set_input_delay {*}$outside -min 0.0 $lookup_inputs

# The grant registers sit at the north end of the spine, up to about 200 um from
# a south slice's pins: 33% in flat timing, budgeted at 35% as before. The drain
# epoch reaches the slices later, at 53%, and has its own budget now.
set_input_delay {*}$outside -max [expr {0.35 * $period}] [get_ports {drain_grant*}]
set_input_delay {*}$outside -max [expr {0.53 * $period}] [get_ports {drain_epoch*}]
set grant_inputs [get_ports {drain_grant* drain_epoch*}]
set_input_delay {*}$outside -min 0.0 $grant_inputs

# drain, credit, epoch and event outputs to the spine. The top takes up to 66.4%
# of the period after the slice's pins in flat timing (the drain request entry
# to the bank arbiter), so their budget goes from 65% to 67%.
set drain_outputs [get_ports {drain_req_* drain_valid drain_addr* drain_data* drain_mask* drain_check* credit_return* slice_epoch* epoch_pending* event_*}]
set_output_delay {*}$outside -max [expr {0.67 * $period}] $drain_outputs
set_output_delay {*}$outside -min 0.0 $drain_outputs

# The configuration registers sit at the west end of the north band, up to about 300 um
# from an east slice, and change only on a register write. They are given 61% of the
# period for that wire in place of an exception (60% before the rebudget; 60.6% in
# flat timing).
set config_inputs [get_ports cfg_*]
set_input_delay {*}$outside -max [expr {0.61 * $period}] $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs

# Scan ports carry data only in shift mode. Here they keep half the period so that their
# paths stay timed and the enable tree is built.
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
