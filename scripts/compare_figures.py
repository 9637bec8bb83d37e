#!/usr/bin/env python3
"""Lists every figure of two sign-off reports side by side, and the checks whose verdict differs."""
import argparse
import json
import sys


def load(path):
    with open(path) as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    parser.add_argument("--all", action="store_true", help="list equal figures too")
    args = parser.parse_args()

    before, after = load(args.before), load(args.after)
    figures_before = before.get("figures", {})
    figures_after = after.get("figures", {})
    names = sorted(set(figures_before) | set(figures_after))
    if not names:
        print("no figures in either report")
        return 1

    differ = 0
    print(f"{'figure':40} {args.names[0]:>16} {args.names[1]:>16}")
    for name in names:
        old, new = figures_before.get(name), figures_after.get(name)
        same = old == new
        if not same:
            differ += 1
        if same and not args.all:
            continue
        print(f"{name:40} {str(old):>16} {str(new):>16}{'' if same else '  differs'}")

    def verdicts(report):
        return {name: check.get("status") for name, check in report.get("checks", {}).items()}

    checks_before, checks_after = verdicts(before), verdicts(after)
    for name in sorted(set(checks_before) | set(checks_after)):
        if checks_before.get(name) != checks_after.get(name):
            differ += 1
            print(f"check {name}: {checks_before.get(name)} -> {checks_after.get(name)}")
    print(f"verdict: {before.get('verdict')} -> {after.get('verdict')}")
    print(f"{len(names)} figures, {differ} differences")
    return 0


if __name__ == "__main__":
    sys.exit(main())
