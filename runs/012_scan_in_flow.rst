Scan stitching and the flow's constraints
=========================================

The placement step now stitches the chains (``flow/scan_chains.tcl`` as ``POST_GLOBAL_PLACE_TCL``), and the flow reads ``constraints/flow.sdc``. That file sources the functional constraints and then takes the case analysis off ``scan_en`` and ``test_mode``, so repair sees the shift paths and the test reset bypass together with the functional ones. The sign-off modes keep ``func.sdc`` and ``shift.sdc``. The run was made on the netlist of commit 532d8c1::

    Scan chain 0 on clk_core: 327 flops
    Scan chain 1 on clk_core: 326 flops
    ...
    Scan chain 7 on clk_sc: 115 flops
    Scan stitching: 2398 flops, 20 synchronizer pairs, 31 clock gates, 78780 um of wire (Manhattan)

The shift simulation (``make scan_sim``) on the netlist written from the placed database passed every chain::

    SCAN chain 0: 327 flops, 391 bits returned
    ...
    SCAN chain 7: 115 flops, 391 bits returned
    SCAN PASS

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - this run
   * - WNS / TNS at placement (ns)
     - -0.84 / -164.7
     - -0.39 / -9.10
   * - hold at placement (ns)
     - -0.64
     - -0.52

With the test inputs free the flow also times the reset pins through the test bypass to the synchronous clears against the functional bound of 7.142 ns, which sign-off never asks for (shift allows 20 ns). That costs some repair but no failure.

Two traps were met in this step. A change of ``flow/config.mk`` makes ORFS synthesise again, since the configuration is one of its synthesis dependencies, so work in progress on the RTL would have entered the layout. Stages were rerun with the ``do-`` targets while iterating, and the Makefile now removes only the results of the stage whose scripts changed and of the stages after it. ``report_clock_skew -clock clk_core`` stops with ``can't read "clks"``, so the tree step reports skew for all clocks.
