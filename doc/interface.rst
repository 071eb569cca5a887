hubli-tsd interface
===================

This document gives what is seen at the ports and in the registers of ``hubli_tsd``. The bit layouts of the stream beats, the computation behind each decision and the reset rules are in the specification.

Ports
-----

=================  =====  =====  =======  ======================================================================================================
port               dir    bits   clock    description
=================  =====  =====  =======  ======================================================================================================
``clk``            in     1      -        core clock, 1.0 GHz
``rst_n``          in     1      async    core reset, active low
``pclk``           in     1      -        APB clock, 100 MHz, asynchronous to ``clk``
``presetn``        in     1      async    APB reset, active low
``res_valid``      in     1      clk      residual beat valid
``res_ready``      out    1      clk      residual beat accepted when high with ``res_valid``
``res_header``     in     1      clk      the beat is a header beat
``res_data``       in     128    clk      beat contents
``dec_valid``      out    1      clk      decision or edge beat valid
``dec_ready``      in     1      clk      beat accepted when high with ``dec_valid``
``dec_data``       out    64     clk      beat contents
``apb_psel``       in     1      pclk     APB4 select
``apb_penable``    in     1      pclk     APB4 enable
``apb_pwrite``     in     1      pclk     APB4 write
``apb_paddr``      in     12     pclk     byte address; bits [1:0] are ignored
``apb_pwdata``     in     32     pclk     write data
``apb_pstrb``      in     4      pclk     byte strobes of a write
``apb_pprot``      in     3      pclk     ignored
``apb_prdata``     out    32     pclk     read data
``apb_pready``     out    1      pclk     access completes
``apb_pslverr``    out    1      pclk     access completes with an error; it had no effect, except as Where requests meet gives for a core reset
``test_mode``      in     1      -        0 in operation; 1 in scan shift
``scan_en``        in     1      -        scan shift enable
``scan_in``        in     16     -        chain inputs, 15 ``clk`` chains then the ``pclk`` chain at bit 15
``scan_out``       out    16     -        chain outputs
=================  =====  =====  =======  ======================================================================================================

In operation ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is ignored.

Stream handshakes
-----------------

Both streams follow the usual valid/ready rules. A beat is transferred on a rising ``clk`` edge at which valid and ready are high. Once ``dec_valid`` is high, it and ``dec_data`` stay unchanged until the beat is transferred, whatever ``dec_ready`` does, so the entropy coder may hold ``dec_ready`` low for any time. The unit then stops taking residuals when its buffers fill, and loses nothing. ``res_valid`` may be raised with or without ``res_ready``, and ``res_ready`` may fall without a transfer.

``res_ready`` is low while the unit holds a frame start (see below), while BIST runs (apart from its first cycles, see Where requests meet), while both residual buffers are in use, while later stages are full (for example with ``dec_ready`` held low), and in reset.

APB registers
-------------

All registers are 32 bits. Local registers complete without wait states. Accesses to the snapshot and the BIST start cross to ``clk`` and complete after a few ``clk`` and ``pclk`` cycles. ``apb_pstrb`` selects the bytes written of every writable register. Reads of reserved bits and unmapped addresses return 0. Writes to them and to ``ID``, ``STATUS`` and ``BIST_RESULT`` are ignored, without an error.

========  ==================  ====  =====================================================================
address   name                type  fields
========  ==================  ====  =====================================================================
0x000     ``ID``              RO    [31:0] 0x7453_0001
0x004     ``CTRL``            RW    [0] memory exercise
0x008     ``STATUS``          RO    [0] core idle, [1] frame open, [2] rebuild busy, [3] BIST busy, [4] BIST done, [5] core in reset
0x00C     ``BIST_START``      WO    write 1 to [0] to start the memory test. While ``COMMIT`` is set such a write completes with ``apb_pslverr`` and has no effect. A write that does not set bit 0 starts nothing and completes normally.
0x010     ``BIST_RESULT``     RO    [13:0] fail bit of each macro, [16] done, [17] busy
0x014     ``COMMIT``          RW1S  [0] settings committed: writing 1 sets it, writing 0 has no effect, the end of the frame start's rebuild clears it
0x100     ``SEG_STEP[s]``     RW    at 0x100 + 16s: [15:0] ``dc_step``, [31:16] ``ac_step``
0x104     ``SEG_MUL[s]``      RW    at 0x104 + 16s: [15:0] ``dc_mul``, [31:16] ``ac_mul``
0x108     ``SEG_RD[s]``       RW    at 0x108 + 16s: [15:0] ``rdmult``, [17:16] ``seg_max_tx``, [19:18] skip mode
0x800     ``SNAPSHOT``        RW    word w, bits [32j+31:32j], at 0x800 + 32w + 4j, for w = 0 to 63 and j = 0 to 7
========  ==================  ====  =====================================================================

``STATUS`` bit 0 reads 1 when there is no block, no output beat and no table rebuild in the unit. A frame start that waits for the drain or for ``COMMIT`` does not count. ``STATUS`` and ``BIST_RESULT`` are copies of core state taken through synchronizers. They lag the core by a few cycles and are readable in every state. BIST done and the fail bits are stable while done is 1.

The segment registers are shadows. A frame start waits for ``COMMIT`` bit 0, copies all eight segments to the active settings, rebuilds the cost tables from the snapshot and clears the bit when the rebuild ends. While the bit reads 1, writes to the segment registers and to ``SNAPSHOT`` complete with ``apb_pslverr`` and no effect. Values accepted after the bit reads 0 apply from the next frame start.

A write to ``SNAPSHOT`` slice j of word w goes to a 256-bit staging register. The write of slice 7 then writes the whole staging register to word w. To write a word, firmware writes slices 0 to 7 in that order. A read of any slice reads word w from the macro and returns slice j.

Where requests meet
-------------------

No request raised before a core reset is performed after it. A snapshot access or BIST start in flight when ``rst_n`` is asserted completes with ``apb_pslverr`` and has no effect, unless the ``clk`` side had already performed it, in which case it completes normally, and a snapshot write has written its word. The exception is an access that the ``clk`` side performs within the last few ``clk`` cycles before the core reset takes effect. It can complete with ``apb_pslverr`` although it took effect, because the reset clears its acknowledge before ``pclk`` samples it. For example, with ``clk`` at 1.0 ns and ``pclk`` at 10 ns, and the offset counted in ``clk`` edges from the last edge before the setup phase to the first edge at which ``rst_n`` is low, a write of 1 to ``BIST_START`` completes with ``apb_pslverr`` and no effect at offsets 0 to 11, with ``apb_pslverr`` after the memory test has cleared snapshot words 0 to offset - 12 at offsets 12 to 15, and normally from offset 16.

====================================================  =================================================================================
case                                                  outcome
====================================================  =================================================================================
snapshot access while the tables are being rebuilt    waits (``apb_pready`` low) until the rebuild has finished, then completes, except a write with ``COMMIT`` set
snapshot access while BIST runs                       completes with ``apb_pslverr`` and no effect
snapshot access while the core is in reset            completes with ``apb_pslverr`` and no effect
core reset during a snapshot access                   completes normally if the ``clk`` side performed it before the reset, otherwise with ``apb_pslverr`` and no effect (see above)
BIST start, unit idle, no frame open, BIST not busy   accepted when ``COMMIT`` is clear; ``res_ready`` then stays low until BIST is done, apart from a frame start taken just after the start (see below)
BIST start with ``COMMIT`` set                        completes with ``apb_pslverr`` and no effect
BIST start otherwise, or with the core in reset       completes with ``apb_pslverr`` and no effect; traffic is not disturbed
core reset during a BIST start                        as for a snapshot access
residual beats while BIST runs                        not accepted until BIST is done, apart from a frame start taken just after the start (see below)
segment or snapshot write with ``COMMIT`` set         completes with ``apb_pslverr`` at once and no effect, also during a rebuild; the frame start copies the committed values
segment write with ``COMMIT`` clear                   stored in the shadow; takes effect at the frame start after the next commit
``COMMIT`` write of 1 while it is set                 no effect
frame start while blocks are in the unit              held with ``res_ready`` low until every earlier decision and edge beat has been transferred
frame start with ``COMMIT`` clear                     held with ``res_ready`` low until firmware sets ``COMMIT``; then the copy and the rebuild run
frame start with the APB side in reset                held, since the APB reset clears ``COMMIT``
APB reset during a rebuild                            the rebuild ends with the settings already copied; a ``COMMIT`` written after the reset stays set until the next frame start copies it
core reset with ``COMMIT`` set                        ``COMMIT`` stays set; the first frame start after the reset takes it
APB reset during a snapshot or BIST access            the access is abandoned; a snapshot word or BIST start already performed on the ``clk`` side stands
decision beat with ``dec_ready`` low                  held unchanged; later blocks wait in the unit
two APB accesses                                      APB has one access at a time, so there is no conflict
====================================================  =================================================================================

The ``clk`` side takes a BIST start in one cycle, and ``res_ready`` still follows the state before the start in that cycle and the next. With no frame open, the only beat the upstream can send then is a frame start. A frame start accepted in those two cycles opens the frame and is held like any frame start with ``COMMIT`` clear. It stays in the unit, unchanged by the memory test, until firmware has written the snapshot and the segments and set ``COMMIT``, and the frame is then decided as usual. Meanwhile ``STATUS`` shows the frame open. A frame start accepted before the cycle in which the start is taken opens the frame first, so the BIST start completes with ``apb_pslverr``.

Reset of one domain alone
-------------------------

A core reset clears every block in the unit, the active segment settings, the left contexts, BIST state and the open frame. The APB registers keep their values. A snapshot access or BIST start in flight at the core reset completes as given in Where requests meet, and no request raised before the reset is performed after it. The first superblock start after the reset is a frame start. The first residual beat can be accepted in the first cycle in which ``res_ready`` is high after the reset, and the first APB access to a core resource that starts after ``STATUS`` shows the core out of reset completes normally.

An APB reset clears the shadows, ``CTRL``, ``COMMIT`` and the snapshot staging register. The core keeps its active settings and continues with the blocks it holds and with new ones. With ``CTRL`` cleared, the memory exercise bit is off in the core a few cycles later. The first APB access that starts after ``presetn`` has been high for four ``pclk`` edges completes normally.
