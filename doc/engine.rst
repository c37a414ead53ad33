Engine microarchitecture
========================

One engine decodes one CTU row at a time. It is built from these modules, one
file each:

==========================  =======================================================
module                      function
==========================  =======================================================
``ctd_engine``              the engine's top: wiring, row control, clock gates
``ctd_bitstream``           input FIFO, row header, bit aligner, forward skip
``ctd_arith_decoder``       range and offset, regular, bypass and terminate bins
``ctd_context_store``       context macro, write buffer, initialization, snapshots
``ctd_context_init``        initialization values and shift indices of every context
``ctd_tree_walker``         coding-tree recursion on an explicit stack
``ctd_split_legality``      allowed splits of the current node
``ctd_context_select``      context index of the next regular bin
``ctd_cu_parser``           coding-unit syntax, MPM list, residual handover
``ctd_neighbor_store``      left and above neighbor entries, line-buffer traffic
``ctd_descriptor``          descriptor packing and its two-entry FIFO
==========================  =======================================================

Bin interface
-------------

The syntax side (walker, context selection and CU parser) asks the arithmetic
decoder for one bin at a time. The request may depend on the value of the bin
that is being decoded in the same cycle, through a final 2:1 select, so that a
regular bin takes two cycles and a bypass or terminate bin one.

=====================  =====  ======================================================
signal                 dir    function
=====================  =====  ======================================================
``bin_req_valid``      in     a bin is requested
``bin_req_kind``       in     1 regular, 2 bypass, 3 terminate
``bin_req_ctx``        in     context index (0 to 63) of a regular bin
``bin_ready``          out    the decoder can take a request at the next edge;
                              registered, so it never depends on the request
``bin_valid``          out    the requested bin is decided in this cycle
``bin_value``          out    the bin, valid with ``bin_valid``
=====================  =====  ======================================================

A request is taken at a rising edge at which ``bin_req_valid`` and
``bin_ready`` are both 1. For a regular bin the context index goes straight to
the macro's address pins and is captured at that edge. The cycle after the edge
(A) reads the state and computes the LPS range for both values of the bin. The
next cycle (B) decides the bin, so ``bin_valid`` is 1 during B, and the next
request, which may use ``bin_value``, is taken at the end of B. A bypass or
terminate bin is decided in the cycle right after it is taken. While no request
is taken, ``bin_valid`` is 0.

The updated state of a regular bin waits in a one-entry write buffer and is
written to the macro at the end of the next bin's cycle A, since the macro has a
single port. A request whose context equals the buffered one takes the state
from the buffer.

Decoder commands
----------------

=========================  =====  =================================================
signal                     dir    function
=========================  =====  =================================================
``hdr_valid``              out    a row header has been read and waits
``hdr_picture`` etc.       out    the header fields (``picture``, ``ctu_row``,
                                  ``row_seq``, ``slice_qp``, ``slice_start``,
                                  ``next_continues``)
``hdr_take``               in     the row control takes the header (one cycle)
``ctx_init``               in     pulse: initialize every context from ``slice_qp``
``ctx_load``               in     pulse: copy the previous engine's snapshot into
                                  the context macro
``ctx_store``              in     pulse: copy the context macro into this engine's
                                  snapshot, after draining the write buffer
``ctx_busy``               out    an initialization, load or store is running
``arith_init``             in     pulse: set the range to 510 and read nine bits
``res_state_range``        out    ivlCurrRange, for the residual request
``res_state_offset``       out    ivlOffset
``res_state_bitpos``       out    position of the next bit to read
``res_resume``             in     pulse: load range and offset, skip the input to
                                  the given bit position
``res_resume_range`` etc.  in     the returned state
``row_finish``             in     pulse: discard the rest of the packet up to and
                                  including the word with ``sub_tlast``
``stream_error``           out    pulse: bits were needed past the packet's end, or
                                  a skip went backwards
=========================  =====  =================================================

``bin_ready`` is 0 while a command runs, while the aligner holds fewer bits than
the next bin may need, and from ``res_state`` hand-over until ``res_resume`` has
completed.
