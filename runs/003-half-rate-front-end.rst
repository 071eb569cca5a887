Placement with the half-rate front end
======================================

This run placed the RTL of commit "Transform pipes rebuilt at half rate around an 8-sample engine": four lanes, two-path quantizers and the 8-sample transform engine. Synthesis counted 124,282 cells and 34,969 registers (from 156,611 and 43,310 with the 16-point engine and four-path quantizers), which is inside the size check's 150,000 but above the locked planned size of 100,000.

======================  =======  =========
unit                    cells    registers
======================  =======  =========
transform pipe A        30,856   6,775
transform pipe B        19,095   4,276
scan reorder A          16,957   9,613
scan reorder B          7,045    3,429
rate lanes (four)       11,159   2,520
coefficient store       9,864    2,801
quantizer A             5,346    538
quantizer B             4,405    467
APB registers           4,960    1,762
decision control        4,676    638
token-cost builder      4,315    838
intake                  3,599    1,235
other                   440      77
======================  =======  =========

The figures per unit are from a synthesis of the same RTL in a scratch folder with the flow's settings; the flow's own synthesis gave the total above.

The core shrank to 576.9 x 144.5 um at 52.9% (58.1% after placement). Setup slack before the clock tree, with placement parasitics and ideal clocks, is worse than before:

==================  ==========  =========
unit                worst (ps)  endpoints
==================  ==========  =========
quantizer A         -792.8      128
transform pipe A    -765.4      1,338
transform pipe B    -736.6      731
quantizer B         -666.2      143
decision control    -631.0      155
scan reorder B      -427.5      450
coefficient store   -311.0      265
BIST controller     -220.9      32
scan reorder A      -211.8      63
token-cost builder  -152.6      15
==================  ==========  =========

WNS is -793 ps and TNS -599 ns. The worst paths are long ripple chains of full-adder and majority cells: the quantizer's error stage (``level_q`` to ``error_big_q``, 1,724 ps of arrival), the engine's rotation adders in pipe A, and decision control's stream walkers, whose inputs arrive over long wires. Synthesis estimated them as met (its FLOW-040 estimate missed the clock by 87 to 277 ps, depending on the run), so the adders were mapped for area rather than speed, and placement repair does not restructure them. The BIST and some scan paths fail only because the flow's constraints leave ``scan_en`` free and so time the shift paths at the functional clock.

The fixes for the next run, in order: a synthesis effort and goal that maps the adders for speed, with a stage split in the quantizer's error path and in the engine's rotations where that is not enough; input registers at decision control's stream ports; and a flow SDC for shift paths at the shift period.

Not run: clock tree, routing, hold, power, IR with the cell load.

The landing checks on this RTL: all twelve bench runs pass through sign-off, mutants catch enough in both draws, the layout checks of the placed design pass, and the equivalence job proved the stitched netlist equal to the RTL.
