#!/usr/bin/env python3
# Hand-off view manifest

import argparse
import hashlib
import sys
from datetime import datetime, timezone
from pathlib import Path


def checksum(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="list every hand-off view with its size, checksum and origin")
    parser.add_argument("--dir", required=True, help="views folder")
    parser.add_argument("--origins", required=True, help="file and origin on each line, tab separated")
    parser.add_argument("--commit", required=True, help="commit that wrote the views")
    parser.add_argument("--run", required=True, help="run that made the layout")
    parser.add_argument("--layout-commit", required=True, help="commit that the layout was built from")
    parser.add_argument("--verdict", required=True, help="sign-off verdict of that run")
    parser.add_argument("--name", default="MANIFEST.txt")
    args = parser.parse_args()

    folder = Path(args.dir)
    origins = {}
    for number, line in enumerate(Path(args.origins).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or not fields[1]:
            print(f"manifest: FAIL unparsed line {number} of {args.origins}: {line}")
            return 1
        origins[fields[0]] = fields[1]

    # Every listed view must exist, and every file must be listed
    present = sorted(p.relative_to(folder).as_posix() for p in folder.rglob("*") if p.is_file()
                     and p.name != args.name)
    missing = sorted(set(origins) - set(present))
    unlisted = sorted(set(present) - set(origins))
    empty = sorted(name for name in origins if name in present and (folder / name).stat().st_size == 0)
    for name in missing:
        print(f"manifest: FAIL the view {name} is missing")
    for name in unlisted:
        print(f"manifest: FAIL {name} has no recorded origin")
    for name in empty:
        print(f"manifest: FAIL the view {name} is empty")
    if missing or unlisted or empty:
        return 1

    width = max(len(name) for name in origins)
    lines = [
        "Tabor-BFU hand-off views",
        "",
        f"Views written by commit {args.commit} on {datetime.now(timezone.utc):%Y-%m-%d %H:%M} UTC",
        f"Layout of {args.run}, built from commit {args.layout_commit}",
        f"Sign-off verdict of that run: {args.verdict}",
        "",
        f"{'File':<{width}}  {'Bytes':>11}  {'SHA-256':<64}  Made by",
    ]
    for name in present:
        path = folder / name
        print(f"manifest: {name}", flush=True)
        lines.append(f"{name:<{width}}  {path.stat().st_size:>11,}  {checksum(path)}  {origins[name]}")
    (folder / args.name).write_text("\n".join(lines) + "\n")
    print(f"manifest: wrote {folder / args.name} with {len(present)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
