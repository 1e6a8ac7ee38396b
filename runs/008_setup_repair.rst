Setup repair in the placement step
==================================

The flow's placement step now ends with ``repair_timing -setup`` (``flow/place.tcl``, after
detailed placement), so the placed database is judged after repair. Synthesis to placement takes
about 5 minutes on 4 threads, 2 min 52 s of it in this step.

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - this run
   * - WNS / TNS at placement (ns)
     - -10.20 / -1,189
     - -0.84 / -164.7
   * - hold at placement (ns)
     - -0.64
     - -0.64
   * - cells after placement (um2, with macros)
     - 912,638
     - 912,638
   * - global-route overflow (column / spine / east)
     - 3,669 (3,665 / 4 / 0)
     - 3,804 (3,799 / 5 / 0)
   * - WNS / TNS at global route (ns)
     - -16.85 / -1,748
     - -5.21 / -682.6

After repair the violating endpoints (362) sit at about -0.8 ns in three groups: the select
registers (``u_ecc.select[129]``, -0.84 ns), the outbound configuration FIFO
(``u_cfg.u_fifo_out.entry[3][1]``, -0.83 ns) and the egress register
(``u_xbar.egress_data[9]``, -0.83 ns). At global route the worst path is
``u_cfg.answer_index[0]`` to ``u_cfg.u_fifo_out.entry[2][0]`` (23 stages, 11.79 ns), where nets
of 0.2 to 0.3 pF join the answer multiplexer in the south-west corridor to the read-back bytes
of the tables.

The target of -0.36 ns at placement is not met. The hold figure is the SRAM A_DIN and A_BM hold
before any hold repair. Clock tree and detailed routing were not run.
