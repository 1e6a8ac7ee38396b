Class registers at the decoders
===============================

The second revision of run 040 missed setup by 0.523 ns on its four group registers (``u_ecc.group_single`` and ``group_double``, review row E1). Each took a decoder's syndrome through the weight classification, an OR over four decoders and up to 291 um of wire, in the cycle that the decoder already fills with its corrected path. Sizing could not shorten that chain (three attempts, runs 039 and 040). This run moves the OR into the next cycle: each decoder's two classes are registered beside it (16 flops, ``u_ecc.class_single[7:0]`` and ``class_double[7:0]``), and the OR over the eight decoders now lies between the class registers and the error registers, where only the increment and the flag update follow it. The error registers load at the same edges as before, so the interface's second-revision section and the testbench are unchanged. The base and ECO 1 are those of run 040: their databases were not rebuilt, and only ECO 2 ran again, on the first revision of run 040.

Changes
-------

- ``eco/eco2_rtl.patch``: the class registers in ``table_ecc``, and the OR over them in ``table_errors``.
- ``flow/eco2.tcl``: a new register whose cone reads only existing nets is placed at the mean place of those nets' drivers before the leaf search, so each class register starts at its own decoder. New flops within 40 um of each other share a ``tiehi``, up to 8 (one tie per flop would have taken the count to about 305).
- ``flow/eco2_electrical.tcl``, a step after the ECO route: a driver over a slew or load limit on the patched layout's extraction takes the next drive of its cell, and its nets are routed again. The first full sign-off run of this ECO failed ``electrical`` on one pin, ``input3663/X`` at 302.7 fF against 300 fF (slow corner). That ``buf_1`` drives the 1,066 um net from ``downlink_in_data[51]`` to ``u_downlink.stage1_data[51]``, whose wires the ECO left as they were (a jog of a few um), but the new read path and count logic beside ``answer_value`` routed next to it: its total capacitance in the flow's extraction went from 252.2 to 267.9 fF (282 to 300 fF with the slow scale). The step found that pin on the first route and sized the buffer to ``buf_2`` in place. After it the flow's report lists no pin over a slew or load limit. The three fanout lines that it still prints (``fanout7388``, ``fanout10394`` and ``fanout5931``, 9 to 13) count antenna diodes as loads; they are the base's and sign-off does not count diodes as fanout.
- ``scripts/write_eco2_except.py`` and the second revision's frozen table: the new registers' pattern is ``u_ecc.class_*``.

Timing on the flow's extraction
-------------------------------

Before the whole sign-off run, the new stage was judged on the flow's extraction of the patched layout, read at the slow corner with sign-off's capacitance scale and the functional constraints (the same reading gives +0.156 ns for the first revision, as sign-off did). Worst setup slack of each decoder's class registers, and of the decoder's own corrected-select paths through its syndromes in the first revision and in the patched layout:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - decoder
     - class registers (single, double)
     - through syndromes, first revision
     - through syndromes, patched
   * - 0
     - +0.532, +0.368 ns
     - +0.660 ns
     - +0.368 ns (a class register)
   * - 1
     - +0.772, +0.574
     - +0.376
     - +0.238
   * - 2
     - +0.417, +0.278
     - +0.378
     - +0.253
   * - 3
     - +0.866, +0.721
     - +0.890
     - +0.721 (a class register)
   * - 4
     - +0.508, +0.368
     - +0.311
     - +0.206
   * - 5
     - +0.734, +0.582
     - +0.611
     - +0.512
   * - 6
     - +0.774, +0.552
     - +0.360
     - +0.210
   * - 7
     - +0.428, +0.333
     - +0.228
     - +0.150

The OR stage from the class registers has +1.372 ns (to ``u_errors.corrected[1]``), the count and flags +1.256 ns, the read path into ``answer_value`` +0.282 ns. The worst path of the patched layout is a base path (+0.131 ns, ``u_xbar.egress_data[26]``). The syndrome nets' new loads cost the decoders' own paths 0.08 to 0.29 ns, and every decoder keeps at least +0.15 ns. The worst class register has +0.278 ns, so a register per decoder pair, which puts an OR2 and up to about 150 um of wire ahead of the register, was not built. Each class register stands 45 to 103 um from its decoder's farthest syndrome driver (review row E2 had 291 um for a group register).

Cells
-----

278 added (225 gates, 27 flops, 12 ties, 14 fanout buffers, 11 of them on scan enables) and 2 start cells moved by legalization after sizing, 280 against the budget of 300 (281 in run 040). 6 cells were resized in place (5 by the sizing step and ``input3663``), 58 gates removed. The seven ``clk_core`` chains are 430, 430, 430, 429, 429, 429 and 429 flops long, within one of each other.

Review before the patch
-----------------------

The change was reviewed against the requirements, the plan, the interface and the ECO design before its patch was final (design review, section Class registers of the second ECO, rows E6 to E11). The review found no fault in the RTL and proved the old and new error stage equal at every edge. It found gaps in what checks the stage: a set tag one edge late, a valid without its last-slot select, a count one edge late and a read clear over a same-edge event each passed every bench run. The limit cases now run at the end of ``eco2_errors`` (the bench keeps twelve runs), which fails the late set tag (``ERRORS bit 0 (set A) reads 1``) and the plain valid (``CORRECTED reads 11, expected 12``) at seed 14. The error registers' rules and the valid are SBY properties (``make check_eco2_props``, in CI), which fail on a set tag one edge late (``tests/cases/table_errors_set_late.patch``). The bench patch changed after the first ECO run, so ECO 2 ran again from ``make eco2``, electrical round included, and gave the same placement, the same sizing, the same resized buffer and the same frozen table.

Sign-off
--------

``make eco2``, ``make eco2_except`` (no change to the frozen table) and ``make signoff SIGNOFF_FLAGS=--record`` in the project's checkout, on the base and ECO 1 of run 040 and the second revision above:

.. code-block:: text

    SIGNOFF PASS foix_elx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS foix_elx_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS foix_elx_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... cell_area_um2=5.221e+05 ... power_mw=72.163 period_ns=7.142 setup_slack_ns=0.13063
             hold_slack_ns=0.09858 timed_endpoints=17631 ... eco2_cells=280

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - second revision, run 040
     - second revision, run 041
     - base (runs 040 and 041)
   * - setup, ``func``, slow
     - -0.523 ns (4 group registers)
     - +0.131 ns (``u_xbar.egress_data[26]``)
     - +0.156 ns
   * - hold
     - +0.100 ns
     - +0.099 ns (the new scan stitch into ``u_ecc.class_double[6]``, fast corner)
     - +0.100 ns
   * - ``eco2_cells``
     - 281
     - 280
     -
   * - power, workload
     - 72.1 mW
     - 72.2 mW
     - 71.9 mW
   * - IR drop
     - 0.17%
     - 0.17%
     - 0.17%
   * - verdict
     - SIGNOFF OPEN (slack)
     - SIGNOFF PASS
     - SIGNOFF PASS

The base and ECO 1 runs wrote the same figures to ``runs/signoff.csv`` as run 040, to the last recorded digit, so their rows there did not change. ``make signoff`` still ends with an error, because our floorplan check fails its utilization item on both databases (52.0% and 52.2% against our band of 40 to 50%, in the pending list). Every other script of ours passed: scan shift on both final netlists (chains of 430 to 429 flops on ``clk_core`` in the second revision), the TopMetal2 check, the floorplan's other items (spine density 49.0% with both ECOs) and the clock check on both revisions (second revision: insertion 2.649 ns, skew 0.319 ns slow and 0.129 ns fast).

A second ``make signoff``, without ``--record``, from a new clone of commit 9213302 on the same build folder rebuilt nothing and ended SIGNOFF PASS for ``foix_elx`` (29 groups), ``foix_elx_eco1`` (30) and ``foix_elx_eco2`` (30), the record group passing in each. The clone lies outside the project's folder, so its lock group was not applicable; the runs above judged it. Release runs from the project's checkout: ``foix_elx`` SIGNOFF PASS (30 groups), ``foix_elx_eco2`` SIGNOFF PASS (31 groups, lock, frozen and record included; the command leaves the kit's extra DRC rules out of a release over 10,000 cells, which the whole runs ran).

Not done in this run: the hand-off views of the second revision were written again afterwards with ``make handoff_views``, outside the sign-off runs.
