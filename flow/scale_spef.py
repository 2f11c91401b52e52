#!/usr/bin/env python3
"""Copies of a SPEF file with every capacitance scaled, one for each corner."""

import argparse


def scaled(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("FACTOR", "OUT"),
                        help="capacitance factor and the file that gets it")
    args = parser.parse_args()

    corners = [(float(factor), open(path, "w")) for factor, path in args.corner]
    in_caps = False
    with open(args.spef) as spef:
        for line in spef:
            words = line.split()
            if words and words[0] == "*D_NET":
                in_caps = False
                head = " ".join(words[:-1])
                for factor, out in corners:
                    out.write(f"{head} {scaled(words[-1], factor)}\n")
                continue
            if words and words[0].startswith("*"):
                in_caps = words[0] == "*CAP"
            elif in_caps and len(words) >= 3:
                head = " ".join(words[:-1])
                for factor, out in corners:
                    out.write(f"{head} {scaled(words[-1], factor)}\n")
                continue
            for _, out in corners:
                out.write(line)
    for _, out in corners:
        out.close()


if __name__ == "__main__":
    main()
