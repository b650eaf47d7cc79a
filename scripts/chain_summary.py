#!/usr/bin/env python3
import argparse
import collections
import sys

parser = argparse.ArgumentParser()
parser.add_argument("hops")
parser.add_argument("--long", type=float, default=45.0)
args = parser.parse_args()

chains = collections.OrderedDict()
with open(args.hops) as channel:
    header = channel.readline().split()
    if header != ["chain", "hop", "from", "to", "launch_ps", "capture_ps", "length_um", "leaf"]:
        sys.exit("chain_summary: %s is no hop listing" % args.hops)
    for line in channel:
        chain, hop, source, sink, launch, capture, length, leaf = line.split()
        chains.setdefault(int(chain), []).append((launch, float(capture), float(length), leaf))
if not chains:
    sys.exit("chain_summary: no hops in %s" % args.hops)

print(".. list-table::")
print("   :header-rows: 1")
print()
for title in ["Chain", "Hops", "Between groups", "Length", "Mean", "Longest", "Over %.0f um" % args.long,
              "Capture after launch", "Latest capture after launch"]:
    print(("   * - " if title == "Chain" else "     - ") + title)
for chain, hops in chains.items():
    lengths = [length for launch, capture, length, leaf in hops]
    late = [capture - float(launch) for launch, capture, length, leaf in hops
            if launch != "block" and capture > float(launch)]
    print("   * - %d" % chain)
    print("     - %d" % len(hops))
    print("     - %d" % sum(1 for hop in hops if hop[3] == "new"))
    print("     - %.0f um" % sum(lengths))
    print("     - %.1f um" % (sum(lengths) / len(lengths)))
    print("     - %.1f um" % max(lengths))
    print("     - %d" % sum(1 for length in lengths if length > args.long))
    print("     - %d" % len(late))
    print("     - %s" % ("%.1f ps" % max(late) if late else "none"))
