#!/usr/bin/env python3
import argparse
import csv
import gzip
import re
import shutil
import sys
import time
from decimal import Decimal
from pathlib import Path

SCALE = Decimal("1.08")
SCALED_METALS = (2, 3, 4, 5)
SLVT = "SLVT"
LIBRARY_FILE = re.compile(r"^asap7sc7p5t_(?P<group>[A-Z]+)_(?P<vt>[A-Z]+)_(?P<corner>[A-Z]+)_nldm_\d+\.lib(\.gz)?$")

# The lower-case f in BUFx4f belongs to the drive name. An upper-case tail (ICGx4DC) marks another cell
# design and so another family.
SLVT_CELL = re.compile(r"^(?P<stem>[A-Z0-9]+)x(?P<drive>p\d+|\d+(?:p\d+)?f?)(?P<variant>[A-Z]*)_ASAP7_75t_SL$")

# Clock gates count as sequential: they hold a latch, which the kit models as a statetable.
STATE_GROUPS = ("ff", "ff_bank", "latch", "latch_bank", "statetable")
PIN_FUNCTIONS = ("direction", "function", "state_function", "three_state", "x_function",
                 "clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")


class KitError(Exception):
    pass


# LIBERTY
SCAN = re.compile(rb'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
HEAD = re.compile(rb"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*(?:,[^)]*)?\)\s*$")
ATTRIBUTE = re.compile(rb'(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;')


def read_text(path):
    data = Path(path).read_bytes()
    return gzip.decompress(data) if data[:2] == b"\x1f\x8b" else data


class Group:
    def __init__(self, data, depth, opened, closed):
        self.depth = depth
        self.opened = opened
        self.closed = closed
        self.start = data.rfind(b"\n", 0, opened) + 1
        self.head = data[self.start:opened]
        match = HEAD.match(self.head)
        self.kind = match.group(1).decode() if match else ""
        self.name = match.group(2).decode() if match else ""
        self.children = []

    def own_text(self, data):
        pieces, at = [], self.opened + 1
        for child in self.children:
            pieces.append(data[at:child.start])
            at = child.closed + 1
        pieces.append(data[at:self.closed])
        return b"".join(pieces)

    def attributes(self, data):
        return {key.decode(): value.strip(b'"').decode() for key, value in ATTRIBUTE.findall(self.own_text(data))}


def parse_groups(data, deepest=4):
    stack, found = [], []
    for match in SCAN.finditer(data):
        token = match.group()
        if token == b"{":
            stack.append(match.start())
        elif token == b"}":
            if not stack:
                raise KitError(f"unmatched '}}' at byte {match.start()}")
            opened = stack.pop()
            if len(stack) < deepest:
                found.append(Group(data, len(stack) + 1, opened, match.start()))
    if stack:
        raise KitError(f"{len(stack)} groups left open at the end")
    found.sort(key=lambda group: group.opened)
    parents = []
    for group in found:
        del parents[group.depth - 1:]
        if parents:
            parents[-1].children.append(group)
        parents.append(group)
    return [group for group in found if group.depth == 1]


def cell_span(data, cell):
    """Whole lines from the cell's head to its closing brace, so that removal leaves no blank line."""
    end = data.find(b"\n", cell.closed) + 1 or len(data)
    if data[cell.start:cell.opened].lstrip()[:4] != b"cell" or data[cell.closed + 1:end].strip():
        raise KitError(f"cell {cell.name} does not sit on lines of its own")
    return cell.start, end


class Cell:
    def __init__(self, data, group):
        self.name = group.name
        self.span = cell_span(data, group)
        pins, states = [], []
        for child in group.children:
            if child.kind == "pin":
                attributes = child.attributes(data)
                pins.append((child.name,) + tuple(attributes.get(key, "") for key in PIN_FUNCTIONS))
            elif child.kind in STATE_GROUPS:
                states.append((child.head.strip(), b" ".join(child.own_text(data).split())))
        gating = group.attributes(data).get("clock_gating_integrated_cell", "")
        self.sequential = bool(states or gating)
        self.signature = (tuple(sorted(pins)), tuple(sorted(states)), gating)


def read_cells(data):
    libraries = parse_groups(data)
    if len(libraries) != 1 or libraries[0].kind != "library":
        raise KitError("expected exactly one library group")
    return [Cell(data, group) for group in libraries[0].children if group.kind == "cell"]


# BANNED CELLS
def drive_order(drive):
    return float(drive.rstrip("f").replace("p", ".")), drive.endswith("f")


def find_banned(cells):
    """Return {family: {"drives": [...], "banned": {cell: reason}}} for one corner's SLVT cells."""
    families = {}
    for cell in cells.values():
        match = SLVT_CELL.match(cell.name)
        if not match:
            raise KitError(f"no drive strength in the name {cell.name}")
        family = f"{match['stem']}x*{match['variant']}"
        families.setdefault(family, []).append((drive_order(match["drive"]), "x" + match["drive"], cell))

    result = {}
    for family, members in sorted(families.items()):
        members.sort(key=lambda member: member[0])
        signatures = {member[2].signature for member in members}
        if len(signatures) != 1:
            names = " ".join(member[2].name for member in members)
            raise KitError(f"family {family} mixes functions or pins: {names}")
        if len(members) > 1 and members[0][0] == members[1][0]:
            raise KitError(f"family {family} has two cells of its smallest drive")

        # A family of one cell loses that cell: its only drive is also its smallest.
        banned = {members[0][2].name: "smallest-drive"}
        for _, _, cell in members:
            if cell.sequential:
                banned[cell.name] = "sequential"
        result[family] = {"drives": [member[1] for member in members], "banned": banned}
    return result


# LAYER RC
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def scale_number(text):
    """The exact decimal product, written in the style of the original figure."""
    value = Decimal(text) * SCALE
    if value == 0:
        return text
    value = value.normalize()
    if "e" not in text.lower():
        return format(value, "f")
    sign, digits, _ = value.as_tuple()
    mantissa = str(digits[0]) + ("." + "".join(map(str, digits[1:])) if len(digits) > 1 else "")
    marker = "E" if "E" in text else "e"
    return f"{'-' if sign else ''}{mantissa}{marker}{value.adjusted():+03d}"


# set_wire_rc stays as it is, because it feeds only placement estimates, which an ECO on the routed database never uses.
LAYER_RC = re.compile(r"^(set_layer_rc\s+-layer\s+M(\d+)\b.*?-capacitance\s+)(\S+)(.*)$", re.S)


def update_set_rc(text):
    lines, scaled = [], 0
    for line in text.splitlines(keepends=True):
        match = LAYER_RC.match(line)
        if match and int(match[2]) in SCALED_METALS:
            line = match[1] + scale_number(match[3]) + match[4]
            scaled += 1
        lines.append(line)
    if scaled != len(SCALED_METALS):
        raise KitError(f"setRC.tcl: found {scaled} of the {len(SCALED_METALS)} capacitances to scale")
    return "".join(lines), scaled


# A table row holds the spacing, the coupling and the fringe capacitance, and the resistance. RESOVER
# tables hold resistance alone and are copied as they are.
RULES_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
RULES_TABLE = re.compile(r"^DIST count (\d+) width \S+$")
RULES_FIXED = re.compile(r"^(|Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate .*|DensityModel \d+"
                         r"|WIDTH Table \d+ entries:.*|END DensityModel \d+)$")


def update_rules(text):
    lines, scaled = [], 0
    metal, kind, rows_left = None, None, None
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        body = line.rstrip("\n")
        header = RULES_HEADER.match(body)
        table = RULES_TABLE.match(body)
        if rows_left:
            fields = body.split(" ")
            if len(fields) != 4 or not all(NUMBER.fullmatch(field) for field in fields):
                raise KitError(f"rcx_patterns.rules line {number}: expected four numbers")
            if metal in SCALED_METALS and kind != "RESOVER":
                for column in (1, 2):
                    if Decimal(fields[column]) != 0:
                        fields[column] = scale_number(fields[column])
                        scaled += 1
                line = " ".join(fields) + "\n"
            rows_left -= 1
        elif header:
            metal, kind = int(header[1]), header[2]
        elif table:
            rows_left = int(table[1])
        elif body == "END DIST" or RULES_FIXED.match(body):
            pass
        else:
            raise KitError(f"rcx_patterns.rules line {number}: cannot read '{body}'")
        lines.append(line)
    if rows_left:
        raise KitError("rcx_patterns.rules ends inside a table")
    return "".join(lines), scaled


# OUTPUT
def write_library(path, data, compressed):
    if compressed:
        # A fixed time stamp and no name in the header keep the copy's bytes, and so its hash, repeatable.
        with open(path, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as packed:
            packed.write(data)
    else:
        path.write_bytes(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path, help="installed ASAP7 platform folder")
    parser.add_argument("--out", required=True, type=Path, help="folder for the updated copy")
    parser.add_argument("libraries", nargs="+", type=Path, help="standard-cell Liberty files the design reads")
    args = parser.parse_args()
    started = time.monotonic()

    # Installed Liberty
    slvt_data, slvt_cells, per_corner = {}, {}, {}
    for path in args.libraries:
        match = LIBRARY_FILE.match(path.name)
        if not match:
            raise KitError(f"{path.name} is not a standard-cell Liberty file name")
        if match["vt"] == SLVT:
            data = read_text(path)
            cells = read_cells(data)
            slvt_data[path], slvt_cells[path] = data, cells
            corner = per_corner.setdefault(match["corner"], {})
            for cell in cells:
                if cell.name in corner:
                    raise KitError(f"{cell.name} is in two {match['corner']} files")
                corner[cell.name] = cell

    # Banned cells, which every corner must agree on
    families = None
    for corner, cells in sorted(per_corner.items()):
        found = find_banned(cells)
        if families is not None and found != families:
            raise KitError(f"corner {corner} gives another banned list")
        families = found
    if not families:
        raise KitError("no SLVT Liberty among the inputs")
    banned = {cell: reason for family in families.values() for cell, reason in family["banned"].items()}

    library_out = args.out / "lib"
    library_out.mkdir(parents=True, exist_ok=True)
    (args.out / "banned.txt").write_text("".join(cell + "\n" for cell in sorted(banned)))
    with open(args.out / "banned_families.csv", "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["family", "drives", "banned_cell", "reason"])
        for family, entry in families.items():
            for cell, reason in sorted(entry["banned"].items()):
                writer.writerow([family, " ".join(entry["drives"]), cell, reason])

    # Liberty copies, under the installed names and with the installed compression
    for path in args.libraries:
        target = library_out / path.name
        if path not in slvt_data:
            shutil.copyfile(path, target)
            continue
        data, removed, kept, at = slvt_data[path], 0, [], 0
        for cell in slvt_cells[path]:
            if cell.name in banned:
                kept.append(data[at:cell.span[0]])
                at = cell.span[1]
                removed += 1
        kept.append(data[at:])
        write_library(target, b"".join(kept), path.name.endswith(".gz"))
        print(f"kit: {path.name}: removed {removed} of {len(slvt_cells[path])} cells")

    # Banned cells alone, in files of the installed names under banned/. Only the comparison of the ECO with the
    # frozen database reads them, since that database still holds banned cells whose function it must know.
    banned_out = args.out / "banned"
    banned_out.mkdir(parents=True, exist_ok=True)
    for path, cells in slvt_cells.items():
        data, kept, at = slvt_data[path], [], 0
        for cell in cells:
            if cell.name not in banned:
                kept.append(data[at:cell.span[0]])
                at = cell.span[1]
        kept.append(data[at:])
        write_library(banned_out / path.name, b"".join(kept), path.name.endswith(".gz"))

    # Layer RC and extraction rules
    set_rc, set_rc_scaled = update_set_rc((args.platform / "setRC.tcl").read_text())
    (args.out / "setRC.tcl").write_text(set_rc)
    rules, rules_scaled = update_rules((args.platform / "rcx_patterns.rules").read_text())
    (args.out / "rcx_patterns.rules").write_text(rules)

    sequential = sum(reason == "sequential" for reason in banned.values())
    print(f"kit: banned {len(banned)} SLVT cells in {len(families)} families "
          f"({len(banned) - sequential} smallest drive, {sequential} sequential)")
    print(f"kit: scaled {set_rc_scaled} setRC.tcl and {rules_scaled} extraction-rule capacitances by {SCALE}")
    print(f"kit: wrote {args.out} in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError) as error:
        print(f"kit: ERROR {error}", file=sys.stderr)
        sys.exit(1)
