#!/usr/bin/env python3
"""Hand-off views of the lane and the top from their final folders, with a manifest."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "mbist", "shift"]
SPEF = {"slow": "6_final_slow.spef", "typ": "6_final.spef", "fast": "6_final_fast.spef"}
SESSION_SECONDS = 3600


class Failure(Exception):
    pass


def copies(lane, top):
    """{view: source} of every view that is a copy of a final file."""
    views = {"prach_lane.lef": os.path.join(lane, "prach_lane.lef")}
    for corner in CORNERS:
        views[f"prach_lane_{corner}_late.lib"] = os.path.join(lane, f"prach_lane_{corner}_late.lib")
        views[f"prach_lane_{corner}_early.lib"] = os.path.join(lane, f"prach_lane_{corner}_early.lib")
        views[f"prach_lane_{corner}_signoff.lib"] = os.path.join(lane, f"prach_lane_{corner}.lib")
        views[f"prach_lane_{corner}.latency"] = os.path.join(lane, f"prach_lane_{corner}.latency")
    for design, folder in (("prach_lane", lane), ("prach_top", top)):
        views[f"{design}.gds"] = os.path.join(folder, "6_final.gds")
        views[f"{design}.v"] = os.path.join(folder, "6_final.v")
        for corner in CORNERS:
            views[f"{design}_{corner}.spef"] = os.path.join(folder, SPEF[corner])
    return views


def write_sdc(level, design, mode, arguments):
    sdc = os.path.join(arguments.out, f"{design}_{mode}.sdc")
    log = os.path.join(arguments.out, "logs", f"{design}_{mode}.log")
    environment = dict(os.environ, LEVEL=level, HANDOFF_MODE=mode, HANDOFF_SDC=sdc,
                       HANDOFF_LEVEL_DIR=getattr(arguments, level), HANDOFF_LANE_DIR=arguments.lane,
                       QT_QPA_PLATFORM="offscreen")
    try:
        with open(log, "w") as handle:
            run = subprocess.run([arguments.openroad, "-exit", "-no_init", "-no_splash", "-threads", "4",
                                  "flow/handoff_sdc.tcl"],
                                 stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"{design} {mode}: openroad timed out, see {log}")
    with open(log) as handle:
        errors = [line.strip() for line in handle if line.startswith(("Error", "[ERROR"))]
    if run.returncode != 0 or errors:
        raise Failure(f"{design} {mode}: {errors[0] if errors else f'openroad ended with {run.returncode}'}, see {log}")
    return sdc


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default="build/lane", help="the lane's final folder")
    parser.add_argument("--top", default="build/top", help="the top's final folder")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    views = copies(arguments.lane, arguments.top)
    sdc_views = [f"{design}_{mode}.sdc" for design in ("prach_lane", "prach_top") for mode in MODES]
    manifest = os.path.join(arguments.out, "manifest.txt")
    try:
        for view, source in views.items():
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                raise Failure(f"{view}: {source} is missing or empty")
        for level in ("lane", "top"):
            odb = os.path.join(getattr(arguments, level), "6_final.odb")
            if not os.path.isfile(odb):
                raise Failure(f"missing {odb}")

        # a stale view from an earlier run must not pass for a new one
        os.makedirs(os.path.join(arguments.out, "logs"), exist_ok=True)
        for view in [*views, *sdc_views, "manifest.txt"]:
            if os.path.exists(os.path.join(arguments.out, view)):
                os.remove(os.path.join(arguments.out, view))

        for view, source in views.items():
            shutil.copyfile(source, os.path.join(arguments.out, view))
        for level, design in (("lane", "prach_lane"), ("top", "prach_top")):
            for mode in MODES:
                write_sdc(level, design, mode, arguments)

        lines = []
        for view in sorted([*views, *sdc_views]):
            path = os.path.join(arguments.out, view)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise Failure(f"{view} is missing or empty in {arguments.out}")
            lines.append(f"{view}  {os.path.getsize(path)}  {sha256(path)}")
        with open(manifest, "w") as handle:
            handle.write("file  bytes  sha256\n" + "\n".join(lines) + "\n")
    except (Failure, OSError, subprocess.SubprocessError) as failure:
        print(f"HANDOFF FAIL: {failure}")
        return 1
    print(f"HANDOFF PASS: {len(lines)} views in {arguments.out}, listed in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
