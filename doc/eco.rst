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

Arrival times are at the worst syndrome bit of each decoder, at the slow corner with the routed parasitics, and include about 2.5 ns of launch clock latency. The corrected path spends about 1.8 ns after the syndrome, and the classification below about 1.0 to 1.2 ns, so a tap register within about 200 um of its decoders is no worse than the decoder's own path.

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
     - each decoder's syndrome is classed (odd weight, nonzero even weight), ORed over a group of four decoders and registered as ``single_q`` and ``double_q`` of that group. ``voted[0]`` is registered as ``set_q``.
   * - ``w+1``
     - the count and the flags load from the group registers, ``set_q`` and the valid of word ``w``, with the clears of a register read in the same edge
   * - ``w+2``
     - word ``w`` leaves on the egress ports

Every error is recorded one edge before its word leaves, so a read judged at edge ``R`` returns all words that left up to edge ``R`` and never a word that has not left.

New logic in gates
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - part
     - cells
     - where
   * - weight classification, 8 decoders (7 XOR, 2 NOR4, 1 AOI each)
     - 80
     - beside each decoder pair, outside its fence
   * - OR over two groups of four decoders
     - 8
     - with the group registers
   * - group registers (2 groups x 2) and ``set_q``
     - 5 flops
     - pairs 0 and 1 on leaf 7, pairs 2 and 3 on leaf 4, ``set_q`` on leaf 37
   * - valid select, set split, flag update
     - 10
     - south spine
   * - ``CORRECTED`` (8 flops), incrementer, stop at 255, clear on read
     - 43
     - south spine, beside ``answer_value``
   * - ``ERRORS`` (2 flops)
     - 2
     - south spine
   * - read path in ``u_cfg`` (two cases in the read multiplexer, address decode, range limit 0x07, two read strobes)
     - 25
     - beside ``answer_value``
   * - buffers on the group and valid nets (up to 900 um), hold cells
     - 20
     -
   * - clock load cells removed
     - 3
     - leaves 7, 4 and 51
   * - total
     - about 200
     - 15 flops

The standalone mapping of the classification, registers, count and flags gave 151 cells with 13 flops. The plan's estimate was about 170.

An exact classification by the decode outcome (a single error only when the syndrome is a column or has one bit set) maps to 42 cells per decoder against 10, and the ECO to 413 cells before the read path. It does not fit in 300 cells, so the interface classes by syndrome weight and says so.

Clock leaves and scan
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - flops
     - leaf
     - sinks after
     - scan chain
   * - group of pairs 0 and 1 (2)
     - ``clknet_leaf_7_clk_core_spine_regs``, replacing ``clkload11``
     - 8
     - 1
   * - group of pairs 2 and 3 (2)
     - ``clknet_leaf_4_clk_core_spine_regs``
     - 5
     - 2
   * - ``set_q`` (1)
     - ``clknet_leaf_37_clk_core_spine_regs``
     - 5
     - 2
   * - ``CORRECTED``, ``ERRORS`` (10)
     - 5 on ``clknet_leaf_51_clk_core_spine_regs`` (replacing ``clkload8``), 5 on ``clknet_leaf_0_clk_core_east_regs``
     - 8 and 8
     - 5 and 6

Every new flop is an ``sg13g2_sdfrbpq_1`` with ``RESET_B`` tied high, like the other synchronously cleared flops. Each is stitched into the chain that passes its leaf, between two neighbours (for example chain 1 between ``u_ecc.corrected_select[35]`` and ``[33]``, chain 5 after ``u_cfg.first_byte[0]``), with ``SCE`` on the ``scan_en`` net. The chains are now 426, 426, 426, 426, 425, 425 and 425 long and would become 426, 428, 429, 426, 425, 430 and 430. The stitching check of the flow allows a difference of one, so either the ECO revision gets its own limit or some flops go to more distant chains.

RTL change
~~~~~~~~~~

- ``table_ecc.sv``: weight classification of each syndrome, OR over decoders 0 to 3 and 4 to 7, and the four group registers as new outputs.
- New ``table_errors.sv``: ``set_q``, the flags and the saturating count, with clear on read and ``core_clear``, in that order of priority (clear, then event over read clear).
- ``frame_ctrl.sv``: two new outputs, the voted ECC set and the valid of the word one cycle ahead (``voted_last_slot ? voted_running : voted_read_valid``).
- ``cfg.sv``: ``REG_ERRORS`` and ``REG_CORRECTED``, two cases in ``register_value``, the read range raised to 0x07, strobes ``errors_read`` and ``corrected_read`` built like ``status_read``, and the two registers as inputs. The write range stays at 0x01 and 0x02.
- ``foix_elx.sv``: the new instance and its wiring.

The new registers keep the RTL names in the netlist (``u_ecc.group_single_q[0]``, ``u_errors.corrected[7]`` and so on), so that the equivalence check pairs them by name.

Hazards
~~~~~~~

- Each syndrome net gains one input and up to about 100 um of wire, outside a full fence, on paths that already miss setup in the base. That can cost 0.1 to 0.2 ns on an ``inv_1`` driver. Where a decoder keeps less margin than that after the base is closed, the driver is resized to ``inv_2``, up to 64 cells, which still keeps the ECO under 300.
- The group registers must sit within about 200 um of their decoders. Further away, the classification path becomes worse than the decoder's own path.
- The cones come from synthesis with the smallest drives, and the read-back cones drive wires from the spine to the configuration unit. The script legalizes the new cells first, then sizes them, and the combinational drivers of the nets that gained loads, on the first revision's extraction with every other cell and net held (run 039: the read-back went from -2.11 ns to off the failing list). The legalizer moves the start cells that the sizing step enlarges, 10 in run 039 and 6 in run 040, and these count against the budget. Resizes count as ``cells_resized``, outside the budget of added and moved cells. The group registers' cones are gates of one drive (``xnor2_1``) and cannot be sized: they stay the worst paths of the second revision (review row E1).
- The new state is not triplicated. It never steers the mapping, and its inputs (set and valid) come from voted nets, so an upset in one controller copy cannot reach it. An upset of a count flop shifts the count until the next read, and an upset of a flag flop reports a false double error. Triplication would need about 30 more flops on leaves that have no room.
- The count and flags run on ``clk_core``, and a read answer crosses to ``clk_sc`` in the existing outbound FIFO, so there is no new crossing and no new synchronizer.
- The clear is ``core_clear``, so ``rst_core_n`` clears and ``rst_sc_n`` alone keeps. The egress register clears at once on ``rst_core_n`` while the counter clears up to three edges later, so words in between may still count, and the clear then removes them.
- A register read clears in the edge that judges it, before its answer has left. A reset of the configuration path after that edge drops the answer and the value is lost, as for ``STATUS`` bits 0 and 1.
- After a commit the first read of the new set can coincide with the read of ``ERRORS``, which is why each error is tagged with ``set_q`` of its own word and not with the set at the time of the register read.

Open questions
--------------

- Does the customer accept classification by syndrome weight, under which a triple error with an odd syndrome that matches no column counts as corrected? The exact classification needs about 413 cells.
- Should ``rst_core_n`` keep the flags and count? We clear them, because the set roles restart with set A after that reset.
- Should a read whose answer is lost to a reset keep its values? That needs the clear to wait for the answer to leave, a change of the parser.
- Does the chain balance limit of one flop apply to the ECO revision?
- Both ECOs inherit a base that misses setup on the decoder and set select paths. The plan's two free slots per spine leaf and the pool of spare gates are not in the frozen database, so the leaves above are all the room there is.
- Should the count and flags be triplicated for the radiation test, at the cost of moving registers that today have no free clock sinks?
