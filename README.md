# Gordes-ULC

Gordes-ULC is the uplink combiner and weight prefetch scheduler of a
32-antenna massive-MIMO radio SoC. For each subcarrier and uplink layer it
sums sample times weight over 32 antennas, with weights that can change at
every PRB. One instance serves 91 PRBs of a 100 MHz carrier for up to four
layers. It is built as the flat ASAP7 hard macro `gordes_ulc` at 1.0 GHz, with
five MAC lanes, nine SRAM macros and about 52,000 cells.

![Final layout of run 41](runs/layout.png)

The picture is the final database of run 41, drawn by
`flow/scripts/final_image.py` (`make layout-image`): SRAMs, standard cells by
unit and lane, the clock tree, and signal wires by layer.

**Status.** Signed off. The design is commit 5bed0f8, whose AHB slave holds
a data phase in its internal reset only while `hresetn` is high at the port;
the RTL has not changed since. Run 44, a clean `make signoff` of 34fc6c1 in
a new checkout (12 threads, 2 h 44 min), gave **SIGNOFF PASS** (29 checks
passed, `lock` and `rebuilt` among them; frozen, antenna, levels, faults and
record had nothing to judge), and every own check passed. It rebuilt the
route of run 41 marker for marker and the same hand-off models. Run 45 is the
sign-off of c00a0f9 on run 44's folder, whose bench adds the skip run's
checks of a descriptor that leaves through a skipped last PRB: **SIGNOFF
PASS**, with the bench and the gate-level runs passing. The figures below,
from runs 41 and 42, are the figures of runs 44 and 45 too. See the
[record of runs 41 to 43](runs/2026-12-26-ahb-reset.rst) and the [record of
runs 44 and 45](runs/2026-12-27-skip-retire.rst). Six and seven lanes miss
their PRB rate under sample orders in which one group runs ahead into a
sixth position (a listed miss, below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 320 cycles a PRB, no lane stall | 320 cycles, 0 stall cycles; the alternating sample order also gives 320 | 42, bench |
| Core clock | 1.0 GHz at SS, both modes | setup +53.7 ps (func, SS), +992.6 ps (shift, SS) | 42, sign-off |
| Hold | met at every corner | +1.5 ps at FF, +25.1 ps at SS (both modes) | 42, sign-off |
| Shift mode | gated registers and `scan_en` timed | 0 of 9,590 registers unclocked with the shift SDC; `scan_en` to 9,768 SE pins and clock gate test enables: setup +5,013 ps at SS, hold +20.4 ps at FF | 41, own check and session; 42, sign-off |
| Clock tree | own limits: 50 ps of the mean, 400 ps, SRAM lead 45 to 75 ps at FF | core_clk 251.2 to 324.8 ps at SS (46.8 ps from the mean of 277.9 ps), 167.7 to 228.6 ps at FF; SRAM leads 51.6 to 68.9 ps | 41, own clock report |
| Clock edges | 60 ps at TT (sign-off) | 37.9 ps | 42, sign-off |
| Outline | 2:1 at 53% starting utilization | die 250.02 x 125.01 um (31,255.0 um2), 52.92% at the floorplan | 42, sign-off goals; 41, own floorplan check |
| Routing | 0 markers | 0 after seven detailed-route iterations (1 h 51 min beside other work, 25.6 GB peak), no routing ECO; 0 DRC markers outside the stock rules, on the 68 of 338 windows that the command draws | 41 route, 42 sign-off |
| SLVT share | at most 32% of cells | 26.99% | 41, own check |
| IR drop | 3% per rail | 1.88% VDD, 1.70% VSS | 42, sign-off |
| Power | | 82.2 mW at TT on the workload (estimate, SRAMs from their Liberty) | 42, sign-off |
| Size | nearest 50,000 cells | 52,484 cells at synthesis, 55,847 placed | 42, sign-off |
| Verification | 90% lines and branches, 26/30 and 14/20 mutants | 99.7% lines, 98.9% branches, 29/30 and 20/20 | 45, sign-off |

The figures are in `runs/signoff.csv` (run 42's `--record`; run 45's wrote
the same). The own checks of run 41 (scan flush, clock report, SLVT share,
lane slack, unclocked registers in the flow session and on the final
database in both modes, floorplan rules, four-state reset) are listed in the
run record, and run 44 gave the same 145 passes.

## Release

No release has been cut from the repaired design. Release 1.2 is commit
ba6603e (tag v1.2), signed off on run 34's database. It has the faults that
the [repairs to release 1.2](runs/2026-12-26-repairs.rst) and the
[AHB reset record](runs/2026-12-26-ahb-reset.rst) describe. Release 1.1 was
commit 20bea3b (tag v1.1, run 22's database), and release 1.0 commit 0a5e28b
(tag v1.0, run 13's database).

## Using it

You need the tools of the `chip` machine image on the path: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys,
OpenROAD, Verilator and Icarus Verilog. `rumur` (Debian package) is needed
only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command. Bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, then synthesis through placement, the floorplan and scan rules (`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, scan replacement, placement and chain stitching into `build/flow` |
| `make cts route eco finish` | Clock tree, routing, the timing ECO on the routed database (where it adds cells, the changed nets and those that `ECO_EXTRA_NETS` names are routed again with every other net's wiring held), fill and GDS |
| `make eco-check-bad-input` | The ECO stage's DRC check on a database with a short laid in, which must report it |
| `make views` | Hand-off views: GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC (see `doc/integration.rst`) |
| `make views-compare` | The Liberty models' arcs and clock insertion beside the block's own extracted timing |
| `make handoff` | Copies the LEF and the two Liberty models into `handoff/`, which the sign-off run holds to the rebuilt views |
| `make layout-image` | The picture above, from the final database |
| `make lanes6`, `make lanes7` | Bench of the six- and seven-lane variants (and synthesis of seven) |
| `make check-lanes` | The synthesis report holds as many MAC lanes as the top level's default |
| `tests/counter_wrap/counter_wrap.sh` | Unit bench of the event counters through bit 31 and saturation |
| `make signoff` | Everything from a clean build folder to GDS and the views, then `signoff run signoff/gordes_ulc.toml --record` and the project's own checks (about 2 h 45 min at the default of 12 threads) |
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

- Six and seven lanes miss their PRB rate under sample orders in which one
  group runs ahead into a sixth position, such as the alternating order of
  bench run `sample_order` (256.08 and 224.99 cycles a PRB, against 256 and
  224). Staging holds five PRBs, so that group's first beat waits for a free
  slot and holds back the other groups' beats on the one sample stream
  (specification, Rates). Both bench runs are listed misses in
  `signoff/pending`. Five lanes hold 320 with the
  same input. Six lanes give 57,307 cells, seven 63,660; only five are
  implemented.
- The AHB slave samples `hresetn` to hold the data phase of an access in the
  first cycle after the release, so `hresetn` must rise with the timing of an
  AHB input (interface, Clocks and resets), and it is timed so in sign-off.
  The bench checks `hreadyout` from the first `hclk` edge of every AHB reset
  with `hready` fed back from `hreadyout`. Power-up from random register
  states is reached only in sign-off's gate-level runs, from three random
  starts and all ones on each netlist, so a start state that holds a data
  phase is met there by chance; `test=ahb_reset` reaches that state on
  purpose at the first edge of a later AHB reset. The four-state Icarus
  simulation cannot show it, because an `if` on an unknown condition takes
  its else branch.
- The ECO stage routes again only the nets that its own repair changes, with
  every other net's wiring held as special wiring (`ECO_HOLD_ROUTING`, which
  make sets), and then checks DRC over the rerouted area against the routed
  database. Held routing does not count corner spacing against the held
  wiring, so a rerouted net can meet a neighbour at an M3 corner; the list
  of nets that the layout of c9249b0 needed routed again, for a marker that
  the router missed, therefore named two neighbours of the first net. That
  list is kept in `flow/eco_nets_c9249b0.mk` and read by no build. See the
  [ECO record](runs/2026-12-24-eco-held-routing.rst).
- Hold at FF has 1.5 ps of margin (run 42), from `scan_in[5]` to an SI pin
  of the output buffer, with no ECO buffer. `scan_en` holds 20.4 ps at FF.
- The clock tree stage does not repeat exactly: its last
  `optimize_mirroring` left four cell orientations apart between runs 32 and
  34, and two between two probe runs from one database. The routing stage's
  legalization set them again in those runs. A repeatable clock tree stage
  has not been built. The stage also reads `scan_chains.txt` and writes its
  reordered chains over it, so a second run of the stage in one folder reads
  its own output.
- The clock tree has 324.8 ps of insertion at SS on extracted wires (run 41)
  and about 2,000 hold buffers. A flat block of this size is commonly built
  with well under 300 ps and a few hundred hold buffers. The four trunk levels
  take about 150 ps at SS.
- The detailed route takes about 1 h 35 min and 25.6 GB at 12 threads (runs
  37 and 41; 1 h 51 min in run 41 beside other work), so two routes do not
  fit in the machine's 47 GB at once.
- The skip run holds a skip for one cycle when its retire would meet the
  previous descriptor's retire, which no port shows. The bench sweeps the
  start of the skipping packet over 13 cycles around one PRB time, and that
  the window holds the one cycle that reaches the hold was seen only with a
  print in a scratch copy of the RTL. The skip run runs in sign-off with
  one seed. See the [record of runs 44 and 45](runs/2026-12-27-skip-retire.rst).
- Mutants: 29 of 30 and 20 of 20 caught. The survivor is bit 31 of the
  read-only event counters, which needs 2^31 events. The unit bench
  `tests/counter_wrap` reaches it through a simulator deposit. The top-level
  bench drives the block through its ports alone, as the sign-off command
  requires.
