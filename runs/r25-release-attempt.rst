r25: the first full run of the release 1.1 flow
=================================================

Run r25 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--release`` in a clean
clone of commit 61fd977, placed beside the specification's locked files so
that ``signoff`` compared the lock, with ``build/`` a link to an empty
folder, alone on the machine. It started at 04:40 and ended at 06:43:
2 hours 5 minutes 27 seconds for the whole target, of which detailed
routing took 77 minutes (16,135, 1,265, 530, 9 and 0 violations after its
five iterations).

Verdict
-------

::

    SIGNOFF FAIL tdec (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
    fail slew/func/SS: 10 pins over; worst u_cg_loader/_3_/A 0.4639 ns (at most 0.32), output1127/A 0.448 ns (at most 0.32)
    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): standard_cell_power_mw
    fail power_mw: 44.901, recorded as 67.41 (within 1.35)

The figures line::

    figures: bench_frame_cycles=21494 bench_latency_cycles=21498 bench_start_to_output_cycles=21495 synth_cells=59492 die_area_um2=28370 core_area_um2=27628 cell_area_um2=11035 wire_length_um=3.37e+05 power_mw=44.901 period_ns=1 setup_slack_ns=0.010175 hold_slack_ns=0.005615 timed_endpoints=67626 exceptions=2 excepted_endpoints=0 standard_cell_power_mw=9.1108

The record check fails because the run's figures moved from those of r22
in ``runs/signoff.csv``: the SRAM clock gates take the macros' power from
58.3 to 35.8 mW, and the new goal's figure was never recorded. Every other
check passed, among them lock, bench, mutants, gatesim, drc, lvs, ir and the
goals. ``signoff run signoff/tdec.toml -j 6 --record`` on the same layout
then gave the same figures line and electrical failure, and wrote
``runs/signoff.csv`` from this run.

Against r22
-----------

========================================= ======================= =======================
figure                                    r22                     r25
========================================= ======================= =======================
setup, slow corner                        +6.9 ps                 +10.2 ps
hold, fast / typical / slow               +0.4 / +11.5 / +29.0 ps +5.6 / +15.7 / +24.2 ps
port registers from their mean, slow      40.7 ps                 28.1 ps
register clock-pin slew, typical          39.2 ps                 26.3 ps
``clk`` insertion, slow (own check)       508 to 653 ps           370 to 450 ps
``clk`` insertion, fast (own check)       293 to 401 ps           212 to 262 ps
idle power, slow corner                   1.082 of 7.602 mW       0.737 of 7.624 mW
                                          (14.2%)                 (9.7%)
idle power, typical corner                0.833 of 9.134 mW       0.387 of 9.156 mW
                                          (9.1%)                  (4.2%)
standard-cell power at sign-off           9.114 mW                9.111 mW
macro power at sign-off                   58.3 mW                 35.8 mW
global-route hold repair                  stopped at its 1% limit 264 buffers, inside 2%
cells in the final layout                 63,797                  62,263
SLVT share                                2.9%                    3.0%
slew over the limit at sign-off           0 pins                  10 pins
========================================= ======================= =======================

Of the release targets, idle power at both corners, insertion, the
global-route repair and fast-corner hold are met. Full-load power is
0.022 mW over its bound at both corners (7.624 against 7.602 mW slow,
9.156 against 9.134 mW typical), while ``signoff``'s standard-cell power,
on its own activity, is 0.003 mW under r22's. Against r22 the full load
of the clock cells rose by 0.072 mW at the slow corner, the flops by
0.020 mW, and the logic fell by 0.068 mW.

The slew misses
---------------

The ten pins lie on three nets that run from the west edge to the root
gates, which now stand beside the ``clk`` port at the south edge::

    net1125: u_loader/_208_ (INVx1) at x 14.7 um to u_cg_loader/_3_ at x 102.7, y 1.6 um, and output1127
    u_cg_perm/_1_: u_cg_perm/reset_hold (x 106.9, y 2.7) to place5985 (x 16.2, y 57.5)
    u_cg_prefetch/_1_: u_cg_prefetch/reset_hold (x 108.3, y 2.7) to the scan input of u_loader/write_enable[1]

Before the routed ECO only net1125 missed (344 ps, driver in SLVT). The
ECO's threshold raises, which look at setup and hold alone, put the
drivers of all three nets in RVT and took them to 381 to 464 ps. At global
route the calibrated estimate read net1125 at 300 ps, 13% under extraction,
so the repair there, which works to the limit itself, left it alone.

Fixes tried on r25's databases
------------------------------

Slew. Global route now repairs to 85% of the limit (``SLEW_MARGIN`` 15 in
``flow/post_grt.tcl``). From r25's tree (trial t21) it buffered 7 nets with
15 buffers, and the three nets read 32 to 104 ps on its estimate. The routed
ECO now takes back every raise whose cell drives a pin above 300 ps. Run on
r25's own detailed route (trial e1), it took back 5 raises and left one pin
over the limit, on net1125, which was over before the ECO::

    ECO: after raising restored 5 raised cells that drive pins above 300 ps of slew
    ECO end: setup WNS 10.2 ps, TNS 0.0 ps, 0 endpoints; hold WNS 13.4 ps slow, 0.4 ps fast, 0 endpoints
    u_cg_loader/_3_/A                     320.00  341.04  -21.04 (VIOLATED)

Full-load power. On r25's placement, at the tree stage, with the activity of
``make own-power`` on each trial's own tree and the cells before the ECO's
raises (so about 1.5 mW above the routed figures):

======= ================================================================ =============== =============== ==============
trial   change (each on the one before)                                  idle / full,    idle / full,    clk sinks,
                                                                         slow, mW        typical, mW     own check, ps
======= ================================================================ =============== =============== ==============
t20     r25's flow (from r24)                                            1.925 / 9.179   0.571 / 9.817   404 to 470
t21     delay chains of HB4xp67 cells, ended in buffers                  1.904 / 9.147   0.546 / 9.779   not run
t22     slow clock buffers sized to BUFx6f, BUFx12 only where still slow 1.895 / 9.075   0.543 / 9.697   401 to 496
t23     chain stages in order from the source                            1.893 / 9.074   0.540 / 9.695   396 to 498
t24     delay cells counted at 75 ps, late BUFx6f sized to BUFx12        1.891 / 9.069   0.538 / 9.690   396 to 469
t25     t24 with delay cells counted at 62 ps and a BUFx4 ahead of them  1.907 / 9.110   0.556 / 9.739   395 to 482
======= ================================================================ =============== =============== ==============

From t21 on, a chain on a single load pin also gets all its planned stages.
In r25 such chains stopped after their first stage, because
``insert_buffer`` ignores ``-net_name`` for one load pin and the next stage
named a net that did not exist (45 warnings STA-0143 in the tree stage's
log). The flow now takes the next stage's net from the load pin.

In t22 the late sinks were the counters' registers at 496 ps. Their clock
path went through the chain's delay cells into a long wire, and through the
counters' tree root, a BUFx6f that took 53.5 ps once the chain stood ahead
of it. The chain had been built in the wrong order for root gates: each
``insert_buffer`` puts its buffer between the last one and the loads, so the
first cell inserted stands next to the source whether or not load pins are
named, and the flow had reversed the order for root gates. The same
mistake put r25's BUFx12 load stages next to their root gates instead of
their loads. Trial t23 builds the chains from the source. Its counters'
chain took 82 and 73 ps in its two delay cells against the 65 ps planned, and
the root buffer still 53.5 ps, which left the same sinks at 498 ps. Trial
t24 counts the delay cells at 75 ps and lets the last sizing step take a
slow BUFx6f to BUFx12. Its latest sink is back in the inner array at 469 ps.

A review of t24 (design review, findings 18 to 20) found the delay cells
faster than counted behind a buffer (58.5 to 65.9 ps), and slower behind a
root gate's long wire (up to 91.6 ps). Trial t25 counted them at 62 ps with
a BUFx4 ahead of the first. That put the counters' registers at 482 ps and
cost 0.041 mW more at full load, so the flow keeps t24's tree. The review
also found that the ECO's slew guard could undo hold and setup fixes. The
guard now takes back only the setup passes' raises, before any cell is
lowered or slowed. Run again on r25's detailed route (trial e2), it gave
e1's lines to the last digit.

Global route from t24's tree: setup +41.0 ps, hold +4.0 ps on the
calibrated estimate, 187 hold buffers inside the 2% limit, 13 buffers on
6 nets for slew, 0 endpoints violated (r25: +6.7 ps, +4.0 ps, 264 buffers).
Against r25's tree stage (t20), t24 takes full load down by 0.110 mW slow
and 0.127 mW typical, and idle by 0.034 and 0.033 mW. If the routed layout
keeps that difference, full load lands 0.09 mW under its bound at the
slow corner and 0.10 mW under at the typical one. Nothing after global route was run on t24.

What went unchecked
-------------------

``make views-check`` passed on this run's views at both corners. ``make
unit`` failed 8 of 22 tests in this clone, because Verilator could not
create its output folder under an empty ``build/siso``. The benches
themselves were not reached. With the folder made first (commit 2649555),
``make unit`` passed 22 of 22 from an empty build. ``make eco`` was not
run.

``.ci/run`` with an empty home folder passed on a clean clone of commit
3e917d0, which holds the flow after r25, in 9.5 minutes: both gate proofs
and their failing cases, ``signoff`` design, bench, coverage and mutants,
and the flow through placement with its checks.
