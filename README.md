# Gordes-ULC

Gordes-ULC is the uplink combiner and weight prefetch scheduler of a
32-antenna massive-MIMO radio SoC. For each subcarrier and uplink layer it
sums sample times weight over 32 antennas, with weights that can change at
every PRB. One instance serves 91 PRBs of a 100 MHz carrier for up to four
layers. It is built as the flat ASAP7 hard macro `gordes_ulc` at 1.0 GHz, with
six MAC lanes, nine SRAM macros and about 57,000 cells.

![Placed layout](runs/place.png)

The picture shows the placed design of run 6 in [runs](runs/README.rst): sample
banks on the west, weight banks in the north-east, the descriptor queue in the
south-middle, cells coloured by unit.

**Status.** The design is placed, not routed, and not signed off. The RTL is
complete at full size and the testbench passes. After placement the worst
setup slack at SS is -3.3 ps, all of it on scan enable pins, which the flow
times at the core period. The clock tree, routing and GDS stages are written
but have not completed a run, so no figure below comes from a routed layout.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS | worst setup slack -3.3 ps after placement (scan enable pins; functional paths +128 ps), ideal clocks | run 6 |
| Hold at FF | met | -12.0 ps after placement, ideal clocks, before the tree | run 6 |
| Sustained rate | 256 cycles a PRB | `prb_cycles` 256 | bench, `test=workload` |
| Lane stalls | 0 | `lane_stall_cycles` 0 | bench, `test=workload` |
| SLVT share | at most 32% of cells | 26.6% | run 6 |
| Outline | 2:1 at 53% utilization | 250.56 x 125.28 um core, 52.9% at the floorplan, 55.7% after placement | run 6 |
| Global-route overflow | 0 | 0 gcells | run 6 |
| Setup with extracted parasitics, IR drop, DRC, LVS | met | not run | |

Figures of run 6 come from the commit that added them, on a global placement
made before the flow SDC change that it records.

## Using it

You need the tools of the `chip` machine image on the path: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys,
OpenROAD, Verilator and Icarus Verilog. `rumur` (Debian package) is needed
only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command. Bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, then synthesis through placement, the floorplan and scan rules (`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, scan replacement, placement and chain stitching into `build/flow` |
| `make cts route finish` | Clock tree, routing, fill and GDS |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run signoff/gordes_ulc.toml` and the project's own checks |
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

- The clock tree, routing, GDS and the full `signoff run` have not completed.
  The scripts exist; their first full run is the next work.
- Mutants: 28 of 30 and 18 of 20 caught. Survivors without a better test yet:
  bit 31 of a counter (no short run reaches it), the first stage of the AHB
  reset synchronizer stuck at 1, the core's copy of the AHB reset state stuck
  at 1, and one bit of the descriptor input's retire decode for set 26.
- The lane count is 6, although five lanes come nearer the 50,000-cell
  estimate (about 52,000 cells against 57,307), because five lanes cannot
  reach the sustained 256 cycles a PRB. The specification gives the reasoning.
- No run at `LANES` = 7 (review finding R5) has been made yet; the testbench
  cannot override parameters, so it needs its own configuration.
- The Murphi handover model takes a group's position for the skip rule from
  every beat it takes, dropped or kept, and the RTL takes it from kept first
  beats only. The model found a deadlock with the latter at three slots; with
  five slots and the two-PRB stagger no testbench run has shown it, but it is
  not proved absent.
