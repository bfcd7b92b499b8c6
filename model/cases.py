import random

from model.compounder import (
    ANCHORS, BEAMS, E_MAX, FIRINGS, PLANES, RANGES, decode_entry, encode_entry, entry_address,
)

EXPONENTS = (0x10, 0x08, 0x20, 0x18)

# high enough that a coherent pixel keeps a weight of 4095 only at a log ratio of exactly 0
STEEP_EXPONENTS = (0xFF, 0x40, 0x80, 0xC0)

# name: geometry, volume, PLANE_EXP0..3, blocks before the next frame mark
RENDERS = {
    "tilt_a": ("geo_tilt", "vol_a", EXPONENTS, 64),
    "tilt_b": ("geo_tilt", "vol_b", STEEP_EXPONENTS, 64),
    "tilt2_a": ("geo_tilt2", "vol_a", EXPONENTS, 64),
    "full_a": ("geo_full", "vol_a", STEEP_EXPONENTS, 64),
    "zoom_a": ("geo_zoom", "vol_a", EXPONENTS, 64),
    "bad_a": ("geo_bad", "vol_a", EXPONENTS, 64),
    "short_a": ("geo_tilt", "vol_a", EXPONENTS, 41),
}

VOLUME_SEEDS = {"vol_a": 0x5A17, "vol_b": 0x0B0E}

BAD_ENTRY = (2, 1, 8)
BAD_RANGE_START = -480

# a range step that crosses 24 samples over the row, so that the rows around
# this anchor are wider than the window while they start above the last base
WIDE_ENTRY = (1, 2, 2)
WIDE_RANGE_SPAN = 24


# geometry

def triangle(step, phase):
    """Triangle wave of period 16 anchors, -1 to 1 in quarters."""
    t = (2 * step + phase) % 16
    return (abs(t - 8) - 4) / 4


def quantize(beam_start, beam_step, range_start, range_step):
    return encode_entry(round(beam_start * 1024), round(beam_step * 16384),
                        round(range_start * 64), round(range_step * 16384))


def build_table(shape):
    table = [0] * 256
    for plane in range(PLANES):
        for firing in range(FIRINGS):
            for anchor in range(ANCHORS):
                table[entry_address(plane, firing, anchor)] = quantize(*shape(plane, firing, anchor))
    return table


def tilt_shape(plane, firing, anchor):
    row = 16 * anchor
    centre = row * 250 / 255

    # hold the tilt over the last segment so that rows 241 to 255 extrapolate flat
    tilt = 3.5 * triangle(min(anchor, 14), 4 * plane)
    range_offset = (firing - 1.5) * 0.2
    range_start = centre - tilt / 2 + range_offset
    range_step = (tilt + (firing - 1.5) * 0.2) / 255

    # column 0 is blank and column 1 has only the last firing
    steer = (firing - 1.5) * 0.1
    wobble = 0.02 * ((anchor + plane) % 3 - 1)
    beam_start = -0.19 + steer + wobble
    beam_step = (15.5 - (firing - 1.5) * 0.04) / 255
    return beam_start, beam_step, range_start, range_step


def tilt2_shape(plane, firing, anchor):
    row = 16 * anchor
    centre = row * 250 / 255
    tilt = -3.0 * triangle(min(anchor, 14), 3 * plane + 2)
    range_start = centre - tilt / 2 + (1.5 - firing) * 0.15
    range_step = (tilt - (firing - 1.5) * 0.3) / 255

    steer = (firing - 1.5) * 0.25
    beam_start = -0.1 + steer
    beam_step = (15.3 + 0.02 * plane) / 255
    return beam_start, beam_step, range_start, range_step


def full_shape(plane, firing, anchor):
    row = 16 * anchor
    centre = row * 250 / 255
    tilt = 1.5 + 1.5 * triangle(min(anchor, 14), 4 * plane + 1)
    range_start = centre + 0.05 * firing
    range_step = (tilt + 0.05 * firing) / 255

    beam_start = 0.02 + 0.02 * firing
    beam_step = (14.9 - 0.04 * firing) / 255
    return beam_start, beam_step, range_start, range_step


def zoom_shape(plane, firing, anchor):
    if plane in (0, 3):
        return tilt_shape(plane, firing, anchor)
    row = 16 * anchor
    if plane == 1:
        centre = row * 125 / 255
        tilt = 2.0
    else:
        centre = 60 + row * 130 / 255
        tilt = -2.0
    range_start = centre - tilt / 2 + (firing - 1.5) * 0.2
    range_step = (tilt + (firing - 1.5) * 0.2) / 255
    beam_start = -0.25 + (firing - 1.5) * 0.1
    beam_step = (15.5 - (firing - 1.5) * 0.04) / 255
    return beam_start, beam_step, range_start, range_step


def geometries():
    tables = {
        "geo_tilt": build_table(tilt_shape),
        "geo_tilt2": build_table(tilt2_shape),
        "geo_full": build_table(full_shape),
        "geo_zoom": build_table(zoom_shape),
    }

    bad = list(tables["geo_tilt"])
    address = entry_address(*BAD_ENTRY)
    beam_start, beam_step, _, range_step = decode_entry(bad[address])
    bad[address] = encode_entry(beam_start, beam_step, BAD_RANGE_START * 64, range_step)
    address = entry_address(*WIDE_ENTRY)
    beam_start, beam_step, range_start, _ = decode_entry(bad[address])
    bad[address] = encode_entry(beam_start, beam_step, range_start, round(WIDE_RANGE_SPAN * 16384 / 255))
    tables["geo_bad"] = bad
    return tables


# volume data

GAIN_STEPS = (64, 70, 76, 83, 91, 99, 108, 117)
PHASES = ((1024, 0), (724, 724), (0, 1024), (-724, 724),
          (-1024, 0), (-724, -724), (0, -1024), (724, -724))
FULL_SCALE = ((-(1 << 19), -(1 << 19)), ((1 << 19) - 1, -(1 << 19)),
              (-(1 << 19), (1 << 19) - 1), ((1 << 19) - 1, (1 << 19) - 1))
PSF = ((1, 2, 1), (2, 4, 2), (1, 2, 1))


def normal(rng):
    """Zero-mean integer with a near-normal spread (standard deviation about 37,800)."""
    total = 0
    for _ in range(4):
        total += rng.getrandbits(16)
    return total - 131070


def brightness(plane, beam, depth):
    edge = 5 * plane
    if depth < 24 + edge:
        level = 1 << 14
    elif depth < 70 + edge:
        level = 1 << 15
    elif depth < 140 + edge:
        level = 1 << 12
    elif depth < 200 + edge:
        level = 1 << 15
    else:
        level = 1 << 13
    return level + ((level * beam) >> 5)


def coherent_energy(i, q):
    return (i * i + q * q) >> 16


def incoherence(plane, beam, depth, rng):
    """Ratio of E to the coherent energy, as 64 times a power of 2 in eighths (1 to 16)."""
    eighths = (3 * beam + depth // 8 + 5 * plane) % 33
    eighths = min(32, max(0, eighths + rng.getrandbits(3) - 4))
    return GAIN_STEPS[eighths & 7] << (eighths >> 3)


def put(samples, beam, depth, i, q, e):
    at = beam * RANGES + depth
    samples[0][at] = i
    samples[1][at] = q
    samples[2][at] = e


def make_volume(seed):
    """Samples of each plane and firing as (I, Q, E) lists indexed by beam * 256 + range."""
    rng = random.Random(seed)
    volume = []
    for plane in range(PLANES):
        firings = []
        for firing in range(FIRINGS):
            samples = ([0] * (BEAMS * RANGES), [0] * (BEAMS * RANGES), [0] * (BEAMS * RANGES))
            for beam in range(BEAMS):
                for depth in range(RANGES):
                    level = brightness(plane, beam, depth)
                    i = (normal(rng) * level) >> 16
                    q = (normal(rng) * level) >> 16
                    gain = incoherence(plane, beam, depth, rng)
                    e = min(E_MAX, (coherent_energy(i, q) * gain) >> 6)
                    put(samples, beam, depth, i, q, e)
            firings.append(samples)
        volume.append(firings)

    for plane in range(PLANES):
        # incoherent clutter, some of it with no coherent part at all
        clutter_depth = 32 + rng.getrandbits(3)
        for beam in range(10, 15):
            for depth in range(clutter_depth, clutter_depth + 24):
                for samples in volume[plane]:
                    i = (normal(rng) << 11) >> 16
                    q = (normal(rng) << 11) >> 16
                    if (beam + depth) % 7 == 0:
                        i = q = 0
                    e = min(E_MAX, (coherent_energy(i, q) << 10) + (1 << 16) + rng.getrandbits(22))
                    if (beam * depth) % 11 == 0:
                        e = E_MAX
                    put(samples, beam, depth, i, q, e)

        # anechoic cyst
        cyst_beam = 3 + rng.getrandbits(2)
        cyst_depth = 150 + rng.getrandbits(4)
        for beam in range(cyst_beam, cyst_beam + 5):
            for depth in range(cyst_depth, cyst_depth + 24):
                for samples in volume[plane]:
                    put(samples, beam, depth, 0, 0, 0)

        # coherent point targets, in phase in every firing
        for _ in range(4):
            centre_beam = 2 + rng.randrange(12)
            centre_depth = 8 + rng.randrange(232)
            amplitude = 1 << (15 + rng.getrandbits(2))
            cos, sin = PHASES[rng.getrandbits(3)]
            for dy in range(3):
                for dx in range(3):
                    scale = amplitude * PSF[dy][dx]
                    i = (scale * cos) >> 12
                    q = (scale * sin) >> 12
                    for samples in volume[plane]:
                        put(samples, centre_beam + dy - 1, centre_depth + dx - 1, i, q, coherent_energy(i, q))

        # full-scale target, four beams by four samples
        i, q = FULL_SCALE[plane]
        target_beam = 5 + rng.getrandbits(2)
        target_depth = 90 + rng.getrandbits(4)
        for beam in range(target_beam, target_beam + 4):
            for depth in range(target_depth, target_depth + 4):
                for samples in volume[plane]:
                    put(samples, beam, depth, i, q, coherent_energy(i, q))
    return volume


def volumes():
    return {name: make_volume(seed) for name, seed in VOLUME_SEEDS.items()}


def stream_position(plane, firing, beam, depth):
    block = depth >> 2
    index = plane << 8 | firing << 6 | (beam >> 1) << 3 | ((depth >> 1) & 1) << 2 | (beam & 1) << 1 | (depth & 1)
    return 1024 * block + index


def volume_beats(volume):
    beats = [0] * (PLANES * FIRINGS * BEAMS * RANGES)
    for plane in range(PLANES):
        for firing in range(FIRINGS):
            i_samples, q_samples, e_samples = volume[plane][firing]
            for beam in range(BEAMS):
                for depth in range(RANGES):
                    at = beam * RANGES + depth
                    i, q, e = i_samples[at], q_samples[at], e_samples[at]
                    assert -(1 << 19) <= i < 1 << 19 and -(1 << 19) <= q < 1 << 19 and 0 <= e <= E_MAX
                    beats[stream_position(plane, firing, beam, depth)] = e << 40 | (q & 0xFFFFF) << 20 | (i & 0xFFFFF)
    return beats
