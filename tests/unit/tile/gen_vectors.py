# ============================================================================
# gen_vectors.py : tile unit test vectors from the reference model
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import srse_model as model  # noqa: E402

TILE_ANT   = 8
ITERATIONS = 2
MAX_LS     = 192


# ============================================================================
# Symbols
# ============================================================================

def symbol_configs():
    first = model.SymbolConfig(root=25, precursor=8)
    first.active = [True] * model.USERS
    first.shift = [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11]
    first.shift[7] = 9          # two users share a shift

    second = model.SymbolConfig(root=0, precursor=13)
    second.active = [u in (1, 4, 5, 9, 11) for u in range(model.USERS)]
    second.shift = [(3 * u + 2) % 16 for u in range(model.USERS)]
    return [first, second]


def comb_values(rng, config):
    # strong paths near each active user's shift, noise, and a few full-scale
    # values, spread by the Zadoff-Chu sequence so that the de-spread undoes it
    n = np.arange(model.COMB_RES)
    wanted = np.zeros((TILE_ANT, model.COMB_RES), dtype=complex)
    for user in config.active_users():
        delay = model.SHIFT_POSITION[config.cyclic_shift(user)] + int(rng.integers(-3, 12))
        for antenna in range(TILE_ANT):
            gain = rng.uniform(2000, 9000) * np.exp(2j * np.pi * rng.uniform())
            wanted[antenna] += gain * np.exp(-2j * np.pi * n * delay / model.POINTS)
    wanted += rng.normal(0, 600, wanted.shape) + 1j * rng.normal(0, 600, wanted.shape)
    angle = model.zc_theta(config.root, n) * 2 * np.pi / 65536
    spread = wanted * np.exp(-1j * angle)
    re = np.clip(np.round(spread.real), -32768, 32767).astype(np.int64)
    im = np.clip(np.round(spread.imag), -32768, 32767).astype(np.int64)
    for _ in range(24):
        antenna = int(rng.integers(TILE_ANT))
        index = int(rng.integers(model.COMB_RES))
        re[antenna, index] = int(rng.choice([-32768, 32767]))
        im[antenna, index] = int(rng.choice([-32768, 32767]))
    return re, im


# ============================================================================
# Packing
# ============================================================================

def pack_word(re, im):
    word = 0
    for j, (r, i) in enumerate(zip(re, im)):
        word |= ((int(i) & 0xFFFF) << 16 | (int(r) & 0xFFFF)) << (32 * j)
    return word


def tap_words(taps):
    words = []
    for user in range(model.USERS):
        for tap in range(model.WINDOW_TAPS):
            if user in taps:
                z_re, z_im = taps[user]
                words.append(pack_word(z_re[:, tap], z_im[:, tap]))
            else:
                words.append(0)
    return words


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def tile_config(config):
    items = [(0, config.root & 0x3FF)]
    for user in range(model.USERS):
        items.append((user + 1, int(config.active[user]) << 10 | config.window_start(user)))
    return items


def copy_taps(taps):
    return {user: (re.copy(), im.copy()) for user, (re, im) in taps.items()}


# ============================================================================
# Expected results
# ============================================================================

def build_symbol(rng, config, index, out):
    prefix = f"sym{index}"
    comb_re, comb_im = comb_values(rng, config)

    # configuration items, address in bits 14:11
    write_hex(out / f"{prefix}_cfg.hex", [addr << 11 | data for addr, data in tile_config(config)], 4)

    # grid words in router order: word w of antennas 0 to 7, then word w + 1
    grid = []
    for word in range(model.COMB_RES // 4):
        for antenna in range(TILE_ANT):
            slots = range(4 * word, 4 * word + 4)
            grid.append(pack_word(comb_re[antenna, slots], comb_im[antenna, slots]))
    write_hex(out / f"{prefix}_grid.hex", grid, 32)

    # de-spread, transform and window cut
    grid_re, grid_im = model.grid_from_comb(*model.despread_antenna(comb_re, comb_im, config.root))
    grid_re, grid_im = model.fft_antenna(grid_re, grid_im)
    taps = {user: model.window_cut(grid_re, grid_im, config.window_start(user))
            for user in config.active_users()}
    write_hex(out / f"{prefix}_cut.hex", tap_words(taps), 64)

    # leakage iterations on the tile's eight antennas
    plan = [sum(1 << u for u in config.active_users())]
    peaks = {}
    for iteration in range(ITERATIONS):
        captures = [model.capture_word(user, model.peak(model.profile(*taps[user])))
                    for user in config.active_users()]
        for word in captures:
            model.apply_cor_word(word, taps, peaks)
        peak_words = [pack_word(*peaks[user]) if user in peaks else 0 for user in range(model.USERS)]

        words = model.ls_words(config, taps, peaks)
        single = copy_taps(taps)
        model.apply_cor_word(words[0], single, peaks)
        target = words[0] & 0xF
        tap = (words[0] >> 4) & 0x3F
        single_word = pack_word(single[target][0][:, tap], single[target][1][:, tap])
        for word in words:
            model.apply_cor_word(word, taps, peaks)

        # taps that no word of this pass corrects
        corrected = {(word & 0xF, (word >> 4) & 0x3F) for word in words}
        quiet = [user << 6 | tap for user in config.active_users() for tap in range(model.WINDOW_TAPS)
                 if (user, tap) not in corrected]

        tag = f"{prefix}_it{iteration}"
        write_hex(out / f"{tag}_capture.hex", captures, 12)
        write_hex(out / f"{tag}_peaks.hex", peak_words, 64)
        write_hex(out / f"{tag}_ls.hex", words + [0] * (MAX_LS - len(words)), 12)
        write_hex(out / f"{tag}_single.hex", [single_word], 64)
        write_hex(out / f"{tag}_quiet.hex", quiet + [0] * (768 - len(quiet)), 3)
        write_hex(out / f"{tag}_taps.hex", tap_words(taps), 64)
        plan += [len(captures), len(words), len(quiet)]

    write_hex(out / f"{prefix}_plan.hex", plan, 8)


def main():
    parser = argparse.ArgumentParser(description="tile unit test vectors")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    for index, config in enumerate(symbol_configs()):
        build_symbol(rng, config, index, args.out)


if __name__ == "__main__":
    main()
