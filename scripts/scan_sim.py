#!/usr/bin/env python3
"""Scan shift simulation of a placed database through every chain that starts and ends at its own ports."""

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
OUTPUTS = ["netlist.v", "black_boxes.v", "chains.txt", "shift_chains.txt", "cells.v", "scan_tb.vvp",
           "openroad.log", "iverilog.log", "vvp.log"]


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
                    cell = {"pins": {}, "functions": {}, "ff": None, "icg": None, "roles": {}} if name in wanted else None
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
    """A zero-delay model in which flops update by non-blocking assignment, so clock buffers never race data."""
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

    for pin in outputs:
        if pin not in cell["functions"]:
            raise ValueError(f"output {pin} without a function")
        lines.append(f"  assign {pin} = {verilog_expression(cell['functions'][pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--out", required=True, help="build folder for this run")
    parser.add_argument("--clock", default="clk", help="port that clocks the flops in shift")
    parser.add_argument("--hold-low", default=None, help="clock port held low during shift")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for name in OUTPUTS:
        (out / name).unlink(missing_ok=True)
    database = Path(args.db).resolve()
    if not database.is_file():
        fail(f"no database {database}")

    # Netlist, black boxes and chains from the database
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_OUT=str(out))
    run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(ROOT / "scripts/scan_sim.tcl")],
        out / "openroad.log", args.timeout, environment)

    # Chains to shift: every one that reaches a scan_out, held to scan_out[i] for scan_in[i]
    problems = []
    simulated = []
    through_blocks = {}
    for line in (out / "chains.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) < 4:
            fail(f"unparsed chain line '{line}'")
        chain, length, inverted = (int(field) for field in fields[:3])
        end = " ".join(fields[3:])
        if end.startswith("block "):
            through_blocks.setdefault(fields[4], []).append(chain)
            continue
        if end == f"scan_out {chain}":
            simulated.append((chain, length, inverted))
            continue
        if end.startswith("scan_out "):
            problems.append(f"chain {chain}: {length} flops from scan_in[{chain}] end at scan_out[{fields[4]}]")
            simulated.append((chain, length, inverted))
        else:
            problems.append(f"chain {chain}: broken after {length} flops, {fields[4]} scan loads on the next net")
    for block, chains in sorted(through_blocks.items()):
        print(f"chains {chains[0]} to {chains[-1]}: enter {block}, a black box in this netlist, not shifted")
    if not simulated:
        fail("no chain runs from a scan_in to a scan_out")
    (out / "shift_chains.txt").write_text("".join(f"{chain} {length} {inverted}\n"
                                                  for chain, length, inverted in simulated))

    # Cell models from the kit's Liberty
    netlist = (out / "netlist.v").read_text()
    black_boxes = set(re.findall(r"^module (\w+)", (out / "black_boxes.v").read_text(), re.M))
    designs = set(re.findall(r"^module (\w+)", netlist, re.M))
    masters = set(re.findall(r"^\s+([A-Za-z]\w*)\s+\\?\S+\s*\(", netlist, re.M)) - black_boxes - designs
    masters.discard("module")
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
    if len(designs) != 1:
        fail(f"the netlist holds {len(designs)} modules, not one")
    dut = designs.pop()
    ports = max(chain for chain, _, _ in simulated) + 1
    declared = re.search(r"input \[(\d+):0\] scan_in;", netlist)
    if declared:
        ports = int(declared.group(1)) + 1
    defines = [f"-DDUT={dut}", f"-DSCAN_PORTS={ports}", f"-DSCAN_CLOCK={args.clock}"]
    if args.hold_low:
        defines.append(f"-DHELD_CLOCK={args.hold_low}")
    simulation = out / "scan_tb.vvp"
    run(["iverilog", "-g2012", "-s", "scan_tb", "-o", str(simulation), *defines,
         str(ROOT / "tests/scan/scan_tb.sv"), str(out / "netlist.v"), str(out / "cells.v"),
         str(out / "black_boxes.v")], out / "iverilog.log", args.timeout)
    output = run(["vvp", "-n", str(simulation), f"+chains={out / 'shift_chains.txt'}"], out / "vvp.log", args.timeout)

    # Verdict
    lines = output.splitlines()
    for line in lines:
        if line.startswith("chain "):
            print(line)
    for problem in problems:
        print(problem)
    reported = {int(match.group(1)) for match in re.finditer(r"^chain (\d+): \d+ flops, .*, ok$", output, re.M)}
    unchecked = [chain for chain, _, _ in simulated if chain not in reported]
    verdict = [line for line in lines if line.startswith("SCAN ")]
    if not verdict or verdict[-1].startswith("SCAN FAIL") or unchecked or problems:
        fail(f"{len(unchecked)} of {len(simulated)} chains failed the shift, {len(problems)} wired wrongly")
    print(f"SCAN PASS {len(simulated)} chains shifted with their database lengths")


if __name__ == "__main__":
    main()
