#!/usr/bin/env python3
"""Copy a design's RTL with every module and package renamed, so that two versions can share one simulation."""

import argparse
import json
import os
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the copy to rename")
    parser.add_argument("--root", required=True, help="folder that the design's file paths start from")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        files = json.load(handle)["files"]
    texts = {}
    for name in files:
        with open(os.path.join(args.root, name)) as handle:
            texts[name] = handle.read()

    # every name the sources declare, longest first so that no name is taken for a part of another
    declared = set()
    for text in texts.values():
        declared.update(DECLARATION.findall(text))
    if not declared:
        sys.exit(f"lockstep_copy: no module found in {args.design}")
    clash = [name for name in declared if name.startswith(args.prefix)]
    if clash:
        sys.exit(f"lockstep_copy: names already carry the prefix {args.prefix}: {' '.join(sorted(clash))}")
    pattern = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")

    os.makedirs(args.out, exist_ok=True)
    written = []
    for name in files:
        renamed = pattern.sub(lambda match: args.prefix + match.group(1), texts[name])
        left = [word for word in re.findall(r"\b\w+\b", renamed) if word in declared]
        if left:
            sys.exit(f"lockstep_copy: {name} still names {' '.join(sorted(set(left)))}")
        path = os.path.join(args.out, args.prefix + os.path.basename(name))
        with open(path, "w") as handle:
            handle.write(renamed)
        written.append(path)

    # the file list in the design's compile order
    with open(os.path.join(args.out, "files.txt"), "w") as handle:
        handle.write("\n".join(written) + "\n")
    print(f"lockstep_copy: {len(written)} files, {len(declared)} names renamed with prefix {args.prefix}")


if __name__ == "__main__":
    main()
