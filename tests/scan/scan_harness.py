#!/usr/bin/env python3
"""Write the shift harness around a gate-level netlist's top module."""

import argparse
import os
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_$]*)\s*;")
DRIVEN = ("clk", "clk_axi", "scan_en", "scan_in", "scan_out")


def read_ports(path):
    """Return the name and ports (direction, width) of the first module in a netlist."""
    name = None
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            if name is None:
                found = re.match(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", line)
                if found:
                    name = found.group(1)
                continue
            found = DECLARATION.match(line)
            if found:
                direction, msb, lsb, port = found.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports[port] = (direction, width)
            elif re.match(r"^\s*(wire|reg|assign|endmodule|[A-Za-z_][A-Za-z0-9_$]*\s+\S+\s*\()", line):
                break
    if name is None:
        sys.exit(f"{path}: no module found")
    return name, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist whose first module is the design under test")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design, ports = read_ports(args.netlist)
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in ports:
            sys.exit(f"{design} has no port {port}")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        sys.exit(f"{design}: scan_in and scan_out differ in width")

    connections = []
    for port in sorted(ports):
        direction, width = ports[port]
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port}[{chains - 1}:0])")
        elif port in DRIVEN:
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({width}'d0)")
        else:
            connections.append(f".{port}()")

    lines = [
        "// Shift harness written by tests/scan/scan_harness.py, with every functional input held at 0",
        "module scan_harness (",
        "  input  logic        clk,",
        "  input  logic        clk_axi,",
        "  input  logic        scan_en,",
        "  input  logic [31:0] scan_in,",
        "  output logic [31:0] scan_out",
        ");",
        "",
    ]
    if chains < 32:
        lines.append(f"  assign scan_out[31:{chains}] = '0;")
    if "clk_axi" not in ports:
        lines.append("  logic unused_clk_axi;")
        lines.append("  assign unused_clk_axi = clk_axi;")
    lines.append("")
    lines.append(f"  {design} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")

    # Leave an unchanged harness alone, so that Verilator skips an unchanged model
    text = "\n".join(lines) + "\n"
    if os.path.exists(args.out):
        with open(args.out) as harness:
            if harness.read() == text:
                return
    with open(args.out, "w") as harness:
        harness.write(text)


if __name__ == "__main__":
    main()
