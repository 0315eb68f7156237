# ============================================================================
# gen_vectors.py : tap banks and expected records for the spine bench
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import srse_model as model  # noqa: E402

TILES    = 4
USERS    = 12
TAPS     = 64
ANTENNAS = 32


# ============================================================================
# Symbols
# ============================================================================

def base_taps(rng, noise):
    re = np.rint(rng.normal(0, noise, (ANTENNAS, TAPS))).astype(np.int64)
    im = np.rint(rng.normal(0, noise, (ANTENNAS, TAPS))).astype(np.int64)
    return re, im


def add_path(rng, taps, tap, amplitude):
    angle = rng.uniform(0, 2 * np.pi, ANTENNAS)
    taps[0][:, tap] += np.rint(amplitude * np.cos(angle)).astype(np.int64)
    taps[1][:, tap] += np.rint(amplitude * np.sin(angle)).astype(np.int64)


def add_leakage(rng, taps, source, zone):
    peak = int(np.argmax(model.profile(*source)))
    for tap in zone:
        scale = rng.uniform(-0.4, 0.4) + 1j * rng.uniform(-0.4, 0.4)
        leak = scale * (source[0][:, peak] + 1j * source[1][:, peak])
        taps[0][:, tap] += np.rint(leak.real).astype(np.int64)
        taps[1][:, tap] += np.rint(leak.imag).astype(np.int64)


def clip(taps):
    return np.clip(taps[0], -32768, 32767), np.clip(taps[1], -32768, 32767)


def symbol(rng, config, paths, noise=300, leakage=True, zero_users=()):
    taps = {}
    for user in config.active_users():
        taps[user] = base_taps(rng, 0 if user in zero_users else noise)
        for tap, amplitude in paths.get(user, []):
            add_path(rng, taps[user], tap, amplitude)
    if leakage:
        upper, lower = model.neighbours(config)
        for user in config.active_users():
            if lower[user] is not None:
                add_leakage(rng, taps[user], taps[lower[user]], range(0, 8))
            if upper[user] is not None:
                add_leakage(rng, taps[user], taps[upper[user]], range(56, 64))
    return {user: clip(value) for user, value in taps.items()}


def cases(rng):
    # twelve users on distinct shifts, three iterations
    full = model.SymbolConfig(precursor=8, threshold=0x40, iterations=3,
                              active=[True] * USERS, shift=list(range(USERS)))
    full_paths = {user: [(int(rng.integers(6, 20)), 9000)] for user in range(USERS)}
    yield full, symbol(rng, full, full_paths)

    # shared and folded shifts, a silent user, peaks in the edge zones
    shared = model.SymbolConfig(precursor=20, threshold=0x30, iterations=2,
                                active=[u in (0, 2, 5, 6, 7, 11) for u in range(USERS)],
                                shift=[3, 0, 3, 0, 0, 14, 9, 9, 0, 0, 0, 6])
    shared_paths = {0: [(3, 12000)], 2: [(60, 15000), (30, 5000)], 5: [(12, 7000)],
                    7: [(58, 6000), (2, 6000)], 11: [(40, 9000)]}
    yield shared, symbol(rng, shared, shared_paths, zero_users=(6,))

    # one user, first path in the upper half, no iteration
    single = model.SymbolConfig(precursor=0, threshold=0x10, iterations=0,
                                active=[u == 9 for u in range(USERS)], shift=[5] * USERS)
    single_taps = symbol(rng, single, {9: [(45, 9000), (50, 20000)]}, noise=40)
    single_taps[9][0][:, 0:32] //= 64
    single_taps[9][1][:, 0:32] //= 64
    yield single, single_taps

    # high threshold with no tap above it, equal powers at two taps
    tie = model.SymbolConfig(precursor=63, threshold=0xFF, iterations=1,
                             active=[u in (1, 4, 8, 10) for u in range(USERS)],
                             shift=[0, 2, 0, 0, 2, 0, 0, 0, 7, 0, 11, 0])
    tie_taps = symbol(rng, tie, {1: [(20, 3000)], 4: [(33, 4000)], 8: [(31, 2000)],
                                 10: [(62, 2500)]}, noise=1500)
    for user in (1, 8):
        tie_taps[user][0][:, 40] = tie_taps[user][0][:, 20 if user == 1 else 31]
        tie_taps[user][1][:, 40] = tie_taps[user][1][:, 20 if user == 1 else 31]
    yield tie, tie_taps

    # full-scale taps, the widest sums and lambdas
    loud = model.SymbolConfig(precursor=8, threshold=0x08, iterations=3,
                              active=[u % 3 != 1 for u in range(USERS)],
                              shift=[(5 * u) % 12 for u in range(USERS)])
    loud_taps = symbol(rng, loud, {u: [(10, 30000)] for u in range(USERS)}, noise=8000)
    for user in loud.active_users():
        loud_taps[user][0][:, 5] = -32768
        loud_taps[user][1][:, 5] = 32767
    yield loud, loud_taps

    # first path at taps 31 and 32, undetected peaks at 31 and 32, a
    # fraction at its limit
    edges = model.SymbolConfig(precursor=4, threshold=0xFF, iterations=1,
                               active=[u < 5 for u in range(USERS)],
                               shift=[0, 2, 4, 6, 8] + [0] * 7)
    edge_paths = {0: [(31, 8000), (32, 10000)], 1: [(31, 10000), (32, 6000)],
                  2: [(32, 600)], 3: [(31, 600)], 4: [(20, 9000), (21, 9400)]}
    yield edges, symbol(rng, edges, edge_paths, noise=150, leakage=False)


# ============================================================================
# Files
# ============================================================================

def symbol_bits(config, number):
    bits = 0
    for user in range(USERS - 1, -1, -1):
        bits = bits << 4 | (config.shift[user] & 0xF)
    active = sum(1 << user for user in range(USERS) if config.active[user])
    bits = bits << 12 | active
    bits = bits << 2 | (config.iterations & 0x3)
    bits = bits << 8 | (config.threshold & 0xFF)
    bits = bits << 6 | (config.precursor & 0x3F)
    bits = bits << 10 | (config.root & 0x3FF)
    bits = bits << 2 | (config.comb & 0x3)
    return bits << 8 | (number & 0xFF)


def tap_word(re, im, tile, tap):
    word = 0
    for lane in range(7, -1, -1):
        antenna = 8 * tile + lane
        word = word << 32 | (int(im[antenna, tap]) & 0xFFFF) << 16 | (int(re[antenna, tap]) & 0xFFFF)
    return word


def main():
    parser = argparse.ArgumentParser(description="spine bench vectors")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    symbols, taps_lines, records = [], [], []
    for number, (config, taps) in enumerate(cases(rng)):
        symbols.append(f"{symbol_bits(config, number):024x}")
        for tile in range(TILES):
            for user in range(USERS):
                re, im = taps.get(user, (np.zeros((ANTENNAS, TAPS), np.int64),) * 2)
                for tap in range(TAPS):
                    taps_lines.append(f"{tap_word(re, im, tile, tap):064x}")
        work = {user: (value[0].copy(), value[1].copy()) for user, value in taps.items()}
        model.leakage_loop(config, work)
        for user in config.active_users():
            records.extend(model.pack_record(model.report(config, user, number, work)))

    (out / "symbols.hex").write_text("\n".join(symbols) + "\n")
    (out / "taps.hex").write_text("\n".join(taps_lines) + "\n")
    (out / "records.hex").write_text("\n".join(f"{beat:016x}" for beat in records) + "\n")
    (out / "counts.vh").write_text(f"localparam int SYMBOLS = {len(symbols)};\n"
                                   f"localparam int BEATS = {len(records)};\n")
    print(f"{len(symbols)} symbols, {len(records) // 10} records")


if __name__ == "__main__":
    main()
