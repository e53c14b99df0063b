make signoff from a clean clone
===============================

We cloned the repository at commit 98ce6d2 into an empty folder with an
empty build folder and ran ``make handoff THREADS=8`` (6 min 28 s: both
levels from synthesis to GDS and hand-off views), then ``make signoff
THREADS=8`` (43 min 55 s). The DEFs of both levels are byte for byte those
of the runs itp_table-signoff-4 and nikau_itp-signoff-4.

Verdicts
--------

::

   SIGNOFF PASS itp_table: 28 passed; not applicable: lock, frozen,
   antenna, levels, goals, faults
   SIGNOFF PASS nikau_itp: 30 passed; not applicable: lock, frozen,
   antenna, faults
   make signoff: failed: check-floorplan-nikau_itp

Both levels pass, with the record check comparing the figures in
runs/signoff.csv. Every own check passed but one:

==========================  =====================================================
check                       result
==========================  =====================================================
scan shift, partition       4 chains of 890 to 893 flops, 0 wrong, 0 unknown
scan shift, top             17 chains, 16 with one lockup latch, 0 wrong
unknowns                    0 in 1,247 core and 156 APB checks
flat timing                 func SS setup +31.3 ps, hold +27.2 ps; func FF
                            setup +285.7 ps, hold +9.0 ps; shift SS hold
                            +27.2 ps, shift FF hold +9.0 ps
IR split                    partition 0.432%, top 1.967%, sum 2.398% (3%)
floorplan, partition        pass, utilization 53.4% (52 +- 1.5)
floorplan, top              failed: the chain trace stopped at the lockup
                            latches (16 chains, 0 next elements)
withdrawn macro             0 instances
SLVT                        partition 1.2% (196 cells with fillers), top 0%
hand-off views              2 levels read, 0 faults
==========================  =====================================================

The floorplan check's chain trace passed only through buffers, and the
latches that now sit where each chain leaves a partition stopped it.
Commit 6086e76 lets the trace pass a latch from D to Q. Run alone on the
same build, ``make check-floorplan-nikau_itp`` then gives 47 passed and 0
failed. ``make signoff`` has not been run again after that commit.
