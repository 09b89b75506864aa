#!/usr/bin/env python3
"""Reference model of Newquay-EWA: link frames, remap, window sorting, merge and output stream."""

import argparse
import json
import sys
from dataclasses import dataclass, field

DIR_DEPTH = 64
BIN_WORDS = 8
CLOSE_AGE_DEFAULT = 63
LEAD = 0
ANN_DELAY = 3
MAP_STROBE_PERIOD = 4
RATE_NOMINAL = 0x571328
TIME_BITS = 14
STAMP_BITS = 18
PHASE_BITS = 40
BUCKET_BITS = 16

HEADER_SYNC = 0xBC
MAX_FRAME_HITS = 14
CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF

OUT_IDLE = 0x80000000
OUT_KIND_MARKER = 1
OUT_KIND_WINDOW = 2
OUT_KIND_DROP = 3

FLAG_CRC0 = 1
FLAG_CRC1 = 2
FLAG_OVERFLOW = 4


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# link frames

def crc32(words):
    crc = CRC_INIT
    for word in words:
        for bit in range(31, -1, -1):
            feedback = ((crc >> 31) & 1) ^ ((word >> bit) & 1)
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= CRC_POLY
    return crc


def header_word(count):
    if not 0 <= count <= MAX_FRAME_HITS:
        raise ValueError("frame holds 0 to 14 hits")
    return (HEADER_SYNC << 24) | (count << 20)


def hit_word(timestamp, channel, charge):
    return ((timestamp & 0x3FFFF) << 14) | ((channel & 0xFF) << 6) | (charge & 0x3F)


def split_hit(word):
    return (word >> 14) & 0x3FFFF, (word >> 6) & 0xFF, word & 0x3F


def make_frame(hits, corrupt=False):
    words = [header_word(len(hits))] + list(hits)
    crc = crc32(words)
    if corrupt:
        crc ^= 1
    return words + [crc]


def check_frame(words):
    """Return (hits, crc_ok) of one frame, or raise on a bad header."""
    header = words[0]
    if header >> 24 != HEADER_SYNC or (header >> 20) & 0xF > MAX_FRAME_HITS:
        raise ValueError("not a frame header: %08x" % header)
    count = (header >> 20) & 0xF
    if len(words) != count + 2:
        raise ValueError("frame length does not match its header")
    return list(words[1:1 + count]), crc32(words[:-1]) == words[-1]


def lane_bits(words):
    """Lane values (4 bits) of one link, one entry per lnk_clk edge, rising edge first."""
    bits = []
    for word in words:
        for shift in (24, 16, 8, 0):
            byte = (word >> shift) & 0xFF
            bits.append(byte >> 4)
            bits.append(byte & 0xF)
    return bits


# remap

@dataclass
class Mapping:
    phase: int
    time: int
    rate: int = RATE_NOMINAL

    @property
    def bucket(self):
        return (self.phase >> 24) & 0xFFFF

    def advanced(self, cycles):
        """Mapping that the NCO and time counter give after the cycles."""
        return Mapping((self.phase + cycles * self.rate) & ((1 << PHASE_BITS) - 1),
                       (self.time + cycles) & ((1 << TIME_BITS) - 1), self.rate)


def remap_phase(timestamp, mapping):
    difference = signed(timestamp - (mapping.time << 4), STAMP_BITS)
    product = difference * mapping.rate
    return (mapping.phase + (product >> 4)) & ((1 << PHASE_BITS) - 1)


def remap(timestamp, mapping):
    phase = remap_phase(timestamp, mapping)
    return phase >> 24, phase & 0xFFFFFF


def bucket_age(current, bucket):
    return signed(current - bucket, BUCKET_BITS)


def phase10(phase):
    return (phase >> 14) & 0x3FF


def exact_age(mapping, bucket, phase):
    """Age of a hit in 1/1024 bucket: the mapping's bucket and phase less the hit's, each phase to 10 bits."""
    current = mapping.bucket << 10 | phase10(mapping.phase)
    return signed(current - (bucket << 10 | phase10(phase)), BUCKET_BITS + 10)


def classify(mapping, bucket, phase, close_age):
    if bucket_age(mapping.bucket, bucket) < -LEAD:
        return "early"
    if exact_age(mapping, bucket, phase) >> 10 >= close_age:
        return "late"
    return "accept"


def close_due(current, bucket, close_age):
    """The walker closes a bucket one past the close age, since a hit of that integer age is still taken
    while its phase lies above the current phase."""
    return bucket_age(current, bucket) >= close_age + 1


# partition

FREE, OPEN, CLOSED = "free", "open", "closed"


@dataclass
class Entry:
    state: str = FREE
    tag: int = 0
    hits: list = field(default_factory=list)
    flags: int = 0


@dataclass
class Window:
    bucket: int
    hits: list
    flags: int
    partition: int = 0

    @property
    def count(self):
        return len(self.hits)


class Partition:
    """Sorter, directory, closing walker and merge port of one partition, word by word.

    Events are applied in the order in which the sorter sees them. A hit that needs an
    entry still held by another bucket returns "stall" and must be offered again after
    a grant has freed the entry.
    """

    def __init__(self, close_age=CLOSE_AGE_DEFAULT, index=0):
        self.close_age = close_age
        self.index = index
        self.entries = [Entry() for _ in range(DIR_DEPTH)]
        self.mapping = None
        self.next_close = None
        self.closed = []
        self.announcements = []
        self.masks = [set(), set()]
        self.remaining = [0, 0]
        self.in_frame = [False, False]
        self.counts = {"late": 0, "early": 0, "overflow": 0, "null": 0}

    @property
    def current(self):
        return self.mapping.bucket

    def set_mapping(self, mapping, walk=True):
        self.mapping = mapping
        if self.next_close is None:
            self.next_close = (mapping.bucket - self.close_age) & 0xFFFF
        return self.walk() if walk else []

    def walk(self, current=None):
        """Close every window due against a current bucket, the live one unless the walker is held back."""
        current = self.current if current is None else current
        announced = []
        while close_due(current, self.next_close, self.close_age):
            index = self.next_close % DIR_DEPTH
            entry = self.entries[index]
            if entry.state == OPEN and entry.tag == self.next_close:
                entry.state = CLOSED
                for mask in self.masks:
                    mask.discard(index)
                window = Window(entry.tag, list(entry.hits), entry.flags, self.index)
                self.closed.append((index, window))
                self.announcements.append(window)
                announced.append(window)
            self.next_close = (self.next_close + 1) & 0xFFFF
        return announced

    def word(self, link, data=0, eof=False, crc_ok=True, judge=None, judging=None):
        """Offer one rx word of a link to the sorter; returns its outcome. A hit that waited in the
        partition is judged late against the mapping judge, and early against the live one and the
        mapping of its own judging time."""
        if eof:
            if not crc_ok:
                flag = FLAG_CRC1 if link else FLAG_CRC0
                for index in self.masks[link]:
                    if self.entries[index].state == OPEN:
                        self.entries[index].flags |= flag
            self.masks[link].clear()
            self.in_frame[link] = False
            return "status"
        if not self.in_frame[link] or self.remaining[link] == 0:
            self.remaining[link] = (data >> 20) & 0xF
            self.in_frame[link] = True
            return "header"
        outcome = self.hit(link, data, judge, judging)
        if outcome != "stall":
            self.remaining[link] -= 1
        return outcome

    def hit(self, link, data, judge=None, judging=None):
        timestamp, channel, charge = split_hit(data)
        if charge == 0:
            self.counts["null"] += 1
            return "null"
        bucket, phase = remap(timestamp, self.mapping)
        verdict = classify(self.mapping, bucket, phase, self.close_age)

        # no real hit lies ahead of its own arrival, so a waited hit whose bucket starts after its
        # judging time has a wrong timestamp and is dropped as early
        if judging is not None and verdict != "early" and bucket_age(judging.bucket, bucket) < 0:
            verdict = "early"
        if judge is not None and verdict != "early":
            late = exact_age(judge, bucket, phase) >> 10 >= self.close_age
            late = late or bucket_age(self.next_close, bucket) > 0
            verdict = "late" if late else "accept"
        if verdict != "accept":
            self.counts[verdict] += 1
            return verdict
        index = bucket % DIR_DEPTH
        entry = self.entries[index]
        if entry.state == FREE:
            entry.state = OPEN
            entry.tag = bucket
            entry.hits = []
            entry.flags = 0
        elif entry.state != OPEN or entry.tag != bucket:
            return "stall"
        if len(entry.hits) == BIN_WORDS:
            entry.flags |= FLAG_OVERFLOW
            self.counts["overflow"] += 1
            return "overflow"
        entry.hits.append(merge_hit(phase, link, channel, charge))
        self.masks[link].add(index)
        return "accept"

    def grant(self, drop=False):
        """Read out the oldest closed window; returns the hit words sent."""
        index, window = self.closed.pop(0)
        self.entries[index] = Entry()
        return [] if drop else list(window.hits)

    def open_entries(self):
        return [(entry.tag, len(entry.hits)) for entry in self.entries if entry.state == OPEN]


def merge_hit(phase, link, channel, charge):
    return ((phase >> 14) & 0x3FF) << 15 | (link & 1) << 14 | (channel & 0xFF) << 6 | (charge & 0x3F)


def split_merge_hit(word):
    return {"phase10": (word >> 15) & 0x3FF, "link": (word >> 14) & 1,
            "channel": (word >> 6) & 0xFF, "charge": word & 0x3F}


# merge and output

def merge_order(windows):
    """Windows of all partitions in merge order: bucket, then partition, from the oldest bucket."""
    if not windows:
        return []
    first = min(windows, key=lambda window: (window.bucket, window.partition)).bucket
    return sorted(windows, key=lambda window: (bucket_age(window.bucket, first) & 0xFFFF, window.partition))


def output_hit(bucket, merge_word, partition):
    fields = split_merge_hit(merge_word)
    link = 2 * partition + fields["link"]
    return ((bucket & 0xF) << 27 | fields["phase10"] << 17 | link << 14
            | fields["channel"] << 6 | fields["charge"])


def marker_word(bucket):
    return 0x80000000 | OUT_KIND_MARKER << 28 | (bucket & 0xFFFF)


def window_record(window):
    return (0x80000000 | OUT_KIND_WINDOW << 28 | (window.partition & 3) << 26
            | ((window.flags >> 2) & 1) << 25 | (window.flags & 3) << 23 | (window.bucket & 0xFFFF))


def drop_record(first_bucket, hits):
    return 0x80000000 | OUT_KIND_DROP << 28 | min(hits, 4095) << 16 | (first_bucket & 0xFFFF)


def output_stream(entries):
    """Output words for a sequence of ("window", Window) and ("drop", first_bucket, hits) entries."""
    words = []
    last_high = None
    for entry in entries:
        if entry[0] == "drop":
            words.append(drop_record(entry[1], entry[2]))
            continue
        window = entry[1]
        if last_high is None or (window.bucket >> 4) != last_high:
            words.append(marker_word(window.bucket))
            last_high = window.bucket >> 4
        words.extend(output_hit(window.bucket, hit, window.partition) for hit in window.hits)
        if window.flags:
            words.append(window_record(window))
    return words


def decode_output(words):
    """Decode an output stream into readable records; a hit gets its full bucket from the last marker."""
    high = None
    records = []
    for word in words:
        if not word >> 31:
            bucket = None if high is None else (high << 4) | ((word >> 27) & 0xF)
            records.append({"kind": "hit", "bucket": bucket, "phase10": (word >> 17) & 0x3FF,
                            "link": (word >> 14) & 7, "channel": (word >> 6) & 0xFF, "charge": word & 0x3F})
            continue
        kind = (word >> 28) & 7
        if kind == 0:
            records.append({"kind": "idle"})
        elif kind == OUT_KIND_MARKER:
            high = (word & 0xFFFF) >> 4
            records.append({"kind": "marker", "bucket": word & 0xFFFF})
        elif kind == OUT_KIND_WINDOW:
            records.append({"kind": "window", "partition": (word >> 26) & 3, "overflow": (word >> 25) & 1,
                            "crc": (word >> 23) & 3, "bucket": word & 0xFFFF})
        elif kind == OUT_KIND_DROP:
            records.append({"kind": "drop", "hits": (word >> 16) & 0xFFF, "bucket": word & 0xFFFF})
        else:
            records.append({"kind": "unknown", "word": word})
    return records


def run_scenario(scenario):
    """Apply a scenario of partition events and return announcements, read-outs and the output stream.

    A scenario is a dict with "close_age" and "events", each event a list:
    ["map", phase, time, rate], ["frame", partition, link, [hit words], crc_ok],
    ["word", partition, link, data, eof, crc_ok], ["grant", partition, drop].
    Grants may be left out: every closed window is then merged as soon as it closes.
    """
    close_age = scenario.get("close_age", CLOSE_AGE_DEFAULT)
    partitions = [Partition(close_age, index) for index in range(4)]
    auto_grant = not any(event[0] == "grant" for event in scenario["events"])
    merged = []

    def drain():
        if auto_grant:
            for partition in partitions:
                while partition.closed:
                    window = partition.closed[0][1]
                    partition.grant()
                    merged.append(window)

    for event in scenario["events"]:
        kind = event[0]
        if kind == "map":
            for partition in partitions:
                partition.set_mapping(Mapping(event[1], event[2], event[3]))
            drain()
        elif kind in ("frame", "word"):
            partition = partitions[event[1]]
            if kind == "frame":
                words = [header_word(len(event[3]))] + event[3]
                stream = [(word, False, True) for word in words] + [(0, True, bool(event[4]))]
            else:
                stream = [(event[3], bool(event[4]), bool(event[5]))]
            for data, eof, crc_ok in stream:
                if partition.word(event[2], data, eof, crc_ok) == "stall":
                    drain()
                    if partition.word(event[2], data, eof, crc_ok) == "stall":
                        raise RuntimeError("hit stalls on an entry that no grant frees")
        elif kind == "grant":
            partition = partitions[event[1]]
            window = partition.closed[0][1]
            sent = partition.grant(bool(event[2]))
            if sent:
                merged.append(window)
    windows = merge_order(merged)
    return {
        "announcements": [[p.index, w.bucket, w.count, w.flags] for p in partitions for w in p.announcements],
        "counts": [p.counts for p in partitions],
        "stream": output_stream([("window", window) for window in windows]),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("crc", help="CRC-32 of hex words")
    command.add_argument("words", nargs="+")

    command = commands.add_parser("frame", help="frame of hex hit words")
    command.add_argument("hits", nargs="*")

    command = commands.add_parser("remap", help="bucket and phase of a timestamp")
    command.add_argument("--timestamp", required=True, type=lambda text: int(text, 0))
    command.add_argument("--phase", required=True, type=lambda text: int(text, 0))
    command.add_argument("--time", required=True, type=lambda text: int(text, 0))
    command.add_argument("--rate", default=RATE_NOMINAL, type=lambda text: int(text, 0))

    command = commands.add_parser("decode", help="decode hex output words")
    command.add_argument("words", nargs="+")

    command = commands.add_parser("run", help="run a scenario file (JSON)")
    command.add_argument("scenario")

    arguments = parser.parse_args(argv)
    if arguments.command == "crc":
        print("%08x" % crc32([int(word, 16) for word in arguments.words]))
    elif arguments.command == "frame":
        print(" ".join("%08x" % word for word in make_frame([int(word, 16) for word in arguments.hits])))
    elif arguments.command == "remap":
        bucket, phase = remap(arguments.timestamp, Mapping(arguments.phase, arguments.time, arguments.rate))
        print("bucket %04x phase %06x" % (bucket, phase))
    elif arguments.command == "decode":
        for record in decode_output([int(word, 16) for word in arguments.words]):
            print(json.dumps(record))
    else:
        with open(arguments.scenario) as handle:
            result = run_scenario(json.load(handle))
        json.dump(result, sys.stdout, indent=1)
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
