Global route after the tree
===========================

This is the whole flow of commit 0bfe7d6 (read-back byte registered in each channel) from synthesis to global route, with scan, the clock tree of run 014, no nets moved or split (run 013) and Metal3 at 0.3. Global routing allows congestion (20 congestion iterations), so that detailed routing and sign-off can judge the layout, and the overflow is reported at every fifth iteration.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS (ns)
     - hold (ns)
     - note
   * - placement
     - -0.45 / -0.80
     - -0.65
     - 3,063 scan flops in 8 chains, shift simulation passed
   * - clock tree and repair
     - 0.00 / 0.00
     - +0.10
     - 226 hold buffers, utilization 52.2%

.. list-table::
   :header-rows: 1

   * - congestion report
     - horizontal
     - vertical
     - over the macros (no capacity)
   * - iteration 5
     - 100
     - 2,623
     - 2,637
   * - iteration 10
     - 183
     - 1,436
     - 1,488
   * - iteration 15
     - 146
     - 1,292
     - 1,268

The overflow is vertical, over pairs 1 to 3, in routing cells that the macros leave without vertical tracks. The nets named most often are the per-channel read-back bytes (``u_table_a.g_readback[*].byte_q``, 120 cells, and ``u_table_b``, 145) and ``u_cfg.readback_standby`` (85), followed by single register inputs of the channels. Each runs from a channel to logic in the spine or the corridor at another height, and its route leaves the channel across the macros instead of along the channel and up the spine. The fences at the channel mouths of run 011, which hold each pair's read-back and write registers and decoders next to its channel, address exactly these nets.

The global route itself did not end. After each round of 20 iterations it dropped the tree's double-spacing rule from one clock net and routed the whole design again, 18 rounds in 34 minutes, with the overflow back at about 1,400 units at iteration 15 of each round::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_core_channel2
    [INFO GRT-0102] Start extra iteration 1/20

The run was stopped. The step before global routing now takes the rules off all nets at once (``flow/global_route.tcl``). The route then ended in one round of 1 min 49 s::

    Metal2          134767         68242           50.64%             1 /  4 / 515
    Metal3          321662        178801           55.59%             7 /  1 / 393
    Metal4          332270         94761           28.52%             0 /  4 / 2078
    Metal5          373934        106790           28.56%             4 /  0 / 72
    Total          1162633        448594           38.58%            12 /  9 / 3058

ORFS then routes again incrementally after power recovery, without ``-allow_congestion``, and that call stopped the step (GRT-0116) on the overflow that the first route had kept. The same step now passes the flag to every call.

Not done: detailed routing, fill, GDS and the whole sign-off run were still to follow this global route when this record was written.
