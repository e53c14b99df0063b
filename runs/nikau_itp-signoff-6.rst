Top sign-off, sixth whole run (nikau_itp-signoff-6)
===================================================

The whole sign-off of the top laid out again around the 37.26 um
partitions (release 1.1), in the frozen die. In the working checkout at
commit bcbaf22, built with ``make backend-nikau_itp THREADS=8`` and ``make
views-commit``, on the partitions of runs/itp_table-signoff-5.rst, then
``signoff run signoff/nikau_itp.toml -j 8 --record --out
build/signoff/nikau_itp`` (about 29 minutes). The run wrote the top's
figures to runs/signoff.csv.

Verdict
-------

::

   SIGNOFF PASS nikau_itp: 30 passed; not applicable: frozen, antenna,
   faults, record

First run and its fix
---------------------

The first whole run of the new top, at commit b5acebd, failed one check:

::

   FAIL  ir           1 of 2 items passed, 799 s
           fail drop/VSS: 2.0729 % (at most 2), 14.5 mV at u_table0 (96.66, 28.702)

Every other check passed (29). T0 and T2 now stand on the top's core edge,
0.54 um inside the die, where release 1.0 had them 2.16 um in, and they are
12 to 50 um from the first row of assumed VSS bumps at 50 um; the
partitions also draw 19.81 mW each, against 19.63 mW. Two trials were
judged with the sign-off command's power and drop checks:

- T0 and T1 1.62 um further north, the hub 1.62 um lower (130.14 um):
  T0 read 14.0 mV, 2.000%, still at the limit, and the trial's ECO left two
  cells overlapping. Not kept; the ECO now guards against such overlaps.
- M7 straps every 2.7 um over T0 and T2, where the top routes almost no
  signal on M7 (under 300 um of wire over T0, none over T2). Drawn in the
  grid stage they changed placement and the tree, and the ECO's hold repair
  then took 5,064 cells and left 11,970 router violations. Drawn by the
  ECO on the routed database (commit bcbaf22: 99 straps over T0 and 102
  over T2, with the grid's own vias), they leave the layout otherwise as
  it was, and this run reads 1.64% on VSS.

Report lines
------------

::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed, 676 s
   PASS  ir           2 of 2 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 1613 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   slack setup/func/SS 0.06784 ns (at least 0), retire_pc[42] to
     u_retire.group_pc[42]$_DFF_P_/D
   slack hold/func/FF 0.015167 ns (at least 0), u_select.hit[6]$_DFF_P_/QN
     to u_select.valid_edge5[0]$_SDFF_PP0_/SI
   clocks port_skew/func/SS/core_clk 0.023471 ns (at most 0.0625)
   ir drop/VDD 1.3907 % (at most 2), 9.73 mV at port_buffer20719
   ir drop/VSS 1.6353 % (at most 2), 11.4 mV at u_table7 (96.66, 309.337)
   power total 181.6 mW on the run test=workload, mode func, corner TT
   mutants all 100 %, 30 of 30 caught; control 95 %, 19 of 20 caught
   goals die_area_um2 1.3326e+05 (at most 1.3326e+05)

=========================  ====================  ====================
figure                     run 5 (release 1.0)   run 6 (release 1.1)
=========================  ====================  ====================
setup, func SS             +140.2 ps             +67.8 ps
hold, func FF              +12.5 ps              +15.2 ps
port skew, core_clk SS     13.5 ps               23.5 ps
drop, VDD and VSS          1.48%, 1.98%          1.39%, 1.64%
power, TT workload         179.9 mW              181.6 mW
placed cells (top)         36,983                37,350
placed cells (all)         172,191               188,854
die                        133,256 um2           133,256 um2
mutants                    30/30, 19/20          30/30, 19/20
=========================  ====================  ====================

Figures that got worse
----------------------

- Setup fell from +140.2 to +67.8 ps, still above the plan's 10 ps. The
  worst path is now a ``retire_pc`` input from the south edge, which carries
  four delay cells (HB1 to HB4, 365 ps at SS) that the top's hold repair
  added against the hub's clock: the register's leaf sits on a BUFx3 branch
  of the rebuilt tree with a 131 ps edge.
- Port skew rose from 13.5 to 23.5 ps (limit 62.5 ps), on the retire
  registers of the same branch.
- Power rose by 1.7 mW: the partitions' own rise of 0.18 mW each and the
  top's extra cells.
- Placed cells rose by 16,663 in all, 16,296 of them in the partitions,
  whose port paths now take HB1 and HB2 delay cells alone
  (runs/itp_table-signoff-5.rst). The design is 11% over the plan's
  170,000.

Mutant 103 (control) survives as before; it is proved equivalent on the
RTL (runs/victim-proof-1.rst).
