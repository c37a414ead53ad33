Release 1.1: scan chains stitched along the clock tree
======================================================

Release 1.0 stitched the scan chains on the first global placement, along a
Hilbert curve, before the clock tree existed. Of its 13,952 scan hops 8,438
joined flops on different clock leaves, and at FF a hop into a later leaf has
no logic between QN and SI to cover the skew. Hold repair then put 3,033
buffers straight on scan inputs and 512 more in strings before them, 3,545 of
its 5,032 hold buffers. Release 1.1 stitches the chains again once the tree is
built, in a new stage between the tree and hold repair (``flow/scan_order.tcl``,
described in the back-end note), and changes nothing else in the function,
constraints or outline. Two later fixes for the release's targets change the
repairs on routed wires (see `Closing the two misses`_), and a third gives
every clock net double spacing, with a stage that routes again the clock
nets that break the slew limit or go round (see `Closing the power miss`_).
Two last stages swap threshold voltages on the routed database, which
brings the clock skew, insertion and SLVT share back beyond release 1.0's
(see `Closing the figures below release 1.0`_).

Release runs
------------

Run SO7 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 08c5c80 with an empty build folder, beside the specification's
locked files, so that ``lock``, ``goals`` and ``frozen`` were judged. With
``--record``, ``record`` wrote the run's figures to ``runs/signoff.csv``
(commit 449bdd9) in place of comparing them. The run took 114 minutes, the
first 17 of them beside a CI run on 4 more threads.

::

    SIGNOFF PASS gulbene_ctd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    project-checks: 7 passed, 0 failed
    14 passed, 0 failed
    abstract_view: PASS
    SIGNOFF PASS gulbene_ctd_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    xor: PASS

``lock`` and ``goals`` were judged and passed in both revisions, and
``frozen`` in rev B. ``record`` wrote the figures in place of comparing them:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    PASS  frozen       7 of 7 items passed, 525 s

Run SO8 repeats the release run without ``--record``, on commit 11fba4a,
in a fresh clone with an empty build folder beside the locked files. That
commit adds only the pending list's rows for the two missed targets to SO7's
files. ``record`` compared the run's figures with ``runs/signoff.csv`` and
found every one equal in both revisions, so the figures below are both runs'.
The run took 130 minutes, the last 17 of them beside a CI run.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_ctd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project-checks: 7 passed, 0 failed
    14 passed, 0 failed
    abstract_view: PASS
    PASS  frozen       7 of 7 items passed, 520 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_ctd_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    xor: PASS

SO7 and SO8 missed two of the release's targets by a small figure, power
and placed cells, which stood in the pending list. The runs in `Closing the
two misses`_ looked for their causes, and four flow commits followed
(a8bd189 to 2db390a). Run SO9 is ``make signoff THREADS=8`` in a fresh clone
of 2db390a beside the locked files. It met both targets, 99.386 mW and 25
cells under the bound, but failed sign-off's clock check:

::

    FAIL  clocks       14 of 16 items passed, 1834 s
            fail slew/func/TT: 75.241 ps (at most 60), gen_engine[1].u_engine.u_neighbor_store.gen_above[0].gen_column[8].luma_entry[16]$_DFF_P_/CLK; 8 of 13961 pins over
    SIGNOFF FAIL gulbene_ctd (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The eight pins sit on ``clknet_0__014640_``, which a BUFx16f drives from
an engine's clock gate to 17 flops. Under the double spacing that 2db390a
gives every clock net, the router took it over M2 to M7 in 167 um of wire,
where SO8 had 103 um. The worst clock slew at TT was 31.1 ps in SO8. The
flow checks no slew limit on clock nets, so commit 40c2af3 takes the rule
off again.

Run SO10 is ``make signoff THREADS=8`` in a fresh clone of 40c2af3 with an
empty build folder, beside the locked files, without ``--record``. Its
``record`` check compared the run's figures with SO7's in
``runs/signoff.csv`` and found each within 2%. Run SO10r then wrote SO10's
figures to that file: ``signoff run --only
placement,routing,power,slack,exceptions,constrained --record`` for each
revision, on SO10's build folder from a second clone, each with its own
``--out``. After rev A's verdict the project's spare check failed, and
``make signoff`` stopped before the reports, views and rev B (see `Checks
on the new order`_). The check was corrected in a1535c7, both clones were
moved on to it, and SO10b ran the rest of ``make signoff`` (``make
project-checks floorplan clock-report legality-slack views signoff-revb``)
on the same build folder. SO10 took 63 minutes to rev A's verdict and SO10b
60 minutes more, with SO10r beside them on 4 more threads.

::

    SO10, rev A on 40c2af3
    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_ctd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    spares: FAIL
    project-checks: 6 passed, 1 failed

    SO10b, the rest on a1535c7
    project-checks: 7 passed, 0 failed
    14 passed, 0 failed
    abstract_view: PASS
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 604 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_ctd_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    xor: PASS

Sign-off reads only rows keyed by a design's name, so the project's own rows
never entered its verdict. The row for placed cells went once that target
was met.

Run SO11 is the release run: ``make signoff THREADS=8`` in a fresh clone
of commit 156ad95 with an empty build folder, beside the locked files,
without ``--record``, in one run from synthesis to rev B's XOR. That commit
holds the clock nets stage of `Closing the power miss`_, and
``runs/signoff.csv`` with K5r's figures, so ``record`` compared SO11's
figures with those of the same commit built in the working folder. It took
128 minutes, the first 16 of them beside a CI run on 4 more threads. Its
final DEF equals K5's byte for byte, and ``doc/layout.png`` was drawn from
it by ``make final-picture``.

::

    SO11, rev A
    PASS  lock         3 of 3 items passed, 1 s
    PASS  clocks       16 of 16 items passed, 1857 s
    PASS  power        4 of 4 items passed, 2349 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_ctd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project-checks: 7 passed, 0 failed
    14 passed, 0 failed
    abstract_view: PASS

    SO11, rev B
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 479 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_ctd_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    xor: PASS

The power row left the pending list, since that target is met. Its one row
of the project's own was then the clock skew, which three fixes had left
7 ps above release 1.0's (see `Closing the power miss`_).

SO11 met every target, but four of its figures lay below release 1.0's. The
runs of `Closing the figures below release 1.0`_ read them on their paths
and closed three with two new flow stages (80bb1c0). Run SO12 is the
release run: ``make signoff THREADS=8`` in a fresh clone of commit b0833e6
with an empty build folder, beside the locked files, without ``--record``,
in one run from synthesis to rev B's XOR. That commit holds the two
stages, the pending list without the skew row, and ``runs/signoff.csv``
with K6r's figures. It took 116 minutes, the first 14 of them beside a CI
run on 4 more threads. Its final DEF equals K6's byte for byte, and
``doc/layout.png`` was drawn from it by ``make final-picture``.

::

    SO12, rev A
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 767 s
    PASS  clocks       16 of 16 items passed, 1909 s
    PASS  power        4 of 4 items passed, 2258 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_ctd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project-checks: 7 passed, 0 failed
    14 passed, 0 failed
    abstract_view: PASS

    SO12, rev B
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 461 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_ctd_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    xor: PASS

The pending list is empty in SO12. Sign-off's own skew figure, over the
port registers' tree, read 29.8 ps, and its clock slew at TT 37.9 ps.

Run SO13 repeats the release run on commit 845fe40, which holds every file
of the release but this record: ``make signoff THREADS=8`` in a fresh clone
of 845fe40 with an empty build folder, beside the locked files, without
``--record``, on a machine whose build cache had been emptied. It took 83
minutes, the first 10 of them beside a CI run on 4 more threads.
``record`` passed all 17 items against ``runs/signoff.csv`` in both
revisions, and the sign-off figures equal K6r's (+0.068131 ns of setup,
+0.013042 ns of hold, 99.386 mW, 10,089 um2 of cells). The project's
reports gave SO12's figures again: 60,268 cells, 222 hold buffers on or
before a scan input, 32.4 ps of skew and 272.1 ps of insertion, 181 SLVT
cells, legality slack of 297.4, 257.7 and 267.1 ps, and rev B's change on
116 nets.

::

    SO13, rev A
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_ctd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project-checks: 7 passed, 0 failed
    14 passed, 0 failed
    abstract_view: PASS

    SO13, rev B
    PASS  frozen       7 of 7 items passed, 276 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gulbene_ctd_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    xor: PASS

SO12's final DEF was not kept, so the two layouts were compared by these
figures, not byte for byte.

Before and after
----------------

Release 1.0 is run SO6 on commit 58e123c, whose layout equals 3ec6ce7's.
Hold buffers are counted by ``checks/hold_buffers.py`` on each final DEF (the
1.0 count is of a clean build of 3ec6ce7, whose sign-off figures equal SO6's).
The rest are sign-off figures unless marked. The slack of each engine's
split legality and the clock figures are the project's own reports.

======================================  =================  =============  ==================
figure                                  release 1.0 (SO6)  SO11           release 1.1 (SO12)
======================================  =================  =============  ==================
hold buffers on a scan input            3,033              210            210
hold buffers before a scan input        512                12             12
hold buffers on a flop's D              284                317            318
hold buffers before a flop's D          222                213            213
hold buffers before logic or a macro    981                1,063          1,063
hold buffers, all                       5,032              1,815          1,816
buffers on hops out of critical flops   --                 2              2
placed cells                            63,509             60,267         60,268
cell area (um2)                         10,359.4           10,088.9       10,089.0
power on the workload at TT (mW)        99.400             99.386         99.386
  of it macros (mW)                     87.792             87.793         87.793
  of it logic (mW)                      11.609             11.593         11.593
    clock, flops, other (mW)            4.737, 5.860,      4.728, 5.861,  4.735, 5.860,
                                        1.011              1.003          0.998
setup at SS (ns)                        +0.061045          +0.068153      +0.068131
hold at FF (ns)                         +0.011357          +0.013042      +0.013042
split-legality slack, engines 0 to 2    296.5, 250.4,      297.4, 257.7,  297.4, 257.7,
(ps, own report)                        293.9              267.1          267.1
IR drop, VDD and VSS (%)                2.46, 1.87         2.46, 1.87     2.46, 1.87
clock skew and insertion at SS (ps,     34.7, 274.6        41.6, 281.3    32.4, 272.1
own report)
worst clock slew at TT (ps)             --                 37.9           37.9
SLVT share (own report)                 0.32%              1.05%          0.30%
spare cells, share of cell area         1.80%              1.85%          1.85%
longest chain, shift cycles             1,698              1,698          1,698
scan wire, flop to flop (mm, flow)      21.9               44.4           44.4
wire length, routed (mm)                484.2              515.8          515.8
======================================  =================  =============  ==================

SO8's figures, the first release run of 1.1, are in `Closing the two
misses`_ and in ``runs/README.rst``.

Leaf crossings and scan hops
----------------------------

The scan order stage writes ``build/flow/scan_order_hops.rpt``. Both tables
come from the clock tree's checkpoint with placement estimates, before any
hold repair: the first for the chains as release 1.0 stitched them, the
second for the new order. A rise is a crossing into a leaf whose clock
arrives later at FF. The last three columns count the hops under the
repair's 15 ps hold margin and under 0 at FF, and the worst hop.

::

   Stitched on the placement

   chain    flops crossings  rises   leaf um  across um  < 15 ps    < 0   min ps
   0         1698      1414    706       373       2156      659     28    -26.9
   1         1697      1232    616       659       1894      374     15    -21.2
   2         1697      1278    618       594       1848      387     49    -16.0
   3         1697      1356    682       467       1891      324     19    -14.7
   4         1698       668    328      1445       1188      178     16    -11.4
   5         1697       515    254      1725       1560      160      5     -7.2
   6         1697       842    415      1288       1500      283      3     -1.5
   7         1697      1049    500       844       1500      361     10    -10.7
   8          383        84     43       505        429        5      1     -7.7
   all      13961      8438   4162      7899      13967     2731    146    -26.9

   Ordered on the tree

   chain    flops crossings  rises   leaf um  across um  < 15 ps    < 0   min ps
   0         1697       147     73      6006       1641       20      3    -26.5
   1         1698       168     86      7402       1917       22      1     -8.4
   2         1697       158     82      4316        644       11      0      6.0
   3         1697        81     41      3088        882       26      0      9.8
   4         1697       125     61      4180        783       26      0      8.7
   5         1698        73     32      2560        859       33      0      7.0
   6         1697        56     28      3492        764       32      0      2.7
   7         1697       154     83      4047       1004       17      0      8.6
   8          383        21     10       565        280        3      1     -7.7
   all      13961       983    496     35656       8773      190      5    -26.5

SO8's order had the same crossings (983) and no hop under 0. Five hops of
the new order miss hold at FF before repair: the paths from ``scan_in`` to
the first flops of chains 0, 1 and 8 (-26.5, -8.4 and -7.7 ps), which now
stand near their ports (chains 0 and 8 by the walk's start, chain 1 by
where chain 0 ends) and keep too little wire after the port's minimum input
delay of 0 ps, a chain end moved from another leaf (-4.4 ps) and one hop
within a leaf (-0.1 ps). The other hops under the margin are mostly within
a leaf, where the launching flop's clock-to-QN at FF is short. Hold repair
buffered 201 scan inputs directly and put 8 buffers before them.

The scan wire from flop to flop doubled, from 21.9 to 44.4 mm, almost all of
it within leaves (7.9 to 35.7 mm). The leaves' minimum spanning trees add up
to 32.6 mm, so no order that keeps each leaf together can be much shorter,
and the walk within each leaf is 9% over that bound. The wire comes from the
leaves' spread: the bounding boxes of the 965 leaves add up to 155,800 um2,
4.4 times the core, since the placer puts each flop by its logic and not by
its clock gate. Both sums were made on SO11's scan order checkpoint by a
short script that the project does not keep.

Runs that led here
------------------

Every run started from the same clock tree checkpoint, at 8 threads.

L5, the first walk. The tree was walked depth first, flops within a leaf by
nearest neighbour and two-opt, and each core chain was cut at the known flop
nearest to its equal share. The cuts gave chains of 697 to 2,683 flops, since
the known flops cluster along the walk, so the cut now falls at the equal
share and the nearest known flop, preferably of the same leaf, moves to the
end. The layout then reached 213 scan hold buffers, 60,070 cells and
10,078.7 um2, with +62.9 ps of setup in the flow. A walk that took the leaves
along a Hilbert curve of their centres, tried on the same checkpoint, left 189
crossing hops under the margin against 42, for nearly the same wire, and was
dropped.

Sign-off's power check failed on L5, because the workload failed on its
netlist:

::

   ERROR power        0 of 1 items passed, 428 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL at 6587.364 ns
           (workload, case workload): engine 1 row 1 cu 1166 residual request: got range 1b0 offset 081 ...

The stage had rewired the input of the first buffer that it met walking back
from each ``scan_out``, and some of those buffers (``load_slew4944``) also fed
logic of the old chain end, which then read another flop. L6 rewired only
buffers that fed the port alone and removed the inverter pairs that the old
hops left driving nothing. Its final netlist was proved equal to the RTL, and
only A pins of port-path buffers and SI pins differed from the tree's
checkpoint.

L6 gave 50.8 ps of setup at SS in sign-off's timing, under release 1.0's 61, and
99.410 mW.
Before repair the flow saw ``scan_out[3]`` at -346.7 ps, because the new chain
ends drove the old, distant port paths, and ``list[33]`` of engine 1 at
-24.5 ps, because a 50 um scan hop loaded ``candidate_b[1]``'s QN (9.8 fF,
129 ps of slew). Release 1.0 met the repair's 20 ps margin before repair, so
its repair stage left setup alone. L6's did not, and setup repair resized
3,241 cells (2,431 of them to another threshold voltage) and left 787 more
SLVT cells. The worst path after routing ran from ``read_address[3]`` of
engine 2 through a BUFx2 that drove 34 loads with 97 ps of slew.

L7 connected each new chain end straight to its port buffer: -24.5 ps was
left before repair, and the repair resized 10,853 cells. L8 added three rules
for flops whose QN has under 150 ps of setup slack: their hops count five
times in a leaf's path, a leaf is not left by one of them where it has
another flop, and a hop of more than 10 um out of one gets a buffer beside
it (10 buffers). Setup before repair was then +31.1 ps, repair changed no cell
for setup, and the SLVT count stayed at 209. The ECO stage now aims at 55 ps
of setup (about 65 in sign-off) and repairs hold only where it misses. On L8
it swapped six cells to LVT or SLVT and upsized one, for +60.9 ps in the flow
and +70.0 ps in sign-off.

Closing the two misses
----------------------

SO7 and SO8 met every target but two, each by a small figure: 3 placed
cells too many for the hold buffers removed, and 6 uW over release 1.0's
power. The cells other than hold buffers had to fall below release 1.0's,
and P1 had shown the power to turn on the clock nets' capacitance, which
varied between layouts by more than the removed buffers had saved. Each run
below started from the same netlist at 8 threads and was judged by the
flow's counts and by sign-off's ``power`` check, each with its own
``--out``.

P2 gave every clock net double spacing (see `Power`_). On SO8's base its
power fell to 99.393 mW, but the global route's repair then put in 20 slew
buffers on nets that the rule had pushed aside, so its cells missed by
more.

C2 changed three rules of the order, each from what SO8's layout showed.
Of its 67 slew buffers, 19 sat on scan wires against 9 in release 1.0: 5
on the wires from ``scan_in`` to a chain's first flop, 9 on the wires from
a chain's last flop to its ``scan_out`` buffer, and 5 on long hops. The
walk now starts at its first ``scan_in`` port buffer, and a chain end that
must move is chosen by its way to the ``scan_out`` buffer, where the ring
chain's end had moved 135.6 um. The 10 hop buffers had been put on every
hop over 10 um out of a flop under 150 ps of setup slack, before the hops
were timed. Timed once stitched, only 2 of those hops left their flop
under the repair stage's 20 ps margin (11.9 and 7.3 ps), and only they
got a buffer. C2 had 53 slew buffers, 2 hop buffers and 37 fewer cells
other than hold buffers than SO8. Its setup after the ECO was 56.4 ps in
the flow and its hold at FF 11.8 ps, which sign-off reads about 1 ps lower,
under release 1.0's 11.4 ps. Power was 99.403 mW.

H1 raised the ECO's hold margin to 13 ps to keep release 1.0's hold at FF.
The router's hold repair then put in 605 buffers for two endpoints under
13 ps, since it also pads endpoints that meet the margin. H2 repaired only
the endpoints under it, with 2 buffers, for 13.2 ps in the flow. Power
stayed at 99.403 mW, 2.6 uW over release 1.0.

N1 added the clock spacing to H2. Its power rose to 99.412 mW, although the
switching power fell by 14.1 uW. On the global routes 15 hold endpoints
missed, the worst by 5.8 ps, and the setup repair, which on routes sizes
every cell together when an endpoint fails, changed 4,533 cells whose
paths met, 3,621 of them to another threshold voltage. SLVT cells went from
625 in H2 to 1,729, and internal and leakage power rose by 22.6 uW. N2
limited that repair to the paths that fail, as the ECO's already was, and
reached 99.386 mW, with 16 cells more than H2 (9 slew buffers and 7 hold
buffers of the global route's repair) and 635 SLVT cells. Sign-off's
``slack`` check read +0.068 ns of setup and +0.013 ns of hold on it.

A recovery of threshold voltages on the routed database was also tried on
H2's layout (V1). Limited to swaps that keep every cell's footprint, the
router's power recovery changed no cell. Left free, it swapped 687 and
resized 1,748, which would need new routing, so it was dropped.

N2 became the release candidate, and SO9 built it from a clean clone. It
failed sign-off's clock slew limit on one gated clock net that the spacing
rule had sent round (see `Release runs`_). With the rule off again, SO10
builds H2's layout with the repair on routes kept to failing paths. On
that layout the change is small: the same cells, 46.4 against 46.1 ps of
setup before the ECO, and 99.401 against 99.403 mW.

=====  ==============================  =========  =========  ========  =========  ======  ========
run    change                          setup SS   hold FF    cells     area um2   scan    power mW
                                       (ps)       (ps)                            hold
                                                                                  bufs
=====  ==============================  =========  =========  ========  =========  ======  ========
SO6    release 1.0                     +61.0      +11.4      63,509    10,359.4   3,545   99.400
L5     walk of the tree                +72.7      +12.6      60,070*   10,078.7*  213     failed
L6     port path, inverter pairs       +50.8      +13.0      60,029*   10,075.0*  214     99.410
L7     port buffer takes the end       +56.3*     +11.0*     60,139*   10,082.6*  --      --
L8     hops off critical QNs, ECO      +70.0      +11.6      60,075*   10,092.2*  199     99.406
SO7    L8 from a clean clone           +70.0      +11.6      60,253    10,100.0   199     99.406
SO8    SO7 with record judged          +70.0      +11.6      60,253    10,100.0   199     99.406
E1     leaf paths face the next leaf   +57.1*     +13.0*     60,086*   10,095.0*  202     --
P2     SO8 with clock spacing          +62.6*     +14.2*     60,130*   10,097.4*  212     99.393
C2     port ends, timed hop buffers    +56.4*     +11.8*     60,071*   10,080.7*  208     99.403
H1     C2, ECO hold margin 13 ps       +56.4*     +15.7*     60,676*   10,126.3*  --      --
H2     H1, hold misses only            +56.4*     +13.2*     60,073*   10,080.8*  209     99.403
N1     H2 with clock spacing           +65.3*     +13.1*     60,095*   10,084.7*  222     99.412
N2     N1, few-cell repair on routes   +68.2      +13.0      60,089*   10,081.1*  222     99.386
SO9    N2 from a clean clone           +68.2      +13.0      60,267    10,088.9   222     99.386
SO10   SO9 without clock spacing       +68.9      +12.8      60,251    10,088.6   209     99.401
K1     SO9 with the clock slew stage   +68.2      +13.0      60,267    10,088.9   222     99.386
K2     K1, detoured nets rerouted      +55.4*     +13.2*     60,089*   10,081.1*  222     --
K5     K2 built again                  +68.2      +13.0      60,267    10,088.9   222     99.386
SO11   K5 from a clean clone           +68.2      +13.0      60,267    10,088.9   222     99.386
=====  ==============================  =========  =========  ========  =========  ======  ========

Figures marked * are the flow's own, the rest sign-off's. L7, E1, H1, N1
and K2 were not signed off, and P2 to N2, K1 and K5 ran only the checks
named above and in `Closing the power miss`_. SO9 failed sign-off's clock
slew limit.

Closing the power miss
----------------------

SO10 missed the power target by 1 uW, and the one fix that had reached it,
double spacing on every clock net (N2 and SO9), had failed sign-off's clock
slew limit on a net that the router sent round. The flow now holds clock
nets to that limit itself, and the rule is back. Each run below is ``make
layout THREADS=8`` in the working build folder, judged by the flow's clock
report and by sign-off checks run on it, each with its own ``--out``.

K1 (commit cb13441) set the rule again and added a stage after detailed
routing that times the clock nets with the TT libraries alone and routes
again without the rule every net over 55 ps. Sign-off had read SO9's net at
75.2 ps where the flow read 73.4, so the stage aims 5 ps under the limit. It
rerouted SO9's net (73.4 ps) and its neighbour (56.2 ps), and sign-off read
99.386 mW, +0.068153 ns of setup, +0.013042 ns of hold, and 49.8 ps of clock
slew at worst (``clocks`` passed). The flow's clock report, however, read
54.9 ps of skew at SS against SO10's 34.6. The latest flops sat in engine
1's neighbor store, 19 ps later than in SO10. Their clock path at SS, SO10
above K1:

::

     fanout  cap fF  slew ps  delay ps  time ps
     2   10.54   16.47   25.15 1381.11 ^ clkbuf_0__014632_/Y (BUFx16f_ASAP7_75t_L)
     8    9.04   22.80   32.10 1413.21 ^ clkbuf_leaf_1__014632_/Y (BUFx8_ASAP7_75t_L)

     2   17.68   22.44   24.94 1391.07 ^ clkbuf_0__014632_/Y (BUFx16f_ASAP7_75t_L)
     8    8.26   23.01   51.65 1442.71 ^ clkbuf_leaf_1__014632_/Y (BUFx8_ASAP7_75t_L)

The net from the clock gate's buffer to its two leaf buffers was 122.5 um
long under the rule, where SO10 routed it in 52.5 um and a spanning tree of
its pins takes 52.3 um. Nine more short nets of the same region were two to
three times their span. In SO10 no clock net was longer than 1.2 times its
pins' spanning tree, nor more than 13 um over it.

K2 (commit cc3bdab) also marks, in the same stage, every clock net longer
than 1.25 times its pins' spanning tree and 10 um, and routes it again
without the rule. It marked 12 nets (the ten and SO9's two), each met both
bounds after the reroute, and the skew fell to 41.6 ps, with setup and hold
in the flow as in K1. The latest flops are still in engine 1's neighbor
store, 5.3 ps later than in SO10, behind ``clknet_leaf_1_clk``, which
feeds five buffers of the region. It is routed in 156 um where SO10 needed
120, and its pins' spanning tree takes 123 um, so the stage does not mark
it. Its delay into ``clkbuf_leaf_4_clk`` grew from 37.1 to 44.7 ps.

K3 left the tree's own rule on its 15 upper nets, ``clknet_leaf_1_clk``
among them, and gave the new rule to the others alone. Every route came out
as in K2, since the tree's rule is the same double spacing. K4 marked nets
more than 15 um over their spanning tree (SO10's longest was 13 um over),
which took 22 nets. Routed again without the rule, eight of them, with
``clknet_leaf_1_clk``, were still 16 to 29 um over, and the stage stopped
the flow. The spaced nets around them take the tracks that they had in
SO10. The bound therefore stays at K2's, and so does the skew, 41.6 ps:
within the plan's 60 ps, but 7 ps above release 1.0's 34.7 ps. After these
three attempts it stands in ``signoff/pending`` with its figure and cause.

K5 built K2's commit again, and run K5r wrote its sign-off figures to
``runs/signoff.csv``: ``signoff run --only
placement,routing,power,slack,exceptions,constrained --record`` for each
revision, each with its own ``--out``. The release run SO11 then judged
``record`` against them.

Power
-----

The power target, below release 1.0's 99.400 mW on the workload at TT, is
met in SO11 with 99.386 mW, since every clock net has double spacing again
(see `Closing the power miss`_). SO10 had read 99.401 mW (99.4014 against
99.4004), and SO7 and SO8 99.406. In SO10 the logic drew 11.6086 mW, as in
release 1.0, and the 1 uW lay in the macros' internal power, which follows
the slew at their pins. This section is the analysis that led to the fix.

P1 rebuilt release 1.0's layout from a clean clone of 3ec6ce7 at 8 threads
(``make layout``) and ran sign-off's ``parasitics`` and ``power`` checks
alone on it, each with its own ``--out``. Its power equals SO6's. The power
check writes every instance's power to ``power/instances.tsv``, and the TT
parasitics hold the capacitance of every net, so the layouts were compared
group by group. The sums were made by a short script that the project does
not keep.

=============================================  ==========  ==========  ==========  ==========
group (uW at TT, workload)                     1.0 (P1)    SO8         SO9         SO10
=============================================  ==========  ==========  ==========  ==========
clock buffers and clock gates (1,796)          4,737.4     4,747.2     4,728.3     4,744.5
flops (13,961)                                 5,860.0     5,861.6     5,861.5     5,861.3
hold buffers                                   25.7        19.5        18.0        18.9
buffers on hops out of critical flops          --          0.1         0.04        0.04
other cells                                    985.5       985.1       985.2       983.9
=============================================  ==========  ==========  ==========  ==========

- The 5,032 hold buffers of release 1.0 drew 25.7 uW together, about 5 nW
  each, because the nets that they drive toggle rarely in the workload.
  Removing all of them could not have saved more than that, and removing
  3,224 saves 6.8 uW in SO10.
- The flops draw 1.5 to 1.6 uW more, the switching power of their QN nets,
  which carry about 22 mm more scan wire.
- The clock draws 7 to 10 uW more than in release 1.0 with the same tree.
  Summed over the TT parasitics of the 1,798 nets that the DEF marks as
  clock, their capacitance was 5,857 fF in release 1.0, 5,999 fF in SO8 and
  5,982 fF in SO10. The rise is coupling between clock nets (1,275, 1,389
  and 1,417 fF, counted on both nets of a pair), while their coupling to
  other signals stayed near 700 fF (688, 710 and 668 fF) and their coupling
  to the nets that reach a scan input at 8.3 and 8.5 fF (release 1.0 and
  SO8).
  The tree gives double spacing only to its 15 upper nets, so the lower
  nets run beside each other and beside signals on whatever tracks the
  router chooses, and each change of the signal routes moves them.

The three fixes tried before SO11:

1. The scan order's own cells (C2, H2 and SO10): 8 fewer hop buffers and
   14 fewer slew buffers on scan wires. Power went from 99.406 to 99.403 mW
   in H2 and 99.401 mW in SO10, whose ECO swapped a few other cells.
2. Double spacing on every clock net, set before global routing (P2, N1,
   N2 and SO9). The clock nets then held 5,821 fF in SO9, with 1,003 fF of
   coupling between them and 521 fF to other signals, and the clock group
   drew 4,728.3 uW, 9.1 uW under release 1.0. SO9 read 99.386 mW. But the
   rule sent one gated clock net 167 um round, its sinks saw 75 ps of slew
   at TT against the limit of 60, and SO9 failed sign-off. N1 had also shown
   that the repair on global routes could spend the gain (22.6 uW), which
   the few-cell repair on routes now prevents.
3. A recovery of threshold voltages on the routed database (V1), which
   found no swap that keeps the footprints.

A fix that kept the spacing rule needed a check of the clock slew limit in
the flow, with a repair of the nets that break it. The clock nets stage of
K1 and K2 is that check and repair.

Placed cells
------------

Placed cells are 60,267 in SO11 (60,251 in SO10 and 60,253 in SO8), with
1,815 hold buffers, so 3,217 hold buffers are gone against release 1.0's
5,032. The cells other than hold buffers number 58,452 against release
1.0's 58,477, so the target, cells lower by at least the hold buffers
removed, is met by 25 (by 34 in SO10). Cell area is 10,088.9 um2, 270.5 um2
under release 1.0, and the removed buffers' area is 255.5 um2, so the area
target is met by 15.0 um2. In SO8 the other cells were 3 over release
1.0's. The counts are the sign-off figures, split by instance name on the
final DEF. SO11 has 16 cells more than SO10: the global route's repair put
in 9 slew buffers and 7 hold buffers more on the spaced clock nets' layout,
as in N2.

By instance name, SO10 against SO8: the hop buffers fell from 10 to 2, the
slew buffers from 67 to 53, and the setup repair before routing took out
326 buffers and put in 302, a rebuffering that it tried and took back on
SO8's netlist. Of the 37 fewer cells other than hold buffers, 8 are hop
buffers, 14 slew buffers and 15 the net of that rebuffering.

Run E1 tried earlier to shorten the long hops that need buffers. Each leaf's
path also counted the hop to the next leaf or subtree of the walk, so that it
ended on the side facing it. From SO8's tree checkpoint the wire across
leaves fell from 8.5 to 7.4 mm and the hop buffers from 10 to 6, but the
wire within leaves grew from 35.7 to 38.3 mm, setup fell from +60.9 to
+57.1 ps in the flow, and the change was dropped.

Closing the figures below release 1.0
-------------------------------------

Four figures of SO11 met their bounds but came out below release 1.0's:
the clock skew (41.6 against 34.7 ps) and insertion (281.3 against 274.6
ps) at SS, engine 2's split-legality slack (267.1 against 293.9 ps) and the
SLVT share (1.05% against 0.32% of the cells). Each was read on its worst
path. Runs T1 to K6 below started from K5's database at the stage that they
changed, and their figures are the flow's own unless marked.

**SLVT share and engine 2's legality.** Both come from the setup repair
before routing. In release 1.0 it found no path under its margin and
changed nothing. On the new order one hop loads the QN of ``next_node[57]``
of engine 1, whose setup slack fell from 100.4 to 48.1 ps when it was
stitched, and its path to ``next_split_qt_increment[1]``, a split-legality
path held to the 200 ps reserve, fell under the repair's estimate, which
takes wires a little worse. The repair then sized the whole block for
area: it took out 326 buffers and put in 302, and the SLVT cells went from
203 to 619. On engine 2's worst legality path it made ``rebuffer527`` a
BUFx2 (SLVT) where it had been a BUFx6f, ``rebuffer2532`` an INVx1 where it
had been an INVx2, and added ``rebuffer6236``, an INVx1 that drives 11.7 fF
with 181 ps of slew. Engine 2's legality read 253.7 ps at detail route
and 267.1 ps at the end.

- T1: the scan order stage saw the legality reserve, so that such flops
  weigh their hops as critical ones. The order and the repair barely
  changed, the routes did, and the clock nets stage stopped the flow:
  ``clknet_leaf_4_clk``, which drives 17 clock gates of engine 1's neighbor
  store, still reached them at 56.98 ps at TT after its reroute.
- T2: T1, and a buffer on every hop that left its flop less setup slack
  than the worst flop had before the stitch (4 hops). The repair still ran,
  resized 2,376 cells (1,964 of them to another threshold voltage) and
  rebuilt 384 cones of logic, and 1,039 cells were SLVT after it. Dropped.
- F1: the repair before routing changes only the cells of failing paths, as
  the repairs on routes and in the ECO already did. SLVT stayed at 204
  cells, and the legality read 295.7, 251.5 and 292.3 ps at detail route.
  The clock nets stage stopped: ``clknet_leaf_4_clk`` at 55.59 ps at clock
  gate pins, and ``clknet_0__014836_`` still 91.8 um long against a 64.0 um
  spanning tree. F2 let that stage stop only for register and SRAM clock
  pins, which sign-off holds, and ended with 295.7, 255.4 and 292.3 ps of
  legality, 0.4% SLVT and +62.2 ps of setup, but with 94 cells more than
  K5: the 24 buffers that the rebuffering had taken out, 11 others, and 59
  hold buffers more on the new routes. The cells other than hold buffers
  came to 58,487 against release 1.0's 58,477, 10 over the cell target, and
  the area to 10,108.7 um2 on its bound. Dropped.
- L3: the whole repair again, with the 1,030 cells of the legality paths
  held. The legality read 291.8, 275.9 and 290.7 ps, and SLVT 472 cells,
  but the block came out one cell over the cell target (60,296 against
  60,295), engine 0 fell below release 1.0's 296.5 ps, and it too needed
  F2's clock nets stage. Dropped.
- SLVT twins on engine 2's worst legality path, on V2's layout: no single
  swap gained 0.5 ps, since several paths lie within a picosecond of the
  worst. Engine 1 gained 0.8 ps from one swap and then nothing.

Engine 2's legality therefore stays at 267.1 ps, with its cause above.
The spec's figure is the worst engine's, and that rose from 250.4 ps in
release 1.0 to 257.7 ps. The SLVT share was closed after routing instead:
the Vt swap stage gives the SLVT cells that timing does not need their LVT
twin, which has the same footprint, so no wire changes (see the back-end
note). V2, its first version, swapped 509 cells with no margin over the
worst slack. Its own worst stayed at 55.4 ps, but sign-off read the setup
at +0.06184 ns against +0.068153, on an engine 0 bitstream path that the
swaps took from 92.1 to 55.7 ps in the flow. Power fell to 99.378 mW. The
stage now keeps 8 ps over the worst slack on the paths through each swapped
cell, and in K6 it swapped 463 of 636, for 181 SLVT cells, 0.30%.

**Skew and insertion.** The latest registers sit behind
``clknet_leaf_1_clk``, which the spaced nets around it push from 120 to 156
um, and which none of the earliest registers share. Three fixes of the
routes had left 41.6 ps (see `Closing the power miss`_). The clock Vt
stage, after the clock nets stage, gives SLVT twins to tree cells that lead
to the latest registers and to none of the earliest, while the latest
arrival moves earlier (see the back-end note). In K6 it swapped eight
cells, the driver of ``clknet_leaf_1_clk`` first (7.2 ps off the latest
late arrival), and the skew came to 32.4 ps and the insertion to 272.1 ps.
The pending list's skew row went.

K6r ran sign-off's placement, routing, power, slack, exceptions and
constrained checks on K6 with ``--record``, for both revisions, each with its
own ``--out``. It read +0.068131 ns of setup, +0.013042 ns of hold and
99.3859 mW against K5's 99.3863 mW. The Vt swap stage saved 7.3 uW in the
logic (3.4 uW of it leakage), and the eight SLVT tree cells cost 7.0 uW of
clock power (4.7351 against 4.7282 mW), so the power stayed where it was.

============  ==============  ==============  ==============  ==============  ==============
figure        1.0 (SO6)       K5              F2              L3              K6
============  ==============  ==============  ==============  ==============  ==============
legality ps   296.5, 250.4,   297.4, 257.7,   295.7, 255.4,   291.8, 275.9,   297.4, 257.7,
              293.9           267.1           292.3           290.7           267.1
SLVT cells    203             635             217             472             181
skew ps       34.7            41.6            41.6            --              32.4
insertion ps  274.6           281.3           282.5           --              272.1
cells         63,509          60,267          60,361          60,296          60,268
hold buffers  5,032           1,815           1,874           1,818           1,816
power mW      99.400          99.386          --              --              99.386
============  ==============  ==============  ==============  ==============  ==============

F2's and L3's cells are the flow's count with the 178 tie cells, which
sign-off also counts. V2 ran on K5's ECO checkpoint, and the SLVT twins on
the legality path in a session of their own on V2's database.

Checks on the new order
-----------------------

- ``make project-checks`` passed 7 of 7 in SO12, as in SO11 and SO10b: the scan
  shift through all nine chains, the four-state reset runs, the SLVT share,
  the spare cells (1.85% of cell area, 174 of 174 spare flops on clock
  leaves and in chains) and the hold-buffer count. In SO10 the spare check
  had failed on SO10's layout:

  ::

     spare_flops_in_chains 172 of 174
         spare flop spare_52_flop_0 is not in a scan chain
         spare flop spare_71_flop_1 is not in a scan chain
     spares: FAIL

  The check traced each spare flop's SI through buffers alone. The setup
  repair had rebuffered the QN nets of ``next_node[57]`` of engine 2 and
  ``head_data[31]`` of engine 2 with inverter pairs and left the next SI
  behind them, and the scan-shift run shifted both spare flops as the chain
  file says. Commit a1535c7 traces the scan input through inverters too,
  and the scan enable still through buffers alone. Its three bad copies
  were caught before and after.
- The scan shift's own bad copies failed on the new order file (two flops of
  chain 3 swapped, one flop missing from chain 0). A netlist with the SI of
  the 700th flop of chain 2 tied low also failed, on a copy of N2's netlist,
  whose chain file equals SO10's:

  ::

     chain 2: 1697 flops, 65 of 138 output bits wrong, 4005 of 13576 flop states wrong
         chain 2 does not shift as the chain file says
     scan_shift: FAIL

- The hold-buffer check failed on its bad copy (a buffer on each of the
  13,961 scan inputs) and on release 1.0's layout (3,545 over 500).
- ``make check``, as CI runs it, passed in 819 s on a clean clone of
  b0833e6 with an empty ``HOME``, beside SO12 (931 s for 156ad95 beside
  SO11). The later commits change only documents.

Rev B
-----

``eco/revb.tcl`` ran unchanged on the new rev A in SO12, as in SO11 and
SO10b. It finds its spares by query, and took the same 52 spares as on
release 1.0's base and in SO8. Rev B met setup by 0.068127 ns and hold by
0.013042 ns, read 99.380 mW, ``frozen`` found no cell added, removed,
resized or moved, 116 nets were rerouted (119 on release 1.0's base), and
the XOR below M1 was empty, so the Vt swaps of rev A stay in rev B as they
are. Its new paths keep 218.5 ps of setup at SS and 57.4 ps of hold at FF
in the flow's timing, where SO11's base left 215.2 and 56.7 ps and release
1.0's 233.9 and 59.9 ps. It caught 29 of 30 mutants (all) and 20 of 20
(control), as before.

What was not checked
--------------------

- The scan order was judged by the flow's hold estimate before repair and by
  the buffers that repair added. Sign-off has no count of hold fixes.
- Power, IR drop and every SRAM timing figure rest on the macros' typical
  views and stated power, so they are estimates.
- P1, P2, C2, H2, N1, N2, K1 and K5 ran only the sign-off checks named
  above, and their slacks and cells are the flow's own unless marked. K2,
  K3 and K4 were judged by the flow alone. The group sums of the power
  comparison, the clock nets' capacitance, and the clock nets' lengths
  against their pins' spanning trees in SO10 and K1 were made by short
  scripts that the project does not keep, and the power of single nets was
  not read.
- Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing, not to the rule's (its note says so), so the double spacing of
  the clock nets was never checked as such.
- The clock nets stage checks slew and detours before the ECO. The ECO
  then reroutes the nets whose pins it changed (58 in K5), and the flow does
  not check the clock nets again; sign-off's ``clocks`` check does.
- The clock Vt stage holds the block's worst hold slack with the port
  delays that its session read, but the swaps move the registers' mean
  arrival that those delays count from. The ECO reads the constraints again
  and repaired hold at three endpoints, the worst on ``cu_ready[1]``'s path
  at 12.3 ps at FF, so the stage's hold floor alone does not prove hold.
- The Vt swap stage's margin of 8 ps rests on one path, which sign-off read
  6 ps above the flow. K6r and SO12 read the same setup slack as SO11
  (+0.068131 against +0.068153 ns), but another layout may rank its paths
  otherwise.
- T1 and F1 stopped in the clock nets stage and T2 ended at the repair
  stage. The probe of SLVT twins on the legality paths, the sums of the
  leaves' spanning trees and bounding boxes, and F2's and L3's cell counts
  by kind were made by short scripts that the project does not keep.
- SO10 was not one ``make signoff`` from end to end: rev A's sign-off ran on
  40c2af3, and the project checks, reports, views, rev B and the XOR on the
  same build folder at a1535c7. SO11 is one.
