import json
import sys
from pathlib import Path

RAIL_LIMIT_PCT = 3.0  # the specification's static drop per rail, partition and top together


def drop_figure(folder):
    report = Path(folder) / "report.json"
    try:
        figures = json.loads(report.read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, f"{report}: no figures ({error})"
    value = figures.get("ir_drop_pct") if isinstance(figures, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return None, f"{report}: no ir_drop_pct figure"
    return float(value), str(report)


def main():
    folders = ["build/signoff/pcs_lane", "build/signoff/empoli_pcs"]
    if len(sys.argv) == 3:
        folders = sys.argv[1:]
    elif len(sys.argv) != 1:
        sys.exit("usage: ir_share.py [LANE_SIGNOFF_FOLDER TOP_SIGNOFF_FOLDER]")

    # BOTH LEVELS ON ONE RAIL
    # Each level's sign-off run holds its own drop to its share. The partition's drop comes on top
    # of the drop in the top's grid at the partition's straps, so the two add up on the rail.
    drops = []
    for folder in folders:
        drop, source = drop_figure(folder)
        if drop is None:
            print(f"FAIL {source}")
            print("0 passed, 1 failed")
            return 1
        print(f"drop {drop:.3f}% ({source})")
        drops.append(drop)

    total = sum(drops)
    passed = total <= RAIL_LIMIT_PCT
    print(("PASS" if passed else "FAIL") + f" rail: drop {total:.3f}% against {RAIL_LIMIT_PCT}%")
    print("1 passed, 0 failed" if passed else "0 passed, 1 failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
