# Ubatuba-SCV scan converter

`scan_converter` is the line-interpolating volume scan converter of a 4D obstetric ultrasound SoC. It takes tiles of
acquired beams from the volume-memory DMA on a 32-bit AXI4-Stream port, builds an edge-directed synthetic beam between
every two acquired beams in four interpolation lanes, maps every output voxel back to range, beam and plane with two
pipelined CORDICs and two angle tables, and sends one trilinearly interpolated 8-bit voxel per cycle to the volume
renderer. It is built flat in IHP SG13G2 at 136.02 MHz with 11 SRAMs, and is configured over a daisy-chained register
ring on its own 25 MHz clock. Revision A is the first stepping's full L outline. Revision B is the same design with a
16-row strip along the south edge given up, made by a scripted change on revision A's routed database.

| Revision A (run release_1_2) | Revision B (run release_1_2) |
|---|---|
| ![Revision A, routed](runs/release_1_2.png) | ![Revision B, routed](runs/release_1_2_strip.png) |

The pictures are the final databases of run `release_1_2` (runs/release_1_2.rst), one `make -k -j2 signoff` from a
clean checkout with an empty build folder: standard cells by unit, the eight banks on their side, the two angle tables
and the neighbour store in grey, the notch and the rows under the plane table in white. Revision B lacks the 16 rows at
the south edge.

**Release 1.2** is commit 03c8c8f. Run `release_1_2`, one `SIGNOFF_ARGS=--record make -k -j2 signoff` of commit
3d65b18 from a clean checkout with an empty build folder, built both revisions, their views and both sign-off runs in
3 hours 55 minutes. Commit 03c8c8f adds to commit 3d65b18 only the run's outputs that are committed (revision B's
Liberty views, runs/signoff.csv) and signoff/pending without the rows that the run settled; the flow reads none of
them. `make release` then ran on the run's databases with the files of commit 03c8c8f. The commits after it change
only the run's records and the documents that quote them. As in releases 1.0 and 1.1, revision A passes the release
bars, and revision B's fail only on the item that the command gets wrong (below), so release 1.2 is named with that
item open.

**Revision A is signed off.** In run `release_1_2`, `signoff run signoff/scan_converter.toml --record` ended SIGNOFF
PASS (29 checks passed, both modes, every corner, extracted parasitics), the project's own checks in the same `make
signoff` passed, 13 of 13, and `make release` ended SIGNOFF PASS for revision A (31 passed). Its views
equal the committed ones from run `port_fixes_2` (sign-off's `rebuilt`), its figures equal that run's
(runs/signoff.csv unchanged), and its picture equals that run's byte for byte.

**Revision B is not signed off: one item stays open**, and it is the command's. Built in the same run from revision
A's final database by the strip change (flow/strip.tcl, then revision A's ECO rounds, its clock ECO, clock repeaters,
round for SRAM outputs and long-wire stage), it passes every check of signoff/scan_converter_strip.toml but one, and
the project's own checks, 7 of 7. At `make release`, `signoff run signoff/scan_converter_strip.toml --release` ended
SIGNOFF FAIL (31 passed, failed only `frozen`): sign-off's `frozen` check sorts each pin to the nearest
edge of the outline's bounding box, and three pins of the notch, which did not move, lie almost halfway between its
top and bottom edges, so raising the bottom edge by the strip changes their sorting, and a fourth pin's order beside
them (signoff/pending, a 'tool:' row, tried again with signoff 1.6d on this run's revision B). The same check finds
every pin's shape unchanged, and scripts/check_strip.tcl stands in: the 50 west, north, east and notch pins are
unchanged against revision A.

## Releases

| Release | Commit | Run | What it brought |
|---|---|---|---|
| 1.0 | f259181 | release_1_0 (runs/release_1_0.rst) | both revisions closed; revision A signed off, revision B open on one 'tool:' row |
| 1.1 | 610f1c3 | signoff_1_1 (runs/signoff_1_1.rst) | clock network built from the floorplan: latest clk_core insertion 4.007 to 3.414 ns, clock power 23.06 to 17.20 mW, block power 72.43 to 66.45 mW (revision A); fill kept in place by every stage, so the strip change moves 7.50% of instances with fill (61.53% before); revision B open on the same 'tool:' row |
| 1.2 | 03c8c8f | release_1_2 (runs/release_1_2.rst) | ECO readiness: 70 spare-cell islands, metal stepping field in `ID`, metal-only ECO stage; fixes at the ports: four RTL defects mended with tests, direction recurrence bounded from `penalized_q`, CI's utilization limit 52% for revision A, shift-mode Liberty views; setup +0.325 / +0.302 ns, power 68.05 / 68.40 mW (A / B); revision B open on the same 'tool:' row |

A release's commit rebuilds it: `git checkout COMMIT && make -j2 signoff`, then `make release` for the release bars.
The views committed in views/ are those of the latest release.

## Release 1.1: clock network

The flow builds the clock network itself (flow/cts.tcl, doc/specification.rst, section "Clock trees"). `clk_core`
runs from its west pin on a buffered trunk to a distribution point near its registers' centroid, and from there on
branches of equal stage count to four taps. The nine `clk_core` gates stand at their registers' centroids, and an
H-tree is built over each gate's registers and over each tap's share of the ungated registers, with counted delay
stages for balance. The SRAM branches leave the port ahead of the register trunk. `clk_ring` has the same structure
from its south pin, with its eighteen gates. On the routed database, a clock ECO moves domains and leaves by whole
stages, and a repeater stage splits any clock net behind an sg13g2_buf_16 whose far load reads over 145 ps. Every
stage keeps the fill cells that no change displaces, so the strip change moves little fill. The RTL, the netlist
function, the pins, the macros and the outline are those of release 1.0, and the testbench that gives the power
figures' activity is locked.

Every figure of the clock network improved, and clock power (17.20 mW) and block power (66.45 mW) are under their
targets of 20.0 and 69.5 mW (table below). Two of the release's aims are missed, each after the attempts that
runs/clock_network.rst and runs/clock_eco.rst record. The latest `clk_core` register arrives 3.414 ns after the port
in revision A, against 3.0 ns. Four structures of the tree were built at the clock-tree stage (best 2.86 to 3.31 ns
on placement's estimate) and two runs routed the kept one (3.418 and 3.414 ns). A stage costs 0.15 to 0.25 ns at the
slow corner, and the gated registers of the geometry unit span up to 1,740 x 1,360 um, so a gate at their centroid
needs some 16 stages from the pin to the farthest register. The delay stages for balance number 188 in revision A,
against an aim of fewer than 100. The clock-tree stage places 93 for `clk_core` and 9 for `clk_ring`, but on
extracted wires the leaves of each domain still spread by 0.22 to 0.44 ns, and the clock ECO needs 86 more (74 of them
for single leaves) to take the skew from 0.620 to 0.390 ns. The trunk's rule of double width and spacing is given up,
since the ECO rounds' detailed router broke every net that had it (DRT-0206), so the clock ECO on the routed database
stays as a scripted stage (flow/eco_clock.tcl).

## Release 1.2: ECO readiness

A late logic fix can now be made in the metal layers alone. Both revisions carry 70 islands of spare cells
(flow/spares.tcl: 2 nand2, 2 nor2, 2 inv, a21oi, mux2, xor2, buf_4, 2 scan flops, 2 antenna diodes and 4 tie
cells each, 8 of them in the bank channels) and eight revision cells that set the metal stepping in `ID`
(0x5343_0001: device code 0x5343, base stepping 0x00, metal stepping 0x01). Both are fixed before global
placement, and their gates, ties and tie nets are dont_touch. The spare flops are clocked from ungated clk_core
leaves and sit on the scan chains. flow/eco_metal.tcl applies a hand-written ECO file to a release's final
database (doc/specification.rst, section "Spare cells and stepping field").

The release also fixes the power grid fault behind release 1.1's VSS drop (the east arm's top row under the
notch had no via stack on its VSS rail, 0.47%; now 0.223%), and the clock-tree stage's sizing, which read stale
slews and could build a tree with 0.83 ns of skew. Run `eco_ready` found three more flow faults, each now fixed
and recorded with its trial: a failing path whose wire the ECO rounds could not buffer (flow/eco_long_wires.tcl),
two nets that the rounds left without a wire, and clk_core's port net at 150.8 ps.

| Figure (revision A, slow corner unless stated) | Release 1.1 (signoff_1_1) | eco_ready, first final | eco_ready, from 6_9 with the fixes | Target |
|---|---|---|---|---|
| Sign-off | PASS (30) | FAIL: routing, lvs, parasitics (2 open nets), rebuilt (views of 1.1), record; 26 passed | 16 of 16 run passed (DRC and function checks not run) | PASS |
| Setup func / shift, TNS | +0.280 / +0.902 ns, 0 | +0.378 / +0.795 ns, 0 | +0.395 / +0.795 ns, 0 | >= 0 |
| Hold (fast) | +0.031 ns | +0.063 ns | +0.063 ns | >= 0 |
| clk_core skew slow / typ / fast | 0.390 / 0.254 / 0.181 ns | 0.411 / 0.266 / 0.197 ns | 0.411 / 0.266 / 0.197 ns | 0.45 ns slow |
| clk_core insertion | 3.024 to 3.414 ns | 3.045 to 3.456 ns | 3.152 to 3.563 ns | reported |
| SRAM clock lead slow / fast | 1.607 / 0.635 ns | 1.608 / 0.658 ns | 1.777 / 0.714 ns | 0.9 to 1.83 / 0.35 ns |
| Clock-tree pin slew slow / typ / fast | 148.9 / 106.9 / 92.6 ps | 150.8 / 110.1 / 98.8 ps | 139.3 / 109.7 / 98.6 ps | 150 ps |
| Clock power / power | 17.20 / 66.45 mW | 17.55 / 67.62 mW | 17.58 / 67.64 mW | 20.0 / 69.5 mW |
| Utilization A | 50.94% | 51.74% | 51.74% | 52% |
| Static drop VSS / VDD | 0.47% / 0.15% | 0.223% / 0.206% | 0.223% / 0.206% | 3% |
| Spare islands, cells, area, worst reach | none | 70, 1,260, 18,416 um2 (0.73 points), 227 um | same | about 70, 250 um |
| Strip stage of B: moved share without / with fill | 1.17% / 7.50% | 1.11% / 7.03% (before B's rounds) | not built | 20% |

## Fixes at the ports

Running the block from its ports against *Scan converter ports and registers* found four defects, and a
review of the constraints and checks found three targets held more loosely than the specification asks.
All seven are mended, each defect with a test in the testbench that fails on commit 68382a5 and passes
on the mended RTL. The documents state the rules as built.

| Defect | Mend | Test (run of the bench) |
|---|---|---|
| `rst_ring_n` while an incomplete volume_start tile was open stopped the block for good: its walk waited for the set, which waited for that walk | a header that reaches the head of the input buffer closes a short open tile at once, whether or not it can open its own tile yet (rtl/beam_input.sv) | ring_reset: open tile at 100, 300 and 511 beats |
| a register word that crossed between a volume_start tile's opening and its walk start stayed on the channel and blocked every table word, for good with one-brick volumes or a waiting DMA | the core takes every register word into a one-word hold and moves it into the pending copy while no volume_start tile waits for its walk; `register_held` stops further register words, `registers_waiting` holds volume_start headers back while register words are on their way (rtl/core_config.sv, rtl/ring_bridge.sv) | ring_protocol: table writes while a walk waits, and a reload after `rst_ring_n` with the DMA waiting; volumes: one-brick volumes with PENALTY writes |
| a counter read that met a refresh returned bytes of two values | a read reply takes its word into the data shift register at byte 2 (rtl/register_ring.sv) | core_reset: MISS_COUNT read during an all-miss stream |
| held crossing data changed during a reset, so a transfer in flight at `rst_core_n` could land as index 0 with value 0 | status index and value load only on a send flop that a reset clears; the held data's clock gate is closed in reset; capture and take wait for the other side's alive flag; one word per request | core_reset: counters read during `rst_core_n` at 16 phases of the status handshake |

| Target | Mend | Check and its bad input |
|---|---|---|
| direction recurrence, 5.882 ns at every corner | the `set_max_delay` starts at `penalized_q`, `cost_q`, `candidate_q`, `first_q` and `direction_q` (constraints/interface.sdc) | scripts/check_direction.tcl at three corners on both revisions; constraints without `penalized_q` |
| CI's utilization limit | revision A's placed database held to 52% (was 56%) | scripts/check_floorplan.tcl; 4.5 points of added cell area |
| timing model of scan shift | Liberty views in shift mode at three corners, compared by sign-off like the func-mode views | sign-off's `rebuilt` |

An adversarial review of the change (doc/design_review.rst, PF-1 to PF-5) found no hang, lost word or
volume with two sets, and five faults, which are fixed: a glitch of the held data's clock enable at a
ring reset, writes to 0x01 to 0x09 that are carried out, in packets sent back to back with no other packet
between them, that could reach two volumes, and three statements of the documents.

Run `port_fixes` (runs/port_fixes.rst) laid out revision A with the RTL of commit 6c7cbfe, before PF-1 and
PF-2. Run `port_fixes_2` (runs/port_fixes_2.rst) laid out revision A with the final RTL (commit 7e94c54) and
took it through sign-off. It met four flow faults, which are mended: cells that the global placer left in
the notch (commit 7fb2c1b), an ECO round that stopped on a net that the incremental global route did not hold
(commit 9675809), a spare flop that the antenna repair left unfixed (commit 3010f0b), and rows that the strip
stage left uncut through the macros, which stopped revision B's final stage (commit d1218f2). Run
`release_1_2` then built both revisions with these mends from a clean checkout (section "Targets and
results"). The direction recurrence reads +1.158 / +2.919 / +3.946 ns of slack against 5.882 ns in revision A
and +1.187 / +2.934 / +3.952 ns in revision B (slow / typical / fast, worst from `penalized_q`), and CI's
placed revision A is held to 52%.

The ECO rehearsal's patch and ECO file (tests/cases/eco_rehearsal/) were written for the layout of
commit 68382a5 (run eco_ready), whose spare pins and nets they name. `make eco-rehearsal` runs them at that
commit and is part of neither `make signoff` nor CI.

## ECO procedure

A fix is made as follows, and `make eco-rehearsal` does each step for a sample change.

1. The RTL change is written as a patch, which make applies to a copy of rtl/ and synthesizes; that netlist is
   the reference for sign-off's `equiv`. The patch sets the new metal stepping in the package, and a fix of a
   release keeps its files in eco/ (the rehearsal keeps its own under tests/cases/eco_rehearsal/).
2. The ECO file is written by hand from the patch, as connection changes on the released netlist's nets, since
   a fresh synthesis remaps far more than the changed cone. It names spare pins (`spare_NN_KIND_K`, from islands
   near the logic), moves each changed stepping bit to the other cell of its pair, and uses the lines `net NAME`,
   `connect INST/PIN NET`, `connect INST/PIN pin:INST2/PIN2` and `disconnect INST/PIN`.
3. flow/eco_metal.tcl applies it to the release's final database and reroutes only the touched nets on Metal1
   to Metal5 with the fill in place. It stops on a line that it cannot apply, a net left without one driver, a
   routing or antenna violation (naming the nearest spare diode), and any instance that differs from the
   release's. The release's final stage then writes the final database, netlist and SPEF, and the GDS follows.
4. A sign-off configuration of the fix's own, with the locked limits, proves it: `equiv` against the patched
   synthesis, `rtl` against the patched RTL, `frozen` with `base_layers`, `pins` and `outline` against the
   release's final database, and the bench with the changed behaviour on every run.

The rehearsal (run eco_ready) sets the metal stepping to 0x02 and makes a header beat transferred with
`beam_tlast` = 1 count as a framing error: one added register stage and a changed condition in clk_core logic.
Its ECO file changed 27 pins and rerouted 22 nets in 12 minutes, using 2 nand2, 2 nor2, 1 inv, 2 buf_4, 1 spare
flop and 2 antenna diodes from islands 56 (beside the port registers), 38 and 36 (beside framing_error), and the
revision cells of bits 0 and 1. The diodes went in after the file's first trial stopped on two antenna
violations, which is the repair that a metal-only change has. Setup and hold of the whole block stayed at
+0.17 and +0.05 ns on the final stage's extraction, and the new paths had +2.081 ns setup and +0.284 ns hold at
the least. Its sign-off ended SIGNOFF FAIL with 27 checks passed, `frozen` (0 changes to base layers, pins and outline),
`equiv`, `rtl`, the bench with `+metal_stepping=2`, `gatesim`, `antenna`, `drc` and `slack` among them. It failed
`routing`, `lvs` and `parasitics` on the two open nets of its base, and `record`, which needs one run with
`--record` to write the rehearsal's row.

## Layout fixes after release 1.2

Two faults of the layouts of releases 1.0 to 1.2 did not show in sign-off, whose `drc` runs the kit's main deck
without the maximal one at this size and whose `antenna` is the flow's own check.

- Neighbouring bank pairs stood abutted. The 2P SRAM's NWell reaches its pinless long edge and its Metal2 comes within
  0.03 um of it, so the kit's main deck finds NW.b and M2.b along each of the three pair boundaries. The pairs now
  stand 1.92 um apart (flow/outline.tcl), which clears NW.b, M2.b and the 1.80 um of NW.b1, and the bank block starts
  at x = 178.64 um instead of 184.40 um. The channels keep their 96.00 um.
- The flow's antenna check counts an SRAM input's gate but not the SRAM's own wire behind the pin, which the kit's
  view gives per pin (`ANTENNAMAXAREACAR`, up to 82 of the cumulative limit of 200 at the address pins), and the
  kit's antenna deck on the GDS, with a driver or diode counted only from the metal that joins it, reads more
  still. So an address input that the flow's check passed could break the limit on the GDS. The placement stage
  now puts a fixed `sg13g2_antennanp` beside every SRAM address input that logic drives (150, flow/macro_diodes.tcl),
  every stage that repairs puts them back on their pins' nets, and the route stages' antenna repair keeps every
  other ratio 15% under the limit (10% before).

Two own checks now cover both faults on the final GDS of each revision: `make drc-banks` runs the kit's main and
maximal decks on the bank gaps, cut out with 10 um around them (scripts/drc_banks.sh), and `make antenna-gds`
runs the kit's antenna deck changed to count a driver or diode only from the metal layer that joins it, on the
whole GDS (scripts/antenna_gds.sh). The floorplan check holds the pair gap and fails on an address input
without its diode.

No release carries the fixes yet, and the released layouts of releases 1.0 to 1.2 break both rules.
Run `layout_fixes_2` (runs/layout_fixes_2.rst), one `make -k -j2 signoff` of commit 5a12fef from a clean
checkout, built both revisions with the bank gaps and the 150 address diodes. Its ECO rounds ran through,
since the buffer-chain removal after the repair on placement's estimate now leaves a follower on a routed
net (the GRT-0703 stop of run `layout_fixes`, runs/layout_fixes.rst). The kit's main and maximal decks find
nothing at the bank gaps of either revision, and no address input breaks the antenna limit. The run is not
a release, for these misses (signoff/pending):

- The antenna deck finds two write data inputs of pair 0's odd bank in revision A, A_DIN[4] at 219.6 and
  A_DIN[8] at 218.3 against 200, both without a diode. In revision B those two pass, and A_DIN[18] of pair 0's even bank
  (202.6) and a NOR2 input in pair 0's channel (200.1) break it, so the nets that fail move with each route.
- Revision A's cells take 52.16% against 52% and revision B's 56.27% against 56% (own check; release
  1.2: 51.96% and 55.97%). The 150 diodes take 816.5 um2 of the about 5,000 um2 added in revision A, and
  a diode on every SRAM input would add more.
- Sign-off's `parasitics` reads island 41's tie-low net (spare_41_low_0) as partly extracted in revision A,
  although `routing` and `lvs` pass.
- Both revisions' views are release 1.2's, so sign-off's `rebuilt` fails until a release commits new ones.
  Revision B is otherwise open only on the pin-order 'tool:' row.

## Targets and results

Figures come from `signoff run signoff/scan_converter.toml --record` and `signoff run
signoff/scan_converter_strip.toml --record` (runs/signoff.csv) and the project's own scripts on the final databases
of run `release_1_0` (release 1.0, commit f259181), run `signoff_1_1` (release 1.1, commit 610f1c3) and run
`release_1_2` (release 1.2, commit 03c8c8f). The SRAMs are
timed by the kit's Liberty views at every corner. Clock figures are at the slow / typical / fast corner.

| Target (specification) | Required | A, 1.0 | A, 1.1 | A, 1.2 | B, 1.0 | B, 1.1 | B, 1.2 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Sign-off and own checks | SIGNOFF PASS | PASS (30), own 10 of 10; release bars PASS (31) | PASS (30), own 10 of 10; release bars PASS (31) | PASS (29; `lock` not applicable in the clone), own 13 of 13; release bars PASS (31) | OPEN (30; pin-order 'tool:' row), own 6 of 6; release bars FAIL on it (31 passed) | OPEN (30; pin-order 'tool:' row), own 6 of 6; release bars FAIL on it (31 passed) | FAIL (28 passed; `record` failed only on its pending row, `rebuilt` open on release 1.1's views, `frozen` on the pin-order 'tool:' row), own 7 of 7; release bars with the renewed views and rows FAIL on the pin-order item only (31 passed) |
| clk_core setup, func (slow corner) | slack >= 0 at 7.352 ns | +0.412 ns, TNS 0 (shift +0.971) | +0.280 ns, TNS 0 (shift +0.902) | +0.325 ns, TNS 0 (shift +1.269) | +0.360 ns, TNS 0 (shift +0.821) | +0.381 ns, TNS 0 (shift +0.804) | +0.302 ns, TNS 0 (shift +1.298) |
| Direction recurrence, every corner (scripts/check_direction.tcl) | slack >= 0 against 5.882 ns from penalized_q, cost_q, candidate_q, first_q, direction_q | not measured (the bound then started at cost_q and direction_q only) | not measured (as 1.0) | +1.158 / +2.919 / +3.946 ns, worst from penalized_q | not measured | not measured | +1.187 / +2.934 / +3.952 ns, worst from penalized_q |
| Hold, both modes, every corner | slack >= 0 | +0.051 ns (shift, fast; func +0.081) | +0.031 ns (shift and func, fast) | +0.039 ns (shift and func, fast) | +0.067 ns (shift, fast; func +0.075) | +0.066 ns (shift and func, fast) | +0.057 ns (shift and func, fast) |
| Slew, capacitance, fanout | kit limits | pass | pass | pass | pass | pass | pass |
| Clock-tree pin slew, own check | 150 ps at every corner | 138.7 / 93.1 / 64.0 ps | 148.9 / 106.9 / 92.6 ps | 139.8 / 111.8 / 98.7 ps | 139.8 / 90.9 / 65.5 ps | 139.9 / 98.2 / 88.2 ps | 140.0 / 99.0 / 86.5 ps |
| Skew, clk_core registers | 0.60 / 0.45 / 0.35 ns (1.1: 0.45 ns slow) | 0.510 / 0.321 / 0.215 ns | 0.390 / 0.254 / 0.181 ns | 0.462 / 0.295 / 0.213 ns (over 1.1's 0.45 ns by 12 ps) | 0.510 / 0.324 / 0.218 ns | 0.439 / 0.270 / 0.191 ns | 0.398 / 0.240 / 0.162 ns |
| SRAM clock lead | 0.90 ns slow (1.1: at most 1.83), 0.35 ns fast | 1.831 / 1.112 / 0.729 ns | 1.607 / 0.976 / 0.635 ns | 1.715 / 1.042 / 0.680 ns | 1.917 / 1.174 / 0.776 ns | 1.732 / 1.055 / 0.689 ns | 1.751 / 1.065 / 0.695 ns |
| Insertion delay, clk_core registers | reported (1.1: at most 3.0 ns slow) | 3.497-4.007 / 2.199-2.520 / 1.494-1.710 ns | 3.024-3.414 / 1.903-2.157 / 1.272-1.452 ns | 3.239-3.700 / 2.019-2.314 / 1.344-1.557 ns | 3.512-4.022 / 2.208-2.532 / 1.503-1.721 ns | 3.023-3.462 / 1.909-2.178 / 1.279-1.470 ns | 3.278-3.676 / 2.060-2.300 / 1.381-1.543 ns |
| Delay stages for balance | (1.1: aim fewer than 100) | about 660 | 188: clk_core 93 at the clock-tree stage, 86 from the clock ECO; clk_ring 9 | scripts/clock_tree.tcl: 115 at the tree stage, 44 from the clock ECO; clk_ring 15 | not counted | 230: as A, and 42 from its own clock ECO | scripts/clock_tree.tcl: 115 at the tree stage, 53 from both clock ECOs (9 of them revision B's own); clk_ring 15 |
| Clock buffers, per clock (no inverters) | (1.1: reported) | not reported | clk_core 3,286 (306 sg13g2_buf_1, 1,776 buf_2, 1,046 buf_4, 114 buf_8, 44 buf_16); clk_ring 193 | clk_core 3,266 (327 sg13g2_buf_1, 1,708 buf_2, 1,073 buf_4, 113 buf_8, 45 buf_16); clk_ring 216 | not reported | clk_core 3,329 (305, 1,804, 1,056, 119, 45); clk_ring 193 | clk_core 3,275 (326 sg13g2_buf_1, 1,710 buf_2, 1,073 buf_4, 119 buf_8, 47 buf_16); clk_ring 216 |
| Power (sign-off, typical, locked workload) | (1.1: at most 69.5 mW) | 72.43 mW | 66.45 mW | 68.05 mW | 72.79 mW | 66.84 mW | 68.40 mW |
| Clock power (sign-off's clock_power_mw) | (1.1: at most 20.0 mW) | 23.06 mW | 17.20 mW | 17.74 mW | 23.32 mW | 17.46 mW | 18.01 mW |
| Equivalence with the RTL (`rtl`) and with synthesis or revision A (`equiv`) | every register | pass | pass | pass (`rtl` in substance, above) | pass, against revision A's netlist | pass, against revision A's netlist | pass, against revision A's netlist |
| Throughput | >= 123 M voxels/s | 128.63 M voxels/s (bench `test=workload`) | 128.63 M voxels/s | 128.63 M voxels/s | same netlist function (`equiv`) | same netlist function (`equiv`) | same netlist function (`equiv`) |
| Utilization | 52% (A), 56% (B) at most | 51.50% | 50.94% | 51.96% (sign-off 51.84%) | 55.46% | 54.99% | 55.97% (sign-off 54.12%) |
| Outline | 2:1 L, notch 40% x 50% | 2933.28 x 1466.64 um, 4,302,066 um2 bounding box | same | same | 2933.28 x 1406.16 um, 4,124,661 um2 | same | same |
| South strip | fewest rows removing >= 7.0% |  |  |  | 16 rows, 60.48 um, 7.266% of revision A's area for standard cells | same | 16 rows, 60.48 um, 7.274% of revision A's area for standard cells |
| Moved share of the strip change | <= 20% |  |  |  | 857 of 73,509 standard cells (1.17%); 61.53% of instances with fill, which was placed again | 864 of 73,702 (1.17%); 14,291 of 190,545 instances with fill (7.50%) | 938 of 75,571 (1.24%), against revision A's final database; the strip stage moved 862 (1.14%); 13,858 of 190,460 instances with fill (7.28%) |
| Frozen items against revision A | unchanged |  |  |  | logic, ports and pin shapes pass (`frozen`); pin order open ('tool:' row); macros, clock gates, west, north, east and notch pins unchanged (scripts/check_strip.tcl) | same | same |
| Static IR drop | <= 3% per rail | VDD 0.169% (2.02 mV), VSS 0.352% (4.22 mV) | VDD 0.15% (1.79 mV), VSS 0.47% (5.63 mV) | VDD 0.150% (1.80 mV), VSS 0.202% (2.42 mV) | VDD 0.166% (1.99 mV), VSS 0.350% (4.20 mV) | VDD 0.15% (1.79 mV), VSS 0.47% (5.69 mV) | VDD 0.147% (1.76 mV), VSS 0.198% (2.37 mV) |
| DRC (main and extra rules), LVS, routing, antenna, crossings, gatesim, as sign-off runs them (the kit's decks on the GDS find the two faults of section "Layout fixes after release 1.2") | clean | pass | pass | pass | pass | pass | pass |
| Bench, mutants, coverage | every run; 26/30 and 14/20; 90% | pass; mutants 100% and 100% (control), lines 99.8%, branches 99.2% | pass; mutants 100% and 100% (control), lines 99.8%, branches 99.2% | pass; mutants 100% and 100% (control), lines 99.8%, branches 99.3% | (revision A's RTL) | (revision A's RTL) | (revision A's RTL) |
| Scan, four-state | 8 chains shift; no unknown control output | pass, and both fail on their bad inputs | pass, and both fail on their bad inputs | pass, and both fail on their bad inputs (8 chains, 10,774 flops) | scan: 8 chains shift | scan: 8 chains shift | scan: 8 chains shift |
| Hand-off views | LEF, Liberty x3 (func; shift-mode x3 from the fixes at the ports on), pin file | equal to the rebuilt ones (`rebuilt`) | committed in views/, equal to the rebuilt ones (`rebuilt`) | func and shift at three corners, LEF, pins; committed in views/ from run port_fixes_2, equal to the rebuilt ones (`rebuilt`) | equal to the rebuilt ones | committed in views/, equal to the rebuilt ones | func and shift at three corners, LEF, pins; committed in views/, equal to the rebuilt ones (`rebuilt` at `--release`) |

The mutant and coverage figures are those of `make signoff`, which adds the extra bench run `incomplete_wrap`. At
`--release`, which counts the design's own bench alone, the control mutant `low_full[4]` of core_config.sv
survives (95% of control mutants; line 242 in releases 1.0 and 1.1, line 312 in release 1.2), and lines and
branches read 99.6% and 99.0%, in all three releases. The static drop on VSS rose from 0.352% to 0.47% with release
1.1's clock network, and fell to 0.202% in release 1.2, whose grid feeds the east arm's VSS rail under the notch.

Open and known limits: the pin-order row above; SR-1 of the design review stays open as a known limitation: a tile
holds two elevation planes, so voxels of a brick that straddles more plane intervals are misses, 3.64% of the example
geometry's volume with 32x16x1 bricks, 4.32% with 16x16x2 and 15.68% with 8x8x8 (reference model,
runs/model_miss_share.txt); the kit's density rules, which sign-off leaves out and which a probe found missed, since
the block carries no fill shapes (the top's fill must cover its area, doc/integration.rst); the two aims of release
1.1 that are missed (above); revision A's clk_core skew in release 1.2, 0.462 ns at the slow corner, 12 ps over
release 1.1's 0.45 ns and within the specification's 0.60 ns (signoff/pending, own row `clock_tree_skew`); the
two layout faults of the released layouts and the state of their fixes (section "Layout fixes after release
1.2"); and the other weaknesses that runs/release_1_2.rst lists.

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | specification, ports and registers, design review, integration notes (reStructuredText) |
| rtl/ | SystemVerilog, one module per file; rtl/files.f is the compile order |
| tb/ | self-checking top-level testbench, four-state simulation |
| model/ | bit-exact Python reference model and the generator of tests/cases |
| tests/cases/ | test vectors written by model/make_cases.py, and the bad inputs of the own checks |
| constraints/ | SDC by mode (func, shift) and the shared interface part |
| flow/ | Yosys, OpenROAD and KLayout scripts, one per stage, the strip change and the views |
| scripts/ | the project's own checks and their drivers, and the generator of sign-off's IR feed points |
| signoff/ | sign-off configurations of both revisions, the specification's limits, feed points, pending items |
| views/ | committed hand-off views of both revisions: LEF abstract, Liberty of both modes at three corners, pin file |
| runs/ | run table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF PASS is signed off. The flow
uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 (with KLayout's module, as
`$PYTHON_EXE`) as installed, and the IHP SG13G2 kit under `$PDK_ROOT` with its OpenROAD platform under `$FLOW_HOME`.

## Use

    make place              # synthesis, floorplan, power grid, placement (build/scan_converter/)
    make final gds          # clock trees, routes, ECO rounds, clock skew ECO, clock repeaters, long-wire buffers, final database, GDS
    make strip-gds          # revision B from revision A's final database (build/scan_converter_strip/)
    make views              # LEF, Liberty of both modes (slow, typ, fast), pin file and SDC of both revisions
    make -j2 signoff        # all of it, then both sign-off runs and the project's own checks (-k: B goes on if A fails)
    make eco-rehearsal      # the metal-only ECO rehearsal on revision A's final database and its sign-off
    make release            # after it: signoff run --release on both revisions
    make check-floorplan    # floorplan and scan targets on the placed database
    make model              # regenerate tests/cases from the reference model
    bash .ci/run            # the landing checks: the test command

`bash .ci/run` runs `signoff run signoff/scan_converter.toml --only lock,design,bench,mutants,coverage`, the flow
through placement, `signoff run --early` on the placed database and the floorplan check with its bad input, and
ends with a line `N passed, N failed`.

`make -j2 signoff` builds both revisions and their views, and for each revision (targets signoff-a and
signoff-b, scripts/signoff_checks.sh) runs `signoff run` on its configuration beside the project's own checks,
which cover what the command does not; with -j2, revision A's sign-off runs while revision B is built. Each own
check is seen to fail on a bad input in the same run.

| Own check | Script | Bad input |
|---|---|---|
| Scan shift through every chain of the final netlist (both revisions) | scripts/scan_shift.sh | a bypassed flop |
| Four-state simulation: no control output unknown after reset (Icarus) | tb/four_state/run.sh | the core reset left out |
| Utilization of the routed database: 52% (A), 56% (B) | scripts/utilization.tcl | a 40% limit |
| Floorplan and scan targets, utilization at most 52%, bank pairs 1.92 um apart, a diode beside each SRAM address input of flow/macro_diodes.tcl, on the placed (CI) and the routed database (A) | scripts/check_floorplan.tcl | a damaged placed copy (CI): a clock gate in the strip, a cut chain, 4.5 points more cell area, two banks abutted, a diode off its net |
| Direction recurrence at three corners (both revisions): every path from penalized_q, cost_q, candidate_q, first_q and direction_q into direction_q bounded by the 5.882 ns set_max_delay, and its slack | scripts/check_direction.tcl | constraints that leave penalized_q out of the bound |
| Clock trees at three corners, both modes: slew at every tree pin, skew, insertion, SRAM lead | scripts/clock_tree.tcl | a 50 ps slew limit |
| Strip change: depth and share, moved share, macros, clock gates, pins, spare and revision cells against revision A | scripts/check_strip.tcl | a moved clock gate, pin and spare cell |
| Spare islands and stepping field (both revisions): islands, cells per kind, area, tie loads, clocks and chains of the spare flops, worst reach, stepping value | scripts/check_spares.tcl | an island removed and two stepping bits on one net |
| Kit's main and maximal DRC decks on the gaps between neighbouring banks of the final GDS (both revisions) | scripts/drc_banks.sh | the eight banks with their pairs abutted |
| Antenna ratios of the final GDS with the SRAMs' own metal, a driver or diode counted only from the metal that joins it (both revisions) | scripts/antenna_gds.sh | an inverter with 2000 um of Metal1 on its input |

The metal-only ECO stage (flow/eco_metal.tcl) stops on an ECO file that it cannot read (`make eco-metal-bad`,
tests/cases/eco_bad/unreadable.eco), and `make eco-rehearsal` runs it and its own sign-off; neither is part of
`make signoff`.

The build folder `build/` is not part of the repository, and `make` rebuilds every result from the committed files.
