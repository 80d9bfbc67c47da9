#!/usr/bin/env python3
"""Bad copies of an ECO's final DEF for make eco-compare-bad."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="the ECO's final DEF")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()

    touched = set()
    with open(arguments.edits) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["reroute"]:
                touched.add(words[1])

    # Moved wires: an M2 wire of the first untouched signal net moved one track up, and an M6 wire of the
    # first untouched net that has one moved one track right
    moves = {"M2": (0, 36), "M6": (80, 0)}
    chosen = {}
    unread_done = False
    moved_lines, unread_lines = [], []
    section = None
    net = None
    with open(arguments.layout) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = "NETS"
            elif line.startswith("END NETS"):
                section = None
            moved, unread = line, line
            if section:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                path = re.match(r"(\s*NEW (M2|M6) )\( (\d+) (\d+) \) \( (\S+) (\S+) \)(.*)$", line, re.S)
                if path and net not in touched:
                    layer = path.group(2)
                    if layer not in chosen:
                        chosen[layer] = net
                    if chosen[layer] == net:
                        dx, dy = moves[layer]
                        x, y = int(path.group(3)), int(path.group(4))
                        end_x = path.group(5) if path.group(5) == "*" else str(int(path.group(5)) + dx)
                        end_y = path.group(6) if path.group(6) == "*" else str(int(path.group(6)) + dy)
                        moved = f"{path.group(1)}( {x + dx} {y + dy} ) ( {end_x} {end_y} ){path.group(7)}"
                    if not unread_done and layer == "M2":
                        unread = line.replace(" ) ( ", " ) SIDEWAYS ( ", 1)
                        unread_done = True
            moved_lines.append(moved)
            unread_lines.append(unread)

    with open(f"{arguments.folder}/moved.def", "w") as handle:
        handle.writelines(moved_lines)
    with open(f"{arguments.folder}/unread.def", "w") as handle:
        handle.writelines(unread_lines)
    with open(f"{arguments.folder}/moved_nets.txt", "w") as handle:
        for layer in sorted(chosen):
            handle.write(f"{layer} {chosen[layer]}\n")
    print(" ".join(f"{layer} {name}" for layer, name in sorted(chosen.items())))


if __name__ == "__main__":
    main()
