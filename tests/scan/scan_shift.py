#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain and check it against the chain files."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_harness import read_ports  # noqa: E402

HEADER = ["chain", "position", "instance", "master", "clock"]
FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_(L|R|SL)$")
PARTITION = "tracking_partition"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
WINDOW = 512
SPARE = re.compile(r"^spare_g\d{3}_flop_\d+$")


class Chain:
    def __init__(self, index):
        self.index = index
        self.rows = []
        self.flops = 0
        self.latches = 0


def read_chain_file(path, problems):
    """Chains of one level by index, rows in shift order."""
    chains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            problems.append(f"{path}: header is {header}, expected {HEADER}")
            return chains
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if fields == [""]:
                continue
            if len(fields) != len(HEADER) or not fields[0].isdigit() or not fields[1].isdigit():
                problems.append(f"{path}:{number}: malformed row")
                continue
            index = int(fields[0])
            chains.setdefault(index, Chain(index)).rows.append((int(fields[1]), fields[2], fields[3], fields[4]))

    for chain in chains.values():
        positions = [row[0] for row in chain.rows]
        if positions != list(range(positions[0], positions[0] + len(positions))):
            problems.append(f"{path}: chain {chain.index} positions are not consecutive in file order")
    return chains


def count_spare_flops(path):
    """Spare flops of a netlist (doc/plan.rst, Spare cells): not scan flops, so never shifted."""
    count = 0
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and SPARE.match(match.group(2)) and not FLOP.match(match.group(1)):
                count += 1
    return count


def count_elements(chain, partition_chains, path, problems):
    """Flops and latches of a chain, partition rows expanded; also the lockup latch rules."""
    last_clock = None
    for position, instance, master, clock in chain.rows:
        if FLOP.match(master):
            if last_clock is not None and clock != last_clock:
                problems.append(f"{path}: chain {chain.index} changes from {last_clock} to {clock} "
                                f"at {instance} without a lockup latch")
            chain.flops += 1
            last_clock = clock
        elif LATCH.match(master):
            chain.latches += 1
            last_clock = None
        elif master == PARTITION and partition_chains:
            inner = partition_chains.get(chain.index % len(partition_chains))
            if inner is None:
                problems.append(f"{path}: chain {chain.index} enters {instance}, whose chain file lacks its chain")
                continue
            chain.flops += inner.flops
            chain.latches += inner.latches
            last_clock = None
        else:
            problems.append(f"{path}: chain {chain.index} position {position}: unexpected master {master}")
    if chain.rows and not LATCH.match(chain.rows[-1][2]):
        problems.append(f"{path}: chain {chain.index} does not end in a lockup latch")


def plain_name(name):
    """Instance name without the escapes of the database (u\\[0\\]) or of Verilog (\\u[0] )."""
    return name.replace("\\", "").strip()


def check_instances(netlist, chains, path, problems):
    """Every element of the chain file is in the netlist with the same master."""
    masters = {}
    with open(netlist) as source:
        for line in source:
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire"):
                masters[plain_name(found.group(2))] = found.group(1)
    missing = []
    for chain in chains.values():
        for _, instance, master, _ in chain.rows:
            if masters.get(plain_name(instance)) != master:
                missing.append(f"{instance} ({master})")
    if missing:
        problems.append(f"{path}: {len(missing)} elements not in {netlist} with that master, "
                        f"first {', '.join(missing[:3])}")


def start_bench(bench, seed, cycles, trace):
    return subprocess.Popen([bench, f"+cycles={cycles}", f"+trace={trace}",
                             f"+verilator+seed+{seed}", "+verilator+rand+reset+2"])


def read_trace(trace, cycles):
    words_in, words_out = [], []
    with open(trace) as lines:
        for line in lines:
            value_in, value_out = line.split()
            words_in.append(int(value_in, 16))
            words_out.append(int(value_out, 16))
    if len(words_in) != cycles:
        sys.exit(f"{trace}: {len(words_in)} cycles, expected {cycles}")
    return words_in, words_out


def bits(words, index):
    """One chain's bit stream as an integer, cycle t in bit t."""
    value = 0
    for cycle, word in enumerate(words):
        value |= ((word >> index) & 1) << cycle
    return value


def find_shift(stream_in, stream_out, cycles):
    """Delays and polarities under which scan_out repeats scan_in to the end of the run."""
    found = []
    for delay in range(cycles - 64):
        mask = (1 << (cycles - delay)) - 1
        difference = ((stream_out >> delay) ^ stream_in) & mask
        if difference == 0:
            found.append((delay, False))
        elif difference == mask:
            found.append((delay, True))
    return found


class Report:
    """Lines on stdout and in the run's log."""

    def __init__(self, path):
        self.log = open(path, "w")

    def __call__(self, text):
        print(text, flush=True)
        self.log.write(text + "\n")


def polarity(inverted):
    return "inverted" if inverted else "direct"


def count(number, noun):
    plural = "es" if noun.endswith("h") else "s"
    return f"{number} {noun}{'' if number == 1 else plural}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="Verilator model of scan_harness")
    parser.add_argument("--netlist", required=True, nargs="+",
                        help="the level's own netlist, then the partition's for a top")
    parser.add_argument("--chains", required=True, nargs="+",
                        help="the level's chain file, then the partition's for a top")
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2])
    parser.add_argument("--work", required=True, help="folder for the traces and shift.log")
    parser.add_argument("--label", default="level")
    args = parser.parse_args()

    report = Report(os.path.join(args.work, "shift.log"))
    problems = []
    chains = read_chain_file(args.chains[0], problems)
    partition_chains = {}
    if len(args.chains) > 1:
        partition_chains = read_chain_file(args.chains[1], problems)
        for chain in partition_chains.values():
            count_elements(chain, None, args.chains[1], problems)
    for chain in chains.values():
        count_elements(chain, partition_chains, args.chains[0], problems)
    check_instances(args.netlist[0], chains, args.chains[0], problems)
    if partition_chains and len(args.netlist) > 1:
        check_instances(args.netlist[1], partition_chains, args.chains[1], problems)

    for path in args.netlist[:2]:
        report(f"{path}: {count(count_spare_flops(path), 'spare flop')}, on no chain and not shifted")

    design, ports = read_ports(args.netlist[0])
    width = ports["scan_in"][1]
    if sorted(chains) != list(range(width)):
        problems.append(f"{args.chains[0]}: chains {sorted(chains)}, but {design} has {width} scan inputs")

    for problem in problems:
        report(f"chain file: {problem}")
    if not chains:
        report(f"SCAN SHIFT FAIL ({args.label}: no chains)")
        return 1

    # Twice the longest chain, so that a chain joined to another one is still measured
    cycles = 2 * max(chain.flops for chain in chains.values()) + WINDOW
    # One process per seed, all at once
    paths = [os.path.join(args.work, f"trace_seed{seed}.txt") for seed in args.seeds]
    runs = [start_bench(args.bench, seed, cycles, path) for seed, path in zip(args.seeds, paths)]
    for seed, run in zip(args.seeds, runs):
        if run.wait() != 0:
            sys.exit(f"the bench failed with seed {seed}")
    traces = [read_trace(path, cycles) for path in paths]
    words_in = traces[0][0]
    if any(trace[0] != words_in for trace in traces):
        sys.exit("the seeds shifted different patterns")

    failures = len(problems)
    random_start = False
    for index in sorted(chains):
        chain = chains[index]
        length = chain.flops
        inverted = length % 2 == 1
        stream_in = bits(words_in, index)
        streams_out = [bits(trace[1], index) for trace in traces]
        flushed = ((1 << cycles) - 1) >> length << length
        expected = ((stream_in << length) ^ (flushed if inverted else 0)) & flushed

        described = (f"chain {index}: {count(length, 'flop')}, {count(chain.latches, 'lockup latch')}, "
                     f"{polarity(inverted)}, {cycles - length} bits compared")
        if length and any((stream ^ streams_out[0]) & ((1 << length) - 1) for stream in streams_out):
            random_start = True
        unknown = [stream for stream in streams_out if (stream ^ streams_out[0]) & flushed]
        wrong = [stream for stream in streams_out if (stream ^ expected) & flushed]
        if not unknown and not wrong:
            report(f"{described}: PASS")
            continue

        failures += 1
        seen = []
        for source in [index] + [other for other in sorted(chains) if other != index]:
            seen += [f"shows scan_in[{source}] after {count(delay, 'flop')}, {polarity(flipped)}"
                     for delay, flipped in find_shift(bits(words_in, source), streams_out[0], cycles)]
            if seen:
                break
        if seen:
            report(f"{described}: FAIL, scan_out[{index}] {seen[0]}")
        elif unknown:
            difference = (unknown[0] ^ streams_out[0]) & flushed
            first = (difference & -difference).bit_length() - 1
            report(f"{described}: FAIL, the seeds differ at cycle {first}, "
                   f"so an unknown state reaches scan_out[{index}] after the flush")
        else:
            report(f"{described}: FAIL, scan_out[{index}] follows no scan_in")

    if len(args.seeds) > 1 and not random_start:
        report("bench: every seed started from the same state, so unknown states cannot be seen")
        failures += 1

    seeds = " and ".join(str(seed) for seed in args.seeds)
    verdict = "PASS" if failures == 0 else "FAIL"
    report(f"SCAN SHIFT {verdict} ({args.label}: {len(chains)} chains, {cycles} cycles, seeds {seeds})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
