First synthesis at six lanes
============================

The first synthesis of the whole RTL (six lanes, flow settings of ``tools/synth.tcl``, slow corner, LVT, RVT and SLVT) counted 192,250 cells and 48,532 registers, against the plan's estimate of 76,500 cells and the requirements' 50,000. The size check allows 1.5 times the locked planned size of 100,000, so this netlist would fail it, and a sign-off run of this size would not fit the machine's memory.

Registers dominate. A register costs three to four cells in this kit: the scan flop has only an inverted output, so keeping its polarity adds an inverter, and an enabled register adds a hold multiplexer. The two transform pipes held 20,580 registers in staging buffers and a 16-sample-wide engine, and the two quantizers 3,169.

====================  =======  =======  =========
unit                  cells    planned  registers
====================  =======  =======  =========
transform pipe A      58,858   13,000   12,503
transform pipe B      37,222   9,000    8,077
scan reorder A and B  24,158   12,000   13,041
quantizers A and B    24,834   9,000    3,169
rate lanes (six)      16,659   14,000   3,780
coefficient store     11,143   3,000    3,465
APB registers         5,266    1,500    1,709
decision control      4,957    4,000    638
token-cost builder    4,271    2,500    838
intake                3,498    2,500    1,235
other                 1,384    -        77
total                 192,250  76,500   48,532
====================  =======  =======  =========

Decision: the plan sets ``LANES`` within four to six to come nearest to 50,000 cells, so ``LANES`` is 4. The lane bound becomes 4,096 cycles a superblock (8K30 at 1.0 GHz), and the front end needs only half its rate: the quantizers were rebuilt with two paths (5,167 and 4,337 cells in unit synthesis) and the transform pipes are being rebuilt around an 8-sample engine. The bench's workload measured 4,095.7 cycles a superblock at four lanes.

Placement of the six-lane netlist (flow development run) reached detailed placement at a worst slack of -410 ps; it is not carried further.
