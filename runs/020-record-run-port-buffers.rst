Record run of the kept port nets
================================

The second record run of the port-register bands (``runs/019``) was ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit "Clock tree stage: the port nets are kept as they are" (``57b74b5``, branch ``port-regs``),
with an empty build folder. It failed one sign-off item and was stopped after 48 minutes of sign-off, to free the
machine for the checks of the release line::

    PASS  macros       15 of 15 items passed, 2538 s
    FAIL  electrical   16 of 19 items passed, 2637 s
            fail slew/func/SS: 5 pins over; worst u_core_rst.u_port_bypass/A1 0.4784 ns (at most 0.32), ...
            fail slew/shift/SS: 5 pins over; ...
            fail slew/bist/SS: 5 pins over; ...
    PASS  slack        54 of 54 items passed, 2652 s
    PASS  power        4 of 4 items passed, 2798 s
    PASS  rtl          7 of 7 items passed, 2871 s

Lock, size, structure, placement, design, grid, equivalence, bench, crossings, LVS, coverage, macros, parasitics,
slack, corners, power and RTL simulation had passed, with +5.8 ps of setup slack at the slow corner and +10.1 ps of
hold slack at the fast corner in the functional mode. Clocks, drop, DRC, mutants and gate simulation did not run.

Cause and fix
-------------

The five pins are the inputs of the four reset bypasses that take the functional-mode term, all on one net driven by
the inverter of ``test_mode``. The port buffers pass over inputs that the constraints hold constant, so ``test_mode``
never had a buffer of its own. In Release 1.1 setup repair had put an inverter there by chance (``rebuffer1``). With
the port nets kept as they are, nothing could buffer ``test_mode`` any more, and its inverter, placed by the west
edge, drove the four bypasses in the two reset synchronizers through a long wire::

    - test_mode ( PIN test_mode ) ( u_apb_rst.u_bypass B1 ) ( _178557_ A ) ( u_apb_rst.u_port_bypass B1 )
      ( u_core_rst.u_bypass B1 ) ( u_core_rst.u_port_bypass B1 )

Commit ``c90356e`` gives every input that has no single buffer after the port buffers go in a buffer of its own by its
pin, before the port nets are kept. On the new build ``test_mode`` meets one buffer and the flow's routed slack is
+7.4 ps setup and +10.1 ps hold. No sign-off run was made of that build.

Figures
-------

=========================================  ===============  ===============  ===============
figure                                     ``runs/017``     this run         ``c90356e``
=========================================  ===============  ===============  ===============
setup, slow (sign-off)                     +12.2 ps         +5.8 ps          -
hold, fast (sign-off)                      +9.6 ps          +10.1 ps         -
routed setup, slow (flow)                  +6.7 ps          +0.6 ps          +7.4 ps
routed hold, fast (flow)                   +10.2 ps         +10.5 ps         +10.1 ps
hold buffers                               4,708            6,892            9,669
cells after the ECO                        169,827          171,866          174,779
port registers from the mean, slow (flow)  17.2 ps          10.5 ps          20.0 ps
=========================================  ===============  ===============  ===============

What stays open
---------------

- The bands have not passed a whole sign-off. The next record run is of ``c90356e`` or later.
- The hold buffers rose in every build with bands (``runs/019``), to 9,669 in the last, and the cause in the tree
  builder's branch assignment of transform pipe A's gated registers is not fixed.
- The flow of Release 1.1 keeps the same two hazards: setup repair may take a port buffer out, and ``test_mode`` has a
  buffer only when repair adds one. The released layout has a buffer on every switching port, which sign-off checked.
