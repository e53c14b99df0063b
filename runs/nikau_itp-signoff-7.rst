Top sign-off, seventh whole run (nikau_itp-signoff-7)
=====================================================

The whole sign-off of the top built on the partitions of release 1.2
(runs/itp_table-signoff-6.rst), whose timing views carry the hold arcs of
their minimum input delays, with the M7 straps over T0 and T2 drawn in the
grid stage and the ECO judging late port registers midway between early
and late. In the working checkout at commit c18d22d, built with ``make
backend-nikau_itp THREADS=8`` and ``make handoff THREADS=8``, with the
views committed by ``make views-commit`` (commit 904f7eb), then ``signoff
run signoff/nikau_itp.toml -j 8 --record`` (1,837 s, its rule deck the
longest check). The run wrote the top's figures to runs/signoff.csv. The
builds tried before this one are in runs/budgets-1.rst.

Verdict
-------

::

   SIGNOFF PASS nikau_itp: 30 passed; not applicable: frozen, antenna,
   faults, record

Report lines
------------

::

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  slack        36 of 36 items passed, 305 s
   PASS  ir           2 of 2 items passed, 802 s
   PASS  clocks       16 of 16 items passed, 800 s
   PASS  mutants      2 of 2 items passed, 1664 s
   PASS  drc          3 of 3 items passed, 1837 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   slack setup/func/SS 0.091884 ns (at least 0), retire_target[7] to
     u_retire.group_target[7]$_DFF_P_/D
   slack hold/func/FF 0.012164 ns (at least 0),
     u_select.valid_edge5[0]$_SDFF_PP0_/QN to u_select.hit[2]$_DFF_P_/SI
   clocks port_skew/func/SS/core_clk 0.034702 ns (at most 0.0625),
     u_retire.group_pc[28]$_DFF_P_/CLK at 0.5275, mean 0.4928
   ir drop/VDD 1.4346 % (at most 2), 10 mV at port_buffer21795
   ir drop/VSS 1.6097 % (at most 2), 11.3 mV at u_table7 (96.66, 309.337)
   power total 178.8 mW on the run test=workload, mode func, corner TT
   mutants all 100 %, 30 of 30 caught; control 95 %, 19 of 20 caught
   goals die_area_um2 1.3326e+05 (at most 1.3326e+05)

Flat timing
-----------

``make check-flat-timing`` on the same build (both levels' netlists and
parasitics, the top's SDC, one corner and one mode a session):

::

   ok   func SS: setup +44.6 ps, hold +33.0 ps, hold into partitions +127.4 ps
   ok   func FF: setup +305.4 ps, hold +11.0 ps, hold into partitions +43.8 ps
        worst hold into a partition: scan_in[6] to
        u_table3/g_hist_slice[1].lookup_slice_q[80]$_DFF_P_
   ok   shift SS: setup +113.3 ps, hold +33.0 ps, hold into partitions +127.4 ps
   ok   shift FF: setup +333.3 ps, hold +11.0 ps, hold into partitions +43.8 ps

The worst hold path through a partition input starts at the top's
``scan_in[6]`` port and ends at a history capture register of T3.

Before and after
----------------

==============================  ====================  ====================
figure                          run 6 (release 1.1)   run 7 (release 1.2)
==============================  ====================  ====================
setup, func SS                  +67.8 ps              +91.9 ps
hold, func FF                   +15.2 ps              +12.2 ps
flat setup, func SS             +37.7 ps              +44.6 ps
flat hold, FF                   +11.7 ps              +11.0 ps
flat hold into a partition pin  not reported          +43.8 ps
port skew, core_clk SS          23.5 ps               34.7 ps
drop, VDD and VSS               1.39%, 1.64%          1.43%, 1.61%
power, TT workload              181.6 mW              178.8 mW
synthesized cells (top)         17,965                17,793
placed cells (top)              37,350                39,164
hold cells (top)                3,917                 5,914
of them into partition inputs   0                     2
delay cells, partitions' ports  8 x 2,326             8 x 880
placed cells (all)              188,854               175,340
mutants                         30/30, 19/20          30/30, 19/20
==============================  ====================  ====================

Hold cells are counted by ``make hold-cells-nikau_itp`` on each run's
netlist; those into partition inputs are the ones whose loads, past
buffers and inverters, include a partition input.

Figures that got worse
----------------------

- Hold fell from +15.2 to +12.2 ps, above the plan's 5 ps, on a scan link
  in the select stage.
- Port skew rose from 23.5 to 34.7 ps (limit 62.5 ps). The ECO no longer
  lifts the leaves of port registers that lie within 40 ps of the mean
  midway between early and late, where release 1.1's ECO judged them by
  their late arrival.
- Flat hold fell from +11.7 to +11.0 ps, inside a partition.
- Placed cells at the top rose by 1,814 and its hold cells by 1,997: with
  the M7 straps drawn in the grid stage, the hold repair on global routes
  found 1,757 endpoints short of its 10 ps margin against 207 on the same
  netlist with the ECO's straps, and inserted 3,871 hold cells against
  1,358. The top's extra hold cells sit on its own paths (4,090 end at hub
  flops' data pins against 2,500, most at the retire queue and dispatch),
  not on paths into the partitions. The build with the ECO's straps failed
  check-views on its hand-off SPEF (runs/budgets-1.rst), so the straps stay
  in the grid stage.
- Drop on VDD rose from 1.39% to 1.43% at a port buffer by the west edge;
  VSS fell.

The design's placed cells fell from 188,854 to 175,340 but stay above
release 1.0's 172,191 (runs/budgets-1.rst lists three attempts). Mutant
103 (control) survives as before; it is proved equivalent on the RTL
(runs/victim-proof-1.rst).
