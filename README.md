# Ubatuba-SCV scan converter

`scan_converter` is the line-interpolating volume scan converter of a 4D obstetric ultrasound SoC. It takes tiles of
acquired beams from the volume-memory DMA on a 32-bit AXI4-Stream port, builds an edge-directed synthetic beam between
every two acquired beams in four interpolation lanes, maps every output voxel back to range, beam and plane with two
pipelined CORDICs and two angle tables, and sends one trilinearly interpolated 8-bit voxel per cycle to the volume
renderer. It is built flat in IHP SG13G2 at 136.02 MHz with 11 SRAMs, and is configured over a daisy-chained register
ring on its own 25 MHz clock.

![Placed trial netlist](runs/placement_trial.png)

The picture is the placed trial netlist (run `placement_trial`, see runs/). The design is **not signed off**: the flow
ends at placement, and the open items are listed in signoff/pending.

## Targets and results

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner, func | slack >= 0 at 7.352 ns | +0.181 ns placed (ideal clocks, placement parasitics) | placement_trial |
| Direction recurrence | <= 5.882 ns | +0.953 ns slack (5.88 ns bound) | placement_trial |
| Throughput | >= 123 M voxels/s | 128.63 M voxels/s | bench `test=workload` |
| Utilization, revision A | about 52% (51.4% at freeze) | 52.2% placed (2903.04 x 1451.52 um L) | placement_trial |
| Standard cells | about 32,000 (locked ceiling 64,000) | 60,080 synthesized (53,260 with two lanes) | placement_trial |
| clk_ring, ports, hold, IR drop, DRC, LVS | per the specification | not measured yet (no routed layout) | |
| Bench | every run passes | 11 of 11 runs pass | `signoff run --only design,bench` |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | `signoff run --only mutants` |
| Coverage | 90% lines and branches | 99.6% lines, 99.0% branches | `signoff run --only coverage` |

Figures marked placed come from the trial placement before the clock tree and routing, with ideal clocks. They
rest on the kit's Liberty views of the SRAMs and on placement-based wire estimates, so they are estimates. Global
routing of that placement still overflows (2,113 over the banks); the cause is found (runs/congestion_banks.rst) and the fix goes into the first full pass. The cell
count is almost twice the plan's estimate (runs/synthesis_lanes.rst); the outline was sized from it.

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | specification, ports and registers, design review, integration notes (reStructuredText) |
| rtl/ | SystemVerilog, one module per file; rtl/files.f is the compile order |
| tb/ | self-checking top-level testbench, four-state simulation |
| model/ | bit-exact Python reference model and the generator of tests/cases |
| tests/cases/ | test vectors written by model/make_cases.py, and the bad input of the floorplan check |
| constraints/ | SDC by mode (func, shift) and the shared interface part |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the floorplan and scan check of the placed database |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| runs/ | run table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF PASS is signed off. The flow
uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 as installed, and the IHP
SG13G2 kit under `$PDK_ROOT` with its OpenROAD platform under `$FLOW_HOME`.

## Use

    make place              # synthesis, floorplan, power grid, placement (build/scan_converter/)
    make check-floorplan    # floorplan and scan targets on the placed database
    make model              # regenerate tests/cases from the reference model
    bash .ci/run            # the landing checks: the test command

`bash .ci/run` runs `signoff run signoff/scan_converter.toml --only lock,design,bench,mutants`, the flow through
placement, `signoff run --early` on the placed database and the floorplan check, and ends with a line
`N passed, N failed`. `tb/four_state/run.sh` is the four-state simulation in Icarus.

The build folder `build/` is not part of the repository, and `make` rebuilds every result from the committed files.
