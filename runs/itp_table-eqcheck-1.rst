Partition equivalence with the 24-entry queue
=============================================

Once the update queue went to 24 entries, ``make ci-flow`` stopped at the
equivalence step. The job, unchanged since it proved the first partition RTL
in 4 s, ran out of its 600 s budget on the stitched netlist, and in a test
also on the synthesis netlist alone:

::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 392 s; no-proof no relation between the registers was
   found; name the reset, which may be rst_n=0

Naming the reset (``reset: {rst_n: 0}``, two cycles) and pairing registers
one to one did not help. The reference's findings showed the cause:

::

   x u_queue.payload
   warning rtl/itp_update_queue.sv:214: this read of row_q can pass the end of
   [23:0]: simulation gives x there, the netlist any value

With 24 entries, an index into the queue can pass its end, so the reference
holds x there, and under ``golden_x: free`` the netlist must match every
value of that x. The job now reads the findings and sets
``golden_x: dont_care`` when they list an x (or an undriven net, full_case or
parallel_case), as the reference's own guidance asks.

=================================  =====================  ==================
netlist                            golden_x: free         golden_x: dont_care
=================================  =====================  ==================
synthesis netlist                  inconclusive, 94 s     equivalent, 5 s
stitched netlist after global      inconclusive, 600 s    equivalent, 11 s
placement (``make ci-flow``)                              (whole target)
=================================  =====================  ==================

Under ``dont_care`` the proof says nothing about what the queue returns for
an index past entry 23. The RTL can close that gap by guarding those reads or
by keeping the depth at a power of two.
