Checks beside the bench
=======================

Besides the self-checking bench of the RTL, two short simulations check what synthesis and layout add to
``hubli_tsd``. The scan shift check runs every chain of a stitched netlist, and the reset check shows that no control
output is unknown after a reset is released. Both run in the simulator's four-state mode. A netlist is simulated
with the kit's behavioural cell models and without timing. The kit models the RVT cells only, so each LVT and SLVT
cell takes the model of its RVT twin, and the macros take the project's models in ``tb/models``.

Scan shift
----------

The testbench ``tb/tb_scan_shift.sv`` holds ``test_mode`` and ``scan_en`` high and pulses ``clk`` and ``pclk``
together. Each chain gets a pseudo-random pattern of its own (a 32-bit LFSR with a seed for each chain), which is
shifted for twice the length of the longest chain plus 24 shifts. The kit's scan flop has only an inverted output,
so every flop inverts. Bit ``c`` of ``scan_out`` must therefore give back the bit of ``scan_in`` that entered exactly
as many shifts earlier as chain ``c`` has flops, inverted when that count is odd. Every output is compared from
the first shift at which its chain is full.

In the last 24 shifts, every flop is also compared with the bit that its place in the chain list gives it. A chain
list whose order differs from the netlist fails here even where the output is right. The chain lengths, the order
and the flop names come from the chain list of the netlist under test, which is the stitch's list for the stitched
netlist and the clock tree stage's list, in leaf order, for the routed one. ``tb/scan_taps.py`` turns it into taps on
the flop outputs for the testbench.

A failing chain is reported with its number, the first shift at which the output was wrong, and the first flop
that held a wrong value, by place and name.

Reset check
-----------

The testbench ``tb/tb_reset_x.sv`` starts the design from unknown state and runs about 950 ``clk`` cycles
(95 ``pclk`` cycles) with the clocks at their rated frequencies. The residual stream stays idle and ``dec_ready`` is
held low, so a valid flag without a reset would keep its unknown value.

=====================================  =====================================================================
step                                   stimulus
=====================================  =====================================================================
both resets                            ``rst_n`` and ``presetn`` low for 60 ns, released about 5 ns apart
register traffic                       reads of ``ID``, ``STATUS``, ``CTRL``, ``SEG_STEP[0]`` and ``BIST_RESULT``, writes of ``CTRL`` and ``SEG_STEP[0]``
core reset alone                       ``rst_n`` low for 80 ``clk`` cycles, with a ``SNAPSHOT`` read (refused) during it
APB reset alone                        ``presetn`` low for four ``pclk`` edges, then reads of ``CTRL`` and ``ID``
both resets again                      both low for 31 ns, released together, then reads of ``ID`` and ``STATUS``
=====================================  =====================================================================

From the first release of each reset to the end of the run, the outputs in the table below must be 0 or 1 at every
edge of their clock. The design's own assertions are enabled from the first release, since the reset synchronizers
hold unknown values before it.

=================  =======  ====================================================
output             clock    condition
=================  =======  ====================================================
``res_ready``      clk      always
``dec_valid``      clk      always
``dec_data``       clk      while ``dec_valid`` is high
``apb_pready``     pclk     always
``apb_pslverr``    pclk     always
``apb_prdata``     pclk     at the completion of every read
=================  =======  ====================================================

``scan_out`` is not checked, because in operation it carries the last flop of each chain, which may be a data
register without a reset. Every read of ``ID`` must also return its value, and every access must complete.

The check runs on the RTL, on the synthesized netlist and on the latest layout netlist, which is the routed one once
it exists and the stitched one before.

Running the checks
------------------

======================  ===============================================================  ===========
target                  inputs                                                           time
======================  ===============================================================  ===========
``scan-shift``          layout netlist and chain list                                    about 30 s
``reset-x``             RTL, synthesized netlist, layout netlist                         about 5 s
``reset-x-rtl``         RTL                                                              1 s
``reset-x-synth``       synthesized netlist                                              1 s
``reset-x-layout``      layout netlist                                                   2 s
``scan-shift-bad``      ``tests/cases/scan_shift_bad``                                   1 s
``reset-x-bad``         ``tests/cases/reset_x_bad``                                      1 s
======================  ===============================================================  ===========

A target remakes its inputs first when they are out of date, as the other flow targets do. The variables
``LAYOUT_NETLIST`` and ``SCAN_CHAINS`` take another netlist or chain list, and ``SIM_DIR`` another output folder
(``build/sim`` by default). A passing run prints its summary line, and a failing run prints its ``FAIL`` lines.

Bad cases
---------

Each check must fail on a small planted fault, and the targets that end in ``-bad`` pass only when the run fails
with exactly the faults listed in the case's ``expected.txt``.

==================  ======================================================  ====================================
case                planted fault                                           reported
==================  ======================================================  ====================================
``scan_shift_bad``  a netlist of 16 short chains in which the second flop   chain 6 at its output and at flop 1,
                    of chain 6 takes its scan input from a tie cell, and    chain 11 at flop 1 or 2
                    a chain list that swaps flops 1 and 2 of chain 11
``reset_x_bad``     a small stand-in for ``hubli_tsd`` with the real        ``dec_valid`` and ``res_ready``,
                    reset synchronizers and a one-beat buffer whose valid   which follows it
                    flop has no reset
==================  ======================================================  ====================================

Memory test in the bench
------------------------

The macro models in ``tb/models`` can carry a coupling fault on the top bit of the last word. That bit is spare in
every macro but the transpose buffers, so traffic never trips the fault. A plusarg names the instances that get it.

=====================  ============================================================  ==================================
plusarg                fault                                                         found by
=====================  ============================================================  ==================================
``+macro_fault``       a write that raises the bit also sets it in the word below    a read of zeros in a down element
``+macro_fault_fall``  a write that lowers the bit also clears it in the word below  a read of ones in a down element
=====================  ============================================================  ==================================

``test=bist_fault`` plants the rising fault in store bank C2, the snapshot and the table of lane 2, plays the case
``small`` to show that traffic is unaffected, and expects fail bits 4, 7 and 10. ``test=registers`` plants the
falling fault in the snapshot and the table of lane 3, so that the snapshot fails only in the compare of an all-ones
word. It runs the memory test before it first sets ``COMMIT``, as firmware must, and expects fail bits 7 and 11.
After its register checks, with ``COMMIT`` set, it reads ``BIST_RESULT`` across each reset alone.

==========================================  ================================================================
step                                        expected
==========================================  ================================================================
``presetn`` low across five ``pclk`` edges  four reads back to back, the first set up after the third edge
                                            after ``presetn`` rises; each reads 0 or the whole result, and
                                            the last reads the result; ``COMMIT`` reads 0
``presetn`` low across one ``pclk`` edge    the same reads, the first of which samples the copies in the
                                            cycle after the only reset edge
``rst_n`` low until ``STATUS`` shows the    ``BIST_RESULT`` reads 0 and ``STATUS`` reads idle
core in reset, then released
==========================================  ================================================================

An APB reset restarts the synchronized copies of the result, which the core keeps, so a read gives 0 until the
copies hold the result again, and never a part of it. A core reset clears the result.

``test=mixed`` also sends a memory-test start while the unit holds the last block of a frame. The case
``intra_rows``, which it plays after ``mixed``, ends its frame with an intra block. The bench holds that header until
every earlier beat has left and then releases it as the start is set up, so that the start reaches the core just
after the header has closed the frame. The unit holds the block until its edge beat has been transferred, so the start
must complete with ``apb_pslverr`` and ``BIST_RESULT`` must read 0.

``test=bist`` ends by playing frame two of ``memory_test`` again, with its start beat offered against a ``BIST_START``
write while the unit is idle, no frame is open and ``COMMIT`` is clear. The beat is first valid at an offset of 6 to
14 ``clk`` edges, counted from the first edge of the write's setup phase, and each trial ends with a core reset. The
outcome at each offset is printed, and the bench requires the three groups below in this order, with a middle group
as long as the window that Where requests meet (interface) gives.

==========  ==========================================================================================
offsets     seen at the ports
==========  ==========================================================================================
6 to 9      beat accepted at its offset, the write completes with ``apb_pslverr`` and no test runs
10 and 11   beat accepted at its offset, the write completes normally and ``BIST_RESULT`` reads busy
12 to 14    ``res_ready`` low until the write has completed and ``BIST_RESULT`` has read busy
==========  ==========================================================================================

Offset 14 is then run through a whole test. The beat is accepted at edge 2,580, once the test is done, and must not be
accepted more than 100 cycles before the length of the run's first memory test (2,630 cycles from the write to the
first read that shows done). Offset 11 is run through a whole test last. ``STATUS`` must show the unit idle, the frame
open and BIST done, and snapshot word 27 must read 0. Firmware then writes the snapshot and the segments and sets
``COMMIT`` as in its sequence, and the frame must be decided as the model expects. A scratch fault in the intake that
lets the memory test clear the held header fails the step with ``read of 008 after BIST with a frame start held:
expected 00000013, actual 00000012``, followed by the intake's own assertion.

Commit and requests across resets
---------------------------------

Three steps check the handshakes of the APB registers where a reset or a memory-test start meets a commit or a
request to the core.

======================  ============================================================  ================================
run                     stimulus                                                      expected
======================  ============================================================  ================================
``test=bist``,          a memory-test start with ``COMMIT`` set and the unit idle      ``apb_pslverr``; after a whole
``test=registers``      (in ``test=bist`` the next frame's start is held meanwhile)    test's length ``BIST_RESULT``,
                                                                                       ``STATUS``, ``COMMIT`` and the
                                                                                       snapshot read as before; the
                                                                                       frame is decided correctly
``test=reset_apb``      ``ramp_frames``, ``presetn`` low for six ``pclk`` cycles      ``COMMIT`` reads 1 after frame
                        about 1,000 cycles into frame one's rebuild, then frame       one's rebuild, frame two's start
                        two's settings and ``COMMIT`` written before the rebuild      clears it, and both frames'
                        ends                                                          beats match the model's
``test=reset_core``     a BIST start, and a write of snapshot slice 7 after slices 0   an outcome that the interface
                        to 6 have been staged, each meeting a core reset of 3 to 12    allows, see below
                        cycles at every offset from 0 to 18
======================  ============================================================  ================================

Writes of ``BIST_START`` that leave bit 0 clear complete without an error while ``COMMIT`` is set.

The case ``ramp_frames`` plays the superblock of ``ramp`` as two frames. Frame two's settings (steps 100 and 120,
``rdmult`` 9000 in every segment) make three of its four blocks choose B where frame one chose A, and the rate and
distortion of every block and the edge beat differ from frame one's, so a frame two that kept frame one's active
settings fails at its first beat. The snapshot stays as it is, because an access to it in frame one's rebuild would
wait for the end of the rebuild.

In ``test=reset_core`` the offset counts ``clk`` edges from the last edge before the setup phase begins, and
``rst_n`` falls just before edge offset, so edge offset is the first at which it is low. After each access the bench
waits until ``STATUS`` shows the core out of reset and reads back what firmware can see. For a BIST start these are
``BIST_RESULT``, which must read 0 after a further 100 cycles, ``STATUS``, which must read idle, and slice 0 of the
snapshot words from word 0 up. A memory test that started before the reset has cleared a run of words from word 0,
and the first word after the run must read as written. For a snapshot write all eight slices of word 27 must read
either as before or as the whole new word. The outcome at each offset must be one of three: ``apb_pslverr`` with no
effect, ``apb_pslverr`` with the whole effect, or a normal completion with the whole effect. Along the offsets they
must come in that order, and the middle one must span less than a ``pclk`` period. For the BIST start the offsets
must also match the worked case of the interface (Where requests meet). The run gave:

=========  ========================================================  ====================================
offset     BIST start                                                snapshot write
=========  ========================================================  ====================================
0 to 9     ``apb_pslverr``, no effect                                ``apb_pslverr``, no effect
10, 11     ``apb_pslverr``, no effect                                ``apb_pslverr``, word written
12 to 15   ``apb_pslverr``, snapshot words 0 to offset - 12 cleared  ``apb_pslverr``, word written
16 to 18   completes, snapshot words 0 to offset - 12 cleared        completes, word written
=========  ========================================================  ====================================

The snapshot write takes effect from two offsets earlier than the BIST start, and both complete normally from the
same offset, so the late window of the write is two offsets longer. No access had a partial effect, and none was
performed after the reset. The trials run at one phase of ``pclk`` against ``clk``, and they do not reach
an answer that the core side gives in the cycle in which it sees its reset: with the register block's rule for that
case taken out in a scratch copy, every outcome in the table stays the same. That case is not checked.

Three faults planted in a scratch copy of the register block show what the two steps catch, and the steps as they
were before passed all three. With the copy of the shadows skipped at a frame start whose previous clear found the
commit withdrawn by an APB reset, ``test=reset_apb`` fails at beat 5, frame two's first decision, which carries frame
one's rate. With the core acknowledge kept through a core reset, ``test=reset_core`` hangs at the first snapshot read
after the BIST start at offset 9. With a third stage in the request synchronizer, the BIST start at offset 12 has no
effect and ``test=reset_core`` fails there.

Contexts of intra blocks
------------------------

An intra block leaves its skip flag, transform size and edge flags in the above and left contexts of the columns and
rows that it covers. ``intra_rows`` holds 64 8x8 blocks and 32 16x8 blocks, 40% of them intra, so that an intra block
8 high starts at every row of the superblock, and the inter blocks after it read what it left. A context written to
a row next to the block's own, or missing from one of its rows, changes the rate of a later decision.

Register fields and test mode
-----------------------------

``test=registers`` first writes the three registers of every segment in address order and reads them back. It then
writes ``SEG_STEP`` and ``SEG_RD`` of every segment again and reads all three back, so that a write to one field that
also lands in ``SEG_MUL`` is seen even where the ``SEG_MUL`` write came later.

Its last step checks the resets of test mode, in which each reset pin drives its domain's reset without the
synchronizer. ``scan_en`` stays low, so the unit keeps its functional clocks.

=====================================  ==============================================================
step                                   expected
=====================================  ==============================================================
``test_mode`` high, ``rst_n`` high     ``STATUS`` reads idle, ``ID`` reads its value
``rst_n`` low                          ``res_ready`` low at the first ``clk`` edge, then ``STATUS``
                                       shows the core in reset
``rst_n`` high                         ``STATUS`` shows the core out of reset and idle
``test_mode`` low                      ``STATUS`` reads idle
=====================================  ==============================================================

The bench's assertions on the timing of ``res_ready``, ``dec_valid`` and ``apb_pready`` around a reset follow the
three-stage synchronizers, so they are disabled while ``test_mode`` is high.

Bench time
----------

Sign-off asks that the bench runs together take less than 40 s. The time is the design's own: the simulator spends
it in the RTL, and the bench's checks, which compare whole beats as they arrive, add little. Every run first writes
the segment settings and 28 snapshot words (254 APB operations, 5,950 ``clk`` cycles), and every frame start waits
for the drain of the previous frame and then for the table rebuild (7,033 cycles). A superblock then takes about
4,096 cycles at the lane bound, and the unit holds about two and a half superblocks of work after the last beat is
taken. In the runs that play two cases, the next case's first group of writes goes out once the current case's last
beats are released and ``COMMIT`` reads 0, as firmware writes the next frame's settings during a frame, so only its
rebuild remains between the cases.

====================================  =================  ==========
run                                   ``clk`` cycles     time (s)
====================================  =================  ==========
``test=workload``                     43,708             3.4
``test=mixed``                        57,568             4.1
``test=small``                        47,918             3.4
``test=sizes``                        112,788            5.7
``test=segments``                     42,668             2.5
``test=frames``                       72,548             3.9
``test=backpressure``                 22,598             1.5
``test=reset_core``                   70,855             3.6
``test=reset_apb``                    55,788             2.6
``test=bist``                         71,538             3.9
``test=bist_fault``                   23,805             1.1
``test=registers``                    17,685             1.1
total                                 639,467            36.7
====================================  =================  ==========

The times are the simulator's wall time of each run in the bench check of ``runs/026``, taken while a whole
sign-off run and two mutant runs shared the machine. The times vary
with the load by up to about 40%, so the bench keeps each added step short. The workload's steady window
covers six superblocks after the first (19,101 to 43,582 ns), as the specification asks.

Mutants
-------

The sign-off mutant runs of ``runs/007`` and ``runs/008`` leave one control survivor: ``in_valid`` taken as 0 in the
expression of ``control_take`` in pipe B's quantizer (``u_quant_b``). With the mutant, the quantizer never loads the
kind and payload registers of a control item, and it never sets ``control_busy_q``.

No port can show it. The intake passes pipe B only inter block headers and superblock ends, and a superblock end is
not a control item, so every control item that reaches ``u_quant_b`` is a block start followed by that block's
coefficient beats. The previous control item has therefore always left the output register when the next one
arrives, and ``control_busy_q`` never holds one back. The kind and payload registers that the mutant leaves unloaded
feed only the stream of candidate B results in decision control, which reads neither field. Only the stream-order
assertions of decision control look at them, and the mutant runs leave assertions out.

To reach it from the ports, the mutant was patched into a scratch copy of the RTL (before the quantizer's stages
were split) and all twelve bench runs were repeated, among them back-to-back 8x8 blocks at the highest block rate
(``test=small``), stalls on the decision port (``test=backpressure``), resets in mid-traffic (``test=reset_core``) and the
power-virus workload. The port traces of every run were identical cycle by cycle to those of the unmutated design.
The control logic around ``control_take`` has not changed since. The survivor stays listed as an open item, and
neither the design nor the draw is changed to remove it.

The second draw of the release run (``--seed 2``) left three survivors in memory-test logic: the all-ones compare of
the snapshot's comparator (``&mem_rdata`` taken as 1), the compare register of lane 3's table held in reset, and the
reset of the synchronizer that carries fail bit 11 to ``pclk``. The planted faults of ``test=registers`` expose the
first two. The third changes the copy only in the ``pclk`` cycle after the first reset edge of an APB reset. With
a reset that spans one edge, that cycle falls after the release, where the read set up after the third edge samples
it. In a mutants-only run with seed 2 all three were caught by ``test=registers``, and
the draw scored 100% (30 of 30, one more proved equivalent) and 100% of the control mutants (20 of 20).
A mutants-only run of the default draw with the same bench caught 30 of 30 and 19 of 20 control mutants, the
one left being the quantizer survivor above.

The third draw (``--seed 3``) of the release run left five survivors. The steps above catch three of them, and
the case ``chroma_heavy``, which ``test=small`` plays first, catches a fourth. In the mutants-only run with seed 3 of
``runs/026`` the draw scored 96.7% (29 of 30, two more proved equivalent) and 100% of the control mutants (20 of 20).
In the bench check of ``runs/026`` the default draw scored 100% (30 of 30) and 95% of the control mutants (19 of
20), the one left being the quantizer survivor above.

=======  =============================================================  ===============================================
mutant   change                                                         caught by
=======  =============================================================  ===============================================
0        the test-mode path of the core reset bypass held at 0          the test-mode resets of ``test=registers``
3        ``apb_paddr[2]`` taken as 1 in the ``SEG_MUL`` write decode    the second segment writes of ``test=registers``
21       pipe A's term of the unit's idle condition held at 1           none, see below
29       the commit condition of scan reorder A's luma ring inverted    ``chroma_heavy`` in ``test=small``
92       one bit of the lower end of the row span of intra contexts     ``intra_rows`` in ``test=mixed``
=======  =============================================================  ===============================================

With the commit condition of scan reorder A's luma ring inverted (mutant 29), the commit pointer follows the ring's
head one cycle behind while writes are queued, so it runs ahead of the writes that have reached the store. The
writes of one scan reorder leave in order through one queue, and at store bank C0 a write wins over the dispatch
read, so the store reads a luma word early only while the head of the queue is a chroma write held at bank C2 by
the chroma lanes' record fetches and the luma word waits behind it. That luma word is the control word after a
block's last V transform block. The early read changes the result only if the word that the control word will
replace decodes as a descriptor, which is the case for a descriptor left there on the ring's previous lap and for a
record word whose first token is ``ONE``.

``chroma_heavy`` sets up all three conditions. Its blocks mostly have a zero luma residual and noisy chroma, so the
chroma lanes keep bank C2 busy while the luma dispatch waits at the commit pointer, and the first superblock fills
the luma ring with descriptors of eob 0. In the second superblock the ring comes round, and a probe in a scratch
copy of the bench saw one early read (ring place 298, 20,174 cycles into the run) onto a descriptor of eob 0 left
there on the first lap. The mutant's dispatch takes it for a block, and the decision of the block with tag 52 fails
in ``test=small``::

   ERROR at 21096.500 ns, cycle 21097: case chroma_heavy: beat 53 mismatch, expected 0007ac1e49900348
   (tag 52 skip 0 tx 2 rate 124057 dist 491), actual 0001401d1e00034c (tag 52 skip 0 tx 3 rate 119264 dist 80)

The same probe, which counts only reads of a word whose write is still queued behind a chroma write, sees no early
read in the twelve runs without ``chroma_heavy``. The case is played first in its run because the place at which
the ring comes round depends on the ring pointers, which only a core reset clears.

With pipe A's term held at 1 (mutant 21), the idle condition differs only in a cycle in which pipe A is busy and
every other unit is idle. Pipe A alone receives superblock starts and intra headers. Each of these belongs to a
superblock whose residual buffer the intake holds until both pipes have taken the superblock end behind it. Pipe A
takes that end one cycle after the last control item at the earliest, and its release reaches the intake one cycle
later, which is the cycle in which the control item, two cycles after pipe A took it, leaves for the quantizer. A
control item that stays longer in pipe A waits either behind an inter block's columns, with decision control busy,
or for the quantizer, whose control item then moves on into the scan reorder in the same cycle in which the
quantizer becomes idle. Both handovers are registered, and the idle term of the receiving unit includes the
register that takes the item. The argument rests on these latencies and is no proof. A probe of that cycle in a
scratch copy of the bench counted none in the twelve runs and in ``chroma_heavy``.

The mutant is not equivalent, though. An intra header sent before any superblock start, which the stream rules of
the specification (Streams) exclude, holds no residual buffer, so the intake is idle two cycles after taking it
while pipe A still holds the header. A memory-test start whose request reaches the core in those two cycles is
accepted with the mutant and refused without it, and a sweep of the header's release against the start in a
scratch bench showed exactly that at two offsets. No bench step uses it, because the specification defines nothing
for such a header. Sign-off's proof, which allows any input, therefore cannot remove the mutant, and no stream that
keeps the rules was found that shows it. It stays listed as a survivor.

The fourth draw (``--seed 4``) of the release run of Release 1.2 scored 93.3% (28 of 30, one more proved
equivalent, two set aside by sign-off's rule and redrawn) and 90% of the control mutants (18 of 20, two more proved
equivalent). The current bench catches mutant 90. The other three cannot change any output, so no bench step can
catch them, and sign-off's equivalence proof of each ran out of its time limit, which leaves them survivors. In the
mutants-only run with seed 4 of ``runs/026`` the draw scored 93.3% (28 of 30, one more proved equivalent, two set
aside) and 95% of the control mutants (19 of 20, two more proved equivalent), with 5, 11 and 103 left. The
default draw in ``runs/026`` caught 30 of 30 and 19 of 20 control mutants, the one left being the quantizer
survivor above.

=======  ====================================================================  ===========================================
mutant   change                                                                caught by
=======  ====================================================================  ===========================================
5        decision control's ``factor_valid`` held at 1                         none, equivalent (see below)
11       the last-address update of a token-cost table wrapper ignores the     none, equivalent (see below)
         memory-test mode
90       the reset value of the first stage of the register block's            the BIST start met by a core reset of 3
         core-down synchronizer (``u_regs.u_sync_core_down``) inverted         cycles in ``test=reset_core``
103      bit 1 of pipe B's sequencer step count cleared on the last step       none, equivalent (see below)
=======  ====================================================================  ===========================================

With mutant 90 the core side leaves a core reset as if the APB side had already seen the core go down, so a reset
shorter than a ``pclk`` period is never seen there and the BIST start that it met is not refused. ``BIST_RESULT``
then reads busy (``00020000``) after the reset, where it must read 0.

Decision control passes each option's rate twice through its multiplier, once for each byte of ``rdmult``, and a
cost enters the comparison when the second stage's valid flag and its high-byte flag are both set. The high-byte
flag follows ``option_high`` two cycles later, and ``option_high`` is set only in the decide state, which clears it on
leaving. In the unmutated design the valid flag is therefore set in every cycle in which the high-byte flag is, and
holding ``factor_valid`` at 1 (mutant 5) changes nothing there. The two differ only after a core reset that the core
sees at exactly one ``clk`` edge of the decide state, because the reset clears the valid flags and not the option
flags behind them. One cost then enters the comparison while decision control is idle and loads ``best_valid``,
``best_option`` and ``best_cost``. The next block clears ``best_valid`` in every cycle of its walk, before its own
costs arrive, and the winner is read only in the drain state, so no output changes.

The wrapper of each lane's token-cost table keeps the last functional address for the reads of the memory exercise
(``CTRL`` bit 0). With mutant 11 it would also take an address while the memory test drives the macro. The table's
functional port is enabled only by the lane's context walk and by the rebuild's writes, and neither runs during a
memory test. A start is taken only with the unit idle and no rebuild busy, and a frame start's copy and rebuild
wait until the test is no longer busy, when the test mode has been low in the wrapper for several cycles. The
register therefore holds the same address as in the unmutated design. Even if it differed, only the address of an
exercise read would move. An exercise read never writes, and its data is never taken, because the read data
register loads the macro's output only in the cycle after a functional read and the memory test's compare only in
the cycle after a test read. This is a change of a RAM's idle pins, which sign-off sets aside where its analysis
finishes, and on this design it did not.

Pipe B's sequencer counts the steps of each transform and holds the count on the last step, and mutant 103 clears
bit 1 of the held value. The last step is the one at which the count equals the transform's number of steps less
one. That is 0 or 1 in pipe B, whose transforms of 4 to 16 points take one or two steps, and 4 for the five steps
of a 32-point transform in pipe A. Bit 1 is 0 in each case, so the mutated multiplexer gives the unmutated value in
every state.

To check the three arguments at the ports, the twelve bench runs were repeated on sign-off's mutated design of the
seed-4 draw, once with no mutant and once with each of the three, with a scratch copy of the bench that folds every
output into a signature at each edge of its clock. The signatures of each run were identical for all four. Probes
in a scratch copy of the RTL found, in all twelve runs, no cycle in which a table's functional port was enabled in
test mode, in which the high-byte flag was set without the valid flag, or in which a sequencer's count had bit 1
set on a last step.

The fifth draw (``--seed 5``) of the release run of Release 1.3 (``runs/025``, on the bench before the frame start
offered against a memory-test start was added) scored 86.7% (26 of 30) and 80% of the control mutants (16 of 20). It
left eight survivors, which ``runs/025`` lists. Mutant 97 is mutant 11 of the fourth draw in lane 1's table wrapper
and cannot change an output for the reason given above. The other seven have not been analysed, and no step of the
bench catches them yet.
