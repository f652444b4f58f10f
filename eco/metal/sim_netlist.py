"""netlist.py of the gate-level benches, with spares left out of the scan flop count.

Spare flops are tied and on no chain by design (make spare-check shows it), so the scan flush must find the
chains' lengths adding up to the other scan flops. Every other command goes to netlist.py unchanged.
"""

import os
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def main():
    netlist_py = os.path.join("scripts", "sim", "netlist.py")
    if len(sys.argv) < 2 or sys.argv[1] != "count":
        os.execvp(sys.executable, [sys.executable, netlist_py] + sys.argv[1:])
    total = 0
    spares = 0
    for path in sys.argv[2:]:
        with open(path) as file:
            for cell, name in INSTANCE.findall(file.read()):
                if not SCAN_FLOP.fullmatch(cell):
                    continue
                if name.lstrip("\\").startswith("spare_"):
                    spares += 1
                else:
                    total += 1
    if spares == 0:
        sys.exit("no spare flops in the netlists, so this count is not the one to use")
    print(total)


if __name__ == "__main__":
    main()
