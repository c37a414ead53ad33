#!/usr/bin/env python3
import argparse
import os
import sys

from layout_files import LayoutError, base_and_flavor, read_chains, read_netlist_cells

CORE_CHAINS = 8
CHAINS = CORE_CHAINS + 1


def chain_faults(chains):
    faults = []
    if len(chains) != CHAINS:
        faults.append("the chain file lists %d chains, not %d" % (len(chains), CHAINS))
    for position, chain in enumerate(chains):
        clock = "clk" if position < CORE_CHAINS else "ring_clk"
        wanted = (position, clock, "scan_in[%d]" % position, "scan_out[%d]" % position)
        found = (chain["index"], chain["clock"], chain["scan_in"], chain["scan_out"])
        if found != wanted:
            faults.append("chain %d is listed as %s, expected %s" % (position, " ".join(map(str, found)), " ".join(map(str, wanted))))
        if not chain["flops"]:
            faults.append("chain %d is empty" % position)
    return faults


# PROBE
# ASAP7's scan flops have QN only, so the probe reads QN of every chain flop
# by its hierarchical name in the netlist.
def write_probe(chains, cells, path):
    faults = []
    lines = []
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"]):
            cell = cells.get(flop)
            if cell is None:
                faults.append("chain %d flop %s is not in the netlist" % (index, flop))
                continue
            if not base_and_flavor(cell["master"])[0].startswith("SDF"):
                faults.append("chain %d flop %s is a %s, not a scan flop" % (index, flop, cell["master"]))
                continue
            name = cell["escaped"] + (" " if cell["escaped"].startswith("\\") else "")
            lines.append("    state[%d][%d] = scan_shift_tb.dut.%s.QN;" % (index, position, name))
    if faults:
        return faults
    longest = max(len(chain["flops"]) for chain in chains)
    with open(path, "w") as stream:
        stream.write("// Chain flops of the stitched netlist, in chain order.\n")
        stream.write("package scan_chain_sizes;\n\n")
        stream.write("  localparam int MAX_LENGTH = %d;\n\n" % longest)
        stream.write("endpackage\n\n")
        stream.write("module scan_chain_probe;\n\n")
        stream.write("  logic [scan_chain_sizes::MAX_LENGTH-1:0] state [%d];\n\n" % len(chains))
        stream.write("  task automatic sample();\n")
        stream.write("\n".join(lines) + "\n")
        stream.write("  endtask\n\nendmodule\n")
    return []


# LOG
def read_log(path):
    if not os.path.exists(path):
        raise LayoutError("no simulation log at %s" % path)
    record = {"in": {}, "out": {}, "state": {}, "edges": None}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 5 and words[0] == "scan" and words[1] in ("in", "out", "state"):
                chain, when, bits = int(words[2]), int(words[3]), words[4][::-1]
                if words[1] == "state":
                    record["state"].setdefault(chain, []).append((when, bits))
                else:
                    if len(bits) != when:
                        raise LayoutError("the %s stream of chain %d holds %d bits, not %d" % (words[1], chain, len(bits), when))
                    record[words[1]][chain] = bits
            elif line.startswith("scan shift done after"):
                record["edges"] = int(words[4])
    if record["edges"] is None:
        raise LayoutError("the simulation did not reach its end (%s)" % path)
    for chain in range(CHAINS):
        if chain not in record["in"] or chain not in record["out"] or chain not in record["state"]:
            raise LayoutError("the log has no record of chain %d" % chain)
    return record


def flip(bit):
    return {"0": "1", "1": "0"}.get(bit, "x")


# Bit k enters on edge k. After edges 0 to t-1, flop p (from 1) holds
# Q = in[t-p] inverted p-1 times, and shows QN, one inversion more.
def expected_qn(shifted_in, edges, position):
    bit = shifted_in[edges - position]
    return bit if position % 2 == 0 else flip(bit)


def judge(record, lengths):
    faults = []
    figures = []
    for chain, length in enumerate(lengths):
        shifted_in = record["in"][chain]
        shifted_out = record["out"][chain]
        compared = wrong = 0
        for edge in range(length - 1, len(shifted_out)):
            compared += 1
            wrong += shifted_out[edge] != expected_qn(shifted_in, edge + 1, length)
        states = wrong_states = 0
        for edges, bits in record["state"][chain]:
            for position in range(1, min(length, edges) + 1):
                states += 1
                wrong_states += bits[position - 1] != expected_qn(shifted_in, edges, position)
        figures.append("chain %d: %d flops, %d of %d output bits wrong, %d of %d flop states wrong" % (
            chain, length, wrong, compared, wrong_states, states))
        if compared == 0 or wrong or states == 0 or wrong_states:
            faults.append("chain %d does not shift as the chain file says" % chain)
    return faults, figures


def prepare(args):
    chains = read_chains(args.chains)
    faults = chain_faults(chains)
    if not faults:
        faults = write_probe(chains, read_netlist_cells(args.netlist), args.probe)
    for fault in faults[:20]:
        print("    " + fault)
    if faults:
        print("scan_shift: FAIL, the chains cannot be simulated")
        return 1
    print("scan_shift: probe of %d flops in %d chains written to %s" % (sum(len(c["flops"]) for c in chains), len(chains), args.probe))
    return 0


def check(args):
    chains = read_chains(args.chains)
    faults = chain_faults(chains)
    record = read_log(args.log)
    lengths = [len(chain["flops"]) for chain in chains]
    found, figures = judge(record, lengths)
    faults += found
    for line in figures:
        print(line)
    for fault in faults[:20]:
        print("    " + fault)
    failed = bool(faults)

    # BAD INPUTS
    # A chain file with two neighbours in the wrong order reads their states
    # swapped, and one that misses a flop expects every bit a cycle early.
    if args.self_test:
        swapped = dict(record)
        chain = min(3, len(lengths) - 1)
        snapshots = record["state"][chain]
        pair = next((p for p in range(lengths[chain] - 1) if any(bits[p] != bits[p + 1] for edges, bits in snapshots)), None)
        if pair is not None:
            swapped["state"] = dict(record["state"])
            swapped["state"][chain] = [(edges, bits[:pair] + bits[pair + 1] + bits[pair] + bits[pair + 2:]) for edges, bits in snapshots]
        caught = pair is not None and bool(judge(swapped, lengths)[0])
        print("self-test two flops of chain %d listed in the wrong order: %s" % (chain, "caught" if caught else "NOT CAUGHT"))
        failed = failed or not caught
        shorter = [lengths[0] - 1] + lengths[1:]
        caught = bool(judge(record, shorter)[0])
        print("self-test one flop missing from chain 0: %s" % ("caught" if caught else "NOT CAUGHT"))
        failed = failed or not caught
    print("scan_shift: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="write the probe of the chain flops")
    first.add_argument("--chains", required=True)
    first.add_argument("--netlist", required=True)
    first.add_argument("--probe", required=True)
    second = commands.add_parser("check", help="judge the simulation log")
    second.add_argument("--chains", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else check(args)
    except (LayoutError, OSError, ValueError) as error:
        print("scan_shift: FAIL, %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
