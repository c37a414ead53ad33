Release 1.1: scan chains stitched along the clock tree
======================================================

Release 1.0 stitched the scan chains on the first global placement, before
the clock tree existed, and 3,545 of its 5,032 hold buffers sat on scan
inputs or in strings before them. Release 1.1 stitches the chains again once
the tree is built, in a new stage between the tree and hold repair
(``flow/scan_order.tcl``, described in the back-end note), and changes
nothing else in the function, constraints or outline. Later flow changes
closed the targets that the new order first missed, and run SO12 signed off
both revisions from a clean clone of b0833e6 with every target met. Of the
figures that the targets name, only engine 2's split-legality slack stays
below release 1.0's (267.1 against 293.9 ps).

Leaf crossings and scan hops
----------------------------

Release 1.0's chains followed a Hilbert curve, and of its 13,952 scan hops
8,438 joined flops on different clock leaves. At FF a hop into a later leaf
has no logic between QN and SI to cover the skew. The new stage walks the
tree depth first, orders the flops within a leaf by nearest neighbour and
two-opt, and cuts each core chain at its equal share. Its report on the clock
tree's checkpoint, before hold repair, gives the totals for release 1.0's
chains and then for the new order (15 ps is the repair's margin):

::

   chain    flops crossings  rises   leaf um  across um  < 15 ps    < 0   min ps
   all      13961      8438   4162      7899      13967     2731    146    -26.9
   all      13961       983    496     35656       8773      190      5    -26.5

Five hops of the new order miss hold at FF before repair, three of them on
the short paths from ``scan_in`` to a chain's first flop. The scan wire from
flop to flop doubled, from 21.9 to 44.4 mm, because the bounding boxes of the
965 leaves add up to 4.4 times the core. The walk within each leaf is 9% over
the leaves' minimum spanning trees (32.6 mm).

Runs that led here
------------------

Sign-off's power check failed on L5, the first walk, because the workload
failed on its netlist:

::

   ERROR power        0 of 1 items passed, 428 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL at 6587.364 ns

The stage had rewired the first buffer back from each ``scan_out``, and some
of those buffers also fed logic of the old chain end. L6 rewires only buffers
that feed the port alone, and its netlist was proved equal to the RTL. Its
new chain ends drove the old port paths, and setup repair resized 3,241 cells
that release 1.0's had left alone. L6 read 50.8 ps of setup at SS in
sign-off, under release 1.0's 61. L7 connected each chain end straight to its
port buffer, and L8 added rules for flops whose QN has under 150 ps of setup
slack: their hops weigh five times in a leaf's path, and a hop of more than
10 um out of one gets a buffer. Setup repair then changed no cell, and with
the ECO aimed at 55 ps of setup L8 read +70.0 ps in sign-off.

Closing the two misses
----------------------

SO7 (08c5c80, with ``--record``) and SO8 (11fba4a, ``record`` judged) signed
off both revisions but missed two targets by a small figure: 3 placed cells
too many for the hold buffers removed, and 6 uW over release 1.0's power.

Of SO8's 67 slew buffers, 19 sat on scan wires against 9 in release 1.0. C2
starts the walk at its first ``scan_in`` port buffer, picks a chain end by
its way to the ``scan_out`` buffer, and buffers only the hops that leave
their flop under the repair's 20 ps margin (2 of the 10). It had 37 fewer
cells other than hold buffers than SO8. H2 then kept release 1.0's hold at FF
with 2 buffers, where H1's 13 ps ECO margin had cost 605. E1 turned each
leaf's path toward the next leaf, lost setup and was dropped.

P1 rebuilt release 1.0's layout for a comparison of power by group. Release
1.0's 5,032 hold buffers drew only 25.7 uW together, while the clock drew 7
to 10 uW more in the new layouts. The clock nets' capacitance rose from 5,857
fF in release 1.0 to 5,999 fF in SO8, in coupling between them, since the
tree gives double spacing only to its 15 upper nets. P2 and N1 gave every
clock net double spacing. On N1 the setup repair on routes changed 4,533
cells, and N2 limits it to the failing paths. SO9 built N2 from a clean clone
of 2db390a and met both targets, 99.386 mW and 25 cells under the bound, but
failed sign-off's clock check:

::

    FAIL  clocks       14 of 16 items passed, 1834 s
            fail slew/func/TT: 75.241 ps (at most 60), gen_engine[1].u_engine.u_neighbor_store.gen_above[0].gen_column[8].luma_entry[16]$_DFF_P_/CLK; 8 of 13961 pins over

The rule had sent ``clknet_0__014640_`` over M2 to M7 in 167 um of wire,
where SO8 had 103 um. Commit 40c2af3 took it off, and SO10 signed off at
99.401 mW, 1 uW over the target.

Closing the power miss
----------------------

The flow now holds the clock nets to the slew limit itself, and the spacing
rule is back. K1 (cb13441) adds a stage after detailed routing that times the
clock nets at TT and routes again without the rule every net over 55 ps.
Sign-off had read SO9's net at 75.2 ps where the flow read 73.4, so the stage
aims 5 ps under the limit. Sign-off passed ``clocks`` on K1, but the flow's
clock report read 54.9 ps of skew against SO10's 34.6. The latest flops sat
behind a net from a clock gate's buffer to its two leaf buffers that was
122.5 um long under the rule, where SO10 routed it in 52.5 um. K2 (cc3bdab)
also routes again every clock net longer than 1.25 times its pins' spanning
tree and 10 um, and the skew fell to 41.6 ps. K3 and K4 tried other rules and
bounds and gained nothing. K5 built K2's commit again and K5r recorded its
figures. SO11, from a clean clone of 156ad95, met every target.

Closing the figures below release 1.0
-------------------------------------

Four figures of SO11 met their bounds but came out below release 1.0's: the
clock skew (41.6 against 34.7 ps) and insertion (281.3 against 274.6 ps) at
SS, engine 2's split-legality slack (267.1 against 293.9 ps) and the SLVT
share (1.05% against 0.32% of the cells).

The SLVT share and engine 2's legality come from the setup repair before
routing. A hop on the QN of ``next_node[57]`` of engine 1 put that flop's
legality path under the repair's estimate, and the repair then sized the
whole block for area. The SLVT cells went from 203 to 619, and three cells of
engine 2's worst legality path were weakened. These runs from K5's database
were dropped:

- T1 let the scan order see the legality reserve, and T2 also buffered 4 hops
  that cost their flop setup slack. The repair still ran in both.
- F1 changed only the cells of failing paths before routing, and F2 let the
  clock nets stage stop only for register and SRAM clock pins. F2 gave 295.7,
  255.4 and 292.3 ps of legality, but 10 cells over the cell target.
- L9 ran the whole repair with the 1,030 cells of the legality paths held.
  The legality read 291.8, 275.9 and 290.7 ps, but the block came out one
  cell over the cell target (60,296 against 60,295).
- No single SLVT twin on engine 2's worst legality path gained 0.5 ps.

The Vt swap stage, after the ECO, gives the SLVT cells that timing does not
need their LVT twin, which has the same footprint. V2, its first version,
kept no margin, and sign-off read +0.06184 ns of setup against +0.068153. The
stage now keeps 8 ps over the worst slack, and in K6 it swapped 463 of 636,
for 181 SLVT cells.

The latest registers sit behind ``clknet_leaf_1_clk``, which the spaced nets
around it push from 120 to 156 um. The clock Vt stage gives SLVT twins to
tree cells that lead to the latest registers and to none of the earliest. In
K6 it swapped eight cells, and the skew came to 32.4 ps and the insertion to
272.1 ps. K6r read 99.3859 mW against K5's 99.3863 mW, since the eight tree
cells cost 7.0 uW of clock power and the Vt swap stage saved 7.3 uW in the
logic.

Release runs
------------

SO12 is ``make signoff THREADS=8`` in a fresh clone of b0833e6 with an empty
build folder, beside the specification's locked files, in one run from
synthesis to rev B's XOR, with ``record`` judged against K6r's figures. Its
final DEF equals K6's byte for byte, and ``doc/layout.png`` was drawn from it
by ``make final-picture``.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_ctd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project-checks: 7 passed, 0 failed
    SIGNOFF PASS gulbene_ctd_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    xor: PASS

The project's scan shift and hold-buffer checks failed on their bad copies.
Rev B ran unchanged, took the same 52 spares and rerouted 116 nets (119 on
release 1.0's base). Its new paths keep 218.5 ps of setup at SS and 57.4 ps
of hold at FF, where release 1.0's kept 233.9 and 59.9 ps. SO13 repeated the
run on 845fe40 with an emptied build cache, and its figures equal K6r's.

Before and after
----------------

Release 1.0 is run SO6 on commit 58e123c. Hold buffers are counted by
``checks/hold_buffers.py`` on each final DEF (for 1.0 on a clean build of
3ec6ce7, whose sign-off figures equal SO6's), and the rest are sign-off
figures unless marked.

======================================================  ====================  ====================
figure                                                  release 1.0 (SO6)     release 1.1 (SO12)
======================================================  ====================  ====================
hold buffers on and before a scan input                 3,033 and 512         210 and 12
hold buffers on and before a flop's D                   284 and 222           318 and 213
hold buffers before logic or a macro                    981                   1,063
hold buffers, all                                       5,032                 1,816
buffers on hops out of critical flops                   --                    2
placed cells                                            63,509                60,268
cell area (um2)                                         10,359.4              10,089.0
power on the workload at TT (mW)                        99.400                99.386
of it macros and logic (mW)                             87.792, 11.609        87.793, 11.593
logic's clock, flops, other (mW)                        4.737, 5.860, 1.011   4.735, 5.860, 0.998
setup at SS (ns)                                        +0.061045             +0.068131
hold at FF (ns)                                         +0.011357             +0.013042
split-legality slack, engines 0 to 2 (ps, own report)   296.5, 250.4, 293.9   297.4, 257.7, 267.1
IR drop, VDD and VSS (%)                                2.46, 1.87            2.46, 1.87
clock skew and insertion at SS (ps, own report)         34.7, 274.6           32.4, 272.1
worst clock slew at TT (ps)                             --                    37.9
SLVT share (own report)                                 0.32%                 0.30%
spare cells, share of cell area                         1.80%                 1.85%
longest chain, shift cycles                             1,698                 1,698
scan wire, flop to flop (mm, flow)                      21.9                  44.4
wire length, routed (mm)                                484.2                 515.8
======================================================  ====================  ====================

What was not checked
--------------------

- Sign-off's power check failed on L5 and its clock slew limit on SO9. The
  project's spare check failed on SO10 and was corrected in a1535c7, so SO10
  was signed off in two parts (SO10 and SO10b). T1, F1 and K4 stopped in the
  clock nets stage, and T2 ended at the repair stage.
- The scan order was judged by the flow's hold estimate and the repair's
  buffers, since sign-off has no count of hold fixes. Power, IR drop and SRAM
  timing rest on the macros' typical views and are estimates.
- P1, P2, C2, H2, N1, N2, K1 and K5 ran only some of sign-off's checks, and
  L7, E1, H1, K2, K3 and K4 were judged by the flow alone. The power sums,
  the clock nets' lengths and capacitance and the leaves' sums were made by
  short scripts that the project does not keep.
- Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing, so the clock nets' double spacing was never checked as such, and
  the clock nets that the ECO reroutes (58 in K5) are read again only by
  sign-off's ``clocks`` check.
- The ECO repaired hold at three endpoints after the clock Vt stage (12.3 ps
  at FF at worst), so that stage's hold floor does not prove hold, and the Vt
  swap stage's 8 ps margin rests on one path.
- SO12's final DEF was not kept, so SO13 was compared with it by figures.
