Whole sign-off of the rebuilt base and both ECO revisions
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 6a8bea5, which runs our own checks and then the sign-off command on the base (``signoff/foix_elx.toml``), the first revision (ECO 1, ``signoff/foix_elx_eco1.toml``) and the second revision (ECO 1 and ECO 2, ``signoff/foix_elx_eco2.toml``), five threads each. The figures are in ``runs/signoff.csv``.

Databases
---------

- Base: the routed base of run 033 (``make final`` from synthesis at commit f37405a, per-channel table voters). Its flow stages are those of commit 6a8bea5: the repair on the global routes of run 034 is out of the route stage again (commit 77d834c), and no other base stage changed. The build took the base's results from run 033's build with their dates, so make did not run the base again.
- ECO 1 and ECO 2: ``make eco2`` in a scratch clone of the same flow on that base, with the ECO scripts of commit 23ca95c (the same files as at 6a8bea5, except that ECO 1 ran with an earlier wording of one comment in ``flow/eco1.tcl``), then copied into the build of this run. ECO 1 stopped at first with two candidate votes of ``u_ctrl.copy_state[18]`` (the voter's ``u_ctrl.voted[18]`` and an unnamed gate of the same three registers); it now takes the named one, and the equivalence check of the revision proves it. ECO 2's first route stalled at 203 Metal4 shorts on one net, the scan stitch from ``u_cfg.u_fifo_out.entry[4][6]`` in the corridor to the new flop ``u_errors.double_seen[0]`` in channel 2, routed across SRAMs B3, A3 and B2; new flops now join a chain only between flops of their own enclosed area or of the open spine. A second try that also sent every edited net out through its own mouth moved 362 cells (legalization freed neighbours in a full mouth fence) and is not in the flow. ECO 2 then routed clean in seven iterations, and its antenna round (two diodes) in four more.
- ECO 2's frozen except list was written again from its removed gates (``scripts/write_eco2_except.py``, 57 gates), as the base was synthesized anew in run 033.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - open (every miss in ``signoff/pending``)
     - passed groups
   * - ``foix_elx`` (base)
     - SIGNOFF OPEN
     - slack, electrical
     - 27, DRC included (3,475 s)
   * - ``foix_elx_eco1``
     - SIGNOFF OPEN
     - slack, electrical
     - 28, with frozen (3 cells added, none moved)
   * - ``foix_elx_eco2``
     - SIGNOFF OPEN
     - slack, electrical
     - 28, with frozen (276 cells added, none moved, 57 removed)

None is signed off. This is the first whole run in which the base has no failure outside the pending list: routing, LVS and DRC are clean (run 030 failed routing and LVS on one Metal5 short).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO 1
     - second revision
   * - setup, func, slow corner
     - -5.662 ns, 370 of 7,725 endpoints, TNS -654.4 ns
     - -5.664 ns, 370, TNS -655.5 ns
     - -5.868 ns, 430 of 7,755, TNS -729.0 ns
   * - setup, func, typical corner
     - -0.303 ns, 4 endpoints
     - -0.304 ns, 4
     - -0.426 ns, 6
   * - hold (fast corner)
     - +0.067 ns
     - +0.067 ns
     - +0.065 ns
   * - slew / load / fanout pins, slow corner
     - 258 / 109 / 13
     - 260 / 109 / 14
     - 268 / 113 / 15
   * - scan ports without a port buffer
     - 6
     - 6
     - 6
   * - power (workload, typical corner)
     - 79.91 mW
     - 79.91 mW
     - 80.12 mW
   * - static IR drop, worst rail
     - 0.230%
     - 0.230%
     - 0.229%
   * - standard cell area
     - 535,206 um²
     - 535,243 um²
     - 538,351 um²
   * - wire length
     - 3.354 m
     - 3.355 m
     - 3.405 m
   * - bench, coverage, mutants
     - 16 of 16; 99.5% lines, 97.9% branches; 29 of 30 and 19 of 20
     - the same
     - 16 of 16; 99.5%, 98.0%; 29 of 30 and 19 of 20

The worst path of all three starts at ``u_cfg.opcode`` and ends at ``u_cfg.g_pair[3].byte_mask_q[3]``, behind a ``nor3_1`` that drives a long routed wire (run 033). The second revision adds the paths of its new group registers (review row E1), 60 endpoints more.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift of the final netlists (base and second revision)
     - pass: seven chains of 425 to 426 flops and one of 115 (base), 427 to 428 and 115 (second revision)
   * - TopMetal2
     - pass, no shape
   * - clock check, base
     - pass: ``clk_core`` insertion 2.225 to 2.572 ns and skew 0.347 ns at the slow corner, 0.166 ns at the fast
   * - clock check, second revision
     - pass: insertion up to 2.580 ns, skew 0.352 and 0.167 ns
   * - floorplan check, all three databases
     - fail: utilization 52.9% (53.1% in the second revision) against our band of 40 to 50%, and 91.7% in the densest unfenced 50 um window of the spine against the plan's 50%; pin order, outline, leaf slots and the rest pass

``make signoff`` therefore ends with an error from our floorplan check, as the pending list says.

Hand-off views
--------------

``make handoff_views`` wrote the views of the base and the second revision from these databases into ``build/handoff/`` (under four minutes).

Route check after the run
-------------------------

Commit c2ddd88 hooks ``flow/route_check.tcl`` after the base's detailed route and antenna rounds: the stage stops if the router's last report lists any violation (run 030's base had gone to sign-off with five Metal5 shorts). The check fails on ``tests/cases/route_short.rpt`` and passes an empty report (``tests/cases/route_violations.tcl``, in CI). ``make final`` at c2ddd88 then ran the base again from global routing (GRT at four threads, detailed routing at eight, 72 minutes in the route step): the router took the same path as in run 033 (17,757 violations at the first iteration, 0 at the twelfth, antenna rounds of 260 and 14 diodes), the check printed ``route: no violation left``, and ``5_1_grt.odb``, ``5_2_route.odb``, ``6_final.odb``, ``6_final.v`` and ``6_final.def`` are identical bit for bit to those signed off here; ``6_final.spef`` differs only in its date line. The sign-off above therefore stands for the base at c2ddd88. The ECO revisions were not built again at that commit; their scripts there differ from 6a8bea5 only in that the report readers moved to ``flow/drc_report.tcl``.

Still open
----------

Setup and the electrical limits (see run 034 for the attempts of this session and runs 023 to 033 before), the six scan port buffers, and our floorplan check. Release 1.0 is not declared: ``signoff run --release`` allows nothing open.
