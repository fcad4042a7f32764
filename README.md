# Gordes-ULC

Gordes-ULC is the uplink combiner and weight prefetch scheduler of a
32-antenna massive-MIMO radio SoC. For each subcarrier and uplink layer it
sums sample times weight over 32 antennas, with weights that can change at
every PRB. One instance serves 91 PRBs of a 100 MHz carrier for up to four
layers. It is built as the flat ASAP7 hard macro `gordes_ulc` at 1.0 GHz, with
five MAC lanes, nine SRAM macros and about 52,000 cells.

![Final layout of run 7](runs/layout.png)

The picture is the final database of run 7, the last run routed to GDS
(six lanes, commit 7224ee6), drawn by `flow/scripts/final_image.py`: SRAMs,
standard cells by unit and lane, the clock tree, and signal wires by layer.
The five-lane design has not been routed to GDS yet.

**Status.** The block is **not signed off**. The RTL was frozen again at five
lanes when the specification's limit `bench_prb_cycles` moved to 320 cycles a
PRB, and the outline was fixed at 250.02 x 125.01 um (31,255.0 um2). The
five-lane design has been through placement, the new clock tree (an own
trunk to eight region taps, run 11) and global routing. Run 7 (six lanes,
commit 7224ee6) is the last complete `signoff run`, with **SIGNOFF OPEN**: 24
checks passed and four pending (hold on four scan links at -1.8 ps, clock edges
at TT, two M4 spacing markers between abutting SRAMs, and the register pairing
of the `rtl` check). `make signoff` has not been run end to end from a clean
checkout. The open rows are in `signoff/pending` and under Open items below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained rate | at most 320 cycles a PRB | see the bench figures in `runs/README.rst` | five lanes, `signoff run --only bench` |
| Core clock | 1.0 GHz at SS | setup +2.8 ps at SS on global routes after repair | run 11 (five lanes), global route |
| Hold | met at FF | +14.2 ps at FF on global routes, 530 hold buffers there | run 11, global route |
| Clock tree | own limits: 50 ps of the mean, 400 ps, SRAM lead 45 to 75 ps, 45 ps edges at TT | 333.8 to 399.1 ps at SS (mean 360.3), SRAM leads 54.7 to 69.3 ps, edges 44.3 ps at TT | run 11, clock tree stage on global routes |
| Outline | 2:1 at 53% starting utilization | die 250.02 x 125.01 um (31,255.0 um2), 52.91% at the floorplan | run 9, floorplan |
| Global route | no overflow | 0 | run 11 |
| Setup, extracted | 1.0 GHz at SS | +45.8 ps in both modes | run 7 (six lanes), sign-off |
| Hold, extracted | met at FF | -1.8 ps on 4 scan links after the ECO | run 7 (six lanes), sign-off |
| SLVT share | at most 32% of cells | 23.4% at the clock tree stage; 23.7% final in run 7 | run 11; run 7 |
| IR drop | 3% per rail | 1.79% VDD, 1.67% VSS | run 7 (six lanes), sign-off |
| DRC, LVS | clean | 0 DRC markers outside the stock rules, LVS clean; 2 router markers | run 7 (six lanes), sign-off |
| Power | | 85.1 mW at TT on the workload | run 7 (six lanes), sign-off (estimate) |

Run 7's figures are recorded in `runs/signoff.csv` and
[its run record](runs/2026-12-24-first-signoff.rst); runs 9 to 11 are in
[runs](runs/README.rst) and [the clock trunk record](runs/2026-12-24-clock-trunk.rst).
Runs 9 to 11 used the scripts of commit c84b066, but were synthesized before
the state encoding change of 7605cf7.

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
| `runs/` | Run table and run records |

## Open items

- Sign-off: the block is not signed off. The rows of `signoff/pending` still
  describe run 7 (six lanes), because no five-lane run has been extracted. A
  clean `make signoff` has not been run end to end.
- The five-lane run 11 (placement, the new clock tree, global routing) was
  stopped in its third detailed-route iteration, when this session ended. Its
  iterations left 19,831 markers (26 minutes at 8 threads, 22.4 GB peak) and
  3,438 (36 minutes, 24.0 GB peak); run 7's first iteration left 21,403. Run
  7's first-iteration markers were never written to a report, so where they
  lay could not be read; by its fifth iteration 5 were left (2 at the abutting
  sample banks, 2 against a VSS rail, 1 short). The routing stage now writes a
  marker report after every iteration.
- The clock tree meets its own limits on global routes, but with under 1 ps
  of room on the 400 ps insertion limit, and 306 delay buffers hold the free
  registers of each region back to the gated ones.
- Synthesis now keeps state machines in their RTL encoding
  (`flow/scripts/synth_state_encoding.tcl`), which brings the `rtl` check to
  0 differing registers on a five-lane placed database. Runs 9 to 11 were
  synthesized before that change.
- The ECO stage can now add hold buffers and reroutes every net whose wires
  lie under or beside a new cell ([record](runs/2026-12-24-eco-buffers.rst)).
  It has not been run to a routed result.
- Mutants: 29 of 30 and 20 of 20 caught at five lanes. The survivor is bit 31
  of the read-only event counters; the unit bench `tests/counter_wrap` reaches
  it through a simulator deposit, but the mutants check runs only the
  top-level bench. A core reset while an AHB bridge request is pending is not
  reached by any run.
- Six lanes give 57,307 cells and 256 cycles a PRB, seven 63,660 cells and
  224 cycles a PRB; both are simulated (`make lanes6`, `make lanes7`), only
  five are implemented.
