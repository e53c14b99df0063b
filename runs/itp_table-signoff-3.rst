Partition sign-off, third whole run
===================================

We ran the whole sign-off on the partition's ECO database with
``signoff run signoff/itp_table.toml -j 8 --record --out
build/signoff/itp_table`` at commit b5a4473. The partition's RTL and flow
are those of commit b804af5, built with ``make backend-itp_table
THREADS=8``. The pending list held no partition row, and the run wrote the
partition's figures to runs/signoff.csv.

Verdict
-------

::

   SIGNOFF PASS itp_table: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Cause and fix
-------------

The second run missed setup by 0.9 ps on the input clock gates' enables
and found ``scan_out[1]`` without a port buffer. The new ECO stage
(``flow/itp_table/eco.tcl``) works on the routed database:

- The OR gates that make the input clock gates' enables took ``lk_valid``
  and ``up_op`` through a repair buffer behind each port buffer. Seven
  gate inputs now take the port buffer's output itself.
- Scan outputs 0 to 2, whose last flop also feeds logic, get a BUFx4f
  that drives the port alone.
- A routed repair round aims at 8 ps of setup slack. It reached +3.3 ps in
  the flow's own timing and kept hold at +11.6 ps.

Report lines
------------

::

   PASS  slack        36 of 36 items passed, 67 s
   PASS  electrical   13 of 13 items passed, 65 s
   PASS  power        3 of 3 items passed, 470 s
   PASS  ir           2 of 2 items passed, 492 s
   PASS  drc          3 of 3 items passed, 448 s
   PASS  mutants      2 of 2 items passed, 514 s
   figures: setup_slack_ns=0.001996 hold_slack_ns=0.003403 power_mw=19.599
     synth_cells=12228 cell_area_um2=2665.4 wire_length_um=2.0474e+05

==================  =================  ==================
figure              run 2              run 3
==================  =================  ==================
setup, func SS      -0.9 ps            +2.0 ps
hold, worst         +5.8 ps            +3.4 ps
power               19.6 mW            19.6 mW
drop, VDD           0.43%              0.43%
synthesized cells   12,228             12,228
==================  =================  ==================

Left open
---------

- Setup (+2.0 ps) and hold (+3.4 ps) are thin. Hold inside the partition
  reads 4 to 6 ps worse in flat timing at the top, which the flat check
  judges.
- The mutant check passes with survivors 13, 14, 21 and 29, and 94 and 101
  among the control mutants. Each needs a sharper bench case.
