Integration notes
=================

These notes tell you what the chip around ``tdec`` must provide and what it
can rely on. The ports and their behaviour are defined in the chapter
"Interface". The block is not signed off yet; the README lists what has been
run.

Hand-off views
--------------

``make views`` writes the views of the routed block to ``build/views``, and
``make signoff`` builds them from a clean checkout.

======================== ==========================================================
file                     contents
======================== ==========================================================
``tdec.gds``             layout with the standard cells and fakeram abstracts merged
``tdec.lef``             abstract, with the M9 supply straps as pins
``tdec_slow.lib``        timing model at the slow corner (0.63 V, 100 C)
``tdec_fast.lib``        timing model at the fast corner (0.77 V, 0 C)
``tdec.v``               routed netlist without physical-only cells
``tdec.spef``            parasitics extracted from the routed layout
``tdec_*.sdc``           the block's constraints by mode
======================== ==========================================================

Each timing model is written in a session that loads only its own corner,
and from constraints without the input driving cells, so that the chip
applies its own drivers. Both models include the built clock tree's latency.

Clocks
------

Drive ``clk`` at 1.0 GHz and ``axil_clk`` at 500 MHz, divided from ``clk`` so
that every rising edge of ``axil_clk`` coincides with a rising edge of
``clk`` at the block's pins. Balance the two at the pins. The block times them
together and has no synchronizer between them, so a phase error between the
two pins comes straight out of the budget of every path between the
register block and the core.

Both clocks enter on the south edge (``clk``) and the north edge
(``axil_clk``). In scan shift both run at 100 MHz.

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

Port budgets
------------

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
(10 fF on ``s_axil_*``).

Test
----

There are 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
hold ``clk`` registers and chain 15 holds the ``axil_clk`` registers of the
register block only. ``scan_en`` high selects shift and opens every clock gate
through its test enable. Every scan flop has only an inverting output, so
each stage of a chain inverts its data. Hold ``scan_en`` low in functional
mode.

Power
-----

The block's supply pins are its M9 straps, 2.0 um wide on a 5.4 um pitch
for each VDD and VSS pair, which carry power only, over M8 straps of the same
size and a mesh on M7, M6 and M5 down to the M1 and M2 rails. The fakeram
macros connect through a grid on M4 and M5. Signals use M1 to M7.

The static IR-drop analysis takes the chip's bumps to lie over the block on a
50 um pitch for each rail, each a 16 um pad that feeds the M9 straps under it,
and 3 mW for each SRAM macro. The block's share of the drop must stay within
3% of the supply per rail, and drop in the chip's own grid comes on top of it.
The first IR-drop run (r09, ``signoff``'s ir check) read 4.37% on VSS and
3.48% on VDD, both at SRAM supply pins, so the block does not meet its share
yet.
