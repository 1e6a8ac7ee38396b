Second revision mended: classification by decode outcome and the give-back
===========================================================================

Two faults of the second revision's table error registers were found after release 1.2: a read whose code word has an uncorrectable syndrome of odd weight was counted as corrected and set no flag, and a read of ``STATUS``, ``ERRORS`` or ``CORRECTED`` whose answer a reset of the configuration path dropped cleared the flags or the count for good. The RTL patch of ECO 2 was mended for both (commit 50d7134) and the bench's model with it (commit e47f436). This run rebuilds the design from an empty build folder on a new machine and applies the mended ECO 2 to the first revision. Release 1.2 (commit 126a157) stays the last declared release; its patches are kept under ``eco/release_1_2``, outside the build and CI, and are applied with the scripts of that commit.

Commits: the base, ECO 1 and the first ECO 2 were built at commit e47f436 (the flow of release 1.2 for the base); the first trial rounds ran the closure rounds that commit 52a54b0's ``make eco2_trial_rounds`` runs; the corrected ECO 2 and its trial rounds were built at commit 7313e21.

Changes
-------

- ``eco/eco2_rtl.patch`` (commit 50d7134): a code word is a corrected error only when its syndrome equals one of the 32 data columns or has one bit set; every other nonzero syndrome sets the double-error flag of its set. A read of ``STATUS``, ``ERRORS`` or ``CORRECTED`` holds what it returned (``held``, ``held_register``, ``held_value``) and marks the last byte of its answer in the outbound FIFO. The mark's take comes back to ``clk_core`` through a new synchronizer, and a release of the configuration path's reset with ``held`` still high gives the value back (flags set again, count added, stopping at 255). A clearing read waits in the parser while a previous one is held. Two new synchronizers, ``u_sync_request`` and ``u_sync_taken``, are declared as crossings of the second revision's sign-off configuration.
- ``eco/eco2_bench.patch`` (commit e47f436): the model's classification, the clearing read's wait and the give-back on ``rst_sc_n`` alone, and two new runs, ``eco2_uncorrectable`` (seed 15) and ``eco2_lost_read`` (seed 16). Two earlier runs are folded into others to keep the list at twelve (``packets`` seed 5 into ``commits``, ``downlink`` seed 9 into ``reset_sc``); both still run by name.
- ``flow/eco_cones.py`` and ``flow/eco2.tcl`` (commit 4f1beef): a new register keeps a reset that is not a tie (only ``u_cfg.u_fifo_out.out_marked``, on ``sc_rst_n``, has one), a new register's output net takes a name that the database does not already hold (``answer_length[3]`` had been merged with ``answer_readback`` by the base's synthesis), and a new flop whose areas hold no leaf of its clock takes the nearest free sink anywhere (the ``clk_sc`` leaves all lie in the corridor, and ``u_sync_request`` landed in the open spine).

Bench and checks on the mended RTL
----------------------------------

On the mended RTL all twelve bench runs pass. On the RTL of release 1.2 (commit 9037b90) the two new runs fail as the faults predict: ``eco2_uncorrectable`` with "CORRECTED reads 24, expected 0" and "register 06 reads 00, the test expects 02", ``eco2_lost_read`` with "ERRORS bit 1 (set B) reads 0 ... register 06 reads 00, expects 02". Sign-off's function groups of the second revision, run with ``--only bench coverage mutants``: bench PASS (16 of 16 items), coverage PASS (lines 99.57%, branches 98.08%), mutants PASS (29 of 30 overall, 19 of 20 in control; the survivors are the two that the plan lists). The design group was not run in that pass; it passed in the trial sign-off below.

Not covered by the bench: ``STATUS`` bit 1's give-back, since no port sequence sets that bit. The formal properties (``make check_eco2_props``) cover the give-back of ``table_errors`` only, not the ``frame_ctrl`` or ``cfg`` part of ``STATUS``.

A second draw of the mutant check with another seed left one more survivor: ``~core_clear`` stuck at 1 in the enable of channel 3 of set B. It is listed in the plan (section Mutants without a test) as argued, not proven, with one directed Verilator run behind the argument.

Base and first revision
-----------------------

The base was built again from an empty build folder at the flow of release 1.2. Its placed database has the checksum of release 1.2's (``3_5_place_dp`` e2ca57e58e05401053d2). The closure rounds and ECO 1 ran as before. Their whole sign-off runs from this checkout (``signoff run signoff/foix_elx.toml`` and ``foix_elx_eco1.toml``, three threads each, without ``--record``) ended SIGNOFF PASS: the base with 30 groups passed (frozen, rebuilt, levels and faults not applicable), ECO 1 with 31 (rebuilt, levels and faults not applicable). The record group of each compared its figures with ``runs/signoff.csv`` and passed; the base reads setup +0.15584 ns, hold +0.099991 ns, 518,240 um² of cells, 71.9 mW and 28,961 synthesized cells, release 1.2's figures.

ECO 2 on the first revision (``make eco2``)
-------------------------------------------

The cones of the mended patch: 56 new registers (one with an asynchronous reset), 12 changed registers, 700 gates; 73 dead gates of the old cones removed. 23 ties serve the 56 new flops. The chains went from 426 (four) and 425 (three) flops, and 115 on ``clk_sc``, to 433 (seven) and 119. 807 new cells were legalized, 129 of them more than 20 um from their first places, and the sizing step, on the first revision's extraction, took the worst slack from -0.95 to -0.42 ns with 107 cells resized (1,007 new or changed cells after it, 30 of them existing cells). The route ended without a violation after an antenna round whose guides the detailed router refused for 8 nets (``DRT-0352``), which were routed again.

After the route the flow's extraction read setup at -3.017 ns, -39.45 ns TNS, 303 endpoints failing at the slow corner with sign-off's scale:

- ``u_errors.corrected[5]``, -3.02 ns: from ``u_cfg.held`` in the corridor (759, 238 um) through the give-back's adder into the count in the spine, 330 um, mostly in gates of one drive. One ``xnor2_1`` (``eco2_682``) drives its load 65 um away over a route that the incremental global router sent east to x = 1,432 um and back, 0.197 pF at nominal, 2.2 ns.
- ``u_ecc.class_double[7]`` and ``class_single[7]``, -1.21 and -1.05 ns: decoder 7's syndrome arrives at 7.55 ns against 8.85 ns required, and the classification by decode outcome (about 54 gates per decoder, against about 12 for the weight classification of release 1.2) takes 2.5 ns, mostly in gates of one drive.
- Registers of the configuration parser (``u_cfg.argument[1]`` -1.41 ns, ``answer_length[3]`` -1.23 ns, ``needed``, ``answer_opcode``); these paths were not traced.
- One crossbar register of the base (``u_xbar.egress_data[10]``, -1.21 ns); this path was not traced.

The electrical round after the route then stopped the tool (signal 6, an assertion in OpenSTA's delay tables) in its setup sizing, so ``make eco2`` fails and writes no final database.

Trial closure rounds on the ECO 2 database
-------------------------------------------

Since the electrical round writes no database, the base's three closure rounds (``flow/closure.tcl``: repair on the extracted wires, sizing, then buffers after gates of one drive, then sizing, each routing only the nets it changed) were run on the ECO step's routed database as a trial, outside ``make eco2`` (``make eco2_trial_rounds``, variants ``eco2r4`` to ``eco2r6``). Worst setup slack at the slow corner in each round's own reading, on the extraction with sign-off's capacitance scale and the placement estimate for the nets it changed, and in the flow's stock final report of the routed round:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 16 26

   * - round
     - start
     - after repair (estimate)
     - routed (stock report)
     - changes
   * - 4, sizing
     - -3.02 ns
     - -0.52 ns
     - -2.36 ns
     - 86 resized, 16 buffers for slew and fanout; 96 cells legalized, 381 nets routed again
   * - 5, buffers after gates of one drive
     - -3.14 ns
     - -0.76 ns
     - -0.76 ns
     - 35 buffers after gates of one drive, 41 resized; 76 cells, 180 nets
   * - 6, sizing
     - -1.22 ns
     - -0.41 ns
     - -0.62 ns (TNS -1.11 ns)
     - 33 resized, 17 buffers; 42 cells, 139 nets

Round 4's route kept the detoured wire of ``eco2_682``, an ``xnor2_1`` that has no larger drive, so its reading after the route fell back; round 5 put a ``buf_4`` after it and after 34 other gates of one drive. Each round's detailed router refused the guides of one to eight nets after its antenna round (``DRT-0352``), and the script's retry routed them again from a new global route, which took the router back to about 34,000 violations at its first iteration and about 15 minutes to clear them.

After round 6 the worst paths are decoder 7's class registers: the syndrome arrives at 7.15 ns and the classification takes about 2.4 ns, through a ``nand3b_1`` and an ``o21ai_1`` that drive 0.05 and 0.04 pF each (slews of 0.69 and 0.64 ns, below the 0.75 ns at which round 5 puts a buffer after a gate of one drive), after a decoder input gate of the base ahead of the syndrome (``_41669_``, an ``o21ai_1`` into 0.08 pF, 0.95 ns), which these rounds did not change.

Sign-off of the trial
~~~~~~~~~~~~~~~~~~~~~

Round 6's database (GDS by the flow's ``do-gds``) was judged with the second revision's sign-off configuration through ``-D build`` on a scratch folder that points at it, with the frozen table's except list written by ``scripts/write_eco2_except.py`` for this database into a scratch copy of the configuration (without the six clock cells that the legalizer had moved, which are not ECO changes). It is a trial: this database is not what ``make eco2`` builds. Results, ``-j 14``:

- Pass: lock, design, size, structure, crossings (the two new synchronizers among them), placement, bench (16 items), grid, antenna, parasitics, corners, macros, coverage, constrained, exceptions, sdc, routing, mutants, power, ir, lvs. DRC passed with the kit's decks (density not checked by the command). Goals: ``eco2_cells`` reads 1,115 against 300 after the rounds, open on its pending row. Record failed against release 1.2's recorded figures of the second revision (setup, ``eco2_cells``, synthesized cells, wire length, excepted endpoints), as a different patch must. Verdict SIGNOFF FAIL, 22 groups passed.
- Fail, slack: setup -1.068 ns at the slow corner in ``func``, from ``u_ecc.g_channel[4].set_q[2]`` to ``u_ecc.class_double[7]``, 6 of 7,837 endpoints, -2.297 ns in all. Hold passed.
- Fail, electrical: ``u_ctrl.u_copy0/pending_mapping[0]`` drives 370.3 fF at the slow corner (limit 300), and ``u_ctrl.u_copy0/_117_`` 2.55 ns of slew (limit 2.507), both nets that the mended patch loads; ``cfg_out_ready`` meets a new gate with no buffer between (the port buffer item).
- Fail, clocks: clock slew at the typical corner over its limit of 150 ps on six of 3,150 clock pins, worst 173.5 ps at ``u_ctrl.u_copy0/pending_mapping[0]``; not traced further.
- Fail, frozen: the legalizer of the ECO or of the rounds moved five clock buffers and one clock load cell of ``clk_core_east1`` by up to 14 um.
- Fail, equiv: 4 of 3,150 registers' next states differ from the synthesized patched netlist: ``u_cfg.answer_length[0]``, ``u_cfg.reset_seen``, ``u_cfg.state[6]`` and ``u_ctrl.disagreement``. Fail, gatesim: six bench runs on the final netlist stall the configuration stream (one answer missing) or miss the held answer of ``eco2_lost_read``. Fail, rtl: one output (``cfg_in_ready``) and 211 registers differ from the RTL.

The equivalence failure is a fault of ``flow/eco_cones.py``. It takes a register as unchanged when the cones of both syntheses agree on 16,384 random patterns. The new cones of those four registers also read registers that only the patch has (``u_cfg.held``, the taken flag's synchronizer, ``given_value``), under conditions of twelve or more leaves that no pattern met, so the ECO kept their old logic. A probe of the same cones (``eco_cones``' own shape, pattern and support functions on the two syntheses of this run) showed for each of the four: shapes differ, every pattern agrees, and the new cone reads leaves that the old one lacks. Commit 7313e21 makes a cone that reads a leaf the other does not a changed one, and compares cones of at most 18 leaves on every pattern. On this run's syntheses the script then lists 16 changed registers, these four among them, and 797 gates. The gate-level stalls and the RTL check's differences were not traced one by one; they are taken to follow from the four unpatched registers, which hold the configuration parser's state and its reset report, but that was not shown. The same commit hangs a new load of an input port's net on the port buffer's output.

``make eco2`` was then run again at commit 7313e21. The cones: 56 new registers, 16 changed registers, 797 gates; 191 dead gates removed; 22 ties for the 56 new flops; the new load on ``cfg_out_ready`` joined the port buffer's output (``net3615``). 903 new cells were legalized, 127 of them more than 20 um from their first places; the sizing step took the worst slack from -1.32 to -0.50 ns, and 1,116 cells were added, resized or moved and 1,544 nets routed again, without a violation after the retry of 12 refused nets. After the route the flow's extraction read -4.96 ns and -109.98 ns TNS, with the worst path through ``rst_sc_n``'s input buffer (``input3795``, a ``buf_1`` that the round found no better with its next drive), and the electrical round stopped the tool again (signal 6) in its setup sizing. The ECO step's database, judged through ``-D build`` with ``--only equiv,gatesim,rtl``: equiv PASS (6 of 6 items), rtl PASS (6 of 6), gatesim PASS (24 of 24). The mended patch is therefore placed and routed with its whole function, and what is left is timing, the electrical and clock items, the frozen clock cells and the cell budget.

Trial closure rounds on the corrected ECO 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco2_trial_rounds`` was then run on the corrected ECO's database (the first trial's variants were removed by it):

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 16 26

   * - round
     - start
     - after repair (estimate)
     - routed (stock report)
     - changes
   * - 4, sizing
     - -4.96 ns
     - -0.74 ns
     - -3.37 ns
     - 101 resized, 27 buffers for slew and fanout; 116 cells legalized, 436 nets routed again
   * - 5, buffers after gates of one drive
     - -4.31 ns
     - -0.56 ns
     - -0.22 ns (TNS -0.51 ns)
     - 41 buffers after gates of one drive, 64 resized; 108 cells, 256 nets
   * - 6, sizing
     - -0.69 ns
     - -0.26 ns
     - -0.25 ns (TNS -0.37 ns)
     - 15 resized, 1 buffer; 14 cells, 96 nets

Round 6's database was judged through ``-D build`` with ``--only slack,electrical,clocks,equiv,rtl,gatesim,frozen,goals,crossings,placement`` (``-j 14``), with the frozen table's except list written for it as in the first trial (again without the six clock cells):

- Pass: equiv (6 of 6), rtl (6 of 6), gatesim (24 of 24), crossings, placement.
- Fail, slack: setup -0.657 ns at the slow corner in ``func``, from ``u_ecc.g_channel[4].set_q[1]`` to ``u_ecc.class_double[7]``, 5 of 7,837 endpoints, -1.809 ns in all.
- Fail, electrical: two drivers over 300 fF at the slow corner, ``rebuffer10162`` (314.4 fF) and ``u_ctrl.u_copy0/_100_`` (313.3 fF). The port buffer item passed.
- Fail, clocks: 227 ps of clock slew at the typical corner on one pin, ``u_ctrl.u_copy0/running`` (limit 150 ps).
- Fail, frozen: the same five clock buffers and one clock load cell of ``clk_core_east1``, moved by up to 14 um.
- Goals: ``eco2_cells`` 1,215 against 300, open on its pending row; the payload figure was not measured in this partial run (no bench), which the goals group reports as an error.

DRC, LVS, the bench and the other groups were not run on this database. Its verdict would be SIGNOFF FAIL.

Open
----

- The mended ECO 2 is not signed off. On the corrected ECO after its three trial rounds: setup -0.657 ns (decoder 7's class registers), two nets over 300 fF, clock slew at the typical corner on one pin, six clock cells moved (frozen), and 1,215 cells against 300. Equivalence, the RTL check and the gate-level bench pass there. The trial rounds are not part of ``make eco2``, and ``make eco2`` stops at its electrical round.
- The cell budget of 300 added and moved cells is missed by the mended patch itself: about 430 cells of classification (about 54 a decoder), about 200 for the give-back and the configuration read path, and about 100 for the count and flags, before ties, scan and repair buffers.
- ``make eco2`` fails at its electrical round (signal 6 in OpenSTA).
- ``STATUS`` bit 1's give-back has no bench test.
