#!/usr/bin/env python3
"""Short excerpt of the worst paths of a sign-off timing folder.

worst_paths.py TIMING_DIR [OUT]

TIMING_DIR is a revision's timing folder of a sign-off run
(build/signoff/REVISION/timing). The excerpt lists, for the functional mode,
the four worst setup paths at the slow corner and the four worst hold paths
at the fast corner (slack, path group, startpoint, endpoint), and the data
path of the worst setup path, cell by cell. It is written to OUT, or to
stdout. A missing report, or a report from which no path with a slack can be
read, fails (exit status 1) and writes nothing.
"""
import os
import re
import sys

CASES = [("setup", "func/slow_1p08V_125C/setup.rpt"),
         ("hold", "func/fast_1p32V_m40C/hold.rpt")]
KEEP = 4


def paths(report):
    """(slack, group, start, end, text) of every path in a timing report."""
    text = open(report).read()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        if not (slack and start and end and group):
            raise ValueError("%s: a path without slack, ends or group" % report)
        found.append((float(slack.group(1)), group.group(1), start.group(1), end.group(1), block))
    if not found:
        raise ValueError("%s: no path read" % report)
    return sorted(found, key=lambda p: p[0])


def data_path(block):
    """Cell lines of the data path: from the startpoint's clock pin to the arrival."""
    lines = block.split("\n")
    out = []
    started = False
    for line in lines:
        if "data arrival time" in line:
            break
        cell = re.search(r"(\d+\.\d+)\s+(\d+\.\d+)\s+[v^]\s+(\S+)\s+\((\S+)\)", line)
        if not cell:
            continue
        if cell.group(3).endswith("/CLK"):
            started = True
            out = []
        if started:
            out.append("  %8s  %-60s %s" % (cell.group(2), cell.group(3), cell.group(4)))
    return out


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: worst_paths.py TIMING_DIR [OUT]")
    root = sys.argv[1]
    out = ["excerpt of %s, written by scripts/worst_paths.py" % root]
    worst_setup = None
    try:
        for check, rel in CASES:
            report = os.path.join(root, rel)
            if not os.path.isfile(report):
                raise ValueError("no %s" % report)
            found = paths(report)
            out.append("")
            out.append("%s, %s: %d paths read, the %d worst" % (check, rel, len(found), KEEP))
            for slack, group, start, end, _ in found[:KEEP]:
                out.append("  %+.4f ns  %-13s %s -> %s" % (slack, group, start, end))
            if check == "setup":
                worst_setup = found[0]
    except (OSError, ValueError) as err:
        sys.exit("worst_paths.py: %s" % err)
    cells = data_path(worst_setup[4])
    if not cells:
        sys.exit("worst_paths.py: no data path read for %s" % worst_setup[3])
    out.append("")
    out.append("worst setup path, data arrival (ns) at each pin:")
    out.extend(cells)
    text = "\n".join(out) + "\n"
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as f:
            f.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
