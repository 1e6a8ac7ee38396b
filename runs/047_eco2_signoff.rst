Second revision mended: delay mapping of the classification and make eco2 through whole
=========================================================================================

Run 046 left the mended ECO 2 at -0.643 ns of setup on decoder 7's two class registers, with ``make eco2`` finished by hand. This run maps the classification cones again for delay in the ECO step, ends the closure rounds at the first round that meets setup and hold, mends the legalizer's overlap handling around held clock cells, and runs ``make eco2`` through whole on a base rebuilt from an empty build folder on a new machine, then the second revision's whole sign-off run with DRC, bench, coverage and mutants, our own checks and the hand-off views.

Commits
-------

- The base and ECO 1: ``make eco1`` at commit 2ef1d7e, from an empty build folder. The change of ``eco.mk`` then in the working tree (committed as 22d95a1) touches only ECO 2's rounds.
- ECO 2's synthesis and its ECO step (variant ``eco2``, copied to ``eco2r0``): ``make eco2`` at commit 22d95a1.
- The closure rounds, the electrical round, the stock report and the GDS: ``make eco2`` at commit 024b6d8. Between the two, ``flow/eco.tcl`` changed in its overlap handling alone (commits 36b4fc4, 209910d and 024b6d8, below). Those lines run only where the legalizer's placement check finds an overlap after legalization (``eco: placement check failed`` in the log), and the logs of the base's three closure rounds, of ECO 1 and of ECO 2's step in this run show no such line, so their results are those that the changed script gives. They were not run again: the content date that the build folder records for ``flow/eco.tcl`` (``scripts/keep_dates.py``) was set back to its earlier date, so that ``make`` kept them.
- Our checks and the views: at commit 024b6d8. The whole sign-off run: at commit 90ac10d, which adds the frozen table's except list of this database and takes the setup row out of the pending list (below).

Changes
-------

- ``flow/eco_cones.py`` (commit 2ef1d7e, section Delay remapping): the D cones of new and changed registers that read the same cut leaves, at most 10 of them, and are six or more gates deep as synthesized, are mapped again by Yosys and ABC for delay with the slow corner's Liberty, kept only where fewer levels deep, and each mapping is simulated over every leaf pattern against the cone it replaces before it is used. A copy with the leaf order reversed was seen to fail that comparison (``class_double[0]``).
- ``flow/eco.tcl`` (commit 37b4dde): the overlap handling no longer frees a held clock cell.
- ``eco.mk`` and ``flow/round_slack.tcl`` (commit 22d95a1): after each finished round, the worst setup and hold slack on the round's own extraction at sign-off's capacitance scale; the rounds end at the first round with 0.03 ns of setup slack and hold met. On ``closure1`` of this run the reading gave -0.213 and +0.100 ns, the same as ``closure2``'s start reading.
- ``flow/eco.tcl`` (commits 36b4fc4, 209910d and 024b6d8): the base's capture multiplexers are ``FIRM`` too, and the first closure round sized ``_41737_`` (``mux2_1`` to ``mux2_2``) over the held clock buffer ``clkbuf_2_1__f_clk_core_channel4_regs``. With commit 37b4dde's rule neither cell was freed, the legalizer left the overlap in all three tries (``DPL-0033``) and the round stopped. The overlap handling now holds only held clock cells (``FIRM``, a clock input, outputs on clock nets or none, the rule by which ``flow/eco2.tcl`` holds them), frees every other cell as before commit 37b4dde, and first steps a cell that overlaps a held clock cell off it, to the side nearer its own centre. The first form of this (36b4fc4) tried to move the locked antenna cell ``ANTENNA_97`` that a ``FIRM`` capture multiplexer had grown over (``ODB-0359``); the second (209910d) was stopped by hand before its legalization, once the overlapping multiplexers were found to be capture cells.

The base and ECO 1
------------------

The DEF files of ``closure1``, ``closure2``, ``closure`` and ``eco1`` are byte for byte those of runs 045 and 046 (MD5 6500023531ae7797931f9ae478eeb490, 8c9ea4b74b7c73008df01b0d6f5662b2, 84f60bcd26c72d9305723ad271ebfd4e and b3893ca29fa9e08c33d2d6daab98c09c), so run 045's whole sign-off runs of the base and of ECO 1 (SIGNOFF PASS) stand for them. They were not run again.

The ECO step
------------

56 new and 16 changed registers, 707 gates (the classification of each decoder mapped again from 8 to 10 levels to 5, in 40 to 47 gates), 191 dead gates removed, 22 ties for the 56 new flops, 73 fanout buffers on syndrome and other nets that the patch took past 8 loads (the delay mapping reads some syndrome bits more often than the area mapping did), chains of 433 flops on ``clk_core`` and 119 on ``clk_sc``, 1,744 clock cells held, 858 new cells (168 legalized more than 20 um from their first places), sizing from -1.32 to -0.29 ns on the estimate with 26 start cells resized, 1,058 cells added, resized or moved and 1,487 nets routed again (13 nets routed again after the detailed router refused their congested guides). After the route the flow's extraction read -3.31 ns (TNS -71.74 ns, 112 endpoints), worst on ``u_errors.corrected[0]``, whose give-back adder ran through an ``nand4_1`` into 185 fF over 340 um; decoder 7's class registers read -0.78 ns, their classification taking 2.2 ns behind the syndrome, and their clock leaf arrives 0.21 ns before the launching set register's.

The four clock gates of ``u_table_a.u_cg_readback`` on the held list stand ``PLACED`` rather than ``FIRM`` after the ECO step, though its log shows neither the overlap handling nor a freeing of them; the electrical round lists them. They did not move (the frozen table passes below). The cause was not found.

Closure rounds
--------------

Each reading on the round's own routed extraction at sign-off's scale (``flow/round_slack.tcl``), from ``5_6_eco2_rounds.txt``:

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 14 14 14

   * - round
     - repair
     - start
     - estimate after repair
     - routed (setup, hold)
     - cells, nets
   * - 4
     - sizing (219 cells up)
     - -3.31 ns
     - -1.75 ns
     - -2.102, +0.103 ns
     - 337, 637
   * - 5
     - 48 buffers after gates of one drive, sizing
     - -2.10 ns
     - +0.11 ns
     - -0.171, +0.103 ns
     - 201, 488
   * - 6
     - 9 buffers, sizing
     - -0.17 ns
     - -0.01 ns
     - -0.021, +0.103 ns
     - 40, 104
   * - 7
     - 3 buffers, sizing
     - -0.02 ns
     - 0.00 ns
     - +0.002, +0.103 ns
     - 9, 18
   * - 8
     - 1 buffer, sizing
     - 0.00 ns
     - +0.04 ns
     - +0.021, +0.103 ns
     - 4, 8
   * - 9
     - no buffer, sizing
     - +0.02 ns
     - stopped the tool
     -
     - signal 11, not kept

After round 5 four endpoints failed: ``class_double[7]`` (-0.171 ns), ``class_single[7]`` (-0.129 ns) and two clock gate enables of the staging (0.00 ns). Decoder 7's classification then took 1.75 ns behind its syndrome's fanout buffer, with the set register's path through the decoder's new input buffers (``rebuffer9894`` and ``rebuffer9895``). Round 8 was the last kept, and the electrical round found no driver over a slew or load limit on it and set 1,740 held clock cells back to ``PLACED``.

Sign-off of the result
----------------------

``make eco2_except`` wrote the frozen table's except list for this database: 29 new flops outside the name patterns, 191 removed gates and 334 moved start cells, most in and around the frame controller's first copy and decoders 6 and 7, where the legalizer freed locked neighbours to place new and resized cells. The setup row of the pending list was removed once a first sign-off run reported that nothing failed under it. Then the whole run, ``signoff run signoff/foix_elx_eco2.toml -j 12``:

- Verdict: SIGNOFF OPEN (not signed off): 29 groups pass, ``goals`` is open, and rebuilt, levels, faults and record are not applicable (the run wrote the record: 16 figures into ``runs/signoff.csv``). DRC took 58 minutes.
- Pass (29 groups): lock, design, size, structure, crossings, placement, equiv (6 of 6), antenna, bench (16 of 16), grid, parasitics, electrical (19 of 19), slack (39 of 39), corners, frozen (6 of 6), macros, gatesim (24 of 24), coverage, power (72.7 mW), routing, clocks (16 of 16), rtl (6 of 6), constrained, exceptions, sdc, mutants, ir (0.16%), lvs (10 of 10, 278,968 instances, 39,469 nets, 404 ports) and drc (3 of 3, 862 rules of the kit's decks).
- Setup +0.021 ns at the slow corner in ``func``, from ``u_ecc.g_channel[3].set_q[1]`` to ``u_ecc.class_double[7]``, as the flow's reading of round 8 gave (+0.021 ns). Hold +0.103 ns (fast corner). Port register skew 0.182 ns at the slow corner (at most 0.5).
- Open, goals: ``eco2_cells`` 1,285 against 300 (951 cells added, 334 moved; 350 resized and 191 removed, counted apart), on its pending row.
- Figures: 28,098 synthesized cells, 531,764 um² of cells, 3.286 m of wire, 17,749 timed endpoints.

A first whole run, started before the setup row was removed, had reported the slack group failing on that row alone (``nothing fails under the pending row``, setup met); it was stopped, the row removed, and a second run started without ``--record`` was stopped when it was seen that its record group would compare the new figures with release 1.2's rows. The run above is the third.

Bench, coverage and mutants also passed in a run of their own on the patched RTL before the layout was built (``--only bench,coverage,mutants``: 16 bench items, lines 99.6%, branches 98.1%, mutants 29 of 30 and 19 of 20 in control, 32 payload bits a cycle).

Our own checks (``make check_ecos`` and ``scripts/check_no_topmetal2.py`` on the second revision's GDS): the scan shift through every chain of the ECO netlist passes (seven chains of 433 flops on ``clk_core``, one of 119 on ``clk_sc``); the clock check passes in both modes (``clk_core`` insertion 2.312 to 2.617 ns and skew 0.305 ns at the slow corner, skew 0.119 ns at the fast one); no shape on TopMetal2; the floorplan check fails on utilization alone (52.7% of the core with ECO 2, 52.0% on ECO 1, against our band of 40 to 50%, the pending item) and passes pin order, spine density (48.8%), scan (3,150 scan flops) and the other items.

Hand-off views (``make handoff_views``): both revisions' folders written, the base's from the signed base and the second revision's from this database, each Liberty model in a session of its own (the fast model's clock-to-output of ``egress_data[0]`` reads 1.20 ns against 2.91 ns in the slow one). The pin order check passed on both databases before their pin order files were copied.

The routed layout with Metal2 to TopMetal1 is ``runs/layout_eco2_047.png`` (``flow/layout_picture.py`` on this database's GDS).

Open
----

- The cell budget: sign-off counts 1,285 added and moved cells against 300, on its pending row.
- The four clock gates of ``u_table_a.u_cg_readback`` that stand ``PLACED`` after the ECO step, cause not found.
- Round 9 stopped the tool (signal 11 in the resizer's sizing after a round without buffers), as sizing after buffer rounds did in runs 045 and 046.
