import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pcs_model as m  # noqa: E402

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print("FAIL %s %s" % (name, detail))


def inject(line, errors):
    for k, value in errors:
        line ^= value << (m.SYMBOL_BITS * k)
    return line


def random_errors(rng, count, positions=range(m.CODE_N)):
    return [(k, rng.randrange(1, m.FIELD_SIZE)) for k in rng.sample(list(positions), count)]


def shift_words(words, offset, rng):
    # prepend offset random bits, as a receiver that starts at any bit position sees it
    line = 0
    for i, word in enumerate(words):
        line |= word << (32 * i)
    line = (line << offset) | rng.getrandbits(offset) if offset else line
    total = (32 * len(words) + offset + 31) // 32
    return [(line >> (32 * i)) & 0xFFFFFFFF for i in range(total)]


def corrupt_words(words, lane_errors):
    words = list(words)
    for bit in lane_errors:
        words[bit // 32] ^= 1 << (bit % 32)
    return words


def symbol_bits(codeword, k, value):
    base = codeword * m.CODEWORD_BITS + m.SYMBOL_BITS * k
    return [base + b for b in range(m.SYMBOL_BITS) if (value >> b) & 1]


# FIELD AND GENERATOR
def test_field():
    seen = set(m.EXP[:m.FIELD_ORDER])
    check("field primitive", len(seen) == m.FIELD_ORDER and 0 not in seen)
    check("field alpha^10", m.EXP[10] == 0x009)
    check("generator degree", len(m.GENERATOR) == m.PARITY + 1 and m.GENERATOR[-1] == 1)
    for i in range(m.PARITY):
        check("generator root %d" % i, m.poly_eval(m.GENERATOR, m.gf_pow_alpha(i)) == 0)
    check("generator no root 14", m.poly_eval(m.GENERATOR, m.gf_pow_alpha(14)) != 0)


# ENCODER
def test_encoder(rng):
    for trial in range(12):
        message = rng.getrandbits(m.MESSAGE_BITS)
        codeword = m.rs_encode(message)
        check("encoder matrix vs lfsr", codeword == m.rs_encode_lfsr(message))
        check("encoder systematic", codeword & ((1 << m.MESSAGE_BITS) - 1) == message)
        check("encoder syndromes zero", not any(m.syndromes(m.symbols_of(codeword, m.CODE_N))))
    single = m.rs_encode(1 << (m.MESSAGE_BITS - 1))
    check("encoder last message bit", not any(m.syndromes(m.symbols_of(single, m.CODE_N))))


# DECODER
def test_decoder(rng):
    for count in range(0, m.T_MAX + 1):
        for trial in range(25):
            codeword = m.rs_encode(rng.getrandbits(m.MESSAGE_BITS))
            errors = random_errors(rng, count)
            result = m.rs_decode(inject(codeword, errors))
            expected = "clean" if count == 0 else "corrected"
            check("decode %d errors" % count, result.status == expected and result.line == codeword,
                  "status %s" % result.status)
            check("decode %d error list" % count, sorted(result.errors) == sorted(errors))

    for count in range(1, m.T_MAX + 1):
        for trial in range(10):
            codeword = m.rs_encode(rng.getrandbits(m.MESSAGE_BITS))
            errors = random_errors(rng, count, range(m.CODE_K, m.CODE_N))
            result = m.rs_decode(inject(codeword, errors))
            check("decode %d parity errors" % count, result.status == "corrected" and result.line == codeword)

    for k in (0, 1, 257 // 10, m.CODE_K - 1, m.CODE_K, m.CODE_N - 1):
        codeword = m.rs_encode(rng.getrandbits(m.MESSAGE_BITS))
        result = m.rs_decode(inject(codeword, [(k, 0x3FF)]))
        check("decode edge position %d" % k, result.status == "corrected" and result.line == codeword)

    burst = m.rs_encode(rng.getrandbits(m.MESSAGE_BITS))
    errors = [(k, rng.randrange(1, m.FIELD_SIZE)) for k in range(100, 107)]
    check("decode burst of 7", m.rs_decode(inject(burst, errors)).line == burst)

    detected = 0
    miscorrected = 0
    trials = 0
    codeword = m.rs_encode(rng.getrandbits(m.MESSAGE_BITS))
    for count in list(range(8, 16)) * 300 + [20, 40, 100, 300] * 100:
        errors = random_errors(rng, count)
        received = inject(codeword, errors)
        result = m.rs_decode(received)
        trials += 1
        if result.status == "uncorrectable":
            detected += 1
            check("uncorrectable passed unchanged", result.line == received)
        else:
            miscorrected += 1
            syndrome = m.syndromes(m.symbols_of(result.line, m.CODE_N))
            check("miscorrection is a codeword", not any(syndrome) and 1 <= len(result.errors) <= m.T_MAX)
    rate = detected / trials
    print("detection of 8 or more symbol errors: %d of %d patterns (%.4f%%), %d miscorrected"
          % (detected, trials, 100.0 * rate, miscorrected))
    check("detection rate", rate >= 0.999, "%.5f" % rate)


# SCRAMBLER
def scramble_serial(bits, state_bits):
    history = list(state_bits)
    out = []
    for d in bits:
        s = d ^ history[-39] ^ history[-58]
        history.append(s)
        out.append(s)
    return out


def test_scrambler(rng):
    state = m.SCRAMBLER_SEED
    history = [1] * m.SCRAMBLER_BITS
    descrambler = m.SCRAMBLER_SEED
    for trial in range(40):
        x = rng.getrandbits(257)
        scrambled, state = m.scramble(x, state)
        data = [(x >> (1 + i)) & 1 for i in range(256)]
        serial = scramble_serial(data, history)
        history = (history + serial)[-m.SCRAMBLER_BITS:]
        check("scrambler serial", scrambled >> 1 == m.int_of_bits(serial) and scrambled & 1 == x & 1)
        clear, descrambler = m.descramble(scrambled, descrambler)
        check("descrambler inverse", clear == x)

    # self-synchronization from a wrong state
    state = rng.getrandbits(58)
    wrong = rng.getrandbits(58)
    first, state = m.scramble(rng.getrandbits(257), state)
    x = rng.getrandbits(257)
    second, state = m.scramble(x, state)
    _, wrong = m.descramble(first, wrong)
    clear, _ = m.descramble(second, wrong)
    check("descrambler self-synchronizes", clear == x)


# TRANSCODER
def random_block(rng, data):
    if data:
        return m.make_block(m.HEADER_DATA, rng.getrandbits(64))
    return m.make_block(m.HEADER_CONTROL, (rng.getrandbits(56) << 8) | rng.choice(m.CONTROL_TYPES))


def test_transcoder(rng):
    for block_type in m.CONTROL_TYPES:
        for position in range(4):
            for pattern in range(16):
                flags = [(pattern >> k) & 1 for k in range(4)]
                flags[position] = 0
                for k in range(position):
                    flags[k] = 1
                blocks = [random_block(rng, flags[k]) for k in range(4)]
                blocks[position] = m.make_block(m.HEADER_CONTROL, (rng.getrandbits(56) << 8) | block_type)
                x = m.transcode(blocks)
                check("transcode type %02x first at %d" % (block_type, position), m.reverse_transcode(x) == blocks)
                check("transcode width", x >> 257 == 0 and x & 1 == 0 and (x >> 5) & 0xF == block_type >> 4)
            blocks = [random_block(rng, rng.random() < 0.5) for k in range(4)]
            blocks[position] = m.make_block(m.HEADER_CONTROL, (rng.getrandbits(56) << 8) | block_type)
            check("transcode type %02x at %d" % (block_type, position), m.reverse_transcode(m.transcode(blocks)) == blocks)

    blocks = [random_block(rng, True) for k in range(4)]
    x = m.transcode(blocks)
    check("transcode all data", x & 1 == 1 and m.reverse_transcode(x) == blocks)

    # invalid headers are sent as control blocks
    invalid = m.make_block(m.HEADER_INVALID, (rng.getrandbits(56) << 8) | 0x2D)
    blocks = [random_block(rng, True), invalid, random_block(rng, True), random_block(rng, True)]
    restored = m.reverse_transcode(m.transcode(blocks))
    check("transcode invalid header", restored[1] == (invalid | m.HEADER_CONTROL) and restored[0] == blocks[0])
    eleven = m.make_block(3, rng.getrandbits(64))
    blocks = [random_block(rng, False), eleven, random_block(rng, True), random_block(rng, True)]
    restored = m.reverse_transcode(m.transcode(blocks))
    check("transcode header 11 after j", restored[1] == (eleven & ~3) | m.HEADER_CONTROL)

    # nibble 0 and flags all 1
    blocks = [m.make_block(m.HEADER_CONTROL, rng.getrandbits(56) << 8 | 0x0F)] + [random_block(rng, True)] * 3
    restored = m.reverse_transcode(m.transcode(blocks))
    check("transcode nibble 0", m.block_header(restored[0]) == 0 and m.block_type(restored[0]) == 0
          and restored[0] >> 10 == blocks[0] >> 10 and restored[1:] == blocks[1:])
    payloads = [rng.getrandbits(64) for k in range(4)]
    x = 0x1E
    for k, payload in enumerate(payloads):
        x |= payload << (64 * k + 1)
    x = (x & ~0x1F) | 0x1E
    restored = m.reverse_transcode(x)
    check("transcode flags all 1", all(m.block_header(b) == 0 for b in restored)
          and [m.block_payload(b) for b in restored][1:] == payloads[1:])


# STRIPER
def test_striper(rng):
    data = [m.make_block(m.HEADER_DATA, rng.getrandbits(64)) for k in range(8)]
    start = m.control_block(rng, m.TYPE_START)
    stream = data[:2] + [start] + data[2:7] + [start] + data[7:]
    rows = m.stripe(stream, 4, 4, 2)
    check("stripe codeword 0", all(r.blocks == [m.IDLE_BLOCK] * 4 for r in rows[:80])
          and all(r.marker for r in rows[:4]) and not any(r.marker for r in rows[4:]))
    body = [r.blocks for r in rows[80:84]]
    check("stripe start fill", body[0] == data[:2] + [m.IDLE_BLOCK] * 2)
    check("stripe start on lane 0", body[1] == [start] + data[2:5] and body[2] == data[5:7] + [m.IDLE_BLOCK] * 2)
    check("stripe start in block 1", body[3] == [start, data[7], m.IDLE_BLOCK, m.IDLE_BLOCK])
    check("stripe idle after supply", all(r.blocks == [m.IDLE_BLOCK] * 4 for r in rows[84:]))

    rows = m.stripe(stream, 1, 4, 5)
    flat = [r.blocks[0] for r in rows[80:]]
    check("stripe 1x order", flat[:len(stream)] == stream)
    check("stripe 1x marker rows", all(rows[320 + k].marker for k in range(4)) and not rows[324].marker)
    check("stripe accepted count", m.accepted_block_count(4, 4, 56) == 4 * (55 * 80 - 13 * 4))


# MARKER
def test_marker():
    x = m.make_marker(2, 0xA5)
    check("marker sync", x & m.MASK64 == m.SYNC
          and all((x >> o) & m.MASK64 != m.SYNC for o in range(1, 194)))
    check("marker lane and bip", (x >> 64) & 0xFF == 2 and (x >> 72) & 0xFFFF == 0x5AA5)
    check("marker inverted sync", (x >> 88) & m.MASK64 == (~m.SYNC & m.MASK64)
          and x >> 216 == (~m.SYNC & ((1 << 41) - 1)))
    check("marker first word", m.make_marker(0, 0) & 0xFFFFFFFF == 0xE2D47F08)
    check("bip fold bit 256", m.bip_fold(1 << 256) == 1 and m.bip_fold(1 << 255) == 0x80)


# LANE ROUND TRIP
def lane_expected(rows, lane, first_codeword):
    expected = []
    for index, row in enumerate(rows):
        if index // 80 >= first_codeword and not row.marker:
            expected.append(row.blocks[lane])
    return expected


def test_lane(rng):
    codewords = 32
    blocks = m.packet_stream(rng, m.accepted_block_count(4, 4, codewords))
    transmitters, rows = m.transmit(blocks, 4, 4, codewords)
    check("tx words", all(len(t.words) == codewords * m.WORDS_PER_CODEWORD for t in transmitters))
    check("tx word 0", all(t.words[0] == 0xE2D47F08 for t in transmitters))
    check("tx codeword 0 bip", all((t.line[0] >> 72) & 0xFFFF == 0xFF00 for t in transmitters))
    expected_bip = 0
    for x in transmitters[1].line[1:80]:
        expected_bip ^= m.bip_fold(x)
    check("tx bip of interval", (transmitters[1].line[80] >> 72) & 0xFF == expected_bip)

    for lane in range(4):
        offset = rng.randrange(32) + 32 * rng.randrange(3)
        receiver = m.ReceiveLane(4)
        receiver.receive(shift_words(transmitters[lane].words, offset, rng))
        expected = lane_expected(rows, lane, 4)
        got = [b.block for b in receiver.blocks]
        # The first 58 bits after lock descramble from the reset state.
        check("lane %d round trip" % lane, got[4:] == expected[4:len(got)] and len(got) == len(expected),
              "%d of %d" % (len(got), len(expected)))
        check("lane %d number" % lane, receiver.lane_number == lane and receiver.marker_lock and receiver.block_lock)
        check("lane %d clean" % lane, receiver.events["corrected"] == 0 and receiver.events["uncorrected"] == 0
              and receiver.events["bip_error"] == 0)
    return blocks, transmitters, rows


def test_lane_errors(rng, transmitters, rows):
    lane = 2
    words = transmitters[lane].words
    bits = []
    plan = {9: 7, 12: 3, 13: 8, 16: 5, 17: 12, 20: 9}
    for codeword, count in plan.items():
        if codeword in (12, 16):
            positions = range(0, 26)
        elif codeword == 9:
            positions = range(m.CODE_K, m.CODE_N)
        else:
            positions = range(m.CODE_N)
        for k, value in random_errors(rng, min(count, len(positions)), positions):
            bits += symbol_bits(codeword, k, value)
    receiver = m.ReceiveLane(4)
    receiver.receive(corrupt_words(words, [b for b in bits if not 12 * m.CODEWORD_BITS <= b < 12 * m.CODEWORD_BITS + 64
                                           and not 16 * m.CODEWORD_BITS <= b < 16 * m.CODEWORD_BITS + 64]))
    status = {time // m.CODEWORD_BITS: s for time, s, n in receiver.codeword_log}
    check("errors parity only", status[9] == "corrected")
    check("errors in marker block", status[12] == "corrected" and status[16] == "corrected")
    check("errors uncorrectable", status[13] == "uncorrectable" and status[17] == "uncorrectable"
          and status[20] == "uncorrectable")
    check("errors counts", receiver.events["corrected"] == 3 and receiver.events["uncorrected"] == 3
          and receiver.events["bip_error"] == 0, str(receiver.events))
    check("errors keep locks", receiver.marker_lock and receiver.block_lock
          and receiver.events["marker_lock_loss"] == 0 and receiver.events["block_lock_loss"] == 0)

    expected = lane_expected(rows, lane, 4)
    got = receiver.blocks
    bad_codewords = {13, 17, 20}
    ok = len(got) == len(expected)
    for i, block in enumerate(got[4:], start=4):
        codeword = block.time // m.CODEWORD_BITS
        should_be_bad = codeword in bad_codewords
        if should_be_bad or block.bad:
            if not (block.bad and m.block_header(block.block) == 0):
                ok = False
        elif block.block != expected[i]:
            ok = False
    bad_count = sum(1 for b in got if b.bad)
    # 13 and 17: 80 blocks + 4, marker codeword 20: 76 + 4
    check("errors poisoned blocks", ok and bad_count == 84 + 80 + 84, "bad %d" % bad_count)

    # marker codeword that can't be corrected: neither good nor bad, no BIP event
    bits = []
    for k, value in random_errors(rng, 10, range(30, m.CODE_N)):
        bits += symbol_bits(20, k, value)
    receiver = m.ReceiveLane(4)
    receiver.receive(corrupt_words(words, bits))
    check("uncorrectable marker codeword", receiver.events["uncorrected"] == 1 and receiver.marker_lock
          and receiver.events["bip_error"] == 0 and sum(1 for b in receiver.blocks if b.bad) == 80)

    # The search sees raw SYNC bits: three corrected markers in a row still drop codeword lock.
    receiver = m.ReceiveLane(4)
    bits = []
    for codeword in (8, 12, 16):
        bits += symbol_bits(codeword, 2, 0x3FF)
    receiver.receive(corrupt_words(words, bits))
    events = receiver.events
    check("three sync misses", events["cw_lock_gain"] == 2 and events["cw_lock_loss"] == 1
          and [s for t, s, n in receiver.codeword_log[:12]].count("corrected") == 2, str(events))

    # The hunt that resumes inside a marker must not lock to a later window of it.
    relock = receiver.codeword_log[12][0]
    check("relock on a codeword boundary", relock % m.CODEWORD_BITS == 0
          and events["uncorrected"] == 0, "relock at line bit %d" % relock)

    # two misses in a row keep codeword lock
    receiver = m.ReceiveLane(4)
    bits = symbol_bits(8, 0, 0x001) + symbol_bits(12, 6, 0x200)
    receiver.receive(corrupt_words(words, bits))
    check("two sync misses", receiver.events["cw_lock_loss"] == 0 and receiver.events["corrected"] == 2)


def test_bip_error(rng, transmitters):
    # A data bit changed ahead of the encoder gives a clean codeword and a BIP mismatch.
    words = list(transmitters[0].words)
    codeword = 14
    line = 0
    for w in range(m.WORDS_PER_CODEWORD):
        line |= words[codeword * m.WORDS_PER_CODEWORD + w] << (32 * w)
    message = (line & ((1 << m.MESSAGE_BITS) - 1)) ^ (1 << 1000)
    line = m.rs_encode(message)
    for w in range(m.WORDS_PER_CODEWORD):
        words[codeword * m.WORDS_PER_CODEWORD + w] = (line >> (32 * w)) & 0xFFFFFFFF
    receiver = m.ReceiveLane(4)
    receiver.receive(words)
    check("bip error event", receiver.events["bip_error"] == 1 and receiver.events["corrected"] == 0,
          str(receiver.events))


def test_block_lock():
    receiver = m.ReceiveLane(4)
    data = m.make_block(m.HEADER_DATA, 0)
    for i in range(63):
        receiver.count_block_lock(data, False)
    check("block lock not before 64", not receiver.block_lock)
    receiver.count_block_lock(data, False)
    check("block lock at 64", receiver.block_lock)
    for i in range(64):
        receiver.count_block_lock(0 if i < 15 else data, False)
    check("block lock keeps 15 of 64", receiver.block_lock)
    for i in range(20):
        receiver.count_block_lock(0, True)
    check("block lock ignores poisoned", receiver.block_lock)
    for i in range(16):
        receiver.count_block_lock(0, False)
    check("block lock drops at 16", not receiver.block_lock)


# LINK ROUND TRIP
def link_round_trip(rng, lanes, codewords, name):
    blocks = m.packet_stream(rng, m.accepted_block_count(lanes, 4, codewords) - 2 * lanes)
    transmitters, rows = m.transmit(blocks, lanes, 4, codewords)
    permutation = list(range(lanes))
    rng.shuffle(permutation)
    receivers = []
    for physical in range(lanes):
        source = permutation[physical]
        delay = rng.randrange(6400)
        receiver = m.ReceiveLane(4)
        receiver.receive(shift_words(transmitters[source].words, delay, rng))
        receivers.append(receiver)
    lanes_blocks = [r.blocks for r in receivers]
    numbers = [r.lane_number for r in receivers]
    check("%s lane numbers" % name, numbers == permutation, str(numbers))
    received = [b.block for b in m.destripe(m.deskew(lanes_blocks, numbers))]
    received = [b for b in received if b != m.IDLE_BLOCK]
    sent = [b for b in blocks if b != m.IDLE_BLOCK]
    start = sent.index(received[0]) if received and received[0] in sent else -1
    check("%s round trip" % name, start >= 0 and received == sent[start:start + len(received)] and len(received) > 500,
          "start %d length %d" % (start, len(received)))
    carried = [b for r in rows[80:] if not r.marker for b in r.blocks if b != m.IDLE_BLOCK]
    check("%s stripe carries all" % name, carried == sent and rows[-1].blocks == [m.IDLE_BLOCK] * lanes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", default=os.environ.get("EMPOLI_MODEL_FAULT", ""),
                        choices=["", "generator", "scrambler"])
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()
    if arguments.fault:
        print("planted fault: %s" % arguments.fault)
    m.set_fault(arguments.fault)
    rng = random.Random(arguments.seed)
    started = time.time()

    blocks, transmitters, rows = None, None, None
    sections = [
        ("field", lambda: test_field()),
        ("encoder", lambda: test_encoder(rng)),
        ("decoder", lambda: test_decoder(rng)),
        ("scrambler", lambda: test_scrambler(rng)),
        ("transcoder", lambda: test_transcoder(rng)),
        ("striper", lambda: test_striper(rng)),
        ("marker", lambda: test_marker()),
        ("block lock", lambda: test_block_lock()),
        ("lane", lambda: test_lane(rng)),
        ("lane errors", lambda: test_lane_errors(rng, transmitters, rows)),
        ("bip error", lambda: test_bip_error(rng, transmitters)),
        ("link 4x", lambda: link_round_trip(rng, 4, 20, "link 4x")),
        ("link 1x", lambda: link_round_trip(rng, 1, 20, "link 1x")),
    ]
    for name, section in sections:
        try:
            result = section()
        except Exception as error:  # a crash counts as a failure of its section
            check("%s section ran" % name, False, "%s: %s" % (type(error).__name__, error))
            continue
        if name == "lane":
            blocks, transmitters, rows = result

    print("run time %.1f s" % (time.time() - started))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
