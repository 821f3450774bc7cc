#!/usr/bin/env python3
"""Copy a Liberty file without its power tables, so that sign-off adds the macro's power alone."""

import re
import sys

POWER_GROUPS = re.compile(r"\b(internal_power|leakage_power|power_lut_template)\s*\(")
POWER_ATTRIBUTES = re.compile(r"^\s*(cell_leakage_power|default_cell_leakage_power|leakage_power_unit)\s*:.*$\n?", re.M)


def without_groups(text):
    kept = []
    position = 0
    for match in POWER_GROUPS.finditer(text):
        if match.start() < position:
            continue
        opening = text.index("{", match.end())
        depth = 0
        for index in range(opening, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        line_start = text.rfind("\n", 0, match.start()) + 1
        kept.append(text[position:line_start])
        position = text.find("\n", index) + 1 or len(text)
    kept.append(text[position:])
    return "".join(kept)


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    text = POWER_ATTRIBUTES.sub("", without_groups(text))
    if POWER_GROUPS.search(text):
        sys.exit(f"{source}: power groups left after stripping")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
