#!/usr/bin/env python3
"""Setup and hold slack of the flow's final step against sign-off's, endpoint by endpoint."""

import argparse
import os
import sys

BANDS = (30.0, 60.0, 100.0)


def read_flow(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) == 3:
                slacks[words[2].replace("\\", "")] = float(words[1])
    if not slacks:
        sys.exit(f"compare slacks: no slack in {path}")
    return slacks


def read_signoff(path, side):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith(f"slack\t{side}\t"):
                continue
            words = line.rstrip("\n").split("\t")
            end = words[5].replace("\\", "")
            value = 1000 * float(words[4])
            slacks[end] = min(value, slacks.get(end, value))
    if not slacks:
        sys.exit(f"compare slacks: no {side} slack in {path}")
    return slacks


def compare(title, flow, signoff):
    common = sorted(set(flow) & set(signoff))
    if not common:
        sys.exit(f"compare slacks: no endpoint in common for {title}")
    lines = [title, f"  endpoints: flow {len(flow)}, sign-off {len(signoff)}, both {len(common)}",
             f"  worst: flow {min(flow.values()):.1f} ps, sign-off {min(signoff.values()):.1f} ps"]
    # Flow minus sign-off: above zero the flow was optimistic at that endpoint
    for band in BANDS:
        near = [end for end in common if signoff[end] < band]
        if not near:
            continue
        differences = sorted(flow[end] - signoff[end] for end in near)
        worst_end = max(near, key=lambda end: flow[end] - signoff[end])
        lines.append(f"  sign-off under {band:.0f} ps: {len(near)} endpoints, flow minus sign-off from "
                     f"{differences[0]:+.1f} to {differences[-1]:+.1f} ps, median {differences[len(differences) // 2]:+.1f}, "
                     f"most optimistic at {worst_end} (flow {flow[worst_end]:.1f}, sign-off {signoff[worst_end]:.1f})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="folder with setup_ss.tsv and hold_ff.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off run folder with timing/func/SS and FF")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    lines = [f"Flow's final step ({arguments.flow}) against sign-off ({arguments.signoff}), func mode, slack in ps", ""]
    for title, flow_file, corner, side in (("setup at SS", "setup_ss.tsv", "SS", "max"),
                                           ("hold at FF", "hold_ff.tsv", "FF", "min")):
        signoff_file = os.path.join(arguments.signoff, "timing", "func", corner, "sta.tsv")
        lines += compare(title, read_flow(os.path.join(arguments.flow, flow_file)), read_signoff(signoff_file, side))
        lines.append("")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
