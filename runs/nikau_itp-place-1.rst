Top floorplan and placement
===========================

The top is placed from the views of the placed partition (one Liberty file a
corner, written without driving cells, and an abstract LEF). The outline
follows the plan: the notch is an exact quarter, the west column holds T0,
T1, the hub, T5, T6 and T7, the east column T2, T3, T4 and the band. Facing
pairs T0/T1, T2/T3 and T6/T7 keep 10.8 um channels, backs meet with 2.16 um,
T5 faces the hub and T4 the band. With the partition at 189 by 35.64 um the
die is 403.92 by 325.08 um and the hub 189 by 118.8 um.

Runs that decided something
---------------------------

* Run 1 used the first partition (145 um wide) and no dont-use list in the
  layout. Placed WNS was -541 ps on the scan_en tree and -492 ps on
  ``pred_*`` outputs, whose registers sat 120 um from their pins behind
  strings of ``BUFx2`` slew buffers.
* Run 2 (partition 189 um, port registers moved to their pins) placed at
  -37.7 ps. Its trial route crowded the strip between the columns and M7
  over the east end of T0 and T1, where half of the south pins had to climb
  over the partitions.
* Run 6 showed the repair buffers of the broadcast wires were strings of the
  kit's hold buffers (``HB1xp67``, slews to 240 ps), because the layout had no
  dont-use list. The kit's list of synthesis now holds in layout too.
* Run 7 widened the strip to 21.6 um and put every south pin inside it, so
  that no south net has to climb over a partition.

=========================  =========  =========  =========
figure                     run 2      run 6      run 7
=========================  =========  =========  =========
placed WNS (ps)            -37.7      -139.5     +39.9
placed TNS (ps)            -37.7      -817.3     0
trial route WNS (ps)       -234.0     -363.4     -104.5
trial route TNS (ps)       -795       -11,494    -1,039
route overflow (tracks)    20,590     65,709     13,928
die over 100%              7.2%       10.2%      3.5%
=========================  =========  =========  =========

Run 2 and run 6 differ in the partition RTL and views as well as in the
dont-use list, so the two are not a clean comparison.

Overflow by region in run 7 (tracks over capacity, summed over gcells, from
the router's congestion report)::

   region                overflow  gcells
   column_west                204     130
   column_west_north          392     241
   column_east               6632    2075
   channel_t0_t1                7       4
   channel_t2_t3             4804    1425
   channel_t6_t7                0       0
   hub                       3686    2204
   band                       199      85
   strip                       86      34
   elsewhere                 2729    1129
   total                    18739    7327

Worst paths
-----------

At placement the worst path is the test_mode pin to ``retire_ready``
(+39.9 ps), timed from apb_clk into a core_clk output. After the trial route
the worst are:

* ``u_dispatch.credit[22]`` to ``u_retire_queue.head_upper[31]``, -104 ps:
  the credit check of all eight partitions gates the retire queue's pop in
  the same cycle, inside the hub.
* ``u_fetch_capture.lookup_hist[245]`` to the ``lk_hist`` pins of T2 and T3,
  -82 ps: edge 2, the far arm of the L, as the plan foresaw.
* ``u_select.hit[12]`` to ``u_select.pred_target1[*]``, -47 ps: edge 6,
  provider select and region expansion.

Open points
-----------

* Repair adds 33,499 buffers to 17,630 synthesized cells, almost all on the
  broadcast wires across the L. The top's cells (51,000 without taps) exceed
  the sign-off ceiling of 36,000.
* Overflow concentrates in the east column and the T2/T3 channel, where the
  broadcast turns down from the band.
* The congestion map is drawn from the router's report; openroad's own
  global route of the top did not finish in 30 minutes.
* No clock tree, detailed route or DRC was run at the top. The partition
  timing inside the views rests on the macro's typical-only view, so all
  slack figures are estimates.
