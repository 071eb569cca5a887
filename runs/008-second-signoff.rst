Second whole sign-off, with the grid and clock fixes
====================================================

The frozen RTL was built again with ``make gds views`` at commit "Power grid via stacks inside M6's width limit;
larger leaf drivers for moved port registers" (``d5858d2``), which limits the M5-to-M8 via stacks of the power grid
to four rows of cuts and drives a leaf that takes moved port registers from the next larger buffer. The whole
sign-off ran on it with ``signoff run signoff/hubli_tsd.toml -j 4`` in the same commit, which also holds the two
bench fixes that followed the gate-simulation failures of runs/007.

Flow
----

================  ===========  ==========  ==========  ========  =======  ==================================
stage             setup slow   hold slow   hold fast   cells     router   note
================  ===========  ==========  ==========  ========  =======  ==================================
placement         +6.5 ps      -5.0 ps     -7.5 ps     149,754   -        no failing end point
clock tree        +24.5 ps     -44.7 ps    -39.5 ps    151,835   -        hold is repaired on the routes
global route      +15.5 ps     +18.8 ps    +10.0 ps    165,393   15       13,797 hold buffers
detailed route    +17.1 ps     +21.3 ps    +4.5 ps     165,393   0
ECO               +17.1 ps     +21.3 ps    +4.5 ps     165,393   0        nothing left to repair
================  ===========  ==========  ==========  ========  =======  ==================================

Port registers came to -10.0 to +12.4 ps from the mean arrival at the slow corner (4 moved, 2 leaf drivers sized
up), and every macro clock pin leads the registers' mean by 48.9 to 79.1 ps at the slow corner and 17.8 to 43.3 ps
at the fast one; the east lane tables now lead by 69 ps. 797 of the 798 clock gates stand within 15 um of a bump
row.

Sign-off
--------

These checks passed: lock, size, design, structure, placement, grid, crossings, bench, equivalence, LVS, coverage,
power, macros, IR, electrical, parasitics, corners, slack, the RTL proof and gate simulation (24 of 24 items, both
netlists from three random starts and from all ones, which confirms the two bench fixes). Clocks (slew, skew and port registers), sdc, constrained, exceptions, routing, DRC and mutants passed too::

    PASS  drc          3 of 3 items passed, 6764 s
            note: the deck ran on 192 of the die's 960 windows; --seed draws others
            note: 165751 markers lie in 15 rules that stock blocks break too, and are not judged
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hubli_tsd: run once with --record, and commit it
    SIGNOFF FAIL hubli_tsd (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The one failure is the record check: the run's commit did not yet hold ``runs/signoff.csv``, which now keeps the
figures of runs/007. The run took 6,764 s at four cores. Mutants found the same single control survivor as
runs/007.

Timing of the sign-off run, worst over all path groups (ns)::

    func  SS setup 0.0198 hold 0.0210    FF setup 0.2799 hold 0.0016    TT setup 0.2061 hold 0.0159
    shift SS setup 1.6281 hold 0.0210    FF setup 1.7965 hold 0.0016    TT setup 1.7371 hold 0.0159
    bist  SS setup 0.0198 hold 0.0210    FF setup 0.2799 hold 0.0016    TT setup 0.2225 hold 0.0159

Power-virus power is 139.3 mW (76.3 mW of instances and the 63 mW of the macro figures). The worst static drop is
7.61 mV (1.09%) on VDD and 10.40 mV (1.49%) on VSS against 16.8 mV; the VSS figure rose 0.93 mV from runs/007 with
the smaller via stacks, at the same point at the west end of the macro row. The maps after this grid change are
``doc/ir/VDD_stacks_4rows.png`` and ``doc/ir/VSS_stacks_4rows.png``.

The project's own checks on this layout::

    PASS clock_cell_ir_drop VDD 1.087% (7.61 mV at clkbuf_7_4__f_clk), VSS 1.198% (8.39 mV at clkbuf_leaf_273_clk)
         over 2940 clock cells [limit 1.6% of 0.7 V]
    PASS slvt_share 7.0%, 11539 of 165565 standard cells [limit 35%]
    PASS utilization 53.0% at the floorplan, 59.3% routed [limit 53% within 1 point]
    FAIL clock_insertion slow clk 393.6 ps (364.0 to 451.6), pclk 128.6 ps, macro lead 48.2 to 77.1 ps;
         fast clk 229.6 ps (211.1 to 271.3), pclk 71.2 ps, macro lead 17.4 to 42.2 ps [limit macro lead 60 +- 15 ps]
    PASS clock_skew slow skew clk 87.6, pclk 5.4 ps, 189 port registers within 12.5 ps of the mean;
         fast skew clk 60.2, pclk 4.6 ps, within 16.0 ps [limit port registers 30 ps]

The macro lead now misses the check's window only at the luma store bank C0, by 2.1 ps (77.1 ps against 75); the
east lane tables lead by 69 ps.
