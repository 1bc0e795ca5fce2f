diff --git a/model/ulgb_model.py b/model/ulgb_model.py
index b93d1f1..261b246 100644
--- a/model/ulgb_model.py
+++ b/model/ulgb_model.py
@@ -27,8 +27,23 @@ GROUPS = {
     SRS: ("srs",),
 }
 
-# Equal levels rank PUCCH above PUSCH above SRS
-TIE_RANK = (PUCCH, PUSCH, SRS)
+# Equal levels rank PUSCH above PUCCH above SRS, so that a PUSCH that carries the UCI keeps its PRBs
+TIE_RANK = (PUSCH, PUCCH, SRS)
+
+# Ring registers that hold a value: name, reset value and writable bits. COMMIT and the status registers follow
+# the core's timing and are left to the testbench.
+ADDRESS_ID = 0x00
+ADDRESS_PRIORITY = 0x01
+ADDRESS_PUSCH_CFG = 0x02
+ADDRESS_REVISION = 0x09
+TIMED_ADDRESSES = range(0x03, 0x09)
+
+RING_REGISTERS = {
+    ADDRESS_ID: ("ID", 0x554C4742, 0),
+    ADDRESS_PRIORITY: ("PRIORITY", 0x6, 0x3F),
+    ADDRESS_PUSCH_CFG: ("PUSCH_CFG", 0, 0x1F),
+    ADDRESS_REVISION: ("REVISION", 1, 0),
+}
 
 
 def ceil_div(numerator, denominator):
@@ -59,8 +74,8 @@ class Word(NamedTuple):
 
 @dataclass(frozen=True)
 class Config:
-    priority: int = 0x9
-    pusch_cfg: int = 0
+    priority: int = RING_REGISTERS[ADDRESS_PRIORITY][1]
+    pusch_cfg: int = RING_REGISTERS[ADDRESS_PUSCH_CFG][1]
 
     # PRIORITY holds a two-bit level per channel code
     def level(self, channel):
@@ -90,6 +105,27 @@ class Config:
         return 2 if self.layer1_dmrs_port == 1 else 6
 
 
+class RingRegisters:
+    """Working registers of the ring node, from its reset on."""
+
+    def __init__(self):
+        self.values = {address: reset for address, (_, reset, _) in RING_REGISTERS.items()}
+
+    def access(self, write, address, data=0):
+        """Value that the response beat carries, the register's after the access."""
+        if address in TIMED_ADDRESSES:
+            raise ValueError(f"register {address:02x} follows the core's timing")
+        if address not in self.values:
+            return 0
+        writable = RING_REGISTERS[address][2]
+        if write:
+            self.values[address] = self.values[address] & ~writable | data & writable
+        return self.values[address]
+
+    def config(self):
+        return Config(priority=self.values[ADDRESS_PRIORITY], pusch_cfg=self.values[ADDRESS_PUSCH_CFG])
+
+
 # Descriptor tables
 
 ENTRY_FIELDS = (
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index 1e36d14..5979547 100755
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -140,6 +140,25 @@ def desc_line(word):
     return f"{int(word.last) << 69 | word.user << 64 | word.data:018x}"
 
 
+# Each channel's outcome in a symbol, two bits a channel in code order, with PUSCH's two layers in bit 6
+OUTCOME_NONE, OUTCOME_KEPT, OUTCOME_DROPPED, OUTCOME_REJECTED = range(4)
+
+
+def plan_line(table, symbol, config):
+    plan = plan_symbol(table, symbol, config)
+    value = 0
+    for channel, allocation in plan.allocations.items():
+        outcome = OUTCOME_KEPT
+        if allocation.rejected:
+            outcome = OUTCOME_REJECTED
+        elif allocation.dropped:
+            outcome = OUTCOME_DROPPED
+        value |= outcome << (2 * channel)
+        if channel == PUSCH and allocation.layers == 2:
+            value |= 1 << 6
+    return f"{value:02x}"
+
+
 def ifft_line(beat):
     value = int(beat.user) << 257 | int(beat.last) << 256 | beat.layer1 << 128 | beat.layer0
     return f"{value:065x}" if value else "0"
@@ -248,6 +267,9 @@ def write_case(name, about, tables, configs, seed, fault=None, ignored_bits=Fals
     write_lines(os.path.join(folder, "ifft.hex"), [ifft_line(beat) for beat in result.beats])
     write_lines(os.path.join(folder, "status.hex"), [f"{value:08x}" for value in result.status.registers()])
     write_lines(os.path.join(folder, "window.hex"), window_lines(streams, len(configs)))
+    plan = [plan_line(table, symbol, config) for table, config in zip(result.tables, configs)
+            for symbol in range(SYMBOLS_PER_SLOT)]
+    write_lines(os.path.join(folder, "plan.hex"), plan)
 
     generated = (
         "Every file here is written by tests/cases/generate.py with a fixed seed, from compliant sources "
@@ -382,9 +404,46 @@ in symbols 7 to 13, where the PTRS ports are limited to one.
     write_case("dmrs_ptrs_two", about, tables, [config] * 2, seed=4)
 
 
+def overlap_entries():
+    return [
+        pusch(two_layers=1, rb_start=0, rb_len=100, sym_start=0, sym_count=4, dmrs_mask=mask(1)),
+        pusch(two_layers=1, rb_start=20, rb_len=40, sym_start=4, sym_count=2),
+        pusch(two_layers=1, rb_start=100, rb_len=100, sym_start=6, sym_count=2),
+        pusch(two_layers=1, rb_start=100, rb_len=100, sym_start=9, sym_count=1),
+        pusch(two_layers=0, rb_start=30, rb_len=10, sym_start=10, sym_count=1),
+        pucch(rb_start=10, rb_len=1, sym_start=0, sym_count=2),
+        pucch(rb_start=0, rb_len=1, sym_start=2, sym_count=2),
+        pucch(rb_start=55, rb_len=10, sym_start=4, sym_count=2),
+        pucch(rb_start=250, rb_len=2, sym_start=6, sym_count=1),
+        pucch(rb_start=150, rb_len=1, sym_start=7, sym_count=1),
+        pucch(rb_start=150, rb_len=2, sym_start=8, sym_count=1),
+        pucch(rb_start=35, rb_len=1, sym_start=10, sym_count=1),
+        srs(rb_start=10, rb_len=2, sym_start=0, sym_count=2),
+        srs(rb_start=96, rb_len=4, sym_start=2, sym_count=2),
+        srs(rb_start=60, rb_len=4, sym_start=4, sym_count=2),
+        srs(rb_start=250, rb_len=16, sym_start=7, sym_count=1),
+        srs(rb_start=148, rb_len=16, sym_start=8, sym_count=1),
+        srs(rb_start=199, rb_len=16, sym_start=9, sym_count=1),
+    ]
+
+
+OVERLAP_ABOUT = """
+The overlap table: in symbols 0 and 1 a two-layer PUSCH on PRBs 0 to 99, with DMRS in symbol 1, meets PUCCH on
+PRB 10 and SRS on PRBs 10 and 11. In symbols 2 and 3 the same PUSCH meets PUCCH on PRB 0 and SRS on PRBs 96 to 99.
+In symbols 4 and 5 a two-layer PUSCH on PRBs 20 to 59 meets PUCCH on PRBs 55 to 64, and SRS on PRBs 60 to 63
+overlaps the PUCCH alone. In symbol 6 a two-layer PUSCH on PRBs 100 to 199 and PUCCH on PRBs 250 and 251 are
+disjoint, and in symbol 7 the same PUSCH meets PUCCH on PRB 150 while SRS on PRBs 250 to 265 stands apart. Symbol 8
+has PUCCH on PRBs 150 and 151 and SRS on PRBs 148 to 163, symbol 9 a two-layer PUSCH on PRBs 100 to 199 and SRS on
+PRBs 199 to 214, and symbol 10 a one-layer PUSCH on PRBs 30 to 39 and PUCCH on PRB 35. Symbols 11 to 13 are empty.
+Where PUSCH and PUCCH share a level or PUSCH is above, PUSCH is kept wherever it meets PUCCH, on both layers where
+it has two, and the dropped PUCCH drops nothing, so SRS is kept in symbols 4 and 5.
+"""
+
+
 def hopping():
     config = Config(priority=0x39)
     tables = [
+        Table(8, overlap_entries()),
         Table(9, [
             pusch(two_layers=1, rb_start=20, rb_len=50, sym_count=14, hop=1, rb_offset=180, dmrs_mask=mask(0, 7)),
             srs(rb_start=192, rb_len=64, sym_start=13, sym_count=1),
@@ -397,14 +456,17 @@ def hopping():
         ]),
     ]
     about = """
-Two slots with PRIORITY 0x39 (SRS above PUCCH above PUSCH). In slot 0 a two-layer PUSCH on PRBs 20 to 69 hops by
-180 to PRBs 200 to 249 from symbol 7, with DMRS in symbols 0 and 7. SRS on PRBs 192 to 255 in symbol 13 meets
-only the second hop and drops PUSCH there. PUCCH on PRBs 30 to 40 in symbol 12 meets only the unhopped range, so
-PUSCH is kept. In slot 1 a one-layer PUSCH at 250 with length 20 and offset 30 wraps to PRBs 7 to 26 in symbols
-3 to 5. A two-layer PUSCH at 200 with length 50 and offset 60 reaches PRBs 260 to 309 in symbols 10 to 13 and is
-rejected there, its words still sent. A hopping PUCCH moves from PRBs 268 and 269 to PRBs 5 and 6 in symbol 12.
-"""
-    write_case("hopping", about, tables, [config] * 2, seed=5)
+Three slots. Slot 0 runs the overlap table below on the reset value of PRIORITY (0x6, PUSCH above PUCCH above
+SRS), which the core copies after the start-up reset, because +test=hopping writes nothing before it. SRS is
+dropped there in symbols 0 to 3, 8 and 9. Slots 1 and 2 run PRIORITY 0x39 (SRS above PUCCH above PUSCH), committed
+during slot 0. In slot 1 a two-layer PUSCH on PRBs 20 to 69 hops by 180 to PRBs 200 to 249 from symbol 7, with
+DMRS in symbols 0 and 7. SRS on PRBs 192 to 255 in symbol 13 meets only the second hop and drops PUSCH there.
+PUCCH on PRBs 30 to 40 in symbol 12 meets only the unhopped range, so PUSCH is kept. In slot 2 a one-layer PUSCH
+at 250 with length 20 and offset 30 wraps to PRBs 7 to 26 in symbols 3 to 5. A two-layer PUSCH at 200 with length
+50 and offset 60 reaches PRBs 260 to 309 in symbols 10 to 13 and is rejected there, its words still sent. A
+hopping PUCCH moves from PRBs 268 and 269 to PRBs 5 and 6 in symbol 12.
+""" + OVERLAP_ABOUT
+    write_case("hopping", about, tables, [DEFAULT, config, config], seed=5)
 
 
 def mixed():
@@ -439,14 +501,14 @@ def mixed():
     ]
     configs = [DEFAULT, Config(priority=0x36), Config(priority=0x3F)]
     about = """
-Three slots of PUCCH and SRS with PUSCH. Slot 0 runs the default priority (PUCCH above PUSCH above SRS): in
+Three slots of PUCCH and SRS with PUSCH. Slot 0 runs the default priority (PUSCH above PUCCH above SRS): in
 symbols 0 and 1 all three are disjoint and kept, in symbol 5 PUSCH on PRBs 0 to 99, PUCCH on PRB 0 and SRS on
-PRBs 96 to 99 give PUCCH and SRS kept and PUSCH dropped. A second PUSCH entry on symbols 3 and 4 is rejected and
+PRBs 96 to 99 give PUSCH kept and PUCCH and SRS dropped. A second PUSCH entry on symbols 3 and 4 is rejected and
 sends nothing. PUCCH at 250 with length 30 in symbols 8 and 9 is rejected, so SRS on PRBs 240 to 272 is kept in
 symbol 8, and in symbol 9 a one-layer PUSCH on PRBs 230 to 249 drops it. PUCCH with length 0 in symbol 12 is
 rejected beside a full-band SRS. An entry with channel code 3 is ignored, and ignored bits of the descriptor
 words are random. Slot 1 runs PRIORITY 0x36 (SRS above PUSCH above PUCCH), and slot 2 runs PRIORITY 0x3F (equal
-levels, ranked PUCCH above PUSCH above SRS).
+levels, ranked PUSCH above PUCCH above SRS).
 """
     write_case("mixed", about, tables, configs, seed=6, ignored_bits=True)
 
@@ -522,13 +584,22 @@ def config_split():
         pucch(rb_start=200, rb_len=3, sym_count=14),
     ]
     tables = [Table(slot, entries) for slot in (4, 5, 6)]
+    tables += [Table(slot, overlap_entries()) for slot in (7, 8, 9, 10)]
     configs = [DEFAULT, DEFAULT, Config(priority=0x39, pusch_cfg=0x1B)]
+    configs += [Config(priority=priority, pusch_cfg=0x1B) for priority in (0x19, 0x3F, 0x05, 0x35)]
     about = """
-Three slots with the same table: a two-layer PUSCH with PTRS on PRBs 40 to 69 and DMRS in symbols 2 and 9, SRS on
-PRBs 60 to 75 in symbols 5 and 6, and PUCCH on PRBs 200 to 202. Slots 0 and 1 run the default configuration, so
-SRS is dropped, and PTRS has one port with K 2 and L 1. Slot 2 runs PRIORITY 0x39 and PUSCH_CFG 0x1B, so PUSCH is
-dropped in symbols 5 and 6, and PTRS has two ports with K 4 and L 4 and layer 1 on DMRS port 2.
-"""
+Seven slots. Slots 0 to 2 have the same table: a two-layer PUSCH with PTRS on PRBs 40 to 69 and DMRS in symbols 2
+and 9, SRS on PRBs 60 to 75 in symbols 5 and 6, and PUCCH on PRBs 200 to 202. Slots 0 and 1 run the default
+configuration, so SRS is dropped, and PTRS has one port with K 2 and L 1. Slot 2 runs PRIORITY 0x39 and PUSCH_CFG
+0x1B, so PUSCH is dropped in symbols 5 and 6, and PTRS has two ports with K 4 and L 4 and layer 1 on DMRS port 2.
+Slots 3 to 6 run the overlap table below with PUSCH_CFG 0x1B and PRIORITY 0x19 (PUCCH at level 2 above PUSCH and
+SRS at level 1), 0x3F (every level 3), 0x05 (PUSCH and PUCCH at level 1 above SRS) and 0x35 (SRS at level 3 above
+PUSCH and PUCCH at level 1). As for slot 2, each PRIORITY is written two slots ahead and committed one slot ahead.
+Equal levels rank PUSCH above PUCCH above SRS. With 0x19 PUCCH is kept wherever it meets PUSCH, and SRS is kept in
+symbols 2 and 3, where it meets only the dropped PUSCH. With 0x35 SRS is kept in every symbol it has, and PUSCH
+still wins over PUCCH in symbols 7 and 10. Slot 3 follows a table in which PUSCH meets SRS and never PUCCH, and
+its symbol 0 has PUSCH meet PUCCH, so drops judged on the overlaps of the symbol before would change STAT_DROPS.
+""" + OVERLAP_ABOUT
     write_case("config_split", about, tables, configs, seed=8)
 
 
diff --git a/tests/test_model.py b/tests/test_model.py
index 4b00c23..5b10630 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -7,9 +7,9 @@ import traceback
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
 
 from ulgb_model import (  # noqa: E402
-    Config, Entry, PTRS, PUCCH, PUSCH, Reset, SRS, STREAMS, Table, WORDS_PER_SYMBOL, Word,
-    allocate, join_word, plan_symbol, ptrs_prbs, reset_restarts, reset_time, run, source_drops, split_word,
-    window_deadline, window_release, words_owed,
+    ADDRESS_ID, ADDRESS_PRIORITY, ADDRESS_REVISION, Config, Entry, PTRS, PUCCH, PUSCH, Reset, SRS, STREAMS,
+    RingRegisters, Table, WORDS_PER_SYMBOL, Word, allocate, join_word, plan_symbol, ptrs_prbs, reset_restarts,
+    reset_time, run, source_drops, split_word, window_deadline, window_release, words_owed,
 )
 
 
@@ -61,19 +61,67 @@ def test_hop_past_last_prb_is_rejected():
 
 # Priority
 
-def test_three_channels():
-    table = Table(0, [
-        Entry(channel=PUSCH, rb_start=0, rb_len=100, sym_count=1),
-        Entry(channel=PUCCH, rb_start=0, rb_len=1, sym_count=1),
-        Entry(channel=SRS, rb_start=96, rb_len=4, sym_count=1),
+def three_channels(pusch_start, pusch_len, pucch_start, pucch_len, srs_start, srs_len):
+    return Table(0, [
+        Entry(channel=PUSCH, two_layers=1, rb_start=pusch_start, rb_len=pusch_len, sym_count=1),
+        Entry(channel=PUCCH, rb_start=pucch_start, rb_len=pucch_len, sym_count=1),
+        Entry(channel=SRS, rb_start=srs_start, rb_len=srs_len, sym_count=1),
     ])
-    plan = plan_symbol(table, 0, Config())
+
+
+def kept_channels(plan):
+    return {channel for channel, allocation in plan.allocations.items() if allocation.kept}
+
+
+def test_three_channels():
+    plan = plan_symbol(three_channels(0, 100, 0, 1, 96, 4), 0, Config(priority=0x9))
     assert plan.allocations[PUCCH].kept
     assert plan.allocations[PUSCH].dropped
     assert plan.allocations[SRS].kept
     assert plan.drops == 1
 
 
+def test_reset_value_keeps_pusch():
+    assert Config().priority == 0x6
+    plan = plan_symbol(three_channels(0, 100, 0, 1, 96, 4), 0, Config())
+    assert kept_channels(plan) == {PUSCH}
+    assert plan.drops == 2
+
+
+def test_equal_levels_rank_pusch_first():
+    for priority in (0x00, 0x05, 0x15, 0x2A, 0x3F):
+        plan = plan_symbol(three_channels(0, 100, 10, 1, 10, 2), 0, Config(priority=priority))
+        assert kept_channels(plan) == {PUSCH}, f"PRIORITY {priority:02x}"
+
+    # PUCCH and SRS at one level above PUSCH: the rank between those two stays
+    plan = plan_symbol(three_channels(0, 100, 10, 1, 10, 2), 0, Config(priority=0x3C))
+    assert kept_channels(plan) == {PUCCH}
+
+
+def test_dropped_pucch_drops_no_srs():
+    plan = plan_symbol(three_channels(20, 40, 55, 10, 60, 4), 0, Config())
+    assert kept_channels(plan) == {PUSCH, SRS}
+    plan = plan_symbol(three_channels(20, 40, 55, 10, 60, 4), 0, Config(priority=0x9))
+    assert kept_channels(plan) == {PUCCH}
+
+
+def test_pusch_kept_on_both_layers_at_reset_value():
+    entries = [
+        Entry(channel=PUSCH, two_layers=1, rb_start=0, rb_len=1, sym_count=1),
+        Entry(channel=PUCCH, rb_start=0, rb_len=1, sym_count=1),
+    ]
+    streams = {
+        "pusch0": channel_symbol([0x10, 0x11, 0x12], slot=0),
+        "pusch1": channel_symbol([0x20, 0x21, 0x22], slot=0),
+        "pucch": channel_symbol([0x30, 0x31, 0x32], slot=0),
+    }
+    result = run(table_words(0, entries), [Config()], streams)
+    assert [beat(result, 0, 0, word)[:2] for word in range(3)] == [(0x10, 0x20), (0x11, 0x21), (0x12, 0x22)]
+    assert result.status.drops == 1
+    result = run(table_words(0, entries), [Config(priority=0x9)], streams)
+    assert [beat(result, 0, 0, word)[:2] for word in range(3)] == [(0x30, 0), (0x31, 0), (0x32, 0)]
+
+
 def test_second_entry_rejected_and_sends_nothing():
     table = Table(0, [
         Entry(channel=PUCCH, rb_start=10, rb_len=2, sym_start=0, sym_count=4),
@@ -179,6 +227,24 @@ def test_dmrs_layer1_port2():
     assert split_word(beat(result, 0, 0, 2).layer1) == [0, 5, 0, 6]
 
 
+# Ring registers
+
+def test_ring_registers():
+    registers = RingRegisters()
+    assert registers.config() == Config()
+    assert registers.access(False, ADDRESS_ID) == 0x554C4742
+    assert registers.access(False, ADDRESS_PRIORITY) == 0x6
+    assert registers.access(False, ADDRESS_REVISION) == 1
+    assert registers.access(True, ADDRESS_REVISION, 0xFFFFFFFF) == 1
+    assert registers.access(True, ADDRESS_REVISION, 0) == 1
+    assert registers.access(False, ADDRESS_REVISION) == 1
+    assert registers.access(True, ADDRESS_PRIORITY, 0xFFFFFF15) == 0x15
+    assert registers.config().priority == 0x15
+    for address in (0x0A, 0x19, 0x89, 0xFF):
+        assert registers.access(True, address, 0xFFFFFFFF) == 0
+        assert registers.access(False, address) == 0
+
+
 # Framing
 
 def two_slot_pusch(short):
