#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def arguments():
    parser = argparse.ArgumentParser(description="Copy a sign-off run with one rail's drop raised.")
    parser.add_argument("run", help="folder of the sign-off run")
    parser.add_argument("copy", help="folder of the copy, made afresh")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--factor", type=float, default=3.0)
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    return parser.parse_args()


def link_folder(source, target, kept):
    # Every entry is a link to the run's own, but those the copy writes itself.
    os.makedirs(target)
    for name in os.listdir(source):
        if name not in kept:
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))


def main():
    options = arguments()
    if os.path.exists(options.copy):
        sys.exit(f"raised_drop: {options.copy} exists")
    supply_file = f"{options.net}.voltage.csv"
    link_folder(options.run, options.copy, {"report.json", "ir"})
    link_folder(os.path.join(options.run, "ir"), os.path.join(options.copy, "ir"), {supply_file})

    # VOLTAGES
    # A drop is counted from the supply on VDD and from ground on VSS.
    worst = 0.0
    with open(os.path.join(options.run, "ir", supply_file)) as source, \
            open(os.path.join(options.copy, "ir", supply_file), "w") as target:
        header = source.readline()
        target.write(header)
        columns = [name.strip() for name in header.split(",")]
        voltage = columns.index("Voltage")
        for line in source:
            fields = line.rstrip("\n").split(",")
            value = float(fields[voltage])
            if options.net == "VSS":
                drop = value * options.factor
                fields[voltage] = f"{drop:.6f}"
            else:
                drop = (options.supply - value) * options.factor
                fields[voltage] = f"{options.supply - drop:.6f}"
            worst = max(worst, drop)
            target.write(",".join(fields) + "\n")

    # REPORT
    with open(os.path.join(options.run, "report.json")) as stream:
        report = json.load(stream)
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{options.net}":
            match = re.match(r"^([0-9.eE+-]+) % (\(at most [0-9.]+\)), ([0-9.eE+-]+) mV at (.+)$", item["text"])
            if not match:
                sys.exit(f"raised_drop: can't read '{item['text']}'")
            percent = float(match.group(1)) * options.factor
            item["text"] = f"{percent:.4f} % {match.group(2)}, {1000 * worst:.4g} mV at {match.group(4)}"
            print(f"raised_drop: {options.net} drop raised {options.factor} times, to {1000 * worst:.2f} mV")
            break
    else:
        sys.exit(f"raised_drop: no drop/{options.net} item in the report")
    with open(os.path.join(options.copy, "report.json"), "w") as stream:
        json.dump(report, stream, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
