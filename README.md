# Nikau-ITP

Nikau-ITP is the indirect target predictor of a server core's front end. It
predicts the targets of indirect jumps for two fetch blocks every core cycle
from eight tagged tables of growing history length, and trains them on
retired jumps. Each table is a hardened partition, `itp_table`, with four
`fakeram7_128x64` macros (32 in all). The top, `nikau_itp`, holds the path
histories, the retire queue, dispatch, the 32-entry region table, the final
select and the APB4 registers. The block is implemented on ASAP7 at 800 MHz.

![routed nikau_itp top](runs/nikau_itp-layout.png)

The routed top (run nikau_itp-signoff-4): the west column holds T0, T1, the
hub and T5 to T7, the east column T2 to T4 under the band, and the M7
broadcast wiring runs north and south over the partitions. The routed
partition is in `runs/itp_table-layout.png`. The top's placement by cell
class (partitions, hub, band and channel cells, broadcast repeaters, hold
cells) is in `runs/nikau_itp-placement.png`, drawn by `make
placement-picture-nikau_itp` from the ECO database of run
nikau_itp-signoff-4 (built at commit e6223f5).

## Targets and results

Both levels are signed off on the RTL with three set registers a bank.
Figures come from the runs named in the last column: the partition's whole
sign-off itp_table-signoff-4 and the top's nikau_itp-signoff-4, both built
with `THREADS=8` at commit e6223f5 and byte for byte equal to the build of
`make signoff` in a clean clone (runs/make-signoff-1.rst, commit 98ce6d2),
which also gives the own checks' figures. Figures that rest on the SRAM's typical-only
timing view carry the 10% derate and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 40 ps uncertainty | 800 MHz | partition +6.3 ps, top +53.9 ps, flat +31.3 ps | itp_table-signoff-4, nikau_itp-signoff-4, `check-flat-timing` |
| hold at FF (and SS), 8 ps uncertainty | met | partition +4.5 ps, top +7.4 ps, flat +9.0 ps | same |
| sign-off margins of the plan, 10 ps setup and 5 ps hold | none stated | partition short on both (+6.3, +4.5 ps), top met (+53.9, +7.4 ps) | same |
| scan shift mode at 100 MHz | met | 17 chains shift on the routed netlist, with a lockup latch where each chain leaves a partition | nikau_itp-signoff-4, `check-scan-nikau_itp` |
| lookup latency | 6 cycles | 6 in every bench run that looks up | bench, 11 runs |
| training rate with both ports busy | at least 500 updates per 1,000 cycles | 1,000 (workload, hotset, the loop run's three-block loop with its rows in one busy bank) | bench |
| training with four hot rows in one busy bank | stated bound | 15 per 1,000 cycles, as the interface specification states | bench, loop run |
| SLVT share | at most 32% of cells | partition 1.2% (9 logic cells and their fillers), top 0% | `check-slvt` |
| partition starting utilization | 52% | 53.4% on the outline frozen at RTL freeze, core 189.0 by 35.64 um | itp_table floorplan log, `check-floorplan-itp_table` |
| die area of the top | at most 133,256 um2 (outline goal) | 394.2 by 338.04 um box, 133,256 um2 | nikau_itp-signoff-4 |
| top channels between partitions | at most 12 um | 10.8 um facing, 11.99 um strip | `check-floorplan-nikau_itp` |
| routing layers | partition M1-M6, top M1-M7, M8 and M9 power | as specified, router violations 0 at both levels | signoff routing check |
| static IR drop per rail | 3%, split 1% partition and 2% top | partition 0.43%, top 1.97% with every partition at 19.6 mW | itp_table-signoff-4, nikau_itp-signoff-4 |
| power at the bench workload | none stated | 180.7 mW at TT | nikau_itp-signoff-4 |
| withdrawn `fakeram_256x64` | zero instances | 0 in every netlist, DEF and database | `check-withdrawn` |
| cells | about 170,000 placed, 32 macros | 39,113 at the top and 16,901 in each partition's netlist (174,321 in all), 32 macros | nikau_itp-signoff-4, `check-slvt` |
| cells per partition | about 19,000 (ceiling 38,000) | 13,021 synthesized | itp_table-signoff-4 |
| top's own cells | about 18,000 (ceiling 36,000) | 17,959 synthesized | nikau_itp-signoff-4 |

Lookups and training were measured in Verilator and in the simulator by
`tests/run_bench.sh` (22 runs, 11 in each). The partition is smaller than
planned because its update queue holds folded entries; the plan records the
measured size and the queue depth of 24 that came nearest to it.

The top's drop assumes a bump map, since the chip's is not yet known: each
rail is fed from staggered 16 um pads 50 um apart (the `[power]` table of
`signoff/nikau_itp.toml` gives the points). The M8 and M9 mesh repeats
every 5.4 um to carry the partitions' current.

## Status

Closed:

- RTL of both levels, the reference model and the self-checking testbench
  (11 runs), with mutants (partition 30 of 30 and 20 of 20 in control
  logic, top 30 of 30 and 19 of 20, with control survivor 103 judged
  equivalent in runs/nikau_itp-signoff-4.rst) and coverage passing under
  the sign-off command.
- Review row 16: a three-block loop whose rows share a bank that lookup 0
  reads every cycle trained at 15 updates per 1,000 cycles with two set
  registers a bank. With three a bank (commit d617875) it trains at 1,000.
- Both levels routed on their designed floorplans, with ECO stages on the
  routed databases, GDS, hand-off views (`make handoff`, checked by
  `check-views`, committed under `views/` and compared by sign-off), and
  whole sign-off runs that pass (`SIGNOFF PASS itp_table`, `SIGNOFF PASS
  nikau_itp`). `signoff/pending` is empty.
- The top's scan chains are ordered by clock leaf after the tree, with a
  `DLLx1` lockup latch where each chain leaves a partition. Hold cells fell
  from 6,701 to 3,281 on one placed database (runs/nikau_itp-holdcells-1.rst);
  the signed-off top has 5,565.
- `make signoff` from a clean clone: at commit 98ce6d2, after `make handoff
  THREADS=8` in the same clone (6 min 28 s), `make signoff THREADS=8` ran
  in 43 min 55 s. Both levels printed `SIGNOFF PASS` (28 and 30 checks,
  the record included) and every own check passed except the top's
  floorplan check, whose chain trace stopped at the new lockup latches.
  Commit 6086e76 fixes the trace, and the check alone then passes on the
  same build (47 of 47); `make signoff` has not been rerun since
  (runs/make-signoff-1.rst).
- RTL freeze at commit 821b27a. Three later changes carry their reason in
  the commit message: the retire PC fold behind its input register
  (7b4e3c2), the fetch PC fold behind the capture registers (ffa0d32) and
  the third set register a bank (d617875, review row 16). The outline is
  unchanged: an L of 394.2 by 338.04 um with the northeast quarter notched
  above 169.02 um and east of 197.04 um.

Open:

- The plan's sign-off margins (10 ps setup, 5 ps hold) are not reached in
  the partition: +6.3 ps setup on history inputs behind hold cells, and
  +4.5 ps hold. The top meets both (+53.9 ps, +7.4 ps).
- Four hot rows in one bank that lookups read every cycle train at about
  15 updates per 1,000 cycles (review row 22). The interface specification
  states this bound, and the bench tests it.
- The partition's ECO puts 9 SLVT cells on the input clock gates' enables;
  the rest of the design is RVT and LVT.
- The top's drop rests on an assumed bump map.
- `make signoff` has not been run whole again after the floorplan check's
  fix (6086e76); that check alone passes on the clean clone's build.
- The clock insertion delays and scan chain lengths in
  doc/integration.rst come from nikau_itp-signoff-3, before the
  three-register partition and the leaf-ordered chains.
- The partition's starting utilization is 53.4% on the frozen outline,
  against the specification's 52% (the floorplan check allows 1.5 points).
- CI (`.ci/run`) has not been run on this state.
- Release 1.0 (`signoff run --release` at each level from a clean clone,
  doc/release.rst and its tag) has not been run.

## Building and testing

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, place-and-route, simulation and equivalence
tools listed with their versions in [tools/README.rst](tools/README.rst),
OpenROAD (layout pictures), Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which `.ci/run` calls on a clean checkout, is

    make ci

It runs the testbench, coverage and mutants under `signoff run
signoff/nikau_itp.toml --only lock,design,bench,coverage,mutants`, the partition through global placement
with its constraint, macro and supply checks, the equivalence of that
netlist with the RTL, early sign-off of both levels, and the project's
floorplan, scan, withdrawn-macro and SLVT checks.

Other targets:

| target | what it builds |
|---|---|
| `make place-itp_table`, `make place-nikau_itp` | synthesis to detailed placement of one level |
| `make backend-itp_table`, `make backend-nikau_itp` | clock tree, routing, fill, GDS and views |
| `make handoff` | each level's hand-off views in `build/handoff/LEVEL/` with a list of their sums, then `make check-views` ([doc/integration.rst](doc/integration.rst)) |
| `make views-commit` | copies the built LEF and Liberty views into `views/`, which sign-off compares with the last hand-off |
| `make signoff` | every level from a clean checkout to GDS and hand-off views, the sign-off command on each level, then the project's own checks |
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
| zero instances of the withdrawn `fakeram_256x64` | `scripts/check_withdrawn.py` | `check-withdrawn` |
| SLVT share at most 32% of cells | `scripts/check_slvt.py` | `check-slvt` |
| hand-off views read back, with equal ports in LEF, Liberty and netlist and every loaded net annotated | `scripts/check_views.py` | `check-views`, and `test-check-views` on bad inputs in CI |

No SDC limits clock-path slew, so no clock-slew script is needed.

## Documents

- [doc/plan.rst](doc/plan.rst): the implementation plan, with floorplan, clocking and the derivation of sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, fully enough to verify from
- [doc/memory_plan.rst](doc/memory_plan.rst): the memory plan for the rebank
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): integration notes and hand-off views
- [runs/](runs/): the run table `runs/runs.csv` and a record of each run that decided something
