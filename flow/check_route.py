#!/usr/bin/env python3
"""Fail on router markers, unrouted nets or negative slack of the routed layout that signoff/pending does not list."""

import argparse
import fnmatch
import sys
from pathlib import Path

DESIGN = "brander_sem"


def pending_rows(path):
    rows = []
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                rows.append(line.split()[0])
    return rows


def listed(rows, check, item):
    for key in rows:
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatch(DESIGN, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatch(item, parts[2]) or parts[2].startswith(item.split("/")[0] + "/"):
            return key
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    figures = dict(line.split(None, 1) for line in Path(args.summary).read_text().splitlines() if line.strip())
    # the router writes its report, empty when it left no marker; a missing
    # report means the route did not end, which is no pass
    if not Path(args.drc).exists():
        print(f"FAIL: no router report {args.drc}")
        print("ROUTE CHECK FAIL")
        sys.exit(1)
    markers = Path(args.drc).read_text().count("violation type")
    rows = pending_rows(args.pending)

    misses = []
    print(f"router markers {markers}")
    if markers:
        misses.append(("routing", "rules", f"{markers} router markers"))
    unrouted = int(figures["unrouted_nets"])
    print(f"unrouted nets {unrouted}")
    if unrouted:
        misses.append(("routing", "nets", f"{unrouted} nets without wires"))
    for kind in ("setup", "hold"):
        for corner in ("slow", "fast"):
            slack = float(figures[f"{kind}_slack_{corner}_ns"])
            print(f"{kind} slack at {corner} {slack:.3f} ns")
            if slack < 0:
                misses.append(("slack", f"{kind}/func/{corner}", f"{kind} slack {slack:.3f} ns at {corner}"))

    failed = False
    for check, item, text in misses:
        key = listed(rows, check, item)
        if key:
            print(f"listed as {key}: {text}")
        else:
            print(f"FAIL, not in {args.pending}: {text}")
            failed = True
    print("ROUTE CHECK FAIL" if failed else "ROUTE CHECK PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
