Whole sign-off of both revisions from a clean checkout
======================================================

Run SO5 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit ad9d1a6, with an empty build folder. In 74 minutes on 8 cores it
built rev A from the sources to GDS and signed it off, ran the project's own
checks, wrote the hand-off views, built rev B's patched copy, its synthesis and
its metal change on rev A's routed database, signed rev B off, and ran the
XOR of the two GDS files.

::

    SIGNOFF PASS gulbene_ctd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    project-checks: 6 passed, 0 failed
    14 passed, 0 failed
    views: slow timing view, log in build/flow/views/slow.log
    views: fast timing view, log in build/flow/views/fast.log
    views: typical timing view, log in build/flow/views/typical.log
    views: LEF, SPEF, SDC and netlist, log in build/flow/views/physical.log
    SIGNOFF PASS gulbene_ctd_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    xor: PASS

Rev A's final DEF equals SO4's byte for byte, so its figures are SO4's
(`Second review and rev A sign-off again`), and rev B's final DEF equals the
one of the earlier rev B run in the working tree (`Rev B metal change`). The run wrote both revisions' figures
to ``runs/signoff.csv``.

==================================  ===========  ===============  ===============
figure                              limit        rev A            rev B
==================================  ===========  ===============  ===============
setup slack, func, SS (ns)          0            0.061            0.061
hold slack, func, FF (ns)           0            0.011            0.011
IR drop VDD, VSS (%)                3            2.46, 1.87       2.46, 1.87
power, workload at TT (mW)          --           99.4             99.4
synthesized cells                   --           51,279           51,431
placed cells                        --           63,509           63,509
line and branch coverage (%)        90           100.0, 99.8      100.0, 99.8
mutants caught, all and control     26/30 14/20  28/30, 20/20     29/30, 20/20
cells added, moved, resized         none         --               0, 0, 0
nets rerouted                       --           --               119
XOR below M1 (differing shapes)     0            --               0
==================================  ===========  ===============  ===============

The clone stood where the specification's locked files were not beside it, so
``lock`` had nothing to compare in either run; it passed in the working tree's
rev B run (`Rev B metal change`) and in CI. The hand-off views were written but not
judged: the sign-off configuration lists no ``[[rebuilt]]`` view, since the
views are not committed.
