Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below was shown
with a failing case, and each fix is part of the specification. The last
column names the test or run in this repository that covers the finding.
Findings 9 and 10 came from a second review of the plan and the
requirements, made while the design was being built. Findings 18 to 20 came
from a review of the delay-cell chains, the buffer sizing and the slew guard
of the flow after run r25, on the trial trees of that change. Finding 21
came from a reading of the sign-off constraints after run r26.

The runs that last covered them: run r26 (``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of commit 8423005, SIGNOFF
PASS, release 1.1) passed every bench run named below on the RTL and, from
four start states, on the synthesized and routed netlists, ``make
own-reset`` on its synthesized netlist, and the IR-drop check at 0.96%. The
SISO unit tests (``tests/unit/run.sh``, 22 passed) ran by ``make unit`` in
the same checkout after r26. The model tests (``model/test_model.py``) run
in every ``.ci/run``; the r26 record names the last run.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 28 34

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The outer array's 10-bit modular compare of candidates overflows.
       With every a priori at +127, the candidates into state 00 are A + 254
       and A - 381, the 10-bit difference reads -389, and the wrong survivor
       is kept on every step.
     - high
     - The compare adds the exact branch-metric difference to the wrapped
       difference of the two stored metrics, in 12 bits. Output maxima use
       metrics relative to state 0, in 12 bits (Decoding algorithm, sections
       "State metrics" and "Extrinsic outputs").
     - Model assertions on every compare and every spread
       (``model/tdec_model.py``, run by ``model/test_model.py``). Frames 2
       and 7 (saturated a priori) and 3 and 4 (noiseless, zero bit errors) in
       bench run ``test=workload``.
   * - 2
     - The kit's fakeram simulation models OR each write into the stored
       word, so a word written twice reads as the OR of both, and X survives
       in written zeros.
     - high
     - Own overwrite models of both macros with the LEF's pins, reading X
       while chip enable is low, named in ``design.json`` and in the
       sign-off configuration.
     - ``tb/models/fakeram7_256x32.v`` and ``tb/models/fakeram_256x64.v``.
       Every extrinsic word is rewritten in each pass, so every bench run
       with more than one iteration reads rewritten words. Gate-level runs
       follow with the first routed netlist.
   * - 3
     - Lockstep windows cannot take a start alpha from the window before
       them in the same pass, and the window-edge beta slot was rewritten
       before it was read.
     - high
     - Window w > 0 starts from window w - 1's end alpha of the array's
       previous pass. The window-edge beta is the current pass's value.
     - Model and RTL agree over every frame of every bench run. Bench run
       ``test=workload`` decodes two different frames back to back.
   * - 4
     - With two windows, whole-row writes clobber half of each pass's
       extrinsics.
     - medium
     - Each two-window datapath serves ranges w and w + 2 on alternate
       cycles. A row gather holds the first two lanes for one cycle, so every
       row is written once with all four lanes.
     - Every bench run at ``WINDOWS = 2`` decodes against the model, and the
       SISO unit tests (``tests/unit/run.sh``) run every array at both window
       counts.
   * - 5
     - Synchronous resets never reach flops behind a closed clock gate, so
       ``m_axis_tvalid`` can power up high.
     - high
     - Every unit clock gate opens for exactly the edges at which the core
       logic is reset (its reset term is registered, for timing), and each
       reset lasts at least two ``clk`` cycles, so every flop sees a reset
       edge.
     - Bench runs ``test=idle`` (reset during idle) and
       ``test=backpressure`` (reset during a stalled output). The four-state
       Icarus simulation of the synthesized netlist (``make own-reset``):
       every control output is 0 or 1 after reset.
   * - 6
     - Padding an early-``tlast`` frame races the first pass, and the
       latency goal had no stated condition.
     - high
     - Each buffer's beat count makes rows beyond it read as zero. Latency
       is defined with the decoder free.
     - Bench run ``test=latency`` (early and long frames with the latency of
       a clean frame), ``test=framing``, and the constant start-to-output
       check of ``test=workload``.
   * - 7
     - A counter clear carried as a level toggle gives a clear that nobody
       wrote when one domain is reset alone.
     - medium
     - A clear acts exactly once per accepted write. Writes are held off
       while ``rst_n`` is low.
     - Bench runs ``test=reset_core`` and ``test=reset_axil``, each after
       one and after two clears, with an access in the first cycle after the
       reset.
   * - 8
     - The power grid had no layer joining M8 and M9 to the M5 and M6 mesh.
     - medium
     - Sparse vertical M7 straps join M6 to M8. A macro grid joins the
       fakeram M4 supply pins to M5.
     - The CI flow run through global placement, which fails on an
       unconnected supply, and the static IR-drop check of ``make signoff``
       (``signoff`` group layout, check ``ir``) with the bump feed points of
       ``signoff/tdec.power.toml``. Its first run on a routed design (r09)
       read 4.37% on VSS and 3.48% on VDD at the SRAM supply pins, over the
       3% limit. With M7 straps at half the pitch and M8 and M9 straps
       2.0 um wide on a 5.4 um pitch, run r11 read 1.51% (10.6 mV) and run
       r13, from a clean checkout, 1.48% (10.35 mV), and run r22 1.47%
       (10.3 mV), within the limit.
   * - 9
     - ``s_axis_tready`` and the AXI4-Lite readies come from flops, so they
       are still high in the first cycle of a core reset. A beat offered then
       was accepted on the edge that reset the loader, and a clear accepted
       at the next ``axil_clk`` edge reached a core already in reset.
     - high
     - The handshakes close at the first edge that samples ``rst_n`` low,
       and the core logic is reset three cycles later, once any transfer
       accepted before the close has acted. The register block holds its
       readies low until the core logic is out of reset. The port levels
       are specified from that first edge (Interface, section "Clocks and
       resets").
     - Bench runs ``test=reset_core``: a beat accepted on the first reset
       edge, and a read accepted at the first ``axil_clk`` edge of the
       reset, in both clock phases. RTL assertions in ``rtl/tdec.sv`` fail
       any bench run in which a transfer reaches the core logic in reset.
   * - 10
     - After a core reset in mid-frame, a source that resumes the frame
       sends its remaining beats, which the plan left undefined: either a
       new frame or a tail to discard.
     - medium
     - The first beat accepted after a core reset is always beat 0. The
       remaining beats of an interrupted frame, ended by ``tlast``, decode as
       one frame with ``EARLY`` set (Interface, section "Clocks and
       resets").
     - Bench run ``test=reset_core +clears=1`` resumes frame 0 after the
       reset and checks the output against vector frame 10
       (``resumed_tail``).

Clock structure of release 1.1
------------------------------

The clock structure of release 1.1 and the SRAM clock gates (see the
specification, sections "Clock gating" and "Hold margin") were reviewed
before the change, against the requirements and the specification, by a
reviewer who had no part in it. The findings and their fixes are below. The
runs named are the tree and global-route trials of run r24; no full run has
covered them yet.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 28 34

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - With the root gates clocked about 50 ps after the port, the enable
       path of ``u_cg_counters`` from ``u_regs/clear_request`` through
       r22's 118 ps hold buffer ``hold8182`` reads about -29 ps of setup.
       The capture moves about 234 ps earlier, the launch only about 158 ps.
     - medium
     - No fix in the design. The hold buffer was added against r22's late
       root gate. With the gate at 50 ps the path has about 390 ps of hold
       room, so the repair adds no such buffer, and the setup repair after
       the tree sizes the path.
     - r24 trial t12 at global route: ``u_cg_counters/u_icg/ENA`` setup
       slack +106.4 ps at the slow corner, every root-gate enable at least
       that.
   * - 12
     - An SRAM clock gate of ICGx1 (RVT) drives the macro's 25 fF clock
       pin with about 130 ps of delay and 230 ps of slew at the slow corner,
       over the macro's 227 ps transition limit and the 60 ps clock-pin
       limit.
     - medium
     - The SRAM clock gates are sized to ICGx4 (LVT) and placed beside the
       macro's clock pin before the tree is built (``flow/pre_cts.tcl``).
     - r24 trial t12 at global route: 62.4 to 63.3 ps of slew at the ten
       macro clock pins at the slow corner. Sign-off's clock-pin slew at
       the typical corner has not run on this structure.
   * - 13
     - With the macro clock pins on their own gates, the SRAM step of the
       tree stage finds no register on the macro's clock net and stops with
       FLW 930.
     - low
     - The step leaves a macro whose clock net is driven by a clock gate on
       that gate, and the ten buffers that hung the macros on register
       leaves are no longer made.
     - r24 trials t12 and t13: ``Pre-CTS: 0 SRAM clock pins disconnected``
       and ``10 SRAM clock gates placed beside their macros``.
   * - 14
     - The plan's tree figures mixed two trials and counted the
       ``axil_clk`` registers, measured before their delay stages, among
       the ``clk`` sinks, so its earliest sink (78 ps) was not a ``clk``
       register.
     - low
     - ``flow/clock_balance.tcl`` reports the spread of the ``clk`` register
       and SRAM clock pins alone, and the figures of each trial are kept
       apart in the r24 record.
     - r24 record, trial table.
   * - 15
     - The loader's gate is open while the decoder idles, so the delay that
       its branch takes behind the gate (about ten stages) still toggles
       while idle, and the chains of the ungated tree do too.
     - low
     - No fix in the plan. Both are counted in the idle estimate of the
       trials (loader branch 0.047 mW, ungated tree 0.323 mW of 2.164 mW at
       the tree stage of t12, slow corner).
     - r24 trial t12, own idle-power check on the tree database.

A second change, the permutation gate (specification, section "Clock
gating"), went through the same review before it entered the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 28 34

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The bench cannot see a missing term of a unit's ``active``. With the
       chip-enable terms taken out of ``tdec_perm_write``'s ``active``, run
       ``test=workload`` still passed (8 frames, 21,495 cycles to the first
       output): the last write of a pass waits in the chip-enable registers
       for the next open edge.
     - medium
     - ``make own-perm-gate`` proves each unit behind the gate by induction,
       and ``make own-perm-gate-fails`` shows it failing on a write network
       whose ``active`` leaves out its fetch. Both run in CI beside the
       sequencer gate's proof.
     - ``make own-perm-gate``: six units pass, 46 to 154 register bits,
       induction length 1 or 2. The failing case stops on both write
       networks.
   * - 17
     - The reset flops of the eight extrinsic SRAM gates sit behind the
       permutation gate and load the reset term, which no term of its
       enable covers. In a two-cycle ``rst_n`` pulse while the decoder
       idles, those macros get one reset edge instead of two.
     - low
     - No fix in the design: the macros have no reset, and their chip
       enables are reset on the same edges. The specification says so.
     - Specification, section "Clock gating". A simulation of the gate chain
       alone showed the single edge.
   * - 18
     - Delay cells in the clock chains come out shorter than planned when a
       buffer drives them. In trial t24, planned at 75 ps, eight of twelve
       HB4xp67 cells took 58.5 to 65.9 ps at the slow corner. One shortfall
       of up to 16.5 ps is under the three-quarter-stage threshold, so the
       next round adds nothing, and 597 ``u_middle`` sinks arrived 26 ps
       before the rest of the array (skew 72 ps against 65 ps in t20).
     - medium
     - No change. Counting the delay cells at 62 ps, with a BUFx4 ahead of
       the first one (finding 19), put the counters' registers at 482 ps
       against 469 ps and cost 0.041 mW more at full load (trial t25), so
       they stay counted at 75 ps. The short chains cost skew, which the
       hold repair at global route covers.
     - r25 trials t24 and t25, ``make own-clock-tree`` and ``make
       own-power`` on their trees; t24's global route (hold +4.0 ps, 187
       buffers).
   * - 19
     - The first delay cell behind a root gate takes the gate's long wire
       and its slew. In t24, behind ``u_cg_inner``, it saw 130 ps of input
       slew and took 91.6 ps, 16.6 ps over plan. The cell's delay rises with
       input slew about 1.5 times as fast as a BUFx4's, and a chain built
       long cannot be taken back.
     - low
     - No change, for the reason of finding 18. No sink was late in t24:
       the 435 sinks behind that cell arrived at 428.3 to 441.5 ps.
     - r25 trials t24 and t25.
   * - 20
     - The routed ECO's slew guard could undo hold and setup fixes. It took
       back cells slowed for hold and capture flops, with no hold check
       after it, and it put back the first master of a cell that had been
       lowered again for setup. In r25 the ECO took fast-corner hold from
       -7.7 to +0.4 ps, so one undone hold fix could fail sign-off.
     - high
     - The guard takes back only the raises of the setup passes, right after
       them and before any cell is lowered or slowed. The hold rounds leave
       drivers whose pins are above 225 ps of slew alone, and a capture
       flop keeps a flavor only while its pins stay under the guard.
     - r25 trial e2, the routed ECO on r25's detailed route.
   * - 21
     - No sign-off mode timed ``scan_en``. The functional constraints held
       it at 0 and the shift constraints at 1 by case analysis, so no path
       from it to the 16,206 SE pins and the 815 clock-gate test enables,
       the root gates among them, was timed at any corner, while the
       constraints' comments said that the shift mode timed them. Only the
       flow's own view, with ``scan_en`` free, covered their hold.
     - high
     - The shift mode leaves ``scan_en`` free under the scan inputs'
       4,000 ps budget, with no case analysis on a scan input. The comments
       of the constraints and flow scripts and the integration notes say
       what sign-off times, and the integration notes give the window at
       the pin.
     - r26b: ``signoff`` on r26's layout with commit 7a8d408, 17,021
       endpoints from ``scan_en``, hold +33.9 ps fast and +63.8 ps slow,
       setup +4,530 ps slow.

The RTL change of the SRAM gates also cost one mutant its catch. With the macros clocked only
for an access, read data holds after a cycle without chip enable instead of
going unknown, so a mutant that loads ``u_perm_pi1_wr``'s read-data registers
in every cycle (``fetch_valid`` stuck at 1) no longer reaches an output. The
bench runs no longer see it, and no test catches it yet. The mutant check
still passes with 27 of 30 caught, as in r22, against a bar of 85% (r24
trial t12, ``signoff run --only coverage,mutants``), because a survivor of
r22 in ``tdec_clock_gate`` was set aside this time. A bench around the
top-level testbench that checked those registers against its own model of
the fetch was tried and dropped: the mutant runs simulate the RTL as Yosys
flattens it, where the bench's hierarchical names into the design do not
exist, so it did not build there. The survivor stays listed.

The sub-window buffers were also recounted at about 8,100 flops against the
plan's first estimate. This is not a fault, because the outline is sized from
the measured synthesis area.
