Top sign-off, first whole run
=============================

We ran the whole sign-off once on the routed top of nikau_itp-route-1
(``build/nikau_itp/final.def`` and the merged ``final.gds``), with
``signoff run signoff/nikau_itp.toml -j 8 --out build/signoff/nikau_itp``.
It took 29 minutes, most of them in drc. The partition's GDS had first been
judged by drc and lvs alone (``--only drc,lvs --out
build/signoff/itp_table-decks``, both PASS), because the top's decks accept a
block's GDS only after such a run on the same file.

.. image:: nikau_itp-layout.png

The picture is the routed top, written by ``make layout-picture-nikau_itp``.

Verdict
-------

::

   SIGNOFF FAIL nikau_itp (not signed off): 7 passed; failed: gatesim, equiv,
   rtl, structure, crossings, placement, macros, grid, routing, antenna, drc,
   lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions; open:
   power, ir, electrical, levels, record; not applicable: frozen, rebuilt,
   faults

Each of the 19 failed checks passed every item of its own and failed only
on its pending row, written while the top had no routed database:

::

   FAIL  routing      6 of 7 items passed, 490 s
           fail pending/*: nothing fails under the pending row nikau_itp:routing: remove the row

Those rows are removed. The open items are:

::

   OPEN  electrical   6 of 13 items passed, 217 s
     fail slew/func/SS: 25 pins over; worst broadcast_south2659/A 0.4076 ns (at most 0.32)
     fail slew/func/FF: 8 pins over; worst broadcast_south2659/A 0.3639 ns (at most 0.32)
     fail port_buffers: 27 ports meet logic with no buffer or pad between: apb_paddr[10],
       apb_paddr[4], apb_paddr[5], apb_paddr[6], apb_paddr[7] and 22 more
   OPEN  power        0 of 1 items passed, 527 s
     error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 527 s
     (the same)
   OPEN  levels       0 of 1 items passed, 0 s
     fail itp_table: build/signoff/itp_table-decks/report.json says PARTIAL
   OPEN  record       0 of 1 items passed, 0 s
     error run: runs/signoff.csv has no row for nikau_itp

- The slew misses are all inputs of planned broadcast repeaters whose
  wires run round the crowded inside corner of the L (a 101 um connection
  was routed in 261 um). The flow keeps these nets from repair, and the
  routed repair opens only those over a limit, which left 50.
- The SRAM power belongs in the partitions' own runs, so the top's
  configuration no longer gives it.
- levels stays open until the partition has a whole run that passes.

Figures
-------

=========================  ==================  ==================
mode and corner            setup slack (ps)    hold slack (ps)
=========================  ==================  ==================
func, SS                   +32.7               +36.3
func, TT                   +212.2              +22.0
func, FF                   +300.3              +12.3
shift, SS                  +244.9              +36.3
=========================  ==================  ==================

=============================  ======================
figure                         value
=============================  ======================
synthesized cells              17,670
placed cells                   44,782
utilization                    45.4%
clock latency (SS mean)        452 ps
clock skew                     82.7 ps
port register skew             43.6 ps
clock slew (TT)                52.7 ps
router violations              0
DRC markers judged             0 (156,259 stock)
wire length                    1,204,810 um
lookup latency (bench)         6 cycles
training rate (bench)          1,000 updates a kcycle
=============================  ======================

The top is timed by the partition's Liberty views as given, and paths
inside the partitions are not in these figures. The timing rests on the
macro's typical view with a 10% derate, so it is an estimate.

ECO
---

``make eco-nikau_itp`` works on the finished database: it buffers every
input that meets logic (543, with BUFx12f so that the retire inputs keep
their slack), and puts a repeater half way along each planned wire whose
load is over a limit or within 10% of the 320 ps slew limit (134). Only the
new cells are placed, their nets are routed again, and the top is filled and
streamed to ``build/nikau_itp/eco/``, which the configuration now names.
The stage ends with no router violation, no pin over a limit, and setup
+10.1 ps and hold +12.2 ps in its own two-corner timing. A first try with
BUFx4 port buffers and repeaters only on the pins over the limit left
retire_pc[16] at -10.1 ps and one pin 0.6 ps over.

The groups that the ECO touches were run again on it with ``--out
build/signoff-top-eco``; the result is below.

::

   PASS  placement, equiv, parasitics, slack, corners, grid, macros, lvs,
         routing, clocks, exceptions, constrained, sdc, drc
   FAIL  electrical   13 of 14 items passed, 115 s
           fail pending/*: nothing fails under the pending row nikau_itp:electrical: remove the row
   FAIL  power        4 of 5 items passed, 244 s
           fail pending/*: nothing fails under the pending row nikau_itp:power: remove the row
   OPEN  ir           0 of 2 items passed, 416 s
     fail drop/VDD: 9.2833 % (at most 2), 65 mV at broadcast_root519 (109.998, 0.81)
     fail drop/VSS: 2.9869 % (at most 2), 20.9 mV at broadcast_middle1810 (227.07, 124.74)
   SIGNOFF FAIL nikau_itp (not signed off): 14 passed; failed: power, electrical; open: ir;
     not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size,
     rtl, structure, crossings, frozen, rebuilt, levels, goals, faults, record

The electrical and power rows are removed, since nothing fails under them
on the ECO database.

=============================  ==================  ==================
figure                         before the ECO      after the ECO
=============================  ==================  ==================
setup slack, func SS (ps)      +32.7               +19.3
hold slack, func FF (ps)       +12.3               +12.1
pins over a slew limit, SS     25                  0
inputs without a buffer        27                  0
placed cells                   44,782              45,459
power (mW, TT, workload)       not reached         24.4
static drop VDD, VSS           not reached         9.28%, 2.99%
DRC markers judged             0                   0
=============================  ==================  ==================

The drop is the open item. Its worst nodes lie in the rows of the 2.16 um
gap between T0 and the die's south edge, where legalization put repair and
planned repeaters (broadcast_root519 among them) and where only the M1 and
M2 rails reach, and secondly in the repeater cluster at the inside corner of
the L. Keeping cells out of the edge gaps and adding straps at the inside
corner are the next changes; neither was tried here. The power figure
counts the top's cells (``macro_power_mw`` reads 0), and whether the
partitions' own power enters the drop was not checked.

Not run after the ECO: gatesim, rtl, structure, crossings and the bench on
the ECO netlist, and the whole run with ``--record``.
