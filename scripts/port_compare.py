#!/usr/bin/env python3
"""Port slack of the hand-off views against the paths that the sign-off run lists.

Reads the views check's OpenSTA port slack (build/checks/views/sta_MODE_CORNER.tsv, ps) and the sign-off
run's timing table (build/signoff-full/timing/MODE/CORNER/sta.tsv, ns), which lists one path for each
endpoint. An output port is an endpoint, so its path is listed; an input port is a startpoint, and its
slack in sign-off is the least of the listed paths that start there, which need not be its worst path.
Prints, for each mode and corner, the largest difference of each side and the ports beyond 0.01 ps.
This is a comparison for the integration note, not a check; a missing file stops it with an error.
"""
import argparse
import os
import sys


def views_slack(path):
    slack = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "worst":
            continue
        name, direction, setup, hold = fields
        slack[name] = (direction, None if setup == "none" else float(setup),
                       None if hold == "none" else float(hold))
    return slack


def signoff_slack(path, ports):
    slack = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        side = 0 if fields[1] == "max" else 1
        value = float(fields[4]) * 1000.0
        for point in fields[5:7]:
            if point in ports:
                key = (point, side)
                slack[key] = min(slack.get(key, value), value)
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views-check", default="build/checks/views")
    parser.add_argument("--signoff", default="build/signoff-full")
    parser.add_argument("--margin", type=float, default=0.01)
    args = parser.parse_args()
    for mode in ["func", "shift"]:
        for corner in ["SS", "TT", "FF"]:
            views = views_slack(os.path.join(args.views_check, f"sta_{mode}_{corner}.tsv"))
            listed = signoff_slack(os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"), views)
            largest = {("output", 0): 0.0, ("output", 1): 0.0, ("input", 0): 0.0, ("input", 1): 0.0}
            counted = {key: 0 for key in largest}
            beyond = []
            unlisted = []
            for name, (direction, setup, hold) in sorted(views.items()):
                for side, value in ((0, setup), (1, hold)):
                    if value is None:
                        continue
                    if (name, side) not in listed:
                        unlisted.append(f"{name} {'setup' if side == 0 else 'hold'}")
                        continue
                    difference = value - listed[(name, side)]
                    counted[(direction, side)] += 1
                    largest[(direction, side)] = max(largest[(direction, side)], abs(difference))
                    if abs(difference) > args.margin:
                        beyond.append(f"{name} {'setup' if side == 0 else 'hold'} views {value:.3f} "
                                      f"sign-off {listed[(name, side)]:.3f}")
            summary = ", ".join(f"{d} {'setup' if s == 0 else 'hold'} {counted[(d, s)]} ports, "
                                f"largest {largest[(d, s)]:.3f} ps" for d, s in largest)
            print(f"{mode} {corner}: {summary}")
            for line in beyond:
                print(f"  beyond {args.margin} ps: {line}")
            if unlisted:
                print(f"  timed in the views, no sign-off path listed: {len(unlisted)}: {' '.join(unlisted[:12])}"
                      + (" ..." if len(unlisted) > 12 else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
