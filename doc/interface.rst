Nikau-ITP interface specification
=================================

Nikau-ITP predicts the targets of indirect jumps for two fetch blocks every
core cycle and trains on retired jumps. Eight tagged tables (``u_table0`` to
``u_table7``, table 0 with the shortest history at the reset lengths) are
copies of the hardened partition ``itp_table``. The top ``nikau_itp`` holds
the histories, the retire queue, dispatch, the region table, the final
select and the APB registers. This note defines what is seen at the ports
and registers, exactly enough to build a reference model and a testbench
from it.

Conventions
-----------

- PCs and targets are virtual address bits 47 to 1, so bit 0 of a 47-bit
  PC is VA bit 1.
- A history is 512 bits. Bit 0 is the newest. A footprint of 4 bits enters
  at the bottom: ``h' = ((h << 4) | fp) mod 2^512``.
- A cycle is one period of ``core_clk``. "Edge n" is the n-th rising edge of
  ``core_clk`` after edge 0, the edge at which fetch launches a lookup. The
  top's input registers sample the lookup at edge 1.
- Every core-domain register resets synchronously. Resets are asserted
  asynchronously and released through synchronizers (see Resets).

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ===================================================
port                dir    description
==================  =====  ===================================================
``core_clk``        in     core clock, 1.25 ns
``apb_clk``         in     APB clock, 10 ns, asynchronous to ``core_clk``
``core_rst_n``      in     core-domain reset, active low
``apb_rst_n``       in     APB-domain reset, active low
``test_mode``       in     1 in scan test, bypasses the reset synchronizers
``scan_en``         in     scan shift enable, also the clock gates' test enable
``scan_in[16:0]``   in     chains 0 to 15 on ``core_clk``, chain 16 on ``apb_clk``
``scan_out[16:0]``  out    chain outputs (stitched in layout)
==================  =====  ===================================================

Lookup and prediction (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  ================================================
port                    dir    description
======================  =====  ================================================
``fetch_valid[1:0]``    in     lookup 0 and lookup 1 valid
``fetch_pc0[46:0]``     in     block PC of lookup 0
``fetch_pc1[46:0]``     in     block PC of lookup 1
``fetch_hist[511:0]``   in     speculative path history before block 0
``fetch_fp_valid``      in     block 0 ends in a taken branch
``fetch_fp[3:0]``       in     footprint of that branch
``pred_valid[1:0]``     out    a table hit for lookup 0 and lookup 1
``pred_target0[46:0]``  out    predicted target of lookup 0
``pred_target1[46:0]``  out    predicted target of lookup 1
``pred_meta0[11:0]``    out    training information for lookup 0
``pred_meta1[11:0]``    out    training information for lookup 1
======================  =====  ================================================

There is no stall. A lookup is taken at every edge at which its
``fetch_valid`` bit is 1.

Retire (south edge)
~~~~~~~~~~~~~~~~~~~

========================  =====  ==============================================
port                      dir    description
========================  =====  ==============================================
``retire_valid``          in     a retire group is offered
``retire_ready``          out    the group is taken at an edge where both are 1
``retire_taken[1:0]``     in     slot 0 and slot 1 hold a taken branch
``retire_fp0[3:0]``       in     footprint of the slot 0 branch
``retire_fp1[3:0]``       in     footprint of the slot 1 branch
``retire_ijmp_valid``     in     the group holds an indirect jump
``retire_ijmp_slot``      in     slot of the indirect jump
``retire_pc[46:0]``       in     block PC of the lookup that predicted the jump
``retire_target[46:0]``   in     resolved target of the jump
``retire_mispredict``     in     the prediction used by fetch was wrong
``retire_meta[11:0]``     in     ``pred_meta`` of that lookup, returned unchanged
========================  =====  ==============================================

``retire_pc`` is the block PC that the lookup folded, not the address of the
jump itself, so that training folds the same index and tag as the lookup.

APB (south edge)
~~~~~~~~~~~~~~~~

APB4 slave on ``apb_clk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``,
``apb_pprot[2:0]`` in; ``apb_prdata[31:0]``, ``apb_pready``,
``apb_pslverr`` out. ``apb_pprot`` is ignored.

Table entry
-----------

A set holds two ways of 32 bits. Way 0 is bits 31:0 of the 64-bit macro
word and way 1 bits 63:32.

======  ======  ===============================================
bits    field   meaning
======  ======  ===============================================
31:23   tag     9-bit tag, 0 marks an empty way
22:21   conf    confidence, 0 (weak) to 3, with hysteresis
20      useful  set by a correct provider update
19:15   region  index into the 32-entry region table
14:0    offset  target bits VA 15:1
======  ======  ===============================================

An empty way (tag 0) never hits. Initialization writes every set to all
zeros.

Lookup
------

Index and tag
~~~~~~~~~~~~~

Each table ``t`` has a history length ``L(t)`` from 0 to 512 bits, set
through APB. For a history ``h`` and a block PC ``pc``:

- ``m = h & (2^L - 1)``, the newest ``L`` bits.
- ``fold9(m)`` is the XOR of ``m[9k+8:9k]`` for k = 0 to 56 (bits above
  511 read as 0). ``fold8(m)`` is the XOR of ``m[8k+7:8k]`` for k = 0 to 63.
- ``pc_index = {pc[3:0], pc[8:4]} ^ pc[17:9]``, so that VA bits 6:5 reach
  the bank select and consecutive fetch blocks of 32 or 64 bytes fall in
  different banks
- ``pc_tag = pc[26:18] ^ pc[35:27] ^ pc[44:36] ^ {7'b0, pc[46:45]} ^ pc[17:9]``
- ``index = fold9(m) ^ pc_index``
- ``raw = {1'b0, fold8(m)} ^ pc_tag``
- ``tag = raw`` when ``raw`` is not 0, else ``tag = 1``.
- ``bank = index[1:0]`` selects one of the four macros and ``row = index[8:2]``
  its word.

The hub forms ``pc_index`` and ``pc_tag`` as it captures a PC, so each
partition receives 18 bits of every PC (``lk_pc0``, ``lk_pc1``, ``up_pc``,
tag term in bits 17:9). Lookup 0 uses ``fetch_hist`` and ``fetch_pc0``. Lookup 1 uses ``fetch_pc1``
and the history ``{fetch_hist[507:0], fetch_fp}`` when ``fetch_fp_valid`` is
1, else ``fetch_hist``. Training uses the paired retired history and
``retire_pc``, folded with the table's length at the time the update reaches
the partition.

Bank rules
~~~~~~~~~~

Each macro has one port and does one access a cycle.

- Bank conflict. When both lookups are valid and fall in the same bank of a
  table, lookup 0 reads and lookup 1 gets no result from that table. Its
  skip bit for that table is set.
- Forced update. When an update has waited 32 cycles for a bank (see
  Partition update path), it takes the bank for one cycle. Every valid
  lookup that falls in that bank in that cycle, lookup 0 included, gets no
  result from that table and has its skip bit set.
- Initialization. During the 128-cycle walk after reset no lookup hits and
  no skip bit is set.

Hit and result
~~~~~~~~~~~~~~

A table hits when a way's tag equals the lookup's tag. If both ways match,
way 0 is used. The table returns the way's confidence, region and offset.

Final select
~~~~~~~~~~~~

Tables rank by number whatever their lengths: the provider is the
highest-numbered table that hits, the alternate the next lower-numbered
table that hits, and a longer table in Dispatch is a higher-numbered one.

- No table hits: ``pred_valid`` is 0 and ``pred_target`` is 0.
- The provider's confidence is 0 and an alternate exists: the target is the
  alternate's.
- Otherwise the target is the provider's.
- ``pred_target = {region_upper[region], offset}``, where ``region_upper`` is
  the region table's 32 bits (VA 47:16).
- ``CTRL.PRED_EN = 0``: ``pred_valid`` is 0 and target and meta are 0.
- An invalid lookup gives ``pred_valid`` 0, target 0 and meta 0.

Meta
~~~~

=======  ==============================================================
bits     meaning
=======  ==============================================================
11:4     skip mask, bit 4+t set when table t returned nothing because of
         a bank conflict or a forced update
3        provider hit (some table hit)
2:0      provider table (0 when no table hit)
=======  ==============================================================

Latency
~~~~~~~

A lookup launched by fetch at edge 0 and sampled by the top at edge 1 has
its prediction on ``pred_*`` from registers after edge 6 (six cycles), in
every case.

=====  =========  ========================================================
edge   where      work before the edge
=====  =========  ========================================================
1      top        ``fetch_*`` captured next to the west pins
2      partition  history, PCs and footprint reach all eight partitions
3      partition  fold, bank decode, update grant, macro address and enable
4      partition  macro read, bank mux, tag compare, way select
5      top        eight results reach the merge stage
6      top        provider and alternate select, region expansion
=====  =========  ========================================================

Training
--------

Retire and the retired history
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group is taken at an edge where ``retire_valid`` and ``retire_ready`` are
both 1. For a taken group, the retired history ``R`` takes the footprint of
slot 0 if ``retire_taken[0]`` is 1, then that of slot 1 if
``retire_taken[1]`` is 1. If ``retire_ijmp_valid`` is 1, the jump is paired
with the history before its own footprint: ``R`` for slot 0, and ``R`` after
the slot 0 footprint (if taken) for slot 1. The jump then enters a
four-entry retire queue. The other fields are ignored when
``retire_ijmp_valid`` is 0.

``retire_ready`` is 0 while the queue is full, while the core domain is in
reset (from the moment ``core_rst_n`` is asserted) and until table
initialization has finished, and 1 otherwise. A group taken at an edge is
registered before use, so the queue counts it from that edge. ``R`` resets
to 0. Once ``retire_valid`` is 1, the group is held unchanged until it is
taken. The queue holds the jump that dispatch is working on, so four jumps
are taken while dispatch waits for credits.

Dispatch
~~~~~~~~

Dispatch takes one queue entry a cycle at most. It searches the region
table for ``retire_target[46:15]``. On a miss it allocates the entry at a
round-robin pointer, for every queue entry while ``CTRL.TRAIN_EN`` is 1,
whether or not a table gets an operation. A region allocation costs no
cycle. Each table gets one operation:

- Provider update. When meta bit 3 is 1, the provider table (meta 2:0) gets
  a provider update.
- Allocation. When ``retire_mispredict`` is 1, one table longer than the
  provider (any table when no table hit) gets an allocation: the shortest
  such table whose skip bit is 0, or, when every longer table was skipped,
  the shortest longer table. Provider 7 allocates nothing.
- Every other table gets no operation.

When ``CTRL.TRAIN_EN`` is 0, entries leave the queue with no operation and
no region allocation. The payload (``up_hist``, ``up_pc``, ``up_region``,
``up_offset``) goes to all eight partitions together, with ``up_op[1:0]``
for each (0 none, 1 provider update, 2 allocation).

The top holds ``UPDQ_DEPTH`` credits for each partition (24). Dispatch sends
only when every partition that it addresses holds a credit, and a credit
returns on ``up_credit`` when an entry leaves that partition's queue.

Region table
~~~~~~~~~~~~

32 entries of a valid bit and 32 bits, in flops, searched associatively.
Reset clears every valid bit and the round-robin pointer. A replaced region
is not searched for in the tables: entries that point at it predict the new
upper bits until training corrects them.

Operations in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both operations first find the way whose tag equals the update's tag.

Provider update, with ``hit`` the matching way (nothing is done when no way
matches):

- Same target (region and offset): ``conf`` increments up to 3 and
  ``useful`` is set.
- Other target, ``conf`` above 0: ``conf`` decrements and ``useful`` is
  cleared.
- Other target, ``conf`` 0: region and offset take the new target and
  ``useful`` is cleared.

Allocation:

- A way already holds the tag: it gets a provider update instead, so the
  set never holds the same tag twice.
- Otherwise the victim is the first empty way, else the first way with
  ``useful`` 0. It is written with the tag, ``conf`` 0, ``useful`` 0 and the
  new target.
- Both ways useful: nothing is allocated and both useful bits are cleared.

Partition update path
~~~~~~~~~~~~~~~~~~~~~

An arriving update is folded with the partition's own length and queued
(``UPDQ_DEPTH`` entries). Each bank has three set registers, each holding
a row, its 64-bit word and a dirty bit.

- Merge. An update whose row is held in a set register of its bank is
  applied there, with no read.
- Read. Otherwise the update reads its set when the bank has no lookup and
  no other access, every set register of the bank is clean, and no read of
  that bank is in flight. The operation is applied when the data returns,
  and the register becomes dirty. The read refills the lowest-numbered
  empty register if there is one, else the register whose row was used
  least recently, where a read or a merge counts as a use.
- Write-back. A dirty register writes its word when its bank is free.
  After that it stays valid and clean, so later updates to that row still
  merge. Dirty registers of a bank write back in turn: the next one after
  the register that wrote last (register 0 follows register 2, and comes
  first after reset) goes first, so none waits behind more than two
  write-backs of the others.
- One update leaves the queue a cycle. The oldest waiting update of each
  bank is picked a cycle ahead, and the oldest of these that can go is
  granted. Updates of one bank apply in arrival order.
- Write-back comes first. A read issues only when every set register of
  its bank is clean.
- Starvation. A bank that has had a waiting read or write-back for 32
  consecutive cycles without access takes the bank in the next cycle, ahead
  of lookups (see Bank rules). It writes back if a register is dirty and
  reads otherwise. Only one forced read is served a cycle, lowest bank
  first, so a bank waits at most 38 cycles.

A lookup that meets an update in flight may see the set before or after
it. A set register's newer contents are not forwarded to lookups.

Rate
~~~~

Training sustains one retired jump every two cycles with both lookup ports
valid every cycle. The rate holds for updates spread over the banks, as
random PCs and paths give. Updates at distinct rows of one bank of one
table and four hot rows in one bank that lookups use every cycle fall below
it, as follows. Bounds for the specification's bench:

- Updates that all merge into held rows: one a cycle for each partition.
- Updates at distinct rows of one bank of one table, under random lookups
  on both ports: each needs a read and a write-back in free cycles of the
  bank, which is free in 9/16 of cycles, so about 9/32 of an update a cycle.
- Up to three hot rows in one bank that lookups use every cycle (the
  three-block loop whose blocks pair as (A,B), (C,A) and (B,C) with all
  three rows in one bank of its provider table): once held, every update
  merges, so one update a cycle for that partition. Each dirty register
  still takes the bank once in 32 cycles to write back.
- Four hot rows in one bank that lookups use every cycle, for example a
  four-block loop (A,B), (C,D) with all four rows in one bank of the
  provider table: the least recently used row is always the next one
  needed, so no update merges. Each needs a forced write-back and a forced
  read, about one update in 66 cycles, and training falls below 500 updates
  per 1,000 cycles. This is the smallest pattern that does.

Initialization
--------------

After the core reset ends, each partition writes all 128 rows of its four
macros to zero at once (128 cycles), then sets ``rs_ready``. The top sets
``STATUS.INIT_DONE`` and allows ``retire_ready`` when all eight are ready.
``retire_ready`` rises between 128 and 140 cycles after ``core_rst_n`` is
released. Lookups taken before then predict nothing, and those taken during
the walk set no skip bit. The walk ends five cycles before ``retire_ready``
rises, and later lookups follow the bank rules.

APB registers
-------------

``apb_paddr[1:0]`` is ignored. Transfers complete with no wait state:
``apb_pready`` is 1 whenever the APB domain is out of reset.
``apb_pslverr`` is 1 for an address not listed, a write to a read-only
register, or a history length above 512 after the byte strobes are applied
(the register then keeps its value). ``apb_pstrb`` selects the bytes
written, and a write with no strobe changes nothing. Write data bits that no
field holds are ignored, and such bits read 0. Read data is 0 on an error
and on a write.

``apb_prdata`` and ``apb_pslverr`` come from registers that load at every
``apb_clk`` edge. At an edge with ``apb_psel`` 1 they take the response to
the address and direction present, and at an edge with ``apb_psel`` 0 they
take 0, so the access phase shows the response.

========  ===========  ====  ============  ====================================
offset    name         type  reset         fields
========  ===========  ====  ============  ====================================
0x000     CTRL         RW    0x0000_0003   bit 0 PRED_EN, bit 1 TRAIN_EN
0x004     STATUS       RO    0             bit 0 INIT_DONE, bit 1 CFG_PENDING
0x008     ID           RO    0x4954_0100   identification
0x040+4t  HIST_LEN_t   RW    see below     bits 9:0 history length of table t
========  ===========  ====  ============  ====================================

Reset lengths of tables 0 to 7: 8, 16, 32, 64, 128, 192, 320, 512.

CTRL and the eight lengths reach the core domain as one snapshot through a
request and acknowledge handshake, with the data held stable. The APB side
starts a transfer when a register has changed, after either reset ends, and
whenever one is due and none is in flight. ``CFG_PENDING`` is 1 while a
snapshot is due or in flight: from a register change, from a core reset
(within two ``apb_clk`` cycles of its assertion) and from an APB reset,
until the snapshot that follows has landed in the core. ``INIT_DONE`` reads
0 from a core reset assertion and rises within three ``apb_clk`` cycles
after ``retire_ready``. The core copy takes the reset values on a core reset
until the next transfer arrives.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock. With ``test_mode`` 1 the pins drive the
resets directly.

- ``core_rst_n`` alone clears every core-domain register: histories, retire
  queue, region table, credits, partitions (which initialize again) and the
  core copy of the configuration. ``retire_ready`` drops as the reset is
  asserted. ``pred_*`` read 0 from the third ``core_clk`` edge after the
  assertion. The APB registers keep their values and are sent again when the
  core reset ends. ``STATUS.INIT_DONE`` reads 0 until initialization has
  ended (see APB registers).
- ``apb_rst_n`` alone returns the APB registers to their reset values.
  ``apb_pready`` is 0 from assertion until the synchronized reset is
  released. Lookups and training go on, and the reset values are sent to
  the core when the reset ends.
- Minimum length: each reset must stay asserted for 4 ``apb_clk`` cycles
  (40 ns, 32 core cycles), which covers both synchronizers and a handshake
  in flight.

No port completes a transfer while the logic behind it is in reset. Either
clock may stop outside a reset; a configuration transfer then finishes once
both clocks run.

Table disable (release 1.4)
---------------------------

Release 1.4 adds one register, made as an ECO on the routed top of release
1.3. Software can take any table out of service with it. Everything else in
this note holds for both releases, and the ports do not change.

========  ===========  ====  ============  ====================================
offset    name         type  reset         fields
========  ===========  ====  ============  ====================================
0x014     TBL_DIS      RW    0             bit t DIS_t, table t disabled
========  ===========  ====  ============  ====================================

``TBL_DIS`` follows the rules of the other APB registers: the strobe of byte
0 selects bits 7:0, bits 31:8 read 0 and are ignored on a write, and a write
never gives an error. ``ID`` keeps its value. Software finds release 1.4 by
reading ``TBL_DIS``: release 1.3 and earlier answer with ``apb_pslverr``.
Every other unlisted address still answers with an error.

The mask travels to the core domain in the configuration snapshot, beside
``CTRL`` and the lengths. A write that changes it starts a transfer,
``CFG_PENDING`` follows the rule in APB registers, and the core copy is 0
(every table enabled) from a core reset until the next transfer arrives.
After either reset ends the register is sent again, as the lengths are.

A disabled table is treated by the top as a table that missed.

- Lookup. Its hit is masked as the eight results are registered at edge 5,
  so it is neither provider nor alternate, and the select follows the rules
  of Final select over the enabled tables alone. Its skip bit in
  ``pred_meta`` is unchanged: a bank conflict or a forced update in a
  disabled table still sets it.
- Provider update. The provider table gets one only when it is enabled.
- Allocation. The rule of Dispatch is applied to the enabled tables longer
  than the provider: the shortest enabled one whose skip bit is 0, else the
  shortest enabled one. When no longer table is enabled, nothing is
  allocated.
- Region allocation and the credits are unchanged. An entry that gets no
  operation still leaves the queue with an operation of 0 for every table.

With all eight tables disabled, nothing predicts and nothing trains, and
``retire_ready`` keeps its rules. The partitions still run their bank rules
on every lookup.

A lookup uses the core copy of the mask in force at edge 5. It folds with
the lengths in force at edge 1 and uses the ``PRED_EN`` in force at edge 6.
A retired jump's operations are chosen with the core copy in force in the
cycle after the group is taken, and a queued jump keeps them. A lookup or a
jump in flight while a new mask arrives may therefore see either mask.

Where requests meet
-------------------

=======================================  =====================================
case                                     outcome
=======================================  =====================================
Two lookups in one bank of a table       lookup 0 reads, lookup 1 skipped
Lookup and forced update in one bank     the update goes, every lookup there
                                         skipped
Lookup and update read or write-back     the lookup goes, the update waits
Two updates to one set                   applied in arrival order
Update to a set held in a set register   merged, no read
Allocation finds its own tag             provider update of that way
Region replaced while entries use it     those entries predict the new upper
                                         bits until trained
Lookup meets an update in flight         old or new contents (order free)
APB write during a transfer              sent in the next transfer
Lookup or jump as a new mask arrives     either mask (release 1.4)
=======================================  =====================================
