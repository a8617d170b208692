r03: mutants
============

``signoff run signoff/tdec.toml --only mutants`` drew 30
mutants over all modules and 20 more in control logic, and the ten bench runs
caught 27 of 30 and 19 of 20 (bars: 26 of 30 and 14 of 20). Eighteen and 96
draws were set aside by the tool's rule (a RAM's idle pins, unused reads,
order of words or scan mode) and redrawn.

The four survivors:

================================================== =========================================================
mutant                                             reading
================================================== =========================================================
``tdec_row_gather.sv:27``, ``!out_half`` stuck     The gather register also loads in the second half. The
at 1 in the outer decision gather                  row is written in that same cycle from the register's old
                                                   value, so no output can change. Not caught, and no test
                                                   can catch it.
``tdec_inner_array.sv:89``, bit 10 of window 1's   The carried start alpha of one range is off by one in one
end alpha stuck at 0                               state. A two-state recursion forgets its start after one
                                                   step, so at most one extrinsic per pass moves by one step
                                                   of the 3/4 scaling, and no decision of the ten vector
                                                   frames changes. The SISO unit tests compare every
                                                   extrinsic and would catch it, but they are not a bench of
                                                   the top.
``tdec_middle_array.sv:90``, bit 1 of the zero     The zero start of range 3 in the first middle pass. No
start inverted                                     frame can reach it, see section "Frames for the
                                                   start-alpha mutants".
``tdec_seq.sv:172``, ``middle_kind`` stuck at 1    ``middle_kind`` is set again at every pass start and only
when a pass ends                                   qualifies signals in the run and drain phases, so holding
                                                   it between passes changes nothing seen at the ports.
================================================== =========================================================

The first draw ran at commit 3234e08. Frame 9 (Es/N0 -6 dB, small LLRs) was
then added to the workload run to move marginal decisions (commit 5b7ffcc),
and the same draw ran again with the same four survivors. Frame 11 now catches
the inner start-alpha mutant, and the middle one cannot be caught at the top,
as the last section shows.

Draw at commit 04c5b4d
----------------------

After the core-reset change the tool drew again (``make function``, which
now also runs coverage). The bench caught 26 of 30 and 19 of 20. Four of the
survivors are the ones above. The fifth is new:

==================================================== =========================================================
mutant                                               reading
==================================================== =========================================================
``tdec_clock_gate.sv:19``, ``u_cg_outer.reset_hold`` The outer array's clock gate stays open. Every register
stuck at 1                                           behind it already has its own enable, so no output
                                                     changes, and only power shows the fault. A check in the
                                                     idle run that counts edges of the four gated clocks
                                                     caught it, but it reads signals inside the design, which
                                                     the sign-off's bench rules forbid, so it was not kept.
                                                     Listed as a miss of the bench. The idle power check
                                                     (``make own-power``) measures the same gate's effect.
==================================================== =========================================================

Frames for the start-alpha mutants
----------------------------------

Both mutants were applied to a private copy of the model's array pass. The
inner one clears bit 0 of state 1 in the end alpha that range 1 hands to
range 2, in every inner pass after the first. The middle one starts state 0 of
range 3 at 2 instead of 0 in the first middle pass. Frames were made with the
generator's conventions (random information bits, BPSK with Gaussian noise,
two LLR steps per nat, clipped to +-31) and decoded with the true model and
with each copy. A frame counts as a catch when its output beats or status
differ. LLR scaling was not varied apart from what Es/N0 does.

The search decoded 174 frames. The first 30 used information seeds from 5000
and noise seeds from 6000, and the other 144 seeds from 7000 and 8000:

======== ====== ===================== =====================
Es/N0 dB frames inner mutant caught   middle mutant caught
======== ====== ===================== =====================
-6       22     1                     0
-4       22     3                     0
-3       16     2                     0
-2       22     5                     0
-1       22     3                     0
-0.5     16     4                     0
0        22     7                     0
0.5      16     3                     0
1        16     0                     0
total    174    28                    0
======== ====== ===================== =====================

Frame 11 (``random_m1db``, Es/N0 -1.0 dB, information seed 7414, noise seed
8414) was the strongest catch. The true model gives status 0117 with 433 bit
errors. The inner mutant changes 11,192 extrinsics over the 23 passes, all 32
output beats and the status (0162). ``model/gen_vectors.py`` now writes it as
vector 11, and the bench's ``test=workload`` run offers it as its eighth
frame. The bench needs 12 vectors and fails on the old set of 11.

The middle mutant changed no extrinsic of any pass in any of the 174 frames,
and no frame can change one. In the first middle pass the outer extrinsics
read as zero, so every backward metric is equal in both states and the branch
metric depends only on m. The start alpha is therefore forgotten after one
step and reaches only the outputs of step 0. Step 0 of range 3 is trellis
position 1536, whose a priori on m is the first inner pass's extrinsic at
inner position 1536 (pi2 maps 512 k to 512 k). That position is the first
step of inner range 3, which also starts from equal metrics in its first
pass, so its extrinsic is always 0. With a zero a priori and equal betas,
neither output of step 0 depends on the start alpha. The middle SISO unit
bench, whose random-input passes have nonzero inputs at that step, does catch
a hand-made copy:

.. code-block:: text

   MISMATCH pass 22 range 3 step 0: m 13 a 1, expected 12 0
   FAILED: 0 faults, 1 mismatches, 51200 outputs checked

Bench runs
~~~~~~~~~~

Each mutant was applied by hand to a copy of ``rtl/`` outside the repository
and run with ``BENCH_DESIGN`` pointing to it. The inner mutant fails
``test=workload`` on vector 11 and passes the other nine runs, which do not
offer it:

.. code-block:: text

   ERROR cycle 172239: frame 7 (vector 11) beat 0: expected data 631e6746 tlast 0 tuser 0000, got 6248823e 0 0000
   cycle 173262: frame 7 (vector 11) out, 32 of 32 beats differ
   ERROR cycle 173282: register 1c reads 00000162, expected 00000117

The middle mutant passes all ten runs, as expected. On the true RTL, every
run of ``make bench NUM_CORES=3`` passes before the change (commit 19841de)
and after it:

============================== ================ ================
figure                         before           after
============================== ================ ================
workload frames                7                8
workload simulated cycles      151,838          173,332
workload run time              710 ms           804 ms
ten runs together              3.39 s           3.20 s
frame time                     21,494 cycles    21,494 cycles
latency                        21,498 cycles    21,498 cycles
start to first output          21,495 cycles    21,495 cycles
============================== ================ ================

The run times are single samples on a shared machine. The simulated cycles
before the change come from r13's bench log, which ran the same bench and
vectors. The gate-level runs and the idle power check were not run again.

The mutant draw ran again in ``make ci`` on a clean clone of commit d8eb422
(``signoff run --only lock,design,bench,coverage,mutants``, 454 s at 8
threads while a detailed route used 14 more). The bench caught 27 of 30 and 19 of 20. The survivors are the
middle start-alpha mutant (``tdec_middle_array.sv:90``), the gather and
clock-gate mutants (``tdec_row_gather.sv:27``, ``tdec_clock_gate.sv:19``)
and the control mutant ``tdec_seq.sv:172``, all with their readings above.
The inner start-alpha mutant is caught. The gate-level
runs replay ``test=workload``, so each gate-level start of that run will take
about 20 s longer (r13's took 138 to 145 s for seven frames). The idle power
check compares against the workload's activity, which now includes frame 11.
