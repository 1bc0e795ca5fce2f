#!/usr/bin/env python3
# Writes every case folder of tests/cases from compliant sources and the reference model

import os
import random
import sys
import textwrap

CASES_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(CASES_DIRECTORY, "..", "..", "model"))

from ulgb_model import (  # noqa: E402
    GROUPS, IGNORED, PRBS, PUCCH, PUSCH, SLOT_NUMBERS, SRS, STREAMS, SYMBOLS_PER_SLOT, WORDS_PER_SYMBOL,
    Config, Entry, Reset, Table, Word, plan_symbol, reset_restarts, reset_time, run, source_drops, window_deadline,
    window_release, words_owed,
)

DEFAULT = Config()
MOST_NEGATIVE = 0x8000
JUNK_DATA = 0x5A5A5A5A_A5A5A5A5_5A5A5A5A_A5A5A5A5


# Compliant sources

def random_re(rng, stream):
    if stream != "ref":
        return rng.getrandbits(32)

    # Reference REs often carry -32768 so that layer 1's negation saturates
    halves = []
    for _ in range(2):
        halves.append(MOST_NEGATIVE if rng.random() < 0.125 else rng.getrandbits(16))
    return halves[0] << 16 | halves[1]


def random_word(rng, stream):
    data = 0
    for index in range(4):
        data |= random_re(rng, stream) << (32 * index)
    return data


def play_sources(tables, configs, rng, lost=(), resets=()):
    """Return the words that each source sends, and where each channel-symbol sits in its stream.

    The tables follow each other slot by slot, and the sources send the words of a lost table too. Each slot's
    words carry the release of its start of slot, so that the source keeps within the window of slots, also
    across the core resets of the case, and the slot's index as their sequence.
    """
    streams = {name: [] for name in STREAMS}
    layout = {}
    table_sequences = [index for index in range(len(tables)) if index not in lost]

    for slot_index, (table, config) in enumerate(zip(tables, configs)):
        release = window_release(slot_index, table_sequences, resets)
        started = set()
        for symbol in range(SYMBOLS_PER_SLOT):
            plan = plan_symbol(table, symbol, config)
            for allocation in plan.allocations.values():
                for stream in GROUPS[allocation.channel]:
                    count = words_owed(allocation, stream, config)
                    layout[(slot_index, symbol, stream)] = (len(streams[stream]), count)
                    for index in range(count):
                        user = 0
                        if stream not in started:
                            user = 1 | table.slot << 1
                            started.add(stream)
                        word = Word(random_word(rng, stream), last=index == count - 1, user=user, release=release,
                                    sequence=slot_index)
                        streams[stream].append(word)

    return streams, layout


def descriptor_words(tables, rng, ignored_bits, lost=()):
    """Tables in slot order. A lost table's header has a slot field one above its tuser[4:1]."""
    words = []
    for slot_index, table in enumerate(tables):
        header = (table.slot + int(slot_index in lost)) % SLOT_NUMBERS | len(table.entries) << 4
        if ignored_bits:
            header |= rng.getrandbits(53) << 11
        words.append(Word(header, last=not table.entries, user=1 | table.slot << 1))

        for index, entry in enumerate(table.entries):
            data = entry.encode()
            if ignored_bits:
                data |= rng.getrandbits(10) << 54
            words.append(Word(data, last=index == len(table.entries) - 1))
    return words


# Faults

# A fault that drops or adds words moves the words after it, so a case applies its faults from the end of the
# streams backwards.

def end_early(streams, layout, slot_index, symbol, stream):
    """Drop the last word of a channel-symbol and move its tlast one word early."""
    first, count = layout[(slot_index, symbol, stream)]
    words = streams[stream]
    last = first + count - 1
    del words[last]
    words[last - 1] = words[last - 1]._replace(last=True)


def lose_last(streams, layout, slot_index, symbol, stream):
    """Send every word of a channel-symbol but clear tlast on its last one."""
    first, count = layout[(slot_index, symbol, stream)]
    words = streams[stream]
    words[first + count - 1] = words[first + count - 1]._replace(last=False)


def skip_slot(streams, layout, slot_index, stream):
    """Send none of a stream's words of one slot, so its next start of slot carries a later number."""
    places = [place for (slot, _, name), place in layout.items() if slot == slot_index and name == stream]
    first = min(first for first, _ in places)
    end = max(first + count for first, count in places)
    del streams[stream][first:end]


def junk_ahead(streams, layout, slot_index, symbol, stream, count):
    """Put words that are not a start of slot ahead of a stream's first word of a slot, for alignment to discard."""
    first, _ = layout[(slot_index, symbol, stream)]
    for index in range(count):
        streams[stream].insert(first, Word(JUNK_DATA + index))


# Files

def write_lines(path, lines):
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def stream_line(word):
    return f"{int(word.last) << 133 | word.user << 128 | word.data:034x}"


def desc_line(word):
    return f"{int(word.last) << 69 | word.user << 64 | word.data:018x}"


def ifft_line(beat):
    value = int(beat.user) << 257 | int(beat.last) << 256 | beat.layer1 << 128 | beat.layer0
    return f"{value:065x}" if value else "0"


def window_lines(streams, slots):
    """Words that each source may offer before the first IFFT beat, once each table's first beat has gone, and
    then from the release of a core reset whose first table is each table."""
    times = list(range(-1, slots)) + [reset_time(table_index) for table_index in range(slots)]
    lines = []
    for time in times:
        limits = []
        for stream in STREAMS:
            words = streams[stream]
            held = [index for index, word in enumerate(words) if word.release > time]
            limits.append(held[0] if held else len(words))
        lines.append("".join(f"{limit:08x}" for limit in limits))
    return lines


def slot_of_word(layout, stream, position):
    for (slot_index, _, name), (first, count) in layout.items():
        if name == stream and first <= position < first + count:
            return slot_index
    return None


def check_restart(name, desc, configs, streams, layout, table_sequences, result, reset):
    """The bench checks the slots after a core reset against the run without it, so both must agree.

    reset gives the table in whose slot the reset comes and the word at which each stream stands then. The
    output restarts one or two tables later, as the block decides, and both must give the same slots.
    """
    last_begun, positions = reset
    for stream, position in positions.items():
        slot_index = slot_of_word(layout, stream, position)
        if slot_index is not None and window_deadline(slot_index, table_sequences) <= last_begun:
            raise ValueError(f"{name}: {stream} still holds words of slot {slot_index} past its window")

    for first_table in reset_restarts(last_begun + 1, table_sequences):
        resumed = run(desc, configs, streams, restart=(first_table, positions))
        first_beat = first_table * SYMBOLS_PER_SLOT * WORDS_PER_SYMBOL
        if resumed.beats != result.beats[first_beat:] or resumed.status.frame_errors != result.status.frame_errors:
            raise ValueError(f"{name}: the slots after a core reset that restarts at table {first_table} differ "
                             "from the run without it")


def check_window(name, streams, table_sequences, resets):
    """Every word of a slot is sent before the first IFFT beat of the slot seven later, or of the next that runs."""
    for stream in STREAMS:
        latest = -1
        for index, word in enumerate(streams[stream]):
            latest = max(latest, word.release)
            if word.sequence >= 0 and latest >= window_deadline(word.sequence, table_sequences, resets):
                raise ValueError(f"{name}: {stream} word {index} of slot {word.sequence} is held past its window")


def check_resets(name, streams, table_sequences, resets):
    """The bench's sources drop no words at a release, so a case whose sources would have to is refused.

    A reset's positions are the fewest words that the block can have taken by then.
    """
    for reset in resets:
        first_sequence = table_sequences[reset.first_table]
        for stream, position in reset.positions.items():
            if source_drops(streams[stream], position, first_sequence) != position:
                raise ValueError(f"{name}: {stream} would drop words at the release of the reset before table "
                                 f"{reset.first_table}")


def write_case(name, about, tables, configs, seed, fault=None, ignored_bits=False, lost=(), reset=None,
               resets=(), positions=None):
    """resets are core resets (Reset) without positions, which positions(streams, layout) then gives, one dict a
    reset. The output is then that of the resets, every slot given whole, and the dropped ones as zeros."""
    for index, table in enumerate(tables[1:], start=1):
        if table.slot != (tables[0].slot + index) % SLOT_NUMBERS:
            raise ValueError(f"{name}: table {index} is not the slot after table {index - 1}")
    table_sequences = [index for index in range(len(tables)) if index not in lost]
    rng = random.Random(seed)
    streams, layout = play_sources(tables, configs, rng, lost, resets)
    if fault:
        fault(streams, layout)
    desc = descriptor_words(tables, rng, ignored_bits, lost)
    check_window(name, streams, table_sequences, resets)
    if resets:
        resets = [reset._replace(positions=place) for reset, place in zip(resets, positions(streams, layout))]
        check_resets(name, streams, table_sequences, resets)

    configs = [config for index, config in enumerate(configs) if index not in lost]
    result = run(desc, configs, streams, resets=resets, sequences=table_sequences)
    if len(result.tables) != len(configs):
        raise ValueError(f"{name}: {len(result.tables)} tables processed for {len(configs)} configurations")
    if reset:
        check_restart(name, desc, configs, streams, layout, table_sequences, result, reset(streams, layout))

    folder = os.path.join(CASES_DIRECTORY, name)
    os.makedirs(folder, exist_ok=True)

    counts = [len(desc)] + [len(streams[stream]) for stream in STREAMS] + [len(result.beats), len(configs)]
    write_lines(os.path.join(folder, "counts.hex"), [f"{count:08x}" for count in counts])
    write_lines(os.path.join(folder, "config.hex"), [f"{c.priority:08x}{c.pusch_cfg:08x}" for c in configs])
    write_lines(os.path.join(folder, "desc.hex"), [desc_line(word) for word in desc])
    for stream in STREAMS:
        lines = [stream_line(word) for word in streams[stream]] or ["0"]
        write_lines(os.path.join(folder, f"{stream}.hex"), lines)
    write_lines(os.path.join(folder, "ifft.hex"), [ifft_line(beat) for beat in result.beats])
    write_lines(os.path.join(folder, "status.hex"), [f"{value:08x}" for value in result.status.registers()])
    write_lines(os.path.join(folder, "window.hex"), window_lines(streams, len(configs)))

    generated = (
        "Every file here is written by tests/cases/generate.py with a fixed seed, from compliant sources "
        "and the reference model in model/ulgb_model.py, so edit the generator and run it again rather than "
        "editing these files. In ifft.hex a beat that is all zeros is written as a single 0.")
    paragraphs = [textwrap.fill(" ".join(about.split()), 112), "", textwrap.fill(generated, 112)]
    write_lines(os.path.join(folder, "about.txt"), paragraphs)

    status = result.status
    print(f"{name}: {len(configs)} slots, {len(desc)} desc words, "
          + ", ".join(f"{stream} {len(streams[stream])}" for stream in STREAMS)
          + f", drops {status.drops}, rejects {status.rejects}, frame errors {status.frame_errors}")
    return streams, result


def pusch(**fields):
    return Entry(channel=PUSCH, **fields)


def pucch(**fields):
    return Entry(channel=PUCCH, **fields)


def srs(**fields):
    return Entry(channel=SRS, **fields)


def mask(*symbols):
    return sum(1 << symbol for symbol in symbols)


# Cases

def workload():
    table = Table(0, [pusch(two_layers=1, rb_start=0, rb_len=PRBS, sym_count=14)])
    about = """
One slot with a two-layer PUSCH on PRBs 0 to 272 in all 14 symbols, without DMRS or PTRS, and the default
configuration. Every word carries new random data, so a buffer refilled with other data is checked word by word.
"""
    write_case("workload", about, [table], [DEFAULT], seed=1)


def random_entries(rng):
    entries = []

    first_count = rng.randint(4, 13)
    for sym_start, sym_count in ((0, first_count), (first_count, 14 - first_count)):
        rb_len = rng.randint(8, 90)
        rb_start = rng.randint(0, PRBS - rb_len)
        covered = range(sym_start, sym_start + sym_count)
        dmrs_symbols = rng.sample(list(covered), k=min(len(covered), rng.randint(0, 2)))

        # Most second hops fit the band, a few pass PRB 272 and are rejected
        hop = int(rng.random() < 0.4)
        second_start = rng.randint(0, PRBS - rb_len) if rng.random() < 0.8 else rng.randint(0, PRBS - 1)
        rb_offset = (second_start - rb_start) % PRBS if hop else 0

        entries.append(pusch(
            two_layers=1 if sym_start == 0 else rng.randint(0, 1), rb_start=rb_start, rb_len=rb_len,
            sym_start=sym_start, sym_count=sym_count, hop=hop, rb_offset=rb_offset,
            dmrs_mask=mask(*dmrs_symbols), ptrs=rng.randint(0, 1)))

    for _ in range(rng.randint(1, 3)):
        rb_len = rng.randint(1, 4)
        entries.append(pucch(
            rb_start=rng.randint(0, PRBS - rb_len), rb_len=rb_len, sym_start=rng.randint(0, 13),
            sym_count=rng.randint(1, 4)))

    for _ in range(rng.randint(1, 2)):
        rb_len = rng.choice((4, 8, 16, 24, 48))
        entries.append(srs(
            rb_start=rng.randint(0, PRBS - rb_len), rb_len=rb_len, sym_start=rng.randint(10, 13),
            sym_count=rng.randint(1, 2)))

    rng.shuffle(entries)
    return entries


def multi():
    rng = random.Random(20)
    tables = [Table(slot, random_entries(rng)) for slot in (14, 15, 0, 1)]
    about = """
Four slots (slot numbers 14, 15, 0 and 1) of random allocations of all three channels with the default
configuration. PUSCH runs on one or two layers, with DMRS symbols, PTRS and hopping in some entries, and some
channels overlap. Ignored bits of the descriptor words are random.
"""
    write_case("multi", about, tables, [DEFAULT] * 4, seed=2, ignored_bits=True)


def dmrs_ptrs_one():
    config = Config(pusch_cfg=0x00)
    tables = [
        Table(2, [pusch(two_layers=1, rb_start=0, rb_len=PRBS, sym_start=0, sym_count=7,
                        dmrs_mask=mask(2), ptrs=1)]),
        Table(3, [pusch(two_layers=1, rb_start=17, rb_len=45, sym_start=3, sym_count=9,
                        dmrs_mask=mask(3, 8), ptrs=1)]),

        # PUCCH's held PRB 12 has the low bits of PRB 188, which PUSCH marks ahead of PRBs 189 to 191 of its group
        Table(4, [
            pusch(two_layers=1, rb_start=176, rb_len=16, sym_count=14, dmrs_mask=mask(2, 9), ptrs=1),
            pucch(rb_start=12, rb_len=1, sym_count=14),
        ]),
    ]
    about = """
Three slots of two-layer PUSCH with DMRS symbols and PTRS, one PTRS port, K 2, L 1, and layer 1 on DMRS port 1
(PUSCH_CFG 0). Slot 0 has PRBs 0 to 272 in symbols 0 to 6 with DMRS in symbol 2. Slot 1 has the odd range of
PRBs 17 to 61 in symbols 3 to 11 with DMRS in symbols 3 and 8. Reference REs often hold -32768, so layer 1's
negation saturates. Slot 2 has PRBs 176 to 191 in all 14 symbols with DMRS in symbols 2 and 9, beside PUCCH on
PRB 12. The PUCCH writer holds PRB number 12 between its marks, and its low four bits (1100) match PRB 188's,
while PUSCH marks PRB 188 and then PRBs 189 to 191, which clock the group of 32 flags that holds PRB 188. The
flag of PRB 188 must stay set in both buffers until its symbol is drained.
"""
    write_case("dmrs_ptrs_one", about, tables, [config] * 3, seed=3)


def dmrs_ptrs_two():
    config = Config(pusch_cfg=0x17)
    tables = [
        Table(7, [pusch(two_layers=1, rb_start=30, rb_len=37, sym_start=1, sym_count=13,
                        dmrs_mask=mask(3, 10), ptrs=1)]),
        Table(8, [
            pusch(two_layers=1, rb_start=100, rb_len=22, sym_start=0, sym_count=7, dmrs_mask=mask(2), ptrs=1),
            pusch(two_layers=0, rb_start=5, rb_len=13, sym_start=7, sym_count=7, dmrs_mask=mask(7), ptrs=1),
        ]),
    ]
    about = """
Two slots with two PTRS ports, K 4, L 2, and layer 1 on DMRS port 2 (PUSCH_CFG 0x17). Slot 0 has a two-layer
PUSCH on PRBs 30 to 66 in symbols 1 to 13 with DMRS in symbols 3 and 10, so PTRS falls in symbols 1, 5, 7, 9
and 12. Slot 1 has a two-layer PUSCH on PRBs 100 to 121 in symbols 0 to 6 and a one-layer PUSCH on PRBs 5 to 17
in symbols 7 to 13, where the PTRS ports are limited to one.
"""
    write_case("dmrs_ptrs_two", about, tables, [config] * 2, seed=4)


def hopping():
    config = Config(priority=0x39)
    tables = [
        Table(9, [
            pusch(two_layers=1, rb_start=20, rb_len=50, sym_count=14, hop=1, rb_offset=180, dmrs_mask=mask(0, 7)),
            srs(rb_start=192, rb_len=64, sym_start=13, sym_count=1),
            pucch(rb_start=30, rb_len=11, sym_start=12, sym_count=1),
        ]),
        Table(10, [
            pusch(two_layers=0, rb_start=250, rb_len=20, sym_count=6, hop=1, rb_offset=30),
            pusch(two_layers=1, rb_start=200, rb_len=50, sym_start=6, sym_count=8, hop=1, rb_offset=60),
            pucch(rb_start=268, rb_len=2, sym_start=10, sym_count=4, hop=1, rb_offset=10),
        ]),
    ]
    about = """
Two slots with PRIORITY 0x39 (SRS above PUCCH above PUSCH). In slot 0 a two-layer PUSCH on PRBs 20 to 69 hops by
180 to PRBs 200 to 249 from symbol 7, with DMRS in symbols 0 and 7. SRS on PRBs 192 to 255 in symbol 13 meets
only the second hop and drops PUSCH there. PUCCH on PRBs 30 to 40 in symbol 12 meets only the unhopped range, so
PUSCH is kept. In slot 1 a one-layer PUSCH at 250 with length 20 and offset 30 wraps to PRBs 7 to 26 in symbols
3 to 5. A two-layer PUSCH at 200 with length 50 and offset 60 reaches PRBs 260 to 309 in symbols 10 to 13 and is
rejected there, its words still sent. A hopping PUCCH moves from PRBs 268 and 269 to PRBs 5 and 6 in symbol 12.
"""
    write_case("hopping", about, tables, [config] * 2, seed=5)


def mixed():
    ignored = Entry(channel=IGNORED, two_layers=1, rb_start=0, rb_len=PRBS, sym_start=0, sym_count=14,
                    dmrs_mask=mask(4), ptrs=1)
    tables = [
        Table(11, [
            pusch(two_layers=1, rb_start=0, rb_len=100, sym_start=0, sym_count=6),
            pucch(rb_start=110, rb_len=4, sym_start=0, sym_count=2),
            srs(rb_start=150, rb_len=32, sym_start=0, sym_count=2),
            ignored,
            pusch(two_layers=0, rb_start=200, rb_len=10, sym_start=3, sym_count=2),
            pucch(rb_start=0, rb_len=1, sym_start=5, sym_count=1),
            srs(rb_start=96, rb_len=4, sym_start=5, sym_count=1),
            pucch(rb_start=250, rb_len=30, sym_start=8, sym_count=2),
            srs(rb_start=240, rb_len=33, sym_start=8, sym_count=2),
            pusch(two_layers=0, rb_start=230, rb_len=20, sym_start=9, sym_count=1),
            pucch(rb_start=5, rb_len=0, sym_start=12, sym_count=1),
            srs(rb_start=0, rb_len=PRBS, sym_start=12, sym_count=1),
        ]),
        Table(12, [
            pusch(two_layers=1, rb_start=0, rb_len=100, sym_start=0, sym_count=2),
            pucch(rb_start=0, rb_len=1, sym_start=0, sym_count=1),
            srs(rb_start=96, rb_len=4, sym_start=0, sym_count=1),
            pucch(rb_start=50, rb_len=11, sym_start=1, sym_count=1),
        ]),
        Table(13, [
            pusch(two_layers=0, rb_start=10, rb_len=11, sym_start=0, sym_count=2),
            srs(rb_start=15, rb_len=2, sym_start=0, sym_count=2),
            pucch(rb_start=20, rb_len=1, sym_start=1, sym_count=1),
        ]),
    ]
    configs = [DEFAULT, Config(priority=0x36), Config(priority=0x3F)]
    about = """
Three slots of PUCCH and SRS with PUSCH. Slot 0 runs the default priority (PUCCH above PUSCH above SRS): in
symbols 0 and 1 all three are disjoint and kept, in symbol 5 PUSCH on PRBs 0 to 99, PUCCH on PRB 0 and SRS on
PRBs 96 to 99 give PUCCH and SRS kept and PUSCH dropped. A second PUSCH entry on symbols 3 and 4 is rejected and
sends nothing. PUCCH at 250 with length 30 in symbols 8 and 9 is rejected, so SRS on PRBs 240 to 272 is kept in
symbol 8, and in symbol 9 a one-layer PUSCH on PRBs 230 to 249 drops it. PUCCH with length 0 in symbol 12 is
rejected beside a full-band SRS. An entry with channel code 3 is ignored, and ignored bits of the descriptor
words are random. Slot 1 runs PRIORITY 0x36 (SRS above PUSCH above PUCCH), and slot 2 runs PRIORITY 0x3F (equal
levels, ranked PUCCH above PUSCH above SRS).
"""
    write_case("mixed", about, tables, configs, seed=6, ignored_bits=True)


def short_source():
    entries = [
        pusch(two_layers=1, rb_start=10, rb_len=30, sym_count=14, dmrs_mask=mask(2, 11)),
        pucch(rb_start=100, rb_len=2, sym_count=14),
        srs(rb_start=150, rb_len=20, sym_start=3, sym_count=2),
    ]
    tables = [Table(slot, entries) for slot in (0, 1, 2)]

    tables.append(Table(3, [
        pusch(two_layers=0, rb_start=50, rb_len=30, sym_start=0, sym_count=6, dmrs_mask=mask(2)),
        pucch(rb_start=100, rb_len=2, sym_start=0, sym_count=6),
        pucch(rb_start=100, rb_len=2, sym_start=7, sym_count=7),
        srs(rb_start=0, rb_len=PRBS, sym_start=6, sym_count=1),
    ]))
    tables.append(Table(4, [
        pusch(two_layers=1, rb_start=0, rb_len=PRBS, sym_start=4, sym_count=1),
        pusch(two_layers=1, rb_start=120, rb_len=10, sym_start=10, sym_count=2),
        pucch(rb_start=200, rb_len=11, sym_start=8, sym_count=2),
        pucch(rb_start=200, rb_len=11, sym_start=11, sym_count=1),
        srs(rb_start=150, rb_len=20, sym_start=12, sym_count=1),
    ]))
    tables.append(Table(5, [
        pusch(two_layers=1, rb_start=0, rb_len=PRBS, sym_start=5, sym_count=1),
        pucch(rb_start=100, rb_len=2, sym_start=0, sym_count=5),
        srs(rb_start=30, rb_len=8, sym_start=9, sym_count=2),
    ]))
    tables.append(Table(6, entries))
    tables.append(Table(7, [
        pusch(two_layers=1, rb_start=10, rb_len=30, sym_start=0, sym_count=3, ptrs=1),
        pucch(rb_start=100, rb_len=2, sym_count=14),
    ]))
    tables.append(Table(8, entries))

    # In slot 7 pusch0 meets a later slot at once, and one word to discard puts the reference stream's start of
    # slot in the cycle of the abort that follows, where it must not be taken.
    def fault(streams, layout):
        junk_ahead(streams, layout, 7, 0, "ref", 1)
        skip_slot(streams, layout, 7, "pusch0")
        skip_slot(streams, layout, 5, "pucch")
        lose_last(streams, layout, 5, 5, "pusch0")
        end_early(streams, layout, 4, 9, "pucch")
        end_early(streams, layout, 4, 4, "pusch1")
        end_early(streams, layout, 3, 6, "srs")
        end_early(streams, layout, 3, 2, "ref")
        end_early(streams, layout, 1, 3, "pusch0")

    about = """
Nine slots with framing errors on every stream. Slots 0 to 2, 6 and 8 have a two-layer PUSCH on PRBs 10 to 39
with DMRS in symbols 2 and 11, PUCCH on PRBs 100 and 101 and SRS on PRBs 150 to 169 in symbols 3 and 4. In slot 1
symbol 3 the pusch0 source sends one word short, with tlast one word early, so PUSCH of that symbol goes out as
zeros on both layers and PUSCH writes nothing for the rest of slot 1, while PUCCH and SRS go on. In slot 3 the
reference stream alone is one word short in the DMRS symbol 2 of a one-layer PUSCH on PRBs 50 to 79, and SRS on
all 273 PRBs in symbol 6 is one word short. In slot 4 pusch1 alone is one word short in symbol 4, where a
two-layer PUSCH covers all 273 PRBs, so both layers unwind every PRB, and PUCCH on PRBs 200 to 210 is one word
short in symbol 9. In slot 5 the last pusch0 word of a two-layer PUSCH on all 273 PRBs in symbol 5 has no tlast,
and the PUCCH source sends nothing for the slot, so its start of slot 6 is a later slot at alignment. In slot 7,
whose PUSCH starts with a PTRS symbol, the pusch0 source sends nothing, so pusch0 meets the start of slot 8 at
alignment, and one word ahead of the reference stream's start of slot 7 is discarded. Each of these stops its
group for the rest of the slot, with the PRBs of the failed symbol sent as zeros, and every stream realigns in the
next slot that it owes words in. Eight framing errors are expected, at least one on each stream.
"""
    write_case("short_source", about, tables, [DEFAULT] * len(tables), seed=7, fault=fault)


def config_split():
    entries = [
        pusch(two_layers=1, rb_start=40, rb_len=30, sym_count=14, dmrs_mask=mask(2, 9), ptrs=1),
        srs(rb_start=60, rb_len=16, sym_start=5, sym_count=2),
        pucch(rb_start=200, rb_len=3, sym_count=14),
    ]
    tables = [Table(slot, entries) for slot in (4, 5, 6)]
    configs = [DEFAULT, DEFAULT, Config(priority=0x39, pusch_cfg=0x1B)]
    about = """
Three slots with the same table: a two-layer PUSCH with PTRS on PRBs 40 to 69 and DMRS in symbols 2 and 9, SRS on
PRBs 60 to 75 in symbols 5 and 6, and PUCCH on PRBs 200 to 202. Slots 0 and 1 run the default configuration, so
SRS is dropped, and PTRS has one port with K 2 and L 1. Slot 2 runs PRIORITY 0x39 and PUSCH_CFG 0x1B, so PUSCH is
dropped in symbols 5 and 6, and PTRS has two ports with K 4 and L 4 and layer 1 on DMRS port 2.
"""
    write_case("config_split", about, tables, configs, seed=8)


def reset_flags():
    marked = [
        pusch(two_layers=1, rb_start=0, rb_len=40, sym_count=14),
        srs(rb_start=200, rb_len=11, sym_start=12, sym_count=2),
    ]
    tables = [Table(slot, marked) for slot in (4, 5, 6)]
    tables.append(Table(7, [srs(rb_start=200, rb_len=11, sym_start=0, sym_count=2)]))
    about = """
Four slots for the core reset run (+test=core_reset +case=reset_flags), which resets the core in symbol 5 of
slot 1 and restarts at slot 3. Slots 0 to 2 have a two-layer PUSCH on PRBs 0 to 39 in every symbol, so both
buffers have those PRBs marked on both layers when the reset comes, and SRS on PRBs 200 to 210 in symbols 12 and
13. Slot 3 has SRS on PRBs 200 to 210 in symbols 0 and 1 only, and the first symbol after the reset fills buffer
0 and the second buffer 1. Both must send zeros for PRBs 0 to 39, which only holds if the reset cleared the
flags that were marked before it.
"""
    write_case("reset_flags", about, tables, [DEFAULT] * 4, seed=9)


def map_groups():
    tables = [
        Table(10, [
            pucch(rb_start=4, rb_len=1, sym_count=14),
            pusch(two_layers=0, rb_start=176, rb_len=15, sym_count=14),
        ]),
        Table(11, [
            pusch(two_layers=0, rb_start=4, rb_len=1, sym_count=14),
            pucch(rb_start=178, rb_len=6, sym_count=14),
        ]),
        Table(12, [
            srs(rb_start=4, rb_len=1, sym_count=14),
            pusch(two_layers=0, rb_start=176, rb_len=15, sym_count=14),
        ]),
    ]
    about = """
Three slots for +test=mixed +case=map_groups, in each of which one layer-0 writer marks only PRB 4 in every symbol while another marks PRBs 176 to 190 or
178 to 183. The writer on PRB 4 holds that PRB number between its marks, so its low four bits match PRB 180's
while the other writer's later marks clock PRB 180's group of 32 flags in both buffers. PUCCH holds PRB 4 in
slot 0, a one-layer PUSCH in slot 1 and SRS in slot 2. The flag of PRB 180 must stay set until its symbol is
drained.
"""
    write_case("map_groups", about, tables, [DEFAULT] * 3, seed=10)


def ring_reset():
    entries = [
        pusch(two_layers=1, rb_start=0, rb_len=100, sym_start=0, sym_count=8, dmrs_mask=mask(2), ptrs=1),
        pucch(rb_start=110, rb_len=4, sym_start=0, sym_count=2),
        srs(rb_start=150, rb_len=32, sym_start=0, sym_count=2),
        pucch(rb_start=0, rb_len=1, sym_start=5, sym_count=1),
        srs(rb_start=96, rb_len=4, sym_start=5, sym_count=1),
        pucch(rb_start=50, rb_len=11, sym_start=9, sym_count=1),
        srs(rb_start=200, rb_len=16, sym_start=12, sym_count=2),
    ]
    tables = [Table(slot, entries) for slot in (11, 12, 13, 14)]
    configs = [DEFAULT, Config(priority=0x36), DEFAULT, Config(priority=0x39, pusch_cfg=0x1B)]
    about = """
Four slots with the same table for the fix revision's ring reset run, which resets the ring alone in slot 0 and
then commits the configuration of slot 2 without writing a register. A two-layer PUSCH with PTRS on PRBs 0 to 99
fills symbols 0 to 7 with DMRS in symbol 2. PUCCH on PRBs 110 to 113 and SRS on PRBs 150 to 181 stand apart from
it in symbols 0 and 1. In symbol 5 PUCCH on PRB 0 and SRS on PRBs 96 to 99 each meet the PUSCH but not each
other. PUCCH on PRBs 50 to 60 in symbol 9 and SRS on PRBs 200 to 215 in symbols 12 and 13 are alone. Slots 0 and
2 run the default configuration, slot 1 PRIORITY 0x36 (SRS above PUSCH above PUCCH) and slot 3 PRIORITY 0x39
(SRS above PUCCH above PUSCH) with PUSCH_CFG 0x1B, so the channels kept in symbol 5 and the PTRS pattern of the
PUSCH tell the slots' configurations apart.
"""
    write_case("ring_reset", about, tables, configs, seed=11, ignored_bits=True)


# Resynchronization after a lost table, a core reset and an unexpected start of slot

RESYNC_CONFIG = Config(priority=0x06)


def resync_tables(first_slot, slots, srs_slots=(), two_layer_slots=()):
    tables = []
    for index in range(slots):
        entries = [pusch(two_layers=int(index in two_layer_slots), rb_start=0, rb_len=20, sym_count=14)]
        if index in srs_slots:
            entries.append(srs(rb_start=100, rb_len=8, sym_start=12, sym_count=2))
        tables.append(Table((first_slot + index) % 16, entries))
    return tables


def lost_table_10():
    tables = resync_tables(3, 13, srs_slots=(1, 11))
    about = """
Thirteen slots (slot numbers 3 to 15) with PRIORITY 0x06 and PUSCH_CFG 0. Every slot has a one-layer PUSCH on
PRBs 0 to 19 in all 14 symbols, and slots 1 and 11 add SRS on PRBs 100 to 107 in symbols 12 and 13. The header of
slot 1's table has a slot field one above its tuser[4:1], so the block discards the table and counts a table
error, while the SRS source sends that slot's words all the same. The block must drop them at the start of the
next slot, since its start of slot is older then. Ten slots later it would read as a later slot and stop SRS in
slot 11.
"""
    write_case("lost_table_10", about, tables, [RESYNC_CONFIG] * len(tables), seed=12, lost=(1,))


def lost_table_16():
    tables = resync_tables(5, 19, srs_slots=(1, 17))
    about = """
Nineteen slots (slot numbers 5 to 15, then 0 to 7) with the tables of lost_table_10, and SRS in slots 1 and 17,
sixteen slots apart, so both SRS starts of slot carry slot number 6. Slot 1's table is lost as in lost_table_10
and its SRS words are sent. SRS in slot 17 must carry that slot's own words, which holds only if the words of the
lost slot were dropped at a slot start that came before.
"""
    write_case("lost_table_16", about, tables, [RESYNC_CONFIG] * len(tables), seed=13, lost=(1,))


def lost_table_pusch1():
    tables = resync_tables(3, 13, two_layer_slots=(1, 11))
    about = """
Thirteen slots (slot numbers 3 to 15) with PRIORITY 0x06, each with a PUSCH on PRBs 0 to 19 in all 14 symbols, on
two layers in slots 1 and 11 and on one layer in the others, so pusch1 owes words in those two slots alone. Slot
1's table is lost as in lost_table_10 and all three PUSCH sources send its words. pusch1 must drop them at the
next slot start, although it owes nothing until slot 11, where an older start of slot read as later would stop the
whole PUSCH group.
"""
    write_case("lost_table_pusch1", about, tables, [RESYNC_CONFIG] * len(tables), seed=14, lost=(1,))


def unexpected_start():
    tables = resync_tables(9, 4, srs_slots=(0, 2))

    def fault(streams, layout):
        first, _ = layout[(0, 12, "srs")]
        streams["srs"].insert(first + 1, Word(JUNK_DATA, user=1 | (9 + 9) % 16 << 1))

    about = """
Four slots (slot numbers 9 to 12) with PRIORITY 0x06, a one-layer PUSCH on PRBs 0 to 19 in every slot and SRS on
PRBs 100 to 107 in symbols 12 and 13 of slots 0 and 2. The SRS source puts a start of slot numbered 2, nine slots
ahead, as the second word of slot 0's symbol 12. It is a framing error, so SRS of slot 0 goes out as zeros, and
the start is left at the head of the stream. At the start of slot 1 it reads as older and is dropped with the
rest of slot 0's SRS words, so SRS of slot 2 is written. Judged at slot 2 it would read as a later slot.
"""
    write_case("unexpected_start", about, tables, [RESYNC_CONFIG] * len(tables), seed=15, fault=fault)


def words_from_slot(streams, layout, slot_index):
    """Where each stream stands at its first word of a slot, or of the first later slot in which it sends."""
    positions = {}
    for stream in STREAMS:
        places = [first for (slot, _, name), (first, _) in layout.items() if slot >= slot_index and name == stream]
        positions[stream] = min(places, default=len(streams[stream]))
    return positions


def reset_stale():
    tables = resync_tables(3, 13, srs_slots=(1, 11))

    # the core reset may find each stream anywhere in slot 1, and from its start the most words are left over
    def reset(streams, layout):
        return 1, words_from_slot(streams, layout, 1)

    about = """
Thirteen slots (slot numbers 3 to 15) with the tables of lost_table_10, none lost, for the core reset run
(+test=resync_reset), which resets the core for 20 cycles in symbol 5 of slot 1 and restarts at slot 3. The SRS
source holds slot 1's words until the reset has ended, so they stand at the head of the stream after it. The
block must drop them at the start of slot 3, the first slot after the reset, or they would stop SRS in slot 11.
"""
    write_case("reset_stale", about, tables, [RESYNC_CONFIG] * len(tables), seed=16, reset=reset)


# Core reset with tables taken ahead

def reset_tables(slots, pusch_slots, srs_slots):
    tables = []
    for index in range(slots):
        entries = []
        if index in pusch_slots:
            entries.append(pusch(rb_start=0, rb_len=20, sym_count=14))
        if index in srs_slots:
            entries.append(srs(rb_start=100, rb_len=8, sym_start=12, sym_count=2))
        tables.append(Table(index % 16, entries))
    return tables


def reset_lost_table():
    tables = reset_tables(21, pusch_slots=(0, 1, 2, 3, 4, 5, 18, 19, 20), srs_slots=(2, 18))

    # The reset comes in slot 5, table 4 once slot 2 is lost, while the SRS source still holds slot 2's words.
    def reset(streams, layout):
        positions = words_from_slot(streams, layout, 5)
        positions["srs"] = 0
        return 4, positions

    about = """
Twenty-one slots (slot numbers 0 to 15, then 0 to 4) for +test=reset_tables +reset_slot=5, with PRIORITY 0x06 and
PUSCH_CFG 0. Slots 0 to 5 and 18 to 20 have a one-layer PUSCH on PRBs 0 to 19 in all 14 symbols, and slots 2 and
18, both numbered 2, add SRS on PRBs 100 to 107 in symbols 12 and 13. Slots 6 to 17 have empty tables, a header
alone. The header of slot 2's table has a slot field one above its tuser[4:1], so the block discards the table and
counts a table error. The SRS source holds slot 2's 48 words until a core reset of 20 cycles in slot 5 has ended.
The block holds at most one table past slot 5 then, so the first slot after the reset is slot 6 or 7, where the
start of slot 2 reads as older and is dropped. A block that still held the tables up to slot 10 would restart at
slot 11, where the start reads as later, and slot 18 would take slot 2's words without a framing error.
"""
    write_case("reset_lost_table", about, tables, [RESYNC_CONFIG] * len(tables), seed=17, lost=(2,),
               reset=reset)


def reset_tables_ahead():
    tables = reset_tables(22, pusch_slots=(0, 1, 2, 3, 4, 5, 21), srs_slots=(5, 21))

    def reset(streams, layout):
        return 5, words_from_slot(streams, layout, 5)

    about = """
Twenty-two slots (slot numbers 0 to 15, then 0 to 5) for +test=reset_tables +reset_slot=5, with PRIORITY 0x06 and
PUSCH_CFG 0. Slots 0 to 5 and 21 have a one-layer PUSCH on PRBs 0 to 19 in all 14 symbols, and slots 5 and 21,
both numbered 5, add SRS on PRBs 100 to 107 in symbols 12 and 13. Slots 6 to 20 have empty tables, a header alone,
and no table is lost. The SRS source holds slot 5's 48 words until a core reset of 20 cycles in that slot has
ended. The block holds at most one table past slot 5 then, so the first slot after the reset is slot 6 or 7, where
the start of slot 5 reads as older and is dropped. A block that still held the tables up to slot 18 would restart
at slot 19, where the start reads as later, and slot 21 would take slot 5's words without a framing error.
"""
    write_case("reset_tables_ahead", about, tables, [RESYNC_CONFIG] * len(tables), seed=18, reset=reset)


def ref_seven_later():
    tables = resync_tables(5, 8)
    tables[7].entries[0] = pusch(rb_start=0, rb_len=20, sym_count=14, dmrs_mask=mask(2))
    about = """
Eight slots (slot numbers 5 to 12) with PRIORITY 0x06, each with a one-layer PUSCH on PRBs 0 to 19 in all 14
symbols, and DMRS in symbol 2 of slot 7 alone, so the reference stream carries words in that slot only. Its source
sends slot 7's start of slot from slot 0's first IFFT beat, while the reference stream still aligns in slot 0,
where the start reads 7 later. The block must keep it, since it came in from that beat on, and slot 7 takes it.
"""
    write_case("ref_seven_later", about, tables, [RESYNC_CONFIG] * len(tables), seed=20)


# Repeated core resets

def reset_repeat():
    tables = reset_tables(20, pusch_slots=range(20), srs_slots=())
    for index in (3, 19):
        tables[index].entries.append(srs(rb_start=100, rb_len=1, sym_start=13, sym_count=1))

    # Resets in slots 2 and 9 after symbol 3, each dropping the table taken ahead, and one after slot 11's table
    # was taken, before its output. Slot 12 is the first to send output after the last.
    resets = [Reset(3, 4), Reset(10, 11), Reset(11, 12)]

    # the SRS source holds slot 3's words until the last release
    def hold(streams, layout):
        first, count = layout[(3, 13, "srs")]
        for index in range(first, first + count):
            streams["srs"][index] = streams["srs"][index]._replace(release=reset_time(12))

    def positions(streams, layout):
        places = []
        for slot_index in (2, 9, 9):
            place = words_from_slot(streams, layout, slot_index)
            place["srs"] = 0
            places.append(place)
        return places

    about = """
Twenty slots (slot numbers 0 to 15, then 0 to 3) for +test=reset_repeat, with PRIORITY 0x06 and PUSCH_CFG 0.
Every slot has a one-layer PUSCH on PRBs 0 to 19 in all 14 symbols, and slots 3 and 19, both numbered 3, add SRS
on PRB 100 in symbol 13, three words each. Three core resets of 20 cycles come in the run: in slot 2 once its
symbol 3 has gone out, which drops slot 3's table, in slot 9 once its symbol 3 has gone out, which drops slot 10's,
and two cycles after the block has taken slot 11's table, before any of its output, which drops it. Slot 12 is
the first slot with output after the last reset. The SRS source holds slot 3's words until that reset ends, and
the block takes them before slot 12's first IFFT beat. Slot 19's start of slot may be sent only from that beat,
since slot 12 is not for slot 13 or later. At slot 12 slot 3's start reads 7 later, and the block must discard it
because it came in before the slot's first beat, so that slot 19 takes its own SRS words. The slots that the
resets drop are zeros in ifft.hex and are never sent, and the status is that after the last reset.
"""
    streams, result = write_case("reset_repeat", about, tables, [RESYNC_CONFIG] * len(tables), seed=19,
                                 fault=hold, resets=resets, positions=positions)
    first = (19 * SYMBOLS_PER_SLOT + 13) * WORDS_PER_SYMBOL + 3 * 100
    own = [word.data for word in streams["srs"][3:6]]
    if [beat.layer0 for beat in result.beats[first:first + 3]] != own or result.status.frame_errors:
        raise ValueError("reset_repeat: slot 19 does not carry its own SRS words")


CASES = (workload, multi, dmrs_ptrs_one, dmrs_ptrs_two, hopping, mixed, short_source, config_split, reset_flags,
         map_groups, ring_reset, lost_table_10, lost_table_16, lost_table_pusch1, unexpected_start, reset_stale,
         ref_seven_later, reset_lost_table, reset_tables_ahead, reset_repeat)


def main():
    selected = set(sys.argv[1:])
    for case in CASES:
        if not selected or case.__name__ in selected:
            case()


if __name__ == "__main__":
    main()
