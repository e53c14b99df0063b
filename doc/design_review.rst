Nikau-ITP design review
=======================

The plan was reviewed before design work by working concrete cases through
it, with only the specification and the plan at hand. Each row gives the
failing case, its severity, the fix now in the Nikau-ITP implementation plan
or the Nikau-ITP interface specification, and the testbench run or layout
run that covers it. Rows 1 to 10 are the findings of that review. Rows 11
to 13 were found on the plan afterwards, while the interface was written.

Severity is high when the block would lose function or miss a target of the
specification, medium when it would miss a budget, and low for a rare
corner. Bench results are from the twelve runs of tests/run_bench.sh in
both simulators at commit 3687289, layout results from the runs named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 31 20 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 1
     - Updates to one set or one bank. A read-modify-write needs two free
       cycles of its bank, which is free in 9/16 of cycles, so one bank
       gives 220 to 280 updates per 1,000 cycles against 500. In a two-block
       loop the lookups read the update's set every cycle, its read never
       issues, credits run out and dispatch stops for every table.
     - high
     - Set registers hold recently written rows, and updates to them merge
       with no read. A read or write-back that has waited 32 cycles takes
       its bank for one cycle. The bound for distinct rows in one bank is
       stated in the interface specification (Training, Rate).
     - ``+test=hotset``, ``+test=loop`` (two-block loop) and
       ``+test=workload``, each printing its rate, and the RTL's wait-bound
       assertion in every run
     - pass: hotset, loop and workload print 1,000 updates per 1,000 cycles
   * - 2
     - The east column cannot be wired. About 1,400 nets must turn east,
       and over partitions the top has only vertical M7. Two 12 um channels
       and a 6 um strip give about 1,100 tracks on M4 and M6, short of the
       demand before the 25% derate.
     - high
     - A band owned by the top runs under the notch, sized for 65% of its
       M2, M4 and M6 tracks after power and the derate. The hub grows with
       it so that the notch stays a quarter (implementation plan,
       Floorplan).
     - top global route, overflow per channel and band
     - pass: the routed top has no router violation (nikau_itp-route-1)
   * - 3
     - M7 over the west column overflows. About 1,340 nets cross a 130 um
       partition, 80% of its tracks after the power straps and over 100%
       after the derate. A partition sized by 52% utilization alone would
       be narrower still.
     - medium
     - The partition width is set by the M7 demand at 65% of the router's
       capacity, and only the height by 52% utilization (implementation
       plan, Floorplan).
     - top global route, congestion over the west column
     - pass: as row 2
   * - 4
     - Edge 3 misses at SS in RVT. Clock to output, mask, six XOR levels, a
       16-way oldest pick, the row select, the address mux and the macro's
       setup sum to about 1,210 of 1,250 ps before wire, and the footprint
       select of lookup 1 adds about 250 ps.
     - medium
     - Each bank's oldest update is picked a cycle ahead from registered
       state, so only a four-way grant follows the fold. Lookup 1 is folded
       with and without the footprint, and the 9-bit results are selected
       last.
     - partition placed timing at SS, worst paths through edge 3
     - pass: partition sign-off setup +3.9 ps at SS (itp_table-signoff-1)
   * - 5
     - Training folds a different PC. With ``retire_pc`` read as the jump's
       own address, an allocation lands in a set or tag that the block's
       lookup never reads, and the jump never gets a provider.
     - high
     - ``retire_pc`` is the block PC of the lookup that predicted the jump.
     - ``+test=directed``, a jump at a nonzero offset in its block, trained
       and then predicted
     - pass
   * - 6
     - A bank conflict hides a strong provider. Lookup 1 loses table 6, a
       shorter table provides, the jump mispredicts, and training penalizes
       that entry and allocates a duplicate of the hidden one.
     - medium
     - As revised by row 11. The meta carries a skip bit for each table, an
       allocation goes to a skipped table only when every longer table was
       skipped, and an allocation that finds its own tag updates that way,
       so a set never holds a tag twice.
     - ``+test=conflict``, a conflict forced on a trained jump, then a
       check that the set holds no duplicate tag
     - pass
   * - 7
     - The all-zero empty entry hits. With no valid bit, tag 0 matches about
       1.6% of cold lookups in some table and predicts region 0, offset 0.
     - low
     - Tag 0 marks an empty way, and a folded tag of 0 is replaced by 1.
     - ``+test=directed``, a lookup whose raw folded tag is 0, right after
       initialization, that must not hit
     - pass
   * - 8
     - A transfer is accepted at the edge where reset asserts.
       ``retire_ready`` and ``apb_pready`` come from registers that keep 1
       until the next edge, while the logic behind them takes its reset
       values at that edge, so the transfer is lost.
     - medium
     - Both ready outputs are gated by their domain's synchronized reset,
       which asserts with the pin.
     - ``+test=core_reset``, ``+test=apb_reset`` and ``+test=both_reset``,
       each failing on a handshake at an edge in reset
     - pass
   * - 9
     - The lengths in use diverge from APB after one reset. A core reset
       clears the core copy while APB keeps its values, and an APB reset
       does the reverse.
     - medium
     - After either reset ends, the APB side sends every configuration
       register again, and ``STATUS.CFG_PENDING`` is 1 until it lands.
     - ``+test=core_reset``, ``+test=apb_reset`` and ``+test=apb``,
       lookups checked against the lengths that APB reads back
     - pass
   * - 10
     - The APB flops have no scan chain. All 16 chains carry ``core_clk``
       partition chains, and a chain may not mix clock domains.
     - low
     - A seventeenth chain for the ``apb_clk`` flops.
     - scan shift simulation through every chain on the final netlist
     - pass: 17 chains shift on the top's netlist, 4 on the partition's
   * - 11
     - A single bank conflict in any longer table blocked all training of a
       port-1 jump. With four banks and eight tables that is 90% of such
       jumps.
     - high
     - Meta bits 11:4 are a skip mask, one bit a table. The provider is
       always trained. A mispredict allocates into the shortest longer table
       that was read, or into the shortest longer table when all were
       skipped, and the own-tag rule keeps the set free of duplicates.
     - ``+test=directed``, a port-1 jump under a conflict, trained and then
       predicted
     - pass
   * - 12
     - A forced update and lookup 0 were both given one single-port bank in
       the same cycle.
     - high
     - A forced update removes every lookup in its bank, lookup 0 included,
       and each of them sets its skip bit.
     - ``+test=conflict``
     - pass
   * - 13
     - Two hot rows in one bank, which lookups read every cycle, displace
       each other from a single set register. Each refill then waits for a
       forced access, and training falls to about 28 updates per 1,000
       cycles.
     - high
     - Two set registers a bank, and an update merges into either.
     - ``+test=loop``, four-block case, at least 500 updates per 1,000
       cycles
     - pass: 1,000 updates per 1,000 cycles

The floorplan sizes were recomputed after the review with the global-route
derate and the power straps counted, which widens the partition to
199.8 um and the band to 49.7 um (implementation plan, Floorplan). This
changes sizes, not structure, and has not been reviewed.

Review of the changed plan
--------------------------

The changed plan was reviewed in the same way, with only the specification
and the three plan documents at hand. The changes are the PC terms folded in
the hub, the 189 um partition with a 46.44 um band and an outline of about
390 by 394 um, the skip mask with the new allocation rule, forced updates
that remove every lookup in their bank, two set registers a bank, and an
update queue of 24 entries. The figures in the note just above (199.8 um and
49.7 um) are replaced by these.

We worked each case by hand. Timing figures are estimates at SS in RVT from
the kit's Liberty, and track counts come from the kit's technology LEF. The
fix and result columns were filled in as each fix was applied and run.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 29 16 6

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 14
     - Lookup 1 after a block that falls through. With ``fetch_fp_valid`` at
       0 both lookups fold the same history, so their indices differ only by
       the PC terms, and by the same bits in all eight tables. The two
       lookups share a bank in every table or in none. Blocks at VA 0x1000
       and 0x1020 have PC index terms 0x004 and 0x014, both in bank 0, so
       lookup 1 gets no result from any table and sets all eight skip bits.
       This happens for 31 of 32 consecutive aligned 32-byte blocks and for
       a quarter of unrelated pairs, where the memory plan's figures assume
       independent tables. The jump in block 1 is never predicted. Every
       mispredict allocates into table 0, where the own-tag rule sets the
       useful bit of an entry that is never read.
     - high
     - Fixed. The hub rotates the low PC bits of the index term so that VA
       bits 6:5 reach the bank select. ``fetch_fp_valid`` at 0 means that
       block 1 follows block 0, so the two PCs differ there and the lookups
       use different banks in every table, except at one 1 KiB crossing in
       128. Unrelated pairs always come with ``fetch_fp_valid`` at 1 and a
       different history. No gate is added at edge 3.
     - ``+test=conflict`` with ``fetch_fp_valid`` 0 and blocks at VA 0x1000
       and 0x1020, the block 1 jump trained and then predicted
     - pass: directed run, pair at VA 0x1000 and 0x1020
   * - 15
     - ``retire_ready`` and ``pred_*`` miss their output budgets. Their
       registers get the hub's latency, which equals a partition's
       insertion (200 to 300 ps) plus the branch to the farthest partition
       pin (about 320 um to ``u_table2``, three or more stages of about
       50 ps for BUFx8 at SS) and the root (about 50 ps), 400 to 550 ps in
       all. ``retire_ready`` must reach its pin by 1,250 - 680 - 40 = 530 ps
       and arrives at 1.05 x 400 + 110 + 50 (140 um) = 580 ps, 50 to 210 ps
       late over the range. ``pred_*`` must arrive by 650 ps and fail above
       about 485 ps of latency (1.05 x 550 + 110 + 30 = 718 ps).
     - high
     - No change. The top's port budgets count from the mean clock arrival
       at the port registers (the SDC references each port delay to that
       arrival once the tree is built), so the insertion delay is not
       charged to these paths. Only the skew of a port register against
       that mean is, and sign-off bounds it to 30 ps.
     - top timing at SS after routing, output paths of ``pred_*`` and
       ``retire_ready``
     - pass: top sign-off setup +140.2 ps at SS (release-1)
   * - 16
     - A three-block loop of correctly predicted jumps whose three rows in
       their provider table fall in one bank. The blocks pair as (A,B),
       (C,A), (B,C), so port 0 reads that bank in every cycle, and the
       table is trained from the port 0 lookups in the order A, C, B. Three
       rows cycle through two set registers and never merge. Each update
       waits for a forced write-back and a forced read (about 66 cycles),
       the table's queue fills and dispatch stops for every table. Training
       falls to about 15 updates per 1,000 cycles against 500. One loop in
       16 has its three rows in one bank of a given table. The planned
       two-block and four-block loops pair the same blocks every time and
       never train more than two rows of one bank.
     - high
     - Fixed with three set registers a bank, refilled with the one used
       least recently, instead of the proposed eight registers shared by
       the four banks. Each bank keeps its own registers and write-back
       order, so no bank waits for another bank's write-back to free a
       register, and the merge check grows from two compares to three. The
       cost is about 300 more flops a partition. The bound moves to four hot rows
       in one busy bank (row 22), where the shared proposal would have held
       eight.
     - ``+test=loop``, three-block case with the three rows in one bank
       of table 4, at least 500 updates per 1,000 cycles
     - pass: 1,000 updates per 1,000 cycles at commit d617875 in both
       simulators. The same case on the two-register RTL (02484bd) fails
       with 15.
   * - 17
     - The lookup and update pin registers are clock-gated by ``lk_valid``
       and by the update's operation, which reach the pins at the same edge
       as the data. The enable then has only the port's 210 ps, which was
       sized for a flop's setup. A clock gate needs about 60 ps of setup at
       SS and sees the clock 60 to 95 ps ahead of its flops (ICGx4 clock to
       gated clock). After a 40 ps pin buffer at most 50 ps remain for a
       net from the middle of the edge to gates spread over 189 um, with
       nothing left for OCV.
     - medium
     - Closed without the RTL change. The partition's ECO feeds the OR
       gates that make the enables from the port buffers themselves, ahead
       of the repeaters that repair had put between them.
     - partition timing at SS after placement, paths from ``lk_valid`` and
       ``up_op`` to the gate enables
     - pass: partition sign-off setup +6.3 ps at SS (release-1), after
       -0.9 ps in itp_table-signoff-2
   * - 18
     - The edge 2 budget covers up to 450 um of wire. Lookups are captured
       next to the west pins, and the farthest lookup pin is at the east end
       of ``u_table2``'s pin edge, about 390 um east and 108 um south of the
       band's west end, so about 500 um. The budget also leaves out 5% OCV
       on the 350 to 500 ps of clock that each end does not share, 35 to
       50 ps. That leaves about 795 ps for 500 um, 1.6 ps/um against the
       1.87 ps/um that the plan allows.
     - medium
     - Closed without moving the capture registers. The constraints derate
       every cell and wire by 5% early and late, which covers OCV on the
       clock that the two ends do not share, and the routed top meets the
       edge 2 paths with the capture registers next to the west pins. The
       port budgets count from the mean arrival (row 15), so they carry no
       OCV term of their own.
     - top timing at SS after routing, edge 2 paths to ``u_table2`` and
       ``u_table7``
     - pass: top sign-off setup at SS with 5% derates (release-1,
       +140.2 ps, the worst path elsewhere); the capture move stays unbuilt
   * - 19
     - The tag's PC term uses only PC bits 46:18, so two blocks in one
       512 KiB window with equal index terms also have equal tag terms.
       Blocks at VA 0x402000 and 0x402402 both give index term 0x008 and
       tag term 0x008. Under any history that folds alike (in table 0, the
       same last two footprints) they share one entry in every table, and
       no longer table separates them. The tag catches none of the 1 in 512
       in-window pairs whose index terms collide.
     - low
     - Fixed as proposed. PC bits 17:9 enter the tag term in the hub.
     - ``+test=directed``, jumps at VA 0x402000, 0x402420 and 0x402402
       with different targets under one history, each predicted after
       training. With the rotated index term of row 14, VA 0x402402 gives
       0x029, so VA 0x402420 (0x008) is the block that meets VA 0x402000
       in one set.
     - pass in both simulators at commit 7ae1ee2. A copy of the RTL whose
       tag term leaves out PC bits 17:9 fails this run, where VA 0x402000
       predicts the target of VA 0x402420.
   * - 20
     - The strap losses assume minimum spacing, but the technology LEF sets
       0.072 um next to a wire wider than 0.032 um. A 0.544 um M7 strap then
       blocks 11 tracks and a 0.288 um M6 strap 7, which is 22 and 14 a pair
       instead of 20 and 12. M7 over a 189 um partition is at 64.9%, which
       still fits. The band needs 46.71 um and runs at 65.4% at 46.44 um.
       The height formula with 2,700 um2 of cells gives 156.2 rows, which
       rounds up to 158 rows (42.66 um), not 42.12 um.
     - low
     - Fixed as proposed. The band is 46.98 um (87 double rows) in the
       top's floorplan script. The outline frozen at RTL freeze is an L in a
       394.2 by 338.04 um box, and the partition kept its 35.64 um height
       with the three-register banks until release 1.1 (row 28).
     - top global route, use per layer in the band and over the west
       column
     - pass: the routed top has no router violation and the rule deck
       finds no marker (release-1)
   * - 21
     - The queue is 24 entries deep, but the plan's names table and credit
       text and the interface specification (Training, Dispatch) still give
       16, and the flop count (2,700) and chain length (680) rest on 16. A
       reference model written from the interface holds eight fewer
       credits, so with a bank held it expects ``retire_ready`` to fall
       eight updates early.
     - low
     - Fixed. The interface specification and the plan give 24, and the
       plan counts about 3,000 flops a partition and chains of about 750.
     - ``+test=hotset``, ``retire_ready`` compared with the reference model
       while one bank is held
     - pass: hotset run
   * - 22
     - Four hot rows in one bank that lookups read every cycle, for example
       a four-block loop paired (A,B), (C,D) with all four rows in one bank
       of the provider table (one loop in 64 for a given table). Three set
       registers hold three of the rows, and the row needed next is always
       the one evicted least recently used. Each update waits for a forced
       write-back and a forced read.
     - medium
     - Stated as the bound in the interface specification (Partition update
       path, Rate): about one update in 66 cycles. Listed as a weakness in
       the README.
     - ``+test=loop``, four-row case, which must print a rate between 12
       and 499 (the floor from two forced accesses of at most 39 cycles)
     - pass: ``FIGURE train_bound_updates_per_kcycle 15`` at commit
       f08d910
   * - 23
     - About 6,700 of the top's placed cells were hold cells, more than half
       on scan links between hub flops. The hub's flops were stitched by
       location before the tree existed, so 4,438 of the 6,175 hub links
       joined flops on different leaves, with about 15 ps of skew, 60% of
       it from OCV on 80 to 95 ps of unshared tree. The partition links
       were not the cause (216 ps of hold slack through the views).
     - medium
     - Fixed. The clock tree stage orders each chain again by leaf, and a
       ``DLLx1`` lockup latch sits where each chain leaves a partition. The
       ECO repairs hold after it moves clock leaves.
     - count by class with ``make hold-cells-nikau_itp`` and the shift-mode
       hold check
     - pass: 3,281 hold cells against 6,701 on the same placed database
       with the old scripts (runs/nikau_itp-holdcells-1.rst). The released
       top (release-1), built on the partition's views on routed
       parasitics, has 3,615, of which 965 on scan links
   * - 24
     - Sign-off slack was +2.0 ps setup in the partition and +2.5 ps hold at
       the top at FF, so a rebuild that moves a few cells could fail.
     - medium
     - The plan states a margin of 10 ps setup and 5 ps hold at both
       levels (Sign-off margins). The partition's ECO repairs with a 12 ps
       setup target, and the enable cones of its input clock gates take
       SLVT cells. The margins reached are in the run records and the
       README.
     - whole sign-off of each level
     - open at release 1.0: the partition reached +6.3 ps setup and +4.5 ps
       hold, the top met both with +140.2 ps and +12.5 ps (release-1); at
       release 1.1 see row 30
   * - 25
     - Partition survivor 29 of the mutant run: ``lookup_skip_q`` without
       its reset.
     - low
     - Judged equivalent. Without the reset the register loads
       ``!init_q && ...``, and ``init_q`` is set at the first edge of reset,
       so the register is 0 from the second edge. Its only reader,
       ``rs_skip``, has its own reset, and the minimum reset is 32 cycles,
       so no port can differ.
     - argument, no case
     - equivalent
   * - 26
     - Survivors 14 (partition) and 23 (top) of the mutant run change the
       queue's age order between two banks' heads when the younger head
       sits in a lower slot. No case placed the older and younger heads in
       that order.
     - low
     - A directed case in ``+test=queue`` fills the queue's low entries
       from a third bank, so a younger read takes a lower entry than an
       older one, and checks that the older bank sees exactly one forced
       access.
     - ``+test=queue``, run at the top and through ``dut.u_table0``
     - pass on the RTL; copies with either mutation fail the run
   * - 27
     - Top control survivor 103 of the mutant run: ``valid_q[2]`` stuck at
       1 in the refill victim's check of an empty register 2.
     - low
     - Proved equivalent on the RTL. A checker bound into ``itp_bank``
       computes the mutant's victim beside the bank's own; the bank job
       proves the two agree in every reachable state when a merge is
       granted only with a match, and the table job proves that
       ``itp_table`` grants merges only so.
     - ``make check-victim-proof``, with failure cases in
       ``make test-prove-victim`` (runs/victim-proof-1.rst)
     - equivalent, proved
   * - 28
     - The partition's starting utilization was 53.4% on the outline frozen
       at RTL freeze, against the specification's 52%: the third set
       register of each bank came after the freeze. The floorplan check
       allowed one row pair either side, so 52.7% would have passed,
       although the plan derives the tolerance as one-sided.
     - medium
     - The core is 136 rows (36.72 um), from the plan's formula on the
       final RTL (3,599 um2 of cells and macros): 51.85%. The top finds the
       1.62 um a partition in its edge margins, the west gap between backs
       and the facing channels, so the hub and the band keep their boxes in
       the frozen die (implementation plan, Hub and outline). The check
       holds the start between 52% and one pair's share below it.
     - ``check-floorplan-itp_table``; ``make test-check-floorplan`` (a
       copy one pair short at 52.63% and one two pairs tall at 51.10% fail)
     - closed: 51.85% (itp_table-signoff-5, release-2)
   * - 29
     - The partition's rows ran from edge to edge of its outline, so its
       edge rails, their vias and the cells' edge layers reached up to
       23 nm past it: its GDS did not lie inside the boundary that its LEF
       gives to the chip.
     - medium
     - The rows stop one row short of the outline's north and south edges
       (outline 37.26 um, SIZE 189 BY 37.26 in the LEF). A whole row keeps
       the outline on the top's row grid and the MX and R0 copies equal at
       their boundaries.
     - ``check-outline-itp_table`` on the hand-off GDS
     - closed: every shape inside the outline (itp_table-signoff-5,
       release-2)
   * - 30
     - The partition signed off at +6.3 ps setup and +4.5 ps hold against
       the plan's 10 ps and 5 ps, on history inputs whose hold cells at FF
       cost about three times as much at SS.
     - medium
     - The port paths' hold is repaired after the inside paths, with HB1
       and HB2 alone; the leaves of the input clock gates are sized for
       edges of 45 ps or less; the input clock gates are SLVT from the tree
       stage on; port hold target 6 ps, ECO setup target 15 ps. Splitting
       the gates' copies and a tighter tree slew were tried and dropped
       (runs/itp_table-margins-1.rst).
     - whole sign-off of the partition
     - closed at release 1.2: setup +14.8 ps and hold +11.0 ps, once the
       minimum input delays came from what the top delivers (row 31,
       itp_table-signoff-6, release-3); at release 1.1 setup was +9.3 ps,
       0.7 ps short (itp_table-signoff-5)
   * - 31
     - Every partition input had a minimum input delay of 0 ps, which the top
       never delivers, so each copy carried about 2,300 delay cells on its
       port paths. With the budgets raised to what the top delivers, a
       partition placed nearer its driver than the measured minimum, or a
       driver clocked earlier, would miss hold at the partition's input
       registers while the partition's own sign-off passes.
     - medium
     - Each interface group's minimum input delay is its least arrival at
       FF on release 1.1's flat routed design less 30 ps, the margin that
       the plan derives (implementation plan, Partition input budgets). The
       partition's timing views carry the resulting hold arcs, and the
       top's sign-off times every path into a partition pin against them;
       the top's hold repair pads any that falls short.
     - top sign-off hold against the views' arcs; ``check-flat-timing``
       (worst hold path through a partition pin); ``make port-arrivals``
     - closed: the top's hold meets every arc (+12.2 ps,
       nikau_itp-signoff-7 and release-3); worst flat hold through a
       partition pin +43.8 ps at FF; the top delivers at least 10.8 ps
       over each budget (runs/budgets-1.rst); at release 1.3 the ECO holds
       every input to its budget and ``check-port-budgets`` judges it,
       least margin 9.1 ps (nikau_itp-signoff-9, release-4)
   * - 32
     - A change of the grid moved the timing-driven placement by half a
       micron on average, and the tree builder drew a shallower tree on it
       with trunk wires of over 300 um. On global routes those wires came
       out about twice as slow as their estimate, the retire queue's and
       dispatch's branch arrived up to 35 ps after the rest, and the hold
       repair, which also pads ends that meet the margin narrowly, took the
       top from 3,487 to 5,914 hold cells (release 1.2).
     - medium
     - The top's tree has a buffer at least every 100 um, is evened out on
       global routes before repair, and every hold repair pads only ends
       under the margin; the ECO takes out hold cells that its paths no
       longer need (implementation plan, Clock tree).
     - hold cells by stage and group (``make
       hold-cells-stages-nikau_itp``), top sign-off hold
       (runs/nikau_itp-holdcause-1.rst)
     - closed: 1,823 hold cells at the top against 5,914 (1,667 after the
       tree, 1,984 after global routes, 2,007 routed), six of them delay
       cells into partition inputs, and 171,389 placed cells in all; top
       hold +8.9 ps (nikau_itp-signoff-9, release-4)
   * - 33
     - The partition's ``scan_en`` budget was 600 ps while the top delivered
       it 1.18 ns after the reference at SS in function and 3.58 ns in
       shift. Both sign-off modes hold ``scan_en`` by case analysis, so the
       hand-off stated an obligation that the design did not meet and that
       no check read, and a top delivering it later than any budget would
       pass.
     - low
     - The budget states what the top delivers where the change is timed:
       3.8 ns against the 10 ns shift clock, in both sign-off modes and the
       port table. ``check-flat-timing`` times ``scan_en`` free in shift
       mode at SS from its driver through every copy and fails a copy that
       receives it later (integration notes, Partition scan enable).
     - ``check-flat-timing``; ``make test-flat-timing-scan-en`` (the 600 ps
       budget and a missing one fail)
     - closed: the top delivers 3,333 to 3,482 ps against 3.8 ns, worst
       setup from ``scan_en`` +5,946 ps (nikau_itp-signoff-9, release-4); the test
       fails on the 600 ps budget and on a copy of the SDC without one

Review of ECO 1: per-table disable
----------------------------------

The implementation plan's section on ECO 1 (release 1.4) was reviewed with
the requirements, the plan, the interface specification and the top's RTL,
bench and case generator. Four faults were found, and the plan carries each
fix. The last two columns name the run or test that covers each row and its
result in run nikau_itp-eco1-signoff-1 (runs/nikau_itp-eco-1.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 29 16 6

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - E1
     - The mask applied at the final select (edge 6) changes the next-state
       cones of all 120 ``pred_*`` registers, so the ECO would copy the
       whole select and region expansion unsized into the stage that was
       worst at trial route, and reroute thousands of nets beside 8.9 ps of
       hold and the 9.1 ps partition-input margin.
     - high
     - The mask is applied where the eight results are registered at edge
       5, one gate at each hit register's input; the select behind it is
       unchanged.
     - the ECO's frozen figures and sign-off slack
     - closed: the cone search finds 16 changed hit registers and no
       ``pred_*`` register; 24 new registers and 190 new gates in all
   * - E2
     - Forcing a disabled table's skip bit to 0 fails the locked bench:
       with table 3 disabled, a lookup pair in one bank of table 3 shows no
       skip, and the testbench reports that a bank conflict was not flagged.
       It also contradicts the Meta section.
     - medium
     - Skip bits pass through unchanged; allocation alone excludes disabled
       tables.
     - ``+test=disable``, bank conflicts in disabled tables with exact meta
     - closed: the twelve runs pass on the patched RTL and on both netlists
   * - E3
     - Masking in dispatch either drops an allocation (table 4 disabled,
       provider 3, nothing skipped: no table gets it where table 5 should)
       or puts the allocation pick in front of the credit check, a path that
       was -104 ps at placement.
     - medium
     - The mask is applied in retire's choice (enabled and not skipped
       first, else the shortest enabled longer table); a provider update
       goes only to an enabled table; a queued jump keeps its operations.
     - ``+test=disable``: allocation past a disabled table, none when no
       longer table is enabled, no update to a disabled provider, a queued
       jump across a mask change
     - closed: pass; the run fails on release 1.3's RTL at its first
       ``TBL_DIS`` read
   * - E4
     - The plan put the ECO's RTL in ``rtl/`` and ``[frozen]`` in the top's
       own configuration, against the requirements, and planned a full-flow
       comparison build, which they rule out.
     - medium
     - Release 1.3 stays as it is; ``eco/`` holds the patch and the
       scripts; the ECO has its own configuration with the same limits
       (``nikau_itp-eco1``), ``[frozen]`` and its own goals; no comparison
       build.
     - the release run from a clean clone, which builds the start database
       too (runs/release-5.rst)
     - see runs/release-5.rst

Review of release 1.5: spare cells and ECO 1 in the RTL
-------------------------------------------------------

The implementation plan's section on release 1.5 was reviewed with the
requirements and the plan. Folding ECO 1 into the RTL showed no fault in
the cases tried. Four faults were found in the spare cells, and the plan
carries each fix. The last column gives the result at release 1.5
(runs/spares-1.rst, runs/release-6.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 29 16 6

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - S1
     - The first fix after masks, run through ECO 1's stages, synthesizes
       new cells, deletes dead ones and legalizes, which changes base
       layers; a ``[frozen]`` table written like ECO 1's passes with cell
       exceptions, and the release needs a full mask set. No stage picks
       spares, and the stages open only the top while most spares sit in
       the partition.
     - high
     - A metal-only ECO adds, removes, resizes and moves no instance and
       keeps ``base_layers`` with no cell exception; spares are named by a
       pattern, each input with a tie connection of its own, at both
       levels.
     - the query of every spare and its ties (``check-spares``, listing in
       ``runs/spares/``); the next ECO's frozen check
     - query and check pass at both levels; the metal-only stages are not
       built yet
   * - S2
     - The next ECO starts from make's rebuild of release 1.5. If the
       router or the kit changed meanwhile, the rebuild differs from the
       masks, the frozen check compares against that same rebuild and
       passes, and the new metal masks fit no wafer.
     - high
     - Release 1.5 records hand-off sums of both levels, GDS, netlist and a
       digest of the DEF placement (``LEVEL_placement.txt``), which the next
       ECO's first stage compares with its rebuilt start.
     - the sums in doc/release.rst and runs/release-6.rst
     - recorded
   * - S3
     - The partition's fold, bank decode and grant end near zero slack at
       SS; a fix there with a spare 25 um away adds a small gate and up to
       50 um of wire that a metal-only ECO can't resize, and fails setup
       in all eight tables.
     - medium
     - Partition groups carry SLVT and larger-drive gates; the release
       records each edge's worst setup slack at SS and the slack around
       each spare group.
     - ``edge-slack-itp_table``, ``edge-slack-nikau_itp``
     - recorded: partition edges 24.1 to 232.7 ps, groups 24.1 to 82.0 ps
   * - S4
     - A 1% budget at the top goes to the 25 um coverage grid, and a change
       of ECO 1's size (24 flops at two places, about 200 gates) would
       still need new base layers.
     - medium
     - Coverage groups plus site groups at the APB registers, the
       configuration crossing, retire's operation choice and the hit
       registers, sized from ECO 1's shape mapped onto the spare types.
     - ``check-spare-reference``
     - pass: 251 gates and 24 flops needed, none short within 50 um; the
       top's spares are 3.06% of its logic, over the plan's 2%
