import os

from .cabac import H265, H266, Decoder, entry_valid

# jilin_bsp has six lanes and jilin_bsp8 eight, half of them in each stream bank
LANES = int(os.environ.get("BSP_LANES", "6"))
if LANES not in (6, 8):
    raise ValueError(f"BSP_LANES is {LANES}, not 6 or 8")
RING_WORDS = 64

CTX_RUN = 0x1
BYP_RUN = 0x2
TERM = 0x3
RAW = 0x4
DEC_INIT = 0x5
WIN_LOAD = 0x6
WIN_STORE = 0x7
CTX_WRITE = 0x8
CTX_READ = 0x9
LANE_START = 0xA
SYNC = 0xB

RESULT_OPCODES = (CTX_RUN, BYP_RUN, TERM, RAW)

# Operand bits by opcode
OPERAND_MASKS = {
    CTX_RUN: 0xFF,
    BYP_RUN: 0xF,
    TERM: 0,
    RAW: 0x1F,
    DEC_INIT: 0,
    WIN_LOAD: 0xFF07,
    WIN_STORE: 0xFF07,
    CTX_WRITE: 0xFF_FFFF_FFFF,
    CTX_READ: 0xFF_0000_0000,
    LANE_START: 0x1,
    SYNC: 0xFFFF,
}


class ModelError(Exception):
    pass


# OPERATION WORDS

def operation(opcode, mask, operands=0):
    return opcode << 60 | (mask & 0xFF) << 52 | operands


def ctx_run(mask, bins, entry, step=False):
    return operation(CTX_RUN, mask, (bins - 1) | entry << 4 | int(step) << 7)


def byp_run(mask, bins):
    return operation(BYP_RUN, mask, bins - 1)


def term(mask):
    return operation(TERM, mask)


def raw(mask, bits, align=False):
    return operation(RAW, mask, (bits - 1) | int(align) << 4)


def dec_init(mask):
    return operation(DEC_INIT, mask)


def win_load(mask, entry, address):
    return operation(WIN_LOAD, mask, entry | address << 8)


def win_store(mask, entry, address):
    return operation(WIN_STORE, mask, entry | address << 8)


def ctx_write(mask, address, value):
    return operation(CTX_WRITE, mask, value | address << 32)


def ctx_read(mask, address):
    return operation(CTX_READ, mask, address << 32)


def lane_start(mask, codec):
    return operation(LANE_START, mask, codec)


def sync(mask, tag):
    return operation(SYNC, mask, tag)


def lanes_of(mask):
    return [lane for lane in range(LANES) if (mask >> lane) & 1]


# CONTEXT WINDOW AND BANK

class ContextStore:
    def __init__(self):
        self.window = [None] * 8
        self.binding = [None] * 8
        self.bank = [None] * 256

    def load(self, entry, address):
        self.window[entry] = self.bank[address]
        self.binding[entry] = address

    def store(self, entry, address):
        self.bank[address] = self.window[entry]
        self.binding[entry] = address

    def write(self, address, value):
        self.bank[address] = value
        for entry in range(8):
            if self.binding[entry] == address:
                self.binding[entry] = None

    def read(self, address):
        for entry in range(8):
            if self.binding[entry] == address:
                return self.window[entry]
        return self.bank[address]


# LANE

class Substream:
    def __init__(self):
        self.data = bytearray()
        self.closed = False

    def push(self, word, last):
        if self.closed:
            raise ModelError("word after the last word of a substream")
        self.data += word.to_bytes(16, "little")
        self.closed = last


class Lane:
    def __init__(self, index):
        self.index = index
        self.codec = None
        self.substreams = []
        self.current = -1
        self.position = 0
        self.decoder = Decoder(self.read_bit)
        self.stopped = False
        self.offset_defined = True
        self.contexts = ContextStore()

    def push(self, word, last):
        if not self.substreams or self.substreams[-1].closed:
            self.substreams.append(Substream())
        self.substreams[-1].push(word, last)

    def read_bit(self):
        substream = self.substreams[self.current]
        byte = self.position >> 3
        if byte < len(substream.data):
            bit = (substream.data[byte] >> (7 - (self.position & 7))) & 1
        elif substream.closed:
            bit = 0
        else:
            raise ModelError(f"lane {self.index} reads past the words of an open substream")
        self.position += 1
        return bit

    def require_started(self):
        if self.current < 0:
            raise ModelError(f"lane {self.index} decodes before LANE_START")

    def entry(self, entry):
        value = self.contexts.window[entry]
        if value is None:
            raise ModelError(f"lane {self.index} uses window entry {entry} before loading it")
        if not entry_valid(self.codec, value):
            raise ModelError(f"lane {self.index} entry {entry} holds {value:#x}, not a valid context")
        return value

    def check_decodable(self, bins):
        # Once the decoder has stopped, its offset is no longer below the
        # range. Only the first bin after that is decided by the stopped
        # state, so the model refuses anything that would depend on more.
        if not self.offset_defined:
            raise ModelError(f"lane {self.index} decodes after a bin on a stopped decoder")
        if self.stopped and bins > 1:
            raise ModelError(f"lane {self.index} decodes {bins} bins on a stopped decoder")

    def run_context(self, bins, first, step):
        self.require_started()
        self.check_decodable(bins)
        value = 0
        for k in range(bins):
            entry = (first + k) % 8 if step else first
            bin_, updated = self.decoder.context(self.codec, self.entry(entry))
            self.contexts.window[entry] = updated
            value = value << 1 | bin_
        if self.stopped:
            self.offset_defined = False
        return value

    def run_bypass(self, bins):
        self.require_started()
        self.check_decodable(bins)
        value = 0
        for _ in range(bins):
            value = value << 1 | self.decoder.bypass()
        if self.stopped:
            self.offset_defined = False
        return value

    def terminate(self):
        self.require_started()
        self.check_decodable(1)
        # Every terminate bin of a stopped decoder is 1, however many follow the stop. Range and offset
        # stay as the stop left them, because taking 2 each time would run the 9-bit range out.
        if self.stopped:
            return 1
        bin_ = self.decoder.terminate()
        if bin_:
            self.stopped = True
        return bin_

    def read_raw(self, bits, align):
        self.require_started()
        if align:
            self.position = (self.position + 7) & ~7
        value = 0
        for _ in range(bits):
            value = value << 1 | self.read_bit()
        return value

    def initialize(self):
        self.decoder.initialize()
        self.stopped = False
        self.offset_defined = True

    def start(self, codec):
        self.codec = codec
        self.current += 1
        if self.current >= len(self.substreams):
            raise ModelError(f"lane {self.index} starts substream {self.current}, which never arrives")
        self.position = 0
        self.initialize()

    def execute(self, opcode, operands):
        if opcode == CTX_RUN:
            return self.run_context((operands & 15) + 1, (operands >> 4) & 7, (operands >> 7) & 1)
        if opcode == BYP_RUN:
            return self.run_bypass((operands & 15) + 1)
        if opcode == TERM:
            return self.terminate()
        if opcode == RAW:
            return self.read_raw((operands & 15) + 1, (operands >> 4) & 1)
        if opcode == DEC_INIT:
            self.require_started()
            self.initialize()
        elif opcode == WIN_LOAD:
            self.contexts.load(operands & 7, (operands >> 8) & 0xFF)
        elif opcode == WIN_STORE:
            self.contexts.store(operands & 7, (operands >> 8) & 0xFF)
        elif opcode == CTX_WRITE:
            self.contexts.write((operands >> 32) & 0xFF, operands & 0xFFFF_FFFF)
        elif opcode == LANE_START:
            self.start(H266 if operands & 1 else H265)
        return None


# BLOCK

class Block:
    def __init__(self):
        self.lanes = [Lane(index) for index in range(LANES)]

    def push(self, beat):
        destination = (beat >> 128) & 7
        if destination < LANES:
            self.lanes[destination].push(beat & ((1 << 128) - 1), (beat >> 131) & 1)

    def issue(self, word):
        opcode = (word >> 60) & 15
        mask = (word >> 52) & 0xFF
        operands = word & ((1 << 52) - 1)
        if opcode in OPERAND_MASKS and operands & ~OPERAND_MASKS[opcode]:
            raise ModelError(f"operation {word:016x} sets unused operand bits")
        lanes = lanes_of(mask)
        if not lanes or opcode not in OPERAND_MASKS:
            return None

        if opcode == CTX_READ:
            value = self.lanes[lanes[0]].contexts.read((operands >> 32) & 0xFF)
            if value is None:
                raise ModelError(f"CTX_READ of address {(operands >> 32) & 0xFF} that was never written")
            return "response", value
        if opcode == SYNC:
            stopped = sum(int(self.lanes[lane].stopped) << lane for lane in lanes)
            return "response", stopped << 16 | (operands & 0xFFFF)

        values = {lane: self.lanes[lane].execute(opcode, operands) for lane in lanes}
        if opcode in RESULT_OPCODES:
            return "result", sum(values[lane] << (16 * lane) for lane in lanes)
        return None


def run(beats, operations):
    block = Block()
    for beat in beats:
        block.push(beat)
    results = []
    responses = []
    for word in operations:
        outcome = block.issue(word)
        if outcome is None:
            continue
        kind, value = outcome
        (results if kind == "result" else responses).append(value)
    return results, responses, block
