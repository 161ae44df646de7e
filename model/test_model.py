import subprocess
import sys
from pathlib import Path

import pytest

from model import am_model, secded, vectors
from model.am_model import GOLDEN, CANDIDATES, REGISTERS, KemptenAm

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

NO_HITS = {}


# HELPERS
def strip_for(superstrip):
    return 8 * superstrip


def golden_pair(superstrips):
    return secded.road_words(secded.encode(secded.pack_pattern(superstrips)))


def loaded_chip(patterns=None, roads=64, threshold=4):
    chip = KemptenAm(roads=roads)
    patterns = patterns or {}

    # Strip s maps to superstrip s/8, strips 1016 and up to 127, and
    # strips 4 + 8k are unmapped with superstrip bits k.
    for layer in range(6):
        for strip in range(1024):
            word = 0x80 | min(strip // 8, 127)
            if strip % 8 == 4 and strip < 1016:
                word = strip // 8
            chip.ring_write(layer, strip, word)

    for road in range(256):
        even, odd = golden_pair(patterns.get(road, (127,) * 6))
        chip.ring_write(GOLDEN, 2 * road, even)
        chip.ring_write(GOLDEN, 2 * road + 1, odd)
        chip.ring_write(CANDIDATES, road, 0xCA00_0000 | road)

    chip.ring_write(REGISTERS, am_model.THRESHOLD, threshold)
    return chip


def start(chip):
    assert chip.ring_write(REGISTERS, am_model.CONTROL, 1) == am_model.DONE
    chip.scrub_pass()
    return chip


def cycle(chip, first, hits):
    strips = [hits.get(layer, 0) for layer in range(6)]
    valid = sum(1 << layer for layer in hits)
    return chip.cycle(first, valid, strips)


def crossing(chip, first_hits, second_hits=NO_HITS):
    return cycle(chip, True, first_hits) + cycle(chip, False, second_hits)


def all_layers(superstrips, layers=range(6)):
    return {layer: strip_for(superstrips[layer]) for layer in layers}


ROAD_A = (10, 11, 12, 13, 14, 15)
ROAD_B = (20, 21, 22, 23, 24, 25)


# SEC-DED POSITIONS
def test_pattern_positions_skip_powers_of_two():
    assert secded.PATTERN_POSITIONS[:8] == (3, 5, 6, 7, 9, 10, 11, 12)
    assert secded.PATTERN_POSITIONS[10:12] == (15, 17)
    assert secded.PATTERN_POSITIONS[25:27] == (31, 33)
    assert secded.PATTERN_POSITIONS[-1] == 48
    assert len(secded.PATTERN_POSITIONS) == 42


@pytest.mark.parametrize("pattern, word", [
    (0, 0),
    # bit 0 at position 3 sets c[0] and c[1], then p balances three ones
    (1 << 0, 1 << 0 | 0b000011 << 42 | 1 << 48),
    # bit 41 at position 48 sets c[4] and c[5]
    (1 << 41, 1 << 41 | 0b110000 << 42 | 1 << 48),
    # bit 10 at position 15 sets c[3:0]
    (1 << 10, 1 << 10 | 0b001111 << 42 | 1 << 48),
    # all 42 ones: 23 positions each have bits 0 to 3 set, 16 have bit 4 or 5
    ((1 << 42) - 1, (1 << 42) - 1 | 0b001111 << 42),
])
def test_encode_hand_worked(pattern, word):
    assert secded.encode(pattern) == word


def hand_syndrome(bit):
    if bit == 48:
        return 0
    if bit >= 42:
        return 1 << bit - 42
    position = 0
    count = -1
    while count < bit:
        position += 1
        if position & (position - 1):
            count += 1
    return position


# SINGLE ERRORS
@pytest.mark.parametrize("pattern", [0, (1 << 42) - 1, 0x2A5_5A3C_C3F1])
@pytest.mark.parametrize("bit", range(49))
def test_every_single_error_is_located_and_corrected(pattern, bit):
    good = secded.encode(pattern)
    result = secded.decode(good ^ 1 << bit)

    assert result.kind == "single"
    assert result.syndrome == hand_syndrome(bit)
    assert result.error_parity == 1
    assert result.error_bit == bit
    assert result.word == good
    assert result.pattern == pattern


def test_single_error_syndromes_by_hand():
    good = secded.encode(0x155_5555_5555)
    expected = {0: 3, 1: 5, 3: 7, 4: 9, 11: 17, 25: 31, 26: 33, 41: 48, 42: 1, 47: 32, 48: 0}
    for bit, syndrome in expected.items():
        assert secded.syndrome(good ^ 1 << bit) == syndrome


def test_clean_word():
    word = secded.encode(0x3FF_0000_FFFF)
    result = secded.decode(word | 0x7FFF << 49)
    assert result.kind == "clean"
    assert result.syndrome == 0
    assert result.pattern == 0x3FF_0000_FFFF


# DOUBLE ERRORS
@pytest.mark.parametrize("bits, syndrome", [
    ((0, 1), 3 ^ 5),
    ((0, 42), 3 ^ 1),
    ((42, 48), 1),
    ((47, 48), 32),
    ((41, 47), 48 ^ 32),
    ((10, 26), 15 ^ 33),
    ((40, 41), 47 ^ 48),
])
def test_double_errors(bits, syndrome):
    word = secded.encode(0x0F0_F0F0_F0F0)
    for bit in bits:
        word ^= 1 << bit
    result = secded.decode(word)
    assert result.kind == "double"
    assert result.syndrome == syndrome
    assert result.error_parity == 0


def test_every_double_error_is_detected():
    good = secded.encode(0x2A5_5A3C_C3F1)
    for first in range(49):
        for second in range(first + 1, 49):
            result = secded.decode(good ^ 1 << first ^ 1 << second)
            assert result.kind == "double"
            assert result.error_parity == 0
            assert result.syndrome == hand_syndrome(first) ^ hand_syndrome(second) != 0


def test_odd_error_count_beyond_48_is_double():
    # positions 32, 16 and 1 give syndrome 49, which no single bit has
    word = secded.encode(0) ^ 1 << 47 ^ 1 << 46 ^ 1 << 42
    result = secded.decode(word)
    assert (result.syndrome, result.error_parity, result.kind) == (49, 1, "double")


# ROAD MATCHING
def test_two_roads_leave_lowest_first():
    chip = start(loaded_chip({7: ROAD_A, 200: ROAD_B}))
    first = all_layers(ROAD_B)
    second = all_layers(ROAD_A)

    emitted = crossing(chip, first, second)

    assert emitted == [am_model.Candidate(0, 7, 0xCA00_0007), am_model.Candidate(0, 200, 0xCA00_00C8)]
    assert emitted[1].data() == 0x00C8_CA00_00C8


def test_layer_matches_from_either_cycle():
    chip = start(loaded_chip({5: ROAD_A}))
    first = all_layers(ROAD_A, (0, 1))
    second = all_layers(ROAD_A, (2, 3))
    assert [c.road for c in crossing(chip, first, second)] == [5]


def test_two_hits_of_one_layer_count_once():
    chip = start(loaded_chip({5: ROAD_A}))
    hits = all_layers(ROAD_A, (0, 1, 2))
    assert crossing(chip, hits, hits) == []


def test_match_bits_clear_between_crossings():
    chip = start(loaded_chip({5: ROAD_A}))
    assert crossing(chip, all_layers(ROAD_A, (0, 1))) == []
    assert crossing(chip, all_layers(ROAD_A, (2, 3))) == []


def test_more_than_two_roads_are_dropped_and_counted():
    roads = (200, 3, 70, 130, 64)
    chip = start(loaded_chip({road: ROAD_A for road in roads}))

    emitted = crossing(chip, all_layers(ROAD_A))
    assert [c.road for c in emitted] == [3, 64]
    assert chip.register(am_model.DROPPED_ROADS) == 3

    emitted = crossing(chip, all_layers(ROAD_A))
    assert [(c.crossing, c.road) for c in emitted] == [(1, 3), (1, 64)]
    assert chip.register(am_model.DROPPED_ROADS) == 6


# SUPERSTRIP 127 AND UNMAPPED STRIPS
def test_reserved_superstrip_never_matches():
    pattern = (127, 127, 12, 13, 14, 15)
    chip = start(loaded_chip({9: pattern}, threshold=3))
    reserved = {0: 1016, 1: 1023, 2: strip_for(12), 3: strip_for(13)}
    assert crossing(chip, reserved) == []
    assert [c.road for c in crossing(chip, reserved, {4: strip_for(14)})] == [9]


def test_unused_road_never_fires():
    chip = start(loaded_chip({}, threshold=1))
    hits = {layer: 1020 for layer in range(6)}
    assert crossing(chip, hits, hits) == []


def test_unmapped_strip_is_ignored():
    chip = start(loaded_chip({9: ROAD_A}))
    hits = all_layers(ROAD_A, (0, 1, 2))
    assert crossing(chip, hits, {3: strip_for(ROAD_A[3]) + 4}) == []
    assert [c.road for c in crossing(chip, hits, {3: strip_for(ROAD_A[3]) + 5})] == [9]


def test_invalid_hit_is_ignored():
    chip = start(loaded_chip({9: ROAD_A}))
    strips = [strip_for(superstrip) for superstrip in ROAD_A]
    assert chip.cycle(True, 0b000111, strips) == []
    assert chip.cycle(False, 0, strips) == []


# THRESHOLD
@pytest.mark.parametrize("threshold", range(8))
@pytest.mark.parametrize("matches", range(7))
def test_threshold_edges(threshold, matches):
    chip = start(loaded_chip({40: ROAD_A}, threshold=threshold))
    emitted = crossing(chip, all_layers(ROAD_A, range(matches)))
    fires = 1 <= threshold <= 6 and matches >= threshold
    assert [c.road for c in emitted] == ([40] if fires else [])


def test_threshold_keeps_three_bits():
    chip = KemptenAm()
    chip.ring_write(REGISTERS, am_model.THRESHOLD, 0xFFFF_FFFA)
    assert chip.register(am_model.THRESHOLD) == 2


# CROSSING PHASE
def test_crossing_numbers_wrap():
    chip = start(loaded_chip({1: ROAD_A}))
    for number in range(258):
        emitted = crossing(chip, all_layers(ROAD_A))
        assert emitted[0].crossing == number % 256


def test_hits_before_alignment_are_dropped():
    chip = start(loaded_chip({1: ROAD_A}))
    for _ in range(3):
        assert cycle(chip, False, all_layers(ROAD_A)) == []
    assert not chip.register(am_model.STATUS) & 4

    emitted = crossing(chip, all_layers(ROAD_A))
    assert [(c.crossing, c.road) for c in emitted] == [(0, 1)]
    assert chip.register(am_model.STATUS) & 4
    assert chip.register(am_model.PHASE_ERRORS) == 0


def test_missing_first_drops_one_crossing():
    chip = start(loaded_chip({1: ROAD_A}))
    hits = all_layers(ROAD_A)
    assert len(crossing(chip, hits)) == 1

    assert cycle(chip, False, hits) + cycle(chip, False, hits) == []
    assert chip.register(am_model.PHASE_ERRORS) == 1

    assert [c.crossing for c in crossing(chip, hits)] == [2]


def test_early_first_stretches_crossing():
    chip = start(loaded_chip({1: ROAD_A}))
    hits = all_layers(ROAD_A)

    # receivers move from even to odd cycles: first at 0, 1, 3, 5
    assert cycle(chip, True, hits) == []
    assert cycle(chip, True, hits) == []
    assert cycle(chip, False, hits) == []
    assert chip.register(am_model.PHASE_ERRORS) == 1
    assert chip.crossing_log[-1].cycles == 3
    assert not chip.crossing_log[-1].accepted

    assert [c.crossing for c in crossing(chip, hits)] == [1]


def test_first_in_adjacent_cycles():
    chip = start(loaded_chip({1: ROAD_A}))
    hits = all_layers(ROAD_A)

    # receivers keep even cycles with an extra first at cycle 1
    emitted = []
    for first in (True, True, True, False):
        emitted += cycle(chip, first, hits)
    assert emitted == []
    assert chip.register(am_model.PHASE_ERRORS) == 2

    assert [c.crossing for c in crossing(chip, hits)] == [1]
    assert chip.register(am_model.PHASE_ERRORS) == 2


def test_first_stuck_high():
    chip = start(loaded_chip({1: ROAD_A}))
    hits = all_layers(ROAD_A)
    emitted = []
    for _ in range(20):
        emitted += cycle(chip, True, hits)
    assert emitted == []
    assert chip.register(am_model.PHASE_ERRORS) == 19

    # the crossing in progress ends at the first low cycle
    assert cycle(chip, False, hits) == []
    assert [c.crossing for c in crossing(chip, hits)] == [1]


def test_phase_errors_saturate():
    chip = start(loaded_chip({}))
    chip.counters[am_model.PHASE_ERRORS] = 0xFFFE
    for _ in range(4):
        cycle(chip, True, NO_HITS)
    assert chip.register(am_model.PHASE_ERRORS) == 0xFFFF


# ACCEPTANCE AND HIT GATE
def test_no_candidate_while_run_clear():
    chip = loaded_chip({1: ROAD_A})
    chip.scrub_pass()
    hits = all_layers(ROAD_A)
    assert crossing(chip, hits) == []

    start(chip)
    assert [c.crossing for c in crossing(chip, hits)] == [1]


def test_gate_waits_for_a_pass_after_run_rises():
    chip = loaded_chip({1: ROAD_A})
    chip.scrub_pass()
    chip.ring_write(REGISTERS, am_model.CONTROL, 1)
    assert chip.register(am_model.STATUS) & 0b11 == 0b01

    hits = all_layers(ROAD_A)
    assert crossing(chip, hits) == []
    chip.scrub_pass()
    assert chip.register(am_model.STATUS) & 0b11 == 0b11
    assert [c.crossing for c in crossing(chip, hits)] == [1]


def test_accepted_crossing_completes_after_run_clears():
    chip = start(loaded_chip({1: ROAD_A}))
    hits = all_layers(ROAD_A)
    cycle(chip, True, hits)
    chip.ring_write(REGISTERS, am_model.CONTROL, 0)
    assert [c.road for c in cycle(chip, False, hits)] == [1]
    assert crossing(chip, hits) == []


def test_core_reset_drops_crossing_in_flight():
    chip = start(loaded_chip({1: ROAD_A}))
    hits = all_layers(ROAD_A)
    cycle(chip, True, hits)
    chip.reset()
    assert cycle(chip, False, hits) == []
    assert chip.register(am_model.STATUS) == 0
    assert chip.register(am_model.THRESHOLD) == 4


def test_rise_of_run_closes_an_open_gate():
    chip = start(loaded_chip({1: ROAD_A}))
    chip.ring_write(REGISTERS, am_model.CONTROL, 0)
    chip.ring_write(REGISTERS, am_model.CONTROL, 1)
    assert crossing(chip, all_layers(ROAD_A)) == []


# CONFIGURATION WRITES
def test_writes_refused_with_run_set():
    chip = start(loaded_chip({1: ROAD_A}))
    refused = [(0, 80, 0x85), (GOLDEN, 2, 0), (GOLDEN, 3, 0), (CANDIDATES, 1, 0),
               (REGISTERS, am_model.THRESHOLD, 1), (REGISTERS, am_model.DROPPED_ROADS, 0)]
    for target, address, data in refused:
        assert chip.ring_write(target, address, data) == am_model.REFUSED_RUN

    assert chip.register(am_model.REFUSED_WRITES) == 6
    assert chip.ring_read(0, 80) == (am_model.DONE, 0x8A)
    assert chip.ring_read(CANDIDATES, 1) == (am_model.DONE, 0xCA00_0001)
    assert chip.register(am_model.THRESHOLD) == 4
    assert chip.register(am_model.STATUS) & 8 == 0

    assert chip.ring_write(REGISTERS, am_model.CONTROL, 0) == am_model.DONE
    assert chip.ring_write(REGISTERS, am_model.REFUSED_WRITES, 0x1234) == am_model.DONE
    assert chip.register(am_model.REFUSED_WRITES) == 0


@pytest.mark.parametrize("target, address", [
    (REGISTERS, am_model.STATUS), (REGISTERS, am_model.DOUBLE_ROAD), (REGISTERS, am_model.ID),
    (REGISTERS, 11), (REGISTERS, 14), (REGISTERS, 16), (GOLDEN, 512), (CANDIDATES, 256), (3, 1024), (9, 0),
])
def test_bad_writes(target, address):
    chip = KemptenAm()
    assert chip.ring_write(target, address, 0) == am_model.BAD_COMMAND
    chip.ring_write(REGISTERS, am_model.CONTROL, 1)
    assert chip.ring_write(target, address, 0) == am_model.BAD_COMMAND
    assert chip.register(am_model.REFUSED_WRITES) == 0


def test_registers_read_back():
    chip = KemptenAm(roads=48)
    assert chip.register(am_model.ID) == 0x4B41_0030
    assert chip.ring_read(REGISTERS, 12) == (am_model.DONE, 0)
    assert chip.ring_read(REGISTERS, am_model.THRESHOLD) == (am_model.DONE, 4)


# GOLDEN WRITE PAIRS
def test_even_word_is_held_until_its_odd_word():
    chip = loaded_chip({1: ROAD_A})
    old_even, old_odd = golden_pair(ROAD_A)
    new_even, new_odd = golden_pair(ROAD_B)

    chip.ring_write(GOLDEN, 2, new_even)
    assert chip.register(am_model.STATUS) & 8
    assert chip.ring_read(GOLDEN, 2) == (am_model.DONE, old_even)

    chip.ring_write(GOLDEN, 3, new_odd)
    assert chip.register(am_model.STATUS) & 8 == 0
    assert chip.ring_read(GOLDEN, 2) == (am_model.DONE, new_even)
    assert chip.ring_read(GOLDEN, 3) == (am_model.DONE, new_odd)


def test_odd_word_alone_and_lost_even_word():
    chip = loaded_chip({1: ROAD_A, 2: ROAD_A})
    old_even, old_odd = golden_pair(ROAD_A)

    chip.ring_write(GOLDEN, 4, 0x1111)
    chip.ring_write(GOLDEN, 3, 0x2222)
    assert chip.ring_read(GOLDEN, 3) == (am_model.DONE, 0x2222)
    assert chip.ring_read(GOLDEN, 2) == (am_model.DONE, old_even)
    assert chip.register(am_model.STATUS) & 8

    chip.ring_write(GOLDEN, 2, 0x3333)
    chip.ring_write(GOLDEN, 5, 0x4444)
    assert chip.ring_read(GOLDEN, 4) == (am_model.DONE, old_even)
    assert chip.ring_read(GOLDEN, 5) == (am_model.DONE, 0x4444)
    assert chip.register(am_model.STATUS) & 8


def test_reset_clears_held_word():
    chip = loaded_chip({})
    chip.ring_write(GOLDEN, 10, 0x5555)
    chip.reset()
    chip.ring_write(GOLDEN, 11, 0x6666)
    assert chip.ring_read(GOLDEN, 10) == (am_model.DONE, golden_pair((127,) * 6)[0])


# RESET MARK
def test_power_up_sets_the_mark():
    chip = KemptenAm()
    assert chip.ring_write(GOLDEN, 7, 0x1234) == am_model.CUT
    with pytest.raises(am_model.ModelError):
        chip.ring_read(GOLDEN, 7)


def test_reset_between_even_and_odd_cuts_the_odd_word():
    chip = loaded_chip({1: ROAD_A})
    old_even, old_odd = golden_pair(ROAD_A)
    new_even, new_odd = golden_pair(ROAD_B)

    assert chip.ring_write(GOLDEN, 2, new_even) == am_model.DONE
    chip.reset()
    assert chip.register(am_model.STATUS) & 8 == 0
    assert chip.ring_write(GOLDEN, 3, new_odd) == am_model.CUT
    assert chip.ring_write(GOLDEN, 3, new_odd) == am_model.CUT
    assert chip.ring_read(GOLDEN, 2) == (am_model.DONE, old_even)
    assert chip.ring_read(GOLDEN, 3) == (am_model.DONE, old_odd)

    assert chip.ring_write(GOLDEN, 2, new_even) == am_model.DONE
    assert chip.ring_write(GOLDEN, 3, new_odd) == am_model.DONE
    assert chip.ring_read(GOLDEN, 2) == (am_model.DONE, new_even)
    assert chip.ring_read(GOLDEN, 3) == (am_model.DONE, new_odd)


def test_even_write_clears_the_mark():
    chip = loaded_chip({1: ROAD_A, 2: ROAD_A})
    new_even, new_odd = golden_pair(ROAD_B)
    chip.reset()

    assert chip.ring_write(GOLDEN, 5, new_odd) == am_model.CUT
    assert chip.ring_write(GOLDEN, 2, new_even) == am_model.DONE
    assert chip.ring_write(GOLDEN, 5, new_odd) == am_model.DONE
    assert chip.ring_read(GOLDEN, 5) == (am_model.DONE, new_odd)
    assert chip.ring_write(GOLDEN, 3, new_odd) == am_model.DONE
    assert chip.ring_write(GOLDEN, 5, new_odd) == am_model.DONE


def test_mark_leaves_refused_and_bad_writes_alone():
    chip = loaded_chip({1: ROAD_A})
    old_even, old_odd = golden_pair(ROAD_A)
    chip.reset()

    chip.ring_write(REGISTERS, am_model.CONTROL, 1)
    assert chip.ring_write(GOLDEN, 3, 0x1111) == am_model.REFUSED_RUN
    assert chip.register(am_model.REFUSED_WRITES) == 1
    assert chip.ring_write(GOLDEN, 513, 0x1111) == am_model.BAD_COMMAND
    chip.ring_write(REGISTERS, am_model.CONTROL, 0)
    assert chip.ring_write(GOLDEN, 3, 0x1111) == am_model.CUT
    assert chip.ring_read(GOLDEN, 3) == (am_model.DONE, old_odd)
    assert chip.ring_read(GOLDEN, 2) == (am_model.DONE, old_even)


def test_odd_word_of_another_road_leaves_the_held_word():
    chip = loaded_chip({1: ROAD_A, 2: ROAD_A})
    old_even, old_odd = golden_pair(ROAD_A)
    new_even, new_odd = golden_pair(ROAD_B)

    chip.ring_write(GOLDEN, 2, new_even)
    assert chip.ring_write(GOLDEN, 5, new_odd) == am_model.DONE
    assert chip.register(am_model.STATUS) & 8
    assert chip.ring_read(GOLDEN, 4) == (am_model.DONE, old_even)
    assert chip.ring_read(GOLDEN, 5) == (am_model.DONE, new_odd)

    assert chip.ring_write(GOLDEN, 3, new_odd) == am_model.DONE
    assert chip.register(am_model.STATUS) & 8 == 0
    assert chip.ring_read(GOLDEN, 2) == (am_model.DONE, new_even)
    assert chip.ring_read(GOLDEN, 3) == (am_model.DONE, new_odd)


# SCRUBBER
def test_single_error_is_corrected_at_pass_level():
    chip = loaded_chip({30: ROAD_A})
    even, odd = golden_pair(ROAD_A)
    chip.ring_write(GOLDEN, 60, even ^ 1 << 7)
    chip.ring_write(GOLDEN, 61, odd)
    start(chip)

    assert chip.register(am_model.CORRECTED) == 1
    assert chip.ring_read(GOLDEN, 60) == (am_model.DONE, even)
    assert [c.road for c in crossing(chip, all_layers(ROAD_A))] == [30]

    chip.scrub_pass()
    assert chip.register(am_model.CORRECTED) == 1
    assert chip.register(am_model.SCRUB_PASSES) == 2


def test_correction_in_odd_word_clears_unused_bits():
    chip = loaded_chip({30: ROAD_A})
    even, odd = golden_pair(ROAD_A)
    chip.ring_write(GOLDEN, 60, even)
    chip.ring_write(GOLDEN, 61, odd ^ 1 << 3 | 0x7ABC << 17)
    start(chip)

    assert chip.ring_read(GOLDEN, 61) == (am_model.DONE, odd)
    assert [c.road for c in crossing(chip, all_layers(ROAD_A))] == [30]


@pytest.mark.parametrize("bit", [42, 45, 47, 48])
def test_check_and_parity_errors_keep_pattern(bit):
    chip = loaded_chip({30: ROAD_A})
    word = secded.encode(secded.pack_pattern(ROAD_A)) ^ 1 << bit
    chip.ring_write(GOLDEN, 60, word & 0xFFFF_FFFF)
    chip.ring_write(GOLDEN, 61, word >> 32)
    start(chip)
    assert chip.register(am_model.CORRECTED) == 1
    assert [c.road for c in crossing(chip, all_layers(ROAD_A))] == [30]


def test_double_error_road_is_sent_unused():
    chip = loaded_chip({30: ROAD_A, 99: ROAD_A})
    even, odd = golden_pair(ROAD_A)
    chip.ring_write(GOLDEN, 60, even ^ 1 << 2)
    chip.ring_write(GOLDEN, 61, odd ^ 1 << 9)
    start(chip)

    assert chip.register(am_model.DOUBLE_ERRORS) == 1
    assert chip.register(am_model.DOUBLE_ROAD) == 0x100 | 30
    assert chip.ring_read(GOLDEN, 60) == (am_model.DONE, even ^ 1 << 2)
    assert [c.road for c in crossing(chip, all_layers(ROAD_A))] == [99]

    chip.scrub_pass()
    assert chip.register(am_model.DOUBLE_ERRORS) == 2
    assert chip.register(am_model.CORRECTED) == 0


def test_double_road_holds_last_road_found():
    chip = loaded_chip({})
    for road in (12, 140):
        even, odd = golden_pair((127,) * 6)
        chip.ring_write(GOLDEN, 2 * road, even ^ 0b11)
        chip.ring_write(GOLDEN, 2 * road + 1, odd)
    chip.scrub_pass()
    assert chip.register(am_model.DOUBLE_ERRORS) == 2
    assert chip.register(am_model.DOUBLE_ROAD) == 0x100 | 140


def test_reload_takes_effect_after_a_pass():
    chip = start(loaded_chip({30: ROAD_A}))
    chip.ring_write(REGISTERS, am_model.CONTROL, 0)
    even, odd = golden_pair(ROAD_B)
    chip.ring_write(GOLDEN, 60, even)
    chip.ring_write(GOLDEN, 61, odd)
    start(chip)
    assert crossing(chip, all_layers(ROAD_A)) == []
    assert [c.road for c in crossing(chip, all_layers(ROAD_B))] == [30]


def test_missing_roads_of_a_small_bank():
    chip = start(loaded_chip({50: ROAD_A, 70: ROAD_A, 120: ROAD_A}, roads=48))
    assert [c.road for c in crossing(chip, all_layers(ROAD_A))] == [70]


# VECTOR FILES
def replay(directory):
    chip = KemptenAm()
    for word in vectors.read(directory, vectors.CONFIG_FILE):
        target, address, data = vectors.unpack_config(word)
        assert target != REGISTERS or address != am_model.CONTROL
        assert chip.ring_write(target, address, data) == am_model.DONE
    start(chip)

    words = vectors.read(directory, vectors.HITS_FILE)
    for word in words:
        chip.cycle(*vectors.unpack_hit(word))
    candidates = [vectors.candidate_word(c.crossing, c.road, c.word) for c in chip.candidate_log]
    status = [chip.register(register) for register in range(3, 11)]
    return words, candidates, status


def test_committed_vectors_replay():
    words, candidates, status = replay(CASES)

    assert len(words) >= 400 and len(words) % 2 == 0
    assert all(vectors.unpack_hit(word)[0] == (index % 2 == 0) for index, word in enumerate(words))
    assert all(vectors.unpack_hit(word)[1] == 0x3F for word in words)
    assert candidates == vectors.read(CASES, vectors.CANDS_FILE)
    assert status == vectors.read(CASES, vectors.STATUS_FILE)

    header = (CASES / vectors.HITS_FILE).read_text().splitlines()[0]
    assert header.startswith("// generated by model/gen_vectors.py")


def test_generator_matches_committed_vectors(tmp_path):
    header = (CASES / vectors.HITS_FILE).read_text().splitlines()[0]
    arguments = header.split("model/gen_vectors.py")[1].split()
    subprocess.run([sys.executable or "python3", "-m", "model.gen_vectors", *arguments, "--out", str(tmp_path)],
                   cwd=ROOT, check=True, capture_output=True)
    for name in (vectors.CONFIG_FILE, vectors.HITS_FILE, vectors.CANDS_FILE, vectors.STATUS_FILE):
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name
