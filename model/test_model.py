import random
import struct
import sys

import tmu_model as tm

TEX_BASE = 0x12_0000_0000
DESC_BASE = 0x34_0000_0000


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# descriptor 0 and a texture of identical lines
def memory_with(fields, line):
    desc = tm.Descriptor.decode(tm.encode_descriptor(**fields))
    memory = {DESC_BASE >> 4: tm.encode_descriptor(**fields), (DESC_BASE >> 4) + 1: 0}
    for n in range(tm.texture_lines(desc)):
        address = TEX_BASE + 64 * (desc.base_line + n)
        for b in range(4):
            memory[(address >> 4) + b] = int.from_bytes(line[16 * b:16 * b + 16], "little")
    return memory


def random_quad(rng):
    cu, cv = rng.uniform(-2, 2), rng.uniform(-2, 2)
    scale = 2 ** rng.uniform(-12, 0)
    us = [cu + scale * rng.uniform(-1, 1) for _ in range(4)]
    vs = [cv + scale * rng.uniform(-1, 1) for _ in range(4)]
    coord = 0
    for p in range(4):
        coord |= f32(us[p]) << 64 * p | f32(vs[p]) << (64 * p + 32)
    return coord


def check_constant_textures():
    rng = random.Random(1)
    bc1 = struct.pack("<HHI", 0x7BEF, 0x7BEF, 0)
    cases = [
        (tm.RGBA8, bytes([10, 200, 0, 255]) * 16, (10, 200, 0, 255)),
        (tm.BC1, bc1 * 8, tm.expand565(0x7BEF) + (255,)),
        (tm.BC3, (bytes([90, 90]) + bytes(6) + bc1) * 4, tm.expand565(0x7BEF) + (90,)),
        (tm.BC4, (bytes([239, 239]) + bytes(6)) * 8, (239, 0, 0, 255)),
        (tm.BC5, (bytes([1, 1]) + bytes(6) + bytes([254, 254]) + bytes(6)) * 4,
         (1, 254, 0, 255)),
    ]
    for fmt, line, color in cases:
        for filt in (tm.BILINEAR, tm.TRILINEAR, tm.ANISOTROPIC):
            fields = dict(base_line=0x40, format=fmt, log_width=5, log_height=4, levels=6,
                          filter=filt, max_aniso=16, clamp_u=filt & 1)
            memory = memory_with(fields, line)
            for _ in range(20):
                t = tm.trace((random_quad(rng), 0), DESC_BASE, TEX_BASE, memory)
                n = t.footprint.n
                want = 0
                for c in range(4):
                    want |= tm.fp16_from_acc(65536 * n * color[c], n) << 16 * c
                assert t.result == int(f"{want:016x}" * 4, 16), (fmt, filt, hex(t.result))
                assert abs(tm.fp16_value(want & 0xFFFF) - color[0] / 255) < 2 ** -11


def check_weights():
    for fu in range(256):
        for fv in range(256):
            weights = tm.bilinear_weights(fu, fv)
            assert sum(weights) == 256 and min(weights) >= 0, (fu, fv)
    assert tm.bilinear_weights(0, 0) == (256, 0, 0, 0)
    assert tm.bilinear_weights(128, 128) == (64, 64, 64, 64)


def check_fp16():
    known = {
        (0, 1): 0x0000,
        (255 * 65536, 1): 0x3C00,
        (255 * 32768, 1): 0x3800,
        (128 * 65536, 1): 0x3804,
        (255 * 65536 * 16, 16): 0x3C00,
        (255 * 65536 * 3, 3): 0x3C00,
        (65536, 1): 0x1C04,
        (1, 1): 0x0000,
        (3059, 3): 0x0400,
        (239 * 65536 * 5, 5): 0x3B80,
        (239 * 65536 * 4, 4): 0x3B7F,
    }
    for (acc, n), bits in known.items():
        assert tm.fp16_from_acc(acc, n) == bits, (acc, n, hex(tm.fp16_from_acc(acc, n)))
    for n in range(1, 17):
        assert tm.fp16_from_acc(255 * 65536 * n, n) == 0x3C00


def check_log2a():
    known = {256: 0, 512: 256, 384: 128, 1: -2048, 3: -1664, 768: 384, 1014: 507,
             4096: 1024, 6144: 1152, 0xFFFFFF: 4095, 255: -2}
    for x, value in known.items():
        assert tm.log2a(x) == value, (x, tm.log2a(x))


def check_coordinates():
    known = [
        (f32(0.5), 0, 128), (f32(1.0), 4, 4096), (0x80000000, 3, 0), (0x7FC00000, 5, 0),
        (0x7F800000, 0, (1 << 23) - 1), (0xFF800000, 0, -(1 << 23)), (f32(1e30), 2, (1 << 23) - 1),
        (0x80000001, 12, -1), (0x00000001, 12, 0), (f32(-0.5), 1, -256),
        (f32(0.3), 0, 76), (f32(-0.3), 0, -77),
    ]
    for bits, log_size, value in known:
        assert tm.fixed_coordinate(bits, log_size) == value, (hex(bits), log_size)


def check_decode():
    # BC1 three-color block: c0 < c1, index 3 is transparent black
    word = int.from_bytes(struct.pack("<HHI", 0x001F, 0xF800, 0b11100100), "little")
    assert tm.decode_bc1(word, 0) == (0, 0, 255, 255)
    assert tm.decode_bc1(word, 1) == (255, 0, 0, 255)
    assert tm.decode_bc1(word, 2) == (127, 0, 127, 255)
    assert tm.decode_bc1(word, 3) == (0, 0, 0, 0)
    assert tm.decode_bc1(word, 3, four_color=True) == (170, 0, 85, 255)
    # BC4 in both modes
    word = int.from_bytes(bytes([200, 10]) + (0o76543210).to_bytes(6, "little"), "little")
    assert [tm.decode_bc4(word, t) for t in range(8)] == [200, 10, 172, 145, 118, 91, 64, 37]
    word = int.from_bytes(bytes([10, 200]) + (0o76543210).to_bytes(6, "little"), "little")
    assert [tm.decode_bc4(word, t) for t in range(8)] == [10, 200, 48, 86, 124, 162, 0, 255]


def check_split():
    fields = dict(format=tm.RGBA8, log_width=5, log_height=5, levels=1)
    memory = memory_with(fields, bytes(range(64)))

    def quad(xs, ys):
        coord = 0
        for p in range(4):
            coord |= f32(xs[p] / 8192) << 64 * p | f32(ys[p] / 8192) << (64 * p + 32)
        return tm.trace((coord, 0), DESC_BASE, TEX_BASE, memory)

    t = quad([128, 384, 128, 384], [128, 128, 384, 384])
    assert len(t.groups[0].parts) == 1 and t.cycles() == 1
    t = quad([640, 896, 640, 896], [128, 128, 384, 384])
    assert len(t.groups[0].parts) == 2
    t = quad([128, 1152, 128, 128], [128, 128, 1152, 128])
    assert len(t.groups[0].parts) == 3 and t.cycles() == 3
    t = quad([128, 128, 128, 128], [128, 8000, 128, 128])
    assert not t.footprint.short_header and t.cycles() == 3


CHECKS = [check_constant_textures, check_weights, check_fp16, check_log2a,
          check_coordinates, check_decode, check_split]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print(f"ok    {check.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL  {check.__name__}: {error}")
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
