Trial synthesis and the engine count
====================================

The first synthesis of the full RTL (commit 966efca) ran at the slow corner
with the functional constraints, four engines as planned, and again with the
top's ``ENGINES`` set to 3 in a scratch copy. Both runs used the same script
and libraries (LVT, RVT and SLVT at SS, the SRAMs' typical Liberty).

========  ==============  =======  ======  ===================  ================
ENGINES   standard cells  flops    SRAMs   area (um2, no SRAM)  worst core slack
========  ==============  =======  ======  ===================  ================
4         71,243          18,256   20      10,990               -0.152 ns
3         51,183          13,758   18      8,049                -0.119 ns
========  ==============  =======  ======  ===================  ================

Cause. The plan estimated 14,000 flops for four engines. The neighbor store
keeps the left and above entries of both trees at 4-sample granularity, which
exact neighbor lookups in the chroma tree need, and comes to about 2,600 flops
and 7,300 cells an engine. Each engine is about 16,500 cells in all.

Decision. Placement adds the spare cells (2% of cell area), buffers and timing
repair. With the usual 10 to 15% of growth, four engines would place at about
80,000 cells and three at about 57,000, so three engines come nearest the
specified 50,000. ``ENGINES`` is 3 from commit 7bb11e6 on, with 18
SRAMs and 1.5 bins per cycle for the block.

Both synthesis runs reported the worst path from ``ring_rst_n`` to
``ring_out_valid`` at -3.08 ns. That is a constraint fault, not a design path:
the reset's one-period maximum delay also reached the ring output, which has a
4 ns output budget. The core paths (about -0.12 to -0.15 ns before any
buffering) run through high-fanout nets in the bitstream unit's skip logic and
the tree walker's neighbor compares, which placement repairs by buffering.

Not checked here: placement, timing with wires, hold, and the SLVT share of
the placed netlist.
