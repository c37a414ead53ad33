Floorplan
=========

Gulbene-CTD is placed in an L: the bounding rectangle less its upper-right
quarter, which the slice-data DMA takes. The lower-left quarter (the elbow)
holds the line buffer's luma banks and the crossbar, the upper arm holds engines
0 and 1, and the lower arm holds the other engines. Each engine faces its own
stretch of the notch's inner edges, where its substream and residual pins sit.
The notch has no rows, cells, wires, straps or pins.

The flow that builds this is in ``flow/``, one script per stage, with the
settings by stage in ``flow/settings.tcl``. This note derives the sizes and
margins that those settings hold.

.. image:: placed_layout.png
   :alt: The placed trial netlist: luma banks in the elbow, chroma pairs at the
         inner ends of the arms, and the context and snapshot macros among the
         engines' cells.

Outline
-------

The outline's height follows from the elbow and its width from the area.

We fill the core L to 53%, counting the cells of the netlist after the scan
swap, the spare cells and the macros. The core is the L inset by a margin of
1.08 um (four rows) on every edge, the notch's inner edges included. With a die
of width ``W`` and height ``H`` and the margin ``m``, the core L has the area

.. code-block:: text

   A = (W - 2m)(H/2 - 2m) + (W/2 - 2m) H/2

so for a given ``H`` the width is

.. code-block:: text

   W = (A + 2m (H/2 - 2m) + m H) / (3H/4 - 2m)

snapped up to 0.108 um, so that the notch's corner falls on a site.

The elbow must hold two tiers of 42 um banks above the descriptor band, which
sets ``H/2`` to 92.07 um (341 rows, see `Elbow`_). The planning estimate then
gives:

=====================================================  =============
item                                                   area (um2)
=====================================================  =============
14,000 scan flops (SDFHx1, 0.3645 um2)                 5,103
36,000 other cells at about 0.08 um2                   2,880
spare cells, 2% of the cells                           160
12 banks (fakeram7_256x32, 8.36 x 42 um)               4,213
8 context and snapshot macros (fakeram7_64x28)         702
total                                                  13,058
core L at 53%                                          24,638
=====================================================  =============

which is a die of 184.14 x 184.14 um. The flow does this sum itself on each
run until the outline is frozen: ``flow/floorplan.tcl`` takes the netlist's cell
areas, counts every flop at its scan twin's area, adds the spare share and the
macros, and prints the outline and the utilization in its log. At RTL freeze we
copy the width and height of that run into ``die_width`` and ``die_height`` in
the settings, and the outline no longer moves. The floorplan check then holds
the netlist to 53% within 1.5 points.

The first synthesis of the whole RTL (the trial netlist) came out larger than
the estimate, mostly in flops:

=====================================================  ==========  =============
item                                                   estimate    trial netlist
=====================================================  ==========  =============
standard cells                                         50,000      70,990
flops                                                  14,000      18,140
cell area after the scan swap (um2)                    7,983       12,255
macros (um2)                                           4,915       4,916
core L at 53% (um2)                                    24,638      32,862
die (um)                                               184.14 x    244.62 x
                                                       184.14      184.14
=====================================================  ==========  =============

The elbow's height does not depend on the area, so the extra area widens both
arms. The RTL was still changing at that synthesis, so the outline is not yet
frozen.

Elbow
-----

Macros stand on a grid of 2.16 um, the least common multiple of the row height
(0.27 um) and the M4 track pitch (0.048 um), so that the banks' M4 pins sit on
the router's tracks and their edges on row boundaries.

Up the elbow:

==============================================  ======  ============
band                                            height  top (um)
==============================================  ======  ============
core margin                                     1.08    1.08
descriptor band (port registers of engines      5.40    6.48
0 and 1, 260 flops, about 100 um2)
first tier of luma banks                        42.00   48.48
gap to the next 2.16 um step                    1.20    49.68
second tier of luma banks                       42.00   91.68
to the next row boundary                        0.39    92.07
==============================================  ======  ============

The 1.2 um between the tiers lies inside the banks' halos, so it holds no rows.

Across the elbow:

==============================================  ======  ============
band                                            width   right (um)
==============================================  ======  ============
core margin                                     1.08    1.08
left band (ring node, clock entry)              18.36   19.44
first luma column, a back-to-back pair          16.72   36.16
channel between the columns                     20.00   56.16
second luma column                              16.72   72.88
crossbar, up to the notch's corner              rest    ``W/2``
==============================================  ======  ============

Each pair is an R0 bank with its pins on the left and an MY bank with its pins
on the right, so the backs touch and every bank's pins face a channel. The left
band and the channel are wider than the 14 um that a row piece needs to hold a
tap, with the 2.16 um halo on each side. Narrower row pieces are dropped, since
a cell there would be out of a tap's reach.

Macros
------

=======================  ======  ================================================  ===========
macro                    count   place                                             orientation
=======================  ======  ================================================  ===========
luma bank                8       elbow, two tiers of two back-to-back pairs        R0 and MY
chroma bank              2       foot of the upper arm, above the second column    R0 and MY
chroma bank              2       left end of the lower arm, on the first tier      R0 and MY
context macro            1 each  centroid of its engine's region less the banks    R0
snapshot macro           1 each  its engine's side toward the next engine          R0
=======================  ======  ================================================  ===========

The flow finds the macros by master and name (``*u_line_buffer*`` with
``*luma*`` or ``*chroma*``, and ``*context*`` or ``*snapshot*`` for the 64x28
macros, with the engine's index taken from the name) and stops unless it finds
eight luma, four chroma and one context and one snapshot macro per engine.

Engine ``e``'s region is the top or bottom half of the upper arm for engines 0
and 1, and an equal share of the lower arm, left to right, for the others. The
context macro goes to the centroid of that region less the bank keep-outs,
where the placer gathers the bin loop around it. The snapshot macro goes to the
region's bottom (engine 0), its corner by the elbow (engine 1), its right end
(engine 2) or its top left corner (the last engine, toward the elbow that its
registered link to engine 0 crosses). Each small macro takes the nearest spot
on the grid that is clear of the other keep-outs and leaves no row piece beside
it between 7 and 14 um wide. Shorter pieces cost little area and are dropped
with the others.

The halo is 2.16 um to the sides, where the pins are, and 1.08 um above and
below. Rows are cut by the same halo.

Pins
----

=====================================  ===========================  =====  ======
ports                                  edge                         layer  count
=====================================  ===========================  =====  ======
``sub_``, ``res_`` of engines 0 and 1  notch's vertical inner edge  M4     191 each
``sub_``, ``res_`` of engines 2 and 3  notch's horizontal inner     M5     191 each
                                       edge
``cu_`` of every engine                bottom                       M5     130 each
clocks, resets, test ports, ``ring_``  left edge of the elbow       M4     42
=====================================  ===========================  =====  ======

Each engine's link pins spread evenly over the stretch of edge beside its own
region, 4 um clear of its ends, which gives about one pin for every four or
five tracks. The descriptor pins of engines 0 and 1 share the elbow's bottom
edge, and those of the other engines lie below their regions. ``clk`` sits at
the elbow's mid-height, with the test ports below it and the ring ports above.
The outer top and outer right edges carry no pins.

The routing blockages over the notch stand back from its inner edges by each
layer's spacing, so that a pin on those edges stays legal and no wire fits
between the edge and the blockage.

Power grid
----------

==========  ======  ======  ====================================================
layer       width   pitch   use
==========  ======  ======  ====================================================
M1, M2      0.018   0.54    rails along the rows
M5          0.12    5.4     core straps
M6          0.288   5.4     core straps, also across the macros
M7          0.544   10.8    straps that are the block's supply pins
M5          0.12    2.16    over the macros, across their M4 supply pins
==========  ======  ======  ====================================================

The pitch is that of a pair of straps, one for each supply. The banks draw 36
of the block's 68 mW, so their grid is two and a half times as dense as the
core's. M8 and M9 stay empty for the chip's grid. The vias from M6 to M7 stand
on a cut pitch of 0.078 um, because the default array breaks the V6 spacing of
0.045 um. The macro grids' halo is half the rows' cut, so that core straps still
cross the rails next to each macro.

OpenROAD's static analysis of the trial netlist's placement, at TT with the
tool's default activity (88 mW, 41 mW of it in the macros) and fed along every
M7 strap, gave a worst drop of 1.5% on VDD (at engine 1's snapshot macro) and
0.9% on VSS. This is an estimate: the macros' power comes from their typical
views, and sign-off feeds the grid only where the chip's M8 straps cross it,
which adds to the drop. The sign-off ``ir`` check on the routed layout decides.

Taps are TAPCELL cells, also at the row ends, every 25 um along the rows.

Scan
----

After the power grid, every flop is swapped for its scan twin (DFFHQNx1 to x3
for SDFHx1 to x3). Both have QN only, so every stage of a chain inverts. The
reset synchronizers keep their asynchronous flops and stay out of the chains,
and the swap stops on any other flop without a twin.

After the first global placement and the spare cells, the flops are stitched by
location. Each is traced through clock gates and buffers to ``clk`` or
``ring_clk``. The core flops are ordered along a Hilbert curve over the die and
cut into eight runs of equal length, chains 0 to 7, and the ring flops make
chain 8, so no chain mixes clocks and none needs a lockup latch. A synchronizer's
first stage (a flop fed by a flop on the other clock alone, or by a tie, as the
reserved status bit's is until rev B) is always followed by its own second
stage, so it never ends a chain and drives nothing outside its synchronizer. Each chain starts at
``scan_in[i]`` and ends at the buffer of ``scan_out[i]``, which then takes the
chain in place of the netlist's constant.

``scan_en`` drives a tree of buffers, each with at most 20 loads from nearby
flops.

``build/flow/scan_chains.txt`` gives the order for the scan shift simulation:
for each chain a line ``chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH``, then its
flops one a line, from the scan input to the scan output.

Spare cells
-----------

Spares are added after global placement, in clusters of 13 gates (NAND2, NOR2,
INV, AND2, OR2, NAND3, AO22, AOI22, OAI21 and XOR2), two scan flops and one
tie-low cell that ties every input. Their area is 2% of the cell area.

- Four clusters each stand around every engine's split legality (cells or nets
  named ``*legality*``), and four around the core side of the status crossing
  (the core flops that feed a synchronizer on ``ring_clk``).
- The rest are spread on a square grid over the rows of the L.

Spare flops take the clock net of the nearest flop, so they land on an
existing leaf of the tree, and those at the status crossing take the ungated
core clock, since the rev B flag must be set by any engine at any time. They
sit in the chains like any other flop. The spare gates and ties are
``dont_touch``, and the spare flops are not, so that the tree builder can take
them.

The synthesized netlist is flat and names only registers, so split legality,
which has none, is found by name only when synthesis keeps its hierarchy. Until
then its clusters go to the engine's context macro, at the middle of the bin
loop, with a warning in the log.

Placement
---------

Global placement is timing-driven at a target density of 0.65, with the func
constraints at SS. Detailed placement follows the stitch, after a repair of
slew, capacitance and fanout. The last stage reports the worst slack and the
total negative slack at SS, with the ten worst paths and any electrical
violations, in ``build/flow/detail_place_timing.rpt``. Repairs use no SLVT
cell, so the SLVT share stays what synthesis chose.

The flow stops when a constraint of the func SDC matches nothing, when an
endpoint is unconstrained or unclocked (the open scan pins aside, before the
stitch), when a macro is outside the core L or overlaps another, and when a
supply pin is unconnected.

Floorplan check
---------------

``flow/check_floorplan.py`` holds the placed design and the settings to these
targets in CI:

- the outline is the bounding rectangle less its upper-right quarter, with an
  elbow of at least 92 um;
- utilization over the core L is 53% within 1.5 points, from the netlist after
  the scan swap, the spare cells and the macros;
- the notch holds no row, cell, pin or strap, and nothing lies outside the L;
- no cell lies in a macro's halo, and no macro enters the left or bottom band;
- the banks are R0 or MY, back to back, with their pins clear, in two luma
  tiers and at the two arms' inner ends, and each context and snapshot macro is
  in its engine's region, the snapshot toward the next engine;
- every pin is on its planned edge and stretch, ``clk`` at the elbow's
  mid-height, and none is on the outer top or right edge;
- nothing is routed above M7, and the supply pins are on M7;
- the nine chains are connected in the listed order on one clock each, cover
  every scan flop and end on no synchronizer's first stage;
- every SE pin is reached from ``scan_en`` through buffers.

With ``--self-test`` it also checks five bad copies of the placed design (a
pin moved to the outer top edge, a cell moved into the notch, a bank turned
R180, two flops of a chain swapped, and a chain cut short to end on a
synchronizer's first stage) and fails unless each is caught. A check that
cannot run counts as failed.
