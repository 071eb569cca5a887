Bench checks of the sharper steps
=================================

The bench of commit ``a235df3`` holds four new steps: the commit across an APB reset with other settings for frame
two (``ramp_frames`` in ``test=reset_apb``), the BIST start and snapshot write against a core reset at every offset
from 0 to 18 (``test=reset_core``), the case ``chroma_heavy`` ahead of ``small`` (``test=small``), and a frame start
offered against a BIST start (``test=bist``). The last of these is not in the release run of ``runs/025``, which
built ``9249aae``. The RTL, constraints and flow are the same in both commits, so the layout is that of
``runs/025``. Three sign-off runs checked the bench from the checkout at ``a235df3`` (later commits change only
documents):

::

    signoff run signoff/hubli_tsd.toml --only lock,design,bench,coverage,mutants -j 4
    PASS  bench        16 of 16 items passed, 1153 s
    PASS  coverage     3 of 3 items passed, 1161 s
    PASS  mutants      2 of 2 items passed, 2189 s
            note: survivor 106 (control): rtl/tsd_quant.sv:174: u_quant_b.in_valid stuck at 0 in 'in_valid && in_ready', ...

    signoff run signoff/hubli_tsd.toml --only lock,design,bench,mutants -j 3 --seed 3
    PASS  mutants      2 of 2 items passed, 1533 s
            note: survivor 21 (all): rtl/hubli_tsd.sv:516: pipe_a_idle stuck at 1 in 'intake_idle & pipe_a_idle', ...

    signoff run signoff/hubli_tsd.toml --only lock,design,bench,mutants -j 3 --seed 4
    PASS  mutants      2 of 2 items passed, 1826 s
            note: survivor 5 (all): rtl/tsd_decide.sv:545: u_decide.factor_valid stuck at 1
            note: survivor 11 (all): rtl/tsd_sram_256x128.sv:72: '!bist_q.mode' stuck at 1, ...
            note: survivor 103 (control): rtl/tsd_xform.sv:1003: bit 1 of the value after 'seq_active_q <= 1'b0;' ...

=======================  ===================  ===================  ===================
figure                   default draw         ``--seed 3``         ``--seed 4``
=======================  ===================  ===================  ===================
mutants caught           100% (30 of 30)      96.7% (29 of 30)     93.3% (28 of 30)
control mutants caught   95% (19 of 20)       100% (20 of 20)      95% (19 of 20)
survivors                106                  21                   5, 11, 103
=======================  ===================  ===================  ===================

Coverage is 99.86% of lines and 98.97% of branches, as in ``runs/024``. The bench runs took 36.7 s together (the
simulator's wall time of the twelve runs, added up), 639,467 ``clk`` cycles, with the release run of ``runs/025``
and two mutant runs on the machine. That is close to sign-off's guideline of 40 s. Mutant 29 of the third draw and
90 of the fourth are now caught; the analyses of those left are in the test notes (Mutants).

What was not run
----------------

- A whole sign-off run of ``a235df3``. Its gate-level simulation of the new ``test=bist`` step on the netlists was
  not run.
- ``make ci`` on this commit as a whole (CI runs it on landing).
