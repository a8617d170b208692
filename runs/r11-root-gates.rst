r11: root gates for the counters and the inner prefetch
=======================================================

Run r10's tree database put the largest shares of idle clock power left on
two ungated branches whose registers never change while the decoder idles:
the counters (0.26 mW) and the inner prefetch (0.15 mW), at the typical
corner with placement parasitics and r09's idle activity. Commit 8a97c9f
gives each a root clock gate of its own. The counters' gate opens for a
stored frame, a last beat on offer and either edge of a clear request. The
prefetch's gate opens from its start pulse until it is empty. It cannot share
the inner array's gate, which opens six cycles later.

Run r11 took that RTL from synthesis at 12 threads with the flow of run r10
(commits ec28135, af187a4 and 2841c6c), in a build folder of its own.

Function
--------

``make function`` on commit 8a97c9f passed: lock, design, bench (ten runs,
frame 21,494 cycles, latency 21,498 cycles, as before), coverage (865 of
865 lines and 339 of 339 branches) and mutants (26 of 30 and 19 of 20, as
before). The four-state reset check passed on the synthesized netlist::

    PASS: 26 control output bits known for 64 cycles on 1_2_yosys.v

A trace of the counters, the prefetch and every port, cycle by cycle, in all
ten bench runs equalled the one of the RTL before the change. In the idle run
the counters' gate was open for 15 of 4,364 cycles, all of them reset
cycles.

Layout
------

================ ========= ========= ======== ===========================================
stage            setup WNS setup TNS hold WNS notes
================ ========= ========= ======== ===========================================
floorplan        none      none      none     52.98% starting utilization, 7 root gates
placement        +13.0     0.0       -10.8    61,437 cells, SLVT 15.9%
clock tree       0.0       0.0       -20.1    133 delay buffers, 20 stages trimmed
global route     +7.8      0.0       +10.1    0 overflow, 451,825 um
================ ========= ========= ======== ===========================================

The outline follows the measured area: 10,380 um2 of cells after the scan
swap and 4,213 um2 of macros give a core of 209.90 x 131.22 um and a die of
212.06 x 133.38 um (``make own-utilization``: 52.98%). ``make check-placed``,
``make check-floorplan`` and ``make early`` (SIGNOFF PARTIAL, 5 passed)
passed on the placed design. Both new gates' enable logic
was moved beside them before the tree, and after the tree's repair setup was
met, so their enables reach the clock root in time. The port register
balance put 63 cells below early port registers (258 registers from
548-644 ps to 606-646 ps on the tree estimate). At global route, hold
repair stopped at its 1% limit again (697 buffers) and left hold at
+10.1 ps, with every endpoint met at the flow's estimate::

    Post-GRT: 0 setup and 0 hold endpoints violated

Detailed routing has not started.

Idle power
----------

``make own-power`` ran on r11's global-route database, with its own
activity simulation of that netlist and placement parasitics. It needed a
simulation model of the ICGx4 root gates (``tb/models``), which the flow
uses since r10. At the typical corner the idle figure passes, and at the slow
corner leakage keeps it over the limit::

    PASS: idle 1.135 mW is 11.9% of full load 9.517 mW (limit 15%, typical corner)
    FAIL: idle 2.304 mW is 25.8% of full load 8.921 mW (limit 15%, slow corner)

==================== ========================= =========================
idle, standard cells r09 (routed, extracted)   r11 (global route)
==================== ========================= =========================
typical              2.071 mW, 19.2%           1.135 mW, 11.9%
slow                 2.912 mW, 29.7%           2.304 mW, 25.8%
clock group, typical not split out             0.762 mW
leakage, slow        not split out             1.551 mW
==================== ========================= =========================

At the slow corner 1.55 mW of the idle 2.30 mW is leakage, before the
routed ECO's threshold swaps. A trial of those swaps on the same database,
with placement parasitics (``flow/eco.tcl`` sourced on it, SLVT 7.4%),
brought the slow figure only to 1.912 of 8.476 mW, 22.6%. Meeting 15% at the
slow corner needs about 0.6 mW less leakage again, since LVT still makes up
30,850 of about 71,600 cells. r11's figures use placement parasitics, so
they are estimates until the routed run.

Flops in the threshold swaps
----------------------------

The trial left the 16,193 scan flops in LVT, and they gave 0.461 mW of the
slow idle figure. Commit bafd022 lets the routed ECO raise a flop when its
output has 60 ps of setup slack and its data pins 50 ps of setup and 10 ps
of hold slack (the kit's flop hold times differ by at most 5 ps between
flavors at the fast corner), and adds a second pass for cells with room for
two steps. The same trial on r11's global-route database::

    ECO after threshold swaps: setup WNS -1.0 ps, TNS -1.0 ps, 1 endpoints; hold WNS -38.4 ps, 467 endpoints; RVT 55023, LVT 12093, SLVT 4457 (6.2%)
    FAIL: idle 1.408 mW is 18.1% of full load 7.766 mW (limit 15%, slow corner)

Sequential leakage fell from 0.461 to 0.079 mW. The full-load figure falls
too, since it holds the same leakage, so the ratio moves less than the idle
power. These figures use placement parasitics.

Detailed route
--------------

r11 was routed from its global-route database at 14 threads, with two or
three threads of other work beside it. The router reached no violations in
3 hours 49 minutes. The macro gap cleared the M4 spacing violations that r09
had kept at the column joins.

========= ========== ===========
iteration violations time
========= ========== ===========
0         22,536     45 minutes
1         2,625
2         1,386
3         20
4 to 6    3, 3, 0
========= ========== ===========

The routed ECO (``flow/eco.tcl``, commit bafd022) extracted the routed
layout and timed it::

    ECO start: setup WNS 38.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS -30.7 ps, 33 endpoints; RVT 33426, LVT 28352, SLVT 9795 (13.7%)
    ECO after threshold swaps: setup WNS 29.1 ps, TNS 0.0 ps, 0 endpoints; hold WNS -12.1 ps, 23 endpoints; RVT 53558, LVT 13331, SLVT 4684 (6.5%)

The swaps raised 25,243 cells, flops among them, and improved hold, since
slower flops launch later. The ECO then put 16 hold buffers in and routed
again. That route laid every net again from the guides (track assignment of
512,681 wires), not only the 101 nets of the buffers, and after 21 minutes it
was at 30% of its first iteration with 2,742 violations. It was stopped.

Commit 922a082 therefore keeps buffers out of the flow's ECO. After the
swaps, cells on paths that miss hold step up one threshold where their setup
slack is at least 60 ps. On r11's routed database this left hold at -5.5 ps
on 10 endpoints (34 cells slowed), and a trial repair then closed them with 5
buffers. ``make eco`` adds such buffers with a new detailed route of the
whole block.

Sign-off
--------

The flow's ECO stage, fill, final report and GDS then ran on r11's routed
database with the scripts of commit 2673d6d. The filler placer first stopped
with ``DPL-0050`` (no fillers found for LVTN), since only RVT fillers were
offered, and every flavor of filler is offered since that commit. ``signoff
run signoff/tdec.toml -j 14 --record`` ran in full on the final layout in about 31
minutes::

    SIGNOFF FAIL tdec (not signed off): 20 passed; failed: routing, ir, drc, lvs, clocks; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, DRC, LVS and IR failed only because their pending rows from r09 had
nothing left to cover, and the rows were removed.

=================== ======================================== ===============================================
check               r09                                      r11
=================== ======================================== ===============================================
setup               +42.0 ps                                 +29.1 ps
hold                -35.1 ps, 100 endpoints (FF)             -5.5 ps, 2 endpoints (FF)
IR drop             4.37% VSS, 3.48% VDD                     1.51% (10.6 mV)
router violations   5                                        0
DRC                 16,306 markers on judged rules            0
LVS                 19 M2 shapes missing from the GDS         pass
port skew           104 of 258 over 50 ps, worst 119 ps      4 of 258, worst 60 ps (reset_delay[0])
clock-pin slew      3 pins over 320 ps (SS)                  2 pins over 60 ps (TT), u_cg_counters/reset_hold
data-pin slew       pass                                     13 pins at 322.7 ps against 320 (FF)
=================== ======================================== ===============================================

The hold misses are one scan path, ``u_outer/g_window[0].u_window/boundary[1][275]``
to ``u_seq/outer_first_pass`` SI, which the ECO's slowing did not reach.
The data-pin slews and the clock-pin slews at the counters' gate have not
been traced yet. r11 still has the register-level gates with port enables,
which r12 removes. ``make own-power`` on the final layout with its SPEF::

    PASS: idle 0.985 mW is 10.9% of full load 9.052 mW (limit 15%, typical corner)
    FAIL: idle 1.420 mW is 18.3% of full load 7.746 mW (limit 15%, slow corner)

These stages ran from the build folder, not from a clean checkout: r11's
synthesis and floorplan predate commits 782825e and 9ef63c1. No ``make
signoff`` from a clean checkout has run yet. The other own checks were not
run on this layout.
