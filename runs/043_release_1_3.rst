Area recovery whole: base, ECOs and sign-off
============================================

Run 042 built the area recovery (shared ties, a clock tree sized to its loads, planned fan-out) behind ``AREA_RECOVERY`` and signed off its base (042c) and ECO 1, but ECO 2 did not route on that base, our tie check's reach item and our clock check's slow skew item failed, and ECO 2 would have taken the second revision to about 50.0% of the core. This run finds the causes on run 042c's databases, fixes each in the flow, and builds the base, both ECOs and every sign-off run again from an empty build folder with the area recovery on. The run was made with the area recovery as the flow's default (commits 133cdd4 to b2440f6, release 1.2's path removed); since its base missed setup at sign-off, commit 783192d puts it back behind ``AREA_RECOVERY`` (default 0, release 1.2's flow), with every change of this run gated with it, so ``make signoff AREA_RECOVERY=1`` at that commit is the flow of this run (by construction; not rebuilt). With ``AREA_RECOVERY=0`` that commit gives release 1.2's placed database to the same checksum (``3_5_place_dp`` e2ca57e58e05401053d2, a placement from an empty build folder).

Causes found on run 042c
------------------------

Each was found and its fix tried on run 042c's signed databases (the base's last closure round, ECO 1 on it, and ECO 2 applied again in a scratch folder) before the new run.

- **ECO 2's shorts.** The shorts of run 042 lay over SRAM B3 (y 258 to 310 um, the macro spans y 254 to 318 um), not in data channel 3 as its record says. The ECO's incremental global route kept the old guides of nets that had gained pins before the router started: on ECO 2's edited database, 178 new pins lay outside their nets' guides (found by comparing every pin of the 498 touched nets with the guide boxes). The core clear's guide covered only its driver and first buffer in the corridor below SRAM B3, and the two new gates that take it stood in the spine beside channel 3 (x 818 um), so the detailed router found its own way across the SRAM, on Metal4 among the SRAM's supply pins. With every touched net made again under its own name for the global route, no pin lay outside its guides, and the same ECO 2 routed without a violation. ECO 2 now also hangs a new load whose net's root has no pin in the load's area (a channel, the corridor or the open spine) on the nearest net of that net's buffer tree there with a free slot; the two clear loads joined tree nets 75 and 87 um away. Design review row A15.
- **ECO 2's setup.** With ECO 2 routed, the flow's reading of setup fell from +0.046 to -0.011 ns, at ``u_xbar.egress_data[19]``. None of the nets on that path was touched: the patch's new wires had coupled onto the staging fan-out (10 fF more on ``fanout5003``'s net, 3 fF on the next), 0.056 ns in all. ECO 2's round after the route now sizes for setup: while the worst path is within 0.03 ns of failing, the buffer or inverter of its slowest stage takes the next drive, kept only if the worst slack improves. Two buffers took it to +0.062 ns, routed clean. ``repair_timing`` there stopped the tool (signal 11), and timing queries after the fillers were taken out stopped it on an internal assertion, so the sizes are chosen first and set again after the database is recorded.
- **Tie reach.** The tie of the select fence whose pin stood 78.8 um away had loads spread so far that no single place was within 60 um of all. A tie with a load beyond 45 um of its loads' middle now has its loads halved along the longer side of their spread until every part is within reach, each further part with a tie of its own in the same fence. On 042c's database: 12 ties moved, 7 added, furthest pin 44.7 um, every tie rule passing. Review row A13.
- **Slow skew.** Five leaves of ``clk_core_east1`` (controller copies, some select registers) read 0.2 ns later than every other register, behind three single-load delay buffers that latency balancing had put there on the placement estimate. Each closure round now takes out such a buffer on the latest register's clock path while the spread is over 0.40 ns and the buffer's own delay narrows it by 10 ps or more: one buffer took 042c from 0.499 to 0.388 ns. Review row A14.
- **Utilization of the second revision.** ECO 2 on 042c's base read 478,719 um², 50.02% of the core, just over the band (our floorplan check prints 50.0%, and its bound is exact). On 042c's extracted wires 203 data buffers of eight or sixteen drives (not port, mouth or clock buffers) had 0.8 ns of setup slack or more and kept 0.4 ns and at most 0.6 ns of slew at their loads with the next smaller drive: 1,842 um² with the worst slack unchanged. The last closure round now does this before its repair.

Starts of the run
-----------------

The run was built from an empty build folder. Starts stopped on faults of this run's own scripts, and each was started again from the stage that changed:

- The first stopped at the end of its first closure round with an unknown command at a line that held a comment in the closure script, which had been edited (the smaller buffers of the last round) while the round ran; the run then read the route stage's inputs as changed, since ``flow/eco.tcl`` had changed for the ECO routes, and routed the base again. The second route gave the same count of violations at every iteration of the detailed router as the first.
- The last closure round stopped on ``EST-0104`` in repair right after the buffers took their smaller drives; it now reads the extraction again first.
- ECO 1 stopped on ``ODB-0370``: making a touched net again moved the pin of a don't-touch spare cell. The functional ECOs now release their don't-touch cells for the finish and hold them again after.
- The first ECO 2 routed clean and met setup after its round for setup (-0.102 ns after the route, +0.084 ns after five cells took the next drive), but our clock check read 0.287 ns of slew at the slow corner on a ``buf_1`` leaf that two new flops had joined (limit 0.25 ns), and our tie check a new tie 95.9 um from a flop that the legalizer had moved 50 um after the ties were shared. The sign-off run of that ECO 2 was stopped. Sharing the ties after the first legalization instead made one new flop placed at a select fence sink free the whole fence (717 cells changed, over the budget of 300), and that ECO 2 was stopped before its route. In its last form ECO 2 joins no leaf of a ``buf_1`` and no leaf sink inside a fence, and shares its ties before legalization as before.

Results
-------

The base from synthesis to the route matched run 042c's flow (3,597 tie pins shared on 877 ties after detailed placement, 4,191 planned fan-out buffers against a least count of 4,122; the tree stage moved 34 ties and added 7). The three closure rounds changed 131, 42 and 254 cells and routed 318, 107 and 446 nets clean. The clock trim took one delay buffer out in the first round (spread 0.474 to 0.366 ns expected, ``clock_delay_leaf4644`` again) and none after. The last round gave 199 buffers their next smaller drive (1,805 um²), put 11 buffers after gates of one drive, grew 5 tree buffers under the slew guard, and moved 14 ties and added 5.

.. list-table:: Base revision: run 040 (release 1.2), run 042c and run 043 (sign-off's figures where named)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - run 040
     - run 042c
     - run 043
   * - tie cells
     - 3,605 (26,160 um²)
     - 901 (6,540 um²)
     - 913 (6,626 um²)
   * - buffers on clock nets
     - 1,413 (29,980 um²)
     - 1,303 (15,140 um²)
     - 1,302 (15,134 um²): 411 ``buf_1``, 466 ``buf_2``, 246 ``buf_4``, 173 ``buf_8``, 6 ``buf_16``
   * - fan-out buffers (named ``fanout``)
     - 5,461 (40,710 um²)
     - 4,350 (31,990 um²)
     - 4,342 (31,908 um²)
   * - standard cells, fill excluded (sign-off)
     - 518,240 um²
     - 474,734 um²
     - 472,909 um²
   * - utilization (sign-off, and our floorplan check)
     - 52.0%
     - 49.8%
     - 49.7%
   * - block power at the workload (sign-off)
     - 71.9 mW
     - 66.0 mW
     - 65.8 mW
   * - clock power (sign-off)
     - 14.7 mW
     - 9.2 mW
     - 9.2 mW
   * - worst setup, slow corner (sign-off)
     - +0.156 ns
     - +0.046 ns
     - **-0.010 ns** (one endpoint)
   * - TNS (sign-off)
     - 0
     - 0
     - -0.010 ns
   * - worst hold, fast corner (sign-off)
     - +0.100 ns
     - +0.085 ns
     - +0.090 ns
   * - clock latency and skew (sign-off)
     - 2.30 ns, 0.30 ns
     - 2.41 ns, 0.48 ns
     - 2.41 ns, 0.39 ns
   * - port register skew (sign-off)
     - 0.198 ns
     - 0.080 ns
     - 0.081 ns
   * - clock slew at register pins, typical corner (sign-off, at most 150 ps)
     - 70.6 ps
     - 130.0 ps
     - 130.0 ps
   * - IR drop (sign-off)
     - 0.17%
     - 0.14%
     - 0.14%
   * - insertion and skew, slow corner (our clock check)
     - 2.63 ns, 0.32 ns
     - 2.88 ns, 0.499 ns
     - 2.77 ns, 0.407 ns (0.150 ns fast)
   * - worst clock pin slew (our clock check, at most 0.25 ns slow and 0.15 ns fast)
     -
     - 0.209 ns, 0.115 ns
     - 0.208 ns, 0.129 ns
   * - furthest tie pin (our tie check, at most 60 um)
     -
     - 78.8 um
     - 57.0 um

The base's whole sign-off run (``make signoff SIGNOFF_FLAGS=--record``) ended ``SIGNOFF FAIL foix_elx`` on the slack group alone (28 groups pass, lock, DRC and LVS included): setup in ``func`` at the slow corner misses by 0.009686 ns on one endpoint of 7,724, ``u_staging.g_group[1].read_q[11]`` to ``u_xbar.egress_data[14]``, the staging fan-out into the crossbar that bound runs 042a and 042c too. ECO 1 on it ended the same way on the same path (-0.00979 ns; 29 groups pass, frozen included). The last closure round read +0.03 ns in the flow before its route, with the 446 nets it changed on the placement estimate; the flow does not time the round again after its route. Against run 040 the base gives up 0.166 ns of setup for 45,331 um² (8.7%) less standard cell area, 6.1 mW less block power and 5.5 mW less clock power. Hold gave up 0.010 ns (the hold margin of the flow is 0.07 ns against 0.1 ns in run 040).

Every script of ours passed on the base, ECO 1 and the second revision: scan shift on each final netlist (chains of 426 to 425 flops on ``clk_core`` in the base, 430 to 429 in the second revision), the TopMetal2 check, the floorplan check (utilization 49.7% base and ECO 1, 49.9% second revision; spine density 40.0% and 40.7%; copies 75.6 um apart; at least 67 free leaf slots at each spare site), the clock check in both modes (second revision: insertion 2.77 ns, skew 0.399 ns slow and 0.148 ns fast, worst clock pin slew 0.216 ns slow) and the tie check (913 ties in the base and ECO 1, 926 in the second revision, furthest pin 57.0 um).

ECO 2 on this base, in its last form: 290 cells added, moved or resized by its patch and sizing step (4 existing cells resized), 13 ties for 27 new flops, the core clear's two new loads on a tree net 75 and 91 um away, routed without a violation. Its round after the route read -0.186 ns and took ``fanout5040`` from ``buf_2`` to ``buf_4`` (+0.031 ns). Standard cells 476,842 um², 49.92% of the core. Its whole sign-off run ended ``SIGNOFF PASS foix_elx_eco2`` (30 groups pass, lock, frozen, DRC and LVS included; rebuilt, levels, faults and record not applicable): setup +0.030 ns, hold +0.079 ns, ``eco2_cells`` 287, 476,842 um² (49.92%), block power 66.0 mW (9.2 mW clock), clock latency 2.41 ns and skew 0.38 ns, clock slew 134.5 ps at the typical corner, port register skew 0.085 ns, IR drop 0.14%. Against run 041 (release 1.2's second revision: +0.131 ns, +0.099 ns, 522,101 um², 72.2 mW) it gives up 0.101 ns of setup and 0.020 ns of hold for 45,259 um² less. The second revision passes sign-off on a base that does not: its setup round after the route sized the staging fan-out that the base misses on.

Not run: the release runs, the hand-off views written again for a release (the views of this run's base and of its last ECO 2 were written by ``make handoff_views`` into the build folder, not released), and a ``make signoff`` from a clean checkout at commit 783192d with ``AREA_RECOVERY=1``. ``runs/signoff.csv`` keeps release 1.2's figures: the ``--record`` runs of this run wrote the failing runs' figures into the working copy, which were not committed.

Open, with the next step:

- The base's setup miss of 0.010 ns on one crossbar endpoint. The next step is a setup round on the routed closure database like ECO 2's (the slowest buffer or inverter of the worst path takes the next drive, kept where the worst slack improves, and its nets are routed again), or a larger setup margin in the last round for the nets that it routes again.
- Release 1.3 is not declared, and the area recovery stays behind ``AREA_RECOVERY = 1``. The second revision of this run is signed off, but a release needs the base and ECO 1 too.

