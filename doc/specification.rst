Erodium-TDEC specification
==========================

Erodium-TDEC decodes a three-stage serially concatenated turbo code on
1,024-bit frames for a deep-space telemetry ground receiver. You receive it as
one hard macro, ``tdec``, on ASAP7 at 1.0 GHz, with about 48,000 placed cells
and ten SRAM macros. The receiver carries four of these decoders, one per
downlink channel.

The code, the arithmetic and the decoding schedule are defined in the chapter
"Decoding algorithm". The ports, registers and their behaviour are defined in
the chapter "Interface". This chapter gives the architecture, the memories,
the clocks and the floorplan, with the sizes and margins that follow from them.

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
that holds chip enable low whenever no access is made. The kit's simulation
models OR new data into the stored word. Simulation therefore uses the
project's own models in ``tb/models``, which overwrite the word and read X
while chip enable is low.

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

The first synthesis at four windows gave 78,960 cells, 89% of them in the
three arrays (run record r01). The stores are the same at either window count,
while two windows halve the add-compare-select and extrinsic datapaths. Two
windows bring the placed design nearest the planned 48,000 cells, so the
design is built with ``WINDOWS = 2``. The frame time and latency double, which
the requirements accept for two windows.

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

========================================================== ============ ============
item                                                       4 windows    2 windows
========================================================== ============ ============
step cycles, iterations 1 to 5 (512 + 512 + 256 + 512)     8,960        17,920
step cycles, iteration 6 (512 + 512 + 256)                 1,280        2,560
pass overhead, 23 passes                                   about 650    about 1,010
frame time, measured                                       10,886       21,494
throughput bound                                           11,500       23,000
latency, measured                                          10,890       21,498
latency bound                                              11,600       23,200
========================================================== ============ ============

The measured figures come from the bench's ``test=workload`` run at commit
b8cebb1. The first pass starts three cycles after the frame's last stored
beat, and the first output beat follows the last decision by one cycle.

Every pipeline stage added to a pass adds 23 steps' worth of overhead to the
frame, so a stage is added only where a placed path needs it.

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

Each of the seven unit clock gates registers the reset from the second of
those flops, so it opens for exactly the edges at which the core logic is
reset, and every flop behind it sees at least one reset edge (every reset
lasts two cycles or more). The register is needed because the gates sit at
the clock root, ahead of the clock tree's insertion delay. Each reset flop and
the gate's enable logic are placed beside the gate before the tree is built,
so the flop gets a leaf near the root.

Modes and test
--------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 100 MHz. Every flop is a scan flop. There are 16 scan chains:
chains 0 to 14 hold ``clk`` registers and chain 15 holds only the register
block's ``axil_clk`` registers, so no chain mixes clocks. Clock-gate test
enables are driven by ``scan_en``.

Clock gating
------------

The three array clock gates and the loader, reorder, prefetch and counter
gates sit next to the clock root. Every enable of these gates comes from
flops, because an enable from a port would leave no time for the port's input
budget at the root. The loader's gate is open while ``s_axis_tready`` is high,
and its capture registers take only accepted beats.

The prefetch's gate opens with the sequencer's start pulse and stays open
until the prefetch has converted its last LLRs. The prefetch starts six cycles
before the inner array's gate opens, so it cannot share that gate. The
counters' gate opens for a stored frame, for a last output beat on offer and
for either edge of a clear request, so that the clear's follower tracks the
request both ways. It opens on the offered beat rather than the accepted one,
because acceptance depends on ``m_axis_tready`` at the port.

With no frame in the decoder the root, the sequencer, the loader's input
stage, the address generators, the permutation networks and the register
block are clocked. The SRAM clock pins hang on the ungated tree. Synthesis
infers register-level gates (ICGx1, test enable on ``scan_en``) from the
enables of the metric stores and buffers. An enable that comes from an input
port through logic alone gets no gate, and its flops keep a feedback
multiplexer instead. Such a gate's clock pin would time the port path a whole
subtree, about 90 ps, ahead of the port's other registers, which must arrive
within 50 ps of their mean. This covers 182 flops, among them the loader's
capture registers and the output register of the decoded stream.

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

The outline follows from the measured area and is fixed at RTL freeze. After
the scan swap the standard cells take 10,407 um2 and the macros 4,213 um2
(eight fakeram7_256x32 at 8.36 x 42 um and two fakeram_256x64 at 16.72 x 42
um). At 53% starting utilization and 1.6:1 this gives a core of 210.114 x
131.490 um (52.9% once it is snapped to the placement sites), inside a die of
212.274 x 133.650 um. Each macro column is two macros 2.16 um apart, 86.16 um
tall, which leaves 22.7 um above and below it. The gap keeps the M4 supply
pins of the two macros apart, since abutted macros left the router spacing
violations at the join that it never cleared. The logic width left between
the columns is shared among the four bands in proportion to their cell area,
with at least 16 um per band so that every row beside a macro is long enough
for its taps. These figures come from run r12.

========================================= ======================
item                                      value
========================================= ======================
core                                      210.114 x 131.490 um
die                                       212.274 x 133.650 um
starting utilization                      52.9%
macro column height                       86.16 um
gap between the macros of a column        2.16 um
space above and below each column         22.7 um
keep-out in front of each macro pin edge  5 um
M7 tracks taken by power straps           400 of 3,310 (12.1%, r11)
scan chains                               15 of 1,076 or 1,077 flops, one of 37
========================================= ======================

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
carry the current across the block from the bumps. In run r09, with 1.6 um
straps on a 10.8 um pitch and M7 on a 21.6 um pitch, the drop reached 4.37% on
VSS, about 12 mV of it across M9 and M8 and about 8 mV along the M6 straps
between an SRAM and the nearest M7 strap.
