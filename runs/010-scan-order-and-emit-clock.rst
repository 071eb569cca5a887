Scan chains by clock leaf and a matched clock for the emit copy
===============================================================

runs/008 ended with 13,797 hold buffers from the global-route repair, 8% of the cells, and +4.5 ps of hold at the fast
corner in the flow (+1.6 ps in sign-off). A count of the inserted buffers by the pin each one protects
(``make hold-buffers``, ``flow/hold_buffers.py``) showed where they stood. Both builds below are of the frozen RTL with
the flow of runs/008, at four threads, the first at commit "Reference model: four fraction bits through both transform
passes" (``31ccaf8``) and the second with the two changes of this record.

Cause
-----

Two thirds of the hold buffers sat on scan inputs. The chains are stitched by location after global placement, before
the tree exists, so consecutive flops often hang on different leaves and gates: on the built tree the chains changed
leaf 21,528 times, and 4,992 scan inputs had less than 10 ps of hold slack.

In scan reorder A the emit registers copy the whole write buffer with no logic in between. The emit registers sit
behind the bank gates and a second level of leaves of about 43 registers each, so they were clocked about 28 ps after
the write groups and the copy read -3.2 ps of hold slack on the tree (1,561 buffers).

Fix
---

- After the tree is built, each chain is ordered again by clock leaf (``flow/scan_order.tcl``). Every leaf goes whole to
  one chain, the 15 ``clk`` chains are cut west to east into slices of equal flop count, and each chain visits its
  leaves nearest first and avoids steps to a leaf clocked later at the fast corner. Each chain keeps its ports and its
  last flop, so no chain ends on a synchronizer's first stage. Leaf changes fell to 1,741 and the scan inputs under
  10 ps of slack to 273. The new order is written for the scan shift simulation of the routed netlist, which passes
  through all 16 chains, and fails on all 16 with the stitched order.
- The write-group gates of each leaf in front of the emit registers take their clock through one shared delay buffer,
  sized so that the copy keeps 15 ps of hold slack on the tree (19 leaves, 26 buffers).
- The port-register balance after the first global route no longer hangs a gate on a macro tap's delay chain, which
  in one trial had put the intake's port registers at +30.7 ps from the mean.

Figures
-------

=======================================  ======================  ======================
figure                                   before (``31ccaf8``)    after
=======================================  ======================  ======================
hold buffers at global route             13,938                  5,417
on scan inputs                           9,129                   760
on the emit copies (A / B)               1,561 / 133             90 / 4
functional                               3,115                   4,563
setup WNS, slow corner, detailed route   +17.1 ps                +15.4 ps
hold WNS, fast corner, detailed route    +4.5 ps                 +10.3 ps
clk spread, slow corner                  85.7 ps                 96.0 ps
port registers from the mean, slow       -10.0 to +12.4 ps       -14.2 to +14.8 ps
macro lead, slow corner                  48.9 to 79.1 ps         47.0 to 83.6 ps
cells after routing                      165,393                 156,833
=======================================  ======================  ======================

The hold buffers fell by 61%, and the aim of half was met. The functional hold buffers rose by about 1,450 and vary
between trials (u_pipe_a from 1,379 to 2,335); one path read in u_pipe_a has the same pattern of a small gate against
a large one as the emit copy and was not changed. The shift wire is about 25% longer.

Clock spread
------------

The latest registers at the slow corner were those of a gate in pipe B whose gate had been moved to the upper bump row
while the buffer it drives went to the lower row, so the gate's x1 output drove a 26 um wire (72 ps). The earliest
were the descriptor-gate registers of the chroma store ring, on a short upper branch. Two fixes were tried and not
kept: placing every gate's buffer beside its gate gave a spread of 77.0 and 75.1 ps in two builds but setup of +7.8
and +1.4 ps, and sending the buffer to its gate's bump row gave 87.9 ps with setup at -1.1 ps. Setup and hold after
detailed routing moved by 5 to 15 ps between variants that differed in a single gate, so the 1.7 ps of setup lost
here lies within that scatter.

Not run on these builds: the whole sign-off, the target checks and equivalence (the stitched netlist that equivalence
reads is unchanged). The macro leads outside the window are the subject of runs/009.
