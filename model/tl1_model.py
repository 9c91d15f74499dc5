#!/usr/bin/env python3
"""Reference model of yambio-tl1 at its ports."""

import argparse
import sys
import zlib

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# Request opcodes and configuration commands
OP_QUAD = 0
OP_CONFIG = 1
CMD_REF_WRITE = 1
CMD_FLAG_CLEAR = 2
CMD_SCRUB_CONTROL = 3
CMD_PARITY_INJECT = 4

WAYS = 4
TILES = 256

# Reorder buffer entries, the places that configuration packets and end-of-tile quads take
# in it, reference writes in flight, and the places of the request input
ROB_ENTRIES = 128
SIDE_PLACES = 16
CONFIG_PLACES = 4
INPUT_PLACES = 2

# Stimulus record kinds
K_END = 0
K_REQ = 1
K_SYNC = 2
K_RESET = 3
K_TEX = 4
K_L2REQ = 5
K_L2FILL = 6
K_WAIT = 7
K_RELEASE = 8
K_RELEASE_ALL = 9
K_STRAY = 10
K_WINDOW = 11
K_WAIT_L2 = 12
K_STALL = 13

# An idle stretch this long lets an enabled scrubber walk all 64 sets
SCRUB_WAIT_CYCLES = 200

# A release whose fill takes its slot after the requests that follow it. The bench
# times those requests from a calibration of the fill's slot.
RELEASE_LATE = 1 << 16

# Sync record flag: the bench calibrates the fill's slot from the count
SYNC_CALIBRATE = 1 << 2

# Request record flag: the bench adds the calibrated gap
REQUEST_ALIGNED = 1 << 16

# Scrubber control record flag: the scrubber of the packet's bank has checked the set in
# bits [29:24] of the record's argument by the time the packet reaches it
SCRUB_CHECKED = 1 << 17

# Stray fill flags of stray and reset records: the bench L2 holds beat 1 until the
# request for the fill's ID is out. With STRAY_FREE it takes the lowest index of the ID's
# bank that has no request out when the stray starts.
STRAY_HOLD = 1 << 8
STRAY_FREE = 1 << 9
RESET_STRAY = 1 << 16
RESET_STRAY_HOLD = 1 << 17

# Miss port record flags: the bench L2 checks the order of new misses per bank, and with
# every miss of the phase waiting, the round-robin order over the banks
L2REQ_ORDER = 1 << 2
L2REQ_ROUND_ROBIN = 1 << 3

STIM_DIGITS = 52
EXP_DIGITS = 34


def memory_word(word_address):
    """Memory contents: a fixed hash of the 38-bit word address."""
    value = word_address & ((1 << 38) - 1)
    value = ((value ^ (value >> 17)) * 0x9E3779B97F4A7C15) & MASK64
    value ^= value >> 29
    return value & MASK32


def texel(byte_address):
    return memory_word(byte_address >> 2)


def line_of(byte_address):
    return (byte_address >> 6) & ((1 << 34) - 1)


def bank_of_line(line):
    return line & 3


def set_of_line(line):
    return (line >> 2) & 63


def fill_beat(line, beat):
    """Beat data of a fill as the L2 returns it (byte k at [8k+7:8k])."""
    data = 0
    for word in range(8):
        data |= memory_word(line * 16 + beat * 8 + word) << (32 * word)
    return data


class Request:
    """One transfer on the request port."""

    def __init__(self, op, lanes, tile=0, eot=0):
        self.op = op
        self.lanes = list(lanes)
        self.tile = tile
        self.eot = eot

    @property
    def address(self):
        value = 0
        for lane, lane_address in enumerate(self.lanes):
            value |= (lane_address & ((1 << 40) - 1)) << (40 * lane)
        return value

    @property
    def command(self):
        return self.lanes[0] & 0xF

    def lines(self):
        """Distinct lines of a quad in lane order."""
        result = []
        for lane_address in self.lanes:
            line = line_of(lane_address)
            if line not in result:
                result.append(line)
        return result

    def is_conflict(self):
        banks = {}
        for line in self.lines():
            banks.setdefault(bank_of_line(line), set()).add(line)
        return any(len(lines) > 1 for lines in banks.values())


def needs_side(request):
    return request.op == OP_CONFIG or (request.op == OP_QUAD and request.eot == 1)


def stall_accepts(requests, held=1, held_side=0):
    """Requests accepted behind `held` reorder buffer entries that cannot leave, `held_side` of
    them with a side place, until req_ready stays low.

    The first request that finds no reorder buffer entry, no side place or, as a reference
    write, no place for its value waits in the request input, and the next one fills the
    input's other place."""
    entries = held
    side = held_side
    ref_writes = 0
    for position, request in enumerate(requests, 1):
        if request.op not in (OP_QUAD, OP_CONFIG):
            continue
        ref_write = request.op == OP_CONFIG and request.command == CMD_REF_WRITE
        if (entries == ROB_ENTRIES or (needs_side(request) and side == SIDE_PLACES)
                or (ref_write and ref_writes == CONFIG_PLACES)):
            accepts = position + INPUT_PLACES - 1
            if accepts > len(requests):
                raise ValueError("too few requests to fill the request input")
            return accepts
        entries += 1
        side += int(needs_side(request))
        ref_writes += int(ref_write)
    raise ValueError("nothing stops the request port")


class L2Port:
    """Requests outstanding at the L2 port, by ID, edge by edge.

    A request is outstanding from the edge after its transfer until beat 0 of a fill for its ID
    is taken, and that fill is its answer. A fill whose ID has no outstanding request at that
    edge is dropped, both beats, whatever becomes of the ID inside the block later. The bench L2
    starts a stray fill only for an ID with no request out, so no stray changes a texel or an
    L2 count."""

    def __init__(self):
        self.outstanding = {}

    def edge(self, request=None, fill_id=None):
        """One edge with an optional transfer (ID, line) and beat 0 of a fill. Returns the line
        that the fill answers, or None if it is dropped."""
        answered = None
        if fill_id is not None:
            answered = self.outstanding.pop(fill_id, None)
        if request is not None:
            if request[0] in self.outstanding:
                raise ValueError("ID %02x sent again while its request is outstanding" % request[0])
            self.outstanding[request[0]] = request[1]
        return answered

    def reset(self):
        self.outstanding = {}


class Outcome:
    def __init__(self, texels=None, effect="", flag=0):
        self.texels = texels
        self.effect = effect
        self.flag = flag

    @property
    def data(self):
        value = 0
        for lane, word in enumerate(self.texels or []):
            value |= word << (32 * lane)
        return value


class Tl1Model:
    """Texels, signature and configuration state in request order."""

    def __init__(self):
        self.reference = [0] * TILES
        self.reset()

    def reset(self):
        self.loaded = [False] * TILES
        self.flag = 0
        self.crc = 0
        self.scrub_enable = [True] * 4

    def request(self, request):
        if request.op == OP_QUAD:
            return self._quad(request)
        if request.op == OP_CONFIG:
            return self._config(request)
        return Outcome(effect="rejected op %d" % request.op, flag=self.flag)

    def _quad(self, request):
        texels = [texel(lane_address) for lane_address in request.lanes]
        outcome = Outcome(texels=texels)
        self.crc = zlib.crc32(outcome.data.to_bytes(16, "little"), self.crc)
        if request.eot:
            if not self.loaded[request.tile]:
                self.flag = 1
                outcome.effect = "tile %d crc %08x, no reference" % (request.tile, self.crc)
            elif self.reference[request.tile] != self.crc:
                self.flag = 1
                outcome.effect = "tile %d crc %08x, reference %08x, mismatch" % (
                    request.tile, self.crc, self.reference[request.tile])
            else:
                outcome.effect = "tile %d crc %08x, match" % (request.tile, self.crc)
            self.crc = 0
        outcome.flag = self.flag
        return outcome

    def _config(self, request):
        command = request.command
        outcome = Outcome()
        if command == CMD_REF_WRITE:
            value = request.lanes[1] & MASK32
            self.reference[request.tile] = value
            self.loaded[request.tile] = True
            outcome.effect = "reference of tile %d = %08x" % (request.tile, value)
        elif command == CMD_FLAG_CLEAR:
            self.flag = 0
            outcome.effect = "flag clear"
        elif command == CMD_SCRUB_CONTROL:
            bank = (request.lanes[0] >> 6) & 3
            enable = request.lanes[1] & 1
            self.scrub_enable[bank] = bool(enable)
            outcome.effect = "scrubber of bank %d %s" % (bank, "on" if enable else "off")
        elif command == CMD_PARITY_INJECT:
            line = line_of(request.lanes[0])
            way = request.lanes[1] & 3
            outcome.effect = "parity fault in bank %d set %d way %d (tag of line %09x)" % (
                bank_of_line(line), set_of_line(line), way, line)
        else:
            outcome.effect = "no operation (command %d)" % command
        outcome.flag = self.flag
        return outcome


class Ambiguous(Exception):
    pass


class CacheSet:
    def __init__(self):
        self.lines = [None] * WAYS
        self.corrupt = [False] * WAYS
        self.scrub_pending = [False] * WAYS
        self.plru = [0, 0, 0]
        self.known = True
        self.ways_known = True
        self.plru_known = True
        self.race_line = None
        self.race_evicted = None

    def victim(self):
        for way in range(WAYS):
            if self.lines[way] is None:
                return way
        if self.plru[0] == 0:
            return self.plru[1]
        return 2 + self.plru[2]

    def touch(self, way):
        if way < 2:
            self.plru[0] = 1
            self.plru[1] = 1 if way == 0 else 0
        else:
            self.plru[0] = 0
            self.plru[2] = 1 if way == 2 else 0

    def way_of(self, line):
        for way in range(WAYS):
            if self.lines[way] == line and not self.corrupt[way]:
                return way
        return None


class CachePredictor:
    """Which lines are fetched from the L2, predicted where the order of events allows it.

    Events are taken in request order. A fill is applied when its miss is seen, or at its
    release while the bench L2 holds fills. A later event on the same set before the next
    sync races with that fill in the design, so the predictor then stops claiming what it
    can't know: the set is marked unknown and a count check over it is refused.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.sets = {}
        self.scrub_enable = [True] * 4
        self.hold = False
        self.in_order = False
        self.held = []
        self.fetches = 0
        self.ambiguous = []
        self.raced = []

    def cache_set(self, bank, index):
        key = (bank, index)
        if key not in self.sets:
            self.sets[key] = CacheSet()
        return self.sets[key]

    def _note(self, reason):
        self.ambiguous.append(reason)

    def sync(self):
        if self.held:
            raise Ambiguous("fills still held at a sync: %s" % ", ".join("%09x" % line for line in self.held))
        for cache_set in self.raced:
            cache_set.race_line = None
            cache_set.race_evicted = None
        self.raced = []
        fetches = self.fetches
        reasons = self.ambiguous
        self.fetches = 0
        self.ambiguous = []
        return fetches, reasons

    def wait(self, cycles):
        if cycles < SCRUB_WAIT_CYCLES:
            return
        for (bank, _), cache_set in self.sets.items():
            if self.scrub_enable[bank]:
                self._scrub(cache_set)

    def scrubbed(self, bank, index):
        """The scrubber of the bank has passed the set."""
        self._scrub(self.cache_set(bank, index))

    @staticmethod
    def _scrub(cache_set):
        for way in range(WAYS):
            if cache_set.corrupt[way]:
                cache_set.lines[way] = None
                cache_set.corrupt[way] = False
            cache_set.scrub_pending[way] = False

    def scrub_control(self, bank, enable):
        self.scrub_enable[bank] = enable
        if enable:
            for (set_bank, _), cache_set in self.sets.items():
                if set_bank == bank:
                    cache_set.scrub_pending = list(cache_set.corrupt)

    def inject(self, line, way):
        cache_set = self.cache_set(bank_of_line(line), set_of_line(line))
        if cache_set.race_line is not None:
            cache_set.known = False
        if cache_set.lines[way] is not None:
            cache_set.corrupt[way] = True
            cache_set.scrub_pending[way] = self.scrub_enable[bank_of_line(line)]

    def is_hit(self, line):
        cache_set = self.cache_set(bank_of_line(line), set_of_line(line))
        return cache_set.known and cache_set.way_of(line) is not None and line not in self.held

    def way_of(self, line):
        cache_set = self.cache_set(bank_of_line(line), set_of_line(line))
        if not (cache_set.known and cache_set.ways_known):
            raise Ambiguous("the way of line %09x is not known" % line)
        return cache_set.way_of(line)

    def quad(self, request):
        seen_sets = {}
        for line in request.lines():
            key = (bank_of_line(line), set_of_line(line))
            seen_sets[key] = seen_sets.get(key, 0) + 1
            if seen_sets[key] > 1:
                self.cache_set(*key).plru_known = False
            self._lookup(line)

    def _lookup(self, line):
        bank = bank_of_line(line)
        cache_set = self.cache_set(bank, set_of_line(line))
        if not cache_set.known:
            self._note("lookup of %09x in a set of unknown contents" % line)
        raced = cache_set.race_line is not None and cache_set.race_line != line
        for way in range(WAYS):
            if cache_set.lines[way] is not None and cache_set.corrupt[way]:
                cache_set.lines[way] = None
                cache_set.corrupt[way] = False
                cache_set.scrub_pending[way] = False
                if raced:
                    cache_set.known = False
                if not cache_set.ways_known:
                    cache_set.plru_known = False
        if line in self.held:
            return
        if raced and cache_set.race_evicted is not None:
            cache_set.known = False
            if line == cache_set.race_evicted:
                self._note("lookup of %09x races with the fill that evicts it" % line)
        way = cache_set.way_of(line)
        if way is not None:
            if raced:
                cache_set.plru_known = False
            cache_set.touch(way)
            return
        self.fetches += 1
        if self.hold:
            self.held.append(line)
        else:
            self._fill(line)

    def release(self, line):
        if line in self.held:
            self.held.remove(line)
            self._fill(line)

    def release_all(self, hold_off):
        held = self.held
        self.held = []
        counts = {}
        for line in held:
            key = (bank_of_line(line), set_of_line(line))
            counts[key] = counts.get(key, 0) + 1
        for line in held:
            self._fill(line)
            key = (bank_of_line(line), set_of_line(line))
            if counts[key] > 1:
                cache_set = self.cache_set(*key)
                cache_set.ways_known = False
                cache_set.plru_known = False
                if cache_set.race_evicted is not None:
                    cache_set.known = False
        if hold_off:
            self.hold = False

    def _fill(self, line):
        cache_set = self.cache_set(bank_of_line(line), set_of_line(line))
        if cache_set.way_of(line) is not None:
            raise Ambiguous("line %09x filled twice" % line)
        if any(cache_set.scrub_pending):
            cache_set.known = False
        way = cache_set.victim()
        evicted = cache_set.lines[way]
        if evicted is not None and not cache_set.plru_known:
            cache_set.known = False
        if cache_set.race_line is not None and not self.in_order:
            cache_set.ways_known = False
            cache_set.plru_known = False
            if evicted is not None or cache_set.race_evicted is not None:
                cache_set.known = False
        cache_set.lines[way] = line
        cache_set.corrupt[way] = False
        cache_set.scrub_pending[way] = False
        cache_set.touch(way)
        cache_set.race_line = line
        cache_set.race_evicted = evicted
        self.raced.append(cache_set)


def pack_stim(kind, arg=0, op=0, tile=0, eot=0, mark=0, address=0):
    value = (kind & 0xF) << 204
    value |= (arg & MASK32) << 172
    value |= (op & 3) << 170
    value |= (tile & 0xFF) << 162
    value |= (eot & 1) << 161
    value |= (mark & 1) << 160
    value |= address & ((1 << 160) - 1)
    return value


class StimRecord:
    def __init__(self, value):
        self.kind = (value >> 204) & 0xF
        self.arg = (value >> 172) & MASK32
        self.op = (value >> 170) & 3
        self.tile = (value >> 162) & 0xFF
        self.eot = (value >> 161) & 1
        self.mark = (value >> 160) & 1
        self.address = value & ((1 << 160) - 1)

    def request(self):
        lanes = [(self.address >> (40 * lane)) & ((1 << 40) - 1) for lane in range(4)]
        return Request(self.op, lanes, self.tile, self.eot)


def pack_exp(payload=0, flag=0, quad=0, check=0, mark=0):
    value = payload & ((1 << 128) - 1)
    value |= (flag & 1) << 128
    value |= (quad & 1) << 129
    value |= (check & 1) << 130
    value |= (mark & 1) << 131
    return value


def read_hex(path):
    values = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def write_hex(path, values, digits, header):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def expect(stim_values, trace=None):
    """Expected results for each stimulus record, in the layout that the testbench reads."""
    model = Tl1Model()
    predictor = CachePredictor()
    results = []
    late_releases = []
    for index, value in enumerate(stim_values):
        record = StimRecord(value)
        kind = record.kind
        if late_releases and kind != K_REQ and not (kind == K_RELEASE and record.arg & RELEASE_LATE):
            for late_line in late_releases:
                predictor.release(late_line)
            late_releases = []
        if kind == K_REQ:
            request = record.request()
            mark = 0
            if request.op == OP_QUAD:
                if record.mark:
                    misses = [line for line in request.lines() if not predictor.is_hit(line)]
                    if misses or request.is_conflict():
                        raise Ambiguous("record %d is marked as a conflict-free hit but is not" % index)
                    mark = 1
                predictor.quad(request)
            elif request.op == OP_CONFIG:
                if request.command == CMD_SCRUB_CONTROL:
                    bank = (request.lanes[0] >> 6) & 3
                    if record.arg & SCRUB_CHECKED:
                        predictor.scrubbed(bank, (record.arg >> 24) & 63)
                    predictor.scrub_control(bank, bool(request.lanes[1] & 1))
                elif request.command == CMD_PARITY_INJECT:
                    predictor.inject(line_of(request.lanes[0]), request.lanes[1] & 3)
            outcome = model.request(request)
            quad = int(request.op == OP_QUAD)
            payload = outcome.data if quad else 0
            results.append(pack_exp(payload, outcome.flag, quad, 0, mark))
            if trace:
                trace.write("%5d req  op %d %s flag %d %s\n" % (
                    index, request.op, " ".join("%010x" % lane for lane in request.lanes),
                    outcome.flag, outcome.effect))
        elif kind == K_SYNC:
            fetches, reasons = predictor.sync()
            check = record.arg & 1
            if check and reasons:
                raise Ambiguous("sync record %d checks an L2 count that depends on timing: %s" % (
                    index, reasons[0]))
            results.append(pack_exp(fetches if check else 0, model.flag, 0, check, 0))
            if trace:
                trace.write("%5d sync flag %d l2 requests %s\n" % (
                    index, model.flag, fetches if check else "unchecked"))
        elif kind == K_RESET:
            model.reset()
            hold = predictor.hold
            in_order = predictor.in_order
            predictor.reset()
            predictor.hold = hold
            predictor.in_order = in_order
            results.append(pack_exp(0, 0, 0, 0, 0))
            if trace:
                trace.write("%5d reset\n" % index)
        else:
            if kind == K_L2FILL:
                predictor.hold = bool((record.arg >> 24) & 1)
                predictor.in_order = bool((record.arg >> 25) & 1)
            elif kind == K_WAIT:
                predictor.wait(record.arg)
            elif kind == K_RELEASE and record.arg & RELEASE_LATE:
                late_releases.append(line_of(record.address))
            elif kind == K_RELEASE:
                predictor.release(line_of(record.address))
            elif kind == K_RELEASE_ALL:
                predictor.release_all(bool((record.arg >> 16) & 1))
            results.append(pack_exp(0, model.flag, 0, 0, 0))
    return results


def self_test():
    failures = []

    def check(condition, text):
        if not condition:
            failures.append(text)

    # CRC of known byte strings
    check(zlib.crc32(b"123456789") == 0xCBF43926, "CRC-32 check value")
    data = bytes(range(16))
    running = 0
    for byte in data:
        running = zlib.crc32(bytes([byte]), running)
    check(running == zlib.crc32(data), "running CRC over bytes equals one pass")

    # Memory and fill layout
    line = 0x123456789 & ((1 << 34) - 1)
    beat = fill_beat(line, 1)
    address = (line << 6) | (11 << 2) | 3
    check((beat >> (32 * 3)) & MASK32 == texel(address), "word 11 is beat 1 lane 3")
    check(texel(address) == texel(address & ~3), "address bits [1:0] are ignored")
    check(memory_word(1) != memory_word(2), "hash separates neighbours")

    # Signature match, mismatch, no reference, clear, restart after end of tile
    model = Tl1Model()
    quad_a = Request(OP_QUAD, [0x40, 0x44, 0x1000, 0x2000])
    quad_b = Request(OP_QUAD, [0x80, 0x80, 0x80, 0x80], tile=7, eot=1)
    expected = zlib.crc32(Outcome([texel(a) for a in quad_a.lanes]).data.to_bytes(16, "little"))
    expected = zlib.crc32(Outcome([texel(a) for a in quad_b.lanes]).data.to_bytes(16, "little"), expected)
    reference = Request(OP_CONFIG, [CMD_REF_WRITE, expected, 0, 0], tile=7)
    check(model.request(reference).flag == 0, "reference write leaves the flag")
    check(model.request(quad_a).flag == 0, "quad without end of tile leaves the flag")
    check(model.request(quad_b).flag == 0, "matching tile keeps the flag low")
    check(model.request(quad_b).flag == 1, "CRC restarts after the end of tile, so a lone quad mismatches")
    check(model.request(Request(OP_CONFIG, [CMD_FLAG_CLEAR, 0, 0, 0])).flag == 0, "flag clear")
    check(model.request(Request(OP_QUAD, [0, 0, 0, 0], tile=9, eot=1)).flag == 1, "tile without a reference")
    check(model.request(Request(2, [CMD_FLAG_CLEAR, 0, 0, 0], eot=1)).flag == 1, "opcode 2 has no effect")
    check(model.request(Request(OP_CONFIG, [0x5 | 0xFF0, 0, 0, 0])).flag == 1, "reserved command")
    check(model.request(Request(OP_CONFIG, [CMD_FLAG_CLEAR | 0xABC0, 0, 0, 0])).flag == 0, "unused bits ignored")
    model.reset()
    check(model.request(quad_b).flag == 1, "reset forgets the loaded references")

    # Victim order: invalid ways first, then the tree
    cache_set = CacheSet()
    for way in range(WAYS):
        check(cache_set.victim() == way, "invalid way %d chosen first" % way)
        cache_set.lines[way] = way
        cache_set.touch(way)
    check(cache_set.victim() == 0, "after fills into ways 0 to 3 the tree names way 0")
    cache_set.touch(0)
    check(cache_set.victim() == 2, "a hit on way 0 points the tree at way 2")

    # Predictor: parity refetch, scrubber on and off
    predictor = CachePredictor()
    predictor.in_order = True
    lines = [(tag << 8) | (5 << 2) | 1 for tag in range(1, 6)]
    for line in lines[:4]:
        predictor.quad(Request(OP_QUAD, [line << 6] * 4))
    check(predictor.sync() == (4, []), "four fills into one set")
    predictor.inject(lines[2], predictor.way_of(lines[2]))
    predictor.quad(Request(OP_QUAD, [lines[2] << 6] * 4))
    check(predictor.sync() == (1, []), "a parity fault refetches its line")
    for enable, expected_fetches in ((False, 1), (True, 0)):
        predictor = CachePredictor()
        predictor.in_order = True
        for line in lines[:4]:
            predictor.quad(Request(OP_QUAD, [line << 6] * 4))
        predictor.sync()
        predictor.scrub_control(1, enable)
        predictor.hold = True
        predictor.quad(Request(OP_QUAD, [lines[4] << 6] * 4))
        predictor.inject(lines[2], 2)
        predictor.wait(SCRUB_WAIT_CYCLES)
        predictor.release(lines[4])
        predictor.hold = False
        predictor.sync()
        predictor.quad(Request(OP_QUAD, [lines[0] << 6] * 4))
        check(predictor.sync() == (expected_fetches, []),
              "scrubber %s decides whether line 0 survives" % ("on" if enable else "off"))

    # Fills at the L2 port. A stray taken while the miss for its ID is still in the block is
    # dropped, and the request's own fill answers it once the request is out.
    port = L2Port()
    port.edge(request=(0x40, 0x300000F51))
    check(port.edge(fill_id=0x43) is None, "stray taken while the miss for its ID is in the arbiter")
    port.edge(request=(0x43, 0x300001245))
    check(port.edge(fill_id=0x43) == 0x300001245, "the request's own fill after the stray")
    check(port.edge(fill_id=0x43) is None, "a second fill for an answered ID")
    check(port.edge(fill_id=0x40) == 0x300000F51, "fills answer in any order")
    check(port.edge(request=(0xC4, 0x3000003A7), fill_id=0xC4) is None,
          "a fill taken at the edge of its request's transfer")
    check(port.edge(fill_id=0xC4) == 0x3000003A7, "the request counts from the next edge")
    port.edge(request=(0xC4, 0x3000003A7))
    port.reset()
    check(port.edge(fill_id=0xC4) is None, "reset forgets the outstanding requests")

    # Request port stall behind a head entry that cannot leave
    plain = Request(OP_QUAD, [0, 0, 0, 0])
    tile_end = Request(OP_QUAD, [0, 0, 0, 0], tile=3, eot=1)
    rejected = Request(3, [0, 0, 0, 0], eot=1)
    reference_write = Request(OP_CONFIG, [CMD_REF_WRITE, 0, 0, 0], tile=3)
    check(stall_accepts([tile_end] * 20) == 18, "the 17th end-of-tile quad stops, one more is taken")
    check(stall_accepts([plain, tile_end] * 20) == 35, "plain quads take no side place")
    check(stall_accepts([rejected, tile_end] * 20) == 35, "rejected requests take no side place")
    check(stall_accepts([plain] * 140) == 129, "127 entries behind the held one fill the reorder buffer")
    check(stall_accepts([reference_write] * 6) == 6, "the fifth reference write stops")

    # Short scrub window that passes the faulty set, then one that does not
    for checked in (True, False):
        predictor = CachePredictor()
        predictor.in_order = True
        predictor.scrub_control(1, False)
        for line in lines[:4]:
            predictor.quad(Request(OP_QUAD, [line << 6] * 4))
        predictor.sync()
        predictor.hold = True
        predictor.quad(Request(OP_QUAD, [lines[4] << 6] * 4))
        predictor.inject(lines[2], 2)
        predictor.scrub_control(1, True)
        if checked:
            predictor.scrubbed(1, 5)
        predictor.scrub_control(1, False)
        predictor.release(lines[4])
        predictor.hold = False
        predictor.sync()
        predictor.quad(Request(OP_QUAD, [lines[0] << 6] * 4))
        fetches, reasons = predictor.sync()
        if checked:
            check((fetches, reasons) == (0, []), "a window that passes the set clears the fault")
        else:
            check(reasons != [], "a window that may miss the set leaves the outcome open")

    for text in failures:
        print("FAIL %s" % text)
    print("self-test %s (%d failures)" % ("passed" if not failures else "FAILED", len(failures)))
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="check the model on hand cases")
    parser.add_argument("stim", nargs="?", help="stimulus file (.stim.hex)")
    parser.add_argument("-o", "--output", help="expected-results file to write")
    parser.add_argument("--trace", action="store_true", help="print each request's outcome")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.stim:
        parser.error("give a stimulus file or --self-test")
    results = expect(read_hex(arguments.stim), sys.stdout if arguments.trace else None)
    if arguments.output:
        write_hex(arguments.output, results, EXP_DIGITS,
                  "generated by python3 model/tl1_model.py %s -o %s" % (arguments.stim, arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
