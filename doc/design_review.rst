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
corner. The result column is filled in as each run is made. None of these
runs has been made yet.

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
     - ``+test=hotset``, ``+test=loop2`` and ``+test=workload``, each
       printing its rate, and the RTL's wait-bound assertion in every run
     - not run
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
     - not run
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
     - not run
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
     - not run
   * - 5
     - Training folds a different PC. With ``retire_pc`` read as the jump's
       own address, an allocation lands in a set or tag that the block's
       lookup never reads, and the jump never gets a provider.
     - high
     - ``retire_pc`` is the block PC of the lookup that predicted the jump.
     - ``+test=directed``, a jump at a nonzero offset in its block, trained
       and then predicted
     - not run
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
     - not run
   * - 7
     - The all-zero empty entry hits. With no valid bit, tag 0 matches about
       1.6% of cold lookups in some table and predicts region 0, offset 0.
     - low
     - Tag 0 marks an empty way, and a folded tag of 0 is replaced by 1.
     - ``+test=directed``, a lookup whose raw folded tag is 0, right after
       initialization, that must not hit
     - not run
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
     - not run
   * - 9
     - The lengths in use diverge from APB after one reset. A core reset
       clears the core copy while APB keeps its values, and an APB reset
       does the reverse.
     - medium
     - After either reset ends, the APB side sends every configuration
       register again, and ``STATUS.CFG_PENDING`` is 1 until it lands.
     - ``+test=core_reset``, ``+test=apb_reset`` and ``+test=apb``,
       lookups checked against the lengths that APB reads back
     - not run
   * - 10
     - The APB flops have no scan chain. All 16 chains carry ``core_clk``
       partition chains, and a chain may not mix clock domains.
     - low
     - A seventeenth chain for the ``apb_clk`` flops.
     - scan shift simulation through every chain on the final netlist
     - not run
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
     - not run
   * - 12
     - A forced update and lookup 0 were both given one single-port bank in
       the same cycle.
     - high
     - A forced update removes every lookup in its bank, lookup 0 included,
       and each of them sets its skip bit.
     - ``+test=conflict``
     - not run
   * - 13
     - Two hot rows in one bank, which lookups read every cycle, displace
       each other from a single set register. Each refill then waits for a
       forced access, and training falls to about 28 updates per 1,000
       cycles.
     - high
     - Two set registers a bank, and an update merges into either.
     - ``+test=loop4``, at least 500 updates per 1,000 cycles
     - not run

The floorplan sizes were recomputed after the review with the global-route
derate and the power straps counted, which widens the partition to
199.8 um and the band to 49.7 um (implementation plan, Floorplan). This
changes sizes, not structure, and has not been reviewed.
