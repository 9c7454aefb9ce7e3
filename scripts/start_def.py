#!/usr/bin/env python3
"""DEF rebuilt here against the one built from a release commit."""
import argparse
import hashlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF rebuilt from this checkout")
    parser.add_argument("--record", required=True, help="recorded MD5 sums, one commit a line")
    parser.add_argument("--commit", default="77825f1", help="commit of the release")
    args = parser.parse_args()

    # read the recorded sums
    recorded = {}
    try:
        with open(args.record) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    if len(fields) < 2 or len(fields[1]) != 32:
                        print(f"FAIL: cannot read the line '{line.strip()}' of {args.record}")
                        return 1
                    recorded[fields[0]] = fields[1]
        with open(args.def_file, "rb") as handle:
            rebuilt = hashlib.md5(handle.read()).hexdigest()
    except OSError as error:
        print(f"FAIL: {error}")
        return 1
    if args.commit not in recorded:
        print(f"FAIL: {args.record} has no sum for {args.commit}")
        return 1

    # compare
    print(f"start_def: {args.def_file} rebuilt here   {rebuilt}")
    print(f"start_def: built from {args.commit}         {recorded[args.commit]}")
    if rebuilt != recorded[args.commit]:
        print(f"FAIL: the rebuilt DEF differs from the one built from {args.commit}")
        return 1
    print(f"PASS: the rebuilt DEF equals the one built from {args.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
