Rebuild of release 1.0 on a new machine
=======================================

The release runs (runs/release-1.rst) were made on an earlier machine of
the same kind. On a new one, with an empty ``build/``, we built the design
again twice and ran the sign-off command, version 1.6d, at each level with
``--release``. Both runs used ``THREADS=8``.

=========================================  =========  ========  ========
run                                        commit     handoff   signoff
=========================================  =========  ========  ========
working checkout, CI beside it at first    7180677    391 s     2,904 s
clean clone                                1f0e825    318 s     2,708 s
=========================================  =========  ========  ========

Commit 7180677 has the build inputs of the release commit 26c93b2; the
later commits changed documents and run records only. Commit 1f0e825
changes only the script that merges the partition's GDS into the top's:
it no longer writes the time into the GDS headers.

Verdicts
--------

::

   working checkout, 7180677
   SIGNOFF PASS itp_table: 29 passed; not applicable: frozen, antenna,
   levels, goals, faults
   SIGNOFF PASS nikau_itp: 31 passed; not applicable: frozen, antenna,
   faults
   make signoff: every level and check passed

   clean clone, 1f0e825
   SIGNOFF PASS itp_table: 28 passed; not applicable: lock, frozen, antenna,
   levels, goals, faults
   SIGNOFF PASS nikau_itp: 30 passed; not applicable: lock, frozen, antenna,
   faults
   make signoff: every level and check passed

The one check more in the working checkout is the lock check, which has
the locked limits to compare there and nothing in a clone. Each report
file carries ``"release": true`` and an empty list of checks not run. All
12 of the project's own checks passed in both runs, with the same two items
open as in release-1 (the partition's utilization and its edge shapes).

Figures
-------

Every figure in both runs equals release-1's: setup +6.286 ps and hold
+4.518 ps in the partition, setup +140.176 ps and hold +12.538 ps at the
top, flat timing func SS setup +31.3 ps and FF hold +10.2 ps, drop 0.432%
and 1.978% (sum 2.410%), power 19.63 mW and 179.86 mW, 16,901 and 36,983
placed cells, mutants 30 of 30 and 20 of 20 in the partition and 30 of 30
and 19 of 20 at the top, with control mutant 103 the survivor again.

The reports give one figure, ``port_skew_ns``, that the README does not
quote directly: it is the largest skew over every clock, corner and mode,
so it reads 6.68 ps in the partition (func FF) and 23.27 ps at the top
(``apb_clk``, whose limit is 0.5 ns). The port skew of ``core_clk`` at func
SS, which the README quotes, is 5.76 ps and 13.55 ps, as in release-1.

Hand-off sums
-------------

``make handoff`` wrote the same bytes as release-1 for every file of both
levels but ``nikau_itp.gds``. The DEFs of both levels equal release-1's
(``itp_table`` db9cdf42..., ``nikau_itp`` c8b89a93...). The top's GDS
differed only in its headers: the merge wrote the time of writing into the
library and cell headers. From commit 1f0e825 it writes zeros there, and
both the working checkout and the clean clone then wrote

::

   303dc12c13dab721985aaf060787fb69aed45ce6dc05452f23170faa321ad779  118293098  nikau_itp.gds

so every file of the hand-off set now repeats from build to build. Its
layout is that of release-1; only the time stamps differ.

``make integration-figures RUN=release-1 RUN_COMMIT=26c93b2`` on the
working checkout's build left every file of ``doc/generated/`` unchanged.

Third run, with the thirteenth own check
----------------------------------------

At commit 862060e, whose build inputs differ from 1f0e825 only by the
victim proof (``make check-victim-proof``, the thirteenth own check), the
working checkout ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on
its existing build (2,693 s, from 01:07:55 UTC). It printed ``SIGNOFF PASS
itp_table: 29 passed`` and ``SIGNOFF PASS nikau_itp: 31 passed``, then
passed all 13 own checks, with the same two items open, and ended ``make
signoff: every level and check passed``. The figures above held, and the
top's GDS kept the sum 303dc12c....

What was not run
----------------

- Capture mode is not timed, as before.
- The release tag ``v1.0`` stays on 26c93b2; no new release was made.
