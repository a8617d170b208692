r13: the level from a clean checkout
====================================

Run r13 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a fresh
clone of the repository, with an empty build folder of its own: synthesis,
floorplan, placement, clock tree, global and detailed route, the routed ECO,
fill, GDS, the hand-off views, the full ``signoff`` run and the project's own
checks, in that order, in one command.

The clone was made at commit 05dd510. While the detailed route ran, the clone
was brought to commit f2b7120, which changes only ``flow/eco.tcl``; the
routed ECO is the first stage to read that file, and it started after the
update. Every stage therefore ran with the files of commit f2b7120, and a
clean checkout of that commit rebuilds the same level at 14 threads. The RTL
is the frozen RTL of commit 8a97c9f.

Up to global route
------------------

Synthesis, floorplan, placement, clock tree and global route repeat run r12
exactly: the legalized placement's HPWL is 265,396.6 um in both, the port
register balance reads the same before and after its 41 cells, and global
route ends as r12 did::

    Post-GRT: round 1 put delay cells on 1 hold endpoints
    Post-GRT: round 2 put delay cells on 0 hold endpoints
    Post-GRT: 6 setup and 0 hold endpoints violated

Up to here the run took 56 minutes. The detailed route reached no
violations in 4 hours 18 minutes at 14 threads, with 30 GB at its peak
(r11: 3 hours 49 minutes). One thread of other work, the ECO and placement
trials below, ran beside it for its first 45 minutes.

========= ========== =======
iteration violations minutes
========= ========== =======
0         23,480     63
1         2,752      87
2         1,792      52
3         87         30
4, 5      9, 9       6
6         0          13
========= ========== =======

The routed ECO
--------------

Commit f2b7120 mends a fault in the routed ECO that runs r09 to r11 had.
The ECO listed the cells of failing paths by the timer's names, which drop
the escapes of the database's names, so every cell under a generate block
was not found: the rounds that take back swaps on failing setup paths, the
setup lowering and the hold-path slowing saw only cells outside the arrays.
Cells are now found by object. The raise then runs six passes, the later
ones asking for less room, and takes back each pass's swaps on the paths
that come within 10 ps of setup. Last, the capture flop of each path that
still misses hold is tried in its other flavors and kept in the one that
improves its hold slack without adding a hold endpoint or cutting setup
below the margin.

The ECO stage alone on r11's routed database, at 1 thread, against the ECO
of commit 922a082 that r11 signed off with:

=============================== ========================== ==========================
r11 routed database             ECO of commit 922a082      ECO of commit f2b7120
=============================== ========================== ==========================
setup WNS (flow's extraction)   +29.1 ps                   +10.1 ps
hold WNS                        -5.5 ps, 10 endpoints      -1.4 ps, 1 endpoint
SLVT cells                      4,664                      1,330
idle power, slow corner         1.420 of 7.746 mW, 18.3%   1.090 of 7.330 mW, 14.9%
=============================== ========================== ==========================

The idle figures use r11's SPEF and r11's activity files with
``scripts/own/idle_power.tcl``, since threshold swaps change neither wires
nor nets. The remaining hold miss is the scan path from
``u_outer/g_window[0].u_window/boundary[1][275]`` to
``u_seq/outer_first_pass`` SI: a wire from an RVT flop's output, so no cell
on it can slow down; the capture flop in RVT took it from -5.5 to -1.4 ps.

In r13 the ECO ran in 7 minutes on the routed layout, extracted::

    ECO start: setup WNS 15.2 ps, TNS 0.0 ps, 0 endpoints; hold WNS -14.0 ps, 34 endpoints; RVT 34262, LVT 28390, SLVT 9793 (13.5%)
    ECO after raising: setup WNS 10.4 ps, TNS 0.0 ps, 0 endpoints; hold WNS -9.3 ps, 14 endpoints; RVT 61685, LVT 9218, SLVT 1542 (2.1%)
    ECO after slowing hold paths: setup WNS 10.4 ps, TNS 0.0 ps, 0 endpoints; hold WNS -9.3 ps, 3 endpoints; RVT 61697, LVT 9213, SLVT 1535 (2.1%)
    ECO after capture flops: setup WNS 10.4 ps, TNS 0.0 ps, 0 endpoints; hold WNS -7.5 ps, 1 endpoints; RVT 61700, LVT 9210, SLVT 1535 (2.1%)

The six passes raised 36,223 cells and took 549 back. The hold miss left
in the flow's view is ``reset_delay[0]/D``, the first flop behind the
``rst_n`` input, whose delay cells from the global-route mend no longer
cover it once the wires are extracted.

Sign-off
--------

The fill, final report and GDS took 8 minutes, and the hand-off views 3
minutes. ``signoff run signoff/tdec.toml -j 14 --record`` then ran in full
on the final layout in 25 minutes (``runs/signoff.csv`` is recorded from
it)::

    SIGNOFF FAIL tdec (not signed off): 24 passed; failed: electrical; open: slack, clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical failed only because its pending row for the data-pin slews of
r11 had nothing left to cover: no data pin is over its slew limit in r13,
and the row was removed.

=================== =============================================== ===============================================
check               r11 (build folder)                              r13 (clean checkout)
=================== =============================================== ===============================================
setup (SS)          +29.1 ps                                        +10.4 ps
hold                -5.5 ps FF, -5.2 TT, -0.4 SS; 2 endpoints        -6.0 ps FF (1 endpoint), +1.7 TT, +19.7 SS
hold endpoint       scan input of ``u_seq/outer_first_pass``        ``rst_n`` to ``reset_delay[0]`` D
port skew (SS)      4 of 258 over 50 ps, worst 60 ps                7 of 275, worst 58.6 ps (``reset_delay[0]``)
clock-pin slew (TT) 2 pins, worst 64.9 ps                           8 pins, worst 63.6 ps
data-pin slew       13 pins at 322.7 ps (FF)                        pass
IR drop             1.51% (10.6 mV)                                 1.48% (10.35 mV)
DRC, LVS, routing   pass                                            pass
clock skew          135 ps                                          143 ps
clock latency       560 ps                                          557 ps
placed cells        67,329                                          68,198
cell area           10,901 um2                                      10,987 um2
=================== =============================================== ===============================================

The one hold miss and the worst port register are the same flop:
``reset_delay[0]`` is clocked 58.6 ps after the mean of the port registers
at the slow corner, which shortens the hold window of its input. On the
tree estimate of the same tree (r12) every port register was within 50 ps
of the mean. The eight clock pins over 60 ps at the typical corner sit on two
leaves of the register tree, ``clknet_4_13_0_clk_regs`` and
``clknet_4_15_0_clk_regs``, 56 to 74 um from their leaf buffers (the flow's
own timing with the typical libraries and the final SPEF). Each stands in
``signoff/pending`` with its figure.

The project's own checks
------------------------

``make own`` ran last, inside ``make signoff``, on the final layout (the
floorplan for utilization, the synthesized netlist for reset). The whole
command took 6 hours 28 minutes::

    PASS: scan shift through 16 chains of up to 1078 flops, 411 s
    PASS: 26 control output bits known for 64 cycles on 1_2_yosys.v
    PASS: utilization 52.92% (target 53%, 51 to 55%)
    PASS: clk slow skew 151 ps, insertion 539 to 690 ps; clk fast skew 124 ps, insertion 305 to 430 ps; axil_clk slow skew 3 ps, insertion 590 to 593 ps; axil_clk fast skew 2 ps, insertion 341 to 342 ps
    PASS: worst register fanout 18 loads of 16193 register outputs, limit 32 (routed)
    PASS: SLVT share 2.3% of 68198 cells (limit 35%)
    PASS: idle 1.194 mW is 13.2% of full load 9.050 mW (limit 15%, typical corner)
    FAIL: idle 1.313 mW is 17.5% of full load 7.494 mW (limit 15%, slow corner)
    PASS: 0 cloned registers in 16193 flops

==================================== ============== ==============
idle at the slow corner              r11            r13
==================================== ============== ==============
standard cells                       1.420 mW       1.313 mW
full load                            7.746 mW       7.494 mW
share                                18.3%          17.5%
combinational leakage                0.500 mW       0.188 mW
clock group                          0.713 mW       0.822 mW
flops, internal                      0.127 mW       0.226 mW
==================================== ============== ==============

The routed ECO of commit f2b7120 took the idle state's combinational
leakage from 0.500 to 0.188 mW, as the trial on r11 had. The clock group
and the flops' clock pins rose by 0.21 mW together: the synthesis of commit
782825e, which r11 did not have, clocks the 182 flops whose enables come
from input ports without a clock gate, so their clock pins, and the tree
that reaches them, toggle while the decoder idles. On r11's netlist the same ECO gave
14.9%. The slow-corner figure stays in ``signoff/pending``.

Register fanout and broadcasts
------------------------------

The records "Register fanout, r13" and "Cloned registers, r13" were made
from r13's databases after the run, with ``make own-fanout own-clones
OWN_RUN=r13``. Placed figures use placement parasitics and ideal clocks, and
routed figures the final SPEF and the built tree, both at the slow corner.

=========================================== ============ ============
figure                                      placed       routed
=========================================== ============ ============
worst register fanout                       18 loads     18 loads
largest broadcast                           2,170 sinks  2,170 sinks
worst setup slack through a broadcast       +96.2 ps     +10.4 ps
cloned registers                            none         none
=========================================== ============ ============

No register output drives more than 18 loads, but placement's repair built
large buffer trees behind the array controls. Every listed tree of more than
100 sinks is the same in the routed database, and later buffers changed only
a few small ones. The window select of each array (``input_half`` in ``u_control``)
reaches 1,609 to 2,170 sinks through 36 to 53 buffers and inverters, and the
sub-window count bit ``count[4]`` reaches 1,296 to 1,935. The block's worst
setup path, +10.4 ps, runs through the middle array's window select, which
had +156.7 ps at placement. Nothing at placement called for a clone, since
no register drove more than 18 loads and no broadcast had negative slack.

Data-pin slew, traced on r11
----------------------------

r11's 13 data pins over 320 ps at the fast corner are all loads of one
net, ``u_outer/g_window[1].u_window/net4999``. The global placement's
timing repair made its driver, ``place5017`` (BUFx10), with 89 loads. The
routed net has 2.6 kOhm of wire from the buffer to its farthest loads
(1.9 kOhm to the median load), read from the extracted SPEF, so the load
slew is 322.7 ps where the buffer's own output is at 99 ps. Placement
parasitics estimated 156 ps at those loads. The routed database before the
ECO has the same 13 pins, so the ECO did not cause them. An SLVT driver in
the same footprint brings the worst to 320.2 ps and leaves 3 pins over, so
threshold swaps cannot mend it. Four more such nets in r11 reach 302 to
320 ps, with 69 to 116 loads each.

A fanout limit for the placement's repair was tried on r12's global
placement (``set_max_fanout`` before ``repair_design``, in a hook of the
flow only), and rejected at placement:

=========== ============= ============ ====================================
limit       nets split    buffers      setup WNS after placement, slow
=========== ============= ============ ====================================
none (r12)  0             0            +32.4 ps
64          98            250          -87.2 ps
40          487           632          -245.1 ps
=========== ============= ============ ====================================

The repair is not timing-driven, and these nets lie on the arrays' critical
paths, so the split costs more than the later repair is known to recover.
It was not adopted. Splitting the few nets whose routed slew comes near the
limit, before detailed routing, is the next step.

The hand-off views read back
----------------------------

``make views-check`` later read r13's views back as a macro in a small top
level, in one session for each corner, and ``make views-check-fails`` ran it
on the two bad copies. Both corners pass in about a second each::

    Signal pins: 255 of 255 found, shapes by layer: M5 135 M4 120
    Supply pin VDD: 39 straps on M9, widths in um: 2.000 39
    Obstructed layers: M1 M2 M3 M4 M5 M6 M7 M8 M9
    Latency inside the block, clk rising: 371.99 to 534.63 ps
    Arcs: 314 from the port clocks
      status          output clk      budget  500 ps: clock-to-output 845.4 ps; slack setup 26.6, hold 267.1 ps
    PASS: views_check slow: tdec 212.274 x 133.650 um, 255 signal pins and 2 supply pins, 314 port arcs, clocks axil_clk and clk
      core reset      input  clk      budget  500 ps: setup -105.0, hold 229.5 ps; slack setup 276.2, hold 2.0 ps
    PASS: views_check fast: tdec 212.274 x 133.650 um, 255 signal pins and 2 supply pins, 314 port arcs, clocks axil_clk and clk
    PASS: the check rejected the bad input (FAIL: LEF lacks pin m_axis_tvalid)
    PASS: the check rejected the bad input (FAIL: m_axis_tvalid has no clock-to-output arc)

Every port arc leaves a positive margin against its budget at both corners
when the budget is counted from sign-off's mean clock arrival, and the
smallest is the hold of ``rst_n`` at the fast corner, 45.0 ps before derates
and uncertainty (Integration notes, section "Port timing"). The block's own
sign-off misses that hold by 6.0 ps.

Two hazards of the tools came up. OpenROAD linked the top level to the
abstract without ``m_axis_tvalid`` and gave no warning, leaving that
connection out. And with ideal clocks, a session that loaded both models as
two corners took the slow model's internal clock latency at the fast corner
too, 372.0 ps in place of 220.7 ps.

A search with OpenSTA on r13's netlist found no path from an input port to an
SRAM pin or from an SRAM pin to an output port, so the port arcs do not rest
on the typical-only SRAM model. Pin access and routing to the macro at a
chip level, the merge of SRAM layouts into the GDS and the SPEF were not
checked.
