from dataclasses import dataclass, field

from model import secded

LAYERS = 6
ROAD_COUNT = 256
BANK_COUNT = 4
UNUSED = 127
COUNTER_MAX = 0xFFFF

# RING TARGETS
GOLDEN = 6
CANDIDATES = 7
REGISTERS = 8
TARGET_SIZE = {0: 1024, 1: 1024, 2: 1024, 3: 1024, 4: 1024, 5: 1024, GOLDEN: 512, CANDIDATES: 256, REGISTERS: 16}

# REGISTERS
CONTROL = 0
THRESHOLD = 1
STATUS = 2
PHASE_ERRORS = 3
PARITY_ERRORS = 4
DROPPED_ROADS = 5
REFUSED_WRITES = 6
CORRECTED = 7
DOUBLE_ERRORS = 8
DOUBLE_ROAD = 9
SCRUB_PASSES = 10
ID = 15
COUNTERS = (PHASE_ERRORS, PARITY_ERRORS, DROPPED_ROADS, REFUSED_WRITES, CORRECTED, DOUBLE_ERRORS, SCRUB_PASSES)
READ_ONLY = (STATUS, DOUBLE_ROAD, ID, 11, 12, 13, 14)

# FRAME STATUS CODES
DONE = 0x01
REFUSED_RUN = 0x02
BAD_COMMAND = 0x06
CUT = 0x07

UNUSED_ROAD = (UNUSED,) * LAYERS


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Candidate:
    crossing: int
    road: int
    word: int

    def data(self):
        return self.crossing << 40 | self.road << 32 | self.word


@dataclass
class Crossing:
    number: int
    accepted: bool
    hits: list = field(default_factory=list)    # (layer, strip)
    cycles: int = 0


class KemptenAm:
    def __init__(self, roads=64):
        self.roads = roads

        # SRAM and pattern flop contents, None until written
        self.maps = [[None] * 1024 for _ in range(LAYERS)]
        self.golden = [None] * 512
        self.candidates = [None] * ROAD_COUNT
        self.bank = [None] * ROAD_COUNT

        self.candidate_log = []
        self.crossing_log = []
        self.reset()

    # CORE RESET
    def reset(self):
        self.run = False
        self.threshold = 4
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.double_road = 0
        self.held = None
        self.reset_mark = True
        self.gate_open = False
        self.aligned = False
        self.phase_first = True
        self.number = 0
        self.current = None

    def _count(self, counter, amount=1):
        self.counters[counter] = min(COUNTER_MAX, self.counters[counter] + amount)

    # RING ACCESS
    def ring_write(self, target, address, data):
        if target not in TARGET_SIZE or not 0 <= address < TARGET_SIZE[target]:
            return BAD_COMMAND
        if target == REGISTERS and address in READ_ONLY:
            return BAD_COMMAND

        data &= 0xFFFF_FFFF
        if target == REGISTERS and address == CONTROL:
            self._write_control(data)
            return DONE

        if self.run:
            self._count(REFUSED_WRITES)
            return REFUSED_RUN

        if target < LAYERS:
            self.maps[target][address] = data & 0xFF
        elif target == GOLDEN:
            return self._write_golden(address, data)
        elif target == CANDIDATES:
            self.candidates[address] = data
        elif address == THRESHOLD:
            self.threshold = data & 0x7
        else:
            self.counters[address] = 0
        return DONE

    def _write_control(self, data):
        run = bool(data & 1)
        if run and not self.run:
            self.gate_open = False
        self.run = run

    # An odd word is cut while the reset mark is set, because it could complete
    # a pair whose even word a core reset dropped.
    def _write_golden(self, address, data):
        if address & 1 == 0:
            self.held = (address, data)
            self.reset_mark = False
            return DONE

        if self.reset_mark:
            return CUT

        if self.held is not None and self.held[0] == address - 1:
            self.golden[address - 1] = self.held[1]
            self.held = None
        self.golden[address] = data
        return DONE

    def ring_read(self, target, address):
        if target not in TARGET_SIZE or not 0 <= address < TARGET_SIZE[target]:
            return BAD_COMMAND, 0

        if target < LAYERS:
            value = self.maps[target][address]
        elif target == GOLDEN:
            value = self.golden[address]
        elif target == CANDIDATES:
            value = self.candidates[address]
        else:
            value = self.register(address)

        if value is None:
            raise ModelError(f"target {target} address {address} was never written")
        return DONE, value

    def register(self, address):
        if address == CONTROL:
            return int(self.run)
        if address == THRESHOLD:
            return self.threshold
        if address == STATUS:
            return int(self.run) | int(self.gate_open) << 1 | int(self.aligned) << 2 | int(self.held is not None) << 3
        if address in COUNTERS:
            return self.counters[address]
        if address == DOUBLE_ROAD:
            return self.double_road
        if address == ID:
            return 0x4B41_0000 | self.roads
        return 0

    # SCRUBBER
    def scrub_pass(self):
        for road in range(ROAD_COUNT):
            self._scrub_road(road)
        self._count(SCRUB_PASSES)
        self.gate_open = True

    def _scrub_road(self, road):
        even = self.golden[2 * road]
        odd = self.golden[2 * road + 1]
        if even is None or odd is None:
            self._send(road, None)
            return

        result = secded.decode(even | odd << 32)

        if result.kind == "double":
            self._count(DOUBLE_ERRORS)
            self.double_road = 0x100 | road
            self._send(road, UNUSED_ROAD)
            return

        # Only the word that held the error is written back. A correction in
        # the odd word also clears its unused bits W[63:49].
        if result.kind == "single":
            if result.error_bit < 32:
                self.golden[2 * road] = result.word & 0xFFFF_FFFF
            else:
                self.golden[2 * road + 1] = result.word >> 32 & 0x1FFFF
            self._count(CORRECTED)

        self._send(road, secded.unpack_pattern(result.pattern))

    def _send(self, road, superstrips):
        if road % 64 < self.roads:
            self.bank[road] = superstrips

    # HIT INPUT
    def cycle(self, first, valid, strips):
        emitted = []
        hits = [(layer, strips[layer]) for layer in range(LAYERS) if valid >> layer & 1]

        if not self.aligned:
            if not first:
                return emitted
            self.aligned = True
            self.number = 0
            self._start(accepted=True)
            self.current.hits.extend(hits)
            self.phase_first = False
            return emitted

        if self.phase_first:
            self.number = (self.number + 1) % 256
            self._start(accepted=bool(first))
            if not first:
                self._count(PHASE_ERRORS)
            self.current.hits.extend(hits)
            self.phase_first = False
            return emitted

        self.current.hits.extend(hits)
        self.current.cycles += 1
        if first:
            self._count(PHASE_ERRORS)
            self.current.accepted = False
            return emitted

        emitted = self._judge(self.current)
        self.current = None
        self.phase_first = True
        return emitted

    def _start(self, accepted):
        self.current = Crossing(self.number, accepted and self.run and self.gate_open, cycles=1)

    # ROAD MATCHING
    def superstrip(self, layer, strip):
        word = self.maps[layer][strip]
        if word is None:
            raise ModelError(f"map of layer {layer} has no word at strip {strip}")
        if not word & 0x80 or word & 0x7F == UNUSED:
            return None
        return word & 0x7F

    def firing_roads(self, hits):
        seen = [set() for _ in range(LAYERS)]
        for layer, strip in hits:
            superstrip = self.superstrip(layer, strip)
            if superstrip is not None:
                seen[layer].add(superstrip)

        if not 1 <= self.threshold <= 6:
            return []

        firing = []
        for road in range(ROAD_COUNT):
            if road % 64 >= self.roads:
                continue
            pattern = self.bank[road]
            if pattern is None:
                raise ModelError(f"road {road} has no known pattern in its bank")
            matches = sum(1 for layer in range(LAYERS) if pattern[layer] in seen[layer])
            if matches >= self.threshold:
                firing.append(road)
        return firing

    def _judge(self, crossing):
        self.crossing_log.append(crossing)
        if not crossing.accepted:
            return []

        firing = self.firing_roads(crossing.hits)
        if len(firing) > 2:
            self._count(DROPPED_ROADS, len(firing) - 2)

        emitted = []
        for road in firing[:2]:
            word = self.candidates[road]
            if word is None:
                raise ModelError(f"candidate table has no word for road {road}")
            emitted.append(Candidate(crossing.number, road, word))
        self.candidate_log.extend(emitted)
        return emitted
