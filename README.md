# Erodium-TDEC

Erodium-TDEC is a three-stage serially concatenated turbo decoder for a
deep-space telemetry ground receiver. It decodes 1,024-bit frames from 2,048
channel LLRs in six fixed iterations of max-log-MAP decoding over an outer
four-state convolutional code and two accumulators joined by quadratic
permutation polynomial interleavers. It is delivered as one hard macro,
`tdec`, on ASAP7 at 1.0 GHz, with ten SRAM macros, an AXI4-Stream input and
output and an AXI4-Lite register block.

The documents are in `doc/`: the specification, the decoding algorithm, the
interface (ports, registers and their behaviour), the integration notes for
the chip around the block and the design review table.

![Routed layout of run r13, coloured by unit: inner array light blue, middle green, outer orange, loader and prefetch yellow, reorder pink, permutation logic violet, macros dark blue](runs/tdec_routed.png)

## Status

The design is not signed off. RTL freeze is declared at commit 8a97c9f,
and the fixes that the runs called for were made in synthesis and layout,
with one exception: commit 3fe9795 adds a root clock gate for the sequencer,
for the idle-power miss that runs r13 and r17 report. The outline is fixed
with the freeze at a core of 210.114 x 131.490 um and a die of 212.274 x
133.650 um (`TDEC_CORE_SIZE` in `flow/config.mk`), from run r12's measured
area at 53% starting utilization and 1.6:1. After freeze, an RTL change
needs a reason from a report, a review or a failing test.

Run r13 is `make signoff` from a clean checkout of commit f2b7120, at 14
threads: synthesis to GDS, the hand-off views, the full `signoff` run and
the own checks, in 6 hours 28 minutes (4 hours 18 of them in detailed routing,
which reached no violations). `signoff` ended SIGNOFF FAIL with 24 checks
passed. Setup is +10.4 ps at the slow corner. Routing, DRC, LVS, the static
IR drop (1.48% against 3%) and the electrical checks pass; electrical
failed only on its pending row for r11's data-pin slews, which has nothing
left to cover and was removed. Still failing are:

- hold by 6.0 ps at the fast corner on one endpoint, `rst_n` to
  `reset_delay[0]`;
- port skew: 7 of 275 port registers over 50 ps from the mean, worst 58.6 ps
  (`reset_delay[0]` again, clocked late);
- clock-pin slew at the typical corner: 8 register clock pins over 60 ps,
  worst 63.6 ps, on two leaves of the register tree that reach 56 to 74 um;

The own checks all pass except idle power at the slow corner: 17.5% of
full load against 15% (13.2% at the typical corner).

Every failing check is listed in `signoff/pending` with its figure and
cause, and each figure names the run that gave it (records in `runs/`).
The flow leaves hold buffers on the routed layout to `make eco`, which
routes only the buffers' nets; it has not yet run on this block.

Since r13 the flow splits long clock leaves, balances the port registers to
the mean of all clk registers, moves global routing off M2 and M3 and gates
148 port-enabled flops at their clock leaves. Run r17 (commit 4f0a490)
carries all of it. On its global routes setup and hold are met, every port
register lies within 50 ps of the mean at every corner (-14.7 to +31.0 ps
at the slow corner) and the worst register clock-pin slew at the typical
corner is 38.6 ps. Its router was killed for want of memory in its second
iteration, when a trial route started beside it, so these misses stay open
until a routed run shows them closed.

Detailed routing takes about four hours, and a full run over six. Trial
r18 showed that the router's M2 end-of-line violations come from the five-
and six-input AND-OR cells, which the flow no longer uses (commit 02764cc).
Without them, and with a lower placement density that was not kept, the
first iteration left 23% fewer violations and took 16% less CPU time.

On r17's tree (placement parasitics, the routed ECO's threshold swaps
emulated) idle power at the slow corner is 16.5% of full load. With the
sequencer's gate, BUFx6f SRAM clock buffers and the late port registers'
gates upsized, a trial to the clock tree (r19) reads 14.1% (9.4% at the
typical corner), with every port register within 50 ps of the mean. None
of these changes is routed yet.

| target | limit | measured | run |
|---|---|---|---|
| core clock, routed | setup and hold not negative | setup +10.4 ps, hold -7.5 ps on 1 endpoint (fast corner) | r13, flow's extraction after the routed ECO |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed; open slack (hold), clocks (port skew, clock-pin slew) and goals; electrical failed only on a pending row that is now removed | r13, `make signoff` from a clean checkout, `runs/signoff.csv` |
| sign-off timing | every mode and corner | setup +10.4 ps (SS); hold -6.0 ps (FF, 1 endpoint), +1.7 ps (TT), +19.7 ps (SS) | r13, `signoff` |
| detailed route | no violations | 0 | r11, r13 |
| global route | no overflow | 0 overflow | r11, r12, r13 |
| frame time | 23,000 cycles at two windows | 21,494 cycles | bench `test=workload`, commit 04c5b4d |
| latency, decoder free | 23,200 cycles at two windows | 21,498 cycles, equal for every frame | bench `test=workload` and `test=latency`, commit 04c5b4d |
| cells | about 48,000 placed | 63,939 at synthesis, 68,198 placed in the final layout with the tree and repair buffers, and 4,247 taps besides | r13, `signoff` |
| outline | about 1.6:1, 53% starting utilization | 210.114 x 131.490 um core, 212.274 x 133.650 um die, 52.9% at the floorplan, fixed at RTL freeze | r12 |
| SLVT share | at most 35% of cells | 2.3% of 68,198 cells | `make own-slvt` on r13's final layout |
| bench | every run passes against the model | 10 of 10 runs, and on both netlists from four starts | `signoff` on r13 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | `signoff --only mutants` in `make ci` on a clean clone of commit eca0c57 |
| coverage | 90% of lines and branches | 100% and 100% | `signoff` on r13 |
| clock tree | skew and insertion reported | clk skew 151 ps slow (insertion 539 to 690 ps), 124 ps fast (305 to 430 ps); axil_clk 3 ps and 2 ps | `make own-clock-tree` on r13's final layout |
| idle power | at most 15% of full load | 13.2% typical, 17.5% slow (slow listed in `signoff/pending`); r11: 10.9% and 18.3% | `make own-power` on r13's final layout |
| starting utilization | 53% | 52.92% | `make own-utilization` on r13's floorplan |
| scan chains | 16, chain 15 on `axil_clk` only | 16 chains of up to 1,078 flops shift correctly | `make own-scan` on r13's final layout |
| sequencer clock gate | no sequencer register changes at an edge with its gate closed | proven by induction at two and four windows, 71 register bits | `make own-seq-gate` on the RTL of commit 3fe9795 |
| reset | no control output unknown after reset | 26 of 26 known | `make own-reset` on r13's synthesis |
| register fanout | at most 32 loads in the routed netlist | 18 (largest broadcast 2,170 sinks through 53 buffers, worst setup slack through a broadcast +10.4 ps) | `make own-fanout` on r13's final layout, record "Register fanout, r13" |
| cloned registers | each recorded with its timing | none (at placement the worst fanout was 18 and the worst slack through a broadcast +96.2 ps) | `make own-clones` on r13's placed and final layouts, record "Cloned registers, r13" |

The specification's limits file carries the two-window bounds of 23,000 and
23,200 cycles, and the outline fixed at RTL freeze as a goal on the die
area (at most 28,371 um2, 212.274 x 133.650 um).

## Running

You need OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, the ASAP7 kit, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
signs the design off. Python 3.11 runs the model with its standard library
alone. `scripts/install_tools.sh` installs the Debian packages the checks
use and fails if a tool is missing.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the sequencer gate proof, sign-off function checks, flow through placement with its checks |
| `make model-test` | the model's own tests |
| `make model-vectors` | regenerates `tests/cases/` from the model |
| `make unit` | SISO array unit tests against the model's window traces |
| `make bench` | the top-level bench under Verilator, every run |
| `make function` | `signoff` lock, design, bench, coverage and mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow stages |
| `make eco` | the routed ECO of `flow/eco.tcl` again on the detailed route, then finish |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC |
| `make views-check`, `make views-check-fails` | the views read back as a macro in a small top level at each corner, and the check on a LEF and a Liberty view with a pin or an arc removed |
| `make signoff` | the whole level: layout to GDS, views, the full `signoff` run and the own checks |
| `make own`, `make own-fails` | the project's own checks, and each on its bad input |
| `make own-seq-gate` | the induction proof of the sequencer's clock gate on the RTL, in seconds (also run by `make ci`) |
| `make own-fanout own-clones OWN_RUN=r14` | the fanout and clone checks, with their records renewed in `runs/` for run r14 |
| `make clock-report` | port-register spread and register clock-pin slew at each corner on the global routes (`CLOCK_REPORT_SPEF` for extracted wires) |
| `make drc-summary` | the router's violations of one iteration (`DRC_ITERATION`, first by default) by layer, rule, tile, macro distance and cell type |

Make `build/` a link to a folder with space before you start, for example
`ln -s /var/cache/tdec-build build`.
