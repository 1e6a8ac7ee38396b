Read-back register, placement of the CI flow
============================================

This is the placement that CI runs, on a clean checkout of commit dd76e15, which adds the registered read-back byte to run 009's RTL and leaves each channel's set select flops out of the spine fence. The flow is the committed one (no scan stitching, no channel buffers), with ``constraints/func.sdc`` as the flow's SDC. Synthesis to placement took 3 minutes on 4 threads, and the whole CI run 6 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 009
     - this run
   * - WNS / TNS at placement (ns)
     - -1.25 / -6.12
     - -0.34 / -0.34
   * - violating endpoints at placement
     - 16
     - 1
   * - hold at placement, fast corner (ns)
     - -0.57
     - -0.57
   * - WNS / TNS at trial global route (ns)
     - -3.73 / -220.2
     - -3.95 / -125.0
   * - global-route overflow (column / spine / check pair / east)
     - 4,004 (3,922 / 0 / 82 / 0)
     - 915 (915 / 0 / 0 / 0)
   * - cell area with macros (um2), utilization
     - 913,777, 46%
     - 958,751, 48.8%

The one violating endpoint at placement::

    -0.338     1 u_cfg.argument[*] -> u_cfg.readback_q[*]

It is the macro select of the read-back, which picks one of the five channel bytes of each set in the spine, now ending on the read-back register. The placed design meets the target of -0.36 ns (5% of the period) on ``clk_core``.

The remaining overflow is vertical (741 of 915 units) over pairs 1 and 2 and the nets named most are ``u_ecc.word`` and ``u_cfg.packet``. Both run from a channel to the spine, and their routes leave the channel through the macros where the decoder or the pair write register sits at another height than its channel. Fencing the decoders and the pair write registers at their own channel's mouth is the next step. The global-route slack is not judged here, because it comes before any repair at that stage.

Hold is the SRAM ``A_DIN`` and ``A_BM`` hold before any hold repair, which comes after the clock tree.
