import glob
import os
import re

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class LayoutError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def base_and_flavor(master):
    match = CELL_NAME.match(master)
    if not match:
        return master, None
    return match.group(1), match.group(2)


def is_physical(master):
    return bool(PHYSICAL.match(master))


# LEF
def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(folder, name + ".lef") for name in ("fakeram7_64x28", "fakeram7_256x32")]
    missing = [path for path in paths if not os.path.exists(path)]
    if len(paths) < 5 or missing:
        raise LayoutError("kit LEF files are missing under %s" % folder)
    return paths


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS ([\w ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise LayoutError("LEF macro %s in %s has no SIZE or CLASS" % (name, path))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1), "pins": pins}
    if not masters:
        raise LayoutError("no LEF macro read from %s" % ", ".join(paths))
    return masters


# DEF
def section(text, name, required=True):
    match = re.search(r"^\s*%s (\d+) ;(.*?)^\s*END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        if required:
            raise LayoutError("the DEF has no %s section" % name)
        return 0, []
    statements = [item.strip() for item in match.group(2).split(";")]
    statements = [item for item in statements if item]
    for item in statements:
        if not item.startswith("- "):
            raise LayoutError("unread line in %s: %s" % (name, item[:80]))
    if len(statements) != int(match.group(1)):
        raise LayoutError("%s announces %s items but holds %d" % (name, match.group(1), len(statements)))
    return int(match.group(1)), statements


def read_def(path, nets=False):
    if not os.path.exists(path):
        raise LayoutError("no DEF at %s" % path)
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise LayoutError("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    design = {"path": path, "units": scale}
    design["die"] = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(design["die"]) == 2:
        (x1, y1), (x2, y2) = design["die"]
        design["die"] = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]

    design["rows"] = []
    for match in re.finditer(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))

    design["components"] = {}
    place = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for item in section(text, "COMPONENTS")[1]:
        words = item.split()
        if len(words) < 3:
            raise LayoutError("unread component: %s" % item[:80])
        location = place.search(item)
        component = {"master": words[2], "status": "UNPLACED"}
        if location:
            component.update(status=location.group(1), x=int(location.group(2)) / scale,
                             y=int(location.group(3)) / scale, orient=location.group(4))
        elif "+ UNPLACED" not in item and "+" in item:
            raise LayoutError("unread placement of %s" % words[1])
        design["components"][plain(words[1])] = component

    design["pins"] = {}
    for item in section(text, "PINS")[1]:
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        net = re.search(r"\+ NET (\S+)", item)
        design["pins"][plain(item.split()[1])] = {"direction": direction.group(1) if direction else "INPUT",
                                                  "net": plain(net.group(1)) if net else None}

    if nets:
        design["nets"] = {}
        for item in section(text, "NETS")[1]:
            head = item.split("+", 1)[0]
            words = head.split()
            if len(words) < 2:
                raise LayoutError("unread net: %s" % item[:80])
            members = re.findall(r"\( (\S+) (\S+) \)", head)
            leftover = re.sub(r"\( \S+ \S+ \)", "", " ".join(words[2:])).strip()
            if leftover:
                raise LayoutError("unread connection in net %s: %s" % (words[1], leftover[:80]))
            design["nets"][plain(words[1])] = [(plain(instance), plain(pin)) for instance, pin in members]
    return design


def cell_box(component, master):
    width, height = master["width"], master["height"]
    if component.get("orient") in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def center(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


# CHAIN FILE
def read_chains(path):
    if not os.path.exists(path):
        raise LayoutError("no chain file at %s" % path)
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) != 6 or not words[1].isdigit() or not words[5].isdigit():
                    raise LayoutError("%s:%d: unread chain line: %s" % (path, number, line.strip()))
                chains.append({"index": int(words[1]), "clock": words[2], "scan_in": words[3],
                               "scan_out": words[4], "length": int(words[5]), "flops": []})
            elif len(words) == 1 and chains:
                chains[-1]["flops"].append(words[0])
            else:
                raise LayoutError("%s:%d: unread line: %s" % (path, number, line.strip()))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise LayoutError("chain %d lists %d flops but announces %d" % (chain["index"], len(chain["flops"]), chain["length"]))
    return chains


# VERILOG NETLIST
def read_netlist_cells(path):
    if not os.path.exists(path):
        raise LayoutError("no netlist at %s" % path)
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    with open(path) as stream:
        text = stream.read()
    for match in pattern.finditer(text):
        master, name = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[plain(name)] = {"master": master, "escaped": name}
    if not cells:
        raise LayoutError("no cell found in %s" % path)
    return cells
