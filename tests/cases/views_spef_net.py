#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of one net."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--net", required=True)
    args = parser.parse_args()

    # Find the net's index in the name map, then leave its D_NET section out
    index = None
    dropped = 0
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as copy:
        for line in source:
            if index is None and line.startswith("*") and line.rstrip("\n").endswith(" " + args.net):
                index = line.split()[0]
            if index is not None and line.startswith("*D_NET ") and line.split()[1] in (index, args.net):
                skipping = True
            if skipping:
                dropped += 1
                if line.startswith("*END"):
                    skipping = False
                continue
            copy.write(line)
    if not dropped:
        sys.exit("views_spef_net: no D_NET of %s in %s" % (args.net, args.spef))
    print("views_spef_net: %s left out, %d lines" % (args.net, dropped))


if __name__ == "__main__":
    main()
