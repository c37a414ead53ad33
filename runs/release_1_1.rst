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
constraints or outline.

Run SO7 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 08c5c80 with an empty build folder, beside the specification's
locked files, so that ``lock``, ``goals`` and ``frozen`` were judged. With
``--record``, ``record`` wrote the run's figures to ``runs/signoff.csv``,
which this commit holds, in place of comparing them. The run took 114 minutes, the first 17 of them beside a
CI run on 4 more threads.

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

The pending rows' wording was corrected after SO8 (see Power). Sign-off
reads only rows keyed by a design's name, so the project's own rows do not
enter its verdict.

Before and after
----------------

Release 1.0 is run SO6 on commit 58e123c, whose layout equals 3ec6ce7's.
Hold buffers are counted by ``checks/hold_buffers.py`` on each final DEF (the
1.0 count is of a clean build of 3ec6ce7, whose sign-off figures equal SO6's).
The rest are sign-off figures unless marked. The slack of each engine's
split legality and the clock figures are the project's own reports.

======================================  =================  =================
figure                                  release 1.0 (SO6)  release 1.1 (SO8)
======================================  =================  =================
hold buffers on a scan input            3,033              197
hold buffers before a scan input        512                2
hold buffers on a flop's D              284                287
hold buffers before a flop's D          222                222
hold buffers before logic or a macro    981                1,065
hold buffers, all                       5,032              1,773
placed cells                            63,509             60,253
cell area (um2)                         10,359.4           10,100.0
power on the workload at TT (mW)        99.400             99.406
  of it macros (mW)                     87.792             87.792
  of it logic: clock, flops, other      11.609: 4.737,     11.614: 4.747,
  (mW)                                  5.860, 1.011       5.862, 1.005
setup at SS (ns)                        +0.061045          +0.069962
hold at FF (ns)                         +0.011357          +0.011626
split-legality slack, engines 0 to 2    296.5, 250.4,      298.5, 255.8,
(ps, own report)                        293.9              296.2
IR drop, VDD and VSS (%)                2.46, 1.87         2.46, 1.87
clock skew and insertion at SS (ps,     34.7, 274.6        34.8, 275.7
own report)
SLVT share (own report)                 0.32%              0.35%
spare cells, share of cell area         1.80%              1.85%
longest chain, shift cycles             1,698              1,698
scan wire, flop to flop (mm, flow)      21.9               44.2
wire length, routed (mm)                484.2              507.5
======================================  =================  =================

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
   0         1697       124     64      3803        687       23      0     10.7
   1         1698       107     49      3403       1018       23      0      8.7
   2         1697        46     23      2667        636       44      0      2.7
   3         1697       112     59      4629        994       12      0      4.9
   4         1697       181     94      5757       1772       25      0      8.6
   5         1698       158     76      6784       1662       15      0      7.1
   6         1697       161     83      4437        646        9      0      6.3
   7         1697        72     36      3662        701       33      0      9.8
   8          383        22     11       553        394        2      0     13.6
   all      13961       983    495     35696       8509      186      0      2.7

The remaining hops under the margin are mostly within a leaf, where the
launching flop's clock-to-QN at FF is short. Hold repair buffered 197 scan
inputs directly and put 2 buffers before them.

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
=====  ==============================  =========  =========  ========  =========  ======  ========

Figures marked * are the flow's own, the rest sign-off's. L7 and E1 were not
signed off.

Power
-----

The power target, below release 1.0's 99.4 mW on the workload at TT, is not
met: 99.406 mW against 99.400. The macros stayed at 87.792 mW and the logic's
share rose from 11.609 to 11.614 mW.

SO7's record first put the rise down to coupling between the clock nets and
the longer scan wire. Run P1 tested that. It rebuilt release 1.0's layout from
a clean clone of 3ec6ce7 at 8 threads (``make layout``), and ran sign-off's
``parasitics`` and ``power`` checks alone on it, each with its own ``--out``.
Its power, 99.400 mW, equals SO6's. The power check writes every instance's
power to ``power/instances.tsv``, and the TT parasitics hold the coupling
capacitance of every net, so the two layouts were compared group by group
(P1 against SO8, whose figures equal SO7's):

=============================================  ==========  ==========  =======
group (uW at TT, workload)                     1.0 (P1)    1.1 (SO8)   change
=============================================  ==========  ==========  =======
clock buffers and clock gates (1,796)          4,737.4     4,747.2     +9.8
flops (13,961)                                 5,860.0     5,861.6     +1.6
hold buffers (5,032 and 1,773)                 25.7        19.5        -6.2
buffers on hops out of critical flops (10)     --          0.1         +0.1
other cells                                    985.5       985.1       -0.4
=============================================  ==========  ==========  =======

- The 5,032 hold buffers of release 1.0 drew 25.7 uW together, about 5 nW
  each, because the nets that they drive toggle rarely in the workload.
  Removing 3,259 of them saved 6.2 uW, and removing all of them could not
  have saved more than 25.7 uW.
- The flops drew 1.6 uW more, all of it switching power of their QN nets,
  which now carry 22 mm more scan wire.
- The clock drew 9.8 uW more, 8.8 uW of it switching power. Summed over each
  run's TT parasitics for the 1,798 nets that the DEF marks as clock, the
  clock nets' capacitance rose from 5,857 to 5,999 fF: 211 fF more on some
  nets and 69 fF less on others. Their coupling to the nets that reach a scan
  input stayed at 8.3 and 8.5 fF, so the rise is not coupling to the scan
  wire. It is coupling between clock nets (1,275 to 1,389 fF, counted on both
  nets of a pair) and to other signals (688 to 710 fF), where the clock
  wires run on other tracks among the changed signal routes. The tree
  is the same in both releases, and legalization after hold repair moved 5
  of its 1,213 buffers, by 4.4 um at most.

The scan order's own effect is therefore -4.6 uW, and the router's variation
in the clock nets' capacitance, +9.8 uW, outweighs it. No order of the chains
sets that variation. A fix would change the clock's routing, for example a
spacing rule on the lower clock nets, which release 1.1 leaves as it was.
Two layouts measured the power (L6, L8) and one idea on the wire was
estimated (ordering sibling leaves together, at most 4.4 mm less); P1 then
showed that the wire is not the cause. The target stays open with its figure
and this cause.

Placed cells
------------

Placed cells fell by 3,256 against 3,259 hold buffers removed, so that target
is missed by 3, while cell area fell by 259.4 um2 against the removed buffers'
258.6 um2. A count of the final DEFs of P1 and SO8 by instance name gives the
rest: the scan order stage adds 10 buffers on hops out of critical flops, the
repair adds 10 slew buffers (57 to 67, on long hops and on the new chain ends'
wires to their ``scan_out`` port buffers), it uses 13 fewer rebuffering
buffers (3,089 to 3,076), and 4 buffers and inverters of the old hops are
gone. The isolation buffers are what keeps setup at release 1.0's level
(L6 and L7 above).

Run E1 tried to shorten the long hops that take these buffers. Each leaf's
path also counted the hop to the next leaf or subtree of the walk, so that it
ended on the side facing it. From SO8's tree checkpoint, at 8 threads, the
wire across leaves fell from 8.5 to 7.4 mm and the buffers on hops out of
critical flops from 10 to 6, but the wire within leaves grew from 35.7 to
38.3 mm, and the repair put in 17 more hold buffers (1,790, 202 of them on
scan hops). The flow counted 60,086 cells and 10,095.0 um2 against SO8's
60,075 and 10,092.2, with setup at +57.1 ps against +60.9, so the change was
dropped. Across L5 to E1, which differ only in the order, the flow's cell
count ranged from 60,029 to 60,139, most of the spread in the repair's
buffers, against a miss of 3.

Checks on the new order
-----------------------

- ``make project-checks`` passed 7 of 7: the scan shift through all nine
  chains, the four-state reset runs, the SLVT share, the spare cells (1.85%
  of cell area, 174 of 174 spare flops on clock leaves and in chains) and the
  hold-buffer count.
- The scan shift's own bad copies failed on the new order file (two flops of
  chain 3 swapped, one flop missing from chain 0). A netlist with the SI of
  the 700th flop of chain 2 tied low also failed, on a copy under
  ``build/checks``:

  ::

     chain 2: 1697 flops, 65 of 138 output bits wrong, 4005 of 13576 flop states wrong
         chain 2 does not shift as the chain file says
     scan_shift: FAIL

- The hold-buffer check failed on its bad copy (a buffer on each of the
  13,961 scan inputs) and on release 1.0's layout (3,545 over 500).
- ``make check``, as CI runs it, passed in 1,029 s on a clean clone of
  08c5c80 with an empty ``HOME``.

Rev B
-----

``eco/revb.tcl`` ran unchanged on the new rev A. It finds its spares by query,
and took the same 52 spares as on release 1.0's base. Rev B met setup by
0.069960 ns and hold by 0.011629 ns, ``frozen`` found no cell added, removed,
resized or moved, 116 nets were rerouted (119 before), and the XOR below M1
was empty. Its new paths keep 209.1 ps of setup at SS and 57.4 ps of hold at
FF, where release 1.0's base left 233.9 and 59.9 ps. It caught 29 of 30 mutants
(all) and 20 of 20 (control), as before.

What was not checked
--------------------

- The scan order was judged by the flow's hold estimate before repair and by
  the buffers that repair added. Sign-off has no count of hold fixes.
- Power, IR drop and every SRAM timing figure rest on the macros' typical
  views and stated power, so they are estimates.
- P1 ran only sign-off's parasitics and power checks, and its slacks and
  cells are the flow's own. The group sums of the power comparison were made
  from sign-off's files by a short script that the project does not keep,
  and the power of single nets was not read.
