Runs
====

One line per run that reached a stage, newest last. Slacks are at the slow
corner (SS, 0.63 V, 100 C) in ns, hold at the fast corner, all with the
sign-off derates and uncertainties. Figures that rest on the SRAMs'
typical-only Liberty are estimates. A record of each run that decided
something is beside this table.

=====  =====================  ==========  ================  ========  ========  ==========  ========  =====  ==========  ========================================
run    commit                 ENGINES     stage reached     WNS       TNS       hold WNS    overflow  DRC    cells       record
=====  =====================  ==========  ================  ========  ========  ==========  ========  =====  ==========  ========================================
S1     966efca                4           synthesis         -0.152    --        --          --        --     71,243      ``trial_synthesis.rst``
S2     966efca (ENGINES 3)    3           synthesis         -0.119    --        --          --        --     51,183      ``trial_synthesis.rst``
L0     16a0077                3           final (routed)    +0.059    0         +0.013      14        1,719  63,133      ``layout_closure.rst``
L2     16a0077 + flow edits   3           final (routed)    +0.039    0         +0.010      n/r       0      63,737      ``layout_closure.rst``
L3     16a0077 + flow edits   3           final (routed)    +0.049    0         +0.010      n/r       0      63,334      ``layout_closure.rst``
SO1    L3                     3           whole sign-off    +0.058    0         +0.010      --        0      63,516      ``first_signoff.rst``
L4     3d50b14                3           final (routed)    +0.043    0         +0.011      1         0      63,501      ``layout_closure.rst``
SO2    L4 (3d50b14)           3           whole sign-off    +0.052    0         +0.006      --        0      63,683      ``first_signoff.rst``
SO3    ba9e204 (clean)        3           whole sign-off    +0.052    0         +0.006      --        0      63,683      ``release_signoff.rst``
S3     82276e9                3           synthesis         +0.004    --        --          --        --     51,279      ``second_review.rst``
SO4    82276e9 (clean)        3           whole sign-off    +0.061    0         +0.011      --        0      63,509      ``second_review.rst``
RB1    ad9d1a6 (rev B)        3           whole sign-off    +0.061    0         +0.011      --        0      63,509      ``revb.rst``
SO5    ad9d1a6 (clean)        3           both revisions    +0.061    0         +0.011      --        0      63,509      ``release_b.rst``
SO6    58e123c (clean)        3           both revisions    +0.061    0         +0.011      --        0      63,509      ``release_1_0.rst``
L5     3ec6ce7 + scan order   3           final (routed)    +0.063    0         +0.012      n/r       0      60,070      ``release_1_1.rst``
L6     3ec6ce7 + scan order   3           final (routed)    +0.041    0         +0.013      n/r       0      60,029      ``release_1_1.rst``
L7     3ec6ce7 + scan order   3           final (routed)    +0.056    0         +0.011      n/r       0      60,139      ``release_1_1.rst``
L8     3ec6ce7 + scan order   3           final (routed)    +0.061    0         +0.013      53        0      60,075      ``release_1_1.rst``
SO7    08c5c80 (clean)        3           both revisions    +0.070    0         +0.012      --        0      60,253      ``release_1_1.rst``
P1     3ec6ce7 (clean)        3           final, power      +0.050    0         +0.012      18        0      63,331      ``release_1_1.rst``
SO8    11fba4a (clean)        3           both revisions    +0.070    0         +0.012      --        0      60,253      ``release_1_1.rst``
E1     11fba4a + leaf exits   3           final (routed)    +0.057    0         +0.013      68        0      60,086      ``release_1_1.rst``
P2     3c09a68 + clock NDR    3           final, power      +0.063    0         +0.014      176       0      60,130      ``release_1_1.rst``
C2     3c09a68 + chain ends   3           final, power      +0.056    0         +0.012      85        0      60,071      ``release_1_1.rst``
H1     C2 + ECO hold 13 ps    3           final (routed)    +0.056    0         +0.016      85        0      60,676      ``release_1_1.rst``
H2     C2 + hold misses only  3           final, power      +0.056    0         +0.013      85        0      60,073      ``release_1_1.rst``
N1     H2 + clock NDR         3           final, power      +0.065    0         +0.013      186       0      60,095      ``release_1_1.rst``
N2     N1 + few-cell repair   3           final, power      +0.068    0         +0.013      186       0      60,089      ``release_1_1.rst``
SO9    2db390a (clean)        3           rev A sign-off    +0.068    0         +0.013      --        0      60,267      ``release_1_1.rst``
SO10   40c2af3, a1535c7       3           both revisions    +0.069    0         +0.013      --        0      60,251      ``release_1_1.rst``
K1     cb13441                3           final, checks     +0.068    0         +0.013      186       0      60,267      ``release_1_1.rst``
K2     cc3bdab                3           final (routed)    +0.055    0         +0.013      186       0      60,089      ``release_1_1.rst``
K3     K2 + tree's own rule   3           final (routed)    +0.055    0         +0.013      186       0      60,089      ``release_1_1.rst``
K4     K2 + 15 um bound       3           clock nets        --        --        --          186       --     --          ``release_1_1.rst``
K5     cc3bdab                3           final, checks     +0.068    0         +0.013      186       0      60,267      ``release_1_1.rst``
SO11   156ad95 (clean)        3           both revisions    +0.068    0         +0.013      --        0      60,267      ``release_1_1.rst``
T1     K5 + reserve in order  3           clock nets        --        --        --          n/r       --     --          ``release_1_1.rst``
T2     T1 + hop floor         3           repair            +0.055    0         +0.015      --        --     --          ``release_1_1.rst``
F1     K5 + few-cell repair   3           clock nets        --        --        --          n/r       --     --          ``release_1_1.rst``
F2     F1 + register pins     3           final, checks     +0.062    0         +0.014      n/r       0      60,361      ``release_1_1.rst``
L9     K5 + legality held     3           final, checks     +0.059    0         +0.013      n/r       0      60,296      ``release_1_1.rst``
V2     K5 + Vt recovery       3           final, power      +0.062    0         +0.013      186       0      60,267      ``release_1_1.rst``
K6     80bb1c0                3           final, checks     +0.068    0         +0.013      186       0      60,268      ``release_1_1.rst``
SO12   b0833e6 (clean)        3           both revisions    +0.068    0         +0.013      --        0      60,268      ``release_1_1.rst``
SO13   845fe40 (clean)        3           both revisions    +0.068    0         +0.013      --        0      60,268      ``release_1_1.rst``
Q1     f3c929a (ctd4)         4           synthesis         +0.002    --        --          --        --     69,771      ``ctd4_trial_synthesis.rst``
Q2     f3c929a (ctd4)         4           detailed place    -0.014    -0.041    --          --        --     77,691      ``ctd4_first_pass.rst``
Q3     Q2, back end           4           clock nets        --        --        --          63        0      --          ``ctd4_first_pass.rst``
Q4     Q3 + BUFx24 drivers    4           clock nets        --        --        --          n/r       0      --          ``ctd4_first_pass.rst``
Q5     Q4 + 50 um tree        4           clock nets        --        --        --          n/r       0      --          ``ctd4_first_pass.rst``
Q6     f3c929a (ctd4)         4           final (routed)    +0.055    0         +0.013      64        0      80,644      ``ctd4_first_pass.rst``
QSO1   cee3bbc, Q6            4           whole sign-off    +0.063    0         +0.006      --        0      80,644      ``ctd4_first_pass.rst``
QSO2   0f264b6, Q6            4           sign-off, record  +0.063    0         +0.006      --        0      80,644      ``ctd4_first_pass.rst``
QSO3   f11c66f, Q6            4           whole sign-off    +0.063    0         +0.006      --        0      80,644      ``ctd4_first_pass.rst``
QB1    Q6 (rev B)             4           rev B, partial    +0.047    0         +0.013      --        0      80,644      ``ctd4_first_pass.rst``
CI1    db6b65a (clean)        3 and 4     check, 660 s      --        --        --          --        --     --          ``ctd4_first_pass.rst``
Q7     85f7a74 (ctd4)         4           final (routed)    +0.055    0         +0.014      11        0      81,644      ``release_1_2.rst``
QSO4   85f7a74, Q7            4           sign-off, part    +0.058    0         +0.013      --        --     --          ``release_1_2.rst``
QB2    Q7 (rev B)             4           rev B layout      +0.007    0         +0.014      --        0      --          ``release_1_2.rst``
Q8     b25a646 + 70 um tree   4           clock nets        --        --        --          n/r       0      --          ``release_1_2.rst``
Q9     b25a646 + 60 um tree   4           final (routed)    +0.057    0         +0.013      8         0      81,052      ``release_1_2.rst``
Q10    502b8ed (ctd4)         4           final (routed)    +0.057    0         +0.013      8         0      81,052      ``release_1_2.rst``
QB3    Q10 (rev B)            4           rev B layout      +0.044    0         +0.013      --        0      81,052      ``release_1_2.rst``
QSO5   1bb020f, Q10           4           sign-off, record  +0.064    0         +0.013      --        0      81,052      ``release_1_2.rst``
QBSO1  2d34a36, QB3           4           rev B, crossings  +0.058    0         +0.013      --        0      81,052      ``release_1_2.rst``
QBSO2  5789aaf, QB3           4           rev B, record     +0.058    0         +0.013      --        0      81,052      ``release_1_2.rst``
CI2    2d34a36 (clean)        3 and 4     check, 692 s      --        --        --          --        --     --          ``release_1_2.rst``
CI3    c762f5b (clean)        3 and 4     check, 399 s      --        --        --          --        --     --          ``release_1_2.rst``
QR1    a969956 (clean)        4           both revisions    +0.064    0         +0.013      --        0      81,052      ``release_1_2.rst``
W1     2221198                3           regular bins      --        --        --          --        --     --          ``regular_bins.rst``
QW1    2221198                4           regular bins      --        --        --          --        --     --          ``regular_bins.rst``
T1     d549bb5 + test         3 and 4     bench, failed     --        --        --          --        --     --          ``restart_cancel.rst``
T2     0b77d76                3 and 4     bench, mutants    --        --        --          --        --     --          ``restart_cancel.rst``
U1     6c96624                3           clock nets        --        --        --          n/r       --     --          ``restart_cancel.rst``
U2     c850d98 (7 thr)        3           final (routed)    +0.055    0         +0.014      1         0      60,520      ``restart_cancel.rst``
U3     6c96624 (ctd4)         4           final (routed)    +0.080    0         +0.014      21        0      81,186      ``restart_cancel.rst``
UB1    U3 (rev B)             4           rev B, slew       --        --        --          --        --     --          ``restart_cancel.rst``
UB2    U2 (rev B)             3           rev B, stopped    --        --        --          --        --     --          ``restart_cancel.rst``
UB3    U2 (rev B)             3           rev B, slew       --        --        --          --        --     --          ``restart_cancel.rst``
UB4    5db6f84, U2            3           rev B layout      +0.046    0         +0.014      --        0      60,520      ``restart_cancel.rst``
UB5    5db6f84, U3            4           rev B layout      +0.075    0         +0.014      --        0      81,186      ``restart_cancel.rst``
P4     5db6f84, U3            4           sign-off, part    +0.088    0         +0.013      --        --     81,186      ``restart_cancel.rst``
SO14   5db6f84 (clean)        3           rev A sign-off    +0.067    0         +0.012      --        0      --          ``restart_cancel.rst``
SO15   de517f8 (clean)        3 and 4     stopped           --        --        --          --        --     --          ``restart_cancel.rst``
T3     de517f8, 8dd8043       3 and 4     bench             --        --        --          --        --     --          ``chroma422_corner.rst``
SO16   8dd8043 (clean)        3           scan order        --        --        --          --        --     --          ``chroma422_corner.rst``
U4     SO16 + 07496e7         3           scan order        --        --        --          --        --     --          ``chroma422_corner.rst``
U5     8dd8043 (6 thr)        4           final (routed)    +0.057    0         +0.013      6         0      81,227      ``chroma422_corner.rst``
UB6    U5 (rev B)             4           rev B layout      +0.057    0         +0.013      --        0      81,227      ``chroma422_corner.rst``
SO17   07496e7 (clean)        3           rev A sign-off    +0.073    0         +0.011      7         0      60,028      ``chroma422_corner.rst``
SO18   c5538af (clean)        3           both revisions    +0.073    0         +0.011      7         0      60,028      ``chroma422_corner.rst``
SO18   c5538af (clean)        4           both revisions    +0.068    0         +0.013      6         0      81,465      ``chroma422_corner.rst``
UB7    e5624cb, U5            4           rev B, checks     +0.057    0         +0.013      --        0      81,227      ``chroma422_corner.rst``
UB8    e5624cb, SO18          3           rev B layout      --        --        --          --        0      --          ``chroma422_corner.rst``
SO19   e5624cb, SO18          4           rev B sign-off    +0.068    0         +0.013      --        0      81,465      ``chroma422_corner.rst``
CI4    e5624cb (clean)        3 and 4     check, 606 s      --        --        --          --        --     --          ``chroma422_corner.rst``
SO20   f42a8cd (clean)        3           both revisions    +0.073    0         +0.011      7         0      60,028      ``chroma422_corner.rst``
SO20   f42a8cd (clean)        4           both revisions    +0.068    0         +0.013      6         0      81,465      ``chroma422_corner.rst``
CI5    b933db4 (clean)        3 and 4     check, 463 s      --        --        --          --        --     --          ``chroma422_corner.rst``
=====  =====================  ==========  ================  ========  ========  ==========  ========  =====  ==========  ========================================

Layout slacks are from the flow's own timing after extraction (L, E, P, C,
H and N runs) or from the sign-off run (SO runs). P1 ran only sign-off's
parasitics and power checks, and P2, C2, H2 and N1 only its power check, so
their slacks and cells are the flow's own. N2's slacks are from sign-off's
``slack`` check, which it ran with ``power`` and ``electrical``. SO9 failed
sign-off's clock slew limit on rev A and stopped there. SO10 signed off rev A
from a clean clone of 40c2af3, and ran the project checks and rev B on the
same build folder at a1535c7 (SO10b), after a correction of the spare check.
K1 ran sign-off's placement, power, slack, clocks and electrical checks,
and K5 those and its routing, exceptions and constrained checks, writing
its figures with ``--record`` (K5r). K2's and K3's slacks and cells are
the flow's own, and K4 stopped in the clock nets stage. SO11 is one ``make
signoff`` of both revisions from a clean clone. T1 and F1 stopped in the
clock nets stage, and T2 was taken only to the repair stage, whose estimate
it shows. F2's and L9's slacks are the flow's own and their cells the
flow's count with the tie cells. V2 ran sign-off's ``slack``, ``power`` and
``electrical`` checks, and K6 the checks of K5, writing its figures with
``--record`` (K6r). SO12 is one ``make signoff`` of both revisions from a
clean clone, and SO13 the same on 845fe40. Overflow is the global
router's count after its last round (n/r: not recorded for that run), and DRC the
detailed router's markers (sign-off's DRC deck found no violation in SO1 and
SO2). Cells are placed cells with the spares, without fill, taps or decaps.

The Q runs are the four-engine derivative's. Q1 is its synthesis, Q2 its
placement, Q3 to Q5 stopped in the clock nets stage, and Q6 reached GDS.
QSO1 is one whole sign-off run on Q6, QSO2 the same with ``--record``, and
QSO3 the same compared with QSO2's figures. QB1 is the rev B script on Q6 with
sign-off's ``lock``, ``design``, ``bench``, ``frozen``, ``equiv`` and ``rtl``
checks and the XOR. Q6's slacks and cells are the flow's own, and QSO1's
slacks are sign-off's. CI1 is ``.ci/run`` on a clean clone, both levels side
by side, with its time in the record.

Q7 to Q10 and QB2 to QBSO1 are release 1.2's (``release_1_2.rst``). Q7 keeps
engine 0 in the upper arm and stopped at the clock report on its insertion.
QSO4 is a whole sign-off of Q7 stopped after its ``routing`` check, whose
slacks it shows. Q8 and Q9 ran in scratch checkouts with 4 threads, Q8 with
the tree's cells at most 70 um apart, which stopped in the clock nets stage,
and Q9 at 60 um with one ECO round. Q10, the final layout on 8 threads with
up to two ECO rounds, repeats Q9 up to the ECO, and its GDS was merged again
at 1bb020f without the placement regions.
QB2 and QB3 are rev B's script on Q7 and Q10, with the flow's slacks; QB2
stopped on a slew limit. QSO5 is a whole sign-off of Q10 with ``--record``.
QBSO1 and QBSO2 are whole sign-offs of QB3 with ``--record``, QBSO1 failing
``crossings`` alone on an entry that named the wrong spare. CI2 and CI3 are
``.ci/run`` on clean clones, CI2 beside QBSO1 and CI3 alone on the machine.
QR1 is the derivative's half of ``make signoff`` on a clean clone, which
compared both revisions' figures with QSO5's and QBSO2's.
W1 and QW1 are the bench check of each level followed by the regular-bin
check on its ``workload`` log.

T1 to P4 are the restart cancel's (``restart_cancel.rst``). T1 is the bench
with ``restart_reset`` on the RTL before the fix, and T2 the bench, mutants and
coverage after it. U1 to U3 are the new layouts of both levels in the working
tree (U2 with 7 threads, the release run's with 8), UB1 to UB5 rev B's script
on them, UB1 to UB3 stopped by the causes in the record, and P4 sign-off's
``crossings``, ``slack`` and ``electrical`` checks on U3, whose slacks are
sign-off's.

SO14 to SO18 and SO20 are release runs, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on clean clones. SO14 signed off the base's rev A and
stopped on the project's spare check, and SO15 was ended by a stop of the
machine (``restart_cancel.rst``). T3 is the bench with the new case
``chroma422_corner`` on the RTL before and after its fix. SO16 stopped in the
base's scan order stage, and U4 is that stage alone on SO16's tree database
with the fix of 07496e7. U5 and UB6 are the derivative's layout and rev B in
the working tree with 6 threads. SO17 signed off the base's rev A and stopped
on rev B's crossings check. SO18 signed off both revisions of both levels and
stopped on the derivative's rev B legality check; its line for each level
gives rev A's sign-off slacks, the flow's overflow and sign-off's placed
cells. UB7 is rev B's script with the format bits' inverter pair and its
checks on U5 in the working tree, whose final DEF is SO18's (the flow's
slacks), UB8 the base's rev B layout with the same script (equal to SO18's),
and SO19 the derivative's rev B made and signed off again in SO18's build
folder. CI4 is ``.ci/run`` on a clean clone of e5624cb with an empty HOME,
beside SO19. SO20 is the release run on a clean clone of f42a8cd, whose
build inputs differ from e5624cb's by a comment in the clock tree script; it
passed end to end, and its lines give rev A's sign-off slacks, the flow's
overflow and sign-off's placed cells. CI5 is ``.ci/run`` on a clean clone of
b933db4 with an empty HOME.

Synthesis slacks are the synthesis tool's own estimate with ideal clocks and
wires by fan-out, before any repair, and leave out the ``ring_rst_n`` path of
`trial_synthesis.rst`. S3's is the same tool's later estimate, which also
counts wires, the clock tree and port buffers as the layout will have them.
