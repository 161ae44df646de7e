import argparse
import random
from collections import Counter
from pathlib import Path

from model import am_model, secded, vectors
from model.am_model import LAYERS, ROAD_COUNT, UNUSED

STATUS_REGISTERS = range(am_model.PHASE_ERRORS, am_model.SCRUB_PASSES + 1)


class Configuration:
    def __init__(self, generator):
        self.random = generator
        self._make_maps()
        self._make_roads()
        self.candidates = [self.random.getrandbits(32) for _ in range(ROAD_COUNT)]

    # STRIP MAPS
    # Each superstrip gets one or two strips in its block of eight. Two strips
    # of the last block map to the reserved superstrip 127, and a few strips
    # per layer are written as unmapped with random superstrip bits.
    def _make_maps(self):
        self.map_words = [dict() for _ in range(LAYERS)]
        self.strips_of = [dict() for _ in range(LAYERS)]
        self.reserved_strips = [[] for _ in range(LAYERS)]
        self.unmapped_strips = [[] for _ in range(LAYERS)]

        for layer in range(LAYERS):
            blocks = list(range(127))
            self.random.shuffle(blocks)
            for superstrip, block in enumerate(blocks):
                offsets = self.random.sample(range(8), 3 if self.random.random() < 0.25 else 2)
                strips = [8 * block + offset for offset in offsets]
                for strip in strips[:-1]:
                    self.map_words[layer][strip] = 0x80 | superstrip
                self.strips_of[layer][superstrip] = strips[:-1]
                if self.random.random() < 0.08:
                    self.map_words[layer][strips[-1]] = self.random.randrange(127)
                    self.unmapped_strips[layer].append(strips[-1])

            for strip in self.random.sample(range(1016, 1024), 2):
                self.map_words[layer][strip] = 0x80 | UNUSED
                self.reserved_strips[layer].append(strip)

    # ROAD PATTERNS
    # Siblings copy a parent road on all but one or two layers, so hits that
    # match the parent fire the sibling too. Spare roads hold 127 everywhere.
    def _make_roads(self):
        self.patterns = [None] * ROAD_COUNT
        roads = list(range(ROAD_COUNT))
        self.random.shuffle(roads)

        self.spare = sorted(roads[:6])
        self.parents = sorted(roads[6:18])
        self.siblings = {}
        for road in self.spare:
            self.patterns[road] = (UNUSED,) * LAYERS

        plain = roads[18 + len(self.parents):]
        for road in self.parents + plain:
            self.patterns[road] = tuple(self.random.randrange(127) for _ in range(LAYERS))

        for parent, sibling in zip(self.parents, roads[18:18 + len(self.parents)]):
            pattern = list(self.patterns[parent])
            for layer in self.random.sample(range(LAYERS), self.random.choice((1, 2))):
                pattern[layer] = self.random.randrange(127)
            self.patterns[sibling] = tuple(pattern)
            self.siblings[parent] = sibling

        # Roads with 127 on one layer can reach at most five matches.
        self.plain = sorted(plain)
        for road in self.random.sample(self.plain, 8):
            pattern = list(self.patterns[road])
            pattern[self.random.randrange(LAYERS)] = UNUSED
            self.patterns[road] = tuple(pattern)

        # Two single errors, one in each golden word, and one double error.
        chosen = self.random.sample(self.plain, 3)
        self.single_roads = sorted(chosen[:2])
        self.double_road = chosen[2]
        self.planted = {
            chosen[0]: (self.random.randrange(32),),
            chosen[1]: (self.random.randrange(32, 42),),
            chosen[2]: (self.random.randrange(32), self.random.randrange(32, 42)),
        }

    def golden_word(self, road, flipped=()):
        word = secded.encode(secded.pack_pattern(self.patterns[road]))
        for bit in flipped:
            word ^= 1 << bit
        return secded.road_words(word)

    # RING WRITES
    def writes(self):
        for road in range(ROAD_COUNT):
            even, odd = self.golden_word(road)
            yield am_model.GOLDEN, 2 * road, even
            yield am_model.GOLDEN, 2 * road + 1, odd

        for road, word in enumerate(self.candidates):
            yield am_model.CANDIDATES, road, word

        for layer in range(LAYERS):
            for strip, word in sorted(self.map_words[layer].items()):
                yield layer, strip, word

        yield am_model.REGISTERS, am_model.THRESHOLD, 4

        # Scrubbing of unwritten golden words has left random counts behind.
        for register in am_model.COUNTERS:
            yield am_model.REGISTERS, register, 0

        # Planted last, after the clear, so each single error is corrected once.
        for road, flipped in sorted(self.planted.items()):
            even, odd = self.golden_word(road, flipped)
            yield am_model.GOLDEN, 2 * road, even
            yield am_model.GOLDEN, 2 * road + 1, odd


class HitStream:
    def __init__(self, configuration):
        self.configuration = configuration
        self.random = configuration.random
        self.targets = [road for road in configuration.plain if road not in configuration.single_roads]
        self.favoured = configuration.single_roads + [configuration.double_road]

    def _road_hit(self, road, layer):
        superstrip = self.configuration.patterns[road][layer]
        if superstrip == UNUSED:
            return self._noise(layer)
        return self.random.choice(self.configuration.strips_of[layer][superstrip])

    def _noise(self, layer):
        kind = self.random.random()
        if kind < 0.15 and self.configuration.unmapped_strips[layer]:
            return self.random.choice(self.configuration.unmapped_strips[layer])
        if kind < 0.3:
            return self.random.choice(self.configuration.reserved_strips[layer])
        superstrip = self.random.randrange(127)
        return self.random.choice(self.configuration.strips_of[layer][superstrip])

    def _pick(self, count):
        roads = self.random.sample(self.targets, count)
        if self.random.random() < 0.2:
            roads[0] = self.random.choice(self.favoured)
        return roads

    def _layers(self, matches):
        return set(self.random.sample(range(LAYERS), matches))

    # CROSSING KINDS
    # Every layer carries two hits, one per cycle, so each crossing is a full
    # load of 12 hits.
    def crossing(self):
        kind = self.random.choices(("two", "three", "family", "one", "none", "edge"), (70, 6, 6, 7, 6, 5))[0]
        plan = []

        if kind == "two":
            for road in self._pick(2):
                plan.append((road, self._layers(self.random.choice((6, 6, 5, 4)))))
        elif kind == "three":
            roads = self._pick(3)
            plan = [(roads[0], {0, 1, 2, 3}), (roads[1], {2, 3, 4, 5}), (roads[2], {0, 1, 4, 5})]
        elif kind == "family" and self.random.random() < 0.5:
            parent = self.random.choice(self.configuration.parents)
            plan = [(parent, set(range(LAYERS))), (self._pick(1)[0], self._layers(6))]
        elif kind == "family":
            parents = self.random.sample(self.configuration.parents, 2)
            plan = [(parent, set(range(LAYERS))) for parent in parents]
        elif kind == "one":
            plan = [(self._pick(1)[0], self._layers(6))]
        elif kind == "edge":
            first, second = self._pick(2)
            plan = [(first, self._layers(4)), (second, self._layers(3))]
        elif self.random.random() < 0.5:
            plan = [(self._pick(1)[0], self._layers(3))]

        cycles = [[0] * LAYERS, [0] * LAYERS]
        for layer in range(LAYERS):
            strips = [self._road_hit(road, layer) for road, layers in plan if layer in layers]
            while len(strips) < 2:
                strips.append(self._noise(layer))
            self.random.shuffle(strips)
            cycles[0][layer], cycles[1][layer] = strips
        return kind, cycles


def main():
    parser = argparse.ArgumentParser(description="Write the bench's vector files from the model.")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--crossings", type=int, default=300)
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    configuration = Configuration(generator)
    stream = HitStream(configuration)
    header = f"generated by model/gen_vectors.py --seed {arguments.seed} --crossings {arguments.crossings}"

    # CONFIGURATION
    chip = am_model.KemptenAm()
    config_words = []
    for target, address, data in configuration.writes():
        status = chip.ring_write(target, address, data)
        if status != am_model.DONE:
            raise SystemExit(f"write to target {target} address {address} gave status {status}")
        config_words.append(vectors.config_word(target, address, data))

    chip.ring_write(am_model.REGISTERS, am_model.CONTROL, 1)
    chip.scrub_pass()

    # HITS
    hit_words = []
    kinds = Counter()
    fired = Counter()
    for _ in range(arguments.crossings):
        kind, cycles = stream.crossing()
        kinds[kind] += 1
        dropped_before = chip.counters[am_model.DROPPED_ROADS]
        emitted = []
        for index, strips in enumerate(cycles):
            hit_words.append(vectors.hit_word(index == 0, 0x3F, strips))
            emitted += chip.cycle(index == 0, 0x3F, strips)
        fired[len(emitted) + chip.counters[am_model.DROPPED_ROADS] - dropped_before] += 1

    candidate_words = [vectors.candidate_word(c.crossing, c.road, c.word) for c in chip.candidate_log]
    status_words = [chip.register(register) for register in STATUS_REGISTERS]

    # FILES
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    vectors.write(out, vectors.CONFIG_FILE, header, config_words)
    vectors.write(out, vectors.HITS_FILE, header, hit_words)
    vectors.write(out, vectors.CANDS_FILE, header, candidate_words)
    vectors.write(out, vectors.STATUS_FILE, header, status_words, notes=(
        "registers 3 to 10 after one scrub pass with run set",
        "DOUBLE_ERRORS and SCRUB_PASSES grow by one with every further pass",
    ))

    singles = ", ".join(str(road) for road in configuration.single_roads)
    print(f"seed {arguments.seed}: {len(config_words)} writes, {arguments.crossings} crossings, {len(candidate_words)} candidates")
    print("firing roads per crossing: " + ", ".join(f"{count}: {fired[count]}" for count in sorted(fired)))
    print("crossing kinds: " + ", ".join(f"{kind} {kinds[kind]}" for kind in sorted(kinds)))
    print(f"single errors on roads {singles}, double error on road {configuration.double_road}")


if __name__ == "__main__":
    main()
