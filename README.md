# Nikau-ITP

Nikau-ITP is the indirect target predictor of a server core's front end. It
predicts the targets of indirect jumps for two fetch blocks every core cycle
from eight tagged tables of growing history length, and trains them on
retired jumps. Each table is a hardened partition, `itp_table`, with four
`fakeram7_128x64` macros (32 in all). The top, `nikau_itp`, holds the path
histories, the retire queue, dispatch, the 32-entry region table, the final
select and the APB4 registers. The block is implemented on ASAP7 at 800 MHz.

![top placement by cell class](runs/nikau_itp-placement.png)

The top as released (run release-1, commit 26c93b2), drawn by cell class by
`make placement-picture-nikau_itp`: the west column holds T0, T1, the hub
and T5 to T7, and the east column T2 to T4 under the band. Channel and strip
cells, the broadcast repeaters of the column nets and the hold cells are
drawn apart from the hub's logic. The routed top is in
`runs/nikau_itp-layout.png` and the routed partition in
`runs/itp_table-layout.png`. In the routed picture, the shapes drawn below
the south edge at the strip and beside the west edge are not in the GDS,
whose every shape `check-outline-nikau_itp` finds inside the die. They sit
where the south and west pins are, so we take them for the viewer's pin
markers.

## Targets and results

Release 1.0 is commit 26c93b2, tagged `v1.0` (doc/release.rst). Its
figures come from run release-1 (runs/release-1.rst): in a clean clone at
that commit, `make handoff THREADS=8` and then `make signoff THREADS=8
SIGNOFF_FLAGS=--release`, which made the sign-off command's release run of
each level. Figures that
rest on the SRAM's typical-only timing view carry the 10% derate and are
estimates.

| target | specification | measured | source in release-1 |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 40 ps uncertainty | 800 MHz | partition +6.3 ps, top +140.2 ps, flat +31.3 ps | sign-off slack at each level, `check-flat-timing` |
| hold at FF (and SS), 8 ps uncertainty | met | partition +4.5 ps, top +12.5 ps, flat +10.2 ps at FF | same |
| sign-off margins of the plan, 10 ps setup and 5 ps hold | none stated | partition short on both (+6.3, +4.5 ps), top met (+140.2, +12.5 ps) | same |
| scan shift mode at 100 MHz | met | 17 chains shift on the routed netlist, with a lockup latch where each chain leaves a partition | top sign-off, `check-scan-nikau_itp` |
| lookup latency | 6 cycles | 6 in every bench run that looks up | bench, 11 runs |
| training rate with both ports busy | at least 500 updates per 1,000 cycles | 1,000 (workload, hotset, the loop run's three-block loop with its rows in one busy bank) | bench |
| training with four hot rows in one busy bank | stated bound | 15 per 1,000 cycles, as the interface specification states | bench, loop run |
| SLVT share | at most 32% of cells | partition 1.2% (the ECO's 9 enable cells and their fillers), top 0% | `check-slvt` |
| partition starting utilization | 52% | 53.4% on the outline frozen at RTL freeze, core 189.0 by 35.64 um (open) | `check-floorplan-itp_table` |
| die area of the top | at most 133,256 um2 (outline goal) | 394.2 by 338.04 um box, 133,256 um2 | top sign-off goals |
| top channels between partitions | at most 12 um | 10.8 um facing, 11.99 um strip | `check-floorplan-nikau_itp` |
| routing layers | partition M1-M6, top M1-M7, M8 and M9 power | as specified, router violations 0 at both levels | sign-off routing check |
| static IR drop per rail | 3%, split 1% partition and 2% top | partition 0.43%, top 1.98% with every partition at 19.6 mW | sign-off ir check, `check-ir-split` |
| power at the bench workload | none stated | 179.9 mW at TT | top sign-off power check |
| withdrawn `fakeram_256x64` | zero instances | 0 in every netlist, DEF and database | `check-withdrawn` |
| cells | about 170,000 placed, 32 macros | 36,983 at the top and 16,901 in each partition (172,191 in all), 32 macros | sign-off placement figures |
| cells per partition | about 19,000 (ceiling 38,000) | 13,021 synthesized | partition sign-off |
| top's own cells | about 18,000 (ceiling 36,000) | 17,959 synthesized | top sign-off |

Lookups and training were measured in Verilator and in the simulator by
`tests/run_bench.sh` (22 runs, 11 in each). The partition is smaller than
planned because its update queue holds folded entries; the plan records the
measured size and the queue depth of 24 that came nearest to it.

The top's drop assumes a bump map, since the chip's is not yet known: each
rail is fed from staggered 16 um pads 50 um apart (the `[power]` table of
`signoff/nikau_itp.toml` gives the points). The M8 and M9 mesh repeats
every 5.4 um to carry the partitions' current.

## Status

Status at commit 26c93b2, from run release-1, and at commit 1f0e825, from
run rebuild-1 (runs/rebuild-1.rst), which built the design again on a new
machine and passed the same release runs with the sign-off command 1.6d,
with every figure equal to release-1's. At commit 862060e `make signoff`
with `SIGNOFF_FLAGS=--release` passed both levels again and all 13 own
checks, the property proof of the refill victim among them.

Closed:

- Release runs of both levels: `SIGNOFF PASS itp_table` (28 checks) and
  `SIGNOFF PASS nikau_itp` (30 checks) with `--release`, from a clean clone
  with an empty `build/`. `signoff/pending` is empty.
  `make signoff` then passed all 12 of the project's own checks (44 min
  44 s after `make handoff`, 5 min 58 s); the partition's utilization and
  outline items print OPEN from the open list (below).
- RTL of both levels, the reference model and the self-checking testbench
  (11 runs), with mutants (partition 30 of 30 and 20 of 20 in control
  logic, top 30 of 30 and 19 of 20, with control survivor 103 proved
  equivalent at commit 097ae0e, runs/victim-proof-1.rst) and coverage
  passing under the sign-off command.
- Review row 16: a three-block loop whose rows share a bank that lookup 0
  reads every cycle trained at 15 updates per 1,000 cycles with two set
  registers a bank. With three a bank (commit d617875) it trains at 1,000.
- Both levels routed on their designed floorplans, with ECO stages on the
  routed databases, GDS and hand-off views (`make handoff`, checked by
  `check-views`, committed under `views/` and compared by sign-off).
- Nothing of the top's GDS lies outside its die. The top's rows now stop two
  rows short of its south and north edges (commit e700b35), where the
  strip's edge rails and their vias had reached 9 to 23 nm past the die
  (runs/nikau_itp-signoff-5.rst).
- The top's scan chains are ordered by clock leaf after the tree, with a
  lockup latch where each chain leaves a partition. The released top has
  3,615 hold cells (`make hold-cells-nikau_itp`).
- The integration notes take their build figures (notch, clock insertion
  delays, scan chains, drop, power) from `make integration-figures`, run on
  the release build.
- CI (`.ci/run`) passed at the last landing in 766 s with its steps in
  series. It now runs the mutants beside the bench and the partition flow.
  From a clean clone, all steps passed in 704 s in series (commit c6d2bd0)
  and in 406 s in two lanes (commit c6ea211), in 450 s at commit 7180677
  with a build running beside it, and in 456 s at commit 362a195 with the
  two property-proof steps added (13 steps), with every step's time in
  runs/ci-1.rst.
- Every file of the hand-off set repeats byte for byte from build to build.
  The top's GDS carried the time of its merge in its headers until commit
  1f0e825, so its sum in doc/release.rst is of the release-1 build alone.
- RTL freeze at commit 821b27a. Three later changes carry their reason in
  the commit message: the retire PC fold behind its input register
  (7b4e3c2), the fetch PC fold behind the capture registers (ffa0d32) and
  the third set register a bank (d617875, review row 16). The outline is
  unchanged: an L of 394.2 by 338.04 um with the northeast quarter notched
  above 169.02 um and east of 197.04 um.

Open:

- The partition's starting utilization is 53.4% on the frozen outline,
  against the specification's 52% within one row pair (0.79 points). The
  third set register a bank came after RTL freeze. `check-floorplan-itp_table`
  prints this item as OPEN from `scripts/open_items.txt`, and the plan
  (Starting utilization on the final RTL) gives what the next outline must
  add.
- The partition's rows run from edge to edge of its frozen outline, so its
  edge rails, their vias and cell layers reach up to 23 nm past it, into the
  top's margins (`check-outline-itp_table`, listed open).
- The plan's sign-off margins (10 ps setup, 5 ps hold) are not reached in
  the partition: +6.3 ps setup on history inputs behind hold cells, whose
  registers are clocked about 35 ps ahead of the mean, and +4.5 ps hold.
  The top meets both.
- Four hot rows in one bank that lookups read every cycle train at about
  15 updates per 1,000 cycles (review row 22). The interface specification
  states this bound, and the bench tests it.
- The partition's ECO puts 9 SLVT cells on the input clock gates' enables;
  the rest of the design is RVT and LVT.
- The top's drop rests on an assumed bump map.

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
synthesis, the project's floorplan, SLVT and view checks, and the refill
victim's property proofs with their failure cases. The withdrawn-macro check
follows both. Each step prints its time.

Other targets:

| target | what it builds |
|---|---|
| `make place-itp_table`, `make place-nikau_itp` | synthesis to detailed placement of one level |
| `make backend-itp_table`, `make backend-nikau_itp` | clock tree, routing, fill, GDS and views |
| `make handoff` | each level's hand-off views in `build/handoff/LEVEL/` with a list of their sums, then `make check-views` ([doc/integration.rst](doc/integration.rst)) |
| `make views-commit` | copies the built LEF and Liberty views into `views/`, which sign-off compares with the last hand-off |
| `make signoff` | every level from a clean checkout to GDS and hand-off views, the sign-off command on each level, then the project's own checks; `SIGNOFF_FLAGS=--release` makes the level runs the release runs |
| `make integration-figures RUN=name` | the build's figures for doc/integration.rst, written to `doc/generated/` |
| `make placement-picture-nikau_itp`, `make layout-picture-nikau_itp` | the committed pictures of the top |
| `tests/run_bench.sh` | every bench run in Verilator and in the simulator |

`build/` holds every result and is never committed.

## Own checks

The sign-off command does not make these checks, so the project's scripts
do. Each was seen to fail once on a bad input.

| check | script | target |
|---|---|---|
| scan shift through every chain of each level's final netlist | `scripts/scan_shift.py` | `check-scan-itp_table`, `check-scan-nikau_itp` |
| no control output unknown after reset, four-state RTL run | `scripts/check_unknowns.py` | `check-unknowns` |
| flat timing across the hierarchy, both modes, SS and FF | `scripts/flat_timing.py` | `check-flat-timing` |
| static drop split, 1% partition and 2% top | `scripts/check_ir_split.py` | `check-ir-split` |
| utilization, keep-outs, pin sides, macro orientation, channels, layers, chains | `scripts/check_floorplan.py` | `check-floorplan-itp_table`, `check-floorplan-nikau_itp` |
| every shape of a level's GDS inside its die | `scripts/check_outline.py` | `check-outline-itp_table`, `check-outline-nikau_itp` |
| zero instances of the withdrawn `fakeram_256x64` | `scripts/check_withdrawn.py` | `check-withdrawn` |
| SLVT share at most 32% of cells | `scripts/check_slvt.py` | `check-slvt` |
| hand-off views read back, with equal ports in LEF, Liberty and netlist and every loaded net annotated | `scripts/check_views.py` | `check-views`, and `test-check-views` on bad inputs in CI |
| property proof that the refill victim's check of an empty register 2 is redundant (top control mutant 103) | `scripts/prove_victim.py` | `check-victim-proof`, and `test-prove-victim` on bad inputs in CI |

An item that fails and stays open is listed with its reason in
`scripts/open_items.txt`. The floorplan and outline checks print it as
OPEN and pass on it, and fail if a listed item passes.

No SDC limits clock-path slew, so no clock-slew script is needed.

## Documents

- [doc/release.rst](doc/release.rst): release 1.0, its hand-off set and its known weaknesses
- [doc/plan.rst](doc/plan.rst): the implementation plan, with floorplan, clocking and the derivation of sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, fully enough to verify from
- [doc/memory_plan.rst](doc/memory_plan.rst): the memory plan for the rebank
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): integration notes and hand-off views
- [runs/](runs/): the run table `runs/runs.csv` and a record of each run that decided something
