#!/usr/bin/env python3
"""Antenna ratios of both levels' GDS with the stricter copy of the kit's antenna deck.

The kit's deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) counts a driver's diffusion on
every layer of its net, also where only a higher metal joins the driver, and the sign-off's antenna
check does the same. The sign-off's help gives a stricter copy, made from the kit's deck by three
substitutions, which counts a gate without diode protection on the layers below the join; it lets an
antenna ratio up to 220 stand against the limit of 200. This script makes that copy in the output
folder (the kit's file is read where it lies and not copied into the project), runs it with KLayout
on each GDS, and reads every reported gate's cumulative ratio. It fails on a ratio over --limit, on a
copy that the substitutions did not change, and on a missing tool, GDS or report, a crash, a
time-out or an unparsed value. Ratios from 200 to the limit are listed.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET
from concurrent.futures import ThreadPoolExecutor

LEVELS = {"lane": ("prach_lane", "build/lane/6_final.gds"), "top": ("prach_top", "build/top/6_final.gds")}


class Failure(Exception):
    pass


def make_deck(out):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT is not set")
    folder = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(folder, "antenna.drc")
    if not os.path.isfile(source):
        raise Failure(f"missing {source}")
    if shutil.which("sed") is None or shutil.which("klayout") is None:
        raise Failure("sed or klayout not found")
    deck = os.path.join(out, "strict.drc")
    # the substitutions as the sign-off's help gives them
    script = ["-e", r"s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/",
              "-e", f"s|^ *script_dir = .*|script_dir = '{folder}'|"]
    with open(deck, "w") as handle:
        subprocess.run(["sed", *script, source], stdout=handle, check=True)
    text = open(deck).read()
    for needed in ('{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area(", f"script_dir = '{folder}'"):
        if needed not in text:
            raise Failure(f"the stricter copy lacks {needed!r}: the kit's deck has changed")
    return deck


def run_level(level, gds, deck, out, timeout):
    top, _ = LEVELS[level]
    # KLayout takes a relative report path from the input's folder
    report = os.path.abspath(os.path.join(out, f"{level}.lyrdb"))
    gds = os.path.abspath(gds)
    log = os.path.join(out, f"{level}.log")
    if os.path.exists(report):
        os.remove(report)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
                                     "-rd", f"report={report}"], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"{level}: time-out after {timeout} s (see {log})"
    text = open(log).read()
    if result.returncode != 0 or re.search(r"^ERROR|Error:", text, re.M) or not os.path.isfile(report):
        return None, f"{level}: KLayout failed (exit {result.returncode}, see {log})"
    gates = {}
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        return None, f"{level}: unreadable report {report}: {error}"
    for item in root.iter("item"):
        category = item.find("category")
        values = [value.text or "" for value in item.iter("value")]
        if category is None or not values:
            return None, f"{level}: an item without category or values in {report}"
        name = category.text.strip("'")
        shape = values[0]
        ratios = {}
        for value in values[1:]:
            match = re.fullmatch(r"\[#(\w+)\] float: ([-0-9.eE+]+)", value.strip())
            if not match:
                return None, f"{level}: unparsed value {value!r} in {report}"
            ratios[match.group(1)] = float(match.group(2))
        cumulative = [ratio for key, ratio in ratios.items() if key.startswith("sum_")]
        worst = max(cumulative) if cumulative else max(ratios.values(), default=0.0)
        previous = gates.get(shape, (0.0, ""))
        if worst > previous[0]:
            gates[shape] = (worst, name)
    return gates, None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lane", default=LEVELS["lane"][1], help="the lane's GDS")
    parser.add_argument("--top", default=LEVELS["top"][1], help="the top's GDS")
    parser.add_argument("--levels", default="lane,top")
    parser.add_argument("--limit", type=float, default=220.0)
    parser.add_argument("--out", default="build/checks/strict_antenna")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    levels = args.levels.split(",")
    try:
        if set(levels) - set(LEVELS) or not levels:
            raise Failure(f"levels are {list(LEVELS)}")
        files = {"lane": args.lane, "top": args.top}
        for level in levels:
            if not os.path.isfile(files[level]):
                raise Failure(f"missing {files[level]}")
        os.makedirs(args.out, exist_ok=True)
        deck = make_deck(args.out)
    except (Failure, OSError, subprocess.SubprocessError) as failure:
        print(f"STRICT ANTENNA FAIL: {failure}")
        return 1

    with ThreadPoolExecutor(len(levels)) as pool:
        results = dict(zip(levels, pool.map(lambda level: run_level(level, files[level], deck, args.out, args.timeout),
                                            levels)))
    problems = []
    for level in levels:
        gates, error = results[level]
        if error:
            problems.append(error)
            continue
        if not gates:
            print(f"{level}: {files[level]}: no gate over 200")
            continue
        ratios = sorted(gates.items(), key=lambda item: -item[1][0])
        print(f"{level}: {files[level]}: {len(ratios)} gate shapes over 200, worst {ratios[0][1][0]:.1f}")
        for shape, (ratio, rule) in ratios:
            verdict = "over the limit" if ratio > args.limit else "may stand"
            print(f"  {ratio:7.1f} {rule:16s} {shape} {verdict}")
            if ratio > args.limit:
                problems.append(f"{level}: ratio {ratio:.1f} over {args.limit:.0f} at {shape}")
    for problem in problems:
        print(problem)
    print(f"STRICT ANTENNA FAIL: {len(problems)} problems" if problems else "STRICT ANTENNA PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
