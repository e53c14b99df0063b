Top sign-off, second and third whole runs
=========================================

We ran the whole sign-off on the top's ECO database twice with ``signoff
run signoff/nikau_itp.toml -j 8 --record --out build/signoff/nikau_itp``,
each time after ``make backend-nikau_itp THREADS=8`` and with the
partition's passing run itp_table-signoff-3 in ``build/signoff/itp_table``.
The second run was at commit 7692648, the third at commit 916cf35. The
third run took 25 minutes and wrote the top's figures to runs/signoff.csv.
The pending list was empty for both. The third run also has a short record
of its own, nikau_itp-signoff-3, with its remaining figures and what later
work took from it.

.. image:: nikau_itp-layout.png

Verdict
-------

Second run::

   SIGNOFF FAIL nikau_itp (not signed off): 28 passed; failed: clocks
     fail port_skew/func/SS/core_clk: 0.080718 ns (at most 0.0625),
       u_retire.group_target[16]$_DFF_P_/CLK at 0.5327, mean 0.452;
       9 of 856 port registers over

Third run::

   SIGNOFF PASS nikau_itp: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

Cause and fix
-------------

- Static drop. Once the partition passed, each of its eight copies
  counted at its own run's 19.6 mW, and the top dropped 4.8% at the
  partitions' pins against 2%. An own drop analysis of the partitions'
  current alone, with layers made ideal in turn, put half of the drop in
  the M8 and M9 mesh. The mesh now repeats every 5.4 um (1.6 um straps,
  1.2 um between pairs), and the bump model feeds each rail from staggered
  16 um pads 50 um apart, five points along the strap under each pad.
  The rows of the 2.16 um gaps beside the partitions are cut, since no
  strap reached them (9.28% drop in run nikau_itp-signoff-1), and the
  broadcast repeaters are spread over 12 and 48 rows.
- Timing. The SDC picks its port reference register when read, so each
  top stage now reads it again after its wires are estimated. Both PC
  folds moved behind their input registers (RTL, with reasons from flat
  timing and the routed top's timing). Each partition's clock pin has a
  BUFx16f leaf at the pin.
- ECO on the routed top. Single-fanout buffers and delay cells come off
  input paths under 60 ps of setup slack while hold keeps its margin
  (477 cells), clock leaves whose registers see over 65 ps of slew at SS
  are resized (10), and the leaves of port registers over 50 ps behind the
  mean are fed from one level higher (8 leaves, 49 to 97 ps earlier). The
  last step closed the second run's port skew.

Report lines (third run)
------------------------

::

   PASS  slack        42 of 42 items passed, 216 s
   PASS  clocks       16 of 16 items passed, 605 s
   PASS  ir           2 of 2 items passed, 523 s
   PASS  power        4 of 4 items passed, 328 s
        note: each itp_table counts with the 19.6 mW of its own run
   PASS  drc          3 of 3 items passed, 1516 s
   PASS  lvs          7 of 7 items passed, 386 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: setup_slack_ns=0.066646 hold_slack_ns=0.002491
     power_mw=179.92 ir_drop_pct=1.963 placed_cells=42310
     all_levels_cells=115542

==================  ====================  ==================
figure              nikau_itp-signoff-1   run 3
==================  ====================  ==================
setup, func SS      +19.3 ps              +66.6 ps
hold, func FF       +12.1 ps              +2.5 ps
static drop         9.28% (top only)      1.96% (partitions counted)
power               24 mW (top only)      179.9 mW
placed top cells    45,459                42,310
==================  ====================  ==================

Left open
---------

- Hold at FF is +2.5 ps at the top and +3.4 ps in the partition; flat
  timing (``check-flat-timing``) reads +9.3 ps at FF with every partition
  copy and its parasitics.
- The drop (1.96%) rests on the assumed bump map.
- About 10,000 of the top's cells are hold delay cells (10,929 counted on a
  layout of the same floorplan), most of them on scan shift paths.
