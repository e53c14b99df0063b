Spare cells of release 1.5 (spares-1)
=====================================

Release 1.5 carries spare gates and spare scan flops at both levels, so
that a fix after masks can be made in metal alone. This record gives the
groups, where they sit, the slack around them, the reference change mapped
onto them, and what the spares cost in closure and how that was mended.
Figures come from the working build at commit 6f83217 (``THREADS=8``),
whose placement digests equal those of a second build of the same flow in
another folder. The whole sign-off runs of that build are in
runs/itp_table-signoff-8.rst and runs/nikau_itp-signoff-10.rst.

How the spares are made
-----------------------

``flow/common/spares.tcl`` runs in each level's placement stage, after
the timing-driven global placement and before legalization:

- The gate types are the level's most used functions in its synthesis
  report (``synth_cells.txt``), each in its most used drive and flavour,
  taken in order until a group has at least 24 inputs, with two inverters.
  Flops, clock gates, adders, buffers and ties are left out of the choice.
  The spare flop is the level's most used scan flop.
- Group positions are found by query. Row centre lines inside the level's
  boxes (the partition's core, the top's hub and band from the boxes of
  ``u_table1``, ``u_table4`` and ``u_table5`` and the rows) are sampled
  every 2 um, blocks and macros left out. A plain or staggered lattice with
  the fewest groups that leaves no point more than 23 um from a centre is
  laid over each box. Site groups stand at the mean place of named logic,
  patch groups are added where a point is still out of reach, and coverage
  groups that the others make redundant are taken out.
- Each gate input and each flop's D pin gets a tie cell and a net of its
  own (``spare_<level>_<group>_<n>_tie_<PIN>``), so one input can be cut
  and rewired in metal. In every AND term and OR term one input is tied to
  its controlling level and the rest to the other, so each group holds
  ties of both levels. Gates, ties and tie nets are kept from repair and
  sizing.
- Spare flops are scan flops with D tied, SE on ``scan_en`` and SI and QN
  in their domain's chain, just ahead of the nearest flop of that domain.
  The chains keep their ends and their count (16 plus the ``apb_clk``
  chain at the top, 4 in the partition).

Groups
------

``make check-spares-itp_table`` and ``make check-spares-nikau_itp``
(``scripts/check_spares.py``) read each level's final DEF:

::

   check-spares itp_table: PASS 21 items, 132 gates and 22 flops in 11 groups
   ok   share: 154 spare gates and flops are 1.18% of 13020 logic cells (limits 0.75 to 1.5%; ...)
   ok   reach: farthest row point (156.00, 36.85) in the core is 22.30 um from group c04 (at most 25; ...)
   check-spares nikau_itp: PASS 48 items, 455 gates and 96 flops in 38 groups
   ok   share: 551 spare gates and flops are 3.06% of 18025 logic cells (limits 1.5 to 3.5%; ...)
   ok   reach: farthest row point (34.16, 116.78) in the hub is 23.19 um from group c07 (at most 25; ...)

.. list-table::
   :header-rows: 1

   * - level
     - group
     - where
     - gates
     - flops
   * - itp_table
     - ``queue``, ``fold``, ``bankmux``
     - update queue registers; loads of the lookup history registers (fold);
       loads of the macro outputs (bank mux)
     - OR2x2, OA332x1, 2 INVx1, OA21x2, AO332x1, AO32x1, and INVx2, OR2x2 and
       OA21x2 in SLVT, INVx4 and BUFx4f in RVT (12)
     - 2 SDFHx1
   * - itp_table
     - ``c00`` to ``c07``
     - coverage of the core, two of them beside the macros
     - as above (12)
     - 2 SDFHx1
   * - nikau_itp
     - ``apb``
     - APB registers
     - 62 AO32x1, 38 INVx1, 8 OA331x1, 3 OA332x1 (111)
     - 16 SDFHx1 on ``apb_clk``
   * - nikau_itp
     - ``retire``
     - retire's operation choice (``u_retire_queue`` op registers)
     - 51 AO32x1, 25 INVx1, 13 OA22x2, 15 OA331x1, 2 OA332x1 (106)
     - 2 SDFHx1
   * - nikau_itp
     - ``crossing``
     - configuration crossing (``u_config_receive``)
     - AO32x1, 9 INVx1, 8 OA22x2 (18)
     - 8 SDFHx1 on ``core_clk``
   * - nikau_itp
     - ``select``
     - hit registers (``u_select.hit``)
     - 16 AO32x1
     - 2 SDFHx1
   * - nikau_itp
     - ``c00`` to ``c33``
     - coverage: 24 in the hub (4 rows of 6), 10 in the band (2 rows of 5)
     - 2 INVx1, AO32x1, OA332x1, OA331x1, OA22x2 (6)
     - 2 SDFHx1

Every partition copy holds 154 spares and 418 tie cells, and the top 551
spares and 1,987 tie cells, so the design carries 1,783 spare gates and
flops and 5,331 tie cells in all. The top's share is 3.06% against the
plan's estimate of about 2%. Its coverage alone takes 272 cells (1.5%),
since a 189 by 132 um hub and a 189 by 46 um band need 34 groups at 25 um,
and the reference change below needs 251 gates and 24 flops at its sites
(1.5%), where the plan had counted about 200 gates before mapping them
onto the spare types.

.. image:: spares-itp_table.png
.. image:: spares-nikau_itp.png

``make spare-pictures`` draws each level with its spare gates (red), spare
flops (blue) and ties (orange) enlarged, and each group named.

Query of every spare
--------------------

The listing of ``check-spares`` (``--list``), written by ``make
check-spares-LEVEL`` to ``build/checks/spares/LEVEL.csv`` and committed as
``runs/spares/spares_itp_table.csv`` and ``runs/spares/spares_nikau_itp.csv``,
gives every spare gate and flop with its group, master, place, and for
each input its tie cell and level. The check fails on a spare input that
shares a net, a tie with another load, a spare gate output with a load, or
a spare flop whose SE, SI, QN or clock is not on the chain and tree of its
domain. Two rows:

::

   spare_nikau_itp_apb_0,gate,apb,AO32x1_ASAP7_75t_R,189.162,88.155,A1:spare_nikau_itp_apb_0_tie_A1:LO A2:spare_nikau_itp_apb_0_tie_A2:HI A3:spare_nikau_itp_apb_0_tie_A3:HI B1:spare_nikau_itp_apb_0_tie_B1:LO B2:spare_nikau_itp_apb_0_tie_B2:HI

``make test-check-spares`` shows the check failing on five damaged copies
of each level's DEF and of a small hand-made case (a tie removed, two
inputs on one tie net, a group deleted, two spares in three deleted, a
flop's clock cut); the hand-made case runs in CI.

Reference change mapped onto the spares
---------------------------------------

The reference change is ECO 1's shape, cut from release 1.4's cone report
into ``runs/spares/reference_change.json`` (190 gates and 24 registers).
``scripts/spare_reference.py`` (``make check-spare-reference``) maps each
site's gates onto the top's spare types with Yosys and ABC, every spare
input tied either way, adds a hold multiplexer for each register that sat
behind a clock gate, proves each mapping equal to the reference, and then
gives each site the groups within 50 um of its anchor registers, largest
site first and nearest group first:

::

   site      type                 needed  within reach  allocated  short
   apb       AO32x1_ASAP7_75t_R   62      131           62         0
   apb       INVx1_ASAP7_75t_R    38      74            38         0
   apb       OA331x1_ASAP7_75t_R  8       24            8          0
   apb       OA332x1_ASAP7_75t_R  3       6             3          0
   apb       flop apb_clk         16      16            16         0
   retire    AO32x1_ASAP7_75t_R   51      134           51         0
   retire    INVx1_ASAP7_75t_R    25      80            25         0
   retire    OA22x2_ASAP7_75t_R   13      25            13         0
   retire    OA331x1_ASAP7_75t_R  15      27            15         0
   retire    OA332x1_ASAP7_75t_R  2       9             2          0
   crossing  AO32x1_ASAP7_75t_R   1       134           1          0
   crossing  INVx1_ASAP7_75t_R    9       80            9          0
   crossing  OA22x2_ASAP7_75t_R   8       25            8          0
   crossing  flop core_clk        8       20            8          0
   select    AO32x1_ASAP7_75t_R   16      134           16         0
   spare_reference: PASS

The sites lie within 10 um of one another at the hub's south-east corner,
so each sees the site groups of the others and the coverage groups
``c05``, ``c11``, ``c04`` and ``c24`` within reach. The mapping counts
gates, not timing: a change made this way still has to meet the slack
given below, through gates that can't be resized. ``make
test-spare-reference`` fails on a hand-made DEF whose retire group is too
small (17 cells short), and runs in CI.

Setup slack by pipeline edge and around each group
--------------------------------------------------

``make edge-slack-itp_table`` and ``make edge-slack-nikau_itp``
(``flow/signoff/edge_slack.tcl``, ``scripts/edge_slack.py``, groups in
``flow/signoff/pipeline_edges.txt``) time each level's final database on
its extracted wires at SS in func mode. Every register endpoint falls in
one group. Around a spare group, the figure is the worst setup slack of a
path through any cell within 25 um of the group's centre.

.. list-table:: Partition (ps)
   :header-rows: 1

   * - edge
     - endpoints
     - worst
     - at
   * - 2, lookup capture
     - 578
     - 28.6
     - an input clock gate's enable
   * - 3, fold and bank decode into the macros
     - 62
     - 72.8
     - ``lookup_tag_q[0]``
   * - 4, read, bank mux and compare
     - 48
     - 232.7
     - ``rs_region1[2]``
   * - 5, outputs to the top
     - 48
     - 53.5
     - ``rs_offset1[7]``
   * - update capture
     - 574
     - 24.1
     - ``g_input_gate[0].u_update_gate`` enable
   * - update queue
     - 1,432
     - 65.4
     - ``u_queue.used_q[20]``
   * - bank read-modify-write
     - 1,236
     - 59.7
     - ``apply_slot_q[2]``
   * - configuration
     - 89
     - 37.4
     - ``hist_len_q[0]``
   * - scan
     - 3,595
     - 27.6
     - ``scan_out[0]``

.. list-table:: Top (ps)
   :header-rows: 1

   * - edge
     - endpoints
     - worst
     - at
   * - 1, fetch capture
     - 636
     - 182.0
     - ``u_fetch_capture.lookup_hist[266]``
   * - 2, broadcast to the partitions
     - 4,442
     - 145.7
     - ``u_table3/lk_pc0[16]``
   * - 5, results into the select
     - 382
     - 371.6
     - ``u_select.skip[7]``
   * - 6, provider and alternate select
     - 120
     - 175.7
     - ``u_select.pred_target0[22]``
   * - outputs ``pred_*``
     - 120
     - 220.4
     - ``pred_target0[10]``
   * - retire and retire queue
     - 3,070
     - 144.3
     - ``u_retire.ready``
   * - dispatch and region table
     - 1,850
     - 169.8
     - ``u_region_table.pending_upper[5]``
   * - update bus to the partitions
     - 4,416
     - 299.8
     - ``u_table0/up_hist[390]``
   * - configuration and APB
     - 413
     - 282.6
     - ``u_table3/cfg_hist_len[4]``

Around the groups, the partition's worst paths read 24.1 ps (``queue``,
``fold``, ``c00``, ``c02``, ``c06``, the update gate enables), 27.8 ps
(``bankmux``), 25.8 to 36.1 ps (``c01``, ``c03`` to ``c05``) and 82.0 ps
(``c07``, between the macros). The partition is 37 um tall, so a 25 um
circle holds 200 to 6,800 of its cells and most groups see the same worst
paths. At the top, all four site groups read 144.3 ps (``u_retire.ready``),
the hub's coverage groups 145.7 to 192.9 ps and the band's 146.0 to
525.1 ps; ``c33`` at the band's east end has six cells and no timed path
near it. The full tables are ``build/LEVEL/reports/edge_slack.txt``.

A fix that uses a partition spare 25 um away adds a small gate and up to
50 um of wire to a path: at the fold, the update enables or the bank
decode, where 24 to 73 ps remain, it must be timed before the change is
made.

What the spares cost, and the fixes
-----------------------------------

First builds with spares (commit 41c9838) met the design's timing in the
flow, but the partition's sign-off read +3.6 ps of setup, against
+14.8 ps at release 1.3, on ``up_op[0]`` into an input clock gate's
enable (``clone_1_g_input_gate_0__u_update_gate``). The partition's tree
had also grown.

- The spare flops were the partition's only free sinks on the root, since
  every register sits behind a clock gate. The tree builder drew 146
  buffers in place of 97 for the same layout without spare flops, and
  every register's clock came 38 ps later (198.6 against 160.1 ps at the
  earliest, SS). Through the partition's timing view the top then placed
  u_table4's registers 52.2 ps off its hub's mean, and the top's tree
  stage stopped at its 45 ps bound. The spare flops now leave the root
  while the tree is built, and each joins the leaf nearest to it
  (``flow/itp_table/cts.tcl``). With every spare removed (release 1.3)
  the tree had 62 buffers; the 97 of the spare build come from the moved
  placement, not from the spare flops.
- The input clock gate's enable comes from a port, timed from the
  registers' mean clock arrival, and the tree had hung slice 0's update
  gates on a leaf about 7 ps ahead of the other input gates. A first
  attempt moved the whole enable cone from the port to SLVT (not only its
  last cells) and stepped down the port delay cells that overshot hold on
  the configuration inputs (``hist_len_q`` kept 23 ps of hold at FF):
  +9.5 ps. Raising the partition ECO's setup aim from 15 to 22 ps gained
  nothing (+9.3 ps). The tree stage now gives a clock buffer to every
  input clock gate whose enable is short of the ECO's 15 ps aim in the
  estimate and keeps 40 ps of hold (45 gates); their registers move with
  them. Sign-off then read +24.9 ps of setup and +10.0 ps of hold. The two
  ECO steps of the first attempt find nothing to do on this build.
- At the top, the hold cells that the ECO takes out as spare are judged on
  estimated wires, and 15 scan links between retire queue entries came out
  16 ps short at FF once extracted (sign-off hold -16.4 ps). The ECO now
  pads every endpoint under 8 ps of hold on the extracted wires with delay
  cells at its pin (30 cells in two passes): +6.2 ps.
- The ECO's estimate of a partition copy's mean register clock (the view's
  shortest and longest clock paths) missed flat timing by 2.9 ps once the
  input clock gates took clock buffers, so a partition input could read
  2.4 ps over its budget. It now pads inputs within 8 ps of their budget;
  the least margin on the final build is 7.1 ps (``check-port-budgets``).
- The top's coverage groups in the band's east end (``c30`` to ``c33``)
  sit where almost no logic is, and cost nothing but area.

Not checked: a real metal-only change on these spares, which is the next
release's work. The slack around a group is the flow's own timing, not the
sign-off command's.
