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

# lookup lanes and fence token from the issue register
set lookup_inputs [get_ports {lookup0_* lookup1_* lookup_fence rst_n}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $lookup_inputs
set_input_delay {*}$outside -min 0.0 $lookup_inputs

# The grant and drain epoch registers sit at the north end of the spine, up to about
# 200 um from a south slice's pins. Clock to output, four repeaters and the skew between
# the top's registers and the slice take about 200 ps at SS, so 35% leaves 90 ps spare.
set grant_inputs [get_ports {drain_grant* drain_epoch*}]
set_input_delay {*}$outside -max [expr {0.35 * $period}] $grant_inputs
set_input_delay {*}$outside -min 0.0 $grant_inputs

# drain, credit, epoch and event outputs to the spine
set drain_outputs [get_ports {drain_req_* drain_valid drain_addr* drain_data* drain_mask* drain_check* credit_return* slice_epoch* epoch_pending* event_*}]
set_output_delay {*}$outside -max [expr {0.65 * $period}] $drain_outputs
set_output_delay {*}$outside -min 0.0 $drain_outputs

# The configuration registers sit at the west end of the north band, up to about 300 um
# from an east slice, and change only on a register write. They are given 60% of the
# period for that wire in place of an exception.
set config_inputs [get_ports cfg_*]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs

# Scan ports carry data only in shift mode. Here they keep half the period so that their
# paths stay timed and the enable tree is built.
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
