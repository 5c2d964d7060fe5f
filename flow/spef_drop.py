#!/usr/bin/env python3
"""Copy a SPEF file without the nets that a list names.

Usage: spef_drop.py IN.spef NETS.txt OUT.spef

The nets are named as the layout names them. The script compares names
with their escapes removed, since the two escape different characters, maps
them through the file's name map and drops each one's *D_NET block, so that a timer
reading the copy over its own estimates keeps the estimates for those nets.
It stops with an error when a named net that the file maps has no block.
"""

import sys

source, names_path, target = sys.argv[1:4]
with open(names_path) as stream:
    wanted = {name.replace("\\", "") for name in stream.read().split()}

dropped = 0
mapped = {}
in_map = False
skipping = False
with open(source) as input_stream, open(target, "w") as output:
    for line in input_stream:
        # Map the names to their indices
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line[1:2].isdigit():
            in_map = False
        if in_map and line[1:2].isdigit():
            index, _, name = line.rstrip("\n").partition(" ")
            if name.replace("\\", "") in wanted:
                mapped[index] = name

        # Leave out each named net's block
        if line.startswith("*D_NET "):
            skipping = line.split()[1] in mapped
            if skipping:
                dropped += 1
        if not skipping:
            output.write(line)
        if skipping and line.startswith("*END"):
            skipping = False

if dropped != len(mapped):
    sys.exit(f"spef_drop: {len(mapped)} named nets are mapped but {dropped} blocks were dropped")
print(f"spef_drop: dropped {dropped} of {len(wanted)} named nets ({len(wanted) - len(mapped)} are not in the file)")
