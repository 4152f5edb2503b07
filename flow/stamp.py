#!/usr/bin/env python3
"""Write a stamp with the hash of a step's inputs, only when that hash changes."""

import hashlib
import sys
from pathlib import Path


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit("usage: stamp.py STAMP [--word TEXT].. FILE..")
    stamp = Path(args.pop(0))
    digest = hashlib.sha256()
    lines = []
    while args:
        item = args.pop(0)
        if item == "--word":
            word = args.pop(0)
            digest.update(word.encode() + b"\0")
            lines.append(f"word {word}")
            continue
        path = Path(item)
        if not path.is_file():
            sys.exit(f"stamp: missing input {path}")
        file_digest = hashlib.sha256(path.read_bytes()).hexdigest()
        digest.update(f"{path}\0{file_digest}\0".encode())
        lines.append(f"{file_digest} {path}")
    text = digest.hexdigest() + "\n" + "\n".join(lines) + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
