#!/usr/bin/env python3
# ============================================================================
# check_excerpts.py : committed report excerpts name no outside path
# ============================================================================
"""Fail on a committed excerpt that names a path outside the repository."""

import argparse
import re
import sys

# An absolute path, a parent folder or a home folder. Paths inside the
# repository are written relative to its root.
OUTSIDE = re.compile(r"(?:^|[\s'\"(=:,])(/[\w.+-]+/|\.\./|~/|\$HOME\b|\$\{HOME\})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("excerpts", nargs="+")
    args = parser.parse_args()

    found = 0
    for path in args.excerpts:
        try:
            with open(path, encoding="utf-8") as handle:
                lines = handle.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            print(f"check_excerpts: FAIL, cannot read {path}: {error}")
            return 1
        for number, line in enumerate(lines, 1):
            match = OUTSIDE.search(line)
            if match:
                print(f"check_excerpts: {path}:{number}: names '{match.group(1)}'")
                found += 1

    if found:
        print(f"check_excerpts: FAIL, {found} lines name a path outside the repository")
        return 1
    print(f"check_excerpts: PASS, {len(args.excerpts)} excerpts name no path outside the repository")
    return 0


if __name__ == "__main__":
    sys.exit(main())
