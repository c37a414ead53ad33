Whole sign-off from a clean checkout
====================================

Run SO3 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ba9e204, with an empty build folder and an empty home. It synthesized,
placed, routed and merged the GDS (about 4 minutes), ran the whole sign-off
(about 35 minutes on 8 cores) and then the project's own checks. The layout came
out identical to L4, so its figures equal SO2's.

::

    PASS  structure    7 of 7 items passed, 60 s
    PASS  crossings    8 of 8 items passed, 240 s
    PASS  lvs          7 of 7 items passed, 274 s
    PASS  equiv        6 of 6 items passed, 408 s
    PASS  electrical   13 of 13 items passed, 471 s
    PASS  slack        39 of 39 items passed, 474 s
    PASS  bench        16 of 16 items passed, 691 s
    PASS  coverage     3 of 3 items passed, 811 s
    PASS  rtl          6 of 6 items passed, 1036 s
    PASS  routing      6 of 6 items passed, 1046 s
    PASS  clocks       16 of 16 items passed, 1133 s
    PASS  gatesim      24 of 24 items passed, 1702 s
    PASS  drc          3 of 3 items passed, 1743 s
    PASS  power        4 of 4 items passed, 1911 s
    PASS  mutants      2 of 2 items passed, 1932 s
    PASS  ir           2 of 2 items passed, 2050 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gulbene_ctd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    project-checks: 6 passed, 0 failed
    slvt_share_pct 3.04 (limit 32)
    spare_flops_on_clock_leaves 174 of 174

The clone stood where the specification's locked files were not beside it, so
``lock`` had nothing to compare. It was run again alone in the same clone with
them beside it and passed (2 of 2 items). The run wrote ``runs/signoff.csv``,
against which later whole runs check their main figures. After the flow's
procedure file was renamed (commit 3f8c9fd), ``make layout`` in a fresh clone
wrote the same final DEF byte for byte, and the own checks passed again.

==================================  ===========  =====================
figure                              limit        SO3
==================================  ===========  =====================
setup slack, func, SS (ns)          0            0.052
hold slack, func, FF (ns)           0            0.006
setup slack, shift, SS (ns)         0            0.925
clock latency and skew (ns)         --           0.250, 0.045
clock-pin slew (ps)                 60           26
IR drop VDD, VSS (%)                3            2.47, 1.87
power, workload at TT (mW)          --           99.2 (87.8 in macros)
placed cells                        --           63,683
line and branch coverage (%)        90           100.0, 99.8
mutants caught, all and control     26/30 14/20  29/30, 20/20
router and DRC violations           0            0, 0
==================================  ===========  =====================

The project's clock report gave 50.2 ps of skew and 280 ps of insertion at SS
(targets 60 and 350), and the split-legality report 292, 295 and 278 ps of
slack for engines 0, 1 and 2 (target 200). The floorplan check, which the
Makefile now runs with the others, passed its 14 items on the same placement.

Estimates: every path through an SRAM, the macros' power and the IR drop rest
on the SRAMs' typical-only Liberty and stated power. The DRC deck ran on 76 of
the die's 380 windows, as the command draws them. Not covered here: rev B,
whose ECO and sign-off are not written yet, and the hand-off views (LEF,
Liberty, SPEF, SDC), which the Makefile does not build yet.
