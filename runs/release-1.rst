Release 1.0 runs
================

We cloned the repository at commit 26c93b2 into an empty folder, linked
``build/`` to an empty folder, and ran on this machine (15 cores):

::

   make handoff THREADS=8                              358 s
   make signoff THREADS=8 SIGNOFF_FLAGS=--release     2,684 s

``SIGNOFF_FLAGS=--release`` passes ``--release`` to the sign-off command of
each level, so one ``make signoff`` made both release runs, each with its
own ``--out`` under ``build/signoff/``. The run started at 20:42:51 UTC and
ended at 21:33:33 UTC. The layouts are byte for byte those of the build
that nikau_itp-signoff-5 judged (the top's ECO DEF and the partition's have
equal sums).

Verdicts
--------

::

   SIGNOFF PASS itp_table: 28 passed; not applicable: lock, frozen, antenna,
   levels, goals, faults
   SIGNOFF PASS nikau_itp: 30 passed; not applicable: lock, frozen, antenna,
   faults
   make signoff: every level and check passed

Both report files carry ``"release": true`` and an empty list of checks not
run. The lock check has nothing to compare in a clone, which holds no copy
of the locked limits beside it; in the working checkout it passed
(nikau_itp-signoff-5). ``signoff/pending`` is empty.

Own checks
----------

============================  ======  =========================================
check                         result  figures
============================  ======  =========================================
check-scan-itp_table          pass    4 chains of 893, 893, 893 and 890 flops
check-scan-nikau_itp          pass    16 ``core_clk`` chains of 2,147 to 2,161
                                      flops with one lockup latch each, and
                                      203 ``apb_clk`` flops
check-unknowns                pass    0 unknowns in 1,247 core and 156 APB
                                      checks
check-flat-timing             pass    func SS setup +31.3 ps, func FF hold
                                      +10.2 ps, shift SS setup +248.1 ps,
                                      shift FF hold +10.2 ps
check-ir-split                pass    0.432% + 1.978% = 2.410% (limits 1%,
                                      2%, 3%)
check-floorplan-itp_table     pass    22 passed, 1 open (utilization 53.4%
                                      against 52 +- 0.79)
check-floorplan-nikau_itp     pass    47 passed
check-outline-itp_table       pass    1 open (19,519 shapes up to 23 nm past
                                      the outline)
check-outline-nikau_itp       pass    every shape inside the die
check-withdrawn               pass    74 files, 0 instances
check-slvt                    pass    partition 1.2% of 16,901 cells, top 0%
                                      of 36,983
check-views                   pass    2 levels, 0 faults
============================  ======  =========================================

Report lines
------------

::

   itp_table  slack setup/func/SS 0.006286 ns, up_hist[353] to
              g_hist_slice[2].update_slice_q[97]$_DFF_P_/D
   itp_table  slack hold/func/FF 0.004518 ns, lk_hist[491] to
              g_hist_slice[3].lookup_slice_q[107]$_DFF_P_/D
   itp_table  ir drop/VDD 0.43171 % (at most 1)
   itp_table  power total 19.63 mW on the run test=workload, mode func,
              corner TT
   itp_table  mutants all 30 of 30 caught; control 20 of 20 caught
   nikau_itp  slack setup/func/SS 0.14018 ns, retire_target[11] to
              u_retire.group_target[11]$_DFF_P_/D
   nikau_itp  slack hold/func/FF 0.012538 ns
   nikau_itp  clocks port_skew/func/SS/core_clk 0.013546 ns (at most 0.0625)
   nikau_itp  ir drop/VSS 1.9779 % (at most 2)
   nikau_itp  power total 179.9 mW on the run test=workload, mode func,
              corner TT
   nikau_itp  goals die_area_um2 1.3326e+05 (at most 1.3326e+05)
   nikau_itp  mutants all 30 of 30 caught; control 19 of 20 caught
   nikau_itp  drc deck ran 258 rules, 0 markers

The check times were 631 s for the partition and 1,634 s for the top, whose
mutant check took 1,400 s and its rule deck most of the rest.

After the run
-------------

``make integration-figures RUN=release-1 RUN_COMMIT=26c93b2`` wrote the
tables of ``doc/generated/`` from this build. ``make hold-cells-nikau_itp``
counted 3,615 hold cells in the top, 965 of them on scan links. The
placement and layout pictures in ``runs/`` were drawn from a build of the
same commit in the working checkout, whose top DEF equals this one.

What was not run
----------------

- Capture mode is not timed, as before.
- The partition keeps its open items: starting utilization (53.4%), the
  plan's margins (+6.3 ps setup, +4.5 ps hold against 10 ps and 5 ps) and
  the edge shapes past its outline.
