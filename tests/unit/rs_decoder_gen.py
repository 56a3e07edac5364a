#!/usr/bin/env python3
import random
import sys

PRIMITIVE = 0x409
EXP = [0] * 2046
LOG = [0] * 1024
value = 1
for i in range(1023):
    EXP[i] = value
    LOG[value] = i
    value <<= 1
    if value & 0x400:
        value ^= PRIMITIVE
for i in range(1023, 2046):
    EXP[i] = EXP[i - 1023]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    return EXP[(1023 - LOG[a]) % 1023]


def alpha(n):
    return EXP[n % 1023]


GENERATOR = [1]
for root in range(14):
    product = GENERATOR + [0]
    for k in range(1, len(product)):
        product[k] ^= mul(GENERATOR[k - 1], alpha(root))
    GENERATOR = product


def encode(message):
    remainder = [0] * 14
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        for k in range(14):
            remainder[k] ^= mul(feedback, GENERATOR[k + 1])
    return message + remainder


def syndromes(word):
    result = []
    for j in range(14):
        s = 0
        for c in word:
            s = mul(s, alpha(j)) ^ c
        result.append(s)
    return result


def berlekamp_massey(s):
    c = [1] + [0] * 14
    b = [1] + [0] * 14
    length = 0
    shift = 1
    last = 1
    for n in range(14):
        d = s[n]
        for i in range(1, length + 1):
            d ^= mul(c[i], s[n - i])
        if d == 0:
            shift += 1
            continue
        coef = mul(d, inverse(last))
        t = c[:]
        for i in range(shift, 15):
            c[i] ^= mul(coef, b[i - shift])
        if 2 * length <= n:
            length = n + 1 - length
            b = t
            last = d
            shift = 1
        else:
            shift += 1
    return c, length


def evaluate(poly, x):
    r = 0
    for coefficient in reversed(poly):
        r = mul(r, x) ^ coefficient
    return r


def decode(word):
    """Returns (decoded word, event) with event 0 clean, 1 corrected, 2 uncorrectable."""
    s = syndromes(word)
    if not any(s):
        return word[:], 0
    locator, length = berlekamp_massey(s)
    degree = max(i for i in range(15) if locator[i])
    if not (1 <= length <= 7 and degree == length):
        return word[:], 2
    roots = [k for k in range(528) if evaluate(locator, alpha(k - 527)) == 0]
    if len(roots) != length:
        return word[:], 2
    # omega = lambda S mod x^14, Forney with first root alpha^0: Y = X omega(1/X) / lambda'(1/X)
    syndrome_poly = s
    omega = [0] * 14
    for i in range(15):
        for j in range(14):
            if i + j < 14:
                omega[i + j] ^= mul(locator[i], syndrome_poly[j])
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, 15)]
    fixed = word[:]
    for k in roots:
        x_inverse = alpha(k - 527)
        location = alpha(527 - k)
        magnitude = mul(location, mul(evaluate(omega, x_inverse), inverse(evaluate(derivative, x_inverse))))
        if magnitude == 0:
            return word[:], 2
        fixed[k] ^= magnitude
    assert not any(syndromes(fixed))
    return fixed, 1


def message_blocks(word):
    bits = 0
    for k in range(514):
        bits |= word[k] << (10 * k)
    return [(bits >> (257 * i)) & ((1 << 257) - 1) for i in range(20)]


def beats_of(word):
    return [sum(word[4 * i + s] << (10 * s) for s in range(4)) for i in range(132)]


def corrupt(word, positions, rng):
    received = word[:]
    for k in positions:
        received[k] ^= rng.randrange(1, 1024)
    return received


def main():
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    beats = []
    blocks = []
    events = []
    counts = {0: 0, 1: 0, 2: 0}

    # Stray beats before the first codeword are dropped by the decoder
    for _ in range(5):
        beats.append((0, 0, rng.getrandbits(40)))

    patterns = []
    patterns += [[]] * 3
    patterns += [sorted(rng.sample(range(528), n)) for n in range(1, 8) for _ in range(3)]
    patterns += [list(range(0, 7)), list(range(507, 514)), list(range(12 * 20 + 3, 12 * 20 + 10))]
    patterns += [list(range(521, 528)), [514, 520, 527], [0, 527], [513], [514], [527], [0]]
    patterns += [list(range(100, 104)) + list(range(104, 107))]
    patterns += [sorted(rng.sample(range(528), n)) for n in (8, 8, 9, 10, 14, 15, 30, 100)]
    patterns += [list(range(40, 48)), list(range(514, 522))]
    patterns += [sorted(rng.sample(range(514, 528), 7)), sorted(rng.sample(range(514, 528), 8))]
    patterns += [sorted(rng.sample(range(528), rng.randrange(0, 12))) for _ in range(30)]

    for index, positions in enumerate(patterns):
        marker = 1 if index % 4 == 0 else 0
        if index == 20:
            # A codeword cut short by a new first beat is never delivered
            message = [rng.randrange(1024) for _ in range(514)]
            partial = beats_of(encode(message))[:rng.randrange(1, 131)]
            for n, beat in enumerate(partial):
                beats.append((1 if n == 0 else 0, 0, beat))
        message = [rng.randrange(1024) for _ in range(514)]
        codeword = encode(message)
        received = corrupt(codeword, positions, rng)
        decoded, event = decode(received)
        counts[event] += 1
        if event == 1 and decoded != codeword:
            print(f"codeword {index}: {len(positions)} errors decode to another codeword")
        for n, beat in enumerate(beats_of(received)):
            beats.append((1 if n == 0 else 0, marker if n == 0 else 0, beat))
        for n, block in enumerate(message_blocks(decoded)):
            first = 1 if n == 0 else 0
            flags = (first << 2) | ((marker & first) << 1) | (1 if event == 2 else 0)
            blocks.append((flags << 257) | block)
        events.append(event)

    # beats.hex: {first, marker, data[39:0]}; blocks.hex: {first, marker, bad, data[256:0]};
    # events.hex: 0 clean, 1 corrected, 2 uncorrectable, one line a delivered codeword
    with open(f"{folder}/beats.hex", "w") as out:
        for first, marker, data in beats:
            out.write(f"{(first << 41) | (marker << 40) | data:011x}\n")
    with open(f"{folder}/blocks.hex", "w") as out:
        for record in blocks:
            out.write(f"{record:065x}\n")
    with open(f"{folder}/events.hex", "w") as out:
        for event in events:
            out.write(f"{event:x}\n")
    print(f"{len(patterns)} codewords, {len(beats)} beats: clean {counts[0]}, corrected {counts[1]}, "
          f"uncorrectable {counts[2]}")


if __name__ == "__main__":
    main()
