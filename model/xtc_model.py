"""Suining-XTC reference model"""

import dataclasses

SEGMENTS = 36
CORE = 36
CHANNELS = 37
SAMPLES = 72
BEATS = 666
LANES = 12
GROUPS = SAMPLES // LANES
ROW_WORDS = 19
PARAMETER_WORD = 384
LFSR_SEED = 0xACE1

# Output samples clamp symmetrically, so that the code -32768 is left to the reset marker
SAMPLE_LIMIT = 32767
MARKER_SAMPLE = -32768
MARKER_WORD = 0x8000_8000_8000_8000

ID_VALUE = 0x58544331
# REVISION of each silicon revision. A1 is a metal-only change of A0, and B0 is
# A1's function on new masks.
REVISION_VALUES = {"A0": 0x000000A0, "A1": 0x000000A1, "B0": 0x000000B0}
CTRL_RESET = 0x00000080
THRESH_RESET = 0x00000200

ADDR_ID = 0x0000
ADDR_CTRL = 0x0004
ADDR_THRESH = 0x0008
ADDR_STATUS = 0x000C
ADDR_IRQ_STATUS = 0x0010
ADDR_IRQ_ENABLE = 0x0014
ADDR_IRQ_SET = 0x0018
ADDR_REVISION = 0x001C
ADDR_EVENTS = 0x0020
ADDR_FRAME_ERRORS = 0x0024
ADDR_ADAPT_COUNT = 0x0028
ADDR_CM0 = 0x1000
ADDR_CM1 = 0x1800

CTRL_RUN = 0x1
CTRL_ADAPT_EN = 0x2
CTRL_MASK = 0xF3
THRESH_MASK = 0x7FFF
STATUS_IDLE = 0x1
STATUS_CORE_RESET = 0x2
STATUS_LOAD_BUSY = 0x4
IRQ_FRAME_ERROR = 0x1
IRQ_ADAPT_DONE = 0x2
FRAME_COUNT_MAX = 0xFFFF
FRAME_OVERFLOW = 1 << 16


# Integer arithmetic

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def saturate_sample(value):
    return max(-SAMPLE_LIMIT, min(SAMPLE_LIMIT, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def ctrl_word(run=False, adapt=False, rate=8):
    return (CTRL_RUN if run else 0) | (CTRL_ADAPT_EN if adapt else 0) | ((rate & 0xF) << 4)


# Input and output framing

def beats_from_traces(traces):
    """Input beats (64-bit words) of one event, channel-major, four samples a beat."""
    words = []
    for channel in range(CHANNELS):
        for first in range(0, SAMPLES, 4):
            word = 0
            for k in range(4):
                word |= unsigned(traces[channel][first + k], 14) << (16 * k)
            words.append(word)
    return words


def traces_from_beats(words):
    """The 37 x 72 samples of 666 input beats; bits 15:14 of each lane are ignored."""
    traces = [[0] * SAMPLES for _ in range(CHANNELS)]
    for beat, word in enumerate(words):
        channel, first = divmod(beat, SAMPLES // 4)
        for k in range(4):
            traces[channel][4 * first + k] = signed(word >> (16 * k), 14)
    return traces


def pack_output(outputs):
    """Output beats of one corrected event from the 37 x 72 samples y."""
    words = []
    for channel in range(CHANNELS):
        for first in range(0, SAMPLES, 4):
            word = 0
            for k in range(4):
                word |= unsigned(outputs[channel][first + k], 16) << (16 * k)
            words.append(word)
    return words


def receiver_keeps(words):
    """The event builder's rule: a packet is an event if it is 666 beats long and its last beat has no -32768."""
    if len(words) != BEATS:
        return False
    return all(signed(words[-1] >> (16 * k), 16) != MARKER_SAMPLE for k in range(4))


class InputFramer:
    """Beat counting, tin_last checking and dropping of the input."""

    def __init__(self):
        self.count = 0
        self.dropping = True
        self.words = []

    def reset(self):
        self.count = 0
        self.dropping = True
        self.words = []

    def accept(self, word, last):
        """Take one accepted beat. Returns 'event' with the words, 'error', or None."""
        if self.dropping:
            if last:
                self.dropping = False
            return None, None
        self.words.append(word)
        self.count += 1
        if self.count == BEATS:
            words, self.words, self.count = self.words, [], 0
            if last:
                return "event", words
            self.dropping = True
            return "error", None
        if last:
            self.words, self.count = [], 0
            return "error", None
        return None, None


# Classification

@dataclasses.dataclass
class Classification:
    baselines: list
    amplitudes: list
    hit: object  # hit segment, or None


def classify(traces, threshold):
    baselines, amplitudes = [], []
    for trace in traces:
        baseline = sum(trace[0:8]) >> 3
        baselines.append(baseline)
        amplitudes.append((sum(trace[64:72]) >> 3) - baseline)
    over = [c for c in range(SEGMENTS) if amplitudes[c] >= threshold]
    hit = over[0] if len(over) == 1 and amplitudes[CORE] >= threshold else None
    return Classification(baselines, amplitudes, hit)


# Correction and deconvolution

def correct(traces, matrix):
    """Corrected values v[i][s] of every channel."""
    corrected = []
    for row in matrix:
        values = []
        for s in range(SAMPLES):
            accumulator = sum(row[j] * traces[j][s] for j in range(CHANNELS))
            values.append(saturate((accumulator + 8192) >> 14, 18))
        corrected.append(values)
    return corrected


def deconvolve(values, pole, gain):
    baseline = sum(values[0:8]) >> 3
    free = [value - baseline for value in values]
    outputs, previous_u, previous_y = [], free[0], 0
    for u in free:
        p = u - ((pole * previous_u) >> 16)
        previous_y = saturate_sample(previous_y + ((gain * p) >> 14))
        outputs.append(previous_y)
        previous_u = u
    return outputs


def correct_event(traces, matrix, poles, gains):
    corrected = correct(traces, matrix)
    return [deconvolve(corrected[c], poles[c], gains[c]) for c in range(CHANNELS)]


# Adaptation

def adaptation_sums(traces, baselines, hit):
    reference = [x - baselines[hit] for x in traces[hit]]
    sums = []
    for i in range(CHANNELS):
        sums.append(sum((traces[i][s] - baselines[i]) * reference[s] for s in range(SAMPLES)))
    return sums


def lfsr_next(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) | feedback) & 0xFFFF


def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def column_update(matrix, sums, hit, rate, lfsr):
    """New entries {row: value} of column hit and the random generator after them; None if S_k is zero."""
    denominator = sums[hit]
    if denominator == 0:
        return None, lfsr
    entries = {}
    for i in range(SEGMENTS):
        if i == hit:
            continue
        numerator = sum(matrix[i][j] * sums[j] for j in range(CHANNELS) if j != hit)
        quotient = max(-32768, min(32767, truncating_divide(numerator, denominator)))
        target = saturate(-quotient, 16)
        step = target - matrix[i][hit]
        dither = lfsr & ((1 << rate) - 1)
        entries[i] = matrix[i][hit] + ((step + dither) >> rate)
        lfsr = lfsr_next(lfsr)
    return entries, lfsr


# Coefficient store

def matrix_location(i, j):
    """(macro, word, half) of M[i][j]."""
    return i % 2, ROW_WORDS * (i // 2) + j // 2, j % 2


class CoefficientStore:
    """The two coefficient macros as 512 words each; None marks a word never written."""

    def __init__(self):
        self.words = [[None] * 512, [None] * 512]

    def half(self, macro, word, half):
        return signed(self.words[macro][word] >> (16 * half), 16)

    def set_half(self, macro, word, half, value):
        old = self.words[macro][word] or 0
        mask = 0xFFFF << (16 * half)
        self.words[macro][word] = (old & ~mask) | (unsigned(value, 16) << (16 * half))

    def matrix(self):
        return [[self.half(*matrix_location(i, j)) for j in range(CHANNELS)] for i in range(CHANNELS)]

    def poles(self):
        return [self.words[1][PARAMETER_WORD + c] & 0xFFFF for c in range(CHANNELS)]

    def gains(self):
        return [signed(self.words[1][PARAMETER_WORD + c] >> 16, 16) for c in range(CHANNELS)]

    def load(self, matrix, poles, gains, spare=0):
        """Words of a complete load; spare fills the unused high half of each row's last word."""
        writes = []
        for i in range(CHANNELS):
            for w in range(ROW_WORDS):
                low = matrix[i][2 * w]
                high = matrix[i][2 * w + 1] if 2 * w + 1 < CHANNELS else spare
                macro, word, _ = matrix_location(i, 2 * w)
                writes.append((macro, word, unsigned(low, 16) | (unsigned(high, 16) << 16)))
        for c in range(CHANNELS):
            writes.append((1, PARAMETER_WORD + c, unsigned(poles[c], 16) | (unsigned(gains[c], 16) << 16)))
        for macro, word, value in writes:
            self.words[macro][word] = value
        return writes


# Block model at the level of events and register accesses

@dataclasses.dataclass
class Update:
    hit: int
    sums: list
    rate: int
    phase: str  # sums, division, write


class Corrector:
    """State of xtc between events: registers, counters, coefficients and the adaptation unit."""

    def __init__(self, revision="A0"):
        assert revision in REVISION_VALUES, revision
        self.revision = revision
        self.has_irq_set = revision != "A0"
        self.has_frame_overflow = revision != "A0"

        # B0 compares every trace of an event with the THRESH of its first beat. A0 and A1
        # compare each trace with the THRESH of its own last beat, which the model takes as
        # the one in force when the event completes.
        self.thresh_from_first_beat = revision == "B0"
        self.event_thresh = THRESH_RESET
        self.scan_mode = False
        self.store = CoefficientStore()
        self.ctrl = CTRL_RESET
        self.thresh = THRESH_RESET
        self.irq_status = 0
        self.irq_enable = 0
        self.core_ctrl = CTRL_RESET
        self.core_thresh = THRESH_RESET
        self.events = 0
        self.frame_errors = 0
        self.frame_overflow = False
        self.updates = 0
        self.skipped = 0
        self.lfsr = LFSR_SEED
        self.update = None
        self.framer = InputFramer()
        self.slots = []
        self.log = []

        # samples held by the trace banks of each slot; None where a cut event left a mix
        self.banks = [None, None]
        self.fill_slot = 0

    # registers
    def load_core(self):
        self.core_ctrl, self.core_thresh = self.ctrl, self.thresh

    def write_register(self, address, data):
        if address == ADDR_CTRL:
            self.ctrl = data & CTRL_MASK
            self.load_core()
        elif address == ADDR_THRESH:
            self.thresh = data & THRESH_MASK
            self.load_core()
        elif address == ADDR_IRQ_STATUS:
            self.irq_status &= ~data & 0x3
        elif address == ADDR_IRQ_ENABLE:
            self.irq_enable = data & 0x3
        elif address == ADDR_IRQ_SET and self.has_irq_set:
            self.irq_status |= data & 0x3

    def read_register(self, address):
        if address == ADDR_IRQ_SET:
            assert self.has_irq_set, "IRQ_SET is outside revision A0's map"
            return 0
        return {
            ADDR_ID: ID_VALUE,
            ADDR_CTRL: self.ctrl,
            ADDR_THRESH: self.thresh,
            ADDR_IRQ_STATUS: self.irq_status,
            ADDR_IRQ_ENABLE: self.irq_enable,
            ADDR_REVISION: REVISION_VALUES[self.revision],
            ADDR_EVENTS: self.events & 0xFFFFFFFF,
            ADDR_FRAME_ERRORS: self.frame_errors | (FRAME_OVERFLOW if self.frame_overflow else 0),
            ADDR_ADAPT_COUNT: (self.updates & 0xFFFF) | ((self.skipped & 0xFFFF) << 16),
        }[address]

    def irq(self):
        return int(bool(self.irq_status & self.irq_enable))

    # input
    def arrive(self, words, lasts):
        """Beats accepted by the input; complete events go to a slot with their classification.

        With scan_mode at 1 no trace bank is selected, so the slot keeps the samples that it
        held, while the input unit classifies the beats that it saw."""
        for word, last in zip(words, lasts):
            if not self.framer.dropping and self.framer.count == 0:
                self.event_thresh = self.core_thresh
            kind, event = self.framer.accept(word, last)
            if kind == "event":
                traces = traces_from_beats(event)
                if self.scan_mode:
                    stored = self.banks[self.fill_slot]
                    assert stored is not None, "the slot's samples are not known"
                else:
                    stored = self.banks[self.fill_slot] = traces
                threshold = self.event_thresh if self.thresh_from_first_beat else self.core_thresh
                self.slots.append((stored, classify(traces, threshold)))
                self.fill_slot ^= 1
            elif kind == "error":
                if not self.scan_mode:
                    self.banks[self.fill_slot] = None
                self.frame_error()

    def frame_error(self):
        """One framing error: the count saturates, and in A1 an error at the saturated count sets OVERFLOW."""
        if self.frame_errors == FRAME_COUNT_MAX and self.has_frame_overflow:
            self.frame_overflow = True
        self.frame_errors = min(FRAME_COUNT_MAX, self.frame_errors + 1)
        self.irq_status |= IRQ_FRAME_ERROR
        self.log.append("framing error")

    # adaptation unit
    def finish_update(self):
        update, self.update = self.update, None
        matrix = self.store.matrix()
        entries, self.lfsr = column_update(matrix, update.sums, update.hit, update.rate, self.lfsr)
        if entries is None:
            return

        # With scan_mode at 1 neither macro is selected, so the column write changes nothing.
        if not self.scan_mode:
            for i, value in entries.items():
                self.store.set_half(*matrix_location(i, update.hit), value)
        self.updates += 1
        self.irq_status |= IRQ_ADAPT_DONE
        self.log.append(f"column {update.hit} written at rate {update.rate}")

    def correct_next(self, back_to_back):
        """Correct the oldest event in a slot. back_to_back: it starts as the previous event ends."""
        traces, classification = self.slots.pop(0)

        # write a finished column before the first frame
        if self.update is not None and (not back_to_back or self.update.phase == "write"):
            self.finish_update()

        matrix = self.store.matrix()
        outputs = correct_event(traces, matrix, self.store.poles(), self.store.gains())

        # select for adaptation at the first frame
        hit = classification.hit
        selected = False
        if self.core_ctrl & CTRL_ADAPT_EN and hit is not None:
            if self.update is None:
                sums = adaptation_sums(traces, classification.baselines, hit)
                self.update = Update(hit, sums, (self.core_ctrl >> 4) & 0xF, "sums")
                selected = True
            else:
                self.skipped += 1

        # The division of a selected event runs through the next event, which takes
        # longer than the 4,000 cycles allowed for it, so its write follows that event.
        if self.update is not None:
            self.update.phase = "division" if selected else "write"
        self.events += 1
        self.log.append(f"event hit={hit} selected={selected}")
        return pack_output(outputs), selected, hit

    def settle(self):
        """The corrector stopped and idle: any update is completed."""
        if self.update is not None:
            self.finish_update()

    def core_reset(self):
        if self.framer.words and not self.scan_mode:
            self.banks[self.fill_slot] = None
        self.fill_slot = 0
        self.core_ctrl, self.core_thresh = CTRL_RESET, THRESH_RESET
        self.events = self.frame_errors = self.updates = self.skipped = 0
        self.frame_overflow = False
        self.lfsr = LFSR_SEED
        self.update = None
        self.framer.reset()
        self.slots = []
        self.load_core()

    def fabric_reset(self):
        self.ctrl, self.thresh = CTRL_RESET, THRESH_RESET
        self.irq_status = self.irq_enable = 0
        self.load_core()


def hermite_check(step, rate):
    """Mean of the dithered step over every dither value times 2^rate; equals step exactly."""
    return sum((step + r) >> rate for r in range(1 << rate))
