Integration notes
=================

``hubli_tsd`` is the transform-size and skip decision unit of one encoder core. It is a flat hardened block in ASAP7 that abuts motion compensation on its north edge and the entropy coder on its south edge. This note is the reference for the team that places it. The specification gives the behaviour, and the interface document gives the ports and registers. Figures marked as estimates rest on the memories' typical-only timing view.

Outline and pins
----------------

The die is 594.810 x 152.010 um with the core 2.160 um inside it on each side, fixed at RTL freeze. The 12 memories stand in one row against the south edge, and the standard cells fill the band above them and the channels between them. Signals use M1 to M7, and M8 and M9 carry only the supply.

Pins stand on the die's edge, on M5 on the north and south edges and on M4 on the west edge. Each is a 0.084 um long, 0.024 um wide shape that reaches the edge, centred on a track of its layer. Every pin has a fixed place, set by the pin plan of the specification (Floorplan, Pin plan), and the places do not move from one build to the next. The table gives each port's place along its edge, measured from the die's west edge (north and south) or south edge (west), from bit 0 to the last bit. It is printed by ``flow/pin_table.py`` from the plan (``flow/pin_plan.csv``), which the floorplan places and the floorplan check holds the layout to, and the LEF abstract gives the same places with the exact shape of every pin.

=====  ===========  ====  =========  =====  ======================  ==========
edge   port         bits  direction  layer  bit 0 to last bit (um)  pitch (um)
=====  ===========  ====  =========  =====  ======================  ==========
north  res_valid    1     input      M5     317.772
north  res_ready    1     output     M5     318.348
north  res_header   1     input      M5     318.924
north  res_data     128   input      M5     319.500 to 392.652      0.576
west   pclk         1     input      M4     50.988
west   apb_psel     1     input      M4     53.388
west   apb_penable  1     input      M4     53.868
west   apb_pwrite   1     input      M4     54.348
west   apb_pready   1     output     M4     54.828
west   apb_pslverr  1     output     M4     55.308
west   apb_pprot    3     input      M4     55.788 to 56.748        0.480
west   apb_paddr    12    input      M4     57.228 to 62.508        0.480
west   apb_pstrb    4     input      M4     62.988 to 64.428        0.480
west   apb_pwdata   32    input      M4     64.908 to 79.788        0.480
west   apb_prdata   32    output     M4     80.268 to 95.148        0.480
west   presetn      1     input      M4     96.588
west   rst_n        1     input      M4     97.068
west   clk          1     input      M4     101.004
west   test_mode    1     input      M4     103.404
west   scan_en      1     input      M4     103.884
west   scan_in      16    input      M4     104.364 to 111.564      0.480
west   scan_out     16    output     M4     112.044 to 119.244      0.480
south  dec_valid    1     output     M5     352.092
south  dec_ready    1     input      M5     352.188
south  dec_data     64    output     M5     352.284 to 358.332      0.096
=====  ===========  ====  =========  =====  ======================  ==========

No pin stands within 2.4 um of ``clk`` or ``pclk``, and the two clocks enter at the block's bump rows.

Supply
------

Power enters only from the bumps above the block, on the chip's 50 um pitch for each supply, in two rows centred on the strip at y = 51.005 and 101.005 um from the block's south edge. VDD bump columns stand at x = 22.405 + 50k um (k = 0 to 11) and VSS columns 25 um east of them (k = 0 to 10), so each row has 23 bumps and the block 46. The block's M9 straps run north to south under the bump columns and are widened under each 14 um landing, and each rail's current enters its M9 straps within 7 um of the bump centre (the sign-off configuration lists these feed points, 16 for each bump). M8 straps run east to west and carry the current along the strip. Below them M5 straps tie the cell rails every 5.4 um for each rail, through via stacks of four cut rows to M8, and the memories take their M4 supply pins from M5 straps over them.

The specification allows 3% of static drop at 1.25 times the power-virus power, which is 2.4% at the power-virus power itself, and 1.6% at every clock buffer and clock gate. These are the block's own shares. The chip's grid above the bumps adds its drop to them, so the chip budget counts both levels.

======================================  ===============  ===============  ===============
figure (``runs/024``)                   VDD              VSS              limit
======================================  ===============  ===============  ===============
worst static drop, power-virus power    8.84 mV, 1.26%   10.2 mV, 1.46%   16.8 mV, 2.4%
worst drop at a clock buffer or gate    8.84 mV, 1.26%   7.48 mV, 1.07%   11.2 mV, 1.6%
======================================  ===============  ===============  ===============

The drop was computed at sign-off's power-virus power of 147.9 mW, which counts the memories' Liberty power and the specification's memory figures both (see Power), so it is high. The worst VDD point is the clock buffer ``clkbuf_2_1__f__045895_`` at (552.2, 39.2) um near the east end, and the worst VSS point lies at (18.8, 25.2) um by the snapshot memory at the west end.

Clocks and timing
-----------------

``clk`` is the core clock (1.0 GHz at the slow corner) and ``pclk`` the APB clock (100 MHz), asynchronous to each other. Both enter on the west edge. The port budgets assume that the neighbours abut: residual inputs arrive 380 ps after the clock edge, decision outputs are needed 400 ps before the next edge, ``dec_ready`` is an input with 380 ps and ``res_ready`` an output with 400 ps, and APB has 5 ns each way. Every stream and APB output is driven from a register, and every stream input goes to a register, with only a port buffer between. Each stream port register stands at its pins: the 124 residual registers in the twelve rows under the north pins and the 65 decision registers in the lowest 10.8 um of the decision gap, each within 3 um along the edge of its pins (specification, Floorplan).

The neighbours budget against the clock's arrival at these port registers. The table gives the insertion delay from the clock pins at each corner, as the least, mean and greatest arrival of each group of registers. The figures come from the project's clock report (``make check-targets``), which times the routed design with sign-off's extracted parasitics and the 5% OCV derates, in the whole sign-off of ``runs/024``.

=======  =============================  ================================  ===========================
corner   ``clk``, all 42,478 registers  ``clk``, 189 stream port regs.    ``pclk``, 1,024 registers
=======  =============================  ================================  ===========================
slow     400.2, 450.3, 532.6 ps         446.0, 459.9, 467.3 ps            154.0, 157.2, 173.3 ps
fast     234.9, 264.0, 299.3 ps         266.6, 277.2, 286.0 ps            84.8, 88.6, 107.5 ps
=======  =============================  ================================  ===========================

The stream port registers lie within 17.0 ps of the mean of all ``clk`` registers at the slow corner and within 22.0 ps at the fast corner, against the specification's 30 ps. Sign-off's own port-skew check counts the registers of the scan ports too (217 in all), each against the mean of those 217: they lie within 22.3 ps of it at the slow corner (mean 417.7 ps on sign-off's timer), 19.9 ps at the typical corner and 23.0 ps at the fast corner, against its limit of 50 ps. The ``clk`` tree's skew over all registers is 132.4 ps at the slow corner and 64.4 ps at the fast corner.

The memories' clock pins are tapped about 60 ps ahead of their registers, which meets hold at the memory inputs without buffers. The Liberty models carry the port timing for the integrating design (see Views).

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both may be asserted and released asynchronously and independently, and each passes a three-stage synchronizer on both edges inside the block.

================  ===========================================================================================
event             effect
================  ===========================================================================================
``rst_n`` low     from the third ``clk`` edge, ``res_ready`` and ``dec_valid`` are low and every block in the unit is discarded; the active settings return to zero; ``COMMIT`` and the other APB registers keep their values
``rst_n`` high    ``res_ready`` can rise from the fourth ``clk`` edge; the next superblock start is a frame start, which waits for ``COMMIT``
``presetn`` low   ``apb_pready`` is low, and the APB registers, ``COMMIT`` included, return to their reset values; the core runs on with its active settings, and a rebuild in progress ends without clearing a ``COMMIT`` written after the reset
``presetn`` high  accesses complete again from the fourth ``pclk`` edge
================  ===========================================================================================

After power-up both resets are asserted together for at least four cycles of the slower clock. ``STATUS`` bit 5 shows whether the core is in reset, and an APB access to the snapshot or the memory test completes with ``apb_pslverr`` while it is. An access in flight when ``rst_n`` is asserted completes normally only if the core side had already performed it (interface, Where requests meet). In scan test (``test_mode`` high) the reset pins drive the logic directly.

Stream use
----------

- Every superblock begins with a superblock start beat that carries the contexts along its top edge. They come from the edge beat that the unit sent for the superblock above, whose nonzero flags, skip flags and transform sizes go into the start beat's fields of the same names. The first row of a frame uses zeros.
- Intra blocks that another unit codes are sent as context-only headers in their place in the coding order, so that the contexts of the following inter blocks are right.
- The first superblock of each frame (``first_of_frame``) is held until the previous frame has left the unit and firmware has set ``COMMIT``. The unit then copies the segment settings and rebuilds its cost tables from the snapshot. The specification (Throughput) gives the time of the rebuild and the distance between two superblocks across a frame start.
- The last block of a frame sets ``last_of_frame``. Between frames, with the unit idle and ``COMMIT`` clear, the memory test may be started.

Firmware sequence
-----------------

1. After reset, write the snapshot (64 words, slices 0 to 7 each) and the eight segments, then write 1 to ``COMMIT``.
2. Start the frame. The frame start waits for ``COMMIT`` and clears it once the settings are copied and the tables rebuilt.
3. For each later frame, wait until ``COMMIT`` reads 0, write the new snapshot and segment values, and write 1 to ``COMMIT``. A write that completes with ``apb_pslverr`` was refused because the bit was still set, and must be repeated once it reads 0. After a core reset, write 1 to ``COMMIT`` again if it reads 0.
4. Run the memory test between frames, before the next frame's snapshot and settings are written and ``COMMIT`` is set. Wait until ``COMMIT`` reads 0 and ``STATUS`` shows the unit idle and no frame open, write ``BIST_START``, and poll ``BIST_RESULT`` until done. A ``BIST_START`` write while ``COMMIT`` is set completes with ``apb_pslverr`` and starts nothing. Bits 13 to 0 give a fail flag for each memory (0 and 1 the residual buffers, 2 to 4 the coefficient store banks, 5 and 6 the transpose buffers, 7 the snapshot, 8 to 11 the tables of lanes 0 to 3). The test leaves every memory at zero, so then write the snapshot and the segments and set ``COMMIT`` for the next frame.
5. For power measurement only, ``CTRL`` bit 0 (memory exercise) makes every memory read its last address on each otherwise idle cycle. It changes no result and raises the memories' power to their every-cycle figure. It is off after an APB reset.

Scan
----

Scan is mux-D in 16 chains, shifted at 100 MHz with ``test_mode`` and ``scan_en`` high. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``pclk``. The flops of a chain follow the clock tree's leaves, and no chain ends on a synchronizer's first stage. The kit's scan flop has only an inverted output, so a chain of odd length inverts.

======  ========  ================  ================  =================
chains  clock     flops per chain   input             output
======  ========  ================  ================  =================
0-14    ``clk``   2,795 to 2,836    ``scan_in[c]``    ``scan_out[c]``
15      ``pclk``  1,024             ``scan_in[15]``   ``scan_out[15]``
======  ========  ================  ================  =================

Clock gates take ``scan_en`` on their test enable. ``make scan-shift`` simulates a shift through every chain of the routed netlist.

Power
-----

Sign-off's power-virus power is 147.9 mW over the workload's steady window (19,101 to 43,582 ns of the bench run ``test=workload``, ``runs/024``). The memory share of it adds the specification's 7 mW for each 256x256 memory and 4 mW for each other to the memories' own Liberty power of 34.4 mW, so the memories are counted twice and the total is high by about 34 mW. Without that double count the power-virus power is about 113 mW. ``make power-virus`` writes the activity of that window on the routed netlist (``build/flow/power_virus.saif``) and its power at the typical corner from the Liberty views alone, 85.4 mW with 34.4 mW of memories (``runs/024``). These figures are estimates, because the memories have a typical view only and glitches are not counted.

Views
-----

``make views`` writes the views for chip integration into ``build/flow/views``:

============================  ==============================================================
file                          content
============================  ==============================================================
``hubli_tsd.gds``             layout, with the memories as empty cells
``hubli_tsd.v``               routed netlist without fill and decap cells
``hubli_tsd.lef``             abstract
``hubli_tsd_slow_late.lib``   late timing model of the slow corner, functional mode
``hubli_tsd_slow_early.lib``  early timing model of the slow corner, functional mode
``hubli_tsd_fast_late.lib``   late timing model of the fast corner, functional mode
``hubli_tsd_fast_early.lib``  early timing model of the fast corner, functional mode
``hubli_tsd.spef``            parasitics, which serve both corners
``hubli_tsd_func.sdc``        constraints of the functional mode
``hubli_tsd_shift.sdc``       constraints of scan shift (``test_mode`` high, ``scan_en`` timed)
``hubli_tsd_bist.sdc``        constraints of the memory test
============================  ==============================================================

Each corner has a late and an early model, which are read as a pair: the late one for setup and the early one for hold. At the slow corner, for example::

    read_liberty -max hubli_tsd_slow_late.lib
    read_liberty -min hubli_tsd_slow_early.lib

With both corners in one session, each pair is read with ``-corner`` as well. The two models of a corner differ only in their clock-to-output arcs, which hold the late and the early arrival at each output pin. The setup and hold arcs of the inputs and the checks of the clock pins are the same in both. All of these arcs carry the block's 5% OCV derates (10% on the memories), and the setup, hold and clock-to-output arcs its clock insertion as well. The integrating design therefore times the block with propagated clocks and excludes its cell from its own derates::

    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */hubli_tsd]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */hubli_tsd]
    set_timing_derate -early 1.0 -cell_check [get_lib_cells */hubli_tsd]
    set_timing_derate -late 1.0 -cell_check [get_lib_cells */hubli_tsd]

A derate set on instances takes precedence over one set on library cells, so the integrating design leaves the block's instance out of any instance derate. The setup arcs of the inputs are negative (about -300 ps at the slow corner), because they count the clock insertion, so a check derate above 1 would make them less strict instead of more.

The models describe the functional mode, whose constraints also serve the memory test. In scan shift (``hubli_tsd_shift.sdc``, 100 MHz, 4 ns each way on every port) the scan ports, ``scan_en``, ``test_mode`` and the resets have no arcs in the models, so the integrating design times shift on the routed netlist and SPEF with that constraint file. The functional and memory-test constraints hold ``scan_en`` at 0. The shift constraints hold only ``test_mode`` and leave ``scan_en`` free with the input delay of the other ports, so they time its buffer tree to every scan flop's select and every clock gate's test enable, as sign-off does at both corners.

The clock tree path arcs of the clock pins carry no derate and serve ideal clocks only. The clock-to-output tables are indexed by the slew at the clock pin (0 to 320 ps) and by the total load on the output, which counts from the pin's own capacitance and spans up to 80 fF outside it. A timer interpolates between those points.

Each pair of models comes from a session with that corner's libraries alone, and the models and constraints leave the neighbours' driving cells out, so that the integrating design times its own drivers. The macros have a typical timing view only, so every figure that depends on them is an estimate.

``make port-timing`` times every stream port (``res_valid``, ``res_header``, ``res_data`` and ``dec_ready`` in, ``res_ready``, ``dec_valid`` and ``dec_data`` out) at each corner twice, once flat on the routed block and once on a top that holds the block's late and early models alone. Both times the clock edge is at the ``clk`` pin, the inputs have no slew, every output has a 5 fF load and there is no uncertainty. The target fails where a figure differs by more than 2 ps, or has a path on one side only. On the layout of ``runs/024`` every figure agreed, with these worst differences (model minus flat):

=======  ===========  ==========  =====================  =====================
corner   input setup  input hold  clock-to-output (max)  clock-to-output (min)
=======  ===========  ==========  =====================  =====================
slow     0.00 ps      0.00 ps     +0.01 ps               0.00 ps
fast     -0.01 ps     0.00 ps     0.00 ps                -0.01 ps
=======  ===========  ==========  =====================  =====================

``res_data[127:120]`` reach no register, and have no path in either timing. The comparison is made at one point of each table (no slew at the clock pin, 5 fF), and the APB ports are not compared, so the tables between their points rest on the timer's interpolation of figures taken from the same session. ``make port-timing-bad`` moves one clock-to-output arc of the slow late model by 3 ps, and the comparison must report exactly that arc.

Spare cells
-----------

The block holds 1,672 spare cells for fixes in metal only, in 88 clusters of the same contents. Every input of a cluster is tied low by its own tie cell, every output is open, and the flip-flops' clock pins are on ``clk``.

===========  ========================  ======
kind         cell                      count
===========  ========================  ======
``inv``      ``INVx2_ASAP7_75t_R``     264
``buf``      ``BUFx2_ASAP7_75t_R``     176
``nand2``    ``NAND2x1_ASAP7_75t_R``   176
``nor2``     ``NOR2x1_ASAP7_75t_R``    176
``aoi21``    ``AOI21x1_ASAP7_75t_R``   88
``aoi22``    ``AOI22x1_ASAP7_75t_R``   88
``oai21``    ``OAI21x1_ASAP7_75t_R``   88
``oai22``    ``OAI22x1_ASAP7_75t_R``   88
``xor2``     ``XOR2x1_ASAP7_75t_R``    88
``xnor2``    ``XNOR2x1_ASAP7_75t_R``   88
``mux2``     ``AO22x1_ASAP7_75t_R``    88
``dff``      ``DFFHQNx1_ASAP7_75t_R``  176
``tie``      ``TIELOx1_ASAP7_75t_R``   88
===========  ========================  ======

The cells are named ``spare_c<cluster>_<kind>_<index>``, for example ``spare_c42_xor2_0``, and each cluster's tie cell is ``spare_c<cluster>_tie`` on the net ``spare_c<cluster>_low``. The clusters stand at four heights, measured from the die's south-west corner. Legalizing spreads each one over a few microns around its point, and ``build/flow/spares.rpt`` lists every point.

=============  ===========  ================================================================
height (um)    clusters     x of the cluster points (um)
=============  ===========  ================================================================
134.178        30           12.002 to 582.808 at a pitch of 19.683
102.832        30           12.002 to 582.808 at a pitch of 19.683
65.160         17           11.630, 30.570, 49.510, 89.282, 166.173, 188.853, 245.505, 265.630, 285.755, 305.880, 355.192, 404.505, 424.630, 444.755, 464.880, 521.531, 563.260
23.160         11           47.695, 89.282, 166.173, 188.853, 282.005, 304.630, 355.192, 405.755, 428.380, 521.531, 563.260
=============  ===========  ================================================================

Every register has a spare of each kind within 40 um (Manhattan). For a fix, the spares nearest to the logic are chosen, each used input is cut from the tie net and wired to its new driver, and the output is wired to its loads. A flip-flop keeps its clock and has its ``D`` pin moved from the tie net to its data. The spare flip-flops are all on ``clk``, so a fix in the ``pclk`` domain that needs one moves its clock pin to a ``pclk`` net, a change of the clock tree that is timed again. Inputs that the fix does not use stay on the tie net. The new netlist must then pass the equivalence check against the changed RTL, and the frozen-layout check of sign-off with base layers kept, before the metal masks are changed.

Open items
----------

- Edge blocks of the transform at 16 and 32 points differ from an exact DCT-II by up to 3.2, which comes from the 14-bit VP9 constants (specification, Transform). Decisions are bit-exact to the specification.
- One mutant of the quantizer of candidate B survives, in logic that no port sequence can reach, and six survivors of two later mutant draws need better tests (the project's test notes).
- The power-virus figure of sign-off counts the memories twice (see Power).
- The memories have a typical view only and no layout. Their timing, power and drop are estimates, and DRC takes them as their LEF pins.
- The rate at 7680x4320 is 29.91 frames a second at 1.0 GHz, 0.3% short of 30 (specification, Throughput).
- Scan shift has no timing model (see Views).
- A snapshot access or memory-test start that the core side performs within the last few ``clk`` cycles before a core reset takes effect can complete with ``apb_pslverr`` although it took effect, because the reset clears its acknowledge before ``pclk`` samples it (interface, Where requests meet).
