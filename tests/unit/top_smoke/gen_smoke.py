# ============================================================================
# gen_smoke.py : one two-user symbol and its records from the model
# ============================================================================

import pathlib
import sys

import numpy as np

MODEL = pathlib.Path(__file__).resolve().parents[3] / "model"
sys.path.insert(0, str(MODEL))
import gen_cases  # noqa: E402
import srse_model as model  # noqa: E402


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    config = gen_cases.table(comb=2, root=129, precursor=8, threshold=0x40, iterations=0,
                             users={3: 2, 8: 7})
    rng = np.random.default_rng(11)
    paths = gen_cases.spread_paths(rng, config)
    re, im = gen_cases.synthesize(rng, config, paths)
    words = gen_cases.hex_words(re, im)
    beats = gen_cases.beats_from_words(rng, words, config.comb)

    core = model.Core()
    core.commit(config)
    results = core.send_symbol(beats, model.SYMBOL_BEATS)
    records = [beat for result in results for record in result.records for beat in record]

    (out / "registers.txt").write_text(
        "".join(f"{address:03x}{data:08x}\n" for address, data in config.registers()))
    (out / "beats.hex").write_text(
        "".join("".join(f"{int(word):08x}" for word in reversed(beat)) + "\n" for beat in beats))
    (out / "records.hex").write_text("".join(f"{beat:016x}\n" for beat in records))
    print(f"smoke symbol: users {config.active_users()}, {len(records) // 10} records")


if __name__ == "__main__":
    main()
