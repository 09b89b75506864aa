#!/usr/bin/env python3
"""Write the partition testbench's cases into tests/cases/ from the reference model.

Each case is laid out at 8.5 ns and holds for sys_clk from 117.6 to 133.3 MHz: it is worked out at
every 0.1 MHz step as the bench does, and refused where its windows or counts differ from one step
to another.
"""

import math
import multiprocessing
import os
import random
import sys

# the cases place hits by age around this close age; the rules do not depend on its value
CASE_CLOSE_AGE = 61

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import ewa_ref as ref  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")

# record opcodes, one 192-bit record a line: [191:184] opcode, [176] cycle rounded up to a strobe,
# [178:177] chain on the link, [175:136] distance, [135:112] cycle, [111:0] payload
OP_RX = 0x01
OP_MAP = 0x02
OP_CFG = 0x03
OP_RESET = 0x04
OP_HOLD = 0x05
OP_CHECK = 0x06
OP_END = 0x07
OP_IDLE = 0x08
OP_NCO = 0x09
OP_NCO_END = 0x0A
OP_MAPDEF = 0x0C
OP_ANN = 0x10
OP_HIT = 0x11

# the sorter decides a hit between these many cycles after it is at the rx port
LATENCY_MIN = 2
LATENCY_MAX = 48
# mapping words are in use from this many cycles after their strobe
MAP_CAPTURE = 3
# the phase register loads them 2 cycles after their strobe, and a header is written into its link buffer
# with the phase of the cycle after it is at the rx port
MAP_LOAD = 2
HEADER_WRITE = 1
# judging time of a frame's words in 1/16 bucket: the header's mapping 2 buckets on, then 51 a word
STAMP_LEAD = 32
WORD_TIME = 51
RESET_CYCLES = 6

# sys_clk in the 0.1 MHz steps in which it is specified, rf_ref at its nominal 40 MHz
SYS_STEPS = range(1176, 1334)
RF_MHZ = 40.0
REFERENCE_PERIOD_NS = 8.5
WORKERS = 4
CASE_AT_WORK = None


class CaseError(Exception):
    pass


def sys_mhz(period_ns):
    """sys_clk frequency of a period, at its 0.1 MHz step (a period is given rounded, 117.6 MHz as 8.5 ns)."""
    return math.floor(10000.0 / period_ns + 0.5) / 10.0


def rate_nominal(period_ns):
    """Loop rate that tracks rf_ref at 40 MHz, in 2^-24 bucket a cycle."""
    return int(math.floor(16777216.0 * RF_MHZ / sys_mhz(period_ns) + 0.5))


RATE_REFERENCE = rate_nominal(REFERENCE_PERIOD_NS)


# quantities that the bench works out from its period

class Cycle:
    """Cycle of a record: an offset, plus the cycles in which the nominal rate covers a distance in
    2^-24 buckets, rounded up to a strobe cycle where align is set."""

    def __init__(self, offset, distance=0, align=False):
        self.offset = offset
        self.distance = distance
        self.align = align

    def at(self, rate):
        cycles = -(-self.distance // rate)
        if self.align:
            cycles += -cycles % ref.MAP_STROBE_PERIOD
        return self.offset + cycles

    @property
    def value(self):
        return self.at(RATE_REFERENCE)

    @property
    def anchor(self):
        return self.distance, self.align

    def strobe_offset(self):
        """Cycles to the next strobe, the same at every rate."""
        if self.distance and not self.align:
            raise CaseError("a cycle that follows the rate has no fixed strobe")
        return -self.offset % ref.MAP_STROBE_PERIOD

    def __add__(self, cycles):
        return Cycle(self.offset + cycles, self.distance, self.align)

    __radd__ = __add__

    def __sub__(self, other):
        if isinstance(other, Cycle):
            if other.anchor != self.anchor:
                raise CaseError("difference of cycles that follow the rate apart")
            return self.offset - other.offset
        return Cycle(self.offset - other, self.distance, self.align)

    def __lt__(self, other):
        return self.value < as_value(other)

    def __le__(self, other):
        return self.value <= as_value(other)

    def __gt__(self, other):
        return self.value > as_value(other)

    def __ge__(self, other):
        return self.value >= as_value(other)


def as_value(cycle):
    return cycle.value if isinstance(cycle, Cycle) else cycle


def as_cycle(cycle):
    return cycle if isinstance(cycle, Cycle) else Cycle(cycle)


class Map:
    """Mapping words: the rate fixed, or the nominal rate plus an offset; phase and time carried on
    from where an NCO run stopped when run is set."""

    def __init__(self, phase, time, rate=None, offset=0, run=None):
        self.phase = phase & ((1 << ref.PHASE_BITS) - 1)
        self.time = time & ((1 << ref.TIME_BITS) - 1)
        self.rate = rate
        self.offset = offset
        self.run = run
        self.index = None

    def rate_at(self, rate_nominal_value):
        if self.rate is not None:
            return self.rate
        return (rate_nominal_value + self.offset) & 0xFFFFFF

    def at(self, rate_nominal_value):
        rate = self.rate_at(rate_nominal_value)
        cycles = 0 if self.run is None else self.run.length(rate_nominal_value)
        return ref.Mapping((self.phase + cycles * rate) & ((1 << ref.PHASE_BITS) - 1),
                           (self.time + cycles) & ((1 << ref.TIME_BITS) - 1), rate)

    @property
    def reference(self):
        return self.at(RATE_REFERENCE)

    @property
    def bucket(self):
        if self.run is not None:
            raise CaseError("the bucket after an NCO run follows the rate")
        return (self.phase >> 24) & 0xFFFF

    def jumped(self, buckets):
        return Map(self.phase + (buckets << 24), self.time, self.rate, self.offset, self.run)

    def same_rate(self, other):
        return self.rate == other.rate and (self.rate is not None or self.offset == other.offset)

    def payload(self):
        rate = self.rate if self.rate is not None else self.offset & 0xFFFFFF
        return (self.phase | self.time << 40 | rate << 54 | int(self.rate is None) << 78
                | int(self.run is not None) << 79)


class Run:
    """NCO run: the base mapping strobed every 4 cycles from start, advanced at its rate, until end."""

    def __init__(self, mapping, start, end):
        self.mapping = mapping
        self.start = start
        self.end = end

    def length(self, rate_nominal_value):
        return self.end.at(rate_nominal_value) - self.start.at(rate_nominal_value)


def search(mapping, phase):
    """First timestamp that the mapping puts at or after a phase, or the last of the phase's bucket where
    that one falls in the next bucket."""
    target = phase >> 24
    goal = phase & 0xFFFFFF
    low, high = -(1 << 17), (1 << 17) - 1

    def offset(difference):
        bucket, fraction = ref.remap((mapping.time << 4) + difference, mapping)
        return (ref.bucket_age(bucket, target) << 24) + fraction

    while low < high:
        middle = (low + high) // 2
        if offset(middle) < goal:
            low = middle + 1
        else:
            high = middle
    timestamp = ((mapping.time << 4) + low) & 0x3FFFF
    if ref.remap(timestamp, mapping)[0] == (target + 1) & 0xFFFF:
        timestamp = (timestamp - 1) & 0x3FFFF
    if ref.remap(timestamp, mapping)[0] != target:
        raise CaseError("no timestamp for bucket %04x at rate %06x" % (target, mapping.rate))
    return timestamp


class Stamp(int):
    """Timestamp at 8.5 ns; derived from a phase (bucket and fraction) and a fine offset, or fixed."""

    def __new__(cls, value, mapping, phase=None, fine=0):
        stamp = super().__new__(cls, value)
        stamp.mapping = mapping
        stamp.phase = phase
        stamp.fine = fine
        return stamp

    def shifted(self, fine):
        return Stamp((int(self) + fine) & 0x3FFFF, self.mapping, self.phase, self.fine + fine)

    def at(self, rate_nominal_value):
        if self.phase is None:
            return int(self)
        return (search(self.mapping.at(rate_nominal_value), self.phase) + self.fine) & 0x3FFFF


class Word(int):
    """Hit word at 8.5 ns, with the stamp from which the bench derives its timestamp and phase."""

    def __new__(cls, value, stamp=None):
        word = super().__new__(cls, value)
        word.stamp = stamp
        word.record = None
        word.intended = None
        return word

    def at(self, rate_nominal_value):
        if self.stamp is None:
            return int(self)
        return (int(self) & 0x3FFF) | self.stamp.at(rate_nominal_value) << 14


# a word sent at its own cycle, no earlier than the cycle after its link's last word, or a number of
# cycles after its link's last word
CHAIN_NONE = 0
CHAIN_LATEST = 1
CHAIN_FOLLOW = 2


class Record:
    def __init__(self, order, cycle, opcode, chain=CHAIN_NONE, **fields):
        self.order = order
        self.cycle = cycle
        self.opcode = opcode
        self.chain = chain
        self.fields = fields


class Case:
    def __init__(self, name, seed, mapping, close_age=CASE_CLOSE_AGE):
        self.name = name
        self.random = random.Random(seed)
        self.records = []
        self.events = []
        self.constraints = []
        self.link_free = [Cycle(0), Cycle(0)]
        self.mapping = None
        self.drop_buckets = set()
        self.flex_buckets = {}
        self.waiting = {}
        self.cycle = Cycle(0)
        self.reset(close_age, mapping)

    # stimulus

    def record(self, cycle, opcode, chain=CHAIN_NONE, **fields):
        record = Record(len(self.records), as_cycle(cycle), opcode, chain, **fields)
        self.records.append(record)
        return record

    def latest(self, *cycles):
        """Latest of some cycles at 8.5 ns; every other rate is held to the same choice."""
        if any(cycle is None for cycle in cycles):
            raise CaseError("a link whose words follow one another at the bench's own cycles")
        cycles = [as_cycle(cycle) for cycle in cycles]
        chosen = max(cycles, key=lambda cycle: cycle.value)
        for other in cycles:
            if other is not chosen and other.anchor != chosen.anchor:
                self.constraints.append((chosen, other))
        return chosen

    def align(self):
        self.cycle += self.cycle.strobe_offset()

    def wait(self, cycles):
        self.cycle += cycles

    def reset(self, close_age, mapping, gate_enable=1, idle_hold=64):
        """Reset the partition; the mapping is strobed from the reset on, so it is the first one after it."""
        self.cycle = self.latest(self.cycle, self.link_free[0], self.link_free[1])
        self.align()
        start = self.cycle
        self.record(start, OP_CFG, payload=close_age | gate_enable << 7 | idle_hold << 8)
        self.record(start, OP_RESET, payload=RESET_CYCLES)
        self.record(start, OP_MAP, mapping=mapping)
        self.events.append((start, "reset", close_age))
        self.events.append((start + RESET_CYCLES + 1, "map", mapping))
        self.mapping = mapping
        self.cycle = start + RESET_CYCLES + 2
        self.link_free = [self.cycle, self.cycle]

    def set_map(self, mapping, held=False):
        """New mapping words; held keeps the walker where it is while words wait in the partition."""
        self.align()
        self.record(self.cycle, OP_MAP, mapping=mapping)
        self.events.append((self.cycle + MAP_CAPTURE, "map_held" if held else "map", mapping))
        self.mapping = mapping
        self.cycle += ref.MAP_STROBE_PERIOD

    def run_nco(self, mapping, until):
        """Strobe an advancing NCO from the current cycle until a cycle; returns the mapping where it stops."""
        if mapping.run is not None:
            raise CaseError("an NCO run starts from fixed mapping words")
        self.align()
        start = self.cycle
        end = until + until.strobe_offset()
        run = Run(mapping, start, end)
        self.record(start, OP_NCO, mapping=mapping)
        self.record(end, OP_NCO_END)
        self.events.append((start, "run", run))
        self.cycle = end
        self.mapping = Map(mapping.phase, mapping.time, mapping.rate, mapping.offset, run)
        return self.mapping

    def hold(self, on):
        self.record(self.cycle, OP_HOLD, payload=int(on))
        self.events.append((self.cycle, "hold", on))

    def rx(self, link, cycle, data=0, eof=False, crc_ok=True, flex=False, dropped=False, chain=CHAIN_NONE):
        cycle = as_cycle(cycle)
        if chain == CHAIN_NONE:
            if cycle < self.link_free[link]:
                raise CaseError("link %d word at cycle %d overlaps" % (link, cycle.value))
            self.link_free[link] = cycle + 1
        else:
            self.link_free[link] = None
        record = self.record(cycle, OP_RX, chain, link=link, data=data, eof=eof, crc_ok=crc_ok, flex=flex,
                             dropped=dropped)
        if isinstance(data, Word):
            if data.record is not None:
                raise CaseError("hit word sent twice")
            data.record = record
        return record

    def frame(self, link, hits, start=None, gap=2, crc_ok=True, flex=False, status_delay=None, dropped=False,
              waiting=False):
        """Send a frame; returns the cycle after its status word. The words of a waiting frame wait in the
        partition and are judged against their judging times."""
        requested = as_cycle(self.cycle if start is None else start)
        free = self.link_free[link]
        if free is None or free.anchor != requested.anchor:
            if waiting:
                raise CaseError("a waiting frame at the bench's own cycles")
            return self.chained_frame(link, hits, requested, gap, crc_ok, flex, status_delay, dropped)
        cycle = self.latest(requested, free)
        if dropped:
            self.events.append((cycle + LATENCY_MIN, "frame_drop", link))
        header = self.rx(link, cycle, ref.header_word(len(hits)), flex=flex, dropped=dropped)
        words = []
        for hit in hits:
            cycle += gap
            words.append(self.rx(link, cycle, hit, flex=flex, dropped=dropped))
        cycle += gap if status_delay is None else status_delay
        words.append(self.rx(link, cycle, eof=True, crc_ok=crc_ok, flex=flex, dropped=dropped))
        if waiting:
            for index, record in enumerate(words, 1):
                self.waiting[record.order] = (header.order, index)
        return cycle + 1

    def chained_frame(self, link, hits, requested, gap, crc_ok, flex, status_delay, dropped):
        """Frame whose start follows the rate while its link may still be busy: the bench sends it once
        its link is free, and the words after the header a fixed number of cycles apart."""
        if dropped:
            raise CaseError("a dropped frame at the bench's own cycles")
        self.rx(link, requested, ref.header_word(len(hits)), flex=flex, chain=CHAIN_LATEST)
        for hit in hits:
            self.rx(link, Cycle(gap), hit, flex=flex, chain=CHAIN_FOLLOW)
        self.rx(link, Cycle(gap if status_delay is None else status_delay), eof=True, crc_ok=crc_ok, flex=flex,
                chain=CHAIN_FOLLOW)
        return None

    def frames(self, link, hits, **options):
        end = self.cycle
        for first in range(0, len(hits), ref.MAX_FRAME_HITS):
            end = self.frame(link, hits[first:first + ref.MAX_FRAME_HITS], **options)
            options.pop("start", None)
        return end

    def idle(self, cycles):
        """Mark cycles in which nothing arrives or waits, so every gate but the mapping's stays shut."""
        self.record(self.cycle, OP_IDLE, payload=1)
        self.cycle += cycles
        self.record(self.cycle, OP_IDLE, payload=0)

    def check(self):
        record = self.record(self.cycle, OP_CHECK)
        self.events.append((self.cycle, "check", record))

    # hits

    def stamp(self, mapping, age, position=0.5):
        """Timestamp whose bucket has the given age under a mapping, at a position inside the bucket."""
        target = (mapping.bucket - age) & 0xFFFF
        phase = target << 24 | int(position * (1 << 24))
        try:
            value = search(mapping.reference, phase)
        except CaseError:
            raise CaseError("no timestamp for age %d" % age)
        return Stamp(value, mapping, phase)

    def stamp_of(self, timestamp, mapping):
        """A timestamp at 8.5 ns kept at its phase under a mapping: its bucket and fraction."""
        return Stamp(timestamp, mapping, ref.remap_phase(timestamp, mapping.reference))

    def fixed_stamp(self, timestamp, mapping):
        """A timestamp that stays at every rate; the mapping gives its expected bucket and phase."""
        return Stamp(timestamp, mapping)

    def hit(self, timestamp, channel=None, charge=None):
        channel = self.random.randrange(256) if channel is None else channel
        charge = self.random.randrange(1, 64) if charge is None else charge
        return Word(ref.hit_word(timestamp, channel, charge), timestamp if isinstance(timestamp, Stamp) else None)

    # output

    def write(self):
        end = self.latest(self.cycle, *(record.cycle for record in self.records)) + 200
        self.record(end, OP_END)
        reference = Trial(self, RATE_REFERENCE)
        global CASE_AT_WORK
        CASE_AT_WORK = self
        with multiprocessing.get_context("fork").Pool(WORKERS) as pool:
            for step, signature in zip(SYS_STEPS, pool.map(work_out, SYS_STEPS)):
                if signature != reference.signature:
                    raise CaseError("case %s differs at %0.1f MHz: %s" % (self.name, step / 10.0,
                                                                         first_difference(reference, signature)))
        self.expected = reference.expected
        self.counts = reference.counts
        self.lines = self.encode(reference)
        with open(os.path.join(CASES, "part_%s.hex" % self.name), "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        return len(reference.expected), end.value

    def encode(self, reference):
        mappings = []
        for record in self.records:
            data = record.fields.get("data")
            if isinstance(data, Word) and data.stamp is not None and data.stamp.mapping.index is None:
                if data.stamp.mapping.run is not None:
                    raise CaseError("a timestamp is derived under fixed mapping words")
                data.stamp.mapping.index = len(mappings)
                mappings.append(data.stamp.mapping)
        timeline = sorted(self.records, key=lambda record: (reference.cycles[record.order], record.order))
        for link in (0, 1):
            sent = [record.order for record in self.records if record.opcode == OP_RX and record.fields["link"] == link]
            if sent != [record.order for record in timeline if record.opcode == OP_RX and record.fields["link"] == link]:
                raise CaseError("case %s: link %d words out of order in the file" % (self.name, link))
        index = {}
        body = []
        for number, mapping in enumerate(mappings):
            body.append(line(OP_MAPDEF, Cycle(0), mapping.payload() & ((1 << 79) - 1) | number << 80))
        for record in timeline:
            index[record.order] = len(body)
            body.append(line(record.opcode, record.cycle, self.payload(record, reference), record.chain))
        for item in reference.expected:
            first = item["ids"][0]
            payload = (item["delta"] | item["count"] << 16 | item["flags"] << 20 | int(item["drop"]) << 23
                       | int(item["flex"]) << 24 | len(item["listed"]) << 28 | index[first] << 32)
            body.append(line(OP_ANN, Cycle(0), payload))
            for order in item["listed"]:
                body.append(line(OP_HIT, Cycle(0), index[order]))
        return ["// generated by tests/gen_cases.py, do not edit",
                "// case %s: %d announcements, %d rx words, %d cycles at %s ns" % (
                    self.name, len(reference.expected), len(reference.words), reference.end,
                    REFERENCE_PERIOD_NS)] + body

    def payload(self, record, reference):
        fields = record.fields
        if record.opcode == OP_RX:
            data = fields["data"]
            payload = int(data) | fields["link"] << 32 | int(fields["eof"]) << 33 | int(fields["crc_ok"]) << 34
            stamp = data.stamp if isinstance(data, Word) else None
            if stamp is not None:
                payload |= 1 << 36 | stamp.mapping.index << 48
                if stamp.phase is not None:
                    payload &= ~(0x3FFFF << 14)
                    payload |= 1 << 35 | (stamp.fine & 0xFF) << 40 | stamp.phase << 60
            return payload
        if record.opcode in (OP_MAP, OP_NCO):
            mapping = fields["mapping"]
            if mapping.run is not None and not mapping.same_rate(mapping.run.mapping):
                raise CaseError("mapping words after an NCO run change its rate")
            return mapping.payload()
        if record.opcode == OP_NCO_END:
            return 0
        if record.opcode == OP_CHECK:
            return reference.checks[record.order]
        if record.opcode == OP_END:
            return counts_payload(reference.counts, len(reference.expected))
        return fields["payload"]


def work_out(step):
    period = 1000.0 / (step / 10.0)
    if round(sys_mhz(period) * 10) != step:
        raise CaseError("period %f ns is not at %0.1f MHz" % (period, step / 10.0))
    return Trial(CASE_AT_WORK, rate_nominal(period)).signature


def first_difference(reference, signature):
    for name, (one, other) in zip(("windows", "counts"), zip(reference.signature, signature)):
        for number, (a, b) in enumerate(zip(one, other)):
            if a != b:
                return "%s %d: %s against %s" % (name, number, a, b)
        if len(one) != len(other):
            return "%s: %d against %d" % (name, len(one), len(other))
    return "none found"


def counts_payload(counts, announcements):
    return (counts["late"] | counts["early"] << 16 | counts["overflow"] << 32
            | counts["frame_drop"] << 48 | announcements << 64)


def line(opcode, cycle, payload, chain=CHAIN_NONE):
    if not 0 <= cycle.offset < 1 << 24 or not 0 <= cycle.distance < 1 << 40 or not 0 <= payload < 1 << 112:
        raise CaseError("record field out of range")
    return "%02x%02x%010x%06x%028x" % (opcode, int(cycle.align) | chain << 1, cycle.distance, cycle.offset, payload)


class Trial:
    """A case as the bench works it out at one nominal rate, and what the reference model expects of it."""

    def __init__(self, case, rate):
        self.case = case
        self.rate = rate
        self.words = []
        self.events = []
        self.maps = []
        self.checks = {}
        self.cycles = {}
        last = [-1, -1]
        for record in case.records:
            cycle = record.cycle.at(rate)
            if record.opcode == OP_RX:
                link = record.fields["link"]
                if record.chain == CHAIN_LATEST:
                    cycle = max(cycle, last[link] + 1)
                elif record.chain == CHAIN_FOLLOW:
                    cycle = last[link] + record.cycle.offset
                last[link] = cycle
            self.cycles[record.order] = cycle
        self.end = max(self.cycles.values())
        if self.cycles[case.records[-1].order] != self.end or case.records[-1].opcode != OP_END:
            raise CaseError("case %s: the end record is not the last at rate %06x" % (case.name, rate))
        self.check_cycles(case)
        for record in case.records:
            if record.opcode != OP_RX:
                continue
            fields = record.fields
            data = fields["data"]
            self.words.append({"send": self.cycles[record.order], "link": fields["link"],
                               "data": data.at(rate) if isinstance(data, Word) else data,
                               "eof": fields["eof"], "crc_ok": fields["crc_ok"], "flex": fields["flex"],
                               "dropped": fields["dropped"], "record": record.order,
                               "stamp": data.stamp if isinstance(data, Word) else None})
        for cycle, kind, value in case.events:
            cycle = cycle.at(rate)
            if kind in ("map", "map_held"):
                self.maps.append((cycle, value.at(rate)))
                self.events.append((cycle, kind, value.at(rate)))
            elif kind == "run":
                start = value.start.at(rate)
                base = value.mapping.at(rate)
                for advance in range(0, value.end.at(rate) - start, ref.MAP_STROBE_PERIOD):
                    mapping = base.advanced(advance)
                    self.maps.append((start + advance + MAP_CAPTURE, mapping))
                    self.events.append((start + advance + MAP_CAPTURE, "map", mapping))
            elif kind == "check":
                self.events.append((cycle, "check", value.order))
            else:
                self.events.append((cycle, kind, value))
        self.walker = None
        self.walker_bucket = None
        self.expect()
        self.signature = self.sign()

    def check_cycles(self, case):
        for chosen, other in case.constraints:
            if chosen.at(self.rate) < other.at(self.rate):
                raise CaseError("case %s: cycle %d chosen at 8.5 ns is before %d at rate %06x" % (
                    case.name, chosen.at(self.rate), other.at(self.rate), self.rate))
        last = [-1, -1]
        for record in case.records:
            cycle = self.cycles[record.order]
            if not 0 <= cycle < 1 << 24:
                raise CaseError("case %s: cycle %d out of range" % (case.name, cycle))
            if record.opcode in (OP_MAP, OP_NCO, OP_NCO_END) and cycle % ref.MAP_STROBE_PERIOD:
                raise CaseError("case %s: mapping words outside a strobe cycle at rate %06x" % (case.name, self.rate))
            if record.opcode == OP_RX:
                link = record.fields["link"]
                if cycle <= last[link]:
                    raise CaseError("case %s: link %d words overlap at cycle %d at rate %06x" % (
                        case.name, link, cycle, self.rate))
                last[link] = cycle

    def capture_at(self, cycle):
        """Mapping the partition uses in a cycle."""
        current = None
        for capture, mapping in self.maps:
            if capture <= cycle:
                current = mapping
        return current

    def stamp_mapping(self, send):
        """Mapping in the phase register when a header at the rx port in a cycle is written into its link
        buffer; it must hold for some cycles either side, so that the stamp does not follow the rate."""
        write = send + HEADER_WRITE
        mapping = self.capture_at(write + MAP_CAPTURE - MAP_LOAD)
        if mapping is None or any(self.capture_at(cycle) is not mapping for cycle in range(write - 4, write + 12)):
            raise CaseError("case %s: header at %d is written as its mapping changes" % (self.case.name, send))
        return mapping

    def judged(self, model, word):
        """Mappings of a word that waited, as the write stage forms them: the later of its judging time and
        the walker's time, against which it is judged late and which the walker takes while it is held, and
        its judging time alone, against which it is judged early."""
        header, index = self.case.waiting[word["record"]]
        judging = ((self.stamp_mapping(self.cycles[header]).phase >> 20) + STAMP_LEAD + index * WORD_TIME) & 0x7FF
        live = model.mapping
        now = (live.phase >> 20) & 0x7FF
        elapsed = (now - judging) & 0x7FF
        own = 0
        lag = 0
        if self.walker is not None:
            own = elapsed if elapsed < 0x400 else 0
            lag = min(own, (now - self.walker) & 0x7FF)
            self.walker = (now - lag) & 0x7FF
            self.walker_bucket = (((live.phase >> 20) - lag) >> 4) & 0xFFFF
        return [ref.Mapping((live.phase - (back << 20)) % (1 << ref.PHASE_BITS), live.time, live.rate)
                for back in (lag, own)]

    def verdict(self, model, data, cycle):
        mapping = self.capture_at(cycle)
        bucket, phase = ref.remap(ref.split_hit(data)[0], mapping)
        return ref.classify(mapping, bucket, phase, model.close_age), bucket

    def derived(self, word):
        """Bucket and phase that the bench derives for a hit word from its stamp's mapping."""
        if word["stamp"] is None:
            raise CaseError("case %s: hit %08x at cycle %d has no mapping for its expected phase" % (
                self.case.name, word["data"], word["send"]))
        return ref.remap(ref.split_hit(word["data"])[0], word["stamp"].mapping.at(self.rate))

    def expect(self):
        expected = []
        counts = {"late": 0, "early": 0, "overflow": 0, "frame_drop": 0}
        by_record = {word["record"]: word for word in self.words}
        words = sorted((word for word in self.words if not word["dropped"]),
                       key=lambda word: (word["send"], word["link"]))
        events = sorted(self.events, key=lambda event: event[0])
        model = None
        held = False
        pending = []
        written = [set(), set()]
        close_time = {}
        previous = -1
        previous_high = -1
        walk_end = [0]

        def window_item(window, drop):
            ids = list(model.entries[window.bucket % ref.DIR_DEPTH].ids)
            if len(ids) != window.count:
                raise CaseError("case %s: window %04x lost track of its hits" % (self.case.name, window.bucket))
            for order, hit in zip(ids, window.hits):
                bucket, phase = self.derived(by_record[order])
                if ref.split_merge_hit(hit)["phase10"] != (phase >> 14) & 0x3FF:
                    raise CaseError("case %s: hit of window %04x has another phase under its stamp's mapping" % (
                        self.case.name, window.bucket))
            return {"flex": False, "drop": drop, "count": window.count, "flags": window.flags,
                    "bucket": window.bucket, "ids": ids, "listed": [] if drop else ids}

        def announce(windows, cycle, walked_from):
            for window in windows:
                close_time[window.bucket] = cycle + ref.bucket_age(window.bucket, walked_from) + 1
                expected.append(window_item(window, window.bucket in self.case.drop_buckets))

        def grant_all():
            while model.closed and not held:
                index, window = model.closed[0]
                model.grant(window.bucket in self.case.drop_buckets)

        def apply_event(event):
            nonlocal model, held
            cycle, kind, value = event
            if kind == "reset":
                if model is not None and (model.closed or model.open_entries()):
                    raise CaseError("reset at %d with windows left" % cycle)
                model = ref.Partition(value)
            elif kind == "map":
                walked_from = model.next_close
                windows = model.set_mapping(value)
                if walked_from is not None:
                    walk_end[0] = max(walk_end[0], cycle + ref.bucket_age(model.next_close, walked_from) + 8)
                flex = []
                if walked_from is not None:
                    for bucket, hits in self.case.flex_buckets.items():
                        age = ref.bucket_age(bucket, walked_from)
                        if 0 <= age < ref.bucket_age(model.next_close, walked_from):
                            flex.append((age, {"bucket": bucket, "hits": hits}))
                merged = [(ref.bucket_age(window.bucket, walked_from), window) for window in windows]
                for _, item in sorted(merged + flex, key=lambda pair: pair[0]):
                    if isinstance(item, dict):
                        ids = [hit.record.order for hit in item["hits"]]
                        expected.append({"flex": True, "drop": False, "count": len(ids), "flags": 0,
                                         "bucket": item["bucket"], "ids": ids, "listed": ids})
                    else:
                        announce([item], cycle, walked_from)
                grant_all()
            elif kind == "map_held":
                if self.walker is None:
                    self.walker = (self.capture_at(cycle - 1).phase >> 20) & 0x7FF
                model.set_mapping(value, walk=False)
            elif kind == "frame_drop":
                counts["frame_drop"] += 1
            elif kind == "hold":
                held = value
                grant_all()
            elif kind == "check":
                if previous_high >= cycle:
                    raise CaseError("check at %d while words are in flight" % cycle)
                settled = cycle > walk_end[0] and not self.case.flex_buckets
                self.checks[value] = counts_payload(counts, len(expected)) | int(not settled) << 95

        event_index = 0
        unblock = 0
        for word in words + [None]:
            if word is None:
                send = 1 << 30
            else:
                send = word["send"]
                pending.append(word)
            while pending or (word is None and event_index < len(events)):
                head = pending[0] if pending else None
                low = max(head["send"] + LATENCY_MIN, previous + 1, unblock) if head else 1 << 30
                if head is not None and head["send"] > send:
                    break
                if event_index < len(events) and events[event_index][0] <= low:
                    apply_event(events[event_index])
                    event_index += 1
                    continue
                if head is None:
                    break
                high = max(head["send"] + LATENCY_MAX, previous_high + 1, unblock + LATENCY_MAX)
                outcome = self.sort_word(model, head, low, high, counts, written, close_time)
                if outcome == "stall":
                    grant_all()
                    if self.sort_word(model, head, low, high, counts, written, close_time, probe=True) == "stall":
                        if event_index >= len(events):
                            raise CaseError("word at %d stalls for ever" % head["send"])
                        unblock = events[event_index][0] + 12
                        continue
                    outcome = self.sort_word(model, head, low, high, counts, written, close_time)
                if head["record"] in self.case.waiting and self.walker is not None:
                    # the walker follows the waiting words, and the live bucket once the last has gone
                    walked_from = model.next_close
                    if head["eof"]:
                        self.walker = None
                        windows = model.walk()
                    else:
                        windows = model.walk(self.walker_bucket)
                    walk_end[0] = max(walk_end[0], low + ref.bucket_age(model.next_close, walked_from) + 8)
                    announce(windows, low, walked_from)
                    grant_all()
                pending.pop(0)
                previous = low
                previous_high = high
            if word is None:
                break
        while event_index < len(events):
            apply_event(events[event_index])
            event_index += 1
        if model.closed or model.open_entries():
            raise CaseError("case ends with windows left: %s" % model.open_entries())
        for item in expected:
            item["delta"] = (item["bucket"] - self.derived(by_record[item["ids"][0]])[0]) & 0xFFFF
        self.expected = expected
        self.counts = counts

    def sort_word(self, model, word, low, high, counts, written, close_time, probe=False):
        link = word["link"]
        if word["flex"]:
            return "flex"
        if probe:
            if word["eof"] or not model.in_frame[link] or model.remaining[link] == 0:
                return "ok"
            verdict, bucket = self.verdict(model, word["data"], low)
            entry = model.entries[bucket % ref.DIR_DEPTH]
            if verdict == "accept" and entry.state != ref.FREE and not (entry.state == ref.OPEN and entry.tag == bucket):
                return "stall"
            return "ok"
        model.mapping = self.capture_at(low)
        waiting = word["record"] in self.case.waiting
        token = word["eof"] or (model.in_frame[link] and model.remaining[link] != 0)
        if self.walker is not None and token and not waiting:
            raise CaseError("case %s: word at %d did not wait while the walker is held" % (self.case.name,
                                                                                             word["send"]))
        judge, judging = self.judged(model, word) if waiting else (None, None)
        if word["eof"]:
            if not word["crc_ok"]:
                for bucket in written[link]:
                    state = close_time.get(bucket)
                    if state is not None and state >= low:
                        raise CaseError("status at %d races the close of bucket %04x" % (word["send"], bucket))
                    if state is None and ref.close_due(self.capture_at(high).bucket, bucket, model.close_age):
                        raise CaseError("status at %d races the close of bucket %04x" % (word["send"], bucket))
            written[link].clear()
            return model.word(link, eof=True, crc_ok=word["crc_ok"])
        header = not model.in_frame[link] or model.remaining[link] == 0
        if not header and not waiting and ref.split_hit(word["data"])[2] != 0:
            first, bucket = self.verdict(model, word["data"], low)
            last, _ = self.verdict(model, word["data"], high)
            if first != last:
                raise CaseError("hit at %d is %s or %s by latency" % (word["send"], first, last))
        outcome = model.word(link, word["data"], judge=judge, judging=judging)
        intended = getattr(self.case.records[word["record"]].fields["data"], "intended", None)
        if intended is not None and outcome not in ("stall", intended):
            raise CaseError("case %s: hit at %d is %s, placed to be %s" % (self.case.name, word["send"], outcome,
                                                                           intended))
        if outcome in ("late", "early", "overflow"):
            counts[outcome] += 1
        if outcome == "accept":
            bucket = ref.remap(ref.split_hit(word["data"])[0], model.mapping)[0]
            entry = model.entries[bucket % ref.DIR_DEPTH]
            entry.ids = getattr(entry, "ids", []) + [word["record"]]
            written[link].add(bucket)
        return outcome

    def sign(self):
        """What the bench checks, apart from the values that follow the rate."""
        windows = [(item["flex"], item["drop"], item["count"], item["flags"], item["delta"], tuple(item["ids"]),
                    tuple(item["listed"])) for item in self.expected]
        counts = [(order, payload) for order, payload in sorted(self.checks.items())]
        counts.append(("end", counts_payload(self.counts, len(self.expected))))
        return windows, counts


def close_all(case, mapping, buckets=70):
    """Move the mapping forward so that every open window closes, and let the merge finish."""
    mapping = mapping.jumped(buckets)
    case.wait(LATENCY_MAX)
    case.set_map(mapping)
    case.wait(buckets + 80)
    return mapping


# cases

def case_remap():
    case = Case("remap", 11, Map(0xFF00 << 24, 0))
    # the nominal rate and the loop's range about it follow the period, the others are fixed vectors
    rates = [(None, 0), (None, 0x1F00), (None, -0x1F00), (0xFFFFFF, 0), (0x800000, 0), (0x000400, 0),
             (0x000001, 0)]
    bucket = 0xFF80
    link = 0
    for rate, offset in rates:
        fraction = case.random.randrange(1 << 24)
        if rate is not None and rate < 0x10000:
            fraction = (1 << 24) - 1 - case.random.randrange(1 << 12)
        mapping = Map((bucket << 24) | fraction, case.random.randrange(1 << 14), rate, offset)
        stamps = []
        for age in (-2, -1, 0, 1, 7, 30, 59, 60):
            try:
                edge = case.stamp(mapping, age, 0.0)
            except CaseError:
                continue
            stamps += [edge.shifted(offset) for offset in range(-16, 16)]
        for difference in (-(1 << 17), (1 << 17) - 1, -1, 1, 0):
            stamps.append(case.fixed_stamp(((mapping.time << 4) + difference) & 0x3FFFF, mapping))
        bucket = run_rounds(case, mapping, steady(mapping, stamps, CASE_CLOSE_AGE), link)
        link ^= 1

    # arithmetic shift rounds toward minus infinity
    for difference, rate in ((-3, ref.RATE_NOMINAL | 1), (-17, 0xFFFFFF), (-(1 << 16) + 5, 0x000401),
                             (-(1 << 17) + 1, 0x000203), (-(1 << 17), 0x000081), (5, 0x000203)):
        product = difference * rate
        fraction = (-1 - (product >> 4)) % (1 << 24)
        mapping = Map((bucket << 24) | fraction, case.random.randrange(1 << 14), rate)
        timestamp = case.fixed_stamp(((mapping.time << 4) + difference) & 0x3FFFF, mapping)
        bucket = run_rounds(case, mapping, [timestamp, timestamp], link)
        link ^= 1
    return case


def steady(mapping, stamps, close_age):
    """Stamps whose verdict is the same at every sys_clk step. A hit of the close age is taken only while
    its phase lies above the current phase, so near that phase the verdict can follow the period."""
    kept = []
    searches = {}
    for stamp in stamps:
        verdicts = set()
        for step in SYS_STEPS:
            rate = rate_nominal(1000.0 / (step / 10.0))
            current = mapping.at(rate)
            if stamp.phase is None:
                timestamp = int(stamp)
            else:
                key = (stamp.phase, rate)
                if key not in searches:
                    searches[key] = search(stamp.mapping.at(rate), stamp.phase)
                timestamp = (searches[key] + stamp.fine) & 0x3FFFF
            verdicts.add(ref.classify(current, *ref.remap(timestamp, current), close_age))
        if len(verdicts) == 1:
            kept.append(stamp)
    return kept


def run_rounds(case, mapping, stamps, link):
    """Send the hits in rounds of at most eight a bucket, one mapping a round; returns the next base bucket."""
    rounds = []
    for timestamp in stamps:
        bucket = ref.remap(timestamp, mapping.reference)[0]
        for hits in rounds:
            buckets = [ref.remap(other, mapping.reference)[0] for other in hits]
            if buckets.count(bucket) < ref.BIN_WORDS and (bucket in buckets or len(set(buckets)) < 6):
                hits.append(timestamp)
                break
        else:
            rounds.append([timestamp])
    step = 70
    for number, timestamps in enumerate(rounds):
        case.set_map(mapping.jumped(number * step))
        case.wait(8)
        case.cycle = case.frames(link, [case.hit(timestamp) for timestamp in timestamps])
        case.wait(LATENCY_MAX)
    last = mapping.jumped(len(rounds) * step)
    case.set_map(last)
    case.wait(step + 60)
    case.check()
    return (last.bucket + 8) & 0xFFFF


def case_close_age_run():
    case = None
    for close_age, base in ((61, 0x1200), (8, 0x7FF0), (40, 0xFFF0)):
        mapping = Map(base << 24 | 0x400000, 0x3F00)
        if case is None:
            case = Case("close_age", 23, mapping, close_age)
        else:
            case.reset(close_age, mapping)
        ages = [close_age - 1, close_age, close_age + 1, 0, -1, -2, -3, close_age + 300, -40, close_age // 2]
        hits0 = [case.hit(case.stamp(mapping, age, 0.3)) for age in ages]
        hits1 = [case.hit(case.stamp(mapping, age, 0.8)) for age in reversed(ages)]
        start = case.cycle
        end = case.frame(0, hits0, start=start, gap=3)
        case.cycle = case.latest(end, case.frame(1, hits1, start=start + 1, gap=3))
        case.wait(LATENCY_MAX)
        case.check()
        mapping = close_all(case, mapping)
        case.check()

    # hits turn late and windows close as the mapping advances; each group's frames are timed against
    # the cycle in which the NCO brings its bucket to the walker's close point, one past the close age
    mapping = Map(0x2000 << 24, 0x0100)
    case.reset(CASE_CLOSE_AGE, mapping)
    start = case.cycle
    if start.distance or start.offset % ref.MAP_STROBE_PERIOD:
        raise CaseError("the NCO run must start on a fixed strobe cycle")
    buckets = []
    for group, lead in enumerate((4, 8, 12, 16, 22, 30)):
        bucket = (mapping.bucket + 30 + 12 * group) & 0xFFFF
        distance = ((bucket + CASE_CLOSE_AGE + 1 - mapping.bucket) & 0xFFFF) << 24
        crossing = Cycle(start.offset + MAP_CAPTURE, distance + 1, align=True)
        age = ref.bucket_age(mapping.bucket, bucket)
        # Each hit lies earlier in the bucket than the one sent before it, so that the hits taken before
        # the cut are the first ones sent, as the bench expects of a window whose count is open.
        hits = [case.hit(case.stamp(mapping, age, 0.8 - 0.1 * number)) for number in range(8)]
        buckets.append((bucket, crossing - lead - 12, hits))
    cycle = case.cycle
    nco_end = case.latest(*(first for _, first, _ in buckets)) + 120
    for bucket, first, hits in buckets:
        case.flex_buckets[bucket] = hits
        case.frame(0, hits[0::2], start=first, gap=6, flex=True)
        case.frame(1, hits[1::2], start=first + 3, gap=6, flex=True)
    case.cycle = cycle
    mapping = case.run_nco(mapping, nco_end)
    case.wait(60)
    case.check()
    return case


def case_exact_age():
    # At a rate of 2^-6 bucket a cycle one timestamp step is exactly one step of the 10-bit phase, so
    # every hit keeps its phase at every period. A hit is placed by its age in whole buckets and its
    # phase in 1/1024 bucket, against a current phase near the start or the end of the bucket.
    rate = 0x040000
    case = None
    for close_age, base in ((ref.CLOSE_AGE_DEFAULT, 0x3400), (20, 0x9000)):
        for current in (8, 1015):
            mapping = Map(base << 24 | current << 14, 0x1A00, rate)
            if case is None:
                case = Case("exact_age", 97, mapping, close_age)
            else:
                case.reset(close_age, mapping)

            # around the cut at the close age, and the youngest ages
            placed = [(close_age, 1016), (close_age, 16), (close_age, current + 1), (close_age, current),
                      (close_age, current - 1), (close_age - 1, 0), (close_age - 1, 1023), (close_age + 1, 1023),
                      (0, current + 1), (0, 1023), (-1, current), (-1, 1023), (-1, 0)]
            hits = [case.hit(case.stamp(mapping, age, phase / 1024)) for age, phase in placed]
            start = case.cycle
            end = case.frame(0, hits[0::2], start=start, gap=3)
            case.cycle = case.latest(end, case.frame(1, hits[1::2], start=start + 1, gap=3))
            case.wait(LATENCY_MAX)
            case.check()

            # one bucket on, the window of age close_age - 1 has the close age and is still open
            mapping = mapping.jumped(1)
            case.set_map(mapping)
            case.wait(8)
            placed = [(close_age, current + 1), (close_age, current), (close_age + 1, 1023)]
            hits = [case.hit(case.stamp(mapping, age, phase / 1024)) for age, phase in placed]
            case.cycle = case.frame(0, hits, gap=3) + LATENCY_MAX
            case.check()
            close_all(case, mapping)
            case.check()
    return case


def case_crc():
    close_age = CASE_CLOSE_AGE

    # one failed frame over windows that close before its status and windows still open
    mapping = Map(0x4000 << 24 | 0x123456, 0x0200)
    case = Case("crc", 37, mapping, close_age)
    ages = [close_age - 1, close_age - 2, 10, 10, 0, 25]
    hits = [case.hit(case.stamp(mapping, age, 0.5)) for age in ages]
    status = case.frame(0, hits, gap=2, status_delay=LATENCY_MAX + 40)
    case.cycle += LATENCY_MAX + 4
    mapping = mapping.jumped(3)
    case.set_map(mapping)
    case.cycle = status + LATENCY_MAX
    hits = [case.hit(case.stamp(mapping, age, 0.4)) for age in (13, 31, 32)]
    case.cycle = case.frame(1, hits, gap=2, crc_ok=False) + LATENCY_MAX
    hits = [case.hit(case.stamp(mapping, age, 0.6)) for age in (3, 28)]
    case.cycle = case.frame(1, hits, gap=2, crc_ok=True) + LATENCY_MAX
    hits = [case.hit(case.stamp(mapping, age, 0.7)) for age in (6, 13)]
    case.cycle = case.frame(0, hits, gap=2, crc_ok=False) + LATENCY_MAX
    case.check()
    mapping = close_all(case, mapping)
    case.check()

    # failed frames queued in the link buffer behind a stalled sorter
    case.hold(True)
    mapping = mapping.jumped(2)
    case.set_map(mapping)
    case.wait(8)
    blocker = (mapping.bucket - 50) & 0xFFFF
    case.cycle = case.frame(0, [case.hit(case.stamp(mapping, 50, 0.5))]) + LATENCY_MAX
    step = ref.bucket_age((blocker + 62) & 0xFFFF, mapping.bucket)
    mapping = mapping.jumped(step)
    case.set_map(mapping)
    case.wait(40)
    case.cycle = case.frame(1, [case.hit(case.stamp(mapping, -2, 0.5))])

    # link 0 alone queues behind the stall, so that the order after it is fixed
    for number in range(10):
        ages = case.random.sample(range(3, 58), 3)
        hits = [case.hit(case.stamp(mapping, age, case.random.random())) for age in ages]
        if number % 3 == 1:
            hits.append(case.hit(case.stamp(mapping, 20, 0.5)))
        case.cycle = case.frame(0, hits, gap=1, crc_ok=number % 3 != 1)
    case.wait(100)
    case.hold(False)
    case.wait(200)
    case.check()
    close_all(case, mapping)
    case.check()
    return case


def case_overflow():
    mapping = Map(0x0FF0 << 24 | 0x800000, 0x1000)
    case = Case("overflow", 41, mapping)
    plan = [(5, 8, True), (9, 9, True), (14, 11, True), (20, 10, False), (33, 1, True)]
    for age, count, good in plan:
        hits = [case.hit(case.stamp(mapping, age, 0.05 + 0.9 * number / count)) for number in range(count)]
        first = hits[0::2]
        second = hits[1::2]
        start = case.cycle
        end = case.frame(0, first, start=start, gap=4)
        end = case.latest(end, case.frame(1, second, start=start + 2, gap=4, crc_ok=good))
        case.cycle = end + LATENCY_MAX
        case.check()

    # both links deliver in the same cycles, link 0 goes first
    hits = [case.hit(case.stamp(mapping, 40, 0.1 + 0.1 * number)) for number in range(6)]
    start = case.cycle
    end = case.frame(0, hits[0::2], start=start, gap=4)
    case.cycle = case.latest(end, case.frame(1, hits[1::2], start=start, gap=4)) + LATENCY_MAX + 8
    case.check()

    # null words complete a frame and are neither sorted nor counted
    hits = [case.hit(case.stamp(mapping, age, 0.5), charge=0 if number % 2 else None)
            for number, age in enumerate((30, 30, 31, 70, -5, 30))]
    case.cycle = case.frame(1, hits, gap=2) + LATENCY_MAX
    case.check()
    close_all(case, mapping)
    case.check()
    return case


def case_reuse():
    mapping = Map(0x5500 << 24 | 0x200000, 0x2222)
    case = Case("reuse", 53, mapping)
    case.hold(True)

    # windows that close while grants are held
    counts = [3, 8, 1, 5, 2, 1, 4]
    ages = [58, 55, 54, 50, 45, 44, 40]
    for age, count in zip(ages, counts):
        hits = [case.hit(case.stamp(mapping, age, 0.1 + 0.8 * number / count)) for number in range(count)]
        case.cycle = case.frame(0, hits, gap=1) + 2
    case.wait(LATENCY_MAX)
    oldest = (mapping.bucket - ages[0]) & 0xFFFF
    step = CASE_CLOSE_AGE + 1 - min(ages)
    mapping = mapping.jumped(step)
    case.set_map(mapping)
    case.wait(80)
    for age in ages:
        bucket = (mapping.bucket - age - step) & 0xFFFF
        if case.random.random() < 0.4 or age == 55:
            case.drop_buckets.add(bucket)
    case.drop_buckets.discard(oldest)

    # a hit for the oldest window's entry stalls the sorter, with hits behind it on both links
    reuse = case.hit(case.stamp(mapping, ages[0] + step - 64, 0.5))
    case.cycle = case.frame(1, [reuse, case.hit(case.stamp(mapping, 3, 0.5))], gap=1)
    case.frame(0, [case.hit(case.stamp(mapping, age, 0.5)) for age in (ages[0] + step - 64, 1, 9, 12)], gap=1)
    case.wait(120)
    case.check()
    case.hold(False)
    case.wait(200)
    case.check()
    mapping = close_all(case, mapping)
    case.check()

    # a full link buffer drops whole frames while the sorter stalls
    case.hold(True)
    blocker = case.hit(case.stamp(mapping, 50, 0.5))
    case.cycle = case.frame(1, [blocker]) + LATENCY_MAX
    mapping = mapping.jumped(ref.DIR_DEPTH - ref.LEAD - 50)
    case.set_map(mapping)
    case.wait(80)
    case.cycle = case.frame(1, [case.hit(case.stamp(mapping, -ref.LEAD, 0.5))]) + 4
    late = case.stamp(mapping, 100, 0.5)
    for number in range(36):
        hits = [case.hit(late) for _ in range(ref.MAX_FRAME_HITS)]
        case.cycle = case.frame(0, hits, gap=1, dropped=number >= 32)
    case.wait(40)
    case.check()
    case.hold(False)
    case.wait(700)
    case.check()
    close_all(case, mapping)
    case.check()
    return case


def advance(mapping, buckets):
    """Fixed-rate mapping words a whole number of cycles on, at least some buckets ahead, under which every
    timestamp keeps its bucket and phase."""
    cycles = -(-(buckets << 24) // mapping.rate)
    return Map(mapping.phase + cycles * mapping.rate, mapping.time + cycles, mapping.rate)


def stall_behind_held(case, mapping):
    """Close a window whose grant is held; returns the mapping 15 buckets on and a hit that needs the
    window's entry, so that it stalls the sorter in front of every word behind it."""
    case.hold(True)
    held = (mapping.bucket - 50) & 0xFFFF
    case.cycle = case.frame(0, [case.hit(case.stamp(mapping, 50, 0.5))]) + LATENCY_MAX
    mapping = advance(mapping, 15)
    case.set_map(mapping)
    case.wait(80)
    return mapping, case.hit(case.stamp(mapping, ref.bucket_age(mapping.bucket, (held + 64) & 0xFFFF), 0.5))


def release_waiting(case, hits, later):
    """Send a frame that waits behind its first hit, move the mapping past every judging time, then
    free the entry; returns the mapping once every window has closed."""
    case.cycle = case.frame(0, hits, gap=1, waiting=True) + 20
    case.set_map(later, held=True)
    case.wait(40)
    case.hold(False)
    case.wait(300)
    case.check()
    mapping = close_all(case, later)
    case.check()
    return mapping


def judged_hit(case, mapping, later, judging, offset, intended):
    """Hit placed offset 1/1024 buckets younger than the close age cut of a judging time."""
    cut = (judging << 6 | (later.phase >> 14) & 0x3F) - (CASE_CLOSE_AGE << 10)
    place = cut + offset
    hit = case.hit(case.stamp(mapping, ref.bucket_age(mapping.bucket, (place >> 10) & 0xFFFF), (place & 0x3FF) / 1024))
    hit.intended = intended
    return hit


def case_judging():
    # the mapping moves on in whole cycles of a fixed rate, so a hit has the same bucket and phase whether
    # it is remapped before or after the move
    mapping = Map(0x7700 << 24 | 0x600000, 0x0E00, ref.RATE_NOMINAL)
    case = Case("judging", 59, mapping)
    mapping, blocker = stall_behind_held(case, mapping)

    # Every word behind that hit waits, and the mapping then moves past all their judging times. A hit
    # lies a quarter bucket inside the cut where bit 3 of its judging time is clear and a quarter bucket
    # beyond it where the bit is set, so a judging time half a bucket off changes its outcome.
    hits = [blocker]
    later = advance(mapping, 56)
    header = (mapping.phase >> 20) + STAMP_LEAD
    for index in range(2, ref.MAX_FRAME_HITS + 1):
        judging = header + index * WORD_TIME
        late = bool(judging & 8)
        hits.append(judged_hit(case, mapping, later, judging, -256 if late else 256, "late" if late else "accept"))
    mapping = release_waiting(case, hits, later)

    # A waiting hit 24 buckets ahead of its judging time, though behind the live bucket once it is
    # judged, has a wrong timestamp and is dropped as early. The hits behind it lie inside the close age
    # at their own judging times and beyond it at the wrong hit's bucket, so they are lost as late if
    # the walker moves there.
    mapping, blocker = stall_behind_held(case, mapping)
    hits = [blocker]
    later = advance(mapping, 56)
    header = (mapping.phase >> 20) + STAMP_LEAD
    wrong = ((header + 2 * WORD_TIME) >> 4) + 24
    hits.append(case.hit(case.stamp(mapping, ref.bucket_age(mapping.bucket, wrong & 0xFFFF), 0.5)))
    hits[-1].intended = "early"
    for index in range(3, 9):
        hits.append(judged_hit(case, mapping, later, header + index * WORD_TIME, 256, "accept"))
    release_waiting(case, hits, later)
    return case


def case_sort():
    # traffic against the running NCO, laid out at 8.5 ns; the bench sends each word in the cycle in
    # which the NCO has covered the same part of a bucket, so every age stays the same in buckets
    mapping = Map(0xFFE0 << 24 | 0x9ABCDE, 0x3E00, offset=0x0321)
    reference = mapping.reference
    case = Case("sort", 67, mapping)
    cycles = 3600
    case.align()
    start = case.cycle
    origin = start.value
    traffic_end = origin + cycles - 200
    placed = []

    def sent(cycle):
        return Cycle(origin, (cycle - origin) * RATE_REFERENCE)

    for link in (0, 1):
        cycle = origin + 16
        while cycle < traffic_end - 80:
            count = case.random.randrange(1, 15)
            hits = []
            sends = []
            cycle += 1
            for _ in range(count):
                cycle += case.random.randrange(2, 9)
                sends.append(cycle)
            now = reference.advanced(cycle - origin)
            for send in sends:
                word = None
                for _ in range(40):
                    kind = case.random.random()
                    if kind < 0.03:
                        delay = case.random.randrange(330, 600)
                    elif kind < 0.05:
                        delay = -case.random.randrange(100, 200)
                    else:
                        delay = case.random.randrange(30, 105)
                    timestamp = (((send - origin - delay + mapping.time) << 4) + case.random.randrange(16)) & 0x3FFFF
                    bucket = ref.remap(timestamp, now)[0]
                    if any(other_bucket == bucket and other_link != link and abs(other_send - send) < 12
                           for other_send, other_link, other_bucket in placed):
                        continue
                    if sum(1 for _, _, other in placed if other == bucket) >= 9:
                        continue
                    word = case.hit(case.stamp_of(timestamp, mapping))
                    placed.append((send, link, bucket))
                    break
                if word is not None:
                    hits.append((send, word))
            if not hits:
                continue
            youngest = min(ref.bucket_age(now.bucket, ref.remap(ref.split_hit(word)[0], now)[0]) for _, word in hits)
            oldest = max(ref.bucket_age(now.bucket, ref.remap(ref.split_hit(word)[0], now)[0]) for _, word in hits)
            good = not (0 <= youngest and oldest < 34 and case.random.random() < 0.2)
            case.rx(link, sent(hits[0][0]) - 1, ref.header_word(len(hits)))
            for send, word in hits:
                case.rx(link, sent(send), word)
            case.rx(link, sent(hits[-1][0]) + 1, eof=True, crc_ok=good)
            cycle = hits[-1][0] + 2
    case.cycle = start
    mapping = case.run_nco(mapping, Cycle(origin, cycles * RATE_REFERENCE, align=True))
    case.wait(LATENCY_MAX)
    case.check()
    close_all(case, mapping)
    case.check()
    return case


def jump(case, mapping, bucket):
    """Move the mapping forward to a bucket, after the last hits are sorted, and let every window merge."""
    step = ref.bucket_age(bucket, mapping.bucket)
    mapping = mapping.jumped(step)
    case.wait(LATENCY_MAX + 8)
    case.set_map(mapping)
    case.wait(step + 200)
    return mapping


def send_hits(case, link, hits, crc_ok=True):
    """Send hits in whole frames, one after the other; returns the cycle after the last status."""
    for first in range(0, len(hits), ref.MAX_FRAME_HITS):
        case.cycle = case.frame(link, hits[first:first + ref.MAX_FRAME_HITS], gap=1, crc_ok=crc_ok)
    return case.cycle


def fill_position(case, mapping, age):
    """Place in the bucket of a hit that fills an entry; a hit of the close age lies above the current phase."""
    position = 0.2 + 0.6 * case.random.random()
    if age == CASE_CLOSE_AGE:
        current = (mapping.phase & 0xFFFFFF) / (1 << 24)
        position = current + 0.05 + (0.9 - current) * case.random.random()
    return position


def case_mask():
    # each round puts the entries of seven young and seven old buckets in one failed frame
    young_ages = range(0, 7)
    old_ages = range(50, 57)
    advance = 16
    mapping = Map(0x3000 << 24 | 0x400000, 0x0800)
    case = Case("mask", 71, mapping)
    for number in range(20):
        link = number % 2
        other = 1 - link
        block = number // 2
        target = (mapping.bucket + 70 + ((7 * block + 6 - mapping.bucket - 70) % ref.DIR_DEPTH)) & 0xFFFF
        mapping = jump(case, mapping, target)

        # failed frame whose status waits until its old windows are closed and their entries reused
        ages = [age for pair in zip(old_ages, young_ages) for age in pair]
        hits = [case.hit(case.stamp(mapping, age, 0.5)) for age in ages]
        start = case.cycle
        case.rx(link, start, ref.header_word(len(hits)))
        for index, hit in enumerate(hits):
            case.rx(link, start + 1 + index, hit)
        case.cycle = start + len(hits) + 1 + LATENCY_MAX + 8
        first = mapping
        mapping = mapping.jumped(advance)
        case.set_map(mapping)
        case.wait(100)

        # the other link fills every entry the failed frame did not write
        taken = {(first.bucket - age) % ref.DIR_DEPTH for age in ages}
        fill = [age - 64 + advance for age in old_ages]
        fill += [age for age in range(-ref.LEAD, CASE_CLOSE_AGE + 1)
                 if (mapping.bucket - age) % ref.DIR_DEPTH not in taken]
        case.random.shuffle(fill)
        send_hits(case, other, [case.hit(case.stamp(mapping, age, fill_position(case, mapping, age))) for age in fill])
        case.wait(LATENCY_MAX + 8)
        case.rx(link, case.cycle, eof=True, crc_ok=False)
        case.cycle += LATENCY_MAX + 8

        # a failed frame of the other link marks one window of all those open
        marked = case.random.choice(fill)
        send_hits(case, other, [case.hit(case.stamp(mapping, marked, 0.9))], crc_ok=False)
        case.wait(LATENCY_MAX)
        case.check()
    close_all(case, mapping)
    case.check()
    return case


def header_like(case, count):
    """Hit word that reads as a frame header holding count hits."""
    return ref.HEADER_SYNC << 24 | count << 20 | case.random.randrange(1 << 14) << 6 | case.random.randrange(1, 64)


def case_drop():
    mapping = Map(0x6100 << 24 | 0x300000, 0x1500)
    case = Case("drop", 79, mapping)
    for link in (0, 1):
        other = 1 - link

        # a hit for a closed window that waits for its grant stalls the sorter
        case.hold(True)
        case.cycle = case.frame(other, [case.hit(case.stamp(mapping, 50, 0.5))]) + LATENCY_MAX
        mapping = mapping.jumped(14)
        case.set_map(mapping)
        case.wait(80)
        case.cycle = case.frame(other, [case.hit(case.stamp(mapping, 0, 0.5))]) + 4

        # 32 frames fill the link buffer, the rest are dropped whole
        late = case.stamp(mapping, 100, 0.5)
        for number in range(32):
            hits = [case.hit(late) for _ in range(ref.MAX_FRAME_HITS)]
            case.cycle = case.frame(link, hits, gap=1)
        for count in (14, 9, 3, 0):
            hits = [header_like(case, (count + number) % (ref.MAX_FRAME_HITS + 1))
                    for number in range(ref.MAX_FRAME_HITS)]
            case.cycle = case.frame(link, hits, gap=1, dropped=True)
        case.wait(40)
        case.check()
        case.hold(False)
        case.wait(700)
        case.check()

        # the next frame is taken whole
        hits = [case.hit(case.stamp(mapping, age, 0.1 * number + 0.05)) for number, age in enumerate((5, 5, 6, 20, 5))]
        case.cycle = case.frame(link, hits, gap=2) + LATENCY_MAX
        mapping = close_all(case, mapping)
        case.check()
    return case


def case_gating():
    mapping = Map(0x0A00 << 24 | 0x700000, 0x0333)
    case = Case("gating", 83, mapping)
    for hold in (0, 1, 5):
        case.reset(CASE_CLOSE_AGE, mapping, gate_enable=1, idle_hold=hold)
        for number in range(6):
            case.wait(case.random.randrange(150, 400))
            links = [(0,), (1,), (0, 1)][number % 3]
            start = case.cycle
            end = start
            for link in links:
                count = case.random.randrange(1, 10)
                # the two links write different windows, so that the order within a window is fixed
                hits = [case.hit(case.stamp(mapping, case.random.randrange(20 * link, 20 * link + 20),
                                            0.05 + 0.9 * case.random.random())) for _ in range(count)]
                gap = 1 if number < 3 else 17
                end = case.latest(end, case.frame(link, hits, start=start + link, gap=gap))
            case.cycle = end + LATENCY_MAX + 8
            if number == 4:
                case.hold(True)
            mapping = mapping.jumped(45)
            case.set_map(mapping)
            case.wait(case.random.randrange(200, 500))
            if number == 4:
                case.hold(False)
                case.wait(100)
            case.check()
        mapping = close_all(case, mapping)
        case.check()
        case.wait(100)
        case.idle(400)
    return case


def case_wrap():
    # windows held ungranted while the walker goes once round the 16-bit bucket count, eight entries a round
    mapping = Map(0xC000 << 24 | 0x500000, 0x2A00)
    case = Case("wrap", 89, mapping)
    for group in range(ref.DIR_DEPTH // ref.BIN_WORDS):
        case.hold(True)
        entries = range(group, ref.DIR_DEPTH, ref.DIR_DEPTH // ref.BIN_WORDS)
        ages = [(mapping.bucket - entry + ref.LEAD) % ref.DIR_DEPTH - ref.LEAD for entry in entries]
        hits = [case.hit(case.stamp(mapping, age, 0.2 + 0.3 * number)) for age in ages for number in range(1 + age % 3)]
        case.random.shuffle(hits)
        half = len(hits) // 2
        case.cycle = case.frame(0, hits[:half], gap=1)
        case.cycle = case.frame(1, hits[half:], gap=1)
        for _ in range(3):
            mapping = mapping.jumped(21900)
            case.wait(LATENCY_MAX + 8)
            case.set_map(mapping)
            case.wait(21900 + 100)
        case.check()
        case.hold(False)
        case.wait(200)
        case.check()
    close_all(case, mapping)
    case.check()
    return case


def main():
    builders = [case_remap, case_sort, case_close_age_run, case_exact_age, case_crc, case_overflow, case_reuse,
                case_mask, case_drop, case_gating, case_wrap, case_judging]
    # case names on the command line write only those cases
    names = sys.argv[1:]
    for builder in builders:
        case = builder()
        if names and case.name not in names:
            continue
        announcements, cycles = case.write()
        print("%-10s %4d announcements %6d cycles  late %d early %d overflow %d" % (
            case.name, announcements, cycles, case.counts["late"], case.counts["early"], case.counts["overflow"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
