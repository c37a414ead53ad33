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

The first synthesis of the whole RTL (the trial netlist, four engines) came
out larger than the estimate, mostly in flops. Three engines were then chosen,
as the plan explains, and the netlist of the RTL freeze (commit 16a0077) set the
outline:

=====================================================  ==========  =============  =============
item                                                   estimate    trial netlist  RTL freeze
                                                                   (4 engines)    (3 engines)
=====================================================  ==========  =============  =============
standard cells                                         50,000      70,990         51,807
flops                                                  14,000      18,140         13,758
cell area after the scan swap (um2)                    7,983       12,255         9,103
macros (um2)                                           4,915       4,916          4,740
core L at 53% (um2)                                    24,638      32,862         26,475
die (um)                                               184.14 x    244.62 x       197.64 x
                                                       184.14      184.14         184.14
=====================================================  ==========  =============  =============

The elbow's height does not depend on the area, so the extra area widens both
arms. The outline is frozen at 197.64 x 184.14 um less the 98.82 x 92.07 um
notch, a die of 27,295 um2, and ``die_width`` and ``die_height`` hold it in the
settings.

Four-engine derivative
----------------------

The derivative ``gulbene_ctd4`` is the same top with four engines, placed by
the same scripts. Its own settings, in ``flow/levels/gulbene_ctd4.tcl``,
override the base's stage by stage. Its outline follows the same rule, on its
own netlist after the scan swap:

=====================================================  ==============
item                                                   four engines
=====================================================  ==============
standard cells (synthesis)                             69,771
flops                                                  18,216
cell area after the scan swap (um2)                    12,156.7
spare cells, 2% (um2)                                  243.1
macros, 12 banks and 8 small macros (um2)              4,915.7
core L at 53% (um2)                                    32,672.1
die (um)                                               239.004 x 187.38
bounding rectangle (um2)                               44,784.6
notch (um)                                             119.502 x 93.69
=====================================================  ==============

The height comes from the elbow and the power feeds, not from the area. Two
tiers of banks need ``H/2`` of 92.07 um, as in the base. The chip's M8 VDD
straps cross at y = 5.4 + 21.6k um, so in the base the strap at 91.8 um ends
0.8 um above the lower arm's M7 straps and the arm's top band has no VDD feed
of its own. With two engines in the lower arm, both of their snapshot macros
would stand in that band. We raise the half-height to 93.69 um (347 rows), so
that the VDD strap at 91.8 um lands whole on the lower arm, beside the VSS
strap at 81.0 um. The width then follows from the area, and the extra area of
the fourth engine widens both arms. The outline is frozen in the derivative's
settings from its first synthesis, since the RTL was already frozen.

The lower arm holds engines 2 and 3 on equal halves of its length, so each
engine's region is about 60 um wide. The crossbar's longest way is from engine
3's far end to the elbow's banks, and the snapshot link from engine 3 back to
engine 0 runs from the lower arm's right half, across the elbow, to the top of
the upper arm, about 200 to 260 um. Both are registered at each end, and the
placed timing shows them with more than 450 ps of slack (see the derivative's
run record).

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

The router takes the notch for an obstruction and holds the wide-metal
spacing of M4 and M5 (0.072 um) to it. The pins on the notch's inner edges
therefore end 0.072 um inside the edge, which leaves the router no marker to
mend there. The pins on the outer edges touch the die's edge as usual.

Power grid
----------

==========  ======  ======  ====================================================
layer       width   pitch   use
==========  ======  ======  ====================================================
M1, M2      0.018   0.54    rails along the rows
M5          0.12    5.4     core straps
M6          0.288   5.4     core straps, also across the macros
M7          0.544   5.4     straps that are the block's supply pins
M5          0.12    2.16    over the banks, across their M4 supply pins
M5          0.312   2.16    over the context and snapshot macros, across their
                            M4 supply pins
==========  ======  ======  ====================================================

The pitch is that of a pair of straps, one for each supply. The banks draw 36
of the block's 68 mW, so their grid is two and a half times as dense as the
core's. M8 and M9 stay empty for the chip's grid. The vias from M6 to M7 stand
on a cut pitch of 0.078 um, because the default array breaks the V6 spacing of
0.045 um. The macro grids' halo is half the rows' cut, so that core straps still
cross the rails next to each macro.

Taps are TAPCELL cells, also at the row ends, every 25 um along the rows.

Feed points
-----------

Sign-off feeds the grid only where the chip's M8 straps cross our M7 straps.
We assume horizontal M8 straps 1.6 um wide, VDD and VSS by turns 10.8 um apart,
so that each supply's M8 straps repeat every 21.6 um (four of our M7 pairs),
with the first VDD strap at y = 5.4 um. A crossing feeds the grid where the
whole M8 strap lands on one of our M7 straps of its net. ``flow/ir_sources.py``
computes the crossings from the final DEF and writes them into the
``[power.sources]`` table of the sign-off configuration (``make ir-sources``).
With the current outline that gives 234 points on VDD and 216 on VSS. The
lower arm's M7 straps end at the notch, so its top 20 um below the notch has
no VDD crossing of its own.

The first routed layout had M7 pairs every 10.8 um and 0.12 um M5 straps over
every macro. Sign-off, at 99 mW, found 4.06% of drop on VDD and 3.11% on VSS,
both at engine 2's snapshot macro in that corner, and the other 64x28 macros
came next. Each 64x28 macro draws 1.5 mW through thin M4 pins under few M6
straps, and the M7 straps carry the current for up to 18 um from the nearest
crossing there. OpenROAD's analysis of the placed layout, with the same feed
points and the macros at their stated power, gave these worst drops:

==========================================  ========  ========
grid                                        VDD (mV)  VSS (mV)
==========================================  ========  ========
M7 pairs every 10.8 um, M5 0.12 on macros   12.1      7.9
M7 pairs every 5.4 um                       8.0       6.6
M5 0.312 over the 64x28 macros              10.9      7.5
both                                        6.7       6.6
==========================================  ========  ========

These are lower than sign-off's, which takes more power from the workload, but
they rank the changes. We took both. Sign-off on the routed layout then found
2.47% (17.3 mV) on VDD and 1.87% (13.1 mV) on VSS, still worst at engine 2's
snapshot macro. The figures rest on the macros' stated power and typical
views, so they are estimates.

Scan
----

After the power grid, every flop is swapped for its scan twin (DFFHQNx1 to x3
for SDFHx1 to x3). Both have QN only, so every stage of a chain inverts. The
block has no asynchronous flop, so the reset synchronizers are swapped too, and
the swap stops on any flop without a twin.

After the first global placement and the spare cells, the flops are stitched by
location. Each is traced through clock gates and buffers to ``clk`` or
``ring_clk``. The core flops are ordered along a Hilbert curve over the die and
cut into eight runs of equal length, chains 0 to 7, and the ring flops make
chain 8, so no chain mixes clocks and none needs a lockup latch. A synchronizer's
first stage (a flop fed by a flop on the other clock alone, by a tie, as the
reserved status bit's is until rev B, or by a reset port) is always followed by
its own second stage, so it never ends a chain and drives nothing outside its synchronizer.
Each chain starts at ``scan_in[i]`` and ends at the buffer of ``scan_out[i]``,
which then takes the chain in place of the netlist's constant.

``scan_out`` must be known from the end of each reset in the func mode, so
every chain ends on a flop that the reset sets. The flow runs the reset in
three values, one edge of both clocks at a time until nothing changes, and
takes the flops that it leaves known and whose logic reads only such flops,
ports and ties. The last of these in each chain moves to the chain's end.
Synchronizer stages, spare flops and the registers that feed split legality
are passed over. On the current netlist 1,697 flops are set by three edges of
reset and 434 qualify. The check looks one register back only, so the
four-state reset run of the netlist (``make xprop-layout``) has the last word.

``scan_en`` drives a tree of buffers, each with at most 20 loads from nearby
flops.

``build/flow/scan_chains.txt`` gives this order: for each chain a line
``chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH``, then its flops one a line, from
the scan input to the scan output. It serves the placed block only. Once the
clock tree is built, the back end's scan order stage stitches the chains again
along the tree, with the same rules for synchronizers and chain ends, and
writes the final order to ``build/flow/scan_order.txt`` in the same format
(see the back-end note).

Spare cells
-----------

Spares are added after global placement, in clusters of 13 gates (NAND2, NOR2,
INV, AND2, OR2, NAND3, AO22, AOI22, OAI21 and XOR2), two scan flops and one
tie-low cell that ties every input. Their area is 2% of the cell area.

- Four clusters each stand around every engine's split legality, and four
  around the core side of the status crossing (the core flops that feed a
  synchronizer on ``ring_clk``).
- The rest are spread on a square grid over the rows of the L.

Spare flops take the clock net of the nearest flop, so they land on an
existing leaf of the tree, and those at the status crossing take the ungated
core clock, since the rev B flag must be set by any engine at any time. They
sit in the chains like any other flop. The spare gates and ties are
``dont_touch``, and the spare flops are not, so that the tree builder can take
them. Each cluster's tie net is ``dont_touch`` too, because the electrical
repair otherwise puts buffers behind the tie, and the spares no longer read as
free.

The synthesized netlist is flat and names only registers, and split legality
has none. The tree walker's picture-edge registers (``room_right`` and
``room_below``) and its narrow-chroma enable (``narrow_rules``) feed it alone,
so the gates that they feed, four deep, mark its place. The enable is a
register of its own so that rev B can change its input alone. The same query, run on to the registers that take the legality's result
(the children's and the next node's allowed splits), finds its cells for the
slack check in the back end and for the rev B change.

Placement
---------

Global placement is timing-driven at a target density of 0.65, with the func
constraints at SS. Detailed placement follows the stitch, after a buffer is put
at every port (the sign-off electrical check asks for one wherever a port
switches) and after a repair of slew, capacitance and fanout. The buffers are
BUFx2 (LVT). ``test_mode`` and ``scan_en``, which the func constraints hold by
case analysis, get theirs one by one, since the port buffering passes them
over. The electrical repair sees these two ports free of their case analysis,
because the slew and load limits hold in both modes. Under case analysis it
left the inverted ``test_mode`` on a 150 um net from one INVx1, at 345 ps of
slew against the limit of 320. The last stage reports the worst slack and the
total negative slack at SS, with the ten worst paths and any electrical
violations, in ``build/flow/detail_place_timing.rpt``. Repairs use no SLVT
cell, so the SLVT share stays what synthesis chose.

In the derivative, each neighbor store's line-buffer port registers (request,
response, load and write-back sequencing, 129 flops and clock gates per
engine) are held in a box of 16 x 8 um at the lower left corner of engine 0's
and engine 1's regions, and the elbow's left band is held to 30% of cells
during global placement alone. The port registers tie the store's two above
arrays (1,664 flops) to the crossbar's request queues in the elbow. Left free,
they went to the crossbar, and the arrays, which the engine's lookups also
read, settled between the two: run Q6 placed 1,419 of engine 0's 1,664 above
entries in the left band, 3,655 cells in all. Held at the engine, the
registers take the link's long hop, which is registered at both ends, and the
arrays stay in the engine's region. The band limit keeps engine 1's arrays,
which would otherwise take the free rows, out of the band. The blockage is
removed once the cells are placed, so that the clock entry's buffers and later
repairs can use the band. Placed setup at SS went from -13.6 to +6.9 ps, and
the band held 996 cells where it held 3,655, most of them the line buffer's
(runs Q6 and Q10). The base keeps its free placement, since its own layout
must not change.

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

The check reads the base's settings and then the level's own, so the same
script holds the derivative to its settings. With ``--self-test`` it also
checks a copy of the level's settings with a die 2.16 um wider than the
layout's, and five bad copies of the placed design (a
pin moved to the outer top edge, a cell moved into the notch, a bank turned
R180, two flops of a chain swapped, and a chain cut short to end on a
synchronizer's first stage) and fails unless each is caught. A check that
cannot run counts as failed.
