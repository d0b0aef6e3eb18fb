# Final database, DEF and netlist from the routed design after its ECO, then timing on extracted parasitics
source [file join [file dirname [info script]] load.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/[expr {[info exists ::env(FINAL_IN)] ? $::env(FINAL_IN) : "6_3_eco"}].odb
set block [ord::get_db_block]

# Antenna rules after detailed routing
check_antennas -report_file $reports/final_antenna.rpt

# Supplies of every cell and one connected grid a net
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The DEF must be written before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Timing on extracted parasitics, func mode, both corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
# The kit's rules are nominal: capacitance as extracted at the typical corner, times 1.12 at the slow
# corner and 0.88 at the fast one, as sign-off takes them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/final_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/final_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $out/final_fast.spef
read_spef -corner slow $out/final_slow.spef
read_spef -corner fast $out/final_fast.spef
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -digits 3 -corner slow > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
