#!/usr/bin/env python3
# ----------------------------------------------------------------------
# model_margins.py    port margins added to a block timing model
# ----------------------------------------------------------------------
"""Usage: model_margins.py RAW.lib MARGINS.txt OUT.lib

MARGINS.txt comes from scripts/compare_views.tcl (COMPARE_MARGINS) and
holds '# side max' or '# side min' and one 'margin PORT PS' line for each
port. On the max side an input's setup constraints and an output's
clock-to-output delays grow by the margin; on the min side an input's
hold constraints grow and an output's delays shrink by it.
"""

import re
import sys

CONSTRAINTS = {"max": ("setup_rising", "setup_falling"),
               "min": ("hold_rising", "hold_falling")}
DELAYS      = ("rising_edge", "falling_edge")
NUMBER      = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(message):
    sys.exit(f"model_margins: {message}")


# margins
def read_margins(path):
    side    = None
    margins = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.fullmatch(r"# side (max|min)", line)
            if match:
                side = match.group(1)
                continue
            match = re.fullmatch(r"margin (\S+) (\d+\.\d+)", line)
            if not match:
                fail(f"unread line in {path}: {line!r}")
            margins[match.group(1)] = float(match.group(2))
    if side is None:
        fail(f"no side in {path}")
    return side, margins


# tables
def shift_values(line, amount):
    head, _, rest = line.partition("values(")
    if not rest.rstrip().endswith(");"):
        fail(f"values of more than one line: {line.strip()!r}")

    def shift(match):
        return "%.5f" % (float(match.group(0)) + amount)

    body = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(shift, quoted.group(0)), rest)
    return head + "values(" + body


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip())
    raw, margin_file, out = sys.argv[1:]
    side, margins = read_margins(margin_file)

    with open(raw) as handle:
        lines = handle.read().split("\n")

    pin       = None
    direction = None
    kind      = None
    table     = None
    edited    = {}
    result    = []
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin, direction, kind = match.group(1), None, None
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match and pin is not None:
            direction = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            kind, table = None, None
        match = re.match(r"\s*(\w+)\(\w*\)\s*\{", line)
        if match and match.group(1) != "timing":
            table = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kind = match.group(1)

        amount = margins.get(pin) if pin is not None else None
        if amount is not None and "values(" in line:
            if kind is None:
                fail(f"a table of {pin} before its timing type")
            if direction == "input" and kind in CONSTRAINTS[side] and table.endswith("_constraint"):
                line = shift_values(line, amount)
                edited[pin] = edited.get(pin, 0) + 1
            elif direction == "output" and kind in DELAYS and table.startswith("cell_"):
                line = shift_values(line, amount if side == "max" else -amount)
                edited[pin] = edited.get(pin, 0) + 1
        result.append(line)

    missing = sorted(set(margins) - set(edited))
    if missing:
        fail(f"no {side} arc for the margins of {len(missing)} ports: {' '.join(missing)}")

    # the library's comment names the margins
    text, count = re.subn(r'(\n\s*comment\s*:\s*"[^"]*)";',
                          r'\1, port margins for the derates";', "\n".join(result), count=1)
    if count != 1:
        fail("no library comment")
    with open(out, "w") as handle:
        handle.write(text)
    total = sum(margins.values())
    print(f"model_margins: {len(edited)} ports on the {side} side, "
          f"{sum(edited.values())} tables, margins {min(margins.values(), default=0):.2f} "
          f"to {max(margins.values(), default=0):.2f} ps, sum {total:.1f} ps, written to {out}")


if __name__ == "__main__":
    main()
