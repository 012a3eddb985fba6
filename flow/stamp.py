#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE | NAME=VALUE]...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        path = Path(item)
        if "=" in item and not path.exists():
            digest.update(f"setting {item}\n".encode())
            continue
        if not path.is_file():
            sys.exit(f"stamp: input {item} is missing")
        digest.update(f"file {item}\n".encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    text = digest.hexdigest() + "\n"
    # Rewrite only on a change, so that make sees a new date only when the inputs' content moved.
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
