First synthesis at SLOTS = 8
============================

The first synthesis of the full RTL (commit 80150e1, ``SLOTS`` = 8) ran through the flow's Yosys step with ``ABC_AREA = 1`` and ``REMOVE_ABC_BUFFERS = 1``, mapped to the slow-corner library. The counts below are from its ``synth_stat.txt``, hierarchy included (eight kept decoders, three controller copies and the voters).

.. list-table::
   :header-rows: 1

   * - count
     - cells
   * - all instances
     - 30,119
   * - SRAM macros
     - 10
   * - buffers (``buf_1`` to ``buf_16``)
     - 3,474
   * - tie cells
     - 5
   * - logic cells (neither buffer nor tie)
     - 26,630
   * - of which flip-flops
     - 2,433
   * - clock gates
     - 31

Standard-cell area was 362,000 um2 (0.867 mm2 with the macros).

Decision
--------

Lowering ``SLOTS`` only removes cells, and 8 already gives 30,109 standard cells with buffers and ties, against the specification's size of about 30,000. ``SLOTS`` stays at 8. The plan's estimate of about 20,000 logic cells was low, because the kit maps the crossbar's multiplexers mostly to ``nand2`` and ``nand3`` cells (16,330 of them) rather than to ``mux2`` and ``mux4``.

The planned size in the specification is corrected to this count. The sign-off limits carry ``cells = 60000``, which is twice the specification's figure, so the size check there is looser than the specification and our own count above is what the README compares.
