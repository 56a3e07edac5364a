#!/usr/bin/env python3
import argparse
import os
import random

SYNC = 0x9C6B3A51E2D47F08
FILL = 0x5A3C96E10FD24B87
MASK64 = (1 << 64) - 1
TYPE_OF_NIBBLE = [0x00, 0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66, 0x78,
                  0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]
CODEWORD_BITS = 5280
BLOCKS_PER_CODEWORD = 20
BLOCK_BITS = 257
DATA_HEADER = 0b10
CONTROL_HEADER = 0b01


# TRANSCODING

def transcode(blocks):
    payloads = [b >> 2 for b in blocks]
    data = [(b & 3) == DATA_HEADER for b in blocks]
    if all(data):
        x = 1
        for k in range(4):
            x |= payloads[k] << (64 * k + 1)
        return x
    x = 0
    for k in range(4):
        if data[k]:
            x |= 1 << (1 + k)
    j = data.index(False)
    x |= ((payloads[j] >> 4) & 0xF) << 5
    position = 9
    for k in range(4):
        if k == j:
            x |= (payloads[k] >> 8) << position
            position += 56
        else:
            x |= payloads[k] << position
            position += 64
    assert position == BLOCK_BITS
    return x


def reverse_transcode(x, bad):
    flags = [(x >> (1 + k)) & 1 for k in range(4)]
    if x & 1 or all(flags):
        header = DATA_HEADER if x & 1 and not bad else 0
        return [(((x >> (64 * k + 1)) & MASK64) << 2) | header for k in range(4)]
    j = flags.index(0)
    nibble = (x >> 5) & 0xF
    blocks = []
    position = 9
    for k in range(4):
        if k < j:
            payload = (x >> position) & MASK64
            header = DATA_HEADER
            position += 64
        elif k == j:
            payload = (((x >> position) & ((1 << 56) - 1)) << 8) | TYPE_OF_NIBBLE[nibble]
            header = CONTROL_HEADER if nibble else 0
            position += 56
        else:
            payload = (x >> position) & MASK64
            header = DATA_HEADER if flags[k] else CONTROL_HEADER
            position += 64
        blocks.append((payload << 2) | (0 if bad else header))
    return blocks


# SCRAMBLER

def scramble(x, history):
    out = x & 1
    for i in range(1, BLOCK_BITS):
        s = ((x >> i) & 1) ^ history[-39] ^ history[-58]
        history.append(s)
        out |= s << i
    del history[:-58]
    return out


def descramble(x, history):
    out = x & 1
    for i in range(1, BLOCK_BITS):
        s = (x >> i) & 1
        out |= (s ^ history[-39] ^ history[-58]) << i
        history.append(s)
    del history[:-58]
    return out


# MARKER AND BIP

def fold(x):
    bip = 0
    for m in range(BLOCK_BITS):
        bip ^= ((x >> m) & 1) << (m % 8)
    return bip


def marker_block(lane, bip):
    not_sync = ~SYNC & MASK64
    x = SYNC
    x |= lane << 64
    x |= bip << 72
    x |= (~bip & 0xFF) << 80
    x |= not_sync << 88
    x |= FILL << 152
    x |= (not_sync & ((1 << 41) - 1)) << 216
    return x


# RS(528,514) PARITY

EXP = [0] * 2046
LOG = [0] * 1024
value = 1
for power in range(1023):
    EXP[power] = EXP[power + 1023] = value
    LOG[value] = power
    value <<= 1
    if value & 0x400:
        value ^= 0x409


def multiply(a, b):
    return 0 if a == 0 or b == 0 else EXP[LOG[a] + LOG[b]]


GENERATOR = [1]
for root in range(14):
    GENERATOR = [b ^ multiply(a, EXP[root]) for a, b in zip(GENERATOR + [0], [0] + GENERATOR)]


def rs_parity(message):
    remainder = [0] * 14
    for k in range(514):
        feedback = ((message >> (10 * k)) & 0x3FF) ^ remainder[13]
        remainder = [0] + remainder[:13]
        for i in range(14):
            remainder[i] ^= multiply(feedback, GENERATOR[i])
    parity = 0
    for i in range(14):
        parity |= remainder[13 - i] << (10 * i)
    return parity


# TRANSMIT

def random_block(rng):
    if rng.random() < 0.6:
        return (rng.getrandbits(64) << 2) | DATA_HEADER
    control_type = TYPE_OF_NIBBLE[rng.randrange(1, 16)]
    return (((rng.getrandbits(56) << 8) | control_type) << 2) | CONTROL_HEADER


def nibble_zero_block(rng):
    x = 0b0011 << 1
    return x | (rng.getrandbits(248) << 9)


def all_flags_block(rng):
    return (0b1111 << 1) | (rng.getrandbits(252) << 5)


def build_line(args, rng):
    period = args.marker_period
    history = [1] * 58
    bip = 0
    codewords = []
    sent_blocks = []
    for c in range(args.codewords):
        blocks = []
        clear = []
        for b in range(BLOCKS_PER_CODEWORD):
            if b == 0 and c % period == 0:
                blocks.append(marker_block(args.lane, bip))
                clear.append(None)
                bip = 0
                continue
            special = args.special.get((c, b))
            if special == 'nibble0':
                x = nibble_zero_block(rng)
            elif special == 'flags':
                x = all_flags_block(rng)
            else:
                x = transcode([random_block(rng) for _ in range(4)])
            clear.append(x)
            s = scramble(x, history)
            bip ^= fold(s)
            blocks.append(s)
        message = 0
        for b, x in enumerate(blocks):
            message |= x << (BLOCK_BITS * b)
        if args.rs_parity:
            parity = rs_parity(message)
        else:
            parity = 1 << (5 + rng.randrange(130)) if c in args.uncorrectable else 0
        bits = message | (parity << (BLOCK_BITS * BLOCKS_PER_CODEWORD))
        for position in args.flips.get(c, []):
            bits ^= 1 << position
        codewords.append(bits)
        sent_blocks.append(clear)
    return codewords, sent_blocks


# RECEIVE MODEL

def receive(args, codewords):
    period = args.marker_period
    state = 'hunt'
    candidate = None
    misses = 0
    passed = []
    for c, bits in enumerate(codewords):
        hit = (bits & MASK64) == SYNC and not (c == 0 and args.skip > 0)
        at_marker = candidate is not None and (c - candidate) % period == 0
        if state == 'hunt':
            if hit:
                state = 'verify'
                candidate = c
        elif state == 'verify':
            if c == candidate + period:
                state = 'locked' if hit else 'hunt'
                misses = 0
        elif at_marker:
            if hit:
                misses = 0
            else:
                misses += 1
                if misses == 3:
                    state = 'hunt'
                    misses = 0
        if state == 'locked':
            passed.append((c, at_marker))

    history = [1] * 58
    previous_bad = False
    marker_lock = False
    good_count = 0
    bad_count = 0
    lane = 0
    bip = 0
    interval_bad = False
    skip = False
    bip_events = []
    after_marker = False
    output = []
    block_lock = False
    count = 0
    invalid = 0
    previous_codeword = None
    for c, is_marker_codeword in passed:
        # relock after a loss
        if previous_codeword is not None and c != previous_codeword + 1:
            marker_lock = False
            good_count = 0
            bad_count = 0
            bip = 0
            interval_bad = False
            skip = False
        previous_codeword = c
        bad = c in args.uncorrectable
        for b in range(BLOCKS_PER_CODEWORD):
            x = (codewords[c] >> (BLOCK_BITS * b)) & ((1 << BLOCK_BITS) - 1)
            if b == 0 and is_marker_codeword:
                lock_before = marker_lock
                checked = marker_lock and not skip and not bad and not interval_bad
                if checked and ((x >> 72) & 0xFF) != bip:
                    bip_events.append(c)
                gained = False
                if not bad and (x & MASK64) == SYNC:
                    lane = (x >> 64) & 3
                    bad_count = 0
                    if not marker_lock:
                        good_count += 1
                        if good_count == 2:
                            marker_lock = True
                            gained = True
                            good_count = 0
                    else:
                        good_count = 0
                elif not bad:
                    good_count = 0
                    if marker_lock:
                        bad_count += 1
                        if bad_count == 3:
                            marker_lock = False
                            bad_count = 0
                if gained:
                    skip = True
                elif lock_before:
                    skip = False
                bip = 0
                interval_bad = False
                after_marker = True
                continue
            bip ^= fold(x)
            interval_bad = interval_bad or bad
            clear = descramble(x, history)
            block_bad = bad or previous_bad
            previous_bad = bad
            for k, block in enumerate(reverse_transcode(clear, block_bad)):
                header = block & 3
                if not block_bad:
                    if not block_lock:
                        if header in (1, 2):
                            count += 1
                            if count == 64:
                                block_lock = True
                                count = 0
                                invalid = 0
                        else:
                            count = 0
                    elif header not in (1, 2) and invalid == 15:
                        block_lock = False
                        count = 0
                        invalid = 0
                    else:
                        count += 1
                        if count == 64:
                            count = 0
                            invalid = 0
                        elif header not in (1, 2):
                            invalid += 1
                flag = after_marker and k == 0
                output.append((block, flag, block_lock, c, b, marker_lock))
            after_marker = False
    return passed, output, bip_events, lane


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--offset', type=int, default=109)
    parser.add_argument('--lane', type=int, default=2)
    parser.add_argument('--rs-parity', action='store_true', help='clean line with RS parity for the decoder')
    parser.add_argument('--skip', type=int, default=0, help='start the line this many bits into codeword 0')
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Scenario, codeword by codeword: lock on markers 0 and 4, marker lock at 8, flips in codewords 6 and
    # 10 that no check sees (lock not yet held, first marker after lock), BIP errors after flips in 17
    # and 33, checks skipped after the uncorrectable codeword 21 and at the uncorrectable marker codeword
    # 28, invalid headers in 26, and codeword lock lost at 48 and regained at 56. The loss clears marker lock,
    # which returns at 60, so the first comparison after the relock is at 68 and sees the flip in 65.
    args.marker_period = 4
    args.codewords = 72
    args.checked_codewords = 70
    args.uncorrectable = {21, 28}
    args.flips = {6: [2 * BLOCK_BITS + 11], 10: [4 * BLOCK_BITS + 90], 17: [5 * BLOCK_BITS + 100],
                  22: [3 * BLOCK_BITS + 7], 27: [12 * BLOCK_BITS + 1], 33: [9 * BLOCK_BITS + 250],
                  40: [3], 44: [40], 48: [63], 65: [6 * BLOCK_BITS + 20]}
    args.special = {(10, 3): 'nibble0', (30, 2): 'nibble0', (31, 19): 'flags'}
    for b in range(3, 8):
        args.special[(26, b)] = 'flags'
    if args.rs_parity:
        args.uncorrectable = set()
        args.flips = {}

    codewords, sent_blocks = build_line(args, rng)
    passed, output, bip_events, lane = receive(args, codewords)

    # Transmit and receive models must mirror each other on clean codewords.
    clean = [o for o in output if 12 <= o[3] <= 15]
    for i in range(0, len(clean), 4):
        c, b = clean[i][3], clean[i][4]
        expected = reverse_transcode(sent_blocks[c][b], False)
        assert [o[0] for o in clean[i:i + 4]] == expected, (c, b)

    line = 0
    for c, bits in enumerate(codewords):
        line |= bits << (CODEWORD_BITS * c)
    line_bits = args.offset + CODEWORD_BITS * len(codewords)
    line >>= args.skip
    line_bits -= args.skip
    line = (rng.getrandbits(args.offset) | (line << args.offset))
    words = (line_bits + 31) // 32 + 600
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'line_words.hex'), 'w') as f:
        for w in range(words):
            f.write('%08x\n' % ((line >> (32 * w)) & 0xFFFFFFFF))
    checked = [o for o in output if o[3] < args.checked_codewords]
    with open(os.path.join(args.out, 'expected_blocks.hex'), 'w') as f:
        for block, flag, lock, c, b, marker in checked:
            f.write('%018x\n' % ((int(marker) << 68) | (int(lock) << 67) | (int(flag) << 66) | block))
    bip_count = len([c for c in bip_events if c < args.checked_codewords])
    first_passed = passed[0][0]
    lock_losses = len([1 for i in range(1, len(passed)) if passed[i][0] != passed[i - 1][0] + 1])
    final_marker_lock = int(checked[-1][5])
    with open(os.path.join(args.out, 'expected_summary.hex'), 'w') as f:
        for value in (words, len(checked), bip_count, lane, final_marker_lock, lock_losses):
            f.write('%08x\n' % value)
    print('words %d, first codeword passed %d, blocks checked %d, BIP events at %s, lane %d, '
          'marker lock %d, codeword lock losses %d' % (words, first_passed, len(checked), bip_events,
                                                       lane, final_marker_lock, lock_losses))


if __name__ == '__main__':
    main()
