# Hinge-MCE fading-channel slice

`hinge_slice` is one 4x4 spatially correlated fading-channel slice for the emulator chip of a massive-MIMO tester. It maps four 12-bit complex user streams onto four 16-bit complex antenna streams through eight delay taps per antenna pair. Each tap's coefficients are the Kronecker product of receive and transmit root matrices with a Doppler-filtered fading matrix, refreshed every 2,048 cycles. The block is hardened flat on ASAP7 at 1.0625 GHz (941 ps), with two 256x128, three 256x64 and four 64x64 SRAM macros. Sixteen slices share a daisy-chained configuration ring.

![Placed layout](runs/layout.png)

The picture shows the final database of run 10: delay-line macros at the west edge, roots and fading macros in the north band, coefficient macros beside the four lanes, the fixed lane register columns in red, and the correlation unit (orange) south of the fading generator and east of the lanes.

**Status: SIGNOFF PASS on run 10, not yet from one command on a clean checkout. RTL frozen** at commit 7b6261e with the outline below. Run 10 is `make signoff` of commit 8ba359f (the flow scripts of the present commit) on run 9's placed database. The placement of any clean checkout is byte-equal to run 9's, because the flow now repeats exactly: two clones in folders of different names gave byte-equal databases from synthesis through global placement (`runs/r09_repeatable_signoff.rst`). Sign-off gave SIGNOFF PASS with 29 checks passed, and `signoff/pending` is empty. The hand-off views and the project's own checks of that `make signoff` had not finished when these figures were written. Hold at FF is +4.5 ps, short of the +5 ps aim for a chip-level margin. Run 9, one `make signoff` from a clean checkout of bb6bc5b, gave SIGNOFF FAIL on port skew (58.7 ps, one register behind a far-register clock buffer), which run 10's clock tree step fixes.

## Targets and results

Run 10 is `make signoff` of commit 8ba359f from run 9's placed database. Run 9 is one `make signoff` from a clean checkout of bb6bc5b. Both use the RTL of 7b6261e. `runs/signoff.csv` holds sign-off's recorded figures of run 9.

| Target | Specification | Run 10 | Run 9 |
|---|---|---|---|
| Clock `clk`, SS 0.63 V 100 C with 5% OCV | 941 ps | +40.3 ps, TNS 0 | setup WNS +24.8 ps, TNS 0 |
| Hold, every corner, both modes | met | +4.5 ps worst (FF, an SRAM data input), both modes | +5.7 ps worst (FF, an SRAM data input); every scan hop above it |
| Clock pin slew at TT | at most 60 ps | 40.5 ps | 41.4 ps |
| Port registers near the mean clock arrival | 5% of the period (47 ps) | 20.8 ps | 58.7 ps on one register, **missed** (fixed in run 10) |
| Electrical (slew, capacitance, fanout) | Liberty's limits | met | met |
| Static IR drop | 3% per rail | VDD 2.20%, VSS 1.44% | VDD 2.20%, VSS 1.44% |
| Routing | M1 to M7 signals, M8 and M9 power | 0 router violations, 307,544 um | 0 router violations, 307,952 um, no DRC marker judged |
| Throughput | 32 cycles a vector, 33.2 MS/s a stream | same | 32 cycles, 33.2 MS/s (bench `workload`) |
| Latency, constant | at most 48 cycles | same | 38 cycles in every bench run |
| Size | about 50,000 cells | 49,259 placed | 49,687 cells at synthesis, TAPS = 8; 49,298 placed |
| Outline | 2:1, 54% starting utilization | same | fixed at RTL freeze (run 3): die 217.62 x 109.89 um (23,914.3 um2), core 215.46 x 107.73 um, 53.8% |
| Scan | 8 chains within 10% of the mean | 996 to 997 flops a chain | 996 to 997 flops a chain, shift simulation passes through all eight |
| SLVT share | at most 28% of cells | not run yet | 9.5% |
| Power, workload | not bounded | 78.9 mW | 78.9 mW |
| Coverage | sign-off's bars | 591 of 591 lines, 199 of 199 branches | 591 of 591 lines, 199 of 199 branches (eleven bench runs, at commit 206ea8f) |
| Sign-off (`signoff run`) | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | SIGNOFF FAIL, 24 checks passed; clocks (port skew), stale pending rows and record failed |

The project's own checks ran on run 9's final database: all six pass, and each fails on its bad input. Records: `runs/r09_repeatable_signoff.rst`; earlier runs in `runs/runs.rst`.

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

- One `make signoff` from a clean checkout of the present commit has not run yet. Run 10 passed on run 9's placement, which a clean checkout reproduces byte for byte, but the views and project checks of run 10 had not finished.
- Hold at FF is +4.5 ps in run 10, short of the +5 ps aimed at for flat timing at the chip top. The ECO's own hold view still differs from sign-off's by up to 22.6 ps on a few endpoints (1% lose more than 6.8 ps).
- The ECO keeps the clock nets' wires, so clock arrivals no longer move after hold repair, but its detailed route now takes about 70 minutes against 40 when every net was routed again.
- `make signoff` has not yet run as one command on a commit that has the hand-off views in it. `make views` and its checks were run on run 8's second-ECO database (all pass, each fails on its bad input). The Liberty views hold only the late clock-to-output, so a top's hold check on the output ports is optimistic by up to 72 ps at SS and 41 ps at FF.
- Clock latency is about 330 ps at SS (run 9, sign-off's figure), because the gated and ungated branches are balanced to the latest one.
- The SRAM clock pins see up to 84 ps of slew at SS (the even fading-state macro, its buffer 47 um away). Sign-off's 60 ps clock-pin limit covers the 7,976 register and latch clock pins; the SRAM clock pins are held only to the macros' Liberty limit of 227 ps by the electrical check.
- Nine mutants survive; each is argued in the verification record.
