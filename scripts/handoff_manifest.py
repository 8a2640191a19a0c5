#!/usr/bin/env python3
"""Manifest of the KATSURA-BF hand-off views, and its committed record."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

GENERATOR = "scripts/handoff_manifest.py"
ROOT = Path(__file__).resolve().parent.parent
NAME_PATTERN = re.compile(r"^[A-Za-z0-9._-]+$")
COLUMNS = ("File", "Bytes", "SHA-256", "Corner", "Run", "Commit")

CORNER_NOTES = {
    "ss": "ss is sky130_fd_sc_hd ss_100C_1v60 with the max calibre extraction rules",
    "tt": "tt is tt_025C_1v80 with the nominal calibre rules",
    "ff": "ff is ff_n40C_1v95 with the min calibre rules",
}

NOTES = [
    "The SRAM macros have only a typical Liberty view, which every corner uses, so every figure on "
    "a path through an SRAM pin is an estimate.",
    "The timing models and the SDC files carry no driving cell on the inputs and no load on the "
    "outputs, so that no arc counts them, and the chip's own drivers and loads take their place. "
    "Otherwise the SDC files are the block's sign-off constraints, with each port delay counted from "
    "the clock pin of the register that was nearest the mean arrival at ss.",
    "write_timing_model leaves out the derates and the clock uncertainty, which the chip applies itself.",
    "An output's capacitance in the models stands for the block's own net up to the pin, which the "
    "clock-to-output tables count in their load.",
    "scan_en and scan_mode are held by case analysis in both modes, so no model has an arc on them.",
]


class Failure(Exception):
    pass


def views(design, corners, modes):
    listed = [(f"{design}.gds", "all"), (f"{design}.lef", "all"), (f"{design}.v", "all")]
    listed += [(f"{design}.{mode}.sdc", "all") for mode in modes]
    listed += [(f"{design}.{corner}.spef", corner) for corner in corners]
    listed += [(f"{design}.{mode}.{corner}.lib", corner) for mode in modes for corner in corners]
    listed.append(("trunk_plan.rst", "ss"))
    return listed


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    def git(*args):
        result = subprocess.run(["git", "-C", str(ROOT), *args], capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"git {' '.join(args)} failed: {result.stderr.strip()}")
        return result.stdout

    head = git("rev-parse", "HEAD").strip()
    return head + ("-dirty" if git("status", "--porcelain").strip() else "")


def table(rows):
    widths = [max(len(row[index]) for row in [COLUMNS, *rows]) for index in range(len(COLUMNS))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(name.ljust(width) for name, width in zip(COLUMNS, widths)).rstrip(), border]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(border)
    return lines


def render(first_line, design, run, database, database_sha, rows, corners):
    title = f"{design.upper().replace('_', '-')} hand-off views"
    lines = [first_line, "", "=" * len(title), title, "=" * len(title), ""]
    lines += [f"Written by ``make handoff`` from the routed database of run {run}",
              f"(``{database}``, sha256 {database_sha}).", ""]
    lines += table(rows)
    lines += ["", "Notes", "=====", ""]
    notes = [CORNER_NOTES[corner] + "." for corner in corners if corner in CORNER_NOTES] + NOTES
    lines += [f"- {note}" for note in notes]
    return "\n".join(lines) + "\n"


def write(args):
    folder = Path(args.views)
    corners, modes = args.corners.split(), args.modes.split()
    if not NAME_PATTERN.match(args.run):
        raise Failure(f"run name '{args.run}' must be one word")
    for corner in corners:
        if corner not in CORNER_NOTES:
            raise Failure(f"no description of corner {corner}")
    database = Path(args.database)
    if not database.is_file():
        raise Failure(f"{database} is missing")
    revision = commit()
    rows = []
    for name, corner in views(args.design, corners, modes):
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            raise Failure(f"view {path} is missing or empty")
        rows.append((name, str(path.stat().st_size), digest(path), corner, args.run, revision))
    first_line = f".. Written by {GENERATOR} from the views in {folder}; regenerate it, never edit it."
    text = render(first_line, args.design, args.run, database, digest(database), rows, corners)
    (folder / "manifest.rst").write_text(text)
    print(f"manifest of {len(rows)} views written to {folder / 'manifest.rst'} (run {args.run}, commit {revision})")


def record(args):
    folder = Path(args.views)
    source = folder / "manifest.rst"
    if not source.is_file():
        raise Failure(f"{source} is missing: run make handoff first")
    lines = source.read_text().splitlines()
    if not lines or not lines[0].startswith(f".. Written by {GENERATOR} "):
        raise Failure(f"{source} was not written by {GENERATOR}")
    borders = [index for index, line in enumerate(lines) if re.match(r"^=+(  =+){5}$", line)]
    if len(borders) != 3:
        raise Failure(f"{source}: cannot find its table")
    checked = 0
    for number in range(borders[1] + 1, borders[2]):
        cells = lines[number].split()
        if len(cells) != len(COLUMNS) or not cells[1].isdigit() or not re.match(r"^[0-9a-f]{64}$", cells[2]):
            raise Failure(f"{source}, line {number + 1}: cannot read '{lines[number]}'")
        if cells[0] != "trunk_plan.rst" and not cells[0].startswith(f"{args.design}."):
            raise Failure(f"{source} lists {cells[0]}, which is no view of {args.design}")
        path = folder / cells[0]
        if not path.is_file():
            raise Failure(f"{path} is missing")
        if path.stat().st_size != int(cells[1]) or digest(path) != cells[2]:
            raise Failure(f"{path} has changed since the manifest was written")
        checked += 1
    if checked == 0:
        raise Failure(f"{source} lists no views")
    lines[0] = f".. Written by {GENERATOR} from {source} after checking every file; regenerate it, never edit it."
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"record of {checked} views written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    actions = parser.add_subparsers(dest="action", required=True)
    writing = actions.add_parser("write", help="hash the views and write manifest.rst beside them")
    writing.add_argument("views")
    writing.add_argument("--design", required=True)
    writing.add_argument("--corners", required=True)
    writing.add_argument("--modes", required=True)
    writing.add_argument("--run", required=True, help="name of the run that built the routed database")
    writing.add_argument("--database", required=True)
    recording = actions.add_parser("record", help="check the views against their manifest and copy it")
    recording.add_argument("views")
    recording.add_argument("--design", required=True)
    recording.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        write(args) if args.action == "write" else record(args)
    except (Failure, OSError) as error:
        print(f"handoff manifest: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
