First clock tree and routing
============================

This run took the placed design of ``runs/003`` (the RTL of commit "Transform pipes rebuilt at half rate around an
8-sample engine", 124,282 synthesized cells) through the new clock tree, global routing and detailed routing stages,
to learn how the tree, the macro clock taps, hold repair and the router behave before the timing fixes landed. Its
setup figures are those of an RTL that was known to miss by about 800 ps.

Clock tree
----------

The tree was built on M5 wire values with the macros' clock pins off it, and each macro clock pin was then hung on a
tap buffer 60 ps ahead of the registers' mean. Setup repair after the tree took the slow-corner WNS from -798 to
-158 ps, and hold repair at a 10 ps margin met hold at both corners with 8,495 buffers. None of them drives a macro
input: the macro taps meet the macros' 50 ps hold as the plan intended (review row R10). Of the hold buffers, about
4,700 feed scan inputs, where chains stitched by location cross clock branches, and 2,400 feed the emit buffer of
scan reorder A, which copies the whole write buffer in one cycle across the write groups' gated clocks.

::

    slow  insertion at 33945 registers: min  402.6  mean  421.9  max  443.2 ps, spread  40.6 ps
    slow  port registers: 189, offset from the mean   -7.8 to   +2.7 ps
    slow  macro u_store.u_bank0.u_macro                   347.9 ps,  -74.0 from the mean
    slow  macro u_intake.u_buf1.u_macro                   362.6 ps,  -59.4 from the mean

Global routing
--------------

With a quarter of every layer kept back, the first global route overflowed by 2,225 tracks, 1,808 of them on M6. The
overflow formed one band from x = 300 to 400 um over the full height, over the residual buffers R0 and R1 and the
pin channels beside them. Over the macro row M1 to M4 are blocked, so M6 is the only east-west layer there, and the
front end's traffic between transform pipe A on the west and pipe B on the east crosses it. M2 and M3 keep their
quarter for pin access, and M4 to M7 now keep a tenth. The same placement then routed with 30 tracks over the
adjusted capacity, every one of them on an edge with free tracks.

Repair on the global routes added another 7,066 hold buffers (156,949 cells in all) and reached -147 ps setup. The
routes read the clock tree 65 ps slower than the placement estimate (mean insertion 488 against 422 ps) and its
spread at 105 ps, which the extraction after detailed routing did not confirm (414 ps, spread 69 ps). Hold is
therefore repaired once, on the global routes, and the tree is routed on M5 to M7 to match its wire values.

Detailed routing
----------------

Fill and decaps were placed first. The router finished in 45 s with no violation. On the extracted wires:

=======================  =====================  =====================
figure                   slow                   fast
=======================  =====================  =====================
setup WNS                -143.6 ps              +184.2 ps
hold WNS                 +8.9 ps                +1.1 ps
mean insertion           414.2 ps               241.0 ps
register spread          69.4 ps                52.2 ps
port registers           -12.8 to +18.1 ps      -5.8 to +13.7 ps
macro clock pins ahead   50 to 81 ps            21 to 44 ps
=======================  =====================  =====================

The GDS merge took 23 s; the macros stay empty cells, since they have no layout.

A trial sign-off run on this layout, without the bench, coverage, mutants, gate simulation and the RTL proof,
passed size, placement, grid, crossings, LVS, equivalence (27 minutes), power, macros, parasitics, electrical,
corners and IR. Its setup check failed as expected (-131 ps in func and bist at the slow corner, against -143.6 ps
from the flow's own extraction), hold passed (+0.4 ps at the fast corner, +1.1 ps by the flow), and structure
failed on 13 unread inputs (the two low APB address bits, ``apb_pprot`` and ``res_data[127:120]``), which now
have entries with their reasons. The run was stopped before clocks, sdc, routing and DRC had finished, to free
memory for the sign-off of the frozen RTL.

A separate power and IR run on the same layout read 129.6 mW for the power virus at the typical corner and a
worst static drop of 1.62% (11.35 mV, VSS) against 2.4%. The project's target check found the drop at clock
cells at 1.603% on VDD and 1.621% on VSS against 1.6%, one clock buffer on each rail, both beside a macro edge
(``doc/ir/VDD_m5_10um.png`` and ``doc/ir/VSS_m5_10um.png``, 0 to 16.8 mV from dark blue to red). The cells around
them averaged about 2 mV, so the M5 straps that tie the cell rails down now stand every 5.4 um for each rail
instead of 10.8 um. SLVT cells were 14.2% of the standard cells, and the utilization 52.9% at the floorplan and
59.9% routed.
