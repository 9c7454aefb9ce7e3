#!/usr/bin/env python3
# Block-row start-up cost against the throughput allowance

import argparse
import json
import sys

PRODUCT_COLUMNS = 120
ALLOWANCE = 0.10


def read_config(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    if len(words) < 7:
        sys.exit(f"startup_cost: FAIL: {path} holds {len(words)} words, not 8")
    return words[0], words[1], words[6]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run that ran the bench")
    parser.add_argument("--config", default="tests/cases/workload/config.hex")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        frame = figures["bench_frame_cycles"]
        block = figures["bench_block_cycles"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"startup_cost: FAIL: no workload figures in {args.report}: {error}")
    columns, rows, blocks = read_config(args.config)

    # each block row of each camera in each stripe starts with an empty window
    row_starts = 2 * 2 * rows
    startup = (frame - blocks * block) / row_starts
    share = startup / (PRODUCT_COLUMNS * block)
    print(f"startup_cost: workload of {blocks} blocks in {frame:.0f} cycles at {block:.0f} cycles a block")
    print(f"startup_cost: {row_starts} row starts cost {startup:.0f} cycles each")
    print(f"startup_cost: a row of {PRODUCT_COLUMNS} blocks takes {PRODUCT_COLUMNS * block:.0f} cycles, so a start costs {100 * share:.2f}%")
    if block > 256 or share > ALLOWANCE:
        print(f"startup_cost: FAIL: {100 * share:.2f}% of the {100 * ALLOWANCE:.0f}% allowance, block cycles {block:.0f}")
        print("startup_cost: 0 passed, 1 failed")
        sys.exit(1)
    print("startup_cost: 1 passed, 0 failed")


if __name__ == "__main__":
    main()
