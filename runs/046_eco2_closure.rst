Second revision mended: closure rounds in make eco2
====================================================

Run 045 left the mended ECO 2 with ``make eco2`` stopping at its electrical round (signal 6 in OpenSTA), setup at -0.657 ns at sign-off after three closure rounds run outside ``make eco2``, and six clock cells that the legalizer had moved. This run folds the closure rounds into ``make eco2``, holds the clock cells in place, drops the electrical round's setup sizing, and tries buffers on more paths. Its trials ran on run 045's build folder at commit a9fdd5c with the changed scripts; ``make eco2`` ran its ECO step at commit 8005f29 and its rounds at commit 8213935 (the same recipe and settings; make was started again between the two to take the rounds' settings), and its electrical round, stock report and GDS were run by hand with the scripts of commit 6c4c8ca (see below).

Changes
-------

- ``eco.mk``: the ECO step is a target of its own (variant ``eco2``, copied to ``eco2r0``); the base's closure rounds run after it (one sizing round, then buffer rounds from 0.75 ns of slew on up to 100 paths an endpoint within 0.4 ns, each sizing after); a round that stops the tool is listed in ``5_6_eco2_rounds.txt`` and not kept; the electrical round starts from the last kept round. ``make eco2_trial_rounds`` goes.
- ``flow/closure.tcl``: the buffer round's slew, its paths an endpoint and the sizing round's moves come from the environment (``CLOSURE_REBUFFER_SLEW``, ``CLOSURE_REBUFFER_PATHS``, ``CLOSURE_SIZING_MOVES``), with the base's values as defaults.
- ``flow/eco2.tcl``: every clock buffer, inverter, clock gate and clock load cell (1,744) is ``FIRM`` from before the first legalization.
- ``flow/eco2_electrical.tcl``: starts from the last kept round, gives the next drive to drivers over a slew or load limit, sets the held clock cells back to ``PLACED``; the setup sizing goes.

The base's closure rounds were rebuilt with the changed ``flow/closure.tcl`` (its new settings unset for the base): the DEF files of ``closure1``, ``closure2``, ``closure`` and ``eco1`` are byte for byte those of run 045 (MD5 6500023531ae7797931f9ae478eeb490, 8c9ea4b74b7c73008df01b0d6f5662b2, 84f60bcd26c72d9305723ad271ebfd4e and b3893ca29fa9e08c33d2d6daab98c09c), so run 045's whole sign-off runs of the base and of ECO 1 (SIGNOFF PASS) stand for them. They were not run again.

Trials on run 045's database
----------------------------

Run 045's corrected ECO 2 after its three trial rounds (variant ``eco2r6``, -0.657 ns at sign-off) was the start of these trials, each one closure round of ``flow/closure.tcl`` with the settings named, read after its route by an OpenSTA session on the round's own extraction with sign-off's capacitance scale (the same reading as the next round's start):

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 14 18

   * - round
     - repair
     - estimate after repair
     - routed
     - buffers after gates of one drive
   * - 7
     - buffers from 0.75 ns of slew, one path an endpoint, margin 0.2 ns
     - -0.56 ns
     - -0.56 ns
     - 5
   * - 8
     - sizing (sizeup, pin swap)
     - stopped the tool
     -
     - signal 11 in ``addDirtyNet`` under a pin swap
   * - 8
     - buffers from 0.3 ns, one path an endpoint, margin 0.2 ns
     - -0.21 ns
     - -0.47 ns
     - 11
   * - 9
     - sizing (sizeup only)
     - stopped the tool
     -
     - signal 11 in ``addDirtyNet`` under ``swapMaster``
   * - 9
     - buffers from 0.3 ns, 20 paths an endpoint, margin 0.2 ns
     - -0.10 ns
     - -0.72 ns
     - 12
   * - 10
     - buffers from 0.3 ns, 20 paths, margin 0.4 ns
     - +0.09 ns
     - -0.36 ns
     - 174
   * - 10 (from the same start)
     - buffers from 0.75 ns, 100 paths, margin 0.4 ns
     - -0.19 ns
     - -0.36 ns
     - 22

Every routed reading's worst endpoints were ``u_ecc.class_double[7]`` and ``class_single[7]``; the next endpoint after them read +0.039 ns after the first round 10. The paths reach decoder 7 over one of its syndrome inputs, each driven by an ``o21ai_1`` or ``mux2_1`` of the first revision into 50 to 120 fF (``_41675_`` 1.40 ns into 117 fF, ``_41678_`` 1.07 ns into 87 fF, ``_41669_`` 1.00 ns into 82 fF), and one path an endpoint buffered one input a round. Through the decoder's own ``xnor2_1`` gates the syndrome reached the classification at 6.7 to 7.1 ns, and the classification took 2.3 to 2.6 ns. Its gates of one drive drove 20 to 51 fF over nets that the congested decoder area had sent round about: ``eco2_688``'s net was 231 um long for a pin box of 33 by 49 um. Buffers after those gates, placed at the gate and legalized nearby, gained little or lost after routing (round 9: -0.10 ns estimated, -0.72 ns routed). Round 10 from 0.3 ns and from 0.75 ns of slew reached the same routed slack, with 174 and 22 buffers, so ``make eco2`` takes the second. The leaves near decoder 7's class registers all read 2.41 to 2.49 ns of clock arrival, so a later leaf for them (useful skew) was not available; their own outputs had 1.1 and 2.1 ns of setup slack and their inputs 0.86 and 1.01 ns of hold slack.

The base's closure rounds were rebuilt with the changed ``flow/closure.tcl`` (its new settings unset for the base): the DEF files of ``closure1``, ``closure2``, ``closure`` and ``eco1`` are byte for byte those of run 045 (MD5 6500023531ae7797931f9ae478eeb490, 8c9ea4b74b7c73008df01b0d6f5662b2, 84f60bcd26c72d9305723ad271ebfd4e and b3893ca29fa9e08c33d2d6daab98c09c), so the base's and ECO 1's sign-off runs of run 045 stand for them.

make eco2
---------

The ECO step: 56 new and 16 changed registers, 191 dead gates removed, 22 ties for the 56 new flops, chains of 433 flops on ``clk_core`` and 119 on ``clk_sc``, 1,744 clock cells held, 903 new cells (124 legalized more than 20 um from their first places), sizing from -1.32 to -0.50 ns on the estimate with 33 start cells resized, 1,110 cells added, resized or moved and 1,539 nets routed again (10 nets routed again after the detailed router refused their congested guides, ``DRT-0352``). After the route the flow's extraction read -2.83 ns (TNS -36.29 ns), against -4.96 ns in run 045. Then, each reading on the round's start extraction, after repair on the estimate, and routed (the next round's start):

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 14 14

   * - round
     - repair
     - start
     - estimate
     - routed
     - cells, nets
   * - 4
     - sizing
     - -2.83 ns
     - -0.60 ns
     - -0.88 ns
     - 157, 382
   * - 5
     - 52 buffers after gates of one drive, sizing
     - -0.88 ns
     - -0.47 ns
     - -0.70 ns
     - 199, 473
   * - 6
     - 11 buffers, sizing
     - -0.70 ns
     - -0.31 ns
     - -0.64 ns (TNS -1.17 ns)
     - 34, 96
   * - 7
     - buffers, sizing
     - -0.64 ns
     - stopped the tool
     -
     - signal 11 in the resizer's sizing, three times

Round 7 stopped the tool in the global router's callback under the resizer at its first sizing move, after its buffers were in. The recipe then ran the same round again on the same start twice, with the same result, and went on to the electrical round, which stopped at its check of the held clock cells: ``u_table_a.u_cg_readback.u_icg``, a clock gate, was no longer ``FIRM``. Where the legalizer leaves two cells overlapping (``DPL-0033``, once in each of rounds 4, 5 and 6), ``eco_legalize`` in ``flow/eco.tcl`` frees both cells for the next try, whatever their status, and so five held clock cells lost their hold: four clock gates of ``u_table_a.u_cg_readback`` and ``clkbuf_2_1__f_clk_core_channel4_regs``. That is not mended in this run, since ``flow/eco.tcl`` is an input of the base's closure stage. The check now lists such a cell, and the round loop now ends at the first round that stops the tool. The electrical round, the stock report and the GDS were then run by hand with the recipe's commands on round 6 (``ECO2_LAST_ROUND=eco2r6``): three drivers over a limit took the next drive (``u_cfg.commit_mapping[0]`` to ``sdfrbpq_2``, ``fanout4495`` and ``fanout4509`` to ``buf_2``).

Sign-off of the result
----------------------

``make eco2_except``'s script (``scripts/write_eco2_except.py``) wrote the frozen table's except list for this database into ``signoff/foix_elx_eco2.toml``: 29 new flops outside the name patterns, 191 removed gates and 291 moved start cells, most of them around the frame controller's first copy, where the legalizer freed locked neighbours to place new and resized cells. Then ``signoff run signoff/foix_elx_eco2.toml -j 14`` with ``--only`` every group but bench, coverage, mutants, DRC and LVS (about six minutes):

- Pass (23 groups): lock, design, size, structure, placement, crossings (the two new synchronizers among them), equiv (6 of 6), antenna, parasitics, electrical (19 of 19), grid, corners, macros, frozen (6 of 6: clock tree, placement, pins, pin order, outline), clocks (16 of 16), constrained, exceptions, sdc, rtl (6 of 6), gatesim (24 of 24), routing, power (72.6 mW), ir.
- Fail, slack: setup -0.643 ns at the slow corner in ``func``, from ``u_ecc.g_channel[3].set_q[2]`` to ``u_ecc.class_double[7]``, 2 of 7,837 endpoints, -1.174 ns in all. Hold passed (+0.104 ns).
- Goals: ``eco2_cells`` 1,279 against 300, open on its pending row; the payload figure is measured by the bench, which this run left out, so the goals group reports an error for it.

Figures: 28,098 synthesized cells, 530,760 um² of cells, 3.275 m of wire. DRC and LVS ran in a second run, ``--only drc,lvs`` (``-j 14``): LVS passed (10 of 10 items). DRC had not finished after 50 minutes when this stop ended the session, so it is not judged on this database. Bench, coverage and mutants were not run on this database; they judge the RTL, which is run 045's, where they passed.

The routed layout with Metal2 to TopMetal1 is ``runs/layout_eco2_046.png`` (``flow/layout_picture.py`` on this database's GDS).

Our own checks (``make check_ecos``): the scan shift through every chain of the ECO netlist passes; the clock check passes in both modes; the floorplan check fails on utilization alone (52.7% of the core with ECO 2, 52.0% on ECO 1, against our band of 40 to 50%, the pending item), and passes pin order, spine density (48.8%) and the other items.

The setup miss stands in the pending list (``foix_elx_eco2:slack:setup/func/slow_1p08V_125C``) with its figure, its cause and the three attempts above, and the cell budget on its row with 1,279.

Open
----

- Setup on decoder 7's two class registers, -0.643 ns. More buffer rounds stop the tool (round 7), and buffers on the classification's own gates gained nothing once routed (trial rounds 8 to 10). What is left to try: a placement of the classification at decoder 7 that keeps its nets short (a region with room for it), or buffers after decoder 7's inputs placed at their drivers in one round, outside the path sampling.
- ``flow/eco.tcl``'s overlap handling frees a held clock cell (five in this run); the frozen group passed here since those cells did not move.
- ``make eco2`` has not run through whole at this commit: its electrical round, report and GDS were run by hand on round 6.
