#!/usr/bin/env python3
"""Data-path delays of the same endpoints at several stages, as an RST table.

Usage: correlation_table.py LABEL=CSV [LABEL=CSV ...]
The last CSV is the reference (sign-off extraction). Each CSV comes from
scripts/path_correlation.tcl. Exits 1 when an endpoint is missing from a
stage or a file cannot be read.
"""

import csv
import sys


def read(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ValueError(f"{path} holds no path")
    return {(row["group"], row["endpoint"]): float(row["delay_ns"]) for row in rows}


def main(arguments):
    if len(arguments) < 2:
        print(__doc__)
        return 2
    stages = []
    for argument in arguments:
        label, _, path = argument.partition("=")
        if not path:
            print(f"argument {argument} is not LABEL=CSV")
            return 2
        stages.append((label, read(path)))

    keys = list(stages[0][1])
    for label, delays in stages[1:]:
        missing = [key for key in keys if key not in delays]
        if missing:
            print(f"{label} lacks {len(missing)} endpoints, first {missing[0][1]}")
            return 1

    reference_label, reference = stages[-1]
    labels = [label for label, _ in stages]
    width = max(len(key[1]) for key in keys)
    columns = [width, 9] + [max(13, len(label) + 2) for label in labels]
    rule = " ".join("=" * column for column in columns)
    print(rule)
    print(" ".join(title.ljust(column) for title, column in zip(["Endpoint", "Group"] + labels, columns)))
    print(rule)
    for key in keys:
        cells = [key[1], key[0]]
        for label, delays in stages:
            value = delays[key]
            if label == reference_label:
                cells.append(f"{value:.3f}")
            else:
                cells.append(f"{value:.3f} ({100 * (value - reference[key]) / reference[key]:+.0f}%)")
        print(" ".join(cell.ljust(column) for cell, column in zip(cells, columns)))
    print(rule)

    print()
    for group in sorted({key[0] for key in keys}):
        for label, delays in stages[:-1]:
            errors = [100 * (delays[key] - reference[key]) / reference[key] for key in keys if key[0] == group]
            mean = sum(errors) / len(errors)
            worst = max(errors, key=abs)
            print(f"{group}: {label} against {reference_label}, mean {mean:+.1f}%, worst {worst:+.1f}% over {len(errors)} paths")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
