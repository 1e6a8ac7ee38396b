Design review
=============

The plan was checked before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Every fault below comes with the case that fails, and each was fixed in the plan or settled in the Foix-ELX interface. Rows R1 to R13 are from the first reading and rows C1 to C5 from a second reading of the fixed plan.

The last column names what covers each case, either a testbench run by its ``+test`` name or a check of the flow. It says what covers the case, not what a run gave.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Read-back of the standby set had no way out of its channel. With set A active, a read-back of macro 1 of set B returned A's word, or flipped the set multiplexer and mapped a frame partly from each set.
     - high
     - A byte multiplexer on the standby capture registers of each channel and an 8-bit read-back bus to the parser.
     - testbench run ``ecc``, every standby macro read back during full traffic with egress checked in the same run
   * - R2
     - A configuration access could reach the old active set before its last table read. At ``SLOTS`` = 8, a read-back queued behind a commit taken at edge -7 addressed the old set at edge -3, where its single port must read word 6 of frame F-1.
     - high
     - Configuration accesses are steered by the registered set select at the table address. The parser holds from the commit until that select has changed and then answers the commit.
     - testbench run ``commits``, a read-back and a write right behind a commit at every slot of the frame
   * - R3
     - A reset of one domain alone left the parser in mid-packet. After ``rst_sc_n`` during a table write the parser completed the word from the next packet with valid check bytes, and after ``rst_core_n`` it took a data byte for a header.
     - high
     - The FIFOs, parser and answer serializer are reset by either reset. Packets and answers carry a last flag. After a reset the parser discards up to the next last byte and sets reset seen.
     - testbench runs ``reset_core`` and ``reset_sc``, each reset at every byte of a write, a read-back and a commit, then a packet in the first cycle after the reset
   * - R4
     - The set select after the voter had one copy. One upset there read the standby set until the next commit, or mapped one word of a frame from the other set.
     - high
     - The delay flops for the set select and mapping are triplicated, voted at each point of use and compared for the disagreement flag.
     - every testbench run checks that ``STATUS`` bit 1 reads zero. Netlist check that three copies of each controller and delay register remain after synthesis.
   * - R5
     - A core reset alone changed which set is standby without the host knowing. B active, mapping 2 loaded into A, commit 2 sent, then ``rst_core_n``. The controller restarts with A active and the resent commit activates the stale mapping 2 of B.
     - high
     - ``STATUS`` gives the voted active set and mapping and a reset-seen bit cleared on read. The host reads it after a lost answer.
     - testbench run ``reset_core``, this sequence with recovery through ``STATUS`` and egress checked
   * - R6
     - An asynchronous reset near a write edge could corrupt a stored word. ``rst_core_n`` falling 0.3 ns before a standby macro samples a write moves ``A_WEN``, ``A_ADDR`` and ``A_BM`` inside their setup and hold windows.
     - medium
     - The registers that drive SRAM inputs have no asynchronous reset. The write and memory enables are cleared synchronously.
     - netlist check in CI that every register driving an SRAM input has its reset pin tied off. Testbench runs ``reset_core``, ``reset_sc`` and ``reset_mix`` read the tables back unchanged.
   * - R7
     - ``egress_frame`` taken from the voted counter mislabelled frames. The counter steps at the ingress boundary of F+1 while words of F are still leaving, so F is labelled F+1 and the first ECO would swap at 1 mod 4.
     - medium
     - The two low bits are latched when the staging read register loads the frame.
     - testbench runs ``workload`` and ``commits``, every word's frame number checked against the model
   * - R8
     - Gating every downlink stage on its valid repeated the last frame. With ``downlink_in_valid`` high for one cycle, the gated valid flops kept their 1 and ``downlink_out_valid`` stayed high.
     - medium
     - Only the 80 data flops of a stage are gated. The valid flops are clocked in every cycle.
     - testbench run ``downlink``, single and back-to-back valids, exact delay and valid low afterwards
   * - R9
     - The cell target cannot be reached through ``SLOTS``, which only lowers the count. The estimate at 8 is about 20,000 logic cells, 26,000 with ties, buffers, hold cells and the tree.
     - medium
     - ``SLOTS`` stays 8 unless the first synthesis exceeds 30,000 cells. The planned size is corrected to the first synthesis count, and no logic is added to reach a size.
     - run record of the first synthesis, planned against measured cells in the README
   * - R10
     - The 45% outline at 1.6:1 could come out narrower than two macros and the spine, which it reaches only above a certain cell area, before scan is counted.
     - medium
     - The outline comes from the scan-inserted area. The core is at least two macros, a 150 um spine and the margins wide, and if 45% at 1.6:1 is narrower it keeps the area and moves toward 1.7:1.
     - floorplan check in CI (macros inside the core, spine width, utilization)
   * - R11
     - A 120 um spine was short of vertical tracks. Beside pair 0 about 258 wires cross vertically against about 300 usable tracks on Metal2 and Metal4.
     - medium
     - The spine takes the full gap between the data column and the check pair, at least 150 um.
     - trial global route run record, overflow and congestion map of the spine
   * - R12
     - The second ECO fits in 300 cells only if the syndromes survive synthesis. Flat mapping folds them into the correction, and rebuilding eight syndromes takes about 768 XOR2.
     - medium
     - Each (40,32) decoder is its own kept module with its syndrome as an output port.
     - netlist check that the eight syndrome buses exist after synthesis and after placement
   * - R13
     - Flat synthesis would share the next-state logic of the three controller copies, which compute from the same voted inputs, so one transient would reach all three.
     - medium
     - Each copy is under ``keep_hierarchy``.
     - netlist check for three disjoint next-state cones
   * - C1
     - An asynchronous reset in one domain could corrupt a table write or a commit. The parser flops cleared at different times while the SRAM input registers kept running, so a half-formed write or commit could be issued.
     - high
     - The assertion of either reset is synchronized into ``clk_core`` and used as a synchronous clear of the parser, table-write and commit registers.
     - testbench runs ``reset_core``, ``reset_sc`` and ``reset_mix``, a reset asserted in each cycle of a table write and of a commit, tables read back afterwards
   * - C2
     - The plan contradicted itself on what ``rst_core_n`` alone does. One place kept the controller and the active modes, another cleared them.
     - medium
     - Settled in the interface. ``rst_core_n`` clears the controller, the modes, the frame counter and the egress, and keeps the tables. ``rst_sc_n`` alone keeps all of these.
     - testbench runs ``reset_core`` and ``reset_sc``, state and traffic checked against the Resets section of the interface
   * - C3
     - The first complete packet after every reset was accepted and lost without an answer, so a host waiting for it would stall.
     - high
     - The discarded bytes are answered with one byte of ``0x0D``.
     - testbench runs ``reset_core``, ``reset_sc`` and ``reset_mix``, a packet in the first cycle after the reset answered ``0x0D`` and followed by a ``STATUS`` read
   * - C4
     - A commit could overwrite a read-back word still being sent. With ``cfg_out_ready`` low the answer waited on the capture registers while a following commit swapped the sets.
     - medium
     - The parser starts a packet only after the last byte of the previous answer is in the outbound FIFO.
     - testbench run ``commits``, a read-back with ``cfg_out_ready`` held low followed by a commit
   * - C5
     - The second ECO's double-error flag and corrected count were set by unwritten SRAM before the first commit.
     - medium
     - Only reads of words sent with ``egress_valid`` high set the flag or count. Registers ``0x06`` and ``0x07`` clear on read.
     - testbench run ``ecc`` of the second revision, starting from random SRAM contents (to be written with the ECO)

Two smaller points were kept in the plan without a row. The SRAM inputs hold for up to 1.05 ns at the slow corner, so the write and address nets get delay cells, which the hold check at the slow and fast corners covers. The check bytes travel up to 1,430 um to the decoders, and the capture-to-select budget now counts that wire.

Second revision
---------------

We read the two ECOs of the second revision (Foix-ELX interface, section Second revision, and the design in Second revision ECOs) in the same way, checking them against the RTL, the netlist and the routed database of run 020. Rows E1 to E5 are the faults we found then. Their fix columns say how each was settled and in which run.

The swap rule held in every case we worked. We put a commit at each slot of frames 0 to 3, sent two commits back to back, left a commit pending across ``rst_core_n`` and across ``rst_sc_n`` alone, and flipped one copy's frame bits just before the rule is tested. Every copy tests the voted frame, so the three copies take together, and ``egress_frame`` of the first frame of a new set is 0. In the netlist ``_135_`` is ``~_026_ & _016_``, so the new ``nand3`` and a ``nor2`` give the rule. The table and ECC set selects load the voted active set at fixed slots, follow the later take and split no frame. The pipeline, the clear priority, the set tag and the valid term of the second ECO also held when worked cycle by cycle through the base RTL. These cases go into two new bench runs, ``+test=eco1_swap`` and ``+test=eco2_errors``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The group registers of the error classes miss setup at the slow corner. The design takes the corrected path as about 1.8 ns after the syndrome, but that holds for ``u_dec4`` alone. The other decoders spend 0.75 to 1.20 ns there, so the time from the worst syndrome bit to the required time of the decoder's own endpoint is 0.22 ns (``u_dec5``), 0.36 (``u_dec4``), 0.62 (``u_dec0``), 0.65 (``u_dec1``), 0.70 (``u_dec3``, ``u_dec7``), 0.81 (``u_dec2``) and 1.01 ns (``u_dec6``). By the design's own figure the classification alone takes 1.0 to 1.2 ns, so the new endpoints miss by up to 1.0 ns before the group OR and its wire are counted, which is worse than the decoder's own path for six of the eight decoders. Each syndrome bit also gains two loads (an XOR and a NOR4), not one. These figures come from the flow's extraction, which reads this database 0.67 ns better than sign-off (-1.68 against -2.351 ns).
     - high
     - Closed in run 041. The first fix (faster syndromes through the base's closure, then sizing the patch) left -0.668 ns in run 039 and -0.523 ns in run 040 on the four group registers. Run 041 registers each decoder's two classes beside it (16 class registers) and takes the OR over the decoders into the next cycle, ahead of the count and flags, so only the classification follows the syndrome. The worst class register has +0.278 ns in the flow's extraction (``class_double[2]``), and every decoder's own paths keep at least +0.15 ns.
     - sign-off slack group on the patched database of the second revision (run 041: SIGNOFF PASS, setup +0.131 ns on a base path)
   * - E2
     - The group register of pairs 2 and 3 on ``clknet_leaf_4_clk_core_spine_regs`` is beyond the design's own 200 um limit for ``u_dec7``. Its syndrome drivers lie at y 283 to 393 um, and seven of the eight are 216 to 291 um from the leaf's sinks (x 876 to 938, y 552 to 575 um). ``u_dec7`` has only 0.70 ns from its syndrome to the required time.
     - medium
     - Closed in run 041. Each class register is placed at its decoder's syndrome drivers before the leaf search and joins the nearest register leaf with a free sink, 45 to 103 um from the farthest syndrome driver. Pair 3's registers sit on ``clk_core_spine_channel3_regs`` leaves.
     - as E1, and the distances in the run record of run 041
   * - E3
     - Classing by syndrome weight counts an uncorrected read as corrected. A raw write that flips data bits 0, 1 and 4 of code word 0 gives syndrome ``0x1f`` (``07 ^ 0b ^ 13``), of weight 5. The decoder matches no column and egress bit 0 takes its bit from a select with three wrong bits, yet ``CORRECTED`` goes up and no ``ERRORS`` flag is set. The requirement asks for a count of reads with a corrected error.
     - medium
     - Classing by decode outcome (Foix-ELX interface, section Table error flags). A syndrome that equals a column or has one bit set is a single error, and any other nonzero syndrome is an uncorrectable error, which sets the double-error flag of its set. This triple error therefore sets the flag of its set and is not counted.
     - bench run ``+test=eco2_uncorrectable``, this triple error raw-written and the flag and count checked. The give-back of a read whose answer a reset drops is covered by bench run ``+test=eco2_lost_read``.
   * - E4
     - The cell count of the second ECO is short. Each synchronously cleared flop of the database has its own ``tiehi`` on ``RESET_B`` (2,207 ties, none shared), so the 15 new flops add 15 cells that the table leaves out. The table also removes three clock load cells, while the leaf table keeps ``clkload5`` on leaf 4. The recount is about 211 cells, and 275 with the 64 ``inv_2`` resizes, which sit inside decoder fences that are 94 to 96% full, so their neighbours move and count too. That leaves at most about 25 cells for the repair of E1.
     - low
     - Made. The cell table of the ECO design counts ties, fanout buffers and moved start cells. No clock load cell is removed. Run 041 shares a tie among new flops within 40 um (12 ties for 27 flops) and counts 278 added and 2 moved, 280 of 300.
     - the sign-off goal ``eco2_cells`` (``cells_added + cells_moved`` at most 300) and the frozen check of the second revision
   * - E5
     - The stitching in the ECO design leaves chains of 426, 428, 429, 426, 425, 430 and 430 flops. The plan balances the chains and the flow stitches them to within one flop, and the design leaves the choice open.
     - low
     - Made. The ECO script fills each ``clk_core`` chain to a quota, so that the chains end within one flop of each other (run 041: 430, 430, 430, 429, 429, 429 and 429 with 27 new flops), and sign-off times every new stitch for hold in ``shift``.
     - scan shift simulation of the patched netlist with its chain file (``make scan_sim_eco2``), sign-off slack group in ``shift``

Class registers of the second ECO
---------------------------------

Before the class registers of run 041 went into the RTL patch, the change was read against the requirements, the plan, the interface and the ECO design in a review held apart from its design, hunting faults at limits, errors and mode changes. The review found no fault in the RTL. A proof over the old and new ``table_ecc`` and ``table_errors`` (abc pdr, unbounded, with covers reached) shows that ``corrected_select``, ``set_differ``, ``ERRORS`` and ``CORRECTED`` change at the same edges in both, and the twelve bench runs give identical traces of the ports and of both registers at every ``clk_core`` edge. The cases worked without a fault were a reset of either domain with errors in the class registers, ``core_clear`` one edge before, at and after the class register edge, a read in the cycle the OR lands, saturation with a read in the same edge, a commit between the class registers and the count, and scan shift with the new chain lengths. Rows E6 to E11 are gaps in what checks the new stage, where a wrong version still passed every bench run of the time, and stale text. The variants of the RTL named below were made in copies for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E6
     - No run checked the set tag of the first or last word of a set. With ``set_q`` one edge late, a double error in word 0 of the first frame of set B is recorded against set A and ``ERRORS`` reads ``0x03`` where ``0x02`` is due. That variant passed all twelve runs, because ``eco2_errors`` puts its double errors on random words and caught it at seed 15 only.
     - medium
     - A double error in word 0 only, then in the last word only, of a mapping committed in each direction, with ``ERRORS`` read exactly. The error registers' rules as a property (``tests/formal/eco2_errors_props.sv``), proved by ``make check_eco2_props``.
     - bench run ``+test=eco2_errors`` (the limit cases at its end); the variant fails it at seed 14. The property fails the variant too (``tests/cases/table_errors_set_late.patch``, run by ``make check_eco2_props`` in CI)
   * - E7
     - The valid select ``voted_last_slot ? voted_running : voted_read_valid`` was never exercised. It differs from ``voted_read_valid`` only in the last slot before the first frame after the first commit that follows ``rst_core_n``. With plain ``voted_read_valid``, a single error in word 0 of that commit gives ``CORRECTED`` 11 where 12 corrected words were sent.
     - low
     - A single error in word 0 only, committed first after ``rst_core_n``, with an exact read of ``CORRECTED``. A property that the valid taken at an edge equals the voted read valid after it (``tests/formal/eco2_valid_props.sv``).
     - bench run ``+test=eco2_errors``; the variant fails it at seed 14 (``CORRECTED reads 11, expected 12``). The property, in ``make check_eco2_props``
   * - E8
     - Keeping a double error recorded at the edge of an ``ERRORS`` read was not checked in effect. With the read clear taking priority, every run passed, since the error recurs in the next frame and sets the flag again.
     - low
     - The rule as a property on ``table_errors``. A port-level bench can only sweep for that edge.
     - ``make check_eco2_props`` (a variant with the read clear first fails it)
   * - E9
     - No run asserted ``rst_core_n`` while errors sat in the class registers. Worked through the RTL the case holds: the count and flags clear at the synchronized clear, and ``read_valid_next`` stays low until the next commit's first frame.
     - low
     - ``rst_core_n`` at a random slot while every word carries a single and a double error, then both registers read 0 before and after the next commit.
     - bench run ``+test=eco2_errors``
   * - E10
     - Nothing in the project backed the claim that the count and flags change at the same edges as before. A variant that loads them one edge later passed all twelve runs, because the bench checks windows at the ports.
     - low
     - The error registers' property fixes the edge (it fails that variant). The old-against-new proof is recorded above.
     - ``make check_eco2_props``
   * - E11
     - Stale text in the design review (rows E1, E2, E4 and E5) and in the ECO design (where ``ERRORS`` sits, the netlist names of the class registers, and a claim that the class path is no longer than the decoder's own: decoder 0's ``class_double[0]`` has +0.368 ns against +0.493 ns at sign-off for its corrected select endpoints).
     - low
     - Rows and the ECO design updated with run 041's figures. The claim now reads that only the classification follows the syndrome.
     - reading of this review and the ECO design

Area recovery
-------------

Before the area recovery of run 042 went into a routed run, the tie rule, the tree sizing and the planned fan-out were read against the requirements, the plan, the interface and the ECO design in a review held apart from their design, hunting faults at limits, errors and mode changes. The review worked on trial databases after the tree stage, with read-only queries and the project's checks, and routed nothing. Cases worked without a fault were a ``RESET_B`` pulse on a shared tie in every unit with flops without reset (a controller copy is outvoted and takes the vote at the next edge, a set select copy loses one input of its voter, a written or captured word loses one bit) and in scan shift (bits of the pattern in flight), a pulse on a shared SRAM BIST tie while ``A_BIST_EN`` is low (the macro ignores every BIST input), a reset of either domain and ``test_mode`` (the synchronizers and bypass are untouched), the scan chains after the ties move (426 to 425 flops on each ``clk_core`` chain, 115 on ``clk_sc``, none ending on a synchronizer stage), hold with the smaller leaves in both modes at both corners, the SRAM clocks (never a sized leaf, early by 1.22 to 1.53 ns within the 0 to 2.0 ns window), and ECO 1 on the split spare ties. Every register that feeds a voter and every register bit of an ECC word was enumerated from the RTL. Rows A1 to A11 are what we found, row A12 what our own check found in the first routed run, and rows A13 to A15 what our checks and the failed ECO 2 found on the signed base of run 042c.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The tie check failed in both modes. With area recovery, ties shared on global placement ended up to 131 um from their pins once legalization had spread the fence registers and the spine room step had moved cells. Without it, each spare cluster kept one tie for 21 inputs, over the fanout limit, so ``make signoff`` of release 1.2's flow failed the new check.
     - high
     - Ties are shared after detailed placement, and the tree stage and the last closure round move each tie with a load beyond 45 um back to the middle of its loads before their legalization (the second base of run 042 still had ties up to 79 um from select registers that spread after the tree). The spare step ties at most eight inputs to a tie.
     - ``make check_ties_final`` and ``check_ecos`` (runs 042 and 043)
   * - A2
     - Planned trees filled every group to eight, so every scan enable net was full and each new ECO 2 flop would need a new buffer (11 of run 041's 280 cells already were scan enable buffers).
     - medium
     - The scan enable's flops are grouped by seven.
     - ECO 2's cell count (run 042)
   * - A3
     - Nine planned buffers drove gates of two or three controller copies (the voted slot bits, the commit request, the core clear), two of them inside copy 1's fence. Release 1.2's repair built 12 such buffers. The nets have one driver each, so no new single point was made, but a buffer inside one copy's fence that feeds the others undoes the copies' spacing.
     - medium
     - A net into two or more copies gets a tree for each copy's loads and one for the rest.
     - planned fan-out log (0 nets over the limit at the driver); no check of the netlist for it (open)
   * - A4
     - Leaves sized to 0.25 ns on the placement estimate left 0.05 ns to the 0.30 ns target, against extracted leaf wires up to 1.28 times the estimate at the 95th percentile and ECO flops on the free slots of a tree that is frozen for the ECOs.
     - medium
     - A guard before the last legalization of the tree stage grows any tree buffer whose loads see more than the guard slew. With leaves sized to 0.22 ns (guard 0.24 ns) the first base of run 042 read 154 ps at the typical corner at 16 register clock pins against sign-off's 150 ps, and with 0.19 ns (guard 0.21 ns) the second read 164 ps at select registers that had spread after the tree, so the guard runs again on the extracted wires in the last closure round.
     - clock check's slew item on both final revisions, both modes, both corners (run 042)
   * - A5
     - With repeaters 200 um apart the ``clk_sc`` tree is two levels, and the clones of its top buffer hang on the port net, so the port drives four buffers over 310 um (0.25 ns at the pins on the estimate, against 0.15 ns in run 040).
     - low
     - None in the flow. The port load (94 fF in the typical Liberty view written from run 043's base) goes into the integration notes when the area recovery is released.
     - clock check's slew item (runs 042 and 043)
   * - A6
     - Planned groups halve along one axis only, so 53 planned buffers have a load over 400 um away.
     - low
     - None. The repair buffers those wires (506 buffers in 435 nets against 5,960 in run 040).
     - open
   * - A7
     - The tie check had no item for the pins kept apart other than the copies, its pattern items passed when nothing matched, and only the unit item had a bad input.
     - low
     - The voter, code word, kept-apart and BIST items require the counts that the RTL gives (15, 960, 43, 10). Bad inputs for each rule in ``tests/cases/share_tie_rules.tcl``. Fence membership is not checked, since the closure dissolves the mouth fences.
     - ``make check_cases`` (each bad input fails its own item)
   * - A8
     - The floorplan check counts free leaf slots that ECO 2 cannot use (gated leaves, ``clk_sc`` leaves): mouth 0 counts 250 where 64 are usable. Every site still had at least 50 usable slots on the trial.
     - low
     - None.
     - open
   * - A9
     - The plan still said the tree uses ``buf_4`` and ``buf_8`` with two free slots on every leaf, and described the first sizing bound, not the one built.
     - low
     - Plan updated (sections Clock tree and Area recovery).
     - reading of the plan
   * - A10
     - The trial at the tree stage projected about 479,300 um² once routed, over the band before ECO 2.
     - question
     - Leaves sized under an arrival bound, the level above the leaves at ``buf_4``, dummy loads removed, and two bits of one read word allowed on a tie.
     - the utilization item of our floorplan check on both final revisions (run 042)
   * - A11
     - Shared ties could clear several bits of the group modes (``u_ctrl.mode_active``) or of one FIFO Gray pointer at once, state that is neither voted nor coded: the modes of several groups until the next commit, or phantom FIFO entries.
     - question
     - Their bits take one tie each.
     - tie check's kept-apart item and its bad input
   * - A12
     - Found by our floorplan check on the first base of run 042, not by the review: a buffer that the global route's repair named into controller copy 2 (``u_ctrl.u_copy2/rebuffer4872``) was placed inside copy 1's fence and joined it, so the copies stood 0 um apart against the plan's 50 um.
     - medium
     - A cell named into a controller copy joins that copy's fence at every legalization, wherever it stands.
     - the copies item of our floorplan check on the final databases (75.6 um on the second base of run 042)
   * - A13
     - Found by our tie check on the signed base of run 042c: a tie of the select fence stood 78.8 um from one of its pins (limit 60 um), since its registers had spread after the tree so far that no single place was within reach of them all; moving the tie to their middle could not help.
     - medium
     - Where a load is still beyond 45 um of the middle of its tie's loads, the loads are halved along the longer side of their spread until every part is within reach, and each further part gets a tie of its own in the first tie's fence. On run 042c's signed database: 12 ties moved, 7 added, furthest pin 44.7 um.
     - ``make check_ties_final`` and ``check_ecos`` (run 043)
   * - A14
     - Found by our clock check on the signed base of run 042c: the slow-corner spread of ``clk_core`` registers was 0.499 ns against our 0.45 ns. Five leaves of ``clk_core_east1`` read 0.2 ns later than every other register once routed, behind three single-load delay buffers that latency balancing had put there on the placement estimate.
     - medium
     - Each closure round takes out a balancing or tree-builder delay buffer with one load on the latest register's clock path while the spread, worked out from that buffer's delay, narrows by 10 ps or more and is over 0.40 ns. On run 042c's signed database one buffer took it to 0.388 ns.
     - clock check's skew item on both final revisions (run 043)
   * - A15
     - ECO 2 did not route on the signed base of run 042c (85 to 102 Metal4 shorts of the core clear with SRAM B3's supplies). The incremental global route kept the old guides of nets that had gained pins before it started, so 178 new pins of ECO 2 lay outside their nets' guides, and the detailed router's own path for the clear crossed the SRAM. The clear's root also stands in the corridor below SRAM B3, far from the new gates in the spine, since the base now plans a buffer tree for it.
     - high
     - The functional ECOs make every touched net again under its own name for the incremental global route (every pin then lay inside its guides), and ECO 2 hangs a new load whose net's root has no pin in its area on the nearest net of that tree there with a free slot. ECO 2 on run 042c's base then routed without a violation.
     - the ECO route's own stop on any violation left, and ECO 2's sign-off (run 043)

Table voters per channel
------------------------

After the RTL freeze the table sets were changed so that each of their five channels votes the set and mapping of the three controller copies itself, and the read-back clock gate has a set voter of its own. Before, one voted set crossed four channels to reach the address stages, which was the worst sign-off path of run 030 (``u_ctrl.u_copy0/table_set`` to the address of table A channel 4, -2.684 ns). We read the change against the old ``table_set`` and against the second revision. Rows V1 to V7 are what we found. Rows of severity none record cases that held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A single upset in the set or mapping flop of one controller copy. All eleven voters of a table read the same three copies, so every channel voter and the read-back voter give the same majority in every cycle and the upset is outvoted as before.
     - none
     - None needed.
     - equivalence of the old and new ``table_set`` for ``SET`` = 0 and 1, and a simulation with random single upsets in the copies, which showed no disagreement
   * - V2
     - A transient inside one channel's voter now reaches that channel alone. With set A active, a transient in the voter of channel 4 at edge -3 of word w keeps the check macro from reading word w, so the decoders see the data of word w with the check bytes of word w-1. That is at most one wrong select bit per code word, or a double error that is flagged. Before, the shared voter kept all five channels on word w-1, which can be wrong in up to 32 bits and passes the check cleanly. A transient in the voter of channel 4 of the standby set during a table write stores the data but not its check bytes, and the word stays inconsistent until it is written again.
     - minor
     - No RTL change. The interface notes that the corrected-read count and the double-error flag of the second revision can also record a transient in the table address logic.
     - no run. The note is in the Foix-ELX interface, section Table error flags.
   * - V3
     - The testbench cannot see how the voters are wired. With the input c of every channel voter tied to copy 1, the copies still agree in every run, so the testbench and the mutants pass.
     - minor
     - A netlist check that every set, mapping and read-back voter of both tables reads the three controller copies, one on each input. Each input is followed through buffers and inverters only to the Q of the matching ``table_set`` or ``table_mapping`` flop.
     - netlist check in CI (table voters), seen to fail on the bad input ``rewire_voter_input``, which moves the copy 2 input of the set voter of table A channel 4 to copy 1, and to pass on the synthesized, floorplanned and placed design
   * - V4
     - The frozen except list of the second revision names anonymous synthesis gates of the old netlist (``_44316_`` and the rest). The rebuilt base is synthesized again, so these names point at other gates or at none.
     - minor
     - The list is generated again from the listing of removed gates that the second ECO writes on the rebuilt base.
     - frozen-database check in the sign-off of the second revision on the rebuilt base (to be run)
   * - V5
     - The timing gain of the change is an estimate from placement. Routing and sign-off extraction can take part of it back.
     - minor
     - The gain is quoted as an estimate until the rebuilt base is routed and signed off.
     - sign-off of the rebuilt base (to be run)
   * - V6
     - The copy nets carry more loads. Before repair a set copy bit goes from 6 to 16 or 17 loads and a mapping copy bit from 4 to 6 up to 12 to 14.
     - none
     - None needed. Repair buffers these nets, and no hold risk was seen. The electrical items of the pending list are checked again after the rebuild.
     - electrical checks in the sign-off of the rebuilt base (to be run)
   * - V7
     - Resets, ``cfg_clear``, ``core_clear``, ``scan_en`` and ``test_mode`` with the new voters. None of them behaves differently.
     - none
     - None needed.
     - equivalence of the old and new ``table_set``, which covers the clears and ``scan_en`` into both clock gates, testbench runs ``reset_core``, ``reset_sc`` and ``reset_mix``, and the four-state simulation
