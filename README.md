# Gordes-ULC

Gordes-ULC is the uplink combiner and weight prefetch scheduler of a
32-antenna massive-MIMO radio SoC. For each subcarrier and uplink layer it
sums sample times weight over 32 antennas, with weights that can change at
every PRB. One instance serves 91 PRBs of a 100 MHz carrier for up to four
layers. It is built as the flat ASAP7 hard macro `gordes_ulc` at 1.0 GHz, with
five MAC lanes, nine SRAM macros and about 52,000 cells.

![Final layout of run 32](runs/layout.png)

The picture is the final database of run 32, drawn by
`flow/scripts/final_image.py` (`make layout-image`): SRAMs, standard cells by
unit and lane, the clock tree, and signal wires by layer. Run 34's GDS differs
from run 32's only in its date fields.

**Status.** The block is signed off at five lanes by one clean run, as
release 1.2 (below). Run 34
was `make signoff` of commit f42e0f1 in a new checkout with an empty build
folder, 4 h 26 min end to end, ECO included: `signoff run
signoff/gordes_ulc.toml --record` gave **SIGNOFF PASS** (29 checks passed,
`rebuilt` among them; frozen, antenna, levels and faults had nothing to
judge), and every own check passed. Its flow is that of ca917f7 (run 32), and
it rebuilt run 32's views byte for byte (LEF, both Liberty models,
netlists), so its figures below are run 32's, which `--record` left
unchanged in `runs/signoff.csv`. The clock tree hangs each SRAM branch on a
tree buffer within 60 um of the macro where one gives the lead, and the ECO
stage measures the SRAM leads on extracted wires: 50.0 to 68.6 ps at FF. The
ECO stage found one hold miss at FF (-10.7 ps, a scan input port into the
first flip-flop of chain 5), added three buffers and routed every net again,
which took 1 h 41 min of the run. See the
[record of run 34](runs/2026-12-25-confirming-run.rst) and that of
[run 32](runs/2026-12-25-sram-leads.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 320 cycles a PRB, no lane stall | 320 cycles, 0 stall cycles | 32 and 34, bench |
| Core clock | 1.0 GHz at SS, both modes | setup +74.7 ps (func, SS), +413.0 ps (shift, SS) | 32 and 34, sign-off |
| Hold | met at every corner | +3.6 ps at FF, +21.5 ps at SS | 32 and 34, sign-off |
| Clock tree | own limits: 50 ps of the mean, 400 ps, SRAM lead 45 to 75 ps at FF | core_clk 255.3 to 320.7 ps at SS (36.4 ps from the mean of 284.3 ps), 169.2 to 226.6 ps at FF; SRAM leads 50.0 to 68.6 ps | 32 and 34, own clock report |
| Clock edges | 60 ps at TT (sign-off) | 29.4 ps | 32 and 34, sign-off |
| Outline | 2:1 at 53% starting utilization | die 250.02 x 125.01 um (31,255.0 um2), 52.90% at the floorplan | 32 and 34, sign-off goals and own floorplan check |
| Routing | 0 markers | 0 after six detailed-route iterations (110 min, 24,737 MB peak), and 0 after the ECO's six (97 min, 24,779 MB); run 32 gave the same markers by iteration in 121 and 99 min; 0 DRC markers outside the stock rules, on the 68 of 338 windows that the command draws | 34 route and ECO, 32 and 34 sign-off |
| SLVT share | at most 32% of cells | 27.01% | 32 and 34, own check |
| IR drop | 3% per rail | 1.88% VDD, 1.70% VSS | 32 and 34, sign-off |
| Power | | 82.0 mW at TT on the workload (estimate, SRAMs from their Liberty) | 32 and 34, sign-off |
| Size | nearest 50,000 cells | 52,452 cells at synthesis, 55,595 placed | 32 and 34, sign-off |
| Verification | 90% lines and branches, 26/30 and 14/20 mutants | 99.5% lines, 98.6% branches, 29/30 and 20/20 | 32 and 34, sign-off |

The figures are in `runs/signoff.csv` (run 32, `--record`, at ca917f7;
run 34's `--record` at f42e0f1 wrote the same). The
own checks of each run (scan flush, clock report, SLVT share, lane slack,
unclocked registers, floorplan rules, four-state reset) are listed in its run
record.

## Release

Release 1.2 is commit ba6603e (tag v1.2), with the database of run 34, one
clean `make signoff` of f42e0f1, whose flow, RTL, constraints and hand-off
views equal ba6603e's (the later commit changes records and this file). On
run 34's folder at ba6603e, `signoff run signoff/gordes_ulc.toml --release
-D flow=build/flow` gave **SIGNOFF PASS**: 30 checks passed, including
`rebuilt` (the hand-off views against the rebuilt ones) and `record`
(`runs/signoff.csv` against the run), four had nothing to judge (frozen,
antenna, levels, faults), and no pending row is open (run 35). Every own
check passed in run 34. The release's hand-off views are those in `handoff/`
at tag v1.2, run 32's and run 34's alike.

Release 1.1 was commit 20bea3b (tag v1.1), signed off on the database of run
22 (run 15's routing, ECO onward at 62937c5) with no single clean run behind
it; release 1.0 was commit 0a5e28b (tag v1.0), on run 13's database.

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

- The clock tree stage does not repeat exactly: its last
  `optimize_mirroring` left four cell orientations apart between runs 32 and
  34, and two between two probe runs from one database. The step repeats
  from a database read anew, so it depends on the state that the stage
  leaves in memory. The routing stage's legalization set those orientations
  again, and routing, views and figures came out equal; a repeatable clock
  tree stage has not been built. The stage also reads `scan_chains.txt` and
  writes its reordered chains over it, so a second run of the stage in one
  folder reads its own output.
- Hold at FF has 3.6 ps of margin (run 32), after the ECO stage's buffers.
  Extraction found -10.7 ps on `scan_in[5]` into the first flip-flop of
  chain 5, 25 ps worse than the global route's estimate, above its 15 ps
  repair margin. That flip-flop's clock gate hangs on a 57 fF net and
  arrives 53 ps after the register that the port budgets count from, and
  every chain begins with its latest clock group, so each scan input meets
  its latest capture. Starting the chains at a group near the mean arrival
  has not been tried.
- SRAM leads: the ECO stage's lead step slowed sample bank 1's branch leaf
  (70.0 to 68.0 ps) in run 32. Its reach is a few picoseconds: a clock
  gate's step from SLVT to RVT gives about 4.4 ps at FF, and a further step
  below it takes the registers past the SS spread limit (run 31).
- ECO with added cells: the stage routes every net again from its guides
  when it adds cells, because keeping the other nets' wiring stopped on
  DRT-1231 at pins of untouched nets (runs 19 and 21). Runs 27 and 32
  routed to 0 markers that way (1 h 49 min and 1 h 39 min), so one added
  buffer costs a full detailed route; see the
  [ECO record](runs/2026-12-24-eco-held-routing.rst). Held routing
  (`ECO_HOLD_ROUTING=1`) is faster but the router does not count corner
  spacing against held wiring (run 16).
- The clock tree has 320.7 ps of insertion at SS on extracted wires (run
  32, mean 284.3 ps) and about 2,000 hold buffers. A flat block of this size
  is commonly built with well under 300 ps and a few hundred hold buffers.
  The four trunk levels take about 150 ps at SS. Ordering every scan chain
  strictly by clock arrival saved 527 more hold buffers for 28.5 mm more
  scan wiring (run 26) and was not taken. About 460 buffers sit on port
  inputs, set by the port budgets.
- The detailed route takes about 2 h and 25 GB at eight threads (run 32), so
  two routes do not fit in the machine's 47 GB at once. Most first-iteration
  markers are M2 end-of-line keep-outs in the lanes.
- Mutants: 29 of 30 and 20 of 20 caught. The survivor is bit 31 of the
  read-only event counters, which needs 2^31 events. The unit bench
  `tests/counter_wrap` reaches it through a simulator deposit. The top-level
  bench drives the block through its ports alone, as the sign-off command
  requires, and the mutants check simulates a flattened netlist in which the
  counter registers have no names, so a preload there fails both checks.
- Six lanes give 57,307 cells and 256 cycles a PRB, seven 63,660 cells and
  224 cycles a PRB. Both are simulated (`make lanes6`, `make lanes7`), and
  only five are implemented.
