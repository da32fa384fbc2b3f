from dataclasses import dataclass, field

ADDRESS_MASK = (1 << 40) - 1
LINE_MASK = (1 << 28) - 1
WORD_MASK = (1 << 64) - 1

RGBA8, BC1, BC3, BC4, BC5 = range(5)
BILINEAR, TRILINEAR, ANISOTROPIC = range(3)

TILE = {RGBA8: (4, 4), BC1: (16, 8), BC3: (8, 8), BC4: (16, 8), BC5: (8, 8)}

BANKS = 4
SETS = 32
WAYS = 2


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fixed_coordinate(bits, log_size):
    sign = bits >> 31 & 1
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return 0
        return -(1 << 23) if sign else (1 << 23) - 1
    if exponent == 0:
        mantissa, scale = fraction, -149
    else:
        mantissa, scale = fraction | 1 << 23, exponent - 150
    value = -mantissa if sign else mantissa
    shift = scale + log_size + 8
    if shift >= 0:
        value <<= min(shift, 40)
    else:
        value >>= -shift
    return saturate(value, 24)


def log2a(x):
    assert x > 0
    m = x.bit_length() - 1
    f = (x << 8 >> m) & 0xFF
    return (m - 8) * 256 + f


def aniso_ratio(p_max, p_min, max_aniso):
    for n in range(1, max_aniso + 1):
        if n * p_min >= p_max:
            return n
    return max_aniso


def probe_reciprocal(n):
    return ((1 << 17) + n) // (2 * n)


# descriptors

@dataclass
class Descriptor:
    base_line: int
    format: int
    log_width: int
    log_height: int
    levels: int
    clamp_u: int
    clamp_v: int
    filter: int
    max_aniso: int
    lod_bias: int

    @classmethod
    def decode(cls, value):
        fmt = value >> 28 & 7
        filt = value >> 46 & 3
        return cls(
            base_line=value & LINE_MASK,
            format=fmt if fmt <= BC5 else RGBA8,
            log_width=min(value >> 32 & 0xF, 12),
            log_height=min(value >> 36 & 0xF, 12),
            levels=min(max(value >> 40 & 0xF, 1), 13),
            clamp_u=value >> 44 & 1,
            clamp_v=value >> 45 & 1,
            filter=min(filt, ANISOTROPIC),
            max_aniso=min(max(value >> 48 & 0x1F, 1), 16),
            lod_bias=signed(value >> 56, 8),
        )


# low 64 bits, raw field values written unclamped
def encode_descriptor(base_line=0, format=RGBA8, log_width=0, log_height=0,
                      levels=1, clamp_u=0, clamp_v=0, filter=BILINEAR,
                      max_aniso=1, lod_bias=0):
    return ((base_line & LINE_MASK) | (format & 7) << 28
            | (log_width & 0xF) << 32 | (log_height & 0xF) << 36
            | (levels & 0xF) << 40 | (clamp_u & 1) << 44 | (clamp_v & 1) << 45
            | (filter & 3) << 46 | (max_aniso & 0x1F) << 48
            | (lod_bias & 0xFF) << 56)


def descriptor_address(desc_base, index):
    return (desc_base + 32 * index) & ADDRESS_MASK


def read_descriptor(memory, desc_base, index):
    beat = memory[descriptor_address(desc_base, index) >> 4]
    return Descriptor.decode(beat & WORD_MASK)


# level layout

def level_size(desc, level):
    return (max(1, (1 << desc.log_width) >> level),
            max(1, (1 << desc.log_height) >> level))


def level_lines(desc, level):
    tile_width, tile_height = TILE[desc.format]
    width, height = level_size(desc, level)
    return max(1, width // tile_width), max(1, height // tile_height)


def level_offsets(desc):
    offsets = [0]
    for level in range(desc.levels - 1):
        columns, rows = level_lines(desc, level)
        offsets.append(offsets[-1] + columns * rows)
    return offsets


def texture_lines(desc):
    columns, rows = level_lines(desc, desc.levels - 1)
    return level_offsets(desc)[-1] + columns * rows


def macro_of(word):
    return (word ^ word >> 2) & 1


# line offset, words read and texel select
def texel_place(desc, offsets, level, x, y):
    tile_width, tile_height = TILE[desc.format]
    columns, _ = level_lines(desc, level)
    line = (desc.base_line + offsets[level] + (y // tile_height) * columns
            + x // tile_width) & LINE_MASK
    ix = x % tile_width
    iy = y % tile_height
    if desc.format == RGBA8:
        parity = (ix & 1) + 2 * (iy & 1)
        index = (ix >> 1) + 2 * (iy >> 1)
        return line, (2 * parity + (index >> 1),), index & 1
    texel = 4 * (iy & 3) + (ix & 3)
    if desc.format in (BC1, BC4):
        return line, (4 * (iy >> 2) + (ix >> 2),), texel
    block = 2 * (iy >> 2) + (ix >> 2)
    return line, (2 * block, 2 * block + 1), texel


def read_word(memory, tex_base, line, word):
    address = (tex_base + 64 * line) & ADDRESS_MASK
    beat = memory[(address >> 4) + (word >> 1)]
    return beat >> 64 * (word & 1) & WORD_MASK


# format decode

def expand565(color):
    r5, g6, b5 = color >> 11, color >> 5 & 0x3F, color & 0x1F
    return (r5 << 3 | r5 >> 2, g6 << 2 | g6 >> 4, b5 << 3 | b5 >> 2)


def decode_bc1(word, texel, four_color=False):
    c0 = word & 0xFFFF
    c1 = word >> 16 & 0xFFFF
    index = word >> (2 * texel + 32) & 3
    e0, e1 = expand565(c0), expand565(c1)
    if index == 0:
        return e0 + (255,)
    if index == 1:
        return e1 + (255,)
    if four_color or c0 > c1:
        if index == 2:
            return tuple((2 * a + b) // 3 for a, b in zip(e0, e1)) + (255,)
        return tuple((a + 2 * b) // 3 for a, b in zip(e0, e1)) + (255,)
    if index == 2:
        return tuple((a + b) // 2 for a, b in zip(e0, e1)) + (255,)
    return (0, 0, 0, 0)


def decode_bc4(word, texel):
    a0 = word & 0xFF
    a1 = word >> 8 & 0xFF
    i = word >> (3 * texel + 16) & 7
    if i == 0:
        return a0
    if i == 1:
        return a1
    if a0 > a1:
        return ((8 - i) * a0 + (i - 1) * a1) // 7
    if i <= 5:
        return ((6 - i) * a0 + (i - 1) * a1) // 5
    return 0 if i == 6 else 255


def decode_texel(fmt, words, select):
    if fmt == RGBA8:
        value = words[0] >> 32 * select
        return tuple(value >> 8 * c & 0xFF for c in range(4))
    if fmt == BC1:
        return decode_bc1(words[0], select)
    if fmt == BC4:
        return (decode_bc4(words[0], select), 0, 0, 255)
    if fmt == BC3:
        color = decode_bc1(words[1], select, four_color=True)
        return color[:3] + (decode_bc4(words[0], select),)
    return (decode_bc4(words[0], select), decode_bc4(words[1], select), 0, 255)


# filtering

# order (x0, y0), (x0 + 1, y0), (x0, y0 + 1), (x0 + 1, y0 + 1)
def bilinear_weights(fu, fv):
    a, b = 256 - fu, fu
    w00 = (a * (256 - fv) + 128) >> 8
    w10 = (b * (256 - fv) + 128) >> 8
    return w00, w10, a - w00, b - w10


def scale_constant(n):
    z = 0
    while True:
        c = ((1 << (17 + z)) + 255 * n) // (2 * 255 * n)
        if c >= 1 << 16:
            return z, c
        z += 1


# r * 2^k is rounded to the nearest FP16 value, subnormals included, and only
# then flushed to +0 when below 2^-14.
def round_fp16(r, k):
    top = r.bit_length() - 1 + k
    quantum = max(top - 10, -24)
    shift = quantum - k
    if shift <= 0:
        m = r << -shift
    else:
        m = r >> shift
        rest = r & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and m & 1):
            m += 1
    if m == 2048:
        m, quantum = 1024, quantum + 1
    if m < 1024:
        return 0
    exponent = quantum + 10 + 15
    assert 1 <= exponent <= 15 and (exponent < 15 or m == 1024), "result above 1.0"
    return exponent << 10 | (m - 1024)


def fp16_from_acc(acc, n):
    if acc == 0:
        return 0
    e = acc.bit_length() - 1
    a = acc >> (e - 15) if e >= 15 else acc << (15 - e)
    z, c = scale_constant(n)
    r = a * c
    assert r < 1 << 33
    return round_fp16(r, e - 47 - z)


def fp16_value(bits):
    exponent = bits >> 10 & 0x1F
    mantissa = bits & 0x3FF
    assert bits >> 15 == 0 and exponent != 0x1F
    if exponent == 0:
        return mantissa * 2.0 ** -24
    return (1024 + mantissa) * 2.0 ** (exponent - 25)


# footprint

@dataclass
class Footprint:
    x: list
    y: list
    dux: int
    dvx: int
    duy: int
    dvy: int
    n: int
    lod: object
    level: int
    fraction: int
    groups: list
    p: list
    delta: list
    short_header: bool
    entries: int


def footprint(coord, desc):
    pixels = [(coord >> 64 * p & 0xFFFFFFFF, coord >> (64 * p + 32) & 0xFFFFFFFF)
              for p in range(4)]
    xs = [fixed_coordinate(u, desc.log_width) for u, _ in pixels]
    ys = [fixed_coordinate(v, desc.log_height) for _, v in pixels]

    dux, dvx = xs[1] - xs[0], ys[1] - ys[0]
    duy, dvy = xs[2] - xs[0], ys[2] - ys[0]

    if desc.clamp_u:
        xr = [saturate(x, 22) for x in xs]
    else:
        xr = [x % (1 << (desc.log_width + 8)) for x in xs]
    if desc.clamp_v:
        yr = [saturate(y, 22) for y in ys]
    else:
        yr = [y % (1 << (desc.log_height + 8)) for y in ys]

    len_x = max(abs(dux), abs(dvx))
    len_y = max(abs(duy), abs(dvy))
    p_max = max(len_x, len_y)
    p_min = min(len_x, len_y)
    n = aniso_ratio(p_max, p_min, desc.max_aniso) if desc.filter == ANISOTROPIC else 1
    lod = None if p_max == 0 else log2a(p_max) - log2a(n * 256) + 16 * desc.lod_bias

    # levels and mip weights
    top = desc.levels - 1
    if desc.filter == BILINEAR:
        level = 0 if lod is None else min(max((lod + 128) // 256, 0), top)
        fraction = 0
        mips = [(level, 256)]
    else:
        if lod is None or lod < 0:
            level, fraction = 0, 0
        else:
            level, fraction = lod // 256, lod % 256
        if level >= top:
            level, fraction = top, 0
        mips = [(level, 256 - fraction), (min(level + 1, top), fraction)]
    groups = [(k, l, m) for k in range(n) for l, m in mips]

    # probes
    major = (dux, dvx) if len_x >= len_y else (duy, dvy)
    recip = probe_reciprocal(n)
    step = [(d * recip) >> 16 for d in major]
    first = [((1 - n) * s) >> 1 for s in step]
    p = [(saturate(xr[i] + first[0], 22), saturate(yr[i] + first[1], 22)) for i in range(4)]
    delta = [(saturate(k * step[0], 24), saturate(k * step[1], 24)) for k in range(n)]

    # tap queue entries
    heads = [(px >> level, py >> level) for px, py in p]
    short = all(-2048 <= h[c] - heads[0][c] <= 2047 for h in heads[1:] for c in range(2))
    entries = (1 if short else 2) + (n - 1 if desc.filter == ANISOTROPIC else 0)

    return Footprint(xs, ys, dux, dvx, duy, dvy, n, lod, level, fraction, groups,
                     p, delta, short, entries)


# taps and groups

@dataclass
class Tap:
    pixel: int
    bank: int
    x: int
    y: int
    xw: int
    yw: int
    weight: int
    line: int
    words: tuple
    select: int
    texel: tuple = None


@dataclass
class Group:
    probe: int
    level: int
    mip_weight: int
    taps: list
    parts: list = field(default_factory=list)


def wrap(value, size, clamp):
    return min(max(value, 0), size - 1) if clamp else value % size


def group_taps(desc, offsets, fp, probe, level):
    width, height = level_size(desc, level)
    taps = []
    for pixel in range(4):
        xl = (fp.p[pixel][0] >> level) + (fp.delta[probe][0] >> level)
        yl = (fp.p[pixel][1] >> level) + (fp.delta[probe][1] >> level)
        x0, fu = (xl - 128) >> 8, (xl - 128) & 0xFF
        y0, fv = (yl - 128) >> 8, (yl - 128) & 0xFF
        corners = ((x0, y0), (x0 + 1, y0), (x0, y0 + 1), (x0 + 1, y0 + 1))
        for (x, y), weight in zip(corners, bilinear_weights(fu, fv)):
            xw = wrap(x, width, desc.clamp_u)
            yw = wrap(y, height, desc.clamp_v)
            line, words, select = texel_place(desc, offsets, level, xw, yw)
            taps.append(Tap(pixel, (x & 1) + 2 * (y & 1), x, y, xw, yw, weight,
                            line, words, select))
    return taps


# conflict scheduler

# one bank, taps in lane order
def split_bank(lanes):
    parts = []
    left = list(lanes)
    while left:
        line = left[0].line
        chosen = {}
        taken, rest = [], []
        for tap in left:
            if tap.line == line and all(chosen.get(macro_of(w), w) == w for w in tap.words):
                for w in tap.words:
                    chosen[macro_of(w)] = w
                taken.append(tap)
            else:
                rest.append(tap)
        parts.append(taken)
        left = rest
    return parts


# parts[i][bank] lists the bank's taps in part i
def split_group(taps):
    per_bank = [split_bank([t for t in taps if t.bank == b]) for b in range(BANKS)]
    count = max(len(bank) for bank in per_bank)
    return [[bank[i] if i < len(bank) else [] for bank in per_bank] for i in range(count)]


def group_cycles(parts, lanes=4):
    return sum(max(1, max(-(-len(b) // lanes) for b in part)) for part in parts)


# quad evaluation

@dataclass
class QuadTrace:
    descriptor: Descriptor
    descriptor_address: int
    footprint: Footprint
    groups: list
    acc: list
    result: int

    def parts(self):
        return sum(len(g.parts) for g in self.groups)

    # cycles when every lookup hits, a long header costing one more
    def cycles(self, lanes=4):
        extra = 0 if self.footprint.short_header else 1
        return sum(group_cycles(g.parts, lanes) for g in self.groups) + extra

    def bank_lines(self):
        return {(t.bank, t.line) for g in self.groups for t in g.taps}

    def lines(self):
        return {t.line for g in self.groups for t in g.taps}


def trace(quad, desc_base, tex_base, memory):
    coord, index = quad
    desc_base &= ADDRESS_MASK & ~31
    tex_base &= ADDRESS_MASK & ~63
    address = descriptor_address(desc_base, index)
    desc = read_descriptor(memory, desc_base, index)
    offsets = level_offsets(desc)
    fp = footprint(coord, desc)

    acc = [[0] * 4 for _ in range(4)]
    groups = []
    for probe, level, mip_weight in fp.groups:
        taps = group_taps(desc, offsets, fp, probe, level)
        sums = [[0] * 4 for _ in range(4)]
        for tap in taps:
            words = [read_word(memory, tex_base, tap.line, w) for w in tap.words]
            tap.texel = decode_texel(desc.format, words, tap.select)
            for c in range(4):
                product = tap.weight * tap.texel[c]
                assert product < 1 << 16
                sums[tap.pixel][c] += product
        for pixel in range(4):
            for c in range(4):
                acc[pixel][c] += mip_weight * sums[pixel][c]
        group = Group(probe, level, mip_weight, taps)
        group.parts = split_group(taps)
        groups.append(group)

    value = 0
    for pixel in range(4):
        for c in range(4):
            assert acc[pixel][c] < 1 << 32
            value |= fp16_from_acc(acc[pixel][c], fp.n) << (64 * pixel + 16 * c)
    return QuadTrace(desc, address, fp, groups, acc, value)


# quad is (shd_req_coord, shd_req_desc) and memory maps a beat address
# (byte address >> 4) to its 128-bit value, byte k at bits 8k+7:8k
def result(quad, desc_base, tex_base, memory):
    return trace(quad, desc_base, tex_base, memory).result
