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
