Setup closure at placement
==========================

These runs took placed setup at the slow corner from -793 ps (``runs/003``) to within the 50 ps allowed, with scan
flops, clock gates, the 5% derates and 30 ps of uncertainty, before the clock tree. Each row is one synthesis and
placement of the RTL and flow settings of its commit; placement now repairs setup on ideal clocks.

=========================================================  ============  ===========  ==========  =======
change (commit)                                            synthesized   placed       WNS         TNS
=========================================================  ============  ===========  ==========  =======
``runs/003``, no setup repair at placement                 124,282       124,282      -793 ps     -599 ns
decision control factors and walker terms registered,
setup repair at placement ("Decision control: ...")        125,476       137,353      -465 ps     -240 ns
synthesis aims at 80% with the 5% derate                   127,120       142,262      -267 ps     -192 ns
quantizer stages split ("Quantizer: multiplies ...")       128,481       143,389      -22.9 ps    -1.2 ns
transform engine stages split ("Transform engine: ...")    138,680       150,127      -2.2 ps     -2.2 ps
=========================================================  ============  ===========  ==========  =======

Causes and fixes
----------------

Synthesis met its own estimate of the layout with a few picoseconds to spare, or aimed at a longer period where one
path missed by far (FLOW-042), and in both cases built the adders of wide paths as ripple chains of full-adder and
majority cells. Placement repair resizes and buffers them but does not rebuild them. Three things were needed:

- a register stage wherever a multiplier and an adder, or cascaded adders, stood in one stage: the 24x8 rate
  multiplier of decision control behind its option select, the walkers' band-0 terms, the quantizer's level, error,
  energy and squared-error stages (split multiplies summed in the next stage, accumulators in halves), and the
  transform engine's butterflies, rotations and prefix sums (rotations as compressor trees, roles one-hot);
- synthesis aiming at 80% of the period with the sign-off derate, so that it maps wide adders for speed;
- scan_en's own paths timed at the shift period in the flow's constraints (no sign-off mode times them at the core
  clock), where paths from scan_en into the intake and the lanes had failed by up to 84 ps.

The last two RTL steps cost 10,200 cells (pipes A and B 52,495 to 61,095, the quantizers 10,098 to 12,599). The
transform engine's split was kept although the quantizer's alone had reached -22.9 ps, because with it the whole
synthesis meets its aim (60 ps to spare by its estimate, no FLOW-042), so no unit is mapped for a relaxed clock, and
the routed design kept 25 ps of setup margin against 14 ps without it.

Per unit on the last row, worst setup slack::

    u_quant_b                worst     -2.2 ps  failing endpoints      1
    u_pipe_b                 worst      2.7 ps  failing endpoints      0
    u_pipe_a                 worst      4.7 ps  failing endpoints      0
    u_quant_a                worst     12.8 ps  failing endpoints      0
    u_build                  worst     14.9 ps  failing endpoints      0
    u_store                  worst     17.4 ps  failing endpoints      0
    u_decide                 worst     38.0 ps  failing endpoints      0

The same RTL with the final flow settings (denser M5 straps) placed at -96 ps on a single end point in decision
control (a rebuffered fan-out of the block state to one decision bit) and reached +20.9 ps after the clock tree, so
placement slack moves by some tens of picoseconds from one placement to the next. With the grid's M5-to-M8 via stacks limited to four rows (commit "Power grid via stacks inside M6's width limit; ..."), the frozen RTL placed at +6.5 ps with no failing end point.

All twelve bench runs pass on the RTL of each row. Hold, which is repaired after the tree, and the routed figures
are in ``runs/006``.
