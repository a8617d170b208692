r04: clock tree, first closure attempts
=======================================

The placed two-window design (commit 3234e08 and its flow) went through the
clock-tree stage several times at 6 threads. Setup is at the slow corner and
hold at the fast corner, with placement parasitics and a propagated tree.

==== ======================================================= ========= ========== ============================
run  change                                                  setup WNS hold WNS   worst pins
==== ======================================================= ========= ========== ============================
t0   stock tree (BUFx24), SRAMs on the tree builder's macro  -292.4    -124.3,    ``u_cg_inner/u_icg/ENA``,
     tree, chains stitched by location only                            stuck      scan SI pins
A    BUFx12 tree, clock wires estimated on M5, SRAM clock    -359.1    -249.7     ``rst_n`` to ENA,
     pins on register leaves                                                      ``axil_clk`` to ``clk``
C    delay chain at the ``axil_clk`` root, reset fed to the  -241.0    -156.2     ENA, ``u_chan_1`` write data
     root gates from the ``rst_n`` input buffer
D    each SRAM on its own buffer                             -203.4    -138.7     ENA, SI
E    chains stitched by clock-gate group, then location      -205.0    -132.1     895 hold endpoints before
                                                                                  repair, against 3,542
r2   full repair, hold repair capped at 4% of instances      -170.0    -41.8      five ENA pins
r3   second setup pass after hold repair                     -170.0    -45.4      five ENA pins, TNS -602
==== ======================================================= ========= ========== ============================

Global route on r2's database: 0 overflow on M2 to M7, 464,236 um of wire,
0 antenna violations, setup WNS -199.3 ps and hold WNS -44.1 ps with
global-route parasitics.

Cause of the remaining setup misses
-----------------------------------

The five unit clock gates sit next to the clock root, as the specification
places them, and OR the core reset into their enables. ``rst_n``'s 500 ps
budget counts from the registers' mean clock arrival (679 ps), while the gate
captures its enable at the root (147 ps). Even a path of zero length misses by
128 ps::

    679.3  clock network delay (propagated)
    500.0 1179.3 v input external delay
     23.3 1211.8 v input939/Y (BUFx16f_ASAP7_75t_SL)
      9.6 1221.4 ^ u_cg_inner/_2_/Y (NAND2x2_ASAP7_75t_SL)
    147.0 1147.0   clock network delay (propagated)
    -65.6 1051.4   library setup time
                 -170.0   slack (VIOLATED)

The fix is in the RTL (commit fb5e70f): each gate registers the reset term on
the free clock, and the post-CTS hook keeps that flop and the enable logic
beside the gate. The flop's path to the gate then starts at a register clocked
about 500 ps after the gate's own clock, which the 1 ns period covers. The
clock-tree run on that commit had not ended when this record was written.

Other causes found and fixed
----------------------------

* ``axil_clk``'s tree was about 450 ps shorter than ``clk``'s, which gave
  -250 ps of hold and -321 ps of setup between the two. A chain of 20 buffers
  at the ``axil_clk`` root brings its mean arrival to within 22 ps of
  ``clk``'s at the fast corner.
* SRAMs hung on far register leaves were clocked 100 to 150 ps late. Each now
  has its own BUFx12 beside the macro.
* Chains stitched by location crossed clock-gate groups on 10,107 links.
  Stitching group by group cut that to 752.

Open
----

About 45 hold endpoints remain, worst -45 ps: the tree clocks the ungated
registers (sequencer, address generators, permutation networks, counters) 60
to 180 ps after the gated arrays, and the hold repair stalls on scan SI pins
launched from the arrays. Detailed routing, GDS and the sign-off run were not
reached.
