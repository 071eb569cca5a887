Routed frozen RTL and the first whole sign-off
==============================================

The frozen RTL was taken from synthesis to GDS and the hand-off views with ``make gds views`` at commit "Port
register balance keeps each register on its own clock branch", and the whole sign-off ran on that layout with
``signoff run signoff/hubli_tsd.toml -j 4 --record`` at commit "Open items before the first whole sign-off run"
(the same RTL, constraints and flow). The flow took about seven minutes at eight threads; the sign-off run took
about two hours at four cores (drc, the last to finish, 7,115 s).

Flow
----

================  ===========  ==========  ==========  ========  =======  ==================================
stage             setup slow   hold slow   hold fast   cells     router   note
================  ===========  ==========  ==========  ========  =======  ==================================
placement         -96.1 ps     -5.0 ps     -7.2 ps     149,104   -        one end point in decision control
clock tree        +25.3 ps     -40.7 ps    -33.4 ps    151,681   -        hold is repaired on the routes
global route      -2.0 ps      +15.8 ps    +10.0 ps    165,018   396      13,163 hold buffers
detailed route    -6.0 ps      +5.5 ps     -4.5 ps     165,018   0
ECO               +2.5 ps      +5.5 ps     +0.6 ps     165,022   0        12 cells
================  ===========  ==========  ==========  ========  =======  ==================================

The router column is the global route's edges over the adjusted capacity (all with free tracks) and the detailed
router's violations. All but one of the 798 clock gates and every buffer of the trunk and branches stand within 15
um of a bump row, 1,955 of the 3,021 clock cells in all; the leaf buffers stay by their registers. The port
registers came to -9.6 to +13.1 ps from the registers' mean arrival at the slow corner after 44 of them moved to
another leaf of their own branch.

Sign-off
--------

The verdict was ``SIGNOFF FAIL hubli_tsd (not signed off): 25 passed; failed: gatesim, drc, clocks``. Lock, size,
structure, design, placement, grid, equivalence, crossings, coverage, bench, power, electrical, parasitics,
slack, corners, RTL proof, LVS, macros, IR, exceptions, constrained, sdc, routing, mutants and goals passed;
antenna (no rules in the kit), levels, faults, frozen and rebuilt had nothing to judge, and the run wrote its 33
figures to ``runs/signoff.csv``. The lines of the three failures::

    FAIL  gatesim      0 of 24 items passed, 4538 s
            fail synth/test=workload: fails from ones: BENCH FAIL 1 errors in test workload, after: ERROR at
            1.500 ns, cycle 2: case none: beat 0 unexpected, actual ffffffffffffffff
            fail synth/test=bist_fault,macro_fault=u_bank2,u_snap,gen_lane_2_: fails from seed1, seed2, seed3,
            ones: ... expected fail bits 0490
    FAIL  clocks       21 of 24 items passed, 6134 s
            fail slew/func/TT: 60.581 ps (at most 60), u_intake.in_data_q[1]$_DFF_P_/CLK; 3 of 38853 pins over
    FAIL  drc          3 of 4 items passed, 7115 s
            fail rule/M6.W.2: 1219 of 'Max. vertical width of M6 : 640nm' at (181.71, 123.66) in hubli_tsd,
            (187.11, 123.66) in hubli_tsd, (179.01, 126.66) in hubli_tsd and 1216 more; stock blocks have none
            note: the deck ran on 192 of the die's 960 windows; --seed draws others

Coverage reached 99.7% of lines (2,759 of 2,768) and 98.9% of branches (1,312 of 1,327); the lines and branches not reached are saturation clamps in the quantizer, decision control and transform engine, error answers of the APB registers and one branch of the BIST controller. Mutants caught 100% of the 30 mutants over all modules and 95% of the 20 in control logic, with one control survivor: ``u_quant_b.in_valid`` stuck at 0 in ``control_take``, the one listed
in ``signoff/pending`` with the reason it cannot be caught. Crossings passed with every listed scheme found: the two
reset pins (``reset``), the handshake, reset-state, memory exercise and status bits (``synchroniser``), and the
operation, staging word, segment shadows and access results (``qualified``).

Timing of the sign-off run, worst over all path groups (ns)::

    func  SS setup 0.0086 hold 0.0051    FF setup 0.2494 hold 0.0008    TT setup 0.1913 hold 0.0050
    shift SS setup 1.6094 hold 0.0051    FF setup 1.7872 hold 0.0008    TT setup 1.7252 hold 0.0050
    bist  SS setup 0.0086 hold 0.0051    FF setup 0.2494 hold 0.0008    TT setup 0.1913 hold 0.0050

Power and IR
~~~~~~~~~~~~

The power-virus activity is the workload run's steady window (six superblocks after the first, 18.8 to 43.4 us of
the run) on the final netlist at the typical corner: 140.2 mW, of which 63 mW are the specification's figures for the 12 macros accessed every cycle, added to
the 77.2 mW of the instances. In that window the chip enable of all 12 macros is high on every cycle. Its largest parts by instance, with the macros at
their Liberty power before the specification's figures are added::

    clock cells                  12.93 mW
    coefficient store            10.22 mW
    transform pipe A              7.68 mW
    intake                        6.50 mW
    transform pipe B              5.90 mW
    rate lanes                   13.66 mW
    token-cost builder            3.22 mW
    hold buffers                  0.37 mW

Static drop at that power: 7.58 mV (1.08%) on VDD and 9.47 mV (1.35%) on VSS, against 16.8 mV (2.4%). The maps
are ``doc/ir/VDD_m5_5um.png`` and ``doc/ir/VSS_m5_5um.png`` (after the grid change: M5 straps every 5.4 um for
each rail), beside ``doc/ir/VDD_m5_10um.png`` and ``doc/ir/VSS_m5_10um.png`` from ``runs/004`` (before it, 10.8
um); all four run from dark blue at 0 to red at 16.8 mV. The worst drop left the clock buffers at the macro edges
and now stands in the pin channels at the foot of the macro row.

The project's own checks (``make check-targets``) on this layout and run::

    PASS clock_cell_ir_drop VDD 1.083% (7.58 mV at clkbuf_leaf_2__041525_), VSS 0.965% (6.76 mV at clkbuf_leaf_173_clk)
         over 3062 clock cells [limit 1.6% of 0.7 V]
    PASS slvt_share 6.8%, 11209 of 165194 standard cells [limit 35%]
    PASS utilization 53.0% at the floorplan, 59.3% routed [limit 53% within 1 point]
    FAIL clock_insertion slow clk 425.2 ps (391.0 to 504.1), pclk 126.3 ps, macro lead 30.0 to 72.7 ps;
         fast clk 254.8 ps (229.3 to 319.9), pclk 70.3 ps, macro lead 5.9 to 36.8 ps [limit macro lead 60 +- 15 ps]
    PASS clock_skew slow skew clk 113.1, pclk 5.6 ps, 189 port registers within 14.6 ps of the mean;
         fast skew clk 90.6, pclk 4.6 ps, within 17.1 ps [limit port registers 30 ps]

The scan shift check passed on the final netlist (16 chains, the longest 2,522 flops, 5,068 shifts), and the
reset check on the RTL, the synthesized and the final netlist.

Misses and their causes
-----------------------

- ``gatesim``: both failures were faults of the bench, not of the design. From an all-ones start the decision
  register held ones at the second clock edge, before the first core reset had reached it, and the bench took them
  as a beat; the monitor now starts at the fourth edge of the first reset, from which the specification defines
  the ports. The planted-fault run found no table named ``gen_lane[2]`` in the flattened netlist, which names it
  ``u_gen_lane[2]``; the macro models now also match a name behind the ``u_`` or backslash that flattening puts in
  front. With both fixes the synthesized netlist of this run passed all eleven runs from all ones and the fault run
  from a random start, rebuilt from this run's own simulation inputs. The whole check has not run again.
- ``clocks``: three register clock pins at 60.58 ps of slew at the typical corner against 60 ps. The port register
  balance had moved registers onto their leaf. The flow now drives a leaf that takes registers from the next larger
  buffer; on the same placement the routed design then met setup by 7.1 ps and hold by 1.9 ps.
- ``drc``: 1,219 markers of M6.W.2. The via stacks from the M5 straps to the 1.6 um M8 straps left an M6 pad 1.54
  um tall against 0.64 um. The grid now limits these stacks to four rows of cuts (a 0.29 um pad).
- ``clock_insertion`` (the project's check): the east lane tables T2 and T3 lead by only 30 ps at the slow corner
  and 6 ps at the fast one; no branch near the east end of the tree arrives early enough for their taps. Seven hold
  buffers stand on their inputs, and hold is met. A dedicated early branch to the east tables is the next step.

The flow fixes of ``clocks`` and ``drc`` are in the flow from commit "Power grid via stacks inside M6's width
limit; larger leaf drivers for moved port registers" and have not been through a whole sign-off run.
