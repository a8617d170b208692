r26: the release run of release 1.1
===================================

Run r26 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--release`` in a clean
clone of commit 8423005, placed beside the specification's locked files so
that ``signoff`` compared the lock, with ``build/`` a link to an empty
folder, alone on the machine. It started at 17:56 and ended at 20:22:
2 hours 26 minutes 26 seconds for the whole target, of which detailed
routing took 91 minutes (15,629, 1,145, 363, 3 and 0 violations after its
five iterations). Commit 8423005 is commit e504c51, which holds the flow
fixes after r25 (commit 40bb5ce), with the two rows of ``signoff/pending``
removed.

Verdict
-------

::

    SIGNOFF PASS tdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures line::

    figures: bench_frame_cycles=21494 bench_latency_cycles=21498 bench_start_to_output_cycles=21495 synth_cells=59492 die_area_um2=28370 core_area_um2=27628 cell_area_um2=11021 wire_length_um=3.3722e+05 power_mw=44.773 period_ns=1 setup_slack_ns=0.010789 hold_slack_ns=0.009195 timed_endpoints=67626 exceptions=2 excepted_endpoints=0 standard_cell_power_mw=8.9833

The release bars were on and nothing was open. Lock, record (18 of 18
figures within 2% of r25's in ``runs/signoff.csv``) and the goals (5 of 5)
passed. Every own check in ``make signoff`` passed. The mutant check
passed with 27 of 30 and 19 of 20 caught. The survivors are 12
(``rtl/tdec_row_gather.sv`` line 27, ``!out_half`` stuck at 1), 15
(``rtl/tdec_middle_array.sv`` line 90, a constant bit of
``range_alpha_start``), 27 (``u_perm_pi1_wr.fetch_valid`` stuck at 1) and
106 (``u_seq.middle_kind`` stuck at 1). No test catches them yet.

Release 1.1 is commit 8423005 with this run.

Release targets
---------------

========================================= ======================= ======================= ============================
figure                                    r22 (release 1.0)       r25 (first attempt)     r26 (release 1.1)
========================================= ======================= ======================= ============================
setup, slow corner                        +6.9 ps                 +10.2 ps                +10.8 ps
hold, fast / typical / slow               +0.4 / +11.5 / +29.0 ps +5.6 / +15.7 / +24.2 ps +9.2 / +17.1 / +32.8 ps
port registers from their mean, slow      40.7 ps                 28.1 ps                 20.3 ps
register clock-pin slew, typical          39.2 ps                 26.3 ps                 31.7 ps
slew over the limit at sign-off           0 pins                  10 pins                 0 pins (worst 300.6 ps)
``clk`` insertion, slow (own check)       508 to 653 ps           370 to 450 ps           366 to 434 ps, skew 68 ps
``clk`` insertion, fast (own check)       293 to 401 ps           212 to 262 ps           204 to 250 ps, skew 46 ps
idle / full load, slow corner             1.082 / 7.602 mW        0.737 / 7.624 mW        0.696 / 7.511 mW
                                          (14.2%)                 (9.7%)                  (9.3%)
idle / full load, typical corner          0.833 / 9.134 mW        0.387 / 9.156 mW        0.353 / 9.030 mW
                                          (9.1%)                  (4.2%)                  (3.9%)
standard-cell power at sign-off           9.114 mW                9.111 mW                8.983 mW
macro power at sign-off                   58.3 mW                 35.8 mW                 35.8 mW
global-route hold repair                  stopped at its 1% limit 264 buffers, inside 2%  187 buffers, inside 2%
cells in the final layout                 63,797                  62,263                  62,355
SLVT share                                2.9%                    3.0%                    2.9%
IR drop, VSS / VDD                        1.47% / 1.47%           not recorded            0.96% / 0.95%
========================================= ======================= ======================= ============================

Every target of the release is met: idle power at 9.3% of full load at
the slow corner (bound 12.0%) and 3.9% at the typical one (bound 9.1%),
full load at 7.511 mW slow (bound 7.602) and 9.030 mW typical (bound
9.134), ``clk`` insertion at most 434 ps at the slow corner (bound 500),
global-route hold repair inside its limit, and hold at the fast corner
+9.2 ps (goal +0.4). Full load fell by 0.113 mW slow and 0.126 mW typical
against r25, close to the 0.110 and 0.127 mW that trial t24 measured at the
tree stage. The idle and full-load figures are ``make own-power``; the
insertion figures ``make own-clock-tree``.

Stages
------

Global route matched trial t24 to the digit: 13 buffers on 6 nets for
slew, 187 hold buffers, setup +41.0 ps and hold +4.0 ps on the calibrated
estimate. Detailed routing ended with 0 violations. The routed ECO, on the
flow's extraction::

    ECO start: setup WNS 30.2 ps, TNS 0.0 ps, 0 endpoints; hold WNS 9.0 ps slow, 1.3 ps fast, 0 endpoints; RVT 27546, LVT 28758, SLVT 10298 (15.5%)
    ECO: restored 1 raised cells that drive pins above 300 ps of slew
    ECO end: setup WNS 10.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS 31.2 ps slow, 9.2 ps fast, 0 endpoints; RVT 55332, LVT 9441, SLVT 1829 (2.7%)

Sign-off's worst slew is 300.6 ps at ``u_cg_prefetch/_5_/A``, against the
limit of 320 ps.

On the same commit and views
----------------------------

In the same clone after the run: ``make views-check`` passed at both corners
(255 signal pins, 2 supply pins, 314 port arcs; the port tables are in the
integration notes, section "Port timing"), ``make unit NUM_CORES=4`` passed
22 of 22, ``make own-fanout own-clones OWN_RUN=r26`` renewed the records
"Register fanout, r26" (worst 18 loads, largest broadcast 2,164 sinks
through 68 buffers, worst slack through a broadcast +10.8 ps) and "Cloned
registers, r26" (none), and ``make latency-record`` and ``make
latency-record-fails`` gave the record "Latency and frame time, frame by
frame" on r26's gate-level logs, equal to r22's to the cycle.

Sign-off with the shift mode timing scan_en (r26b)
--------------------------------------------------

In r26 the shift constraints still held ``scan_en`` at 1, and the functional
ones at 0, so no path from ``scan_en`` was timed. Commit 7a8d408 makes
``scan_en`` a free input of the shift mode, with the scan inputs' budget of
4,000 ps against ``clk``. ``signoff run signoff/tdec.toml --only timing``
on r26's layout with that commit passed every timing check (parasitics,
electrical, slack, corners, exceptions, constrained, clocks, sdc), with
84,647 timed endpoints (67,626 before) and one exception (two before).
From its per-endpoint slacks of the shift mode, the 17,021 endpoints whose
worst path starts at ``scan_en``, 16,206 SE pins and 815 clock-gate test
enables, read:

======== ================== ================
corner   setup, worst       hold, worst
======== ================== ================
slow     +4,529.9 ps        +63.8 ps
typical  +4,985.2 ps        +46.9 ps
fast     +5,212.4 ps        +33.9 ps
======== ================== ================

The worst setup path ends at ``u_outer/g_window[1].u_window/boundary[0][240]``,
the worst hold at the fast corner at
``u_middle/g_window[1].u_window/alpha_buffer[0][14]``. The clock gates'
worst hold is +116.3 ps fast and +215.2 ps slow. With ``scan_en`` free,
sign-off's port-register band in the shift mode covers 16,169 ``clk``
registers, within 32.0 ps of their mean at the slow corner against a bound
of 500 ps. No path misses, so no ECO was needed.

Run r26b is then the full ``signoff run signoff/tdec.toml --record -j 10``
on the same layout, in a clone of commit 7a8d408 beside the locked files::

    SIGNOFF PASS tdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_frame_cycles=21494 bench_latency_cycles=21498 bench_start_to_output_cycles=21495 synth_cells=59492 die_area_um2=28370 core_area_um2=27628 cell_area_um2=11021 wire_length_um=3.3722e+05 power_mw=44.773 period_ns=1 setup_slack_ns=0.010789 hold_slack_ns=0.009195 timed_endpoints=84647 exceptions=1 excepted_endpoints=0 standard_cell_power_mw=8.9833

The record check is not applicable in a run that writes
``runs/signoff.csv``; the file now holds r26b's figures. The mutant
survivors are r26's four.

A second full ``signoff run signoff/tdec.toml -j 6`` on the same layout, in
that clone at commit 3ed8868, which holds r26b's ``runs/signoff.csv``, ended
``SIGNOFF PASS tdec: 29 passed`` with the record check's 18 figures within
2%.

CI
--

``.ci/run`` with an empty home folder passed on a clean clone of commit
3ed8868 in 14 minutes 15 seconds at 8 threads, beside that ``signoff`` run:
the model tests (13 passed, 0 failed), both gate proofs and their failing
cases, ``signoff`` design, bench, coverage and mutants, and the flow through
placement with its checks and the flipped-macro case (rejected).
