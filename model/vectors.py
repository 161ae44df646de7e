from pathlib import Path

CONFIG_FILE = "vectors_config.hex"
HITS_FILE = "vectors_hits.hex"
CANDS_FILE = "vectors_cands.hex"
STATUS_FILE = "vectors_status.hex"

# WORD WIDTHS IN HEX DIGITS
DIGITS = {CONFIG_FILE: 16, HITS_FILE: 18, CANDS_FILE: 16, STATUS_FILE: 8}


def end_marker(name):
    return (1 << 4 * DIGITS[name]) - 1


# WORD PACKING
def config_word(target, address, data):
    return target << 56 | address << 40 | data


def unpack_config(word):
    return word >> 56 & 0xFF, word >> 40 & 0xFFFF, word & 0xFFFF_FFFF


def hit_word(first, valid, strips):
    word = int(first) << 66 | valid << 60
    for layer, strip in enumerate(strips):
        word |= (strip & 0x3FF) << 10 * layer
    return word


def unpack_hit(word):
    strips = [word >> 10 * layer & 0x3FF for layer in range(6)]
    return bool(word >> 66 & 1), word >> 60 & 0x3F, strips


def candidate_word(crossing, road, word):
    return (crossing & 0xFF) << 40 | road << 32 | word


# FILES
def write(directory, name, header, words, notes=()):
    width = DIGITS[name]
    lines = [f"// {line}" for line in (header, *notes)]
    lines += [f"{word:0{width}x}" for word in words]
    lines.append(f"{end_marker(name):0{width}x}")
    Path(directory, name).write_text("\n".join(lines) + "\n")


def read(directory, name):
    words = []
    for line in Path(directory, name).read_text().splitlines():
        text = line.split("//")[0].strip()
        if not text:
            continue
        word = int(text, 16)
        if word == end_marker(name):
            return words
        words.append(word)
    raise ValueError(f"{name} has no end marker")
