Foix-ELX plan
=============

Foix-ELX is the uplink e-link port group crossbar of the link concentrator. It sits between the I/O cells of the 32 uplink e-links and the FEC encoder, and it is built as one flat block, ``foix_elx``, on IHP SG13G2.

The 32 ports form eight groups of four. A group carries 560 Mb/s as one port at 560, two at 280 or four at 140 Mb/s, so at 140 MHz every group delivers exactly four bits per core cycle. We pack each group into its own field of a frame, map every egress bit from any bit of that frame through tables held in SRAM, and send one 32-bit word per cycle to the FEC encoder. The tables are loaded and read back in-band over a byte stream from the slow-control block. The downlink deframer's 80-bit frame bus also crosses the block from west to east in three register stages.

The ports, packet formats and registers are specified in the Foix-ELX interface and are not repeated here.

Data flow
---------

- The ingress register samples ``ingress_data`` and ``ingress_valid`` in every cycle. The gearbox packs the four lanes of each group by the group's mode and writes one nibble per group into the fill register.
- Staging has a fill register and a read register. The fill register takes slots 0 to ``SLOTS-2`` of a frame, and at the last slot the read register loads the whole frame at once, so the crossbar reads flops with no bank multiplexer in its cycle.
- The active table set is read one word per cycle. The word is corrected and registered as 32 selects of eight bits.
- Each of the 32 output selectors picks one staging bit with its select, and the egress register sends the word.
- Configuration packets cross from ``clk_sc`` in an asynchronous FIFO, are executed on ``clk_core`` against the standby table set and the registers, and are answered through a second FIFO.
- The downlink bus passes through three registers and shares no logic with the uplink path.

Frame and sizing
----------------

A frame has ``SLOTS`` slots of one cycle each. Group ``g`` owns ``4*SLOTS`` bits of the ``32*SLOTS``-bit frame and writes one nibble in each slot. The egress sends ``SLOTS`` words per frame, so the payload rate is 32 bits per cycle for any ``SLOTS``. Selects are eight bits wide, and a select at or above ``32*SLOTS`` gives a zero bit. The workload run measures the rate and reports it as ``payload_bits_per_cycle``, which must be 32.

``SLOTS`` is 6, 7 or 8 and defaults to 8, which gives a 256-bit frame. It is the only sizing parameter, and lowering it only removes cells (staging bits and crossbar inputs). We keep 8 unless the first synthesis at 8 counts more than 30,000 cells. No logic is added to reach a size.

The estimate before the RTL was about 20,000 logic cells at ``SLOTS`` = 8, 26,000 with ties, buffers, hold cells and the tree. The first synthesis of the full RTL at 8 gave 30,119 instances: 10 macros, 3,474 buffers, 5 ties and 26,630 logic cells, of which 2,433 are flip-flops (run record "First synthesis at SLOTS = 8"). The kit maps the crossbar's multiplexers mostly to ``nand2`` and ``nand3`` cells, which is why the count passed the estimate. At 30,109 standard cells ``SLOTS`` = 8 already meets the specification's size of about 30,000, so it stays at 8, and this count is the planned size from now on.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - unit
     - contents
     - flops (est.)
   * - ``gearbox``
     - ingress register, nibble packing for eight groups
     - 160
   * - ``staging``
     - fill register of ``28*SLOTS`` bits and read register of ``32*SLOTS`` bits, the read register loaded once a frame
     - 480
   * - ``xbar``
     - select register, 32 output selectors as a two-level multiplexer tree, egress register
     - 292
   * - ``table_set`` (two)
     - five ``sram_64x64`` wrappers, an address stage per macro (address, enable, write and read registers), read capture registers, byte read-back multiplexer
     - 382 each
   * - ``table_ecc``
     - per channel three set select flops, a voter and the set multiplexer, eight (40,32) decoders, corrected select register
     - 271
   * - ``frame_ctrl``
     - three controller copies with registered last-slot and take flags, voters, triplicated delay flops for the set select and mapping
     - 116
   * - ``cfg``
     - two 8-entry asynchronous FIFOs of a byte and a last flag, parser with the opcode decoded at the header, registers, write and byte mask registers per pair with check byte encoder, read-back, answer register and serializer
     - 585
   * - ``downlink_pipe``
     - three stages of 80 data bits and a valid
     - 243
   * - wrappers
     - ``sram_64x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     -

That is about 2,950 flops, about 100 of them on ``clk_sc`` (the write side of the inbound FIFO and the read side of the outbound FIFO).

Pipeline
--------

The pipeline is the same for every mapping. Edges are counted from edge 0, the edge at which the ingress register samples the last slot of frame F.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - edge
     - frame path
     - table path
   * - ``1-SLOTS``
     - slot 0 of F sampled, a pending commit is taken
     -
   * - -4
     -
     - the controller's table select and mapping follow the new set
   * - -3
     -
     - address ``{mapping, 0}`` and set select registered in each channel
   * - -2
     -
     - the macros of the set sample the address
   * - -1
     -
     - capture registers take ``A_DOUT``, the set select flops of each channel follow the new set
   * - 0
     - last slot of F sampled
     - corrected selects of word 0 in the corrected select register in the spine
   * - 1
     - read register loads frame F (fill register and last nibble)
     - select register beside the crossbar holds word 0
   * - 2
     - egress register holds word 0 of F
     -
   * - ``2+w``
     - egress register holds word ``w`` of F
     - (word ``w`` was addressed at ``w-3``)

The first egress word of F therefore leaves two cycles after its last ingress cycle, against the specification's bound of five cycles. The table read runs ahead of the frame path and reads one new word in every cycle. The crossbar path, from the staging and select registers to the egress register, is one cycle and stays so.

- The corrected selects are registered twice. The corrected select register sits with the decoders in the spine, and the select register sits beside the crossbar, so the wires from the spine to the east region get a cycle of their own.
- The table read starts a cycle earlier to make room for that stage, with the address stage at edge -3.
- Each channel's set multiplexer reads its own three set select flops, which load what the controller copies load into their ECC set select.
- The earliest take is at edge -5 with ``SLOTS`` = 6, still one edge before the table select moves, so no frame is split at any ``SLOTS`` from 6 to 8.

The crossbar is written as two levels so that placement can follow it. The first level picks one bit from a block of 16 staging bits with select bits 3:0 and is placed with its block. The second level picks one of the 16 block results with select bits 7:4 and sits next to the egress register. Each staging bit then drives 32 loads inside its own block, and each low select bit drives one input in each of the 16 blocks. The split is a starting point and trial placement decides it.

Tables and error correction
---------------------------

Each table set has five ``RM_IHPSG13_1P_64x64_c2_bm_bist`` macros. Data macro ``m`` holds the selects of egress bits ``8m`` to ``8m+7`` and the fifth holds eight check bytes, one per 32 select bits, with a (40,32) Hsiao SEC-DED code. The word address is ``{mapping[2:0], slot[2:0]}``, so a set stores eight mappings. The word layout, the code and the decode outcomes are given in the Foix-ELX interface, sections Tables and Error correction.

- The active set is read in every cycle and corrected on read. Only its 64 set-multiplexer outputs leave each channel.
- The standby set serves configuration only. A table write writes the data word whole and its two check bytes (through the byte mask of the check macro) in the same cycle, so no read-modify-write exists. A raw write skips the check update and lets the testbench inject single and double errors.
- Read-back has its own path because the set multiplexer must carry the active set in every cycle. Each channel registers its own copy of the byte select at its mouth, and a byte multiplexer on the standby capture registers feeds a byte register there. The registered bytes of the five channels meet in the spine on an 8-bit read-back bus to ``cfg``, where the byte is registered again. An answer byte therefore waits three cycles after its byte select changes, and no read-back logic joins two channels ahead of a register. The select copy keeps the select's trip from ``cfg`` to every mouth out of the cycle that runs along the channel and back, which global route showed 1.1 ns short after repair.
- The standby capture registers load only on a configuration read, behind their own clock gate, so a read-back word stays in place until its answer has been sent.
- Each decoder is its own module under ``keep_hierarchy``, with its syndrome as an output port, so that the second ECO can reach the eight syndromes.
- ``A_DLY`` is tied high, the BIST pins are tied off and ``A_BIST_EN`` is low.

The registers that drive the SRAM inputs have no asynchronous reset, and the write and memory enables are cleared synchronously. A reset therefore never changes a macro input inside its setup or hold window.

Configuration path
------------------

The inbound FIFO is written on ``clk_sc`` and read on ``clk_core``, and the outbound FIFO the other way round. Each holds eight entries of a byte and a last flag and passes Gray-coded pointers through ``sync_2ff``. The parser and everything behind it run on ``clk_core``.

- The parser handles one packet at a time and judges it at its last byte. It starts the next packet only after the last byte of the previous answer is in the outbound FIFO.
- A table write collects its eight data bytes, the encoder computes the two check bytes, and the write registers drive data macro ``m`` and the check macro of the standby set in one cycle.
- A read-back does one read of the standby macro and returns the captured word a byte at a time over the read-back bus.
- Configuration accesses are steered by the registered set select at the table address, never by the controller's own active-set bit.
- The parser also starts a packet only when no commit is pending and the registered set select agrees with the voted active set. In normal operation this already holds when a commit is answered. It matters after a reset of the configuration path, which can end while a commit is still waiting for its frame boundary.

Commit and swap
---------------

A commit names a mapping. The voted controller takes a pending commit at the frame boundary, the edge that samples slot 0 of the frame being filled. Every consumer sees that one event after its own fixed delay, so the group modes, the table address and set select, the ECC set multiplexer and the egress framing all change on the same frame F. A commit that reaches the controller after a boundary waits for the next one.

The old set is still read for the last words of frame F-1 after the take. The set select registered beside the table address changes at edge -3 together with the address of word 0 of F, and the macros of the new set sample that address at edge -2. The parser takes no packet from the commit until that select has changed and only then answers the commit, so no configuration access can reach the set that is becoming active or the set that is still being read.

Group mode changes are written as standby values and are copied into the active modes by the commit. ``egress_valid`` stays low from reset until the first frame mapped after a commit, and the egress data is zero whenever it is low.

The three controller copies each hold the slot counter, the frame counter, the active set and mapping, and the pending commit with its mapping. Each copy computes its next state from the voted state.

- The delay flops that carry the set select and mapping to the table address, to the ECC set multiplexer and to the egress frame label are triplicated too, and every point of use votes its own three copies. A single upset therefore cannot map part of a frame from the other set.
- Each copy is its own module under ``keep_hierarchy``, so synthesis merges neither the registers nor their next-state logic, and the copies are placed at least 50 um apart.
- A sticky disagreement flag (``STATUS`` bit 1) records any cycle in which one copy differs from the vote.

The frame counter names the frame being filled. Its two low bits are latched when the read register loads the frame and drive ``egress_frame``, so every word of a frame carries that frame's number. This is the counter that the first ECO tests.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - ``func``
     - ``shift``
     - setup uncertainty (func)
   * - ``clk_core``
     - 7.142 ns (140 MHz)
     - 40 ns (25 MHz)
     - 0.215 ns
   * - ``clk_sc``
     - 25 ns (40 MHz), asynchronous to ``clk_core``
     - 40 ns (25 MHz)
     - 0.75 ns

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. In ``func`` mode ``scan_en`` and ``test_mode`` are low, and in ``shift`` mode both are high.

The only crossing is the configuration path. The Gray pointers and the FIFO words read across are bounded with ``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period (7.142 ns) and their hold checks are removed. The bound keeps the bits of a pointer within one sampling period of each other. The reset inputs are asynchronous inputs and get the same kind of bound.

Both resets are active low. Their effects are given in the Foix-ELX interface, section Resets, and are built as follows:

- ``rst_core_n`` goes through a ``reset_sync`` on ``clk_core``, asserted asynchronously and released synchronously. It clears the gearbox, the staging registers, the egress register and the downlink valid flops.
- ``rst_core_n`` is also sampled by a ``sync_2ff`` that has no reset of its own, and its output is a synchronous clear of the controller copies and their delay flops, the active and standby modes and the frame counter. These drive the table address and enables, so their clear must not land near a macro's sampling edge. The tables are kept.
- ``rst_sc_n`` alone clears only the configuration path. The controller, the modes, the tables and the traffic on egress and downlink are kept, and a commit already taken by the controller still completes while its answer is dropped.
- The configuration path is reset while either input is low. On ``clk_sc`` that combined reset goes through its own ``reset_sync`` and clears the ``clk_sc`` side of both FIFOs at once, ``cfg_in_ready`` and ``cfg_out_valid`` included.
- On ``clk_core`` the combined reset is sampled by a ``sync_2ff`` that has no reset of its own. Its output is a synchronous clear of the core side of both FIFOs, the parser, the table-write registers and the commit request, and it sets reset seen (``STATUS`` bit 0). Because the clear is synchronous, a table write or commit being issued either completes whole or never starts.
- The write pointer of the inbound FIFO passes a third register stage on ``clk_core``, so a pointer change caused by a reset on ``clk_sc`` reaches the parser no earlier than its clear. Without it the core side could see the pointer jump back before the clear and read stale entries, one of which could carry a last flag and complete an old packet.
- With ``test_mode`` high both synchronous clears are taken directly from the reset pins.
- After any reset the parser discards bytes up to and including the next ``cfg_in_last`` and answers them with one byte of ``0x0D``.

The minimum reset length is eight ``clk_sc`` cycles (200 ns) with both clocks running. Both sides are clear and their pointers have crossed within about 100 ns (three ``clk_core`` cycles for the synchronized clear and three ``clk_sc`` cycles to pass the cleared core pointers across), so 200 ns leaves margin. ``cfg_in_ready`` rises within four ``clk_sc`` cycles after both resets are high.

Floorplan
---------

We start from 45% utilization, counting standard cells and macros over the core. With the estimate above the cells take about 340,000 um² (about 2,400 scan flops at 65 to 70 um² and the rest at about 7.5 um² on average, before the pipeline registers of the first timing runs raised the flops to about 2,970). The ten macros take 10 × 50,489 = 504,900 um². The core area is then (340,000 + 504,900) / 0.45 = 1.88 mm², which at 1.6:1 is about 1,733 by 1,083 um.

The macro arrangement below needs a core at least 784.48 + 150 + 784.48 = 1,719 um wide. The 45% outline at 1.6:1 reaches that width only with at least about 326,000 um² of cells, so the estimate clears it by little. If the scan-inserted netlist is smaller, the core keeps the 45% area, takes the 1,719 um width and moves toward 1.7:1. At the estimate we plan a core of 1,733 by 1,083 um, which leaves a spine of 164 um, and the die adds about 10 um on each side for the pins. The outline is fixed at RTL freeze from the area of the scan-inserted netlist.

The macros are 784.48 um wide and 64.36 um tall, with every signal pin on one long edge, and they block Metal1 to Metal4. We place them only in R0 and MX, in facing pairs. Macro ``m`` of set A sits in R0 above macro ``m`` of set B in MX, so both pin edges face one channel and bit ``i`` of both read ports lies at the same x. The capture registers and the set multiplexer of that bit sit between them, within 30 um of the pins.

- Channels start at 80 um. About 170 wires run along a channel to the spine (64 corrected-path bits, the shared write data, byte enables, addresses, enables and read-back), against about 350 horizontal tracks on Metal3 and Metal5.
- Back-to-back gaps are 10 um under a hard blockage.
- A pair is then 2 × 64.36 + 80 = 208.7 um tall, and the column of four pairs with three gaps is 864.9 um tall.

.. list-table:: Regions at the planned core of 1,733 by 1,083 um (origin at the south-west corner)
   :header-rows: 1
   :widths: 34 22 22 22

   * - region
     - x (um)
     - y (um)
     - contents
   * - data pairs 0 to 3, north to south
     - 0 to 785
     - 218 to 1,083
     - set A and set B data macros, channels
   * - spine
     - 785 to 949
     - 0 to 1,083
     - ECC, select registers, controller, table address drivers, write and read-back buses, parser
   * - check pair
     - 949 to 1,733
     - 874 to 1,083
     - set A and set B check macros, channel
   * - east region
     - 949 to 1,733
     - 0 to 864
     - staging registers, crossbar, egress register, ingress row
   * - south corridor
     - 0 to 785
     - 0 to 218
     - downlink stage 1, ``clk_sc`` side of the configuration path

- The spine runs the full height between the data column and the check pair, and every channel opens onto it. The corrected selects of data pair 0 and the check bytes run down the spine. At the cut beside pair 0 about 258 wires cross vertically, against about 375 usable tracks on Metal2 and Metal4 at the minimum width of 150 um.
- The crossbar and staging registers fill the middle of the east region, with the egress register against the east edge. The ingress registers form a row along the south edge of the east region, in port order from west to east.
- The downlink bus runs in a band along the south. Stage 1 sits in the south corridor near its pins, stage 2 at the foot of the spine and stage 3 near the east edge. It crosses the ingress paths at right angles and stays out of the crossbar. Only its 80 data flops per stage are gated on the incoming valid, and the valid flops are clocked in every cycle.

Inside the spine and the channels we place by fences and rows:

- A channel holds only its capture registers, set multiplexers, address stages, clock gates and their buffers. Its rows end 60 um short of the mouth, except the capture and multiplexer rows, because every bus into and out of the channel passes the mouth.
- A fence at each channel's mouth, across the spine's whole width and reaching 40 um above and below the channel, holds that pair's decoders, corrected select registers, write registers and read-back byte and select registers. The fence of pair 0 stops 10 um short of the check pair's fence and reaches 80 um below its channel. The check pair's registers sit in a fence at the mouth of the check channel. Their members fill 53 to 64% of them at the floorplan, which leaves repair room to size their cells up and to keep its buffers beside them: a cell that placement, repair or the tree builder puts inside a fence joins it before each legalization. Until run 037 they took the west 120 um of the spine at over 90%, and repair's cells, moved out by the legalizer, made the long detoured nets of that run's worst paths (run 038).
- The crossbar select registers have a fence in the east region, 90 um east of the spine, at the height of the egress pins.
- The three controller copies have fences just east of the spine, at least 50 um apart.
- The placer pulls about 90 staging registers of the first groups into the foot of the spine, toward the clock and reset pins there. After global placement every staging, crossbar and gearbox cell in the spine moves east of it, keeping its order. The foot of the spine is then about a quarter full, but the downlink's second stage and the configuration registers sit in heaps that the tree and repair filled to 60 to 80% of a 50 um window (run 039). Cells in the spine outside the fences are therefore moved from the fullest window into its emptiest open neighbour until no window is over 25% after global placement, 30% before detailed placement and 35% after the tree, where cells on a clock net stay (run 040).

Over the core the utilization is 45% at the start. Outside the macros and blockages the cells fill about 25% on average, about 30% in the east region, and the spine is held at or below 50% for the ECOs. The routed utilization was 52.0% in release 1.2 (run 040): from the frozen netlist's 44.8%, scan replacement added 2.3 points before placement (45,900 um²), repair buffers 2.5 (48,200 um²), the tree 1.6 (31,000 um²) and the rest 0.9. With the area recovery below (``AREA_RECOVERY = 1``) it is 49.7% in the base and 49.9% with both ECOs (472,909 and 476,842 um² of standard cells, run 043), within our band of 40 to 50%, but that base missed setup at sign-off by 0.010 ns, so the default flow stays release 1.2's and the miss stays listed.

Signal routing uses Metal1 to Metal5. Pins sit on Metal2 on the north and south edges and on Metal3 on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - interface
     - ports
     - edge
   * - ingress
     - ``ingress_data[127:0]``, ``ingress_valid[31:0]``, port order west to east
     - south, under the east region
   * - egress
     - ``egress_data[31:0]``, ``egress_valid``, ``egress_sof``, ``egress_frame[1:0]``
     - east, middle
   * - downlink in
     - ``downlink_in_data[79:0]``, ``downlink_in_valid``
     - west, south corridor
   * - downlink out
     - ``downlink_out_data[79:0]``, ``downlink_out_valid``
     - east, lower part
   * - configuration
     - ``cfg_in_*``, ``cfg_out_*``, ``clk_sc``, ``rst_sc_n``
     - west, south corridor
   * - core clock and reset
     - ``clk_core``, ``rst_core_n``
     - south, below the spine
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - north, over the spine

The floorplan script finds macros, pins and regions by query and places them from these rules. Trial global route settles the channel width and the crossbar split.

Power grid
----------

- The standard-cell rails are on Metal1.
- TopMetal1 straps of VDD and VSS run north to south over the whole core, 2.2 um wide, one of each net every 75.6 um. They are the block's power pins and connect to the Metal1 rails through via stacks at every crossing.
- Metal5 straps run west to east over every macro, 2 um wide and every 24 um, so that each net crosses every macro at least twice, across its ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes on Metal4. Over the logic they run every 75.6 um and tie the TopMetal1 straps together.
- TopMetal2 belongs to the chip and the block draws nothing on it. The IR analysis feeds the grid only where the chip's TopMetal2 straps cross ours, and we assume chip straps of each net every 150 um. The integration notes state that pitch.

The static drop must stay within 3% on each rail, which is 36 mV of the 1.2 V supply. This is the block's share, measured from the TopMetal2 crossings, and the drop on the chip's own straps comes on top of it.

Our estimate of the drop starts from the SRAMs. The kit's typical Liberty gives about 39 pJ per read, and five macros are read in every cycle, so the reads take about 27 mW (23 mA). An active macro draws about 4.6 mA, or 0.09 uA/um² of its footprint. As a bound we take that density over the whole core:

- along a TopMetal1 strap between two feeds 150 um apart, about 0.2 mV.
- along a Metal1 rail between two TopMetal1 straps 75.6 um apart, about 0.1 mV.
- through a via stack from TopMetal1 to Metal1 (about 20 ohm), about 0.5 mV.
- along a Metal5 strap over a macro, about 0.1 mV.

These are estimates from the typical SRAM model. The drop is far below the limit, so the grid is set by routing resources and via placement, and the check that matters most is that every strap and every macro pin is connected.

Clock tree
----------

``clk_core`` enters at the foot of the spine. A trunk runs up the spine, with branches west into each data channel, east into the check channel and east into the crossbar region, the ingress row and the egress register.

- The SRAM clock pins of a channel and their capture registers share a branch.
- The SRAM read path is the tightest in the block (5.15 to 5.46 ns from ``A_CLK`` to ``A_DOUT`` at the slow corner, against a 7.142 ns period). We allow useful skew there. The SRAM clocks may be early against the capture registers and against the address and write registers, which also helps hold at the SRAM inputs. The skew is taken from the capture-to-select margin.
- Clock gates sit beside their registers. They gate the staging fill and read registers per group, the capture registers per macro, the downlink data flops on their incoming valid, and the configuration registers.
- The tree builder places ``buf_8`` throughout (``buf_16`` left to choose: 53,000 um² in 1,174 cells in run 039, and ``buf_8`` 25,000 um² less in run 040). With area recovery the leaves and the level above them are then sized down to the slew and arrival bounds of the section Area recovery.
- Every clock net keeps the fanout limit of eight. Leaves are filled toward eight sinks, and the landing places of the ECOs keep at least 12 free slots within 150 um. A tree buffer that the tree builder gives more than eight sinks (the tops of the gated pair trees and of ``clk_sc``) is cloned.
- The port registers of each interface are balanced among themselves, because the port budgets count from their mean clock arrival.
- A clock gate drives at most 32 registers within 150 um. A gate whose registers spread further is split into parts, each at the centre of its registers, so that no gated tree is more than one or two buffers deep. The spine and east branches are cut into bands at the height of each channel, and a buffer at the ``clk_core`` pin with repeaters at most 150 um apart drives the wire up to the branch roots.
- The tree builder balances each branch on its own. After it, the registers of ``clk_core`` are grouped by branch and by clock gate, and their rising-edge arrivals are balanced against a fixed target, coarse first (a buffer ahead of a branch's register tree or a gate) and then by leaf. On the routed base of run 030 this gives an insertion of 2.65 ns and a skew of 0.25 ns at the slow corner and 0.14 ns at the fast (limits 3.0, 0.45 and 0.25). The earlier tree, with gates of up to 80 registers and balancing ahead of the branch roots, reached 3.84 ns and 1.03 ns once routed (run 024).
- Splitting a gate gives its enable net one load per part. Those nets are not repaired after the tree, and some exceed the fanout of eight (up to 13 loads, run 030).

``clk_sc`` has a small tree of its own in the south corridor.

Scan and test
-------------

Full scan uses eight chains, seven on ``clk_core`` and one (chain 7) on ``clk_sc``, and no chain mixes clocks. The seven core chains hold about 410 flops each and the ``clk_sc`` chain about 115. Chains are balanced and stitched by placement, starting and ending at the test pins over the spine.

- ``scan_en`` enables every clock gate in shift.
- ``test_mode`` bypasses the reset synchronizers and both synchronous clears, so that the reset pins act directly in test.
- No chain ends on the first stage of a synchronizer.
- The SRAMs are not in the chains.

A scan shift simulation passes a pattern through every chain in ``shift`` mode.

Mutants without a test
----------------------

The testbench drives only the ports and checks egress, downlink and every configuration answer against the reference model. Two mutants of the sign-off mutant check survive all twelve runs, and a third survives in a second draw with another seed. None of them reaches a port in the runs and arguments below, under the conditions of the Foix-ELX interface, so we have no test for them.

- Stage 1 of the ``clk_sc`` synchronizer of the outbound FIFO's write pointer without its reset. Stage 1 then keeps sampling the ``clk_core`` pointer through the reset while stage 2 is held at 0, and the two versions differ only in the ``clk_sc`` cycle after the release. There the mutant passes on the pointer sampled at the releasing edge and the design passes on 0. A reset that is low at any ``clk_core`` edge has cleared that pointer by the second ``clk_core`` edge after it rises (within 14.3 ns). The ``clk_sc`` side leaves reset only at the second ``clk_sc`` edge after the rise (over 25 ns), and no answer byte is pushed before then, because the clear drops the answer in flight and the inbound FIFO takes no byte while its ``clk_sc`` side is in reset. The pointer is therefore 0 at the releasing edge. Only a reset pulse that no ``clk_core`` edge samples, or one with ``test_mode`` high, lets the mutant show at a port. The first is far below the 200 ns minimum, and the design then replays stale answer bytes itself. The second is outside functional operation.
- A capture enable stuck at 1 (drawn in channel 1 of set A). The capture register then also loads after every cycle in which its read flop is set but its macro is not enabled, which happens during a core clear while the set is active and at a configuration read of another macro of the standby set. ``A_DOUT`` changes only at a read, since the design never raises ``A_WEN`` and ``A_REN`` together, and the design itself captures every read at the next edge. An extra load therefore takes the word that the register already holds. Before the macro's first read after power-up both are undefined, and no port shows the register then. The active set is read in every cycle from the end of the core clear while ``egress_valid`` stays low until a commit, and a read-back reads its macro before the answer takes a byte. The check's proof cuts out the macro, so ``A_DOUT`` is a free input there and the mutant stays undecided.

- ``~core_clear`` stuck at 1 in a table channel's macro enable (``table_set.sv``, drawn in channel 3 of set B by a second draw of the mutant check with another seed, on the second revision's RTL; the check's own draw does not hold it). The configuration reset ``cfg_clear`` is high whenever ``core_clear`` is, since ``rst_core_n`` is one of the two inputs of the configuration path's reset and both go through synchronizers of the same depth, so in simulation ``access`` is low in every core clear and the mutant cannot enable a write or a configuration read there. In silicon the two synchronizers can resolve a reset's falling edge one ``clk_core`` edge apart, and a table request pending at exactly that edge would then reach the macro under the mutant; the argument does not cover that edge. What is left is a read of the active set at the table address in the edges of a core clear in which the set is still active, and a load of the capture register one edge later. The core clear returns the controller copies to set A and drops ``egress_valid`` until the next commit, so set B is then the standby set, whose capture register is used only by a read-back, which reads its macro again before its answer takes a byte. The extra word is therefore replaced before any port or error register sees it. This is an argument, not a proof: it was checked by one directed Verilator run on a copy of the second revision's RTL with the mutation applied (89 core resets, 70 of them with set B active in channel 3 during the clear, 253.6 us), in which the macro output and the capture register differed from the unmutated design's and all 45,647 port samples were identical. The twelve standard runs were not compared sample by sample for this mutant, and no Icarus run was made.

The first two arguments were checked in simulation on a copy of the RTL with the mutation applied and an unmutated shadow of the register beside it. In all twelve runs stage 2 never differed from its shadow. Stage 1 was nonzero at 152 of the 169 reset assertions of runs ``reset_core``, ``reset_sc``, ``reset_mix`` and ``random`` (seed 10), and 0 at every release. The capture register loaded between 47 and 1,450 extra times per run and never differed from its shadow. With the reset of run ``reset_sc`` shortened to 5 ns, stage 2 differed once and the run failed with and without the mutation.

ECO readiness
-------------

Both ECOs land in the spine. The first changes the voted swap rule in the three controller copies and the set select that steers the table read, about 15 cells. The second adds a sticky double-error flag per set, a saturating 8-bit count of corrected reads and the read-back of registers ``0x06`` and ``0x07`` with clear on read, about 170 cells. It counts only reads of words that are sent with ``egress_valid`` high, so that unwritten SRAM before the first commit sets nothing, and it takes its inputs from the syndrome ports of the kept decoders.

- The spine is kept at or below 50% local density. The channel-mouth fences hold their own logic and the cells that join them, so the figure is taken in 50 um windows of the spine that no fence of the floorplan overlaps, where new cells can go. The closure dissolves the mouth fences for its repair, so the check takes their outlines from the floorplan, not from the database.
- Within 150 um of each landing place at least 12 free clock leaf slots are counted.
- Eight clusters of ten spare gates (NAND2, NOR2, XOR2 in pairs, MUX2, A21OI, AND2, INV) with inputs tied low are placed at the three controller copies, at the decoders of each data mouth and at the configuration read-back, and kept from repair.
- New flops join the nearest existing leaf and ``clk_core`` chain.
- Each ECO stays within 300 added or moved cells, with the clock tree and existing placement frozen.

Area recovery
-------------

The routed base of release 1.2 held 518,240 um² of standard cells, 52.0% of the core with the macros (run 040). Our band of 40 to 50% allows at most 478,300 um², and both revisions must fit, so the base needs about 44,000 um² less and ECO 2's 3,900 um² on top. Three costs of the placed and clock-tree databases of run 040 hold most of it, and each gets a rule of its own. The rules are on with ``AREA_RECOVERY = 1``; by default the flow is that of release 1.2 until a whole run of the new flow passes.

.. list-table:: Cost and expected saving
   :header-rows: 1
   :widths: 20 28 22 30

   * - item
     - run 040
     - expected saving
     - measured at
   * - tie cells
     - 3,605 cells, 26,160 um²
     - 17,000 to 19,000 um²
     - global placement (our log line), final databases (``make check_ties``)
   * - clock tree buffers
     - 1,413 cells on clock nets, 29,980 um²
     - about 15,000 um²
     - the tree stage (our log line), insertion, skew and slew on the final databases
   * - fan-out buffers
     - 5,393 cells, 39,640 um²
     - about 7,000 um²
     - placement repair (our log line against the bound)

Ties
~~~~

The kit's flops all have a reset pin, so each of the 2,194 flops without a reset has its ``RESET_B`` on a ``tiehi``, and each SRAM BIST input (``A_BIST_*``, 140 a macro) has a ``tielo``. The floorplan gives every pin a tie of its own. After detailed placement, where the registers of a fence have taken their spread-out places, the pins share ties:

- A tie drives at most eight pins, the kit's fanout limit.
- Its pins lie within 50 um of the pin that opens the cluster, and the tie is placed at their centre. On the final databases every pin is within 60 um of its tie, which allows for legalization and for the cells that later stages move.
- Its pins belong to one unit (a top-level instance, each controller copy on its own, each SRAM, each spare cluster) and to one fence or none.
- A transient on a tie reaches every pin that it drives, so three kinds of pins never share one. The registers that feed one voter (the set select copies ``set_q`` of each channel of the table read) each have their own, as do the three controller copies by the unit rule. No two bits of one code word share a tie on the table write path (``write_data_q`` of each pair and ``check_data_q``), since a word written with a double error keeps it until it is written again. Each SRAM's ``A_BIST_EN``, which switches the macro to its BIST inputs, has a tie of its own, so that a transient there never comes with one on the inputs that it selects.
- The read capture registers of both sets may put at most two bits of one code word on a tie. A transient there clears at most two bits of the word, which the decoder flags as a double error and never miscorrects, and the active set's words are read again in the next cycle. Three or more bits could be miscorrected, which is why the limit is two and not eight.
- The group modes (``u_ctrl.mode_active``) and the Gray pointers of the configuration FIFOs with their synchronizer stages are neither voted nor coded, and a clear of several of their bits does more harm than a clear of one (the modes of several groups until the next commit, a pointer jump across the clock crossing). Their bits take one tie each.
- A spare cluster's inputs are tied low in groups of at most eight, by the spare step itself.

The tree stage and the last closure round move a tie whose cells have since moved more than 45 um from it back to the middle of its loads before their legalization, since the registers of the select fence spread after the tree (ties up to 79 um from their pins on the second base of run 042). Where a load is still more than 45 um from the middle of its tie's loads, the loads are halved along the longer side of their spread until every part is within reach, and each further part gets a tie of its own beside it, in the first tie's fence. Splitting only takes pins off a tie, so every rule above still holds. On the signed closure database of run 042c this moved 12 ties and added 7, and the furthest pin came to 44.7 um from its tie (78.8 um before). Each cluster is opened by the pin with the fewest free neighbours and takes its nearest neighbours that the rules allow. Bits of one word sit side by side along the SRAM pins, so the capture registers set most of the count: on run 040's global placement one bit of a read word per tie gave 1,190 ties, two bits 903, and no limit 765, in place of 3,600. ``scripts/check_ties.tcl`` checks every rule on a database and fails on ``tests/cases/share_tie_across_copies.tcl``, which joins two controller copies on one tie.

Clock tree buffers
~~~~~~~~~~~~~~~~~~

Sign-off holds the slew at every register clock pin to 150 ps at the typical corner. Our clock check adds every other pin of the tree (buffer and gate pins, SRAM clocks) at 0.25 ns at the slow corner and 0.15 ns at the fast one, in both modes, on the extracted wires. The tree builder takes the largest buffer of its list at every level, and run 040's tree holds 838 leaf buffers (17,800 um²) and 575 above them (12,200 um²), most of the latter in a trunk 15 to 19 buffers deep.

- The tree builder's dummy loads (unconnected inverters on some leaves) are removed, since the sizing and the balancing even out the leaves.
- A leaf buffer (one that drives no other buffer) becomes the smallest of ``buf_1`` up to its own size whose loads see at most 0.19 ns at the slow corner on the placement estimate and behind which every register group (the registers of one clock gate, or of the leaf) keeps its mean rising arrival 0.05 ns under the balancing target, the latest subtree mean before sizing. Early leaves thus move toward the target, which does not move, and the latency balancing that follows has less to add. Two passes let each leaf see its siblings' new input load.
- Every other buffer of ``clk_core`` with at most 500 registers behind it may then take ``buf_2`` or ``buf_4`` under the same bounds, the smallest subtrees first. This takes the tree builder's own delay buffers (``buf_8`` with one load, 109 of them) and the level above the leaves, while the trunk, which also feeds the latest groups, keeps its size. On run 040's tree, ``buf_4`` throughout added about 1 ns of insertion (3.51 ns mean at the slow corner, over the 3.0 ns limit), and ``buf_1`` leaves without the arrival bound pushed the balancing target from 2.5 to 6.0 ns with 2,040 delay buffers (trials of this work).
- After balancing and repair, and again on the extracted wires in the last closure round, a guard grows any tree buffer whose loads see more than 0.21 ns at the slow corner. Leaves sized to 0.22 ns (guard 0.24 ns) read up to 154 ps at the typical corner once routed, over sign-off's 150 ps on 16 register pins (first base of run 042).
- Repeaters on the trunk are at most 200 um apart (``CTS_BUF_DISTANCE``) in place of 100, which drops about 60 trunk buffers and lowers the balancing target from 2.83 to 2.72 ns.
- Leaves are filled toward eight sinks within 100 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``). The builder still leaves many leaves part full, since most sit on gated nets of a few registers, and the ECO landing places keep their free slots: our floorplan check counts at least 12 within 150 um of each spare site (67 to 309 on the first base of run 042).

- Latency balancing works on the placement estimate, and the routed wires can leave a balanced group late: on the signed base of run 042c five leaves of ``clk_core_east1`` (controller copies and some select registers) read 0.2 ns later than every other register, behind a chain of three single-load delay buffers that balancing had put there, and the slow-corner spread was 0.499 ns against our 0.45 ns. Each closure round, on the extracted wires, looks at the latest ``clk_core`` register, and a balancing or tree-builder delay buffer (``clock_delay_*``, ``delaybuf_*``) that drives one load on its clock path is taken out where the spread, worked out from that buffer's delay over the registers below it, comes out at least 10 ps narrower; the nearest such buffer to the register goes first, until the spread is 0.40 ns or less, at most four a round (``clock_trim`` in ``flow/clock_guard.tcl``). On run 042c's signed base one buffer took the spread from 0.499 to 0.388 ns. Repair in the same round then sees the new arrivals.

The limits of insertion (3.0 ns), skew (0.45 ns slow, 0.25 ns fast) and the port register skew (0.5 ns) stay. On the routed base of run 043 the tree holds 1,302 buffers on clock nets (15,134 um²: 411 ``buf_1``, 466 ``buf_2``, 246 ``buf_4``, 173 ``buf_8``, 6 ``buf_16``), against 1,413 (29,980 um²) in release 1.2, and our clock check reads an insertion of 2.77 ns at most and a skew of 0.407 ns at the slow corner and 0.150 ns at the fast one, with the worst clock pin slew 0.208 ns slow and 0.129 ns fast. ``scripts/check_clocks.tcl`` reads the slew at every pin of every clock net, per corner and per mode, and fails on ``tests/cases/weak_clock_buffer.tcl``, which gives one tree buffer of a 392 um net the kit's smallest size (0.426 ns at the slow corner).

Fan-out buffers
~~~~~~~~~~~~~~~

Placement repair buffers every net over eight loads, and on run 040 it used 5,393 buffers where the least for the limit is about 4,370 (the sum over such nets of the loads beyond eight, seven more on each buffer). Most are in the crossbar, where one select bit drives the selectors of one egress bit and one staging bit drives all 32 selectors. Before the repair, every net that a cell drives into more than eight loads gets a tree planned from where its loads are: with ``b`` buffers the driver keeps its ``8 - b`` nearest loads and the rest are split into ``b`` groups of at most eight by halving along the wider side of their spread, ``b`` being the least that fits. Nets over 64 loads are grouped by eight first and the group buffers taken as the loads of the next level. The scan enable's flops are grouped by seven, so that every group keeps a slot for the flops of the ECOs. A net into two or more controller copies gets a tree for each copy's loads and one for the rest, so that no buffer drives two copies. On run 040's global placement this plans 4,419 buffers on 1,112 nets, against a least count of 4,365. The repair then sizes them and buffers only where slew, load or wire length need it.

Buffers with slack
~~~~~~~~~~~~~~~~~~

ECO 2 adds about 3,900 um², which took run 042c's base (49.8%) to 50.02% of the core, just over the band. The last closure round therefore gives each data buffer of eight or sixteen drives (not port, mouth or clock buffers) whose output has at least 0.8 ns of setup slack on the extracted wires the next smaller drive, kept where the output still has 0.4 ns and its loads see at most 0.6 ns of slew at the slow corner; repair in the same round then sees the new sizes. On run 042c's signed base this gave 203 buffers and 1,842 um² with the worst slack unchanged, and in run 043 199 buffers and 1,805 um². The smaller buffers' nets are routed again with the round's other changes, and run 043's base, whose last round read +0.03 ns before that route, missed setup at sign-off by 0.010 ns on one crossbar endpoint.

Timing closure
--------------

Every stage times with layer and via RC fitted to the kit's extraction of a routed run (run 022), per corner. Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, and the fitted values include that scale. On the run 020 layout the fitted estimate reads -2.259 ns where sign-off reads -2.351 ns. Over the 422 endpoints within 0.5 ns of failing at sign-off, the estimate is optimistic by up to 0.15 ns at the 90th percentile and 0.23 ns at the 95th, because one capacitance per layer misses the crowded crossbar bundles. Repair before routing therefore carries a setup margin of 0.25 ns.

After routing, a closure stage repairs against the extracted wires with sign-off's scale, so that its timing is sign-off's. The nets that it changes are timed on the placement estimate until they are routed again (nets that the script itself edits go into the extraction file as OpenROAD's estimate, since each ``read_spef`` replaces every parasitic: until run 039 they were read with no wire at all). The placement estimate reads long nets low: 0.10 pF of wire on a 430 um decoder net that extracts at 0.14 pF (run 039), and behind a gate of one drive that difference is worth about 0.4 ns. The sizing rounds carry 0.1 ns of setup margin, since they change only cell sizes on nets whose wires stay; the rebuffer round, whose new buffers drive such long nets on the estimate until routed, carries 0.2 ns (``CLOSURE_SETUP_MARGIN``), and its trial ended at +0.17 ns in the flow and +0.178 ns at sign-off. The estimate at global route is no substitute, since it reads the design far worse than sign-off (-6.04 against -2.684 ns on the run 030 base, run 032).

The closure keeps its change small, so that only the touched nets are routed again. It buffers the nets over the electrical limits, with 5% margins (``CLOSURE_DESIGN_MARGIN``), and sizes cells on the failing paths (``CLOSURE_REPAIR = sizing``). The full repair, which also takes out old buffer chains on failing paths and rebuffers and clones, changed 1,280 cells on the run 033 base where sizing changed 692. The mouth fences are dissolved first, since they have no room for the cells that repair adds or sizes up (run 031). Nets are split at a channel's mouth only where they enter it. The touched nets are routed globally with no Metal4 and half the Metal5 over each SRAM, and detailed routing is capped at 25 iterations. The nets of any violation left are routed globally again, up to twice, and the stage stops if a violation remains. Three rounds run, each from the extraction of the round before (``CLOSURE_REPAIRS`` = sizing sizing rebuffer). The kit has several cells in one drive only (``o21ai``, ``nand3``, ``xnor2``), so sizing alone left the set multiplexers that drive the long word nets into the decoders, and ``nand3`` gates in the crossbar that drive 87 fF, as the worst paths (-0.273 ns after two sizing rounds, run 039). The rebuffer round puts a buffer at the place of each such gate on a path within its margin whose output slew is over 0.75 ns, and then sizes. repair_timing's own buffer move is not used: on the routed database it stopped the tool in the global router (run 039). Up to run 037 its route ended with about 100 Metal4 shorts over SRAMs B0 and B4, on the nets that its 30% margins had buffered, and the finished base was signed off. On the base of run 038 with 5% margins the three rounds change 48, 9 and 31 cells and route 125, 38 and 67 nets clean (runs 038 and 039), and the last round is the signed-off database (``SIGNED_VARIANT`` = closure), from which the ECOs start.

The same repair one step earlier, on the global routes before the first detailed route (run 034), took the estimate from -8.15 to -4.49 ns, but its detailed route stalled at about 800 violations, Metal4 shorts with the SRAM supplies over B3 and A3 on the nets that repair had added in channel 3. The global guides keep off the macros, and neither a region adjustment (runs 024, 033) nor an obstruction (runs 033, 034, also in the SRAM master) changes them; the shorts are the detailed router's own detours over the SRAMs near the crowded mouths. Sending the repaired nets out through their own channel's mouth kept them off the macros but put the long wire back behind the mouth buffer (-9.42 ns). The repair is out of the route stage again. Setup in ``func`` stays open with its best figure and cause in the pending list.

Run 036 found the cause of the long wires upstream of the repair: the global router itself. The layer adjustments of the route stage (0.65 on Metal2, 0.3 on Metal3, 0.15 above) leave too few vertical tracks in the spine, which carries every bus between the channel mouths, the configuration corridor and the north pair, and the router's congestion iterations send what does not fit round through the east region (a 520 um net in the spine routed 1,842 um long; -8.15 ns and 71 units of overflow at global route on the run 033 tree). Timing-driven global routing, a resistance-aware or a different global router, and buffering every long wire at placement did not help. Adjustments of 0.3 on Metal2 and 0.1 above end the global route without overflow at -1.96 ns, and with them the stock repair on the global routes finds room for its buffers (-1.43 ns, TNS -35.9 ns). Its first detailed route converged in 17 iterations, and sign-off timed that route at -2.164 ns (TNS -126.8 ns, against -5.662 and -654.4 ns), with only the channel set select and the crossbar families left. The antenna round that follows it converged slowly and was still running when it was stopped, and diodes put in at global route slowed the first route instead, so the flow is unchanged and no base of this kind has been signed off. The next step is that flow with an antenna step that does not reroute the spine wholesale, then the ECOs and the whole sign-off on its base.

Run 037 took those settings into the flow (``flow/route.tcl``, ``SKIP_INCREMENTAL_REPAIR`` = 0, global route at two threads and detailed route at seven) with an antenna step of its own after the detailed route (``antenna_diodes`` in ``flow/eco.tcl``): a diode at the cell of each gate pin that breaks a rule, legalized with every other cell locked, and the ECO route of those nets, which keeps every other wire. On t13's route it put 176 diodes on the 163 nets and ended clean with no antenna miss in 78 minutes, two stock rounds included for the 17 nets whose diode found a free site only far from its gate. Sign-off of that base timed -2.202 ns on 211 endpoints (TNS -129.3 ns): the channel set select to the corrected select registers is now the one large family. Its worst path is 8.6 ns of data, of which the decoder takes about 4.5 ns after the select, so closing it needs the decoder's cells sized up or the select moved a stage earlier, not shorter wires. One closure round of sizing on the extracted wires of that base reached -1.05 ns in the flow's estimate, but its route stood at about 100 Metal4 violations with the supplies of the check pair's SRAM, on the check channel's word nets, the failure of runs 032 and 033 (run 037).

Budgets
-------

For a register-to-register path on ``clk_core`` the available time is the period less the setup uncertainty, 7.142 - 0.215 = 6.93 ns (the uncertainty is 3% of 7.142 ns, 0.214 ns, taken as 0.215 ns). For a port path the outside delay is taken off as well, so the ingress has 7.142 - 3.6 - 0.215 = 3.33 ns and the configuration inputs 25 - 10 - 0.75 = 14.25 ns. Port budgets count from the mean clock arrival at the port registers. The estimates are at the slow corner, and the 5% OCV derate is then applied to them. The margin is the available time less the derated estimate, and it must still cover the setup time of the capturing flop (about 0.35 ns at the slow corner) and the clock skew.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - path
     - estimate (ns)
     - derated (ns)
     - available (ns)
     - margin (ns)
   * - SRAM clock to capture register
     - 5.4
     - 5.67
     - 6.93
     - 1.26
   * - capture to corrected select register in the spine (set multiplexer, up to 1,430 um of wire for check bytes, ECC)
     - 5.0
     - 5.25
     - 6.93
     - 1.68
   * - corrected select register to select register beside the crossbar (about 600 um)
     - 1.2
     - 1.26
     - 6.93
     - 5.67
   * - select and staging registers to egress register
     - 5.8
     - 6.09
     - 6.93
     - 0.84
   * - downlink stage to stage (870 um)
     - 1.5
     - 1.58
     - 6.93
     - 5.35
   * - ingress pin to ingress register (input 3.6 ns)
     - under 1.0
     - under 1.05
     - 3.33
     - over 2.28
   * - egress register to pin (output 2.9 ns)
     - under 1.5
     - under 1.58
     - 4.03
     - over 2.45
   * - downlink pin to stage 1, stage 3 to pin (3.2 ns)
     - under 1.0
     - under 1.05
     - 3.73
     - over 2.68
   * - configuration pins to and from ``clk_sc`` registers (10 ns)
     - under 1.5
     - under 1.58
     - 14.25
     - over 12.67

The crossbar path has the least margin and is also the most crowded region, so its placement is watched first. Hold at the SRAM inputs needs care. At the slow corner ``A_DIN`` and ``A_BM`` hold for up to 1.05 ns and ``A_ADDR`` for up to 0.85 ns, so the write and address nets get delay cells, and the early SRAM clock helps here too. Hold is also met at the fast corner with 50 ps of uncertainty.
