#!/usr/bin/env python3
"""Write the partition testbench's cases into tests/cases/ from the reference model."""

import os
import random
import sys

# the cases place hits by age around this close age; the rules do not depend on its value
CASE_CLOSE_AGE = 61

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import ewa_ref as ref  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")

# record opcodes, one 128-bit record a line: [127:120] opcode, [119:96] cycle, [95:0] payload
OP_RX = 0x01
OP_MAP = 0x02
OP_CFG = 0x03
OP_RESET = 0x04
OP_HOLD = 0x05
OP_CHECK = 0x06
OP_END = 0x07
OP_IDLE = 0x08
OP_ANN = 0x10
OP_HIT = 0x11

# the sorter decides a hit between these many cycles after it is at the rx port
LATENCY_MIN = 2
LATENCY_MAX = 48
# mapping words are in use from this many cycles after their strobe
MAP_CAPTURE = 3
RESET_CYCLES = 6


class CaseError(Exception):
    pass


class Case:
    def __init__(self, name, seed, mapping, close_age=CASE_CLOSE_AGE):
        self.name = name
        self.random = random.Random(seed)
        self.records = []
        self.words = []
        self.events = []
        self.link_free = [0, 0]
        self.mapping = None
        self.maps = []
        self.drop_buckets = set()
        self.flex_buckets = {}
        self.cycle = 0
        self.reset(close_age, mapping)

    # stimulus

    def record(self, cycle, opcode, payload):
        self.records.append((cycle, len(self.records), opcode, payload))

    def align(self):
        self.cycle += -self.cycle % ref.MAP_STROBE_PERIOD

    def wait(self, cycles):
        self.cycle += cycles

    def reset(self, close_age, mapping, gate_enable=1, idle_hold=64):
        """Reset the partition; the mapping is strobed from the reset on, so it is the first one after it."""
        self.cycle = max(self.cycle, self.link_free[0], self.link_free[1])
        self.align()
        start = self.cycle
        self.record(start, OP_CFG, close_age | gate_enable << 7 | idle_hold << 8)
        self.record(start, OP_RESET, RESET_CYCLES)
        self.record(start, OP_MAP, mapping.phase | mapping.time << 40 | mapping.rate << 54)
        self.events.append((start, "reset", close_age))
        self.maps.append((start + RESET_CYCLES + 1, mapping))
        self.events.append((start + RESET_CYCLES + 1, "map", mapping))
        self.mapping = mapping
        self.cycle = start + RESET_CYCLES + 2
        self.link_free = [self.cycle, self.cycle]

    def set_map(self, mapping):
        self.align()
        self.record(self.cycle, OP_MAP, mapping.phase | mapping.time << 40 | mapping.rate << 54)
        self.maps.append((self.cycle + MAP_CAPTURE, mapping))
        self.events.append((self.cycle + MAP_CAPTURE, "map", mapping))
        self.mapping = mapping
        self.cycle += ref.MAP_STROBE_PERIOD

    def run_nco(self, mapping, cycles):
        """Strobe an advancing NCO from the current cycle on; returns the mapping at the end."""
        self.align()
        start = self.cycle
        while self.cycle < start + cycles:
            self.set_map(mapping.advanced(self.cycle - start))
        return mapping.advanced(self.cycle - start)

    def hold(self, on):
        self.record(self.cycle, OP_HOLD, int(on))
        self.events.append((self.cycle, "hold", on))

    def rx(self, link, cycle, data=0, eof=False, crc_ok=True, flex=False, dropped=False):
        if cycle < self.link_free[link]:
            raise CaseError("link %d word at cycle %d overlaps" % (link, cycle))
        self.link_free[link] = cycle + 1
        self.record(cycle, OP_RX, data | link << 32 | int(eof) << 33 | int(crc_ok) << 34)
        self.words.append({"send": cycle, "link": link, "data": data, "eof": eof,
                           "crc_ok": crc_ok, "flex": flex, "dropped": dropped})

    def frame(self, link, hits, start=None, gap=2, crc_ok=True, flex=False, status_delay=None, dropped=False):
        """Send a frame; returns the cycle after its status word."""
        cycle = max(self.cycle if start is None else start, self.link_free[link])
        if dropped:
            self.events.append((cycle + LATENCY_MIN, "frame_drop", link))
        self.rx(link, cycle, ref.header_word(len(hits)), flex=flex, dropped=dropped)
        for hit in hits:
            cycle += gap
            self.rx(link, cycle, hit, flex=flex, dropped=dropped)
        cycle += gap if status_delay is None else status_delay
        self.rx(link, cycle, eof=True, crc_ok=crc_ok, flex=flex, dropped=dropped)
        return cycle + 1

    def frames(self, link, hits, **options):
        end = self.cycle
        for first in range(0, len(hits), ref.MAX_FRAME_HITS):
            end = self.frame(link, hits[first:first + ref.MAX_FRAME_HITS], **options)
            options.pop("start", None)
        return end

    def idle(self, cycles):
        """Mark cycles in which nothing arrives or waits, so every gate but the mapping's stays shut."""
        self.record(self.cycle, OP_IDLE, 1)
        self.cycle += cycles
        self.record(self.cycle, OP_IDLE, 0)

    def check(self):
        self.record(self.cycle, OP_CHECK, None)
        self.events.append((self.cycle, "check", len(self.records) - 1))

    # hits

    def stamp(self, mapping, age, position=0.5):
        """Timestamp whose bucket has the given age under a mapping, at a position inside the bucket."""
        target = (mapping.bucket - age) & 0xFFFF
        low, high = -(1 << 17), (1 << 17) - 1

        def offset(difference):
            bucket, fraction = ref.remap((mapping.time << 4) + difference, mapping)
            return (ref.bucket_age(bucket, target) << 24) + fraction

        goal = int(position * (1 << 24))
        while low < high:
            middle = (low + high) // 2
            if offset(middle) < goal:
                low = middle + 1
            else:
                high = middle
        timestamp = ((mapping.time << 4) + low) & 0x3FFFF
        if ref.remap(timestamp, mapping)[0] != target:
            raise CaseError("no timestamp for age %d" % age)
        return timestamp

    def hit(self, timestamp, channel=None, charge=None):
        channel = self.random.randrange(256) if channel is None else channel
        charge = self.random.randrange(1, 64) if charge is None else charge
        return ref.hit_word(timestamp, channel, charge)

    # expectation

    def capture_at(self, cycle):
        """Mapping the partition uses in a cycle."""
        current = None
        for capture, mapping in self.maps:
            if capture <= cycle:
                current = mapping
        return current

    def verdict(self, model, data, cycle):
        mapping = self.capture_at(cycle)
        bucket, _ = ref.remap(ref.split_hit(data)[0], mapping)
        return ref.classify(ref.bucket_age(mapping.bucket, bucket), model.close_age), bucket

    def expect(self):
        expected = []
        counts = {"late": 0, "early": 0, "overflow": 0, "frame_drop": 0}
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

        def announce(windows, cycle, walked_from):
            for window in windows:
                close_time[window.bucket] = cycle + ref.bucket_age(window.bucket, walked_from) + 1
                expected.append({"window": window, "drop": window.bucket in self.drop_buckets, "flex": False})

        def grant_all():
            while model.closed and not held:
                index, window = model.closed[0]
                model.grant(window.bucket in self.drop_buckets)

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
                    for bucket, hits in self.flex_buckets.items():
                        age = ref.bucket_age(bucket, walked_from)
                        if 0 <= age < ref.bucket_age(model.next_close, walked_from):
                            flex.append((age, {"bucket": bucket, "hits": hits}))
                merged = [(ref.bucket_age(window.bucket, walked_from), window) for window in windows]
                for _, item in sorted(merged + flex, key=lambda pair: pair[0]):
                    if isinstance(item, dict):
                        expected.append({"flex": True, **item})
                    else:
                        announce([item], cycle, walked_from)
                grant_all()
            elif kind == "frame_drop":
                counts["frame_drop"] += 1
            elif kind == "hold":
                held = value
                grant_all()
            elif kind == "check":
                if previous_high >= cycle:
                    raise CaseError("check at %d while words are in flight" % cycle)
                settled = cycle > walk_end[0] and not self.flex_buckets
                payload = self.counts_payload(counts, len(expected)) | int(not settled) << 95
                self.records[value] = self.records[value][:3] + (payload,)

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
        if word["eof"]:
            if not word["crc_ok"]:
                for bucket in written[link]:
                    state = close_time.get(bucket)
                    if state is not None and state >= low:
                        raise CaseError("status at %d races the close of bucket %04x" % (word["send"], bucket))
                    if state is None and ref.bucket_age(self.capture_at(high).bucket, bucket) >= model.close_age:
                        raise CaseError("status at %d races the close of bucket %04x" % (word["send"], bucket))
            written[link].clear()
            return model.word(link, eof=True, crc_ok=word["crc_ok"])
        header = not model.in_frame[link] or model.remaining[link] == 0
        if not header and ref.split_hit(word["data"])[2] != 0:
            first, bucket = self.verdict(model, word["data"], low)
            last, _ = self.verdict(model, word["data"], high)
            if first != last:
                raise CaseError("hit at %d is %s or %s by latency" % (word["send"], first, last))
        outcome = model.word(link, word["data"])
        if outcome in ("late", "early", "overflow"):
            counts[outcome] += 1
        if outcome == "accept":
            written[link].add(ref.remap(ref.split_hit(word["data"])[0], model.mapping)[0])
        return outcome

    @staticmethod
    def counts_payload(counts, announcements):
        return (counts["late"] | counts["early"] << 16 | counts["overflow"] << 32
                | counts["frame_drop"] << 48 | announcements << 64)

    # output

    def write(self):
        self.expect()
        end = max(self.cycle, max(record[0] for record in self.records)) + 200
        self.record(end, OP_END, self.counts_payload(self.counts, len(self.expected)))
        lines = ["// generated by tests/gen_cases.py, do not edit",
                 "// case %s: %d announcements, %d rx words, %d cycles" % (
                     self.name, len(self.expected), len(self.words), end)]
        for cycle, _, opcode, payload in sorted(self.records, key=lambda record: (record[0], record[1])):
            lines.append(line(opcode, cycle, payload))
        for item in self.expected:
            if item["flex"]:
                hits = item["hits"]
                payload = item["bucket"] | len(hits) << 16 | 1 << 24 | len(hits) << 28
            else:
                window = item["window"]
                hits = [] if item["drop"] else window.hits
                payload = (window.bucket | window.count << 16 | window.flags << 20
                           | int(item["drop"]) << 23 | len(hits) << 28)
            lines.append(line(OP_ANN, 0, payload))
            for hit in hits:
                lines.append(line(OP_HIT, 0, hit))
        os.makedirs(CASES, exist_ok=True)
        with open(os.path.join(CASES, "part_%s.hex" % self.name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return len(self.expected), end


def line(opcode, cycle, payload):
    return "%02x%06x%024x" % (opcode, cycle, payload)


def flex_word(hit, link, mapping):
    timestamp, channel, charge = ref.split_hit(hit)
    return ref.merge_hit(ref.remap(timestamp, mapping)[1], link, channel, charge)


def close_all(case, mapping, buckets=70):
    """Move the mapping forward so that every open window closes, and let the merge finish."""
    mapping = ref.Mapping((mapping.phase + (buckets << 24)) & ((1 << 40) - 1), mapping.time, mapping.rate)
    case.wait(LATENCY_MAX)
    case.set_map(mapping)
    case.wait(buckets + 80)
    return mapping


# cases

def case_remap():
    case = Case("remap", 11, ref.Mapping(0xFF00 << 24, 0))
    rates = [ref.RATE_NOMINAL, ref.RATE_NOMINAL + 0x1F00, ref.RATE_NOMINAL - 0x1F00,
             0xFFFFFF, 0x800000, 0x000400, 0x000001]
    bucket = 0xFF80
    link = 0
    for rate in rates:
        fraction = case.random.randrange(1 << 24)
        if rate < 0x10000:
            fraction = (1 << 24) - 1 - case.random.randrange(1 << 12)
        mapping = ref.Mapping((bucket << 24) | fraction, case.random.randrange(1 << 14), rate)
        stamps = []
        for age in (-2, -1, 0, 1, 7, 30, 59, 60):
            try:
                edge = case.stamp(mapping, age, 0.0)
            except CaseError:
                continue
            stamps += [(edge + offset) & 0x3FFFF for offset in range(-16, 16)]
        for difference in (-(1 << 17), (1 << 17) - 1, -1, 1, 0):
            stamps.append(((mapping.time << 4) + difference) & 0x3FFFF)
        bucket = run_rounds(case, mapping, stamps, link)
        link ^= 1

    # arithmetic shift rounds toward minus infinity
    for difference, rate in ((-3, ref.RATE_NOMINAL | 1), (-17, 0xFFFFFF), (-(1 << 16) + 5, 0x000401),
                             (-(1 << 17) + 1, 0x000203), (-(1 << 17), 0x000081), (5, 0x000203)):
        product = difference * rate
        fraction = (-1 - (product >> 4)) % (1 << 24)
        mapping = ref.Mapping((bucket << 24) | fraction, case.random.randrange(1 << 14), rate)
        timestamp = ((mapping.time << 4) + difference) & 0x3FFFF
        bucket = run_rounds(case, mapping, [timestamp, timestamp], link)
        link ^= 1
    return case


def run_rounds(case, mapping, stamps, link):
    """Send the hits in rounds of at most eight a bucket, one mapping a round; returns the next base bucket."""
    rounds = []
    for timestamp in stamps:
        bucket = ref.remap(timestamp, mapping)[0]
        for hits in rounds:
            buckets = [ref.remap(other, mapping)[0] for other in hits]
            if buckets.count(bucket) < ref.BIN_WORDS and (bucket in buckets or len(set(buckets)) < 6):
                hits.append(timestamp)
                break
        else:
            rounds.append([timestamp])
    step = 70
    for number, timestamps in enumerate(rounds):
        shifted = ref.Mapping((mapping.phase + ((number * step) << 24)) & ((1 << 40) - 1), mapping.time, mapping.rate)
        case.set_map(shifted)
        case.wait(8)
        case.cycle = case.frames(link, [case.hit(timestamp) for timestamp in timestamps])
        case.wait(LATENCY_MAX)
    last = ref.Mapping((mapping.phase + ((len(rounds) * step) << 24)) & ((1 << 40) - 1), mapping.time, mapping.rate)
    case.set_map(last)
    case.wait(step + 60)
    case.check()
    return (last.bucket + 8) & 0xFFFF


def case_close_age_run():
    case = None
    for close_age, base in ((61, 0x1200), (8, 0x7FF0), (40, 0xFFF0)):
        mapping = ref.Mapping(base << 24 | 0x400000, 0x3F00, ref.RATE_NOMINAL)
        if case is None:
            case = Case("close_age", 23, mapping, close_age)
        else:
            case.reset(close_age, mapping)
        ages = [close_age - 1, close_age, close_age + 1, 0, -1, -2, -3, close_age + 300, -40, close_age // 2]
        hits0 = [case.hit(case.stamp(mapping, age, 0.3)) for age in ages]
        hits1 = [case.hit(case.stamp(mapping, age, 0.8)) for age in reversed(ages)]
        start = case.cycle
        end = case.frame(0, hits0, start=start, gap=3)
        case.cycle = max(end, case.frame(1, hits1, start=start + 1, gap=3))
        case.wait(LATENCY_MAX)
        case.check()
        mapping = close_all(case, mapping)
        case.check()

    # close and accept in the same cycle, as the mapping advances
    mapping = ref.Mapping(0x2000 << 24, 0x0100, ref.RATE_NOMINAL)
    case.reset(CASE_CLOSE_AGE, mapping)
    start = case.cycle
    buckets = []
    for group, lead in enumerate((4, 8, 12, 16, 22, 30)):
        bucket = (mapping.bucket + 30 + 12 * group) & 0xFFFF
        crossing = start + int(((bucket + 61 - mapping.bucket) << 24) / mapping.rate) + 1
        crossing += -crossing % 4 + MAP_CAPTURE
        age = ref.bucket_age(mapping.bucket, bucket)
        hits = [case.hit(case.stamp(mapping, age, 0.1 + 0.1 * number)) for number in range(8)]
        buckets.append((bucket, crossing - lead - 12, hits))
    cycle = case.cycle
    nco_end = max(first for _, first, _ in buckets) + 120
    for bucket, first, hits in buckets:
        case.flex_buckets[bucket] = [flex_word(hit, number % 2, mapping) for number, hit in enumerate(hits)]
        case.frame(0, hits[0::2], start=first, gap=6, flex=True)
        case.frame(1, hits[1::2], start=first + 3, gap=6, flex=True)
    case.cycle = cycle
    mapping = case.run_nco(mapping, nco_end - cycle)
    case.wait(60)
    case.check()
    return case


def case_crc():
    close_age = CASE_CLOSE_AGE

    # one failed frame over windows that close before its status and windows still open
    mapping = ref.Mapping(0x4000 << 24 | 0x123456, 0x0200, ref.RATE_NOMINAL)
    case = Case("crc", 37, mapping, close_age)
    ages = [close_age - 1, close_age - 2, 10, 10, 0, 25]
    hits = [case.hit(case.stamp(mapping, age, 0.5)) for age in ages]
    status = case.frame(0, hits, gap=2, status_delay=LATENCY_MAX + 40)
    case.cycle += LATENCY_MAX + 4
    mapping = ref.Mapping(mapping.phase + (2 << 24), mapping.time, mapping.rate)
    case.set_map(mapping)
    case.cycle = status + LATENCY_MAX
    hits = [case.hit(case.stamp(mapping, age, 0.4)) for age in (12, 30, 31)]
    case.cycle = case.frame(1, hits, gap=2, crc_ok=False) + LATENCY_MAX
    hits = [case.hit(case.stamp(mapping, age, 0.6)) for age in (2, 27)]
    case.cycle = case.frame(1, hits, gap=2, crc_ok=True) + LATENCY_MAX
    hits = [case.hit(case.stamp(mapping, age, 0.7)) for age in (5, 12)]
    case.cycle = case.frame(0, hits, gap=2, crc_ok=False) + LATENCY_MAX
    case.check()
    mapping = close_all(case, mapping)
    case.check()

    # failed frames queued in the link buffer behind a stalled sorter
    case.hold(True)
    mapping = ref.Mapping(mapping.phase + (2 << 24), mapping.time, mapping.rate)
    case.set_map(mapping)
    case.wait(8)
    blocker = (mapping.bucket - 50) & 0xFFFF
    case.cycle = case.frame(0, [case.hit(case.stamp(mapping, 50, 0.5))]) + LATENCY_MAX
    step = ref.bucket_age((blocker + 62) & 0xFFFF, mapping.bucket)
    mapping = ref.Mapping(mapping.phase + (step << 24), mapping.time, mapping.rate)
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
    mapping = ref.Mapping(0x0FF0 << 24 | 0x800000, 0x1000, ref.RATE_NOMINAL)
    case = Case("overflow", 41, mapping)
    plan = [(5, 8, True), (9, 9, True), (14, 11, True), (20, 10, False), (33, 1, True)]
    for age, count, good in plan:
        hits = [case.hit(case.stamp(mapping, age, 0.05 + 0.9 * number / count)) for number in range(count)]
        first = hits[0::2]
        second = hits[1::2]
        start = case.cycle
        end = case.frame(0, first, start=start, gap=4)
        end = max(end, case.frame(1, second, start=start + 2, gap=4, crc_ok=good))
        case.cycle = end + LATENCY_MAX
        case.check()

    # both links deliver in the same cycles, link 0 goes first
    hits = [case.hit(case.stamp(mapping, 40, 0.1 + 0.1 * number)) for number in range(6)]
    start = case.cycle
    end = case.frame(0, hits[0::2], start=start, gap=4)
    case.cycle = max(end, case.frame(1, hits[1::2], start=start, gap=4)) + LATENCY_MAX + 8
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
    mapping = ref.Mapping(0x5500 << 24 | 0x200000, 0x2222, ref.RATE_NOMINAL)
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
    step = CASE_CLOSE_AGE - min(ages)
    mapping = ref.Mapping(mapping.phase + (step << 24), mapping.time, mapping.rate)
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
    mapping = ref.Mapping(mapping.phase + ((ref.DIR_DEPTH - ref.LEAD - 50) << 24), mapping.time, mapping.rate)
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


def case_sort():
    rate = ref.RATE_NOMINAL + 0x0321
    mapping = ref.Mapping(0xFFE0 << 24 | 0x9ABCDE, 0x3E00, rate)
    case = Case("sort", 67, mapping)
    cycles = 3600
    start = case.cycle + -case.cycle % 4
    traffic_end = start + cycles - 200
    placed = []
    for link in (0, 1):
        cycle = start + 16
        while cycle < traffic_end - 80:
            count = case.random.randrange(1, 15)
            hits = []
            sends = []
            cycle += 1
            for _ in range(count):
                cycle += case.random.randrange(2, 9)
                sends.append(cycle)
            now = mapping.advanced(cycle - start)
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
                    timestamp = (((send - start - delay + mapping.time) << 4) + case.random.randrange(16)) & 0x3FFFF
                    bucket = ref.remap(timestamp, now)[0]
                    if any(other_bucket == bucket and other_link != link and abs(other_send - send) < 12
                           for other_send, other_link, other_bucket in placed):
                        continue
                    if sum(1 for _, _, other in placed if other == bucket) >= 9:
                        continue
                    word = case.hit(timestamp)
                    placed.append((send, link, bucket))
                    break
                if word is not None:
                    hits.append((send, word))
            if not hits:
                continue
            youngest = min(ref.bucket_age(now.bucket, ref.remap(ref.split_hit(word)[0], now)[0]) for _, word in hits)
            oldest = max(ref.bucket_age(now.bucket, ref.remap(ref.split_hit(word)[0], now)[0]) for _, word in hits)
            good = not (0 <= youngest and oldest < 34 and case.random.random() < 0.2)
            header = hits[0][0] - 1
            case.rx(link, header, ref.header_word(len(hits)))
            for send, word in hits:
                case.rx(link, send, word)
            case.rx(link, hits[-1][0] + 1, eof=True, crc_ok=good)
            cycle = hits[-1][0] + 2
    case.cycle = start
    mapping = case.run_nco(mapping, cycles)
    case.wait(LATENCY_MAX)
    case.check()
    close_all(case, mapping)
    case.check()
    return case


def jump(case, mapping, bucket):
    """Move the mapping forward to a bucket, after the last hits are sorted, and let every window merge."""
    step = ref.bucket_age(bucket, mapping.bucket)
    mapping = ref.Mapping((mapping.phase + (step << 24)) & ((1 << 40) - 1), mapping.time, mapping.rate)
    case.wait(LATENCY_MAX + 8)
    case.set_map(mapping)
    case.wait(step + 200)
    return mapping


def send_hits(case, link, hits, crc_ok=True):
    """Send hits in whole frames, one after the other; returns the cycle after the last status."""
    for first in range(0, len(hits), ref.MAX_FRAME_HITS):
        case.cycle = case.frame(link, hits[first:first + ref.MAX_FRAME_HITS], gap=1, crc_ok=crc_ok)
    return case.cycle


def case_mask():
    # each round puts the entries of seven young and seven old buckets in one failed frame
    young_ages = range(0, 7)
    old_ages = range(50, 57)
    advance = 16
    mapping = ref.Mapping(0x3000 << 24 | 0x400000, 0x0800, ref.RATE_NOMINAL)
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
        mapping = ref.Mapping(mapping.phase + (advance << 24), mapping.time, mapping.rate)
        case.set_map(mapping)
        case.wait(100)

        # the other link fills every entry the failed frame did not write
        taken = {(first.bucket - age) % ref.DIR_DEPTH for age in ages}
        fill = [age - 64 + advance for age in old_ages]
        fill += [age for age in range(-ref.LEAD, CASE_CLOSE_AGE)
                 if (mapping.bucket - age) % ref.DIR_DEPTH not in taken]
        case.random.shuffle(fill)
        send_hits(case, other, [case.hit(case.stamp(mapping, age, 0.2 + 0.6 * case.random.random())) for age in fill])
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
    mapping = ref.Mapping(0x6100 << 24 | 0x300000, 0x1500, ref.RATE_NOMINAL)
    case = Case("drop", 79, mapping)
    for link in (0, 1):
        other = 1 - link

        # a hit for a closed window that waits for its grant stalls the sorter
        case.hold(True)
        case.cycle = case.frame(other, [case.hit(case.stamp(mapping, 50, 0.5))]) + LATENCY_MAX
        mapping = ref.Mapping(mapping.phase + (14 << 24), mapping.time, mapping.rate)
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
    mapping = ref.Mapping(0x0A00 << 24 | 0x700000, 0x0333, ref.RATE_NOMINAL)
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
                end = max(end, case.frame(link, hits, start=start + link, gap=gap))
            case.cycle = end + LATENCY_MAX + 8
            if number == 4:
                case.hold(True)
            mapping = ref.Mapping(mapping.phase + (45 << 24), mapping.time, mapping.rate)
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
    mapping = ref.Mapping(0xC000 << 24 | 0x500000, 0x2A00, ref.RATE_NOMINAL)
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
            mapping = ref.Mapping((mapping.phase + (21900 << 24)) & ((1 << 40) - 1), mapping.time, mapping.rate)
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
    builders = [case_remap, case_sort, case_close_age_run, case_crc, case_overflow, case_reuse, case_mask,
                case_drop, case_gating, case_wrap]
    for builder in builders:
        case = builder()
        announcements, cycles = case.write()
        print("%-10s %4d announcements %6d cycles  late %d early %d overflow %d" % (
            case.name, announcements, cycles, case.counts["late"], case.counts["early"], case.counts["overflow"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
