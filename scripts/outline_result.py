#!/usr/bin/env python3
"""Partition utilization and top channel widths, read from the output of check_floorplan.tcl."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="check_floorplan output on the bank's floorplan")
parser.add_argument("--routed", required=True, help="check_floorplan output on the routed bank")
parser.add_argument("--top", required=True, help="check_floorplan output on the routed top")
parser.add_argument("--start-pct", type=float, default=54.0)
parser.add_argument("--start-tolerance", type=float, default=1.0)
parser.add_argument("--channel-um", type=float, default=12.0)
args = parser.parse_args()

failed = False


def result(name, passed, figure, limit):
    global failed
    failed |= not passed
    print(f"{'PASS' if passed else 'FAIL'} {name} {figure} {limit}")


def read(path):
    try:
        with open(path) as log:
            return log.read()
    except OSError as error:
        return f"unreadable: {error}"


def utilization(text):
    match = re.search(r"^(ok|FAIL)\s+utilization ([\d.]+) %", text, re.M)
    return (match.group(1) == "ok", float(match.group(2))) if match else (False, None)


# Starting utilization sets the outline. check_floorplan also fails a flow whose
# CORE_UTILIZATION differs from the plan.
text = read(args.start)
window_ok, figure = utilization(text)
setting_ok = "FAIL CORE_UTILIZATION" not in text
low, high = args.start_pct - args.start_tolerance, args.start_pct + args.start_tolerance
if figure is None:
    result("bank_utilization_start", False, "unread", f"{low:g}-{high:g}%")
else:
    result("bank_utilization_start", setting_ok and low <= figure <= high, f"{figure:.1f}%", f"{low:g}-{high:g}%")

# Routed utilization is reported against check_floorplan's own window for placement.
window_ok, figure = utilization(read(args.routed))
if figure is None:
    result("bank_utilization_routed", False, "unread", "53-66%")
else:
    result("bank_utilization_routed", window_ok, f"{figure:.1f}%", "53-66%")

# Channels between the banks and to the die edge
text = read(args.top)
widths = {}
match = re.search(r"^ok\s+channels (.*) um$", text, re.M)
if match:
    for entry in match.group(1).split(", "):
        name, width = entry.rsplit(" ", 1)
        widths[name] = float(width)
for name, width in re.findall(r"^FAIL (.+) is ([-\d.]+) um wide", text, re.M):
    widths[name] = float(width)
if "FAIL the banks are not aligned" in text or "is missing or not placed" in text or len(widths) != 6:
    result("top_channel_width", False, f"unread-{len(widths)}-channels", f"<={args.channel_um:g}um")
else:
    widest = max(widths, key=widths.get)
    passed = all(0 < width <= args.channel_um + 1e-6 for width in widths.values())
    result("top_channel_width", passed, f"{widths[widest]:.3f}um({widest.replace(' ', '_')})", f"<={args.channel_um:g}um")

sys.exit(1 if failed else 0)
