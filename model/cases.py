import os
import sys

from . import bsp
from .bsp import LANES, lanes_of
from .cabac import H265, H266, RANGE_TAB_LPS
from .script import ABSENT, ALL, Builder, ScriptError, random_entry

LOW = (1 << LANES // 2) - 1
HIGH = ALL ^ LOW
ENDS = 1 | 1 << (LANES - 1)
MIDDLE = ALL ^ ENDS


def shuffled(generator, values):
    values = list(values)
    generator.shuffle(values)
    return values


def random_mask(generator, allowed=ALL):
    lanes = lanes_of(allowed)
    if not lanes:
        return 0
    choice = generator.random()
    if choice < 0.3:
        return allowed
    if choice < 0.6:
        return 1 << generator.choice(lanes)
    mask = 0
    while not mask:
        mask = generator.getrandbits(LANES) & allowed
    return mask


def with_absent(generator, mask, chance=0.1):
    if generator.random() < chance:
        return mask | generator.choice((0x40, 0x80, 0xC0)) & ABSENT
    return mask


def codec_masks(codec_of):
    masks = {}
    for lane, codec in enumerate(codec_of):
        masks[codec] = masks.get(codec, 0) | 1 << lane
    return masks


def load_window(builder, codec_of, addresses):
    for address in addresses:
        for codec, mask in codec_masks(codec_of).items():
            builder.ctx_write(mask, address, random_entry(builder.random, codec))
    for entry in range(8):
        builder.win_load(ALL, entry, addresses[entry])


def start_lanes(builder, codec_of, mask=ALL, extra_words=None):
    for codec, group in codec_masks(codec_of).items():
        if group & mask:
            builder.lane_start(group & mask, codec, extra_words)


# OPERATION CLASSES ON ONE CODEC

def ops_case(codec, seed):
    b = Builder(seed)
    r = b.random
    addresses = r.sample(range(256), 20)
    window = addresses[:8]
    spare = addresses[8:]

    # SETUP
    for address in window[:4]:
        for lane in range(LANES):
            b.ctx_write(1 << lane, address, random_entry(r, codec))
    for address in window[4:] + spare:
        b.ctx_write(ALL, address, random_entry(r, codec))
    for entry in range(8):
        b.win_load(ALL, entry, window[entry])
    b.lane_start(ALL, codec)

    # CONTEXT-CODED RUNS
    for bins in shuffled(r, range(1, 17)):
        b.ctx_run(ALL, bins, r.randrange(8))
    for bins in shuffled(r, range(1, 17)):
        b.ctx_run(ALL, bins, r.randrange(8), step=True)
    for _ in range(10):
        b.ctx_run(random_mask(r), r.randint(1, 16), r.randrange(8), r.random() < 0.5)

    # BYPASS RUNS
    for bins in shuffled(r, range(1, 17)):
        b.byp_run(ALL, bins)
        if bins % 4 == 0:
            b.ctx_run(ALL, r.randint(1, 4), r.randrange(8), True)
    for _ in range(6):
        b.byp_run(random_mask(r), r.randint(1, 16))

    # TERMINATE BINS OF 0
    for _ in range(3):
        b.term(random_mask(r))
        b.ctx_run(ALL, r.randint(1, 8), r.randrange(8), True)

    # BOUND ENTRIES AND BANK READS
    bound = spare[0]
    b.win_store(ALL, 3, bound)
    b.ctx_read(0x01, bound)
    b.ctx_run(ALL, 6, 3)
    for mask in (0x04, 0x18, 0x20 | ABSENT):
        b.ctx_read(mask, bound)
    b.ctx_read(ALL, spare[1])
    b.ctx_read(0x30, spare[1])

    shared = spare[2]
    b.win_load(ALL, 5, shared)
    b.win_load(ALL, 6, shared)
    b.ctx_run(ALL, 4, 6)
    b.ctx_read(0x02, shared)
    b.ctx_run(ALL, 3, 5)
    b.ctx_read(0x08, shared)
    b.win_store(ALL, 2, shared)
    b.ctx_read(0x04 | 0x80, shared)
    b.ctx_write(ALL, shared, random_entry(r, codec))
    b.ctx_read(0x10, shared)
    b.ctx_run(ALL, 8, 2, True)
    b.win_load(ALL, 6, shared)
    b.ctx_run(ALL, 2, 6)
    b.ctx_read(0x20, shared)

    # ISSUE ORDER AGAINST BACKGROUND TRANSFERS
    b.win_load(ALL, 0, spare[3])
    b.ctx_run(ALL, 16, 0, True)
    b.win_load(ALL, 7, spare[4])
    b.ctx_run(ALL, 1, 7)
    b.win_store(ALL, 4, spare[5])
    b.ctx_write(ALL, spare[5], random_entry(r, codec))
    b.ctx_read(0x01, spare[5])
    b.win_load(ALL, 4, spare[5])
    b.win_store(ALL, 1, spare[6])
    b.win_load(ALL, 2, spare[6])
    b.ctx_run(ALL, 4, 1, True)
    b.ctx_read(0x20, spare[6])
    b.win_store(ALL, 0, spare[7])
    b.ctx_write(LOW, spare[7], random_entry(r, codec))
    b.win_load(ALL, 3, spare[7])
    b.ctx_run(ALL, 5, 3)
    b.ctx_read(0x04, spare[7])
    b.ctx_read(0x08, spare[7])

    # LOAD AND STORE OF ONE ENTRY BACK TO BACK
    # The run on entry 2 holds the load at the head of every queue, so the store reaches the head in the
    # cycle after the load leaves it and must still store the loaded value
    moved = min(set(range(256)) - set(addresses))
    b.ctx_run(ALL, 16, 2)
    loaded = random_entry(r, codec)
    while any(loaded == lane.contexts.window[2] for lane in b.lanes):
        loaded = random_entry(r, codec)
    b.ctx_write(ALL, spare[9], loaded)
    b.win_load(ALL, 2, spare[9])
    b.win_store(ALL, 2, moved)
    b.win_load(ALL, 2, window[2])
    for lane in range(LANES):
        b.ctx_read(1 << lane, moved)

    # WRITES THAT UNBIND, LANE BY LANE
    # Every entry is bound to the written address, so each one has to let go of it
    unbound = spare[10]
    b.ctx_write(ALL, unbound, random_entry(r, codec))
    for entry in range(8):
        b.win_load(ALL, entry, unbound)
    b.ctx_run(ALL, 8, 0, True)
    for lane in shuffled(r, range(LANES)):
        contexts = b.lanes[lane].contexts
        written = random_entry(r, codec)
        while written == contexts.bank[unbound] or written in contexts.window:
            written = random_entry(r, codec)
        b.ctx_write(1 << lane, unbound, written)
        b.ctx_read(1 << lane, unbound)
        b.ctx_run(1 << lane, r.randint(1, 8), r.randrange(8), True)
    for entry in range(8):
        b.win_load(ALL, entry, window[entry])

    # LANES APART
    for lane in shuffled(r, range(LANES)):
        b.ctx_run(1 << lane, r.randint(1, 16), r.randrange(8), r.random() < 0.5)
        b.win_store(1 << lane, r.randrange(8), spare[8])
    b.ctx_read(ALL, spare[8])
    b.win_load(ALL, 5, spare[8])
    for _ in range(4):
        b.ctx_run(random_mask(r), r.randint(1, 16), r.randrange(8), r.random() < 0.5)
        b.byp_run(random_mask(r), r.randint(1, 16))

    # PCM-LIKE SEQUENCE
    b.term(ALL, ones=ALL)
    b.sync(ALL)
    b.raw(ALL, r.randint(1, 16), align=True)
    for _ in range(4):
        b.raw(random_mask(r), r.randint(1, 16))
    # Reads of 15 bits take the pointer through every bit phase and across several window halves, and
    # reads of 16 bits bring the far end of the extract into the look-ahead. A lane reads them back to
    # back only while its result FIFO has room, so a SYNC after every six lets the FIFOs drain.
    for bits in [15] * 8 + [16] * 2:
        for _ in range(6):
            b.raw(ALL, bits)
        b.sync(ALL)
    b.raw(ALL, 16)
    b.dec_init(ALL)
    b.ctx_run(ALL, 8, 0, True)
    b.sync(ALL)

    # RAW WITHOUT ALIGNMENT
    b.term(ALL, ones=ALL)
    b.raw(ALL, 7)
    b.raw(LOW, 3, align=True)
    b.raw(HIGH | ABSENT, 11)
    b.dec_init(ALL)
    b.byp_run(ALL, 4)
    b.ctx_run(ALL, 6, 4, True)

    # MIXED OUTCOMES AND A STOPPED DECODER
    ones = 0b110010 if codec == H265 else 0b101001
    b.term(ALL, ones=ones)
    b.sync(ALL | ABSENT)
    b.ctx_run(ALL & ~ones, 5, 2, True)
    b.term(ones | 0x80)
    b.ctx_run(ones & LOW, 1, 4)
    b.byp_run(ones & HIGH, 1)
    b.term(ALL & ~ones)
    b.sync(ALL)
    b.raw(ones, 6, align=True)
    b.dec_init(ones)
    b.ctx_run(ALL, 9, 6, True)
    b.sync(ALL)

    # SYNC AND READ MASKS
    for _ in range(4):
        b.sync(random_mask(r))
        b.ctx_read(random_mask(r), r.choice(window[4:]))

    # UNUSED OPCODES AND EMPTY MASKS
    for opcode in (0x0, 0xC, 0xD, 0xE, 0xF):
        b.other(bsp.operation(opcode, random_mask(r)))
    b.ctx_run(0, 16, 3, True)
    b.byp_run(0, 8)
    b.term(0)
    b.raw(0, 8, True)
    b.dec_init(0)
    b.win_load(0, 3, spare[9])
    b.win_store(0, 4, spare[1])
    b.ctx_write(0, spare[1], random_entry(r, codec))
    b.ctx_read(0, spare[1])
    b.lane_start(0, codec)
    b.sync(0)

    # MASKS WITHOUT AN EXISTING LANE
    if ABSENT:
        b.ctx_run(ABSENT, 16, 3, True)
        b.byp_run(0x40, 8)
        b.term(0x80)
        b.raw(ABSENT, 8, True)
        b.dec_init(0x40)
        b.win_load(ABSENT, 3, spare[9])
        b.win_store(0x80, 4, spare[1])
        b.ctx_write(ABSENT, spare[1], random_entry(r, codec))
        b.ctx_read(0x40, spare[1])
        b.lane_start(ABSENT, codec)
        b.sync(0x80)
        b.ctx_read(ALL, spare[1])
        b.ctx_run(ALL | ABSENT, 4, 3)
        b.byp_run(0x01 | 0x40, 3)
        b.ctx_read(0x02 | ABSENT, spare[1])

    # NEXT SUBSTREAM
    b.term(0x10, ones=0x10)
    b.lanes[2].extra_words = 2
    b.lanes[5].extra_words = 1
    b.lane_start(0x3C, codec)
    b.sync(ALL)
    b.ctx_run(ALL, 12, 1, True)
    b.byp_run(ALL, 9)
    b.ctx_run(ALL, 16, 5)

    # PAST THE LAST WORD
    b.end_encoding(ENDS)
    for _ in range(9):
        b.byp_run(ENDS, 16)
    b.ctx_run(ENDS, 8, 0, True)
    b.ctx_run(MIDDLE, 10, 0, True)
    b.sync(ALL)

    # RAW READS PAST THE LAST WORD
    # The script has no raw reads of an open decoder, so the model alone gives their values
    b.end_encoding(MIDDLE)
    for _ in range(7):
        for _ in range(6):
            b.result(bsp.raw(ALL, 15), ALL, dict.fromkeys(range(LANES)))
        b.sync(ALL)

    # WORDS FOR ABSENT LANES
    for destination in range(LANES, 8):
        b.drop_words(destination, 2)
    return b.finish()


# RANDOM MIXES

def eligible(builder, predicate):
    return sum(1 << lane.index for lane in builder.lanes if predicate(lane))


def random_case(seed, count, budget=48):
    b = Builder(seed, follow=0.6)
    r = b.random
    codec_of = [r.randrange(2) for _ in range(LANES)]
    codec_of[r.randrange(LANES)] = H265
    codec_of[r.randrange(LANES)] = H266
    while len(set(codec_of)) < 2:
        codec_of[r.randrange(LANES)] = H266
    groups = codec_masks(codec_of)
    pool = r.sample(range(256), 16)

    load_window(b, codec_of, pool)
    start_lanes(b, codec_of)

    kinds = ("ctx", "byp", "term", "raw", "init", "load", "store", "write", "read", "sync", "start",
             "tail", "unused", "empty")
    weights = (30, 8, 8, 6, 4, 8, 5, 5, 4, 4, 3, 1, 2, 2)
    for _ in range(count):
        kind = r.choices(kinds, weights)[0]
        in_budget = eligible(b, lambda lane: lane.words() < budget)

        if kind == "ctx":
            bins = r.choice((1, 1, 2, 3, 4, 5, 6, 8, 10, 12, 15, 16))
            entry = r.randrange(8)
            step = r.random() < 0.5
            allowed = eligible(b, lambda lane: (
                lane.mode in ("coding", "tail") or (lane.mode == "stopped" and bins == 1)))
            mask = random_mask(r, allowed & in_budget)
            if mask:
                b.ctx_run(with_absent(r, mask), bins, entry, step)

        elif kind == "byp":
            bins = r.randint(1, 16)
            allowed = eligible(b, lambda lane: lane.mode in ("coding", "tail")
                               or (lane.mode == "stopped" and bins == 1))
            mask = random_mask(r, allowed & in_budget)
            if mask:
                b.byp_run(with_absent(r, mask), bins)

        elif kind == "term":
            mask = random_mask(r, eligible(b, lambda lane: lane.mode in ("coding", "stopped")))
            ones = sum(1 << lane for lane in lanes_of(mask) if r.random() < 0.3)
            if mask:
                b.term(with_absent(r, mask), ones)

        elif kind == "raw":
            mask = random_mask(r, eligible(b, lambda lane: lane.stopped) & in_budget)
            if mask:
                b.raw(with_absent(r, mask), r.randint(1, 16), r.random() < 0.5)

        elif kind == "init":
            mask = random_mask(r, eligible(b, lambda lane: lane.stopped))
            if mask:
                b.dec_init(with_absent(r, mask))

        elif kind == "load":
            address = r.choice(pool)
            b.win_load(with_absent(r, random_mask(r)), r.randrange(8), address)

        elif kind == "store":
            entry = r.randrange(8)
            b.win_store(with_absent(r, random_mask(r)), entry, r.choice(pool))

        elif kind == "write":
            codec = r.randrange(2)
            mask = random_mask(r, groups[codec])
            b.ctx_write(with_absent(r, mask), r.choice(pool), random_entry(r, codec))

        elif kind == "read":
            b.ctx_read(with_absent(r, random_mask(r)), r.choice(pool))

        elif kind == "sync":
            b.sync(with_absent(r, random_mask(r)))

        elif kind == "start":
            codec = r.randrange(2)
            tails = eligible(b, lambda lane: lane.mode == "tail") & groups[codec]
            mask = random_mask(r, (tails or groups[codec]) & in_budget)
            if mask:
                b.lane_start(with_absent(r, mask), codec, r.choice((0, 0, 1, 2)))

        elif kind == "tail":
            mask = random_mask(r, eligible(b, lambda lane: lane.mode == "coding"))
            if mask:
                b.end_encoding(mask)

        elif kind == "unused":
            b.other(bsp.operation(r.choice((0x0, 0xC, 0xD, 0xE, 0xF)), random_mask(r)))

        else:
            opcode = r.randrange(1, 12)
            mask = with_absent(r, 0, 0.5)
            b.other(bsp.operation(opcode, mask, r.getrandbits(52) & bsp.OPERAND_MASKS[opcode]))

    b.sync(ALL)
    for destination in range(LANES, 8):
        b.drop_words(destination, r.randint(1, 3))
    return b.finish(order="random")


# STREAM RINGS

def ring_case(seed):
    b = Builder(seed, follow=0.7)
    r = b.random
    codec_of = [H266, H266, H266, H265, H266, H265]
    pool = r.sample(range(256), 8)
    load_window(b, codec_of, pool)

    # Lanes other than 0 are started before any of their words can arrive,
    # because their words sit behind lane 0's words beyond the ring size.
    # Every lane 0 operation is issued before the first one that needs
    # another lane's words, so lane 0 always drains its full ring.
    start_lanes(b, codec_of, ALL & ~0x01)

    # LANE 0, FIRST SUBSTREAM
    b.lane_start(0x01, H266, extra_words=0)
    for _ in range(6):
        b.ctx_run(0x01, r.randint(4, 16), r.randrange(8), True)
        b.byp_run(0x01, 16)
    b.term(0x01, ones=0x01)
    first = b.lanes[0]
    first.extra_words = 60 - first.words()

    # LANE 0, SECOND SUBSTREAM
    b.lane_start(0x01, H266)
    b.ctx_run(0x01, 16, 0, True)
    b.byp_run(0x01, 12)
    b.term(0x01, ones=0x01)
    b.raw(0x01, 16, align=True)
    while b.lanes[0].writer.position < 11 * 128 - 40:
        b.raw(0x01, 16)
    b.dec_init(0x01)
    for _ in range(3):
        b.ctx_run(0x01, 16, r.randrange(8), True)
    b.sync(0x01)

    # LANE 3 RUNS PAST ITS LAST WORD
    b.ctx_run(0x08, 10, 0, True)
    b.end_encoding(0x08)
    for _ in range(18):
        b.byp_run(0x08, 16)
    b.sync(0x08)

    # LANE 2, SHORT SUBSTREAMS BACK TO BACK
    b.ctx_run(0x04, 8, 0, True)
    b.end_encoding(0x04)
    for _ in range(9):
        b.byp_run(0x04, 16)
    b.lane_start(0x04, H266)
    b.ctx_run(0x04, 16, 2, True)
    b.byp_run(0x04, 5)
    b.lane_start(0x04, H266, extra_words=1)
    b.ctx_run(0x04, 12, 5, True)

    # REMAINING LANES
    for _ in range(8):
        b.ctx_run(0x32, r.randint(4, 16), r.randrange(8), True)
        b.byp_run(0x32, r.randint(8, 16))
    for _ in range(24):
        b.byp_run(0x30, 16)
        b.ctx_run(0x30, 16, r.randrange(8), True)
    b.lane_start(0x08, H265)
    b.ctx_run(0x0A, 16, 3, True)
    b.lane_start(0x02, H266)
    b.ctx_run(0x0E, 7, 6, True)
    b.sync(ALL)

    # STREAM ORDER
    # Lanes 4 and 5 share bank 1 and take their words alternately
    for lane in b.lanes:
        lane.close()
    words = {lane.index: sum(len(s) for s in lane.substreams) for lane in b.lanes}
    one_first = len(b.lanes[1].substreams[0])
    three_first = len(b.lanes[3].substreams[0])
    order = [0] * words[0]
    order += [3] * three_first
    order += [2] * words[2]
    order += [1] * one_first
    fours = [4] * words[4]
    fives = [5] * words[5]
    for index in range(max(len(fours), len(fives))):
        order += fours[index:index + 1] + fives[index:index + 1]
    order += [1] * (words[1] - one_first)
    order += [3] * (words[3] - three_first)
    return b.finish(order=order, hold=64, over_limit=(0,))


# Lanes 3 and 7 fill their rings, the fourth of each bank at ring words 192 to 255, before lane 0
# fills its own, and later take more than two rings each while the other lanes of their banks refill.
def fourth_slot_ring_case(seed, slot_runs=360):
    b = Builder(seed, follow=0.7)
    r = b.random
    codec_of = [H266, H266, H266, H265, H266, H265, H266, H265]
    pool = r.sample(range(256), 8)
    load_window(b, codec_of, pool)
    start_lanes(b, codec_of, ALL & ~0x01)

    # LANE 0, FIRST SUBSTREAM
    b.lane_start(0x01, H266, extra_words=0)
    for _ in range(6):
        b.ctx_run(0x01, r.randint(4, 16), r.randrange(8), True)
        b.byp_run(0x01, 16)
    b.term(0x01, ones=0x01)
    first = b.lanes[0]
    first.extra_words = 60 - first.words()

    # LANE 0, SECOND SUBSTREAM
    b.lane_start(0x01, H266)
    b.ctx_run(0x01, 16, 0, True)
    b.byp_run(0x01, 12)
    b.term(0x01, ones=0x01)
    b.raw(0x01, 16, align=True)
    while b.lanes[0].writer.position < 11 * 128 - 40:
        b.raw(0x01, 16)
    b.dec_init(0x01)
    for _ in range(3):
        b.ctx_run(0x01, 16, r.randrange(8), True)
    b.sync(0x01)

    # LANE 6 RUNS PAST ITS LAST WORD
    b.ctx_run(0x40, 10, 0, True)
    b.end_encoding(0x40)
    for _ in range(18):
        b.byp_run(0x40, 16)
    b.sync(0x40)

    # LANE 2, SHORT SUBSTREAMS BACK TO BACK
    b.ctx_run(0x04, 8, 0, True)
    b.end_encoding(0x04)
    for _ in range(9):
        b.byp_run(0x04, 16)
    b.lane_start(0x04, H266)
    b.ctx_run(0x04, 16, 2, True)
    b.byp_run(0x04, 5)
    b.lane_start(0x04, H266, extra_words=1)
    b.ctx_run(0x04, 12, 5, True)

    # LANES 1, 4 AND 5
    for _ in range(8):
        b.ctx_run(0x32, r.randint(4, 16), r.randrange(8), True)
        b.byp_run(0x32, r.randint(8, 16))
    for _ in range(24):
        b.byp_run(0x30, 16)
        b.ctx_run(0x30, 16, r.randrange(8), True)
    b.lane_start(0x40, H266)
    b.ctx_run(0x42, 16, 3, True)
    b.lane_start(0x02, H266)
    b.ctx_run(0x46, 7, 6, True)

    # FOURTH SLOTS
    # Both lanes take every run, so they drain their rings at about the same rate and the word of one
    # that waits for ring space never holds back a word that the other needs.
    for _ in range(slot_runs):
        for _ in range(3):
            b.byp_run(0x88, 16)
        b.ctx_run(0x88, r.randint(4, 16), r.randrange(8), True)
    b.sync(ALL)

    # STREAM ORDER
    # Every word of lanes 1, 2, 4, 5 and 6 fits in its ring, so only lanes 0, 3 and 7 hold the stream.
    for lane in b.lanes:
        lane.close()
    words = {lane.index: sum(len(s) for s in lane.substreams) for lane in b.lanes}
    order = [3] * bsp.RING_WORDS + [7] * bsp.RING_WORDS + [0] * words[0]
    others = {lane: words[lane] for lane in (1, 2, 4, 5, 6)}
    while any(others.values()):
        for lane in others:
            if others[lane]:
                order.append(lane)
                others[lane] -= 1
    for index in range(bsp.RING_WORDS, max(words[3], words[7])):
        order += [lane for lane in (3, 7) if index < words[lane]]
    return b.finish(order=order, hold=3 * bsp.RING_WORDS, over_limit=(0, 3, 7))


# STOPPED DECODERS
# Every lane stops on a terminate bin of 1, takes many more terminate bins and then one context-coded
# or bypass bin, the outcomes that the interface defines for a stopped decoder. Range and offset
# after that bin are undefined, so each lane starts a new substream before it decodes again.

def steering_states(target):
    # Two H.265 states whose MPS bins take the range from 510 to target
    for first in range(63):
        middle = 510 - RANGE_TAB_LPS[first][510 >> 6 & 3]
        for second in range(63):
            if middle - RANGE_TAB_LPS[second][middle >> 6 & 3] == target:
                return first, second
    raise ScriptError(f"no two MPS bins take the range from 510 to {target}")


def stopped_terms(builder, counts):
    for index in range(max(counts.values())):
        builder.term(sum(1 << lane for lane, count in counts.items() if count > index))


def first_bins(builder, codec_of, context_codec, entry):
    context = sum(1 << lane for lane, codec in enumerate(codec_of) if codec == context_codec)
    builder.ctx_run(context, 1, entry)
    builder.byp_run(ALL ^ context, 1)
    for lane in lanes_of(context):
        builder.ctx_read(1 << lane, builder.lanes[lane].contexts.binding[entry])


def stopped_case(seed):
    b = Builder(seed)
    r = b.random
    codec_of = [H265 if lane % 2 == 0 else H266 for lane in range(LANES)]
    pool = r.sample(range(256), 12)
    window = pool[:8]
    spare = pool[8:]
    load_window(b, codec_of, window)

    # STOP AT RANGE 499 OR 504
    # One MPS bin of LPS range 9 (H.265 state 62) or 4 (the top H.266 state) leaves the range just below
    # 510 at the stop, and the 260 or more terminate bins after it are more than half of it.
    for codec, mask in codec_masks(codec_of).items():
        b.ctx_write(mask, spare[3], 62 | 1 << 6 if codec == H265 else 1023 | 16383 << 10)
    b.win_load(ALL, 7, spare[3])
    start_lanes(b, codec_of)
    b.ctx_run(ALL, 1, 7, forced=1)
    b.term(ALL, ones=ALL)
    stopped_terms(b, {lane: r.randint(260, 300) for lane in range(LANES)})
    b.sync(ALL)
    first_bins(b, codec_of, H266, r.randrange(8))

    # STOP AT RANGE 462
    # Every lane is H.265 and decodes its bin with a state of 0 to 5, whose LPS ranges are the largest.
    # Even lanes take 200 to 230 terminate bins, few enough for a range that fell by 2 on each to keep
    # every terminate bin at 1 and still give the MPS here. Odd lanes take more than half the range.
    first, second = steering_states(464)
    b.ctx_write(ALL, spare[0], first | 1 << 6)
    b.ctx_write(ALL, spare[1], second | 1 << 6)
    b.win_load(ALL, 0, spare[0])
    b.win_load(ALL, 1, spare[1])
    b.lane_start(ALL, H265)
    b.ctx_run(ALL, 2, 0, step=True, forced=0b11)
    b.term(ALL, ones=ALL)
    if any(lane.stopped_range != 462 for lane in b.lanes):
        raise ScriptError("a lane stops at another range than 462")
    counts = {lane: r.randint(232, 280) if lane % 2 else r.randint(200, 230) for lane in range(LANES)}
    counts[0] = 214
    stopped_terms(b, counts)
    b.sync(ALL)
    for lane in range(LANES):
        b.ctx_write(1 << lane, spare[2], lane % 6 | (1 - lane % 2) << 6)
    b.win_load(ALL, 2, spare[2])
    first_bins(b, [H265] * LANES, H265, 2)

    # STOP AFTER A FEW RUNS
    # Codecs change places, and each lane takes 2 to 40 terminate bins more than half its range
    codec_of = [H266 if codec == H265 else H265 for codec in codec_of]
    load_window(b, codec_of, window)
    start_lanes(b, codec_of)
    for _ in range(3):
        b.ctx_run(ALL, r.randint(1, 16), r.randrange(8), True)
        b.byp_run(ALL, r.randint(1, 16))
    b.term(ALL, ones=ALL)
    stopped_terms(b, {lane.index: lane.stopped_range // 2 + r.randint(2, 40) for lane in b.lanes})
    b.sync(ALL)
    first_bins(b, codec_of, H265, r.randrange(8))

    # STOPPED BITS
    # The lower lanes start again, so the last SYNC and STATUS show only the upper lanes stopped
    start_lanes(b, codec_of, LOW)
    b.sync(ALL)
    return b.finish()


# LATENCY

def latency_case(seed):
    b = Builder(seed)
    r = b.random
    codec_of = [H265] * (LANES // 2) + [H266] * (LANES - LANES // 2)
    pool = r.sample(range(256), 8)
    load_window(b, codec_of, pool)
    start_lanes(b, codec_of, extra_words=1)
    b.sync(ALL)
    masks = [1 << lane for lane in range(LANES)] + [ALL, LOW, HIGH, ENDS, MIDDLE]
    for index in range(26):
        mask = masks[index % len(masks)] if index < len(masks) else random_mask(r)
        if index % 2:
            b.byp_run(mask, 1)
        else:
            b.ctx_run(mask, 1, r.randrange(8))
        b.sync(mask)
    case = b.finish()
    case.hold = len(case.beats)
    return case


# WORKLOAD
# The lanes of bank 0 decode wavefront rows of an H.266 picture, the lanes of bank 1 tiles of an H.265 picture.
# The host merges the lanes' operations in the order of the cycle at which each lane should reach
# them, counting 2 cycles a context-coded or terminate bin, 4 bypass bins a cycle and nothing for
# background window transfers, so that no lane waits behind another lane's full queue for long.

WORKLOAD_BURST = 16
ROW_LANES = tuple(range(LANES // 2))
TILE_LANES = tuple(range(LANES // 2, LANES))
START_CYCLES = 8
BYPASS_LENGTHS = (1, 1, 2, 3, 4, 4, 5, 6, 8, 8, 10, 12, 14, 16, 16)


class LaneWork:
    def __init__(self, builder, lane, codec, bound, spare, starts):
        self.builder = builder
        self.random = builder.random
        self.lane = lane
        self.mask = 1 << lane
        self.codec = codec
        self.bound = list(bound)       # bank address of each window entry
        self.spare = list(spare)
        self.starts = starts           # window addresses of a new substream, by row parity
        self.row = lane % len(ROW_LANES)
        self.time = 4 * lane
        self.runs = 0
        self.previous = set(range(8))
        self.begin_ctus()

    def begin_ctus(self):
        self.ctus_left = self.random.randint(12, 20)
        self.ctu_runs = self.random.randint(10, 20)

    def draw_run(self):
        r = self.random
        bins = r.randint(3, 16) if r.random() < 0.85 else r.randint(1, 2)
        entry = r.randrange(8)
        step = r.random() < 0.5
        return bins, entry, step, {(entry + k) % 8 if step else entry for k in range(bins)}

    def context_run(self):
        bins, entry, step, used = self.draw_run()

        # Swap an entry that neither this run nor the last one uses, so its load runs in the background
        self.runs += 1
        if self.runs % 4 == 0:
            free = [e for e in range(8) if e not in used and e not in self.previous]
            if free:
                self.swap(self.random.choice(free))
        self.builder.ctx_run(self.mask, bins, entry, step)
        self.previous = used
        self.time += 2 * bins

    # Two tiles that happen to reach the same syntax at about the same time
    def paired_run(self, other):
        bins, entry, step, used = self.draw_run()
        self.builder.ctx_run(self.mask | other.mask, bins, entry, step)
        start = max(self.time, other.time)
        for work in (self, other):
            work.previous = used
            work.time = start + 2 * bins
        other.count_run()

    def swap(self, entry):
        fresh = self.spare.pop(self.random.randrange(len(self.spare)))
        self.builder.win_store(self.mask, entry, self.bound[entry])
        self.builder.win_load(self.mask, entry, fresh)
        self.spare.append(self.bound[entry])
        self.bound[entry] = fresh

    def bypass_run(self):
        bins = self.random.choice(BYPASS_LENGTHS)
        self.builder.byp_run(self.mask, bins)
        self.time += (bins + 3) // 4

    def count_run(self):
        self.ctu_runs -= 1
        if self.ctu_runs == 0:
            self.builder.term(self.mask)
            self.time += 2
            self.ctus_left -= 1
            self.ctu_runs = self.random.randint(10, 20)

    # End of a substream and start of the next
    def next_substream(self, works):
        b = self.builder
        b.term(self.mask, ones=self.mask)
        self.row += len(ROW_LANES)
        starts = self.starts[self.parity()]
        if self.lane in ROW_LANES:
            self.copy_from(works[ROW_LANES[ROW_LANES.index(self.lane) - 1]], starts)
        else:
            for entry in range(8):
                b.ctx_write(self.mask, starts[entry], random_entry(self.random, self.codec))
        b.lane_start(self.mask, self.codec)
        for entry in range(8):
            b.win_load(self.mask, entry, starts[entry])
            if self.bound[entry] not in self.starts[0] + self.starts[1]:
                self.spare.append(self.bound[entry])
            self.bound[entry] = starts[entry]
        self.spare = [address for address in self.spare if address not in starts]
        self.previous = set(range(8))
        self.time += START_CYCLES
        self.begin_ctus()

    # A lane takes the two sets of start addresses in turn
    def parity(self):
        return (self.row % len(ROW_LANES) + self.row // len(ROW_LANES)) % 2

    # Wavefront copy: the lane of the row above hands its current contexts to the next row
    def copy_from(self, above, starts):
        contexts = self.builder.lanes[above.lane].contexts
        for entry in range(8):
            address = contexts.binding[entry]
            if address is None:
                raise ScriptError(f"lane {above.lane}: entry {entry} unbound at a wavefront copy")
            self.builder.ctx_read(above.mask, address)
            self.builder.ctx_write(self.mask, starts[entry], contexts.read(address))

    def step(self, works):
        if self.ctus_left == 0:
            self.next_substream(works)
            return
        partners = [work for work in works if work is not self and work.lane in TILE_LANES and work.ctus_left]
        if self.lane in TILE_LANES and partners and self.random.random() < 0.05:
            self.paired_run(min(partners, key=lambda work: abs(work.time - self.time)))
        else:
            self.context_run()
        if self.random.random() < 0.35:
            self.bypass_run()
        self.count_run()


def workload_case(seed, cycles=30000):
    b = Builder(seed, follow=0.75)
    r = b.random
    codec_of = [H266 if lane in ROW_LANES else H265 for lane in range(LANES)]
    pool = r.sample(range(256), 40)
    window = pool[:8]
    spare = pool[8:24]
    starts = (pool[24:32], pool[32:40])

    # SETUP
    load_window(b, codec_of, pool[:24])
    for codec, mask in codec_masks(codec_of).items():
        for address in pool[24:]:
            b.ctx_write(mask, address, random_entry(r, codec))
    start_lanes(b, codec_of)

    # LANES MERGED BY THEIR CYCLE ESTIMATE
    works = [LaneWork(b, lane, codec_of[lane], window, spare, starts) for lane in range(LANES)]
    while True:
        active = [work for work in works if work.time < cycles]
        if not active:
            break
        min(active, key=lambda work: work.time).step(works)

    # CLOSING
    b.sync(ALL)
    for work in works:
        b.ctx_read(work.mask, work.bound[0])
    # Rings take more than their 64 words over the run, as the testbench's DMA writes them by RING_LEVEL.
    # Operations wait for the DMA's first burst to every lane.
    case = b.finish(over_limit=tuple(range(LANES)))
    case.hold = WORKLOAD_BURST * LANES
    return case


# AFTER RESET

def after_reset_case(seed):
    return random_case(seed, 40)


CASES = {
    "ops_h265": lambda: ops_case(H265, 265),
    "ops_h266": lambda: ops_case(H266, 266),
    "random_1": lambda: random_case(1001, 320),
    "random_2": lambda: random_case(1002, 320),
    "ring": lambda: ring_case(64) if LANES == 6 else fourth_slot_ring_case(64),
    "stopped": lambda: stopped_case(23),
    "latency": lambda: latency_case(7),
    "workload": lambda: workload_case(80),
    "after_reset": lambda: after_reset_case(5),
}


# VECTOR FILES

def write_words(path, values, digits):
    with open(path, "w") as handle:
        if not values:
            handle.write("0\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(folder, case):
    os.makedirs(folder, exist_ok=True)
    meta = [len(case.beats), len(case.operations), len(case.results), len(case.responses), case.hold]
    write_words(os.path.join(folder, "meta.hex"), meta, 8)
    write_words(os.path.join(folder, "stream.hex"), case.beats, 33)
    write_words(os.path.join(folder, "ops.hex"), case.operations, 16)
    write_words(os.path.join(folder, "results.hex"), case.results, 32)
    write_words(os.path.join(folder, "responses.hex"), case.responses, 8)


def main(arguments):
    if not arguments:
        print("usage: python3 -m model.cases FOLDER [CASE ...]")
        return 2
    names = arguments[1:] or list(CASES)
    for name in names:
        case = CASES[name]()
        write_case(os.path.join(arguments[0], name), case)
        print(f"{name}: {len(case.beats)} beats, {len(case.operations)} operations, "
              f"{len(case.results)} results, {len(case.responses)} responses, hold {case.hold}")
    return 0


# The lane count is fixed when the model is imported, so --lanes starts the program again with it
if __name__ == "__main__":
    if sys.argv[1:2] == ["--lanes"] and len(sys.argv) > 2:
        os.environ["BSP_LANES"] = sys.argv[2]
        os.execv(sys.executable, [sys.executable, "-m", "model.cases", *sys.argv[3:]])
    sys.exit(main(sys.argv[1:]))
