Integration notes
=================

This note is for the team that places ``hubli_tsd`` in an encoder core. The specification gives the behaviour, and the interface document gives the ports and registers.

Placement and supply
--------------------

The block is a strip of 594.810 x 152.010 um, fixed at RTL freeze, that abuts motion compensation on its north edge and the entropy coder on its south edge. The residual pins are in the middle of the north edge and the decision pins in the middle of the south edge. APB, clocks, resets and test pins are on the west edge.

Power enters only from the bumps above the block, on the chip's 50 um pitch of each supply, in two rows centred on the strip at y = 51.005 and 101.005 um from the block's south edge. VDD bump columns stand at x = 22.405 + 50k um (k = 0 to 11) and VSS columns 25 um east of them (k = 0 to 10). The block's M9 straps run north to south under the bump columns, and the 14 um landing of each bump must fall on them. The block's own static drop budget is 2.4% of the supply at power-virus power, 1.6% at clock buffers and clock gates. In a hierarchy the chip's own grid drop adds to these figures, so the levels share the limit.

Clocks and timing
-----------------

``clk`` is the core clock (1.0 GHz at the slow corner) and ``pclk`` the APB clock (100 MHz), asynchronous to each other. The port budgets assume the neighbours abut: residual inputs arrive 380 ps after the clock, decision outputs are needed 400 ps before the next one, and APB has 5 ns each way. Every APB output comes from a register.

Both resets may be asserted and released asynchronously and independently. They are synchronized inside. In scan test, ``test_mode`` routes the reset pins straight to the logic.

Stream use
----------

- Every superblock begins with a superblock start beat that carries the contexts along its top edge. They come from the edge beat that the unit sent for the superblock above. The first row of a frame uses zeros.
- Intra blocks that another unit codes are sent as context-only headers in their place in the coding order, so that the contexts of the following inter blocks are right.
- The first superblock of each frame (``first_of_frame``) is held until the previous frame has left the unit. The unit then copies the segment settings written since the last frame start and rebuilds its cost tables from the snapshot, which takes about 7,000 cycles.
- The last block of a frame sets ``last_of_frame``. Between frames, with the unit idle, the memory test may be started.

Firmware sequence
-----------------

1. After reset, write the snapshot (64 words, slices 0 to 7 each) and the eight segments, then write 1 to ``COMMIT``.
2. Start the frame. The frame start waits for ``COMMIT`` and clears it once the settings are copied and the tables rebuilt.
3. For each later frame, wait until ``COMMIT`` reads 0, write the new snapshot and segment values, and write 1 to ``COMMIT``. A write that completes with ``apb_pslverr`` was refused because the bit was still set, and must be repeated once it reads 0. After a core reset, write 1 to ``COMMIT`` again if it reads 0.
4. To run the memory test, wait for ``STATUS`` to show the unit idle and no frame open, write ``BIST_START``, and poll ``BIST_RESULT`` until done. The test leaves every memory at zero, so write the snapshot again before the next frame.

Views
-----

``make views`` writes the views for chip integration into ``build/flow/views``:

=========================  ==============================================================
file                       content
=========================  ==============================================================
``hubli_tsd.gds``          layout, with the memories as empty cells
``hubli_tsd.v``            routed netlist without fill and decap cells
``hubli_tsd.lef``          abstract
``hubli_tsd_slow.lib``     timing model of the slow corner, functional mode
``hubli_tsd_fast.lib``     timing model of the fast corner, functional mode
``hubli_tsd.spef``         parasitics, which serve both corners
``hubli_tsd_func.sdc``     constraints of the functional mode
``hubli_tsd_shift.sdc``    constraints of scan shift (``test_mode`` and ``scan_en`` high)
``hubli_tsd_bist.sdc``     constraints of the memory test
=========================  ==============================================================

Each Liberty model comes from a session with that corner's libraries alone, and the models and constraints leave the neighbours' driving cells out, so that the integrating design times its own drivers. The macros have a typical timing view only, so every figure that depends on them is an estimate.

Test
----

Scan is mux-D in 16 chains, 15 on ``clk`` and one on ``pclk`` (bit 15 of ``scan_in`` and ``scan_out``), shifted at 100 MHz with ``test_mode`` and ``scan_en`` high. The memories are tested by the built-in March C- controller from APB.
