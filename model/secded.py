from dataclasses import dataclass

PATTERN_BITS = 42
CHECK_BITS = 6
CODE_BITS = 49
PARITY_BIT = 48
PATTERN_MASK = (1 << PATTERN_BITS) - 1
CODE_MASK = (1 << CODE_BITS) - 1

# HAMMING POSITIONS
# Pattern bit k sits at the k-th position from 1 upward that is not a power
# of two. Check bit c[j] sits at position 2^j and is stored in W[42+j].
PATTERN_POSITIONS = tuple(position for position in range(1, 49) if position & (position - 1))
CHECK_POSITIONS = tuple(1 << j for j in range(CHECK_BITS))

BIT_AT_POSITION = {position: bit for bit, position in enumerate(PATTERN_POSITIONS)}
BIT_AT_POSITION.update({position: PATTERN_BITS + j for j, position in enumerate(CHECK_POSITIONS)})

POSITION_OF_BIT = {bit: position for position, bit in BIT_AT_POSITION.items()}


def parity(value):
    return bin(value).count("1") & 1


def check_bits(pattern):
    check = 0
    for bit, position in enumerate(PATTERN_POSITIONS):
        if pattern >> bit & 1:
            check ^= position
    return check


def encode(pattern):
    pattern &= PATTERN_MASK
    word = pattern | check_bits(pattern) << PATTERN_BITS
    return word | parity(word) << PARITY_BIT


def syndrome(word):
    value = 0
    for bit in range(PARITY_BIT):
        if word >> bit & 1:
            value ^= POSITION_OF_BIT[bit]
    return value


# DECODER
@dataclass(frozen=True)
class Decoded:
    kind: str                # "clean", "single" or "double"
    syndrome: int
    error_parity: int
    error_bit: int | None    # bit of W that was flipped back
    word: int                # W with the single error corrected
    pattern: int


def decode(word):
    value = syndrome(word)
    error_parity = parity(word & CODE_MASK)

    if value == 0 and error_parity == 0:
        return Decoded("clean", value, error_parity, None, word, word & PATTERN_MASK)

    if error_parity == 1 and value <= PARITY_BIT:
        error_bit = PARITY_BIT if value == 0 else BIT_AT_POSITION[value]
        corrected = word ^ 1 << error_bit
        return Decoded("single", value, error_parity, error_bit, corrected, corrected & PATTERN_MASK)

    return Decoded("double", value, error_parity, None, word, word & PATTERN_MASK)


# PATTERN FIELDS
def pack_pattern(superstrips):
    pattern = 0
    for layer, superstrip in enumerate(superstrips):
        pattern |= (superstrip & 0x7F) << 7 * layer
    return pattern


def unpack_pattern(pattern):
    return tuple(pattern >> 7 * layer & 0x7F for layer in range(6))


def road_words(word):
    return word & 0xFFFF_FFFF, word >> 32 & 0xFFFF_FFFF
