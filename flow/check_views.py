import argparse
import csv
import re
import sys

failures = 0


def verdict(name, passed, detail):
    global failures
    print(f"views: {'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def some(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def nm(text):
    return round(float(text) * 1000)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


# LEF
def read_lef(path):
    tokens = []
    with open(path) as lef:
        for line in lef:
            tokens += line.split("#", 1)[0].replace(";", " ; ").split()
    size = None
    pins = {}
    obstructions = {}
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    pin = None
    layer = None
    in_obstructions = False
    while position < len(tokens):
        word = tokens[position]
        if word == "SIZE":
            words = statement()
            size = (nm(words[1]), nm(words[3]))
        elif word == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[tokens[position + 1]] = pin
            position += 2
        elif word in ("DIRECTION", "USE") and pin is not None:
            pin[word.lower()] = statement()[1]
        elif word == "LAYER":
            layer = statement()[1]
        elif word == "RECT":
            words = statement()[1:]
            if words[0] == "MASK":
                words = words[2:]
            rect = tuple(nm(value) for value in words[:4])
            if in_obstructions:
                obstructions.setdefault(layer, []).append(rect)
            else:
                pin["shapes"].append((layer, rect))
        elif word == "OBS":
            in_obstructions = True
            position += 1
        elif word == "END" and position + 1 < len(tokens) and tokens[position + 1] in pins:
            pin = None
            position += 2
        elif word in ("POLYGON", "VIA"):
            raise ValueError(f"{path}: {word} shapes are not read")
        else:
            position += 1
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions


# DEF
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    scale = None
    die = None
    pins = {}
    section = []
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1000 / int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                section = [line]
            elif section:
                if line.startswith("END PINS"):
                    break
                section.append(line)
    if scale is None or die is None or not section:
        raise ValueError(f"{path}: no units, die area or pins")
    die = tuple(round(value * scale) for value in die[:4])

    for entry in " ".join(section[1:]).split(";"):
        words = entry.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT" or (word == "LAYER" and not ports):
                ports.append({"rects": [], "at": None})
            if word == "LAYER":
                ports[-1]["rects"].append((words[index + 1], [int(value) for value in words[index + 2:index + 6]]))
                index += 6
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1]["at"] = (int(words[index + 1]), int(words[index + 2]), words[index + 3])
                index += 4
            elif word in ("DIRECTION", "USE"):
                pin[word.lower()] = words[index + 1]
                index += 2
            elif word in ("POLYGON", "VIA"):
                raise ValueError(f"{path}: {name} has {word} shapes, which are not read")
            else:
                index += 1
        for port in ports:
            if port["at"] is None:
                raise ValueError(f"{path}: {name} is not placed")
            x, y, orient = port["at"]
            for layer, (x1, y1, x2, y2) in port["rects"]:
                xa, ya = ORIENT[orient](x1, y1)
                xb, yb = ORIENT[orient](x2, y2)
                rect = (min(xa, xb) + x, min(ya, yb) + y, max(xa, xb) + x, max(ya, yb) + y)
                pin["shapes"].append((layer, tuple(round(value * scale) for value in rect)))
        pins[name] = pin
    return die, pins


def edges(shapes, die):
    x1, y1, x2, y2 = die
    found = set()
    for _, (a, b, c, d) in shapes:
        if a == x1:
            found.add("west")
        if c == x2:
            found.add("east")
        if b == y1:
            found.add("south")
        if d == y2:
            found.add("north")
    return "+".join(sorted(found)) or "inside"


# NETLIST
def read_netlist(path, top):
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            for bit in expand(name.strip().lstrip("\\"), msb or None, lsb or None):
                ports[bit] = direction
    if not ports:
        raise ValueError(f"{path}: {top} has no ports")
    return ports


# LIBERTY
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_liberty(path):
    with open(path) as library:
        tokens = [token.strip('"') for token in TOKEN.findall(library.read())
                  if not token.startswith("/*") and not token.startswith("\\")]
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                items.append((name, tokens[position + 1], None))
                position += 2
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((name, arguments, group()))
                    position += 1
                else:
                    items.append((name, arguments, None))
            else:
                raise ValueError(f"{path}: cannot read near '{name} {tokens[position]}'")
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return items

    items = group()
    if len(items) != 1 or items[0][0] != "library":
        raise ValueError(f"{path}: not one library")
    return items[0][2]


def children(items, kind):
    return [(arguments, body) for name, arguments, body in items if name == kind and body is not None]


def attribute(items, key):
    for name, value, body in items:
        if name == key and body is None:
            return value
    return None


def first_value(body):
    values = [arguments for name, arguments, _ in body if name == "values"]
    return float(values[0][0].split(",")[0]) if values else None


def read_liberty(path):
    library = parse_liberty(path)
    types = {}
    for arguments, body in children(library, "type"):
        types[arguments[0]] = (attribute(body, "bit_from"), attribute(body, "bit_to"))
    cells = children(library, "cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    cell_name, cell = cells[0][0][0], cells[0][1]

    pins = {}
    groups = [(arguments[0], body) for arguments, body in children(cell, "pin")]
    for arguments, body in children(cell, "bus"):
        bus_type = attribute(body, "bus_type")
        if bus_type not in types:
            raise ValueError(f"{path}: bus {arguments[0]} has no type")
        for bit in expand(arguments[0], *types[bus_type]):
            pins[bit] = {"direction": attribute(body, "direction"), "timing": []}
        groups += [(pin_arguments[0], pin_body) for pin_arguments, pin_body in children(body, "pin")]
    for name, body in groups:
        timing = [group for _, group in children(body, "timing")]
        pins[name] = {"direction": attribute(body, "direction"), "timing": timing}
    supplies = {arguments[0] for arguments, _ in children(cell, "pg_pin")}
    return cell_name, pins, supplies


# The longest delay of the arcs of a kind, read at the first entry of each table, or None.
def longest(pin, kinds, tables):
    found = []
    for timing in pin["timing"]:
        if attribute(timing, "timing_type") in kinds:
            for name, _, body in timing:
                if name in tables and body is not None and first_value(body) is not None:
                    found.append(first_value(body))
    return max(found) if found else None


def clock_to_output(pin):
    return pin and longest(pin, ("rising_edge", "falling_edge"), ("cell_rise", "cell_fall"))


def setup(pin):
    return pin and longest(pin, ("setup_rising", "setup_falling"), ("rise_constraint", "fall_constraint"))


# CHECKS
def check(arguments):
    lef_size, lef_pins, obstructions = read_lef(arguments.lef)
    die, def_pins = read_def(arguments.def_file)
    netlist = read_netlist(arguments.netlist, arguments.top)
    models = {}
    for path in arguments.liberty:
        match = re.search(r"_([a-z]+)_([a-z]+)\.lib$", path)
        if not match:
            raise ValueError(f"{path}: the name gives no mode and corner")
        cell_name, pins, supplies = read_liberty(path)
        if cell_name != arguments.top:
            raise ValueError(f"{path}: the cell is {cell_name}, not {arguments.top}")
        models[match.groups()] = (path, pins, supplies)

    # Pin sets
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    sets = [("netlist", set(netlist))] + [(path, set(pins)) for path, pins, _ in models.values()]
    for label, names in sets:
        verdict("pins", names == lef_signals,
                f"{label} has {len(names)} ports" if names == lef_signals else
                f"{label} against the LEF: missing {some(lef_signals - names) or 'none'}, "
                f"extra {some(names - lef_signals) or 'none'}")

    wrong = [name for name in lef_signals & set(netlist)
             if lef_pins[name]["direction"].lower() != netlist[name]]
    for path, pins, _ in models.values():
        wrong += [f"{name} in {path}" for name in lef_signals & set(pins)
                  if (pins[name]["direction"] or "").lower() != lef_pins[name]["direction"].lower()]
    verdict("directions", not wrong, f"{some(wrong)} differ" if wrong else "the LEF, netlist and models agree")

    # Supplies
    on_top = {name for name in lef_supplies
              if any(layer == arguments.supply_layer for layer, _ in lef_pins[name]["shapes"])}
    uses = {lef_pins[name]["use"] for name in on_top}
    verdict("supplies", uses == {"POWER", "GROUND"} and on_top == lef_supplies,
            f"{some(on_top) or 'none'} on {arguments.supply_layer}, of supply pins {some(lef_supplies) or 'none'}")
    for path, _, supplies in models.values():
        if supplies != lef_supplies:
            verdict("supplies", False, f"{path} has supply pins {some(supplies) or 'none'}")

    # Outline and obstructions
    die_size = (die[2] - die[0], die[3] - die[1])
    verdict("size", lef_size == die_size and die[:2] == (0, 0),
            f"LEF {lef_size[0] / 1000} x {lef_size[1] / 1000} um, DEF die {die}")
    open_layers = [layer for layer in arguments.blocked
                   if (0, 0, lef_size[0], lef_size[1]) not in obstructions.get(layer, [])]
    verdict("obstructions", not open_layers,
            f"{some(open_layers)} not blocked over the die" if open_layers else
            f"{', '.join(arguments.blocked)} blocked over the die")

    # Pin edges and shapes
    moved = 0
    for name in sorted(lef_signals):
        if name not in def_pins:
            verdict("edge " + name, False, "not in the DEF")
            moved += 1
            continue
        lef_edge = edges(lef_pins[name]["shapes"], (0, 0) + lef_size)
        def_edge = edges(def_pins[name]["shapes"], die)
        if lef_edge != def_edge or lef_edge == "inside":
            verdict("edge " + name, False, f"{lef_edge} in the LEF, {def_edge} in the DEF")
            moved += 1
        elif sorted(lef_pins[name]["shapes"]) != sorted(def_pins[name]["shapes"]):
            verdict("edge " + name, False,
                    f"shapes {lef_pins[name]['shapes']} in the LEF, {def_pins[name]['shapes']} in the DEF")
            moved += 1
    if not moved:
        verdict("edges", True, f"{len(lef_signals)} pins on the same edges and shapes as in the DEF")

    # South order
    south = []
    for name in lef_signals:
        shapes = lef_pins[name]["shapes"]
        if edges(shapes, (0, 0) + lef_size) == "south":
            layer, (x1, _, x2, _) = shapes[0]
            south.append(((x1 + x2) / 2, name, layer))
    south.sort()
    for path in arguments.port_order:
        with open(path) as order_file:
            rows = list(csv.DictReader(line for line in order_file if not line.startswith("#")))
        if not rows or not {"port", "x_um", "layer"} <= set(rows[0]):
            raise ValueError(f"{path}: no port, x_um and layer columns")
        expected = [row["port"] for row in rows]
        found = [name for _, name, _ in south]
        if found != expected:
            first = next((index for index, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]),
                         min(len(found), len(expected)))
            verdict("south_order", False, f"{path}: {len(found)} south pins in the LEF against {len(expected)}, "
                    f"first difference at place {first}")
            continue
        off = [row["port"] for row, (x, _, layer) in zip(rows, south)
               if abs(nm(row["x_um"]) - x) > 1 or row["layer"] != layer]
        verdict("south_order", not off, f"{path}: {some(off)} off their place or layer" if off else
                f"{path}: {len(found)} south pins in order")

    # Constraints
    for path in arguments.sdc:
        with open(path) as constraints:
            text = constraints.read()
        unresolved = re.findall(r"^.*(?:^\s*source\s|/opt/signoff).*$", text, re.M)
        clocks = len(re.findall(r"^create_clock\b", text, re.M))
        verdict("sdc " + path, not unresolved and clocks > 0,
                f"not self-contained: {unresolved[0]}" if unresolved else f"{clocks} clocks, self-contained")
    for path in arguments.read_log:
        with open(path) as log:
            lines = log.read().splitlines()
        read = [line for line in lines if line.startswith("views: read ")]
        unmatched = [line for line in lines if re.search(r"WARNING STA-\d+\] .*(not found|does nothing)", line)]
        errors = [line for line in lines if re.match(r"\[?ERROR|Error:", line)]
        bad = unmatched + errors + ([] if read else [f"{path} ends before the constraints are read"])
        verdict("sdc_read " + path, not bad, "; ".join(bad[:3]) if bad else read[0][len("views: "):])

    # Corners
    order = {"ss": 0, "tt": 1, "ff": 2}
    for mode in sorted({mode for mode, _ in models}):
        corners = sorted((corner for model_mode, corner in models if model_mode == mode), key=order.get)
        outputs = [name for name in lef_signals if lef_pins[name]["direction"] == "OUTPUT"]
        inputs = [name for name in lef_signals if lef_pins[name]["direction"] == "INPUT"]
        timed = {corner: models[(mode, corner)][1] for corner in corners}
        slowest = timed[corners[0]]
        worst_output = max(outputs, key=lambda name: clock_to_output(slowest.get(name)) or 0)
        worst_input = max(inputs, key=lambda name: setup(slowest.get(name)) or -1e9)
        for label, name, measure in (("clock-to-output", worst_output, clock_to_output), ("setup", worst_input, setup)):
            figures = ", ".join(f"{corner} {measure(timed[corner].get(name))}" for corner in corners)
            print(f"views: {mode} {label} of {name} (ps): {figures}")
        for slow, fast in zip(corners, corners[1:]):
            reversed_pins = [name for name in outputs
                             if clock_to_output(timed[slow].get(name)) is not None
                             and not clock_to_output(timed[slow][name]) > (clock_to_output(timed[fast].get(name)) or 0)]
            verdict(f"corners {mode}", not reversed_pins,
                    f"{some(reversed_pins)} not slower at {slow} than at {fast}" if reversed_pins else
                    f"every output slower at {slow} than at {fast}")


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views of a block to one another.")
    parser.add_argument("--top", default="snipe_rce")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--port-order", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--read-log", nargs="+", required=True)
    parser.add_argument("--blocked", nargs="+", default=[f"M{index}" for index in range(1, 8)])
    parser.add_argument("--supply-layer", default="M9")
    arguments = parser.parse_args()
    try:
        check(arguments)
    except Exception as error:
        verdict("read", False, f"{type(error).__name__}: {error}")
    print(f"views: {'FAIL' if failures else 'PASS'}, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
