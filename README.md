# Gulbene-CTD

Gulbene-CTD is the coding-tree syntax decoder of an 8K60 VVC television
decoder. Its engines each decode one CTU row of an intra picture under
wavefront parallel processing, share a line buffer of twelve 256x32 SRAM banks
through a crossbar, hand each transform tree to the residual parser and send
one 128-bit descriptor per coding unit. The block is one flat level in ASAP7 at
850 MHz (SS, 0.63 V, 100 C), in an L-shaped outline, with spare cells for a
metal-only rev B. One RTL builds two configurations, set by the define
`CTD_ENGINES`: `gulbene_ctd` with three engines and `gulbene_ctd4` with four.

![Routed layout of gulbene_ctd4](doc/gulbene_ctd4_layout.png)

## Targets and results

Every figure below comes from run SO20, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` on a clean checkout of commit f42a8cd with an empty
build folder, which laid out both levels from the RTL, signed off both
revisions of each and passed end to end (`runs/chroma422_corner.rst`, The
release runs). Its four final DEFs and recorded figures are byte for byte
those of the earlier release runs SO18 and SO19.

| target | specification | `gulbene_ctd` | `gulbene_ctd4` |
|---|---|---|---|
| setup at SS with OCV, 1.176 ns | met | +0.073 ns | +0.068 ns |
| hold at FF | met | +0.011 ns | +0.013 ns |
| engines, bins of every kind per cycle of the block | 3 to 5 | 3, 1.5 | 4, 2.0 |
| lowest engine on the workload, bins of every kind per decoding cycle | goal 0.5 | 0.5582 | 0.5576 |
| lowest engine on the workload, regular bins per decoding cycle | 0.5 | 0.4279 (engine 1), missed | 0.4266 (engine 2), missed |
| cells, synthesized and placed | about 50,000 | 51,235, 60,028 | 69,919, 81,465 |
| SRAMs | 18 to 22 | 18 | 20 |
| utilization over the L, with spares | 53% | 52.9% | 53.1% |
| die (bounding rectangle), goal | frozen outline | 197.64 x 184.14 um, 36,393 um2 | 239.004 x 187.38 um, 44,784.6 um2 |
| static IR drop, VDD and VSS | 3% | 2.47%, 1.87% | 1.72%, 1.69% |
| clock skew and insertion at SS | 60 ps, 350 ps | 26.3, 281.1 ps | 26.5, 333.3 ps |
| split-legality slack, worst engine | 0.20 ns | 0.279 ns (rev B 0.262 ns) | 0.261 ns (rev B 0.261 ns) |
| SLVT share, spares | 32%, about 2% | 0.09%, 1.85% | 0.11%, 1.86% |
| coverage (lines), mutants caught | 90%; 26 of 30 | 100%, 28 of 30 | 100%, 28 of 30 |
| DRC, LVS, routing | clean | clean | clean |
| sign-off, rev A | SIGNOFF PASS | 28 checks | 28 checks |
| sign-off, rev B | SIGNOFF PASS | 29 checks | 29 checks |
| rev B: XOR below M1 against rev A | empty | empty | empty |

IR drop and power rest on the SRAMs' stated power and are estimates. Skew,
insertion and legality slack come from the project's own reports in the same
run, and so do utilization, SLVT share and spares.

## Releases

| release | commit | run | content |
|---|---|---|---|
| 1.0 | 3ec6ce7 | SO6 | three engines, rev A and rev B |
| 1.1 | 6d83cb9 | SO12, SO13 | scan chains stitched along the clock tree |
| 1.2 | f42a8cd | SO20 | the four-engine derivative; the restart cancel and the 4:2:2 chroma corner on both levels; both revisions of both levels laid out and signed off again |

Release 1.2's build inputs are e5624cb's with one comment changed in the clock
tree script; SO18 (c5538af) and SO19 (e5624cb) made the same layouts. The
commits after f42a8cd add only run records and documents; none changes a file
that a build reads.

## Status

Closed:

- both levels' rev A and rev B, signed off by one `make signoff` from a
  clean checkout (SO20), with the project's checks: scan shift through nine chains, four-state reset on RTL,
  synthesized and routed netlists, SLVT share, spares, hold buffers on scan,
  floorplan and pin sides, skew and insertion, split-legality slack; rev B's
  XOR below M1 against rev A empty and its checks passed on both levels;
- a core reset that finds the substream inputs open cancels a waiting
  `RESTART` (bench run `restart_reset`, `runs/restart_cancel.rst`);
- a 4:2:2 chroma node of MinQtSizeC that crosses both picture edges decodes
  split_qt_flag (case `chroma422_corner` in the `limits` run,
  `runs/chroma422_corner.rst`);
- hand-off views written for both levels and revisions, with the
  derivative's cell named `gulbene_ctd4` (`doc/integration.rst`).

Open:

- the specification's regular-bin rate, which every engine of both levels
  misses on the workload. A regular bin takes the bin loop's two cycles, and
  each bypass and terminate bin, about a quarter of the bins, takes a cycle
  without one. The design keeps its loop, and the miss is listed as pending;
- the bench's four-engine runs took 40 s in SO20 (41 s in SO18), at the
  40 s over which sign-off notes that gatesim and mutants slow down;
- bins of every kind per decoding cycle below 0.5 on sparse CTUs outside the
  workload (0.30 on `wide8192`, 0.48 on `picture_seam`,
  `doc/verification.rst`);
- thin margins: hold at FF of 10.9 ps on the base and 12.7 ps on the
  derivative, and 0.5 points of VDD IR margin on the base;
- surviving mutants: the status handshake's request reset value in every
  run, and the wavefront registers' reset (`u_wpp_control`) in both levels'
  rev A runs (their rev B runs set that mutant aside by rule);
- syntax and context initialization typed from H.266 and not checked against
  a copy of the standard or a conformance stream.

The pending list `signoff/pending` holds the regular-bin rate's two rows,
`regular_bins` and `ctd4_regular_bins`. Every ECO and metal-change script in
the tree runs in the present flow: the flow's ECO stage still adds hold
buffers on both levels, and rev B's script and patch make rev B, so none is
kept aside.

## Building and checking

The test command, which CI runs, is

    make check

It runs both levels side by side: the sign-off command's lock, design and
bench checks (mutants and coverage on the base), the four-state reset
simulation, synthesis, placement, equivalence of both netlists with the RTL,
the early sign-off and the floorplan check.

`make signoff` rebuilds both levels from the committed files to GDS, signs
off rev A, runs the project's checks, writes the hand-off views, then builds
and signs off rev B, runs its XOR and checks, and writes its views, first for
the base and then for the derivative. `make ctd4-TARGET` makes any target for
the derivative alone.

After each level's sign-off run, `make signoff` also runs the regular-bin
check (`make regular-bins`, Project checks, Regular-bin rate) on that run's
bench log. The check exits non-zero while the rate is missed. Because the
miss is listed in `signoff/pending`, the level reports the check as pending
and goes on, and `make signoff` ends with each level's pending scripts. Any
other failure of the check fails the level.

Required tools: the sign-off command `signoff`, whose SIGNOFF PASS alone
counts as signed off; the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst); OpenROAD, Verilator, Yosys and KLayout
with the ASAP7 platform of OpenROAD-flow-scripts. `.ci/run` installs the
packages that it needs.

## Where things are

| folder | contents |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/cases/` | RTL, testbench, reference model and its cases |
| `constraints/`, `designs/` | SDC of each mode, the derivative's design file |
| `flow/`, `checks/`, `eco/` | layout scripts and settings, project checks, rev B |
| `signoff/` | sign-off configurations, limits and the pending list |
| `tools/` | everything that names the project's four tools |
| `doc/`, `runs/` | design notes, and the run table with its records |
