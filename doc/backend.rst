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
repair         ``flow/repair_timing.tcl``    ``repair_timing.odb``
global route   ``flow/global_route.tcl``     ``global_route.odb``
detail route   ``flow/detail_route.tcl``     ``detail_route.odb``
ECO            ``flow/eco.tcl``              ``eco.odb``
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
that hold is repaired at both corners. The SRAMs have a typical view only, and
it serves both corners with the SDC's 10% derate. Every figure on a path into
or out of an SRAM is therefore an estimate.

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
- The SDC is read again with ``clock_tree_built`` set, so the port delays
  count from the registers' mean clock arrival. Setup repair and legalization
  follow.

On the placed netlist the core tree has 12,421 sinks, 416 buffers and 20 SRAM
leaf buffers, and the ring tree 182 sinks and 14 buffers.

Timing repair
-------------

The repair stage first writes the worst paths at both corners to
``repair_timing_paths.rpt``. It then frees the SLVT cells, which placement
kept out, repairs setup with a margin of 20 ps and hold with a margin of 15 ps,
and legalizes. The margins cover what routing adds. Hold repair sees both
corners, and FF binds. Of the 4,951 hold buffers in the final block, 2,751
drive a scan input, where a flop's QN reaches the next SI with no logic
between, and 278 drive a flop's D. Most of the rest stand in strings before
those.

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
global routes (10 ps margins) in an incremental session. The kit's technology
LEF states no antenna rules, so ``check_antennas`` finds nothing. The check
stays in the script, with a repair by metal bridges, for a kit that has rules.

The router takes the notch of the L for an obstruction. Pins that touched the
notch's inner edges each showed six markers against it on M4 or M5
(DRT-9950: end of line, spacing and a short), which no wire could mend, and
the router then gave up on its own repairs. The pins now end 0.072 um inside
those edges (see the floorplan note), and the router ends with no marker.

ECO
---

The ECO stage extracts the routed wires and runs a round only where something
misses: setup below 0 (a split-legality path below its reserve counts), hold
below 5 ps at either corner, or a slew, capacitance or fanout limit. A round repairs on the extracted wires, legalizes
the new and resized cells with all others locked, removes the wires of every
net whose pins changed, and routes them again from an incremental global
route. On the run below nothing missed, so the stage only checked. On an
earlier four-engine layout, a round forced with a 12 ps hold margin added 793
hold buffers, rerouted 1,959 nets and raised hold at FF from 9.5 to 15.0 ps
with no routing violation, in under 20 s.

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

==========  =========  ===========  ========  =========
clock       sinks      latency ps   skew ps   target ps
==========  =========  ===========  ========  =========
clk         registers  234 to 280   46
clk         SRAMs      230 to 280   50
clk         all        up to 280    50        60, 350
ring_clk    registers  135 to 140   5         60, 350
==========  =========  ===========  ========  =========

Results
-------

The run below is the flow of this note on the three-engine netlist (51,807
cells from synthesis), from the floorplan to the GDS in 4 minutes at 8
threads. Setup slacks after the repair steps hold the split-legality bound.

==================  ===========  ===========  ==========  ==========================
stage               setup SS ps  hold FF ps   area um2    notes
==================  ===========  ===========  ==========  ==========================
detail placement    -15.6                                 ideal clocks, 854 port
                                                          buffers
clock tree          +34.5        -42.8                    before hold repair
repair              +40.9        +15.0        15,123      3,767 hold buffers
global route        +34.7        +11.2        15,231      overflow 1 (M5), 1,096 more
                                                          hold buffers
detail route        +42.8        +10.6                    extracted, 0 violations
final               +42.8        +10.6        15,231      0 violations
sign-off            +51.8        +6.0                     TT: +246 setup, +13.6 hold
==================  ===========  ===========  ==========  ==========================

The area counts cells and macros. The final block has 63,501 cells (10,353
um2, fill and taps aside), 1,934 (3.0%) of them SLVT. The first global route
overflowed 6,194 tracks, and the extra rounds left one, at the notch's corner,
which the router cleared. The worst path through split legality has 278 ps at
SS (engine 2). The whole sign-off run passed every check but ``record``, which
wants the run's row in ``runs/signoff.csv``: a clock latency of 250 ps, 45 ps
of skew, 14 ps of port skew, 26 ps of clock slew, 99 mW, and an IR drop of
2.47% on VDD and 1.87% on VSS. The scan shift, the four-state reset runs, the
SLVT share and the spare cells passed on this layout too.

The layout before this one differed in the power grid (M7 pairs every 10.8
um, 0.12 um M5 straps over the 64x28 macros) and in the electrical repair,
which kept ``test_mode`` and ``scan_en`` under case analysis. Its sign-off
failed on IR drop (4.06% on VDD, 3.11% on VSS, at engine 2's snapshot macro)
and on slew (345 ps against 320 on the inverted ``test_mode``), and passed the
rest that this run passed.

What was not checked
--------------------

- Every SRAM figure rests on the macros' typical views and stated power, so
  the timing into and out of them, the power and the IR drop are estimates.
- Hold at FF through the A to Y arcs of the RVT XOR and XNOR cells, which the
  FF library lacks.
- DRC ran on 76 of the die's 380 windows, as sign-off draws them. Its 45,079
  markers in the 15 rules that stock blocks also break were not judged.
- The hold buffers (4,951, most on scan inputs) were not reduced. Ordering the
  chains by clock leaf after the tree would remove many of them.
