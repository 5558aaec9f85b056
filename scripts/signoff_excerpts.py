# ----------------------------------------------------------------------
# signoff_excerpts.py    sign-off verdict and report excerpts for hand-off
# ----------------------------------------------------------------------

"""Usage: signoff_excerpts.py SIGNOFF_OUT EXCERPTS GDS ODB

SIGNOFF_OUT is the --out folder of a full sign-off run. The excerpts are
written only when that run judged the very GDS and database that are
handed over, so that no report of another layout goes out with them.
"""

import hashlib
import json
import sys
from collections import Counter
from pathlib import Path


def fail(message):
    print(f"signoff_excerpts: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def items(check, prefixes=("",)):
    lines = []
    for item in check["items"]:
        if item["name"].startswith(prefixes):
            lines.append(f"  {item['status']:5} {item['name']}: {item['text']}")
    for note in check.get("notes", []):
        lines.append(f"  note: {note}")
    return lines


# The path of least slack in a timing report, from its Startpoint line
# to its slack line. The report lists a few paths of each path group.
def worst_path(path):
    lines = Path(path).read_text().splitlines()
    worst = None
    start = None
    for number, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            start = number
        elif "slack (" in line and start is not None:
            slack = float(line.split()[0])
            if worst is None or slack < worst[0]:
                worst = (slack, lines[start:number + 1])
            start = None
    if worst is None:
        fail(f"no path in {path}")
    return worst[1]


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip())
    out, excerpts, gds, odb = (Path(arg) for arg in sys.argv[1:])
    report_file = out / "report.json"
    if not report_file.is_file():
        fail(f"no sign-off run in {out} ({report_file} is missing); run the full sign-off first")
    report = json.loads(report_file.read_text())
    checks = report["checks"]

    # the sign-off run must have read the handed-over layout
    judged = report.get("inputs", {})
    for name, path in (("GDS", gds), ("database", odb)):
        digest = sha256(path)
        if digest not in judged.values():
            fail(f"the sign-off run in {out} did not judge this {name}, {path} (sha256 {digest})")

    excerpts.mkdir(parents=True, exist_ok=True)
    header = [f"sign-off run: {out}", f"GDS:      {gds.name} sha256 {sha256(gds)}",
              f"database: {odb.name} sha256 {sha256(odb)}", ""]

    # verdict and every check's status
    verdict = header + [f"SIGNOFF {report['verdict']}", ""]
    if report.get("not_run"):
        verdict.append(f"not run: {', '.join(report['not_run'])}")
    for name, check in checks.items():
        verdict.append(f"{check['status']:7} {name}")
        for item in check["items"]:
            if item["status"] not in ("pass", "n/a"):
                pending = f" (pending: {item['pending']})" if item.get("pending") else ""
                verdict.append(f"          {item['status']} {item['name']}: {item['text']}{pending}")
    (excerpts / "verdict.txt").write_text("\n".join(verdict) + "\n")

    # setup and hold, with the worst path of the main corner of each
    timing = out / "timing"
    for kind, corner in (("setup", "SS"), ("hold", "FF")):
        lines = header + [f"slack items of sign-off ({kind})"]
        lines += items(checks["slack"], (f"{kind}/", f"output_{kind}/"))
        lines += ["", f"worst {kind} path, func mode, {corner} (timing/func/{corner}/{kind}.rpt)", ""]
        lines += worst_path(timing / "func" / corner / f"{kind}.rpt")
        (excerpts / f"{kind}.txt").write_text("\n".join(lines) + "\n")

    # static IR drop
    lines = header + ["static IR drop"] + items(checks["ir"])
    (excerpts / "ir_drop.txt").write_text("\n".join(lines) + "\n")

    # DRC, with the markers of the rules that stock blocks break too
    lines = header + ["DRC"] + items(checks["drc"])
    markers = out / "drc" / "violations.txt"
    if not markers.is_file():
        fail(f"no DRC markers file {markers}")
    counts = Counter(line.split()[0] for line in markers.read_text().splitlines() if line.strip())
    lines += ["", "markers by rule (not judged, see the notes)"]
    lines += [f"  {count:7d} {rule}" for rule, count in counts.most_common()]
    (excerpts / "drc.txt").write_text("\n".join(lines) + "\n")

    # LVS
    lines = header + ["LVS"] + items(checks["lvs"])
    (excerpts / "lvs.txt").write_text("\n".join(lines) + "\n")

    print(f"sign-off excerpts: SIGNOFF {report['verdict']}, written to {excerpts}")


if __name__ == "__main__":
    main()
