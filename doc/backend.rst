Back end
========

The back end takes the placed block from ``build/flow/detail_place.odb`` to
the final database, its DEF and netlist, and the merged GDS. Each stage is a
script in ``flow/`` that reads the checkpoint of the stage before it and writes
its own database, a DEF, a log and its reports to ``build/flow``. A change
reruns the stage that it touches and those after it.

=============  ============================  ================================
stage          script                        checkpoint
=============  ============================  ================================
clock tree     ``flow/cts.tcl``              ``cts.odb``
scan order     ``flow/scan_order.tcl``       ``scan_order.odb``
repair         ``flow/repair_timing.tcl``    ``repair_timing.odb``
global route   ``flow/global_route.tcl``     ``global_route.odb``
detail route   ``flow/detail_route.tcl``     ``detail_route.odb``
clock nets     ``flow/clock_nets.tcl``       ``clock_nets.odb``
clock Vt       ``flow/clock_vt.tcl``         ``clock_vt.odb``
ECO            ``flow/eco.tcl``              ``eco.odb``
Vt swap        ``flow/vt_swap.tcl``          ``vt_swap.odb``
final          ``flow/finish.tcl``           ``final.odb``, ``.def``, ``.v``
GDS            ``flow/gds.py``               ``final.gds``
=============  ============================  ================================

``make layout`` builds the final DEF and GDS. ``make clock-report`` holds the
tree to the plan's targets and ``make legality-slack`` the split legality to
its reserve. ``make ir-sources`` writes the IR run's feed points into the
sign-off configuration (see the floorplan note), and ``make final-picture``
draws ``doc/layout.png``. The rules are in ``flow/backend.mk``.

Corners
-------

Every stage from the tree on loads the SS and FF libraries in one session, so
that hold is repaired at both corners. The clock nets stage alone loads the
TT libraries, since sign-off holds clock pins to their slew limit at TT. The
SRAMs have a typical view only, and it serves every corner with the SDC's 10%
derate. Every figure on a path into or out of an SRAM is therefore an
estimate.

The FF library of the RVT simple cells lacks the arc from A to Y of the XOR
and XNOR cells (STA-1122). Hold through those arcs is not timed at FF, here or
in sign-off. ``read_corners`` in ``flow/common.tcl`` loads both corners for
every stage, times the design once, and stops the flow if any STA-1122
warning names another cell. It then silences the warning, so that it lands
neither in the logs of later steps nor in the constraints check.

Clock tree
----------

- The SRAM clock pins leave the clock net before the tree is built. On it, the
  tree builder gives them a tree of their own that runs ahead of the
  registers and costs hold buffers.
- Clock wires are estimated on M5 (19 ohm/um). The platform's default of
  51 ohm/um makes a slower tree than the router builds.
- The tree is built of LVT buffers (BUFx4, BUFx8 and BUFx12f, with a BUFx16f
  root) and a skew limit of 40 ps, which includes the builder's reserve for
  legalizing and routing.
- After the tree each SRAM gets a leaf buffer of its own, beside the leaf
  buffer nearest to the SRAM's clock pin and on the same parent net, so the
  SRAM sees the registers' latency. Leaves behind a clock gate are skipped,
  since the gate would then stop the SRAM. The SRAM's clock pin loads 25 fF,
  as much as a leaf of registers, so its buffer is always the largest leaf
  buffer (BUFx12f). A copy of the nearest leaf, often a BUFx4, left the banks
  up to 50 ps behind the registers and the clock 5 ps over its skew target.
- Spare flops take the clock of their nearest register before the tree is
  built. Where the builder still puts a gate's spares on a leaf of their own,
  they move to the nearest leaf of registers below the same gate or port and
  the empty leaf's buffer is removed, so every spare flop shares a leaf with
  registers. The present layouts of both levels have no such leaf, so the step
  moves nothing there.
- A tree net whose farthest pin stands more than 110 um from its driver gets
  a buffer of its driver's size halfway to that pin. On the base the ring
  tree's first net ran 137 um from the root buffer at the port to the ring
  registers, and its far buffer read 59.1 ps at TT against the flow's aim of
  55 ps. The derivative's tree, with its cells at most 60 um apart, has no
  such net.
- The SDC is read again with ``clock_tree_built`` set, so the port delays
  count from the registers' mean clock arrival. Setup repair and legalization
  follow.

On the placed netlist the core tree has 12,421 sinks, 416 buffers and 20 SRAM
leaf buffers, and the ring tree 182 sinks and 14 buffers.

The derivative's wider die needs two settings of its own, which the base
leaves empty. The tree's cells stand at most 60 um apart
(``clock_buffer_distance``; 50 um gave 362.9 ps of insertion once engine 0
was compact, and 70 um broke the clock slew aim at TT), and the driver of a tree net that takes SRAM leaf
buffers becomes a BUFx24 (``macro_parent_buffer``), whose input loads the net
above as much as a BUFx12f's. Without them two tree nets of the derivative,
one of 198 um of wire with two SRAM leaf buffers and one of 145 um with three,
reached 77.5 and 66.2 ps at TT on their far pins, and with the stronger
drivers alone still 67.4 and 59.2 ps.

Scan order
----------

The chains are stitched on the first global placement, before the clock
tree exists (see the floorplan note). On release 1.0's layout 8,438 of the
13,952 hops along that Hilbert curve joined flops on different clock leaves. A scan hop has no logic
between QN and the next SI, so at FF a hop into a later leaf misses hold.
Release 1.0's repair buffered 3,033 scan inputs directly and strung 512 more
buffers before them.

``flow/scan_order.tcl`` starts from the tree's checkpoint and stitches the
chains again, before any hold repair:

- The trees of ``clk`` and ``ring_clk`` are walked depth first from the port,
  through buffers, inverters and clock gates. All flops of a leaf follow one
  another, and so do all leaves of a buffer or clock gate, so a crossing
  mostly joins two sibling leaves. These share their clock path up to the
  last buffer, where the OCV derates cancel.
- Each walk starts at the port buffer of its clock's first ``scan_in``, so
  that chains 0 and 8 begin beside their ports on the left edge.
- At each node the walk visits the node's own flops and its subtrees, nearest
  first from where the chain stands. Within a leaf it starts at the flop
  nearest to the chain, goes on to the nearest flop, and then shortens the
  path by reversing segments.
- A synchronizer's second stage follows its first, as before.
- The core walk is cut into eight chains of 1,697 or 1,698 flops. Where a
  chain's last flop is not known after reset (see the floorplan note), a
  known flop moves to its end, preferably one of the same leaf. Of those, the
  flop with the shortest way from the last flop to the chain's ``scan_out``
  port buffer through it is taken, so the end's wire runs toward the port.
  The flop comes from the rest of the walk, and only where that holds no
  known flop from a chain already cut (not its end), which is then one flop
  shorter. The ring walk makes chain 8 in the same way.
- Each SI leaves its old hop and joins the QN net of the flop before it. The
  buffers and inverter pairs that earlier repairs put on the old hops, and
  that now drive nothing, are removed. The port buffer of each ``scan_out``
  takes the new chain end directly.
- The chains are traced again by query and must equal the order written to
  ``build/flow/scan_order.txt``, which the scan-shift check reads.

Leaves are not compact. One leaf of engine 2 spans 42 um, so some hops are
long, and a long SI wire on a QN that also drives a critical path slows it.
Three rules keep the new hops off such paths. A flop whose QN has less than
150 ps of setup slack counts its hop five times in the path length, and a
leaf is left by a flop with more slack where it has one. Once the chains are
stitched, the stage times the new hops, and a hop of more than 10 um that
leaves its flop less setup slack than the repair stage's 20 ps margin gets a
buffer (``scan_hop_buffer_*``) beside the flop. The repair then has nothing
to recover that the order cost. A fixed rule, a buffer on every such hop out
of a flop under 150 ps, put in 10 buffers where the timed rule puts in 2.

``build/flow/scan_order_hops.rpt`` gives, for the old and the new order, each
chain's leaf crossings, crossings into a later leaf, scan wire within and
across leaves, and the hops under the repair's 15 ps hold margin and under
zero at FF. The scan enable tree and the spare flops are not touched.

On the base's present netlist the walk crosses leaves 826 times where the
placement's order crossed 8,284 times, and leaves 212 hops under the hold
margin at FF where there were 2,632. Two of them miss hold before repair.
The scan wire grows from 21.7 to 40.5 mm, because a leaf's flops stand among
those of other leaves. The last core chain's part of the walk holds no known
flop there, so its end comes from chain 1, 104.7 um away. The record of
release 1.1 (``runs/release_1_1.rst``) shows the attempts that led here.

Timing repair
-------------

The repair stage first writes the worst paths at both corners to
``repair_timing_paths.rpt``. It then frees the SLVT cells, which placement
kept out, repairs setup with a margin of 20 ps and hold with a margin of 15 ps,
and legalizes. The margins cover what routing adds. Hold repair sees both
corners, and FF binds. ``checks/hold_buffers.py`` sorts the hold buffers of
the final block by what they reach through buffers alone (see the checks
note). With the chains ordered on the tree, 222 of 1,815 drive a scan input
or stand before one, where release 1.0 had 3,545 of 5,032 (runs SO11 and
SO6).

Split legality must keep 200 ps of setup slack at SS after routing, for the
gates that rev B adds to it. Every repair step (after the tree, in this stage,
on the global routes and in the ECO) bounds the paths through its cells to
the period less 200 ps with a ``set_max_delay`` of its own session. The bound
is never written to the SDC, so the figures that these steps print after
repair include it, and sign-off times the paths against the full period.
``make legality-slack`` measures the worst path through each engine's
legality on the final layout and fails under 200 ps. It failed on the layout
that was routed without the bound, with 138 ps in engine 0 (the current
node's size through the picture-edge adders to a child's allowed split).

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7, so M8 and M9 stay empty for
the chip's grid. Global routing reduces each layer's capacity by 25%, writes
``global_route_congestion.rpt``, and repairs setup and hold once more on the
global routes (10 ps margins) in an incremental session. Its setup repair
changes only the paths that fail. Left to size every cell together, it did
so whenever a hold endpoint missed, and on one layout swapped the threshold
voltage of 3,621 cells that met timing, which cost 23 uW at TT. The kit's
technology LEF states no antenna rules, so ``check_antennas`` finds nothing.
The check stays in the script, with a repair by metal bridges, for a kit
that has rules.

The tree gives double spacing to its 15 upper nets only. The lower nets
carry most of the clock's 43 mm of wire and run beside each other and beside
signals on tracks that change with every layout. Between two layouts of the
same tree their capacitance differed by 142 fF, and clock power by 9.8 uW at
TT. Every clock net therefore gets double spacing before global routing,
which takes 13 to 19 uW off at TT.

Under the rule the router led some clock nets round. In run SO9 one gated
clock net of 17 flops took 167 um where it had needed 103, and its sinks saw
75 ps of slew at TT against sign-off's limit of 60 ps. On the next layout
ten short nets of engine 1's neighbor store went round too, among them a net
from a clock gate's buffer to its two leaf buffers at 122.5 um where its
pins span 52.3 um, and the latest flop's clock came 19 ps later. The skew
at SS grew from 34.6 to 54.9 ps.

The clock nets stage, after detailed routing, finds both kinds of net:

- It times the routed clock nets at TT alone and aims at 55 ps of slew,
  since its extraction read SO9's net at 73.4 ps where sign-off read 75.2.
- It takes the spanning tree of each clock net's pins, which is no shorter
  than the net's shortest rectilinear tree, and marks a net whose routed
  wire is longer than 1.25 times that tree and 10 um. Without the rule no
  clock net of the release's layout reached that bound (the longest was
  1.2 times its tree, or 13 um over it).

Each marked net loses the rule, its wire is removed, and the incremental
global route and the router take it up again. The stage stops the flow if
a net is still over the slew aim or still goes round. On SO9's routed
database it marked 12 nets, two of them for slew, and after the reroute
all met both bounds. Run on the same database with a slew aim of 30 ps, the
stage stopped the flow on the 36 nets that could not meet it, and with a
ratio of 0.8 on 299 nets.

The skew at SS is 41.6 ps after the rule and the stage, against 34.6 ps
without the rule. The rest lies on longer nets high in engine 1's tree
(``clknet_leaf_1_clk`` is 156 um where it was 120), which the spaced nets
around them push aside without sending them round by the stage's bound.
Marked at 15 um over their spanning tree and routed again without the rule,
eight of them still came out 16 to 29 um over it, so the bound stays where
no net of a layout without the rule reaches it. The clock Vt stage then
takes the delay of those nets back (see Threshold-voltage swaps).

The router takes the notch of the L for an obstruction. Pins that touched the
notch's inner edges each showed six markers against it on M4 or M5
(DRT-9950: end of line, spacing and a short), which no wire could mend, and
the router then gave up on its own repairs. The pins now end 0.072 um inside
those edges (see the floorplan note), and the router ends with no marker.

ECO
---

The ECO stage extracts the routed wires and runs a round only where something
misses: setup below 55 ps (a split-legality path below its reserve counts),
hold below 13 ps at either corner, or a slew, capacitance or fanout limit. A
round repairs setup only when setup misses, and hold only when hold misses
after that. Hold repair then buffers only the endpoints under the margin,
since the router's hold repair otherwise also pads endpoints that meet it
(605 buffers for two endpoints under 13 ps in one trial). It legalizes the
new and resized cells with all others locked, removes the wires of every
net whose pins changed, and routes them again from an incremental global
route.

The 55 ps keep the setup slack that release 1.0 signed off with (61 ps at
SS), since this stage's extraction reads about 10 ps under sign-off (41.0
against 50.8 ps on one layout). The 13 ps keep its 11 ps of hold at FF, which
this stage reads about 1 ps above sign-off (12.2 against 11.4 ps, and 12.8
against 11.6 ps). On the current layout the block came out of the clock
Vt stage at 40.5 ps of setup and 12.3 ps of hold at FF here. The round
swapped the threshold voltage of 15 cells and downsized one, for 55.4 ps,
and repaired three hold endpoints with one buffer and two resized cells,
for 13.1 ps. On an earlier four-engine layout, a round forced with a 12 ps
hold margin added 793 hold buffers, rerouted 1,959 nets and raised hold at
FF from 9.5 to 15.0 ps with no routing violation, in under 20 s.

Port delays count from the register whose clock arrival lies nearest the
mean, and the flow's two-corner session takes the register nearest the mean
at both corners at once. Sign-off loads one corner at a time and takes the
register nearest that corner's mean. In the derivative's run Q6 sign-off's
FF reference was a register of engine 1 that the clock reaches 5.8 ps before
the flow's, so ``res_rsp_tu[14]`` came out at 6 ps of hold in sign-off and
13.8 ps here. The derivative's ECO therefore adds every minimum port delay
again, counted from the register nearest FF's mean, so that hold is timed
against both references (``port_hold_corner``). A round's setup repair can
take such a path just under the margin, which only the extraction after the
reroute shows, so the derivative allows a second round (``eco_rounds``). On
its final layout the first round left 12.6 ps and the second 13.1 ps, and
sign-off read 13.2 ps on the worst port. The base keeps its ECO as released,
with 13 ps of hold at FF in sign-off.

Threshold-voltage swaps
-----------------------

The LVT, RVT and SLVT twins of a cell share its footprint and pins, so a
swap on the routed database changes no wire. Two stages use that, and
both keep the block's worst setup and hold slack where they found it. Each
binds every engine's split-legality paths in its own session so that their
worst one sits at the block's worst setup slack, which keeps their slack
for rev B too.

The clock Vt stage, after the clock nets stage, gives SLVT twins to tree
cells above the latest registers. It reads the late clock arrival at SS of
every register and SRAM. A candidate leads to registers within 2 ps of the
latest and to none within 2 ps of the earliest. Each round tries the eight
candidates that lead to most of the latest registers, and takes the first
whose swap brings the latest arrival 0.5 ps earlier, or else takes a whole
branch out of the 2 ps window without making it later, in both cases
without moving the earliest arrival. The rounds end when no swap does
either, or after eight swaps. On the current layout the first
swap, the driver of ``clknet_leaf_1_clk``, takes 7.2 ps off the latest
arrival, and the eight swaps take the skew at SS from 41.6 to 32.4 ps and
the insertion from 281.3 to 272.1 ps (release 1.0: 34.7 and 274.6 ps). The
port delays count from the registers' mean arrival, which the swaps move,
so this stage runs before the ECO, which reads the constraints again. On
the current layout the ECO then repaired hold at three endpoints with one
buffer and two resized cells. The worst of them, on ``cu_ready[1]``'s path,
had fallen from 13.2 to 12.3 ps at FF.

The Vt swap stage, after the ECO, gives SLVT cells that timing does not need
their LVT twin. The repairs take SLVT cells wherever they gain a little,
also on paths that meet with room, and left 636 of them, 1.05% of the cells
against release 1.0's 0.32%. The stage tries them from the most setup slack
down. A swap stands if the block's worst slacks hold, and the paths through
the cell and the outputs that drive it keep 8 ps over the worst setup slack
and their hold. Without that margin the stage's own worst slack stayed at
55.4 ps, but one path fell from 92 to 56 ps here and to 62 ps in
sign-off, which read the block's setup at 61.8 ps against 68.2 before. On
the current layout 463 cells go back to LVT, and SLVT is 181 cells, 0.30%.
The router's own power recovery, tried on an earlier layout with the
footprints held, had changed no cell.

Both stages stop the flow with FLW-191 if the block's worst slack ends below
where it began (seen on a first version of the Vt swap stage, which checked
only the paths through each cell and lost 0.2 ps on a split-legality path
through a neighbor), and with FLW-190 if a cell has no twin of the same
footprint (seen with a wrong flavor name).

Final database and GDS
----------------------

The final stage fills the rows with filler cells of each flavor. Decap cells
are left out because their M1 shapes were not seen by the router. It then
checks the routing again and stops on any marker, holds the SLVT share to 32%
of the cells (fill and taps aside), extracts, and writes ``final_summary.rpt``
and the final views.

``flow/gds.py`` streams the DEF with KLayout. The platform's technology file
gives the layer map, so pins go to datatype 251 and labels to datatype 2, which
is what sign-off's trace reads for ASAP7. The LEFs are named with full paths,
since the technology file's paths count from the DEF's folder and a DEF read
without the technology LEF loses its vias. The cells' abstracts are replaced by
the kit's layouts. The SRAMs have none and stay empty, and sign-off takes them
as black boxes with their LEF pins. The script stops if a cell has no layout
or a port has no label.

Clock targets
-------------

``flow/clock_report.tcl`` measures each sink's latency at SS as the midpoint
of its early and late arrival, which takes the OCV derates back out. Clock
gates are no sinks, and the SRAMs are listed apart. Skew is the spread over
all sinks, SRAMs included, and insertion is the latest sink. The script fails
above 60 ps of skew or 350 ps of insertion, and on a database without a tree,
which reads 27 ns on ``detail_place.odb``.

On the final layout of run K6:

==========  =========  ===========  ========  =========
clock       sinks      latency ps   skew ps   target ps
==========  =========  ===========  ========  =========
clk         registers  240 to 272   32.4
clk         SRAMs      247 to 267   19.8
clk         all        up to 272    32.4      60, 350
ring_clk    registers  146 to 150   3.7       60, 350
==========  =========  ===========  ========  =========

Results
-------

The run below (K6) is the flow of this note on the three-engine netlist
(51,279 cells from synthesis), from synthesis to the GDS in about 10 minutes
at 8 threads. Setup slacks after the repair steps hold the split-legality bound.

==================  ===========  ===========  ==========  ==========================
stage               setup SS ps  hold FF ps   area um2    notes
==================  ===========  ===========  ==========  ==========================
detail placement    -15.6                                 ideal clocks, 854 port
                                                          buffers
clock tree          +46.9        -45.6                    before hold repair
scan order          +40.9        -41.5                    983 leaf crossings, 2 hop
                                                          buffers
repair              +46.6        +15.0        14,921      1,450 hold buffers, setup
                                                          repair took out 326
                                                          buffers and put in 302
global route        +39.3        +12.1        14,959      overflow 186, 356 more hold
                                                          buffers
detail route        +47.8        +13.2                    extracted, 0 violations
clock nets                                                12 clock nets rerouted
                                                          without the spacing rule
clock Vt            +47.8        +13.2                    8 tree cells to SLVT
ECO                 +55.4        +13.1                    15 cells to another
                                                          threshold voltage, 1
                                                          downsized; 1 hold
                                                          buffer, 2 resized
Vt swap             +55.4        +13.1                    463 SLVT cells to LVT
final               +55.4        +13.1        14,959      0 violations
==================  ===========  ===========  ==========  ==========================

The area counts cells and macros. The final block has 60,090 cells (10,081
um2, fill and taps aside), 181 (0.3%) of them SLVT. The clock Vt stage
reads its setup slack against the split legality bound at the engines'
own slack (240.5 ps in engine 0 before the ECO), where the other stages
read it against the 200 ps reserve. The global route's
extra rounds left an overflow of 186 tracks, which the detailed router
cleared. Without the clock spacing rule the overflow was 85. Release 1.0's
layout, stitched on the placement, ended its global route with 18 and had
63,331 cells (10,352 um2) here. The sign-off figures of the release are in
the README and in ``runs/``.

What was not checked
--------------------

- Every SRAM figure rests on the macros' typical views and stated power, so
  the timing into and out of them, the power and the IR drop are estimates.
- Hold at FF through the A to Y arcs of the RVT XOR and XNOR cells, which the
  FF library lacks.
- DRC ran on 76 of the die's 380 windows, as sign-off draws them. Its 47,742
  markers in the 13 rules that stock blocks also break were not judged
  (run SO11).
- The scan order was judged by the flow's own hold estimate before repair and
  by the hold buffers that the repair then added, not by a count of hold
  fixes in sign-off, which has none.
