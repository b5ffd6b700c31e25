#!/usr/bin/env python3
import argparse
import bisect
import random
import sys
from collections import deque
from dataclasses import dataclass, field

# BLOCK CONSTANTS
PAGES = 128
CHANNELS_BUILT = 384
ROW_BYTES = 16
SEGMENT_ROWS = 2
HOST_ROUND_TRIP = 820
SLOT_BYTES_PER_CYCLE = 4.0
CHANNEL_LIMIT_BYTES_PER_CYCLE = 1.0

# PIPELINE TIMING, CORE CYCLES
REFILL_WRITE_DELAY = 8      # pick to segment write request
HEADER_PARSE_DELAY = 2
DECISION_DELAY = 2          # request to underrun decision (n+2)
MACRO_READ_DELAY = 3        # request to segment macro read (n+3)

CHUNK_CODES = {32: 0, 64: 1, 128: 2}


@dataclass
class RateClass:
    depth: int = 1
    chunk: int = 32
    trigger: int = 1

    def register(self):
        return (min(self.depth, 63) & 0x3F) | (CHUNK_CODES[self.chunk] << 8) | ((self.trigger & 3) << 12)


@dataclass
class Workload:
    channels: int = 512
    active: list = None           # channels the framer requests, in calendar order
    frame_min: int = 64
    frame_max: int = 1518
    frames_per_channel: int = 0   # 0 for an endless chain
    ring_bytes: int = 0           # 0 for contiguous records, else a link record closes each ring
    host_latency: int = 800
    cycles: int = 50000
    warmup: int = 10000
    slot_gap: int = 2             # cycles between framer requests
    classes: dict = field(default_factory=lambda: {0: RateClass(1, 32, 1)})
    channel_class: dict = field(default_factory=dict)
    stop_slots: dict = field(default_factory=dict)  # channel -> cycle after which it gets no slot
    page_at_fetch: bool = False   # the first rule: a fetch takes its page, no reservation limit
    deep_page_limit: int = 76     # pages beyond each channel's first, 0 for no limit
    start_spacing: int = 8        # cycles between the starts of consecutive channels
    open_frames_first: bool = False
    max_outstanding: int = 256    # reads outstanding, the engine's FIFO, 0 for no limit
    start_limit: int = 160        # header reads and first fetches outstanding, 0 for no limit
    carry_header: bool = True     # the last data read of a frame also reads the next record
    trigger_first: bool = False   # the earlier rule: the trigger also holds a frame's first fetch
    repeat_row_at: int = 0        # fault injection for the scoreboard self-test
    seed: int = 1


# Each channel counts with its shortest frame, which costs one round trip, or two when the next
# header is read alone.
def full_rate_sum(shortest_lengths, header_alone=False):
    cost = HOST_ROUND_TRIP * (2 if header_alone else 1)
    return sum(min(CHANNEL_LIMIT_BYTES_PER_CYCLE, length / cost) for length in shortest_lengths)


# HOST MEMORY

class HostChain:
    def __init__(self, channel, workload, rng):
        self.rng = rng
        self.workload = workload
        self.base = (channel << 24) + 16 * rng.randrange(256)
        self.records = {}
        self.next_address = self.base
        self.frames = 0
        self.first = self.base
        self._extend()

    def _extend(self):
        workload = self.workload
        address = self.next_address
        if workload.frames_per_channel and self.frames >= workload.frames_per_channel:
            self.records[address] = ("stop", 0)
            self.next_address = None
            return
        length = self.rng.randint(workload.frame_min, workload.frame_max)
        size = 16 + (length + 15) // 16 * 16
        if workload.ring_bytes and address + size + 16 > self.base + workload.ring_bytes:
            self.records[address] = ("link", self.base)
            self.next_address = self.base
            return
        self.records[address] = ("frame", length)
        self.frames += 1
        self.next_address = address + size

    def header(self, address):
        while address not in self.records:
            if self.next_address is None:
                return ("stop", 0)
            self._extend()
        record = self.records[address]
        if record[0] == "link":
            for key in [a for a in self.records if a != address]:
                del self.records[key]
        return record


# SUPPORT CLASSES

class ReadySet:
    def __init__(self):
        self.items = []
        self.members = set()

    def add(self, channel):
        if channel not in self.members:
            self.members.add(channel)
            bisect.insort(self.items, channel)

    def discard(self, channel):
        if channel in self.members:
            self.members.remove(channel)
            del self.items[bisect.bisect_left(self.items, channel)]

    def next_after(self, pointer):
        if not self.items:
            return None
        index = bisect.bisect_right(self.items, pointer)
        return self.items[index] if index < len(self.items) else self.items[0]


class Page:
    __slots__ = ("number", "channel", "seq", "frame_start", "rows", "landed", "copied", "fetched")

    def __init__(self, number):
        self.number = number
        self.rows = None
        self.landed = 0
        self.copied = 0


class ModelError(Exception):
    pass


# TRANSACTION MODEL

class Model:
    def __init__(self, workload):
        self.w = workload
        w = workload
        self.rng = random.Random(w.seed)
        n = w.channels
        self.chains = [HostChain(c, w, self.rng) for c in range(n)]
        self.klass = [w.classes[w.channel_class.get(c, 0)] for c in range(n)]
        self.active = list(range(n)) if w.active is None else list(w.active)

        # engine state
        self.state = ["stopped"] * n  # stopped, header, header_wait, data, parked
        self.pointer = [self.chains[c].first for c in range(n)]
        self.bytes_left = [0] * n
        self.frame_length = [0] * n
        self.frame_offset = [0] * n
        self.seq = [-1] * n
        self.held = [0] * n
        self.header_ready = ReadySet()
        self.data_ready = ReadySet()
        self.continue_ready = ReadySet()
        self.engine_pointer = n - 1
        self.deep_count = 0
        self.free = deque(range(PAGES))
        self.pages = [Page(p) for p in range(PAGES)]
        self.outstanding = 0
        self.outstanding_peak = 0
        self.starts = 0               # header reads and first fetches outstanding
        self.landing_queue = deque()  # reads waiting for a page when pages are taken at landing

        # refill state
        self.chain = [deque() for _ in range(n)]
        self.copying = [False] * n
        self.refill_ready = ReadySet()
        self.refill_pointer = n - 1

        # slot reader state
        self.rows = [deque() for _ in range(n)]   # valid rows: [seq, word, words, last, physical]
        self.write_row = [0] * n
        self.words = [0] * n
        self.frame_open = [False] * n
        self.dropping = [False] * n

        # framer scoreboard
        self.expect = [None] * n
        self.last_seq = [-1] * n

        # events by cycle
        self.events = {}
        self.read_macro = {}

        # figures
        self.cycle = 0
        self.figures = dict(slot_words=0, idles=0, underruns=0, aborts=0, requests=0,
                            free_empty_skips=0, free_empty_cycles=0, engine_slots=0,
                            frames_done=0, pages_sum=0, pages_peak=0,
                            write_waits=0)
        self.lifetimes = []
        self.pages_peak_all = 0
        for c in range(n):
            self.at(c * w.start_spacing, ("start", c))

    def at(self, cycle, item):
        self.events.setdefault(cycle, []).append(item)

    def in_window(self):
        return self.cycle >= self.w.warmup

    # ENGINE

    def segment_words(self, channel):
        return self.words[channel]

    def update_engine(self, c):
        klass = self.klass[c]
        eligible = (self.state[c] == "data" and self.held[c] < max(1, min(klass.depth, 32)))
        # Words left at a frame start belong to the previous frame.
        if eligible and klass.depth <= 1 and (self.frame_offset[c] > 0 or self.w.trigger_first):
            eligible = self.segment_words(c) <= klass.trigger
        if eligible:
            self.data_ready.add(c)
        else:
            self.data_ready.discard(c)
        if eligible and self.frame_offset[c] > 0:
            self.continue_ready.add(c)
        else:
            self.continue_ready.discard(c)

    def engine_slot(self):
        self.figures["engine_slots"] += self.in_window()
        if self.w.page_at_fetch:
            no_page = not self.free
            if no_page and self.data_ready.items:
                self.figures["free_empty_skips"] += self.in_window()
        else:
            # FREE_EMPTY under the landing rule: a landing waits for a page
            no_page = False
            if self.landing_queue:
                self.figures["free_empty_skips"] += self.in_window()
        if no_page and self.in_window():
            self.figures["free_empty_cycles"] += 1
        if self.w.max_outstanding and self.outstanding >= self.w.max_outstanding:
            return
        # Above the start limit only frames already being sent may fetch.
        starting = not (self.w.start_limit and self.starts >= self.w.start_limit)
        pick_header = self.header_ready.next_after(self.engine_pointer) if starting else None
        pick_data = None if no_page else self.next_data(starting)
        choice = None
        if self.w.open_frames_first and pick_data is not None and self.frame_offset[pick_data] > 0:
            pick_header = None
        for candidate in (pick_header, pick_data):
            if candidate is None:
                continue
            if choice is None or (candidate - self.engine_pointer - 1) % self.w.channels < (choice - self.engine_pointer - 1) % self.w.channels:
                choice = candidate
        if choice is None:
            return
        self.engine_pointer = choice
        if self.state[choice] == "header":
            self.request_header(choice)
        else:
            self.request_data(choice)

    def next_data(self, starting=True):
        pick = None
        if self.w.open_frames_first or not starting:
            pick = self.continue_ready.next_after(self.engine_pointer)
            if pick is not None and self.dropping[pick]:
                pick = None
        if pick is None and starting:
            pick = self.data_ready.next_after(self.engine_pointer)
        limit = self.w.deep_page_limit
        if pick is None or not limit or self.deep_count < limit:
            return pick
        if not starting:
            return None
        # over the limit only channels holding no page may fetch
        for c in self.data_ready.items[bisect.bisect_right(self.data_ready.items, self.engine_pointer):] + \
                self.data_ready.items:
            if self.held[c] == 0:
                return c
        return None

    def request_header(self, c):
        self.state[c] = "header_wait"
        self.header_ready.discard(c)
        self.outstanding += 1
        self.starts += 1
        self.at(self.cycle + self.w.host_latency + HEADER_PARSE_DELAY, ("header", c))

    def header_lands(self, c, carried=False):
        if not carried:
            self.outstanding -= 1
            self.starts -= 1
        kind, value = self.chains[c].header(self.pointer[c])
        if kind == "frame" and value > 0:
            self.seq[c] += 1
            self.frame_length[c] = value
            self.bytes_left[c] = value
            self.frame_offset[c] = 0
            self.pointer[c] += 16
            self.state[c] = "data"
        elif kind == "link":
            self.pointer[c] = value
            self.state[c] = "header"
            self.header_ready.add(c)
        else:
            self.state[c] = "parked"
        self.update_engine(c)

    def request_data(self, c):
        klass = self.klass[c]
        address = self.pointer[c]
        size = min(klass.chunk, (self.bytes_left[c] + 15) // 16 * 16, 4096 - address % 4096)
        offset = self.frame_offset[c]
        used = min(size, self.bytes_left[c])
        total_words = (self.frame_length[c] + 7) // 8
        rows = []
        for row in range(offset // ROW_BYTES, (offset + size) // ROW_BYTES):
            first = 2 * row
            count = min(2, total_words - first)
            rows.append((self.seq[c], first, count, first + count == total_words))
        page = None
        if self.w.page_at_fetch:
            page = self.take_page(c)
        self.held[c] += 1
        if self.held[c] >= 2:
            self.deep_count += 1
        self.bytes_left[c] -= used
        self.frame_offset[c] += size
        self.pointer[c] += size // 16 * 16
        carried = False
        if self.bytes_left[c] == 0:
            # The next record rides on the burst while it stays within 8 beats and its 4 KB.
            carried = self.w.carry_header and size < 128 and (address + size) % 4096 != 0
            self.state[c] = "header_wait" if carried else "header"
            if not carried:
                self.header_ready.add(c)
        read = (c, self.seq[c], offset == 0, rows, self.cycle, carried)
        self.outstanding += 1
        self.starts += offset == 0
        if self.in_window():
            self.outstanding_peak = max(self.outstanding_peak, self.outstanding)
        self.at(self.cycle + self.w.host_latency, ("data", page, read))
        self.update_engine(c)

    def take_page(self, c):
        number = self.free.popleft()
        page = self.pages[number]
        page.channel = c
        page.fetched = self.cycle
        page.rows = None
        self.chain[c].append(page)
        return page

    def data_lands(self, page, read):
        if page is None:
            self.landing_queue.append(read)
            self.drain_landing()
            return
        self.place(page, read)

    def drain_landing(self):
        # Pages taken at landing stall the single-ID read stream while the free list is empty.
        while self.landing_queue and self.free:
            read = self.landing_queue.popleft()
            page = self.take_page(read[0])
            page.fetched = self.cycle
            self.place(page, read)

    def place(self, page, read):
        c, seq, frame_start, rows, fetched, carried = read
        self.outstanding -= 1
        self.starts -= frame_start
        page.seq = seq
        page.frame_start = frame_start
        page.rows = rows
        page.landed = 0
        page.copied = 0
        for index in range(len(rows)):
            self.at(self.cycle + 1 + index, ("row", page))
        if rows[-1][3]:
            self.figures["frames_done"] += self.in_window()
        if carried:
            self.header_lands(c, carried=True)

    def row_lands(self, page):
        page.landed += 1
        self.update_refill(page.channel)

    # REFILL

    def update_refill(self, c):
        chain = self.chain[c]
        ready = (not self.copying[c] and chain and chain[0].rows is not None
                 and chain[0].landed > chain[0].copied
                 and (len(self.rows[c]) < SEGMENT_ROWS or self.dropping[c]))
        if ready:
            self.refill_ready.add(c)
        else:
            self.refill_ready.discard(c)

    def refill_pick(self):
        c = self.refill_ready.next_after(self.refill_pointer)
        if c is None:
            return
        self.refill_pointer = c
        page = self.chain[c][0]
        if self.dropping[c] and page.frame_start and page.copied == 0:
            self.dropping[c] = False
        row = page.rows[page.copied]
        page.copied += 1
        self.copying[c] = True
        self.refill_ready.discard(c)
        self.at(self.cycle + REFILL_WRITE_DELAY, ("write", c, page, row))

    def refill_write(self, c, page, row):
        physical = self.write_row[c]
        macro = 2 * (c >> 8) + physical
        if self.read_macro.get(self.cycle) == macro:
            self.figures["write_waits"] += 1
            self.at(self.cycle + 1, ("write", c, page, row))
            return
        if page.copied == len(page.rows):
            self.free_page(page)
        self.at(self.cycle + 1, ("valid", c, row, physical))

    def free_page(self, page):
        c = page.channel
        self.chain[c].popleft()
        if self.held[c] >= 2:
            self.deep_count -= 1
        self.held[c] -= 1
        page.rows = None
        if self.in_window():
            self.lifetimes.append(self.cycle - page.fetched)
        self.free.append(page.number)
        self.update_engine(c)
        if self.landing_queue:
            self.drain_landing()

    def row_valid(self, c, row, physical):
        self.copying[c] = False
        if not self.dropping[c]:
            seq, first, count, last = row
            self.rows[c].append([seq, first, count, last, physical])
            if self.w.repeat_row_at and self.cycle >= self.w.repeat_row_at:
                self.rows[c].append([seq, first, count, last, physical])
                self.w.repeat_row_at = 0
            self.write_row[c] ^= 1
            self.words[c] += count
        self.update_refill(c)
        self.update_engine(c)

    # SLOT READER

    def decide(self, c):
        rows = self.rows[c]
        self.figures["requests"] += self.in_window()
        if rows:
            row = rows[0]
            seq, word, count, last, physical = row
            self.read_macro[self.cycle + MACRO_READ_DELAY - DECISION_DELAY] = 2 * (c >> 8) + physical
            eop = last and count == 1
            if word == 0 and self.frame_open[c]:
                self.respond(c, "abort")
                self.frame_open[c] = False
                return
            self.respond(c, "data", (seq, word, eop))
            self.frame_open[c] = not eop
            self.words[c] -= 1
            if count == 1:
                rows.popleft()
                self.update_refill(c)
            else:
                row[1] += 1
                row[2] -= 1
            self.update_engine(c)
        elif self.frame_open[c]:
            self.frame_open[c] = False
            self.dropping[c] = True
            self.figures["underruns"] += self.in_window()
            self.respond(c, "abort")
            self.update_refill(c)
        else:
            self.respond(c, "idle")

    def respond(self, c, kind, data=None):
        window = self.in_window()
        if kind == "idle":
            self.figures["idles"] += window
            return
        if kind == "abort":
            self.figures["aborts"] += window
            if self.expect[c] is None:
                raise ModelError(f"cycle {self.cycle}: channel {c} abort outside a frame")
            self.last_seq[c] = self.expect[c][0]
            self.expect[c] = None
            return
        seq, word, eop = data
        if self.expect[c] is None:
            if word != 0 or seq != self.last_seq[c] + 1:
                raise ModelError(f"cycle {self.cycle}: channel {c} got frame {seq} word {word}, "
                                 f"expected the start of frame {self.last_seq[c] + 1}")
        elif (seq, word) != self.expect[c]:
            raise ModelError(f"cycle {self.cycle}: channel {c} got frame {seq} word {word}, expected {self.expect[c]}")
        self.figures["slot_words"] += window
        if eop:
            self.expect[c] = None
            self.last_seq[c] = seq
        else:
            self.expect[c] = (seq, word + 1)

    # CYCLE LOOP

    def run(self):
        w = self.w
        calendar = self.active
        slot_index = 0
        framer_phase = 1
        for cycle in range(w.cycles):
            self.cycle = cycle
            items = self.events.pop(cycle, ())
            valid_sets = []
            decisions = []
            for item in items:
                kind = item[0]
                if kind == "row":
                    self.row_lands(item[1])
                elif kind == "data":
                    self.data_lands(item[1], item[2])
                elif kind == "header":
                    self.header_lands(item[1])
                elif kind == "start":
                    self.state[item[1]] = "header"
                    self.header_ready.add(item[1])
                elif kind == "write":
                    self.refill_write(item[1], item[2], item[3])
                elif kind == "valid":
                    valid_sets.append(item)
                else:
                    decisions.append(item[1])
            for item in valid_sets:
                self.row_valid(item[1], item[2], item[3])
            if cycle % 2 == 0:
                self.refill_pick()
            else:
                self.engine_slot()
            for c in decisions:
                self.decide(c)
            self.read_macro.pop(cycle - 1, None)
            if cycle % w.slot_gap == framer_phase % w.slot_gap and calendar:
                for _ in range(len(calendar)):
                    c = calendar[slot_index % len(calendar)]
                    slot_index += 1
                    if cycle <= w.stop_slots.get(c, w.cycles):
                        self.at(cycle + DECISION_DELAY, ("decide", c))
                        break
            if self.in_window():
                in_use = PAGES - len(self.free)
                self.figures["pages_sum"] += in_use
                self.figures["pages_peak"] = max(self.figures["pages_peak"], in_use)
            self.pages_peak_all = max(self.pages_peak_all, PAGES - len(self.free))
        return self.report()

    def report(self):
        f = dict(self.figures)
        window = self.w.cycles - self.w.warmup
        f["window_cycles"] = window
        f["pages_mean"] = f.pop("pages_sum") / window
        f["pages_peak_all"] = self.pages_peak_all
        f["outstanding_peak"] = self.outstanding_peak
        if self.lifetimes:
            f["lifetime_mean"] = sum(self.lifetimes) / len(self.lifetimes)
            f["lifetime_min"] = min(self.lifetimes)
            f["lifetime_max"] = max(self.lifetimes)
            f["page_rate"] = len(self.lifetimes) / window
        f["bytes_per_cycle"] = 8 * f["slot_words"] / window
        return f


# WORKLOADS

def sustained(trigger=1, **options):
    options.setdefault("channels", CHANNELS_BUILT)
    return Workload(classes={0: RateClass(1, 32, trigger)}, **options)


def four_channels(depth=20, chunk=128, **options):
    return Workload(channels=4, frame_min=1518, frame_max=1518, classes={0: RateClass(depth, chunk, 0)}, **options)


def equal_channels(channels, depth, chunk, trigger, **options):
    options.setdefault("cycles", 60000)
    options.setdefault("warmup", 20000)
    return Workload(channels=channels, classes={0: RateClass(depth, chunk, trigger)}, **options)


def short_frames(depth=1, chunk=32, trigger=1, **options):
    options.setdefault("channels", CHANNELS_BUILT)
    return Workload(frame_min=65, frame_max=65, classes={0: RateClass(depth, chunk, trigger)}, **options)


def stalled_deep(stop=10000, **options):
    options.setdefault("channels", CHANNELS_BUILT)
    n = options["channels"]
    deep = [0, n // 4, n // 2, 3 * n // 4]
    return Workload(classes={0: RateClass(1, 32, 1), 1: RateClass(32, 128, 0)},
                    channel_class={c: 1 for c in deep}, stop_slots={c: stop for c in deep}, **options)


REPORT_KEYS = ["slot_words", "window_cycles", "underruns", "idles", "aborts", "pages_mean", "pages_peak",
               "free_empty_skips", "engine_slots", "lifetime_mean", "lifetime_min", "lifetime_max",
               "page_rate", "outstanding_peak", "bytes_per_cycle", "write_waits"]


def print_report(title, workload, figures):
    classes = ", ".join(f"CLASS{k}=0x{v.register():08X}" for k, v in sorted(workload.classes.items()))
    print(title)
    print(f"  channels {workload.channels}, frames {workload.frame_min} to {workload.frame_max} bytes, "
          f"host latency {workload.host_latency}, start spacing {workload.start_spacing}, {classes}")
    for key in REPORT_KEYS:
        if key in figures:
            value = figures[key]
            text = f"{value:.3f}" if isinstance(value, float) else str(value)
            print(f"FIGURE {key} {text}")


# CHECKS FOR MAKE MODEL

def expect(condition, message, failures):
    print(("  pass  " if condition else "  FAIL  ") + message)
    if not condition:
        failures.append(message)


def full_rate(figures):
    return figures["slot_words"] == figures["window_cycles"] // 2


def run_checks():
    failures = []

    print("full-rate rule")
    expect(abs(full_rate_sum([1518] * 4) - 4.0) < 1e-9, "4 channels of 1,518-byte frames supply 4.0 bytes a cycle", failures)
    expect(full_rate_sum([1518] * 4, header_alone=True) < 4.0,
           "with every header read alone they supply 3.70, short of 4", failures)
    expect(full_rate_sum([1640] * 4, header_alone=True) >= 4.0, "4 channels of 1,640-byte frames reach 4 in any case", failures)
    expect(full_rate_sum([64] * 50) < 4.0, "50 channels of 64-byte frames supply 3.90 bytes a cycle, short of 4", failures)
    expect(full_rate_sum([64] * 52) >= 4.0, "52 channels of 64-byte frames reach 4 bytes a cycle", failures)
    expect(full_rate_sum([64] * 102, header_alone=True) < 4.0, "with every header read alone 102 channels are short", failures)
    expect(full_rate_sum([64] * 103, header_alone=True) >= 4.0, "and 103 reach 4 bytes a cycle", failures)
    expect(full_rate_sum([64] * 512, header_alone=True) >= 4.0, "the sustained workload meets the rule", failures)

    print("scoreboard")
    try:
        Model(sustained(cycles=12000, warmup=0, repeat_row_at=6000)).run()
        expect(False, "a repeated row is caught", failures)
    except ModelError as error:
        expect(True, f"a repeated row is caught ({error})", failures)

    fetch_rule = dict(page_at_fetch=True, deep_page_limit=0, max_outstanding=160, start_limit=0,
                      open_frames_first=True)

    print("sustained workload, 384 channels, CLASS0 = 0x00001001")
    f = Model(sustained()).run()
    expect(full_rate(f), f"data on every request ({f['slot_words']} of {f['window_cycles'] // 2})", failures)
    expect(f["underruns"] == 0, f"no underrun ({f['underruns']})", failures)
    expect(f["pages_mean"] < 32, f"pages mean {f['pages_mean']:.1f}, peak {f['pages_peak']}", failures)
    expect(abs(f["pages_mean"] - f["page_rate"] * f["lifetime_mean"]) < 3,
           f"Little's law: {f['page_rate']:.4f} pages a cycle x {f['lifetime_mean']:.0f} cycles = {f['pages_mean']:.1f} pages", failures)
    f = Model(sustained(**fetch_rule)).run()
    expect(not full_rate(f) and f["pages_mean"] > 110,
           f"with the page taken at the fetch it misses ({f['idles']} idles, {f['pages_mean']:.1f} pages)", failures)

    print("sustained workload with trigger 0 loses its slack")
    f = Model(sustained(trigger=0)).run()
    expect(f["underruns"] > 0, f"underruns appear ({f['underruns']})", failures)

    print("sustained workload with every channel started at once")
    f = Model(sustained(start_spacing=1)).run()
    expect(f["slot_words"] > 0.99 * f["window_cycles"] // 2,
           f"the start limit keeps it near full rate ({f['slot_words']} words, {f['underruns']} underruns)", failures)
    f = Model(sustained(start_spacing=1, **fetch_rule)).run()
    expect(f["slot_words"] > 0.99 * f["window_cycles"] // 2,
           f"so did open frames first with the page taken at the fetch ({f['slot_words']} words)", failures)

    print("four channels at one slot in four, CLASS0 = 0x00000214")
    f = Model(four_channels(ring_bytes=16384)).run()
    expect(full_rate(f), f"data on every request with 16 KB rings ({f['slot_words']} of {f['window_cycles'] // 2})", failures)
    expect(f["underruns"] == 0 and f["idles"] == 0, f"no underrun or idle ({f['underruns']}, {f['idles']})", failures)
    f = Model(four_channels(depth=14)).run()
    expect(full_rate(f), f"depth 14 is enough without link records ({f['slot_words']} words)", failures)
    f = Model(four_channels(depth=13)).run()
    expect(f["idles"] > 0, f"depth 13 leaves idles at frame starts ({f['idles']})", failures)
    f = Model(four_channels(depth=16, ring_bytes=16384)).run()
    expect(f["idles"] > 0, f"depth 16 leaves idles at link records ({f['idles']})", failures)
    f = Model(four_channels(ring_bytes=16384, deep_page_limit=64)).run()
    expect(f["idles"] > 0, f"DEEP_LIMIT 64 is too low for depth 20 ({f['idles']} idles)", failures)

    print("384 channels of 65-byte frames")
    f = Model(short_frames(**fetch_rule)).run()
    expect(f["free_empty_skips"] > 0 and not full_rate(f),
           f"page taken at the fetch: the free list runs empty ({f['free_empty_skips']} skipped fetches, {f['idles']} idles)", failures)
    fetch_idles = f["idles"]
    f = Model(short_frames(carry_header=False, trigger_first=True)).run()
    expect(0 < f["idles"] < fetch_idles,
           f"page taken at landing, header read alone: {f['idles']} idles, reads outstanding peak {f['outstanding_peak']}", failures)
    alone_idles = f["idles"]
    f = Model(short_frames()).run()
    expect(f["underruns"] == 0 and 100 * f["idles"] < alone_idles,
           f"header carried by the last data read: {f['idles']} idles, {f['pages_mean']:.1f} pages, "
           f"reads outstanding peak {f['outstanding_peak']}", failures)
    f = Model(short_frames(max_outstanding=0, start_limit=0, cycles=70000, warmup=40000)).run()
    expect(full_rate(f), f"with unlimited reads outstanding it reaches full rate after start-up ({f['slot_words']} words, peak {f['outstanding_peak']} reads)", failures)

    print("four stalled channels of depth 32")
    f = Model(stalled_deep(deep_page_limit=0)).run()
    expect(f["slot_words"] < f["window_cycles"] // 4, f"without a limit the other channels starve ({f['slot_words']} words)", failures)
    f = Model(stalled_deep()).run()
    expect(full_rate(f), f"DEEP_LIMIT 76 keeps them at full rate ({f['slot_words']} words, {f['pages_mean']:.1f} pages)", failures)

    print("model checks passed" if not failures else f"model checks FAILED: {len(failures)}")
    return 1 if failures else 0


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(prog="txbm_model")
    sub = parser.add_subparsers(dest="command", required=True)

    rule = sub.add_parser("rule", help="full-rate rule for equal channels")
    rule.add_argument("--channels", type=int, required=True)
    rule.add_argument("--shortest-length", type=float, required=True)
    rule.add_argument("--header-alone", action="store_true", help="every frame's next header is read alone")
    sub.add_parser("check", help="the checks of make model")

    runs = {}
    for name in ("sustained", "four", "equal", "short", "stalled"):
        run = runs[name] = sub.add_parser(name)
        run.add_argument("--cycles", type=int)
        run.add_argument("--warmup", type=int)
        run.add_argument("--seed", type=int, default=1)
        run.add_argument("--spacing", type=int, default=8, help="cycles between channel starts")
        run.add_argument("--latency", type=int, default=800)
        run.add_argument("--open-frames-first", action="store_true")
        run.add_argument("--page-at-fetch", action="store_true", help="the first page rule")
        run.add_argument("--max-outstanding", type=int, default=256)
        run.add_argument("--start-limit", type=int, default=160)
        run.add_argument("--header-alone", action="store_true", help="the earlier rule: every header is its own read")
        run.add_argument("--trigger-first", action="store_true", help="the earlier rule: the trigger holds first fetches")
        run.add_argument("--deep-page-limit", type=int, default=76)
        run.add_argument("--ring", type=int, default=0, help="bytes of each host ring closed by a link record")
        run.add_argument("--frames", type=int, default=0, help="frames of each channel before a stop record")
    for name in ("sustained", "short", "stalled"):
        runs[name].add_argument("--channels", type=int, default=CHANNELS_BUILT)
    runs["sustained"].add_argument("--trigger", type=int, default=1)
    runs["four"].add_argument("--depth", type=int, default=20)
    runs["four"].add_argument("--chunk", type=int, default=128)
    runs["equal"].add_argument("--channels", type=int, required=True)
    runs["equal"].add_argument("--depth", type=int, required=True)
    runs["equal"].add_argument("--chunk", type=int, required=True)
    runs["equal"].add_argument("--trigger", type=int, default=0)
    runs["short"].add_argument("--depth", type=int, default=1)
    runs["short"].add_argument("--chunk", type=int, default=32)
    runs["short"].add_argument("--trigger", type=int, default=1)
    args = parser.parse_args(argv)

    if args.command == "rule":
        total = full_rate_sum([args.shortest_length] * args.channels, args.header_alone)
        print(f"FIGURE supply_bytes_per_cycle {total:.3f}")
        print("full rate" if total >= SLOT_BYTES_PER_CYCLE else "below full rate")
        return 0
    if args.command == "check":
        return run_checks()

    options = dict(seed=args.seed, start_spacing=args.spacing, host_latency=args.latency,
                   open_frames_first=args.open_frames_first, page_at_fetch=args.page_at_fetch,
                   max_outstanding=args.max_outstanding, start_limit=args.start_limit,
                   deep_page_limit=args.deep_page_limit, ring_bytes=args.ring, frames_per_channel=args.frames,
                   carry_header=not args.header_alone, trigger_first=args.trigger_first)
    if args.command in ("sustained", "short", "stalled"):
        options["channels"] = args.channels
    if args.cycles:
        options["cycles"] = args.cycles
    if args.warmup is not None:
        options["warmup"] = args.warmup
    if args.command == "sustained":
        workload = sustained(args.trigger, **options)
    elif args.command == "four":
        workload = four_channels(args.depth, args.chunk, **options)
    elif args.command == "equal":
        workload = equal_channels(args.channels, args.depth, args.chunk, args.trigger, **options)
    elif args.command == "short":
        workload = short_frames(args.depth, args.chunk, args.trigger, **options)
    else:
        workload = stalled_deep(**options)
    try:
        figures = Model(workload).run()
    except ModelError as error:
        print(f"MODEL ERROR {error}")
        return 1
    print_report(args.command, workload, figures)
    return 0


if __name__ == "__main__":
    sys.exit(main())
