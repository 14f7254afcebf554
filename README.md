# Hinge-MCE fading-channel slice

`hinge_slice` is one 4x4 spatially correlated fading-channel slice for the emulator chip of a massive-MIMO tester. It maps four 12-bit complex user streams onto four 16-bit complex antenna streams through eight delay taps per antenna pair. Each tap's coefficients are the Kronecker product of receive and transmit root matrices with a Doppler-filtered fading matrix, refreshed every 2,048 cycles. The block is hardened flat on ASAP7 at 1.0625 GHz (941 ps), with two 256x128, three 256x64 and four 64x64 SRAM macros. Sixteen slices share a daisy-chained configuration ring.

![Placed layout](runs/layout.png)

The picture shows the final database of run 11: delay-line macros at the west edge, roots and fading macros in the north band, coefficient macros beside the four lanes, the fixed lane register columns in red, and the correlation unit (orange) south of the fading generator and east of the lanes.

**Status: signed off, release 1.0.** Run 11 is one `make signoff` from a clean checkout of commit d8fb884: SIGNOFF PASS, the hand-off views and all of the project's own checks pass, and each check fails on its bad input. The release run (`signoff run signoff/hinge_slice.toml --release`) on run 11's final database gave SIGNOFF PASS with 29 checks passed. `signoff/pending` is empty. The RTL is frozen at commit 7b6261e with the outline below. The present commit runs the same flow and sign-off as d8fb884: since then the documents and records changed, the `make eco-hold` target was added, which `make signoff` does not run, and `make views` also writes minimum Liberty views, checked on run 11's database. Hold at FF is +4.5 ps, short of the +5 ps aimed at for a chip top's flat timing; run 12, the last hold stage on run 11's ECO database, reached +10.5 ps with SIGNOFF PASS, but is not yet part of `make signoff` (open items).

## Targets and results

Run 11 is one `make signoff` from a clean checkout of d8fb884, with the RTL of 7b6261e, at 8 threads, in 3 h 2 min. Its databases are byte-equal to run 10's from synthesis through the timing ECO. Run 12 is the last hold stage (`make eco-hold`'s script and settings) on a database byte-equal to run 11's ECO result, judged by a whole sign-off run; `make eco-hold-stage` in run 11's own work folder then gave a database byte-equal to run 12's. `runs/signoff.csv` holds sign-off's recorded figures of run 11.

| Target | Specification | Run 11 (release 1.0) | Run 12 (hold stage) |
|---|---|---|---|
| Clock `clk`, SS 0.63 V 100 C with 5% OCV | 941 ps | setup WNS +40.3 ps, TNS 0 | +31.5 ps, TNS 0 |
| Hold, every corner, both modes | met | +4.5 ps worst (FF, an SRAM data input), both modes; +5 ps aim missed by 0.5 ps | +10.5 ps worst (FF, a scan hop), both modes |
| Clock pin slew at TT | at most 60 ps | 40.5 ps | 40.1 ps |
| Port registers near the mean clock arrival | 5% of the period (47 ps) | 20.8 ps | 21.0 ps |
| Electrical (slew, capacitance, fanout) | Liberty's limits | met | met |
| Static IR drop | 3% per rail | VDD 2.20%, VSS 1.44% | VDD 2.20%, VSS 1.44% |
| Routing | M1 to M7 signals, M8 and M9 power | 0 router violations, 0 DRC markers in the judged rules (the deck samples 49 of 242 windows), 307,544 um | 0 router violations, 0 DRC markers judged, 307,630 um |
| Throughput | 32 cycles a vector, 33.2 MS/s a stream | 32 cycles, 33.2 MS/s (bench `workload`) | same RTL |
| Latency, constant | at most 48 cycles | 38 cycles in every bench run | same RTL |
| Size | about 50,000 cells | 49,687 cells at synthesis, TAPS = 8; 49,259 placed | 49,261 placed |
| Outline | 2:1, 54% starting utilization | die 217.62 x 109.89 um (23,914.3 um2), core 215.46 x 107.73 um, 53.8%, fixed at RTL freeze | same |
| Scan | 8 chains within 10% of the mean | 996 to 997 flops a chain, shift simulation passes through all eight | not simulated |
| SLVT share | at most 28% of cells | 9.5% | not measured |
| Power, workload | not bounded | 78.9 mW | 78.9 mW |
| Coverage | sign-off's bars | 591 of 591 lines, 199 of 199 branches (eleven bench runs) | same RTL |
| Sign-off (`signoff run`) | SIGNOFF PASS | **SIGNOFF PASS**; release run: 29 checks passed | SIGNOFF PASS, 29 checks passed |

Records: `runs/r11_clean_signoff_release.rst` for runs 11 and 12 and the release run, `runs/r09_repeatable_signoff.rst` for the repeatable flow; every run in `runs/runs.rst`.

## Release 1.0

Release 1.0 is run 11's final database, from commit d8fb884. `make views` builds these views from it into `build/views` (none is committed):

| View | Content |
|---|---|
| `hinge_slice.gds` | the routed layout, with the SRAM macros as empty cells |
| `hinge_slice.lef` | abstract: outline, every port on its side and layer, M1 to M8 obstructed, VDD and VSS pins on the M9 straps |
| `hinge_slice.v`, `hinge_slice.pg.v` | routed netlist, and the same with supply pins for a top's LVS |
| `hinge_slice_SS.spef`, `_TT`, `_FF` | sign-off's extraction |
| `hinge_slice_SS.lib`, `hinge_slice_FF.lib` | timing models, each corner written in a session of its own, from constraints without driving cells; the clock-to-output is the late one |
| `hinge_slice_SS_min.lib`, `hinge_slice_FF_min.lib` | the same models with the outputs' clock-to-output from the early delays, for a top's hold analysis |
| `hinge_slice_func_*.sdc`, `hinge_slice_shift_*.sdc` | constraints for a top without sign-off's tools, port delays as numbers from the built tree, at SS, TT and FF |

`make views-check` compares the LEF with the database, each Liberty view with flat timing of the routed netlist port by port (within 0.6 ps in run 11, against a 3 ps bound; the minimum views on output hold), and reads each hand-off SDC alone with the netlist. `make views-check-bad` runs four of them on bad inputs, and all four find their fault. Run 11's `make signoff` built and checked the views without the minimum ones, which came after it; `make views views-check views-check-bad` of the present commit on run 11's database then built all of them, with the others byte-equal to run 11's, and passed 50 checks, with 0 of 4 bad inputs missed. The integration datasheet is `doc/integration.rst`.

Not run for the release: no top has placed the slice, so the keep-out at its outline, flat timing across a top and the top's grid are not measured. The SRAM macros have typical timing only, so every figure that rests on them is an estimate.

## Building

The project needs the machine's tools in place: the `signoff` command, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, Python 3.11 with NumPy, and `jq`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's bench, coverage and mutants, unit tests, the four-state reset run, the flow through global placement with its checks, and the early sign-off |
| `make bench` | the eleven bench runs on the RTL |
| `make cases` | the bench's expected vectors from the reference model |
| `make place` | synthesis, floorplan and global placement, always at 8 threads, the count at which runs repeat |
| `make cts`, `make route`, `make final` | the later flow stages |
| `make picture` | `runs/layout.png` from the latest database |
| `make views` | the hand-off views from the final database and sign-off's parasitics into `build/views` |
| `make signoff` | the flow to GDS and its timing ECO, the whole sign-off run, the hand-off views with their checks, then the project's own checks, each also on its bad input |
| `make eco-hold` | the last hold stage on the ECO's database, into the flow's `hold` variant; judged by `signoff run signoff/hinge_slice.toml -D variant=hold`; not part of `make signoff` yet |

`make project-checks` runs the project's own checks on the final database: the four-state reset run, the scan shift simulation through all eight chains, the SLVT share, utilization, pin sides and macro orientation, the lane registers on their sites, and the lane placement rebuilt from a fresh netlist. `make project-checks-bad` runs each of them on a copy with a known fault, which it must find. The SDC sets no slew limit on clock paths, so there is no own clock-slew check; the sign-off command judges clock-pin slew.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, plan review findings, verification record |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the macro models |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | testbench, case generator and cases, unit tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the floorplan, pin, macro, grid, scan, lane placement and clock scripts |
| `scripts/` | project checks, hand-off views, layout and drop pictures, run measurements |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records |

## Open items

- Hold at FF is +4.5 ps in release 1.0, 0.5 ps short of the +5 ps aimed at for a chip top's flat timing. Three attempts are in the run record: placement estimates for every net in the ECO's second pass (run 10 and 11), estimates for the changed nets only (no effect in this OpenROAD), and a last hold stage on the routed database. The stage (`make eco-hold`) reached +10.5 ps in run 12 with SIGNOFF PASS, on a database byte-equal to run 11's ECO result. It becomes part of `make signoff` once one clean `make signoff` with it has run, about 4 h 15 min at 8 threads (run 11's 3 h 2 min and the stage's 73 minutes).
- Clock latency is 333 ps at SS (run 11, sign-off's mean), because the gated and ungated branches are balanced to the latest one.
- The SRAM clock pins see up to 84 ps of slew at SS (the even fading-state macro, its buffer 46.5 um away, run 11). Sign-off's 60 ps clock-pin limit covers the 7,976 register and latch clock pins; the SRAM clock pins are held only to the macros' Liberty limit of 227 ps by the electrical check.
- The ECO's detailed route takes about 70 minutes with the clock wires kept, against 40 when every net was routed again.
- Eight mutants survive in the release run's draw (27 of 30 caught, 15 of 20 in control logic); each is argued in the verification record.
