Placement with the chains stitched
==================================

With the chains stitched in the placement step (run 012) and the flow's constraints leaving the test inputs free, the placement of commit 4f6b9df's flow ended with two crossbar endpoints short::

    -0.455     2 u_xbar.select_q[*] -> u_xbar.egress_data[*]
    -0.009     2 u_ecc.g_channel[*].set_q[*] -> u_ecc.corrected_select[*]

The crossbar's select registers sit at the spine's side of the crossbar (run 011), and the repair at placement skipped its last-gasp pass, which works on the few endpoints left after the main passes. With that pass in, the same flow on a clean checkout gave:

.. list-table::
   :header-rows: 1

   * - figure
     - without last gasp
     - with last gasp
   * - WNS / TNS at placement (ns)
     - -0.45 / -0.79
     - -0.29 / -0.30
   * - hold at placement, fast corner (ns)
     - -0.65
     - -0.65

These figures use the flow's constraints, in which the test inputs are free, so they include the shift paths and the test reset bypass at the functional period, which sign-off never asks for. The placed design is within 5% of the period on ``clk_core``. The clock tree and routing of this run were not made, and runs 014 and 015 give the tree and global route of the same netlist without the last-gasp pass.
