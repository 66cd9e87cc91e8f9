from dataclasses import dataclass, field

import numpy as np

# GEOMETRY
TILE = 32
WINDOW = 48
REACH = 8
SPAN = 2 * REACH + 1
CANDIDATES = SPAN * SPAN
TILE_LINE_BEATS = TILE // 2
WINDOW_LINE_BEATS = WINDOW // 2
TILE_BEATS = TILE * TILE_LINE_BEATS
WINDOW_BEATS = WINDOW * WINDOW_LINE_BEATS

# ARITHMETIC
ONE = 1 << 14
G_MIN = 1024
G_MAX = 65535
PIXEL_MAX = 65535
OFFSET_MIN = -(1 << 18)
OFFSET_MAX = (1 << 18) - 1
ERRORS_MAX = 255
COUNTER_MASK = 0xFFFF

# REVISIONS
# The second revision leaves every pair with a live or reference pixel at 0 or 65,535 out of the fit.
BASE = "base"
ECO = "eco"
REVISIONS = (BASE, ECO)

# CYCLE ESTIMATE
FIRST_LOAD_CYCLES = 1152
LANES = 30
SEARCH_CYCLES = 1024 * -(-CANDIDATES // LANES)
LAST_RESCAN_CYCLES = 512
SOLVE_CYCLES = 300

# TILE BUFFERS
# The base holds two tiles at a time. With one buffer each tile is loaded, searched and rescanned in
# turn, so every load and rescan adds to the tile pass.
TILE_BUFFERS = (1, 2)

# Each stream takes up to two beats of a tile into its input buffer before the tile's buffer is free.
INPUT_BUFFER_BEATS = 2

# REGISTER MAP
ID = 0x00
FRAME_SIZE = 0x01
TILE_COUNT = 0x02
ROI_X = 0x03
ROI_Y = 0x04
DOSE_GAIN = 0x05
BLEND = 0x06
FULL_FIELD = 0x07
FRAMES = 0x10
FIT = 0x11
OFFSET = 0x12
SHIFT = 0x13
ERRORS = 0x14

# ID by revision and tile buffers: roi_reducer has two buffers and roi_reducer_m4 one
ID_VALUES = {(BASE, 2): 0x524F4907, (ECO, 2): 0x524F4908, (BASE, 1): 0x524F4D03, (ECO, 1): 0x524F4D04}

RESET_VALUES = {
    FRAME_SIZE: 0x01000100,
    TILE_COUNT: 4,
    ROI_X: 0x00C00040,
    ROI_Y: 0x00C00040,
    DOSE_GAIN: 0x4000,
    BLEND: 0x00030020,
    FULL_FIELD: 0,
}

FIELD_MASKS = {
    FRAME_SIZE: 0x07FF07FF,
    TILE_COUNT: 0x1F,
    ROI_X: 0x07FF07FF,
    ROI_Y: 0x07FF07FF,
    DOSE_GAIN: 0xFFFF,
    BLEND: 0x000701FF,
    FULL_FIELD: 0x1,
}


def saturate(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def tile_pass_cycles(tile_count, tile_buffers=2):
    if tile_buffers == 1:
        return tile_count * (FIRST_LOAD_CYCLES + SEARCH_CYCLES + LAST_RESCAN_CYCLES) - LAST_RESCAN_CYCLES
    return FIRST_LOAD_CYCLES + tile_count * SEARCH_CYCLES


def tile_load_start(tile, tile_buffers=2):
    if tile < tile_buffers:
        return 0
    return tile_pass_cycles(tile - tile_buffers + 1, tile_buffers) + LAST_RESCAN_CYCLES


# A tile's buffer is free again once the tile that used it before has been searched and rescanned.
def buffer_turnaround():
    return SEARCH_CYCLES + LAST_RESCAN_CYCLES


def frame_cycles(width, height, tile_count, tile_buffers=2):
    if tile_buffers not in TILE_BUFFERS:
        raise ValueError(f"no design with {tile_buffers} tile buffers")
    return tile_pass_cycles(tile_count, tile_buffers) + LAST_RESCAN_CYCLES + SOLVE_CYCLES + height * width // 2


# CONFIGURATION
@dataclass(frozen=True)
class Config:
    width: int
    height: int
    tile_count: int
    x0: int
    x1: int
    y0: int
    y1: int
    dose_gain: int
    alpha: int
    seam_shift: int
    toggle: int

    @property
    def line_beats(self):
        return self.width // 2

    @property
    def stitch_beats(self):
        return self.height * self.width // 2

    @property
    def tile_pass_live_beats(self):
        return self.tile_count * TILE_BEATS

    @property
    def tile_pass_ref_beats(self):
        return self.tile_count * WINDOW_BEATS

    @property
    def live_beats(self):
        return self.tile_pass_live_beats + self.stitch_beats

    @property
    def ref_beats(self):
        return self.tile_pass_ref_beats + self.stitch_beats

    def cycles(self, tile_buffers=2):
        return frame_cycles(self.width, self.height, self.tile_count, tile_buffers)


class Registers:
    def __init__(self, revision=BASE, tile_buffers=2):
        self.id_value = ID_VALUES[(revision, tile_buffers)]
        self.values = dict(RESET_VALUES)

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == FULL_FIELD:
            self.values[FULL_FIELD] ^= value & 1
        elif address in FIELD_MASKS:
            self.values[address] = value & FIELD_MASKS[address]

    def read(self, address):
        if address == ID:
            return self.id_value
        return self.values.get(address, 0)

    def snapshot(self):
        size = self.values[FRAME_SIZE]
        count = self.values[TILE_COUNT]
        roi_x = self.values[ROI_X]
        roi_y = self.values[ROI_Y]
        blend = self.values[BLEND]
        return Config(
            width=size & 0x7FF,
            height=(size >> 16) & 0x7FF,
            tile_count=1 if count == 0 else min(count, 16),
            x0=roi_x & 0x7FF,
            x1=(roi_x >> 16) & 0x7FF,
            y0=roi_y & 0x7FF,
            y1=(roi_y >> 16) & 0x7FF,
            dose_gain=self.values[DOSE_GAIN],
            alpha=min(blend & 0x1FF, 256),
            seam_shift=min((blend >> 16) & 0x7, 6),
            toggle=self.values[FULL_FIELD],
        )


# SEARCH
@dataclass
class Search:
    candidate: int
    dx: int
    dy: int
    sad: int
    ambiguous: bool
    sads: np.ndarray = field(repr=False)


def tile_search(tile, window):
    tile = np.asarray(tile, dtype=np.int64)
    window = np.asarray(window, dtype=np.int64)
    shifted = np.lib.stride_tricks.sliding_window_view(window, (TILE, TILE))
    sads = np.abs(shifted - tile).sum(axis=(2, 3)).reshape(CANDIDATES)
    best = int(sads.min())
    winners = np.flatnonzero(sads == best)
    candidate = int(winners[0])
    return Search(
        candidate=candidate,
        dx=candidate % SPAN - REACH,
        dy=candidate // SPAN - REACH,
        sad=best,
        ambiguous=len(winners) > 1,
        sads=sads,
    )


def median_vector(searches, previous):
    chosen = [search for search in searches if not search.ambiguous]
    if not chosen:
        return previous, True
    index = (len(chosen) - 1) // 2
    dx = sorted(search.dx for search in chosen)[index]
    dy = sorted(search.dy for search in chosen)[index]
    return (dx, dy), False


# FIT
@dataclass(frozen=True)
class Sums:
    n: int = 0
    sx: int = 0
    sy: int = 0
    sxx: int = 0
    sxy: int = 0

    def __add__(self, other):
        return Sums(
            self.n + other.n,
            self.sx + other.sx,
            self.sy + other.sy,
            self.sxx + other.sxx,
            self.sxy + other.sxy,
        )


def rescan_pairs(tile, window, search):
    row = REACH + search.dy
    column = REACH + search.dx
    x = np.asarray(window, dtype=np.int64)[row:row + TILE, column:column + TILE]
    y = np.asarray(tile, dtype=np.int64)
    return x, y


def counted_pairs(x, y, revision=BASE):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    x = np.asarray(x, dtype=np.int64).ravel()
    y = np.asarray(y, dtype=np.int64).ravel()
    if revision == BASE:
        return np.ones(x.size, dtype=bool)
    return (x != 0) & (x != PIXEL_MAX) & (y != 0) & (y != PIXEL_MAX)


def pair_sums(x, y, revision=BASE):
    x = np.asarray(x, dtype=np.int64).ravel()
    y = np.asarray(y, dtype=np.int64).ravel()
    counted = counted_pairs(x, y, revision)
    x = x[counted]
    y = y[counted]
    return Sums(
        n=int(x.size),
        sx=int(x.sum()),
        sy=int(y.sum()),
        sxx=int((x * x).sum()),
        sxy=int((x * y).sum()),
    )


# SOLVE
# The solve stops early where g has no positive quotient, and G and O then read 0.
def solve(sums):
    n, sx, sy, sxx, sxy = sums.n, sums.sx, sums.sy, sums.sxx, sums.sxy
    if n == 0:
        return 0, 0, True
    den = n * sxx - sx * sx
    num = n * sxy - sx * sy
    if den == 0 or num <= 0:
        return 0, 0, True
    g = saturate((num * ONE) // den, 0, G_MAX)
    o = saturate((sy * ONE - g * sx) // (n * ONE), OFFSET_MIN, OFFSET_MAX)
    return g, o, g < G_MIN


def relative_correction(g, o, degenerate, g_prev, o_prev):
    if degenerate:
        return ONE, 0
    g_rel = min(G_MAX, (g * ONE) // g_prev)
    o_rel = saturate(o - (g_rel * o_prev) // ONE, OFFSET_MIN, OFFSET_MAX)
    return g_rel, o_rel


# STITCH
def roi_distance(config):
    columns = np.arange(config.width, dtype=np.int64)
    rows = np.arange(config.height, dtype=np.int64)
    column_distance = np.where(
        columns < config.x0,
        config.x0 - columns,
        np.where(columns >= config.x1, columns - config.x1 + 1, 0),
    )
    row_distance = np.where(
        rows < config.y0,
        config.y0 - rows,
        np.where(rows >= config.y1, rows - config.y1 + 1, 0),
    )
    return np.maximum(column_distance[np.newaxis, :], row_distance[:, np.newaxis])


def stitch_pixels(config, live, persisted, g_rel, o_rel):
    live = np.asarray(live, dtype=np.int64)
    persisted = np.asarray(persisted, dtype=np.int64)
    inside = (
        (np.arange(config.width) >= config.x0)[np.newaxis, :]
        & (np.arange(config.width) < config.x1)[np.newaxis, :]
        & (np.arange(config.height) >= config.y0)[:, np.newaxis]
        & (np.arange(config.height) < config.y1)[:, np.newaxis]
    )
    distance = roi_distance(config)
    band = 1 << config.seam_shift

    eq = np.minimum(PIXEL_MAX, (live * config.dose_gain) // 4096)
    pred = np.clip((g_rel * persisted) // ONE + o_rel, 0, PIXEL_MAX)
    blend = pred + (config.alpha * (eq - pred)) // 256
    seam = eq + ((blend - eq) * distance) // band

    outside = np.where(distance < band, seam, blend)
    return np.where(inside, live, outside)


# BEATS
def pixels_from_beats(data, rows, columns):
    words = np.asarray(data, dtype=np.int64).reshape(rows, columns // 2)
    pixels = np.empty((rows, columns), dtype=np.int64)
    pixels[:, 0::2] = words & 0xFFFF
    pixels[:, 1::2] = words >> 16
    return pixels


def beats_from_pixels(pixels):
    pixels = np.asarray(pixels, dtype=np.int64)
    words = pixels[:, 0::2] | (pixels[:, 1::2] << 16)
    return [int(word) for word in words.ravel()]


def output_beats(config, pixels, count):
    words = beats_from_pixels(pixels)[:count]
    line = config.line_beats
    return [(int(index == 0), int(index % line == line - 1), word) for index, word in enumerate(words)]


def tiles_from_beats(config, live_data, ref_data):
    tiles = []
    windows = []
    for tile in range(config.tile_count):
        live = live_data[tile * TILE_BEATS:(tile + 1) * TILE_BEATS]
        ref = ref_data[tile * WINDOW_BEATS:(tile + 1) * WINDOW_BEATS]
        tiles.append(pixels_from_beats(live, TILE, TILE))
        windows.append(pixels_from_beats(ref, WINDOW, WINDOW))
    return tiles, windows


# STREAM CHECKS
def line_end(index, segments):
    for count, line in segments:
        if index < count:
            return index % line == line - 1
        index -= count
    return False


def live_errors(config, beats):
    segments = [(config.tile_pass_live_beats, TILE_LINE_BEATS), (config.stitch_beats, config.line_beats)]
    return sum(int(bool(last) != line_end(index, segments)) for index, (_, last, _) in enumerate(beats))


def ref_errors(config, beats):
    segments = [(config.tile_pass_ref_beats, WINDOW_LINE_BEATS), (config.stitch_beats, config.line_beats)]
    errors = 0
    for index, (user, last, _) in enumerate(beats):
        errors += int(bool(last) != line_end(index, segments))
        errors += int(index > 0 and bool(user))
    return errors


# REGISTER FIELDS
def fit_field(g, degenerate, no_vector):
    return g | (int(degenerate) << 16) | (int(no_vector) << 17)


def offset_field(o):
    return o & 0xFFFFFFFF


def shift_field(median, shift):
    return (
        (median[0] & 0x1F)
        | ((median[1] & 0x1F) << 8)
        | ((shift[0] & 0x3F) << 16)
        | ((shift[1] & 0x3F) << 24)
    )


# FRAME SOLVE
@dataclass
class Solve:
    searches: list
    sums: Sums
    median: tuple
    no_vector: bool
    g: int
    o: int
    degenerate: bool
    g_rel: int
    o_rel: int
    shift: tuple

    @property
    def fit(self):
        return fit_field(self.g, self.degenerate, self.no_vector)

    @property
    def offset(self):
        return offset_field(self.o)

    @property
    def shift_register(self):
        return shift_field(self.median, self.shift)


@dataclass
class FrameRecord:
    index: int
    config: Config
    abandoned: bool
    solve: Solve = None
    outputs: list = field(default_factory=list)
    live_used: int = 0
    after_core_reset: bool = False

    @property
    def flags(self):
        return (1 if self.abandoned else 2) | (4 if self.after_core_reset else 0)


@dataclass
class RunResult:
    frames: list
    frames_register: int
    errors_register: int

    @property
    def expect(self):
        return [beat for frame in self.frames for beat in frame.outputs]


# CORE
class RoiReducer:
    def __init__(self, revision=BASE, tile_buffers=2):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        if tile_buffers not in TILE_BUFFERS:
            raise ValueError(f"no design with {tile_buffers} tile buffers")
        self.revision = revision
        self.tile_buffers = tile_buffers
        self.registers = Registers(revision, tile_buffers)
        self.reset_core()

    def reset_core(self):
        self.g_prev = ONE
        self.o_prev = 0
        self.median_prev = (0, 0)
        self.toggle_seen = 0
        self.completed_since_full_field = 0
        self.done = 0
        self.abandoned = 0
        self.errors = 0
        self.fit = 0
        self.offset = 0
        self.shift = 0
        self.dma_shift = (0, 0)

    def reset_ring(self):
        self.registers = Registers(self.revision, self.tile_buffers)

    def write(self, address, value):
        self.registers.write(address, value)

    def read(self, address):
        status = {
            FRAMES: self.frames_register,
            FIT: self.fit,
            OFFSET: self.offset,
            SHIFT: self.shift,
            ERRORS: self.errors,
        }
        if address in status:
            return status[address]
        return self.registers.read(address)

    @property
    def frames_register(self):
        return (self.abandoned << 16) | self.done

    def start_frame(self):
        config = self.registers.snapshot()
        if config.toggle != self.toggle_seen:
            self.g_prev = ONE
            self.o_prev = 0
            self.median_prev = (0, 0)
            self.completed_since_full_field = 0
        self.toggle_seen = config.toggle
        return config

    def tile_pass(self, config, live_data, ref_data):
        tiles, windows = tiles_from_beats(config, live_data, ref_data)
        searches = [tile_search(tile, window) for tile, window in zip(tiles, windows)]

        sums = Sums()
        for tile, window, search in zip(tiles, windows, searches):
            sums = sums + pair_sums(*rescan_pairs(tile, window, search), self.revision)

        median, no_vector = median_vector(searches, self.median_prev)
        g, o, degenerate = solve(sums)
        g_rel, o_rel = relative_correction(g, o, degenerate, self.g_prev, self.o_prev)
        shift = (median[0] - self.median_prev[0], median[1] - self.median_prev[1])

        result = Solve(searches, sums, median, no_vector, g, o, degenerate, g_rel, o_rel, shift)
        self.fit = result.fit
        self.offset = result.offset
        self.shift = result.shift_register
        self.dma_shift = shift
        return result

    def stitch_pass(self, config, result, live_data, ref_data):
        count = min(len(live_data), len(ref_data), config.stitch_beats)
        live = np.zeros(config.stitch_beats, dtype=np.int64)
        persisted = np.zeros(config.stitch_beats, dtype=np.int64)
        live[:count] = live_data[:count]
        persisted[:count] = ref_data[:count]
        pixels = stitch_pixels(
            config,
            pixels_from_beats(live, config.height, config.width),
            pixels_from_beats(persisted, config.height, config.width),
            result.g_rel,
            result.o_rel,
        )
        return output_beats(config, pixels, count)

    def complete(self, result):
        self.median_prev = result.median
        if not result.degenerate:
            self.g_prev = result.g
            self.o_prev = result.o
        self.done = (self.done + 1) & COUNTER_MASK
        self.completed_since_full_field += 1

    def abandon(self):
        self.abandoned = (self.abandoned + 1) & COUNTER_MASK

    def count_errors(self, count):
        self.errors = min(ERRORS_MAX, self.errors + count)

    # Frames are taken from the streams by count, as the block takes them, and a live tuser
    # inside a frame abandons it. Reference beats of an abandoned frame are not checked,
    # because which of them the block takes before the abandon depends on timing. The core is
    # reset before each frame whose index core_resets holds, as the bench resets it between
    # that frame and the one before.
    def run(self, writes, live, ref, core_resets=()):
        pending = sorted(writes, key=lambda write: write[0])
        frames = []
        live_index = 0
        ref_index = 0
        while live_index < len(live):
            if not live[live_index][0]:
                live_index += 1
                continue

            frame_index = len(frames)
            while pending and pending[0][0] <= frame_index:
                _, address, value = pending.pop(0)
                self.write(address, value)
            after_core_reset = frame_index in core_resets
            if after_core_reset:
                self.reset_core()
            config = self.start_frame()

            end = live_index + 1
            while end < len(live) and end - live_index < config.live_beats and not live[end][0]:
                end += 1
            frame_live = live[live_index:end]
            live_index = end
            abandoned = len(frame_live) < config.live_beats

            while ref_index < len(ref) and not ref[ref_index][0]:
                ref_index += 1
            if abandoned:
                end = ref_index + 1
                while end < len(ref) and not ref[end][0]:
                    end += 1
            else:
                end = ref_index + config.ref_beats
                if end > len(ref):
                    raise ValueError(f"frame {frame_index}: reference stream ends early")
            frame_ref = ref[ref_index:end]
            ref_index = end

            errors = live_errors(config, frame_live)
            if not abandoned:
                errors += ref_errors(config, frame_ref)
            self.count_errors(errors)

            record = FrameRecord(frame_index, config, abandoned, live_used=len(frame_live), after_core_reset=after_core_reset)
            live_data = [beat[2] for beat in frame_live]
            ref_data = [beat[2] for beat in frame_ref]
            if len(live_data) > config.tile_pass_live_beats:
                record.solve = self.tile_pass(
                    config,
                    live_data[:config.tile_pass_live_beats],
                    ref_data[:config.tile_pass_ref_beats],
                )
                record.outputs = self.stitch_pass(
                    config,
                    record.solve,
                    live_data[config.tile_pass_live_beats:],
                    ref_data[config.tile_pass_ref_beats:],
                )
            if abandoned:
                self.abandon()
            else:
                self.complete(record.solve)
            frames.append(record)

        for _, address, value in pending:
            self.write(address, value)
        return RunResult(frames, self.frames_register, self.errors)
