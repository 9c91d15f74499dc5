#!/usr/bin/env python3
"""Counts the standard cells of the top's synthesized netlist by unit."""

import argparse
import re
import sys

# Top-level instances of each unit, as regular expressions
UNITS = [
    ("ROB control and macro wrappers", r"u_rob"),
    ("signature unit", r"u_signature"),
    ("response buffers (four)", r"g_response\[\d\]\.u_response_buffer"),
    ("fill router", r"u_fill_router"),
    ("output buffer", r"u_output_buffer"),
    ("miss arbiter", r"u_miss_arbiter"),
    ("coalescer", r"u_coalescer"),
    ("write merger", r"u_write_merger"),
    ("crossbar", r"u_crossbar"),
    ("request input", r"u_request_input"),
    ("configuration, reset, clock mux", r"u_config|u_reset|u_clock_mux"),
]

# Cells that are not standard cells of the kit
BLACK_BOXES = re.compile(r"^(tl1_bank|fakeram\w*|fakeregfile\w*)$")
FLOP = re.compile(r"^DFF\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
KEYWORDS = {"wire", "input", "output", "inout", "reg", "assign", "module", "endmodule"}


def read_netlist(path):
    """Instances of each module as (cell, name) pairs."""
    modules = {}
    current = None
    with open(path) as handle:
        for text in handle:
            if text.startswith("module "):
                current = text.split()[1].split("(")[0]
                modules[current] = []
            elif text.startswith("endmodule"):
                current = None
            elif current and text.startswith("  ") and not text.startswith("   "):
                fields = text.split()
                if len(fields) >= 3 and fields[0] not in KEYWORDS and fields[-1] == "(":
                    modules[current].append((fields[0], fields[1]))
    return modules


def count(modules, name):
    """Cells, flops and clock gates of a module with everything below it."""
    totals = [0, 0, 0]
    for cell, _ in modules[name]:
        if cell in modules:
            for index, value in enumerate(count(modules, cell)):
                totals[index] += value
        elif not BLACK_BOXES.match(cell):
            totals[0] += 1
            totals[1] += int(bool(FLOP.match(cell)))
            totals[2] += int(bool(CLOCK_GATE.match(cell)))
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist, such as build/yambio_tl1-netlist/1_synth.v")
    parser.add_argument("--top", default="yambio_tl1")
    arguments = parser.parse_args()
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        print("no module %s in %s" % (arguments.top, arguments.netlist))
        return 1

    rows = {unit: [0, 0, 0] for unit, _ in UNITS}
    glue = [0, 0, 0]
    for cell, name in modules[arguments.top]:
        name = name.lstrip("\\")
        if BLACK_BOXES.match(cell):
            continue
        if cell in modules:
            units = [unit for unit, pattern in UNITS if re.fullmatch(pattern, name)]
            if len(units) != 1:
                print("instance %s belongs to %d units" % (name, len(units)))
                return 1
            for index, value in enumerate(count(modules, cell)):
                rows[units[0]][index] += value
        else:
            glue[0] += 1
            glue[1] += int(bool(FLOP.match(cell)))
            glue[2] += int(bool(CLOCK_GATE.match(cell)))

    total = count(modules, arguments.top)
    print("%-34s %7s %7s %7s" % ("unit", "cells", "flops", "gates"))
    for unit, _ in UNITS:
        print("%-34s %7d %7d %7d" % (unit, *rows[unit]))
    print("%-34s %7d %7d %7d" % ("top-level glue", *glue))
    print("%-34s %7d %7d %7d" % ("total", *total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
