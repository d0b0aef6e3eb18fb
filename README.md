# Ubatuba-SCV scan converter

`scan_converter` is the line-interpolating volume scan converter of a 4D obstetric ultrasound SoC. It takes tiles of
acquired beams from the volume-memory DMA on a 32-bit AXI4-Stream port, builds an edge-directed synthetic beam between
every two acquired beams in four interpolation lanes, maps every output voxel back to range, beam and plane with two
pipelined CORDICs and two angle tables, and sends one trilinearly interpolated 8-bit voxel per cycle to the volume
renderer. It is built flat in IHP SG13G2 at 136.02 MHz with 11 SRAMs, and is configured over a daisy-chained register
ring on its own 25 MHz clock. Revision A is the first stepping's full L outline. Revision B is the same design with a
16-row strip along the south edge given up, made by a scripted change on revision A's routed database.

![Revision A, routed (run closure)](runs/closure.png)

The picture is revision A as rebuilt from a clean checkout in run `closure` (runs/closure.rst). The RTL is frozen.
The design is **not signed off**. Run `closure`, the last one through sign-off, ended SIGNOFF FAIL with 26 checks
passed and `slack`, `electrical` and `ir` failed: setup and slew misses on nets that the route stage laid round the
banks at the inner corner of the L; `ir` failed on a feed point off the end of a strap, and passed once the points
were taken from the strap pieces. The project's own utilization and clock-tree checks missed by small margins. Every
miss stands in signoff/pending with its figure.

The scripts have since been changed at those causes (run `rework`, runs/rework.rst): the clock-tree stage (smaller
leaves, no dummy loads, the slew repair's stacked repeaters and the SRAMs' early clock), the route stage's global
route and one ECO script for every round. On placement's estimate the new
tree meets every clock-tree target, and the utilization after the clock-tree stage fell from 52.13% to 50.59%. Run
`rework`'s detailed route did not converge within the session: the routes that cross the easternmost bank have only
Metal5, and the TopMetal1 straps' via stacks there take part of it. The same run showed that closing Metal2 to Metal4
over the banks for the global router changes nothing (the banks' own obstructions do it already), so run `closure`'s
reading of its long nets was wrong. So the current scripts have no routed or signed
figures yet, and the table below is run `closure`'s. Revision B (the strip change), its sign-off and release 1.0
are not done; the strip script, its checks and its sign-off configuration exist and were tried on older databases
(runs/strip_trial.rst).

## Targets and results

Figures come from `signoff run signoff/scan_converter.toml --record` (runs/signoff.csv) and the project's own scripts
on the final database of run `closure`, built and checked at commit da74d99 (its views were committed in 3bc2f8b). The SRAMs are timed
by the kit's Liberty views at every corner.

| Target (specification) | Required | Revision A, run closure |
|---|---|---|
| clk_core setup, func (slow corner) | slack >= 0 at 7.352 ns | -0.371 ns, 9 of 21,786 endpoints, -1.28 ns in all (miss) |
| Hold, both modes, every corner | slack >= 0 | +0.075 ns |
| Slew, capacitance | kit limits | slew up to 4.03 ns at 24 pins, 719 fF at 4 pins (miss) |
| Clock-pin slew (sign-off, typical) | <= 150 ps | passes at every pin |
| Clock-tree pins, own check | 150 ps at every corner | 169 ps at 3 pins (slow), 137 ps (typical), 116 ps (fast) |
| Skew, clk_core | 0.60 / 0.45 / 0.35 ns | 0.637 (slow, miss) / 0.415 / 0.291 ns |
| SRAM clock lead | 0.90 ns slow, 0.35 ns fast | 0.450 and 0.158 ns (miss); hold passes |
| Equivalence with the RTL (`rtl`) and with synthesis (`equiv`) | every register | pass (the register-name fix, runs/rtl_names.rst) |
| Throughput | >= 123 M voxels/s | 128.63 M voxels/s (bench `test=workload`) |
| Utilization, revision A | 52% at most | 52.72% (own script, miss) |
| Outline | 2:1 L, notch 40% x 50% | 2933.28 x 1466.64 um, 4,302,066 um2 bounding box |
| South strip | fewest rows removing >= 7.0% | 16 rows, 60.48 um (7.03% at freeze, 7.27% of revision A's row area in the trial) |
| Static IR drop | <= 3% per rail | 0.71% (8.5 mV), fed only where the top's TopMetal2 straps cross the pins (`--only ir` run) |
| DRC (main and extra rules), LVS, routing, antenna, crossings, gatesim | clean | pass |
| Bench, mutants, coverage | every run; 26/30 and 14/20; 90% | pass; control mutants 20 of 20 with the extra bench run `incomplete_wrap` |
| Scan, four-state | 8 chains shift; no unknown control output | pass, and both fail on their bad inputs |
| Hand-off views, revision A | LEF, Liberty x3, pin file | built and committed in views/, equal to the rebuilt ones (`rebuilt`) |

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
    make final gds          # clock trees, routes, four ECO rounds and one for SRAM outputs, final database, GDS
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
