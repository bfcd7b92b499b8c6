import struct
import zlib

ROWS = 256
COLUMNS = 256
FIRINGS = 4
PLANES = 4
BEAMS = 16
RANGES = 256
BLOCKS = 64
ANCHORS = 16

E_MAX = (1 << 24) - 1
MLOG_ZERO = -4096
K_SHIFT = 16
W_MAX = 4095
ROW_WINDOW = 1 << 3


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# geometry entries

def entry_address(plane, firing, anchor):
    return plane << 6 | firing << 4 | anchor


def encode_entry(beam_start, beam_step, range_start, range_step):
    word = 0
    for shift, value in ((0, beam_start), (16, beam_step), (32, range_start), (48, range_step)):
        assert fits_signed(value, 16), value
        word |= (value & 0xFFFF) << shift
    return word


def decode_entry(word):
    return tuple(signed(word >> shift, 16) for shift in (0, 16, 32, 48))


def row_field(anchors, row):
    k = min(row >> 4, 14)
    j = row - 16 * k
    value = 16 * anchors[k] + j * (anchors[k + 1] - anchors[k])
    assert fits_signed(value, 23), value
    return value


def row_fields(entries, row):
    return tuple(row_field([entry[i] for entry in entries], row) for i in range(4))


def plane_fields(table, plane):
    entries = [decode_entry(word) for word in table]
    fields = []
    for row in range(ROWS):
        row_entry = []
        for firing in range(FIRINGS):
            first = entry_address(plane, firing, 0)
            row_entry.append(row_fields(entries[first:first + ANCHORS], row))
        fields.append(row_entry)
    return fields


# pixel address

def position(fields, column):
    beam_start, beam_step, range_start, range_step = fields
    pb = 16 * beam_start + column * beam_step
    pr = 256 * range_start + column * range_step
    assert fits_signed(pb, 32) and fits_signed(pr, 32), (pb, pr)
    return pb, pr


def origin(pb, pr):
    return pb >> 18, (pb >> 10) & 255, pr >> 18, (pr >> 10) & 255


def in_window(b, s):
    return 0 <= b <= 14 and 0 <= s <= 254


def row_extent(row):
    points = []
    for fields in row:
        for column in (0, COLUMNS - 1):
            s = position(fields, column)[1] >> 18
            points.append(min(max(s, 0), 254))
    return min(points) >> 2, (max(points) + 1) >> 2


# pixel value

def interpolate(x00, x01, x10, x11, fb, fr):
    top = 256 * x00 + (x01 - x00) * fr
    bottom = 256 * x10 + (x11 - x10) * fr
    return (256 * top + (bottom - top) * fb + 32768) >> 16


def envelope(i, q):
    high = max(abs(i), abs(q))
    low = min(abs(i), abs(q))
    return high + (low >> 2) + (low >> 3)


def mlog(x):
    if x == 0:
        return MLOG_ZERO
    n = x.bit_length() - 1
    if n >= 6:
        m = (x >> (n - 6)) & 63
    else:
        m = (x << (6 - n)) & 63
    return 64 * n + m


def log_ratio(p2, e):
    return min(0, mlog(p2) - mlog(e) - 64 * K_SHIFT)


def weight(d, plane_exp):
    x = d * plane_exp
    n = x >> 10
    f = x & 1023
    shift = -n
    if shift > 12:
        return 0
    return min(W_MAX, ((64 + (f >> 4)) * 64) >> shift)


def divide(esum, wsum):
    if wsum == 0:
        return 0
    return min(65535, (4 * esum) // wsum)


def firing_row(samples, fields, plane_exp):
    """Terms (w, env, s, detail) of one firing across a row, None where it is outside the window."""
    i_samples, q_samples, e_samples = samples
    position(fields, 0)
    position(fields, COLUMNS - 1)
    beam_start, beam_step, range_start, range_step = fields
    pb = 16 * beam_start
    pr = 256 * range_start
    terms = []
    for column in range(COLUMNS):
        b, fb, s, fr = origin(pb, pr)
        if in_window(b, s):
            at = b * RANGES + s
            beside = at + RANGES
            i = interpolate(i_samples[at], i_samples[at + 1], i_samples[beside], i_samples[beside + 1], fb, fr)
            q = interpolate(q_samples[at], q_samples[at + 1], q_samples[beside], q_samples[beside + 1], fb, fr)
            e = interpolate(e_samples[at], e_samples[at + 1], e_samples[beside], e_samples[beside + 1], fb, fr)
            env = envelope(i, q)
            d = log_ratio(i * i + q * q, e)
            w = weight(d, plane_exp)
            terms.append((w, env, s, (b, s, fb, fr, i, q, e, env, d, w)))
        else:
            terms.append(None)
        pb += beam_step
        pr += range_step
    return terms


# engine

class PlaneRender:
    def __init__(self):
        self.pixels = [[0] * COLUMNS for _ in range(ROWS)]
        self.hi_pix = [[-1] * COLUMNS for _ in range(ROWS)]
        self.extent = []
        self.valid = []
        self.base0 = 0
        self.detail = None
        self.stats = {}


def render_plane(samples, fields, plane_exp, detail=False):
    result = PlaneRender()
    if detail:
        result.detail = [[None] * COLUMNS for _ in range(ROWS)]
    stats = result.stats
    counts = [0] * (FIRINGS + 1)
    wsum_zero = esum_max = w_full = w_zero = 0
    base = 0

    for row in range(ROWS):
        lo, hi = row_extent(fields[row])
        valid = lo >= base and hi <= lo + 3
        result.extent.append((lo, hi))
        result.valid.append(valid)
        if not valid:
            continue
        base = lo
        if row == 0:
            result.base0 = base

        pixel_row = result.pixels[row]
        hi_row = result.hi_pix[row]
        terms = [firing_row(samples[firing], fields[row][firing], plane_exp) for firing in range(FIRINGS)]
        for column in range(COLUMNS):
            esum = 0
            wsum = 0
            count = 0
            hi_pix = -1
            for firing_terms in terms:
                term = firing_terms[column]
                if term is None:
                    continue
                w, env, s, _ = term
                esum += (w * env) >> 6
                wsum += w
                count += 1
                if (s + 1) >> 2 > hi_pix:
                    hi_pix = (s + 1) >> 2
                if w == W_MAX:
                    w_full += 1
                elif w == 0:
                    w_zero += 1
            assert esum < 1 << 28 and wsum < 1 << 14
            pixel_row[column] = divide(esum, wsum)
            hi_row[column] = hi_pix
            counts[count] += 1
            if count and wsum == 0:
                wsum_zero += 1
            if esum > esum_max:
                esum_max = esum
            if detail:
                firings = [firing_terms[column] and firing_terms[column][3] for firing_terms in terms]
                result.detail[row][column] = (esum, wsum, firings)

    stats.update(blank=counts[0], partial=sum(counts[1:FIRINGS]), full=counts[FIRINGS],
                 wsum_zero=wsum_zero, esum_max=esum_max, w_full=w_full, w_zero=w_zero)
    return result


def finish_plane(render, blocks):
    """Apply the end-of-volume rule for a volume of `blocks` blocks; return (pixels, rows with errors)."""
    pixels = [list(row) for row in render.pixels]
    error_rows = 0
    for row in range(ROWS):
        if not render.valid[row]:
            error_rows += 1
            continue
        missing = False
        for column in range(COLUMNS):
            if render.hi_pix[row][column] >= blocks:
                pixels[row][column] = 0
                missing = True
        error_rows += missing
    return pixels, error_rows


def first_position_without_slot(bases, blocks=BLOCKS):
    positions = [1024 * (base + 4) + 256 * plane for plane, base in enumerate(bases) if base + 4 < blocks]
    return min(positions)


def row_crc(pixels):
    return zlib.crc32(struct.pack("<256H", *pixels)) & 0xFFFFFFFF


def expect_lines(planes, blocks):
    """Expected-result lines of a render from its four PlaneRender results."""
    crcs = []
    errors = []
    for render in planes:
        pixels, error_rows = finish_plane(render, blocks)
        crcs.extend(row_crc(row) for row in pixels)
        errors.append(error_rows)
    status = ROW_WINDOW if any(errors) else 0
    slot = first_position_without_slot([render.base0 for render in planes], blocks)
    return [f"{value:08x}" for value in crcs + [status, slot] + errors]


def compare_expect(lines, path):
    """Return (line number, expected, found) for every data line of `path` that differs from `lines`."""
    with open(path) as handle:
        found = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    mismatches = []
    for number in range(max(len(lines), len(found))):
        want = lines[number] if number < len(lines) else None
        have = found[number] if number < len(found) else None
        if want != have:
            mismatches.append((number, want, have))
    return mismatches
