hubli-tsd specification
=======================

hubli-tsd chooses the transform size and the skip flag of every VP9 inter prediction block in one encoder core of the transcoding ASIC. It sits between motion compensation, which sends residuals, and the entropy coder, which receives decisions. Each of the eight encoder cores has one unit.

For each inter prediction block the unit transforms the residual at the largest allowed transform size (candidate A) and one size down (candidate B), quantizes both with the block's segment settings, estimates the rate of each candidate by walking its tokens in VP9 default scan order with context-dependent costs, and accumulates the transform-domain distortion. It then compares candidate A, candidate B and skip by rate-distortion cost and sends one 64-bit decision per block, in header order.

The unit is one hardened block, ``hubli_tsd``, in ASAP7 with single-port SRAM macros: eight shared ones and one table for each rate lane, 12 in all at the built setting of four lanes (14 at six). It is implemented flat. The core clock ``clk`` runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) and the APB clock ``pclk`` at 100 MHz, asynchronous to ``clk``.

The bit-exact reference model in ``model/`` implements every rule of this document that is visible at the ports. Where this document and the model disagree, the document is right and the model has a fault.

Notation
--------

``Round2(x, n)`` is ``(x + 2^(n-1)) >> n`` for n > 0 and ``x`` for n = 0, with an arithmetic shift. ``Clip(x, lo, hi)`` limits x to the range. Bit fields are written ``[msb:lsb]``. A transform size is coded as ``t`` = 0, 1, 2, 3 for 4x4, 8x8, 16x16 and 32x32, and ``N = 4 << t``.

Operation
---------

Streams
~~~~~~~

Residuals arrive on the 128-bit residual stream. A beat is transferred on a rising ``clk`` edge at which ``res_valid`` and ``res_ready`` are both high. A beat with ``res_header`` high is a header beat, otherwise a residual beat. The stream is organized by superblock (64x64 luma samples):

1. one superblock start beat,
2. then, for each prediction block of the superblock in VP9 coding order, a block header beat, followed, for an inter block, by its residual beats.

A block is either inter (residual follows, a decision is returned) or intra. Intra blocks are coded by another unit. Their header carries only the context information that the following blocks need, and no residual or decision follows. Prediction blocks must tile the superblock in VP9 partition order, and frames must be a whole number of superblocks wide and high. The unit does not check either rule.

Decisions leave on the 64-bit decision stream, transferred on a rising ``clk`` edge at which ``dec_valid`` and ``dec_ready`` are both high. There is one decision beat for each inter block, in header order, and after the last block of each superblock one edge beat, which carries the nonzero flags, skip flags and transform sizes along the superblock's bottom edge. Integration stores the edge beat for each superblock column and returns its fields in the start beat of the superblock below.

Superblock start beat
~~~~~~~~~~~~~~~~~~~~~

===========  ===================  ===============================================================
bits         name                 meaning
===========  ===================  ===============================================================
[1:0]        kind                 2
[2]          first_of_frame       first superblock of a frame
[3]          first_of_row         first superblock of a row (no left neighbour)
[4]          top_row              superblock in the top row of the frame (no above neighbour)
[63:5]       reserved             0
[79:64]      above_nz_y           nonzero flag of the 4x4 luma column above, bit i for column i
[87:80]      above_nz_u           the same for the 8 columns of 4x4 U blocks
[95:88]      above_nz_v           the same for V
[103:96]     above_skip           skip flag of the block above each 8x8 column
[119:104]    above_tx             transform size above each 8x8 column, 2 bits each, column i at [105+2i:104+2i]
[127:120]    reserved             0
===========  ===================  ===============================================================

In the top row of a frame the context fields must be zero.

Block header beat
~~~~~~~~~~~~~~~~~

===========  ===================  ===============================================================
bits         name                 meaning
===========  ===================  ===============================================================
[1:0]        kind                 0 inter, 1 intra
[2]          last_of_sb           last block of the superblock
[3]          last_of_frame        last block of the frame
[7:4]        bsize                block size, see below
[10:8]       x8                   horizontal position in the superblock, in 8x8 units
[13:11]      y8                   vertical position in the superblock, in 8x8 units
[16:14]      segment              segment number, 0 to 7
[18:17]      max_tx               largest transform size allowed by the frame's transform mode. Frames must be coded with TX_MODE_SELECT, and max_tx must be 3. A smaller value is processed by the same rules, but the rate then counts a transform-size flag that such a frame does not code. The test cases use it to reach every candidate size.
[31:19]      reserved             0
[47:32]      tag                  returned in the decision
===========  ===================  ===============================================================

An intra block header adds these fields. They are ignored in an inter block header. Bits of the edge flags beyond the block's width or height are ignored.

===========  ===================  ===============================================================
bits         name                 meaning
===========  ===================  ===============================================================
[48]         skip                 the intra block's skip flag
[50:49]      tx                   the intra block's transform size
[67:52]      bottom_nz_y          nonzero flags along the block's bottom edge, bit i for its 4x4 luma column i
[75:68]      bottom_nz_u          the same for U
[83:76]      bottom_nz_v          the same for V
[99:84]      right_nz_y           nonzero flags along the block's right edge, bit i for its 4x4 luma row i
[107:100]    right_nz_u           the same for U
[115:108]    right_nz_v           the same for V
===========  ===================  ===============================================================

Block sizes (width x height in luma samples):

=======  ======  ========  ============  ==============
bsize    size    ``bmax``  ``uvmax``     8x8 areas
=======  ======  ========  ============  ==============
0        8x8     1         0             1
1        8x16    1         0             2
2        16x8    1         0             2
3        16x16   2         1             4
4        16x32   2         1             8
5        32x16   2         1             8
6        32x32   3         2             16
7        32x64   3         2             32
8        64x32   3         2             32
9        64x64   3         3             64
=======  ======  ========  ============  ==============

``bmax`` is the largest square transform that fits the block and ``uvmax`` the largest that fits its chroma block (half the width and height). Codes 10 to 15 are not allowed.

Transform sizes of a block
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``m = max(max_tx, 1)`` and ``s = max(seg_max_tx, 1)`` from the block's segment:

- ``tx_code = min(m, bmax)``, the largest size that the bitstream can signal for the block (``bmax`` with max_tx = 3),
- candidate A uses luma size ``tA = min(tx_code, s)`` and candidate B ``tB = tA - 1``,
- each candidate's chroma size is ``min(t, uvmax)``.

So ``tA`` is 1 to 3 and pipe A handles 4 to 32 points, while ``tB`` is 0 to 2 and pipe B handles 4 to 16 points.

Residual beats
~~~~~~~~~~~~~~

An inter block's residual follows its header as 8 beats for each 8x8 luma area of the block, areas in raster order within the block. Each area covers 64 luma samples and the 4x4 U and 4x4 V samples at the same place. A beat holds 12 signed 9-bit samples, sample ``s`` at ``[9s+8:9s]``, with ``[127:108]`` zero. Samples are residuals in the range -255 to 255.

Beat ``2k`` and beat ``2k+1`` of an area (k = 0 to 3) carry the area's luma 4x4 tile ``k``, whose top-left sample is at row ``4*(k>>1)``, column ``4*(k&1)`` of the area:

- beat 2k: samples 0 to 3 are tile row 0 (columns 0 to 3), samples 4 to 7 tile row 1, samples 8 to 11 are chroma row A of word k,
- beat 2k+1: samples 0 to 3 are tile row 2, samples 4 to 7 tile row 3, samples 8 to 11 are chroma row B of word k.

Chroma rows: for k = 0, U rows 0 and 1 of the area; for k = 1, U rows 2 and 3; for k = 2, V rows 0 and 1; for k = 3, V rows 2 and 3. Each chroma row is 4 samples, column 0 first.

Decision and edge beats
~~~~~~~~~~~~~~~~~~~~~~~

Decision beat:

===========  ==========  ============================================================
bits         name        meaning
===========  ==========  ============================================================
[0]          kind        0
[1]          skip        1 when the block is coded as skip
[3:2]        tx          chosen luma transform size (``tx_code`` for skip)
[19:4]       tag         the block header's tag
[41:20]      rate        rate of the chosen option, in 1/8 bit, saturated at 2^22-1
[63:42]      dist        distortion of the chosen option, saturated at 2^22-1
===========  ==========  ============================================================

Edge beat, after the last decision of each superblock (and after an intra last block):

===========  ==========  ============================================================
bits         name        meaning
===========  ==========  ============================================================
[0]          kind        1
[16:1]       nz_y        nonzero flags along the superblock's bottom edge, one per 4x4 luma column
[24:17]      nz_u        the same for the 8 U columns
[32:25]      nz_v        the same for V
[40:33]      skip        skip flag stored for each 8x8 column along the bottom edge
[56:41]      tx          transform size stored for each 8x8 column, 2 bits each, column i at [42+2i:41+2i]
[63:57]      reserved    0
===========  ==========  ============================================================

Transform
---------

The forward transform is a separable two-dimensional DCT: a row pass over every row of the transform block, then a column pass over every column of the row pass's result. Both passes use the same one-dimensional transform ``dct``, an unnormalized DCT-II built recursively from the VP9 constants ``cospi_k = round(16384 * cos(k * pi / 64))`` (the cos64 values of the VP9 Bitstream and Decoding Process Specification, section on the inverse DCT process).

``dct`` of a vector ``x`` of length ``L`` (a power of two):

- for ``L = 1`` it returns ``x``,
- otherwise, with ``M = L/2``:

  - ``s[n] = x[n] + x[L-1-n]`` and ``d[n] = x[n] - x[L-1-n]`` for n = 0 to M-1,
  - ``E = dct(s)``,
  - ``y[n] = Round2(d[n] * cospi_(16*(2n+1)/M), 13)``,
  - ``Y = dct(y)``,
  - ``C[0] = Y[0] >> 1`` (arithmetic shift) and ``C[k] = Y[k] - C[k-1]`` for k = 1 to M-1,
  - the result is ``X[2k] = E[k]`` and ``X[2k+1] = C[k]``.

``E`` is the DCT-II of the sums and ``C`` the DCT-IV of the differences, computed as a DCT-II of the pre-rotated differences followed by a running difference. The pass result then scales the DC term: ``P[0] = Round2(X[0] * cospi_16, 14)`` and ``P[k] = X[k]`` for k > 0.

The two passes of an N x N block with residual ``r[row][col]``:

1. row pass: ``R[row] = Clip(Round2(P(r[row] << 6), a_t + 2), -32768, 32767)`` for every row, where ``P(v)`` is the pass result above,
2. column pass: ``F[.][col] = Clip(Round2(P(R[.][col] << 2), b_t + 4), -32768, 32767)`` for every column,

with shifts ``(a_t, b_t)`` of (0, 0), (0, 1), (1, 1), (2, 2) for t = 0 to 3.

Each pass carries four fraction bits through ``dct``, and the row pass keeps two of them in ``R``. The odd half of ``dct`` passes each product's rounding error into every later odd coefficient through the running difference, and with whole numbers that error grows along the coefficient index (up to about 12 at k = 25 at 32 points). ``R`` stays within +-23,170, so the two fraction bits fit the 16-bit word of the transpose buffer. With them, the model's tests hold ``F`` at every size within 2 of the same recursion evaluated in floating point with the same constants and of an exact DCT-II at the same scale, on 200 random blocks within +-255. Edge blocks (ramps, a checkerboard, alternating rows and columns, constants and corner impulses) also stay within 2 of the recursion, but at 16 and 32 points they differ from the exact DCT-II by up to 3.2, which comes from the 14-bit constants, whose rounding the running difference also accumulates. The coefficient ``F[i][j]`` at row i, column j is then about 8 times the orthonormal DCT coefficient for N up to 16 and 4 times for N = 32, as in the VP9 reference encoder.

Luma transform blocks of a candidate tile the block in raster order, then the U blocks, then the V blocks, each plane in raster order. This is also the coding order of the candidate's transform blocks.

Quantization, tokens and distortion
-----------------------------------

Each segment has a DC and an AC step (``dc_step``, ``ac_step``), their reciprocals (``dc_mul``, ``ac_mul``, which firmware sets to ``floor(65536 / step)``), a rate multiplier ``rdmult``, a largest transform size ``seg_max_tx`` and a skip mode. The coefficient at row 0, column 0 of a transform block uses the DC values and every other coefficient the AC values. With ``w = 1`` for t = 3 and ``w = 0`` otherwise, each coefficient ``c`` gives:

- ``a = |c|``,
- ``q = Min(((a * mul << w) + 32768) >> 16, 65535)``,
- ``dq = (q * step) >> w``,
- ``e = a - dq``,
- squared error ``e^2 << 2w`` and energy ``a^2 << 2w``.

The token of ``q`` and its extra bits are:

========  ==========  ============  ===========
token     value       q             extra bits
========  ==========  ============  ===========
ZERO      0           0             0
ONE       1           1             0
TWO       2           2             0
THREE     3           3             0
FOUR      4           4             0
CAT1      5           5 to 6        1
CAT2      6           7 to 10       2
CAT3      7           11 to 18      3
CAT4      8           19 to 34      4
CAT5      9           35 to 66      5
CAT6      10          67 and up     14
========  ==========  ============  ===========

The context-free cost of a coefficient is 8 times its extra bits, plus 8 for the sign when q is not zero. For each candidate the unit sums, over all transform blocks of all three planes, the context-free cost ``CF``, the squared error ``SE`` and, for candidate A only, the energy ``EN``. The candidate's distortion is ``D = Min(SE >> 6, 2^32 - 1)`` and the skip distortion is ``DS = Min(EN >> 6, 2^32 - 1)``.

The end of block ``eob`` of a transform block is one more than the largest scan position whose token is not ZERO, or 0 when every token is ZERO.

Token costs
-----------

Cost unit
~~~~~~~~~

Costs are in 1/8 bit. A binary decision coded with probability ``p`` (1 to 255, the probability of value 0 in 1/256, with 0 read as 1) costs ``C0(p) = round(8 * (8 - log2(p)))`` for value 0 and ``C1(p) = C0(256 - p)`` for value 1. Rounding is to nearest, and the model tabulates these values for p = 1 to 255.

Probability snapshot
~~~~~~~~~~~~~~~~~~~~

Firmware writes the frame's probabilities into the 64-word snapshot over APB. Each plane type (0 luma, 1 chroma) has 132 coefficient contexts: for each transform size t, three band-0 contexts and six contexts in each of bands 1 to 5. Context ``g = 132*plane + 33*t + j`` with ``j = c`` in band 0 and ``j = 3 + 6*(band-1) + c`` in bands 1 to 5. Every probability byte of the snapshot that reads 0 is taken as 1. Each context has the three node probabilities ``p0`` (more coefficients against end of block), ``p1`` (zero against nonzero) and ``p2`` (one against larger) of the VP9 token tree.

- Word ``g / 10``, bits ``[24*(g%10)+23 : 24*(g%10)]``, holds ``{p2, p1, p0}`` with p0 in the low byte, for g = 0 to 263 (words 0 to 26).
- Word 27 holds the skip and transform-size probabilities: ``[7:0]``, ``[15:8]``, ``[23:16]`` skip for contexts 0, 1, 2; ``[31:24]``, ``[39:32]`` the 8x8 transform-size probability for contexts 0 and 1; ``[47:40]``, ``[55:48]`` and ``[63:56]``, ``[71:64]`` the two 16x16 probabilities for contexts 0 and 1; ``[79:72]``, ``[87:80]``, ``[95:88]`` and ``[103:96]``, ``[111:104]``, ``[119:112]`` the three 32x32 probabilities for contexts 0 and 1.
- Words 28 to 63 are not read.

Token tree costs
~~~~~~~~~~~~~~~~

Nodes 3 to 10 of the VP9 coefficient token tree take their probabilities ``q[0..7]`` from ``p2`` through the VP9 Pareto table (VP9 Bitstream and Decoding Process Specification, the Pareto table and its interpolation). The cost of each token without the end-of-block node, ``T(token)``, for a context with probabilities p1, p2 and q:

=========  ===========================================================
token      T
=========  ===========================================================
ZERO       C0(p1)
ONE        C1(p1) + C0(p2)
TWO        C1(p1) + C1(p2) + C0(q0) + C0(q1)
THREE      C1(p1) + C1(p2) + C0(q0) + C1(q1) + C0(q2)
FOUR       C1(p1) + C1(p2) + C0(q0) + C1(q1) + C1(q2)
CAT1       C1(p1) + C1(p2) + C1(q0) + C0(q3) + C0(q4)
CAT2       C1(p1) + C1(p2) + C1(q0) + C0(q3) + C1(q4)
CAT3       C1(p1) + C1(p2) + C1(q0) + C1(q3) + C0(q5) + C0(q6)
CAT4       C1(p1) + C1(p2) + C1(q0) + C1(q3) + C0(q5) + C1(q6)
CAT5       C1(p1) + C1(p2) + C1(q0) + C1(q3) + C1(q5) + C0(q7)
CAT6       C1(p1) + C1(p2) + C1(q0) + C1(q3) + C1(q5) + C1(q7)
=========  ===========================================================

The end-of-block node costs ``EOB = C0(p0)`` for an end of block and ``MORE = C1(p0)`` before a token.

Cost tables
~~~~~~~~~~~

Every rate lane has a 128-bit table of 132 words for its plane type, built from the snapshot at each frame start. For transform size t the words are at ``33*t`` to ``33*t + 32``:

- Band 0, words ``33*t + w`` for w = 0 to 2. A band-0 token index is ``u = 0`` for an end of block and ``u = 1 + token`` otherwise. Word w holds the costs of ``u = 4w`` to ``4w+3`` at the three band-0 contexts: the cost of (u, c) is at bits ``[10*i+9 : 10*i]`` with ``i = 3*(u - 4w) + c``. The cost of u = 0 is ``EOB``, and of u > 0 is ``MORE + T(u-1)``, both at context c. Bits [127:120] are zero.
- Bands 1 to 5, word ``33*t + 3 + 6*(band-1) + c``: ``[6:0]`` EOB, ``[13:7]`` MORE, and ``T(token)`` at ``[10*token+23 : 10*token+14]`` for the 11 tokens. Bits [127:124] are zero.

All costs fit their fields without saturation.

Rate of a transform block
-------------------------

The tokens of a transform block are walked in VP9 default scan order (VP9 Bitstream and Decoding Process Specification, the default scan tables), from scan position 0 to ``L - 1``, with ``L = N*N`` when ``eob = N*N`` and ``L = eob + 1`` otherwise.

- Position 0 gives the three band-0 costs ``B0[c]`` at word ``33t + u/4`` with ``u = 0`` when eob is 0 and ``u = 1 + token`` otherwise.
- Every position i from 1 to L-1 has the band of i (VP9 coefficient band tables) and a context ``ctx = (1 + E[a] + E[b]) >> 1``, where E is the energy class of the token at a neighbouring position. For a position at row r and column c, the neighbours are the positions above and to the left when r > 0 and c > 0, the left one twice when r = 0, and the one above twice when c = 0. Its cost is the word's EOB when i = eob, else ``T(token)`` plus MORE unless the token at position i-1 is ZERO.

The neighbours of every position come earlier in the default scan, and every default scan visits the positions of each row in increasing column order and of each column in increasing row order. A lane therefore keeps the energy class of the last position coded in each row and in each column (64 entries of 3 bits at 32x32), and these are exactly the neighbours' classes. ``model/test_tables.py`` checks this property for all four scans.

The result of a transform block is ``B0[0..2]``, the sum ``REST`` of the costs of positions 1 to L-1, and the nonzero flag ``nz = (eob > 0)``.

Contexts and decision
---------------------

Context state
~~~~~~~~~~~~~

Decision control keeps, for the current superblock, the above contexts (nonzero flags of the 16 luma and 8 + 8 chroma 4x4 columns, skip flag and transform size of the 8 8x8 columns) and the left contexts (the same for the 16 luma and 8 + 8 chroma 4x4 rows and the 8 8x8 rows). A superblock start beat loads the above contexts from its fields. The left contexts carry over from the previous superblock in the row, and are cleared by a start beat with first_of_row. A core reset also clears the left contexts. Above contexts are available unless the block is at y8 = 0 in a top_row superblock. Left contexts are available unless the block is at x8 = 0 in a first_of_row superblock. Unavailable flags read as 0.

After each block the contexts over its span are updated in header order:

- an intra block writes its bottom and right nonzero flags, its skip flag and its transform size,
- an inter block coded as A or B writes the chosen candidate's nonzero flags (the bottom and right edges of its transform blocks in the candidate's local context, see below), a skip flag and the chosen size,
- an inter block coded as skip writes zero nonzero flags, skip 1 and ``tx_code``.

The skip flag that a block coded as A or B writes is 1 when every transform block of the chosen candidate, in all three planes, has eob 0, and 0 otherwise, as VP9 stores such a block (VP9 Bitstream and Decoding Process Specification, decode_block). The transform-size context of a later block therefore takes ``bmax`` for such a neighbour. The skip bit of the decision beat is 1 only when the skip option was chosen.

After the last block of a superblock, the edge beat reports the above nonzero flags, skip flags and transform sizes, which are the contexts that the superblock below reads.

Band-0 context
~~~~~~~~~~~~~~

For each candidate and plane, decision control walks the candidate's transform blocks in coding order with a local copy of the above and left nonzero flags. For a transform block at 4x4 column x and row y of its plane in the superblock, with width ``n = N/4``, ``ctx = OR(above[x .. x+n-1]) + OR(left[y .. y+n-1])``, after which those flags are set to the block's nz. The transform block's rate is ``B0[ctx] + REST``.

Skip and transform-size costs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The skip context is the sum of the available above and left skip flags at the block's first 8x8 column and row. The transform-size context follows the VP9 rule: with ``ab`` the above transform size, or ``bmax`` when the above is unavailable or its skip flag is set, ``lb`` likewise from the left, ``lb = ab`` when the left is unavailable and ``ab = lb`` when the above is unavailable, the context is ``ab + lb > bmax``.

The size of a coded candidate with size t is signalled by a truncated unary code up to ``tx_code``: bit k (k = 0 to min(t, tx_code - 1)) is 1 when t > k, coded with the probability k of ``tx_code``'s set at the context. Its cost ``TXC(t)`` is the sum of those bits' costs, and 0 when ``tx_code`` is 0.

Decision
~~~~~~~~

For candidate X the rate is ``RX = sum of B0[ctx] + REST over its transform blocks + CF + C0(p_skip) + TXC(tX)`` and the distortion ``DX``. Skip has rate ``RS = C1(p_skip)`` and distortion ``DS``. Each option's cost is ``J = ((R * rdmult + 128) >> 8) + D`` with R saturated at 2^24 - 1 and D as computed above (up to 2^32 - 1). Only the decision beat's fields saturate at 2^22 - 1. A candidate's rate includes ``C0(p_skip)`` in every skip mode.

======  ===================  ==================================================
mode    name                 choice
======  ===================  ==================================================
0       decide               the lowest J of skip, A and B, ties in that order
1       forced skip          skip, with rate 0 (the flag is implied) and DS
2       never skip           the lower J of A and B, ties to A
3       (reserved)           as 0
======  ===================  ==================================================

Segment settings
----------------

Firmware writes the settings of the eight segments into shadow registers and the probabilities into the snapshot, and then sets the commit bit (``COMMIT`` bit 0). A frame start is a superblock start beat with first_of_frame, and also the first superblock start beat after a core reset. The unit holds the frame start beat until every block of the previous frame has left the unit and the commit bit is set. It then copies the shadows to the active settings, rebuilds every table from the snapshot, clears the commit bit when the rebuild ends, and continues.

While the commit bit is set, writes to the segment registers and the snapshot complete with ``apb_pslverr`` and have no effect, so the frame start always copies what firmware committed. Unless an APB reset came between, the bit reads 0 again only once the copy and the rebuild are complete, and later writes apply from the next frame start. Firmware can therefore tell from the bit, and from the response of each write, on which side of a frame start every write fell.

The commit bit lives in the APB domain. A core reset leaves it as it is, and the first frame start after the core reset takes it. If the core reset came after the copy but before the bit was cleared, that frame start copies the same shadows again, since writes were refused in between. An APB reset clears it together with the shadows, and a frame start that finds it clear waits. The end of a rebuild clears only the commit that its frame start copied, so a commit written after an APB reset stays set until a frame start copies it, also when the APB reset fell during a rebuild.

Resets
------

Both resets pass a three-stage synchronizer on both edges. Every flop that holds control state is reset synchronously, and wide data registers whose use is qualified by such a flop are not reset. There are no asynchronous resets, so every flop can be a scan flop. In test mode the reset pins drive the resets directly, so that shifting a chain never resets the logic. The stream handshake outputs (``res_ready``, ``dec_valid``) are cleared from the second stage, one edge before the rest of the domain, and stay low until both stages release.

==================  ===============================================================================================
event               effect
==================  ===============================================================================================
``rst_n`` low       from the third rising ``clk`` edge after ``rst_n`` falls, ``res_ready`` and ``dec_valid`` are low; every block in the unit is discarded; the active settings return to zero and the next superblock start is a frame start; the commit bit is kept
``rst_n`` high      ``res_ready`` can rise from the fourth ``clk`` edge after ``rst_n`` rises
``presetn`` low     ``apb_pready`` is low, the APB registers return to reset values (shadows zero, commit bit clear, memory exercise off), the core keeps running with its active settings
``presetn`` high    APB accesses complete again from the fourth ``pclk`` edge after ``presetn`` rises
==================  ===============================================================================================

A transfer on a stream port is never accepted at or after the edge at which the logic behind the port is cleared. While the core is in reset, APB accesses to core resources (snapshot, BIST start) complete with ``apb_pslverr`` and no effect. No request raised before a core reset is performed after it. A snapshot access or BIST start in flight when ``rst_n`` is asserted completes with ``apb_pslverr`` and has no effect, unless the core side had already performed it, in which case it completes normally (a snapshot write with the word written). The exception is an access that the core side performs within the last few ``clk`` cycles before the core reset takes effect. It can complete with ``apb_pslverr`` although it took effect, because the reset clears its acknowledge before ``pclk`` samples it.

Memory test
-----------

The BIST controller runs March C- on all macros in parallel: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with all-zero and all-one words. It is started from APB and accepted only while the unit is idle, no frame is open and the commit bit is clear. A frame is open from the acceptance of a frame start until the acceptance of a block header with last_of_frame. A start that is not accepted completes with ``apb_pslverr``. The controller reports a fail bit for each macro and a done bit. Every macro, the snapshot included, holds zeros afterwards, so firmware runs the test before it writes the next frame's snapshot and settings and sets the commit bit.

The macro fail bits are in this order: 0 and 1 the residual buffers, 2 to 4 the coefficient store banks, 5 and 6 the transpose buffers of pipes A and B, 7 the snapshot, 8 to 13 the tables of lanes 0 to 5 (lanes beyond LANES always pass).

Memory exercise
---------------

With the memory exercise bit set, every SRAM wrapper reads the last address it used on each cycle on which its port would otherwise be idle, so that every macro is accessed on every cycle. The bit changes no result.

Throughput
----------

At ``LANES`` = 4 lane 0 walks candidate A's luma, lane 1 candidate B's luma, lane 2 candidate A's chroma and lane 3 candidate B's chroma. Each lane walks one position per cycle and switches transform blocks without an idle cycle. A superblock has 4,096 luma and 2,048 chroma positions for each candidate, so the lane bound at ``LANES`` = 4 is 4,096 cycles a superblock (8K30 at 1.0 GHz).

The design is built with ``LANES`` = 4, and only four lanes are offered. The RTL also builds six lanes, which would give each luma group two lanes, but the transform pipes, quantizers and scan reorders are built for the four-lane rate, so six lanes do not reach their own lane bound. The first synthesis at six lanes also counted about 192,000 cells, far above the 50,000 estimated. Five lanes would not balance the candidate groups. Each transform pipe, quantizer and scan reorder processes a superblock's 6,144 samples for its candidate in at most 3,400 cycles at every block size, so that at four lanes the lanes remain the bottleneck.

A 7680x4320 frame in whole superblocks is 120 x 68 = 8,160 superblocks, or 33,423,360 cycles at the lane bound, and each frame start adds the drain of the previous frame, the table rebuild and the refill of the pipes. In the bench, two superblocks of 64x64 blocks across a frame start lie 13,022 to 13,025 cycles apart against 4,096 in steady flow, and the rebuild takes 7,033 cycles, so a frame start costs up to about 8,930 cycles. One such stream therefore runs at 1.0 x 10^9 / 33,432,289 = 29.91 frames a second at 1.0 GHz, 0.3% short of 30.

The power-virus workload sets the memory exercise bit and keeps every lane busy with full-scale random residuals in 64x64 blocks at the smallest quantizer steps (4), for at least six superblocks. At ``LANES`` = 4 the steady cycles per superblock, measured over the superblocks after the first, must lie within 0.4% of the lane bound. With other block sizes the rate is the lane bound from the third superblock after a frame start.

Implementation
--------------

Units
~~~~~

=====================  =================================================================================================
module                 function
=====================  =================================================================================================
``tsd_intake``         accepts the residual stream, fills one residual buffer while the other is read, queues blocks for the pipes, holds frame starts
``tsd_xform``          pipes A and B: row pass, transpose buffer, column pass
``tsd_quant``          quantizers: tokens, context-free cost, squared error and energy
``tsd_scan``           scan reorder: token buffers, end of block, records in scan order
``tsd_coef_store``     coefficient store rings, dispatch of transform blocks to lanes, results in order to decision control
``tsd_lane``           a rate lane with its table and token cache
``tsd_decide``         contexts, rates, RD decision, decision and edge beats
``tsd_cost_build``     snapshot wrapper, cost tables, skip and transform-size costs
``tsd_regs``           APB4 slave, shadow and active settings, crossings to ``clk``
``tsd_bist``           March C- controller and results
=====================  =================================================================================================

Macros are reached only through ``tsd_sram_256x256``, ``tsd_sram_64x256`` and ``tsd_sram_256x128``, which hold the BIST multiplexer, the read comparator and the memory exercise logic. Clock gates use ``tsd_clock_gate`` and synchronizers ``tsd_sync`` and ``tsd_reset_sync``.

Memories
~~~~~~~~

=====================  =====  =========================================  =================
macro                  count  use                                        instance
=====================  =====  =========================================  =================
``fakeram7_256x256``   2      residual buffers R0 and R1                 ``u_intake.u_buf0``, ``u_buf1``
``fakeram7_256x256``   3      coefficient store banks C0, C1, C2         ``u_store.u_bank0`` to ``u_bank2``
``fakeram7_64x256``    2      transpose buffers XA and XB                ``u_pipe_a.u_xbuf``, ``u_pipe_b.u_xbuf``
``fakeram7_64x256``    1      probability snapshot P                     ``u_build.u_snap``
``fakeram_256x128``    LANES  token-cost tables T0 to T3 (T5 at six)     ``gen_lane[i].u_lane.u_table``
=====================  =====  =========================================  =================

A residual buffer word holds one luma 4x4 tile and 8 chroma samples of an 8x8 area: word ``4*(8*ay + ax) + k`` holds beats 2k (bits [107:0]) and 2k+1 (bits [215:108]) of the area at 8x8 position (ax, ay) of the superblock. Bits [255:216] are zero.

A transpose buffer word holds a 4x4 tile of 16-bit row-pass results, value (i, j) of the tile at bits ``[16*(4i+j)+15 : 16*(4i+j)]``.

The coefficient store holds four rings of 256-bit words: candidate A's luma in C0, candidate B's luma in C1, and candidate A's and B's chroma in the lower and upper half of C2. A ring holds, in order, control words (superblock start, intra block, block start, block end) and, for each transform block, a descriptor followed by its record words. A record is 16 bits: token [3:0], row [8:4], column [13:9]. Record words hold the scan positions 1 to L-1 of the transform block, 16 to a word, position 1 first; the descriptor carries eob, the size, and the token of position 0.

Clocks and timing budgets
~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner a 1,000 ps cycle loses 30 ps to setup uncertainty, about 50 ps to the 5% derates, about 60 ps to clock-to-output, 30 ps to setup and about 20 ps to the scan multiplexer, which leaves about 800 ps for logic and wire. Macro clock-to-output is 218 ps in the typical view, 240 ps with the 10% derate.

A residual input has 620 ps after the 380 ps input delay, and a decision output 600 ps before the 400 ps output delay, less uncertainty and derate. Both interfaces are therefore registered next to their pins. The lane loop (token cache, next context, table address) must let one position follow the next on every cycle. It is split over two register stages with a bypass of the position just written, so the table address pins are driven from a register like every other macro input.

Every macro's clock pin is taken from the register tree about 60 ps ahead of its registers. This meets the macro hold time (50 ps, 63 ps with derate and uncertainty) on about 2,900 macro input pins without hold buffers, gives the read paths 60 ps more and costs the input paths 60 ps.

Floorplan
~~~~~~~~~

The block is a 4:1 strip between two neighbours, with residuals entering on the north edge and decisions leaving on the south edge. APB, clocks, resets and test pins are on the west edge. The core is sized for 53% utilization over cells and macros at the first synthesis of each RTL version, and the outline is fixed at RTL freeze. The macros are 84 um tall against a core about 150 um tall, so none fits above another, and they stand in one row against the south edge, leaving a logic band of about 65 um along the north edge.

Macro pins are all on one vertical edge (the west edge of the macro's own view), so macros stand in facing pairs, the western one mirrored (MY) and the eastern one as drawn (R0), and each pair shares one pin channel that opens into the north band. Channels are sized in proportion to the signal pins they serve (about 520 for a 256x256 macro). From west to east the row holds the snapshot P next to the APB and builder logic, the luma tables T0 and T1, the luma store banks C0 and C1, the transpose buffer XA, the residual buffers R0 and R1 under the middle of the north edge with a 10 um gap between them for the decision port, XB, the chroma store bank C2, and the chroma tables T2 and T3 at the east end. Each lane sits in the channel in front of its table, the front end in the middle of the strip, and the builder's table writes and the BIST bus cross the strip through register stages.

Registers on the ``res_`` and ``dec_`` ports are placed at their pins and balanced to within 30 ps of the mean clock arrival. The clock enters on the west edge and runs east along the upper bump row. Clock gates and the buffers of the trunk and branches are kept within about 15 um of a bump row, where the static drop is least.

The 124 registers of the residual ports stand in the twelve rows (3.24 um) under the north pins, over the pins' span and 1 um beyond each end, and the 65 registers of the decision ports in the lowest 10.8 um of the decision gap, between the halos of R0 and R1. Their registers fill about a fifth and a quarter of these bands. Global placement holds each register in its band. The placer then leaves a band ordered by the logic behind it rather than by the pins (up to 53 um from its pin along the edge), so each register moves along the band to the mean place of the pins that reach it, and legalizing only nudges it from there. The bands are released after global placement, because the legalizer keeps every other cell out of a band, fill included. Every stream port register must stand within 3 um along the edge of the mean place of its pins, and no deeper from its edge than the core margin (2.16 um), its band and two rows. The floorplan check holds the placed design to this.

Pin plan
^^^^^^^^

Every pin has a fixed place, because the neighbours abut and the pins are a contract with them. Each pin is a 0.024 um wide, 0.084 um deep shape that reaches the die's edge, on M5 on the north and south edges and on M4 on the west edge, as the layers' directions give. Its centre lies on a routing track of its layer, at 0.012 + 0.048k um along the edge on both layers as the platform's track set-up places them in the floorplan (the technology LEF's own offsets differ, and are not used), so every pitch is a whole number of tracks. A bus runs in bit order from west to east on the north and south edges and from south to north on the west edge, and the handshakes stand beside their bus. Each pitch is the room of its group divided by the pitches that the group needs, rounded down to whole tracks. A group needs one pitch fewer than it has pins, and on the west edge three more between one group and the next.

=============  =====  =====  ====  =====================  =================  =====================
group          edge   layer  pins  room (um)              pitch (um)         first to last (um)
=============  =====  =====  ====  =====================  =================  =====================
residual       north  M5     131   316.942 to 393.442     0.576 (12 tracks)  317.772 to 392.652
decision       south  M5     66    351.192 to 359.192     0.096 (2 tracks)   352.092 to 358.332
clocks         west   M4     2     at the bump rows       -                  50.988 and 101.004
APB            west   M4     88    53.388 to 98.604       0.480 (10 tracks)  53.388 to 95.148
resets         west   M4     2     53.388 to 98.604       0.480 (10 tracks)  96.588 to 97.068
scan and test  west   M4     34    103.404 to 149.850     0.480 (10 tracks)  103.404 to 119.244
=============  =====  =====  ====  =====================  =================  =====================

The residual stream takes the width of R0 and R1 with the decision gap between them. 131 pins allow 0.588 um, so the pitch is 0.576 um and the stream is centred on the gap at 355.192 um, with ``res_valid``, ``res_ready`` and ``res_header`` at its west end followed by ``res_data[0]`` to ``res_data[127]``. The decision stream stays between the halos of the gap, where its output registers stand. 66 pins allow 0.123 um, so the pitch is 0.096 um, centred in the gap, with ``dec_valid`` and ``dec_ready`` at the west end followed by ``dec_data[0]`` to ``dec_data[63]``.

Each clock enters at a bump row, on the nearest M4 track: ``pclk`` at the lower row (50.988 um) and ``clk`` at the upper row (101.004 um), where its trunk runs east. Their root buffers stand by the pins, in the band where the static drop is least, and the two clocks are 50 um apart. No other pin stands within 2.4 um (50 M4 tracks) of a clock pin. Coupling between M4 wires is largest on neighbouring tracks and falls off steeply once other tracks lie between them, so the band is set by the first cells rather than by the pins' shapes. Every switching input is buffered next to its pin and each clock pin drives the root buffer of its tree, and 2.4 um is nine cell rows, which keeps the neighbours' port buffers and their entry wires out of the rows around the root buffer.

The west edge holds one group for each interface. Between the bands of the two clocks lie 45.216 um for the 88 APB pins and the two resets, with three pitches from one group to the next, 91 pitches in all. That allows 0.497 um, so the west pitch is 0.480 um. From south to north the APB group holds ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``apb_pprot``, ``apb_paddr``, ``apb_pstrb``, ``apb_pwdata`` and ``apb_prdata``, and the resets follow as ``presetn`` and ``rst_n``. Scan and test stand above the band of ``clk`` at the same pitch: ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``. No pin stands below ``pclk``, over the snapshot macro P.

The plan is written by ``flow/pin_plan.py`` from these rules into ``flow/pin_plan.csv``, one row for each port bit. The floorplan places every pin from that table and stops when a port is missing from it, a row names no port, a pin lies outside the room of its edge (over R0 and R1 on the north edge, between the halos of the decision gap on the south edge, and within the core's height on the west edge), or a pin does not come back at its planned place. ``flow/pin_plan.py`` itself refuses a position off the tracks, a pin off its edge and a pin within 2.4 um of a clock pin. The floorplan check holds the placed design to the table: edge, layer, position, track and order along the edge.

Spare cells
~~~~~~~~~~~

Spare gates and flip-flops are placed in the base layers, so that a small logic fix can be made by changing metal and vias only. They stand in 88 clusters of 19 cells, 1,672 cells in all, which is 1.1% of the 148,900 synthesized cells, and 203 um2, 0.85% of their 23,998 um2. A cluster holds the cells that a fix of a few gates typically needs, and a larger fix draws on the clusters next to it.

======================  ========================  ===========
kind                    cell                      per cluster
======================  ========================  ===========
inverter                ``INVx2_ASAP7_75t_R``     3
buffer                  ``BUFx2_ASAP7_75t_R``     2
two-input NAND          ``NAND2x1_ASAP7_75t_R``   2
two-input NOR           ``NOR2x1_ASAP7_75t_R``    2
AND-OR-invert           ``AOI21x1_ASAP7_75t_R``   1
AND-OR-invert           ``AOI22x1_ASAP7_75t_R``   1
OR-AND-invert           ``OAI21x1_ASAP7_75t_R``   1
OR-AND-invert           ``OAI22x1_ASAP7_75t_R``   1
exclusive OR            ``XOR2x1_ASAP7_75t_R``    1
exclusive NOR           ``XNOR2x1_ASAP7_75t_R``   1
multiplexer             ``AO22x1_ASAP7_75t_R``    1
flip-flop               ``DFFHQNx1_ASAP7_75t_R``  2
tie                     ``TIELOx1_ASAP7_75t_R``   1
======================  ========================  ===========

The kit has no two-input multiplexer, so an AO22 with one of the cluster's inverters on the select stands in for it. The spares use the regular threshold, which most of the design's cells use. The spare flip-flop is the plain flip-flop without scan, so it stays out of the scan chains, and its only output is inverted, like that of the scan flip-flop.

Every input of a cluster is tied low by the cluster's tie cell, and every output is left open. The flip-flops' clock pins are on ``clk`` instead, so that the clock tree reaches them and a fix in the ``clk`` domain that uses one needs no new clock branch. No spare flip-flop is on ``pclk``: a fix in the APB registers that needs a flip-flop moves a spare's clock pin from its ``clk`` leaf to a ``pclk`` net, which is a change of the clock tree and is timed again as one. The gates and the tie cells are kept from repair and resizing, and the flip-flops are not, because the tree builder must connect their clocks. The cells are named ``spare_c<cluster>_<kind>_<index>``, for example ``spare_c07_nand2_1``, and the tie cell ``spare_c<cluster>_tie``.

The clusters are placed after the scan chains are stitched and before repair and legalizing. Over the logic band they stand in 30 columns, one in each thirtieth of the core's width (a pitch of 19.683 um), in two rows at a quarter and three quarters of the band's height. Below the band they stand at a quarter and three quarters of the tallest macro's height, in every interval that the macros and their halos leave open, as many as its width divided by 19.7 um, rounded to the nearest whole number and at least one, spaced evenly. The upper of these levels lies above the 64x256 macros, whose 46.8 um leave the band open further down. Intervals narrower than 4 um, such as the gaps between the backs of two macros, get none.

A register in the band is at most half a pitch (9.8 um) across and a quarter of the band (15.7 um) up or down from a cluster point. Between the macros the worst case is a register at the foot or head of a channel, about a quarter of the macro height (21 um) and half a channel (up to 11.7 um) away. Legalizing spreads each cluster over a few microns. The greatest distance from any register to the nearest spare of any kind must be no more than 40 um (Manhattan), so that a spare can be connected on the lower layers within the neighbourhood of the logic that it repairs. The placed design reaches 34.7 um.

Clock tree
~~~~~~~~~~

The ``clk`` tree is built on the placed registers with the wire values of M5 and is routed on M5 to M7 to match. Its root stands at the ``clk`` pin and its upper levels along the upper bump row. After the tree is built, the clock gates and every tree buffer that drives no register are moved to within 12 um of the nearest bump row, and the leaf buffers stay by their registers. Each macro clock pin then hangs on a tap buffer of its own, fed from a branch that arrives about 60 ps ahead of the registers' mean, with delay buffers where no branch is early enough. Registers behind one clock gate that take data straight from registers behind other gates, as transform pipe A's output buffer from its result registers, need the gates on a shared branch, since the derates on unshared clock paths eat their hold at the fast corner. After the tree is built, each gate that captures at least eight such copies with less than 10 ps of hold moves onto the free-running branch above most of its launching gates that arrives at most 15 ps ahead of its own clock and lies within 40 um. In each scan reorder the emit registers copy the write buffer with no logic between them, so the write-group gates of each leaf take their clock through a shared delay that leaves the copy 15 ps of hold slack on the tree. The registers' arrivals spread further on the routes than on the tree's wire estimate, so after the first global route every port register more than 12 ps from the mean moves its clock pin to a nearby leaf that leaves it at the mean. A leaf takes at most four such registers, so that its wire and clock slew stay close to what the tree built. The macro taps move with routing as well, and are trimmed on the extracted wires of the routed design: each tap buffer is sized, and delay buffers are added or removed ahead of it, until every macro clock pin leads the registers' mean by 60 ps within about 5 ps at the slow corner.

Setup is repaired after the tree with the port budgets taken from the tree. Hold is repaired on the global routes with 10 ps in hand, and again on the extracted wires of the routed design, where every end under 10 ps is padded to it, because sign-off's fast corner reads a few picoseconds less than the flow's extraction. The same step repairs the last setup misses. ``pclk`` has a tree of its own for the APB registers and synchronizers.

Power grid
~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power only. The supply enters only from the chip's bumps above the block. The chip's 50 um VDD/VSS pitch is read as the pitch of each supply's bumps: two rows of bumps 50 um apart, centred on the strip, with VDD and VSS alternating every 25 um along each row and the rows aligned so that each bump column carries one rail. Each bump has a 14 um landing pad, and current enters the rail's M9 straps within 7 um of the bump centre.

=========  ===============================  ==================================================
layer      straps                           purpose
=========  ===============================  ==================================================
M1, M2     cell rails                       standard-cell supply
M5         0.216 um every 5.4 um per rail   ties the cell rails down and feeds the macros' M4 pins
M6         0.288 um every 18 um             sparse mesh and via stacks
M7         0.544 um every 21.6 um           sparse mesh and via stacks
M8         1.6 um every 6 um, east-west     spreads current along the strip
M9         four 1.6 um straps per column    under each bump column, across the landing
=========  ===============================  ==================================================

The M5 straps are needed because an M1/M2 rail pair carrying the cells' current over 50 um between feeds would drop about 14 mV at mid-span, over the 11.2 mV allowed at clock cells. They stand closer than that alone requires because a large clock buffer draws its current from a few microns of rail: with straps every 10.8 um per rail, clock buffers beside a macro edge, where the rails are fed from one side only, dropped up to 11.4 mV while the mean drop of the cells around them was about 2 mV.

The limits are 3% static drop per rail at 1.25 times power-virus power and 2% at every clock buffer and clock gate. Drop is linear in current, so at the power-virus power itself the limits are 2.4% (16.8 mV) and 1.6% (11.2 mV) of 0.7 V. For the analysis each 256x256 macro draws 7 mW and each other macro 4 mW when accessed every cycle, 63 mW for the 12 macros at four lanes.

Modes
~~~~~

=========  ======================  ==========================================
mode       clocks                  held
=========  ======================  ==========================================
func       clk 1.0 ns, pclk 10 ns  test_mode 0, scan_en 0
shift      both 10 ns              test_mode 1
bist       clk 1.0 ns, pclk 10 ns  test_mode 0, scan_en 0, BIST select 1
=========  ======================  ==========================================

The func and bist modes hold ``scan_en`` at 0 by case analysis. The shift mode leaves it free, with the input delay of the test ports at the 10 ns shift period, so sign-off times its buffer tree to every scan flop's select and every clock gate's test enable at both corners, and the hand-off shift constraints carry the same timing. The flow's own constraints time ``scan_en`` at the 1 ns functional clock with a multicycle of 10, which gives the same bound.

Scan is mux-D with ASAP7 scan flops in 16 chains: 15 in ``clk`` and one in ``pclk``. Chains are stitched by location after the first placement and put in clock-leaf order once the tree is built, so that consecutive flops share a leaf where they can. No chain ends on a synchronizer's first stage. A chain's first and last flops are the registers of its scan ports, which are timed against the mean clock arrival like the stream ports' registers, so neither is a write-group register of a scan reorder, whose clock is delayed for the emit copy. Clock gates take ``scan_en`` on their test enable.
