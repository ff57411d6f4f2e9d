#!/usr/bin/env python3
# Stage times of a build folder

import argparse
import re
import sys
from datetime import datetime, timezone
from pathlib import Path

# Flow logs by stage, in the order that make builds them
STAGES = [
    ("synthesis", re.compile(r"^1_")),
    ("floorplan", re.compile(r"^2_")),
    ("global placement", re.compile(r"^(3_[123]_|check_place_)")),
    ("detailed placement", re.compile(r"^(3_[45]_|report_place)")),
    ("clock tree", re.compile(r"^4_")),
    ("global route", re.compile(r"^5_1_")),
    ("detailed route", re.compile(r"^5_[23]_")),
    ("extraction", re.compile(r"^6_(eco|trim)_extract")),
    ("ECO step", re.compile(r"^6_(eco|trim)\.log$")),
    ("final reports and GDS", re.compile(r"^6_(1_|report)")),
]
ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")


def elapsed_seconds(log):
    total = 0.0
    found = False
    for line in log.read_text(errors="replace").splitlines():
        match = ELAPSED.match(line)
        if match:
            hours, minutes, seconds = match.groups()
            total += int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
            found = True
    return total if found else None


def stage_of(name):
    for stage, pattern in STAGES:
        if pattern.search(name):
            return stage
    return None


def clock(seconds):
    minutes = round(seconds / 60)
    return f"{minutes // 60} h {minutes % 60:02d} min" if minutes >= 60 else f"{minutes} min"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", type=Path, help="the flow's log folder of the design, e.g. build/flow/logs/ihp-sg13g2/binner")
    parser.add_argument("variants", nargs="+", help="flow variants in build order, e.g. synth base base_eco")
    args = parser.parse_args()

    rows = []
    failed = False
    last_end = None
    for variant in args.variants:
        folder = args.logs / variant
        if not folder.is_dir():
            print(f"stage_times: no log folder {folder}", file=sys.stderr)
            failed = True
            continue
        stages = {}
        for log in sorted(folder.glob("*.log"), key=lambda path: path.stat().st_mtime):
            stage = stage_of(log.name)
            if stage is None:
                continue
            end = log.stat().st_mtime
            seconds = elapsed_seconds(log)
            entry = stages.setdefault(stage, {"seconds": 0.0, "end": 0.0, "dated": False})

            # Time a script run by the log dates, since the flow prints no time for it
            if seconds is None:
                seconds = max(0.0, end - last_end) if last_end else 0.0
                entry["dated"] = True
            entry["seconds"] += seconds
            entry["end"] = max(entry["end"], end)
            last_end = end
        for stage, _ in STAGES:
            if stage in stages:
                entry = stages[stage]
                ended = datetime.fromtimestamp(entry["end"], timezone.utc).strftime("%Y-%m-%d %H:%M")
                note = " *" if entry["dated"] else ""
                rows.append((variant, stage, clock(entry["seconds"]) + note, ended))

    print("Stage times from the flow's logs; * marks a time taken in part from the log dates\n")
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [("variant", "stage", "elapsed", "ended (UTC)")] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
