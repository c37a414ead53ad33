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

``make layout`` builds the final DEF and GDS, and ``make clock-report`` holds
the tree to the plan's targets. The rules are in ``flow/backend.mk``.

Corners
-------

Every stage from the tree on loads the SS and FF libraries in one session, so
that hold is repaired at both corners. The SRAMs have a typical view only, and
it serves both corners with the SDC's 10% derate. Every figure on a path into
or out of an SRAM is therefore an estimate.

The FF library of the RVT simple cells lacks the arc from A to Y of the XOR
and XNOR cells (STA-1122). Hold through those arcs is not timed at FF, here or
in sign-off. Each stage times the design once before it reads the SDC, so that
these warnings do not land in the constraints check that it shares with the
placement flow.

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
- After the tree each SRAM gets a leaf buffer of its own. It copies the leaf
  buffer nearest to the SRAM's clock pin and hangs on the same parent net, so
  the SRAM sees the registers' latency. Leaves behind a clock gate are skipped,
  since the gate would then stop the SRAM.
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
corners, and FF binds. Of the 1,676 hold buffers in the final block, 566 drive
a scan input, where a flop's QN reaches the next SI with no logic between, and
412 drive a flop's D.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7, so M8 and M9 stay empty for
the chip's grid. Global routing reduces each layer's capacity by 25%, writes
``global_route_congestion.rpt``, and repairs setup and hold once more on the
global routes (10 ps margins) in an incremental session. The kit's technology
LEF states no antenna rules, so ``check_antennas`` finds nothing. The check
stays in the script, with a repair by metal bridges, for a kit that has rules.

The router takes the notch of the L for an obstruction. Each of the 382 ports
on the notch's inner edges therefore shows six markers against it on M4 or M5
(DRT-9950), which no wire can mend. Sign-off's routing check does not show
them. The final stage leaves these markers, and only these, out of its count.

ECO
---

The ECO stage extracts the routed wires and runs a round only where something
misses: setup below 0, hold below 5 ps at either corner, or a slew,
capacitance or fanout limit. A round repairs on the extracted wires, legalizes
the new and resized cells with all others locked, removes the wires of every
net whose pins changed, and routes them again from an incremental global
route. On the run below nothing missed, so the stage only checked. Forced
with a 12 ps hold margin on the same database, one round added 793 hold
buffers, rerouted 1,959 nets and raised hold at FF from 9.5 to 15.0 ps with
no routing violation, in under 20 s.

Final database and GDS
----------------------

The final stage fills the rows with filler cells of each flavor. Decap cells
are left out because their M1 shapes were not seen by the router. It then
checks the routing again, holds the SLVT share to 32% of the cells (fill and
taps aside), extracts, and writes ``final_summary.rpt`` and the final views.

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
clk         registers  238 to 262   24
clk         SRAMs      250 to 266   16
clk         all        up to 266    28        60, 350
ring_clk    registers  117 to 121   4         60, 350
==========  =========  ===========  ========  =========

Results
-------

The run below starts from the placed database of the netlist before the
latest RTL change, and took about 3 minutes at 8 threads from that database
to the GDS.

==================  ===========  ===========  ==========  ====================
stage               setup SS ps  hold FF ps   area um2    notes
==================  ===========  ===========  ==========  ====================
detail placement    +37          -10          14,337      ideal clocks
clock tree          +55          -59                      before hold repair
repair              +70          +15          14,510      1,200 hold buffers
global route        +66          +12          14,550      overflow 0
detail route        +90          +9.5                     extracted
final               +90          +9.5         14,550      0 violations
sign-off            +104         +7.0                     FF, TT +11.6
==================  ===========  ===========  ==========  ====================

The area counts cells and macros, which cover 41% of the core. The final block
has 61,629 cells (9,500 um2, fill and taps aside), 27 of them SLVT. The
first global route overflowed 4,169 tracks, and the extra rounds cleared it
after four. Sign-off passed placement, grid, macros, routing, slack, clocks,
DRC and LVS on this layout, with a clock latency of 250 ps, 23 ps of skew, 15 ps
of port skew and 33 ps of clock slew. Its electrical check failed, because
251 ports meet logic without a buffer. Port buffers belong to placement.

What was not checked
--------------------

- The split-legality path's 0.20 ns of slack at SS. The flat netlist keeps no
  module names on the gates, so the path can't be picked out by name. The
  worst path of the run (tree walker to arithmetic decoder, +90 ps) may be
  part of it.
- Power, static IR drop, equivalence and the gate-level benches were not run
  on this layout, nor was a whole sign-off run.
- DRC ran on 76 of the die's 380 windows, as sign-off draws them. Its 37,806
  markers in the 14 rules that stock blocks also break were not judged.
