#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bound_summary.py  Largest value of one bound over several run logs
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Combine the bound lines of several runs.")
    parser.add_argument("bound", help="bound name, as in 'bound NAME max N limit L PASS'")
    parser.add_argument("logs", nargs="+", type=Path)
    arguments = parser.parse_args()

    pattern = re.compile(rf"^bound {arguments.bound} max (\d+) limit (\d+) (PASS|FAIL)")
    worst = None
    limits = set()
    failed = []
    for log in arguments.logs:
        if not log.exists():
            failed.append(f"{log.name}: missing")
            continue
        found = [pattern.match(text) for text in log.read_text(errors="replace").splitlines()]
        found = [match for match in found if match]
        if len(found) != 1:
            failed.append(f"{log.name}: {len(found)} bound lines, expected 1")
            continue
        value, limit, verdict = int(found[0].group(1)), int(found[0].group(2)), found[0].group(3)
        limits.add(limit)
        print(f"  {log.stem:28s} max {value:3d} limit {limit} {verdict}")
        if verdict != "PASS":
            failed.append(f"{log.name}: {verdict}")
        worst = value if worst is None else max(worst, value)
    if len(limits) > 1:
        failed.append(f"runs disagree on the limit: {sorted(limits)}")
    for text in failed:
        print(f"error: {text}")
    verdict = "FAIL" if failed or worst is None else "PASS"
    limit = ",".join(str(n) for n in sorted(limits)) or "?"
    print(f"bound {arguments.bound} max {worst if worst is not None else '?'} limit {limit} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
