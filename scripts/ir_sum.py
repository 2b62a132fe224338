#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_sum.py  Static IR drop of both levels summed per rail
# ---------------------------------------------------------------------------

import argparse
import csv
import glob
import gzip
import os
import re
import shutil
import sys


def fail_run(message):
    print(f"FAIL  {'input':<14} {message}")
    sys.exit(1)


def nominal_volts(flow_home, corner):
    pattern = f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*"
    found = sorted(glob.glob(pattern))
    if not found:
        fail_run(f"no Liberty file {pattern}")
    opener = gzip.open if found[0].endswith(".gz") else open
    with opener(found[0], "rt") as stream:
        for line in stream:
            match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line)
            if match:
                return float(match[1])
    fail_run(f"{found[0]} states no nom_voltage")


def file_name(net):
    return re.sub(r"[^\w.!-]", "_", net)


def worst_drop(path, level_volts):
    """Largest drop from the rail's own voltage over every row of the file,
    as (volts, instance, x, y). Raises ValueError on a file it cannot read."""
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise ValueError("no rows")
    for column in ("Instance", "Voltage"):
        if column not in rows[0]:
            raise ValueError(f"no column {column}")
    worst = None
    for number, row in enumerate(rows, 2):
        try:
            drop = abs(float(row["Voltage"]) - level_volts)
        except (TypeError, ValueError):
            raise ValueError(f"line {number}: voltage {row['Voltage']!r}")
        if worst is None or drop > worst[0]:
            worst = (drop, row["Instance"], row.get("X location", "?"), row.get("Y location", "?"))
    return worst


# Self-test copy with every tile voltage on the power rail lowered by 2% of
# the supply and the top's ground file removed
def damage(levels, power, ground, volts, work):
    copies = {}
    for level, folder in levels.items():
        source = os.path.join(folder, "ir")
        target = os.path.join(work, level, "ir")
        if not os.path.isdir(source):
            fail_run(f"no folder {source} to copy")
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(source, target)
        copies[level] = os.path.join(work, level)
    path = os.path.join(copies["tile"], "ir", f"{file_name(power)}.voltage.csv")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        fields, rows = reader.fieldnames, list(reader)
    for row in rows:
        row["Voltage"] = f"{float(row['Voltage']) - 0.02 * volts:.6g}"
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    print(f"damaged {path}: every voltage lowered by {0.02 * volts * 1e3:.1f} mV")
    removed = os.path.join(copies["top"], "ir", f"{file_name(ground)}.voltage.csv")
    if os.path.exists(removed):
        os.remove(removed)
    print(f"damaged {removed}: removed")
    return copies


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels summed per rail")
    parser.add_argument("--tile", default="build/signoff/solver_tile", help="the tile's sign-off run folder")
    parser.add_argument("--top", default="build/signoff/solver_top", help="the top's sign-off run folder")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--corner", default="SS", help="the corner that the sign-off power runs at")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--damage", metavar="WORK", help="check a damaged copy made in WORK instead")
    args = parser.parse_args()

    volts = nominal_volts(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), args.corner)
    levels = {"tile": args.tile, "top": args.top}
    if args.damage:
        levels = damage(levels, args.power, args.ground, volts, args.damage)

    failures = 0
    for net, level_volts in ((args.power, volts), (args.ground, 0.0)):
        parts = []
        for level, folder in levels.items():
            path = os.path.join(folder, "ir", f"{file_name(net)}.voltage.csv")
            if not os.path.exists(path):
                parts.append((level, None, f"no file {path}"))
                continue
            try:
                drop, instance, x, y = worst_drop(path, level_volts)
            except ValueError as error:
                parts.append((level, None, f"{path} cannot be read: {error}"))
                continue
            parts.append((level, drop, f"{level} {drop * 1e3:.2f} mV ({100 * drop / volts:.2f}%) at {instance} ({x}, {y})"))
        missing = [text for _, drop, text in parts if drop is None]
        if missing:
            print(f"FAIL  {'ir/' + net:<14} {'; '.join(missing)}")
            failures += 1
            continue
        total = sum(drop for _, drop, _ in parts)
        share = 100 * total / volts
        words = " + ".join(text for _, _, text in parts)
        line = f"{words} = {total * 1e3:.2f} mV, {share:.2f}% of {volts:g} V, limit {args.limit_pct:g}%"
        if share <= args.limit_pct:
            print(f"PASS  {'ir/' + net:<14} {line}")
        else:
            print(f"FAIL  {'ir/' + net:<14} {line}")
            failures += 1

    if failures:
        print(f"ir_sum: {failures} failed")
        return 1
    print("ir_sum: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
