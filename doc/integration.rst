Integration notes
=================

These notes tell you what the chip around ``tdec`` must provide and what it
can rely on. The ports and their behaviour are defined in the chapter
"Interface". The block is signed off: run r26, the release run of 1.1,
ended SIGNOFF PASS, and the README lists what was run.

Hand-off views
--------------

``make views`` writes the views of the routed block to ``build/views``, and
``make signoff`` builds them from a clean checkout. The views described here
are those of run r26 (``make signoff`` from a clean checkout of commit
8423005). Views built from commit 7a8d408 on carry the shift constraints
that time ``scan_en``; those of 8423005 hold it at 1.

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
(``axil_clk``). In r26's slow model the ``clk`` pin loads your tree with
2.3 fF and ``axil_clk`` with 0.8 fF. In scan shift both clocks run at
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
clk      315.3 to 398.1 ps       185.9 to 237.8 ps       369.5 ps      271.8 ps      216.0 ps
axil_clk 375.9 to 399.6 ps       218.6 to 231.4 ps       397.4 ps      292.2 ps      229.6 ps
======== ======================= ======================= ============= ============= =============

The latencies are for the rising edge, read back from r26's views by ``make
views-check``. The mean arrivals are sign-off's figures for r26.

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
uncertainty (30 ps for setup, 8 ps for hold), so apply your own.

The tables below are ``make views-check`` on r26's views, one corner a
session. Each line gives the worst arc of a port group at the block's pins,
and its slack against the budget when the outside register is clocked
anywhere within the block's latency range (the first table of section
"Clocks"), which is harsher than counting from the mean arrival. No derate
or uncertainty is applied. For the outputs, the hold slack takes the
clock-to-output arc as the earliest change too.

=============== ====== ======== ====== ======================== ===========================
slow corner     kind   clock    budget worst arc, ps            slack, ps
=============== ====== ======== ====== ======================== ===========================
LLR stream      input  clk      450    setup -0.9, hold 249.3   setup 149.3, hold 70.0
LLR stream      output clk      450    clock-to-output 696.4    setup 169.0, hold 295.8
decoded stream  input  clk      400    setup 119.2, hold 213.3  setup 78.4, hold 106.4
decoded stream  output clk      400    clock-to-output 835.6    setup 79.7, hold 131.0
status          output clk      500    clock-to-output 755.2    setup 60.2, hold 340.9
core reset      input  clk      500    setup -48.2, hold 245.5  setup 104.7, hold 120.9
AXI4-Lite       input  axil_clk 1,100  setup 48.3, hold 305.8   setup 399.9, hold 107.4
AXI4-Lite       output axil_clk 1,100  clock-to-output 647.0    setup 197.9, hold 126.3
AXI4-Lite reset input  axil_clk 500    setup -106.8, hold 253.3 setup 197.9, hold 125.0
scan enable     input  clk      500    setup 962.9, hold 235.3  held low in functional mode
scan            input  clk      500    setup -115.8, hold 266.0 setup 215.0, hold 52.9
scan            output clk      500    clock-to-output 652.1    setup 163.2, hold 107.3
scan chain 15   input  axil_clk 500    setup -161.6, hold 213.3 setup 1,259.4, hold 165.5
scan chain 15   output axil_clk 500    clock-to-output 662.5    setup 1,213.4, hold 258.9
=============== ====== ======== ====== ======================== ===========================

=============== ====== ======== ====== ======================== ===========================
fast corner     kind   clock    budget worst arc, ps            slack, ps
=============== ====== ======== ====== ======================== ===========================
LLR stream      input  clk      450    setup -38.6, hold 158.8  setup 349.0, hold 29.0
LLR stream      output clk      450    clock-to-output 369.9    setup 366.0, hold 131.9
decoded stream  input  clk      400    setup 46.7, hold 122.9   setup 313.5, hold 65.1
decoded stream  output clk      400    clock-to-output 447.7    setup 338.3, hold 49.6
status          output clk      500    clock-to-output 407.5    setup 278.4, hold 157.4
core reset      input  clk      500    setup -55.7, hold 148.8  setup 296.3, hold 59.2
AXI4-Lite       input  axil_clk 1,100  setup -5.2, hold 180.6   setup 653.2, hold 56.8
AXI4-Lite       output axil_clk 1,100  clock-to-output 344.7    setup 303.3, hold 58.9
AXI4-Lite reset input  axil_clk 500    setup -86.7, hold 157.3  setup 303.3, hold 58.9
scan enable     input  clk      500    setup 483.3, hold 140.3  held low in functional mode
scan            input  clk      500    setup -96.0, hold 164.8  setup 356.8, hold 24.9
scan            output clk      500    clock-to-output 342.6    setup 343.3, hold 41.1
scan chain 15   input  axil_clk 500    setup -113.7, hold 141.0 setup 1,380.9, hold 79.0
scan chain 15   output axil_clk 500    clock-to-output 361.1    setup 1,357.5, hold 127.2
=============== ====== ======== ====== ======================== ===========================

The LLR stream is ``s_axis_*`` with its ready output, the decoded stream
``m_axis_*`` with its ready input, and the status ``stat_busy`` and
``stat_frame_start``. Every slack is positive at both corners. The smallest
are the hold of the scan inputs (52.9 ps) and the setup of the status
outputs (60.2 ps) at the slow corner, and the hold of the scan inputs
(24.9 ps) and the LLR stream inputs (29.0 ps) at the fast corner.

Run r13's record of these views also gave each port group's margin from
the mean arrival; that reading was not repeated for r22 or r26. A one-off
OpenSTA search on r13's netlist found no port path through an SRAM, so the
port arcs did not rest on the SRAM's typical-only model there. It was not
repeated on the netlists of r22 or r26, whose RTL differs from r13's.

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
constraints do, and change it only with both clocks at the 10 ns shift
period, inside the window of section "Test".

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
setup and hold against both clocks. Its hold at the fast corner has 59.2 ps
in the bound of ``make views-check`` before derates and uncertainty (r13's
sign-off missed hold on it by 6.0 ps; r22's and r26's pass). Drive
``rst_n`` from a register with some delay after it, and check its hold with
your derates and uncertainty.

``axil_rst_n`` reaches ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` through logic
alone, which drives them low while it is low. The models carry these as
combinational arcs, so time the path from your reset register through the
block to the AXI4-Lite master.

Test
----

There are 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
hold ``clk`` registers and chain 15 holds the ``axil_clk`` registers of the
register block only. In r22, chains 4, 9 and 14 have 1,078 flops, the other
twelve ``clk`` chains 1,077, and chain 15 has 37. ``scan_en`` high selects shift and opens every
clock gate through its test enable. Every scan flop has only an inverting
output, so each stage of a chain inverts its data. Hold ``scan_en`` low in
functional mode.

The block is timed in two modes: ``func``, with ``scan_en`` held low, and
``shift``, with both clocks at 10 ns and ``scan_en`` a free input, so that
its paths to every SE pin and clock-gate test enable are timed for setup
and hold. Change ``scan_en`` at the block's pin only in this window after
a rising edge at the ``clk`` pin: no earlier than the mean ``clk`` arrival
at the block's registers (216.0 ps fast, 369.5 ps slow in r26), and settled
no later than 4,000 ps after that arrival, the shift budget of section
"Port timing". Sign-off of
r26 timed its 17,021 endpoints, 16,206 SE pins and 815 clock-gate test
enables, with hold slack of +33.9 ps at the fast corner and +63.8 ps at the
slow one, and setup slack of +4,530 ps at the slow corner. No mode times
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
of it. Sign-off of r26 reads 0.96% (6.7 mV) on VSS, at the supply pins of
``u_mem_i2m_even``, and 0.95% (6.6 mV) on VDD, at those of
``u_mem_m2o_even``. The block therefore meets its share.

The power and IR-drop figures are estimates, because the SRAMs have only the
typical fakeram model. Sign-off's power of r26 is 44.8 mW on the workload
bench at the typical corner. 35.8 mW of it is in the SRAM macros, from that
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

On r26's views both corners pass::

    PASS: views_check slow: tdec 212.274 x 133.650 um, 255 signal pins and 2 supply pins, 314 port arcs, clocks axil_clk and clk
    PASS: views_check fast: tdec 212.274 x 133.650 um, 255 signal pins and 2 supply pins, 314 port arcs, clocks axil_clk and clk

Every slack within the latency range is positive; the tables of section
"Port timing" list them.

``make views-check-fails`` runs the check on a copy of the abstract without
the pin ``m_axis_tvalid`` and on a copy of the fast model without that pin's
clock-to-output arc, and passes only if both runs fail for that reason. Note
that OpenROAD links a netlist to an abstract that lacks one of its pins
without a warning, which is why the check compares the pins itself.
