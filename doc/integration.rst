Nikau-ITP integration notes
===========================

Nikau-ITP is one hard block per core. It takes two fetch lookups every
``core_clk`` cycle with no stall and returns each prediction six cycles
later, from registers. It trains on retired indirect jumps through a
valid and ready retire port, and it is configured over APB4 on its own
clock. The block is an L: a rectangle of 394.2 by 338.04 um with its
northeast quarter, above 169.02 um and east of 197.04 um, left free for the
micro-op cache, which shares no signals with it. The port behaviour is
defined in the Nikau-ITP interface specification, and the floorplan in the
Nikau-ITP implementation plan.

The notch holds no cell, pin, wire or supply strap of the block. We scan the
top's ECO DEF for component origins, pin shapes, and wire, strap and via
points inside it:

.. include:: generated/notch.rst

The tables that name a run are written by ``make integration-figures``
(``scripts/integration_figures.py``) from that run's build, and the same
command refreshes them from a later build.

Ports by edge
-------------

Every input is captured by a register near its pin, and every output
leaves a register. Each budget below is the external delay that
``constraints/nikau_itp.sdc`` sets, referenced to the mean arrival of its
clock at the block's registers (see Clock insertion delay), with a minimum
of 0. The pins alternate between the two layers of their edge.
Their positions are in ``doc/pins_nikau_itp.csv``, which ``make pin-map``
writes from the top's hand-off DEF.

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 12 24

   * - edge
     - ports
     - layers
     - clock
     - external delay (max)
   * - west
     - ``fetch_valid[1:0]``, ``fetch_pc0[46:0]``, ``fetch_pc1[46:0]``,
       ``fetch_hist[511:0]``, ``fetch_fp_valid``, ``fetch_fp[3:0]`` in
     - M4, M6
     - ``core_clk``
     - 440 ps
   * - west
     - ``pred_valid[1:0]``, ``pred_target0[46:0]``,
       ``pred_target1[46:0]``, ``pred_meta0[11:0]``, ``pred_meta1[11:0]``
       out
     - M4, M6
     - ``core_clk``
     - 560 ps
   * - south
     - ``retire_valid``, ``retire_taken[1:0]``, ``retire_fp0[3:0]``,
       ``retire_fp1[3:0]``, ``retire_ijmp_valid``, ``retire_ijmp_slot``,
       ``retire_pc[46:0]``, ``retire_target[46:0]``,
       ``retire_mispredict``, ``retire_meta[11:0]`` in, ``retire_ready``
       out
     - M5, M7
     - ``core_clk``
     - 680 ps both ways
   * - south
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]`` in,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out
     - M5, M7
     - ``apb_clk``
     - 4.5 ns both ways
   * - south
     - ``core_clk``, ``apb_clk``
     - M5, M7
     -
     -
   * - south
     - ``core_rst_n``, ``apb_rst_n``
     - M5, M7
     - own clock
     - asserted asynchronously, max delay 1.25 ns and 10 ns
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[16:0]`` in,
       ``scan_out[16:0]`` out
     - M5, M7
     - chains 0 to 15 ``core_clk``, chain 16 and ``test_mode``
       ``apb_clk``, ``scan_en`` both
     - 250 ps in func, 2 ns in shift

=====  ======  ===============  ====================================
edge   layer   pins             span (um)
=====  ======  ===============  ====================================
west   M4      367              y = 85.26 to 215.00, along the hub
west   M6      366
south  M5      125              x = 191.68 to 202.67, at the foot of
south  M7      124              the strip between the columns
=====  ======  ===============  ====================================

- On the west edge the outputs come first from the south (``pred_meta0``
  at 85.26 um), then the fetch inputs, with ``fetch_hist`` in bit order
  from 107.41 to 197.96 um.
- On the south edge retire comes first from the west, then APB with
  ``apb_clk``, then ``apb_rst_n``, ``core_clk`` (x = 201.04 um),
  ``core_rst_n`` and the test pins.
- The north and east edges and the notch carry no signal pins. The
  supplies are described under Power.

Clocks and resets
-----------------

=============  ========  ===================================================
port           period    notes
=============  ========  ===================================================
``core_clk``   1.25 ns   800 MHz at SS, 0.63 V, 100 C, setup uncertainty
                         40 ps
``apb_clk``    10 ns     asynchronous to ``core_clk``, setup uncertainty
                         300 ps
=============  ========  ===================================================

- Both resets are active low. Each may be asserted at any time, and is
  released through a two-flop synchronizer of its own clock.
- Hold each reset low for at least 40 ns (4 ``apb_clk`` cycles, 32
  ``core_clk`` cycles), alone or together, with both clocks running. The
  block's registers reset synchronously, so a stopped clock leaves them
  uncleared.
- ``retire_ready`` falls as ``core_rst_n`` asserts, and ``apb_pready`` falls
  as ``apb_rst_n`` asserts. Neither port completes a transfer while the
  logic behind it is in reset.
- A core reset alone keeps the APB registers, and an APB reset alone leaves
  lookups and training running. In both cases the APB side sends its
  registers to the core again when the reset ends.
- The resets need no order. Either may be asserted or released first, and
  they may overlap. The 40 ns minimum holds for each of them in every case.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The block's own trees add the delays below between its clock pins and its
port registers, and the chip must count them when it balances its tree
against the block. A port register is one that a port with a budget
reaches, or that reaches such a port, through logic alone. The clock pins,
the resets, whose paths are bounded by a max delay, and the test pins that
the func mode holds constant have no port registers. The partition copies
are left out, because their own port registers lie inside their views.

- The mean and the latest arrival from the clock pin are given for the port
  registers of each clock.
- The mean over every flop of the clock in the top, from which the port
  budgets count, is given beside them.
- Each arrival is taken midway between the early and late arrival, as the
  constraints take it, so the 5% derates cancel.

The figures come from the router's static timing on the top's final netlist
and parasitics with the partition's timing views, in the func mode, one
corner a session. They rest on those views, so they are estimates.

.. include:: generated/clock_insertion.rst

The shift mode has the same tree and the same figures.

Configuration
-------------

The reset values make the block usable without any writes. Prediction and
training are enabled, and tables 0 to 7 use history lengths of 8, 16, 32,
64, 128, 192, 320 and 512 bits.

#. Release both resets.
#. Write ``HIST_LEN_t`` (0x040 + 4t, 0 to 512) for any table to change, and
   ``CTRL`` (0x000) for the enables. Every transfer completes without a wait
   state, and a length above 512 returns ``apb_pslverr`` with the register
   unchanged.
#. Poll ``STATUS`` (0x004) until ``CFG_PENDING`` (bit 1) is 0 and
   ``INIT_DONE`` (bit 0) is 1.

All eight lengths and the enables reach the core as one snapshot, so they
change together at one core edge. Lengths may change while the block runs.
Entries trained under the old lengths stay in the tables until training
replaces them. ``ID`` (0x008) reads 0x4954_0100.

Release 1.4 adds ``TBL_DIS`` (0x014), whose bit t takes table t out of
service. It travels in the same snapshot, so ``CFG_PENDING`` also covers it.
Software finds release 1.4 by reading ``TBL_DIS``: earlier releases answer
with ``apb_pslverr``. A disabled table still runs its bank rules, so it
keeps its skip bit in ``pred_meta``. The ports, timing budgets and pin
positions of releases 1.4 and 1.5 are release 1.3's; release 1.5 has the
register in its RTL and a new layout.

Initialization
--------------

After ``core_rst_n`` is released, each table clears its memories in 128
cycles. Until ``retire_ready`` rises, 128 to 140 core cycles after the
release:

- lookups are still sampled every cycle, and every prediction has
  ``pred_valid`` at 0
- ``retire_ready`` stays at 0, so retire must hold its groups
- ``STATUS.INIT_DONE`` reads 0; it rises within three ``apb_clk`` cycles
  after ``retire_ready``, and APB transfers complete as usual

Scan
----

=============  =============================================================
mode           settings
=============  =============================================================
function       ``test_mode`` = 0, ``scan_en`` = 0
shift          ``test_mode`` = 1, ``scan_en`` = 1, both clocks at 10 ns
capture        ``test_mode`` = 1, ``scan_en`` = 0
=============  =============================================================

Sign-off times the function and shift modes. Capture is not timed at
speed.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 2t and 2t+1
enter partition t (``u_table0`` to ``u_table7``) straight from their scan
inputs, chain 2t through its chains 0 and 1 and chain 2t+1 through its
chains 2 and 3. Each leaves the partition through a lockup latch
(``scan_lockup_*``) and ends in hub flops ordered by clock leaf. Chain 16
holds the hub's ``apb_clk`` flops. The table is traced from the scan inputs
through the final netlists of both levels.

.. include:: generated/scan_chains.rst

- A shift pattern needs as many cycles as the longest chain has flops. The
  lockup latches add none. Both clocks shift at 10 ns.
- A lockup latch is open while the clock is low. It takes the clock at the
  partition's pin, because the partition's registers see an insertion delay
  that the top knows only from the view.
- With ``test_mode`` at 1 the reset pins drive the resets directly. The
  reset synchronizers are on no chain.
- ``scan_en`` is also the test enable of every clock gate, so shift clocks
  every flop.
- The kit's scan flop has only an inverted output, so the scan data inverts
  at every flop. The final netlist shows each chain's order.

Power
-----

``VDD`` and ``VSS`` are pins on M9, where the chip's grid should land. The
block routes signals on M1 to M7 only.

=====  =====  =========  =========  ======================================
layer  dir    width      pitch      notes
=====  =====  =========  =========  ======================================
M9     N-S    1.6 um     5.4 um     supply pins, ``VSS`` from x = 2.0 um
                                    and ``VDD`` from 4.6 um, 73 and 74
                                    straps, up to 338.04 um in the west
                                    column and 168.0 um in the east
M8     E-W    1.6 um     5.4 um     mesh under M9, 1.0 um inside a pair
M7     N-S    0.544 um   10.8 um    joined to the partitions' M6 pins;
                                    over T0 and T2 every 2.7 um
=====  =====  =========  =========  ======================================

The pitch is that of one net, so a ``VDD`` and ``VSS`` pair repeats every
5.4 um (``flow/nikau_itp/pdn.tcl``).

The static drop limit of 3% a rail is split into 1% inside a partition,
from its M6 pins, and 2% in the top, from the bumps to the partitions' pins
and the hub's rails. The chip's own drop comes on top of these.

.. include:: generated/ir_drop.rst

The top's figure rests on an assumed bump map, because the chip's is not
known. Each rail is fed from staggered 16 um pads 50 um apart, ``VDD`` at
(25 + 50i, 25 + 50j) um and ``VSS`` at (50 + 50i, 50 + 50j) um outside the
notch, each pad as five points 3.6 um apart on the nearest M9 strap of its
net. The ``[power]`` table of ``signoff/nikau_itp.toml`` holds the 200
``VDD`` and 150 ``VSS`` points. The chip's bump map must replace it, and the
top's drop must then be analysed again.

Power is analysed with the activity of the bench workload
(``+test=workload``) at 800 MHz. Each partition counts with the power of its
own sign-off run.

.. include:: generated/power.rst

The activity comes from a simulation without cell delays, so glitch power
is left out. The macros' power rests on their Liberty view, so the figure
is an estimate. The drop analysis counts each macro at 1.5 mW.

Hand-off views
--------------

``make handoff`` writes the views of each level, ``itp_table`` and
``nikau_itp``, into ``build/handoff/LEVEL/`` and then reads them back with
``make check-views``. The chip needs the top's views. The partition's views
are listed because the top is built from them, and the top's GDS already
contains the partition's layout. Every view comes from the level's ECO
database, ``build/LEVEL/eco/final.odb``, and the parasitics extracted from it.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - view
     - file in ``build/handoff/LEVEL/``
     - built from
   * - GDS
     - ``LEVEL.gds``
     - the database streamed with the kit's cell layouts. The top is
       streamed with an empty ``itp_table`` cell, and the partition's GDS is
       merged into it.
   * - LEF
     - ``LEVEL.lef``
     - an abstract of the database, written in the SS session of the
       Liberty views
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - a timing model of the database with its SPEF and
       ``constraints/LEVEL.sdc``, one corner a session. The top's session
       reads the partition's view of the same corner.
   * - netlist
     - ``LEVEL.v``
     - the database's netlist (``build/LEVEL/eco/final.v``)
   * - placement digest
     - ``LEVEL_placement.txt``
     - every instance of the final DEF with its master, position,
       orientation and status, sorted (``scripts/placement_digest.py``); a
       later metal-only ECO compares its rebuilt start with it. The spare
       cells (``spare_*``) are among the instances
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``
     - extraction of the database in a session at that corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``constraints/LEVEL.sdc`` with ``SDC_MODE`` set to the mode, read on
       the database with its SPEF and written back
   * - list
     - ``files.txt``
     - the SHA-256 sum, the size in bytes and the name of every file above

- Each Liberty view is written in a session with one corner loaded, from
  the SDC without driving cells, so that no arc carries a driver's delay.
  ``SDC_MODE`` is left unset there, so the views time the functional clock
  period with ``scan_en`` free. The top's views keep ``scan_en`` and
  ``test_mode`` out of setup, as every stage of the top does, so those two
  pins have hold arcs only and must be static in function.
- The SDC files are written after the routed clock tree is read, so each
  port budget names the register at the mean clock arrival
  (``-reference_pin``). They keep the driving cells and loads of the
  constraints.
- The kit has one set of extraction rules, so the SS and FF SPEF files hold
  the same parasitics, apart from rounding between the two extraction runs.
- The top's SPEF names 16 scan segment nets (``scan_out[0]_segment`` and
  the like) with escaped brackets, unlike the netlist. The router finds
  them by their pins, but a timer that matches net names alone leaves them
  unannotated.
- The LEF and Liberty views are also committed, as
  ``views/LEVEL/LEVEL.lef`` and ``views/LEVEL/LEVEL_SS.lib`` (and TT, FF).
  Sign-off fails when they differ from the last hand-off, and
  ``make views-commit`` copies the built ones in after a layout change.
- ``make check-views`` reads every view back in the router. It links the
  netlist against the kit, the macro and the views of the level below,
  reads each SPEF alone, and compares the ports of the LEF, each Liberty
  file and the netlist. On the current databases the port sets are equal
  (1,178 ports in the partition, 982 at the top), and every driver with a
  load has parasitics. The 710 and 52 drivers without parasitics have no
  load (unused carry outputs of adders and a few buffers).
- The macros have a typical view only. Their timing inside the views
  carries a 10% derate and is an estimate.
- The netlist contains no instance of the withdrawn ``fakeram_256x64``. A
  project script checks every netlist and database for it.

Partition input hold arcs
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 the partition's inputs carry minimum input delays by
interface group (implementation plan, Partition input budgets): 55 ps on
``lk_hist``, 60 ps on ``up_hist``, 75 ps on ``up_pc``, ``up_region``,
``up_offset``, ``lk_pc0``, ``lk_pc1``, ``lk_fp`` and ``lk_fp_valid``, 35 ps
on ``lk_valid`` and ``up_op``, 25 ps on ``scan_in``, and 0 ps on
``cfg_hist_len``, ``rst_n`` and ``scan_en``, each counted from the mean
clock arrival of the partition's registers. The partition meets hold only
when its inputs arrive that late, so it no longer holds the delay cells that
made 0 ps safe. Its Liberty views carry the result as hold arcs at those
inputs against ``core_clk``. At FF, with the fastest slews, the hold
constraint of ``lk_hist[0]`` rose from 54.2 ps to 92.1 ps after the clock
at the partition's clock pin (``up_hist[100]`` from 57.1 to 85.9 ps,
``up_pc[3]`` from 45.3 to 72.5 ps, ``lk_valid[0]`` from 41.0 to 61.3 ps),
that is from about 38 ps before to about the mean clock arrival of the
partition's registers (about 92 ps from its clock pin at FF).

- Any use of the partition view, at this top or another, must time every
  path into a partition input against those arcs at the fast corner and
  meet them with its own wire, repeaters or delay cells. A driver placed
  nearer the pin, or clocked earlier, than the top of release 1.2 does
  fails there, not inside the partition.
- The top's sign-off times them as part of its hold check (the partitions
  are timed by their views), and the top's hold repair pads any path that
  falls short in the top's own channels. Flat timing with both levels'
  netlists and parasitics (``make check-flat-timing``) reports the worst
  hold path through a partition pin in each mode and corner.
- ``make port-arrivals`` measures what a built top delivers at every
  partition input against the same reference; the budgets were set 30 ps
  below release 1.1's least arrival of each group. The views' arcs ask
  less than the budgets, so the top's ECO holds every input to its budget
  with 5 ps in hand, and ``make check-port-budgets`` fails a build that
  delivers an input under its budget. The top of release 1.3 delivers at
  least 9.1 ps over every budget.

Partition scan enable
~~~~~~~~~~~~~~~~~~~~~

The partition's ``scan_en`` has no pin register and fans out to every flop
and clock gate. When it changes between shift and capture, the top must
deliver it at each partition's ``scan_en`` pin within 3.8 ns of the mean
clock arrival of that partition's registers at SS, in shift mode against
the 10 ns shift clock. Both sign-off modes of the partition carry this
maximum input delay, and layout keeps 600 ps against the 1.25 ns period,
a tighter target for the partition's own tree.

Both sign-off modes hold ``scan_en`` by case analysis, so neither times
it. ``make check-flat-timing`` reads the figure from
``constraints/itp_table.sdc`` and times the flat design in shift mode at SS
with the case removed. The loads of each copy's pin stand in for the pin,
so the arrival includes a few picoseconds of the partition's own wire. On
the build of run release-3 the top delivered 3,493 to 3,581 ps (latest at
``u_table4``), which set the figure. On that of run release-4 it delivers
3,333 to 3,482 ps (latest at ``u_table3``), and the worst setup path from
``scan_en`` into a copy, to the test enable of an input clock gate in
``u_table3``, has 5,946 ps of slack.
