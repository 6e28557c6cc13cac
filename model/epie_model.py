"""Bit-accurate reference model of the Dhanbad-PRE engine.

We compute exactly what the RTL computes, sample by sample, with int64 numpy
arrays standing in for the datapath registers. The engine below has no
notion of time: it applies the ordering rules to the accepted positions in
order, so its object and probe after a run are what the hardware must leave
behind whatever the stream timing was.

A complex sample, frame or patch is an int64 array whose last axis holds
(re, im), so a 64x64 frame has shape (64, 64, 2).
"""

from collections import Counter
from dataclasses import dataclass, field

import numpy as np

FRAME = 64
LANES = 4  # datapath lanes of the RTL; only the patch vector helpers use it
OBJECT_SIZE = 256
MAX_OFFSET = 192
OVERLAP = 64
FRAME_BEATS = 1024
OBJECT_BEATS = 16384
PROBE_BEATS = 1024
CORDIC_STEPS = 14
CORDIC_GAIN_INVERSE = 19898

# Every sat16 that had to clip, by the place in the datapath where it did.
# The CORDIC registers are counted here too when they would wrap.
saturations = Counter()


def reset_saturations():
    saturations.clear()


# Rounding and saturation

def sat16(value, site="other"):
    value = np.asarray(value, dtype=np.int64)
    clipped = np.count_nonzero((value > 32767) | (value < -32768))
    if clipped:
        saturations[site] += int(clipped)
    return np.clip(value, -32768, 32767)


def rnd(value, shift):
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def wrap(value, bits, site):
    value = np.asarray(value, dtype=np.int64)
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    outside = np.count_nonzero((value < low) | (value > high))
    if outside:
        saturations[site] += int(outside)
    return ((value - low) & ((1 << bits) - 1)) + low


def bitlen(value):
    return int(value).bit_length()


def bitrev6(index):
    return int(f"{index:06b}"[::-1], 2)


BITREV = np.array([bitrev6(i) for i in range(FRAME)], dtype=np.int64)


def round_half_away(value):
    return int(np.sign(value) * np.floor(abs(value) + 0.5))


# Twiddle table W(k), Q2.14
TWIDDLE = np.array(
    [[round_half_away(16384 * np.cos(2 * np.pi * k / 64)),
      round_half_away(-16384 * np.sin(2 * np.pi * k / 64))] for k in range(64)],
    dtype=np.int64)


def make_complex(re, im):
    return np.stack([np.asarray(re, dtype=np.int64),
                     np.asarray(im, dtype=np.int64)], axis=-1)


def to_float(data, fraction_bits=15):
    data = np.asarray(data, dtype=np.int64)
    return (data[..., 0] + 1j * data[..., 1]) / float(1 << fraction_bits)


def quantize(values, fraction_bits=15):
    """Complex floats to samples, rounded half up and saturated."""
    scale = float(1 << fraction_bits)
    re = np.floor(np.real(values) * scale + 0.5).astype(np.int64)
    im = np.floor(np.imag(values) * scale + 0.5).astype(np.int64)
    return make_complex(sat16(re, "quantize"), sat16(im, "quantize"))


def cmul(a, b, site="cmul"):
    ar, ai = a[..., 0], a[..., 1]
    br, bi = b[..., 0], b[..., 1]
    re = sat16(rnd(ar * br - ai * bi, 15), site)
    im = sat16(rnd(ar * bi + ai * br, 15), site)
    return make_complex(re, im)


def cmul_conj(a, b, site="cmul"):
    """conj(a) * b, with the conjugate taken exactly (no saturation of -im)."""
    ar, ai = a[..., 0], a[..., 1]
    br, bi = b[..., 0], b[..., 1]
    re = sat16(rnd(ar * br + ai * bi, 15), site)
    im = sat16(rnd(ar * bi - ai * br, 15), site)
    return make_complex(re, im)


# Block floating point

def block_mask(frame):
    frame = np.asarray(frame, dtype=np.int64)
    ones = frame ^ (frame >> 15)
    return int(np.bitwise_or.reduce(ones.ravel())) & 0x7FFF


def input_shift(mask):
    return 14 - bitlen(mask)


def normalize(frame, shift):
    frame = np.asarray(frame, dtype=np.int64)
    if shift >= 0:
        return sat16(frame << shift, "input_shift")
    return rnd(frame, 1)


def amplitude_shift(amplitudes):
    mask = int(np.bitwise_or.reduce(np.asarray(amplitudes, dtype=np.int64).ravel()))
    return 14 - bitlen(mask)


# 64-point transforms

def rnd_even(value):
    value = np.asarray(value, dtype=np.int64)
    return (value + ((value >> 1) & 1)) >> 1


def _h(value):
    halved = rnd_even(value)
    clipped = np.count_nonzero((halved > 32767) | (halved < -32767))
    if clipped:
        saturations["fft"] += int(clipped)
    return np.clip(halved, -32767, 32767)


def _add(a, b):
    return (_h(a[0] + b[0]), _h(a[1] + b[1]))


def _sub(a, b):
    return (_h(a[0] - b[0]), _h(a[1] - b[1]))


def _twiddle(value, k, conjugate):
    k = np.asarray(k) % 64
    wr = TWIDDLE[k, 0]
    wi = -TWIDDLE[k, 1] if conjugate else TWIDDLE[k, 1]
    re = sat16(rnd(value[0] * wr - value[1] * wi, 14), "fft")
    im = sat16(rnd(value[0] * wi + value[1] * wr, 14), "fft")
    return (re, im)


def _split(re, im, length):
    count = re.shape[0]
    quarter = length // 4
    re = re.reshape(count, FRAME // length, 4, quarter)
    im = im.reshape(count, FRAME // length, 4, quarter)
    return [(re[:, :, i], im[:, :, i]) for i in range(4)]


def _join(parts):
    re = np.stack([p[0] for p in parts], axis=2)
    im = np.stack([p[1] for p in parts], axis=2)
    return re.reshape(re.shape[0], FRAME), im.reshape(im.shape[0], FRAME)


def _forward_stage(re, im, length):
    a, b, c, d = _split(re, im, length)
    t0 = _add(a, c)
    t2 = _sub(a, c)
    t1 = _add(b, d)
    t3 = _sub(b, d)
    t3 = (t3[1], sat16(-t3[0], "fft"))
    y0 = _add(t0, t1)
    y1 = _sub(t0, t1)
    y2 = _add(t2, t3)
    y3 = _sub(t2, t3)
    if length > 4:
        n = np.arange(length // 4)
        step = FRAME // length
        y1 = _twiddle(y1, 2 * n * step, False)
        y2 = _twiddle(y2, n * step, False)
        y3 = _twiddle(y3, 3 * n * step, False)
    return _join([y0, y1, y2, y3])


def _inverse_stage(re, im, length):
    y0, y1, y2, y3 = _split(re, im, length)
    if length > 4:
        n = np.arange(length // 4)
        step = FRAME // length
        y1 = _twiddle(y1, 2 * n * step, True)
        y2 = _twiddle(y2, n * step, True)
        y3 = _twiddle(y3, 3 * n * step, True)
    t0 = _add(y0, y1)
    t1 = _sub(y0, y1)
    t2 = _add(y2, y3)
    t3 = _sub(y2, y3)
    t3 = (sat16(-t3[1], "fft"), t3[0])
    a = _add(t0, t2)
    c = _sub(t0, t2)
    b = _add(t1, t3)
    d = _sub(t1, t3)
    return _join([a, b, c, d])


def _transform(data, stage, lengths):
    data = np.asarray(data, dtype=np.int64)
    shape = data.shape
    if shape[-2:] != (FRAME, 2):
        raise ValueError(f"expected (..., 64, 2), got {shape}")
    re = data[..., 0].reshape(-1, FRAME)
    im = data[..., 1].reshape(-1, FRAME)
    for length in lengths:
        re, im = stage(re, im, length)
    return make_complex(re.reshape(shape[:-1]), im.reshape(shape[:-1]))


def fft_forward(data):
    """DFT/64 along axis -2, natural order in, bit-reversed order out."""
    return _transform(data, _forward_stage, (64, 16, 4))


def fft_inverse(data):
    """IDFT/64 along axis -2, bit-reversed order in, natural order out."""
    return _transform(data, _inverse_stage, (4, 16, 64))


def rows_forward(frame):
    return fft_forward(frame)


def columns_forward(frame):
    return fft_forward(np.swapaxes(frame, 0, 1)).swapaxes(0, 1)


def rows_inverse(frame):
    return fft_inverse(frame)


def columns_inverse(frame):
    return fft_inverse(np.swapaxes(frame, 0, 1)).swapaxes(0, 1)


# Modulus replacement

def cordic_replace(spectrum, amplitudes, shift):
    """Replace the modulus of each sample by amplitude * 2^shift."""
    spectrum = np.asarray(spectrum, dtype=np.int64)
    amplitudes = np.asarray(amplitudes, dtype=np.int64)
    x = spectrum[..., 0]
    y = spectrum[..., 1]

    if shift >= 0:
        scaled = amplitudes << shift
    else:
        scaled = rnd(amplitudes, -shift)
    u = rnd(scaled * CORDIC_GAIN_INVERSE, 15)
    v = np.zeros_like(u)

    flip = x < 0
    x = wrap(np.where(flip, -x, x), 19, "cordic_xy")
    y = wrap(np.where(flip, -y, y), 19, "cordic_xy")

    for i in range(CORDIC_STEPS):
        d = np.where(y >= 0, 1, -1)
        x, y = x + d * (y >> i), y - d * (x >> i)
        u, v = u - d * (v >> i), v + d * (u >> i)
        x = wrap(x, 19, "cordic_xy")
        y = wrap(y, 19, "cordic_xy")
        u = wrap(u, 18, "cordic_uv")
        v = wrap(v, 18, "cordic_uv")

    u = wrap(np.where(flip, -u, u), 18, "cordic_uv")
    v = wrap(np.where(flip, -v, v), 18, "cordic_uv")
    return make_complex(sat16(u, "cordic"), sat16(v, "cordic"))


# One position through the four passes

@dataclass
class SpectralResult:
    exit_wave: np.ndarray
    f1_shift: int
    r_forward: np.ndarray
    f2_shift: int
    spectrum: np.ndarray
    amplitude_shift: int
    s_frame: np.ndarray
    f_s: int
    r_inverse: np.ndarray
    s2: int
    inverse: np.ndarray
    fraction_bits: int
    aligned: np.ndarray
    difference: np.ndarray
    misframed: bool


def align(inverse, fraction_bits):
    inverse = np.asarray(inverse, dtype=np.int64)
    if fraction_bits > 15:
        return rnd(inverse, fraction_bits - 15)
    return inverse << (15 - fraction_bits)


def spectral_position(exit_wave, amplitudes, misframed=False):
    """F1, F2 with modulus replacement, I1 and I2 of one position.

    exit_wave is the X frame (64, 64, 2) in natural order, amplitudes the
    64x64 amplitude frame in stream (FFT) order.
    """
    exit_wave = np.asarray(exit_wave, dtype=np.int64)
    amplitudes = np.asarray(amplitudes, dtype=np.int64)

    f1_shift = input_shift(block_mask(exit_wave))
    r_forward = rows_forward(normalize(exit_wave, f1_shift))

    f2_shift = input_shift(block_mask(r_forward))
    spectrum = columns_forward(normalize(r_forward, f2_shift))
    t = amplitude_shift(amplitudes)
    s_frame = cordic_replace(spectrum, amplitudes, t)
    f_s = 4 + t

    r_inverse = columns_inverse(s_frame)

    s2 = input_shift(block_mask(r_inverse))
    inverse = rows_inverse(normalize(r_inverse, s2))
    fraction_bits = f_s + s2
    aligned = align(inverse, fraction_bits)
    if misframed:
        difference = np.zeros_like(exit_wave)
    else:
        difference = sat16(aligned - exit_wave, "difference")

    return SpectralResult(exit_wave, f1_shift, r_forward, f2_shift, spectrum,
                          t, s_frame, f_s, r_inverse, s2, inverse,
                          fraction_bits, aligned, difference, misframed)


# Exit wave, hub and tiles

def exit_wave(object_patch, probe):
    return cmul(object_patch, probe, "exit_wave")


def hub_q(probe, alpha):
    re = sat16(rnd(alpha * probe[..., 0], 12), "hub_q")
    im = sat16(rnd(-alpha * probe[..., 1], 12), "hub_q")
    return make_complex(re, im)


def object_update(object_patch, q, difference):
    return sat16(object_patch + cmul(q, difference, "object_product"), "object")


def probe_product(object_patch, difference, beta):
    g = cmul_conj(object_patch, difference, "probe_product")
    return sat16(rnd(beta * g, 12), "probe_product")


def probe_update(probe, g):
    return sat16(probe + g, "probe")


# Streams

@dataclass
class Position:
    x: int
    y: int
    sweep_start: bool
    last: bool
    stream_index: int


def decode_position(word):
    return (word & 0xFF, (word >> 8) & 0xFF, bool((word >> 16) & 1), bool((word >> 17) & 1))


def encode_position(x, y, sweep_start=False, last=False):
    return (x & 0xFF) | ((y & 0xFF) << 8) | (int(sweep_start) << 16) | (int(last) << 17)


def overlaps(a, b):
    return abs(a.x - b.x) < OVERLAP and abs(a.y - b.y) < OVERLAP


def resolve_positions(words, stops=()):
    """Accepted positions with their flags after the dropped ones handed theirs on.

    stops lists the counts of position words after which the host stopped
    (CTRL.RUN cleared or a transfer requested) until every position before
    was written. The newest accepted position then takes the last flag.
    """
    accepted = []
    dropped = 0
    pending_sweep = False
    for index, word in enumerate(words):
        x, y, sweep_start, last = decode_position(word)
        if x > MAX_OFFSET or y > MAX_OFFSET:
            dropped += 1
            # The newest accepted position is still waiting for its
            # successor, so its I2 has not started. If it already has the
            # last flag, handing it on again changes nothing.
            if last and accepted:
                accepted[-1].last = True
            pending_sweep = pending_sweep or sweep_start
        else:
            accepted.append(Position(x, y, sweep_start or pending_sweep, last, index))
            pending_sweep = False
        if index + 1 in stops and accepted:
            accepted[-1].last = True
    return accepted, dropped


@dataclass
class AmplitudeFrame:
    amplitudes: np.ndarray
    beats: int
    misframed: bool


def split_frames(amp_last, amp_data):
    """Cut the amplitude stream at amp_last.

    amp_data holds the four amplitudes of each beat, shape (beats, 4). Beats
    after the 1024th of a frame are discarded, and rows that a short frame
    did not reach are left at zero, because a misframed frame is never used.
    A trailing run of beats without amp_last is no frame and is ignored.
    """
    amp_last = np.asarray(amp_last, dtype=np.int64).ravel()
    amp_data = np.asarray(amp_data, dtype=np.int64).reshape(-1, 4)
    frames = []
    start = 0
    for end in np.flatnonzero(amp_last):
        beats = end + 1 - start
        words = np.zeros((FRAME_BEATS, 4), dtype=np.int64)
        kept = min(beats, FRAME_BEATS)
        words[:kept] = amp_data[start:start + kept]
        frames.append(AmplitudeFrame(words.reshape(FRAME, FRAME), beats, beats != FRAME_BEATS))
        start = end + 1
    return frames


def frame_to_beats(amplitudes, beats=FRAME_BEATS):
    """Stream beats of one frame, cut short or padded to the given length."""
    words = np.asarray(amplitudes, dtype=np.int64).reshape(FRAME_BEATS, 4)
    if beats > FRAME_BEATS:
        extra = np.resize(words, (beats - FRAME_BEATS, 4))
        words = np.concatenate([words, extra])
    words = words[:beats]
    last = np.zeros(beats, dtype=np.int64)
    last[-1] = 1
    return last, words


# Timing-free engine

@dataclass
class RunResult:
    positions_done: int
    positions_dropped: int
    amp_errors: int
    trace: list = field(default_factory=list)


class Engine:
    def __init__(self, object_frame=None, probe=None):
        self.object = np.zeros((OBJECT_SIZE, OBJECT_SIZE, 2), dtype=np.int64)
        self.probe = np.zeros((FRAME, FRAME, 2), dtype=np.int64)
        if object_frame is not None:
            self.load_object(object_frame)
        if probe is not None:
            self.load_probe(probe)

    def load_object(self, object_frame):
        self.object = np.array(object_frame, dtype=np.int64).reshape(OBJECT_SIZE, OBJECT_SIZE, 2)

    def load_probe(self, probe):
        self.probe = np.array(probe, dtype=np.int64).reshape(FRAME, FRAME, 2)

    def run(self, position_words, amp_last, amp_data, factor_sets, keep_frames=False, stops=None):
        """Apply a whole stream. factor_sets lists (alpha, beta) in Q4.12.

        stops maps a count of position words to the probe loaded while the
        host was stopped after them, or to None (see resolve_positions).
        """
        stops = stops or {}
        accepted, dropped = resolve_positions(position_words, stops)
        frames = split_frames(amp_last, amp_data)
        if len(frames) < len(position_words):
            raise ValueError(f"{len(position_words)} positions but {len(frames)} amplitude frames")
        amp_errors = sum(frame.misframed for frame in frames)

        factors = list(factor_sets)
        next_set = 0
        alpha, beta = 0, 0
        probe_two_back = self.probe.copy()
        previous = None
        trace = []

        loads = sorted(((count, probe) for count, probe in stops.items() if probe is not None),
                       key=lambda item: item[0])
        loaded_at = -2

        for number, position in enumerate(accepted):
            # Probe loads while stopped, after every earlier update
            while loads and loads[0][0] <= position.stream_index:
                self.load_probe(loads.pop(0)[1])
                probe_two_back = self.probe.copy()
                loaded_at = number

            if position.sweep_start:
                if next_set >= len(factors):
                    raise ValueError(f"position {number} starts a sweep but no factor set is left")
                alpha, beta = factors[next_set]
                next_set += 1

            # Probe for the exit wave
            latest = previous is not None and (overlaps(position, previous) or previous.last)
            probe_for_wave = self.probe if latest else probe_two_back
            probe_after = number - 1 if latest else number - 2

            rows = slice(position.y, position.y + FRAME)
            columns = slice(position.x, position.x + FRAME)
            patch = self.object[rows, columns].copy()
            wave = exit_wave(patch, probe_for_wave)

            frame = frames[position.stream_index]
            spectral = spectral_position(wave, frame.amplitudes, frame.misframed)
            difference = spectral.difference

            # Updates in position order
            q = hub_q(self.probe, alpha)
            self.object[rows, columns] = object_update(patch, q, difference)
            g = probe_product(patch, difference, beta)
            probe_two_back = self.probe.copy()
            self.probe = probe_update(self.probe, g)

            entry = {
                "number": number,
                "stream_index": position.stream_index,
                "x": position.x,
                "y": position.y,
                "sweep_start": position.sweep_start,
                "last": position.last,
                "alpha": alpha,
                "beta": beta,
                "probe_after": probe_after if probe_after >= loaded_at else -1,
                "f1_shift": spectral.f1_shift,
                "f2_shift": spectral.f2_shift,
                "amplitude_shift": spectral.amplitude_shift,
                "f_s": spectral.f_s,
                "s2": spectral.s2,
                "misframed": frame.misframed,
            }
            if keep_frames:
                entry["spectral"] = spectral
                entry["object_patch"] = patch
                entry["probe_for_wave"] = probe_for_wave.copy()
                entry["q"] = q
                entry["g"] = g
            trace.append(entry)
            previous = position

        for _, probe in loads:
            self.load_probe(probe)
        return RunResult(len(accepted), dropped, amp_errors, trace)


# Patch vectors

def frame_to_vectors(frame, lanes=LANES):
    """(64, 64, 2) frame to (4096 / lanes, lanes, 2) patch vectors in vector
    index order. Vector 64a/c + b (c = lanes / 2 columns) holds rows 2a and
    2a+1 by columns cb to cb+c-1; lane l is row 2a + l / c, column cb + l % c.
    Only the RTL's datapath width depends on lanes, never a result."""
    columns = lanes // 2
    frame = np.asarray(frame, dtype=np.int64)
    blocks = frame.reshape(32, 2, FRAME // columns, columns, 2).transpose(0, 2, 1, 3, 4)
    return blocks.reshape(4096 // lanes, lanes, 2)


def vectors_to_frame(vectors, lanes=LANES):
    columns = lanes // 2
    vectors = np.asarray(vectors, dtype=np.int64).reshape(32, FRAME // columns, 2, columns, 2)
    return vectors.transpose(0, 2, 1, 3, 4).reshape(FRAME, FRAME, 2)


# Words of the streams and transfers

def sample_words(data):
    """Samples to 32-bit words, real part in bits 15:0."""
    data = np.asarray(data, dtype=np.int64)
    return ((data[..., 1] & 0xFFFF) << 16) | (data[..., 0] & 0xFFFF)


def word_samples(words):
    words = np.asarray(words, dtype=np.int64)
    re = words & 0xFFFF
    im = (words >> 16) & 0xFFFF
    re = np.where(re >= 0x8000, re - 0x10000, re)
    im = np.where(im >= 0x8000, im - 0x10000, im)
    return make_complex(re, im)


def object_to_beats(object_frame):
    """Beat b holds column b % 256, rows 4g to 4g+3 with g = b / 256."""
    words = sample_words(object_frame)
    return words.reshape(64, 4, OBJECT_SIZE).transpose(0, 2, 1).reshape(OBJECT_BEATS, 4)


def beats_to_object(beats):
    words = np.asarray(beats, dtype=np.int64).reshape(64, OBJECT_SIZE, 4).transpose(0, 2, 1)
    return word_samples(words.reshape(OBJECT_SIZE, OBJECT_SIZE))


def probe_to_beats(probe):
    """Beat b holds row b / 16, columns 4s to 4s+3 with s = b % 16."""
    return sample_words(probe).reshape(PROBE_BEATS, 4)


def beats_to_probe(beats):
    return word_samples(np.asarray(beats, dtype=np.int64).reshape(FRAME, FRAME))


def transfer_lines(beats):
    beats = np.asarray(beats, dtype=np.int64)
    return [f"{w[3]:08x}{w[2]:08x}{w[1]:08x}{w[0]:08x}" for w in beats.tolist()]


def amplitude_lines(amp_last, amp_data):
    lines = []
    for last, words in zip(np.asarray(amp_last).tolist(), np.asarray(amp_data).tolist()):
        lines.append(f"{last:x}{words[3]:04x}{words[2]:04x}{words[1]:04x}{words[0]:04x}")
    return lines


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_transfer(path):
    values = read_hex(path)
    words = [[(v >> (32 * i)) & 0xFFFFFFFF for i in range(4)] for v in values]
    return np.array(words, dtype=np.int64)


def read_amplitudes(path):
    values = read_hex(path)
    last = np.array([v >> 64 for v in values], dtype=np.int64)
    data = np.array([[(v >> (16 * i)) & 0xFFFF for i in range(4)] for v in values],
                    dtype=np.int64).reshape(-1, 4)
    return last, data


def read_factors(path):
    return [(v & 0xFFFF, (v >> 16) & 0xFFFF) for v in read_hex(path)]
