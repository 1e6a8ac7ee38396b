Channel mouths cleared, and the crossbar select registers fenced
================================================================

Run 015 ended global routing with 3,058 overflow units over the data column. The fences at the channel mouths of run 011 had cut the trial-route overflow to 375, but left the crossbar select registers in the spine. We took them up again on the netlist of commit 874cada and changed one thing at a time, judging each variant at the trial global route of the placed design (10 congestion iterations).

- B: the mouth fences of run 011, with the 256 crossbar select registers in a fence of their own, 160 by 166 um, east of the spine. The placer had kept them in the spine, 600 um from their loads.
- C: the rows of each channel end 40 um short of its mouth, except the capture and multiplexer rows. The trial route of B had put what was left at the mouths themselves, in routing cells inside the channel with a horizontal capacity of 7 to 25 against a demand one to three higher::

      net:pair_data\[243\] ... net:u_ecc.word\[224\] ... net:u_cfg.packet\[44\] ...
      comment: capacity:19 usage:22 overflow:3
      bbox = (777.6000, 367.2000) - (784.8000, 374.4000) on Layer -

  The placer had filled those rows with logic of the spine (64 packet register flops of ``u_cfg`` in the channel of pair 3, corrected select registers in every channel), whose pins and nets took the tracks that the buses through the mouth need.
- C3: the corrected select registers of each pair join its mouth fence. In C they were meant to, but the name pattern missed them (``u_ecc.corrected_select``), which C's figures include.
- C2: as C3, with the rows ending 60 um short of the mouth. In C3 the overflow reached 60 um into the channels.
- D: as C, with 100 um channels.
- E: as C2, with the parser, packet and answer registers of ``u_cfg`` in a fence at the foot of the spine.
- F: as C2, on the netlist of commit 7c32cde (below).
- G: as F, with the rows ending 80 um short of the mouth.

.. list-table::
   :header-rows: 1

   * - variant
     - WNS / TNS at placement (ns)
     - trial-route overflow (column / spine / check pair / east)
   * - run 011, mouth fences only
     - -0.54 / -0.96
     - 375
   * - A, mouth fences only (this netlist)
     - -0.05 / -0.06
     - 224 (221 / 3 / 0 / 0)
   * - B, select register fence
     - -0.05 / -0.07
     - 151 (97 / 0 / 54 / 0)
   * - C, rows cleared 40 um
     - -0.03 / -0.10
     - 76 (60 / 0 / 15 / 1)
   * - D, C with 100 um channels
     - -0.36 / -0.61
     - 145 (145 / 0 / 0 / 0)
   * - C3, corrected select registers at the mouths
     - -0.01 / -0.02
     - 48 (48 / 0 / 0 / 0)
   * - C2, rows cleared 60 um
     - -0.22 / -2.01
     - 14 (14 / 0 / 0 / 0)
   * - E, C2 with ``u_cfg`` at the foot of the spine
     - -0.12 / -0.22
     - 1,053 (1,048 / 5 / 0 / 0)
   * - F, C2 with the select copies of commit 7c32cde
     - -0.02 / -0.03
     - 10 (5 / 5 / 0 / 0)
   * - G, F with rows cleared 80 um
     - -0.16 / -
     - 12 (11 / 1 / 0 / 0)

Wider channels bought nothing again (D). Fencing ``u_cfg`` at the foot of the spine (E) made things far worse: its nets to the address stages of every channel then ran straight up across the macros of pair 3, so it stays free.

C2 went on through the clock tree (WNS -0.10 ns, hold +0.10 ns with placement parasitics) to global routing with 20 congestion iterations, which ended at 28 units. Repair at global route, which the flow had skipped so far, found setup 6.1 ns short::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -6.125 |     -449.1 |     -241.0 |    269 | u_table_a.g_readback\[2\].byte_q\[5\]$_DFF_P_/D
    final |       5 |      77 |       24 |      0 |    12 |    +0.1% |   -1.115 |     -399.6 |       -1.1 |      1 | u_table_a.g_readback\[2\].byte_q\[5\]$_DFF_P_/D

The read-back byte register at each mouth took the byte select from ``u_cfg`` (placed in the channel of pair 3), through the spine to every mouth, along each channel to the multiplexers at the capture registers and back to the mouth in one cycle, about 2.4 mm of wire. The placement estimate draws these nets straight across the macros and saw no miss. Commit "Register the byte select in each channel" gives every channel its own select register at its mouth (three flops, kept) and the parser one more settle cycle before it loads the next read-back byte. The bench passes, and coverage and mutants keep their figures.

F is C2 on the netlist with the select copies. After the tree it read WNS 0.00 ns and hold +0.10 ns with placement parasitics. Global routing ended at 6 overflow units after 20 congestion iterations, and the repair at global route met setup::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.320 |     -419.4 |     -138.7 |    190 | u_table_a.g_channel\[0\].enable_q$_DFF_P_/D
    final |       1 |      30 |       17 |      0 |    12 |    +0.0% |    0.015 |     -395.3 |        0.0 |      0 | u_xbar.egress_data\[5\]$_DFF_PN0_/D

with hold 5 ps short on one write register. The units left are single nets that a repair buffer in a channel joins to a mouth fence across a macro corner, or that run around the west end of pair 2 in the die margin.

The antenna repair after global routing could not work with any overflow left. In C2, each of its incremental routes searched for congested nets (``grt::FastRouteCore::getCongestionNets`` in a stack sample) for over 15 minutes before the run was stopped, and in F the step ended after 15 minutes with::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Antennas are now repaired after detailed routing only, on the routed wires (the flow's own repair after routing, five rounds at most), and the step after global routing only reports them.

Not checked here: these trial routes are pre-tree, and their timing uses unrepaired global-route parasitics. The variants used one seed each, and run 016 showed that placement moves the crossbar path by about 0.3 ns with small changes.
