# Gordes-ULC

Gordes-ULC is the uplink combiner and weight prefetch scheduler of a
32-antenna massive-MIMO radio SoC. For each subcarrier and uplink layer it
sums sample times weight over 32 antennas, with weights that can change at
every PRB. One instance serves 91 PRBs of a 100 MHz carrier for up to four
layers. It is built as the flat ASAP7 hard macro `gordes_ulc` at 1.0 GHz, with
six MAC lanes, nine SRAM macros and about 57,000 cells.

![Routed layout](runs/route.png)

The picture shows the routed layers M2 to M7 of run 7 in
[runs](runs/README.rst): sample banks in the west, weight banks in the
north-east, the descriptor queue in the south-middle.

**Status.** The RTL is frozen at six lanes. The design is routed to GDS and
has been through a complete `signoff run`, which gives **SIGNOFF OPEN**: 24
checks pass, among them DRC, LVS, IR drop, equivalence, crossings, gate-level
simulation and setup at every corner, and four miss, each listed in
`signoff/pending`. It is **not signed off**. The misses: hold at FF on four
scan links (-1.8 ps), clock edges at TT (83.7 ps against 60 ps on 23 pins),
two M4 spacing markers where stacked SRAMs abut, and the register pairing of
the RTL proof. The figures below are from run 7 (commit 7224ee6, with the
clock stage of 886f863), as recorded in
[the run record](runs/2026-12-24-first-signoff.rst) and `runs/signoff.csv`.
Later commits change the floorplan (d0732c7) and the clock tree (7820a88) to
cure the spacing markers and the own clock skew miss; those have reached the
clock tree stage only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS | setup slack +45.8 ps at SS, extracted, both modes | run 7, sign-off |
| Hold | met at FF | -1.8 ps at FF on 4 scan links, +7.8 ps at SS, after the ECO (-10.3 ps before) | run 7, sign-off |
| Accumulate paths per lane | met, no exception | worst +173.5 ps at SS and +533.2 ps at FF (lane 3) | run 7, `scripts/lane_slack.tcl` |
| Sustained rate | 256 cycles a PRB | `prb_cycles` 256, 224 in the seven-lane variant | bench, `test=workload` |
| Lane stalls | 0 | `lane_stall_cycles` 0 | bench, `test=workload` |
| SLVT share | at most 32% of cells | 23.7% | run 7, `scripts/vt_share.tcl` |
| IR drop | 3% per rail | 1.79% VDD, 1.67% VSS | run 7, sign-off (estimate: SRAM power is stated, not modelled) |
| Outline | 2:1 at 53% starting utilization | die 254.88 x 127.44 um (32,481.9 um2), 52.94% at the floorplan, 58.7% final | run 7, sign-off and `scripts/clock_report.tcl` |
| DRC, LVS | clean | 0 DRC markers outside the stock rules, LVS clean; 2 router markers | run 7, sign-off |
| Clock tree | own limits: 50 ps of the mean, 400 ps | 258.4 to 391.4 ps at SS, 82.5 ps from the mean | run 7, `scripts/clock_report.tcl` |
| Power | | 85.1 mW at TT on the workload | run 7, sign-off (estimate) |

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
| `make lanes7` | Bench and synthesis of the seven-lane variant |
| `make signoff` | Everything from a clean checkout to GDS and the views, then `signoff run signoff/gordes_ulc.toml` and the project's own checks (hours) |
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

- Sign-off: the rows of `signoff/pending`. Hold on scan links missed the
  extracted parasitics by up to 15 ps. An ECO with hold buffers did not
  converge in detailed routing (about 1,200 markers after three iterations);
  the ECO by threshold voltage left four endpoints at -1.8 ps, whose cells
  are RVT already. Clock edges at TT are over 60 ps on 23 leaf pins. The two M4
  spacing markers need the floorplan gap of commit d0732c7, which has not been
  routed. The `rtl` check paired only part of the registers of the final
  netlist with the RTL; gate-level simulation and `equiv` pass, and the cause
  has not been found. `make signoff` has not been run end to end from a clean
  checkout; each of its stages has run through make on its own.
- Own checks on run 7: clock skew 82.5 ps from the mean at SS against 50 ps,
  and one SRAM lead of 75.7 ps against 75 ps. The rebalanced tree of commit
  7820a88 meets both at the clock tree stage (run 8) but misses the 400 ps
  insertion limit by 3.8 ps there, and has not been routed.
- Detailed routing of the full design takes about two hours and 26 GB, so two
  routing runs cannot go side by side on this machine.
- Mutants: 29 of 30 and 19 of 20 caught. Two survivors have no test: bit 31
  of a read-only counter (2^31 events), and the core's copy of the AHB reset
  state stuck at 1, which only changes a write that an AHB reset cuts, whose
  outcome the interface leaves open.
- The lane count is 6, although five lanes come nearer the 50,000-cell
  estimate (about 52,000 cells against 57,334), because five lanes cannot
  reach the sustained 256 cycles a PRB. Seven lanes give 224 cycles a PRB and
  63,660 cells, from synthesis only.
- Flow stages rebuild on file dates (make), not content.
