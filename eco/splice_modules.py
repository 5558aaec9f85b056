#!/usr/bin/env python3
# ----------------------------------------------------------------------
# splice_modules.py    frozen netlist with an ECO's modules resynthesized
# ----------------------------------------------------------------------

"""Write the frozen synthesized netlist with the modules of the named RTL
modules taken from the ECO's synthesis of its patched RTL.

Synthesis numbers its internal names across the whole design, so one
changed module also changes how ABC maps some unchanged ones. The
unchanged modules are therefore taken from the frozen netlist, which the
frozen layout was built from, and only the patched modules from the
ECO's synthesis.

usage: splice_modules.py FROZEN.v ECO.v RTL_MODULE... > OUT.v
"""

import re
import sys

MODULE = re.compile(r"^module (\S+) \((.*?)\);.*?^endmodule\n", re.S | re.M)


def modules(path):
    text = open(path).read()
    found = {match.group(1): match for match in MODULE.finditer(text)}
    if not found:
        sys.exit(f"FAIL splice_modules: no module in {path}")
    return text, found


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    frozen_text, frozen = modules(sys.argv[1])
    _, eco = modules(sys.argv[2])
    rtl_modules = sys.argv[3:]

    # replaced from the end, so that earlier offsets stay valid
    replaced = []
    for name in sorted(frozen, key=lambda key: frozen[key].start(), reverse=True):
        rtl_name = name.lstrip("\\").split("$")[0]
        if rtl_name not in rtl_modules:
            continue
        if name not in eco:
            sys.exit(f"FAIL splice_modules: {name} is not in {sys.argv[2]}")
        if frozen[name].group(2) != eco[name].group(2):
            sys.exit(f"FAIL splice_modules: the ports of {name} differ")
        match = frozen[name]
        frozen_text = frozen_text[:match.start()] + eco[name].group(0) + frozen_text[match.end():]
        replaced.append(rtl_name)

    missing = set(rtl_modules) - set(replaced)
    if missing:
        sys.exit(f"FAIL splice_modules: no module of {', '.join(sorted(missing))} in {sys.argv[1]}")
    sys.stdout.write(frozen_text)
    for name in replaced:
        print(f"splice_modules: {name} taken from {sys.argv[2]}", file=sys.stderr)


if __name__ == "__main__":
    main()
