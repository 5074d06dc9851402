# -----------------------------------------------------------------------------
# ckc_model.py
# Reference model of the chipkill read corrector
# -----------------------------------------------------------------------------

from dataclasses import dataclass

DEVICES = 10
DATA_DEVICES = 8
MAC_DEVICE = 8
CHECK_DEVICE = 9
SYMBOLS = 4
RANKS = 4
WORDS = 8

CLEAN = 0
CORRECTED = 1
POISONED = 2

INLINE_LATENCY = 14
MIN_READ_INTERVAL = 2

MASK16 = (1 << 16) - 1
MASK64 = (1 << 64) - 1


# -----------------------------------------------------------------------------
# GF(2^16), x^16 + x^12 + x^3 + x + 1, alpha = x
# -----------------------------------------------------------------------------

POLYNOMIAL = 0x1100B
FIELD_ORDER = (1 << 16) - 1


def _field_tables():
    exp = [0] * (2 * FIELD_ORDER)
    log = [0] * (1 << 16)
    value = 1
    for power in range(FIELD_ORDER):
        exp[power] = value
        exp[power + FIELD_ORDER] = value
        log[value] = power
        value <<= 1
        if value & (1 << 16):
            value ^= POLYNOMIAL
    if value != 1 or len(set(exp[:FIELD_ORDER])) != FIELD_ORDER:
        raise ValueError("field polynomial is not primitive")
    return exp, log


EXP, LOG = _field_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^16)")
    return EXP[(FIELD_ORDER - LOG[a]) % FIELD_ORDER]


def gf_alpha(power):
    return EXP[power % FIELD_ORDER]


def gf_mul_slow(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & (1 << 16):
            a ^= POLYNOMIAL
    return product


# -----------------------------------------------------------------------------
# Line fields
# -----------------------------------------------------------------------------

def device_bits(line, device):
    return (line >> (64 * device)) & MASK64


def set_device(line, device, value):
    return (line & ~(MASK64 << (64 * device))) | ((value & MASK64) << (64 * device))


def symbol(line, device, index):
    return (line >> (64 * device + 16 * index)) & MASK16


def device_from_symbols(symbols):
    value = 0
    for index, part in enumerate(symbols):
        value |= (part & MASK16) << (16 * index)
    return value


def syndromes(line):
    result = []
    for index in range(SYMBOLS):
        total = 0
        for device in range(DEVICES):
            total ^= gf_mul(gf_alpha(device), symbol(line, device, index))
        result.append(total)
    return tuple(result)


def check_device(line):
    parts = []
    for index in range(SYMBOLS):
        total = 0
        for device in range(CHECK_DEVICE):
            total ^= gf_mul(gf_alpha(device), symbol(line, device, index))
        parts.append(gf_mul(gf_alpha(-CHECK_DEVICE), total))
    return device_from_symbols(parts)


def rebuilt_device(line, device, syndrome=None):
    syndrome = syndromes(line) if syndrome is None else syndrome
    inverse = gf_alpha(-device)
    parts = [symbol(line, device, index) ^ gf_mul(syndrome[index], inverse)
             for index in range(SYMBOLS)]
    return device_from_symbols(parts)


def erase(line, device, syndrome=None):
    return set_device(line, device, rebuilt_device(line, device, syndrome))


def inject(line, device, pattern):
    return line ^ ((pattern & MASK64) << (64 * device))


# -----------------------------------------------------------------------------
# Data and MAC words
# -----------------------------------------------------------------------------

# cr_data[32*b + 4*d + q] = rd_data[64*d + 4*b + q] for the eight data devices,
# so each output nibble is one beat of one device.

def line_to_data(line):
    data = 0
    for device in range(DATA_DEVICES):
        bits = device_bits(line, device)
        for beat in range(16):
            data |= ((bits >> (4 * beat)) & 0xF) << (32 * beat + 4 * device)
    return data


def data_to_line(data):
    line = 0
    for device in range(DATA_DEVICES):
        bits = 0
        for beat in range(16):
            bits |= ((data >> (32 * beat + 4 * device)) & 0xF) << (4 * beat)
        line = set_device(line, device, bits)
    return line


def mac_words(data):
    return [(data >> (64 * word)) & MASK64 for word in range(WORDS)]


def tweak(address, word):
    return ((address & ((1 << 40) - 1)) << 3) | (word & 7)


# -----------------------------------------------------------------------------
# PRINCE
# -----------------------------------------------------------------------------

# Borghoff et al., "PRINCE - A Low-latency Block Cipher for Pervasive
# Computing Applications", ASIACRYPT 2012, Section 3. Bit 63 of the integer is
# the leftmost bit of the paper's state.

SBOX = (0xB, 0xF, 0x3, 0x2, 0xA, 0xC, 0x9, 0x1, 0x6, 0x7, 0x8, 0x0, 0xE, 0x5, 0xD, 0x4)
SBOX_INVERSE = tuple(SBOX.index(value) for value in range(16))

ROUND_CONSTANTS = (
    0x0000000000000000, 0x13198a2e03707344, 0xa4093822299f31d0, 0x082efa98ec4e6c89,
    0x452821e638d01377, 0xbe5466cf34e90c6c, 0x7ef84f78fd955cb1, 0x85840851f1ac43aa,
    0xc882d32f25323c54, 0x64a51195e0e3610d, 0xd3b5a399ca0c2399, 0xc0ac29b7c97c50dd,
)

SHIFT_ROWS = (0, 5, 10, 15, 4, 9, 14, 3, 8, 13, 2, 7, 12, 1, 6, 11)
SHIFT_ROWS_INVERSE = tuple(SHIFT_ROWS.index(index) for index in range(16))


def _m_hat(offset):
    # Block (r, c) is M_((r + c + offset) mod 4), the 4x4 identity with
    # diagonal entry (r + c + offset) mod 4 cleared.
    matrix = [[0] * 16 for _ in range(16)]
    for block_row in range(4):
        for block_column in range(4):
            cleared = (block_row + block_column + offset) % 4
            for index in range(4):
                if index != cleared:
                    matrix[4 * block_row + index][4 * block_column + index] = 1
    return matrix


_M_HAT = (_m_hat(0), _m_hat(1))


def _m_prime_bits(state):
    bits = [(state >> (63 - index)) & 1 for index in range(64)]
    result = 0
    for chunk, matrix in enumerate((_M_HAT[0], _M_HAT[1], _M_HAT[1], _M_HAT[0])):
        for row in range(16):
            value = 0
            for column in range(16):
                value ^= matrix[row][column] & bits[16 * chunk + column]
            result |= value << (63 - (16 * chunk + row))
    return result


def _permute_nibbles(state, order):
    nibbles = [(state >> (60 - 4 * index)) & 0xF for index in range(16)]
    result = 0
    for index in range(16):
        result |= nibbles[order[index]] << (60 - 4 * index)
    return result


def _byte_tables(linear_map):
    # The map is linear, so the image of a state is the XOR of the images of
    # its bytes.
    units = [linear_map(1 << bit) for bit in range(64)]
    tables = []
    for byte in range(8):
        table = [0] * 256
        for value in range(1, 256):
            lowest = (value & -value).bit_length() - 1
            table[value] = table[value & (value - 1)] ^ units[8 * byte + lowest]
        tables.append(table)
    return tables


def _apply(tables, state):
    result = 0
    for byte in range(8):
        result ^= tables[byte][(state >> (8 * byte)) & 0xFF]
    return result


_M_PRIME = _byte_tables(_m_prime_bits)
_M_LAYER = _byte_tables(lambda state: _permute_nibbles(_m_prime_bits(state), SHIFT_ROWS))
_M_LAYER_INVERSE = _byte_tables(
    lambda state: _m_prime_bits(_permute_nibbles(state, SHIFT_ROWS_INVERSE)))
_S_BYTES = [SBOX[value >> 4] << 4 | SBOX[value & 0xF] for value in range(256)]
_S_BYTES_INVERSE = [SBOX_INVERSE[value >> 4] << 4 | SBOX_INVERSE[value & 0xF]
                    for value in range(256)]


def _s_layer(state, table):
    result = 0
    for byte in range(8):
        result |= table[(state >> (8 * byte)) & 0xFF] << (8 * byte)
    return result


def prince_core(state, key1):
    state ^= key1 ^ ROUND_CONSTANTS[0]
    for round_index in range(1, 6):
        state = _s_layer(state, _S_BYTES)
        state = _apply(_M_LAYER, state)
        state ^= ROUND_CONSTANTS[round_index] ^ key1
    state = _s_layer(state, _S_BYTES)
    state = _apply(_M_PRIME, state)
    state = _s_layer(state, _S_BYTES_INVERSE)
    for round_index in range(6, 11):
        state ^= ROUND_CONSTANTS[round_index] ^ key1
        state = _apply(_M_LAYER_INVERSE, state)
        state = _s_layer(state, _S_BYTES_INVERSE)
    return state ^ ROUND_CONSTANTS[11] ^ key1


def prince_whitening(key0):
    return (((key0 >> 1) | (key0 << 63)) & MASK64) ^ (key0 >> 63)


def prince(block, key0, key1):
    return prince_whitening(key0) ^ prince_core(block ^ key0, key1)


# -----------------------------------------------------------------------------
# MAC and line encoding
# -----------------------------------------------------------------------------

def mac(data, address, key0, key1):
    total = 0
    for word, value in enumerate(mac_words(data)):
        total ^= prince(value ^ tweak(address, word), key0, key1)
    return total


def encode_line(data, address, key0, key1):
    line = data_to_line(data)
    line = set_device(line, MAC_DEVICE, mac(data, address, key0, key1))
    return set_device(line, CHECK_DEVICE, check_device(line))


# -----------------------------------------------------------------------------
# Hypotheses and verdicts
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Outcome:
    status: int
    device: int
    data: int
    inline: bool
    passes: tuple = ()


def hint_device(hint):
    # A hint is {valid, device[3:0]}. A device above 9 counts as no hint.
    if hint & 0x10 and (hint & 0xF) < DEVICES:
        return hint & 0xF
    return None


def inline_hypothesis(hint):
    device = hint_device(hint)
    return CHECK_DEVICE if device is None else device


def hypothesis_order(inline_device):
    return [device for device in range(DEVICES) if device != inline_device]


def test_hypothesis(line, device, address, key0, key1, syndrome=None):
    # Devices 8 and 9 leave the data words as received. Device 8 compares
    # against the rebuilt MAC, every other device against the received one.
    syndrome = syndromes(line) if syndrome is None else syndrome
    rebuilt = erase(line, device, syndrome)
    data = line_to_data(rebuilt if device < DATA_DEVICES else line)
    expected = device_bits(rebuilt if device == MAC_DEVICE else line, MAC_DEVICE)
    return mac(data, address, key0, key1) == expected, data


def decide(line, address, hint, key0, key1):
    syndrome = syndromes(line)
    zero = not any(syndrome)
    received = line_to_data(line)
    device = hint_device(hint)

    # inline pass
    if device is None:
        match = mac(received, address, key0, key1) == device_bits(line, MAC_DEVICE)
        data = received
    else:
        match, data = test_hypothesis(line, device, address, key0, key1, syndrome)
    if match and zero:
        return Outcome(CLEAN, 0, received, True)
    if match:
        return Outcome(CORRECTED, CHECK_DEVICE if device is None else device, data, True)
    if zero:
        return Outcome(POISONED, 0, received, True)

    # trial passes
    passes = []
    for hypothesis in hypothesis_order(inline_hypothesis(hint)):
        passes.append(hypothesis)
        match, data = test_hypothesis(line, hypothesis, address, key0, key1, syndrome)
        if match:
            return Outcome(CORRECTED, hypothesis, data, False, tuple(passes))
    return Outcome(POISONED, 0, received, False, tuple(passes))


# -----------------------------------------------------------------------------
# Transactions
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Read:
    cycle: int
    tag: int
    address: int
    rank: int
    line: int


@dataclass(frozen=True)
class Config:
    key0: int = 0
    key1: int = 0
    hints: tuple = (0, 0, 0, 0)


@dataclass(frozen=True)
class Response:
    tag: int
    status: int
    device: int
    data: int
    inline: bool
    cycle: int = None


class Block:
    """Expected responses of one sub-channel for a scheduler that obeys
    queue_almost_full. Inline lines leave INLINE_LATENCY cycles after their
    read when the return path is empty, and keep their order. A line that
    went through trials has no fixed cycle (cycle is None)."""

    def __init__(self, config):
        if len(config.hints) != RANKS:
            raise ValueError("one hint per rank")
        self.config = config

    def respond(self, read):
        hint = self.config.hints[read.rank]
        outcome = decide(read.line, read.address, hint, self.config.key0, self.config.key1)
        cycle = read.cycle + INLINE_LATENCY if outcome.inline else None
        return Response(read.tag, outcome.status, outcome.device, outcome.data,
                        outcome.inline, cycle)

    def run(self, reads):
        responses = []
        previous = None
        for read in reads:
            if previous is not None and read.cycle - previous < MIN_READ_INTERVAL:
                raise ValueError(f"read of tag {read.tag:#x} at cycle {read.cycle} "
                                 f"follows the last read by less than {MIN_READ_INTERVAL} cycles")
            previous = read.cycle
            responses.append(self.respond(read))
        return responses
