Partition back end, first routed run
====================================

We took the partition (189 by 35.64 um, RTL with 18-bit PC terms and a
24-entry update queue, 12,427 synthesized cells and four macros) from
placement to a filled, routed database, GDS and timing views with
``make backend-itp_table THREADS=6``. Sign-off of this database is in
itp_table-signoff-1.

Trial global route
------------------

The placement first met timing but could not route. With the macro pairs
at the core edges and the port registers moved to their pins after global
placement, the trial route at the kit's 25% derate overflowed by 33,478
tracks. The congestion report showed the history input nets running along
the pin edge: the placer had pulled their registers up to 100 um away
toward the fold trees, and moving them back afterwards left the fold logic
where it was.

::

   [INFO GRT-9011] Tightest area (38.8, 28.5) (41.0, 30.8) um: 163% of what
   detailed routing can fill; 65.7% of the die is above 100%.

Three changes followed, each judged at the trial route:

- The port registers (1,218 cells with the output inverters) are put on
  the free sites nearest their pins in the 12 rows under the pin edge
  before the first global placement, and held there through both
  placements. The placer then spreads the fold logic behind them.
- Timing-driven placement runs without ``-skip_io``, which had turned its
  timing and routability aims off.
- Placement density goes from 0.57 to 0.62. A sweep of the same scripts in
  a scratch folder gave 2,858 tracks of overflow at 0.53, 2,301 at 0.57,
  1,790 at 0.60, 727 at 0.62, 723 at 0.65 and 764 at 0.68.

==============================  ==============  =============  ===========
figure                          pins moved      registers in   density
                                after placing   the pin rows   0.62
==============================  ==============  =============  ===========
placed WNS at SS (ps)           +47.6           +57.8          +38.9
trial route WNS (ps)            -426.6          -14.9          +3.3
trial route overflow (tracks)   33,478          2,301          683
die over 100%                   65.7%           7.1%           1.7%
utilization after placement     57%             57%            58%
==============================  ==============  =============  ===========

The density 0.62 column is the placement of itp_table-place-5 in
runs/runs.csv, whose first trial route gave -10.4 ps and 541 tracks. The
figures above come from the same placement routed again by a later make of
the flow, which runs/runs.csv keeps as itp_table-place-6.

The rest of the overflow sits over the inner macro of each pair, where
the outer macro's read data must cross on M6. In a scratch run the inner
macros turned to face the core centre (both west macros MY, both east
macros R0) left 750 tracks at density 0.57, a third of the plan's
arrangement. We kept the plan's mirrored pairs, which the floorplan check
requires, and record the other arrangement here for the next review of
the floorplan.

The first detailed route left six M5 pins too close to the VSS straps.
The pins' keep-out had taken the grid's 0.3 um offset as the strap's edge,
where it is the centre. With the keep-out moved, the router ends with no
violation.

Clock tree and hold
-------------------

The tree aims at 60 ps of clock slew at SS, within 30 ps of skew. The
builder gave each macro its own leaf buffer at the register level, so the
macro clock pins arrive within 3.3 ps of the registers' mean at SS and
2.0 ps at FF, and the stage checks that on every run.

- The input clock gates take their enables from ``lk_valid`` and ``up_op``
  through an OR gate. Built at the root, the gates were clocked 95 ps
  ahead of the registers, and these enable paths missed setup by 55 ps
  behind the tree. With the gates copied down the tree (83 copies) the
  stage ends at +1.4 ps. The enables come straight from the ports, which
  the architecture plan's rule of a register at every input does not
  allow for, and this is left to the RTL's owner.
- Every input has a minimum delay of 0 from the mean clock arrival, so
  each input register needs hold delay. With the kit's delay cells barred,
  hold repair stopped at its limit of 2,993 buffers with hold still
  failing, and the route stage added 2,399 more. With the delay cells
  (HB1 to HB4) freed for hold alone it took 2,534. Keeping the 10 ps hold
  margin for the partition's own paths and 3 ps on port paths, which the
  top times flat, brought this to 1,315 with the gate copies. The route
  stage and the routed repair added 303 more, so the final database holds
  1,618 hold cells, 1,576 of them delay cells.
- ``lk_valid`` and ``up_op`` meet logic, so each gets a buffer at its pin,
  and its port net is kept from repair.

Results
-------

=======================  =========  =========  =========  ===========
figure                   placed     tree       global     routed and
                                               route      extracted
=======================  =========  =========  =========  ===========
WNS (ps)                 +38.9      +1.4       -9.2       +22.0
TNS (ps)                 0          0          -196.1     0
worst hold (ps)          -10.3      +6.0       +4.1       -7.3
utilization              58%        60%        61%        61%
=======================  =========  =========  =========  ===========

- Global route after repair: 1,039 tracks over the adjusted capacity,
  then 886 after the incremental route, on edges that all keep free
  tracks. The detailed route converged to 0 violations.
- The routed repair on extracted wires ended at setup +3.1 ps and hold
  +9.9 ps by its own extraction. The finish stage reads a worst hold of
  -7.3 ps right after its own extraction, where sign-off reads +5.4 ps. A
  fresh session that reads the SPEF written by that same stage gives
  +4.4 ps, so the gap lies in the finish session's timing, not in the
  wires. Read that way, the routed partition has setup +6.6 ps and hold
  +14.2 ps at SS, and setup +98.7 ps and hold +4.4 ps at FF.
- Tree at SS: 74 buffers, latency 183 to 195 ps, skew 11.6 ps, largest
  slew at a register 60.2 ps.

Not run here: equivalence of the final netlist outside sign-off, and a
flat timing run with the top.
