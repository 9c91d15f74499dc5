#!/usr/bin/env python3
"""Compares the port budgets' reference registers of a level's hand-off SDC with those of its sign-off run."""

import argparse
import pathlib
import re
import sys

REFERENCE = re.compile(r"-clock\s+\[get_clocks\s+\{?([^}\]\s]+)\}?\]\s.*?-reference_pin\s+\[get_pins\s+\{?([^}\]]+?)\}?\]")


def plain(name):
    return name.replace("\\", "").strip()


def written(path):
    """{clock: set of reference pins} of one SDC file."""
    pins = {}
    for line in path.read_text().splitlines():
        if "-reference_pin" not in line:
            continue
        match = REFERENCE.search(line)
        if not match:
            raise SystemExit(f"FAIL reference_pins unread-line {path}: {line[:120]}")
        pins.setdefault(match.group(1), set()).add(plain(match.group(2)))
    return pins


def chosen(path):
    """{clock: set of registers} that sign-off's session picked, from its facts file."""
    pins = {}
    for line in path.read_text().splitlines():
        kind, *fields = line.split("\t")
        if kind != "nearest":
            continue
        clock, _, pin = fields[0].partition(",")
        pins.setdefault(clock, set()).add(plain(pin))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, type=pathlib.Path, help="folder of LEVEL_MODE.sdc")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="the level's sign-off run folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    arguments = parser.parse_args()

    failed = 0
    for mode in arguments.modes:
        name = f"reference_pins_{arguments.level}_{mode}"
        sdc = arguments.views / f"{arguments.level}_{mode}.sdc"
        sessions = sorted((arguments.signoff / "timing" / mode).glob("*/sta.tsv"))
        if not sdc.is_file() or not sessions:
            print(f"FAIL {name} missing {sdc if not sdc.is_file() else arguments.signoff / 'timing' / mode}")
            failed += 1
            continue
        ours = written(sdc)
        if not ours:
            print(f"FAIL {name} no-reference-pin {sdc}")
            failed += 1
            continue
        for session in sessions:
            corner = session.parent.name
            theirs = chosen(session)
            for clock in sorted(set(ours) | set(theirs)):
                mine, signed = ours.get(clock, set()), theirs.get(clock, set())
                verdict = "PASS" if mine == signed else "FAIL"
                failed += verdict == "FAIL"
                print(f"{verdict} {name}_{corner}_{clock} hand-off={','.join(sorted(mine)) or 'none'} "
                      f"sign-off={','.join(sorted(signed)) or 'none'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
