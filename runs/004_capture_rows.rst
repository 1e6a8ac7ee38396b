Capture rows, decoders and the read-back multiplexer
====================================================

With the capture registers fixed next to their pins (at most 11.5 um away) the overflow grew from
13,810 to 17,905, and the nets over the macros were still ``capture_a[*]`` (2,400 cells) and
``capture_b[*]`` (2,387), now followed by ``u_ecc.word[*]`` (642)::

    Total          1075410        662795           61.63%            13 / 17 / 17905
    tns max -3063.09
    worst slack max -18.06

Diagnosis
---------

Each capture register feeds two cells: its set multiplexer, now in the channel, and the read-back
multiplexer in ``table_set``. The RTL picks the macro first (``readback_word = capture[macro]``)
and the byte afterwards, so bit i of all five macros of a set meets in one gate. That gate has
inputs at the same x in five channels and was placed over the column. The eight ECC decoders
read 64 bits of one channel and 8 check bytes of the north-east channel, and the placer put them
at the middle of their inputs, again over the column.

Fix
---

The floorplan fences the decoders, the select registers and the read-back gates into the west
120 um of the spine, and the controller copies move to its east part (still 64 um apart). This
cannot remove the read-back fan-in: every channel now sends its 128 capture bits to the spine,
on top of the 64 multiplexed bits. The byte multiplexer per channel of the Foix-ELX plan (Tables and error correction) would send 8 bits per
set instead, which needs the RTL to select the byte inside each macro's capture register before
the macro.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - WNS (ns)
     - nets most often over the macros
   * - capture registers free
     - 13,810
     - -13.16
     - capture_a, capture_b
   * - capture rows
     - 17,905
     - -18.06
     - capture_a, capture_b, u_ecc.word
   * - capture rows, spine fence
     - 19,679
     - -14.43
     - u_ecc.word, capture_b, capture_a
