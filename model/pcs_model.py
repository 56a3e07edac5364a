import os

import numpy as np

# FIELD AND CODE
SYMBOL_BITS = 10
FIELD_SIZE = 1 << SYMBOL_BITS
FIELD_ORDER = FIELD_SIZE - 1
PRIMITIVE = 0x409
CODE_N = 528
CODE_K = 514
PARITY = CODE_N - CODE_K
T_MAX = PARITY // 2

BLOCKS_PER_CODEWORD = 20
ROWS_PER_CODEWORD = 80
CODEWORD_BITS = CODE_N * SYMBOL_BITS
WORDS_PER_CODEWORD = CODEWORD_BITS // 32
MESSAGE_BITS = CODE_K * SYMBOL_BITS

SYNC = 0x9C6B3A51E2D47F08
MARKER_FILL = 0x5A3C96E10FD24B87
MASK64 = (1 << 64) - 1
MASK256 = (1 << 256) - 1
MASK257 = (1 << 257) - 1
SCRAMBLER_BITS = 58
SCRAMBLER_SEED = (1 << SCRAMBLER_BITS) - 1

HEADER_DATA = 2
HEADER_CONTROL = 1
HEADER_INVALID = 0
TYPE_IDLE = 0x1E
TYPE_START = 0x78
IDLE_BLOCK = (TYPE_IDLE << 2) | HEADER_CONTROL
CONTROL_TYPES = (0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66, 0x78, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
NIBBLE_TO_TYPE = {t >> 4: t for t in CONTROL_TYPES}

# A fault can be planted to show that the self-test catches a broken model.
FAULT = os.environ.get("EMPOLI_MODEL_FAULT", "")


def set_fault(name):
    global FAULT, GENERATOR, PARITY_MATRIX
    FAULT = name
    GENERATOR = make_generator()
    PARITY_MATRIX = make_parity_matrix()


EXP = [0] * (2 * FIELD_SIZE)
LOG = [0] * FIELD_SIZE
value = 1
for power in range(FIELD_ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & FIELD_SIZE:
        value ^= PRIMITIVE
for power in range(FIELD_ORDER, 2 * FIELD_SIZE):
    EXP[power] = EXP[power - FIELD_ORDER]
EXP_ARRAY = np.array(EXP[:FIELD_ORDER], dtype=np.int64)
LOG_ARRAY = np.array(LOG, dtype=np.int64)


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % FIELD_ORDER]


def gf_pow_alpha(power):
    return EXP[power % FIELD_ORDER]


def poly_mul(p, q):
    # coefficient lists, index = power
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a == 0:
            continue
        for j, b in enumerate(q):
            result[i + j] ^= gf_mul(a, b)
    return result


def poly_eval(p, x):
    acc = 0
    for coefficient in reversed(p):
        acc = gf_mul(acc, x) ^ coefficient
    return acc


def make_generator():
    generator = [1]
    for i in range(PARITY):
        generator = poly_mul(generator, [gf_pow_alpha(i), 1])
    if FAULT == "generator":
        generator[5] ^= 0x004
    return generator


GENERATOR = make_generator()


def make_parity_matrix():
    # Row 10k+b holds the 140 parity bits that message bit 10k+b contributes (linear code).
    remainders = []
    remainder = [0] * PARITY
    remainder[0] = 1
    for _ in range(PARITY):
        remainder = shift_mod_generator(remainder)
    for _ in range(CODE_K):
        remainders.append(remainder)
        remainder = shift_mod_generator(remainder)
    remainders.reverse()
    matrix = np.zeros((MESSAGE_BITS, PARITY * SYMBOL_BITS), dtype=np.int64)
    for k in range(CODE_K):
        for b in range(SYMBOL_BITS):
            symbol = 1 << b
            for j in range(PARITY):
                contribution = gf_mul(symbol, remainders[k][PARITY - 1 - j])
                for bit in range(SYMBOL_BITS):
                    matrix[SYMBOL_BITS * k + b, SYMBOL_BITS * j + bit] = (contribution >> bit) & 1
    return matrix


def shift_mod_generator(remainder):
    # multiply by x modulo the monic generator
    top = remainder[PARITY - 1]
    shifted = [0] + remainder[:PARITY - 1]
    if top:
        for i in range(PARITY):
            shifted[i] ^= gf_mul(top, GENERATOR[i])
    return shifted


PARITY_MATRIX = make_parity_matrix()


# SYMBOLS AND BITS
def bits_of(value, width):
    text = format(value, "0%db" % width)[::-1]
    return np.frombuffer(text.encode(), dtype=np.uint8) - 48


def int_of_bits(bits):
    text = "".join("1" if b else "0" for b in bits[::-1])
    return int(text, 2) if text else 0


def symbols_of(line, count):
    return [(line >> (SYMBOL_BITS * k)) & (FIELD_SIZE - 1) for k in range(count)]


def line_of_symbols(symbols):
    line = 0
    for k, symbol in enumerate(symbols):
        line |= symbol << (SYMBOL_BITS * k)
    return line


# RS ENCODER
def rs_parity(message):
    bits = bits_of(message, MESSAGE_BITS).astype(np.int64)
    parity_bits = (bits @ PARITY_MATRIX) & 1
    return int_of_bits(parity_bits)


def rs_encode(message):
    return message | (rs_parity(message) << MESSAGE_BITS)


def rs_encode_lfsr(message):
    # Bit-serial reference form of the same encoder, used to cross-check rs_encode.
    symbols = symbols_of(message, CODE_K)
    register = [0] * PARITY
    for symbol in symbols:
        feedback = symbol ^ register[PARITY - 1]
        register = [0] + register[:PARITY - 1]
        if feedback:
            for i in range(PARITY):
                register[i] ^= gf_mul(feedback, GENERATOR[i])
    parity = [register[PARITY - 1 - j] for j in range(PARITY)]
    return message | (line_of_symbols(parity) << MESSAGE_BITS)


# RS DECODER
POSITION_POWERS = np.array([CODE_N - 1 - k for k in range(CODE_N)], dtype=np.int64)


def syndromes(symbols):
    received = np.array(symbols, dtype=np.int64)
    nonzero = received != 0
    logs = LOG_ARRAY[received]
    result = []
    for j in range(PARITY):
        terms = EXP_ARRAY[(logs + j * POSITION_POWERS) % FIELD_ORDER]
        result.append(int(np.bitwise_xor.reduce(np.where(nonzero, terms, 0))))
    return result


def berlekamp_massey(syndrome):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(PARITY):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf_mul(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, previous_discrepancy)
        update = [0] * shift + [gf_mul(scale, c) for c in previous]
        candidate = [0] * max(len(locator), len(update))
        for i, c in enumerate(locator):
            candidate[i] ^= c
        for i, c in enumerate(update):
            candidate[i] ^= c
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def chien_roots(locator):
    # positions k whose locator alpha^(527-k) is the inverse of a root
    total = np.zeros(CODE_N, dtype=np.int64)
    for i, coefficient in enumerate(locator):
        if coefficient == 0:
            continue
        total ^= EXP_ARRAY[(LOG[coefficient] - i * POSITION_POWERS) % FIELD_ORDER]
    return [int(k) for k in np.nonzero(total == 0)[0]]


class DecodeResult:
    def __init__(self, status, line, errors):
        self.status = status  # "clean", "corrected" or "uncorrectable"
        self.line = line
        self.errors = errors  # list of (symbol index, error value)


def rs_decode(line):
    symbols = symbols_of(line, CODE_N)
    syndrome = syndromes(symbols)
    if not any(syndrome):
        return DecodeResult("clean", line, [])
    locator, length = berlekamp_massey(syndrome)
    degree = len(locator) - 1
    if degree < 1 or degree > T_MAX or degree != length:
        return DecodeResult("uncorrectable", line, [])
    roots = chien_roots(locator)
    if len(roots) != degree:
        return DecodeResult("uncorrectable", line, [])

    # Forney with first consecutive root alpha^0
    evaluator = poly_mul(syndrome, locator)[:PARITY]
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    errors = []
    corrected = line
    for k in roots:
        locator_value = gf_pow_alpha(CODE_N - 1 - k)
        inverse = gf_pow_alpha(-(CODE_N - 1 - k))
        magnitude = gf_div(gf_mul(locator_value, poly_eval(evaluator, inverse)), poly_eval(derivative, inverse))
        if magnitude == 0:
            return DecodeResult("uncorrectable", line, [])
        errors.append((k, magnitude))
        corrected ^= magnitude << (SYMBOL_BITS * k)
    return DecodeResult("corrected", corrected, errors)


# TRANSCODER
def block_header(block):
    return block & 3


def block_payload(block):
    return block >> 2


def block_type(block):
    return (block >> 2) & 0xFF


def make_block(header, payload):
    return ((payload & MASK64) << 2) | header


def is_data(block):
    return block_header(block) == HEADER_DATA


def transcode(blocks):
    flags = [is_data(b) for b in blocks]
    if all(flags):
        x = 1
        for k, block in enumerate(blocks):
            x |= block_payload(block) << (64 * k + 1)
        return x
    x = 0
    for k, flag in enumerate(flags):
        if flag:
            x |= 1 << (1 + k)
    first = flags.index(False)
    x |= (block_type(blocks[first]) >> 4) << 5
    position = 9
    for k, block in enumerate(blocks):
        if k == first:
            x |= (block_payload(block) >> 8) << position
            position += 56
        else:
            x |= block_payload(block) << position
            position += 64
    assert position == 257
    return x


def reverse_transcode(x):
    if x & 1:
        return [make_block(HEADER_DATA, (x >> (64 * k + 1)) & MASK64) for k in range(4)]
    flags = [(x >> (1 + k)) & 1 for k in range(4)]
    if all(flags):
        return [make_block(HEADER_INVALID, (x >> (64 * k + 1)) & MASK64) for k in range(4)]
    first = flags.index(0)
    nibble = (x >> 5) & 0xF
    blocks = []
    position = 9
    for k in range(4):
        if k == first:
            upper = (x >> position) & ((1 << 56) - 1)
            position += 56
            if nibble == 0:
                blocks.append(make_block(HEADER_INVALID, upper << 8))
            else:
                blocks.append(make_block(HEADER_CONTROL, (upper << 8) | NIBBLE_TO_TYPE[nibble]))
        else:
            payload = (x >> position) & MASK64
            position += 64
            blocks.append(make_block(HEADER_DATA if flags[k] else HEADER_CONTROL, payload))
    return blocks


# SCRAMBLER
def scramble(x, state):
    data = x >> 1
    combined = state
    for offset in range(0, 256, 39):
        width = min(39, 256 - offset)
        mask = (1 << width) - 1
        chunk = ((data >> offset) ^ (combined >> (19 + offset)) ^ (combined >> offset)) & mask
        if FAULT == "scrambler" and offset == 0:
            chunk ^= 1
        combined |= chunk << (SCRAMBLER_BITS + offset)
    scrambled = combined >> SCRAMBLER_BITS
    return (x & 1) | (scrambled << 1), (combined >> 256) & SCRAMBLER_SEED


def descramble(x, state):
    scrambled = x >> 1
    combined = state | (scrambled << SCRAMBLER_BITS)
    data = (scrambled ^ (combined >> 19) ^ combined) & MASK256
    return (x & 1) | (data << 1), (combined >> 256) & SCRAMBLER_SEED


# MARKER AND BIP
def bip_fold(x):
    fold = 0
    for offset in range(0, 257, 8):
        fold ^= (x >> offset) & 0xFF
    return fold


def make_marker(lane_id, bip):
    x = SYNC
    x |= (lane_id & 3) << 64
    x |= bip << 72
    x |= (~bip & 0xFF) << 80
    x |= (~SYNC & MASK64) << 88
    x |= MARKER_FILL << 152
    x |= (~SYNC & ((1 << 41) - 1)) << 216
    return x


# STRIPER
class Row:
    def __init__(self, blocks, marker=False):
        self.blocks = blocks
        self.marker = marker


def stripe(blocks, lanes, marker_period, codewords):
    # Line rows of every codeword with ll_tx saturated: codeword 0 holds the marker and idle
    # rows, later codewords take the accepted blocks in order, idle-filled only where a start
    # block must move to lane 0 or the block supply ends.
    source = iter(blocks)
    pending = []
    exhausted = False

    def next_row():
        nonlocal exhausted
        row = []
        while len(row) < lanes:
            if pending:
                block = pending.pop()
            elif exhausted:
                block = None
            else:
                block = next(source, None)
                if block is None:
                    exhausted = True
            if block is None:
                row.extend([IDLE_BLOCK] * (lanes - len(row)))
                break
            if row and block_header(block) == HEADER_CONTROL and block_type(block) == TYPE_START:
                pending.append(block)
                row.extend([IDLE_BLOCK] * (lanes - len(row)))
                break
            row.append(block)
        return row

    rows = []
    for codeword in range(codewords):
        for index in range(ROWS_PER_CODEWORD):
            if index < 4 and codeword % marker_period == 0:
                rows.append(Row([IDLE_BLOCK] * lanes, marker=True))
            elif codeword == 0:
                rows.append(Row([IDLE_BLOCK] * lanes))
            else:
                rows.append(Row(next_row()))
    return rows


def accepted_block_count(lanes, marker_period, codewords):
    # link-layer block slots in codewords 1 .. codewords-1 of a saturated stream without fill
    slots = 0
    for codeword in range(1, codewords):
        rows = ROWS_PER_CODEWORD - (4 if codeword % marker_period == 0 else 0)
        slots += rows * lanes
    return slots


# TRANSMIT LANE
class TransmitLane:
    def __init__(self, lane_id):
        self.lane_id = lane_id
        self.scrambler = SCRAMBLER_SEED
        self.bip = 0
        self.group = []
        self.marker_group = False
        self.message_blocks = []
        self.line = []  # list of 257-bit blocks (for checks)
        self.words = []

    def push_block(self, block, marker):
        if not self.group:
            self.marker_group = marker
        self.group.append(block)
        if len(self.group) < 4:
            return
        if self.marker_group:
            x = make_marker(self.lane_id, self.bip)
            self.bip = 0
        else:
            x, self.scrambler = scramble(transcode(self.group), self.scrambler)
            self.bip ^= bip_fold(x)
        self.group = []
        self.message_blocks.append(x)
        self.line.append(x)
        if len(self.message_blocks) == BLOCKS_PER_CODEWORD:
            message = 0
            for i, block in enumerate(self.message_blocks):
                message |= block << (257 * i)
            self.message_blocks = []
            codeword = rs_encode(message)
            for w in range(WORDS_PER_CODEWORD):
                self.words.append((codeword >> (32 * w)) & 0xFFFFFFFF)


def transmit(blocks, lanes, marker_period, codewords):
    rows = stripe(blocks, lanes, marker_period, codewords)
    transmitters = [TransmitLane(lane) for lane in range(lanes)]
    for row in rows:
        for lane, block in enumerate(row.blocks):
            transmitters[lane].push_block(block, row.marker)
    return transmitters, rows


# RECEIVE LANE
SYNC_TEXT = format(SYNC, "064b")[::-1]


def words_to_text(words):
    return "".join(format(w & 0xFFFFFFFF, "032b")[::-1] for w in words)


def text_to_int(text):
    return int(text[::-1], 2) if text else 0


class ReceivedBlock:
    def __init__(self, block, after_marker, bad, time, codeword, locked):
        self.block = block
        self.locked = locked      # marker lock held when the block left
        self.after_marker = after_marker
        self.bad = bad
        self.time = time          # line bit position of the codeword start
        self.codeword = codeword  # index of the codeword among the delivered ones


class ReceiveLane:
    def __init__(self, marker_period):
        self.marker_period = marker_period
        self.descrambler = SCRAMBLER_SEED
        self.marker_lock = False
        self.good_run = 0
        self.bad_run = 0
        self.lane_number = None
        self.bip = 0
        self.bip_armed = False
        self.bip_interval_bad = False
        self.poison_next = False
        self.block_lock = False
        self.valid_run = 0
        self.window_count = 0
        self.window_invalid = 0
        self.blocks = []
        self.events = {"corrected": 0, "uncorrected": 0, "bip_error": 0, "cw_lock_gain": 0,
                       "cw_lock_loss": 0, "marker_lock_gain": 0, "marker_lock_loss": 0,
                       "block_lock_gain": 0, "block_lock_loss": 0}
        self.codeword_log = []   # (line bit position, status) of every delivered codeword
        self.delivered = 0

    # codeword lock
    def codeword_starts(self, text):
        # yields (bit position, marker codeword, first codeword after lock was gained)
        period = self.marker_period * CODEWORD_BITS
        position = 0
        while True:
            candidate = text.find(SYNC_TEXT, position)
            if candidate < 0 or candidate + period + 64 > len(text):
                return
            verify = candidate + period
            if text[verify:verify + 64] != SYNC_TEXT:
                position = verify + 1
                continue
            self.events["cw_lock_gain"] += 1
            marker_position = verify
            misses = 0
            first = True
            while misses < 3:
                for c in range(self.marker_period):
                    yield marker_position + c * CODEWORD_BITS, c == 0, first
                    first = False
                marker_position += period
                if marker_position + 64 > len(text):
                    return
                if text[marker_position:marker_position + 64] == SYNC_TEXT:
                    misses = 0
                else:
                    misses += 1
            self.events["cw_lock_loss"] += 1
            position = marker_position + 1

    def receive(self, words):
        text = words_to_text(words)
        for start, marker, first in self.codeword_starts(text):
            if start + CODEWORD_BITS > len(text):
                break
            if first:
                self.lose_marker_lock()
            self.receive_codeword(text_to_int(text[start:start + CODEWORD_BITS]), marker, start)
        return self.blocks

    def lose_marker_lock(self):
        # Codeword lock gained anew: the marker search starts over.
        if self.marker_lock:
            self.events["marker_lock_loss"] += 1
        self.marker_lock = False
        self.good_run = 0
        self.bad_run = 0
        self.bip = 0
        self.bip_armed = False
        self.bip_interval_bad = False

    def receive_codeword(self, line, marker, time):
        result = rs_decode(line)
        bad = result.status == "uncorrectable"
        if result.status == "corrected":
            self.events["corrected"] += 1
        elif bad:
            self.events["uncorrected"] += 1
        self.codeword_log.append((time, result.status, len(result.errors)))
        message = result.line & ((1 << MESSAGE_BITS) - 1)
        after_marker = False
        for index in range(BLOCKS_PER_CODEWORD):
            x = (message >> (257 * index)) & MASK257
            if index == 0 and marker:
                self.receive_marker(x, bad)
                after_marker = True
                continue
            if bad:
                self.bip_interval_bad = True
            self.bip ^= bip_fold(x)
            clear, self.descrambler = descramble(x, self.descrambler)
            poisoned = bad or self.poison_next
            self.poison_next = False
            for block in reverse_transcode(clear):
                if poisoned:
                    block &= ~3
                self.blocks.append(ReceivedBlock(block, after_marker, poisoned, time, self.delivered, self.marker_lock))
                self.count_block_lock(block, poisoned)
                after_marker = False
        if bad:
            self.poison_next = True
        self.delivered += 1

    def receive_marker(self, x, bad):
        compare = self.bip_armed and not bad and not self.bip_interval_bad
        if compare:
            received = (x >> 72) & 0xFF
            if received != self.bip:
                self.events["bip_error"] += 1
        self.bip = 0
        self.bip_interval_bad = False
        if bad:
            self.bip_armed = False
            return
        was_locked = self.marker_lock
        if (x & MASK64) == SYNC:
            self.lane_number = (x >> 64) & 3
            self.bad_run = 0
            self.good_run += 1
            if not self.marker_lock and self.good_run >= 2:
                self.marker_lock = True
                self.events["marker_lock_gain"] += 1
        else:
            self.good_run = 0
            self.bad_run += 1
            if self.marker_lock and self.bad_run >= 3:
                self.marker_lock = False
                self.events["marker_lock_loss"] += 1
        # The marker that gains lock and the first one after it are not compared.
        self.bip_armed = was_locked and self.marker_lock

    def count_block_lock(self, block, bad):
        if bad:
            return
        valid = block_header(block) in (HEADER_DATA, HEADER_CONTROL)
        if not self.block_lock:
            self.valid_run = self.valid_run + 1 if valid else 0
            if self.valid_run >= 64:
                self.block_lock = True
                self.events["block_lock_gain"] += 1
                self.window_count = 0
                self.window_invalid = 0
            return
        self.window_count += 1
        if not valid:
            self.window_invalid += 1
        if self.window_invalid >= 16:
            self.block_lock = False
            self.events["block_lock_loss"] += 1
            self.valid_run = 0
            return
        if self.window_count == 64:
            self.window_count = 0
            self.window_invalid = 0


# DESKEW AND DESTRIPE
DESKEW_WINDOW_BITS = 110 * 66


def deskew(lanes_blocks, lane_numbers):
    # Data-level deskew: align the first group of flagged blocks whose codeword start times
    # lie within 110 block times, then read one row from every lane per step.
    flagged = [[i for i, b in enumerate(blocks) if b.after_marker] for blocks in lanes_blocks]
    times = [[lanes_blocks[lane][i].time for i in flagged[lane]] for lane in range(len(lanes_blocks))]
    if sorted(lane_numbers) != list(range(len(lanes_blocks))):
        raise ValueError("logical lane numbers are not a permutation")
    for start_index, start_time in enumerate(times[0]):
        if not lanes_blocks[0][flagged[0][start_index]].locked:
            continue
        heads = []
        for lane in range(len(lanes_blocks)):
            match = [i for i, t in zip(flagged[lane], times[lane]) if abs(t - start_time) <= DESKEW_WINDOW_BITS]
            if len(match) != 1 or not lanes_blocks[lane][match[0]].locked:
                break
            heads.append(match[0])
        else:
            rows = []
            offset = 0
            while all(head + offset < len(blocks) for head, blocks in zip(heads, lanes_blocks)):
                row = [lanes_blocks[lane][heads[lane] + offset] for lane in range(len(lanes_blocks))]
                if any(b.after_marker for b in row) and not all(b.after_marker for b in row):
                    raise ValueError("flagged blocks out of row after alignment")
                ordered = [None] * len(row)
                for lane, block in enumerate(row):
                    ordered[lane_numbers[lane]] = block
                rows.append(ordered)
                offset += 1
            return rows
    raise ValueError("no aligned marker group")


def destripe(rows):
    return [block for row in rows for block in row]


# HEX FILES
def transfers_of(blocks):
    return [blocks[i] | (blocks[i + 1] << 66) for i in range(0, len(blocks) - 1, 2)]


# WORKLOAD
TERMINATE_TYPES = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
INNER_TYPES = (0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66) + TERMINATE_TYPES


def control_block(rng, block_type):
    upper = rng.getrandbits(56)
    if upper == 0:
        upper = 1
    return make_block(HEADER_CONTROL, (upper << 8) | block_type)


def packet_stream(rng, count, control_rate=0.08, longest=8):
    # Packets of 4n blocks, so every start lands on lane 0 without idle fill.
    blocks = []
    while len(blocks) < count:
        length = 4 * rng.randint(1, longest)
        blocks.append(control_block(rng, TYPE_START))
        for _ in range(length - 2):
            if rng.random() < control_rate:
                blocks.append(control_block(rng, rng.choice(INNER_TYPES)))
            else:
                blocks.append(make_block(HEADER_DATA, rng.getrandbits(64)))
        blocks.append(control_block(rng, rng.choice(TERMINATE_TYPES)))
    return blocks[:count]
