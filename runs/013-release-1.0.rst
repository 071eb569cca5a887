Release 1.0
===========

The release run was ``make signoff SIGNOFF_FLAGS="--release --seed 2"`` from a clean checkout of commit "Whole
sign-off of the changed RTL: SIGNOFF PASS" (``2d15ba7``), with an empty build folder, followed by ``make port-timing``.
It rebuilt the layout of runs/012 bit for bit (the final DEF compares equal), and ran the whole sign-off under the
release bars with a second draw of mutants and of the DRC windows.

Verdict
-------

::

    PASS  slack        54 of 54 items passed, 4504 s
    PASS  gatesim      24 of 24 items passed, 4999 s
    PASS  clocks       24 of 24 items passed, 7610 s
    PASS  mutants      2 of 2 items passed, 8762 s
            note: survivor 13 (all): rtl/tsd_sram_64x256.sv:112: '&mem_rdata' stuck at 1, in the logic of u_build.u_snap.fail_q
            note: survivor 15 (all): rtl/tsd_sram_256x128.sv:96: u_store.u_ring_la.gen_controls.u_controls.rst_n stuck at 0 in 'if (!rst_n) begin', in the logic of gen_lane[3].u_lane.u_table.check_q
            note: survivor 23 (all): rtl/tsd_sync.sv:14: u_regs.gen_sync_fail[0].u_sync_fail.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_regs.gen_sync_fail[11].u_sync_fail.stage2_q
    PASS  drc          3 of 3 items passed, 8778 s
            note: the deck ran on 192 of the die's 960 windows; --seed draws others
            note: 166341 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       39 of 39 items passed, 0 s
    SIGNOFF PASS hubli_tsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report records the run as a release (``"release": true``). The record check compared 39 figures with
``runs/signoff.csv`` of runs/012 and found all within 2%.

The project's own checks passed as in runs/012 (clock-cell drop 1.073% VDD and 1.099% VSS, SLVT 9.8%, the frozen
outline, macro lead 56.5 to 64.4 ps at the slow corner, port registers within 11.7 ps of the mean at the slow corner
and 15.5 ps at the fast one), the scan shift through all 16 chains, the reset check on the RTL and both netlists, both
drop maps, and ``make power-virus`` (84.2 mW at the typical corner from the Liberty views, all 703,275 pins annotated).

The second draw of mutants killed 90% (all of the control mutants) and left three survivors that the first draw did
not hold, all in test logic: the all-ones compare of the snapshot's memory-test comparator, the reset of a lane
table's compare register, and the reset of one memory-test fail-flag synchronizer. Each needs a better test (a memory
fault that breaks only an all-ones read of the snapshot, and reads of the fail flags and compare state right after a
reset that follows a failing memory test); they are listed as an open item.

Figures against the targets
---------------------------

=======================================  ====================  ==================================
target                                   limit                 release run
=======================================  ====================  ==================================
core clock 1.0 GHz, slow corner, setup   WNS >= 0              +18.2 ps, every mode
hold, fast corner                        WNS >= 0              +8.8 ps, every mode
static IR drop                           2.4% per rail         1.09% VDD, 1.47% VSS
IR drop at clock buffers and gates       1.6%                  1.07% VDD, 1.10% VSS
SLVT share                               35%                   9.8%
clock slew (typical)                     60 ps                 37.0 ps
port registers from the mean             30 ps (own), 50 ps    11.7 ps (own), 40.6 ps (sign-off)
macro lead, slow corner                  60 +- 15 ps           56.5 to 64.4 ps
outline                                  frozen                594.810 x 152.010 um
synthesized cells                        150,000               148,900
throughput                               within 0.4% of 4,096  4,080 cycles a superblock
DRC                                      no marker             none, in two draws of 192 windows
=======================================  ====================  ==================================

DRC in both draws
-----------------

runs/012 ran the deck on 192 of the 960 windows of the default draw and this run on 192 of the second draw
(``--seed 2``), on the same layout. Neither found a marker outside the 14 rules that stock blocks break too (167,909
and 166,341 such markers, not judged). Together the two draws cover at most 384 of the 960 windows, and the rest of
the die was not checked by the deck.

Liberty models against flat timing
----------------------------------

``make port-timing`` times the stream ports of the routed block at each corner, each in a session of its own with the
views' constraints (no driving cells, no uncertainty, 5 fF on outputs), and compares them with the Liberty models at
their smallest slews. The models' input constraints agree with the flat block. Their one clock-to-output arc leaves out
the 5% OCV derate and the early path, so the flat late delay lies above it and the flat early delay well below::

    corner port           figure                   model      flat  model - flat
    fast   dec_data[0]    clock_to_output_max      416.1     437.9         -21.8
    fast   dec_data[0]    clock_to_output_min      415.7     379.8          35.9
    fast   dec_data[63]   clock_to_output_max      410.4     431.4         -20.9
    fast   dec_data[63]   clock_to_output_min      409.4     371.7          37.6
    fast   dec_ready      hold                     190.8     190.8           0.0
    fast   dec_ready      setup                   -122.6    -122.6           0.0
    fast   dec_valid      clock_to_output_max      403.6     424.4         -20.8
    fast   dec_valid      clock_to_output_min      403.6     370.4          33.1
    fast   res_data[0]    hold                     174.5     174.5           0.0
    fast   res_data[0]    setup                    -61.3     -61.4           0.1
    fast   res_data[119]  hold                     186.0     186.0           0.0
    fast   res_data[119]  setup                   -124.4    -124.4           0.0
    fast   res_data[60]   hold                     185.0     185.0           0.0
    fast   res_data[60]   setup                   -122.3    -122.3           0.0
    fast   res_header     hold                     183.1     183.1          -0.0
    fast   res_header     setup                    -88.5     -88.5           0.0
    fast   res_ready      clock_to_output_max      390.5     409.9         -19.4
    fast   res_ready      clock_to_output_min      390.2     356.2          34.1
    fast   res_valid      hold                     183.6     183.6           0.0
    fast   res_valid      setup                    -73.1     -73.1           0.0
    slow   dec_data[0]    clock_to_output_max      710.0     748.1         -38.0
    slow   dec_data[0]    clock_to_output_min      695.7     633.5          62.3
    slow   dec_data[63]   clock_to_output_max      658.4     692.2         -33.8
    slow   dec_data[63]   clock_to_output_min      646.5     584.8          61.7
    slow   dec_ready      hold                     201.3     201.3           0.0
    slow   dec_ready      setup                    -86.6     -86.6           0.0
    slow   dec_valid      clock_to_output_max      659.9     694.2         -34.3
    slow   dec_valid      clock_to_output_min      649.5     594.6          54.9
    slow   res_data[0]    hold                     217.9     217.9           0.0
    slow   res_data[0]    setup                     35.3      35.2           0.1
    slow   res_data[119]  hold                     238.4     238.4           0.0
    slow   res_data[119]  setup                   -122.4    -122.4           0.0
    slow   res_data[60]   hold                     233.8     233.8           0.0
    slow   res_data[60]   setup                   -119.2    -119.2           0.0
    slow   res_header     hold                     243.5     243.5           0.0
    slow   res_header     setup                    -31.4     -31.4           0.0
    slow   res_ready      clock_to_output_max      670.8     704.2         -33.4
    slow   res_ready      clock_to_output_min      668.7     607.3          61.4
    slow   res_valid      hold                     212.0     212.0           0.0
    slow   res_valid      setup                      8.4       8.4           0.0

The macros have a typical view only, so both the models and the flat figures that pass through a macro are
estimates. The differences stand as an open item (``liberty_output_arcs``), and the integration notes ask for hold at
the neighbours to be timed on the flat netlist and SPEF.

What was run and what was not
-----------------------------

- Run: the whole flow from an empty build folder, the hand-off views (GDS, netlist, LEF, Liberty at both corners, SPEF,
  the SDC of each mode), every sign-off check under the release bars, the project's own checks, the power-virus
  activity and the port-timing comparison.
- Not checked: DRC outside the 384 windows of the two draws; the memories' own timing, power and layout, which rest on
  a typical view and their LEF (estimates); glitch power; the Liberty models' output arcs against flat timing, which
  differ as above; ``make ci`` as a whole, whose checks were run one at a time on the changed RTL.
- The bench runs took 52 s together, over sign-off's 40 s guideline.
