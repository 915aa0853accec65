#!/usr/bin/env python3
# ==============================================================
# handoff_reports.py  Sign-off report extracts for the hand-off
# ==============================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
IR_LINES = ("Net", "Supply voltage", "Worstcase voltage", "Average IR drop", "Worstcase IR drop", "Percentage drop")


class ReportError(Exception):
    pass


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise ReportError(f"missing or empty: {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_report(folder):
    report = json.loads(need(folder / "report.json").read_text())
    for key in ("name", "verdict", "checks", "inputs"):
        if key not in report:
            raise ReportError(f"{folder / 'report.json'} has no '{key}'")
    return report


def items(report, check, prefix):
    found = report["checks"].get(check, {}).get("items", [])
    return [item for item in found if item["name"].startswith(prefix)]


def one_item(report, check, name):
    found = [item for item in items(report, check, name) if item["name"] == name]
    if not found:
        raise ReportError(f"report.json: no item {check}/{name}")
    return found[0]


def same_layout(report, layout):
    """Each layout file must have the sums that the sign-off run recorded."""
    for key, path in layout.items():
        recorded = report["inputs"].get(key)
        if recorded is None:
            raise ReportError(f"report.json does not list {key} among its inputs")
        if recorded != sha256(path):
            raise ReportError(f"{path} is not the file that the sign-off read ({key} differs)")


def paths(text):
    """(slack, lines) of each path of an OpenSTA path report."""
    found = []
    for chunk in re.split(r"(?m)^(?=Startpoint:)", text):
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", chunk, re.M)
        if chunk.startswith("Startpoint:") and slack:
            found.append((float(slack.group(1)), chunk.rstrip().splitlines()))
    return found


def worst_path(path):
    found = paths(need(path).read_text())
    if not found:
        raise ReportError(f"{path}: no path with a slack line")
    return min(found, key=lambda entry: entry[0])


def path_summary(lines):
    keep = [line for line in lines
            if line.startswith(("Startpoint:", "Endpoint:", "Path Group:")) or "slack (" in line]
    return [line.strip() for line in keep]


def ir_lines(path):
    text = need(path).read_text()
    block = re.search(r"^#+ IR report #+$(.*?)^#+$", text, re.M | re.S)
    if not block:
        raise ReportError(f"{path}: no IR report block")
    lines = [line.rstrip() for line in block.group(1).strip().splitlines()]
    missing = [key for key in IR_LINES if not any(line.startswith(key) for line in lines)]
    if missing:
        raise ReportError(f"{path}: IR report lacks {missing}")
    return lines


def port_budgets(path):
    lines = [line.rstrip() for line in need(path).read_text().splitlines()
             if line.startswith(("set_input_delay ", "set_output_delay "))]
    if not lines:
        raise ReportError(f"{path}: no set_input_delay or set_output_delay")
    return lines


def write(path, source, lines, verb="copied"):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(f"# {verb} by scripts/handoff_reports.py from {source}\n" + "\n".join(lines) + "\n")


def package(args, report):
    """The reports folder of the hand-off package."""
    folder, out = args.signoff, args.out
    summary = [f"sign-off run {report['name']}, verdict {report['verdict']}, from {folder}",
               "figures in ns unless marked; each line as report.json gives it", ""]

    summary.append("worst slack by mode and corner (check slack)")
    for mode in args.modes:
        for corner in args.corners:
            base = folder / "timing" / mode / corner
            for kind in ("setup", "hold"):
                _, lines = worst_path(base / f"{kind}.rpt")
                write(out / "timing" / f"{mode}_{corner}_{kind}.rpt", base / f"{kind}.rpt",
                      need(base / f"{kind}.rpt").read_text().rstrip().splitlines())
            write(out / "ports" / f"{mode}_{corner}_budgets.sdc", base / "effective.sdc",
                  port_budgets(base / "effective.sdc"))
            for kind in ("setup", "output_setup", "hold", "output_hold"):
                item = one_item(report, "slack", f"{kind}/{mode}/{corner}")
                summary.append(f"  {item['name']:<24} {item['status']:<5} {item['text']}")

    summary += ["", "register clock arrival at the ports (check clocks)"]
    skew = items(report, "clocks", "port_skew/")
    for mode in args.modes:
        for corner in args.corners:
            if not [item for item in skew if item["name"].startswith(f"port_skew/{mode}/{corner}/")]:
                raise ReportError(f"report.json: no port_skew item for {mode} at {corner}")
    for item in skew:
        summary.append(f"  {item['name']:<28} {item['status']:<5} {item['text']}")

    summary += ["", "static IR drop (check ir)"]
    for rail in RAILS:
        item = one_item(report, "ir", f"drop/{rail}")
        summary.append(f"  {item['name']:<10} {item['status']:<5} {item['text']}")
        write(out / "ir" / f"{rail}.txt", folder / "ir" / f"{rail}.log", ir_lines(folder / "ir" / f"{rail}.log"))
    summary += [f"  note: {note}" for note in report["checks"]["ir"].get("notes", [])]

    summary += ["", "power (check power)"]
    item = one_item(report, "power", "total")
    summary.append(f"  {item['name']:<10} {item['status']:<5} {item['text']}")

    write(out / "summary.txt", folder / "report.json", summary, verb="generated")


def excerpt(args, report):
    """A few lines of each timing and IR report, for the run records."""
    folder = args.signoff
    lines = [f"# generated by scripts/handoff_reports.py from {folder} ({args.run}); do not edit",
             f"# sign-off run {report['name']}, verdict {report['verdict']}; times in ns", ""]
    for mode in args.modes:
        for corner in args.corners:
            for kind in ("setup", "hold"):
                source = folder / "timing" / mode / corner / f"{kind}.rpt"
                _, path = worst_path(source)
                lines.append(f"{mode} {corner} {kind}, worst path of timing/{mode}/{corner}/{kind}.rpt:")
                lines += [f"    {line}" for line in path_summary(path)]
    lines.append("")
    for mode in args.modes:
        for item in items(report, "clocks", f"port_skew/{mode}/"):
            lines.append(f"{item['name']}: {item['text']}")
    lines.append("")
    for rail in RAILS:
        lines.append(f"{rail}, ir/{rail}.log:")
        lines += [f"    {line}" for line in ir_lines(folder / "ir" / f"{rail}.log")
                  if line.startswith(("Worstcase IR drop", "Percentage drop"))]
    args.excerpt.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Copy the sign-off's timing and IR reports for the hand-off.")
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off's output folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", help="layout DEF that the run must have read")
    parser.add_argument("--gds", help="layout GDS that the run must have read")
    parser.add_argument("--revision", help="revision named in the package")
    parser.add_argument("--out", type=Path, help="reports folder of the package")
    parser.add_argument("--excerpt", type=Path, help="excerpt file for the run records")
    parser.add_argument("--run", default="", help="which layout, revision and commit the run was of")
    args = parser.parse_args()
    if bool(args.out) == bool(args.excerpt):
        parser.error("give exactly one of --out and --excerpt")
    if args.excerpt and not args.run:
        parser.error("an excerpt must name its run (--run)")

    try:
        if not args.signoff.is_dir():
            raise ReportError(f"no sign-off folder {args.signoff}")
        report = load_report(args.signoff)
        if args.out:
            if not (args.def_path and args.gds and args.revision):
                raise ReportError("the package needs --def, --gds and --revision")
            same_layout(report, {str(args.def_path): Path(args.def_path), str(args.gds): Path(args.gds)})
            package(args, report)
        else:
            excerpt(args, report)
    except (OSError, ValueError, ReportError) as error:
        print(f"REPORTS FAIL {error}")
        return 1
    print(f"REPORTS PASS {args.out or args.excerpt} from {args.signoff}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
