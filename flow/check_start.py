#!/usr/bin/env python3
"""ECO start check against committed sums"""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare rebuilt release outputs with their committed SHA-256 sums")
    parser.add_argument("sums", help="file of 'sum  path' lines, paths from the project's root")
    parser.add_argument("--root", default=".", help="folder that the paths count from")
    args = parser.parse_args()

    entries = []
    with open(args.sums) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split(None, 1)
            if len(fields) != 2 or len(fields[0]) != 64:
                print(f"check_start: FAIL {args.sums}:{number} is not a sum line: {line}")
                return 1
            entries.append((fields[0], fields[1].lstrip("*")))
    if not entries:
        print(f"check_start: FAIL {args.sums} holds no sums")
        return 1

    # Compare each file
    differ = 0
    for expected, path in entries:
        full = os.path.join(args.root, path)
        if not os.path.isfile(full):
            print(f"check_start: MISSING {path}")
            differ += 1
            continue
        actual = digest(full)
        if actual != expected:
            print(f"check_start: DIFFERS {path} {actual[:16]} against {expected[:16]}")
            differ += 1
        else:
            print(f"check_start: equal   {path}")
    if differ:
        print(f"check_start: FAIL {differ} of {len(entries)} files differ from release 1.2's; the ECO stops here")
        return 1
    print(f"check_start: PASS all {len(entries)} files equal release 1.2's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
