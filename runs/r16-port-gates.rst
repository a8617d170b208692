r16: idle power and the port gates (trial to the clock tree)
============================================================

The own idle-power check failed at the slow corner in r13 (17.5% of full
load against 15%). Commit 782825e had taken the clock gates off the 182
flops whose enables come from input ports, on the reading of r12 that the
loader's capture registers cost nothing while idle because they sit behind
the loader's root gate. That gate opens on ``s_axis_tready``, which is high
while the decoder idles, so the 72 capture flops and the whole loader branch
toggle all the time: about 170 uW at the slow corner in r14's tree.

Breakdown
---------

The figures come from a copy of r14's tree database (``4_cts.odb``), with
``make own-power`` (placement parasitics, the own activity simulation, both
bench runs passed) and a dump of each instance's power with the same
activity. The routed ECO's threshold swaps were emulated by sourcing
``flow/eco.tcl`` on a copy; only its leakage figures are used.

============================================ ======================== ========================
figure                                       slow                     typical
============================================ ======================== ========================
idle against full load, as built             2.658 / 9.194 mW, 28.9%  1.573 / 9.852 mW, 16.0%
the same with the ECO's swaps                1.527 / 7.755 mW, 19.7%  1.408 / 9.298 mW, 15.1%
============================================ ======================== ========================

================================================ ====== ======== ===========
idle contributor, before the ECO                 cells  slow uW  typical uW
================================================ ====== ======== ===========
SLVT logic leakage (145 uW after the ECO)        9,794  854      140
LVT flop leakage (about 23 uW after the ECO)     15,956 476      64
ungated tree buffers, trunk and leaves           145    288      352
clock pins of the 237 flops clocked while idle   237    229      274
SRAM clock buffers (BUFx12)                      10     154      191
delay chains on ungated branches                 56     147      180
gated branches while closed                      3,960  136      32
loader branch, open while idle                   9      92       119
LVT logic leakage                                4,344  72       7
leaf-split buffers, ungated                      17     55       69
port-balance lift buffers, ungated               5      35       45
axil_clk tree and its 20 delay stages            25     30       36
clock buffers with no load                       15     26       32
================================================ ====== ======== ===========

Of the 237 flops whose clock toggles while idle, 103 are in the loader (72
capture flops behind the open gate), 57 in the sequencer, 37 in the
register block on ``axil_clk``, 25 in the permutation networks, 4 in the
address generators, 7 are the root gates' reset flops and 4 sit at the top.

The change
----------

Commit b67dda8 gates the port-enabled flops again without clocking the
port paths ahead of their registers. Synthesis names their 4 gates
``port_gate_N``. The tree stage takes them off the clock before the tree
is built, so that their flops get ordinary leaves, and then gives each leaf
that the flops reach an ICGx4 fed from one level above the leaf, in place
of the leaf buffer where it is left without loads (``flow/port_gates.tcl``).
148 of the 182 flops are gated; the 34 whose reset overrides the enable
keep their multiplexer. Clock buffers left without loads by the port
balance (15 in r14) are removed, and the constraints are read again before
the post-tree repair, since the port budgets count from the mean arrival of
the final tree. Read that way, r14's tree had 43 setup misses down to
-23.5 ps that its repair, working on the budgets of the untrimmed tree, had
not seen.

A trial built the flow from synthesis to the tree at one thread, without
the cell padding of commit d8eb422:

============================================ ================== ==================
figure                                       r14 tree           trial tree
============================================ ================== ==================
idle, slow, with the ECO's swaps             19.7%              15.8%
idle, typical, with the ECO's swaps          15.1%              11.0%
port registers from the mean, slow           -13.4 to +36.2 ps  -14.8 to +24.9 ps
port gates' clock pins from the mean         none               -40 to -11 ps
worst clock-pin slew, typical                not read           41.3 ps
clk skew, slow (own-clock-tree)              242 ps             154 ps
============================================ ================== ==================

Of the 0.342 mW less idle power at the slow corner, 0.180 mW comes from the
change (flop clock pins -106 uW, loader branch -74 uW) and the rest from the
different tree of a different placement. On r13's signed-off figures the
change alone would take 17.5% to about 14.9%, with no margin. With the
constraints read fresh, the loader's store-gate enable path from
``s_axis_tvalid`` is at -3.2 ps on the trial tree, before the repair.

Further candidates
------------------

================================================ ======== ======================================= ==========================================
candidate                                        kind     effect at the slow corner               cost
================================================ ======== ======================================= ==========================================
root gate for the sequencer                      RTL      about 150 to 190 uW                     new gate, bench, mutants, equivalence
SRAM clocks gated with their chip enables        RTL      about 150 uW, full load lower too       the flow's SRAM clock hookup changes
gates on the permutation and address units       RTL      about 100 uW                            writes in flight after the last pass
SRAM clock buffers BUFx12 to BUFx4               flow     15.8% to 15.3%                          SRAM clock 19 ps later, slew 64 ps
clock buffers in RVT                             flow     15.8% to 14.2% on the trial             tree rebuilt, insertion +140 ps unbalanced
================================================ ======== ======================================= ==========================================

Commit b67dda8, with the padding, was then built from synthesis at 6
threads; the session ended during the tree's repair. Its tree stage took 4
port gates with 148 flops off the clock, split 9 long leaves, lifted 17 late
groups, added 9 delay cells and removed 2 unloaded clock buffers::

    Pre-CTS: 4 port gates taken off the clock, 148 flops on their clock nets
    Port balance before, slow corner: 257 registers, -35.4 to +59.9 ps from the mean of all registers (521.7 ps), 19 more than 50 ps from it
    Port balance round 1, 0 cells, slow corner: 257 registers, -14.9 to +36.6 ps from the mean of all registers (521.9 ps), 0 more than 50 ps from it
    Post-CTS: 2 clock buffers without loads removed

Not run
-------

Global and detailed routing, extraction, the routed ECO itself, ``signoff``
(timing, equivalence, clocks), the mutant draw, coverage and the other own
checks were not run on the trial. Its power figures rest on placement
parasitics. The trial's files are those of commit b67dda8 less the padding.
