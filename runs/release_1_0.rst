Release 1.0: whole sign-off of both revisions with the locked limits
====================================================================

Run SO6 is ``make signoff THREADS=8`` in a fresh clone of commit 58e123c with
an empty build folder, placed beside the specification's locked files so that
``lock`` had something to compare. It ran without ``--record``, so ``record``
compared the run's figures with ``runs/signoff.csv`` as committed. The commit
holds three changes since run SO5 and no change of RTL, constraints or
layout scripts:

- the specification's limits, which now hold the frozen outline as the goal
  ``die_area_um2`` of at most 36,393.5 um2, the bounding rectangle;
- an abstract that describes the L, and Liberty views that give its area;
- corrections of the interface and verification notes.

The run took 103 minutes on 8 threads (for its first 20 minutes CI ran beside
it on 4 more). It built rev A from the sources to GDS, signed it off, ran the
project's own checks, wrote and checked the hand-off views, built rev B,
signed it off and ran the XOR.

::

    SIGNOFF PASS gulbene_ctd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project-checks: 6 passed, 0 failed
    14 passed, 0 failed
    abstract_view: PASS
    SIGNOFF PASS gulbene_ctd_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    xor: PASS

``lock``, ``goals`` and ``record`` were judged and passed in both revisions,
and ``frozen`` in rev B:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
        bench_engine_bins_per_cycle 0.5582 (at least 0.5)
        die_area_um2 36393 (at most 36394)
    PASS  record       17 of 17 items passed, 0 s

Rev A's final DEF equals, byte for byte, the one built in the working tree
from the same flow scripts and RTL, and its figures equal those of SO4 and SO5, so the
limits' new goal and the views changed nothing in the layout.

==================================  ===========  ===============  ===============
figure                              limit        rev A            rev B
==================================  ===========  ===============  ===============
setup slack, func, SS (ns)          0            0.061045         0.061065
hold slack, func, FF (ns)           0            0.011357         0.01136
die area, bounding rectangle (um2)  36,393.5     36,393           36,393
IR drop VDD, VSS (%)                3            2.46, 1.87       2.46, 1.87
power, workload at TT (mW)          --           99.4             99.4
synthesized cells                   --           51,279           51,431
placed cells                        --           63,509           63,509
line and branch coverage (%)        90           100.0, 99.8      100.0, 99.8
mutants caught, all and control     26/30 14/20  28/30, 20/20     29/30, 20/20
cells added, moved, resized         none         --               0, 0, 0
XOR below M1 (differing shapes)     0            --               0
==================================  ===========  ===============  ===============

The project's own checks gave the figures of SO4: 34.7 ps of skew and 274.6
ps of insertion at SS, split-legality slack of 296.5, 250.4 and 293.9 ps,
52.8% utilization over the L, 0.32% SLVT cells and 1.80% spare area.

Hand-off abstract
-----------------

The views step used to write the abstract writer's output as it came, with
one obstruction over the bounding rectangle on every layer from the wells to
``Pad``. The abstract check, run by hand on that LEF from the same layout,
failed:

::

    obstructed layers: Active Gate LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad RVTN RVTP SLVTN SLVTP nwell pwell
        no OVERLAP obstruction gives the footprint
        the M1 obstruction does not cover the outline alone
        ...
        a M1 obstruction (0.0, 0.0, 197.64, 184.14) leaves the outline
        ...
    abstract_view: FAIL

The views step now takes the die polygon from the routed database and writes
its two rectangles as the ``OVERLAP`` footprint and as the obstruction of the
base layers and M1 to M7. From SO6's abstract:

::

      SIZE 197.64 BY 184.14 ;
      ...
      OBS
        LAYER OVERLAP ;
          RECT 0 0 197.64 92.07 ;
          RECT 0 92.07 98.82 184.14 ;
        LAYER LVTN ;
          RECT 0 0 197.64 92.07 ;
          RECT 0 92.07 98.82 184.14 ;
        ...
        LAYER M7 ;
          RECT 0 0 197.64 92.07 ;
          RECT 0 92.07 98.82 184.14 ;
      END

The obstructed layers are ``OVERLAP``, the six implant layers, ``nwell``,
``pwell``, ``Gate``, ``Active`` and M1 to M7. The Liberty views give
``area : 27295.072``, the L's area, where they gave the 14,938.7 um2 of cells
and macros before. The abstract check passed in SO6 and caught all five of its
bad copies.

Not checked
-----------

- The hand-off views are not judged by the sign-off command: its ``rebuilt``
  check compares committed views, and the views are build products.
- The abstract was read back by the router with the kit's technology LEF,
  which does not define the ``OVERLAP`` layer, so the footprint obstruction
  was skipped there with a warning. No chip-level placement with the abstract
  was run.
- ``antenna``, ``levels`` and ``faults`` had nothing to judge: the kit has no
  antenna rules, the block has no hardened sub-block, and no project fault is
  listed.
