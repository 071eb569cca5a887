Release 1.1
===========

The release run was ``make signoff SIGNOFF_FLAGS="--release --seed 3"`` from a clean checkout of commit "README:
Release 1.1 recorded at b1a3ff9" (``6338d43``), which holds the figures of ``runs/017`` in ``runs/signoff.csv``, with
an empty build folder, at 8 layout threads and 4 sign-off jobs. The third draw of mutants and of DRC windows
(``--seed 3``) had not been used before. The run rebuilt the layout of ``runs/017`` bit for bit (the final DEF
compares equal, SHA-256 ``6f9aeb88d442d95a...``) and took 1 h 57 min in all, 108 minutes of it in sign-off.

Verdict
-------

::

    PASS  slack        54 of 54 items passed, 2962 s
    PASS  ir           2 of 2 items passed, 3705 s
    PASS  gatesim      24 of 24 items passed, 3754 s
    PASS  clocks       24 of 24 items passed, 5189 s
    PASS  drc          3 of 3 items passed, 6409 s
            note: the deck ran on 192 of the die's 960 windows; --seed draws others
            note: 170795 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 6497 s
            note: survivor 0 (all): rtl/tsd_reset_sync.sv:36: u_core_rst.arst_n stuck at 0 at pin B2 of u_core_rst.u_bypass
            note: survivor 3 (all): rtl/tsd_regs.sv:293: u_regs.apb_paddr[2] stuck at 1 in '2'd1: mul_q[s] <= ...
            note: survivor 21 (all): rtl/hubli_tsd.sv:516: pipe_a_idle stuck at 1 in 'intake_idle & pipe_a_idle', ...
            note: survivor 29 (all): rtl/tsd_scan.sv:753: 'outstanding_q[ring] == '0' inverted, ...
            note: survivor 92 (control): rtl/tsd_decide.sv:42: bit 0 of a constant inverted in '3'(i) >= first', ...
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       39 of 39 items passed, 0 s
    SIGNOFF PASS hubli_tsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report records the run as a release (``"release": true``). The record check compared 39 figures with
``runs/signoff.csv`` of ``runs/017`` and found all within 2%.

The project's own checks after it all passed, with the figures of ``runs/017``: clock-cell drop 1.028% VDD and
1.053% VSS, SLVT 6.7%, the frozen outline, macro lead 55.6 to 64.4 ps at the slow corner, the 189 stream port
registers within 19.1 ps of the mean at the slow corner and 17.3 ps at the fast one, the scan shift through all 16
chains (5,696 shifts), the reset check on the RTL and both netlists, both drop maps (1.03% VDD, 1.48% VSS), and the
power-virus activity (84.2 mW at the typical corner, all 707,935 pins annotated).

The third draw
--------------

The third draw of mutants killed 86.7% (26 of 30, two more proved equivalent) against sign-off's bar of 85%, and 95%
of the control mutants (19 of 20) against 70%. It left five survivors that the earlier draws did not hold:

===  =================================================  =================================================
no.  mutant                                             what a test must exercise
===  =================================================  =================================================
0    core reset bypass, test-mode input stuck at 0      the core reset pin in test mode
3    SEG_MUL field decode, address bit 2 stuck at 1     a SEG_MUL write followed by a write of another
                                                        field of the same segment
21   pipe A's term of the memory-test idle condition    a memory-test start while pipe A alone is busy
29   scan reorder A's ring commit condition inverted    the ring commit pointer while records are
                                                        outstanding
92   lower end of decision control's row span           a block that starts on the second row of its
                                                        superblock, among neighbours of other contexts
===  =================================================  =================================================

Each needs a better test, and they are listed as an open item (``mutants_third_draw``). The third draw's DRC windows
found no marker outside the 16 rules that stock blocks break too (170,795 such markers, not judged). With the draws of
``runs/017`` and this run, at most 384 of the 960 windows have been checked on this layout.

Figures against the targets
---------------------------

=======================================  ====================  ==================================
target                                   limit                 release run
=======================================  ====================  ==================================
core clock 1.0 GHz, slow corner          WNS >= 0              +12.2 ps, every mode
hold, fast corner                        WNS >= 0              +9.6 ps, every mode
static IR drop                           2.4% per rail         1.03% VDD, 1.48% VSS
IR drop at clock buffers and gates       1.6%                  1.03% VDD, 1.05% VSS
SLVT share                               35%                   6.7%
port registers from the mean             30 ps (own), 50 ps    19.1 ps (own), 33.3 ps (sign-off)
macro lead, slow corner                  60 +- 15 ps           55.6 to 64.4 ps
synthesized cells                        225,000               148,888
mutants, all and control                 85% and 70%           86.7% and 95% (third draw)
DRC                                      no marker             none, in the third draw of 192 windows
=======================================  ====================  ==================================

What was run and what was not
-----------------------------

- Run: the whole flow from an empty build folder, the hand-off views, every sign-off check under the release bars, the
  project's own checks, the drop maps and the power-virus activity.
- ``make port-timing`` on this build afterwards: ``port timing: all 756 figures within 2.0 ps, 32 without a path on
  both sides``, with a worst difference of 0.02 ps, as in ``runs/017``.
- Not checked: DRC outside the windows of the draws; the memories' own timing, power and layout, which rest on a
  typical view and their LEF (estimates); glitch power; scan shift timing in the hand-off models.
- The five survivors of the third draw are not yet killed.
