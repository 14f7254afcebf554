# Hinge-MCE fading-channel slice

`hinge_slice` is one 4x4 spatially correlated fading-channel slice for the emulator chip of a massive-MIMO tester. It maps four 12-bit complex user streams onto four 16-bit complex antenna streams through eight delay taps per antenna pair. Each tap's coefficients are the Kronecker product of receive and transmit root matrices with a Doppler-filtered fading matrix, refreshed every 2,048 cycles. The block is hardened flat on ASAP7 at 1.0625 GHz (941 ps), with two 256x128, three 256x64 and four 64x64 SRAM macros. Sixteen slices share a daisy-chained configuration ring.

![Placed layout](runs/layout.png)

The picture shows the final database of run 9: delay-line macros at the west edge, roots and fading macros in the north band, coefficient macros beside the four lanes, the fixed lane register columns in red, and the correlation unit (orange) south of the fading generator and east of the lanes.

**Status: not signed off. RTL frozen** at commit 7b6261e with the outline below; an RTL change now needs a reason from a report, a review or a failing test. The figures below come from run 9, one `make signoff` from a clean checkout of commit bb6bc5b. It gave SIGNOFF FAIL with 24 checks passed. Hold (+5.7 ps at FF) and static drop (2.20%) are now met, so their pending rows failed as stale and were removed. The record check failed on the moved area and wire length. The one real miss is port skew: 58.7 ps against 47 on one stream port register that sat behind a far-register clock buffer. The clock tree step of commit 8ba359f feeds those buffers beside their leaf instead, and the ECO repairs hold a second time on placement estimates; neither change has been through a routed run yet. `signoff/pending` is empty. Sign-off run again on run 9's database with the present configuration (eleven bench runs, empty pending list, `--record`) gave SIGNOFF FAIL with 27 checks passed and only the clocks check failing on that one register. The flow now repeats exactly: two clones in folders of different names give byte-equal databases from synthesis through global placement (record `runs/r09_repeatable_signoff.rst`).

## Targets and results

The figures are from run 9 (commit bb6bc5b, RTL of 7b6261e) unless the row says otherwise; `runs/signoff.csv` holds sign-off's recorded figures of run 9.

| Target | Specification | Run 9 |
|---|---|---|
| Clock `clk`, SS 0.63 V 100 C with 5% OCV | 941 ps | setup WNS +24.8 ps, TNS 0 |
| Hold, every corner, both modes | met | +5.7 ps worst (FF, an SRAM data input); every scan hop above it |
| Clock pin slew at TT | at most 60 ps | 41.4 ps |
| Port registers near the mean clock arrival | 5% of the period (47 ps) | 58.7 ps on one register, **missed** (fixed in the clock tree step, not yet run) |
| Electrical (slew, capacitance, fanout) | Liberty's limits | met |
| Static IR drop | 3% per rail | VDD 2.20%, VSS 1.44% |
| Routing | M1 to M7 signals, M8 and M9 power | 0 router violations, 307,952 um, no DRC marker judged |
| Throughput | 32 cycles a vector, 33.2 MS/s a stream | 32 cycles, 33.2 MS/s (bench `workload`) |
| Latency, constant | at most 48 cycles | 38 cycles in every bench run |
| Size | about 50,000 cells | 49,687 cells at synthesis, TAPS = 8; 49,298 placed |
| Outline | 2:1, 54% starting utilization | fixed at RTL freeze (run 3): die 217.62 x 109.89 um (23,914.3 um2), core 215.46 x 107.73 um, 53.8% |
| Scan | 8 chains within 10% of the mean | 996 to 997 flops a chain, shift simulation passes through all eight |
| SLVT share | at most 28% of cells | 9.5% |
| Power, workload | not bounded | 78.9 mW |
| Coverage | sign-off's bars | 591 of 591 lines, 199 of 199 branches (eleven bench runs, at commit 206ea8f) |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL, 24 checks passed; clocks (port skew), stale pending rows and record failed |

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

- Port skew missed in run 9 (58.7 ps against 47) on `g_lane[0].u_lane.input_data[11]`, which sat alone behind a far-register clock buffer hung below its leaf. The buffer is now fed from the leaf's input net; at the clock tree step that register moved from 60 ps late to 13 ps early against the lane input registers' mean. A routed run with that change has not finished.
- The ECO's second hold pass on placement estimates (commit 1cca9da) has not been through a routed run. Without it, the ECO's own view of hold was up to 15.7 ps optimistic on a few endpoints in run 9, because a net that the repair changed keeps its old extracted wire in the session.
- The ECO keeps the clock nets' wires, so clock arrivals no longer move after hold repair, but its detailed route now takes about 70 minutes against 40 when every net was routed again.
- `make signoff` has not yet run as one command on a commit that has the hand-off views in it. `make views` and its checks were run on run 8's second-ECO database (all pass, each fails on its bad input). The Liberty views hold only the late clock-to-output, so a top's hold check on the output ports is optimistic by up to 72 ps at SS and 41 ps at FF.
- Clock latency is about 330 ps at SS (run 9, sign-off's figure), because the gated and ungated branches are balanced to the latest one.
- The SRAM clock pins see up to 84 ps of slew at SS (the even fading-state macro, its buffer 47 um away). Sign-off's 60 ps clock-pin limit covers the 7,976 register and latch clock pins; the SRAM clock pins are held only to the macros' Liberty limit of 227 ps by the electrical check.
- Nine mutants survive; each is argued in the verification record.
