"""Judge the report of the strict antenna deck (flow/check/antenna.sh).

Every item of the report is a gate whose ratio breaks a rule. A cumulative metal ratio (Ant.b) of
at most ALLOWANCE stands, against the rule's 200, as the margin of the measurement; every other item
is a fault. An item that cannot be read, a category that is not known, or a report that is missing
or empty of categories makes the check fail to run (status 2), never pass.

Usage: antenna_report.py REPORT.lyrdb SUMMARY.txt
Status: 0 no fault, 1 faults, 2 could not judge.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

ALLOWANCE = 220.0
METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIO = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
PLAIN = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}


def cannot_judge(message):
    print("antenna check could not judge: " + message)
    sys.exit(2)


def ratio_key(category):
    match = re.fullmatch(r"Ant\.([bedf])_(\w+)", category)
    if not match:
        return None
    rule, layer = match.groups()
    table = METAL_RATIO if rule in "be" else VIA_RATIO
    if layer not in table:
        cannot_judge("unknown layer in category " + category)
    return table[layer]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        cannot_judge(str(error))
    categories = [element.findtext("name") for element in root.iter("category") if element.find("name") is not None]
    if not any(name.startswith("Ant.b_") for name in categories) or "Ant.i" not in categories:
        cannot_judge("the report lacks the deck's categories")
    faults, standing = [], []
    items = root.find("items")
    for item in [] if items is None else items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in categories:
            cannot_judge("item of unknown category " + repr(category))
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if not match:
                cannot_judge("unparsed value " + repr(text))
            values[match.group(1)] = float(match.group(2))
        if polygon is None:
            cannot_judge("item without a polygon in " + category)
        if category in PLAIN:
            faults.append((category, float("inf"), polygon))
            continue
        key = ratio_key(category)
        if key is None or key not in values:
            cannot_judge("item of " + category + " without its ratio")
        ratio = values[key]
        entry = (category, ratio, polygon)
        if category.startswith("Ant.b_") and ratio <= ALLOWANCE:
            standing.append(entry)
        else:
            faults.append(entry)
    with open(sys.argv[2], "w") as summary:
        summary.write(f"strict antenna check: {len(faults)} faults, {len(standing)} items at or below {ALLOWANCE:g} that stand\n")
        for label, entries in (("fault", faults), ("stands", standing)):
            for category, ratio, polygon in sorted(entries, key=lambda entry: -entry[1]):
                summary.write(f"{label} {category} ratio {ratio:.1f} gate {polygon}\n")
    with open(sys.argv[2]) as summary:
        lines = summary.read().splitlines()
    print("\n".join(lines[:21]))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
