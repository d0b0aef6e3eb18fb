#!/usr/bin/env python3
"""Bit-exact transaction-level model of the scan converter.

The model takes the ring packets and beam beats that the testbench sends and returns the voxel
stream, the ring replies and the status counters.  Every arithmetic step follows the specification
exactly; a floating-point mapping sits beside the fixed-point geometry to measure its error.
"""

import math
import sys

import numpy as np

NODE_ID = 0x21
SAMPLES = 128
TILE_BEATS = 512
BRICK_VOXELS = 512

CORDIC_STEPS = 16
CORDIC_ANGLES = tuple(round(math.atan(2.0 ** -i) * 65536 / math.pi) for i in range(CORDIC_STEPS))
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(CORDIC_STEPS))
ANGLE_UNIT = math.pi / 65536

# register map
ID = 0x00
PENALTY = 0x01
BRICK_SHAPE = 0x02
VOLUME_BRICKS = 0x03
ORIGIN_XK = 0x04
ORIGIN_Y = 0x05
ORIGIN_Z = 0x06
PITCH = 0x07
PITCH_XK = 0x08
RANGE_SCALE = 0x09
TABLE_INDEX = 0x0A
TABLE_DATA = 0x0B
TILE_COUNT = 0x10
BRICK_COUNT = 0x11
MISS_COUNT = 0x12
FRAMING_ERROR_COUNT = 0x13
INCOMPLETE_TILE_COUNT = 0x14

CONFIG_ADDRESSES = tuple(range(PENALTY, RANGE_SCALE + 1))
STATUS_ADDRESSES = (TILE_COUNT, BRICK_COUNT, MISS_COUNT, FRAMING_ERROR_COUNT, INCOMPLETE_TILE_COUNT)

RESET_VALUES = {
    ID: 0x53430001,
    PENALTY: 0x00000410,
    BRICK_SHAPE: 0x00000033,
    VOLUME_BRICKS: 0x00141414,
    ORIGIN_XK: 0,
    ORIGIN_Y: 0,
    ORIGIN_Z: 0,
    PITCH: 0x00000040,
    PITCH_XK: 0x00000069,
    RANGE_SCALE: 0x0001799B,
    TABLE_INDEX: 0,
    TABLE_DATA: 0,
}

FIELD_MASKS = {
    PENALTY: 0x0000FFFF,
    BRICK_SHAPE: 0x000000FF,
    VOLUME_BRICKS: 0x00FFFFFF,
    ORIGIN_XK: 0x00FFFFFF,
    ORIGIN_Y: 0x00FFFFFF,
    ORIGIN_Z: 0x00FFFFFF,
    PITCH: 0x0000FFFF,
    PITCH_XK: 0x0000FFFF,
    RANGE_SCALE: 0x0003FFFF,
    TABLE_INDEX: 0x000001FF,
    TABLE_DATA: 0xFFFFFFFF,
}

STATUS_DONE = 1
STATUS_REFUSED = 2
STATUS_UNKNOWN = 4


def wrap(value, bits):
    """Two's complement wrap to the given width (ints and numpy arrays)."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


# ring packets

def ring_packet(address, data=0, write=True, node=NODE_ID):
    """One packet as bytes 0..6."""
    return [(0x80 if write else 0) | node, address & 0xFF] + [(data >> (8 * n)) & 0xFF for n in range(4)] + [0]


def packet_hex(packet):
    return "".join("%02x" % byte for byte in packet)


def configuration_packets(config, tables):
    """Register set 0x01..0x09, then both angle tables."""
    packets = [ring_packet(address, config[address]) for address in CONFIG_ADDRESSES]
    for table in (0, 1):
        packets.append(ring_packet(TABLE_INDEX, table << 8))
        packets.extend(ring_packet(TABLE_DATA, int(word)) for word in tables[table])
    return packets


# line interpolator

CANDIDATE_SETS = {"centre": (-1, 0, 1), "positive": (0, 1, 2), "negative": (-2, -1, 0)}
TIE_ORDER = (0, -1, 1, -2, 2)


def clamp_sample(index):
    return 0 if index < 0 else SAMPLES - 1 if index >= SAMPLES else index


def new_interpolation_stats():
    return {
        "sets": {name: 0 for name in CANDIDATE_SETS},
        "directions": {d: 0 for d in (-2, -1, 0, 1, 2)},
        "penalty_changed_winner": 0,
        "penalty_kept_winner": 0,
        "direction_changes": 0,
        "copied_beams": 0,
        "interpolated_beams": 0,
    }


def candidate_set(left, right, c, threshold):
    a = (left[clamp_sample(c + 1)] - left[clamp_sample(c - 1)]) + (right[clamp_sample(c + 1)] - right[clamp_sample(c - 1)])
    b = right[c] - left[c]
    if abs(a) < threshold or abs(b) < threshold:
        return "centre"
    # sign bits compared, so zero counts as positive (reachable only with a threshold of 0)
    if (a < 0) == (b < 0):
        return "positive"
    return "negative"


def sad(left, right, c, d):
    return sum(abs(left[clamp_sample(c + j + d)] - right[clamp_sample(c + j - d)]) for j in range(-2, 3))


def interpolate_beam(left, right, penalty, threshold, stats=None):
    """Synthetic beam between acquired beams left and right (lists of 128 ints)."""
    synthetic = []
    previous = 0
    for c in range(SAMPLES):
        name = candidate_set(left, right, c, threshold)
        candidates = CANDIDATE_SETS[name]
        costs = {d: sad(left, right, c, d) for d in candidates}
        winner = None
        plain_winner = None
        for d in TIE_ORDER:
            if d not in costs:
                continue
            cost = costs[d] + (penalty if d != previous else 0)
            if winner is None or cost < winner_cost:
                winner, winner_cost = d, cost
            if plain_winner is None or costs[d] < plain_cost:
                plain_winner, plain_cost = d, costs[d]
        synthetic.append((left[clamp_sample(c + winner)] + right[clamp_sample(c - winner)] + 1) >> 1)
        if stats is not None:
            stats["sets"][name] += 1
            stats["directions"][winner] += 1
            stats["direction_changes"] += winner != previous
            if plain_winner != winner:
                stats["penalty_changed_winner"] += 1
            else:
                stats["penalty_kept_winner"] += 1
        previous = winner
    return synthetic


def interpolate_tile(data, left_beams, penalty, threshold, stats=None):
    """Output beams of a tile: out[plane][ob][sample], ob = 2a synthetic, 2a+1 real.

    data[plane][beam][sample] holds the acquired samples, left_beams[plane] the previous tile's
    beam 7 (or None when s0 must copy r0).
    """
    out = []
    for plane in range(2):
        beams = []
        for a in range(8):
            right = [int(v) for v in data[plane][a]]
            if a > 0:
                left = [int(v) for v in data[plane][a - 1]]
            elif left_beams is not None:
                left = [int(v) for v in left_beams[plane]]
            else:
                left = None
            if left is None:
                synthetic = list(right)
                if stats is not None:
                    stats["copied_beams"] += 1
            else:
                synthetic = interpolate_beam(left, right, penalty, threshold, stats)
                if stats is not None:
                    stats["interpolated_beams"] += 1
            beams.append(synthetic)
            beams.append(right)
        out.append(beams)
    return out


# geometry unit

def cordic_vectoring(x, y):
    """Vectoring CORDIC with 26-bit X and Y and an 18-bit angle (pi = 65536)."""
    x = wrap(np.asarray(x, dtype=np.int64), 26)
    y = wrap(np.asarray(y, dtype=np.int64), 26)
    angle = np.zeros_like(x)
    for i in range(CORDIC_STEPS):
        negative = y < 0
        x_shift = x >> i
        y_shift = y >> i
        x, y = (wrap(np.where(negative, x - y_shift, x + y_shift), 26),
                wrap(np.where(negative, y + x_shift, y - x_shift), 26))
        angle = wrap(np.where(negative, angle - CORDIC_ANGLES[i], angle + CORDIC_ANGLES[i]), 18)
    return x, angle


def table_lookup(table, angle):
    """Fractional beam or plane index (x256) from an 18-bit angle."""
    words = np.asarray(table, dtype=np.int64)
    t = np.clip(np.asarray(angle, dtype=np.int64) + 32768, 0, 65535)
    entry = t >> 8
    fraction = t & 255
    word = words[entry]
    base = (word >> 16) & 0xFFFF
    slope = wrap(word & 0xFFFF, 16)
    return base + ((slope * fraction) >> 8)


def brick_shape(config):
    lx = config[BRICK_SHAPE] & 0xF
    ly = (config[BRICK_SHAPE] >> 4) & 0xF
    return 1 << lx, 1 << ly, 1 << (9 - lx - ly)


def volume_bricks(config):
    value = config[VOLUME_BRICKS]
    return value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0xFF


def map_positions(config, tables, xk, y, z):
    """Fixed-point inverse mapping of 24-bit positions to (beam_abs, plane_abs, wabs)."""
    m1, phi = cordic_vectoring(wrap(np.asarray(y, dtype=np.int64), 24), wrap(np.asarray(z, dtype=np.int64), 24))
    m2, theta = cordic_vectoring(m1, wrap(np.asarray(xk, dtype=np.int64), 24))
    m2_unsigned = m2 & ((1 << 26) - 1)
    wabs = ((m2_unsigned * (config[RANGE_SCALE] & 0x3FFFF)) >> 16) & ((1 << 26) - 1)
    beam_abs = table_lookup(tables[0], theta)
    plane_abs = table_lookup(tables[1], phi)
    return beam_abs, plane_abs, wabs


def walk_indices(config):
    """Local (i, j, k) of the 512 voxels of a brick in walk order."""
    bx, by, bz = brick_shape(config)
    n = np.arange(BRICK_VOXELS, dtype=np.int64)
    return n % bx, (n // bx) % by, n // (bx * by)


def brick_positions(config, brick):
    """Walker positions (xk, y, z) of one brick, 24-bit wrapped."""
    bx, by, bz = brick_shape(config)
    i, j, k = walk_indices(config)
    gx = brick[0] * bx + i
    gy = brick[1] * by + j
    gz = brick[2] * bz + k
    return voxel_positions(config, gx, gy, gz)


def voxel_positions(config, gx, gy, gz):
    origin_xk = wrap(config[ORIGIN_XK] & 0xFFFFFF, 24)
    origin_y = wrap(config[ORIGIN_Y] & 0xFFFFFF, 24)
    origin_z = wrap(config[ORIGIN_Z] & 0xFFFFFF, 24)
    pitch = config[PITCH] & 0xFFFF
    pitch_xk = config[PITCH_XK] & 0xFFFF
    xk = wrap(origin_xk + gx * pitch_xk, 24)
    y = wrap(origin_y + gy * pitch, 24)
    z = wrap(origin_z + gz * pitch, 24)
    return xk, y, z


def local_coordinates(beam_abs, plane_abs, wabs, header):
    """Tile-local output beam, plane and sample with weights, and the miss flag."""
    p = beam_abs - header["beam_origin"] * 256
    u = 2 * p + 256
    b = u >> 8
    wu = u & 255
    v = plane_abs - header["plane_origin"] * 256
    pl = v >> 8
    wv = v & 255
    s = wabs - header["range_origin"] * 256
    r = s >> 8
    ws = s & 255
    lowest_beam = 0 if header["continuation"] else 1
    hit = (b >= lowest_beam) & (b <= 14) & (pl == 0) & (r >= 0) & (r <= 126)
    return {"b": b, "wu": wu, "pl": pl, "wv": wv, "r": r, "ws": ws, "miss": ~hit}


def advance_brick(brick, config):
    nx, ny, nz = volume_bricks(config)
    x, y, z = brick
    x += 1
    if x >= nx:
        x = 0
        y += 1
        if y >= ny:
            y = 0
            z += 1
            if z >= nz:
                z = 0
    return (x, y, z)


# trilinear interpolator

def trilinear(beams, local):
    """Voxel values of one brick from the tile's output beams beams[plane][ob][sample]."""
    values = []
    for n in range(BRICK_VOXELS):
        if local["miss"][n]:
            values.append(0)
            continue
        b = int(local["b"][n])
        r = int(local["r"][n])
        wu = int(local["wu"][n])
        wv = int(local["wv"][n])
        ws = int(local["ws"][n])
        lateral = []
        for plane in range(2):
            axial = [(beams[plane][ob][r] * (256 - ws) + beams[plane][ob][r + 1] * ws + 32) >> 6 for ob in (b, b + 1)]
            lateral.append((axial[0] * (256 - wu) + axial[1] * wu + 128) >> 8)
        values.append((lateral[0] * (256 - wv) + lateral[1] * wv + 512) >> 10)
    return values


# register ring and core

class ScanConverter:
    """Transaction-level model of the whole block, fed with ring packets and beam beats."""

    def __init__(self):
        self.registers = dict(RESET_VALUES)
        self.tables = [np.zeros(256, dtype=np.int64), np.zeros(256, dtype=np.int64)]
        self.stats = new_interpolation_stats()
        self.reset_core()

    def reset_core(self):
        self.counters = {address: 0 for address in STATUS_ADDRESSES}
        self.store_valid = False
        self.store = None
        self.tile = None
        self.header_seen = False
        self.brick = None
        self.fill_set = {address: RESET_VALUES[address] for address in CONFIG_ADDRESSES}
        self.read_set = dict(self.fill_set)
        self.voxels = []
        self.tile_log = []

    # ring side

    def ring(self, packet):
        """Execute one packet; returns the packet as it leaves the node."""
        out = list(packet)
        if (packet[0] & 0x7F) != NODE_ID:
            return out
        write = bool(packet[0] & 0x80)
        address = packet[1]
        data = sum(packet[2 + n] << (8 * n) for n in range(4))
        status = STATUS_DONE
        if write:
            status |= self.write_register(address, data)
        else:
            value, flags = self.read_register(address)
            status |= flags
            out[2:6] = [(value >> (8 * n)) & 0xFF for n in range(4)]
        out[6] = packet[6] | status
        return out

    def write_register(self, address, data):
        if address in (ID,) or address in STATUS_ADDRESSES:
            return STATUS_REFUSED
        if address not in FIELD_MASKS:
            return STATUS_UNKNOWN
        value = data & FIELD_MASKS[address]
        if address == BRICK_SHAPE and (value & 0xF) + ((value >> 4) & 0xF) > 9:
            return STATUS_REFUSED
        if address == VOLUME_BRICKS and any(((value >> shift) & 0xFF) == 0 for shift in (0, 8, 16)):
            return STATUS_REFUSED
        if address == TABLE_DATA:
            index = self.registers[TABLE_INDEX]
            self.tables[(index >> 8) & 1][index & 0xFF] = value
            self.registers[TABLE_INDEX] = (index & 0x100) | ((index + 1) & 0xFF)
        self.registers[address] = value
        return 0

    def read_register(self, address):
        if address in STATUS_ADDRESSES:
            return self.counters[address], 0
        if address in self.registers:
            return self.registers[address], 0
        return 0, STATUS_UNKNOWN

    def pending_set(self):
        return {address: self.registers[address] for address in CONFIG_ADDRESSES}

    # beam port

    def beat(self, tuser, tlast, tdata):
        if tuser:
            self.header(tdata)
            return
        if not self.header_seen or self.tile["beats"] >= TILE_BEATS:
            self.counters[FRAMING_ERROR_COUNT] += 1
            return
        tile = self.tile
        index = tile["beats"]
        if bool(tlast) != (index == TILE_BEATS - 1):
            self.counters[FRAMING_ERROR_COUNT] += 1
        plane, group, sample = index >> 8, (index >> 7) & 1, index & 0x7F
        for j in range(4):
            tile["data"][plane][4 * group + j][sample] = (tdata >> (8 * j)) & 0xFF
        tile["beats"] = index + 1
        if tile["beats"] == TILE_BEATS:
            self.finish_tile(tile, complete=True)

    def header(self, tdata):
        if self.header_seen and self.tile["beats"] < TILE_BEATS:
            self.finish_tile(self.tile, complete=False)
        header = {
            "continuation": tdata & 1,
            "volume_start": (tdata >> 1) & 1,
            "beam_origin": (tdata >> 2) & 0x7F,
            "plane_origin": (tdata >> 9) & 0x3F,
            "range_origin": (tdata >> 15) & 0x3FF,
        }
        if header["volume_start"]:
            self.fill_set = self.pending_set()
            self.read_set = self.pending_set()
        if header["volume_start"] or self.brick is None:
            self.brick = (0, 0, 0)
        else:
            self.brick = advance_brick(self.brick, self.read_set)
        self.counters[TILE_COUNT] += 1
        self.header_seen = True
        self.tile = {
            "header": header,
            "beats": 0,
            "data": [[[0] * SAMPLES for _ in range(8)] for _ in range(2)],
            "fill_set": self.fill_set,
            "read_set": self.read_set,
            "brick": self.brick,
        }

    def finish_tile(self, tile, complete):
        header = tile["header"]
        first = header["volume_start"]
        if not complete:
            self.counters[INCOMPLETE_TILE_COUNT] += 1
            self.store_valid = False
            values = [0] * BRICK_VOXELS
            misses = 0
            local = None
        else:
            fill = tile["fill_set"]
            penalty = fill[PENALTY] & 0xFF
            threshold = (fill[PENALTY] >> 8) & 0xFF
            left = self.store if (header["continuation"] and self.store_valid) else None
            beams = interpolate_tile(tile["data"], left, penalty, threshold, self.stats)
            self.store = [tile["data"][0][7], tile["data"][1][7]]
            self.store_valid = True
            xk, y, z = brick_positions(tile["read_set"], tile["brick"])
            beam_abs, plane_abs, wabs = map_positions(tile["read_set"], self.tables, xk, y, z)
            local = local_coordinates(beam_abs, plane_abs, wabs, header)
            values = trilinear(beams, local)
            misses = int(np.count_nonzero(local["miss"]))
            self.counters[MISS_COUNT] += misses
        for n, value in enumerate(values):
            user = 1 if (first and n == 0) else 0
            last = 1 if n == BRICK_VOXELS - 1 else 0
            self.voxels.append((user << 9) | (last << 8) | value)
        self.counters[BRICK_COUNT] += 1
        self.tile_log.append({"header": header, "complete": complete, "brick": tile["brick"],
                              "misses": misses, "local": local, "left_used": complete and left is not None})

    def status(self):
        return [self.counters[address] for address in STATUS_ADDRESSES]


# example scan geometry

class ExampleGeometry:
    """A swept-sector 4D obstetric probe: sector beams in x, elevation planes tilted about x.

    Lengths are in position units (1/64 of the axial sample spacing) unless named otherwise.
    Acquired sample s of beam a on plane q lies at slant range s from the apex, lateral angle
    theta(a) measured out of the y-z plane, and elevation angle phi(q) about the x axis.
    """

    BEAMS = 128
    PLANES = 48
    LATERAL_HALF_ANGLE = math.radians(38.0)
    ELEVATION_HALF_ANGLE = math.radians(30.0)
    SAMPLE_MM = 0.15

    def beam_angle(self, beam):
        # beams evenly spaced in sin(theta), as a phased sector steers them
        u = (np.asarray(beam, dtype=float) - (self.BEAMS - 1) / 2) / ((self.BEAMS - 1) / 2)
        return np.arcsin(np.clip(u * math.sin(self.LATERAL_HALF_ANGLE), -1.0, 1.0))

    def plane_angle(self, plane):
        # the motor slows towards the ends of the sweep, so the planes crowd there
        u = (np.asarray(plane, dtype=float) - (self.PLANES - 1) / 2) / ((self.PLANES - 1) / 2)
        return self.ELEVATION_HALF_ANGLE * (1.12 * u - 0.12 * u ** 3)

    def beam_index(self, theta):
        u = np.sin(theta) / math.sin(self.LATERAL_HALF_ANGLE)
        return u * (self.BEAMS - 1) / 2 + (self.BEAMS - 1) / 2

    def plane_index(self, phi):
        # invert the cubic sweep by Newton steps, extended linearly past the ends
        target = np.asarray(phi, dtype=float) / self.ELEVATION_HALF_ANGLE
        u = target / 1.12
        for _ in range(30):
            u = u - (1.12 * u - 0.12 * u ** 3 - target) / (1.12 - 0.36 * u ** 2)
        edge = np.abs(target) > 1.0
        slope_edge = 1.12 - 0.36
        u = np.where(edge, np.sign(target) * (1.0 + (np.abs(target) - 1.0) / slope_edge), u)
        return u * (self.PLANES - 1) / 2 + (self.PLANES - 1) / 2

    def sample_position(self, beam, plane, sample):
        """Cartesian position (x, y, z) of an acquired sample, in position units."""
        theta = self.beam_angle(beam)
        phi = self.plane_angle(plane)
        radius = np.asarray(sample, dtype=float) * 64.0
        across = radius * np.cos(theta)
        return radius * np.sin(theta), across * np.cos(phi), across * np.sin(phi)

    def reference_mapping(self, x, y, z):
        """Floating-point inverse mapping: (beam, plane, sample) as real numbers."""
        x = np.asarray(x, dtype=float)
        y = np.asarray(y, dtype=float)
        z = np.asarray(z, dtype=float)
        across = np.hypot(y, z)
        theta = np.arctan2(x, across)
        phi = np.arctan2(z, y)
        return self.beam_index(theta), self.plane_index(phi), np.sqrt(x * x + across * across) / 64.0

    def angle_tables(self):
        """Both angle tables: word = {base (index x256, unsigned), slope (signed)}."""
        nodes = (np.arange(257) * 256 - 32768) * ANGLE_UNIT
        tables = []
        for index_of in (self.beam_index, self.plane_index):
            base = np.clip(np.round(index_of(nodes) * 256), 0, 65535).astype(np.int64)
            words = []
            for entry in range(256):
                slope = int(base[entry + 1] - base[entry])
                assert -32768 <= slope <= 32767
                words.append((int(base[entry]) << 16) | (slope & 0xFFFF))
            tables.append(np.array(words, dtype=np.int64))
        return tables


def default_config():
    return {address: RESET_VALUES[address] for address in CONFIG_ADDRESSES}


def geometry_config(shape, bricks, origin, pitch, penalty=16, threshold=4):
    """Register set for a brick shape (lx, ly), brick counts, origin (x, y, z) and pitch, all in position units."""
    config = default_config()
    config[PENALTY] = (threshold << 8) | penalty
    config[BRICK_SHAPE] = (shape[1] << 4) | shape[0]
    config[VOLUME_BRICKS] = bricks[0] | (bricks[1] << 8) | (bricks[2] << 16)
    config[ORIGIN_XK] = int(round(origin[0] * CORDIC_GAIN)) & 0xFFFFFF
    config[ORIGIN_Y] = int(round(origin[1])) & 0xFFFFFF
    config[ORIGIN_Z] = int(round(origin[2])) & 0xFFFFFF
    config[PITCH] = pitch
    config[PITCH_XK] = int(round(pitch * CORDIC_GAIN))
    config[RANGE_SCALE] = int(round(2 ** 18 / CORDIC_GAIN ** 2))
    return config


def mapping_errors(geometry, config, tables, xk, y, z):
    """Fixed-point mapping against the float reference for the same positions (x taken as xk / K)."""
    beam_abs, plane_abs, wabs = map_positions(config, tables, xk, y, z)
    beam, plane, sample = geometry.reference_mapping(np.asarray(xk) / CORDIC_GAIN, y, z)
    return (np.abs(beam_abs / 256.0 - beam), np.abs(plane_abs / 256.0 - plane), np.abs(wabs / 256.0 - sample))


def round_trip_errors(geometry, config, tables, beams, planes, samples):
    """Acquired sample positions mapped back by the fixed-point unit (errors in beams, planes, samples)."""
    b, q, s = np.meshgrid(beams, planes, samples, indexing="ij")
    x, y, z = geometry.sample_position(b, q, s)
    xk = np.round(x * CORDIC_GAIN).astype(np.int64)
    beam_abs, plane_abs, wabs = map_positions(config, tables, xk, np.round(y).astype(np.int64), np.round(z).astype(np.int64))
    return (np.abs(beam_abs / 256.0 - b), np.abs(plane_abs / 256.0 - q), np.abs(wabs / 256.0 - s))


# host tile planning

def volume_mapping(config, tables, bricks=None):
    """Mapping of every voxel of the listed bricks (default: the whole volume), shape [brick][512]."""
    nx, ny, nz = volume_bricks(config)
    if bricks is None:
        bricks = [(x, y, z) for z in range(nz) for y in range(ny) for x in range(nx)]
    bx, by, bz = brick_shape(config)
    i, j, k = walk_indices(config)
    brick_array = np.asarray(bricks, dtype=np.int64)
    gx = brick_array[:, 0:1] * bx + i[None, :]
    gy = brick_array[:, 1:2] * by + j[None, :]
    gz = brick_array[:, 2:3] * bz + k[None, :]
    xk, y, z = voxel_positions(config, gx, gy, gz)
    return bricks, map_positions(config, tables, xk, y, z)


def coverage(beam_abs, plane_abs, wabs, origin, continuation):
    header = {"beam_origin": origin[0], "plane_origin": origin[1], "range_origin": origin[2],
              "continuation": continuation}
    return int(np.count_nonzero(~local_coordinates(beam_abs, plane_abs, wabs, header)["miss"]))


def choose_origin(beam_abs, plane_abs, wabs, previous, beams=128, planes=64):
    """Tile origin (beam, plane, range) and continuation flag that cover most of one brick.

    A tile 8 beams right of the previous one, in the same planes and range, is taken with the
    continuation flag whenever it covers at least as many voxels as the best free choice.
    """
    best = None
    beam_floor = beam_abs >> 8
    plane_floor = plane_abs >> 8
    sample_floor = wabs >> 8
    plane_candidates = np.unique(np.clip(plane_floor, 0, planes - 2))
    lowest = int(np.clip(((beam_abs - 1791 + 255) >> 8).min(), 0, beams - 8))
    highest = int(np.clip(beam_floor.max(), 0, beams - 8))
    for plane_origin in plane_candidates:
        in_plane = plane_floor == plane_origin
        for beam_origin in range(lowest, highest + 1):
            p = beam_abs - beam_origin * 256
            mask = in_plane & (p >= 0) & (p < 1792)
            if not mask.any():
                continue
            samples = np.sort(sample_floor[mask])
            starts = np.unique(np.clip(samples, 0, 1023))
            counts = np.searchsorted(samples, starts + 127) - np.searchsorted(samples, starts)
            pick = int(np.argmax(counts))
            candidate = (int(counts[pick]), (beam_origin, int(plane_origin), int(starts[pick])))
            if best is None or candidate[0] > best[0]:
                best = candidate
    if best is None:
        best = (0, (int(np.clip(beam_floor.min(), 0, beams - 8)), int(np.clip(plane_floor.min(), 0, planes - 2)),
                    int(np.clip(sample_floor.min(), 0, 1023))))
    if previous is not None and previous[0] + 8 <= beams - 8:
        follow = (previous[0] + 8, previous[1], previous[2])
        if coverage(beam_abs, plane_abs, wabs, follow, 1) >= best[0]:
            return follow, 1
    return best[1], 0


def plan_tiles(config, tables, bricks=None, beams=128, planes=64):
    """Header fields for each brick in walk order, with the voxels each tile covers."""
    bricks, (beam_abs, plane_abs, wabs) = volume_mapping(config, tables, bricks)
    plans = []
    previous = None
    for n, brick in enumerate(bricks):
        origin, continuation = choose_origin(beam_abs[n], plane_abs[n], wabs[n], previous, beams, planes)
        covered = coverage(beam_abs[n], plane_abs[n], wabs[n], origin, continuation)
        plans.append({"brick": brick, "beam_origin": origin[0], "plane_origin": origin[1],
                      "range_origin": origin[2], "continuation": continuation, "covered": covered})
        previous = origin
    return plans


def header_word(continuation, volume_start, beam_origin, plane_origin, range_origin):
    return (continuation & 1) | ((volume_start & 1) << 1) | ((beam_origin & 0x7F) << 2) | \
        ((plane_origin & 0x3F) << 9) | ((range_origin & 0x3FF) << 15)


def main():
    geometry = ExampleGeometry()
    tables = geometry.angle_tables()
    config = geometry_config((5, 4), (5, 10, 160), (0, 0, 0), 64)
    errors = round_trip_errors(geometry, config, tables, np.arange(0, 128, 3), np.arange(1, 47, 2), np.arange(256, 1151, 37))
    print("round trip max error: %.4f beams, %.4f planes, %.4f samples" % tuple(float(e.max()) for e in errors))
    return 0


if __name__ == "__main__":
    sys.exit(main())
