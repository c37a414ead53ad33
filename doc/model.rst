Reference model
===============

The reference model is a bit-accurate Python description of what one engine
decodes and sends. It follows the Coding-tree syntax note and the interface
document, and it runs the other way too: an encoder draws random legal coding
trees and writes them as row packets, so that every test case comes with the
exact residual requests, responses and descriptors that the engines must
produce. It uses Python 3 and its standard library only.

==========================  ===============================================================
file                        contents
==========================  ===============================================================
``model/ctd_cabac.py``      context table and initialization, arithmetic decoder, and the
                            arithmetic encoder that is its exact inverse
``model/ctd_syntax.py``     configuration, row header, the row and coding-tree walker with
                            split legality, context selection, coding units, MPM list,
                            neighbor entries, descriptor and ``res_req_cu`` packing, and
                            the stream decoder
``model/ctd_encoder.py``    the drawing policy, row headers, and the stream encoder
``model/make_cases.py``     the cases, their files, the self-check and a bin log
==========================  ===============================================================

Decoding
--------

One walker describes the syntax of a row. It asks for one syntax element at a
time and gets its bins from an I/O object. In the decoder that object is the
arithmetic decoder on the row's substream, and in the encoder it is the
arithmetic encoder, fed with values that a policy draws. Both therefore walk
the same tree with the same split legality, contexts and neighbors, and the
self-check below compares what was drawn with what is decoded from the bits.

Neighbor lookups use a map of the picture with one entry per 4x4 luma samples
and tree, holding the coding unit that covers it. This is the standard's
formulation. The engine's left and above arrays must give the same answers, as
the syntax note explains.

At each coding unit's transform tree the decoder records the residual request
(range, offset, bit position and ``res_req_cu``), then plays the residual
parser. The parser starts a second arithmetic decoder from the request's state
on the same bits, decodes the coding unit's residual segment with its own eight
contexts, and hands back its range, offset and bit position with ``res_rsp_tu``.
The engine's decoder goes on from that state. The residual parser's contexts
are initialized from the slice QP at the start of every row and are never seen
by the engine.

In a row whose header has ``ctu_filters`` set, every CTU begins with a CTU
filter request, which stands for sao() and the CTU's ALF syntax. The decoder
records it after the CTU has started and before the first split bin of its
first 64x64 node. It holds the decoder's range, offset and bit position at that
point, as a transform-tree request does, and a ``res_req_cu`` with the CTU's
x0/4 and y0/4, log2 sizes 7 and 7, and bit 35 (``request_type``) set.
Transform-tree requests keep bit 35 at 0. The parser then plays a segment exactly as for a coding unit
and returns ``res_rsp_tu`` 0. The stand-in decodes these segments on its eight
residual contexts, whereas the real parser keeps SAO and ALF contexts of its
own, which makes no difference to the engine.

The parser cannot tell a segment's length or bin kinds from the bits, because a
segment can be empty. The encoder therefore hands the decoder a script per
segment, coding unit or CTU filter (the context of each bin, or bypass, and
``res_rsp_tu``), much as the real parser's own syntax would tell it. The bin
values themselves are decoded.

Encoding
--------

Every row is its own substream. The encoder initializes or copies contexts as
the row header says, encodes every bin with a 10-bit low register and
outstanding bits, and flushes after the row's final terminate bin (1), so that
the last bit written is the alignment one bit. Zeros then fill the byte and the
last 32-bit word. A packet is the two header words followed by the data words,
most significant bit first.

The policy draws the syntax as follows.

- Each 64x64 node of each tree gets a target coding-unit area, drawn per case
  (``detail`` in ``make_cases.py``, and ``chroma_detail`` where the chroma
  tree differs). A node that may split does so with a probability that rises
  steeply once its area exceeds the target. The split mode is drawn among the
  legal ones with fixed weights (QT 3, BT 2, TT 1, changed in some cases and
  set apart for the chroma tree in the chroma cases). A node that crosses the
  picture's edge always splits, and only its legal modes are drawn.
- Some cases change the drawing for part of the picture. ``snapshot`` and
  ``uneven`` do so for the reasons given in the case list, and
  ``above_columns`` splits the chroma tree along the top and bottom of every
  CTU row into fixed patterns 8, 16 and 8 or 8, 8 and 16 luma samples wide.
- Flags are drawn with fixed probabilities (for example intra_mip_flag 0.25,
  intra_luma_mpm_flag 0.6). Indices, remainders and modes are drawn over their
  whole range, except that ``chroma420_limits`` and ``mode_pairs`` choose half
  or more of the remainders so that the mode lies one or two modes from a
  candidate, or at most two modes from an end of the angular range
  (``near_modes``). Neighbor modes then meet the MPM list's rules for adjacent
  and wrapping candidates.
- A residual segment is empty with a per-case probability (0.3 by default),
  and then ``res_rsp_tu`` is 0. Otherwise it has from 1 to at most 40 bins
  (the limit is lower in some cases), 40% of them bypass and the rest on the
  parser's eight contexts.
- ``res_rsp_tu`` follows the conditions of H.266 loosely: no bits for BDPCM or
  for coding units wider or taller than MaxTbSizeY, bit 1 only for luma coding
  units of at most 32x32 without ISP. Bits 3 and 2 are always 0.
- The first row of a picture starts a slice. Other slice starts are drawn or
  fixed per case, and ``next_continues`` is set when the next row does not start
  one.
- ``ctu_filters`` is drawn per slice, with a per-case probability or a fixed
  list, so that every row of a slice has the same value. It is 0 unless a case
  asks for it. ``workload`` and ``residual_mix`` set it in every slice, as in a
  broadcast stream with SAO on, and ``filters`` mixes slices with and without
  it. CTU filter segments are drawn like residual segments, empty with
  probability 0.3 and otherwise of 1 to 40 bins (24 to 40 in ``filters``).

Register values are drawn within the ranges of the interface document, with
MaxMttDepth of at least 1, MaxBt and MaxTt sizes not below MinQtSize, and
picture sizes in multiples of 8. Each case has one configuration and a fixed
seed, so ``python3 model/make_cases.py`` writes the same files every time. The
``ctu_filters`` values and the filter segments come from a second generator
seeded with the case's seed plus 1,000. Turning filters on in a case therefore
leaves its coding trees and residual segments as they were, and a case without
filters keeps its files.

Case files
----------

A case is a folder ``tests/cases/<case>/`` of hex files for ``$readmemh``, one
entry per line. Fields are listed from the most significant bits down.

===============  ====  ======================================================================
file             bits  line
===============  ====  ======================================================================
``config.hex``   24    {addr[7:0], data[15:0]}, a ring register write; the list ends with
                       ``FFFFFF``
``packets.hex``  33    {tlast, tdata[31:0]}, every row's packet in decoding order
``rows.hex``     144   {word_start[23:0], word_count[15:0], cu_start[23:0], cu_count[15:0],
                       bins[23:0], filter_start[23:0], filter_count[15:0]}, per row; the
                       list ends with 36 F digits
``cus.hex``      280   {req_range[8:0], req_offset[8:0], req_bitpos[31:0], req_cu[47:0],
                       rsp_range[8:0], rsp_offset[8:0], rsp_bitpos[31:0], rsp_tu[3:0],
                       descriptor[127:0]}, per coding unit in decoding order
``filters.hex``  152   {req_range[8:0], req_offset[8:0], req_bitpos[31:0], req_cu[47:0],
                       rsp_range[8:0], rsp_offset[8:0], rsp_bitpos[31:0], rsp_tu[3:0]}, per
                       CTU filter request in decoding order; the list ends with 38 F digits
``info.hex``     64    {num_rows[15:0], num_cus[23:0], num_words[23:0]}
===============  ====  ======================================================================

``word_start``, ``cu_start`` and ``filter_start`` are line numbers in
``packets.hex``, ``cus.hex`` and ``filters.hex``, and ``filter_count`` is the
number of CTU filter requests of the row (one per CTU when the row has
``ctu_filters``, else 0). A CTU filter request has no descriptor, so the
testbench can check filter requests apart from coding units. ``filters.hex``
exists in every case and holds only its end line when no row has filters.
``bins`` counts the regular, bypass and terminate bins that the engine decodes
in the row, without the residual parser's. The testbench writes the
configuration, commits it, and sends row ``s`` to engine ``s mod ENGINES``. A
case holds at most 65,536 words, 16,384 coding units, 4,096 CTU filter
requests and 1,024 rows. ``tests/cases/README.rst`` lists the cases and what
each one exercises.

Checks
------

``python3 model/make_cases.py --check`` checks every case folder and fails if
any case fails or a file is missing. For each case it:

- decodes ``packets.hex`` with the configuration read from ``config.hex`` and
  compares every syntax element, every bin value of the residual and CTU filter
  segments, the CTU filter requests, the bin count and the final bit position
  of each row with what the encoder drew;
- checks that the coding units of each tree cover the picture exactly once;
- derives all six files again from that decoding and compares them with the
  folder;
- generates the case again and compares the files, so that a change of the
  generator shows.

Generation runs the same decoding comparison before it writes anything. The
check was seen to fail on a copy of the cases with one bit flipped in a data
word of ``smoke/packets.hex``: the decoded values part from the drawn ones a
few bins later, and the check exits with 1. It also fails when one bit of a
response bit position in ``filters/filters.hex`` is flipped, or when a case
has no ``filters.hex``.

``python3 model/make_cases.py --bins FILE CASE`` writes the engine's bins of a
case to a file, one line per bin with the context, range, offset, bit position
and context state before the bin, and one line per residual hand-over. This
helps to find the first bin at which the RTL and the model part, and the
regular-bin check counts each engine's bins by kind from it.

Limits
------

- The model has no notion of time. Cycle counts, WPP waits, stalls, snapshot
  interlocks and the line-buffer crossbar are the testbench's to check.
- Generated streams are legal, so no case contains a stream error. The model
  does follow the interface document's rules for them, which keeps the
  ``--check`` meaningful on damaged input.
- The residual parser is a stand-in. Its segments are random bins, not
  H.266 transform trees, sao() or ALF syntax, and neither is modelled.
- Resets, ring traffic and configuration changes within a case are not
  modelled. Every case has one configuration.
- The model follows the syntax note where it differs from H.266 (CCLM in every
  chroma coding unit, rules N1 to N3 off in 4:2:2). No conformance bitstream
  has been decoded with it, so agreement with the standard rests on that note.
