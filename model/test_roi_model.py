import json

import numpy as np
import pytest

import roi_model as model
from roi_model import Config, Sums, Search


def small_config(**changes):
    settings = dict(
        width=64, height=32, tile_count=1, x0=10, x1=20, y0=0, y1=32,
        dose_gain=0x4000, alpha=32, seam_shift=3, toggle=0,
    )
    settings.update(changes)
    return Config(**settings)


def one_pixel(config, column, live, persisted, g_rel, o_rel):
    live_image = np.zeros((config.height, config.width), dtype=np.int64)
    persisted_image = np.zeros_like(live_image)
    live_image[5, column] = live
    persisted_image[5, column] = persisted
    return int(model.stitch_pixels(config, live_image, persisted_image, g_rel, o_rel)[5, column])


def vector(dx, dy, ambiguous=False):
    candidate = (dy + model.REACH) * model.SPAN + dx + model.REACH
    return Search(candidate, dx, dy, 0, ambiguous, None)


# SOLVE
def test_offset_rounds_toward_minus_infinity():
    g, o, degenerate = model.solve(model.pair_sums([1, 3], [0, 1]))
    assert (g, o, degenerate) == (8192, -1, False)


def test_gain_rounds_down():
    g, o, _ = model.solve(model.pair_sums([0, 3], [0, 1]))
    assert (g, o) == (5461, 0)


def test_gain_saturates():
    g, o, degenerate = model.solve(model.pair_sums([0, 1], [0, 5]))
    assert (g, o, degenerate) == (65535, 0, False)


def test_extreme_fit_offset():
    x = 55000 + 8 * np.arange(1024)
    y = 3 * x // 2 - 70000
    assert y.min() > 0
    g, o, degenerate = model.solve(model.pair_sums(x, y))
    assert (g, o, degenerate) == (24576, -70000, False)
    assert o < -(1 << 16)
    assert model.offset_field(o) == 0xFFFEEE90
    assert model.signed(model.offset_field(o), 19) == -70000
    g_rel, o_rel = model.relative_correction(g, o, degenerate, model.ONE, 0)
    assert (g_rel, o_rel) == (24576, -70000)
    config = small_config()
    assert one_pixel(config, 0, 0, 60000, g_rel, o_rel) == 20000 + (32 * (0 - 20000)) // 256


def test_widest_offset_stays_inside_range():
    x = np.array([65534, 65535] * 512)
    y = 4 * (x - 65534)
    g, o, degenerate = model.solve(model.pair_sums(x, y))
    assert (g, degenerate) == (65535, False)
    assert model.OFFSET_MIN < o < -262000


@pytest.mark.parametrize(
    "x, y, g, o",
    [
        ([5, 5, 5], [1, 2, 4], 0, 0),
        ([1, 2, 3], [3, 2, 1], 0, 0),
        ([1, 2, 3], [7, 7, 7], 0, 0),
        ([0, 64], [0, 1], 256, 0),
    ],
)
def test_degenerate_fits(x, y, g, o):
    assert model.solve(model.pair_sums(x, y)) == (g, o, True)
    assert model.relative_correction(g, o, True, 20000, 500) == (model.ONE, 0)


def test_gain_at_minimum_is_not_degenerate():
    assert model.solve(model.pair_sums([0, 16], [0, 1])) == (1024, 0, False)


# RELATIVE CORRECTION
def test_relative_gain_rounds_down():
    assert model.relative_correction(20000, 0, False, 24000, 0) == (13653, 0)


def test_relative_offset_rounds_toward_minus_infinity():
    assert model.relative_correction(16385, 5, False, 16384, -1) == (16385, 7)


def test_relative_gain_saturates():
    assert model.relative_correction(60000, 0, False, 1024, 0)[0] == 65535


def test_relative_offset_saturates():
    assert model.relative_correction(65535, 60000, False, 16384, -262144) == (65535, 262143)
    assert model.relative_correction(24576, -200000, False, 16384, 60000) == (24576, -262144)


# STITCH
def test_stitch_inside_roi_passes_live():
    assert one_pixel(small_config(), 15, 1234, 3000, 24576, -100) == 1234


def test_stitch_seam_and_blend():
    config = small_config()
    assert one_pixel(config, 8, 1000, 3000, 24576, -100) == 4087
    assert one_pixel(config, 20, 1000, 3000, 24576, -100) == 4043
    assert one_pixel(config, 0, 1000, 3000, 24576, -100) == 4350
    assert one_pixel(config, 20, 1000, 1000, 24576, -100) == 3715


def test_blend_rounds_toward_minus_infinity():
    assert one_pixel(small_config(seam_shift=0), 0, 1000, 4001, model.ONE, 0) == 4000


def test_stitch_saturation():
    config = small_config(seam_shift=0)
    assert one_pixel(config, 0, 20000, 0, model.ONE, 0) == (32 * 65535) // 256
    assert one_pixel(config, 0, 0, 65535, 65535, 0) == 65535 + (32 * -65535) // 256
    assert one_pixel(config, 0, 0, 1000, 65535, -262144) == 0


def test_no_seam_band_at_zero_shift():
    assert one_pixel(small_config(seam_shift=0), 9, 1000, 3000, 24576, -100) == 4350


# SEARCH
def test_search_finds_shift():
    rng = np.random.default_rng(1)
    window = rng.integers(0, 65536, size=(48, 48))
    tile = window[8 + 3:8 + 3 + 32, 8 - 5:8 - 5 + 32]
    search = model.tile_search(tile, window)
    assert (search.dx, search.dy, search.sad, search.ambiguous) == (-5, 3, 0, False)


def test_search_tie_takes_lowest_candidate():
    rng = np.random.default_rng(2)
    pattern = rng.integers(0, 65536, size=(48, 8))
    window = np.tile(pattern, (1, 6))
    tile = window[8:40, 8:40]
    search = model.tile_search(tile, window)
    assert (search.dx, search.dy, search.candidate, search.ambiguous) == (-8, 0, 136, True)


def test_flat_tile_is_ambiguous():
    search = model.tile_search(np.full((32, 32), 65535), np.full((48, 48), 65535))
    assert (search.candidate, search.dx, search.dy, search.ambiguous) == (0, -8, -8, True)


def test_balanced_tile_is_rescanned_at_its_vector():
    rng = np.random.default_rng(3)
    window = 30000 + 1000 * (2 * rng.integers(0, 2, size=(48, 48), dtype=np.int64) - 1)
    tile = np.full((32, 32), 30000)
    search = model.tile_search(tile, window)
    assert (search.candidate, search.sad, search.ambiguous) == (0, 1024000, True)
    assert (search.sads == 1024000).all()
    x, y = model.rescan_pairs(tile, window, search)
    assert (x == window[:32, :32]).all() and (y == 30000).all()
    assert model.pair_sums(x, y).sx != model.pair_sums(window[:32, 1:33], y).sx


# MEDIAN
def test_median_takes_lower_middle():
    searches = [vector(4, -2), vector(-7, 3), vector(1, 8), vector(-3, 0)]
    assert model.median_vector(searches, (5, 5)) == ((-3, 0), False)


def test_median_skips_ambiguous_tiles():
    searches = [vector(-8, -8, True), vector(6, 1), vector(-8, -8, True), vector(2, 7), vector(4, -1)]
    assert model.median_vector(searches, (0, 0)) == ((4, 1), False)


def test_median_without_vectors_keeps_previous():
    assert model.median_vector([vector(-8, -8, True)], (3, -2)) == ((3, -2), True)


# REGISTERS
def test_register_fields_and_limits():
    registers = model.Registers()
    registers.write(model.FRAME_SIZE, 0xF820F840)
    registers.write(model.TILE_COUNT, 0xFFFFFFE0)
    registers.write(model.BLEND, 0xFFFFFFFF)
    registers.write(model.ID, 0)
    registers.write(0x08, 0xFFFFFFFF)
    assert registers.read(model.FRAME_SIZE) == 0x00200040
    assert registers.read(model.ID) == 0x524F4907
    assert registers.read(0x08) == 0
    config = registers.snapshot()
    assert (config.width, config.height, config.tile_count, config.alpha, config.seam_shift) == (64, 32, 1, 256, 6)
    registers.write(model.TILE_COUNT, 17)
    assert registers.snapshot().tile_count == 16


def test_full_field_toggle():
    core = model.RoiReducer()
    core.g_prev, core.o_prev, core.median_prev = 20000, -5, (2, 1)
    core.write(model.FULL_FIELD, 0xFFFFFFFE)
    core.start_frame()
    assert (core.g_prev, core.o_prev, core.median_prev) == (20000, -5, (2, 1))
    core.write(model.FULL_FIELD, 1)
    core.write(model.FULL_FIELD, 1)
    core.start_frame()
    assert core.g_prev == 20000
    core.write(model.FULL_FIELD, 3)
    core.start_frame()
    assert (core.g_prev, core.o_prev, core.median_prev) == (model.ONE, 0, (0, 0))
    assert core.read(model.FULL_FIELD) == 1


def test_shift_field():
    assert model.shift_field((-3, 2), (-5, 1)) == 0x013B021D
    assert model.shift_field((8, -8), (16, -16)) == 0x30101808


def test_workload_cycle_estimate():
    assert model.frame_cycles(256, 256, 4) == 75692


# STREAMS
def frame_streams(config, tile, window, image, persisted):
    live = [(int(index == 0), int(index % 16 == 15), word) for index, word in enumerate(model.beats_from_pixels(tile))]
    ref = [(int(index == 0), int(index % 24 == 23), word) for index, word in enumerate(model.beats_from_pixels(window))]
    line = config.line_beats
    live += [(0, int(index % line == line - 1), word) for index, word in enumerate(model.beats_from_pixels(image))]
    ref += [(0, int(index % line == line - 1), word) for index, word in enumerate(model.beats_from_pixels(persisted))]
    return live, ref


@pytest.fixture
def scene():
    rng = np.random.default_rng(3)
    full_field = rng.integers(6000, 30000, size=(32, 64))
    window = np.pad(full_field, 8, mode="edge")[0:48, 16:64]
    image = (full_field * 9) // 8
    tile = image[0:32, 16:48]
    writes = [(0, model.FRAME_SIZE, 0x00200040), (0, model.TILE_COUNT, 1), (0, model.ROI_X, 0x00300010), (0, model.ROI_Y, 0x00200000)]
    return writes, tile, window, image, full_field


def test_run_counts_stream_errors(scene):
    writes, tile, window, image, full_field = scene
    config = small_config(x0=16, x1=48)
    live, ref = frame_streams(config, tile, window, image, full_field)
    live = [(0, 1, 5), (0, 0, 6)] + live
    live[2 + 15] = (0, 0, live[2 + 15][2])
    ref[700] = (1, 0, ref[700][2])
    ref[-1] = (0, 0, ref[-1][2])
    result = model.RoiReducer().run(writes, live, ref)
    assert result.errors_register == 3
    assert result.frames_register == 1
    assert len(result.expect) == 1024


def test_error_counter_saturates(scene):
    writes, tile, window, image, full_field = scene
    config = small_config(x0=16, x1=48)
    live, ref = frame_streams(config, tile, window, image, full_field)
    live = [(user, 1, word) for user, _, word in live]
    result = model.RoiReducer().run(writes, live, ref)
    assert result.errors_register == 255


def test_abandoned_frame_stores_nothing(scene):
    writes, tile, window, image, full_field = scene
    config = small_config(x0=16, x1=48)
    live, ref = frame_streams(config, tile, window, image, full_field)
    moved_tile = image[0:32, 18:50]
    abandoned_live, abandoned_ref = frame_streams(config, moved_tile, window, image, full_field)
    cut = model.TILE_BEATS + 40
    streams_live = live + abandoned_live[:cut + 1] + live
    streams_ref = ref + abandoned_ref[:model.WINDOW_BEATS + 41] + [(0, 0, 0)] * 4 + ref
    result = model.RoiReducer().run(writes, streams_live, streams_ref)
    first, abandoned, last = result.frames
    assert (first.abandoned, abandoned.abandoned, last.abandoned) == (False, True, False)
    assert abandoned.solve.median == (2, 0)
    assert len(abandoned.outputs) == 41
    assert abandoned.outputs[-1][1] == 0
    assert last.solve.shift == (0, 0)
    assert last.solve.g_rel == model.ONE
    assert result.frames_register == (1 << 16) | 2


def test_core_reset_between_frames_restores_stored_values(scene):
    writes, tile, window, image, full_field = scene
    config = small_config(x0=16, x1=48)
    live, ref = frame_streams(config, tile, window, image, full_field)
    moved_live, moved_ref = frame_streams(config, image[0:32, 18:50], window, image, full_field)
    kept = model.RoiReducer().run(writes, moved_live + live, moved_ref + ref)
    reset = model.RoiReducer().run(writes, moved_live + live, moved_ref + ref, core_resets=[1])
    alone = model.RoiReducer().run(writes, live, ref)
    assert kept.frames[1].solve.shift == (-2, 0)
    assert reset.frames[1].solve.shift == alone.frames[0].solve.shift == (0, 0)
    assert reset.frames[1].solve.g_rel == alone.frames[0].solve.g_rel != kept.frames[1].solve.g_rel
    assert reset.frames[1].outputs == alone.frames[0].outputs
    assert [record.flags for record in reset.frames] == [2, 6]
    assert (kept.frames_register, reset.frames_register) == (2, 1)


# TILES OUTSIDE THE REGION OF INTEREST
# A tile in the low-dose periphery fits the dose ratio into g, and the periphery comes out dark.
# This is why the interface specification keeps every live tile inside the region.
def test_tile_outside_region_carries_dose_ratio():
    texture = np.arange(1024) % 64
    full_field = 4000 + 4 * texture
    live = full_field // 4
    g, o, degenerate = model.solve(model.pair_sums(full_field, live))
    assert (g, o, degenerate) == (model.ONE // 4, 0, False)
    g_rel, o_rel = model.relative_correction(g, o, degenerate, model.ONE, 0)
    config = model.Config(64, 32, 1, 0, 0, 0, 0, 4 * 4096, 64, 0, 0)
    out = model.stitch_pixels(config, np.full((32, 64), 1000), np.full((32, 64), 4000), g_rel, o_rel)
    assert out[0, 0] == 1750
    from_full_dose = model.stitch_pixels(config, np.full((32, 64), 1000), np.full((32, 64), 4000), model.ONE, 0)
    assert from_full_dose[0, 0] == 4000


# SECOND REVISION
# Pixel 0 of a beat is tdata[15:0] and pixel 1 is tdata[31:16].
def beat_pixels(*words):
    return model.pixels_from_beats(list(words), 1, 2 * len(words))


def test_base_revision_counts_every_pair():
    x = [0, 65535, 20000, 30000]
    y = [9000, 1000, 0, 65535]
    assert model.pair_sums(x, y) == model.pair_sums(x, y, model.BASE)
    assert model.pair_sums(x, y) == Sums(4, 115535, 75535, 4294836225 + 400000000 + 900000000, 65535000 + 1966050000)
    assert model.RoiReducer().revision == model.BASE


def test_id_tells_the_revisions_apart():
    assert model.RoiReducer().read(model.ID) == 0x524F4907
    second = model.RoiReducer(model.ECO)
    assert second.read(model.ID) == 0x524F4908
    second.reset_ring()
    assert second.read(model.ID) == 0x524F4908


def test_id_and_cycles_of_the_one_buffer_derivative():
    assert model.RoiReducer(tile_buffers=1).read(model.ID) == 0x524F4D03
    assert model.RoiReducer(model.ECO, 1).read(model.ID) == 0x524F4D04
    assert model.frame_cycles(256, 256, 4, 1) == 4 * (1152 + 10240 + 512) + 300 + 32768
    assert model.frame_cycles(1024, 1024, 16, 1) == 715052
    assert model.tile_load_start(1, 1) == 1152 + 10240 + 512
    assert model.tile_load_start(2, 2) == 1152 + 10240 + 512
    with pytest.raises(ValueError):
        model.RoiReducer(tile_buffers=3)


def test_ring_reset_keeps_the_derivative_id():
    for revision, value in ((model.BASE, 0x524F4D03), (model.ECO, 0x524F4D04)):
        derivative = model.RoiReducer(revision, 1)
        derivative.write(model.TILE_COUNT, 9)
        derivative.reset_ring()
        assert derivative.read(model.ID) == value
        assert derivative.read(model.TILE_COUNT) == 4


def test_unknown_revision_is_refused():
    with pytest.raises(ValueError):
        model.pair_sums([1], [1], "second")
    with pytest.raises(ValueError):
        model.RoiReducer("second")


def test_beat_with_full_scale_pixel_0_counts_pixel_1_only():
    y = beat_pixels(0x03E8FFFF)
    assert y.tolist() == [[65535, 1000]]
    x = np.array([[21000, 22000]])
    assert model.pair_sums(x, y, model.ECO) == Sums(1, 22000, 1000, 22000 ** 2, 22000 * 1000)
    assert model.pair_sums(x, y).n == 2


def test_each_pixel_of_a_beat_is_judged_alone():
    y = beat_pixels(0xFFFF03E8, 0x000007D0, 0x0BB80000)
    x = np.array([[5000, 6000, 7000, 8000, 9000, 10000]])
    counted = model.counted_pairs(x, y, model.ECO)
    assert counted.tolist() == [True, False, True, False, False, True]
    assert model.pair_sums(x, y, model.ECO) == model.pair_sums([5000, 7000, 10000], [1000, 2000, 3000])


def test_zero_in_reference_only_is_left_out():
    x = [0, 12000, 65535, 14000]
    y = [11000, 12000, 13000, 14000]
    assert model.pair_sums(x, y, model.ECO) == model.pair_sums([12000, 14000], [12000, 14000])


def test_values_next_to_the_extremes_count():
    x = [1, 65534, 30000, 30001]
    y = [30000, 30001, 1, 65534]
    assert model.pair_sums(x, y, model.ECO) == model.pair_sums(x, y)


def test_saturated_tile_is_an_empty_degenerate_fit():
    tile = np.full((32, 32), 65535)
    assert model.pair_sums(tile, tile, model.ECO) == Sums()
    assert model.solve(Sums()) == (0, 0, True)
    assert model.relative_correction(0, 0, True, 20000, 500) == (model.ONE, 0)


def test_degenerate_rules_apply_to_the_smaller_sums():
    x = np.full(1024, 65535)
    y = np.full(1024, 65535)
    x[:2] = [56000, 60000]
    y[:2] = [20000, 30000]
    assert model.solve(model.pair_sums(x, y, model.ECO)) == (40960, -120000, False)
    assert model.solve(model.pair_sums(x[1:], y[1:], model.ECO)) == (0, 0, True)
    y[:2] = [20000, 20100]
    g, o, degenerate = model.solve(model.pair_sums(x, y, model.ECO))
    assert (g, degenerate) == (409, True)


def test_mixed_tile_fits_its_ordinary_pairs():
    rng = np.random.default_rng(5)
    x = rng.integers(6000, 30000, size=(32, 32))
    y = (x * 9) // 8 + rng.integers(-300, 301, size=(32, 32))
    x[rng.random((32, 32)) < 0.05] = 0
    x[rng.random((32, 32)) < 0.05] = 65535
    y[rng.random((32, 32)) < 0.05] = 0
    y[rng.random((32, 32)) < 0.05] = 65535
    ordinary = [(a, b) for a, b in zip(x.ravel(), y.ravel()) if 0 < a < 65535 and 0 < b < 65535]
    sums = model.pair_sums(x, y, model.ECO)
    assert 800 < sums.n < 1000
    assert sums == model.pair_sums([a for a, _ in ordinary], [b for _, b in ordinary])
    g, o, degenerate = model.solve(sums)
    assert abs(g - 18432) < 100 and not degenerate
    assert model.solve(model.pair_sums(x, y))[0] < 16384


def test_revisions_differ_only_where_extremes_enter_the_fit(scene):
    writes, tile, window, image, full_field = scene
    config = small_config(x0=16, x1=48)
    live, ref = frame_streams(config, tile, window, image, full_field)
    base = model.RoiReducer().run(writes, live, ref)
    eco = model.RoiReducer(model.ECO).run(writes, live, ref)
    assert eco.frames[0].solve.fit == base.frames[0].solve.fit
    assert eco.expect == base.expect

    bright = tile.copy()
    bright[3, 4] = 65535
    bright[3, 5] = 1000
    live, ref = frame_streams(config, bright, window, image, full_field)
    base = model.RoiReducer().run(writes, live, ref)
    eco = model.RoiReducer(model.ECO).run(writes, live, ref)
    assert (base.frames[0].solve.sums.n, eco.frames[0].solve.sums.n) == (1024, 1023)
    assert eco.frames[0].solve.fit != base.frames[0].solve.fit


# SECOND REVISION CASES
# Every frame of eco_pair must give another FIT where the two pixels of a beat share one enable,
# so the bench sees enables that synthesis has merged.
def test_pair_case_tells_pixel_enables_from_beat_enables(monkeypatch):
    import generate

    pairs = []
    pair_sums = model.pair_sums

    def capture(x, y, revision=model.BASE):
        pairs.append((np.asarray(x), np.asarray(y)))
        return pair_sums(x, y, revision)

    monkeypatch.setattr(model, "pair_sums", capture)
    case = json.loads((generate.CASES / "eco_pair.json").read_text())
    assert generate.case_revisions(case) == [model.ECO]
    built = generate.build_case("eco_pair", case, model.ECO)
    frames = built["run"].frames
    for record, (x, y) in zip(frames, pairs):
        counted = model.counted_pairs(x, y, model.ECO).reshape(32, 16, 2)
        assert record.solve.sums == pair_sums(x, y, model.ECO)
        for shared in (counted.all(axis=2), counted.any(axis=2)):
            beat = np.repeat(shared, 2, axis=1).ravel()
            g, o, degenerate = model.solve(pair_sums(x.ravel()[beat], y.ravel()[beat]))
            assert model.fit_field(g, degenerate, False) != record.solve.fit
