#!/usr/bin/env python3
import argparse
import re
import sys

GOAL = 0.5
KINDS = ("regular", "bypass", "terminate")
ENGINE_LINE = re.compile(r"case (\S+): engine (\d+) decoded (\d+) bins in (\d+) decoding cycles "
                         r"\(\d+\.\d+ bins per cycle\)$")

# Exit codes: the specification's rate met, missed, or not measured
MET, MISSED, FAULT = 0, 1, 2


class InputError(Exception):
    pass


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError("cannot read the %s %s (%s)" % (what, path, error.strerror))


# BENCH LOG
# The workload run prints one line per engine that had a row. A line that
# begins like one and does not parse is an error, not a line to skip.
def bench_engines(lines, engines):
    found = {}
    case = None
    passed = False
    for number, line in enumerate(lines, 1):
        if line.strip() == "BENCH PASS":
            passed = True
        if not re.match(r"case \S+: engine ", line):
            continue
        match = ENGINE_LINE.match(line.strip())
        if not match:
            raise InputError("bench log line %d does not parse: %s" % (number, line.strip()))
        name, engine, bins, cycles = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        if case is not None and name != case:
            raise InputError("bench log line %d is of case %s, the lines before of %s" % (number, name, case))
        case = name
        if engine >= engines:
            raise InputError("bench log line %d names engine %d of a level with %d engines" % (number, engine, engines))
        if engine in found:
            raise InputError("bench log line %d repeats engine %d" % (number, engine))
        if cycles == 0:
            raise InputError("bench log line %d has no decoding cycles" % number)
        found[engine] = {"bins": bins, "cycles": cycles}
    missing = [str(engine) for engine in range(engines) if engine not in found]
    if missing:
        raise InputError("bench log has no line for engine %s" % ", ".join(missing))
    if not passed:
        raise InputError("bench log has no BENCH PASS line")
    return case, found


# MODEL BIN LOG
# Rows come in decoding order and row r goes to engine r mod ENGINES. Each bin
# line starts with the bin's number in its row, so a lost line shows too.
def model_engines(lines, case, engines):
    counts = [dict.fromkeys(KINDS, 0) for _ in range(engines)]
    current = None
    seen_case = False
    row = -1
    row_bins = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "case" and len(fields) == 2:
            current = fields[1]
            seen_case = seen_case or current == case
            continue
        if current != case:
            continue
        if fields[0] == "row_seq":
            row += 1
            row_bins = 0
        elif fields[0] in ("residual", "filter") and fields[1:2] == ["request"]:
            pass
        elif len(fields) == 9 and fields[0].isdigit() and fields[1] in KINDS and fields[7] == "->" and row >= 0:
            if int(fields[0]) != row_bins:
                raise InputError("bin log line %d is bin %s of row %d, where bin %d was due"
                                 % (number, fields[0], row, row_bins))
            counts[row % engines][fields[1]] += 1
            row_bins += 1
        else:
            raise InputError("bin log line %d does not parse: %s" % (number, line.strip()))
    if not seen_case:
        raise InputError("bin log has no case %s" % case)
    if row < 0:
        raise InputError("bin log has no row of case %s" % case)
    return counts


# FIGURES
def judge(bench_lines, bin_lines, engines):
    case, measured = bench_engines(bench_lines, engines)
    counts = model_engines(bin_lines, case, engines)
    table = []
    for engine in range(engines):
        bins = sum(counts[engine].values())
        if bins != measured[engine]["bins"]:
            raise InputError("engine %d decoded %d bins in the bench and %d in the model"
                             % (engine, measured[engine]["bins"], bins))
        regular = counts[engine]["regular"]
        cycles = measured[engine]["cycles"]
        if regular == 0:
            raise InputError("engine %d has no regular bin" % engine)
        table.append({"engine": engine, "bins": bins, "regular": regular, "bypass": counts[engine]["bypass"],
                      "terminate": counts[engine]["terminate"], "cycles": cycles,
                      "rate": regular / cycles, "per_regular": (cycles - (bins - regular)) / regular})
    return case, table


def report(level, case, table):
    print("regular_bins %s, case %s, %d engines" % (level, case, len(table)))
    print("engine  bins    regular  bypass  terminate  decoding cycles  regular per cycle  cycles per regular bin")
    for row in table:
        print("%-6d  %-6d  %-7d  %-6d  %-9d  %-15d  %-17.4f  %.4f" % (
            row["engine"], row["bins"], row["regular"], row["bypass"], row["terminate"], row["cycles"],
            row["rate"], row["per_regular"]))
    lowest = min(table, key=lambda row: row["rate"])
    print("regular_bins lowest engine %d: %.4f regular bins per decoding cycle (at least %.1f)"
          % (lowest["engine"], lowest["rate"], GOAL))
    return lowest


# SELF-TEST
# Each damaged copy of the inputs must be refused.
def bad_copies(bench_lines, bin_lines):
    engine_lines = [index for index, line in enumerate(bench_lines) if ENGINE_LINE.match(line.strip())]
    last = engine_lines[-1]
    bin_rows = [index for index, line in enumerate(bin_lines) if line.startswith("row_seq")]
    one_bin_more = re.sub(r"decoded (\d+) bins", lambda match: "decoded %d bins" % (int(match.group(1)) + 1),
                          bench_lines[last])
    return [
        ("bench log cut before its last engine line", bench_lines[:last], bin_lines),
        ("bench log with one bin more on one engine",
         bench_lines[:last] + [one_bin_more] + bench_lines[last + 1:], bin_lines),
        ("bench log line cut short", bench_lines[:last] + [bench_lines[last][:40]] + bench_lines[last + 1:],
         bin_lines),
        ("bin log cut in its last row", bench_lines, bin_lines[:bin_rows[-1] + 10]),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--engines", type=int, required=True)
    parser.add_argument("--log", required=True, help="the bench's log of the workload run")
    parser.add_argument("--bins", required=True, help="the model's bin log of the workload case")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        bench_lines = read_lines(args.log, "bench log")
        bin_lines = read_lines(args.bins, "bin log")
        case, table = judge(bench_lines, bin_lines, args.engines)
        lowest = report(args.level, case, table)
        if args.self_test:
            for name, bench, bins in bad_copies(bench_lines, bin_lines):
                try:
                    judge(bench, bins, args.engines)
                    caught = False
                except InputError:
                    caught = True
                print("self-test %s: %s" % (name, "caught" if caught else "MISSED"))
                if not caught:
                    raise InputError("the self-test missed a %s" % name)
    except InputError as error:
        print("regular_bins: FAIL (%s)" % error)
        return FAULT
    except Exception as error:
        print("regular_bins: FAIL (%s: %s)" % (type(error).__name__, error))
        return FAULT
    if lowest["rate"] < GOAL:
        print("regular_bins: MISSED, %.4f regular bins per decoding cycle on engine %d is under %.1f"
              % (lowest["rate"], lowest["engine"], GOAL))
        return MISSED
    print("regular_bins: PASS")
    return MET


if __name__ == "__main__":
    sys.exit(main())
