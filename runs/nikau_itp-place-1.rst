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

Run n below is nikau_itp-place-n in runs/runs.csv, which has no run 5.

* Run 1 used the first partition (145 um wide) and no dont-use list in the
  layout. Placed WNS was -541 ps on the scan_en tree and -492 ps on
  ``pred_*`` outputs, whose registers sat 120 um from their pins behind
  strings of ``BUFx2`` slew buffers.
* Run 2 (partition 189 um, port registers moved to their pins) placed at
  -37.7 ps. Its trial route crowded the strip between the columns and M7
  over the east end of T0 and T1, where half of the south pins had to climb
  over the partitions.
* Runs 3 and 4 changed the strip and the south pins. Run 3 widened the
  strip to 21.6 um with every south pin inside it, and run 4 kept the
  10.8 um strip with the south pins 0.096 um apart. Their trial routes
  overflowed by 46,304 and 45,423 tracks against 20,590 in run 2. Only
  their rows in runs/runs.csv were kept, and they give no diagnosis.
* Run 6 showed the repair buffers of the broadcast wires were strings of the
  kit's hold buffers (``HB1xp67``, slews to 240 ps), because the layout had no
  dont-use list. The kit's list of synthesis now holds in layout too.
* Run 7 widened the strip to 21.6 um and put every south pin inside it, so
  that no south net has to climb over a partition.
* Run 8 let repair_design space repeaters up to 250 um apart
  (``-max_wire_length 250``) in place of its default, so that the broadcast
  wires get fewer and stronger repeaters, which timing repair then trims.
  Run 9 took that to 500 um, which we keep.

=========================  =======  =======  =======  =======  =======
figure                     run 2    run 6    run 7    run 8    run 9
=========================  =======  =======  =======  =======  =======
placed WNS (ps)            -37.7    -139.5   +39.9    +5.8     +26.3
placed TNS (ps)            -37.7    -817.3   0        0        0
trial route WNS (ps)       -234.0   -363.4   -104.5   -26.9    -25.2
trial route TNS (ps)       -795     -11,494  -1,039   -66      -37
route overflow (tracks)    20,590   65,709   13,928   9,721    7,476
die over 100%              7.2%     10.2%    3.5%     3.8%     3.8%
repair buffers             n/a      n/a      33,499   28,839   28,551
=========================  =======  =======  =======  =======  =======

Run 2 and run 6 differ in the partition RTL and views as well as in the
dont-use list, so the two are not a clean comparison.

Overflow by region in run 9 (tracks over capacity, summed over the gcells
that the router's congestion report lists)::

   region                overflow  gcells
   column_west                  0       0
   column_west_north          282     242
   column_east               5279    1739
   channel_t0_t1                0       0
   channel_t2_t3             3843    1158
   channel_t6_t7                0       0
   hub                        211     178
   band                       712     480
   strip                       98      36
   elsewhere                  894     623
   total                    11319    4456

Worst paths
-----------

In run 9 the worst paths at placement are scan_en to the partition pins of
T4 (+26.3 ps) and the test_mode pin to ``retire_ready`` (+30.5 ps), timed
from apb_clk into a core_clk output through the reset bypass, which the
constraints may want to bound instead. After the trial route the worst are
all edge 6, region expansion in ``u_select``:

* ``u_select.region[24]`` to ``u_select.pred_target0[41]``, -25.2 ps: the
  region index selects one of the 32 region entries (NOR2, AND2, AO332, OR3,
  INV, OA332, AND4, AND5, AND4, OAI22, ten logic stages and eight repeaters)
  in the same cycle as the provider select.
* ``u_select.region[54]`` to ``u_select.pred_target1[44]``, -4.0 ps.

In run 7, before the repeater change, the route also showed
``u_dispatch.credit[22]`` to ``u_retire_queue.head_upper[31]`` at -104 ps
(the credit check of all eight partitions gating the retire queue's pop in
the same cycle) and ``u_fetch_capture.lookup_hist[245]`` to the ``lk_hist``
pins of T2 and T3 at -82 ps (edge 2, the far arm of the L).

Open points
-----------

* Repair adds 28,551 buffers to 17,630 synthesized cells (it buffers 13,013
  nets for slew, capacitance and length before timing repair removes 15,073
  again). The top's 46,314 cells (without taps and partitions) exceed the
  sign-off ceiling of 36,000.
* Overflow concentrates in the east column and the T2/T3 channel, where the
  broadcast turns down from the band.
* The congestion map is drawn from the router's report; openroad's own
  global route of the top did not finish in 30 minutes.
* No clock tree, detailed route or DRC was run at the top. The partition
  timing inside the views rests on the macro's typical-only view, so all
  slack figures are estimates.
