Release 1.3
===========

The release run was ``make signoff SIGNOFF_FLAGS="--release --seed 5"`` from a clean checkout of commit ``9249aae``,
which holds the figures of ``runs/024`` in ``runs/signoff.csv``, with an empty build folder, at 8 layout threads and
4 sign-off jobs. Its RTL, constraints and flow are those of ``runs/024``, and the layout is the same bit for bit
(final DEF sha256 ``5814da8e93986b94…``). The bench holds the steps for ``ramp_frames`` in ``test=reset_apb``, the
core-reset trials at every offset in ``test=reset_core`` and ``chroma_heavy`` in ``test=small``. The fifth draw of
mutants and of DRC windows (``--seed 5``) had not been used before. The whole run took 2 h 29 min, with mutant runs
of ``runs/026`` on the machine for most of it.

Verdict
-------

::

    PASS  gatesim      24 of 24 items passed, 6019 s
    PASS  ir           2 of 2 items passed, 6371 s
    PASS  clocks       24 of 24 items passed, 7157 s
    PASS  routing      6 of 6 items passed, 7702 s
    PASS  drc          3 of 3 items passed, 7956 s
            note: the deck ran on 192 of the die's 960 windows; --seed draws others
            note: 170065 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 8413 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       39 of 39 items passed, 0 s
    SIGNOFF PASS hubli_tsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report records the run as a release (``"release": true``). The record check compared 39 figures with
``runs/signoff.csv`` and found all within 2%. Setup (+29.6 ps), hold (+8.7 ps, shift mode, fast corner), power-virus
power (147.9 mW) and drop (1.26% VDD, 1.46% VSS) equal those of ``runs/024``.

The project's own checks after it all passed, with the figures of ``runs/024``: clock-cell drop 1.262% VDD and
1.069% VSS over 3,580 clock cells, SLVT 9.9%, the frozen outline (55.4% at the floorplan, 62.0% routed), macro lead
53.6 to 62.6 ps at the slow corner, the 189 stream port registers within 17.0 ps of the mean at the slow corner and
22.0 ps at the fast one, the scan shift through all 16 chains (5,718 shifts), the reset check on the RTL and both
netlists, both drop maps, and the power-virus activity (85.4 mW at the typical corner, all 714,971 pins annotated).

The fifth draw
--------------

The fifth draw of mutants caught 86.7% (26 of 30) against sign-off's bar of 85%, and 80% of the control mutants
(16 of 20) against 70%. It left eight survivors. None has been analysed, and they are listed as an open item
(``mutants_fifth_draw``):

===  =====================================================================================  =======
no.  mutant                                                                                 set
===  =====================================================================================  =======
2    the second stage of the register block's clear synchronizer taken as 0 in the APB      all
     reset branch (``rtl/tsd_regs.sv:241``)
5    the nearer-distance compare of the chroma store ring held at 1                         all
     (``rtl/tsd_store_ring.sv:328``)
13   the clock of a store feed record's clock gate inverted (``rtl/tsd_clock_gate.sv:8``)   all
22   the write-enable term of bank C0's memory-test check inverted                          all
     (``rtl/tsd_sram_256x256.sv:100``)
97   lane 1's token-cost table wrapper taking the last address also in the memory-test      control
     mode (``rtl/tsd_sram_256x128.sv:72``)
100  pipe B's ring write pointer update held off (``rtl/tsd_xform.sv:482``)                 control
101  the builder's fetch-slot step compare held at 1 (``rtl/tsd_cost_build.sv:325``)        control
104  bank C2's read-data load held on (``rtl/tsd_sram_256x256.sv:88``)                      control
===  =====================================================================================  =======

Mutant 97 is mutant 11 of the fourth draw in another lane, which the test notes (Mutants) show cannot change an
output. The fifth draw's DRC windows found no marker outside the 16 rules that stock blocks break too.

Figures against the targets
---------------------------

=======================================  ====================  ==================================
target                                   limit                 release run
=======================================  ====================  ==================================
core clock 1.0 GHz, slow corner          WNS >= 0              +29.6 ps, every mode
hold, fast corner                        WNS >= 0              +8.7 ps, every mode
static IR drop                           2.4% per rail         1.26% VDD, 1.46% VSS
IR drop at clock buffers and gates       1.6%                  1.26% VDD, 1.07% VSS
SLVT share                               35%                   9.9%
port registers from the mean             30 ps                 17.0 ps slow, 22.0 ps fast
macro lead, slow corner                  60 +- 15 ps           53.6 to 62.6 ps
synthesized cells                        225,000               149,454 (logic), 149,627 in all
mutants, all and control                 85% and 70%           86.7% and 80% (fifth draw)
coverage, lines and branches             90% each              99.86% and 98.97%
DRC                                      no marker             none, in the fifth draw of 192 windows
=======================================  ====================  ==================================

What was run and what was not
-----------------------------

- Run: the whole flow from an empty build folder, the hand-off views, every sign-off check under the release bars, the
  project's own checks, the drop maps and the power-virus activity.
- The bench step that offers a frame start against a BIST start (``test=bist``, commit ``a235df3``) came after this
  run. ``runs/026`` checks that bench, and no whole run has included it.
- ``make port-timing`` was run on the same layout in ``runs/024`` (756 figures within 0.01 ps), not again here.
- Not checked: DRC outside the windows of the draws; the memories' own timing, power and layout, which rest on a
  typical view and their LEF (estimates); glitch power; scan shift timing in the hand-off models.
- The eight survivors of the fifth draw are not analysed. One survivor of the third draw and three of the fourth
  are not killed (test notes, Mutants).
