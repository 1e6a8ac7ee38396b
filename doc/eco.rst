Second revision ECOs
====================

Both changes of the second revision are patched into the routed database of the base revision, with the clock tree and the existing placement frozen. The first makes a commit wait for a frame whose number is a multiple of four. The second adds a sticky double-error flag per table set and a saturating count of corrected reads, read in-band as ``ERRORS`` and ``CORRECTED``. The behaviour is specified in the Foix-ELX interface, section Second revision. We apply the swap rule first and the error flags on top of it, and each step is signed off by equivalence against its patched RTL.

The names and figures below come from the frozen synthesis netlist and the routed database of run 020, queried with OpenROAD. Cell counts for the new logic come from a standalone Yosys and ABC mapping to the kit's slow library, before buffering.

The routed database
-------------------

Four facts of the run 020 layout shape both ECOs more than the plan expected:

- The database holds no spare cells. Every new gate is a new instance placed in free space.
- The spine register leaves are nearly full. Of the 52 ``clk_core_spine_regs`` leaves, 47 drive 8 sinks. The leaves with room are listed below. Five of them carry a clock load cell (``clkloadN``) that CTS added for balance, which an ECO flop can replace.
- The decoder fences at the channel mouths are 94 to 96% full (80 um windows around each decoder pair), while the controller copies sit at 41 to 49% and the configuration registers in the south of the spine at 38%.
- The base does not meet setup at the slow corner. The run record "Repair on the routed wires" gives -1.68 ns for this database. The decoders lie on such paths. Through the syndrome nets the worst slack is -1.42 ns (``u_dec4``), -0.66 ns (``u_dec5``) and -0.51 ns (``u_dec7``), mostly in the per-channel set select, whose voters sit together near y = 750 um and drive the set multiplexers of all channels over long wires (1.0 ns on ``u_ecc.g_channel[2].set`` alone).

.. list-table:: ``clk_core`` register leaves with free sinks near the spine (limit 8)
   :header-rows: 1
   :widths: 38 10 30 22

   * - leaf net
     - sinks
     - sinks' box (um)
     - serves
   * - ``clknet_leaf_4_clk_core_spine_regs``
     - 3 (2 flops, ``clkload5``)
     - x 876 to 938, y 552 to 575
     - decoders of pair 2
   * - ``clknet_leaf_30_clk_core_spine_regs``
     - 6 (5 flops, ``clkload6``)
     - x 953 to 981, y 559 to 578
     - controller copy 0
   * - ``clknet_leaf_37_clk_core_spine_regs``
     - 4 (3 flops, ``clkload7``)
     - x 981 to 997, y 522 to 544
     - controller copy 0
   * - ``clknet_leaf_7_clk_core_spine_regs``
     - 7 (6 flops, ``clkload11``)
     - x 841 to 860, y 926 to 949
     - decoders of pair 0
   * - ``clknet_leaf_51_clk_core_spine_regs``
     - 4 (3 flops, ``clkload8``)
     - x 829 to 850, y 125 to 136
     - ``u_cfg`` answer and address registers
   * - ``clknet_leaf_0_clk_core_east_regs``
     - 3
     - x 1022 to 1034, y 106 to 117
     - active modes, east of ``u_cfg``
   * - ``clknet_leaf_36_clk_core_east_regs``
     - 7
     - x 997 to 1012, y 730 to 771
     - ECC set select flops

The non-register spine leaves with room (``clknet_leaf_0/1/2_clk_core_spine``) drive clock gates only, behind delay buffers. A flop there would take the early arrival of a gate's clock, so we use none of them.

ECO 1, swap on frame 0
----------------------

Where it sits
~~~~~~~~~~~~~

The take flag of each controller copy decides the swap. In ``frame_ctrl_copy`` it loads ``next_last_slot & next_pending`` in the cycle that holds slot ``SLOTS-2``, while ``voted_frame`` still holds the frame being filled. The new frame is ``voted_frame + 1``, so the rule adds ``voted_frame == 2'b11`` to that term.

In the netlist the three copies are identical. The D input of ``u_ctrl.u_copyN/take$_SDFF_PP0_`` is ``_012_``, driven by ``u_ctrl.u_copyN/_135_`` (``sg13g2_nor2b_1``, A from the next-last-slot ``nand4`` ``_131_``, B_N from ``_016_``, which is ``~clear & next_pending``). ``voted_frame[1:0]`` already enters every copy as a port, from ``u_ctrl.voted[17]`` and ``u_ctrl.voted[18]`` of ``u_ctrl.u_vote_state``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - copy
     - ``take`` flop (um)
     - ``_135_`` (um)
     - local density
   * - 0
     - 969.6, 529.2, leaf 36
     - 969.6, 517.9
     - 48%
   * - 1
     - 968.2, 695.5, leaf 28
     - 965.8, 695.5
     - 41%
   * - 2
     - 967.7, 846.7, leaf 26
     - 969.1, 842.9
     - 49%

Change in gates
~~~~~~~~~~~~~~~

In each copy a new ``nand3`` takes ``voted_frame[0]``, ``voted_frame[1]`` and ``_016_``, and ``_135_`` becomes a ``nor2`` of ``_026_`` and the new net. That is three cells added and three swapped in place, no flop and no buffer, about 6 cells against the plan's 15. Each copy must get its own ``nand3``. Sharing one across copies would join the three next-state cones, which the keep-hierarchy rule of the copies exists to prevent.

The set select that steers the table read needs no change of its own. ``table_set`` and ``table_mapping`` load the voted active set and mapping at slot ``SLOTS-6``, and ``ecc_set`` at slot ``SLOTS-3``, a fixed number of edges after the take, so they follow the later take exactly. The worst path of the base (``u_ctrl.u_copy0/table_set`` to the check channel's address registers) is not touched.

RTL change
~~~~~~~~~~

- ``frame_ctrl_copy.sv``: the take term gains ``& (voted_frame == 2'b11)``, with a comment that the first frame of a new set must carry frame number 0 modulo 4.
- No other RTL file changes.

Hazards
~~~~~~~

- A commit now waits up to 4 frames (32 cycles) in the controller. The parser holds every packet until the answer, so a read-back or write right behind a commit waits that long too. The host-visible order of the Commit and swap section still holds.
- After ``rst_sc_n`` alone, a commit that stays pending holds the discard answer (code 13) until it is taken, up to 4 frames.
- ``rst_core_n`` clears ``pending`` in all three copies through the synchronized clear, so a waiting commit is dropped. A take that falls inside the three edges before the clear arrives is undone by the clear itself.
- ``voted_frame`` gains three loads. The frame flops and the voter are next to the copies and the path is short, so no repair is expected.

ECO 2, table error flags
------------------------

Where it sits
~~~~~~~~~~~~~

The eight syndromes leave the kept decoders as ``u_ecc.syndrome[63:0]`` (decoder ``d`` on bits ``8d+7:8d``), each driven by an ``sg13g2_inv_1`` inside ``u_ecc.u_decD`` with one to three loads. The decoders sit at their channel mouths in the west of the spine.

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - decoders
     - centre (um)
     - syndrome arrival, slow
     - worst slack through syndrome
   * - ``u_dec0``, ``u_dec1``
     - 846 to 861, 987 to 1055
     - 8.43 ns, 8.39 ns
     - -0.24, -0.10 ns
   * - ``u_dec2``, ``u_dec3``
     - 850 to 863, 774 to 835
     - 8.24 ns, 8.32 ns
     - +0.07, -0.14 ns
   * - ``u_dec4``, ``u_dec5``
     - 844 to 875, 565 to 616
     - 8.57 ns, 8.64 ns
     - -1.42, -0.66 ns
   * - ``u_dec6``, ``u_dec7``
     - 858 to 884, 347 to 386
     - 7.97 ns, 8.24 ns
     - +0.23, -0.51 ns

Arrival times are at the worst syndrome bit of each decoder, at the slow corner with the routed parasitics, and include about 2.5 ns of launch clock latency. The corrected path spends about 1.8 ns after the syndrome, and the classification below about 1.0 to 1.2 ns, so a tap register within about 200 um of its decoders was expected to be no worse than the decoder's own path. Review row E1 found that true for ``u_dec4`` alone, and the run record of run 041 gives the slack of each class register next to its decoder's own.

The other inputs are existing nets:

- ``u_ctrl.voted[0]`` (voted ECC set select, driver at 969.6, 729.5) gives the set that a word was read from.
- ``u_ctrl.voted[20]`` (last slot), ``u_ctrl.voted[8]`` (running) and ``u_ctrl.voted[5]`` (read valid, driver at 1041.6, 710.6) give the valid of a word. ``voted_last_slot ? voted_running : voted_read_valid`` is the value that ``egress_valid`` will carry for the word whose syndrome was seen one cycle earlier.
- In ``u_cfg``, the register read is judged from ``first_byte`` (south corridor, x 726 to 833) and loaded into ``answer_value`` (x 850 to 990, y 124 to 151) from the ``register_value`` case. ``status_read`` shows the pattern for a clear on read. ``body_in_range`` compares the register address with ``REG_SLOTS``.
- ``core_clear`` (from ``u_sync_core_clear``) clears the new state.

Pipeline
~~~~~~~~

The syndrome of word ``w`` is present in the cycle before edge ``w`` (Foix-ELX plan, section Pipeline).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - step
   * - ``w``
     - each decoder's syndrome is classed (single error when it equals a column or has one bit set, uncorrectable for any other nonzero syndrome) and registered beside the decoder in ``class_single_q[d]`` and ``class_double_q[d]``. ``voted[0]`` is registered as ``set_q``.
   * - ``w+1``
     - the count and the flags load from the OR of the eight class registers, ``set_q`` and the valid of word ``w``, with the clears of a register read in the same edge
   * - ``w+2``
     - word ``w`` leaves on the egress ports

Every error is recorded one edge before its word leaves, so a read judged at edge ``R`` returns all words that left up to edge ``R`` and never a word that has not left.

Up to run 040 the OR over the decoders sat ahead of four group registers, in the cycle that each decoder already fills with its corrected path, and those four registers missed setup by 0.523 ns (review row E1). The class registers take the OR into cycle ``w+1``, where it lies between two registers with only the increment and the flag update behind it. The edges at which the count, the flags and the ports change are those of the table above, so the interface's second-revision section and the testbench stay as they are. A register per decoder pair (eight flops) would keep one OR2 and up to about 150 um of wire ahead of the register. We built the registers per decoder, since they fit the cell budget (below). On the flow's extraction of run 041 the worst class register of each decoder has +0.368, +0.574, +0.278, +0.721, +0.368, +0.582, +0.552 and +0.333 ns (decoders 0 to 7), so an OR2 of about 0.2 to 0.3 ns at the slow corner would leave decoder 2 with little or none.

New logic in gates
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - part
     - where
   * - classification by decode outcome, 8 decoders
     - beside each decoder, outside its fence
   * - class registers (8 decoders x 2)
     - on the nearest free register leaf of each decoder
   * - ``set_q``
     - beside the driver of ``voted[0]``
   * - OR over the eight decoders, valid select, set split, flag update
     - between the class registers and the error registers
   * - ``CORRECTED`` (8 flops), incrementer, stop at 255, clear on read, ``ERRORS`` (2 flops)
     - on free leaves of the east region and of the spine near pairs 2 and 3 (table below)
   * - read path in ``u_cfg`` (two cases in the read multiplexer, address decode, range limit 0x07, two read strobes)
     - beside ``answer_value``
   * - give-back in ``u_cfg`` (``held``, ``held_register``, ``held_value``, answer mark, the clearing read's wait) and in ``u_errors`` (flags set again, count added with a stop at 255)
     - in the corridor beside ``answer_value`` and, for the adder, beside the count
   * - answer mark in ``u_cfg.u_fifo_out`` (a bit per entry, the output's mark, the taken flag) and the synchronizers ``u_sync_request`` and ``u_sync_taken``
     - beside the outbound FIFO on ``clk_sc`` leaves, and on the nearest free ``clk_core`` sink

In run 045 the flow's synthesis of the mended patch gave 797 gates in the cones of 56 new and 16 changed registers (700 and 12 before the cone rule of commit 7313e21, which missed four changed registers): the classification by decode outcome takes about 54 gates a decoder (about 430 in all), the give-back and the read path about 200 and the count and flags about 100.

The flow synthesizes the whole design for area, and each decoder's classification came out 8 to 10 gates deep. The ECO step maps such cones again for delay (``flow/eco_cones.py``, section Delay remapping): the D cones of new and changed registers that read the same cut leaves, at most 10 of them, and are six or more gates deep as synthesized go to Yosys and ABC as one truth table over those leaves, with the slow corner's Liberty and the flow's list of cells not to use. The mapped gates replace the copied ones only where they are fewer levels deep, and each mapping is simulated over every leaf pattern against the cone it replaces before it is used (a mapping that differs stops the step). On the syntheses of run 047 the classification of each decoder goes to five levels in 40 to 47 gates, and decoder 7's takes 1.85 ns from its syndrome to the class register (slow corner, 12 fF on each net, inputs driven by ``buf_1``) against 2.39 ns as synthesized. Sign-off's equivalence check proves the patched layout against the patched RTL.

Cell count
~~~~~~~~~~

The budget is 300 added and moved cells. Resized cells are counted apart (``cells_resized``). The mended patch misses it by its own logic: in run 047 the ECO step added 858 cells before any repair (707 gates, 56 flops, 22 ties and 73 fanout buffers on existing nets past 8 loads; the delay mapping reads some syndrome bits more often than the area mapping, which put more of them past 8 loads), and sign-off counted 1,285 added and moved cells after the closure rounds of ``make eco2``, against 278 for release 1.2's patch in run 041. The rest of this section and its table are release 1.2's patch. Run 040 used 281 with four group registers. Before building the class registers we counted from that figure: the four group flops and their four ties go, and so does the OR ahead of them, which reappears after the class registers with about the same gates. Sixteen class flops come in. With one tie per flop, as in run 040, that is 12 + 12 = 24 cells more, 305 in all. A tie may drive up to eight ``RESET_B`` pins under the kit's fanout limit, so the script now shares a tie among new flops of one unit within 40 um of each other, which gave an estimate of about 290. With area recovery, since run 043, a new flop takes no sink inside a fence, since the legalizer had moved flops placed at select fence sinks up to 50 um after their ties were shared (a tie then stood 95.9 um from a pin). No clock load cell is removed: the new flops join leaves with free sinks, which count the load cells as sinks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cells
     - run 040 (group registers)
     - run 041 (class registers)
     - change
   * - gates of the new and changed cones
     - 237
     - 225
     - -12
   * - flops
     - 15
     - 27
     - +12
   * - ``tiehi`` on ``RESET_B``
     - 15
     - 12
     - -3
   * - fanout buffers on existing nets past 8 loads
     - 8
     - 14
     - +6
   * - added
     - 275
     - 278
     - +3
   * - start cells resized and moved by legalization
     - 6
     - 2
     - -4
   * - total against 300
     - 281
     - 280
     - -1

Synthesis maps the OR over the eight class registers with fewer gates than the two OR trees ahead of the group registers. The sizing step resized 5 start cells in run 041 (14 in run 040), and 2 of them moved. Eleven of the 14 fanout buffers carry scan enables, since each new flop takes the ``scan_en`` net of its chain neighbour and most of those nets already had 8 loads. 58 gates of the old cones were removed (57 in run 040).

Loads on buffer trees and the ECO route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With area recovery (``AREA_RECOVERY = 1``) the base plans a buffer tree for every net over eight loads, so a net that the cones name is often only the root of a tree whose driver stands far from the new gates. A new load in an enclosed area (a data channel, the corridor or the open spine) where its net's root has no pin of its own joins the nearest net of that tree with a pin in the same area and a free slot under the kit's fanout limit. The tree's buffers do not invert, so the gate sees the same value a few buffers later, and equivalence with the patched RTL still holds. On the base of run 042 the core clear (``_14320_``) is driven from the corridor below SRAM B3, and the two new ``a21oi`` gates in the spine beside channel 3 that take it joined two of its tree nets 75 and 87 um away.

With area recovery the incremental global route of the ECO makes every touched net again under its own name while the router listens, as it did before only for nets without a route. A net that kept its old guides and gained pins before the router started got guides without the new pins: on the run 042 base, 178 new pins of ECO 2 lay outside their nets' guides, and the detailed router's own path for the core clear crossed SRAM B3 on Metal4 into 85 to 102 shorts with its supplies, which the clean-up passes made worse. With the nets made again every pin lay inside its guides, and the same ECO routed without a violation. The closure rounds and the antenna step of the base keep the old way, which their routes have not shown to fail.

With area recovery the functional ECOs release their don't-touch cells (the spares) while they finish and hold them again after, since making a touched net again moves every pin of it, a spare's too.

Closure after the route
~~~~~~~~~~~~~~~~~~~~~~~

The ECO step sizes the patch on the first revision's extraction before it routes, but the routed patch still misses the period, and its new wires couple onto nets of the first revision that they pass (on the base of run 042c a staging fan-out into ``u_xbar.egress_data[19]`` went from +0.046 to -0.011 ns with none of its own nets touched). ``make eco2`` therefore runs the base's closure rounds (``flow/closure.tcl``) on the ECO step's routed database and its extraction, each routing again only the nets that it changed (``eco.mk``, ``ECO2_REPAIRS``):

- one sizing round, which buffers the nets over the electrical limits and sizes cells on failing paths, without pin swaps;
- five rounds that put a ``buf_4`` after each gate of one drive whose output slew is 0.75 ns or more on any of up to 100 paths through distinct pins to each endpoint within 0.4 ns of failing, and then size. Decoder 7's class registers are reached over many syndrome inputs, each from an ``o21ai_1`` or ``mux2_1`` of the first revision into 50 to 120 fF, and one path an endpoint left the others for later rounds. The margin is twice the base's, since the rounds time the nets that they change on the placement estimate, which read 0.26 to 0.40 ns better than the routed extraction on those paths.

A round that stops the tool is listed in the ECO's ``5_6_eco2_rounds.txt`` and not kept, and the rounds end there, since the same round on the same start stops in the same place; any other failure stops ``make``. The sizing rounds after a round that added buffers stopped the tool in the global router's callback (signal 11) in two of three trials, so no sizing round follows a buffer round.

After each round that finishes, ``flow/round_slack.tcl`` reads the worst setup and hold slack on the round's own extraction at sign-off's capacitance scale, as the next round reads its start (on round 6 of run 046 it gave -0.64 ns where sign-off read -0.643 ns, and on round 8 of run 047 +0.021 ns, as sign-off did). The rounds end at the first one with at least 0.03 ns of setup slack and hold met (``ECO2_MET_SLACK``), and each round's line in ``5_6_eco2_rounds.txt`` gives its reading.

Last, an electrical round gives the next drive to each driver over a slew or load limit on the last round's extraction at sign-off's scale and routes its nets again. It does not size for setup. The buffers of the rounds count as added cells, and a start cell that a round resizes counts apart (``cells_resized``) unless the legalizer moves it.

From before the ECO step's first legalization to the electrical round, every clock buffer, inverter, clock gate and clock load cell is ``FIRM``, which the legalizer neither moves nor frees when it makes room around a cell that does not fit. The electrical round sets them back to ``PLACED`` from the list that the ECO step wrote, and lists any that a round left in another status. Where the legalizer leaves two cells overlapping (``DPL-0033``), ``eco_legalize`` in ``flow/eco.tcl`` frees both for its next try unless one is a held clock cell (``FIRM``, with a clock input and outputs on clock nets or none), which keeps its hold; a cell that overlaps a held clock cell first steps off it, to the side nearer its own centre. Other ``FIRM`` cells, such as the base's capture multiplexers, which the rounds may size up over their neighbours, are freed like any other. Four clock gates of ``u_table_a.u_cg_readback`` stand ``PLACED`` after the ECO step of run 047, cause not found, and the electrical round lists them.

Clock leaves and scan
~~~~~~~~~~~~~~~~~~~~~

Every new flop is an ``sg13g2_sdfrbpq_1`` with ``RESET_B`` tied high, like the other synchronously cleared flops. The script joins each to the nearest ``clk_core`` register leaf with fewer than 8 sinks whose buffer is larger than ``buf_1`` where the area recovery is on (since run 043, where a ``buf_1`` leaf sized to its own sinks took two new flops to 0.287 ns of slew at the slow corner), moves it to that leaf's sinks and stitches it into a chain between two neighbours, with ``SCE`` on the ``scan_en`` net of the flop before it. The seven ``clk_core`` chains are filled to within one flop of each other. In run 041:

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - flops
     - leaves
     - sinks after
     - scan chains
   * - class registers of pair 0 (4)
     - ``clknet_4_8_0`` and ``clknet_4_15_0_clk_core_spine_channel0_regs``
     - 5 to 6
     - 0
   * - class registers of pair 1 (4)
     - ``clknet_4_1__leaf`` and ``clknet_4_11__leaf_clk_core_spine_channel1_regs``
     - 6 to 7
     - 1, 6
   * - class registers of pair 2 (4)
     - ``clknet_4_0__leaf`` and ``clknet_4_9__leaf_clk_core_spine_channel2_regs``
     - 6 to 7
     - 3, 6
   * - class registers of pair 3 (4)
     - ``clknet_4_2__leaf`` and ``clknet_4_13__leaf_clk_core_spine_channel3_regs``
     - 5 to 7
     - 4, 5
   * - ``set_q``
     - ``clknet_leaf_30_clk_core_east1``
     - 7
     - 1
   * - ``CORRECTED``, ``ERRORS`` (10)
     - ``clknet_leaf_7``, ``8`` and ``9_clk_core_east1``, ``clknet_4_7__leaf_clk_core_spine_channel2_regs``, ``clknet_4_0__leaf`` and ``clknet_4_2__leaf_clk_core_spine_channel3_regs``
     - 5 to 8
     - 2, 3, 4, 5, 6

Each class register stands 45 to 103 um from the farthest syndrome driver of its decoder. The chains went from 426, 426, 426, 426, 425, 425 and 425 flops to 430, 430, 430, 429, 429, 429 and 429. The longest new stitch is 431 um (``u_errors.corrected[3]`` after ``u_cfg.mode_next[10]``), on a shift path at 25 MHz. With the mended patch of run 045 the 56 new flops took the seven ``clk_core`` chains from 426 (four) and 425 (three) to 433 flops each and the ``clk_sc`` chain from 115 to 119. The class registers took the same leaves as in run 041, and the longest new stitch was 582 um (``u_cfg.answer_q[9]``). The asynchronous answer mark ``u_cfg.u_fifo_out.out_marked`` keeps its reset on ``sc_rst_n``, and ``u_sync_request``, whose areas hold no ``clk_sc`` leaf, took the nearest free sink.

RTL change
~~~~~~~~~~

- ``table_ecc.sv``: classification of each syndrome by decode outcome (a syndrome that equals one of the 32 data columns or has one bit set is a single error, any other nonzero syndrome an uncorrectable error) and the sixteen class registers as new outputs.
- New ``table_errors.sv``: ``set_q``, the OR over the class registers, the flags and the saturating count, with clear on read and ``core_clear``, in that order of priority (clear, then event over read clear). A give-back sets the returned flags again and adds the returned count, stopping at 255.
- ``frame_ctrl.sv``: two new outputs, the voted ECC set and the valid of the word one cycle ahead (``voted_last_slot ? voted_running : voted_read_valid``), and a give-back input that sets ``STATUS`` bit 1 again.
- ``cfg.sv``: ``REG_ERRORS`` and ``REG_CORRECTED``, two cases in ``register_value``, the read range raised to 0x07, strobes ``errors_read`` and ``corrected_read`` built like ``status_read``, and the two registers as inputs. The write range stays at 0x01 and 0x02. A read of ``STATUS``, ``ERRORS`` or ``CORRECTED`` loads ``held``, ``held_register`` and ``held_value`` and marks the last byte of its answer. ``held`` falls when the mark is taken (``u_sync_taken``) or when the configuration path's reset is released, and a release with ``held`` still high gives the value back. A clearing read waits in the parser while ``held`` or the taken flag is high.
- ``cfg_fifo_out.sv``: a mark bit beside each entry and on the output byte, and a taken flag on ``clk_sc``, set when the marked byte is taken and held until ``held`` falls, seen through ``u_sync_request``. The flag has no reset, so a take just before ``rst_sc_n`` still reaches ``clk_core``.
- ``foix_elx.sv``: the new instance and its wiring.

The new registers take their netlist names from the RTL (``u_ecc.class_single[0]$_DFF_P_``, after the output ``class_single`` of ``table_ecc``, and ``u_errors.corrected[7]$_SDFFE_PP0P_``), so that the equivalence check pairs them by name.

Hazards
~~~~~~~

- Each syndrome net gains one input and up to about 100 um of wire, outside a full fence, on paths that already miss setup in the base. That can cost 0.1 to 0.2 ns on an ``inv_1`` driver. Where a decoder keeps less margin than that after the base is closed, the driver is resized to ``inv_2``, up to 64 cells, which still keeps the ECO under 300.
- The class registers must sit within about 200 um of their decoders, since the classification already takes most of what the decoder leaves of the cycle. The script places a new register whose cone reads only existing nets at the mean place of those nets' drivers, ahead of the leaf search, so each class register starts at its own decoder's syndrome drivers.
- The cones come from synthesis with the smallest drives, and the read-back cones drive wires from the spine to the configuration unit. The script legalizes the new cells first, then sizes them, and the combinational drivers of the nets that gained loads, on the first revision's extraction with every other cell and net held (run 039: the read-back went from -2.11 ns to off the failing list). The legalizer moves the start cells that the sizing step enlarges, 10 in run 039, 6 in run 040 and 2 in run 041, and these count against the budget. Resizes count as ``cells_resized``, outside the budget of added and moved cells. The class registers' cones are gates of one drive (``xnor2_1``) and cannot be sized, which is why they end at a register beside the decoder.
- The class registers have no clear, like the group registers that they replace. They load every edge, so what they hold is at most one word old.
- The new state is not triplicated. It never steers the mapping, and its inputs (set and valid) come from voted nets, so an upset in one controller copy cannot reach it. An upset of a count flop shifts the count until the next read, and an upset of a flag flop reports a false double error. Triplication would need about 30 more flops on leaves that have no room.
- The count and flags run on ``clk_core``, and a read answer crosses to ``clk_sc`` in the existing outbound FIFO. The give-back adds one handshake: ``held`` crosses to ``clk_sc`` through ``u_sync_request`` and the taken flag comes back through ``u_sync_taken``, each a flop output that changes only after the other side has seen its last change. Both are declared as synchronizer crossings of the second revision's sign-off configuration. Neither synchronizer has a reset, so that ``rst_sc_n`` cannot lose a take that it races.
- The clear is ``core_clear``, so ``rst_core_n`` clears and ``rst_sc_n`` alone keeps. The egress register clears at once on ``rst_core_n`` while the counter clears up to three edges later, so words in between may still count, and the clear then removes them.
- A register read clears in the edge that judges it, before its answer has left. When a reset of the configuration path then drops the answer, the returned flags and count are given back at the reset's release in ``clk_core`` (Foix-ELX interface, section Table error flags). A read of ``STATUS``, ``ERRORS`` or ``CORRECTED`` waits until the answer of the previous one has been taken or dropped, so there is never more than one read to give back.
- After a commit the first read of the new set can coincide with the read of ``ERRORS``, which is why each error is tagged with ``set_q`` of its own word and not with the set at the time of the register read.

Open questions
--------------

- Should ``rst_core_n`` keep the flags and count? We clear them, because the set roles restart with set A after that reset.
- Does the chain balance limit of one flop apply to the ECO revision? The script keeps it (run 041: 430 to 429 flops).
- Should the count and flags be triplicated for the radiation test, at the cost of moving registers that today have no free clock sinks?
