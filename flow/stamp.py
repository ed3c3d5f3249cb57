#!/usr/bin/env python3
"""Content stamp of a flow stage: rewritten only when the inputs' hash changes."""

import argparse
import hashlib
import json
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file written next to the stage output")
    parser.add_argument("inputs", nargs="*", help="files the stage reads")
    parser.add_argument("--settings", default="", help="tool versions and variables of the stage")
    args = parser.parse_intermixed_args()

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit("stamp: missing input " + " ".join(missing))

    # Inputs are keyed by path, so that moving a file also counts as a change.
    inputs = {path: file_digest(path) for path in sorted(set(args.inputs))}
    settings = " ".join(args.settings.split())
    total = hashlib.sha256(json.dumps([inputs, settings], sort_keys=True).encode()).hexdigest()

    try:
        with open(args.stamp) as handle:
            if json.load(handle).get("hash") == total:
                return
    except (OSError, ValueError):
        pass

    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    temporary = args.stamp + ".tmp"
    with open(temporary, "w") as handle:
        json.dump({"hash": total, "settings": settings, "inputs": inputs}, handle, indent=1, sort_keys=True)
        handle.write("\n")
    os.replace(temporary, args.stamp)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
