==========================
Stint-FDE specification
==========================

1 Design
========

Stint-FDE equalizes one polarization of a fixed-wireless subscriber modem.
Symbols arrive at 10 MBd in blocks of 256. Symbols 0 to 223 of a block carry
data and symbols 224 to 255 are a fixed 32-symbol unique word, which also acts
as the cyclic prefix of the next block. Echoes reach up to 32 + E symbol
periods, where E is the excess span, so each received block carries
interference from the previous block's last E data symbols and lacks the
cyclic wrap of its own last E data symbols.

Every block is equalized in the frequency domain in two passes through one
256-point transform engine. The first pass removes the previous block's tail
and gives tentative decisions for the block's last E data symbols. The second
pass restores the wrap from those decisions and gives the final decisions and
the soft output that is sent to the demapper. A noise-predictive feedback
slicer makes the decisions. The channel is estimated from the unique word and
the final decisions, and the per-bin weights are MMSE weights of that
estimate.

The block is one flat sky130hd level, ``stint_fde``, with eight OpenRAM
macros. It runs on an 80 MHz sample clock (clk_smp) and two clocks divided on
the block, clk_eq (40 MHz) and clk_blk (20 MHz). A 50 MHz fabric clock (hclk),
asynchronous to the other three, serves the AHB-Lite registers.

The RTL is frozen at commit 6c3dc4e, which registers the estimator's tap
select a cycle ahead (the run r10 slack report) and deselects the SRAMs during
scan shift (the run r10 shift simulation). A later RTL change must cite the
report, review finding or failing test that calls for it. Two have followed.
The sequencer holds the block count's increment ready in a register of its
own, so that the start decision only enables the count (the run r12 setup
report: the count compare into the 16-bit increment missed by 0.330 ns at ss
on five endpoints). The first status transfer after a reset of the sample
side is measured from zero (interface section 3), since the bench's
registers test failed without it: a framing discard accepted on edge 2 after
rst_smp_n (section 13.3) left IRQ_STATUS at 0 and irq low.

2 Figures
=========

The figures below are shared by every unit. E is the RTL parameter
``EXCESS_SPAN`` in ``fde_pkg``. Its value is fixed at the first synthesis
(section 15).

=============================  ===========================================
Figure                         Value
=============================  ===========================================
Block                          256 symbols, data 0 to 223, word 224 to 255
Excess span E                  8 to 24
Channel taps                   h[0] to h[L-1], L = 33 + E
Tail samples                   received samples 0 to E-1
Tail decisions                 data symbols 224-E to 223
Tail products per pass         E(E+1)/2
Regenerator lanes K            ceil(E(E+1)/46)
Estimator lanes                ceil(L / 11)
Block period                   2,048 clk_smp = 1,024 clk_eq = 512 clk_blk
Input rate                     one sample a symbol, one per 8 clk_smp
Output                         224 symbols a block
=============================  ===========================================

The tail term of a decision sequence d is

   T_d[n] = sum over l = n+33 .. 32+E of h[l] x(d[256+n-l]),   n = 0 .. E-1

where x() maps a decision to its constellation point (section 3.3). The
received block r is the cyclic convolution of h with the transmitted block,
plus the previous block's tail term and minus the block's own. Pass 1
therefore equalizes r - T(previous final decisions) and pass 2 equalizes
r - T(previous final decisions) + T(this block's tentative decisions).

3 Number formats
================

3.1 Samples
-----------

Every value is two's complement. A complex word holds I in its low half and Q
in its high half.

The formats are listed in the table below.

=======================  ==========  ==========================================
Quantity                 Bits        Scale
=======================  ==========  ==========================================
Input sample I, Q        12          as received
Internal sample I, Q     16          input x 8 (r units)
Forward frame output     16          DFT / 256
Channel frame output     16          DFT / 8 of the taps (Hs)
Channel tap              16          Q2.13 (8,192 is unit gain)
Estimator tap state      24          Q2.21 (tap = state >> 8)
Weight I, Q              16          Q2.13
Inverse frame output     16          r units
Accumulator (tail)       30          r units / 16
Soft output I, Q         12          input units
Noise estimate           8           section 8
Decision                 8           I index in bits 3:0, Q index in 7:4
=======================  ==========  ==========================================

Unless stated otherwise, ``>>`` is an arithmetic shift (floor), ``sat16``
saturates to -32,768 .. 32,767, ``sat12`` to -2,048 .. 2,047, and
``round(v, k)`` is ``(v + 2^(k-1)) >> k`` for k > 0 and v for k = 0.

3.2 Modulation
--------------

The modulation order is a two-bit code. Each axis has M levels with index
q = 0 .. M-1, level v = 2q - M + 1 and point v x 2^s in r units, so the peak
stays near 8,000 for every order.

The codes are listed in the table below.

=====  =========  ====  ====
Code   Order      M     s
=====  =========  ====  ====
0      QPSK       2     12
1      16-QAM     4     11
2      64-QAM     8     10
3      256-QAM    16    9
=====  =========  ====  ====

3.3 Unique word
---------------

Word symbol k (k = 0 .. 31, block symbol 224 + k) is QPSK with I = +4,096 when
bit k of 0x6B8ED124 is 0 and -4,096 when it is 1, and Q likewise from
0x2F35C9A6 (v = +1 or -1, s = 12). x() of a word symbol is that point.

4 Transform engine
==================

4.1 Structure
-------------

The engine is a 256-point radix-2^2 single-path delay feedback pipeline in
decimation in frequency. It takes one point per clk_smp cycle in natural order
and gives the outputs in bit-reversed order: output point t of a frame is bin
bitrev8(t). It never stalls. Output point t of a frame leaves 256 + p cycles
after input point t, where p is the engine's pipeline depth (section 15
gives the measured value). Stage 0 (delay 128) and stage 1 (delay 64) keep
their delay lines in u_dly0 and u_dly1; stages 2 to 7 use registers.

4.2 Arithmetic
--------------

Stages are numbered 0 to 7 from the input; stage 2j is a BF_I and stage 2j+1
a BF_II butterfly of stage pair j. Within a group of size M = 256 / 4^j, with
i = 0 .. M/4-1 and the four points a0..a3 at positions i, i+M/4, i+M/2 and
i+3M/4:

1. BF_I pairs the positions i with i+M/2 and i+M/4 with i+3M/4: each gives
   (a + b) at the lower and (a - b) at the upper position.
2. The point at position i+3M/4 is multiplied by -j (I' = Q, Q' = -I).
3. BF_II pairs i with i+M/4 and i+M/2 with i+3M/4 in the same way.
4. For j = 0, 1, 2 the point at position q M/4 + i (q = 0 .. 3) is multiplied
   by the twiddle W_M^(i c_q) with c = (0, 2, 1, 3). The next pair then works
   on each quarter as a group.

Each butterfly output is formed from the 17-bit sum or difference u. A stage
whose scale bit is set gives ``sat16((u + 1) >> 1)``; otherwise it gives
``sat16(u)``. The -j rotation is exact, so its Q output may be +32,768 and is
carried with 17 bits into the BF_II sum. The scale mask depends on the frame kind (section 4.3).

A twiddle W_256^m is (wr, wi) with wr = floor(16384 cos(2 pi m / 256) + 0.5)
and wi = floor(-16384 sin(2 pi m / 256) + 0.5), computed in double precision;
W_M^t is W_256^(t 4^j). The product of a point (a, b) and a twiddle is
``sat16(round(a wr - b wi, 14))`` and ``sat16(round(a wi + b wr, 14))``.

4.3 Frame kinds
---------------

The engine serves three kinds of frame.

==========  =================================  ============  ==================
Kind        Input                              Scale mask    Output
==========  =================================  ============  ==================
Forward     ring samples, rotated (4.4)        all stages    u_freq (Y)
Channel     taps h[0..L-1], zeros after        stages 0-2    u_chan (Hs)
Inverse     weighted bins Z, natural order     none          u_time (z)
==========  =================================  ============  ==================

An inverse frame swaps I and Q at the engine's input and again at its output,
so with no stage scaled it gives 256 IDFT(Z). The forward frame gives
Y = DFT(r) / 256 and the weights carry 1 / H, so the inverse frame's output z
is the equalized block in r units. The reorder buffers are written at address bitrev8(t) and
read in natural order.

4.4 Rotation
------------

A forward frame of either pass takes ring sample (t + E) mod 256 at input
point t, so the tail samples 0 to E-1 enter last, at points 256-E to 255.
Because the weights act bin by bin, the inverse frame's output is rotated by
the same amount: sample n of the block sits at u_time address (n - E) mod 256.
The reference model applies the rotation exactly as the engine does, since
it changes the rounding.

The input of a forward frame for sample n is ``r8[n] = 8 x r[n]`` for n >= E
and ``sat16(r8[n] + (A[n] >> 4))`` for n < E, where A is the regenerator's
accumulator at the time of the pass (section 7).

5 Weights and weighting
=======================

5.1 Weight computer
-------------------

The weight computer (clk_blk) forms one weight per bin per clk_blk cycle from
the channel frame's output Hs[k] and the noise figure N_h latched with the
taps (section 6.3):

1. D = min(Hs_I^2 + Hs_Q^2 + N_h, 2^32 - 1), unsigned.
2. If D = 0, W = 0. Otherwise e = floor(log2 D) and the index i is the eight
   bits below D's leading one: i = (D >> (e-8)) & 255 for e >= 8, and
   (D << (8-e)) & 255 otherwise.
3. recip = (2^25 + 513 + 2i) div (1026 + 4i), a 256-entry table (round of
   2^23 / (256.5 + i)).
4. W_I = sat16(sh(Hs_I x recip, e - 8)) and W_Q = sat16(sh(-Hs_Q x recip,
   e - 8)), where sh(v, k) is round(v, k) for k >= 0 and v x 2^-k for k < 0.

W is then 2^23 conj(Hs) / D in Q2.13, the MMSE weight conj(H) / (|H|^2 + rho)
in real units, because Hs = 1,024 H for taps in Q2.13.

5.2 Weighting
-------------

The weighting (clk_eq) reads two bins a clk_eq cycle from u_freq and u_wgt in
natural order and gives Z[k] = Y[k] W[k]:
Z_I = sat16(round(Y_I W_I - Y_Q W_Q, 13)) and Z_Q = sat16(round(Y_I W_Q +
Y_Q W_I, 13)). The products enter the inverse frame one per clk_smp cycle.

6 Channel estimator
===================

6.1 Algorithm
-------------

The estimator (clk_blk) identifies the channel over the word span of a block
by least-mean-squares with a delay of one sample. Its state is L taps of 24
bits per component (g[l], tap h[l] = g[l] >> 8) and a noise figure N_f (32
bits, unsigned). Reset clears both.

For block b it uses the received samples n = 224 .. 255 of that block
(r8[n]) and the known sequence x[m], m = 192-E .. 255: the word for m >= 224,
and for m < 224 the point of block b's final decision of symbol m under block
b's modulation if block b was equalized with valid weights, else 0 (the word
alone).

With c(l, m) = h[l] v_m 2^(s_m - 9) (complex, exact), where x[m] = v_m 2^(s_m):

1. For n = 224 .. 255 in order: eps_n = sat16(r8[n] - (sum over l of
   c(l, n-l) >> 4)), computed from the taps after the updates of samples up to
   n-2.
2. After eps_n, every tap is updated by sign-data LMS: with u = eps_n >> mu
   per component (mu is EST_MU, section 12) and sigma the component signs
   (-1, 0 or +1) of v_{n-l}, g[l] = sat24(g[l] + ((u conj(sigma)) << 3)),
   where sat24 saturates to 24 bits.
3. N_b = (sum over n of eps_I^2 + eps_Q^2) >> 5, and then
   N_f = N_f + ((N_b - N_f) >> 2) with a signed difference.

Step 2 for sample n-1 and step 1 for sample n are done in the same sweep over
the taps: each tap is read for the prediction of sample n and written back
with the update of sample n-1. 33 sweeps of ceil(L / lanes) cycles, at most 11, cover a block.

6.2 Start
---------

The estimation of block b starts once block b's final decisions are all
written and the channel frame of block b+1 has taken the taps. Its result is
taken by the channel frame of block b+2 and applied from block b+3 on. The
estimator must end before the channel frame of block b+2 (section 9 shows the
margin). Its reads of the ring's word samples release that part of the slot
(section 10.2).

6.3 Snapshot at the channel frame
---------------------------------

A channel frame feeds h[l] = g[l] >> 8 at input point l < L and zero after.
In the same pass the regenerator latches h[33] .. h[32+E], and the weight
computer latches N_h = N_f >> 5 together with whether the taps are valid
(section 10.3). The taps are valid once one estimation has ended since reset.

The tap read takes two clk_smp cycles, because in one cycle it was the only
setup miss of run r10 (run record r10). The feeder sends the index of input
point l from its point counter, three cycles before the point enters the
engine. The estimator registers the decoded lane and ring position for the
rotation that the tap rings will have in the next cycle, and the feeder
registers the tap at the end of that cycle.

7 Tail regenerator
==================

The regenerator (clk_blk) keeps E complex accumulators A[0..E-1] of 30 bits
per component. For each tail decision d of symbol j = 224-E+m (m = 0 .. E-1)
and each n = 0 .. m it adds the product c(l, d) = h[l] v 2^(s-9) with
l = 32+E-m+n, using the taps latched at the latest channel frame (6.3) and the
modulation of the decision's block. Products are exact and sums wrap at 30
bits, so their order does not matter. K lanes form K products per clk_blk
cycle as the slicer delivers the decisions.

The accumulators go through three phases per block:

1. During the previous block's pass 2 sweep they collect minus the products of
   its final tail decisions, if that block was equalized with valid weights;
   otherwise they stay zero.
2. The pass 1 forward frame adds A[n] >> 4 to tail sample n. During the pass 1
   sweep the accumulators collect plus the products of the tentative tail
   decisions, if the block itself is equalized with valid weights.
3. The pass 2 forward frame adds A[n] >> 4 to tail sample n. The accumulators
   are then cleared.

The regeneration loop, from the last tentative decision to the first pass 2
transform input that carries the wrap, is at most 288 clk_smp cycles.

8 Slicer
========

The slicer (clk_eq) sweeps each pass once, one symbol a clk_eq cycle. It reads
z[n] from u_time at address (n - E) mod 256.

=======  ====================================================  ===============
Pass     Symbols, in order                                     Positions
=======  ====================================================  ===============
1        212-E .. 223                                          12 + E
2        212-E .. 223, 244 .. 255, then 0 .. 211-E             236
=======  ====================================================  ===============

Each sweep starts with the error history e1..e4 at zero. The twelve word
symbols that pass 2 takes ahead of symbol 0 give the predictor a known
history across the block boundary. At each position,
per component, with the block's modulation (M, s) and the coefficients c1..c4
of NP_COEF (signed, Q1.6):

1. p = (c1 e1 + c2 e2 + c3 e3 + c4 e4) >> 6 and y = sat16(z - p).
2. For a data symbol, v = 2 floor(y / 2^(s+1)) + 1 clamped to -(M-1) .. M-1,
   and the point is v 2^s. For a word symbol the point is the word's.
3. e = sat16(z - point); then e4 = e3, e3 = e2, e2 = e1, e1 = e.

Only the newest term c1 e1 is inside the one-cycle loop; the older terms are
formed a cycle ahead.

Each data symbol gives a decision byte (q = (v + M - 1) / 2 for I in bits 3:0
and Q in bits 7:4). In pass 1 the decisions go to the tentative region of
u_dec and to the regenerator. In pass 2 they go to the block's final region
and the tail decisions to the regenerator, and the soft output of each symbol is written back
over z at the symbol's u_time address (the word symbols of the sweep are
written back too, with the word's point; nothing reads them) as the word {noise[7:0], Q[11:0],
I[11:0]} with I = sat12(y_I >> 3), Q = sat12(y_Q >> 3) and noise =
min(255, (abs(y_I - point_I) + abs(y_Q - point_Q)) >> 4).

9 Frame schedule
================

9.1 Rules
---------

The sequencer runs one schedule counter per block in flight, in clk_smp
cycles from the block's start S. All offsets are functions of E and p computed
at elaboration, and every event of a divided domain falls on an edge of its
clock. The counter of a block stops only at its two hold points and only on
phase 0 of the divider, so the offsets keep their relation to the clk_blk
phase for which they were computed.

A block b starts (S_b) at the first phase-0 cycle at which all hold:

1. block b is complete in the ring and its configuration snapshot has arrived;
2. block b-1's counter has reached 2,048.

The second hold point is the start of the pass 1 weighting: it waits until the
output stream has drained block b-1 from u_time.

Each block takes five frames and two sweeps in the order below. Section 15
gives the offsets from the RTL.

=====================  ===============================================
Event                  Rule
=====================  ===============================================
Pass 1 forward         S to S+255
Channel frame          next 256 cycles
Pass 1 weighting       first read after the last u_freq write that it
                       must follow, hold point
Pass 1 inverse         weighting output, 256 points
Pass 1 sweep           first read after its last read-before-write
Pass 2 forward         tail points after the accumulators are complete
Pass 2 weighting       as pass 1
Pass 2 inverse         weighting output, 256 points
Weight computer        bin k written after pass 2 has read bin k, last
                       bin before the next block's pass 1 reads it
Pass 2 sweep           after the pass 2 inverse frame is written
Output                 follows the pass 2 sweep's write-backs, then
                       one symbol a cycle (9.2)
Estimation             section 6.2
=====================  ===============================================

Elaboration stops with an error when a margin of the schedule is negative.
The margins include the drain of the output before the next block's hold
point, so with a ready demapper the block period is 2,048 cycles at every E.

9.2 Completion bounds
---------------------

Three units end at times that the schedule takes from bounds rather than from
fixed offsets.

The regenerator's accumulators are complete at most R clk_smp cycles after
the first cycle of the last tail decision of a sweep, where

   R = max over lanes l of ( 4 W_l - 2 (E - 1 - max(l, 2)) + 7 )

and W_l is the number of products of lane l, the sum of E - n over its
accumulators n. A decision reaches the lanes at most 6 cycles after the slicer
presents it, and complete rises one cycle after the clk_blk cycle of the last
product. Lane l starts with decision l, but not before decision 2 arrives,
because the lanes start one clk_blk cycle after decision 0 opens the sweep.
Decisions come two a clk_blk cycle and a lane forms one product a clk_blk
cycle, so a lane never waits once it has started. R is reached when the last
decision arrives just after a clk_blk edge.

An estimation ends (done) at most 33 ESTIMATOR_SWEEP + ESTIMATOR_DEPTH clk_blk
cycles after its start (ESTIMATOR_DURATION in ``fde_pkg``). It starts in the phase-0 cycle that follows the phase-3 cycle at
which both conditions of section 6.2 hold, and it must end before the channel
frame of block b+2 starts to feed taps.

The output reads u_time in odd phases while the pass 2 sweep runs. Once the
sweep has written back symbol 211-E, its last, the slicer reads no more and
the output reads one symbol a cycle. With a ready demapper, drained rises
17 + E cycles after that write-back: 13 + E reads and 4 cycles from the last
read.

Section 15 gives R, the margins and the offsets for E = 8, 16 and 24.

9.3 Assertions
--------------

The bench asserts that no read of u_time, u_chan, u_wgt or u_freq comes
before the write that it must follow, that each accumulator is complete when a
forward frame reads it, that the slicer and the output never read u_time in
one cycle, and that the sequencer starts a block only on phase 0. The
assertions are off while the synchronized sample-side reset is asserted, so
they hold from any start state.

10 Memories
===========

10.1 Map
--------

All eight memories are 1RW+1R macros instantiated at the top level.

========  ====================================  =============================  ==========================
Instance  Macro                                 Port 0 (read-write)            Port 1 (read)
========  ====================================  =============================  ==========================
u_ring    sky130_sram_2kbyte_1rw1r_32x512_8     input writes, estimator reads  forward frame feeder
                                                (clk_smp)                      (clk_smp)
u_dly0    sky130_sram_1kbyte_1rw1r_32x256_8     stage 0 delay write            stage 0 delay read
u_dly1    sky130_sram_1kbyte_1rw1r_32x256_8     stage 1 delay write            stage 1 delay read
u_freq    sky130_sram_1kbyte_1rw1r_32x256_8     forward frame output           weighting reads (clk_smp)
u_wgt     sky130_sram_1kbyte_1rw1r_32x256_8     weight computer (clk_blk)      weighting reads (clk_smp)
u_chan    sky130_sram_1kbyte_1rw1r_32x256_8     channel frame output           weight computer (clk_blk)
u_time    sky130_sram_1kbyte_1rw1r_32x256_8     inverse frame output, soft     slicer (even phases) and
                                                output write-back              output (other cycles)
u_dec     sky130_sram_1kbyte_1rw1r_8x1024_8     slicer writes (clk_eq)         estimator reads (clk_blk)
========  ====================================  =============================  ==========================

A read returns data after the macro's falling clock edge, which is captured on
the next rising edge. A read and a write of one address in the same cycle
never occur. Scan shift deselects every macro (section 14).

10.2 Ring
---------

u_ring holds two slots of 256 samples (24 bits each, zero-extended); block b
uses slot b mod 2. A slot is released in two parts. Samples 0 to 223 are
released when block b's pass 2 forward frame has read them. Samples 224 to
255 are released when the estimator has read them. The input stalls only when
it reaches a sample that is not yet released.

The estimator reads the ring on port 0 in phase 3 of the divider; the input
never writes in phase 3.

10.3 Decision regions and valid flags
-------------------------------------

u_dec holds four regions of 256 bytes: region 0 and 1 hold final decisions
(block b uses region b mod 2), region 2 holds tentative decisions, and region
3 is spare.

A block is equalized with valid weights when the channel frame of the
previous block had valid taps. rst_smp_n clears that flag, the taps' valid
flag and every region's record. A final region is valid only if its block was
equalized with valid weights, and it records the block's modulation. The
regenerator and the estimator use a decision only under that flag, so the
design behaves the same from any memory contents after reset. No output is
sent for a block equalized without valid weights.

After rst_smp_n, with blocks numbered from 0 in order of completion in the
ring, block 0's final decisions are not valid, the estimation of block 0 uses
the word alone and makes the taps valid, the channel frame of block 2 is the
first with valid taps, and block 3 is the first block sent to the output.

10.4 Accesses per block
-----------------------

A port makes one access at each rising edge of its own clock at which it is
selected, and it is selected at no other edge. The accesses follow from the
frames and sweeps of sections 8 and 9 and are listed per block in the table
below, with the values at E = 8 in parentheses.

========  =============  ============  ===============  ==============================================
Instance  Port 0 writes  Port 0 reads  Port 1 reads     Made by
========  =============  ============  ===============  ==============================================
u_ring    256            32            512              the block's samples, the estimator's word
                                                        reads in phase 3, two forward frames
u_freq    512            0             512              two forward frames, two weightings
u_chan    256            0             256              the channel frame, the weight computer
u_wgt     256            0             512              the weight computer, two weightings
u_time    748            0             472 + E (480)    two inverse frames and 236 write-backs, the
                                                        sweeps' 12 + E and 236 reads, 224 output reads
u_dec     236 + E (244)  0             32 + E (40)      12 + E tentative and 224 final decisions, the
                                                        estimator's reads of decisions 192-E to 223
========  =============  ============  ===============  ==============================================

The counts are those of a block that is sent and whose estimation uses its
final decisions. A block equalized without valid weights makes no output
reads, so u_time port 1 reads it 248 + E times, and its estimation reads no
decisions from u_dec. The last block before the input stops is not
estimated until a block follows, so its 32 ring reads and its decision reads
wait for that block. Every sample accepted into a block is written to the
ring, including those of a partial block that is discarded later, and a
sample discarded outside a block is not written.

Both ports of u_dly0 and u_dly1 are selected at every clk_smp edge after
the sample side leaves reset, which makes 2,048 writes and 2,048 reads in
each block period.

11 Streams
==========

11.1 Input
----------

The input accepts one sample per transfer on s_axis (I in tdata[11:0], Q in
tdata[23:12]); s_axis_tuser marks a block's first sample. A sample with tuser
high starts a block at index 0; the following samples fill indices 1 to 255,
and the block is complete at index 255. A sample without tuser while no block
is open is discarded. A sample with tuser while a block is open discards the
partial block and starts a new one. Each discard increments the framing
counter (section 12).

s_axis_tready is low in phase 3 of the divider, while the next index is not
released, and while rst_smp_n or its synchronized release holds the sample
side in reset. It first rises after edge 1 of section 13.3, so the first
sample after rst_smp_n is accepted on edge 2 at the earliest.

11.2 Output
-----------

The output sends the 224 data symbols of each block with valid weights in
time order 0 to 223 as m_axis_tdata = {noise, Q, I}, with m_axis_tuser on
symbol 0 and m_axis_tlast on symbol 223. It reads u_time only in the cycles
that the slicer leaves free and only symbols whose write-back has been made.
It releases u_time when the last symbol of the block has been accepted.

12 Registers
============

The registers, their reset values and the AHB-Lite behaviour are given in the
Stint-FDE interface document. The sample side takes a snapshot of MOD,
NP_COEF and EST_MU for each block through a four-phase handshake requested
when the block's first sample is accepted; the block is processed with that
snapshot throughout, and the estimation of a block uses the snapshot of the
block being estimated.

The handshake data is sent from holding registers that have no reset and are
loaded only on a newly synchronized request, so the data is stable for as
long as the receiver can capture it, whatever either reset does. Status
(counters and N_f) returns to hclk by the same kind of handshake, requested
continuously by the register block.

13 Clocks and resets
====================

13.1 Clocks
-----------

A two-bit phase counter in clk_smp, reset to 0, drives the enables of two
integrated clock gates (sky130_fd_sc_hd__sdlclkp_4). clk_eq passes the clk_smp
rising edges at which the counter becomes 0 or 2, clk_blk those at which it
becomes 0. The three clocks rise together on every edge at which the counter
becomes 0; their high time is 6.25 ns.

The clocks are listed in the table below.

===========  ===================================  ========  ==================
Clock        Source                               Period    Domain
===========  ===================================  ========  ==================
clk_smp      port clk_smp                         12.5 ns   transform, buffers,
                                                            sequencer, streams
clk_eq       gate output, edges 1 2 5 of clk_smp  25 ns     weighting, slicer
clk_blk      gate output, edges 1 2 9 of clk_smp  50 ns     estimator, weights,
                                                            regenerator
hclk         port hclk                            20 ns     AHB-Lite registers
clk_scan     port clk_smp (scan mode)             50 ns     every register
===========  ===================================  ========  ==================

Section 13.3 gives the phase of the divided clocks after rst_smp_n is
released.

13.2 Resets
-----------

rst_smp_n is asserted asynchronously and released through a two-flop
synchronizer in clk_smp; the divided domains take the same synchronized
release, which the timing of clk_smp to the gated clocks covers. hresetn
resets the register block alone; its release is taken as synchronous to hclk,
as AHB-Lite requires, and is timed as an input.

The minimum lengths and the effects of each reset alone are listed in the
table below.

==========  ===============  =================================================
Reset       Minimum length   Effect of this reset alone
==========  ===============  =================================================
rst_smp_n   8 clk_smp        datapath, streams and flags cleared; the register
                             block keeps its values and accepts transfers;
                             status reads its last values until the first
                             status transfer after release (interface
                             section 3)
hresetn     4 hclk           registers return to reset values; a block that
                             waits for a snapshot waits until it ends; the
                             datapath goes on
==========  ===============  =================================================

A block that requests its snapshot while hresetn is low waits until the
release and takes the register values that the third hclk edge after it
samples. These are the reset values, except that a write to MOD, NP_COEF or
EST_MU whose address phase is on the first hclk edge after the release
applies to that block. A write behind an IDLE transfer or a read lands on the
fourth edge and is not taken.

Each reset must outlast the other side's answer to the handshake signals
that it drops, which takes three edges of the other side's clock (two
synchronizer flops and the register behind them) and so at most 60 ns for
rst_smp_n and 37.5 ns for hresetn at the clocks of section 13.1.

13.3 Phase after reset
----------------------

While rst_smp_n is asserted the phase counter is held at 0, so both clock
gates are closed and clk_eq and clk_blk are low from the second clk_smp edge
after the assertion. The reset synchronizer's output rises on the second
clk_smp rising edge after rst_smp_n is released, or on the third when the
release falls within the setup and hold window of the first. Edges are
numbered from that one, edge 0, and the counter value of an edge is the one
that it loads.

The first edges after the release are listed in the table below.

=====  =======  ============  ============
Edge   Counter  clk_eq        clk_blk
=====  =======  ============  ============
0      0        low           low
1      1        low           low
2      2        first rise    low
3      3        low           low
4      0        rises         first rise
=====  =======  ============  ============

On every later edge n the counter becomes n modulo 4. clk_eq rises on every
even edge and clk_blk on every edge that is a multiple of 4, where all three
clocks rise together. A reset of hresetn alone touches neither the counter
nor the gates, and the phase runs on through it.

14 Modes
========

In functional mode test_mode and scan_en are 0. In scan shift mode both are 1:
the clock gates pass clk_smp through their test enable, the hclk mux selects
clk_smp, the rst_smp_n synchronizer is bypassed, and clk_smp at 20 MHz is the
only clock. The scan ports stand in the RTL with scan_out tied low.

While scan_en is 1 the SRAM wrappers hold csb0 and csb1 of every macro high
and web0 high, so the shift neither writes the memories nor draws their
access current. With scan_en at 0 the macros take the selects of the design
unchanged.

15 Figures from the RTL
=======================

The figures below are taken from the RTL. The figures of the first synthesis
and of the first RTL simulation are added to this section when they exist.

15.1 Unit timing
----------------

The schedule is built on the unit timing constants of ``fde_pkg`` listed in the
table below, in clk_smp cycles unless stated otherwise, for E = 16. Each one
follows its unit's RTL.

=================  =====  ===================================================
Constant           Value  Meaning
=================  =====  ===================================================
TRANSFORM_DEPTH    18     engine pipeline depth p (section 4.1)
WEIGHTING_DEPTH    12     weighting start to the product of bin 0
WEIGHTS_DEPTH      8      clk_blk cycles from the u_chan read of a bin to its
                          u_wgt write
WEIGHTS_LEAD       7      weight computer start to the first u_chan read
SLICER_LEAD        2      sweep start to the first u_time read
SLICER_DECISION    8      u_time read to its tail decision
SLICER_WRITE       9      u_time read to its write-back and u_dec write
REGENERATOR_DEPTH  7      constant term of R (section 9.2)
ESTIMATOR_DEPTH    55     clk_blk cycles of an estimation beyond its 33
                          sweeps, ESTIMATOR_LANES x ESTIMATOR_SWEEP + 5
                          (49 at E = 8, 65 at E = 24)
OUTPUT_DEPTH       4      last u_time read of a block to drained
=================  =====  ===================================================

15.2 Schedule
-------------

The offsets from the block start S are listed in the table below for the
three ends and the middle of the span range. ``scripts/schedule.py`` computes
them as the sequencer's constant functions do and prints every margin.

===========================================  ======  ======  ======
Offset (clk_smp cycles from S)               E = 8   E = 16  E = 24
===========================================  ======  ======  ======
Pass 1 forward, first input point            4       4       4
Channel frame                                260     260     260
Pass 1 weighting (hold point)                508     508     508
Pass 1 inverse                               520     520     520
Pass 1 sweep                                 1020    1028    1020
Last tentative tail decision                 1068    1092    1100
Accumulators complete                        1137    1173    1171
Pass 2 forward                               890     934     940
Weight computer                              1356    1400    1408
Pass 2 weighting                             1392    1436    1444
Pass 2 inverse                               1404    1448    1456
Pass 2 sweep                                 1936    1980    1988
Last write-back of the pass 2 sweep          2417    2461    2469
Output drained                               2442    2494    2510
Estimation start                             2568    2568    2568
===========================================  ======  ======  ======

The margins that limit the schedule are listed in the table below. The
others are larger.

===========================================  ======  ======  ======
Figure (clk_smp cycles)                      E = 8   E = 16  E = 24
===========================================  ======  ======  ======
Regenerator bound R                          69      81      71
Accumulators complete before pass 2 tail     0       0       0
Regeneration loop under 288                  218     206     216
Output drained before the next hold point    113     61      45
Estimation (4 x ESTIMATOR_DURATION)          1648    1540    1580
Estimation end before channel frame b+2      136     244     204
===========================================  ======  ======  ======

15.3 Size
---------

The first synthesis counted the cells by unit at E = 16 and E = 8 (run record
r01). E does not change the transform, the weighting or the weight computer,
and at E = 8 the design comes nearest the planned 36,000 cells, so
EXCESS_SPAN is 8. The planned size is corrected to the measured one: about
90,000 cells in the flat synthesis, of which 13,700 are buffers, inverters and
ties, and 0.63 mm2 of cells beside the 1.63 mm2 of macros. The core is sized
from that synthesis at 45% (section 16.1).

The cells of the first synthesis at E = 8 are listed by unit in the table
below.

=============  =======  ===================================================
Unit           Cells    Main contents
=============  =======  ===================================================
u_transform    33,581   three pipelined twiddle rotators, eight butterfly
                        stages, register delay lines of stages 2 to 7
u_estimator    18,371   five tap lanes, 41 taps of 21 bits, sample ring
u_weighting    13,405   two complex multipliers
u_weights      12,182   squarers, reciprocal table, two multipliers
u_regenerator  10,738   two product lanes, eight accumulators
u_slicer       8,192    predictor, slicer, soft output
other units    4,353    sequencer, registers, streams, clocks
=============  =======  ===================================================

15.4 Measured latencies
-----------------------

The engine depth p is 21 cycles; the transform's unit
test checks every output point at exactly 256 + p cycles after its input.
The regeneration loop, from the last tentative decision to the first pass 2
input that carries the wrap, is 70 clk_smp cycles at E = 8 against the limit
of 288; the schedule fixes it, and the assertion ``tail_complete`` checks in
every bench run that the accumulators are complete when the pass 2 tail
points are fed.

16 Physical design
==================

16.1 Floorplan
--------------

The core is a 5:1 strip of 5,046 by 1,009 um, sized from the first synthesis
at 45% utilization. The eight macros stand in one row in data-flow order,
bottom edges aligned at 291 um, with 60 um channels between them and u_dec
flush with the east edge. Soft placement blockages keep the channels free of
logic, and a 5 um halo surrounds every macro. The row leaves a south band of
291 um and a north band of about 280 um for the logic, and a west column of
about 610 um in front of u_ring.

The pin sides are listed in the table below.

=================================  ==========================================
Pins                               Side
=================================  ==========================================
s_axis_*                           north edge, west end
m_axis_*                           south edge, east end
clk_smp, rst_smp_n                 west edge, within 20 um of mid-height
every other port                   west edge
=================================  ==========================================

Signals route on met1 to met4, clocks on met3 and met4. met5 carries only
supply.

16.2 Power grid
---------------

The grid has met1 rails of 0.48 um, met4 straps of 1.6 um at a pitch of
27.14 um between and beside the macros, and met5 straps of 1.6 um at a pitch
of 27.2 um over the whole core, joined to the macros' met4 rings. Supply
enters at the met5 strap ends on the west and east edges and at the met4
strap ends on the north and south edges. The static drop must stay within 3%
of the supply on each rail, with 6 mW in every SRAM.

16.3 Clock tree
---------------

The clock limits are listed in the table below. Insertion delay counts from
the block pin to the clock pin of every flop, at each corner.

=============================  ==============================================
Item                           Limit
=============================  ==============================================
insertion delay, clk_smp       3.5 ns
insertion delay, clk_eq and    4.0 ns
clk_blk
skew within a domain           0.6 ns
skew across a crossing         0.6 ns between the flops that a path between
                               clk_smp, clk_eq and clk_blk joins
=============================  ==============================================

clk_smp enters at mid-height of the west edge. Each band has a root of two
sky130_fd_sc_hd__clkbuf_16 side by side beside the pin and one straight
spine along the band's centre line, and no clock wire crosses the macro row.
The tree is drawn over the outline in runs/clock_tree.png, and the units
that it serves in runs/placement_units.png (both made by make pictures from
the clock tree stage of run r28, release 1.4).

==================  ========================================================
Part                Build
==================  ========================================================
root                two clkbuf_16 on one input and one output net, 30 um
                    east of the pin, widened up to four cells where the
                    output slew at ss_100C_1v60 exceeds 0.22 ns
spine               four stages of two sky130_fd_sc_hd__clkinv_16 side by
                    side, widened in the same way, evenly spaced from the
                    root to 100 um short of the band's sixth tap (about
                    0.93 mm apart); no stage drives a split
taps                eight clkbuf_16 per band at the middles of eight equal
                    parts of the core's width, each on the spine's line, so
                    that its stub is a few micrometres long; a tap behind an
                    odd number of stages has a clkinv_16 ahead of it
last stage          carries the three farthest taps, which need no polarity
                    inverter
padding             sky130_fd_sc_hd__clkbuf_8 buffers between the spine and
                    a tap, shared by all its drivers
branch gates        sdlclkp_4, each into at most four clkbuf_16 leaves
==================  ========================================================

The spine routes on met3 and met4 without a non-default rule. The trunk's
double width and spacing rule of the H tree stopped the spine's global
route twice in its incremental routes (run r22), and the extraction gives
the wider wire no lower resistance (run r11). The tree is built on the
wire figures of a minimum-width met3 signal net (300 ohm/mm, 0.2 pF/mm,
run r11) rather than the figures fitted to the H tree's detours, because a
near tap padded for wire delay that the routed spine does not have would
end late, and the balance on extracted wires takes padding out only of a
tap with a branch over its limit.

The spine is driver-limited, and its delay per millimetre barely depends on
the spacing (run r11). The last stage stands before the last three taps
rather than the last one, because a far tap behind a polarity inverter was
the latest of the tree (run r20). The taps farthest from the pin set the
latency, and every other tap is padded up to them. A tap gets clock
buffers, inverter pairs that track the spine's inverters from ss to ff,
until its latest branch is within a buffer's delay of the latest branch of
the tree before padding. A round adds one buffer to each tap still short by
more than the delay that its last buffer added (0.45 ns assumed before the
first), at the spine's end of the chain, and measures again. A target
taken again each round chased the padding upward, since a buffer into a
tap's drivers behind a slow stub takes over 0.4 ns (run r22).

Every flop sits behind one clock gate cell (sky130_fd_sc_hd__sdlclkp_4) fed by
the tap nearest it in its band. The gates of clk_eq and clk_blk are cloned
for every group of their flops and keep the enables of the originals. The
free clk_smp groups get the same cell with its enable tied high, so that the
three clocks see the same gate delay. A group holds at most 36 flops within
200 um, and larger groups are halved by location until they fit. Each gate
drives one level of sky130_fd_sc_hd__clkbuf_16 leaf buffers, each serving
at most 20 flops of a compact cluster, and at most four leaves, since a gate
into eight leaves took 0.7 ns at ss and one into two 0.39 ns. A group whose
flops would need more leaves is split by count alone. The SRAM clock pins
have gates of their own, so that no gate mixes macros and flops. A tap with
more than 12 gates gets further drivers beside it, each serving a compact
part of its gates. The tree builder builds only the hclk tree below the hclk
mux.

Clock buffers (clkbuf_1 and clkbuf_2) ahead of each gate then bring the
latest register of its branch to that of the slowest functional branch, held
to 3.20 ns at ss from the clk_smp pin on the placement estimates of section
16.5, taking up what the tap padding leaves. They are inverter pairs, whose
delay tracks the spine's from ss to ff, where delay cells slow 2.6 to 3.0
times against about 2.1. The branches are balanced again on extracted wires
after routing (section 16.5).

In scan mode the hclk mux takes clk_smp from a tap of its own on the root net
of its band (clock_tap_hclk). The padding brings that tap to the others'
arrival, so that the mux and the hclk tree stand where a gate and its leaves
stand elsewhere, and the hclk registers are part of the scan-mode balance
and clock report. That branch does not set the target, since it is timed in
scan mode only, and in functional mode the mux passes hclk from its own pin.

Release 1.1 built each band's trunk as a balanced H: a band trunk to the
middle of the strip, then a stage to each side and two levels of halving
into the eight taps (flow/clock_htree.tcl, setting CLOCK_TREE_SHAPE = htree).
Its trunk took 2.47 to 2.82 ns at ss on extracted wires (run r18), because
every path was 5.2 to 5.7 mm long through three split stages, each dearer
than a stage with one load.

Insertion delay is measured from the block pin. A register's latency is its
clock arrival less the pin's own arrival at the same corner and derate, with
the 5% late derate kept, and the crossing skew report counts its latencies
in the same way. The driving cell that the constraints put on every input
(sky130_fd_sc_hd__buf_4) stands for the chip's clock driver outside the
block, so its delay is not part of the block's insertion. OpenSTA adds that
delay on the arc from the port to the cells on the pin's net, so the pin's
arrival is read at the inputs of those cells, which stand beside the pin.
The driving cell's delay and the pin's input capacitance are given to
integration as figures of their own (integration notes, section 5.3).

16.4 Scan chains
----------------

Scan replaces every flop but the first stages of the five synchronizers.
Eight chains are stitched by location after global placement. The hclk flops
form chain 7 alone. The others are taken in the order clk_smp, clk_eq,
clk_blk, each walked in columns of 40 um along the south band and back along
the north band, and cut into seven chains of equal length. A lockup latch
(sky130_fd_sc_hd__dlxtn_1), open while the launching branch's clock is low,
joins two branches wherever a chain changes branch. The flow writes the
chains to build/flow/reports/scan_chains.rpt.

16.5 Repair and ECO
-------------------

Setup and the electrical limits are repaired at ss_100C_1v60 after
placement, after the clock tree and again on the global routes, with the
nets that a repair changes routed again. Hold is repaired at ff_n40C_1v95
with that corner loaded alone, first in functional mode and then in scan
mode, where the shift paths and the reset bypass are timed. Case analysis on
test_mode and scan_en is lifted around each electrical repair, since it hides
their nets from the repair.

After detailed routing and antenna repair, nine ECO passes run on the
routed database: the clock branches trimmed and then balanced in functional
mode at ss_100C_1v60; setup and the electrical limits in functional mode at
ss_100C_1v60; four sizing passes with the same aims at that corner (the resize
pass, run twice, a third pass that also puts repeaters halfway along long
nets, and a fourth pass); hold in functional mode at ff_n40C_1v95; and hold
in scan mode at ff_n40C_1v95. Each reads wires
extracted in a session of its own, repairs, keeps every cell but the new and
resized ones in place, and routes again only the nets whose pins changed or
whose cells moved or abut a moved cell. While it repairs, a pass times every
net whose pins differ from the routed block's on a placement estimate of its
pins and every other net on its extracted wires, and a resized cell's nets
keep their extracted wires; the incremental global route that guides the
rerouting opens after the repair, and each net that the repair created or
rewired is made anew for it. A pass that finds nothing to repair leaves the
database as it is.

Two clock passes run first, so that the hold passes see the final tree.
The trim pass takes delay out of the tree where a functional branch's
latest register is later than 3.40 ns at ss from the clk_smp pin: its tap
loses padding buffers from the tap's end, fewest first and never the last
one, which the spine's stage drives, until that register less the arrival
of the stages left out is within 3.40 ns, and a branch still later loses
the clock buffers of the clock tree stage ahead of its gate in the same
way. Its report lists each tap and branch trimmed and each branch left
later than 3.40 ns. The balance pass then times the trimmed tree on its own
extraction, trims in the same way a branch still over 3.40 ns, and gives
every branch whose latest register runs earlier than the latest functional
register, held to 3.40 ns, by at least a clkbuf_2's delay in place (counted
at 0.23 ns) a chain of clkbuf_2 ahead of its gate.

Ahead of its repair, the setup pass sizes up, a step at a time and at
most three steps, the driver of every signal net over slew or load on the
extracted wires, and puts a buffer against every SRAM output over its load,
since repair_design times the nets that it changes on placement estimates,
which fall short of a long net's routed wire. In each step the SRAM outputs
are buffered before any driver is sized, and the changed nets are timed
again before repair_design runs: once parasitics are estimated, every direct
edit of the database (a cell sized with replace_cell, a cell or connection
made in the database) leaves its nets marked for estimating again, and the
resizer's next netlist change stops with EST-0104 while any net is so
marked. The nets that the setup
pass's own repair creates are timed on such estimates too, so the resize
pass that follows reads the extraction of its routing, sizes drivers up and
puts a buffer against a driver at its largest size that stays over slew,
without repair_design and with repair_timing held to sizing. The resize
pass runs twice. A third pass also puts a buf_8 halfway between a driver
still over slew and its loads, and a fourth follows. The third and fourth
make no pin swap, since a swap moves a net onto another pin and off its
extracted wire, and the fourth sizes to a 50 ps margin. Every pass that
changes the block ends with rounds of antenna repair of its own (diodes and
incremental routing, as in the antenna stage), since its cells and wires can
leave nets over the ratio. The final stage fills the rows on the result of
the last pass.

From the clock tree on, placement-stage estimates of clock wires take 400
ohm/mm and 0.2 pF/mm, fitted to run r14's extracted tree, in place of the
platform's met3 and met4 figures, which put that tree's latest register
0.32 ns early at ss.

