Stream port registers at their pins
===================================

The specification places the registers of the ``res_`` and ``dec_`` ports at their pins, and Release 1.1 does not:
in its layout (``runs/017``) the 64 ``dec_data`` registers stood 57 to 168 um west of their pins in the decision gap,
and 42 of the 124 residual data registers stood below the north band. The placer puts a port register where the logic
behind it pulls, and nothing in the flow held it to its pin.

Fix
---

The work stands on the branch ``port-regs`` and is not part of Release 1.1. On that branch global placement holds
each stream port register in a band along its pins: the twelve rows under the north pins for the 124 residual
registers, and the lowest 10.8 um of the decision gap for the 65 decision registers. After global placement each
register moves along its band to the mean place of the pins that reach it, and the bands are released.
The floorplan check holds every stream port register to within 3 um of its pins along the edge and to its band's
depth, with a planted register 47.6 um along the edge and one 60.3 um deep. On the layout of ``runs/017`` the check
reports 215 failures.

Three things went wrong on the way, each seen at global route or earlier:

- The bands first took every endpoint of the input ports, which includes the residual input's clock gate. Its enable
  comes from ``res_valid``, so the gate was held in the north band, 45 um from the bump row, and its 124 registers
  were clocked up to 42.5 ps after the mean after the tree (30 allowed). Only registers join a band now.
- The legalizer keeps every other cell out of a region, fill included, so with the bands kept to the end the ECO's
  legalizing stopped (DPL-0038, 12,098 sites short). The bands now end with global placement.
- The placer orders a band by the logic behind it, which left residual registers up to 53 um along the edge from their
  pins. Each register now moves to the mean place of its pins before legalizing.

Trimming the macro taps on the global routes, ahead of the hold repair, was tried once as a cure for the hold
buffers below and dropped: it added 9 delay buffers, left the hold buffers at 7,492 against 7,422, and lost 25 ps of
routed setup.

Before and after
----------------

Each column is one build of the frozen RTL. Placed setup is after detailed placement, before the clock tree; hold
buffers are those of the repair on the global routes; routed slack is from the flow's ECO stage.

=========================================  ================  ===============  ===============
figure                                     ``runs/017``      bands            bands, at pins
=========================================  ================  ===============  ===============
placed setup, slow                         -0.9 ps           -6.1 ps          -31.5 ps
global-route overflow, before repair       40                84               68
setup after the global-route repair        +1.2 ps           +24.5 ps         +16.2 ps
hold buffers                               4,708             7,422            8,143
routed setup, slow (flow)                  +6.7 ps           +26.1 ps         +8.9 ps
routed hold, fast (flow)                   +10.2 ps          +10.1 ps         +10.1 ps
port registers from the mean, slow (flow)  17.2 ps           13.5 ps          14.5 ps
residual data registers along the edge     up to 41.4 um     up to 53.0 um    up to 1.5 um
residual data registers below the band     42 of 124         none             none
decision data registers along the edge     57.2 to 168.2 um  up to 4.3 um     up to 2.4 um
cells after the ECO                        169,827           172,317          173,132
=========================================  ================  ===============  ===============

The distances along the edge are those of each register's centre from its own pin on the routed design.

The hold buffers rose by 73%, nearly all in transform pipe A (5,096 against 820), on its output and input registers.
These registers sit behind the pipe's own clock gates, and the tree builder hung the gated branch of the output
registers and those of the result registers that feed them on different branches of the trunk, so a hold path between
them saw about 50 ps of skew at the fast corner with the derates (``u_pipe_a.g_result[12].value_q[13]`` to
``u_pipe_a.out_q[12][13]``, 237.6 ps against 286.8 ps of clock arrival before the repair). The pipe's cells stand
where they stood in ``runs/017``: the bounding boxes of its register groups agree within 10 um. The five builds with
bands took between 4,152 (the first, with the clock gate in the band) and 8,143 hold buffers, against 4,708 and 5,227
in the last two releases, so the count follows the tree's branch assignment, which changes with every placement, at
least as much as the bands. Why the tree builder splits these branches was not found. The hold buffers cost area and
power, and no limit applies to their count.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit "Stream port registers at their pins"
(``917c4d3``) built the layout of the last column above and failed one sign-off item, after which it was stopped::

    PASS  bench        16 of 16 items passed, 1263 s
    PASS  power        4 of 4 items passed, 3012 s
    FAIL  electrical   18 of 19 items passed, 3190 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pstrb[0]
    PASS  slack        54 of 54 items passed, 3203 s

Up to that point lock, design, size, structure, placement, grid, equivalence, crossings, coverage, LVS, bench, RTL
simulation, power, parasitics, slack and corners had passed, with +13.8 ps of setup slack at the slow corner and
+4.4 ps of hold slack at the fast corner in the functional mode. The clock, drop, DRC, mutant and gate-simulation checks
did not run.

The port buffers go in at the start of the clock tree stage, and that stage's setup repair then took the buffer of
``apb_pstrb[0]`` out again, since removing a buffer is one of its moves. In the clock tree stage's database the port's
net already runs straight to a repair buffer and two gates. Release 1.1 kept every port buffer only by chance. The
clock tree stage now marks the net of every port but the clocks as not to be touched once the buffers are in, so the
repair can still size the port buffer but can no longer take it out. On the new build every connected port meets
exactly one buffer (14 ports are unconnected, as before), and the flow's routed slack is +0.6 ps setup and +10.5 ps
hold. ``runs/020`` is the record run of that build.

What was run and what was not
-----------------------------

- Run: five builds with bands to global route, four of them on to the ECO (one stopped there with DPL-0038), and
  the record run above up to the failing check, which then was stopped.
- Not run on this layout: the clock, drop, DRC, mutant and gate-simulation checks, the project's own checks and
  the port-timing comparison.
