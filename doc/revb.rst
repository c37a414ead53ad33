Revision B
==========

Rev B carries the two changes that wait on the customer's decision about 4:2:2
video and error reporting. It is made with rev A's spare cells and metal only,
as a script on rev A's routed database. Rev A's RTL, scripts and database stay
as they are, and ``make`` rebuilds both revisions from the same checkout.

Changes
-------

1. Split legality applies the narrow-chroma rules N1 to N3 (`Coding-tree
   syntax`, "Split legality") for chroma_format_idc 2 as well as 1, so no
   chroma-tree split leaves a chroma block two samples wide in 4:2:2.
2. ``STATUS[2]``, reserved in rev A, becomes a sticky flag, multi-type depth
   exceeded. It is set when a coding unit of either tree has MttDepth greater
   than MaxMttDepth of its tree (MaxMttDepthY or MaxMttDepthC from
   ``LUMA_TREE`` and ``CHROMA_TREE``). Any engine can set it at any time. A
   core reset clears it, and so does a configuration when it is applied, as for
   stream error.

Every node deeper than MaxMttDepth ends in coding units at least as deep, so
the flag watches the coding unit that waits in each engine's descriptor hold
register. Such units occur only where implicit binary splits at the picture's
right or bottom edge add to depthOffset.

Rev A was prepared for both. The narrow-chroma enable is a register of its own
in each engine's tree walker (``narrow_rules``), so change 1 only rewires its D
input. The flag's whole read path is built in rev A, from a tie in core
control through the status crossing's synchronizer to the ring's read data, so
change 2 rewires the synchronizer's input to a spare flop on an ungated clock
leaf beside the crossing. The apply strobe (``u_core_control.apply``) keeps its
name in the netlist for the flag's logic. The synchronized core reset does
not, because the layout's repair may rebuild its tree, so the flag takes a copy
of its own from the reset synchronizer.

Sources
-------

``eco/revb.patch`` holds every source change of rev B: the RTL (tree walker,
engine, core control and top), the reference model (a ``--revision b`` option
of ``make_cases.py`` that applies N1 to N3 in 4:2:2 and writes each case's
expected flag to ``flags.hex``) and the testbench (a ``+revision=b`` plusarg
under which ``STATUS[2]`` is checked against the case at the end of every case,
after the next configuration is applied, and after an extra commit). ``make
revb-source`` copies ``rtl``, ``tb``, ``model``, ``design.json`` and
``designs`` into ``build/revb/source``, applies the patch there, generates the
rev B cases with their self-check, and writes ``build/revb/design.json``, which
names the copy's files and adds the revision and the copy's cases to every
bench run. For the four-engine level, ``make LEVEL=gulbene_ctd4 revb-source``
does the same in ``build/gulbene_ctd4/revb`` and makes the design file from
``designs/gulbene_ctd4.json``, so that its define ``CTD_ENGINES=4`` is kept.

Under revision b only the two 4:2:2 cases change (``chroma422`` and
``chroma422_limits``, which held 106 and 713 chroma blocks two samples wide in
rev A and hold none now), and ``odd_size`` and ``edges`` expect the flag set.
The other cases expect it clear, ``tools_off`` and ``deep`` among them, whose
coding units reach MaxMttDepth exactly.

A bench built with four engines reads the four-engine copies of the cases
(``_e4``). Of those, ``chroma422_e4`` and ``chroma422_limits_e4`` held 247 and
968 chroma blocks two samples wide in rev A and hold none now, and
``edges_e4`` expects the flag set. One case exists in revision b alone and
runs only with four engines, in the ``limits`` test. ``mtt_depth_engine3`` is
a 256x424 picture of four rows whose width is a whole number of CTUs, so only
the bottom edge adds depthOffset. Only row 3, which engine 3 decodes, holds
coding units deeper than MaxMttDepthY (two luma units of MttDepth 4 against a
limit of 3), and the case expects the flag set. It fails if the flag leaves
engine 3 out, as a bench of the patched RTL with ``mtt_exceeded[3]`` dropped
from the flag showed (``STATUS`` read 0002 after the case).

Metal change
------------

The ECO netlist is written out in ``eco/revb.tcl``. ASAP7's flops have QN only,
so each register is read through QN.

- Change 1, in each engine: ``narrow_rules`` takes XOR2 of the QN pins of the
  two chroma-format bits of the applied configuration (f0 XOR f1 is 1 for
  formats 1 and 2 alone).
- Change 2, in each engine (14 gates): the hold register's tree bit, inverted
  once beside the engine and once more beside the configuration registers,
  selects the limit from the inverted MaxMttDepth bits with four AOI22 gates.
  A chain of OR2 and AO22 gates forms the carry of the depth plus the inverted
  limit, which is the depth's excess over the limit, and a NOR2 with
  ``hold_valid`` gives ``exceed``.
- Change 2, for the flag: four NOR2 gates and one AND2 gate combine the three
  ``exceed`` signals, the flag's own value, ``apply`` and the core reset into
  the D input of a spare flop on an ungated ``clk`` leaf, and an inverter
  drives the reserved bit's synchronizer from the flop's QN. The inverter is
  the only cell between the flop and the synchronizer's first stage. It has
  one input, so it cannot glitch, and the sign-off configuration lists the
  flop as the crossing's source.

- The core reset for the flag: beside the reset synchronizer a NOR2 of
  ``test_mode`` and the second stage's QN and an OR2 with
  ``u_core_reset_sync.test_reset`` rebuild ``test_reset | (!test_mode &
  stages[1])``, and an INVx2 pair repeats it when the flag stands more than
  60 um away.

Each limit bit (the inverted MaxMttDepth bits of both trees) leaves its
register through an INVx2 pair beside it, and every rev B gate reads the pair.
Tapped directly by three engines' limit gates and the far engines' copy, one
register's QN reached 352 ps of slew against the limit of 320 ps on the
four-engine level. The gates that read the configuration sit within 25 um of its registers, on
the spares nearest their engine, and take each configuration bit from the
nearest point of its existing buffer tree. Built with every gate beside its
engine instead, the configuration's QN nets reached 41 fF and 754 ps of slew,
and setup fell to -12 ps at SS. The flag's gates and flop sit next to the
configuration registers for the same reason, about 90 um from the status
crossing, so the flag reaches the crossing over a wire of that length, inside
the crossing's bound of one core period.

The script reads rev A's final database, finds each register, net and spare
by query, takes for each gate the nearest free spare of its type (a spare is
free while its inputs sit on its cluster's tie and its output drives nothing),
connects it, and reroutes the touched nets with the incremental global router
and the detailed router. It checks that every cell keeps its master, place and
orientation, and stops on a missing name, a spare out of reach, a slew or
capacitance limit, or a routing violation. ``make revb-layout`` runs it and
merges the GDS, and writes the spare assignment to
``build/revb/flow/spares.rpt``. The spares that each level's change takes are
listed under `Results`_.

Four engines
------------

The four-engine level makes its rev B from its own rev A with ``make
LEVEL=gulbene_ctd4 revb-layout``. The script counts the engines from the
netlist's ports and stops on any count but three or four.

With four engines the flag's clear term has five inputs. Engine 3's exceeded
signal takes a NOR2 of its own with the kept value, and an AND2 joins it to
engine 2's NOR2, so the flag uses five NOR2 gates and two AND2 gates from the
spares beside the status crossing. The flag is set by any of the four engines,
as in the patched RTL.

With four engines the chroma-format bits also leave their registers through
an inverter pair beside them, and the four narrow-rule XOR2 gates read the
pair. The format registers start split-legality paths (the corner term reads
the chroma format), and four XOR2 loads on a register's QN left engine 2's
legality at 183.2 ps on the release layout; with the pair it keeps 261.0 ps.

Far engines
-----------

An engine can stand far from the configuration registers: on the first
four-engine layout engines 2 and 3 stood 147 and 166 um away, and on the base's
layout with the restart cancel engine 2 stood 137 um away. Wired as the other
engines, such an engine's limit gates, chroma bit, narrow-rule input and
exceeded signal reached 489 ps of slew against the limit of 320 ps, and the
flag missed setup by 45 ps at SS. On either level, an
engine more than 100 um from the configuration therefore selects its limit with
its own four AOI22 gates beside its hold register, and the far engines share
one copy of the eight limit bits. Each long wire (a limit bit, a far engine's
narrow-rule input or its exceeded signal) is driven by an INVx2 beside its
source and repeated by a second INVx2 half-way, because one INVx2 meets the
slew limit over about 130 um and these wires reach 180 um. The other engines
are wired as above.

Sign-off
--------

``signoff/gulbene_ctd_revb.toml`` takes the same locked limits as rev A, the
patched sources through ``build/revb/design.json``, the synthesis of the
patched RTL for the equivalence check, and a ``[frozen]`` table against rev A's
routed database that keeps the ports, pins, pin order, outline, clock tree,
placement and base layers. ``eco/xor.py`` compares rev A's and rev B's GDS on
every layer below M1 and fails on any difference. ``make signoff`` runs both
revisions and the XOR. ``signoff/gulbene_ctd4_revb.toml`` does the same for the
four-engine level against its own rev A, with its own limits, its list of
constant outputs and its power sources. The power sources must follow those of
``signoff/gulbene_ctd4.toml`` whenever that file's are regenerated.

Results
-------

Run SO20 (``make signoff`` from a clean checkout of f42a8cd, recorded in `The
4:2:2 chroma corner and the release run`) made and signed off rev B of both
levels on the layouts that carry the restart cancel and the 4:2:2 chroma
corner; the figures below are SO20's.

=====================================  ==========================  ==========================
figure                                 ``gulbene_ctd``             ``gulbene_ctd4``
=====================================  ==========================  ==========================
spares taken, of rev A's               72 of 1,392                 115 of 1,872
INVx2, OR2x2, AOI22x1, AO22x1          25, 13, 12, 9               53, 17, 16, 12
NOR2x1, XOR2x1, AND2x2, flop           8, 3, 1, 1                  10, 4, 2, 1
nets rerouted                          131                         198
setup at SS, sign-off (rev A)          +0.073 ns (+0.073)          +0.068 ns (+0.068)
hold at FF, sign-off (rev A)           +0.012 ns (+0.011)          +0.013 ns (+0.013)
new paths: least setup at SS           241.9 ps                    82.4 ps
new paths: least hold at FF            61.3 ps                     50.2 ps
split-legality slack, worst engine     261.8 ps                    261.0 ps
sign-off                               SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
XOR below M1 against rev A             empty                       empty
rev B checks (reset, scan, legality)   3 passed                    3 passed
=====================================  ==========================  ==========================

In both runs ``frozen`` counted no change to ports, pins, pin order, outline,
clock tree, placement or base layers, ``equiv`` and ``rtl`` proved every
register and output equal to the patched RTL, and the rev B bench passed its
16 items. The new paths' slacks are the script's own report after
extraction. The flag register is ``spare_15_flop_1`` on the base and
``spare_93_flop_0`` on the derivative.
