TAPS = 5
BLOCK_ROWS = 2048
LANE_WORDS = 4
LOOPBACK_BYTES = BLOCK_ROWS * LANE_WORDS
MARK = 0x80
ACC_BITS = 28
ID_VALUE = 0x414D5800 | (1 << 4)


# WIDTH HELPERS

def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def ncoef(taps=TAPS):
    return 4 * taps


def id_register(taps=TAPS):
    return ID_VALUE | taps


# WINDOWS

def window_samples(window):
    return [signed(window >> (8 * i), 8) for i in range(16)]


def pack_window(samples):
    word = 0
    for i, sample in enumerate(samples):
        word |= wrap(sample, 8) << (8 * i)
    return word


def pack_outputs(outputs):
    word = 0
    for j, sample in enumerate(outputs):
        word |= wrap(sample, 8) << (8 * j)
    return word


def unpack_outputs(word):
    return [signed(word >> (8 * j), 8) for j in range(4)]


def window_numbers(valid):
    """Number of each valid window after a core reset, None for a cycle without one."""
    numbers = []
    count = 0
    for flag in valid:
        numbers.append(wrap(count, 16) if flag else None)
        count += 1 if flag else 0
    return numbers


# FIR

def fir_outputs(samples, active, taps=TAPS):
    """Four saturated outputs of one window; active holds the 10-bit signed c[f]."""
    outputs = []
    for j in range(4):
        if j % 2 == 0:
            same, cross = 0, 1
        else:
            same, cross = 3, 2
        acc = 0
        for k in range(taps):
            acc += active[same * taps + k] * samples[12 + j - 2 * k]
            acc += active[cross * taps + k] * samples[11 + j - 2 * k]
        outputs.append(saturate((acc + 128) >> 8, -128, 127))
    return outputs


def dac_word(window, active, taps=TAPS):
    return pack_outputs(fir_outputs(window_samples(window), active, taps))


# COEFFICIENT SETS

def set_fields(row, taps=TAPS):
    return [signed(row >> (10 * f), 10) for f in range(ncoef(taps))]


def set_row(fields, taps=TAPS):
    row = 0
    for f, field in enumerate(fields[:ncoef(taps)]):
        row |= wrap(field, 10) << (10 * f)
    return row


def row_mask(taps=TAPS):
    return (1 << (40 * taps)) - 1


def set_word(row, word):
    return (row >> (32 * word)) & 0xFFFFFFFF


def set_write(row, word, data, wstrb, taps=TAPS):
    """Read-merge-write of one 32-bit word of a set row."""
    for byte in range(4):
        if (wstrb >> byte) & 1:
            shift = 32 * word + 8 * byte
            row &= ~(0xFF << shift)
            row |= ((data >> (8 * byte)) & 0xFF) << shift
    return row & row_mask(taps)


def load_working(row, taps=TAPS):
    return [field << 6 for field in set_fields(row, taps)]


def active_from_working(working):
    return [signed(w >> 6, 10) for w in working]


def store_row(working, taps=TAPS):
    return set_row(active_from_working(working), taps)


# LANE TOTAL

def lane_total_word(working_value, total, step):
    return saturate(working_value + (signed(total, 32) >> step), -32768, 32767)


def lane_total(working, words, step, taps=TAPS, load_index=None, load_row=None):
    """Apply one back-to-back sequence of gtot words.

    load_index is the word of the sequence in whose cycle a set load is
    applied. That word and the rest are ignored and the active copy is not
    reloaded from the working coefficients. Returns (working, reloaded).
    """
    working = list(working)
    for index, total in enumerate(words):
        if load_index is not None and index == load_index:
            return load_working(load_row, taps), False
        if index < ncoef(taps):
            working[index] = lane_total_word(working[index], total, step)
    return working, len(words) >= ncoef(taps)


# CAPTURE AND LOOPBACK

def capture_rows(window_by_number, capture_start):
    return [window_by_number[wrap(capture_start + r, 16)] for r in range(BLOCK_ROWS)]


def clip_sample(sample):
    sample = signed(sample, 8)
    return -127 if sample == -128 else sample


def monitor_word(position, cycle, sample):
    return (wrap(position, 2) << 24) | (wrap(cycle, 16) << 8) | wrap(sample, 8)


def split_monitor_word(word):
    return (word >> 24) & 3, (word >> 8) & 0xFFFF, signed(word, 8)


class Loopback:
    """Loopback banks and counters of one block."""

    def __init__(self, capture_start):
        self.capture_start = wrap(capture_start, 16)
        self.rows = [[MARK] * LANE_WORDS for _ in range(BLOCK_ROWS)]
        self.count = 0
        self.drops = 0

    def receive(self, word, in_loopback=True):
        position, cycle, sample = split_monitor_word(word)
        row = wrap(cycle - self.capture_start, 16)
        if not in_loopback or row >= BLOCK_ROWS:
            self.drops = min(self.drops + 1, 0xFFFF)
            return False
        if self.rows[row][position] == MARK:
            self.count += 1
        self.rows[row][position] = wrap(clip_sample(sample), 8)
        return True

    @property
    def complete(self):
        return self.count >= LOOPBACK_BYTES

    def observed(self, row):
        return [signed(byte, 8) for byte in self.rows[row]]


# LMS GRADIENTS

def row_gradients(samples, observed, taps=TAPS):
    errors = [samples[12 + j] - observed[j] for j in range(4)]
    grads = [0] * ncoef(taps)
    for k in range(taps):
        for j in (0, 2):
            grads[0 * taps + k] += errors[j] * samples[12 + j - 2 * k]
            grads[1 * taps + k] += errors[j] * samples[11 + j - 2 * k]
        for j in (1, 3):
            grads[2 * taps + k] += errors[j] * samples[11 + j - 2 * k]
            grads[3 * taps + k] += errors[j] * samples[12 + j - 2 * k]
    return grads


def block_gradients(windows, loopback, taps=TAPS):
    """28-bit accumulators over the captured rows and their loopback bytes."""
    acc = [0] * ncoef(taps)
    for row in range(BLOCK_ROWS):
        grads = row_gradients(window_samples(windows[row]), loopback.observed(row), taps)
        acc = [signed(a + g, ACC_BITS) for a, g in zip(acc, grads)]
    return acc


def block_gradients_numpy(windows, loopback, taps=TAPS):
    """Same sums as block_gradients, vectorised for large checks."""
    import numpy as np
    samples = np.array([window_samples(w) for w in windows[:BLOCK_ROWS]], dtype=np.int64)
    observed = np.array([loopback.observed(r) for r in range(BLOCK_ROWS)], dtype=np.int64)
    errors = samples[:, 12:16] - observed
    acc = []
    for g, (js, base) in enumerate((((0, 2), 12), ((0, 2), 11), ((1, 3), 11), ((1, 3), 12))):
        for k in range(taps):
            total = sum(int((errors[:, j] * samples[:, base + j - 2 * k]).sum()) for j in js)
            acc.append(signed(total, ACC_BITS))
    return acc


# GRADIENT CHAIN

def chain_word(word, gradient):
    return wrap(word + wrap(gradient >> 1, 32), 32)


def chain_sequence(words, gradients, done=True, taps=TAPS):
    out = []
    for index, word in enumerate(words):
        if done and index < ncoef(taps):
            out.append(chain_word(word, gradients[index]))
        else:
            out.append(wrap(word, 32))
    return out


# REGISTERS

REGISTERS = {
    0x000: ("ID", "ro", 0xFFFFFFFF),
    0x004: ("CONTROL", "wo", 0x0000000F),
    0x008: ("STATUS", "ro", 0x0000031F),
    0x00C: ("CAPTURE_START", "rw", 0x0000FFFF),
    0x010: ("ACCUM_START", "rw", 0x0000FFFF),
    0x014: ("LOAD_COUNT", "rw", 0x0000FFFF),
    0x018: ("SET_SELECT", "rw", 0x00003F3F),
    0x01C: ("STEP", "rw", 0x0000001F),
    0x020: ("WINDOW_COUNT", "ro", 0x0000FFFF),
    0x024: ("LOOPBACK_COUNT", "ro", 0x00003FFF),
    0x028: ("DROP_COUNT", "ro", 0x0000FFFF),
    0x02C: ("BLOCK_CYCLES", "ro", 0x0000FFFF),
}


def register_kind(address, taps=TAPS):
    """'reg', 'working', 'set' or None for an unmapped address."""
    address &= 0xFFC
    if address in REGISTERS:
        return "reg"
    if 0x100 <= address < 0x100 + 4 * ncoef(taps):
        return "working"
    if address >= 0x800:
        return "set"
    return None


def reset_value(address, taps=TAPS):
    """Register contents right after all three resets; sets are not reset."""
    address &= 0xFFC
    if address == 0x000:
        return id_register(taps)
    if register_kind(address, taps) in ("reg", "working"):
        return 0
    return None


def control_action(data):
    for bit, name in ((1, "ABORT"), (0, "START"), (3, "STORE"), (2, "LOAD")):
        if (data >> bit) & 1:
            return name
    return None
