# Store buffer top, scan shift mode

# shift clocks
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold the scan controls high, so that every flop shifts and the reset
# synchronizers pass the reset pins straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# tester budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# The last top chain (scan_in[87] to scan_out[87]) holds the reg_clk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 87} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {rst_n retire*_valid retire*_addr* retire*_data* retire*_mask* fence_valid l1_bank*_ready} $core_scan_in]]
set core_outputs [get_ports [concat {retire*_ready fence_ready l1_bank*_valid l1_bank*_addr* l1_bank*_data* l1_bank*_mask* l1_bank*_check*} $core_scan_out]]
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[87]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[87]}]

# core clock ports
set_input_delay {*}$core_clock -max 1250 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 1250 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# register clock ports
set_input_delay {*}$register_clock -max 1250 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 1250 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# No chain crosses between the clocks, and the crossings of the register bridge
# capture nothing while scan_en is high. Bound them to one shift cycle, which
# also covers the reset pins that scan_mode passes straight to the synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 5000
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 5000
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
