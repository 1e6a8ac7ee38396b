Closure rounds on the extracted wires, and sizing of the ECO 2 patch
====================================================================

Run 038 left the base (its closure round) at -0.299 ns on 23 endpoints at sign-off, where the flow's last report had read +0.11 ns, and the second revision at -2.110 ns on 42 endpoints with 8 slew misses at new ECO 2 gates. This run looked for the cause of both, changed the closure and the ECO 2 script, and rebuilt the closure, both ECOs and the sign-off with ``make signoff SIGNOFF_FLAGS=--record``.

All timing below is at the slow corner with ``constraints/func.sdc`` and clocks propagated. "Sign-off" means the sign-off command's own extraction and timing (``--only parasitics,timing`` while iterating, own ``--out``); "flow" means OpenSTA in OpenROAD inside the flow's scripts.

A second sizing round
---------------------

Round 2 (trial ``closure2``, the closure script with ``CLOSURE_REPAIR`` = sizing, started from run 038's closure round and its extraction): repair_design buffered 2 nets over the fanout limit (3 buffers), repair_timing sized 8 cells up and swapped pins on 11, and the flow ended at +0.10 ns; 9 cells changed, 38 nets routed again, clean. Sign-off: -0.2726 ns on 21 endpoints, 2.431 ns in all (run 038: -0.299 ns on 23).

The worst paths after round 2 at sign-off:

- ``u_ecc.g_channel[1].set_q[1]`` to ``u_ecc.corrected_select[105]``: ``_41365_`` (``sg13g2_o21ai_1``, the set multiplexer of word bit 96 at x 436 um) drives ``u_ecc.word[96]`` to decoder 3 at x 849 to 865 um, 157 fF, 2.34 ns of slew and 1.88 ns of delay.
- ``u_staging.g_group[0].read_q[23]`` to ``u_xbar.egress_data[26]``: ``_26657_`` (``sg13g2_nand3_1``) drives 87 fF, 1.06 ns.

The kit has ``o21ai`` and ``nand3`` in one drive only, so the sizing rounds could not touch these gates. Timing round 2's result in the flow with its own final extraction at sign-off's scale gave -0.2729 ns on the same path with the same 0.1565 pF: flow and sign-off agree on the routed database. The +0.10 ns of the round itself came from nets that repair changed being timed on the placement estimate, which for ``u_ecc.word[96]`` gives 0.10 pF of wire against 0.14 pF extracted; behind a gate of one drive that difference alone is worth about 0.4 ns.

The rebuffer round
------------------

A third round (``CLOSURE_REPAIR`` = rebuffer) puts a ``sg13g2_buf_4`` at the place of every gate on a path within the setup margin (0.2 ns) whose output slew is over 0.75 ns and which the kit has in no larger drive, and the buffer takes over all of that gate's loads (``insert_buffer -net``); then repair_timing sizes. repair_timing's own buffer move was tried first: it stopped the tool with signal 11 in ``grt::GlobalRouter::getPinGridPositions`` under ``rsz::Resizer::makeBufferedNetGroute`` (the routed database has guides, so the resizer takes the global-route path without a router loaded), and with pin swaps in the sequence, in ``grt::GlobalRouter::addDirtyNet`` under ``rsz::SwapPinsMove::swapPins``. Setting the parasitics source back to placement (``est::set_parasitics_src placement``) did not avoid the first crash. The round therefore inserts its buffers itself and sizes with ``-sequence sizeup`` only.

Trial ``closure3t`` from round 2: 13 buffers (after four ``o21ai_1``, seven ``nand3_1``, one ``nor2_2`` and one ``a21oi_2``, at 0.77 to 2.34 ns of slew), 18 cells sized up, 31 cells changed, 67 nets routed again, clean after five iterations (559, 95, 96, 3, 3, 0 violations). The flow read +0.17 ns. Sign-off, timing only: setup +0.178 ns, hold +0.100 ns, every electrical item passed; the slack group failed only on the pending row for base setup, which the trial made obsolete.

The make rule now runs the closure as three rounds, each a target of its own (``CLOSURE_REPAIRS`` = sizing sizing rebuffer, ``CLOSURE_SETUP_MARGIN`` = 0.2). The release build of this run took rounds 1 and 2 from run 038's closure round and the round 2 trial, and round 3 from the trial above, since the scripts that made them are those of commit b255b3f for every step they ran: the sizing rounds leave no net out of the extraction (no scan port buffer and no buffer chain removed), so the extraction change below gives them the same input (in the trial of round 3, which ran the new filter on round 2's extraction, it logged 0 nets left out and 0 estimated), and the rebuffer branch is new. The outputs were moved into the round folders and dated after the scripts. A build from a clean checkout runs all three rounds.

Extraction with left-out nets
-----------------------------

The closure and ECO 2 read the previous extraction with some nets left out (those that the script edits), after ``estimate_parasitics -placement``, expecting the left-out nets to keep their estimate. They do not: each ``read_spef`` replaces every parasitic of its corner. In a probe on run 038's closure round, ``u_ecc.word[96]`` had 0.10 pF of estimated wire before the read and 0.00 after it, with the net left out of the file; a second ``read_spef`` of a file with only that net in turn removed every other net's parasitics. The left-out nets had been timed with no wire at all. ``flow/spef_filter.py`` now appends OpenROAD's estimate of the same corner (``estimate_parasitics -spef_file``) for every left-out net and every net that the extraction lacks, converted to the output's units (the estimate writes KOHM, the extraction OHM; the output's capacitance unit is scaled for the corner, and the estimate already holds the corner's wire values). In the same probe the merged file gave ``u_ecc.word[96]`` its 0.10 pF estimate and every other net its extraction.

In run 038 this touched the closure little (its round left out no net), but ECO 2 read the first revision's extraction before its patch: with the patched nets at zero wire the flow read -0.30 ns (the base's own worst path), while the routed patch read -2.11 ns.

Sizing of the ECO 2 patch
-------------------------

The cones that ECO 2 copies from synthesis come with synthesis's smallest drives, and their gates drive wires across the die (the read-back of registers ``0x06`` and ``0x07`` runs from the error registers at the spine to the configuration unit's answer register). ECO 2 now legalizes its new cells first (7 of 275 moved more than 20 um from the mean place of their pins), then reads the first revision's extraction with the patched and new nets on the estimate, and sizes: repair_design on the nets that a new cell or the driver of a newly loaded net drives (every other net dont_touch), then repair_timing with ``-sequence sizeup,swap`` with every other cell dont_touch. Holding the cells instead of the nets stopped repair_design with RSZ-3006 (it cannot buffer a net whose load is dont_touch).

Trial on run 038's first revision: the flow read -1.92 ns before sizing, -1.01 ns after it (20 cells sized up, 13 pin swaps, 12 existing cells resized, 287 cells new or changed), and -1.22 ns on the routed patch's extraction, where run 038 read -2.11 ns. The read-back into ``u_cfg.answer_value`` left the list of the worst endpoints; the group registers ``u_ecc.group_single`` and ``group_double`` lead it (-1.22, -0.76, -0.60 and -0.44 ns), then the base's crossbar (-0.31 ns). Their cones take the decoder's syndrome through six more gates of one drive in the cycle that the decoder already fills (review row E1): sizing cannot close them, a register stage ahead of the group flags would, and that is a change of the ECO design.

Floorplan check
---------------

The spine density counted each cell whole in the 50 um window of its centre, so a full window could read over 100% (112.3% in run 038). It now shares each cell's area among the windows that it overlaps. On the round 2 trial: 94.8% at (795, 361) um, in the former fence of mouth 1; utilization 53.3%.

The release build
-----------------

``make signoff SIGNOFF_FLAGS=--record`` at commit b255b3f (this checkout's build folder, which held run 038's base; ECO 1, ECO 2 and every check built and run by make), then ``make handoff`` (hand-off views of both revisions, built without error).

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - figure (sign-off, whole runs with DRC)
     - base (last closure round)
     - first revision (ECO 1)
     - second revision (ECO 1 and ECO 2)
   * - verdict
     - SIGNOFF PASS, 29 groups
     - SIGNOFF PASS, 30 groups
     - SIGNOFF FAIL: frozen placement; open: slack (second run with the moved cells listed: SIGNOFF OPEN, slack only)
   * - setup, slow corner, ``func``
     - +0.178 ns
     - +0.178 ns
     - -0.668 ns, 4 of 7,758 endpoints, TNS -1.667 ns
   * - hold
     - +0.100 ns
     - +0.100 ns
     - +0.088 ns
   * - slew, load, fanout
     - none over
     - none over
     - none over
   * - cell area (fill excluded)
     - 543,830 um²
     - 543,840 um²
     - 547,070 um²
   * - power (``func``, typical)
     - 81.04 mW
     - 81.05 mW
     - 81.20 mW
   * - IR drop (worst rail)
     - 0.218% (VDD)
     - 0.218%
     - 0.218%
   * - ECO cells (goal at most 300)
     - 
     - 1
     - 285 (275 added, 10 moved)
   * - DRC (kit decks), LVS
     - clean (81 min), clean
     - clean, clean
     - clean, clean

Our checks in the same make: the shift simulation passes on the base's and the second revision's final netlists (3,094 and 3,109 scan flops), the clock check passes on both (``clk_core`` insertion at most 2.353 and 2.355 ns, skew 0.248 and 0.239 ns slow, 0.103 and 0.102 ns fast), TopMetal2 passes; the floorplan check passes every item but utilization (53.3%, 53.3% and 53.5%) and spine density (94.8% on all three), and so ``make signoff`` itself exits with an error.

The second revision failed frozen placement on ten start cells: the drivers of nets that the patch loads, which the sizing step resized (``_44064_`` and ``_44072_`` ``nor4_1`` to ``nor4_2``, ``_44083_`` ``nor2_1`` to ``nor2_2``, seven ``inv_1`` to ``inv_2`` or ``inv_4``, among them decoder outputs ``u_ecc.u_dec1/_382_``, ``u_dec6/_304_``, ``_382_`` and ``u_dec7/_382_``, ``_403_``, ``_421_``), and which the legalizer then moved by 0.5 to 11.3 um to fit the larger cell. The issue's rules allow a moved cell when it is listed with its reason: ``make eco2_except`` now lists every start cell that stands elsewhere in the final DEF than in the first revision's, and the sign-off goal counts them (285 of 300). A second whole run of the second revision with that table, on the same database: SIGNOFF OPEN, 29 groups pass (DRC and LVS included), open on slack alone, recorded.

The base's release run, ``signoff run signoff/foix_elx.toml --release`` on the same database: SIGNOFF PASS, 30 groups, the recorded figures compared (17 items). In a release of over 10,000 cells the command leaves the kit's extra DRC rules out (its note), which the whole run before it had run and passed.

The second revision's release run, ``signoff run signoff/foix_elx_eco2.toml --release`` with the new frozen table: SIGNOFF FAIL on slack alone, 30 groups pass (frozen among them, its placement item allowing the 67 listed changes).

The second revision's setup miss is only the four group registers (the read-back into ``u_cfg.answer_value`` and the slew misses of run 038 are gone), on the path ``u_ecc.g_channel[4].set_q[2]`` through decoder 4 and six new gates of one drive to ``u_ecc.group_double[0]``.

A third attempt at the group registers
--------------------------------------

Trial ``eco2t`` (after the release build, on its first revision): the sizing step of ECO 2 with a second ``repair_timing -sequence sizeup`` in which every cell is free, so that the set select's repair buffers (``buf_1`` on about 60 fF, 0.4 to 0.5 ns each) and the set multiplexers (``mux2_1``, 0.8 ns) on the way to the decoders are sized too. The flow read -0.647 ns before that pass and -0.181 ns after it (44 more cells resized, 54 start cells resized in all), and -0.39 ns on 3 endpoints (TNS -0.83 ns) on the routed patch's extraction, against -0.668 ns on 4 in the release build. But the legalizer moved 26 start cells to fit the larger ones (one overlap round freed 34 neighbours), so the ECO would count 275 + 26 = 301 cells against its budget of 300. It is not kept, and the script is as in the release build.

This was the third attempt at review row E1 (the first: faster syndromes through the base's rebuffer round, which buffered the set multiplexers ahead of the decoders as the row's fix asks; the second: sizing the patch). Each gained (-2.110, then -0.668 ns in the release build, then -0.39 ns over the budget), none closed it. The cause stays the same: after the decoder, the group registers' cones are six gates of one drive in the same cycle, and a register stage ahead of the group flags needs at least 16 more flops, with 15 cells left in the budget.
