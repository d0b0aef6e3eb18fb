rtl/scan_converter_pkg.sv
rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/clock_gate.sv
rtl/revision_cell.sv
rtl/sram_2p_256x32.sv
rtl/sram_1p_256x32.sv
rtl/sram_1p_64x64.sv
rtl/direction_select.sv
rtl/interpolation_lane.sv
rtl/line_interpolator.sv
rtl/beam_input.sv
rtl/bank_pair.sv
rtl/beam_buffer.sv
rtl/cordic_vectoring.sv
rtl/angle_table.sv
rtl/geometry_unit.sv
rtl/trilinear_interpolator.sv
rtl/register_ring.sv
rtl/ring_bridge.sv
rtl/core_config.sv
rtl/scan_converter.sv
