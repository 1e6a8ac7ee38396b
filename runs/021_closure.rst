Repair on the routed wires
==========================

Run 020 missed setup by 2.351 ns at sign-off, on long nets that the global-route estimate had read up to 1.7 ns too well, and broke the slew and load limits on the same nets. After detailed routing and its antenna rounds, ``flow/closure.tcl`` now extracts the routed wires (the kit's RCX rules), reads them back for both corners, and repairs against them: ``repair_design`` with 20% slew and load margins, then ``repair_timing`` for setup. Repair estimates the nets that it changes from placement. The cells are legalized, global routing is made again, and every net is routed again in detail, since rerouting only the nets of changed cells left wires that ended off their moved pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(19.965, 536.97) end=(20.16, 538.86), layer Metal2 on net net987

Two other attempts failed on the routed database of run 020 before this one. Repair with the global router in incremental mode stopped on routes that no longer met their pins (``RSZ-0074`` in ``repair_design``, ``GRT-0703`` in ``repair_timing``), and an antenna round after the closure's route stopped the router on congested guides (``DRT-0352``). Resizing alone crashed ``repair_timing`` when no parasitics estimate had been set before the extracted ones were read.

The flow of commit 155003a ran from global routing in a clean checkout, with the stages up to the clock tree taken from run 020, whose inputs are unchanged. Global routing, the mouth buffers, the first detailed route and its antenna rounds (207, 9 and 9 diodes) repeated run 020 exactly.

On the extracted wires of run 020's route the repair found::

    [INFO RSZ-0094] Found 244 endpoints with setup violations.
        final |      28 |     165 |       22 |      0 |    49 |    +0.1% |    0.001 |     -394.0 |        0.0 |      1 | u_xbar.egress_data\[13\]$_DFF_PN0_/D

(28 buffers removed, 165 cells resized, 22 buffers inserted; ``repair_design`` had repaired 180 nets before it). The second detailed route took 16 min 25 s and ended without violation. The whole routing step took 49 min.

The flow's final report (its own extraction with the kit's nominal RCX rules, the flow constraints, in which the scan inputs are free):

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - run 021
   * - WNS / TNS (ns)
     - -1.68 / -97.0
     - -0.57 / -6.90
   * - setup endpoints missed
     - 241
     - 58
   * - hold endpoints missed
     - 0
     - 0 (worst +0.03 ns)
   * - pins over slew / load / fanout
     - 75 / 46 / 27
     - 22 / 12 / 7
   * - cells and macros, utilization
     - 1,030,097 um², 52.4%
     - 1,032,655 um², 52.5%

The worst path now runs from controller copy 0's set bit to the address registers of the check channel::

    u_ctrl.u_copy0/table_set$_SDFF_PP0_ u_table_a.g_channel[4].address_q[2]$_DFF_P_ -0.57

The repair on the extracted wires took the setup miss from -1.68 to -0.57 ns, but its own figure (+0.001 ns) was not kept after the second route: the nets it changed were estimated from placement, and every net was routed again.

Not done: no sign-off run of this layout. The results of this run were removed when a later pull of ``flow/closure.tcl`` into the same checkout made the route stage older than its script, and the flow started the route stage again before sign-off began. The figures above are from the logs and reports that remained. Run 020 is therefore still the last whole sign-off run.
