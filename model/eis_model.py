"""Reference model of the EIS warp engine, exact at every output sample and sticky flag."""

from dataclasses import dataclass

import numpy as np

STRIPS = 32
STRIP_WIDTH = 128
WINDOW_DEPTH = 48
WINDOW_COLUMNS = 192
WORD_SAMPLES = 6
DEFAULT_WEIGHT_BITS = 8
MEMORY_BYTES = 1 << 22

# registers
COMMIT = 0x02
TABLE_WRITE = 0x03
FRAME_CFG = 0x04
STRIP_STEP = 0x05
SRC_SIZE = 0x06
OUT_SIZE = 0x07
SRC_STRIDE = 0x08
DST_STRIDE = 0x09
SRC_Y_LO = 0x0A
SRC_Y_HI = 0x0B
SRC_C_LO = 0x0C
SRC_C_HI = 0x0D
DST_Y_LO = 0x0E
DST_Y_HI = 0x0F
DST_C_LO = 0x10
DST_C_HI = 0x11
COEF_A = 0x20

FRAME_REGISTER_FIELDS = {
    FRAME_CFG: 0x17,
    STRIP_STEP: 0xFFFFFFFF,
    SRC_SIZE: 0x1FFF1FFF,
    OUT_SIZE: 0x1FFF1FFF,
    SRC_STRIDE: 0xFFF0,
    DST_STRIDE: 0xFFF0,
    SRC_Y_LO: 0xFFFFFFF0,
    SRC_Y_HI: 0xFF,
    SRC_C_LO: 0xFFFFFFF0,
    SRC_C_HI: 0xFF,
    DST_Y_LO: 0xFFFFFFF0,
    DST_Y_HI: 0xFF,
    DST_C_LO: 0xFFFFFFF0,
    DST_C_HI: 0xFF,
}

# STATUS flag bits
FLAG_OVERRUN = 1 << 8
FLAG_MATRIX = 1 << 9
FLAG_START_IGNORED = 1 << 12

# config list markers
# START_NO_WAIT pulses frame_start and goes on with the list while the frame runs, and
# WAIT_DONE then waits for its frame_done. A start while a frame runs is ignored.
END_OF_LIST = 0xFF_FFFFFFFF
START_AND_WAIT = 0xFE_00000000
START_NO_WAIT = 0xFD_00000000
WAIT_DONE = 0xFC_00000000


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap48(value):
    return ((value + (1 << 47)) & ((1 << 48) - 1)) - (1 << 47)


class Memory:
    """4 MB of bytes behind a fixed high address part (bits 39:22)."""

    def __init__(self, high):
        self.high = high
        self.data = np.zeros(MEMORY_BYTES, dtype=np.uint8)

    def local(self, address):
        assert (address >> 22) == self.high, f"address {address:#x} outside the memory"
        return address & (MEMORY_BYTES - 1)

    def read16(self, local_addresses):
        assert local_addresses.min() >= 0 and local_addresses.max() < MEMORY_BYTES - 1
        low = self.data[local_addresses].astype(np.int64)
        high = self.data[local_addresses + 1].astype(np.int64)
        return low | (high << 8)

    def write16(self, local_addresses, values):
        assert local_addresses.min() >= 0 and local_addresses.max() < MEMORY_BYTES - 1
        self.data[local_addresses] = values & 0xFF
        self.data[local_addresses + 1] = (values >> 8) & 0xFF


@dataclass
class Pass:
    name: str
    component: int          # -1 luma, 0 Cb, 1 Cr
    src_width: int
    src_height: int
    src_base: int
    src_stride: int
    out_width: int
    out_height: int
    dst_base: int
    dst_stride: int

    @property
    def chroma(self):
        return self.component >= 0

    @property
    def sample_bytes(self):
        return 4 if self.chroma else 2

    def src_address(self, row, column):
        offset = 2 * self.component if self.chroma else 0
        return self.src_base + row * self.src_stride + column * self.sample_bytes + offset

    def dst_address(self, row, column):
        offset = 2 * self.component if self.chroma else 0
        return self.dst_base + row * self.dst_stride + column * self.sample_bytes + offset


@dataclass
class StripRecord:
    pass_name: str
    u0: int
    width: int
    top: np.ndarray
    x_first: np.ndarray

    def origin(self, row):
        return row_origins(self.top, self.x_first, np.asarray(row))


# Frame registers and passes

def base_address(registers, low, high):
    return (registers[high] << 32) | registers[low]


def frame_passes(registers):
    config = registers[FRAME_CFG]
    src_width = registers[SRC_SIZE] & 0x1FFF
    src_height = registers[SRC_SIZE] >> 16
    out_width = registers[OUT_SIZE] & 0x1FFF
    out_height = registers[OUT_SIZE] >> 16
    src_stride = registers[SRC_STRIDE]
    dst_stride = registers[DST_STRIDE]
    src_luma = base_address(registers, SRC_Y_LO, SRC_Y_HI)
    src_chroma = base_address(registers, SRC_C_LO, SRC_C_HI)
    dst_luma = base_address(registers, DST_Y_LO, DST_Y_HI)
    dst_chroma = base_address(registers, DST_C_LO, DST_C_HI)

    passes = []
    if config & 1:
        passes.append(Pass("Y", -1, src_width, src_height, src_luma, src_stride,
                           out_width, out_height, dst_luma, dst_stride))
    for component, name in ((0, "Cb"), (1, "Cr")):
        if config & (2 << component):
            passes.append(Pass(name, component, src_width >> 1, src_height >> 1, src_chroma, src_stride,
                               out_width >> 1, out_height >> 1, dst_chroma, dst_stride))
    return passes


# Row blend

def blend_rows(strips, strip_step, vl):
    p = vl * strip_step
    k = p >> 24
    t = (p >> 14) & 1023
    low = strips[np.minimum(k, STRIPS - 1)]
    high = strips[np.minimum(k + 1, STRIPS - 1)]
    blended = low + ((t[:, None] * (high - low)) >> 10)
    return np.where((k >= STRIPS - 1)[:, None], strips[STRIPS - 1], blended)


def scale_for_chroma(m):
    scaled = m.copy()
    scaled[:, 2] = m[:, 2] >> 1
    scaled[:, 5] = m[:, 5] >> 1
    scaled[:, 6] = m[:, 6] * 2
    scaled[:, 7] = m[:, 7] * 2
    return scaled


# Row start values and stepping

def row_start_values(m, u0, v):
    a, b, c, d, e, f, g, h = m.T
    x0 = wrap48(a * u0 + b * v + (c << 10))
    y0 = wrap48(d * u0 + e * v + (f << 10))
    w0 = wrap48(g * u0 + h * v + (1 << 40))
    return x0, y0, w0


def step_row(start, step, width):
    return wrap48(start[:, None] + np.arange(width, dtype=np.int64)[None, :] * step[:, None])


# Reciprocal and source position

def reciprocal(w):
    too_small = w < (1 << 36)
    too_large = w >= (1 << 43)
    wc = np.where(too_small, 1 << 36, np.where(too_large, (1 << 43) - 1, w))
    leading = np.full(wc.shape, 36, dtype=np.int64)
    for bit in range(37, 43):
        leading += wc >= (1 << bit)
    mantissa = wc << (47 - leading)
    index = (mantissa >> 39) & 255
    r0 = ((np.int64(1 << 22) // (513 + 2 * index)) + 1) >> 1
    m24 = mantissa >> 24
    t = (1 << 36) - m24 * r0
    newton = (r0 * t) >> 23
    r1 = newton + (newton >> 18) + 1
    return r1, leading, too_small | too_large


def source_position(x_h, y_h, w_h):
    r1, leading, w_clamped = reciprocal(w_h)
    x = ((x_h >> 18) * r1) >> (leading - 12)
    y = ((y_h >> 18) * r1) >> (leading - 12)
    x_sat = np.clip(x, -(1 << 18), (1 << 18) - 1)
    y_sat = np.clip(y, -(1 << 18), (1 << 18) - 1)
    saturated = (x_sat != x) | (y_sat != y)
    return x_sat, y_sat, w_clamped, saturated


# Taps and fractions

def taps_and_fractions(x, y):
    return (x >> 6) - 1, x & 63, (y >> 6) - 1, y & 63


# Bicubic weights

def keys_weights(weight_bits):
    fraction_bits = weight_bits - 2
    f = np.arange(64, dtype=np.int64)
    n0 = -f**3 + 128 * f**2 - 4096 * f
    n2 = -3 * f**3 + 256 * f**2 + 4096 * f
    n3 = f**3 - 64 * f**2
    q0, q2, q3 = ((n * (1 << fraction_bits) + 262144) // 524288 for n in (n0, n2, n3))
    q1 = (1 << fraction_bits) - q0 - q2 - q3
    return np.stack([q0, q1, q2, q3], axis=1)


# First row and origins

def first_rows(y_first, y_last):
    top_raw = np.minimum(y_first >> 6, y_last >> 6) - 2
    top = np.maximum.accumulate(top_raw)
    moved_up = top_raw[1:] < top[:-1]
    return top, bool(moved_up.any())


def reference_rows(top, rows):
    return np.searchsorted(top + WINDOW_DEPTH, rows, side="left")


def row_origins(top, x_first, rows):
    reference = reference_rows(top, rows)
    assert reference.max(initial=0) < len(top), "source row has no reference row"
    return ((x_first[reference] >> 6) - 24) // WORD_SAMPLES


# Window clamps

def window_rows(first_tap_row, top):
    rows = first_tap_row[..., None] + np.arange(4)
    low = top[:, None, None]
    clamped = np.clip(rows, low, low + WINDOW_DEPTH)
    return clamped, int((clamped != rows).sum())


def window_columns(first_tap_column, origin):
    columns = first_tap_column[..., None, None] + np.arange(4)
    low = (WORD_SAMPLES * origin)[..., None]
    clamped = np.clip(columns, low, low + WINDOW_COLUMNS - 1)
    return clamped, int((clamped != columns).sum())


# Fill with edge replication

def fetch_samples(memory, plane, rows, columns):
    frame_rows = np.clip(rows, 0, plane.src_height - 1)
    frame_columns = np.clip(columns, 0, plane.src_width - 1)
    addresses = plane.src_address(frame_rows, frame_columns) - (memory.high << 22)
    return (memory.read16(addresses) >> 6) & 1023


# Filter and rounding

def resample(samples, qx, qy, weight_bits):
    fraction_bits = weight_bits - 2
    h = np.einsum("...ji,...i->...j", samples, qx)
    hr = (h + (1 << (fraction_bits - 3))) >> (fraction_bits - 2)
    vsum = np.einsum("...j,...j->...", hr, qy)
    return np.clip((vsum + (1 << (fraction_bits + 1))) >> (fraction_bits + 2), 0, 1023)


# Output packing

def write_output(memory, plane, u0, values):
    rows = np.arange(values.shape[0])[:, None]
    columns = u0 + np.arange(values.shape[1])[None, :]
    addresses = plane.dst_address(rows, columns) - (memory.high << 22)
    memory.write16(addresses, values << 6)


# Strips and passes

class Engine:
    def __init__(self, weight_bits=DEFAULT_WEIGHT_BITS):
        self.weight_bits = weight_bits
        self.weights = keys_weights(weight_bits)
        self.frame_registers = {address: 0 for address in FRAME_REGISTER_FIELDS}
        self.staging = [0] * 8
        self.table = np.zeros((2 * STRIPS, 8), dtype=np.int64)
        self.waiting = None
        self.active = dict(self.frame_registers)
        self.flags = 0
        self.frames = 0
        self.running_buffer = None
        self.strip_records = []
        self.counts = {}

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address in FRAME_REGISTER_FIELDS:
            self.frame_registers[address] = data & FRAME_REGISTER_FIELDS[address]
        elif COEF_A <= address < COEF_A + 8:
            self.staging[address - COEF_A] = data
        elif address == TABLE_WRITE:
            word = data & 0x3F
            assert word // STRIPS != self.running_buffer, "table write into the buffer of the running frame"
            self.table[word] = [signed(coefficient, 32) for coefficient in self.staging]
        elif address == COMMIT:
            self.waiting = dict(self.frame_registers)

    def frame_start(self, memory):
        if self.waiting is not None:
            self.active, self.waiting = self.waiting, None
        self.flags = 0
        self.frames += 1
        self.strip_records = []
        self.counts = {"samples": 0, "row_clamps": 0, "column_clamps": 0, "w_clamps": 0,
                       "saturations": 0, "moved_up": 0}
        buffer = (self.active[FRAME_CFG] >> 4) & 1
        strips = self.table[buffer * STRIPS:(buffer + 1) * STRIPS]
        for plane in frame_passes(self.active):
            self.run_pass(memory, plane, strips)
        return self.flags

    def run_pass(self, memory, plane, strips):
        rows = np.arange(plane.out_height, dtype=np.int64)
        vl = 2 * rows if plane.chroma else rows
        m = blend_rows(strips, self.active[STRIP_STEP], vl)
        if plane.chroma:
            m = scale_for_chroma(m)
        for u0 in range(0, plane.out_width, STRIP_WIDTH):
            width = min(STRIP_WIDTH, plane.out_width - u0)
            self.run_strip(memory, plane, m, u0, width)

    def run_strip(self, memory, plane, m, u0, width):
        rows = np.arange(plane.out_height, dtype=np.int64)
        x0, y0, w0 = row_start_values(m, u0, rows)
        x, y, w_clamped, saturated = source_position(step_row(x0, m[:, 0], width),
                                                     step_row(y0, m[:, 3], width),
                                                     step_row(w0, m[:, 6], width))
        top, moved_up = first_rows(y[:, 0], y[:, -1])
        x_first = x[:, 0]

        first_column, fx, first_row, fy = taps_and_fractions(x, y)
        tap_rows, row_clamped = window_rows(first_row, top)
        origin = row_origins(top, x_first, tap_rows)
        tap_columns, column_clamped = window_columns(first_column, origin)

        samples = fetch_samples(memory, plane, tap_rows[..., None], tap_columns)
        values = resample(samples, self.weights[fx], self.weights[fy], self.weight_bits)
        write_output(memory, plane, u0, values)

        if w_clamped.any() or saturated.any() or moved_up:
            self.flags |= FLAG_MATRIX
        if row_clamped or column_clamped:
            self.flags |= FLAG_OVERRUN
        self.counts["samples"] += values.size
        self.counts["row_clamps"] += row_clamped
        self.counts["column_clamps"] += column_clamped
        self.counts["w_clamps"] += int(w_clamped.sum())
        self.counts["saturations"] += int(saturated.sum())
        self.counts["moved_up"] += int(moved_up)
        self.strip_records.append(StripRecord(plane.name, u0, width, top, x_first))


def run_config(engine, memory, entries):
    """Performs a case's config list in order: ring writes, frame starts and waits."""
    started = False
    running = False
    for entry in entries:
        if entry == END_OF_LIST:
            break
        if entry in (START_AND_WAIT, START_NO_WAIT):
            if running:
                engine.flags |= FLAG_START_IGNORED
            else:
                engine.frame_start(memory)
                started = True
            running = entry == START_NO_WAIT
        elif entry == WAIT_DONE:
            running = False
        else:
            engine.write(entry >> 32, entry & 0xFFFFFFFF)
        engine.running_buffer = (engine.active[FRAME_CFG] >> 4) & 1 if running else None
    if not started:
        engine.frame_start(memory)
    return engine.flags
