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

## Status

The design is not signed off. The figures below name the run that gave them.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 1.0 ns | placement in progress | |
| frame time | 11,500 cycles | 10,886 cycles at four windows | bench `test=workload` |
| latency, decoder free | 11,600 cycles | 10,890 cycles at four windows | bench `test=workload` |

## Layout

The layout picture and the worst paths of the latest placement are in `runs/`.

## Running

You need the tools of the `chip` machine: OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the
ASAP7 kit, and the `signoff` command, which is the project's sign-off. Python
3.11 runs the model with its standard library alone.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off function checks, flow through placement with its checks |
| `make model-test` | the model's own tests |
| `make model-vectors` | regenerates `tests/cases/` from the model |
| `make unit` | SISO array unit tests against the model's window traces |
| `make bench` | the top-level bench under Verilator, every run |
| `make function` | `signoff` lock, design, bench and mutants |
| `make synth`, `make floorplan`, `make place` | the flow stages |

Make `build/` a link to a folder with space before you start, for example
`ln -s /var/cache/tdec-build build`.
