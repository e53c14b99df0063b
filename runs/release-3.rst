Release 1.2 runs (release-3)
============================

We cloned the repository at commit 3bbf589 into an empty folder, linked
``build/`` to an empty folder, and ran on this machine (15 cores):

::

   make handoff THREADS=8                                252 s
   make signoff THREADS=8 SIGNOFF_FLAGS=--release     2,990 s

``SIGNOFF_FLAGS=--release`` passes ``--release`` to the sign-off command of
each level, so one ``make signoff`` made both release runs, each with its
own ``--out`` under ``build/signoff/``. The two commands ran from 11:18:22
to 12:12:24 UTC. Every file of both levels' hand-off sets equals the
working checkout's build, which the whole runs itp_table-signoff-6 and
nikau_itp-signoff-7 judged. CI (``.ci/run``) ran beside it from another
clean clone at the same commit (runs/ci-1.rst, seventh run).

A first clone at commit 904f7eb (the hand-off views' commit) built the same
hand-off set (make handoff, 324 s) and was stopped in its partition release
run: at that commit ``runs/signoff.csv`` still held release 1.1's figures,
which sign-off's record check compares with, and the whole runs' figures
were committed after it (8567b22). Commit 3bbf589 differs from 904f7eb only
in run records and documents.

Verdicts
--------

::

   SIGNOFF PASS itp_table: 29 passed; not applicable: frozen, antenna,
   levels, goals, faults
   SIGNOFF PASS nikau_itp: 31 passed; not applicable: frozen, antenna,
   faults
   make signoff: every level and check passed

The record check passed at both levels (16 and 18 figures within 2% of
runs/signoff.csv, which the whole runs wrote), and so did the lock check
(0 of 38 locked files missing or changed). Both report files carry
``"release": true`` and an empty list of checks not run.
``signoff/pending`` and ``scripts/open_items.txt`` hold no item.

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
check-flat-timing             pass    func SS setup +44.6 ps, func FF hold
                                      +11.0 ps, shift SS setup +113.3 ps,
                                      shift FF hold +11.0 ps; hold through a
                                      partition input +43.8 ps at FF
                                      (``scan_in[6]`` to
                                      ``u_table3/g_hist_slice[1]``
                                      ``.lookup_slice_q[80]``), +127.4 ps at
                                      SS
check-ir-split                pass    0.436% + 1.610% = 2.045% (limits 1%,
                                      2%, 3%)
check-floorplan-itp_table     pass    23 passed, none open
check-floorplan-nikau_itp     pass    47 passed
check-outline-itp_table       pass    every shape inside the outline
check-outline-nikau_itp       pass    every shape inside the die
check-withdrawn               pass    74 files, 0 instances
check-slvt                    pass    partition 1.0% of 17,022 cells, top
                                      0% of 39,164
check-views                   pass    2 levels, 0 faults
check-victim-proof            pass    bank and table jobs, every named
                                      property found
============================  ======  =========================================

Report lines
------------

::

   itp_table  slack setup/func/SS 0.014754 ns, rst_n to rst_n_q$_DFF_P_/D
   itp_table  slack hold/func/FF 0.010976 ns, rs_offset0[12]$_DFF_P_/QN to
              rs_offset0[6]$_DFF_P_/SI
   itp_table  clocks port_skew/func/SS/core_clk 0.020806 ns (at most 0.0625)
   itp_table  ir drop/VDD 0.43557 %, drop/VSS 0.42629 % (at most 1)
   itp_table  power total 19.49 mW on the run test=workload, mode func,
              corner TT
   itp_table  mutants all 30 of 30 caught; control 20 of 20 caught
   nikau_itp  slack setup/func/SS 0.091884 ns, retire_target[7] to
              u_retire.group_target[7]$_DFF_P_/D
   nikau_itp  slack hold/func/FF 0.012164 ns, u_select.valid_edge5[0] to
              u_select.hit[2] (SI)
   nikau_itp  clocks port_skew/func/SS/core_clk 0.034702 ns (at most 0.0625)
   nikau_itp  ir drop/VDD 1.4346 %, drop/VSS 1.6097 % (at most 2)
   nikau_itp  power total 178.8 mW on the run test=workload, mode func,
              corner TT
   nikau_itp  goals die_area_um2 1.3326e+05 (at most 1.3326e+05)
   nikau_itp  mutants all 30 of 30 caught; control 19 of 20 caught

After the run
-------------

In the clone, ``make integration-figures RUN=release-3 RUN_COMMIT=3bbf589``
and ``make port-arrivals RUN=release-3 RUN_COMMIT=3bbf589`` wrote the
tables of ``doc/generated/`` from this build, and ``make pin-map`` gave pin
maps equal to the committed ones but for the DEF sums in their headers.
``make hold-cells-nikau_itp`` counted 5,914 hold cells in the top, 1,083
of them on scan links and 2 on paths into a partition input, and ``make
port-delay-cells`` 1,701 delay cells in the partition, 880 of them on port
paths. The pictures in ``runs/`` were drawn from the working checkout's
build, whose hand-off set equals this one's.

What was not run
----------------

- Capture mode is not timed, as before.
- Releases 1.1 (commit 209360b) and 1.0 (commit 26c93b2) were not built
  again.
