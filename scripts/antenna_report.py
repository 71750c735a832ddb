#!/usr/bin/env python3
"""Markers of the strict antenna run, by rule, from its KLayout report database; exits 1 on any marker
or on a report that can't be read."""

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    if len(sys.argv) != 2:
        print("usage: antenna_report.py REPORT.lyrdb\nantenna FAIL: missing argument")
        return 2
    path = sys.argv[1]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna FAIL: {path} cannot be read: {error}")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        print(f"antenna FAIL: {path} is not a report database with categories and items")
        return 1
    rules = [category.findtext("name") for category in categories]
    if not any(rule and rule.startswith("Ant.") for rule in rules):
        print(f"antenna FAIL: {path} holds no antenna rule")
        return 1

    # The markers carry no ratio, so every one counts against the limit of 200.
    markers = Counter(item.findtext("category", "").strip("'") for item in items)
    print(f"antenna: {len(rules)} rules run, {sum(markers.values())} markers")
    for rule, count in sorted(markers.items()):
        print(f"  {rule}: {count}")
    if markers:
        print("antenna FAIL: markers above")
        return 1
    print("antenna PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
