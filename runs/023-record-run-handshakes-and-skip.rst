Handshake and skip-context faults, first record run
===================================================

After Release 1.2 four faults were mended in the RTL and ``scan_en`` was freed in the shift mode, so that sign-off
times its tree. This run was the recorded sign-off of that design, ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit ``eaf40d8`` with an empty build folder. It was stopped once ``crossings`` had failed, and
``runs/024`` repeats it with the fix.

The changes
-----------

- Commit bit. An APB reset between a frame start's copy and the end of its rebuild restarted the clear synchronizer,
  so the rebuild's clear request arrived at the APB side as a new edge and cleared a commit written after the reset.
  That frame's settings were lost and its start then waited without end. The core side now notes that the commit it
  copied was withdrawn (the synchronized bit reads 0 between the copy and the clear) and completes the clear without
  raising the request.
- Memory test. A ``BIST_START`` write was accepted with ``COMMIT`` set, and the test then cleared the committed
  snapshot. Both sides of the handshake now refuse it (``apb_pslverr``, no effect).
- Core reset. After a short core reset the request of an access in flight was still high when the core side came
  back, and the core side performed it although the APB side answered ``apb_pslverr``. The core side now takes
  requests only after it has seen the request low since its reset. An access that the core side has answered now
  reports the core side's result even if the APB side sees the core reset in the same cycle.
- Skip context. An inter block coded as A or B without a nonzero coefficient is stored by VP9 with skip 1. Decision
  control now writes that flag into its contexts and sends the bottom edge's skip flags and transform sizes in the
  edge beat (bits 40:33 and 56:41), from which integration fills the start beat of the superblock below.
- ``scan_en``. The func, bist and shift modes each held it constant, so no sign-off mode timed its tree. The shift
  mode now leaves it free at the 10 ns shift period.

Each fault has its bench step, and each step fails on the RTL before its mend (the test notes list them). The model
follows the new skip rule, the case ``eob_zero`` exercises it, and every case's expected beats were regenerated.

Result
------

The layout passed every check that ended before the stop, but ``crossings`` failed in the shift mode::

    PASS  equiv        6 of 6 items passed, 1327 s
    PASS  lvs          7 of 7 items passed, 1825 s
    FAIL  crossings    10 of 11 items passed, 3583 s
            fail reset/rst_n: in mode shift, presetn to u_regs.commit_q: stage 1 of 2 (u_regs.commit_q) must feed
            one flip-flop of its own clock and nothing else, and feeds u_regs.commit_q, u_regs.op_bist_q,
            u_regs.op_slice_q[0] and 301 more, ...
    PASS  coverage     3 of 3 items passed, 4120 s

With ``scan_en`` free in the shift mode the check traces the functional paths there too, and with ``test_mode`` high
the reset pins reach every flop's reset logic past their synchronizers, which the reset scheme refuses. That bypass
is the purpose of ``test_mode`` in scan test, where the tester holds the resets steady while it shifts. The sign-off
configuration now gives the shift mode an entry of its own for both reset pins (scheme ``other``, with that reason),
and the functional and memory-test modes keep the reset scheme (commit ``26fc949``). ``signoff run --only crossings``
on this run's layout with that configuration passed 12 of 12 items (the new entry is one more).

The flow reached the routed design with setup +18.0 ps at the slow corner and hold +10.1 ps at the fast corner after
its ECO stage, with 5,148 hold buffers and 149,627 synthesized cells. The placed design read -381.4 ps before the tree
(``u_decide.sum_a[20]`` through a full adder with 473 ps of output slew), although the setup repair before
legalization ended at +18.2 ps by its own count. Legalization moved a cell by up to 35.7 um, and the placed report
is taken after it. The repairs after the tree close the path.

What was not run
----------------

The checks after ``coverage`` (slack, clocks, electrical, ir, gatesim, mutants, drc) and the project's own checks
were stopped with the run. The shift-mode timing with ``scan_en`` free had been checked before on a build of
``90ad830`` with ``signoff run --only slack,electrical``: 44,132 ``scan_en`` endpoints, worst setup +3.00 ns
(``u_bist.u_gate.u_cg/SE``, slow corner) and worst hold +21.9 ps (fast corner).
