Design review
=============

The plan was reviewed against the requirements before design work began. Each row is a case that failed on the plan as first written, with its severity, the change that followed and the test or run that covers it. Rows P1 to P5 come from a second reading of the plan, and rows A1 to A4 record changes made when the specification was written.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A superblock of four 32x32 blocks: the second block's left nonzero, skip and transform-size contexts depend on the first block's decision, which is made thousands of cycles after the second header arrives. A header could only carry a guess, about 3 bits of skip-against-code rate.
     - high
     - Headers carry only the superblock's top edge. Decision control keeps every other context from its own decisions in header order. Lanes return all three band-0 costs of every transform block and decision control picks one.
     - bench run ``test=mixed``, decisions compared bit-exactly with the model, which derives the contexts from its own decisions
   * - R2
     - Under the power virus the residual buffers, store, transpose buffers and snapshot are accessed on 0 to 37% of cycles, so the requirements' "every macro every cycle" cannot be forced.
     - high
     - A memory exercise bit makes each SRAM wrapper read its last address on every idle cycle.
     - bench run ``test=workload``, and the sign-off power run of ``runs/007``, whose activity over the steady window has the chip enable of all 12 macros high on every cycle; the power runs of ``runs/012`` on the changed RTL
   * - R3
     - The size table left out the token buffers, the quantizer paths, the transform multipliers and the SRAM wrappers, about 26,000 cells.
     - high
     - The size table was estimated again at about 76,500 cells at six lanes, and the lane count follows the first synthesis. That synthesis counted 192,250 cells at six lanes, so ``LANES`` is 4 (the lane bound becomes 4,096 cycles, 8K30), and the quantizers and transform pipes were rebuilt for that rate.
     - runs 001, 003 and 006 in ``runs/README.rst``: 138,680 cells at the frozen RTL and 148,900 after the changes of ``runs/011`` (``runs/012``), inside the size check of 1.5 times the planned 100,000
   * - R4
     - With straps only on M8 and M9, each M1/M2 rail pair carries 1.55 uA/um over 50 um between feeds and drops 13.5 mV, over the 11.2 mV allowed at clock cells.
     - high
     - A uniform M5 strap grid ties the cell rails, with M8 and M9 strengthened at hot spots, and an IR analysis on the first floorplan. The first routed design showed that 10.8 um per rail left large clock buffers beside macro edges at 11.4 mV, so the straps stand every 5.4 um for each rail.
     - the early IR run on the floorplan (``runs/002``), the sign-off IR runs of ``runs/004``, ``runs/007``, ``runs/008`` and ``runs/012`` with both rails' maps in ``doc/ir``, and the clock-cell drop check (1.07% VDD, 1.10% VSS in ``runs/012``)
   * - R5
     - About 8.3 mA per bump at power-virus power, 1.8 times the closest measured case, so about 1.9% of drop at the worst point against 2.4% and over the 1.6% clock-cell limit in the worse areas. Read as alternating rails on one 50 um grid, each rail would have half the bumps and about 3.8%.
     - high
     - The 50 um pitch is read as each supply's bump pitch, in two rows with columns aligned. Clock buffers and gates stay within about 15 um of a bump row, the trunk runs along the upper row, and current enters over the full 14 um pad.
     - the sign-off IR runs with sources at the bump map (``runs/004``, ``runs/007``, ``runs/012``), the clock-cell drop check, and the clock tree report (797 of 798 clock gates within 15 um of a bump row)
   * - R6
     - Below six lanes the plane split idles lanes: at four lanes the luma group needs 4,096 cycles a superblock against 3,072 from the lane-cycle count.
     - medium
     - No design change. The throughput of each setting is stated, and the limit is the lane bound of the built split.
     - ``test=workload`` figures ``cycles_per_superblock`` and ``lane_bound_ratio``
   * - R7
     - With one token buffer per pipe, emitting a 32x32 block stops the column pass for 64 cycles, so six such blocks take 1,920 cycles against 1,700.
     - medium
     - Two token buffers per pipe.
     - bench run ``test=sizes`` (the superblock rate at every block size stays at the lane bound), and the transform pipe's unit runs, 3,089 to 3,336 cycles a superblock against 3,400 at four lanes
   * - R8
     - BIST after the snapshot is written leaves the snapshot at zero, and a start during traffic corrupts live blocks.
     - low
     - BIST starts only while the unit is idle, otherwise ``apb_pslverr``. It leaves every macro at zero, and firmware rewrites the snapshot.
     - bench run ``test=bist``: refused mid-traffic with traffic intact, accepted when idle, then a frame after the snapshot is rewritten
   * - R9
     - ``rst_n`` falls between edges and a synchronizer's output falls at once, but ``res_ready`` stays high until the next edge, at which the upstream counts a beat that the intake drops.
     - low
     - Both resets are synchronized on both edges, every flop is reset synchronously, and the ports are low from the edge at which the domain is in reset.
     - bench runs ``test=reset_core`` and ``test=reset_apb``
   * - R10
     - Macro hold of 63 ps with derate and uncertainty against about 45 ps from a flop through a multiplexer at the fast corner, on about 2,900 macro input pins, would need thousands of hold buffers.
     - medium
     - Macro clock pins are tapped about 60 ps ahead of their registers.
     - ``runs/004``: hold met at both corners after the tree with no hold buffer on any macro input, macro clock pins 50 to 81 ps ahead of the registers' mean at the slow corner; the sign-off hold check of ``runs/007``; since ``runs/009`` the taps are trimmed on the routed wires, and in ``runs/012`` every macro leads by 56.5 to 64.4 ps at the slow corner with hold met at the fast one
   * - P1
     - A 64x64 block coded at 16x16 with coefficients only in the leftmost bottom transform block: its decision (tag, size, skip, rate, distortion) does not say which bottom columns are nonzero, so integration cannot form the next row's header flags.
     - high
     - After the last block of each superblock the unit sends an edge beat with the 32 bottom-edge nonzero flags.
     - bench run ``test=mixed`` compares edge beats with the model
   * - P2
     - The unit never sees intra blocks, so an inter block to the right of an intra block takes its left contexts from an older inter block.
     - high
     - An intra block header without residual or decision carries the block's edge flags, skip and transform size, and updates the contexts in header order.
     - bench run ``test=mixed`` with intra blocks between inter blocks
   * - P3
     - Segment settings written for the next frame while the previous frame's tail is in the pipes: blocks quantized at the old step are decided with the new multiplier.
     - high
     - Segment registers are shadows, copied to the active settings at the frame start together with the table rebuild, after the previous frame has drained.
     - bench run ``test=frames``, settings written while the first frame is in flight
   * - P4
     - Motion compensation pauses between two superblocks of a frame, the unit is idle, BIST is accepted and zeroes the tables, and the rest of the frame is costed from zero tables.
     - high
     - A last-block-of-frame flag closes the frame. BIST is accepted only while the unit is idle and no frame is open.
     - bench run ``test=bist`` with a start in a pause inside a frame
   * - P5
     - The synchronizer's second stage falls at edge k and the port register, reset synchronously, first sees it at edge k+1, so a beat is accepted at the edge at which the intake is cleared.
     - medium
     - A third reset stage for the core logic. The port handshake registers clear from the second stage, one edge earlier, and stay low until both stages release.
     - bench run ``test=reset_core``

Changes made in the specification
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Four luma lanes sharing one store ring take transform blocks of both candidates in any order, and decision control must hold results of a whole block before it can compute band-0 contexts, up to 384 transform blocks for a 64x64 block at 4x4.
     - high
     - Lanes are split by candidate as well as plane type. Each of the four streams arrives in coding order, so decision control consumes results as they retire. LANES is 4 or 6, since five lanes cannot balance the groups.
     - ``test=workload`` lane bound ratio and ``test=mixed`` decisions
   * - A2
     - Both pipes taking the same residual word on the same cycle forces one reading order on two different transform sizes, so pipe B must keep two transform blocks in flight.
     - medium
     - Each pipe reads the residual buffer through its own grant, and the intake alternates the two pipes.
     - ``test=sizes`` cycles per superblock
   * - A3
     - Block headers of up to three superblocks in flight (192 blocks of 8x8) would need about 19,000 flops of header queue ahead of decision control.
     - high
     - Headers, intra blocks, superblock starts and block sums travel in order through pipe A into the coefficient store rings, whose SRAM holds them until decision control reads them.
     - ``test=small`` with 64 blocks a superblock
   * - A4
     - A 32-point forward DCT in matrix form needs about 77 multipliers a cycle in pipe A.
     - medium
     - The transform is defined recursively from the VP9 cospi constants as a DCT-II of the sums and a DCT-IV of the differences, computed as a DCT-II and a running difference. One 16-point network of constant multipliers serves every size in each pipe.
     - ``test=sizes`` coefficients through the decisions, and the unit tests of the transform against the model

Review of the architecture as built
-----------------------------------

After RTL freeze the specification as built (lanes split by candidate and plane type, pipes reading the residual
buffer on their own grants, control items carried through the store rings, the recursive transform at half rate,
two-path quantizers) was reviewed against the requirements, with the reference model run on small inputs. The lane
handoff, the contexts, ring release, the order of the four streams in decision control, residual grants, all-intra
superblocks, the APB crossing across one-domain resets and the width of the RD cost were found sound. Three faults
were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The odd half of the recursive transform is a DCT-II of rounded products followed by a running difference, so each product's rounding error is carried into every later odd coefficient. Against a floating-point DCT-II at the same scale, 3,000 random vectors within +-1020 gave a worst error of 2.4 at k = 1 rising to 11.9 at k = 25 at 32 points, and 5.8 at k = 15 at 16 points. A 32x32 horizontal ramp (``col*510//31 - 255`` on every row) gave ``F[0][19]`` = -28 and ``F[0][31]`` = +6 where -39 and 0 were due, and at quantizer step 16 the end of block moved from 472 to 528.
     - medium
     - Each pass carries four fraction bits through the recursion: the input is shifted left by 4 more and the pass's one rounding step removes them. The worst one-dimensional error falls to 1.6 at 32 points and 1.1 at 16. The specification, the model and the transform engine changed after RTL freeze for this finding, and the outline stayed as frozen.
     - ``model/test_transform.py`` (every size, random and edge blocks, against the recursion in floating point and against an exact DCT-II; edge blocks at 16 and 32 points miss the aim of 2 against the exact DCT-II because of the constants, listed as an open item), the ramp case (``tests/cases/ramp``, end of block 472) in bench run ``test=small``, and the timing of the wider engine in the whole sign-off of ``runs/012`` (+18.2 ps setup)
   * - B2
     - Firmware writes ``SEG_STEP[0]`` for frame N+1 during frame N; frame N drains, the first block of N+1 copies the shadows, and only then does the ``SEG_MUL[0]`` write land. Frame N+1 runs with the new step and the old multiplier (at a = 100 in a 16x16 block, q = 25 and a squared error of 10,000 instead of q = 13 and 16) for every block of the segment, and the snapshot can be caught the same way. Firmware cannot tell on which side of the copy a write fell.
     - medium
     - A commit bit (``COMMIT``): the frame start waits for it, copies the settings, rebuilds the tables and then clears it, and writes to the segment registers and the snapshot complete with ``apb_pslverr`` while it is set. Firmware sees from the bit and from each write's response on which side of the frame start the write fell.
     - bench run ``test=frames`` with the straddle case (``tests/cases/straddle``: frame 1's start held while frame 2's settings are written, writes refused until the frame start clears ``COMMIT``, a refused snapshot write, both frames' decisions checked against the model), and ``COMMIT`` in ``test=registers``, ``test=reset_apb`` and ``test=reset_core``
   * - B3
     - At four lanes, 7680x4320 in whole superblocks is 120 x 68 = 8,160 superblocks, and at 4,096 cycles each 30 frames need 1.0027 x 10^9 cycles a second before the drain and the table rebuild of each frame start, so "8K30" overstates the rate by 0.27%.
     - low
     - The specification and the README state the rate reached at 1.0 GHz with the frame-start cost counted.
     - the Throughput section of the specification and the README, from ``test=workload`` (cycles per superblock) and ``test=frames`` (up to 13,025 cycles between superblocks across a frame start): 29.91 frames a second


Review of the pin plan, spare cells and timing models
------------------------------------------------------

The pin plan, the spare cells and the late and early timing models of Release 1.1 were reviewed against the
requirements from the specification, the integration notes and the pin table alone. The pin counts, edges, tracks,
spacing, rooms and clock separation, the spare counts, grid and greatest distance, and the pairing of the late and
early models were worked through and found sound. Nine faults were shown, all in what the documents state.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The models hold the functional mode, where ``scan_en`` and ``test_mode`` are 0, so they carry no arc of ``scan_en`` (the select of about 43,000 scan flops and the test enable of every clock gate), of ``scan_in`` and ``scan_out``, or of the resets in test mode. A top cannot check shift hold at the fast corner on them.
     - medium
     - The integration notes state that the models describe the functional mode (whose constraints serve the memory test too) and that shift is timed on the routed netlist and SPEF with the shift constraint file, and list it as an open item.
     - integration notes, Views and Open items; sign-off's shift-mode timing at both corners in ``runs/017`` and ``runs/021``
   * - C2
     - The notes override only ``-cell_delay`` for the block's cell. The input setup arcs include the clock insertion and are negative (about -300 ps at the slow corner), so a top that applies ``set_timing_derate -late 1.05 -cell_check`` makes them 15 ps less strict, and a top that derates instances derates the clock-to-output arcs twice.
     - medium
     - The notes override ``-cell_check`` too, tell the top to leave the block's instance out of instance derates, and say that the check arcs are negative.
     - integration notes, Views; ``make port-timing`` on a top of the models without derates (756 figures within 0.01 ps on ``runs/014``)
   * - C3
     - The clock table of the integration notes gives 386.3 ps at the port registers at the slow corner, below the 391.7 ps that the same notes give as the least insertion of any register, and "within 40.6 ps" against the specification's 30 ps.
     - medium
     - The table is rewritten from one run, with the mean and the tool of each figure named.
     - integration notes, Clocks and timing, from ``runs/017`` and again from ``runs/021``
   * - C4
     - ``make port-timing`` compares each arc at one point of its table (no clock slew, 5 fF) and leaves out the APB ports, so the rest of each table is not compared with flat timing.
     - low
     - None in this release: the tables come from the same session's arrivals at each clock slew and load, and the notes say what the comparison covers.
     - integration notes, Views
   * - C5
     - The specification says one cluster for each 19.7 um of an open interval, which gives 2 clusters over P (56.82 um) and 87 in all, where the layout has 3 and 88.
     - low
     - The rule is stated as built: the width divided by 19.7 um, rounded to the nearest whole number and at least one.
     - specification, Spare cells; ``make check-floorplan`` (spares of 12 kinds, farthest register 35.1 um)
   * - C6
     - Every spare flip-flop is on ``clk``, so the claim that a fix with one needs no new clock branch is false in the ``pclk`` domain (1,024 APB flops at the west end).
     - low
     - The specification and the integration notes state the exception and what such a fix changes.
     - specification and integration notes, Spare cells
   * - C7
     - 203 um2 of spares is 0.92% of the cell area that 53% of the core leaves beside the macros, not 0.8%.
     - low
     - The share is stated against the synthesized cells' own area (23,998 um2), 0.85%.
     - specification, Spare cells
   * - C8
     - The pin plan's table joins APB and resets, gives the scan group no upper bound and has no row for the clocks, while the pin table has separate groups, and the stated pitch rule (pins less one) gives 89 pitches on the west edge where 91 are used.
     - low
     - One row for each group, the clocks at the bump rows, and the pitch rule with the three pitches between groups.
     - specification, Pin plan; ``flow/pin_plan.py`` and ``make check-floorplan``
   * - C9
     - The pins stand on the platform's tracks (0.012 + 0.048k um), which differ from the technology LEF's offsets on M4 and M5 by 9 and 12 nm, and the specification does not say which grid it means.
     - low
     - The specification names the platform's track set-up, which the floorplan uses, and the floorplan check reads the tracks from the placed design.
     - specification, Pin plan; ``make check-floorplan``, which fails on a pin off the design's tracks (planted case)
