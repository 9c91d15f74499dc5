#!/usr/bin/env python3
"""Scan shift simulation of a placed database, with the netlists of its hardened blocks, through every chain
from its scan_in to its scan_out."""

import argparse
import gzip
import itertools
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
OUTPUTS = ["netlist.v", "black_boxes.v", "chains.txt", "crossings.txt", "sinks.txt", "counts.txt", "openroad.log"]


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def run(command, log_path, timeout, environment=None):
    print("+ " + " ".join(str(part) for part in command))
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    log_path.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")
    return result.stdout


def liberty_files(thresholds):
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    directory = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for threshold in sorted(thresholds):
        for group in LIBERTY_GROUPS:
            matches = sorted(directory.glob(f"asap7sc7p5t_{group}_{THRESHOLDS[threshold]}_TT_nldm_*.lib*"))
            if not matches:
                fail(f"no typical Liberty for {group} {THRESHOLDS[threshold]} in {directory}")
            files.append(matches[-1])
    return files


def read_cells(paths, wanted):
    """Pins, directions, functions, flip-flops and clock gates of the wanted cells."""
    cells = {}
    cell = None
    pin = None
    group = None
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r"cell \((\S+)\) \{", stripped)
                if match:
                    name = match.group(1)
                    cell = {"pins": {}, "functions": {}, "ff": None, "latch": None, "icg": None, "roles": {}} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                    pin = None
                    group = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin \((\S+)\) \{", stripped)
                if match:
                    pin = match.group(1)
                    group = "pin"
                    continue
                match = re.match(r"ff \((\w+), *(\w+)\) \{", stripped)
                if match:
                    cell["ff"] = {"state": match.group(1), "inverse": match.group(2)}
                    group = "ff"
                    continue
                match = re.match(r"latch \((\w+), *(\w+)\) \{", stripped)
                if match:
                    cell["latch"] = {"state": match.group(1), "inverse": match.group(2)}
                    group = "latch"
                    continue
                match = re.match(r"(\w+) : \"?([^\";]*)\"?;", stripped)
                if not match:
                    continue
                key, value = match.groups()
                if key == "direction" and pin is not None:
                    cell["pins"][pin] = value
                elif key == "function" and group == "pin":
                    cell["functions"][pin] = value
                elif key in ("clocked_on", "next_state") and group == "ff":
                    cell["ff"][key] = value
                elif key in ("enable", "data_in") and group == "latch":
                    cell["latch"][key] = value
                elif key == "clock_gating_integrated_cell":
                    cell["icg"] = value
                elif key.startswith("clock_gate_") and value == "true" and pin is not None:
                    cell["roles"][key] = pin
    return cells


def verilog_expression(function):
    if function.strip() in ("0", "1"):
        return "1'b" + function.strip()
    if re.search(r"[^\w\s()!*+^&|]", function):
        raise ValueError(function)
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, cell):
    """A zero-delay model in which flops update by non-blocking assignment, so clock buffers never race data.
    A latch follows its data at once while enabled, so a latch that is open at a clock edge passes
    the new value of the flop before it."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]

    if cell["icg"]:
        if not cell["icg"].startswith("latch_posedge"):
            raise ValueError(f"clock gate type {cell['icg']}")
        roles = cell["roles"]
        enable = roles["clock_gate_enable_pin"]
        test = roles.get("clock_gate_test_pin")
        clock = roles["clock_gate_clock_pin"]
        gated = roles["clock_gate_out_pin"]
        condition = f"{enable} | {test}" if test else enable
        lines += [
            "  reg enabled;",
            "  always @*",
            f"    if (!{clock})",
            f"      enabled = {condition};",
            f"  assign {gated} = {clock} & enabled;",
        ]
        outputs = [pin for pin in outputs if pin != gated]

    if cell["ff"]:
        flop = cell["ff"]
        clock = flop.get("clocked_on", "").replace("(", "").replace(")", "").strip()
        edge = "posedge"
        if clock.startswith("!"):
            edge = "negedge"
            clock = clock[1:].strip()
        if not re.fullmatch(r"\w+", clock) or "next_state" not in flop:
            raise ValueError(f"flip-flop {flop}")
        lines += [
            f"  reg {flop['state']};",
            f"  wire {flop['inverse']} = ~{flop['state']};",
            f"  always @({edge} {clock})",
            f"    {flop['state']} <= {verilog_expression(flop['next_state'])};",
        ]

    if cell["latch"]:
        latch = cell["latch"]
        if "enable" not in latch or "data_in" not in latch:
            raise ValueError(f"latch {latch}")
        lines += [
            f"  reg {latch['state']};",
            f"  wire {latch['inverse']} = ~{latch['state']};",
            "  always @*",
            f"    if ({verilog_expression(latch['enable'])})",
            f"      {latch['state']} = {verilog_expression(latch['data_in'])};",
        ]

    for pin in outputs:
        if pin not in cell["functions"]:
            raise ValueError(f"output {pin} without a function")
        lines.append(f"  assign {pin} = {verilog_expression(cell['functions'][pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def read_level(folder):
    """Chain segments, scan cell counts and block instances that scan_sim.tcl wrote for one database."""
    segments = {}
    for line in (folder / "chains.txt").read_text().splitlines():
        match = re.fullmatch(r"(scan_in \d+|block_out \S+ \d+) (\d+) (\d+) ([01]) "
                             r"(scan_out \d+|block \S+ \d+|broken \d+)", line)
        if not match:
            fail(f"unparsed chain line '{line}' in {folder / 'chains.txt'}")
        start, flops, latches, inverted, end = match.groups()
        segments[start] = {"flops": int(flops), "latches": int(latches), "inverted": int(inverted), "end": end}
    counts = {"instances": {}}
    for line in (folder / "counts.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("flops", "latches"):
            counts[fields[0]] = int(fields[1])
        elif len(fields) == 3 and fields[0] == "instance":
            counts["instances"][fields[1]] = fields[2]
        else:
            fail(f"unparsed count line '{line}'")
    if "flops" not in counts or "latches" not in counts:
        fail(f"no scan cell counts in {folder / 'counts.txt'}")
    return segments, counts


def netlist_tool(database, folder, quadrants, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    for name in OUTPUTS:
        (folder / name).unlink(missing_ok=True)
    if not database.is_file():
        fail(f"no database {database}")
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_OUT=str(folder), SCAN_QUADRANTS=str(int(quadrants)))
    run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(ROOT / "scripts/scan_sim.tcl")],
        folder / "openroad.log", timeout, environment)
    return read_level(folder)


def chain_problems(label, counts, used_flops, used_latches):
    problems = []
    if used_flops != counts["flops"]:
        problems.append(f"{label}: the chains hold {used_flops} of its {counts['flops']} scan flops")
    if used_latches != counts["latches"]:
        problems.append(f"{label}: the chains pass through {used_latches} of its {counts['latches']} latches")
    return problems


def quadrant_delays(crossings, skew_ns):
    """Clock delay of each quadrant, rising along the chains' order of quadrants, so that at each change of
    quadrant the flop after it is clocked later than the one before it. Without a working lockup latch
    that flop then takes the new bit, and the chain comes out one flop short."""
    best = None
    for order in itertools.permutations(["nw", "ne", "se", "sw"]):
        rank = {name: index for index, name in enumerate(order)}
        later = sum(1 for source, target in crossings if rank[target] > rank[source])
        if best is None or later > best[0]:
            best = (later, rank)
    later, rank = best
    return {name: index * skew_ns for name, index in rank.items()}, later


def skew_clocks(netlist, delays_by_instance):
    """Puts each listed instance's clock pin behind a delayed copy of its clock net."""
    copies = {}
    lines = netlist.splitlines()
    instance = None
    skewed = set()
    header = re.compile(r"^\s+[A-Za-z]\w*\s+(\\\S+|[A-Za-z_]\w*)\s+\(")
    clock = re.compile(r"\.CLK\((\\\S+ |[\w\[\]]+)\)")
    for number, line in enumerate(lines):
        match = header.match(line)
        if match:
            instance = match.group(1).replace("\\", "")
        if instance not in delays_by_instance:
            continue
        match = clock.search(line)
        if not match:
            continue
        delay = delays_by_instance[instance]
        key = (match.group(1), delay)
        if key not in copies:
            copies[key] = f"scan_sim_skew_{len(copies)}"
        lines[number] = line[:match.start()] + f".CLK({copies[key]})" + line[match.end():]
        skewed.add(instance)
    missing = sorted(set(delays_by_instance) - skewed)
    if missing:
        fail(f"{len(missing)} clock sinks not found in the netlist, such as {missing[0]}")
    wires = "".join(f" wire {copy};\n" for copy in copies.values())
    assigns = "".join(f" assign #{delay} {copy} = {net};\n" for (net, delay), copy in copies.items())
    text = "\n".join(lines) + "\n"
    header_end = text.index(");\n", text.index("module ")) + 3
    body_end = text.index("endmodule")
    return text[:header_end] + wires + text[header_end:body_end] + assigns + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DATABASE",
                        help="database of a hardened block that the level instantiates, whose netlist joins the shift")
    parser.add_argument("--out", required=True, help="build folder for this run")
    parser.add_argument("--clock", default="clk", help="port that clocks the flops in shift")
    parser.add_argument("--hold-low", default=None, help="clock port held low during shift")
    parser.add_argument("--clock-quadrants", action="store_true",
                        help="the level's tree clocks each quadrant from its own tap: check lockup latches and "
                             "skew the quadrants' clocks in the simulation")
    parser.add_argument("--skew-ns", type=float, default=1.0, help="clock delay between quadrants in ns")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()
    started = time.monotonic()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for name in ("shift_chains.txt", "cells.v", "scan_tb.vvp", "shift_netlist.v", "iverilog.log", "vvp.log"):
        (out / name).unlink(missing_ok=True)

    # Netlists, black boxes and chain segments from each database
    blocks = {}
    for entry in args.block:
        master, _, path = entry.partition("=")
        if not path:
            fail(f"--block {entry} is not MASTER=DATABASE")
        folder = out / "blocks" / master
        segments, counts = netlist_tool(Path(path).resolve(), folder, False, args.timeout)
        blocks[master] = {"segments": segments, "counts": counts, "folder": folder}
    segments, counts = netlist_tool(Path(args.db).resolve(), out, args.clock_quadrants, args.timeout)

    # Whole chains: scan_in[i] through the level's cells and the blocks' chains to scan_out[i]
    problems = []
    simulated = []
    block_use = {master: {"flops": 0, "latches": 0, "copies": set()} for master in blocks}
    for start in sorted((key for key in segments if key.startswith("scan_in ")), key=lambda key: int(key.split()[1])):
        chain = int(start.split()[1])
        segment = segments[start]
        flops = segment["flops"]
        inverted = segment["inverted"]
        route = [f"{segment['flops']} top flops" if blocks else f"{segment['flops']} flops"]
        end = segment["end"]
        while end.startswith("block ") and len(route) < 16:
            _, instance, index = end.split()
            master = counts["instances"].get(instance)
            if master not in blocks:
                problems.append(f"chain {chain}: enters {instance} ({master}), whose netlist was not given")
                end = None
                break
            inner = blocks[master]["segments"].get(f"scan_in {index}")
            if inner is None:
                problems.append(f"chain {chain}: {instance} has no scan_in[{index}]")
                end = None
                break
            flops += inner["flops"]
            inverted ^= inner["inverted"]
            route.append(f"{inner['flops']} in {instance}")
            block_use[master]["copies"].add(instance)
            if not inner["end"].startswith("scan_out "):
                problems.append(f"chain {chain}: {inner['end']} inside {instance} after {inner['flops']} flops")
                end = None
                break
            outer = segments.get(f"block_out {instance} {inner['end'].split()[1]}")
            if outer is None:
                problems.append(f"chain {chain}: no net on {instance} {inner['end']}")
                end = None
                break
            flops += outer["flops"]
            inverted ^= outer["inverted"]
            if outer["flops"]:
                route.append(f"{outer['flops']} top flops")
            end = outer["end"]
        if end is None:
            continue
        if end == f"scan_out {chain}":
            simulated.append((chain, flops, inverted, ", ".join(route)))
        elif end.startswith("scan_out "):
            problems.append(f"chain {chain}: {flops} flops from scan_in[{chain}] end at scan_out[{end.split()[1]}]")
            simulated.append((chain, flops, inverted, ", ".join(route)))
        else:
            problems.append(f"chain {chain}: {end} scan loads on the net after {flops} flops")
    if not simulated:
        fail("no chain runs from a scan_in to a scan_out")

    # Every scan flop and latch of each level on exactly one chain segment
    problems += chain_problems("this level", counts, sum(segment["flops"] for segment in segments.values()),
                               sum(segment["latches"] for segment in segments.values()))
    for master, block in blocks.items():
        inner = [segment for key, segment in block["segments"].items() if key.startswith("scan_in ")]
        problems += chain_problems(master, block["counts"], sum(segment["flops"] for segment in inner),
                                   sum(segment["latches"] for segment in inner))
        unused = sorted(set(instance for instance, name in counts["instances"].items() if name == master)
                        - block_use[master]["copies"])
        if unused:
            problems.append(f"{master}: no chain passes through {', '.join(unused)}")

    # Lockup latches at every change of quadrant, and the quadrants' clocks skewed to test them
    netlist = (out / "netlist.v").read_text()
    if args.clock_quadrants:
        crossings = []
        for line in (out / "crossings.txt").read_text().splitlines():
            match = re.fullmatch(r"(scan_in \d+|block_out \S+ \d+) (\w\w) (\w\w) (\S+)", line)
            if not match:
                fail(f"unparsed crossing line '{line}'")
            start, source, target, latch = match.groups()
            crossings.append((source, target))
            print(f"{start}: quadrant {source} to {target} through {latch}")
            if latch == "none":
                problems.append(f"{start}: changes quadrant from {source} to {target} without a lockup latch")
        delays, later = quadrant_delays(crossings, args.skew_ns)
        print("quadrant clocks delayed " + ", ".join(f"{name} {delay:g} ns" for name, delay in sorted(delays.items(), key=lambda item: item[1])))
        if later < len(crossings):
            print(f"note: {len(crossings) - later} of {len(crossings)} quadrant changes run against the delay order, "
                  "so their latches are not tested for hold")
        sink_delays = {}
        for line in (out / "sinks.txt").read_text().splitlines():
            name, quadrant = line.split()
            if delays[quadrant] > 0:
                sink_delays[name.replace("\\", "")] = delays[quadrant]
        netlist = skew_clocks(netlist, sink_delays)
    (out / "shift_netlist.v").write_text(netlist)
    (out / "shift_chains.txt").write_text("".join(f"{chain} {length} {inverted}\n"
                                                  for chain, length, inverted, _ in simulated))

    # Cell models from the kit's Liberty, stubs for the macros, and the blocks' netlists
    netlists = [out / "shift_netlist.v"] + [block["folder"] / "netlist.v" for block in blocks.values()]
    texts = [path.read_text() for path in netlists]
    designs = set()
    for text in texts:
        designs |= set(re.findall(r"^module (\w+)", text, re.M))
    stubs = {}
    for folder in [out] + [block["folder"] for block in blocks.values()]:
        for match in re.finditer(r"^module (\w+) \((.*?)^endmodule\n", (folder / "black_boxes.v").read_text(), re.M | re.S):
            if match.group(1) not in designs:
                stubs[match.group(1)] = match.group(0)
    (out / "all_black_boxes.v").write_text("// Written by scripts/scan_sim.py from the levels' black boxes\n"
                                           + "\n".join(stubs.values()))
    masters = set()
    for text in texts:
        masters |= set(re.findall(r"^\s+([A-Za-z]\w*)\s+\\?\S+\s*\(", text, re.M))
    masters -= set(stubs) | designs
    masters -= {"module", "assign", "wire"}
    unknown = sorted(master for master in masters if not re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", master))
    if unknown:
        fail(f"cells outside the kit and without a black box: {', '.join(unknown)}")
    thresholds = {master.rsplit("_", 1)[1] for master in masters}
    cells = read_cells(liberty_files(thresholds), masters)
    missing = sorted(masters - set(cells))
    if missing:
        fail(f"cells not found in Liberty: {', '.join(missing)}")
    models = [f"// Written by scripts/scan_sim.py from the kit's typical Liberty, {len(cells)} cells"]
    for name in sorted(cells):
        try:
            models.append(cell_model(name, cells[name]))
        except (KeyError, ValueError) as error:
            fail(f"no model for {name}: {error}")
    (out / "cells.v").write_text("\n\n".join(models) + "\n")

    # Icarus build and shift
    top_modules = set(re.findall(r"^module (\w+)", texts[0], re.M))
    if len(top_modules) != 1:
        fail(f"the netlist holds {len(top_modules)} modules, not one")
    dut = top_modules.pop()
    ports = max(chain for chain, _, _, _ in simulated) + 1
    declared = re.search(r"input \[(\d+):0\] scan_in;", texts[0])
    if declared:
        ports = int(declared.group(1)) + 1
    defines = [f"-DDUT={dut}", f"-DSCAN_PORTS={ports}", f"-DSCAN_CLOCK={args.clock}"]
    if args.hold_low:
        defines.append(f"-DHELD_CLOCK={args.hold_low}")
    simulation = out / "scan_tb.vvp"
    run(["iverilog", "-g2012", "-s", "scan_tb", "-o", str(simulation), *defines,
         str(ROOT / "tests/scan/scan_tb.sv"), *[str(path) for path in netlists], str(out / "cells.v"),
         str(out / "all_black_boxes.v")], out / "iverilog.log", args.timeout)
    output = run(["vvp", "-n", str(simulation), f"+chains={out / 'shift_chains.txt'}"], out / "vvp.log", args.timeout)

    # Verdict
    lines = output.splitlines()
    routes = {chain: route for chain, _, _, route in simulated}
    for line in lines:
        match = re.match(r"chain (\d+): ", line)
        if match:
            print(f"{line} ({routes.get(int(match.group(1)), '')})")
        elif line.startswith("chain "):
            print(line)
    for problem in problems:
        print(problem)
    reported = {int(match.group(1)) for match in re.finditer(r"^chain (\d+): \d+ flops, .*, ok$", output, re.M)}
    unchecked = [chain for chain, _, _, _ in simulated if chain not in reported]
    verdict = [line for line in lines if line.startswith("SCAN ")]
    cycles = re.search(r"^SCAN \w+ .*?(\d+) shift cycles", output, re.M)
    if not verdict or verdict[-1].startswith("SCAN FAIL") or unchecked or problems or not cycles:
        fail(f"{len(unchecked)} of {len(simulated)} chains failed the shift, {len(problems)} wiring faults")
    print(f"SCAN PASS {len(simulated)} chains shifted with their database lengths, {cycles.group(1)} shift cycles, "
          f"{time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
