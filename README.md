# Gordes-ULC

Gordes-ULC is the uplink combiner and weight prefetch scheduler of a
32-antenna massive-MIMO radio SoC. For each subcarrier and uplink layer it
sums sample times weight over 32 antennas, with weights that can change at
every PRB. One instance serves 91 PRBs of a 100 MHz carrier for up to four
layers. It is built as the flat ASAP7 hard macro `gordes_ulc` at 1.0 GHz, with
five MAC lanes, nine SRAM macros and about 52,000 cells.

![Final layout of run 13](runs/layout.png)

The picture is the final database of run 13, drawn by
`flow/scripts/final_image.py` (`make layout-image`): SRAMs, standard cells by
unit and lane, the clock tree, and signal wires by layer. Run 15's clock tree
and global-route reports equal run 12's (and so run 13's); its detailed route
differs in detail, and runs 20 and 22 carry run 15's route.

**Status.** Run 15 was one `make signoff` of commit cee4e39 from an empty
build folder, 3 h 10 min end to end: synthesis, placement, the clock trunk,
routing, the ECO stage, fill, GDS, the views, `signoff run --record` and the
own checks. It did not give SIGNOFF PASS: every own check passed, and every
sign-off check but `rebuilt`,
which found the committed hand-off models (written from run 13) one pin
capacitance off the rebuilt ones. The route differs from run 12's because the
netlist's generated names carry the checkout's path (see Open items). Commit
93cbf06 took run 15's views into `handoff/` and its figures into
`runs/signoff.csv`. Run 20 continued run 15's build folder at 93cbf06, where
make reran only the ECO stage (changed by content) and what follows it:
**SIGNOFF PASS**, 29 checks, with an empty pending list, and every own check
passed. Run 22 continued run 20's folder at 62937c5, whose ECO stage clears
the stored access points before an ECO route, and again reran only the ECO
stage and what follows it: **SIGNOFF PASS**, 29 checks, and every own check
passed.
The [clean sign-off record](runs/2026-12-25-clean-signoff.rst) has runs 15,
20 and 22.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 320 cycles a PRB, no lane stall | 320 cycles, 0 stall cycles | 15 and 20, bench |
| Core clock | 1.0 GHz at SS, both modes | setup +45.8 ps (func, SS), +415.7 ps (shift, SS) | 15 and 20, sign-off |
| Hold | met at every corner | +3.6 ps at FF, +16.2 ps at SS | 15 and 20, sign-off |
| Clock tree | own limits: 50 ps of the mean, 400 ps, SRAM lead 45 to 75 ps at FF | core_clk 299.4 to 369.3 ps at SS (39.1 ps from the mean), 183.5 to 232.1 ps at FF, SRAM leads 55.0 to 72.4 ps | 15, own clock report |
| Clock edges | 60 ps at TT (sign-off) | 30.9 ps | 15, sign-off |
| Outline | 2:1 at 53% starting utilization | die 250.02 x 125.01 um (31,255.0 um2), 52.90% at the floorplan | 15, sign-off goals and own floorplan check |
| Routing | 0 markers | 0 after six detailed-route iterations (1 h 59 min, 24.8 GB); 0 DRC markers outside the stock rules, on the 68 of 338 windows that the command draws | 15 route and sign-off |
| SLVT share | at most 32% of cells | 23.3% | 15, own check |
| IR drop | 3% per rail | 1.88% VDD, 1.70% VSS | 15, sign-off |
| Power | | 81.2 mW at TT on the workload (estimate, SRAMs from their Liberty) | 15, sign-off |
| Size | nearest 50,000 cells | 52,452 cells at synthesis, 55,985 placed | 15, sign-off |
| Verification | 90% lines and branches, 26/30 and 14/20 mutants | 99.5% lines, 98.6% branches, 29/30 and 20/20 | 15, sign-off |

The figures are in `runs/signoff.csv` (run 15, `--record`; runs 20 and 22
recorded the same values). The own checks of each run (scan flush, clock
report, SLVT share, lane slack, unclocked registers, floorplan rules,
four-state reset) are listed in the run record.

## Release

Release 1.0 was commit 0a5e28b (tag v1.0), signed off on run 13's database.
Release 1.1 is commit 20bea3b (tag v1.1), with the database of run 22
(routed by run 15's `make signoff` at cee4e39, then ECO onward at 62937c5,
whose flow scripts equal 20bea3b's). On it, `signoff run
signoff/gordes_ulc.toml --release -D flow=build/flow` gave **SIGNOFF PASS**:
30 checks passed, including `rebuilt` (the hand-off views against the
rebuilt ones) and `record` (`runs/signoff.csv` against the run), four had
nothing to judge (frozen, antenna, levels, faults), and no pending row is
open. A single `make signoff` of 20bea3b from an empty folder has not been
run; run 15's, of cee4e39, failed only `rebuilt`, for the reason under Open
items.

## Using it

You need the tools of the `chip` machine image on the path: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys,
OpenROAD, Verilator and Icarus Verilog. `rumur` (Debian package) is needed
only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command. Bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, then synthesis through placement, the floorplan and scan rules (`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, scan replacement, placement and chain stitching into `build/flow` |
| `make cts route eco finish` | Clock tree, routing, the timing ECO on the routed database (where it adds cells, every net is routed again from its guides; `ECO_KEEP_ROUTING=1` keeps the other nets' wiring and `ECO_HOLD_ROUTING=1` holds it as special wiring), fill and GDS |
| `make eco-check-bad-input` | The ECO stage's DRC check on a database with a short laid in, which must report it |
| `make views` | Hand-off views: GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC (see `doc/integration.rst`) |
| `make views-compare` | The Liberty models' arcs and clock insertion beside the block's own extracted timing |
| `make handoff` | Copies the LEF and the two Liberty models into `handoff/`, which the sign-off run holds to the rebuilt views |
| `make layout-image` | The picture above, from the final database |
| `make lanes6`, `make lanes7` | Bench of the six- and seven-lane variants (and synthesis of seven) |
| `make check-lanes` | The synthesis report holds as many MAC lanes as the top level's default |
| `tests/counter_wrap/counter_wrap.sh` | Unit bench of the event counters through bit 31 and saturation |
| `make signoff` | Everything from a clean build folder to GDS and the views, then `signoff run signoff/gordes_ulc.toml --record` and the project's own checks (hours) |
| `make own-checks` | Scan flush, clock report, SLVT share, lane slack, unclocked registers, floorplan rules, four-state reset simulation |
| `make model` | The two Murphi protocol models |
| `scripts/reset_xsim.sh` | Four-state reset simulation in Icarus |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, `gordes_ulc.v` at the top |
| `sim/` | Simulation models of the three SRAM macros |
| `tb/`, `tests/cases/` | Self-checking testbench and model-generated vectors |
| `model/` | Python reference model, vector generator, Murphi models |
| `constraints/` | Flow SDC and the sign-off SDCs of the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the Tcl stages after synthesis |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Specification, interface, micro-architecture, design review, test plan, models |
| `handoff/` | LEF and Liberty of the signed-off block, generated by `make views` and copied by `make handoff` |
| `runs/` | Run table and run records |

## Open items

- HEAD differs from release 1.1 in the flow only by a comment in
  `flow/scripts/eco.tcl`, corrected after run 21; make would rerun the ECO
  stage and what follows it on run 22's folder.
- The flow gives Yosys the RTL by absolute path, and the netlist's `src`
  attributes and generated net names carry it (for example
  `csa_carry$func$/work/.../rtl/ulc_mac_lane.v:334$...`). A checkout at
  another path therefore renames nets, and the route comes out different in
  detail: runs 12 and 15 had the same inputs by content and eight threads,
  and their first detailed-route iterations left 20,413 and 20,408 markers.
  So `handoff/` matches only a build from a checkout at the path of the run
  that wrote it, and a clean `make signoff` elsewhere fails `rebuilt` by a
  few pin capacitances, as run 15 did. Stripping the path from the netlist
  was not written or run.
- ECO with added cells: adding cells with a full reroute has not been shown to reach 0 markers.
  Runs 19 and 21 (131 hold buffers, all nets rerouted by the router)
  stopped in their third iteration with DRT-1231 on the D pin of an
  unchanged `u_output` flip-flop, like two earlier trials, whether the
  routing stage's stored access points were kept (19) or cleared (21, the
  stage since 62937c5). The cause was not found. Holding the unchanged wiring as special
  nets (`ECO_HOLD_ROUTING=1`) routed one buffer in 318 s to 0 router
  markers, but a DRC check against the routed database then found 29 new
  markers (25 corner spacing) that the router does not count against special
  wiring, and 131 hold buffers left 6 to 15 markers that no iteration
  removed. See the [ECO record](runs/2026-12-24-eco-held-routing.rst).
- The slew miss that the ECO stage fixes comes from the `scan_en` tree,
  which the flow times at 1 GHz with its SDC but sign-off holds constant. The
  route stage's repair judged that net on global-route parasitics under the
  limit. It was 5.5 ps over on the extracted wire.
- Hold at FF has 3.6 ps of margin after extraction (runs 15 and 20).
- The clock tree has 369.3 ps of insertion at SS on extracted wires against
  the specification's 400 ps, and the clock tree stage left 1,927 cells
  named as hold buffers (runs 12 and 15). A flat block of this size is
  commonly built with well under 300 ps and a few hundred hold buffers. The
  trunk takes about 190 ps of it in four BUFx16f stages, and the gated
  registers sit five tree levels and a clock gate below a tap. Fewer levels
  below the gates were not tried.
- The detailed route takes about 2 h and 25 GB at eight threads, so two
  routes do not fit in the machine's 47 GB at once.
- In `doc/integration.rst` the views-compare table comes from run 20's
  views, the committed models; the clock means, IR drop, power and scan
  chain figures there are run 13's, which runs 15 and 20 repeat in the
  sign-off figures that were compared (IR drop, power, clock edges) but
  whose clock means were not read again.
- Mutants: 29 of 30 and 20 of 20 caught. The survivor is bit 31 of the
  read-only event counters, which needs 2^31 events. The unit bench
  `tests/counter_wrap` reaches it through a simulator deposit. The top-level
  bench drives the block through its ports alone, as the sign-off command
  requires, and the mutants check simulates a flattened netlist in which the
  counter registers have no names, so a preload there fails both checks.
- Six lanes give 57,307 cells and 256 cycles a PRB, seven 63,660 cells and
  224 cycles a PRB. Both are simulated (`make lanes6`, `make lanes7`), and
  only five are implemented.
