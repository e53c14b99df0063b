Hand-off views of both levels, first build
==========================================

We built the hand-off views of ``itp_table`` and ``nikau_itp`` with
``make handoff THREADS=3`` in a copy of the build folder that held both
levels' ECO databases and GDS. The stamps hash the build path and the thread
count, so the copy would have rebuilt every stage. We marked the two ECO
databases and GDS files as current with make's ``-o`` option, and only the
view, SPEF and SDC sessions ran. They took about a minute for both levels.

Views on estimated wires
------------------------

The first build gave a top Liberty view whose clock-to-output times were
hundreds of picoseconds shorter than the top's sign-off suggests. The views
session extracted the database but never read the result back, so timing
stayed on the estimated wires of the placement. The router only times
extracted wires once they are written out and read back as SPEF. The same
fault was in the partition's views, which the top has been built with.
Both views scripts now read the ECO database's own SPEF before the SDC.

========================================  ===============  ===============
figure (SS, no driving cell)              extraction only  ECO SPEF read
========================================  ===============  ===============
partition mean clock arrival              116.6 ps         166.5 ps
top mean clock arrival, ``core_clk``      217.4 ps         429.3 ps
top mean clock arrival, ``apb_clk``       129.5 ps         228.6 ps
========================================  ===============  ===============

In the partition's slow view the clock-to-output arcs grew by 49.8 ps on
average (36.8 to 104.2 ps), setup fell by 38.4 ps and hold rose by 43.2 ps.
In the fast view the shifts were +27.4, -26.1 and +29.6 ps. The top's sign-off
run nikau_itp-signoff-3 reports a mean ``core_clk`` arrival of 451.2 ps, which
counts the clock port's driving cell that the views leave out.

The top's views also gave ``scan_en`` setup arcs of 1.30 to 1.35 ns and
``test_mode`` ones of 1.73 to 1.80 ns, because the session read the SDC
without the setup false path from those static pins that every stage of
the top adds.
The top's views script now adds it, and the two pins keep their hold arcs.

Checks
------

``make check-views`` passed on both levels. Each Liberty file and the LEF
had exactly the netlist's ports (1,178 in the partition, 982 at the top). No
driver with a load lacked parasitics in either SPEF. The drivers without
parasitics (710 and 52) have no load. The top's GDS holds the merged
partition cell (eight instances). ``signoff run --only rebuilt`` passed on
both levels against the committed views (4 of 4 items each).

On a copy of the partition's views with the ``up_credit`` pin taken out of
the slow Liberty file, and the list written again, it failed as it must::

   lib_TT: 1178 pins, equal to the netlist
   lib_FF: 1178 pins, equal to the netlist
   FAIL itp_table: lib_SS: ports differ from the netlist: 1 missing ['up_credit'], 0 extra []
   FAIL itp_table: 1 faults

``make test-check-views``, which CI runs, makes the same kind of fault on a
small hand-written level and passes when each of its five damaged copies
fails.

Not run
-------

- The top has not been rebuilt with the partition's new views, and no
  sign-off of either level has been run on them. The top's next build
  reads them, and its stamps start it again from synthesis. The earlier
  boundary timing came from views on estimated wires. Flat timing, which
  reads both netlists with their SPEF, does not depend on them.
- The SS and FF SPEF files come from one set of extraction rules. Separate
  extraction runs differ only in rounding, so they are not independent
  corners.
