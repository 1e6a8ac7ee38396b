Placement after the staging and read-back changes
=================================================

The RTL took the bank multiplexer out of the crossbar cycle (a read register per staging group,
loaded at the last slot) and picks the read-back byte inside each channel before the macro. The
floorplan fence of the spine now holds only the decoders and the select registers, so each
channel's byte multiplexer is placed by the tool next to its capture registers. Global placement
then diverged in routability mode::

    [INFO GPL-1012] Total routability artificial inflation: 433965.02 (+120.60%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

The inflation answered congestion over the macro column that no cell move relieves, so
``GPL_ROUTABILITY_DRIVEN`` is now 0. With that, synthesis to placement took 3.5 minutes on 4
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 005 (80 um)
     - this run
   * - cells after placement (um2, with macros)
     - 935,799
     - 912,638
   * - utilization
     - 47.6%
     - 46.4%
   * - WNS / TNS at placement (ns)
     - -14.48 / -2,163
     - -10.20 / -1,189
   * - global-route overflow
     - 19,679
     - 3,669
   * - wire length (um)
     - 5,555,750
     - 3,253,543
   * - WNS / TNS at global route (ns)
     - -14.43 / -2,400
     - -16.85 / -1,748

The overflow left is over the data column (3,339 vertical and 326 horizontal units). The spine
has 4 and the east region none. The nets named most often are ``u_ecc.word[*]`` at the channel
mouths, ``u_cfg.packet[*]`` (the write data) and ``data_byte_mask[*]``, which drive pins at the
same x in every channel.

Timing
------

The flow's placement step does not repair setup. A scratch session ran three passes of
``repair_timing -setup`` on this placement: WNS -3.17 ns, TNS -118.9 ns, hold -0.64 ns (SRAM
A_DIN, before any hold repair). The worst paths after it, slow corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - stages
     - arrival (ns)
     - slack (ns)
   * - ``u_cfg.answer_index[0]``
     - ``u_cfg.u_fifo_out.entry[7][2]``
     - 23
     - 9.73
     - -3.17
   * - ``u_ecc.select[74]``
     - ``u_xbar.egress_data[9]``
     - 21
     - 7.73
     - -1.35
   * - ``u_ctrl.u_copy0/ecc_set``
     - ``u_ecc.select[4]``
     - 19
     - 6.47
     - -0.04

The first is the answer byte multiplexer of the reply serializer, written straight into all eight
outbound FIFO entries. The second still has buf_1 fan-out chains from the select register, which
three passes did not finish sizing. The target of -0.36 ns at placement is not met. Clock tree,
hold repair and detailed routing were not run.
