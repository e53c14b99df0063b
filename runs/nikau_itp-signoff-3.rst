Top sign-off, third whole run
=============================

We ran the whole sign-off on the top's ECO database with ``signoff run
signoff/nikau_itp.toml -j 8 --record --out build/signoff/nikau_itp`` after
``make backend-nikau_itp THREADS=8`` at commit 916cf35. The partitions were
those of itp_table-signoff-3 (the database of commit b804af5, two set
registers a bank), whose passing run was in ``build/signoff/itp_table``.
The pending list was empty. The run took 25 minutes and was the first
whole run of the top to pass. The second run, its failure and the changes
that led to this run are in nikau_itp-signoff-2, which covers both runs.

Verdict
-------

::

   SIGNOFF PASS nikau_itp: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

Change from the second run
--------------------------

The second run, at commit 7692648, failed port skew alone at 80.7 ps
against 62.5 ps at SS. Nine retire registers sat on a leaf reached through
a ``BUFx2``, a ``BUFx4f`` and 85 um of wire. Commit 916cf35 feeds such
leaves from the buffer above those two (8 leaves, 49 to 97 ps earlier)
before the ECO's buffer trim, so that the trim sees the new clocks. The
flow read setup +63.9 ps and hold +3.4 ps after the ECO, and flat timing
gave +36.0 ps setup in the func mode at SS and +9.3 ps hold at FF.

Report lines
------------

::

   PASS  slack        42 of 42 items passed, 216 s
   PASS  clocks       16 of 16 items passed, 605 s
   PASS  ir           2 of 2 items passed, 523 s
   PASS  power        4 of 4 items passed, 328 s
        note: each itp_table counts with the 19.6 mW of its own run
   PASS  drc          3 of 3 items passed, 1516 s
   PASS  lvs          7 of 7 items passed, 386 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: setup_slack_ns=0.066646 hold_slack_ns=0.002491
     power_mw=179.92 ir_drop_pct=1.963 placed_cells=42310
     all_levels_cells=115542

==========================  ====================  ====================
figure                      nikau_itp-signoff-2   nikau_itp-signoff-3
==========================  ====================  ====================
setup, func SS              +47.8 ps              +66.6 ps
hold, FF                    +7.5 ps               +2.5 ps
port skew, SS               80.7 ps               within 62.5 ps
static drop                 1.96%                 1.96%
cell area                   6,307 um2             6,289 um2
power at the workload       not kept              179.9 mW
==========================  ====================  ====================

The run also recorded these figures of the top:

============================  ==================
figure                        value
============================  ==================
synthesized cells             17,761
placed cells                  42,310
timed endpoints               43,295
excepted endpoints            560 (10 exceptions)
wire length                   1,152,620 um
die area                      133,255 um2
lookup latency (bench)        6 cycles
training rate (bench)         1,000 updates per 1,000 cycles
============================  ==================

Where the figures come from
---------------------------

The run's report folder was not committed, so its full reports are not
kept. The verdict and report lines above are those quoted in
nikau_itp-signoff-2. The slack, hold and area figures and the second run's
port skew are the rows of both runs in runs/runs.csv. The other figures of
this run are the ``nikau_itp`` rows of runs/signoff.csv as committed with
the record of the run (commit b444a16), which nikau_itp-signoff-4 has since
replaced. The ECO change and the flow and flat timing figures come from the
message of commit 916cf35.

Later documents took further figures from this run's reports and name it
as their source:

- the integration notes, Clock insertion delay (``core_clk`` mean 451.2 ps
  at SS), Scan (2,007 flops on the longest chain) and Power (13.7 mV drop,
  156.8 mW of the 179.9 mW in the eight partitions)
- nikau_itp-holdcells-1 (6,741 hold cells)
- the README at commit ee967b2 (shift mode at +145.6 ps setup and +2.5 ps
  hold)

The mutant counts of this run were not written down.

What it decided
---------------

- With itp_table-signoff-3, this run let the README and the review table
  state both levels as signed off (commit ee967b2).
- nikau_itp-holdcells-1 counted the hold cells of its final netlist by
  path, which led to ordering the scan chains by clock leaf.
- After the partition took three set registers a bank and its views moved
  to routed parasitics, the top was signed off again in
  nikau_itp-signoff-4, whose figures the README now gives.

Left open
---------

- Hold at FF was +2.5 ps, below the 5 ps hold margin that the plan later
  set as its aim.
- The partition's timing views were timed on estimated wires (found in
  handoff-1), and gave about 50 ps less clock insertion at SS than the
  views on routed parasitics that nikau_itp-signoff-4 was built with. Flat
  timing reads the partitions' own parasitics and does not depend on the
  views.
- The scan chains had no lockup latch at the partition links. Shift-mode
  hold passed.
- The drop rests on the assumed bump map of ``signoff/nikau_itp.toml``.
- ``make signoff`` ran from a clean clone of commit b444a16 on databases
  built at 916cf35, whose DEFs equal this run's byte for byte. Both
  sign-off steps printed ``SIGNOFF PASS`` (27 and 29 checks) and every own
  check passed, but make counted the two steps as misses because it
  matched the verdict line exactly. Commit 497ab66 matches its start.
  ``make signoff`` was not run again on this build. That run has no record
  of its own, and the README at commit 9221bbb gives its result.
