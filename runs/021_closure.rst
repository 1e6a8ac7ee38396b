Repair on the routed wires
==========================

Run 020 missed setup by 2.351 ns at sign-off, on long nets that the global-route estimate had read up to 1.7 ns too well, and broke the slew and load limits on the same nets. After detailed routing and its antenna rounds, ``flow/closure.tcl`` now extracts the routed wires (the kit's RCX rules), reads them back for both corners, and repairs against them: ``repair_design`` with 20% slew and load margins, then ``repair_timing`` for setup. Repair estimates the nets that it changes from placement. The cells are legalized, global routing is made again, and every net is routed again in detail, since rerouting only the nets of changed cells left wires that ended off their moved pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(19.965, 536.97) end=(20.16, 538.86), layer Metal2 on net net987

Two other attempts failed on the routed database of run 020 before this one. Repair with the global router in incremental mode stopped on routes that no longer met their pins (``RSZ-0074`` in ``repair_design``, ``GRT-0703`` in ``repair_timing``), and an antenna round after the closure's route stopped the router on congested guides (``DRT-0352``). Resizing alone crashed ``repair_timing`` when no parasitics estimate had been set before the extracted ones were read.

The flow of commit 155003a (``flow/closure.tcl`` as a hook after detailed routing) ran from global routing in a clean checkout, with the stages up to the clock tree taken from run 020, whose inputs are unchanged. Global routing, the mouth buffers, the first detailed route and its antenna rounds (207, 9 and 9 diodes) repeated run 020 exactly.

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

The results of the first such run were removed when a later pull of ``flow/closure.tcl`` into the same checkout made the route stage older than its script, and the flow started the route stage again before sign-off began. The route stage was then run again from global routing with the same inputs, which repeated every figure above, and the sign-off command was run on it with the groups that judge the layout, without DRC (``--only slack,electrical,clocks,routing,antenna,lvs,ir,power,placement,grid,parasitics,corners,macros,crossings``, 8 min)::

    FAIL  antenna      0 of 1 items passed, 41 s
            fail nets: 49 nets break an antenna rule: net5186 on Metal4 at fanout5186/A (ratio 239.21, at most 200.00), ...
    FAIL  electrical   2 of 19 items passed, 63 s
    FAIL  slack        38 of 39 items passed, 65 s
            fail setup/func/slow_1p08V_125C: -1.1035 ns (at least 0), u_ctrl.u_copy0/table_set$_SDFF_PP0_/Q to u_table_a.g_channel[4].address_q[2]$_DFF_P_/D; 257 of 7602 endpoints miss, by 68.86 ns in all
    FAIL  routing      5 of 9 items passed, 163 s
            fail rules/Min_Area/Metal2: 7185 in .../routing/violations.txt: _00000_ at 687.360 175.140 um, ...

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 020
     - run 021
   * - setup in ``func``, slow corner
     - -2.351 ns, 336 endpoints, -233.8 ns in all
     - -1.104 ns, 257 endpoints, -68.9 ns in all
   * - hold
     - met
     - met
   * - pins over slew / load / fanout, slow corner
     - 201 / 79 / 7
     - 37 / 32 / 7
   * - routing rules
     - pass
     - 12 Metal2 spacing and 9,487 minimum-area violations
   * - antenna
     - pass
     - 49 nets over the ratio
   * - LVS, IR, grid, clocks, crossings
     - pass
     - pass

Our own checks on this layout: scan shift and the TopMetal2 check pass; the clock check fails as in run 020 (insertion 3.024 ns, skew 0.789 ns slow and 0.357 ns fast), and utilization is 52.5%.

The repair halved the setup miss and cut the slew and load misses by four fifths, but the second detailed route, called from the hook without the flow's router options, left thousands of minimum-area violations, and without an antenna round the rerouted nets broke the antenna rule. A flow that makes this layout would fail two checks that run 020 passes, so the step is taken out of the flow again, and ``make signoff`` reproduces run 020. The step comes back with the flow's router options for its second route and an antenna round that works on its guides.

Not done: DRC of this layout, and the bench, gate-level and equivalence groups, which the repair does not change in kind but which were not run on it.
