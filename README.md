# Hinge-MCE fading-channel slice

`hinge_slice` is one 4x4 spatially correlated fading-channel slice for the emulator chip of a massive-MIMO tester. It maps four 12-bit complex user streams onto four 16-bit complex antenna streams through eight delay taps per antenna pair. Each tap's coefficients are the Kronecker product of receive and transmit root matrices with a Doppler-filtered fading matrix, refreshed every 2,048 cycles. The block is hardened flat on ASAP7 at 1.0625 GHz (941 ps), with two 256x128, three 256x64 and four 64x64 SRAM macros. Sixteen slices share a daisy-chained configuration ring.

![Placed layout](runs/layout.png)

The picture shows global placement at `TAPS = 8` (run 2): delay-line macros at the west edge, roots and fading macros in the north band, coefficient macros beside the four lanes, and the fixed lane register columns in red.

**Status: not signed off. RTL frozen** at commit 7b6261e with the outline below; an RTL change now needs a reason from a report, a review or a failing test. The design has been placed, given its clock tree and routed without overflow or router violation. Setup at SS is met at global placement (+79.5 ps) and after the tree (+18.9 ps). Post-route timing, GDS and a whole sign-off run are not done yet.

## Targets and results

The figures are from commit 7b6261e (RTL) and the runs named. "Open" means not yet measured or not yet met.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, SS 0.63 V 100 C with 5% OCV | 941 ps | WNS +79.5 ps, TNS 0 at global placement | run 2 |
| Hold at FF | met | repaired at the tree and global route (4,458 buffers); not yet measured by sign-off | run 3 |
| Throughput | 32 cycles a vector, 33.2 MS/s a stream | 32 cycles, 33.2 MS/s | bench `workload` |
| Latency, constant | at most 48 cycles | 38 cycles in every run | bench |
| Size | about 50,000 cells | 49,696 cells at synthesis, TAPS = 8 | run 2 |
| Outline | 2:1, 54% starting utilization | fixed at RTL freeze: die 217.62 x 109.89 um (23,914.3 um2), core 215.46 x 107.73 um, 53.8% | run 3 |
| Scan | 8 chains within 10% of the mean | 996 to 997 flops a chain | run 2 |
| SLVT share | at most 28% of cells | 7.4% after placement | run 1 |
| Static IR drop | 3% per rail | open | |
| Routing | M1 to M7 signals, M8 and M9 power | global route: no overflow, 16.9% used; detailed route with no router violation, 288,625 um of wire | run 3 |
| Sign-off (`signoff run`) | SIGNOFF PASS | bench, coverage, mutants, early constraints pass | CI |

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

- Post-route timing, GDS and a whole sign-off run (`make signoff`) have not been done, so port skew, slew, IR drop, DRC and LVS are unmeasured.
- Clock tree: one 70 um level of the ungated register tree gives 115 ps of slew at its leaf buffers' inputs at SS, and the latency is about 413 ps.
- The correlation unit places east among the lanes rather than in the north band that the floorplan plans for it.
- The project's own checks (scan shift simulation through all eight chains, SLVT share, utilization, pin sides, macro orientation, lane registers on their sites, lane placement rebuilt from a fresh netlist) are in place and passed on run 1's clock-tree database, except the rebuild, which moves with the outline until RTL freeze. They have not run on a routed database.
- Nine mutants survive; each is argued in the verification record.
