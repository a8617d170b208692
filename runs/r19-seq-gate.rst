r19: idle power with the sequencer gate (trial to the clock tree)
=================================================================

Commit 3fe9795 puts the sequencer behind a root clock gate of its own,
``u_cg_seq``. On r17's tree the sequencer's 57 flops and their buffers cost
91 to 166 uW of idle power at the slow corner, and the own idle-power check
stood at 16.5% of full load there. This trial built commit 3fe9795 from
synthesis to the clock tree at 2 threads, measured it as r17 was measured,
and then tried flow-level reductions on a copy of its tree database.

Power figures come from ``make own-power`` on the tree database (placement
parasitics, the own activity runs, both bench runs passed) and from a dump
of each instance's power with the same activity. The routed ECO's threshold
swaps were emulated by sourcing ``flow/eco.tcl`` on a copy of the database,
as for r16 and r17. Tree figures were read with the tree stage's settings
(clock wires on M5, constraints read with the built tree).

The tree
--------

The tree stage moved the gate's cells beside it, built a 58-sink tree for
``seq_clk_regs`` and left one port register out of the band::

    Pre-CTS: 4 cells of u_cg_seq moved beside its clock gate
    Port balance before, slow corner: 258 registers, -48.0 to +62.0 ps from the mean of all registers (566.8 ps), 3 more than 50 ps from it
    Port balance round 1, 0 cells, slow corner: 258 registers, -13.2 to +54.4 ps from the mean of all registers (567.1 ps), 1 more than 50 ps from it
    Post-CTS: 8 clock buffers without loads removed
    Post-CTS: axil_clk arrives -7.7 ps ahead of clk after 20 delay stages
    Post-CTS: hold repair stopped at its buffer limit

The late register, ``u_outer/g_window[0].u_window/alpha_buffer[1][45]``,
is a scan chain end behind a synthesized ICGx1 whose own output arrives
late, so its lift gained only 7 ps. The setup repair found 34 endpoints
(worst -38.0 ps) and ended without violations. The hold repair inserted 691
buffers and stopped at its limit with -32.7 ps left on SRAM data inputs.

======================================== ============ ============ ============
figure                                   r17 tree     trial        rebuilt
======================================== ============ ============ ============
``u_cg_seq`` enable setup slack, slow    none         +312.0 ps    +312.0 ps
port registers from the mean, slow       -14.9/+34.7  -13.1/+54.1  -13.0/+33.7
port registers from the mean, typical    -13.6/+29.8  -13.5/+34.4  -13.4/+21.1
port registers from the mean, fast       -12.9/+26.4  -13.4/+24.1  -13.4/+20.8
worst register clock-pin slew, typical   41.4 ps      42.2 ps      42.2 ps
hold after the tree's repair             -65.9 ps     -32.7 ps     -30.4 ps
======================================== ============ ============ ============

The port figures in this table were read again on each database with the
tree stage's settings. The rebuilt tree is described under "The change".

Idle power
----------

================================= ======================= ======================= =======================
idle against full load            r17 tree                trial                   rebuilt
================================= ======================= ======================= =======================
slow, as built                    2.372 / 9.009, 26.3%    2.267 / 9.052, 25.0%    not run
typical, as built                 1.223 / 9.632, 12.7%    1.055 / 9.643, 10.9%    not run
slow, with the ECO's swaps        1.255 / 7.590, 16.5%    1.083 / 7.551, 14.3%    1.060 / 7.528, 14.1%
typical, with the ECO's swaps     11.7%                   0.882 / 9.068, 9.7%     0.853 / 9.040, 9.4%
================================= ======================= ======================= =======================

Power is in mW. The trial passes the slow corner by 0.66 points, short of a
margin of 0.7. On the rebuilt tree the own check's runs without the ECO's
swaps were stopped once the activity was written, to save time. Of the idle power that is left at the slow corner, these
contributors were read from the instance dump (ECO's swaps emulated):

=============================================== ============= ============= =============
idle contributor                                r17 slow uW   trial slow uW trial typ. uW
=============================================== ============= ============= =============
logic leakage (SLVT 119, RVT 66, LVT 10 uW)     234           205           39
ungated tree buffers, trunk and leaves          313 (159)     194 (133)     237
delay chains on ungated branches                136 (56)      174 (71)      213
SRAM clock buffers (BUFx12)                     154 (10)      150 (10)      186
gated branches while closed, leakage mostly     233           229           55
clock pins of ungated flops                     121 (682)     65 (611)      74
axil_clk delay stages                           19 (18)       21 (20)       25
loader branch, open while idle                  18            19            22
root gates                                      12 (7)        13 (8)        15
=============================================== ============= ============= =============

Cell counts are in parentheses. The sequencer's branch now costs 1.9 uW at
the slow corner (101 cells), against about 117 uW of flops and buffers in
r17. 65 flops still see a clock while idle: 19 in the loader, 25 in the
permutation networks, 4 in the address generators, 5 in the register block,
8 root-gate reset flops and 4 at the top.

The largest items that toggle all the time are the 10 SRAM clock buffers
(15 uW each), the 9 BUFx12 leaf buffers of the clock root that feed the root
gates (6 to 10 uW each), the 4 BUFx12 buffers of the ungated register tree
(7 to 19 uW each) and the delay chains of BUFx4 between the root and the
root gates: a 14-stage chain to the register tree (30.5 uW), two of 11
stages (22.2 and 23.6 uW) and 11 shorter ones.

Reductions tried in place
-------------------------

Each reduction swapped masters on a copy of the trial's tree database,
without a new tree. Power is the change in the own check's idle figure with
the ECO's swaps emulated (slow 1.083 mW, typical 0.882 mW before). Full load
falls by about the same amount, since these buffers toggle in both runs.
Tree figures are at the slow corner unless named. There the trial reads
-13.1 to +54.1 ps for the port registers, -4.0 ps setup, -32.5 ps hold and
28.7 ps SRAM clock slew.

=========================================== ============ ============ =========================================================
swap                                        slow uW      typical uW   effect on the tree (slow corner)
=========================================== ============ ============ =========================================================
SRAM clock buffers BUFx12 to BUFx6f         -23.1        -28.1        SRAM clock arrival within 2 ps, slew 43.7 ps, hold unchanged
SRAM clock buffers BUFx12 to BUFx4          -35.4        -44.5        SRAM clock 19 to 23 ps later, slew 63.9 ps, hold -42.1 ps
SRAM clock buffers to BUFx4 RVT or BUFx3    -37.7, -38.0 not run      slew 78.2 and 81.1 ps, hold -63.2 and -41.3 ps
root leaf buffers (9) BUFx12 to BUFx6f      -22.5        -26.6        mean 5 ps earlier, port +53.4 ps, hold -32.8 ps
root leaf buffers (9) BUFx12 to BUFx4       -31.8        -38.6        mean 5.5 ps later, port +52.0 ps, hold -42.1 ps
register-tree buffers (4) BUFx12 to BUFx6f  -7.9         -10.1        SRAM clock up to 9.5 ps later, hold -33.3 ps
ungated trunk buffers (26) to RVT           -16.0        -14.9        mean 37 ps later, clock-pin slew 73.1 ps, hold -42.5 ps
ungated delay chains (71) to RVT            -22.0        -19.6        port +110.3 ps, hold -140.5 ps, SRAM clock 124 ps later
ungated delay chains (71) to BUFx2          -57.3        not run      port -82.1 ps, setup -51.6 ps, hold -84.6 ps
=========================================== ============ ============ =========================================================

The swap of the SRAM clock buffers to BUFx6f moves no register and leaves
the SRAM clock's arrival and hold where they were, at 43.7 ps of slew
against 28.7 ps. The root leaf buffers to BUFx6f save as much, but move
every gated branch 5 ps against the ungated registers, which touches every
port register and would have to be read again at each corner. The delay
chains cannot change flavor or size alone: a stage of RVT is slower, so a
chain must lose stages as it changes, which the tree stage would have to do
as it trims chains. That was not tried. The upsizing of the late port
register's gate (ICGx1 to ICGx2 or ICGx4) took the latest port register to
+41.0 ps at the slow corner and +26.1 ps at the typical corner, with no
change in setup or hold.

The change
----------

The smallest set that leaves 0.7 points of margin at the slow corner is
the SRAM clock buffer swap alone (14.08% in place). It was made a flow
change, together with the fix for the late port register, and the tree
stage was run again from the trial's placement:

* ``flow/post_cts.tcl`` gives the SRAM clock pins BUFx6f buffers in place of
  BUFx12.
* ``flow/port_balance.tcl`` swaps the register gate above each port register
  that is still more than 40 ps after the mean to ICGx4 (LVT). ICGx2 was
  tried first, but the activity bench has no model of it and failed to
  build.

The rebuilt tree upsized 2 register gates and reads::

    Port balance after 2 register gates upsized, slow corner: 258 registers, -13.1 to +33.7 ps from the mean of all registers (567.0 ps), 0 more than 50 ps from it
    worst slack min -30.43

With the ECO's swaps emulated, idle power is 1.060 of 7.528 mW (14.08%) at
the slow corner and 0.853 of 9.040 mW (9.4%) at the typical corner, which is
what the swap in place predicted (14.08%). The margin at the slow corner is
0.92 points. The SRAM clock arrives at 614.8 to 642.4 ps at the slow corner
with 43.7 ps of slew (29.3 ps at the typical corner). Setup, the root
gates' enable slack and the register clock-pin slew read as on the trial,
and hold is 2 to 3 ps better. Read again with the tree stage's settings, setup
is -4.0 ps at the slow corner (``u_counters/frames_out[23]``, -8.2 ps in
all) on the trial and the rebuilt tree alike, where the tree stage's own
report after its repair reads 0. Hold reads -29.4, -36.0 and -31.6 ps at the
slow, typical and fast corners, before the global-route repair.

Not run
-------

Global and detailed routing, extraction, the routed ECO itself, ``signoff``,
the mutant draw, coverage and the other own checks were not run on the trial
or on the rebuilt tree. Power and tree figures rest on placement parasitics.
The instance dump and the breakdown were made on the trial only. The ECO
emulation ends with a setup figure of about -1.9 ns after its capture-flop
step, on r17 and on this trial alike, whose cause was not looked into. Only
its power is used here. The reductions were not tried together, except the
two that the rebuilt tree carries, and the delay chains were not tried with
fewer stages.
