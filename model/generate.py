import argparse
import json
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import roi_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

MARGIN = 24
BENCH_ENTRIES = 1 << 18

# BEAT KINDS
TILE_PASS = 0
STITCH_PASS = 1
DISCARDED = 2
LAST_BEFORE_ABANDON = 3

PHASES = {"load": 0, "search": 1, "rescan": 2, "solve": 3, "stitch": 4, "turnaround": 5}

KNOB_DEFAULTS = {"stall_live": 0, "stall_ref": 0, "stall_cmp": 0, "reset_kind": 0, "reset_cycle": 0}


class CaseError(Exception):
    pass


# REGISTER WRITES
SETTING_ADDRESSES = {
    "width": (model.FRAME_SIZE,),
    "height": (model.FRAME_SIZE,),
    "tile_count": (model.TILE_COUNT,),
    "roi": (model.ROI_X, model.ROI_Y),
    "dose_gain": (model.DOSE_GAIN,),
    "alpha": (model.BLEND,),
    "seam_shift": (model.BLEND,),
}


def encode_settings(settings):
    x0, x1, y0, y1 = settings["roi"]
    return {
        model.FRAME_SIZE: settings["width"] | (settings["height"] << 16),
        model.TILE_COUNT: settings["tile_count"],
        model.ROI_X: x0 | (x1 << 16),
        model.ROI_Y: y0 | (y1 << 16),
        model.DOSE_GAIN: settings["dose_gain"],
        model.BLEND: settings["alpha"] | (settings["seam_shift"] << 16),
    }


def register_settings(registers):
    size = registers.read(model.FRAME_SIZE)
    roi_x = registers.read(model.ROI_X)
    roi_y = registers.read(model.ROI_Y)
    blend = registers.read(model.BLEND)
    return {
        "width": size & 0x7FF,
        "height": size >> 16,
        "tile_count": registers.read(model.TILE_COUNT),
        "roi": [roi_x & 0x7FF, roi_x >> 16, roi_y & 0x7FF, roi_y >> 16],
        "dose_gain": registers.read(model.DOSE_GAIN),
        "alpha": blend & 0x1FF,
        "seam_shift": blend >> 16,
    }


def number(value):
    return int(value, 0) if isinstance(value, str) else value


def frame_writes(index, changes, raw, full_field, registers):
    settings = register_settings(registers)
    settings.update({key: changes[key] for key in SETTING_ADDRESSES if key in changes})
    encoded = encode_settings(settings)
    addresses = sorted({address for key in SETTING_ADDRESSES if key in changes for address in SETTING_ADDRESSES[key]})
    writes = [(index, address, encoded[address]) for address in addresses if registers.read(address) != encoded[address]]
    writes += [(index, number(address), number(value)) for address, value in raw]
    if full_field:
        writes.append((index, model.FULL_FIELD, 1))
    return writes


# SCENE
def tile_region(position, border):
    x, y = position
    return (
        slice(MARGIN + y - border, MARGIN + y + model.TILE + border),
        slice(MARGIN + x - border, MARGIN + x + model.TILE + border),
    )


def make_scene(spec, config, tiles):
    rng = np.random.default_rng(spec["seed"])
    low = spec.get("low", 6000)
    high = spec.get("high", 30000)
    shape = (config.height + 2 * MARGIN, config.width + 2 * MARGIN)

    # A ramp scene is a plane of small slope with a faint texture. Every shift of a tile then scores a
    # low SAD, and a fault in a high bit of a score changes the tile vector.
    if spec.get("kind", "texture") == "ramp":
        slope_x, slope_y = spec.get("gradient", [4, 6])
        texture = spec.get("texture", 20)
        rows, columns = np.indices(shape, dtype=np.int64)
        canvas = low + slope_x * columns + slope_y * rows
        canvas += rng.integers(-texture, texture + 1, size=shape, dtype=np.int64)
    else:
        canvas = rng.integers(low, high + 1, size=shape, dtype=np.int64)

    for tile in spec.get("flat", []):
        canvas[tile_region(tiles[tile], model.REACH + 2)] = spec.get("flat_value", 20000)
    for tile in spec.get("saturated", []):
        canvas[tile_region(tiles[tile], model.REACH + 2)] = model.PIXEL_MAX

    # A balanced window holds two levels at random, one step below and one above its uniform live
    # block. Every shift scores the same SAD, but the fit pairs differ from shift to shift.
    for tile in spec.get("balanced", []):
        region = canvas[tile_region(tiles[tile], model.REACH + 2)]
        signs = 2 * rng.integers(0, 2, size=region.shape, dtype=np.int64) - 1
        region[...] = spec.get("balanced_level", 30000) + spec.get("balanced_step", 1000) * signs

    # A periodic window repeats a random row pattern every few columns. Shifts of one row that differ
    # by whole periods then read the same window block and score the same SAD.
    for tile in spec.get("periodic", []):
        region = canvas[tile_region(tiles[tile], model.REACH + 2)]
        period = spec.get("period", 3)
        pattern = rng.integers(low, high + 1, size=(region.shape[0], period), dtype=np.int64)
        region[...] = np.tile(pattern, (1, -(-region.shape[1] // period)))[:, :region.shape[1]]

    # A lattice window keeps its values along x + 2y and its row parity. A shift by (-4, +2) then reads the
    # same window block, so candidates 30 apart tie, which one lane of 30 scores in successive rounds.
    for tile in spec.get("lattice", []):
        region = canvas[tile_region(tiles[tile], model.REACH + 2)]
        rows, columns = np.indices(region.shape)
        table = rng.integers(low, high + 1, size=(2, region.shape[1] + 2 * region.shape[0]), dtype=np.int64)
        region[...] = table[rows % 2, columns + 2 * rows]

    # Extreme scenes raise the window around each tile's matching block to full scale.
    # With every live pixel below its reference the SAD is the window block's sum less a
    # constant, so the bright border keeps the true shift the unique minimum.
    if spec.get("kind", "texture") == "extreme":
        dx, dy = spec.get("match_motion", [0, 0])
        for x, y in tiles:
            block = (
                slice(MARGIN + y + dy, MARGIN + y + dy + model.TILE),
                slice(MARGIN + x + dx, MARGIN + x + dx + model.TILE),
            )
            kept = canvas[block].copy()
            canvas[tile_region((x, y), model.REACH)] = model.PIXEL_MAX
            canvas[block] = kept

    # Speckle sets pixels at random to 0 or full scale, for the second revision's fit
    speckle = spec.get("speckle", 0)
    if speckle:
        chosen = rng.random(shape) < speckle
        extremes = model.PIXEL_MAX * rng.integers(0, 2, size=shape, dtype=np.int64)
        canvas[chosen] = extremes[chosen]
    for x, y, value in spec.get("pixels", []):
        canvas[MARGIN + y, MARGIN + x] = value

    return {"spec": spec, "canvas": canvas, "width": config.width, "height": config.height}


def full_field_frame(scene):
    return scene["canvas"][MARGIN:MARGIN + scene["height"], MARGIN:MARGIN + scene["width"]]


def inside_roi(config):
    columns = np.arange(config.width)
    rows = np.arange(config.height)
    return (
        ((columns >= config.x0) & (columns < config.x1))[np.newaxis, :]
        & ((rows >= config.y0) & (rows < config.y1))[:, np.newaxis]
    )


def make_live(scene, frame, config, tiles, rng, noise):
    canvas = scene["canvas"]
    spec = scene["spec"]
    dx, dy = frame.get("motion", [0, 0])
    base = canvas[MARGIN + dy:MARGIN + dy + config.height, MARGIN + dx:MARGIN + dx + config.width].copy()
    for key, (tile_dx, tile_dy) in frame.get("tile_motion", {}).items():
        x, y = tiles[int(key)]
        base[y:y + model.TILE, x:x + model.TILE] = canvas[
            MARGIN + y + tile_dy:MARGIN + y + tile_dy + model.TILE,
            MARGIN + x + tile_dx:MARGIN + x + tile_dx + model.TILE,
        ]

    gain = round(frame.get("brightness", 1.0) * 4096)
    offset = frame.get("offset", 0)
    value = (base * gain) // 4096 + offset
    if noise:
        value += rng.integers(-noise, noise + 1, size=value.shape, dtype=np.int64)

    used = range(config.tile_count)
    for tile in spec.get("flat", []):
        if tile in used:
            x, y = tiles[tile]
            value[y:y + model.TILE, x:x + model.TILE] = (spec.get("flat_value", 20000) * gain) // 4096 + offset
    for tile in spec.get("balanced", []):
        if tile in used:
            x, y = tiles[tile]
            value[y:y + model.TILE, x:x + model.TILE] = spec.get("balanced_level", 30000)
    value = np.clip(value, 0, model.PIXEL_MAX)
    for tile in spec.get("saturated", []):
        if tile in used:
            x, y = tiles[tile]
            value[y:y + model.TILE, x:x + model.TILE] = model.PIXEL_MAX

    image = np.where(inside_roi(config), value, (value * 4096) // config.dose_gain)

    # Speckle and set pixels of the live tiles
    speckle = frame.get("speckle", 0)
    if speckle:
        for x, y in tiles[:config.tile_count]:
            block = image[y:y + model.TILE, x:x + model.TILE]
            chosen = rng.random(block.shape) < speckle
            extremes = model.PIXEL_MAX * rng.integers(0, 2, size=block.shape, dtype=np.int64)
            block[chosen] = extremes[chosen]
    for x, y, value in frame.get("live_pixels", []):
        image[y, x] = value
    return image


def moved(image, shift):
    rows = np.clip(np.arange(image.shape[0]) + shift[1], 0, image.shape[0] - 1)
    columns = np.clip(np.arange(image.shape[1]) + shift[0], 0, image.shape[1] - 1)
    return image[rows][:, columns]


# STREAMS
def image_beats(image, kind, line_beats, first_user):
    words = model.beats_from_pixels(image)
    return [
        [kind, int(first_user and index == 0), int(index % line_beats == line_beats - 1), word]
        for index, word in enumerate(words)
    ]


def stray_beats(rng, count):
    return [[DISCARDED, 0, 0, int(word)] for word in rng.integers(0, 1 << 32, size=count, dtype=np.int64)]


def inject_errors(frame, beats):
    for error in frame.get("errors", []):
        stream = beats[error["stream"], error["pass"]]
        beat = stream[error["beat"]]
        if error["flag"] == "last":
            beat[2] ^= 1
        elif error["flag"] == "user" and error["stream"] == "ref" and (error["pass"], error["beat"]) != ("tile", 0):
            beat[1] = 1
        else:
            raise CaseError(f"error {error} cannot be injected")

    for extra in frame.get("extra_last", []):
        stream = beats[extra["stream"], extra["pass"]]
        candidates = [index for index, beat in enumerate(stream) if not beat[2]]
        if extra["count"] > len(candidates):
            raise CaseError(f"extra_last {extra}: only {len(candidates)} beats free")
        step = len(candidates) / extra["count"]
        for number in range(extra["count"]):
            stream[candidates[int(number * step)]][2] = 1


# INTENT CHECKS
def check_intent(name, index, frame, scene, config, result):
    expect = frame.get("expect", {})
    special = {tile for key in ("flat", "saturated", "balanced", "periodic", "lattice") for tile in scene["spec"].get(key, [])}
    for tile, search in enumerate(result.searches):
        if not frame.get("allow_ambiguous") and search.ambiguous != (tile in special):
            raise CaseError(f"{name} frame {index} tile {tile}: ambiguous is {search.ambiguous}")

    vectors = expect.get("vectors")
    if vectors:
        for tile, wanted in enumerate(vectors):
            found = [result.searches[tile].dx, result.searches[tile].dy]
            if wanted is not None and found != wanted:
                raise CaseError(f"{name} frame {index} tile {tile}: vector {found}, wanted {wanted}")

    checks = {
        "n": result.sums.n,
        "median": list(result.median),
        "shift": list(result.shift),
        "degenerate": result.degenerate,
        "no_vector": result.no_vector,
        "g_rel_clamped": result.g_rel == model.G_MAX,
        "o_rel_saturated": result.o_rel in (model.OFFSET_MIN, model.OFFSET_MAX),
    }
    for key, found in checks.items():
        if key in expect and expect[key] != found:
            raise CaseError(f"{name} frame {index}: {key} is {found}, wanted {expect[key]}")
    for key, found in (("g_range", result.g), ("o_range", result.o), ("o_rel_range", result.o_rel)):
        if key in expect and not expect[key][0] <= found <= expect[key][1]:
            raise CaseError(f"{name} frame {index}: {key[:-6]} is {found}, wanted {expect[key]}")

    # A fit whose quotient is undefined is taken only where the frame expects a degenerate fit.
    den = result.sums.n * result.sums.sxx - result.sums.sx ** 2
    num = result.sums.n * result.sums.sxy - result.sums.sx * result.sums.sy
    if (den == 0 or num < 0) and not expect.get("degenerate"):
        raise CaseError(f"{name} frame {index}: den {den} and num {num} leave g undefined")


# ABANDON TIMING
# A turnaround abandon is timed against the load of the tile that takes over the buffer of tile
# "after" once that tile is rescanned: the next tuser is offered "offset" cycles from the first
# beat of that load, and every beat of the tiles before it has been sent. A load abandon with
# "after" counts its beat within that tile.
def abandon_point(abandon, config, tile_buffers):
    phase = abandon["phase"]
    tile_pass_end = model.tile_pass_cycles(config.tile_count, tile_buffers)
    defaults = {
        "load": (model.TILE_BEATS // 2, 0),
        "search": (config.tile_pass_live_beats - 1, model.FIRST_LOAD_CYCLES + model.SEARCH_CYCLES // 2),
        "rescan": (config.tile_pass_live_beats - 1, tile_pass_end + model.LAST_RESCAN_CYCLES // 2),
        "solve": (config.tile_pass_live_beats - 1, tile_pass_end + model.LAST_RESCAN_CYCLES + 40),
        "stitch": (config.tile_pass_live_beats + config.stitch_beats // 2, 0),
    }
    tile = 0
    offset = 0
    beat, at = defaults.get(phase, (0, 0))
    if "after" in abandon:
        tile = abandon["after"] + tile_buffers
        if tile >= config.tile_count:
            raise CaseError(f"no tile takes over the buffer of tile {abandon['after']} among {config.tile_count}")
    if phase == "turnaround":
        offset = abandon["offset"]
        beat = tile * model.TILE_BEATS - 1
        at = max(model.tile_load_start(tile, tile_buffers) + offset, beat + 1)
    elif phase == "load" and "after" in abandon:
        beat = tile * model.TILE_BEATS + abandon["beat"]
    else:
        beat = abandon.get("beat", beat)
    at = abandon.get("at", at)
    if not 0 <= beat < config.live_beats - 1:
        raise CaseError(f"abandon beat {beat} is not inside the frame")
    return beat, at, tile, offset


def abandon_estimate(phase, beat, at, config, tile_buffers):
    if phase == "stitch":
        return config.cycles(tile_buffers) - config.stitch_beats + beat - config.tile_pass_live_beats + 1
    return max(at, beat + 1)


# CASE
def build_case(name, case, revision=model.BASE, tile_buffers=2):
    registers = model.RoiReducer(revision, tile_buffers)
    tiles = [tuple(position) for position in case.get("tiles", [])]
    noise_default = case.get("noise", 16)

    writes = []
    live = []
    ref = []
    abandons = []
    solves = []
    outputs = []
    estimates = []
    scene = None
    previous = None

    for index, frame in enumerate(case["frames"]):
        changes = dict(case) if index == 0 else {}
        changes.update(frame.get("config", {}))
        raw = list(case.get("registers", [])) if index == 0 else []
        raw += frame.get("registers", [])
        new = frame_writes(index, changes, raw, frame.get("full_field", False), registers.registers)
        for _, address, value in new:
            registers.write(address, value)
        writes += new
        # Core reset before the frame
        if frame.get("core_reset"):
            if index == 0:
                raise CaseError(f"{name}: the bench starts every case after a core reset, so frame 0 takes none")
            registers.reset_core()
        config = registers.start_frame()
        rng = np.random.default_rng([case.get("seed", 1), index])
        if index > 0 and case["frames"][index - 1].get("abandon") and frame.get("stray_live"):
            raise CaseError(f"{name} frame {index}: the tuser beat must follow an abandoned frame at once")

        # Scene and persisted image
        if index == 0 or "scene" in frame:
            scene = make_scene(frame.get("scene", case.get("scene", {"seed": 1})), config, tiles)
        if (scene["width"], scene["height"]) != (config.width, config.height):
            raise CaseError(f"{name} frame {index}: a new frame size needs a new full-field scene")
        if registers.completed_since_full_field == 0:
            previous = full_field_frame(scene)
        if len(tiles) < config.tile_count:
            raise CaseError(f"{name}: {config.tile_count} tiles wanted, {len(tiles)} placed")
        for x, y in tiles[:config.tile_count]:
            if not (config.x0 <= x and x + model.TILE <= config.x1 and config.y0 <= y and y + model.TILE <= config.y1):
                raise CaseError(f"{name} frame {index}: tile ({x}, {y}) lies outside the ROI")

        noise = frame.get("noise", noise_default)
        image = make_live(scene, frame, config, tiles, rng, noise)
        padded = np.pad(full_field_frame(scene), model.REACH, mode="edge")

        # Tile pass
        tile_live = []
        tile_ref = []
        for tile, (x, y) in enumerate(tiles[:config.tile_count]):
            tile_live += image_beats(image[y:y + model.TILE, x:x + model.TILE], TILE_PASS, model.TILE_LINE_BEATS, tile == 0)
            tile_ref += image_beats(padded[y:y + model.WINDOW, x:x + model.WINDOW], TILE_PASS, model.WINDOW_LINE_BEATS, tile == 0)

        result = registers.tile_pass(
            config,
            [beat[3] for beat in tile_live],
            [beat[3] for beat in tile_ref],
        )
        check_intent(name, index, frame, scene, config, result)

        # Stitch pass
        persisted = moved(previous, result.shift)
        stitch_live = image_beats(image, STITCH_PASS, config.line_beats, False)
        stitch_ref = image_beats(persisted, STITCH_PASS, config.line_beats, False)

        beats = {
            ("live", "tile"): tile_live,
            ("ref", "tile"): tile_ref,
            ("live", "stitch"): stitch_live,
            ("ref", "stitch"): stitch_ref,
        }
        inject_errors(frame, beats)
        frame_live = tile_live + stitch_live
        frame_ref = tile_ref + stitch_ref

        # Abandon
        abandon = frame.get("abandon")
        if abandon:
            if frame.get("full_field") or any(error["stream"] == "ref" for error in frame.get("errors", [])):
                raise CaseError(f"{name} frame {index}: an abandoned frame takes no mark and no reference error")
            beat, at, tile, offset = abandon_point(abandon, config, tile_buffers)
            frame_live = frame_live[:beat + 1]
            frame_live[-1][0] = LAST_BEFORE_ABANDON
            if beat < config.tile_pass_live_beats:
                frame_ref = frame_ref[:(beat // model.TILE_BEATS + 1) * model.WINDOW_BEATS]
            else:
                kept = beat - config.tile_pass_live_beats + 1
                leftover = abandon.get("leftover", 8)
                frame_ref = frame_ref[:config.tile_pass_ref_beats + kept + leftover]
                for extra in frame_ref[config.tile_pass_ref_beats + kept:]:
                    extra[0] = DISCARDED
            abandons.append((index, PHASES[abandon["phase"]], tile, offset, at))
            estimates.append(abandon_estimate(abandon["phase"], beat, at, config, tile_buffers))
        else:
            estimates.append(config.cycles(tile_buffers))

        live += stray_beats(rng, frame.get("stray_live", 0)) + frame_live
        ref += stray_beats(rng, frame.get("stray_ref", 0)) + frame_ref

        # Incremental model
        stitch_count = len(frame_live) - config.tile_pass_live_beats
        if stitch_count > 0:
            frame_outputs = registers.stitch_pass(
                config,
                result,
                [beat[3] for beat in frame_live[config.tile_pass_live_beats:]],
                [beat[3] for beat in frame_ref[config.tile_pass_ref_beats:]],
            )
            outputs.append(frame_outputs)
            solves.append(result)
            if not abandon:
                image_out = np.array([beat[2] for beat in frame_outputs], dtype=np.int64)
                previous = model.pixels_from_beats(image_out, config.height, config.width)
        else:
            outputs.append([])
            solves.append(None)
        if abandon:
            registers.abandon()
        else:
            registers.complete(result)

    if any(frame.get("abandon") for frame in case["frames"][-1:]):
        raise CaseError(f"{name}: the last frame cannot be abandoned")

    # Stream-driven run, checked against the frame-by-frame build
    reference = model.RoiReducer(revision, tile_buffers)
    run = reference.run(
        writes,
        [tuple(beat[1:]) for beat in live],
        [tuple(beat[1:]) for beat in ref],
        [index for index, frame in enumerate(case["frames"]) if frame.get("core_reset")],
    )
    if len(run.frames) != len(case["frames"]):
        raise CaseError(f"{name}: the streams hold {len(run.frames)} frames")
    for record, frame_outputs, solve in zip(run.frames, outputs, solves):
        if record.outputs != frame_outputs:
            raise CaseError(f"{name} frame {record.index}: stream run and build disagree")
        if solve is not None and record.solve.fit != solve.fit:
            raise CaseError(f"{name} frame {record.index}: stream run and build disagree on the fit")

    knobs = dict(KNOB_DEFAULTS)
    knobs.update(case.get("knobs", {}))
    return {
        "writes": writes,
        "live": live,
        "ref": ref,
        "run": run,
        "abandons": abandons,
        "knobs": knobs,
        "estimates": estimates,
        "tile_buffers": tile_buffers,
    }


# FILES
def write_hex(path, digits, entries):
    if len(entries) >= BENCH_ENTRIES:
        raise CaseError(f"{path.name}: {len(entries)} entries exceed the bench arrays")
    lines = [f"{len(entries):0{digits}x}"] + [f"{entry:0{digits}x}" for entry in entries]
    path.write_text("\n".join(lines) + "\n")


def write_case(directory, built):
    directory.mkdir(parents=True, exist_ok=True)
    run = built["run"]

    write_hex(
        directory / "writes.hex",
        12,
        [(frame << 40) | (address << 32) | (value & 0xFFFFFFFF) for frame, address, value in built["writes"]],
    )
    for stream in ("live", "ref"):
        write_hex(
            directory / f"{stream}.hex",
            9,
            [(kind << 34) | (user << 33) | (last << 32) | data for kind, user, last, data in built[stream]],
        )
    write_hex(directory / "expect.hex", 9, [(user << 33) | (last << 32) | data for user, last, data in run.expect])

    frames = []
    for record in run.frames:
        solve = record.solve
        fields = (solve.fit, solve.offset, solve.shift_register) if solve else (0, 0, 0)
        frames.append((record.flags << 96) | (fields[0] << 64) | (fields[1] << 32) | fields[2])
    frames.append((0xFFFFFFFF << 96) | (run.frames_register << 64) | (run.errors_register << 32))
    write_hex(directory / "frames.hex", 32, frames)

    knobs = built["knobs"]
    write_hex(
        directory / "knobs.hex",
        16,
        [
            (knobs["stall_live"] << 56)
            | (knobs["stall_ref"] << 48)
            | (knobs["stall_cmp"] << 40)
            | (knobs["reset_kind"] << 32)
            | knobs["reset_cycle"]
        ],
    )
    write_hex(
        directory / "abandons.hex",
        18,
        [
            (frame << 64) | (phase << 56) | (tile << 48) | ((offset & 0xFFFF) << 32) | at
            for frame, phase, tile, offset, at in built["abandons"]
        ],
    )
    write_hex(
        directory / "timing.hex",
        8,
        [built["tile_buffers"], model.buffer_turnaround(), model.INPUT_BUFFER_BEATS] + built["estimates"],
    )


def list_frames(run):
    for record in run.frames:
        state = "abandoned" if record.abandoned else "complete"
        solve = record.solve
        if solve is None:
            print(f"  frame {record.index}: {state} after {record.live_used} live beats")
            continue
        vectors = " ".join(f"({search.dx},{search.dy}){'*' if search.ambiguous else ''}" for search in solve.searches)
        print(
            f"  frame {record.index}: {state}, {len(record.outputs)} output beats, vectors {vectors}, "
            f"median {solve.median}, g {solve.g}, o {solve.o}, degenerate {int(solve.degenerate)}, "
            f"g_rel {solve.g_rel}, o_rel {solve.o_rel}, shift {solve.shift}"
        )


def case_revisions(case):
    return case.get("revisions", list(model.REVISIONS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=model.REVISIONS, default=model.BASE)
    parser.add_argument("--tile-buffers", type=int, choices=model.TILE_BUFFERS, default=2)
    parser.add_argument("--out", help="vector folder (build/vectors, build/eco/vectors for the second revision, build/m4/... for one buffer)")
    parser.add_argument("--frames", action="store_true", help="list each frame's solve")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    revision = arguments.revision
    default_out = ROOT / "build"
    if revision != model.BASE:
        default_out = default_out / revision
    if arguments.tile_buffers == 1:
        default_out = default_out / "m4"
    default_out = default_out / "vectors"
    out = pathlib.Path(arguments.out or default_out)
    cases = {path.stem: json.loads(path.read_text()) for path in sorted(CASES.glob("*.json"))}
    names = arguments.cases or [name for name, case in cases.items() if revision in case_revisions(case)]
    for name in names:
        if name not in cases:
            sys.exit(f"{name}: no such case in {CASES}")
        if revision not in case_revisions(cases[name]):
            sys.exit(f"{name}: a case of revisions {', '.join(case_revisions(cases[name]))}, not of {revision}")

    print(f"{'case':<14} {'frames':>6} {'abandoned':>9} {'live':>7} {'ref':>7} {'expect':>7} {'cycles':>8} {'errors':>6}")
    total = 0
    for name in names:
        start = time.monotonic()
        try:
            built = build_case(name, cases[name], revision, arguments.tile_buffers)
        except CaseError as error:
            sys.exit(f"{name}: {error}")
        write_case(out / name, built)
        run = built["run"]
        cycles = sum(built["estimates"])
        total += cycles
        print(
            f"{name:<14} {len(run.frames):>6} {run.frames_register >> 16:>9} {len(built['live']):>7} "
            f"{len(built['ref']):>7} {len(run.expect):>7} {cycles:>8} {run.errors_register:>6}"
            f"   ({time.monotonic() - start:.1f} s)"
        )
        if arguments.frames:
            list_frames(run)
    print(f"{'total':<14} {'':>6} {'':>9} {'':>7} {'':>7} {'':>7} {total:>8}")


if __name__ == "__main__":
    main()
