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

## Targets and results

Figures from run SO3 (`runs/release_signoff.rst`): `make signoff` from a clean
checkout of commit ba9e204, the same layout as commit 3d50b14's. Synthesis
figures are from the same run, and the throughput from the testbench's workload.

| target | specification | measured |
|---|---|---|
| core clock, setup at SS, 0.63 V, 100 C with OCV | 850 MHz (1.176 ns) | +0.052 ns slack |
| hold at FF (and SS) | met | +0.006 ns (+0.026 ns) |
| ring clock, and scan shift at 100 MHz | 10 ns | met (shift setup +0.925 ns) |
| engines | 3 to 5 (planned 4) | 3, chosen from the trial synthesis |
| throughput per engine | 0.5 regular bins per cycle | 0.557 bins per decoding cycle (lowest engine) |
| block throughput | 1.5 to 2.5 bins per cycle | 1.5 bins per cycle |
| cells | about 50,000 placed (estimate) | 51,807 synthesized, 63,683 placed |
| SRAMs | 18 to 22 | 18 (12 x 256x32, 6 x 64x28) |
| starting utilization over the L, with spares | 53% | 53.0% |
| frozen outline | from 53% | 197.64 x 184.14 um less a 98.82 x 92.07 um notch, 27,295 um2 |
| SLVT share | at most 32% of cells | 3.0% |
| signal layers | M1 to M7 | M2 to M7 used, M8 and M9 empty |
| static IR drop per rail | 3% | 2.47% VDD, 1.87% VSS (estimate: SRAM power as stated) |
| clock skew and insertion at SS | 60 ps, 350 ps | 50 ps, 280 ps (own report) |
| split-legality slack after routing | 0.20 ns | 0.278 ns (worst engine) |
| spare cells | about 2% of cell area | 2.0%, with spare flops on clock leaves and in chains |
| coverage, lines and branches | 90% | 100.0%, 99.8% |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 |
| DRC, LVS, routing | clean | clean |
| sign-off verdict, rev A | SIGNOFF PASS | SIGNOFF PASS |

## Status

Closed:

- rev A of the block: RTL, testbench, model and cases, constraints for both
  modes, the flow from synthesis to GDS, and a whole sign-off run from a clean
  checkout with SIGNOFF PASS and the project's own checks passing (scan shift
  through all nine chains, four-state reset simulation on RTL, synthesized and
  placed netlists, SLVT share, spare cells, floorplan and pin sides, clock
  skew and insertion, split-legality slack);
- RTL freeze at commit 16a0077, with the outline above (see `doc/plan.rst`).

Open:

- rev B (the 4:2:2 split-legality rules and the sticky multi-type-depth flag as
  a metal-only ECO on rev A's routed database, its equivalence proof, its own
  sign-off configuration and the XOR of the base layers): not started, so the
  hand-off of both revisions is not complete;
- the hand-off views (LEF, Liberty, SPEF, SDC) are not yet built by the
  Makefile;
- the throughput of some rows lies below 0.5 bins per decoding cycle on cases
  other than the workload (0.30 on one row of `wide8192`, 0.37 on `uneven`),
  where small CTUs wait for the next CTU's above entries; the figure is taken
  from the workload only (`doc/verification.rst`);
- the margins are thin in two places: 6 ps of hold at FF on the residual
  response input and 0.5 points of IR margin on VDD;
- the context initialization values and the syntax follow H.266 as typed into
  `doc/syntax.rst`; no copy of the standard and no conformance stream was
  available to check them, and `doc/syntax.rst` lists where the engine departs
  from the standard (CCLM in the chroma tree, narrow chroma blocks in 4:2:2).

The pending list, `signoff/pending`, is empty.

## Building and testing

The test command, which CI runs, is

    make check

It runs the sign-off command's lock, design, bench, mutant and coverage checks,
the four-state reset simulation, synthesis, placement through detailed
placement, equivalence of the synthesized and placed netlists with the RTL, the
early sign-off on the placed design, and the floorplan and scan check. It ends
with a line `check: N passed, N failed`.

`make signoff` rebuilds every stage from the committed files to the GDS and
runs the whole sign-off and the project's own checks. `make layout` stops at the
GDS. Stages rerun when the content of their inputs changes.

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
| `flow/` | one script per stage, from floorplan to GDS and ECO |
| `checks/` | the project's own checks (scan shift, four-state reset, SLVT share, spares) |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `tools/` | everything that names the project's four tools |
| `doc/` | the plan, interface, syntax, engine, shared units, floorplan, back end, verification, checks, model, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
