CI step times, in series and in two lanes
=========================================

We ran ``.ci/run`` from a clean clone with an empty ``HOME`` on this
machine (15 cores, no other build running) twice: at commit c6d2bd0, whose
``scripts/ci.sh`` runs every step in series at ``THREADS=8``, and at commit
c6ea211, which runs the mutants in a lane of their own beside the rest.
Both passed every step. The last landing's CI, in series, took 766 s.

The mutant run had been the long pole inside the bench step. It now has
its own sign-off run (``--only mutants``, its own ``--out``) on 10 threads,
while the other lane runs the bench and coverage, the partition to global
placement, its equivalence, early sign-off of both levels, the top's
synthesis and the floorplan, SLVT and view checks on 4. The withdrawn-macro
check reads every build folder, so it runs after both lanes. A first lane
split of 12 and 2 threads, timed under a whole sign-off's load, ended with
the mutants at 445 s and the other lane at 631 s, which set the split of a
third of the cores (up to four) for the second lane.

=================  ===============  ==================
step               series (s)       two lanes (s)
=================  ===============  ==================
bench              434              92
mutants            (in bench)       390
flow               13               13
equivalence        0                0
early-itp_table    53               78
synth-nikau_itp    143              159
early-nikau_itp    43               47
floorplan          1                1
withdrawn-macro    11               13
slvt               1                0
views-check        4                3
total              704              406
=================  ===============  ==================

::

   LANE mutants              390 s  10 threads
   LANE bench-flow           393 s  4 threads
   LANE last                  13 s  14 threads
   TOTAL                     406 s
   11 passed, 0 failed

No step, mutant or check was dropped: the mutant run caught 30 of 30 and
19 of 20 control mutants in both. The two lanes now end within 3 s of each
other, so a shorter CI needs a faster mutant run or a faster top
synthesis.

A third run, at commit 7180677
------------------------------

On a new machine of the same kind, ``.ci/run`` ran again from a clean clone
with an empty ``HOME`` at commit 7180677, whose build inputs equal
c6ea211's. For its first six and a half minutes ``make handoff
THREADS=8`` ran beside it in the working checkout, so the 15 cores carried
22 threads and the lanes ran slower than in the table above:

::

   PASS bench                102 s
   PASS mutants              440 s
   PASS flow                  15 s
   PASS equivalence            0 s
   PASS early-itp_table       86 s
   PASS synth-nikau_itp      181 s
   PASS early-nikau_itp       47 s
   PASS floorplan              1 s
   PASS withdrawn-macro       10 s
   PASS slvt                   1 s
   PASS views-check            5 s
   LANE mutants              440 s  10 threads
   LANE bench-flow           438 s  4 threads
   LANE last                  10 s  14 threads
   TOTAL                     450 s
   11 passed, 0 failed

The equivalence step reads the verdict that the flow step's proof wrote
(``EQUIVALENT``, exit 0), so its own time is nil.

A fourth run, at commit 362a195
-------------------------------

Commit 097ae0e added two steps to the bench-flow lane: the refill victim's
property proofs (``make check-victim-proof``) and their failure cases
(``make test-prove-victim``). ``.ci/run`` from a clean clone with an empty
``HOME`` at commit 362a195 passed all 13 steps. A sequential equivalence
job on four threads ran beside it for its first ten minutes:

::

   PASS bench                 91 s
   PASS mutants              399 s
   PASS flow                  13 s
   PASS equivalence            0 s
   PASS early-itp_table       88 s
   PASS synth-nikau_itp      179 s
   PASS early-nikau_itp       43 s
   PASS floorplan              1 s
   PASS withdrawn-macro       11 s
   PASS slvt                   1 s
   PASS views-check            4 s
   PASS victim-proof          10 s
   PASS victim-proof-test     15 s
   LANE mutants              399 s  10 threads
   LANE bench-flow           445 s  4 threads
   LANE last                  11 s  14 threads
   TOTAL                     456 s
   13 passed, 0 failed

The bench-flow lane is now the longer one, by 46 s.

A fifth run, at commit b2be49e
------------------------------

Commit 27c9612 added the floorplan check's test (``floorplan-test``,
``tests/check_floorplan_test.py``) to the bench-flow lane. ``.ci/run`` from
a clean clone with an empty ``HOME`` at commit b2be49e passed all 14 steps.
It ran with ``THREADS=3`` beside the release runs of run release-2, so its
lanes had three threads each and the mutants lane set the time:

::

   PASS bench                 96 s
   PASS mutants              626 s
   PASS flow                  13 s
   PASS equivalence            0 s
   PASS early-itp_table      102 s
   PASS synth-nikau_itp       83 s
   PASS early-nikau_itp       56 s
   PASS floorplan              1 s
   PASS floorplan-test         2 s
   PASS withdrawn-macro        8 s
   PASS slvt                   1 s
   PASS views-check            3 s
   PASS victim-proof           9 s
   PASS victim-proof-test     14 s
   LANE mutants              626 s  3 threads
   LANE bench-flow           380 s  3 threads
   LANE last                   8 s  3 threads
   TOTAL                     634 s
   14 passed, 0 failed

A sixth run, at commit 904f7eb
------------------------------

The release 1.2 commit, with the partition's minimum input delays by group
in its SDC and sign-off configuration. ``.ci/run`` from a clean clone with
an empty ``HOME`` at commit 904f7eb passed all 14 steps. It ran with
``THREADS=3`` beside the top's whole sign-off (nikau_itp-signoff-7) in the
working checkout:

::

   PASS bench                118 s
   PASS mutants              680 s
   PASS flow                  17 s
   PASS equivalence            0 s
   PASS early-itp_table      119 s
   PASS synth-nikau_itp      116 s
   PASS early-nikau_itp       64 s
   PASS floorplan              1 s
   PASS floorplan-test         2 s
   PASS withdrawn-macro       16 s
   PASS slvt                   1 s
   PASS views-check            4 s
   PASS victim-proof          10 s
   PASS victim-proof-test     16 s
   LANE mutants              680 s  3 threads
   LANE bench-flow           468 s  3 threads
   LANE last                  16 s  3 threads
   TOTAL                     696 s
   14 passed, 0 failed

A seventh run, at commit 3bbf589
--------------------------------

The release commit of release 1.2, which differs from 904f7eb only in run
records and documents. ``.ci/run`` from a clean clone with an empty
``HOME`` at commit 3bbf589 passed all 14 steps, with ``THREADS=3`` beside
the release runs of run release-3:

::

   PASS bench                112 s
   PASS mutants              687 s
   PASS flow                  16 s
   PASS equivalence            0 s
   PASS early-itp_table      109 s
   PASS synth-nikau_itp      105 s
   PASS early-nikau_itp       81 s
   PASS floorplan              1 s
   PASS floorplan-test         2 s
   PASS withdrawn-macro       14 s
   PASS slvt                   1 s
   PASS views-check            3 s
   PASS victim-proof          11 s
   PASS victim-proof-test     15 s
   LANE mutants              687 s  3 threads
   LANE bench-flow           456 s  3 threads
   LANE last                  14 s  3 threads
   TOTAL                     701 s
   14 passed, 0 failed

An eighth run, at commit c437542
--------------------------------

The release commit of release 1.3. ``.ci/run`` from a clean clone with an
empty ``HOME`` at commit c437542 passed all 14 steps, with ``THREADS=3``
beside the release runs of run release-4:

::

   PASS bench                108 s
   PASS mutants              683 s
   PASS flow                  13 s
   PASS equivalence            0 s
   PASS early-itp_table      106 s
   PASS synth-nikau_itp      103 s
   PASS early-nikau_itp       64 s
   PASS floorplan              1 s
   PASS floorplan-test         3 s
   PASS withdrawn-macro       16 s
   PASS slvt                   1 s
   PASS views-check            4 s
   PASS victim-proof          11 s
   PASS victim-proof-test     13 s
   LANE mutants              683 s  3 threads
   LANE bench-flow           427 s  3 threads
   LANE last                  16 s  3 threads
   TOTAL                     699 s
   14 passed, 0 failed


A ninth run, at commit 20a3f2d
-------------------------------

The release commit of release 1.3, after the ECO's partition-input pass
(the eighth run's commit c437542 preceded it). ``.ci/run`` from a clean
clone with an empty ``HOME`` at commit 20a3f2d passed all 14 steps, with
``THREADS=3`` beside the release runs of run release-4:

::

   PASS bench                 99 s
   PASS mutants              656 s
   PASS flow                  16 s
   PASS equivalence            0 s
   PASS early-itp_table      102 s
   PASS synth-nikau_itp       87 s
   PASS early-nikau_itp       69 s
   PASS floorplan              2 s
   PASS floorplan-test         3 s
   PASS withdrawn-macro        9 s
   PASS slvt                   1 s
   PASS views-check            4 s
   PASS victim-proof          10 s
   PASS victim-proof-test     14 s
   LANE mutants              656 s  3 threads
   LANE bench-flow           407 s  3 threads
   LANE last                   9 s  3 threads
   TOTAL                     665 s
   14 passed, 0 failed

A tenth and an eleventh run, at commits 61d3556 and 51acfeb
-----------------------------------------------------------

Release 1.4 adds two steps: ``eco1-tree`` writes ECO 1's patched copy,
and ``eco1-bench`` runs ``signoff run signoff/nikau_itp_eco1.toml --only
lock,design,bench`` in it (lock is N/A there, since the copy has no shared
folder beside it). The withdrawn-macro walk leaves the copy out, because it
holds the project's bad test inputs and a link back to ``build/``. Both runs
were ``.ci/run`` from a clean clone with an empty ``HOME`` and
``THREADS=3``: at 61d3556, 16 steps passed in 653 s; at the release commit
51acfeb, beside run release-5:

::

   PASS bench                 95 s
   PASS mutants              622 s
   PASS flow                  13 s
   PASS equivalence            0 s
   PASS early-itp_table       86 s
   PASS synth-nikau_itp       75 s
   PASS early-nikau_itp       54 s
   PASS floorplan              1 s
   PASS floorplan-test         2 s
   PASS withdrawn-macro       10 s
   PASS slvt                   0 s
   PASS views-check            3 s
   PASS victim-proof           8 s
   PASS victim-proof-test     11 s
   PASS eco1-tree              1 s
   PASS eco1-bench            56 s
   LANE mutants              622 s  3 threads
   LANE bench-flow           405 s  3 threads
   LANE last                  10 s  3 threads
   TOTAL                     632 s
   16 passed, 0 failed

A twelfth run, at commit c73f3b6
--------------------------------

The release commit of release 1.5. ECO 1's patched copy and its bench run
left CI with the merge, since the main line's bench now holds the twelfth
run, and the spare checks' failure cases came in: ``spares-test`` runs
``make test-check-spares-case`` (five damaged copies of a hand-made
partition DEF, each of which must fail) and ``spare-reference-test`` runs
``make test-spare-reference`` (a DEF whose retire group is 17 cells short
must fail). ``.ci/run`` from a clean clone with an empty ``HOME`` passed
all 16 steps, with ``THREADS=6`` beside run release-6:

::

   PASS bench                 97 s
   PASS mutants              473 s
   PASS flow                  16 s
   PASS equivalence            0 s
   PASS early-itp_table       77 s
   PASS synth-nikau_itp       63 s
   PASS early-nikau_itp       42 s
   PASS floorplan              1 s
   PASS floorplan-test         3 s
   PASS withdrawn-macro       13 s
   PASS slvt                   1 s
   PASS views-check            4 s
   PASS victim-proof          10 s
   PASS victim-proof-test     13 s
   PASS spares-test            0 s
   PASS spare-reference-test  11 s
   LANE mutants              473 s  6 threads
   LANE bench-flow           338 s  4 threads
   LANE last                  13 s  6 threads
   TOTAL                     486 s
   16 passed, 0 failed
