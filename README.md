# Nikau-ITP

Nikau-ITP is the indirect target predictor of a server core's front end. It
predicts the targets of indirect jumps for two fetch blocks every core cycle
from eight tagged tables of growing history length, and trains them on
retired jumps. Each table is a hardened partition, `itp_table`, with four
`fakeram7_128x64` macros (32 in all). The top, `nikau_itp`, holds the path
histories, the retire queue, dispatch, the 32-entry region table, the final
select and the APB4 registers. The block is implemented on ASAP7 at 800 MHz.

![routed nikau_itp top](runs/nikau_itp-layout.png)

The routed top (run nikau_itp-signoff-3): the west column holds T0, T1, the
hub and T5 to T7, the east column T2 to T4 under the band, and the M7
broadcast wiring runs north and south over the partitions. The routed
partition is in `runs/itp_table-layout.png`.
The top's placement by cell class (partitions, hub, band and channel cells, broadcast repeaters, hold cells) is in `runs/nikau_itp-placement.png`, drawn by `make placement-picture-nikau_itp` from the ECO DEF of run nikau_itp-signoff-3 (built at commit 916cf35).

## Targets and results

Both levels are signed off. Figures come from the runs named in the last
column: the partition's whole sign-off itp_table-signoff-3 and the top's
nikau_itp-signoff-3, both built with `THREADS=8` at commit 916cf35, where
the partition's database is that of commit b804af5. Each run's record in
`runs/` gives its commands and report lines. Figures that rest on the
SRAM's typical-only timing view carry the 10% derate and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 40 ps uncertainty | 800 MHz | partition +2.0 ps, top +66.6 ps, flat +36.0 ps | itp_table-signoff-3, nikau_itp-signoff-3, `check-flat-timing` |
| hold at FF (and SS), 8 ps uncertainty | met | partition +3.4 ps, top +2.5 ps, flat +9.3 ps | same |
| scan shift mode at 100 MHz | met | top setup +145.6 ps, hold +2.5 ps; 17 chains shift on the routed netlist | nikau_itp-signoff-3, `check-scan-nikau_itp` |
| lookup latency | 6 cycles | 6 in every bench run | bench, 11 runs |
| training rate with both ports busy | at least 500 updates per 1,000 cycles | 1,000 (workload, hotset, loop) | bench |
| SLVT share | at most 32% of cells | 0% (RVT and LVT only) | `check-slvt` |
| partition starting utilization | 52% | 51.3%, core 189.0 by 35.64 um | itp_table-route-1 |
| top channels between partitions | at most 12 um | 10.8 um facing, 11.99 um strip | `check-floorplan-nikau_itp` |
| routing layers | partition M1-M6, top M1-M7, M8 and M9 power | as specified, router violations 0 at both levels | signoff routing check |
| static IR drop per rail | 3%, split 1% partition and 2% top | partition 0.43%, top 1.96% with every partition at 19.6 mW | itp_table-signoff-3, nikau_itp-signoff-3 |
| power at the bench workload | none stated | 179.9 mW, of which the partitions 156.8 mW | nikau_itp-signoff-3 |
| withdrawn `fakeram_256x64` | zero instances | 0 in every netlist, DEF and database | `check-withdrawn` |
| cells | about 170,000 placed, 32 macros | 42,310 placed at the top and 16,761 in each partition's netlist (176,400 in all), 32 macros | nikau_itp-signoff-3, `check-slvt` |
| cells per partition | about 19,000 (ceiling 38,000) | 12,228 synthesized | itp_table-signoff-3 |
| top's own cells | about 18,000 (ceiling 36,000) | 17,761 synthesized | nikau_itp-signoff-3 |

Lookups and training were measured in Verilator and in the simulator by
`tests/run_bench.sh`. The partition is smaller than planned because its
update queue holds folded entries; the plan records the measured size and
the queue depth of 24 that came nearest to it.

The top's drop assumes a bump map, since the chip's is not yet known: each
rail is fed from staggered 16 um pads 50 um apart (the `[power]` table of
`signoff/nikau_itp.toml` gives the points). The M8 and M9 mesh repeats
every 5.4 um to carry the partitions' current.

## Status

Closed:

- RTL of both levels, the reference model and the self-checking testbench
  (12 runs), with mutants (partition 28 of 30 and 20 of 20 in control
  logic, top 29 of 30 and 20 of 20, in runs of the mutant check after the
  last bench changes) and coverage passing under the sign-off command.
- Both levels routed on their designed floorplans, with ECO stages on the
  routed databases, GDS, the partition's LEF and Liberty views, and whole
  sign-off runs that pass (`SIGNOFF PASS itp_table`, `SIGNOFF PASS
  nikau_itp`). `signoff/pending` is empty.
- The project's own checks pass on the final netlists: scan shift through
  all 4 and 17 chains, flat timing in both modes at SS and FF, the unknown
  check, floorplan and channel checks, the withdrawn macro and the SLVT
  share. The drop split holds (0.43% against 1%, 1.96% against 2%).
- RTL freeze at commit 821b27a. Two later changes carry their reason from a
  report in the commit message: the retire PC fold moved behind its input
  register (7b4e3c2, flat timing) and the fetch PC fold behind the capture
  registers (ffa0d32, the routed top's timing). The outline is unchanged:
  an L of 394.2 by 338.04 um with the northeast quarter notched above
  169.02 um and east of 197.04 um, derived in the plan's Floorplan section.

Open:

- `make signoff` ran from a clean clone of commit b444a16 in 33 minutes,
  after that clone had built both levels with `make backend-itp_table
  backend-nikau_itp THREADS=8` at commit 916cf35 (its DEFs equal the ones
  signed off, byte for byte). Both sign-off steps printed `SIGNOFF PASS`
  (27 and 29 checks) and every own check passed, yet make counted the two
  sign-off steps as misses, because they matched the verdict line exactly
  and the command appends the level and its counts. Commit 497ab66 matches
  the line's start instead; `make signoff` has not been run again since.
- Hold margins are thin: +3.4 ps in the partition and +2.5 ps at the top
  at FF, +9.3 ps in flat timing.
- About 10,000 of the top's cells are hold delay cells, most of them on
  scan shift paths, and 477 were trimmed again by the top's ECO.
- Mutants that survive: partition 14 and top 23 (same-bank queue order when
  a younger head sits in a lower slot), with no directed case yet; the
  partition's 29 (`lookup_skip_q` not reset) is judged equivalent, since the
  partition's reset always lasts two edges.
- The scan chains have no lockup latch at the partition links, unlike the
  plan; shift-mode hold passes.
- Three hot rows in one bank of a table that lookups use every cycle still
  limit training to about one update in 64 cycles (plan review, row 16);
  the specification states the bound.
- The bench's own weaknesses: `tests/run_bench.sh` counts the simulator's
  twelve runs as one line, and the `tables` and `queue` runs measure no
  lookup latency.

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
