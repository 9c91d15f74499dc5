#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import os
import random
import sys
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tl1_model as model  # noqa: E402

PRQ_DEPTH = 24

# Release delay of the first of four fills, and the request gaps that the calibration tries
# after it
FILL_RELEASE_DELAY = 4
CALIBRATION_OFFSETS = 21

# Cycles between the four fills, and between the lookups timed against them. Fills sent back to
# back reach the banks three cycles apart, because the fill router holds each beat 0 for a
# cycle. At four cycles every fill passes the router alone, so each bank sees the first bank's
# timing.
FILL_SPACING = 4

# Waits between a miss and a stray for its ID, one per round. They move the stray's beat 0
# over the edges around the one at which the miss arbiter takes the miss.
STRAY_WAITS = 15

# Secondaries ahead of a fill whose drains keep the bank busy while the sequencer sends a stray
DRAIN_SECONDARIES = 6

# Scrubber after reset, from the interface specification: a packet accepted in the first four
# cycles with req_ready high finds its scrubber at this set or below
SCRUB_START_LIMIT = 12

COMMAND = "python3 tests/gen_cases.py"


def address(tag, set_index, bank, word=0, low=0):
    return (tag << 14) | (set_index << 8) | (bank << 6) | (word << 2) | low


def line(tag, set_index, bank):
    return address(tag, set_index, bank) >> 6


def line_address(line_number, word=0, low=0):
    return (line_number << 6) | (word << 2) | low


class Case:
    def __init__(self, name, seed, strict=True):
        self.name = name
        self.strict = strict
        self.random = random.Random(seed)
        self.records = []
        self.matches = []

    def add(self, kind, arg=0, op=0, tile=0, eot=0, mark=0, lanes=(0, 0, 0, 0)):
        value = 0
        for lane, lane_address in enumerate(lanes):
            value |= (lane_address & ((1 << 40) - 1)) << (40 * lane)
        self.records.append(model.pack_stim(kind, arg, op, tile, eot, mark, value))
        return len(self.records) - 1

    # Requests

    def quad(self, lanes, gap=0, tile=0, eot=0, mark=0, aligned=False):
        arg = gap | (model.REQUEST_ALIGNED if aligned else 0)
        return self.add(model.K_REQ, arg, model.OP_QUAD, tile, eot, mark, lanes)

    def line_quad(self, line_number, gap=0, tile=0, eot=0, mark=0, aligned=False):
        """Four lanes on one line at random words."""
        lanes = [line_address(line_number, self.random.randrange(16), self.random.randrange(4))
                 for _ in range(4)]
        return self.quad(lanes, gap, tile, eot, mark, aligned)

    def junk(self, bits):
        return self.random.getrandbits(bits)

    def config(self, command, lane0=0, lane1=0, tile=None, gap=0, keep0=0, keep1=0):
        """Configuration packet with random contents in the fields its command ignores.

        req_eot marks the last quad of a tile, so it is random here as well."""
        lanes = [self.junk(40), self.junk(40), self.junk(40), self.junk(40)]
        lanes[0] = (lanes[0] & ~(keep0 | 0xF)) | (lane0 & keep0) | command
        lanes[1] = (lanes[1] & ~keep1) | (lane1 & keep1)
        if tile is None:
            tile = self.junk(8)
        return self.add(model.K_REQ, gap, model.OP_CONFIG, tile, self.junk(1), 0, lanes)

    def ref_write(self, tile, value=None, gap=0):
        """Reference write; with no value it matches the next end of that tile."""
        index = self.config(model.CMD_REF_WRITE, 0, value or 0, tile, gap, 0, 0xFFFFFFFF)
        if value is None:
            self.matches.append((index, tile))
        return index

    def flag_clear(self, gap=0):
        return self.config(model.CMD_FLAG_CLEAR, gap=gap)

    def scrub(self, bank, enable, gap=0, checked_set=None):
        """Scrubber control; checked_set tells the model that the scrubber has passed that set
        by the time the packet reaches the bank."""
        if checked_set is not None:
            gap |= model.SCRUB_CHECKED | (checked_set << 24)
        return self.config(model.CMD_SCRUB_CONTROL, bank << 6, int(enable), gap=gap, keep0=0xC0, keep1=1)

    def inject(self, line_number, way, gap=0):
        return self.config(model.CMD_PARITY_INJECT, line_number << 6, way, gap=gap,
                           keep0=((1 << 40) - 1) & ~0x3F, keep1=3)

    def nop(self, command=0, gap=0):
        return self.config(command, gap=gap)

    def rejected(self, op, gap=0):
        lanes = [self.junk(40) for _ in range(4)]
        return self.add(model.K_REQ, gap, op, self.junk(8), self.random.randrange(2), 0, lanes)

    # Bench control

    def sync(self, check=False):
        return self.add(model.K_SYNC, int(check))

    def calibration_sync(self, offset, misses):
        """Sync whose extra L2 requests, beyond the round's own misses, tell the bench
        whether the round's lookups came after their fills."""
        return self.add(model.K_SYNC, model.SYNC_CALIBRATE | (offset << 8) | (misses << 16))

    def reset(self, cycles, stray_id=None, stray_hold=False):
        arg = cycles
        if stray_id is not None:
            arg |= model.RESET_STRAY | (stray_id << 18)
            if stray_hold:
                arg |= model.RESET_STRAY_HOLD
        return self.add(model.K_RESET, arg)

    def tex(self, mode, percent=100, duration=0):
        return self.add(model.K_TEX, mode | (percent << 8) | (duration << 16))

    def l2req(self, mode, percent=100, duration=0, order=False, round_robin=False):
        """Miss port ready: 0 open, 1 closed, 2 open at random with the percent, 3 closed for
        `percent` cycles and then toggling for as many, repeated (toggling alone at 0)."""
        arg = mode | (percent << 8) | (duration << 16)
        arg |= (model.L2REQ_ORDER if order else 0) | (model.L2REQ_ROUND_ROBIN if round_robin else 0)
        return self.add(model.K_L2REQ, arg)

    def l2fill(self, delay_min=8, delay_max=40, beat_gap=0, fill_gap=0, hold=False, in_order=False):
        arg = delay_min | (delay_max << 8) | (beat_gap << 16) | (fill_gap << 20)
        arg |= (int(hold) << 24) | (int(in_order) << 25)
        return self.add(model.K_L2FILL, arg)

    def wait(self, cycles):
        return self.add(model.K_WAIT, cycles)

    def release(self, line_number, delay=0, late=False):
        arg = delay | (model.RELEASE_LATE if late else 0)
        return self.add(model.K_RELEASE, arg, lanes=(line_address(line_number), 0, 0, 0))

    def release_all(self, delay=0, hold_off=True):
        return self.add(model.K_RELEASE_ALL, delay | (int(hold_off) << 16))

    def stray(self, fill_id, hold=False, free=False):
        """Stray fill; with free set, for the lowest index of the ID's bank that has no request
        out when it starts."""
        arg = fill_id | (model.STRAY_HOLD if hold else 0) | (model.STRAY_FREE if free else 0)
        return self.add(model.K_STRAY, arg)

    def window(self, start):
        return self.add(model.K_WINDOW, int(start))

    def wait_l2(self, held):
        return self.add(model.K_WAIT_L2, held)

    def stall(self):
        """The bench counts the requests accepted from here until req_ready stays low. The
        expected count is set by stall_end once the requests behind it are in."""
        return self.add(model.K_STALL)

    def stall_end(self, index, held_side=0):
        requests = []
        for value in self.records[index + 1:]:
            record = model.StimRecord(value)
            if record.kind == model.K_REQ:
                requests.append(record.request())
        accepts = model.stall_accepts(requests, held_side=held_side)
        record = self.records[index] & ~(((1 << 32) - 1) << 172)
        self.records[index] = record | (accepts << 172)

    # Output

    def finish(self):
        self.add(model.K_END)
        crc = 0
        ends = []
        for index, value in enumerate(self.records):
            record = model.StimRecord(value)
            if record.kind == model.K_RESET:
                crc = 0
                ends.append((index, None))
            elif record.kind == model.K_REQ and record.op == model.OP_QUAD:
                request = record.request()
                data = model.Outcome([model.texel(lane) for lane in request.lanes]).data
                crc = zlib.crc32(data.to_bytes(16, "little"), crc)
                if record.eot:
                    ends.append((index, (record.tile, crc)))
                    crc = 0
        for write_index, tile in self.matches:
            value = None
            for end_index, end in ends:
                if end_index <= write_index:
                    continue
                if end is None:
                    break
                if end[0] == tile:
                    value = end[1]
                    break
            if value is None:
                if self.strict:
                    raise ValueError("%s: reference write %d has no end of tile to match" % (self.name, write_index))
                value = self.junk(32)
            record = self.records[write_index]
            record &= ~(((1 << 32) - 1) << 40)
            self.records[write_index] = record | (value << 40)

    def write(self, folder):
        self.finish()
        stim_path = os.path.join(folder, self.name + ".stim.hex")
        exp_path = os.path.join(folder, self.name + ".exp.hex")
        results = model.expect(self.records)
        model.write_hex(stim_path, self.records, model.STIM_DIGITS,
                        "generated by %s (case %s), do not edit" % (COMMAND, self.name))
        model.write_hex(exp_path, results, model.EXP_DIGITS,
                        "generated by %s from model/tl1_model.py (case %s), do not edit" % (COMMAND, self.name))
        return len(self.records)


# Traffic shapes

def conflict_free_lanes(case, lines_by_bank):
    """Random conflict-free lanes over resident lines (one line per bank)."""
    shape = case.random.randrange(3)
    if shape == 0:
        lanes = []
        for bank in range(4):
            chosen = case.random.choice(lines_by_bank[bank])
            lanes.append(line_address(chosen, case.random.randrange(16), case.random.randrange(4)))
        case.random.shuffle(lanes)
        return lanes
    if shape == 1:
        chosen = case.random.choice(lines_by_bank[case.random.randrange(4)])
        return [line_address(chosen, case.random.randrange(16)) for _ in range(4)]
    first, second = case.random.sample(range(4), 2)
    line_a = case.random.choice(lines_by_bank[first])
    line_b = case.random.choice(lines_by_bank[second])
    lanes = [line_address(line_a, case.random.randrange(16)), line_address(line_a, case.random.randrange(16)),
             line_address(line_b, case.random.randrange(16)), line_address(line_b, case.random.randrange(16))]
    case.random.shuffle(lanes)
    return lanes


def conflict_lanes(case, lines, count):
    """Lanes on `count` distinct lines of one bank (lines all in that bank)."""
    chosen = case.random.sample(lines, count)
    lanes = [line_address(chosen[lane % count], case.random.randrange(16)) for lane in range(4)]
    case.random.shuffle(lanes)
    return lanes


def warm_lines(case, tags, sets, check=True):
    """One quad per (tag, set) with a lane in every bank, then a sync."""
    for set_index in sets:
        for tag in tags:
            lanes = [address(tag, set_index, bank, case.random.randrange(16)) for bank in range(4)]
            case.quad(lanes)
    case.sync(check)


def scrubber_check(case, tags, set_index, incoming_tag):
    """A fault in a full set while a fill for it is held. An enabled scrubber clears the way,
    so the fill goes there and the line in way 0 stays, else the tree evicts way 0."""
    case.l2fill(10, 10, 0, 0, hold=True, in_order=True)
    case.quad([address(incoming_tag, set_index, bank, case.random.randrange(16)) for bank in range(4)])
    case.wait_l2(4)
    for bank in range(4):
        case.inject(line(tags[2], set_index, bank), 2)
    case.wait(300)
    case.release_all(0, hold_off=True)
    case.l2fill(10, 10, 0, 0, in_order=True)
    case.sync(True)
    case.quad([address(tags[0], set_index, bank, case.random.randrange(16)) for bank in range(4)])
    case.sync(True)


def scrub_window(case, sets, checked_set=None):
    """Every scrubber on, then off again for at least `sets` sets. The packets of one bank are
    sets + 1 cycles apart, with nothing else for that bank between them."""
    for bank in range(4):
        case.scrub(bank, True)
    for bank in range(4):
        case.scrub(bank, False, sets - 3 if bank == 0 else 0, checked_set)


def scrubber_start_rounds(case, tags, incoming_tag):
    """The scrubbers' start set after reset, through a short window.

    The scrubbers are stopped right after each reset, at set SCRUB_START_LIMIT or below, and a
    window of 17 sets must then pass that set, where a fault decides the victim of a held fill
    as in scrubber_check. A window of 15 more sets ends each round, so that a scrubber that kept
    its place over the reset starts the second window 32 sets and a few more after the first,
    and misses the set in at least one of them."""
    set_index = SCRUB_START_LIMIT
    for _ in range(2):
        case.reset(16)
        for bank in range(4):
            case.scrub(bank, False)
        case.l2fill(10, 10, 0, 0, in_order=True)
        warm_lines(case, tags, [set_index])
        case.l2fill(10, 10, 0, 0, hold=True, in_order=True)
        case.quad([address(incoming_tag, set_index, bank, case.random.randrange(16)) for bank in range(4)])
        case.wait_l2(4)
        for bank in range(4):
            case.inject(line(tags[2], set_index, bank), 2)
        scrub_window(case, 17, set_index)
        case.release_all(0, hold_off=True)
        case.l2fill(10, 10, 0, 0, in_order=True)
        case.sync(True)
        case.quad([address(tags[0], set_index, bank, case.random.randrange(16)) for bank in range(4)])
        case.sync(True)
        scrub_window(case, 15)
        case.sync()


def scrubber_place_rounds(case, tags, incoming_tag, bank=2, set_index=48, sets=16, windows=5):
    """A scrubber keeps its place over every stop.

    As in scrubber_check, a fault in a full set decides the victim of a held fill, here at a
    set beyond the reach of one window. The windows together walk more than 64 sets, so a
    scrubber that keeps its place passes the set from wherever it stood and the fill goes to
    the cleared way. One that went back to set 0 at each stop never gets there, and the tree
    evicts way 0. One bank takes the windows, because packets beyond 16 would wait behind the
    held quad at the ROB head."""
    case.reset(16)
    for scrubbed_bank in range(4):
        case.scrub(scrubbed_bank, False)
    case.l2fill(10, 10, 0, 0, in_order=True)
    warm_lines(case, tags, [set_index])
    case.l2fill(10, 10, 0, 0, hold=True, in_order=True)
    case.line_quad(line(incoming_tag, set_index, bank))
    case.wait_l2(1)
    case.inject(line(tags[2], set_index, bank), 2)
    for window in range(windows):
        case.scrub(bank, True)
        case.scrub(bank, False, sets, set_index if window == windows - 1 else None)
    case.release_all(0, hold_off=True)
    case.l2fill(10, 10, 0, 0, in_order=True)
    case.sync(True)
    case.line_quad(line(tags[0], set_index, bank))
    case.sync(True)


def tile_run(case, tile, count, pool, end=True, gap_max=0):
    for index in range(count):
        lanes = conflict_free_lanes(case, pool)
        last = end and index == count - 1
        case.quad(lanes, case.random.randrange(gap_max + 1), tile=tile, eot=int(last))


# Cases

def case_workload():
    case = Case("workload", 101)
    case.reset(20)
    case.l2fill(8, 40, 2, 2)
    warm_tag = 0x0A5C3E1
    warm_lines(case, [warm_tag], range(64))
    pool = {bank: [line(warm_tag, set_index, bank) for set_index in range(64)] for bank in range(4)}

    # Sustained hits
    case.window(True)
    for _ in range(1100):
        case.quad(conflict_free_lanes(case, pool), mark=1)
    case.window(False)
    case.sync(True)

    # Mixed traffic for power: misses, evictions, conflicts, tiles and configuration
    case.tex(2, 85)
    case.l2fill(8, 60, 3, 3)
    new_tags = [0x1000 + index for index in range(6)]
    tile = 0
    for group in range(45):
        case.ref_write(tile)
        for index in range(16):
            choice = case.random.random()
            if choice < 0.6:
                lanes = conflict_free_lanes(case, pool)
            elif choice < 0.8:
                bank = case.random.randrange(4)
                fresh = line(case.random.choice(new_tags), case.random.randrange(64), bank)
                lanes = [line_address(fresh, case.random.randrange(16)) for _ in range(4)]
            else:
                bank = case.random.randrange(4)
                candidates = pool[bank][:8] + [line(tag, case.random.randrange(8), bank) for tag in new_tags[:2]]
                lanes = conflict_lanes(case, candidates, case.random.randrange(2, 5))
            case.quad(lanes, tile=tile, eot=int(index == 15))
        if group % 9 == 4:
            case.scrub(case.random.randrange(4), group % 2 == 0)
        tile = (tile + 37) & 0xFF
    case.tex(0)
    case.sync()
    return case


def case_misses():
    case = Case("misses", 202)
    case.reset(20)
    case.l2fill(4, 64, 4, 4)

    # Lane shapes on new lines, one set each
    tag = 0x2222
    same = address(tag, 1, 0, 5, 3)
    case.quad([same, same, same, same])
    case.quad([address(tag, 2, 1, word) for word in (0, 7, 8, 15)])
    case.quad([address(tag, 3, 2, 9, 1), address(tag, 3, 2, 9, 2), address(tag, 3, 2, 4), address(tag, 3, 2, 9)])
    case.quad([address(tag, 4, bank, 3 * bank + 1) for bank in range(4)])
    case.quad([address(tag, 5, 3, 0), address(tag, 5, 0, 1), address(tag, 5, 3, 14), address(tag, 5, 0, 2)])
    case.sync(True)

    # Bank conflicts: 2, 3 and 4 lines in one bank, 2 + 2 and 3 + 1 over two banks
    tags = [0x3000 + index for index in range(4)]
    shapes = [
        [(tags[0], 8, 1), (tags[1], 9, 1), (tags[0], 8, 1), (tags[1], 9, 1)],
        [(tags[0], 10, 2), (tags[1], 10, 2), (tags[2], 11, 2), (tags[2], 11, 2)],
        [(tags[0], 12, 3), (tags[1], 13, 3), (tags[2], 14, 3), (tags[3], 15, 3)],
        [(tags[0], 16, 0), (tags[1], 16, 1), (tags[2], 17, 0), (tags[3], 17, 1)],
        [(tags[0], 18, 2), (tags[1], 18, 2), (tags[2], 18, 2), (tags[3], 19, 0)],
    ]
    for shape in shapes:
        case.quad([address(t, s, b, case.random.randrange(16)) for t, s, b in shape])
    case.sync(True)
    for shape in shapes:
        case.quad([address(t, s, b, case.random.randrange(16)) for t, s, b in shape])
    case.sync(True)

    # Hit under miss on one line
    target = line(0x4444, 20, 2)
    for _ in range(5):
        case.line_quad(target)
    case.sync(True)

    # Tags that differ in their top or bottom bit only
    base = 0x2AAAAAA & ((1 << 26) - 1)
    near = [line(base, 21, 1), line(base ^ (1 << 25), 21, 1), line(base ^ 1, 21, 1)]
    for near_line in near:
        case.line_quad(near_line)
    case.sync(True)
    for near_line in near:
        case.line_quad(near_line)
    case.sync(True)
    for _ in range(24):
        case.line_quad(case.random.choice(near), mark=1)
    case.sync(True)

    # Random traffic over a small pool, with evictions, conflicts and rejected requests
    pool_tags = [0x5000 + index for index in range(6)]
    pool = {bank: [line(t, s, bank) for t in pool_tags for s in (30, 31, 32)] for bank in range(4)}
    for index in range(520):
        gap = case.random.choice([0, 0, 0, 0, 1, 3])
        choice = case.random.random()
        if choice < 0.05:
            case.rejected(case.random.choice([2, 3]), gap)
        elif choice < 0.08:
            case.nop(case.random.choice([0, 5, 9, 15]), gap)
        elif choice < 0.25:
            bank = case.random.randrange(4)
            case.quad(conflict_lanes(case, pool[bank], case.random.randrange(2, 5)), gap)
        else:
            case.quad(conflict_free_lanes(case, pool), gap)
        if index % 130 == 129:
            case.sync()
    case.sync()
    stray_fill_rounds(case)
    stray_drain_rounds(case)
    return case


def case_prq_full():
    case = Case("prq_full", 303)
    case.reset(20)

    # One bank: secondaries of one line, then new misses that wait for the freed entries
    rounds = [(1, 7, 30), (2, 11, 20), (3, 14, 45), (0, 9, 10)]
    for number, (bank, secondaries, delay) in enumerate(rounds):
        case.l2fill(4, 30, 0, 0, hold=True)
        primary = line(0x100 + number, 40 + number, bank)
        case.line_quad(primary)
        case.release(primary, delay)
        for _ in range(secondaries):
            case.line_quad(primary)
        # More than the queue holds, but all fresh entries fit once the primary is freed
        entries = 0
        index = 0
        while entries < PRQ_DEPTH - 2:
            fresh = line(0x200 + number, index, bank)
            case.line_quad(fresh)
            entries += 1
            if index % 4 == 3 and entries < PRQ_DEPTH - 2:
                case.line_quad(fresh)
                entries += 1
            index += 1
        case.release_all(60, hold_off=True)
        case.sync(True)

    # A full queue of primary misses in every bank behind a closed miss port
    case.l2fill(4, 30, 0, 0)
    case.l2req(1)
    for index in range(PRQ_DEPTH):
        case.quad([address(0x280, 48 + index % 16, bank, case.random.randrange(16)) for bank in range(4)])
    case.wait(60)
    case.l2req(0)
    case.sync(True)

    # All banks at once, fills in random order
    case.l2fill(4, 30, 0, 0, hold=True)
    primaries = [line(0x300, 50, bank) for bank in range(4)]
    for bank in range(4):
        case.line_quad(primaries[bank])
    for _ in range(10):
        for bank in range(4):
            case.line_quad(primaries[bank])
    case.release_all(30, hold_off=False)
    for index in range(8):
        for bank in range(4):
            case.line_quad(line(0x400, index, bank))
    case.release_all(40, hold_off=True)
    case.sync(True)
    return case


def case_victim():
    case = Case("victim", 404)
    case.reset(20)
    case.l2fill(12, 12, 0, 0, in_order=True)
    tags = [0x700 + way for way in range(4)]
    warm_lines(case, tags, range(64))
    for _ in range(16):
        lanes = [address(tags[case.random.randrange(4)], case.random.randrange(32), bank, case.random.randrange(16))
                 for bank in range(4)]
        case.quad(lanes, mark=1)
    case.sync(True)

    # Tree updates in every set of every bank. Each pair of hits fixes bit 0 and the bit
    # that then picks the victim (1 then 2 leaves way 0, 0 then 3 way 1, 3 then 0 way 2,
    # 2 then 1 way 3), and a chain of misses after the last pattern checks the updates
    # of the fills themselves. Lookups of the lines that should remain find them.
    case.l2fill(4, 30, 2, 2)
    sets = range(64)
    fresh_tags = iter(range(0x780, 0x7F0))

    def hit_ways(ways):
        for way in ways:
            predictor = replay(case)
            for set_index in sets:
                lanes = [line_address(predictor.cache_set(bank, set_index).lines[way], case.random.randrange(16))
                         for bank in range(4)]
                case.quad(lanes)
        case.sync(True)

    def miss_all():
        tag = next(fresh_tags)
        for set_index in sets:
            case.quad([address(tag, set_index, bank, case.random.randrange(16)) for bank in range(4)])
        case.sync(True)

    def look_up_residents():
        predictor = replay(case)
        for set_index in sets:
            residents = [predictor.cache_set(bank, set_index).lines for bank in range(4)]
            for way in range(4):
                case.quad([line_address(residents[bank][(way + bank) % 4], case.random.randrange(16))
                           for bank in range(4)])
        case.sync(True)

    for ways in ((1, 2), (0, 3), (3, 0), (2, 1)):
        hit_ways(ways)
        miss_all()
        look_up_residents()
    hit_ways((1, 2))
    for _ in range(4):
        miss_all()
    look_up_residents()

    # Each sweep moves the fill's slot against a burst of lookups of its victim
    sweeps = [(1, 0, range(16), False), (2, 8, range(16, 32), True)]
    for bank, beat_gap, sets, alternate in sweeps:
        for offset, set_index in enumerate(sets):
            case.l2fill(4, 30, beat_gap, 0, hold=True)
            victim = model_victim(case, bank, set_index)
            incoming = line(0x7FF, set_index, bank)
            case.line_quad(incoming)
            case.wait_l2(1)
            case.release(incoming, offset)
            for index in range(6):
                case.line_quad(incoming if alternate and index % 2 else victim)
            case.release_all(30, hold_off=True)
            case.sync()

    # A reset clears the valid flops, so every line of every set is fetched again after each
    # of the resets below. The first filling also finds the fill's slot against the request port.
    tags = [0x6C0 + way for way in range(4)]
    case.reset(16)
    case.l2fill(10, 10, 0, 0, in_order=True)
    warm_lines(case, tags, range(64))
    fill_slot_calibration(case, range(CALIBRATION_OFFSETS))

    # A hit and a fill updating one set's tree on the same edge, every way filled in every
    # set of every bank over four passes
    for number in range(4):
        case.reset(16)
        case.l2fill(10, 10, 0, 0, in_order=True)
        warm_lines(case, tags, range(64))
        same_edge_rounds(case, tags, [(number + bank) % 4 for bank in range(4)], 0x6D0 + number)
    return case


def fill_slot_calibration(case, offsets):
    """Finds the request gap at which a lookup of a fill's victim first comes after the fill.

    Each round holds one miss per bank, releases the four fills FILL_SPACING cycles apart
    and looks up each victim, the lookups spaced like the fills. A lookup with an earlier
    slot than its fill hits, a later one fetches the victim again."""
    predictor = replay(case)
    for offset in offsets:
        set_index = offset
        victims = []
        for bank in range(4):
            cache_set = predictor.cache_set(bank, set_index)
            if not (cache_set.known and cache_set.plru_known) or None in cache_set.lines:
                raise ValueError("victim of bank %d set %d is not known" % (bank, set_index))
            victims.append(cache_set.lines[cache_set.victim()])
        incoming = [line(0x6E0 + offset, set_index, bank) for bank in range(4)]
        case.l2fill(10, 10, 0, 0, hold=True, in_order=True)
        case.quad([line_address(incoming[bank], case.random.randrange(16)) for bank in range(4)])
        case.wait_l2(4)
        for bank in range(4):
            case.release(incoming[bank], FILL_RELEASE_DELAY + FILL_SPACING * bank)
        for bank in range(4):
            case.line_quad(victims[bank], offset if bank == 0 else FILL_SPACING - 1)
        case.release_all(0, hold_off=True)
        case.l2fill(10, 10, 0, 0, in_order=True)
        case.calibration_sync(offset, 4)


# For each way that a fill writes, the way hit on the same edge and the order in which the
# original lines are looked up afterwards. With every tree bit 0 before, these orders show a
# swapped order of the two updates and any bit of either update stuck at 0 or 1.
SAME_EDGE_PLANS = {0: (1, (2, 0, 1, 3)), 1: (0, (2, 0, 1, 3)), 2: (0, (0, 1, 2, 3)), 3: (0, (0, 1, 2, 3))}


def same_edge_rounds(case, tags, fill_ways, new_tag):
    """A hit in every set at the edge at which a fill writes another way of that set.

    Sets are full, with line tags[w] in way w and every tree bit 0. A parity fault clears the
    way that bank b refills (fill_ways[b]), so the refetch of its line goes there, and the
    hit is timed from the calibration. The hit's tree update is applied first and the fill's
    last. A new line in every set and lookups of the original lines then show the tree."""
    predictor = replay(case)
    for set_index in range(64):
        for bank in range(4):
            cache_set = predictor.cache_set(bank, set_index)
            if cache_set.lines != [line(tag, set_index, bank) for tag in tags] or cache_set.plru != [0, 0, 0]:
                raise ValueError("set %d of bank %d is not filled in way order" % (set_index, bank))

    for set_index in range(64):
        refetched = []
        hits = []
        for bank in range(4):
            refetched.append(line(tags[fill_ways[bank]], set_index, bank))
            hits.append(line(tags[SAME_EDGE_PLANS[fill_ways[bank]][0]], set_index, bank))
        case.l2fill(10, 10, 0, 0, hold=True, in_order=True)
        for bank in range(4):
            case.inject(refetched[bank], fill_ways[bank])
        case.quad([line_address(refetched[bank], case.random.randrange(16)) for bank in range(4)])
        case.wait_l2(4)
        for bank in range(4):
            case.release(refetched[bank], FILL_RELEASE_DELAY + FILL_SPACING * bank, late=True)
        for bank in range(4):
            case.line_quad(hits[bank], 0 if bank == 0 else FILL_SPACING - 1, aligned=bank == 0)
        case.l2fill(10, 10, 0, 0, in_order=True)
        case.sync(True)

    for set_index in range(64):
        case.quad([address(new_tag, set_index, bank, case.random.randrange(16)) for bank in range(4)])
    case.sync(True)
    for step in range(4):
        for set_index in range(64):
            lanes = []
            for bank in range(4):
                way = SAME_EDGE_PLANS[fill_ways[bank]][1][step]
                lanes.append(address(tags[way], set_index, bank, case.random.randrange(16)))
            case.quad(lanes)
        case.sync(True)


def case_backpressure():
    case = Case("backpressure", 505)
    case.reset(20)
    case.l2fill(10, 90, 6, 6)
    case.l2req(2, 50)
    warm_tag = 0x6060
    warm_lines(case, [warm_tag], range(8))
    pool = {bank: [line(warm_tag, s, bank) for s in range(8)] for bank in range(4)}
    fresh_tags = iter(range(0x6100, 0x7000))

    def mixed(count, miss_share, tile_base):
        tile = tile_base
        for index in range(count):
            if index % 20 == 0:
                case.ref_write(tile)
            if case.random.random() < miss_share:
                fresh = line(next(fresh_tags), case.random.randrange(8, 64), case.random.randrange(4))
                lanes = [line_address(fresh, case.random.randrange(16)) for _ in range(4)]
            else:
                lanes = conflict_free_lanes(case, pool)
            case.quad(lanes, tile=tile, eot=int(index % 20 == 19))
            if index % 20 == 19:
                tile += 1

    # Texel port held low long enough for the reorder buffer to fill
    case.tex(1, 0, 600)
    mixed(300, 0.2, 10)
    case.sync()

    # Miss port held low: hits go on until the head waits on a miss
    case.l2req(1, 0, 400)
    mixed(200, 0.3, 30)
    case.sync()

    # Everything slow at once
    case.tex(2, 30)
    case.l2req(2, 30)
    case.l2fill(40, 120, 12, 12)
    mixed(240, 0.25, 50)
    case.tex(0)
    case.l2req(0)
    case.sync()

    side_queue_rounds(case, pool, fresh_tags)

    # One-quad tiles on hits at one per cycle. Each takes a side place, and the places must
    # come back as fast as they are taken.
    case.l2fill(10, 30, 0, 0)
    case.sync()
    case.window(True)
    for step in range(1100):
        case.quad(conflict_free_lanes(case, pool), tile=step & 0xFF, eot=1, mark=1)
    case.window(False)
    case.sync(True)
    return case


def side_queue_rounds(case, pool, fresh_tags):
    """Requests behind a miss that holds the reorder buffer head. Configuration packets and
    end-of-tile quads take the 16 places of the side queue, the next one stops in the request
    input and req_ready falls; plain quads alone fill the reorder buffer. The miss is released
    300 cycles later and the port opens again, while the head drains and the coalescer takes
    every place that it frees."""
    case.l2fill(10, 30, 0, 0)
    tiles = list(range(100, 140))
    for tile in tiles:
        case.ref_write(tile)
    case.sync()

    def blocked(stream):
        case.l2fill(10, 30, 0, 0, hold=True)
        blocker = line(next(fresh_tags), case.random.randrange(8, 64), case.random.randrange(4))
        case.line_quad(blocker)
        case.wait_l2(1)
        case.release_all(300, hold_off=True)
        index = case.stall()
        stream()
        case.stall_end(index)
        case.sync()

    # One-quad tiles, every one the end of its tile, and one with a wrong reference
    def tiles_only():
        for tile in tiles:
            case.quad(conflict_free_lanes(case, pool), tile=tile, eot=1)
        case.ref_write(7, 0x0BADCAFE)
        case.quad(conflict_free_lanes(case, pool), tile=7, eot=1)
        for _ in range(4):
            case.quad(conflict_free_lanes(case, pool))

    blocked(tiles_only)

    # Plain quads and rejected requests take no place. No-operation, scrubber control,
    # reference write and flag clear packets and conflicting end-of-tile quads do.
    def mixed_kinds():
        case.flag_clear()
        for step in range(24):
            case.quad(conflict_free_lanes(case, pool))
            if step % 3 == 0:
                case.rejected(case.random.choice([2, 3]))
            case.quad(conflict_free_lanes(case, pool))
            choice = step % 6
            if choice == 0:
                case.nop(case.random.choice([0, 5, 15]))
            elif choice == 1:
                case.scrub(case.random.randrange(4), True)
            elif choice == 2 and step < 16:
                tile = 150 + step
                case.ref_write(tile)
                case.quad(conflict_free_lanes(case, pool), tile=tile, eot=1)
            elif choice == 3:
                bank = case.random.randrange(4)
                case.quad(conflict_lanes(case, pool[bank], 2), tile=160 + step, eot=1)
            elif choice == 4:
                case.flag_clear()
            else:
                case.quad(conflict_free_lanes(case, pool), tile=170 + step, eot=1)
                case.flag_clear()

    blocked(mixed_kinds)

    # Plain quads alone fill the reorder buffer instead
    def plain_only():
        for _ in range(model.ROB_ENTRIES + 8):
            case.quad(conflict_free_lanes(case, pool))

    blocked(plain_only)


def side_queue_reset_rounds(case, pool):
    """One-quad tiles behind a miss that is an end-of-tile quad itself, so it holds a side place
    and one tile fewer is taken. The side queue is then filled again and the block reset while
    req_ready is low. After the reset all 16 places must be free and the tiles compared with
    their own references."""
    fresh_tags = iter(range(0x8B00, 0x8C00))
    tiles = list(range(200, 220))

    def held_miss(tile, eot):
        case.l2fill(10, 30, 0, 0, hold=True)
        blocker = line(next(fresh_tags), case.random.randrange(40, 64), case.random.randrange(4))
        case.line_quad(blocker, tile=tile, eot=eot)
        case.wait_l2(1)

    # Blocker with a side place of its own
    case.l2fill(10, 30, 0, 0)
    for tile in tiles:
        case.ref_write(tile)
    case.ref_write(199)
    case.sync()
    held_miss(199, 1)
    case.release_all(300, hold_off=True)
    index = case.stall()
    for tile in tiles:
        case.quad(conflict_free_lanes(case, pool), tile=tile, eot=1)
    case.stall_end(index, held_side=1)
    case.sync()

    # Reset with every place reserved, two tiles in the request input and req_ready low
    held_miss(230, 1)
    for tile in range(231, 248):
        case.quad(conflict_free_lanes(case, pool), tile=tile, eot=1)
    case.wait(20)
    case.reset(16)

    # All places free again, and every tile read from its own place
    case.l2fill(10, 30, 0, 0)
    for tile in tiles:
        case.ref_write(tile)
    case.sync()
    held_miss(0, 0)
    case.release_all(300, hold_off=True)
    index = case.stall()
    for tile in tiles:
        case.quad(conflict_free_lanes(case, pool), tile=tile, eot=1)
    case.ref_write(7, 0x0BADCAFE)
    case.quad(conflict_free_lanes(case, pool), tile=7, eot=1)
    case.stall_end(index)
    case.sync()
    case.flag_clear()
    case.sync()


def case_miss_order():
    case = Case("miss_order", 1111)
    case.reset(20)
    case.l2fill(4, 40, 2, 2)
    warm_tag = 0x9090
    warm_lines(case, [warm_tag], range(4))
    pool = {bank: [line(warm_tag, s, bank) for s in range(4)] for bank in range(4)}

    # New lines fill sets 8 to 63 one way at a time, so no line of the case is evicted and
    # every one of them misses exactly once. Their tags are random, so every address bit of
    # the miss port is seen at 0 and at 1 for every bank.
    counts = [0] * 4
    tags = set()
    made = []

    def fresh(bank):
        number = counts[bank]
        counts[bank] += 1
        tag = case.random.getrandbits(26)
        while tag in tags or tag == warm_tag:
            tag = case.random.getrandbits(26)
        tags.add(tag)
        made.append((bank, tag))
        return line(tag, 8 + number % 56, bank)

    def fresh_quad(banks, gap=0):
        chosen = [fresh(bank) for bank in banks]
        lanes = [line_address(chosen[lane % len(chosen)], case.random.randrange(16)) for lane in range(4)]
        case.random.shuffle(lanes)
        case.quad(lanes, gap)

    # Misses of all four banks queued behind a closed port, then served one per two cycles:
    # strict round robin over the banks and quad order within each bank
    case.l2req(1, order=True)
    for _ in range(20):
        fresh_quad(range(4))
    case.wait(100)
    case.l2req(3, 0, order=True, round_robin=True)
    case.sync(True)
    case.l2req(0)

    # The same with the port then open: one request per cycle
    case.l2req(1, order=True)
    for _ in range(20):
        fresh_quad(range(4))
    case.wait(100)
    case.l2req(0, order=True, round_robin=True)
    case.sync(True)
    case.l2req(0)

    # Misses of all banks arriving while the port is closed for 120 cycles and then toggles
    # every cycle for 120, mixed with hits and with fills out of order
    case.l2req(3, 120, order=True)
    for _ in range(300):
        gap = case.random.choice([0, 0, 0, 1, 2])
        choice = case.random.random()
        if choice < 0.4:
            fresh_quad(range(4), gap)
        elif choice < 0.6:
            fresh_quad([case.random.randrange(4)], gap)
        elif choice < 0.75:
            fresh_quad(case.random.sample(range(4), 2), gap)
        else:
            case.quad(conflict_free_lanes(case, pool), gap)
    case.sync(True)
    case.l2req(0)
    if max(counts) > 4 * 56:
        raise ValueError("miss_order: more new lines than the ways of sets 8 to 63")
    for bank in range(4):
        seen = [tag for tag_bank, tag in made if tag_bank == bank]
        for bit in range(26):
            if len({(tag >> bit) & 1 for tag in seen}) != 2:
                raise ValueError("miss_order: tag bit %d of bank %d takes one value only" % (bit, bank))
    return case


def case_signature():
    case = Case("signature", 606)
    case.reset(20)
    case.l2fill(4, 30, 2, 2)
    warm_tag = 0x5151
    warm_lines(case, [warm_tag], range(16))
    pool = {bank: [line(warm_tag, s, bank) for s in range(16)] for bank in range(4)}
    for _ in range(12):
        case.quad(conflict_free_lanes(case, pool), mark=1)
    case.sync()

    # Match, mismatch, clear, no reference
    case.ref_write(3)
    tile_run(case, 3, 8, pool)
    case.sync()
    case.ref_write(9, 0x12345678)
    tile_run(case, 9, 5, pool)
    case.sync()
    case.flag_clear()
    case.sync()
    tile_run(case, 200, 3, pool)
    case.sync()
    case.flag_clear()
    case.sync()

    # A reference rewritten right behind its end-of-tile quad, texel port held low
    case.tex(1)
    case.ref_write(5)
    tile_run(case, 5, 6, pool)
    case.ref_write(5)
    tile_run(case, 5, 4, pool)
    case.tex(0)
    case.sync()

    # A flag clear right behind a mismatching end-of-tile quad, held and flowing
    for held in (True, False):
        if held:
            case.tex(1, 0, 80)
        tile_run(case, 9, 3, pool)
        case.flag_clear()
        case.sync()
    tile_run(case, 9, 2, pool)
    case.flag_clear()
    tile_run(case, 9, 2, pool)
    case.sync()
    case.flag_clear()

    # An end-of-tile quad right behind the write of its reference
    case.ref_write(7, 0xDEADBEEF)
    tile_run(case, 7, 5, pool, end=False)
    case.ref_write(7)
    case.quad(conflict_free_lanes(case, pool), tile=7, eot=1)
    case.sync()

    # Rejected requests with end of tile set, inside a tile
    case.ref_write(11)
    tile_run(case, 11, 2, pool, end=False)
    case.rejected(2)
    case.rejected(3)
    tile_run(case, 11, 2, pool)
    case.sync()

    # Random tiles with misses, back-pressure and clears
    case.tex(2, 60)
    fresh_tags = iter(range(0x5200, 0x6000))
    for number in range(40):
        tile = case.random.randrange(256)
        kind = case.random.random()
        count = case.random.randrange(1, 12)
        write_at = case.random.randrange(count)
        for index in range(count):
            if index == write_at and kind < 0.9:
                if kind < 0.7:
                    case.ref_write(tile)
                else:
                    case.ref_write(tile, case.junk(32))
            if case.random.random() < 0.25:
                fresh = line(next(fresh_tags), case.random.randrange(16, 64), case.random.randrange(4))
                lanes = [line_address(fresh, case.random.randrange(16)) for _ in range(4)]
            else:
                lanes = conflict_free_lanes(case, pool)
            case.quad(lanes, case.random.choice([0, 0, 0, 2]), tile=tile, eot=int(index == count - 1))
        if case.random.random() < 0.3:
            case.flag_clear()
        if number % 10 == 9:
            case.sync()
    case.tex(0)
    case.flag_clear()
    case.sync()
    return case


def case_parity():
    case = Case("parity", 707)
    case.reset(20)
    case.l2fill(10, 10, 0, 0, in_order=True)
    tags = [0x900 + way for way in range(4)]
    warm_lines(case, tags, range(11))
    for _ in range(12):
        lanes = [address(tags[case.random.randrange(4)], case.random.randrange(10), bank, case.random.randrange(16))
                 for bank in range(4)]
        case.quad(lanes, mark=1)
    case.sync(True)

    def resident(set_index, way_tag, bank=2):
        return line(tags[way_tag], set_index, bank)

    # Every scrubber runs after reset
    scrubber_check(case, tags, 10, 0x9D0)

    case.scrub(2, False)
    case.sync()

    # Faults on two ways while quads stream to their set
    case.inject(resident(1, 1), model_way(case, resident(1, 1)))
    case.inject(resident(1, 3), model_way(case, resident(1, 3)))
    for _ in range(40):
        case.line_quad(resident(1, case.random.randrange(4)))
    case.sync(True)

    # A fault injected between quads of its own set
    for _ in range(10):
        case.line_quad(resident(2, case.random.randrange(4)))
    case.inject(resident(2, 0), model_way(case, resident(2, 0)))
    case.line_quad(resident(2, 0))
    for _ in range(10):
        case.line_quad(resident(2, case.random.randrange(4)))
    case.sync(True)

    # Another line's tag with bad parity never hits
    stranger = line(0x9F0, 6, 2)
    case.inject(stranger, model_way(case, resident(6, 1)))
    case.line_quad(stranger)
    case.sync(True)
    case.line_quad(resident(6, 1))
    case.sync(True)
    for way_tag in (0, 2, 3):
        case.line_quad(resident(6, way_tag))
        case.sync(True)

    # A fault on an invalid way has no effect
    case.line_quad(line(0x9A0, 12, 2))
    case.line_quad(line(0x9A1, 12, 2))
    case.sync(True)
    ghost = line(0x9A2, 12, 2)
    case.inject(ghost, 3)
    case.line_quad(ghost)
    case.sync(True)
    case.line_quad(line(0x9A3, 12, 2))
    case.sync(True)
    for tag in (0x9A0, 0x9A1, 0x9A2, 0x9A3):
        case.line_quad(line(tag, 12, 2))
    case.sync(True)

    # Scrubber off, then on: a fault left alone keeps its way from the next fill
    for set_index, enable_before, enable_after in ((3, False, False), (4, True, True), (5, False, True)):
        case.scrub(2, enable_before)
        case.l2fill(10, 10, 0, 0, hold=True, in_order=True)
        incoming = line(0x9E0, set_index, 2)
        case.line_quad(incoming)
        case.wait_l2(1)
        case.inject(resident(set_index, 2), 2)
        case.scrub(2, enable_after)
        case.wait(300)
        case.release(incoming)
        case.l2fill(10, 10, 0, 0, in_order=True)
        case.sync(True)
        case.line_quad(resident(set_index, 0))
        case.sync(True)
        case.line_quad(resident(set_index, 2))
        case.sync(True)

    # Scrubber on in bank 0 while quads with gaps stream to the faulty sets
    case.scrub(0, True)
    for set_index in range(4):
        case.inject(line(tags[1], set_index, 0), model_way(case, line(tags[1], set_index, 0)))
    for _ in range(30):
        case.line_quad(line(tags[case.random.randrange(4)], case.random.randrange(4), 0), case.random.randrange(3))
    case.wait(300)
    case.sync()

    # Random faults and scrubber control over bank 1 under traffic
    case.l2fill(4, 40, 3, 3)
    for _ in range(220):
        choice = case.random.random()
        if choice < 0.08:
            faulty = line(tags[case.random.randrange(4)], case.random.randrange(10), 1)
            case.inject(faulty, case.random.randrange(4))
        elif choice < 0.11:
            case.scrub(1, case.random.randrange(2))
        else:
            lanes = []
            for _ in range(4):
                bank = case.random.choice([1, 1, 1, 3])
                lanes.append(address(tags[case.random.randrange(4)], case.random.randrange(10), bank,
                                     case.random.randrange(16)))
            case.quad(lanes, case.random.choice([0, 0, 0, 1, 4]))
    case.scrub(1, True)
    case.sync()
    return case


def replay(case):
    """The model's cache state after the records so far."""
    predictor = model.CachePredictor()
    late_releases = []
    for value in case.records:
        record = model.StimRecord(value)
        late = record.kind == model.K_RELEASE and record.arg & model.RELEASE_LATE
        if late_releases and record.kind != model.K_REQ and not late:
            for late_line in late_releases:
                predictor.release(late_line)
            late_releases = []
        if record.kind == model.K_REQ:
            request = record.request()
            if request.op == model.OP_QUAD:
                predictor.quad(request)
            elif request.op == model.OP_CONFIG and request.command == model.CMD_PARITY_INJECT:
                predictor.inject(model.line_of(request.lanes[0]), request.lanes[1] & 3)
            elif request.op == model.OP_CONFIG and request.command == model.CMD_SCRUB_CONTROL:
                bank = (request.lanes[0] >> 6) & 3
                if record.arg & model.SCRUB_CHECKED:
                    predictor.scrubbed(bank, (record.arg >> 24) & 63)
                predictor.scrub_control(bank, bool(request.lanes[1] & 1))
        elif record.kind == model.K_SYNC:
            predictor.sync()
        elif record.kind == model.K_RESET:
            hold, in_order = predictor.hold, predictor.in_order
            predictor.reset()
            predictor.hold, predictor.in_order = hold, in_order
        elif record.kind == model.K_L2FILL:
            predictor.hold = bool((record.arg >> 24) & 1)
            predictor.in_order = bool((record.arg >> 25) & 1)
        elif record.kind == model.K_WAIT:
            predictor.wait(record.arg)
        elif record.kind == model.K_RELEASE and record.arg & model.RELEASE_LATE:
            late_releases.append(model.line_of(record.address))
        elif record.kind == model.K_RELEASE:
            predictor.release(model.line_of(record.address))
        elif record.kind == model.K_RELEASE_ALL:
            predictor.release_all(bool((record.arg >> 16) & 1))
    for late_line in late_releases:
        predictor.release(late_line)
    return predictor


def model_way(case, line_number):
    """Way of a resident line."""
    way = replay(case).way_of(line_number)
    if way is None:
        raise ValueError("line %09x is not resident" % line_number)
    return way


def model_victim(case, bank, set_index):
    """Line that the next fill of a full set evicts."""
    cache_set = replay(case).cache_set(bank, set_index)
    if not (cache_set.known and cache_set.plru_known) or None in cache_set.lines:
        raise ValueError("victim of bank %d set %d is not known" % (bank, set_index))
    return cache_set.lines[cache_set.victim()]


def case_drain_parity():
    case = Case("drain_parity", 808)
    case.reset(20)
    case.l2fill(4, 30, 0, 0)
    spacer_tags = [0x5D0 + way for way in range(4)]
    for tag in spacer_tags:
        case.quad([address(tag, 63, bank, case.random.randrange(16)) for bank in range(4)])
    case.sync(True)

    # The injection delay is swept against the fill of the target line, while the other banks
    # drain older waiters so that the target's drains stall for response room. Hit lookups of
    # other lines then shift the target's lookups against the end of its drains.
    rounds = []
    for inject_gap in (6, 10, 14, 18):
        for spacers in (0, 1, 2, 3):
            rounds.append((12, 12, inject_gap, spacers))
    rounds += [(0, 12, 0, 0), (4, 9, 4, 1), (8, 6, 8, 2), (12, 12, 24, 0), (12, 12, 2, 4)]
    for number, (others, waiters, inject_gap, spacers) in enumerate(rounds):
        case.l2fill(4, 30, 0, 0, hold=True)
        set_index = 4 + number
        target_bank = (1, 3, 0, 2)[number % 4]
        target = line(0x2A0 + number, set_index, target_bank)
        neighbours = [line(0x3B0 + number, set_index, bank) for bank in range(4) if bank != target_bank]
        for neighbour in neighbours:
            case.line_quad(neighbour)
        for _ in range(others):
            for neighbour in neighbours:
                case.line_quad(neighbour)
        case.line_quad(target)
        for _ in range(waiters):
            case.line_quad(target)
        case.wait_l2(4)
        for neighbour in neighbours:
            case.release(neighbour)
        case.release(target)

        # The fill of an empty set goes to way 0. More new misses than the drains free
        # queue for the entries, so the primary's entry is taken as soon as it is freed.
        case.inject(target, 0, inject_gap)
        for index in range(spacers):
            case.line_quad(line(spacer_tags[index % 4], 63, target_bank))
        for _ in range(4):
            case.line_quad(target)
        case.release_all(80, hold_off=True)
        for index in range(waiters + 6):
            case.line_quad(line(0x4C0 + number, (36 + index) % 63, target_bank))
        case.sync()
    return case


def case_reset():
    case = Case("reset", 909)
    case.reset(20)
    case.l2fill(6, 40, 3, 3)
    warm_tag = 0x8080
    warm_lines(case, [warm_tag], range(8))
    pool = {bank: [line(warm_tag, s, bank) for s in range(8)] for bank in range(4)}
    case.ref_write(1)
    tile_run(case, 1, 6, pool)
    case.ref_write(2, 0x0BADF00D)
    case.sync()

    # Reset of the minimum length in mid-traffic, fills held, a stray fill waiting
    case.l2fill(6, 40, 3, 3, hold=True)
    for index in range(30):
        if index % 3 == 0:
            case.line_quad(line(0x8100 + index, 8 + index % 16, index % 4))
        else:
            case.quad(conflict_free_lanes(case, pool), tile=4, eot=int(index == 29))
    case.ref_write(4, 0x44444444)
    case.reset(16, stray_id=(2 << 6) | 63)
    case.l2fill(6, 40, 3, 3)
    case.line_quad(line(0x8200, 30, 1))
    for index in range(40):
        if index % 4 == 0:
            case.line_quad(line(0x8201 + index, 31 + index % 8, index % 4))
        else:
            case.quad(conflict_free_lanes(case, pool))
    case.quad(conflict_free_lanes(case, pool), tile=1, eot=1)
    case.sync()
    case.flag_clear()
    case.sync()

    # Stray fills in quiet time for every ID, used and freed or never used, change nothing:
    # every resident line still hits with its own data
    for bank in range(4):
        for index in range(PRQ_DEPTH):
            case.stray((bank << 6) | index)
        case.stray((bank << 6) | 63)
    predictor = replay(case)
    for cache_set in predictor.sets.values():
        if cache_set.known:
            for resident in cache_set.lines:
                if resident is not None:
                    case.line_quad(resident)
    case.sync(True)
    for index in range(6):
        case.line_quad(line(0x8300 + index, 40 + index, index % 4))
    case.sync(True)

    # One-cycle pulse with misses queued behind a closed miss port
    case.l2req(1)
    for index in range(24):
        if index % 2 == 0:
            case.line_quad(line(0x8400 + index, 48 + index % 8, index % 4))
        else:
            case.quad(conflict_free_lanes(case, pool))
    case.wait(40)
    case.reset(1)
    case.l2req(0)
    for index in range(20):
        case.line_quad(line(0x8500 + index, index % 16, index % 4))
    case.sync(True)

    # Reset of the minimum length with the texel port closed and the reorder buffer full
    case.ref_write(6)
    tile_run(case, 6, 4, pool)
    case.sync()
    case.tex(1)
    for index in range(110):
        if index % 5 == 0:
            case.line_quad(line(0x8600 + index, 16 + index % 32, index % 4))
        else:
            case.quad(conflict_free_lanes(case, pool))
    case.reset(16)
    case.tex(0)
    case.line_quad(line(0x8700, 50, 2))
    case.ref_write(6)
    tile_run(case, 6, 5, pool)
    case.sync()

    # Stray fills judged at beat 0. Beat 0 of a stray comes while its ID has no request, and
    # the bench L2 holds beat 1 back until the request with that ID is out. Every miss is a
    # primary and its fill waits behind the stray, so the bank's queue fills up and the ID
    # goes out whichever index the bank takes. The stray must be dropped and the real fill
    # kept. The first round starts right after a reset, the second with the misses queued
    # behind a closed miss port, the third with an open one.
    rounds = [(1, 0, 0x8900, "reset"), (3, PRQ_DEPTH - 1, 0x8980, "closed"), (0, 11, 0x8A00, "open")]
    for bank, stray_index, tag, start in rounds:
        stray_id = (bank << 6) | stray_index
        if start == "reset":
            case.reset(16, stray_id=stray_id, stray_hold=True)
        elif start == "closed":
            case.l2req(1)
        else:
            case.stray(stray_id, hold=True)
        case.l2fill(6, 40, 3, 3)
        primaries = [line(tag, set_index, bank) for set_index in range(PRQ_DEPTH)]
        for primary in primaries:
            case.line_quad(primary, case.random.choice([0, 0, 1, 3]))
        if start == "closed":
            case.wait(20)
            case.stray(stray_id, hold=True)
            case.l2req(0)
        case.sync(True)
        for primary in primaries:
            case.line_quad(primary)
        case.sync(True)

    side_queue_reset_rounds(case, pool)

    # Scrubbers stopped before a reset run again after it
    for bank in range(4):
        case.scrub(bank, False)
    case.sync()
    case.reset(16)
    case.l2fill(10, 10, 0, 0, in_order=True)
    tags = [0x8800 + way for way in range(4)]
    warm_lines(case, tags, [20])
    scrubber_check(case, tags, 20, 0x8810)

    # Scrubbers start from set 0 after every reset
    scrubber_start_rounds(case, [0x8820 + way for way in range(4)], 0x8830)

    # Scrubbers keep their place over every stop
    scrubber_place_rounds(case, [0x8840 + way for way in range(4)], 0x8850)

    stray_capture_rounds(case)
    return case


def case_random():
    case = Case("random", 1001, strict=False)
    case.reset(20)
    case.l2fill(4, 80, 5, 5)
    tags = [0xB00 + index for index in range(7)]
    pool = {bank: [line(t, s, bank) for t in tags for s in range(6)] for bank in range(4)}
    tile = 0
    for index in range(1300):
        gap = case.random.choice([0] * 6 + [1, 2, 5])
        choice = case.random.random()
        if choice < 0.03:
            case.rejected(case.random.choice([2, 3]), gap)
        elif choice < 0.06:
            case.ref_write(case.random.randrange(256), case.junk(32), gap)
        elif choice < 0.08:
            case.flag_clear(gap)
        elif choice < 0.10:
            case.inject(case.random.choice(pool[case.random.randrange(4)]), case.random.randrange(4), gap)
        elif choice < 0.11:
            case.scrub(case.random.randrange(4), case.random.randrange(2), gap)
        elif choice < 0.12:
            case.nop(case.random.randrange(5, 16), gap)
        elif choice < 0.27:
            bank = case.random.randrange(4)
            case.quad(conflict_lanes(case, pool[bank], case.random.randrange(2, 5)), gap)
        else:
            end = case.random.random() < 0.08
            case.quad(conflict_free_lanes(case, pool), gap, tile=tile, eot=int(end))
            if end:
                tile = case.random.randrange(256)
                if case.random.random() < 0.7:
                    case.ref_write(tile)
        if index % 200 == 100:
            case.tex(2, case.random.choice([20, 50, 90]))
            case.l2req(2, case.random.choice([30, 70, 100]))
        if index == 650:
            case.reset(16 + case.random.randrange(8))
            tile = 0
        if index == 1000:
            case.reset(1)
            tile = 0
    case.quad(conflict_free_lanes(case, pool), tile=tile, eot=1)
    case.tex(0)
    case.l2req(0)
    case.sync()
    return case


def stray_fill_rounds(case):
    """Stray fills for IDs whose requests are still inside the block, waiting at the closed miss
    port or not yet offered there. Each is accepted and dropped, and every quad takes its texels
    from the fill that answers its request once the port opens (interface, L2 port)."""
    case.l2fill(8, 24, 1, 1)

    def stray_round(lines, banks):
        case.l2req(1)
        for missed in lines:
            case.line_quad(missed)
        case.wait(24)
        for bank in banks:
            for index in range(64):
                case.stray((bank << 6) | index)
        case.l2req(0)
        case.sync(True)

    # One quad on one new line of bank 1: its request waits at the port
    first = [line(0x3000000, 12, 1)]
    stray_round(first, [1])
    # Two new lines of bank 2: the first request waits at the port, the second inside the block
    second = [line(0x3000100, 13, 2), line(0x3000101, 14, 2)]
    stray_round(second, [2])
    # A new line of bank 1 after the first round's fill: the freed ID goes out again and waits
    third = [line(0x3000200, 15, 1)]
    stray_round(third, [1])
    # New lines of every bank, two each, behind the closed port, and strays for every ID
    fourth = [line(0x3000300 + index, 16 + index // 4, index % 4) for index in range(8)]
    stray_round(fourth, range(4))
    # Every line now hits with its own data
    for resident in first + second + third + fourth:
        case.line_quad(resident)
    case.sync(True)

    # Each ID of every bank in turn waits at the closed port while a stray for it comes. The
    # misses of the bank before it are out and their fills held, so the new primary takes the
    # next PRQ index. In the second pass every ID has been answered once since the reset, and
    # its new miss sits in the miss arbiter, so the bank has marked it sent. The stray must
    # still be dropped, because the answer ended the ID's outstanding request.
    for tag in (0x3100000, 0x3100100):
        for bank in range(4):
            case.l2fill(8, 24, 1, 1, hold=True)
            for index in range(PRQ_DEPTH):
                case.l2req(1)
                case.line_quad(line(tag + index, 40 + index, bank))
                case.wait(24)
                case.stray((bank << 6) | index)
                case.l2req(0)
                case.wait_l2(index + 1)
            case.release_all(0, hold_off=True)
            case.sync(True)


def stray_capture_rounds(case):
    """Stray fills around the edge at which the miss arbiter takes the miss for their ID.

    Each round starts from a reset and gives bank 1 a primary miss in every PRQ entry but one,
    with the fills held by the L2. The miss port is then closed, one more miss takes the last
    entry, and a stray follows it for the one ID of the bank with no request out. Its wait grows
    by a cycle per round, so the stray's beat 0 passes the edge at which the arbiter takes the
    miss, and every stray is taken before the request is out. Each must be dropped and the last
    miss answered by its own fill (interface, L2 port)."""
    bank = 1
    for wait in range(STRAY_WAITS):
        case.reset(16)
        case.l2req(0)
        case.l2fill(10, 10, 0, 0, hold=True)
        tag = 0x8D00 + wait
        for set_index in range(PRQ_DEPTH - 1):
            case.line_quad(line(tag, set_index, bank))
        case.wait_l2(PRQ_DEPTH - 1)
        case.l2req(1)
        last = line(tag, PRQ_DEPTH - 1, bank)
        case.line_quad(last)
        case.wait(wait)
        case.stray(bank << 6, free=True)
        case.l2req(0)
        case.release_all(0, hold_off=True)
        case.sync(True)
        case.line_quad(last)
        case.sync(True)


def stray_drain_rounds(case):
    """A stray fill that waits behind a bank answering from its fill buffer, while a miss takes
    the stray's ID and its request goes out.

    A new line of bank 3 misses with a few secondaries, and the stray follows its fill at the
    port. A stream of lookups of that line then keeps the bank answering from its fill buffer, so
    the fill register waits for the bank, and another new line misses in the middle of the
    stream. The stray must be dropped and the second line answered by its own fill (interface,
    L2 port). Every round starts from a reset and the stray's ID goes over all PRQ indices, one
    per round, so that one round meets the ID that the second miss takes, whichever entry the
    bank gives it."""
    bank = 3
    for index in range(PRQ_DEPTH):
        case.reset(16)
        case.l2req(0)
        case.l2fill(10, 10, 0, 0, hold=True)
        filled = line(0x3200000 + index, 2, bank)
        missed = line(0x3200100 + index, 3, bank)
        for _ in range(DRAIN_SECONDARIES + 1):
            case.line_quad(filled)
        case.wait_l2(1)
        # The bench L2 sends a stray ahead of any fill that is due, so the stray is queued a
        # cycle after the release, once the fill has started.
        case.release(filled)
        case.wait(1)
        case.stray((bank << 6) | index)
        for _ in range(20):
            case.line_quad(filled)
        case.line_quad(missed)
        for _ in range(30):
            case.line_quad(filled)
        case.release_all(0, hold_off=True)
        case.sync(True)
        case.line_quad(missed)
        case.sync(True)


CASES = {
    "workload": case_workload,
    "misses": case_misses,
    "prq_full": case_prq_full,
    "victim": case_victim,
    "backpressure": case_backpressure,
    "miss_order": case_miss_order,
    "signature": case_signature,
    "parity": case_parity,
    "drain_parity": case_drain_parity,
    "reset": case_reset,
    "random": case_random,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names or CASES:
        case = CASES[name]()
        count = case.write(arguments.out)
        print("%-14s %5d records" % (name, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
