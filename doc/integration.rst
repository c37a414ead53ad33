Integration notes
=================

These notes are for the chip team that places ``gulbene_ctd`` beside the
slice-data DMA, the residual parser and the prediction controller. The ports
and registers are specified in the interface document, and the block's
floorplan in the floorplan document.

Placement at the top
--------------------

- The block is an L: its bounding rectangle less the upper-right quarter. The
  DMA is expected to sit in that notch, beside the memory interface.
- Substream and residual pins sit on the notch's two inner edges, in front of
  their engines: engines 0 and 1 on the vertical inner edge, engine 2 on the
  horizontal one. The DMA and the residual parser should be placed there.
- Descriptor pins are on the bottom edge, toward the prediction controller.
- The ring, both clocks, both resets and the test ports are on the left edge.
  The outer top and outer right edges carry no pins.
- Signals use M1 to M7. M8 and M9 are free over the whole outline for the
  chip's grid and for routing over the block.
- The pins on the notch's inner edges sit 0.072 um inside the edge, so that the
  block's router holds its spacing to the notch. The top's wires reach them
  across that gap.

Abstract and timing views
-------------------------

``make views`` writes the views from the routed database. The abstract
(``gulbene_ctd.lef``) has ``SIZE 197.64 BY 184.14``, the bounding rectangle,
as LEF requires. The L itself is given as an obstruction on the ``OVERLAP``
layer, two rectangles that the flow takes from the die polygon by query:

- the lower part, 0 to 197.64 um by 0 to 92.07 um;
- the left part of the upper half, 0 to 98.82 um by 92.07 to 184.14 um.

The same two rectangles obstruct the implant and well layers, ``Gate``,
``Active`` and M1 to M7. Nothing is obstructed in the notch, and nothing on
V7, M8, M9 or ``Pad``, so the chip can place the DMA in the notch and run its
grid and its wires over the block. The signal pins and the M7 supply pins are
those of the layout.

The kit's technology LEF has its ``OVERLAP`` layer commented out. Read with
it, the footprint obstruction is skipped with a warning and the rest of the
abstract is read, so a placer then sees the bounding rectangle. The chip's
technology LEF must define the ``OVERLAP`` layer for the notch to be free for
placement.

The Liberty views (``gulbene_ctd_slow.lib``, ``_fast`` and ``_typical``) give
the footprint's area, 27,295.07 um2, rather than the 14,938.7 um2 of cells and
macros that the model writer computes, because the chip plans its floor with
the area that the block takes.

Hand-off views
--------------

``make signoff`` writes each level's views from its own routed database, each
timing view in a session of its own at one corner. Rev B changes metal only,
so its GDS and netlist replace rev A's and the other views stay rev A's.

=======================================  =====================================  =====================================
view                                     ``gulbene_ctd``                        ``gulbene_ctd4``
=======================================  =====================================  =====================================
folder                                   ``build/flow/views``                   ``build/gulbene_ctd4/flow/views``
GDS, top cell                            ``gulbene_ctd.gds``, ``gulbene_ctd``   ``gulbene_ctd4.gds``, ``gulbene_ctd4``
abstract, macro                          ``gulbene_ctd.lef``, ``gulbene_ctd``   ``gulbene_ctd4.lef``, ``gulbene_ctd4``
Liberty at SS, FF and TT                 ``gulbene_ctd_slow.lib``, ``_fast``,   ``gulbene_ctd4_slow.lib``, ``_fast``,
                                         ``_typical``                           ``_typical``
netlist, module                          ``gulbene_ctd.v``                      ``gulbene_ctd4.v``
parasitics                               ``gulbene_ctd.spef``                   ``gulbene_ctd4.spef``
SDC, functional and scan shift           ``gulbene_ctd_func.sdc``,              ``gulbene_ctd4_func.sdc``,
                                         ``gulbene_ctd_shift.sdc``              ``gulbene_ctd4_shift.sdc``
rev B GDS and netlist                    ``build/revb/flow/views``,             ``build/gulbene_ctd4/revb/flow/views``,
                                         ``gulbene_ctd.gds``, ``.v``            ``gulbene_ctd4.gds``, ``.v``
bounding rectangle                       197.64 x 184.14 um                     239.004 x 187.38 um
notch, from its lower left corner        98.82 x 92.07 um, from (98.82, 92.07)  119.502 x 93.69 um, from
                                                                                (119.502, 93.69)
=======================================  =====================================  =====================================

The SDC files are written by the router from the block's own constraints on
the routed database, so their port delays count from a named register of the
layout. The corner-named SDC files beside them (``_slow.sdc`` and so on) are
the functional constraints without the driving cell and load, from which the
timing views were written.

Four-engine derivative
----------------------

The derivative ``gulbene_ctd4`` is the same RTL with four engines. Its views
name the cell ``gulbene_ctd4`` (``gulbene_ctd4.lef``, ``gulbene_ctd4_slow.lib``
and so on), so that both configurations can stand in one library. Its ports
are those of the base with four slices in each engine vector.

=====================================  ==================================
item                                   ``gulbene_ctd4``
=====================================  ==================================
bounding rectangle                     239.004 x 187.38 um (44,784.6 um2)
notch (upper-right quarter)            119.502 x 93.69 um, from
                                       (119.502, 93.69) to the far corner
L                                      33,588.4 um2
substream and residual pins            engines 0 and 1 on the notch's
                                       vertical inner edge, engines 2 and
                                       3 on its horizontal inner edge
=====================================  ==================================

The notch is 20.7 um wider and 1.62 um taller than the base's, and the DMA
placed there must fit it. The other edges carry what they carry in the base.

Clocks and resets
-----------------

=============  ========  ======================================================
port           period    notes
=============  ========  ======================================================
``clk``        1.176 ns  drives every core register and macro; 60 ps skew and
                         350 ps insertion are the block's targets at SS
``ring_clk``   10 ns     asynchronous to ``clk``; the ring node only
=============  ========  ======================================================

Both resets are active low and may be asserted at any time, each alone. Each is
synchronized inside the block on both edges, so the top needs no synchronizer
of its own, and the block's outputs change only on their clock's edges also
when a reset falls. A pulse must last two periods of the domain's clock with the
clock running. After a core reset the ring resends the last committed
configuration by itself, but the substream inputs stay closed until the host
has flushed the slice-data DMA, restarted it at the first row of a picture with
``row_seq`` 0, and written ``RESTART`` (the interface document gives the
sequence). After a ring reset the host must write and commit a configuration
before the next core reset.

Timing budgets
--------------

The block meets its timing with these delays outside it, counted from the mean
clock arrival at the block's registers:

=====================  ==========  ============================================
ports                  budget      outside the block
=====================  ==========  ============================================
``sub_``               470 ps      the DMA, adjacent
``res_req_``,          530 ps      the residual parser
``res_rsp_``
``cu_``                590 ps      the prediction controller, across the die
``ring_``              4 ns        on ``ring_clk``
test ports             40% of the  scan, and every port in scan shift
                       period
=====================  ==========  ============================================

Inputs are driven by a cell no stronger than ``BUFx2_ASAP7_75t_L`` and outputs
see 5 fF at most, as the constraints state.

Traffic rules
-------------

- Row ``s`` in decoding order, counted from 0 after each core reset, goes to
  engine ``s mod ENGINES``.
- The residual parser may hold one request per engine. It answers on the same
  engine's response port and reads the same substream from the DMA on its own.
- A commit during decoding is applied once every engine has finished its row,
  and no new row starts meanwhile.

Power
-----

The block's supply pins are its vertical M7 straps (VDD and VSS, in pairs
every 5.4 um). The chip's M8 straps are expected to run horizontally across
them and drop vias at every crossing. We assume M8 straps 1.6 um wide, VDD and
VSS alternating 10.8 um apart, so that each supply repeats every 21.6 um, with
the first VDD strap centred 5.4 um above the block's bottom edge. The block's
static IR drop was analysed with current fed only at those crossings (234 VDD
and 216 VSS points), and the 3% drop per rail is the block's own share: the
chip's grid above M7 needs its own budget. A coarser M8 pitch at the top must be
analysed again with the block.

The macros draw 3 mW for each 256x32 bank and 1.5 mW for each 64x28 macro
(45 mW in all), mostly in the elbow, so the chip's straps over the elbow should
not be thinner than elsewhere.

Scan
----

Nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk`` and
``scan_in[8]`` to ``scan_out[8]`` on ``ring_clk``. In scan shift,
``test_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns. The scan
flops have an inverting output, so a chain's output is the input inverted as
many times as the chain has flops, which the chain file in the build states.
