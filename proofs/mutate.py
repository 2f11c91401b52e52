#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy an RTL module with one expression replaced, under a new name")
parser.add_argument("source")
parser.add_argument("--module", required=True, help="name of the mutated module")
parser.add_argument("--replace", nargs=2, metavar=("TEXT", "NEW"), required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = open(args.source).read()
old, new = args.replace

# the copy must stay tied to the frozen file, so the text has to match exactly once
count = text.count(old)
if old == new:
    sys.exit("mutate: the new text equals the old")
if count != 1:
    sys.exit(f"mutate: '{old}' occurs {count} times in {args.source}, not once")

declarations = re.findall(r"^module\s+(\w+)", text, flags=re.MULTILINE)
if len(declarations) != 1:
    sys.exit(f"mutate: {args.source} declares {len(declarations)} modules, not one")

text = text.replace(old, new)
text = re.sub(r"^module\s+\w+", f"module {args.module}", text, count=1, flags=re.MULTILINE)

with open(args.output, "w") as output:
    output.write(text)

print(f"mutate: {args.output}: {args.module} with '{old}' replaced by '{new}'")
