#!/usr/bin/env python3
import argparse
import csv
import gzip
import re
import sys
from decimal import Decimal
from pathlib import Path

SCALE = Decimal("1.08")
SCALED_METALS = {2, 3, 4, 5}
SHOWN = 40

problems = []


def fail(message):
    problems.append(message)
    if len(problems) <= SHOWN:
        print(f"kit_qa: FAIL {message}")


def read_text(path):
    data = path.read_bytes()
    return gzip.decompress(data) if data[:2] == b"\x1f\x8b" else data


# CELL GROUPS
SCAN = re.compile(rb'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
CELL_HEAD = re.compile(rb"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*$")


def cell_groups(data):
    """Each cell of the library as (name, first byte, byte after the line of its closing brace)."""
    cells, depth, opened = [], 0, 0
    for match in SCAN.finditer(data):
        token = match.group()
        if token == b"{":
            depth += 1
            if depth == 2:
                opened = match.start()
        elif token == b"}":
            if depth == 2:
                start = data.rfind(b"\n", 0, opened) + 1
                head = CELL_HEAD.match(data, start, opened)
                if head:
                    end = data.find(b"\n", match.end()) + 1 or len(data)
                    cells.append((head.group(1).decode(), start, end))
            depth -= 1
    if depth:
        raise ValueError("unbalanced braces")
    return cells


def outside_cells(data, cells):
    pieces, at = [], 0
    for _, start, end in cells:
        pieces.append(data[at:start])
        at = end
    return b"".join(pieces + [data[at:]])


# BANNED LIST, FROM THE INSTALLED LIBERTY
DRIVE_NAME = re.compile(r"([A-Z0-9]+)x(p?\d+(?:p\d+)?f?)([A-Z]*)_ASAP7_75t_SL")
PIN = re.compile(rb"\bpin\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)")
PIN_FUNCTION = re.compile(rb"\b(direction|function|state_function)\s*:\s*\"?([^\";]*)")
STORAGE = re.compile(rb"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell\s*:", re.M)


def expected_banned(slvt_files):
    """{cell: reason} for each corner, from names, pin functions and storage groups."""
    per_corner = {}
    for path, corner in slvt_files:
        data = read_text(path)
        families = per_corner.setdefault(corner, {})
        for name, start, end in cell_groups(data):
            text = data[start:end]
            match = DRIVE_NAME.fullmatch(name)
            if not match:
                fail(f"{path.name}: cannot read a drive strength from {name}")
                continue
            drive = match[2].rstrip("f").replace("p", ".")
            pins = tuple(sorted((pin, tuple(sorted(PIN_FUNCTION.findall(body)))) for pin, body in PIN.findall(text)))
            families.setdefault((match[1], match[3]), []).append((float(drive), name, pins, bool(STORAGE.search(text))))

    banned = {}
    for corner, families in per_corner.items():
        found = {}
        for family, members in families.items():
            if len({pins for _, _, pins, _ in members}) != 1:
                fail(f"family {family[0]}x*{family[1]} at {corner} mixes pins or functions")
            members.sort()
            found[members[0][1]] = "smallest-drive"
            found.update((name, "sequential") for _, name, _, storage in members if storage)
        if banned and found != banned:
            fail(f"corner {corner} gives another banned list")
        banned = banned or found
    return banned


def check_banned_lists(kit, banned):
    listed = (kit / "banned.txt").read_text().splitlines()
    if listed != sorted(banned):
        for cell in sorted(set(banned) - set(listed)):
            fail(f"banned.txt lacks {cell}")
        for cell in sorted(set(listed) - set(banned)):
            fail(f"banned.txt lists {cell}, which is not banned")
        if set(listed) == set(banned):
            fail("banned.txt is not sorted or has repeats")
    with open(kit / "banned_families.csv", newline="") as table:
        rows = {row["banned_cell"]: row["reason"] for row in csv.DictReader(table)}
    if rows != banned:
        fail("banned_families.csv does not give the banned cells with their reasons")


# LIBERTY COPIES
SLVT_NAME = re.compile(rb"_ASAP7_75t_SL(?!\w)")
WORD_BEFORE = re.compile(rb"\w*$")


def slvt_names(data):
    names = set()
    for match in SLVT_NAME.finditer(data):
        stem = WORD_BEFORE.search(data, max(0, match.start() - 64), match.start())
        names.add(stem.group().decode() + "_ASAP7_75t_SL")
    return names


def check_library(path, copy, banned):
    if not copy.is_file():
        fail(f"{copy} is missing")
        return 0
    if (copy.read_bytes()[:2] == b"\x1f\x8b") != copy.name.endswith(".gz"):
        fail(f"{copy.name}: compression does not match the name")
    installed_data, copy_data = read_text(path), read_text(copy)
    for cell in sorted(slvt_names(copy_data) & set(banned)):
        fail(f"banned {cell} in {copy.name}")
    if installed_data == copy_data:
        return 0

    installed_cells, copy_cells = cell_groups(installed_data), cell_groups(copy_data)
    expected = [cell for cell in installed_cells if cell[0] not in banned]
    if [cell[0] for cell in copy_cells] != [cell[0] for cell in expected]:
        fail(f"{copy.name}: the cells are not the installed ones less the banned ones")
    else:
        for (name, start, end), (_, copy_start, copy_end) in zip(expected, copy_cells):
            if installed_data[start:end] != copy_data[copy_start:copy_end]:
                fail(f"{copy.name}: cell {name} differs from the installed one")
    if outside_cells(installed_data, installed_cells) != outside_cells(copy_data, copy_cells):
        fail(f"{copy.name}: text outside the cell groups differs")
    return len(installed_cells) - len(copy_cells)


# The view of the banned cells holds exactly the installed file's banned cells, as installed.
def check_banned_view(path, view, banned):
    if not view.is_file():
        fail(f"{view} is missing")
        return
    installed_data, view_data = read_text(path), read_text(view)
    installed_cells, view_cells = cell_groups(installed_data), cell_groups(view_data)
    expected = [cell for cell in installed_cells if cell[0] in banned]
    if [cell[0] for cell in view_cells] != [cell[0] for cell in expected]:
        fail(f"banned/{view.name}: the cells are not the installed file's banned ones")
        return
    for (name, start, end), (_, view_start, view_end) in zip(expected, view_cells):
        if installed_data[start:end] != view_data[view_start:view_end]:
            fail(f"banned/{view.name}: cell {name} differs from the installed one")
    if outside_cells(installed_data, installed_cells) != outside_cells(view_data, view_cells):
        fail(f"banned/{view.name}: text outside the cell groups differs")


# CAPACITANCE
def scaled_correctly(installed, copy):
    """The copy's figure is 1.08 times the installed one, rounded to the digits it prints."""
    old, new = Decimal(installed), Decimal(copy)
    if old == 0:
        return new == 0
    places = Decimal(1).scaleb(new.as_tuple().exponent)
    enough_digits = len(new.normalize().as_tuple().digits) >= len(old.normalize().as_tuple().digits)
    return enough_digits and abs(new - old * SCALE) <= places / 2


def compare_tokens(name, number, old_line, new_line, scaled_fields):
    old_tokens, new_tokens = old_line.split(), new_line.split()
    if len(old_tokens) != len(new_tokens) or re.sub(r"\S+", "", old_line) != re.sub(r"\S+", "", new_line):
        fail(f"{name} line {number}: the line changed shape")
        return 0
    scaled = 0
    for index, (old, new) in enumerate(zip(old_tokens, new_tokens)):
        if index in scaled_fields and Decimal(old) != 0:
            scaled += 1
            if not scaled_correctly(old, new):
                fail(f"{name} line {number}: capacitance {new} is not {SCALE} x {old} ({scaled_fields[index]})")
        elif old != new:
            fail(f"{name} line {number}: {new} should be {old} as installed")
    return scaled


def check_set_rc(installed, copy):
    old_lines, new_lines = installed.read_text().splitlines(), copy.read_text().splitlines()
    if len(old_lines) != len(new_lines):
        fail(f"setRC.tcl has {len(new_lines)} lines, not {len(old_lines)}")
        return 0
    scaled = 0
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        tokens = old.split()
        layer = re.fullmatch(r"M(\d+)", tokens[2]) if tokens[:2] == ["set_layer_rc", "-layer"] else None
        fields = {}
        if layer and int(layer[1]) in SCALED_METALS and "-capacitance" in tokens:
            fields[tokens.index("-capacitance") + 1] = f"M{layer[1]}"
        scaled += compare_tokens("setRC.tcl", number, old, new, fields)
    return scaled


def check_rules(installed, copy):
    old_lines, new_lines = installed.read_text().splitlines(), copy.read_text().splitlines()
    if len(old_lines) != len(new_lines):
        fail(f"rcx_patterns.rules has {len(new_lines)} lines, not {len(old_lines)}")
        return 0
    scaled, table, rows = 0, "", 0
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        fields = {}
        if rows:
            metal, kind = re.match(r"Metal (\d+) (\w+)", table).groups()
            if int(metal) in SCALED_METALS and kind != "RESOVER":
                fields = {1: table, 2: table}
            rows -= 1
        elif old.startswith("Metal "):
            table = old
        elif old.startswith("DIST count "):
            rows = int(old.split()[2])
        scaled += compare_tokens("rcx_patterns.rules", number, old, new, fields)
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path, help="installed ASAP7 platform folder")
    parser.add_argument("--kit", required=True, type=Path, help="folder of the updated copy")
    parser.add_argument("libraries", nargs="+", type=Path, help="installed standard-cell Liberty files")
    args = parser.parse_args()

    slvt = []
    for path in args.libraries:
        match = re.search(r"_SLVT_(SS|TT|FF)_", path.name)
        if match:
            slvt.append((path, match[1]))
    banned = expected_banned(slvt)
    if not banned:
        fail("no banned cells found in the installed SLVT Liberty")
    check_banned_lists(args.kit, banned)

    removed = 0
    for path in args.libraries:
        removed += check_library(path, args.kit / "lib" / path.name, banned)
    if removed != len(banned) * len({corner for _, corner in slvt}):
        fail(f"{removed} cell groups removed, not one for each banned cell at each corner")

    for path, _ in slvt:
        check_banned_view(path, args.kit / "banned" / path.name, banned)

    set_rc = check_set_rc(args.platform / "setRC.tcl", args.kit / "setRC.tcl")
    rules = check_rules(args.platform / "rcx_patterns.rules", args.kit / "rcx_patterns.rules")
    if set_rc != len(SCALED_METALS) or not rules:
        fail(f"scaled {set_rc} setRC.tcl and {rules} rule capacitances")

    if problems:
        print(f"kit_qa: FAIL {len(problems)} problem{'s' * (len(problems) != 1)} in {args.kit}")
        return 1
    print(f"kit_qa: PASS {len(banned)} banned cells, {removed} cell groups removed from {len(args.libraries)} files, "
          f"{set_rc} setRC.tcl and {rules} rule capacitances scaled by {SCALE}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, ArithmeticError) as error:
        print(f"kit_qa: FAIL cannot check the copy: {error!r}")
        sys.exit(1)
