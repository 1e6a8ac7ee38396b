Pipelined table read and channel registers
==========================================

Run 008 left three groups of placed paths at about -0.8 ns and 3,799 overflow units over the data column. The RTL then changed (commit b22ad95): the answer byte is registered before the outbound FIFO, each channel has its own set select flops, a register between the decoders and the crossbar's select register takes the spine-to-crossbar wire out of the crossbar cycle, the SRAM address, enables and write data are registered per macro and per pair, and the parser's decode and the controller's take are precomputed. This run is the flow of commit b22ad95 with the placement settings then in the working tree (scan stitching after global placement, channel buffers before resizing), in ``build/me/flow2``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - this run
   * - WNS / TNS at placement (ns)
     - -0.84 / -164.7
     - -1.25 / -6.12
   * - violating endpoints at placement
     - 362
     - 16
   * - WNS / TNS at trial global route (ns)
     - -5.21 / -682.6
     - -3.73 / -220.2
   * - global-route overflow (column / spine / check pair / east)
     - 3,804 (3,799 / 5 / 0 / 0)
     - 4,004 (3,922 / 0 / 82 / 0)

The grouped violating endpoints at placement, from our own path report::

    -1.250     7 u_cfg.readback_byte[*] -> u_cfg.answer_q[*]
    -0.664     1 u_cfg.argument[*] -> u_cfg.answer_q[*]
    -0.083     1 rst_sc_n -> u_table_b.g_channel[*].enable_q
    -0.019     1 u_staging.g_group[*].read_q[*] -> u_xbar.egress_data[*]
    -0.010     4 u_xbar.select_q[*] -> u_xbar.egress_data[*]

The crossbar and ECC groups are gone. What is left is the read-back path, which sends the byte select from the parser out to the byte multiplexers of all ten channels and brings the bytes back into the answer register in one cycle. Commit "Register the read-back byte before the answer" registers the standby byte in ``cfg`` and lets the answer wait one cycle after each change of the select. The ``rst_sc_n`` path exists only in the flow's constraints, where ``test_mode`` is left free and the reset bypass passes the pin to the synchronous clear, and it is 83 ps short there.

Congestion
----------

The overflow did not fall. It sits at the east end of the data column (x from 600 to 800 um, 2,898 of 4,004 units) and mostly around pairs 2 and 3. The nets named most often are ``u_ecc.word`` (set multiplexer outputs on their way to the decoders), ``u_cfg.packet`` (the feed of the pair write registers), ``u_xbar.select_q`` and ``corrected_select``. The cells at the mouth of channel 2 include 21 of the crossbar's select registers and about 300 ``buf_4`` buffers that the placement step added, so the channel mouths carry logic that belongs in the spine and the east region. Over the macros the global router finds no horizontal capacity and routes on Metal2 to Metal4 guides there, which the macros block.

Not run
-------

Clock tree, hold repair and detailed routing were not run on this netlist.
