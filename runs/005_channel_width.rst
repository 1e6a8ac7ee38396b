Channel width and the data column
=================================

With the capture rows and the spine fence in place, the placement timing and a trial global route
(10 extra congestion iterations) read as follows. The run was repeated with 100 um channels.

.. list-table::
   :header-rows: 1

   * - channel
     - WNS at placement (ns)
     - TNS at placement (ns)
     - overflow
     - WNS at global route (ns)
     - hold (ns)
   * - 80 um
     - -14.48
     - -2,163
     - 19,679
     - -14.43
     - -0.59
   * - 100 um
     - -13.26
     - -1,741
     - 22,855
     - -13.10
     - -0.59

By area, the 100 um run had 15,403 overflowed vertical and 5,789 horizontal units over the data
column and its channels, 1,345 at the check pair, 169 in the east region and 120 in the spine.
The spine and the crossbar region are not congested. Vertical overflow over the macros came from
``u_ecc.word[*]`` (1,359 routing cells), ``capture_a/b[*]`` (736), ``data_byte_mask[*]`` (288)
and ``u_cfg.packet[*]`` (78); horizontal overflow at the channel mouths from ``capture_a/b[*]``
(9,918), ``u_ecc.word[*]`` (4,041) and ``u_cfg.packet[*]`` (1,636).

Diagnosis
---------

A wider channel adds horizontal tracks along the channel but does nothing for nets that want to
go straight up through the column. The write data, byte masks and addresses drive the pins at the
same x in every channel, and the check bytes reach all eight decoders, so their Steiner trees
run north to south over the macros, where Metal2 to Metal4 are blocked and Metal5 runs west to
east. The remaining demand is set by the logic: 128 capture bits per channel for read-back, one
write bus shared by eight macros, and the check bytes fanned out to every decoder.

Decision
--------

The channels stay at 80 um, the starting width of the Foix-ELX plan (Floorplan), since 100 um bought no overflow. The fixes
that remain are in the RTL (a byte read-back multiplexer per channel, and a write data, mask and
address register per data pair driven from the spine). Detailed
routing was not attempted on this placement.
