Nikau-ITP memory plan
=====================

Each table holds 512 sets of two 32-bit ways. It was planned as two
``fakeram_256x64`` banks, which the memory release withdraws. It now sits in
four ``fakeram7_128x64`` macros behind ``itp_sram``, interleaved on index
bits 1:0, so bank ``index[1:0]`` holds row ``index[8:2]``. A word is one set,
with way 0 in bits 31:0 and way 1 in bits 63:32. The macro has no bit mask,
so an update reads the whole word and later writes it whole.

=====================  ===================  ===================
                       withdrawn            now
=====================  ===================  ===================
macro                  ``fakeram_256x64``   ``fakeram7_128x64``
size (um)              16.72 x 42.0         16.72 x 21.6
macros a table         2                    4
macros in all          16                   32
initialization walk    256 cycles           128 cycles
=====================  ===================  ===================

Read stage
----------

Read latency is unchanged. The address and enable are set up before edge 3
and the word is registered at edge 4, so the 4-to-1 bank mux sits in the
read stage and lookups still take six cycles. The figures below come from a
timing query on the partition's ECO database with three set registers
(``build/itp_table/eco/final.odb``, DEF sha256 3251be13), read with its
SPEF at SS in the func mode with propagated clocks. The SDC derates the
macro's arcs by 10% because its view is typical only, so they are
estimates.

=================================================  =======
worst path, macro clock pin to ``rs_offset0[11]``  ps
=================================================  =======
clock to read data (218 ps, derated)               239.8
bank mux (``AO32x1``, ``AO221x1``)                 147.9
two tag compares and hit                           347.9
way select, result gating and wire                 188.9
register setup                                     38.0
slack                                              +217.1
=================================================  =======

The slack also counts 40 ps of uncertainty and a capture clock 39 ps
earlier than the macro's.

The tightest path into a macro is the edge 3 index fold into
``g_bank[0]`` ``addr_in[0]``, at +75.0 ps against the macro's 50 ps setup.

Bank rules
----------

The rules are defined in the Nikau-ITP interface specification (Bank rules,
Partition update path). In short:

- When both lookups are valid and lookup 1 falls in lookup 0's bank of a
  table, lookup 1 gets no result from it, and its skip bit is set.
- An update queues (24 entries) and goes to its bank only when no lookup
  uses it. Updates of one bank apply in arrival order.
- A bank that has waited 32 cycles for a read or write-back takes the next
  cycle ahead of both lookups, which are skipped. One forced read goes a
  cycle, lowest bank first, so no bank waits more than 38 cycles.

Each bank has three set registers, each holding a row, its word and a dirty
bit. An update to a held row merges with no read. Otherwise it reads the
set once every register of the bank is clean and no read is in flight, and
the read refills the lowest empty register, else the least recently used.
Dirty registers write back in turn, each after the one that wrote last.
Three hot rows in one bank then train at one update a cycle, and four fall
to about one in 66 cycles.

Placement
---------

In the partition's R0 frame the four macros sit on the south core edge, away
from the pins, 18 nm above it on their M4 pin tracks (the core starts one
row, 0.27 um, above the outline's south edge). Banks 0 and 2 are placed MY
and banks 1 and 3 R0, at x = 0, 25.36, 146.88 and 172.24 um and
y = 0.288 um, so each pair is flush with the
west or east core edge and its M4 pins face one 8.64 um channel
(``flow/itp_table/floorplan.tcl``).

- A soft blockage keeps logic out of each channel, and rows stop 2 um short
  of every macro.
- The macros' 50 ps hold is met by delay cells on register-driven inputs.
  In release 1.0's routed partition, 114 of the 292 address, data and
  control pins were driven straight from a delay cell; this count was not
  taken again for releases 1.1 and 1.2.
- The M5 straps cross the macros and join their M4 supply stripes.
- The IR analysis counts each macro at 1.5 mW
  (``signoff/itp_table.limits.toml``), 6 mW a partition and 48 mW in all.
  The partition's worst drop was 0.44% of VDD at bank 0, against its 1%
  share (release-3, as at release-2; 0.43% at release-1).

Withdrawn macro
---------------

``flow/tech/setup.py`` (``make tech``) copies the kit's memory views into
``build/tech/memory`` without ``fakeram_256x64``, deletes any stale copy,
and fails if its memory list still names the macro. Synthesis and layout
read only that list. ``scripts/check_withdrawn.py`` (``make
check-withdrawn``) counts the macro's instances in every netlist, DEF,
database and GDS under both levels' build folders, and fails on any
instance and on a file that it cannot read. In run release-3 it read 74
files of both levels' build folders and found no instance.
