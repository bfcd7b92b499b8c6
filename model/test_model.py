import os
import sys
import tempfile
import traceback

from model import cases
from model.compounder import (
    COLUMNS, ROW_WINDOW, ROWS, compare_expect, decode_entry, divide, encode_entry, envelope,
    expect_lines, finish_plane, first_position_without_slot, firing_row, in_window, interpolate, log_ratio,
    mlog, origin, plane_fields, position, render_plane, row_crc, row_extent, row_field, weight,
)


def uniform_samples(i, q, e):
    return ([i] * 4096, [q] * 4096, [e] * 4096)


def straight_row(row, range_step=0):
    # beams 0 to 14.5 across the row, range sample `row` at column 0
    return (0, 932 * 16, row * 1024, range_step)


def test_mlog():
    assert mlog(0) == -4096
    assert mlog(1) == 0
    assert mlog(2) == 64
    assert mlog(3) == 64 + 32
    assert mlog(5) == 128 + 16
    assert mlog(127) == 6 * 64 + 63
    assert mlog(128) == 7 * 64
    assert mlog(129) == 7 * 64
    assert mlog(1 << 39) == 39 * 64
    assert mlog((1 << 40) - 1) == 39 * 64 + 63


def test_log_ratio():
    assert log_ratio(0, 0) == -1024
    assert log_ratio(0, 1) == -4096 - 1024
    assert log_ratio(1, 0) == 0
    assert log_ratio(1 << 39, 1 << 23) == 0
    assert log_ratio(1 << 30, 1 << 16) == -128
    assert log_ratio(1000000, 15) == 0
    assert log_ratio(1000000, 60) == 1274 - 376 - 1024


def test_weight():
    assert weight(0, 0x10) == 4095
    assert weight(-64, 0x10) == 2048
    assert weight(-1, 0x10) == 4064
    assert weight(-64, 0x08) == 3072
    assert weight(-126, 0x10) == 1056
    assert weight(-126, 0x20) == 272
    assert weight(-768, 0x10) == 1
    assert weight(-769, 0x10) == 0
    assert weight(-1024, 0x10) == 0
    assert weight(-1024, 0x08) == 16
    assert weight(-6655, 0x00) == 4095


def test_interpolate():
    for value in (0, 1, -7, 12345, -(1 << 19), (1 << 19) - 1, (1 << 24) - 1):
        assert interpolate(value, 3, 5, 9, 0, 0) == value
        assert interpolate(value, value, value, value, 255, 255) == value
    assert interpolate(10, 20, 30, 40, 128, 128) == 25
    assert interpolate(0, 1, 0, 0, 0, 128) == 1
    assert interpolate(0, -1, 0, 0, 0, 128) == 0
    assert interpolate(0, 0, 1, 0, 128, 0) == 1
    assert interpolate(0, 0, 0, 1000, 255, 255) == 992


def test_envelope():
    assert envelope(3, -4) == 4
    assert envelope(0, -100) == 100
    assert envelope(64, 64) == 88
    assert envelope(-(1 << 19), -(1 << 19)) == 720896


def test_divide():
    assert divide(0, 0) == 0
    assert divide(100, 0) == 0
    assert divide(255936, 16380) == 62
    assert divide(1 << 27, 1) == 65535


def test_entry():
    word = encode_entry(1, 2, 3, -1)
    assert word == 0xFFFF000300020001
    assert decode_entry(word) == (1, 2, 3, -1)
    assert decode_entry(encode_entry(-32768, 32767, -1, 0)) == (-32768, 32767, -1, 0)


def test_row_field():
    anchors = [100 + 7 * k for k in range(15)] + [300]
    assert row_field(anchors, 0) == 1600
    assert row_field(anchors, 17) == 16 * 107 + 7
    assert row_field(anchors, 240) == 16 * 300
    assert row_field(anchors, 241) == 16 * 198 + 17 * 102
    assert row_field(anchors, 255) == 16 * 198 + 31 * 102


def test_plane_fields():
    table = [0] * 256
    for anchor in range(16):
        table[64 * 2 + 16 * 3 + anchor] = encode_entry(anchor, -anchor, 2 * anchor, 0)
    fields = plane_fields(table, 2)
    assert fields[32][3] == (32, -32, 64, 0)
    assert fields[255][3] == (255, -255, 510, 0)
    assert fields[255][0] == (0, 0, 0, 0)


def test_position():
    fields = (16384, 16 * 4096, 1024, 0)
    assert origin(*position(fields, 0)) == (1, 0, 1, 0)
    assert origin(*position(fields, 3)) == (1, 192, 1, 0)
    assert origin(-1, -(1 << 18)) == (-1, 255, -1, 0)


def test_window():
    assert in_window(0, 0) and in_window(14, 254)
    assert not in_window(15, 0)
    assert not in_window(0, 255)
    assert not in_window(-1, 0)
    assert not in_window(0, -1)


def test_row_extent():
    row = [(0, 0, 10240, 10281)] + [(0, 0, 12 * 1024, 0)] * 3
    assert row_extent(row) == (2, 5)
    row = [(0, 0, -5 * 1024, 0), (0, 0, 300 * 1024, 0)] + [(0, 0, 12 * 1024, 0)] * 2
    assert row_extent(row) == (0, 63)


def test_firing_row():
    samples = uniform_samples(1000, 0, 15)
    fields = (-20000, 15000, 3000, 2100)
    for column, term in enumerate(firing_row(samples, fields, 0x10)):
        b, fb, s, fr = origin(*position(fields, column))
        if term is None:
            assert not (0 <= b <= 14 and 0 <= s <= 254)
        else:
            assert term[3][:4] == (b, s, fb, fr)


def test_row_window_limit():
    samples = [uniform_samples(1000, 0, 15)] * 4
    fields = [[straight_row(row)] * 4 for row in range(ROWS)]
    # row 40 reaches sample 51 (hi = lo + 3) and row 80 sample 95 (hi = lo + 4)
    fields[40][1] = straight_row(40, 11 * 1024 + 100)
    fields[80][2] = straight_row(80, 15 * 1024 + 100)
    render = render_plane(samples, fields, 0x10)
    assert render.extent[40] == (10, 13) and render.valid[40]
    assert render.extent[80] == (20, 24) and not render.valid[80]
    assert render.hi_pix[40][255] == 13


def test_engine():
    samples = [uniform_samples(1000, 0, 15)] * 2 + [uniform_samples(0, 2000, 240)] * 2
    fields = [[straight_row(row)] * 4 for row in range(ROWS)]
    fields[100][3] = straight_row(100, 40 * 1024)
    fields[150] = [straight_row(10)] * 4
    render = render_plane(samples, fields, 0x10)

    assert render.valid[99] and render.valid[101]
    assert not render.valid[100] and not render.valid[150]
    assert render.pixels[100] == [0] * COLUMNS
    assert render.pixels[150] == [0] * COLUMNS
    assert render.pixels[40][7] == 75
    assert render.pixels[254][255] == 75
    assert render.pixels[255] == [0] * COLUMNS
    assert render_plane(samples, fields, 0x20).pixels[40][7] == 66

    pixels, error_rows = finish_plane(render, 64)
    assert error_rows == 2
    pixels, error_rows = finish_plane(render, 41)
    assert error_rows == 2 + len(range(163, 255))
    assert pixels[162][9] == 75 and pixels[163][9] == 0


def test_anechoic():
    render = render_plane([uniform_samples(0, 0, 0)] * 4, [[straight_row(row)] * 4 for row in range(ROWS)], 0x10)
    assert render.stats["wsum_zero"] == render.stats["full"] > 0
    assert render.pixels[10][10] == 0


def test_first_row_release():
    fields = [[straight_row(20 + 4 * row)] * 4 for row in range(ROWS)]
    render = render_plane([uniform_samples(1000, 0, 15)] * 4, fields, 0x10)
    assert render.extent[0] == (5, 5) and render.extent[1] == (6, 6)
    assert render.base0 == 5
    fields[0][2] = straight_row(20, 20 * 1024)
    assert render_plane([uniform_samples(1000, 0, 15)] * 4, fields, 0x10).base0 == 0


def test_first_position():
    assert first_position_without_slot([0, 0, 0, 0]) == 4096
    assert first_position_without_slot([2, 0, 0, 0]) == 4352
    assert first_position_without_slot([15, 15, 15, 15]) == 19 * 1024
    assert first_position_without_slot([60, 61, 58, 60]) == 62 * 1024 + 512
    assert first_position_without_slot([30, 20, 30, 30], 25) == 24 * 1024 + 256


def test_stream_position():
    assert cases.stream_position(0, 0, 0, 1) == 1
    assert cases.stream_position(0, 0, 1, 0) == 2
    assert cases.stream_position(0, 0, 0, 2) == 4
    assert cases.stream_position(0, 0, 2, 0) == 8
    assert cases.stream_position(0, 1, 0, 0) == 64
    assert cases.stream_position(1, 0, 0, 0) == 256
    assert cases.stream_position(0, 0, 0, 4) == 1024
    assert cases.stream_position(3, 3, 15, 255) == 65535


def bitwise_crc(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def test_row_crc():
    pixels = [(column * 257 + 3) & 0xFFFF for column in range(COLUMNS)]
    data = bytearray()
    for beat in range(64):
        word = 0
        for lane in range(4):
            word |= pixels[4 * beat + lane] << (16 * lane)
        data += word.to_bytes(8, "little")
    assert row_crc(pixels) == bitwise_crc(bytes(data))


def test_compare_expect():
    samples = [uniform_samples(1000, 0, 15)] * 4
    fields = [[straight_row(row)] * 4 for row in range(ROWS)]
    fields[100][3] = straight_row(100, 40 * 1024)
    render = render_plane(samples, fields, 0x10)
    lines = expect_lines([render] * 4, 64)
    assert len(lines) == 1030
    assert int(lines[1024], 16) == ROW_WINDOW
    assert lines[1026:1030] == ["00000001"] * 4

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "expect.hex")
        with open(path, "w") as handle:
            handle.write("// header\n" + "\n".join(lines) + "\n")
        assert compare_expect(lines, path) == []

        wrong = list(lines)
        wrong[300] = f"{int(wrong[300], 16) ^ 1:08x}"
        with open(path, "w") as handle:
            handle.write("\n".join(wrong) + "\n")
        assert compare_expect(lines, path) == [(300, lines[300], wrong[300])]

        with open(path, "w") as handle:
            handle.write("\n".join(lines[:-1]) + "\n")
        assert compare_expect(lines, path) == [(1029, lines[1029], None)]


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            line = traceback.extract_tb(error.__traceback__)[-1].lineno
            print(f"FAIL {name} at line {line}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
