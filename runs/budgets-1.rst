Partition input budgets and the builds around them (budgets-1)
==============================================================

Release 1.2 gives each interface group of the partition's inputs a minimum
input delay from what the top delivers (implementation plan, Partition
input budgets). This record lists the measurements and the builds made on
the way, in the working checkout, all with ``THREADS=8`` unless named.
Whole sign-off runs are in runs/itp_table-signoff-6.rst and
runs/nikau_itp-signoff-7.rst.

What the top delivers
---------------------

``make port-arrivals`` (scripts/port_arrivals.py) on four top builds, each
group's least arrival at FF less the copy's mean register clock, in ps.
Every session timed all 8,984 input pins of the eight copies, in func and
shift mode at SS and FF and in the layout setting (``scan_en`` free).

======================  =====  =======  =======  =====  ======
group                   1.1    trial A  trial B  1.2    budget
======================  =====  =======  =======  =====  ======
lookup history          87.6   79.0     78.7     88.8   55
update history          91.0   118.1    102.3    105.2  60
update bus              106.8  126.6    107.5    119.0  75
gate enables            67.5   109.4    69.4     69.2   35
lookup fields           109.7  97.1     110.2    120.2  75
configuration, reset    22.7   51.0     43.7     37.6   0
``scan_in``             56.2   50.9     52.7     35.8   25
``scan_en`` (layout)    650.8  494.1    578.7    578.9  0
======================  =====  =======  =======  =====  ======

- 1.1: release 1.1's build (commit 209360b), the basis of the budgets.
- trial A: the first top on the new partition views, timed on its routed
  database before the ECO (the ECO then failed, below).
- trial B: the top with the M7 straps over T0 and T2 drawn by the ECO.
- 1.2: the release build (straps in the grid stage).

The budget is release 1.1's least arrival less 30 ps, rounded down to
5 ps. The least that any build delivered above a budget is 10.8 ps
(``scan_in`` at 1.2).

The partition on the budgets
----------------------------

``make port-delay-cells`` (scripts/port_delay_cells.py) counts the delay
cells whose trace backward through buffers, inverters and delay cells
reaches an input port:

==========================  ===========  ==========  ============
delay cells                 release 1.1  budgets 30  budgets 25
==========================  ===========  ==========  ============
lookup history              1,070        430         347
update history              1,066        420         120
update bus                  76           0           0
lookup fields               80           0           0
configuration and reset     22           22          22
``scan_in``, ``scan_en``    12           8           6
on port paths               2,326        880         495
inside                      818          821         877
placed cells (ECO report)   18,938       17,022      17,044
flow setup after the ECO    3.3 ps       10.0 ps     5.4 ps
==========================  ===========  ==========  ============

- Budgets 30 is the release (margin 30 ps). Its whole sign-off: setup
  +14.8 ps, hold +11.0 ps, 19.49 mW (runs/itp_table-signoff-6.rst).
- Budgets 25 (every budget 5 ps higher, a worktree with its own build
  folder) was dropped: fewer delay cells but more repair buffers, and
  4.6 ps less setup slack in the flow.
- The history delay cells that remain are those that hold at SS asks for:
  one figure serves both corners, and at SS the capture registers behind
  the input clock gates come about 38 ps after the reference (about 29 ps
  at FF).
- The first partition build on the budgets failed sign-off's port-buffer
  item on 44 inputs that met their register straight, once their delay
  cells were gone; the ECO now gives each such input a buffer (94 at the
  ECO, before its routed repair added delay cells to some).

The top
-------

==============================  ==========  ==========  ==========  ==========
build                           setup (ps)  hold (ps)   hold cells  top cells
==============================  ==========  ==========  ==========  ==========
release 1.1                     +67.8       +15.2       3,917       37,350
trial A, ECO lifting leaves     -49.3 *     13.6 *      \-          \-
trial B, straps in the ECO      +66.8 *     12.5 *      3,487       36,566
trial B's flow, hold margin 6   -70.5 *     11.8 *      \-          37,953
1.2, straps in the grid stage   +91.9       +12.2       5,914       39,164
==============================  ==========  ==========  ==========  ==========

Figures with * are the flow's own after the ECO (before it, for trial A);
the others are sign-off's. Top cells are placed cells without fill, taps
and the partitions; hold cells by ``make hold-cells-nikau_itp``.

- Trial A was built on the first partition views (before the input
  buffers). Its ECO first stopped on a clock gate among a lifted leaf's
  siblings (mended in d72ff13); run again, it took 588 buffers off setup
  paths and 2,650 hold cells, and its route ended with shorts (105
  extraction faults). The second top build, on the final partition views,
  went the same way: the ECO lifted the clock leaves of 21 port registers
  whose late arrival lay over 40 ps behind the mean, by 45 to 185 ps, its
  hold repair took 2,940 cells in the hub, and its route was left with
  2,212 violations. Sign-off takes the arrival midway between early and
  late, by which no port register lay over 40 ps behind, so the ECO now
  judges that (d72ff13) and lifts none; trial B is that second build with
  the mended ECO.
- Trial B against 1.2: the same netlist and placement flow; drawing the
  straps in the grid stage made the hold repair on global routes find
  1,757 endpoints short of its 10 ps margin (-7,922 ps in all, worst
  -29.1 ps on hub scan links) against 207 (-423 ps), and it inserted
  3,871 hold cells against 1,358. Trial B's hand-off SPEF failed
  check-views (20,883 drivers with loads lacking parasitics, 17,260 of
  them for some loads only), so 1.2 keeps the straps in the grid stage.
- Without the extra straps (the trial B flow with the ECO's strap copy
  left out), sign-off's ir check read 2.0404% on VSS at T0 (limit 2%,
  ``signoff run --only ir`` on that database, 551 s).
- Hold margin 6 in the top's flow, tried against the hold cells, lifted
  leaves again on its different tree and missed setup; dropped.
- Hold cells on paths into a partition input, counted apart (loads past
  buffers and inverters): 0 at release 1.1 and 2 at 1.2. The top's extra
  hold cells at 1.2 sit on its own paths: 4,090 end at hub flops' data
  pins against 2,500, most of the increase at the retire queue (1,362
  against 136) and dispatch (1,196 against 426).

Placed cells
------------

Release 1.2 has 8 x 17,022 + 39,164 = 175,340 placed cells, against
release 1.0's 172,191 and the specification's 170,000: the partitions are
121 cells a copy over release 1.0's 16,901, and the top 2,181 over its
36,983, nearly all hold cells from the grid-stage straps. Three attempts
missed the target: the budgets themselves (the partitions fell by 1,916
cells a copy from release 1.1, the top rose), budgets 5 ps higher (no
fewer cells) and a 6 ps hold margin at the top (more cells, setup missed).
trial B came to 172,742 but could not be handed off.

Own checks changed
------------------

- ``make test-port-arrivals`` on the release build's raw files: the files
  as measured pass, and the four bad copies (a missing pin, an unparsed
  line, a copy without a reference, an untimed pin) each fail.
- ``scripts/flat_timing.py`` now reads a report of the worst hold path
  through the partitions' input pins. Run with a stand-in for the router
  that prints both worst slacks and writes no such report, it failed each
  of the four sessions with "no hold path through the partitions' input
  pins".
- ``scripts/port_delay_cells.py`` and the count of hold cells into
  partition inputs in ``scripts/hold_cells.py`` are counts for the records,
  not checks.
