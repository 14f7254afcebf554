# Hinge-MCE fading-channel slice

`hinge_slice` is one 4x4 spatially correlated fading-channel slice for the emulator chip of a massive-MIMO tester. It maps four 12-bit complex user streams onto four 16-bit complex antenna streams through eight delay taps per antenna pair. Each tap's coefficients are the Kronecker product of receive and transmit root matrices with a Doppler-filtered fading matrix, refreshed every 2,048 cycles. The block is hardened flat on ASAP7 at 1.0625 GHz (941 ps), with two 256x128, three 256x64 and four 64x64 SRAM macros. Sixteen slices share a daisy-chained configuration ring.

![Placed layout](runs/layout.png)

The picture shows the final database of run 6 after its timing ECO: delay-line macros at the west edge, roots and fading macros in the north band, coefficient macros beside the four lanes, and the fixed lane register columns in red.

**Status: not signed off. RTL frozen** at commit 7b6261e with the outline below; an RTL change now needs a reason from a report, a review or a failing test. The design runs from RTL to GDS with `make signoff`, and the whole sign-off run on run 6 gives SIGNOFF FAIL after the second ECO round, with 27 checks passed and slack failed on one hold endpoint at FF (-1.65 ps, listed in `signoff/pending`).

## Targets and results

The figures are from the RTL of commit 7b6261e and the sign-off run on run 6 after its timing ECO (flow of commit commit 8d06c5e), unless another run is named. `runs/signoff.csv` holds the run's recorded figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, SS 0.63 V 100 C with 5% OCV | 941 ps | setup WNS +36.5 ps, TNS 0 | run 6 |
| Hold, every corner | met | WNS -1.65 ps at FF (1 of 16,621 endpoints, behind an ECO clock buffer); met at SS and TT at FF | run 6 |
| Clock pin slew at TT | at most 60 ps | 54.5 ps worst | run 6 |
| Port registers near the mean clock arrival | 30 ps | port skew 26.1 ps | run 6 |
| Throughput | 32 cycles a vector, 33.2 MS/s a stream | 32 cycles, 33.2 MS/s | bench `workload` |
| Latency, constant | at most 48 cycles | 38 cycles in every run | bench |
| Size | about 50,000 cells | 49,687 cells at synthesis, TAPS = 8 | run 6 |
| Outline | 2:1, 54% starting utilization | fixed at RTL freeze: die 217.62 x 109.89 um (23,914.3 um2), core 215.46 x 107.73 um, 53.8% | run 3 |
| Scan | 8 chains within 10% of the mean | 996 to 997 flops a chain, shift simulation passes through all eight | run 6 |
| SLVT share | at most 28% of cells | 9.0% | run 6, first ECO round |
| Static IR drop | 3% per rail | VDD 2.20% (15.4 mV), VSS 1.44% (10.1 mV), static, at the 20 M9 pin shapes | run 6 |
| Routing | M1 to M7 signals, M8 and M9 power | no router violation, 289,407 um of wire, no DRC marker judged | run 6 |
| Power, workload | not bounded | 79.0 mW | run 6 |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL after the second ECO round, with 27 checks passed and slack failed on one hold endpoint at FF (-1.65 ps, listed in `signoff/pending`) | run 6 |

## Building

The project needs the machine's tools in place: the `signoff` command, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, Python 3.11 with NumPy, and `jq`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's bench, coverage and mutants, unit tests, the four-state reset run, the flow through global placement with its checks, and the early sign-off |
| `make bench` | the ten bench runs on the RTL |
| `make cases` | the bench's expected vectors from the reference model |
| `make place` | synthesis, floorplan and global placement (`NUM_CORES`, default 8) |
| `make cts`, `make route`, `make final` | the later flow stages |
| `make picture` | `runs/layout.png` from the latest database |
| `make signoff` | the flow to GDS, the whole sign-off run, then the project's own checks and each of them on its bad input |

`make project-checks` runs the project's own checks on the final database: the four-state reset run, the scan shift simulation through all eight chains, the SLVT share, utilization, pin sides and macro orientation, the lane registers on their sites, and the lane placement rebuilt from a fresh netlist. `make project-checks-bad` runs each of them on a copy with a known fault, which it must find. The SDC sets no slew limit on clock paths, so there is no own clock-slew check; the sign-off command judges clock-pin slew.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, plan review findings, verification record |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the macro models |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | testbench, case generator and cases, unit tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the floorplan, pin, macro, grid, scan, lane placement and clock scripts |
| `scripts/` | checks on the placed design, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records |

## Open items

- Hold at FF misses by 1.65 ps at one register (lane 0 `tap_data[60]`) behind an ECO clock buffer. The ECO session reads the final report's extraction, in which the new clock net has no parasitics, so the later clock arrival is not seen there and a larger hold margin does not reach it. A second ECO pass on the ECO's own extraction, or moving the buffer into the clock tree step, is the next step. The first ECO round also left two of those clock nets unrouted, since the buffers went in before the incremental global route started; that is fixed.
- The ECO routes every net again from new guides, because routing only the changed nets among the old wires converged slowly and stopped on DRT-1231. The 13 ps hold margin cost 2,850 hold buffers in the second round, against 1,004 at 8 ps.
- Nine lane 0 tap registers stand far out on one leaf net of the clock tree (75 ps of clock pin slew at TT before the ECO). The ECO buffers them; the tree itself is not changed, so the same cause will return with a new placement.
- Clock latency is about 320 ps at SS because the gated and ungated branches are balanced to the latest one.
- The correlation unit places east among the lanes rather than in the north band that the floorplan plans for it.
- Nine mutants survive; each is argued in the verification record.
- `make signoff` has been run in stages (flow, ECO, sign-off, project checks), not yet as one command from a clean checkout. Its stages take about 40 minutes of flow, 35 of ECO and 15 of sign-off at 8 to 11 threads.
