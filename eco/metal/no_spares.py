"""Copy of a gate-level netlist without its spare cells, for the flat timing of release 1.3.

Spares drive nothing and their inputs are tied, so they take part in no timing path. Their flops have no
clock by design, which the 1.0 flat timing script reads as a constraint problem, so it times the design
without them.
"""

import re
import sys

SPARE = re.compile(r"^ *\w+ +\\?spare_\S* +\(.*?\);\n", re.MULTILINE | re.DOTALL)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: no_spares.py NETLIST OUTPUT")
    text = open(sys.argv[1]).read()
    kept, count = SPARE.subn("", text)
    if count == 0:
        sys.exit(f"no spare cell in {sys.argv[1]}")
    if re.search(r"^ *\w+ +\\?spare_\S* +\(", kept, re.MULTILINE):
        sys.exit(f"a spare cell of {sys.argv[1]} was not understood")
    open(sys.argv[2], "w").write(kept)
    print(f"{sys.argv[2]}: {count} spare cells left out")


if __name__ == "__main__":
    main()
