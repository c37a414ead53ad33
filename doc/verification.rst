Verification
============

The block is verified at its ports by one self-checking testbench,
``gulbene_ctd_tb`` in ``tb/gulbene_ctd_tb.sv``. It is written from the
specification alone (`Gulbene-CTD interface`, `Coding-tree syntax` and the
plan), without reference to the RTL's internals. It instantiates the design
once as ``dut`` with its default parameters. The testbench's own ``ENGINES``
must equal the design's default (three at present), which the ``IDENT`` check
confirms. It reads the reference model's cases from ``tests/cases`` (see
`Reference model`). Every run ends with the line ``BENCH PASS``, or with
``BENCH FAIL`` lines that name the engine, the row, the coding unit and the
fields that differ.

The testbench plays every neighbor of the block:

- the slice-data DMA, one AXI4-Stream master per engine, which sends row ``s``
  to engine ``s mod ENGINES``. Over a core reset it keeps offering the word
  that it held, also in mid-row, and it is flushed and started again from row
  0 only by the host's restart sequence;
- the residual parser, which takes each request, compares it with the case and
  answers with the case's response after a delay, for transform-tree and CTU
  filter requests alike;
- the prediction controller, which takes the descriptors;
- the ring host, which writes the case's configuration, commits it, writes
  ``RESTART``, and reads the status and counter registers.

Checks
------

Requests and descriptors are compared with the case in full (all 98 bits of a
request and all 128 bits of a descriptor), per engine and in decoding order.
CTU filter requests are compared with ``filters.hex`` in their place between
the transform-tree requests, and a request of the wrong type fails by name.
Each run also checks these rules of the interface on every edge:

- While a side is in reset, no port on it offers or accepts a transfer. The
  testbench models each reset synchronizer, and drives every reset a quarter
  period after an edge, so the reset takes effect exactly on the second edge
  after the port falls and ends on the second edge after it rises. On the core
  side ``sub_tready``, ``res_req_valid``, ``res_rsp_ready`` and ``cu_valid``
  are 0 in that window, and ``ring_out_valid`` follows the same rule on
  ``ring_clk``. With ``test_mode`` at 1 the synchronizers are bypassed, and
  the first edge after the port rises is already out of reset.
- In ``func``, every output port changes only in the time step of a rising
  edge of its own clock (``ring_out_*`` on ``ring_clk``, the others on
  ``clk``), also when a reset falls between edges.
- After every core reset the inputs stay closed: ``sub_tready`` is 0 on every
  engine, and no request or descriptor appears, until the host has written
  ``RESTART``, and ``STATUS[5]`` reads 1 until then.
- ``res_rsp_ready`` is 1 on every edge out of reset, so the first edge after a
  reset ends takes a response.
- A valid request or descriptor keeps its valid and payload until it is taken,
  and its payload has no unknown bits.
- An engine raises no request while one is outstanding, counting the edge on
  which the response is taken, and sends no descriptor before the response of
  its coding unit.
- In runs without descriptor stalls, no descriptor of row ``s`` and CTU ``x``
  leaves before the last descriptor of row ``s-1`` and CTU ``x``. This is the
  wavefront order, which also covers the snapshot order at CTU 0.
- In every run, row ``s`` sends no request in CTU ``x`` before row ``s-1`` has
  sent all of its requests in CTU ``x``, counting rows in decoding order across
  pictures. With the descriptors' contents, this is what the ports show of the
  rule that a row reads the line buffer's entries for a column only after the
  row before it wrote them, and before the next row overwrites them.
- Every ring byte leaves exactly one ``ring_clk`` cycle after it arrives. Each
  frame comes back with the command, hop count and data that the frame rules
  give.
- At the end of each case ``STATUS`` shows the core idle, configured, with no
  commit pending and no stream error. ``CU_COUNT`` and ``ROW_COUNT`` equal the
  case's coding units and rows, and each engine's ``PERF_BINS`` equals the
  bins of its rows. ``PERF_CYCLES`` lies between the engine's bins and the
  cycles since the core reset, and it is 0 for an engine that had no row.
- Decoding cycles exclude every wait caused outside the engine. ``idle_reset``
  therefore decodes its case once without stalls and once with stalls on every
  port, and each engine's ``PERF_CYCLES`` may differ between the two by no
  more than 15% (plus 50 cycles). On the current RTL they differ by at most
  7%.

A watchdog fails the run after 20,000 core cycles without any transfer on the
ports or the ring, and after one million core cycles in all. A case that cannot
be read, or that breaks the file format's rules, ends the run at once. Nothing
is judged before the power-up reset has passed its synchronizers, and the
design's assertions are off until then, so the runs also pass from a random or
all-ones start.

The first case of each run also checks the ring's own rules: frames with a hop
count above 0 and done frames pass on without being executed, writes to
``IDENT`` and to an unused address do nothing, and an unused address reads 0.

Runs
----

Runs are named by their plusargs. ``+cases=a,b`` replaces a run's case list,
and ``+case_dir=DIR`` reads the cases from another folder. Each run adds
``+period_ns``, which sets the period of ``clk``. ``ring_clk`` is always 10 ns.

========================  ======================================  ===============================================
run                       cases                                   what it exercises
========================  ======================================  ===============================================
``+test=workload``        ``workload``                            the sustained run with no stall on any port and
                                                                  a residual delay of two cycles; prints the
                                                                  throughput figure
``+test=stalls``          ``uneven``, ``two_pictures``            random gaps on every stream, ``res_req_ready``
``+seed=1``                                                       and ``cu_ready`` low at random and in bursts of
                                                                  up to 70 cycles, residual delays up to 160
                                                                  cycles, gaps of 100 to 300 cycles before each
                                                                  row's first substream word and in mid-row,
                                                                  idle ring cycles inside frames, and up to four
                                                                  words after each row's syntax
``+test=stalls``          ``residual_mix``, ``snapshot``          the same with another seed
``+seed=2``
``+test=stalls``          ``odd_size``, ``few_rows``, ``deep``    the same with another seed
``+seed=3``
``+test=limits``          ``wide8192``, ``one_row``,              an 8,192-wide picture, a one-row picture, fewer
``+cases=...``            ``few_rows``, ``odd_size``,             rows than engines, sizes that are not multiples
                          ``two_pictures``, ``edges``,            of the CTU, two pictures back to back, picture
                          ``picture_seam``, ``snapshot``,         edges on every engine, rows of two pictures in
                          ``uneven``, ``chroma422_corner``        flight at once, snapshot contexts used early in
                                                                  the next row, rows above that finish early or
                                                                  run ahead, and the 4:2:2 chroma node of
                                                                  MinQtSizeC at the bottom-right corner on every
                                                                  engine
``+test=residual``        ``residual_mix``, ``chroma422``,        empty and long residual segments with every
                          ``tools_off``, ``chroma420_limits``,    ``res_rsp_tu`` value, 4:2:2, tools disabled,
                          ``chroma422_limits``,                   the chroma area limits in 4:2:0 and 4:2:2, the
                          ``above_columns``, ``mode_pairs``,      line buffer under requests from several
                          ``filters``                             engines at once, the boundary cases of the MPM
                                                                  list, CTU filter requests in some slices and
                                                                  not in others
``+test=core_reset``      ``snapshot``                            see `Resets and commits`_
``+test=idle_reset``      ``two_pictures``, ``bare_rows``         see `Resets and commits`_
``+test=ring_reset``      ``two_pictures``                        see `Resets and commits`_
``+test=commit``          ``snapshot``                            see `Resets and commits`_
``+test=stream_error``    ``snapshot``                            see `Stream errors`_
``+test=restart_reset``   ``smoke``                               see `Resets and commits`_
========================  ======================================  ===============================================

The sign-off command takes twelve runs at most. The ``limits`` and
``snapshot`` tests set nothing but their case lists, so one run takes both
lists through ``+cases``.

Between two cases of a run the testbench resets the ring and then the core, so
the ring holds no committed set and the core waits for the next case's
configuration. The host writes the configuration, commits it, and waits until
``STATUS`` shows configuration lost and commit pending at 0 and inputs closed
at 1. The DMA then offers row 0 for 100 cycles, which must not be taken, before
the host writes ``RESTART`` and waits for inputs closed to read 0. The cases
``workload``, ``residual_mix`` and ``filters`` carry CTU filter requests, so
``workload``, ``stalls +seed=2`` and ``residual`` check them.

Resets and commits
~~~~~~~~~~~~~~~~~~

Each reset is applied alone, in mid-traffic, and the first edge after it ends
carries a transfer.

- ``core_reset``. After a fifth of the descriptors the testbench holds the
  descriptors and requests until ``cu_valid``, ``res_req_valid`` and
  ``sub_tready`` are 1 together (on one engine if it can), and ``rst_n`` falls
  a quarter period after an edge, for two cycles, the minimum. The ports must
  go on as before on the first edge and change on the second, and the port
  edge rule above must hold. After the host's restart sequence the case
  decodes again from row 0. After a third of the descriptors ``rst_n`` falls
  for 150 cycles while at least one residual request is outstanding and the DMA
  holds a word in the middle of a row. During the reset the host reads
  ``STATUS``, which must show configuration lost, and sends a commit. After the
  reset the testbench offers the answer to each abandoned request from the
  first edge on. That answer must be taken on the first edge out of reset and
  then be dropped. The held word must not be taken, and the whole case must
  decode from row 0 after the restart sequence.
- ``idle_reset``. The case decodes to the end and the engines idle for 300
  cycles. The ring is reset, so that it holds no committed set, and the core is
  reset with every engine idle and gated. The DMA offers the rows from the first
  edge after that reset. For 400 cycles no request or descriptor may appear,
  ``STATUS`` must show configuration lost and inputs closed, and every counter
  must read 0. A ``RESTART`` with nothing committed must leave the inputs
  closed while row 0 is offered. A second core reset follows. The host then
  configures the block and commits, and the commit, which carries the waiting
  restart, must open the inputs, and the whole case must decode again with every
  port stalled as in ``stalls`` but with substream gaps of 500 to 1,500
  cycles. Its counters must start from that reset, and each engine's
  ``PERF_CYCLES`` must match the first pass within the margin given in
  `Checks`_.
- ``ring_reset``. After a quarter of the descriptors the host writes
  ``PIC_HEIGHT`` without a commit, sends half of a read frame, and resets the
  ring while the second byte is still on its way out. A read frame then
  arrives on the third ``ring_clk`` edge after the reset port rises, the first
  out of reset, and every configuration register must read its reset value.
  Decoding must go on undisturbed. Before the ring reset the host writes a
  wrong ``PIC_HEIGHT`` without a commit and then ``RESTART`` while the engines
  decode, which sends the committed set again with the inputs open, so decoding
  goes on with the committed height. After the case both resets are repeated
  with ``test_mode`` at 1, and a ring frame on the first edge after the ring
  reset ends must be executed.
- ``commit``. After a quarter of the descriptors the testbench holds
  ``cu_ready`` low on the engine of the lowest unfinished row, so that no
  engine can become idle. The host writes a wrong ``PIC_WIDTH`` alone, reads it
  back, and commits. ``STATUS`` must show commit pending. The host then writes
  the right width and commits again, and the hold is released. From the moment
  that commit pending was seen, no engine may start a row past the one it had,
  until every engine has finished its row. The set must then be applied, and
  the rest of the case decodes correctly only if the later set replaced the
  staged one. Then the host writes a wrong ``PIC_WIDTH`` without a commit and
  pulses ``rst_n`` alone. After the restart sequence, with no new commit, the
  whole case must decode with the committed width, which shows that the ring
  sent its committed set and not its working registers. Last, the case is
  decoded once more with ``PIC_HEIGHT`` 8 lines short, which changes only the
  last row. The host holds that row back and the row above it, lets the last
  row's header wait in its idle engine, and commits the right height. The set
  must be applied and the last row must decode with it.

- ``restart_reset``. After ``smoke`` has decoded, the host sends a commit frame
  and, right behind it, a write of ``RESTART``, so that the ``RESTART`` waits
  while the commit's transfer crosses. ``rst_n`` then falls for three cycles,
  from 1.3 to 125.3 ns after the edge that takes the frame's last byte (0 to 12
  ring cycles, at varied phases), in 16 passes. In 6 more passes the inputs
  are open and the case decodes, the ring is reset, the host writes
  ``RESTART`` with nothing committed, ``rst_n`` falls for 2 to 7 cycles while
  the DMA is in the middle of a row, and the host configures the block and
  commits without a new ``RESTART``. In every pass ``sub_tready`` must stay 0
  on every engine and two ``STATUS`` reads must show inputs closed for about
  500 cycles. The host then flushes the DMA, writes ``RESTART`` (again if bit 5
  still reads 1, at most three times) and the whole case must decode, with
  ``STATUS`` at 0x0002 and the counters right at the end.

Stream errors
~~~~~~~~~~~~~

The cases hold no damaged substream, so ``stream_error`` damages one row itself.
It picks the last row of ``snapshot`` that is followed by a row that starts a
slice (and so does not use the damaged row's neighbors) and that has a later
row on its engine. Three passes are separated by core resets:

1. the row's last residual response returns a bit position past the end of
   the packet;
2. the row's last residual response returns a bit position below the request's,
   after which ``STATUS`` must show a stream error, and a new commit must clear
   it;
3. the row's packet is cut to half its words, with ``sub_tlast`` on the last
   word sent, and the row's requests are answered with the engine's own state
   once they leave the case.

In every pass every other row must decode correctly, which shows that the
damaged row took no word of the engine's next packet. The damaged row's own
descriptors are not compared in the third pass. The row must still end with
a descriptor that has the last-of-row flag, and ``STATUS`` must show the
stream error.

Throughput
----------

The ``workload`` run has no stall on any port, and the residual parser answers
two cycles after each request. While it decodes, the host reads ``PERF_BINS``
and ``PERF_CYCLES`` of every engine over the ring every 4,000 core cycles and
adds up what each counter moved, modulo 65,536, so the totals do not wrap. At
the end the bins must equal the case's bins. The run prints each engine's ratio
and then ``FIGURE engine_bins_per_cycle X``, where X is the lowest engine's
bins of every kind (regular, bypass and terminate) per decoding cycle. Its goal
is 0.5 or more. Every run also prints ``FIGURE cycles N``, the core cycles from
the start of the DMA to the last descriptor, summed over its cases.

The figure is the workload's, but every case prints each engine's ratio. The
lowest engine of each run, from the twelve runs on the RTL of release 1.0
(unchanged since the second review), is:

==============  ====================  ======  ======  ======  ============================
run             case                  engine  bins    cycles  bins of every kind per cycle
==============  ====================  ======  ======  ======  ============================
workload        ``workload``          1       22,389  40,111  0.558
stalls +seed=1  ``uneven``            2       2,425   4,659   0.521
stalls +seed=2  ``snapshot``          2       1,761   3,401   0.518
stalls +seed=3  ``odd_size``          1       1,169   2,306   0.507
limits          ``wide8192``          1       2,101   6,943   0.303
snapshot        ``snapshot``          2       1,761   3,259   0.540
residual        ``chroma422_limits``  2       4,605   8,525   0.540
core_reset      ``snapshot``          2       1,761   3,259   0.540
idle_reset      ``bare_rows``         2       997     1,830   0.545
ring_reset      ``two_pictures``      0       2,640   4,624   0.571
commit          ``snapshot``          2       1,761   3,205   0.550
stream_error    ``snapshot``          2       1,761   3,259   0.540
==============  ====================  ======  ======  ======  ============================

Two engines fall below 0.5, both in ``limits``: engine 1 of ``wide8192`` at
0.303, and engine 1 of ``picture_seam`` at 0.476 (826 bins in 1,736 cycles),
which is not its run's lowest. Both decode sparse CTUs, and the limit is the
neighbor store rather than the bin loop. By the engine note (Neighbor store,
CTU sequencing), the next CTU's above entries are ready at the earliest about
100 cycles after a CTU begins, since the free array's write-back takes 48
cycles and the load 48 reads and 4 cycles of latency. Those waits count as
decoding cycles, so a CTU of fewer than 50 bins counts 100 cycles and lowers
the ratio below 0.5. Row 1 of ``wide8192`` is 64 CTUs of 33 bins on average,
and took 108 cycles a CTU. The rows of ``picture_seam`` are four CTUs wide
with 69 bins a CTU on average, so the fixed costs of a row, among them the
51-cycle snapshot store after CTU 0, weigh more.

This does not limit real-time decoding. An 8K60 picture (7,680 by 4,320) is
60 by 34 CTUs of 128 by 128, 2,040 CTUs, so 8K60 needs 122,400 CTUs a second.
With three engines each decodes 40,800 CTUs a second, which at 850 MHz leaves
an engine 20,833 cycles a CTU on average. The 100-cycle wait is 0.5% of that.
What decides real time is the bins of dense CTUs, where the wait is hidden
behind decoding, and that is what the workload measures. The sparse cases
stay listed as open because the figure is defined per engine, not because
they miss a frame rate.

Regular bins
~~~~~~~~~~~~

The specification asks each engine for one regular bin every two cycles. The
ring's counters count bins of every kind, so ``make regular-bins`` (`Project
checks`, Regular-bin rate) takes the bins and decoding cycles of each engine
from the level's ``workload`` log and the bins of each kind from the reference
model, which decodes the same rows. On the current RTL every engine of both
levels misses the rate:

=============  ======  ======  =======  =========  ========  =================  ================
level          engine  bins    regular  bypass,    decoding  regular bins per   cycles per
                                        terminate  cycles    decoding cycle     regular bin
=============  ======  ======  =======  =========  ========  =================  ================
gulbene_ctd    0       26,298  20,001   6,297      46,352    0.4315             2.0026
gulbene_ctd    1       22,389  17,163   5,226      40,111    0.4279             2.0326
gulbene_ctd    2       18,393  13,970   4,423      32,505    0.4298             2.0102
gulbene_ctd4   0       15,756  12,011   3,745      27,859    0.4311             2.0077
gulbene_ctd4   1       17,645  13,437   4,208      31,278    0.4296             2.0146
gulbene_ctd4   2       17,306  13,105   4,201      30,717    0.4266             2.0233
gulbene_ctd4   3       16,373  12,581   3,792      29,365    0.4284             2.0327
=============  ======  ======  =======  =========  ========  =================  ================

The last column takes one cycle for each bypass and terminate bin out of the
decoding cycles and divides the rest by the regular bins. At 2.00 to 2.03 the
regular bins run at the bin loop's two cycles, and coding-unit boundaries,
implicit splits, snapshot copies and waits on ``ctu_ready`` add at most 1.6%.
The rate is set by the mix of bins. About a quarter of each engine's bins are
bypass or terminate bins, and each of them is a decoding cycle without a
regular bin. The design keeps its two-cycle loop, and the miss is listed in
``signoff/pending`` under ``regular_bins`` and ``ctd4_regular_bins``.

Review findings
---------------

====  ===========================================================================
id    covered by
====  ===========================================================================
R1    ``residual`` on ``residual_mix``, and every coding unit of every case, whose
      request carries ``res_req_cu`` and whose descriptor carries ``res_rsp_tu``
R2    ``snapshot`` on ``snapshot``, and the wavefront order at CTU 0 in every run
      without descriptor stalls
R3    ``snapshot`` and ``stalls +seed=1`` on ``uneven``
R4    ``snapshot`` and ``stalls +seed=1`` on ``uneven``
R5    ``commit`` (uncommitted write, commit during decoding, a second commit
      while one is staged), ``ring_reset``, and the one-cycle reset of
      ``core_reset``
R6    ``limits`` on ``one_row``, ``few_rows`` and ``two_pictures``
R7    ``idle_reset``
R8    ``core_reset``
R13   ``workload`` (``FIGURE engine_bins_per_cycle``) and ``make regular-bins``
====  ===========================================================================

Running
-------

``make bench`` runs the sign-off command's bench check, which builds the
testbench in Verilator and runs the twelve runs listed in the design
description. By hand, the file list holds ``rtl/ctd_pkg.sv`` first, then the
other files of ``rtl``, the macro models in ``tb/models`` and
``tb/gulbene_ctd_tb.sv``, one a line, in ``FILES.f``::

    verilator --binary --timing -Wno-fatal -j 4 --top-module gulbene_ctd_tb \
      -Mdir build/tb/obj -o bench -f FILES.f
    build/tb/obj/bench +test=workload +period_ns=1.176

The testbench sets its own time unit (1 ns with a precision of 1 ps). The
four-state simulator takes the same file list and plusargs, and its command
is in the tools folder.

Results
-------

All twelve runs pass on the current RTL (three engines) in Verilator and in
the four-state simulator. The times below are Verilator's on one thread, 22
seconds in all.

====================  ===========  ======  ================================
run                   core cycles  time    result
====================  ===========  ======  ================================
workload              81,779       2.9 s   pass, 0.5582 bins of every kind per cycle
stalls +seed=1        44,141       1.5 s   pass
stalls +seed=2        34,905       1.2 s   pass
stalls +seed=3        47,822       1.5 s   pass
limits                77,738       3.0 s   pass
snapshot              31,283       1.3 s   pass
residual              124,846      4.3 s   pass
core_reset            34,269       1.2 s   pass, 3 stale responses dropped
idle_reset            60,886       2.1 s   pass
ring_reset            12,823       0.5 s   pass
commit                34,678       1.1 s   pass
stream_error          32,817       1.4 s   pass
====================  ===========  ======  ================================

The checks added after the second review were run first on the RTL of the
freeze, the design as it stood. There the CTU filter checks failed in
``workload``, ``residual`` and ``stalls +seed=2`` (a transform-tree request
came where a CTU filter request was expected), the closed-input rule failed in
every run at power-up and on the held mid-row word in ``core_reset``, which the
engine took as a row header, and the port-edge rule failed at every core reset
(``sub_tready`` and the other core outputs changed 0.294 ns after an edge, and
``ring_out_*`` 2.5 ns after a ``ring_clk`` edge). ``picture_seam``, the commit
with a waiting header and the resend after a partial write decoded correctly
there. Each of these three new tests was also seen to fail on a bad copy of the
RTL: a picture's first row that skips the wavefront wait, and a commit of the
wrong height or of the partial width.

Each check was first seen to fail. We built a behavioral stand-in of the
block with ten faults that can be switched on (a three-stage reset
synchronizer, ``ring_out_valid`` not gated in reset, no resend after a core
reset, rows started while a commit waits, ``res_rsp_ready`` high in reset, no
wavefront wait, a second request while one is outstanding, a stale response
taken as an answer, a wrong bin counter, a descriptor that changes while
waiting). Every fault made its run fail. The stand-in also has no test-mode
bypass and counts starved cycles, and ``ring_reset`` and ``idle_reset`` fail
on it for those reasons. A flipped descriptor bit and a flipped request bit in
a copy of a case failed too, as did a case with a missing file. The stand-in
was used only for this and is not kept.

A trial of the sign-off mutant check, taken on the nine runs that the design
description then listed and on the RTL at four engines, caught 24 of 30
mutants drawn over all modules. Of the survivors, the test-mode bypass of the
reset synchronizer, the wait for input before the first bins of a row, and an
input wait counted as decoding are now caught by ``ring_reset``, ``stalls``
and ``idle_reset``. The others change decoding in one engine under conditions
that the cases reach rarely (a 4:2:2 chroma area limit, an implied split, the
MPM list, the CCLM index, a chroma left-neighbor entry, a second queued
line-buffer request), and one changes the reset value of the status handshake
with no effect seen at the ports. The cases from ``chroma420_limits`` to
``mode_pairs`` were added for the first group. Each has at least three rows,
so that every engine decodes part of it.

The sign-off mutant check on the twelve runs caught 27 of 30 mutants drawn
over all modules and 18 of 20 in control logic before those cases were added,
and 29 of 30 and 20 of 20 after.

==========================================================  ========  ==========================================
mutant                                                      before    after
==========================================================  ========  ==========================================
4:2:0 chroma area limit of a ternary first child, engine 1  survived  caught by ``residual``
queue head of engine 1 not refilled from the second entry   survived  caught by ``residual`` (``above_columns``)
first cycle of an implied split on engine 2                 survived  caught by ``limits`` (``edges``)
chroma left entry of CTU row 13 never written, engine 1     survived  caught by ``residual``
reset value of the status handshake's request               survived  survives, not seen at the ports
==========================================================  ========  ==========================================

After the changes of the second review, the check's new draw on the twelve
runs (run by ``make check``) caught 28 of 30 mutants over all modules and 20 of
20 in control logic. The two survivors are the status handshake's reset value
again, and the reset of the wavefront registers that pass on the progress of
the engine above (``ctd_wpp_control``, ``core_reset`` stuck at 0). The second
has no effect within the specified reset length: during a reset the registers
copy, every cycle, the published progress of the engine above, which that
reset has already set to the same values, and a synchronized reset lasts at
least two edges. No test at the ports can tell it apart, so it stays listed.

We also switched some of these faults on by hand, in a copy of the RTL or in
the model, on the engines that the draw did not pick. The input wait counted
as decoding on engine 0 escaped ``idle_reset`` on ``two_pictures`` alone (10%
more decoding cycles with stalls) and is caught on ``bare_rows``. In the
model, every inverted bit of the MPM list's constants and every stuck branch
of it that changes the list for some pair of candidates fails a case on every
engine. The line-buffer queue fault is caught on engines 0 and 1 but not on engine 2,
whose requests seldom lose arbitration in these cases. A chroma left-neighbor
entry that is never written escapes in rows 15 and 31 of a CTU on every
engine, and in 8 of the other 90 pairs of row and engine. From the all-ones
start such an entry holds the largest height, and in rows 15 and 31 no node
taller than 4 samples can start, so no split context tells the two apart.

Four engines
------------

The level ``gulbene_ctd4`` is the same top with four engines. Its design
description defines ``CTD_ENGINES`` as 4, and the sign-off command passes the
define to the testbench build too, so the RTL and the testbench take their
``ENGINES`` from it (3 where it is absent), and the ``IDENT`` check confirms
the count. We run the bench on both levels from the project's root, with
``make bench`` and ``make bench LEVEL=gulbene_ctd4``, or by hand:

::

    signoff run signoff/gulbene_ctd.toml --only design,bench -j 4 --out DIR
    signoff run signoff/gulbene_ctd4.toml --only design,bench -j 4 --out DIR

The cases were drawn for three engines, and some of them stop reaching the
engine that they were written for when row ``s`` goes to engine ``s mod 4``.
Those cases have a four-engine copy in ``tests/cases``, named after the case
with the suffix ``_e4`` and written by ``python3 model/make_cases.py
--engines 4``. A copy keeps its case's seed and settings apart from the row
count, but its rows are drawn anew. When the testbench loads a case, it reads
the folder with its own engine count's suffix in place of the case if that
folder exists, so the run lists are the same on both levels. The base cases
are not changed.

- ``edges`` has four rows, one per engine. With six, the bottom edge falls to
  engine 1.
- ``filters`` has eight rows, two per engine, in slices of rows 0 to 2, 3 to
  6 and 7. With six rows, engines 2 and 3 decode no row with filters, and only
  engine 0 switches them.
- ``chroma422``, ``chroma420_limits``, ``chroma422_limits``, ``bare_rows`` and
  ``mode_pairs`` have four rows, one per engine. With two or three, engine 3
  stays idle in them and no case gives it 4:2:2 chroma trees, the rule that
  rev B changes.
- ``uneven`` has eight rows, two per engine. With six, engines 2 and 3 have no
  later row to take while the row below waits on them, and only engine 1 reads
  a row above that is two CTUs ahead. Its last two rows are flat, so the copy
  costs about as many cycles as the case.

The other cases have no copy. ``workload`` has two
rows per engine and gives the figure on the same case at both levels.
``snapshot`` has ten rows, and on four engines the rows that continue a slice
(3, 4, 6, 7 and 9) load snapshots stored by engines 2, 3, 1, 2 and 0, so every
engine's store and load is used (on three engines, engine 1's store is never
loaded). ``above_columns`` and ``picture_seam`` still keep all four engines
busy at once, and the seam falls between engines 3 and 0. The rest have one,
two or four rows, and what they exercise belongs to the picture or the
configuration rather than to an engine.

On four engines each copy reaches its engines as follows. We read the
``uneven_e4`` entries from each row's CTU progress and header transfer, which
a copy of the testbench printed in the ``snapshot`` and ``stalls +seed=1``
runs.

=======================  =========================  =========================  =========================  =========================
case                     engine 0                   engine 1                   engine 2                   engine 3
=======================  =========================  =========================  =========================  =========================
``edges_e4``             right edge (row 0)         right edge (row 1)         right edge (row 2)         right edge, bottom edge
                                                                                                          and corner (row 3, 40
                                                                                                          lines high)
``filters_e4``           filters in row 0, none in  filters in row 1, none in  filters in row 2, none in  none in row 3, filters in
                         row 4                      row 5                      row 6                      row 7 at the bottom edge
``chroma422_e4``         4:2:2 chroma trees, row 0  the same in row 1          the same in row 2          the same in row 3
``chroma420_limits_e4``  346 chroma blocks of 16    326 (row 1)                314 (row 2)                290 (row 3)
                         samples or less (row 0)
``chroma422_limits_e4``  560 chroma blocks of 16    614 and 248 (row 1)        580 and 248 (row 2)        578 and 219 (row 3)
                         samples or less, 253 two
                         samples wide (row 0)
``bare_rows_e4``         row 0, stopped by          the same in row 1          the same in row 2          the same in row 3
                         substream gaps inside its
                         own bins
``mode_pairs_e4``        120 luma coding units,     196 (row 1)                120 (row 2)                171 (row 3)
                         most with modes drawn
                         near the MPM list's
                         boundaries (row 0)
``uneven_e4``            takes row 4's header       takes row 5's header       takes row 6's header       takes row 7's header
                         while row 1 waits, reads   while row 2 waits, reads   while row 3 waits, reads   while row 4 waits, reads
                         row 3 two CTUs ahead       rows 0 and 4 two CTUs      row 5 two CTUs ahead       rows 2 and 6 two CTUs
                                                    ahead                                                 ahead
``chroma422_corner_e4``  4:2:2 chroma node of       the same, split_qt_flag 1  the same, split_qt_flag 1  the same, split_qt_flag 0
                         MinQtSizeC at the bottom-  (picture 1)                (picture 2)                (picture 3)
                         right corner,
                         split_qt_flag 0 (picture
                         0)
=======================  =========================  =========================  =========================  =========================

All twelve runs pass on both levels. Their cycles in the release run SO18:

====================  ==================  ==================
run                   cycles, 3 engines   cycles, 4 engines
====================  ==================  ==================
workload              81,779              67,790
stalls +seed=1        44,141              44,745
stalls +seed=2        34,905              35,299
stalls +seed=3        47,822              48,351
limits                117,295             114,922
residual              124,846             153,345
core_reset            34,269              34,269
idle_reset            60,886              67,485
ring_reset            12,823              11,668
commit                34,678              34,712
stream_error          32,817              32,817
restart_reset         187,297             187,297
====================  ==================  ==================

The lowest engine of ``workload`` decodes 0.5582 bins of every kind per
decoding cycle on three engines (engine 1) and 0.5576 on four (engine 3),
against the goal of 0.5. A cycle of the four-engine model costs about 1.4 times as much
simulation time as one of the three-engine model, whose runs stayed under
40 s in SO18 (sign-off printed no note). The sign-off command's figure for the four-engine runs was
41 s in SO18, just over the bench's 40 s, 33.8 s in an earlier whole run with
nothing else on the machine (QSO3, before the ``restart_reset`` run and the
corner case), and 47 to 53 s when other simulations shared the machine (in CI,
beside the base's mutants). The margin is listed as open.

Not covered
-----------

- Engine counts other than 3 and 4. The testbench takes its count from the
  same define as the RTL and never overrides the design's parameter.
- Scan shift. ``scan_en`` stays at 0, and ``test_mode`` rises only for the
  resets at the end of ``ring_reset``. The scan-shift check covers the rest.
- Internal orderings that do not reach the ports, such as the crossbar's order
  per engine and the snapshot-valid interlock. They are judged only through
  the decoded descriptors and the wavefront order.
- A ring with more than one node. Hop counts are checked only as this node
  changes them.
- Stream errors of the end-of-slice kind (end_of_slice_segment_flag decoded as
  1 before the last CTU) are reached only through the damaged rows, and their
  descriptors are not compared.
- Some syntax paths are reached by no case, for example an implied ternary
  split.
