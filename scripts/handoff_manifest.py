"""Manifest of the hand-off: every file under the given level folders with
its size in bytes and its sha256.

Usage: handoff_manifest.py OUT DIR...
"""

import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    out = Path(sys.argv[1])
    folders = [Path(name) for name in sys.argv[2:]]
    rows = []
    for folder in folders:
        if not folder.is_dir():
            print(f"missing folder {folder}")
            return 1
        rows += [(path, path.stat().st_size, sha256(path)) for path in sorted(folder.rglob("*")) if path.is_file()]
    total = sum(size for _, size, _ in rows)
    width = max(len(str(path)) for path, _, _ in rows)
    lines = [f"{'file':<{width}} {'bytes':>12}  sha256"]
    lines += [f"{str(path):<{width}} {size:>12}  {digest}" for path, size, digest in rows]
    lines.append(f"{len(rows)} files, {total} bytes")
    out.write_text("\n".join(lines) + "\n")
    print(lines[-1] + f", manifest in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
