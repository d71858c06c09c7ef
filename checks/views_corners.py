"""Corner order of a level's Liberty timing views.

Each view is written in an OpenROAD session of its own, with one corner
loaded (flow/views_final.tcl, flow/views_top.tcl). With several corners in
one session, write_timing_model gives the fast view the slow corner's
clock-to-output, and the top then reads hold from a block that is too slow.
This check reads the three views of one level and fails unless every delay
arc from a clock (rising_edge, falling_edge, the clock tree paths) and every
combinational arc is strictly faster at FF than at TT, and at TT than at SS,
at every point of its table, and unless the clock latency that the flow
writes beside each view keeps the same order.

Setup and hold constraint tables are not compared, since their order between
corners depends on the paths inside. A file that can't be read, a table
whose values don't parse, an arc that one corner lacks, or a view without any
compared arc fails.

    views_corners.py --level NAME --ss SS.lib --tt TT.lib --ff FF.lib
                     [--latency-ss F --latency-tt F --latency-ff F]
"""

import argparse
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "max_clock_tree_path", "min_clock_tree_path"}
DELAY_TABLES = {"cell_rise", "cell_fall"}


def parse(path):
    """Arcs of one Liberty file: {(pin, related_pin, timing_type, table): [values]}."""
    arcs = {}
    pin = None
    timing = None
    table = None
    depth_pin = depth_timing = depth_table = None
    depth = 0
    with open(path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
        if match:
            pin, depth_pin = match.group(1), depth
        elif re.match(r"timing\s*\(\s*\)\s*\{", text):
            if pin is None:
                raise ValueError(f"{path}:{number}: timing group outside a pin")
            timing, depth_timing = {"related_pin": None, "timing_type": "combinational", "tables": {}}, depth
        elif timing is not None and (match := re.match(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", text)):
            timing["related_pin"] = match.group(1)
        elif timing is not None and (match := re.match(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", text)):
            timing["timing_type"] = match.group(1)
        elif timing is not None and (match := re.match(r"(\w+)\s*\(\s*\w*\s*\)\s*\{", text)):
            table, depth_table = match.group(1), depth
        elif table is not None and text.startswith("values"):
            body = text
            index = number
            while not body.rstrip().endswith(";"):
                if index >= len(lines):
                    raise ValueError(f"{path}:{number}: values without an end")
                body += lines[index].strip()
                index += 1
            numbers = re.findall(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", body[body.index("(") :])
            if not numbers:
                raise ValueError(f"{path}:{number}: values that don't parse")
            timing["tables"][table] = [float(value) for value in numbers]
        depth += text.count("{") - text.count("}")
        if table is not None and depth <= depth_table:
            table = None
        if timing is not None and depth <= depth_timing:
            for name, values in timing["tables"].items():
                key = (pin, timing["related_pin"], timing["timing_type"], name)
                if key in arcs:
                    raise ValueError(f"{path}: arc {key} given twice")
                arcs[key] = values
            timing = None
        if pin is not None and depth <= depth_pin:
            pin = None
    return arcs


def latency(path):
    with open(path) as handle:
        text = handle.read().split()
    if len(text) != 1:
        raise ValueError(f"{path}: expected one number, read {len(text)} words")
    return float(text[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    for corner in ("ss", "tt", "ff"):
        parser.add_argument(f"--{corner}", required=True)
        parser.add_argument(f"--latency-{corner}")
    args = parser.parse_args()

    failures = []
    try:
        views = {corner: parse(getattr(args, corner)) for corner in ("ss", "tt", "ff")}
    except (OSError, ValueError) as error:
        print(f"FAIL views_corners/{args.level}/read: {error}")
        return 1

    keys = set(views["ss"]) | set(views["tt"]) | set(views["ff"])
    compared = [key for key in keys if key[2] in DELAY_TYPES and key[3] in DELAY_TABLES]
    missing = [key for key in compared if any(key not in views[corner] for corner in views)]
    if missing:
        failures.append(f"arcs: {len(missing)} delay tables missing at a corner, first {sorted(missing)[0]}")
    if not compared:
        failures.append("arcs: no delay arc from a clock or through logic was found")

    out_of_order = []
    for key in sorted(set(compared) - set(missing)):
        ss, tt, ff = views["ss"][key], views["tt"][key], views["ff"][key]
        if not len(ss) == len(tt) == len(ff):
            failures.append(f"arcs: table sizes differ between corners at {key}")
            continue
        for point, (slow, typical, fast) in enumerate(zip(ss, tt, ff)):
            if not fast < typical < slow:
                out_of_order.append((key, point, slow, typical, fast))
                break
    if out_of_order:
        key, point, slow, typical, fast = out_of_order[0]
        failures.append(
            f"order: {len(out_of_order)} of {len(compared)} delay tables not ss > tt > ff, first "
            f"{key[0]} from {key[1]} ({key[2]}, {key[3]}) point {point}: ss {slow}, tt {typical}, ff {fast}"
        )

    clock_arcs = [key for key in compared if key[2] in ("rising_edge", "falling_edge") and key not in missing]
    ratio = []
    for key in clock_arcs:
        ratio.append(views["ff"][key][0] / views["ss"][key][0])
    summary = f"{len(compared)} delay tables"
    if ratio:
        summary += f", clock-to-output FF/SS at the first load point {min(ratio):.2f} to {max(ratio):.2f}"

    latencies = [getattr(args, f"latency_{corner}") for corner in ("ss", "tt", "ff")]
    if any(latencies):
        try:
            slow, typical, fast = (latency(path) for path in latencies)
        except (OSError, ValueError, TypeError) as error:
            failures.append(f"latency: {error}")
        else:
            summary += f", clock latency ss {slow} / tt {typical} / ff {fast} ps"
            if not fast < typical < slow:
                failures.append(f"latency: not ss > tt > ff: ss {slow}, tt {typical}, ff {fast}")

    for failure in failures:
        print(f"FAIL views_corners/{args.level}/{failure}")
    if failures:
        return 1
    print(f"PASS views_corners/{args.level}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
