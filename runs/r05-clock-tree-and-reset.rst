r05: clock tree on the registered gate resets, and the core reset
=================================================================

Run r05a took commit c390d83 (RTL of fb5e70f) from synthesis through the
clock tree, global route and into detailed route at 7 threads. Run r05b took
commit 04c5b4d, with the delayed core reset and the flop-driven loader gate
enable, through placement and the clock tree. Setup is at the slow corner and
hold at the fast corner, with placement parasitics, as the flow reports them.

===== ======== ============ ========= ========== ========== ===================================
run   commit   stage        setup WNS setup TNS  hold WNS   worst endpoints
===== ======== ============ ========= ========== ========== ===================================
r05a  c390d83  clock tree   -182.4    -282.8     -30.9      ``u_cg_reorder/u_icg/ENA``,
                                                            ``rst_n`` to counters
r05a  c390d83  global route -116.1    -8,437.9   +13.2      238 setup endpoints, 0 overflow
r05b  04c5b4d  placement    +22.3     0.0        -10.8      none (ideal clocks)
r05b  04c5b4d  clock tree   -1.5      -1.5       -200.5     ``reset_delay[2]`` scan input
===== ======== ============ ========= ========== ========== ===================================

Gate reset flops
----------------

The registered reset term of fb5e70f was right in principle, but the
post-CTS hook moved each gate's reset flop beside its gate after the tree
was built. The flop kept its far leaf, so it launched 820 ps after the clock
edge while the gate at the root captured at 253 ps::

    820.4  820.4   clock network delay (propagated)
    206.2 1026.6 v u_cg_reorder/reset_hold$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    192.1 1218.7 v place5471/Y (BUFx10_ASAP7_75t_SL)
                 ...
    252.5 1252.5   clock network delay (propagated)
                 -200.1   slack (VIOLATED)

Run r05b clocked those flops from their gate's own clock net after the tree.
That met setup, but each flop then launched about 370 ps ahead of the next
flop in its scan chain, and hold on those scan inputs missed by up to 200 ps
(``u_cg_inner/reset_hold`` to ``reset_delay[2]/SI``), which hold repair could
not mend. The hook now moves the gate logic before the tree instead, so the
tree gives the flop a leaf near the root like any other register.

Loader gate
-----------

The loader gate's enable was the accepted beat, an AND of
``s_axis_tvalid``. Its 450 ps input budget counts from the registers' mean
clock arrival (687 ps), while the gate captures at 256 ps, so the path missed
by 130 ps with almost no logic in it. The gate now opens on the loader's
``s_axis_tready`` flop, and a register-level gate inside it still captures only
accepted beats (commit 04c5b4d).

Core reset
----------

In r05a, ``rst_n`` drove every core register through its 500 ps budget, and
16 paths into counters and step counters missed by up to 43 ps after the
tree. From commit 00222e8 the core logic takes its reset from the third of
three flops, which also closes the handshakes before any transfer reaches a
core in reset (design review finding 9). In r05b no reset path is among the
failing ones.

Hold
----

With hold repair capped at 4% of instances, r05a's repair stopped at 2,805
buffers with SRAM write data 47 ps short, because the SRAM clock buffers hang
on register leaves that arrive up to 126 ps after the launching registers.
Global-route repair then closed hold (+13.2 ps, 458 more buffers). The cap is
now 8%.

Detailed routing of r05a reported 4,779 violations at 30% of its first
iteration, at 18 GB.
