# Erodium-TDEC

Erodium-TDEC is a three-stage serially concatenated turbo decoder for a
deep-space telemetry ground receiver. It decodes 1,024-bit frames from 2,048
channel LLRs in six fixed iterations of max-log-MAP decoding over an outer
four-state convolutional code and two accumulators joined by quadratic
permutation polynomial interleavers. It is delivered as one hard macro,
`tdec`, on ASAP7 at 1.0 GHz, with ten SRAM macros, an AXI4-Stream input and
output and an AXI4-Lite register block.

The documents are in `doc/`: the specification, the decoding algorithm, the
interface (ports, registers and their behaviour) and the design review table.

![Layout after global routing, coloured by unit: inner array light blue, middle green, outer orange, reorder pink, permutation logic violet, macros dark blue](runs/tdec_global_route.png)

## Status

The design is not signed off. The current RTL has been taken through the
clock tree and global routing with timing nearly met (run r06). Its first
detailed route did not finish, so no GDS, hand-off views or whole `signoff`
run of `make signoff` exist yet. Commit 02d5290 changed the loader's ready
flop after r06, for the stream-port paths that r06 missed at global route,
and has been through the bench, CI's placement (run r07) and global routing
(run r08), not yet detailed routing. Each figure names
the run that gave it (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -50 ps at placement | WNS +63.6 ps, TNS 0 | r07, commit 02d5290 |
| core clock after the tree | setup and hold not negative | setup 0.0 ps, hold -33.0 ps (one loader input) | r06, commit a03a5c9 |
| core clock after global route | setup and hold not negative | setup -4.3 ps (three loader inputs), hold -8.2 ps (two endpoints) | r06 |
| global route | no overflow | 0 overflow, 0 antenna violations | r06 |
| core clock after global route, current RTL | setup and hold not negative | setup -4.0 ps (one loader endpoint), hold +15.0 ps, 0 overflow | r08, commit 3608f32 |
| detailed route | no violations | 26,041 after the first iteration, not finished | r06 |
| frame time | 23,000 cycles at two windows | 21,494 cycles | bench `test=workload`, commit 04c5b4d |
| latency, decoder free | 23,200 cycles at two windows | 21,498 cycles, equal for every frame | bench `test=workload` and `test=latency`, commit 04c5b4d |
| placed cells | about 48,000 | 61,420 | r05b |
| outline | about 1.6:1, 53% starting utilization | 209.8 x 131.2 um core, 53.0% at the floorplan | r05b |
| SLVT share | at most 35% of cells | 15.3% | `make own-slvt` on r06's tree |
| bench | every run passes against the model | 10 of 10 runs | `make function`, commit 04c5b4d |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | `make function`, commit 04c5b4d |
| coverage | 90% of lines and branches | passed | `make function`, commit 04c5b4d |
| clock tree | skew and insertion reported | clk skew 159 ps slow, 145 ps fast | `make own-clock-tree` on r06 |
| idle power | at most 15% of full load | 32.4%, of which leakage is 17 points at the slow corner (listed in `signoff/pending`) | `make own-power` on r06's tree |
| starting utilization | 53% | 52.95% | `make own-utilization` on r06 |
| scan chains | 16, chain 15 on `axil_clk` only | 16 chains shift correctly | `make own-scan` on r06's tree |
| reset | no control output unknown after reset | 26 of 26 known | `make own-reset`, commit 04c5b4d |
| register fanout | at most 32 loads in the routed netlist | not yet measured on a routed netlist | |

The specification's limits file carries the four-window bounds of 11,500 and
11,600 cycles.
The design is built with two windows (specification, section "Size"), and
`signoff/pending` lists both goals with that reason.

## Running

You need OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, the ASAP7 kit, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
signs the design off. Python 3.11 runs the model with its standard library
alone. `scripts/install_tools.sh` installs the Debian packages the checks
use and fails if a tool is missing.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off function checks, flow through placement with its checks |
| `make model-test` | the model's own tests |
| `make model-vectors` | regenerates `tests/cases/` from the model |
| `make unit` | SISO array unit tests against the model's window traces |
| `make bench` | the top-level bench under Verilator, every run |
| `make function` | `signoff` lock, design, bench, coverage and mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow stages |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC |
| `make signoff` | the whole level: layout to GDS, views, the full `signoff` run and the own checks |
| `make own`, `make own-fails` | the project's own checks, and each on its bad input |

Make `build/` a link to a folder with space before you start, for example
`ln -s /var/cache/tdec-build build`.
