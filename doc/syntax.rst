Coding-tree syntax
==================

An engine decodes the syntax of H.266 (VVC) intra slices from the start of a CTU
row's substream to its end, except the transform trees, which the residual
parser decodes. This note fixes exactly what the engine decodes, in which order,
with which binarization and context, and what it derives. It follows the
standard's syntax (H.266 section 7.3.11, slice data, coding tree and coding
unit) and its CABAC parsing process (section 9.3) within the scope below. Where
this note is narrower than the standard, this note binds, and the differences
are listed at the end.

Scope
-----

- Intra slices with separate luma and chroma trees (sps_qtbtt_dual_tree_intra_flag
  equal to 1), a CTU of 128x128 luma samples, and chroma formats 4:2:0 and 4:2:2.
- One tile per picture, wavefront parallel processing on, and slices made of
  whole CTU rows.
- The SAO and ALF syntax at the start of each CTU (``sao( )`` and alf_ctb_flag
  to alf_ctb_cc_cr_idc) is the residual parser's, which the engine hands it on
  a CTU filter request whenever the row header has ``ctu_filters``. Syntax
  elements of the transform tree (coded block flags, QP deltas, transform skip,
  residuals) are the residual parser's too.
- Palette, IBC, ACT and LMCS are off in the sequences that the block decodes,
  so their syntax never occurs.

Sizes below are in luma samples, also in the chroma tree, as in the standard.
SubWidthC is 2, and SubHeightC is 2 for 4:2:0 and 1 for 4:2:2.

Arithmetic decoding
-------------------

The engine uses the standard's formulation with a 9-bit ivlCurrRange and a
9-bit ivlOffset that takes one bit per renormalization step.

- Initialization at the start of each substream: ivlCurrRange = 510 and
  ivlOffset is the first nine bits. The bit position is then 9.
- Regular bin, with a context of pStateIdx0 (10 bits), pStateIdx1 (14 bits) and
  shiftIdx (4 bits)::

    qRangeIdx    = ivlCurrRange >> 5
    pState       = pStateIdx1 + 16 * pStateIdx0
    valMps       = pState >> 14
    ivlLpsRange  = ((qRangeIdx * ((valMps ? 32767 - pState : pState) >> 9)) >> 1) + 4
    ivlCurrRange = ivlCurrRange - ivlLpsRange
    if ivlOffset >= ivlCurrRange:
        bin = !valMps, ivlOffset -= ivlCurrRange, ivlCurrRange = ivlLpsRange
    else:
        bin = valMps
    shift0 = (shiftIdx >> 2) + 2
    shift1 = (shiftIdx & 3) + 3 + shift0
    pStateIdx0 = pStateIdx0 - (pStateIdx0 >> shift0) + ((1023 * bin) >> shift0)
    pStateIdx1 = pStateIdx1 - (pStateIdx1 >> shift1) + ((16383 * bin) >> shift1)
    while ivlCurrRange < 256:
        ivlCurrRange <<= 1, ivlOffset = (ivlOffset << 1) | next bit

- Bypass bin: ivlOffset = (ivlOffset << 1) | next bit. If ivlOffset >=
  ivlCurrRange, the bin is 1 and ivlOffset -= ivlCurrRange, else it is 0.
- Terminate bin: ivlCurrRange -= 2. If ivlOffset >= ivlCurrRange, the bin is 1
  and the state is left as it is. Otherwise the bin is 0 and the decoder
  renormalizes.

Context initialization
~~~~~~~~~~~~~~~~~~~~~~

A row whose header has ``slice_start`` initializes every context from its
``slice_qp`` (SliceQpY)::

    slopeIdx    = initValue >> 3
    offsetIdx   = initValue & 7
    m           = slopeIdx - 4
    n           = offsetIdx * 18 + 1
    preCtxState = Clip3(1, 127, ((m * (Clip3(0, 63, SliceQpY) - 16)) >> 1) + n)
    pStateIdx0  = preCtxState << 3
    pStateIdx1  = preCtxState << 7

A row without ``slice_start`` copies the snapshot that the row above stored
after its first CTU. A context is stored as the 28-bit word {shiftIdx,
pStateIdx1, pStateIdx0}.

Contexts
~~~~~~~~

The values are those of the standard's initialization tables for initType 0
(intra slices), as typed into this table. They have not been checked against a
copy of the standard here, so a difference would be an open error of this
table (see `Differences and open points`_).

=======  ==================================  ==============================  ==========================
index    syntax element (ctxInc)             initValue                       shiftIdx
=======  ==================================  ==============================  ==========================
0-8      split_cu_flag (0-8)                 19 28 38 27 29 38 20 30 31      12 13 8 8 13 12 5 9 9
9-14     split_qt_flag (0-5)                 27 6 15 25 19 37                0 8 8 12 12 8
15-19    mtt_split_cu_vertical_flag (0-4)    43 42 29 27 44                  9 8 9 8 5
20-23    mtt_split_cu_binary_flag (0-3)      36 45 36 45                     12 13 12 13
24-27    intra_mip_flag (0-3)                33 49 50 25                     9 10 9 6
28-29    intra_luma_ref_idx (bins 0, 1)      25 60                           5 8
30       intra_subpartitions_mode_flag       33                              9
31       intra_subpartitions_split_flag      43                              2
32       intra_luma_mpm_flag                 45                              6
33-34    intra_luma_not_planar_flag (0-1)    13 28                           1 5
35       intra_bdpcm_luma_flag               19                              1
36       intra_bdpcm_luma_dir_flag           35                              4
37       intra_bdpcm_chroma_flag             1                               1
38       intra_bdpcm_chroma_dir_flag         27                              0
39       cclm_mode_flag                      59                              4
40       cclm_mode_idx (bin 0)               27                              9
41       intra_chroma_pred_mode (bin 0)      34                              5
42-43    lfnst_idx (bin 0, bin 1)            52 42                           9 10
44-47    mts_idx (bins 0-3)                  29 0 28 0                       8 0 9 0
=======  ==================================  ==============================  ==========================

Row
---

A row is decoded as follows, for CTU columns ``x`` from 0 to
``ceil(pic_width / 128) - 1``::

    initialize contexts (slice_start) or copy the snapshot (otherwise)
    initialize the arithmetic decoder
    for each CTU x:
        coding_tree_unit(x * 128, ctu_row * 128)
        if x == 0 and next_continues: store the snapshot
        end_of_slice_segment_flag                      terminate bin
        if x is the row's last CTU and end_of_slice_segment_flag == 0:
            end_of_subset_one_bit                      terminate bin

The snapshot holds the contexts as they are after the first CTU's last bin and
before its end_of_slice_segment_flag (a terminate bin, which uses no context).
For the outcome of a flag that contradicts the row's structure, see the stream
errors in the interface document.

Coding tree
-----------

The CTU is split implicitly into 64x64 nodes, each decoded first as a luma tree
and then as a chroma tree::

    coding_tree_unit(x0, y0):
        if ctu_filters: CTU filter request (sao( ) and ALF syntax, by the parser)
        for (xn, yn) in z-order of the four 64x64 nodes of the CTU:
            if xn < pic_width and yn < pic_height:
                coding_tree(xn, yn, 64, 64, cqtDepth 1, mttDepth 0, depthOffset 0, partIdx 0, LUMA)
                coding_tree(xn, yn, 64, 64, cqtDepth 1, mttDepth 0, depthOffset 0, partIdx 0, CHROMA)

    coding_tree(x0, y0, w, h, cqtDepth, mttDepth, depthOffset, partIdx, tree):
        derive allowQt, allowBtVer, allowBtHor, allowTtVer, allowTtHor
        anyMtt = allowBtVer | allowBtHor | allowTtVer | allowTtHor
        inside = x0 + w <= pic_width and y0 + h <= pic_height
        if (anyMtt or allowQt) and inside: split_cu_flag
        else: split_cu_flag = !inside
        if split_cu_flag:
            if anyMtt and allowQt: split_qt_flag
            else: split_qt_flag = allowQt
            if !split_qt_flag:
                if (allowBtHor or allowTtHor) and (allowBtVer or allowTtVer):
                    mtt_split_cu_vertical_flag
                else:
                    mtt_split_cu_vertical_flag = !(allowBtHor or allowTtHor)
                if (allowBtVer and allowTtVer and vertical) or (allowBtHor and allowTtHor and !vertical):
                    mtt_split_cu_binary_flag
                else:
                    mtt_split_cu_binary_flag = vertical ? allowBtVer : allowBtHor
        decode the children or the coding unit, below

Children, in this order:

- QT: four nodes of w/2 x h/2 in z-order with cqtDepth + 1, mttDepth 0,
  depthOffset 0, partIdx 0 to 3. A node with x >= pic_width or y >= pic_height
  is skipped.
- BT vertical: two nodes of w/2 x h with mttDepth + 1, partIdx 0 and 1. The
  second is skipped when x0 + w/2 >= pic_width. depthOffset grows by 1 for both
  when x0 + w > pic_width.
- BT horizontal: two nodes of w x h/2, likewise with y, pic_height and
  y0 + h > pic_height.
- TT vertical: nodes of w/4, w/2 and w/4 x h at x0, x0 + w/4 and x0 + 3w/4, with
  mttDepth + 1 and partIdx 0, 1, 2. TT horizontal likewise with heights.
- No split: a coding unit of the tree at (x0, y0, w, h).

Every child also keeps the parent's split mode for the partIdx rule below.

Split legality
~~~~~~~~~~~~~~

The limits come from the tree's register (``LUMA_TREE`` or ``CHROMA_TREE``):
MinQtSize, MaxBtSize, MaxTtSize and MaxMttDepth. MaxTbSizeY is 64 when
``TOOLS[10]`` is 1, else 32. maxMtt is MaxMttDepth + depthOffset. The chroma
width and area are cw = w / SubWidthC and ca = cw * (h / SubHeightC).
In a 4:2:2 chroma tree the register's MinQtSize is MinQtSizeC / 2, the bound
of the standard's allowed quad split process (H.266, 6.4.1), and the rule on
a node that crosses both picture edges takes MinQtSizeC itself, as the
allowed binary split process does (6.4.2). In 4:2:0 and in the luma tree
MinQtSizeC or MinQtSizeY is the register's MinQtSize.

The narrow-chroma rules N1 to N3 below apply only when chroma_format_idc is 1
(4:2:0). In 4:2:2 they are off, and a later revision is planned to turn them on
for 4:2:2 too.

allowQt is false if any of:

- mttDepth > 0;
- w <= MinQtSize;
- N1: tree is chroma and cw <= 4.

allowBt (for each direction; the split side s is w for vertical, h for
horizontal) is false if any of:

- s <= 4;
- w > MaxBtSize or h > MaxBtSize;
- mttDepth >= maxMtt;
- tree is chroma and ca <= 16;
- N2: tree is chroma, cw == 4 and the split is vertical;
- the split is vertical and y0 + h > pic_height;
- the split is horizontal, x0 + w > pic_width and y0 + h <= pic_height;
- x0 + w > pic_width, y0 + h > pic_height and w > MinQtSizeC (twice the
  register's MinQtSize in a 4:2:2 chroma tree, MinQtSize otherwise);
- mttDepth > 0, partIdx == 1 and the parent's split is TT in the same direction.

allowTt (for each direction, split side s as above) is false if any of:

- s <= 8;
- w > min(MaxTbSizeY, MaxTtSize) or h > min(MaxTbSizeY, MaxTtSize);
- mttDepth >= maxMtt;
- x0 + w > pic_width or y0 + h > pic_height;
- tree is chroma and ca <= 32;
- N3: tree is chroma, cw == 8 and the split is vertical.

The configuration must let every node that crosses the picture's edge split:
MaxMttDepth of at least 1 and MaxBtSize not below MinQtSize in both trees.
Register ranges are in the interface document.

Coding unit
-----------

Luma coding unit::

    if bdpcm_enabled and w <= MaxTsSize and h <= MaxTsSize: intra_bdpcm_luma_flag
    if intra_bdpcm_luma_flag: intra_bdpcm_luma_dir_flag
    else:
        if mip_enabled: intra_mip_flag
        if intra_mip_flag:
            intra_mip_transposed_flag                       bypass
            intra_mip_mode                                  TB, bypass
        else:
            if mrl_enabled and y0 % 128 > 0: intra_luma_ref_idx
            if isp_enabled and intra_luma_ref_idx == 0 and w <= MaxTbSizeY and h <= MaxTbSizeY and w * h > 16:
                intra_subpartitions_mode_flag
            if intra_subpartitions_mode_flag: intra_subpartitions_split_flag
            if intra_luma_ref_idx == 0: intra_luma_mpm_flag (else it is 1)
            if intra_luma_mpm_flag:
                if intra_luma_ref_idx == 0: intra_luma_not_planar_flag (else it is 1)
                if intra_luma_not_planar_flag: intra_luma_mpm_idx
            else:
                intra_luma_mpm_remainder
    residual hand-over
    if res_rsp_tu[0]: lfnst_idx
    if res_rsp_tu[1] and lfnst_idx == 0: mts_idx

Chroma coding unit::

    if bdpcm_enabled and w / SubWidthC <= MaxTsSize and h / SubHeightC <= MaxTsSize:
        intra_bdpcm_chroma_flag
    if intra_bdpcm_chroma_flag: intra_bdpcm_chroma_dir_flag
    else:
        if cclm_enabled: cclm_mode_flag
        if cclm_mode_flag: cclm_mode_idx
        else: intra_chroma_pred_mode
    residual hand-over
    if res_rsp_tu[0]: lfnst_idx

Absent flags are 0 unless stated. MaxTsSize is 1 << log2 MaxTsSize from
``TOOLS``. The ISP split type is 0 without ISP, 1 + intra_subpartitions_split_flag
with it (1 horizontal, 2 vertical).

Binarization and contexts
~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ==========================  ==============================================
syntax element                  binarization                contexts
==============================  ==========================  ==============================================
split_cu_flag                   one bin                     ctxInc = condL + condA + 3 * ctxSetIdx
split_qt_flag                   one bin                     ctxInc = condL + condA + 3 * (cqtDepth >= 2)
mtt_split_cu_vertical_flag      one bin                     see below
mtt_split_cu_binary_flag        one bin                     ctxInc = 2 * vertical + (mttDepth <= 1)
intra_bdpcm_* flags              one bin                     one context each
intra_mip_flag                  one bin                     see below
intra_mip_transposed_flag       one bypass bin
intra_mip_mode                  TB, cMax by sizeId          bypass
intra_luma_ref_idx              TR, cMax 2                  bin 0 ctx 28, bin 1 ctx 29
intra_subpartitions_* flags     one bin                     one context each
intra_luma_mpm_flag             one bin                     one context
intra_luma_not_planar_flag      one bin                     ctxInc = !intra_subpartitions_mode_flag
intra_luma_mpm_idx              TR, cMax 4                  bypass
intra_luma_mpm_remainder        TB, cMax 60                 bypass
cclm_mode_flag                  one bin                     one context
cclm_mode_idx                   TR, cMax 2                  bin 0 ctx 40, bin 1 bypass
intra_chroma_pred_mode          value 4: "0"; 0 to 3:       bin 0 ctx 41, bins 1 and 2 bypass
                                "1" and two bits
lfnst_idx                       TR, cMax 2                  bin 0 ctx 42, bin 1 ctx 43
mts_idx                         TR, cMax 4                  bin k ctx 44 + k
end_of_slice_segment_flag       one terminate bin
end_of_subset_one_bit           one terminate bin
==============================  ==========================  ==============================================

TR with cMax c writes value v as v ones followed by a zero, and leaves the zero
out when v equals c. TB with cMax c (n = c + 1, k = floor(log2 n),
u = 2^(k+1) - n) writes v < u in k bits and v >= u as v + u in k + 1 bits, most
significant bit first. The MIP sizeId is 0 for 4x4, 1 for 4xN, Nx4 and 8x8, and
2 otherwise, and cMax is 15, 7 and 5 for sizeId 0, 1 and 2.

Neighbors. The left neighbor L of the context derivations is the coding unit of
the same tree that covers (x0 - 1, y0), the above neighbor A the one that covers
(x0, y0 - 1). L is unavailable when x0 is 0. A is unavailable when y0 is 0, and
when y0 is the top of the CTU and the row has ``slice_start``.

- split_cu_flag: condL = L available and CbHeight(L) < h; condA = A available and
  CbWidth(A) < w. ctxSetIdx = min((allowBtVer + allowBtHor + allowTtVer +
  allowTtHor + 2 * allowQt - 1) / 2, 2), with the sum taken as a signed number
  and the division rounding toward zero.
- split_qt_flag: condL = L available and CqtDepth(L) > cqtDepth; condA likewise.
- mtt_split_cu_vertical_flag: with V = allowBtVer + allowTtVer and H = allowBtHor
  + allowTtHor, ctxInc is 4 if V > H and 3 if V < H. Otherwise dA = w /
  CbWidth(A) and dL = h / CbHeight(L), as integer divisions (0 when the neighbor
  is larger), and ctxInc is 0 if either neighbor is unavailable or dA == dL, 1 if
  dA < dL, and 2 otherwise.
- intra_mip_flag: ctxInc is 3 if the absolute difference of log2 w and log2 h exceeds 1, else condL + condA with
  cond = the neighbor available and its intra_mip_flag set.

Neighbor entries
~~~~~~~~~~~~~~~~

Neighbor information is kept per 4 luma samples in both trees: a left array of
32 entries (rows of the current CTU) and an above array of 32 entries (columns of
the current CTU), for each tree. After each coding unit its entry is written into
the left entries of the rows it covers and the above entries of the columns it
covers. A lookup of (x0 - 1, y) reads the left entry of row y / 4, a lookup of
(x, y0 - 1) the above entry of column x / 4, and both therefore give the last
coding unit of the tree that covered that row or column. At the start of a CTU
the left arrays hold the previous CTU's entries, and the above arrays hold the
entries that the row above left in the line buffer for this CTU's columns. At
the end of the CTU the above arrays go back to the line buffer.

============  ======================================================================
tree          entry
============  ======================================================================
luma          log2 CbWidth (3 bits), log2 CbHeight (3), CqtDepth (3),
              IntraPredModeY (7), intra_mip_flag (1): 17 bits
chroma        log2 CbWidth (3), log2 CbHeight (3), CqtDepth (3): 9 bits
============  ======================================================================

A luma line-buffer word holds one luma entry in bits 16 to 0. A chroma word
covers 8 luma columns and holds the entries of its two 4-sample columns (the
left one in bits 8 to 0, the right one in bits 17 to 9). A CTU that ends at the
picture's right edge writes only the columns inside the picture. Picture widths
are multiples of 8, so chroma words are always whole.

Intra mode derivation
---------------------

IntraPredModeY follows H.266 section 8.4.2. candA comes from the luma coding
unit covering (x0 - 1, y0 + h - 1) and candB from the one covering
(x0 + w - 1, y0 - 1). A candidate is PLANAR (0) when its neighbor is
unavailable, has intra_mip_flag set, or (for candB only) lies in the CTU row
above (y0 is the top of the CTU). Otherwise it is that coding unit's
IntraPredModeY. The list candModeList[0..4] is:

- candA == candB and candA > 1: candA, 2 + ((candA + 61) % 64),
  2 + ((candA - 1) % 64), 2 + ((candA + 60) % 64), 2 + (candA % 64);
- candA != candB and both > 1, with mn = min and mx = max of the two, the list
  starts with candA, candB and goes on with:

  - mx - mn == 1: 2 + ((mn + 61) % 64), 2 + ((mx - 1) % 64), 2 + ((mn + 60) % 64);
  - mx - mn >= 62: 2 + ((mn - 1) % 64), 2 + ((mx + 61) % 64), 2 + (mn % 64);
  - mx - mn == 2: 2 + ((mn - 1) % 64), 2 + ((mn + 61) % 64), 2 + ((mx - 1) % 64);
  - otherwise: 2 + ((mn + 61) % 64), 2 + ((mn - 1) % 64), 2 + ((mx + 61) % 64);

- exactly one of them > 1, with mx the larger: mx, 2 + ((mx + 61) % 64),
  2 + ((mx - 1) % 64), 2 + ((mx + 60) % 64), 2 + (mx % 64);
- neither > 1: 1, 50, 18, 46, 54.

With intra_luma_mpm_flag, the mode is 0 when intra_luma_not_planar_flag is 0
and candModeList[intra_luma_mpm_idx] otherwise. Without it, the list is sorted
ascending, the mode starts at intra_luma_mpm_remainder + 1, and for each list
entry from the smallest up the mode grows by 1 if it is at least that entry.

A BDPCM coding unit has IntraPredModeY 18 (horizontal, dir flag 0) or 50
(vertical, dir flag 1). A MIP coding unit has IntraPredModeY 0 in its entry and
descriptor, and its intra_mip_flag makes it PLANAR for its neighbors.

Differences and open points
---------------------------

- CCLM. The standard enables cclm_mode_flag in a dual-tree chroma coding unit
  only for some partitions of the collocated luma node. The engine signals it
  whenever ``TOOLS[4]`` is set. A stream whose chroma trees meet the standard's
  condition everywhere, or that has CCLM off, decodes alike.
- Narrow chroma blocks in 4:2:2. Rules N1 to N3 are off for 4:2:2 in this
  revision, so chroma-tree splits that the standard forbids in 4:2:2 can be
  signalled.
- The initialization table above has not been checked against a copy of the
  standard. No conformance bitstream has been decoded, so agreement with the
  standard rests on this note.
- A CTU size of 128 and intra slices only.
