#!/usr/bin/env python3
"""Hold at every input port of a block's Liberty views, from the views' port reports.

Each report (views/tmob_CORNER.ports.rpt, written by flow/scripts/views.tcl) lists every
input port but the clocks with the worst hold slack in ps of the paths that start at it, with
the view's ideal input edges, or 'no-path'. The check fails on a missing or empty report, on
a line it cannot read, on reports that list different ports, and on any slack under the limit.
"""

import argparse
import re
import sys

LINE = re.compile(r"^(\S+) (-?[0-9]+\.[0-9]+|no-path)$")


def read_report(path):
    ports = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            name, value = match.groups()
            if name in ports:
                raise ValueError(f"{path}:{number}: port {name} listed twice")
            ports[name] = None if value == "no-path" else float(value)
    if not ports:
        raise ValueError(f"{path}: no port listed")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--min-ps", type=float, default=0.0, help="least hold slack allowed, ps")
    parser.add_argument("reports", nargs="+", help="views/tmob_CORNER.ports.rpt files")
    args = parser.parse_args()

    try:
        reports = {path: read_report(path) for path in args.reports}
    except (OSError, ValueError) as error:
        print(f"port_hold: FAIL, {error}")
        return 1

    names = None
    misses = []
    worst = None
    untimed = set()
    for path, ports in reports.items():
        if names is None:
            names = set(ports)
        elif set(ports) != names:
            print(f"port_hold: FAIL, {path} lists other ports than {args.reports[0]}")
            return 1
        for name, slack in sorted(ports.items()):
            if slack is None:
                untimed.add(name)
                continue
            if worst is None or slack < worst[0]:
                worst = (slack, name, path)
            if slack < args.min_ps:
                misses.append((path, name, slack))

    for path, name, slack in misses:
        print(f"MISS {name} {slack:.1f} ps in {path}, under {args.min_ps:.1f} ps")
    if untimed:
        print(f"port_hold: no timed path from {len(untimed)} ports: {' '.join(sorted(untimed))}")
    if worst is None:
        print("port_hold: FAIL, no port has a timed path")
        return 1
    summary = (f"{len(names)} input ports in {len(reports)} views, worst {worst[0]:.1f} ps at "
               f"{worst[1]} in {worst[2]}, limit {args.min_ps:.1f} ps")
    if misses:
        print(f"port_hold: FAIL, {len(misses)} port holds under the limit; {summary}")
        return 1
    print(f"port_hold: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
