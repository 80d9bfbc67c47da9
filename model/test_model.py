"""Checks of the reference model against the arithmetic of the specification."""

import filecmp
import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eis_model as model  # noqa: E402
import gen_cases  # noqa: E402

SEED_BOUND = 2**-9 + 2**-13
RECIPROCAL_BOUND = 2**-17.9
POSITION_BOUND = 0.02


# Weights

@pytest.mark.parametrize("weight_bits", range(8, 13))
def test_weights_sum_to_one(weight_bits):
    weights = model.keys_weights(weight_bits)
    assert weights.shape == (64, 4)
    assert (weights.sum(axis=1) == 1 << (weight_bits - 2)).all()
    assert weights.min() >= -(1 << (weight_bits - 1))
    assert weights.max() < 1 << (weight_bits - 1)


# Reciprocal

def mantissa_sweep():
    """Every 24-bit mantissa, placed in the octave of W = 2^39, with the seed and the result."""
    m24 = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    r1, leading, clamped = model.reciprocal(m24 << 16)
    assert (leading == 39).all() and not clamped.any()
    r0 = ((np.int64(1 << 22) // (513 + 2 * ((m24 >> 15) & 255))) + 1) >> 1
    return m24.astype(np.float64), r0.astype(np.float64), r1.astype(np.float64)


def relative_error(reciprocal, m24):
    # The mantissa bits below m24 move m within [m24, m24 + 1), so both ends bound the error.
    low = reciprocal * m24 / 2.0**23 - 1
    high = reciprocal * (m24 + 1) / 2.0**23 - 1
    return np.maximum(np.abs(low), np.abs(high))


def test_seed_error():
    m24, r0, _ = mantissa_sweep()
    worst = relative_error(r0 / 2.0**12, m24).max()
    print(f"seed relative error {worst:.4e} (2^{math.log2(worst):.2f})")
    assert worst <= SEED_BOUND


def test_reciprocal_error():
    m24, _, r1 = mantissa_sweep()
    worst = relative_error(r1 / 2.0**24, m24).max()
    print(f"reciprocal relative error {worst:.4e} (2^{math.log2(worst):.2f})")
    assert worst <= RECIPROCAL_BOUND


def test_reciprocal_over_every_octave():
    rng = np.random.default_rng(12)
    w = np.concatenate([
        rng.integers(1 << 36, 1 << 43, 1 << 21, dtype=np.int64),
        (np.int64(1) << np.arange(36, 43)),
        (np.int64(1) << np.arange(37, 44)) - 1,
    ])
    r1, leading, clamped = model.reciprocal(w)
    assert not clamped.any()
    error = np.abs(r1.astype(np.float64) * w.astype(np.float64) / 2.0**(24 + leading) - 1)
    assert error.max() <= RECIPROCAL_BOUND


def position_error_at_4096(low, high, rng):
    w = rng.integers(low, high, 1 << 20, dtype=np.int64)
    r1, leading, _ = model.reciprocal(w)
    worst = 0.0
    for sign in (1, -1):
        # X = W in their own units puts the source position at 4096 samples
        quotient = ((sign * w) >> 18).astype(np.float64) * r1 / 2.0**(leading - 12)
        worst = max(worst, np.abs(quotient / 64 - sign * 4096).max())
    return worst


def test_position_error_at_4096_samples():
    # The truncation of X to 2^-10 grows as 1/W, so the bound holds from W = 1/2 up only.
    rng = np.random.default_rng(13)
    held = position_error_at_4096(1 << 39, 1 << 43, rng)
    full = position_error_at_4096(1 << 36, 1 << 43, rng)
    print(f"position error at 4096 samples {held:.4f} for W >= 1/2, {full:.4f} for W >= 1/16")
    assert held < POSITION_BOUND
    assert full < 2 * POSITION_BOUND


def test_w_clamp_and_saturation():
    w = np.array([0, -(1 << 40), (1 << 36) - 1, 1 << 36, (1 << 43) - 1, 1 << 43])
    _, _, clamped = model.reciprocal(w)
    assert clamped.tolist() == [True, True, True, False, False, True]
    x, y, _, saturated = model.source_position(np.array([1 << 28, 1 << 46]),
                                               np.array([0, 0]), np.array([1 << 40, 1 << 40]))
    assert saturated.tolist() == [False, True]
    assert x[1] == (1 << 18) - 1


# Whole frames

def luma_frame(matrix, width=128, height=64):
    case = gen_cases.Case("check", 0x2A5A5, 21)
    src = case.source(width, height, 0)
    dst = case.output(width, height, 0)
    case.frame_registers("Y", (width, height), (width, height), src, dst)
    gen_cases.constant_table(case, matrix)
    case.commit()
    flags = model.run_config(model.Engine(), case.memory, case.config + [model.END_OF_LIST])

    def plane(base):
        local = case.memory.local(base)
        words = case.memory.data[local:local + width * height * 2].view(np.uint16)
        return words.reshape(height, width) >> 6

    return plane(src[0]), plane(dst[0]), flags


def test_identity_reproduces_source():
    source, output, flags = luma_frame(gen_cases.coefficients(1, 0, 0, 0, 1, 0))
    assert flags == 0
    assert (output == source).all()


def test_identity_positions():
    rows = np.arange(4, dtype=np.int64)
    m = np.tile(np.array([1 << 28, 0, 0, 0, 1 << 28, 0, 0, 0], dtype=np.int64), (4, 1))
    x0, y0, w0 = model.row_start_values(m, 0, rows)
    x, y, _, _ = model.source_position(model.step_row(x0, m[:, 0], 128),
                                       model.step_row(y0, m[:, 3], 128),
                                       model.step_row(w0, m[:, 6], 128))
    u = np.arange(128)
    assert (x == 64 * u[None, :]).all()
    assert (y == 64 * rows[:, None]).all()


@pytest.mark.parametrize("degrees, perspective", [(10, 0.0), (-7, 2.0**-11)])
def test_rotation_against_float(degrees, perspective):
    cos, sin = math.cos(math.radians(degrees)), math.sin(math.radians(degrees))
    centre = (64, 128)
    source_centre = (700.0, 300.0)
    matrix = gen_cases.similarity(degrees, centre, source_centre)
    matrix[6] = gen_cases.quantize(perspective, 40)
    strips = np.array([[model.signed(c, 32) for c in matrix]] * model.STRIPS, dtype=np.int64)

    rows = np.arange(256, dtype=np.int64)
    m = model.blend_rows(strips, 0, rows)
    x0, y0, w0 = model.row_start_values(m, 0, rows)
    x, y, w_clamped, saturated = model.source_position(model.step_row(x0, m[:, 0], 128),
                                                       model.step_row(y0, m[:, 3], 128),
                                                       model.step_row(w0, m[:, 6], 128))
    assert not w_clamped.any() and not saturated.any()

    u, v = np.meshgrid(np.arange(128.0), rows.astype(np.float64))
    w = 1 + perspective * u
    x_ref = (cos * (u - centre[0]) - sin * (v - centre[1]) + source_centre[0]) / w
    y_ref = (sin * (u - centre[0]) + cos * (v - centre[1]) + source_centre[1]) / w
    for position, reference in ((x, x_ref), (y, y_ref)):
        # truncation to the 1/64 grid comes on top of the quotient's own error
        error = reference - position / 64
        assert error.min() > -POSITION_BOUND
        assert error.max() < 1 / 64 + POSITION_BOUND


def test_frame_start_sequence():
    engine = model.Engine()
    memory = model.Memory(0x2A5A5)
    commit_1 = [(model.FRAME_CFG << 32) | 0, model.COMMIT << 32]
    commit_2 = [(model.FRAME_CFG << 32) | 1 << 4, model.COMMIT << 32]
    entries = commit_1 + [model.START_NO_WAIT] + commit_2 + [model.START_NO_WAIT, model.WAIT_DONE]
    assert model.run_config(engine, memory, entries) == model.FLAG_START_IGNORED
    assert engine.frames == 1 and engine.active[model.FRAME_CFG] == 0

    model.run_config(engine, memory, [model.START_AND_WAIT])
    assert engine.frames == 2 and engine.active[model.FRAME_CFG] == 1 << 4

    uncommitted = [(model.FRAME_CFG << 32) | 0, model.START_AND_WAIT]
    assert model.run_config(engine, memory, uncommitted) == 0
    assert engine.frames == 3 and engine.active[model.FRAME_CFG] == 1 << 4


# Generated cases

def test_cases_are_current(tmp_path):
    committed = gen_cases.CASES_DIR
    assert committed.is_dir(), "tests/cases is missing"
    gen_cases.generate_all(tmp_path)
    fresh = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    names = {path.parts[0] for path in fresh}
    stored = sorted(path.relative_to(committed) for path in committed.rglob("*")
                    if path.is_file() and path.relative_to(committed).parts[0] in names)
    assert len(names) == len(gen_cases.CASES)
    assert fresh == stored
    _, mismatch, errors = filecmp.cmpfiles(committed, tmp_path, [str(p) for p in fresh], shallow=False)
    assert not mismatch and not errors
