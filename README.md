# Nikau-ITP

Nikau-ITP is the indirect target predictor of a server core's front end. It
predicts the targets of indirect jumps for two fetch blocks every core cycle
from eight tagged tables of growing history length, and trains them on
retired jumps. Each table is a hardened partition, `itp_table`, with four
`fakeram7_128x64` macros (32 in all). The top, `nikau_itp`, holds the path
histories, the retire queue, dispatch, the 32-entry region table, the final
select and the APB4 registers. The block is implemented on ASAP7 at 800 MHz.
Release 1.4 adds a per-table disable register, made as a functional ECO on
release 1.3's routed top.

![top placement by cell class](runs/nikau_itp-placement.png)

The top of release 1.3 (commit 20a3f2d; drawn from the working checkout's
build, whose hand-off set equals run release-4's), by cell class with
`make placement-picture-nikau_itp`: the west column holds T0, T1, the
hub and T5 to T7, and the east column T2 to T4 under the band. Channel and
strip cells, the broadcast repeaters of the column nets and the hold cells
are drawn apart from the hub's logic. The routed top is in
`runs/nikau_itp-layout.png` and the routed partition in
`runs/itp_table-layout.png`. In the routed picture, the shapes drawn below
the south edge at the strip and beside the west edge are not in the GDS,
whose every shape `check-outline-nikau_itp` finds inside the die. They sit
where the south and west pins are, so we take them for the viewer's pin
markers. ECO 1's cells on the routed top of release 1.4 are drawn in
`runs/nikau_itp-eco1-cells.png` and `runs/nikau_itp-eco1-region.png`.

## Targets and results

Release 1.4 is commit e923751 (local tag `v1.4`): release 1.3's layout with ECO 1, the
per-table disable (`TBL_DIS`), taken into its routed top. Release 1.3 is
commit 20a3f2d, tagged `v1.3`; release 1.2 is commit 3bbf589 (`v1.2`),
release 1.1 commit 209360b (`v1.1`) and release 1.0 commit 26c93b2 (`v1.0`)
(doc/release.rst; the tags are local, so the commits are the reference).
The figures below come from run release-5 (runs/release-5.rst): in a clean
clone at commit 51acfeb, `make handoff THREADS=8` and then `make signoff
THREADS=8 SIGNOFF_FLAGS=--release`, which built release 1.3's levels and
the ECO and made the sign-off command's release run of each; the ECO was
built and its release run made again in that clone at e923751, which makes
its stages repeat from an empty folder. Release 1.3's levels are unchanged
from run release-4, file for file. Figures that rest on the SRAM's
typical-only timing view carry the 10% derate and are estimates.

### Release 1.4: the ECO on the routed top

| target | specification | measured | source in release-5 |
|---|---|---|---|
| sign-off of the ECO'd top | SIGNOFF PASS with `--release` | every check but the open `nets_rerouted` goal passes, so release 1.4 is not signed off | ECO sign-off (`nikau_itp-eco1`) |
| setup and hold in every mode and corner | at least +10 ps and +5 ps | +57.2 ps, +8.6 ps | ECO sign-off slack |
| port skew | within 62.5 ps, at most 5 ps above 1.3's 25.0 ps | 19.3 ps | ECO sign-off clocks |
| flat timing, both modes, `scan_en` within 3.8 ns | met | met: setup +31.6 ps, hold +1.6 ps at FF (at the `pred_target1` outputs, +8.6 ps at 1.3); `scan_en` at most 3,480 ps | `check-flat-timing-eco1` |
| partition input budgets | met | met, least margin 1.8 ps (9.1 ps at 1.3) | `check-port-budgets-eco1` |
| cells moved | 0 | 0 | frozen figures |
| cells added | at most 321 (214 predicted) | 237 | frozen figures |
| nets routed again | at most 663 (442 predicted) | 1,216, open after three attempts | frozen figures, runs/nikau_itp-eco-1.rst |
| what stays frozen | ports, pins, pin order, outline, placement, clock tree, M8 and M9 | unchanged but the 222 removed cells and 24 new sinks listed | ECO sign-off frozen |
| equivalence | routed netlist equal to the patched synthesis and RTL | proved | ECO sign-off equiv and rtl |
| bench | 11 locked runs unchanged, `+test=disable` | 12 runs pass on RTL and both netlists; coverage and mutants pass; a draw kept to the changed modules catches 29 of 30 and 19 of 20 | ECO sign-off, `make eco1-mutants-focus` |
| router violations, drop, SLVT, withdrawn macros | 0, 2%, 32%, 0 | 0, 1.40% and 1.61%, 0% at the top, 0 | ECO sign-off, `check-slvt-eco1`, `check-withdrawn-eco1` |
| scan shift | all 17 chains with the new flops | 17 chains, 34,768 flops (chain 16 from 203 to 219) | `check-scan-eco1` |
| placed cells of the design | below release 1.0's 172,191 | 171,404 | sign-off placement figures |

### Release 1.3 and the partition

| target | specification | measured | source in release-5 |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 40 ps uncertainty | 800 MHz | partition +14.8 ps, top +130.0 ps, flat +44.6 ps | sign-off slack at each level, `check-flat-timing` |
| hold at FF (and SS), 8 ps uncertainty | met | partition +11.0 ps, top +8.9 ps, flat +8.6 ps at FF; worst through a partition pin +56.5 ps | same |
| sign-off margins of the plan, 10 ps setup and 5 ps hold | none stated | met at both levels | same |
| port skew at the port registers | at most 62.5 ps | partition 20.8 ps, top 25.0 ps | sign-off clocks check |
| partition minimum input delays | none stated (plan: what the top delivers, less 30 ps) | 55 to 75 ps on the lookup and update inputs, 25 ps on `scan_in`, 0 ps on the configuration, reset and `scan_en`; the top delivers at least 9.1 ps more at every input | `check-port-budgets` |
| partition `scan_en` maximum input delay | none stated (plan: what the top delivers in shift) | 3.8 ns against the 10 ns shift clock; the top delivers 3,333 to 3,482 ps at SS | `check-flat-timing` |
| scan shift mode at 100 MHz | met | 17 chains shift on the routed netlist, with a lockup latch where each chain leaves a partition | top sign-off, `check-scan-nikau_itp` |
| lookup latency | 6 cycles | 6 in every bench run that looks up | bench, 11 runs |
| training rate with both ports busy | at least 500 updates per 1,000 cycles | 1,000 (workload, hotset, the loop run's three-block loop with its rows in one busy bank) | bench |
| training with four hot rows in one busy bank | stated bound | 15 per 1,000 cycles, as the interface specification states | bench, loop run |
| SLVT share | at most 32% of cells | partition 1.0% of 17,022 cells (its 44 input clock gates, the ECO's enable cells and their fillers), top 0% | `check-slvt` |
| partition starting utilization | 52% | 51.85%, core 189.0 by 36.72 um (136 rows) in an outline of 189.0 by 37.26 um | `check-floorplan-itp_table` |
| partition shapes inside its outline | none stated (chip integration) | every shape of its GDS inside the outline its LEF gives | `check-outline-itp_table` |
| die area of the top | at most 133,256 um2 (outline goal) | 394.2 by 338.04 um box, 133,256 um2, the die of release 1.0 | top sign-off goals |
| top channels between partitions | at most 12 um | 9.18 um facing in the west, 7.56 um in the east, 11.88 um strip | `check-floorplan-nikau_itp` |
| routing layers | partition M1-M6, top M1-M7, M8 and M9 power | as specified, router violations 0 at both levels | sign-off routing check |
| static IR drop per rail | 3%, split 1% partition and 2% top | partition 0.44%, top 1.40% VDD and 1.61% VSS with every partition at 19.5 mW, every power shape drawn in the grid stage | sign-off ir check, `check-ir-split` |
| power at the bench workload | none stated | partition 19.49 mW, top 178.3 mW (178.8 at 1.2) at TT | sign-off power checks |
| withdrawn `fakeram_256x64` | zero instances | 0 in every netlist, DEF and database | `check-withdrawn` |
| cells | about 170,000 placed, 32 macros | 35,213 at the top and 17,022 in each partition (171,389 in all, 0.8% over; release 1.0 had 172,191 and 1.2 175,340), 32 macros | sign-off placement figures |
| top hold cells | none stated | 1,823 (5,914 at 1.2), six of them delay cells that hold inputs of T5 to their minimum input delay | `make hold-cells-stages-nikau_itp` |
| cells per partition | about 19,000 (ceiling 38,000) | 13,021 synthesized | partition sign-off |
| top's own cells | about 18,000 (ceiling 36,000) | 17,793 synthesized | top sign-off |

Lookups and training were measured in Verilator and in the simulator by
`tests/run_bench.sh` (22 runs, 11 in each). The partition is smaller than
planned because its update queue holds folded entries; the plan records the
measured size and the queue depth of 24 that came nearest to it.

The top's drop assumes a bump map, since the chip's is not yet known: each
rail is fed from staggered 16 um pads 50 um apart (the `[power]` table of
`signoff/nikau_itp.toml` gives the points). The M8 and M9 mesh repeats
every 5.4 um to carry the partitions' current, and the M7 straps over T0
and T2, on the south edge furthest from the first VSS row, repeat every
2.7 um; from release 1.2 they are drawn with the rest of the grid.

## Status

Status at commit e923751, from run release-5 (release 1.3's levels rebuilt
at 51acfeb, the ECO at e923751), the ECO's whole runs before it
(runs/nikau_itp-eco-1.rst) and the runs of release 1.3 (runs/release-4.rst,
runs/nikau_itp-holdcause-1.rst).

Closed:

- Release 1.4's function: `TBL_DIS` at 0x014 takes any table out of
  service (interface specification, Table disable). The RTL, model, case
  generator and the twelfth bench run are the patch `eco/eco1.patch`,
  applied to a copy by `make eco1-tree`; release 1.3's sources, scripts and
  configuration are unchanged, and make still builds its database.
- ECO 1 on release 1.3's routed top (`make backend-nikau_itp_eco1`): the
  patched copy synthesized with release 1.3's script; 24 new registers and
  190 new gates found by `eco/cones.py` and taken in by scripted stages,
  each with its database; 222 dead cells removed; no start cell moved. The
  ECO's sign-off passes every check but the `nets_rerouted` goal, among
  them frozen, equiv, rtl, levels, bench (12 runs), coverage, mutants,
  gatesim, DRC and LVS, with +57.2 ps of setup and +8.6 ps of hold. Review
  rows E1 to E4 are covered (doc/design_review.rst). The ECO's stages repeat
  byte for byte from an empty build folder.
- Release runs of release 1.3's levels: `SIGNOFF PASS itp_table` and
  `SIGNOFF PASS nikau_itp` with `--release` from a clean clone with an empty
  `build/` (runs/release-5.rst, as in runs/release-4.rst), the partition
  again in the ECO's patched copy, and every own check of both tops passed
  in the same `make signoff`. `signoff/pending` holds the ECO's
  `nets_rerouted` goal alone; `scripts/open_items.txt` holds no item.
- The top's hold cells are repaired at their cause (review row 32). Its
  tree has a buffer at least every 100 um, since trunk wires of over
  300 um came out on global routes about twice as slow as their estimate
  and moved whole branches by up to 35 ps; the tree is evened out on global
  routes; every hold repair pads only ends under the margin; the ECO takes
  out hold cells that the routed paths no longer need. Hold cells fell from
  5,914 to 1,823 (1,667 after the tree, 1,984 after global routes, 2,007
  routed), and the design's placed cells from 175,340 to 171,389, under
  release 1.0's 172,191.
- The top signs off with +130.0 ps of setup, +8.9 ps of hold and 25.0 ps of
  port skew (34.7 ps at 1.2); the partition keeps +14.8 and +11.0 ps.
- The partition's `scan_en` budget states what the top delivers: 3.8 ns
  against the 10 ns shift clock in both sign-off modes and the port table
  (review row 33). `check-flat-timing` times `scan_en` free in shift mode at
  SS through every copy against it (3,333 to 3,482 ps), and `make
  test-flat-timing-scan-en` shows it failing on the old 600 ps budget and
  on an SDC without one.
- Every power shape is drawn in the grid stage, with the drop at 1.40% on
  VDD and 1.61% on VSS at the top and 0.44% in the partition. The trial
  that drew the extra straps in the ECO handed off views that pass
  `check-views` when built again from its commit in an empty folder.
- The partition's minimum input delays come from what the top delivers
  (implementation plan, Partition input budgets), and the partition's
  timing views carry the resulting hold arcs, which the top's sign-off
  times on every path into a partition pin (review row 31). The views'
  arcs ask less than the budgets, so the top's ECO also holds every
  partition input to its budget with 5 ps in hand, judged on extracted
  wires (six delay cells on T5), and `check-port-budgets` fails a build
  that delivers any input under its budget: the least margin is 9.1 ps.
- The partition's starting utilization is 51.85% (review row 28), every
  shape of its GDS lies inside its outline (review row 29), and the top
  keeps the die of release 1.0.
- RTL of both levels, the reference model and the self-checking testbench
  (11 runs), with mutants (partition 30 of 30 and 20 of 20 in control
  logic, top 30 of 30 and 19 of 20, with control survivor 103 proved
  equivalent, runs/victim-proof-1.rst) and coverage passing under the
  sign-off command. The testbench, its two models and its case files equal
  the locked copies. Release 1.3 changes no RTL.
- Both levels routed on their floorplans, with ECO stages on the routed
  databases, GDS and hand-off views (`make handoff`, checked by
  `check-views`, committed under `views/` and compared by sign-off). Every
  file of the hand-off set repeats byte for byte from build to build;
  doc/release.rst gives release 1.3's sums.
- CI (`.ci/run`) from a clean clone with an empty `HOME` at the release
  commit 20a3f2d: all 14 steps passed in 665 s, on three threads a lane
  beside the release runs (runs/ci-1.rst).

Open:

- ECO 1's `nets_rerouted` is 1,216 against a bound of 663, half again over
  the 442 nets whose pins the import changes. The prediction left out the
  222 nets of removed cells, and the router moves the pin access of
  neighbours in the filled rows around the new cells. Three attempts gave
  1,727, 1,705 and 1,216 (runs/nikau_itp-eco-1.rst). It stands in
  `signoff/pending`, so the ECO's sign-off ends OPEN and its release run
  fails: release 1.4 is not signed off.
- The least partition-input margin at the ECO'd top is 1.8 ps (9.1 ps at
  1.3), since nets near the new cells were routed again and the ECO does
  not pad partition inputs; `check-port-budgets-eco1` passes.
- Flat hold at FF of the ECO'd top is +1.6 ps at the `pred_target1` outputs
  (+8.6 ps at 1.3): the SDC ties the port budgets to the register nearest
  the mean clock, and the new registers moved that choice to one whose
  clock arrives 7.3 ps later. The sign-off's hold is +8.6 ps.
- The sign-off's mutant draw holds no mutant on the ECO's new lines; the
  draw kept to the changed modules is a run of its own, not a release
  check.
- Top hold at FF fell from +12.2 to +8.9 ps, since the repairs stop at the
  flow's 10 ps margin; the plan's sign-off margin is 5 ps.
- The partition keeps 880 delay cells on the history inputs' port paths,
  which hold at SS asks for while one minimum delay serves both corners.
- Four hot rows in one bank that lookups read every cycle train at about
  15 updates per 1,000 cycles (review row 22). The interface specification
  states this bound, and the bench tests it.
- The partition has 44 SLVT input clock gates and the ECO's SLVT cells on
  their enables; the rest of the design is RVT and LVT.
- The top's drop rests on an assumed bump map.
- Capture mode is not timed. The top's constraints give `scan_en` a 2 ns
  delay against `apb_clk` in shift mode, which with `scan_en` left free
  breaks the top's `apb_clk` to `core_clk` bound; sign-off holds
  `scan_en`, so no check reads it.
- The cause of the failed hand-off SPEF of release 1.2's trial B was not
  found; the same commit built in an empty folder passes.
- The clock insertion delays in the integration notes are timed on the
  hand-off parasitics.

Release 1.3 is built at every later commit too: `make backend-nikau_itp`
and `make handoff-files` give its top and views, and release 1.4's ECO
starts from that database. Releases 1.3, 1.2, 1.1 and 1.0 stay buildable
as they were released: check out commit 20a3f2d (tag `v1.3`), 3bbf589
(`v1.2`), 209360b (`v1.1`) or 26c93b2 (`v1.0`) in a clean clone and run the
same two commands (`make handoff THREADS=8`, then `make signoff THREADS=8
SIGNOFF_FLAGS=--release`). Run release-4 built 1.3 so, run release-3 1.2,
run release-2 1.1, and run rebuild-1 built commit 1f0e825, which differs
from 1.0 only in the GDS merge's time stamps. Releases 1.2, 1.1 and 1.0
were not built again for release 1.4.

## Building and testing

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, place-and-route, simulation and equivalence
tools listed with their versions in [tools/README.rst](tools/README.rst),
OpenROAD (layout pictures), Verilator, SymbiYosys with Yosys, ABC and
Yices (property proofs), Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which `.ci/run` calls on a clean checkout, is

    make ci

It runs two lanes side by side. One runs the mutants under `signoff run
signoff/nikau_itp.toml --only mutants`. The other runs the testbench and
coverage (`--only lock,design,bench,coverage`), the partition through global
placement with its constraint, macro and supply checks, the equivalence of
that netlist with the RTL, early sign-off of both levels, the top's
synthesis, the project's floorplan, SLVT and view checks, the floorplan
check's test, and the refill
victim's property proofs with their failure cases, then the ECO's patched
copy and its `lock,design,bench` run. The withdrawn-macro check follows
both. Each step prints its time.

Other targets:

| target | what it builds |
|---|---|
| `make place-itp_table`, `make place-nikau_itp` | synthesis to detailed placement of one level |
| `make backend-itp_table`, `make backend-nikau_itp` | clock tree, routing, fill, GDS and views |
| `make handoff` | each level's hand-off views in `build/handoff/LEVEL/` with a list of their sums, then `make check-views` ([doc/integration.rst](doc/integration.rst)) |
| `make views-commit` | copies the built LEF and Liberty views into `views/`, which sign-off compares with the last hand-off |
| `make signoff` | every level from a clean checkout to GDS and hand-off views, the sign-off command on each level, then the project's own checks; `SIGNOFF_FLAGS=--release` makes the level runs the release runs |
| `make eco1-tree` | the patched copy of release 1.4 under `build/nikau_itp_eco1/tree`, where the ECO's sign-off runs |
| `make backend-nikau_itp_eco1`, `make handoff-eco1` | ECO 1 on release 1.3's routed top (cones, import, place, route, repair, finish, GDS) and its hand-off views in `build/handoff/eco1/nikau_itp/`; `make handoff` builds them too |
| `make verdict-itp_table_eco1`, `make verdict-nikau_itp_eco1` | the sign-off command in the patched copy, on the partition and on the ECO'd top |
| `make eco1-frozen`, `make eco1-views-commit`, `make eco1-pictures` | the committed `[frozen]` list, views and pictures of the ECO |
| `make test-check-floorplan` | the floorplan check's utilization item on copies of the partition's DEF one row pair short and two pairs tall, each of which must fail |
| `make integration-figures RUN=name` | the build's figures for doc/integration.rst, written to `doc/generated/` |
| `make port-arrivals RUN=name` | what the top delivers at each partition input on the flat routed design, by interface group, written to `doc/generated/port_arrivals.rst`; a measurement for the partition's minimum input delays, not a sign-off check |
| `make test-port-arrivals` | the measurement's raw files read again with the budgets, and four bad copies of them (a missing pin, an unparsed line, a copy without a reference, an untimed pin) and a copy of the partition's SDC with a lookup-history budget of 500 ps, each of which must fail |
| `make port-delay-cells` | the partition's delay cells on port paths by interface group, and inside |
| `make hold-cells-nikau_itp` | the top's hold cells by the path they sit on, and apart those on paths into a partition input |
| `make hold-cells-stages-nikau_itp` | the top's hold cells by group (scan links, retire queue, dispatch, select, into partition inputs, other) on the tree, global-route, routed and ECO databases |
| `make test-flat-timing-scan-en` | the flat `scan_en` session on copies of the partition's SDC with a 600 ps budget and with none, each of which must fail |
| `make placement-picture-nikau_itp`, `make layout-picture-nikau_itp` | the committed pictures of the top |
| `tests/run_bench.sh` | every bench run in Verilator and in the simulator |

`build/` holds every result and is never committed. A stage is redone
when the content of its inputs or its make settings change, and `THREADS`
is one of those settings: a call with another thread count (a picture or
a check run at `THREADS=4`, say) rebuilds every stage that it reaches, and
the next call at `THREADS=8` rebuilds them again. The results are the same
at either count; keep one count for a build folder.

## Own checks

The sign-off command does not make these checks, so the project's scripts
do. Each was seen to fail once on a bad input.

| check | script | target |
|---|---|---|
| scan shift through every chain of each level's final netlist | `scripts/scan_shift.py` | `check-scan-itp_table`, `check-scan-nikau_itp` |
| no control output unknown after reset, four-state RTL run | `scripts/check_unknowns.py` | `check-unknowns` |
| flat timing across the hierarchy, both modes, SS and FF, with the worst hold path through a partition input, and `scan_en` free in shift mode at SS against the partition's budget | `scripts/flat_timing.py` | `check-flat-timing`, and `test-flat-timing-scan-en` on bad inputs |
| every partition input delivered at or after its minimum input delay, on the flat routed design | `scripts/port_arrivals.py --budgets` | `check-port-budgets`, and `test-port-arrivals` on bad inputs |
| static drop split, 1% partition and 2% top | `scripts/check_ir_split.py` | `check-ir-split` |
| utilization, keep-outs, pin sides, macro orientation, channels, layers, chains | `scripts/check_floorplan.py` | `check-floorplan-itp_table`, `check-floorplan-nikau_itp`, and `test-check-floorplan` on bad inputs in CI |
| every shape of a level's GDS inside its die | `scripts/check_outline.py` | `check-outline-itp_table`, `check-outline-nikau_itp` |
| zero instances of the withdrawn `fakeram_256x64` | `scripts/check_withdrawn.py` | `check-withdrawn` |
| SLVT share at most 32% of cells | `scripts/check_slvt.py` | `check-slvt` |
| the same checks on the ECO'd top (scan, flat timing, port budgets, drop split, outline, SLVT, withdrawn macro, unknowns on the patched RTL, views) | the scripts above | `check-scan-eco1` and the other `check-*-eco1` targets, run by `make signoff` |
| hand-off views read back, with equal ports in LEF, Liberty and netlist and every loaded net annotated | `scripts/check_views.py` | `check-views`, and `test-check-views` on bad inputs in CI |
| property proof that the refill victim's check of an empty register 2 is redundant (top control mutant 103) | `scripts/prove_victim.py` | `check-victim-proof`, and `test-prove-victim` on bad inputs in CI |

An item that fails and stays open is listed with its reason in
`scripts/open_items.txt`. The floorplan and outline checks print it as
OPEN and pass on it, and fail if a listed item passes. At release 1.3 the
list holds no item.

No SDC limits clock-path slew, so no clock-slew script is needed.

## Documents

- [doc/release.rst](doc/release.rst): releases 1.4, 1.3, 1.2, 1.1 and 1.0, their hand-off sets and their known weaknesses
- [doc/plan.rst](doc/plan.rst): the implementation plan, with floorplan, clocking and the derivation of sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, fully enough to verify from
- [doc/memory_plan.rst](doc/memory_plan.rst): the memory plan for the rebank
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): integration notes and hand-off views
- [runs/](runs/): the run table `runs/runs.csv` and a record of each run that decided something
