#!/usr/bin/env python3
# Expected scan chain lengths

import argparse
import sys
from pathlib import Path


def read_table(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    for line in lines[1:]:
        chain, clock, segment, flops, latch = line.split()
        rows.append({"chain": int(chain), "clock": clock, "segment": segment,
                     "flops": int(flops), "latch": latch})
    return rows


def main():
    parser = argparse.ArgumentParser(description="Print the plusargs of the expected chain lengths.")
    parser.add_argument("--lane", required=True, help="chain table of tcf_lane")
    parser.add_argument("--top", help="chain table of tcf_top, whose chains pass through four lanes")
    parser.add_argument("--lanes", type=int, default=4)
    args = parser.parse_args()

    lane = {row["chain"]: row["flops"] for row in read_table(args.lane)}
    lengths = dict(lane)
    if args.top:
        lengths = {chain: args.lanes * flops for chain, flops in lane.items()}
        for row in read_table(args.top):
            lengths[row["chain"]] += row["flops"]
    if sorted(lengths) != list(range(9)):
        sys.exit(f"chain tables give chains {sorted(lengths)}, expected 0 to 8")
    print(" ".join(f"+length{chain}={length}" for chain, length in sorted(lengths.items())))


if __name__ == "__main__":
    main()
