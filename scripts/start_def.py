#!/usr/bin/env python3
"""DEF rebuilt here against the one built from a release commit."""
import argparse
import hashlib
import re
import sys


def damage(source, target):
    """Copy a DEF with its first component other than fill moved right by one site."""
    with open(source) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise ValueError(f"{source} has no UNITS or COMPONENTS")
    site = round(0.054 * int(units.group(1)))
    place = re.compile(r"^\s*- (\S+) (?!FILLER|DECAP)\S+ [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+)", re.M)
    found = place.search(text, section.start(1), section.end(1))
    if not found:
        raise ValueError(f"{source} has no placed component other than fill")
    with open(target, "w") as handle:
        handle.write(text[:found.start(2)] + str(int(found.group(2)) + site) + text[found.end(2):])
    print(f"start_def: wrote {target} with {found.group(1)} moved right by {site} units, one site")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF rebuilt from this checkout")
    parser.add_argument("--record", help="recorded MD5 sums, one commit a line")
    parser.add_argument("--commit", default="77825f1", help="commit of the release")
    parser.add_argument("--damage", metavar="OUT", help="write a copy with one cell moved by a site")
    args = parser.parse_args()

    if args.damage:
        try:
            damage(args.def_file, args.damage)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            return 1
        return 0
    if not args.record:
        parser.error("--record is required")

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
