import random

from . import bsp
from .bsp import LANES, RING_WORDS, ContextStore, lanes_of
from .cabac import H265, H266, BitWriter, Decoder, Encoder, lps_range, probability_of_one, update

ALL = (1 << LANES) - 1

# Mask bits that name no lane
ABSENT = 0xFF & ~ALL


class ScriptError(Exception):
    pass


def random_entry(generator, codec):
    if codec == H265:
        state = generator.choice((0, 1, 62, generator.randrange(63), generator.randrange(63), generator.randrange(20)))
        return state | generator.randrange(2) << 6
    if generator.random() < 0.4:
        initial = generator.randrange(1, 128)
        fast, slow = initial << 3, initial << 7
    else:
        fast, slow = generator.randrange(1024), generator.randrange(16384)
    return fast | slow << 10 | generator.randrange(16) << 24


class Case:
    def __init__(self, beats, operations, results, responses, hold):
        self.beats = beats
        self.operations = operations
        self.results = results
        self.responses = responses
        self.hold = hold


# ENCODING SIDE OF ONE LANE

class LaneScript:
    def __init__(self, index, generator):
        self.index = index
        self.random = generator
        self.codec = None
        self.mode = "idle"
        self.writer = None
        self.encoder = None
        self.segment_start = 0
        self.history = []
        self.tail = None
        self.stopped_range = 0
        self.substreams = []
        self.extra_words = 0
        self.contexts = ContextStore()

    @property
    def stopped(self):
        return self.mode in ("stopped", "undefined")

    def words(self):
        open_words = (self.writer.position + 127) // 128 + self.extra_words if self.writer else 0
        return sum(len(words) for words in self.substreams) + open_words

    def filler(self, count):
        self.writer.write(self.random.getrandbits(count), count)

    def flush(self):
        self.encoder.terminate(1)
        if self.writer.position - self.segment_start != self.encoder.consumed:
            raise ScriptError(f"lane {self.index}: flush leaves the decoder at a different bit position")

    def close(self):
        if self.writer is None:
            return
        if self.mode == "coding":
            self.flush()
        self.filler(-self.writer.position % 128)
        words = self.writer.words()
        words += [self.random.getrandbits(128) for _ in range(self.extra_words)]
        self.substreams.append(words)
        self.extra_words = 0
        self.writer = None
        self.encoder = None

    def start(self, codec):
        self.close()
        self.codec = codec
        self.writer = BitWriter()
        self.begin_segment()

    def begin_segment(self):
        self.encoder = Encoder(self.writer)
        self.segment_start = self.writer.position
        self.history = []
        self.mode = "coding"

    def replay(self):
        # Decoder over the bits written so far, taken through the segment
        bits = list(self.writer.bits)
        position = self.segment_start

        def read_bit():
            nonlocal position
            bit = bits[position] if position < len(bits) else 0
            position += 1
            return bit

        decoder = Decoder(read_bit)
        decoder.initialize()
        for kind, context in self.history:
            if kind == "ctx":
                decoder.context(self.codec, context)
            elif kind == "byp":
                decoder.bypass()
            else:
                decoder.terminate()
        return decoder

    def begin_tail(self):
        # Close the substream now and replay the segment on a decoder, which
        # then gives the bins decoded from the padding and the zeros past the
        # last word.
        self.flush()
        self.filler(-self.writer.position % 128 + 128 * self.extra_words)
        self.extra_words = 0
        self.tail = self.replay()
        self.mode = "tail"

    def entry(self, entry):
        value = self.contexts.window[entry]
        if value is None:
            raise ScriptError(f"lane {self.index}: entry {entry} used before loading")
        return value


# OPERATION SCRIPT

class Builder:
    def __init__(self, seed, follow=0.75):
        self.random = random.Random(seed)
        self.follow = follow
        self.lanes = [LaneScript(index, self.random) for index in range(LANES)]
        self.operations = []
        self.expected = []
        self.dropped = {}

    def lanes_in(self, mask):
        return [self.lanes[index] for index in lanes_of(mask)]

    def emit(self, word, expected=None):
        self.operations.append(word)
        self.expected.append(expected)

    def choose_bin(self, codec, value):
        if self.random.random() < self.follow:
            return int(self.random.random() < probability_of_one(codec, value))
        return self.random.randrange(2)

    # Context window and bank

    def ctx_write(self, mask, address, value):
        for lane in self.lanes_in(mask):
            lane.contexts.write(address, value)
        self.emit(bsp.ctx_write(mask, address, value))

    def win_load(self, mask, entry, address):
        for lane in self.lanes_in(mask):
            if lane.contexts.bank[address] is None:
                raise ScriptError(f"lane {lane.index}: load of unwritten address {address}")
            lane.contexts.load(entry, address)
        self.emit(bsp.win_load(mask, entry, address))

    def win_store(self, mask, entry, address):
        for lane in self.lanes_in(mask):
            lane.entry(entry)
            lane.contexts.store(entry, address)
        self.emit(bsp.win_store(mask, entry, address))

    def ctx_read(self, mask, address):
        expected = None
        if self.lanes_in(mask):
            value = self.lanes_in(mask)[0].contexts.read(address)
            if value is None:
                raise ScriptError(f"read of unwritten address {address}")
            expected = ("response", value)
        self.emit(bsp.ctx_read(mask, address), expected)

    def sync(self, mask, tag=None):
        if tag is None:
            tag = self.random.getrandbits(16)
        expected = None
        if self.lanes_in(mask):
            stopped = sum(int(lane.stopped) << lane.index for lane in self.lanes_in(mask))
            expected = ("response", stopped << 16 | tag)
        self.emit(bsp.sync(mask, tag), expected)

    # Substreams

    def lane_start(self, mask, codec, extra_words=None):
        for lane in self.lanes_in(mask):
            lane.start(codec)
            if extra_words is not None:
                lane.extra_words = extra_words
        self.emit(bsp.lane_start(mask, 1 if codec == H266 else 0))

    def drop_words(self, destination, count):
        if destination < LANES:
            raise ScriptError(f"lane {destination} exists, its words are not dropped")
        queue = self.dropped.setdefault(destination, [])
        for position in range(count):
            last = int(position == count - 1)
            queue.append(last << 131 | destination << 128 | self.random.getrandbits(128))

    def end_encoding(self, mask):
        for lane in self.lanes_in(mask):
            if lane.mode != "coding":
                raise ScriptError(f"lane {lane.index}: end of encoding in mode {lane.mode}")
            lane.begin_tail()

    # Decoding

    def result(self, word, mask, values):
        self.emit(word, ("result", values) if self.lanes_in(mask) else None)

    # forced, when given, holds the bins of coding lanes, first bin in its most significant bit
    def ctx_run(self, mask, bins, entry, step=False, forced=None):
        values = {}
        for lane in self.lanes_in(mask):
            value = 0
            for k in range(bins):
                index = (entry + k) % 8 if step else entry
                context = lane.entry(index)
                if lane.mode == "coding":
                    if forced is None:
                        bin_ = self.choose_bin(lane.codec, context)
                    else:
                        bin_ = forced >> (bins - 1 - k) & 1
                    lane.history.append(("ctx", context))
                    lane.contexts.window[index] = lane.encoder.context(lane.codec, context, bin_)
                    value = value << 1 | bin_
                elif lane.mode == "stopped" and bins == 1:
                    lps, mps = lps_range(lane.codec, context, lane.stopped_range)
                    lane.contexts.window[index] = update(lane.codec, context, 1 - mps)
                    value = 1 - mps
                    shifts = 0
                    while lps << shifts < 256:
                        shifts += 1
                    lane.filler(shifts)
                    lane.mode = "undefined"
                elif lane.mode == "tail":
                    bin_, lane.contexts.window[index] = lane.tail.context(lane.codec, context)
                    value = value << 1 | bin_
                else:
                    raise ScriptError(f"lane {lane.index}: {bins} context bins in mode {lane.mode}")
            values[lane.index] = value
        self.result(bsp.ctx_run(mask, bins, entry, step), mask, values)

    def byp_run(self, mask, bins):
        values = {}
        for lane in self.lanes_in(mask):
            if lane.mode == "coding":
                value = self.random.getrandbits(bins)
                for k in range(bins - 1, -1, -1):
                    lane.history.append(("byp", None))
                    lane.encoder.bypass((value >> k) & 1)
            elif lane.mode == "stopped" and bins == 1:
                value = 1
                lane.filler(1)
                lane.mode = "undefined"
            elif lane.mode == "tail":
                value = 0
                for _ in range(bins):
                    value = value << 1 | lane.tail.bypass()
            else:
                raise ScriptError(f"lane {lane.index}: {bins} bypass bins in mode {lane.mode}")
            values[lane.index] = value
        self.result(bsp.byp_run(mask, bins), mask, values)

    def term(self, mask, ones=0):
        values = {}
        for lane in self.lanes_in(mask):
            if lane.mode == "coding":
                value = (ones >> lane.index) & 1
                if value:
                    lane.stopped_range = lane.encoder.range - 2
                    lane.flush()
                    lane.mode = "stopped"
                else:
                    lane.history.append(("term", None))
                    lane.encoder.terminate(0)
            elif lane.mode == "stopped":
                value = 1
            else:
                raise ScriptError(f"lane {lane.index}: terminate bin in mode {lane.mode}")
            values[lane.index] = value
        self.result(bsp.term(mask), mask, values)

    def raw(self, mask, bits, align=False):
        values = {}
        for lane in self.lanes_in(mask):
            if not lane.stopped:
                raise ScriptError(f"lane {lane.index}: raw read in mode {lane.mode}")
            if align:
                lane.writer.write(0, -lane.writer.position % 8)
            value = self.random.getrandbits(bits)
            lane.writer.write(value, bits)
            values[lane.index] = value
        self.result(bsp.raw(mask, bits, align), mask, values)

    def dec_init(self, mask):
        for lane in self.lanes_in(mask):
            if not lane.stopped:
                raise ScriptError(f"lane {lane.index}: decoder initialization in mode {lane.mode}")
            lane.begin_segment()
        self.emit(bsp.dec_init(mask))

    def other(self, word):
        self.emit(word)

    # Case

    def finish(self, order="round", hold=0, over_limit=()):
        for lane in self.lanes:
            lane.close()

        queues = {lane.index: [] for lane in self.lanes}
        for lane in self.lanes:
            for words in lane.substreams:
                for position, word in enumerate(words):
                    last = int(position == len(words) - 1)
                    queues[lane.index].append(last << 131 | lane.index << 128 | word)
            if len(queues[lane.index]) > RING_WORDS and lane.index not in over_limit:
                raise ScriptError(f"lane {lane.index} receives {len(queues[lane.index])} words")
        for destination, words in self.dropped.items():
            queues[destination] = list(words)

        beats = []
        if order == "round":
            while any(queues.values()):
                for index in sorted(queues):
                    if queues[index]:
                        beats.append(queues[index].pop(0))
        elif order == "random":
            while any(queues.values()):
                pending = [index for index in sorted(queues) if queues[index]]
                weights = [len(queues[index]) for index in pending]
                beats.append(queues[self.random.choices(pending, weights)[0]].pop(0))
        else:
            for index in order:
                beats.append(queues[index].pop(0))
            if any(queues.values()):
                raise ScriptError("stream order leaves words behind")

        results, responses, block = bsp.run(beats, self.operations)
        self.check(results, responses, block)
        return Case(beats, list(self.operations), results, responses, hold)

    def check(self, results, responses, block):
        result_index = 0
        response_index = 0
        for word, expected in zip(self.operations, self.expected):
            if expected is None:
                continue
            kind, values = expected
            if kind == "response":
                actual = responses[response_index]
                response_index += 1
                if values is not None and values != actual:
                    raise ScriptError(f"operation {word:016x}: response {actual:08x}, script {values:08x}")
                continue
            actual = results[result_index]
            result_index += 1
            for lane, value in values.items():
                decoded = (actual >> (16 * lane)) & 0xFFFF
                if value is not None and value != decoded:
                    raise ScriptError(f"operation {word:016x} lane {lane}: decoded {decoded:04x}, encoded {value:04x}")
        if result_index != len(results) or response_index != len(responses):
            raise ScriptError("model and script disagree on the number of results or responses")
        for lane, script in zip(block.lanes, self.lanes):
            if lane.current + 1 != len(script.substreams):
                raise ScriptError(f"lane {lane.index} leaves a substream unstarted")
