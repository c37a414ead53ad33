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

| target | specification | `gulbene_ctd` | `gulbene_ctd4` |
|---|---|---|---|
| setup at SS with OCV, 1.176 ns | met | +0.068 ns | +0.064 ns |
| hold at FF | met | +0.013 ns | +0.013 ns |
| engines, bins of every kind per cycle of the block | 3 to 5 | 3, 1.5 | 4, 2.0 |
| lowest engine on the workload, bins of every kind per decoding cycle | goal 0.5 | 0.5582 | 0.5576 |
| lowest engine on the workload, regular bins per decoding cycle | 0.5 | 0.4279 (engine 1), missed | 0.4266 (engine 2), missed |
| cells, synthesized and placed | about 50,000 | 51,279, 60,268 | 69,771, 81,052 |
| SRAMs | 18 to 22 | 18 | 20 |
| utilization over the L, with spares | 53% | 52.8% | 53.0% |
| die (bounding rectangle), goal | frozen outline | 197.64 x 184.14 um, 36,393 um2 | 239.004 x 187.38 um, 44,784.6 um2 |
| static IR drop, VDD and VSS | 3% | 2.46%, 1.87% | 1.72%, 1.69% |
| clock skew and insertion at SS | 60 ps, 350 ps | 32.4, 272.1 ps | 30.8, 325.9 ps |
| split-legality slack, worst engine | 0.20 ns | 0.258 ns | 0.255 ns |
| SLVT share, spares | 32%, about 2% | 0.30%, 1.85% | 0.25%, 1.84% |
| coverage, mutants caught | 90%; 26 of 30 | 100%, 28 of 30 | 100%, 28 of 30 |
| DRC, LVS, routing | clean | clean | clean, 8 tracks of overflow |
| sign-off, rev A | SIGNOFF PASS | 29 checks (SO12) | 28 checks (QSO5, with `--record`) |
| sign-off, rev B | SIGNOFF PASS | 30 checks (SO12) | 29 checks (QBSO2, with `--record`) |

IR drop and power rest on the SRAMs' stated power and are estimates. Skew,
insertion and legality slack come from the project's own reports.

## Releases

| release | commit | run | content |
|---|---|---|---|
| 1.0 | 3ec6ce7 | SO6 | three engines, rev A and rev B |
| 1.1 | 6d83cb9 | SO12, SO13 | scan chains stitched along the clock tree |
| 1.2 | in progress | -- | the four-engine derivative in both revisions |

The base's figures are release 1.1's (run SO12, commit b0833e6). Since then
its synthesized netlist, final DEF and rev B DEF have stayed byte for byte
release 1.1's. The derivative's figures come from run QSO5, a whole sign-off
of its final layout (run Q10, the flow of commit 1bb020f), QBSO2 on its
rev B, and the project's checks on the same builds (`runs/release_1_2.rst`).

## Status

Closed:

- both levels' rev A, with the project's checks: scan shift through nine
  chains, four-state reset on RTL, synthesized and routed netlists, SLVT
  share, spares, hold buffers on scan, floorplan and pin sides, skew and
  insertion, split-legality slack;
- the derivative's left band, freed of engine 0's neighbor store (996 cells
  stay, most of them the line buffer's bank logic), with the base's clock
  detour bound of 10 um, and its port hold at FF of 13.2 ps;
- rev B of both levels: the derivative's signed off on its final layout,
  with the XOR below M1 empty and its project checks passed;
- hand-off views written for both levels, with the derivative's cell named
  `gulbene_ctd4` (`doc/integration.rst`).

Open:

- release 1.2: the release run, one `make signoff` of both levels in both
  revisions from a clean checkout; its derivative half (run QR1, 76 minutes)
  passed both revisions with `record` compared;
- the specification's regular-bin rate, which every engine of both levels
  misses on the workload. A regular bin takes the bin loop's two cycles, and
  each bypass and terminate bin, about a quarter of the bins, takes a cycle
  without one. The design keeps its loop, and the miss is listed as pending;
- the bench's four-engine runs take 52 s in a whole sign-off run, over the
  40 s at which sign-off warns that gatesim and mutants slow down (under 40 s
  with the machine otherwise idle);
- bins of every kind per decoding cycle below 0.5 on sparse CTUs outside the
  workload (0.30 on `wide8192`, 0.48 on `picture_seam`,
  `doc/verification.rst`);
- thin margins: hold of 13.0 and 12.8 ps at FF, and 0.5 points of VDD IR
  margin on the base;
- two surviving mutants on each level (a status handshake's reset value and
  the wavefront registers' reset);
- syntax and context initialization typed from H.266 and not checked against
  a copy of the standard or a conformance stream.

The pending list `signoff/pending` holds the regular-bin rate's two rows,
`regular_bins` and `ctd4_regular_bins`.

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
