--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -339,6 +339,7 @@
 SEED_MALFORMED = 1006
 SEED_EXTREME = 1007
 SEED_MINIMAL = 1008
+SEED_SUBWORD = 1009
 
 # dc_qlookup and ac_qlookup entries of the VP8 dequantization tables at the q indices used here
 VP8_DC_Q = {0: 4, 10: 13, 16: 18, 20: 21, 30: 27, 40: 37, 60: 55}
@@ -476,6 +477,7 @@
         self.prediction = []
         self.built = []
         self.notes = []
+        self.transfers = None
 
     def add(self, source_blocks, candidates):
         """one macroblock with a well-formed candidate set: candidates is a list of (header word, 24 blocks)"""
@@ -820,6 +822,60 @@
     return case
 
 
+# every hsize and haddr[1:0] that revision 1 refuses, as (size, offset)
+REFUSED_FORMS = tuple((size, offset) for size in range(8) for offset in range(4) if (size, offset) != (md.HSIZE_WORD, 0))
+
+# Rate-table words that the subword frame reads, by row: the U, Y2 and first luma cost sets
+# and the mode costs. A refused write to one of them, taken as a word, changes the frame.
+SUBWORD_TABLE_WORDS = {1: (5,), 12: (2,), 24: (0, 2, 3, 4, 5), 36: (0, 3, 4), md.MODE_COST_ROW: (0, 1, 2, 3, 4)}
+
+
+def refused_write(address, data, rng):
+    size, offset = rng.choice(REFUSED_FORMS)
+    return (address + offset, data, size)
+
+
+def subword_transfers(writes, rng):
+    """the word writes in order, each configuration write followed by a refused write of its
+    inverse, and before word 7 of the rows in SUBWORD_TABLE_WORDS refused writes of the inverse
+    of the staged words and of word 7"""
+    transfers = []
+    staged = [0] * 8
+    for address, data in writes:
+        if address < md.RATE_WINDOW:
+            transfers.append((address, data, md.HSIZE_WORD))
+            transfers.append(refused_write(address, ~data & 0xFFFFFFFF, rng))
+            continue
+        row, offset = divmod(address - md.RATE_WINDOW, 32)
+        word = offset // 4
+        if word == 7:
+            for w in SUBWORD_TABLE_WORDS.get(row, ()):
+                transfers.append(refused_write(address - 28 + 4 * w, ~staged[w] & 0xFFFFFFFF, rng))
+            if row in SUBWORD_TABLE_WORDS:
+                transfers.append(refused_write(address, ~data & 0xFFFFFFFF, rng))
+        staged[word] = data
+        transfers.append((address, data, md.HSIZE_WORD))
+    return transfers
+
+
+def build_subword():
+    rng = random.Random(SEED_SUBWORD)
+    rows = plausible_rate_rows(rng, plausible_mode_costs(rng))
+    case = Case("subword", 2, 1, 6000, vp8_quant_registers(16), rows)
+    textures = {name: Texture(rng, amplitude) for name, amplitude in (("y", 60), ("u", 25), ("v", 25))}
+    case.add(sample_blocks(textures, 0, 0, rng, 2), inter_candidates(0, textures, 0, 0, rng, 2, 1))
+    case.add(sample_blocks(textures, 0, 16, rng, 3), [])
+    case.transfers = subword_transfers(case.writes, rng)
+    assert [(a, d) for a, d, size in case.transfers if md.served(a, size)] == case.writes
+    refused = len(case.transfers) - len(case.writes)
+    case.notes.append("bus.hex: %d writes {hsize 3, haddr 12, hwdata 32}, the %d word writes of ahb.hex in order"
+                      % (len(case.transfers), len(case.writes)))
+    case.notes.append("  and %d refused ones, of other sizes or at misaligned addresses, that change nothing"
+                      % refused)
+    case.notes.append("regs.hex: each read-write register {address 12, value 32} as a word read returns it after bus.hex")
+    return case
+
+
 # coverage
 
 def winner_label(mb):
@@ -887,7 +943,7 @@
 # output
 
 def run_case(case):
-    config = md.Config.from_writes(case.writes)
+    config = md.Config.from_writes(case.transfers or case.writes)
     result = md.run_frame(config, case.source, case.prediction)
     result.width = config.width
     result.height = config.height
@@ -928,14 +984,22 @@
     os.makedirs(path, exist_ok=True)
     config = result.config
     mb_count = config.width * config.height
+    readback = md.register_readback(case.transfers) if case.transfers else {}
     meta = [len(case.writes), len(case.source), len(case.prediction), len(result.ec), len(result.fs),
-            config.width, config.height, md.IRQ_HDR_ERR if result.hdr_err else 0, mb_count] + [0] * 7
+            config.width, config.height, md.IRQ_HDR_ERR if result.hdr_err else 0, mb_count]
+    meta += [len(case.transfers), len(readback)] if case.transfers else [0, 0]
+    meta += [0] * 5
     write_hex(os.path.join(path, "meta.hex"), ["%08x" % value for value in meta])
     write_hex(os.path.join(path, "ahb.hex"), [hex_line([(address, 12), (data, 32)]) for address, data in case.writes])
     write_hex(os.path.join(path, "src.hex"), ["%016x" % word for word in case.source])
     write_hex(os.path.join(path, "pred.hex"), [hex_line([(flag, 1), (word, 64)]) for flag, word in case.prediction])
     write_hex(os.path.join(path, "ec.hex"), [hex_line([(last, 1), (word, 128)]) for last, word in result.ec])
     write_hex(os.path.join(path, "fs.hex"), [hex_line([(last, 1), (word, 64)]) for last, word in result.fs])
+    if case.transfers:
+        write_hex(os.path.join(path, "bus.hex"),
+                  [hex_line([(size, 3), (address, 12), (data, 32)]) for address, data, size in case.transfers])
+        write_hex(os.path.join(path, "regs.hex"),
+                  [hex_line([(address, 12), (value, 32)]) for address, value in readback.items()])
     with open(os.path.join(path, "summary.txt"), "w") as handle:
         handle.write("\n".join(summary_lines(case, result, seed)) + "\n")
 
@@ -944,7 +1008,7 @@
     """every case with its result and the seed it was built from"""
     built = []
     for builder, seed in ((build_workload, SEED_WORKLOAD), (build_wide, SEED_WIDE), (build_malformed, SEED_MALFORMED),
-                          (build_extreme, SEED_EXTREME), (build_minimal, SEED_MINIMAL)):
+                          (build_extreme, SEED_EXTREME), (build_minimal, SEED_MINIMAL), (build_subword, SEED_SUBWORD)):
         case = builder()
         built.append((case, run_case(case), seed))
     built.append(search(build_winners, SEED_WINNERS, winners_covered))
--- a/model/md_model.py
+++ b/model/md_model.py
@@ -26,6 +26,7 @@
 MODE_COST_CHROMA = 15
 MODE_COST_INTER = 19
 
+REG_IRQ_ENABLE = 0x010
 REG_FRAME_SIZE = 0x014
 REG_LAMBDA = 0x018
 REG_Q = {"y1_dc": 0x020, "y1_ac": 0x024, "y2_dc": 0x028, "y2_ac": 0x02C, "uv_dc": 0x030, "uv_ac": 0x034}
@@ -33,6 +34,13 @@
 RATE_WINDOW = 0x800
 RATE_ROWS = 49
 
+HSIZE_WORD = 2
+
+# fields that word reads of the read-write registers return
+REGISTER_FIELDS = {REG_IRQ_ENABLE: 0x0000000F, REG_FRAME_SIZE: 0x0000FFFF, REG_LAMBDA: 0x0000FFFF}
+REGISTER_FIELDS.update((address, 0xFFFFFFFF) for address in REG_Q.values())
+REGISTER_FIELDS.update((address, 0x01FF01FF) for address in REG_DQ.values())
+
 IRQ_HDR_ERR = 8
 
 
@@ -398,6 +406,40 @@
 
 # configuration
 
+def served(address, size):
+    """the register file serves word transfers to word addresses only; any other gets ERROR"""
+    return size == HSIZE_WORD and address & 3 == 0
+
+
+def apply_writes(writes):
+    """register words and rate-table rows after AHB writes, each (address, data) for a word write
+    or (address, data, size) with the transfer's hsize. A refused write changes nothing: no
+    register, no staged rate word, and no row."""
+    regs = {}
+    staged = [0] * 8
+    rows = [[0] * 32 for _ in range(64)]
+    for write in writes:
+        address, data = write[0], write[1]
+        size = write[2] if len(write) > 2 else HSIZE_WORD
+        if not served(address, size):
+            continue
+        if address >= RATE_WINDOW:
+            offset = address - RATE_WINDOW
+            row, word = offset // 32, (offset % 32) // 4
+            staged[word] = data
+            if word == 7:
+                rows[row] = [(staged[k // 4] >> (8 * (k % 4))) & 0xFF for k in range(32)]
+        else:
+            regs[address] = data
+    return regs, rows
+
+
+def register_readback(writes):
+    """what word reads of the read-write registers return after the writes, from reset"""
+    regs, _ = apply_writes(writes)
+    return {address: regs.get(address, 0) & mask for address, mask in sorted(REGISTER_FIELDS.items())}
+
+
 class Quant:
     def __init__(self, dc_recip, dc_bias, ac_recip, ac_bias, dc_factor, ac_factor):
         self.dc_recip = dc_recip
@@ -426,20 +468,8 @@
 
     @staticmethod
     def from_writes(writes):
-        """writes: list of (address, data) AHB writes"""
-        regs = {}
-        staged = [0] * 8
-        rows = [[0] * 32 for _ in range(64)]
-        for address, data in writes:
-            if address >= RATE_WINDOW:
-                offset = address - RATE_WINDOW
-                row, word = offset // 32, (offset % 32) // 4
-                staged[word] = data
-                if word == 7:
-                    rows[row] = [(staged[k // 4] >> (8 * (k % 4))) & 0xFF for k in range(32)]
-            else:
-                regs[address & 0xFFC] = data
-
+        """writes: AHB writes as in apply_writes"""
+        regs, rows = apply_writes(writes)
         size = regs.get(REG_FRAME_SIZE, 0)
         width, height = size & 0xFF, (size >> 8) & 0xFF
         lam = regs.get(REG_LAMBDA, 0) & 0xFFFF
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -282,6 +282,66 @@
     assert any(mb.cost == md.SAT32 for mb in extreme)
 
 
+def test_refused_writes():
+    lam = md.REG_LAMBDA
+    base = [(lam, 0x1234)]
+    for size, offset in ((0, 0), (0, 3), (1, 0), (1, 2), (2, 1), (2, 2), (2, 3), (3, 0), (7, 0)):
+        assert md.register_readback(base + [(lam + offset, 0xFFFFFFFF, size)])[lam] == 0x1234, (size, offset)
+    assert md.register_readback(base + [(lam, 0xFFFFFFFF, md.HSIZE_WORD)])[lam] == 0xFFFF
+    assert md.register_readback(base)[md.REG_IRQ_ENABLE] == 0
+
+    # a refused word 7 sends no row, and the next word 7 sends the words written as words
+    window = md.RATE_WINDOW + 32
+    words = [(window + 4 * w, 0x01010101 * (w + 1)) for w in range(7)]
+    _, rows = md.apply_writes(words + [(window + 28, 0x08080808, 0)])
+    assert rows[1] == [0] * 32
+    _, rows = md.apply_writes(words + [(window + 13, 0xFFFFFFFF, 2), (window + 8, 0xFFFFFFFF, 1),
+                                       (window + 31, 0xFFFFFFFF, 2), (window + 28, 0x08080808)])
+    assert rows[1] == [w + 1 for w in range(8) for _ in range(4)]
+
+
+def load_subword():
+    case = load_case("subword")
+    case["bus"] = [(field(word, 43, 32), field(word, 31, 0), field(word, 46, 44)) for word in
+                   read_hex(os.path.join(CASES, "subword", "bus.hex"))]
+    case["regs"] = {field(word, 43, 32): field(word, 31, 0) for word in
+                    read_hex(os.path.join(CASES, "subword", "regs.hex"))}
+    return case
+
+
+def test_subword_case():
+    case = load_subword()
+    meta = case["meta"]
+    transfers = case["bus"]
+    assert meta[9:11] == [len(transfers), len(case["regs"])] and meta[11:] == [0] * 5
+    words = [(address, data) for address, data, size in transfers if md.served(address, size)]
+    assert words == [(field(word, 43, 32), field(word, 31, 0)) for word in case["ahb"]]
+    refused = [i for i, (address, _, size) in enumerate(transfers) if not md.served(address, size)]
+    assert len(refused) > 20
+    assert {address & 3 for address, _, _ in transfers} == {0, 1, 2, 3}
+    assert {size for _, _, size in transfers} >= {0, 1, 2, 3}
+    assert md.register_readback(transfers) == case["regs"]
+
+    config = md.Config.from_writes(transfers)
+    prediction = [(field(word, 64, 64), field(word, 63, 0)) for word in case["pred"]]
+    result = md.run_frame(config, case["src"], prediction)
+    assert result.ec == [(field(word, 128, 128), field(word, 127, 0)) for word in case["ec"]]
+    assert result.fs == [(field(word, 64, 64), field(word, 63, 0)) for word in case["fs"]]
+
+    # Each refused write, taken as a word to haddr[11:2] as revision 0 does, changes the read-back
+    # registers or the frame. Word 7 of a row is the exception: the word write of word 7 that
+    # follows sends the row again, so only ROW_PENDING in between shows it.
+    for i in refused:
+        address, data, _ = transfers[i]
+        if address >= md.RATE_WINDOW and (address & 0x1C) == 0x1C:
+            continue
+        taken = transfers[:i] + [(address & 0xFFC, data, md.HSIZE_WORD)] + transfers[i + 1:]
+        if md.register_readback(taken) != case["regs"]:
+            continue
+        changed = md.run_frame(md.Config.from_writes(taken), case["src"], prediction)
+        assert (changed.ec, changed.fs) != (result.ec, result.fs), "refused write %d to %03x shows nowhere" % (i, address)
+
+
 def test_changed_bit_changes_output():
     case = load_case("minimal")
     _, reference = run_loaded(case)
