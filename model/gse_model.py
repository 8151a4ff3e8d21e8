"""Bit-exact reference model of the Flesherton-GSE ghost suppressor."""

from dataclasses import dataclass

ROWS = 128
BINS = 64
LANES = 4
TILE_BEATS = 2048
MAX_TARGETS = 64
MAX_DETECTIONS = 256
STRONGEST = 16
TAPS = 16
KERNEL_WORDS = 128
DEADLINE = 1024
LADDER = (-7, -5, -3, -1, 1, 3, 5)

ID_VALUE = 0x47534502

ID = 0x00
THRESHOLD = 0x01
SIDELOBE = 0x02
TDM = 0x03
KERNEL_ADDR = 0x04
KERNEL_LOW = 0x05
KERNEL_HIGH = 0x06
KERNEL_STATUS = 0x07
TILES = 0x08
ITERATIONS = 0x09
FLAGGED = 0x0A
ERRORS = 0x0B

ERROR_SHORT = 1 << 0
ERROR_LONG = 1 << 1
ERROR_MISSING = 1 << 2
ERROR_OVERFLOW = 1 << 3
ERROR_UNTERMINATED = 1 << 4


class ModelError(Exception):
    pass


# Arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def magnitude(i, q):
    a, b = abs(i), abs(q)
    return (30 * max(a, b) + 15 * min(a, b)) >> 5


def offset_code(s, p):
    return sum(1 for m in LADDER if 8 * s >= m * p)


# Tile storage and search order

def storage(r, d):
    return r % 8, 16 * (r // 8) + d // 4, d % 4


def read_key(r, d):
    bank, address, lane = storage(r, d)
    return (address, bank, lane)


READ_ORDER = sorted(((r, d) for r in range(ROWS) for d in range(BINS)),
                    key=lambda position: read_key(*position))


# Kernels

def kernel_taps(kernel_words, dim, code):
    taps = []
    for w in range(TAPS // 2):
        word = kernel_words[64 * dim + 8 * code + w]
        for half in (word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF):
            taps.append((signed(half, 16), signed(half >> 16, 16)))
    return taps


def kernel_word(low_tap, high_tap):
    def half(tap):
        return (tap[0] & 0xFFFF) | (tap[1] & 0xFFFF) << 16
    return half(low_tap) | half(high_tap) << 32


def kernel_memory(range_kernels, doppler_kernels):
    words = []
    for kernels in (range_kernels, doppler_kernels):
        for code in range(8):
            taps = kernels[code]
            words += [kernel_word(taps[2 * w], taps[2 * w + 1]) for w in range(TAPS // 2)]
    return words


# Response and subtraction

def range_product(a, tap):
    ai, aq = a
    ki, kq = tap
    bi = saturate((ai * ki - aq * kq + 8192) >> 14, 18)
    bq = saturate((ai * kq + aq * ki + 8192) >> 14, 18)
    return bi, bq


def doppler_product(b, tap):
    bi, bq = b
    ki, kq = tap
    return (bi * ki - bq * kq + 8192) >> 14, (bi * kq + bq * ki + 8192) >> 14


def response(a, range_tap, doppler_tap):
    return doppler_product(range_product(a, range_tap), doppler_tap)


def window(r0, d0):
    for i in range(TAPS):
        row = r0 - 8 + i
        if 0 <= row < ROWS:
            for j in range(TAPS):
                yield i, j, row, (d0 - 8 + j) % BINS


def subtract(tile, r0, d0, a, range_taps, doppler_taps):
    products = [range_product(a, tap) for tap in range_taps]
    for i, j, row, d in window(r0, d0):
        ci, cq = doppler_product(products[i], doppler_taps[j])
        xi, xq = tile[row][d]
        tile[row][d] = (saturate(xi - ci, 16), saturate(xq - cq, 16))


# CLEAN loop

@dataclass(frozen=True)
class Target:
    iteration: int
    range: int
    doppler: int
    value: tuple
    magnitude: int
    kr: int
    kd: int


def search(magnitudes):
    best, best_position = -1, None
    for r, d in READ_ORDER:
        if magnitudes[r][d] > best:
            best, best_position = magnitudes[r][d], (r, d)
    return best_position, best


def neighbours(magnitudes, r, d):
    up = magnitudes[r - 1][d] if r > 0 else 0
    down = magnitudes[r + 1][d] if r < ROWS - 1 else 0
    left = magnitudes[r][(d - 1) % BINS]
    right = magnitudes[r][(d + 1) % BINS]
    return up, down, left, right


def clean_tile(tile, threshold, kernel_words, searches=None):
    tile = [list(row) for row in tile]
    magnitudes = [[magnitude(*sample) for sample in row] for row in tile]
    targets = []
    count = 0
    for iteration in range(MAX_TARGETS):
        (r, d), p = search(magnitudes)
        count += 1
        if p < threshold:
            break
        up, down, left, right = neighbours(magnitudes, r, d)
        kr = offset_code(down - up, p)
        kd = offset_code(right - left, p)
        a = tile[r][d]
        targets.append(Target(iteration, r, d, a, p, kr, kd))
        subtract(tile, r, d, a, kernel_taps(kernel_words, 0, kr), kernel_taps(kernel_words, 1, kd))
        for _, _, row, column in window(r, d):
            magnitudes[row][column] = magnitude(*tile[row][column])
    if searches is not None:
        searches.append(count)
    return tile, targets


# Ghost check

def strongest(targets):
    ranked = sorted(targets, key=lambda target: (-target.magnitude, target.iteration))
    return ranked[:STRONGEST]


# Doppler offsets of the TDM images for each transmitter count: the bins nearest
# to q * 64 / NTX for q from 1 to NTX - 1 (21 and 43 for three transmitters)
TDM_OFFSETS = {2: (32,), 3: (21, 43), 4: (16, 32, 48)}


def transmitters(ntx):
    return ntx if ntx in TDM_OFFSETS else 1


def tdm_offsets(ntx):
    return TDM_OFFSETS.get(ntx, ())


def ghost_images(targets, sr, sd, ntx):
    double, sidelobe, tdm = set(), set(), set()
    for target in targets:
        r, d = target.range, target.doppler
        if 2 * r < ROWS:
            double.add((2 * r, 2 * d % BINS))
        if sr:
            for row in (r + sr, r - sr):
                if 0 <= row < ROWS:
                    sidelobe.add((row, d))
        if sd:
            sidelobe.add((r, (d + sd) % BINS))
            sidelobe.add((r, (d - sd) % BINS))
        for offset in tdm_offsets(ntx):
            tdm.add((r, (d + offset) % BINS))
    return double, sidelobe, tdm


def near(detection, image):
    (rd, dd), (ri, di) = detection, image
    return abs(rd - ri) <= 1 and min((dd - di) % BINS, (di - dd) % BINS) <= 1


def ghost_flags(detection, strongest_targets, sr, sd, ntx):
    return tuple(any(near(detection, image) for image in images)
                 for images in ghost_images(strongest_targets, sr, sd, ntx))


# Stream packing

def pack_beat(samples):
    data = 0
    for lane, (i, q) in enumerate(samples):
        data |= ((i & 0xFFFF) | (q & 0xFFFF) << 16) << (32 * lane)
    return data


def unpack_beat(data):
    samples = []
    for lane in range(LANES):
        word = data >> (32 * lane)
        samples.append((signed(word, 16), signed(word >> 16, 16)))
    return samples


def tile_to_beats(tile):
    return [pack_beat(tile[b // 16][4 * (b % 16):4 * (b % 16) + 4]) for b in range(TILE_BEATS)]


def beats_to_tile(beats):
    tile = [[None] * BINS for _ in range(ROWS)]
    for b, data in enumerate(beats):
        for lane, sample in enumerate(unpack_beat(data)):
            tile[b // 16][4 * (b % 16) + lane] = sample
    return tile


def detection_position(data):
    return data & 0x7F, (data >> 8) & 0x3F


def header_record(number, targets, detections, errors):
    return (number & 0xFFFF) | targets << 16 | detections << 23 | errors << 32


def target_record(target):
    i, q = target.value
    return ((i & 0xFFFF) | (q & 0xFFFF) << 16 | target.range << 32 | target.doppler << 40
            | target.kr << 48 | target.kd << 52 | target.iteration << 56 | 1 << 62)


def detection_record(data, flags):
    record = data & ((1 << 48) - 1)
    for bit, flag in enumerate(flags):
        record |= int(flag) << (48 + bit)
    return record | 2 << 62


# Port-level model

@dataclass
class RingFrame:
    write: bool
    address: int
    data: int = 0
    wait: int = 0
    argument: int = 0


@dataclass
class TileBeat:
    data: int
    user: int
    last: bool
    wait: int = 0
    argument: int = 0


@dataclass
class DetBeat:
    data: int
    header: bool
    last: bool
    wait: int = 0
    argument: int = 0


@dataclass
class Beat:
    data: int
    user: int
    last: bool


@dataclass
class RingRead:
    data: int
    compare: bool = True


@dataclass
class TileReport:
    number: int
    errors: int
    targets: list
    detections: list
    flags: list
    config: tuple
    searches: int
    cleaned: list = None


@dataclass
class Expected:
    tile_out: list
    res_out: list
    ring_out: list
    tiles: list
    counters: dict
    unused_detection_beats: int


@dataclass
class TilePacket:
    number: int
    beats: list
    start: int

    @property
    def length(self):
        return len(self.beats)

    @property
    def errors(self):
        if self.length < TILE_BEATS:
            return ERROR_SHORT
        if self.length > TILE_BEATS:
            return ERROR_LONG
        return 0

    def tile_beats(self):
        beats = self.beats[:TILE_BEATS]
        return beats + [0] * (TILE_BEATS - len(beats))


# Positions on the timeline, relative to the phases of a tile. Offsets are
# core cycles after the phase began.
SETUP, LOAD, LOOP, DRAIN, END = range(5)
RING_CYCLE = 8
SEARCH_CYCLES = 256
REACTION = 8 * RING_CYCLE
CONFIG_MARGIN = 25 * RING_CYCLE + 200
KERNEL_CLEAR = 50 * RING_CYCLE
LATE = 1100
DETECTION_MARGIN = 128


@dataclass
class Position:
    tile: int
    phase: int
    offset: int = 0

    def key(self):
        return (self.tile, self.phase, self.offset)


@dataclass
class Counters:
    tiles: int = 0
    iterations: int = 0
    flagged: int = 0
    malformed: int = 0
    stale: int = 0
    dropped: int = 0
    missing: int = 0

    def errors(self):
        fields = (self.malformed, self.stale, self.dropped, self.missing)
        return sum(min(value, 255) << (8 * n) for n, value in enumerate(fields))

    def read(self, address):
        return {
            TILES: self.tiles & 0xFFFFFFFF,
            ITERATIONS: self.iterations & 0x7F,
            FLAGGED: self.flagged & 0xFFFFFFFF,
            ERRORS: self.errors(),
        }[address]


class Block:
    """Expected port traffic of gse for one case.

    The block is modelled as a sequence of tile slots. Ring frames and
    detection beats are placed against the slots through their wait kinds,
    and a ModelError is raised where a case leaves the outcome to the
    block's exact timing.
    """

    def __init__(self, ring, tile_in, det_in):
        self.ring = list(ring)
        self.tile_in = list(tile_in)
        self.det_in = list(det_in)
        self.packets = self.split_tiles()

    # Tile packets

    def split_tiles(self):
        packets, current, count = [], None, 0
        for beat in self.tile_in:
            if current is None:
                current = TilePacket(beat.user & 0xFFFF, [], count)
            current.beats.append(beat.data)
            count += 1
            if beat.last:
                packets.append(current)
                current = None
        if current is not None:
            raise ModelError("tile_in ends inside a packet")
        return packets

    def tile_in_position(self, count):
        for k, packet in enumerate(self.packets):
            end = packet.start + packet.length
            if packet.start < count < end:
                return Position(k, LOAD, count - packet.start)
            if count == end:
                return Position(k, LOOP if packet.errors == 0 else DRAIN, 0)
        raise ModelError(f"wait for {count} tile_in beats is never met")

    def anchor(self, wait, argument):
        if wait == 1:
            if argument <= 0:
                return None
            k = (argument - 1) // TILE_BEATS
            if k >= len(self.packets):
                raise ModelError(f"wait for {argument} tile_out beats is never met")
            return Position(k, DRAIN, argument - TILE_BEATS * k)
        if wait == 3:
            return self.tile_in_position(argument) if argument > 0 else None
        if wait == 4:
            return Position(len(self.packets), END)
        return None

    # Main sequence

    def run(self):
        self.counters = Counters()
        self.registers = {THRESHOLD: 0, SIDELOBE: 0, TDM: 1, KERNEL_ADDR: 0,
                          KERNEL_LOW: 0, KERNEL_HIGH: 0}
        self.config = (0, 0, 0, 1)
        self.config_updates = []
        self.kernels = [None] * KERNEL_WORDS
        self.kernel_updates = []
        self.pending = None
        self.kernel_dropped = 0
        self.uncertain = set()
        self.ring_out = []
        self.ring_index = 0
        self.ring_position = Position(-1, SETUP)
        self.searches = []
        self.det_index = 0
        self.check_setup()
        tile_out, res_out, reports = [], [], []

        for k, packet in enumerate(self.packets):
            self.advance_ring(k)
            self.apply_updates(k)
            report = self.process_tile(k, packet)
            reports.append(report)
            tile_out += self.drain(packet, report)
            res_out += self.results(report)
        self.advance_ring(len(self.packets) + 1)

        counters = {name: self.counters.read(address) for name, address in
                    (("TILES", TILES), ("ITERATIONS", ITERATIONS),
                     ("FLAGGED", FLAGGED), ("ERRORS", ERRORS))}
        return Expected(tile_out, res_out, self.ring_out, reports, counters,
                        len(self.det_in) - self.det_index)

    def check_setup(self):
        setup = next((n for n, frame in enumerate(self.ring) if frame.wait in (1, 3, 4)),
                     len(self.ring))
        if self.tile_in and (self.tile_in[0].wait, self.tile_in[0].argument) != (6, setup):
            raise ModelError(f"the first tile_in beat must wait (kind 6) for {setup} ring lines")
        self.advance_ring(0)
        if self.pending is not None:
            raise ModelError("the set-up must wait (kind 5) for its last kernel write")

    def apply_updates(self, k):
        for tile, values in self.config_updates:
            if tile <= k:
                self.config = values
        self.config_updates = [update for update in self.config_updates if update[0] > k]
        for tile, address, word in self.kernel_updates:
            if tile <= k:
                self.kernels[address] = word
        self.kernel_updates = [update for update in self.kernel_updates if update[0] > k]

    # Ring

    def advance_ring(self, limit):
        while self.ring_index < len(self.ring):
            frame = self.ring[self.ring_index]
            position = self.frame_position(frame)
            if position.tile >= limit and position.phase != END:
                return
            if position.phase == END and limit <= len(self.packets):
                return
            self.ring_position = position
            self.ring_frame(frame, position)
            self.ring_index += 1

    def frame_position(self, frame):
        previous = self.ring_position
        anchor = self.anchor(frame.wait, frame.argument)
        if frame.wait >= 6:
            raise ModelError(f"wait kind {frame.wait} is not valid on the ring")
        if anchor is not None and anchor.key() > previous.key():
            return anchor
        delay = RING_CYCLE * (1 + (frame.argument if frame.wait == 2 else 0))
        return Position(previous.tile, previous.phase, previous.offset + delay)

    def loop_cycles(self, k):
        return self.searches[k] * SEARCH_CYCLES if self.packets[k].errors == 0 else 0

    def clearance(self, position):
        """Core cycles left between a ring event and the next tile's first beat."""
        k = position.tile
        if position.phase == LOAD:
            rest = self.packets[k].length - position.offset
            return rest + self.loop_cycles(k) + TILE_BEATS
        if position.phase == LOOP:
            return self.loop_cycles(k) - position.offset - REACTION + TILE_BEATS
        if position.phase == DRAIN:
            return TILE_BEATS - position.offset - REACTION
        return None

    def clear_key(self):
        """Earliest point at which the pending kernel write has surely cleared."""
        start = self.pending
        if start.phase == LOOP:
            return (start.tile, DRAIN, KERNEL_CLEAR)
        return (start.tile, start.phase, start.offset + KERNEL_CLEAR)

    def pending_state(self, position):
        """True or False, or None where the block's timing decides."""
        start = self.pending
        if start is None:
            return False
        if start.phase == LOOP and position.tile == start.tile and position.phase == LOOP:
            if position.offset + REACTION < self.loop_cycles(start.tile):
                return True
        return False if position.key() >= self.clear_key() else None

    def ring_frame(self, frame, position):
        if frame.wait == 5:
            if self.pending is not None and position.key() < self.clear_key():
                position = Position(*self.clear_key())
                self.ring_position = position
            self.pending = None
        address = frame.address & 0xFF
        if frame.write:
            self.ring_write(address, frame.data & 0xFFFFFFFF, position)
        else:
            self.ring_out.append(self.ring_read(address, position))

    def ring_write(self, address, data, position):
        masks = {THRESHOLD: 0xFFFF, SIDELOBE: 0x3F7F, TDM: 0x7, KERNEL_ADDR: 0x7F,
                 KERNEL_LOW: 0xFFFFFFFF}
        if address in masks:
            self.registers[address] = data & masks[address]
            if address in (KERNEL_ADDR, KERNEL_LOW):
                # The interface leaves open whether these take a write while a
                # kernel write is pending, so such a value is not compared.
                if self.pending_state(position) is False:
                    self.uncertain.discard(address)
                else:
                    self.uncertain.add(address)
            if address in (THRESHOLD, SIDELOBE, TDM):
                self.config_write(position)
        elif address == KERNEL_HIGH:
            state = self.pending_state(position)
            if state is None:
                raise ModelError("KERNEL_HIGH written while the pending bit is uncertain")
            if state:
                self.kernel_dropped = min(self.kernel_dropped + 1, 255)
                return
            self.registers[KERNEL_HIGH] = data
            self.kernel_write(position)

    def next_tile(self, position, clearance_needed, what):
        if position.phase == SETUP:
            return 0
        if position.phase == END:
            return len(self.packets) + 1
        if position.phase == LOAD and what == "kernel":
            raise ModelError("kernel write during a tile load may apply to either tile")
        clearance = self.clearance(position)
        if clearance < clearance_needed:
            raise ModelError(f"{what} write too close to the start of tile {position.tile + 1}")
        return position.tile + 1

    def config_write(self, position):
        tile = self.next_tile(position, CONFIG_MARGIN, "configuration")
        sidelobe = self.registers[SIDELOBE]
        values = (self.registers[THRESHOLD], sidelobe & 0x7F, (sidelobe >> 8) & 0x3F,
                  self.registers[TDM])
        if tile == 0:
            self.config = values
        else:
            self.config_updates.append((tile, values))

    def kernel_write(self, position):
        if self.uncertain:
            raise ModelError("kernel write from uncertain KERNEL_ADDR or KERNEL_LOW values")
        if position.phase == LOOP:
            if position.offset + REACTION >= self.loop_cycles(position.tile):
                raise ModelError("kernel write too close to the end of the loop")
        tile = self.next_tile(position, KERNEL_CLEAR + 200, "kernel")
        address = self.registers[KERNEL_ADDR]
        word = self.registers[KERNEL_HIGH] << 32 | self.registers[KERNEL_LOW]
        if tile == 0:
            self.kernels[address] = word
        else:
            self.kernel_updates.append((tile, address, word))
        self.pending = position

    def ring_read(self, address, position):
        if address == ID:
            return RingRead(ID_VALUE)
        if address in self.registers:
            return RingRead(self.registers[address], address not in self.uncertain)
        if address == KERNEL_STATUS:
            state = self.pending_state(position)
            if state is None:
                raise ModelError("KERNEL_STATUS read while the pending bit is uncertain")
            return RingRead(int(state) | self.kernel_dropped << 8)
        if address in (TILES, ITERATIONS, FLAGGED, ERRORS):
            if position.phase == SETUP:
                return RingRead(0)
            if position.phase == END:
                return RingRead(self.counters.read(address))
            raise ModelError("status read in the middle of a case")
        return RingRead(0)

    # Detections

    def det_position(self, beat):
        if beat.wait in (5, 6) or beat.wait > 6:
            raise ModelError(f"wait kind {beat.wait} is not valid on det_in")
        return self.anchor(beat.wait, beat.argument)

    def det_time(self, k, beat, time):
        """Cycle after the tile's first beat at which the beat is taken, or None when late."""
        anchor = self.det_position(beat)
        if beat.wait == 2:
            time += beat.argument
        if anchor is None or anchor.tile < k:
            return time + 1
        if anchor.tile > k:
            return None
        packet = self.packets[k]
        if anchor.phase == LOAD:
            return max(time + 1, anchor.offset)
        if anchor.phase == LOOP or (anchor.phase == DRAIN and anchor.offset == 0
                                     and packet.errors):
            return max(time + 1, packet.length + anchor.offset)
        if anchor.offset >= LATE:
            return None
        raise ModelError(f"detection beat {self.det_index} waits for a point near the deadline")

    def deadline(self, k):
        packet = self.packets[k]
        return packet.length + self.loop_cycles(k) + DEADLINE - DETECTION_MARGIN

    def take_detections(self, k, number):
        """Settle the detections of tile k. Returns (errors, stored beats)."""
        time = 0
        while self.det_index < len(self.det_in):
            beat = self.det_in[self.det_index]
            when = self.det_time(k, beat, time)
            if when is None:
                break
            if not beat.header:
                self.det_index += 1
                time = when
                continue
            difference = signed((beat.data & 0xFFFF) - number, 16)
            if difference > 0:
                break
            self.det_index += 1
            time = when
            if difference == 0:
                return self.store_packet(k, beat, time)
            time = self.skip_packet(k, beat.last, time)
            self.counters.stale += 1
        return ERROR_MISSING, []

    def skip_packet(self, k, last, time):
        while not last and self.det_index < len(self.det_in):
            beat = self.det_in[self.det_index]
            if beat.header:
                break
            when = self.det_time(k, beat, time)
            if when is not None:
                time = when
            self.det_index += 1
            last = beat.last
        return time

    def store_packet(self, k, header, time):
        errors = 0
        stored = []
        last = header.last
        while not last:
            if self.det_index >= len(self.det_in):
                raise ModelError("detection packet is still open at the end of det_in")
            beat = self.det_in[self.det_index]
            if beat.header:
                errors |= ERROR_UNTERMINATED
                break
            when = self.det_time(k, beat, time)
            if when is None:
                # Open at the deadline: the tile loses its detections and the
                # rest of the packet goes as a stale one.
                self.skip_packet(k, False, time)
                self.counters.stale += 1
                return ERROR_MISSING, []
            time = when
            self.det_index += 1
            last = beat.last
            if len(stored) < MAX_DETECTIONS:
                stored.append(beat.data)
            else:
                errors |= ERROR_OVERFLOW
                self.counters.dropped += 1
        if time > self.deadline(k):
            raise ModelError(f"detection packet of tile {k} ends too close to its deadline")
        return errors, stored

    # Tile slot

    def process_tile(self, k, packet):
        threshold, sr, sd, ntx = self.config
        errors = packet.errors
        targets, cleaned, searches = [], None, []
        if errors == 0:
            if any(word is None for word in self.kernels):
                raise ModelError(f"tile {k} is cleaned before every kernel word is written")
            tile = beats_to_tile(packet.beats)
            cleaned, targets = clean_tile(tile, threshold, self.kernels, searches)
        self.searches.append(searches[0] if searches else 0)

        detection_errors, stored = self.take_detections(k, packet.number)
        errors |= detection_errors
        chosen = strongest(targets)
        flags = [ghost_flags(detection_position(data), chosen, sr, sd, ntx) for data in stored]

        counters = self.counters
        counters.tiles += 1
        counters.iterations = len(targets)
        counters.flagged += sum(1 for flag in flags if any(flag))
        counters.malformed += bool(errors & (ERROR_SHORT | ERROR_LONG))
        counters.missing += bool(errors & ERROR_MISSING)
        return TileReport(packet.number, errors, targets, stored, flags,
                          self.config, self.searches[-1], cleaned)

    def drain(self, packet, report):
        beats = tile_to_beats(report.cleaned) if report.cleaned else packet.tile_beats()
        return [Beat(data, packet.number, b == TILE_BEATS - 1) for b, data in enumerate(beats)]

    def results(self, report):
        records = [header_record(report.number, len(report.targets),
                                 len(report.detections), report.errors)]
        records += [target_record(target) for target in report.targets]
        records += [detection_record(data, flag)
                    for data, flag in zip(report.detections, report.flags)]
        return [Beat(data, n == 0, n == len(records) - 1) for n, data in enumerate(records)]

