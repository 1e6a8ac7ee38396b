Nets between channels
=====================

In run 008's placement, 402 nets had pins in two or more channels, and 3,362 of the 3,416 vertical overflow units of the trial route lay in routing cells with no vertical capacity, over the macros. Examples were a ``wire`` buffer of the resizer in channel 1 that drove ``A_DIN[33]`` of macros in channels 0 and 1, and ``u_table_a.enable_q[0]`` placed in channel 0 and driven from channel 1. The shortest tree of such a net runs straight across the macros, where Metal2 to Metal4 are blocked, and the global router does not find the detour of up to 1,500 um through the spine.

We tried to fix this in the flow, on the netlist of commit 6f7b537 (per-pair write registers and per-channel set selects), with scan and the clock tree of run 014 in every case:

- Move out of each channel every cell not tied to it by a net inside the channel (to a macro pin, a capture register or another tied cell). This moved 272 cells of spine logic, among them 60 crossbar select registers.
- Split every net with loads in two enclosed areas (channels, corridor) by a buffer for each further area at its mouth.

The split did not converge: repair after each step added buffer trees whose new buffers landed in other channels, so every step split 100 to 240 nets again. Buffers placed inside the spine fence made legalisation move spine cells up to 445 um (HPWL +24%, WNS -11.2 ns), and buffers among their loads left the spine net reaching four channels. The buffers that stayed crowded each channel's mouth, and the global route, 10 congestion iterations, read at iteration 5:

.. list-table::
   :header-rows: 1

   * - variant (netlist 6f7b537)
     - overflow (H / V)
     - WNS / TNS after the tree (ns)
   * - moved cells, split nets, Metal3 at 0.5
     - 7,435 (4,211 / 3,224)
     - -0.29 / -2.02
   * - the same, Metal3 at 0.3
     - 4,395 (2,057 / 2,338)
     -
   * - the same, 100 um channels
     - 4,545 (1,702 / 2,843)
     - -0.13 / -0.79
   * - nothing moved or split, Metal3 at 0.3
     - 1,329 (98 / 1,231)
     - 0.00 / 0.00
   * - one split just before global routing (300 nets, 470 buffers)
     - 3,336 (1,590 / 1,746)
     -

Per-channel registers in the RTL had already removed most nets between channels, and the split only added crowding at the mouths, where ``u_ecc.word`` then overflowed most. The flow therefore moves and splits nothing. The fences at the channel mouths of run 011 address the same nets at placement and are the next step. The Metal3 adjustment drops from 0.5 to 0.3: with Metal5 it is all the horizontal room in a channel, and the horizontal overflow fell from 4,211 to 2,057 units with it. The rest is vertical and comes from a few buses (``u_ecc.word``, ``u_cfg.packet``, per-channel register inputs) whose reader or writer sits at another height than its channel. Wider channels bought nothing, as in run 005.
