Gulbene-CTD plan
================

Gulbene-CTD decodes the coding-tree syntax of VVC intra pictures for an 8K60
television decoder. Its engines (three in this implementation, see `Size`_)
each decode one CTU row under wavefront parallel processing (WPP). They share a
line buffer of twelve 256x32 SRAM banks
through an arbitrated crossbar and send one 128-bit descriptor per coding unit
to the prediction controller. The transform trees are decoded by the residual
parser next door, which takes each engine's arithmetic-decoder state over a
valid/ready link and returns it.

The block is one flat level, ``gulbene_ctd``, in ASAP7, closed at 850 MHz at the
slow corner (SS, 0.63 V, 100 C). It has about 50,000 placed cells and 18 SRAM
macros in an L-shaped outline, and it is built as a base revision with spare
cells (rev A) and a metal-only stepping (rev B).

Size
----

The engine count is the top's parameter ``ENGINES``, planned at 4 and accepted
from 3 to 5. The first synthesis of the full RTL counted the cells at both
likely values (SS libraries, before scan, spares and repair):

=========  ==============  =======  ======  =========================================
ENGINES    standard cells  flops    SRAMs   bins of every kind per cycle (block)
=========  ==============  =======  ======  =========================================
4          71,243          18,256   20      2.0
3          51,183          13,758   18      1.5
=========  ==============  =======  ======  =========================================

The neighbor store is larger than the plan's estimate, because it keeps both
trees at 4-sample granularity (about 2,600 flops an engine instead of 2,000).
Placement adds the spares (2% of cell area), buffers and repair, which took
earlier blocks of this kind 10 to 15% over the synthesized count. Three engines
then come nearest the specification's 50,000 placed cells, so ``ENGINES`` is 3.
The block decodes 1.5 bins of every kind per cycle (1.28 Gbin/s), which still
leaves about 10,400 coding-tree bins per CTU at 8K60. The line buffer keeps its
twelve banks, which its 8,192-sample width sets, and the engines take six SRAMs.

A second configuration, ``gulbene_ctd4``, is the same RTL with four engines,
for streams of higher bin rate: 2.0 bins of every kind per cycle and 20
SRAMs, with the same clocks, modes, port budgets and targets. The define ``CTD_ENGINES`` sets
``ENGINES`` for the RTL and the testbench, and is 3 where a build does not set
it. Every rule of this specification holds for either count: row ``r`` goes to
engine ``r mod ENGINES``, and the last engine's snapshot seeds engine 0.

This plan is the block's specification. The ports and registers are in
`Gulbene-CTD interface`, the decoded syntax in `Coding-tree syntax`, the
engine's modules in `Engine microarchitecture`, the shared units in `Shared
units`, the floorplan's derivation in `Floorplan`, and the review of this plan
in `Design review`.

Function
--------

The slice-data DMA sends each engine the substreams of its rows. Row ``s`` in
decoding order goes to engine ``s mod ENGINES``. Each substream starts with a
two-word row header that gives the picture, the row's position, its sequence
number, the slice QP, whether the row starts a slice and whether the next row
continues it, and whether its CTUs carry SAO or ALF syntax. Sequence-level
settings (picture size, partition limits and
tool enables) come over the register ring.

For each row an engine:

1. waits until a configuration has been applied and no commit is pending (after
   a core reset the engine also takes no substream word until the host's
   restart);
2. initializes its 48 contexts from the slice QP, or copies the snapshot that
   the row above stored after its first CTU;
3. initializes its arithmetic decoder on the substream's first nine bits;
4. decodes each CTU: the hand-over of the CTU's SAO and ALF syntax where the
   slice has it, the implicit split into 64x64 nodes, then the luma and the
   chroma coding tree of each node, and for each coding unit its intra syntax,
   the residual hand-over, and lfnst_idx and mts_idx;
5. after its first CTU, stores its contexts into its snapshot if the next row
   continues the slice;
6. after each CTU writes the CTU's bottom neighbor entries into the line buffer
   and publishes its progress for the row below;
7. ends the row on end_of_slice_segment_flag or end_of_subset_one_bit and
   discards the rest of the packet.

Wavefront
~~~~~~~~~

Each engine publishes its current row's sequence number with the count of CTUs
that it has written back (64 once the row has ended). Row ``s`` may load the
above entries of CTU ``x`` and decode it when the engine of row ``s-1``
publishes a later row, or row ``s-1`` with at least ``x+1`` CTUs written back.
A published row that has moved on therefore means that the row above is
complete. Every row waits, also one that starts a slice or a picture, because
the line buffer holds one row of entries: a row reads a column only after the
row above wrote it, and writes it only after its own read.

The sequence number counts rows in decoding order across pictures and slices,
modulo 65,536, and starts at 0 after every core reset. The first row of a
picture therefore waits for the last row of the picture before, column by
column, and a row never takes a row of an earlier picture for a later one. The
test is a 16-bit difference, so it holds while the rows in flight span fewer
than 32,768 sequence numbers.

Snapshots
~~~~~~~~~

After its first CTU, and only if its header says that the next row continues
the slice, engine ``e`` drains its write buffer and copies its contexts into
its snapshot macro. A snapshot-valid flag is set when the store completes and
cleared when engine ``(e+1) mod ENGINES`` has read the snapshot into its own
context macro. The load waits for the flag and the next store waits for it to
clear. The flags clear at a core reset. A row that takes no snapshot (the last
row of a picture, a row before a new slice) leaves nothing behind for the next
picture.

Residual hand-over
~~~~~~~~~~~~~~~~~~

At each coding unit's transform tree the engine sends its range, offset and
bit position with the coding unit's size, tree type, ISP split, MIP and BDPCM
flags, and waits. In a slice with SAO or ALF, the engine sends the same state at
the start of every CTU with the CTU's position and a request type of 1, and the
parser decodes the CTU's ``sao( )`` and ALF syntax, which come ahead of the
coding tree in the same substream. The residual parser returns its state after the transform
tree and two flags that say whether lfnst_idx and mts_idx follow. The engine
skips its input forward to the returned bit position. The parser holds at most
one request per engine. The engine keeps its response ready high whenever it is
out of reset and drops a response that arrives with no request outstanding, so
a core reset cannot leave the link one answer behind.

Configuration
~~~~~~~~~~~~~

The ring node writes configuration into ring-side registers and sends the whole
set to the core on a commit, through a request and acknowledge handshake. The
core stages the copy. While it waits, engines finish their rows and start no new
one, and the copy is applied on the first cycle in which every engine is idle.
After a core reset the core holds a configuration-lost bit, and the ring node
sends its last committed set again while it sees that bit, so that even a reset
shorter than a ring period is seen. The core also keeps its substream inputs
closed after a core reset, because the DMA may still hold the middle of a row,
until the host has flushed the DMA and written ``RESTART``. The restart travels
as a mark on the next transfer of the committed set. A transfer that is
already up when the core leaves reset is acknowledged and dropped, since it may
date from before the reset. Status flags cross back through synchronizers and
counters through a handshake.

Resets
~~~~~~

``rst_n`` resets the core alone and ``ring_rst_n`` the ring alone. Each is
synchronized to its clock on both edges by two flops, so the synchronized reset
asserts and releases on a clock edge. Every flop uses it as a synchronous
reset, because ASAP7 has no scan flop with an asynchronous reset, and each clock
gate is forced on while its domain is in reset, so gated flops see the reset.
While a side is in reset no port on it accepts or offers a transfer, and since
the ports are forced low by the synchronized reset, they change only on their
clock's edges and a receiver that is not in reset never sees them change inside
its setup window. The minimum reset pulse is two periods of the domain's clock,
with the clock running. The outcome of each
reset is given in the interface document.

Micro-architecture
------------------

The bin loop
~~~~~~~~~~~~

A regular bin takes two cycles. The context macro is single-port, so each bin
reads its context in its first cycle (A) and the previous bin's updated state is
written back in the second (B) from a one-entry write buffer. A bin whose
context equals the previous bin's takes the state from the buffer.

=====  ==================================================================  ==================
cycle  work                                                                estimate at SS
=====  ==================================================================  ==================
A      macro read (218 ps typical, with a 10% derate), write-buffer        about 750 ps
       bypass, pState, LPS range (4x6 product), MPS range and its
       compare with the offset; the bin is registered at the end of A
B      renormalization, state update into the write buffer, and the        about 400 ps
       final 2:1 select of the next context address into the macro
=====  ==================================================================  ==================

The offset compare sits in cycle A, so the bin leaves a register at the start
of B and the select of the next context has nearly the whole of B. Synthesis of
the decoder alone at SS put cycle A at 745 ps with the macro's 240 ps.

The available time per cycle is the 1,176 ps period less the 35 ps setup
uncertainty, 1,141 ps. The next bin's context is computed for both values of the
current bin in cycle A, from registered walker state, split legality and
neighbor compares, so the bin drives only a final 2:1 select in cycle B. Split
legality is computed once per node and registered. It must keep at least 0.20 ns
of slack after routing at SS, because rev B adds about 25 gates to it.

Bypass and terminate bins are decoded one per cycle, which lifts the workload's
bins of every kind above 0.5 per decoding cycle. Each of them is still a
decoding cycle without a regular bin, as is every coding-unit boundary,
implicit split and snapshot copy. An engine therefore decodes fewer than one
regular bin every two decoding cycles, which misses the specification's rate.
The miss is listed as pending (`Verification`, Throughput).

Throughput
~~~~~~~~~~

With three engines at 0.5 bins of every kind per cycle the block decodes 1.5
bins per cycle, or 1.28 Gbin/s at 850 MHz. An 8K60 picture stream (7,680 x
4,320 at 60 pictures per second) has 60 x 34 CTUs per picture, or 122,400 CTUs
per second, which leaves about 10,400 coding-tree bins per CTU.

The testbench's workload run reads each engine's bin and decoding-cycle counters
over the ring and prints the lowest ratio, bins of every kind per decoding
cycle, as ``engine_bins_per_cycle``. Its goal is 0.5 or more. The counters do
not tell regular bins from the others, so the regular bins per decoding cycle
are measured by the project check ``regular-bins``, which takes each engine's
bins by kind from the reference model (`Project checks`, Regular-bin rate).

Above-row reads
~~~~~~~~~~~~~~~

A line-buffer read takes four cycles without contention: the request register
in the engine, the crossbar register at the bank, the macro access, the
response register at the bank and the engine's register. Columns interleave
over banks by their low bits, so engines that are one or two CTUs apart rarely
meet on a bank. A CTU needs 32 luma and 16 chroma reads and as many writes,
which the second above array hides behind the decoding of the CTU before.

Memories
~~~~~~~~

================  ========  ===============  ===============================================
macro             count     wrapper          contents
================  ========  ===============  ===============================================
fakeram7_64x28    3         context store    the engine's 48 contexts, 28 bits each
fakeram7_64x28    3         snapshot         the contexts after the row's first CTU
fakeram7_256x32   8         luma bank        above-row luma entries, one per 4 columns
fakeram7_256x32   4         chroma bank      above-row chroma entries, two per 8 columns
================  ========  ===============  ===============================================

The kit's Liberty for these macros is typical only, so every SRAM timing figure
is an estimate and carries a 10% derate. The 64x28 macro ships no simulation
model, so the project's own model stands in.

Clocks and modes
----------------

=============  ==========  ====================================================
clock          period      use
=============  ==========  ====================================================
``clk``        1.176 ns    every engine, the line buffer, WPP and core control
``ring_clk``   10 ns       the ring node; asynchronous to ``clk``
=============  ==========  ====================================================

The modes are ``func`` (``test_mode`` and ``scan_en`` 0) and ``shift`` (both 1,
both clocks at 10 ns). Setup uncertainty is 35 ps and hold uncertainty 8 ps.
Setup is timed at SS and hold at SS and FF, with 5% OCV derates on cells and
nets, and 10% on the macros.

``clk`` enters on the left edge at mid-height of the elbow and one tree drives
every register and macro of the core. Clock gates stop idle engines, the
neighbor arrays, the input FIFOs and the crossbar registers. The macros are
hung on the register tree after it is built. Targets are 60 ps of skew and
350 ps of insertion delay at SS, measured by the project's own script.

Scan has nine chains, ``scan_in[7:0]`` on ``clk`` and ``scan_in[8]`` on
``ring_clk``, so no chain mixes clocks. Flops are swapped to scan flops after the
floorplan, stitched by location after the first global placement, and
stitched again along the clock tree once it is built, so that neighbours in a
chain share a clock leaf. No chain ends on a synchronizer's first stage.

Port budgets
~~~~~~~~~~~~

==============  ===========  =====================================================
ports           budget       where the register sits
==============  ===========  =====================================================
``sub_``        470 ps       input FIFO of each engine, next to its notch pins
``res_``        530 ps       request and response registers next to the notch pins
``cu_``         590 ps       descriptor output registers at the bottom edge
``ring_``       4 ns         ring node at the left edge, on ``ring_clk``
test ports      40% of       left edge
                the period
==============  ===========  =====================================================

A budget is the delay outside the block, counted from the mean clock arrival
at the registers. An input with a 470 ps budget leaves 1,176 - 470 - 35 =
671 ps for the pin's buffer, the wire and the register's setup, so each port
register sits within about 50 um of its pin. The descriptor ports leave 551 ps,
which is why engines 0 and 1 put their output registers in the band along the
elbow's bottom edge.

Crossings
~~~~~~~~~

Every path between ``clk`` and ``ring_clk`` is a synchronizer, a handshake or
data held stable under a handshake. Each has a maximum delay of one core period
(1.176 ns) in the constraints, with no hold check, and no logic between the
launching flop and the first synchronizer stage.

Floorplan
---------

The outline is the bounding rectangle less its upper-right quarter, which the
slice-data DMA takes. The notch has no rows, cells, wires, straps or pins.

- The elbow (lower-left quarter) holds the eight luma banks as two tiers of two
  back-to-back pairs, with the crossbar beside them. The four chroma banks stand
  as two pairs at the inner ends of the two arms, next to the elbow.
- The upper arm holds engines 0 and 1, top to bottom, against the notch's
  vertical inner edge. The lower arm holds engine 2 against the notch's
  horizontal inner edge (with four engines it would hold engines 2 and 3). Each engine's context macro sits at
  the middle of its bin-loop logic, and its snapshot macro on the side toward
  the next engine.
- Substream and residual pins sit on the notch's inner edges in front of their
  engines, descriptor pins on the bottom edge, and the ring, clocks, resets and
  test ports on the left edge. The outer top and outer right edges carry no
  pins.

The size follows from the starting utilization of 53%, spare cells included,
counted over the L with the macros, on the netlist after the scan swap. The
elbow must be at least 92 um tall for two tiers of 42 um banks with their band
and halos. The derivation is in the floorplan document.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 16a0077. Later RTL changes need a reason from a
report, a review or a failing test. The second review of this plan (see
`Design review`) led to three such changes, after which rev A was built and
signed off again with the same outline: the CTU filter request, the restart
after a core reset, and reset synchronizers that also assert on a clock edge.
The outline frozen at 16a0077, from that
commit's netlist (51,807 cells, 9,103 um2 of cells after the scan swap and
4,740 um2 of macros) at 53% over the core L, is:

=================================  =========================================
item                               value
=================================  =========================================
bounding rectangle                 197.64 x 184.14 um (36,393.4 um2)
notch (upper-right quarter)        98.82 x 92.07 um (9,098.4 um2)
die (the L)                        27,295.1 um2
core (the L inset by 1.08 um)      26,475.1 um2
=================================  =========================================

Power
-----

The grid uses M1 to M7 only: rails on M1 and M2, straps on M5 and M6, macro
grids of M5 straps across the macros' M4 pins, and M7 straps that are the
block's supply pins. M8 and M9 stay empty for the chip's grid, whose M8 straps
drop vias onto our M7 pins at the pitch that the integration notes assume.

The macros draw 45 mW (3 mW for each 256x32 bank and 1.5 mW for each 64x28
macro). With about 20 mW of logic the block averages about 3 W/mm2, so the 3%
static drop per rail (21 mV at the typical 0.7 V) needs denser straps over the
banks. The drop budget is the block's alone, since the chip's grid above M7 has
its own share.

Revision B
----------

Rev A carries spare cells of about 2% of cell area, spread over the outline with
extra density next to each engine's split legality and next to the core side of
the status crossing. Spare flops hang on existing clock leaves and sit in the
scan chains, some on ungated core leaves beside the status crossing, since the
rev B flag must be set by any engine at any time. Rev A also carries the
reserved status bit ``STATUS[2]``, whose whole path from a kept tie in the core
through the status crossing to the ring's read data is built, so that the rev B
flag only rewires its source.

Rev B carries two changes, both as a script on rev A's routed database with the
patched RTL as a patch under ``eco/``:

1. Split legality applies the narrow-chroma rules N1 to N3 in 4:2:2 too (about
   25 gates, on the bin loop).
2. A sticky status flag in ``STATUS[2]``, readable on the ring, is set when a
   coding tree's multi-type depth exceeds the sequence's MaxMttDepth (about 12
   gates and one flop).

Rev B uses spare cells and metal only, and a KLayout XOR of every layer below
M1 against rev A must be empty. The patch, the metal change and its sign-off
are described in `Revision B`.
