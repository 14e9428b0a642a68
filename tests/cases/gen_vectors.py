#!/usr/bin/env python3
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import amxeq_model as m  # noqa: E402

TAPS = m.TAPS
NCOEF = m.ncoef(TAPS)


def select_taps(taps):
    global TAPS, NCOEF
    TAPS = taps
    NCOEF = m.ncoef(taps)


def tapped(name):
    stem, ext = os.path.splitext(name)
    return "%s_t%d%s" % (stem, TAPS, ext)


def write_hex(name, values, digits):
    path = os.path.join(HERE, name)
    with open(path, "w") as out:
        out.write("// made by gen_vectors.py\n")
        for value in values:
            out.write("%0*x\n" % (digits, m.wrap(value, 4 * digits)))


def random_window(rng, low=-128, high=127):
    return m.pack_window([rng.randint(low, high) for _ in range(16)])


def realistic_set(rng, main, spread):
    fields = [rng.randint(-spread, spread) for _ in range(NCOEF)]
    fields[0 * TAPS] = main
    fields[3 * TAPS] = main
    return m.set_row(fields, TAPS)


# FIR VECTORS

def fir_sets(rng):
    unity = [0] * NCOEF
    unity[0] = 256
    unity[3 * TAPS] = 256
    return [
        m.set_row(unity, TAPS),
        m.set_row([rng.randint(-64, 64) for _ in range(NCOEF)], TAPS),
        m.set_row([511] * NCOEF, TAPS),
        m.set_row([-512] * NCOEF, TAPS),
        m.set_row([rng.randint(-512, 511) for _ in range(NCOEF)], TAPS),
        realistic_set(rng, 230, 40),
    ]


def fir_windows(rng):
    windows = [
        m.pack_window([127] * 16),
        m.pack_window([-128] * 16),
        m.pack_window([127, -128] * 8),
        m.pack_window([-128, 127] * 8),
        m.pack_window([0] * 16),
        m.pack_window([1] * 16),
        m.pack_window([-1] * 16),
        m.pack_window(list(range(-8, 8))),
    ]
    for position in range(16):
        impulse = [0] * 16
        impulse[position] = 100
        windows.append(m.pack_window(impulse))
    while len(windows) < 64:
        windows.append(random_window(rng))
    return windows


def make_fir(rng, windows):
    sets = fir_sets(rng)
    expected = []
    for row in sets:
        active = m.set_fields(row, TAPS)
        expected.extend(m.dac_word(w, active, TAPS) for w in windows)
    write_hex(tapped("fir_sets.hex"), sets, 64)
    write_hex(tapped("fir_dac.hex"), expected, 8)


# PARTIAL SET WRITES

def make_merge(rng, windows):
    row = 0
    writes = []
    for word in range(8):
        data = rng.getrandbits(32)
        writes.append((word, 0xF, data))
    for _ in range(24):
        word = rng.randrange(8)
        wstrb = rng.randrange(1, 15)
        writes.append((word, wstrb, rng.getrandbits(32)))
    writes.append((6, 0xF, 0xFFFFFFFF))
    writes.append((7, 0xF, 0xFFFFFFFF))
    writes.append((6, 0x1, 0x000000A5))
    for word, wstrb, data in writes:
        row = m.set_write(row, word, data, wstrb, TAPS)
    active = m.set_fields(row, TAPS)
    write_hex(tapped("merge_writes.hex"), [(w << 36) | (s << 32) | d for w, s, d in writes], 10)
    write_hex(tapped("merge_row.hex"), [m.set_word(row, w) for w in range(8)], 8)
    write_hex(tapped("merge_dac.hex"), [m.dac_word(w, active, TAPS) for w in windows], 8)


# SUSTAINED WORKLOAD BLOCK

def make_workload(rng, windows):
    sets = [realistic_set(rng, 230, 40) for _ in range(3)]
    sets.append(m.set_row([rng.randint(-512, 511) for _ in range(NCOEF)], TAPS))
    capture_set = m.set_fields(sets[0], TAPS)
    dac = [m.dac_word(w, capture_set, TAPS) for w in windows]

    # observed samples, with noise and a few -128 for the clip
    observed = []
    for word in dac:
        row = []
        for sample in m.unpack_outputs(word):
            row.append(max(-128, min(127, sample + rng.randint(-3, 3))))
        observed.append(row)
    for _ in range(24):
        observed[rng.randrange(m.BLOCK_ROWS)][rng.randrange(4)] = -128

    # replay order, then duplicates, drops and held-back words
    stream = [(j, r, observed[r][j]) for r in range(m.BLOCK_ROWS) for j in range(4)]
    held = sorted(rng.sample(range(len(stream)), 3))
    tail = [stream[i] for i in held]
    stream = [s for i, s in enumerate(stream) if i not in held]
    for _ in range(48):
        at = rng.randrange(len(stream))
        j, r, sample = stream[at]
        if rng.random() < 0.5:
            sample = rng.randint(-128, 127)
        stream.insert(at + 1, (j, r, sample))
    drop_offsets = [m.BLOCK_ROWS, 0xFFFF, 0x8000] + [rng.randint(m.BLOCK_ROWS, 0xFFFF) for _ in range(29)]
    for offset in drop_offsets:
        stream.insert(rng.randrange(len(stream)), (rng.randrange(4), offset, rng.randint(-128, 127)))

    loopback = m.Loopback(0)
    for j, r, sample in stream:
        loopback.receive(m.monitor_word(j, r, sample))
    count_main, drops_main = loopback.count, loopback.drops
    for j, r, sample in tail:
        loopback.receive(m.monitor_word(j, r, sample))
    assert loopback.complete
    gradients = m.block_gradients(windows, loopback, TAPS)
    assert gradients == m.block_gradients_numpy(windows, loopback, TAPS)

    # chain, lane total on the last loaded set, store
    chain_in = [rng.getrandbits(32) for _ in range(NCOEF)]
    chain_in[0] = 0x7FFFFFFF
    chain_in[1] = 0x80000000
    chain_out = m.chain_sequence(chain_in, gradients, taps=TAPS)
    step = 12
    totals = [rng.randint(-(1 << 27), 1 << 27) for _ in range(NCOEF)]
    totals[2] = 0x7FFFFFFF
    totals[3] = -0x80000000
    working, reloaded = m.lane_total(m.load_working(sets[2], TAPS), totals, step, TAPS)
    assert reloaded

    words = [m.monitor_word(j, r, s) for j, r, s in stream + tail]
    write_hex(tapped("wl_sets.hex"), sets, 64)
    write_hex(tapped("wl_dac.hex"), dac, 8)
    write_hex(tapped("wl_mon.hex"), words, 7)
    write_hex(tapped("wl_counts.hex"), [len(stream), len(words), count_main, drops_main,
                                loopback.count, loopback.drops, step], 8)
    write_hex(tapped("wl_grad.hex"), gradients, 8)
    write_hex(tapped("wl_chain.hex"), [(i << 32) | o for i, o in zip(chain_in, chain_out)], 16)
    write_hex(tapped("wl_gtot.hex"), totals, 8)
    write_hex(tapped("wl_working.hex"), working, 4)
    write_hex(tapped("wl_store.hex"), [m.set_word(m.store_row(working, TAPS), w) for w in range(8)], 8)


# EXTREME ACCUMULATORS

def extreme_windows(rng):
    high = m.pack_window([-128] * 12 + [127] * 4)
    low = m.pack_window([127] * 12 + [-128] * 4)
    windows = [high] * m.BLOCK_ROWS
    for row in rng.sample(range(m.BLOCK_ROWS), 16):
        windows[row] = random_window(rng)
    windows[0] = low
    windows[m.BLOCK_ROWS - 1] = low
    return windows


def make_extreme(windows):
    # one written byte per end row keeps the unwritten mark in every other byte
    loopback = m.Loopback(0)
    loopback.receive(m.monitor_word(0, 0, 127))
    loopback.receive(m.monitor_word(3, m.BLOCK_ROWS - 1, 127))
    gradients = m.block_gradients(windows, loopback, TAPS)
    assert max(abs(g) for g in gradients) > 130_000_000

    chain_in = []
    for f, g in enumerate(gradients):
        if g >= 0:
            chain_in.append(0x7FFFFFFF - f)
        else:
            chain_in.append(0x80000000 + f)
    chain_out = m.chain_sequence(chain_in, gradients, taps=TAPS)
    write_hex(tapped("ext_grad.hex"), gradients, 8)
    write_hex(tapped("ext_chain.hex"), [(i << 32) | o for i, o in zip(chain_in, chain_out)], 16)


def main():
    rng = random.Random(20160)
    fir = fir_windows(rng)
    workload = [random_window(rng) for _ in range(m.BLOCK_ROWS)]
    extreme = extreme_windows(rng)
    write_hex("fir_windows.hex", fir, 32)
    write_hex("wl_windows.hex", workload, 32)
    write_hex("ext_windows.hex", extreme, 32)

    # the rest depends on TAPS, which the testbench reads from ID
    for taps in range(3, 7):
        select_taps(taps)
        rng = random.Random(20160 + taps)
        make_fir(rng, fir)
        make_merge(rng, fir)
        make_workload(rng, workload)
        make_extreme(extreme)


if __name__ == "__main__":
    main()
