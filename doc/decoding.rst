Decoding algorithm
==================

This chapter defines every number that the decoder produces. The reference
model (``model/tdec_model.py``) follows it step by step, and the RTL must
match the model bit for bit on every output beat and status word.

Code
----

The transmitter encodes a frame of 1,024 information bits u(0) to u(1023).

* Outer code: rate 1/2, four states, feedforward, generators 7 and 5 (octal).
  With u(-1) = u(-2) = 0, c(2t) = u(t) xor u(t-1) xor u(t-2) and
  c(2t+1) = u(t) xor u(t-2), for t = 0 to 1023.
* First interleaver: a1(j) = c(pi1(j)), j = 0 to 2047.
* First accumulator: m(j) = m(j-1) xor a1(j), with m(-1) = 0.
* Second interleaver: a2(n) = m(pi2(n)), n = 0 to 2047.
* Second accumulator: x(n) = x(n-1) xor a2(n), with x(-1) = 0.

The channel carries x(0) to x(2047). No trellis is terminated.

Both interleavers are quadratic permutation polynomials over 2,048 positions,
pi(i) = (f1 i + f2 i^2) mod 2048.

=========== ===== =====
interleaver f1    f2
=========== ===== =====
pi1         31    64
pi2         45    96
=========== ===== =====

Log-likelihood ratios
---------------------

Every soft value is L = ln(P(b = 0) / P(b = 1)), so a positive value favours a
zero bit. A channel LLR C(n) for x(n) is the 6-bit two's complement number in
bits 5 to 0 of byte lane n mod 8 of input beat floor(n / 8). Bits 7 and 6 of
the lane are ignored, and -32 is read as -31. Every LLR of a beat at or beyond
the frame's stored beat count reads as zero.

Extrinsic and a priori values are 8-bit two's complement in the range -127 to
127.

Trellises and branch metrics
----------------------------

Each array runs a max-log-MAP recursion over its own trellis. A branch metric
adds, for each bit that labels the transition, the bit's a priori or channel
LLR if the bit is 0 and nothing if it is 1.

====== ================================ =========================== ============================================
array  state before step                transition labels           branch metric
====== ================================ =========================== ============================================
inner  s = x(n-1)                       a = a2(n), x = s xor a      (a = 0 ? A2(n) : 0) + (x = 0 ? C(n) : 0)
middle s = m(j-1)                       a = a1(j), m = s xor a      (a = 0 ? A1(j) : 0) + (m = 0 ? AM(j) : 0)
outer  s = 2 u(t-1) + u(t-2)            u = u(t), next 2u + u(t-1),
                                        c0 = c(2t), c1 = c(2t+1)    (c0 = 0 ? B0(t) : 0) + (c1 = 0 ? B1(t) : 0)
====== ================================ =========================== ============================================

Every state has two incoming and two outgoing transitions.

The a priori inputs come from the extrinsic outputs of the neighbouring
arrays, through the interleavers:

====== ============================================ ==============================================
input  meaning                                      source
====== ============================================ ==============================================
C(n)   channel LLR on x(n)                          channel buffer
A2(n)  a priori on a2(n)                            middle extrinsic on m at position pi2(n)
AM(j)  a priori on m(j)                             inner extrinsic on a2 at position n with pi2(n) = j
A1(j)  a priori on a1(j)                            outer extrinsic on c at position pi1(j)
B0(t)  a priori on c(2t)                            middle extrinsic on a1 at position j with pi1(j) = 2t
B1(t)  a priori on c(2t+1)                          middle extrinsic on a1 at position j with pi1(j) = 2t + 1
====== ============================================ ==============================================

A2 reads as zero in the inner pass of iteration 1, and A1 reads as zero in the
first middle pass of iteration 1, because no pass of the current frame has
written them yet. No value from an earlier frame is ever used.

State metrics
-------------

State metrics are 10-bit two's complement numbers that wrap around and are
never rescaled. The forward metric after step k is

  alpha(k+1, s') = max over the two transitions s -> s' of alpha(k, s) + g(k, s, s')

and the backward metric before step k is

  beta(k, s) = max over the two transitions s -> s' of beta(k+1, s') + g(k, s, s').

Each maximum of two candidates X + gx and Y + gy, where X and Y are stored
metrics and gx and gy branch metrics, is decided by

  d = wrap(X - Y) + (gx - gy)

where wrap() reads the 10-bit difference as a signed number from -512 to 511
and the sum is formed exactly (12 bits suffice). The first candidate wins when
d >= 0. The new metric is the winner's sum modulo 1,024. A tie gives the same
value either way.

This is exact as long as the true difference X - Y lies between -512 and 511.
The branch-metric difference never enters the 10-bit wrap, so the bound is on
the spread of the stored metrics alone. The reference model asserts it on
every compare.

Metric bounds
-------------

The spread of the metrics of one step is bounded as follows, with ``|A| <= 127``
for a priori values and ``|C| <= 31`` for channel LLRs.

* Two-state trellises (inner and middle): the spread after any step is at most
  the sum of the two input magnitudes, 158 for the inner array and 254 for the
  middle array, whatever the spread before it.
* Four-state outer trellis: every state is reached from every other state
  in two steps, and one step's branch metrics span at most ``|B0| + |B1| = 254``,
  so the spread after two or more steps is at most 2 x 254 = 508.
* Start values: the state-zero start puts every other state at -256. After
  the first step the spread is at most 256 + 254 = 510, and from the second
  step on the bounds above hold.

Every stored spread therefore stays below 512. The extrinsic maxima use
metrics relative to state 0 (below), so each candidate is at most
510 + 508 + 254 = 1,272 in magnitude. From every state one transition carries
b = 0 and one carries b = 1, so the raw output is at most one beta spread plus
one branch-metric span, 508 + 254 = 762. Both fit in 12 bits.

Extrinsic outputs
-----------------

At step k the relative metrics are

  ra(s) = wrap(alpha(k, s) - alpha(k, 0))    and    rb(s') = wrap(beta(k+1, s') - beta(k+1, 0)).

For an output bit b, each transition contributes ra(s) + rb(s') plus the
branch metric without the term of b itself. The raw output is the maximum
over transitions with b = 0 minus the maximum over transitions with b = 1,
formed exactly in 12 bits. The extrinsic value is

  E = sat127((3 x raw) >>> 2)

where >>> is an arithmetic shift (rounding toward minus infinity) and sat127
clamps to -127 to 127.

====== ====================================== =================================
array  outputs                                term left out of the branch metric
====== ====================================== =================================
inner  extrinsic on a2(n)                     A2(n)
middle extrinsic on a1(j), extrinsic on m(j)  A1(j), AM(j)
outer  extrinsic on c(2t), c(2t+1)            B0(t), B1(t)
outer  APP of u(t)                            none (the whole branch metric)
====== ====================================== =================================

The decision on u(t) is 1 if the APP is negative, else 0. The APP is not
scaled or saturated.

Windows and sub-windows
-----------------------

Each array splits its trellis into four windows that run in lockstep. Window w
covers local steps k = 0 to K - 1 at trellis positions K w + k, with K = 512
for the inner and middle arrays (positions n or j) and K = 256 for the outer
array (info steps t). A window's steps form sub-windows of 16 steps, sub-window
i covering k = 16i to 16i + 15.

The forward recursion runs over the whole window. The backward recursion of a
sub-window starts from beta at its end, local step 16i + 16:

+-------------------------------+--------------------------------+-----------------------------------------+
| case                          | array's first pass of the      | later passes                            |
|                               | frame                          |                                         |
+===============================+================================+=========================================+
| forward start, window 0       | state zero: 0 for state 0, -256 for the others                           |
+-------------------------------+--------------------------------+-----------------------------------------+
| forward start, window w > 0   | all zero                       | alpha at local step K of window w - 1,  |
|                               |                                | from the end of the array's previous    |
|                               |                                | pass                                    |
+-------------------------------+--------------------------------+-----------------------------------------+
| backward start, last          | window 3: all zero. Window w < 3: beta at local step 0 of window w + 1,  |
| sub-window                    | computed in the current pass                                             |
+-------------------------------+--------------------------------+-----------------------------------------+
| backward start, other         | all zero                       | beta at local step 16i + 16, computed   |
| sub-windows                   |                                | in the array's previous pass            |
+-------------------------------+--------------------------------+-----------------------------------------+

The "array's previous pass" is the previous pass of the same array in the same
frame. The middle array runs twice per iteration, so its previous pass can be
in the same iteration.

Schedule
--------

A frame is decoded in six iterations. Iterations 1 to 5 run the inner, middle,
outer and middle passes. Iteration 6 runs the inner, middle and outer passes
only, 23 passes in all. Each pass reads only values written by earlier passes.

The decisions of the iteration-6 outer pass are the decoded bits. The
disagreement count is the number of positions t whose decision in the
iteration-5 outer pass differs from the one in the iteration-6 outer pass, 0
to 1,024. It is reported and never used to stop decoding.
