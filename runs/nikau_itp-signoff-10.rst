Top sign-off, tenth whole run (nikau_itp-signoff-10)
====================================================

The whole sign-off of release 1.5's top: ECO 1 in its RTL, 38 spare groups
(455 spare gates, 96 spare flops and 1,987 tie cells), and the partition of
run itp_table-signoff-8. The top's ECO now pads every endpoint under 8 ps
of hold on its extracted wires and keeps 8 ps over the partition input
budgets (runs/spares-1.rst). Built in the working checkout at commit
6f83217 with ``make THREADS=8``, ``make handoff`` and ``make views-commit``,
then judged by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, whose top
run (``signoff run signoff/nikau_itp.toml --record -j 8``, about 1,540 s)
wrote the top's figures to runs/signoff.csv.

Verdict
-------

::

   SIGNOFF PASS nikau_itp: 30 passed; not applicable: frozen, antenna,
   faults, record

Report lines
------------

::

   slack setup/func/SS 0.14499 ns (at least 0), retire_ijmp_valid to u_retire.ready$_SDFF_PP0_/D
   slack hold/func/FF 0.00617 ns (at least 0), u_retire_queue.g_entry[3].hist[254]$_DFF_P_/QN to u_retire_queue.g_entry[1].hist[254]$_DFF_P_/SI
   clocks port_skew/func/SS/core_clk 0.029405 ns (at most 0.0625), ... 0 of 856 port registers over
   ir drop/VDD 1.3239 % (at most 2), 9.27 mV at port_buffer18104 (0.972, 213.03)
   ir drop/VSS 1.6266 % (at most 2), 11.4 mV at u_table7 (96.66, 309.337)
   power total 180.8 mW on the run test=workload, mode func, corner TT
   mutants all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   goals bench_train_updates_per_kcycle 1000 (at least 500)
   goals die_area_um2 1.3326e+05 (at most 1.3326e+05)
   PASS  levels       1 of 1 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (release-4)
     - release 1.4 ECO (release-5)
     - this run
   * - setup, worst item
     - +130.0 ps
     - +57.2 ps
     - +145.0 ps
   * - hold, FF
     - +8.9 ps
     - +8.6 ps
     - +6.2 ps
   * - port skew
     - 25.0 ps
     - 19.3 ps
     - 29.4 ps
   * - drop VDD and VSS
     - 1.40%, 1.61%
     - 1.40%, 1.61%
     - 1.32%, 1.63%
   * - power (TT, workload)
     - 178.3 mW
     - 178.3 mW
     - 180.8 mW
   * - placed cells of the top
     - 35,213
     - 35,228
     - 38,156 (2,538 of them spares and ties)
   * - bench runs
     - 11
     - 12
     - 12

The worst hold is a scan link between two retire queue entries, as at
release 1.3; the ECO's pads on extracted wires lifted the 15 links that
missed by up to 16.4 ps in the first build of this layout. The worst setup
path is now an input port path into retire; the hub registers' mean clock
arrival at SS is 540 ps (579 ps at release 1.3), and the tree stage placed
every partition's registers within 36 ps of it by the views.
