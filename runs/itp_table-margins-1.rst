Partition port margins on the 37.26 um outline (itp_table-margins-1)
===================================================================

The implementation plan (Sign-off margins) aims for 10 ps of setup and 5 ps
of hold at the partition's whole sign-off. Release 1.0 reached +6.3 ps and
+4.5 ps (runs/release-1.rst), on history input paths. This run records the
attempts on the new outline (commit b5541ec: 136 core rows and an empty row
at each edge), each built from placement on with THREADS=8 and judged with
``signoff run signoff/itp_table.toml --only slack,clocks`` on the routed
partition, one corner at a time as sign-off does. A flow figure is the
ECO's own report (``build/itp_table/reports/eco_summary.txt``).

Cause
-----

Every partition input is timed from the reference register that
``at_mean_arrival`` picks, with its late arrival at SS for setup and its
early one at FF for hold, against the capture register's early and late
arrival. No common path is credited between the two. On the history paths:

- At SS the reference arrives 199 ps late and the capture register 160 ps
  early: 38 ps of the 210 ps port budget go to the clock before any data.
- At FF the capture register arrives 20 to 27 ps after the reference's early
  arrival, so with 8 ps of uncertainty and 6 to 9 ps of library hold the
  port path needs about 40 ps of delay. The delay cells that give it cost
  2.6 to 2.9 times as much at SS (HB3: 28.8 ps at FF, 82.3 ps at SS on
  release 1.0's worst paths).
- The capture registers hang on the input clock gates, whose enables come
  from ports too (``lk_valid``, ``up_op``) through a port buffer and an OR
  gate. A gate clocked earlier gives its registers more hold but its enable
  less setup, and the gate's setup time grows with its clock slew (68 ps at
  a 69 ps edge).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - build
     - change
     - flow (ECO report)
     - sign-off slack check
   * - p1
     - the outline alone (commit b5541ec)
     - setup -1.8 ps (history input), hold +3.9 ps
     - not run
   * - p2
     - input clock gate copies split to at most 12 registers each, among
       their registers (69 more copies)
     - setup -15.2 ps on enables, history -5.0 ps (own timing); the
       enables' load rose with the copies
     - not run; rejected
   * - p3
     - tree slew aim 40 ps in place of 60 ps
     - setup -7.1 ps: the builder added a level, and the reference's late
       arrival rose to 217 ps
     - not run; rejected
   * - p4
     - hold repair in two passes: inside paths with every delay cell, then
       port paths with HB1 and HB2 alone
     - setup -2.9 ps on an enable, history paths about 9 ps better
     - setup -1.1 ps (``up_op[0]`` to an input gate's enable, setup time
       68.5 ps at a 69 ps edge), hold +2.7 ps
   * - p5
     - p4, leaves of the input clock gates sized up to edges of 45 ps or
       less, port hold target 6 ps
     - setup -2.5 ps, hold +5.0 ps
     - setup -1.6 ps (``lk_valid[1]`` enable behind a repair buffer), hold
       +3.8 ps
   * - p6
     - p5, input clock gates SLVT from the tree stage on
     - setup +3.3 ps (an output), hold +6.4 ps
     - setup +9.0 ps, hold +5.3 ps (history inputs)
   * - p7
     - p6, ECO setup target 15 ps in place of 12 ps
     - setup +3.3 ps, hold +6.5 ps
     - setup +9.3 ps, hold +5.5 ps (history inputs)
   * - p8
     - p7, port paths repaired with LVT delay cells and buffers alone
     - setup -1.4 ps (outputs)
     - setup +8.9 ps, hold +5.5 ps; not kept

p7 is commit 9f8bfe6 and was built twice with THREADS=8 to the same DEF
(SHA-256 ce25aa8b...). Its worst setup path at SS, ``up_hist[55]`` to
``g_hist_slice[0].update_slice_q[55]``: reference late 196.7 ps, capture
early 160.4 ps, HB1, HB1, HB2 and a BUFx2 (149 ps at SS), setup +9.3 ps.
Its worst hold path at FF is ``g_hist_slice[0].update_slice_q[22]``,
+5.5 ps.

Result
------

The hold margin is met (+5.5 ps against 5 ps). The setup margin is 0.7 ps
short of 10 ps: it is bounded by the clock spread between the reference and
the capture register (38 ps at SS, about 24 ps at FF) and by the delay cells
that the FF hold needs, and the input clock gates' enables share the same
budget, so the capture registers cannot be clocked earlier without the
enables failing (p2, p4, p5). The whole sign-off of the final partition is
in runs/itp_table-signoff-5.rst.
