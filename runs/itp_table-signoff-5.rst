Partition sign-off, fifth whole run (itp_table-signoff-5)
=========================================================

The whole sign-off of the partition on its new outline (release 1.1): 136
core rows (36.72 um) for 52% on the final RTL, one empty row at the north
and south edges (outline 189.0 by 37.26 um), and the port-path changes of
runs/itp_table-margins-1.rst. In the working checkout at commit b5acebd,
built from placement on with ``make handoff-itp_table THREADS=8`` and
``make views-commit``, then ``signoff run signoff/itp_table.toml -j 8
--record --out build/signoff/itp_table`` (640 s). The run wrote the
partition's figures to runs/signoff.csv.

Verdict
-------

::

   SIGNOFF PASS itp_table: 28 passed; not applicable: frozen, antenna,
   levels, goals, faults, record

Report lines
------------

::

   PASS  lock         3 of 3 items passed, 4 s
   PASS  rebuilt      4 of 4 items passed, 8 s
   PASS  slack        36 of 36 items passed, 96 s
   PASS  clocks       10 of 10 items passed, 624 s
   PASS  drc          3 of 3 items passed, 598 s
   PASS  mutants      2 of 2 items passed, 640 s
   slack setup/func/SS 0.009311 ns (at least 0), up_hist[55] to
     g_hist_slice[0].update_slice_q[55]$_DFF_P_/D
   slack hold/func/FF 0.005465 ns (at least 0), up_hist[22] to
     g_hist_slice[0].update_slice_q[22]$_DFF_P_/D
   clocks port_skew/func/SS/core_clk 0.02112 ns (at most 0.0625),
     update_offset_q[7]$_DFF_P_/CLK at 0.1576, mean 0.1787
   mutants all 100 % (at least 85), 30 of 30 caught
   mutants control 100 % (at least 70), 20 of 20 caught
   ir drop/VDD 0.43557 % (at most 1), 3.05 mV at g_bank[0].u_sram.u_macro
   power total 19.81 mW on the run test=workload, mode func, corner TT

==========================  ===================  ===================
figure                      run 4 (release 1.0)  run 5 (release 1.1)
==========================  ===================  ===================
outline                     189 by 35.64 um      189 by 37.26 um
core                        189 by 35.64 um      189 by 36.72 um
starting utilization        53.4%                51.85%
setup, func SS              +6.3 ps              +9.3 ps
hold, func FF               +4.5 ps              +5.5 ps
port skew, core_clk SS      5.8 ps               21.1 ps
power, TT workload          19.63 mW             19.81 mW
drop, VDD                   0.43%                0.44%
synthesized cells           13,021               13,021
placed cells                16,901               18,938
cell area                   2,786 um2            2,900 um2
router and DRC violations   0                    0
mutants                     30 of 30, 20 of 20   30 of 30, 20 of 20
==========================  ===================  ===================

Figures that got worse
----------------------

- Placed cells rose by 2,037 and cell area by 114 um2: the port paths' hold
  repair now uses HB1 and HB2 alone, which take more cells for the same
  delay than HB3 and HB4 (runs/itp_table-margins-1.rst, attempt p4).
- Port skew rose from 5.8 to 21.1 ps (limit 62.5 ps): the leaves that drive
  the input clock gates are sized up for sharper edges, so the port
  registers on those leaves are clocked up to 21 ps before the mean.
- Power rose by 0.18 mW with the added cells and the larger leaves.

Left open
---------

- The plan's setup margin of 10 ps is missed by 0.7 ps (+9.3 ps); the hold
  margin of 5 ps is met (+5.5 ps). runs/itp_table-margins-1.rst gives the
  attempts and what bounds the setup margin.
