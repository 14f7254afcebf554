# Hinge-MCE fading-channel slice

`hinge_slice` is one 4x4 spatially correlated fading-channel slice for the emulator chip of a massive-MIMO tester. It maps four 12-bit complex user streams onto four 16-bit complex antenna streams through eight delay taps per antenna pair. Each tap's coefficients are the Kronecker product of receive and transmit root matrices with a Doppler-filtered fading matrix, refreshed every 2,048 cycles. The block is hardened flat on ASAP7 at 1.0625 GHz (941 ps), with two 256x128, three 256x64 and four 64x64 SRAM macros. Sixteen slices share a daisy-chained configuration ring.

![Placed layout](runs/layout.png)

The picture shows the final database of run 7 after its second timing ECO, the one that passed sign-off: delay-line macros at the west edge, roots and fading macros in the north band, coefficient macros beside the four lanes, and the fixed lane register columns in red.

**Status: not signed off. RTL frozen** at commit 7b6261e with the outline below; an RTL change now needs a reason from a report, a review or a failing test. One `make signoff` from a clean checkout (run 8, commit 379634a) gives SIGNOFF FAIL with 25 checks passed; of its three misses, the scan enable slew is cleared by the ECO's present script (run alone on run 8's database), and hold (-2.9 ps, one scan hop) and static drop (3.003% on VDD) stand in `signoff/pending`. The ECO of that commit, run alone on run 7's routed database, gave SIGNOFF PASS with 29 checks passed. Two clean runs of the same scripts gave different layouts, so a run is one sample and the margins do not yet cover the spread.

## Targets and results

The figures are from the RTL of commit 7b6261e. "Run 7, ECO 2" is the ECO of commit 379634a on run 7's routed database (SIGNOFF PASS); "run 8" is one `make signoff` from a clean checkout of commit 379634a (SIGNOFF FAIL). `runs/signoff.csv` holds the recorded figures of run 7, ECO 2.

| Target | Specification | Run 7, ECO 2 | Run 8 |
|---|---|---|---|
| Clock `clk`, SS 0.63 V 100 C with 5% OCV | 941 ps | setup WNS +34.7 ps, TNS 0 | +33.1 ps, TNS 0 |
| Hold, every corner | met | +8.1 ps worst (FF) | -3.1 ps at FF, 1 of 16,621 endpoints (a scan hop) |
| Clock pin slew at TT | at most 60 ps | 41.2 ps | 37.4 ps |
| Port registers near the mean clock arrival | 30 ps | port skew 26.8 ps | 26.7 ps |
| Electrical (slew, capacitance, fanout) | Liberty's limits | met | 60 SE pins of one scan enable net over 320 ps (384 ps) |
| Static IR drop | 3% per rail | VDD 2.20%, VSS 1.45% | VDD 3.004%, VSS 1.44% |
| Routing | M1 to M7 signals, M8 and M9 power | 0 router violations, 289,223 um, no DRC marker judged | 0, 290,730 um, no marker |
| Throughput | 32 cycles a vector, 33.2 MS/s a stream | 32 cycles, 33.2 MS/s (bench `workload`) | same |
| Latency, constant | at most 48 cycles | 38 cycles in every bench run | same |
| Size | about 50,000 cells | 49,687 cells at synthesis, TAPS = 8; 53,900 placed | 54,237 placed |
| Outline | 2:1, 54% starting utilization | fixed at RTL freeze (run 3): die 217.62 x 109.89 um (23,914.3 um2), core 215.46 x 107.73 um, 53.8% | same |
| Scan | 8 chains within 10% of the mean | - | 996 to 997 flops a chain, shift simulation passes through all eight |
| SLVT share | at most 28% of cells | - | 8.6% |
| Power, workload | not bounded | 78.9 mW | 79.0 mW |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF FAIL, 25 checks passed; electrical, slack and ir failed (with the present ECO run alone on its database: electrical passes, hold -2.9 ps, drop 3.003%) |

The project's own checks ran on run 8's final database (all pass, and each fails on its bad input); on run 7, ECO 2 they were not run. Records: `runs/r07_clean_signoff.rst`, `runs/r08_clean_signoff.rst`.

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

- Two clean runs of the same flow scripts at 8 threads gave different layouts (the database checksums differ from synthesis on; the cause is not found). Run 7's ECO then passed sign-off and run 8's did not.
- Run 8's scan enable net of 91 SE pins on one BUFx10 reached 384 ps of slew: the functional SDC holds `scan_en` at 0, so the ECO's slew repair skipped it. The ECO now releases the case for its slew repair, as the placement stages do; run alone on run 8's database it cleared the electrical check. A whole `make signoff` with that change has not been run.
- Hold at FF misses by 2.9 ps on one scan hop in run 8 (after the second ECO too): the capture register sits behind a far-register clock buffer, 59 ps after its launch register's clock, and the hop moved by 16 ps between the ECO's session (+13 ps) and sign-off. The ECO routes every wire again, clock nets included; keeping the clock nets' wires is the next change to try.
- Run 8's static drop on VDD was 3.003% in the rows between the lane 0 and lane 1 coefficient macros (run 7: 2.20%, at a coefficient macro). The grid over that channel has not been reworked.
- The ECO routes every net again from new guides (about 40 minutes), because routing only the changed nets among the old wires converged slowly and stopped on DRT-1231. The 13 ps hold margin costs 2,700 to 3,000 hold buffers.
- The clock tree step now buffers registers that its leaf nets leave far out (three groups a run); the tree builder still places such leaves.
- Clock latency is about 320 to 340 ps at SS because the gated and ungated branches are balanced to the latest one.
- An SRAM clock pin read 84 ps of slew at SS on run 6's extraction (the fading-state macro, whose clock buffer stands beside a leaf buffer about 40 um away). Sign-off's clock-pin figure is read at TT over 7,976 pins; whether macro clock pins are among them was not checked.
- The correlation unit places east among the lanes rather than in the north band that the floorplan plans for it.
- Nine mutants survive; each is argued in the verification record.
