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

![Placed layout coloured by unit: inner array light blue, middle green, outer orange, macros dark blue](runs/tdec_placed.png)

## Status

The design is not signed off. It has been taken through placement, and
through the clock tree and global routing in trial runs that are not yet
closed (run r04). Detailed routing, GDS and the sign-off run follow. Each
figure names the run that gave it (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, placed | 1.0 ns, WNS no worse than -50 ps at placement | WNS +39.8 ps, TNS 0 | r02, commit 3234e08 |
| frame time | 23,000 cycles at two windows | 21,494 cycles | bench `test=workload`, commit 5b7ffcc |
| latency, decoder free | 23,200 cycles at two windows | 21,498 cycles, equal for every frame | bench `test=workload` and `test=latency`, commit 5b7ffcc |
| placed cells | about 48,000 | 61,314 | r02 |
| outline | about 1.6:1, 53% starting utilization | 209.7 x 131.2 um core, 52.9% | r02 |
| SLVT share | at most 35% of cells | 16.2% | r02 |
| bench | every run passes against the model | 10 of 10 runs | `signoff --only bench`, commit 5b7ffcc |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | `signoff --only mutants`, commit 5b7ffcc |
| coverage | 90% of lines and branches | passed | `signoff --only coverage`, commit 3234e08 |
| clock tree | setup WNS not negative, hold not negative | setup -170 ps (five root clock-gate enables, fixed in RTL since), hold -45 ps | r04, commit 8d4324b |
| global route | no overflow | 0 overflow | r04 |
| idle power | at most 15% of full load | 32.4% (listed in `signoff/pending`) | `make own-power`, commit e6f5c94 |
| starting utilization | 53% | 52.93% | `make own-utilization` |
| scan chains | 16, chain 15 on `axil_clk` only | 16 chains shift correctly | `make own-scan` |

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
| `make function` | `signoff` lock, design, bench and mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt` | the flow stages |
| `make own`, `make own-fails` | the project's own checks, and each on its bad input |

Make `build/` a link to a folder with space before you start, for example
`ln -s /var/cache/tdec-build build`.
