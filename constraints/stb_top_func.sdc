# Store buffer top, functional mode

# core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold the scan controls at their functional values, so that the reset
# synchronizers and clock gates are timed as they run in the system.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# retire ports and fence sideband
set retire_inputs [get_ports {retire*_valid retire*_addr* retire*_data* retire*_mask* fence_valid}]
set_input_delay {*}$core_clock -max 330 $retire_inputs
set_input_delay {*}$core_clock -min 0 $retire_inputs
set retire_outputs [get_ports {retire*_ready fence_ready}]
set_output_delay {*}$core_clock -max 375 $retire_outputs
set_output_delay {*}$core_clock -min 0 $retire_outputs

# L1 bank write ports
set bank_ready [get_ports l1_bank*_ready]
set_input_delay {*}$core_clock -max 415 $bank_ready
set_input_delay {*}$core_clock -min 0 $bank_ready
set bank_outputs [get_ports {l1_bank*_valid l1_bank*_addr* l1_bank*_data* l1_bank*_mask* l1_bank*_check*}]
set_output_delay {*}$core_clock -max 375 $bank_outputs
set_output_delay {*}$core_clock -min 0 $bank_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -max 2000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -max 2000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Both resets assert asynchronously and are released through their own
# synchronizer, so only the wire to the synchronizer is bounded, to one core cycle.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] 833
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Requests cross from reg_clk with their address and write data held, and the
# register-port reset reaches the core through a two-flop synchronizer. The held
# words are loaded with the request flag and are read two core cycles after it
# is first sampled, so bound these to one and a half core cycles.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 1250
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge and the core reset return through two-flop synchronizers on
# reg_clk, and the read data is held while they pass. Bound them to one core
# cycle, far inside the two reg_clk cycles of the synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 833
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# scan ports
# They carry data only while scan_en is high, which this mode never sets, so
# their paths are timed in the shift mode alone. The tester delays are given
# here too, so that no port of this mode is left without one.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 87} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock 1250 [get_ports $core_scan_in]
set_output_delay {*}$core_clock 1250 [get_ports $core_scan_out]
set_input_delay {*}$register_clock 1250 [get_ports {scan_in[87]}]
set_output_delay {*}$register_clock 1250 [get_ports {scan_out[87]}]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
