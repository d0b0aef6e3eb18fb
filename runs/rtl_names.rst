Register names of the lateral CORDIC
====================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. In runs
first_pass, second_pass and eco it reported 79 of 10,787 registers as differing, all in stages 1 and
2 of the lateral CORDIC, while ``equiv`` and every gate-level bench run passed on the same netlist.
Its list of unproved points (``points.txt`` in the check's folder, run eco) read::

    differs registers u_geometry_unit.u_cordic_lateral.y_q[1][0]
    ...
    unmatched registers u_geometry_unit.u_cordic_lateral.x_q[2][0]
    unmatched registers u_geometry_unit.u_cordic_lateral.y_in[312]
    only in the final netlist: u_geometry_unit.u_cordic_lateral.y_q[0][26]
    ...
    only in the final netlist: u_geometry_unit.u_cordic_lateral.y_q[0][51]

Cause
-----

A register named ``y_q[0][26]`` cannot exist in the RTL, where ``y_q`` has 16 words of 26 bits. The
netlist's flop of that name had its output on ``y_in[342]``, which is stage 1's word, bit 4. The
flops were named after memory words that synthesis had made. ``read_slang`` takes every unpacked
array written in a clocked process as a memory, and the ``memory -nomap`` step of ``synth`` merged
the write ports of the lateral ``y_q`` into two wide words of 208 and 167 bits, because the
sign-extended input makes several stages' ports alike. ``memory_map`` then named each flop after its
wide word, so the flop called ``y_q[1][k]`` held a register of stage 8. The netlist computed the
right values under the wrong names, and the check, which pairs registers by name first, compared
stage 1 of the RTL with stage 8 of the netlist.

The case was reproduced on a single ``cordic_vectoring`` with a 9-bit input sign-extended to 26 bits
(the synthesis script up to the register naming, outside the repository): 208 flops named
``y_q[0][*]`` and 167 named ``y_q[1][*]``, as in the block. The elevation CORDIC, whose inputs are
not sign-extended, kept its word names.

Fix
---

flow/synth.tcl maps every register array to flops (``memory_collect``, ``memory_map``) right after
flattening, before the memory passes can merge ports. The design has no memory apart from the SRAM
macros, which stand behind their wrappers. On the small case every flop then carried its own
``x_q[s][b]`` or ``y_q[s][b]`` name. Synthesis of the block gave 59,999 cells against 60,080 before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run eco)
     - After
   * - ``rtl`` registers reported as differing
     - 79
     - 0 (``signoff run --only rtl`` on the new synthesis, floorplan database)
   * - Netlist registers without partner
     - 26
     - 0
   * - Synthesized cells
     - 60,080
     - 59,999

The check on the floorplan database of the new synthesis passed every item but the pending row,
which then had nothing under it and was removed. Twenty compare points of the trilinear
interpolator rest on the check's random runs, as its note says. The result on the final databases
of both revisions is in the run record *Closure from a clean build*.
