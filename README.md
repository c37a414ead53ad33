# Gulbene-CTD

Gulbene-CTD is the coding-tree syntax decoder of an 8K60 VVC television
decoder. Three engines each decode one CTU row of an intra picture under
wavefront parallel processing: the arithmetic decoder, the coding-tree walker
for quad, binary and ternary splits with separate luma and chroma trees, split
legality and context selection, and the coding-unit parser with MPM lists and
the MIP, ISP, LFNST and MTS syntax. The engines share a line buffer of twelve
256x32 SRAM banks through a crossbar, hand each transform tree to the residual
parser over a valid/ready link, and send one 128-bit descriptor per coding unit.
The block is one flat level in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), in an
L-shaped outline, with spare cells for a metal-only rev B.

![Routed layout of gulbene_ctd](doc/layout.png)

The three-engine block at this commit is release 1.1, rev A and rev B, as
released at commit 6d83cb9. The commits since then add the four-engine
derivative, and leave the base's synthesized netlist, final DEF and rev B DEF
byte for byte release 1.1's. Release 1.1 stitches
the scan chains again along the clock tree, which removes most of the hold
buffers on scan hops, and changes nothing else in the function, constraints
or outline. Its flow also keeps the repairs on routed wires to the paths that
fail, gives every clock net double spacing, with a stage that routes again
the clock nets that break the slew limit or go round, and swaps threshold
voltages on the routed database: late clock branches take SLVT cells, and
SLVT cells that timing does not need go back to LVT. Release 1.0 stays at
commit 3ec6ce7, which builds from its own checkout: a clean build of it gave
SO6's figures again before this release. Release 1.1 meets its targets. Of
the figures that they name, only engine 2's split-legality slack lies below
release 1.0's (see Status).

The same checkout also builds a second configuration, `gulbene_ctd4`, with
four engines, which is in progress: its first full pass gives SIGNOFF PASS on
rev A against its present limits, and its outline goal, rev B's whole
sign-off and its release are still to come (see Four-engine derivative). Release 1.1's
figures below are those of the three-engine block.

## Targets and results

Figures from run SO12 (`runs/release_1_1.rst`): `make signoff THREADS=8`
from a clean checkout of commit b0833e6, beside the specification's locked
files, in one run. It signed off both revisions with `lock`, `goals`,
`record` and `frozen` judged, and passed the project's checks and the XOR.
`record` compared its figures with those of run K6r, which
`runs/signoff.csv` holds. The commits after b0833e6 add only the run's record
and documents. Run SO13, the same build from a clean checkout of 845fe40,
which differs from this commit only in run records, gave every figure
again. Synthesis, clock and legality figures are from the same build, and
the throughput from the testbench's workload.

| target | specification | measured |
|---|---|---|
| core clock, setup at SS, 0.63 V, 100 C with OCV | 850 MHz (1.176 ns) | +0.068 ns slack |
| hold at FF (and SS) | met | +0.013 ns (+0.035 ns) |
| ring clock, and scan shift at 100 MHz | 10 ns | met (shift setup +0.956 ns) |
| engines | 3 to 5 (planned 4) | 3, chosen from the trial synthesis |
| throughput per engine | 0.5 regular bins per cycle | 0.558 bins per decoding cycle (lowest engine) |
| block throughput | 1.5 to 2.5 bins per cycle | 1.5 bins per cycle |
| cells | about 50,000 placed (estimate) | 51,279 synthesized, 60,268 placed |
| SRAMs | 18 to 22 | 18 (12 x 256x32, 6 x 64x28) |
| starting utilization over the L, with spares | 53% | 52.8% |
| frozen outline | from 53%; bounding rectangle at most 36,393.5 um2 | 197.64 x 184.14 um (36,393 um2) less a 98.82 x 92.07 um notch, 27,295 um2 |
| SLVT share | at most 32% of cells | 0.30% |
| signal layers | M1 to M7 | M2 to M7 used, M8 and M9 empty |
| static IR drop per rail | 3% | 2.46% VDD, 1.87% VSS (estimate: SRAM power as stated) |
| clock skew and insertion at SS | 60 ps, 350 ps | 32 ps, 272 ps (own report) |
| split-legality slack after routing | 0.20 ns | 0.258 ns (worst engine) |
| spare cells | about 2% of cell area | 1.85% (186.5 of 10,089.0 um2), with spare flops on clock leaves and in chains |
| coverage, lines and branches | 90% | 100.0%, 99.8% |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 |
| DRC, LVS, routing | clean | clean |
| sign-off verdict, rev A | SIGNOFF PASS | SIGNOFF PASS, 29 checks (run SO12) |

## Release 1.1

Release 1.0 stitched the scan chains along a Hilbert curve before the clock
tree existed, and hold repair then spent 3,545 of its 5,032 buffers on scan
hops that crossed clock leaves. Release 1.1 stitches them again along the
tree, before hold repair (`doc/backend.rst`, Scan order), with the same chain
count, lengths, synchronizer pairs, chain-end rule and spare flops. Its
targets, set against release 1.0's run SO6:

| target | release 1.0 (SO6) | release 1.1 (SO12) |
|---|---|---|
| hold buffers on or before a scan input, at most 500 | 3,545 | 222 (`checks/hold_buffers.py`) |
| leaf crossings in the chains | 8,438 | 983 |
| placed cells, lower by at least the 3,216 hold buffers removed | 63,509 | 60,268 (3,241 fewer) |
| cell area, lower by at least their 255.4 um2 | 10,359.4 um2 | 10,089.0 um2 (270.4 less) |
| power on the workload at TT, lower | 99.400 mW (logic 11.609) | 99.386 mW (logic 11.593) |
| setup at SS, at least | +0.061 ns | +0.068 ns |
| hold at FF, at least | +0.011 ns | +0.013 ns |
| split-legality slack, each engine at least 200 ps | 296, 250, 294 ps | 297, 258, 267 ps |
| IR drop on VDD, at most | 2.46% | 2.46% |
| skew and insertion, within 60 and 350 ps | 35, 275 ps | 32, 272 ps |
| SLVT share, at most 32% | 0.32% | 0.30% |
| scan shift through nine chains | passed | passed, and failed on a broken hop |
| `make check` in CI | passed | passed in 10 minutes, beside run SO13 |

## Status

Closed:

- release 1.1: the chains are stitched along the clock tree by a scripted
  stage between the tree and hold repair, the hold buffers on scan hops fell
  from 3,545 to 222, placed cells and cell area fell by more than the hold
  buffers removed, power on the workload fell by 14 uW with double spacing
  on every clock net, setup, hold and IR drop held, and split-legality
  slack and spares stayed within their bounds; the clock skew, insertion
  and SLVT share, which run SO11 had left worse than release 1.0's, are
  better than those again after threshold-voltage swaps on the routed
  database; rev B
  was built unchanged on the new base and signed off (run SO12,
  `runs/release_1_1.rst`);
- rev A of the block: RTL, testbench, model and cases, constraints for both
  modes, the flow from synthesis to GDS, and a whole sign-off run from a clean
  checkout with SIGNOFF PASS and the project's own checks passing (scan shift
  through all nine chains, four-state reset simulation on RTL, synthesized and
  placed netlists, SLVT share, spare cells, floorplan and pin sides, clock
  skew and insertion, split-legality slack);
- the second review of the plan (`doc/design_review.rst`, R14 to R19): three
  cases were faults and are fixed (SAO and ALF syntax handed to the residual
  parser, substream inputs closed after a core reset until `RESTART`, resets
  synchronized on both edges), and three were already handled; each has a
  directed test;
- the hand-off views: `make views` writes a timing view per corner, the LEF,
  SPEF, SDC and netlist, and copies the GDS; the LEF gives the L as an
  `OVERLAP` footprint and obstructs only the L on the base layers and M1 to
  M7, so the notch and M8 and M9 stay free for the chip, and the Liberty area
  is the footprint's (`doc/integration.rst`), which `checks/abstract_view.py`
  holds to the routed outline;
- the outline, frozen at RTL freeze (commit 16a0077) and kept through the
  review's RTL changes (see `doc/plan.rst`);
- rev B: both changes as a metal-only change of rev A's routed database, proved
  equivalent to the patched RTL, signed off with the same limits, and with an
  empty XOR below M1 (see below and `doc/revb.rst`).

Open:

- the throughput of some engines lies below 0.5 bins per decoding cycle on
  cases other than the workload (0.30 on engine 1 of `wide8192`, 0.48 on
  engine 1 of `picture_seam`), where CTUs of fewer than 50 bins wait for the
  next CTU's above entries, about 100 cycles after the CTU began; the figure
  is taken from the workload only. An 8K60 stream leaves each of the three
  engines 20,833 cycles a CTU on average, so these waits do not limit
  real-time decoding (`doc/verification.rst`, Throughput);
- engine 2's split-legality slack is 267 ps against release 1.0's 294 (200
  required; the worst engine's, 258 ps, is above release 1.0's 250). The
  setup repair before routing, which one long scan hop now sets off, sizes
  the whole block for area and weakens three cells of engine 2's worst
  legality path. Repairing only failing paths there, or holding the
  legality's cells during that repair, brought it back to 292 and 291 ps,
  but each left the block over the cell target, and SLVT cells on the path
  gained nothing, so it stays (`runs/release_1_1.rst`, Closing the figures below release 1.0);
- the scan wire from flop to flop doubled, from 21.9 to 44.4 mm, because
  each clock leaf's flops stay together in a chain and the leaves overlap;
  the order within each leaf is within 9% of the leaves' spanning trees;
- the eight SLVT clock cells that bring the skew back cost 7 uW of clock
  power, which the return of 463 SLVT cells to LVT pays back;
- the margins are thin in two places: 13 ps of hold at FF and 0.5 points
  of IR margin on VDD;
- two mutants survive: the status handshake's reset value, which no port
  shows, and the reset of the wavefront registers, which has no effect within
  the specified reset length;
- the context initialization values and the syntax follow H.266 as typed into
  `doc/syntax.rst`; no copy of the standard and no conformance stream was
  available to check them, and `doc/syntax.rst` lists where the engine departs
  from the standard (CCLM in the chroma tree, and in rev A narrow chroma
  blocks in 4:2:2).

Open in the four-engine derivative (`runs/ctd4_first_pass.rst`):

- it is not released: its locked limits have no outline goal yet, and rev
  B's whole sign-off and the hand-off views' release follow;
- the bench's twelve four-engine runs took 33.8 s together in a whole
  sign-off run alone on the machine, within the bench's 40 s, but 47 to 53 s
  beside other simulations (in CI, beside the base's mutants); the
  four-engine model costs 1.4 times the simulation time per cycle, and the
  four-engine copies of the cases add little to it;
- the placer strings 1,566 of engine 0's cells down the elbow's left band,
  and two gated clock nets there go round by 7.6 and 8.4 um more than the
  base's bound, so the derivative's clock nets stage takes 20 um over the
  pins' spanning tree where the base takes 10;
- hold at FF is 6 ps, on a residual-link input of engine 3;
- the outline's bounding rectangle, 44,784.6 um2, is to join the locked
  limits as the `die_area_um2` goal.

The pending list, `signoff/pending`, is empty: it holds no row for either
level or revision, and none of the project's own.

## Four-engine derivative (in progress)

`gulbene_ctd4` is the same RTL with four engines, set by the define
`CTD_ENGINES` in its design file `designs/gulbene_ctd4.json`, for 2.0 bins per
cycle with 20 SRAMs. It has its own sign-off configuration, settings
(`flow/levels/gulbene_ctd4.tcl`), build folder (`build/gulbene_ctd4`) and make
targets (`make ctd4-TARGET`), and its hand-off views name the cell
`gulbene_ctd4`. The base builds as before: its synthesized netlist, final DEF
and rev B DEF are byte for byte release 1.1's. Figures from runs Q1 to QSO3
(`runs/ctd4_trial_synthesis.rst`, `runs/ctd4_first_pass.rst`): the layout of
Q6, built from the flow of commit f3c929a, signed off at commit f11c66f
(QSO3), whose flow files are the same:

| item | target | gulbene_ctd4 |
|---|---|---|
| outline | L at 53% over the core, with spares | 239.004 x 187.38 um (44,784.6 um2) less a 119.502 x 93.69 um notch; 53.0% |
| cells | about 80,000 placed (estimate) | 69,771 synthesized, 80,644 placed |
| setup at SS, hold at FF | met | +0.063 ns, +0.006 ns (sign-off) |
| routing overflow, DRC | none | 64 tracks on 60 gcell edges after global routing; detailed routing and DRC clean |
| static IR drop per rail | 3% | 1.72% VDD, 1.69% VSS (estimate) |
| power on the workload at TT | | 109.7 mW (estimate) |
| throughput, lowest engine of the workload | 0.5 bins per cycle | 0.5576 |
| clock skew and insertion at SS | 60 ps, 350 ps | 31.0 ps, 318.4 ps (own report) |
| split-legality slack after routing | 0.20 ns | 0.256 ns (worst of four engines) |
| SLVT share, spares | at most 32%; about 2% | 0.24%; 1.85% |
| rev B on the routed database | frozen, equivalent, XOR empty | `frozen` 7 of 7, `equiv` and `rtl` pass, XOR empty; whole rev B sign-off not run |
| sign-off verdict, rev A | SIGNOFF PASS | SIGNOFF PASS, 29 checks (run QSO3); the first run, QSO1, failed `record` alone, since the level had no recorded figures |
| `make check` in CI, both levels side by side | about 20 minutes | passed in 11 minutes (run CI1, clean clone of db6b65a) |

## Rev B

Rev B extends split legality's narrow-chroma rules to 4:2:2 and turns the
reserved `STATUS[2]` into a sticky flag for coding trees deeper than
MaxMttDepth (`doc/revb.rst`). Its source changes are the patch
`eco/revb.patch`, which `make revb-source` applies to a copy in `build/revb`;
its layout is the script `eco/revb.tcl` on rev A's routed database, which
rewires 52 spare cells and reroutes their nets, with no cell added, moved or
resized. `make signoff` signs off both revisions and runs the XOR.

| item | target | rev B |
|---|---|---|
| setup at SS, hold at FF | met | +0.068 ns, +0.013 ns |
| equivalence with the patched RTL | proved | PASS (`equiv` and `rtl`) |
| cells added, moved, resized | none | none (`frozen`, 7 of 7) |
| XOR of every layer below M1 against rev A | empty | empty (`eco/xor.py`) |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 |
| sign-off verdict, rev B | SIGNOFF PASS | SIGNOFF PASS, 30 checks (run SO12) |

## Building and testing

The test command, which CI runs, is

    make check

It runs both levels side by side. For each it runs the sign-off command's
lock, design and bench checks, the four-state reset simulation, synthesis,
placement through detailed placement, equivalence of the synthesized and
placed netlists with the RTL, the early sign-off on the placed design, and
the floorplan and scan check; on the base it also runs the mutant and
coverage checks, which the derivative shares, since its modules are the
same. Each level ends with a line `check: LEVEL N passed, N failed`, and the
run with one line for both.

`make signoff` rebuilds every stage of both levels from the committed files
to the GDS and runs the whole sign-off and the project's own checks, writes
the hand-off views (`make views`), and then builds and signs off rev B and
runs its XOR (`make signoff-revb`), first for the base and then for the
derivative. `make ctd4-TARGET` makes any target for the derivative alone. `make layout` stops at rev A's GDS, and `make
revb-layout` at rev B's. Stages rerun when the content of their inputs
changes.

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS counts as
signed off), the synthesis, place-and-route, simulation and equivalence tools
listed with their versions in [tools/README.rst](tools/README.rst), and the open
tools OpenROAD, Verilator, Yosys and KLayout with the ASAP7 platform of
OpenROAD-flow-scripts. `.ci/run` installs the packages that it needs.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench and the macro and clock-gate models |
| `model/`, `tests/cases/` | the reference model and the cases that it generates |
| `constraints/` | the SDC of each mode |
| `designs/` | the four-engine derivative's design file |
| `flow/` | one script per stage, from floorplan to GDS and ECO, and each derivative's settings in `flow/levels/` |
| `checks/` | the project's own checks (scan shift, four-state reset, SLVT share, spares, hold buffers on scan hops, hand-off abstract) |
| `eco/` | rev B: the source patch, the metal-change script, its make rules and the XOR check |
| `signoff/` | the sign-off configurations of rev A and rev B of both levels, the specification's limits and the pending list |
| `tools/` | everything that names the project's four tools |
| `doc/` | the plan, interface, syntax, engine, shared units, floorplan, back end, verification, checks, model, design review, rev B and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
