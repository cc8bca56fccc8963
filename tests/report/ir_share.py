#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

SPECIFICATION_PCT = 3.0  # static drop per rail, both levels together
ARRAY_PIN = "VDDARRAY!"  # the SRAMs' array supply pin

# The drop item as sign-off writes it: "0.847 % (at most 1.5), 10.2 mV at INSTANCE (X, Y)"
DROP_TEXT = re.compile(r"^(?P<pct>[-+0-9.eE]+) % \(at most (?P<limit>[-+0-9.eE]+)\), "
                       r"(?P<mv>[-+0-9.eE]+) mV at (?P<where>.+)$")
VOLTS_LINE = re.compile(r'^set ::so::volts "(?P<volts>[-+0-9.eE]+)"$', re.MULTILINE)


class Unreadable(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{what} is not a number: '{text}'")


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Unreadable(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON ({error})")
    for key in ("name", "checks"):
        if key not in report:
            raise Unreadable(f"{path} has no '{key}'")
    if "ir" not in report["checks"]:
        raise Unreadable(f"{path} holds no ir check (run sign-off with --only ir)")
    return report


# RAILS
# Sign-off solves each supply net in a session of its own, with a script that sets its voltage and a
# voltage file that it writes. A rail with those files and no drop item in report.json is missing.
def solved_rails(folder):
    ir_folder = folder / "ir"
    if not ir_folder.is_dir():
        raise Unreadable(f"no folder {ir_folder}")
    rails = {}
    for path in sorted(ir_folder.glob("*.voltage.csv")):
        rail = path.name[: -len(".voltage.csv")]
        script = ir_folder / f"{rail}.tcl"
        if not script.is_file():
            raise Unreadable(f"no script {script} for the voltage file {path}")
        match = VOLTS_LINE.search(script.read_text())
        if not match:
            raise Unreadable(f"{script} sets no voltage")
        rails[rail] = {"volts": number(match["volts"], f"the voltage in {script}"), "file": path}
    if not rails:
        raise Unreadable(f"no voltage file in {ir_folder}")
    return rails


def drops(report, rails):
    found = {}
    for item in report["checks"]["ir"].get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise Unreadable(f"cannot read the drop of {rail}: '{item.get('text', '')}'")
        found[rail] = {
            "pct": number(match["pct"], f"the share of {rail}"),
            "limit": number(match["limit"], f"the limit of {rail}"),
            "mv": number(match["mv"], f"the drop of {rail}"),
            "where": match["where"],
        }
    for rail in rails:
        if rail not in found:
            raise Unreadable(f"rail {rail} was solved, and report.json has no drop item for it")
    for rail in found:
        if rail not in rails:
            raise Unreadable(f"rail {rail} has a drop item, and no voltage file")
    return found


# The array supply has no net of its own where it is joined to a rail. Its figure is then the worst
# voltage that sign-off solved at the array pins on that rail.
def array_supply(rails):
    worst = None
    for rail, solved in rails.items():
        with open(solved["file"]) as stream:
            for row in csv.DictReader(stream):
                if row.get("Terminal") != ARRAY_PIN:
                    continue
                volts = number(row.get("Voltage", ""), f"the voltage at {row.get('Instance')}/{ARRAY_PIN}")
                drop = abs(solved["volts"] - volts)
                if worst is None or drop > worst["drop"]:
                    where = f"{row['Instance'].replace(chr(92), '')} ({row['X location']}, {row['Y location']})"
                    worst = {"rail": rail, "drop": drop, "volts": solved["volts"], "where": where}
    if worst is None:
        raise Unreadable(f"no voltage file holds an SRAM array pin {ARRAY_PIN}")
    return worst


def table(report, folder, rails, found, array):
    lines = [
        f"Static IR drop of {report['name']} by rail, from {folder} (sign-off verdict {report.get('verdict', '?')})",
        "",
        f"{'rail':<28} {'supply V':>8} {'drop mV':>8} {'% supply':>9} {'level %':>8} {'spec %':>7}  worst at",
    ]
    for rail, drop in found.items():
        lines.append(f"{rail:<28} {rails[rail]['volts']:>8.3g} {drop['mv']:>8.3g} {drop['pct']:>9.3g} "
                     f"{drop['limit']:>8.3g} {SPECIFICATION_PCT:>7.3g}  {drop['where']}")
    label = f"{ARRAY_PIN} (SRAMs, on {array['rail']})"
    lines.append(f"{label:<28} {array['volts']:>8.3g} {array['drop'] * 1e3:>8.3g} "
                 f"{100 * array['drop'] / array['volts']:>9.3g} {'-':>8} {SPECIFICATION_PCT:>7.3g}  {array['where']}")
    total_mv = sum(drop["mv"] for drop in found.values())
    total_pct = sum(drop["pct"] for drop in found.values())
    lines.append(f"{'sum of ' + ' and '.join(found):<28} {'':>8} {total_mv:>8.3g} {total_pct:>9.3g}")
    lines.append("")
    lines.append(f"The level % is this level's share of the specification's {SPECIFICATION_PCT:g}% per rail.")
    for note in report["checks"]["ir"].get("notes", []):
        lines.append(f"note: {note}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="static IR drop by rail, from a sign-off run's folder")
    parser.add_argument("folder", type=Path, help="the run's folder (its --out), with report.json and ir/")
    parser.add_argument("--write", action="store_true", help="also write build/release/NAME_ir.txt")
    args = parser.parse_args()
    try:
        report = read_report(args.folder)
        rails = solved_rails(args.folder)
        found = drops(report, rails)
        array = array_supply(rails)
    except Unreadable as error:
        print(f"ir_share: FAIL: {error}", file=sys.stderr)
        return 1
    text = table(report, args.folder, rails, found, array)
    sys.stdout.write(text)
    if args.write:
        target = Path("build/release") / f"{report['name']}_ir.txt"
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        print(f"written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
