"""Hand-worked checks of the reference model against the specification's arithmetic."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import fse_model as model  # noqa: E402


def test_lowbias32():
    assert model.lowbias32(0) == 0
    # x = 1: 1 -> 0x7feb352d -> 0x7febcafb -> times 0x846ca68b
    step = (0x7FEBCAFB * 0x846CA68B) & 0xFFFFFFFF
    assert model.lowbias32(1) == step ^ (step >> 16)
    assert model.texel(4, 0) == model.lowbias32(1) & 0x3FFFFFFF


def test_texel_axis_example():
    # Middle ring base level, x - ox = 5: U = 36, between texels 2 and 3 with fu = 4
    assert model.texel_axis(105, 100, 1, 64) == (2, 3, 4)
    # Fovea: pixel centres land on texels, U = 16 * (x - ox)
    assert model.texel_axis(7, 0, 0, 64) == (7, 8, 0)
    # Periphery coarse level: U = 2 * (x - ox) + 1 - 8
    assert model.texel_axis(20, 0, 3, 64) == (2, 3, 1)


def test_texel_axis_clamps():
    # Left of the window: U < 0 clamps to texel 0
    assert model.texel_axis(0, 10, 0, 8) == (0, 1, 0)
    # Right of the window: U clamps to 16 * (w - 1), so u0 = u1 = w - 1
    assert model.texel_axis(100, 0, 0, 8) == (7, 7, 0)
    # One texel wide level
    assert model.texel_axis(3, 0, 2, 1) == (0, 0, 0)


def test_lerp():
    assert model.lerp(0, 1023, 8) == 512
    assert model.lerp(100, 500, 4) == 200
    assert model.lerp(100, 500, 0) == 100
    assert model.lerp(100, 500, 16) == 500
    # Rounding: (1 * 15 + 2 * 1 + 8) >> 4 = 1
    assert model.lerp(1, 2, 1) == 1
    assert model.lerp_pixel((300 << 20) | (200 << 10) | 100, (700 << 20) | (600 << 10) | 500, 4) == \
        (400 << 20) | (300 << 10) | 200


def test_band_and_blend():
    start, scale = model.band(512, 64)
    assert (start, scale) == (200704, 17)
    cfg = model.Config(gaze_x=0, gaze_y=0, fovea_radius_sq=512 ** 2, middle_radius_sq=1024 ** 2)
    cfg.rings[0].band_start, cfg.rings[0].band_scale = start, scale
    cfg.rings[1].band_start, cfg.rings[1].band_scale = model.band(1024, 128)
    # d2 = 448**2 is the band start, so t = 0
    assert model.ring_and_blend(cfg, 448, 0) == (0, 0)
    # d2 = 200705: (1 * 17) >> 16 = 0
    assert model.ring_and_blend(cfg, 448, 1) == (0, 0)
    # d2 = 511**2 = 261121: (60417 * 17) >> 16 = 15
    assert model.ring_and_blend(cfg, 511, 0) == (0, 15)
    # d2 = 512**2 is not below the fovea radius, so the middle ring takes it with t = 0
    assert model.ring_and_blend(cfg, 512, 0) == (1, 0)
    # Periphery from d2 = 1024**2 on, with no band
    assert model.ring_and_blend(cfg, 0, 1024) == (2, 0)


def test_blend_saturates():
    cfg = model.Config(fovea_radius_sq=100)
    cfg.rings[0].band_start, cfg.rings[0].band_scale = 0, 65535
    assert model.ring_and_blend(cfg, 9, 0) == (0, 16)


class FixedFrame(model.Frame):
    """Frame whose texels come from a table keyed by (row address, texel)."""

    def __init__(self, cfg, table):
        super().__init__(cfg, 0)
        self.table = table

    def fetch(self, address):
        return self.table.get(address, 0)


def test_pixel_by_hand():
    # Middle ring everywhere, base level at 0x100000 (pitch 1), coarse at 0x200000
    cfg = model.Config(frame_width=16, frame_height=1, gaze_x=0, gaze_y=0,
                       fovea_radius_sq=0, middle_radius_sq=0x1FFFFFF)
    ring = cfg.rings[1]
    ring.origin_x, ring.origin_y, ring.width, ring.height = 0, 0, 8, 8
    ring.base_addr, ring.coarse_addr = 0x100000, 0x200000
    ring.band_start, ring.band_scale = 0, 65536 * 16 // 64
    for other in (cfg.rings[0], cfg.rings[2]):
        other.base_addr, other.coarse_addr = 0x300000, 0x400000
    # Pixel (5, 0): U = 36 on the base level (u 2, 3, fu 4), V = 8 - 8 = 0 (v 0, 1, fv 0)
    table = {0x100000 + 8: 100, 0x100000 + 12: 500, 0x101000 + 8: 900, 0x101000 + 12: 900}
    # Coarse level (L = 2): U = (11 << 1) - 8 = 14, so u 0, 1 and fu 14
    table.update({0x200000 + 0: 16, 0x200000 + 4: 32})
    frame = FixedFrame(cfg, table)
    base = model.lerp(100, 500, 4)
    assert frame.level_pixel(1, 0, 5, 0) == base == 200
    coarse = model.lerp(16, 32, 14)
    assert frame.level_pixel(1, 1, 5, 0) == coarse == 30
    # d2 = 25, t = (25 * 16384) >> 16 = 6
    assert model.ring_and_blend(cfg, 5, 0) == (1, 6)
    assert frame.pixel(5, 0) == model.lerp(200, 30, 6) == 136


def test_quad_packing():
    cfg = model.Config(frame_width=32, frame_height=2, middle_radius_sq=0)
    cfg.rings[2].width = cfg.rings[2].height = 16
    for ring in cfg.rings:
        ring.base_addr, ring.coarse_addr = 0x1000, 0x2000
    frame = model.Frame(cfg, 7)
    quads = list(frame.quads())
    assert len(quads) == 16
    assert [q[1] for q in quads] == [1] + [0] * 15
    assert [q[2] for q in quads] == ([0] * 7 + [1]) * 2
    data = quads[9][0]
    for i in range(4):
        assert (data >> (30 * i)) & 0x3FFFFFFF == frame.pixel(4 + i, 1)


def test_top_bits_ignored():
    # Find an address whose DRAM word has bits 31:30 set; the texel drops them
    address = next(a for a in range(0, 4096, 4) if model.dram_word(a, 5) >> 30)
    assert model.texel(address, 5) == model.dram_word(address, 5) & 0x3FFFFFFF


def test_register_round_trip():
    rng = random.Random(3)
    sys.path.insert(0, os.path.dirname(model.__file__))
    import make_cases
    cfg = make_cases.make_config(rng, 128, 8, (70, 4), 12, 30)
    regs = dict(model.register_writes(cfg))
    assert model.config_from_registers(regs) == cfg


def test_cases_use_every_ring():
    rng = random.Random(1)
    sys.path.insert(0, os.path.dirname(model.__file__))
    import make_cases
    groups, _ = make_cases.case_definitions(rng)["workload"]
    cfg = groups[0]
    rings = set()
    coarse = set()
    for y in range(cfg.frame_height):
        for x in range(cfg.frame_width):
            ring, blend = model.ring_and_blend(cfg, x, y)
            rings.add(ring)
            if blend:
                coarse.add(ring)
    assert rings == {0, 1, 2}
    assert {0, 1} <= coarse
