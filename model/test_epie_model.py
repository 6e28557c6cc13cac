"""Self-tests of the reference model, for pytest or as a plain script."""

import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import epie_model as model  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def random_frame(rng, magnitude, shape=(64, 64)):
    return model.make_complex(rng.integers(-magnitude, magnitude, shape),
                              rng.integers(-magnitude, magnitude, shape))


def smooth_probe():
    axis = np.arange(64) - 31.5
    column, row = np.meshgrid(axis, axis)
    radius = np.hypot(column, row)
    disk = 0.5 / (1 + np.exp((radius - 20) / 2.5))
    return model.quantize(disk * np.exp(1j * 0.004 * radius ** 2))


def measured(wave):
    spectrum = np.abs(np.fft.fft2(model.to_float(wave)))
    amplitudes = np.minimum(np.floor(16 * spectrum + 0.5), 65535).astype(np.int64)
    return amplitudes[np.ix_(model.BITREV, model.BITREV)]


# Rounding and saturation

def test_rounding_is_half_up():
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -1
    assert model.rnd(-1, 1) == 0
    assert model.rnd(5, 0) == 5
    assert model.rnd(-8192, 14) == 0
    assert model.rnd(-8193, 14) == -1


def test_saturation_is_counted():
    model.reset_saturations()
    out = model.sat16(np.array([40000, -40000, 5]), "probe")
    assert out.tolist() == [32767, -32768, 5]
    assert model.saturations["probe"] == 2
    model.reset_saturations()


def test_twiddle_table():
    assert model.TWIDDLE[0].tolist() == [16384, 0]
    assert model.TWIDDLE[8].tolist() == [11585, -11585]
    assert model.TWIDDLE[16].tolist() == [0, -16384]
    assert model.TWIDDLE[32].tolist() == [-16384, 0]
    assert model.TWIDDLE[48].tolist() == [0, 16384]


def test_bit_reversal():
    assert model.bitrev6(1) == 32
    assert model.bitrev6(6) == 24
    assert sorted(model.BITREV.tolist()) == list(range(64))


def test_block_mask_and_shift():
    frame = np.zeros((64, 64, 2), dtype=np.int64)
    assert model.input_shift(model.block_mask(frame)) == 14
    frame[3, 5, 1] = -1
    assert model.block_mask(frame) == 0
    frame[3, 5, 1] = -2
    assert model.input_shift(model.block_mask(frame)) == 13
    frame[0, 0, 0] = -32768
    assert model.input_shift(model.block_mask(frame)) == -1
    assert model.normalize(np.array([32767, -32768, 3]), -1).tolist() == [16384, -16384, 2]
    assert model.amplitude_shift(np.array([0])) == 14
    assert model.amplitude_shift(np.array([65535])) == -2


# Transforms

def test_forward_matches_numpy():
    rng = np.random.default_rng(1)
    data = random_frame(rng, 16384)
    result = model.fft_forward(data)
    natural = model.to_float(result)[:, model.BITREV]
    reference = np.fft.fft(model.to_float(data), axis=-1) / 64
    assert np.abs(natural - reference).max() * 32768 < 4


def test_inverse_matches_numpy():
    rng = np.random.default_rng(2)
    data = random_frame(rng, 16384)
    result = model.fft_inverse(data)
    reference = np.fft.ifft(model.to_float(data)[:, model.BITREV], axis=-1)
    assert np.abs(model.to_float(result) - reference).max() * 32768 < 4


def test_forward_then_inverse():
    rng = np.random.default_rng(3)
    data = random_frame(rng, 16384)
    back = model.fft_inverse(model.fft_forward(data))
    assert np.abs(back - data / 64).max() <= 3


def test_transform_of_impulse_and_constant():
    impulse = np.zeros((64, 2), dtype=np.int64)
    impulse[0, 0] = 16384
    spectrum = model.fft_forward(impulse)
    assert np.all(spectrum[:, 0] == 256) and np.all(spectrum[:, 1] == 0)
    constant = np.zeros((64, 2), dtype=np.int64)
    constant[:, 0] = 8192
    spectrum = model.fft_forward(constant)
    assert spectrum[0].tolist() == [8192, 0]
    assert np.all(spectrum[1:] == 0)


def test_position_returns_its_exit_wave():
    # Replacing the modulus by the exact one must give back the exit wave,
    # row 0 and column 0 included: the halvings round to even, so no bias
    # collects there.
    rng = np.random.default_rng(4)
    for _ in range(3):
        wave = model.quantize(0.45 * rng.random((64, 64)) * np.exp(2j * np.pi * rng.random((64, 64))))
        result = model.spectral_position(wave, measured(wave))
        step = 1 << max(0, 15 - result.fraction_bits)
        error = result.difference
        assert abs(error[:, 0].mean()) < step and abs(error[0, :].mean()) < step
        assert np.sqrt(np.mean(error.astype(float) ** 2)) < 2 * step
        assert np.abs(error).max() < 16 * step


def test_position_with_smooth_probe():
    rng = np.random.default_rng(5)
    patch = model.quantize(0.8 * np.exp(1j * rng.uniform(-0.3, 0.3, (64, 64))))
    wave = model.exit_wave(patch, smooth_probe())
    result = model.spectral_position(wave, measured(wave))
    assert result.f_s == 4 + result.amplitude_shift
    assert result.fraction_bits == result.f_s + result.s2
    relative = np.sqrt(np.mean(result.difference.astype(float) ** 2)) / np.abs(wave).max()
    assert relative < 0.01


def test_position_is_fast():
    rng = np.random.default_rng(6)
    wave = random_frame(rng, 8000)
    amplitudes = rng.integers(0, 4000, (64, 64))
    start = time.perf_counter()
    model.spectral_position(wave, amplitudes)
    assert time.perf_counter() - start < 0.2


# Modulus replacement

def test_cordic_against_floats():
    rng = np.random.default_rng(7)
    spectrum = random_frame(rng, 32768, (4096,))
    amplitudes = rng.integers(0, 65536, 4096)
    shift = model.amplitude_shift(amplitudes)
    result = model.to_float(model.cordic_replace(spectrum, amplitudes, shift), 0)
    if shift >= 0:
        scaled = amplitudes * 2.0 ** shift
    else:
        scaled = np.floor(amplitudes / 2.0 ** -shift + 0.5)
    psi = model.to_float(spectrum, 0)
    large = np.abs(psi) > 1024
    expected = scaled * psi / np.abs(psi)

    # The shifts truncate and (u, v) has no guard bits, so a few LSB of an
    # amplitude of up to 16384 are lost
    assert np.abs(np.abs(result) - scaled).max() < 10
    assert np.abs(result - expected)[large].max() < 24
    both = (np.abs(psi) > 4096) & (scaled > 4096)
    assert np.abs(np.angle(result[both] / psi[both])).max() < 2e-3


def test_cordic_quadrants_and_zero():
    spectrum = model.make_complex([20000, -20000, -20000, 20000, 0, 0],
                                  [10000, 10000, -10000, -10000, 0, 0])
    amplitudes = np.array([8000, 8000, 8000, 8000, 8000, 0])
    result = model.to_float(model.cordic_replace(spectrum, amplitudes, 1), 0)
    psi = model.to_float(spectrum, 0)[:4]
    assert np.abs(result[:4] - 16000 * psi / np.abs(psi)).max() < 3
    sweep = np.degrees(sum(np.arctan(2.0 ** -i) for i in range(14)))
    assert abs(np.degrees(np.angle(result[4])) - sweep) < 0.1
    assert abs(sweep - 99.9) < 0.1
    assert result[5] == 0


def test_cordic_registers_never_wrap():
    model.reset_saturations()
    corners = [(-32768, -32768), (-32768, 32767), (32767, 32767), (32767, -32768), (0, -32768)]
    spectrum = model.make_complex([c[0] for c in corners], [c[1] for c in corners])
    for shift, top in ((-2, 65535), (-1, 32767), (0, 16383), (14, 0), (13, 1)):
        model.cordic_replace(spectrum, np.full(len(corners), top), shift)
    assert model.saturations["cordic_xy"] == 0
    assert model.saturations["cordic_uv"] == 0
    assert model.saturations["cordic"] == 0


# Streams

def test_position_word_fields():
    word = model.encode_position(192, 7, True, True)
    assert word == 0x307C0
    assert model.decode_position(word | 0xFFFC0000) == (192, 7, True, True)


def test_frames_split_at_amp_last():
    frame = np.arange(4096).reshape(64, 64) % 65536
    last_a, data_a = model.frame_to_beats(frame, 600)
    last_b, data_b = model.frame_to_beats(frame, 1100)
    last_c, data_c = model.frame_to_beats(frame)
    frames = model.split_frames(np.concatenate([last_a, last_b, last_c]),
                                np.concatenate([data_a, data_b, data_c]))
    assert [f.beats for f in frames] == [600, 1100, 1024]
    assert [f.misframed for f in frames] == [True, True, False]
    assert np.array_equal(frames[1].amplitudes, frame)
    assert np.array_equal(frames[2].amplitudes, frame)
    assert frames[2].amplitudes[1, 5] == frame[1, 5]


def test_dropped_positions_hand_on_flags():
    words = [model.encode_position(0, 0, True), model.encode_position(64, 0),
             model.encode_position(193, 0, True, True), model.encode_position(0, 200),
             model.encode_position(128, 0), model.encode_position(0, 255, False, True)]
    accepted, dropped = model.resolve_positions(words)
    assert dropped == 3
    assert [(p.x, p.sweep_start, p.last) for p in accepted] == [
        (0, True, False), (64, False, True), (128, True, True)]
    assert [p.stream_index for p in accepted] == [0, 1, 4]


def test_dropped_last_with_nobody_waiting():
    words = [model.encode_position(0, 0, True, True), model.encode_position(250, 0, False, True)]
    accepted, dropped = model.resolve_positions(words)
    assert dropped == 1 and len(accepted) == 1 and accepted[0].last


def test_stop_flags_the_newest_position():
    words = [model.encode_position(0, 0, True), model.encode_position(64, 0),
             model.encode_position(200, 0), model.encode_position(128, 0)]
    accepted, _ = model.resolve_positions(words, stops=[3])
    assert [p.last for p in accepted] == [False, True, False]
    accepted, _ = model.resolve_positions(words, stops=[0, 1, 4])
    assert [p.last for p in accepted] == [True, False, True]


# Ordering rules

def stream(points, truth_object, truth_probe, beats=None):
    words = []
    lasts = []
    datas = []
    for index, (x, y, flags) in enumerate(points):
        words.append(model.encode_position(x, y, "S" in flags, "L" in flags))
        cx = min(x, 192)
        cy = min(y, 192)
        wave = model.exit_wave(truth_object[cy:cy + 64, cx:cx + 64], truth_probe)
        count = beats[index] if beats else 1024
        last, data = model.frame_to_beats(measured(wave), count)
        lasts.append(last)
        datas.append(data)
    return words, np.concatenate(lasts), np.concatenate(datas)


def scene(seed=8):
    rng = np.random.default_rng(seed)
    truth_object = model.quantize(0.8 * np.exp(1j * rng.uniform(-1, 1, (256, 256))))
    truth_probe = smooth_probe()
    start_object = model.quantize(np.full((256, 256), 0.5) + 0.01 * rng.standard_normal((256, 256)))
    start_probe = model.quantize(0.9 * model.to_float(truth_probe))
    return truth_object, truth_probe, start_object, start_probe


def straight_reference(points, frames, factor_sets, start_object, start_probe, stops=None):
    """The rules written out again with the whole probe history kept."""
    stops = stops or {}
    accepted, _ = model.resolve_positions(
        [model.encode_position(x, y, "S" in f, "L" in f) for x, y, f in points], stops)
    obj = start_object.copy()
    probes = {-2: start_probe.copy(), -1: start_probe.copy()}
    sets = iter(factor_sets)
    alpha = beta = 0
    for m, position in enumerate(accepted):
        if position.sweep_start:
            alpha, beta = next(sets)
        use = m - 2
        if m > 0:
            before = accepted[m - 1]
            if before.last or (abs(position.x - before.x) < 64 and abs(position.y - before.y) < 64):
                use = m - 1
            # a probe loaded in a stop between m-1 and m is all that m and m+1 see
            for count, probe in stops.items():
                if probe is not None and before.stream_index < count <= position.stream_index:
                    probes[m - 1] = probes[m - 2] = np.array(probe)
        patch = obj[position.y:position.y + 64, position.x:position.x + 64].copy()
        wave = model.exit_wave(patch, probes[use])
        frame = frames[position.stream_index]
        difference = model.spectral_position(wave, frame.amplitudes, frame.misframed).difference
        q = model.hub_q(probes[m - 1], alpha)
        obj[position.y:position.y + 64, position.x:position.x + 64] = model.object_update(patch, q, difference)
        probes[m] = model.probe_update(probes[m - 1], model.probe_product(patch, difference, beta))
    return obj, probes[len(accepted) - 1]


def run_points(points, factor_sets, beats=None, seed=8, stops=None):
    truth_object, truth_probe, start_object, start_probe = scene(seed)
    words, last, data = stream(points, truth_object, truth_probe, beats)
    engine = model.Engine(start_object, start_probe)
    result = engine.run(words, last, data, factor_sets, keep_frames=True, stops=stops)
    frames = model.split_frames(last, data)
    obj, probe = straight_reference(points, frames, factor_sets, start_object, start_probe, stops)
    assert np.array_equal(engine.object, obj)
    assert np.array_equal(engine.probe, probe)
    return engine, result, start_object, start_probe


SET_A = (3072, 2048)
SET_B = (2560, 3584)


def probe_history(result, start_probe):
    history = {-2: start_probe, -1: start_probe}
    for entry in result.trace:
        history[entry["number"]] = model.probe_update(history[entry["number"] - 1], entry["g"])
    return history


def check_probes(result, start_probe, expected):
    assert [e["probe_after"] for e in result.trace] == expected
    history = probe_history(result, start_probe)
    for entry, index in zip(result.trace, expected):
        assert np.array_equal(entry["probe_for_wave"], history[index])
        wave = model.exit_wave(entry["object_patch"], entry["probe_for_wave"])
        assert np.array_equal(entry["spectral"].exit_wave, wave)


def test_position_two_back_only():
    # m-2 = (0,0), m-1 = (0,128), m = (32,0): m overlaps m-2 alone
    points = [(0, 0, "S"), (0, 128, ""), (32, 0, ""), (32, 128, ""), (64, 0, "L")]
    _, result, _, start_probe = run_points(points, [SET_A])
    check_probes(result, start_probe, [-2, -1, 0, 1, 2])


def test_chain_uses_newest_probe():
    points = [(0, 0, "S"), (16, 16, ""), (32, 32, ""), (160, 160, ""), (100, 100, "L")]
    _, result, _, start_probe = run_points(points, [SET_A])
    check_probes(result, start_probe, [-2, 0, 1, 1, 3])


def test_first_position_after_last_flag():
    points = [(0, 0, "SL"), (128, 128, ""), (0, 128, ""), (128, 0, "L")]
    _, result, _, start_probe = run_points(points, [SET_A])
    check_probes(result, start_probe, [-2, 0, 0, 1])
    assert [e["alpha"] for e in result.trace] == [SET_A[0]] * 4


def test_dropped_last_position_at_the_end():
    points = [(0, 0, "S"), (128, 0, ""), (64, 128, ""), (200, 0, "L")]
    engine, result, _, start_probe = run_points(points, [SET_A])
    assert result.positions_done == 3 and result.positions_dropped == 1
    assert result.trace[-1]["last"]
    check_probes(result, start_probe, [-2, -1, 0])


def test_dropped_last_in_the_middle():
    points = [(0, 0, "S"), (128, 0, ""), (255, 0, "L"), (0, 128, ""), (128, 128, "L")]
    _, result, _, start_probe = run_points(points, [SET_A])
    assert [e["last"] for e in result.trace] == [False, True, False, True]
    check_probes(result, start_probe, [-2, -1, 1, 1])


def test_stop_with_positions_in_flight():
    # RUN cleared or a transfer after (128,0): (0,128) overlaps neither
    # neighbour, yet it takes the probe after (128,0)
    points = [(0, 0, "S"), (128, 0, ""), (0, 128, ""), (128, 128, "L")]
    _, result, _, start_probe = run_points(points, [SET_A], stops={2: None})
    assert [e["last"] for e in result.trace] == [False, True, False, True]
    check_probes(result, start_probe, [-2, -1, 1, 1])


def test_probe_load_in_a_stop():
    points = [(0, 0, "S"), (128, 0, ""), (0, 128, ""), (128, 128, "L")]
    loaded = model.quantize(np.full((64, 64), 0.3 + 0.1j))
    engine, result, _, _ = run_points(points, [SET_A], stops={2: loaded})
    assert [e["probe_after"] for e in result.trace] == [-2, -1, -1, -1]
    for entry in result.trace[2:]:
        assert np.array_equal(entry["probe_for_wave"], loaded)
    first_update = model.probe_update(loaded, result.trace[2]["g"])
    assert np.array_equal(engine.probe, model.probe_update(first_update, result.trace[3]["g"]))


def test_sweep_factors():
    # The flag of a dropped position starts the sweep at the next accepted one,
    # and the position before a sweep start keeps the old set
    points = [(0, 0, ""), (0, 250, "S"), (128, 0, ""), (0, 128, "S"), (128, 128, ""),
              (64, 64, "L")]
    _, result, _, _ = run_points(points, [SET_A, SET_B])
    sets = [(e["alpha"], e["beta"]) for e in result.trace]
    assert sets == [(0, 0), SET_A, SET_B, SET_B, SET_B]
    assert [e["sweep_start"] for e in result.trace] == [False, True, True, False, False]


def test_zero_factors_change_nothing():
    points = [(0, 0, ""), (30, 30, ""), (128, 128, "L")]
    engine, result, start_object, start_probe = run_points(points, [])
    assert np.array_equal(engine.object, start_object)
    assert np.array_equal(engine.probe, start_probe)
    assert np.any(result.trace[0]["spectral"].difference != 0)


def test_misframed_positions_change_nothing():
    points = [(0, 0, "S"), (128, 0, ""), (64, 64, ""), (0, 128, ""), (128, 128, "L")]
    engine, result, start_object, _ = run_points(points, [SET_A], beats=[1024, 600, 1024, 1100, 1024])
    assert result.amp_errors == 2 and result.positions_done == 5
    for number in (1, 3):
        entry = result.trace[number]
        assert entry["misframed"]
        assert not np.any(entry["spectral"].difference)
        assert not np.any(entry["g"])
    assert np.array_equal(engine.object[0:64, 128:192], start_object[0:64, 128:192])


def test_frames_stay_paired_after_misframing():
    truth_object, truth_probe, start_object, start_probe = scene()
    points = [(0, 0, "S"), (128, 0, ""), (64, 64, "L")]
    words, last, data = stream(points, truth_object, truth_probe, [1024, 600, 1024])
    engine = model.Engine(start_object, start_probe)
    result = engine.run(words, last, data, [SET_A], keep_frames=True)
    entry = result.trace[2]
    wave = model.exit_wave(truth_object[64:128, 64:128], truth_probe)
    again = model.spectral_position(entry["spectral"].exit_wave, measured(wave))
    assert np.array_equal(again.difference, entry["spectral"].difference)


def test_missing_factor_set_is_an_error():
    truth_object, truth_probe, start_object, start_probe = scene()
    words, last, data = stream([(0, 0, "S"), (128, 0, "SL")], truth_object, truth_probe)
    try:
        model.Engine(start_object, start_probe).run(words, last, data, [SET_A])
    except ValueError:
        return
    raise AssertionError("a sweep start without a factor set must fail")


# Words and files

def test_object_beat_layout():
    obj = np.zeros((256, 256, 2), dtype=np.int64)
    obj[5, 3] = [0x1234, -2]
    beats = model.object_to_beats(obj)
    assert beats[1 * 256 + 3, 1] == 0xFFFE1234
    assert np.count_nonzero(beats) == 1
    line = model.transfer_lines(beats[259:260])[0]
    assert line == "00000000" "00000000" "fffe1234" "00000000"


def test_probe_beat_layout():
    probe = np.zeros((64, 64, 2), dtype=np.int64)
    probe[2, 9] = [-1, 7]
    beats = model.probe_to_beats(probe)
    assert beats[2 * 16 + 2, 1] == 0x0007FFFF
    assert np.count_nonzero(beats) == 1


def test_transfers_round_trip():
    rng = np.random.default_rng(9)
    obj = random_frame(rng, 32768, (256, 256))
    assert np.array_equal(model.beats_to_object(model.object_to_beats(obj)), obj)
    probe = random_frame(rng, 32768)
    assert np.array_equal(model.beats_to_probe(model.probe_to_beats(probe)), probe)


def test_amplitude_line_layout():
    lines = model.amplitude_lines([1], [[1, 2, 3, 0xFFFF]])
    assert lines == ["1ffff000300020001"]


def test_patch_vectors():
    frame = np.zeros((64, 64, 2), dtype=np.int64)
    frame[..., 0] = np.arange(64)[:, None] * 100 + np.arange(64)[None, :]
    for lanes in (model.LANES, 4, 8):
        columns = lanes // 2
        vectors = model.frame_to_vectors(frame, lanes)
        assert vectors.shape == (4096 // lanes, lanes, 2)
        a, b = 5, 11
        for lane in range(lanes):
            assert vectors[64 // columns * a + b, lane, 0] == \
                (2 * a + lane // columns) * 100 + columns * b + lane % columns
        assert np.array_equal(model.vectors_to_frame(vectors, lanes), frame)


def test_cases_replay():
    folders = sorted(p for p in CASES.iterdir() if (p / "meta.hex").exists()) if CASES.exists() else []
    for folder in folders:
        meta = model.read_hex(folder / "meta.hex")
        words = model.read_hex(folder / "positions.hex")[:meta[0]]
        last, data = model.read_amplitudes(folder / "amplitudes.hex")
        factors = model.read_factors(folder / "factors.hex")[:meta[2]]
        obj = model.beats_to_object(model.read_transfer(folder / "object_init.hex"))
        probe = model.beats_to_probe(model.read_transfer(folder / "probe_init.hex"))
        stops = {}
        if (folder / "stops.txt").exists():
            loads = {"probe_init": probe}
            for line in open(folder / "stops.txt"):
                fields = line.split()
                if fields and not line.startswith("//"):
                    stops[int(fields[0])] = loads[fields[1]] if len(fields) > 1 else None
        engine = model.Engine(obj, probe)
        result = engine.run(words, last[:meta[1]], data[:meta[1]], factors, stops=stops)
        assert meta[3:6] == [result.positions_done, result.positions_dropped, result.amp_errors], folder.name
        expected = model.read_transfer(folder / "object_expected.hex")
        assert np.array_equal(model.object_to_beats(engine.object), expected), folder.name
        expected = model.read_transfer(folder / "probe_expected.hex")
        assert np.array_equal(model.probe_to_beats(engine.probe), expected), folder.name
        for name in ("meta.hex", "positions.hex", "amplitudes.hex", "factors.hex",
                     "object_init.hex", "object_expected.hex", "probe_init.hex", "probe_expected.hex"):
            with open(folder / name) as handle:
                assert handle.readline().startswith("// generated by model/gen_cases.py")



def trace_entries():
    entries = []
    for path in sorted(CASES.glob("*/trace.txt")):
        for line in open(path):
            if line.startswith("position"):
                words = line.split()
                entries.append(dict(zip(words[0::2], words[1::2])))
    return entries


def test_cases_cover_amplitude_shifts():
    # Only positions with a factor set and a whole frame show their t
    used = [e for e in trace_entries() if e["alpha"] != "0000" and e["misframed"] == "0"]
    if not used:
        return
    shifts = {int(e["amplitude_shift"]) for e in used}
    assert shifts == set(range(-2, 15)), sorted(shifts)
    fraction_bits = {int(e["f_s"]) + int(e["s2"]) for e in used}
    assert min(fraction_bits) < 15 < max(fraction_bits)


def test_cases_saturate_updates():
    folder = CASES / "batch_sweep"
    if not (folder / "meta.hex").exists():
        return
    meta = model.read_hex(folder / "meta.hex")
    last, data = model.read_amplitudes(folder / "amplitudes.hex")
    engine = model.Engine(model.beats_to_object(model.read_transfer(folder / "object_init.hex")),
                          model.beats_to_probe(model.read_transfer(folder / "probe_init.hex")))
    model.reset_saturations()
    engine.run(model.read_hex(folder / "positions.hex")[:meta[0]], last[:meta[1]], data[:meta[1]],
               model.read_factors(folder / "factors.hex")[:meta[2]])
    for site in ("hub_q", "object", "probe_product", "probe"):
        assert model.saturations[site] > 0, site
    model.reset_saturations()
    for part in (0, 1):
        assert np.any(engine.object[..., part] == 32767) and np.any(engine.object[..., part] == -32768)


def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        start = time.perf_counter()
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"ok   {name} ({time.perf_counter() - start:.2f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
