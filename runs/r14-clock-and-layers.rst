r14: clock leaves, port balance to the mean and global routing off M2
=====================================================================

Run r14 rebuilds the level from an empty build folder with three changes
aimed at the misses of r13: long clock leaves are split after the tree, the
port registers are balanced to the mean of all clk registers, and global
routing reserves more of M2 and M3. It ran ``make signoff NUM_CORES=14`` with
the files of commit 01b87e5 (synthesis to clock tree started at commit
d0d52c7 with the flow changes in the working tree; the stages that read the
later edits ran after them). The RTL is the frozen RTL of commit 8a97c9f.

The first global route stopped at its last line, because the port report
that it prints called the clock-arrival procedures of the SDC, which a
stage that reads the written SDC does not have. ``flow/port_registers.tcl``
now loads them itself, and global route ran again from the tree's database.

Clock leaves
------------

In r13 eight register clock pins missed the 60 ps slew limit at the typical
corner, all on two leaves whose sinks lay 56 to 74 um from the leaf buffer.
``flow/clock_leaves.tcl`` now moves every register or clock-gate sink that
lies more than 35 um (Manhattan) from its leaf buffer to a new BUFx4 at the
centre of the far sinks on the same side. In r14 it made 25 buffers for 110
sinks, from 1 to 13 sinks each::

    Leaf split: 13 sinks of clknet_4_15_0_clk_regs to the east, buffer at (119.3, 72.2)
    Leaf split: 9 sinks of clknet_4_13_0_clk_regs to the north, buffer at (96.6, 73.8)
    Leaf split: 25 buffers for sinks over 35.0 um from their leaf buffer

``make clock-report`` on the global routes gives a worst register
clock-pin slew of 40.6 ps at the typical corner, none over 60 ps. The same
report on r13's global routes read 84.3 ps, with 20 pins over 60 ps (the
estimate was pessimistic there: 63.6 ps once extracted).

Port registers
--------------

Sign-off takes each port register's arrival as the middle of its early and
late value and holds it within 50 ps of the mean of all clk registers. The
port balance of r13 delayed early registers towards the latest port
register instead, and its chains ended 58.6 ps after the mean once routed.
The balance now measures as sign-off does (``flow/port_registers.tcl``).
Groups of late registers get a BUFx12 from the net two buffer levels above
their leaf, kept only where the group arrives at least 5 ps earlier, and
early groups get BUFx2 chains up to 5 ps below the mean.

============================================ ================== ==================
slow corner, against the mean of all         r13                r14
============================================ ================== ==================
after the tree, before the balance           not recorded       -54.2 to +43.2 ps
after the balance (placement estimate)       +5.0 to +39.5 ps   -13.8 to +36.3 ps
global routes, slow                          +2.8 to +42.7 ps   -17.7 to +34.7 ps
global routes, typical                       not recorded       -12.2 to +28.0 ps
global routes, fast                          -1.7 to +35.0 ps   -11.2 to +39.4 ps
routed and extracted, slow                   -3.4 to +58.6 ps   not reached
============================================ ================== ==================

The balance lifted 37 groups and added 19 delay cells. In r13 the spread
grew by about 16 ps from the global routes to the extracted wires, so the
latest registers of r14 (``u_loader/beat``, ``u_counters/disagree_frames``)
may still come close to the limit once routed.

Global routing layers
---------------------

Two thirds of r13's 23,480 violations after the router's first iteration
were on M2, while its global routes used 44% of M2 and 5 to 8% of M5 and M6.
The adjustments in ``flow/fastroute.tcl`` are now 0.75 on M2, 0.55 on M3,
0.35 on M4 and 0.15 on M5 to M7 (were 0.50, 0.35 and 0.25)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              176212         92808           52.67%             0 /  0 /  0
    M3              479607        182285           38.01%             0 /  0 /  0
    M4              510319        193340           37.89%             0 /  0 /  0
    M5              741647         65851            8.88%             0 /  0 /  0
    M6              524582         71608           13.65%             0 /  0 /  0
    M7              530653           586            0.11%             0 /  0 /  0
    Total          2963020        606478           20.47%             0 /  0 /  0

Global route needed its extra iterations once, then ended without overflow,
at 463,025 um. After its repairs setup is -1.8 ps (2 endpoints, TNS
-3.2 ps) and hold +13.0 ps; the input-port hold mend put delay cells on 22
endpoints.

Detailed route, first iteration
-------------------------------

The router started at 14:25 on 14 threads. Pin access took 7 minutes and
the first iteration 86 minutes, with 28 GB at its peak, and ended with
19,735 violations (r13: 23,480 in 63 minutes)::

    [INFO DRT-0199]   Number of violations = 19735.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0    348      0    103      0     10      0
    EOL                  0      0    551      0     84      0     65      0      4      0      2
    Metal Spacing       35      0    338      0    831      0    347      0     67      0      6
    Recheck             25      0   5245      0   3669      0    809      0     83      0      7
    Short                0      1    998     28    169     14    241     10     68      6     17
    eolKeepOut           0      0   4878      0    308      0    331      0     24      0     12
    [INFO DRT-0267] cpu time = 14:48:08, elapsed time = 01:25:50, memory = 25240.62 (MB), peak = 28067.53 (MB)

The layer adjustments took M2's violations from 15,412 to 12,011 and M3's
from 5,490 to 5,061, but did not shorten the iteration. The machine was not
the same: about 16% of its CPU time went to the host (steal), and two to
four threads of other work ran beside the router. The first iteration's
time is therefore not a fair comparison, and the count is.

``make drc-summary`` reads the router's report of that iteration against
the placed cells (``5_route_drc.rpt-0.rpt``, written because
``flow/pre_route.tcl`` turns on the router's report of every iteration)::

    By kind of source
        15120  76.6%  signal nets only
         3367  17.1%  with a clock net
         1047   5.3%  with a supply net
          201   1.0%  with a cell or obstruction

    By distance to the nearest macro
        18434  93.4%  further
         1119   5.7%  2 to 6 um from a macro

    Cell types under violations (count, share of violations, share of cell width, ratio)
       7150  36.2%   52.8%   0.69  SDFHx1
       3017  15.3%    6.1%   2.51  OA211x2
        764   3.9%    5.2%   0.74  NAND2x1
        637   3.2%    0.4%   7.47  AO221x1
        340   1.7%    0.4%   4.55  AO33x2
        340   1.7%    3.8%   0.45  INVx1

    Cell types over twice their share of cell width (at least 20 violations)
        637   7.47  AO221x1
        124   6.34  OA33x2
         30   4.61  AO221x2
        340   4.55  AO33x2
         99   3.10  AO32x1
         35   2.98  AO222x2
       3017   2.51  OA211x2

The violations are spread over the core: 237 tiles of 10 um hold some, the
worst 198, and they are not at macro edges. Since a violation falls on a
cell in proportion to its width, each cell type's share of violations is
set against its share of the placed cells' width. The scan flops, half of
that width, lie under fewer than their share. The AND-OR and OR-AND cells
with five or six inputs in 8 to 12 sites lie under 2.5 to 7.5 times their
share (OA211x2, AO221x1, AO33x2, OA33x2, AO32x1, AO222x2), while inverters
and buffers lie under a third to a half of theirs. A clock net takes part
in 19% of the violations, although clock nets are 6% of the nets. Most of
these nets are leaves by their names, which carry no non-default rule; the
tree builder put its double spacing only on 1,647 upper-level nets (M2
spacing 36 nm against 18).

The cause is pin access on the crowded multi-input cells, where neighbours
abut with no gap. ``flow/padding.tcl`` now keeps one site free on each side
of the seven cell types above, 6,754 cells, at every legalization
(detailed placement, the tree, the global-route repairs and the ECO). On
r14's resized placement the padded legalization moved cells 13,486 um in
total (13,190 um without) and ended at an HPWL of 256,672 um (256,104 um),
with no padding violation. Its effect on the router is for the next run to
show, by the first iteration's count and time.

Not reached
-----------

The route was stopped in its second iteration, at 40% with 14,230
violations after about 55 minutes, to free the machine before the session
ended. r14 therefore has no routed database, no extracted timing, no port
spread or clock-pin slew on extracted wires, and no sign-off run. The first
iteration's time was measured on a loaded machine (see above).
