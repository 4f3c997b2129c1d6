#!/usr/bin/env python3
"""Copy of a memory's Liberty view for power analysis, with its own power taken out.

The sign-off configuration adds the specification's fixed power to each macro instance; the kit's view
would add its clock pins' internal power and its leakage on top. Timing, pins and functions are copied
unchanged.
"""
import re
import sys


def strip_groups(text, name):
    """Remove every group 'name(...) { ... }', braces counted."""
    out = []
    position = 0
    pattern = re.compile(r"^[ \t]*" + name + r"\s*\([^)]*\)\s*\{", re.M)
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.find("\n", index)
        position = len(text) if end < 0 else end + 1
        removed += 1
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_power_lib.py KIT_LIB OUT_LIB")
    text = open(sys.argv[1]).read()
    text, groups = strip_groups(text, "internal_power")
    text, leakages = re.subn(r"((?<![a-z_])cell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", text)
    if groups == 0 or leakages != 1:
        sys.exit(f"{sys.argv[1]}: expected internal power groups and one cell leakage, found {groups} and {leakages}")
    if text.count("{") != text.count("}"):
        sys.exit(f"{sys.argv[1]}: braces do not balance after the power groups were removed")
    with open(sys.argv[2], "w") as out:
        out.write(text)
    print(f"{sys.argv[2]}: {groups} internal power groups removed, leakage set to 0")


if __name__ == "__main__":
    main()
