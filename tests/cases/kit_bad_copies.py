#!/usr/bin/env python3
# Two deliberate faults in copies of the updated kit, for the kit QA to find. In banned_back one banned
# SLVT cell is put back into its TT file, and in m3_unscaled one M3 coupling capacitance of the extraction
# rules keeps its installed figure. Every other file is a link to the good copy.
import argparse
import gzip
import shutil
import sys
from pathlib import Path

BANNED_CELL = "INVxp33_ASAP7_75t_SL"
LIBRARY = "asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz"
RULES_TABLE = "Metal 3 OVER 0"


def linked_copy(good, folder):
    for path in good.rglob("*"):
        if path.is_file():
            target = folder / path.relative_to(good)
            target.parent.mkdir(parents=True, exist_ok=True)
            target.symlink_to(path.resolve())


def cell_text(library, cell):
    lines = gzip.decompress(library.read_bytes()).decode().splitlines(keepends=True)
    head = f"  cell ({cell}) {{\n"
    if head not in lines:
        sys.exit(f"kit_bad_copies: {cell} is not in {library}")
    start = lines.index(head)
    end = start + 1
    while not lines[end].startswith("  cell (") and lines[end] != "}\n":
        end += 1
    return "".join(lines[start:end])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--kit", required=True, type=Path, help="good copy of the updated kit")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    if BANNED_CELL not in (args.kit / "banned.txt").read_text().split():
        sys.exit(f"kit_bad_copies: {BANNED_CELL} is not banned, so putting it back is no fault")
    shutil.rmtree(args.out, ignore_errors=True)

    # BANNED CELL PUT BACK
    folder = args.out / "banned_back"
    linked_copy(args.kit, folder)
    target = folder / "lib" / LIBRARY
    text = gzip.decompress(target.read_bytes()).decode()
    closing = text.rindex("}\n")
    text = text[:closing] + cell_text(args.platform / "lib" / "NLDM" / LIBRARY, BANNED_CELL) + text[closing:]
    target.unlink()
    target.write_bytes(gzip.compress(text.encode(), mtime=0))

    # M3 CAPACITANCE LEFT AS INSTALLED
    folder = args.out / "m3_unscaled"
    linked_copy(args.kit, folder)
    installed = (args.platform / "rcx_patterns.rules").read_text().splitlines(keepends=True)
    target = folder / "rcx_patterns.rules"
    lines = target.read_text().splitlines(keepends=True)
    row = installed.index(RULES_TABLE + "\n") + 2
    old_fields, new_fields = installed[row].split(" "), lines[row].split(" ")
    new_fields[1] = old_fields[1]
    lines[row] = " ".join(new_fields)
    target.unlink()
    target.write_text("".join(lines))
    print(f"kit_bad_copies: {BANNED_CELL} back in {LIBRARY}; line {row + 1} of the rules ({RULES_TABLE}) unscaled")


if __name__ == "__main__":
    main()
