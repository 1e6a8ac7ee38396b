Foix-ELX integration notes
==========================

Foix-ELX is a hard block placed between the I/O cells of the 32 uplink e-links and the FEC encoder. It maps the uplink payload into one 32-bit word per ``clk_core`` cycle for the FEC encoder and carries the downlink deframer's 80-bit frame bus from its west edge to its east edge in three register stages. Its tables are loaded and read back over the configuration byte stream from the slow-control block. The ports, packets and registers are specified in the Foix-ELX interface.

We deliver two revisions, the base and a second revision with two ECOs. Both have the same outline, pins and power pins.

Outline and pins
----------------

The block is a rectangle of 1,795.68 by 1,130.22 um (2.0295 mm², 1.589:1) with its long side west to east, fixed at RTL freeze. The floorplan places every signal pin at the position given in the pin order file, and the LEF view gives the same coordinates. Pins are on Metal2 on the north and south edges and on Metal3 on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - pins
     - order
   * - south
     - ``ingress_data[127:0]``, ``ingress_valid[31:0]``
     - port 0 at the west end to port 31 at the east end, each port's valid followed by its four data bits, under the east part of the block
   * - south
     - ``clk_core``, ``rst_core_n``
     - below the middle of the block, west of the ingress run
   * - east
     - ``egress_data[31:0]``, ``egress_valid``, ``egress_sof``, ``egress_frame[1:0]``
     - middle of the part below the north-east macros
   * - east
     - ``downlink_out_data[79:0]``, ``downlink_out_valid``
     - lower part, in the same order as the inputs on the west edge
   * - west
     - ``downlink_in_data[79:0]``, ``downlink_in_valid``
     - lower part
   * - west
     - ``cfg_in_*``, ``cfg_out_*``, ``clk_sc``, ``rst_sc_n``
     - lower part, above the downlink inputs
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - above the middle of the block

The pin order file gives the exact sequence on every edge. The downlink bus enters and leaves at the same height, so the chip can route it straight across.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - clock
     - functional
     - scan shift
     - note
   * - ``clk_core``
     - 140 MHz (7.142 ns)
     - 25 MHz (40 ns)
     - ingress, egress, downlink, tables
   * - ``clk_sc``
     - 40 MHz (25 ns)
     - 25 MHz (40 ns)
     - configuration stream, asynchronous to ``clk_core``

The block is timed with a setup uncertainty of 3% of each period and a hold uncertainty of 50 ps. The functional frequencies and the free phase of the two clocks are those of the Foix-ELX interface, section Ports. The configuration path crosses between the clocks through asynchronous FIFOs. The clock insertion delay to the port registers is in the Liberty view.

Resets
------

``rst_core_n`` and ``rst_sc_n`` are active low and may be asserted and released asynchronously. The block releases them synchronously inside. Each reset must stay low for at least 8 ``clk_sc`` cycles (200 ns) with both clocks running.

- ``rst_core_n`` clears the table controller, the group modes, the frame counter, the egress and the downlink valids. The tables are kept. ``egress_valid`` then stays low until the first frame after the next commit.
- ``rst_sc_n`` clears only the configuration path. Traffic on egress and downlink continues with the same tables and mapping.
- Either reset drops the configuration packets and answers in flight. ``cfg_in_ready`` is low during the reset and rises within 4 ``clk_sc`` cycles after both resets are high.

``test_mode`` bypasses the reset synchronizers, so that the reset pins act directly in test. It and ``scan_en`` must be low in functional operation.

Power
-----

The block has one supply, VDD and VSS at 1.2 V (1.08 V at the slow corner). Its grid is on Metal5 and TopMetal1. The block's power pins are its TopMetal1 straps, which run north to south over the whole block, and their positions are in the LEF view.

- The chip feeds them from its own TopMetal2 straps, which run west to east across the block and connect to our TopMetal1 straps of the same net where they cross.
- Our IR analysis assumes chip TopMetal2 straps of each net every 150 um over the block. A wider pitch must be checked with us.
- The block draws nothing on TopMetal2. TopMetal2 over the block belongs to the chip.
- The static drop inside the block stays within 3% of the supply on each rail, measured from those crossings. The drop on the chip's own straps comes on top of it and belongs to the chip's share.

The SRAM reads take about 27 mW (an estimate from the kit's typical SRAM model). The total power of the block will be given from the workload run.

Port timing
-----------

The block is closed against the outside delays below at the slow corner, with a ``sg13g2_buf_4`` driving every input and 10 fF on every output. The budgets count from the mean clock arrival at the port registers, and the minimum outside delay is 0 ns on every port.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - ports
     - clock
     - outside delay
     - left inside
     - neighbour
   * - ``ingress_*``
     - ``clk_core``
     - input 3.6 ns
     - 3.33 ns
     - e-link I/O cells
   * - ``egress_*``
     - ``clk_core``
     - output 2.9 ns
     - 4.03 ns
     - FEC encoder
   * - ``downlink_in_*``
     - ``clk_core``
     - input 3.2 ns
     - 3.73 ns
     - downlink deframer
   * - ``downlink_out_*``
     - ``clk_core``
     - output 3.2 ns
     - 3.73 ns
     - downlink neighbour to the east
   * - ``cfg_*``
     - ``clk_sc``
     - 10 ns in and out
     - 14.25 ns
     - slow-control block

The time left inside is the period less the outside delay and the setup uncertainty. No input reaches an output without passing a register.

Scan
----

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 6 are on ``clk_core`` and chain 7 is on ``clk_sc``, and both clocks shift at 25 MHz from their own pins. ``scan_en`` selects shift and ``test_mode`` must be high during test. The SRAMs are not in the chains and their BIST pins are tied off inside.

Configuration host
------------------

Every packet gets exactly one answer, except that a reset drops each packet whose last byte was taken and whose answer was not taken in full, with the rest of that answer. Such a packet was carried out whole or not at all. A host that misses an answer, or gets the answer ``0x0D``, or knows that a reset occurred, should do the following:

- Send a register read of ``STATUS`` (0x00). If a reset occurred and no packet has been answered since, this first packet is discarded and answered ``0x0D``, so send it again.
- Bit 0 tells that a reset reached the configuration path. It is cleared by that read.
- Bits 2 and 5:3 give the active set and mapping. Compare them with what was last committed to learn whether a commit whose answer was lost took effect.
- A commit makes active whatever the standby set holds. If a write sent before a commit got ``0x0D`` or no answer, write that mapping again in full into the standby set and commit again, whether or not the first commit took effect.
- Otherwise send the commit again only if it did not take effect.
- If bit 7 (egress running) is low, the core was reset or nothing has been committed since power-up. Set A is then active and set B is standby, and ``MODE_NEXT_LO`` and ``MODE_NEXT_HI`` are back to 0. Write the wanted mapping into the standby set in full, write the modes, and commit.

Revisions
---------

The base revision ships without the two changes below. The second revision contains both, applied as ECOs on the routed base database, with the same outline, pins and power pins.

- The swap rule. A commit is taken only at a frame boundary where bits 1:0 of the new frame's number are zero, so the first frame mapped by the new set has ``egress_frame`` equal to 0. A commit and its answer can then wait up to three more frames.
- Table error flags. Register ``0x06`` (``ERRORS``) holds a sticky double-error flag for each set, set by an uncorrectable error, and register ``0x07`` (``CORRECTED``) a saturating 8-bit count of table reads with a corrected error. Only reads of words sent with ``egress_valid`` high count. Reading a register clears it, and a read whose answer a reset drops gives back what it returned. In the base revision both addresses answer with code 3.

Hand-off views
--------------

Each revision is delivered with the views below, written from its finished database into ``build/handoff/base/`` and ``build/handoff/eco2/`` by ``make handoff``, which first brings the base and both ECOs up to date. ``make handoff_views`` writes the views alone, once both databases are finished. The base revision's views come from the last closure round of the base (run 040's database, which run 047 rebuilt to the same DEF file), and the second revision's from the mended second revision of run 047, which applies ECO 1 and the mended ECO 2 to that base. The base is signed off (SIGNOFF PASS); the mended second revision passes every check of the sign-off command but the ECO cell budget, which is open (Open items below). Release 1.2's views, whose second revision has the two faults of the table error registers, are those that ``make handoff`` writes at commit 126a157.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - view
     - files
     - contents
   * - database
     - ``foix_elx.odb``
     - the finished OpenROAD database
   * - GDS
     - ``foix_elx.gds``
     - the layout, with nothing drawn on TopMetal2
   * - LEF
     - ``foix_elx.lef``
     - abstract with the outline, signal pins, TopMetal1 power pins and obstructions on Metal1 to TopMetal1
   * - Liberty
     - ``foix_elx_slow.lib``, ``foix_elx_typ.lib``, ``foix_elx_fast.lib``
     - timing of the block's ports at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C) corners, in functional mode
   * - netlist
     - ``foix_elx.v``, ``foix_elx_power.v``
     - gate-level Verilog with scan inserted, without and with power pins
   * - SPEF
     - ``foix_elx_slow.spef``, ``foix_elx_typ.spef``, ``foix_elx_fast.spef``
     - parasitics of the routed block at each extraction corner
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - constraints of the functional and scan shift modes
   * - pin order
     - ``pin_order.txt``
     - edge, layer, position and size of every signal pin, in order along each edge

We write the views as follows:

- Each Liberty model is written in an OpenROAD session of its own, with only that corner's cell and SRAM libraries and the SPEF of the matching extraction corner loaded. With several corners in one session, the fast model would take the slow corner's clock-to-output delays and hide hold misses at the chip.
- The models are written from the functional constraints without ``set_driving_cell``, because the model writer counts the clock port's driving cell into every arc. The chip adds its own drivers. The derates, port delays and loads of the SDC are not part of the models.
- The flow extracts the routed block once, with the kit's single RC model. The typical SPEF is that extraction, and the slow and fast SPEF are the same extraction with its capacitance unit scaled by 1.12 and 0.88, as sign-off reads it.
- Fill cells are in neither netlist. The netlist with power pins keeps the antenna diodes, which LVS of the chip needs, and the plain netlist leaves them out like the flow's own final netlist.
- Both SDC files read the sign-off tool's ``sdc.tcl`` for the mean clock arrival that the port budgets count from.
- The pin order file is the one that places the pins in the flow. Each revision's database is checked against it (the pin order check of ``scripts/check_floorplan.tcl``) before it is copied.

Release 1.2
-----------

Release 1.2 is declared at commit 126a157, with the databases that ``make signoff`` builds from that commit: the base revision and ECO 1 of run 040, which are unchanged, and the second revision of run 041. It replaces release 1.1 (commit 2c7bfe8) with the same interface, outline, pins and power pins, and the same base database. The second revision now registers each decoder's error classes beside the decoder and takes the OR over the decoders into the next cycle, so the count and flags of registers ``0x06`` and ``0x07`` change at the same edges as before and the second revision meets setup. The sign-off command passes both revisions: the whole sign-off runs of the base, of ECO 1 and of the second revision ended SIGNOFF PASS, and so did the release runs of the base and of the second revision. Our own floorplan check still fails on its utilization band (52.0% against 40 to 50%), which does not change the block's interface.

Open items
----------

- Utilization of the routed core is 52.0% (52.7% with both ECOs) against our own band of 40 to 50%. It is an item of our floorplan check, not of the sign-off command, and the block's outline and pins are those of the interface.
- Table error classes and lost reads. The interface (section Table error flags) classes table errors by decode outcome, so the triple error of design review row E3 sets the double-error flag of its set and is not counted as corrected, and a read of ``STATUS``, ``ERRORS`` or ``CORRECTED`` whose answer a reset of the configuration path drops gives back what it returned. The mended second revision of run 047 does both, and its views are those of ``make handoff`` at this commit. Release 1.2's second revision (run 041, and its views) still classes by syndrome weight and gives nothing back.
- ECO cell budget. The mended ECO 2 adds and moves 1,285 cells as sign-off counts them, against the budget of 300 (858 added before repair, 707 of them gates), so its whole sign-off run ends SIGNOFF OPEN and the mended second revision is not signed off. Every other check of the sign-off command passes on it (run 047): setup +0.021 ns and hold +0.103 ns at sign-off, DRC and LVS clean, equivalence with the patched RTL, the frozen clock tree, pins and outline.
- Slew, load and fanout are met in both revisions at every corner, and every scan port has a buffer (runs 040 and 047).
- Hold and our clock limits are met in both revisions (runs 040 and 047). The port registers' clock arrivals spread by up to 0.198 ns at the slow corner (0.182 ns in the mended second revision), within the sign-off limit of 0.5 ns that the port budgets allow for.
