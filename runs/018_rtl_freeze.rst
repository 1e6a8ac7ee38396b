RTL freeze and outline
======================

The RTL is frozen at commit 7c32cde ("Register the byte select in each channel"). Later changes to ``rtl/`` come as ECOs on the routed database, with their RTL as patches applied to a copy.

The last RTL changes and their reasons:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 7c32cde
     - a byte select copy in each channel, one more settle cycle before a read-back byte is loaded
     - repair at global route left the read-back byte registers 1.1 ns short (run 017)
   * - 0bfe7d6
     - read-back byte registered in each channel
     - read-back logic joined the channels across the macros (run 011)

Changes after the freeze, each with its sign-off path, review and checks in its run record:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - f37405a
     - each table channel votes the set and mapping copies itself, and the read-back clock gate has its own set voter
     - the voted set crossed four channels to the address stages, -2.684 ns in run 030 (run 033)

At the freeze the bench passes all twelve runs, coverage is 99.5% of lines and 97.9% of branches, and the mutant draws are caught 29 of 30 and 19 of 20 (``signoff run --only design,coverage,mutants``, both in CI).

Outline
-------

The outline is fixed from the scan-inserted netlist of the frozen RTL at the floorplan stage (after ``scan_replace``)::

    Design area 881191 um^2 45% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, scan inserted
     - 376,300 um²
   * - ten SRAMs
     - 504,891 um²
   * - core at 45%
     - 1,958,202 um², 1,770.0 by 1,106.3 um at 1.6:1
   * - core used
     - 1,775.52 by 1,107.54 um (1,966,470 um², 44.8% at the start)
   * - die
     - 1,795.68 by 1,130.22 um, 2.0295 mm², 1.589:1
   * - spine
     - 206.56 um (at least 150)

The core had been sized on an earlier netlist with 384,735 um² of cells and rounded down to the site and row grid. The frozen netlist needs one row and twelve sites less, 0.4% of the area, so the outline is kept. Its width holds two macros and a spine of more than 150 um. ``scripts/check_floorplan.tcl`` states the die and fails on a ratio outside 1.55 to 1.70 (seen failing on a square die of 1,795.68 um).
