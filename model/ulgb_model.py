# Reference model of the Udine-ULGB resource grid, slot by slot and symbol by symbol without timing

from dataclasses import dataclass, field
from typing import NamedTuple

PRBS = 273
SUBCARRIERS_PER_PRB = 12
RES_PER_WORD = 4
WORDS_PER_PRB = SUBCARRIERS_PER_PRB // RES_PER_WORD
WORDS_PER_SYMBOL = PRBS * WORDS_PER_PRB
SYMBOLS_PER_SLOT = 14
SLOT_NUMBERS = 16

PUSCH = 0
PUCCH = 1
SRS = 2
IGNORED = 3

DATA = "data"
DMRS = "dmrs"
PTRS = "ptrs"

STREAMS = ("pusch0", "pusch1", "ref", "pucch", "srs")
GROUPS = {
    PUSCH: ("pusch0", "pusch1", "ref"),
    PUCCH: ("pucch",),
    SRS: ("srs",),
}

# Equal levels rank PUCCH above PUSCH above SRS
TIE_RANK = (PUCCH, PUSCH, SRS)


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


class Word(NamedTuple):
    data: int
    last: bool = False
    user: int = 0

    # The source keeps within the window of slots by holding the word until the first IFFT beat of this table
    # (an index among the processed tables), or until the release of a core reset (reset_time), -1 for no hold. A
    # word is never sent ahead of the words before it.
    release: float = -1

    # slot of the word as the source counts it, without the wrap, -1 for a word of no slot
    sequence: int = -1

    @property
    def start_of_slot(self):
        return bool(self.user & 1)

    @property
    def slot(self):
        return (self.user >> 1) & 0xF


@dataclass(frozen=True)
class Config:
    priority: int = 0x9
    pusch_cfg: int = 0

    # PRIORITY holds a two-bit level per channel code
    def level(self, channel):
        return (self.priority >> (2 * channel)) & 3

    def priority_order(self):
        return sorted(TIE_RANK, key=lambda channel: -self.level(channel))

    @property
    def layer1_dmrs_port(self):
        return 2 if self.pusch_cfg & 1 else 1

    @property
    def ptrs_k(self):
        return 4 if self.pusch_cfg & 2 else 2

    @property
    def ptrs_l(self):
        return (1, 2, 4, 4)[(self.pusch_cfg >> 2) & 3]

    @property
    def two_ptrs_ports(self):
        return bool(self.pusch_cfg & 0x10)

    @property
    def port1_subcarrier(self):
        return 2 if self.layer1_dmrs_port == 1 else 6


# Descriptor tables

ENTRY_FIELDS = (
    ("channel", 0, 2),
    ("two_layers", 2, 1),
    ("rb_start", 3, 9),
    ("rb_len", 12, 9),
    ("sym_start", 21, 4),
    ("sym_count", 25, 4),
    ("hop", 29, 1),
    ("rb_offset", 30, 9),
    ("dmrs_mask", 39, 14),
    ("ptrs", 53, 1),
)


@dataclass(frozen=True)
class Entry:
    channel: int = PUSCH
    two_layers: int = 0
    rb_start: int = 0
    rb_len: int = 0
    sym_start: int = 0
    sym_count: int = 0
    hop: int = 0
    rb_offset: int = 0
    dmrs_mask: int = 0
    ptrs: int = 0

    @classmethod
    def decode(cls, data):
        values = {}
        for name, low, width in ENTRY_FIELDS:
            values[name] = (data >> low) & ((1 << width) - 1)
        return cls(**values)

    def encode(self):
        data = 0
        for name, low, width in ENTRY_FIELDS:
            value = getattr(self, name)
            if value >> width:
                raise ValueError(f"{name} {value} does not fit in {width} bits")
            data |= value << low
        return data

    def covers(self, symbol):
        return self.sym_start <= symbol < min(self.sym_start + self.sym_count, SYMBOLS_PER_SLOT)

    def range_start(self, symbol):
        in_first_hop = symbol - self.sym_start < self.sym_count // 2
        if self.hop and not in_first_hop:
            return (self.rb_start + self.rb_offset) % PRBS
        return self.rb_start

    def is_dmrs(self, symbol):
        return self.channel == PUSCH and bool((self.dmrs_mask >> symbol) & 1)

    def dmrs_symbols(self):
        return [symbol for symbol in range(SYMBOLS_PER_SLOT) if self.covers(symbol) and self.is_dmrs(symbol)]

    def is_ptrs(self, symbol, spacing):
        if self.channel != PUSCH or not self.ptrs or self.is_dmrs(symbol):
            return False
        earlier_dmrs = [dmrs for dmrs in self.dmrs_symbols() if dmrs <= symbol]
        reference = max(earlier_dmrs, default=self.sym_start)
        return (symbol - reference) % spacing == 0


@dataclass
class Table:
    slot: int
    entries: list


class TableError(Exception):
    pass


def read_entries(desc_words, position, count):
    """Return the entries of a table whose header is just before position, and the position after them."""
    entries = []
    while len(entries) < count:
        if position >= len(desc_words):
            return None, position
        word = desc_words[position]
        if word.start_of_slot:
            raise TableError(position)
        position += 1
        if word.last != (len(entries) == count - 1):
            raise TableError(position)
        entries.append(Entry.decode(word.data))
    return entries, position


def read_tables(desc_words):
    """Return the tables that pass their checks, and the count of table errors."""
    tables = []
    errors = 0
    position = 0

    while position < len(desc_words):
        header = desc_words[position]
        position += 1
        if not header.start_of_slot:
            continue

        slot = header.data & 0xF
        count = (header.data >> 4) & 0x7F
        if slot != header.slot or header.last != (count == 0):
            errors += 1
            continue

        try:
            entries, position = read_entries(desc_words, position, count)
        except TableError as error:
            errors += 1
            position = error.args[0]
            continue
        if entries is not None:
            tables.append(Table(slot, entries))

    return tables, errors


# Allocation in a symbol

@dataclass
class Allocation:
    entry: Entry
    start: int
    kind: str
    ports: int
    rejected: bool
    dropped: bool = False

    @property
    def channel(self):
        return self.entry.channel

    @property
    def length(self):
        return self.entry.rb_len

    @property
    def last_prb(self):
        return self.start + self.length - 1

    @property
    def layers(self):
        return 2 if self.channel == PUSCH and self.entry.two_layers else 1

    @property
    def kept(self):
        return not self.rejected and not self.dropped

    def overlaps(self, other):
        return self.start <= other.last_prb and other.start <= self.last_prb


def allocate(entry, symbol, config):
    start = entry.range_start(symbol)
    rejected = entry.rb_len == 0 or start + entry.rb_len - 1 > PRBS - 1

    kind = DATA
    if entry.is_dmrs(symbol):
        kind = DMRS
    elif entry.is_ptrs(symbol, config.ptrs_l):
        kind = PTRS

    ports = 2 if config.two_ptrs_ports and entry.channel == PUSCH and entry.two_layers else 1
    return Allocation(entry, start, kind, ports, rejected)


@dataclass
class SymbolPlan:
    allocations: dict
    drops: int
    rejects: int


def plan_symbol(table, symbol, config):
    allocations = {}
    rejects = 0

    for entry in table.entries:
        if entry.channel == IGNORED or not entry.covers(symbol):
            continue
        if entry.channel in allocations:
            rejects += 1
            continue
        allocations[entry.channel] = allocate(entry, symbol, config)

    rejects += sum(allocation.rejected for allocation in allocations.values())

    kept = []
    drops = 0
    for channel in config.priority_order():
        allocation = allocations.get(channel)
        if allocation is None or allocation.rejected:
            continue
        if any(allocation.overlaps(other) for other in kept):
            allocation.dropped = True
            drops += 1
        else:
            kept.append(allocation)

    return SymbolPlan(allocations, drops, rejects)


def ptrs_prbs(allocation, config):
    return ceil_div(allocation.length, config.ptrs_k)


def words_owed(allocation, stream, config):
    """Words that the source of a stream sends for one channel-symbol."""
    length = allocation.length
    channel = allocation.channel

    if channel == PUCCH:
        return 3 * length if stream == "pucch" else 0
    if channel == SRS:
        return 3 * length if stream == "srs" else 0

    reference_res = allocation.ports * ptrs_prbs(allocation, config)
    if stream == "ref":
        if allocation.kind == DMRS:
            return ceil_div(3 * length, 2)
        if allocation.kind == PTRS:
            return ceil_div(reference_res, RES_PER_WORD)
        return 0

    if stream == "pusch0" or (stream == "pusch1" and allocation.layers == 2):
        if allocation.kind == DMRS:
            return 0
        if allocation.kind == PTRS:
            return ceil_div(SUBCARRIERS_PER_PRB * length - reference_res, RES_PER_WORD)
        return 3 * length
    return 0


# Resource elements

def split_word(data):
    return [(data >> (32 * index)) & 0xFFFFFFFF for index in range(RES_PER_WORD)]


def join_word(res):
    data = 0
    for index, re in enumerate(res):
        data |= re << (32 * index)
    return data


def stream_res(words):
    res = []
    for word in words:
        res.extend(split_word(word.data))
    return res


def negate_half(value):
    signed = value - 0x10000 if value & 0x8000 else value
    negated = min(-signed, 0x7FFF)
    return negated & 0xFFFF


def negate(re):
    return (negate_half(re >> 16) << 16) | negate_half(re & 0xFFFF)


def group_words(res):
    return [join_word(res[index:index + RES_PER_WORD]) for index in range(0, len(res), RES_PER_WORD)]


# PUSCH placement

def dmrs_layer_words(allocation, layer, reference, config):
    words = []
    for index in range(WORDS_PER_PRB * allocation.length):
        even = reference[2 * index]
        odd = reference[2 * index + 1]
        if layer == 0:
            res = (even, 0, odd, 0)
        elif config.layer1_dmrs_port == 1:
            res = (even, 0, negate(odd), 0)
        else:
            res = (0, even, 0, odd)
        words.append(join_word(res))
    return words


def ptrs_layer_words(allocation, layer, data, reference, config):
    port_subcarriers = [0]
    if allocation.ports == 2:
        port_subcarriers.append(config.port1_subcarrier)

    data_res = iter(data)
    res = []
    for prb in range(allocation.length):
        is_ptrs_prb = prb % config.ptrs_k == 0
        ptrs_index = prb // config.ptrs_k
        for subcarrier in range(SUBCARRIERS_PER_PRB):
            if is_ptrs_prb and subcarrier in port_subcarriers:
                port = port_subcarriers.index(subcarrier)
                own_port = port == layer
                res.append(reference[ptrs_index * allocation.ports + port] if own_port else 0)
            else:
                res.append(next(data_res))
    return group_words(res)


def pusch_layer_words(allocation, layer, data_words, reference_words, config):
    reference = stream_res(reference_words)
    if allocation.kind == DMRS:
        return dmrs_layer_words(allocation, layer, reference, config)
    if allocation.kind == PTRS:
        return ptrs_layer_words(allocation, layer, stream_res(data_words), reference, config)
    return [word.data for word in data_words]


# Grid of one symbol

class Grid:
    def __init__(self):
        self.words = [[0] * WORDS_PER_SYMBOL for _ in range(2)]
        self.marked = [[False] * PRBS for _ in range(2)]

    def write(self, layer, start, words):
        first = WORDS_PER_PRB * start
        self.words[layer][first:first + len(words)] = words
        for prb in range(start, start + len(words) // WORDS_PER_PRB):
            self.marked[layer][prb] = True

    def word(self, layer, index):
        return self.words[layer][index] if self.marked[layer][index // WORDS_PER_PRB] else 0

    def beats(self):
        beats = []
        for index in range(WORDS_PER_SYMBOL):
            beats.append(Beat(
                layer0=self.word(0, index),
                layer1=self.word(1, index),
                user=index == 0,
                last=index == WORDS_PER_SYMBOL - 1,
            ))
        return beats


class Beat(NamedTuple):
    layer0: int
    layer1: int
    user: bool
    last: bool


# Stream framing

class FramingError(Exception):
    def __init__(self, stream, reason):
        super().__init__(f"{stream}: {reason}")
        self.stream = stream


class StreamEnded(Exception):
    """A stream ran out of words that the table owes, so the block would wait for ever."""


# sources' window, in slots on either side of the block's
WINDOW_SLOTS = SLOT_NUMBERS // 2 - 1

# After a core reset the start of slot n may be sent when the first table is for slot n - 6 or later, and no word
# of slot n once it is for slot n + 10 or later.
RESET_RELEASE_SLOTS = WINDOW_SLOTS - 1
RESET_DROP_SLOTS = WINDOW_SLOTS + 3


class Reset(NamedTuple):
    """A core reset: the first table whose slot had not begun, the first table taken after the release, and the
    word at which each stream stands when the reset comes (the words that the block took before it).

    The tables from stop up to first_table are dropped and send nothing.
    """
    stop: int
    first_table: int
    positions: dict = {}


def reset_time(first_table):
    """The release of a core reset on the scale of Word.release: after the first IFFT beat of every table before
    first_table and before the first table's own."""
    return first_table - 0.5


def running_tables(count, resets=()):
    """Tables among count whose slots send their first IFFT beat."""
    running = set(range(count))
    for reset in resets:
        running -= set(range(reset.stop, reset.first_table))
    return sorted(running)


def first_table_from(sequence, table_sequences, tables=None):
    for index in tables if tables is not None else range(len(table_sequences)):
        if table_sequences[index] >= sequence:
            return index
    return len(table_sequences)


def window_release(slot_sequence, table_sequences, resets=()):
    """Time at which a source may send its start of a slot, from slot numbers not wrapped.

    The start of slot n waits for the first beat of slot n - 7, or of the first later slot that runs, and needs no
    wait when slot n - 7 comes before the first table. A core reset whose first table is for slot n - 6 or later
    lets the source send it from the release. The model takes words released by the first beat of a table as
    there when that table's slot begins.
    """
    earliest = slot_sequence - WINDOW_SLOTS
    if earliest < table_sequences[0]:
        return -1
    times = [first_table_from(earliest, table_sequences, running_tables(len(table_sequences), resets))]
    for reset in resets:
        if reset.first_table < len(table_sequences) \
                and table_sequences[reset.first_table] >= slot_sequence - RESET_RELEASE_SLOTS:
            times.append(reset_time(reset.first_table))
    return min(times)


def window_deadline(slot_sequence, table_sequences, resets=()):
    """Table index at whose first IFFT beat a source must have sent every word of a slot.

    That is slot n + 7, or the first later slot that runs. A source that still holds words of slot n after that
    beat has left the window.
    """
    running = running_tables(len(table_sequences), resets)
    return first_table_from(slot_sequence + WINDOW_SLOTS, table_sequences, running)


def source_drops(words, position, first_sequence):
    """Where a source goes on after a core reset whose first table is for slot first_sequence.

    It sends no word of a slot ten or more before that one, so it passes over such words from where it stood.
    """
    while position < len(words) and words[position].sequence <= first_sequence - RESET_DROP_SLOTS:
        position += 1
    return position


def reset_restarts(stop, table_sequences):
    """Tables at which the output may restart after a core reset, where stop is the first table whose slot had not
    begun when it came.

    The block holds at most one table past the slot whose output began last, and takes one table from a core
    reset until its first slot begins, so the reset drops that one or none. Streams are sure to realign only
    while at most two tables in a row are lost after the last slot that began.
    """
    restarts = []
    for first in (stop, stop + 1):
        if first >= len(table_sequences):
            continue
        if stop > 0:
            lost = table_sequences[first] - table_sequences[stop - 1] - (first - stop + 1)
            if lost > 2:
                raise ValueError(f"{lost} tables lost in a row before table {first}")
        restarts.append(first)
    return restarts


class StreamReader:
    def __init__(self, name, words, position=0):
        self.name = name
        self.words = list(words)
        self.position = position
        self.current_slot = None
        self.release = []
        latest = -1
        for word in self.words:
            latest = max(latest, word.release)
            self.release.append(latest)

    def peek(self):
        if self.position >= len(self.words):
            raise StreamEnded(f"{self.name} ended at word {self.position}")
        return self.words[self.position]

    def begin_slot(self, slot, slot_index):
        """Discard words that are not a start of slot, and older starts, up to the first current or later start.

        Words that the source holds past the first IFFT beat of this slot are not there to discard yet. A start
        that reads 7 later and came in before that beat is discarded too, since its slot is nine before this one.
        The model takes a word as taken by the block when its source may send it.
        """
        while self.position < len(self.words) and self.release[self.position] <= slot_index:
            word = self.words[self.position]
            difference = (word.slot - slot) % SLOT_NUMBERS
            stale = difference == WINDOW_SLOTS and self.release[self.position] < slot_index
            if word.start_of_slot and difference < SLOT_NUMBERS // 2 and not stale:
                return
            self.position += 1

    def restart(self, position, first_sequence):
        self.position = source_drops(self.words, position, first_sequence)
        self.current_slot = None

    def read(self, count, slot_index, slot):
        words = []
        for index in range(count):
            first_of_slot = self.current_slot != slot_index
            word = self.peek()
            if first_of_slot and word.slot != slot:
                raise FramingError(self.name, f"later slot {word.slot} at alignment to {slot}")
            if word.start_of_slot and not first_of_slot:
                raise FramingError(self.name, f"unexpected start of slot at word {self.position}")
            self.position += 1
            self.current_slot = slot_index

            if word.last != (index == count - 1):
                raise FramingError(self.name, f"wrong tlast at word {self.position - 1}")
            words.append(word)
        return words


# Status counters

@dataclass
class Status:
    symbols: int = 0
    drops: int = 0
    rejects: int = 0
    late_tables: int = 0
    table_errors: int = 0
    frame_errors: int = 0
    frame_error_seen: int = 0

    def count_frame_error(self, stream):
        self.frame_errors += 1
        self.frame_error_seen |= 1 << STREAMS.index(stream)

    def registers(self):
        return [
            self.symbols & 0xFFFF,
            self.drops & 0xFFFF,
            self.rejects & 0xFFFF,
            self.late_tables & 0xFF,
            self.table_errors & 0xFF,
            self.frame_errors & 0xFFFF,
            self.frame_error_seen,
        ]


# Slots

def fill_group(channel, plan, readers, slot_index, slot, config):
    """Read one group's words for a symbol and give the layer writes of a kept channel."""
    allocation = plan.allocations.get(channel)
    if allocation is None:
        return []

    words = {}
    for stream in GROUPS[channel]:
        count = words_owed(allocation, stream, config)
        words[stream] = readers[stream].read(count, slot_index, slot)

    if not allocation.kept:
        return []

    if channel != PUSCH:
        stream = GROUPS[channel][0]
        return [(0, allocation.start, [word.data for word in words[stream]])]

    writes = []
    for layer in range(allocation.layers):
        data_words = words[f"pusch{layer}"]
        layer_words = pusch_layer_words(allocation, layer, data_words, words["ref"], config)
        writes.append((layer, allocation.start, layer_words))
    return writes


@dataclass
class Result:
    beats: list = field(default_factory=list)
    status: Status = field(default_factory=Status)
    tables: list = field(default_factory=list)


def table_sequences_of(tables):
    """Slot numbers of the processed tables counted on across the wrap, table 0 as slot 0."""
    sequences = []
    for index, table in enumerate(tables):
        if index == 0:
            sequences.append(0)
        else:
            step = (table.slot - tables[index - 1].slot - 1) % SLOT_NUMBERS + 1
            sequences.append(sequences[-1] + step)
    return sequences


def run(desc_words, configs, streams, restart=None, resets=(), sequences=None):
    """Run tables and streams through the block; configs give the configuration of each processed table.

    restart is a core reset ahead of a table: the table's index and the word at which each stream stands then.
    The result then holds that table's slot and the later ones. Which table that is the block decides, within
    reset_restarts().

    resets is a sequence of core resets (Reset) in order, and the result then holds a slot for every table. A slot
    that a reset cuts short is given whole, and the dropped tables' slots, which the block does not send, are
    zeros. The status counts from the last reset on. Each source passes over the words that it drops at a reset,
    by its words' sequence against the first table's slot in sequences (by default counted from table 0).
    """
    tables, table_errors = read_tables(desc_words)
    if len(configs) < len(tables):
        raise ValueError(f"{len(tables)} tables but {len(configs)} configurations")
    if restart and resets:
        raise ValueError("restart and resets together")
    if sequences is None:
        sequences = table_sequences_of(tables)
    pending = list(resets)
    for earlier, later in zip(pending, pending[1:]):
        if not earlier.first_table <= later.stop <= later.first_table:
            raise ValueError(f"reset at table {later.stop} comes before the tables of the one before it")

    result = Result(tables=tables)
    result.status.table_errors = table_errors
    first_table, positions = restart or (0, {})
    readers = {name: StreamReader(name, streams.get(name, []), positions.get(name, 0)) for name in STREAMS}

    for slot_index, table in enumerate(tables):

        # every stream restarts where the reset found it, less the words that its source drops
        while pending and pending[0].stop <= slot_index:
            reset = pending.pop(0)
            first_table = reset.first_table
            for name, reader in readers.items():
                reader.restart(reset.positions.get(name, 0), sequences[first_table])
            result.status = Status(table_errors=table_errors)
        if slot_index < first_table:
            if resets:
                result.beats.extend(Grid().beats() * SYMBOLS_PER_SLOT)
            continue

        config = configs[slot_index]
        stopped = set()

        # every stream, owing words or not, drops what the block has passed
        for reader in readers.values():
            reader.begin_slot(table.slot, slot_index)

        for symbol in range(SYMBOLS_PER_SLOT):
            plan = plan_symbol(table, symbol, config)
            result.status.drops += plan.drops
            result.status.rejects += plan.rejects

            grid = Grid()
            for channel in GROUPS:
                if channel in stopped:
                    continue
                try:
                    writes = fill_group(channel, plan, readers, slot_index, table.slot, config)
                except FramingError as error:
                    stopped.add(channel)
                    result.status.count_frame_error(error.stream)
                    continue
                for layer, start, words in writes:
                    grid.write(layer, start, words)

            result.beats.extend(grid.beats())
            result.status.symbols += 1

    return result
