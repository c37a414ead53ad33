First whole sign-off runs
=========================

Two whole runs of the sign-off command (8 cores, about 31 minutes each) read
the routed layouts L3 and L4 of the three-engine design.

SO1 on L3
---------

::

    FAIL  structure    5 of 6 items passed, 68 s
            fail constant_output: 138 constant outputs not listed under [[allow]] what = "constant_output": cu_data[100], ...
    FAIL  electrical   11 of 13 items passed, 350 s
            fail slew/func/SS: 4 pins over; worst _067383_/A 0.3447 ns (at most 0.32), rebuffer25/A 0.3447 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed, 1554 s
            fail drop/VDD: 4.0564 % (at most 3), 28.4 mV at gen_snapshot[2].u_snapshot.u_macro.u_macro (106.675, 87.36)
            fail drop/VSS: 3.1093 % (at most 3), 21.8 mV at gen_snapshot[2].u_snapshot.u_macro.u_macro (106.675, 86.976)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL gulbene_ctd (not signed off): 25 passed; failed: structure, ir, electrical, record

Causes and fixes:

- The 138 constant outputs are the reserved bits of the descriptors (127 to 95)
  and of ``res_req_cu`` (47 to 35), which the interface specifies as 0. They
  are listed as allowed, with that reason, in the sign-off configuration.
- The slew misses sat on the inverted ``test_mode`` net. The flow repaired its
  design rules with ``test_mode`` under case analysis, so the net was never
  seen. The electrical repair now runs with the case analysis lifted from the
  two test ports.
- The drop peaked at engine 2's snapshot macro, below the notch, where the grid
  is fed from few M8 crossings. The M7 strap pairs went from every 10.8 um to
  every 5.4 um, which doubles the feed points, and the 64x28 macros got M5
  straps of 0.312 um.

SO2 on L4
---------

::

    PASS  electrical   13 of 13 items passed, 684 s
    PASS  slack        39 of 39 items passed, 687 s
    PASS  ir           2 of 2 items passed, 1427 s
            note: static, with ideal supplies: VDD at the 234 points of power.sources; VSS at the 216 points of power.sources
    PASS  drc          3 of 3 items passed, 1628 s
    PASS  mutants      2 of 2 items passed, 1854 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gulbene_ctd: run once with --record, and commit it
    SIGNOFF FAIL gulbene_ctd (not signed off): 28 passed; failed: record

============================  ===========  ===========
figure                        SO1          SO2
============================  ===========  ===========
setup slack, func, SS (ns)    0.058        0.052
hold slack, func, FF (ns)     0.010        0.006
clock skew (ns)               0.040        0.045
IR drop, VDD (%)              4.06         2.47
IR drop, VSS (%)              3.11         1.87
power, workload at TT (mW)    99.2         99.2
placed cells                  63,516       63,683
DRC violations                0            0
============================  ===========  ===========

The only miss of SO2 is the record of the figures, which the next whole run
writes. Power and drop rest on the SRAMs' stated power and typical-only
Liberty, so they are estimates. The hold margin at FF is 6 ps, on the input
path from ``res_rsp_bitpos`` to the CU parser, and the VDD drop has 0.5 points
of margin.
