#!/usr/bin/env python3
# Worst point of each supply net in a sign-off IR folder

import csv
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: ir_worst.py IR_DIR LEVEL SUPPLY_VOLTS")
    folder, level, supply = Path(sys.argv[1]), sys.argv[2], float(sys.argv[3])
    nominal = {"VDD": supply, "VSS": 0.0}
    status = 0
    for net, volts in nominal.items():
        path = folder / f"{net}.voltage.csv"
        worst = None
        rows = 0
        try:
            with open(path) as file:
                for row in csv.DictReader(file):
                    drop = abs(float(row["Voltage"]) - volts)
                    rows += 1
                    if worst is None or drop > worst[0]:
                        worst = (drop, row)
        except (OSError, KeyError, ValueError) as error:
            print(f"ir_worst: {level} {net}: unreadable {path} ({error!r})")
            status = 1
            continue
        if worst is None:
            print(f"ir_worst: {level} {net}: no points in {path}")
            status = 1
            continue
        drop, row = worst
        print(f"ir_worst: {level} {net} worst {drop * 1000:.3f} mV ({100 * drop / supply:.4f} %) at "
              f"{row['Instance']}/{row['Terminal']} on {row['Layer']}, x {float(row['X location']):.1f} um, "
              f"y {float(row['Y location']):.1f} um, of {rows} points")
    sys.exit(status)


if __name__ == "__main__":
    main()
