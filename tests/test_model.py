# Hand-worked cases of the reference model

import os
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from ulgb_model import (  # noqa: E402
    Config, Entry, PTRS, PUCCH, PUSCH, Reset, SRS, STREAMS, Table, WORDS_PER_SYMBOL, Word,
    allocate, join_word, plan_symbol, ptrs_prbs, reset_restarts, reset_time, run, source_drops, split_word,
    window_deadline, window_release, words_owed,
)


def header(slot, count):
    return Word(slot | count << 4, last=count == 0, user=1 | slot << 1)


def table_words(slot, entries):
    words = [header(slot, len(entries))]
    for index, entry in enumerate(entries):
        words.append(Word(entry.encode(), last=index == len(entries) - 1))
    return words


def channel_symbol(values, slot=None):
    """Stream words of one channel-symbol, the first a start of slot when slot is given."""
    words = []
    for index, value in enumerate(values):
        user = 1 | slot << 1 if index == 0 and slot is not None else 0
        words.append(Word(value, last=index == len(values) - 1, user=user))
    return words


def beat(result, slot_index, symbol, word):
    return result.beats[(14 * slot_index + symbol) * WORDS_PER_SYMBOL + word]


# Hopping

def test_hop_example():
    entry = Entry(channel=PUSCH, rb_start=200, rb_len=50, sym_start=0, sym_count=14, hop=1, rb_offset=100)
    ranges = []
    for symbol in range(14):
        allocation = allocate(entry, symbol, Config())
        ranges.append((allocation.start, allocation.last_prb, allocation.rejected))
    assert ranges[:7] == [(200, 249, False)] * 7
    assert ranges[7:] == [(27, 76, False)] * 7


def test_hop_past_last_prb_is_rejected():
    entry = Entry(channel=PUSCH, rb_start=200, rb_len=50, sym_start=0, sym_count=2, hop=1, rb_offset=60)
    table = Table(0, [entry])
    assert not plan_symbol(table, 0, Config()).allocations[PUSCH].rejected
    plan = plan_symbol(table, 1, Config())
    assert plan.allocations[PUSCH].start == 260
    assert plan.allocations[PUSCH].rejected
    assert plan.rejects == 1


# Priority

def test_three_channels():
    table = Table(0, [
        Entry(channel=PUSCH, rb_start=0, rb_len=100, sym_count=1),
        Entry(channel=PUCCH, rb_start=0, rb_len=1, sym_count=1),
        Entry(channel=SRS, rb_start=96, rb_len=4, sym_count=1),
    ])
    plan = plan_symbol(table, 0, Config())
    assert plan.allocations[PUCCH].kept
    assert plan.allocations[PUSCH].dropped
    assert plan.allocations[SRS].kept
    assert plan.drops == 1


def test_second_entry_rejected_and_sends_nothing():
    table = Table(0, [
        Entry(channel=PUCCH, rb_start=10, rb_len=2, sym_start=0, sym_count=4),
        Entry(channel=PUCCH, rb_start=50, rb_len=2, sym_start=3, sym_count=4),
    ])
    plan = plan_symbol(table, 3, Config())
    assert plan.rejects == 1
    assert plan.allocations[PUCCH].start == 10


# PTRS

def test_ptrs_counts_one_port_k2_full_band():
    entry = Entry(channel=PUSCH, two_layers=1, rb_start=0, rb_len=273, sym_count=14, ptrs=1)
    config = Config()
    allocation = allocate(entry, 0, config)
    assert allocation.kind == PTRS
    assert ptrs_prbs(allocation, config) == 137
    assert 12 * 273 - 137 == 3139
    assert words_owed(allocation, "pusch0", config) == 785
    assert words_owed(allocation, "pusch1", config) == 785
    assert words_owed(allocation, "ref", config) == 35


def test_ptrs_placement_one_port():
    entry = Entry(channel=PUSCH, two_layers=1, rb_start=4, rb_len=3, sym_count=1, ptrs=1)
    data0 = [join_word([0x100 + 4 * word + re for re in range(4)]) for word in range(9)]
    data1 = [join_word([0x200 + 4 * word + re for re in range(4)]) for word in range(9)]
    reference = [join_word([0xA0, 0xA1, 0xEE, 0xEE])]
    streams = {
        "pusch0": channel_symbol(data0, slot=0),
        "pusch1": channel_symbol(data1, slot=0),
        "ref": channel_symbol(reference, slot=0),
    }
    result = run(table_words(0, [entry]), [Config()], streams)

    def subcarriers(layer):
        res = []
        for word in range(12, 21):
            values = beat(result, 0, 0, word)
            res.extend(split_word(values.layer1 if layer else values.layer0))
        return res

    # 3 PRBs, PTRS PRBs 0 and 2 (K 2), 34 data REs on each layer
    layer0 = subcarriers(0)
    layer1 = subcarriers(1)
    assert layer0[0] == 0xA0 and layer0[24] == 0xA1
    assert layer1[0] == 0 and layer1[24] == 0
    assert layer0[1:24] == [0x100 + n for n in range(23)]
    assert layer0[25:] == [0x100 + 23 + n for n in range(11)]
    assert layer1[1:24] == [0x200 + n for n in range(23)]


def test_ptrs_placement_two_ports_port2():
    entry = Entry(channel=PUSCH, two_layers=1, rb_start=0, rb_len=1, sym_count=1, ptrs=1)
    config = Config(pusch_cfg=0x13)
    allocation = allocate(entry, 0, config)
    assert allocation.ports == 2
    assert words_owed(allocation, "pusch0", config) == 3
    data = [join_word([0x10 + 4 * word + re for re in range(4)]) for word in range(3)]
    streams = {
        "pusch0": channel_symbol(data, slot=0),
        "pusch1": channel_symbol(data, slot=0),
        "ref": channel_symbol([join_word([0xB0, 0xB1, 0, 0])], slot=0),
    }
    result = run(table_words(0, [entry]), [config], streams)
    layer0 = []
    layer1 = []
    for word in range(3):
        layer0.extend(split_word(beat(result, 0, 0, word).layer0))
        layer1.extend(split_word(beat(result, 0, 0, word).layer1))
    assert layer0[0] == 0xB0 and layer0[6] == 0
    assert layer1[0] == 0 and layer1[6] == 0xB1
    assert [layer0[n] for n in (1, 2, 3, 4, 5, 7)] == [0x10, 0x11, 0x12, 0x13, 0x14, 0x15]


def test_ptrs_symbols_follow_dmrs():
    entry = Entry(channel=PUSCH, sym_start=1, sym_count=13, rb_len=1, ptrs=1, dmrs_mask=(1 << 3) | (1 << 10))
    ptrs_symbols = [symbol for symbol in range(14) if entry.is_ptrs(symbol, 2)]
    assert ptrs_symbols == [1, 5, 7, 9, 12]


# DMRS

def test_dmrs_layer1_port1_saturates():
    entry = Entry(channel=PUSCH, two_layers=1, rb_start=2, rb_len=1, sym_count=1, dmrs_mask=1)
    reference = [join_word([0x12345678, 0x80008000, 0x00017FFF, 0x8000FFFF]), join_word([5, 6, 0, 0])]
    streams = {"ref": channel_symbol(reference, slot=0)}
    result = run(table_words(0, [entry]), [Config()], streams)
    first = beat(result, 0, 0, 6)
    assert split_word(first.layer0) == [0x12345678, 0, 0x80008000, 0]
    assert split_word(first.layer1) == [0x12345678, 0, 0x7FFF7FFF, 0]
    second = beat(result, 0, 0, 7)
    assert split_word(second.layer1) == [0x00017FFF, 0, 0x7FFF0001, 0]
    assert beat(result, 0, 0, 5) == (0, 0, False, False)


def test_dmrs_layer1_port2():
    entry = Entry(channel=PUSCH, two_layers=1, rb_start=0, rb_len=1, sym_count=1, dmrs_mask=1)
    reference = [join_word([1, 2, 3, 4]), join_word([5, 6, 0, 0])]
    streams = {"ref": channel_symbol(reference, slot=0)}
    result = run(table_words(0, [entry]), [Config(pusch_cfg=1)], streams)
    assert split_word(beat(result, 0, 0, 2).layer1) == [0, 5, 0, 6]


# Framing

def two_slot_pusch(short):
    entry = Entry(channel=PUSCH, rb_start=1, rb_len=1, sym_count=3)
    desc = table_words(3, [entry]) + table_words(4, [entry])
    pusch0 = []
    for slot in (3, 4):
        for symbol in range(3):
            values = [0x1000 * slot + 0x10 * symbol + word for word in range(3)]
            if short and slot == 3 and symbol == 1:
                values = values[:2]
            pusch0 += channel_symbol(values, slot=slot if symbol == 0 else None)
    return run(desc, [Config(), Config()], {"pusch0": pusch0})


def test_framing_error_unwinds_and_realigns():
    good = two_slot_pusch(short=False)
    assert good.status.frame_errors == 0
    assert beat(good, 0, 1, 3).layer0 == 0x3010

    result = two_slot_pusch(short=True)
    assert result.status.frame_errors == 1
    assert result.status.frame_error_seen == 0b00001
    assert beat(result, 0, 0, 3).layer0 == 0x3000
    assert beat(result, 0, 1, 3).layer0 == 0
    assert beat(result, 0, 2, 3).layer0 == 0
    assert beat(result, 1, 0, 3).layer0 == 0x4000
    assert beat(result, 1, 2, 5).layer0 == 0x4022
    assert result.status.symbols == 28


def test_alignment_older_discarded_later_kept():
    entry = Entry(channel=SRS, rb_start=0, rb_len=1, sym_count=1)
    desc = table_words(0, [entry]) + table_words(1, [entry])
    srs = channel_symbol([0xF1, 0xF2, 0xF3], slot=15)
    srs += channel_symbol([0x11, 0x12, 0x13], slot=1)
    result = run(desc, [Config(), Config()], {"srs": srs})
    assert result.status.frame_errors == 1
    assert result.status.frame_error_seen == 0b10000
    assert beat(result, 0, 0, 0).layer0 == 0
    assert beat(result, 1, 0, 0).layer0 == 0x11


def test_table_errors():
    entry = Entry(channel=SRS, rb_start=0, rb_len=1, sym_count=1)
    wrong_slot = [Word(2 | 1 << 4, user=1 | 3 << 1)] + [Word(entry.encode(), last=True)]
    early_last = [Word(4 | 2 << 4, last=True, user=1 | 4 << 1), Word(entry.encode(), last=True)]
    missing_last = [header(5, 1), Word(entry.encode())]
    desc = wrong_slot + early_last + missing_last + table_words(6, [entry])
    srs = channel_symbol([0x61, 0x62, 0x63], slot=6)
    result = run(desc, [Config()], {"srs": srs})
    assert result.status.table_errors == 3
    assert len(result.tables) == 1 and result.tables[0].slot == 6
    assert beat(result, 0, 0, 1).layer0 == 0x62


# Resynchronization at every slot start

def srs_run(slots, srs_slots, lost=(), restart=None, resets=(), held=None):
    """SRS on PRB 0 in symbol 0 of the SRS slots, empty tables otherwise, and a bad header on the lost ones.

    held gives the time until which the SRS source holds a slot's words, where it holds them past the window's
    release.
    """
    entry = Entry(channel=SRS, rb_start=0, rb_len=1, sym_count=1)
    table_slots = [slot for slot in slots if slot not in lost]
    desc = []
    srs = []
    for slot in slots:
        entries = [entry] if slot in srs_slots else []
        words = table_words(slot % 16, entries)
        if slot in lost:
            words[0] = words[0]._replace(data=words[0].data ^ 1)
        desc += words
        if slot in srs_slots:
            release = (held or {}).get(slot, window_release(slot, table_slots, resets))
            words = channel_symbol([0x100 * slot + word for word in range(3)], slot=slot % 16)
            srs += [word._replace(release=release, sequence=slot) for word in words]
    kept = len(slots) - len(lost)
    return run(desc, [Config()] * kept, {"srs": srs}, restart=restart, resets=resets, sequences=table_slots)


def test_lost_table_start_discarded_before_later_slot():
    result = srs_run(range(12), {1, 11}, lost={1})
    assert result.status.table_errors == 1
    assert result.status.frame_errors == 0
    assert beat(result, 10, 0, 0).layer0 == 0xB00


def test_lost_table_sixteen_slots_apart():
    result = srs_run(range(18), {1, 17}, lost={1})
    assert result.status.frame_errors == 0
    assert beat(result, 16, 0, 2).layer0 == 0x1102


def test_idle_stream_realigns_after_core_reset():
    # core reset in SRS slot 1, so its words are all still in the stream when slot 3 begins
    result = srs_run(range(12), {1, 11}, restart=(3, {"srs": 0}))
    assert result.status.frame_errors == 0
    assert result.status.symbols == 14 * 9
    assert beat(result, 11 - 3, 0, 1).layer0 == 0xB01


def test_current_start_on_idle_stream_discarded_at_next_slot():
    entry = Entry(channel=PUCCH, rb_start=2, rb_len=1, sym_count=1)
    desc = table_words(4, []) + table_words(5, [entry])
    pucch = channel_symbol([0x41, 0x42, 0x43], slot=4) + channel_symbol([0x51, 0x52, 0x53], slot=5)
    result = run(desc, [Config()] * 2, {"pucch": pucch})
    assert result.status.frame_errors == 0
    assert beat(result, 1, 0, 6).layer0 == 0x51


def test_unexpected_start_dropped_at_next_slot():
    # a start numbered 9 ahead inside slot 0 is left at the head, then passed at slot 1 and not judged at slot 2
    entry = Entry(channel=SRS, rb_start=0, rb_len=1, sym_count=1)
    desc = table_words(0, [entry]) + table_words(1, []) + table_words(2, [entry])
    srs = [Word(0x01, user=1), Word(0x02, user=1 | 9 << 1), Word(0x03, last=True)]
    srs += channel_symbol([0x21, 0x22, 0x23], slot=2)
    result = run(desc, [Config()] * 3, {"srs": srs})
    assert result.status.frame_errors == 1
    assert beat(result, 0, 0, 0).layer0 == 0
    assert beat(result, 2, 0, 0).layer0 == 0x21


def test_window_release():
    assert window_release(3, [0, 1, 2, 3]) == -1
    assert window_release(7, [0, 1, 2, 3]) == 0
    assert window_release(9, [0, 2, 3]) == 1
    assert window_release(17, [0, 2, 3]) == 3


def test_window_deadline():
    assert window_deadline(0, list(range(10))) == 7
    assert window_deadline(2, [0, 1] + list(range(3, 12))) == 8
    assert window_deadline(5, [0, 1, 2]) == 3


def test_reset_restarts_one_or_two_tables_later():
    assert reset_restarts(5, [0, 1] + list(range(3, 21))) == [5, 6]
    assert reset_restarts(20, list(range(21))) == [20]

    # a second reset before any slot begins restarts at the table after the first one's, or at that table
    assert reset_restarts(11, list(range(20))) == [11, 12]
    assert reset_restarts(2, [0, 1, 3, 4]) == [2, 3]
    try:
        reset_restarts(2, [0, 1, 5, 6])
    except ValueError:
        pass
    else:
        raise AssertionError("a restart after three lost tables in a row was allowed")


def test_stale_start_after_reset_and_lost_table():
    # slot 2's table lost and its SRS words held past a reset in slot 5 (table 4); both starts carry 2
    for first_table in (5, 6):
        result = srs_run(range(21), {2, 18}, lost={2}, restart=(first_table, {"srs": 0}))
        assert result.status.frame_errors == 0
        assert beat(result, 17 - first_table, 0, 1).layer0 == 0x1201

    # restarted at slot 11, the stale start reads 7 later there, and it came in before the slot's first beat
    result = srs_run(range(21), {2, 18}, lost={2}, restart=(10, {"srs": 0}))
    assert result.status.frame_errors == 0
    assert beat(result, 17 - 10, 0, 1).layer0 == 0x1201


# Repeated core resets

# Resets in slots 2 and 9 once their symbol 3 has gone out, each dropping the table taken ahead, and a third one
# after slot 11's table was taken and before its output. No slot begins between the last two.
REPEATED = [Reset(3, 4), Reset(10, 11), Reset(11, 12)]


def test_window_release_after_reset():
    sequences = list(range(20))
    assert window_release(19, sequences, REPEATED) == 12
    assert window_release(18, sequences, REPEATED) == reset_time(12)
    assert window_release(17, sequences, REPEATED) == reset_time(11)
    assert window_release(10, sequences, REPEATED) == reset_time(4)
    assert window_release(9, sequences, REPEATED) == 2
    assert window_release(19, sequences) == 12


def test_window_deadline_counts_dropped_slots():
    sequences = list(range(20))
    assert window_deadline(3, sequences, REPEATED) == 12
    assert window_deadline(2, sequences, REPEATED) == 9
    assert window_deadline(3, sequences) == 10


def test_source_drops_ten_slots_back():
    words = [Word(0, sequence=sequence) for sequence in (2, 2, 3, 3, 12)]
    assert source_drops(words, 0, 12) == 2
    assert source_drops(words, 0, 13) == 4
    assert source_drops(words, 3, 11) == 3


def test_repeated_resets_stale_start_discarded():
    # slot 3's words held until the last release, so that slot 12 finds them ahead of slot 19's start
    result = srs_run(range(20), {3, 19}, resets=REPEATED, held={3: reset_time(12)})
    assert result.status.frame_errors == 0
    assert result.status.symbols == 14 * 8
    assert beat(result, 19, 0, 0).layer0 == 0x1300
    assert beat(result, 19, 0, 2).layer0 == 0x1302


def test_repeated_resets_start_on_the_beat_kept():
    # the same start of slot taken at slot 12's first beat is not early, so slot 19 takes it
    result = srs_run(range(20), {3, 19}, resets=REPEATED, held={3: 12})
    assert result.status.frame_errors == 0
    assert beat(result, 19, 0, 0).layer0 == 0x300


def test_repeated_resets_words_ten_slots_back_dropped():
    # held past a release whose first table is slot 13, the source drops slot 3's words
    resets = [Reset(3, 4), Reset(10, 11), Reset(12, 13)]
    result = srs_run(range(20), {3, 19}, resets=resets, held={3: reset_time(13)})
    assert result.status.frame_errors == 0
    assert beat(result, 19, 0, 1).layer0 == 0x1301
    assert result.beats[12 * 14 * WORDS_PER_SYMBOL].layer0 == 0


def test_status_registers():
    result = two_slot_pusch(short=True)
    assert result.status.registers() == [28, 0, 0, 0, 0, 1, 1]
    assert STREAMS[0] == "pusch0"


def main():
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
