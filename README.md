# Nikau-ITP

Nikau-ITP is the indirect target predictor of a server core's front end. It
predicts the targets of indirect jumps for two fetch blocks every core cycle
from eight tagged tables of growing history length, and trains them on
retired jumps. Each table is a hardened partition, `itp_table`, with four
`fakeram7_128x64` macros (32 in all). The top, `nikau_itp`, holds the path
histories, the retire queue, dispatch, the 32-entry region table, the final
select and the APB4 registers. The block is implemented on ASAP7 at 800 MHz.
Release 1.5 is a new layout of both levels: the per-table disable register
of release 1.4 is part of the RTL, and both levels carry spare cells for
fixes made in metal alone after masks.

![top placement by cell class](runs/nikau_itp-placement.png)

The top of release 1.5 (commit c73f3b6; drawn from the working checkout's
build, whose placement digests equal run release-6's), by cell class with
`make placement-picture-nikau_itp`: the west column holds T0, T1, the
hub and T5 to T7, and the east column T2 to T4 under the band. Channel and
strip cells, the broadcast repeaters of the column nets and the hold cells
are drawn apart from the hub's logic. The routed top is in
`runs/nikau_itp-layout.png` and the routed partition in
`runs/itp_table-layout.png`. In the routed picture, the shapes drawn below
the south edge at the strip and beside the west edge are not in the GDS,
whose every shape `check-outline-nikau_itp` finds inside the die. They sit
where the south and west pins are, so we take them for the viewer's pin
markers. The spare cells of each level are drawn in
`runs/spares-nikau_itp.png` and `runs/spares-itp_table.png`
(`make spare-pictures`).

![top spare groups](runs/spares-nikau_itp.png)

## Targets and results

Release 1.5 is commit c73f3b6 (local tag `v1.5`): ECO 1 in the RTL and
spare cells at both levels, both levels laid out and closed again
(doc/release.rst). Release 1.4 is commit e923751 (`v1.4`), release 1.3
commit 20a3f2d (`v1.3`), release 1.2 commit 3bbf589 (`v1.2`), release 1.1
commit 209360b (`v1.1`) and release 1.0 commit 26c93b2 (`v1.0`); the tags
are local, so the commits are the reference. The release 1.5 figures below
come from run release-6 (runs/release-6.rst): in a clean clone at commit
c73f3b6 with an empty `build/`, `make handoff THREADS=8` and then `make
signoff THREADS=8 SIGNOFF_FLAGS=--release`, the whole runs of the working
build at that commit (runs/itp_table-signoff-8.rst,
runs/nikau_itp-signoff-10.rst) and the spare record (runs/spares-1.rst).
Figures that rest on the SRAM's typical-only timing view carry the 10%
derate and are estimates.

### Release 1.5: spare cells and ECO 1 in the RTL

| target | specification | measured | source |
|---|---|---|---|
| sign-off of both levels | SIGNOFF PASS with `--release`, one clean clone at one commit | `SIGNOFF PASS itp_table` (29 checks) and `SIGNOFF PASS nikau_itp` (31) with `--release` from one clean clone at c73f3b6; every own check passed in the same `make signoff` | release-6 |
| setup and hold in every mode and corner | at least +10 ps and +5 ps | partition +24.9 ps and +10.0 ps, top +145.0 ps and +6.2 ps | sign-off slack |
| flat timing, both modes | at least +10 ps setup, +5 ps hold, `scan_en` within 3.8 ns | setup +59.7 ps, hold +9.1 ps at FF (func and shift); `scan_en` at most 3,548 ps | `check-flat-timing` |
| partition inputs over their minimum input delay | at least 5 ps | least 7.1 ps (`u_table0/up_pc[6]`, budget 75 ps) | `check-port-budgets` |
| port skew | within 62.5 ps | partition 25.3 ps, top 29.4 ps | sign-off clocks |
| router violations | 0 | 0 at both levels | sign-off routing |
| static drop | 1% partition, 2% top | 0.44%; 1.32% VDD and 1.63% VSS | sign-off ir, `check-ir-split` |
| SLVT | at most 32% of cells | partition 1.4%, top 0% | `check-slvt` |
| withdrawn macros | 0 | 0 | `check-withdrawn` |
| scan shift through all 17 chains | with the spare flops | 17 chains, 6,312 top flops and 3,591 in each partition, spare flops included | `check-scan-itp_table`, `check-scan-nikau_itp` |
| spare cells | groups within 25 um of every row, about 1% (partition) and 2% (top) of own logic | partition 11 groups, 154 spares (1.18%), farthest row 22.3 um; top 38 groups, 551 spares (3.06%), farthest row 23.2 um | `check-spares-itp_table`, `check-spares-nikau_itp` |
| reference change (ECO 1's shape) | fits the spares at hand | 251 gates, 16 `apb_clk` and 8 `core_clk` flops, none short within 50 um | `check-spare-reference` |
| placed cells of the design | beside release 1.3's 171,389; spares apart | 179,124 with spares, 172,010 without (7,114 spare cells and ties) | sign-off placement figures |
| lookup latency and training rate | 6 cycles, at least 500 per 1,000 cycles | 6 and 1,000, in 12 bench runs | bench |
| power at the bench workload | none stated | partition 19.70 mW, top 180.8 mW (TT) | sign-off power |

### Release 1.4: the ECO on the routed top (run release-5)

The targets named in this table are those of commit e923751.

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

### Release 1.3 and its partition (run release-5)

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

Status at commit c73f3b6, from run release-6 and the whole runs and spare
record made at that commit in the working checkout. Later commits change
documents and records only.

Closed:

- Release 1.5's function is release 1.4's: `TBL_DIS` at 0x014 takes any
  table out of service (interface specification, Table disable). The RTL,
  model, case generator and cases are release 1.3's with ECO 1's patch
  merged, and twelve bench runs pass; the eleven locked runs, their
  testbench, models and case files equal the locked copies. No other RTL
  changed. ECO 1's patch, stages and configuration left the main line.
- Spare cells at both levels, made after global placement by
  `flow/common/spares.tcl` from each level's synthesis counts and
  floorplan, named `spare_<level>_<group>_<n>`, each input on a tie cell of
  its own, gates kept from repair, spare flops on their domain's chains
  (17 chains, each in one domain). `check-spares` measures and fails on a
  miss; the reference change fits the top's spares (`check-spare-reference`).
  Review rows S1 to S4 are covered (doc/design_review.rst).
- What the spares cost was mended at its cause (runs/spares-1.rst): the
  partition's spare flops, its only free clock sinks, drew a larger and
  38 ps later tree, so they join their nearest leaf after the tree is
  built; input clock gates that the tree hung early take a clock buffer
  (partition setup +3.6 ps on the first build, +24.9 ps now); the top's ECO
  pads hold on extracted wires (-16.4 ps on the first build, +6.2 ps now)
  and keeps 8 ps over the partition input budgets.
- Release run release-6: `SIGNOFF PASS itp_table` and `SIGNOFF PASS
  nikau_itp` with `--release` from a clean clone at c73f3b6 with an empty
  `build/`, and every own check passed in the same `make signoff`
  (runs/release-6.rst). The whole runs of the working build
  (runs/itp_table-signoff-8.rst, runs/nikau_itp-signoff-10.rst) recorded the
  figures, and the clone's hand-off sets equal that build's,
  and every target of the table above is met but the top's spare share,
  which is over the plan's estimate (below).
- The partition's minimum input budgets and `scan_en` budget were checked
  again against what the new top delivers: every input arrives at least
  7.1 ps over its budget at FF and `scan_en` at most 3,548 ps against
  3.8 ns, so the budgets stay those of release 1.3
  (doc/generated/port_arrivals.rst).
- The hand-off sets of both levels carry a digest of the DEF placement
  beside the GDS and netlist, and doc/release.rst records their sums for
  the next ECO's start.
- CI (`.ci/run`) from a clean clone with an empty `HOME` at c73f3b6: 16
  steps passed in 486 s, the spare checks' failure cases among them
  (runs/ci-1.rst).

Open:

- The top's spares are 3.06% of its own logic, against the plan's about
  2%: a 189 by 132 um hub and a 189 by 46 um band need 34 coverage groups
  at 25 um (1.5%), and the reference change mapped onto the spare types
  needs 251 gates and 24 flops at its sites (1.5%).
- Top hold is +6.2 ps, a scan link in the retire queue; flat hold at FF is
  +9.1 ps. Both meet the 5 ps target with little room.
- The slack around a spare group is the flow's timing on extracted wires,
  not the sign-off command's; a metal-only change through a spare has not
  been made, and its stages are the next release's work.
- The partition's tree has 97 buffers against 62 at release 1.3 for the
  moved placement, and its spare flops sit on leaves up to 78 ps ahead of
  the registers' mean clock at SS; a change that uses one must be timed
  with that.
- Release 1.4's `nets_rerouted` goal stays open as that release's
  (doc/release.rst); it was not tried again.
- Training falls below one jump every two cycles in two cases that the
  interface specification bounds (Training, Rate): updates at distinct rows
  of one bank of one table, under random lookups on both ports, at about
  9/32 of an update a cycle, which the bench does not measure; and four hot
  rows in one bank that lookups read every cycle, at about 15 updates per
  1,000 cycles (review row 22), which the bench tests.
- The partition's SLVT cells are its input clock gates and the cells on
  their enables; the rest of the design is RVT and LVT.
- The top's drop rests on an assumed bump map.
- Capture mode is not timed. The top's constraints give `scan_en` a 2 ns
  delay against `apb_clk` in shift mode, which with `scan_en` left free
  breaks the top's `apb_clk` to `core_clk` bound; sign-off holds
  `scan_en`, so no check reads it.
- The clock insertion delays in the integration notes are timed on the
  hand-off parasitics.

Releases 1.4, 1.3, 1.2, 1.1 and 1.0 stay buildable as they were
released: check out commit e923751 (tag `v1.4`), 20a3f2d (`v1.3`),
3bbf589 (`v1.2`), 209360b (`v1.1`) or 26c93b2 (`v1.0`) in a clean clone
and run `make handoff THREADS=8`, then `make signoff THREADS=8
SIGNOFF_FLAGS=--release`; at e923751 these also build and judge ECO 1.
Run release-5 built 1.3 and 1.4 so, run release-4 1.3, run release-3 1.2,
run release-2 1.1, and run rebuild-1 built commit 1f0e825, which differs
from 1.0 only in the GDS merge's time stamps. The older releases were not
built again for release 1.5.

## Building and testing

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, place-and-route, simulation and equivalence
tools listed with their versions in [tools/README.rst](tools/README.rst),
OpenROAD (layout pictures), Verilator, SymbiYosys with Yosys, ABC and
Yices (property proofs; Yosys and ABC also map the reference change onto
the spare types), Python 3 and the ASAP7 platform of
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
victim's property proofs with their failure cases, and the spare checks'
failure cases (`test-check-spares-case`, `test-spare-reference`). The withdrawn-macro check follows
both. Each step prints its time.

Other targets:

| target | what it builds |
|---|---|
| `make place-itp_table`, `make place-nikau_itp` | synthesis to detailed placement of one level |
| `make backend-itp_table`, `make backend-nikau_itp` | clock tree, routing, fill, GDS and views |
| `make handoff` | each level's hand-off views in `build/handoff/LEVEL/` with a list of their sums, then `make check-views` ([doc/integration.rst](doc/integration.rst)) |
| `make views-commit` | copies the built LEF and Liberty views into `views/`, which sign-off compares with the last hand-off |
| `make signoff` | every level from a clean checkout to GDS and hand-off views, the sign-off command on each level, then the project's own checks; `SIGNOFF_FLAGS=--release` makes the level runs the release runs |
| `make spare-pictures` | each level's final placement with its spare gates, flops and ties drawn apart, written to `runs/spares-LEVEL.png` |
| `make edge-slack-itp_table`, `make edge-slack-nikau_itp` | worst setup slack at SS by pipeline edge and around each spare group, on the final database |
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
| spare groups: count by type, share of own logic, farthest row from a group, a tie of its own at every input, spare flops on their chain and tree; with the listing of every spare and its ties | `scripts/check_spares.py` | `check-spares-itp_table`, `check-spares-nikau_itp`, and `test-check-spares` on bad inputs (its hand-made case in CI) |
| the reference change (ECO 1's shape) mapped onto the top's spare types and given the spares within 50 um of its sites | `scripts/spare_reference.py` | `check-spare-reference`, and `test-spare-reference` on a short DEF in CI |
| hand-off views read back, with equal ports in LEF, Liberty and netlist and every loaded net annotated | `scripts/check_views.py` | `check-views`, and `test-check-views` on bad inputs in CI |
| property proof that the refill victim's check of an empty register 2 is redundant (top control mutant 103) | `scripts/prove_victim.py` | `check-victim-proof`, and `test-prove-victim` on bad inputs in CI |

An item that fails and stays open is listed with its reason in
`scripts/open_items.txt`. The floorplan and outline checks print it as
OPEN and pass on it, and fail if a listed item passes. At release 1.5 the
list holds no item.

No SDC limits clock-path slew, so no clock-slew script is needed.

## Documents

- [doc/release.rst](doc/release.rst): releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0, their hand-off sets and their known weaknesses
- [doc/plan.rst](doc/plan.rst): the implementation plan, with floorplan, clocking and the derivation of sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, fully enough to verify from
- [doc/memory_plan.rst](doc/memory_plan.rst): the memory plan for the rebank
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): integration notes and hand-off views
- [runs/](runs/): the run table `runs/runs.csv` and a record of each run that decided something
