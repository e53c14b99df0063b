Partition sign-off, fourth whole run
====================================

We ran the whole sign-off on the partition with three set registers a bank
(RTL commit d617875, review row 16), with ``signoff run
signoff/itp_table.toml -j 8 --record --out build/signoff/itp_table`` in a
clean clone at commit be87aa4. The partition was built there with ``make
backend-nikau_itp THREADS=8`` and the hand-off views with ``make handoff``
and ``make views-commit``. The run wrote the partition's figures to
runs/signoff.csv.

Verdict
-------

::

   SIGNOFF PASS itp_table: 27 passed; not applicable: lock, frozen,
   antenna, levels, goals, faults, record

Cause and fix
-------------

The third set register of each bank added about 300 flops, and the flops
behind the set registers' clock gates moved the mean clock arrival that the
port budgets count from. The first build after the RTL change missed setup
by 9.5 ps in the flow, on the enables of the input clock gates that come
from ``lk_valid`` and ``up_op``. Its height also followed the cell area to
36.81 um, which made the top's box 394.2 by 344.52 um, over the outline
frozen at RTL freeze.

- The floorplan keeps the frozen height of 35.64 um (53.4% starting
  utilization) and stops above 57%.
- The ECO gives the OR gates that make those enables, and the port buffers
  ahead of them, SLVT cells of the same size (9 cells). Swapping the clock
  gates too made their registers clock ahead of the port data and was
  dropped. The ECO's routed repair now aims at 12 ps of setup.
- The timing views read the ECO database's SPEF. Before, they were timed on
  estimated wires, and the SS view's clock-to-output was about 50 ps short
  (runs/handoff-1.rst).

Report lines
------------

::

   PASS  slack        36 of 36 items passed, 76 s
   PASS  clocks       10 of 10 items passed, 399 s
   PASS  rebuilt      4 of 4 items passed, 9 s
   PASS  drc          3 of 3 items passed, 477 s
   PASS  mutants      2 of 2 items passed, 521 s
   slack setup/func/SS 0.006286 ns, up_hist[353] to
     g_hist_slice[2].update_slice_q[97]$_DFF_P_/D
   mutants all 100 %, 30 of 30 caught; control 100 %, 20 of 20 caught
   ir drop/VDD 0.43171 % (at most 1)
   power total 19.63 mW on the run test=workload, mode func, corner TT

==================  ==================  ==================
figure              run 3 (two sets)    run 4 (three sets)
==================  ==================  ==================
setup, func SS      +2.0 ps             +6.3 ps
hold, worst         +3.4 ps             +4.5 ps
power               19.6 mW             19.6 mW
drop, VDD           0.43%               0.43%
synthesized cells   12,228              13,021
flops               not recorded        3,569
cell area           2,665 um2           2,786 um2
outline             189 by 35.64 um     189 by 35.64 um
SLVT cells          0                   9 and their fillers
==================  ==================  ==================

Left open
---------

- The plan's sign-off margins are 10 ps setup and 5 ps hold. This run
  reaches +6.3 ps and +4.5 ps, so both stay open. The worst setup paths are
  history inputs behind hold cells, whose registers are clocked about
  35 ps ahead of the mean arrival after routing.
- The partition's port paths keep 3 ps of hold margin in the flow, as the
  top repairs them with its own wires.
