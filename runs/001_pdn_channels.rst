Power grid: Metal5 straps over the rails
========================================

The first floorplan stopped in the power grid step. The core grid had Metal1 rails, Metal5 straps
west to east every 37.8 um (alternating nets) and TopMetal1 straps north to south. pdngen reported
one unconnected rail region per Metal5 strap and gave up::

    [WARNING PDN-0178] Remaining channel (10.0800, 22.4600) - (1778.8800, 38.0200) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (10.0800, 60.2600) - (1778.8800, 75.8200) on Metal1 for nets: VDD
    ...
    [ERROR PDN-0179] Unable to repair all channels.

Diagnosis
---------

Metal1 and Metal5 run in the same direction, so the rails reach the grid only through the via
stacks to TopMetal1. With the strap offset at 18.9 um the straps lay over a rail, and pdngen builds
no stack through a strap on an intermediate layer, so that rail had no connection above it. Each
orphaned rail grows into a 15.6 um "channel" (twice the row height), which is what the warnings
list: 29 of them, one per strap. A grid without the Metal5 straps over the logic built cleanly,
and moving the straps off the rails showed that only the overlap mattered.

Fix
---

The Metal5 straps over the logic are centred midway between two rails (offset 20.79 um, 5.5 rows
from the core edge). A 2.0 um strap then keeps 0.26 um from the TopVia1 landing of the
neighbouring rails.

.. list-table::
   :header-rows: 1

   * - Metal5 strap over logic
     - result
   * - 2.0 um at 18.9 um (over a rail)
     - PDN-0179, 29 unconnected rails
   * - 1.6 um at 19.99 um (edge over a rail's via)
     - PDN-0179, 29 unconnected rails
   * - 2.0 um at 20.79 um (mid-row)
     - grid built, ``check_power_grid`` connected on VDD and VSS

The SRAM grid (Metal5 every 12 um over each macro, VDD at 6, 30 and 54 um from its lower edge)
was checked in the same run: every macro gets two VSS and three VDD straps, which cross both
``VDD!`` and ``VDDARRAY!`` in R0 and MX. Static IR drop was not run at this stage.
