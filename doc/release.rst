Nikau-ITP release 1.0
=====================

Release 1.0 of Nikau-ITP is commit 26c93b2, tagged ``v1.0``. It is the top
``nikau_itp`` with eight hardened ``itp_table`` partitions on ASAP7 at
800 MHz. Both levels passed the sign-off command's release runs from a
clean clone of that commit (run release-1, runs/release-1.rst), and
``make signoff`` passed every one of the project's own checks in the same
run. Later commits add the target that writes the integration notes'
figures, the CI lanes, documents, run records and pictures, and change no
input of the build. The tag is on the built commit.

Hand-off set
------------

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/`` and lists them with their SHA-256 sums and sizes
in ``files.txt``. The chip needs the top's set, which already holds the
partitions' layout in its GDS. The sums of run release-1 are:

::

   ba70269e533ee089f4200ca193b0d0331dbff8ce0100264e35291c8fc7cd564e  118293098  nikau_itp.gds
   49ae77f9cd349d5a4f642de97d444180675515bb21d8036f211b53e124ca7229     234037  nikau_itp.lef
   e440486830fa2c8a1046272259269204c3e52ec744bffb4fb379c25ffb071076   10906484  nikau_itp.v
   8bc7e26a8cc1f13bfb4acc1e643c91d31fdb28567e1784a7e34aae2dac9554d1    2764408  nikau_itp_FF.lib
   c870ce9dd15305730ec6f04c47071bccc8d1b1a19065cea7ceac1bf1fe0e5bc9  111075282  nikau_itp_FF.spef
   d0314cdb862b39175039cd775873ad4a558168a7768e045f3fbda1528263e6d0    2787684  nikau_itp_SS.lib
   31d6c7ae1f89b8286cc5d56f37504e36c3411012afe6488cf25972e7a771307d  111075280  nikau_itp_SS.spef
   82a3cb8daa349bc1dd20c0d2af45628b0d898201bfdd01c4e599eefcd72e3f7a    2769706  nikau_itp_TT.lib
   3f7b0adc9d6cd37baba909c2bfe91ed305f691cf49894de9e6ac5b8d6a75d994     471613  nikau_itp_func.sdc
   5ed46220fd975703e9875ea379980cee5733f4890636675adc6612b52925f36e     471651  nikau_itp_shift.sdc

   66787df06bfd31ffab86bcac0613970f8dd24547b5c1913a1a626d376f211c3a   34772822  itp_table.gds
   ba7909a34ad88c110ff65ed7c971ba526a1584805f124f857c58290a79fb5c7d     191594  itp_table.lef
   a3fe34600a98c46552fa331bb48bfccd5c1cc86e0057c333beab0cdc266f54cf    3048944  itp_table.v
   de562d5ee5aed390f7568576de1b58446c2c9313e360148e126e42ab8acb4872    3002423  itp_table_FF.lib
   50b4edffc11e44c9843224a93b1442f507d36b17a0b689ccb1babe54d257b442   34598687  itp_table_FF.spef
   9fae08bc9858f9419ac9023ceee0fefba42e67e5bba9017ab1f616500c4e3585    3059692  itp_table_SS.lib
   ba0d0f0b06e00e7817d1c2c383770b646462eb0ad44f2337f1f5881927fe351f   34598632  itp_table_SS.spef
   23cc85a557daba09350ee71ceb5c55753f261bae803581e7d84fef45a2df8d20    3035152  itp_table_TT.lib
   4c6a3bd58945bd9553041161b480416b1ac10b0e3a646b9011d205e43d651ad9     570713  itp_table_func.sdc
   ddf7ca2bc147f8261155e87a868fe60769cab62c83aa15097ee3d5a70bcab781     570714  itp_table_shift.sdc

The merge that wrote ``nikau_itp.gds`` put the time of writing into its
headers, so that file's sum above belongs to the release-1 build alone.
Built again on another machine, every other file of both levels repeated
byte for byte (run rebuild-1, runs/rebuild-1.rst). From commit 1f0e825 the
merge writes no time, and every build of this layout gives the top's GDS

::

   303dc12c13dab721985aaf060787fb69aed45ce6dc05452f23170faa321ad779  118293098  nikau_itp.gds

The LEF and Liberty views are also committed under ``views/``, and the
sign-off command found them equal to the ones it rebuilt. The integration
notes (doc/integration.rst) describe the ports, budgets, clocks, scan,
supplies and pin positions.

Figures
-------

All figures are from run release-1. Run rebuild-1, with the sign-off
command 1.6d, gave the same figures and verdicts. Figures that rest on the SRAM's
typical-only timing view are estimates.

======================================  =================  =================
figure                                  ``itp_table``      ``nikau_itp``
======================================  =================  =================
sign-off verdict, with ``--release``    PASS, 28 checks    PASS, 30 checks
setup, func SS                          +6.3 ps            +140.2 ps
hold, FF                                +4.5 ps            +12.5 ps
flat timing across the hierarchy        \-                 setup +31.3 ps,
                                                           hold +10.2 ps
port skew, func SS                      5.8 ps             13.5 ps
static drop (limit)                     0.43% (1%)         1.98% (2%)
power at the bench workload, TT         19.6 mW            179.9 mW
placed cells                            16,901             36,983
die                                     189.0 by 35.64 um  L in a 394.2 by
                                                           338.04 um box
mutants caught, all and control         30/30, 20/20       30/30, 19/20
======================================  =================  =================

Lookup latency is six cycles, and training runs at 1,000 updates per
1,000 cycles with both lookup ports busy, in every bench run that
measures it.

Known weaknesses
----------------

- Four hot rows in one bank that lookups read every cycle train at about
  15 updates per 1,000 cycles (review row 22). The interface specification
  states this bound, and the bench's loop run tests it.
- The partition does not reach the plan's sign-off margins: +6.3 ps setup,
  on history inputs behind hold cells whose registers are clocked about
  35 ps ahead of the mean, and +4.5 ps hold, against 10 ps and 5 ps.
- The partition's starting utilization is 53.4% on the outline frozen at
  RTL freeze, against the specification's 52%. The third set register of
  each bank came after the freeze. The implementation plan (Starting
  utilization on the final RTL) gives what the next outline must add.
- The partition's rows run from edge to edge of its outline, so its edge
  rails, their vias and some cell layers reach up to 23 nm past it, into
  the top's margins and gaps. The top's own GDS lies inside its die.
- The top's drop of 1.98% rests on an assumed bump map, staggered 16 um
  pads 50 um apart. It must be analysed again with the chip's.
- Control mutant 103 of the top (``valid_q[2]`` stuck at 1 as the
  condition of refilling set register 2) survives and is judged
  equivalent, without a directed case (runs/nikau_itp-signoff-4.rst).
  After the release, commit 097ae0e proves it equivalent on the RTL by a
  property proof (runs/victim-proof-1.rst); the released design is
  unchanged by it.
- The partition's ECO puts 9 SLVT cells on its input clock gates' enables.
- The equivalence proof in CI treats the reference's unknowns as don't-care
  where the update queue's index can pass its 24th entry
  (runs/itp_table-equivalence-1.rst).
- The clock insertion delays in the integration notes are timed on the
  hand-off parasitics, which read about 4 ps earlier at SS than the
  sign-off command's own extraction. Capture mode is not timed.
