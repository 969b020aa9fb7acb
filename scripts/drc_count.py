"""Counts the rule deck's markers by rule, judged and stock apart.

    drc_count.py [--stock "RULE ..."] REPORT.lyrdb
    drc_count.py [--stock "RULE ..."] --windows DIR/windows.txt

With --windows, each window NAME of the list (as scripts/drc_clip.py writes
it) has its report in DIR/NAME.lyrdb, run on the window grown by a border.
A marker is counted in the one window that holds the centre of its bounding
box, so that a marker seen in two windows' borders counts once. A missing or
unreadable report, a marker whose place cannot be read, or one in no window
fails the count. The exit status is 1 when a marker of a judged rule is left.
"""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("report", nargs="?")
parser.add_argument("--stock", default="")
parser.add_argument("--windows")
arguments = parser.parse_args()
if (arguments.report is None) == (arguments.windows is None):
    sys.exit("give one report, or a window list")

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")


def read(report):
    """The report's rule names and its markers as (rule name, cell, centre)."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"no readable marker database: {error}")
    categories = root.find("categories")
    if categories is None or not len(categories):
        sys.exit(f"{report} lists no rules, so the deck did not run")
    # The deck names a few rules only in their description, or joins name and
    # description into one string: the rule is then the description's first word.
    rule_of = {}
    for category in categories:
        name = category.findtext("name", "")
        text = category.findtext("description", "") or name
        rule = name if name.strip() and " " not in name else text.split(" : ")[0].strip()
        if len(rule) % 2 == 0 and rule[:len(rule) // 2] == rule[len(rule) // 2:]:
            rule = rule[:len(rule) // 2]
        rule_of[name] = rule
    markers = []
    for item in root.iter("item"):
        name = item.findtext("category", "")[1:-1]
        if name not in rule_of:
            sys.exit(f"{report}: a marker of an unknown rule: {name}")
        points = [(float(x), float(y)) for value in item.iter("value") for x, y in POINT.findall(value.text or "")]
        centre = None
        if points:
            xs, ys = zip(*points)
            centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        markers.append((rule_of[name], item.findtext("cell", ""), centre))
    return rule_of, markers


markers = Counter()
if arguments.report:
    rule_of, found = read(arguments.report)
    rules = list(rule_of.values())
    markers.update(rule for rule, _, _ in found)
else:
    folder = os.path.dirname(arguments.windows)
    try:
        with open(arguments.windows) as listing:
            windows = [(name, *map(float, box)) for name, *box in (line.split() for line in listing if line.strip())]
    except (OSError, ValueError) as error:
        sys.exit(f"no readable window list: {error}")
    if not windows:
        sys.exit(f"{arguments.windows} lists no window")
    right = max(window[3] for window in windows)
    top = max(window[4] for window in windows)

    def inside(value, low, high, last):
        return low <= value < high or (value == high == last)

    rules, seen = None, 0
    for name, x1, y1, x2, y2 in windows:
        rule_of, found = read(os.path.join(folder, f"{name}.lyrdb"))
        if rules is None:
            rules = list(rule_of.values())
        elif rules != list(rule_of.values()):
            sys.exit(f"{name}: the window's report lists other rules than the first window's")
        cells = {cell for _, cell, _ in found}
        if len(cells) > 1:
            sys.exit(f"{name}: markers in several cells ({' '.join(sorted(cells))}), so their places are not the die's")
        for rule, _, centre in found:
            if centre is None:
                sys.exit(f"{name}: a marker of {rule} without a readable place")
            cx, cy = centre
            if not (x1 - 1e-6 <= cx and cx <= x2 + 1e-6 and y1 - 1e-6 <= cy and cy <= y2 + 1e-6):
                # in the border: the window that holds it counts it
                if not any(inside(cx, w[1], w[3], right) and inside(cy, w[2], w[4], top) for w in windows):
                    sys.exit(f"{name}: a marker of {rule} at ({cx}, {cy}) lies in no window")
                continue
            if inside(cx, x1, x2, right) and inside(cy, y1, y2, top):
                markers[rule] += 1
        seen += len(found)
    print(f"windows {len(windows)}, markers in the windows and their borders {seen}, counted once {sum(markers.values())}")

# Each stock rule must be one of the deck's, so that a changed name is noticed.
stock = set(arguments.stock.split())
unknown = stock - set(rules)
if unknown:
    sys.exit(f"stock rules that the deck does not report: {' '.join(sorted(unknown))}")

judged = sum(count for rule, count in markers.items() if rule not in stock)
print(f"rules {len(rules)}, judged markers {judged}, markers in stock rules {sum(markers.values()) - judged}")
for rule in rules:
    if markers[rule]:
        print(f"{rule} {markers[rule]}{' stock' if rule in stock else ''}")
sys.exit(1 if judged else 0)
