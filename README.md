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

![Routed layout of run r25, coloured by unit: inner array light blue, middle green, outer orange, loader and prefetch yellow, reorder pink, permutation logic violet, macros dark blue](runs/tdec_routed.png)

## Status

The design is signed off: run r22 ended SIGNOFF PASS with 27 checks
passed, and every own check passes. RTL freeze is declared at commit
8a97c9f, and the fixes that the runs called for were made in synthesis and
layout, with one exception: commit 3fe9795 adds a root clock gate for the
sequencer, for the idle-power miss that runs r13 and r17 report. The
outline is fixed with the freeze at a core of 210.114 x 131.490 um and a
die of 212.274 x 133.650 um (`TDEC_CORE_SIZE` in `flow/config.mk`), from
run r12's measured area at 53% starting utilization and 1.6:1. After
freeze, an RTL change needs a reason from a report, a review or a failing
test.

Run r22 is `make signoff NUM_CORES=14` in a clean checkout of commit
1598954, with an empty build folder, alone on the machine. The whole
target took 1 hour 53 minutes, detailed routing 60 minutes (0 violations
at its seventh iteration). The machine was new and about 3.5 times as fast
per core as r21's, so most of that gain is the machine's: on r21's machine
detailed routing took 3 hours 16 minutes.

`make signoff` ended SIGNOFF FAIL with 27 checks passed, and its one
failed item was the hold row of `signoff/pending`, under which nothing
failed any more. With the row removed, `signoff run signoff/tdec.toml
--record` on the same layout ended SIGNOFF PASS with 27 checks passed and
renewed `runs/signoff.csv`, and `signoff/pending` was left empty. Setup is
+6.9 ps at the slow corner, and hold +0.4 ps at the fast corner, +11.5 ps
typical and +29.0 ps slow. Hold at the fast corner passes with almost no
room: the worst path is `u_counters/last_status[10]` to
`u_regs/s_axil_rdata[10]`.

What closed hold is the global-route mend of commit cffbe6d, which gives
the SRAM data, address and control inputs 25 ps of hold room before
detailed routing. In r21 an SRAM data input missed by 8.9 ps at sign-off.
A routed ECO that adds hold buffers (`make eco`) costs a first router
iteration over the whole die with the installed OpenROAD, because its
router builds every window in that iteration whatever changed; the reading
of the router's source is in the r22 record.

Release 1.1 is under way on main: the SRAM clocks are gated by their chip
enable, a ninth root gate clocks the address generators and permutation
networks, the clock tree is built and balanced anew so that no delay chain
toggles ahead of a closed root gate, and the global-route hold repair uses an
estimate calibrated against extraction (specification, sections "Clock tree"
and "Hold margin"). Its first full run, r25, is `make signoff NUM_CORES=14
SIGNOFF_ARGS=--release` from a clean checkout of commit 61fd977
(`runs/r25-release-attempt.rst`). It ended SIGNOFF FAIL with 27 checks
passed. Ten pins on three long nets to the root gates were over the slew
limit, and the record check failed because the SRAM clock gates moved the
power figure from r22's. Idle power fell to 9.7% of full load at the slow
corner and 4.2% at the typical one, `clk` insertion to 370 to 450 ps, and
hold at the fast corner rose to +5.6 ps. Full-load power stayed 0.022 mW over
its bound at both corners. `runs/signoff.csv` now holds r25's figures, and
the two misses stand in `signoff/pending`.

The flow after r25 repairs slew at global route with a margin, keeps the
routed ECO's threshold raises under the slew limit, and builds the clock
tree's delay chains from delay cells, with slow clock buffers sized to their
need. On r25's placement this took full load at the tree stage from 9.179 to
9.069 mW at the slow corner and from 9.817 to 9.690 mW at the typical one,
with `clk` insertion at 396 to 469 ps (trial t24). No full run has built it
yet, so release 1.1 is not made.

Every figure below names the run that gave it (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, routed | setup and hold not negative | setup +8.8 ps, hold +0.4 ps (fast corner) | r22, path reports of the routed ECO on the flow's extraction |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | r22, second `signoff` run on the final layout, `runs/signoff.csv` |
| sign-off timing | every mode and corner | setup +6.9 ps (SS); hold +0.4 ps (FF), +11.5 ps (TT), +29.0 ps (SS) | r22, `signoff` |
| port registers | within 50 ps of their mean at every corner | 40.7 ps (SS), 32.8 ps (TT), 25.4 ps (FF) | r22, `signoff` |
| register clock-pin slew | at most 60 ps at the typical corner | 39.2 ps | r22, `signoff` |
| slew, capacitance and fanout | within the Liberty limits | r22: none over. r25: 10 pins over 320 ps of slew at the slow corner, worst 464 ps (listed in `signoff/pending`) | `signoff` on r22 and r25 |
| detailed route | no violations | 0, in 60 minutes at 14 threads | r22 |
| global route | no overflow | 0 overflow | r22 |
| frame time | 23,000 cycles at two windows | 21,494 cycles | bench `test=workload`, every frame on the RTL and r22's final netlist (`runs/latency-record.rst`) |
| latency, decoder free | 23,200 cycles at two windows | 21,498 cycles, equal for every frame | bench `test=workload` and `test=latency`, every frame on the RTL and r22's final netlist (`runs/latency-record.rst`) |
| cells | about 48,000 placed | 59,031 at synthesis, 63,797 placed in the final layout with the tree and repair buffers | r22, `signoff` |
| outline | about 1.6:1, 53% starting utilization | 210.114 x 131.490 um core, 212.274 x 133.650 um die, 52.9% at the floorplan, fixed at RTL freeze | r12 |
| SLVT share | at most 35% of cells | 2.9% of 63,797 cells | `make own-slvt` on r22's final layout |
| bench | every run passes against the model | 10 of 10 runs, and on both netlists from four starts | `signoff` on r22 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | `signoff` on r22 |
| coverage | 90% of lines and branches | 100% and 100% | `signoff` on r22 |
| clock tree | `clk` insertion at most 500 ps at the slow corner at every register and SRAM clock pin (release 1.1) | r22: 508 to 653 ps, skew 144 ps slow. r25: 370 to 450 ps, skew 79 ps slow; 212 to 262 ps fast; axil_clk skew 14 ps and 7 ps | `make own-clock-tree` on the final layouts of r22 and r25 |
| idle power | at most 12.0% of full load slow and 9.1% typical, full load no higher than 7.602 and 9.134 mW (release 1.1; 15% before) | r22: 14.2% slow (1.082 of 7.602 mW), 9.1% typical (0.833 of 9.134 mW). r25: 9.7% slow (0.737 of 7.624 mW), 4.2% typical (0.387 of 9.156 mW), so full load is 0.022 mW over its bound at both corners (listed in `signoff/pending`) | `make own-power` on the final layouts of r22 and r25 |
| global-route hold repair | ends inside its buffer limit (release 1.1) | r22 stopped at its 1% limit. r25 ended with 264 buffers inside its 2% limit, hold +4.0 ps on the calibrated estimate | r22; r25 |
| hold at sign-off, fast corner | at least +0.4 ps (release 1.1, a goal in `signoff/tdec.toml`) | r22: +0.4 ps. r25: +5.6 ps (+15.7 ps typical, +24.2 ps slow) | `signoff` on r22 and r25 |
| standard-cell power at sign-off | no higher than r22's 9.114 mW (release 1.1, a goal) | r22: 9.114 mW (67.410 less 58.297 mW of macros). r25: 9.111 mW (44.901 less 35.790 mW) | `signoff` on r22 and r25 |
| starting utilization | 53% | 53.35% | `make own-utilization` on r22's floorplan |
| scan chains | 16, chain 15 on `axil_clk` only | 16 chains of up to 1,078 flops shift correctly | `make own-scan` on r22's final layout |
| sequencer clock gate | no sequencer register changes at an edge with its gate closed | proven by induction at two and four windows, 71 register bits | `make own-seq-gate` on the RTL of commit 3fe9795 |
| permutation clock gate | no register of the address generators and permutation networks changes at an edge with its gate closed (release 1.1) | proven by induction for the six units, 46 to 154 register bits each | `make own-perm-gate` on the RTL of main |
| reset | no control output unknown after reset | 26 of 26 known | `make own-reset` on r22's synthesis |
| register fanout | at most 32 loads in the routed netlist | 17 (largest broadcast 2,161 sinks through 61 buffers, worst setup slack through a broadcast +12.0 ps) | `make own-fanout OWN_RUN=r22` on r22's final layout, record "Register fanout, r22" |
| cloned registers | each recorded with its timing | none (at placement the worst fanout was 17 and the worst slack through a broadcast +127.6 ps) | `make own-clones OWN_RUN=r22` on r22's placed and final layouts, record "Cloned registers, r22" |

The specification's limits file carries the two-window bounds of 23,000 and
23,200 cycles, and the outline fixed at RTL freeze as a goal on the die
area (at most 28,371 um2, 212.274 x 133.650 um).

## Releases

A release is named by its commit. Git tags are not carried with the
repository, so check out the commit itself.

| release | commit | release run | verdict | setup, slow | hold, fast | idle power, slow | `clk` insertion, slow |
|---|---|---|---|---|---|---|---|
| 1.0 | 5487577 | r23 | SIGNOFF PASS, 29 checks, release bars on | +6.9 ps | +0.4 ps | 14.2% | 508 to 653 ps |
| 1.1, not made | 61fd977 | r25 | SIGNOFF FAIL, 27 checks passed, electrical and record failed | +10.2 ps | +5.6 ps | 9.7% | 370 to 450 ps |

Release 1.0's run r23 is `make signoff NUM_CORES=14 SIGNOFF_ARGS=--release`
in a clean checkout of 5487577. Lock and record were among its checks, every
own check passed, and its figures are run r22's to the last digit
(`runs/r23-release.rst`). Nothing was open. Hold at the fast corner passes
with 0.4 ps of room, and the SRAM timing and power models are typical only,
so paths through the SRAMs and the power and IR figures are estimates
(doc/integration.rst). The SISO unit tests (`make unit`) were not run for
release 1.0, and `make views-check` ran on r22's views of the same layout,
not on r23's.

Run r25 of commit 61fd977 was the first attempt at release 1.1. Its views
passed `make views-check` at both corners. `make unit` could not build its
benches in that clone, because of a missing build folder that commit 2649555
adds; with it, `make unit` passed 22 of 22.

To rebuild a release, check out its commit, make `build/` a link to a
folder with space, and run `make signoff NUM_CORES=14` (about two hours at
14 threads on the machine of r22 and r23). It writes the GDS, LEF, Liberty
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
| `make own-fanout own-clones OWN_RUN=r14` | the fanout and clone checks, with their records renewed in `runs/` for run r14 |
| `make clock-report` | port-register spread and register clock-pin slew at each corner on the global routes (`CLOCK_REPORT_SPEF` for extracted wires) |
| `make drc-summary` | the router's violations of one iteration (`DRC_ITERATION`, first by default) by layer, rule, tile, macro distance and cell type |

Make `build/` a link to a folder with space before you start, for example
`ln -s /var/cache/tdec-build build`.
