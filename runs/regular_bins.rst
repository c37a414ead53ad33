Regular-bin rate on the workload
================================

The specification asks each engine for one regular bin every two cycles. Until
now the only figure for it was sign-off's goal ``bench_engine_bins_per_cycle``,
which divides ``PERF_BINS`` by ``PERF_CYCLES`` and so counts bypass and
terminate bins as bins. Those take one cycle where a regular bin takes two, so
the goal stood at 0.5582 on the base and 0.5576 on the derivative while the
regular bins ran slower. The plan said that the lowest engine kept one regular
bin every two cycles on average, and the README gave the goal's figure as the
engines' rate.

Runs W1 and QW1 measured the rate itself. Each is the bench check of one level
at 2221198 (``signoff run signoff/LEVEL.toml --only bench -j 4 --out DIR``,
pinned to four cores), followed by ``make regular-bins`` on its ``workload``
log. The check counts each engine's bins by kind from the model's bin log of
the same case and requires them to equal the bench's bins, which they did on
all seven engines. From W1::

   regular_bins gulbene_ctd, case workload, 3 engines
   engine  bins    regular  bypass  terminate  decoding cycles  regular per cycle  cycles per regular bin
   0       26298   20001    6270    27         46352            0.4315             2.0026
   1       22389   17163    5200    26         40111            0.4279             2.0326
   2       18393   13970    4405    18         32505            0.4298             2.0102
   regular_bins lowest engine 1: 0.4279 regular bins per decoding cycle (at least 0.5)
   regular_bins: MISSED, 0.4279 regular bins per decoding cycle on engine 1 is under 0.5
   regular-bins: the miss is listed in signoff/pending as regular_bins

and from QW1::

   regular_bins gulbene_ctd4, case workload, 4 engines
   2       17306   13105    4183    18         30717            0.4266             2.0233
   regular_bins: MISSED, 0.4266 regular bins per decoding cycle on engine 2 is under 0.5

=========================================  ==================  ==================
lowest engine on the workload              ``gulbene_ctd``     ``gulbene_ctd4``
=========================================  ==================  ==================
bins of every kind per decoding cycle      0.5582 (engine 1)   0.5576 (engine 3)
(the goal's figure, as reported before)
regular bins per decoding cycle            0.4279 (engine 1)   0.4266 (engine 2)
cycles per regular bin, other bins at one  2.0326              2.0233
bypass and terminate share of its bins     23.3%               24.3%
=========================================  ==================  ==================

The derivative's lowest engine by regular bins is engine 2, not engine 3.

Engine 1 of the base spends its 40,111 decoding cycles on 17,163 regular bins
at two cycles (34,326), on 5,226 bypass and terminate bins at one, and 559 on
the other counted work: coding-unit boundaries, implicit splits, the snapshot
copy and waits on ``ctu_ready``. Without those 559 cycles the rate would still
be 0.434, so the rate is set by the bin loop's two cycles and the mix of bins.
The design is not changed for it. The miss is listed in ``signoff/pending``
as ``regular_bins`` and ``ctd4_regular_bins``, ``make signoff`` reports the
check as pending for each level, and the plan, the verification note and the
README now name the goal's figure bins of every kind per decoding cycle.

The check was seen to fail, with exit code 2, on a copy of W1's log cut after
engine 1's line (``regular_bins: FAIL (bench log has no line for engine 2)``),
on a log that does not exist, on W1's log read with four engines, and on the
bin log cut to its first 1,000 lines (``engine 0 decoded 26298 bins in the
bench and 894 in the model``). Its own four damaged copies were caught on
every run. The level's script loop was tried on its own, without the sign-off
run before it: a listed miss gave ``signoff: gulbene_ctd scripts pending:
regular-bins`` and exit 0, and an unlisted miss, a cut log, and a listed row
with the rate met (a copy of the log with 20,000 cycles on every engine) each
failed the level.

Not run: ``make signoff`` itself, which needs both levels' layouts, so the
line that it prints at its end was not seen. The check did read the default
log path, ``build/signoff/LEVEL/bench/run.test=workload.log``, after a bench
check run without ``--out``, which writes the same folder as a whole
sign-off run.
