#!/usr/bin/env python3
"""Write the ECO patch: a unified diff of an edited copy against the project.

    make_patch.py --edit DIR --out eco/fct_eco1.patch --header TEXT rtl tb model

Each tree named is compared file by file with DIR/tree. The diff has a/ and
b/ prefixes and no dates, so `patch -p1` applies it in a copy of the
project's trees and the same edits always give the same file. A file that
is not text, or a tree missing from DIR, stops the script.
"""

import argparse
import difflib
import sys
from pathlib import Path


def files(root: Path) -> set[str]:
    return {str(p.relative_to(root)) for p in root.rglob("*")
            if p.is_file() and "__pycache__" not in p.parts}


def lines(path: Path) -> list[str]:
    text = path.read_bytes()
    if b"\0" in text:
        raise SystemExit(f"make_patch: {path} is not text")
    body = text.decode()
    out = body.splitlines(keepends=True)
    if out and not out[-1].endswith("\n"):
        raise SystemExit(f"make_patch: {path} has no newline at its end")
    return out


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--header", required=True)
    parser.add_argument("trees", nargs="+")
    args = parser.parse_args()

    chunks = []
    changed = 0
    for tree in args.trees:
        base, edit = Path(tree), args.edit / tree
        if not base.is_dir() or not edit.is_dir():
            raise SystemExit(f"make_patch: {tree} is missing here or in {args.edit}")
        for name in sorted(files(base) | files(edit)):
            rel = f"{tree}/{name}"
            old = lines(base / name) if (base / name).is_file() else []
            new = lines(edit / name) if (edit / name).is_file() else []
            if old == new:
                continue
            src = f"a/{rel}" if (base / name).is_file() else "/dev/null"
            dst = f"b/{rel}" if (edit / name).is_file() else "/dev/null"
            chunks.append(f"diff -ruN a/{rel} b/{rel}\n")
            chunks.extend(difflib.unified_diff(old, new, src, dst, n=3))
            changed += 1
    if not changed:
        raise SystemExit("make_patch: the edited copy equals the project")
    header = "".join(f"# {line}\n" if line else "#\n" for line in args.header.splitlines())
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(header + "\n" + "".join(chunks))
    print(f"make_patch: {args.out}, {changed} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
