Partition sign-off, eighth whole run (itp_table-signoff-8)
==========================================================

The whole sign-off of release 1.5's partition: 11 spare groups (154 spare
gates and flops, 418 tie cells), the spare flops on their nearest leaves,
and a clock buffer on each input clock gate whose enable the tree stage
found short (runs/spares-1.rst). Built in the working checkout at commit
6f83217 with ``make THREADS=8``, then judged by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, which ran ``signoff run signoff/itp_table.toml
--record -j 8`` (about 510 s) and wrote the partition's figures to
runs/signoff.csv.

Verdict
-------

::

   SIGNOFF PASS itp_table: 28 passed; not applicable: frozen, antenna,
   levels, goals, faults, record

Report lines
------------

::

   slack setup/func/SS 0.024856 ns (at least 0), up_op[1] to clone_1_g_input_gate_0__u_update_gate_u_cell/ENA
   slack hold/func/FF 0.01001 ns (at least 0), rs_offset1[11]$_DFF_P_/QN to rs_offset1[14]$_DFF_P_/SI
   clocks port_skew/func/SS/core_clk 0.025307 ns (at most 0.0625), ... 0 of 1171 port registers over
   ir drop/VDD 0.43557 % (at most 1), 3.05 mV at g_bank[0].u_sram.u_macro (8.36, 11.088)
   power total 19.7 mW on the run test=workload, mode func, corner TT
   mutants all 100 % (at least 85), 30 of 30 caught
   mutants control 100 % (at least 70), 20 of 20 caught
   routing rules 0 violations
   equiv 6 of 6 items passed; rtl 7 of 7 (787 of 11071 compare points rest
   on 20000 random cycles, the macros' address pins, as at release 1.3)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (itp_table-signoff-7)
     - this run
   * - setup at SS
     - +14.8 ps
     - +24.9 ps
   * - hold at FF
     - +11.0 ps
     - +10.0 ps
   * - port skew
     - 20.8 ps
     - 25.3 ps
   * - drop VDD
     - 0.44%
     - 0.44%
   * - power (TT, workload)
     - 19.49 mW
     - 19.70 mW
   * - placed cells
     - 17,022
     - 17,621 (572 of them spares and ties)
   * - clock buffers of the tree
     - 62
     - 97

The equivalence and RTL checks pass with the spare flops in the chains,
and the structure check passes with the spare gates' outputs unloaded.
Spare checks, slack by edge and pictures are in runs/spares-1.rst.
