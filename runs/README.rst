Runs
====

One row for each run that decided something. ``signoff.csv`` holds the figures of the last recorded whole sign-off run (``runs/024``), written by the sign-off command. Slack is at the slow corner (setup) and the fast corner (hold), in ns; cells are those of the synthesized netlist. A dash is a figure that the run did not reach.

===  ==========  ======================================  ===================  ========  ========  =========  ========  =====  ========  ========================================
no.  date        RTL                                     stage reached        WNS       TNS       hold WNS   overflow  DRC    cells     record
===  ==========  ======================================  ===================  ========  ========  =========  ========  =====  ========  ========================================
001  2026-12-20  six lanes, first full RTL               synthesis            -0.359    -194.6    -          -         -      192,250   ``001-first-synthesis.rst``
002  2026-12-20  four lanes, 16-point transform engine   detailed placement   -0.521    -796      -          0         -      156,824   ``002-first-placement.rst``
003  2026-12-20  half-rate pipes and quantizers          detailed placement   -0.793    -599      -          -         -      124,282   ``003-half-rate-front-end.rst``
004  2026-12-20  half-rate pipes, as 003                  detailed route       -0.1436   -57.8     +0.0011    0         0      124,282   ``004-first-clock-tree-and-route.rst``
005  2026-12-20  quantizer and engine stages split       detailed placement   -0.0022   -0.0022   -          -         -      138,680   ``005-placed-timing-closure.rst``
006  2026-12-20  frozen RTL (a9cc626)                    floorplan            -         -         -          -         -      138,680   ``006-rtl-freeze.rst``
007  2026-12-20  frozen RTL (a9cc626)                    whole sign-off       +0.0086   0         +0.0008    0         1,219  138,680   ``007-first-signoff.rst``
008  2026-12-20  frozen RTL, grid and clock fixes        whole sign-off       +0.0198   0         +0.0016    0         0      138,680   ``008-second-signoff.rst``
009  2026-12-20  frozen RTL, macro taps and hold margin  slack and clocks     +0.0198   0         +0.0087    0         -      138,680   ``009-macro-taps-and-hold.rst``
010  2026-12-20  frozen RTL, chains by leaf, emit clock  detailed route       +0.0154   0         +0.0103    0         -      138,680   ``010-scan-order-and-emit-clock.rst``
011  2026-12-20  transform fraction bits, commit bit     detailed route       +0.0131   0         +0.0077    0         -      148,900   ``011-transform-fraction-bits-and-commit-bit.rst``
012  2026-12-21  changed RTL (518b05a), clean build      whole sign-off       +0.0182   0         +0.0088    0         0      148,900   ``012-signoff-pass.rst``
013  2026-12-21  release 1.0 (2d15ba7), clean build      release sign-off     +0.0182   0         +0.0088    0         0      148,900   ``013-release-1.0.rst``
014  2026-12-21  pin plan and spares (2902cd1)           ECO, views           +0.0160   0         +0.0101    0         -      148,900   ``014-pin-plan-spares-and-models.rst``
015  2026-12-21  pin plan and spares (2993296), clean    sign-off, 1 failed   +0.0166   0         +0.0082    0         0      148,900   ``015-record-run-scan-port-skew.rst``
016  2026-12-21  fixed scan stitch (2772df6), clean      sign-off, 1 failed   +0.0155   0         +0.0096    0         -      148,900   ``016-record-run-clock-slew.rst``
017  2026-12-21  release 1.1 (b1a3ff9), clean build      whole sign-off       +0.0122   0         +0.0096    0         0      148,900   ``017-record-run-release-1.1.rst``
018  2026-12-21  release 1.1 (6338d43), clean build      release sign-off     +0.0122   0         +0.0096    0         0      148,900   ``018-release-1.1.rst``
019  2026-12-21  port registers in bands (917c4d3)       sign-off, 1 failed   +0.0138   0         +0.0044    0         -      148,900   ``019-port-registers-at-pins.rst``
020  2026-12-21  port nets kept (57b74b5)                sign-off, 1 failed   +0.0058   0         +0.0101    0         -      148,900   ``020-record-run-port-buffers.rst``
021  2026-12-21  shared clock branches (bd4b3f9), clean  whole sign-off       +0.0154   0         +0.0099    0         0      148,900   ``021-shared-clock-branches.rst``
022  2026-12-22  release 1.2 (7f22319), clean build      release sign-off     +0.0154   0         +0.0099    0         0      148,900   ``022-release-1.2.rst``
023  2026-12-22  handshake and skip fixes (eaf40d8)      sign-off, stopped    +0.0180   0         +0.0101    0         -      149,627   ``023-record-run-handshakes-and-skip.rst``
024  2026-12-22  shift-mode resets (26fc949), clean      whole sign-off       +0.0296   0         +0.0087    0         0      149,627   ``024-record-run-scan-enable-timed.rst``
025  2026-12-23  release 1.3 (9249aae), clean build      release sign-off     +0.0296   0         +0.0087    0         0      149,627   ``025-release-1.3.rst``
026  2026-12-23  bench of a235df3, layout of 025          bench and mutants    -         -         -          -         -      -         ``026-bench-checks-after-release-1.3.rst``
===  ==========  ======================================  ===================  ========  ========  =========  ========  =====  ========  ========================================
