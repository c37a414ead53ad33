Second review and rev A sign-off again
======================================

The second review of the plan reported six cases (R14 to R19 in
`Design review`). Each was written as a directed test or a check and run on
the RTL of the freeze (commit 16a0077) before anything was changed.

Tests on the RTL of the freeze
------------------------------

=====  ===========================================  =================================================
case   test                                         result on the RTL of the freeze
=====  ===========================================  =================================================
R14    ``limits`` on ``picture_seam``, and the      pass: ``row_seq`` already orders rows across
       request-order wavefront check                pictures
R15    ``commit``: the right height committed       pass: a waiting header leaves its engine idle
       while the last row's header waits
R16    CTU filter requests in ``workload``,         fail: "engine 0 row 0: transform-tree request
       ``residual`` and ``stalls +seed=2``          where a CTU filter request is expected"
R17    ``core_reset``: a mid-row word held over a   fail: the held word (row 2, word 17) was taken
       150-cycle core reset                         as a row header; the run ended on the watchdog
R18    the port-edge rule in every run              fail: "sub_tready changed 0.294 ns after the last
                                                    rising edge of clk", and ``ring_out_*`` 2.5 ns
                                                    after a ``ring_clk`` edge
R19    ``commit``: a partial write, then a core     pass: the ring node resends its committed set
       reset alone; ``idle_reset``: ring reset,
       then core reset
=====  ===========================================  =================================================

The three failures were fixed in the design (commit b107f5d): the CTU filter
request, the restart after a core reset, and reset synchronizers that take
both edges of their ports. The narrow-chroma enable became a register of its
own at the same time, and commit 82276e9 kept the names of the synchronized
core reset and of the apply strobe, both for rev B. The outline stayed frozen.

The synchronous reset also needed a constraint. The reset port now reaches a
flop's D pin, and without an arrival its bound had no start, so the flow
stopped on the first placement with "2 unclocked or unconstrained endpoint(s),
first: u_core_reset_sync.stages[0]$_DFF_P_/D". Each reset port got an input
delay of 0 at its own clock's edge, with the bound of one core period kept.
The four-state reset check then failed on the design's own assertions, which
fired on the first edge at power-up, before the synchronized reset had acted.
It now turns them on once the power-up reset has passed the synchronizers.

Results
-------

Run S3 is the synthesis of commit 82276e9 (51,279 cells, 13,787 registers,
met by 4 ps in the synthesis tool's estimate). Run SO4 is
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of the same
commit, 37 minutes on 8 cores. Its final DEF equals, byte for byte, the one
that ``make layout`` wrote in the working tree.

::

    PASS  slack        36 of 36 items passed, 302 s
    PASS  crossings    8 of 8 items passed, 308 s
    PASS  equiv        6 of 6 items passed, 452 s
    PASS  constrained  19 of 19 items passed, 910 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  bench        16 of 16 items passed, 1477 s
    PASS  ir           2 of 2 items passed, 1704 s
    PASS  drc          3 of 3 items passed, 1733 s
    PASS  gatesim      24 of 24 items passed, 1735 s
    PASS  mutants      2 of 2 items passed, 1955 s
    SIGNOFF PASS gulbene_ctd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    project-checks: 6 passed, 0 failed
    floorplan: 14 passed, 0 failed

==================================  ===========  ===============  ===============
figure                              limit        SO3              SO4
==================================  ===========  ===============  ===============
setup slack, func, SS (ns)          0            0.052            0.061
hold slack, func, FF (ns)           0            0.006            0.011
setup slack, shift, SS (ns)         0            0.925            0.955
clock latency and skew (ns)         --           0.250, 0.045     0.253, 0.034
clock-pin slew (ps)                 60           26               31
IR drop VDD, VSS (%)                3            2.47, 1.87       2.46, 1.87
power, workload at TT (mW)          --           99.2             99.4
placed cells                        --           63,683           63,509
line and branch coverage (%)        90           100.0, 99.8      100.0, 99.8
mutants caught, all and control     26/30 14/20  29/30, 20/20     28/30, 20/20
throughput, lowest engine           0.5          0.557            0.558
router and DRC violations           0            0, 0             0, 0
==================================  ===========  ===============  ===============

The project's clock report gave 34.7 ps of skew and 274.6 ps of insertion at
SS (targets 60 and 350), and the split-legality report 296.5, 250.4 and 293.9
ps of slack for engines 0, 1 and 2 (target 200). Utilization over the L is
52.8% and SLVT cells are 0.3% of the final cells. The worst hold path at FF is
now in the crossbar's queue (+11 ps), and the residual response input that
held SO3's +6 ps has more.

The mutant draw changed with the RTL. Its two survivors are the status
handshake's reset value, as before, and the reset of the wavefront registers
of ``ctd_wpp_control``, which has no effect within the specified reset length
(`Verification`, "Results"). The lock check had nothing to compare in the
clone, as in SO3. The hand-off views were not part of SO4, because
``make views`` came in the next commit; they were built from the same layout
in the working tree.
