#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list."""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_keep.py IN.spef OUT.spef DROPPED_NETS.txt")
    source, target, listing = sys.argv[1:]
    with open(listing) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}

    names = {}
    kept = 0
    skipped = 0
    in_map = False
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                index, _, name = line.rstrip("\n").partition(" ")
                if name and index[1:].isdigit():
                    names[index] = plain(name)
            if line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                net = names.get(key, plain(key))
                skipping = net in dropped
                if skipping:
                    skipped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    print(f"spef_keep: {kept} nets kept, {skipped} dropped of {len(dropped)} listed")
    if skipped == 0 and dropped:
        sys.exit("spef_keep: no listed net found in the SPEF")


if __name__ == "__main__":
    main()
