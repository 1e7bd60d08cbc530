#!/usr/bin/env python3
# ============================================================================
# vt_share.py : SLVT share of standard cells
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift import PLATFORM, VT_FLAVOURS, CheckError, Netlist, fail

LIMIT_PCT = 35.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def kit_cells():
    cells = {}
    for flavour in VT_FLAVOURS:
        lef = PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        if not lef.is_file():
            fail(f"no cell LEF {lef}")
        cells[flavour] = set(re.findall(r"^MACRO\s+(\S+)", lef.read_text(), flags=re.M))
    return cells


def masters_of_database(path):
    """Master name of every instance, read by OpenROAD's Python."""
    reader = (
        "import odb, sys\n"
        "db = odb.dbDatabase.create()\n"
        f"odb.read_db(db, {str(path)!r})\n"
        "for inst in db.getChip().getBlock().getInsts():\n"
        "    print('MASTER', inst.getMaster().getName())\n"
    )
    try:
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit"], input=reader, text=True,
                                capture_output=True, timeout=600)
    except FileNotFoundError:
        fail("openroad is not installed")
    except subprocess.TimeoutExpired:
        fail(f"reading {path} timed out")
    masters = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("MASTER ")]
    if result.returncode != 0 or not masters:
        print(result.stderr[-2000:])
        fail(f"openroad could not read {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist or database.")
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest SLVT share, percent")
    arguments = parser.parse_args()

    path = Path(arguments.design)
    if not path.is_file():
        fail(f"no netlist or database {path}")
    if path.suffix == ".odb":
        masters = masters_of_database(path.resolve())
    else:
        masters = [cell for cell, _, _ in Netlist(path).instances]
    macros = set(json.loads((ROOT / "design.json").read_text()).get("macros") or [])
    kit = kit_cells()

    # Cells by flavour
    counts = Counter()
    unknown = Counter()
    for master in masters:
        if master in macros:
            counts["macro"] += 1
            continue
        match = re.match(r"^\w+_ASAP7_75t_(R|L|SL)$", master)
        if not match or master not in kit[match.group(1)]:
            unknown[master] += 1
        elif PHYSICAL_ONLY.match(master):
            counts["physical"] += 1
        else:
            counts[match.group(1)] += 1
    if unknown:
        for master, number in unknown.most_common(10):
            print(f"  unknown cell {master} ({number})")
        fail(f"{sum(unknown.values())} instances of {len(unknown)} cells that are neither ASAP7 cells nor macros")

    cells = sum(counts[flavour] for flavour in VT_FLAVOURS)
    if cells == 0:
        fail(f"{path.name} has no standard cells")
    share = 100.0 * counts["SL"] / cells
    print(f"  {'flavour':<10} {'cells':>8} {'share':>8}")
    for flavour, label in VT_FLAVOURS.items():
        print(f"  {label:<10} {counts[flavour]:>8} {100.0 * counts[flavour] / cells:>7.2f}%")
    print(f"  {'total':<10} {cells:>8}   (macros {counts['macro']}, taps, fillers and decaps {counts['physical']} "
          f"not counted)")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"VT SHARE {verdict}: SLVT {share:.2f}% of {cells} standard cells, limit {arguments.limit:.1f}% "
          f"({path.name})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"VT SHARE FAIL: {error}")
        sys.exit(1)
