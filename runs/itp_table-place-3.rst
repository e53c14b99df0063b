Repair cells in the partition
=============================

After the RTL moved to 66c2d04, the partition placed at +83 ps, but the top
built on its views showed long broadcast wires repaired with strings of the
kit's hold buffers (``HB1xp67``), one of them with a 240 ps slew. The layout
sessions had no dont-use list, so repair took every cell of the libraries,
including the small ``*xp*`` and ``*x1p*`` cells that synthesis bars to ease
congestion. We gave the layout the same list as synthesis, from the floorplan
on. The run with the list is itp_table-place-5 in runs/runs.csv. The run
before it has no row there.

::

   load_slew37307/Y (HB1xp67_ASAP7_75t_R)   233.95 slew  134.73 delay
   load_slew37308/Y (HB1xp67_ASAP7_75t_R)   240.90 slew  167.81 delay

==========================  =================  =================
partition figure            all cells          kit's list barred
==========================  =================  =================
placed WNS (ps)             +83.3              +38.9
trial route WNS (ps)        -14.9              -10.4
trial route TNS (ps)        -26.3              -10.4
route overflow (tracks)     2,301              541
die over 100%               7.1%               1.4%
tightest gcell              124%               112%
utilization                 57%                58%
==========================  =================  =================

Placed slack fell because the estimate no longer leans on the small cells,
but the trial route, which counts the wires as routed, is better on every
figure. The partition now meets the specification's placed target (within 5%
of 1.25 ns) at the trial route as well. Instances after repair: 15,056, of
them 955 taps, 4 macros, 3,264 scan flops and 1,718 repair buffers and
inverters. Only RVT and LVT are read, so SLVT is 0%. No detailed route or DRC
was run, and the macro timing rests on its typical-only view, so all slack
figures are estimates.
