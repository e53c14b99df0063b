Nikau-ITP implementation plan
=============================

Nikau-ITP predicts the targets of indirect jumps for two fetch blocks every
core cycle and trains on retired jumps. It is built as eight placements of
one hardened partition, ``itp_table``, under the top level ``nikau_itp``, on
ASAP7 at 800 MHz. Each partition holds one tagged table of 512 sets of two
32-bit ways in four ``fakeram7_128x64`` macros, folds the path history with
its own length and keeps its own update queue. The top holds the input and
output registers, both histories, the retire queue, dispatch with the region
table, the final select and the APB registers.

What is seen at the ports and registers is defined in the Nikau-ITP interface
specification, and the memory organization in the Nikau-ITP memory plan. A
figure marked (est.) is an estimate that no run has measured yet. Every
figure that rests on the SRAM's Liberty is an estimate, because the macro
has a typical view only.

Levels and names
----------------

=====================  ====================================================
item                   name
=====================  ====================================================
top level              ``nikau_itp``, partitions ``u_table0`` to
                       ``u_table7`` (table 0 has the shortest history)
partition              ``itp_table``, hardened once and placed eight times
SRAM                   ``fakeram7_128x64`` behind ``itp_sram``
synchronizer, gate     ``itp_sync``, ``itp_clock_gate``
clocks                 ``core_clk`` 1.25 ns, ``apb_clk`` 10 ns, asynchronous
resets                 ``core_rst_n``, ``apb_rst_n``, active low
modes                  ``func``, and ``shift`` (both clocks at 10 ns,
                       ``scan_en`` and ``test_mode`` at 1)
queue depth            ``UPDQ_DEPTH`` = 24 (8 to 24 accepted)
=====================  ====================================================

The partition ports use the prefixes ``lk_`` (lookup in), ``rs_`` (results
out), ``up_`` (update in, ``up_credit`` out) and ``cfg_`` (configuration in).
Every partition input is captured by a register next to its pin, and every
output comes straight from a register. The bit counts below set the top's
wiring demand.

==============  ==========================================  ========  =====
group           content                                     dir       bits
==============  ==========================================  ========  =====
lookup          both valid bits, both 18-bit PC terms,      in        555
                history, footprint and its valid bit
update          512-bit history, 18-bit PC term, region     in        550
                index, offset
update control  ``up_op[1:0]``                              in        2
credit          ``up_credit``                               out       1
results         per lookup: hit, confidence, region,        out       48
                offset, skip
ready           ``rs_ready`` (initialization done)          out       1
configuration   ``cfg_hist_len[9:0]``                       in        10
clock, test     ``core_clk``, ``scan_in[3:0]``,             both      9
                ``scan_out[3:0]``
shared control  ``rst_n`` (synchronous), ``scan_en``        in        2
==============  ==========================================  ========  =====

The lookup, update and shared control groups are the same nets for all eight
partitions (1,107 broadcast nets). The other groups are each partition's own
(71 nets).

Lookup pipeline
---------------

Latency is exactly six core cycles. A lookup launched at edge 0 and sampled
at edge 1 has its prediction on ``pred_*``, from registers, after edge 6.

=====  =========  ==========================================================
edge   where      work before the edge
=====  =========  ==========================================================
1      hub        ``fetch_*`` captured next to the west pins
2      partition  one cycle of top wire to all eight partitions, captured
                  next to the partition pins
3      partition  mask, index fold, bank decode, four-way grant, macro
                  address and enable, tag fold registered
4      partition  macro read, bank mux, two tag compares, way select
5      hub        one cycle of top wire back, captured in the merge stage
6      hub        provider and alternate select, region expansion,
                  ``pred_*`` registers
=====  =========  ==========================================================

Edges 2 and 5 hold no logic. They exist because each crossing of the L costs
a full cycle of wire (see Port budgets).
The testbench prints ``FIGURE lookup_latency_cycles``, which must be 6 in
every run that prints it.

Folds
~~~~~

- Each partition decodes ``cfg_hist_len`` a cycle ahead into registered
  chunk and bit masks (80 flops), so the mask costs one gate level on the
  edge 3 path.
- The index fold is an XOR tree of 57 nine-bit chunks with the PC terms
  inside the tree, six XOR2 levels deep. The tag fold has 64 eight-bit
  chunks. Only the index reaches the macros at edge 3. The tag is registered
  at edge 3 and compared at edge 4, so its tree and the tag-0 substitution
  are off the tightest path.
- Lookup 1 is folded twice, with the footprint shifted in and without it.
  ``lk_fp_valid`` then selects the 9-bit index and the 9-bit tag at the end,
  which keeps the select off the 512-bit history.
- The history pins run along the partition edge in bit order, each lookup
  bit beside the update bit of the same number, so that both folds of a bit
  start from one place. An index tree therefore gathers its inputs from the
  whole history span of the edge. Ordering the pins by bit number modulo 9
  would cut that span to a ninth, and it is the first change to make if
  edge 3 misses.

Banks and conflicts
~~~~~~~~~~~~~~~~~~~

Index bits 1:0 select the bank (one macro) and bits 8:2 its row. Each macro
does one access a cycle. In each bank the grant at edge 3 takes, in this
order:

#. a forced update, decided at the start of the cycle from registered wait
   counters
#. lookup 0
#. lookup 1, when lookup 0 is not in that bank
#. a set-register write-back
#. the bank's queued update read, picked a cycle ahead

A lookup that loses its bank returns no result from that table and sets its
skip bit (bit 4+t of its meta). A forced update skips every lookup in its
bank, lookup 0 included, because the bank has one port. With random indices
lookup 1 loses a given table in a quarter of cycles, and a bank is free of
both lookups in 9/16 of cycles.

Training
--------

Retire and dispatch
~~~~~~~~~~~~~~~~~~~

- The retired history register in the hub takes up to two footprints for
  each group taken on ``retire_valid`` and ``retire_ready``. A group holds
  at most one indirect jump, which is paired with the history before its own
  footprint and enters a four-entry retire queue.
- ``retire_ready`` is low while the queue is full, while the core domain is
  in reset and until every partition has finished initialization.
- Retire chooses each table's operation before the queue, and dispatch
  sends it on ``up_op``. The rule for the allocated table is the interface
  specification's (Training, Dispatch). A provider update goes to the
  provider table whenever the meta says a table hit. A mispredict also
  allocates into the shortest longer table whose skip bit is 0, or into the
  shortest longer table when all of them were skipped.
- Dispatch takes one queue entry a cycle: it searches the region table for
  the target's upper 32 bits, allocates on a miss and checks the credits in
  one cycle, so a region allocation costs no cycle.

Region table
~~~~~~~~~~~~

The region table holds 32 entries of a valid bit and 32 upper target bits
(VA 47:16) in flops. Dispatch compares all 32 entries at once, and on a miss
writes the entry at a round-robin pointer. The merge stage reads it twice at
edge 6, once per lookup, with the provider's or the alternate's 5-bit index.
A replaced region is not searched for in the tables, so entries that point
at it predict the new upper bits until training corrects them.

Credits
~~~~~~~

The hub holds ``UPDQ_DEPTH`` credits for each partition. Dispatch sends only
when every partition that it addresses holds a credit, and it takes one
credit from each of them. A partition returns a credit on ``up_credit`` when
an entry leaves its queue. The round trip is one cycle of wire out, one
cycle through the queue and one cycle of wire back, about four cycles
(est.). Eight credits, the smallest accepted depth, therefore cover one
update a cycle, and the 24 that we build leave room for bank waits. The
first synthesis counted about 10,400 partition cells at a depth of 16,
against the 19,000 planned, so the depth went to the end of its range. No ready signal crosses
the L combinationally.

Partition update path
~~~~~~~~~~~~~~~~~~~~~

- An arriving update is registered next to the pins, folded with the
  partition's own length in the next cycle, and queued with its index, tag,
  region, offset and operation. The queue holds folded entries, not
  histories.
- Each bank has three set registers, each holding a row, the 64-bit word, a
  valid bit and a dirty bit, and the bank keeps three bits of use order.
  That is twelve set registers in a partition. A third register a bank lets
  a three-block loop whose rows share a busy bank stay held (design review,
  row 16).
- The oldest waiting update of each bank is picked a cycle ahead from
  registered state. At edge 3 only the four-way grant among those candidates
  remains, oldest first. One update leaves the queue a cycle, and updates of
  one bank apply in arrival order.
- An update whose row is held in a set register of its bank merges there,
  with no read. Otherwise it reads its set in a free bank cycle once every
  set register of the bank is clean, into an empty one or else the one used
  least recently.
  The operation is applied when the data returns, and the register becomes
  dirty.
- A dirty register writes its word back in a free bank cycle, ahead of any
  read of that bank. Dirty registers of a bank take turns. The register stays valid and clean, so later updates
  to that row still merge.
- Starvation escape. A bank that has had a waiting read or write-back for 32
  consecutive cycles without an access takes the bank in the next cycle,
  ahead of lookups. This is the only case in which lookups yield, and it
  bounds the wait without a fetch stall.
- A lookup that meets an update in flight sees the set before or after it.
  The set registers are not forwarded to lookups.

Training rate
~~~~~~~~~~~~~

The target is one retired jump every two cycles with both lookup ports
valid every cycle (at least 500 updates per 1,000 cycles). The bounds per
bank are stated in the interface specification (Training, Rate). Three set
registers a bank keep loops with up to three hot rows in one bank, whose
rows lookups read every cycle, above the target, because once their rows
are held their updates merge with no read. A fourth hot row in such a bank
always finds its register taken by the row used least recently, so that
loop falls to about 15 updates per 1,000 cycles. This is a known weakness.
The testbench prints ``FIGURE train_updates_per_kcycle`` from
``+test=workload`` and reports the rate for a hot set (``+test=hotset``) and
for the loops (``+test=loop``: two-block, three-block and four-block loops,
and the four-row bound).

Initialization
--------------

After the core reset ends, each partition writes every row of its four
macros to all zeros at once, in 128 cycles, and then sets ``rs_ready``.
During the walk no lookup hits and no skip bit is set. The hub sets
``STATUS.INIT_DONE`` and allows ``retire_ready`` when all eight partitions
are ready. From the release of ``core_rst_n`` this takes two cycles of
synchronizer, one cycle of wire to the partitions, 128 cycles of walk and
one cycle back, about 133 core cycles (est.).

Configuration and registers
---------------------------

The APB4 registers (CTRL, STATUS, ID, the eight HIST_LEN registers and
TBL_DIS) are defined in the interface specification (APB registers, Table
disable). They sit in the ``apb_clk`` domain and complete every transfer
with no wait state. CTRL, the eight lengths and TBL_DIS (bits 89:82) reach
the core domain as one 90-bit snapshot through a request and acknowledge
handshake, with the data held stable. The hub keeps the core copy and
drives each partition's registered ``cfg_hist_len``. The APB side sends the
snapshot when a register has changed and after either reset ends, so the
lengths in use equal what APB reads back whenever ``STATUS.CFG_PENDING`` is
0, but for up to two ``apb_clk`` cycles after a core reset asserts
(interface specification, APB registers).

Resets
------

Each reset is asserted asynchronously and released through a two-flop
reset synchronizer of its own clock. With ``test_mode`` at 1 the pins drive
the resets directly. Every other register resets synchronously, because
ASAP7 has no scan flop with an asynchronous reset. ``retire_ready`` and
``apb_pready`` are gated by their domain's synchronized reset, which asserts
with the pin, so neither port completes a transfer at an edge where its
logic is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - while asserted
     - after release
   * - ``core_rst_n`` alone
     - Every core register is cleared at the first core edge: histories,
       pipeline, retire queue, region table, credits, partitions and the
       core copy of the configuration. ``retire_ready`` is 0 from the
       assertion. Lookups predict nothing. APB registers keep their values.
     - The partitions initialize (about 133 cycles, est.). The APB side sees
       the release through its synchronizer and sends every register again.
       Until that snapshot lands the core uses the reset lengths.
   * - ``apb_rst_n`` alone
     - APB registers return to their reset values and ``apb_pready`` is 0.
       Lookups and training go on with the lengths in use.
     - The reset values are sent to the core, and ``CFG_PENDING`` is 1 until
       they land.
   * - both
     - Both of the above, in any order of assertion.
     - Either order of release. The core initializes and receives the reset
       values.

The minimum length of each reset, alone or overlapping the other, is 4
``apb_clk`` cycles (40 ns, 32 core cycles), with both clocks running.

- Every reset synchronizer clears as its pin asserts and releases two edges
  of its own clock after the pin rises. Each domain's registers therefore
  see at least one edge in reset, and the APB side's view of a core reset,
  which has a clearing synchronizer of its own, drops at once.
- A request or acknowledge in flight when a reset asserts settles within two
  edges of the receiving clock, at most two APB cycles.
- Four APB cycles cover that twice over and keep the length far above the
  minimum pulse width of the clearing flops. The core side alone would need
  three core cycles, so the APB clock sets the length of both resets.
- A clock that is stopped during reset leaves the synchronous registers
  uncleared.

Clock domains and crossings
---------------------------

``core_clk`` and ``apb_clk`` are asynchronous. Every crossing goes through
an ``itp_sync`` instance or is held stable under a synchronized handshake.
Each crossing path is constrained by ``set_max_delay`` of 1.25 ns with
``-ignore_clock_latency`` and has its hold check removed. The bound is the
faster clock's period, so the held data settles at least one core cycle
before the two-flop synchronized request is used.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - signal
     - direction
     - method
   * - configuration request
     - APB to core
     - level, ``itp_sync`` of two ``core_clk`` flops
   * - configuration snapshot (90 bits)
     - APB to core
     - held from request to acknowledge, captured after the synchronized
       request
   * - configuration acknowledge
     - core to APB
     - level, ``itp_sync`` of two ``apb_clk`` flops
   * - ``INIT_DONE``
     - core to APB
     - ``itp_sync``
   * - core domain in reset
     - core to APB
     - ``itp_sync`` that clears as ``core_rst_n`` asserts, starts the
       resend after a core reset
   * - ``core_rst_n``, ``apb_rst_n``
     - pin to domain
     - reset synchronizer, asynchronous assertion

``CFG_PENDING`` is formed in the APB domain from the handshake state. No
other signal crosses between the clocks. Every chain stays in one clock
domain, and no chain ends on a synchronizer's first stage.

Clock gating
------------

Wide registers with a common enable are clocked through ``itp_clock_gate``
(the kit's ICG cell), whose test enable is ``scan_en`` so that shift clocks
every flop.

- Partition: lookup capture (``lk_valid``), update capture, queue entries
  (write enable of each entry), set registers (each register), length
  masks (length change).
- Hub: fetch capture (``fetch_valid``), retired history (retire handshake),
  retire queue entries, dispatch payload, region table entries (allocation),
  core copy of the configuration (snapshot), APB registers (write).

Registers narrower than 8 bits are not gated. Each gate is placed next to
the registers that it drives.

Test
----

The block has full scan with mux-D flops. The reset synchronizers use
asynchronous flops, stay off the chains and are bypassed by ``test_mode``.
The kit's scan flop has only an inverted output, so the scan data inverts
at every flop.

- Each partition has four ``core_clk`` chains of about 900 flops (3,569
  flops a partition in the synthesis of the three-register banks).
- The top builds 16 ``core_clk`` chains. Top chains 2n and 2n+1 each run
  through partition n first, chain 2n through its chains 0 and 1 and chain
  2n+1 through its chains 2 and 3, and end with a hub segment. The
  integration notes (Scan) give each chain's length on the final build.
- The ``apb_clk`` flops of the hub form chain 16 (about 150 flops, est.).
- A lockup latch (open while the clock is low) sits where each chain
  leaves its partition. It takes the clock at the partition's pin, because
  the partition's registers see an insertion delay that the top knows only
  from the view. Chains enter the partitions straight from the scan inputs,
  which need no latch.
- The hub segments are stitched by location after the first global
  placement, and ordered again once the tree is built, one clock leaf after
  another, so that neighbours on a chain share a leaf and need no hold
  padding.
- A project script shifts a pattern through every chain on the final
  netlist.

Floorplan
---------

The top is a rectangle with its northeast quarter notched out for the
micro-op cache, which shares no signals with the block. The west column
holds six rows and the east column the lower three. The hub takes the west
column's third row, at the inside corner of the L, and continues as a band
under the notch across the east column.

::

    +-----------+
    | T7  MX    |
    | T6  R0    |
    | T5  MX    |       notch
    |           +---------------+
    |   hub          band       |
    |           +---------------+
    |           | T4  R0        |
    | T1  MX    | T3  MX        |
    | T0  R0    | T2  R0        |
    +-----------+---------------+
       west          east

Partitions route M1 to M6, so over a partition the top has only M7, which
runs north and south. The top's horizontal wiring lives in the hub, the band
and the channels.

Wiring demand
~~~~~~~~~~~~~

A partition's pins face one channel (or the hub, or the band), and the top
feeds each partition from the hub along its column. The worst cross-section,
over T1, T5 and T6 in the west and over T3 and T4 in the east, carries the
broadcast nets and the own nets of two partitions. All of them must use M7
there.

=======================================================  ======
nets                                                     count
=======================================================  ======
broadcast, B (lookup 555, update 550, shared control 2)   1,107
own nets of one partition, P                                 71
over a partition, B + 2P                                  1,249
turning east through the band, B + 3P                     1,320
south pins, up the channel between the columns              248
=======================================================  ======

Tracks per micrometre, from the kit's technology LEF:

=====  =====  ======  =========  ==============  ==================
layer  dir    pitch   raw        less power      less 25% derate
=====  =====  ======  =========  ==============  ==================
M2     H      0.036   27.8       24.1            18.1
M4     H      0.048   20.8       20.8            15.6
M6     H      0.064   15.6       13.4            10.1
M7     V      0.064   15.6       13.8            10.3
=====  =====  ======  =========  ==============  ==================

- M2 loses one track to the rail of every 0.27 um row.
- M6 loses twelve tracks to each VDD and VSS pair of 0.288 um straps every
  5.4 um.
- M7 loses twenty tracks to each pair of 0.544 um straps every 10.8 um
  (11.9%).
- The derate is the kit's global-route adjustment of 0.25 on every routing
  layer. We size every top wiring region for at most 65% of the tracks that
  remain after it.

Partition width
~~~~~~~~~~~~~~~

The width is set by M7 demand, not by utilization::

    w = (B + 2P) / (0.65 x 10.33 tracks/um) = 1,249 / 6.71 = 186 um

We take w = 189.0 um, which is 35 pitches of the partition's 5.4 um straps
and 3,500 placement sites. M7 over a partition is then at 64% of the
router's capacity. At the 145 um of the Nikau-ITP architecture plan the same
demand fills 83% of that capacity, which leaves little room for the drops
to the pins. The 65% that the architecture plan quotes for 145 um holds only
before the derate.

The count already assumes that the hub sends each PC as its two 9-bit XOR
terms (see the interface specification, Index and tag) in place of 47 bits.
With full PCs the demand would be 1,336 nets and the width 199.8 um.

Partition height
~~~~~~~~~~~~~~~~

The core's height follows from 52% utilization of the synthesized cells and
macros::

    h_core = (A_cells + 4 x 361.15 um2) / (0.52 x 189.0 um),
             rounded up to an even number of 0.27 um rows

- On the final RTL (three set registers a bank) the cells and macros take
  3,598.6 um2 (``check-floorplan-itp_table``, from the synthesized netlist).
- 361.15 um2 is one macro (16.72 by 21.6 um).
- The tap cells come later and add about 50 um2 (est.).

This gives 36.62 um, rounded up to 136 rows, so the core is 36.72 um high
and starts at 51.85%. An even row count keeps the same rail at both core
edges, so the MX copies match the R0 copies at their boundaries.

The outline adds one empty row at its north and south edges, so it is
37.26 um (138 rows) by 189.0 um. An edge rail is centred on the row's edge,
and half its width, the vias onto it and the cells' edge layers reach up to
23 nm past the rows; with the rows stopped one row short, every shape of
the partition lies inside the outline that its abstract (SIZE 189.0 by
37.26) gives to the top (``check-outline-itp_table``). A margin of one whole
row, rather than the 23 nm that the shapes need, keeps the outline a whole
number of rows, so the top places the partitions on its own row grid and
its channels keep whole rows. The macros stand on the south core edge, on
their M4 pin tracks 18 nm above it, where no row fits.

The core grows only in row pairs of 0.54 um, each 1.5% of its height.
Rounded up, the start therefore lands between the target and one pair's
share (0.77 points at 136 rows) below it, and ``scripts/check_floorplan.py``
holds the partition to that interval, 51.24% to 52%. A copy of the layout
one pair short (52.63%) and one two pairs tall (51.10%) both fail it
(``make test-check-floorplan``).

History of the outline
~~~~~~~~~~~~~~~~~~~~~~

At RTL freeze the height came from the first synthesis (2,010 um2 of cells,
3,454.7 um2 with the macros, commit f0e46ec): 132 rows, 35.64 um, 51.3%, and
the rows filled the outline from edge to edge. The third set register of
each bank came after the freeze and raised the start to 53.4% on that
outline, and the edge rows' shapes lay up to 23 nm outside it. Release 1.0
was signed off so, with both items listed open. Release 1.1 takes the
outline above from the final RTL, inside the same die (see Hub and outline).

Channels
~~~~~~~~

No channel is wider than the specification's 12 um. In the west column
facing partitions keep 9.18 um (34 rows) and T5 and T6 meet back to back
with 0.54 um between them; in the east column T2 and T3 keep 7.56 um
(28 rows) and the backs of T3 and T4 keep 2.16 um. The strip between the
columns is 11.88 um (its east edge is rounded down to a multiple of 0.432 um, so that the east partitions' pins lie on the top's tracks).

- A horizontal channel holds two 2 um halos and 19 rows (west) or 13 rows
  (east) for the repeaters of the column's nets and the hold cells of the
  scan links. At release 1.0 the channels held 2% to 8% of their area in
  cells, the T2-T3 channel 4.3% (88 um2), which is 13% of its 13 rows now.
- The channel between the columns carries the 248 south-edge nets north to
  the hub on M3, M5 and M7, which is 44% of its capacity after the derate.
  It runs from the south edge up to the band.
- Between backs the top keeps no rows, since no strap reaches them. In the
  west, each partition's own empty edge row and the top's two rows between
  them leave 1.08 um from core to core. In the east, the corner of T3 and T4
  at the strip is where the strip's nets climb to M7 and turn into the band;
  with 0.54 um there the router was left with 101 violations, all within
  that corner (trial route of this outline), so the gap keeps release 1.0's
  2.16 um.

Band
~~~~

The band is owned by the top and carries the eastward turn of B + 3P nets
on M2, M4 and M6::

    b = 1,320 / (0.65 x (18.1 + 15.6 + 10.1) tracks/um) = 46.4 um

Each pair of straps blocks a few tracks more than the pitch alone because of
the wide-wire spacing in the technology LEF, so we take b = 46.98 um (87
double rows). At the architecture plan's 40 um the band would run at 75% of
the router's capacity (57% before the derate).

Hub and outline
~~~~~~~~~~~~~~~

The die is frozen at 394.2 by 338.04 um with the notch above 169.02 um and
east of 197.04 um (133,256 um2, the die-area goal). The notch is an exact
quarter, so the east column below it is half the die's height. That fixes
the east channel, and the hub takes whatever the west column has left::

    W    = 2e + 2w + s                      = 394.2 um
    H/2  = e_y + 3h + c_e + g_e + b         = 169.02 um
    hub  = H - 2e_y - 5h - 2c_w - g_w       = 189.0 by 131.76 um

with the east and west edge margin e = 2.16 um, the strip s = 11.88 um, the
partition outline h = 37.26 um, the south and north edge margin
e_y = 0.54 um, the band b = 46.98 um, in the east the gap between backs
g_e = 2.16 um and so the T2-T3 channel c_e = 7.56 um, and in the west the
channels c_w = 9.18 um and the gap g_w = 0.54 um. The flow computes c_e
from the die and stops if a channel falls below two halos and 13 rows
(7.51 um) or above 12 um.

The hub's height is counted between the channels that separate it from T1
and T5. Every micrometre added to the band adds two to the west column, and
the hub takes them. The band lies within the hub's height, so the two form
one region.

The partition grew from 35.64 to 37.26 um: four rows (1.08 um) for 52% on
the final RTL and one empty row at each edge (0.54 um). Each column finds
1.62 um a partition, 4.86 um in the east and 8.1 um in the west:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - source
     - release 1.0
     - release 1.1
     - east column
     - west column
   * - south edge margin e_y
     - 2.16 um
     - 0.54 um
     - 1.62 um
     - 1.62 um
   * - north edge margin e_y (west only)
     - 2.16 um
     - 0.54 um
     - 
     - 1.62 um
   * - gap between backs, T5-T6 (west) and T3-T4 (east)
     - 2.16 um
     - 0.54 um west, 2.16 um east
     - 0
     - 1.62 um
   * - facing channels, T0-T1 and T6-T7 (west)
     - 10.8 um
     - 9.18 um
     - 
     - 3.24 um
   * - facing channel T2-T3 (east)
     - 10.8 um
     - 7.56 um
     - 3.24 um
     - 
   * - hub
     - 131.76 um
     - 131.76 um
     - 
     - 0
   * - band (0.58 um over its 46.4 um need)
     - 46.98 um
     - 46.98 um
     - 0
     - 
   * - total found
     -
     -
     - 4.86 um
     - 8.1 um

- The edge margins held no cells at release 1.0: the top's rows stopped two
  rows short of the die's edges. With each partition's own empty edge row,
  the partitions now stand on the top's core edge, two rows inside the die.
- The west gap between backs held no cells either (its rows were cut,
  because no strap reached their rails), so it gives 1.62 um. The east gap
  keeps its 2.16 um (see Channels).
- The facing channels give the rest: six rows each in the west (two halos
  and 19 rows left) and twelve in the east (two halos and 13 rows left).
  They held 2% to 8% of their area in cells at release 1.0 (run release-1).
- The hub and the band keep their boxes exactly: the hub still runs from
  84.24 to 216.0 um and the band from 122.04 to 169.02 um, so the band keeps
  its wiring capacity and the hub its 24,903 um2, which held cells at 17.5%
  of its area at release 1.0.

The top's rows stop two rows (0.54 um) short of the south and north edges
and of the notch, because a rail that lies on the die's edge puts half its
width, and the grid's vias onto it, outside the die. The partitions' own
rows stop one row short of their outline's north and south edges (see
Partition height), so no shape of either level reaches past its outline
(``check-outline-itp_table``, ``check-outline-nikau_itp``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - architecture plan
     - this plan
     - reason
   * - M7 demand over a partition
     - 1,200 + 65 a partition
     - 1,249
     - counted from the port groups
   * - partition width
     - 145 um
     - 189.0 um
     - derate and straps counted, PC terms sent
   * - partition height
     - 55 um
     - 37.26 um
     - 52% at the new width, on the final RTL, and an empty row at each edge
   * - channels
     - at most 12 um
     - 9.18 um west and 7.56 um east facing, 11.88 um strip
     -
   * - band
     - 40 um
     - 46.98 um
     - derate counted
   * - hub
     - 145 by 120 um
     - 189.0 by 131.76 um
     - follows w, h and b
   * - outline
     - 300 by 450 um
     - 394.2 by 338.04 um
     - follows w, h and b

Partition placement and pin edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In its own R0 frame a partition has every signal pin on its north edge,
alternating M3 and M5, in the same order as the top's M7 bus. The narrow
control, result and clock pins sit in the middle of that edge, between the
two halves of the history. The supply pins are the partition's M6 straps
across its whole width. Partitions are placed R0 or MX so that pairs face
each other across a channel.

=============  ===========  ============================================
partition      orientation  pin edge faces
=============  ===========  ============================================
``u_table0``   R0           north, the channel shared with ``u_table1``
``u_table1``   MX           south, the channel shared with ``u_table0``
``u_table2``   R0           north, the channel shared with ``u_table3``
``u_table3``   MX           south, the channel shared with ``u_table2``
``u_table4``   R0           north, the band
``u_table5``   MX           south, the hub
``u_table6``   R0           north, the channel shared with ``u_table7``
``u_table7``   MX           south, the channel shared with ``u_table6``
=============  ===========  ============================================

The top's pins:

- West edge, along the hub: ``fetch_*``, ``pred_*`` and ``core_clk`` on M4
  and M6. ``core_clk`` enters at the middle, so the root of the tree is in
  the hub.
- South edge, within about 40 um of the foot of the channel between the
  columns: ``retire_*``, ``apb_*``, ``apb_clk``, both resets, ``test_mode``,
  ``scan_en``, ``scan_in`` and ``scan_out``, on M5 and M7. Retire has about
  140 um of wire to its hub registers, within its 500 ps (est.).
- Supply: the M9 straps. The north and east edges and the notch carry no
  pins.

Macros inside the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The four macros sit along the south core edge of the R0 frame, away from
  the pins and on the core edge, so that no short rows are left below
  them. The placer puts their M4 pins on the tracks, 18 nm above the edge
  of the 37.26 um outline's core, where no row fits.
- They are mirrored in pairs. Macros 0 and 2 are placed MY and macros 1 and
  3 R0, so each pair's M4 pins face each other across one 8.64 um pin
  channel. The pairs are centred at a quarter and at three quarters of the
  width.
- The fold logic sits between the pin edge and the macros, and the bank mux
  and the tag compares above the macros.
- A soft blockage keeps other logic out of each pin channel, and rows stop
  2 um short of each macro. The channel holds the buffers that drive the
  macro pins and the delay cells that the macros' 50 ps hold needs on
  register-driven inputs (write data and the update's row), up to five a
  pin, about 1,500 cells a partition (est.).

The memory organization, pin use and timing are in the Nikau-ITP memory
plan.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 72 14

   * - level
     - grid
     - pins
   * - partition
     - M1 and M2 rails on every row. M5 straps of 0.12 um and M6 straps of
       0.288 um, a VDD and VSS pair every 5.4 um. The macros' M4 supply
       stripes are joined to the M5 straps.
     - M6
   * - top
     - The hub and band as in a partition. M7 straps of 0.544 um, a pair
       every 10.8 um over the whole die, joined to the partitions' M6 pins,
       and over T0 and T2 a pair every 2.7 um. M8 and M9 straps of 1.6 um,
       a pair every 5.4 um.
     - M9

- The static drop limit of 3% per rail is split, 1% inside a partition from
  its M6 pins and 2% in the top from its feed points to the partitions' pins
  and the hub's rails. The two add up in the chip.
- Each macro counts at 1.5 mW, 6 mW a partition and 48 mW in all. The logic
  counts at the power of the ``+test=workload`` activity.
- Until the chip's bump map exists, the top is fed from staggered 16 um
  pads 50 um apart on each rail (VDD rows from 25 um, VSS rows from 50 um),
  each modelled as five points on the M9 strap of its net under it.
- T0 and T2 stand on the south edge, 12 to 50 um from the first VSS row.
  With the 10.8 um M7 pitch over them, T0's VSS pins dropped 2.07% in the
  first whole top run on this outline (release 1.1), and 2.04% on release
  1.2's lower current (sign-off's ir check on a trial ECO database without
  the extra straps). Each M7 strap over those two partitions is therefore
  copied 2.7, 5.4 and 8.1 um east, with the grid's vias to their M6 pins
  and to M8. Release 1.1 drew the copies in the ECO (with them, T7's VSS
  pins read the worst, 1.64%). Release 1.2 draws them in the grid stage,
  after pdngen, so that placement, the tree and the router work on the
  grid that sign-off judges. At release 1.2 the top then held 5,914 hold
  cells against 3,487 on the same netlist with the ECO's straps. The
  straps took no clock route: they changed the timing-driven placement
  slightly, the tree builder drew a shallower tree on it with longer trunk
  wires, and on global routes those wires delayed the retire queue's and
  dispatch's branch by up to 35 ps more than the rest
  (runs/nikau_itp-holdcause-1.rst). Release 1.3 bounds the tree's wires
  instead (Clock tree, below) and keeps every power shape in the grid
  stage. The ECO variant's hand-off SPEF once failed check-views; built
  again from its commit in an empty folder it passed.
- M8 and M9 carry only power.

Clock tree
----------

- ``core_clk`` enters at the middle of the hub's west edge. A trunk runs to
  the centre of the hub and branches to the eight partition clock pins and
  to the hub's own leaf clusters. The trunk is routed on M6 and M7 with
  double spacing, and the leaves on M4 and M5.
- Inside a partition the macros' clock pins hang on the register tree, so
  the macros see the flops' latency. The partition's insertion delay is
  about 200 to 300 ps (est.).
- The top's branches to the eight partition pins are matched. The hub's
  registers get a latency equal to the branch delay to a partition pin plus
  the partition's insertion delay. That delay is read from the routed
  partition's timing views, written one corner at a time, so that hub and
  partition registers see the clock together.
- The partition's delay is mostly cells and the top's trunk partly wire, so
  the two scale differently between corners. We balance at SS and check
  hold at FF with the project's flat timing across both levels, and we keep
  a hold margin of 10 ps inside the partition.
- ``apb_clk`` enters on the south edge and drives a small tree inside the
  hub only.
- The top's tree builder puts a buffer at least every 100 um. Its trunk
  wires of over 300 um had come out on global routes with a third more
  capacitance and about twice the delay of their estimate, so that the
  branches behind them arrived up to 35 ps later than the rest, and hold
  was padded for that skew. The router routes the leaves on the signal
  layers (half of their length on M2 and M3), which costs each about
  1.5 ps over the estimate.
- At the top the tree is evened out on global routes before the repairs
  there. Hold is repaired at the tree, on global routes, on extracted
  wires and in the ECO, each time only at ends under the 10 ps margin:
  the router would otherwise also pad ends that meet it narrowly, with up
  to 3% of the area. The ECO first takes out each hold cell whose worst
  path keeps 15 ps over the margin without it.

Sign-off margins
----------------

The specification's clock uncertainty (40 ps for setup and 8 ps for hold
at ``core_clk``) covers jitter and the tree's variation. A rebuild that
moves a few cells shifts slack by a few picoseconds, so both levels aim for
a margin on top of the uncertainty in sign-off's own timing:

=========  ==========  =========  ==============================================
level      setup (ps)  hold (ps)  where it is aimed for
=========  ==========  =========  ==============================================
partition  10          5          ECO's routed repair at 15 ps setup, and hold
                                  repair at 10 ps inside and 6 ps at the ports
top        10          5          hold repair at 10 ps, and the ECO trims a cell
                                  only while its path keeps 15 ps of hold
=========  ==========  =========  ==============================================

The partition's hold margin inside it is 10 ps in the flow, because flat
timing across both levels reads hold in a partition 4 to 6 ps worse than
the partition alone. Its port paths keep 6 ps in the flow, which sign-off
reads as about 5.5 ps. Each run record gives the margins reached, and a
level that signs off short of them is listed as open in the README.

Partition port paths
~~~~~~~~~~~~~~~~~~~~

The partition's margins are set at its ports. Each input is timed from the
reference register that the port budgets count from, late at SS and early
at FF, against the capture register's early and late arrival, with no
common path credited between them. On the history inputs that costs 38 ps
of the 210 ps budget at SS, and at FF the capture register comes 20 to
27 ps after the reference, so the port path needs about 40 ps of delay for
hold. The history inputs' capture registers hang on the input clock gates,
whose enables come from ports through the same budget, so the registers
can't be clocked earlier without the enables failing. The flow therefore:

- repairs the port paths' hold after the inside paths, with the short delay
  cells HB1 and HB2 alone, whose delay at SS is a smaller multiple of their
  delay at FF than that of HB3 and HB4;
- sizes up the leaves that drive the input clock gates until the gates'
  clock edge is at most 45 ps at SS, since a gate's setup time grows with
  that slew (68 ps at a 69 ps edge);
- gives the input clock gates the SLVT flavour from the tree stage on, so
  that the hold repair sees their faster edges.

The attempts and their sign-off figures are in
runs/itp_table-margins-1.rst: the partition reaches +9.3 ps of setup and
+5.5 ps of hold there, against +6.3 ps and +4.5 ps at release 1.0.

Until release 1.1 every input's minimum delay was 0 ps, so those 40 ps of
hold delay stood in each copy, about 2,300 delay cells a partition. Release
1.2 takes the minimum delays from what the top delivers (Partition input
budgets below); the delay cells left on port paths are those that hold at
SS still asks for, since one figure serves both corners.

Port budgets
------------

Every partition input is captured next to its pin and every output leaves a
register, so the partition asks for only a small part of the cycle at each
port. The top then sees a partition pin as a register with a small offset,
and each crossing of the L is one full cycle of top wire with no logic.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 12 26

   * - level
     - ports
     - mode
     - max (ps)
     - note
   * - top
     - ``fetch_*`` in
     - func
     - 440
     - specification
   * - top
     - ``pred_*`` out
     - func
     - 560
     - specification
   * - top
     - ``retire_*`` in and out
     - func
     - 680
     - specification
   * - top
     - ``apb_p*`` in and out
     - func
     - 4,500
     - specification, on ``apb_clk``
   * - top
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - shift
     - 2,000
     - a fifth of the period (250 ps in func)
   * - partition
     - ``lk_*``, ``up_*`` (in), ``cfg_*``, ``rst_n``, ``scan_in``
     - both
     - 1,000
     - min by group, 0 to 75 (Partition input budgets)
   * - partition
     - ``rs_*``, ``up_credit``, ``scan_out``
     - both
     - 1,000
     - min 0
   * - partition
     - ``scan_en``
     - both
     - 3,800
     - 600 as the layout setting; no pin register, feeds every flop and
       gate

Budgets count from the mean clock arrival at the registers. A partition
port keeps 1,250 - 1,000 - 40 = 210 ps for its pin buffer, a short wire and
a scan flop's setup or clock-to-output. The top's edge 2 and edge 5 stages
then have 1,000 ps from the clock at a hub register to a partition pin, or
from a partition pin to a hub register with its setup. After the hub's
clock-to-output (about 110 ps) and 5% OCV that leaves about 840 ps for up
to 450 um of repeated M7 and M6 wire (est.).

Partition input budgets
~~~~~~~~~~~~~~~~~~~~~~~

The top drives every partition input from one of its own registers through
the column nets' repeaters, tens to hundreds of micrometres away, so a
partition input never sees data a few picoseconds after its clock.
``scripts/port_arrivals.py`` (``make port-arrivals``) measures what the top
delivers: on the flat routed design (both levels' netlists and parasitics,
the top's SDC, one corner and one mode a session) it takes the earliest
arrival at every input pin of every copy, at SS and FF, in func and shift
mode and in the layout setting where ``scan_en`` is free, less the copy's
reference. The reference is the one that the partition's budgets count
from: the mean clock arrival of the copy's registers, each taken midway
between early and late, macros and clock gates left out
(``at_mean_arrival``). The partition's sign-off launches from the reference
register's early arrival, which lies a few picoseconds before that mean, so
the measurement errs on the safe side. ``scan_en`` is timed at the driver
of its outer net, since the timer can't name that pin, which leaves out the
last wire. The measurement is no sign-off check; it fails on a missing pin
or copy, a copy without a reference, a pin without an arrival and a line
that it can't parse, and ``make test-port-arrivals`` sees it fail on one
bad copy of each.

Each group's least arrival at FF, which binds (SS delivers about twice as
much), on five top builds: release 1.1's (commit 209360b, the basis of the
budgets); trial A, the first top on the new partition views (its routed
database before the ECO, whose clock leaf moves were then dropped); trial
B, with the M7 straps over T0 and T2 drawn by the ECO (dropped, see Power
grid and IR drop); release 1.2's; and release 1.3's, with the bounded tree
and hold repair on missed ends (see Clock tree):

==========================  =====================================  =====  =======  =======  =====  =====  ======
group                       inputs                                 1.1    trial A  trial B  1.2    1.3    budget
==========================  =====================================  =====  =======  =======  =====  =====  ======
lookup history              ``lk_hist``                            87.6   79.0     78.7     88.8   73.1   55
update history              ``up_hist``                            91.0   118.1    102.3    105.2  69.1   60
update bus                  ``up_pc``, ``up_region``,              106.8  126.6    107.5    119.0  91.2   75
                            ``up_offset``
gate enables                ``lk_valid``, ``up_op``                67.5   109.4    69.4     69.2   55.1   35
lookup fields               ``lk_pc0``, ``lk_pc1``,                109.7  97.1     110.2    120.2  104.2  75
                            ``lk_fp_valid``, ``lk_fp``
configuration and reset     ``cfg_hist_len``, ``rst_n``            22.7   51.0     43.7     37.6   33.2   0
``scan_in``                 ``scan_in``                            56.2   50.9     52.7     35.8   50.4   25
``scan_en``                 ``scan_en`` (layout setting)           650.8  494.1    578.7    578.9  515.6  0
==========================  =====================================  =====  =======  =======  =====  =====  ======

All figures in ps. The gate enables feed the input clock gates' enables as
well as their registers. The per-mode table of the release build, with the
pin that sets each minimum and the spread across the eight copies, follows.

.. include:: generated/port_arrivals.rst

The margin is 30 ps, the bound that each level's tree builder is given on
a register's distance from the mean clock arrival (``CLOCK_SKEW``): a
rebuilt tree may move the top's launching register and the partition's
reference by up to that much against each other. Each group's minimum
input delay is its least arrival on release 1.1's build less the margin,
rounded down to 5 ps. Across the four builds the least arrival of a group
fell by up to 20.4 ps (``scan_in``, release 1.1 to 1.2) and rose by up to
41.9 ps (gate enables, release 1.1 to trial A); the four builds up to
release 1.2 delivered at least 10.8 ps more than each budget. At release
1.3 one update-history pin (``u_table5/up_hist[389]``) first read 59.5 ps,
0.5 ps under its budget: the hold cells that release 1.2's top carried at
dispatch had also delayed these paths, and the views' hold arcs, which
the top's repairs meet, ask less than the budgets. The top's ECO now holds
every partition input to its budget with 5 ps in hand on its extracted
wires, estimating each copy's mean register clock from its clock pin and
its view's clock paths (within 2.4 ps of flat timing), and ``make
check-port-budgets`` fails a build that delivers any input under its
budget. Release 1.3 keeps at least 9.1 ps over every budget. The figures stand in
``constraints/itp_table.sdc`` (``::min_input_delay``) and, equal, in the
port table of ``signoff/itp_table.toml``. Three groups keep 0 ps:

- configuration and reset: the top delivered 22.7 ps at release 1.1, less
  than the margin (``cfg_hist_len`` comes from the APB registers, which
  stand beside some copies);
- ``scan_en``: both sign-off modes hold it by case analysis, so no path
  starts there at sign-off, and the top delivers it well after the clock
  (its maximum budget follows); its hold paths in layout take four delay
  cells;
- the outputs, whose minimum delay is the top's to meet as before.

A tighter margin was tried: 25 ps (budgets 5 ps higher) left 495 delay
cells on the port paths against 880, but the repair buffers rose and the
partition's placed cells with them (17,044 against 17,022), and the flow's
setup slack fell from 10.0 to 5.4 ps, so it was dropped.

The budgets are an obligation of the top. The partition's timing views are
written from the routed partition without those delay cells, so their hold
arcs at the inputs are larger by what the cells gave, and the top's
sign-off times every path into a partition pin against them; where the top
falls short, its hold repair pads the path in its channels. A partition
placed nearer its driver than the measured minimum fails the top's hold
check there (design review, row 31). The worst hold path through a
partition pin in flat timing of release 1.2 is in runs/release-3.rst.

Delay cells on the partition's port paths fell from 2,326 to 880 (counted
backward from each delay cell through buffers, inverters and delay cells to
an input port): 430 on ``lk_hist`` and 420 on ``up_hist``, which hold at
SS still asks for (the capture registers behind the input clock gates come
about 38 ps after the reference there, against about 29 at FF), and a few
on the configuration, ``scan_in`` and ``scan_en``.

The partition's ``scan_en`` has no pin register and fans out to every
flop and clock gate. Its change between shift and capture is timed
against the 10 ns shift clock, and its maximum input delay in both sign-off
modes states what the top delivers there: 3.8 ns after the copy's mean
register clock at SS. On the flat routed design of release 1.2 the top
delivered 3,493 to 3,581 ps (the top's own 2 ns budget at its pin, and
1.53 ns of repeaters and wire to ``u_table4``), and 3.8 ns leaves 219 ps,
about 14% of the top's part, for a rebuilt tree at either level. The
layout setting keeps 600 ps against the functional period, a tighter aim
for the partition's own tree. Both sign-off modes hold ``scan_en``, so
``make check-flat-timing`` times it in a session of its own, in shift mode
at SS with the case removed, and fails where any copy receives it later
than the figure in ``constraints/itp_table.sdc`` (integration notes,
Partition scan enable).

Timing budget of edge 3
-----------------------

Edge 3 is the tightest partition stage. The estimate below is at SS in RVT,
from the kit's Liberty at moderate slew and load (XOR2 46 to 71 ps, flop
clock-to-output 95 to 116 ps). The macro's setup rests on its typical-only
view.

==========================================================  ==========
step                                                        ps (est.)
==========================================================  ==========
history register clock-to-output with fan-out buffers       140
length mask                                                 30
index fold, six XOR2 levels                                 360
wire inside the fold, across the history span of the edge   90
lookup 1 footprint select                                   40
bank decode of index bits 1:0 for both lookups              40
four-way grant (forced update, lookups, picked update)      80
row and enable select into the macro                        50
wire and buffers to the macro pins                          70
macro setup, 50 ps with the 10% derate                      55
**sum**                                                     **955**
setup uncertainty                                           40
5% OCV                                                      45
**left of 1,250 ps**                                        **210**
==========================================================  ==========

The architecture plan gives about 1.2 ns for this stage. That figure held a
16-way oldest pick and the footprint select before the fold, both now moved
out of the stage. The fold is most of the path. If placed timing shows the
XOR levels slower than 60 ps, the fold trees are the first cells to go to
LVT or SLVT, within the specification's 32% SLVT limit. The partition's
placed timing at SS must be within 5% of 1.25 ns before routing.

Technology change
-----------------

The memory release withdraws ``fakeram_256x64`` (16.72 by 42.0 um), of
which each table used two. The flow's technology set-up builds run-time
copies of the kit's memory views under ``build/`` without that macro, so no
step of synthesis or layout can bind it. A project script counts its
instances in every netlist and database that ``make`` writes and fails on
any instance, and on a file that it cannot read. Nothing else in the kit
changes.

Sizes
-----

===============  ===================================================
item             planned
===============  ===================================================
partition        about 19,000 cells, 4 macros (13,000 to 16,000 from
                 a first count, est.)
top, own         about 18,000 cells
whole            about 170,000 placed cells, 32 macros
SLVT             at most 32% of cells, counted by a project script
===============  ===================================================

The first synthesis counts the partition's cells. ``UPDQ_DEPTH`` is then set
within 8 to 24 to come nearest the estimate, and any remaining gap corrects
the planned size. No logic is added to reach a size.

ECO 1: per-table disable (release 1.4)
--------------------------------------

Software can take any table out of service through ``TBL_DIS`` (interface
specification, Table disable). The change is made on release 1.3's routed
top, and the partition is not touched.

- Function. The mask is applied where the eight results are registered at
  edge 5, one gate at each of the 16 hit registers, so that the select and
  region expansion behind them keep their cells and wires. Skip bits pass
  unchanged. The operation choice in retire takes the mask before the
  queue. The mask joins the configuration snapshot at bits 89:82, behind
  ``CTRL`` and the lengths, and crosses on the existing handshake.
- Sources (at release 1.4, commit e923751; release 1.5 merges the change
  into the main line). Release 1.3's RTL, tests, scripts and ``signoff/nikau_itp.toml``
  stay as they are, so make still rebuilds the start database. The change
  to the RTL, model, case generator, the twelfth bench run and its cases is
  the patch ``eco/eco1.patch``, which ``make eco1-tree`` applies to a copy
  of the project under ``build/``. The ECO's sign-off configuration
  (``signoff/nikau_itp_eco1.toml``) runs in that copy.
- Cones. The patched copy is synthesized with release 1.3's script. A net of
  the new netlist connects to a net of the routed top that computes the same
  function of registers, ports and partition pins, found by hashing both
  netlists as and-inverter graphs, or by simulation with the equality then
  proved by a solver. What is left is the change: 24 new registers, 190 new
  gates and 106 changed register inputs (the 16 hit registers, the 80
  operation registers of the retire queue, 8 read-data bits, the error and
  the transfer's due bit).
- Stages, each with its database. Import takes the cones in under new
  names, removes the old cones' dead cells, makes the new flops scan flops
  and stitches each after a register of its module on the same clock, on
  that register's leaf, spreading them over leaves. Place puts each new cell
  half way between its connections and the register that it serves and
  legalizes it with every start cell locked. Route routes only the nets
  whose pins changed, with every other signal wire held as a special wire
  but those on M1 and M2 within a quarter micrometre of a new cell. Repair
  judges only the change's endpoints (the changed and new registers, the
  fan-out of new cells and the registers on leaves that took new ones), and
  sizes and buffers only new cells and nets. Finish fills the gaps and
  writes the hand-off.
- Targets. ``cells_moved`` 0, and ``cells_added`` and ``nets_rerouted``
  within half again of what the patch predicts (runs/nikau_itp-eco-1.rst
  derives the predictions). The timing, drop, skew and size targets are
  release 1.3's.

Release 1.5: spare cells and ECO 1 in the RTL
---------------------------------------------

Release 1.5 is the next base layout of both levels. ECO 1 is part of the
RTL, model, case generator and bench (twelve runs), and release 1.4 builds
only from its own commit. Both levels are laid out again with release
1.3's floorplan, grid, tree and flow, and carry spare cells for fixes in
metal alone after masks.

- Contents. Each group holds the level's most used gate functions from its
  synthesis report until it has 24 inputs or more, with two inverters, and
  two spare scan flops. At the partition that is OR2, OA332, two INV,
  OA21, AO332 and AO32 (28 inputs); partition groups add INVx2, OR2x2 and
  OA21x2 in SLVT and INVx4 and BUFx4f, because a fix at the fold, bank
  decode or grant can't be resized later. At the top it is two INV, AO32,
  OA332, OA331 and OA22 (26 inputs).
- Places. Every point of a row lies within 25 um of a group centre
  (23 um planned, for legalization), in the partition's core and in the
  top's hub and band. Partition site groups stand at the update queue, at
  the fold behind the lookup history registers and at the bank mux behind
  the macros. Top site groups stand at the APB registers, the
  configuration crossing, retire's operation choice and the hit registers,
  and hold the reference change (ECO 1's shape) mapped onto the spare
  types: 251 gates, 16 ``apb_clk`` flops and 8 ``core_clk`` flops.
- Ties. Each gate input and flop data input has a tie cell of its own, so
  one input can be cut and rewired. Gates and ties are kept from repair.
- Flops. Spare flops are scan flops on their domain's chain, with D tied.
  At the top the tree builder hangs them. In the partition, whose
  registers all sit behind clock gates, they leave the root while the tree
  is built and join the nearest leaf after it, since as the only free
  sinks they made every register 38 ps later (runs/spares-1.rst).
- Size. 154 spares and 418 ties a partition (1.18% of the 13,020 cells
  of its synthesized netlist), 551 spares and 1,987 ties at the top (3.06%
  of 18,025; the plan's estimate of about 2% counted the reference change
  before mapping and a smaller coverage grid). Spares and ties are not
  counted towards the planned 170,000 cells.
- Records. The release records, for both levels, the hand-off sums with a
  digest of the DEF placement, so that the next ECO can compare its rebuilt
  start with them, and each pipeline edge's worst setup slack at SS with
  the slack around each group.
- Next. A metal-only ECO adds, removes, resizes and moves no instance and
  keeps ``base_layers`` with no cell exception. Its stages will map the
  cone onto named spares at either level, cut the ties of the inputs used
  and route the changed nets in metal alone. It is not part of release 1.5.
