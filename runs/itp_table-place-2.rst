Partition at 189 um and macro pair position
===========================================

The partition was widened to 189 um for the top's M7 demand, and the RTL
moved to 18-bit PC terms and a 24-entry update queue (12,427 cells, 3,264
flops). At 52% starting utilization the core is now 189 by 35.64 um, so the
macros (21.6 um tall) leave only 14 um of rows above them. The same run also
moved every port register next to its pin after timing-driven placement, as
the plan asks of partition inputs and outputs (1,322 cells moved).

Placement timing met with room, but the trial global route at the kit's 25%
derate overflowed across most of the core:

::

   [INFO GRT-9011] Tightest area (51.3, 16.0) (53.6, 18.2) um: 320% of what
   detailed routing can fill; 57.3% of the die is above 100%.
   Total           701589        513747           73.23%            21 / 11 / 48557

The map showed the worst cells over the R0 macro of each pair, where only M5
and M6 are free, crossed by wires between the logic above the macros and the
logic between the pairs. We moved the two mirrored pairs from the quarter
points to the west and east core edges, so that the logic forms one block in
the middle and fewer wires cross a macro. The two layouts are runs
itp_table-place-3 and itp_table-place-4 in runs/runs.csv.

==========================  ===============  ===============
figure                      pairs at 1/4     pairs at edges
==========================  ===============  ===============
placed WNS (ps)             +77.1            +47.6
trial route WNS (ps)        -409.1           -426.6
trial route TNS (ps)        -114,170         -158,473
route overflow (tracks)     48,557           33,478
tightest gcell              320%             163%
die over 100%               57.3%            65.7%
==========================  ===============  ===============

The pairs at the edges cut the total overflow by a third and the worst spot
by half, and we keep them. Neither layout is routable as it stands: the
average use of M2 to M6 is 75% of the derated capacity, so the core that 52%
utilization gives at this width is short of wiring, not of cells. The
trial-route slack is set by detours, not by logic depth. This is a finding for
the plan, not something the flow can settle alone: a taller core (lower
starting utilization) or a narrower partition trades against the top's M7
budget. No detailed route or DRC was run.
