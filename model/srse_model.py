# ============================================================================
# srse_model.py : bit-exact reference model and processing schedule
# ============================================================================

import argparse
import contextlib
import io
import math
import sys
from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

# ============================================================================
# Constants
# ============================================================================

USERS        = 12
ANTENNAS     = 32
TILE_ANT     = 8
SYMBOL_BEATS = 26112
COMB_RES     = 816
POINTS       = 1024
WINDOW_TAPS  = 64
ZONE_TAPS    = 8
ZC_LENGTH    = 811
THETA_SCALE  = 5295891
COUNTER_MAX  = 65535

SHIFT_POSITION = (0, 85, 171, 256, 341, 427, 512, 597, 683, 768, 853, 939)
CORDIC_STEPS   = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

# register addresses
REG_COMB       = 0x004
REG_ROOT       = 0x008
REG_PRECURSOR  = 0x00C
REG_THRESHOLD  = 0x010
REG_ITERATIONS = 0x014
REG_USER0      = 0x040

# correction bus word kinds
COR_CAPTURE = 1
COR_CORRECT = 2


def sat16(value):
    return np.clip(value, -32768, 32767)


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


# ============================================================================
# Configuration
# ============================================================================

@dataclass
class SymbolConfig:
    comb:       int = 0
    root:       int = 1
    precursor:  int = 8
    threshold:  int = 0x40
    iterations: int = 3
    active:     list = field(default_factory=lambda: [False] * USERS)
    shift:      list = field(default_factory=lambda: [0] * USERS)

    def cyclic_shift(self, user):
        return self.shift[user] % 12

    def active_users(self):
        return [user for user in range(USERS) if self.active[user]]

    def window_start(self, user):
        return window_start(self.cyclic_shift(user), self.precursor)

    def registers(self):
        writes = [(REG_COMB,       self.comb & 0x3),
                  (REG_ROOT,       self.root & 0x3FF),
                  (REG_PRECURSOR,  self.precursor & 0x3F),
                  (REG_THRESHOLD,  self.threshold & 0xFF),
                  (REG_ITERATIONS, self.iterations & 0x3)]
        for user in range(USERS):
            data = (self.shift[user] & 0xF) << 4 | int(self.active[user])
            writes.append((REG_USER0 + 4 * user, data))
        return writes


# ============================================================================
# Router
# ============================================================================

def unpack_re(words):
    words = np.asarray(words, dtype=np.int64)
    re = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    im = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return re, im


def route(beats, comb):
    # beats: (26112, 4) RE words, beat b is antenna b mod 32, comb index b div 32
    kept = np.asarray(beats, dtype=np.int64)[:, comb]
    re, im = unpack_re(kept.reshape(COMB_RES, ANTENNAS).T)
    return re, im


# ============================================================================
# De-spread
# ============================================================================

def zc_theta(root, n):
    m = np.asarray(n, dtype=np.int64) % ZC_LENGTH
    p = (root * (m * (m + 1) // 2)) % ZC_LENGTH
    return (p * THETA_SCALE + 32768) >> 16


def despread_cordic(re, im, theta):
    # The 21-bit x and y never exceed 20 bits of magnitude (1.647 x sqrt(2) x 2^17),
    # so they need no wrap here or in vector_phase.
    x = np.asarray(re, dtype=np.int64) << 2
    y = np.asarray(im, dtype=np.int64) << 2
    theta = np.asarray(theta, dtype=np.int64)

    # quarter turns
    quarter = ((theta + 8192) >> 14) % 4
    z = ((theta - 16384 * quarter + 32768) % 65536) - 32768
    x, y = (np.select([quarter == 0, quarter == 1, quarter == 2], [x, -y, -x], y),
            np.select([quarter == 0, quarter == 1, quarter == 2], [y, x, -y], -x))

    # rotation
    for i, step in enumerate(CORDIC_STEPS):
        forward = z >= 0
        dx = y >> i
        dy = x >> i
        x = np.where(forward, x - dx, x + dx)
        y = np.where(forward, y + dy, y - dy)
        z = np.where(forward, z - step, z + step)

    return (x + 4) >> 3, (y + 4) >> 3


def despread_re(re, im, theta):
    out_re, out_im = despread_cordic(re, im, theta)
    return sat16(out_re), sat16(out_im)


def despread_antenna(re, im, root, stats=None):
    out_re, out_im = despread_cordic(re, im, zc_theta(root, np.arange(COMB_RES)))
    if stats is not None:
        stats["despread_sat"] = stats.get("despread_sat", 0) + int(
            np.count_nonzero(out_re != sat16(out_re)) + np.count_nonzero(out_im != sat16(out_im)))
    return sat16(out_re), sat16(out_im)


# ============================================================================
# Inverse transform
# ============================================================================

def _quarter_table():
    return tuple(int(round(32767 * math.cos(2 * math.pi * e / POINTS))) for e in range(257))


QUARTER = _quarter_table()


def twiddle(e):
    quadrant, r = divmod(e % POINTS, 256)
    near, far = QUARTER[r], QUARTER[256 - r]
    return ((near, far), (-far, near), (-near, -far), (far, -near))[quadrant]


TWIDDLE_C = np.array([twiddle(e)[0] for e in range(POINTS)], dtype=np.int64)
TWIDDLE_S = np.array([twiddle(e)[1] for e in range(POINTS)], dtype=np.int64)


def digit_reverse(k):
    result = 0
    for _ in range(5):
        result = result * 4 + k % 4
        k //= 4
    return result


DIGIT_REVERSE = np.array([digit_reverse(k) for k in range(POINTS)], dtype=np.int64)


def _scaled(value, stats):
    result = sat16((value + 2) >> 2)
    if stats is not None:
        stats["fft_sat"] = stats.get("fft_sat", 0) + int(np.count_nonzero(result != (value + 2) >> 2))
    return result


def _rotated(value, stats):
    result = sat16((value + 16384) >> 15)
    if stats is not None:
        stats["fft_sat"] = stats.get("fft_sat", 0) + int(np.count_nonzero(result != (value + 16384) >> 15))
    return result


def fft_pass(re, im, stage, stats=None):
    stride = 4 ** (4 - stage)
    shape = re.shape[:-1] + (POINTS // (4 * stride), 4, stride)
    a_re = re.reshape(shape)
    a_im = im.reshape(shape)
    a0r, a1r, a2r, a3r = (a_re[..., m, :] for m in range(4))
    a0i, a1i, a2i, a3i = (a_im[..., m, :] for m in range(4))

    # radix-4 butterfly
    y_re = (a0r + a1r + a2r + a3r,
            a0r - a1i - a2r + a3i,
            a0r - a1r + a2r - a3r,
            a0r + a1i - a2r - a3i)
    y_im = (a0i + a1i + a2i + a3i,
            a0i + a1r - a2i - a3r,
            a0i - a1i + a2i - a3i,
            a0i - a1r - a2i + a3r)

    # scale and twiddle
    out_re = np.empty(shape, dtype=np.int64)
    out_im = np.empty(shape, dtype=np.int64)
    n = np.arange(stride)
    for k in range(4):
        r = _scaled(y_re[k], stats)
        i = _scaled(y_im[k], stats)
        if k:
            e = (n * k * (256 // stride)) % POINTS
            c = TWIDDLE_C[e]
            d = TWIDDLE_S[e]
            r, i = _rotated(r * c - i * d, stats), _rotated(r * d + i * c, stats)
        out_re[..., k, :] = r
        out_im[..., k, :] = i

    return out_re.reshape(re.shape), out_im.reshape(im.shape)


def grid_from_comb(re, im):
    pad = [(0, 0)] * (re.ndim - 1) + [(0, POINTS - COMB_RES)]
    return np.pad(re, pad), np.pad(im, pad)


def fft_antenna(re, im, stats=None):
    # returns the grid in bank order: tap k stands at position rev(k)
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    for stage in range(5):
        re, im = fft_pass(re, im, stage, stats)
    return re, im


# ============================================================================
# Window cut and profile
# ============================================================================

def window_start(cyclic_shift, precursor):
    return (SHIFT_POSITION[cyclic_shift] - precursor) % POINTS


def window_cut(grid_re, grid_im, start):
    positions = DIGIT_REVERSE[(start + np.arange(WINDOW_TAPS)) % POINTS]
    return grid_re[..., positions].copy(), grid_im[..., positions].copy()


def profile(z_re, z_im):
    return (z_re * z_re + z_im * z_im).sum(axis=0)


def peak(power):
    return int(np.argmax(power))


# ============================================================================
# Leakage loop
# ============================================================================

def neighbours(config):
    upper = [None] * USERS
    lower = [None] * USERS
    users = config.active_users()
    for v in users:
        up_best = None
        low_best = None
        for u in users:
            if u == v:
                continue
            up = (config.cyclic_shift(u) - config.cyclic_shift(v)) % 12
            low = (config.cyclic_shift(v) - config.cyclic_shift(u)) % 12
            if up and (up_best is None or up < up_best):
                up_best, upper[v] = up, u
            if low and (low_best is None or low < low_best):
                low_best, lower[v] = low, u
    return upper, lower


def lambda_part(num, den):
    if den == 0:
        return 0
    magnitude = min(32767, (abs(num) * 32768 + den) // (2 * den))
    return magnitude if num >= 0 else -magnitude


def lambdas(target_re, target_im, peak_re, peak_im):
    den = int((peak_re * peak_re + peak_im * peak_im).sum())
    num_re = int((target_re * peak_re + target_im * peak_im).sum())
    num_im = int((target_im * peak_re - target_re * peak_im).sum())
    return lambda_part(num_re, den), lambda_part(num_im, den)


def correct(target_re, target_im, lambda_re, lambda_im, peak_re, peak_im):
    c_re = (lambda_re * peak_re - lambda_im * peak_im + 8192) >> 14
    c_im = (lambda_re * peak_im + lambda_im * peak_re + 8192) >> 14
    return sat16(target_re - c_re), sat16(target_im - c_im)


def capture_word(user, tap):
    return COR_CAPTURE << 46 | (tap & 0x3F) << 4 | (user & 0xF)


def correction_word(target, tap, source, lambda_re, lambda_im):
    return (COR_CORRECT << 46 | (lambda_im & 0xFFFF) << 30 | (lambda_re & 0xFFFF) << 14
            | (source & 0xF) << 10 | (tap & 0x3F) << 4 | (target & 0xF))


def apply_cor_word(word, taps, peaks):
    # taps[user] = (re, im) of shape (antennas, 64), peaks[user] = (re, im) of shape (antennas,)
    kind = word >> 46
    if kind == COR_CAPTURE:
        user = word & 0xF
        tap = (word >> 4) & 0x3F
        peaks[user] = (taps[user][0][:, tap].copy(), taps[user][1][:, tap].copy())
    elif kind == COR_CORRECT:
        target = word & 0xF
        tap = (word >> 4) & 0x3F
        source = (word >> 10) & 0xF
        lambda_re = to_signed(word >> 14, 16)
        lambda_im = to_signed(word >> 30, 16)
        z_re, z_im = taps[target]
        z_re[:, tap], z_im[:, tap] = correct(z_re[:, tap], z_im[:, tap], lambda_re, lambda_im,
                                             *peaks[source])
    else:
        raise ValueError(f"correction word {word:012x} has no kind")


def ls_words(config, taps, peaks):
    # Zones are assigned from the target's side, taps 0 to 7 to its lower neighbour and
    # 56 to 63 to its upper one. With distinct shifts this is the same as going by source,
    # and with shared shifts it still gives every tap exactly one lambda.
    upper, lower = neighbours(config)
    words = []
    for target in config.active_users():
        zones = ((range(0, ZONE_TAPS), lower[target]),
                 (range(WINDOW_TAPS - ZONE_TAPS, WINDOW_TAPS), upper[target]))
        for zone, source in zones:
            if source is None:
                continue
            for tap in zone:
                lambda_re, lambda_im = lambdas(taps[target][0][:, tap], taps[target][1][:, tap],
                                               *peaks[source])
                words.append(correction_word(target, tap, source, lambda_re, lambda_im))
    return words


def leakage_loop(config, taps):
    peaks = {}
    for _ in range(config.iterations):
        for user in config.active_users():
            apply_cor_word(capture_word(user, peak(profile(*taps[user]))), taps, peaks)

        # every lambda is formed before any correction lands
        for word in ls_words(config, taps, peaks):
            apply_cor_word(word, taps, peaks)
    return peaks


# ============================================================================
# Report
# ============================================================================

def fraction(power, first):
    if first in (0, WINDOW_TAPS - 1):
        return 0
    before, here, after = (int(power[first + d]) for d in (-1, 0, 1))
    num = after - before
    den = 2 * (2 * here - before - after)
    if den <= 0:
        return 0
    magnitude = min(64, (abs(num) * 256 + den) // (2 * den))
    return magnitude if num >= 0 else -magnitude


def vector_phase(re, im):
    x = np.asarray(re, dtype=np.int64) << 2
    y = np.asarray(im, dtype=np.int64) << 2
    z = np.zeros(np.broadcast(x, y).shape, dtype=np.int64)

    # half-turn fold
    left = x < 0
    x = np.where(left, -x, x)
    y = np.where(left, -y, y)
    z = np.where(left, 32768, z)

    # vectoring
    for i, step in enumerate(CORDIC_STEPS):
        down = y >= 0
        dx = y >> i
        dy = x >> i
        x = np.where(down, x + dx, x - dx)
        y = np.where(down, y - dy, y + dy)
        z = np.where(down, z + step, z - step)

    return z % 65536


@dataclass
class Report:
    user:       int
    shift:      int
    number:     int
    iterations: int
    peak:       int
    first:      int
    detected:   bool
    fraction:   int
    delay:      int
    peak_power: int
    noise:      int
    phases:     list


def first_path(power, peak_tap, noise_floor, threshold):
    # The guard over the noise floor lies between the highest side-lobe maximum
    # of a path and an earlier path 6 dB below it.
    guard = noise_floor + ((5 * int(power[peak_tap])) >> 6)
    for tap in range(WINDOW_TAPS):
        rises = tap == 0 or power[tap] > power[tap - 1]
        holds = tap == WINDOW_TAPS - 1 or power[tap] >= power[tap + 1]
        if rises and holds and power[tap] > threshold and power[tap] >= guard:
            return tap
    return peak_tap


def report(config, user, number, taps):
    z_re, z_im = taps[user]
    power = profile(z_re, z_im)
    peak_tap = peak(power)

    # noise floor and threshold
    noise_floor = int(power[32:64].sum()) >> 5
    threshold = (noise_floor * config.threshold) >> 4
    first = first_path(power, peak_tap, noise_floor, threshold)

    return Report(user=user,
                  shift=config.cyclic_shift(user),
                  number=number,
                  iterations=config.iterations,
                  peak=peak_tap,
                  first=first,
                  detected=bool(power[peak_tap] > threshold),
                  fraction=fraction(power, first),
                  delay=(config.window_start(user) + first) % POINTS,
                  peak_power=int(power[peak_tap]) >> 5,
                  noise=noise_floor >> 5,
                  phases=[int(phase) for phase in vector_phase(z_re[:, first], z_im[:, first])])


def pack_record(rep):
    beats = [(rep.user & 0xF)
             | (rep.shift & 0xF) << 4
             | (rep.number & 0xFF) << 8
             | (rep.first & 0x3F) << 16
             | (rep.delay & 0x3FF) << 22
             | (rep.fraction & 0xFF) << 32
             | (rep.peak & 0x3F) << 40
             | int(rep.detected) << 46
             | (rep.iterations & 0x3) << 48,
             (rep.peak_power & 0xFFFFFFFF) | (rep.noise & 0xFFFFFFFF) << 32]
    for beat in range(8):
        word = 0
        for j in range(4):
            word |= (rep.phases[4 * beat + j] & 0xFFFF) << (16 * j)
        beats.append(word)
    return beats


# ============================================================================
# Symbol
# ============================================================================

@dataclass
class SymbolResult:
    reports: list
    records: list
    stats:   dict


def process_symbol(comb_re, comb_im, config, number):
    stats = {}

    # de-spread and transform
    grid_re, grid_im = grid_from_comb(*despread_antenna(comb_re, comb_im, config.root, stats))
    grid_re, grid_im = fft_antenna(grid_re, grid_im, stats)

    # window cut and leakage loop
    taps = {user: window_cut(grid_re, grid_im, config.window_start(user))
            for user in config.active_users()}
    leakage_loop(config, taps)

    reports = [report(config, user, number, taps) for user in config.active_users()]
    return SymbolResult(reports=reports, records=[pack_record(rep) for rep in reports], stats=stats)


# table capture, drops, discards and counters
class Core:
    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.table = None
        self.open = None
        self.number = 0
        self.done = 0
        self.dropped = 0
        self.discarded = 0

    def commit(self, config):
        self.table = config

    def counters(self):
        return self.done, self.dropped, self.discarded

    def send_symbol(self, beats, count):
        # beats: (26112, 4) RE words, of which the first count are sent, later ones repeating
        results = []
        if count <= 0:
            return results

        # in_first
        if self.open is not None:
            self.dropped = min(COUNTER_MAX, self.dropped + 1)
        config = self.table if self.table is not None else SymbolConfig()
        self.open = (config, self.number)
        self.number = (self.number + 1) % 256
        if count < SYMBOL_BEATS:
            return results

        # final beat
        config, number = self.open
        self.open = None
        if config.active_users():
            re, im = route(beats, config.comb)
            results.append(process_symbol(re, im, config, number))
        self.done = min(COUNTER_MAX, self.done + 1)
        self.discarded = min(COUNTER_MAX, self.discarded + count - SYMBOL_BEATS)
        return results


# ============================================================================
# Schedule
# ============================================================================

# router drain
INGRESS_PIN       = 1     # in_data pin register
ROUTER_WORD       = 1     # four-RE register into the word register
WORD_WAIT         = 21    # eighth word of a tile waits for its one-in-four slot
GRID_WRITE_SPINE  = 3     # grid-write registers north through the spine
TILE_INPUT        = 1     # gw_ input register at the tile pin
DESPREAD_SERIAL   = 4     # four REs of the word at one a cycle
DESPREAD_THETA    = 3     # m(m+1)/2, product with q mod 811, theta multiply
DESPREAD_CORDIC   = 16    # quarter turn, 14 iterations, rounding
GRID_WRITE        = 1     # word register into the grid bank

# transform
TRANSFORM_START   = 3     # ctl_start spine register, tile input register, lane start
PASSES            = 5     # radix-4 passes of 1,024 points
PASS_READS        = 512   # two interleaved antennas of 256 words, one read a cycle
PASS_DRAIN        = 16    # read 3, butterfly 2, twiddle 3, four writes on alternate cycles 7, write 1

# window
WINDOW_WORDS      = 768   # 12 users x 64 taps, one tap word a cycle
WINDOW_PIPE       = 6     # grid read 3, slot select 1, register near the banks 1, tap write 1
DONE_PATH         = 3     # ctl_done output register, spine edge register, sequencer

# engine passes
ITERATIONS        = 3     # leakage iterations of the workload
PHASE_START       = 2     # sequencer command and engine start register
PROFILE_READS     = 768   # 3 users x 64 taps x 4 tiles per engine, one read a cycle
READ_LATENCY      = 10    # request register to data register of the tap read path
POWER_UNIT        = 6     # squares 2, adder tree 2, tile accumulate 1, peak compare 1
CAPTURE_WORDS     = 12    # one capture word per active user
COR_DELAY         = 4     # spine correction register to the tile queue
TILE_CAPTURE      = 5     # queue, tap bank address, SRAM, multiplexer, grid write
IDLE_PATH         = 3     # ctl_idle output register, spine edge register, sequencer
LS_PRODUCTS       = 1536  # 3 users x 2 targets x 8 taps x 32 antennas, one product a cycle
LS_PRODUCT        = 3     # complex multiply 2, accumulate 1
LS_DIVIDE         = 17    # 16 restoring steps, sign and clamp
COR_SEND          = 2     # correction word register and bus merge
TILE_CORRECT      = 8     # queue, address, SRAM, multiplexer, lambda product 2, subtract, write

# report
NOISE_THRESHOLD   = 2     # noise floor sum shift and threshold multiply
SEARCH_READS      = 384   # 3 users x 32 taps x 4 tiles per engine, taps 0 to 31 again
SEARCH_STEP       = 2     # close of the sweep, decision on taps 31 and 63
FRACTION_DIVIDE   = 10    # 8 restoring steps, sign and clamp
PHASE_READS       = 4     # tap word at the first path from each tile
PHASE_CORDIC      = 16    # half-turn fold, 14 iterations, output register
LAST_PHASES       = 128   # the four last users' 32 phases each, one a cycle
RECORD_TAIL       = 3     # record assembly, result register, last beat at the pin

LIMITS = {2: 16000, 1: 22000}


def schedule(lanes):
    if lanes not in LIMITS:
        raise ValueError(f"LANES = {lanes} is outside 1 to 2")
    pairs = TILE_ANT // (2 * lanes)
    profile_pass = PHASE_START + PROFILE_READS + READ_LATENCY + POWER_UNIT
    capture = PHASE_START + CAPTURE_WORDS + COR_DELAY + TILE_CAPTURE + IDLE_PATH
    ls_pass = (PHASE_START + LS_PRODUCTS + READ_LATENCY + LS_PRODUCT + LS_DIVIDE + COR_SEND
               + COR_DELAY + TILE_CORRECT + IDLE_PATH)
    return [
        ("router drain", "last word into the grid bank",
         INGRESS_PIN + ROUTER_WORD + WORD_WAIT + GRID_WRITE_SPINE + TILE_INPUT + DESPREAD_SERIAL
         + DESPREAD_THETA + DESPREAD_CORDIC + GRID_WRITE),
        ("transform", "8 antennas, 5 passes of 256 words",
         TRANSFORM_START + pairs * PASSES * (PASS_READS + PASS_DRAIN)),
        ("window", "12 users x 64 taps",
         WINDOW_WORDS + WINDOW_PIPE + DONE_PATH),
        ("leakage loop", f"{ITERATIONS} x (profile {profile_pass}, capture {capture}, LS {ls_pass})",
         ITERATIONS * (profile_pass + capture + ls_pass)),
        ("report", "final profile and search, phases, records",
         profile_pass + SEARCH_READS + NOISE_THRESHOLD + SEARCH_STEP + FRACTION_DIVIDE + PHASE_READS
         + READ_LATENCY + PHASE_CORDIC + LAST_PHASES + RECORD_TAIL),
    ]


def schedule_total(lanes):
    return sum(cycles for _, _, cycles in schedule(lanes))


def print_schedule():
    rows = {lanes: schedule(lanes) for lanes in (2, 1)}
    print(f"{'phase':<14} {'work':<46} {'LANES = 2':>10} {'LANES = 1':>10}")
    for index, (name, work, cycles) in enumerate(rows[2]):
        print(f"{name:<14} {work:<46} {cycles:>10,} {rows[1][index][2]:>10,}")
    totals = {lanes: schedule_total(lanes) for lanes in (2, 1)}
    print(f"{'total':<14} {'':<46} {totals[2]:>10,} {totals[1]:>10,}")
    print(f"{'limit':<14} {'':<46} {LIMITS[2]:>10,} {LIMITS[1]:>10,}")
    margins = {lanes: 100.0 * (1 - totals[lanes] / LIMITS[lanes]) for lanes in (2, 1)}
    print(f"{'margin':<14} {'':<46} {margins[2]:>9.1f}% {margins[1]:>9.1f}%")
    return all(margin >= 5.0 for margin in margins.values())


# ============================================================================
# Self-test
# ============================================================================

def _check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
    return passed


def check_fft(rng):
    inputs = [(rng.integers(-amplitude, amplitude + 1, POINTS), rng.integers(-amplitude, amplitude + 1, POINTS))
              for amplitude in (8000,) * 6 + (2000,)]
    tone = np.exp(2j * np.pi * 37.3 * np.arange(POINTS) / POINTS) * 20000
    inputs.append((np.round(tone.real).astype(np.int64), np.round(tone.imag).astype(np.int64)))

    worst = 0
    for re, im in inputs:
        out_re, out_im = fft_antenna(re, im)

        # five passes of /4 give 1/1024, the normalization of numpy's ifft
        expected = np.fft.ifft(re + 1j * im)
        got = out_re[DIGIT_REVERSE] + 1j * out_im[DIGIT_REVERSE]
        worst = max(worst, np.abs(got.real - expected.real).max(), np.abs(got.imag - expected.imag).max())
    return _check("transform against ifft", worst <= 3.0, f"worst error {worst:.2f} LSB, limit 3")


def clamp(value):
    return max(-32768, min(32767, value))


def scalar_transform(re, im):
    x = [(int(r), int(i)) for r, i in zip(re, im)]
    for stage in range(5):
        stride = 4 ** (4 - stage)
        for base in range(0, POINTS, 4 * stride):
            for n in range(stride):
                a = [x[base + n + m * stride] for m in range(4)]
                sums = [(a[0][0] + a[1][0] + a[2][0] + a[3][0], a[0][1] + a[1][1] + a[2][1] + a[3][1]),
                        (a[0][0] - a[1][1] - a[2][0] + a[3][1], a[0][1] + a[1][0] - a[2][1] - a[3][0]),
                        (a[0][0] - a[1][0] + a[2][0] - a[3][0], a[0][1] - a[1][1] + a[2][1] - a[3][1]),
                        (a[0][0] + a[1][1] - a[2][0] - a[3][1], a[0][1] - a[1][0] - a[2][1] + a[3][0])]
                for k, (r, i) in enumerate(sums):
                    r, i = clamp((r + 2) >> 2), clamp((i + 2) >> 2)
                    if k:
                        c, d = twiddle(n * k * 256 // stride)
                        r, i = clamp((r * c - i * d + 16384) >> 15), clamp((r * d + i * c + 16384) >> 15)
                    x[base + n + k * stride] = (r, i)
    return x


def check_fft_exact(rng):
    re = rng.integers(-32768, 32768, POINTS)
    im = rng.integers(-32768, 32768, POINTS)
    out_re, out_im = fft_antenna(re, im)
    expected = scalar_transform(re, im)
    failures = sum((int(r), int(i)) != e for r, i, e in zip(out_re, out_im, expected))
    return _check("transform against loops", failures == 0, f"{failures} of 1024 outputs differ")


def check_twiddle():
    fractions = [abs(32767 * math.cos(2 * math.pi * e / POINTS) % 1 - 0.5) for e in range(257)]
    worst = max(max(abs(TWIDDLE_C[e] - 32767 * math.cos(2 * math.pi * e / POINTS)),
                    abs(TWIDDLE_S[e] - 32767 * math.sin(2 * math.pi * e / POINTS)))
                for e in range(POINTS))
    passed = worst <= 0.5 and min(fractions) > 1e-6
    return _check("twiddle table", passed, f"worst error {worst:.3f} LSB, closest tie {min(fractions):.2e}")


def check_constants():
    steps = tuple(round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(14))
    positions = tuple(round(shift * POINTS / 12) for shift in range(12))
    failures = [name for name, passed in (("CORDIC steps", CORDIC_STEPS == steps),
                                          ("shift positions", SHIFT_POSITION == positions),
                                          ("theta scale", THETA_SCALE == round(2 ** 32 / ZC_LENGTH)))
                if not passed]
    return _check("constants", not failures, ", ".join(failures) + " wrong" if failures
                  else "steps, positions and theta scale match their definitions")


def check_phase(rng):
    re = rng.integers(-32768, 32768, 40000)
    im = rng.integers(-32768, 32768, 40000)
    keep = np.hypot(re, im) >= 8192
    re, im = re[keep], im[keep]
    expected = np.arctan2(im, re) * 65536 / (2 * np.pi)
    error = (vector_phase(re, im) - expected + 32768) % 65536 - 32768
    worst = np.abs(error).max()

    # The rounded steps and the 14 iterations alone leave up to 3.9 units in exact
    # arithmetic, and truncation of the shifts adds about half a unit above |v| = 8192.
    return _check("phase against atan2", worst <= 4.5, f"worst error {worst:.2f} units, limit 4.5")


def check_despread(rng):
    count = 20000
    re = rng.integers(-8000, 8001, count)
    im = rng.integers(-8000, 8001, count)
    n = rng.integers(0, COMB_RES, count)
    root = rng.integers(1, ZC_LENGTH, count)
    out_re, out_im = despread_re(re, im, zc_theta(root, n))

    # float reference: X times conj(x_q(m)) times the CORDIC gain over 2
    m = n % ZC_LENGTH
    sequence = np.exp(-1j * np.pi * ((root * m * (m + 1)) % (2 * ZC_LENGTH)) / ZC_LENGTH)
    expected = (re + 1j * im) * np.conj(sequence) * 0.8234
    worst = max(np.abs(out_re - expected.real).max(), np.abs(out_im - expected.imag).max())

    # Up to 3.6 units of CORDIC angle and half a unit of theta rounding give about
    # 3.5 LSB at this amplitude.
    return _check("de-spread against float", worst <= 4.0, f"worst error {worst:.2f} LSB, limit 4")


def check_lambda(rng):
    failures = 0
    for _ in range(2000):
        den = int(rng.integers(0, 1 << 37))
        num = int(rng.integers(-(1 << 37), 1 << 37))
        got = lambda_part(num, den)
        if den == 0:
            expected = 0
        else:
            magnitude = min(32767, math.floor(Fraction(abs(num) * 16384, den) + Fraction(1, 2)))
            expected = magnitude if num >= 0 else -magnitude
        failures += got != expected
    return _check("lambda rounding", failures == 0, f"{failures} of 2000 differ from rounded quotient")


def check_ls(rng):
    config = SymbolConfig(iterations=1, active=[True, True] + [False] * 10,
                          shift=[3, 4] + [0] * 10)
    taps = {}
    for user in (0, 1):
        taps[user] = (rng.integers(-6, 7, (ANTENNAS, WINDOW_TAPS)),
                      rng.integers(-6, 7, (ANTENNAS, WINDOW_TAPS)))
    peak_re = rng.integers(-9000, 9001, ANTENNAS)
    peak_im = rng.integers(-9000, 9001, ANTENNAS)
    taps[0][0][:, 10], taps[0][1][:, 10] = peak_re, peak_im

    # user 0 leaks into taps 0 to 7 of its upper neighbour, user 1
    gain = 0.21 - 0.13j
    leak = (peak_re + 1j * peak_im) * gain * np.exp(-0.3j * np.arange(ZONE_TAPS))[:, None]
    for k in range(ZONE_TAPS):
        taps[1][0][:, k] += np.round(leak[k].real).astype(np.int64)
        taps[1][1][:, k] += np.round(leak[k].imag).astype(np.int64)
    before = int(profile(taps[1][0][:, :ZONE_TAPS], taps[1][1][:, :ZONE_TAPS]).sum())
    leakage_loop(config, taps)
    after = int(profile(taps[1][0][:, :ZONE_TAPS], taps[1][1][:, :ZONE_TAPS]).sum())
    ratio = 10 * math.log10(before / max(after, 1))
    return _check("LS removes leakage", ratio >= 20.0, f"zone power down {ratio:.1f} dB, limit 20")


def check_record():
    rep = Report(user=11, shift=7, number=200, iterations=3, peak=45, first=43, detected=True,
                 fraction=-37, delay=1017, peak_power=0xDEADBEEF, noise=0x12345678,
                 phases=list(range(0, 65536, 2048)))
    beats = pack_record(rep)
    fields = [(beats[0] & 0xF, 11), ((beats[0] >> 4) & 0xF, 7), ((beats[0] >> 8) & 0xFF, 200),
              ((beats[0] >> 16) & 0x3F, 43), ((beats[0] >> 22) & 0x3FF, 1017),
              (to_signed(beats[0] >> 32, 8), -37), ((beats[0] >> 40) & 0x3F, 45),
              ((beats[0] >> 46) & 0x1, 1), ((beats[0] >> 48) & 0x3, 3),
              (beats[0] >> 50, 0), ((beats[0] >> 47) & 0x1, 0),
              (beats[1] & 0xFFFFFFFF, 0xDEADBEEF), (beats[1] >> 32, 0x12345678),
              ((beats[9] >> 48) & 0xFFFF, 31 * 2048), ((beats[2] >> 16) & 0xFFFF, 2048)]
    failures = sum(got != expected for got, expected in fields)
    passed = failures == 0 and len(beats) == 10 and all(0 <= beat < 1 << 64 for beat in beats)
    return _check("record packing", passed, f"{failures} of {len(fields)} fields wrong")


def kernel_profile(paths):
    # paths of (delay in window taps, power), summed in power as over many antennas
    n = np.arange(COMB_RES)
    power = np.zeros(WINDOW_TAPS)
    for delay, gain in paths:
        offset = np.arange(WINDOW_TAPS) - delay
        power += gain * np.abs(np.exp(2j * np.pi * np.outer(offset, n) / POINTS).sum(axis=1)) ** 2
    return (power * 2 ** 30 / COMB_RES ** 2).astype(np.int64) + 1000


def check_first_path():
    # one path at every twentieth of a tap, and one 6 dB below a path 3 to 8 taps later
    cases = [((20 + step / 20, 1.0),) for step in range(20)]
    cases += [((14 + step / 10, 0.25), (14 + step / 10 + spacing, 1.0))
              for step in range(10) for spacing in range(3, 9)]
    worst = 0.0
    for paths in cases:
        power = kernel_profile(paths)
        peak_tap = peak(power)
        noise_floor = int(power[32:64].sum()) >> 5
        first = first_path(power, peak_tap, noise_floor, (noise_floor * 0x40) >> 4)
        worst = max(worst, abs(first + fraction(power, first) / 128 - paths[0][0]))
    return _check("first path past side lobes", worst <= 0.5, f"worst error {worst:.2f} taps, limit 0.5")


def check_schedule():
    totals = {lanes: schedule_total(lanes) for lanes in (2, 1)}
    passed = all(totals[lanes] <= 0.95 * LIMITS[lanes] for lanes in (2, 1))
    return _check("schedule margin", passed, f"{totals[2]:,} and {totals[1]:,} cycles, limits "
                                             f"{int(0.95 * LIMITS[2]):,} and {int(0.95 * LIMITS[1]):,}")


@contextlib.contextmanager
def planted_steps(steps):
    global CORDIC_STEPS
    saved = CORDIC_STEPS
    CORDIC_STEPS = steps
    try:
        yield
    finally:
        CORDIC_STEPS = saved


def run_checks():
    return [check_constants(),
            check_fft(np.random.default_rng(1)),
            check_fft_exact(np.random.default_rng(6)),
            check_twiddle(),
            check_phase(np.random.default_rng(2)),
            check_despread(np.random.default_rng(3)),
            check_lambda(np.random.default_rng(4)),
            check_ls(np.random.default_rng(5)),
            check_record(),
            check_first_path(),
            check_schedule()]


def selftest():
    results = run_checks()

    # Rerun every check with CORDIC step 3 off by one, which must not go unnoticed.
    log = io.StringIO()
    with planted_steps(CORDIC_STEPS[:3] + (1298,) + CORDIC_STEPS[4:]), contextlib.redirect_stdout(log):
        run_checks()
    catchers = [line[6:34].strip() for line in log.getvalue().splitlines() if line.startswith("FAIL")]
    results.append(_check("planted fault caught", bool(catchers),
                          "CORDIC step 3 = 1298 caught by " + ", ".join(catchers) if catchers
                          else "CORDIC step 3 = 1298 passed unnoticed"))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return passed == len(results)


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="SRSE reference model")
    parser.add_argument("--schedule", action="store_true", help="print the processing schedule")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    args = parser.parse_args()
    if not (args.schedule or args.selftest):
        parser.error("give --schedule or --selftest")

    status = 0
    if args.schedule and not print_schedule():
        status = 1
    if args.selftest and not selftest():
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
