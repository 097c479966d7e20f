#!/usr/bin/env python3
"""Slack at named endpoints in two sign-off runs, from their timing tables."""

import argparse
import sys


def read(path, check):
    slacks = {}
    kind = {"setup": "max", "hold": "min"}[check]
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 6 and fields[0] == "slack" and fields[1] == kind and fields[2] == check:
            endpoint = fields[5]
            slack = float(fields[4])
            if endpoint not in slacks or slack < slacks[endpoint]:
                slacks[endpoint] = slack
    if not slacks:
        sys.exit(f"timing_ends: no {check} slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["setup", "hold"])
    parser.add_argument("before", help="sta.tsv of the earlier run")
    parser.add_argument("after", help="sta.tsv of the later run")
    parser.add_argument("endpoints", nargs="+", help="endpoint pins, as the tables name them")
    args = parser.parse_args()
    before = read(args.before, args.check)
    after = read(args.after, args.check)
    missing = 0
    print(f"{'endpoint':64s} {'before_ps':>10s} {'after_ps':>10s}")
    for endpoint in args.endpoints:
        values = []
        for table in (before, after):
            values.append(f"{1000 * table[endpoint]:10.1f}" if endpoint in table else f"{'none':>10s}")
        if endpoint not in after:
            missing += 1
        print(f"{endpoint:64s} {values[0]} {values[1]}")
    if missing:
        sys.exit(f"timing_ends: {missing} endpoints have no slack in {args.after}")


if __name__ == "__main__":
    main()
