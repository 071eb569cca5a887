Macro clock taps after routing, hold margin of the ECO and a constraint file for each mode
==========================================================================================

The layout of runs/008 was built again with ``make route``, then ``make eco gds``, at four threads and at commit
"Reference model: four fraction bits through both transform passes" (``31ccaf8``, the frozen RTL and the flow of
runs/008). It came out as in runs/008 to the tenth of a picosecond. The ECO stage was then changed twice, and run
alone on the same routed database each time. The sign-off groups slack, clocks and electrical ran before and after,
with ``signoff run signoff/hubli_tsd.toml --only slack,clocks,electrical -j 4``.

Macro clock taps
----------------

The tree step sets each macro's tap on estimated wires, and routing moved the leads, so that the luma store bank C0
led the registers' mean by 79.1 ps at the slow corner and the store bank C1 by 48.9 ps. The ECO stage now trims the
taps on the extracted wires before its repair. For each macro more than 5 ps off 60 ps, every tap buffer size from
BUFx3 to BUFx8 is timed in place, and the size and number of BUFx2 delay buffers (about 17 ps each) whose predicted
lead comes nearest to 60 ps are taken, with a small price on every change. The fill within 4 um and one row of the
tap is cleared, the new buffers are legalized, and the touched nets are routed incrementally and extracted again.
The first two rounds changed taps, seven tap buffers sized and two delay buffers added in all, and the third found
nothing left to gain. The router left no violation. The stage refills gaps with filler cells only, so the 117 decap cells
among the 202 fill cells cleared beside the taps are not replaced (144,484 of 144,601 remain).

======================================  ============  ============  =============================
macro                                   lead before   lead after    tap after
======================================  ============  ============  =============================
luma table T0 (``gen_lane[0]``)         67.1 ps       60.2 ps       BUFx4, three delay buffers
luma table T1 (``gen_lane[1]``)         64.9 ps       58.0 ps       BUFx4, one delay buffer
chroma table T2 (``gen_lane[2]``)       69.2 ps       60.0 ps       BUFx3
chroma table T3 (``gen_lane[3]``)       68.6 ps       59.5 ps       BUFx3
snapshot P (``u_build.u_snap``)         75.5 ps       57.6 ps       BUFx4f, one delay buffer added
residual buffer R0 (``u_buf0``)         49.4 ps       58.6 ps       BUFx6f, one delay buffer
residual buffer R1 (``u_buf1``)         57.3 ps       57.3 ps       unchanged
transpose buffer XA (``u_pipe_a``)      61.2 ps       61.1 ps       unchanged
transpose buffer XB (``u_pipe_b``)      64.8 ps       64.8 ps       unchanged
luma store bank C0 (``u_bank0``)        79.1 ps       63.5 ps       BUFx4f, one delay buffer added
luma store bank C1 (``u_bank1``)        48.9 ps       58.5 ps       BUFx6f
chroma store bank C2 (``u_bank2``)      52.7 ps       60.1 ps       BUFx8, two delay buffers
======================================  ============  ============  =============================

The leads are those of the flow's extraction at the slow corner. At the fast corner the macros lead by 21.8 to 35.0
ps, and the worst hold slack at a macro input is +15.9 ps (T0); the worst setup slack into a macro is +32.4 ps (C2).

Hold margin
-----------

At the end of runs/008 the flow read +4.5 ps of hold at the fast corner and sign-off +1.6 ps, at a scan input that
feeds a scan flop of the snapshot's read register. The routed repair padded only ends below 0.5 ps. It now pads
every end below 10 ps to 10 ps, and leaves the others as they are. That took 42 hold buffers in two rounds (40 and
2), with one cell resized, and cost no setup slack.

Flow
----

===================  ===========  ==========  ==========  ========  =======  ==========================
stage                setup slow   hold slow   hold fast   cells     router   macro lead, slow corner
===================  ===========  ==========  ==========  ========  =======  ==========================
detailed route       +17.1 ps     +21.3 ps    +4.5 ps     165,393   0        48.9 to 79.1 ps
taps trimmed         +17.2 ps     +21.3 ps    +4.6 ps     165,395   0        57.3 to 64.8 ps
ECO                  +17.2 ps     +21.3 ps    +10.1 ps    165,437   0        57.3 to 64.8 ps
===================  ===========  ==========  ==========  ========  =======  ==========================

Sign-off
--------

Worst slack over all path groups, from the timing reports of the two runs (ns)::

    before  func  SS setup 0.0198 hold 0.0210    FF setup 0.2799 hold 0.0016    TT setup 0.2061 hold 0.0159
    after   func  SS setup 0.0198 hold 0.0210    FF setup 0.2791 hold 0.0087    TT setup 0.2026 hold 0.0158
    before  shift SS setup 1.6281 hold 0.0210    FF setup 1.7965 hold 0.0016    TT setup 1.7371 hold 0.0159
    after   shift SS setup 1.6281 hold 0.0210    FF setup 1.7965 hold 0.0087    TT setup 1.7371 hold 0.0158

Sign-off's fast-corner hold rose from +1.6 to +8.7 ps, 1.4 ps under the flow's +10.1 ps. The worst end is now the SI
pin of an entry register in ``u_scan_a``, fed from the register before it on its scan chain. The slow-corner setup slack stays
at +19.8 ps.

Both runs passed slack (54 of 54 items) and electrical (19 of 19). The clocks group passed before the change; after
it, its audit of the bist mode had not finished when this record was written, so clocks is unchecked on the new
layout::

    before  PASS  slack        54 of 54 items passed, 1810 s
            PASS  electrical   19 of 19 items passed, 1802 s
            PASS  clocks       24 of 24 items passed, 4345 s
    after   PASS  slack        54 of 54 items passed, 1542 s
            PASS  electrical   19 of 19 items passed, 1535 s

The project's own check on the layout (``make check-targets`` with the parasitics of each run)::

    before  FAIL clock_insertion slow ... macro lead 48.2 to 77.1 ps; fast ... macro lead 17.4 to 42.2 ps
    after   FAIL clock_insertion slow ... macro lead 55.6 to 65.6 ps; fast ... macro lead 21.4 to 35.3 ps
            [limit macro lead 60 +- 15 ps]

At the slow corner every macro now leads by 55.6 to 65.6 ps, inside the window of 45 to 75 ps. The check still
fails, because it holds the fast corner's leads to the same window. With one tap chain of cells, the fast corner's
lead is a little over half the slow corner's, so no tap meets 60 +- 15 ps at both corners. The specification gives
the 60 ps without a corner, and the check is left as it is until that is settled. Clock skew and the port registers
passed as before (within 12.5 ps of the mean at the slow corner and 16.0 ps at the fast one).

Views
-----

``make views`` now writes one SDC for each mode, ``hubli_tsd_func.sdc``, ``hubli_tsd_shift.sdc`` and
``hubli_tsd_bist.sdc``, each read into a mode of its own in the slow corner's session after the timing model is
written. Each corner's Liberty model comes from a session that reads that corner's libraries alone: the fast
session's log reads no SS library, and the slow one's no FF library.

Not run
-------

The whole sign-off was not run, so DRC, LVS, equivalence, power, IR and gate simulation of the changed layout are
unchecked. ``make check-targets`` failed its drop check for want of an IR run (``clock_cell_ir_drop cannot run``).
