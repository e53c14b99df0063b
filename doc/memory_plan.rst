Nikau-ITP memory plan
=====================

Each of the eight tables holds 512 sets of two 32-bit ways, 32 kbit. The
table used to sit in two ``fakeram_256x64`` banks, which the memory release
withdraws. It now sits in four ``fakeram7_128x64`` macros behind
``itp_sram``, interleaved on the low index bits. That makes four macros a
partition and 32 in all, with the same read latency.

Organization
------------

- Index bits 1:0 select the bank, which is one macro, and bits 8:2 its row.
  A set is one 64-bit word, with way 0 in bits 31:0 and way 1 in bits 63:32.
- 4 macros x 128 words x 64 bits = 512 sets x 2 ways x 32 bits.
- The macro has no bit mask, so every update is a read of the whole set and
  a later write of the whole set.
- The kit ships no simulation model for ``fakeram7_128x64``. The model
  behind ``itp_sram`` is the project's own, written from the macro's LEF and
  Liberty pins.

=====================  ==================  ==================
                       withdrawn           now
=====================  ==================  ==================
macro                  ``fakeram_256x64``  ``fakeram7_128x64``
size (um)              16.72 x 42.0        16.72 x 21.6
macros per table       2                   4
macros in all          16                  32
macro area per table   1,404 um2           1,445 um2
clock to read data     218 ps              218 ps
initialization walk    256 cycles          128 cycles
=====================  ==================  ==================

Timing
------

The macro reads in the same stage as before. The address and enable are
set up before edge 3 and the data is registered at edge 4, so the bank mux
sits in the read stage and adds no cycle. Lookup latency stays at six
cycles. The macro has a typical view only, so its arcs carry a 10% derate
and every figure below is an estimate.

==========================================================  ==========
edge 4, read stage (SS, RVT)                                ps (est.)
==========================================================  ==========
clock to read data, 218 ps with the 10% derate              240
read data from the pin channels to the bank mux             50
bank mux, 4 to 1 on 64 bits, select registered at edge 3    60
two 9-bit tag compares                                      110
way select and hit                                          60
result register setup                                       40
**sum**                                                     **560**
setup uncertainty and 5% OCV                                70
**left of 1,250 ps**                                        **620**
==========================================================  ==========

- Edge 3 ends at the macro's 50 ps setup (55 ps derated). Its budget, with
  the fold in front of the address, is in the Nikau-ITP implementation plan
  (Timing budget of edge 3).
- The macro needs 50 ps of hold at every corner. Inputs driven from a
  register through little logic (write data, and the update's row and
  enable) get delay cells in the pin channel, up to five a pin (est.).
  Lookup addresses come through the fold and need none.
- The macros' clock pins hang on the partition's register tree, so that
  they see the same latency as the flops.

Pins and placement
------------------

Every signal pin is on the macro's left edge on M4, at a 0.144 um pitch
from read data at the bottom, through write data and address, to
``we_in``, ``ce_in`` and ``clk`` at the top. The supply is on M4 stripes
across the macro, and the macro blocks M1 to M4.

- The four macros sit in a row along the partition's core edge away from
  the pins, flush with that edge.
- They are mirrored in pairs (MY and R0), so that two macros share one
  8.64 um pin channel for their 276 pins. The pairs are centred at a quarter
  and at three quarters of the partition's width.
- The partition's M5 straps cross the macros and join their M4 supply
  stripes.
- Each macro counts at 1.5 mW in the IR analysis, 6 mW a partition and
  48 mW in all.

Bank conflicts and the update path
----------------------------------

Four single-port banks decide who reads in each cycle. The rules are the
Nikau-ITP interface specification's (Lookup, Bank rules), and their effects
under random indices are:

- Lookup 1 falls in lookup 0's bank in a quarter of cycles for each table
  and then gets no result from that table. It is free of conflicts in all
  eight tables in only 10% of cycles, so training must use the skip mask
  table by table and not drop such a jump whole.
- A bank is free of both lookups in 9/16 of cycles. A read-modify-write of
  a new row needs two such cycles, so distinct rows in one bank train at
  about 9/32 of an update a cycle.
- Two set registers a bank hold recently updated rows, and updates to them
  merge with no read. Hot rows of a loop, which lookups read every cycle,
  then train at up to one update a cycle once held.
- A bank whose read or write-back has waited 32 cycles takes the bank for
  one cycle, and every lookup in that bank loses it, lookup 0 included.
- Initialization writes all four macros at once, 128 cycles after each core
  reset.

Withdrawn macro
---------------

The flow's technology set-up copies the kit's memory views under
``build/`` without ``fakeram_256x64``, so synthesis and layout cannot bind
it. A project script counts its instances in every netlist and database and
fails on any, and on a file that it cannot read. The specification's target
is zero instances.
