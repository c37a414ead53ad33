The 4:2:2 chroma corner and the release run
===========================================

In a 4:2:2 chroma tree ``CHROMA_TREE[2:0]`` holds log2 MinQtSizeC less 1,
the quad split's bound. The rule that forbids binary splits of a node that
crosses both the right and the bottom picture edge compared the node with the
same field, where H.266 (6.4.2) takes MinQtSizeC itself. At the bottom-right
corner of a picture whose width and height are not multiples of MinQtSizeC,
the chroma node of MinQtSizeC then allowed no binary split, and the engine
inferred a quad split where the stream codes split_qt_flag. The corner term
now compares with the field plus one in a 4:2:2 chroma tree, and the
reference model does the same (8dd8043).

The test
--------

The new case ``chroma422_corner`` holds three 232x72 pictures of one CTU row
each (4:2:2, MinQtSizeC 16, MaxMttDepthC 2, every tool on), so that each
engine decodes one. In CTU 1 every chroma tree reaches the 16x16 node at
(224, 64), which crosses both edges; the model drew split_qt_flag 1 on
engines 0 and 1 and 0 on engine 2. Its four-engine copy
``chroma422_corner_e4`` has four pictures, with split_qt_flag 0, 1, 1 and 0
on engines 0 to 3. Both join the ``limits`` run, which now has ten cases.
The model writes every other case byte for byte as before.

Run T3 is the bench of both levels with the new case, on the RTL before the
fix (de517f8's RTL with 8dd8043's model, cases and runs, in a scratch
checkout) and after it (8dd8043), side by side with 4 threads each. Before the fix the ``limits`` run failed on
both levels at the corner's chroma unit of the first picture, and the other
15 items passed:

::

   BENCH FAIL at 151650.492 ns (limits, case chroma422_corner): engine 0 row 0 cu 135 residual
     request: got range 190 offset 008 bitpos 00000a92 cu 000024c08038, expected range 17c
     offset 17b bitpos 00000a94 cu 000026c08038
   BENCH FAIL at 148686.972 ns (limits, case chroma422_corner_e4): engine 0 row 0 cu 133 residual
     request: got range 1ac offset 125 bitpos 00000b11 cu 000026c08038, expected range 1f0
     offset 1cc bitpos 00000b14 cu 000026c08038

With the fix all 16 items passed on both levels (47 s and 52 s of bench).
The rev B copy of the model writes and checks both cases as well, and both
set rev B's multi-type depth flag (``flag 1``).

New layouts
-----------

The fix and the restart cancel (``restart_cancel.rst``) reach both levels, so
both were laid out once more from synthesis, in the release run below.

- SO16, the release run on 8dd8043, stopped in the base's scan order stage
  (FLW-0131): after seven core chains had taken their ends, the last chain's
  part of the clock tree's walk held no flop known after reset. The chain
  end now comes from a chain already cut where the rest of the walk holds
  none, and that chain is one flop shorter (07496e7). U4 is that stage alone,
  rerun in the working tree on SO16's clock-tree database: it moved one flop
  from chain 1 to the end of chain 7, 104.7 um away, and the chains have
  1,697 and 1,698 flops as before, with 2 hops under 0 ps of hold at FF before
  the repair.
- U5 is the derivative's flow on 8dd8043 in the working tree with 6 threads
  beside SO16, and UB6 rev B's script on it. U5: setup +56.5 ps at SS, hold
  +13.2 ps at FF, no routing violation, 81,227 cells, split-legality slack
  277.5, 273.4, 261.1 and 271.8 ps, spares and scan shift through nine
  chains passed. UB6: 193 nets rerouted, setup +57.0 ps, hold +13.2 ps, limits
  met, and the XOR below M1 against U5 empty. The scan order stage took the
  first search's ends on this level, so 07496e7 leaves it as it was.

The release runs
----------------

Run SO17 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone
of 07496e7 beside the locked files, with an empty build folder. The base's
rev A signed off (``SIGNOFF PASS gulbene_ctd: 28 passed``), and its project
checks, views, rev B layout and XOR passed, but rev B's sign-off failed on one
check:

.. code-block:: text

   FAIL  crossings    7 of 9 items passed, 284 s
         fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_15_flop_1 (clk) to
           u_status_crossing.u_flag_sync.first_stage[2] (ring_clk).
         fail synchroniser/spare_13_flop_0: spare_13_flop_0: matches no crossing that an earlier
           entry has not taken
   SIGNOFF FAIL gulbene_ctd_revb (not signed off): 28 passed; failed: crossings

On the new placement rev B's script holds the flag in ``spare_15_flop_1``,
and the entry named the spare of the earlier layout. The entries of both
levels now name ``spare_*_flop_*`` (c5538af); sign-off's ``crossings`` check
alone on SO17's rev B then passed 9 of 9 items. ``make`` stopped there, before
the derivative.

Run SO18 is the same on a clean clone of c5538af. It took 2 hours 40
minutes, the base first. The base's final DEF is SO17's and the derivative's
is U5's, byte for byte (md5 9f6b7060 and 30f77a8a), so U5, laid out with 6
threads, repeats with 8. Every sign-off run passed, and ``make`` stopped on
the derivative's rev B checks:

.. code-block:: text

   SIGNOFF PASS gulbene_ctd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: gulbene_ctd scripts pending: regular-bins
   abstract_view: PASS
   SIGNOFF PASS gulbene_ctd_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   xor: PASS
   revb-checks: gulbene_ctd 3 passed
   SIGNOFF PASS gulbene_ctd4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: gulbene_ctd4 scripts pending: regular-bins
   abstract_view: PASS
   SIGNOFF PASS gulbene_ctd4_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   xor: PASS
   [ERROR FLW-0130] split-legality slack at SS on final: engine 2 has 183.2 ps, under 200
   revb-checks: gulbene_ctd4 failed in legality-slack

All four legality paths of the derivative's rev B started at
``u_core_control.cfg[4]``, a chroma-format bit. Its QN drove 6 pins and
16.6 fF with 259 ps of slew and 199 ps of clock-to-output: rev B's script
wires both format bits to the four engines' narrow-rule XOR2 gates, which the
nearest free spares put up to 25 um away, and the corner fix made the chroma
format an input of the corner term, so that bit now starts legality paths.
The base's rev B has three such gates and kept 261.8 ps (engine 2, from
``cfg[5]``). With four engines each format bit now leaves its register
through an inverter pair beside it, as the limit bits do (e5624cb); with
three the script is unchanged.

- UB7 is rev B's script and checks on the derivative's SO18 layout in the
  working tree (the same final DEF) with 8 threads: 198 nets rerouted, setup
  +56.7 ps and hold +13.2 ps in the flow, limits met, legality 277.5, 273.2,
  261.0 and 271.8 ps, rev B checks 3 of 3.
- UB8 is the base's rev B layout with e5624cb, 4 threads, in SO18's build
  folder: its final DEF is byte for byte SO18's (md5 fc31c944), so the
  base's rev B sign-off of SO18 stands for e5624cb.
- SO19 is ``make LEVEL=gulbene_ctd4 signoff-revb THREADS=8
  SIGNOFF_FLAGS=--record`` in SO18's clone and build folder, brought to
  e5624cb: rev B's layout, sign-off, XOR, checks and views of the derivative
  again, with its figures recorded.

.. code-block:: text

   SIGNOFF PASS gulbene_ctd4_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   xor: PASS
   reset_xprop xprop_final: PASS
   scan_shift: PASS
   engine    pins  slack ps  path
   0          182     277.5  ...element[2]$_DFFE_PP_/QN to ...next_state[2]$_DFFE_PP_/D
   1          153     273.2  ...current[44]$_DFFE_PP_/QN to ...children[4][23]$_DFF_P_/D
   2          176     261.0  ...element[0]$_DFFE_PP_/QN to ...next_state[2]$_DFFE_PP_/D
   3          174     271.8  ...children[1][22]$_DFF_P_/QN to ...next_state[0]$_DFFE_PP_/D
   revb-checks: gulbene_ctd4 3 passed

SO19 took 45 minutes beside CI4. Its rev B took 115 spares and rerouted 198
nets; the flag register is ``spare_93_flop_0``.

Run SO20 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
clone of f42a8cd with an empty build folder. Its build inputs are e5624cb's
but for a comment in ``flow/cts.tcl`` that named a spare-only leaf of an
earlier layout. It took 2 hours 34 minutes and passed end to end; ``make``
ended with status 0:

.. code-block:: text

   SIGNOFF PASS gulbene_ctd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: gulbene_ctd scripts pending: regular-bins
   SIGNOFF PASS gulbene_ctd_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   xor: PASS
   revb-checks: gulbene_ctd 3 passed
   SIGNOFF PASS gulbene_ctd4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: gulbene_ctd4 scripts pending: regular-bins
   SIGNOFF PASS gulbene_ctd4_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   xor: PASS
   revb-checks: gulbene_ctd4 3 passed

The four final DEFs, rev A and rev B of each level, are byte for byte those of
SO18 and SO19 (md5 9f6b7060, fc31c944, 30f77a8a and da43ed1d), and the
figures that ``record`` wrote to ``runs/signoff.csv`` are the same, so the
table below holds for SO20 as well. The derivative's rev B legality slacks
were 277.5, 273.2, 261.0 and 271.8 ps again. The four-engine bench took 40 s
in all, and sign-off printed its note that over 40 s gatesim and mutants slow
down.

``record`` wrote each run's figures to ``runs/signoff.csv`` (committed with
this record, the derivative's rev B rows from SO19); it compares nothing in a
run that writes them. The project checks passed 7 of 7 and the floorplan
check 15 of 15 on each level, and the regular-bin check reported its listed
miss as pending on both.

=====================================  ==================  ==================
figure                                 ``gulbene_ctd``     ``gulbene_ctd4``
=====================================  ==================  ==================
setup at SS, rev A / rev B, ns         +0.0734 / +0.0732   +0.0680 / +0.0681
hold at FF, rev A / rev B, ns          +0.0109 / +0.0123   +0.0127 / +0.0127
synthesized cells                      51,235              69,919
placed cells (sign-off)                60,028              81,465
cell area, um2                         10,066.2            13,505.8
power at TT, mW                        99.01               109.68
IR drop VDD / VSS                      2.47% / 1.87%       1.72% / 1.69%
utilization over the L                 52.9%               53.1%
global-route overflow (flow), tracks   7                   6
clock skew / insertion at SS (own)     26.3 / 281.1 ps     26.5 / 333.3 ps
split legality, rev A, worst engine    278.6 ps            261.1 ps
split legality, rev B, worst engine    261.8 ps            261.0 ps
hold buffers on scan                   228                 274
SLVT share, spares                     0.09%, 1.85%        0.11%, 1.86%
mutants caught, rev A                  28 of 30            28 of 30
coverage, lines and branches           100%, 99.8%         100%, 99.8%
regular bins per cycle, lowest engine  0.4279 (engine 1)   0.4266 (engine 2)
bench time (sign-off's note)           under 40 s          41 s
=====================================  ==================  ==================

The surviving mutants are, on both levels, the status handshake's request
reset value (``rtl/ctd_status_crossing.sv``, line 49) and the wavefront
registers' reset (``rtl/ctd_wpp_control.sv``, line 26, ``core_reset`` stuck at
0); each level's rev B run set the second aside by rule and caught 29 of 30.

CI4 is ``.ci/run`` (``make check`` of both levels) on a clean clone of
e5624cb with an empty HOME, beside SO19: both levels passed 8 of 8 steps in
606 s. The layout pictures in ``doc/`` were drawn from SO18's final DEFs
(``make final-picture layout-picture`` and their ``ctd4-`` forms). CI5,
``.ci/run`` on a clean clone of b933db4 with an empty HOME after SO20, passed
both levels in 463 s.

What stays open
---------------

- The regular-bin rate on the workload, missed on every engine of both levels
  and listed as pending.
- Hold at FF of 10.9 ps on the base's rev A, the thinnest margin of the run.
- The four-engine bench's 41 s in SO18 and 40 s in SO20, at or over the
  40 s at which sign-off notes that gatesim and mutants slow down.
- Two surviving mutants on each level; no test was added for them here.
- The corner case reaches the corner node on every engine with split_qt_flag
  0 and 1, but only with MinQtSizeC 16 and MaxMttDepthC 2; the configuration
  with MinQtSizeC 32 or 64 was not drawn.
