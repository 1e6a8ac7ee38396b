First full pass: routed database, GDS and the whole sign-off
============================================================

This is ``make signoff`` on a clean checkout of commit 050a60e, taken from global routing onwards with commit cd56a63 (the mouth-buffer step's fix, a route-stage script only). The stages up to the clock tree were built once from that checkout. The sign-off command ran every group in both modes at the slow, typical and fast corners.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis and scan
     - 3,094 scan flops in 8 chains, 25,554 cells at sign-off (size check)
   * - placement
     - WNS -0.02 ns, TNS -0.03 ns, utilization 49.5%
   * - clock tree and repair
     - WNS 0.00 ns, hold +0.10 ns (placement parasitics)
   * - global route, 20 congestion iterations
     - 6 overflow units, repair to WNS +0.015 ns, hold -0.005 ns (global-route parasitics)
   * - mouth buffers
     - 123 nets split
   * - detailed route with three antenna rounds (207, 9, 9 diodes)
     - no violation, 25 min 33 s at 8 threads
   * - final, utilization
     - 1,030,097 um² of cells and macros, 52.4% of the core

Sign-off (``signoff run signoff/foix_elx.toml --out build/signoff_full -j 8``) ended ``SIGNOFF FAIL foix_elx (not signed off): 26 passed; failed: slack, electrical, record``, after 1 h 3 min:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - design, size, structure, equiv, grid, antenna, placement, crossings, bench, parasitics, corners, power, routing, clocks, constrained, exceptions, sdc, macros, coverage, rtl, gatesim, mutants, ir, lvs
     - pass
   * - ir
     - 0.26% worst static drop on VDD and on VSS, from 184 and 168 feed points
   * - slack
     - fail: setup in ``func`` at the slow corner -2.351 ns, 336 of 7,602 endpoints, worst ``u_xbar.select_q[104]`` to ``u_xbar.egress_data[13]``. Hold met in both modes at every corner.
   * - electrical
     - fail: slew over the limit on 201 pins (worst 4.1 ns against 2.507 at ``u_ecc.u_dec4/wire4076/A``), load on 79 pins (worst 570 fF against 300), fanout 16 against 8 on seven clock buffers at the root of the ``u_cfg.g_cg_pair`` gated clocks
   * - drc, lvs
     - pass. DRC took 58 min of the run (the kit's maximal rule set in deep mode), and the command notes that density was not checked.
   * - record
     - error: ``runs/signoff.csv`` had no row yet, since no run had been made with ``--record``

Our own checks on the final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift on the final netlist
     - pass, every chain
   * - no TopMetal2 shape in the GDS
     - pass
   * - floorplan (``check_floorplan.tcl``)
     - fail on utilization only, 52.4% against the band of 40 to 50%
   * - clocks (``check_clocks.tcl``, flow extraction)
     - fail: ``clk_core`` insertion 3.018 ns at the slow corner (at most 3.0), skew 0.795 ns slow and 0.365 ns fast (at most 0.45 and 0.25), both between the downlink stage 1 and the write registers of pair 1 behind their clock gate. ``clk_sc`` and the SRAM clocks pass.

The setup misses at sign-off (its slack table for ``func`` at the slow corner) are all between registers, and come mostly from four families of paths::

    242  u_ecc.g_channel[*].set_q -> u_ecc.corrected_select[*]
     27  u_staging.g_group[*].read_q -> u_xbar.egress_data[*]
     20  u_cfg.packet -> u_cfg.check_data_q
     17  u_ctrl.u_copy0/table_set -> u_table_a.g_channel[*].address_q

The first runs from each channel's set select through its voter (an ``a21oi_2`` driving 0.213 pF with a 1.39 ns slew) and the set multiplexer (``mux2_1`` driving 0.2 pF to the mouth) into the decoder (figures of the flow's extraction). The global-route estimate had seen these nets about 1.7 ns better than their extraction, and the repair at global route stopped there. The slew and load misses are on the same kind of long net.

Not done in this pass: no repair on the extracted wires, which commit 91c82bf adds (run 021).
