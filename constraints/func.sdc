# scan_converter, functional mode

# Clocks
create_clock -name clk_core -period 7.352 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# Mode
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The tester drives scan_in only in shift mode; it stays low in functional operation.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] interface.sdc]

# Scan outputs
# The last flop of each chain also feeds functional logic, but scan_out is read only by the tester in shift mode.
set_false_path -to [get_ports {scan_out[*]}]
