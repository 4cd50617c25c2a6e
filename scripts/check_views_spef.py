#!/usr/bin/env python3
"""Compare the SPEF files of two corners of rx_lane net by net."""

import argparse
import sys


def read_totals(path):
    """Return {net: total capacitance} and the number of lines of a SPEF file."""
    names = {}
    totals = {}
    lines = 0
    in_map = False
    with open(path) as handle:
        for line in handle:
            lines += 1
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = name.strip()
                continue
            if line.startswith("*D_NET "):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    sys.exit("check_views_spef: FAIL %s line %d cannot be read: '%s'" % (path, lines, line.strip()))
                totals[names.get(fields[1], fields[1])] = float(fields[2])
    if not totals:
        sys.exit("check_views_spef: FAIL %s holds no net" % path)
    return totals, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first, first_lines = read_totals(args.first)
    second, second_lines = read_totals(args.second)
    if set(first) != set(second):
        only = sorted(set(first) ^ set(second))
        print("check_views_spef: FAIL %d nets are in one file only, first %s" % (len(only), only[0]))
        sys.exit(1)

    # Largest relative difference of a net's total capacitance
    differing = [net for net in first if first[net] != second[net]]
    largest = max((abs(first[net] - second[net]) / max(first[net], second[net]) for net in differing), default=0.0)
    print("check_views_spef: %d nets in both files, %d and %d lines; %d nets differ in total capacitance, by %.4f%% at most"
          % (len(first), first_lines, second_lines, len(differing), 100 * largest))


if __name__ == "__main__":
    main()
