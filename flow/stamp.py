#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content-hash stamp of a flow stage's inputs
# ============================================================================

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite STAMP only when the hash of the settings and files changes.")
    parser.add_argument("stamp")
    parser.add_argument("--value", action="append", default=[],
                        help="a setting that the stage depends on, such as NAME=VALUE")
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for value in args.value:
        digest.update(b"value\0" + value.encode() + b"\0")

    missing = []
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            missing.append(name)
            continue
        digest.update(b"file\0" + name.encode() + b"\0")
        with open(path, "rb") as reader:
            for block in iter(lambda: reader.read(1 << 20), b""):
                digest.update(block)
        digest.update(b"\0")

    if missing:
        print(f"stamp.py: {args.stamp}: missing input {' '.join(missing)}", file=sys.stderr)
        sys.exit(1)

    # The file's date moves only when the content changes, so make redoes
    # the stage only then
    stamp = Path(args.stamp)
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp.py: {args.stamp} changed")


if __name__ == "__main__":
    main()
