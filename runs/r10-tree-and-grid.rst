r10: clock tree balance, power grid and macro gap
=================================================

Run r10 took the RTL of commit 02d5290 (the synthesis of r09, unchanged)
from the floorplan on, at 14 threads, with the fixes that r09's sign-off
called for. The floorplan and grid are those of commit ec28135, the tree and
repair those of commit af187a4, and the routed ECO that of commit 2841c6c.

============================== ==================================================
change                         reason (r09)
============================== ==================================================
2.16 um between the two macros five M4 spacing violations at the join of each
of a column                    column, which the router never cleared
M7 straps at 10.8 um, M8 and   static drop 4.37% on VSS, about 12 mV across M9
M9 at 2.0 um on a 5.4 um pitch and M8 and 8 mV along M6 beside the SRAMs
root gates ICGx4 LVT           327 ps slew below the loader's ICGx1
tree root buffer BUFx4, no     160 BUFx12 delay buffers took 0.63 mW of the idle
dummy loads                    2.18 mW, and 1,126 dummy loads hung on the tree
delay chain trim               ungated registers 100 ps behind the gated ones
port register balance          104 of 258 port registers outside 50 ps
hold margin 60 ps at global    hold +15.0 ps at global route, -35.1 ps once
route                          extracted
RVT fillers and decaps         SLVT decaps leak while idle
============================== ==================================================

================ ========= ========= ======== ===========================================
stage            setup WNS setup TNS hold WNS notes
================ ========= ========= ======== ===========================================
placement        +30.7     0.0       -10.9    61,220 cells, SLVT 16.6%
clock tree       0.0       0.0       -45.7    130 delay buffers (BUFx4), no dummy loads
global route     +1.7      0.0       0.0      0 overflow, 453,010 um
================ ========= ========= ======== ===========================================

Clock tree
----------

The tree builder makes its delay chains of the root buffer. With BUFx4 in
place of BUFx12 it inserted 130 of them, and the whole tree came out about
100 ps shorter (mean register arrival 583 ps at the slow corner, against
698 ps in r09), because the ICGx4 root gates drive their branches faster.
``flow/clock_trim.tcl`` then took 17 stages off chains whose registers
arrived late, and ``flow/port_balance.tcl`` put 35 BUFx2 cells below the
leaf buffers of early port registers::

    Chain trim: 16154 clk registers, mean arrival 583.2 ps
    Chain trim: 17 stages removed, clk registers now 581.1 ps mean
    Port balance before: 258 registers, 535.2 to 629.3 ps, mean 600.0 ps, 6 more than 50 ps from it
    Port balance round 0, 35 cells: 258 registers, 591.3 to 629.3 ps, mean 607.6 ps, 0 more than 50 ps from it

``make own-clock-tree`` on the tree database read a clk skew of 133 ps at
the slow corner and 103 ps at the fast one (r09: 169 and 152), with
insertion from 542 to 675 ps (r09: 648 to 816).

With the idle activity of r09's netlist, at the typical corner and with
placement parasitics, the clock group of ``report_power`` fell from
1.59 mW on r09's tree to 1.00 mW on r10's. Attributed to the units that
each clock cell feeds, the largest idle shares left are the counters'
branch (0.26 mW) and the inner prefetch's (0.15 mW), both on the ungated
clock although neither changes state while idle, and the root and trunk
(0.18 mW).

Hold repair
-----------

Hold slack on r09, compared endpoint by endpoint at the fast corner between
the global-route estimate and the extracted layout (15,643 endpoints below
40 ps), agreed within 3 ps for 95% of them, but the estimate was up to 55 ps
optimistic on about 1%.
Those are registers clocked behind the long delay chains of the ungated
branches (the permutation networks, counters, address generators,
sequencer) and the channel SRAM inputs, where the estimate's error adds up
stage by stage. A hold margin of 60 ps at global route covers them.

The flow's own global-route repair was replaced by one in
``flow/post_grt.tcl``. In both the tree and the global-route rounds,
``repair_timing -hold`` closed all but one scan input after about 600
iterations, then stuck 0.3 ps short on it and went on adding one buffer an
iteration without end. Both rounds are now bounded at 1% of the instances
(690 buffers at the tree, 697 at global route), which leaves hold at the
global route at 0.0 ps on that input and many endpoints below the 60 ps
margin. The routed ECO of ``flow/eco.tcl`` mends what is left after
extraction.

Detailed routing
----------------

The router's first iteration took 59 minutes at 14 threads, while test runs
of two threads shared the machine, and left 23,183 violations (r09: 22,642
in 46 minutes). The second
iteration had reached 16,802 at its halfway point after 41 minutes when the
run was stopped, because the RTL changed (run r11) and the route could not
end before the records were due. So r10 has no routed figures, and none of
its changes has been judged by ``signoff`` yet.
