#!/usr/bin/env python3
"""Copy a netlist with the SI connections of two scan flops in different chains swapped."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import FLOP, plain_name, read_chain_file  # noqa: E402


def instance_span(text, master, instance):
    """Start and end of an instance's text, from its master to the closing parenthesis."""
    name = re.escape(plain_name(instance))
    found = re.search(rf"^\s*{re.escape(master)}\s+(\\{name}\s|{name}\s*\()", text, re.MULTILINE)
    if not found:
        sys.exit(f"{instance} ({master}) not found")
    end = text.index(");", found.end())
    return found.start(), end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the netlist's own level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--broken", required=True, help="file that receives the broken chain numbers")
    args = parser.parse_args()

    problems = []
    chains = read_chain_file(args.chains, problems)
    if problems:
        sys.exit("\n".join(problems))

    # Flops a third of the way into one chain and two thirds into another, so both lengths change
    picked = []
    for index in sorted(chains):
        flops = [row for row in chains[index].rows if FLOP.match(row[2])]
        if len(flops) >= 2:
            picked.append((index, flops[len(flops) * (len(picked) + 1) // 3]))
        if len(picked) == 2:
            break
    if len(picked) < 2:
        sys.exit("fewer than two chains with two own flops")

    with open(args.netlist) as source:
        text = source.read()
    spans = []
    nets = []
    for _, (_, instance, master, _) in picked:
        start, end = instance_span(text, master, instance)
        found = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if not found:
            sys.exit(f"{instance} has no SI connection")
        spans.append((start + found.start(1), start + found.end(1)))
        nets.append(found.group(1))

    # Replace the later span first, so the earlier offsets stay valid
    order = sorted(range(2), key=lambda item: spans[item][0], reverse=True)
    for item in order:
        start, end = spans[item]
        text = text[:start] + nets[1 - item] + text[end:]

    with open(args.out, "w") as target:
        target.write(text)
    with open(args.broken, "w") as broken:
        broken.write(" ".join(str(index) for index, _ in picked) + "\n")
    for (index, (position, instance, _, _)), net in zip(picked, nets):
        print(f"chain {index} position {position}: {instance} SI was {net.strip()}")


if __name__ == "__main__":
    main()
