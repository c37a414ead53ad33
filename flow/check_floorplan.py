#!/usr/bin/env python3
import argparse
import copy
import glob
import os
import re
import sys

# FLOORPLAN TARGETS
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.015
ELBOW_MIN_HEIGHT = 92.0
TOP_LAYER = 7
ROW_HEIGHT = 0.27
CLOCK_TOLERANCE = 1.0
CHROMA_REACH = 10.0
SCAN_CHAINS = 9
SCAN_ENABLE_PORT_FANOUT = 64
LEFT_PORTS = ("clk", "ring_clk", "rst_n", "ring_rst_n", "test_mode", "scan_en", "scan_in", "scan_out", "ring_")
CONTROL_PORTS = ("rst_n", "ring_rst_n", "test_mode", "scan_en")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def plain(name):
    return name.replace("\\", "")


# SETTINGS AND LIBRARIES
# A level's own settings file comes after the common one and overrides it.
def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"set (\w+) (\S+)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_masters():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    paths = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    paths += [os.path.join(platform, name + ".lef") for name in ("fakeram7_256x32", "fakeram7_64x28")]
    masters = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body).group(1)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "class": kind, "pins": pins}
    if not masters:
        raise SystemExit("no LEF found under " + platform)
    return masters


# DEF
def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    points = re.search(r"DIEAREA (.*?);", text).group(1)
    design["die"] = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", points)]
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, y / units + ROW_HEIGHT))
    design["components"] = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"(\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][plain(name)] = {"master": master, "status": status, "x": int(x) / units,
                                                 "y": int(y) / units, "orient": orient}
        else:
            name, master = item.split()[:2]
            design["components"][plain(name)] = {"master": master, "status": "UNPLACED"}
    design["pins"] = {}
    design["directions"] = {}
    for item in statements(text, "PINS"):
        name = plain(item.split()[0])
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        design["directions"][name] = direction.group(1) if direction else "INPUT"
        shapes = []
        for port in re.split(r"\+ PORT", item)[1:] if "+ PORT" in item else [item]:
            location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not location:
                continue
            x0, y0 = int(location.group(1)) / units, int(location.group(2)) / units
            for layer, x1, y1, x2, y2 in re.findall(r"LAYER (\S+) .*?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, x0 + int(x1) / units, y0 + int(y1) / units, x0 + int(x2) / units, y0 + int(y2) / units))
        design["pins"][name] = shapes
    design["nets"] = {}
    for item in statements(text, "NETS"):
        name = plain(item.split()[0])
        head = item.split("+")[0]
        design["nets"][name] = [(plain(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        design["nets"][name + "#wires"] = re.findall(r"(?:ROUTED|NEW) (M\d+)", item)
    via_layers = {}
    for item in statements(text, "VIAS"):
        layers = re.search(r"LAYERS (\S+) \S+ (\S+)", item)
        names = re.findall(r"(?:RECT|POLYGON) (\S+)", item)
        via_layers[item.split()[0]] = [layers.group(1), layers.group(2)] if layers else names
    design["special"] = []
    for item in statements(text, "SPECIALNETS"):
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)?((?: \( [-\d* ]+ \))+)( \w+)?", item):
            layer, width, coordinates, via = match.groups()
            design["special"].append((layer, coordinates, (via or "").strip()))
    design["special_vias"] = via_layers
    return design


# GEOMETRY OF THE L
class Outline:
    def __init__(self, design, margin):
        xs = [x for x, y in design["die"]]
        ys = [y for x, y in design["die"]]
        self.width = max(xs)
        self.height = max(ys)
        self.half_width = self.width / 2.0
        self.half_height = self.height / 2.0
        self.margin = margin
        self.die_ok = sorted(design["die"]) == sorted([(0, 0), (self.width, 0), (self.width, self.half_height),
                                                          (self.half_width, self.half_height),
                                                          (self.half_width, self.height), (0, self.height)])

    def core_area(self):
        m = self.margin
        return (self.width - 2 * m) * (self.half_height - 2 * m) + (self.half_width - 2 * m) * self.half_height

    def in_notch(self, x1, y1, x2, y2):
        return x2 > self.half_width + 1e-6 and y2 > self.half_height + 1e-6 and x1 < self.width and y1 < self.height

    def inside(self, x1, y1, x2, y2):
        if x1 < -1e-6 or y1 < -1e-6 or x2 > self.width + 1e-6 or y2 > self.height + 1e-6:
            return False
        return not self.in_notch(x1, y1, x2, y2)

    def engine_region(self, engine, engines):
        m = self.margin
        if engine == 0:
            return (m, self.height * 0.75, self.half_width - m, self.height - m)
        if engine == 1:
            return (m, self.half_height, self.half_width - m, self.height * 0.75)
        share = (self.width - self.half_width) / (engines - 2)
        x1 = self.half_width + (engine - 2) * share
        x2 = self.width - m if engine == engines - 1 else x1 + share
        return (x1, m, x2, self.half_height - m)


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def center(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def distance(a, b):
    return ((a[0] - b[0]) ** 2 + (a[1] - b[1]) ** 2) ** 0.5


def engine_of(name, kind="engine"):
    match = re.search(kind + r"_?\[?(\d+)", name) or re.search(r"engine_?\[?(\d+)", name)
    return int(match.group(1)) if match else -1


# CHECKS
class Checker:
    def __init__(self, design, swapped, chains, settings, masters):
        self.design = design
        self.swapped = swapped
        self.chains = chains
        self.settings = settings
        self.masters = masters
        self.outline = Outline(design, float(settings["core_margin"]))
        self.engines = sum(1 for name in design["pins"] if re.fullmatch(r"sub_tvalid(\[\d+\])?", name))
        self.results = []

    def report(self, name, faults, note=""):
        self.results.append((name, faults, note))

    def macros(self):
        found = {}
        for name, component in self.design["components"].items():
            if self.masters[component["master"]]["class"] == "BLOCK":
                found[name] = component
        return found

    def check_outline(self):
        faults = []
        outline = self.outline
        if not outline.die_ok:
            faults.append("the die is not the bounding rectangle less its upper-right quarter: %s" % self.design["die"])
        if outline.half_height < ELBOW_MIN_HEIGHT:
            faults.append("the elbow is %.2f um tall, under %.1f" % (outline.half_height, ELBOW_MIN_HEIGHT))
        for key, value in (("die_width", outline.width), ("die_height", outline.height)):
            if self.settings.get(key) and abs(float(self.settings[key]) - value) > 0.001:
                faults.append("%s is %.3f in the settings but %.3f in the layout" % (key, float(self.settings[key]), value))
        self.report("outline", faults)

    def check_utilization(self):
        area = 0.0
        for name, component in self.swapped["components"].items():
            master = self.masters[component["master"]]
            if master["class"] == "BLOCK" or not component["master"].startswith("TAPCELL"):
                area += master["width"] * master["height"]
        for name, component in self.design["components"].items():
            if name.startswith("spare_"):
                master = self.masters[component["master"]]
                area += master["width"] * master["height"]
        utilization = area / self.outline.core_area()
        faults = []
        if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
            faults.append("utilization over the L is %.1f%%, the target %.0f%% +- %.1f" %
                          (100 * utilization, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))
        if abs(float(self.settings.get("utilization", 0)) - UTILIZATION) > 1e-6:
            faults.append("the settings aim at a utilization of %s" % self.settings.get("utilization"))
        self.report("utilization", faults, "%.1f%% over the core L" % (100 * utilization))

    def check_notch(self):
        faults = []
        outline = self.outline
        for row in self.design["rows"]:
            if outline.in_notch(*row):
                faults.append("row at (%.3f, %.3f) lies in the notch" % row[:2])
        for name, component in self.design["components"].items():
            if component["status"] == "UNPLACED":
                faults.append("%s is not placed" % name)
            elif not outline.inside(*box_of(component, self.masters)):
                faults.append("cell %s lies outside the L" % name)
        for name, shapes in self.design["pins"].items():
            for shape in shapes:
                if not outline.inside(*shape[1:]):
                    faults.append("pin %s lies outside the L at (%.3f, %.3f)" % (name, shape[1], shape[2]))
        for layer, coordinates, via in self.design["special"]:
            numbers = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", coordinates)
            xs, ys = [], []
            for x, y in numbers:
                xs.append(float(x) / self.design["units"] if x != "*" else xs[-1])
                ys.append(float(y) / self.design["units"] if y != "*" else ys[-1])
            if outline.in_notch(min(xs), min(ys), max(xs), max(ys)) and max(xs) > outline.half_width + 0.5 \
                    and max(ys) > outline.half_height + 0.5:
                faults.append("%s strap at (%.3f, %.3f) enters the notch" % (layer, xs[0], ys[0]))
        self.report("empty notch", faults[:20])

    def check_keepouts(self):
        faults = []
        halo_x = float(self.settings["macro_halo_x"])
        halo_y = float(self.settings["macro_halo_y"])
        margin = self.outline.margin
        keepouts = []
        for name, component in self.macros().items():
            box = box_of(component, self.masters)
            keepouts.append((name, (box[0] - halo_x + 0.001, box[1] - halo_y + 0.001, box[2] + halo_x - 0.001, box[3] + halo_y - 0.001)))
            if box[0] < self.outline.half_width and box[1] < self.outline.half_height:
                if box[0] < margin + float(self.settings["left_band"]) - 0.001:
                    faults.append("macro %s enters the elbow's left band" % name)
                if box[1] < margin + float(self.settings["bottom_band"]) - 0.001:
                    faults.append("macro %s enters the elbow's bottom band" % name)
        for name, component in self.design["components"].items():
            master = self.masters[component["master"]]
            if master["class"] == "BLOCK" or component["status"] == "UNPLACED":
                continue
            box = box_of(component, self.masters)
            for macro, keepout in keepouts:
                if overlap(box, keepout):
                    faults.append("cell %s lies in the halo of %s" % (name, macro))
        self.report("macro keep-outs and bands", faults[:20])

    def check_macros(self):
        faults = []
        outline = self.outline
        macros = self.macros()
        boxes = {name: box_of(component, self.masters) for name, component in macros.items()}
        luma = {name: c for name, c in macros.items() if c["master"] == "fakeram7_256x32" and "luma" in name}
        chroma = {name: c for name, c in macros.items() if c["master"] == "fakeram7_256x32" and "chroma" in name}
        context = {engine_of(name): name for name, c in macros.items() if c["master"] == "fakeram7_64x28" and "context" in name}
        snapshot = {engine_of(name, "snapshot"): name for name, c in macros.items() if c["master"] == "fakeram7_64x28" and "snapshot" in name}
        if (len(luma), len(chroma), len(context), len(snapshot)) != (8, 4, self.engines, self.engines):
            faults.append("found %d luma, %d chroma, %d context and %d snapshot macros" %
                          (len(luma), len(chroma), len(context), len(snapshot)))
        for name, box in boxes.items():
            for other, other_box in boxes.items():
                if name < other and overlap(box, other_box):
                    faults.append("macros %s and %s overlap" % (name, other))
        for group in (luma, chroma):
            for name, component in group.items():
                box = boxes[name]
                if component["orient"] not in ("N", "FN"):
                    faults.append("bank %s is %s, not R0 or MY" % (name, component["orient"]))
                    continue
                # R0 has its pins on the left edge and MY on the right one.
                pin_side = box[0] if component["orient"] == "N" else box[2]
                partner_side = box[2] if component["orient"] == "N" else box[0]
                for other, other_box in boxes.items():
                    if other == name or other_box[1] >= box[3] or box[1] >= other_box[3]:
                        continue
                    if abs((other_box[2] if component["orient"] == "N" else other_box[0]) - pin_side) < 1.0:
                        faults.append("bank %s has its pins against %s" % (name, other))
                if not any(other != name and abs(other_box[1] - box[1]) < 0.001 and
                           abs((other_box[0] if component["orient"] == "N" else other_box[2]) - partner_side) < 0.001
                           for other, other_box in boxes.items()):
                    faults.append("bank %s has no partner back to back" % name)
        for name in luma:
            box = boxes[name]
            if box[2] > outline.half_width or box[3] > outline.half_height:
                faults.append("luma bank %s lies outside the elbow" % name)
        tiers = sorted({round(boxes[name][1], 3) for name in luma})
        if len(tiers) != 2:
            faults.append("the luma banks stand in %d tiers, not two" % len(tiers))
        upper = [name for name in chroma if boxes[name][1] >= outline.half_height - 1e-6 and
                 boxes[name][1] < outline.half_height + CHROMA_REACH and boxes[name][2] <= outline.half_width]
        lower = [name for name in chroma if boxes[name][0] >= outline.half_width - 1e-6 and boxes[name][3] <= outline.half_height]
        if len(lower) == 2 and min(boxes[name][0] for name in lower) > outline.half_width + CHROMA_REACH:
            lower = []
        if len(upper) != 2 or len(lower) != 2:
            faults.append("the chroma pairs are not at the inner ends of both arms (upper %d, lower %d)" % (len(upper), len(lower)))
        for engine in range(self.engines):
            region = outline.engine_region(engine, self.engines)
            for kind, table in (("context", context), ("snapshot", snapshot)):
                if engine not in table:
                    continue
                if not overlap(boxes[table[engine]], region) or not (region[0] <= center(boxes[table[engine]])[0] <= region[2]
                                                                     and region[1] <= center(boxes[table[engine]])[1] <= region[3]):
                    faults.append("%s macro of engine %d lies outside its region" % (kind, engine))
            if engine in context and engine in snapshot:
                target = center(outline.engine_region((engine + 1) % self.engines, self.engines))
                if distance(center(boxes[snapshot[engine]]), target) >= distance(center(boxes[context[engine]]), target):
                    faults.append("snapshot macro of engine %d does not sit toward engine %d" % (engine, (engine + 1) % self.engines))
        self.report("macro places and orientation", faults)

    def pin_edge(self, shape):
        layer, x1, y1, x2, y2 = shape
        outline = self.outline
        if abs(x1) < 0.001:
            return "left"
        if abs(y1) < 0.001:
            return "bottom"
        if abs(x2 - outline.width) < 0.001:
            return "outer right"
        if abs(y2 - outline.height) < 0.001:
            return "outer top"
        # Pins on the notch's inner edges stand back from it by the inset.
        inset = float(self.settings["notch_pin_inset"])
        if abs(x2 - (outline.half_width - inset)) < 0.001 and y1 >= outline.half_height - 0.001:
            return "notch vertical"
        if abs(y2 - (outline.half_height - inset)) < 0.001 and x1 >= outline.half_width - 0.001:
            return "notch horizontal"
        return "inside"

    def check_pins(self):
        faults = []
        outline = self.outline
        buses = {}
        for name in self.design["pins"]:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if match:
                buses.setdefault(match.group(1), []).append(int(match.group(2)))
        for name, shapes in self.design["pins"].items():
            if name in ("VDD", "VSS"):
                continue
            if not shapes:
                faults.append("pin %s is not placed" % name)
                continue
            shape = shapes[0]
            edge = self.pin_edge(shape)
            if layer_number(shape[0]) > TOP_LAYER:
                faults.append("pin %s is on %s" % (name, shape[0]))
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            base, index = (match.group(1), int(match.group(2))) if match else (name, 0)
            engine = index // (len(buses[base]) // self.engines) if match and self.engines else 0
            if edge in ("outer top", "outer right"):
                faults.append("pin %s is on the %s edge" % (name, edge))
            elif base.startswith(("sub_", "res_")):
                region = outline.engine_region(engine, self.engines)
                wanted = "notch vertical" if engine < 2 else "notch horizontal"
                along = (shape[2] + shape[4]) / 2 if engine < 2 else (shape[1] + shape[3]) / 2
                low, high = (region[1], region[3]) if engine < 2 else (region[0], region[2])
                if edge != wanted or not low <= along <= high:
                    faults.append("pin %s of engine %d is on the %s edge at %.3f, not beside its region" % (name, engine, edge, along))
            elif base.startswith("cu_"):
                if edge != "bottom":
                    faults.append("pin %s is on the %s edge, not the bottom" % (name, edge))
            elif base.startswith(LEFT_PORTS):
                if edge != "left" or (shape[2] + shape[4]) / 2 > outline.half_height:
                    faults.append("pin %s is on the %s edge, not the elbow's left edge" % (name, edge))
            else:
                faults.append("pin %s has no planned side" % name)
        clock = self.design["pins"].get("clk")
        if clock and abs((clock[0][2] + clock[0][4]) / 2 - outline.half_height / 2) > CLOCK_TOLERANCE:
            faults.append("clk is at y = %.3f, not at the elbow's mid-height %.3f" % ((clock[0][2] + clock[0][4]) / 2, outline.half_height / 2))
        self.report("pin sides", faults[:20])

    def check_layers(self):
        faults = []
        if self.settings.get("max_routing_layer") != "M%d" % TOP_LAYER:
            faults.append("the settings route up to %s" % self.settings.get("max_routing_layer"))
        for key in ("pin_layer_on_vertical_edge", "pin_layer_on_horizontal_edge", "min_clock_routing_layer"):
            if layer_number(self.settings.get(key, "M99")) > TOP_LAYER:
                faults.append("%s is %s" % (key, self.settings.get(key)))
        used = set()
        for layer, coordinates, via in self.design["special"]:
            used.add(layer)
            used.update(self.design["special_vias"].get(via, []))
        for name, value in self.design["nets"].items():
            if name.endswith("#wires"):
                used.update(value)
        for layer in sorted(used):
            if layer.startswith("M") and layer_number(layer) > TOP_LAYER:
                faults.append("wiring on %s" % layer)
        supply_layers = {shape[0] for net in ("VDD", "VSS") for shape in self.design["pins"].get(net, [])}
        if supply_layers != {"M%d" % TOP_LAYER}:
            faults.append("supply pins are on %s, not M%d alone" % (sorted(supply_layers), TOP_LAYER))
        self.report("routing layers", faults)

    # Scan
    def connectivity(self):
        pin_net = {}
        for net, members in self.design["nets"].items():
            if net.endswith("#wires"):
                continue
            for member in members:
                pin_net[member] = net
        return pin_net

    def driver(self, net):
        for instance, pin in self.design["nets"].get(net, []):
            if instance == "PIN":
                if self.design["directions"].get(pin) == "INPUT":
                    return ("PIN", pin)
                continue
            master = self.masters[self.design["components"][instance]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    # The net ahead of any buffers that repair put on a net
    def through_buffers(self, net, pin_net):
        for depth in range(16):
            source = self.driver(net)
            if source is None or source[0] == "PIN" or not self.design["components"][source[0]]["master"].startswith("BUF"):
                return net
            net = pin_net.get((source[0], "A"))
        return net

    def clock_root(self, net, pin_net):
        for depth in range(12):
            source = self.driver(net)
            if source is None:
                return ""
            instance, pin = source
            if instance == "PIN":
                return pin
            master = self.design["components"][instance]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((instance, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = pin_net.get((instance, "A"))
            else:
                return ""
        return ""

    def check_chains(self):
        faults = []
        pin_net = self.connectivity()
        scan_flops = {name for name, c in self.design["components"].items() if c["master"].startswith("SDF")}
        seen = set()
        if len(self.chains) != SCAN_CHAINS:
            faults.append("%d chains, not %d" % (len(self.chains), SCAN_CHAINS))
        for index, chain in enumerate(self.chains):
            wanted_clock = "clk" if index < SCAN_CHAINS - 1 else "ring_clk"
            if chain["clock"] != wanted_clock or chain["scan_in"] != "scan_in[%d]" % index:
                faults.append("chain %d is listed on %s from %s" % (index, chain["clock"], chain["scan_in"]))
            previous = chain["scan_in"]
            for flop in chain["flops"]:
                if flop not in scan_flops:
                    faults.append("chain %d holds %s, which is not a scan flop" % (index, flop))
                    break
                seen.add(flop)
                if self.through_buffers(pin_net.get((flop, "SI")), pin_net) != previous:
                    faults.append("chain %d is broken at %s" % (index, flop))
                    break
                root = self.clock_root(pin_net.get((flop, "CLK")), pin_net)
                if root != wanted_clock:
                    faults.append("chain %d on %s holds %s, clocked from '%s'" % (index, wanted_clock, flop, root))
                    break
                previous = pin_net.get((flop, "QN"))
            else:
                port_net = next((net for net, members in self.design["nets"].items()
                                 if ("PIN", chain["scan_out"]) in members), None)
                if self.through_buffers(port_net, pin_net) != previous:
                    faults.append("chain %d does not reach %s" % (index, chain["scan_out"]))
                if chain["flops"] and self.first_stage(chain["flops"][-1], wanted_clock, pin_net):
                    faults.append("chain %d ends on %s, the first stage of a synchronizer" % (index, chain["flops"][-1]))
        for flop in sorted(scan_flops - seen)[:10]:
            faults.append("scan flop %s is in no chain" % flop)
        self.report("scan chains", faults[:20])

    def control_nets(self, pin_net):
        queue = [net for net, members in self.design["nets"].items()
                 if not net.endswith("#wires") and any(("PIN", port) in members for port in CONTROL_PORTS)]
        queue += [pin_net.get((name, "QN")) for name, c in self.design["components"].items() if c["master"].startswith("DFFASR")]
        control = set()
        while queue:
            net = queue.pop()
            if net is None or net in control:
                continue
            control.add(net)
            for instance, pin in self.design["nets"].get(net, []):
                component = self.design["components"].get(instance)
                if component is None or re.match(r"(SDF|DFF|ICG|fakeram)", component["master"]):
                    continue
                pins = self.masters[component["master"]]["pins"]
                inputs = [p for p, d in pins.items() if d == "INPUT"]
                if all(pin_net.get((instance, p)) in control for p in inputs):
                    queue += [pin_net.get((instance, p)) for p, d in pins.items() if d == "OUTPUT"]
        return control

    # A synchronizer's first stage: its D comes from a flop on the other clock,
    # or from a tie that an ECO will replace by one.
    def first_stage(self, flop, clock, pin_net):
        self.net_of = pin_net
        if not hasattr(self, "control"):
            self.control = self.control_nets(pin_net)
        queue = [pin_net.get((flop, "D"))]
        seen = set()
        flops = ties = 0
        while queue and len(seen) < 64:
            net = queue.pop()
            if net is None or net in seen or net in self.control:
                continue
            seen.add(net)
            source = self.driver(net)
            if source is None or source[0] == "PIN":
                continue
            instance = source[0]
            master = self.design["components"][instance]["master"]
            if master.startswith("SDF"):
                if self.clock_root(pin_net.get((instance, "CLK")), pin_net) != clock:
                    return True
                flops += 1
            elif master.startswith("TIE"):
                ties += 1
            elif not master.startswith("DFF"):
                pins = self.masters[master]["pins"]
                queue += [pin_net.get((instance, p)) for p, d in pins.items() if d == "INPUT"]
        return flops == 0 and ties > 0 and self.feeds_a_flop(pin_net.get((flop, "QN")))

    def feeds_a_flop(self, net, depth=0):
        for instance, pin in self.design["nets"].get(net, []):
            component = self.design["components"].get(instance)
            if component is None:
                continue
            if component["master"].startswith("SDF") and pin == "D":
                return True
            if depth < 3 and re.match(r"(BUF|INV)", component["master"]) and pin == "A":
                output = self.net_of.get((instance, "Y"))
                if output and self.feeds_a_flop(output, depth + 1):
                    return True
        return False

    def check_scan_enable(self):
        faults = []
        pin_net = self.connectivity()
        port_net = next((net for net, members in self.design["nets"].items()
                         if not net.endswith("#wires") and ("PIN", "scan_en") in members), None)
        if port_net is None:
            self.report("scan enable tree", ["scan_en drives nothing"])
            return
        if len(self.design["nets"][port_net]) - 1 > SCAN_ENABLE_PORT_FANOUT:
            faults.append("scan_en drives %d pins with no buffer tree" % (len(self.design["nets"][port_net]) - 1))
        for name, component in self.design["components"].items():
            if not component["master"].startswith("SDF"):
                continue
            net = pin_net.get((name, "SE"))
            for depth in range(8):
                if net == port_net:
                    break
                source = self.driver(net) if net else None
                if source is None or source[0] == "PIN" or not self.design["components"][source[0]]["master"].startswith("BUF"):
                    faults.append("SE of %s is not driven from scan_en through buffers" % name)
                    break
                net = pin_net.get((source[0], "A"))
            if len(faults) > 10:
                break
        self.report("scan enable tree", faults)

    def run(self):
        for check in (self.check_outline, self.check_utilization, self.check_notch, self.check_keepouts,
                      self.check_macros, self.check_pins, self.check_layers, self.check_chains, self.check_scan_enable):
            try:
                check()
            except Exception as error:
                self.report(check.__name__, ["the check could not run: %r" % error])
        return self.results


def read_chains(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "chain":
                chains.append({"clock": words[2], "scan_in": words[3], "scan_out": words[4], "flops": []})
            elif words:
                chains[-1]["flops"].append(words[0])
    return chains


# BAD INPUTS
# Each mutation breaks one target on a copy of the placed design, and the
# named check must then fail.
def mutations(design, chains, checker, settings):
    outline = Outline(design, 0)
    wider = dict(settings, die_width="%.3f" % (outline.width + 2.16))
    yield "settings with another die width", "outline", design, chains, wider
    top = copy.deepcopy(design)
    name = next(name for name in top["pins"] if name.startswith("cu_data"))
    layer, x1, y1, x2, y2 = top["pins"][name][0]
    top["pins"][name] = [(layer, x1, outline.height - (y2 - y1), x2, outline.height)]
    yield "pin on the outer top edge", "pin sides", top, chains, settings
    notch = copy.deepcopy(design)
    name = next(name for name, c in notch["components"].items() if c["master"].startswith("NAND2"))
    notch["components"][name].update(x=outline.width * 0.75, y=outline.height * 0.75)
    yield "cell in the notch", "empty notch", notch, chains, settings
    turned = copy.deepcopy(design)
    name = next(name for name, c in turned["components"].items() if c["master"] == "fakeram7_256x32" and "luma" in name)
    turned["components"][name]["orient"] = "S"
    yield "bank turned R180", "macro places and orientation", turned, chains, settings
    broken = copy.deepcopy(chains)
    broken[3]["flops"][5], broken[3]["flops"][6] = broken[3]["flops"][6], broken[3]["flops"][5]
    yield "chain out of order", "scan chains", design, broken, settings
    pin_net = checker.connectivity()
    for index, chain in enumerate(chains):
        clock = chain["clock"]
        stage = next((flop for flop in chain["flops"] if checker.first_stage(flop, clock, pin_net)), None)
        if stage is None:
            continue
        cut = copy.deepcopy(design)
        ending = copy.deepcopy(chains)
        ending[index]["flops"] = chain["flops"][:chain["flops"].index(stage) + 1]
        for net, members in cut["nets"].items():
            if ("PIN", chain["scan_out"]) in members:
                members.remove(("PIN", chain["scan_out"]))
        cut["nets"][pin_net[(stage, "QN")]].append(("PIN", chain["scan_out"]))
        yield "chain ending on a synchronizer's first stage", "scan chains", cut, ending, settings
        break


def main():
    parser = argparse.ArgumentParser(description="Holds the placed block to its floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", default="build/flow/detail_place.def")
    parser.add_argument("--swapped", default="build/flow/scan_swap.def")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"])
    parser.add_argument("--self-test", action="store_true", help="also check that bad copies of the design fail")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_masters()
    design = read_def(args.placed)
    swapped = read_def(args.swapped)
    chains = read_chains(args.chains)

    passed = failed = 0
    for name, faults, note in Checker(design, swapped, chains, settings, masters).run():
        print("%s %s%s" % ("PASS" if not faults else "FAIL", name, ": " + note if note else ""))
        for fault in faults:
            print("    " + fault)
        passed += not faults
        failed += bool(faults)
    if args.self_test:
        checker = Checker(design, swapped, chains, settings, masters)
        for label, check, bad_design, bad_chains, bad_settings in mutations(design, chains, checker, settings):
            results = {name: faults for name, faults, note in Checker(bad_design, swapped, bad_chains, bad_settings, masters).run()}
            caught = bool(results.get(check))
            print("%s bad input: %s" % ("PASS" if caught else "FAIL", label))
            passed += caught
            failed += not caught
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
