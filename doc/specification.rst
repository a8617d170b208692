Erodium-TDEC specification
==========================

Erodium-TDEC decodes a three-stage serially concatenated turbo code on
1,024-bit frames for a deep-space telemetry ground receiver. You receive it as
one hard macro, ``tdec``, on ASAP7 at 1.0 GHz, with ten SRAM macros and
63,797 placed cells, not counting taps and fillers (run r22). The receiver
carries four of these decoders, one per downlink channel.

The code and its arithmetic are defined in the chapter "Decoding algorithm",
and the ports and registers in the chapter "Interface".

Architecture
------------

The decoder holds three soft-input soft-output (SISO) arrays, one for each
trellis of the code. Only one array works at a time, and the other two are
clock-gated. Each array splits its trellis into four ranges that run in
lockstep, and every step all four ranges address the same SRAM row. A
four-way permutation network routes the row's lanes to the ranges.

The top-level parameter ``WINDOWS`` sets how many max-log-MAP window
datapaths each array has. The delivered build has ``WINDOWS = 2``: datapath
d serves range d on even cycles and range d + 2 on odd cycles, so each range
advances one trellis step every two cycles. The forward and backward metric
registers and every store exist once per range, and the pipeline registers
carry the two ranges on alternate cycles. ``WINDOWS = 4`` gives one datapath
per range and one step per cycle. Both builds produce the same numbers, and
no other value elaborates. The choice of two is explained under "Size".

=========================== =============================== ===========================================
unit                        modules                         function
=========================== =============================== ===========================================
frame loader                ``tdec_loader``                 writes input beat b to channel row b,
                                                            counts beats, flags framing errors
channel prefetch            ``tdec_inner_prefetch``         reads a channel row per window every eight
                                                            steps for the inner array
sequencer                   ``tdec_seq``                    runs the 23 passes, gates the arrays,
                                                            starts the output
inner array                 ``tdec_inner_*``                four two-state windows on the second
                                                            accumulator
middle array                ``tdec_middle_*``               four two-state windows on the first
                                                            accumulator
outer array                 ``tdec_outer_*``                four four-state windows on the outer code
address generators          ``tdec_qpp``                    pi1 and pi2 for read and write steps
permutation networks        ``tdec_perm_*``                 lane rotation for reads, its inverse for
                                                            writes
reorder buffer              ``tdec_reorder``                1,024 decisions, disagreement count,
                                                            32 output beats
counters                    ``tdec_counters``               frame and error counters on ``clk``
register block              ``tdec_regs``                   AXI4-Lite slave on ``axil_clk``
=========================== =============================== ===========================================

Interleaving
------------

With four windows of 512 positions, a quadratic permutation polynomial keeps
every window in its own quarter of the other order: pi(k + 512w) mod 512 equals
pi(k) mod 512 for every window w, and the quarter is (q + c w) mod 4 with
q = floor(pi(k) / 512) and c = f1 mod 4. The pi1 network (c = 3) is a rotation
with a reversal, and the pi2 network (c = 1) a plain rotation. Because f1 is
odd and f2 even, pi(k) has the parity of k, so one step touches one bank of an
even and odd pair.

Memories
--------

============================================ ================ ====================================== =====================
instances                                    macro            contents                               access
============================================ ================ ====================================== =====================
``u_chan_0``, ``u_chan_1``                   fakeram_256x64   channel LLRs of one frame each         loader writes, inner
                                                                                                     reads
``u_mem_m2i_even``, ``u_mem_m2i_odd``        fakeram7_256x32  middle extrinsic on m, middle order    middle writes, inner
                                                                                                     reads through pi2
``u_mem_i2m_even``, ``u_mem_i2m_odd``        fakeram7_256x32  inner extrinsic on a2, middle order    inner writes through
                                                                                                     pi2, middle reads
``u_mem_o2m_even``, ``u_mem_o2m_odd``        fakeram7_256x32  outer extrinsic on c, outer order      outer writes, middle
                                                                                                     reads through pi1
``u_mem_m2o_even``, ``u_mem_m2o_odd``        fakeram7_256x32  middle extrinsic on a1, outer order    middle writes through
                                                                                                     pi1, outer reads
============================================ ================ ====================================== =====================

Position p of an order is stored at row p mod 512, lane floor(p / 512), in
the even bank for even rows and in the odd bank for odd rows, at address
(p mod 512) >> 1. Lane v is bits 8v + 7 to 8v. Within a pass each macro is
only read or only written. The inner and middle arrays touch one bank of each
memory per cycle, alternating with the parity of the step. The outer array
reads both m2o banks and writes both o2m banks every cycle. The macros have no
write mask, so every write is a whole row of four lanes.

The loader fills one channel macro while the decoder reads the other. The
prefetch reads channel row 64w + (k >> 3) for window w every eight steps, in
turn for the four windows, into two 8-LLR registers per window.

Every macro sits behind a wrapper (``tdec_sram_256x32``, ``tdec_sram_256x64``)
that holds chip enable low whenever no access is made. The wrapper also gates
the macro's clock with its chip enable, so the macro sees a rising edge only
for an access, during reset (the gate's registered reset term, as for the unit
gates) and in scan shift (test enable on ``scan_en``). The kit's simulation
models OR new data into the stored word. Simulation therefore uses the
project's own models in ``tb/models``, which overwrite the word and read X
after an edge with chip enable low. Behind the gate no such edge reaches the
macro, so read data holds until the next access.

The sizes follow from the frame. A channel macro holds one frame of 2,048
LLRs as 256 rows of eight 8-bit lanes, and the second one lets the next frame
load while the first is decoded. Each extrinsic memory holds 2,048 8-bit
values as 512 rows of four lanes, split by row parity into two banks of 256
rows, so every macro is used in full. The ten macros hold 96 kbit and take
15.3% of the core.

================ ================ ===== ============
macro            size             count area
================ ================ ===== ============
fakeram7_256x32  8.36 x 42 um     8     2,808.96 um2
fakeram_256x64   16.72 x 42 um    2     1,404.48 um2
total                             10    4,213.44 um2
================ ================ ===== ============

Window datapath
---------------

Each window runs the forward recursion over its whole window. Branch metrics
are formed one stage ahead of the add-compare-select, which is the only
single-cycle loop. The inputs and forward metrics of a 16-step sub-window are
kept in a 16-entry input buffer and a 16-entry alpha buffer. The buffer is
written in ascending order for even sub-windows and in descending order for
odd ones, so the backward recursion of sub-window i reads each entry in the
cycle in which the forward recursion of sub-window i + 1 overwrites it.

The backward recursion of sub-window i runs while the forward recursion works
on sub-window i + 1. Its start metric is the one that the same boundary
produced in the array's previous pass, or the current pass's window-edge beta
for the last sub-window. The extrinsic sum, maximum, subtraction, scaling and
saturation are pipelined after the backward add-compare-select.

The alpha buffers and the carried boundary betas hold each metric minus the
metric of state 0, as 10-bit wrap-around values. Every output uses only
relative metrics, and a start that is shifted by the same constant in every
state gives the same outputs and the same later starts, so the stored state
shrinks without changing any result. The end alpha of a range stays in its
forward metric register, which the next range loads at the start of the
array's next pass.

Size
----

The plan started from about 48,000 placed cells. The first synthesis at four
windows gave 78,960 cells, 89% of them in the three arrays (run r01). The
stores are the same at either window count, while two windows halve the
add-compare-select and extrinsic datapaths, so the design is built with
``WINDOWS = 2``. The frame time and latency double, and the specification's
limits on them are set for two windows (section "Schedule and cycle budget").

The planned size is now the measured size at two windows:

=============================== ========== =====================
netlist                         cells      run
=============================== ========== =====================
synthesis, four windows         78,960     r01, commit 4448dc9
synthesis, two windows          63,401     r01, commit b8cebb1
synthesis, frozen RTL           63,939     r13
final layout                    68,198     r13
synthesis, frozen RTL           59,031     r22, commit 1598954
final layout                    63,797     r22, commit 1598954
=============================== ========== =====================

Between r13 and r22 the AND-OR cells of five inputs and more were left out
of synthesis (commit 02764cc), and the sequencer got its root clock gate.

The count of the final layout includes the clock tree, the repair buffers
and the clock gates, and leaves out the 4,247 tap cells and the fillers. The
specification's limit is 96,000 cells, twice the first plan.

The RTL is frozen at commit 8a97c9f, and the outline with it (section
"Floorplan"). A later RTL change needs a reason from a report, a review or a
failing test.

Schedule and cycle budget
-------------------------

A frame takes 23 passes. Each pass starts after the previous pass has written
its last extrinsic. A pass costs its steps plus a fixed overhead: the read
pipeline, the last backward sub-window, the extrinsic pipeline, the write
pipeline and the handover. At two windows every step takes two cycles, one
for each half of the ranges, and the last backward sub-window takes 32 cycles.

The frame time and the latency are defined in the chapter "Interface",
section "Timing". The specification's limits on them are the requirements'
four-window bounds of 11,500 and 11,600 cycles, doubled for two windows. The
budget at two windows:

================================================== ========== ==========
item                                               cycles     source
================================================== ========== ==========
steps, iterations 1 to 5 (512 + 512 + 256 + 512)   17,920     derived
steps, iteration 6 (512 + 512 + 256)               2,560      derived
pass overhead, 23 passes (about 44 each)           1,014      r22
frame time, measured                               21,494     r22
frame time, limit                                  23,000
latency, measured                                  21,498     r22
latency, limit                                     23,200
================================================== ========== ==========

The measured figures are those of ``signoff``'s bench run ``test=workload``
in r22, and r09, r11 and r13 read the same. The pass overhead is the measured
frame time less the step cycles. This leaves 1,506 cycles (6.5%) below the
frame-time limit and 1,702 cycles (7.3%) below the latency limit. At 1.0 GHz
the measured frame time carries 47.6 Mbit/s of decoded data per decoder, and
the limit 44.5 Mbit/s.

If the decoder is free, a frame's first pass starts at the second edge after
the one that accepts its last stored beat. Its first output beat is offered
from the fourth cycle after the edge at which the reorder buffer takes its
last decision. Every pipeline stage added to a pass adds one cycle to the pass
and 23 to the frame, so a stage is added only where a placed path needs it.

The disagreement count compares the iteration-5 and iteration-6 decisions. The
reorder buffer is written in the iteration-5 outer pass, and in the
iteration-6 outer pass each new decision is compared with the stored one
before it overwrites it. A frame therefore starts its iteration-5 outer pass
only after the previous frame has left the buffer. The sequencer waits at that
pass boundary, which happens only under output backpressure.

Clocks and resets
-----------------

======== ============ =========== ========== ==================================================
clock    port         func        shift      notes
======== ============ =========== ========== ==================================================
clk      ``clk``      1.0 ns      10 ns      core, SRAMs, arrays, loader, reorder, counters
axil_clk ``axil_clk`` 2.0 ns      10 ns      register block only. Rising edges on every second
                                             ``clk`` rising edge at the pins
======== ============ =========== ========== ==================================================

The chip divides ``axil_clk`` from ``clk`` and balances both at the macro's
pins, so the two clocks are timed together without clock groups or
synchronizers. A command from the register block to the core is a pulse of one
``axil_clk`` cycle that the core detects on its rising edge, so it acts once.

No flop has an asynchronous reset, because ASAP7's scan flops have none.
``rst_n`` passes through three flops before it resets the core logic. The
port handshakes close at the first edge that samples ``rst_n`` low, and the
delay lets a transfer accepted at that edge, or a register write accepted at
the next ``axil_clk`` edge, act before the logic behind it is reset. The
register block samples the core's state on ``axil_clk`` and holds its
readies low until the core logic is out of reset. A flop-driven reset also
gives the reset tree a whole cycle, where the port budget of ``rst_n`` left
half of one.

Each of the nine unit clock gates registers the reset from the second of
those flops, so it opens for exactly the edges at which the core logic is
reset, and every flop behind it sees at least one reset edge (every reset
lasts two cycles or more). The register is needed because the gates sit at
the clock root, ahead of the clock tree's insertion delay. Each reset flop and
the gate's enable logic are placed beside the gate before the tree is built,
so the flop gets a leaf near the root.

Clock budget
------------

Sign-off times every path with the specification's clock uncertainty of
30 ps for setup and 8 ps for hold, and with 5% on-chip variation on cells and
nets. The SRAM macros have only a typical timing view, so their cell delays
get 10% instead. A register-to-register path at the slow corner has this
budget:

=========================================== ============== =====
item                                        value          run
=========================================== ============== =====
``clk`` period                              1,000 ps
setup uncertainty                           30 ps
setup time of a scan flop (SDFHx1, LVT)     about 29 ps    r02
left for launch, logic and local skew       about 941 ps
worst setup slack, slow corner              +10.8 ps       r26
clock insertion, slow corner                366 to 434 ps  r26
``clk`` skew, slow and fast corner          68, 46 ps      r26
=========================================== ============== =====

Paths between the register block and the core get one ``clk`` period,
because every ``axil_clk`` edge is also a ``clk`` edge.

The port budgets count from the mean clock arrival at the port registers, and
sign-off requires every port register to be clocked within 50 ps of that
mean. An LLR input arrives 450 ps after the mean, so it has about
1,000 - 450 - 50 - 30 - 29 = 441 ps for its buffer and logic to the earliest
port register. In r13, 7 of the 275 port registers were more than 50 ps from
their mean, the worst ``reset_delay[0]`` at 58.6 ps. In r26 none of the
258 is more than 20.3 ps from it at any corner (``u_loader/beat[7]``, slow
corner). In the shift mode, where ``scan_en`` is timed, every scan flop is a
port register, and sign-off's band there is 500 ps, 5% of the 10 ns period;
in r26 the 16,169 ``clk`` registers lie within 32.0 ps of their mean.

The AXI4-Lite ports have 1,100 ps outside the block in each direction, which
together exceed the 2,000 ps ``axil_clk`` period. No path may therefore run
from an AXI4-Lite input to an AXI4-Lite output in one cycle, and the register
block raises its write readies one cycle after it sees both valids.

Hold margin
-----------

The platform's global-route estimate read wire capacitance 28% and
resistance 33% above extraction on r22's layout, with route lengths within 4%
of the routed ones, so it put capture clocks 36 ps late and read hold 5 to
10 ps optimistic (``make grt-correlation``). The global-route stage therefore
estimates with r22's extracted layer resistance and capacitance
(``flow/grt_rc.tcl``). What remains of the spread between that estimate and
extraction sets the hold margin of each class of pin, from the mean and
standard deviation of extracted minus estimated slack on r22's layout:

===================================== ============= ============ ========
pin class                             mean, ps      sd, ps       margin
===================================== ============= ============ ========
scan inputs                           -0.3          1.0          4 ps
register data and clock-gate enables  -0.2          3.7          12 ps
SRAM data, address and control        -1.4          7.2          25 ps
input ports                           +10.1         5.7          5 ps
===================================== ============= ============ ========

The repair works to 4 ps (``HOLD_SLACK_MARGIN``) and stops at 2% of the
instances. Delay cells then mend what is left and give the other classes their
margins. Timing of the chip as a whole also reads hold inside a block a few ps
worse than the block alone.
The routed ECO then slows hold paths by threshold swaps, since hold buffers
on the routed layout need a first router iteration over the whole block
(``make eco``).

Slew is repaired at global route to 85% of the 320 ps limit, because the
calibrated estimate read a loader net at 300 ps that extraction put at
344 ps (r25). The routed ECO takes back every threshold raise whose cell then
drives a pin above 300 ps, since a raised driver of a long net added about a
third to its slew in r25.

=========================================== ========================= =====
stage                                       hold WNS, fast corner     run
=========================================== ========================= =====
global route, estimate                      +11.7 ps                  r13
routed and extracted, before the ECO        -14.0 ps, 34 endpoints    r13
after the routed ECO                        -7.5 ps, 1 endpoint       r13
sign-off                                    -6.0 ps, 1 endpoint       r13
global route, estimate                      +9.5 ps                   r22
routed and extracted, before the ECO        -13.8 ps, 40 endpoints    r22
after the routed ECO                        +0.4 ps                   r22
sign-off                                    +0.4 ps                   r22
global route, calibrated estimate           +4.2 ps                   r24 t12
global route, calibrated estimate           +4.0 ps                   r25
routed and extracted, before the ECO        -7.7 ps, 4 endpoints      r25
after the routed ECO                        +0.4 ps                   r25
sign-off                                    +5.6 ps                   r25
global route, calibrated estimate           +4.0 ps                   r26
routed and extracted, before the ECO        +1.3 ps                   r26
after the routed ECO                        +9.2 ps                   r26
sign-off                                    +9.2 ps                   r26
=========================================== ========================= =====

In r13 the endpoint left was ``rst_n`` to ``reset_delay[0]``, whose clock
arrived 58.6 ps after the mean of the port registers. In r22 every corner
passes: the worst path at the fast corner is ``u_counters/last_status[10]``
to ``u_regs/s_axil_rdata[10]`` at +0.4 ps, and the typical (+11.5 ps) and
slow (+29.0 ps) corners have more room. The fast corner is left with almost
no margin. No ``make eco`` has run on r22. In r25, with the calibrated
estimate and the clock tree of release 1.1, sign-off reads hold +5.6 ps at
the fast corner (``u_middle`` scan input), +15.7 ps typical and +24.2 ps
slow. In r26, the release run of 1.1, it reads +9.2 ps at the fast corner
(``u_reorder/chain[544]`` to the scan input of ``chain[543]``), +17.1 ps
typical and +32.8 ps slow, the same in both modes. The paths from
``scan_en``, timed in the shift mode, hold +33.9 ps at the fast corner and
+63.8 ps at the slow one (r26b).

Modes and test
--------------

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` is held at 0.
In ``shift``, both clocks run at 100 MHz and ``scan_en`` is a free input
under the 4,000 ps shift budget, so that its paths to every SE pin and
clock-gate test enable are timed for setup and hold. Every flop is a scan flop. There are 16 scan chains:
chains 0 to 14 hold ``clk`` registers and chain 15 holds only the register
block's ``axil_clk`` registers, so no chain mixes clocks. Clock-gate test
enables are driven by ``scan_en``. In r22 the 16,158 ``clk`` flops make 12
chains of 1,077 and three of 1,078, and chain 15 has 37 flops.

Clock gating
------------

The three array clock gates and the loader, reorder, prefetch, counter,
sequencer and permutation gates sit next to the clock root. The floorplan swaps them to ICGx4
(LVT), because each drives its whole branch and the loader's gate reached
327 ps of slew as ICGx1 (r09). Every enable of these gates comes from flops,
because an enable from a port would leave no time for the port's input budget
at the root. The loader's gate is open while ``s_axis_tready`` is high, and
its capture registers take only accepted beats.

The prefetch's gate opens with the sequencer's start pulse and stays open
until the prefetch has converted its last LLRs. The prefetch starts six cycles
before the inner array's gate opens, so it cannot share that gate. The
counters' gate opens for a stored frame, for a last output beat on offer and
for either edge of a clear request, so that the clear's follower tracks the
request both ways. It opens on the offered beat rather than the accepted one,
because acceptance depends on ``m_axis_tready`` at the port.

The sequencer's gate is open while either channel buffer is full or the
sequencer's enable flag is set. The flag is registered. It is set after any
cycle in which a frame was ready or the sequencer was not settled, that is,
not in IDLE with its half flag, its valid, half and start pipelines and the
three array clock enables all low. In the settled state with no frame ready,
every register of the sequencer either holds its value or loads a zero that
it already holds, so the closed gate never hides an edge that would change a
register. The full flags open the gate for the edge that takes a frame, for
which the registered flag comes one cycle late. The gate closes once the
decoded frame's buffer is released, and stays closed while the next frame is
loaded.

``make own-seq-gate`` proves the gate safe with a Yosys induction on the
sequencer alone, at two and at four windows. It reads the gate's enable from
the top level, and shows that from any defined state followed by a reset
edge, with every input free, no register of the sequencer changes at an edge
at which the gate is closed. The check fails on an enable without the full
flags, which misses the edge that takes a frame.

The permutation gate clocks the two address generators, the four permutation
networks and the eight extrinsic SRAM wrappers. Each of the six units has an
output ``active``, the OR of its valid inputs and of its valid and chip-enable
registers, and every register of the unit loads only under one of these
terms or follows one of them to zero. The gate opens on the OR of the six.
``make own-perm-gate`` proves with a Yosys induction, for each unit at its
parameters, that from any defined state followed by a reset edge no register
of the unit changes at an edge with ``active`` low. It also checks from the
top level that the gate clocks exactly these units and wrappers and opens on
every reset edge of the units. It fails on a write network whose ``active``
leaves out its fetch. The reset flops of the eight extrinsic SRAM gates sit
behind the permutation gate, so when the units are idle they take a core
reset one edge late. The macros have no reset and their chip enables are reset
on the same edges, so nothing depends on it.

With no frame in the decoder the root, the loader's input stage and the
register block are clocked, and so are the clock pins of the two channel SRAM
gates, which stand beside their macros' clock pins. Synthesis infers
register-level
gates (ICGx1, test enable on ``scan_en``, 785 in r12) from the enables of the
metric stores and buffers.

An enable that comes from an input port through logic alone also gets a gate,
but the tree builder never sees it. At the top of a subtree of its own, such a
gate would be clocked about 90 ps ahead of its flops and would leave the port
path little time to its enable. The clock tree stage therefore takes these port
gates out before the tree is built, so that their flops get ordinary leaves,
and then puts one gate (ICGx4) on each leaf that the flops reached, in place of
the leaf buffer. The gated flops arrive with their neighbours, and each gate's
clock pin one buffer delay ahead of them. The loader's capture registers, the
registers that hold the framing of a stored frame, the register block's read
data and the output register of the decoded stream are gated this way. Flops
whose reset overrides their enable get no gate and keep a feedback
multiplexer.

Clock tree
----------

The ``clk`` port drives two buffers. One stands beside the row of root gates
and clocks them alone, about 50 ps after the port at the slow corner. The
other clocks every other sink: the loader's register-level gates, the flops
without a gate and the two channel SRAM gates. The tree builder builds the tree of each gate's branch, with a
register tree beside the gate tree in every branch. Its own delay chains are
then replaced (``flow/clock_balance.tcl``), because it put them ahead of the
root gates and of the ungated register-level gates, where they toggle while
the decoder idles (0.166 mW of the 1.082 mW idle power of r22, slow corner).

The replacement balances every ``clk`` register and SRAM clock pin to the
latest leaf net's mean arrival. At each clock net, loads that need three
quarters of a stage (about 20 ps) more delay than the least-needy load get a
chain of their own at their loads, and the least need passes up the tree. A
root gate takes the whole need of its branch in a chain behind its output, so
no chain stands ahead of a closed root gate. The ungated sinks share one short
chain beside the port.

A chain is planned in BUFx4 stages of 27 ps. It is built from the source as
HB4xp67 delay cells, BUFx4 stages for the remainder and the stage that drives
the loads. The delay cell switches about a quarter of a BUFx4's energy for
each picosecond of delay, so long chains cost less at full load and in the
open branches. It takes 58 to 66 ps at the slow corner behind a buffer and up
to 92 ps behind the long wire from a root gate, and it is counted at 75 ps,
because a chain planned long cannot be taken back while one planned short
leaves only skew. The last stage of a chain
that drives several loads of a gated branch is a BUFx12, since a BUFx4 took
up to 63 ps there in place of 27.

Before the chains are placed, buffers of the gated branches slower than 40 ps
are sized up to BUFx6f, or to BUFx12 where a BUFx6f is still slower, and
register-level gates slower than 45 ps are sized up to ICGx4 (the reorder
buffer's gate of 1,024 registers took 105 ps as ICGx1). A BUFx6f is about as
fast as a BUFx12 up to 20 fF of load for half of its internal energy. The
buffers of the ungated tree are sized down to BUFx4, since its sinks must be
delayed anyway. After the chains, and again after the tree stage's repairs,
every BUFx4 or BUFx6f slower than 30 ps and register-level gate slower than
35 ps on the clock path of a sink more than 15 ps past the target is sized up
in the same way. BUFx12 roots throughout made the trees faster but doubled
the leakage of the closed array branches (r24 trial t8).

The specification holds ``clk`` insertion at the slow corner to at most
500 ps at every register and SRAM clock pin (``make own-clock-tree``). Every
port register must stay within 50 ps of the mean of all ``clk`` registers, and
the ``axil_clk`` root is delayed to that mean as before.

Floorplan
---------

The floorplan follows the data from west to east: the loader band, the
channel macro column with its pins facing east, the inner array, the pi2 block,
the middle array, the pi1 block, the outer array and the reorder buffer at the
east edge. The pi2 block is a 2 x 2 group whose west column holds the m2i pair
with pins facing west, toward the inner array, and whose east column holds the
i2m pair with pins facing east, toward the middle array. The pi1 block holds
the o2m pair facing west and the m2o pair facing east. Each array's four
windows are stacked north to south beside the macro column that they read, and
each read permutation network sits at those pins.

The macro columns are centred vertically. Signals may cross the macros on M5 to
M7, because the macros block only M1 to M4. At least 5 um is kept free in front
of every macro pin edge for the hold buffers that the fakeram inputs need. The
register block sits at the north centre and the sequencer at the centre.

=============== ========================================
pin group       edge
=============== ========================================
LLR stream      west
decoded         east
stream and
status
AXI4-Lite,      north
``axil_clk``,
``axil_rst_n``
``clk``,        south, centre
``rst_n``
scan            south
=============== ========================================

Signals use M1 to M7. M8 and M9 carry power only.

The outline follows from the measured area of run r12 and is fixed at RTL
freeze (``TDEC_CORE_SIZE``). After the scan swap the standard cells take
10,407 um2 and the macros 4,213 um2, 14,620 um2 in all. At the starting
utilization of 53% this asks for a core of 27,585 um2, which at 1.6:1 is
210.09 x 131.30 um. Rounded up to whole sites (0.054 um) and rows (0.270 um)
the core is 210.114 x 131.490 um, 27,628 um2, at 52.92% (r13, ``make
own-utilization``). The die adds four rows (1.08 um) on every side, which
gives 212.274 x 133.650 um, 28,370 um2. The specification's limit on the die
area is 28,371 um2, so any change to the outline needs a new limit.

The core must also be at least 124 um tall, the height of two macros with
about 20 um above and below them. Each column is two macros 2.16 um apart,
86.16 um tall, which leaves 22.7 um above and below it. The gap keeps the M4
supply pins of the two macros apart, since abutted macros left the router
spacing violations at the join that it never cleared (r09). The logic width
left between the columns, 159.95 um, is shared among the four bands in
proportion to their cell area, with at least 16 um per band so that every row
beside a macro is long enough for its taps.

Placement spreads the cells at a target density of 0.62. The clock tree,
repair buffers and taps then raise the cell area, and the final layout of r13
holds 15,324 um2, 55.5% of the core.

========================================= ========================== =====
item                                      value                      run
========================================= ========================== =====
core                                      210.114 x 131.490 um       r12
die                                       212.274 x 133.650 um       r12
starting utilization                      52.92%                     r13
final utilization, taps included          55.5%                      r13
macro column height                       86.16 um
gap between the macros of a column        2.16 um
space above and below each column         22.7 um
band widths, west to east                 16.7, 40.1, 42.7, 60.4 um  r13
keep-out in front of each macro pin edge  5 um
M7 tracks taken by power straps           400 of 3,317 (12.1%)       r13
========================================= ========================== =====

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, sparse vertical M7 straps, and
M8 and M9 straps that carry power only. M6 and M8 both run horizontally, so the
M7 straps join the upper mesh to the lower one. A macro grid joins the fakeram
M4 supply pins to M5. The block's supply pins are its M9 straps.

===== =========== ========= ======== ==========================
layer direction   width um  pitch um  note
===== =========== ========= ======== ==========================
M1    horizontal  0.018     0.54     rails on the rows
M2    horizontal  0.018     0.54     rails on the rows
M5    vertical    0.12      5.4
M6    horizontal  0.288     5.4
M7    vertical    0.544     10.8     joins M6 to M8
M8    horizontal  2.0       5.4      power only
M9    vertical    2.0       5.4      power only, block pins
===== =========== ========= ======== ==========================

The pitch is that of one VDD and VSS pair. M8 and M9 take the widest strap
that the kit allows and cover three quarters of their layer, because they
carry the current across the block from the bumps.

The specification's limit on static IR drop is 3% of the 0.7 V supply on each
rail, 21 mV, inside the block. The drop in the chip's own grid comes on top
of it. Sign-off takes the chip's bumps to lie over the block on a 50 um grid
for each rail, each a 16 um pad that feeds the M9 straps under it, and counts
3 mW for each SRAM macro.

======== ============================================ ===========================
run      grid                                         worst static drop
======== ============================================ ===========================
r09      M7 at 21.6 um, M8 and M9 1.6 um on 10.8 um   4.37% VSS, 3.48% VDD
r11      as in the table above                        1.51% (10.6 mV)
r13      as in the table above                        1.48% (10.35 mV)
r22      as in the table above                        1.47% (10.3 mV)
======== ============================================ ===========================

In r09 about 12 mV of the drop lay across M9 and M8 and about 8 mV along the
M6 straps between an SRAM and the nearest M7 strap. The wider upper straps
and the halved M7 pitch address those two parts. r22 leaves 10.7 mV of the
budget.
