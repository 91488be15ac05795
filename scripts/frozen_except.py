#!/usr/bin/env python3
"""Writes the [frozen] table of the ECO's sign-off configuration from the ECO's cell list."""

import argparse
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="list of the ECO stage, one 'added|removed|resized|moved NAME' a line")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("out")
    args = parser.parse_args()

    groups = {"added": [], "removed": [], "resized": [], "moved": []}
    try:
        with open(args.cells) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if len(words) != 2 or words[0] not in groups:
                    sys.exit(f"frozen_except: {args.cells}:{number}: cannot read '{line.rstrip()}'")
                groups[words[0]].append(unescape(words[1]))
    except OSError as error:
        sys.exit(f"frozen_except: cannot read {args.cells}: {error}")

    # Cells that the edit and the repair create all carry the prefix; the registers keep
    # their RTL names, and only those join the clock tree.
    registers = sorted(name for name in groups["added"] if not name.startswith("eco_"))
    rows = [
        ("Cells of the old cones, used by the changed registers alone", sorted(groups["removed"])),
        ("Cells resized by the timing repair", sorted(groups["resized"])),
        ("Cells that the timing repair's legalizer moved aside", sorted(groups["moved"])),
        ("New registers, which join the clock tree as sinks", registers),
    ]

    text = [
        "# Frozen parts of release 1.1's layout, written by scripts/frozen_except.py from the",
        "# ECO stage's cell list. make eco-frozen rebuilds it, and sign-off compares the two.",
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        'reason = "the ECO replaces the cones of the changed registers and repairs timing around them"',
        "except = [",
    ]
    for title, names in rows:
        text.append(f"  # {title}: {len(names)}")
        text += [f'  "{name}",' for name in names]
    text.append("]")
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")
    print(f"frozen_except: {sum(len(names) for _, names in rows)} cells in except, "
          + ", ".join(f"{kind} {len(names)}" for kind, names in groups.items()))


if __name__ == "__main__":
    main()
