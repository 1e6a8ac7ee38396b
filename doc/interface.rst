Foix-ELX interface
==================

Foix-ELX takes the 32 uplink e-links from the I/O cells, packs every group of four ports into its field of a frame, maps each egress bit from any frame bit through tables held in SRAM, and sends one 32-bit word per ``clk_core`` cycle to the FEC encoder. The tables are written and read back in-band over a byte stream on ``clk_sc``. The 80-bit downlink frame bus passes through the block in three register stages.

This document states what is seen at the ports and in the registers, fully enough to build a reference model from. ``SLOTS`` is the number of slots of a frame (8 in this revision). All values are unsigned and bit 0 is the least significant bit.

Ports
-----

Every input is sampled on the rising edge of its clock and every output changes after a rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``clk_sc``
     - in
     -
     - slow-control clock
   * - ``rst_sc_n``
     - in
     - async
     - slow-control reset, active low
   * - ``ingress_data[127:0]``
     - in
     - core
     - port ``p`` (0 to 31) on bits ``4p+3:4p``
   * - ``ingress_valid[31:0]``
     - in
     - core
     - bit ``p`` qualifies the bits of port ``p`` in this cycle
   * - ``egress_data[31:0]``
     - out
     - core
     - mapped egress word, zero while ``egress_valid`` is low
   * - ``egress_valid``
     - out
     - core
     - a word of a committed frame is present
   * - ``egress_sof``
     - out
     - core
     - first word of a frame, low while ``egress_valid`` is low
   * - ``egress_frame[1:0]``
     - out
     - core
     - two low bits of the frame number, zero while ``egress_valid`` is low
   * - ``downlink_in_data[79:0]``
     - in
     - core
     - downlink frame bus from the deframer
   * - ``downlink_in_valid``
     - in
     - core
     - downlink frame present
   * - ``downlink_out_data[79:0]``
     - out
     - core
     - ``downlink_in_data`` after three register stages
   * - ``downlink_out_valid``
     - out
     - core
     - ``downlink_in_valid`` after three register stages
   * - ``cfg_in_data[7:0]``
     - in
     - sc
     - configuration byte
   * - ``cfg_in_last``
     - in
     - sc
     - last byte of a configuration packet
   * - ``cfg_in_valid``
     - in
     - sc
     - a byte is offered
   * - ``cfg_in_ready``
     - out
     - sc
     - the byte is taken when ``cfg_in_valid`` and ``cfg_in_ready`` are both high
   * - ``cfg_out_data[7:0]``
     - out
     - sc
     - answer byte, zero while ``cfg_out_valid`` is low
   * - ``cfg_out_last``
     - out
     - sc
     - last byte of an answer, low while ``cfg_out_valid`` is low
   * - ``cfg_out_valid``
     - out
     - sc
     - an answer byte is offered, held, with ``cfg_out_data`` and ``cfg_out_last``, until the byte is taken
   * - ``cfg_out_ready``
     - in
     - sc
     - the byte is taken when ``cfg_out_valid`` and ``cfg_out_ready`` are both high
   * - ``scan_en``
     - in
     -
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     -
     - bypasses the reset synchronizers, low in functional mode
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs, chain 7 on ``clk_sc``
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs, low in the RTL until chains are inserted

In functional mode ``clk_core`` runs at 140 MHz and ``clk_sc`` at 40 MHz, at any phase to each other. Other frequencies are outside this specification. ``scan_en`` and ``test_mode`` are held low in every functional test.

Frame and ingress
-----------------

A frame has ``SLOTS`` slots of one ``clk_core`` cycle each and ``32*SLOTS`` bits. The eight groups ``g`` (0 to 7) of four ports ``4g`` to ``4g+3`` each own a field of ``4*SLOTS`` bits. In slot ``s`` of a frame, group ``g`` writes the nibble at frame bits ``4*SLOTS*g + 4s + 3`` down to ``4*SLOTS*g + 4s``. Lane ``l`` (0 to 3) of that nibble is frame bit ``4*SLOTS*g + 4s + l`` and comes from the ingress bits sampled in that slot, by the group's mode:

.. list-table::
   :header-rows: 1

   * - mode code
     - mode
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - 0
     - 1x560
     - port ``4g`` bit 0
     - port ``4g`` bit 1
     - port ``4g`` bit 2
     - port ``4g`` bit 3
   * - 1
     - 2x280
     - port ``4g`` bit 0
     - port ``4g`` bit 1
     - port ``4g+1`` bit 0
     - port ``4g+1`` bit 1
   * - 2
     - 4x140
     - port ``4g`` bit 0
     - port ``4g+1`` bit 0
     - port ``4g+2`` bit 0
     - port ``4g+3`` bit 0
   * - 3
     - group off
     - 0
     - 0
     - 0
     - 0

A lane whose port has ``ingress_valid`` low in that cycle writes 0, and the frame timing never stretches. Ports and bits not named in the table are ignored. The slot counter runs from reset and never stops, so frames follow one another without gaps.

Mapping and egress
------------------

Each egress word is one slot of the frame being sent. Word ``w`` (0 to ``SLOTS-1``) of frame ``F`` uses the table word at address ``{mapping, w}`` of the active set, where ``mapping`` is the active mapping. Egress bit ``b`` takes the 8-bit select ``sel(b)`` of that word and is frame bit ``sel(b)`` of ``F``, or 0 when ``sel(b)`` is ``32*SLOTS`` or more.

The frame is sent two cycles after its last slot is sampled. If the last slot of ``F`` is sampled at rising edge ``E``, word ``w`` of ``F`` is on the egress ports from edge ``E+2+w`` until edge ``E+3+w``, with ``egress_sof`` high for ``w = 0``. The latency from the last ingress cycle to the first egress word is therefore two cycles for every mapping, against the bound of five. One word leaves in every cycle, so the payload rate is 32 bits per cycle.

``egress_valid`` is low from reset until the first frame mapped after a commit, and then high in every cycle. ``egress_frame`` gives bits 1:0 of the number of the frame being sent, which is held for all its words and steps by one from each frame to the next. The frame counter is cleared by ``rst_core_n``, so the first frame that starts to fill after that reset is number 0.

Tables
------

Two table sets, A (0) and B (1), each hold five 64x64 SRAMs. Data macros 0 to 3 hold the selects, and macro 4 holds the check bytes. At any time one set is active and read every cycle by the egress path, and the other is standby and serves the configuration packets. Each set stores eight mappings of ``SLOTS`` words, at word addresses ``{mapping[2:0], slot[2:0]}``. Addresses whose slot is ``SLOTS`` or more are stored but never used by the egress path.

Bits ``8k+7:8k`` of data macro ``m`` hold the select of egress bit ``8m+k``. The select of egress bit ``b`` in a word therefore lies in macro ``b/8``, byte ``b mod 8``.

Error correction
~~~~~~~~~~~~~~~~

Every 32 select bits of a word are protected by a (40,32) Hsiao SEC-DED code. Code word ``g`` (0 to 7) carries the selects of egress bits ``4g`` to ``4g+3``, which are bits ``32h+31:32h`` of data macro ``g/2`` with ``h = g mod 2``. Its check byte is byte ``g`` (bits ``8g+7:8g``) of the check macro at the same address.

Check bit ``j`` is the XOR of the data bits ``i`` whose column ``H(i)`` has bit ``j`` set. The columns, for data bits 0 to 31 in order, are:

``07 0b 0d 0e 13 15 16 19 1a 23 25 2a 38 43 45 58 62 64 68 70 83 85 94 98 a4 a8 b0 c2 c4 c8 d0 e0`` (hex)

Every column has three bits set and each check bit covers twelve data bits. Check bit ``j`` has the column with only bit ``j`` set.

On every read of the active set, each code word is decoded. The syndrome is the stored check byte XOR the check byte computed from the stored data. The outcome is:

- syndrome zero: the data is used as read.
- syndrome equal to ``H(i)``: data bit ``i`` is inverted before use.
- syndrome with one bit set: a check bit is in error, and the data is used as read.
- any other syndrome: an uncorrectable error, and the data is used as read.

The table contents are never changed by a read. The SRAMs power up with unknown contents, so a mapping must be written in full before it is committed.

Configuration packets
---------------------

Packets arrive on ``cfg_in_*`` and answers leave on ``cfg_out_*``. A packet is a run of bytes ending with ``cfg_in_last`` high, and an answer is a run of bytes ending with ``cfg_out_last`` high. Every packet gets exactly one answer, except that a reset drops each packet whose last byte was taken and whose answer was not taken in full, with the rest of that answer. Such a packet was carried out whole or not at all. Answers leave in the order of their packets. The first byte of a packet is the header, with the opcode in bits 7:4 and an argument in bits 3:0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 26 50

   * - opcode
     - name
     - bytes after the header
     - action
   * - 1
     - table write
     - word address, 8 data bytes
     - writes data macro ``m`` (argument 0 to 3) of the standby set at the address, with its check bytes ``2m`` and ``2m+1`` computed and written in the same cycle
   * - 2
     - raw write
     - word address, byte mask, 8 data bytes
     - writes macro ``m`` (argument 0 to 4) of the standby set as given, only the bytes whose mask bit is set, and computes no check byte
   * - 3
     - read-back
     - word address
     - reads macro ``m`` (argument 0 to 4) of the standby set as stored, without correction
   * - 4
     - commit
     - none
     - makes the standby set active with mapping ``n`` (argument 0 to 7) at the next frame boundary
   * - 5
     - register write
     - register address, data byte
     - writes a register
   * - 6
     - register read
     - register address
     - reads a register

The word address byte is ``{2'b00, mapping[2:0], slot[2:0]}``. Data bytes come in order from byte 0 (bits 7:0 of the macro word) to byte 7 (bits 63:56). Mask bit ``k`` enables byte ``k``.

Answers
~~~~~~~

The first byte of an answer is ``{opcode, code}``, with the opcode of the packet and a result code. Only a successful read-back or register read adds bytes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - code
     - name
     - meaning
   * - 0
     - done
     - the action was carried out. A read-back adds the 8 bytes of the word, byte 0 first, and a register read adds the register's value.
   * - 1
     - length
     - the packet had fewer or more bytes than its opcode needs. Nothing was done.
   * - 2
     - opcode
     - the opcode is not one of the table above. Nothing was done.
   * - 3
     - address
     - the argument, word address or register address is out of range, or the register is read-only. Nothing was done.
   * - 13
     - discarded
     - the bytes up to this ``cfg_in_last`` were dropped after a reset. The opcode field is 0.

A packet is judged once its last byte has arrived, so an error answer always follows the whole packet. Where several codes apply, opcode (2) wins over length (1), and length over address (3). The argument of a register write or read is ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ``STATUS``
     - read
     - [0] reset seen, [1] copy disagreement, [2] active set, [5:3] active mapping, [6] commit pending (reads 0, since a read waits for a pending commit), [7] egress running (a commit has been taken since ``rst_core_n``). Bits 0 and 1 are sticky and cleared by the read that returns them. A read whose answer a reset drops therefore loses bit 1, while bit 0 is set again by the reset.
   * - 0x01
     - ``MODE_NEXT_LO``
     - read, write
     - standby mode codes of groups 0 to 3, group ``g`` in bits ``2g+1:2g``
   * - 0x02
     - ``MODE_NEXT_HI``
     - read, write
     - standby mode codes of groups 4 to 7, group ``g`` in bits ``2(g-4)+1:2(g-4)``
   * - 0x03
     - ``MODE_LO``
     - read
     - active mode codes of groups 0 to 3
   * - 0x04
     - ``MODE_HI``
     - read
     - active mode codes of groups 4 to 7
   * - 0x05
     - ``SLOTS``
     - read
     - the number of slots of a frame

All mode registers reset to 0 (1x560). A commit copies ``MODE_NEXT_LO`` and ``MODE_NEXT_HI`` into the active modes, which take effect on the same frame as the new set. Reset seen is set by every reset that reaches the configuration path, that is by either reset. Copy disagreement is set in any cycle in which one of the three controller copies differs from their vote. Addresses 0x06 and 0x07 are reserved for the error flags and count of the second revision (see below) and answer code 3 here.

Commit and swap
---------------

A commit makes the standby set active and names its mapping. The controller takes it at the next frame boundary, which is the edge at which slot 0 of a frame is sampled. That frame ``F``, from its first ingress slot to its last egress word, is packed with the new group modes and mapped by the new set and mapping, and every earlier frame is packed and mapped entirely by the old ones. No frame is ever mapped partly by each set.

The commit's answer is sent once the table read has switched to the new set. From then on the configuration packets reach the new standby set, which is the set that was active. The parser takes no other packet between the commit and its answer.

When the parser is idle, the controller takes a commit at the first frame boundary that comes at least six ``clk_core`` cycles after the commit's last byte is taken. The host can also rely on this order: every frame whose first word leaves after the last byte of the commit's answer is taken is mapped by the new set, and every frame whose first word leaves before the commit's first byte is offered is mapped by the old one. Frames in between are each mapped wholly by one of them, and once a frame is mapped by the new set, no later frame goes back.

Concurrent requests
-------------------

The parser handles one packet at a time, in order of arrival, and starts the next packet only after the last byte of the previous answer has entered the outbound FIFO. The cases below follow from that rule and from the commit rule.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - write or read-back queued behind a commit
     - held until the commit's answer, then carried out on the new standby set
   * - commit queued behind a write or read-back
     - the write lands in the old standby set, which the commit then makes active. A read-back answer is complete before the commit is taken.
   * - read-back of a word being written
     - the earlier packet completes first, so a read-back after a write returns the written word
   * - two commits back to back
     - each swaps the sets. The second is taken at a later frame boundary than the first, and both answers are sent in order.
   * - commit whose last byte is taken fewer than six ``clk_core`` cycles before a frame boundary
     - taken at the next boundary after that one, with the parser idle. No frame is split.
   * - read-back answer still waiting on ``cfg_out_ready`` when a commit follows
     - the commit is not taken until the whole read-back answer has entered the outbound FIFO, so the answer keeps the requested word
   * - select at or above ``32*SLOTS``
     - the egress bit is 0
   * - lane whose valid is low
     - its frame bit is 0
   * - group mode change
     - written to ``MODE_NEXT_*`` and applied with the next commit, on the same frame as the new set
   * - reserved mode code 3
     - the group field is all zero

Resets
------

Both resets are asserted asynchronously and released synchronously in their own domain. The ingress, staging, egress and downlink registers clear as soon as ``rst_core_n`` falls. The controller, the modes and the ``clk_core`` side of the configuration path clear within three ``clk_core`` edges of the reset reaching them, through a synchronized clear. The configuration path (both FIFOs, the parser and the reply serializer) is held in reset while either reset is low.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - clears the controller (set A active, mapping 0, no commit pending), ``STATUS`` bit 1, the active and standby modes, the frame counter, the staging registers and the egress register. ``egress_valid`` stays low until the first frame after the next commit. ``downlink_out_valid`` goes low and the downlink pipeline restarts. The configuration path drops the packets and answers in flight and sets reset seen. The table contents are kept.
   * - ``rst_sc_n`` alone
     - the configuration path drops the packets and answers in flight and sets reset seen. The controller, the modes, ``STATUS`` bit 1, the tables and the traffic on egress and downlink are kept. A commit already taken by the controller still completes, and its answer is dropped.
   * - both
     - the union of the two rows above

After either reset the parser drops bytes up to and including the next ``cfg_in_last`` and answers them with a single byte of code 13 (``0x0D``), so the host gets a reply and can read ``STATUS`` and send the packet again. ``cfg_in_ready`` is low while the configuration path is in reset, and ``cfg_out_valid`` is low while it is in reset.

A table write is never cut by a reset. A reset that falls while a table write or commit is being issued either lets the whole write or commit happen or none of it, because the assertion is synchronized into ``clk_core`` before it clears the parser, the table-write registers and the commit request. The registers that drive the SRAM inputs have no asynchronous reset.

Each reset must stay low for at least 8 ``clk_sc`` cycles (200 ns) with both clocks running. That covers the two-stage synchronizers of both domains and the synchronized assertion in ``clk_core``, with margin. ``cfg_in_ready`` rises within 4 ``clk_sc`` cycles after both resets are high.

Slot 0 of frame 0 and the first downlink input that passes are sampled at the third ``clk_core`` edge after ``rst_core_n`` rises. That is the fourth edge when the rise falls inside the synchronizer's window, and the first with ``test_mode`` high.

Downlink
--------

The downlink bus passes through three register stages. ``downlink_in_data`` and ``downlink_in_valid`` sampled at edge ``k`` appear on ``downlink_out_data`` and ``downlink_out_valid`` from edge ``k+2`` to edge ``k+3``. The data stages load only when their valid is high, so ``downlink_out_data`` holds the last valid frame while ``downlink_out_valid`` is low. ``rst_core_n`` clears the data stages to zero.

Second revision
---------------

The second revision is the base revision with two changes, a swap rule that starts every new set on a frame whose number is a multiple of four, and error flags and a corrected-read count for the tables. Everything in the sections above holds for it except where this section says otherwise.

Swap on frame 0
~~~~~~~~~~~~~~~

A pending commit is taken only at a frame boundary whose new frame has bits 1:0 of its number equal to 0. It is taken at the first such boundary from the one at which the base revision would take it. The first frame mapped by the new set and packed with the new group modes therefore has ``egress_frame`` equal to 0 on all its words, and so has every frame that a commit starts.

The rule tests the frame counter of the section Mapping and egress, the number that ``egress_frame`` shows for that frame's words. The counter is cleared by ``rst_core_n``, so the first frame after that reset is number 0 and the eligible frames are 0, 4, 8 and so on.

A commit now waits up to four frames (``4*SLOTS`` = 32 ``clk_core`` cycles) in the controller, against one frame in the base revision. Its answer is sent, as before, once the table read has switched to the new set, and the parser takes no packet in between, so the answer and every packet behind it wait that much longer. The order that a host can rely on (section Commit and swap) is unchanged. No frame is mapped partly by each set, and the latency from the last ingress cycle of a frame to its first egress word stays two cycles, against the bound of five.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - commit pending at a boundary whose new frame number is not a multiple of four
     - the commit stays pending and the frame is mapped by the old set
   * - commit whose last byte is taken fewer than six ``clk_core`` cycles before an eligible boundary
     - taken at the next eligible boundary, four frames later
   * - two commits back to back
     - the second is taken at an eligible boundary at least four frames after the first. Both swap the sets and both answers are sent in order.
   * - ``rst_core_n`` while a commit is pending
     - the commit is dropped and never taken, and its answer is dropped. The controller restarts with set A active and mapping 0, as for any core reset.
   * - ``rst_sc_n`` alone while a commit is pending
     - the commit is still taken at the next eligible boundary and its answer is dropped. The answer of code 13 to the discarded bytes is sent only after that take.
   * - group mode change
     - applied with the next commit, on the same frame as the new set

Table error flags
~~~~~~~~~~~~~~~~~

Each table read of the active set is checked through the syndromes of its eight code words (section Error correction). A code word is classed by its syndrome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - syndrome
     - class
   * - zero
     - no error
   * - equal to the column of a data bit, or exactly one bit set
     - single error (the code word is corrected, section Error correction)
   * - any other nonzero syndrome
     - uncorrectable error

A read counts only when its word is sent with ``egress_valid`` high. Reads before the first commit after ``rst_core_n``, whose words leave with ``egress_valid`` low, set nothing, so unwritten SRAM contents never reach the flags or the count. Read-backs of the standby set are not decoded and set nothing.

A read with a single error in at least one of its code words is a corrected read and adds one to the count, however many of its code words have a single error. A read with an uncorrectable error in at least one code word sets the double-error flag of the set that the word was read from, which is the active set of its frame. A read with both classes in different code words does both. A code word with three or more errors whose syndrome equals a column or has one bit set is miscorrected and counted as a corrected read.

A transient in the address logic of one table channel, which reads that channel's macro at another word than the other four, can also add to the count or set a double-error flag, although the stored words are intact.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - address
     - name
     - access
     - bits
   * - 0x06
     - ``ERRORS``
     - read
     - [0] double-error flag of set A, [1] double-error flag of set B, [7:2] zero. Both flags are sticky and are cleared by the read that returns them.
   * - 0x07
     - ``CORRECTED``
     - read
     - number of corrected reads, 0 to 255. It stops at 255 and is cleared by the read that returns it.

Both registers are read-only, so a register write to either address answers code 3 and changes nothing. Addresses from 0x08 up answer code 3. A read of ``ERRORS`` leaves ``CORRECTED`` unchanged and a read of ``CORRECTED`` leaves the flags unchanged.

A read of ``STATUS``, ``ERRORS`` or ``CORRECTED`` returns the register as it stood before the read, and the clear takes effect at the same time. An error recorded in the cycle of the clear is kept, so no error is lost between two reads. A read of one of these three registers is carried out only once the answer of the previous read of one of them has been taken in full or dropped by a reset. Until then it waits, and the packets behind it wait with it. Seen from the ports, every word that leaves before the first byte of the read packet is offered is counted by that read or an earlier one, and every word that leaves after the last byte of its answer is taken is counted by a later read. Words in between are counted by this read or the next one, and which of the two is free. Each corrected read is counted by exactly one read of ``CORRECTED`` as long as the count stays below 255.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - read of ``CORRECTED`` in the cycle the count goes up
     - returns the count without that read's increment. The count is 1 afterwards.
   * - read of ``ERRORS`` in the cycle a new uncorrectable error is recorded
     - returns the flags without the new one, which stays set afterwards
   * - count at 255 and a further corrected read
     - the count stays 255 and the read is not counted
   * - read of ``CORRECTED`` at 255 in the cycle of a further corrected read
     - returns 255. The count is 1 afterwards.
   * - single errors in several code words of one read
     - the count goes up by one
   * - single error and uncorrectable error in different code words of one read
     - the count goes up by one and the flag of the set is set
   * - commit and register read
     - the parser carries out no read while a commit is pending, so a read queued behind a commit waits for its answer. Every read is recorded against the set of its own frame, so frames before and after the swap reach the flags of their own sets.
   * - raw write of a standby word
     - sets nothing until the word is read by the egress path after a commit
   * - read whose answer is lost to a reset
     - when ``rst_sc_n`` alone drops the answer before its last byte is taken, what the read returned is given back when the configuration path's reset is released in ``clk_core``, before ``cfg_in_ready`` rises. The returned flags (``ERRORS`` bits and ``STATUS`` bit 1) are set again, and the returned count is added to the reads counted since, stopping at 255. ``STATUS`` bit 0 tells the host that a reset was seen.

.. list-table:: Reset values of ``ERRORS`` and ``CORRECTED``
   :header-rows: 1
   :widths: 28 72

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - both cleared to 0. No read counts until the first frame after the next commit.
   * - ``rst_sc_n`` alone
     - both kept, and reads of the egress path are still counted while the configuration path is in reset
   * - both
     - both cleared to 0
