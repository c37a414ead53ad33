Four-engine derivative: trial synthesis and outline
===================================================

Run Q1 synthesized the frozen RTL with ``CTD_ENGINES`` set to 4 by the
derivative's design file (``make ctd4-synth``), with the script, libraries and
constraints of the base. The base was synthesized again from the same
checkout without the define, and its netlist is byte for byte release 1.1's
(md5 ``f665bcd19f3659c079fabac232e43021``), so make keeps its date and no later
stage of the base reruns on it.

=================================  ============  ============
figure                             base (3)      derivative (4)
=================================  ============  ============
standard cells                     51,279        69,771
flops                              13,787        18,216
SRAMs                              18            20
cell area, no SRAM (um2)           8,055.7       10,828.8
SLVT share                         2.6%          3.1%
synthesis estimate of slack        +4 ps         +2 ps
=================================  ============  ============

The synthesis estimate counts wires, the clock tree and port buffers as the
layout will have them. Its latest path in the derivative is engine 3's bin
loop, from the context store's read address to the arithmetic decoder's
decided bin, the same path as in the base. The equivalence check proved the
derivative's netlist equal to its RTL (20 macros compared at their pins).

Outline
-------

The floorplan stage derives the outline from the netlist after the scan swap,
at 53% over the core L with the spare cells and the macros. Its log on Q1:

.. code-block:: text

   Outline 239.004 x 187.380 um, core L 32672.1 um2, cells after scan swap
   12156.7 um2, macros 4915.7 um2, utilization 53.0%

The height was set first. The chip's M8 VDD straps cross at y = 5.4 + 21.6k
um and are 1.6 um wide, so the one at 91.8 um reaches up to 92.6 um. With the
core margin of 1.08 um above it, the lower arm needs a half-height of 93.68
um, 93.69 um (347 rows) on the row grid, for that strap to land whole on the
arm's M7 straps beside the VSS strap at 81.0 um. The width then came from the area. The outline is frozen in
``flow/levels/gulbene_ctd4.tcl``:

=====================================  ===============================
item                                   figure
=====================================  ===============================
bounding rectangle                     239.004 x 187.38 um, 44,784.6 um2
L (rectangle less the notch)           33,588.4 um2
notch                                  119.502 x 93.69 um
core L at 53%                          32,672.1 um2
=====================================  ===============================

The floorplan note's derivation on the trial netlist of the first synthesis
gave about 245 x 184 um. The height is 3.24 um more for the power feed, so the
width is 5.6 um less.

Not checked here: timing with wires, which the placement of run Q2 reads.
