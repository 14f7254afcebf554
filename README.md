# Hinge-MCE fading-channel slice

`hinge_slice` is one 4x4 spatially correlated fading-channel slice for the emulator chip of a massive-MIMO tester. It maps four 12-bit complex user streams onto four 16-bit complex antenna streams through eight delay taps per antenna pair. Each tap's coefficients are the Kronecker product of receive and transmit root matrices with a Doppler-filtered fading matrix, refreshed every 2,048 cycles. The block is hardened flat on ASAP7 at 1.0625 GHz (941 ps), with two 256x128, three 256x64 and four 64x64 SRAM macros. Sixteen slices share a daisy-chained configuration ring.

![Placed layout](runs/layout.png)

The picture shows the final database of run 23 (release 1.3): delay-line macros at the west edge, roots and fading macros in the north band, coefficient macros beside the four lanes, the fixed lane register columns in red, and the correlation unit (orange) south of the fading generator and east of the lanes.

**Status: signed off, release 1.3.** Release 1.3 drives `m_axis_tvalid` low while `rst_n` is low, as AXI4-Stream asks of TVALID during reset (specification section 6.4), and keeps 6 ps of hold at FF for a chip top's flat timing (section 6.5). Its final database is that of run 23. Run 21 was one `make signoff` of commit 234f9e9 from a clean checkout; runs 22 and 23 restarted from its ECO database with the last hold stage reading the extraction for each corner and a new scripted DRC stage, the only flow steps that differ from 234f9e9's. Sign-off of run 23's final database (`signoff run --record`) gave SIGNOFF PASS with 27 checks passed, and the release run (`signoff run signoff/hinge_slice.toml --release`) gave SIGNOFF PASS with 29 checks passed, the lock and the record among them, from commit 5f997f5 and again with `signoff/pending` as committed in 102a329. The hand-off views failed 6 of their 11 check steps, all on one path (open items), and the project's seven checks passed. Run 24, `make eco-hold` of commit 09f9207 on a fresh clone with an empty home folder, rebuilt every database byte-equal to runs 21 to 23: synthesis, placement, tree, routing and ECO to run 21's, the last hold stage to run 22's, and the final database after the DRC stage (7c343bf0). Its sign-off was not run.

Release 1.2 is rebuilt exactly by commit 5038794, and release 1.1 by commit d31f19f.

## Targets and results

Run 17 is one `make signoff` of commit 5038794 from a clean checkout (release 1.2). Run 23 is run 21's flow of commit 234f9e9 to the ECO, then the last hold stage of commit 1fa9b7a and the DRC stage of commit 8b51244, each restarted from the stage that changed, at 8 threads. `runs/signoff.csv` holds sign-off's figures of run 23. The rows marked "release 1.2" hold that release's own targets.

| Target | Specification | Run 17 (release 1.2) | Run 23 (release 1.3) |
|---|---|---|---|
| Clock `clk`, SS 0.63 V 100 C with 5% OCV | 941 ps | setup WNS +53.0 ps, TNS 0 | +103.5 ps, TNS 0 |
| Hold, every corner, both modes | met, with 6 ps kept for a chip top's flat timing (section 6.5) | +5.7 ps worst (FF, a scan hop) | +8.56 ps worst (FF, a hop into the fading generator's coefficient register), both modes |
| `m_axis_tvalid` during reset | low at every clk edge that samples `rst_n` low | high at up to three such edges | low (bench run `reset_valid`) |
| Clock pin slew at TT | at most 60 ps | 33.4 ps | 37.4 ps |
| Port registers near the mean clock arrival | 5% of the period (47 ps) | 19.7 ps | 22.8 ps |
| `clk` late arrival at SS, register and SRAM pins (release 1.2: mean at most 250 ps, max minus min at most 60 ps) | not bounded | 248.9 ps mean, 56.5 ps max minus min | 232.2 ps mean; 65.8 ps max minus min, over the 60 ps aimed at |
| SRAM clock pin slew at SS (release 1.2: at most 60 ps) | Liberty's 227 ps | 80.3 ps on the lane 0 coefficient macro | at most 48.9 ps (even fading-state macro), 46.0 ps on the lane 0 coefficient macro |
| Clock network power, workload, TT | not bounded | 4.275 mW of 78.9 mW | 4.321 mW of 78.9 mW |
| Electrical (slew, capacitance, fanout) | Liberty's limits | met | met |
| Static IR drop | 3% per rail | VDD 2.20%, VSS 1.71% | VDD 2.20%, VSS 1.58% |
| Routing | M1 to M7 signals, M8 and M9 power | 0 router violations, 0 DRC markers in the judged rules (the deck samples 49 of 242 windows), 304,028 um | 0, 0, 303,751 um |
| Throughput | 32 cycles a vector, 33.2 MS/s a stream | 32 cycles, 33.2 MS/s (bench `workload`) | same |
| Latency, constant | at most 48 cycles | 38 cycles in every bench run | 38 cycles in every bench run |
| Size | about 50,000 cells | 49,687 cells at synthesis, TAPS = 8; 47,650 placed, 7,246 um2 | 49,730 at synthesis; 49,306 placed, 7,353 um2 |
| Outline | 2:1, 54% starting utilization | die 217.62 x 109.89 um (23,914.3 um2), core 215.46 x 107.73 um, 53.8%, fixed at RTL freeze | same |
| Scan | 8 chains within 10% of the mean | 996 to 997 flops a chain, shift simulation passes through all eight | same lengths, shift simulation passes |
| SLVT share | at most 28% of cells | 10.8% | 9.9% |
| Power, workload | not bounded | 78.9 mW | 78.9 mW |
| Coverage | sign-off's bars | 591 of 591 lines, 199 of 199 branches (eleven bench runs) | 591 of 591, 199 of 199 (twelve bench runs) |
| Sign-off (`signoff run`) | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; release run: 29 checks passed | **SIGNOFF PASS**, 27 checks and the record written; release run: 29 checks passed |

The hold repair now adds 3,562 buffers (207 at the tree step, 1,033 at global route, 2,267 and 33 in the ECO, 22 in the last hold stage) against 1,929 in release 1.2, for 1.5% more cell area. The project's own check of the reserve (`make hold-reserve`) reads +8.56 ps at FF in the functional mode and +11.46 ps in shift.

Records: `runs/r21_release_1_3.rst` for release 1.3 (runs 21 to 23) and its release run, `runs/r19_release_1_2.rst` for release 1.2 (run 17) and the SRAM leaf rule (runs 18 to 20), `runs/r15_structured_tree.rst` for the structured tree and run 15, `runs/r14_clean_signoff.rst` for release 1.1, `runs/r13_clean_signoff_hold.rst` for runs 13 and 13b, `runs/r11_clean_signoff_release.rst` for release 1.0 and the hold stage's first trial (run 12), `runs/r09_repeatable_signoff.rst` for the repeatable flow; every run in `runs/runs.rst`.

## Release 1.3

Release 1.3 is run 23's final database. `make views` builds these views from it into `build/views` (none is committed):

| View | Content |
|---|---|
| `hinge_slice.gds` | the routed layout, with the SRAM macros as empty cells |
| `hinge_slice.lef` | abstract: outline, every port on its side and layer, M1 to M8 obstructed, VDD and VSS pins on the M9 straps |
| `hinge_slice.v`, `hinge_slice.pg.v` | routed netlist, and the same with supply pins for a top's LVS |
| `hinge_slice_SS.spef`, `_TT`, `_FF` | sign-off's extraction |
| `hinge_slice_SS.lib`, `hinge_slice_FF.lib` | timing models, each corner written in a session of its own, from constraints without driving cells; the clock-to-output is the late one, and the arc from `rst_n` to `m_axis_tvalid` is combinational |
| `hinge_slice_SS_min.lib`, `hinge_slice_FF_min.lib` | the same models with the outputs' clock-to-output from the early delays, for a top's hold analysis |
| `hinge_slice_func_*.sdc`, `hinge_slice_shift_*.sdc` | constraints for a top without sign-off's tools, port delays as numbers from the built tree, at SS, TT and FF |

`make views-check` compares the LEF with the database, each Liberty view with flat timing of the routed netlist port by port (within 2.22 ps in run 23, against a 3 ps bound), and reads each hand-off SDC alone with the netlist. `make views-check-bad` runs four of them on bad inputs. In run 23 the LEF and the four Liberty views passed, the six hand-off SDC steps failed on the path from `rst_n` to `m_axis_tvalid` (open items), and 0 of the 4 bad inputs were missed. The integration datasheet is `doc/integration.rst`. A top that moves from release 1.2 takes the new clock arrival of `clk` (213.8 ps at SS against 229.7 ps), the new pin positions and the new arc from the views.

Not run for the release: no top has placed the slice, so the keep-out at its outline, flat timing across a top and the top's grid are not measured. The SRAM macros have typical timing only, so every figure that rests on them is an estimate.

Release 1.2 was run 17's final database from commit 5038794 (record `runs/r19_release_1_2.rst`), release 1.1 run 14's from commit d31f19f (record `runs/r14_clean_signoff.rst`), and release 1.0 run 11's from commit d8fb884 (record `runs/r11_clean_signoff_release.rst`).

## Building

The project needs the machine's tools in place: the `signoff` command, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, Python 3.11 with NumPy, and `jq`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's bench, coverage and mutants, unit tests, the four-state reset run, the flow through global placement with its checks, and the early sign-off |
| `make bench` | the twelve bench runs on the RTL |
| `make cases` | the bench's expected vectors from the reference model |
| `make place` | synthesis, floorplan and global placement, always at 8 threads, the count at which runs repeat |
| `make cts`, `make route`, `make final` | the later flow stages |
| `make picture` | `runs/layout.png` from the latest database |
| `make views` | the hand-off views from the final database and sign-off's parasitics into `build/views` |
| `make signoff` | the flow to GDS, its timing ECO, the last hold stage and the DRC stage, the whole sign-off run, the hand-off views with their checks, then the project's own checks, each also on its bad input; `CLOCK_TREE=builder` builds release 1.1's tree of `clk` in place of the structured one |
| `make eco`, `make eco-hold` | the flow up to the timing ECO, or up to the last hold stage and the DRC stage after it, whose database is the final one |
| `make eco-drc-stage` | the DRC stage alone on the last hold stage's database: pin access vias beside the DC clock gates' own V1 cuts routed again, then the final report and GDS |
| `make signoff-stage` | the part of `make signoff` after the flow, on the final database as it stands |

`make project-checks` runs the project's own checks on the final database: the four-state reset run, the scan shift simulation through all eight chains, the SLVT share, hold at FF in both modes against the 6 ps reserve (own timing with sign-off's FF extraction), utilization, pin sides and macro orientation, the lane registers on their sites, and the lane placement rebuilt from a fresh netlist. `make project-checks-bad` runs each of them on a copy with a known fault, which it must find. The SDC sets no slew limit on clock paths, so there is no own clock-slew check; the sign-off command judges clock-pin slew.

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

- The hand-off constraints time the path from `rst_n` to `m_axis_tvalid` with 231 ps more slack at SS than the project's constraints, so the six hand-off SDC check steps fail (`views_sdc_*_port_budgets`, run 23). The reset bound is a `set_max_delay -ignore_clock_latency`, which also drops the clock arrival of the output budget's reference register; plain port delays cannot express that. Sign-off's figure (+232.5 ps at SS) is the binding one. Timing that path as a plain clk path in the project's constraints is the next step, and needs a new layout run, since placement is timing-driven.
- The `clk` tree of release 1.3 spreads 65.8 ps from its earliest to its latest register pin at SS (run 23), over the 60 ps that release 1.2 aimed at; its mean, 232.2 ps, is under the 250 ps aimed at. The latest pins hang below `clkdist1_5`, `clkdist2_12` and `clkgate_14`; the earliest below `clkdist2_9`. No attempt has been made in this release.
- The ECO reads its extraction once with both corners loaded, so its hold view at FF reads up to 6 ps better than sign-off. The last hold stage reads it for each corner and sets the final hold.
- The project's hold check reads +11.46 ps in the shift mode where sign-off reads +8.56 ps, at the functional D-pin hop that both modes share in sign-off; the difference is not traced. Both are above the reserve.
- Run 23 restarted twice from the stage that changed, on run 21's databases. Run 24 rebuilt the flow from a clean checkout of 09f9207 to the final database (see status), but its sign-off, views and project checks were not run.
- Sign-off's placement check does not judge placement status. The project's final floorplan check does (macro_orientation), and it found the unlocked macros of run 13.
- The DRC deck samples 49 of 242 windows. The DRC stage looks for its one known pattern over the whole die (it found three nets, two outside the sampled windows).
- Eight mutants survive in the release run's draw (27 of 30 caught, 15 of 20 in control logic, the same draw as release 1.0's); each is argued in the verification record.
