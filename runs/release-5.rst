Release 1.4 runs (release-5)
============================

We cloned the repository at commit 51acfeb into an empty folder, linked
``build/`` to an empty folder, and ran on this machine (15 cores):

::

   make handoff THREADS=8                                368 s
   make signoff THREADS=8 SIGNOFF_FLAGS=--release     4,637 s

``make handoff`` now builds release 1.4's hand-off beside release 1.3's,
and ``make signoff`` builds every level, ECO 1 included, makes the release
run of each (the partition, release 1.3's top, the partition again in the
ECO's patched copy, and the ECO'd top) and then the project's own checks
of both tops. The two commands ran from 20:00:43 to 21:24:08 UTC. CI
(``.ci/run``) passed at the same commit in another clean clone beside it
(runs/ci-1.rst, eleventh run).

The ECO'd top's release run failed its rebuilt views as well as its open
goal. Its repair stage had read two lists that only an earlier build
writes, so the working build, whose views were committed, held 95 other
nets while routing than this empty folder did. Commit e923751 makes the
stages read only the import's lists; the working build then gave this
clone's hand-off byte for byte, and its views were committed. The same
clone was brought to e923751 (``git pull``; the commit also carries
abd952c's longer twelfth bench run), the ECO's stages were built again
there, and its release run was made again (below). Nothing of the
partition or release 1.3's top changed between the two commits.

Verdicts
--------

At 51acfeb:

::

   SIGNOFF PASS itp_table: 29 passed; not applicable: frozen, antenna,
   levels, goals, faults
   SIGNOFF PASS nikau_itp: 31 passed; not applicable: frozen, antenna,
   faults
   SIGNOFF PASS itp_table: 28 passed; not applicable: lock, frozen,
   antenna, levels, goals, faults                      (in the patched copy)
   SIGNOFF FAIL nikau_itp-eco1 (not signed off): 29 passed; failed:
   rebuilt, goals; not applicable: lock, antenna, faults
   make signoff: failed: verdict-nikau_itp_eco1

The ECO again in the same clone at e923751 (``make backend-nikau_itp_eco1
handoff-eco1`` 77 s, then ``make verdict-nikau_itp_eco1
SIGNOFF_FLAGS=--release`` 1,436 s, 21:24 to 21:49 UTC):

::

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  frozen       9 of 9 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  bench        16 of 16 items passed, 285 s
   PASS  mutants      2 of 2 items passed, 1287 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 1216 (at most 663) [open: ...]
   SIGNOFF FAIL nikau_itp-eco1 (not signed off): 30 passed; failed: goals;
   not applicable: lock, antenna, faults

With ``--release`` the open row counts as a failure, so the ECO's release
run fails on ``nets_rerouted`` alone: release 1.4 is not signed off. Its
stages took 77 s in this clone from the changed scripts on (import to
finish, GDS and views; the cone search took about 45 s in the first build).

The partition's and release 1.3's top's record and lock checks passed
(18 and 20 record items, 3 lock items each). In the patched copy the lock
check is not applicable, since no shared folder stands beside it; the ECO's
record check passed (20 items). Release 1.3's hand-off set equals run
release-4's file for file, and the partition's too.

Own checks
----------

All passed at 51acfeb. The ECO's layout at e923751 is byte for byte the one
they judged (the hand-off sums below), so they were not run again.

============================  ======  =========================================
check                         result  figures
============================  ======  =========================================
check-scan-itp_table          pass    4 chains, 3,569 flops, 0 faults
check-scan-nikau_itp          pass    17 chains, 34,744 flops, 0 faults
check-unknowns                pass    0 unknowns in 1,247 core and 156 APB
                                      checks
check-flat-timing             pass    func SS setup +44.6 ps, FF hold
                                      +8.6 ps, shift SS +128.7 ps; hold into
                                      partitions +56.5 ps; ``scan_en`` at
                                      most 3,482.3 ps against 3.8 ns
check-port-budgets            pass    least margin 9.1 ps
                                      (``u_table5/up_hist[381]``)
check-ir-split                pass    0.436% + 1.610% = 2.045% (limit 3%)
check-floorplan-itp_table     pass    23 passed, utilization 51.85%
check-floorplan-nikau_itp     pass    47 passed
check-outline-*               pass    every shape inside the die
check-withdrawn               pass    75 files read, 0 failed
check-slvt                    pass    partition 1.0%, top 0.0%
check-views                   pass    2 levels read, 0 failed
check-victim-proof            pass    bank: prove and cover; table: prove
check-scan-eco1               pass    17 chains, 34,768 flops, 0 faults
check-flat-timing-eco1        pass    func SS setup +31.6 ps, FF hold
                                      +1.6 ps (at ``pred_target1[13]``),
                                      shift SS +121.9 ps; hold into
                                      partitions +48.8 ps; ``scan_en`` at
                                      most 3,480.0 ps
check-port-budgets-eco1       pass    least margin 1.8 ps
                                      (``u_table5/up_hist[381]``)
check-ir-split-eco1           pass    0.436% + 1.610%
check-outline-eco1            pass    every shape inside the die
check-slvt-eco1               pass    top 0.0% of 35,228 cells
check-withdrawn-eco1          pass    0 failed
check-unknowns-eco1           pass    patched RTL, 0 unknowns
check-views-eco1              pass    2 levels read, 0 failed
============================  ======  =========================================

The ECO's flat hold at FF is +1.6 ps at the ``pred_target1`` outputs
(+8.6 ps at release 1.3, the same paths): the top's SDC ties its port
budgets to the register nearest the mean clock arrival, which the new
registers moved from a retire-queue register to one of ``u_table4`` whose
clock arrives 7.3 ps later. The sign-off's own hold is +8.6 ps.

Main report lines of the ECO'd top
----------------------------------

::

   slack setup/func/SS 0.057229 ns (at least 0), u_retire.group_meta[0]$_DFF_P_/QN
     to u_retire_queue.head_op[13]$_DFF_P_/D
   slack hold/func/FF 0.008625 ns (at least 0), u_retire_queue.g_entry[1].hist[32]$_DFF_P_/QN
     to u_retire_queue.g_entry[0].hist[32]$_DFF_P_/SI
   clocks port_skew/func/SS/core_clk 0.019313 ns (at most 0.0625)
   ir drop/VDD 1.3951 % (at most 2); ir drop/VSS 1.6097 % (at most 2)
   power total 178.3 mW on the run test=workload, mode func, corner TT
   goals cells_moved 0 (at most 0)
   goals cells_added 237 (at most 321)
   goals nets_rerouted 1216 (at most 663)

Placed cells: 17,022 a partition, 35,213 at release 1.3's top, 35,228 at the
ECO'd top, so 171,404 in the design of release 1.4.

Hand-off sums
-------------

Release 1.4's top (``build/handoff/eco1/nikau_itp/files.txt``), equal in
this clone and in the working build at e923751:

::

   726604edf66c39fff63f7a241317c2d427d2bc59e76705cd7fede90b1a66e462     119625438  nikau_itp.gds
   a65b34c25d2ea28a1c36ef24cca2c598a64c0a8d4b03e18717e9cda564a47cdb        232356  nikau_itp.lef
   d68a1a4e985d117ea6509f22d1c29782fe2b9789d17ab5f9df010af96529a840      10639240  nikau_itp.v
   623400f7d5cca6ce1d9e21ac52d98098dd88990370f037f4523536463f347163       2800728  nikau_itp_FF.lib
   3f7288a4fefec4469d967589783104a0846ead4de19272603d4647d24a927266     111798691  nikau_itp_FF.spef
   0802fd28a7f8fdca6d889b4298d7e04cc2fcd4674ee20746bb133d6aface2b67       2758970  nikau_itp_SS.lib
   4ebae7e3796218fa40b3a5668fb9a86f759223248c74fc461d8f995471ae0cb3     111798691  nikau_itp_SS.spef
   e355fe44cbf32b6e2c9dd9590f9e1477d4991939268a75f78e3af0bdffa09daf       2766388  nikau_itp_TT.lib
   e76507c13c3b6f5d68d00af61779f4abf59e0e3a1bcd2a18480bc2eb404fb75b        467211  nikau_itp_func.sdc
   3c7b5c90c7bbaa4f5da71c8447090fd7240d8ad0603907347045cb5be803e2ae        467249  nikau_itp_shift.sdc
