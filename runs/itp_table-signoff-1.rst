Partition sign-off, first whole run
===================================

We ran the whole sign-off once on the routed partition of
itp_table-route-1, with ``signoff run signoff/itp_table.toml -j 8 --out
build/signoff/itp_table``. Every layout, timing and logic check passed on
its own items. The run still ended in FAIL, because the pending list then
held a row for each check that the flow had not reached, and a row under
which nothing fails is itself a failure.

.. image:: itp_table-layout.png

The picture is the routed partition, written by ``make
layout-picture-itp_table``.

Verdict
-------

::

   SIGNOFF FAIL itp_table (not signed off): 5 passed; failed: equiv, rtl,
   structure, crossings, placement, macros, grid, routing, antenna, drc, lvs,
   corners, parasitics, slack, clocks, electrical, sdc, constrained,
   exceptions; open: mutants, gatesim, power, ir, record; not applicable:
   frozen, rebuilt, levels, goals, faults

Each of the 19 failed checks failed on one item alone, of this form:

::

   FAIL  slack        36 of 37 items passed, 88 s
           fail pending/*: nothing fails under the pending row itp_table:slack: remove the row

We removed those rows. A partial run afterwards (lock, placement, grid,
antenna, structure, electrical and slack, ``--out
build/signoff/itp_table-pending``) passed them, antenna being not applicable
on a kit without antenna rules. The other 12 were not run again.

Open items
----------

These fail on their own items and stand in signoff/pending with their
figures. None of them is in the layout.

::

   OPEN  gatesim      0 of 2 items passed, 364 s
     fail synth/test=workload: fails from seed2, ones: %Error: itp_retire_queue.sv:96:
       Assertion failed in nikau_itp_tb.dut.u_retire_queue.queue_never_overflows
     fail final/test=workload: fails from seed1, seed2, seed3, ones:
       BENCH FAIL 3.125 ns: scan_out 0ae68 outside scan test
   OPEN  power        0 of 1 items passed, 364 s
     error run: the workload test=workload fails on the final netlist:
       BENCH FAIL 3.125 ns: scan_out 0ffff outside scan test
   OPEN  ir           0 of 1 items passed, 364 s
     (the same)
   OPEN  mutants      0 of 2 items passed, 583 s
     fail all: 53.333 % (at least 85), 16 of 30 caught
     fail control: 60 % (at least 70), 12 of 20 caught
   OPEN  record       0 of 1 items passed, 0 s
     error run: runs/signoff.csv has no row for itp_table

- The bench fails every run on the final netlist at its check that
  ``scan_out`` stays 0 outside scan test. The RTL ties ``scan_out`` low,
  but in the netlist each chain ends on a flop, whose output follows the
  chain in functional mode too. Power and IR drop need that run, so
  neither was measured.
- From a random start (seed2) and from all ones, the synthesized netlist
  run stops on the top's own retire-queue assertion.
- No row was recorded in runs/signoff.csv, since the run was not clean.

Figures
-------

=========================  ==================  ==================
figure                     setup slack (ps)    hold slack (ps)
=========================  ==================  ==================
func, SS                   +3.9                +16.3
func, TT                   +66.5               +11.2
func, FF                   +98.0               +5.4
shift, SS                  +8,753.9            +16.3
=========================  ==================  ==================

=============================  =================
figure                         value
=============================  =================
synthesized cells              12,427
placed cells                   15,918
utilization                    60.7%
clock latency (SS mean)        179 ps
clock skew                     16.6 ps
port register skew             7.1 ps
clock slew (TT)                42.3 ps
router violations              0
DRC markers judged             0 (22,773 stock)
wire length                    208,393 um
=============================  =================

The timing rests on the macro's typical view with a 10% derate, so paths
through the macros are estimates.
