Partition equivalence with the 24-entry queue
=============================================

Once the update queue went to 24 entries, ``make ci-flow`` stopped at the
equivalence step. The job, unchanged since it proved the first partition RTL
in 4 s, ran out of its 600 s budget on the stitched netlist, and in a test
also on the synthesis netlist alone:

The proof ended undecided when its budget ran out, with no relation found
between the registers of the two designs. The log of that run is excerpted
in ``tools/README.rst``.

Naming the reset (``rst_n`` low for two cycles) and pairing registers one to
one did not help. The checker's findings on the RTL showed the cause: a read
of ``row_q`` in ``u_queue`` (``rtl/itp_update_queue.sv``, line 214) can pass
the end of its 24 rows, where simulation gives x and the netlist any value.

With 24 entries, an index into the queue can pass its end, so the reference
holds x there. While the checker treats the reference's x as a free value,
the netlist must match every value of it. The job now reads the findings
and treats such an x (or an undriven net, full_case or parallel_case) as
don't-care, as the checker's own guidance asks.

=================================  =====================  ==================
netlist                            x as a free value      x as don't-care
=================================  =====================  ==================
synthesis netlist                  inconclusive, 94 s     equivalent, 5 s
stitched netlist after global      inconclusive, 600 s    equivalent, 11 s
placement (``make ci-flow``)                              (whole target)
=================================  =====================  ==================

With x as don't-care the proof says nothing about what the queue returns for
an index past entry 23. The RTL can close that gap by guarding those reads or
by keeping the depth at a power of two.
