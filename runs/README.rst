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
=====  =====================  ==========  ================  ========  ========  ==========  ========  =====  ==========  ========================================

Synthesis slacks are the synthesis tool's own estimate with ideal clocks and
wires by fan-out, before any repair, and leave out the ``ring_rst_n`` path of
`trial_synthesis.rst`.
