Top back end, first routed run
==============================

We took the top from the trial global route of nikau_itp-place-1 to a
routed, filled database and a merged GDS with ``make backend-nikau_itp
THREADS=8``. Before it started, the partition was rebuilt with its own
targets (``make backend-itp_table views-itp_table``), because its RTL had
changed since its views were written. The floorplan is the one of commit
32ec0f3 (strip of 12 um, band of 46.98 um), so the die is now 394.2 by
338.04 um. Every figure below is at SS unless a corner is named, and rests
on the macro's typical-only view, so timing figures are estimates.

Trial global route
------------------

With the new views the placement of nikau_itp-place-1 routed globally at
8,905 tracks of overflow and -129.5 ps. The congestion report put 4,362 of
the tracks in the west end of the T2/T3 channel and 5,339 in the east
column, all horizontal. A trace of one history bit showed the cause: repair
had strung 21 small buffers along each broadcast net, the drivers of T2 and
T3 sat in the strip between the columns, and their wires then ran east
through the 10.8 um channel. 19,424 of the 28,162 repair buffers drove the
two history buses.

Each idea was judged at the trial global route, in scratch folders and then
through make:

- Planned legs. Each net into two or more partitions gets one repeater per
  group of partitions, straight above or below their pins: in the T0/T1
  channel, at the hub's north edge for T5 to T7 and at the band's south edge
  for T2 to T4, fed by a head repeater in the hub and a middle one half way
  to the band. The planned cells and nets are kept from repair. Left open to
  repair, the legs were strung with buffers again and overflow doubled.
- The inverter behind each input register (the scan flop has only QN) was
  left where the first placement put it, up to 150 um from its register. It
  now joins its register.
- The port registers are moved to their pins before the scan chains are
  stitched and held there through timing-driven placement. Stitched before
  the move, the chains crossed the hub, and the placer timed the select
  logic of edge 6 against registers that were later moved, which had cost
  -182 ps.
- The clock net was caught by the first plan, since it also reaches eight
  partition pins. It is left to the tree builder.
- Each source inverter is sized to INVx6 and drives the head through
  repeaters every 120 um.

========================  =======  =======  =======  =======  =======
figure                    before   legs     joined   held     final
========================  =======  =======  =======  =======  =======
placed WNS (ps)           +44.5    +58.8    +54.7    +57.1    +87.5
trial route WNS (ps)      -129.5   -63.9    -136.5   -1.2     -19.1
trial route TNS (ps)      -684     -472     -2,088   -1       -33
overflow (tracks)         8,905    4,077    328      1,406    172
repair buffers            28,162   19,226   16,973   14,002   12,177
instances                 53,271   44,380   42,127   39,123   37,553
========================  =======  =======  =======  =======  =======

"held" is the scratch run with registers held at their pins; the final
column is the make flow after floorplan 32ec0f3, with the clock net left
out and the root repeaters. Its placement holds 5,986 planned repeaters for
1,107 broadcast nets.

Detailed route
--------------

The first detailed route ended at 11,229 violations, 11,943 of them at the
partition pins. The abstract of the partition blocks M1 to M6 over the
whole block and 0.023 um past its edges, pins included, so the router
counts every access as a short. The top now reads a copy of the abstract
(``flow/nikau_itp/pin_access.py``) with an opening from each pin to the
block's edge, one wide-metal spacing (0.072 um on M5) wider than the pin.
With the minimum spacing alone 7,230 M5 spacing markers remained, and the
east partitions' M5 pins lay 12 nm off the top's M5 grid, because the east
column started on a site (203.148 um). It now starts on the 0.432 um step
that the sites, M3 and M5 share (203.04 um, a strip of 11.88 um).

The remaining 209 markers lay at the die's edges: west pins on M6 under the
M6 straps, west M4 pins beside the vias of the first M5 strap, and the M8
straps 0.4 um apart where the kit asks 1.0 um between straps of 1.6 um. The
pins now take free tracks outside the strap bands (strap offsets are
centres), the M5 straps start half a pitch in, and the M8 and M9 straps keep
1.0 um.

==================================  ========  ========  ========  ========
detailed route                      1         2         3         final
==================================  ========  ========  ========  ========
violations left                     11,229    9,870     209       0
at partition pins                   11,943    9,211     0         0
at the die's edges (supply)         225       211       209       0
==================================  ========  ========  ========  ========

Clock tree
----------

The builder balances the hub's registers against the partitions' insertion
delay from their views. The stage reads each partition pin's arrival, adds
the view's ``max_clock_tree_path`` at that pin's slew and fails if the sum
lies more than 30 ps from the hub registers' mean.

::

   cts: SS u_table0 pin 304.7 ps + view 142.6 ps, +11.4 ps from the hub registers' mean of 435.9 ps
   cts: SS u_table6 pin 309.8 ps + view 146.0 ps, +19.9 ps from the hub registers' mean of 435.9 ps
   cts: FF u_table6 pin 185.5 ps + view 81.6 ps, +12.4 ps from the hub registers' mean of 254.7 ps

All eight lie 11 to 20 ps after the hub at SS and 0.4 to 12.4 ps at FF. The
tree has 267 buffers and 154 gates (clones included), the largest slew at a
register is 59.4 ps, and the hub's latency runs from 290 to 452 ps.

scan_en and test_mode are constants in both sign-off modes, so the flow
takes them out of setup. Left in, their fan-out trees held the worst 20
paths at -140 ps after the tree and drew the repairs.

Repairs
-------

- Hold repair on global-route estimates added 4,087 delay cells. Without
  it, the routed repair had to add 3,988 on extracted wires, so it stays.
- Without repair_design on global routes, 4,884 pins were over a limit
  after detailed routing and the routed repair added 14,310 buffers. With
  it, 157.
- Opening every planned net to the routed repair cut thousands of them
  for the edges that neighbours could throw, which no limit asks for. Only
  the planned nets over a limit after extraction are now opened (257); 50
  pins stay over the slew limit, the worst by 31%.

Results
-------

==================  ========  ========  ========  ==========
figure              placed    tree      global    routed and
                                        route     extracted
==================  ========  ========  ========  ==========
WNS (ps)            +87.5     +67.4     +36.8     +8.9
TNS (ps)            0         0         0         0
worst hold (ps)     -6.4      +4.4      +10.6     +12.8
==================  ========  ========  ========  ==========

- Routed: 0 violations, and the routed repair's own extraction reads
  setup +11.6 ps and hold +12.8 ps. Fresh sessions with one corner each on
  the written SPEF read setup +32.1 ps and hold +36.4 ps at SS, setup
  +287.4 ps and hold +12.8 ps at FF (the earlier database of this run).
- 44,782 cells besides fill, taps and partitions, at 45% utilization. That
  is over the 36,000 of the architecture plan's ceiling for the top's own
  cells; synthesis gives 17,698, and sign-off bounds only those.
- The finish stage reads the SPEF back, since extraction annotates the slow
  corner alone, which had shown a hold of -14.9 ps at FF.

Not run here: flat timing with the partitions' netlists.
