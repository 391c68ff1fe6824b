"""Bad case of the spare mapping's function check: a resynthesized cone with one gate of another type.

python3 tests/cases/cone_swap_gate.py IN.v OUT.v
The first NAND2x1 of the cone becomes a NOR2x1 with the same pins, which changes what
the cone computes. Prints the gate that changed.
"""
import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    match = re.search(r"^(\s*)NAND2x1_ASAP7_75t_R(\s+)(\S+)", text, re.M)
    if not match:
        sys.exit(f"cone_swap_gate: no NAND2x1 in {source}")
    text = text[:match.start()] + match.group(1) + "NOR2x1_ASAP7_75t_R" + match.group(2) + match.group(3) \
        + text[match.end():]
    open(target, "w").write(text)
    print(f"cone_swap_gate: {match.group(3)} is a NOR2x1 in {target}")


if __name__ == "__main__":
    main()
