# Hinge-MCE fading-channel slice

`hinge_slice` is one 4x4 spatially correlated fading-channel slice for the emulator chip of a massive-MIMO tester. It maps four 12-bit complex user streams onto four 16-bit complex antenna streams through eight delay taps per antenna pair. Each tap's coefficients are the Kronecker product of receive and transmit root matrices with a Doppler-filtered fading matrix, refreshed every 2,048 cycles. The block is hardened flat on ASAP7 at 1.0625 GHz (941 ps), with two 256x128, three 256x64 and four 64x64 SRAM macros. Sixteen slices share a daisy-chained configuration ring.

![Placed layout](runs/layout.png)

The picture shows the final database of run 29 (release 1.5): delay-line macros at the west edge, roots and fading macros in the north band, coefficient macros beside the four lanes, the fixed lane register columns in red, and the correlation unit (orange) south of the fading generator and east of the lanes.

**Status: release 1.5, signed off on run 29's final database; the `clk` spread target is open, and no clean `make signoff` of the landing commit has run.** Release 1.5 keeps release 1.4's RTL, constraints and clock tree. It writes the Liberty views with each cell's conditional delays kept, where release 1.4's FF views read the setup of a falling `s_axis_tvalid` 3.59 ps better than flat timing, and its DRC stage routes again the nets of pins that lose their access points. Run 29 is one `make signoff` of commit c79ac3b from a clean checkout with an empty home folder, at 8 threads. It stopped in the DRC stage on two such pins (DRT-1231); the stage was mended (commit cc57d1f) and run 29 was taken on from that stage with it. Its sign-off gave SIGNOFF PASS with 28 checks passed, the record among them. The hand-off views passed all 11 of their check steps, with a worst gap of 0.00 ps between each Liberty view and flat timing, and the project's own checks passed; each of the two sets found all of its bad inputs. The release run (`signoff run signoff/hinge_slice.toml --release`) from the project's checkout at commit cc57d1f, with `-D flow=` set to run 29's flow folder, gave SIGNOFF PASS with 29 checks passed, the lock and the record among them. The tree spreads 63.8 ps at SS in run 29, and 61.7 ps at best (run 26), over the 60 ps aimed at (open items). The landing commit differs from cc57d1f only in documents, records, `signoff/pending` and the layout picture.

Release 1.4 is run 26's final database, from `make signoff` of commit 4507797. Release 1.3 is rebuilt exactly by `make eco-hold` of commit 09f9207 (run 24), release 1.2 by commit 5038794, and release 1.1 by commit d31f19f.

## Targets and results

Run 26 is one `make signoff` of commit 4507797 from a clean checkout at 8 threads (release 1.4). Run 29 is one `make signoff` of commit c79ac3b from a clean checkout at 8 threads, taken on from the DRC stage with commit cc57d1f (release 1.5). `runs/signoff.csv` holds sign-off's figures of run 26, against which run 29's record check passed. The rows marked "release 1.2" hold that release's own targets.

| Target | Specification | Run 26 (release 1.4) | Run 29 (release 1.5) |
|---|---|---|---|
| Clock `clk`, SS 0.63 V 100 C with 5% OCV | 941 ps | setup WNS +99.3 ps, TNS 0 | +100.0 ps, TNS 0 |
| Hold, every corner, both modes | met, with 6 ps kept for a chip top's flat timing (section 6.5) | +9.85 ps worst (FF), both modes | +9.56 ps worst (FF, a hop into a refresh controller register), both modes |
| `m_axis_tvalid` during reset | low at every clk edge that samples `rst_n` low | low (bench run `reset_valid`) | same |
| Hand-off constraints | every port's budget as signed off | every port's setup and hold slack alike in every mode and corner | same (largest difference 0.0005 ps) |
| Liberty views | not bounded; the views check allows 3 ps from flat timing of the routed netlist | 3.59 ps optimistic at FF on the setup of a falling `s_axis_tvalid` | 0.00 ps at SS and FF, every arc |
| Clock pin slew at TT | at most 60 ps | 34.0 ps | 35.9 ps |
| Port registers near the mean clock arrival | 5% of the period (47 ps) | 16.5 ps | 18.1 ps |
| `clk` late arrival at SS, register and SRAM pins (release 1.2: mean at most 250 ps, max minus min at most 60 ps) | not bounded | 245.4 ps mean; 61.7 ps max minus min (59.5 ps over the register pins) | 245.3 ps mean; 63.8 ps max minus min (57.8 ps over the register pins), over the 60 ps aimed at |
| SRAM clock pin slew at SS (release 1.2: at most 60 ps) | Liberty's 227 ps | at most 46.5 ps | at most 46.4 ps (even fading-state macro), 45.0 ps on the lane 0 coefficient macro |
| Clock network power, workload, TT | not bounded | 3.877 mW of 78.5 mW | 3.877 mW of 78.5 mW |
| Electrical (slew, capacitance, fanout) | Liberty's limits | met | met |
| Static IR drop | 3% per rail | VDD 2.20%, VSS 1.68% | same |
| Routing | M1 to M7 signals, M8 and M9 power | 0 router violations, 0 DRC markers in the judged rules (the deck samples 49 of 242 windows), 301,872 um | 0, 0, 301,841 um |
| Throughput | 32 cycles a vector, 33.2 MS/s a stream | 32 cycles, 33.2 MS/s (bench `workload`) | same |
| Latency, constant | at most 48 cycles | 38 cycles in every bench run | same |
| Size | about 50,000 cells | 49,730 cells at synthesis, TAPS = 8; 49,570 placed, 7,358 um2 | 49,730 at synthesis; 49,556 placed, 7,357 um2 |
| Outline | 2:1, 54% starting utilization | die 217.62 x 109.89 um (23,914.3 um2), core 215.46 x 107.73 um, 53.8%, fixed at RTL freeze | same |
| Scan | 8 chains within 10% of the mean | 996 to 997 flops a chain, shift simulation passes through all eight | same |
| SLVT share | at most 28% of cells | 9.9% | 9.9% |
| Power, workload | not bounded | 78.5 mW | 78.5 mW |
| Coverage | sign-off's bars | 591 of 591 lines, 199 of 199 branches (twelve bench runs) | same |
| Sign-off (`signoff run`) | SIGNOFF PASS | `make signoff`: 27 passed, record failed (excepted endpoints 228 against 232); **SIGNOFF PASS** with the record written; release run: 29 checks passed | `make signoff`: **SIGNOFF PASS**, 28 checks, the record among them; release run: **SIGNOFF PASS**, 29 checks passed |

The hold repair adds 3,810 buffers in run 29 (609 at the tree step, 157 at global route, 3,039 and 1 in the ECO, 4 in the last hold stage) against 3,823 in release 1.4. The project's own check of the reserve (`make hold-reserve`) reads +9.56 ps at FF in the functional mode and +13.77 ps in shift.

Records: `runs/r27_release_1_5.rst` for release 1.5 (runs 27 to 29: the Liberty views' conditional delays, the third tree layout, the DRC stage) and its release run, `runs/r25_release_1_4.rst` for release 1.4 (runs 25 and 26, and the tree step's trials), `runs/r21_release_1_3.rst` for release 1.3 (runs 21 to 23), `runs/r19_release_1_2.rst` for release 1.2 (run 17) and the SRAM leaf rule (runs 18 to 20), `runs/r15_structured_tree.rst` for the structured tree and run 15, `runs/r14_clean_signoff.rst` for release 1.1, `runs/r13_clean_signoff_hold.rst` for runs 13 and 13b, `runs/r11_clean_signoff_release.rst` for release 1.0 and the hold stage's first trial (run 12), `runs/r09_repeatable_signoff.rst` for the repeatable flow; every run in `runs/runs.rst`.

## Release 1.5

Release 1.5 is run 29's final database. `make views` builds these views from it into `build/views` (none is committed):

| View | Content |
|---|---|
| `hinge_slice.gds` | the routed layout, with the SRAM macros as empty cells |
| `hinge_slice.lef` | abstract: outline, every port on its side and layer, M1 to M8 obstructed, VDD and VSS pins on the M9 straps |
| `hinge_slice.v`, `hinge_slice.pg.v` | routed netlist, and the same with supply pins for a top's LVS |
| `hinge_slice_SS.spef`, `_TT`, `_FF` | sign-off's extraction |
| `hinge_slice_SS.lib`, `hinge_slice_FF.lib` | timing models, each corner written in a session of its own, from constraints without driving cells; the clock-to-output is the late one, and the arc from `rst_n` to `m_axis_tvalid` is combinational |
| `hinge_slice_SS_min.lib`, `hinge_slice_FF_min.lib` | the same models with the outputs' clock-to-output and the arc from `rst_n` from the early delays, for a top's hold analysis |
| `hinge_slice_func_*.sdc`, `hinge_slice_shift_*.sdc` | constraints for a top without sign-off's tools, port delays as numbers from the built tree, at SS, TT and FF |

`make views-check` compares the LEF with the database, each Liberty view with flat timing of the routed netlist port by port (against a 3 ps bound), and reads each hand-off SDC alone with the netlist, comparing every port's slack with the project's constraints. `make views-check-bad` runs five of them on bad inputs. In run 29 all 11 steps passed, every Liberty view within 0.00 ps of flat timing and every hand-off SDC within 0.0005 ps of the project's constraints, and 0 of the 5 bad inputs were missed. The integration datasheet is `doc/integration.rst`. A top that moves from release 1.4 keeps its clock balance (the mean arrival of `clk` is 226.1 ps at SS against 226.2 ps), the pin positions and the port budgets, and takes the new views.

Not run for the release: no top has placed the slice, so the keep-out at its outline, flat timing across a top and the top's grid are not measured. The SRAM macros have typical timing only, so every figure that rests on them is an estimate.

Release 1.4 was run 26's final database (record `runs/r25_release_1_4.rst`), release 1.3 run 23's (record `runs/r21_release_1_3.rst`), release 1.2 run 17's from commit 5038794 (record `runs/r19_release_1_2.rst`), release 1.1 run 14's from commit d31f19f (record `runs/r14_clean_signoff.rst`), and release 1.0 run 11's from commit d8fb884 (record `runs/r11_clean_signoff_release.rst`).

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
| `make eco-drc-stage` | the DRC stage alone on the last hold stage's database: pin access vias beside the DC clock gates' own V1 cuts routed again, with the nets of any pins that lose their access points on the way (up to three attempts), then the final report and GDS |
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

- No clean `make signoff` of the landing commit has run. Run 29 is `make signoff` of commit c79ac3b from a clean checkout, which stopped in the DRC stage on two scan enable pins without access points (DRT-1231), and was taken on from that stage with commit cc57d1f, whose DRC stage routes those pins' nets again. The stages before it are the same in both commits. The landing commit differs from cc57d1f only in documents, records, `signoff/pending` and the layout picture.
- The `clk` tree spreads 63.8 ps from its earliest to its latest pin at SS in run 29 and 61.7 ps in run 26, the best of three layouts, over the 60 ps that release 1.2 aimed at; its mean, 245.3 ps, is under the 250 ps aimed at. The register pins alone span 57.8 ps. The latest pin is the odd delay-line SRAM's, behind its BUFx24 leaf; the earliest are light branches at the weakest sizes. The three layouts (runs 25, 26 and 27, records `runs/r25_release_1_4.rst` and `runs/r27_release_1_5.rst`) sized the tree cells for equal arrival, then set the level 2 buffers at six children, then let BUFx16f SRAM leaves join the sizing, which left the lane 0 coefficient macro's pins 13.7 ps later with 78.6 ps of slew. The row stays in `signoff/pending`.
- The ECO reads its extraction once with both corners loaded, so its hold view at FF reads up to 6 ps better than sign-off. The last hold stage reads it for each corner and sets the final hold.
- The project's hold check reads +13.77 ps in the shift mode where sign-off reads +9.56 ps, at the functional D-pin hop that both modes share in sign-off; the difference is not traced. Both are above the reserve.
- Sign-off's placement check does not judge placement status. The project's final floorplan check does (macro_orientation), and it found the unlocked macros of run 13.
- The DRC deck samples 49 of 242 windows. The DRC stage looks for its one known pattern over the whole die (in run 29 it found one net, as in run 26).
- Eight mutants survive in the release run's draw (27 of 30 caught, 15 of 20 in control logic, the same draw as release 1.0's); each is argued in the verification record.
