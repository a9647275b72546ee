#!/usr/bin/env python3
"""Manifest of the hand-off folder."""

import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if status.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the hand-off folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("rows", nargs="+", metavar="FILE:SCRIPT:CORNERS")
    arguments = parser.parse_args()

    root = Path(arguments.root)
    revision = commit()
    rows = []
    for row in arguments.rows:
        name, script, corners = row.split(":")
        path = root / name
        if not path.is_file() or path.stat().st_size == 0:
            print(f"missing or empty: {path}", file=sys.stderr)
            return 1
        if not Path(script).is_file():
            print(f"no script {script} for {name}", file=sys.stderr)
            return 1
        rows.append([name, path.stat().st_size, sha256(path), revision, script,
                     corners.replace(",", " ") if corners != "-" else ""])

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "sha256", "commit", "made by", "corner or mode"])
        writer.writerows(rows)
    print(f"{len(rows)} files at commit {revision}, listed in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
