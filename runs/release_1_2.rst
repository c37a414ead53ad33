Release 1.2: the four-engine derivative closed in both revisions
================================================================

Release 1.2 adds the four-engine configuration ``gulbene_ctd4`` to the
three-engine block of release 1.1, and two corrections that both levels take:
a core reset that finds the substream inputs open now cancels a waiting
``RESTART`` (``restart_cancel.rst``), and a 4:2:2 chroma node that crosses
both picture edges compares with MinQtSizeC (``chroma422_corner.rst``). The
derivative's first full pass (run Q6, ``ctd4_first_pass.rst``) left four items
open: engine 0's cells in the elbow's left band with a clock detour bound of
20 um, 6 ps of hold at FF on a port, no outline goal, and no whole sign-off of
rev B. This record covers their causes and fixes and the derivative's sign-off
runs on its layout before the corrections (runs Q7 to QR1), during which the
base stayed byte for byte release 1.1's. The corrections changed the RTL of
both levels, so both were laid out once more, in the release runs SO18 to
SO20 (``chroma422_corner.rst``, The release runs); SO20 signed off both levels
in both revisions from a clean checkout, end to end. Layout runs used 8
threads unless noted, and sign-off 8.

The left band
-------------

We counted Q6's cells in the band between the die's left edge and the first
luma column (x below 19.44 um, from the descriptor band at 6.48 um to the
elbow's top at 92.07 um), and classed each by its instance name or, for
unnamed logic, by the registers that it connects to. Of 3,655 cells there,
3,534 were engine 0's neighbor store, and after global placement 1,419 of
its 1,664 above-array entries sat in the band, with their 128 column clock
gates. The store's left
arrays stayed with the engine, and its line-buffer port registers (request,
response, load and write-back sequencing) sat in the elbow beside the
crossbar's request queues. The descriptor pins and the crossbar's engine
ports pulled little: the band's cells had 15 connections to ``cu_data`` and
one to the line buffer, and the rest of their nets stayed inside the store.

The port registers write the above arrays from the line buffer's reads and
read them for the write-back, while the engine's lookups read them too. Left
free, the port registers went to the crossbar, and the arrays settled on the
straight way between the crossbar and the engine, which in the elbow is the
left band. The placer fills the whole L to about the same density (47 to 55%
in each arm and in the elbow), so the band's rows took whatever was nearest.

The fix, in the derivative's settings and the global placement script:

- each neighbor store of engines 0 and 1 keeps its 129 port registers and
  clock gates in a 16 x 8 um box at the lower left corner of its engine's
  region, so that the registered link to the crossbar is the long hop;
- the band is held to 30% of cells during global placement only, since with
  the port registers held alone (a trial at global placement) engine 1's
  chroma arrays, 465 entries, moved into the band in place of engine 0's.

============================================  ============  ============
figure                                        Q6            Q10
============================================  ============  ============
cells in the left band, placed                3,655         996
cells in the left band, routed                3,939         995
engine 0's above entries in the band          1,419         0
placed setup at SS                            -13.6 ps      +6.9 ps
global-route overflow, tracks                 64            8
clock nets over the detour bound at 10 um     2             0
clock detour allowance                        20 um         10 um
============================================  ============  ============

Most of Q10's band cells are the line buffer's bank logic beside the first
column's pins (592) and engine 1's store logic at the band's top (245).

Run Q7 built this layout with the clock tree's cells at most 50 um apart, as
Q6 had, and its tree came out two levels deeper (14) and 44 ps later:

.. code-block:: text

   [ERROR FLW-0120] clock targets missed at SS on final: clk insertion 362.9 ps over 350

With engine 0 whole at the top of the upper arm, its branch climbs 140 um
from the clock entry, the 50 um step added levels to it, and the tree
delayed every other branch to match. At 70 um (run Q8) one clock net broke the slew aim of
55 ps at TT in the clock nets stage, the miss that had brought the 50 um in.
At 60 um (Q9) the tree has 12 levels and every clock net meets the aim, and
the final layout Q10 keeps that: 325.9 ps of insertion and 30.8 ps of skew
at SS.

Hold at the ports
-----------------

Port delays count from the register whose clock arrival lies nearest the
mean. The flow loads SS and FF in one session and takes the register
nearest the mean at both, while sign-off loads one corner and takes the one
nearest that corner's mean. At FF on Q6 sign-off's reference was
``gen_engine[1].u_engine.u_cu_parser.response_range[5]``, reached at 170.2
ps, and the flow's ``gen_engine[0].u_engine.u_arith_decoder.context_state[14]``
at 176.0 ps, so sign-off saw the residual inputs 5.8 ps later against their
capture registers. The flow read 13.8 ps on ``res_rsp_tu[14]`` and sign-off
6.1 ps:

.. code-block:: text

   slack  min  hold  0  0.006086  gen_engine[3].u_engine.u_cu_parser.response_tu[2]$_DFFE_PP_/D  res_rsp_tu[14]

The derivative's ECO now adds every minimum port delay a second time,
counted from the register nearest FF's mean (``add_port_hold_reference``),
so that its hold repair works against the earlier of both references. On
Q6's clock Vt checkpoint this read 5.4 ps where the flow had read 13.8. On
Q10 the ECO's setup round then took three residual-link inputs of engine 3
from 13.1 to 12.6 ps, which only the extraction after its reroute showed, so
the derivative allows a second round, which held them at 13.1 ps:

.. code-block:: text

   Before the ECO: setup 38.7 ps, hold 13.1 ps, electrical limits met
   After ECO round 1: setup 55.4 ps, hold 12.6 ps, electrical limits met
   After ECO round 2: setup 55.4 ps, hold 13.1 ps, electrical limits met

Sign-off (QSO5) then read 13.2 ps on the worst port path,
``res_rsp_range[31]`` into engine 3's response register, and 14.2 ps or more
on every other input port. The base keeps its single round
and its one reference, since its layout must not move. Its sign-off hold at
FF is 13.0 ps.

Sign-off of the final layout
----------------------------

Run QSO5 is ``signoff run signoff/gulbene_ctd4.toml -j 8 --record`` on
Q10, every check in both modes, with the new ``die_area_um2`` goal. It took
45 minutes, with the machine at up to 29 GB of memory in use. A first
start of it was stopped after 16 minutes, when the XOR found the placement
regions drawn on layer 32/0 in the GDS. The GDS was merged again without
them, with the DEF unchanged.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gulbene_ctd4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ===========  ===============  ===============
figure                              target       Q6 (QSO3)        Q10 (QSO5)
==================================  ===========  ===============  ===============
setup at SS (ns)                    0            +0.0633          +0.064264
hold at FF (ns)                     0            +0.006086        +0.012815
worst port hold at FF (ns)          0            +0.006086        +0.013222
hold at SS (ns)                     0            --               +0.036454
die area, bounding rectangle (um2)  44,784.6     44,784.6         44,784.6
placed cells (flow)                 --           80,644           81,052
cell area (um2)                     --           13,464           13,482
global-route overflow (tracks)      0            64               8
DRC, LVS, routing                   clean        clean            clean
IR drop VDD, VSS (%)                3            1.72, 1.69       1.72, 1.69
power on the workload at TT (mW)    --           109.7            109.7
lowest engine, bins of every kind   0.5          0.5576           0.5576
per decoding cycle
clock skew, insertion at SS (ps)    60, 350      31.0, 318.4      30.8, 325.9
clock slew at TT (ps)               60           26.8             25.9
split legality, engines 0 to 3      200          259.7, 256.3,    270.0, 260.2,
(ps)                                             307.0, 265.7     260.0, 255.4
SLVT share                          32%          0.24%            0.25%
spares, share of cell area          2%           1.85%            1.84%
hold buffers on scan                500          268              270
==================================  ===========  ===============  ===============

IR drop and power rest on the SRAMs' stated power and are estimates. The
worst VDD spot is still engine 0's snapshot macro (61.3, 145.7 um) and the
worst VSS spot engine 3's (186.6, 89.1 um). The project's checks passed 7 of
7 on Q10 (scan shift through nine chains and 18,448 flops, four-state reset
on RTL, synthesized and routed netlists, SLVT share, spares with 232 of 232
spare flops in chains, hold buffers on scan), and the floorplan and scan
check 15 of 15 with its bad copies. ``make ctd4-views`` wrote the views,
named ``gulbene_ctd4``, and the abstract check passed.

Rev B of the derivative
-----------------------

The rev B script's four-engine branch first ran on Q7 (run QB2) and stopped:

.. code-block:: text

   spare_44_invx2_5/A                    320.00  368.86  -48.86 (VIOLATED)
   [ERROR FLW-0180] slew, capacitance or fanout limits broken after the change

With engine 0 whole in the upper arm the configuration registers stand 121
um from it and engine 0 became the far engine, but the chroma bit of its hold
register sits among the descriptor port registers at the bottom edge, 140 um
below its depth bits, so the register's QN drove the whole way. When an
engine's chroma register is more than 60 um from its depth bits, the script
now gathers that engine's gates at the depth bits and brings the chroma bit
over a repeater pair. On Q10 (run QB3) the change rewires spares on 171 nets;
setup at SS goes from 56.8 to 43.8 ps and hold at FF from 13.1 to 13.0 ps,
with every electrical limit met. The three-engine branch is unchanged.

The XOR of every layer below M1 against Q10's GDS found no difference (the
columns give each layer's shapes in rev A, in rev B and those that differ),
and its self-test caught a filler cell moved by 0.001 um:

.. code-block:: text

   BOUNDARY                100/0     519362     519362           0
   die area                235/0          1          1           0
   xor: PASS

The project's checks on rev B's routed netlist (``make ctd4-revb-checks``)
passed: the four-state reset, the scan shift through all nine chains (18,448
flops, rev A's chains), and the split-legality slack, 256.0, 260.2, 259.5
and 255.2 ps for engines 0 to 3 (at least 200 ps). The base's rev B passed
the same checks (297.4, 257.2 and 267.1 ps).

The first whole sign-off of rev B (run QBSO1, with ``--record``) passed 28
checks, ``frozen`` 7 of 7 among them, and failed ``crossings``:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_19_flop_0 (clk)
        to u_status_crossing.u_flag_sync.first_stage[2] (ring_clk)
   SIGNOFF FAIL gulbene_ctd4_revb (not signed off): 28 passed; failed: crossings;

The configuration's crossing entry named the flag register by the spare that
the script had taken on Q6 (``spare_18_flop_0``), and on Q10 it takes
``spare_19_flop_0``. With the entry renamed, ``crossings`` passed alone, and
QBSO2, the whole run again with ``--record``, gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 247 s
   PASS  crossings    9 of 9 items passed, 333 s
   SIGNOFF PASS gulbene_ctd4_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote rev B's 15 figures to ``runs/signoff.csv``, against which the
release run's ``record`` will compare. It took 33 minutes.

Setup at SS was +0.057953 ns and hold at FF +0.012837 ns in both runs.


CI
--

``.ci/run`` on a clean clone of 2d34a36 with an empty HOME (run CI2) ran
``make check THREADS=4``, both levels side by side, and passed in 692 s,
beside the rev B sign-off run on 8 more threads:

.. code-block:: text

   check: gulbene_ctd 8 passed, 0 failed
   check: gulbene_ctd4 8 passed, 0 failed
   check: gulbene_ctd passed, gulbene_ctd4 passed

The derivative's bench took 49 s there. CI3, the same on a clean clone of
c762f5b with nothing else on the machine, passed in 399 s, and there the
bench gave no note, so its runs stayed under 40 s.

The derivative's half of the release run
----------------------------------------

Run QR1 is ``make LEVEL=gulbene_ctd4 signoff-level THREADS=8`` in a clean
clone of a969956 beside the locked files, with an empty build folder: the
derivative's part of ``make signoff``, without the base's. It took 76
minutes. Its synthesized netlist and final DEF were byte for byte those of
Q10 (md5 e042832b and f1f9e6c5), and both sign-off runs compared their
figures with QSO5's and QBSO2's:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gulbene_ctd4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   project-checks: 7 passed, 0 failed
   abstract_view: PASS
   SIGNOFF PASS gulbene_ctd4_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   xor: PASS
   revb-checks: gulbene_ctd4 3 passed

The floorplan check passed 15 of 15, the clock report gave 30.8 ps of skew
and 325.9 ps of insertion, and the views of both revisions were written under
the name ``gulbene_ctd4``, with the functional and scan-shift SDC.

What was not checked or stays open
----------------------------------

The release's open items after SO20 are listed in
``chroma422_corner.rst`` (What stays open) and in the README. Of the items
met on the way here:

- The figures of this record (Q7 to QR1) are those of the derivative's
  layout before the corrections; the left band's 996 cells, the port-register
  boxes' use and the 12.8 ps of hold at FF were not measured again on the
  release layout.
- QSO4, a whole sign-off of Q7, was stopped after its ``routing`` check once
  Q7's insertion missed, so it judged nothing after that check.
- The bench's four-engine runs took 52 s in QSO5, 41 s in SO18 and 40 s in
  SO20, at or over the 40 s at which sign-off notes that gatesim and mutants
  slow down.
- Neither level meets the specification's regular-bin rate on the workload
  (0.4279 and 0.4266 regular bins per decoding cycle, runs W1 and QW1 in
  `Regular-bin rate on the workload`, and again in SO18), and the miss is
  listed as pending.
