Whole sign-off of the changed RTL: SIGNOFF PASS
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit "Open items: the record row goes with the
recorded whole run" (``518b05a``), with an empty build folder: synthesis, the flow to the ECO stage, GDS, the hand-off
views, the whole sign-off at four cores, and the project's own checks. The RTL holds the transform fraction bits and
the commit bit of runs/011, and the flow holds the scan order and emit clock of runs/010 and the tap trim and ECO hold
margin of runs/009. The later commit "Whole sign-off of the changed RTL" (``2d15ba7``) adds the file of figures that the
run wrote, and changes nothing that the layout is built from.

Verdict
-------

::

    PASS  equiv        6 of 6 items passed, 872 s
    PASS  slack        54 of 54 items passed, 4445 s
    PASS  gatesim      24 of 24 items passed, 5080 s
    PASS  clocks       24 of 24 items passed, 8006 s
    PASS  mutants      2 of 2 items passed, 8339 s
            note: survivor 106 (control): rtl/tsd_quant.sv:174: u_quant_b.in_valid stuck at 0 in 'in_valid && in_ready', in the logic of u_quant_b.control_take
    PASS  drc          3 of 3 items passed, 8441 s
            note: the deck ran on 192 of the die's 960 windows; --seed draws others
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       37 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hubli_tsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout::

    PASS clock_cell_ir_drop VDD 1.073% (7.51 mV at clkbuf_leaf_19__046017_), VSS 1.099% (7.69 mV at
         clkbuf_leaf_160_clk) over 2955 clock cells [limit 1.6% of 0.7 V]
    PASS slvt_share 9.8%, 16369 of 167656 standard cells [limit 35%]
    PASS utilization core 590.490 x 147.690 um, 55.3% at the floorplan, 61.7% routed [limit frozen core 590.490 x
         147.690 um, 53% at RTL freeze]
    PASS clock_insertion slow clk 416.9 ps (391.7 to 476.2), pclk 175.8 ps, macro lead 56.5 to 64.4 ps; fast clk
         242.2 ps (223.5 to 275.3), pclk 103.3 ps, macro lead 24.4 to 34.4 ps [limit macro lead 60 +- 15 ps at the slow corner]
    PASS clock_skew slow skew clk 84.5, pclk 10.2 ps, 189 port registers within 11.7 ps of the mean; fast skew clk
         51.8, pclk 7.9 ps, within 15.5 ps [limit port registers 30 ps]
    scan shift: all 16 chains pass, 5712 shifts, longest chain 2844
    reset x: control outputs known at 883 clk and 87 pclk edges, over 3 core and 3 apb releases (RTL, synthesized and
         routed netlists)

The target check now judges the macro lead at the slow corner only, where the taps are set and the macro paths'
budgets are counted. Until this run it also applied the window to the fast corner, where the lead scales down with
the cell delays (24 to 35 ps here), so no tap could have met it at both; runs/008's reading of that check named only
the slow corner's miss.

Timing at each step
-------------------

Worst slack in ps from the flow's own timing (setup at both corners, hold at both corners), and the sign-off run's
worst over all modes. The figures of runs/008 (frozen RTL, flow of that run) are beside them.

=================  ======  ======  ======  ======  ========  ==========================================
step               setup   setup   hold    hold    cells     runs/008: setup slow, hold slow, hold fast
                   slow    fast    slow    fast
=================  ======  ======  ======  ======  ========  ==========================================
placement          +10.5   +241.9  -5.0    -8.0    160,329   +6.5, -5.0, -7.5
clock tree         +5.9    +194.6  -54.0   -36.9   162,238   +24.5, -44.7, -39.5
global route       +9.1    +202.0  +23.5   +10.0   167,466   +15.5, +18.8, +10.0
detailed route     +13.1   +242.4  +22.6   +7.7    167,466   +17.1, +21.3, +4.5
ECO                +13.1   +242.4  +22.6   +10.0   167,473   +17.1, +21.3, +4.5
sign-off           +18.2   +238.0  +22.5   +8.8    167,656   +19.8, +21.0, +1.6
=================  ======  ======  ======  ======  ========  ==========================================

Sign-off's worst slack in every mode (ns)::

    func  SS setup 0.018249 hold 0.022536    FF setup 0.23795 hold 0.008775    TT setup 0.177564 hold 0.014655
    shift SS setup 1.43471  hold 0.022536    FF setup 1.689567 hold 0.008775   TT setup 1.600004 hold 0.014655
    bist  SS setup 0.018249 hold 0.022536    FF setup 0.23795 hold 0.008775    TT setup 0.177564 hold 0.014655

Global routing left 15 tracks of overflow on 15 edges before its repair and none after, and detailed routing no
violation. The ECO stage sized 8 tap buffers and added 3 delay buffers, which brought the macro leads from 56.9 to
62.9 ps in the flow's extraction, and padded every hold end under 10 ps at the fast corner (4 cells).

Hold buffers and clock
----------------------

========================================  =====================  ==================
figure                                    runs/008               this run
========================================  =====================  ==================
hold buffers at global route              13,938                 5,227
on scan inputs                            9,129                  813
on the emit copies (A / B)                1,561 / 133            383 / 52
functional (pipe A, pipe B, intake, ...)  3,115                  3,979
hold WNS, fast corner, sign-off           +1.6 ps                +8.8 ps
setup WNS, slow corner, sign-off          +19.8 ps               +18.2 ps
clk skew, slow corner (sign-off)          87.6 ps                79.4 ps
port registers from the mean, slow        12.5 ps                11.7 ps
macro lead, slow corner                   48.2 to 77.1 ps        56.5 to 64.4 ps
synthesized cells                         138,680                148,900
placed cells after sign-off               165,565                167,656
power-virus power (sign-off)              139.3 mW               146.8 mW
static drop VDD / VSS                     1.09% / 1.49%          1.09% / 1.47%
clock-cell drop VDD / VSS                 1.09% / 1.20%          1.07% / 1.10%
========================================  =====================  ==================

The runs/008 column counts the hold buffers of its flow with the class script of runs/010. The hold buffers fell to
38% of runs/008's, and the fast-corner hold margin at sign-off rose from +1.6 to +8.8 ps, above the aim of +5 ps,
without setup loss beyond the scatter between builds (1.6 ps). The functional hold buffers grew with the wider
transform engine (pipe A 1,819 and pipe B 967 of them). The emit copy of scan reorder A still takes 383, since the
shared delay of the write-group gates leaves the copy 15 ps of hold slack on the tree's estimate and routing takes part
of it back.

Power and drop
--------------

Sign-off's power-virus power is 146.8 mW over the workload's steady window (19,101 to 43,582 ns): 97.2 mW of macros,
24.2 sequential, 11.9 combinational and 13.5 of clock. The macro figure is the macros' Liberty power, 34.3 mW, with
the 63 mW of the specification's macro figures added to it, as the sign-off configuration's ``macro_mw`` adds them, so the
macros are counted twice and the total is high by about 34 mW. The drop analysis therefore runs at more than the
power-virus power, and still gives 1.09% on VDD (7.63 mV at x = 271.9, y = 5.7 um) and 1.47% on VSS (10.29 mV at the
snapshot macro) against 2.4%. ``make power-virus`` on the same netlist gives 84.2 mW at the typical corner from the
Liberty views alone (34.3 mW of macros), with 703,275 of 703,275 pins annotated::

    Group                  Internal  Switching    Leakage      Total
    Sequential           2.1852e-02 2.3365e-03 5.0135e-05 2.4238e-02  28.8%
    Combinational        4.4204e-03 7.5567e-03 1.5378e-04 1.2131e-02  14.4%
    Clock                5.7956e-03 7.6441e-03 1.5655e-04 1.3596e-02  16.1%
    Macro                3.2287e-02 4.3378e-04 1.5468e-03 3.4267e-02  40.7%
    Total                6.4354e-02 1.7971e-02 1.9073e-03 8.4233e-02 100.0%

The grid did not change in this run, so the drop maps of runs/008 (``doc/ir``) still show it.

What was not run or not judged
------------------------------

- DRC ran on 192 of the die's 960 windows, and 167,909 markers in 14 rules that stock blocks also break were not
  judged. The release run repeats it with another draw.
- The macros have a typical timing view only and no layout, so their timing, power and drop are estimates, and DRC
  takes them as their LEF pins.
- The bench runs took 53 s together, over sign-off's 40 s guideline, which slows gate simulation and mutants (8,339 s
  here).
- Activity comes from a run without cell delays, so glitch power is left out.
