import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--stock", default="")
arguments = parser.parse_args()

# rules and markers of the report
try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"no readable marker database: {error}")
categories = root.find("categories")
if categories is None or not len(categories):
    sys.exit(f"{arguments.report} lists no rules, so the deck did not run")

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
rules = list(rule_of.values())
markers = Counter()
for item in root.iter("item"):
    name = item.findtext("category", "")[1:-1]
    if name not in rule_of:
        sys.exit(f"a marker of an unknown rule: {name}")
    markers[rule_of[name]] += 1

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
