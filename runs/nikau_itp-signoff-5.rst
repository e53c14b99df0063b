Top sign-off, fifth whole run (core inset)
==========================================

We ran the whole sign-off on the top with ``signoff run
signoff/nikau_itp.toml -j 8 --out build/signoff-pre/nikau_itp`` after the
top's rows were pulled two rows in from its south and north edges (commit
e700b35), built with ``make backend-nikau_itp THREADS=8`` and ``make
handoff``. The partitions are those of itp_table-signoff-4, rebuilt from the
same inputs and equal to them. The run took 30 minutes.

Cause
-----

The routed top of nikau_itp-signoff-4 was drawn with a shape below the south
edge at the strip between the columns. That shape is not in the GDS. It
sits at the 249 south pins, which lie inside the die on M5 and M7 between
x = 191.7 and 202.7 um, and it is still drawn for the new top, whose GDS
has nothing outside the die, so we take it for the viewer's pin markers
(we did not find the display control that hides them). Reading the GDS
itself
(``scripts/check_outline.py`` on the hand-off GDS of make-signoff-1) found
real shapes outside the die, however:

::

   FAIL shapes: 1591 shapes on layers 10/0, 16/0, 18/0, 19/0, 20/0, 21/0,
   25/0, 30/0, 35/0, 40/0, 45/0, 50/0, 7/0, 90/0, 90/251 lie outside the
   die, up to 23 nm deep and 11.88 um long

They were the M1 and M2 rails of the strip's edge rows, which sat on the
die's south and north edges, the grid's vias onto those rails, the cells'
own layers at the row edge, and the M9 straps and supply pins, which the
grid ran 9 nm past the core's edge. The core now starts and ends two rows
inside the die, and the pin plan counts the M6 strap bands from the core's
lowest row (a first build without that shorted 24 west pins to the moved M6
straps, which extraction caught). The new top's GDS passes the same check.

Verdict
-------

::

   SIGNOFF FAIL nikau_itp (not signed off): 30 passed; failed: record;
   not applicable: frozen, antenna, faults
   FAIL  record       18 of 20 items passed, 0 s
           fail setup_slack_ns: 0.14018, recorded as 0.053868 (within 0.025)
           fail wire_length_um: 1.0956e+06, recorded as 1.1197e+06

Every other check passed. The moved placement shifted the top's slack and
wire length past the record's bounds, so ``signoff run --only slack,routing
--record`` renewed those figures in runs/signoff.csv (commit 26c93b2), and
the release run compares against them.

Report lines
------------

::

   slack setup/func/SS 0.14018 ns, retire_target[11] to
     u_retire.group_target[11]$_DFF_P_/D
   slack hold/func/FF 0.012538 ns, u_select.pred_target0[6]$_SDFF_PP0_/QN
     to u_select.pred_target0[7]$_SDFF_PP0_/SI
   clocks port_skew/func/SS/core_clk 0.013546 ns (at most 0.0625)
   ir drop/VDD 1.4806 %, drop/VSS 1.9779 % (at most 2)
   power total 179.9 mW on the run test=workload, mode func, corner TT
   mutants all 30 of 30 caught; control 19 of 20 caught
   drc deck ran 258 rules, 0 markers

====================  ===================  ====================
figure                nikau_itp-signoff-4  this run
====================  ===================  ====================
setup, func SS        +53.9 ps             +140.2 ps
hold, FF              +7.4 ps              +12.5 ps
port skew, SS         53.7 ps              13.5 ps
drop, VSS             1.97%                1.98%
power, TT             180.7 mW             179.9 mW
placed top cells      39,113               36,983
wire length           1.120 m              1.096 m
shapes outside die    1,591                0
====================  ===================  ====================

The worst setup path is now a retire input, where the earlier runs had a
path inside the retire queue. We did not trace why the port skew fell from
53.7 to 13.5 ps with the new placement.
