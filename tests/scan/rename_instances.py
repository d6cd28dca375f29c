#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rename_instances.py  Netlist copy with instance names apart from nets
# ---------------------------------------------------------------------------

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\S+)")
DECLARATION = re.compile(r"^\s*(?:input|output|inout|wire)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
INSTANCE = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s+\()")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    nets = set()
    instances = set()
    renamed = 0
    lines = []
    with open(args.netlist) as handle:
        for line in handle:
            if MODULE.match(line):
                nets = set()
                instances = set()
            declared = DECLARATION.match(line)
            if declared:
                nets.add(declared.group(1))
            found = INSTANCE.match(line)
            if found and not MODULE.match(line):
                name = found.group(2)
                if name in nets:
                    while name in nets or name in instances:
                        name += "_instance"
                    line = found.group(1) + name + line[found.start(3):]
                    renamed += 1
                instances.add(name)
            lines.append(line)

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"{renamed} instances renamed apart from nets of the same name in {args.netlist}")


if __name__ == "__main__":
    sys.exit(main())
