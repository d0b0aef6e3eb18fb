# Synthesis: flat netlist on the slow corner's Liberty, registers keep their RTL names
set top scan_converter
set out $::env(OUT_DIR)
set file_list [expr {[info exists ::env(FILE_LIST)] ? $::env(FILE_LIST) : "rtl/files.f"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs [list \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]

# Clock gates come only from the clock_gate wrapper, the second drive of the reset flop only from sizing
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# Kit cells and SRAMs as black boxes
yosys read_liberty -lib $cell_lib
foreach lib $sram_libs { yosys read_liberty -lib $lib }

# Elaborate
# LANES can be set for the trial count with two lanes; the design is built with four
set parameters {}
if {[info exists ::env(LANES)]} { lappend parameters -G LANES=$::env(LANES) }
yosys read_slang -f $file_list --top $top {*}$parameters
yosys hierarchy -check -top $top
yosys synth -top $top -flatten -run :coarse
yosys proc
yosys flatten

# Register arrays such as the CORDIC stages become flops here, one word per element. Left to the
# memory passes, the lateral CORDIC's y_q was widened to two words of 208 and 167 bits, and the flops
# were named after those words, so that y_q[1][k] in the netlist held stage 8. The design has no
# memory other than the SRAM macros.
yosys memory_collect
yosys memory_map

# Each bank pair keeps its own pipeline registers. Flat synthesis would merge the four pairs' equal
# copies into one flop, whose fan-out then crosses the whole bank block.
yosys select -set pair_registers w:*.u_bank_pair.* %ci1 t:\$dff t:\$adff %u %i
yosys setattr -set keep 1 @pair_registers
yosys synth -top $top -flatten -run coarse:fine
yosys opt -fast -full
yosys memory_map
yosys opt -full
yosys techmap
yosys opt -fast

# Register names for equivalence: one net per bit, each flop named after its output
yosys splitnets
yosys rename -wire t:\$_*DFF*
yosys opt_clean

# Map flops, then logic for delay at the clk_core period
yosys dfflibmap -liberty $cell_lib {*}$dont_use_args
yosys opt
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
# The delay-oriented mapping without ABC's fanout buffering: repair_design buffers against the
# placement instead, and the netlist then counts logic cells only.
yosys abc -D 7352 -constr $out/abc.constr -liberty $cell_lib {*}$dont_use_args \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"

# Ties, port buffers, clean-up
yosys setattr -unset keep @pair_registers
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys setundef -zero
yosys insbuf -buf sg13g2_buf_1 A X
yosys opt_clean -purge
yosys check -assert

yosys tee -o $out/synth_stat.rpt stat -liberty $cell_lib {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]
yosys write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
