#!/usr/bin/env python3
"""Compare a design file's source list with the one synthesis reads."""

import json
import sys


def main():
    design, *files = sys.argv[1:]
    with open(design) as handle:
        listed = json.load(handle)["files"]
    status = 0
    for name in sorted(set(files) - set(listed)):
        print(f"{design} lacks {name}")
        status = 1
    for name in sorted(set(listed) - set(files)):
        print(f"{design} has {name}, which synthesis does not read")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
