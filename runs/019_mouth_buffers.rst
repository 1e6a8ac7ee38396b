Detailed routing, and buffers at the channel mouths
===================================================

The flow of commit 0146157 (run 017, variant F) was taken through detailed routing at 8 threads. Global routing had ended at 6 overflow units. Detailed routing converged to six shorts in 64 iterations, all on Metal5 over macro ``u_table_a.u_mem2``::

    violation type: Short
        srcs: net:VSS net:net9309
        bbox = (703.7800, 634.0800) - (703.9800, 636.0800) on Layer Metal5
    violation type: Short
        srcs: net:_14324_ net:VDD
        bbox = (699.2200, 622.0800) - (699.4200, 624.0800) on Layer Metal5

Both nets reach two channels. ``net9309`` is the output of a fanout buffer that repair placed in channel 1, with one load in channel 2, and ``_14324_`` is driven by an inverter in channel 3 with loads in channel 2 and at the mouth of channel 1::

    net9309   fanout9312 (sg13g2_buf_1) X at (732.5 812.7), loads at (724.8 824.0) (730.6 801.4)
              (807.4 684.2) (795.4 684.2) (710.9 601.0)
    _14324_   _43201_ (sg13g2_inv_4) Y at (681.1 378.0), loads at (680.6 589.7) (682.6 374.2)
              (796.8 710.6) (797.3 706.9) (865.0 703.1)

Global routing drew their trees straight over the macros, where only Metal5 runs, and it runs west to east, so the vertical pieces crossed the SRAM grid's Metal5 straps. The antenna repair after routing then needed three rounds (265, 7 and 1 diodes) and left the shorts in place. The whole step took 31 minutes.

Before detailed routing, ``flow/mouth_buffers.tcl`` now finds every signal net with pins in two enclosed areas (a channel or the corridor) and gives the loads in each area other than the driver's a ``sg13g2_buf_4`` at that area's mouth, inside the mouth fence, followed by legalization and an incremental global route. On the global route of variant F it split 123 nets. Detailed routing of that database (6 threads, without the antenna rounds) converged to no violation in 14 min 35 s::

    [INFO DRT-0199]   Number of violations = 57.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - F, as routed
     - F with the mouth buffers
   * - nets split
     - 0
     - 123
   * - violations after detailed routing
     - 6 shorts (18 before the antenna rounds)
     - 0
   * - detailed routing time
     - 31 min with three antenna rounds, 8 threads
     - 14 min 35 s without them, 6 threads

Not measured here: timing after the split, which the whole flow of commit 050a60e reports, and the antenna rounds after routing on the split database.
