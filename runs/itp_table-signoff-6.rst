Partition sign-off, sixth whole run (itp_table-signoff-6)
=========================================================

The whole sign-off of the partition with the minimum input delays of
release 1.2 (implementation plan, Partition input budgets): each interface
group's least arrival at FF on release 1.1's flat routed design less 30 ps,
and a buffer at each input that the port-path hold repair leaves straight
at a register. In the working checkout at commit c18d22d, with the views of
``make handoff THREADS=8`` committed by ``make views-commit``, then
``signoff run signoff/itp_table.toml -j 8 --record`` (652 s). The run
wrote the partition's figures to runs/signoff.csv.

Verdict
-------

::

   SIGNOFF PASS itp_table: 28 passed; not applicable: frozen, antenna,
   levels, goals, faults, record

Report lines
------------

::

   PASS  rebuilt      4 of 4 items passed, 10 s
   PASS  electrical   13 of 13 items passed, 88 s
   PASS  slack        36 of 36 items passed, 89 s
   PASS  ir           2 of 2 items passed, 525 s
   PASS  mutants      2 of 2 items passed, 646 s
   PASS  clocks       10 of 10 items passed, 650 s
   slack setup/func/SS 0.014754 ns (at least 0), rst_n to rst_n_q$_DFF_P_/D
   slack hold/func/FF 0.010976 ns (at least 0),
     rs_offset0[12]$_DFF_P_/QN to rs_offset0[6]$_DFF_P_/SI
   clocks port_skew/func/SS/core_clk 0.020806 ns (at most 0.0625),
     update_pc_q[16]$_DFF_P_/CLK at 0.1582, mean 0.179
   mutants all 100 % (at least 85), 30 of 30 caught
   mutants control 100 % (at least 70), 20 of 20 caught
   ir drop/VDD 0.43557 % (at most 1), 3.05 mV at g_bank[0].u_sram.u_macro
   ir drop/VSS 0.42629 % (at most 1), 2.98 mV at g_bank[3].u_sram.u_macro
   power total 19.49 mW on the run test=workload, mode func, corner TT

Before and after
----------------

==========================  ===================  ===================
figure                      run 5 (release 1.1)  run 6 (release 1.2)
==========================  ===================  ===================
minimum input delays        0 ps                 0 to 75 ps by group
setup, func SS              +9.3 ps              +14.8 ps
hold, func FF               +5.5 ps              +11.0 ps
port skew, core_clk SS      21.1 ps              20.8 ps
power, TT workload          19.81 mW             19.49 mW
drop, VDD                   0.44%                0.44%
synthesized cells           13,021               13,021
placed cells                18,938               17,022
cell area                   2,900 um2            2,755 um2
delay cells, all            3,144                1,701
delay cells, port paths     2,326                880
router and DRC violations   0                    0
mutants                     30 of 30, 20 of 20   30 of 30, 20 of 20
==========================  ===================  ===================

Delay cells are counted by ``make port-delay-cells`` on each run's
netlist. Flat timing across both levels is in runs/nikau_itp-signoff-7.rst.

- Both of the plan's margins are met: setup +14.8 ps against 10 ps, hold
  +11.0 ps against 5 ps, which closes review row 30. The worst setup path
  is now the reset input's register (``rst_n``, minimum delay 0 ps), and
  the worst hold path a scan link between two output registers.
- The 880 delay cells left on port paths are on ``lk_hist`` (430) and
  ``up_hist`` (420), whose hold at SS still asks for a little delay with
  one figure for both corners, and on the configuration, ``scan_in`` and
  ``scan_en`` (30).
- 94 inputs took a port buffer in the ECO, since sign-off wants a buffer
  at every input that switches; the first run on the budgets failed that
  item on 44 inputs.

The only figure that got worse is the SLVT share, 1.0% of placed cells
against 0.9% (``check-slvt`` in run release-3): the 169 SLVT cells of the
input clock gates, the cells on their enables and their fillers stand
among fewer cells.
