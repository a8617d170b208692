Integration notes
=================

These notes tell you what the chip around ``tdec`` must provide and what it
can rely on. The ports and their behaviour are defined in the chapter
"Interface". The block is not signed off yet; the README lists what has been
run.

Hand-off views
--------------

``make views`` writes the views of the routed block to ``build/views``, and
``make signoff`` builds them from a clean checkout. The views described here
are those of run r13 (``make signoff`` from a clean checkout of commit
f2b7120).

======================== ==============================================================
file                     contents
======================== ==============================================================
``tdec.gds``             layout of the block, with the SRAM instances as references only
``tdec.lef``             abstract: outline, pins, M9 supply straps and obstructions
``tdec_slow.lib``        timing model at the slow corner (0.63 V, 100 C)
``tdec_fast.lib``        timing model at the fast corner (0.77 V, 0 C)
``tdec.v``               routed netlist without physical-only cells
``tdec.spef``            parasitics extracted by the flow from the routed layout
``tdec_*.sdc``           the block's constraints by mode
======================== ==============================================================

Each timing model is written by ``flow/views.tcl`` in an OpenROAD session of
the flow that loads only its own corner, because a session with both corners
loaded would give the fast model the slow clock-to-output delays. The session
reads the final database and its SPEF, applies the functional constraints
without the input driving cells, propagates the built clock tree and calls
``write_timing_model``. The slow session also writes the abstract with
``write_abstract_lef -bloat_occupied_layers``. The GDS, netlist, SPEF and
constraints are copied from the flow's results.

The GDS refers to the ten SRAM instances by their cell names
(``fakeram7_256x32`` and ``fakeram_256x64``) but holds no layout for them,
since the kit's fakeram macros have none. You must supply the SRAM layouts
when you stream out the chip.

The constraint files are the block's own. They count port budgets from a
register of the block and source the sign-off command's SDC library that finds it, so they
need the block's netlist and are not meant for the chip level.

Placing the macro
-----------------

The abstract is a 212.274 x 133.650 um block of class ``BLOCK``. Its signal
pins sit on the outline, each 0.024 um wide on the platform's routing tracks:
120 on M4 on the west and east edges, and 135 on M5 on the north and south
edges. The supply pins ``VDD`` and ``VSS`` are 39 straps each on M9, 2.0 um
wide. Every layer from M1 to M9 is obstructed over the whole outline, so the
chip can route over the block only on the ``Pad`` layer.

Place the macro in orientation R0 with its origin on a multiple of 0.048 um,
so that its pins stay on the platform's M4 and M5 tracks. A multiple of
2.16 um also keeps it on the placement sites and rows. The outline is not a
whole number of track pitches, so a flipped macro needs an origin grid of its
own.

Each signal pin lies under the obstruction of its own layer, and a router
must reach it from outside the outline. Pin access on such abstracts has been
reported to fail in OpenROAD's detailed router (DRT-0073). Pin access and
routing to the macro have not been tried here.

Clocks
------

Drive ``clk`` at 1.0 GHz and ``axil_clk`` at 500 MHz, divided from ``clk`` so
that every rising edge of ``axil_clk`` coincides with a rising edge of
``clk`` at the block's pins. Balance the two at the pins. The block times them
together and has no synchronizer between them, so a phase error between the
two pins comes straight out of the budget of every path between the
register block and the core.

Both clocks enter on the south edge (``clk``) and the north edge
(``axil_clk``). In r13's slow model the ``clk`` pin loads your tree with
9.5 fF and ``axil_clk`` with 1.0 fF. In scan shift both clocks run at
100 MHz.

The port budgets count from the mean clock arrival at the block's registers,
which sign-off measures. Clock the registers that exchange data with the block
about that long after the edge at the block's pin. The timing models carry the
latency from each clock pin to the block's registers as minimum and maximum
clock-tree paths, which a clock-tree tool can take as the pin's insertion
delay. Keep the two clock pins balanced with each other all the same, because
the block was timed with their edges aligned at the pins.

======== ======================= ======================= ============= ============= =============
clock    latency in the model,   latency in the model,   mean arrival, mean arrival, mean arrival,
         slow                    fast                    slow          typical       fast
======== ======================= ======================= ============= ============= =============
clk      372.0 to 534.6 ps       220.7 to 317.3 ps       490.3 ps      352.0 ps      274.5 ps
axil_clk 543.7 to 556.2 ps       316.1 to 322.5 ps       556.9 ps      410.3 ps      322.4 ps
======== ======================= ======================= ============= ============= =============

The latencies are for the rising edge, read back from r13's views by ``make
views-check``. The mean arrivals are sign-off's figures for r13.

Time the block with propagated clocks. With ideal clocks OpenSTA takes the
block's internal latency out of its arcs. In a session that loaded both of
r13's models as two corners, the OpenROAD used here (26Q2) also took the slow
model's latency at the fast corner, which moved the fast arcs by 151 ps. One
corner per session, as ``make views-check`` runs, avoids it.

Port timing
-----------

The block was built to these external delays, counted from the mean clock
arrival at the block's registers.

=================================== ============ ==================
ports                               clock        delay in and out
=================================== ============ ==================
``s_axis_*`` (west)                 ``clk``      450 ps
``m_axis_*`` (east)                 ``clk``      400 ps
``stat_busy``, ``stat_frame_start`` ``clk``      500 ps
``s_axil_*`` (north)                ``axil_clk`` 1,100 ps
``rst_n``, ``axil_rst_n``           own clock    500 ps
every port in scan shift            either       4,000 ps
=================================== ============ ==================

Inputs are assumed driven by a BUFx2_ASAP7_75t_R, and outputs load 4 fF
(10 fF on ``s_axil_*``). The minimum delay in and out is 0 ps.

The timing models carry setup and hold arcs at the inputs and a
clock-to-output arc at the outputs, all counted from the clock edge at the
block's pin with the block's clock tree inside them. They leave out the
block's on-chip variation derates (5%, 10% on the SRAMs) and its clock
uncertainty (30 ps for setup, 8 ps for hold), so apply your own. The tables
below compare the worst arc of each port group with the budget. The margin
is the room left once the budget is counted from the mean arrival M of the
port's clock, for a clock period T and a budget B.

=============== ===============================
margin          formula
=============== ===============================
input setup     T - setup - (M + B)
input hold      M - hold
output          T + M - B - clock-to-output
=============== ===============================

Each cell gives the arc in ps with its margin in parentheses. Every margin is
positive at both corners.

========================== ============ ====== ================= ============= ================ =============
inputs                     clock        budget setup, slow       hold, slow    setup, fast      hold, fast
========================== ============ ====== ================= ============= ================ =============
``s_axis_*``               ``clk``      450    -41.7 (101.4)     331.1 (159.2) -50.3 (325.8)    209.4 (65.1)
``m_axis_tready``          ``clk``      400    11.6 (98.1)       335.4 (154.9) -11.0 (336.5)    198.5 (76.0)
``rst_n``                  ``clk``      500    -119.4 (129.1)    377.2 (113.1) -105.0 (330.5)   229.5 (45.0)
``s_axil_*``               ``axil_clk`` 1,100  85.4 (257.7)      430.2 (126.7) -2.3 (579.9)     254.6 (67.8)
``axil_rst_n``             ``axil_clk`` 500    -114.6 (1,057.7)  435.8 (121.1) -110.2 (1,287.8) 256.8 (65.6)
``scan_in[0]`` to ``[14]`` ``clk``      500    -130.6 (140.3)    358.4 (131.9) -122.0 (347.5)   212.1 (62.4)
``scan_in[15]``            ``axil_clk`` 500    -311.0 (1,254.1)  366.9 (190.0) -192.2 (1,369.8) 219.9 (102.5)
``scan_en``, scan shift    ``clk``      4,000  1,064.5 (4,445.2) 321.0 (169.3) 534.5 (5,191.0)  185.8 (88.7)
========================== ============ ====== ================= ============= ================ =============

=========================== ============ ====== ===== ===================== =====================
outputs                     clock        budget load  clock-to-output, slow clock-to-output, fast
=========================== ============ ====== ===== ===================== =====================
``s_axis_tready``           ``clk``      450    4 fF  771.5 (268.8)         405.3 (419.2)
``m_axis_*``                ``clk``      400    4 fF  814.8 (275.5)         459.3 (415.2)
``stat_*``                  ``clk``      500    4 fF  845.4 (144.9)         479.9 (294.6)
``s_axil_*``                ``axil_clk`` 1,100  10 fF 799.2 (657.7)         437.4 (785.0)
``scan_out[0]`` to ``[14]`` ``clk``      500    4 fF  698.8 (291.5)         401.9 (372.6)
``scan_out[15]``            ``axil_clk`` 500    4 fF  770.9 (1,286.0)       430.0 (1,392.4)
=========================== ============ ====== ===== ===================== =====================

The arcs are r13's views as ``make views-check`` reads them back, and the
mean arrivals are sign-off's figures for r13 (section "Clocks"). No port path
in r13's netlist runs through an SRAM, so the port arcs do not rest on the
SRAM's typical-only model. This was found with a one-off OpenSTA search from
every input and to every output, which ``make views-check`` does not repeat.

These ports have no arcs, because they are constant or unread (Interface,
sections "Decoded stream" and "Registers"): ``m_axis_tuser[15:14]``,
``s_axil_bresp``, ``s_axil_rresp``, ``s_axil_awaddr[1:0]``,
``s_axil_araddr[1:0]``, ``s_axil_wdata[31:1]`` and ``s_axil_wstrb[3:1]``.

A model holds only the latest clock-to-output delay of each output, so a hold
check at your capturing register will use it as the earliest too. Use the
mean arrival instead as the earliest change of an output, because the block
keeps every output stable until then (minimum output delay 0 ps, with 8 ps of
uncertainty).

``scan_en`` reaches every clock gate and scan flop, and its setup arc is
longer than a functional cycle. Hold it low in functional mode, as the
constraints do, and change it only at the 10 ns shift period.

Resets
------

``rst_n`` and ``axil_rst_n`` are synchronous and active low, each from your
reset controller in its own clock domain. Hold ``rst_n`` low for at least two
``clk`` cycles and ``axil_rst_n`` for at least one ``axil_clk`` cycle. Either
may be asserted alone. The block closes its stream and register handshakes
at the first edge that samples ``rst_n`` low and resets its core logic three
cycles later, so the first beat after a core reset can be accepted four
cycles after ``rst_n`` is sampled high (Interface, section "Clocks and
resets"). Every unit clock gate opens while the core logic is in reset, so
the reset reaches every flop. No flop has an asynchronous reset.

``rst_n`` is also sampled by ``axil_clk`` registers, so the models carry its
setup and hold against both clocks. Its hold at the fast corner is the
smallest margin of any port, 45.0 ps before derates and uncertainty, and the
block's own sign-off of r13 misses hold on it by 6.0 ps at the fast corner.
Drive ``rst_n`` from a register with some delay after it, and check its hold
with your derates and uncertainty.

``axil_rst_n`` reaches ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` through logic
alone, which drives them low while it is low. The models carry these as
combinational arcs, so time the path from your reset register through the
block to the AXI4-Lite master.

Test
----

There are 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
hold ``clk`` registers and chain 15 holds the ``axil_clk`` registers of the
register block only. In r13, chains 0 to 13 have 1,077 flops, chain 14 has
1,078 and chain 15 has 37. ``scan_en`` high selects shift and opens every
clock gate through its test enable. Every scan flop has only an inverting
output, so each stage of a chain inverts its data. Hold ``scan_en`` low in
functional mode.

The block is timed in two modes: ``func``, with ``scan_en`` low, and
``shift``, with ``scan_en`` high and both clocks at 10 ns. No mode times
``scan_en`` changing at speed.

Power
-----

The block's supply pins are its M9 straps, 2.0 um wide on a 5.4 um pitch
for each VDD and VSS pair, which carry power only, over M8 straps of the same
size and a mesh on M7, M6 and M5 down to the M1 and M2 rails. The fakeram
macros connect through a grid on M4 and M5. Signals use M1 to M7. Feed the
straps from above, through ``V9`` and the ``Pad`` layer.

The static IR-drop analysis takes the chip's bumps to lie over the block on a
50 um pitch for each rail, each a 16 um pad that feeds the M9 straps under it.
The two rails' grids are offset by 25 um in both directions, which gives 12
VDD and 8 VSS pads over the block (``signoff/tdec.power.toml``, written by
``make ir-sources``). If your bumps are sparser, or do not lie over the
block, the drop will be larger than the figures below.

The block's share of the IR-drop budget is 3% of the supply on each rail,
counted from the bumps, and the drop in your own grid and bumps comes on top
of it. Sign-off of r13 reads 1.48% (10.35 mV) on VSS at ``u_mem_i2m_even`` and
1.48% on VDD at ``u_mem_m2o_even``, both at SRAM supply pins. The block
therefore meets its share.

The power and IR-drop figures are estimates, because the SRAMs have only the
typical fakeram model. Sign-off's power of r13 is 67.3 mW on the workload
bench at the typical corner. 58.3 mW of it is in the SRAM macros, from that
model with 3 mW added to each macro, and the IR drop is computed at this
power.

Checking the views
------------------

``make views-check`` reads the views back as a macro, once for each corner,
in a session of its own (``scripts/views_check.tcl``). It reads the ASAP7
technology and cell LEFs, the abstract and that corner's model, generates a
top level with one ``tdec`` whose ports are wired to top-level ports of the
same names, links it, places the macro in a floorplan 21.6 um larger on each
side and connects the supplies. The port list comes from the header of
``tdec.v``. The check fails on a missing view, pin, clock or arc, and it
requires the following.

* Every port of the netlist is a LEF pin of the same direction, on the edge
  that the specification's floorplan gives its group, on a signal layer and
  centred on a track. The LEF has no other signal pin.
* ``VDD`` and ``VSS`` have shapes on M9 only, and M1 to M9 are obstructed
  over the whole outline.
* The outline is the die fixed at RTL freeze, 212.274 x 133.650 um.
* Every port is a Liberty pin of the same direction, and ``clk`` and
  ``axil_clk`` are clocks with a clock-tree latency.
* Every input has setup and hold arcs from its own clock, and every output a
  clock-to-output arc, except the ports that the sign-off configuration lists
  as constant or unread.

It then creates the clocks of the functional constraints at the top level and
times every port group against its budget, with the outside registers clocked
anywhere within the block's latency range, and prints a path of each stream.
This bound is harsher than the specification's mean arrival, and it uses no
derates or uncertainty. The slacks are printed, not judged.

On r13's views both corners pass::

    PASS: views_check slow: tdec 212.274 x 133.650 um, 255 signal pins and 2 supply pins, 314 port arcs, clocks axil_clk and clk
    PASS: views_check fast: tdec 212.274 x 133.650 um, 255 signal pins and 2 supply pins, 314 port arcs, clocks axil_clk and clk

Every slack within the latency range is positive. The smallest are the
setup of ``stat_*`` at the slow corner (26.6 ps) and the hold of ``rst_n``
at the fast corner (2.0 ps).

``make views-check-fails`` runs the check on a copy of the abstract without
the pin ``m_axis_tvalid`` and on a copy of the fast model without that pin's
clock-to-output arc, and passes only if both runs fail for that reason. Note
that OpenROAD links a netlist to an abstract that lacks one of its pins
without a warning, which is why the check compares the pins itself.
