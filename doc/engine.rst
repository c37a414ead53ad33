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
``bin_req_kind``       in     1 regular, 2 bypass, 3 terminate (0 is not used)
``bin_req_ctx``        in     context index (0 to 47) of a regular bin
``bin_ready``          out    the decoder can take a request at the next edge;
                              made from registers, so it never depends on the
                              request
``bin_valid``          out    the requested bin is decided in this cycle
``bin_value``          out    the bin, valid with ``bin_valid`` and driven from
                              a register
``bin_done``           out    one-cycle pulse in the cycle after each decision
                              cycle, for the bin counter
=====================  =====  ======================================================

A request is taken at a rising edge at which ``bin_req_valid`` and
``bin_ready`` are both 1. For a regular bin the context index goes straight to
the macro's address pins and is captured at that edge. The cycle after the edge
(A) reads the state, computes the LPS range and compares the offset with the MPS
range, so the bin is known at the end of A. In the next cycle (B) ``bin_value``
comes from a register and ``bin_valid`` is 1, and the next request, which may
use ``bin_value``, is taken at the end of B. A bypass or terminate bin is
decided in the cycle right after it is taken, and its value also comes from a
register. While no request is taken, ``bin_valid`` is 0.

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
``ctx_init_qp``            in     the slice QP for ``ctx_init`` (``hdr_slice_qp``)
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
``stream_error``           out    pulse: bits were needed past the packet's end, a
                                  skip went backwards or past the end, or a packet
                                  ended in its first header word
=========================  =====  =================================================

``bin_ready`` is 0 while a context command runs, while ``arith_init`` waits for
its bits, while the aligner holds fewer bits than the next two decisions may
need, and from ``res_resume`` until the skip has completed. The row control
sends no request while the residual parser holds the state. A command is given
in a cycle in which no request is taken and no bin is between its request and
its decision cycle. The last bin's decision cycle may carry any command but
``res_resume``. A context command given while ``ctx_busy`` is 1 is ignored.

Bin loop datapath
-----------------

Three modules make the datapath of the bin loop: the bitstream unit, the
arithmetic decoder and the context store, which holds the context
initialization table. The engine connects them with the signals below, and
connects their other ports to the syntax side, the row control and the
engine's ports as named in the tables above.

=======================  ==============================  =====  =====================================================
signal                   from, to                        bits   timing and function
=======================  ==============================  =====  =====================================================
``bits_window``          bitstream, decoder              10     the next ten bits from registers, the next in bit 9
``bits_ready``           bitstream, decoder              1      from a register, 1 when a request may be taken
``bits_consume``         decoder, bitstream              4      bits taken in this cycle (0 to 9, 0 when idle)
``ctx_read``             decoder, context store          1      a regular request is taken at the coming edge
``ctx_state``            context store, decoder          28     the context's state during cycle A
``ctx_update``           decoder, context store          1      1 in cycle B
``ctx_update_state``     decoder, context store          28     the updated state, with ``ctx_update``
``ctx_busy``             context store, decoder          1      a context command runs, from registers
=======================  ==============================  =====  =====================================================

The bitstream unit runs on the free clock, because the next packet's words
arrive while no row runs. The decoder and the context store may be stopped by
a clock gate only while no bin is in flight, no context command runs and no
``arith_init`` waits. ``bits_consume`` is then 0.

Cycle budget
~~~~~~~~~~~~

We moved the offset compare of a regular bin into cycle A, so that every bin
leaves a register and cycle B keeps almost the whole period for the syntax
side's select.

=====  ========================================================  ==========================
cycle  work in the datapath                                      estimate at SS
=====  ========================================================  ==========================
A      macro read, write-buffer bypass, pState, LPS range,       240 ps for the macro and
       MPS range, offset compare, bin into a register            about 20 cells, 745 ps
B      ``bin_value`` from a register, renormalization, state     ``bin_value`` at about
       update into the write buffer, compares ahead for the      70 ps, and three cells
       next bypass or terminate bin                              from ``bin_req_*`` to the
                                                                 macro
=====  ========================================================  ==========================

These figures come from a synthesis of the three modules alone at the SS
corner with the constraints' derates, built for an 800 ps clock. They rest on
the macro's typical-only Liberty and no layout, so they are estimates. Built for
the real 1,176 ps clock the same logic meets its timing by the synthesis
estimate with 2,941 cells and 440 registers. The syntax side's request must
reach the decoder about 160 ps before the macro's required time, which leaves
it about 850 ps of cycle B after ``bin_value``.

Bitstream unit
--------------

``ctd_bitstream`` takes the substream into a two-entry FIFO, reads the row
header and feeds the decoder from a 64-bit window.

========================  =====  =====  ==============================================
port                      dir    bits   timing and function
========================  =====  =====  ==============================================
``sub_tdata``             in     32     the substream port, into the FIFO's registers
``sub_tvalid``            in     1
``sub_tlast``             in     1
``sub_tready``            out    1      a register, forced to 0 by ``core_reset``
``hdr_valid``             out    1      a register, set when header word 1 is read
                                        and cleared by ``hdr_take``
``hdr_picture`` etc.      out           registers that hold until the next row's
                                        header is read
``hdr_take``              in     1      pulse
``bits_window``           out    10     see above
``bits_ready``            out    1      see above
``bits_consume``          in     4      see above
``res_state_bitpos``      out    32     a register, the bits taken since bit 0 of
                                        the substream
``res_resume``            in     1      pulse
``res_resume_bitpos``     in     32     with ``res_resume``
``row_finish``            in     1      pulse
``stream_error``          out    1      a one-cycle pulse from a register
========================  =====  =====  ==============================================

Input FIFO and header
~~~~~~~~~~~~~~~~~~~~~

The FIFO keeps its head in one register, so the aligner reads it without a
mux. Its ready register follows the exact count, so a word can be taken on
every edge. After a core reset the FIFO is empty and ``sub_tready`` stays 0
until core control raises ``inputs_open``, which it does when a configuration
with the restart mark is applied.

The first two words of a packet go to the header registers, ``ctu_filters``
among them. ``hdr_valid``
rises in the cycle after word 1, and the window starts to fill at once, so the
substream's first bits are ready when ``arith_init`` arrives. The header fields
hold until ``row_finish`` lets the next header in.

Bit aligner
~~~~~~~~~~~

The window holds its valid bits at the top and zeros below them. In each cycle
it shifts out ``bits_consume`` bits and, while at most 32 valid bits are left,
appends the FIFO's head word below them. ``bits_ready`` is 1 when the window
holds at least 18 bits at the start of the cycle, or the packet's last word has
entered it, and no skip is pending and the row is open.

The threshold covers two decisions of up to nine bits: the one in the current
cycle and the one of the bin taken at its end. The decoder's compare ahead also
reads the bit after the current decision's bits, which the threshold covers
too, so the decoder never reads a bit that has not arrived.

Forward skip
~~~~~~~~~~~~

``res_resume`` carries the residual parser's bit position. If it is not below
``res_state_bitpos``, the position takes the new value at once and the aligner
drops the difference. While the remaining skip covers the window, the whole
window goes and the next word enters in the same cycle, so whole words go at
one a cycle. The last part goes nine bits a cycle. ``bits_ready`` is 0 from the
cycle after ``res_resume`` until the skip has completed, which takes about
S/32 + 5 cycles for S bits when the words are there.

A ``res_resume`` below ``res_state_bitpos`` gives a stream error and leaves
the position as it is. The parser never sends one, since it refuses such a
response itself, so the decoder keeps its own range, offset and position (see
`Coding-unit parser`_).

Row end and the packet's end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``row_finish`` clears the window. If the packet's last word has not entered it
yet, the unit drops FIFO words up to and including the one with ``sub_tlast``,
one a cycle, and then reads the next header. No word of the next packet enters
the window before ``row_finish``.

Bits past the packet's end are read as 0. The unit pulses ``stream_error`` once
per row, when the decoder first takes such a bit or a skip first reaches past
the end. A packet whose first header word has ``sub_tlast`` loses that word
with a stream error, and the next word is taken as header word 0. A packet that
ends with header word 1 has an empty substream.

Arithmetic decoder
------------------

``ctd_arith_decoder`` holds ivlCurrRange and ivlOffset in 9-bit registers and
decodes one bin per request in the standard's formulation (Coding-tree
syntax, "Arithmetic decoding").

======================  =====  =====  ================================================
port                    dir    bits   timing and function
======================  =====  =====  ================================================
``bin_req_*``,          in,           see `Bin interface`_ (``bin_ready`` is the AND
``bin_ready`` ...       out           of three registers)
``ctx_*``, ``bits_*``                 see `Bin loop datapath`_
``arith_init``          in     1      pulse
``res_state_range``     out    9      a register, valid once no bin is in flight
``res_state_offset``    out    9      a register, likewise
``res_resume``          in     1      pulse, range and offset load at its edge
``res_resume_range``    in     9      with ``res_resume``
``res_resume_offset``   in     9      with ``res_resume``
======================  =====  =====  ================================================

Regular bins
~~~~~~~~~~~~

In cycle A the decoder adds pStateIdx1 and 16 x pStateIdx0 and keeps bits 14
to 9 of the sum. Bit 14 is valMps, and the other five bits, inverted when
valMps is 1, scale qRangeIdx (range bits 8 to 5), so the product is 4 x 5 bits
rather than the 4 x 6 of the plan's estimate. The compare ivlOffset >=
ivlCurrRange - ivlLpsRange is made as ivlOffset - ivlCurrRange + ivlLpsRange >=
0, whose first two terms are ready before the macro's data. Ten bits hold that sum because the range is at
least 254 before a regular bin. The bin, both ranges and the LPS offset go into
registers at the end of A.

In cycle B the decoder renormalizes with a count of the leading zeros of the
new range, which is the standard's loop in one step, and shifts as many bits
from ``bits_window`` into the offset. It also updates both probability states
and hands them to the write buffer.

Bypass and terminate bins
~~~~~~~~~~~~~~~~~~~~~~~~~

At every edge the decoder compares the next offset and range, with the next
bit for a bypass bin, and so knows the value of a bypass or terminate bin
taken at that edge. The decision cycle then only updates the offset and range
and takes one bit (bypass, or terminate of value 0) or none. A terminate bin of
value 1 leaves the range at ivlCurrRange - 2 and is not renormalized.

Initialization and hand-over
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``arith_init`` waits until ``bits_ready`` is 1, sets the range to 510 and takes
the next nine bits as the offset. It can come together with ``ctx_init`` or
``ctx_load``, so that both run at once. ``res_state_range`` and
``res_state_offset`` hold the state after the last decided bin from the cycle
after its decision cycle.

The offset stays within nine bits, which loses nothing in a valid stream,
where it is below the range. After a terminate bin of value 1 inside a row,
which the engine takes as 0, the offset can reach the range, and the decoder
then goes on modulo 512. A reference model must mask the offset the same way
to be compared after that stream error.

Context store
-------------

``ctd_context_store`` holds the context macro (``ctd_sram_64x28``), the write
buffer, the initialization sequencer and both snapshot copies. Contexts 0 to
47 are used, and addresses 48 to 63 are never read or written.

========================  =====  =====  ==============================================
port                      dir    bits   timing and function
========================  =====  =====  ==============================================
``ctx_read``              in     1      see `Bin loop datapath`_
``bin_req_ctx``           in     6      the syntax side's context index, which
                                        reaches the macro's address through one mux
``ctx_state``             out    28     see `Bin loop datapath`_
``ctx_update``            in     1
``ctx_update_state``      in     28
``ctx_init``              in     1      pulse, taken while ``ctx_busy`` is 0
``ctx_init_qp``           in     6      with ``ctx_init``
``ctx_load``              in     1      pulse, taken while ``ctx_busy`` is 0
``ctx_store``             in     1      pulse, taken while ``ctx_busy`` is 0
``ctx_busy``              out    1      from registers
``snap_store_*``          in,           the engine's snapshot ports, with ``valid``,
                          out           ``addr``, ``data`` and ``last`` driven from
                                        registers
``snap_load_*``           in,           the engine's snapshot ports, with ``valid``,
                          out           ``addr`` and ``last`` decoded from
                                        registers and the data taken two cycles
                                        after each read
========================  =====  =====  ==============================================

The macro's port is used as follows. Every source but the bin's context index
is registered, and the index enters through the last mux before the macro.

==================================  ===============  ==============================
when                                address          access
==================================  ===============  ==============================
edge that takes a regular request   ``bin_req_ctx``  read
end of cycle A, write buffer full   buffer's         write back
initialization                      0 to 47          write
snapshot store                      0 to 47          read
snapshot load                       0 to 47          write, two cycles after each
                                                     snapshot read
==================================  ===============  ==============================

In cycle A the context store compares the registered read address with the
write buffer's, so the bypass select is ready before the macro's data.

Commands
~~~~~~~~

Counted from the edge that takes the pulse, with the snapshot flags already
allowing the copy:

================  =====================================  ===========  ==============
command           sequence                               waits for    ``ctx_busy``
================  =====================================  ===========  ==============
``ctx_init``      48 writes from the initialization      nothing      48 cycles
                  table
``ctx_store``     write back the buffer, 48 reads, each  the flag     51 cycles
                  word out two cycles later              clear
``ctx_load``      clear the buffer, 48 reads, each word  the flag     51 cycles
                  written two cycles later               set
================  =====================================  ===========  ==============

``snap_store_last`` and ``snap_load_last`` come with word 47. Only one command
is taken in a cycle, initialization before load and load before store.

Context initialization
----------------------

``ctd_context_init`` is combinational. It takes a context index and the slice
QP and gives the 28-bit context word from the table and the formula in
Coding-tree syntax, "Context initialization". The slice QP of the row header
is 0 to 63, so its clip is already done. Indices 48 to 63 give initValue 0 and
shiftIdx 0, and the store never asks for them. The context store reads one
word a cycle, so the path from its index register through the table and the
product to the macro's data pins is one cycle long.

Neighbor store
--------------

``ctd_neighbor_store`` keeps the entries of Coding-tree syntax, "Neighbor
entries", in flops. Each tree has a left array of 32 entries and two above
arrays of 32 entries, which gives 2,496 flops for 17-bit luma and 9-bit chroma
entries. One above array serves the CTU in progress while the other is loaded
from the line buffer for the next CTU, and ``ctu_begin`` swaps them. The left
arrays carry over from CTU to CTU and from row to row, since context selection
never reads them at the picture's left edge.

Lookups
~~~~~~~

The four lookup ports are combinational reads of the arrays with no logic
before the multiplexers. A left lookup is a 32:1 multiplexer. An above lookup
is a 32:1 multiplexer on each array followed by a 2:1 select on the array in
use. That select comes last because it fans out to every lookup bit. The
chroma output of a port uses the same index as its luma output.

Writes
~~~~~~

A coding unit writes ``write_entry`` in one cycle into every left entry of the
rows it covers and every above entry of the columns it covers, in the tree that
``write_chroma`` selects. The covered range is decoded once per write into a
32-bit mask of rows and one of columns (the bits from ``first`` up to
``first + count - 1``). Every entry has its own clock gate, whose enable is its
mask bit, so no entry needs a hold multiplexer. The arrays take 192 gates. An
above array takes its data from the write port while it is in use and from the
response register while it is loaded.

The swap takes effect at the edge that ends the ``ctu_begin`` cycle, so a write
or a lookup in that cycle still sees the previous CTU's above array. The last
write of a CTU may come in the same cycle as its ``ctu_end`` but never later,
because the write-back reads the array from the next cycle on.

CTU sequencing
~~~~~~~~~~~~~~

==================  ===  ===========================================================
signal              dir  function
==================  ===  ===========================================================
``row_start``       in   pulse: a row begins and ``row_seq`` is taken as its
                         sequence number; only after a core reset or after
                         ``row_written`` of the previous row
``row_last_ctu``    in   index of the row's last CTU, held for the row
``pic_width``       in   limits the row's last CTU to the columns inside the picture
``ctu_ready``       out  registered: the next CTU's above entries are loaded
``ctu_begin``       in   pulse, only while ``ctu_ready``: the next CTU starts
``ctu_end``         in   pulse, once per CTU, with or after its last write
``row_written``     out  registered: from the transfer of the row's last write
                         until the next ``row_start``
``wait_above``      out  the next CTU's load waits for the wavefront test alone
==================  ===  ===========================================================

CTU ``x`` covers luma columns ``32x`` to ``32x + 31`` and chroma columns
``16x`` to ``16x + 15`` of the line buffer. Only columns inside the picture
are read and written. With ``W = (pic_width mod 128) / 8``, the row's last CTU
covers ``2W`` luma columns and ``W`` chroma columns, or all 48 when ``W`` is 0.
A load and a write-back both walk the luma columns upward and then the chroma
columns, so a full CTU takes 48 reads and 48 writes.

After ``row_start`` the store loads CTU 0 into the free array. After the
``ctu_begin`` of CTU ``x`` it loads CTU ``x + 1`` once both of these hold:

- the free array's write-back (CTU ``x - 1``) has been placed in the request
  register in full;
- the wavefront test for CTU ``x + 1`` passes.

A CTU's write-back starts at its ``ctu_end``, or when the write-back before it
has been issued. The arrays alternate in CTU order, so the write-back sequencer
only toggles between them. Reads take the request register before writes,
because the syntax side may soon wait for them, while a write-back holds only
the row below.

Responses come back in order, so a counter that walks the same sequence as the
reads places each word. The store registers ``lb_rsp_valid`` and
``lb_rsp_rdata[17:0]`` before use. This register is the engine register of the
four-cycle read, and it keeps the wire from the bank off the clock-gate
enables. ``ctu_ready`` rises with the last response of the load and falls at
``ctu_begin``.

When a CTU begins right after the previous one ended, the CTU after it is
ready about 100 cycles later at the earliest, without contention. The free
array's write-back takes 48 cycles, and the load 48 reads and 4 cycles of
latency. A CTU that is decoded faster makes the syntax side wait on
``ctu_ready``, and those cycles count as decoding cycles.

Wavefront test and publication
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For CTU ``x`` of row ``s`` let ``d = (wpp_above_seq - (s - 1)) mod 65,536``.
The CTU may be loaded when ``d`` is 1 to 32,767, which means that the previous
engine has moved on to a later row, or when ``d`` is 0 and ``wpp_above_count``
is at least ``x + 1``. The test uses the store's own copy of ``row_seq``
(``wpp_seq``). It is registered, and it is blanked in the cycles of
``row_start`` and ``ctu_begin``, because the CTU that it is taken for changes
at those edges. ``wait_above`` is 1 while the next CTU's load is wanted, the
free array has been written back and the registered test fails.

====================================================  ===========  =============
event                                                 ``wpp_seq``  ``wpp_count``
====================================================  ===========  =============
core reset                                            0xFFFF       64
``row_start``                                         ``row_seq``  0
last write of CTU ``x < row_last_ctu`` transferred    held         ``x + 1``
last write of CTU ``row_last_ctu`` transferred        held         64
====================================================  ===========  =============

The row's last CTU publishes 64 rather than its own count, so that a row of a
wider picture is never held by the narrower row above it. ``row_written``
rises with that last transfer.

Reset and request register
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the sequencing and publication state, the request valid
and the response valid. The arrays, the response data and the request payload
have no reset. Every clock gate of the store is forced on during the reset, and
its test enable is ``scan_en``, so capture cycles in test still use the
functional enables. The store does not use ``test_mode``.

The request register is behind its own clock gate, which opens when a request
is loaded or transferred. Only ``lb_req_wdata[17:0]`` are stored, and the upper
bits are 0.

The first row after a core reset reads line-buffer words that no row has
written since, and every row at the top of a slice reads words of the previous
slice. Context selection treats the above neighbor as unavailable in both
cases, so these words are loaded but never used.

Concurrent assertions in the store check the syntax side's part of the
protocol: ``ctu_begin`` only with ``ctu_ready``, one ``ctu_end`` per CTU,
``row_start`` only with no load or write-back pending, written ranges inside
the CTU, and read data only while a load waits for it.

Size and timing
~~~~~~~~~~~~~~~

We synthesized the store alone at SS with a 1,176 ps clock, 35 ps of
uncertainty and the 5% derate, in two builds that differ only in the time left
to context selection after a lookup. The figures are the synthesis estimates,
before layout and before the scan swap. The 193 clock gates are counted among
the cells.

=====================  ======  =====  ==========  =====================  ====
time after a lookup    cells   flops  area (um2)  index to lookup data   SLVT
=====================  ======  =====  ==========  =====================  ====
600 ps                 7,800   2,624  1,460       about 350 ps           10%
750 ps                 8,400   2,624  1,530       about 250 ps           44%
=====================  ======  =====  ==========  =====================  ====

The lookup multiplexers take most of the logic, and the faster build buys its
speed with SLVT cells, so the lookup budget should be set with the block's SLVT
share in view.

Descriptor unit
---------------

``ctd_descriptor`` is a two-entry FIFO whose head entry is the descriptor port
register at the bottom edge. The engine pushes a descriptor when ``push_ready``
is 1, and the head leaves when ``cu_valid`` and ``cu_ready`` are both 1.

==============  ==============  ==============  ============
head entry      tail entry      ``push_ready``  ``cu_valid``
==============  ==============  ==============  ============
empty           empty           1               0
full            empty           1               1
full            full            0               1
==============  ==============  ==============  ============

``push_ready`` is a register that is 1 exactly when the tail is empty, so a
push never meets a full FIFO and the tail never moves while a push arrives.
The head loads from the tail when the tail holds a descriptor and from the push
otherwise, whenever it is empty or taken. With ``cu_ready`` held at 1 the unit
passes one descriptor per cycle. A push in a cycle with ``cu_ready`` at 0 and a
full head fills the tail.

``cu_ready`` arrives 590 ps into the cycle, so it drives only the head's load
enable and the two valid bits. ``cu_valid`` is the head's valid bit gated by
``core_reset``, so no descriptor is offered from the edge at which the
synchronized core reset rises, and the port changes only on clock edges. The reset empties both entries.

Bits 127 to 95 of a descriptor are reserved and 0, so each entry stores bits
94 to 0 and ``cu_data[127:95]`` are tied to 0. The unit has no scan-enable
input, so its 190 data flops use hold multiplexers rather than clock gates.

The same synthesis gave the unit 715 cells, 193 of them flops, and 101 um2,
with the descriptor port budgets of the functional constraints.

Syntax side
-----------

The syntax side turns bins into the coding tree, the coding units and their
descriptors. It is built from these modules:

==========================  =======================================================
module                      function
==========================  =======================================================
``ctd_row_control``         row sequence, decoder commands, snapshot store,
                            clock-gate enable, performance counters
``ctd_tree_walker``         CTU sequence, split flags, the node stack, the search
                            for the next node, terminate bins, the bin request
``ctd_split_legality``      allowed splits of one node
``ctd_context_select``      neighbor compares and coding-unit conditions of one
                            node, without its legality
``ctd_split_flags``         coded split flags, their contexts and the node's
                            first request, from its registered legality
``ctd_cu_parser``           coding-unit syntax, intra mode, residual hand-over,
                            neighbor write, descriptor
``ctd_mpm_list``            candModeList from candA and candB
==========================  =======================================================

The walker, the parser and the bin loop run on the engine's gated clock. The
row control, the bitstream unit, the neighbor store and the descriptor FIFO
run on the free clock.

Request select
~~~~~~~~~~~~~~

For the bin in flight the walker prepares two requests, one for each value of
the bin, from registered state only. ``bin_value`` comes from a register in
the decoder, so in the decision cycle it only picks one of the two. In a cycle
without a decision the request comes from a pending register, or from the
registered state after a wait (the next node, a post-residual element, a
terminate bin).

=====================  ==========================================================
source                 when it drives ``bin_req_*``
=====================  ==========================================================
candidate for bin 0/1  ``bin_valid`` is 1
pending register       no decision, and a request was not taken at the last edge
state request          no decision, nothing pending, no bin in flight
=====================  ==========================================================

A request that the decoder does not take goes into the pending register at
the same edge, so the state may move on when its element starts. The node's
registers, its neighbor entries and its legality are loaded at that edge too.

Node pipeline
~~~~~~~~~~~~~

Every node's first bin is a regular bin, a split flag or the first flag of a
coding unit, so two cycles pass between the edge at which a node becomes
current and its first decision. The walker uses the first of them to register,
for each of the five split modes, the legality of the mode's first child and
the parts of its contexts that need no legality. The first child of every mode
sits at the parent's position, so its neighbor entries are the parent's. In
the decision cycle ``ctd_split_flags`` turns the registered legality into the
child's first request, and the bin selects among the candidates. The same
cycle registers the current node's own split contexts and coding-unit
conditions, which the parser reads.

The split-legality logic therefore ends at registers and never reaches the
bin's final select. A node whose split is implied at the picture's edge and
takes no flag costs two cycles per level, one to register its children and
one to take the request of the child.

The depth test uses a budget of MaxMttDepth + depthOffset - mttDepth that the
walker carries down the tree, so the legality needs no adder for it. A quad
child starts with MaxMttDepth, a multi-type child with its parent's budget
less 1, and a binary child of a node that crosses the picture's edge in its
direction keeps the parent's budget.

Stack and next node
~~~~~~~~~~~~~~~~~~~

The stack holds one entry per split level below the 64x64 node: the parent's
position, size and split mode, the next child's index, and the children's
depths and budget. A path from a 64x64 node to a coding unit halves the width
or the height at each level, and both are at least 4, so eight entries
suffice.

Entering a child pushes the parent with the next index 1. The entry is written
on every split decision with the record for the decided value, and only the
count moves on a push, so the bin drives data and not a write enable.

When a coding unit starts, the walker searches its successor while the
coding unit decodes and waits for the residual parser:

=========  =========================================================================
step       work
=========  =========================================================================
pop        the top entry gives the next sibling, and the entry advances or goes;
           with an empty stack the luma tree goes on to the chroma tree of the
           same 64x64 node, and the chroma tree to the next 64x64 node inside
           the picture, or to the CTU's end
check      a sibling outside the picture (QT, second BT part) goes back to pop
lookup     after the coding unit's neighbor write: neighbor entries, legality and
           the legality-free context parts are registered
context    the first request is registered
ready      the next node is taken when the coding unit's last element is decided
=========  =========================================================================

When the residual response carries no lfnst_idx, the next node's first request
follows the response directly, and these cycles fall in the residual wait. The
neighbor store gets ``ctu_end`` in the cycle after the last coding unit's
write, when the search has reached the CTU's end.

CTUs and terminate bins
~~~~~~~~~~~~~~~~~~~~~~~

The walker begins a CTU with ``ctu_begin`` once ``ctu_ready`` is 1. The swap of
the above arrays shows one edge later, so the lookup of the CTU's first node
comes in the cycle after ``ctu_begin``.

In a row with ``ctu_filters`` the walker then waits in a filter phase of its
own. It sets ``filter_due`` with ``ctu_begin``, and ``filter_start`` follows
as soon as the decoder could take a bin (``bin_ready``), which for CTU 0 also
waits for the decoder's initialization. The parser sends the CTU filter
request and answers with ``filter_done`` once the decoder has its state back,
or once a response below the request's bit position has been refused. The
next-node search runs from ``ctu_begin`` meanwhile, so the first node's
request usually follows the resume directly. After the CTU's last coding unit the
walker decodes end_of_slice_segment_flag and, for the row's last CTU,
end_of_subset_one_bit. After CTU 0 of a row whose header has
``next_continues`` it first asks the row control for the snapshot store, so the
snapshot holds the contexts after CTU 0's last regular bin. A flag that
contradicts the row's structure gives a stream-error pulse, and the row goes
on as `Gulbene-CTD interface`, "Stream errors" states.

Coding-unit parser
~~~~~~~~~~~~~~~~~~

The parser takes a coding unit at the edge where the walker's request for its
first flag is made, with the kind of that flag. It sequences the elements of
Coding-tree syntax, "Coding unit", and like the walker it prepares the next
request for both values of the bin from registers.

The MPM candidates are looked up (lookup ports 1) and registered in the
coding unit's first cycle, candModeList in its second, and in its third each
list entry's value less its rank in the sorted list. A mode from
intra_luma_mpm_remainder is then the remainder plus one plus the number of
these values that are at most the remainder plus one, which equals the
standard's loop over the sorted list. The earliest use comes five cycles after
the coding unit starts.

At the edge where the last flag before the transform tree is decided:

#. ``res_req_valid`` rises. The range and offset come from the decoder's
   registers, the bit position from the bitstream unit's register, and
   ``res_req_cu`` from the node's and the parser's registers, which hold until
   the response.
#. The intra mode is registered in the next cycle, and the neighbor entry is
   written in the cycle after it.
#. The response is registered when it arrives. In the next cycle its bit
   position is compared with the request's. If it is not below, the parser
   pulses ``res_resume`` one cycle later. If it is below, it pulses a stream
   error and sends no ``res_resume``, so the decoder keeps its own range,
   offset and position, as the reference model does.
#. The coding unit's fields are copied into the descriptor hold register once
   the previous descriptor has left it. lfnst_idx and mts_idx are then decoded
   into the hold register, and the walker's finish marks it complete, with the
   last-in-CTU and last-in-row bits. A complete hold register is pushed into
   the descriptor FIFO.

A CTU filter request uses the same registers and steps, with its own element
(``FILTER``) and ``request_type`` set, which selects the CTU's fields for
``res_req_cu``. Its response never reaches ``response_tu`` or a descriptor, and
the parser returns to idle after it.

No request is made in the cycle of ``res_resume``, which the decoder does not
allow. A response with no request outstanding is taken (``res_rsp_ready`` is
``!core_reset``) and dropped.

Row control
~~~~~~~~~~~

=============  ===================================================================
state          work
=============  ===================================================================
idle           ``idle`` is 1; the header is taken when ``hdr_valid`` is 1,
               ``hold_new_rows`` is 0 and the previous engine has taken row s-1
init           ``row_start``, ``arith_init``, and ``ctx_init`` or ``ctx_load``
init wait      until ``ctx_busy`` is 0 (a load waits there for the snapshot flag)
row            the walker decodes the CTUs
snapshot       ``ctx_store`` after CTU 0, then until ``ctx_busy`` is 0
finish         ``row_finish``, then until ``row_written``; ``row_done`` pulses
=============  ===================================================================

A row is taken only after the previous engine has published row s-1 (``d`` of
the wavefront test is 0 to 32,767). A taken row waits for the row above, and a
staged configuration stops new rows, so a row taken earlier could wait on a
row that no engine will start, and the configuration would never be applied.

Decoding cycles
~~~~~~~~~~~~~~~

``perf_bins`` counts ``bin_valid``. ``perf_cycles`` counts the cycles from the
row's first ``ctu_begin`` to the decision of its last terminate bin, except
those in which:

- a residual request is transferred or outstanding, or its response has come
  and the next bin request has not been taken yet;
- the walker waits for ``ctu_ready`` while ``wait_above`` is 1;
- a request, or a due CTU filter request, waits while the bitstream unit's
  ``bits_ready`` is 0;
- a coding unit waits for the descriptor hold register.

A cycle with ``bin_valid`` always counts, so ``perf_cycles`` never falls below
``perf_bins``. Waits for ``ctu_ready`` on the line buffer alone, snapshot
stores and implied splits count.

Clock gate
~~~~~~~~~~

The row control drives the enable of ``ctd_clock_gate`` from a register. It is
1 while the row control is outside its idle state, or the descriptor hold
register holds a descriptor, and it rises at the edge that takes the header,
so the gated logic sees the first commands. The gate's test enable is
``scan_en``, so capture cycles in test use the functional enable, and its
force input is ``core_reset``.

Synthesis figures
~~~~~~~~~~~~~~~~~

We synthesized the engine alone at SS with the kit's three threshold
voltages, a 1,176 ps clock, 35 ps of uncertainty, the 5% derate and 470 ps on
its ports. The figures are synthesis estimates before layout and scan, and
the module rows come from runs of each module alone.

=====================  ======  =====  ==========
part                   cells   flops  area (um2)
=====================  ======  =====  ==========
engine                 15,295  4,151  2,486
``ctd_tree_walker``    3,937   699    518
``ctd_cu_parser``      1,827   293    228
``ctd_row_control``    408     94     53
=====================  ======  =====  ==========

The engine meets 1,176 ps with 2% SLVT cells. Built for 976 ps, 200 ps less,
it still meets by the estimate, so the split-legality path, which ends at the
children's registers, and the request select have at least that margin before
layout. The request select is about 17 cells from a child's register to the
macro's address pins.
