Area recovery
=============

The routed base of release 1.2 held 518,240 um² of standard cells, 52.0% of the core with the macros, over our floorplan check's band of 40 to 50% (run 040). Three costs held most of it: 3,605 tie cells (26,160 um²), a clock tree that the builder had made of ``buf_8`` throughout (1,413 buffers on clock nets, 29,980 um²), and 5,393 repair buffers on nets over the kit's fanout limit of 8 (39,640 um²). This run shares the ties, sizes the tree to its loads and plans the fan-out before the repair (doc/plan.rst, section Area recovery), builds the base again from synthesis, and applies both ECOs again by their scripts.

Trials at the tree stage
------------------------

Each idea was judged on the placed and tree databases before any route, from run 040's synthesis and floorplan. Areas are the standard cells at the end of the tree stage, fill excluded; the tree is judged by the balancing target (the latest subtree mean of rising ``clk_core`` arrivals at the slow corner on the placement estimate) and by our clock check.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - trial
     - cells at the tree
     - what it showed
   * - run 040's flow
     - 512,000 um²
     - reference: balancing target 2.47 ns, 100 delay buffers
   * - every tree buffer to the smallest size for 0.25 ns of slew
     - 483,900 um²
     - 1,951 of 2,021 buffers became ``buf_1``; target 6.0 ns, and the balancing added 2,040 delay buffers (18,500 um²). The fan-out step had also buffered the gated clock nets, which it now leaves alone
   * - all buffers above the leaves at ``buf_4`` (run 040's tree, no balancing)
     - 
     - insertion 3.51 ns mean at the slow corner, over the 3.0 ns limit
   * - leaves only, smallest for 0.25 ns
     - 472,900 um²
     - target 2.72 ns, 416 subtree delay buffers (repeaters 200 um apart; 100 um gave 475,300 um² and 2.83 ns)
   * - leaves under an arrival bound per register group, with fresh timing at each step
     - 472,700 um²
     - target 2.55 ns, 213 subtree delay buffers. Without ``sta::find_timing`` before each reading the bound read stale arrivals and never bit; with a single mean over a leaf's registers the capture gates' groups rose past it
   * - and the level above the leaves at ``buf_4``, dummy loads removed, two bits of a read word on a tie
     - 466,500 um²
     - target 2.55 ns, insertion 2.52 ns mean and 2.76 ns at most, skew 0.30 ns slow and 0.13 ns fast, worst slew 0.29 ns at the slow corner
   * - every buffer above the leaves to ``buf_2`` or ``buf_4`` under the same bound
     - 
     - target 3.11 (``buf_2``) and 2.83 ns (``buf_4`` only): the arrivals read step by step drifted from a fresh estimate over hundreds of changes, so this was dropped
   * - the tree builder's 109 delay buffers at ``buf_4``
     - 
     - the latest subtree mean rose from 2.56 to 2.93 ns; the step is in the flow and undoes itself on this design
   * - leaves filled to six against eight sinks, 300 against 200 um between repeaters, leaves 50 against 100 um across
     - 
     - 29 buffers more with six, no gain from 300 um, 724 against 727 leaves at 100 um: most leaves sit on gated nets of a few registers

The tie rule was judged on run 040's global placement with a script of the same clusters: one tie a pin gives 3,597 ties, the rule with one bit of a read word a tie 1,190, two bits 903, no limit on the read words 765; 50 um of reach instead of 40 gives 841. The planned fan-out gives 4,191 buffers on 1,075 nets against a least count of 4,122 for the limit, where run 040's repair used 5,393.
