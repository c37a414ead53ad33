Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it (ordinary
operation, limits and errors, budgets across boundaries and corners) and
reported only faults that they could show. Each finding below was checked
against the plan, the plan was fixed, and the fix is part of the plan in this
repository. The last column names the test run (the testbench's ``+test=``
argument with its case folder under ``tests/cases``) or the flow step that
covers the finding.

====  ========  ==========================================  ==========================================  ==========================================
id    severity  failing case                                fix                                         covered by
====  ========  ==========================================  ==========================================  ==========================================
R1    high      The residual link carried only range,       ``res_req_cu`` carries the coding unit's    run ``residual`` on case ``residual_mix``
                offset and bit position. Residual coding    size, tree type, ISP split, MIP and BDPCM   (empty and long residual segments with
                depends on the coding unit's size, tree     flags; ``res_rsp_tu`` returns whether       every ``res_rsp_tu`` value, many sizes,
                type and ISP split, and lfnst_idx and       lfnst_idx and mts_idx follow.               both trees)
                mts_idx are present only for some
                residuals, so the engine lost sync on
                every coding unit.
R2    high      A snapshot read the context macro while     The write buffer is drained before a        run ``snapshot`` on case ``snapshot``;
                the write buffer still held the last        snapshot store and cleared on               the snapshot interlock assertions in the
                bin's state, and a load or initialization   initialization and load. A snapshot-valid   snapshot unit
                could be overwritten by a stale buffer      flag interlocks store and load.
                entry. The next engine could also read a
                half-written snapshot.
R3    high      WPP progress was read from "the engine of   Each engine publishes its row number with   runs ``snapshot`` and ``stalls +seed=1``
                row r-1". Once that engine started its      its written-back count, and a later row     on case ``uneven`` (a row above that
                next row, row r waited forever on a flat    number means the row above is complete.     finishes early)
                last CTU above a heavy one.
R4    high      One above array could not take the          Two above arrays per tree, swapped at the   runs ``snapshot`` and ``stalls +seed=1``
                prefetch of CTU x+1 while CTU x still read  CTU boundary.                               on case ``uneven`` (a row above running
                its top entries.                                                                        two CTUs ahead)
R5    high      Configuration applied straight from ring    A commit sends the whole set; the core      run ``commit`` (partial write, then
                writes tore multi-byte fields, a ring       stages it and applies it with every engine  commit; commit during decoding), run
                reset could push defaults into the core,    idle; row values come in the row header;    ``ring_reset`` (ring reset in mid-
                and a short core reset could be missed by   a configuration-lost bit makes the ring     decoding), run ``core_reset`` (one-cycle
                the ring.                                   resend after a core reset.                  core reset)
R6    high      The snapshot-before-load rule hung on the   A row stores a snapshot only if its header  run ``limits`` on cases ``one_row``,
                next picture: the last row of a picture,    says the next row continues the slice; the  ``few_rows`` and ``two_pictures``
                a one-row picture or a row before a new     flags clear at a core reset.
                slice stored a snapshot that nobody read.
R7    high      Synchronous resets never reached flops      The clock-gate wrapper forces its enable    run ``idle_reset`` (core reset while the
                behind a closed clock gate.                 during reset; the minimum reset length is   engines are idle and gated); the four-state
                                                            specified.                                  reset simulation
R8    high      A core reset in mid-traffic left a          Port valid and ready forced low by the      run ``core_reset`` (reset with a request
                residual request in flight, whose answer    asynchronously asserted reset; response     outstanding, a stale response after it,
                was then taken for the next request.        ready held high with no request             and an access in the first cycle after
                                                            outstanding, and such a response dropped.   the reset)
R9    medium    The rev B sticky flag had no usable spare   Spare flops on ungated core leaves beside   the rev B ECO run and its equivalence
                flop: spares by split legality sit behind   the status crossing, next to the reserved   proof
                an engine's clock gate, and spares by the   bit's kept tie.
                ring are on ``ring_clk``.
R10   high      Static drop: 48 mW of macros could not      The block's grid stops at M7 and is fed     sign-off ``ir`` check on every routed run
                meet 3% from M9 bumps at a 50 um pitch.     where the chip's M8 straps cross it;
                                                            chroma banks moved out of the elbow;
                                                            denser straps over the banks.
R11   high      Two tiers of 42 um banks need 84 um, but a  The elbow is sized from what it holds (at   the floorplan check in CI (macro
                square outline left a 86.6 um elbow.        least 92 um tall).                          placement, keep-outs)
R12   medium    The area estimate left out the neighbor     Utilization is counted after the scan swap  the floorplan check in CI (utilization
                flops and the scan swap, so an outline      with spares included, from scan-flop        over the L)
                sized before the swap reached 59%.          areas.
R13   medium    The throughput goal had no margin with two  Bypass bins at one per cycle; only waits    run ``workload`` (``FIGURE
                cycles a bin and bypass bins no faster.     caused outside the engine are excluded.     engine_bins_per_cycle``)
====  ========  ==========================================  ==========================================  ==========================================

Second review
-------------

After the RTL freeze the plan was read again, against the requirements, by a
reviewer who had taken no part in it, and six cases were reported. None had
been run. Each was turned into a directed test or a check and run on the RTL
of the freeze first. Three failed there and were fixed in the design, and three
passed, so the design was left as it was for them and the rule was written into
the interface document. The ``outcome`` column says which.

====  ========  ==========================================  ==========================================  ==========================================
id    severity  failing case                                outcome and fix                             covered by
====  ========  ==========================================  ==========================================  ==========================================
R14   high      WPP progress named no picture, so the       Already handled. ``row_seq`` counts rows    run ``limits`` on case ``picture_seam``
                first rows of a picture could take the      in decoding order across pictures, so the   (two pictures of four rows on three
                last rows of the one before as later rows,  first row of a picture waits for the last   engines, a heavy last row and a flat first
                hang, or overwrite line-buffer entries      row of the one before, column by column.    row); the request-order wavefront check
                that they had not read yet.                 The rule is now stated for pictures.        in every run
R15   high      After a core reset a row header could       Already handled. An engine that holds a     run ``commit`` (the last row's header
                wait in an engine whose configuration       header but has not started the row is       waits in an idle engine while the right
                would be applied only with no row pending.  idle, and the set is applied when every     height is committed; the row decodes with
                                                            engine is idle.                             it)
R16   high      Nothing decoded the SAO and ALF syntax at   Fixed. A row header bit ``ctu_filters``     runs ``workload`` and ``stalls +seed=2``
                the start of each CTU, so the first split   and a CTU filter request (request type 1,   (every slice with filters), ``residual``
                flag of every CTU was read from SAO bins.   bit 35 of ``res_req_cu``) at the start of   on case ``filters`` (filters in some
                                                            each CTU hand that syntax to the residual   slices only, at the picture's edges)
                                                            parser with the decoder's state.
R17   high      After a core reset in mid-row the DMA's     Fixed. After every core reset the           run ``core_reset`` (a word in mid-row
                next word was taken as a row header.        substream inputs stay closed until the      held over a 150-cycle reset and refused);
                                                            host has flushed the DMA and written        run ``idle_reset``
                                                            ``RESTART`` (``STATUS[5]`` shows them
                                                            closed).
R18   high      The synchronized resets asserted            Fixed. Both edges of each reset pass two    the port-edge rule in every run; the
                asynchronously, so ports and clock-gate     flops, so ports, flops and clock gates      two-cycle reset of ``core_reset`` with
                enables could change inside a running       change only on clock edges. The minimum     ``cu_valid``, ``res_req_valid`` and
                receiver's setup window.                    reset pulse is now two periods.             ``sub_tready`` at 1; the four-state reset
                                                                                                        simulation
R19   high      The automatic resend after a core reset     Already handled. The ring node resends      run ``commit`` (a partial write, then a
                could send ring registers that were never   only its committed set, whose valid bit a   core reset alone: the case decodes with
                committed, or defaults after a ring         ring reset clears.                          the committed set); run ``idle_reset``
                reset.                                                                                  (ring reset, then core reset: nothing is
                                                                                                        applied before a commit)
====  ========  ==========================================  ==========================================  ==========================================

Four-engine derivative
----------------------

The derivative ``gulbene_ctd4`` was reviewed the same way, with the
requirements, the plan and the released block's specification.

====  ========  ==========================================  ==========================================  ==========================================
id    severity  failing case                                fix                                         covered by
====  ========  ==========================================  ==========================================  ==========================================
D1    high      The rev B script stopped on any engine      The script has a four-engine branch that    the derivative's rev B run (equivalence
                count but 3, and its sticky-flag network    ORs the four engines' flags from spares     with the patched RTL, ``frozen``, the XOR
                combined engines 0 to 2 alone, so engine 3  beside the status crossing. The            below M1) and the rev B case in which
                could never set ``STATUS[2]`` while the     three-engine branch is unchanged, so the    only engine 3 exceeds MaxMttDepth
                patched RTL ORs all four.                   base's rev B layout is the same.
D2    medium    The lower arm's top band had no VDD feed,   The derivative's half-height is 93.69 um    sign-off ``ir`` on every routed run of the
                and both snapshot macros of the lower arm   (347 rows), so the chip's VDD strap at      derivative, with the worst spot of each
                would stand in it.                          y = 91.8 um lands whole on the lower arm    rail named in the run record
                                                            beside the VSS strap at 81.0 um.
D3    medium    CI would run past 20 minutes with a second  The levels run side by side, and mutants    the CI time of each landing, in the run
                level run after the base, mutants           and coverage run in CI on the base alone.   table
                included.                                   Sign-off judges both levels.
D4    medium    The cases were drawn for three engines, so  The case generator takes the engine         the derivative's bench runs on its
                with four several no longer reach the       count, and the derivative runs its own      ``_e4`` cases; the verification note's
                engine that they were written for, and      copies (``_e4``) of the cases that need     table of the rule that each engine meets
                engine 3 never decoded 4:2:2.               other row counts. The base's cases stay.
D5    low       The outline figures did not follow the      The height comes from the elbow and the     the floorplan check of the derivative
                stated rule: the height is fixed by the     power feeds and the width from the area     (53% within 1.5 points) and its placed
                elbow, so the extra area widens the arms,   (239.004 x 187.38 um); wire lengths were    timing of the crossbar and snapshot paths
                not a square.                               recomputed and the notch is in the          (run record of the derivative)
                                                            integration notes.
====  ========  ==========================================  ==========================================  ==========================================
