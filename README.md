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

![Routed layout of run r26, coloured by unit: inner array light blue, middle green, outer orange, loader and prefetch yellow, reorder pink, permutation logic violet, macros dark blue](runs/tdec_routed.png)

## Status

The design is signed off as release 1.1. Run r26 is `make signoff
NUM_CORES=14 SIGNOFF_ARGS=--release` in a clean checkout of commit 8423005,
with an empty build folder, alone on the machine. It ended SIGNOFF PASS with
29 checks passed, the release bars on and nothing open, and every own check
passed (`runs/r26-release.rst`). The whole target took 2 hours 26 minutes,
detailed routing 91 minutes (0 violations at its fifth iteration). Setup is
+10.8 ps at the slow corner, and hold +9.2 ps at the fast corner, +17.1 ps
typical and +32.8 ps slow.

RTL freeze is declared at commit 8a97c9f, and the fixes that the runs called
for were made in synthesis and layout, with these exceptions, each for an
idle-power miss: commit 3fe9795 adds a root clock gate for the sequencer,
and release 1.1 gates the SRAM clocks by their chip enable and adds a ninth
root gate for the address generators and permutation networks (commit
3137788). The outline is fixed with the freeze at a core of 210.114 x
131.490 um and a die of 212.274 x 133.650 um (`TDEC_CORE_SIZE` in
`flow/config.mk`), from run r12's measured area at 53% starting utilization
and 1.6:1. After freeze, an RTL change needs a reason from a report, a
review or a failing test.

Release 1.1 also builds and balances the clock tree anew, so that no delay
chain toggles ahead of a closed root gate, builds its delay chains from
delay cells, and repairs hold at global route on an estimate calibrated
against extraction, and slew there with a margin (specification, sections
"Clock tree" and "Hold margin"). Its first release run, r25, failed on slew
and on the record check, and its full load was 0.022 mW over the bound
(`runs/r25-release-attempt.rst`).

Sign-off times `scan_en` in the shift mode since commit 7a8d408, which
leaves it free there under the 4,000 ps shift budget. Release 1.1's run held
it at 1 there, and no path from it was timed. On r26's layout with commit
7a8d408, `signoff run --only timing` passed every timing check, and the
17,021 endpoints from `scan_en` read hold +33.9 ps at the fast corner and
+63.8 ps at the slow one, and setup +4,530 ps at the slow corner (run r26b).
The full `signoff run signoff/tdec.toml --record` of run r26b on the same
layout ended SIGNOFF PASS with 28 checks passed (record not applicable, as
it wrote the figures) and renewed `runs/signoff.csv`, since the exceptions
fell from two to one and the timed endpoints rose from 67,626 to 84,647. A
second full `signoff run` on the same layout at commit 3ed8868, against the
renewed record, ended SIGNOFF PASS with 29 checks passed.

A routed ECO that adds hold buffers (`make eco`) costs a first router
iteration over the whole die with the installed OpenROAD, because its router
builds every window in that iteration whatever changed; the reading of the
router's source is in the r22 record. No `make eco` was needed for release
1.1.

Every figure below names the run that gave it (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, routed | setup and hold not negative | setup +10.8 ps, hold +9.2 ps (fast corner) | r26, path reports of the routed ECO on the flow's extraction |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, release bars on | r26, `make signoff`, `runs/r26-release.rst` |
| sign-off timing | every mode and corner | setup +10.8 ps (SS); hold +9.2 ps (FF), +17.1 ps (TT), +32.8 ps (SS) | r26, `signoff` |
| `scan_en` in the shift mode | setup and hold at 10 ns, slow and fast corners | 17,021 endpoints: setup +4,530 ps (SS), hold +33.9 ps (FF), +63.8 ps (SS) | r26b, `signoff` on r26's layout with commit 7a8d408 |
| port registers | within 50 ps of their mean at every corner (500 ps in the shift mode) | 20.3 ps (SS), 18.4 ps (TT), 15.9 ps (FF); shift mode with `scan_en` free, 32.0 ps (SS) | r26 and r26b, `signoff` |
| register clock-pin slew | at most 60 ps at the typical corner | 31.7 ps | r26, `signoff` |
| slew, capacitance and fanout | within the Liberty limits | none over; worst slew 300.6 ps of 320 | r26, `signoff` |
| detailed route | no violations | 0, in 91 minutes at 14 threads | r26 |
| global route | no overflow | 0 overflow | r26 |
| frame time | 23,000 cycles at two windows | 21,494 cycles | bench `test=workload`, every frame on the RTL and r26's final netlist (`runs/latency-record.rst`) |
| latency, decoder free | 23,200 cycles at two windows | 21,498 cycles, equal for every frame | bench `test=workload` and `test=latency`, every frame on the RTL and r26's final netlist (`runs/latency-record.rst`) |
| cells | about 48,000 placed | 59,492 at synthesis, 62,355 placed in the final layout with the tree and repair buffers | r26, `signoff` |
| outline | about 1.6:1, 53% starting utilization | 210.114 x 131.490 um core, 212.274 x 133.650 um die, 52.9% at the floorplan, fixed at RTL freeze | r12 |
| SLVT share | at most 35% of cells | 2.9% of 62,355 cells | `make own-slvt` on r26's final layout |
| bench | every run passes against the model | 10 of 10 runs, and on both netlists from four starts | `signoff` on r26 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20; survivors 12, 15, 27 and 106 have no catching test yet (`runs/r26-release.rst`) | `signoff` on r26 |
| coverage | 90% of lines and branches | 100% and 100% | `signoff` on r26 |
| clock tree | `clk` insertion at most 500 ps at the slow corner at every register and SRAM clock pin (release 1.1) | 366 to 434 ps, skew 68 ps slow; 204 to 250 ps fast; `axil_clk` skew 14 ps and 8 ps | `make own-clock-tree` on r26's final layout |
| idle power | at most 12.0% of full load slow and 9.1% typical, full load no higher than 7.602 and 9.134 mW (release 1.1; 15% before) | 9.3% slow (0.696 of 7.511 mW), 3.9% typical (0.353 of 9.030 mW) | `make own-power` on r26's final layout |
| global-route hold repair | ends inside its buffer limit (release 1.1) | 187 buffers inside its 2% limit, hold +4.0 ps on the calibrated estimate | r26 |
| hold at sign-off, fast corner | at least +0.4 ps (release 1.1, a goal in `signoff/tdec.toml`) | +9.2 ps (+17.1 ps typical, +32.8 ps slow) | `signoff` on r26 |
| standard-cell power at sign-off | no higher than r22's 9.114 mW (release 1.1, a goal) | 8.983 mW (44.773 less 35.790 mW of macros) | `signoff` on r26 |
| starting utilization | 53% | 53.56% | `make own-utilization` on r26's floorplan |
| scan chains | 16, chain 15 on `axil_clk` only | 16 chains of up to 1,078 flops shift correctly | `make own-scan` on r26's final layout |
| sequencer clock gate | no sequencer register changes at an edge with its gate closed | proven by induction at two and four windows, 71 register bits | `make own-seq-gate` on the RTL of commit 8423005, in r26 |
| permutation clock gate | no register of the address generators and permutation networks changes at an edge with its gate closed (release 1.1) | proven by induction for the six units, 46 to 154 register bits each | `make own-perm-gate` on the RTL of commit 8423005, in r26 |
| reset | no control output unknown after reset | 26 of 26 known | `make own-reset` on r26's synthesis |
| register fanout | at most 32 loads in the routed netlist | 18 (largest broadcast 2,164 sinks through 68 buffers, worst setup slack through a broadcast +10.8 ps) | `make own-fanout OWN_RUN=r26` on r26's final layout, record "Register fanout, r26" |
| cloned registers | each recorded with its timing | none (at placement the worst fanout was 18 and the worst slack through a broadcast +87.4 ps) | `make own-clones OWN_RUN=r26` on r26's placed and final layouts, record "Cloned registers, r26" |

The specification's limits file carries the two-window bounds of 23,000 and
23,200 cycles, and the outline fixed at RTL freeze as a goal on the die
area (at most 28,371 um2, 212.274 x 133.650 um).

## Releases

A release is named by its commit. Git tags are not carried with the
repository, so check out the commit itself.

| release | commit | release run | verdict | setup, slow | hold, fast | idle power, slow | `clk` insertion, slow |
|---|---|---|---|---|---|---|---|
| 1.0 | 5487577 | r23 | SIGNOFF PASS, 29 checks, release bars on | +6.9 ps | +0.4 ps | 14.2% | 508 to 653 ps |
| 1.1 | 8423005 | r26 | SIGNOFF PASS, 29 checks, release bars on | +10.8 ps | +9.2 ps | 9.3% | 366 to 434 ps |

Release 1.0's run r23 is `make signoff NUM_CORES=14 SIGNOFF_ARGS=--release`
in a clean checkout of 5487577. Lock and record were among its checks, every
own check passed, and its figures are run r22's to the last digit
(`runs/r23-release.rst`). Nothing was open. Hold at the fast corner passes
with 0.4 ps of room, and the SRAM timing and power models are typical only,
so paths through the SRAMs and the power and IR figures are estimates
(integration notes, section "Power"). The SISO unit tests (`make unit`) were not run for
release 1.0, and `make views-check` ran on r22's views of the same layout,
not on r23's.

Release 1.1's run r26 is `make signoff NUM_CORES=14 SIGNOFF_ARGS=--release`
in a clean checkout of 8423005. Lock and record were among its checks, every
own check passed, and nothing was open (`runs/r26-release.rst`). In the same
checkout, `make views-check` passed at both corners on r26's views and `make
unit` passed 22 of 22. Its sign-off did not time `scan_en`; run r26b, on the
same layout with commit 7a8d408, does. The SRAM timing and power models are
typical only, so paths through the SRAMs and the power and IR figures are
estimates. Run r25 of commit 61fd977 was the first attempt at release 1.1
and failed (`runs/r25-release-attempt.rst`).

To rebuild a release, check out its commit, make `build/` a link to a
folder with space, and run `make signoff NUM_CORES=14` (about two and a half
hours at 14 threads, as r26 took). It writes the GDS, LEF, Liberty
at the slow and fast corners, netlist, SPEF and the SDC of each mode to
`build/views`, and `make views-check` reads them back as a macro.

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
| `make restart-record`, `make restart-record-fails` | the cycles from the restart after an output stall to the fall of `DECODING`, at two and four windows (`runs/restart-record.rst`), and the record on a wrapper that reports the restart late |
| `make own-fanout own-clones OWN_RUN=r14` | the fanout and clone checks, with their records renewed in `runs/` for run r14 |
| `make clock-report` | port-register spread and register clock-pin slew at each corner on the global routes (`CLOCK_REPORT_SPEF` for extracted wires) |
| `make drc-summary` | the router's violations of one iteration (`DRC_ITERATION`, first by default) by layer, rule, tile, macro distance and cell type |

Make `build/` a link to a folder with space before you start, for example
`ln -s /var/cache/tdec-build build`.
