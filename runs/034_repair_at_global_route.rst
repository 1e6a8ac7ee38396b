Repair on the global routes
===========================

Run 033 found the worst setup paths of the rebuilt base behind small gates that drive long routed wires (a ``nor3_1`` driving 0.327 pF to the mouth of pair 3, a voter's ``a21oi_2`` driving 0.422 pF along channel 3). The placement estimate after the tree saw none of it, since the routes go round the SRAMs through the channel mouths and the Steiner estimate goes straight; the global routes do see it. The repair on the extracted wires (the closure stage) took these paths out, but its incremental route never ended clean. This run tried the repair one step earlier, on the global routes, so that the whole design is then routed afresh.

Trial 1 (commit ce246fc)
------------------------

``flow/grt_repair.tcl``, hooked after global routing, on the placement and tree of run 033 (the stages up to the tree were taken from run 033's build, whose inputs are the same):

1. mouth buffers for nets that reach two enclosed areas (145), so that repair sees the nets as they will be routed;
2. buffers on the six bare scan ports;
3. with the mouth fences dissolved: ``repair_design`` (slew and load margins of 20%, fanout 8), then ``repair_timing -setup -sequence "sizeup,swap"`` and hold repair;
4. legalization, an incremental global route, and hold repair once more.

Three tool traps were met on the way, each fixed in the script before the next try:

- A net made before ``global_route -start_incremental`` crashed the global router when legalization moved its buffer (signal 11 in ``grt::GlobalRouter::addDirtyNet``). The incremental route now opens first.
- Nets connected in the database after an estimate leave the estimator with invalid nets, and ``repair_design`` stops (``[ERROR EST-0104] inconsistent parasitics state``). A new estimate from the global routes does not clear that mark; one from the placement does (checked in a small session on the run 033 tree), so the script estimates from the placement and then from the global routes again.
- The mouth fences, put back after repair with the cells that repair had left inside them, had no room for the second pass of mouth buffers before detailed routing (``[ERROR DPL-0016] cannot place instance u_ecc.u_dec7/_378_``). They now stay dissolved.

The estimate from the global routes, slow corner (flow's fitted RC, sign-off's capacitance scale):

.. list-table::
   :header-rows: 1

   * - step
     - WNS
     - TNS
     - failing endpoints
     - slew / load / fanout pins
   * - global route, as in run 033
     - -8.149 ns
     - -1,667.7 ns
     - 557
     - 554 / 158 / 35
   * - after mouth and port buffers
     - -8.149 ns
     - -1,356.2 ns
     - 604
     - 595 / 183 / 35
   * - after ``repair_design`` (410 buffers, 160 cells resized)
     - -8.201 ns
     - -504.8 ns
     - 405
     - 46 / 19 / 0
   * - after sizing (137 cells) and hold (28 buffers), legalized
     - -4.530 ns
     - -343.4 ns
     - 308
     - 56 / 14 / 0
   * - after the second hold repair (19 buffers)
     - -4.489 ns
     - -342.0 ns
     - 308
     - 34 / 12 / 0

Hold at the fast corner went from -0.077 ns after legalization to +0.102 ns. The standard cell area grew by 11,760 um² (design area 1,036,501 to 1,048,261 um² with the macros). The worst endpoint after sizing is ``u_ecc.corrected_select[198]``, the channel set select family, whose select fans out along the channel.

The detailed route did not converge. Violations by iteration: 21,135, 7,074, 6,136, 1,597, 1,312, 980, 856, 841, 812 (run 033's base, without the repair: 17,757, 4,780, 4,473, 383, 162, 150, 46, 24, 8, and 0 at the twelfth). At the fifth iteration 706 of the 980 violations were on Metal4 (636 shorts), over SRAMs B3 and A3 (x 200 to 700 um, y 250 to 650 um), on 102 nets: repair buffers and mouth buffers in channel 3 and their nets to the mouths of channels 2 and 4, and SRAM data nets of pair 3. The route was stopped after the ninth iteration.

The global guides of this run hold 181 Metal4 boxes that reach into an SRAM (more than 5 um in from its edges) on 656 nets, against 67 on 514 nets in run 033: the repaired nets along the channels' macro edges. Whether the global router counts Metal4 capacity over the macros, between their supply pins, was tested afterwards (below): it does not change its guides when the SRAM master gets a Metal4 obstruction, so these boxes are global-route cells that straddle the macro edges, and the Metal4 shorts are the detailed router's own detours over the macros near the crowded mouths, as in runs 032 and 033.

Trial 2 (scratch build, not committed)
--------------------------------------

The same repair, with a Metal4 obstruction (``odb::dbObstruction_create``) over each SRAM, 5 um in from its edges, made in the hook before global routing. The global router did not see them: the same Metal4 resources (332,450 after the layer adjustment), the same total wirelength (4,199,752 um) and the same estimate at the start (-8.149 ns, 557 endpoints) as trial 1. This agrees with run 033, where neither a region adjustment nor an obstruction changed the guides of six nets. The trial was stopped at the start of its repair.

Trial 3 (scratch build, not committed)
--------------------------------------

Trial 1, with the outward mouth split for the nets that repair made or changed: a net driven inside an enclosed area whose loads in the spine lie more than 60 um above or below the area's mouth gets a buffer at that mouth (the rule that the closure applied to every net in run 033, where it stacked 250 buffers at the six mouths). It covers the nets of trial 1's shorts, for example ``net9726`` from a buffer in channel 3 to the mouth of channel 4 and ``net10192`` from the west end of channel 3 to the mouth of channel 2.

Of the 914 nets that repair made or changed, 128 were split (41 in channel 3, 34 in the corridor, 21 in channel 2, 13 in channel 1, 12 in channel 4, 7 in channel 0). The estimate then fell back to -9.419 ns, TNS -1,223.8 ns, 537 endpoints, with 208 slew and 56 load pins over: each mouth buffer now drives the spine's long wire, and its input net runs the length of the channel, so the split undoes the repair. The trial was stopped before detailed routing.

Obstruction in the SRAM master (small session, run 033 tree)
-------------------------------------------------------------

The global route of run 033's tree was run twice in one script, once as it is and once with a Metal4 obstruction added to the SRAM master (``odb::dbBox_create`` on the master, 5 um in from its edges), and the guide boxes that reach into an SRAM counted: 514 nets and 67 Metal4 boxes without, 514 nets and 69 Metal4 boxes with. The global router's guides do not depend on Metal4 over the macro interior, so no capacity setting there can keep the detailed router off it.

Summary
-------

Three attempts at repair ahead of the first detailed route: trial 1 repaired the estimate to -4.49 ns but its detailed route stalled on Metal4 shorts over the SRAMs; trial 2's obstruction did not reach the global router; trial 3 kept the nets off the macros at the cost of the repair. With the closure trials of runs 023 to 033, setup in ``func`` has now had more than three well-founded attempts, so it stays in the pending list with its best figure and cause. What all of them share: every net that repair adds or lengthens in a channel or at a mouth raises the crowding there, and the detailed router then leaves its guides and crosses an SRAM on Metal4, where the macro's supply pins run, and does not clear the shorts. The global guides themselves keep off the macros.

Not run: sign-off of any database of this run. The base that the whole sign-off of run 035 signs is that of run 033, and the repair on the global routes is out of the flow again (commit 77d834c).
