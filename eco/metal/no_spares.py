"""Copy of a gate-level netlist without its idle spare cells, for flat timing from release 1.3 on.

Idle spares drive nothing and their inputs are tied, so they take part in no timing path. Their flops have
no clock by design, which the 1.0 flat timing script reads as a constraint problem, so it times the design
without them. A spare that a metal-only ECO took into use drives a net and stays.
"""

import re
import sys

SPARE = re.compile(r"^ *\w+ +\\?spare_\S* +\(.*?\);\n", re.MULTILINE | re.DOTALL)
DRIVEN_OUTPUT = re.compile(r"\.(Y|X|Q)\(\s*[^\s)]")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: no_spares.py NETLIST OUTPUT")
    text = open(sys.argv[1]).read()
    left_out = 0
    kept_in_use = 0

    def drop_idle(match):
        nonlocal left_out, kept_in_use
        if DRIVEN_OUTPUT.search(match.group(0)):
            kept_in_use += 1
            return match.group(0)
        left_out += 1
        return ""

    kept = SPARE.sub(drop_idle, text)
    if left_out == 0:
        sys.exit(f"no idle spare cell in {sys.argv[1]}")
    leftover = re.findall(r"^ *\w+ +\\?spare_\S* +\(", kept, re.MULTILINE)
    if len(leftover) != kept_in_use:
        sys.exit(f"a spare cell of {sys.argv[1]} was not understood")
    open(sys.argv[2], "w").write(kept)
    print(f"{sys.argv[2]}: {left_out} idle spare cells left out, {kept_in_use} in use kept")


if __name__ == "__main__":
    main()
