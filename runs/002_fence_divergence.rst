Global placement with fences and blockages
==========================================

The controller copies are fenced in the spine (three EXCLUSIVE regions, 79.68 by 79.38 um). With
hard blockages in the 10 um gaps between back-to-back macros, and 30% partial blockages in the
channels, global placement diverged at its first iteration::

    [INFO GPL-0014] Region name: copy0.
    [INFO GPL-0017] Fixed instances area:       260165.002 um^2
    [INFO GPL-0019] Utilization:                    -0.918 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

With only the three hard gap blockages it still failed, with ``Utilization: -10.013 %`` and
GPL-0305.

Diagnosis
---------

The global placer counts every placement blockage of the block, hard or partial, against each
fence as fixed area, so a 6,300 um2 fence carried 260,000 um2 (or 29,700 um2 for the gaps alone)
and its free area went negative. Removing the blockages in a scratch session gave the fences a
utilization of 36.4% and placement converged. ``cut_rows`` does not read blockages either, so the
gap blockages had never removed the single row that lies wholly inside each gap.

A fence around the capture registers of each channel (the next attempt, see the capture record)
failed later in the same placer with GPL-0307: the channel fences held 15% utilization but their
overflow stayed at 0.25 while the top level was still at 0.92.

Fix
---

- The channels have no blockage; the placer's target density (0.5) holds them like any other area.
- The gaps lose their rows instead of getting a blockage: after ``cut_rows`` the tapcell step
  (``flow/rows.tcl``) replaces each row inside a gap by a row that starts at the data column's
  east edge. The floorplan check counts rows inside the gaps.
- The capture registers and set multiplexers are placed by script rather than fenced.

.. list-table::
   :header-rows: 1

   * - floorplan
     - global placement
   * - copy fences, gap and channel blockages
     - GPL-0304 at iteration 0
   * - copy fences, gap blockages
     - GPL-0305
   * - copy fences and channel fences, no blockages
     - GPL-0307 at iteration 250
   * - copy fences, gap rows removed, capture rows fixed
     - converged (1,077 to 1,481 iterations)
