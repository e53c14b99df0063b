Release 1.1 runs (release-2)
============================

We cloned the repository at commit 209360b into an empty folder, linked
``build/`` to an empty folder, and ran on this machine (15 cores):

::

   make handoff THREADS=8                                238 s
   make signoff THREADS=8 SIGNOFF_FLAGS=--release     2,336 s

``SIGNOFF_FLAGS=--release`` passes ``--release`` to the sign-off command of
each level, so one ``make signoff`` made both release runs, each with its
own ``--out`` under ``build/signoff/``. The run started at 06:55:29 UTC and
ended at 07:38:23 UTC. Every file of both levels' hand-off sets equals the
working checkout's build at commit b2be49e, which the whole runs
itp_table-signoff-5 and nikau_itp-signoff-6 judged.

A first release run
-------------------

The same two commands in a clean clone at commit b2be49e (194 s and
2,449 s, from 06:03:40 to 06:47:43 UTC) gave ``SIGNOFF PASS`` at both
levels, and every own check but one passed:

::

   FAIL chain 16: clocked by ['None'], the plan has apb_clk
   scan shift nikau_itp: 17 chains, 34744 flops, 1 faults
   make signoff: failed: check-scan-nikau_itp

The rebuilt top's ``apb_clk`` tree has an inverter pair, at which the scan
check's clock trace stopped. Commit 209360b makes the trace pass through
inverters and count them, so that a flop behind an odd number fails as
clocked by ``apb_clk (inverted)``; a copy of the netlist with one of those
inverters made a buffer fails so. Nothing that the build reads changed,
and the hand-off sums of both clones are equal.

Verdicts
--------

::

   SIGNOFF PASS itp_table: 28 passed; not applicable: lock, frozen, antenna,
   levels, goals, faults
   SIGNOFF PASS nikau_itp: 30 passed; not applicable: lock, frozen, antenna,
   faults
   make signoff: every level and check passed

The record check passed at both levels (18 and 20 figures within 2% of
runs/signoff.csv).

Both report files carry ``"release": true`` and an empty list of checks not
run. The lock check has nothing to compare in a clone, which holds no copy
of the locked limits beside it; in the working checkout it passed
(itp_table-signoff-5, nikau_itp-signoff-6). ``signoff/pending`` and
``scripts/open_items.txt`` hold no item.

Own checks
----------

============================  ======  =========================================
check                         result  figures
============================  ======  =========================================
check-scan-itp_table          pass    4 chains, 3,569 flops, 0 faults
check-scan-nikau_itp          pass    17 chains, 34,744 flops with the
                                      partitions', 0 faults
check-unknowns                pass    0 unknowns in 1,247 core and 156 APB
                                      checks
check-flat-timing             pass    func SS setup +37.7 ps, func FF hold
                                      +11.7 ps, shift SS setup +207.3 ps,
                                      shift FF hold +11.7 ps
check-ir-split                pass    0.436% + 1.635% = 2.071% (limits 1%,
                                      2%, 3%)
check-floorplan-itp_table     pass    23 passed, none open (utilization
                                      51.85%, target 51.24 to 52)
check-floorplan-nikau_itp     pass    47 passed
check-outline-itp_table       pass    every shape inside the outline
check-outline-nikau_itp       pass    every shape inside the die
check-withdrawn               pass    74 files, 0 instances
check-slvt                    pass    partition 0.9% of 18,938 cells, top
                                      0% of 37,350
check-views                   pass    2 levels, 0 faults
check-victim-proof            pass    bank and table jobs, every named
                                      property found
============================  ======  =========================================

Report lines
------------

::

   itp_table  slack setup/func/SS 0.009311 ns, up_hist[55] to
              g_hist_slice[0].update_slice_q[55]$_DFF_P_/D
   itp_table  slack hold/func/FF 0.005465 ns, up_hist[22] to
              g_hist_slice[0].update_slice_q[22]$_DFF_P_/D
   itp_table  ir drop/VDD 0.43557 % (at most 1)
   itp_table  power total 19.81 mW on the run test=workload, mode func,
              corner TT
   itp_table  mutants all 30 of 30 caught; control 20 of 20 caught
   nikau_itp  slack setup/func/SS 0.06784 ns, retire_pc[42] to
              u_retire.group_pc[42]$_DFF_P_/D
   nikau_itp  slack hold/func/FF 0.015167 ns
   nikau_itp  clocks port_skew/func/SS/core_clk 0.023471 ns (at most 0.0625)
   nikau_itp  ir drop/VDD 1.3907 %, drop/VSS 1.6353 % (at most 2)
   nikau_itp  power total 181.6 mW on the run test=workload, mode func,
              corner TT
   nikau_itp  goals die_area_um2 1.3326e+05 (at most 1.3326e+05)
   nikau_itp  mutants all 30 of 30 caught; control 19 of 20 caught

The check times were about 490 s for the partition, whose mutant check
took 489 s, and 1,434 s for the top, whose mutant check took 1,322 s and its
rule deck most of the rest.

After the run
-------------

``make integration-figures RUN=release-2 RUN_COMMIT=209360b`` wrote the
tables of ``doc/generated/`` from this build, and ``make pin-map`` gave pin
maps equal to the committed ones. ``make hold-cells-nikau_itp`` counted
3,917 hold cells in the top, 1,059 of them on scan links (on the working
checkout's equal build). The placement and layout pictures in ``runs/``
were drawn from the working checkout's build, whose DEFs equal this one's.

What was not run
----------------

- Capture mode is not timed, as before.
- Release 1.0 (commit 26c93b2) was not built again; run rebuild-1 built
  commit 1f0e825, which differs from it only in the GDS merge's time
  stamps.
- CI ran at commit b2be49e (runs/ci-1.rst), not at 209360b, which changes
  only the scan check that CI does not run.
