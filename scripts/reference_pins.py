#!/usr/bin/env python3
"""Compares the port budgets' reference registers of a level's hand-off SDC with those of its sign-off run."""

import argparse
import pathlib
import re
import sys

REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\] .*-reference_pin \[get_pins \{([^}]+)\}\]")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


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
    parser.add_argument("--views", required=True, type=pathlib.Path, help="folder of LEVEL_MODE_CORNER.sdc")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="the level's sign-off run folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    arguments = parser.parse_args()

    failed = 0
    for mode in arguments.modes:
        for corner, session_corner in CORNERS.items():
            name = f"reference_pins_{arguments.level}_{mode}_{corner}"
            sdc = arguments.views / f"{arguments.level}_{mode}_{corner}.sdc"
            session = arguments.signoff / "timing" / mode / session_corner / "sta.tsv"
            missing = [str(path) for path in (sdc, session) if not path.is_file()]
            if missing:
                print(f"FAIL {name} missing {' '.join(missing)}")
                failed += 1
                continue
            ours, theirs = written(sdc), chosen(session)
            if not ours or not theirs:
                print(f"FAIL {name} no-reference-pin {sdc if not ours else session}")
                failed += 1
                continue
            for clock in sorted(set(ours) | set(theirs)):
                mine, signed = ours.get(clock, set()), theirs.get(clock, set())
                verdict = "PASS" if mine == signed else "FAIL"
                failed += verdict == "FAIL"
                print(f"{verdict} {name}_{clock} hand-off={','.join(sorted(mine)) or 'none'} "
                      f"sign-off={','.join(sorted(signed)) or 'none'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
