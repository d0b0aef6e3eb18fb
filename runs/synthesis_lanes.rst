Synthesis with four and two lanes
=================================

``LANES`` is the plan's sizing parameter. Both values were synthesized with ``flow/synth.tcl`` on the RTL of the
trial placement (``LANES=4`` and ``LANES=2`` in the environment, output in a scratch folder), mapped to
the slow-corner library for delay without ABC's buffering. Counts include the 11 SRAMs and the port buffers.

====================  =========  =========
Figure                LANES = 4  LANES = 2
====================  =========  =========
Cells                 60,080     53,260
Flip-flops            10,597     9,554
Clock gates           27         25
Area with SRAMs (um2) 1,908,602  1,797,792
Voxel rate (M/s)      128.63     about 64
====================  =========  =========

With two lanes a beat takes two cycles, so a tile fills in about 1,026 cycles and the rate halves, below the
123 M voxels/s that the renderer needs. The design is therefore built with four lanes. The rate for two lanes is
derived, not simulated, since the bench cannot override the parameter.

Both counts lie far above the plan's estimate of about 32,000 cells, and under the locked ceiling of 64,000
cells. The geometry unit is the largest part: its two 16-stage
CORDICs carry 26-bit vectors and an 18-bit angle through one iteration a stage, about 1,000 flops each, because
two iterations a stage missed the period by 0.4 to 2 ns. The interpolation lanes keep nine-sample windows of
both neighbours and five candidate sums each. The flops alone take about 0.5 mm2, since every flop of the kit
has a reset pin and a scan flop is 64 um2.
