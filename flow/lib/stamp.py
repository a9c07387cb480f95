#!/usr/bin/env python3
"""Write a stage's input digest to its stamp file, touching the file only when the digest changes."""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        print("usage: stamp.py STAMP INPUT... [NAME=VALUE...]", file=sys.stderr)
        return 2
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        path = Path(item)
        if "=" in item and not path.exists():
            digest.update(item.encode() + b"\0")
            continue
        if not path.is_file():
            print(f"stamp.py: missing input {item}", file=sys.stderr)
            return 1
        digest.update(item.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"{stamp.name}: inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
