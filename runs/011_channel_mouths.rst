Read-back registers in the channels, and a trial of channel-mouth fences
========================================================================

Run 010 left 915 overflow units over the data column. Reading the overflowed nets showed single nets from channel 2 to channel 1, and from channel 3 to channel 1, at the same x across the macros::

    _17492_: _24379_ (a221oi_1) at (460, 778) <- _24330_ (a21oi_1) at (486, 597)
    u_cfg.readback_q[3]: flop at (517, 774) -> nand2_1 at (539, 189)

These are the read-back byte multiplexers, macro select and set select, which flat synthesis merged into one cone and the placer spread over the channels, with the read-back register itself in channel 1. The write data of all four pairs (``u_cfg.packet`` into the pair registers, placed at their pins' x in every channel) crossed the column in the same way.

Two changes were tried:

- RTL (commit "Register the read-back byte inside each channel"): each channel registers its own read-back byte, so no read-back logic joins two channels ahead of a register. This is committed.
- Floorplan trial (not committed): fences at each data channel's mouth, in the west 120 um of the spine and 40 um above and below the channel, holding that pair's two decoders, its write-data registers and its read-back byte registers, and a fence at the check channel's mouth for the check registers. The corrected select registers were left free.

.. list-table::
   :header-rows: 1

   * - figure
     - run 010 (dd76e15)
     - committed RTL, run 010's floorplan (CI of this commit)
     - committed RTL with the mouth fences
   * - WNS / TNS at placement (ns)
     - -0.34 / -0.34
     - -0.04 / -0.29
     - -0.54 / -0.96
   * - global-route overflow (column / spine / check pair)
     - 915 (915 / 0 / 0)
     - 1,425 (1,425 / 0 / 0)
     - 375 (331 / 2 / 42)
   * - utilization at placement
     - 48.8%
     - 49.0%
     - 49.1%

The mouth fences cut the overflow by three quarters, and what remains sits at the mouths themselves (245 of 375 units between x = 700 and 800 um), on ``pair_data`` and ``u_ecc.word``, which enter the channels there. They cost placed timing on one path group, ``u_xbar.select_q`` to ``u_xbar.egress_data`` (2 endpoints, -0.54 ns): with the decoders fenced, the placer kept the crossbar's select registers in the spine (x from 800 to 1,000 um), about 600 um from the crossbar. Holding them in the east region with an inclusive region failed detailed placement (DPL-0036), so that trial was stopped.

The landed floorplan is run 010's, which meets the placement target. The mouth fences come back once the select registers have a placement that holds them at the crossbar.
