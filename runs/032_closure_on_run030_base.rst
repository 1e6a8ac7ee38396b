Closure on the run 030 base with dissolved fences
=================================================

Run 031 stopped in legalization because the mouth fences had no room for the cells that repair adds or sizes up. We tried the closure stage again on the routed base of run 030 (commit 05a0383 layout, scratch build), with these changes in ``flow/closure.tcl`` and ``flow/eco.tcl``:

- The mouth fences are dissolved before legalization. They only steer global placement, and their cells stay where they are.
- Nets named in the start database's route report are routed again (one net, ``pair_data[192]``, from the five Metal5 shorts of the base).
- Overlaps that the legalizer leaves against locked cells are freed with their neighbours within 10 um and legalized again.
- After the antenna rounds the router runs up to twice more, and the stage stops if any violation is left.

Repair was the same as in run 031: 227 chain buffers removed, the estimate after repair +0.10 ns setup and +0.10 ns hold.

Round 1, first try
------------------

Legalization went through at the first try once the fences were gone, but the placement check found one overlap with a locked cell::

    [WARNING DPL-0005] Overlap check failed (1).
     _41994_ (sg13g2_o21ai_1) overlaps _41740_ (sg13g2_mux2_2)
    [ERROR DPL-0033] detailed placement checks failed.

This is the same failure as the second trial of run 031. The overlap step above was written for it, and in the next try it freed the pair and 15 neighbours and legalized cleanly: 1,225 cells added, resized or moved and 2,426 nets to route again, with 354 nets split at the channel mouths.

Round 1, second try
-------------------

The ECO route of that try gave the touched nets half the Metal5 capacity over each SRAM, to keep them off the grid straps where runs 025 and 031 ended. The detailed route fell from 25,958 violations to about 940 in nine iterations and then lost only a few per iteration, at about three minutes each. We stopped it and ran it again with a report at every iteration. Of 943 violations at iteration 8, 867 were Metal4 shorts with ``VDD`` or ``VSS``, in two places: over SRAMs A2 and B3 (x 500 to 700 um) and over B4 (x 1,100 to 1,200 um, y 900 to 1,000 um)::

    Counter({'Metal4': 867, 'Metal5': 70, 'Via4': 6})

The SRAM's abstract blocks Metal4 only in parts, and its supply pins run on Metal4 between those parts, so the global router still sees Metal4 capacity over the macro. With Metal5 reduced it moved the touched nets onto Metal4 there. The ECO route now gives the touched nets no Metal4 and half the Metal5 over each macro, 5 um in from its edge so that the pins on the channel edge keep their access.

The third try, with that change, was lost: the scratch build took the per-channel voter change of the RTL (run 033) with the scripts and began to synthesize the base again, so it was stopped. The run 030 base is no longer in any build. Closure continues on the rebuilt base of run 033.

Global-route estimate
---------------------

On the same base we ran the global route of the flow's route stage again, with the fitted RC, to see whether repair at global route could take over from the closure. The estimate is far from sign-off:

.. list-table::
   :header-rows: 1

   * - run 030 base
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - slew pins
     - load pins
   * - global-route estimate, before the mouth buffers
     - -6.04
     - -995.7
     - 648
     - 337
     - 111
   * - sign-off, routed
     - -2.684
     - -157.8
     - 275
     - 134
     - 80

The worst estimated path has one ``a21oi_1`` driving 0.65 pF (8.2 ns slew) where the routed layout, with its mouth buffers, has 0.28 pF over three nets. Timing from a database read back after global route is no help either, since the routes are not loaded into the router and the estimate then gives about zero wire (``tns max -0.00`` in the detailed route stage's own report). Repair at global route therefore stays off, and closure on the extracted wires remains the way to repair setup.

Not run: sign-off of any database of this run.
