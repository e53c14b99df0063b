Top hold cells on the scan chains
=================================

The signed-off top (nikau_itp-signoff-3) held 6,741 hold cells among its
42,310 placed cells. We counted them by the path they sit on with
``scripts/hold_cells.py`` (``make hold-cells-nikau_itp``), which walks the
final netlist from each delay cell or ``hold*`` buffer, through buffers, to
the cell pin or port that drives it and to the pins it feeds. More than half
sat on hub-to-hub scan links.

Cause
-----

The hub's flops are stitched into the chains by location after the first
global placement, before any tree exists. The tree then clusters by its own
rules, so 4,438 of the 6,175 hub links joined flops on different leaves.
We read every link's hold path at FF on the signed-off database (launch
and capture clock arrivals, and the arrival at their last common buffer):

========================  =====  ============  =========  ========  ==========
hub link                  links  with buffers  skew (ps)  OCV (ps)  unshared
                                                                    tree (ps)
========================  =====  ============  =========  ========  ==========
other leaf                4,438  2,599         14.5       8.5       93 and 78
same leaf                 1,737  59            0.5        0.2       2 and 2
========================  =====  ============  =========  ========  ==========

Skew is the capture's late arrival less the launch's early arrival, after
the common path's pessimism is taken back. OCV is the part of it that the
5% derates put on the tree below the common buffer (capture and launch
side). A link across leaves kept about 15 ps of skew, about 60% of it from
OCV on some 80 to 95 ps of unshared tree. With the 8 ps hold uncertainty
and the flow's 10 ps repair margin on top, that outweighed the short
link's own delay on 2,599 of them. Links that share a leaf hardly ever
needed a cell.

The partition links were not the problem. The hold path from a partition's
``scan_out`` to the hub runs through its view, so the partition's insertion
(about 80 ps at FF) and the top's branch to the pin are derated apart, and
the path kept 216 ps of slack because of its long wire::

      0.4  166.1 ^ u_table7/core_clk (itp_table)
    115.4  281.4 v u_table7/scan_out[3] (itp_table)
     ...   497.8 v table_ready_seen[5]$_DFF_P_/SI   (8 repeaters)
    -11.0  280.2   clock reconvergence pessimism
           216.1   slack (MET)

A hub link across two leaves that split below ``clkbuf_2_2__f`` (FF),
where the pessimism is taken back only down to the split::

     16.4  247.3 ^ clkbuf_leaf_117_core_clk/Y (BUFx4f_ASAP7_75t_R)
     40.9  289.5 v u_select.offset[178]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
     16.1  291.0 ^ clkbuf_leaf_115_core_clk/Y (BUFx3_ASAP7_75t_R)
    -27.5  272.0   clock reconvergence pessimism

Fix
---

- Once the tree is built, the clock tree stage finds every chain by its
  links and orders its flops again, one leaf after another: the leaf with
  the nearest flop next, nearest flop first within it. The chain keeps its
  flops, its start and its scan output. It ends in the leaf nearest the
  port, on a flop that is neither a synchronizer's first stage nor the
  driver of a planned net (one such end left 310 um of bare wire to
  ``scan_out[5]`` in the first try). Buffers left without a load are
  removed. Each chain now visits 17 to 87 leaves.
- Each chain that leaves a partition goes through a ``DLLx1`` lockup latch
  (``scan_lockup_u_tableN_K``, open while the clock is low), placed at the
  partition's clock pin and clocked from the leaf that drives it. It uses
  only the partition's ``core_clk`` and ``scan_out`` pins. The latches are
  listed under ``[[allow]]`` in ``signoff/nikau_itp.toml``.
- The ECO lifts leaves of late port registers up to 100 ps earlier. With
  the chains no longer padded everywhere, a scan link from a lifted leaf
  then missed hold at FF by 18 ps. The ECO now repairs hold after its clock
  changes and places and routes those cells with its others (213 cells).
- The ECO's trim of buffers on short setup paths took the last buffer off
  six retire inputs, which sign-off's port buffer check failed. It now
  keeps the buffer next to an input port.

Results
-------

The partition was rebuilt today, so the signed-off top does not share its
views with our rebuild. We therefore also rebuilt the top with the old
scripts on the same placed database and views (``make eco-nikau_itp
THREADS=3`` from ``5_place.odb``); that column is the fair comparison. Ours
was built with ``THREADS=4`` (ECO with 1), at commit b671211.

==================================  ============  ============  ==========
hold cells                          signed off    old scripts   this run
==================================  ============  ============  ==========
hub flop to hub flop                3,485         4,437         827
partition to hub flop               16            28            0
partition to latch, latch to hub    none          none          0 and 0
scan input port to hub flop         4             3             3
hub flop to scan output port        3             0             0
shared functional and scan          704           115           14
functional                          2,529         2,118         2,437
total                               6,741         6,701         3,281
placed cells                        42,310        42,337        38,854
own cell area (um2)                 6,289         6,239         6,071
hold repair at CTS, global route    2,847, 3,907  2,692, 3,836  1,434, 1,624
==================================  ============  ============  ==========

The functional classes split by the first cell behind the hold cell: from
input ports 1,309, from hub flops 510, from logic 534 and from partitions
84 in this run. Of the 6,175 hub links, 5,358 now share a leaf (with
buffers on 228 of them) and 817 cross leaves (564 with buffers, at the same
15.7 ps of skew as before).

Timing of the ECO database, from the flow's own reports (SPEF of the
flow's extraction, both corners):

=============================  ==========  ============  ==========
figure                         signed off  old scripts   this run
=============================  ==========  ============  ==========
setup, func SS (ps)            +63.9       -21.9         +21.4
hold, func FF (ps)             +3.4        -21.3         +9.7
worst hold into SI, FF (ps)    +9.3        not read      +9.7
=============================  ==========  ============  ==========

The shift figures equal the functional ones for hold, since the scan
flop's D checks stay in shift. The latches give the hub's first flop 4.8 ns
of hold in shift, and take their input with 98 ps of hold and their output
with 234 ps of setup in the functional period.

Sign-off groups (``signoff run signoff/nikau_itp.toml --only
timing,structure -j 1``, out folder outside the build) on the final ECO
database. An earlier run, before the port buffer fix, failed electrical on
six retire inputs, passed crossings, and gave setup +27.3 ps and hold
+12.2 ps.

::

   PASS  structure    7 of 7 items passed, 21 s
        note: latches that are listed: 16
   PASS  electrical   13 of 13 items passed, 594 s
   PASS  slack        42 of 42 items passed, 596 s
   FAIL  clocks       14 of 16 items passed, 1366 s
        fail port_skew/func/SS/core_clk: 0.078028 ns (at most 0.0625),
          u_fetch_capture.lookup_hist[340]$_DFF_P_/CLK at 0.5065, mean 0.4284;
          33 of 856 port registers over
        fail port_skew/func/TT/core_clk: 0.064146 ns (at most 0.0625), ...
          4 of 856 port registers over
   figures: setup_slack_ns=0.034233 hold_slack_ns=0.008931

=================  ==========  ==========  ==========  ==========
mode               setup SS    hold SS     setup FF    hold FF
=================  ==========  ==========  ==========  ==========
func               +34.2 ps    +31.4 ps    +270.7 ps   +8.9 ps
shift              +228.7 ps   +31.4 ps    +384.0 ps   +8.9 ps
=================  ==========  ==========  ==========  ==========

The scan shift check (``make check-scan-nikau_itp``) passes on the final
netlists: 17 chains, 34,744 flops, one latch on each ``core_clk`` chain,
every measured length equal to the traced one, 0 faults.

Not checked
-----------

- Port skew fails on the rebuilt top, as it did on nikau_itp-signoff-2.
  The late registers sit behind a cloned clock gate, whose leaf the ECO
  cannot lift. The tree is built before the chains are ordered, so this
  follows the new partition views, not the fix: the rebuild with the old
  scripts puts as many port registers as far off the mean in the flow's
  own count (138 against 135).
- Hold at FF is +8.9 ps, inside the flow's repair margin of 10 ps.
- Equivalence, the netlist's match with the RTL, gate simulation and the
  layout and deck checks were not run on this database, nor was a whole
  sign-off.
- The old-scripts rebuild was not taken through sign-off.
