#!/usr/bin/env python3
"""Flat timing summary"""

import argparse
import hashlib
import json
import os
import re
import sys

KINDS = [
    ("top", "top to top"),
    ("top_to_tile", "top to tile"),
    ("tile_to_top", "tile to top"),
    ("tile_to_tile", "tile to tile"),
]
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}
SUMMARY_LINE = re.compile(r"^(setup|hold) worst (\S+) tns (\S+) failing (\d+)$")
GROUP_LINE = re.compile(r"^(setup|hold) group (\S+) (?:none|worst (\S+) tns (\S+) failing (\d+) from (\S+) to (\S+))$")


def parse(stem):
    """Read one session's status and log; return its figures and the reasons it can't be used."""
    run = {"stem": stem, "groups": {}, "tiles": {}, "unannotated": {}, "notes": [], "problems": [],
           "inputs": {"top netlist": "?", "top SPEF": "none", "tile netlist": "?", "tile SPEF": "?"}}
    try:
        with open(stem + ".rc") as handle:
            status = int(handle.read().strip())
        with open(stem + ".log") as handle:
            lines = [line[len("flat_timing: "):].rstrip() for line in handle if line.startswith("flat_timing: ")]
    except (OSError, ValueError) as error:
        run["problems"].append(f"no result ({error})")
        return run

    for line in lines:
        if match := re.match(r"^mode (\S+), corner (\S+)$", line):
            run["mode"], run["corner"] = match.groups()
        elif line.startswith("FAIL "):
            run["problems"].append(line[5:])
        elif line.startswith("NOTE "):
            run["notes"].append(line[5:])
        elif match := SUMMARY_LINE.match(line):
            run[match[1]] = (float(match[2]), float(match[3]), int(match[4]))
        elif match := GROUP_LINE.match(line):
            run["groups"][match[1], match[2]] = (float(match[3]), match[6], match[7]) if match[3] else None
        elif match := re.match(r"^linking (\S+) with (\S+)$", line):
            run["inputs"]["top netlist"], run["inputs"]["tile netlist"] = match.groups()
        elif match := re.match(r"^reading (\S+) for (\S+)$", line):
            if run["inputs"]["tile SPEF"] == "?":
                run["inputs"]["tile SPEF"] = match[1]
        elif match := re.match(r"^reading (\S+) for the top$", line):
            run["inputs"]["top SPEF"] = match[1]
        elif match := re.match(r"^group (inside_tile\d+) is (\S+)$", line):
            run["tiles"][match[1]] = match[2]
        elif match := re.match(r"^unannotated (top|tile) (none|part) (\d+)$", line):
            run["unannotated"][match[1], match[2]] = int(match[3])
        elif match := re.match(r"^unconstrained endpoints (\d+)$", line):
            run["unconstrained"] = int(match[1])
        elif match := re.match(r"^done in (\d+) s$", line):
            run["seconds"] = int(match[1])

    if status != 0 and not run["problems"]:
        run["problems"].append(f"the session ended with status {status}")
    if not run["problems"]:
        wanted = ["mode", "corner", "setup", "hold", "unconstrained", "seconds"]
        absent = [key for key in wanted if key not in run]
        absent += [f"{check} group {group}" for check in ("setup", "hold")
                   for group in [kind for kind, _ in KINDS] + list(run["tiles"])
                   if (check, group) not in run["groups"]]
        if len(run["unannotated"]) != 4:
            absent.append("annotation counts")
        if not run["tiles"]:
            absent.append("tile groups")
        if absent:
            run["problems"].append("log lacks " + ", ".join(absent))
    return run


def reference_figures(path):
    """The tile's own slack by check, mode and corner, in ps, and whether its layout has changed since."""
    with open(path) as handle:
        report = json.load(handle)
    figures = {}
    for key, value in report.get("figures", {}).items():
        if match := re.match(r"^(setup|hold)_slack_(\w+)_(SS|FF)_ns$", key):
            figures[match.groups()] = value * 1000.0
    changed = []
    for name, digest in report.get("inputs", {}).items():
        if name.endswith((".def", ".gds")) and os.path.exists(name):
            with open(name, "rb") as handle:
                if hashlib.sha256(handle.read()).hexdigest() != digest:
                    changed.append(name)
    return figures, changed


def slack(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stems", nargs="+", help="session logs without .log")
    parser.add_argument("--reference", default="", help="the tile's sign-off report.json")
    parser.add_argument("--output", required=True)
    parser.add_argument("--hold-target", type=float, default=0.0,
                        help="least hold slack in ps that every run must show")
    parser.add_argument("--setup-target", type=float, default=0.0,
                        help="least setup slack in ps that the func mode's slow run must show")
    args = parser.parse_args()

    runs = [parse(stem) for stem in args.stems]
    failures = []
    notes = []
    reference, changed = {}, []
    if args.reference:
        try:
            reference, changed = reference_figures(args.reference)
        except (OSError, ValueError) as error:
            failures.append(f"the tile's sign-off report can't be read ({error}); "
                            "an empty --reference (FLAT_TILE_REFERENCE) leaves the comparison out")
        if changed:
            notes.append(f"The tile's sign-off report predates its current layout ({', '.join(changed)}), "
                         "so its figures are for orientation only.")

    out = ["Flat timing of ecc_quadrant with its tiles (ps)", ""]
    header = f"{'run':<12} {'setup':>9} {'TNS':>12} {'failing':>8} {'hold':>9} {'TNS':>12} {'failing':>8} " \
             f"{'no RC tile':>10} {'no RC top':>9} {'unconstr.':>9} {'time s':>6}"
    out += [header, "-" * len(header)]
    good = []
    for run in runs:
        name = f"{run['mode']} {run['corner']}" if "corner" in run else os.path.basename(run["stem"])
        if run["problems"]:
            out.append(f"{name:<12} did not complete: {'; '.join(run['problems'])}")
            failures.append(f"{name}: {'; '.join(run['problems'])}")
            continue
        good.append(run)
        tile_missing = run["unannotated"]["tile", "none"] + run["unannotated"]["tile", "part"]
        top_missing = run["unannotated"]["top", "none"] + run["unannotated"]["top", "part"]
        out.append(f"{name:<12} {run['setup'][0]:>9.1f} {run['setup'][1]:>12.1f} {run['setup'][2]:>8} "
                   f"{run['hold'][0]:>9.1f} {run['hold'][1]:>12.1f} {run['hold'][2]:>8} "
                   f"{tile_missing:>10} {top_missing:>9} {run['unconstrained']:>9} {run['seconds']:>6}")
        setup_target = args.setup_target if (run.get("mode"), run.get("corner")) == ("func", "slow") else 0.0
        if run["setup"][0] < setup_target:
            failures.append(f"{name}: setup slack {run['setup'][0]:.1f}"
                            + (f", under the target of {setup_target:.1f}" if setup_target else ""))
        if run["hold"][0] < args.hold_target:
            failures.append(f"{name}: hold slack {run['hold'][0]:.1f}, under the target of {args.hold_target:.1f}")
        for note in run["notes"]:
            if note not in notes:
                notes.append(note)

    for check in ("setup", "hold"):
        out += ["", f"Worst {check} slack by kind of path"]
        columns = [f"{run['mode']} {run['corner']}" for run in good]
        out.append(f"{'kind':<24}" + "".join(f"{column:>12}" for column in columns))
        rows = [(label, [run["groups"][check, kind] for run in good]) for kind, label in KINDS]
        inside = []
        for run in good:
            found = [run["groups"][check, group] for group in run["tiles"] if run["groups"][check, group]]
            inside.append(min(found, key=lambda path: path[0]) if found else None)
        rows.append((f"inside a tile (of {len(good[0]['tiles']) if good else 0})", inside))
        for label, paths in rows:
            out.append(f"{label:<24}" + "".join(f"{slack(path[0] if path else None):>12}" for path in paths))
        out.append(f"{'tile alone (sign-off)':<24}" + "".join(
            f"{slack(reference.get((check, run['mode'], SIGNOFF_CORNER.get(run['corner'], '')))):>12}"
            for run in good))

        out += ["", f"Worst {check} path of each kind"]
        for run, worst in zip(good, inside):
            for kind, label in KINDS:
                path = run["groups"][check, kind]
                if path:
                    out.append(f"  {run['mode']} {run['corner']}, {label}: {path[0]:.1f} from {path[1]} to {path[2]}")
            if worst:
                out.append(f"  {run['mode']} {run['corner']}, inside a tile: {worst[0]:.1f} from {worst[1]} to {worst[2]}")

        out += ["", f"Worst {check} slack inside each tile"]
        tiles = sorted({tile for run in good for tile in run["tiles"].values()})
        for tile in tiles:
            cells = []
            for run in good:
                group = next((group for group, name in run["tiles"].items() if name == tile), None)
                path = run["groups"].get((check, group))
                cells.append(slack(path[0] if path else None))
            out.append(f"{tile:<24}" + "".join(f"{cell:>12}" for cell in cells))

    out += ["", "Inputs"]
    for run in good:
        out.append(f"  {run['mode']} {run['corner']}: "
                   + ", ".join(f"{key} {value}" for key, value in run["inputs"].items()))

    out += ["", "The tile alone row is the tile's own sign-off slack with its port budgets, while the flat "
            "rows time the tile's ports as the quadrant drives them."]
    out += ["The worst paths in full are in each session's log: "
            + ", ".join(os.path.basename(run["stem"]) + ".log" for run in runs) + "."]
    for note in notes:
        out.append("Note: " + note)
    out.append("")
    out.append("Result: " + ("FAIL" if failures else "PASS"))
    out += [f"  {failure}" for failure in failures]

    text = "\n".join(out) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
