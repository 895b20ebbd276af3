#!/usr/bin/env python3
# Concurrent assertions out of a copy

"""Write a copy of an RTL file without its concurrent assertions (assert
property ... else $error(...);), which the formal front end cannot read.
The immediate assertions and assumptions of a bound rule module stay."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: strip_concurrent_assertions.py IN OUT")
    text = open(sys.argv[1]).read()
    copy, count = re.subn(r"\n  assert property \(.*?\);\n", "\n", text, flags=re.S)
    if count == 0 or "assert property" in copy:
        raise SystemExit(f"strip_concurrent_assertions: {count} removed from {sys.argv[1]}, some left or none found")
    open(sys.argv[2], "w").write(copy)
    print(f"strip_concurrent_assertions: {count} concurrent assertions left out of {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
