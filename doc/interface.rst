Gulbene-CTD interface
=====================

Gulbene-CTD is one flat block, ``gulbene_ctd``, with ``ENGINES`` engines (3 by
default and as delivered, 3 to 5 accepted). Every per-engine port is a packed
vector in which engine ``e`` uses slice ``e`` (for example
``sub_tdata[32*e+31:32*e]``). The widths below are those of one engine.

Every handshake is the usual valid/ready pair: a transfer happens on a rising
edge of ``clk`` at which both are 1. A sender never drops valid or changes the
payload before the transfer. A receiver may raise or drop ready at any time.

Clocks, resets and test
-----------------------

=================  =====  =============================================================
port               dir    function
=================  =====  =============================================================
``clk``            in     core clock, 850 MHz (1.176 ns)
``ring_clk``       in     register ring clock, 100 MHz, asynchronous to ``clk``
``rst_n``          in     core reset, active low, asynchronous to ``clk``
``ring_rst_n``     in     ring reset, active low, asynchronous to ``ring_clk``
``test_mode``      in     1 in every test mode: bypasses the reset synchronizers
``scan_en``        in     scan shift enable
``scan_in[8:0]``   in     chain inputs; chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
``scan_out[8:0]``  out    chain outputs
=================  =====  =============================================================

In the functional mode ``test_mode`` and ``scan_en`` are 0. In scan shift both
are 1 and both clocks run at 10 ns.

Resets
~~~~~~

Each reset is synchronized to its own clock by two flops, on both edges. The
synchronized reset rises on the second rising edge of the clock after the port
falls and falls on the second rising edge after the port rises, or one edge
later when the port changes within the first flop's setup or hold window. Every
flop resets synchronously on that signal, and every clock gate is forced on
while its domain is in reset, so one edge of the clock while the synchronized
reset is 1 resets the whole domain. The block has no asynchronous flop.

The minimum reset pulse is two periods of the domain's clock with the clock
running (``rst_n`` low for at least 2.352 ns, ``ring_rst_n`` low for at least
20 ns), so that at least one edge samples the port cleanly.

Core reset alone (``rst_n``)
  All engines, the crossbar, the WPP and snapshot state, and the core's copy of
  the configuration return to their reset values. The contents of the SRAMs are
  not cleared. A row may read line-buffer words that no row has written since
  the reset, but their data is never used, because the first row after a core
  reset starts a picture and the row above is then unavailable. The core sets
  its configuration-lost bit and its inputs-closed bit, and every engine holds
  ``sub_tready`` at 0 until the inputs are opened by a restart (see
  `Restart after a core reset`_). The residual link has no tag, so an answer
  to an abandoned request that came after the engine's first request after the
  restart would be taken as that request's answer. The residual parser is
  therefore reset with the core, or answers every abandoned request before the
  host writes ``RESTART``. The ring keeps its registers and keeps
  forwarding frames. While its last committed configuration exists, the ring
  node sends it again as soon as it sees the configuration-lost bit, so the
  configuration needs no host action unless no commit has been made since the
  last ring reset.

Ring reset alone (``ring_rst_n``)
  The ring node's registers return to their defaults and the node holds no
  committed configuration. Nothing is sent to the core without a new commit, so
  the core keeps its configuration, keeps its inputs open and goes on decoding.
  Status values seen on the ring are refreshed by the next status transfer from
  the core.

While a domain is in reset, no port on it accepts or offers a transfer:
``sub_tready``, ``res_req_valid``, ``res_rsp_ready`` and ``cu_valid`` are 0
while the synchronized core reset is 1, and ``ring_out_valid`` is 0 while the
synchronized ring reset is 1. Because the synchronized reset changes only on
clock edges, every output port changes only on a rising edge of its own clock,
in the same cycle in which the logic behind it enters or leaves reset. A
transfer on an edge before the synchronized reset rises is an ordinary
transfer. The first transfer after a reset can happen on the first edge at
which the synchronized reset is 0, except on ``sub_tready``, which waits for
the restart.

Restart after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset can fall in the middle of a row, while the slice-data DMA still
holds the rest of the row's packet. The engines cannot tell a row header from
slice data, so after every core reset, and at power-up, they take no substream
word until the host has flushed the DMA and written ``RESTART``:

1. The host stops and flushes the DMA, and restarts it at the first row of a
   picture with ``row_seq`` 0, which goes to engine 0.
2. The host writes ``CONTROL`` with bit 0 set (``RESTART``).
3. The ring node sends its committed configuration to the core with the restart
   mark. The core applies it as it applies any configuration, and opens its
   inputs in the same cycle.
4. The host reads ``STATUS`` until bit 5 (inputs closed) is 0.

A ``RESTART`` written while no committed configuration exists (after a ring
reset) waits for the next commit, whose transfer carries the mark. At power-up
the host therefore writes the configuration, commits it and writes
``RESTART``, in either order of the last two. A ``RESTART`` while the inputs are
open sends the committed configuration again, which is applied between rows,
and leaves the inputs open.

A core reset that finds the inputs open cancels a waiting ``RESTART``, so only
a ``RESTART`` written after that reset opens them. One written while the inputs
are closed keeps waiting through a further core reset that finds them still
closed. A transfer that is already on its way when a core reset ends may have
been loaded before the reset, so the core acknowledges it without using it. The
ring node then sends its committed configuration again, because it sees the
configuration-lost bit, with the restart mark only if a ``RESTART`` still
waits. A ``RESTART`` that meets a core reset (written during it or within a few
ring cycles of it) can therefore be lost. Bit 5 of ``STATUS`` shows this, and
the host writes ``RESTART`` again.

Substream input (``sub_``)
--------------------------

=================  ====  ==========  ================================================
port               dir   width       function
=================  ====  ==========  ================================================
``sub_tdata``      in    32          substream word
``sub_tvalid``     in    1           word valid
``sub_tlast``      in    1           last word of the row's substream
``sub_tready``     out   1           the engine takes the word
=================  ====  ==========  ================================================

The slice-data DMA sends each engine the substreams of its rows, one row after
the other. Row ``s`` in decoding order (counted from 0 after each core reset)
goes to engine ``s mod ENGINES``. A row is a packet of two header words followed
by the row's substream. ``sub_tlast`` marks the packet's last word.

Row header
~~~~~~~~~~

======  ===========  =======================================================
word    bits         field
======  ===========  =======================================================
0       ``[7:0]``    ``picture``: picture number, modulo 256
0       ``[15:8]``   ``ctu_row``: vertical position of the row, in CTUs
0       ``[31:16]``  ``row_seq``: decoding-order row number, modulo 65,536
1       ``[5:0]``    ``slice_qp``: SliceQpY, 0 to 63
1       ``[6]``      ``slice_start``: the row starts a slice
1       ``[7]``      ``next_continues``: the next row in decoding order belongs
                     to the same slice
1       ``[8]``      ``ctu_filters``: every CTU of the slice starts with SAO or
                     ALF syntax (slice_sao_luma_flag, slice_sao_chroma_flag or
                     slice_alf_enabled_flag is 1)
1       ``[31:9]``   reserved, 0
======  ===========  =======================================================

A row with ``slice_start`` initializes its contexts from ``slice_qp``, and the
row above it is unavailable for context selection. A row without it copies the
snapshot of the row above. A row with ``next_continues`` stores a snapshot
after its first CTU. Slices therefore start and end at row boundaries, and
every row of a slice carries the same ``ctu_filters``.

Substream bits
~~~~~~~~~~~~~~

The substream starts at word 2. Bits are taken most significant first:
``sub_tdata[31]`` of word 2 is bit position 0, ``sub_tdata[0]`` of word 2 is bit
position 31, and so on. The DMA pads the last word with zeros. The engine reads
up to the end of the row's syntax and discards the rest of the packet up to and
including the word with ``sub_tlast``.

Residual link (``res_req_``, ``res_rsp_``)
------------------------------------------

When an engine reaches a coding unit's transform tree, it passes its arithmetic
decoder's state to the residual parser and waits. The parser decodes the
transform tree from the same substream, which it reads from the DMA on its own,
and returns its state. The engine then skips its input forward to the returned
bit position and goes on.

In a row whose header has ``ctu_filters``, the engine also sends a CTU filter
request at the start of every CTU, once the CTU's wavefront wait has passed and
before its first bin. The parser decodes the CTU's ``sao( )`` syntax and its
ALF syntax (alf_ctb_flag to alf_ctb_cc_cr_idc) with contexts of its own, which
it initializes and carries from row to row with its residual contexts, and
answers as for a transform tree. ``res_rsp_tu`` is ignored in the answer to a
CTU filter request, and no descriptor follows it.

======================  ====  =====  ==========================================
port                    dir   width  function
======================  ====  =====  ==========================================
``res_req_valid``       out   1      request valid
``res_req_ready``       in    1      the parser takes the request
``res_req_range``       out   9      ivlCurrRange
``res_req_offset``      out   9      ivlOffset
``res_req_bitpos``      out   32     position of the next bit to be read
``res_req_cu``          out   48     the coding unit, below
``res_rsp_valid``       in    1      response valid
``res_rsp_ready``       out   1      the engine takes the response
``res_rsp_range``       in    9      ivlCurrRange after the transform tree
``res_rsp_offset``      in    9      ivlOffset after the transform tree
``res_rsp_bitpos``      in    32     position of the next bit after the transform tree
``res_rsp_tu``          in    4      what the transform tree implies, below
======================  ====  =====  ==========================================

The bit position counts from bit 0 of the row's substream and includes the nine
bits that initialization reads. An engine holds at most one request: it raises
``res_req_valid`` only while no request is outstanding, and a request stays
outstanding from its transfer until the transfer of its response. Row ``s``
raises no request in CTU ``x`` before row ``s - 1`` has raised every request of
CTU ``x``. Responses of row ``s - 1`` in that CTU may still be outstanding.

``res_rsp_ready`` is 1 whenever the core is out of reset. A response that
arrives while the engine has no request outstanding is taken and dropped. A
returned bit position below the request's sets the stream-error status bit, and
the engine then goes on from its own state (see `Stream errors`_).

``res_req_cu``
~~~~~~~~~~~~~~

A CTU filter request carries the CTU's x0 / 4 and y0 / 4, 7 as both log2
sizes, 1 in bit 35, and 0 in every other field.

===========  ===================================================================
bits         field
===========  ===================================================================
``[10:0]``   x0 / 4, x0 in luma samples from the picture's left edge
``[21:11]``  y0 / 4, y0 in luma samples from the picture's top edge
``[24:22]``  log2 of cbWidth, in luma samples
``[27:25]``  log2 of cbHeight, in luma samples
``[29:28]``  tree type: 1 luma (DUAL_TREE_LUMA), 2 chroma (DUAL_TREE_CHROMA)
``[31:30]``  ISP split: 0 none, 1 horizontal, 2 vertical
``[32]``     intra_mip_flag
``[33]``     BDPCM flag of the tree (intra_bdpcm_luma_flag or intra_bdpcm_chroma_flag)
``[34]``     BDPCM direction flag of the tree
``[35]``     request type: 0 transform tree, 1 CTU filter syntax
``[47:36]``  reserved, 0
===========  ===================================================================

``res_rsp_tu``
~~~~~~~~~~~~~~

=========  =====================================================================
bit        meaning
=========  =====================================================================
``[0]``    lfnst_idx is present after the transform tree
``[1]``    mts_idx is present after the transform tree, provided lfnst_idx is 0
``[3:2]``  reserved, ignored
=========  =====================================================================

The parser evaluates every condition of the two syntax elements, including the
sequence's enable flags, since it holds its own copy of them. The engine adds
only the rule that mts_idx follows a zero lfnst_idx.

CU descriptors (``cu_``)
------------------------

=============  ====  =====  ====================================================
port           dir   width  function
=============  ====  =====  ====================================================
``cu_valid``   out   1      descriptor valid
``cu_ready``   in    1      the prediction controller takes it
``cu_data``    out   128    the descriptor, below
=============  ====  =====  ====================================================

One descriptor leaves for each coding unit, luma and chroma alike, in decoding
order. Within a 64x64 node the luma tree's coding units come first and the
chroma tree's after them. Descriptors are sent after the coding unit's last
syntax element (after lfnst_idx and mts_idx).

=============  =================================================================
bits           field
=============  =================================================================
``[10:0]``     x0 / 4
``[21:11]``    y0 / 4
``[24:22]``    log2 of cbWidth, in luma samples
``[27:25]``    log2 of cbHeight, in luma samples
``[29:28]``    tree type: 1 luma, 2 chroma
``[31:30]``    ISP split: 0 none, 1 horizontal, 2 vertical
``[32]``       intra_mip_flag
``[33]``       intra_mip_transposed_flag
``[37:34]``    intra_mip_mode
``[39:38]``    intra_luma_ref_idx
``[46:40]``    IntraPredModeY, 0 to 66, after the MPM derivation (0 for MIP and
               for chroma coding units)
``[47]``       BDPCM flag of the tree
``[48]``       BDPCM direction flag of the tree
``[49]``       cclm_mode_flag
``[51:50]``    cclm_mode_idx
``[54:52]``    intra_chroma_pred_mode (0 to 4)
``[56:55]``    lfnst_idx
``[59:57]``    mts_idx
``[62:60]``    CqtDepth
``[66:63]``    MttDepth
``[74:67]``    picture number from the row header
``[82:75]``    ctu_row from the row header
``[88:83]``    CTU column in the row
``[89]``       last coding unit of the CTU
``[90]``       last coding unit of the row
``[94:91]``    ``res_rsp_tu`` of the coding unit's transform tree, all four bits as
               received
``[127:95]``   reserved, 0
=============  =================================================================

Fields that a coding unit does not signal are 0 (for example the chroma fields
of a luma coding unit). The chroma intra mode is left to the prediction
controller, which derives it from these fields and its own luma modes.

Register ring (``ring_``)
-------------------------

====================  ====  =====  ==============================================
port                  dir   width  function
====================  ====  =====  ==============================================
``ring_in_data``      in    8      frame byte from the previous node
``ring_in_valid``     in    1      byte valid
``ring_out_data``     out   8      frame byte to the next node
``ring_out_valid``    out   1      byte valid
====================  ====  =====  ==============================================

Both sides are on ``ring_clk``. The ring has no back-pressure. Every byte that
arrives with ``ring_in_valid`` leaves one ``ring_clk`` cycle later, changed as
below. A frame is four valid bytes, which may have idle cycles between them. The
node counts frame bytes from its ring reset.

Frame
~~~~~

======  =========  ================================================================
byte    bits       field
======  =========  ================================================================
0       ``[5:0]``  hop count: 0 addresses this node
0       ``[7:6]``  command: 0 write, 1 read, 2 commit, 3 done
1       ``[7:0]``  register address
2       ``[7:0]``  data, bits 15 to 8
3       ``[7:0]``  data, bits 7 to 0
======  =========  ================================================================

A frame with command 3 passes unchanged. Any other frame with a hop count above
0 leaves with the hop count less 1. A frame with hop count 0 is executed and
leaves with command 3:

- write: the register takes bytes 2 and 3; the data bytes leave unchanged.
  Writes to a read-only or unused address do nothing.
- read: bytes 2 and 3 leave holding the register's value (0 for an unused
  address).
- commit: the node copies its configuration registers into its committed set and
  sends that set to the core. Bytes 1 to 3 leave unchanged.

Registers
~~~~~~~~~

=======  ===============  ====  ========  ==========================================
addr     name             type  reset     fields
=======  ===============  ====  ========  ==========================================
0x00     ``IDENT``        RO    --        ``[15:4]`` 0xC7D, ``[3:0]`` ENGINES
0x01     ``PIC_WIDTH``    RW    0x0780    ``[13:0]`` picture width in luma samples
0x02     ``PIC_HEIGHT``   RW    0x0438    ``[13:0]`` picture height in luma samples
0x03     ``LUMA_TREE``    RW    0x3652    ``[2:0]`` log2 MinQtSizeY, ``[6:4]`` log2
                                          MaxBtSizeY, ``[10:8]`` log2 MaxTtSizeY,
                                          ``[15:12]`` MaxMttDepthY
0x04     ``CHROMA_TREE``  RW    0x3652    the same for the chroma tree, in luma
                                          samples. In 4:2:2 ``[2:0]`` holds log2
                                          MinQtSizeC less 1, and at least 2
                                          (`Coding-tree syntax`, "Split
                                          legality")
0x05     ``TOOLS``        RW    0x063F    ``[0]`` MIP, ``[1]`` MRL, ``[2]`` ISP,
                                          ``[3]`` BDPCM, ``[4]`` CCLM enabled,
                                          ``[6:5]`` chroma_format_idc, ``[9:7]`` log2
                                          MaxTsSize, ``[10]`` MaxTbSizeY is 64
0x06     ``CONTROL``      WO    --        ``[0]`` RESTART when written as 1; reads 0
0x10     ``STATUS``       RO    --        ``[0]`` configuration lost, ``[1]`` core
                                          idle, ``[2]`` reserved (0), ``[3]``
                                          stream error, ``[4]`` commit pending,
                                          ``[5]`` inputs closed. Core idle means
                                          that every engine is between rows (a
                                          header that has not been taken counts
                                          as between rows). Descriptors of ended
                                          rows may still wait at the descriptor
                                          port.
0x11     ``CU_COUNT``     RO    --        descriptors sent by all engines, modulo 65,536
0x12     ``ROW_COUNT``    RO    --        rows completed by all engines, modulo 65,536
0x20+2e  ``PERF_BINS``    RO    --        bins decoded by engine ``e``, modulo 65,536
0x21+2e  ``PERF_CYCLES``  RO    --        decoding cycles of engine ``e``, modulo 65,536
=======  ===============  ====  ========  ==========================================

Only the listed field bits are stored, so other bits read 0 (a write of 0xFFFF
to ``PIC_WIDTH`` reads back 0x3FFF). Values outside these ranges are not
supported: picture sizes of 8 to 8,192
luma samples in multiples of 8, chroma_format_idc of 1 (4:2:0) or 2 (4:2:2),
log2 MinQtSize of 2 to 6, log2 MaxBt and MaxTt sizes of 2 to 6 (and not below
MinQtSize), MaxMttDepth of 0 to 10, and log2 MaxTsSize of 2 to 5. The CTU size is
128.

The performance counters count from the core reset. A decoding cycle is a cycle
in which the engine owns a CTU, except the cycles from the transfer of a
residual request to the cycle in which the first bin request after its response
is taken, and the cycles in which it waits on the row above, on an empty input
or on a full descriptor FIFO.
Snapshot copies, implicit splits and coding-unit boundaries count as decoding
cycles, and bypass and terminate bins count as bins.

``STATUS[2]`` is reserved and reads 0 in rev A. In rev B it is the sticky
flag multi-type depth exceeded, which `Revision B` specifies.

The status bits of the core (configuration lost, core idle, stream error,
commit pending and inputs closed) reach the ring through two-flop
synchronizers, and the counters through a request and acknowledge handshake that the core repeats as
soon as the previous copy has been taken. A read returns flags and counts that
the core held at most 9 ring cycles before the ring edge that samples the
read's byte 2, with the clocks above. A count waits up to one copy period (6
ring cycles) in the ring after up to 3 ring cycles in which its copy's request
passes two synchronizer stages and loads it, while a flag is only its two
stages (2 ring cycles) old. Until the first copy after a core reset has
arrived, about 11 ring cycles after the reset ends, the counts are those of
before the reset. Stream error is cleared when the core applies a
configuration.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A commit sends the whole committed set to the core through a request and
acknowledge handshake, so the core never sees a half-written field. The core
keeps the set as a staged copy and sets commit pending. While a staged copy
waits, engines finish their current rows but start no new one. The copy is
applied on the first cycle in which the core is idle (``STATUS[1]``), and
commit pending and configuration lost then clear. An engine starts row ``s``
when it takes the row's header: once the header is in, its previous row has
ended, the engine of row ``s - 1`` has started row ``s - 1``, a configuration
has been applied and no commit is pending. A started row keeps the set that was
applied when it started, also while it waits on the row above. A transfer
carries one more bit, the restart mark, which opens the substream inputs when
its set is applied.

Decoding starts only after a set with the restart mark has been applied since
the last core reset.

Stream errors
-------------

A stream error never stops an engine, so a damaged substream cannot hang the
wavefront. The engine sets the sticky stream-error bit and goes on as follows:

- end_of_slice_segment_flag decoded as 1 before the row's last CTU: the value is
  taken as 0;
- end_of_subset_one_bit decoded as 0: the row ends as if it were 1;
- the syntax needs bits past the word with ``sub_tlast``: they are read as 0,
  and no word of the next packet is taken;
- a residual response whose bit position lies below the request's: the engine
  keeps its own range, offset and bit position, and uses the response's
  ``res_rsp_tu``.

Where requests meet
-------------------

=========================================================  ============================================================
case                                                       outcome
=========================================================  ============================================================
two engines on one bank in one cycle                       the bank's round-robin arbiter grants one and the other
                                                           holds its request. The order between engines is free, and
                                                           each engine's own requests complete in issue order.
read and write of one column, two engines                  cannot meet: WPP lets a row read a column only after the row
                                                           above has written it, and write it only after its own read
                                                           of it.
snapshot store against load                                the snapshot-valid flag orders them: the load waits for the
                                                           flag, and the next store waits for it to clear.
commit while engines decode                                applied once every engine has finished its row, before any
                                                           new row starts.
commit while a staged copy waits                           the later set replaces the staged copy, and only the later
                                                           one is applied.
commit while a started row waits on the row above          the row keeps the set that was applied when it started.
response with no request outstanding                       taken and dropped.
core reset with a request outstanding                      the request is abandoned. The residual parser answers it
                                                           before the restart or not at all (see `Resets`_), and an
                                                           answer is dropped as above.
ring frame during a core reset                             forwarded and executed as usual. A transfer that is up when
                                                           the core leaves reset is acknowledged and dropped, and the
                                                           committed set is sent again (see `Restart after a core
                                                           reset`_).
``RESTART``, then a core reset that finds the inputs open  the ``RESTART`` is cancelled, and the inputs stay closed
                                                           until a ``RESTART`` written after the reset.
substream word during a core reset or before the restart   not taken: ``sub_tready`` stays 0 until the restart.
rows of two pictures at once                               ordered by ``row_seq``, which continues across pictures: the
                                                           first row of a picture waits for the last row of the one
                                                           before, as any row waits for the row above it.
=========================================================  ============================================================
