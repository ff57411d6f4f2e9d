# Binner clock and port constraints

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode
if {$scan_state ne "free"} {
  # Hold the shift enable at 0, where it selects the functional data.
  set_case_analysis $scan_state [get_ports scan_en]
}
# Hold the test mode at 1 in shift, where it keeps the internal reset inactive, and at 0 otherwise.
set_case_analysis $test_mode [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets from the mean clock arrival
set outside [at_mean_arrival clk]

# West: segment input
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set west_outputs [get_ports s_axis_tready]
set_input_delay {*}$outside -max $budget(west) $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $budget(west) $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# East: strip output
set east_inputs [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tkeep[*]}]
set_input_delay {*}$outside -max $budget(east) $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max $budget(east) $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# South: reset, scan and memory test
set south_inputs [get_ports {rst_n scan_en scan_mode scan_in[*] mbist_en mbist_select[*] mbist_addr[*]
  mbist_write mbist_read mbist_wdata[*] mbist_wmask[*] mbist_slice[*]}]
set south_outputs [get_ports {scan_out[*] mbist_rdata[*]}]
set_input_delay {*}$outside -max $budget(south) $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $budget(south) $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# North: status flags
set north_outputs [get_ports {status_busy status_seg_overflow status_config_error}]
set_output_delay {*}$outside -max $budget(north) $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
