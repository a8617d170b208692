Runs
====

Each row is one flow run. Slack is in ps, at the slow corner for setup and
the fast corner for hold; placement figures use placement parasitics and
ideal clocks. Area is the standard-cell area in um2.

===== ======== ======= ============ ========= ============ ======= ========== ====== ======== =========
run   commit   windows stage        WNS       TNS          hold    overflow   DRC    cells    area
===== ======== ======= ============ ========= ============ ======= ========== ====== ======== =========
r01   4448dc9  4       synthesis    none      none         none    none       none   78,960   11,272
r01   b8cebb1  2       synthesis    none      none         none    none       none   63,401   9,172
r02a  4448dc9  4       placement    -338.0    -348,401.6   -10.1   not run    none   77,591   not kept
r02   3234e08  2       placement    +39.8     0.0          -10.9   not run    none   61,314   10,350
r02b  8d4324b  2       placement    +24.0     0.0          -10.9   not run    none   not kept 10,350
r04   8d4324b  2       clock tree   -170.0    -602.4       -45.4   not run    none   not kept not kept
r04   8d4324b  2       global route -199.3    -9,653.2     -44.1   0          none   74,302   15,832
r05a  c390d83  2       clock tree   -182.4    -282.8       -30.9   not run    none   not kept not kept
r05a  c390d83  2       global route -116.1    -8,437.9     +13.2   0          none   not kept not kept
r05b  04c5b4d  2       placement    +22.3     0.0          -10.8   not run    none   61,420   not kept
r05b  04c5b4d  2       clock tree   -1.5      -1.5         -200.5  not run    none   not kept not kept
r06   a03a5c9  2       clock tree   0.0       0.0          -33.0   not run    none   70,748   not kept
r06   a03a5c9  2       global route -4.3      -6.5         -8.2    0          none   not kept not kept
r06   a03a5c9  2       route, 1st   not run   not run      not run 0          26,041 not kept not kept
r07   02d5290  2       placement    +63.6     0.0          -10.8   not run    none   61,199   not kept
r08   3608f32  2       clock tree   -0.7      -0.7         -21.8   not run    none   not kept not kept
r08   3608f32  2       global route -4.0      -4.0         +15.0   0          none   not kept not kept
r09   ce1311f  2       clock tree   -0.7      -0.7         -21.8   not run    none   not kept not kept
r09   ce1311f  2       global route -4.0      -4.0         +15.0   0          none   not kept not kept
r09   4e39b5d  2       route, ECO   +34.0     0.0          -35.1   0          5      70,430   15,872
r10   ec28135  2       placement    +30.7     0.0          -10.9   not run    none   61,220   not kept
r10   af187a4  2       clock tree   0.0       0.0          -45.7   not run    none   not kept not kept
r10   af187a4  2       global route +1.7      0.0          0.0     0          none   66,675   not kept
r10   2841c6c  2       route, 1st   not run   not run      not run 0          23,183 not kept not kept
r11   8a97c9f  2       placement    +13.0     0.0          -10.8   not run    none   61,437   not kept
r11   8a97c9f  2       clock tree   0.0       0.0          -20.1   not run    none   not kept not kept
r11   8a97c9f  2       global route +7.8      0.0          +10.1   0          none   not kept not kept
r11   8a97c9f  2       route        +38.8     0.0          -30.7   0          0      not kept not kept
r11   922a082  2       route, ECO   +29.1     0.0          -5.5    0          0      not kept not kept
r11   2673d6d  2       sign-off     +29.1     0.0          -5.5    0          0      67,329   10,901
r12   782825e  2       clock tree   0.0       0.0          -54.7   not run    none   not kept not kept
r12   893d64b  2       global route -4.3      -11.2        +11.7   0          none   not kept not kept
r13   f2b7120  2       global route -4.3      -11.2        +11.7   0          none   not kept not kept
r13   f2b7120  2       route        +15.2     0.0          -14.0   0          0      not kept not kept
r13   f2b7120  2       route, ECO   +10.4     0.0          -7.5    0          0      not kept not kept
r13   f2b7120  2       sign-off     +10.4     0.0          -6.0    0          0      68,198   10,987
r14   01b87e5  2       placement    +32.4     0.0          -11.1   not run    none   not kept not kept
r14   01b87e5  2       clock tree   0.0       0.0          -46.2   not run    none   not kept not kept
r14   01b87e5  2       global route -1.8      -3.2         +13.0   0          none   not kept not kept
r14   01b87e5  2       route, 1st   not run   not run      not run 0          19,735 not kept not kept
r15a  d0d52c7  2       placement    -323.6    -24,977.3    -10.8   not run    none   not kept not kept
r15b  d0d52c7  2       placement    -398.5    -28,395.4    -10.9   not run    none   not kept not kept
r15c  d0d52c7  2       placement    -641.0    -52,231.9    -10.9   not run    none   not kept not kept
r17   4f0a490  2       placement    +1.0      0.0          -10.9   not run    none   not kept not kept
r17   4f0a490  2       clock tree   0.0       0.0          -65.9   not run    none   not kept not kept
r17   4f0a490  2       global route +3.2      0.0          +2.1    0          none   not kept not kept
r17   4f0a490  2       route, 1st   not run   not run      not run 0          18,915 not kept not kept
r18   4f0a490  2       placement    -0.9      -1.2         -10.8   not run    none   not kept not kept
r18   4f0a490  2       clock tree   0.0       0.0          -47.6   not run    none   not kept not kept
r18   4f0a490  2       global route +5.8      0.0          +2.6    0          none   not kept not kept
r18   4f0a490  2       route, 1st   not run   not run      not run 0          14,643 not kept not kept
r19   3fe9795  2       clock tree   0.0       0.0          -32.7   not run    none   not kept not kept
r19   9fb3d44  2       clock tree   0.0       0.0          -30.4   not run    none   not kept not kept
r20   eca0c57  2       placement    +24.5     0.0          -11.0   not run    none   57,098   not kept
r20   eca0c57  2       clock tree   0.0       0.0          -35.5   not run    none   not kept not kept
r21   a5277e8  2       global route -12.1     -66.6        -1.6    0          none   63,779   not kept
r21   a5277e8  2       route, 1st   not run   not run      not run 0          14,783 not kept not kept
r21   a5277e8  2       route        +4.9      0.0          -20.8   0          0      not kept not kept
r21   a5277e8  2       route, ECO   +5.5      0.0          -8.9    0          0      not kept not kept
r21   a5277e8  2       sign-off     +4.6      0.0          -8.9    0          0      63,787   11,152
r22   1598954  2       global route -12.1     -66.6        +9.5    0          none   63,789   not kept
r22   1598954  2       route, 1st   not run   not run      not run 0          14,616 not kept not kept
r22   1598954  2       route        +8.1      0.0          -13.8   0          0      not kept not kept
r22   1598954  2       route, ECO   +8.8      0.0          +0.4    0          0      not kept not kept
r22   1598954  2       sign-off     +6.9      0.0          +0.4    0          0      63,797   11,153
r23   5487577  2       sign-off     +6.9      0.0          +0.4    0          0      63,797   11,153
r24   trial    2       clock tree   0.0       0.0          +0.6    not run    none   not kept not kept
r24   trial    2       global route +45.4     0.0          +4.2    0          none   62,326   not kept
r25   61fd977  2       global route +6.7      0.0          +4.0    0          none   not kept not kept
r25   61fd977  2       route        -29.3     -48.0        -7.7    0          0      not kept not kept
r25   61fd977  2       route, ECO   +10.2     0.0          +0.4    0          0      not kept not kept
r25   61fd977  2       sign-off     +10.2     0.0          +5.6    0          0      62,263   11,035
r25   trial    2       clock tree   0.0       0.0          -1.3    not run    none   not kept not kept
r25   trial    2       global route +41.0     0.0          +4.0    0          none   not kept not kept
r26   8423005  2       global route +41.0     0.0          +4.0    0          none   not kept not kept
r26   8423005  2       route        +30.2     0.0          +1.3    0          0      not kept not kept
r26   8423005  2       route, ECO   +10.8     0.0          +9.2    0          0      not kept not kept
r26   8423005  2       sign-off     +10.8     0.0          +9.2    0          0      62,355   11,021
r26b  7a8d408  2       sign-off     +10.8     0.0          +9.2    0          0      62,355   11,021
===== ======== ======= ============ ========= ============ ======= ========== ====== ======== =========

Records: ``r01-first-synthesis.rst``, ``r02-placement-two-windows.rst``,
``r03-mutants.rst``, ``r04-clock-tree.rst``,
``r05-clock-tree-and-reset.rst``, ``r06-first-route.rst``,
``r09-routed.rst``, ``r10-tree-and-grid.rst``, ``r11-root-gates.rst``,
``r12-port-enables.rst``, ``r13-clean-checkout.rst``,
``r14-clock-and-layers.rst``, ``r15-placement-regions.rst`` (the r15 rows
are placement trials on r14's floorplan with region scripts that are not
kept), ``r16-port-gates.rst`` (a trial to the clock tree, power only),
``r17-padding-and-port-gates.rst`` (a full run whose router was lost),
``r18-cells-and-density.rst`` (a trial into routing with fewer AND-OR cells
and a lower density), ``r19-seq-gate.rst`` (a trial to the clock tree of the sequencer gate, with
the tree stage run again on two flow changes), ``r20-merged-flow.rst`` (the
merged flow to global route; its placement row is CI's placement of the
same commit), ``r21-merged-flow-routed.rst`` (r20 continued through
detailed routing and sign-off), ``r22-clean-checkout-pass.rst`` (``make
signoff`` from a clean checkout to SIGNOFF PASS), ``r23-release.rst`` (the
release run of release 1.0), ``r24-clock-tree-trials.rst`` (trials of the
clock tree and SRAM clock gates of release 1.1 from the placed design; the
clock-tree row is trial t16, the flow of commit 5084253, and the global-route
row trial t12), ``r25-release-attempt.rst`` (the first release run of
release 1.1, which failed on slew and the record check, and the trials on its
databases that followed; its trial rows are trial t24, the flow of the
commit after that record, from r25's placement), ``r26-release.rst`` (the
release run of release 1.1; its r26b row is ``signoff`` again on r26's
layout with the shift mode timing ``scan_en``). The latency and frame time of
every frame, on the RTL and on r26's final netlist, are in
``latency-record.rst``, and the restart after an output stall in
``restart-record.rst``.

The records "Register fanout" and "Cloned registers" are generated.
``make own-fanout`` and ``make own-clones`` write them to ``build/own`` on
every run, and with the run named (for example ``OWN_RUN=r14``) they renew
the copies in ``runs/`` as well. The copies there now are from run r26.

Runs r05b and r06 share their synthesis and placement. Run r07 is the
placement of CI's clean-clone run below, with the loader's ready flop closing
on ``core_open`` (63,364 cells at synthesis). Run r08 took the same RTL
through the clock tree and global route at 14 threads with the M2 and M3
adjustments of ``flow/fastroute.tcl``: 0 overflow, 458,680 um of wire, M2
demand 166,710, one setup endpoint 4.0 ps short
(``u_loader/discarding``) and hold met. It was stopped there. Run r09
repeats r08 and goes on to detailed routing, the threshold swaps of
``flow/eco.tcl`` and GDS; its last row is the extracted layout after the
swaps, and its area is the flow's design area with the 4,213 um2 of macros
and without fillers. The DRC column of a
detailed-routing row is the router's own count after that iteration.

Run r11's route rows are its routed layout, extracted by the routed ECO
before and after its threshold swaps and hold-path slowing (no buffers).
Run r12 repeats r11's RTL with the synthesis of commit 782825e and the core
fixed at RTL freeze; its global-route row includes the hold mend of commit
893d64b.
Run r13 is ``make signoff`` from a clean checkout of commit f2b7120, at 14
threads; up to global route it repeats r12 exactly. Its route rows are the
routed layout as the routed ECO extracted it, before and after the ECO, and
its sign-off row is ``signoff`` on the final layout.
Run r22 is ``make signoff`` from a clean checkout of commit 1598954, at 14
threads, on a faster machine than r21's. Its route rows are read in the
same way; the hold figure of its ECO row is the worst of the ECO's path
reports at the fast corner, since its summary line is not to be trusted
(see the record), and its sign-off row is the second ``signoff`` run on
the final layout, which gave SIGNOFF PASS.
Run r25 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--release`` from a clean
checkout of commit 61fd977. Its route rows are the routed ECO's first and
last summary lines, which read a fully updated timer since commit f1916f6.

CI
--

``.ci/run`` on a clean clone of commit ea31183 with an empty home folder
passed in 33 minutes at 8 threads: model tests 13 passed, 0 failed;
``signoff`` lock, design, bench and mutants passed (mutants 328 s); the flow
through placement, its checks, the flipped-macro case (rejected as it must
be) and ``signoff --early`` (SIGNOFF PARTIAL, lock, placement, exceptions,
constrained and sdc passed).

``.ci/run`` on a clean clone of commit 8335f68 with an empty home folder
passed in 30 minutes at 8 threads, while a flow run used 7 more: model tests
13 passed, 0 failed; ``signoff`` design, bench, coverage and mutants passed
(mutants 333 s); the flow through placement, its checks, the flipped-macro
case and ``signoff --early`` (SIGNOFF PARTIAL). In the clone ``signoff``
reported lock as not applicable, since the locked files that it compares
against were not beside it.

``.ci/run`` on a clean clone of commit 02d5290 with an empty home folder
passed in 32 minutes at 8 threads, alone on the machine: model tests 13
passed; design, bench, coverage and mutants passed (26 of 30 and 19 of 20,
the same five survivors); placement (run r07) with its checks, the
flipped-macro case and ``signoff --early`` (SIGNOFF PARTIAL). The four-state
reset check passed on that run's synthesized netlist.

``.ci/run`` on a clean clone of commit 6cea1d8 with an empty home folder
passed in 23 minutes at 8 threads, alone on the machine: model tests 13
passed; design, bench, coverage and mutants passed (lock not applicable in
the clone); placement with its checks, the flipped-macro case and
``signoff --early`` (SIGNOFF PARTIAL). The placement repeated run r11's
exactly: 61,437 cells, setup +13.0 ps at the slow corner.

``.ci/run`` on a clean clone of commit d0d52c7 with an empty home folder
passed in 36 minutes at 8 threads, while run r14's placement and clock tree
used 14 more. ``.ci/run`` on a clean clone of commit d8eb422 passed in 42
minutes at 8 threads, while r14's detailed route used 14 more: model tests
13 passed, 0 failed; ``signoff`` lock, design, bench, coverage and mutants
passed (mutants 27 of 30 and 19 of 20, 454 s); the flow through placement
with the new cell padding, its checks, the flipped-macro case (rejected)
and ``signoff --early`` (SIGNOFF PARTIAL, lock, placement, exceptions,
constrained and sdc passed). Neither time is the CI's time alone on the
machine.

``.ci/run`` on a clean clone of commit b67dda8 (port gates) passed in 34
minutes at 8 threads, while a build of the same commit to the clock tree
used 6 more: model tests 13 passed, 0 failed; ``signoff`` lock, design,
bench, coverage and mutants passed (27 of 30 and 19 of 20, 320 s); the flow
through placement, its checks, the flipped-macro case (rejected) and
``signoff --early`` (SIGNOFF PARTIAL, lock, placement, exceptions,
constrained and sdc passed).

From commit d39ee95 ``make ci`` runs the model tests and the function checks
on half the cores beside synthesis and placement on the other half, then
the floorplan check with its flipped-macro case, ``check-placed`` and
``signoff --early`` side by side. ``.ci/run`` on a clean clone of that
Makefile passed in 18.6 minutes at 8 threads while run r17's placement and tree
used up to 14 more (mean load 6.9 on 15 cores), and in 22.8 minutes at a mean
load of 17.3. The function checks ended after about 9 minutes (mutants
501 s and 512 s), placement after 16 and 19. Every check printed the same
verdict as the serial run on commit b67dda8, and the ten stage databases
from synthesis to detailed placement had the same checksums as that run's.
A broken model test and a flipped macro each made the whole target fail.
In these clones ``signoff`` reported lock as not applicable, since the
locked files were not beside them.

``.ci/run`` on a clean clone of commit eca0c57 (the AND-OR cells left out,
the sequencer gate and its proof check) with an empty home folder passed in
16.6 minutes at 8 threads, while a build of the same commit used 6 more:
model tests 13 passed, 0 failed; the sequencer gate proof passed and
rejected its bad input; ``signoff`` design, bench, coverage and mutants
passed (27 of 30 and 19 of 20, the same four survivors, 469 s; lock not
applicable in the clone); the flow through placement (57,098 cells, setup
+24.5 ps at the slow corner), its checks, the flipped-macro case (rejected)
and ``signoff --early`` (SIGNOFF PARTIAL, placement, exceptions,
constrained and sdc passed).
