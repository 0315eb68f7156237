# ============================================================================
# gen_reads.py : tap bank contents and records for the latency bench
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import srse_model as model  # noqa: E402

TILES     = 4
TILE_ANT  = 8
USERS     = model.USERS
TAPS      = model.WINDOW_TAPS


# ============================================================================
# Case files
# ============================================================================

def data_lines(path):
    lines = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            lines.append(line)
    return lines


def read_config(path):
    writes = [tuple(int(word, 16) for word in line.split()) for line in data_lines(path)]
    registers = dict(writes)
    config = model.SymbolConfig(comb=registers[model.REG_COMB] & 0x3,
                                root=registers[model.REG_ROOT] & 0x3FF,
                                precursor=registers[model.REG_PRECURSOR] & 0x3F,
                                threshold=registers[model.REG_THRESHOLD] & 0xFF,
                                iterations=registers[model.REG_ITERATIONS] & 0x3)
    for user in range(USERS):
        value = registers.get(model.REG_USER0 + 4 * user, 0)
        config.active[user] = bool(value & 1)
        config.shift[user] = (value >> 4) & 0xF
    return config, writes


def read_symbol(path, comb):
    res = np.array([int(line, 16) for line in data_lines(path)], dtype=np.int64)
    if res.size != model.SYMBOL_BEATS:
        raise SystemExit(f"{path}: {res.size} REs, expected {model.SYMBOL_BEATS}")
    beats = np.zeros((model.SYMBOL_BEATS, 4), dtype=np.int64)
    beats[:, comb] = res
    return res, beats


# ============================================================================
# Tap bank states
# ============================================================================

# The window cut gives state 0, and the LS pass of iteration k gives state
# k + 1. A tap of an edge zone is corrected once an iteration, so a read
# returns the state numbered by the corrections that its tap has had.
def bank_states(config, comb_re, comb_im):
    grid_re, grid_im = model.grid_from_comb(*model.despread_antenna(comb_re, comb_im, config.root))
    grid_re, grid_im = model.fft_antenna(grid_re, grid_im)
    taps = {user: model.window_cut(grid_re, grid_im, config.window_start(user))
            for user in config.active_users()}

    states = [copy_taps(taps)]
    peaks = {}
    for _ in range(config.iterations):
        for user in config.active_users():
            word = model.capture_word(user, model.peak(model.profile(*taps[user])))
            model.apply_cor_word(word, taps, peaks)
        for word in model.ls_words(config, taps, peaks):
            model.apply_cor_word(word, taps, peaks)
        states.append(copy_taps(taps))
    return states, taps


def copy_taps(taps):
    return {user: (re.copy(), im.copy()) for user, (re, im) in taps.items()}


def tap_word(state, tile, user, tap):
    if user not in state:
        return 0
    re, im = state[user]
    word = 0
    for slot in range(TILE_ANT):
        antenna = TILE_ANT * tile + slot
        value = (int(im[antenna, tap]) & 0xFFFF) << 16 | (int(re[antenna, tap]) & 0xFFFF)
        word |= value << (32 * slot)
    return word


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="tap bank contents and records for the latency bench")
    parser.add_argument("--case", default=str(ROOT / "tests" / "cases" / "workload"))
    parser.add_argument("--config", default="full")
    parser.add_argument("--symbol", default="s0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    case = pathlib.Path(args.case)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    config, writes = read_config(case / f"{args.config}.cfg")
    res, beats = read_symbol(case / f"{args.symbol}.hex", config.comb)
    comb_re, comb_im = model.route(beats, config.comb)
    states, final = bank_states(config, comb_re, comb_im)

    # records from the final state, held against the case's own
    records = []
    for user in config.active_users():
        records.extend(model.pack_record(model.report(config, user, 0, final)))
    expected = [int(line, 16) for line in data_lines(case / f"{args.symbol}.exp")]
    if records != expected:
        raise SystemExit(f"model records differ from {args.symbol}.exp")

    # bench files
    with open(out / "config.hex", "w") as file:
        for address, data in writes:
            file.write(f"{address:03x}{data:08x}\n")
    with open(out / "symbol.hex", "w") as file:
        for re in res:
            file.write(f"{int(re):08x}\n")
    with open(out / "taps.hex", "w") as file:
        for state in states:
            for tile in range(TILES):
                for user in range(USERS):
                    for tap in range(TAPS):
                        file.write(f"{tap_word(state, tile, user, tap):064x}\n")
    with open(out / "records.hex", "w") as file:
        for beat in records:
            file.write(f"{beat:016x}\n")
    active = sum(1 << user for user in config.active_users())
    with open(out / "case.svh", "w") as file:
        file.write(f"localparam int          CONFIG_WRITES = {len(writes)};\n")
        file.write(f"localparam int          STATES        = {len(states)};\n")
        file.write(f"localparam int          RECORD_BEATS  = {len(records)};\n")
        file.write(f"localparam logic [1:0]  COMB          = 2'd{config.comb};\n")
        file.write(f"localparam logic [11:0] ACTIVE        = 12'h{active:03x};\n")

    print(f"{len(config.active_users())} users, {config.iterations} iterations, "
          f"{len(states)} bank states, {len(records) // 10} records")


if __name__ == "__main__":
    main()
