Shared units
============

The engines share a line buffer behind a crossbar, the wavefront registers,
the snapshot macros, the core control and the register ring node. The banks and
the crossbar sit in the elbow, each snapshot macro between an engine and the
next one, and the ring node with the ring side of both crossings in the band
along the elbow's left edge. All of it runs on ``clk`` except the ring node and
the ring side of the crossings, which run on ``ring_clk``.

==========================  ===========================================================
module                      function
==========================  ===========================================================
``gulbene_ctd``             top: reset synchronizers, engines and shared units
``ctd_line_buffer``         the twelve bank wrappers and the crossbar
``ctd_crossbar``            request queues, bank ports, read responses, clock gate
``ctd_bank_arbiter``        round-robin arbiter of one bank
``ctd_wpp_control``         wavefront registers between neighbouring engines
``ctd_snapshot``            snapshot macro of one engine, its port mux and valid flag
``ctd_core_control``        applied and staged configuration, status flags, counters
``ctd_config_crossing``     committed configuration from the ring to the core
``ctd_status_crossing``     counters and flags from the core to the ring
``ctd_ring_node``           ring frames, configuration and status registers
``ctd_sram_64x28``          wrapper of ``fakeram7_64x28``
``ctd_sram_256x32``         wrapper of ``fakeram7_256x32``
``ctd_clock_gate``          wrapper of ``ICGx1_ASAP7_75t_L``
``ctd_sync``                two-flop synchronizer
``ctd_reset_sync``          reset synchronizer
==========================  ===========================================================

Line buffer and crossbar
------------------------

Luma column ``c`` (0 to 2,047) lives in luma bank ``c[2:0]`` at word
``c[10:3]``. Chroma column ``c`` (0 to 1,023) lives in chroma bank ``c[1:0]`` at
word ``c[9:2]``, and ``lb_req_column[10]`` is ignored for chroma.

Each engine has a queue of two requests at the crossbar input. ``lb_req_ready``
is the inverted full flag of that queue, so it comes from a register and never
depends on ``lb_req_valid``. A request enters the queue on an edge at which
``lb_req_valid`` and ``lb_req_ready`` are both 1. Only the head of a queue asks
for its bank. Every bank has a round-robin arbiter, in which the engine after
the last one granted has the highest priority. The granted head drives the
macro's pins in the same cycle, so the grant and the macro access are one
event.

A read without contention runs as follows, with edges counted from the one that
loads the engine's request register.

=====  ====================================================================
edge   event
=====  ====================================================================
0      the engine's request register takes the read (``lb_req_valid`` is 1)
1      the read enters the crossbar queue and asks for its bank
2      the bank has granted it, and the macro captures the address
3      the engine's response register at the banks takes the macro's data,
       and ``lb_rsp_valid`` is 1 in the following cycle
4      the engine's own register takes ``lb_rsp_rdata``
=====  ====================================================================

- A read answers exactly two cycles after its grant, and a write is in the macro
  at the edge that ends its grant cycle. Writes give no response.
- Only the head of a queue is served, at one bank at a time, so an engine's
  requests complete in issue order and its responses come back in issue order,
  one per cycle at most.
- Without contention an engine can transfer one request every cycle. Under
  contention a head waits at most ``ENGINES - 1`` cycles, and
  ``lb_req_ready`` is 0 while two requests wait.
- A word that was not written since power-up reads as an unknown value.

Every register of the crossbar (queues, arbiters and responses) runs on one
gated clock. The gate is open while any engine offers a request, any queue holds
one or any read is on its way back, and it is forced open during a core reset
and in test mode.

Wavefront control
-----------------

Engine ``e`` sees ``wpp_seq`` and ``wpp_count`` of engine ``(e - 1) mod
ENGINES`` through one register stage. The registers reset to ``16'hFFFF`` and
64, so the first row after a core reset never waits.

An engine counts a CTU once the last write of that CTU has entered the crossbar
queue, but the write may still wait there for its bank while the next engine's
read of the same column is granted. The wavefront registers therefore copy an
engine's values only in cycles in which none of its writes waits in the
crossbar. A count that reaches the next engine then always follows the writes
that it covers into the banks, and a read of the row below cannot overtake the
write of the row above.

Snapshots
---------

``gen_snapshot[e]`` holds the snapshot of engine ``e``. Its store side belongs
to engine ``e`` and its load side to engine ``(e + 1) mod ENGINES``.

=====================  ====  ============================================================
port                   dir   function
=====================  ====  ============================================================
``store_allowed``      out   the snapshot-valid flag is 0
``store_valid``        in    write ``store_data`` at ``store_addr``
``store_last``         in    with the last word of the store
``load_allowed``       out   the snapshot-valid flag is 1
``load_valid``         in    read ``load_addr``
``load_last``          in    with the last read of the load
``load_data``          out   the word read two cycles before
=====================  ====  ============================================================

The flag is set at the edge that writes the word with ``store_last`` and cleared
at the edge that takes the read with ``load_last``. It clears at a core reset,
and the macro's contents are kept. A store waits for the flag to be 0 and a load
for it to be 1, so the two sides never use the macro in the same cycle and the
port mux needs no arbitration.

A read issued in cycle ``t`` is captured by the macro at the end of ``t``, and its
data stands in a register from the end of ``t + 1``, so ``load_data`` is valid in
cycle ``t + 2``. This register is the one that carries the link from the last
engine back to engine 0 across the elbow, and it is present for every engine, so
the latency is the same for all of them. The engine drives its load requests
from its own registers, so the long path of that link has a register at both
ends.

Register ring node
------------------

The node counts valid bytes from its ring reset and handles each byte of a
frame as it passes, one ``ring_clk`` cycle later.

=====  =================================================================
byte   handling
=====  =================================================================
0      command 3 passes unchanged, a hop count above 0 leaves less 1, and
       hop count 0 marks the frame for this node and leaves as command 3
1      the address is kept and passes unchanged
2      for a read of this node the register is sampled once and its high
       byte leaves in place of the data, else the byte passes
3      a read sends the low byte of the same sample, a write updates the
       register and a commit copies the set, as the byte passes
=====  =================================================================

The configuration registers store their fields only. Other bits read as 0, and
writes to them are dropped. Reads of an unused address return 0, and the
performance registers exist for engines 0 to ``ENGINES - 1``. ``IDENT`` reads
``16'hC7D0 | ENGINES``.

A commit copies the working registers into the committed set and asks the
configuration crossing to send it. While the core reports its configuration
lost and a committed set exists since the last ring reset, the node sends that
set again each time the crossing is free.

A write of 1 to bit 0 of ``CONTROL`` sets ``restart_waiting``. While a
committed set exists, the node then sends it with the restart mark, which is
``restart_waiting`` at the cycle that the transfer is loaded, and loading it
clears the flag. Without a committed set the flag waits for the next commit.
A ring reset clears it, and so does the ring cycle in which the configuration
crossing first sees a restart cancel (below), also for a ``RESTART`` written in
that cycle.

Clock-domain crossings
----------------------

=============================  ===============  ==================================================
signal                         direction        scheme
=============================  ===============  ==================================================
configuration request          ring to core     ``ctd_sync``, four-phase with its acknowledge
configuration acknowledge      core to ring     ``ctd_sync``
committed set (65 bits) and    ring to core     held in the transfer registers, taken by the core
restart mark                                    on the first cycle that it sees the request
restart cancel request         core to ring     ``ctd_sync``, four-phase with its acknowledge
restart cancel acknowledge     ring to core     ``ctd_sync``
status request                 core to ring     ``ctd_sync``, four-phase with its acknowledge
status acknowledge             ring to core     ``ctd_sync``
status copy (16-bit words)     core to ring     held in the copy register, taken by the ring on
                                                the first cycle that it sees the request
flags                          core to ring     ``ctd_sync`` per bit, straight from a register
=============================  ===============  ==================================================

Every path from one domain into the other runs from a register to a register
without logic before the first stage, and the constraints bound each one to one
core period (1.176 ns). A data register is loaded at the edge that raises its
request and holds while the request is up. The request reaches the other side
through two stages, so the data is stable for at least one period of the
receiving clock before it is taken.

The configuration's transfer registers have no reset. After a ring reset the
node holds no committed set, and the next commit needs at least four ring
cycles, so a request dropped by the reset can still be taken by the core
without the data changing. On the core side ``request_low_seen`` is cleared by
a core reset and set once the synchronized request is 0. A request that is up
before that is acknowledged but not staged, because it may have been loaded
before the reset, and the node sends its set again on configuration lost.

A core reset that finds the inputs open cancels a waiting ``RESTART`` through
a second handshake in the configuration crossing:

- On the core side ``cancel_request``, a register that a core reset does not
  clear, is set at the first edge of such a reset. It is cleared once the core
  sees ``cancel_acknowledge`` through a two-flop synchronizer. While
  ``cancel_request`` or the synchronized acknowledge is 1, a set that the core
  stages loses its restart mark, and it is still staged and applied as a
  configuration.
- On the ring side ``cancel_acknowledge`` follows the synchronized request. In
  the ring cycle in which the ring first sees the request, with the
  acknowledge still 0, the node clears ``restart_waiting``. While the
  synchronized request or the acknowledge is 1, no transfer is loaded, so a
  ``RESTART`` written after that cycle waits and is sent with the mark once
  the handshake has ended.
- A ring reset sets ``cancel_acknowledge``. This ends any cancel, and it gives
  ``cancel_request`` a known value at power-up.

A transfer loaded before the ring saw the request reaches the core while the
request or the synchronized acknowledge is still 1, so its mark is dropped.
With the core at 850 MHz and the ring at 100 MHz, the cycle in which the ring
sees the request ends two to three ring cycles after the reset starts, and the
cancel ends five to six ring cycles after it. A ``RESTART`` written from the
reset up to the end of the cycle that sees the request is lost, which
``STATUS[5]`` shows.

The status copy is repeated as soon as the previous one has been taken, about
every six ring cycles. After a core reset the ring can still see the old request
for up to three ring cycles, so the first copy after the reset waits 63 core
cycles (74 ns) before it loads new counters. This holds for a ring clock of 50
MHz or more with the core at 850 MHz.

The flags are configuration lost (``STATUS[0]``), core idle (``STATUS[1]``),
the reserved bit (``STATUS[2]``), stream error (``STATUS[3]``), commit pending
(``STATUS[4]``) and inputs closed (``STATUS[5]``). The reserved bit is a tie to 0 in the core in rev A. Its
synchronizer registers and its read path must be kept by synthesis, since rev B
moves its source to a spare register beside the crossing.

Core control
------------

The core keeps the applied configuration (``cfg``), the staged copy, commit
pending, configuration lost and ``hold_new_rows``, each in a register.

- A set that arrives from the ring becomes the staged copy and sets commit
  pending. A later set replaces a waiting one.
- ``hold_new_rows`` is 1 while commit pending or configuration lost is 1.
- The staged copy is applied once commit pending has been 1 for a full cycle,
  so that every engine has seen ``hold_new_rows``, and the registered AND of the
  engines' ``idle`` outputs is 1. Commit pending, configuration lost and the
  stream-error bit then clear, and ``hold_new_rows`` falls with the new ``cfg``.
- An engine must drop ``idle`` at the edge at which it takes a row header,
  because the apply decision uses ``idle`` from the cycle before.
- Stream error is set one cycle after any engine's ``stream_error`` pulse. A
  pulse in the cycle of an apply keeps the bit set.
- ``inputs_closed`` and its copy ``inputs_open`` are set by a core reset and
  change when a staged copy with the restart mark is applied. The engines read
  ``inputs_open``, so that their fan-out stays off the register that the
  status synchronizer reads.
- ``CU_COUNT`` and ``ROW_COUNT`` add the transfers ``cu_valid && cu_ready`` and
  the ``row_done`` pulses of all engines. Both inputs are registered first, so a
  count follows its event by two cycles.
- The performance counters are the engines' own registers and go straight into
  the status copy.

Resets
------

Each domain has its own reset synchronizer, two plain flops that take the
inverted port on every edge of the domain's clock. Its output rises at the
second edge after the port falls and falls at the second edge after the port
rises, and in test mode it follows the port directly. Every register uses a
synchronous reset where it needs one, and every clock gate is forced open while
its domain is in reset. A reset pulse must last at least two periods of the
domain's clock with the clock running (2.352 ns for ``rst_n``, 20 ns for
``ring_rst_n``).

===========================  ===========================================================
core reset                   effect on the shared units
===========================  ===========================================================
crossbar                     queues and responses empty, arbiters back to engine 0 first
wavefront registers          ``16'hFFFF`` and 64
snapshot flags               0
core control                 default ``cfg``, configuration lost, inputs closed and
                             ``hold_new_rows`` 1, commit pending and stream error 0,
                             counters 0
status crossing              request down, first copy after 63 cycles
configuration crossing       acknowledge down, a request still up is acknowledged and
                             dropped, restart cancel requested if the inputs were open
===========================  ===========================================================

===========================  ===========================================================
ring reset                   effect on the shared units
===========================  ===========================================================
ring node                    defaults in the working registers, no committed set, no
                             restart waiting, byte count 0, ``ring_out_valid`` 0 while
                             the reset lasts
ring status registers        0 until the next status copy
configuration crossing       request down, transfer register kept, restart cancel
                             acknowledged
===========================  ===========================================================

Memories and library cells
--------------------------

Each macro and the clock gate sit behind a wrapper, and no other module names
them.

=====================  ======================  ===================================================
wrapper                cell                    connection
=====================  ======================  ===================================================
``ctd_sram_64x28``     ``fakeram7_64x28``      ``chip_enable``, ``write_enable``, ``address``,
                                               ``write_data`` and ``read_data`` to ``ce_in``,
                                               ``we_in``, ``addr_in``, ``wd_in`` and ``rd_out``
``ctd_sram_256x32``    ``fakeram7_256x32``     the same pins
``ctd_clock_gate``     ``ICGx1_ASAP7_75t_L``   ``ENA`` is ``enable | force_on``, ``SE`` is
                                               ``test_enable``
=====================  ======================  ===================================================

The simulation models in ``tb/models`` behave as plain memories. The address is
captured at the rising edge with ``ce_in``, the read data is valid in the
following cycle, and a write returns the old word. After a cycle without an
access ``rd_out`` is unknown, which the design never uses. The clock gate model
holds ``ENA | SE`` in a latch that is open while ``CLK`` is low and gives ``GCLK
= CLK & latch``.

Assertions
----------

The RTL asserts these properties, each disabled during a core reset:

- no bank grants two engines in one cycle, and no engine is granted by two banks;
- a grant goes to the head of a non-empty queue, and the entry behind it moves
  up when the head leaves;
- every read answers exactly two cycles after its grant, and no answer comes
  without one;
- no snapshot store while the flag is 1, no load while it is 0, and never both
  in one cycle.
