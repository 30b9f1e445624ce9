#!/usr/bin/env python3
"""Compare the wire capacitance of two files written by correlate_rc.tcl: the global-route estimate
and the extraction of the same netlist. Prints the ratio of extracted to estimated capacitance over
all nets, over nets above 10 fF, and the median per net above 2 fF."""
import statistics
import sys


def load(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            values[fields[0]] = float(fields[1])
    if not values:
        sys.exit(f"{path}: no nets")
    return values


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: correlate_rc.py ESTIMATE EXTRACTED")
    estimate, extracted = load(sys.argv[1]), load(sys.argv[2])
    pairs = [(estimate[n], extracted[n]) for n in estimate if n in extracted and estimate[n] > 0]
    if not pairs:
        sys.exit("correlate_rc: no net in both files with an estimate")
    big = [(a, b) for a, b in pairs if a > 10e-15]
    mid = [b / a for a, b in pairs if a > 2e-15]
    print(f"nets compared: {len(pairs)} of {len(estimate)} estimated, {len(extracted)} extracted")
    print(f"all nets: estimate {sum(a for a, _ in pairs) * 1e15:.0f} fF, extracted {sum(b for _, b in pairs) * 1e15:.0f} fF,"
          f" ratio {sum(b for _, b in pairs) / sum(a for a, _ in pairs):.3f}")
    if big:
        print(f"nets over 10 fF: {len(big)}, ratio {sum(b for _, b in big) / sum(a for a, _ in big):.3f}")
    if mid:
        print(f"median ratio of nets over 2 fF: {statistics.median(mid):.3f} ({len(mid)} nets)")


if __name__ == "__main__":
    main()
