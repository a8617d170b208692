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
``tdec_middle_array.sv:90``, bit 1 of the zero     The same kind of change in the first middle pass. Same
start inverted                                     reading.
``tdec_seq.sv:172``, ``middle_kind`` stuck at 1    ``middle_kind`` is set again at every pass start and only
when a pass ends                                   qualifies signals in the run and drain phases, so holding
                                                   it between passes changes nothing seen at the ports.
================================================== =========================================================

The first draw ran at commit 3234e08. Frame 9 (Es/N0 -6 dB, small LLRs) was
then added to the workload run to move marginal decisions (commit 5b7ffcc),
and the same draw ran again with the same four survivors. The two start-alpha
mutants remain listed as misses of the top-level bench.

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
