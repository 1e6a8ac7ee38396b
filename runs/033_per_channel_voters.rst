Per-channel table voters, rebuilt base and closure trials
=========================================================

Change after the freeze
-----------------------

The worst sign-off path of run 030 ran from a controller copy's set register to the address stage of table A channel 4 (``u_ctrl.u_copy0/table_set`` to ``u_table_a.g_channel[4].address_q[2]``, -2.684 ns at the slow corner). ``table_set`` had one voter for the set copies and one for the mapping copies, and synthesis shared the address multiplexer of all five channels, so the voted set ran about 3,000 um through channels 3, 1 and 0 and the check channel. The plan votes the delayed set selects at each point of use.

Commit f37405a moves both voters and the access decode into each channel (``g_channel[m].u_vote_set``, ``u_vote_mapping``) and gives the read-back clock gate a set voter of its own. No register, pipeline stage or commit timing changes, and the latency from the last ingress cycle to the first egress word stays at two cycles.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - synthesis
     - 11 voters per table set, none of their cells shared between channels; 28,971 cells (28,835 before), sequential area unchanged
   * - equivalence of old and new ``table_set`` (Yosys, ``SET`` = 0 and 1)
     - proven, and failed on two deliberately broken copies
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - pass: 16 of 16 bench items, 99.5% lines, 97.9% branches, mutants 29 of 30 and 19 of 20 (the same as before)
   * - four-state simulation (``scripts/xcheck.sh``)
     - pass
   * - netlist check, new item ``table voters``
     - pass on the synthesized, floorplanned and placed design, fail on ``tests/cases/rewire_voter_input.tcl``
   * - ECO patches
     - all four apply to the changed RTL

The change was reviewed by one reviewer who had no part in it, given the requirements, the plan and the diff. Its findings are rows V1 to V7 of the design review. None is serious. The bench could not see a miswired voter (V3), which the netlist check now covers, and the except list of the second revision's frozen check names gates of the old synthesis (V4), which ``make eco2_except`` now writes again from the second ECO's listing.

Rebuilt base
------------

``make final`` rebuilt the base from synthesis at commit f37405a (scratch build, 89 minutes at four threads and eight for detailed routing). Global routing ended with 71 overflow units (50 in run 030). The detailed route reached 0 violations in 12 iterations, and its two antenna rounds (153 and 11 antenna misses) ended clean too, after a single-threaded stretch of about 30 minutes in the router's tile iterations.

A sign-off run without DRC and the function checks (``signoff run --only slack,electrical,routing,antenna,lvs,clocks,macros,grid,power,ir``, commit 857584e, whose base stages are those of f37405a), and our own checks of the final database:

.. list-table::
   :header-rows: 1

   * - item
     - run 030 (frozen RTL)
     - run 033 (per-channel voters)
   * - setup, func, slow corner
     - -2.684 ns, 275 endpoints, TNS -157.8 ns
     - -5.662 ns, 370 endpoints, TNS -654.4 ns
   * - setup, func, typical corner
     - met
     - -0.303 ns, 4 endpoints
   * - hold
     - +0.050 ns
     - +0.067 ns
   * - slew, load, fanout pins (slow corner)
     - 134, 80, 14
     - 258, 109, 13
   * - routing and LVS
     - one Metal5 short (VSS with ``pair_data[192]``)
     - clean
   * - antenna, clocks, grid, IR drop, macros
     - pass
     - pass
   * - power
     - 80.8 mW
     - 79.9 mW
   * - our clock check
     - pass (skew 0.253 ns slow)
     - pass (insertion 2.572 ns, skew 0.347 ns slow and 0.166 ns fast)
   * - our floorplan check
     - utilization 52.9%, spine density 91.5%
     - utilization 52.9%, spine density 91.7%
   * - scan shift, TopMetal2
     - pass
     - pass

By family of the failing setup paths at the slow corner:

.. list-table::
   :header-rows: 1

   * - family
     - run 030
     - run 033
   * - controller copies to the table address
     - -2.684 ns
     - -1.059 ns
   * - ``u_cfg.opcode`` to the configuration registers (byte and check masks, check bytes, ``in_range``, ``table_macro``)
     - -1.664 ns
     - -5.662 ns (106 endpoints)
   * - channel set select to the corrected select registers
     - -1.759 ns (151)
     - -3.328 ns (208)
   * - staging read registers to the crossbar egress
     - -1.360 ns (28)
     - -1.515 ns (30)

The change took 1.6 ns off its own path. The base as a whole got worse, and not through the change: the two worst families now start with one small gate that drives a long wire, which is an electrical miss of the routed layout rather than logic. On the byte masks a ``nor3_1`` in the configuration corridor drives 0.327 pF (6.3 ns slew) to the mouth fence of pair 3, and on the corrected selects the voter's ``a21oi_2`` of channel 3 drives 0.422 pF. The placement estimate saw neither: after the tree it read -0.13 ns for the whole design.

Closure on the rebuilt base
---------------------------

The repair on the extracted wires takes these nets out at once. Starting from the extraction of this base:

.. list-table::
   :header-rows: 1

   * - step (flow's extraction, slow corner x1.12)
     - WNS
     - TNS
     - slew / load pins
   * - start
     - -5.66 ns
     - -654.4 ns
     - 258 / 109
   * - ``repair_design`` (249 buffers)
     - -3.33 ns
     - -257.3 ns
     - 40 / 1
   * - then sizing (``sizeup,swap``)
     - -1.70 ns
     - -85.2 ns
     - 40 / 1
   * - full repair of run 031 (chains removed, rebuffering, cloning)
     - +0.10 ns (estimate)
     - 0
     -

None of these rounds routed clean, so none is in a database that was signed off:

- Full repair: 1,280 cells changed, 2,521 nets and 360 mouth splits. The detailed route stalled at about 2,300 violations.
- Sizing, with nets also sent out through their mouths: 374 mouth splits, stacked at six points. Stopped before routing.
- Sizing, with splits only where nets enter an area: 692 cells and 1,720 nets. The route fell to about 103 violations in 14 iterations and stayed there. The antenna round's diodes then stopped the router with ``[ERROR DRT-0352] Input route guides are congested``.
- Electrical repair only: 455 cells and 1,013 nets. The route stayed at about 129 violations.

The remaining violations were the same in every trial. They are Metal4 shorts with ``VDD`` and ``VSS`` over SRAMs B4 (x 1,300 to 1,450 um, y 900 to 1,000 um) and B0 (x 550 to 600 um, y 800 to 950 um), on ``_00263_``, ``capture_a[247]`` and the check-byte nets ``u_ecc.word[288]``, ``[297]``, ``[298]`` and ``[302]``::

    violation type: Metal Spacing
        srcs: net:u_ecc.word\[302\] net:VSS
        bbox = (1427.2800, 962.4950) - (1427.4200, 965.7250) on Layer Metal4

The global guides of ``u_ecc.word[302]`` keep to the spine and the check channel and never cross B4. Its wire there is the detailed router's own, taken in the later iterations, which may leave the guides where a channel mouth is congested. A global route of these nets alone on the base, with Metal4 blocked over the macros by a region adjustment or by an obstruction, gave the same guides as with neither, so the layer adjustment over the SRAMs does not reach the cause.

A last trial (electrical repair only, scratch copy of the flow with the clean-up ahead of the antenna round) reached the clean-up with 131 violations on five nets. Giving those five nets new global routes made it worse, 272 violations after the first clean-up pass, so it was stopped. The clean-up is in the flow but has not yet cleared a case.

Still to try: keep the router on its guides for these nets, or move the changed cells off the check channel's mouth so that it has room.

Not run: a whole sign-off of the rebuilt base (DRC, the function checks and the record), and the ECOs on it. The ECO revisions of run 030 were built on the frozen RTL and have not been rebuilt since.
