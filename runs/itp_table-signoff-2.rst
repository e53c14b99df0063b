Partition sign-off, second whole run
====================================

We ran the whole sign-off again on the routed partition after the RTL fixes
of the first run (one-hot queue reads, checks armed at the first reset edge,
scan outputs no longer judged in functional runs), with ``signoff run
signoff/itp_table.toml -j 6 --record --out build/signoff/itp_table``. The
pending list held no partition row, and the run wrote the partition's
figures to runs/signoff.csv.

Verdict
-------

::

   SIGNOFF FAIL itp_table (not signed off): 25 passed; failed: slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

Every function, logic, layout and deck check passed, gate-level runs,
power and drop among them (19.6 mW, 0.43% of VDD). Two items failed:

::

   FAIL  slack        35 of 36 items passed
     fail setup/func/SS: -0.000943 ns (at least 0), lk_valid[1] to
       clone_4_g_input_gate_1__u_lookup_gate_u_cell/ENA; 3 of 6965 endpoints
       miss, by 0.001402 ns in all
   FAIL  electrical   12 of 13 items passed
     fail port_buffers: 1 ports meet logic with no buffer or pad between:
       scan_out[1]

Cause and next step
-------------------

- The input clock gates take their enable from ``lk_valid`` and ``up_op``
  through one OR gate, inside the 210 ps that the port budget leaves the
  partition. The tree builder's copies of the gates sit earlier on the
  tree, so their enable check is the tightest path. The plan review (row
  17) proposed leaving the pin registers ungated and gating the stage
  behind them with the registered valid. The first run met it by 3.9 ps;
  this rebuild misses by 0.9 ps.
- ``scan_out[1]`` is driven by its chain's last flop directly. The top's
  ECO stage already buffers such ports; the partition needs the same step.
- Neither fix was made in this session. Both stand in signoff/pending.

==================  =================  ==================
figure              run 1              run 2
==================  =================  ==================
setup, func SS      +3.9 ps            -0.9 ps
hold, worst         +5.4 ps            +5.8 ps
power               not measured       19.6 mW
drop, VDD           not measured       0.43%
synthesized cells   12,427             12,228
==================  =================  ==================
