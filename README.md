# Ubatuba-SCV scan converter

`scan_converter` is the line-interpolating volume scan converter of a 4D obstetric ultrasound SoC. It takes tiles of
acquired beams from the volume-memory DMA on a 32-bit AXI4-Stream port, builds an edge-directed synthetic beam between
every two acquired beams in four interpolation lanes, maps every output voxel back to range, beam and plane with two
pipelined CORDICs and two angle tables, and sends one trilinearly interpolated 8-bit voxel per cycle to the volume
renderer. It is built flat in IHP SG13G2 at 136.02 MHz with 11 SRAMs, and is configured over a daisy-chained register
ring on its own 25 MHz clock. Revision A is the first stepping's full L outline. Revision B is the same design with a
16-row strip along the south edge given up, made by a scripted change on revision A's routed database.

![Revision A, routed (run handoff)](runs/handoff.png)

The picture is revision A as built from a clean checkout in run `handoff` (runs/handoff.rst): standard cells by
unit, the eight banks on their side, the two angle tables and the neighbour store in grey, the notch and the rows
under the plane table in white. The RTL is frozen.

**Revision A is signed off**: `signoff run signoff/scan_converter.toml --record` ended SIGNOFF PASS (29 checks
passed, both modes, every corner, extracted parasitics) on the final database of run `handoff`, built from a clean
checkout with an empty build folder at commit c0ec247 and signed at commit 3dd1423, which adds the Liberty views
committed from that build and drops the pending rows that it closed. Of the project's own checks in the same
`make signoff-a`, nine pass and one fails: the clock-tree skew at the slow corner, 0.620 ns against the
specification's 0.60 ns, which stands in signoff/pending; sign-off's setup and hold, timed on the real clock
arrivals, pass. Run `handoff` closed what run `closure` had left open at its causes: the via stacks over the banks
closed half of Metal5, the only signal layer there, and the placer packed the bank channels with logic whose nets
then went round the banks (runs/handoff.rst).

**Revision B** (the strip change) is not signed off and has no committed views. Built in run `handoff` from the
signed revision A (runs/strip_trial.rst), the strip stage removed 16 rows (7.266% of revision A's area for standard
cells). Its first start kept one short at the moved pin `scan_in[0]`; with three sites either side of each moved pin
kept free (commit 2369ce2) it moved 5.54% of the standard cells and routed clean, but setup then read -5.618 ns:
revision A's placement had put a tight cluster of the trilinear interpolator in the strip under the banks, and the
strip stage scattered it into the crowded rows there. The cure belongs in revision A's placement (the strip held to
a low density, as the bank channels are) and needs a rebuild of both revisions. Release 1.0 is not named.

## Targets and results

Figures come from `signoff run signoff/scan_converter.toml --record` (runs/signoff.csv) and the project's own scripts
on the final database of run `handoff`, built at commit c0ec247 and signed at commit 3dd1423. The SRAMs are timed by
the kit's Liberty views at every corner.

| Target (specification) | Required | Revision A, run handoff |
|---|---|---|
| clk_core setup, func (slow corner) | slack >= 0 at 7.352 ns | +0.415 ns, TNS 0 (shift: +1.535 ns) |
| Hold, both modes, every corner | slack >= 0 | +0.061 ns (fast) |
| Slew, capacitance, fanout | kit limits | pass (`electrical`) |
| Clock-pin slew (sign-off, typical) | <= 150 ps | pass (`clocks`) |
| Clock-tree pins, own check | 150 ps at every corner | 142.1 ps (slow), 95.3 ps (typical), 69.1 ps (fast) |
| Skew, clk_core registers | 0.60 / 0.45 / 0.35 ns | 0.620 (slow, miss) / 0.397 / 0.276 ns |
| SRAM clock lead | 0.90 ns slow, 0.35 ns fast | 1.482 / 0.903 (typical) / 0.594 ns |
| Insertion delay, clk_core registers | reported | 2.806-3.425 / 1.770-2.167 / 1.201-1.477 ns |
| Equivalence with the RTL (`rtl`) and with synthesis (`equiv`) | every register | pass |
| Throughput | >= 123 M voxels/s | 128.63 M voxels/s (bench `test=workload`) |
| Utilization, revision A | 52% at most | 51.13% (own script) |
| Outline | 2:1 L, notch 40% x 50% | 2933.28 x 1466.64 um, 4,302,066 um2 bounding box |
| South strip | fewest rows removing >= 7.0% | 16 rows, 60.48 um, 7.266% of revision A's area for standard cells |
| Static IR drop | <= 3% per rail | VDD 0.16% (1.92 mV), VSS 0.48% (5.78 mV), fed where the top's TopMetal2 straps cross the pins |
| DRC (main and extra rules), LVS, routing, antenna, crossings, gatesim | clean | pass |
| Bench, mutants, coverage | every run; 26/30 and 14/20; 90% | pass; mutants 100% (all) and 95% (control), lines 99.6%, branches 99.0% |
| Scan, four-state | 8 chains shift; no unknown control output | pass, and both fail on their bad inputs |
| Hand-off views, revision A | LEF, Liberty x3, pin file | committed in views/, equal to the rebuilt ones (`rebuilt`) |
| Power (sign-off, typical, workload activity) | reported | 70.07 mW |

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
| views/ | committed hand-off views: LEF abstract, Liberty at three corners, pin file (revision A; revision B's follow its sign-off) |
| runs/ | run table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF PASS is signed off. The flow
uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 (with KLayout's module, as
`$PYTHON_EXE`) as installed, and the IHP SG13G2 kit under `$PDK_ROOT` with its OpenROAD platform under `$FLOW_HOME`.

## Use

    make place              # synthesis, floorplan, power grid, placement (build/scan_converter/)
    make final gds          # clock trees, routes, ECO rounds, clock skew ECO, final database, GDS
    make strip-gds          # revision B from revision A's final database (build/scan_converter_strip/)
    make views              # LEF, Liberty (slow, typ, fast), pin file and SDC of both revisions
    make -j2 signoff        # all of it, then both sign-off runs and the project's own checks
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
