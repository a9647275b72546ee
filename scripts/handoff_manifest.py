#!/usr/bin/env python3
"""Manifest of the hand-off folder."""

import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path


def commit():
    """HEAD, marked dirty where a file that the build reads differs from it.
    Run records under runs/ are read by no build step, and sign-off's --record
    rewrites runs/signoff.csv before the hand-off is made, so they are left
    out of the comparison."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--", ".", ":(exclude)runs"],
                            capture_output=True, text=True, check=True).stdout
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
    parser.add_argument("--release", help="adds the release and each file's build folders to every row")
    parser.add_argument("--grade", help="adds the speed grade to every row")
    parser.add_argument("--masks", metavar="TSV",
                        help="a layer comparison of the top with its start; adds the masks that changed, "
                             "for the top's files, and none for the lane's")
    parser.add_argument("rows", nargs="+", metavar="FILE:SCRIPT:CORNERS[:BUILD]",
                        help="BUILD, one or more folders joined by commas, with --release only")
    arguments = parser.parse_args()

    root = Path(arguments.root)
    revision = commit()
    changed = None
    if arguments.masks:
        with open(arguments.masks, newline="") as handle:
            layers = list(csv.DictReader(handle, delimiter="\t"))
        if not layers or any(row.get("status") not in ("same", "changed") for row in layers):
            print(f"cannot read the layer comparison {arguments.masks}", file=sys.stderr)
            return 1
        changed = " ".join(row["layer"] for row in layers if row["status"] == "changed") or "none"
    rows = []
    for row in arguments.rows:
        fields = row.split(":")
        if len(fields) != (4 if arguments.release else 3):
            print(f"expected FILE:SCRIPT:CORNERS{':BUILD' if arguments.release else ''}, got {row}",
                  file=sys.stderr)
            return 1
        name, script, corners = fields[:3]
        path = root / name
        if not path.is_file() or path.stat().st_size == 0:
            print(f"missing or empty: {path}", file=sys.stderr)
            return 1
        if not Path(script).is_file():
            print(f"no script {script} for {name}", file=sys.stderr)
            return 1
        rows.append([name, path.stat().st_size, sha256(path), revision, script,
                     corners.replace(",", " ") if corners != "-" else ""])
        if arguments.release:
            builds = fields[3].split(",")
            for build in builds:
                if not Path(build).is_dir():
                    print(f"no build folder {build} for {name}", file=sys.stderr)
                    return 1
            rows[-1] += [arguments.release, " ".join(builds)]
        if arguments.grade:
            rows[-1].append(arguments.grade)
        if changed is not None:
            rows[-1].append(changed if name.startswith("hiu_top/") else "none")

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        header = ["file", "bytes", "sha256", "commit", "made by", "corner or mode"]
        if arguments.release:
            header += ["release", "built from"]
        if arguments.grade:
            header.append("grade")
        if changed is not None:
            header.append("masks changed")
        writer.writerow(header)
        writer.writerows(rows)
    release = f" of release {arguments.release}" if arguments.release else ""
    if arguments.grade:
        release += f", {arguments.grade} grade"
    print(f"{len(rows)} files{release} at commit {revision}, listed in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
