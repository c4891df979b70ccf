"""Reference model of the Starthroat-FSE output stream, bit exact to the per-pixel arithmetic."""

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
TEXEL_MASK = 0x3FFFFFFF
NUM_RINGS = 3

# Register offsets
REG_ID = 0x000
REG_CTRL = 0x004
REG_COMMIT = 0x008
REG_STATUS = 0x00C
REG_IRQ_STATUS = 0x010
REG_IRQ_ENABLE = 0x014
REG_FRAME_COUNT = 0x018
REG_UNDERFLOW_COUNT = 0x01C
REG_FRAME_SIZE = 0x020
REG_GAZE = 0x024
REG_FOVEA_RADIUS_SQ = 0x028
REG_MIDDLE_RADIUS_SQ = 0x02C
RING_BASE = 0x040
RING_STRIDE = 0x040
RING_ORIGIN = 0x00
RING_SIZE = 0x04
RING_BASE_ADDR_LO = 0x08
RING_BASE_ADDR_HI = 0x0C
RING_COARSE_ADDR_LO = 0x10
RING_COARSE_ADDR_HI = 0x14
RING_PITCH = 0x18
RING_BAND_START = 0x1C
RING_BAND_SCALE = 0x20

ID_VALUE = 0x46534501


@dataclass
class Ring:
    origin_x: int = 0
    origin_y: int = 0
    width: int = 1
    height: int = 1
    base_addr: int = 0
    coarse_addr: int = 0
    base_pitch: int = 1
    coarse_pitch: int = 1
    band_start: int = 0x1FFFFFF
    band_scale: int = 0

    def level_size(self, coarse):
        if coarse:
            return (self.width + 1) >> 1, (self.height + 1) >> 1
        return self.width, self.height

    def row_address(self, coarse, row):
        if coarse:
            return self.coarse_addr + row * self.coarse_pitch * 4096
        return self.base_addr + row * self.base_pitch * 4096


@dataclass
class Config:
    enable: int = 1
    frame_width: int = 16
    frame_height: int = 1
    gaze_x: int = 0
    gaze_y: int = 0
    fovea_radius_sq: int = 0
    middle_radius_sq: int = 0
    rings: list = field(default_factory=lambda: [Ring() for _ in range(NUM_RINGS)])


def lowbias32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def dram_word(address, seed):
    """32-bit word at a 4-byte aligned DRAM address. Bits 31:30 are noise the engine must drop."""
    return lowbias32((address >> 2) ^ (address >> 34) ^ seed)


def texel(address, seed):
    return dram_word(address, seed) & TEXEL_MASK


# Register image

def register_writes(cfg):
    """APB writes (offset, data) that program every shadow register of cfg, CTRL last."""
    writes = [
        (REG_FRAME_SIZE, cfg.frame_width | (cfg.frame_height << 16)),
        (REG_GAZE, cfg.gaze_x | (cfg.gaze_y << 16)),
        (REG_FOVEA_RADIUS_SQ, cfg.fovea_radius_sq),
        (REG_MIDDLE_RADIUS_SQ, cfg.middle_radius_sq),
    ]
    for k, ring in enumerate(cfg.rings):
        base = RING_BASE + RING_STRIDE * k
        writes += [
            (base + RING_ORIGIN, ring.origin_x | (ring.origin_y << 16)),
            (base + RING_SIZE, ring.width | (ring.height << 16)),
            (base + RING_BASE_ADDR_LO, ring.base_addr & 0xFFFFF000),
            (base + RING_BASE_ADDR_HI, ring.base_addr >> 32),
            (base + RING_COARSE_ADDR_LO, ring.coarse_addr & 0xFFFFF000),
            (base + RING_COARSE_ADDR_HI, ring.coarse_addr >> 32),
            (base + RING_PITCH, ring.base_pitch | (ring.coarse_pitch << 16)),
            (base + RING_BAND_START, ring.band_start),
            (base + RING_BAND_SCALE, ring.band_scale),
        ]
    writes.append((REG_CTRL, cfg.enable))
    return writes


def config_from_registers(regs):
    """Decode a dict of register values (offset -> data) as the engine reads its active set."""
    def reg(offset):
        return regs.get(offset, 0)

    cfg = Config(
        enable=reg(REG_CTRL) & 1,
        frame_width=reg(REG_FRAME_SIZE) & 0xFFF,
        frame_height=(reg(REG_FRAME_SIZE) >> 16) & 0xFFF,
        gaze_x=reg(REG_GAZE) & 0xFFF,
        gaze_y=(reg(REG_GAZE) >> 16) & 0xFFF,
        fovea_radius_sq=reg(REG_FOVEA_RADIUS_SQ) & 0x1FFFFFF,
        middle_radius_sq=reg(REG_MIDDLE_RADIUS_SQ) & 0x1FFFFFF,
        rings=[],
    )
    for k in range(NUM_RINGS):
        base = RING_BASE + RING_STRIDE * k
        cfg.rings.append(Ring(
            origin_x=reg(base + RING_ORIGIN) & 0xFFF,
            origin_y=(reg(base + RING_ORIGIN) >> 16) & 0xFFF,
            width=reg(base + RING_SIZE) & 0x7FF,
            height=(reg(base + RING_SIZE) >> 16) & 0x7FF,
            base_addr=(reg(base + RING_BASE_ADDR_LO) & 0xFFFFF000)
            | ((reg(base + RING_BASE_ADDR_HI) & 0xFF) << 32),
            coarse_addr=(reg(base + RING_COARSE_ADDR_LO) & 0xFFFFF000)
            | ((reg(base + RING_COARSE_ADDR_HI) & 0xFF) << 32),
            base_pitch=reg(base + RING_PITCH) & 0xFF,
            coarse_pitch=(reg(base + RING_PITCH) >> 16) & 0xFF,
            band_start=reg(base + RING_BAND_START) & 0x1FFFFFF,
            band_scale=reg(base + RING_BAND_SCALE) & 0xFFFF,
        ))
    return cfg


def check_config(cfg):
    assert cfg.frame_width % 16 == 0 and 16 <= cfg.frame_width <= 3680
    assert 1 <= cfg.frame_height <= 3680
    assert cfg.gaze_x < 4096 and cfg.gaze_y < 4096
    assert cfg.fovea_radius_sq < 1 << 25 and cfg.middle_radius_sq < 1 << 25
    for ring in cfg.rings:
        assert 1 <= ring.width <= 1024 and 1 <= ring.height <= 1024
        assert ring.base_addr % 4096 == 0 and ring.coarse_addr % 4096 == 0
        assert 1 <= ring.base_pitch <= 255 and 1 <= ring.coarse_pitch <= 255
        assert ring.band_start < 1 << 25 and ring.band_scale < 1 << 16
        assert ring.origin_x < 4096 and ring.origin_y < 4096
        assert ring.base_addr < 1 << 40 and ring.coarse_addr < 1 << 40


# Per-pixel arithmetic

def band(radius, width):
    """BAND_START and BAND_SCALE for a blend band from radius - width to radius."""
    start = (radius - width) ** 2
    return start, (16 * 65536) // (radius ** 2 - start)


def ring_and_blend(cfg, x, y):
    d2 = (x - cfg.gaze_x) ** 2 + (y - cfg.gaze_y) ** 2
    if d2 < cfg.fovea_radius_sq:
        ring = 0
    elif d2 < cfg.middle_radius_sq:
        ring = 1
    else:
        ring = 2
    start = cfg.rings[ring].band_start
    if d2 <= start:
        blend = 0
    else:
        blend = min(16, ((d2 - start) * cfg.rings[ring].band_scale) >> 16)
    return ring, blend


def texel_axis(position, origin, level, size):
    """(i0, i1, fraction) along one axis of a level with size texels."""
    coordinate = ((2 * (position - origin) + 1) << (3 - level)) - 8
    coordinate = min(max(coordinate, 0), 16 * (size - 1))
    i0 = coordinate >> 4
    return i0, min(i0 + 1, size - 1), coordinate & 15


def lerp(a, b, f):
    return (a * (16 - f) + b * f + 8) >> 4


def lerp_pixel(a, b, f):
    result = 0
    for shift in (0, 10, 20):
        result |= lerp((a >> shift) & 0x3FF, (b >> shift) & 0x3FF, f) << shift
    return result


class Frame:
    """Renders one frame of cfg from the DRAM image with the given seed."""

    def __init__(self, cfg, seed):
        check_config(cfg)
        self.cfg = cfg
        self.seed = seed
        self.cache = {}

    def fetch(self, address):
        value = self.cache.get(address)
        if value is None:
            value = texel(address, self.seed)
            self.cache[address] = value
        return value

    def level_pixel(self, ring_index, coarse, x, y):
        ring = self.cfg.rings[ring_index]
        level = ring_index + coarse
        width, height = ring.level_size(coarse)
        u0, u1, fu = texel_axis(x, ring.origin_x, level, width)
        v0, v1, fv = texel_axis(y, ring.origin_y, level, height)
        row0 = ring.row_address(coarse, v0)
        row1 = ring.row_address(coarse, v1)
        t00 = self.fetch(row0 + 4 * u0)
        t10 = self.fetch(row0 + 4 * u1)
        t01 = self.fetch(row1 + 4 * u0)
        t11 = self.fetch(row1 + 4 * u1)
        top = lerp_pixel(t00, t10, fu)
        bottom = lerp_pixel(t01, t11, fu)
        return lerp_pixel(top, bottom, fv)

    def pixel(self, x, y):
        ring, blend = ring_and_blend(self.cfg, x, y)
        base = self.level_pixel(ring, 0, x, y)
        coarse = self.level_pixel(ring, 1, x, y)
        return lerp_pixel(base, coarse, blend)

    def quads(self):
        """Yield (data, sof, eol) for every quad in raster order."""
        width = self.cfg.frame_width
        for y in range(self.cfg.frame_height):
            for x in range(0, width, 4):
                data = 0
                for i in range(4):
                    data |= self.pixel(x + i, y) << (30 * i)
                yield data, int(x == 0 and y == 0), int(x + 4 == width)


def render_frame(cfg, seed):
    return list(Frame(cfg, seed).quads())


# Fetch addresses, for checking the read port

def row_fetches(cfg):
    """Per stream (0..5): (row 0 address, pitch bytes, rows, beats per burst)."""
    streams = []
    for ring in cfg.rings:
        for coarse in (0, 1):
            width, height = ring.level_size(coarse)
            pitch = ring.coarse_pitch if coarse else ring.base_pitch
            address = ring.coarse_addr if coarse else ring.base_addr
            streams.append((address, pitch * 4096, height, (width + 3) // 4))
    return streams
