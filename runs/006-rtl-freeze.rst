RTL freeze
==========

The RTL is frozen at commit "Transform engine: butterflies and rotations in separate stages, one-hot roles"
(``a9cc626``). Every later change to ``rtl/`` needs a reason from a report, a review or a failing test, and from
this commit on coverage runs in every landing check.

Frozen size and outline
-----------------------

The outline follows from the first synthesis of the frozen RTL with the flow's settings: the cell area plus the
macro area at 53% utilization, on a 4:1 core.

=============================  ======================
figure                         value
=============================  ======================
synthesized cells              138,680 (38,853 registers)
cell area                      21,946.9 um2
macro area (12 macros)         24,251.2 um2
utilization at the floorplan   53.0%
core                           590.490 x 147.690 um (87,209.5 um2)
die                            594.810 x 152.010 um (90,417.1 um2)
core offset in the die         2.160 um on each side
=============================  ======================

Bump map
--------

Two rows of bumps land on the strip, 50 um apart and centred on the die, at y = 51.005 and 101.005 um (die
coordinates). Along each row VDD and VSS alternate every 25 um, and each bump column carries one rail:

====  ======================================================  =======
rail  bump columns, x in um                                   bumps
====  ======================================================  =======
VDD   22.405 + 50 k, k = 0 to 11 (22.405 to 572.405)           24
VSS   47.405 + 50 k, k = 0 to 10 (47.405 to 547.405)           22
====  ======================================================  =======

Each bump has a 14 um landing over four 1.6 um M9 straps of its rail, 4 um apart. Its current enters at the
straps' points within 7 um of the bump centre, 16 points a bump and 736 in all: the straps at x - 6, x - 2, x + 2
and x + 6, at y - 6, y - 3, y, y + 3 and y + 6 where the point lies within the landing. ``flow/bumps.py`` finds
them on the power grid of the floorplan, and the same list stands as the power sources in
``signoff/hubli_tsd.toml``.

The outline and the bump map can now be fixed as limits.
