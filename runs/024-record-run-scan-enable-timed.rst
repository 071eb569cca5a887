Handshake and skip-context faults with scan_en timed, signed off
================================================================

This run repeats ``runs/023`` with the sign-off configuration's shift-mode entry for the reset pins (commit
``26fc949``), as a recorded run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build
folder, at 8 layout threads and 4 sign-off jobs. Its final DEF is the same, bit for bit, as that of ``runs/023``
(sha256 ``5814da8e93986b94…``). The RTL, bench and constraint changes are described in ``runs/023``.

Result
------

::

    PASS  crossings    12 of 12 items passed, 4328 s
    PASS  slack        54 of 54 items passed, 5923 s
    PASS  ir           2 of 2 items passed, 6484 s
    PASS  clocks       24 of 24 items passed, 8191 s
    PASS  drc          3 of 3 items passed, 8291 s
            note: 170785 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 8390 s
            note: survivor 106 (control): rtl/tsd_quant.sv:174: u_quant_b.in_valid stuck at 0 in 'in_valid && in_ready'
    N/A   record       37 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hubli_tsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks after it: clock-cell drop 1.262% VDD and 1.069% VSS over 3,580 clock cells, SLVT 9.9%, the
frozen outline (55.4% at the floorplan, 62.0% routed), macro lead 53.6 to 62.6 ps at the slow corner, the 189 stream
port registers within 17.0 ps of the mean at the slow corner and 22.0 ps at the fast one, the scan shift through all
16 chains (5,718 shifts), the reset check on the RTL and both netlists, both drop maps (worst 1.26% VDD, 1.46% VSS)
and the power-virus activity (85.4 mW at the typical corner, all 714,971 pins annotated). The whole run took 149
minutes, more than ``runs/021`` because the bench is longer and the mutant runs repeat it. Sign-off's other figures
are in ``runs/signoff.csv``: setup +29.6 ps, hold +8.7 ps, power 147.9 mW, 4,080 cycles a superblock, 100% and 95%
of the mutants (the control survivor is the one listed as ``quant_b_control_take_mutant``), 99.86% of lines and
98.97% of branches.

Timing with ``scan_en`` free
----------------------------

The shift mode now times ``scan_en`` from its port through its buffer tree to the select of every scan flop and the
test enable of every clock gate, 44,131 endpoints, at the 10 ns shift period with 4 ns of input delay. Its worst
setup slack is +3.60 ns at the slow corner and its worst hold slack +8.7 ps at the fast corner at ``u_scan_a.gen_group[138].beat_q[8]/SE``, which is the worst hold slack of the
shift mode. The hand-off shift constraints (``hubli_tsd_shift.sdc``) now carry ``scan_en`` with the same input delays
and no case analysis.

=========================================  =================  =================
figure                                     ``runs/021``       this run
=========================================  =================  =================
setup, slow (sign-off)                     +15.4 ps           +29.6 ps
hold, fast (sign-off)                      +9.9 ps            +8.7 ps
``scan_en`` endpoints timed by sign-off    0                  44,131
static drop, VDD / VSS                     1.00% / 1.49%      1.26% / 1.46%
power-virus power, sign-off                146.9 mW           147.9 mW
routed setup, slow (flow)                  +10.4 ps           +18.0 ps
routed hold, fast (flow)                   +10.1 ps           +10.1 ps
placed setup, slow (flow)                  -31.5 ps           -381.4 ps
hold buffers                               4,550              5,148
synthesized cells                          148,888            149,627
=========================================  =================  =================

The placed setup misses the project's own aim of -50 ps. The setup repair before legalization ended at +18.2 ps by
its own count, and legalization then moved a cell of decision control's rate accumulator by up to 35.7 um, which
left ``u_decide.sum_a[20]`` behind a full adder with 473 ps of output slew. The repairs after the clock tree close
the path, and it was not changed in this run.

``make port-timing`` on this layout: ``port timing: all 756 figures within 2.0 ps, 32 without a path on both
sides``, with a worst difference of 0.01 ps between the models and flat timing.

What was not run
----------------

- The release run of this layout.
- ``make ci`` on this commit as a whole (CI runs it on landing).
- The spare cells' use in a metal-only fix.
