Restart across a core reset: the cancel and the new layouts
===========================================================

A ``RESTART`` written while the substream inputs were open outlived a core
reset. The ring node cleared ``restart_waiting`` only at a ring reset and when
it loaded a transfer, and every transfer carried it as the restart mark, so a
``RESTART`` written before the reset rode the configuration-lost resend or the
next commit and opened the inputs on the DMA's mid-row words. Clearing the flag
when the ring saw the inputs-closed flag rise would not have been enough,
because a marked transfer loaded in the ring cycles before that could reach
the core after ``request_low_seen`` was set and be applied.

The test
--------

The bench's new run ``restart_reset`` (`Verification`, "Resets and commits")
sweeps the core reset over the ring cycles after a ``RESTART`` that waits
behind a commit, and resets the core mid-row after a ``RESTART`` written with
nothing committed. Run T1 is the bench with this run on the RTL before the fix
(d549bb5). It failed on both levels at the same times, on the resets that
start 1.3 to 21.4 ns after the frame's last byte (27.6 ns and later passed):

::

   BENCH FAIL at 9961.308 ns (restart_reset, case smoke): inputs not closed before RESTART:
     sub_tready 111 (sub_tvalid 000), res_req_valid 000, cu_valid 000, ...
   BENCH FAIL at 10135.000 ns (restart_reset, case smoke): RESTART written before a core reset
     that found the inputs open: STATUS reads 0002, inputs closed expected

With ``+max_errors=200`` the mid-row case failed as well:

::

   BENCH FAIL at 153015.000 ns (restart_reset, case smoke): commit after a core reset that
     cancelled a waiting RESTART: STATUS reads 0000, inputs closed expected

The four-engine bench showed ``sub_tready 1111`` at the same points. The
other runs passed.

The fix
-------

The configuration crossing carries a second handshake (`Shared units`,
"Clock-domain crossings"). ``cancel_request`` is a core register that a core
reset does not clear. It is set on the first edge of a core reset that finds
the inputs open, and cleared by the synchronized ``cancel_acknowledge``, which
a ring reset sets. While either is up, a set that the core stages loses its
restart mark. The ring clears ``restart_waiting`` in the cycle that it first
sees the request and loads no transfer until the handshake has ended. The
sign-off configurations of both levels and revisions name the two new
synchronized crossings.

Run T2 is the bench of the fixed RTL (6c96624 and the test): twelve of twelve
runs passed on both levels, the base's mutant check caught 29 of the 30 drawn
mutants and 20 of 20 in control logic (two equivalent ones redrawn), and
coverage passed. Two of the caught mutants were in the new logic
(``inputs_open`` stuck at 0 and ``cancel_request`` stuck at 0), both by
``restart_reset``. The survivor is the status handshake's reset value, as
before. The sign-off command takes twelve bench runs at most, so the
``limits`` run now takes the ``snapshot`` run's cases as well.

New layouts
-----------

The RTL change reaches both levels, so both were laid out again from
synthesis. Runs U1 to UB5 ran in the working tree, the base with 7 threads and
the derivative with 8. Slacks are the flow's own. None of these layouts was
signed off as a whole; see `Release runs`_.

- U1, the base: the clock-nets stage stopped. The ring tree's first buffer
  stood at the ring registers, 137 um from the root buffer at the port, and its
  input read 59.1 ps at TT against the flow's aim of 55 ps (sign-off holds
  60). The tree step now buffers a tree net halfway when its farthest pin is
  more than 110 um from its driver (c850d98). U2, the base with that buffer,
  reached GDS. The derivative (U3) has no tree net over 62 um, and its final
  DEF was byte for byte the same with the new tree step.
- UB1, the derivative's rev B on U3: electrical limits broken. Engines 1 to 3
  and the far engines' copy all tapped ``u_core_control.cfg[34]``'s QN, and
  the net read 352 ps of slew at SS against 320. Each limit bit now leaves its
  register through an inverter pair.
- UB2, the base's rev B on U2: stopped, no net ``core_reset``. Global
  placement's repair had replaced the inverter that drove it. The flag now
  rebuilds the core reset beside the reset synchronizer.
- UB3, the base's rev B with that reset: electrical limits broken (385 ps).
  Engine 2 stood 137 um from the configuration registers, and the far-engine
  branch ran only with four engines. It now runs on both levels.
- UB4 and UB5, both rev B layouts with all three changes (5db6f84): limits
  met, routing clean, and the XOR below M1 against rev A empty on both levels.

=====================  ========  ========  ========  ========  ========  ========
figure                 U2        UB4       U3        UB5       Q10       QB3
=====================  ========  ========  ========  ========  ========  ========
level                  base      base B    ctd4      ctd4 B    ctd4      ctd4 B
setup at SS, ps        +55.3     +45.7     +79.8     +75.1     +57       +43.8
hold at FF, ps         +14.0     +14.0     +14.4     +14.4     +13       +13.0
global-route overflow  1         --        21        --        8         --
placed cells           60,520    60,520    81,186    81,186    81,052    81,052
nets rerouted          --        159       --        191       --        171
=====================  ========  ========  ========  ========  ========  ========

Run P4 ran sign-off's ``crossings``, ``slack`` and ``electrical`` checks on U3
beside the release run, and all three passed: the new crossing entries matched,
setup at SS was +0.088 ns and hold at FF +0.0126 ns in ``func``. Its
``clocks`` check was stopped after 20 minutes, unfinished, to give the
release run the machine.

Release runs
------------

Run SO14 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone
of 5db6f84 beside the locked files. The base's sign-off passed (setup +0.067154
ns at SS, hold +0.011991 ns at FF):

.. code-block:: text

   SIGNOFF PASS gulbene_ctd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

but the project's spare check failed, and ``make`` stopped before the views,
rev B and the derivative:

.. code-block:: text

   spare_flops_on_clock_leaves 170 of 174
       spare flop spare_21_flop_0 is not on a leaf of an existing clock (root clk)
       spare flop spare_21_flop_1 is not on a leaf of an existing clock (root clk)
       spare flop spare_22_flop_0 is not on a leaf of an existing clock (root clk)
       spare flop spare_22_flop_1 is not on a leaf of an existing clock (root clk)
   spares: FAIL

The tree builder had put these four spares of engine 0's first luma column
gate on a leaf of their own (``clknet_leaf_3__014574_``), about 8 um from the
gate's registers. U2 had the same leaf, and the check had not been run on it.
The tree step now moves the spares of such a leaf to the nearest leaf of
registers below the same gate or port and removes the empty leaf's buffer
(de517f8). On the base it moved the four spares to ``clknet_leaf_2__014574_``,
17.2 um away; the derivative has no such leaf. The regular-bin check reported
its listed miss as pending in SO14, as intended.

Run SO15, the same on a clean clone of de517f8, was ended by a stop of the
machine before it finished and left no result. The layouts and the release
run that sign off the restart cancel are those of the 4:2:2 chroma corner
(``chroma422_corner.rst``), which changed the RTL once more: runs U4 to SO17.
