RTL change after freeze: transform fraction bits and the commit bit
===================================================================

Two findings of the review of the architecture as built changed the RTL after freeze (design review rows B1 and B2).
The outline stays as frozen in runs/006.

Transform
---------

The odd half of the recursive transform carried each product's rounding error into every later coefficient through
its running difference, up to about 12 at 32 points. Each pass now carries four fraction bits through the recursion,
and the row pass keeps two of them in its 16-bit result, which the transpose word had room for (the row result stays
within +-23,170). The model test ``model/test_transform.py`` bounds every size: against the same recursion evaluated in
floating point with the same constants the worst error is 1.51 (32 points, edge blocks) and on random blocks against an
exact DCT-II 1.14. Edge blocks at 16 and 32 points differ from an exact DCT-II by up to 3.15, which the floating-point
recursion with the 14-bit constants shows too; that test stays in as an expected failure and the miss is listed. With
``FRACTION_BITS`` set to 0 in a scratch copy, every random-block and pass test failed (worst 6.40 on random blocks at
16 points, 9.68 for the 32-point pass). The ramp case (``tests/cases/ramp``) gives an end of block of 472 at step 16,
where the old transform gave 528.

In the wide engine the datapath grew by four bits. The first netlist placed at -121.4 ps at the frozen outline, with
452 failing ends and repair giving up, because synthesis had mapped the wider rotation sums as ripple adders and had
only 3 ps to spare by its layout estimate. The rotations of levels 16, 8 and 2 and the outer rotation were split after
their compressor trees, and the merge and prefix sums were built from compressors and carry-select halves, so that the
wide engine has 19 stages (15 before) and the narrow one 15 (12). The level-4 rotation is not split: splitting it gave
51 ps of estimate but 150,338 cells, over the size check.

Commit bit
----------

A frame start now waits for ``COMMIT``, copies the shadows, rebuilds the tables and then clears the bit, and segment
and snapshot writes complete with ``apb_pslverr`` while it is set. ``COMMIT`` is set in the ``pclk`` domain and reaches
``clk`` through a synchronizer; the core's clear request returns through another, and ``COMMIT`` clears on its rising
edge. The clear request stays up until the core sees ``COMMIT`` low, so that a stale synchronized level cannot start a
second copy. The copy takes the shadows one ``clk`` cycle after the synchronized bit is seen, which relies on an APB reset
clearing the shadows one ``pclk`` edge after the bit, as ``pclk`` is ten times slower. The bench's straddle case held
frame 1's start for 2,000 cycles while frame 2's settings were written: 447 writes were refused, and both frames'
decisions equal the model's. With the refusal and the hold taken out of the RTL, ``test=registers`` and ``test=frames``
failed. Not tested by the bench: a refused write of snapshot slices 0 to 6 leaving the staging register alone, and a
core reset between the copy and the clear, which only a scratch bench of the RTL covered.

Figures
-------

==========================================  ====================  ====================
figure                                      frozen RTL            changed RTL
==========================================  ====================  ====================
synthesized cells (size check 150,000)      138,680               148,900
registers                                   38,853                43,324
synthesis layout estimate, spare            60 ps                 34 ps
starting utilization at the frozen outline  53.0%                 55.3%
placed setup, slow corner                   +6.5 ps               +10.5 ps
global route setup / fast hold              +15.5 / +10.0 ps      +9.1 / +10.0 ps
hold buffers at global route                13,797                5,191
detailed route setup / fast hold            +17.1 / +4.5 ps       +13.1 / +7.7 ps
bench runs                                  12 of 12              12 of 12 (16 items)
bench run time (sign-off's note)            47 s                  54 s
lines / branches covered                    99.7% / 98.9%         99.9% / 99.0%
mutant survivors                            1 (u_quant_b)         1 (the same)
==========================================  ====================  ====================

The layout columns of the changed RTL come from ``make route THREADS=6`` on commit "Merge branch 'h/scan'" with the scan
order and the emit clock of runs/010, and without the tap trim of runs/009. The frozen RTL's are those of runs/008. The
size check leaves 1,100 cells of room.

The bench now runs 54 s in all, over sign-off's 40 s guideline, which slows gate simulation and mutants. Placement
swung widely between netlists that differed outside the engine (-71, -81 and -125 ps for three intermediate netlists),
so the placed margin is small against that scatter.
