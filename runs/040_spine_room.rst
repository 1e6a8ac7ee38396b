Room in the spine and a smaller clock tree
==========================================

Our floorplan check failed on the signed-off base of run 039 on two items: utilization 53.3% against our band of 40 to 50%, and 94.8% in the densest 50 um window of the spine that no fence overlaps, against the plan's 50%. This run found where the area and the density come from, tried three kinds of change at placement and at the tree (each trial started from the base's own floorplan, with the stock make steps run on copies of its results), and rebuilt the design with the changes that helped.

Where the area and the density come from
----------------------------------------

``scripts/area_growth.tcl`` on run 039's signed-off base, from the floorplan (422,184 um² after scan replacement) to the last closure round (543,828 um²): the clock tree adds 56,029 um² (13.3%, 1,474 cells), repair buffers 48,192 (11.4%), the rest 17,400. The tree builder, left to choose, takes ``sg13g2_buf_16`` (45.4 um²) for every level: 1,064 tree buffers and 110 balancing buffers. The band's 50% needs 66,000 um² less cell area.

The densest windows of the spine were measured with the fences of the floorplan. The closure dissolves the mouth fences for its repair and leaves their cells where they are, so on the signed-off database the check had counted the mouths as open spine (94.8% at (795, 361) um, inside the fence of mouth 3). The check now takes the mouth fences from the floorplan's outlines (``mouth_fence_box`` in ``flow/setup.tcl``, which the floorplan script uses as well, with the same result to the bit). On run 039's base it then reads 79.0% at (895, 211) um, and 79.9% on the second revision.

Every open window over 50% lies in the foot of the spine, below the fence of mouth 3, or in the 57 um band between the fences of mouths 1 and 2. In the window at (895, 211) um: 1,135 um² of ``u_staging`` registers (the first groups' staging registers, which belong to the east region, 92 cells in all pulled into the spine by the clock and reset pins at its foot) and 394 um² of tree buffers. Elsewhere the downlink's second stage (which the plan puts at the foot of the spine) and configuration registers, each with tree buffers. The foot as a whole is a quarter full at the tree (26.8% in a trial below): the cells are heaped, not too many.

Trials
------

Each row is the base's floorplan with one change, run through placement (and the tree where shown) with the make flow's scripts and settings. Densest window: open windows of the spine, each cell shared among the windows it overlaps, as the floorplan check counts. Setup is the flow's own report after its repair at that stage (margin 0.25 ns), on the placement estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 13 13

   * - change
     - densest window, placed
     - densest window, tree
     - utilization, tree
     - setup, placed
     - setup, tree
   * - none (run 039's base, reproduced bit for bit)
     - 61.3%
     - 78.2%
     - 53.0%
     - -0.21 ns
     - +0.25 ns
   * - A: partial blockages at 30% over the open bands of the spine
     - global placement diverged (GPL-0305)
     -
     -
     -
     -
   * - A2: placement density 0.40 (from 0.50)
     - 54.7%
     -
     -
     - -0.56 ns
     -
   * - A3: placement density 0.35
     - 54.2%
     - 63.4%
     - 53.3%
     - -0.16 ns
     - +0.24 ns
   * - B: tree of ``buf_4`` and ``buf_8``
     - 61.3%
     - 70.6%
     - 51.7%
     - -0.21 ns
     - +0.22 ns
   * - C: A3 and B
     - 54.2%
     - 61.2%
     - 52.2%
     - -0.16 ns
     - +0.21 ns
   * - D: B, and repair margins of 5% (from 20%)
     - 61.7%
     - 73.3%
     - 51.6%
     - -0.79 ns
     - +0.23 ns
   * - E: B, and the east units out of the spine
     - 52.7%
     - 57.7%
     - 51.8%
     - -0.03 ns
     - +0.05 ns
   * - E2: E, and room made once after global placement (30%)
     - 47.2%
     - 52.2%
     - 51.7%
     - -0.02 ns
     - -0.04 ns

Partial blockages make the global placer diverge next to the fences, as ``flow/rows.tcl`` already noted for full ones. A lower placement density spreads the whole design (wire length +8% and +13%) and the tree still fills the foot to 63%. The tree of ``buf_4`` and ``buf_8`` takes 31,046 um² for 1,568 cells against 56,029 um² for 1,474, passes our clock check at the tree (insertion 2.339 to 2.528 ns, skew 0.188 ns slow and 0.070 ns fast, against 2.144 to 2.303, 0.160 and 0.070 ns), and costs no slack at the tree. Smaller repair margins save only 1,400 um² of repair buffers. A third way to recover area, ``repair_timing -recover_power`` on the routed base, stopped the tool with signal 11 in ``grt::GlobalRouter::addDirtyNet`` under ``odb::dbInst::swapMaster`` (three set-ups: with the extraction read, with fillers removed and the electrical repair first, and with the global router's layer settings loaded), as the buffer move did in run 039.

Changes
-------

- ``CTS_BUF_LIST`` = ``sg13g2_buf_4 sg13g2_buf_8`` (``flow/config.mk``).
- ``flow/spine_room.tcl``: after global placement, the cells of ``u_staging``, ``u_xbar`` and ``u_gearbox`` in the spine move east of it, their offset from the spine's west edge halved. Then, in the open windows of the spine, cells move out of the fullest window into its emptiest open neighbour, the nearest to the common edge first, each mirrored across that edge, until no window is over a target: 25% after global placement, 30% before the detailed placement of the placement stage (after its electrical repair) and 35% after the tree's repair, where cells on a clock net stay. Fence members and fixed cells stay throughout.
- ``scripts/check_floorplan.tcl`` takes the mouth fences from the floorplan's outlines.

Two builds
----------

Each was started as ``make eco2``, ``make eco2_except`` and ``make signoff SIGNOFF_FLAGS=--record`` from a clean build folder, in a separate checkout of its commit, and the two ran side by side.

- Build G: the tree and the east units, room made once after global placement at 30% (trial E2). The routed base read -0.26 ns at sign-off's scale in the flow's extraction, the three closure rounds ended at +0.18 ns in the flow, and the floorplan check read 52.2% at (795, 161) um on the last round: a configuration register heap next to the corridor, which the placement repair and the tree had grown from 37% to 52%. It was stopped before its ECOs.
- Build H, the release build: room made three times, at 25%, 30% and 35% (the changes above). After global placement the east units moved (92 cells) and 92 cells moved for room, then 17 before detailed placement and 71 after the tree. Wire length after placement 2,658,328 um (2,654,608 um in run 039). Densest open window 48.7% at (895, 111) um from the tree on, where the downlink's second stage keeps its flops on the clock. The routed base read -0.47 ns (TNS -1.59 ns) at sign-off's scale in the flow's extraction, against -0.73 ns (TNS -3.57 ns) for run 039's base. The closure rounds changed 51, 14 and 28 cells (13 buffers after gates of one drive in the third), routed 139, 66 and 61 nets again, each clean, and ended at +0.16 ns in the flow. A sign-off run of the slack and electrical groups alone on the last round read setup +0.156 ns and hold +0.100 ns, both groups passing.

Cell area of build H's signed-off base: 518,240 um² (52.0%), 25,588 um² less than run 039, from 422,184 um² at the floorplan (+22.8%, against +28.8% in run 039): the tree 31,043 um² in 1,578 cells, repair buffers 48,221 um², the rest 16,800 um².

The release build
-----------------

``make signoff SIGNOFF_FLAGS=--record`` of build H (58 min for the three sign-off runs at five threads each, DRC 53 to 55 min of it). The checkout was outside this one, so the lock group was not applicable; ``signoff run signoff/foix_elx.toml --only lock`` passes in this checkout on the same build. ``make eco2_except`` had written the second revision's frozen list first: six start cells moved (run 039: ten), and the reason in the configuration was then brought to that count.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - figure (sign-off, whole runs with DRC)
     - base (last closure round)
     - first revision (ECO 1)
     - second revision (ECO 1 and ECO 2)
   * - verdict
     - SIGNOFF PASS (28 groups)
     - SIGNOFF PASS (29 groups)
     - SIGNOFF OPEN, slack only (28 groups pass, frozen and DRC included)
   * - setup, slow corner
     - +0.156 ns (run 039: +0.178)
     - +0.156 ns
     - -0.523 ns on 4 of 7,755 endpoints, TNS -1.426 ns, the group registers (run 039: -0.668 ns)
   * - hold, fast corner
     - +0.100 ns
     - +0.100 ns
     - +0.100 ns
   * - cell area, utilization
     - 518,240 um², 52.0% (run 039: 543,828 um², 53.3%)
     - 518,247 um², 52.0%
     - 521,482 um², 52.2%
   * - power, of it clock
     - 71.9 mW, 14.7 mW (run 039: 81.0, 23.7)
     - 71.9 mW
     - 72.1 mW
   * - IR drop
     - 0.166%
     - 0.166%
     - 0.166%
   * - port register skew, slow corner
     - 0.198 ns, at most 0.5 (run 039: 0.104)
     - 0.198 ns
     - 0.202 ns
   * - ECO cells
     -
     - 1
     - 281 (275 added, 6 moved; 57 removed, 14 resized)
   * - DRC, LVS, routing, antennas
     - clean
     - clean
     - clean

Our scripts in the same make: the shift simulation passes on the final netlists, the TopMetal2 check passes, the clock check passes on the base (``clk_core`` insertion at most 2.625 ns, skew 0.316 ns slow and 0.130 ns fast; run 039: 2.353, 0.248 and 0.103 ns) and on the second revision (2.642, 0.321, 0.128 ns). The floorplan check passes every item but utilization on the base (52.0%) and on both revisions (52.0% and 52.2%); the spine density reads 48.7% on the base and 48.8% with both ECOs. ``make signoff`` therefore still exits with an error.

Release runs from this checkout on the same build: ``signoff run signoff/foix_elx.toml --release`` ended SIGNOFF PASS (30 groups, lock and record included; the command leaves the kit's extra DRC rules out for a release of over 10,000 cells, and the whole run had passed them), and ``signoff run signoff/foix_elx_eco2.toml --release`` ended SIGNOFF FAIL on the slack group alone (30 groups pass, frozen included).

The tree's 0.27 ns of extra insertion and the wider skew (0.316 against 0.248 ns) stay within the plan's limits; the port registers' spread doubled and stays within the port budgets' limit. The second revision's miss improved by 0.145 ns, on the same four group registers: its set multiplexers and decoders are unchanged, and the fix it needs is the register stage named in review row E1.

Not done: the utilization band (above, listed with its three attempts), and a second build of the same commit to confirm that a clean checkout repeats build H (the flow has repeated to the bit at a fixed thread count before, and trial runs of this run reproduced run 039's placement to the bit).
