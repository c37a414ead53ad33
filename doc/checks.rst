Project checks
==============

The sign-off command judges most of the block. Eight targets that it does
not measure are checked by our own scripts: the scan shift through every
chain, a four-state run from power-up through the resets, the SLVT share, the
spare cells, the hold buffers on scan hops, the hand-off abstract and the
regular-bin rate of each engine in ``checks/``, and the XOR of rev B against
rev A in ``eco/``. Each prints one line per figure and exits non-zero on a
miss, and also when an input is missing, a line cannot be read, the simulator
fails or the run times out.

=================  ==============================  ==================================================
target             reads                           passes when
=================  ==============================  ==================================================
``xprop-rtl``      the RTL                         no control output is unknown after its reset
``xprop-synth``    the synthesized netlist         the same
``xprop-layout``   the placed or routed netlist    the same, ``scan_out`` included
``scan-shift``     that netlist, the chain file    every chain shifts and holds exactly what the chain
                                                   file says
``slvt-share``     the placed or routed DEF        SLVT cells are at most 32% of the cells
``spares``         that DEF, the chain file        the spare targets below hold
``hold-buffers``   the routed DEF                  at most 500 hold buffers drive a scan input or
                                                   stand before one
``views``          the abstract, the Liberty       the abstract and the Liberty area describe the L
                   views and the routed DEF        (below)
``revb-xor``       rev A's and rev B's GDS         no shape differs on any layer below M1
``regular-bins``   the workload run's bench log,   every engine decodes at least 0.5 regular bins per
                   the model's bin log             decoding cycle
=================  ==============================  ==================================================

``make project-checks`` runs the first seven, ``make views`` ends with the
abstract check, ``make signoff-revb`` runs the XOR, and ``make signoff`` runs
``regular-bins`` after each level's sign-off run. Each can run alone. The layout
targets read the routed block, or the placed one with ``CHECK_LAYOUT=placed``.
Logs and generated files go to ``build/checks``. A miss is listed in
``signoff/pending`` under ``reset_xprop``, ``scan_shift``, ``slvt_share``,
``spares``, ``hold_buffers`` or ``regular_bins``.

The regular-bin rate is missed on both levels and listed. ``regular-bins``
still exits non-zero on it. When it finds the level's row in the pending list
it also leaves a mark in ``build/checks/pending``, and ``make signoff`` then
reports the script as pending for the level and goes on, as the sign-off
command does with SIGNOFF OPEN. ``make signoff`` repeats each level's pending
scripts at its end. Any other failure of the script fails the level, and so
does a row that is left in the pending list once the rate is met.

``make ctd4-project-checks`` runs the same checks on the four-engine level,
in ``build/gulbene_ctd4/checks``, and its misses take the prefix ``ctd4_``.
The simulator gets the level's defines, so the four-state and scan-shift
benches take ``ENGINES`` from ``CTD_ENGINES`` as the RTL does. Before that
change the derivative's four-state run built its bench with three engines and
passed with engine 3's ports unread.

Four-state reset run
--------------------

The testbench ``checks/reset_xprop_tb.sv`` starts the block with every register
unknown and every data input floating. Both resets fall before the first clock
edge. The control outputs are ``sub_tready``, ``res_req_valid``,
``res_rsp_ready``, ``cu_valid``, ``ring_out_valid`` and ``scan_out``. Each is
sampled in the middle of every cycle of its own clock once its reset has passed
the synchronizer, and the design's assertions are turned on at the same point.

- The four port handshakes of the core and ``ring_out_valid`` must be 0 from
  the second rising edge after their reset port falls up to the second rising
  edge after it rises. The testbench models the two synchronizer flops, and
  drives every reset a quarter period away from an edge.
- Every control output must be known at every sample after that. The chain
  outputs are judged from the end of the reset on, because a chain's last flop
  takes its reset value on a clock edge and not when the reset asserts.

The run then configures the block over the ring from the ``smoke`` case, writes
``RESTART``, feeds
its rows to the engines for 3,000 core cycles while the residual requests are
answered with their own range, offset and position, and asserts the core reset
in the middle of that traffic. It waits for the ring to send the configuration
again, and ends with a ring reset alone. The run fails if no word or descriptor
was transferred.

Netlists run with the kit's cell models without their specify blocks. The kit
ships models of its RVT cells only, so ``checks/cell_models.py`` writes a
run-time copy in which the LVT and SLVT cells get the RVT models under their
own names. The SRAMs use the models in ``tb/models``.

Scan shift
----------

``checks/scan_shift.py prepare`` reads the chain file of the layout under
test: ``build/flow/scan_order.txt``, which the scan order stage writes on the
clock tree, for the routed block, and ``build/flow/scan_chains.txt`` for the
placed one. A chain starts with a line
``chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH`` and lists its flops from the scan
input on, one a line. The script requires nine chains, 0 to 7 on ``clk`` and 8
on ``ring_clk``, and writes a probe module that reads the QN pin of every chain
flop in the netlist by its hierarchical name.

``checks/scan_shift_tb.sv`` sets ``test_mode`` and ``scan_en`` to 1, holds both
resets inactive and runs both clocks at 10 ns in phase. Each chain gets its own
pseudo-random bit stream for the length of the longest chain plus 136 cycles.
ASAP7's scan flops have QN only, so every flop inverts. After ``t`` rising
edges, with ``in[k]`` the bit that entered on edge ``k``, flop ``p`` of a chain
(counted from 1 at the scan input) shows

.. code-block:: text

   QN(p) = in[t - p], inverted when p is odd

and ``scan_out`` shows the QN of the last flop. ``checks/scan_shift.py check``
compares every output bit once the chain is full, and the state of every flop
at eight points 17 cycles apart. A swapped pair of flops is missed by one such
snapshot with probability one half, and by all eight with about 0.4%.

Hold buffers on scan hops
-------------------------

``checks/hold_buffers.py`` reads the routed DEF with its nets and takes the
buffers that hold repair added by their ``hold`` prefix. Each is sorted by
what its output reaches through buffers alone: a scan input (SI) on its own
net or behind a string of buffers, a flop's D in the same two ways, or logic,
a macro or a port. The script prints the count of each kind and fails when
more than 500 reach a scan input, the bound that release 1.1 set when the
chains were ordered on the clock tree. It also fails when the layout holds no
hold buffer at all, since the prefix would then have changed.

SLVT share
----------

Every placed standard cell counts once, whatever its size. Macros, taps, fill
and decaps are left out. The flavor comes from the cell name's suffix (``_R``,
``_L``, ``_SL``), and a cell of no known flavor or library fails the check.

Spare cells
-----------

Spare cells are found by their ``spare_`` prefix. A spare is free while all of
its inputs but a flop's clock and scan pins sit on a tie cell and no gate output
drives anything.

===============================  =================================================
figure                           bound
===============================  =================================================
spare area over standard cells   1.5% to 2.5%
free spare clusters              every row of the L within 30 um of one
near each engine's split         at least 25 free gates within 10 um, and twice
legality                         the mean spare density
near the status crossing         at least 12 free gates and one free flop on an
                                 ungated ``clk`` leaf within 10 um, and twice the
                                 mean density
spare flops                      each on a clock net that also clocks a working
                                 flop, stitched into a chain, and on the scan
                                 enable tree
===============================  =================================================

The gate counts are those of the two rev B changes. The 30 um reach keeps any
other rev B connection within a few picoseconds of wire.

Split legality is combinational and keeps no names after synthesis. We place it
at the mean position of the logic that the tree walker's ``room_right``,
``room_below`` and ``narrow_rules`` registers feed, four gates deep, because
those registers feed only the legality. The core side of the status crossing
is the mean position of the core flags and the status request that the ring
synchronizes.

Rev B used 52 of the spares. Its gates that read the configuration took spares
near the configuration registers rather than those near split legality, for
the slew of the long wires, as `Revision B` explains.

Regular-bin rate
----------------

``checks/regular_bins.py`` reads the lines ``case workload: engine E decoded B
bins in C decoding cycles`` of the ``workload`` run. They come from
``build/signoff/LEVEL/bench/run.test=workload.log``, which the level's sign-off
run leaves, and ``WORKLOAD_LOG`` can name another run's log. The reference
model writes the bin log of the same case (``make_cases.py --bins``), and row
``r`` of the case is counted to engine ``r mod ENGINES``, with ``ENGINES`` from
the level's ``CTD_ENGINES``. Each engine's bins must equal the bench's. For
every engine the script prints the bins, the regular, bypass and terminate
bins, the decoding cycles, the regular bins per decoding cycle, and the cycles
per regular bin once one cycle for each bypass and terminate bin is taken
out. It then names the lowest engine.

The script exits with 0 when the lowest engine reaches 0.5 regular bins per
decoding cycle and with 1 when it does not. It exits with 2 when it could not
measure: a file is missing, an engine line is missing, repeated or does not
parse, the log has no ``BENCH PASS`` line, a bin of the bin log is out of
sequence, or an engine's bins differ.

Hand-off abstract
-----------------

``checks/abstract_view.py`` runs at the end of ``make views``. It reads the
abstract's macro statement by statement, fails on any line it does not know
(a polygon among them), and holds it to the routed DEF's die polygon:

- ``SIZE`` is the die's bounding rectangle;
- the ``OVERLAP`` obstruction covers the die polygon exactly, which the
  script tests as rectangles inside the polygon, overlapping nowhere, with
  the polygon's area between them;
- M1 to M7 are obstructed in the same way, no obstruction on any layer leaves
  the outline, and V7, M8, V8, M9, V9 and ``Pad`` carry none;
- every pin of the DEF is in the abstract with a shape inside the outline,
  and VDD and VSS are on M7 alone;
- each Liberty view gives the footprint's area.

XOR of rev B
------------

``eco/xor.py`` reads rev A's and rev B's GDS with KLayout, flattens both, and
compares them on every layer and purpose of the ASAP7 map below M1 (well, fin,
gate, gate cut, active, implants, local interconnect, V0, the threshold-voltage
layers), and on the cell outlines, the die and the notch's blockage. It prints
the shapes of each layer in both files and the count that differs, and fails
unless every count is 0. It also fails on a layer that it does not know below
M1, so a new layer is never skipped. ``--self-test`` moves one filler cell of
rev B by 1 nm in a copy and must see the check fail.

Bad inputs
----------

Each script must fail on a bad input. ``slvt-share``, ``spares``,
``hold-buffers``, ``scan-shift`` and ``regular-bins`` run their own bad copies
every time (``--self-test``) and fail if a copy passes:

- For the SLVT share, a third of the cells are turned SLVT, and one cell is
  given a foreign library.
- For the spares, half of them are removed, all are moved into one corner, and
  the spare flops are left out of the chains.
- For the scan shift, two neighbouring flops are listed in the wrong order,
  and one flop is missing from a chain.
- For the hold buffers, a buffer named like a hold buffer is put on every
  scan input.
- For the floorplan, a copy of the level's settings names a die 2.16 um
  wider than the layout's, a pin is moved to the outer top edge, a cell into
  the notch, a bank is turned R180, two flops of a chain are swapped, and a
  chain is cut to end on a synchronizer's first stage. On the derivative the
  same check also failed once on a settings file with a die width of
  241.164 um, with ``die_width is 241.164 in the settings but 239.004 in the
  layout``.
- For the regular-bin rate, the bench log is cut before its last engine line,
  one engine's bins are raised by one, an engine line is cut short, and the
  bin log is cut in its last row.
- For the XOR, one filler cell of rev B is moved by 1 nm.
- For the abstract, the bounding rectangle is obstructed on every layer, M8
  is obstructed, the ``OVERLAP`` footprint is left out, a signal pin is left
  out, and the Liberty views give the bounding rectangle's area.

The abstract check also failed on the abstract that the views step wrote
before it described the L (the bounding rectangle obstructed from the wells to
``Pad``), on the missing footprint, on M1 to M7 and on M8.

The simulations were seen to fail by hand, on copies under ``build/checks``:
the four-state run on RTL whose descriptor FIFO leaves its head entry out of
reset (``cu_valid`` unknown at 37.6 ns), and the scan shift on a chain file with two flops
swapped and on a netlist with one scan input tied low. The XOR also failed on
a copy of rev B's GDS with one scan flop moved by 1 nm, on 14 layers.

One weakness of the four-state run is known. Before the resets were
synchronized on both edges it also caught a copy that leaves only the FIFO's
second entry out of reset. Since then that copy passes: the unknown entry does
not reach ``cu_valid`` at any sample of the run, so the check does not show
every register that a reset misses.
