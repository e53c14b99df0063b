Property proof of the refill victim (control mutant 103)
========================================================

Control mutant 103 of the top's mutant run changes ``rtl/itp_bank.sv``
line 72: in the refill victim's choice, ``else if (!valid_q[2]) victim =
2'd2;`` reads ``valid_q[2]`` as 1, so an empty register 2 is chosen only
through the least-recently-used order. It survived every bench run in
nikau_itp-signoff-4, release-1 and rebuild-1, and runs/nikau_itp-signoff-4.rst
judged it equivalent by argument, without a case. This run replaces that
argument with a proof. No bench case can kill the mutant if the proof holds.

What is proved
--------------

``tb/formal/victim_check.sv`` binds a checker into ``itp_bank`` that computes
the mutant's victim beside the bank's own. ``scripts/prove_victim.py`` runs
SymbiYosys (PDR by ABC, with ``multiclock on`` for the clock gates) in two
jobs:

- bank: ``itp_bank`` alone. Assertion ``victim_equal``: from the first edge
  in reset on, the two victims agree in every reachable state, for every
  input sequence that satisfies assumption ``grant_needs_match`` (a merge is
  granted only where the head matches a set register). Cover ``two_filled``:
  the only state in which the two could differ (registers 0 and 1 filled, 2
  empty) is reached, at step 5, so the assumption does not make the proof
  vacuous.
- table: ``itp_table`` with the macros' read data free
  (``tb/formal/fakeram7_128x64_free.sv``). Assertion ``grant_has_match``
  (``tb/formal/grant_check.sv``): each bank's merge grant comes with its
  merge, which is the bank job's assumption.

Together they show that the mutant's bank behaves as the original in
``itp_table``, whatever the ports and the memories do, and so in the top.

Runs
----

At commit 097ae0e, in the working checkout, SymbiYosys 0.68, Yices 2.7.0:

::

   make check-victim-proof                                   10.0 s
   PASS victim proof bank: prove PASS, cover PASS; asserts ['victim_equal'],
   assumes ['grant_needs_match'], covers reached ['two_filled']
   PASS victim proof table: prove PASS; asserts ['grant_has_match'], assumes []

   make test-prove-victim                                    12.4 s
   PASS victim proof bank fails as expected on
   tests/cases/victim_proof/bank_order.txt: prove FAIL, cover PASS;
   failed ['u_victim_check.victim_equal']
   PASS victim proof table fails as expected on
   tests/cases/victim_proof/table_grant.txt: prove FAIL;
   failed ['u_grant_check.grant_has_match']

The two failure cases change one line of an RTL copy: a use order that
forgets that register 0 was used before register 2, under which the
least-recently-used choice points at register 0 while register 2 is empty;
and a merge grant without a match. The script also fails when SymbiYosys is
missing, when a task ends other than PASS, and when the prepared model does
not hold exactly the job's named properties; the first was seen (``sby is
not on the path``, exit 1).

Other ways tried
----------------

- A sequential equivalence check of the mutant's synthesized partition
  against the RTL, from reset, found no relation between the registers and
  ended without an answer (tools/README.rst, Mutant equivalence).
- One job on the whole ``itp_table`` that asserts the victims' agreement
  directly proved it for one bank in 4 minutes and for all four in 19, but
  on the failing copy found no counterexample in 15 minutes by PDR or in 40
  steps by bounded search: the table writes all 128 rows after reset before
  it takes an update, so a counterexample is longer than either reached.
  The split into a bank job and a table job fails on each failing copy
  within seconds.

What it does not cover
----------------------

- The proof is on the RTL. The netlists are tied to the RTL by the
  sign-off command's equivalence check and by CI's.
