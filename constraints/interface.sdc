# Ports, derates and exceptions shared by both modes

# Drivers and loads
# The hand-off timing models leave the clock ports undriven (timing_view, set by flow/views.tcl)
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_ring}]
}
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_core_n rst_ring_n beam_tdata[*] beam_tvalid beam_tlast beam_tuser voxel_tready ring_in_data[*] ring_in_valid scan_en test_mode scan_in[*]}]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# Beam port, clk_core
set beam_inputs [get_ports {beam_tdata[*] beam_tvalid beam_tlast beam_tuser}]
set_input_delay {*}$core_outside -max 3.1 $beam_inputs
set_input_delay {*}$core_outside -min 0.0 $beam_inputs
set_output_delay {*}$core_outside -max 3.1 [get_ports beam_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports beam_tready]

# Voxel port, clk_core
set voxel_outputs [get_ports {voxel_tdata[*] voxel_tvalid voxel_tlast voxel_tuser}]
set_input_delay {*}$core_outside -max 2.8 [get_ports voxel_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports voxel_tready]
set_output_delay {*}$core_outside -max 2.8 $voxel_outputs
set_output_delay {*}$core_outside -min 0.0 $voxel_outputs

# Ring, clk_ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs


# Crossings between clk_core and clk_ring
# The clocks are asynchronous. Every crossing is a synchronized request and acknowledge with held
# data, so each path is bounded to one clk_core period to keep the held data ahead of its request,
# and has no hold check.
set_max_delay 7.352 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 7.352 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Direction recurrence
# The penalty and the three-way minimum close a one-cycle loop through direction_q, which no
# pipelining can remove. It must fit in four fifths of the clk_core period in every lane, from
# every register that starts a path through the penalty select and the minimum.
set direction_registers [get_cells {*u_direction_select.direction_q*}]
set direction_starts [concat \
  [get_cells {*u_direction_select.penalized_q*}] \
  [get_cells {*u_direction_select.cost_q*}] \
  [get_cells {*u_direction_select.candidate_q*}] \
  [get_cells {*u_direction_select.first_q*}] \
  $direction_registers]
set_max_delay 5.882 -from $direction_starts -to $direction_registers
