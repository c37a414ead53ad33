#!/usr/bin/env python3
import argparse
import copy
import math
import re
import sys

from layout_files import (LayoutError, base_and_flavor, cell_box, center, is_physical, kit_lefs, read_chains,
                          read_def, read_lefs)

# TARGETS
SPARE_PREFIX = "spare_"
SHARE_PCT = (1.5, 2.5)                # about 2% of the standard-cell area
REACH_UM = 30.0                       # from any row of the L to a free spare cluster
HOT_RADIUS_UM = 10.0
HOT_DENSITY_RATIO = 2.0               # spare area near a hot spot against the mean
LEGALITY_GATES = 25                   # rev B: 4:2:2 split legality
STATUS_GATES = 12                     # rev B: sticky depth flag
STATUS_FLOPS = 1
CLUSTER_MIN_GATES = 4

# Split legality is combinational and keeps no name, so it is found as the
# logic that the tree walker's picture-edge registers feed, a few gates deep.
LEGALITY_SOURCES = r"gen_engine\[{engine}\]\.u_engine\.u_tree_walker\.room_(right|below)\b"
LEGALITY_DEPTH = 4
# The core side of the status crossing: the core flags and the request that
# the ring synchronizes.
STATUS_SOURCES = (r"^u_core_control\.(config_lost|core_idle|stream_error_flag|commit_pending)\b"
                  r"|^u_status_crossing\.request\b")

FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_PATH = re.compile(r"^(BUF|INV|CKINV|HB)")
TIE = re.compile(r"^TIE(HI|LO)")


class Layout:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.components = design["components"]
        self.pin_net = {}
        self.driver = {}
        self.sinks = {}
        for net, members in design["nets"].items():
            for instance, pin in members:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                component = self.components.get(instance)
                if component is None:
                    raise LayoutError("net %s names the missing instance %s" % (net, instance))
                direction = self.pin_direction(instance, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction == "INPUT":
                    self.sinks.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.masters[self.components[instance]["master"]]

    def base(self, instance):
        return base_and_flavor(self.components[instance]["master"])[0]

    def pin_direction(self, instance, pin):
        pins = self.master(instance)["pins"]
        if pin not in pins:
            raise LayoutError("%s has no pin %s" % (instance, pin))
        return pins[pin][0] if pins[pin][1] not in ("POWER", "GROUND") else "SUPPLY"

    def center(self, instance):
        return center(cell_box(self.components[instance], self.master(instance)))

    def area(self, instance):
        master = self.master(instance)
        return master["width"] * master["height"]

    def is_flop(self, instance):
        return bool(FLOP.match(self.base(instance)))

    def is_macro(self, instance):
        return self.master(instance)["class"].startswith("BLOCK")

    def outputs(self, instance):
        return [pin for pin, (direction, use) in self.master(instance)["pins"].items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]

    def inputs(self, instance):
        return [pin for pin, (direction, use) in self.master(instance)["pins"].items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    # Back through buffers, inverters and clock gates to a port. Gives the port
    # and whether a clock gate was passed.
    def clock_root(self, net):
        gated = False
        for depth in range(32):
            source = self.driver.get(net)
            if source is None:
                return None, gated
            instance, pin = source
            if instance == "PIN":
                return pin, gated
            base = self.base(instance)
            if base.startswith("ICG"):
                gated = True
                net = self.pin_net.get((instance, "CLK"))
            elif CLOCK_PATH.match(base):
                net = self.pin_net.get((instance, "A"))
            else:
                return None, gated
        return None, gated

    def through_buffers(self, net, inverters=False):
        repeater = r"^(BUF|HB|INV)" if inverters else r"^(BUF|HB)"
        for depth in range(32):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN" or not re.match(repeater, self.base(source[0])):
                return source
            net = self.pin_net.get((source[0], "A"))
        return None

    # Logic that a set of registers feeds, up to a depth, without crossing a
    # register or a macro
    def forward_cone(self, starts, depth):
        cone = set()
        frontier = set(starts)
        for level in range(depth):
            following = set()
            for instance in frontier:
                for pin in self.outputs(instance):
                    net = self.pin_net.get((instance, pin))
                    for sink, sink_pin in self.sinks.get(net, []):
                        if sink in cone or self.is_flop(sink) or self.is_macro(sink):
                            continue
                        following.add(sink)
            cone |= following
            frontier = following
        return cone


def mean_point(points):
    if not points:
        return None
    return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


# SPARES
def find_spares(layout):
    spares = {}
    for name, component in layout.components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = re.match(re.escape(SPARE_PREFIX) + r"(\d+)_", name)
        if not match:
            raise LayoutError("spare %s has no cluster number" % name)
        base = layout.base(name)
        kind = "tie" if TIE.match(base) else "flop" if layout.is_flop(name) else "gate"
        spares[name] = {"cluster": int(match.group(1)), "kind": kind}
    return spares


# A spare is free while every input sits on a tie and no output drives anything
def is_free(layout, name, kind):
    if kind == "tie":
        return True
    for pin in layout.inputs(name):
        if kind == "flop" and pin in ("CLK", "SI", "SE"):
            continue
        net = layout.pin_net.get((name, pin))
        source = layout.driver.get(net)
        if source is None or source[0] == "PIN" or not TIE.match(layout.base(source[0])):
            return False
    for pin in layout.outputs(name):
        net = layout.pin_net.get((name, pin))
        if kind != "flop" and net is not None and layout.sinks.get(net):
            return False
    return True


def standard_cell_area(layout):
    area = 0.0
    for name, component in layout.components.items():
        if layout.is_macro(name) or is_physical(component["master"]):
            continue
        area += layout.area(name)
    return area


def row_points(design, step):
    points = []
    for x1, y, x2 in design["rows"]:
        if round(y / 0.27) % int(round(step / 0.27)) != 0:
            continue
        x = x1 + step / 2.0
        while x < x2:
            points.append((x, y + 0.135))
            x += step
    return points


def hot_spots(layout, engines):
    spots = {}
    for engine in range(engines):
        pattern = re.compile(LEGALITY_SOURCES.format(engine=engine))
        sources = [name for name in layout.components if pattern.search(name)]
        cone = layout.forward_cone(sources, LEGALITY_DEPTH)
        spots["split legality of engine %d" % engine] = mean_point([layout.center(name) for name in cone])
    pattern = re.compile(STATUS_SOURCES)
    sources = [name for name in layout.components if pattern.search(name)]
    spots["status crossing"] = mean_point([layout.center(name) for name in sources])
    return spots


def judge(layout, chains, quiet=False):
    faults = []
    figures = []
    spares = find_spares(layout)
    if not spares:
        return [("count", "no spare cell named %s* in the layout" % SPARE_PREFIX)], figures

    # COUNT AND AREA
    free = {name: info for name, info in spares.items() if is_free(layout, name, info["kind"])}
    gates = [name for name, info in free.items() if info["kind"] == "gate"]
    flops = [name for name, info in free.items() if info["kind"] == "flop"]
    spare_area = sum(layout.area(name) for name in spares)
    cell_area = standard_cell_area(layout)
    share = 100.0 * spare_area / cell_area
    figures.append("spare_cells %d (%d gates, %d flops, %d ties)" % (
        len(spares), sum(1 for i in spares.values() if i["kind"] == "gate"),
        sum(1 for i in spares.values() if i["kind"] == "flop"), sum(1 for i in spares.values() if i["kind"] == "tie")))
    figures.append("spare_cells_in_use %d" % (len(spares) - len(free)))
    figures.append("spare_area_um2 %.1f of %.1f" % (spare_area, cell_area))
    figures.append("spare_share_pct %.2f (%.1f to %.1f)" % (share, SHARE_PCT[0], SHARE_PCT[1]))
    if not SHARE_PCT[0] <= share <= SHARE_PCT[1]:
        faults.append(("share", "spares are %.2f%% of the cell area, outside %.1f to %.1f%%" % (share, SHARE_PCT[0], SHARE_PCT[1])))

    # SPREAD
    clusters = {}
    for name in gates:
        clusters.setdefault(free[name]["cluster"], []).append(layout.center(name))
    places = [mean_point(points) for points in clusters.values() if len(points) >= CLUSTER_MIN_GATES]
    points = row_points(layout.design, 2.16)
    if not places or not points:
        faults.append(("reach", "no free spare cluster or no row to measure the spread on"))
        reach = float("inf")
    else:
        reach = max(min(distance(point, place) for place in places) for point in points)
    figures.append("spare_clusters %d" % len(places))
    figures.append("spare_reach_um %.1f (at most %.0f)" % (reach, REACH_UM))
    if reach > REACH_UM:
        faults.append(("reach", "a row of the L lies %.1f um from the nearest spare cluster" % reach))

    # HOT SPOTS
    engines = sum(1 for pin in layout.design["pins"] if re.fullmatch(r"sub_tvalid(\[\d+\])?", pin))
    rows_area = sum((x2 - x1) * 0.27 for x1, y, x2 in layout.design["rows"])
    mean_density = sum(layout.area(name) for name in free) / rows_area
    circle = math.pi * HOT_RADIUS_UM ** 2
    for spot, place in hot_spots(layout, engines).items():
        if place is None:
            faults.append(("hot", "the %s cannot be found in the layout" % spot))
            continue
        near_gates = [name for name in gates if distance(layout.center(name), place) <= HOT_RADIUS_UM]
        near_flops = [name for name in flops if distance(layout.center(name), place) <= HOT_RADIUS_UM]
        density = sum(layout.area(name) for name in near_gates + near_flops) / circle
        ratio = density / mean_density if mean_density > 0 else 0.0
        line = "spares near the %s at (%.1f, %.1f): %d gates, %d flops, %.1f times the mean density" % (
            spot, place[0], place[1], len(near_gates), len(near_flops), ratio)
        wanted_gates = STATUS_GATES if spot == "status crossing" else LEGALITY_GATES
        if len(near_gates) < wanted_gates or ratio < HOT_DENSITY_RATIO:
            faults.append(("hot", "%s, wanted %d gates and %.0f times" % (line, wanted_gates, HOT_DENSITY_RATIO)))
        if spot == "status crossing":
            ungated = [name for name in near_flops
                       if layout.clock_root(layout.pin_net.get((name, "CLK"))) == ("clk", False)]
            line += ", %d flops on ungated clk" % len(ungated)
            if len(ungated) < STATUS_FLOPS:
                faults.append(("hot", "no free spare flop on an ungated clk leaf within %.0f um of the status crossing" % HOT_RADIUS_UM))
        figures.append(line)

    # SPARE FLOPS
    in_chain = {flop for chain in chains for flop in chain["flops"]}
    scan_enable = layout.design["pins"].get("scan_en", {}).get("net")
    counts = {"leaf": 0, "ungated": 0, "chain": 0}
    for name in flops:
        clock_net = layout.pin_net.get((name, "CLK"))
        root, gated = layout.clock_root(clock_net)
        others = [sink for sink, pin in layout.sinks.get(clock_net, [])
                  if pin == "CLK" and layout.is_flop(sink) and sink not in spares]
        if root in ("clk", "ring_clk") and others:
            counts["leaf"] += 1
        else:
            faults.append(("leaf", "spare flop %s is not on a leaf of an existing clock (root %s)" % (name, root)))
        if root == "clk" and not gated:
            counts["ungated"] += 1
        # Setup repair may rebuffer a QN net with inverter pairs and leave the
        # next SI behind them, so the scan source is traced through inverters
        # too. The enable is not, since an inverted scan_en would be a fault.
        scan_source = layout.through_buffers(layout.pin_net.get((name, "SI")), inverters=True)
        enable_source = layout.through_buffers(layout.pin_net.get((name, "SE")))
        stitched = scan_source is not None and (scan_source[0] == "PIN" or layout.is_flop(scan_source[0]))
        if name in in_chain and stitched and enable_source is not None and enable_source == ("PIN", "scan_en") \
                and scan_enable is not None:
            counts["chain"] += 1
        else:
            faults.append(("chain", "spare flop %s is not in a scan chain" % name))
    figures.append("spare_flops_on_clock_leaves %d of %d" % (counts["leaf"], len(flops)))
    figures.append("spare_flops_ungated %d" % counts["ungated"])
    figures.append("spare_flops_in_chains %d of %d" % (counts["chain"], len(flops)))
    if not flops:
        faults.append(("count", "no free spare flop"))
    return faults, figures


# BAD INPUTS
def bad_copies(layout, chains):
    spares = find_spares(layout)
    removed = set(list(spares)[: len(spares) // 2])
    sparse = dict(layout.design)
    sparse["components"] = {name: c for name, c in layout.components.items() if name not in removed}
    sparse["nets"] = {net: [m for m in members if m[0] not in removed] for net, members in layout.design["nets"].items()}
    yield "half of the spares removed", "share", sparse, chains
    moved = dict(layout.design)
    moved["components"] = copy.deepcopy(layout.components)
    for name in spares:
        moved["components"][name].update(x=moved["components"][name]["x"] % 20.0, y=moved["components"][name]["y"] % 20.0)
    yield "every spare moved into one corner", "reach", moved, chains
    unchained = [dict(chain, flops=[flop for flop in chain["flops"] if not flop.startswith(SPARE_PREFIX)]) for chain in chains]
    yield "spare flops left out of the chains", "chain", layout.design, unchained


def main():
    parser = argparse.ArgumentParser(description="Spare cells of the placed or routed block")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--chains", required=True, help="chain file written by the scan stitching")
    parser.add_argument("--self-test", action="store_true", help="also show that bad copies of the layout fail")
    args = parser.parse_args()

    try:
        masters = read_lefs(kit_lefs())
        layout = Layout(read_def(args.def_file, nets=True), masters)
        chains = read_chains(args.chains)
        faults, figures = judge(layout, chains)
    except (LayoutError, OSError, KeyError) as error:
        print("spares: FAIL, cannot read the layout: %r" % error)
        return 2

    for line in figures:
        print(line)
    for key, fault in faults[:20]:
        print("    " + fault)
    failed = bool(faults)
    if args.self_test:
        for label, key, design, bad_chains in bad_copies(layout, chains):
            caught = key in {fault[0] for fault in judge(Layout(design, masters), bad_chains)[0]}
            print("self-test %s: %s" % (label, "caught" if caught else "NOT CAUGHT"))
            failed = failed or not caught
    print("spares: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
