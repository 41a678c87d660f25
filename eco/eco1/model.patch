diff -ruN orig/model/align_cases.py edit/model/align_cases.py
--- orig/model/align_cases.py
+++ edit/model/align_cases.py
@@ -0,0 +1,365 @@
+import copy
+
+from .bsp import ADDRESS_PROFILE, LANES, ModelError, run
+from .cabac import H265, H266, Decoder
+from .cases import LOW, codec_masks, load_window, start_lanes
+from .script import ALL, Builder, ScriptError
+
+H265_LANES = (0, 1, 2, 3, 5)
+CODECS = [H265, H265, H265, H265, H266, H265]
+
+# Delay code of a write made as soon as its anchor operation is accepted, while issue goes on
+LOOSE = 0xFF
+
+# Cycle splits of a 16-bin run, four bins a cycle
+SPLITS = (4, 8, 12)
+
+
+def quarter(range_):
+    return (range_ >> 6) & 3
+
+
+# DECODING ALTERNATIVES
+# A decoder over the lane's current segment, as written so far: the first stop steps of its history as
+# encoded, then runs of bypass bins, each bin aligned first where its flag is set. None when an alignment
+# meets an offset of 256 or more, where the outcome is undefined.
+
+def decode_runs(lane, stop, runs):
+    bits = lane.writer.bits
+    position = lane.segment_start
+
+    def read_bit():
+        nonlocal position
+        bit = bits[position] if position < len(bits) else 0
+        position += 1
+        return bit
+
+    decoder = Decoder(read_bit)
+    decoder.initialize()
+    for kind, context in lane.history[:stop]:
+        if kind == "ctx":
+            decoder.context(lane.codec, context)
+        elif kind == "byp":
+            decoder.bypass()
+        elif kind == "align":
+            decoder.align()
+        else:
+            decoder.terminate()
+    values = []
+    for flags in runs:
+        value = 0
+        for flag in flags:
+            if flag and decoder.range != 256:
+                if decoder.offset >= 256:
+                    return None
+                decoder.align()
+            value = value << 1 | decoder.bypass()
+        values.append(value)
+    return values
+
+
+def history_mark(builder, lane):
+    return len(builder.lanes[lane].history)
+
+
+# OPERATIONS, ALIGNMENT AND RUN STARTS
+# Sections in this order: PROFILE[0] clear with bit 7 at random, the starts of an aligned run after every
+# operation that can precede one, the parallel path, PROFILE[0] set with bit 7 on every run, and PROFILE[0]
+# clear again. Each aligned run after a context-coded run records the range quarter it started from.
+
+def align_ops_case(seed):
+    b = Builder(seed, follow=0.6, revision="eco1")
+    r = b.random
+    pool = r.sample(range(256), 16)
+    load_window(b, CODECS, pool)
+    start_lanes(b, CODECS)
+    quarters = set()
+
+    def context_then_aligned(bins, run_bins, bins_value=None):
+        b.ctx_run(ALL, bins, r.randrange(8), r.random() < 0.5)
+        for lane in H265_LANES:
+            quarters.add(quarter(b.lanes[lane].encoder.range))
+        b.byp_run(ALL, run_bins, bins_value=bins_value)
+
+    # PROFILE[0] CLEAR, BIT 7 IGNORED
+    for _ in range(12):
+        b.ctx_run(ALL, r.randint(1, 16), r.randrange(8), r.random() < 0.5)
+        b.byp_run(ALL, r.randint(1, 16), noalign=r.random() < 0.5)
+    b.term(ALL)
+    b.byp_run(ALL, 7, noalign=True)
+
+    # RUN STARTS
+    b.write_profile(1)
+    for _ in range(16):
+        context_then_aligned(r.randint(1, 16), r.randint(1, 16))
+    b.term(ALL)
+    b.byp_run(ALL, r.randint(1, 16))
+    b.term(ALL, ones=ALL)
+    b.byp_run(ALL, 1)
+    b.raw(ALL, 8, align=True)
+    b.dec_init(ALL)
+    b.byp_run(ALL, 9)
+    b.term(ALL, ones=ALL)
+    b.raw(ALL, 5)
+    b.byp_run(ALL, 1)
+    b.dec_init(ALL)
+    b.ctx_run(ALL, 3, 2, True)
+    b.term(ALL, ones=ALL)
+    b.raw(ALL, 3)
+    b.raw(ALL, 4, align=True)
+    b.byp_run(ALL, 1)
+    b.dec_init(ALL)
+    start_lanes(b, CODECS)
+    b.byp_run(ALL, 12)
+    b.byp_run(ALL, 5)
+    b.byp_run(ALL, 16, noalign=True)
+    b.ctx_run(ALL, 6, 1, True)
+    b.byp_run(ALL, 8, noalign=True)
+    b.byp_run(ALL, 8)
+    b.byp_run(ALL, 3)
+    b.ctx_run(ALL, 16, 4, True)
+    b.byp_run(ALL, 16)
+    b.ctx_run(ALL, 1, 0)
+
+    # PARALLEL PATH
+    # At range 256 the offset holds the next eight bins, so the first eight bins of a run set its offset at
+    # the alignment.
+    for bins in (1, 2, 3, 4, 5, 8, 13, 16):
+        context_then_aligned(r.randint(1, 8), bins)
+    for offset in (0x00, 0x55, 0x80, 0xFF):
+        for bins in (8, 13, 16):
+            value = offset << (bins - 8) | r.getrandbits(bins - 8)
+            context_then_aligned(r.randint(1, 8), bins, bins_value=value)
+    for lane in range(LANES):
+        b.ctx_run(1 << lane, r.randint(1, 4), r.randrange(8))
+        b.byp_run(1 << lane, 16, bins_value=0xFF00 | r.getrandbits(8))
+
+    # PROFILE[0] SET, EVERY RUN MARKED
+    for _ in range(10):
+        b.ctx_run(ALL, r.randint(1, 16), r.randrange(8), r.random() < 0.5)
+        b.byp_run(ALL, r.randint(1, 16), noalign=True)
+    b.term(ALL)
+    b.byp_run(LOW, 4, noalign=True)
+
+    # PROFILE[0] CLEAR AGAIN
+    b.write_profile(0)
+    for _ in range(6):
+        b.ctx_run(ALL, r.randint(1, 16), r.randrange(8), r.random() < 0.5)
+        b.byp_run(ALL, r.randint(1, 16), noalign=r.random() < 0.5)
+    b.sync(ALL)
+
+    if quarters != {0, 1, 2, 3}:
+        raise ScriptError(f"aligned runs start from range quarters {sorted(quarters)} only")
+    return b.finish()
+
+
+# PROFILE WRITTEN DURING DECODING
+
+def timed_plan(b, lane, new, delay, choice):
+    mask = 1 << lane
+    first_bins, first_entry, first_bits, x_value, second_bins, second_entry, second_bits, y_value = choice
+    b.lane_start(mask, b.lanes[lane].codec)
+    b.ctx_run(mask, first_bins, first_entry, forced=first_bits)
+    if delay <= 2:
+        b.write_profile(new, anchor=len(b.operations), delay=delay)
+    x_mark = history_mark(b, lane)
+    x_index = len(b.operations)
+    b.byp_run(mask, 16, bins_value=x_value)
+    if delay > 2:
+        b.write_profile(new, anchor=x_index, delay=delay)
+    b.ctx_run(mask, second_bins, second_entry, forced=second_bits)
+    y_mark = history_mark(b, lane)
+    b.byp_run(mask, 16, bins_value=y_value)
+    return x_mark, y_mark
+
+
+# A 16-bin run on an idle lane with the write of PROFILE accepted delay cycles after the run.
+# The run loads 3 cycles after it is accepted, so it uses the new value for delays up to 2. The data is
+# chosen so that the other value, and for a write of 1 every split of the run at a cycle boundary into
+# an unaligned and an aligned part, would give another result.
+def timed_point(b, lane, old, new, delay):
+    r = b.random
+    aligned_x = (new if delay <= 2 else old) == 1
+    for _ in range(400):
+        first_bins = r.randint(1, 6)
+        second_bins = r.randint(1, 6)
+        choice = (first_bins, r.randrange(8), r.getrandbits(first_bins), r.getrandbits(16),
+                  second_bins, r.randrange(8), r.getrandbits(second_bins), r.getrandbits(16))
+        trial = copy.deepcopy(b)
+        x_mark, y_mark = timed_plan(trial, lane, new, delay, choice)
+        script = trial.lanes[lane]
+        script.flush()
+        x_value, y_value = choice[3], choice[7]
+        patterns = [[True] * 16, [False] * 16]
+        if new == 1:
+            patterns += [[False] * split + [True] * (16 - split) for split in SPLITS]
+        outcomes = [decode_runs(script, x_mark, [flags]) for flags in patterns]
+        wanted = decode_runs(script, x_mark, [[aligned_x] * 16])
+        y_other = decode_runs(script, y_mark, [[new == 0] * 16])
+        if wanted != [x_value] or y_other is None or y_other == [y_value]:
+            continue
+        others = [outcome for flags, outcome in zip(patterns, outcomes) if flags != [aligned_x] * 16]
+        if all(outcome is not None and outcome != [x_value] for outcome in others):
+            break
+    else:
+        raise ScriptError(f"lane {lane}: no data tells the outcomes of a PROFILE write at delay {delay} apart")
+    timed_plan(b, lane, new, delay, choice)
+
+
+# Runs queued at different depths on every lane while PROFILE changes. Run i of a lane uses the new value
+# from its switch point j on, so candidate j of a run is its value when the runs before j use the old
+# value and the others the new one. A lane whose first aligned run comes at any other run than the
+# candidates allow must give another set of values, which the data is chosen for.
+def loose_region(b, region, old, new):
+    r = b.random
+    depths = [r.randint(2, 4) for _ in range(LANES)]
+    start_lanes(b, CODECS)
+    for lane in range(LANES):
+        for _ in range(lane % 3 + 1):
+            b.ctx_run(1 << lane, 16, r.randrange(8), True)
+        while b.lanes[lane].encoder.range == 256:
+            b.ctx_run(1 << lane, 1, r.randrange(8))
+
+    # The write is offered once the second run of every lane has been accepted, when the lanes with
+    # the shortest backlog have started on their runs. It stands before the runs in the model's order.
+    def plan(builder, runs):
+        builder.write_profile(new, delay=LOOSE)
+        marks = [history_mark(builder, lane) for lane in range(LANES)]
+        places = []
+        for index in range(max(depths)):
+            for lane in range(LANES):
+                if index < depths[lane]:
+                    places.append((len(builder.operations), lane, index))
+                    bins, value = runs[lane][index]
+                    builder.byp_run(1 << lane, bins, bins_value=value)
+            if index == 1:
+                anchor = len(builder.operations) - 1
+        position, value, _, delay = builder.writes[-1]
+        builder.writes[-1] = (position, value, anchor, delay)
+        return marks, places
+
+    runs = [[None] * depths[lane] for lane in range(LANES)]
+    good = [False] * LANES
+    classes = [None] * LANES
+    for _ in range(400):
+        for lane in range(LANES):
+            if not good[lane]:
+                runs[lane] = [(bins, r.getrandbits(bins)) for bins in (r.randint(8, 16) for _ in range(depths[lane]))]
+        trial = copy.deepcopy(b)
+        marks, _ = plan(trial, runs)
+        for lane in range(LANES):
+            if good[lane]:
+                continue
+            script = trial.lanes[lane]
+            script.flush()
+            stop = marks[lane]
+            depth = depths[lane]
+            # class c: the first c runs unaligned, the rest aligned; class depth: none aligned
+            values = []
+            for first_aligned in range(depth + 1):
+                flags = [[index >= first_aligned] * runs[lane][index][0] for index in range(depth)]
+                values.append(decode_runs(script, stop, flags))
+            canonical = values[0] if new == 1 else values[depth]
+            if (None not in values and len({tuple(v) for v in values}) == depth + 1
+                    and canonical == [value for _, value in runs[lane]]):
+                good[lane] = True
+                classes[lane] = values
+        if all(good):
+            break
+    else:
+        raise ScriptError(f"region {region}: no data tells the switch points apart in lanes {[lane for lane in range(LANES) if not good[lane]]}, ranges {[b.lanes[lane].encoder.range for lane in range(LANES)]}")
+
+    _, places = plan(b, runs)
+    switches = []
+    for index, lane, run in places:
+        depth = depths[lane]
+        candidates = []
+        for switch in range(depth + 1):
+            if new == 1:
+                first_aligned = switch
+            else:
+                first_aligned = 0 if switch > 0 else depth
+            candidates.append(classes[lane][first_aligned][run] << (16 * lane))
+        switches.append((index, region, lane, run, depth, candidates))
+    start_lanes(b, CODECS)
+    return switches
+
+
+def align_switch_case(seed):
+    b = Builder(seed, follow=0.6, revision="eco1")
+    r = b.random
+    pool = r.sample(range(256), 12)
+    load_window(b, CODECS, pool)
+    start_lanes(b, CODECS)
+    b.sync(ALL)
+
+    profile = 0
+    point = 0
+    for delay in range(7):
+        for _ in range(2):
+            lane = H265_LANES[point % len(H265_LANES)]
+            timed_point(b, lane, profile, 1 - profile, delay)
+            profile = 1 - profile
+            point += 1
+    b.sync(ALL)
+
+    switches = []
+    for region in range(2):
+        switches += loose_region(b, region, profile, 1 - profile)
+        profile = 1 - profile
+        b.sync(ALL)
+        for lane in range(LANES):
+            b.ctx_run(1 << lane, r.randint(1, 8), r.randrange(8))
+            b.byp_run(1 << lane, r.randint(4, 16))
+        b.sync(ALL)
+
+    case = b.finish()
+    result_of = {}
+    for index, word in enumerate(b.operations):
+        if b.expected[index] is not None and b.expected[index][0] == "result":
+            result_of[index] = len(result_of)
+    case.switches = [(result_of[index], region, lane, run, depth, candidates)
+                     for index, region, lane, run, depth, candidates in switches]
+    return case
+
+
+# AFTER A RESET
+# One case for each value of PROFILE[0], with the same operations. The data is chosen so that the first
+# BYP_RUN of each gives another result in every lane under the other value, which must also be defined.
+
+def align_reset_case(seed, profile):
+    for attempt in range(100):
+        case = align_reset_attempt(seed + 1000 * attempt, profile)
+        writes = [(0, ADDRESS_PROFILE, 1 - profile)]
+        try:
+            other = run(case.beats, case.operations, "eco1", writes)[0]
+        except ModelError:
+            continue
+        run_result = case.results[1]
+        if all((other[1] ^ run_result) >> (16 * lane) & 0xFFFF for lane in range(LANES)):
+            return case
+    raise ScriptError("no reset case whose results tell PROFILE[0] apart in every lane")
+
+
+def align_reset_attempt(seed, profile):
+    b = Builder(seed, follow=0.6, revision="eco1")
+    r = b.random
+    pool = r.sample(range(256), 8)
+    load_window(b, [H265] * LANES, pool)
+    b.profile = profile
+    start_lanes(b, [H265] * LANES)
+    b.ctx_run(ALL, 6, 1, True)
+    b.byp_run(ALL, 16)
+    b.ctx_run(ALL, 3, 5)
+    b.byp_run(ALL, 5, noalign=True)
+    b.sync(ALL)
+    b.writes = [(0, profile, None, None)]
+    return b.finish()
+
+
+ECO1_CASES = {
+    "align_ops": lambda: align_ops_case(1),
+    "align_switch": lambda: align_switch_case(2),
+    "align_reset_on": lambda: align_reset_case(3, 1),
+    "align_reset_off": lambda: align_reset_case(3, 0),
+}
diff -ruN orig/model/bsp.py edit/model/bsp.py
--- orig/model/bsp.py
+++ edit/model/bsp.py
@@ -22,6 +22,13 @@
 
 RESULT_OPCODES = (CTX_RUN, BYP_RUN, TERM, RAW)
 
+REVISIONS = ("base", "eco1")
+
+# Bit 7 of BYP_RUN in eco1: the run keeps its range while PROFILE[0] is set
+NOALIGN = 0x80
+
+ADDRESS_PROFILE = 0x008
+
 # Operand bits by opcode
 OPERAND_MASKS = {
     CTX_RUN: 0xFF,
@@ -52,8 +59,8 @@
     return operation(CTX_RUN, mask, (bins - 1) | entry << 4 | int(step) << 7)
 
 
-def byp_run(mask, bins):
-    return operation(BYP_RUN, mask, bins - 1)
+def byp_run(mask, bins, noalign=False):
+    return operation(BYP_RUN, mask, (bins - 1) | int(noalign) << 7)
 
 
 def term(mask):
@@ -202,9 +209,16 @@
             self.offset_defined = False
         return value
 
-    def run_bypass(self, bins):
+    def run_bypass(self, bins, aligned=False):
         self.require_started()
         self.check_decodable(bins)
+        if aligned:
+            # An offset of 256 or more at the alignment leaves only the first bin defined
+            if self.decoder.offset >= 256 and not self.stopped:
+                if bins > 1:
+                    raise ModelError(f"lane {self.index} aligns {bins} bins at offset {self.decoder.offset}")
+                self.offset_defined = False
+            self.decoder.align()
         value = 0
         for _ in range(bins):
             value = value << 1 | self.decoder.bypass()
@@ -246,11 +260,11 @@
         self.position = 0
         self.initialize()
 
-    def execute(self, opcode, operands):
+    def execute(self, opcode, operands, aligned=False):
         if opcode == CTX_RUN:
             return self.run_context((operands & 15) + 1, (operands >> 4) & 7, (operands >> 7) & 1)
         if opcode == BYP_RUN:
-            return self.run_bypass((operands & 15) + 1)
+            return self.run_bypass((operands & 15) + 1, aligned)
         if opcode == TERM:
             return self.terminate()
         if opcode == RAW:
@@ -272,22 +286,45 @@
 # BLOCK
 
 class Block:
-    def __init__(self):
+    def __init__(self, revision="base"):
+        if revision not in REVISIONS:
+            raise ModelError(f"unknown revision {revision}")
+        self.revision = revision
         self.lanes = [Lane(index) for index in range(LANES)]
+        self.masks = dict(OPERAND_MASKS)
+        self.profile = 0
+        if revision == "eco1":
+            self.masks[BYP_RUN] |= NOALIGN
+
+    # AXI4-Lite write of a configuration register that the decoding depends on
+    def write(self, address, value):
+        if self.revision == "eco1" and address == ADDRESS_PROFILE:
+            self.profile = value & 1
+
+    # Either reset clears PROFILE[0]. A core reset also drops the rings and restarts every lane with its
+    # context bank kept.
+    def reset(self, core):
+        self.profile = 0
+        if core:
+            banks = [lane.contexts.bank for lane in self.lanes]
+            self.lanes = [Lane(index) for index in range(LANES)]
+            for lane, bank in zip(self.lanes, banks):
+                lane.contexts.bank = bank
 
     def push(self, beat):
         destination = (beat >> 128) & 7
         if destination < LANES:
             self.lanes[destination].push(beat & ((1 << 128) - 1), (beat >> 131) & 1)
 
-    def issue(self, word):
+    # aligned, when given, decides the alignment of a BYP_RUN by lane instead of PROFILE[0] and bit 7
+    def issue(self, word, aligned=None):
         opcode = (word >> 60) & 15
         mask = (word >> 52) & 0xFF
         operands = word & ((1 << 52) - 1)
-        if opcode in OPERAND_MASKS and operands & ~OPERAND_MASKS[opcode]:
+        if opcode in self.masks and operands & ~self.masks[opcode]:
             raise ModelError(f"operation {word:016x} sets unused operand bits")
         lanes = lanes_of(mask)
-        if not lanes or opcode not in OPERAND_MASKS:
+        if not lanes or opcode not in self.masks:
             return None
 
         if opcode == CTX_READ:
@@ -299,20 +336,28 @@
             stopped = sum(int(self.lanes[lane].stopped) << lane for lane in lanes)
             return "response", stopped << 16 | (operands & 0xFFFF)
 
-        values = {lane: self.lanes[lane].execute(opcode, operands) for lane in lanes}
+        align = self.profile == 1 and not operands & NOALIGN
+        if aligned is None:
+            aligned = {}
+        values = {lane: self.lanes[lane].execute(opcode, operands, aligned.get(lane, align)) for lane in lanes}
         if opcode in RESULT_OPCODES:
             return "result", sum(values[lane] << (16 * lane) for lane in lanes)
         return None
 
 
-def run(beats, operations):
-    block = Block()
+# writes holds (operation index, address, value) for register writes made before that operation.
+# aligned maps an operation index to the alignment of its BYP_RUN by lane, for alternative outcomes.
+def run(beats, operations, revision="base", writes=(), aligned=None):
+    block = Block(revision)
     for beat in beats:
         block.push(beat)
     results = []
     responses = []
-    for word in operations:
-        outcome = block.issue(word)
+    pending = sorted(writes, key=lambda write: write[0])
+    for index, word in enumerate(operations):
+        while pending and pending[0][0] == index:
+            block.write(*pending.pop(0)[1:])
+        outcome = block.issue(word, (aligned or {}).get(index))
         if outcome is None:
             continue
         kind, value = outcome
diff -ruN orig/model/cabac.py edit/model/cabac.py
--- orig/model/cabac.py
+++ edit/model/cabac.py
@@ -109,6 +109,10 @@
         self.renormalize()
         return bin_, update(codec, entry, bin_)
 
+    # Bypass alignment of the H.265 high-throughput profiles keeps the offset
+    def align(self):
+        self.range = 256
+
     def bypass(self):
         self.offset = self.offset << 1 | self.read_bit()
         if self.offset >= self.range:
@@ -191,6 +195,9 @@
         self.renormalize()
         return update(codec, entry, bin_)
 
+    def align(self):
+        self.range = 256
+
     def bypass(self, bin_):
         self.low <<= 1
         if bin_:
diff -ruN orig/model/cases.py edit/model/cases.py
--- orig/model/cases.py
+++ edit/model/cases.py
@@ -896,9 +896,24 @@
             handle.write(f"{value:0{digits}x}\n")
 
 
+# An eco1 case adds the register writes and the runs whose outcome depends on when a write lands.
+# A write is {operation index, anchor operation, delay code, value}; the anchor is FFFF for a write made
+# with every earlier operation finished. A run's entry is a line {result index, region, lane, run, runs}
+# and five candidate result words.
 def write_case(folder, case):
     os.makedirs(folder, exist_ok=True)
     meta = [len(case.beats), len(case.operations), len(case.results), len(case.responses), case.hold]
+    if case.writes is not None:
+        switches = case.switches or []
+        meta += [len(case.writes), len(switches)]
+        writes = [index << 56 | (0xFFFF if anchor is None else anchor) << 40 | (delay or 0) << 32 | value
+                  for index, value, anchor, delay in case.writes]
+        write_words(os.path.join(folder, "writes.hex"), writes, 18)
+        lines = []
+        for result, region, lane, run, depth, candidates in switches:
+            lines.append(result << 48 | region << 40 | lane << 36 | run << 32 | depth << 28)
+            lines += candidates + [0] * (5 - len(candidates))
+        write_words(os.path.join(folder, "switch.hex"), lines, 32)
     write_words(os.path.join(folder, "meta.hex"), meta, 8)
     write_words(os.path.join(folder, "stream.hex"), case.beats, 33)
     write_words(os.path.join(folder, "ops.hex"), case.operations, 16)
@@ -906,13 +921,25 @@
     write_words(os.path.join(folder, "responses.hex"), case.responses, 8)
 
 
+def revision_cases(revision):
+    if revision == "base":
+        return dict(CASES)
+    from .align_cases import ECO1_CASES
+    return {**CASES, **ECO1_CASES}
+
+
 def main(arguments):
-    if not arguments:
-        print("usage: python3 -m model.cases FOLDER [CASE ...]")
+    revision = "base"
+    if arguments[:1] == ["--revision"] and len(arguments) > 1:
+        revision = arguments[1]
+        arguments = arguments[2:]
+    if not arguments or revision not in bsp.REVISIONS:
+        print("usage: python3 -m model.cases [--revision eco1] FOLDER [CASE ...]")
         return 2
-    names = arguments[1:] or list(CASES)
+    known = revision_cases(revision)
+    names = arguments[1:] or list(known)
     for name in names:
-        case = CASES[name]()
+        case = known[name]()
         write_case(os.path.join(arguments[0], name), case)
         print(f"{name}: {len(case.beats)} beats, {len(case.operations)} operations, "
               f"{len(case.results)} results, {len(case.responses)} responses, hold {case.hold}")
diff -ruN orig/model/script.py edit/model/script.py
--- orig/model/script.py
+++ edit/model/script.py
@@ -27,12 +27,14 @@
 
 
 class Case:
-    def __init__(self, beats, operations, results, responses, hold):
+    def __init__(self, beats, operations, results, responses, hold, writes=None):
         self.beats = beats
         self.operations = operations
         self.results = results
         self.responses = responses
         self.hold = hold
+        self.writes = writes
+        self.switches = None
 
 
 # ENCODING SIDE OF ONE LANE
@@ -112,6 +114,8 @@
                 decoder.context(self.codec, context)
             elif kind == "byp":
                 decoder.bypass()
+            elif kind == "align":
+                decoder.align()
             else:
                 decoder.terminate()
         return decoder
@@ -136,13 +140,24 @@
 # OPERATION SCRIPT
 
 class Builder:
-    def __init__(self, seed, follow=0.75):
+    def __init__(self, seed, follow=0.75, revision="base"):
         self.random = random.Random(seed)
         self.follow = follow
+        self.revision = revision
         self.lanes = [LaneScript(index, self.random) for index in range(LANES)]
         self.operations = []
         self.expected = []
         self.dropped = {}
+        self.profile = 0
+        self.writes = []
+
+    # PROFILE write before the next operation. anchor and delay say when the testbench makes it
+    # (see Write in the eco1 cases), and the model's outcome follows the place given here.
+    def write_profile(self, value, anchor=None, delay=None):
+        if self.revision != "eco1":
+            raise ScriptError("PROFILE holds nothing in the base revision")
+        self.profile = value & 1
+        self.writes.append((len(self.operations), value, anchor, delay))
 
     def lanes_in(self, mask):
         return [self.lanes[index] for index in lanes_of(mask)]
@@ -255,11 +270,18 @@
             values[lane.index] = value
         self.result(bsp.ctx_run(mask, bins, entry, step), mask, values)
 
-    def byp_run(self, mask, bins):
+    # bins_value, when given, holds the bins of coding lanes, first bin in its most significant bit
+    def byp_run(self, mask, bins, noalign=False, bins_value=None):
+        aligned = self.profile == 1 and not noalign
         values = {}
         for lane in self.lanes_in(mask):
+            if aligned and lane.mode == "coding":
+                lane.history.append(("align", None))
+                lane.encoder.align()
+            elif aligned and lane.mode == "tail":
+                lane.tail.align()
             if lane.mode == "coding":
-                value = self.random.getrandbits(bins)
+                value = self.random.getrandbits(bins) if bins_value is None else bins_value
                 for k in range(bins - 1, -1, -1):
                     lane.history.append(("byp", None))
                     lane.encoder.bypass((value >> k) & 1)
@@ -274,7 +296,7 @@
             else:
                 raise ScriptError(f"lane {lane.index}: {bins} bypass bins in mode {lane.mode}")
             values[lane.index] = value
-        self.result(bsp.byp_run(mask, bins), mask, values)
+        self.result(bsp.byp_run(mask, bins, noalign), mask, values)
 
     def term(self, mask, ones=0):
         values = {}
@@ -351,9 +373,11 @@
             if any(queues.values()):
                 raise ScriptError("stream order leaves words behind")
 
-        results, responses, block = bsp.run(beats, self.operations)
+        writes = [(index, bsp.ADDRESS_PROFILE, value) for index, value, _, _ in self.writes]
+        results, responses, block = bsp.run(beats, self.operations, self.revision, writes)
         self.check(results, responses, block)
-        return Case(beats, list(self.operations), results, responses, hold)
+        return Case(beats, list(self.operations), results, responses, hold,
+                    list(self.writes) if self.revision == "eco1" else None)
 
     def check(self, results, responses, block):
         result_index = 0
diff -ruN orig/model/selftest.py edit/model/selftest.py
--- orig/model/selftest.py
+++ edit/model/selftest.py
@@ -130,6 +130,140 @@
             return
 
 
+# ALIGNED BYPASS GROUPS
+# The encoder aligns by setting its range to 256 and keeping its low, so the decoder's offset of a
+# conforming stream is below 256 at every alignment.
+
+def aligned_round_trip(seed, length=400):
+    generator = random.Random(seed)
+    contexts = [random_entry(generator, H265) for _ in range(8)]
+    writer = BitWriter()
+    encoder = Encoder(writer)
+    script = []
+    for _ in range(length):
+        kind = generator.choices(("ctx", "byp", "group", "term"), (60, 10, 20, 4))[0]
+        if kind == "ctx":
+            index = generator.randrange(8)
+            bin_ = generator.randrange(2)
+            contexts[index] = encoder.context(H265, contexts[index], bin_)
+            script.append((kind, index, [bin_]))
+        elif kind == "term":
+            encoder.terminate(0)
+            script.append((kind, None, [0]))
+        else:
+            if kind == "group":
+                encoder.align()
+            bins = [generator.randrange(2) for _ in range(generator.randint(1, 16))]
+            for bin_ in bins:
+                encoder.bypass(bin_)
+            script.append((kind, None, bins))
+    encoder.terminate(1)
+
+    bits = writer.bits
+    position = 0
+
+    def read_bit():
+        nonlocal position
+        bit = bits[position] if position < len(bits) else 0
+        position += 1
+        return bit
+
+    replay = random.Random(seed)
+    contexts = [random_entry(replay, H265) for _ in range(8)]
+    decoder = Decoder(read_bit)
+    decoder.initialize()
+    for number, (kind, index, expected) in enumerate(script):
+        if kind == "ctx":
+            bin_, contexts[index] = decoder.context(H265, contexts[index])
+            decoded = [bin_]
+        elif kind == "term":
+            decoded = [decoder.terminate()]
+        else:
+            if kind == "group":
+                if decoder.offset >= 256:
+                    failures.append(f"aligned seed {seed} step {number}: offset {decoder.offset} at the alignment")
+                    return
+                decoder.align()
+            decoded = [decoder.bypass() for _ in expected]
+        if decoded != expected:
+            failures.append(f"aligned seed {seed} step {number} ({kind}): decoded {decoded}, encoded {expected}")
+            return
+
+
+# The lane finds up to four bypass bins a cycle by comparing the offset, extended by four look-ahead bits,
+# with the range times 1 to 15, and cuts the quotient for fewer bins. At range 256 this must give the
+# bit-serial rule for every offset below 256, and a first bin of 1 for any larger offset.
+def parallel_step(offset, ahead, bins, range_=256):
+    scaled = offset << 4 | ahead
+    unused = 4 - bins
+    fits = [scaled >= k * range_ for k in range(16)] + [False] * 8
+    quotient = 0
+    remainder = 0
+    for k in range(16):
+        if k % (1 << unused) == 0 and fits[k] and not fits[k + (1 << unused)]:
+            quotient |= k
+            remainder |= (scaled - k * range_) & 0x1FFF
+    return quotient >> unused, (remainder >> unused) & 0x1FF
+
+
+def check_parallel_step():
+    for offset in range(512):
+        for ahead in range(16):
+            for bins in range(1, 5):
+                value, left = parallel_step(offset, ahead, bins)
+                if offset >= 256:
+                    expect(value >> (bins - 1) == 1, f"parallel step at offset {offset}: first bin 0")
+                    continue
+                serial = 0
+                rest = offset
+                for k in range(bins):
+                    rest = rest << 1 | (ahead >> (3 - k)) & 1
+                    serial = serial << 1 | int(rest >= 256)
+                    rest -= 256 * (rest >= 256)
+                expect((value, left) == (serial, rest),
+                       f"parallel step at offset {offset}, ahead {ahead:x}, {bins} bins: {value:x} {left}, "
+                       f"bit-serial {serial:x} {rest}")
+
+
+# PROFILE AND BIT 7
+
+def check_profile():
+    block = bsp.Block("eco1")
+    block.issue(bsp.byp_run(0, 4, noalign=True))
+    expect(block.masks[bsp.BYP_RUN] == 0x8F and bsp.OPERAND_MASKS[bsp.BYP_RUN] == 0xF, "BYP_RUN operand bits")
+    base = bsp.Block()
+    base.write(bsp.ADDRESS_PROFILE, 1)
+    expect(base.profile == 0, "the base revision has no PROFILE")
+    block.write(bsp.ADDRESS_PROFILE, 0xFFFF_FFFF)
+    expect(block.profile == 1, "PROFILE keeps bit 0")
+    try:
+        base.issue(bsp.byp_run(0x01, 4, noalign=True))
+        failures.append("the base revision accepts bit 7 of BYP_RUN")
+    except bsp.ModelError:
+        pass
+
+    # Either reset clears PROFILE. After a core reset the first run of lane 0 must decode as with PROFILE[0]
+    # clear, and the lane's context bank must keep its word.
+    word = random.Random(5).getrandbits(128)
+    outcomes = []
+    for profile, core_reset in ((1, True), (1, False), (0, False)):
+        block = bsp.Block("eco1")
+        block.issue(bsp.ctx_write(0x01, 7, 0x2A))
+        block.write(bsp.ADDRESS_PROFILE, profile)
+        if core_reset:
+            block.reset(core=True)
+            expect(block.profile == 0, "PROFILE kept through a core reset")
+            expect(block.issue(bsp.ctx_read(0x01, 7)) == ("response", 0x2A), "context bank lost in a core reset")
+        block.push(1 << 131 | word)
+        block.issue(bsp.lane_start(0x01, 0))
+        outcomes.append(block.issue(bsp.byp_run(0x01, 16)))
+    expect(outcomes[0] == outcomes[2] != outcomes[1],
+           f"BYP_RUN after a core reset with PROFILE 1 gives {outcomes[0]}, aligned {outcomes[1]}, unaligned {outcomes[2]}")
+    block.write(bsp.ADDRESS_PROFILE, 1)
+    block.reset(core=False)
+    expect(block.profile == 0, "PROFILE kept through an AXI4-Lite reset")
+
+
 # CONTEXT WINDOW RULES
 
 def check_window():
@@ -204,9 +338,9 @@
 
 # VECTORS
 
-def check_cases(folder):
+def check_cases(folder, revision):
     with tempfile.TemporaryDirectory() as scratch:
-        for name, make in cases.CASES.items():
+        for name, make in cases.revision_cases(revision).items():
             try:
                 case = make()
             except Exception as error:
@@ -232,14 +366,16 @@
         return [int(line, 16) for line in handle.read().split()][:count]
 
 
-def check_vectors(folder):
-    for name in cases.CASES:
+def check_vectors(folder, revision):
+    for name in cases.revision_cases(revision):
         path = os.path.join(folder, name)
         try:
-            meta = read_words(os.path.join(path, "meta.hex"), 5)
+            meta = read_words(os.path.join(path, "meta.hex"), 7)
             beats, operations, results, responses = (
                 read_words(os.path.join(path, file), count)
                 for file, count in zip(("stream.hex", "ops.hex", "results.hex", "responses.hex"), meta))
+            writes = read_words(os.path.join(path, "writes.hex"), meta[5]) if len(meta) > 5 else []
+            switches = read_words(os.path.join(path, "switch.hex"), 6 * meta[6]) if len(meta) > 6 else []
         except (OSError, ValueError) as error:
             failures.append(f"case {name}: {error}")
             continue
@@ -250,16 +386,27 @@
             failures.append(f"case {name}: a stream word is wider than 132 bits")
         if any(result >> (16 * bsp.LANES) for result in results):
             failures.append(f"case {name}: a result field above lane {bsp.LANES - 1} is not 0")
+        writes = [(write >> 56, bsp.ADDRESS_PROFILE, write & 0xFFFF_FFFF) for write in writes]
         try:
-            replayed = bsp.run(beats, operations)[:2]
+            replayed = bsp.run(beats, operations, revision, writes)[:2]
         except bsp.ModelError as error:
             failures.append(f"case {name}: {error}")
             continue
         if replayed != (results, responses):
             failures.append(f"case {name}: results or responses differ from the model")
+        for entry in range(0, len(switches), 6):
+            result = switches[entry] >> 48
+            if result >= len(results) or switches[entry + 1] != results[result]:
+                failures.append(f"case {name}: the first candidate of result {result} is not the model's result")
 
 
 def main(arguments):
+    revision = "base"
+    if arguments[:1] == ["--revision"] and len(arguments) > 1:
+        revision = arguments[1]
+        arguments = arguments[2:]
+    if revision not in bsp.REVISIONS:
+        failures.append(f"unknown revision {revision}")
     check_tables()
     check_dual_rate()
     for seed in range(40):
@@ -268,9 +415,14 @@
     check_window()
     check_absent_lanes()
     check_stopped()
-    check_cases(arguments[0] if arguments else None)
+    if revision == "eco1":
+        for seed in range(40):
+            aligned_round_trip(seed)
+        check_parallel_step()
+        check_profile()
+    check_cases(arguments[0] if arguments else None, revision)
     if arguments:
-        check_vectors(arguments[0])
+        check_vectors(arguments[0], revision)
     for message in failures:
         print(f"FAIL {message}")
     print("SELFTEST FAIL" if failures else "SELFTEST PASS")
