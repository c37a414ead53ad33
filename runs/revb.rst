Rev B metal change
==================

Rev B was built as ``eco/revb.tcl`` on SO4's routed database (commit 82276e9)
and signed off with ``signoff/gulbene_ctd_revb.toml``. The gate equations were
checked against the patch exhaustively in Python first (4 cases for change 1,
16,384 for an engine's depth logic, 64 for the flag).

First attempts
--------------

Built as first written, with every gate of an engine beside that engine and
the configuration registers' QN pins tapped directly, the change failed
timing. The QN nets of the MaxMttDepth bits then ran to three engines:

::

    setup WNS at SS      49.7 ps before, -12.0 ps after
    configuration QN nets up to 41 fF, slew up to 754 ps (limit 320 ps)

The gates that read the configuration were moved onto spares within 25 um of
the configuration registers, each bit taken from the nearest point of its
existing buffer tree, and the hold register's tree bit crosses the die once,
with one more inverter beside the limit gates. A later route of the same
assignment then failed sign-off's slew check by a hair:

::

    fail slew/func/SS: 2 pins over; worst spare_29_or2x2_7/B 0.3217 ns (at most 0.32)

The final script takes the engine-side spares nearer their targets, and it now
stops on any slew or capacitance violation of its own timing, so a route that
misses cannot pass unnoticed.

Result
------

The change uses 52 spares (45 gates in the engines, 6 gates and one flop for
the flag) at 2 to 29 um from their targets, and reroutes 119 nets. The flow's
timing before and after the change, with extracted wires:

================  ========  ========
figure            rev A     rev B
================  ========  ========
setup WNS, SS     49.7 ps   49.7 ps
hold WNS, FF      12.2 ps   12.3 ps
hold WNS, SS      35.5 ps   35.5 ps
router DRC        0         0
================  ========  ========

The new paths have at least 233.9 ps of setup (the flag's D) and 59.9 ps of
hold at FF, and the worst slew on a new net is 266 ps.

A whole sign-off of rev B in the working tree (``signoff run
signoff/gulbene_ctd_revb.toml -j 6``, 43 minutes) passed 29 checks and failed
only ``record``, because ``runs/signoff.csv`` held no rev B row yet:

::

    PASS  frozen       7 of 7 items passed, 234 s
    PASS  bench        16 of 16 items passed, 717 s
    PASS  rtl          6 of 6 items passed, 964 s
    PASS  equiv        6 of 6 items passed, 1048 s
    PASS  mutants      2 of 2 items passed, 2589 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gulbene_ctd_revb: run once with --record, and commit it
    SIGNOFF FAIL gulbene_ctd_revb (not signed off): 29 passed; failed: record

``frozen`` counted 0 cells added, removed, resized or moved and 119 nets
rerouted. ``equiv`` and ``rtl`` proved all 13,927 register next states and 699
outputs equal to the patched RTL and its synthesis. The rev B bench passed its
twelve runs with the rev B cases (``odd_size`` and ``edges`` expect the flag),
coverage was 100% of lines and 99.8% of branches, and the mutants 29 of 30 and
20 of 20. ``eco/xor.py`` found no difference on any layer below M1, and its
self-test caught a filler moved by 1 nm on 11 layers. The release run,
``make signoff`` from a clean clone, records the rev B figures; its result is
in `Whole sign-off of both revisions from a clean checkout`.
