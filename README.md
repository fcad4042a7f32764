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
unit and lane, the clock tree, and signal wires by layer.

**Status.** Run 13 gives **SIGNOFF PASS** at five lanes, with every check of
`signoff run signoff/gordes_ulc.toml` passed and every own check passed, and
`signoff/pending` is empty. Run 12 was the first `make signoff` from an empty
build folder (commit 501f546), through synthesis, placement, the clock trunk,
routing and the views. Its sign-off failed on seven pins of one scan-enable
net, 5.5 ps over the 320 ps slew limit at FF, and on the five pending rows
left from run 7, which no longer failed. Run 13 is run 12 continued at commit
ff76662, whose ECO stage makes the loads of that net RVT. Make kept run 12's
stages up to routing, whose inputs were unchanged by content, and reran the
ECO stage, fill, GDS, the views, the sign-off run and the own checks. A
single `make signoff` of that commit from an empty folder has not been run.
The [run record](runs/2026-12-24-five-lane-signoff.rst) has both runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 320 cycles a PRB, no lane stall | 320 cycles, 0 stall cycles | 13, bench |
| Core clock | 1.0 GHz at SS, both modes | setup +46.6 ps (func, SS), +415.7 ps (shift, SS) | 13, sign-off |
| Hold | met at every corner | +2.0 ps at FF, +16.0 ps at SS | 13, sign-off |
| Clock tree | own limits: 50 ps of the mean, 400 ps, SRAM lead 45 to 75 ps at FF | core_clk 299.4 to 369.3 ps at SS (38.9 ps from the mean), 183.5 to 232.0 ps at FF, SRAM leads 55.0 to 72.4 ps | 13, own clock report |
| Clock edges | 60 ps at TT (sign-off) | 30.9 ps | 13, sign-off |
| Outline | 2:1 at 53% starting utilization | die 250.02 x 125.01 um (31,255.0 um2), 52.90% at the floorplan | 13, sign-off goals |
| Routing | 0 markers | 0 after six detailed-route iterations (1 h 51 min, 25.1 GB); 0 DRC markers outside the stock rules, on the 68 of 338 windows that the command draws | 12 route, 13 sign-off |
| SLVT share | at most 32% of cells | 23.3% | 13, own check |
| IR drop | 3% per rail | 1.88% VDD, 1.70% VSS | 13, sign-off |
| Power | | 81.2 mW at TT on the workload (estimate, SRAMs from their Liberty) | 13, sign-off |
| Size | nearest 50,000 cells | 52,452 cells at synthesis, 55,985 placed | 13, sign-off |
| Verification | 90% lines and branches, 26/30 and 14/20 mutants | 99.5% lines, 98.6% branches, 29/30 and 20/20 | 13, sign-off |

The figures are in `runs/signoff.csv` (run 13, `--record`). Run 13's own
checks (scan flush, clock report, SLVT share, lane slack, unclocked registers,
floorplan rules, four-state reset) are listed in the run record.

## Release 1.0

Release 1.0 is commit 0a5e28b. On it, `signoff run signoff/gordes_ulc.toml
--release -D flow=build/flow` gave **SIGNOFF PASS** on run 13's database,
with 30 checks passed, the `rebuilt` check holding `handoff/` to the views,
and the `record` check holding `runs/signoff.csv` to the run. Four checks had
nothing to judge (frozen, antenna, levels, faults). No pending row is open.

The database is run 13's: routed by `make signoff` at 501f546 (run 12), then
ECO, fill, GDS and views at ff76662. The flow inputs of 0a5e28b equal those
of ff76662 by content, and `make -n finish views` on it rebuilt nothing.
A single `make signoff` of 0a5e28b from an empty folder has not been run.

## Using it

You need the tools of the `chip` machine image on the path: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys,
OpenROAD, Verilator and Icarus Verilog. `rumur` (Debian package) is needed
only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command. Bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, then synthesis through placement, the floorplan and scan rules (`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, scan replacement, placement and chain stitching into `build/flow` |
| `make cts route eco finish` | Clock tree, routing, the timing ECO on the routed database, fill and GDS |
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

- Run 13's sign-off rests on run 12's stages up to routing, built by
  `make signoff` at commit 501f546. The ECO stage, fill, GDS, views and
  sign-off ran at commit ff76662. No single `make signoff` of ff76662 or a
  later commit has been run from an empty folder, so the whole flow of the
  release commit has not been shown to reproduce run 13 in one pass. The
  stages before the ECO had the same inputs by content.
- The ECO stage fixed run 12's one slew miss by making 83 loads RVT, with
  no rerouting. Its buffer path (new cells, incremental global and detailed
  route) was tried on run 12's database twice and stopped both times in the
  first detailed-route iteration with DRT-1231 (no access point on the D pin
  of `u_output/gen_half[1].gen_layer[0].gen_entry[10].word[9]`), with
  519 markers at 70% of the pass. With that net rerouted too (run 14,
  `ECO_EXTRA_NETS=net31`), the error went away, but one buffer left 911
  markers after a 28-minute first iteration over the whole die, and the run
  was stopped in the second. A buffer ECO has not been shown to converge on
  a routed database.
- The slew miss came from the `scan_en` tree, which the flow times at
  1 GHz with its SDC but sign-off holds constant. The route stage's repair
  judged that net on global-route parasitics under the limit. It was 5.5 ps
  over on the extracted wire.
- Hold at FF has 2.0 ps of margin after extraction (run 13).
- The clock tree has 369.3 ps of insertion at SS on extracted wires against
  the specification's 400 ps, and the clock tree stage of run 12 left 1,927 cells named as hold
  buffers. A flat block of this size is commonly built with well
  under 300 ps and a few hundred hold buffers. The trunk takes about 190 ps
  of it in four BUFx16f stages, and the gated registers sit five tree
  levels and a clock gate below a tap. Fewer levels below the gates were
  not tried.
- The detailed route takes 1 h 51 min and 25 GB at eight threads, so two
  routes do not fit in the machine's 47 GB at once.
- Mutants: 29 of 30 and 20 of 20 caught. The survivor is bit 31 of the
  read-only event counters. The unit bench `tests/counter_wrap` reaches it
  through a simulator deposit, which the top-level bench may not use.
- Six lanes give 57,307 cells and 256 cycles a PRB, seven 63,660 cells and
  224 cycles a PRB. Both are simulated (`make lanes6`, `make lanes7`), and
  only five are implemented.
