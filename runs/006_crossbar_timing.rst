Crossbar path at placement
==========================

At placement (placement parasitics, slow corner, ideal clocks, OCV and uncertainty), the worst
clk_core path runs from a controller copy's read-bank register through the bank voter and the
bank multiplexer into the crossbar::

    Startpoint: u_ctrl.u_copy2/read_bank$_SDFF_PP0_
    Endpoint: u_xbar.egress_data[7]$_DFF_PN0_
       0.533    0.533 v u_ctrl.u_copy2/read_bank$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
       0.089    0.858 v u_staging.u_vote_bank/_6_/Y (sg13g2_a21oi_2)
       ...      5.384 ^ fanout4714/X (sg13g2_buf_1)        (voted bank select, 256 loads)
       ...     11.080 v fanout3854/X (sg13g2_buf_2)        (read bit, 32 loads)
       ...     15.443 ^ _40556_/Y (sg13g2_a21oi_1)         (select tree, 8 levels)
              -9.218   slack (VIOLATED)

The flow's placement step repairs only slew and capacitance (WNS -13.26 ns after it). A scratch
``repair_timing -setup`` of three passes on the same database, outside the flow, brought WNS to
-9.22 ns and TNS to -1,453 ns, with 129 buffers and 390 resized gates, and the same path stayed
worst.

Diagnosis
---------

The path holds stages that the crossbar budget in the Budgets section of the Foix-ELX plan (select and staging registers to egress
register, 5.8 ns) does not count: the bank vote (0.3 ns), the fan-out of the voted bank select to
256 two-input bank multiplexers (4.5 ns of buffers here), and the bank multiplexer with the
fan-out of each selected bit to the 32 output selectors (5.7 ns), ahead of the select tree
itself (4.4 ns, eight levels). No placement or
flow setting removes the bank multiplexer from this cycle, so the target of -0.36 ns at placement
is not met here and the change belongs in the RTL. It was made before the next run.

Not checked
-----------

Hold was not repaired (-0.60 ns at the SRAM A_DIN pins, which the same section covers with delay cells
after the tree). The clock tree was not built.
