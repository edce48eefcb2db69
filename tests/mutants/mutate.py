#!/usr/bin/env python3
"""Copy one RTL module with a single change, as a drawn mutant makes it."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--line", type=int, required=True, help="line of the change")
parser.add_argument("--old", required=True, help="text on that line before the change")
parser.add_argument("--new", required=True, help="text after the change")
parser.add_argument("--keep-name", action="store_true", help="keep the module's name, for a copy that replaces it")
args = parser.parse_args()

lines = open(args.source).read().split("\n")

# Apply the change on its line only
line = lines[args.line - 1]
if line.count(args.old) != 1:
    sys.exit(f"mutate: line {args.line} of {args.source} holds '{args.old}' {line.count(args.old)} times, not once")
lines[args.line - 1] = line.replace(args.old, args.new)

# Rename the module so that both copies can stand in one design
text = "\n".join(lines)
if not args.keep_name:
    text, renamed = re.subn(r"^module\s+(\w+)", r"module \1_mutant", text, count=1, flags=re.M)
    if not renamed:
        sys.exit(f"mutate: no module in {args.source}")
open(args.output, "w").write(text)
print(f"mutate: {args.source}:{args.line}: '{args.old}' -> '{args.new}'")
