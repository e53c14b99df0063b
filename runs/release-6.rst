Release 1.5 runs (release-6)
============================

We cloned the repository at commit c73f3b6 into an empty folder, linked
``build/`` to an empty folder, and ran on this machine (15 cores):

::

   make handoff THREADS=8                                346 s
   make signoff THREADS=8 SIGNOFF_FLAGS=--release     2,553 s

The two commands ran from 00:45:51 to 01:34:09 UTC on 2026-12-26, one
after the other in the same clone, with no change between them. ``make
signoff`` built both levels (nothing was left to build after ``make
handoff``), made the release run of the partition and of the top, and then
ran every own check. CI (``.ci/run``) passed at the same commit in another
clean clone beside it (runs/ci-1.rst, twelfth run). Both hand-off sets
equal the working checkout's build, which the whole runs itp_table-signoff-8
and nikau_itp-signoff-10 judged, file for file, placement digests included.

Verdicts
--------

::

   SIGNOFF PASS itp_table: 29 passed; not applicable: frozen, antenna,
   levels, goals, faults
   SIGNOFF PASS nikau_itp: 31 passed; not applicable: frozen, antenna,
   faults
   make signoff: every level and check passed

The record check passed at both levels (18 and 20 items, within their
tolerances of runs/signoff.csv), and so did lock, rebuilt, levels and
goals. ``signoff/pending`` holds no row.

Main report lines
-----------------

::

   itp_table slack setup/func/SS 0.024856 ns, up_op[1] to clone_1_g_input_gate_0__u_update_gate_u_cell/ENA
   itp_table slack hold/func/FF 0.01001 ns, rs_offset1[11]$_DFF_P_/QN to rs_offset1[14]$_DFF_P_/SI
   itp_table clocks port_skew/func/SS/core_clk 0.025307 ns (at most 0.0625)
   itp_table ir drop/VDD 0.43557 % (at most 1)
   itp_table power total 19.7 mW, placed cells 17621
   nikau_itp slack setup/func/SS 0.14499 ns, retire_ijmp_valid to u_retire.ready$_SDFF_PP0_/D
   nikau_itp slack hold/func/FF 0.00617 ns, u_retire_queue.g_entry[3].hist[254]$_DFF_P_/QN to u_retire_queue.g_entry[1].hist[254]$_DFF_P_/SI
   nikau_itp clocks port_skew/func/SS/core_clk 0.029405 ns (at most 0.0625)
   nikau_itp ir drop/VDD 1.3239 %, drop/VSS 1.6266 % (at most 2)
   nikau_itp power total 180.8 mW, placed cells 38156
   nikau_itp mutants all 30 of 30, control 19 of 20

Own checks
----------

All passed in the same ``make signoff``:

========================  ==================================================================
check                     result
========================  ==================================================================
scan-itp_table            4 chains, 3,591 flops, 0 faults
scan-nikau_itp            17 chains, 35,040 flops, 0 faults (spare flops included)
unknowns                  0 in 1,247 core and 156 APB checks
flat-timing               func SS setup +59.7 ps; func and shift FF hold +9.1 ps;
                          ``scan_en`` at most 3,548.3 ps against 3.8 ns
port-budgets              least margin 7.1 ps at ``u_table0/up_pc[6]`` (budget 75 ps)
ir-split                  partition 0.436%, top 1.627%
floorplan-itp_table       23 passed
floorplan-nikau_itp       47 passed
outline (both)            every shape inside the die
withdrawn                 75 files read, 0 instances
slvt                      partition 1.4% of 17,621 cells, top 0.0% of 38,156
views                     2 levels read, 0 failed
victim-proof              bank and table proofs pass
spares-itp_table          PASS 21 items, 132 gates and 22 flops in 11 groups (1.18%)
spares-nikau_itp          PASS 48 items, 455 gates and 96 flops in 38 groups (3.06%)
spare-reference           PASS, none short within 50 um
========================  ==================================================================

Hand-off sums
-------------

doc/release.rst gives both levels' sums (``build/handoff/LEVEL/files.txt``),
which this run and the working build share. The placement digests
(``LEVEL_placement.txt``) list every instance with master, position,
orientation and status.
