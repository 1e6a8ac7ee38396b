Area recovery
=============

The routed base of release 1.2 held 518,240 um² of standard cells, 52.0% of the core with the macros, over our floorplan check's band of 40 to 50% (run 040). Three costs held most of it: 3,605 tie cells (26,160 um²), a clock tree that the builder had made of ``buf_8`` throughout (1,413 buffers on clock nets, 29,980 um²), and 5,393 repair buffers on nets over the kit's fanout limit of 8 (39,640 um²). This run shares the ties, sizes the tree to its loads and plans the fan-out before the repair (doc/plan.rst, section Area recovery), builds the base again from synthesis, and applies both ECOs again by their scripts.

Trials at the tree stage
------------------------

Each idea was judged on the placed and tree databases before any route, from run 040's synthesis and floorplan. Areas are the standard cells at the end of the tree stage, fill excluded; the tree is judged by the balancing target (the latest subtree mean of rising ``clk_core`` arrivals at the slow corner on the placement estimate) and by our clock check.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - trial
     - cells at the tree
     - what it showed
   * - run 040's flow
     - 512,000 um²
     - reference: balancing target 2.47 ns, 100 delay buffers
   * - every tree buffer to the smallest size for 0.25 ns of slew
     - 483,900 um²
     - 1,951 of 2,021 buffers became ``buf_1``; target 6.0 ns, and the balancing added 2,040 delay buffers (18,500 um²). The fan-out step had also buffered the gated clock nets, which it now leaves alone
   * - all buffers above the leaves at ``buf_4`` (run 040's tree, no balancing)
     - 
     - insertion 3.51 ns mean at the slow corner, over the 3.0 ns limit
   * - leaves only, smallest for 0.25 ns
     - 472,900 um²
     - target 2.72 ns, 416 subtree delay buffers (repeaters 200 um apart; 100 um gave 475,300 um² and 2.83 ns)
   * - leaves under an arrival bound per register group, with fresh timing at each step
     - 472,700 um²
     - target 2.55 ns, 213 subtree delay buffers. Without ``sta::find_timing`` before each reading the bound read stale arrivals and never bit; with a single mean over a leaf's registers the capture gates' groups rose past it
   * - and the level above the leaves at ``buf_4``, dummy loads removed, two bits of a read word on a tie
     - 466,500 um²
     - target 2.55 ns, insertion 2.52 ns mean and 2.76 ns at most, skew 0.30 ns slow and 0.13 ns fast, worst slew 0.29 ns at the slow corner
   * - every buffer above the leaves to ``buf_2`` or ``buf_4`` under the same bound
     - 
     - target 3.11 (``buf_2``) and 2.83 ns (``buf_4`` only): the arrivals read step by step drifted from a fresh estimate over hundreds of changes, so this was dropped
   * - the tree builder's 109 delay buffers at ``buf_4``
     - 
     - the latest subtree mean rose from 2.56 to 2.93 ns; the step is in the flow and undoes itself on this design
   * - leaves filled to six against eight sinks, 300 against 200 um between repeaters, leaves 50 against 100 um across
     - 
     - 29 buffers more with six, no gain from 300 um, 724 against 727 leaves at 100 um: most leaves sit on gated nets of a few registers

The tie rule was judged on run 040's global placement with a script of the same clusters: one tie a pin gives 3,597 ties, the rule with one bit of a read word a tie 1,190, two bits 903, no limit on the read words 765; 50 um of reach instead of 40 gives 841. The planned fan-out gives 4,191 buffers on 1,075 nets against a least count of 4,122 for the limit, where run 040's repair used 5,393.

Routed runs
-----------

Three bases were routed with area recovery, each from synthesis at the flow of the run.

- **042a** (leaves sized to 0.22 ns, guard 0.24 ns, ties shared on the global placement, three closure rounds): 474,845 um², 49.8%. Sign-off's timing groups failed on setup (-0.043 ns, one crossbar endpoint, ``u_staging.g_group[1].read_q[19]`` to ``u_xbar.egress_data[1]``) and on clock slew (153.7 ps at the typical corner on 16 register clock pins, against 150). Our floorplan check failed ``copies`` at 0.0 um: the global route's repair had named a buffer into controller copy 2 (``u_ctrl.u_copy2/rebuffer4872``) and placed it inside copy 1's fence, which it joined (review row A12).
- **042b** (ties shared after detailed placement within 50 um, cells named into a copy join that copy's fence, sizing slew 0.19 ns and guard 0.21 ns, hold margin 0.07 ns, a fourth closure round of sizing): 474,727 um². The fourth round took the flow's reading from +0.04 to -0.19 ns at sign-off (three endpoints), and the routed select registers, which had spread after the tree, left a ``buf_1`` leaf at 164 ps at the typical corner and ties up to 79 um from their pins.
- **042c** (042b's base with three closure rounds, the last of which runs the slew guard on the extracted wires, 6 size steps, and moves 18 ties back to their loads): the base of this record.

.. list-table:: Base revision, run 040 against run 042c (sign-off's figures where named)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 040
     - run 042c
   * - tie cells
     - 3,605 (26,160 um²)
     - 901 (6,540 um²)
   * - buffers on clock nets
     - 1,413 (29,980 um²)
     - 1,303 (15,140 um²): 409 ``buf_1``, 470 ``buf_2``, 245 ``buf_4``, 173 ``buf_8``, 6 ``buf_16``
   * - fan-out buffers (named ``fanout``)
     - 5,461 (40,710 um²)
     - 4,350 (31,990 um²)
   * - standard cells, fill excluded (sign-off)
     - 518,240 um²
     - 474,734 um²
   * - utilization (sign-off, and our floorplan check)
     - 52.0%
     - 49.8%
   * - block power at the workload (sign-off)
     - 71.9 mW
     - 66.0 mW
   * - clock power (sign-off)
     - 14.7 mW
     - 9.2 mW
   * - worst setup, slow corner (sign-off)
     - +0.156 ns
     - +0.046 ns
   * - TNS
     - 0
     - 0
   * - worst hold, fast corner (sign-off)
     - +0.100 ns
     - +0.085 ns
   * - clock latency and skew (sign-off)
     - 2.30 ns, 0.30 ns
     - 2.41 ns, 0.48 ns
   * - port register skew (sign-off)
     - 0.198 ns
     - 0.080 ns
   * - clock slew at register pins, typical corner (sign-off, at most 150 ps)
     - 70.6 ps
     - 130.0 ps
   * - insertion and skew, slow corner (our clock check)
     - 2.63 ns, 0.32 ns
     - 2.88 ns, 0.499 ns (over our 0.45 ns)

The whole sign-off run of 042c's base ended ``SIGNOFF PASS foix_elx`` (29 groups, lock and DRC included), and ECO 1 on it ``SIGNOFF PASS foix_elx_eco1`` (30 groups; the spares of each copy, as before). Both ran from a working tree with ``AREA_RECOVERY`` on as the default. Setup gave up 0.110 ns against run 040 and hold 0.015 ns (the hold margin went from 0.1 to 0.07 ns for area). Our own checks on the base: floorplan check passes every item (utilization 49.8%, copies 75.6 um, spine density 42.6%, at least 67 free leaf slots at each spare site), scan shift passes, no TopMetal2 shape. Our tie check fails its reach item (five loads of one tie in the select fence at 60.5 to 78.8 um, against 60 um), since the select registers spread after the ties were shared and a tie whose loads lie more than 120 um apart cannot be brought within 60 um of all of them by moving it. Our clock check fails its slow-corner skew item (0.499 ns against our 0.45 ns, from ``u_table_a.g_capture[3]`` to ``u_ctrl.u_copy1/table_mapping[0]``), which sign-off's clocks group does not bound.

ECO 2 does not route on this base. Its script applies and sizes the patch (286 cells new or changed, 3 of them resized), but the ECO route ends with 102 violations on one net, ``_14320_`` (the core clear, to which the new registers add loads), all Metal4 shorts and spacing faults with ``VDD`` and ``VSS`` at x = 710 um, y = 294 to 310 um in data channel 3, and the two clean-up passes raise the count (51, 71, 102). Moving the old loads nearest the new registers behind ECO 2's fan-out buffers, instead of those first in net order, left 85 on the same net and place (34, 54, 85), and was not kept. The second revision was therefore not signed off, release 1.3 is not declared, and the area recovery stays behind ``AREA_RECOVERY = 1`` with release 1.2's flow the default. With ``AREA_RECOVERY = 0`` the gated scripts give release 1.2's placed database to the same checksum (``3_5_place_dp`` e2ca57e58e05401053d2).

Open, with the next step for each:

- ECO 2's route of the core clear net in channel 3. The net's new route has to cross the channel where Metal4 carries supply; the ECO's global route of a touched net should keep it off Metal4 there, or ECO 2 should hang its new clear loads on a leaf of the planned tree near them instead of the root net.
- The second revision's utilization: ECO 2 adds about 3,900 um², which on 474,734 um² would give about 50.0%, at the band's edge.
- Tie reach in the select fence (a split of a tie whose loads spread, in the last closure round) and the slow-corner skew of our clock check (the copy registers' leaves).

Not run: the release runs, the hand-off views, ECO 2's sign-off and a ``make signoff`` from a clean checkout of the area recovery flow.
