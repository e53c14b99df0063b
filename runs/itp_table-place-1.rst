Partition placement density
===========================

The first full-size partition run (RTL of the first partition commit, 10,427
cells, 2,793 flops, four macros) placed with a target density of 0.62 on a
core of 145.044 by 42.12 um, which the 52% starting utilization gives at this
cell count. Timing met at placement, but the trial global route at the kit's
25% derate found the middle of the partition crowded on M2, M4 and M6, and
the detours cost 138 ps:

::

   [INFO GRT-9011] Tightest area (41.0, 10.3) (43.3, 12.5) um: 129% of what
   detailed routing can fill; 17.4% of the die is above 100%.
   Startpoint: edge_chunk_q[1]$_DFF_P_
   Endpoint: g_bank[1].u_sram.u_macro
                                  -103.55   slack (VIOLATED)

The congestion map showed the logic packed between the two macro pairs and
under the pins, with the south-west and south-east corners left empty. The
placer's density target was above the 56% that the design reaches after
repair, so it had room to cluster. We lowered the target to 0.57, just above
the placed utilization, so that the cells spread over the whole core. The two
runs are itp_table-place-1 and itp_table-place-2 in runs/runs.csv.

========================  =============  =============
figure                    density 0.62   density 0.57
========================  =============  =============
placed WNS (ps)           +34.4          +45.9
placed TNS (ps)           0              0
trial route WNS (ps)      -103.5         -32.8
trial route TNS (ps)      -10,515        -232
route overflow (tracks)   6,647          6,064
die over 100%             17.4%          15.6%
utilization               56%            56%
========================  =============  =============

The worst path after the trial route is still the edge-3 path from the
registered fold chunk into a macro's address, as the plan expects. The
remaining crowding sits over the macros, where only M5 and M6 are free and
M6 also carries the straps. No detailed route or DRC was run.
