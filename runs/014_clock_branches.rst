Clock tree by branches
======================

The stock tree builder spreads its H-tree over the sinks' bounding box, which is the whole die, and its legs into the channels would cross the macros. Its first run here (netlist 532d8c1) also put the write data registers, which sat in four channels behind one clock gate, on a single gated net with 1,012 um of average sink wire and 2.73 ns of latency, against 0.86 ns at the SRAM clock pins.

The tree is now built in two steps (``flow/clock_branches.tcl`` before the builder, ``flow/clock.tcl`` after it):

- Every sink of ``clk_core`` moves to the branch of its area: one for each channel, the corridor, the spine and the east region. Each branch starts at a ``buf_8`` in the spine (at the mouth for a channel), so the builder's trunk over these eight buffers stays in the spine.
- A clock gate whose registers lie on several branches is cloned, one gate per branch next to its registers (13 clones on netlist 0bfe7d6, among them the pair write gate and the staging gates of groups 0 and 1).
- The SRAM clock pins are held off during the build and then joined to their channel's branch at its root, so each SRAM is clocked ahead of its capture registers. This is the only intended skew: it gives the read path time and helps hold at the SRAM inputs.
- The fanout limit of 8 holds through ``CTS_CLUSTER_SIZE``, and the constraints are read again after the tree before setup and hold repair (hold margin 0.1 ns).

Clock latency at the slow corner after repair, netlist 0bfe7d6, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - mean (ns)
     - min / max (ns)
     - SRAM clock pins (ns)
   * - spine
     - 555
     - 2.39
     - 2.31 / 2.47
     -
   * - east
     - 762
     - 2.32
     - 2.18 / 2.49
     -
   * - corridor
     - 406
     - 2.26
     - 2.18 / 2.33
     -
   * - channel 0
     - 159
     - 2.36
     - 2.33 / 2.46
     - 1.18
   * - channel 1
     - 389
     - 2.35
     - 2.30 / 2.42
     - 0.81
   * - channel 2
     - 295
     - 2.42
     - 2.38 / 2.45
     - 1.26
   * - channel 3
     - 239
     - 2.44
     - 2.42 / 2.46
     - 1.06
   * - check channel
     - 143
     - 2.27
     - 2.26 / 2.30
     - 1.18

The registers of all branches lie within 0.31 ns of each other, and the branch means within 0.18 ns. The SRAMs are clocked 1.1 to 1.5 ns ahead of their capture registers. After the tree, repair reached WNS 0.00 ns and TNS 0.00 ns at the slow corner and hold +0.10 ns, with 226 hold buffers and 31 resized cells. ``report_clock_skew`` reads 1.8 ns here, from a register to a clock gate's pin, and is not a measure of the register skew.

Not checked here: the sign-off's clock slew and port skew, which need the routed and extracted layout.
