#!/usr/bin/env python3
"""Compare the port timing of the Liberty model of rx_lane with the flat timing of its layout."""

import argparse
import sys

# Interfaces by port prefix, with the figures that each must have
INTERFACES = (
    ("adc", "adc_", ("setup", "hold")),
    ("fec", "fec_", ("setup", "hold", "max", "min")),
    ("ahb", "ahb_", ("setup", "hold", "max", "min")),
)
KINDS = {
    "setup": "setup at the input",
    "hold": "hold at the input",
    "max": "clock to output, late",
    "min": "clock to output, early",
}


def read_figures(path):
    """Return {(port, kind, edge): (figure or None, where)} from a figure file."""
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("check_views_compare: FAIL %s cannot be read: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or fields[1] not in KINDS or fields[2] not in ("rise", "fall"):
            sys.exit("check_views_compare: FAIL %s line %d cannot be read: '%s'" % (path, number, line))
        port, kind, edge, figure, where = fields
        try:
            value = None if figure == "-" else float(figure)
        except ValueError:
            sys.exit("check_views_compare: FAIL %s line %d has no figure: '%s'" % (path, number, line))
        figures[(port, kind, edge)] = (value, where)
    if not figures:
        sys.exit("check_views_compare: FAIL %s holds no figure" % path)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest difference in ps")
    args = parser.parse_args()

    flat = read_figures(args.flat)
    model = read_figures(args.model)
    corner = args.corner.upper()
    failures = []

    def say(text):
        print("check_views_compare: %s: %s" % (corner, text))

    # Each figure must exist on both sides or on neither
    if set(flat) != set(model):
        only = sorted(set(flat) ^ set(model))
        failures.append("%d figures are on one side only, first %s" % (len(only), " ".join(only[0])))

    # Worst figure of each interface and kind, with the model's at the same port, and the largest difference
    say("figures in ps; the worst port of each kind against the model, then the largest difference over all ports")
    say("%-4s %-24s %6s %-20s %9s %9s %8s" % ("port", "figure", "ports", "worst at", "flat", "model", "max diff"))
    for interface, prefix, kinds in INTERFACES:
        for kind in kinds:
            keys = [key for key in flat if key[0].startswith(prefix) and key[1] == kind and key in model]
            paired = [key for key in keys if flat[key][0] is not None and model[key][0] is not None]
            half = [key for key in keys if (flat[key][0] is None) != (model[key][0] is None)]
            for key in half:
                failures.append("%s %s %s: flat %s, model %s" % (key + (flat[key][0], model[key][0])))
            if not paired:
                failures.append("%s: no %s figure to compare" % (interface, KINDS[kind]))
                continue
            early = kind == "min"
            worst = (min if early else max)(paired, key=lambda key: flat[key][0])
            largest = max(abs(flat[key][0] - model[key][0]) for key in paired)
            ports = len({key[0] for key in paired})
            say("%-4s %-24s %6d %-20s %9.2f %9.2f %8.2f" % (interface, KINDS[kind], ports, "%s %s" % (worst[0], worst[2]),
                                                             flat[worst][0], model[worst][0], largest))
            for key in paired:
                difference = model[key][0] - flat[key][0]
                if abs(difference) > args.tolerance:
                    failures.append("%s %s %s: flat %.2f ps at %s, model %.2f ps, %+.2f ps" % (
                        key[0], key[1], key[2], flat[key][0], flat[key][1], model[key][0], difference))

    unread = sorted({key[0] for key in flat if flat[key][0] is None and model.get(key, (0,))[0] is None})
    say("%d ports without a path on either side: %s" % (len(unread), " ".join(unread)))
    for text in failures[:20]:
        say("FAIL " + text)
    if len(failures) > 20:
        say("FAIL and %d more" % (len(failures) - 20))
    say("%s, %d figures compared, tolerance %.1f ps" % ("FAIL" if failures else "PASS",
                                                       sum(1 for key in flat if flat[key][0] is not None), args.tolerance))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
