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

![Routed layout of run r21, coloured by unit: inner array light blue, middle green, outer orange, loader and prefetch yellow, reorder pink, permutation logic violet, macros dark blue](runs/tdec_routed.png)

## Status

The design is not signed off. RTL freeze is declared at commit 8a97c9f,
and the fixes that the runs called for were made in synthesis and layout,
with one exception: commit 3fe9795 adds a root clock gate for the sequencer,
for the idle-power miss that runs r13 and r17 report. The outline is fixed
with the freeze at a core of 210.114 x 131.490 um and a die of 212.274 x
133.650 um (`TDEC_CORE_SIZE` in `flow/config.mk`), from run r12's measured
area at 53% starting utilization and 1.6:1. After freeze, an RTL change
needs a reason from a report, a review or a failing test.

Run r21 is `make signoff NUM_CORES=14` on the flow of commit a5277e8,
continued from run r20's clock-tree database of the same flow, so it is not
a run from a clean checkout. Detailed routing reached no violations in
3 hours 16 minutes (r13: 4 hours 18). `signoff` ended SIGNOFF FAIL with 26
checks passed. Setup is +4.6 ps at the slow corner. Routing, DRC, LVS, the
static IR drop (1.47% against 3%), electrical, power, the bench on both
netlists, coverage and mutants pass. Still open is hold at the fast corner:
2 of 33,677 endpoints miss by up to 8.9 ps, worst `u_loader/write_data[63]`
to an SRAM data input. The typical (+11.3 ps) and slow (+28.1 ps) corners
pass. The two clock misses of r13 are closed: every port register lies
within 41 ps of the mean at every corner, and the worst register clock-pin
slew at the typical corner is 39.3 ps against 60 ps. Their pending rows are
removed. The record check failed only because the cell change of commit
02764cc moved two recorded figures (cells at synthesis, wire length).

With the two clock rows and the idle-power row removed from
`signoff/pending`, a second `signoff` run on the same layout ended SIGNOFF
OPEN with 27 checks passed: only hold is open, on its pending row. That
run renewed `runs/signoff.csv` with r21's figures.

The own checks all pass on r21, idle power among them: 14.2% of full load
at the slow corner and 9.1% at the typical corner, against 15% (r13: 17.5%
and 13.2%). The sequencer's root gate, BUFx6f SRAM clock buffers and the
upsized gates of late port registers made the difference.

Every failing check is listed in `signoff/pending` with its figure and
cause, and each figure names the run that gave it (records in `runs/`).
`make eco` adds hold buffers on the routed layout and routes only their
nets. On r21 it added 35 buffers on 70 nets, but its router still visits
every window of the die and was at 10% of its first iteration after 20
minutes at 4 threads, so it was stopped and the hold misses stay open.

Detailed routing is still over the 2-hour target, and a full run from a
clean checkout over six hours. In r21's first router iteration 59% of the
14,783 violations were the router's open-net markers ("Recheck"), 89% of
them on M2 and M3, so the first iteration fails mostly by leaving
connections unmade in the lower layers.

Two flow changes on main have not yet been through a run, so none of the
figures above comes from them. The global-route hold mend now gives the
SRAM data, address and control inputs 25 ps of hold room, as it gives the
input ports, since r21's worst hold miss held at -1.6 ps on the global
routes. `make signoff` now runs the own checks beside `signoff` instead of
after it.

| target | limit | measured | run |
|---|---|---|---|
| core clock, routed | setup and hold not negative | setup +5.5 ps, hold -8.9 ps on 17 endpoints (fast corner) | r21, flow's extraction after the routed ECO |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed; open slack (hold at the fast corner, on its pending row) | r21, second `signoff` run on the final layout, `runs/signoff.csv` |
| sign-off timing | every mode and corner | setup +4.6 ps (SS); hold -8.9 ps (FF, 2 endpoints), +11.3 ps (TT), +28.1 ps (SS) | r21, `signoff` |
| port registers | within 50 ps of their mean at every corner | 40.9 ps (SS), 32.9 ps (TT), 25.5 ps (FF) | r21, `signoff` |
| register clock-pin slew | at most 60 ps at the typical corner | 39.3 ps | r21, `signoff` |
| detailed route | no violations | 0, in 3 hours 16 minutes at 14 threads | r21 |
| global route | no overflow | 0 overflow | r13, r21 |
| frame time | 23,000 cycles at two windows | 21,494 cycles | bench `test=workload`, commit 04c5b4d |
| latency, decoder free | 23,200 cycles at two windows | 21,498 cycles, equal for every frame | bench `test=workload` and `test=latency`, commit 04c5b4d |
| cells | about 48,000 placed | 59,031 at synthesis, 63,787 placed in the final layout with the tree and repair buffers | r21, `signoff` |
| outline | about 1.6:1, 53% starting utilization | 210.114 x 131.490 um core, 212.274 x 133.650 um die, 52.9% at the floorplan, fixed at RTL freeze | r12 |
| SLVT share | at most 35% of cells | 2.8% of 63,787 cells | `make own-slvt` on r21's final layout |
| bench | every run passes against the model | 10 of 10 runs, and on both netlists from four starts | `signoff` on r21 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | `signoff --only mutants` in `make ci` on a clean clone of commit eca0c57 |
| coverage | 90% of lines and branches | 100% and 100% | `signoff` on r21 |
| clock tree | skew and insertion reported | clk skew 144 ps slow (insertion 508 to 653 ps), 108 ps fast (293 to 401 ps); axil_clk 12 ps and 7 ps | `make own-clock-tree` on r21's final layout |
| idle power | at most 15% of full load | 9.1% typical, 14.2% slow (r13: 13.2% and 17.5%) | `make own-power` on r21's final layout |
| starting utilization | 53% | 53.35% | `make own-utilization` on r21's floorplan |
| scan chains | 16, chain 15 on `axil_clk` only | 16 chains of up to 1,078 flops shift correctly | `make own-scan` on r21's final layout |
| sequencer clock gate | no sequencer register changes at an edge with its gate closed | proven by induction at two and four windows, 71 register bits | `make own-seq-gate` on the RTL of commit 3fe9795 |
| reset | no control output unknown after reset | 26 of 26 known | `make own-reset` on r21's synthesis |
| register fanout | at most 32 loads in the routed netlist | 17 (largest broadcast 2,161 sinks through 61 buffers, worst setup slack through a broadcast +10.3 ps) | `make own-fanout` on r21's final layout; the record "Register fanout, r13" is r13's |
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
