# scan_converter implementation flow

BUILD := build/scan_converter
BUILD_STRIP := build/scan_converter_strip
SIGNOFF_CONFIG := signoff/scan_converter.toml
RTL := $(shell cat rtl/files.f)
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/interface.sdc
OPENROAD := openroad -no_init -exit
PYTHON_EXE ?= python3
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export OUT_DIR := $(BUILD)
.DELETE_ON_ERROR:

.PHONY: test model all synth floorplan pdn place cts groute route eco final gds scan-shift scan-shift-bad four-state four-state-bad utilization utilization-bad signoff picture-final congestion picture check-floorplan check-floorplan-bad early clean \
  clock-tree clock-tree-bad signoff-a signoff-b strip strip-final strip-gds check-strip check-strip-bad utilization-strip scan-shift-strip clock-tree-strip picture-strip views release \
  eco-rehearsal eco-metal-bad spares spares-bad spares-strip direction direction-strip direction-bad \
  antenna-gds antenna-gds-strip antenna-gds-bad drc-banks drc-banks-strip drc-banks-bad

all: place

# Synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(RTL) rtl/files.f flow/synth.tcl
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/1_synth.log -c flow/synth.tcl

# Floorplan, scan flops, macros and pins
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/load.tcl flow/outline.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

# Power grid
pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/outline.tcl
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/3_pdn.log

# Placement and slow-corner timing
place: $(BUILD)/4_place.odb
$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb flow/place.tcl flow/spares.tcl flow/macro_diodes.tcl flow/stage.tcl flow/load.tcl flow/buffer_chains.tcl flow/scan_chains.tcl flow/report_timing.tcl flow/outline.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/4_place.log

# Clock trees and timing repair at both corners
cts: $(BUILD)/5_cts.odb
$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb flow/cts.tcl flow/macro_diodes.tcl flow/clock_network.tcl flow/stage.tcl flow/load.tcl flow/buffer_chains.tcl flow/outline.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/5_cts.log

# Global route
groute: $(BUILD)/6_1_groute.odb
$(BUILD)/6_1_groute.odb: $(BUILD)/5_cts.odb flow/groute.tcl flow/bank_routing.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD)/6_1_groute.log

# Fillers and detailed route
route: $(BUILD)/6_route.odb
$(BUILD)/6_route.odb: $(BUILD)/6_1_groute.odb flow/route.tcl flow/bank_routing.tcl flow/route_tail.tcl flow/macro_diodes.tcl
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/6_route.log

# Timing and electrical ECO on the routed database
eco: $(BUILD)/6_11_eco.odb
# Five rounds, each on the extracted parasitics of the one before, then the clock skew ECO and a
# sixth round below; a round with nothing to repair copies its input. The first one's margins are
# small, the later ones' cover what the extraction of newly routed nets still added in run closure.
# The fifth is there since a round's own reroute can take setup back below zero: in run release the
# third round's took it from +0.089 to -0.447 ns.
# $(1): build folder, $(2): round's input stage, $(3): output stage, $(4): electrical margin (%), $(5): setup margin (ns)
define eco_round
$(1)/$(3).odb: $(1)/$(2).odb flow/eco_extract.tcl flow/eco.tcl flow/stage.tcl flow/outline.tcl flow/buffer_chains.tcl flow/bank_routing.tcl flow/route_tail.tcl flow/macro_diodes.tcl $(CONSTRAINTS)
	OUT_DIR=$(1) ECO_IN=$(2) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(1)/$(3)_extract.log
	OUT_DIR=$(1) ECO_IN=$(2) ECO_OUT=$(3) ECO_MARGIN_PCT=$(4) ECO_SETUP_MARGIN=$(5) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(1)/$(3).log
endef
$(eval $(call eco_round,$(BUILD),6_route,6_2_eco,15,0.1))
$(eval $(call eco_round,$(BUILD),6_2_eco,6_3_eco,30,0.3))
$(eval $(call eco_round,$(BUILD),6_3_eco,6_4_eco,30,0.3))
$(eval $(call eco_round,$(BUILD),6_4_eco,6_5_eco,30,0.3))
$(eval $(call eco_round,$(BUILD),6_5_eco,6_6_eco,30,0.3))
# A last round for SRAM outputs over their capacitance limit, which the resizer cannot size and
# whose buffers it places by an estimate that ignores the bank in between (flow/eco_macro_pins.tcl)
# $(1): build folder, $(2): round's input stage, $(3): output stage
define eco_pins_round
$(1)/$(3).odb: $(1)/$(2).odb flow/eco_extract.tcl flow/eco_macro_pins.tcl flow/stage.tcl flow/outline.tcl flow/buffer_chains.tcl flow/bank_routing.tcl flow/route_tail.tcl flow/macro_diodes.tcl $(CONSTRAINTS)
	OUT_DIR=$(1) ECO_IN=$(2) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(1)/$(3)_extract.log
	OUT_DIR=$(1) ECO_IN=$(2) ECO_OUT=$(3) $(OPENROAD) flow/eco_macro_pins.tcl 2>&1 | tee $(1)/$(3).log
endef
# The clock skew ECO on the extracted parasitics (flow/eco_clock.tcl), which writes its input
# unchanged where clk_core's skew is within its target, followed by a round that repairs the timing
# that any moved arrivals change
# $(1): build folder, $(2): input stage, $(3): output stage
define eco_clock_round
$(1)/$(3).odb: $(1)/$(2).odb flow/eco_extract.tcl flow/eco_clock.tcl flow/stage.tcl flow/outline.tcl flow/buffer_chains.tcl flow/bank_routing.tcl flow/route_tail.tcl flow/macro_diodes.tcl $(CONSTRAINTS)
	OUT_DIR=$(1) ECO_IN=$(2) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(1)/$(3)_extract.log
	OUT_DIR=$(1) ECO_IN=$(2) ECO_OUT=$(3) $(OPENROAD) flow/eco_clock.tcl 2>&1 | tee $(1)/$(3).log
endef
# Repeaters on clock nets whose sg13g2_buf_16 driver leaves a far load over 140 ps (flow/eco_clock_repeaters.tcl),
# which writes its input unchanged where there is none
define eco_repeater_round
$(1)/$(3).odb: $(1)/$(2).odb flow/eco_extract.tcl flow/eco_clock_repeaters.tcl flow/stage.tcl flow/outline.tcl flow/buffer_chains.tcl flow/bank_routing.tcl flow/route_tail.tcl flow/macro_diodes.tcl $(CONSTRAINTS)
	OUT_DIR=$(1) ECO_IN=$(2) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(1)/$(3)_extract.log
	OUT_DIR=$(1) ECO_IN=$(2) ECO_OUT=$(3) $(OPENROAD) flow/eco_clock_repeaters.tcl 2>&1 | tee $(1)/$(3).log
endef
$(eval $(call eco_clock_round,$(BUILD),6_6_eco,6_7_clock))
$(eval $(call eco_round,$(BUILD),6_7_clock,6_8_eco,30,0.3))
# The round after the clock ECO can lose its extracted parasitics to RSZ-0074 and go on with placement's
# estimate, whose hold buffers then cost setup once routed: in run clock_eco it left -0.142 ns (12
# endpoints, two sg13g2_dlygate4sd3_1 on one path). A second round repairs on the extraction.
$(eval $(call eco_repeater_round,$(BUILD),6_8_eco,6_9_repeat))
$(eval $(call eco_round,$(BUILD),6_9_repeat,6_10_eco,30,0.3))
$(eval $(call eco_pins_round,$(BUILD),6_10_eco,6_11_eco))
# A buffer beside the driver of the slowest net on each path that still fails setup, whose wire the
# rounds' repair cannot buffer on extracted parasitics (flow/eco_long_wires.tcl); in run eco_ready
# one such path stayed at -0.155 ns through five rounds and read +0.41 ns with it
define eco_wires_round
$(1)/$(3).odb: $(1)/$(2).odb flow/eco_extract.tcl flow/eco_long_wires.tcl flow/stage.tcl flow/outline.tcl flow/buffer_chains.tcl flow/bank_routing.tcl flow/route_tail.tcl flow/macro_diodes.tcl $(CONSTRAINTS)
	OUT_DIR=$(1) ECO_IN=$(2) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(1)/$(3)_extract.log
	OUT_DIR=$(1) ECO_IN=$(2) ECO_OUT=$(3) $(OPENROAD) flow/eco_long_wires.tcl 2>&1 | tee $(1)/$(3).log
endef
$(eval $(call eco_wires_round,$(BUILD),6_11_eco,6_12_wires))

# Final database, DEF, netlist and timing on extracted parasitics
final: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/6_12_wires.odb flow/final.tcl $(CONSTRAINTS)
	FINAL_IN=6_12_wires $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/final.log

# GDS
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream.sh
	flow/stream.sh $(BUILD)

# Scan shift through every chain of the final database, and the same with one flop of chain 3 bypassed
scan-shift: $(BUILD)/final.odb
	bash scripts/scan_shift.sh $(BUILD)/final.odb $(BUILD)/scan_chains.txt

scan-shift-bad: $(BUILD)/final.odb
	mkdir -p build/scan_shift
	! SCAN_SHIFT_DAMAGE=3 bash scripts/scan_shift.sh $(BUILD)/final.odb $(BUILD)/scan_chains.txt > build/scan_shift/damaged.log 2>&1
	grep -q "chains that do not shift: 3 " build/scan_shift/damaged.log

# Four-state simulation: no control output unknown after reset
four-state:
	tb/four_state/run.sh

# Without the core reset the control outputs stay unknown, and the run must say so
four-state-bad:
	! tb/four_state/run.sh -DSKIP_CORE_RESET > build/four_state_bad.log 2>&1
	grep -q "unknown" build/four_state_bad.log

# Utilization of the routed database: standard-cell area, fill excluded, over core minus macros
utilization: $(BUILD)/final.odb
	CHECK_DB=$(BUILD)/final.odb UTILIZATION_LIMIT=52 $(OPENROAD) scripts/utilization.tcl

# The utilization check must fail above its limit
utilization-bad: $(BUILD)/final.odb
	! CHECK_DB=$(BUILD)/final.odb UTILIZATION_LIMIT=40 $(OPENROAD) scripts/utilization.tcl > $(BUILD)/utilization_bad.log 2>&1
	grep -q "FAIL utilization .* is above 40%" $(BUILD)/utilization_bad.log

# Clock trees of the final database at each corner: slew at every tree pin, insertion delay, skew and
# the SRAMs' early clock, against the specification's targets, every corner even after a failing one; and
# the same with a limit that must fail
clock-tree: $(BUILD)/final.odb
	status=0; for corner in slow typ fast; do CLOCK_CORNER=$$corner CHECK_DB=$(BUILD)/final.odb $(OPENROAD) scripts/clock_tree.tcl 2>&1 \
	  | tee $(BUILD)/clock_tree_$$corner.log | grep -E "^(FAIL|slow|typ|fast|clock trees)" || status=1; done; exit $$status

clock-tree-bad: $(BUILD)/final.odb
	! CLOCK_CORNER=slow CLOCK_SLEW_LIMIT=0.050 CLOCK_SPEF=$(BUILD)/clock_tree_slow.spef CHECK_DB=$(BUILD)/final.odb \
	  $(OPENROAD) scripts/clock_tree.tcl > $(BUILD)/clock_tree_bad.log 2>&1
	grep -q "FAIL slow func: .* clock-tree pins over the slew limit" $(BUILD)/clock_tree_bad.log

# Sign-off of both revisions, their views and the project's own checks, from a clean checkout to GDS.
# With make -j2, revision A's sign-off runs while revision B is built.
A_VIEWS = $(foreach corner,slow typ fast,$(BUILD)/views/scan_converter_$(corner).lib $(BUILD)/views/scan_converter_shift_$(corner).lib) \
  $(BUILD)/views/scan_converter.lef $(BUILD)/views/scan_converter.pins
B_VIEWS = $(foreach corner,slow typ fast,$(BUILD_STRIP)/views/scan_converter_strip_$(corner).lib $(BUILD_STRIP)/views/scan_converter_strip_shift_$(corner).lib) \
  $(BUILD_STRIP)/views/scan_converter_strip.lef $(BUILD_STRIP)/views/scan_converter_strip.pins
signoff: signoff-a signoff-b
signoff-a: $(BUILD)/final.gds $(A_VIEWS)
	bash scripts/signoff_checks.sh scan_converter
signoff-b: $(BUILD_STRIP)/final.gds $(B_VIEWS)
	bash scripts/signoff_checks.sh scan_converter_strip
# The release bars on both revisions, side by side, after make signoff: nothing may be open. Each run
# renews its revision's folder build/signoff/NAME.
release: $(BUILD)/final.gds $(A_VIEWS) $(BUILD_STRIP)/final.gds $(B_VIEWS)
	status=0; \
	signoff run signoff/scan_converter.toml --release > build/release_scan_converter.log 2>&1 & first=$$!; \
	signoff run signoff/scan_converter_strip.toml --release > build/release_scan_converter_strip.log 2>&1 || status=1; \
	wait $$first || status=1; tail -n 2 build/release_scan_converter.log build/release_scan_converter_strip.log; exit $$status

# Revision B: the south strip given up, as a change on revision A's final database
strip: $(BUILD_STRIP)/7_1_strip.odb
$(BUILD_STRIP)/7_1_strip.odb: $(BUILD)/final.odb flow/strip.tcl flow/bank_routing.tcl flow/route_tail.tcl flow/macro_diodes.tcl flow/outline.tcl
	mkdir -p $(BUILD_STRIP)
	OUT_DIR=$(BUILD_STRIP) STRIP_FROM=$(BUILD)/final.odb $(OPENROAD) flow/strip.tcl 2>&1 | tee $(BUILD_STRIP)/7_1_strip.log

# Timing and electrical repair of revision B by buffering and sizing: one of revision A's ECO rounds,
# its clock skew ECO (in release 1.0 the strip's moved cells and rerouted clock nets took clk_core's
# skew at the slow corner from 0.510 to 0.623 ns) with two rounds after it and the clock repeaters
# between them, as in revision A, and its round for SRAM outputs
$(eval $(call eco_round,$(BUILD_STRIP),7_1_strip,7_2_eco,30,0.3))
$(eval $(call eco_clock_round,$(BUILD_STRIP),7_2_eco,7_3_clock))
$(eval $(call eco_round,$(BUILD_STRIP),7_3_clock,7_4_eco,30,0.3))
$(eval $(call eco_repeater_round,$(BUILD_STRIP),7_4_eco,7_5_repeat))
$(eval $(call eco_round,$(BUILD_STRIP),7_5_repeat,7_6_eco,30,0.3))
$(eval $(call eco_pins_round,$(BUILD_STRIP),7_6_eco,7_7_eco))
$(eval $(call eco_wires_round,$(BUILD_STRIP),7_7_eco,7_8_wires))

strip-final: $(BUILD_STRIP)/final.odb
$(BUILD_STRIP)/final.odb: $(BUILD_STRIP)/7_8_wires.odb flow/final.tcl $(CONSTRAINTS)
	OUT_DIR=$(BUILD_STRIP) FINAL_IN=7_8_wires $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD_STRIP)/final.log

strip-gds: $(BUILD_STRIP)/final.gds
$(BUILD_STRIP)/final.gds: $(BUILD_STRIP)/final.odb flow/stream.sh
	flow/stream.sh $(BUILD_STRIP)

# Strip change targets against revision A, and the same on a damaged copy that must fail
check-strip: $(BUILD_STRIP)/final.odb
	CHECK_DB=$(BUILD_STRIP)/final.odb REFERENCE_DB=$(BUILD)/final.odb $(OPENROAD) scripts/check_strip.tcl

check-strip-bad: $(BUILD_STRIP)/final.odb
	! CHECK_DB=$(BUILD_STRIP)/final.odb REFERENCE_DB=$(BUILD)/final.odb CHECK_DAMAGE=tests/cases/strip_bad/damage.tcl \
	  $(OPENROAD) scripts/check_strip.tcl > $(BUILD_STRIP)/check_strip_bad.log 2>&1
	grep -q "FAIL .* changed its master, place or orientation" $(BUILD_STRIP)/check_strip_bad.log
	grep -q "FAIL pin clk_core changed" $(BUILD_STRIP)/check_strip_bad.log
	grep -q "FAIL spare or stepping cell spare_00_inv_0 differs from revision A" $(BUILD_STRIP)/check_strip_bad.log

# Spare islands and the stepping field of each revision's final database, and a damaged copy that must fail
spares: $(BUILD)/final.odb
	CHECK_DB=$(BUILD)/final.odb STEPPING_EXPECT=0x01 $(OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(BUILD)/check_spares.log

spares-strip: $(BUILD_STRIP)/final.odb
	CHECK_DB=$(BUILD_STRIP)/final.odb STEPPING_EXPECT=0x01 $(OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(BUILD_STRIP)/check_spares.log

# The lower island of bank pair 1's channel removed and stepping bits 0 and 1 on one net; the reach
# limit is lowered so that the reach check fails whatever the damaged layout reads
spares-bad: $(BUILD)/final.odb
	! CHECK_DB=$(BUILD)/final.odb STEPPING_EXPECT=0x01 REACH_LIMIT=150 CHECK_DAMAGE=tests/cases/spares_bad/damage.tcl \
	  $(OPENROAD) scripts/check_spares.tcl > $(BUILD)/check_spares_bad.log 2>&1
	grep -q "FAIL island .* is missing" $(BUILD)/check_spares_bad.log
	grep -q "FAIL stepping bit 1: no load on either cell of its pair" $(BUILD)/check_spares_bad.log
	grep -q "FAIL worst reach .* is above 150 um" $(BUILD)/check_spares_bad.log

# Direction recurrence against its 5.882 ns bound at every corner, and on constraints that leave
# penalized_q out of the bound, which must fail
direction: $(BUILD)/final.odb
	for corner in slow typ fast; do CHECK_DB=$(BUILD)/final.odb CHECK_CORNER=$$corner $(OPENROAD) scripts/check_direction.tcl \
	  > $(BUILD)/direction_$$corner.log 2>&1 || { tail -n 20 $(BUILD)/direction_$$corner.log; exit 1; }; \
	  grep "^direction recurrence" $(BUILD)/direction_$$corner.log; done

direction-strip: $(BUILD_STRIP)/final.odb
	for corner in slow typ fast; do CHECK_DB=$(BUILD_STRIP)/final.odb CHECK_CORNER=$$corner $(OPENROAD) scripts/check_direction.tcl \
	  > $(BUILD_STRIP)/direction_$$corner.log 2>&1 || { tail -n 20 $(BUILD_STRIP)/direction_$$corner.log; exit 1; }; \
	  grep "^direction recurrence" $(BUILD_STRIP)/direction_$$corner.log; done

direction-bad: $(BUILD)/final.odb
	rm -rf build/direction_bad && mkdir -p build/direction_bad && cp constraints/*.sdc build/direction_bad/
	sed -i '/penalized_q/d' build/direction_bad/interface.sdc
	! CHECK_DB=$(BUILD)/final.odb CHECK_CORNER=slow CHECK_SDC=build/direction_bad/func.sdc $(OPENROAD) \
	  scripts/check_direction.tcl > build/direction_bad/check.log 2>&1
	grep -q "FAIL no path from penalized_q\|FAIL .* reached from penalized_q are not bounded" build/direction_bad/check.log

# Antenna ratios of the final GDS with the SRAMs' own metal and gates, a driver or diode counted only
# from the metal layer that joins it; and a wire on a gate that must fail
antenna-gds: $(BUILD)/final.gds
	bash scripts/antenna_gds.sh $(BUILD)/final.gds scan_converter $(BUILD)/antenna_gds

antenna-gds-strip: $(BUILD_STRIP)/final.gds
	bash scripts/antenna_gds.sh $(BUILD_STRIP)/final.gds scan_converter $(BUILD_STRIP)/antenna_gds

antenna-gds-bad:
	mkdir -p build/antenna_bad
	$(PYTHON_EXE) tests/cases/antenna_bad/long_wire.py build/antenna_bad/long_wire.gds
	! bash scripts/antenna_gds.sh build/antenna_bad/long_wire.gds antenna_bad build/antenna_bad > build/antenna_bad/check.log 2>&1
	grep -q "FAIL antenna .*: Ant.b_Metal1: 2, " build/antenna_bad/check.log

# The kit's main and maximal DRC decks on the gaps between neighbouring banks of the final GDS; and
# banks abutted, which must fail
drc-banks: $(BUILD)/final.gds
	bash scripts/drc_banks.sh $(BUILD)/final.gds scan_converter $(BUILD)/drc_banks

drc-banks-strip: $(BUILD_STRIP)/final.gds
	bash scripts/drc_banks.sh $(BUILD_STRIP)/final.gds scan_converter $(BUILD_STRIP)/drc_banks

drc-banks-bad:
	mkdir -p build/drc_banks_bad
	$(PYTHON_EXE) tests/cases/drc_banks_bad/abutted.py build/drc_banks_bad/abutted.gds
	! bash scripts/drc_banks.sh build/drc_banks_bad/abutted.gds banks_abutted build/drc_banks_bad > build/drc_banks_bad/check.log 2>&1
	grep -q "FAIL main deck, bank gaps: NW.b: " build/drc_banks_bad/check.log
	grep -q "FAIL main deck, bank gaps: M2.b: " build/drc_banks_bad/check.log

utilization-strip: $(BUILD_STRIP)/final.odb
	CHECK_DB=$(BUILD_STRIP)/final.odb UTILIZATION_LIMIT=56 $(OPENROAD) scripts/utilization.tcl

scan-shift-strip: $(BUILD_STRIP)/final.odb
	SCAN_SHIFT_OUT=build/scan_shift_strip bash scripts/scan_shift.sh $(BUILD_STRIP)/final.odb $(BUILD)/scan_chains.txt

clock-tree-strip: $(BUILD_STRIP)/final.odb
	status=0; for corner in slow typ fast; do CLOCK_CORNER=$$corner CHECK_DB=$(BUILD_STRIP)/final.odb $(OPENROAD) scripts/clock_tree.tcl 2>&1 \
	  | tee $(BUILD_STRIP)/clock_tree_$$corner.log | grep -E "^(FAIL|slow|typ|fast|clock trees)" || status=1; done; exit $$status

picture-strip: $(BUILD_STRIP)/final.png
$(BUILD_STRIP)/final.png: $(BUILD_STRIP)/final.odb flow/picture.tcl flow/picture.py
	OUT_DIR=$(BUILD_STRIP) PICTURE_STAGE=final $(OPENROAD) flow/picture.tcl
	klayout -b -r flow/picture.py -rd boxes=$(BUILD_STRIP)/final_boxes.txt -rd png=$@

# Metal-only ECO rehearsal on revision A's final database, signed off on its own configuration and
# not part of make signoff. The RTL patch goes into a copy of rtl/, whose synthesis is the reference
# for equiv, and flow/eco_metal.tcl applies the ECO file.
ECO_REHEARSAL := build/eco_rehearsal
ECO_PATCH := tests/cases/eco_rehearsal/rehearsal.patch
ECO_FILE := tests/cases/eco_rehearsal/rehearsal.eco

eco-rehearsal: $(ECO_REHEARSAL)/synth/1_synth.v $(ECO_REHEARSAL)/final.gds
	signoff run signoff/scan_converter_rehearsal.toml --out build/signoff/scan_converter_rehearsal

# The patch must apply without fuzz, and the copy's file list names the copied files
$(ECO_REHEARSAL)/rtl/files.f: $(RTL) rtl/files.f $(ECO_PATCH)
	rm -rf $(ECO_REHEARSAL)/rtl
	mkdir -p $(ECO_REHEARSAL)
	cp -r rtl $(ECO_REHEARSAL)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_REHEARSAL) < $(ECO_PATCH)
	sed -i 's|^rtl/|$(ECO_REHEARSAL)/rtl/|' $@

$(ECO_REHEARSAL)/synth/1_synth.v: $(ECO_REHEARSAL)/rtl/files.f flow/synth.tcl
	mkdir -p $(ECO_REHEARSAL)/synth
	OUT_DIR=$(ECO_REHEARSAL)/synth FILE_LIST=$< yosys -q -l $(ECO_REHEARSAL)/synth/1_synth.log -c flow/synth.tcl

# The stage writes eco_metal.odb, and the release's final stage makes the same final files from it as
# a revision's; the router may rework nets beside the touched ones, so the whole block's antenna
# report must be empty as well
$(ECO_REHEARSAL)/eco_metal.odb: $(BUILD)/final.odb $(ECO_FILE) flow/eco_metal.tcl flow/load.tcl flow/bank_routing.tcl $(CONSTRAINTS)
	mkdir -p $(ECO_REHEARSAL)
	OUT_DIR=$(ECO_REHEARSAL) ECO_FROM=$(BUILD)/final.odb ECO_FILE=$(ECO_FILE) $(OPENROAD) flow/eco_metal.tcl 2>&1 | tee $(ECO_REHEARSAL)/eco_metal.log

$(ECO_REHEARSAL)/final.odb: $(ECO_REHEARSAL)/eco_metal.odb flow/final.tcl $(CONSTRAINTS)
	OUT_DIR=$(ECO_REHEARSAL) FINAL_IN=eco_metal $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_REHEARSAL)/final.log
	test ! -s $(ECO_REHEARSAL)/reports/final_antenna.rpt || { echo "antenna violations in $(ECO_REHEARSAL)/reports/final_antenna.rpt"; rm -f $@; exit 1; }

$(ECO_REHEARSAL)/final.gds: $(ECO_REHEARSAL)/final.odb flow/stream.sh
	flow/stream.sh $(ECO_REHEARSAL)

# The ECO stage must stop on a line that it cannot read and on a pin that does not exist
eco-metal-bad: $(BUILD)/final.odb
	mkdir -p build/eco_bad
	! OUT_DIR=build/eco_bad ECO_FROM=$(BUILD)/final.odb ECO_FILE=tests/cases/eco_bad/unreadable.eco \
	  $(OPENROAD) flow/eco_metal.tcl > build/eco_bad/eco_metal.log 2>&1
	grep -q "unreadable.eco line 2: cannot read" build/eco_bad/eco_metal.log
	grep -q "unreadable.eco line 3: .* has no pin Z" build/eco_bad/eco_metal.log

# Hand-off views of both revisions: Liberty of each mode at each corner (a session each), LEF abstract,
# pin file and the resolved SDC of each mode; GDS, netlist and SPEF are the final stage's own files
VIEW_FILES := $(A_VIEWS) $(B_VIEWS)
views: $(VIEW_FILES)

# $(1): build folder, $(2): revision name
define view_rules
$(1)/views/$(2)_slow.lib $(1)/views/$(2).pins &: $(1)/final.odb flow/views.tcl flow/corner.tcl flow/outline.tcl $(CONSTRAINTS)
	OUT_DIR=$(1) VIEW_NAME=$(2) VIEW_CORNER=slow VIEW_MODE=func $(OPENROAD) flow/views.tcl > $(1)/views_slow.log 2>&1

$(1)/views/$(2)_shift_%.lib: $(1)/final.odb flow/views.tcl flow/corner.tcl flow/outline.tcl $(CONSTRAINTS)
	OUT_DIR=$(1) VIEW_NAME=$(2) VIEW_CORNER=$$* VIEW_MODE=shift $(OPENROAD) flow/views.tcl > $(1)/views_shift_$$*.log 2>&1

$(1)/views/$(2)_%.lib: $(1)/final.odb flow/views.tcl flow/corner.tcl flow/outline.tcl $(CONSTRAINTS)
	OUT_DIR=$(1) VIEW_NAME=$(2) VIEW_CORNER=$$* VIEW_MODE=func $(OPENROAD) flow/views.tcl > $(1)/views_$$*.log 2>&1

$(1)/views/$(2).lef: $(1)/views/$(2).pins flow/abstract.py
	$(PYTHON_EXE) flow/abstract.py $$< $$@
endef
$(eval $(call view_rules,$(BUILD),scan_converter))
$(eval $(call view_rules,$(BUILD_STRIP),scan_converter_strip))

# Global route of the placed design: overflow per layer
congestion: $(BUILD)/4_congestion.log
$(BUILD)/4_congestion.log: $(BUILD)/4_place.odb flow/congestion.tcl
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $@.tmp
	mv $@.tmp $@

# Layout picture of the placed design
picture: $(BUILD)/4_place.png
$(BUILD)/4_place.png: $(BUILD)/4_place.odb flow/picture.tcl flow/picture.py
	$(OPENROAD) flow/picture.tcl
	klayout -b -r flow/picture.py -rd boxes=$(BUILD)/4_place_boxes.txt -rd png=$@

# Layout picture of the routed design
picture-final: $(BUILD)/final.png
$(BUILD)/final.png: $(BUILD)/final.odb flow/picture.tcl flow/picture.py
	PICTURE_STAGE=final $(OPENROAD) flow/picture.tcl
	klayout -b -r flow/picture.py -rd boxes=$(BUILD)/final_boxes.txt -rd png=$@

# Floorplan and scan targets on the placed database, and the same check on a damaged copy
check-floorplan: $(BUILD)/4_place.odb
	CHECK_DB=$(BUILD)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The damaged copy must fail, and for the planted reason
check-floorplan-bad: $(BUILD)/4_place.odb
	! CHECK_DB=$(BUILD)/4_place.odb CHECK_DAMAGE=tests/cases/floorplan_bad/damage.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1
	grep -q "clock gate .* in the south strip" $(BUILD)/check_floorplan_bad.log
	grep -q "chain 3: after .* reaches 2 scan inputs" $(BUILD)/check_floorplan_bad.log
	grep -q "utilization above 52%" $(BUILD)/check_floorplan_bad.log
	grep -q "banks of pairs 0 and 1 stand 0.00 um apart" $(BUILD)/check_floorplan_bad.log
	grep -q "SRAM inputs without a diode within 40 um: 1," $(BUILD)/check_floorplan_bad.log

# Constraints and taps before routing
early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.odb --out build/signoff/early_flow

clean:
	rm -rf $(BUILD)

# Landing checks, as CI runs them
test:
	bash scripts/landing_checks.sh

# Bench vectors and the miss-share report from the reference model
model:
	python3 model/make_cases.py
