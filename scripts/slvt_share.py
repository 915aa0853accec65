#!/usr/bin/env python3
# ==============================================================
# slvt_share.py  Share of SLVT instances against its limit
# ==============================================================

import argparse
import re
import sys

from layout_db import Def, LayoutError

FILL = re.compile(r"^(FILLER|FILLERxp|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max", type=float, default=28.0, help="largest SLVT share, percent of instances")
    args = parser.parse_args()
    try:
        layout = Def(args.def_file)
    except LayoutError as error:
        print(f"SLVT FAIL cannot run: {error}")
        return 1
    counted = [item["master"] for item in layout.components.values() if not FILL.match(item["master"])]
    if not counted:
        print("SLVT FAIL cannot run: no instances")
        return 1
    slvt = sum(1 for master in counted if master.endswith("_ASAP7_75t_SL"))
    lvt = sum(1 for master in counted if master.endswith("_ASAP7_75t_L"))
    share = 100.0 * slvt / len(counted)
    print(f"instances {len(counted)}  LVT {lvt}  SLVT {slvt}  other {len(counted) - slvt - lvt}")
    ok = share <= args.max
    print(f"SLVT {'PASS' if ok else 'FAIL'} {share:.2f}% of instances (limit {args.max:.1f}%)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
