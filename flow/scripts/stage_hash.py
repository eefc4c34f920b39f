#!/usr/bin/env python3
"""Keep a stage's stamp file, rewritten only when the hash of the stage's inputs changes."""

import argparse
import hashlib
import os
import re
import sys


def settings_text(paths, names):
    """The lines of the make files that assign each named variable, continuations included."""
    assignments = {}
    for path in paths:
        lines = open(path).read().split("\n")
        index = 0
        while index < len(lines):
            line = lines[index]
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=", line)
            text = [line]
            while line.endswith("\\") and index + 1 < len(lines):
                index += 1
                line = lines[index]
                text.append(line)
            if match and match.group(1) in names:
                assignments.setdefault(match.group(1), []).extend(text)
            index += 1
    missing = [name for name in names if name not in assignments]
    if missing:
        sys.exit(f"stage_hash.py: {', '.join(missing)} not set in {' '.join(paths)}")
    return "\n".join(line for name in names for line in assignments[name])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[], help="scripts and other files that the stage reads")
    parser.add_argument("--config", nargs="*", default=[], help="make files that hold the settings")
    parser.add_argument("--settings", nargs="*", default=[], help="variables of those files that the stage reads")
    parser.add_argument("--values", nargs="*", default=[], help="settings given on the command line, as NAME=VALUE")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for path in sorted(set(args.files)):
        digest.update(path.encode() + b"\0")
        digest.update(open(path, "rb").read())
    digest.update(settings_text(args.config, args.settings).encode())
    for value in args.values:
        digest.update(b"\0" + " ".join(value.split()).encode())
    text = digest.hexdigest() + "\n"

    if os.path.exists(args.stamp) and open(args.stamp).read() == text:
        return
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as stamp:
        stamp.write(text)
    print(f"{os.path.basename(args.stamp)}: inputs changed, the stage will run")


if __name__ == "__main__":
    main()
