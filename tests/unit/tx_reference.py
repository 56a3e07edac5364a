#!/usr/bin/env python3
"""Transmit reference for one lane and stimulus writer for the unit bench of the transmit chain."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import pcs_model  # noqa: E402

SYNC = 0x9C6B3A51E2D47F08
FILL = 0x5A3C96E10FD24B87
CONTROL_TYPES = [0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66, 0x78, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]
BLOCKS_PER_CODEWORD = 20
ROWS_PER_CODEWORD = 80
CODEWORD_BITS = 5280


# GF(2^10) with x^10 + x^3 + 1
def gf_multiply(a, b):
    product = 0
    for i in range(10):
        if (b >> i) & 1:
            product ^= a << i
    for i in range(19, 9, -1):
        if (product >> i) & 1:
            product ^= 0x409 << (i - 10)
    return product


def gf_power(exponent):
    value = 1
    for _ in range(exponent % 1023):
        value = gf_multiply(value, 2)
    return value


def generator_polynomial():
    coefficient = [1]
    for i in range(14):
        root = gf_power(i)
        product = [0] * (len(coefficient) + 1)
        for k, c in enumerate(coefficient):
            product[k + 1] ^= c
            product[k] ^= gf_multiply(c, root)
        coefficient = product
    return coefficient


GENERATOR = generator_polynomial()


def rs_encode(message):
    remainder = [0] * 14
    for symbol in message:
        feedback = symbol ^ remainder[13]
        for k in range(13, 0, -1):
            remainder[k] = remainder[k - 1] ^ gf_multiply(GENERATOR[k], feedback)
        remainder[0] = gf_multiply(GENERATOR[0], feedback)
    return list(message) + [remainder[k] for k in range(13, -1, -1)]


def evaluate(codeword, point):
    value = 0
    for symbol in codeword:
        value = gf_multiply(value, point) ^ symbol
    return value


def bits_of(value, width):
    return [(value >> i) & 1 for i in range(width)]


def value_of(bits):
    return sum(b << i for i, b in enumerate(bits))


# TRANSCODING
def transcode(blocks):
    headers = [b & 3 for b in blocks]
    payloads = [b >> 2 for b in blocks]
    is_data = [h == 0b10 for h in headers]
    if all(is_data):
        x = [1]
        for p in payloads:
            x += bits_of(p, 64)
        return x
    first = is_data.index(False)
    x = [0] + [int(d) for d in is_data] + bits_of(payloads[first] >> 4, 4)
    for k, p in enumerate(payloads):
        if k == first:
            x += bits_of(p >> 8, 56)
        else:
            x += bits_of(p, 64)
    assert len(x) == 257
    return x


class Lane:
    def __init__(self, lane_id):
        self.lane_id = lane_id
        self.history = [1] * 58
        self.bip = 0

    def scramble(self, x):
        out = [x[0]]
        for d in x[1:]:
            s = d ^ self.history[-39] ^ self.history[-58]
            self.history.append(s)
            out.append(s)
        self.history = self.history[-58:]
        return out

    def marker(self):
        value = SYNC
        value |= self.lane_id << 64
        value |= self.bip << 72
        value |= (~self.bip & 0xFF) << 80
        value |= (~SYNC & (2**64 - 1)) << 88
        value |= FILL << 152
        value |= (~SYNC & (2**41 - 1)) << 216
        self.bip = 0
        return bits_of(value, 257)

    def block(self, blocks, is_marker):
        if is_marker:
            return self.marker()
        x = self.scramble(transcode(blocks))
        for m, bit in enumerate(x):
            self.bip ^= bit << (m % 8)
        return x


def line_stream(blocks, markers, lane_id, codewords):
    lane = Lane(lane_id)
    stream = []
    for c in range(codewords):
        message_bits = []
        for i in range(BLOCKS_PER_CODEWORD):
            row = c * ROWS_PER_CODEWORD + 4 * i
            message_bits += lane.block(blocks[row:row + 4], markers[row])
        message = [value_of(message_bits[10 * k:10 * k + 10]) for k in range(514)]
        codeword = rs_encode(message)
        assert all(evaluate(codeword, gf_power(j)) == 0 for j in range(14))
        for symbol in codeword:
            stream += bits_of(symbol, 10)
    assert len(stream) == codewords * CODEWORD_BITS
    return [value_of(stream[32 * w:32 * w + 32]) for w in range(len(stream) // 32)]


# STIMULUS
def random_control(rng):
    kind = rng.random()
    if kind < 0.7:
        block_type = rng.choice(CONTROL_TYPES)
    elif kind < 0.8:
        block_type = 0x00
    else:
        block_type = rng.randrange(256)
    header = 0b01
    if rng.random() < 0.15:
        header = rng.choice([0b00, 0b11])
    payload = (rng.getrandbits(56) << 8) | block_type
    return (payload << 2) | header


def random_data(rng):
    return (rng.getrandbits(64) << 2) | 0b10


def stimulus(rng, codewords, marker_period):
    blocks = []
    markers = []
    pattern = 0
    for c in range(codewords):
        for i in range(BLOCKS_PER_CODEWORD):
            is_marker = i == 0 and c % marker_period == 0
            if is_marker:
                group = [rng.getrandbits(66) for _ in range(4)]
            else:
                # every data/control pattern of a group in turn, then random groups
                mask = pattern % 16 if pattern < 64 else rng.randrange(16)
                pattern += 1
                group = [random_data(rng) if (mask >> k) & 1 else random_control(rng) for k in range(4)]
            blocks += group
            markers += [is_marker] * 4
    return blocks, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--codewords", type=int, default=7)
    parser.add_argument("--marker-period", type=int, default=3)
    parser.add_argument("--lane-id", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--workload", action="store_true", help="lane_id's share of the model's striped packet stream")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    if args.workload:
        count = pcs_model.accepted_block_count(4, args.marker_period, args.codewords + 2)
        rows = pcs_model.stripe(pcs_model.packet_stream(rng, count), 4, args.marker_period, args.codewords + 2)
        blocks = [row.blocks[args.lane_id] for row in rows]
        markers = [row.marker for row in rows]
    else:
        blocks, markers = stimulus(rng, args.codewords + 2, args.marker_period)
    words = line_stream(blocks, markers, args.lane_id, args.codewords)

    # cross-check against the project's bit-exact model
    model_lane = pcs_model.TransmitLane(args.lane_id)
    for block, is_marker in zip(blocks, markers):
        model_lane.push_block(block, is_marker)
    if model_lane.words[:len(words)] != words:
        mismatch = next(w for w, (a, b) in enumerate(zip(model_lane.words, words)) if a != b)
        sys.exit(f"reference and model differ from word {mismatch}")
    print(f"reference matches the model over {len(words)} words")

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "tx_blocks.hex", "w") as f:
        for block, is_marker in zip(blocks, markers):
            f.write(f"{(int(is_marker) << 66) | block:017x}\n")
    with open(args.out / "tx_words.hex", "w") as f:
        for word in words:
            f.write(f"{word:08x}\n")
    print(f"{len(blocks)} blocks, {len(words)} words, lane {args.lane_id}, marker period {args.marker_period}")


if __name__ == "__main__":
    main()
