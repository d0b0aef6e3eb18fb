# Ubatuba-SCV scan converter

`scan_converter` is the line-interpolating volume scan converter of a 4D obstetric ultrasound SoC. It takes tiles of
acquired beams from the volume-memory DMA on a 32-bit AXI4-Stream port, builds an edge-directed synthetic beam between
every two acquired beams in four interpolation lanes, maps every output voxel back to range, beam and plane with two
pipelined CORDICs and two angle tables, and sends one trilinearly interpolated 8-bit voxel per cycle to the volume
renderer. It is built flat in IHP SG13G2 at 136.02 MHz with 11 SRAMs, and is configured over a daisy-chained register
ring on its own 25 MHz clock. Revision A is the first stepping's full L outline. Revision B is the same design with a
16-row strip along the south edge given up, made by a scripted change on revision A's routed database.

| Revision A (run release_1_0) | Revision B (run release_1_0) |
|---|---|
| ![Revision A, routed](runs/release_1_0.png) | ![Revision B, routed](runs/release_1_0_strip.png) |

The pictures are the final databases of run `release_1_0` (runs/release_1_0.rst), one `make -j2 signoff` from a
clean checkout with an empty build folder: standard cells by unit, the eight banks on their side, the two angle tables
and the neighbour store in grey, the notch and the rows under the plane table in white. Revision B lacks the 16 rows at
the south edge. The RTL is frozen.

**Release 1.0** is commit f259181: its committed files rebuilt both revisions, their views and both sign-off runs in
run `release_1_0`, one `make -j2 signoff` from a clean checkout; the commits after it change only that run's records
and the documents that quote them (README, doc/, runs/). Revision A passes the release bars; revision B's fail on one
item that the command gets wrong (below), so release 1.0 is named with that item open.

**Revision A is signed off.** In run `release_1_0`, `signoff run signoff/scan_converter.toml --record` ended SIGNOFF
PASS (30 checks passed, both modes, every corner, extracted parasitics), the project's own checks in the same `make
signoff` passed, 10 of 10, and `signoff run signoff/scan_converter.toml --release` then ended SIGNOFF PASS (31
passed). Each of its databases equals run `release`'s byte for byte, and its views equal the committed ones.

**Revision B is not signed off: one item stays open**, and it is the command's. Built in the same run from revision
A's final database by the strip change (flow/strip.tcl, then revision A's ECO rounds, its clock skew ECO and its round
for SRAM outputs), it passes every check of signoff/scan_converter_strip.toml but one, and the project's own checks, 6
of 6. `signoff run signoff/scan_converter_strip.toml --record` ended SIGNOFF OPEN (30 passed) and `--release` ended
SIGNOFF FAIL (31 passed, failed only `frozen`): sign-off's `frozen` check sorts each pin to the nearest edge of the
outline's bounding box, and three pins of the notch, which did not move, lie almost halfway between its top and bottom
edges, so raising the bottom edge by the strip changes their sorting, and a fourth pin's order beside them
(signoff/pending, a 'tool:' row). The same check finds every pin's shape unchanged, and scripts/check_strip.tcl stands
in: the 50 west, north, east and notch pins are unchanged against revision A.

## Releases

| Release | Commit | Run | What it brought |
|---|---|---|---|
| 1.0 | f259181 | release_1_0 (runs/release_1_0.rst) | both revisions closed; revision A signed off, revision B open on one 'tool:' row |
| 1.1 | not yet named | | clock network rebuilt from the floorplan, for lower insertion delay and clock power; fill kept in place by every stage |

A release's commit rebuilds it: `git checkout COMMIT && make -j2 signoff`. The commits after release 1.0 change the
flow for release 1.1 (below), and `make` at them builds release 1.1's clock network. From commit 27dfeca on, the
committed views are those of that network, from run `clock_eco`.

## Release 1.1 in progress: clock network

The flow now builds the clock network itself (flow/cts.tcl, doc/specification.rst, section "Clock trees"): a buffered
trunk from the west pin to a distribution point near the registers' centroid, branches of equal stage count to four
taps, the nine `clk_core` gates at their registers' centroids, an H-tree over each gate's registers and over each
tap's share of the ungated registers, and counted delay stages for balance. `clk_ring` has the same structure from
its south pin. On the routed database, a clock ECO moves domains and leaves by whole stages, and a repeater stage
splits any clock net behind an sg13g2_buf_16 whose far load reads over 145 ps. Every stage keeps the fill cells that
no change displaces, so the strip change moves little fill.

Run `clock_eco` (runs/clock_eco.rst) built the flow of commit 785b48d for both revisions, from run `clock_network`'s
routed revision A (runs/clock_network.rst), whose clock-tree stage it rebuilt byte for byte, and ran
`SIGNOFF_ARGS=--record make signoff-a` and `signoff-b` in its clone, with its own views committed there for the
`rebuilt` check. Its views are committed at commit 27dfeca. Release 1.1 is named once one `make -j2 signoff` from a
clean checkout at that commit, with an empty build folder, passes as run `clock_eco` did, followed by the release bars;
that run has not been made.

| Figure (slow corner unless stated) | Release 1.0, A (run release_1_0) | Release 1.1 target (A) | Run clock_eco, A | Run clock_eco, B |
|---|---|---|---|---|
| Latest clk_core register insertion | 4.007 ns | at most 3.0 ns | 3.414 ns (3.024 to 3.414; typical 1.903 to 2.157, fast 1.272 to 1.452) | 3.462 ns (3.023 to 3.462; typical 1.909 to 2.178, fast 1.279 to 1.470) |
| clk_core skew, slow / typical / fast | 0.510 / 0.321 / 0.215 ns | at most 0.45 ns slow | 0.390 / 0.254 / 0.181 ns | 0.439 / 0.270 / 0.191 ns |
| SRAM clock lead, slow / typical / fast | 1.831 / 1.112 / 0.729 ns | 0.9 to 1.83 ns slow, at least 0.35 ns fast | 1.607 / 0.976 / 0.635 ns | 1.732 / 1.055 / 0.689 ns |
| Worst clock-tree pin slew, slow / typical / fast | 138.7 / 93.1 / 64.0 ps | at most 150 ps | 148.9 / 106.9 / 92.6 ps | 139.9 / 98.2 / 88.2 ps |
| Sign-off's clock_power_mw (typical, locked workload) | 23.06 mW | at most 20.0 mW | 17.20 mW | 17.46 mW |
| Sign-off's power_mw | 72.43 mW | at most 69.5 mW | 66.45 mW | 66.84 mW |
| Delay stages for balance | about 660 | aim fewer than 100 | 188: clk_core 93 (54 domain, 39 leaf) at the clock-tree stage and 86 (12 domain, 74 leaf) from the clock ECO; clk_ring 9 | 230: as A, and 42 (8 domain, 34 leaf) from its own clock ECO |
| Clock buffers, per clock (no inverters) | not reported | reported | clk_core 3,286 (306 sg13g2_buf_1, 1,776 buf_2, 1,046 buf_4, 114 buf_8, 44 buf_16); clk_ring 193 | clk_core 3,329 (305, 1,804, 1,056, 119, 45); clk_ring 193 |
| Setup, func / shift | +0.412 / +0.971 ns, TNS 0 | slack >= 0 | +0.280 / +0.902 ns, TNS 0 | +0.381 / +0.804 ns, TNS 0 |
| Hold (fast), shift / func | +0.051 / +0.081 ns | slack >= 0 | +0.031 / +0.031 ns | +0.066 / +0.066 ns |
| Utilization | 51.50% | 52% (A), 56% (B) | 50.94% | 54.99% |
| Moved share of the strip change, without / with fill | (B) 1.17% / 61.53% | both at most 20% | | 1.17% (864 of 73,702) / 7.50% (14,291 of 190,545) |
| Sign-off and own checks | SIGNOFF PASS, 10 of 10 | SIGNOFF PASS | SIGNOFF PASS (30 passed), own checks 10 of 10 | SIGNOFF OPEN (30 passed, open only the pin-order 'tool:' row, retried), own checks 6 of 6 |

Two of the release's aims are missed, each after the attempts that runs/clock_network.rst and runs/clock_eco.rst
record. The latest `clk_core` register arrives 3.414 ns after the port in revision A, against 3.0 ns. Four structures
of the tree were built at the clock-tree stage (best 2.86 to 3.31 ns on placement's estimate) and two runs routed the
kept one (3.418 and 3.414 ns). A stage costs 0.15 to 0.25 ns at the slow corner, and the gated registers of the
geometry unit span up to 1,740 x 1,360 um, so a gate at their centroid needs some 16 stages from the pin to the
farthest register. The delay stages for balance number 188 in revision A, against an aim of fewer than 100. The
clock-tree stage places 93 for `clk_core` and 9 for `clk_ring`, but on extracted wires the leaves of each domain still
spread by 0.22 to 0.44 ns, and the clock ECO needs 86 more (74 of them for single leaves) to take the skew from
0.620 to 0.390 ns. Run clock_network, whose clock ECO moved only parts of the domains, had 123 stages and 0.620
ns. The trunk's rule of
double width and spacing is given up, since the ECO rounds' detailed router broke every net that had it (DRT-0206).

## Targets and results

Figures come from `signoff run signoff/scan_converter.toml --record` and `signoff run
signoff/scan_converter_strip.toml --record` (runs/signoff.csv held them until run `clock_eco`'s were recorded) and the project's own scripts on the final databases of
run `release_1_0`, started at commit 918de5f and signed at commits be20e4b (A) and f259181 (B), which differ only in
the Makefile's `release` target (runs/release_1_0.rst says which commits came into the run's checkout and when). The
SRAMs are timed by the kit's Liberty views at every corner.

| Target (specification) | Required | Revision A | Revision B |
|---|---|---|---|
| clk_core setup, func (slow corner) | slack >= 0 at 7.352 ns | +0.412 ns, TNS 0 (shift: +0.971 ns) | +0.360 ns, TNS 0 (shift: +0.821 ns) |
| Hold, both modes, every corner | slack >= 0 | +0.051 ns (shift, fast; func +0.081 ns) | +0.067 ns (shift, fast; func +0.075 ns) |
| Slew, capacitance, fanout | kit limits | pass (`electrical`, `clocks`) | pass (`electrical`, `clocks`) |
| Clock-tree pins, own check | 150 ps at every corner | 138.7 / 93.1 / 64.0 ps (slow / typical / fast) | 139.8 / 90.9 / 65.5 ps |
| Skew, clk_core registers | 0.60 / 0.45 / 0.35 ns | 0.510 / 0.321 / 0.215 ns | 0.510 / 0.324 / 0.218 ns |
| SRAM clock lead | 0.90 ns slow, 0.35 ns fast | 1.831 / 1.112 (typical) / 0.729 ns | 1.917 / 1.174 (typical) / 0.776 ns |
| Insertion delay, clk_core registers | reported | 3.497-4.007 / 2.199-2.520 / 1.494-1.710 ns | 3.512-4.022 / 2.208-2.532 / 1.503-1.721 ns |
| Equivalence with the RTL (`rtl`) and with synthesis or revision A (`equiv`) | every register | pass | pass, against revision A's netlist |
| Throughput | >= 123 M voxels/s | 128.63 M voxels/s (bench `test=workload`) | same netlist function (`equiv`) |
| Utilization | 52% (A), 56% (B) at most | 51.50% | 55.46% |
| Outline | 2:1 L, notch 40% x 50% | 2933.28 x 1466.64 um, 4,302,066 um2 bounding box | 2933.28 x 1406.16 um, 4,124,661 um2 |
| South strip | fewest rows removing >= 7.0% | | 16 rows, 60.48 um, 7.266% of revision A's area for standard cells |
| Moved standard cells | <= 20% | | 857 of 73,509 standard cells (1.17%), fill excluded; 61.53% of instances with fill, which is placed again |
| Frozen items against revision A | unchanged | | logic, ports and pin shapes pass (`frozen`); pin order open (tool row); macros, clock gates, west, north, east and notch pins unchanged (scripts/check_strip.tcl) |
| Static IR drop | <= 3% per rail | VDD 0.169% (2.02 mV), VSS 0.352% (4.22 mV), fed where the top's TopMetal2 straps cross the pins | VDD 0.166% (1.99 mV), VSS 0.350% (4.20 mV) |
| DRC (main and extra rules), LVS, routing, antenna, crossings, gatesim | clean | pass (density rules not in sign-off, see below) | pass |
| Bench, mutants, coverage | every run; 26/30 and 14/20; 90% | pass; mutants 100% (all) and 100% (control), lines 99.8%, branches 99.2% with the extra bench run `incomplete_wrap`; at `--release`, which counts the design's own bench alone, 100% and 95% (control: `low_full[4]` of core_config.sv:242 survives), lines 99.6%, branches 99.0% | (revision A's RTL) |
| Scan, four-state | 8 chains shift; no unknown control output | pass, and both fail on their bad inputs | scan: 8 chains shift |
| Hand-off views | LEF, Liberty x3, pin file | committed in views/, equal to the rebuilt ones (`rebuilt`) | committed in views/, equal to the rebuilt ones (`rebuilt`) |
| Power (sign-off, typical, workload activity) | reported | 72.43 mW | 72.79 mW |

Open and known limits: the pin-order row above; SR-1 of the design review stays open as a known limitation: a tile
holds two elevation planes, so voxels of a brick that straddles more plane intervals are misses, 3.64% of the example
geometry's volume with 32x16x1 bricks, 4.32% with 16x16x2 and 15.68% with 8x8x8 (reference model,
runs/model_miss_share.txt); the kit's density rules, which sign-off leaves out and which a probe found missed, since
the block carries no fill shapes (the top's fill must cover its area, doc/integration.rst); and the other weaknesses
that runs/release_1_0.rst lists.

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
| views/ | committed hand-off views of both revisions: LEF abstract, Liberty at three corners, pin file |
| runs/ | run table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF PASS is signed off. The flow
uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 (with KLayout's module, as
`$PYTHON_EXE`) as installed, and the IHP SG13G2 kit under `$PDK_ROOT` with its OpenROAD platform under `$FLOW_HOME`.

## Use

    make place              # synthesis, floorplan, power grid, placement (build/scan_converter/)
    make final gds          # clock trees, routes, ECO rounds, clock skew ECO, clock repeaters, final database, GDS
    make strip-gds          # revision B from revision A's final database (build/scan_converter_strip/)
    make views              # LEF, Liberty (slow, typ, fast), pin file and SDC of both revisions
    make -j2 signoff        # all of it, then both sign-off runs and the project's own checks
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
| Floorplan and scan targets on the routed database (A) | scripts/check_floorplan.tcl | a damaged placed copy (CI) |
| Clock trees at three corners, both modes: slew at every tree pin, skew, insertion, SRAM lead | scripts/clock_tree.tcl | a 50 ps slew limit |
| Strip change: depth and share, moved share, macros, clock gates and pins against revision A | scripts/check_strip.tcl | a moved clock gate and pin |

The build folder `build/` is not part of the repository, and `make` rebuilds every result from the committed files.
