Nikau-ITP releases
==================

Release 1.5
-----------

Release 1.5 of Nikau-ITP is commit c73f3b6, tagged ``v1.5`` (a local tag).
It is a new layout of both levels. The per-table disable of release 1.4 is
part of the RTL, and both levels carry spare cells, so that a fix after
masks can be made in metal alone with cells already on the die. Run
release-6 (runs/release-6.rst) built and signed off both levels with
``--release`` from a clean clone at that commit, with every own check in
the same ``make signoff``.

What changed from 1.3 and 1.4, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ECO 1's patch is merged into the RTL, model, case generator and cases,
  so the function, registers and interface specification are release
  1.4's, with twelve bench runs. ECO 1's stages, patch and configuration
  left the main line; release 1.4 builds from its own commit. No other RTL
  changed.
- Spare cells (implementation plan, Release 1.5; runs/spares-1.rst). Each
  partition holds 11 groups (154 spare gates and flops, 418 tie cells),
  with SLVT and strong gates; the top holds 34 coverage groups over the hub
  and the band and four site groups at the APB registers, the
  configuration crossing, retire's operation choice and the hit
  registers (551 spares, 1,987 tie cells). Every input has a tie cell of
  its own, and the spare flops are scan flops on their domain's chains.
- Closure at the spares' cost: the partition's spare flops join their
  nearest leaf after the tree is built, input clock gates that the tree
  hung early take a clock buffer, the top pads hold on extracted wires,
  and the top keeps 8 ps over the partition input budgets.
- The hand-off set of each level has a digest of its DEF placement, and
  the release records the sums of both levels (review row S2).
- Review rows S1 to S4 shaped the spares.

Hand-off set of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes both levels into ``build/handoff/LEVEL/``. The sums
of run release-6, which equal the working build's file for file, are:

::

   3fe10a7c7303b9967ac487cf954b46aa89e42e36b0e97285444999d7143abb65      34880814  itp_table.gds
   e2c225529ced8afb3b2f97c054bbe694f6ce9353c7b04cb960c9dcd067eaa2de        191669  itp_table.lef
   ff3bc703d43ef16571a0ec615175ce6147c246adcb061605d59ef2d99184be03       3152946  itp_table.v
   750ef8bf83171f40a8470591590c01694b86e5c696dac62b42602a7012fdef92       3112035  itp_table_FF.lib
   800d9f83f707a787969d62302c6831342f80735c31100847f595a9b90622d1f7      32950382  itp_table_FF.spef
   69d2140c314546b032a7ed0fd85b8850bbfc6581a5355870b91e5bf2f0a99475       3245071  itp_table_SS.lib
   f9037852aaf09ce0abfef127ae0ada329c2dcca9264005ea0549c75d4b1cbf51      32950378  itp_table_SS.spef
   089d85765ea9b8c7300b795be89550094d68896db013fc5b9299a8dff2cbec8a       3185009  itp_table_TT.lib
   58d7fba9cf4775cff1cbe9944a5d0bbb1fcaa13617cd14dd8f2dd974202406e6        545931  itp_table_func.sdc
   dd41907b2dcca68727cb4c634856f10dcc885d8149bf10b71505d9b0bbaad3e5       2178073  itp_table_placement.txt
   30504bf2c6647f74745c6eb06c1c1089b876c99135b6f9efbbc925b3092ecc1f        545932  itp_table_shift.sdc
   85e0c030c6594725a3ff5b53dbae023ebbdb32d477a148279709d71e783f5639     122651690  nikau_itp.gds
   302ffc65f068f5d204a934c55a2e1aaf8b9483ed4d2879d94fd451244a160f9a        232342  nikau_itp.lef
   c5fc177b5e39b34d5f8a0d104c61f0c24ef9095367fbed3dce8dfe6800c8cbd9      11000962  nikau_itp.v
   9a9a7437b9ba934359d3853910ecbbea03bf4e4be75253d51563a87d1c99ef42       2776065  nikau_itp_FF.lib
   d841a48fd2242fb0949ed41b7380f6d50b5533a269e6d6f8c639cf82acd36e3d     113994850  nikau_itp_FF.spef
   a578b3273e6fe20d6964cecce7628c6eec6f84bc08963723c6168451c2140aaa       2744694  nikau_itp_SS.lib
   0d15fae0e16a8b9896829bcc2161d3878bf8b141583bb2477973a4782c0403d6     113994850  nikau_itp_SS.spef
   d4ff6da80391d1e269bd48a61f99d1462ac6fa9898d436104117fbfcc61717ff       2759430  nikau_itp_TT.lib
   8d30152c8ec6247709e384c3be904bc181c57728be1582cc7e5a7a0420c6cc07        473571  nikau_itp_func.sdc
   adbbd1844dddc7132c14c2f43a36fe64b225be0ec61e8048c88bd9e52164f3a2      10934875  nikau_itp_placement.txt
   4d91256b7ae622bae018e3c71509adc2d319f022198861dd06d91d0533b6c63b        473609  nikau_itp_shift.sdc

The LEF and Liberty views are committed under ``views/``. The next ECO's
first stage must find its rebuilt start equal to these sums, the GDS,
netlist and placement digest above all, before it draws a wire.

Figures of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

From run release-6 and the whole runs at its commit, beside release 1.3's
and release 1.4's.

======================================  ==================  ==================  ==================
figure                                  1.3                 1.4 (ECO)           1.5
======================================  ==================  ==================  ==================
sign-off with ``--release``             PASS, PASS          OPEN at the top     PASS, PASS
partition setup, hold                   +14.8, +11.0 ps     as 1.3              +24.9, +10.0 ps
top setup, hold                         +130.0, +8.9 ps     +57.2, +8.6 ps      +145.0, +6.2 ps
flat setup, hold at FF                  +44.6, +8.6 ps      +31.6, +1.6 ps      +59.7, +9.1 ps
least partition-input margin            9.1 ps              1.8 ps              7.1 ps
port skew, partition and top            20.8, 25.0 ps       20.8, 19.3 ps       25.3, 29.4 ps
static drop, partition and top          0.44%, 1.61%        0.44%, 1.61%        0.44%, 1.63%
power, partition and top (TT)           19.49, 178.3 mW     19.49, 178.3 mW     19.70, 180.8 mW
placed cells, partition and top         17,022, 35,213      17,022, 35,228      17,621, 38,156
placed cells of the design              171,389             171,404             179,124 (172,010 without spares)
spare gates and flops, tie cells        0                   0                   1,783, 5,331
bench runs                              11                  12                  12
mutants, top, all and control           30/30, 19/20        30/30, 19/20        30/30, 19/20
======================================  ==================  ==================  ==================

Known weaknesses of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's spares are 3.06% of its own logic, over the plan's estimate of
  about 2%: the coverage of a 189 by 132 um hub and a 189 by 46 um band at
  25 um takes 34 groups, and the reference change mapped onto the five
  spare types needs 251 gates where ECO 1 used 190.
- Top hold is +6.2 ps, on a scan link in the retire queue, and the
  least partition-input margin 7.1 ps; both meet their targets narrowly.
- The partition's spare flops sit on leaves up to 78 ps ahead of the
  registers' mean clock at SS, and its tree has 97 buffers against 62 at
  release 1.3. A change that uses a spare flop must be timed with that.
- The slack around each spare group is the flow's timing, and no
  metal-only change has been made on the spares yet; the stages for it are
  the next release's work.
- Release 1.3's weaknesses below hold for release 1.5 as well, except those
  of its top hold cells and the partition's 880 port delay cells, which
  were not counted again.

Release 1.4
-----------

Release 1.4 of Nikau-ITP is commit e923751, tagged ``v1.4`` (a local tag). It adds ``TBL_DIS`` (0x014),
with which software takes any table out of service, for debug and as a
workaround. It was asked for after release 1.3 was signed off, so it is a
functional ECO on release 1.3's routed top: the partition, the die, the pins
and the clock tree are release 1.3's. Run release-5 (runs/release-5.rst)
built release 1.3's levels and the ECO from a clean clone of commit
51acfeb, and the ECO again in that clone at e923751, which makes its stages
repeat from an empty folder and lengthens the twelfth bench run.
Release 1.4 is not signed off: the ECO's sign-off passes every check but
its ``nets_rerouted`` goal, which stays open (below).

What changed from 1.3, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``TBL_DIS`` bit t disables table t. A disabled table is treated by the
  top as one that missed: its hit is masked as the results are registered
  at edge 5, so it is neither provider nor alternate, it gets no provider
  update, and allocation passes it by. Its skip bit still reports a bank
  conflict. The mask travels with ``CTRL`` and the lengths in the
  configuration snapshot, under ``CFG_PENDING`` (interface specification,
  Table disable).
- Software finds release 1.4 by reading ``TBL_DIS``: release 1.3 and
  earlier answer with ``apb_pslverr``. ``ID`` is unchanged.
- The change is ``eco/eco1.patch``, applied to a copy of the project; the
  twelfth bench run, ``+test=disable``, checks it. ``eco/cones.py`` found
  24 new registers, 106 changed register inputs and 190 new gates against
  the routed netlist, and scripted stages took them into release 1.3's
  routed top with no start cell moved (implementation plan, ECO 1;
  runs/nikau_itp-eco-1.rst). Review rows E1 to E4 shaped the change.

Hand-off set of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the ECO'd top's views into
``build/handoff/eco1/nikau_itp/``, beside release 1.3's. The partition's set
is release 1.3's, byte for byte. The sums of run release-5 are:

::

   726604edf66c39fff63f7a241317c2d427d2bc59e76705cd7fede90b1a66e462     119625438  nikau_itp.gds
   a65b34c25d2ea28a1c36ef24cca2c598a64c0a8d4b03e18717e9cda564a47cdb        232356  nikau_itp.lef
   d68a1a4e985d117ea6509f22d1c29782fe2b9789d17ab5f9df010af96529a840      10639240  nikau_itp.v
   623400f7d5cca6ce1d9e21ac52d98098dd88990370f037f4523536463f347163       2800728  nikau_itp_FF.lib
   3f7288a4fefec4469d967589783104a0846ead4de19272603d4647d24a927266     111798691  nikau_itp_FF.spef
   0802fd28a7f8fdca6d889b4298d7e04cc2fcd4674ee20746bb133d6aface2b67       2758970  nikau_itp_SS.lib
   4ebae7e3796218fa40b3a5668fb9a86f759223248c74fc461d8f995471ae0cb3     111798691  nikau_itp_SS.spef
   e355fe44cbf32b6e2c9dd9590f9e1477d4991939268a75f78e3af0bdffa09daf       2766388  nikau_itp_TT.lib
   e76507c13c3b6f5d68d00af61779f4abf59e0e3a1bcd2a18480bc2eb404fb75b        467211  nikau_itp_func.sdc
   3c7b5c90c7bbaa4f5da71c8447090fd7240d8ad0603907347045cb5be803e2ae        467249  nikau_itp_shift.sdc

At commit e923751 the LEF and Liberty views are committed under ``eco/views/``, and the
ECO's sign-off found them equal to the ones it rebuilt. The top's LEF
differs from release 1.3's in its first comment line alone.

Figures of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

From run release-5, beside release 1.3's top.

======================================  ======================  ======================
figure                                  ``nikau_itp`` 1.3       ``nikau_itp`` 1.4 (ECO)
======================================  ======================  ======================
sign-off verdict, with ``--release``    PASS                    OPEN (``nets_rerouted``)
setup, worst item                       +130.0 ps               +57.2 ps
hold, FF                                +8.9 ps                 +8.6 ps
port skew, worst                        25.0 ps                 19.3 ps
static drop, worst rail (limit)         1.61% (2%)              1.61% (2%)
power at the bench workload, TT         178.3 mW                178.3 mW
placed cells                            35,213                  35,228
placed cells of the design              171,389                 171,404
cells added, removed, moved             \-                      237, 222, 0
nets routed again                       \-                      1,216 (bound 663)
least partition-input margin            9.1 ps                  1.8 ps
flat hold at FF                         +8.6 ps                 +1.6 ps
bench runs                              11                      12
mutants caught, all and control         30/30, 19/20            30/30, 19/20
======================================  ======================  ======================

Known weaknesses of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ECO routed 1,216 nets again against a bound of 663, half again over
  the 442 nets whose pins it changes. The prediction left out the 222 nets
  of the removed cells, and the detailed router moves the pin access of
  neighbours in the filled rows around the new cells. Three attempts gave
  1,727, 1,705 and 1,216; the goal stood in ``signoff/pending`` at e923751
  and stays open as release 1.4's. Release 1.5 did not try it again.
- The least partition-input margin fell from 9.1 to 1.8 ps: nets near the
  new cells were routed again, and the ECO does not pad partition inputs
  as release 1.3's does.
- The operation choice that synthesis drew is eight levels deep, sized in
  the ECO alone; its setup margin is 57 ps.
- Flat hold at FF is +1.6 ps at the ``pred_target1`` outputs (+8.6 ps at
  1.3): the SDC ties the port budgets to the register nearest the mean
  clock, and the new registers moved that choice to one whose clock
  arrives 7.3 ps later. The sign-off's hold is +8.6 ps.
- The sign-off's mutant draw over the whole design holds no mutant on the
  new lines; a draw kept to the changed modules (``make
  eco1-mutants-focus``) catches 29 of 30 and 19 of 20, and its two
  survivors change nothing at the ports (runs/nikau_itp-eco-1.rst).
- A core reset clears the core copy of the mask, which is sent again
  within initialization, so no port shows the cleared copy; the bench
  checks ``CFG_PENDING`` during the reset instead.
- Release 1.3's weaknesses below hold for release 1.4 as well.

Release 1.3
-----------

Release 1.3 of Nikau-ITP is commit 20a3f2d, tagged ``v1.3`` (a local tag;
nothing is pushed, so this note names the commit as well). It has the RTL,
die, outlines, grid and partition layout of release 1.2. The top's clock
tree and hold repair were changed where its hold cells came from, and the
partition's ``scan_en`` budget now states what the top delivers. Both
levels passed the sign-off command's release runs from a clean clone of
that commit (run release-4, runs/release-4.rst), and ``make signoff``
passed every one of the project's own checks in the same run.

What changed from 1.2, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.2's top held 5,914 hold cells, 3,487 on the same netlist with
  the grid's extra straps drawn by the ECO. The straps took no clock route.
  They moved the timing-driven placement slightly, the tree builder drew a
  shallower tree on it with trunk wires of over 300 um, and on global
  routes those wires came out about twice as slow as their estimate, so
  the retire queue's and dispatch's branch arrived up to 35 ps after the
  rest. The router's hold repair then padded not only the ends under the
  margin but also those that met it narrowly, with up to 3% of the area
  (runs/nikau_itp-holdcause-1.rst; review row 32).
- The top's tree now has a buffer at least every 100 um, and is evened out
  on global routes before the repairs there. Every hold repair at the top
  pads only ends under the 10 ps margin, and the ECO takes out the hold
  cells whose worst path keeps 15 ps over the margin without them before
  its last repair. The top's hold cells fell to 1,823 and its placed cells
  from 39,164 to 35,213, so the design has 171,389 placed cells, under
  release 1.0's 172,191.
- The views' hold arcs ask less than the partition's minimum input delays,
  and with release 1.2's padding gone one input of T5 read 59.5 ps against
  its 60 ps budget. The top's ECO now holds every partition input to its
  budget with 5 ps in hand, judged on its extracted wires (six delay cells
  on T5), and ``check-port-budgets`` fails a build that delivers an input
  under its budget; the least margin is 9.1 ps.
- The partition's ``scan_en`` keeps 600 ps in layout but has 3.8 ns in both
  sign-off modes and the port table: what the top delivers as it changes
  between shift and capture, against the 10 ns shift clock, with 219 ps for
  a rebuilt tree. ``check-flat-timing`` times ``scan_en`` free in shift mode
  at SS through every copy against that figure (review row 33).
- ``make hold-cells-stages-nikau_itp`` counts the top's hold cells by group
  on the databases of the tree, global-route, routed and ECO stages.
- Every power shape is still drawn in the grid stage. Trial B's hand-off,
  which once failed ``check-views`` on its SPEF, passed when built again
  from its commit in an empty folder; the ECO can draw shapes on the
  routed top and hand off clean views.

Hand-off set of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/`` and lists them with their SHA-256 sums and sizes
in ``files.txt``. The chip needs the top's set, which already holds the
partitions' layout in its GDS. The sums of run release-4 are:

::

   d34cdb1c1a2f7f039a5d187dfa9303960eed867ef6a554275f3b172f4e45c23a     118773658  nikau_itp.gds
   302ffc65f068f5d204a934c55a2e1aaf8b9483ed4d2879d94fd451244a160f9a        232342  nikau_itp.lef
   d1c02c3864ebdb3281ec91c736c5d49a4b3cbcff063ce636a11d7ab8a3fd25e5      10605671  nikau_itp.v
   9f16ea677c9031a253d5b693d08d1bf18fff163ab2c66072d4a0ad23057fbc49       2803289  nikau_itp_FF.lib
   ef462b556f287a9fc1a28306f6330b86f29090c0ef70043d59a1c34b70ca5df7     110638279  nikau_itp_FF.spef
   517f3042a41d7452750d4e961ea73adbc39d6e219d12bdaf00b510ee0dd0d0d8       2760263  nikau_itp_SS.lib
   bcf0197061fc3f25a48db68f0144b46a9e1edb768078d5266c3de4cf224dc820     110638280  nikau_itp_SS.spef
   fdfcfc037895267a646c7267de876113484224442ef98658d8a0de4784e3c820       2768634  nikau_itp_TT.lib
   8ffc3c7db4a4c42d286a1ec7b8c6482bcc287486933258e702f2061f6b462e22        466291  nikau_itp_func.sdc
   1e5895f3b3b43c2fb18b23a8a8985a5513b8a07551ea36f7ead18fb2c8e23b18        466329  nikau_itp_shift.sdc

   b9e33618ef567f9015dfc217b60121d4ebfbdb7e0f22b4bcdbe4b35f3692c71e      33960782  itp_table.gds
   e2c225529ced8afb3b2f97c054bbe694f6ce9353c7b04cb960c9dcd067eaa2de        191669  itp_table.lef
   a38e19a8363c84fe48cc10aaea4882ed7656d71cdc2c26b70b6436094f32ce81       3087014  itp_table.v
   a4104b31eb8427e0b080909b4808f7e60b2cd7b02be2f194ccfaca98adc75514       3112242  itp_table_FF.lib
   0a87bfc372768b9a091ed905825a86b852767f431b16cad6918af4ee1203de0b      33288752  itp_table_FF.spef
   7dbdd0bdc0a3205ea43ccf3fde5ab6243bbb30464493d2a221bab1cc172bcfb9       3230496  itp_table_SS.lib
   47a143dda276929fc63e4207ce8dcbea7845b06db59db182b2d2065e987e1aee      33288751  itp_table_SS.spef
   3161cee389084b110036b698e9fb6c431da044d55327191371894c8f0c8bdc02       3177509  itp_table_TT.lib
   d2c321059eb69e7d9202bb3d4655c7da64f30627aaa0b69506b073990e9cf883        571825  itp_table_func.sdc
   d40568d5439428ac9263a640ea0657453fe8460a660760f6eaed6e7817e484e4        571826  itp_table_shift.sdc

The working checkout's build of the whole runs gave every one of these
files byte for byte. The partition's LEF, Liberty, netlist, SPEF and GDS
equal release 1.2's; its two SDC files differ from 1.2's in the
``scan_en`` delay alone. The top's LEF equals release 1.2's. The LEF and
Liberty views are also committed under ``views/``, and the sign-off
command found them equal to the ones it rebuilt.

Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

From run release-4, beside release 1.2's from run release-3. Figures that
rest on the SRAM's typical-only timing view are estimates.

======================================  ======================  ======================
figure                                  ``itp_table`` 1.2, 1.3  ``nikau_itp`` 1.2, 1.3
======================================  ======================  ======================
sign-off verdict, with ``--release``    PASS, PASS              PASS, PASS
setup, worst item                       +14.8, +14.8 ps         +91.9, +130.0 ps
hold, FF                                +11.0, +11.0 ps         +12.2, +8.9 ps
flat timing across the hierarchy        \-                      setup +44.6, +44.6 ps;
                                                                hold +11.0, +8.6 ps
worst flat hold into a partition pin    \-                      +43.8, +56.5 ps
``scan_en`` at the partitions, SS       \-                      \-, 3,333 to 3,482 ps
                                                                (budget 3.8 ns)
port skew, worst                        20.8, 20.8 ps           34.7, 25.0 ps
static drop, worst rail (limit)         0.44%, 0.44% (1%)       1.61%, 1.61% (2%)
power at the bench workload, TT         19.49, 19.49 mW         178.8, 178.3 mW
placed cells                            17,022, 17,022          39,164, 35,213
top hold cells (into partitions)        \-                      5,914 (2), 1,823 (6)
placed cells of the design              175,340, 171,389        (release 1.0: 172,191)
mutants caught, all and control         30/30, 20/20 both       30/30, 19/20 both
======================================  ======================  ======================

The top's hold cells by stage are in runs/nikau_itp-signoff-8.rst. Lookup
latency is six cycles, and training runs at 1,000 updates per 1,000 cycles
with both lookup ports busy, in every bench run that measures it, at both
releases.

Known weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Top hold at FF is +8.9 ps (+12.2 at 1.2): the repairs stop at the flow's
  10 ps margin. The plan's sign-off margin is 5 ps.
- The design has 171,389 placed cells, 0.8% over the plan's 170,000.
- The ECO's estimate of a copy's mean register clock, from which it holds
  the partition inputs to their budgets, is within 2.4 ps of flat timing;
  the 5 ps that it keeps in hand covers that, and ``check-port-budgets``
  judges the result on flat timing.
- The partition keeps 880 delay cells on the history inputs, which hold at
  SS asks for while one minimum delay serves both corners.
- Four hot rows in one bank that lookups read every cycle train at about
  15 updates per 1,000 cycles (review row 22). The interface specification
  states this bound, and the bench's loop run tests it.
- The top's drop rests on an assumed bump map and on the extra M7 straps
  over T0 and T2. It must be analysed again with the chip's.
- The partition has 44 SLVT input clock gates and SLVT cells on their
  enables.
- Capture mode is not timed. The top's shift-mode constraints give
  ``scan_en`` a 2 ns delay against ``apb_clk`` as well, which with
  ``scan_en`` left free breaks the top's bound between the clocks; both
  sign-off modes hold ``scan_en``.
- The cause of release 1.2's failed trial hand-off was not found; its
  commit, built again in an empty folder, hands off clean views.
- The equivalence proof in CI treats the reference's unknowns as don't-care
  where the update queue's index can pass its 24th entry
  (runs/itp_table-equivalence-1.rst).
- Releases 1.2, 1.1 and 1.0 were not built again for this release.

Release 1.2
-----------

Release 1.2 of Nikau-ITP is commit 3bbf589, tagged ``v1.2`` (a local tag;
nothing is pushed, so this note names the commit as well). It has the RTL,
die and outlines of release 1.1, with the partition's minimum input delays
taken from what the top delivers. Both levels passed the sign-off
command's release runs from a clean clone of that commit (run release-3,
runs/release-3.rst), and ``make signoff`` passed every one of the
project's own checks in the same run.

What changed from 1.1, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every partition input had a minimum input delay of 0 ps from the mean
  register clock, which the top never delivers, so each copy carried about
  2,300 delay cells on its port paths, and their delay at SS set the
  partition's setup margin. ``make port-arrivals`` now measures what the
  top delivers at every partition input on the flat routed design, and each
  interface group's minimum input delay is its least arrival at FF on
  release 1.1's build less 30 ps (implementation plan, Partition input
  budgets; review row 31): 55 ps on ``lk_hist``, 60 ps on ``up_hist``,
  75 ps on the update bus and the lookup fields, 35 ps on the gate enables,
  25 ps on ``scan_in``, and 0 ps on the configuration, the reset and
  ``scan_en``. The same figures stand in ``constraints/itp_table.sdc`` and
  in the port table of ``signoff/itp_table.toml``.
- The partition's timing views carry the resulting hold arcs, which the
  top's sign-off times on every path into a partition pin; doc/integration.rst
  gives them for any other use of the view. The top delivers at least
  10.8 ps more than each budget, and holds two hold cells on paths into a
  partition input.
- The partition's ECO gives a buffer to each input that meets a register
  straight, since sign-off wants one at every input that switches.
- The top's ECO judges a late port register by its arrival midway between
  early and late, as sign-off does; judged by the late arrival alone it
  lifted clock leaves by up to 185 ps on the new build and took thousands
  of hold cells.
- The top's M7 straps over T0 and T2 are drawn in the grid stage instead
  of the ECO, so that placement, the tree and the router work on the grid
  that sign-off judges. Without them T0's VSS pins read 2.04% (limit 2%).
  The cost is hold cells (runs/budgets-1.rst).
- Flat timing also reports the worst hold path through a partition input.

Hand-off set of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/`` and lists them with their SHA-256 sums and sizes
in ``files.txt``. The chip needs the top's set, which already holds the
partitions' layout in its GDS. The sums of run release-3 are:

::

   9f57283e6a8bcd86f9eb88202e44ca6a5b26baaf9cd7a6267f3f5ecec3cccf52     121191098  nikau_itp.gds
   302ffc65f068f5d204a934c55a2e1aaf8b9483ed4d2879d94fd451244a160f9a        232342  nikau_itp.lef
   f3f088de9459d57157f26e87b140edcd0ff31ea7554fa80c45758cfc7782615d      10899198  nikau_itp.v
   dc5f30cd1e2131dc1004e19c8618fd5b390347b5bc666ada411ad0135e416385       2793614  nikau_itp_FF.lib
   0e163d802c299bcaea6d0a611614a15fe9a8f4ffec71d34c4c7444faac190a7f     112590496  nikau_itp_FF.spef
   e9781cfe1246890a06552dac97b7764760bc3c382abd4829a37bad697084b5a5       2777841  nikau_itp_SS.lib
   bec8d40f305e6408304a9176aa6f9c272076285598521519ff0e977026ba0de4     112590448  nikau_itp_SS.spef
   e9626809daea43126263de6e9a67598e06cf8a53bb25481bd5918bf3b32dcf6f       2815243  nikau_itp_TT.lib
   68f076b3e800084a204b81c26def8afea5e3eef05d76512cb5e20dfbbda4695e        470207  nikau_itp_func.sdc
   61a5f64aeea07773f9ab2612ea643946d40a2d6204d7bb7dc3caf617d2c2a773        470245  nikau_itp_shift.sdc

   b9e33618ef567f9015dfc217b60121d4ebfbdb7e0f22b4bcdbe4b35f3692c71e      33960782  itp_table.gds
   e2c225529ced8afb3b2f97c054bbe694f6ce9353c7b04cb960c9dcd067eaa2de        191669  itp_table.lef
   a38e19a8363c84fe48cc10aaea4882ed7656d71cdc2c26b70b6436094f32ce81       3087014  itp_table.v
   a4104b31eb8427e0b080909b4808f7e60b2cd7b02be2f194ccfaca98adc75514       3112242  itp_table_FF.lib
   0a87bfc372768b9a091ed905825a86b852767f431b16cad6918af4ee1203de0b      33288752  itp_table_FF.spef
   7dbdd0bdc0a3205ea43ccf3fde5ab6243bbb30464493d2a221bab1cc172bcfb9       3230496  itp_table_SS.lib
   47a143dda276929fc63e4207ce8dcbea7845b06db59db182b2d2065e987e1aee      33288751  itp_table_SS.spef
   3161cee389084b110036b698e9fb6c431da044d55327191371894c8f0c8bdc02       3177509  itp_table_TT.lib
   14989659f13e8be6536d4ad613dd0bb40ff4e8bee78a8ff2a37fe60be85a1a35        571824  itp_table_func.sdc
   a2ae374e0126145460c2842e54ae8130e314e234ee046addc383796b5a842890        571825  itp_table_shift.sdc

The working checkout's build at the same commit
gave every one of these files byte for byte. The LEF views equal release
1.1's. The LEF and Liberty views are also committed under ``views/``, and
the sign-off command found them equal to the ones it rebuilt.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

From run release-3, beside release 1.1's from run release-2. Figures that
rest on the SRAM's typical-only timing view are estimates.

======================================  ======================  ======================
figure                                  ``itp_table`` 1.1, 1.2  ``nikau_itp`` 1.1, 1.2
======================================  ======================  ======================
sign-off verdict, with ``--release``    PASS, PASS              PASS, PASS
setup, func SS                          +9.3, +14.8 ps          +67.8, +91.9 ps
hold, FF                                +5.5, +11.0 ps          +15.2, +12.2 ps
flat timing across the hierarchy        \-                      setup +37.7, +44.6 ps;
                                                                hold +11.7, +11.0 ps
worst flat hold into a partition pin    \-                      \-, +43.8 ps
port skew, core_clk func SS             21.1, 20.8 ps           23.5, 34.7 ps
static drop, worst rail (limit)         0.44%, 0.44% (1%)       1.64%, 1.61% (2%)
power at the bench workload, TT         19.81, 19.49 mW         181.6, 178.8 mW
placed cells                            18,938, 17,022          37,350, 39,164
delay cells on partition port paths     2,326, 880              \-
top hold cells (into partitions)        \-                      3,917 (0), 5,914 (2)
minimum input delays                    0, 0 to 75 ps           \-
mutants caught, all and control         30/30, 20/20 both       30/30, 19/20 both
======================================  ======================  ======================

Lookup latency is six cycles, and training runs at 1,000 updates per
1,000 cycles with both lookup ports busy, in every bench run that
measures it, at both releases.

Known weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The design has 175,340 placed cells, above release 1.0's 172,191 and
  3.1% over the plan's 170,000: the partitions are 121 cells a copy over
  release 1.0, and the top's hold cells rose from 3,487 to 5,914 with the
  straps in the grid stage. Three attempts missed the cell target
  (runs/budgets-1.rst).
- The partition keeps 880 delay cells on the history inputs, which hold at
  SS asks for while one minimum delay serves both corners.
- A build with the straps in the ECO (172,742 cells) failed check-views on
  its hand-off SPEF; the cause was not found.
- Four hot rows in one bank that lookups read every cycle train at about
  15 updates per 1,000 cycles (review row 22). The interface specification
  states this bound, and the bench's loop run tests it.
- The top's drop rests on an assumed bump map and on the extra M7 straps
  over T0 and T2. It must be analysed again with the chip's.
- The partition has 44 SLVT input clock gates and SLVT cells on their
  enables.
- ``scan_en`` reaches the partitions later than the partition's 600 ps
  budget for it; both sign-off modes hold it constant and capture mode is
  not timed.
- The equivalence proof in CI treats the reference's unknowns as don't-care
  where the update queue's index can pass its 24th entry
  (runs/itp_table-equivalence-1.rst).
- Releases 1.1 and 1.0 were not built again for this release.

Release 1.1
-----------

Release 1.1 of Nikau-ITP is commit 209360b, tagged ``v1.1`` (a local tag;
nothing is pushed, so this note names the commit as well). It has the
RTL, constraints and die of release 1.0 and a new partition outline, with
the top laid out again around it. Both levels passed the sign-off command's
release runs from a clean clone of that commit (run release-2,
runs/release-2.rst), and ``make signoff`` passed every one of the project's
own checks in the same run.

What changed from 1.0, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The partition's core is 136 rows (36.72 um), from the implementation
  plan's formula on the final RTL: 51.85% starting utilization, against
  53.4% on the outline frozen at RTL freeze, where the specification asks
  for 52% (review row 28).
- The partition's rows stop one row short of its north and south edges, so
  its outline is 189.0 by 37.26 um and every shape of its GDS lies inside
  the boundary that its LEF gives to the chip (review row 29).
- The top keeps its die, 394.2 by 338.04 um with the notch above 169.02 um
  and east of 197.04 um. The partitions stand on the top's core edge, T5
  and T6 meet back to back with 0.54 um between them, and the facing
  channels are 9.18 um in the west and 7.56 um in the east; the hub and the
  band keep their boxes (implementation plan, Hub and outline).
- The partition's port paths: hold repair on them with the short delay
  cells alone, the input clock gates SLVT with sharper clock edges, and
  new repair targets (runs/itp_table-margins-1.rst, review row 30). Setup
  rose from +6.3 to +9.3 ps and hold from +4.5 to +5.5 ps.
- The top's ECO copies the M7 straps over T0 and T2, on the south edge
  furthest from the first row of assumed VSS bumps, to a 2.7 um pitch: the
  first whole top run on the new outline read 2.07% on VSS at T0 (limit
  2%), and the release reads 1.64% at worst (runs/nikau_itp-signoff-6.rst).
  The ECO also legalizes again any cells it finds overlapping.
- The floorplan check holds the partition's start between 52% and one row
  pair's share below it, as the plan derives, where it allowed one pair
  either side; ``make test-check-floorplan`` shows it failing on copies one
  pair short and two pairs tall, and CI runs that test.

Hand-off set of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/`` and lists them with their SHA-256 sums and sizes
in ``files.txt``. The chip needs the top's set, which already holds the
partitions' layout in its GDS. The sums of run release-2 are:

::

   e93a9e532d6761ce222572699258100e50ea951e92fa58316e7fae5717ef408b     120652358  nikau_itp.gds
   302ffc65f068f5d204a934c55a2e1aaf8b9483ed4d2879d94fd451244a160f9a        232342  nikau_itp.lef
   de164f2e6ee56086ca677f97d6948018a875fa4b6f3b3aa51e7eb811af2c6011      10736863  nikau_itp.v
   c6a73c219f0bbdb089ab0cc384a887720f7cae966fe038b96539e495d60620ad       2720903  nikau_itp_FF.lib
   0e5cc51e387186fccc75027af7bebc33e6a57220dd955f56ccd7e8d9f6b9d377     113113220  nikau_itp_FF.spef
   debe1f89647e10f10fb47d57c03c028c951a1185a124b2f6537da3893477cb4c       2731590  nikau_itp_SS.lib
   2d02461c9e072f03e58bd98d6a086b0e2d32f8c53cc1deda97ccf791c0419859     113113172  nikau_itp_SS.spef
   6ade12c518f52963cda9b66f4d8ebc6b93e4c33ee49d83b51a2b2dfa55966d78       2766539  nikau_itp_TT.lib
   df631ebf1bacfadc73ab934e146b8a32f1d980a83fab58289c54c155ff5cd3c0        471981  nikau_itp_func.sdc
   10a0e03b4af6a523819126b75ea6bba8deacefd36a393be05ab26fca962cbac3        472019  nikau_itp_shift.sdc

   205307e8bdce9b504b3f82a748f3f7e649209160866f041038491675fafc0169      34528418  itp_table.gds
   e2c225529ced8afb3b2f97c054bbe694f6ce9353c7b04cb960c9dcd067eaa2de        191669  itp_table.lef
   78015683bdfdc5872894602184ba3a2a74485cf69c35e3ab60048017185460cc       3178178  itp_table.v
   b17da92ceace7f0bfdeb5651bfd92120dacf2e34f4211a01b5be280a4fbf8686       3026977  itp_table_FF.lib
   8a0114fcc83c0f3d371fe2d7bd540843981d682f0c3c7b67c4eac03f1e54d37d      33482297  itp_table_FF.spef
   ad5f412de6d2b0e4a83680f04cb9609d6e720e33507b3f4cd1489d4cb6764554       3006903  itp_table_SS.lib
   2bfa13d5e20f17a74f901e3c0577e6bd2d25b190256172f2c0dfa3bc5d251f37      33482249  itp_table_SS.spef
   6ab24151fc7188eb242fc9ee287988b77064379de1f083db673d302fb31bce32       3030196  itp_table_TT.lib
   8fcb285203d1df5151db5f4ed51f2a8db195ba44139de2670e0a5db2bdab4a49        554235  itp_table_func.sdc
   b1f56d28916044641cb3498ca441ea572bc0d858f0c6875f39ced6c0c828765a        554236  itp_table_shift.sdc

The working checkout's build at the same commit gave every one of these
files byte for byte. The LEF and Liberty views are also committed under
``views/``, and the sign-off command found them equal to the ones it
rebuilt.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

From run release-2, beside release 1.0's from run release-1. Figures that
rest on the SRAM's typical-only timing view are estimates.

======================================  ======================  ======================
figure                                  ``itp_table`` 1.0, 1.1  ``nikau_itp`` 1.0, 1.1
======================================  ======================  ======================
sign-off verdict, with ``--release``    PASS, PASS              PASS, PASS
setup, func SS                          +6.3, +9.3 ps           +140.2, +67.8 ps
hold, FF                                +4.5, +5.5 ps           +12.5, +15.2 ps
flat timing across the hierarchy        \-                      setup +31.3, +37.7 ps;
                                                                hold +10.2, +11.7 ps
port skew, core_clk func SS             5.8, 21.1 ps            13.5, 23.5 ps
static drop, worst rail (limit)         0.43%, 0.44% (1%)       1.98%, 1.64% (2%)
power at the bench workload, TT         19.6, 19.8 mW           179.9, 181.6 mW
placed cells                            16,901, 18,938          36,983, 37,350
starting utilization                    53.4%, 51.85%           \-
outline                                 189.0 by 35.64 um,      L in a 394.2 by
                                        189.0 by 37.26 um       338.04 um box, both
mutants caught, all and control         30/30, 20/20 both       30/30, 19/20 both
======================================  ======================  ======================

Lookup latency is six cycles, and training runs at 1,000 updates per
1,000 cycles with both lookup ports busy, in every bench run that
measures it, at both releases.

Known weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The partition's setup margin is +9.3 ps against the plan's 10 ps. It is
  bounded by the clock spread between the reference register and the
  history inputs' capture registers and by the delay that their hold at FF
  needs; the input clock gates' enables share the port budget
  (runs/itp_table-margins-1.rst, review row 30).
- The design has 188,854 placed cells, 11% over the plan's 170,000: the
  partitions' port paths take 2,037 more short delay cells each.
- The top's setup slack fell from +140.2 to +67.8 ps, on ``retire_pc``
  inputs with four delay cells against a slow branch of its rebuilt tree.
- Four hot rows in one bank that lookups read every cycle train at about
  15 updates per 1,000 cycles (review row 22). The interface specification
  states this bound, and the bench's loop run tests it.
- The top's drop of 1.64% rests on an assumed bump map, staggered 16 um
  pads 50 um apart, and on the extra M7 straps over T0 and T2. It must be
  analysed again with the chip's.
- The partition has 44 SLVT input clock gates and SLVT cells on their
  enables, 0.9% of its cells.
- The equivalence proof in CI treats the reference's unknowns as don't-care
  where the update queue's index can pass its 24th entry
  (runs/itp_table-equivalence-1.rst).
- The clock insertion delays in the integration notes are timed on the
  hand-off parasitics. Capture mode is not timed.
- Release 1.0 was not built again for this release; run rebuild-1 built
  commit 1f0e825, which differs from it only in the GDS merge's time
  stamps.

Release 1.0
-----------

Release 1.0 of Nikau-ITP is commit 26c93b2, tagged ``v1.0``. It is the top
``nikau_itp`` with eight hardened ``itp_table`` partitions on ASAP7 at
800 MHz. Both levels passed the sign-off command's release runs from a
clean clone of that commit (run release-1, runs/release-1.rst), and
``make signoff`` passed every one of the project's own checks in the same
run. Later commits add the target that writes the integration notes'
figures, the CI lanes, documents, run records and pictures, and change no
input of the build. The tag is on the built commit.

Hand-off set of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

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

Known weaknesses of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
