First trial global route
========================

The first full placement (80 um channels, copy fences, no other guidance) was routed globally
with the flow's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15)::

    Metal2          134681         90944           67.53%             1 /  5 / 4879
    Metal3          234793        183467           78.14%             6 /  2 / 1595
    Metal4          332111        148879           44.83%             2 /  6 / 6685
    Metal5          373825        202084           54.06%             5 /  1 / 651
    Total          1075410        625374           58.15%            14 / 14 / 13810

The overflow lay entirely over the data column: vertical overflow in routing cells with zero
vertical capacity inside the macros (Metal2 and Metal4 are blocked there), and horizontal overflow
at the east end of each channel, where it opens into the spine. The nets named most often over
the macros were ``capture_a[*]`` (1,726 cells) and ``capture_b[*]`` (1,321).

Diagnosis
---------

Counting the capture registers by place showed that a quarter to three quarters of each macro's
64 registers were outside its channel: up to 108 of 128 cells of ``u_table_b.u_mem4`` sat in the
spine, and some of pair 3's in the channels of pairs 0 and 2. Between the pin and the decoders in
the spine every position has the same wire length, so the placer spread them, and a register in
another channel needs a vertical wire through a macro.

The slow-corner figures from global-route parasitics were WNS -13.16 ns and TNS -2,701 ns, led by
``u_cfg`` paths whose nets had grown to 0.66 pF on detours around the column. Hold was -0.57 ns,
at the SRAM data inputs (expected: the Budgets section of the Foix-ELX plan adds delay cells there after the tree).

Fix
---

A fence per channel for the capture registers failed in global placement (GPL-0307, see the
fence record). The capture registers are now placed by ``flow/capture.tcl`` in the two rows next
to their A_DOUT pin and the set multiplexer of each bit in the middle row, all fixed. The next
run records the result.
