from dataclasses import dataclass, field

# SIZES
CANDIDATES = 12
SLOT_CYCLES = 28
LAST_COUNTED = 22         # last slot cycle of slot C0+2 whose completions count at alignment
BUFFER_ENTRIES = 32
MAX_RECORDS = 7
MAX_STUBS = 24
SLICES = 8
MODULES = 7
IDLE_MODULE = 7

# HEADER FLAGS
FLAG_TRUNCATED = 1 << 0
FLAG_CLUSTER_OVERFLOW = 1 << 1
FLAG_ORDER_ERROR = 1 << 2
FLAG_RECORD_ERROR = 1 << 3
FLAG_RECORD_OVERFLOW = 1 << 4
FLAG_SEEDS_NOT_REACHED = 1 << 5
FLAG_STUBS_DROPPED = 1 << 6

SEED_LAYER = 0
CORRELATION_LAYER = 1


# WORD FORMATS

def cluster_bits(layer, addr, width):
    assert 0 <= addr < 1024 and 0 <= width < 8
    return (layer << 13) | (addr << 3) | width


def input_word(module, clusters, last):
    """Pack one input word; clusters are (layer, addr, width) tuples, at most four."""
    assert len(clusters) <= 4
    word = (module << 61) | (len(clusters) << 58) | (int(last) << 57)
    for slot, (layer, addr, width) in enumerate(clusters):
        word |= cluster_bits(layer, addr, width) << (14 * slot)
    return word


def idle_word():
    return IDLE_MODULE << 61


def stub_bits(module, seed_addr, seed_width, bend, corr_width):
    assert -16 <= bend < 16
    return (module << 29) | (seed_addr << 19) | (seed_width << 16) | ((bend & 0x1F) << 11) | (corr_width << 8)


def header_bits(number, stubs, flags, seeds, corrs):
    return ((number & 0xFFF) << 52) | (stubs << 47) | (flags << 40) | (seeds << 34) | (corrs << 28)


def missing_header(number, bank):
    return ((number & 0xFFF) << 52) | (1 << 27) | (bank << 24)


# UNPACKER

@dataclass
class Cluster:
    addr: int
    width: int
    record: int
    module: int


@dataclass
class Unpacked:
    seeds: list = field(default_factory=list)
    corrs: list = field(default_factory=list)
    flags: int = 0
    record_modules: list = field(default_factory=list)


def unpack(words):
    """Split a crossing's words (tdata values) into the two cluster buffers."""
    out = Unpacked()
    open_module = None
    open_record = None
    modules_seen = set()
    last_addr = {}
    records = 0

    for word in words:
        module = (word >> 61) & 7
        if module == IDLE_MODULE:
            continue
        count = min((word >> 58) & 7, 4)
        last = (word >> 57) & 1

        # record boundaries
        if open_module is not None and open_module != module:
            out.flags |= FLAG_RECORD_ERROR
            open_module = None
        if open_module is None:
            if module in modules_seen:
                out.flags |= FLAG_RECORD_ERROR
            modules_seen.add(module)
            open_module = module
            open_record = records
            records += 1
            if open_record >= MAX_RECORDS:
                out.flags |= FLAG_RECORD_OVERFLOW
            else:
                out.record_modules.append(module)

        # clusters
        if open_record < MAX_RECORDS:
            for slot in range(count):
                bits = (word >> (14 * slot)) & 0x3FFF
                layer = bits >> 13
                addr = (bits >> 3) & 0x3FF
                width = bits & 7
                buffer = out.corrs if layer else out.seeds
                if len(buffer) == BUFFER_ENTRIES:
                    out.flags |= FLAG_CLUSTER_OVERFLOW
                    continue
                key = (open_record, layer)
                if key in last_addr and addr <= last_addr[key]:
                    out.flags |= FLAG_ORDER_ERROR
                last_addr[key] = addr
                buffer.append(Cluster(addr, width, open_record, module))

        if last:
            open_module = None
    return out


# CORRELATOR

def ideal_match(seed, corrs, window):
    best = None
    for index, entry in enumerate(corrs):
        if entry.record != seed.record or abs(entry.addr - seed.addr) > window:
            continue
        if best is None:
            best = index
            continue
        here = abs(entry.addr - seed.addr)
        there = abs(corrs[best].addr - seed.addr)
        if here < there or (here == there and entry.addr < corrs[best].addr):
            best = index
    return best


def window_refused(window):
    return 2 * window + 1 > 2 * CANDIDATES


def compare_cycles(window):
    assert 0 <= window < 16 and not window_refused(window)
    return 1 if 2 * window + 1 <= CANDIDATES else 2


@dataclass
class SeedTiming:
    aligned: int
    steps: int
    first_cycle: int
    last_cycle: int
    match: object


def correlate(data, windows, budget=None):
    """Pointer search with the cycle rules; returns (seed timings, stubs found, flags).

    windows is indexed by module number 0..6 of the slice. budget is the number
    of cycles from the hand-over to the next one (None when no crossing follows).
    """
    seeds, corrs = data.seeds, data.corrs
    entries = len(corrs)

    def window_of(seed):
        return windows[seed.module]

    def first_entry(record):
        return sum(1 for entry in corrs if entry.record < record)

    def below(index, seed):
        if index >= entries:
            return False
        entry = corrs[index]
        return entry.record == seed.record and entry.addr < seed.addr - window_of(seed)

    def align(start, seed):
        pointer = start
        steps = 0
        while True:
            count = 0
            while count < CANDIDATES and below(pointer + count, seed):
                count += 1
            pointer += count
            steps += 1
            if count < CANDIDATES:
                return pointer, steps

    def view_match(pointer, seed, cycles):
        best = None
        for index in range(pointer, min(pointer + cycles * CANDIDATES, entries)):
            entry = corrs[index]
            if entry.record != seed.record or abs(entry.addr - seed.addr) > window_of(seed):
                continue
            if best is None:
                best = index
                continue
            here = abs(entry.addr - seed.addr)
            there = abs(corrs[best].addr - seed.addr)
            if here < there or (here == there and entry.addr < corrs[best].addr):
                best = index
        return best

    timings = []
    previous_done = -1
    record_first_cycle = 0
    for index, seed in enumerate(seeds):
        new_record = index == 0 or seed.record != seeds[index - 1].record
        if new_record:
            start_cycle = 0 if index == 0 else record_first_cycle
            start_pointer = first_entry(seed.record)
        else:
            start_cycle = timings[-1].first_cycle
            start_pointer = timings[-1].aligned
        aligned, steps = align(start_pointer, seed)
        first = max(previous_done + 1, start_cycle + steps)
        cycles = compare_cycles(window_of(seed))
        last = first + cycles - 1
        if new_record:
            record_first_cycle = first
        timings.append(SeedTiming(aligned, steps, first, last, view_match(aligned, seed, cycles)))
        previous_done = last

    # ordered input must give the ideal search
    if not data.flags & FLAG_ORDER_ERROR:
        for seed, timing in zip(seeds, timings):
            assert timing.match == ideal_match(seed, corrs, window_of(seed)), (seed, timing)

    flags = 0
    stubs = []
    for seed, timing in zip(seeds, timings):
        if budget is not None and timing.last_cycle >= budget:
            flags |= FLAG_SEEDS_NOT_REACHED
            break
        if timing.match is None:
            continue
        entry = corrs[timing.match]
        stubs.append(stub_bits(seed.module, seed.addr, seed.width, entry.addr - seed.addr, entry.width))
    if len(stubs) > MAX_STUBS:
        flags |= FLAG_STUBS_DROPPED
        stubs = stubs[:MAX_STUBS]
    return timings, stubs, flags


def cycles_needed(data, windows):
    timings, _, _ = correlate(data, windows)
    return timings[-1].last_cycle + 1 if timings else 1


# FORMATTER

def format_crossing(number, data, stubs, flags):
    """Header and stub words of a crossing as the slice stores them."""
    header = header_bits(number, len(stubs), data.flags | flags, len(data.seeds), len(data.corrs))
    words = [header]
    for k in range(0, len(stubs), 2):
        low = stubs[k]
        high = stubs[k + 1] if k + 1 < len(stubs) else 0
        words.append((high << 32) | low)
    return words


def link_words(stored, bank):
    """The words a link sends for a crossing stored as header plus stub words."""
    header = stored[0] | (bank << 24)
    return [header] + list(stored[1:])


# INGRESS

@dataclass
class Completed:
    number: int
    words: list
    end_edge: int
    truncated: bool
    tags: list


class Ingress:
    """Crossing ends from accepted words; discards the first crossing after a reset."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.discarding = True
        self.first_user = None
        self.words = []
        self.tags = []
        self.user = None

    def accept(self, edge, tdata, tlast, tuser, tag=None):
        done = []
        if self.discarding:
            if self.first_user is None:
                self.first_user = tuser
            elif tuser != self.first_user:
                self.discarding = False
            if self.discarding:
                if tlast:
                    self.discarding = False
                return done
        elif self.words and tuser != self.user:
            done.append(Completed(self.user, self.words, edge, True, self.tags))
            self.words = []
            self.tags = []
        if not self.words:
            self.user = tuser
        self.words.append(tdata)
        self.tags.append(tag)
        if tlast:
            assert not done, "a one-word crossing cannot end at the edge that truncated the one before"
            done.append(Completed(self.user, self.words, edge, False, self.tags))
            self.words = []
            self.tags = []
        return done


# SLICE

def slice_contents(completions, windows_at):
    """Stored words of each completed crossing of one slice, in order.

    completions: Completed crossings of one slice between two core resets.
    windows_at(completion): the seven windows latched at its hand-over.
    """
    result = []
    handover = None
    for position, done in enumerate(completions):
        handover = done.end_edge if handover is None else max(done.end_edge, handover + SLOT_CYCLES)
        following = None
        if position + 1 < len(completions):
            following = max(completions[position + 1].end_edge, handover + SLOT_CYCLES)
        budget = None if following is None else following - handover
        data = unpack(done.words)
        _, stubs, flags = correlate(data, windows_at(done), budget)
        if done.truncated:
            flags |= FLAG_TRUNCATED
        result.append(format_crossing(done.number, data, stubs, flags))
    return result


# TOP

class Top:
    """Timebase, sequencer, deskew flags and links between two core resets."""

    def __init__(self, latency=8, route=None):
        self.latency = latency
        self.route = list(range(SLICES)) if route is None else list(route)
        self.first_edge = None
        self.first_number = None
        self.leads = []
        self.slots = [dict() for _ in range(SLICES)]
        self.pending = []

    def complete(self, bank, number, edge, stored):
        if self.first_edge is None:
            self.first_edge = edge
            self.first_number = number
        if edge + 2 <= self.slot_begin(1) + LAST_COUNTED:
            slot = self.first_number + (edge + 2 - self.slot_begin(0)) // SLOT_CYCLES + 1
            lead = (number - slot) & 0xFFF
            if lead >= 0x800:
                lead -= 0x1000
            self.leads.append(lead)
        self.pending.append((edge, bank, number, stored))

    def slot_begin(self, index):
        return self.first_edge + 3 + SLOT_CYCLES * index

    def crossing_of_slot(self, index):
        advance = max([0] + self.leads) if index >= 2 else 0
        return (self.first_number + 1 + index + advance) & 0xFFF

    def read_slot(self, index):
        """Link words of slot index (0 = slot C0+1); None before the first read."""
        if index < 2:
            return None
        begin = self.slot_begin(index)
        read_edge = begin + 4
        while self.pending and self.pending[0][0] < read_edge:
            _, bank, number, stored = self.pending.pop(0)
            self.slots[bank][number & 31] = (number, stored)
        wanted = (self.crossing_of_slot(index) - self.latency) & 0xFFF
        banks = []
        for bank in range(SLICES):
            entry = self.slots[bank].pop(wanted & 31, None)
            if entry is not None and entry[0] == wanted:
                banks.append(entry[1])
            else:
                banks.append(None)
        links = []
        for link in range(SLICES):
            bank = self.route[link]
            stored = banks[bank]
            links.append([missing_header(wanted, bank)] if stored is None else link_words(stored, bank))
        return wanted, begin + 8, links
