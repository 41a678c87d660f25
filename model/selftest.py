import math
import os
import random
import sys
import tempfile

from . import bsp, cases
from .cabac import (H265, H266, RANGE_TAB_LPS, TRANS_IDX_LPS, TRANS_IDX_MPS, BitWriter, Decoder, Encoder,
                    lps_range, update)
from .script import ABSENT, ALL, random_entry

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)


# H.265 TABLES AGAINST THEIR PROBABILITY MODEL

def check_tables():
    # The standard derives both tables from p = 0.5 * alpha ** state with
    # alpha = (0.01875 / 0.5) ** (1 / 63). Typed entries stay within one unit
    # of that model, except the first column, which is clipped at 128.
    alpha = (0.01875 / 0.5) ** (1 / 63)
    for state in range(63):
        probability = 0.5 * alpha ** state
        for column in range(4):
            model = probability * (288 + 64 * column)
            if column == 0:
                model = min(model, 128)
            expect(abs(RANGE_TAB_LPS[state][column] - model) <= 1,
                   f"rangeTabLps[{state}][{column}] = {RANGE_TAB_LPS[state][column]}, model {model:.1f}")
        following = math.log((alpha * probability + 1 - alpha) / 0.5) / math.log(alpha)
        expect(abs(TRANS_IDX_LPS[state] - following) < 1,
               f"transIdxLps[{state}] = {TRANS_IDX_LPS[state]}, model {following:.2f}")
        if state:
            expect(TRANS_IDX_LPS[state] >= TRANS_IDX_LPS[state - 1], f"transIdxLps falls at {state}")
            expect(all(RANGE_TAB_LPS[state][c] <= RANGE_TAB_LPS[state - 1][c] for c in range(4)),
                   f"rangeTabLps rises at {state}")
        expect(TRANS_IDX_MPS[state] == min(state + 1, 62), f"transIdxMps[{state}]")
    expect(RANGE_TAB_LPS[63] == (2, 2, 2, 2) and TRANS_IDX_LPS[63] == 63 and TRANS_IDX_MPS[63] == 63,
           "state 63")


# H.266 ESTIMATOR, WORKED BY HAND

def check_dual_rate():
    middle = 512 | 8192 << 10
    expect(lps_range(H266, 0, 510) == (4, 0), "H.266 LPS range at state 0")
    expect(lps_range(H266, 1023 | 16383 << 10, 510) == (4, 1), "H.266 LPS range at the top state")
    expect(lps_range(H266, middle, 510) == (236, 1), "H.266 LPS range at the middle state")
    expect(lps_range(H266, middle, 256) == (128, 1), "H.266 LPS range at range 256")
    expect(update(H266, middle, 1) == 639 | 8447 << 10, "H.266 update of a 1, shiftIdx 0")
    expect(update(H266, middle | 15 << 24, 0) == 496 | 8188 << 10 | 15 << 24, "H.266 update of a 0, shiftIdx 15")
    expect(update(H265, 0, 1) == 0 | 1 << 6, "H.265 MPS switch at state 0")
    expect(update(H265, 62 | 1 << 6, 1) == 62 | 1 << 6, "H.265 state 62 holds")


# ENCODER AGAINST DECODER

def round_trip(codec, seed, length=600):
    generator = random.Random(seed)
    contexts = [random_entry(generator, codec) for _ in range(8)]
    writer = BitWriter()
    encoder = Encoder(writer)
    script = []
    for _ in range(length):
        kind = generator.choices(("ctx", "byp", "term", "pcm"), (70, 20, 6, 4))[0]
        if kind == "ctx":
            index = generator.randrange(8)
            bin_ = generator.randrange(2)
            contexts[index] = encoder.context(codec, contexts[index], bin_)
            script.append((kind, index, bin_))
        elif kind == "byp":
            bin_ = generator.randrange(2)
            encoder.bypass(bin_)
            script.append((kind, None, bin_))
        elif kind == "term":
            encoder.terminate(0)
            script.append((kind, None, 0))
        else:
            encoder.terminate(1)
            position = writer.position
            align = generator.randrange(2)
            if align:
                writer.write(0, -writer.position % 8)
            bits = generator.randint(1, 16)
            value = generator.getrandbits(bits)
            writer.write(value, bits)
            script.append((kind, (position, align, bits), value))
            encoder = Encoder(writer)
    encoder.terminate(1)

    bits = writer.bits
    position = 0

    def read_bit():
        nonlocal position
        bit = bits[position] if position < len(bits) else 0
        position += 1
        return bit

    replay = random.Random(seed)
    contexts = [random_entry(replay, codec) for _ in range(8)]
    decoder = Decoder(read_bit)
    decoder.initialize()
    for number, (kind, detail, expected) in enumerate(script):
        if kind == "ctx":
            bin_, contexts[detail] = decoder.context(codec, contexts[detail])
        elif kind == "byp":
            bin_ = decoder.bypass()
        elif kind == "term":
            bin_ = decoder.terminate()
        else:
            flush_end, align, count = detail
            if decoder.terminate() != 1 or position != flush_end:
                failures.append(f"codec {codec} seed {seed} bin {number}: terminate 1 ends at bit {position}, "
                                f"encoder flushed to {flush_end}")
                return
            if align:
                position = (position + 7) & ~7
            bin_ = 0
            for _ in range(count):
                bin_ = bin_ << 1 | read_bit()
            decoder.initialize()
        if bin_ != expected:
            failures.append(f"codec {codec} seed {seed} bin {number} ({kind}): decoded {bin_}, encoded {expected}")
            return


# CONTEXT WINDOW RULES

def check_window():
    block = bsp.Block()
    for operation in (bsp.ctx_write(0x03, 9, 0x11), bsp.ctx_write(0x02, 9, 0x22),
                      bsp.win_load(0x03, 6, 9), bsp.win_load(0x03, 2, 9)):
        block.issue(operation)
    block.lanes[0].contexts.window[2] = 0x33
    expect(block.issue(bsp.ctx_read(0x03, 9)) == ("response", 0x33), "lowest bound entry answers CTX_READ")
    expect(block.issue(bsp.ctx_read(0x02, 9)) == ("response", 0x22), "CTX_READ reads the lowest lane")
    block.issue(bsp.win_store(0x01, 6, 9))
    expect(block.issue(bsp.ctx_read(0x01, 9)) == ("response", 0x33), "entry 2 stays the lowest bound entry")
    block.issue(bsp.ctx_write(0x01, 9, 0x44))
    expect(block.issue(bsp.ctx_read(0x01, 9)) == ("response", 0x44), "CTX_WRITE unbinds")
    expect(block.lanes[0].contexts.window[2] == 0x33, "an unbound entry keeps its value")
    expect(block.issue(bsp.sync(0, 5)) is None and block.issue(bsp.ctx_read(0, 9)) is None,
           "an empty mask returns nothing")
    expect(block.issue(bsp.operation(0xC, 0xFF)) is None, "unused opcode")


# LANES ABOVE THE LAST ONE

def check_absent_lanes():
    # All-ones words make the first terminate bin 1 on every lane
    block = bsp.Block()
    for destination in range(8):
        block.push(1 << 131 | destination << 128 | (1 << 128) - 1)
    expect(len(block.lanes) == bsp.LANES, "lane count")
    expect(all(len(lane.substreams) == 1 for lane in block.lanes), "one word reaches each lane")
    for mask in [ABSENT] + [1 << lane for lane in range(bsp.LANES, 8)]:
        for operation in (bsp.ctx_write(mask, 7, 0x5), bsp.lane_start(mask, 0), bsp.term(mask),
                          bsp.ctx_read(mask, 7), bsp.sync(mask, 1)):
            expect(block.issue(operation) is None, f"mask {mask:02x} returns nothing")
    expect(all(lane.current < 0 and lane.contexts.bank[7] is None for lane in block.lanes),
           "a mask without an existing lane changes nothing")
    block.issue(bsp.ctx_write(0x04, 7, 0x24))
    block.issue(bsp.ctx_write(0x08, 7, 0x38))
    expect(block.issue(bsp.ctx_read(ABSENT | 0x0C, 7)) == ("response", 0x24), "CTX_READ of the lowest existing lane")
    block.issue(bsp.lane_start(0xFF, 0))
    ones = sum(1 << (16 * lane) for lane in range(bsp.LANES))
    expect(block.issue(bsp.term(0xFF)) == ("result", ones), "result fields above the last lane are 0")
    expect(block.issue(bsp.sync(0xFF, 9)) == ("response", ALL << 16 | 9), "stopped bits above the last lane are 0")


# STOPPED DECODER

def check_stopped():
    # A word of ones stops lane 0 on its first terminate bin, at range 508 and offset 511
    middle = 512 | 8192 << 10
    entries = {H265: [state | mps << 6 for state in (0, 3, 5, 62) for mps in (0, 1)],
               H266: [0, 1023 | 16383 << 10, middle, middle | 15 << 24]}
    for codec, values in entries.items():
        for entry in values:
            mps = lps_range(codec, entry, 256)[1]
            for count in (0, 1, 254, 255, 256, 600):
                for first in ("ctx", "byp"):
                    block = bsp.Block()
                    block.push(1 << 131 | (1 << 128) - 1)
                    block.issue(bsp.ctx_write(0x01, 9, entry))
                    block.issue(bsp.win_load(0x01, 4, 9))
                    block.issue(bsp.lane_start(0x01, codec))
                    where = f"codec {codec} entry {entry:#x}, {count} terminate bins after the stop"
                    terms = [block.issue(bsp.term(0x01)) for _ in range(count + 1)]
                    expect(all(term == ("result", 1) for term in terms), f"{where}: a terminate bin is 0")
                    if first == "byp":
                        expect(block.issue(bsp.byp_run(0x01, 1)) == ("result", 1), f"{where}: bypass bin 0")
                        continue
                    expect(block.issue(bsp.ctx_run(0x01, 1, 4)) == ("result", 1 - mps), f"{where}: MPS")
                    expect(block.issue(bsp.ctx_read(0x01, 9)) == ("response", update(codec, entry, 1 - mps)),
                           f"{where}: no LPS update")


# VECTORS

def check_cases(folder):
    with tempfile.TemporaryDirectory() as scratch:
        for name, make in cases.CASES.items():
            try:
                case = make()
            except Exception as error:
                failures.append(f"case {name}: {error}")
                continue
            if folder is None:
                continue
            cases.write_case(os.path.join(scratch, name), case)
            for file in sorted(os.listdir(os.path.join(scratch, name))):
                committed = os.path.join(folder, name, file)
                if not os.path.exists(committed):
                    failures.append(f"{committed} is missing")
                    continue
                with open(committed) as old, open(os.path.join(scratch, name, file)) as new:
                    if old.read() != new.read():
                        failures.append(f"{committed} differs from the generator")


# VECTOR FILES AGAINST THE MODEL

def read_words(path, count):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()][:count]


def check_vectors(folder):
    for name in cases.CASES:
        path = os.path.join(folder, name)
        try:
            meta = read_words(os.path.join(path, "meta.hex"), 5)
            beats, operations, results, responses = (
                read_words(os.path.join(path, file), count)
                for file, count in zip(("stream.hex", "ops.hex", "results.hex", "responses.hex"), meta))
        except (OSError, ValueError) as error:
            failures.append(f"case {name}: {error}")
            continue
        if [len(beats), len(operations), len(results), len(responses)] != meta[:4]:
            failures.append(f"case {name}: files hold fewer words than meta.hex lists")
            continue
        if any(beat >> 132 for beat in beats):
            failures.append(f"case {name}: a stream word is wider than 132 bits")
        if any(result >> (16 * bsp.LANES) for result in results):
            failures.append(f"case {name}: a result field above lane {bsp.LANES - 1} is not 0")
        try:
            replayed = bsp.run(beats, operations)[:2]
        except bsp.ModelError as error:
            failures.append(f"case {name}: {error}")
            continue
        if replayed != (results, responses):
            failures.append(f"case {name}: results or responses differ from the model")


def main(arguments):
    check_tables()
    check_dual_rate()
    for seed in range(40):
        round_trip(H265, seed)
        round_trip(H266, seed)
    check_window()
    check_absent_lanes()
    check_stopped()
    check_cases(arguments[0] if arguments else None)
    if arguments:
        check_vectors(arguments[0])
    for message in failures:
        print(f"FAIL {message}")
    print("SELFTEST FAIL" if failures else "SELFTEST PASS")
    return 1 if failures else 0


# The lane count is fixed when the model is imported, so --lanes starts the program again with it
if __name__ == "__main__":
    if sys.argv[1:2] == ["--lanes"] and len(sys.argv) > 2:
        os.environ["BSP_LANES"] = sys.argv[2]
        os.execv(sys.executable, [sys.executable, "-m", "model.selftest", *sys.argv[3:]])
    sys.exit(main(sys.argv[1:]))
