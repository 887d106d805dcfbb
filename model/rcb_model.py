# ============================================================================
# rcb_model.py : Cullera-RCB transaction-level reference model
# ============================================================================

import math

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDRESS_ID           = 0x00
ADDRESS_CTRL         = 0x01
ADDRESS_STATUS       = 0x02
ADDRESS_EVENTS       = 0x03
ADDRESS_IRQ_ENABLE   = 0x04
ADDRESS_LEVELS       = 0x05
ADDRESS_START_PERIOD = 0x06
ADDRESS_BIN_STEP     = 0x07
ADDRESS_THRESH       = 0x08
ADDRESS_FRAME        = 0x0C
ADDRESS_SUBFRAME     = 0x0D
ADDRESS_ESTIMATE     = 0x0E
ADDRESS_ENTRY        = 0x10
ADDRESS_DETECT       = 0x14
ADDRESS_DETECT_MAG   = 0x18

CTRL_START = 0x1
CTRL_STOP  = 0x2

EVENT_DETECT        = 0x01
EVENT_STREAM_DONE   = 0x02
EVENT_FRAME_ERROR   = 0x04
EVENT_CONFIG_ERROR  = 0x08
EVENT_START_SKIPPED = 0x10
EVENT_SCREEN_ONLY   = 0x20
EVENT_WRITE_IGNORED = 0x40
EVENT_SEARCH_END    = 0x80

PHASE_IDLE    = 0
PHASE_INPUT   = 1
PHASE_DISCARD = 4

RESET_LEVELS       = 0x6543
RESET_START_PERIOD = 8

ENTRY_VALID    = 1 << 28
ENTRY_HAS_SLOT = 1 << 29
ENTRY_SLOT     = 1 << 30
DETECT_STREAMED = 1 << 31

CONFIGURATION_BITS = {
    ADDRESS_LEVELS:       0xFFFF,
    ADDRESS_START_PERIOD: 0x1FF,
    ADDRESS_BIN_STEP:     0xFFFF,
    ADDRESS_THRESH + 0:   0xFFFFFF,
    ADDRESS_THRESH + 1:   0xFFFFFF,
    ADDRESS_THRESH + 2:   0xFFFFFF,
    ADDRESS_THRESH + 3:   0xFFFFFF,
}

ENTRIES       = 4
SLOTS         = 2
MAX_SUBFRAME  = 432
PHASE_MODULUS = 1 << 16


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def differential_product(current, previous):
    a, b = current
    c, d = previous
    return a * c + b * d, b * c - a * d


def narrow_sum(total):
    return round_shift(total, 9)


def magnitude(x, y):
    larger = max(abs(x), abs(y))
    smaller = min(abs(x), abs(y))
    return larger + ((3 * smaller + 4) >> 3)


def weight(count):
    # Exact integer form of floor(1024 / sqrt(m) + 0.5), so no float rounding
    # can move a score.
    root = math.isqrt((2048 * 2048) // count)
    return (root + 1) // 2


CORDIC_ANGLES = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)
                 for i in range(12)]


def cordic_angle(x, y):
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if not (-(1 << 25) <= x < (1 << 25) and -(1 << 25) <= y < (1 << 25)):
            raise ModelError("CORDIC operand beyond 26 bits")
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return z % PHASE_MODULUS


QUARTER_TABLE = [math.floor(511 * math.sin(math.pi * k / 512) + 0.5) for k in range(257)]


def phasor(theta):
    index = ((theta + 32) >> 6) % 1024
    quadrant = index >> 8
    k = index & 0xFF
    rising = QUARTER_TABLE[k]
    falling = QUARTER_TABLE[256 - k]
    if quadrant == 0:
        return falling, rising
    if quadrant == 1:
        return -rising, falling
    if quadrant == 2:
        return -falling, -rising
    return rising, -falling


def derotate(sample, cosine, sine):
    a, b = sample
    return (a * cosine + b * sine + 256) >> 9, (b * cosine - a * sine + 256) >> 9


def level_fields(levels):
    return [(levels >> (4 * position)) & 0xF for position in range(4)]


def config_valid(levels, start_period):
    enabled = [field for field in level_fields(levels) if field]
    if not enabled or start_period == 0:
        return False
    if any(field > 8 for field in enabled):
        return False
    return all(low < high for low, high in zip(enabled, enabled[1:]))


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class Entry:
    def __init__(self, start, slot):
        self.start = start
        self.count = 0
        self.sum_i = 0
        self.sum_q = 0
        self.slot = slot

    def register(self):
        value = (self.start & 0xFFFF) | (self.count << 16) | ENTRY_VALID
        if self.slot is not None:
            value |= ENTRY_HAS_SLOT | (self.slot << 30)
        return value


class RcbModel:
    def __init__(self, bins=3):
        if not 3 <= bins <= 5:
            raise ModelError("BINS must be 3 to 5")
        self.bins = bins
        self.stream = []
        self.log = []
        self.saturations = {"positive": 0, "negative": 0}
        self.reset()

    def reset(self):
        self.irq_enable = 0
        self.levels = RESET_LEVELS
        self.start_period = RESET_START_PERIOD
        self.bin_step = 0
        self.thresholds = [0, 0, 0, 0]
        self.events = 0
        self.busy = False
        self.discarding = False
        self.clear_search()

    def clear_search(self):
        self.ended = False
        self.subframe = 0
        self.frame_length = 0
        self.frame_cause = 0
        self.index = 0
        self.current = []
        self.previous = []
        self.estimate = 0
        self.entries = [None] * ENTRIES
        self.slot_owner = [None] * SLOTS
        self.theta = [[0] * self.bins for _ in range(SLOTS)]
        self.accumulators = [[None] * self.bins for _ in range(SLOTS)]
        self.entry_view = [0] * ENTRIES
        self.entry_released = [False] * ENTRIES
        self.slot_view = 0
        self.detect = [0] * ENTRIES
        self.detect_mag = [0] * ENTRIES

    @property
    def irq(self):
        return (self.events & self.irq_enable) != 0

    @property
    def phase(self):
        if not self.busy:
            return PHASE_IDLE
        if self.discarding:
            return PHASE_DISCARD
        return PHASE_INPUT

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def write(self, address, data):
        address &= 0xFF
        data &= 0xFFFFFFFF

        if address == ADDRESS_CTRL:
            # START and STOP in one write are both judged against the state
            # before the write.
            searching = self.busy
            if data & CTRL_STOP and searching:
                self.stop()
            if data & CTRL_START:
                if searching:
                    self.events |= EVENT_WRITE_IGNORED
                else:
                    self.start()
        elif address == ADDRESS_EVENTS:
            self.events &= ~data & 0xFF
        elif address == ADDRESS_IRQ_ENABLE:
            self.irq_enable = data & 0xFF
        elif address in CONFIGURATION_BITS:
            if self.busy:
                self.events |= EVENT_WRITE_IGNORED
                return
            value = data & CONFIGURATION_BITS[address]
            if address == ADDRESS_LEVELS:
                self.levels = value
            elif address == ADDRESS_START_PERIOD:
                self.start_period = value
            elif address == ADDRESS_BIN_STEP:
                self.bin_step = value
            else:
                self.thresholds[address - ADDRESS_THRESH] = value

    def read(self, address):
        address &= 0xFF
        if address == ADDRESS_ID:
            return 0x52430100 | self.bins
        if address == ADDRESS_STATUS:
            return int(self.busy) | (self.slot_view << 2) | (self.phase << 4)
        if address == ADDRESS_EVENTS:
            return self.events
        if address == ADDRESS_IRQ_ENABLE:
            return self.irq_enable
        if address == ADDRESS_LEVELS:
            return self.levels
        if address == ADDRESS_START_PERIOD:
            return self.start_period
        if address == ADDRESS_BIN_STEP:
            return self.bin_step
        if ADDRESS_THRESH <= address < ADDRESS_THRESH + 4:
            return self.thresholds[address - ADDRESS_THRESH]
        if address == ADDRESS_FRAME:
            return self.frame_length | (self.frame_cause << 16)
        if address == ADDRESS_SUBFRAME:
            return self.subframe & 0xFFFF
        if address == ADDRESS_ESTIMATE:
            return self.estimate
        if ADDRESS_ENTRY <= address < ADDRESS_ENTRY + ENTRIES:
            return self.entry_view[address - ADDRESS_ENTRY]
        if ADDRESS_DETECT <= address < ADDRESS_DETECT + ENTRIES:
            return self.detect[address - ADDRESS_DETECT]
        if ADDRESS_DETECT_MAG <= address < ADDRESS_DETECT_MAG + ENTRIES:
            return self.detect_mag[address - ADDRESS_DETECT_MAG]
        return 0

    def defined_bits(self, address):
        # The documents leave open which slots STATUS shows after a search has
        # ended, and the fields other than VALID of a released entry.
        address &= 0xFF
        if address == ADDRESS_STATUS and self.ended:
            return 0xFFFFFFF3
        if ADDRESS_ENTRY <= address < ADDRESS_ENTRY + ENTRIES:
            if self.entry_released[address - ADDRESS_ENTRY]:
                return ENTRY_VALID
        return 0xFFFFFFFF

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------

    def start(self):
        if not config_valid(self.levels, self.start_period):
            self.events |= EVENT_CONFIG_ERROR
            return
        self.clear_search()
        self.busy = True

    def stop(self):
        if self.discarding:
            return
        if self.index > 0:
            self.discarding = True
            self.current = []
            self.index = 0
        else:
            self.end_search()

    def end_search(self):
        self.ended = True
        self.busy = False
        self.discarding = False
        self.events |= EVENT_SEARCH_END

    # ------------------------------------------------------------------------
    # RE intake and framing
    # ------------------------------------------------------------------------

    def accept_re(self, i, q, sof, eof):
        if not self.busy:
            raise ModelError("RE offered while no search is active")
        if not (-128 <= i <= 127 and -128 <= q <= 127):
            raise ModelError("RE component beyond 8 bits")

        if self.discarding:
            if eof:
                self.end_search()
            return

        count = self.index
        length = self.frame_length if self.subframe > 0 else MAX_SUBFRAME
        if count == 0 and not sof:
            cause = 1
        elif count > 0 and sof:
            cause = 2
        elif eof and self.subframe > 0 and count + 1 != length:
            cause = 3
        elif not eof and count + 1 == length:
            cause = 4
        else:
            cause = 0

        if cause:
            self.frame_cause = cause
            self.events |= EVENT_FRAME_ERROR
            self.current = []
            self.index = 0
            if eof:
                self.end_search()
            else:
                self.discarding = True
            return

        self.current.append((i, q))
        self.index += 1
        if eof:
            self.finish_subframe()

    # ------------------------------------------------------------------------
    # Subframe processing
    # ------------------------------------------------------------------------

    def finish_subframe(self):
        n = self.subframe
        samples = self.current
        length = len(samples)
        if n == 0:
            self.frame_length = length
        fields = level_fields(self.levels)
        last_field = max(position for position in range(4) if fields[position])
        record = {"n": n, "passing": [], "streamed": None, "winner": None,
                  "candidates": [], "opened": None, "skipped": False,
                  "screen_only": False, "released": []}

        # differential sum
        if n >= 1:
            total_i = 0
            total_q = 0
            for current, previous in zip(samples, self.previous):
                product_i, product_q = differential_product(current, previous)
                total_i += product_i
                total_q += product_q
            difference = (narrow_sum(total_i), narrow_sum(total_q))
            record["difference"] = difference
            record["sum"] = (total_i, total_q)

            for entry in self.entries:
                if entry is not None and entry.start < n:
                    entry.sum_i += difference[0]
                    entry.sum_q += difference[1]
                    entry.count += 1

        # level tests
        passing = []
        releasing = []
        for index, entry in enumerate(self.entries):
            if entry is None:
                continue
            for position, field in enumerate(fields):
                if field == 0 or entry.count != (1 << field) - 1:
                    continue
                value = magnitude(entry.sum_i, entry.sum_q)
                if position == last_field:
                    releasing.append(index)
                if value >= self.thresholds[position]:
                    passing.append((index, position, value))
        record["passing"] = passing

        # winner and estimate
        best_score = -1
        for index, entry in enumerate(self.entries):
            if entry is None or entry.count < 1:
                continue
            value = magnitude(entry.sum_i, entry.sum_q)
            score = value * weight(entry.count)
            record["candidates"].append((index, entry.count, value, score))
            if score > best_score:
                best_score = score
                record["winner"] = index
        if record["winner"] is not None:
            winner = self.entries[record["winner"]]
            self.estimate = cordic_angle(winner.sum_i, winner.sum_q)
        record["estimate"] = self.estimate

        # stream choice
        chosen = None
        for index, position, value in passing:
            slot = self.entries[index].slot
            if slot is None:
                continue
            if chosen is None or value > chosen[2] or (value == chosen[2] and slot < chosen[3]):
                chosen = (index, position, value, slot)

        # detect records
        for index, position, value in passing:
            entry = self.entries[index]
            word = (n & 0xFFFF) | (position << 16) | ENTRY_VALID
            if entry.slot is not None:
                word |= ENTRY_HAS_SLOT | (entry.slot << 30)
            if chosen is not None and chosen[0] == index:
                word |= DETECT_STREAMED
            self.detect[index] = word
            self.detect_mag[index] = value
            self.events |= EVENT_DETECT

        # new start candidate
        if n % self.start_period == 0:
            free = [index for index in range(ENTRIES) if self.entries[index] is None]
            if not free:
                self.events |= EVENT_START_SKIPPED
                record["skipped"] = True
            else:
                slots = [slot for slot in range(SLOTS) if self.slot_owner[slot] is None]
                slot = slots[0] if slots else None
                self.entries[free[0]] = Entry(n, slot)
                self.entry_released[free[0]] = False
                record["opened"] = (free[0], slot)
                if slot is None:
                    self.events |= EVENT_SCREEN_ONLY
                    record["screen_only"] = True
                else:
                    self.slot_owner[slot] = free[0]
                    self.theta[slot] = [0] * self.bins

        # slot phases
        for slot in range(SLOTS):
            owner = self.slot_owner[slot]
            if owner is None or self.entries[owner].start == n:
                continue
            for bin_index in range(self.bins):
                frequency = self.estimate + (2 * bin_index - self.bins + 1) * self.bin_step
                self.theta[slot][bin_index] = (self.theta[slot][bin_index] + frequency) % PHASE_MODULUS

        # register views of the update
        self.slot_view = 0
        for slot in range(SLOTS):
            if self.slot_owner[slot] is not None:
                self.slot_view |= 1 << slot
        record["slot_open"] = self.slot_view
        for index, entry in enumerate(self.entries):
            if entry is not None:
                self.entry_view[index] = entry.register()
            elif self.entry_view[index] & ENTRY_VALID:
                self.entry_view[index] = 0
                self.entry_released[index] = True

        # coherent pass
        for slot in range(SLOTS):
            owner = self.slot_owner[slot]
            if owner is None:
                continue
            first = self.entries[owner].start == n
            for bin_index in range(self.bins):
                cosine, sine = phasor(self.theta[slot][bin_index])
                if first:
                    self.accumulators[slot][bin_index] = [(0, 0)] * length
                words = self.accumulators[slot][bin_index]
                for k, sample in enumerate(samples):
                    rotated = derotate(sample, cosine, sine)
                    if first:
                        words[k] = rotated
                    else:
                        words[k] = tuple(self.accumulate(old, new) for old, new in zip(words[k], rotated))

        # energy, best bin and stream
        if chosen is not None:
            index, position, value, slot = chosen
            energies = [sum(i * i + q * q for i, q in self.accumulators[slot][bin_index])
                        for bin_index in range(self.bins)]
            best = max(range(self.bins), key=lambda bin_index: (energies[bin_index], -bin_index))
            self.detect[index] |= best << 18
            for k, (i, q) in enumerate(self.accumulators[slot][best]):
                flags = (int(k == length - 1) << 1) | int(k == 0)
                self.stream.append((((i & 0xFFFF) << 16) | (q & 0xFFFF), flags))
            self.events |= EVENT_STREAM_DONE
            record["streamed"] = (index, slot, best)
            record["energies"] = energies

        # release
        for index in releasing:
            slot = self.entries[index].slot
            if slot is not None:
                self.slot_owner[slot] = None
            self.entries[index] = None
        record["released"] = releasing

        self.previous = samples
        self.current = []
        self.index = 0
        self.subframe = n + 1
        self.log.append(record)

    def accumulate(self, old, new):
        total = old + new
        if total > 32767:
            self.saturations["positive"] += 1
        elif total < -32768:
            self.saturations["negative"] += 1
        return saturate(total, 16)
