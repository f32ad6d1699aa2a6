#!/usr/bin/env python3
# signoff judges each level's static drop against that level's own share in
# its ir check, so this adds only the figures of each level's report.json
import argparse
import json
import re
import sys


def fail(message):
    print(f"CHECK ir_split - - FAIL cannot run: {message}")
    sys.exit(1)


def level_drops(path, name):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if report.get("name") != name:
        fail(f"{path} is the report of {report.get('name')!r}, not {name}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check; it ran without it")
    drops = {}
    rounding = 0.0
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([0-9.eE+-]+) %", item.get("text", ""))
        if not value:
            fail(f"{path}: unparsed drop of {match.group(1)}: {item.get('text')!r}")
        drops[match.group(1)] = float(value.group(1))
        decimals = len(value.group(1).partition(".")[2])
        rounding = max(rounding, 0.5 * 10 ** -decimals)
    worst = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not drops or worst is None:
        fail(f"{path}: the ir check gave no drop ({check.get('status')})")
    # the items print the drop rounded, the figure keeps every digit
    if abs(max(drops.values()) - worst) > rounding + 1e-9:
        fail(f"{path}: the worst rail's drop {max(drops.values())} is not the figure {worst}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "REPORT"), required=True)
    arguments = parser.parse_args()

    levels = {name: level_drops(path, name) for name, path in arguments.level}
    rails = set.union(*(set(drops) for drops in levels.values()))
    failures = 0
    for rail in sorted(rails):
        missing = [name for name, drops in levels.items() if rail not in drops]
        if missing:
            fail(f"rail {rail} has no drop at {', '.join(missing)}")
        total = sum(drops[rail] for drops in levels.values())
        parts = " + ".join(f"{name} {drops[rail]:.3f}" for name, drops in levels.items())
        passed = total <= arguments.limit
        failures += not passed
        print(f"{rail}: {parts}")
        print(f"CHECK ir_sum_{rail} {total:.2f}% <={arguments.limit:g}% {'PASS' if passed else 'FAIL'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
