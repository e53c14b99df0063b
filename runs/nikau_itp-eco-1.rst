ECO 1 on the routed top: per-table disable (nikau_itp-eco1)
===========================================================

Release 1.4 lets software take any table out of service through a new APB
register, ``TBL_DIS`` at 0x014 (interface specification, Table disable). It
is made as a functional ECO on release 1.3's routed top (commit 20a3f2d's
``build/nikau_itp/eco/final.odb``, rebuilt by make), and the partition is
not touched. The change lives in ``eco/``, and its sign-off configuration,
``signoff/nikau_itp_eco1.toml``, runs in the patched copy that ``make
eco1-tree`` writes under ``build/nikau_itp_eco1/tree``.

The RTL change
--------------

- ``itp_apb_regs``: ``TBL_DIS`` (word 5), byte strobe 0, no error, bits 31:8
  read 0; a changed value raises ``config_changed``.
- ``itp_config_send`` and ``itp_config_receive``: the snapshot grows from
  82 to 90 bits, the mask at bits 89:82; the core copy ``table_disable``
  resets to 0 with the lengths.
- ``itp_select``: ``hit[p][t] <= table_hit[t][p] & ~table_disable[t]``, one
  gate at each of the 16 hit registers (design review, row E1).
- ``itp_retire``: a provider update only to an enabled provider; allocation
  over the enabled longer tables, not skipped first.

The patch also carries the model, the case generator, the twelfth bench run
(``+test=disable``, 254 commands, 425 lookups, 485 retires) and its cases.
The eleven locked runs and their files are unchanged.

Cones taken
-----------

``eco/cones.py`` compares the patched synthesis with the routed top's own
netlist. Each net is hashed as a function of registers, ports and partition
pins in an and-inverter graph; where synthesis factored a function another
way, equal simulation words over 16,384 random vectors propose a match and
z3 proves it (711 equalities put, 709 proved, 2 different). Matching against
the routed netlist means that every old net the change reads exists in the
database; where repair had buffered it, the import takes the copy nearest
the register that the new logic serves.

::

   cones: 711 equalities put to the solver, 709 proved, 2 sat, 709 unsat
   cones: 24 new registers, 106 changed register inputs, 190 new gates

=======================================  =====  =================================
changed register inputs                  count  why
=======================================  =====  =================================
``u_retire_queue.g_entry[*].op``         64     operation choice
``u_retire_queue.head_op``               16     operation choice
``u_select.hit``                         16     mask at edge 5
``u_apb_regs.prdata[7:0]``               8      read data of ``TBL_DIS``
``u_apb_regs.pslverr``, ``u_config_send.due``  2  decode, transfer start
=======================================  =====  =================================

The new registers are ``u_apb_regs.table_disable[7:0]`` and
``u_config_send.snapshot[89:82]`` on ``apb_clk`` and
``u_config_receive.table_disable[7:0]`` on ``core_clk``. No ``pred_*``
register changes.

Stages
------

Each stage is a session of the place-and-route tool with its database under
``build/nikau_itp_eco1/`` (``make backend-nikau_itp_eco1``).

- import (``1_import.odb``): 214 new cells under ``eco1_*`` and the new
  registers' names, 222 dead cells of the old cones removed, 106 register
  inputs rewired, 458 nets to route. Each new flop is a scan flop, stitched
  after a register of its module on the same clock and hung on that
  register's leaf, spread so that no leaf takes more than its share (chain
  16 grows from 203 to 219 flops).
- place (``2_place.odb``): each new cell half way between its connections
  and the register that it serves, legalized with every start cell locked;
  the furthest moved 29.3 um from its first place.
- route (``3_route.odb``): the 458 nets alone, with every other signal wire
  held as a special wire while the detailed router runs, but those on M1 and
  M2 within a quarter micrometre of a new cell (2,361 nets), which must
  give way to the new pins.
- repair (``4_repair.odb``): only the change's 1,210 endpoints are judged
  (changed and new registers, fan-out of new cells, registers on leaves that
  took new ones). Setup repair sizes and buffers new cells and nets only,
  with every start cell and net held; loads over 90% of the slew limit get a
  buffer at their driver; hold gets delay cells at the end. 37 cells in one
  pass:

  ::

     eco: pass 1, 1210 endpoints of the change, worst setup -121.5 ps at u_retire_queue.head_op[15]/D, worst hold 6.4 ps at u_select.hit[8]/SI
     eco: pass 2, 1210 endpoints of the change, worst setup 28.9 ps at u_retire_queue.head_op[13]/D, worst hold 12.3 ps at u_retire_queue.head_op[4]/SI

- finish (``eco/final.odb``): fill in the gaps under ``ECO1_FILL_*``, DEF,
  netlist, SPEF, then GDS and the hand-off views.

The patched region
------------------

New gates in red, new registers in blue, repair cells in orange (widened to
1 um to show), on the whole top and on the hub's south-east corner (x 130
to 220 um, y 40 to 130 um), by ``make eco1-pictures``:

.. image:: nikau_itp-eco1-cells.png
.. image:: nikau_itp-eco1-region.png

Predictions and frozen figures
------------------------------

The goals were set before the first whole run from the patch's size. Cells:
the cones' 214 cells (24 registers and 190 gates), bound 321. Nets: the 442
nets whose pins the import changed on that day's build, bound 663.

===============  ==========  =====  ====================================
figure           prediction  bound  measured (run 2)
===============  ==========  =====  ====================================
cells_moved      0           0      0
cells_added      214         321    237
cells_removed    222         none   222
nets_rerouted    442         663    1,231 (open)
===============  ==========  =====  ====================================

``nets_rerouted`` counts every net whose wires differ from the start's,
removed and new nets included. The prediction left out the 222 nets of the
removed cells, and the detailed router moves the pin access of neighbours
in the filled rows around the new cells. Three attempts:

=====================================================================  ======
attempt                                                                nets
=====================================================================  ======
incremental global and detailed route of the changed nets (run 1)      1,727
global route with its derate lifted and overflow accepted (trial)      1,705
every other signal wire held as a special wire but M1 and M2 near new
cells (run 2)                                                          1,231
=====================================================================  ======

Holding every wire left 29 pins of new cells without an access point, and
the router stopped. The target stays open in ``signoff/pending`` with this
figure.

Sign-off
--------

Run 2, in the patched copy of the working checkout, whose files were
committed as dccf3e7 with the frozen list and views of that build:
``signoff run signoff/nikau_itp_eco1.toml --record -j 8`` (about 30 min),
after the partition's run in the same copy
(``make verdict-itp_table_eco1``: SIGNOFF PASS itp_table, 28 checks).

::

   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 1231 (at most 663)
   SIGNOFF FAIL nikau_itp-eco1 (not signed off): 29 passed; failed: goals;
   not applicable: lock, antenna, faults, record

Every other check passed, among them frozen (9 of 9: ports, pins, pin
order, outline, placement, clock tree, layers M8 and M9), equiv (the routed
netlist against the patched synthesis), rtl, levels, bench (12 runs),
coverage, mutants (30 of 30, 19 of 20), gatesim, drc and lvs. Run 1, before
the slew margin and the held wires, failed electrical (two new gates' inputs
at 343 and 325 ps against 320 ps), levels (the partition's run was made on
release 1.3's files) and goals.

====================================  ==================  ==================
figure                                release 1.3 (run 9)  ECO (run 2)
====================================  ==================  ==================
setup, worst                          +130.0 ps            +54.2 ps
setup, func SS                        +137.1 ps            +54.2 ps
hold, worst (FF)                      +8.9 ps              +8.6 ps
port skew, core_clk                   25.0 ps              19.7 ps
mean register clock latency           579 ps               582 ps
drop VDD / VSS                        1.40% / 1.61%        1.40% / 1.61%
power at the workload                 178.3 mW             178.3 mW
placed cells at the top               35,213               35,228
delay cells (``HB*``)                 1,768                1,769
router violations                     0                    0
====================================  ==================  ==================

The worst setup path is the new operation choice, from
``u_retire.group_meta[0]`` to ``u_retire_queue.head_op[13]``. Hold keeps
release 1.3's worst path. The design's placed cells come to 171,404
(8 x 17,022 + 35,228), below release 1.0's 172,191.

Own checks on this build: ``check-scan-eco1`` (17 chains, 34,768 flops, 0
faults), ``check-flat-timing-eco1`` (both modes, ``scan_en`` 3,348 ps at
most against 3.8 ns), ``check-port-budgets-eco1`` (least margin 1.7 ps at
``u_table5/up_hist[381]``, 9.1 ps at release 1.3), ``check-slvt-eco1`` (0%
at the top), ``check-unknowns-eco1``, ``check-outline-eco1`` and
``check-withdrawn-eco1`` passed.

Repeating from an empty folder
------------------------------

Run release-5 built the ECO at 51acfeb in a clean clone and got another
layout than run 2: its repair stage held 33,651 nets where the working
build held 33,556, since the held-wire set read two lists (the repair's
nets and cells) that only an earlier build had left in the folder. Its
views then differed from the committed ones. Commit e923751 makes the
stages read the import's lists alone and the repair stage delete its own
before it starts; the working build then gave the clean clone's hand-off
byte for byte. In that layout (run release-5 at e923751) setup is +57.2 ps,
hold +8.6 ps, port skew 19.3 ps, ``nets_rerouted`` 1,216 and
``cells_added`` 237; the pictures above are unchanged.

Mutants in the changed modules
------------------------------

The sign-off's draw of 50 mutants over the whole design drew none on the
new lines. A second draw, with every unchanged module kept free of mutants
(``eco/mutants_focus.toml``, ``make eco1-mutants-focus``), drew one
(``pstrb[0]`` of ``disable_merged``, caught by ``test=disable``) and left
five survivors in the select and region expansion behind the mask, logic
of release 1.3 that the locked runs never exercise so: alternates with
exactly two longer hits (7, 19, 27), one region decode of lookup 1's table
7 (25) and one upper bit of lookup 1's alternate (32). After run 2, commit
abd952c extends the twelfth run with every table alone, every pair and
every triple under a weak provider, in every region, on both ports, and
then again with the complements of the region table's upper bits (3,315
lookups checked exactly, 1.16 s). The same focused draw then:

::

   all 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The two left change nothing at the ports: 11 shows an invalid lookup 0,
whose partition results are already 0, and 107 captures the held snapshot
again while the request stays high, which loads the same value. On
abd952c, bench (12 runs), coverage, mutants and gatesim of the ECO's
configuration passed again (``--only bench,coverage,mutants,gatesim``);
the layout is unchanged, since the RTL is.

Noticed and left
----------------

- ``nets_rerouted`` above (open).
- The least partition-input margin fell from 9.1 to 1.7 ps: nets near the
  new cells were routed again, and the ECO does not pad partition inputs as
  release 1.3's does. ``check-port-budgets`` still passes.
- One new cell was legalized 29.3 um from its first place in the crowded
  hub corner.
- The setup margin of the change is 54 ps at sign-off; the operation choice
  that synthesis drew is eight levels deep and its cells were sized in the
  ECO only.
- The ECO's run time is given in runs/release-5.rst.
- Run release-5 was made at 51acfeb, before the extended twelfth run; its
  ECO sign-off judged the earlier disable run.
