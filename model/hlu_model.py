"""Transaction-level reference model of Giewont-HLU."""

TILE = 32
LANES = 8
WORDS = 128
MACROS = 64
WINDOW = 60
WORD_MASK = (1 << 64) - 1


# tile layout

def bank_of(x, y):
    return 4 * (y % 2) + x % 4


def word_of(x, y):
    return 8 * (y // 2) + x // 4


def quad_pixel(quad, index):
    return 4 * (quad % 8) + index % 4, 2 * (quad // 8) + index // 4


def region_of(x, y):
    return 8 * (y // 4) + x // 4


def quad_region(quad):
    return 8 * (quad // 16) + quad % 8


# window and pixel requests

def clamp(value):
    return min(max(value, 0), TILE - 1)


def window_pixels(wave_x, wave_y):
    x0 = 8 * wave_x
    y0 = 4 * wave_y
    return [(clamp(x0 - 1 + index % 10), clamp(y0 - 1 + index // 10)) for index in range(WINDOW)]


def emission_order():
    return [10 * row + column
            for pair in range(3)
            for column in range(10)
            for row in (2 * pair, 2 * pair + 1)]


def pixel_requests(wave_x, wave_y):
    pixels = window_pixels(wave_x, wave_y)
    return [(index, bank_of(*pixels[index]), word_of(*pixels[index])) for index in emission_order()]


def window_regions(wave_x, wave_y):
    mask = 0
    for x, y in window_pixels(wave_x, wave_y):
        mask |= 1 << region_of(x, y)
    return mask


# conflict scheduler

def schedule(wave_x, wave_y, lookahead):
    pending = pixel_requests(wave_x, wave_y)
    beats = []
    while pending:
        bank_words = {}
        issued = []
        for request in pending[:lookahead]:
            if len(issued) == LANES:
                break
            index, bank, word = request
            if bank_words.setdefault(bank, word) == word:
                issued.append(request)
        pending = [request for request in pending if request not in issued]
        beats.append(sorted(index for index, _, _ in issued))
    return beats


def beats_per_position(lookahead):
    return {(wave_x, wave_y): len(schedule(wave_x, wave_y, lookahead))
            for wave_x in range(4) for wave_y in range(8)}


def check_beats(wave_x, wave_y, beats):
    errors = []
    pixels = window_pixels(wave_x, wave_y)
    if not 8 <= len(beats) <= WINDOW:
        errors.append(f"{len(beats)} beats")
    for number, lanes in enumerate(beats):
        if not 1 <= len(lanes) <= LANES:
            errors.append(f"beat {number}: {len(lanes)} lanes")
        if any(low >= high for low, high in zip(lanes, lanes[1:])):
            errors.append(f"beat {number}: indices not rising {lanes}")
        bank_words = {}
        for index in lanes:
            x, y = pixels[index]
            if bank_words.setdefault(bank_of(x, y), word_of(x, y)) != word_of(x, y):
                errors.append(f"beat {number}: two words of bank {bank_of(x, y)}")
    indices = sorted(index for lanes in beats for index in lanes)
    if indices != list(range(WINDOW)):
        errors.append("window indices not each returned once")
    return errors


# ordering rule

def allowed_values(wave_x, wave_y, writes, accepted, last, initial):
    tile = dict(initial)
    late = {}
    for edge, quad, mask, data in sorted(writes, key=lambda write: write[0]):
        if edge > last:
            break
        for index in range(8):
            if mask >> index & 1:
                pixel = quad_pixel(quad, index)
                if edge <= accepted:
                    tile[pixel] = data[index]
                else:
                    late.setdefault(pixel, set()).add(data[index])
    return [{tile.get(pixel)} | late.get(pixel, set()) for pixel in window_pixels(wave_x, wave_y)]


def check_load(returned, wave_x, wave_y, writes, accepted, last, initial=()):
    # A pixel absent from initial is undefined, so any value is allowed until a write is seen.
    allowed = allowed_values(wave_x, wave_y, writes, accepted, last, initial)
    pixels = window_pixels(wave_x, wave_y)
    errors = []
    first_lane = {}
    for index, value in enumerate(returned):
        if None not in allowed[index] and value not in allowed[index]:
            errors.append(f"index {index} pixel {pixels[index]}: {value:#x} not in {sorted(allowed[index])}")
        first_index, first_value = first_lane.setdefault(pixels[index], (index, value))
        if first_value != value:
            errors.append(f"indices {first_index} and {index} share pixel {pixels[index]} but differ")
    return errors


# dirty-region tracker

class DirtyTracker:
    def __init__(self):
        self.maps = [0, 0]
        self.counts = [0, 0]
        self.open = 0
        self.waiting = {}
        self.swaps = 0

    def load_wait(self, mask):
        if mask & self.maps[self.open]:
            return 2
        if mask & self.maps[1 - self.open]:
            return 1
        return 0

    def step(self, landed=(), write_region=None, load=None):
        for phase in landed:
            self.counts[phase] -= 1
        released = []

        closed = 1 - self.open
        if self.counts[closed] == 0:
            self.maps[closed] = 0
            self.open = closed
            self.swaps += 1
            for identifier in list(self.waiting):
                self.waiting[identifier] -= 1
                if self.waiting[identifier] == 0:
                    del self.waiting[identifier]
                    released.append(identifier)

        phase = None
        if write_region is not None:
            phase = self.open
            self.maps[phase] |= 1 << write_region
            self.counts[phase] += 1

        # checked after the mark, so a write in the same cycle counts as older
        if load is not None:
            identifier, mask = load
            wait = self.load_wait(mask)
            if wait:
                self.waiting[identifier] = wait
            else:
                released.append(identifier)
        return phase, released


# dispatch packets

WAVE, REGISTER_WRITE, REGISTER_READ = 1, 2, 3
REGISTER_DATA, MBIST_RESULT, ERROR = 3, 4, 15

REQUEST_FIELDS = {
    WAVE: {"core": (59, 57), "wave_x": (56, 55), "wave_y": (54, 52), "tag": (51, 44)},
    REGISTER_WRITE: {"register": (59, 52), "data": (31, 0)},
    REGISTER_READ: {"register": (59, 52)},
}

RESPONSE_FIELDS = {
    REGISTER_DATA: {"register": (59, 52), "data": (31, 0)},
    MBIST_RESULT: {"macro": (59, 54), "fail": (53, 53), "address": (52, 46), "count": (45, 38)},
    ERROR: {"offending_kind": (59, 56), "offending_bits": (55, 48)},
}


def bits(value, high, low):
    return value >> low & ((1 << high - low + 1) - 1)


def encode(table, kind, **fields):
    packet = kind << 60
    for name, (high, low) in table[kind].items():
        value = fields.pop(name, 0)
        if not 0 <= value < 1 << high - low + 1:
            raise ValueError(f"{name} = {value} does not fit {high}:{low}")
        packet |= value << low
    if fields:
        raise ValueError(f"no field {sorted(fields)} in kind {kind}")
    return packet


def decode(table, packet):
    kind = packet >> 60
    return kind, {name: bits(packet, high, low) for name, (high, low) in table.get(kind, {}).items()}


# configuration registers

HLU_ID, MBIST_CONTROL, MBIST_STATUS, MBIST_FAIL_LOW, MBIST_FAIL_HIGH, ERROR_COUNT = range(6)
ID_VALUE = 0x484C5501


class Dispatch:
    def __init__(self):
        self.running = False
        self.finished = False
        self.fails = 0
        self.error_count = 0
        self.waves = []

    def read(self, register):
        return {
            HLU_ID: ID_VALUE,
            MBIST_CONTROL: int(self.running),
            MBIST_STATUS: int(self.running) | int(self.finished) << 1 | int(self.fails != 0) << 2,
            MBIST_FAIL_LOW: self.fails & 0xFFFFFFFF,
            MBIST_FAIL_HIGH: self.fails >> 32,
            ERROR_COUNT: self.error_count,
        }[register]

    def handle(self, packet):
        """Responses to one request packet, or None while a wave packet must wait."""
        kind, fields = decode(REQUEST_FIELDS, packet)
        register = fields.get("register")

        if kind == WAVE:
            if self.running:
                return None
            self.waves.append((fields["core"], fields["wave_x"], fields["wave_y"], fields["tag"]))
            return []

        if kind == REGISTER_READ and register <= ERROR_COUNT:
            return [encode(RESPONSE_FIELDS, REGISTER_DATA, register=register, data=self.read(register))]

        if kind == REGISTER_WRITE and register == ERROR_COUNT:
            self.error_count = 0
            return []

        if kind == REGISTER_WRITE and register == MBIST_CONTROL:
            if fields["data"] & 1:
                self.running = True
            return []

        self.error_count = min(self.error_count + 1, 0xFFFF)
        return [encode(RESPONSE_FIELDS, ERROR, offending_kind=kind, offending_bits=bits(packet, 59, 52))]

    def finish_mbist(self, results):
        self.running = False
        self.finished = True
        self.fails = sum(fail << macro for macro, (fail, _, _) in enumerate(results))
        return result_packets(results)


# MBIST

STUCK_AT_0, STUCK_AT_1, INVERTED = "stuck-at-0", "stuck-at-1", "inverted"


def march_c_minus(words=WORDS):
    ascending = range(words)
    descending = range(words - 1, -1, -1)
    elements = [(ascending, "w0"), (ascending, "r0 w1"), (ascending, "r1 w0"),
                (descending, "r0 w1"), (descending, "r1 w0"), (ascending, "r0")]
    return [(operation[0] == "w", address, int(operation[1]))
            for order, operations in elements
            for address in order
            for operation in operations.split()]


class Memory:
    """64 macros of 128 words; faults act on the read data, each as (macro, address or None, bit, kind)."""

    def __init__(self, faults=()):
        self.words = [[0] * WORDS for _ in range(MACROS)]
        self.faults = list(faults)

    def write(self, macro, address, value):
        self.words[macro][address] = value

    def read(self, macro, address):
        value = self.words[macro][address]
        for fault_macro, fault_address, bit, kind in self.faults:
            if fault_macro == macro and fault_address in (None, address):
                if kind == STUCK_AT_0:
                    value &= ~(1 << bit)
                elif kind == STUCK_AT_1:
                    value |= 1 << bit
                else:
                    value ^= 1 << bit
        return value


def run_mbist(memory):
    results = [[0, 0, 0] for _ in range(MACROS)]
    for write, address, background in march_c_minus():
        word = WORD_MASK if background else 0
        for macro, result in enumerate(results):
            if write:
                memory.write(macro, address, word)
            elif memory.read(macro, address) != word:
                if not result[0]:
                    result[0] = 1
                    result[1] = address
                result[2] = min(result[2] + 1, 255)
    return [tuple(result) for result in results]


def result_packets(results):
    return [encode(RESPONSE_FIELDS, MBIST_RESULT, macro=macro, fail=fail, address=address, count=count)
            for macro, (fail, address, count) in enumerate(results)]


def mbist_cycles(spine_depth, pipeline_depth, queued_windows=0, beats_per_window=9):
    # Upper estimate: the result selects are not overlapped with the last operations.
    stages = {
        "launch decode": pipeline_depth,
        "hold down the spine": spine_depth,
        "ports stop": 2,
        "drain": queued_windows * beats_per_window + 7,
        "idle up the spine": spine_depth,
        "operations": len(march_c_minus()),
        "last operation down the spine": spine_depth,
        "last compare settled": 7,
        "select down the spine": spine_depth,
        "select to result": 2,
        "result up the spine": spine_depth,
        "result packets": MACROS,
        "response output": pipeline_depth,
    }
    return sum(stages.values()), stages
