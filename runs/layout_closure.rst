Layout closure at three engines
===============================

The first layouts of the three-engine netlist (51,807 cells from commit
16a0077) went from floorplan to GDS in about four minutes at 8 threads. Timing
met at once, so the runs below went after the remaining sign-off faults, not
slack. All ran at 53.0% starting utilization over the core L.

====  ===========================================  ===========  ========  ========  ======  ==========  ======  =====
run   change                                       setup at SS  TNS       hold at   router  cells       cell    SLVT
                                                   (ps)         (ps)      FF (ps)   marks               area
====  ===========================================  ===========  ========  ========  ======  ==========  ======  =====
L0    scripts of commit 16a0077                    +59.3        0         +12.6     1,719   63,133      10,321  0.3%
L2    port buffers, chain ends on reset flops,     +39.2        0         +10.1     0       63,737      10,382  5.7%
      spares by the split legality, notch pins
      inside the edge, legality bound in repair
L3    L2 and strong buffers at the SRAM clock      +49.2        0         +9.7      0       63,334      10,335  0.3%
      leaves
L4    L3 and the denser M7 and M5 grid             +42.8        0         +10.6     0       63,501      10,353  3.0%
====  ===========================================  ===========  ========  ========  ======  ==========  ======  =====

Notch pins. In L0 the router flagged each pin on the notch's inner edges six
times (1,719 markers in all), since it takes the notch for an obstruction and
holds the wide-metal spacing of M4 and M5 to it, and after a few passes it gave
up its own repairs. Moving the pins 0.072 um inside the edge left no marker.

Scan chain ends. The four-state reset simulation of the placed netlist found
``scan_out`` unknown after reset in the functional mode, because the chains
ended on data flops without a reset. The stitch now simulates the reset in
three values, keeps the flops that the reset sets, and moves one of them to the
end of each chain.

Split legality. The flat netlist has no names on the legality's gates, so the
spares stood by the context macros instead, 15 to 30 um away. The flow now
anchors them on the walker's registers that feed only the legality, and the
repair steps bound the legality paths to the period less 200 ps in their own
sessions. The legality report then gave 292, 295 and 278 ps for engines 0, 1
and 2, where the layout routed without that bound had 138 ps.

Clock tree. With the SRAMs hung on the register tree after the tree was built,
their leaf buffers copied the nearest leaf, often a BUFx4, and the 25 fF of an
SRAM clock pin left 65 ps of skew. BUFx12f leaves brought it to 50 ps at 280 ps
of insertion (the project's clock report at SS).

Not tried: reordering the scan chains by clock leaf after the tree. Of the
4,951 hold buffers, 2,751 drive a scan input.
