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

![Routed layout of run r11, coloured by unit: inner array light blue, middle green, outer orange, loader and prefetch yellow, reorder pink, permutation logic violet, macros dark blue](runs/tdec_routed.png)

## Status

The design is not signed off. RTL freeze is declared at commit 8a97c9f:
since then the RTL has not changed, and the fixes that the runs called for
were made in synthesis and layout. The outline is fixed with it at a core of
210.114 x 131.490 um and a die of 212.274 x 133.650 um (`TDEC_CORE_SIZE` in
`flow/config.mk`), from run r12's measured area at 53% starting utilization
and 1.6:1. After freeze, an RTL change needs a reason from a report, a
review or a failing test.

Run r11 (commit 8a97c9f, with the
synthesis before commit 782825e) was routed to no violations in 3 hours 49
minutes. On its extracted layout setup is +29.1 ps after the routed ECO's
threshold swaps and hold -12.1 ps on 23 endpoints, -5.5 ps on 10 after the
hold-path slowing that the flow now adds. Hold buffers on the routed layout
cost a new detailed route of the whole block, so the flow leaves them to
`make eco`. `signoff` ran in full on r11's final layout and ended SIGNOFF
FAIL. Routing, DRC, LVS and the static IR drop (1.51% against 3%) pass, so
their pending rows from r09 were removed. Still failing are hold by 5.5 ps
on two endpoints, 13 data-pin slews at the fast corner 2.7 ps over 320 ps,
two clock-pin slews at the typical corner (64.9 ps against 60), and port
skew (4 of 258 port registers, worst 60 ps from the mean).

Run r12 has the frozen RTL and synthesis, which since commit 782825e keeps
enables that come from input ports off the register-level clock gates. It
reached global route with setup -4.3 ps on six endpoints, hold +11.7 ps and
no overflow, and all 275 port registers within 50 ps of their mean on the
tree estimate. Every failing check is listed in `signoff/pending` with its
figure and cause, and each figure names the run that gave it (records in
`runs/`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, routed | setup and hold not negative | setup +29.1 ps, hold -12.1 ps on 23 endpoints (fast corner), -5.5 ps on 10 after the hold-path slowing | r11, flow's extraction after the threshold swaps |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: clocks (port skew, two clock-pin slews), open slack, electrical and goals, and routing, drc, lvs and ir passing under pending rows that are now removed; 20 checks passed | r11, `signoff run` in full, `runs/signoff.csv` |
| sign-off timing | every mode and corner | setup +29.1 ps (SS); hold -5.5 ps (FF, 2 endpoints), -5.2 ps (TT) and -0.4 ps (SS) | r11, `signoff` |
| detailed route | no violations | 0 | r11 |
| global route | no overflow | 0 overflow | r11, r12 |
| frame time | 23,000 cycles at two windows | 21,494 cycles | bench `test=workload`, commit 04c5b4d |
| latency, decoder free | 23,200 cycles at two windows | 21,498 cycles, equal for every frame | bench `test=workload` and `test=latency`, commit 04c5b4d |
| cells | about 48,000 placed | 63,364 at synthesis, 70,430 routed with taps and hold buffers | r09 |
| outline | about 1.6:1, 53% starting utilization | 210.114 x 131.490 um core, 212.274 x 133.650 um die, 52.9% at the floorplan, fixed at RTL freeze | r12 |
| SLVT share | at most 35% of cells | 9.0% (r09); 6.5% after the routed ECO (r11, the flow's count) | `make own-slvt` on r09, ECO log of r11 |
| bench | every run passes against the model | 10 of 10 runs, and on both netlists from four starts | `signoff` on r11 |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | `signoff` on r11 |
| coverage | 90% of lines and branches | 100% and 100% | `signoff` on r11 |
| clock tree | skew and insertion reported | clk skew 169 ps slow, 152 ps fast (r09); 157 ps slow, 121 ps fast on the tree database (r11) | `make own-clock-tree` on r09 and on r11's tree |
| idle power | at most 15% of full load | 10.9% typical, 18.3% slow (slow listed in `signoff/pending`); r09: 19.2% and 29.7% | `make own-power` on r11's final layout |
| starting utilization | 53% | 52.91% (r09), 52.98% (r11) | `make own-utilization` on r09 and r11 |
| scan chains | 16, chain 15 on `axil_clk` only | 16 chains shift correctly | `make own-scan` on r09 and on r11's tree database |
| reset | no control output unknown after reset | 26 of 26 known | `make own-reset` on r09's and r11's synthesis |
| register fanout | at most 32 loads in the routed netlist | 17 | `make own-fanout` on r09 |
| cloned registers | each recorded with its timing | none | `make own-clones` on r09 |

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
| `make eco` | the routed ECO of `flow/eco.tcl` again on the detailed route, then finish |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC |
| `make signoff` | the whole level: layout to GDS, views, the full `signoff` run and the own checks |
| `make own`, `make own-fails` | the project's own checks, and each on its bad input |

Make `build/` a link to a folder with space before you start, for example
`ln -s /var/cache/tdec-build build`.
