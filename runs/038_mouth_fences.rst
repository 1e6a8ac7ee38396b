Mouth fences with room for repair
=================================

Run 037's base missed setup by 2.202 ns at sign-off, on the channel set select through the decoders to ``u_ecc.corrected_select``, while the stock repair on its global routes had ended at -0.004 ns (0.246 ns over its 0.25 ns margin). This run looked for where the 2.2 ns came from, found it in the channel-mouth fences, changed the floorplan there, and rebuilt the base with ``make final``.

Where the slack went
--------------------

Timing the same paths on the databases of run 037's flow (OpenSTA in OpenROAD, slow corner, ``constraints/func.sdc``, clocks propagated, the flow's fitted wire RC of ``flow/set_rc.tcl`` on the global routes kept in ``5_1_grt.odb``, sign-off's own SPEF on the final database):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - state of run 037's base
     - worst slack
     - failing endpoints
     - note
   * - end of the stock setup repair on the global routes (its log)
     - -0.004 ns
     - 3
     - 0.246 ns over the 0.25 ns margin
   * - final global routes (after detailed placement and the incremental route that follow the repair)
     - -1.43 ns
     - 49
     - nothing repairs after this point
   * - detailed route without diodes (t13b, run 036, sign-off)
     - -2.164 ns
     - 208
     -
   * - final database (t13f, sign-off)
     - -2.202 ns
     - 211
     -

The first loss comes after the repair. The detailed placement that legalizes its cells moved some up to 118 um (its log: 31,867 cells, at most 118.2 um), and the incremental global route then gave their nets new routes. The worst path of the final database shows both effects:

- ``_41635_`` (``sg13g2_o21ai_1``, the set multiplexer of word bit 203 at x 143.5 um in channel 3) drives 108 fF at sign-off, 1.29 ns of delay.
- Its load ``u_ecc.u_dec6/wire4088`` (a repeater that the repair put at x 499 um, y 340 um in the channel) drives ``u_ecc.u_dec6/net4087`` to decoder 6 at x 833 to 840 um, y 244 to 293 um: 452 um of pin spread. The global route of that net goes west on Metal5 to x 6.7 um (the die's margin, outside the core), down Metal4 there, and east on Metal5 over SRAM B3 to the decoder: 1,690 um of wire, 0.275 pF extracted. Metal1 to Metal4 are blocked over the SRAMs, so a net can change its height only in the spine or in the margins, and the spine was full.
- In run 037's ``5_1_grt.odb``, 192 nets have global-route guides at least 200 um longer than their pin spread, 56 of them at least 500 um (a rough count from the guide boxes, comparable between databases only).

The spine was full because of the channel-mouth fences. Each held its pair's two decoders, corrected select registers, write registers and read-back registers in the west 120 um of the spine, at 91 to 94% of its area (run 037's global-route database: mouth 0 to 3 at 91, 91, 93 and 94%, the check pair's fence at 68%). The plan had set them at over 90% on purpose, to keep the ECO room outside them. As a consequence, repair could neither size a decoder cell up in place nor keep a new buffer near it (a new buffer joins no fence, and an exclusive fence keeps out every cell that is not its member): detailed placement moved both far out, which made the long nets and their detours.

A repair round on the final global routes does not mend this. In a trial (g1: run 037's global route with repair, legalization and incremental routing once more at its end), the round's own legalization moved cells up to 121 um again, and the estimate fell from -1.43 to -2.00 ns (85 endpoints).

The change
----------

- The mouth fences take the spine's whole width at the height of their pair (794.88 to 998.88 um), and the fence of pair 0 stops 10 um short of the check pair's fence and reaches 80 um below its channel instead of 40. The controller copies move from the east part of the spine to just east of it (x 1,003.68 um, the same heights and spacing), and the crossbar select fence moves from 70 to 90 um east of the spine to stay clear of copy 0. Pins, outline and macros are unchanged.
- Before every detailed placement of the flow (the stock steps' too: ``flow/detail_place.tcl`` as the placement step's first hook, ``flow/global_route.tcl`` and the tree hooks through ``flow/setup.tcl``), a movable cell that stands inside a fence joins that fence's group (``join_fences``), so that legalization keeps it there. At the first detailed placement 699 cells joined: 155 logic cells that global placement had put inside and 544 that the placement step's repair added there (counts on ``3_3_place_gp.odb`` and ``3_4_place_resized.odb``).

Trial g2 (scratch build, this change from run 037's synthesis to global route, with the repair round of g1 at its end): the fences held 53 to 64% of their area at the floorplan and 67 to 86% at global route; the estimate on the final global routes, before the extra round, read -0.044 ns with the flow's constraints (run 037: -1.43 ns). The extra round made it worse again (-0.150 ns), so it is not in the flow.

The base
--------

``make final`` at commit a0ce3ef, from synthesis: the final global routes read -0.04 ns on 4 endpoints with ``constraints/func.sdc`` (TNS -0.10 ns; run 037: -1.43 ns, 49 endpoints), no overflow; guides 200 um or more over their pin spread on 137 nets, 500 um or more on 44.

A second build (commit 315d2b6, in a clone) adds the scan port buffers before detailed routing and repairs slew and load with 20% margins: -0.00 ns on no endpoint at the same point (the flow's own figure +0.076 ns), guides over by 200 um on 132 nets, by 500 um on 50.

Sign-off of the parasitics, slack, electrical, routing and antenna groups on the two finished bases (``--only``, each in its own build):

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 12 12 20

   * - base
     - setup
     - endpoints
     - TNS
     - hold
     - electrical
   * - run 037 (t13f, all groups)
     - -2.202 ns
     - 211
     - -129.3 ns
     - +0.100 ns
     - slew 25, load 8, 5 ports unbuffered
   * - a0ce3ef (fences)
     - -0.508 ns
     - 65
     - -14.19 ns
     - +0.084 ns
     - slew 22 (2.891 ns against 2.507), load 1, 7 ports unbuffered
   * - 834531e (fences, port buffers, 20% margins)
     - -0.697 ns
     - 13
     - -1.84 ns
     - +0.093 ns
     - load 1 (304 fF at input buffer ``input3628``)

Routing and antennas pass on both, with the antenna step done in about 15 minutes (154 and 146 pins; 8 and 9 left for one stock round each), against 78 minutes and more in run 037, since the diodes now find free sites beside their gates. Our scripts on a0ce3ef's base: the clock check passes (``clk_core`` insertion at most 2.379 ns, skew 0.250 ns slow and 0.119 ns fast), the shift simulation and the TopMetal2 check pass, and the floorplan check fails utilization (53.2%, our band 40 to 50%) and the spine density (75.5% in the densest unfenced window, at the foot of the spine, against 92.4% in run 037). On 834531e's base the clock check passes (2.358 ns, 0.244 and 0.099 ns), and the shift simulation failed to build: ``buffer_scan_ports`` had moved each port to a new net and left the port's old net, of the same name, driven by the buffer, which Verilator refuses (``ASSIGNIN`` on ``scan_in[2]`` and ``scan_in[7]``). It now keeps the port on its net and moves the cells to a new inner net (commit 5244e6c), and it passes over antenna diodes on a port's net, which on a routed base it had taken for logic (commit e7f1b1d).

Repair on the extracted wires
-----------------------------

The closure round (``flow/closure.tcl``, ``CLOSURE_REPAIR`` = sizing, incremental route) was tried on 834531e's finished base in a scratch work folder at six threads:

- With its old slew and load margins of 30%, repair_design buffered 118 nets and setup repair sized 23 cells; 300 nets were routed again, and the detailed route stood at 106 violations from its 17th iteration on, 90 of them Metal4 shorts of the check channel's word nets ``u_ecc.word[296]`` to ``[302]`` with the supplies of SRAM B4 (x 1,283 to 1,315 um, y 926 to 953 um): the failure of runs 032, 033 and 037. Their global routes stay in the check channel on Metal5; the detailed router leaves them. Stopped.
- With no margin (``CLOSURE_DESIGN_MARGIN`` = 0): 21 buffers on 22 nets, 28 cells sized up, 7 hold buffers, 52 cells changed and 132 nets routed again, clean after 4 iterations; one stock antenna round (1 net), clean again. The script then stopped on its early ``return``, which a top-level ORFS run does not allow (fixed); the filled database was complete, and the final report and GDS were made by the flow's targets. Sign-off (the same five groups): setup -0.251 ns on 19 endpoints (TNS -1.72 ns), hold +0.102 ns, no slew miss, one load miss (``input3628/X``, 303.8 fF against 300), routing and antennas clean.

The closure is the signed-off database again (``SIGNED_VARIANT`` = closure), with 5% margins so that the one load miss is repaired.

The signed-off revisions
------------------------

Built by ``make closure`` and then ``make eco2`` at commit 3bb7e26, in a build clone of that commit (the route stage had to run twice: the first build's base was deleted when a later ``make`` found ``flow/repair.tcl`` newer than its route stamp; the second reproduced the first's violation counts iteration by iteration).

- Base before the closure (sign-off of five groups): setup -0.731 ns on 27 of 7,728 endpoints (TNS -3.56 ns), hold +0.095 ns, no slew miss, one load miss (``_41694_/X``, 325.6 fF), every scan port buffered, routing and antennas clean. Floorplan check on it: utilization 53.3%, spine density 77.5%.
- Closure round: 16 buffers on 16 nets, 25 cells sized up and 6 hold buffers, 48 cells changed, 125 nets routed again, clean, then one stock antenna round (2 nets), clean; the flow's estimate read +0.11 ns (its changed nets on the placement estimate).
- ECO 1 on it: the six spare cells of the three copies and one new gate (sign-off counts 1 cell added or moved), 15 nets routed again, clean.
- ECO 2 on ECO 1: 275 cells added, resized or moved by the script's count and 57 dead gates removed, 481 nets routed again, clean; scan chains 428, 428, 428, 428, 428, 427, 427 and 115 flops.

Sign-off (``signoff run``, in the clone): the base (the closure round) in a whole run with ``--record``, ECO 1 and the second revision with every group but DRC, with ``--record`` (left out for time).

.. code-block:: text

   base        OPEN  slack        38 of 39 items passed
                 fail setup/func/slow_1p08V_125C: -0.29945 ns (at least 0), u_xbar.select_q[236]$_DFF_P_/Q to u_xbar.egress_data[29]$_DFF_PN0_/D; 23 of 7728 endpoints miss, by 2.312 ns in all
               FAIL  electrical   19 of 22 items passed
                 fail pending/slew/*, pending/capacitance/*, pending/port_buffers: nothing fails under the pending row
               PASS  drc          3 of 3 items passed, 4432 s
               SIGNOFF FAIL foix_elx (not signed off): 26 passed; failed: electrical; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record
   ECO 1       SIGNOFF PARTIAL foix_elx_eco1 (not signed off): 27 passed; open: slack; not applicable: lock, rebuilt, levels, faults, record; not run: drc
   ECO 2       OPEN  electrical   17 of 19 items passed
                 fail slew/func/slow_1p08V_125C: 8 pins over; worst eco2_51/B2 2.598 ns (at most 2.507)
               OPEN  slack        38 of 39 items passed
                 fail setup/func/slow_1p08V_125C: -2.1096 ns (at least 0), u_cfg.first_byte[3]$_SDFFE_PP0P_/Q to u_cfg.answer_value[4]$_SDFFE_PP0P_/D; 42 of 7758 endpoints miss, by 16.64 ns in all
               SIGNOFF PARTIAL foix_elx_eco2 (not signed off): 26 passed; open: slack, electrical; not applicable: lock, rebuilt, levels, faults, record; not run: drc

The base's electrical group failed only on three pending rows that this flow had made obsolete (slew, load, port buffers): the pending list was corrected while the run was going, after it had read the list. Every electrical item of the base passed. Other figures of the base: hold +0.100 ns, standard-cell area 543,558 um², power 81.0 mW, IR drop 0.22%, LVS and DRC clean. ECO 1: setup the base's (-0.299 ns, 23 endpoints), hold +0.100 ns, 81.0 mW, 0.22%, sign-off's cell count 1, frozen checks pass. Second revision: setup -2.110 ns on 42 endpoints (TNS -16.64 ns; 8 to ``u_cfg.answer_value``, 4 to the group registers, 24 to ``u_ecc.corrected_select``, 5 to ``u_xbar.egress_data``, 1 to ``u_errors.corrected``), slew 8 pins, hold +0.088 ns, 81.2 mW, 0.22%, 275 cells by sign-off's count, frozen checks pass. The ``lock`` group was N/A in all three runs, since the clone has no lock folder beside it.

Our scripts: on the signed-off base the clock check passes (``clk_core`` insertion at most 2.353 ns, skew 0.248 ns slow and 0.103 ns fast), the shift simulation passes on the final netlist, the TopMetal2 check passes, and the floorplan check fails utilization (53.3%) and spine density (112.3%: the closure dissolves the mouth fences, so the densest window is now one of theirs; the check counts each cell whole in the window of its centre). On the second revision (``make check_ecos``) the shift simulation passes on the ECO netlist (3,109 scan flops), the clock check passes (2.355 ns, 0.240 and 0.106 ns), the pin order check passes for both ECO databases, and utilization (53.3% and 53.5%) and spine density fail as in the base. The hand-off views of both revisions were built from these databases (``make handoff_views``, rc 0).

What is left
------------

- Base: 23 endpoints, 18 of them the channel set select through the decoders to ``u_ecc.corrected_select`` and 5 the crossbar select to ``u_xbar.egress_data``, worst -0.299 ns. A second closure round, which would time the first round's changed nets on their extraction, is the next step; it was not run for time.
- Second revision: ECO 2's new gates (the read-back of registers ``0x06`` and ``0x07`` into ``u_cfg.answer_value``, -2.110 ns, and the group registers of review row E1) are all of the smallest drive and sit on long wires, 8 of their inputs over the slew limit. The ECO script places and routes them but sizes none; a closure round after ECO 2, within its 300-cell budget, is the next step.
