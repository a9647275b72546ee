#!/usr/bin/env python3
"""Design descriptions of the 1.2 GHz grade, generated from the 1.05 GHz
grade's: designs/hiu_lane_1200.json from designs/hiu_lane.json,
designs/hiu_top_1200.json from designs/hiu_top.json, and release 2.2's
designs/hiu_top_1200_idle_status.json from designs/hiu_top_idle_status.json.
Both grades read the same sources, and only the core clock's period
changes. With --check, the
committed files must equal what would be written, and nothing is written."""
import argparse
import json
import pathlib
import sys

PERIOD_NS = 0.833
GRADES = [
    # (source, generated, sources folder of the source, of the grade)
    ("designs/hiu_lane.json", "designs/hiu_lane_1200.json", None, None),
    ("designs/hiu_top.json", "designs/hiu_top_1200.json", None, None),
    ("designs/hiu_top_idle_status.json", "designs/hiu_top_1200_idle_status.json",
     "build/hiu_top_idle_status/src/", "build/hiu_top_1200_idle_status/src/"),
]


def generate(source, old_src, new_src):
    design = json.loads(pathlib.Path(source).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        raise SystemExit(f"{source}: expected one core_clk clock, found {len(clocks)}")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    text = json.dumps(design, indent=2) + "\n"
    if old_src:
        if old_src not in text:
            raise SystemExit(f"{source}: no source path under {old_src}")
        text = text.replace(old_src, new_src)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    stale = []
    for source, target, old_src, new_src in GRADES:
        text = generate(source, old_src, new_src)
        path = pathlib.Path(target)
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(target)
        else:
            path.write_text(text)
            print(f"wrote {target} from {source}")
    if stale:
        print("FAIL designs: not generated from the 1.05 GHz grade's: " + ", ".join(stale))
        sys.exit(1)
    if args.check:
        print("PASS designs: the 1.2 GHz grade's design descriptions are current")


if __name__ == "__main__":
    main()
