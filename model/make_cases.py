import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import grid_model as gm  # noqa: E402
import prior_error  # noqa: E402

COMMAND = "make cases (python3 model/make_cases.py)"


# RECORD BUILDING

def raw_mode(e, vx, vy, sxx, syy, sxy):
    """Pack a mode as given, keeping the fields of an empty slot."""
    return (e
            | gm.to_unsigned(vx, 12) << 8
            | gm.to_unsigned(vy, 12) << 20
            | sxx << 32
            | syy << 40
            | gm.to_unsigned(sxy, 8) << 48)


def raw_record(modes, occupied, free):
    word = 0
    for m, mode in enumerate(modes):
        word |= raw_mode(*mode) << (56 * m)
    return word | occupied << 224 | free << 240


def source_from(cell_function):
    beats = []
    for beat in range(gm.SOURCE_BEATS):
        _quadrant, x, y = gm.source_cell(beat)
        beats.append(cell_function(x, y))
    return beats


def evidence_from(cell_function):
    """cell_function(partition, index) gives (zo, zf)."""
    beats = []
    for beat in range(gm.EVIDENCE_BEATS):
        partition = beat % 4
        word = 0
        for k in range(4):
            zo, zf = cell_function(partition, 4 * (beat // 4) + k)
            word |= (zf << 8 | zo) << (16 * k)
        beats.append(word)
    return beats


def clamp_velocity(value):
    return max(-2048, min(2047, value))


def masses(rng, existence_sum):
    occupied = min(255, existence_sum) * rng.randint(200, 255)
    free = rng.randint(0, 65535 - occupied)
    return occupied, free


def scene_evidence(rng):
    def cell(_partition, _index):
        kind = rng.random()
        if kind < 0.3:
            return rng.randint(120, 230), rng.randint(0, 20)
        if kind < 0.8:
            return rng.randint(0, 20), rng.randint(120, 230)
        return rng.randint(0, 60), rng.randint(0, 60)
    return evidence_from(cell)


def random_evidence(rng):
    return evidence_from(lambda _p, _i: (rng.randint(0, 255), rng.randint(0, 255)))


def random_config(rng, **fixed):
    values = {name: rng.randint(0, 255) for name in gm.Config.__dataclass_fields__}
    values.update(fixed)
    return gm.Config(**values)


def converging_field(rng, centre, factor, centre_spread, jitter, existence=(40, 220),
                     variance=(2, 40), occupied=lambda x, y: True):
    """Every mode moves toward its own point near centre by factor times the offset."""
    cx, cy = centre
    offsets = [(-centre_spread, -centre_spread), (centre_spread, -centre_spread),
               (-centre_spread, centre_spread), (centre_spread, centre_spread)]

    def cell(x, y):
        modes = []
        for m in range(4):
            if not occupied(x, y):
                modes.append((0, 0, 0, 0, 0, 0))
                continue
            fx, fy = factor if isinstance(factor, tuple) else (factor, factor)
            vx = round(-fx * (x - cx - offsets[m][0]) * 256) + rng.randint(-jitter, jitter)
            vy = round(-fy * (y - cy - offsets[m][1]) * 256) + rng.randint(-jitter, jitter)
            modes.append((rng.randint(*existence), clamp_velocity(vx), clamp_velocity(vy),
                          rng.randint(*variance), rng.randint(*variance), rng.randint(-12, 12)))
        occupied_mass, free_mass = masses(rng, sum(mode[0] for mode in modes))
        return raw_record(modes, occupied_mass, free_mass)
    return cell


# CASES

def case_workload(rng):
    # GATE 1.0 rather than its reset value, so the merge fills all four slots.
    tiles = []
    for _ in range(6):
        field = converging_field(rng, (15.5, 15.5), 0.1, 1.5, 8, variance=(0, 3))
        tiles.append((source_from(field), scene_evidence(rng), gm.Config(gate=0x10)))
    return tiles


def case_random(rng):
    def mode():
        e = rng.choice([0, 0, 1, 1, 2, 255, 255, rng.randint(0, 255), rng.randint(0, 255)])
        span = rng.choice([2048, 1100, 300])
        vx = clamp_velocity(rng.randint(-span, span))
        vy = clamp_velocity(rng.randint(-span, span))
        sxx = rng.choice([rng.randint(0, 255), rng.randint(240, 255), rng.randint(0, 30)])
        syy = rng.choice([rng.randint(0, 255), rng.randint(240, 255), rng.randint(0, 30)])
        return e, vx, vy, sxx, syy, rng.randint(-128, 127)

    def cell(_x, _y):
        return raw_record([mode() for _ in range(4)], rng.randint(0, 65535), rng.randint(0, 65535))

    tiles = []
    for _ in range(3):
        config = random_config(rng, survival=rng.randint(128, 255))
        tiles.append((source_from(cell), random_evidence(rng), config))
    return tiles


def case_overflow(rng):
    tiles = []

    # Cells within two of a lattice point move onto it, 100 candidates a target.
    def lattice(spacing, reach):
        def cell(x, y):
            tx = spacing * round(x / spacing)
            ty = spacing * round(y / spacing)
            modes = []
            for _m in range(4):
                if abs(x - tx) > reach or abs(y - ty) > reach:
                    modes.append((rng.randint(20, 200), rng.randint(-100, 100), rng.randint(-100, 100),
                                  rng.randint(0, 30), rng.randint(0, 30), 0))
                    continue
                vx = 256 * (tx - x) + rng.randint(-100, 100)
                vy = 256 * (ty - y) + rng.randint(-100, 100)
                modes.append((rng.randint(20, 200), vx, vy, rng.randint(0, 30),
                              rng.randint(0, 30), rng.randint(-5, 5)))
            return raw_record(modes, rng.randint(0, 30000), rng.randint(0, 30000))
        return cell

    tiles.append((source_from(lattice(5, 2)), scene_evidence(rng), gm.Config()))
    tiles.append((source_from(lattice(3, 1)), scene_evidence(rng),
                  gm.Config(gate=0x08, prune=0x02)))

    # Rows 3n+1 and 3n+2 send x mod 5 and (x div 5) mod 5 of their modes to row 3n,
    # so the targets get 4 to 12 candidates.
    def pairs(x, y):
        moving = (0, x % 5, (x // 5) % 5)[y % 3]
        modes = []
        for m in range(4):
            shift = -(y % 3) if m < moving else 0
            vx = rng.randint(-100, 100)
            vy = 256 * shift + rng.randint(-100, 100)
            modes.append((rng.randint(20, 200), vx, vy, rng.randint(0, 30), rng.randint(0, 30), 0))
        return raw_record(modes, rng.randint(0, 30000), rng.randint(0, 30000))

    tiles.append((source_from(pairs), scene_evidence(rng), gm.Config(gate=0x01)))
    return tiles


def case_survival(rng):
    def cell(x, y):
        modes = []
        for m in range(4):
            e = rng.choice([1, 1, 2, 3, 255, rng.randint(1, 255)])
            shift = rng.choice([-4, 0, 4]) if x < 0 or x > 31 or y < 0 or y > 31 else 0
            modes.append((e, 256 * shift + rng.randint(-100, 100), rng.randint(-100, 100),
                          rng.randint(0, 60), rng.randint(0, 60), rng.randint(-20, 20)))
        return raw_record(modes, rng.randint(0, 65535), rng.randint(0, 65535))

    tiles = []
    for survival in (0xF3, 0x01, 0x00, 0x80, 0xFF):
        tiles.append((source_from(cell), scene_evidence(rng),
                      gm.Config(survival=survival, prune=rng.choice([0, 1, 8]))))
    return tiles


def case_converge_one(rng):
    tiles = []

    # Window of NW and the cells east and south of it moving in.
    field = converging_field(rng, (7.5, 7.5), 0.2, 1.5, 8)
    tiles.append((source_from(field), scene_evidence(rng), gm.Config()))

    # Everything that can reach NW goes there.
    field = converging_field(rng, (7.5, 7.5), 0.5, 1.5, 16)
    tiles.append((source_from(field), scene_evidence(rng), gm.Config()))

    # Only the west halo and the NE window moving in, the rest still.
    def west_and_east(x, y):
        if y < -2 or y > 17 or 0 <= x <= 15:
            return still(rng)(x, y)
        return converging_field(rng, (7.5, 7.5), 0.3, 1.0, 8)(x, y)
    tiles.append((source_from(west_and_east), scene_evidence(rng), gm.Config(gate=0x20)))
    return tiles


def still(rng):
    def cell(_x, _y):
        modes = [(rng.randint(40, 200), rng.randint(-100, 100), rng.randint(-100, 100),
                  rng.randint(2, 40), rng.randint(2, 40), rng.randint(-12, 12)) for _ in range(4)]
        occupied_mass, free_mass = masses(rng, sum(mode[0] for mode in modes))
        return raw_record(modes, occupied_mass, free_mass)
    return cell


def case_skewed(rng):
    tiles = []

    # North pair: rows up to 19 move north into 0 to 15, the south is empty.
    field = converging_field(rng, (15.5, 7.5), (0.2, 0.5), 1.0, 8,
                             occupied=lambda x, y: y <= 19)
    tiles.append((source_from(field), scene_evidence(rng), gm.Config()))

    # Diagonal pair NW and SE.
    north_west = converging_field(rng, (7.5, 7.5), 0.5, 1.0, 8)
    south_east = converging_field(rng, (23.5, 23.5), 0.5, 1.0, 8)

    def diagonal(x, y):
        if x + y <= 31:
            return north_west(x, y)
        return south_east(x, y)
    tiles.append((source_from(diagonal), scene_evidence(rng), gm.Config()))

    # West pair NW and SW.
    field = converging_field(rng, (7.5, 15.5), (0.5, 0.1), 1.0, 8,
                             occupied=lambda x, y: x <= 19)
    tiles.append((source_from(field), scene_evidence(rng), gm.Config()))
    return tiles


def case_backlog(rng):
    # Modes a loaded cell carries, by x mod 16. The light cells 8 to 10 keep the source
    # running while the partition's queue drains, so the prior-mass word of x mod 16 = 11
    # arrives while the word of x mod 16 = 7 still waits behind older lane words.
    modes_along_row = [4] * 8 + [0, 2, 1, 4] + [4] * 4

    def cell(x, y):
        count, shift = 0, 0
        # SW, its west halo and the SE cells that move into it
        if 16 <= y <= 31:
            if 0 <= x <= 15:
                count = modes_along_row[x]
            elif -4 <= x <= -1:
                count, shift = 4, 4
            elif 16 <= x <= 19:
                count, shift = 4, -4
        # NE, its east halo and the NW cells that move into it
        elif 0 <= y <= 15:
            if 16 <= x <= 31:
                count = modes_along_row[x - 16]
            elif 32 <= x <= 35:
                count, shift = 4, -4
            elif 12 <= x <= 15:
                count, shift = 4, 4
        modes = []
        for m in range(4):
            if m >= count:
                modes.append((0, 0, 0, 0, 0, 0))
                continue
            modes.append((rng.randint(40, 220), 256 * shift + rng.randint(-60, 60), rng.randint(-60, 60),
                          rng.randint(2, 40), rng.randint(2, 40), rng.randint(-12, 12)))
        occupied_mass, free_mass = masses(rng, sum(mode[0] for mode in modes))
        return raw_record(modes, occupied_mass, free_mass)

    return [(source_from(cell), scene_evidence(rng), gm.Config())]


# FRONT-LOADED TILES
# In beat order, each mode goes to the interior destination within four cells that has the
# fewest candidates so far, ties at random, until the tile holds its share. The early beats of
# every quadrant window then carry four candidates each, and halo and edge modes cross into a
# neighbouring partition wherever its cells are lighter.
def front_loaded(rng, total, partitions):
    counts = {}
    placed = 0
    beats = []
    for beat in range(gm.SOURCE_BEATS):
        _quadrant, x, y = gm.source_cell(beat)
        modes = []
        for _m in range(gm.MODES):
            targets = []
            if placed < total:
                for dy in range(-4, 5):
                    for dx in range(-4, 5):
                        tx, ty = x + dx, y + dy
                        if (gm.is_interior(tx, ty) and gm.partition_of(tx, ty) in partitions
                                and counts.get((tx, ty), 0) < gm.BIN_SLOTS):
                            targets.append((counts.get((tx, ty), 0), dx, dy))
            if not targets:
                modes.append((0, 0, 0, 0, 0, 0))
                continue
            fewest = min(count for count, _dx, _dy in targets)
            _count, dx, dy = rng.choice([t for t in targets if t[0] == fewest])
            counts[(x + dx, y + dy)] = fewest + 1
            placed += 1
            vx = 256 * dx + rng.randint(-120, 120)
            vy = 256 * dy + rng.randint(-120, 120)
            modes.append((rng.randint(60, 255), vx, vy,
                          rng.randint(2, 40), rng.randint(2, 40), rng.randint(-12, 12)))
        occupied_mass, free_mass = masses(rng, sum(mode[0] for mode in modes))
        beats.append(raw_record(modes, occupied_mass, free_mass))
    return beats


def case_front(rng):
    tiles = []
    for _ in range(3):
        tiles.append((front_loaded(rng, 2500, (0, 1, 2, 3)), scene_evidence(rng), gm.Config()))
    for _ in range(3):
        tiles.append((front_loaded(rng, 1900, (0, 1)), scene_evidence(rng), gm.Config()))
    return tiles


# PACED TILES
# As in the front-loaded tiles, modes are placed in beat order, each on the lightest interior
# destination within four cells. A mode goes to the loaded partition with fewer candidates so far,
# and only while that partition's words, the prior-mass words and the marker included, stay at
# most PACED_LEAD ahead of one a beat. The last PACED_QUIET_BEATS beats carry no candidate.
PACED_SHARE = 1280
PACED_LEAD = 8
PACED_QUIET_BEATS = 32


def fixed_arrivals():
    """Prior-mass words and markers that each source beat brings to each partition."""
    arrivals = [[0] * 4 for _ in range(gm.SOURCE_BEATS)]
    interior = [0] * 4
    for beat in range(gm.SOURCE_BEATS):
        quadrant, x, y = gm.source_cell(beat)
        if gm.is_interior(x, y):
            interior[quadrant] += 1
            if interior[quadrant] % 4 == 0:
                arrivals[beat][quadrant] += 1
    for partition in range(4):
        arrivals[-1][partition] += 1
    return arrivals


def paced(rng, partitions):
    counts = {}
    placed = [0] * 4
    waiting = [0] * 4
    beats = []
    aimed = []
    for beat, arrived in enumerate(fixed_arrivals()):
        _quadrant, x, y = gm.source_cell(beat)
        arrived = list(arrived)
        modes = [(0, 0, 0, 0, 0, 0)] * gm.MODES
        lanes = rng.sample(range(gm.MODES), gm.MODES) if beat < gm.SOURCE_BEATS - PACED_QUIET_BEATS else []
        for lane in lanes:
            # A partition takes one more word only while its waiting and arrived words come to
            # PACED_LEAD or fewer, so that at most PACED_LEAD + 1 wait before the beat's drain.
            targets = {}
            for dy in range(-4, 5):
                for dx in range(-4, 5):
                    tx, ty = x + dx, y + dy
                    if not gm.is_interior(tx, ty):
                        continue
                    partition = gm.partition_of(tx, ty)
                    if (partition in partitions and placed[partition] < PACED_SHARE
                            and waiting[partition] + arrived[partition] <= PACED_LEAD
                            and counts.get((tx, ty), 0) < gm.BIN_SLOTS):
                        targets.setdefault(partition, []).append((counts.get((tx, ty), 0), dx, dy))
            if not targets:
                continue

            # Lighter partition, then lightest destination in it
            lightest = min(placed[partition] for partition in targets)
            partition = rng.choice([p for p in sorted(targets) if placed[p] == lightest])
            fewest = min(count for count, _dx, _dy in targets[partition])
            _count, dx, dy = rng.choice([t for t in targets[partition] if t[0] == fewest])
            counts[(x + dx, y + dy)] = fewest + 1
            placed[partition] += 1
            arrived[partition] += 1
            aimed.append((beat, lane, partition, gm.cell_index(x + dx, y + dy)))
            modes[lane] = (rng.randint(60, 255), 256 * dx + rng.randint(-120, 120),
                           256 * dy + rng.randint(-120, 120),
                           rng.randint(2, 40), rng.randint(2, 40), rng.randint(-12, 12))
        waiting = [max(0, waiting[p] + arrived[p] - 1) for p in range(4)]
        occupied_mass, free_mass = masses(rng, sum(mode[0] for mode in modes))
        beats.append(raw_record(modes, occupied_mass, free_mass))

    # Every candidate must reach the cell that it was aimed at.
    words = gm.partition_words(beats, gm.Config(), gm.Counts())
    landed = sorted((beat, place, partition, word >> 56)
                    for partition in range(4) for beat, place, word in words[partition] if place < 4)
    assert landed == sorted(aimed)
    assert all(placed[p] == (PACED_SHARE if p in partitions else 0) for p in range(4)), placed
    return beats


def case_paced(rng):
    tiles = []
    for _ in range(3):
        tiles.append((paced(rng, (0, 2)), scene_evidence(rng), gm.Config()))
    for _ in range(3):
        tiles.append((paced(rng, (0, 3)), scene_evidence(rng), gm.Config()))
    return tiles


CONFIG_SEQUENCE = (
    gm.Config(),
    gm.Config(noise_x=0x30, noise_y=0x00, survival=0x60, gate=0x08, decay=0x40,
              birth_threshold=0x00, birth_factor=0xFF, birth_variance=0x60, prune=0x30),
    gm.Config(noise_x=0x00, noise_y=0xFF, survival=0xFF, gate=0xFF, decay=0xFF,
              birth_threshold=0xFF, birth_factor=0x01, birth_variance=0x00, prune=0x00),
    gm.Config(noise_x=0x11, noise_y=0x22, survival=0xC0, gate=0x02, decay=0x00,
              birth_threshold=0x10, birth_factor=0xC0, birth_variance=0xFF, prune=0x80),
)


def case_config_change(rng):
    field = converging_field(rng, (15.5, 15.5), 0.1, 1.5, 64, variance=(0, 30))
    source = source_from(field)
    evidence = scene_evidence(rng)
    return [(source, evidence, config) for config in CONFIG_SEQUENCE]


def case_empty(rng):
    def cell(_x, _y):
        # Existence zero with junk in the other fields, which must be ignored.
        modes = [(0, rng.randint(-2048, 2047), rng.randint(-2048, 2047), rng.randint(0, 255),
                  rng.randint(0, 255), rng.randint(-128, 127)) for _ in range(4)]
        return raw_record(modes, rng.randint(0, 65535), rng.randint(0, 65535))

    tiles = []
    for number in range(6):
        config = CONFIG_SEQUENCE[number % 4] if number < 4 else random_config(rng)
        tiles.append((source_from(cell), scene_evidence(rng), config))
    return tiles


def case_sametwo(rng):
    def quantized_field(shift_choices, step, variances):
        def cell(x, y):
            sx = rng.choice(shift_choices)
            sy = rng.choice(shift_choices)
            modes = []
            for _m in range(4):
                vx = 256 * sx + step * rng.randint(-2, 2)
                vy = 256 * sy + step * rng.randint(-2, 2)
                modes.append((rng.choice([rng.randint(1, 255), 40, 40, 64]), vx, vy,
                              rng.choice(variances), rng.choice(variances), rng.randint(-3, 3)))
            return raw_record(modes, rng.randint(0, 30000), rng.randint(0, 30000))
        return cell

    def light_evidence(_partition, _index):
        return rng.randint(0, 200), rng.randint(0, 40)

    # Modes 0 and 1 stay apart (D 4096, V 17) and mode 2 sits midway (D 1024 to both).
    def tie_or_quantized(x, y):
        if (x + y) % 3:
            return quantized_field([0], 32, [0, 1, 2, 3])(x, y)
        modes = [(rng.randint(1, 255), vx, 16 * (x % 2), 4, 4, rng.randint(-3, 3))
                 for vx in (-32, 32, 0)]
        modes.append((rng.randint(1, 255), 32 * rng.randint(-2, 2), 0, 4, 4, 0))
        return raw_record(modes, rng.randint(0, 30000), rng.randint(0, 30000))

    tiles = []
    tiles.append((source_from(tie_or_quantized),
                  evidence_from(light_evidence),
                  gm.Config(noise_x=0, noise_y=0, gate=0x04, prune=0x01)))
    tiles.append((source_from(quantized_field([-1, 0, 0, 1], 32, [0, 1, 2, 4])),
                  evidence_from(light_evidence),
                  gm.Config(noise_x=0, noise_y=0, gate=0x04, prune=0x01)))
    tiles.append((source_from(quantized_field([-1, 0, 1], 48, [0, 4, 8, 16])),
                  evidence_from(light_evidence),
                  gm.Config(noise_x=1, noise_y=0, gate=0x10, prune=0x00)))
    return tiles


# REPLACE RULE
# A home cell's four modes fill the destination's slots 0 to 3, and the cell after it in
# raster order moves its modes in by one cell, into slots 4 to 7. Held modes and movers lie
# 64 apart in velocity and GATE is 1/16, so every mover fails every gate, except one at
# -129 that merges into the held mode at -128. SURVIVAL 0xFF takes one from each existence.
HELD_SPOTS = (-64, 0, 64)
MOVER_SPOTS = (-352, -288, -224, -160)
MERGE_HELD = -128
MERGE_MOVER = -129

# (existences of the held modes, slot of the mode at -128, movers as (existence, merges))
FAIL = False
MERGE = True
REPLACE_SCENARIOS = (
    ((60, 50, 40, 70), 0, ((30, FAIL),)),
    ((60, 50, 40, 70), 0, ((40, FAIL),)),
    ((60, 50, 40, 70), 0, ((41, FAIL),)),
    ((60, 50, 40, 70), 0, ((30, FAIL), (40, FAIL), (41, FAIL), (45, FAIL))),
    ((40, 50, 40, 70), 1, ((40, FAIL), (41, FAIL), (40, FAIL))),
    ((20, 100, 110, 120), 1, ((19, FAIL), (20, FAIL), (21, FAIL), (22, FAIL))),
    ((100, 20, 110, 120), 0, ((21, FAIL), (20, FAIL), (19, FAIL), (22, FAIL))),
    ((100, 110, 20, 120), 0, ((20, FAIL), (21, FAIL), (21, FAIL), (19, FAIL))),
    ((100, 110, 120, 20), 0, ((22, FAIL), (19, FAIL), (20, FAIL), (23, FAIL))),
    ((200, 127, 201, 202), 0, ((126, FAIL), (127, FAIL), (128, FAIL), (128, FAIL))),
    ((128, 200, 201, 202), 1, ((127, FAIL), (128, FAIL), (129, FAIL))),
    ((254, 254, 253, 254), 0, ((252, FAIL), (253, FAIL), (254, FAIL), (254, FAIL))),
    ((1, 2, 3, 4), 3, ((1, FAIL), (2, FAIL), (1, FAIL), (3, FAIL))),
    ((40, 50, 60, 70), 0, ((20, MERGE), (45, FAIL), (50, FAIL), (51, FAIL))),
    ((30, 40, 200, 50), 2, ((100, MERGE), (29, FAIL), (30, FAIL), (31, FAIL))),
    ((60, 50, 40, 0), 0, ((10, FAIL), (20, FAIL))),
    ((60, 50, 40, 0), 0, ((5, FAIL), (5, FAIL), (4, FAIL))),
    ((0x0F, 0x80, 0x90, 0xA0), 1, ((0x10, FAIL), (0x0F, FAIL), (0x0E, FAIL))),
    ((0xEF, 0xF0, 0xF1, 0xF2), 0, ((0xF0, FAIL), (0xEF, FAIL), (0xEE, FAIL))),
    ((0xAA, 0x55, 0xAB, 0xAC), 0, ((0xAA, FAIL), (0x56, FAIL), (0x55, FAIL))),
    ((0x7F, 0x80, 0x81, 0x82), 1, ((0x80, FAIL), (0x7F, FAIL), (0x7E, FAIL), (0x81, FAIL))),
    ((90, 80, 70, 60), 0, ((10, FAIL), (20, FAIL), (30, FAIL), (40, FAIL))),
    ((90, 80, 70, 60), 0, ((61, FAIL), (59, FAIL), (62, FAIL), (60, FAIL))),
    ((60, 60, 60, 60), 2, ((60, FAIL), (61, FAIL), (60, MERGE), (61, FAIL))),
)


def random_scenario(rng):
    held = [rng.choice([rng.randint(1, 254), rng.randint(30, 40)]) for _ in range(4)]
    movers = []
    for _ in range(rng.randint(1, 4)):
        lightest = min(held)
        existence = max(1, min(254, lightest + rng.choice([-1, 0, 1, rng.randint(-30, 30)])))
        movers.append((existence, rng.random() < 0.15))
    return tuple(held), rng.randint(0, 3), tuple(movers)


def replace_field(rng, axis, scenario_of):
    """axis 0: a home cell at even x and its movers at x + 1; axis 1: the same along y."""
    def spread(value):
        return (value, 0) if axis == 0 else (0, value)

    # The pair that merges shares its velocity across the axis, the others scatter there.
    def mode(existence, velocity, jitter):
        vx, vy = spread(velocity)
        cross = 0 if velocity in (MERGE_HELD, MERGE_MOVER) else rng.randint(-40, 40)
        vx, vy = (vx, vy + cross) if axis == 0 else (vx + cross, vy)
        return (existence + 1 if existence else 0, vx, vy, rng.randint(0, 4), rng.randint(0, 4),
                rng.randint(-jitter, jitter))

    def cell(x, y):
        position = (x, y)[axis]
        if not gm.is_interior(x, y):
            modes = [(0, 0, 0, 0, 0, 0)] * 4
        elif position % 2 == 0:
            held, merge_slot, _movers = scenario_of(x, y)
            spots = list(HELD_SPOTS)
            modes = [mode(e, MERGE_HELD if j == merge_slot else spots.pop(0), 2) for j, e in enumerate(held)]
        else:
            home = (x - 1, y) if axis == 0 else (x, y - 1)
            _held, _merge_slot, movers = scenario_of(*home)
            modes = []
            for lane in range(4):
                if lane >= len(movers):
                    modes.append((0, 0, 0, 0, 0, 0))
                    continue
                existence, merges = movers[lane]
                modes.append(mode(existence, MERGE_MOVER if merges else MOVER_SPOTS[lane], 2))
        return raw_record(modes, rng.randint(0, 65535), rng.randint(0, 65535))
    return cell


def case_replace(rng):
    # Every second destination takes a listed scenario, the others a random one, so each
    # listed scenario lands in every partition and in groups of both merge lanes.
    scenarios = {}

    def scenario_of(x, y):
        key = (x, y)
        if key not in scenarios:
            number = len(scenarios)
            if number % 2 == 0:
                scenarios[key] = REPLACE_SCENARIOS[(number // 2) % len(REPLACE_SCENARIOS)]
            else:
                scenarios[key] = random_scenario(rng)
        return scenarios[key]

    def light_evidence(_partition, _index):
        return rng.randint(0, 120), rng.randint(0, 12)

    quiet = gm.Config(noise_x=0, noise_y=0, survival=0xFF, gate=0x01, birth_threshold=0xFF, prune=0)
    lively = gm.Config(noise_x=0, noise_y=0, survival=0xFF, gate=0x01, birth_threshold=0x20, prune=0x01)
    tiles = [(source_from(replace_field(rng, 0, scenario_of)), evidence_from(lambda _p, _i: (0, 0)), quiet)]
    scenarios.clear()
    tiles.append((source_from(replace_field(rng, 1, scenario_of)), evidence_from(light_evidence), lively))
    return tiles


# READY THRESHOLD
# Each interior beat of the north-west window carries exactly one word for partition 0: a
# still mode, or on the fourth cell of a group the prior-mass word alone. The other windows
# carry their prior-mass words only, so the words held in partition 0's FIFO rise by one a
# beat while the partition takes none.
def case_ready_level(rng):
    def cell(x, y):
        modes = [(0, 0, 0, 0, 0, 0)] * 4
        if 0 <= x <= 15 and 0 <= y <= 15 and x % 4 != 3:
            modes[0] = (rng.randint(20, 200), rng.randint(-100, 100), rng.randint(-100, 100),
                        rng.randint(0, 40), rng.randint(0, 40), rng.randint(-12, 12))
        return raw_record(modes, rng.randint(0, 30000), rng.randint(0, 30000))

    return [(source_from(cell), scene_evidence(rng), gm.Config()) for _ in range(3)]


# LONG RUN OF THE PRIOR
# One super-tile is run for as many frames as the worst case of the prior needs, each
# frame's source being the records of the frame before and an empty halo. A third of the
# cells hold no mode and follow that worst case from a free mass of 0x8080, so in the last
# frame their free mass is 0 where a 16-bit prior gives 32,512. The other cells hold still
# modes under evidence of their own. The case keeps the first two and the last three frames.
WORST_FRAMES = prior_error.worst_frames()
LONG_RUN_FRAMES = len(WORST_FRAMES)
LONG_RUN_KEPT = (0, 1, LONG_RUN_FRAMES - 3, LONG_RUN_FRAMES - 2, LONG_RUN_FRAMES - 1)
LONG_RUN_CONFIG = gm.Config(noise_x=0x02, noise_y=0x02, survival=0xFF, gate=0x10, decay=0xFF,
                            birth_threshold=0x20, birth_factor=0x80, birth_variance=0x10, prune=0x02)


def long_run_worst(x, y):
    return (x + 2 * y) % 3 == 0


def long_run_frames(rng):
    """Source, evidence and records of every frame, and the cells of the worst case."""
    regimes = {}
    for y in range(gm.TILE):
        for x in range(gm.TILE):
            if not long_run_worst(x, y):
                regimes[(x, y)] = rng.choice([(0, 0), (1, 0), (0, 2), (0, 7), (3, 5),
                                              (rng.randint(0, 255), rng.randint(0, 30))])

    def start(x, y):
        if not gm.is_interior(x, y):
            return 0
        if long_run_worst(x, y):
            return raw_record([(0, 0, 0, 0, 0, 0)] * 4, 0, prior_error.WORST_START)
        modes = [(rng.randint(20, 250), rng.randint(-100, 100), rng.randint(-100, 100),
                  rng.randint(0, 30), rng.randint(0, 30), rng.randint(-8, 8)) for _ in range(4)]
        return raw_record(modes, rng.randint(0, 65535), rng.randint(0, 65535))

    def evidence(number):
        def cell(partition, index):
            x = 16 * (partition % 2) + index % 16
            y = 16 * (partition // 2) + index // 16
            if long_run_worst(x, y):
                _decay, _op, zo, zf = WORST_FRAMES[number]
                return zo, zf
            return regimes[(x, y)]
        return evidence_from(cell)

    assert all(decay == LONG_RUN_CONFIG.decay for decay, _op, _zo, _zf in WORST_FRAMES)
    frames = []
    source = source_from(start)
    for number in range(LONG_RUN_FRAMES):
        evidence_beats = evidence(number)
        results, _counts, _words = gm.process_supertile(source, evidence_beats, LONG_RUN_CONFIG)
        frames.append((source, evidence_beats, results))
        records = {}
        for beat, record in enumerate(results):
            partition, index = beat % 4, beat // 4
            records[(16 * (partition % 2) + index % 16, 16 * (partition // 2) + index // 16)] = record
        source = source_from(lambda x, y: records.get((x, y), 0))
    return frames


def case_long_run(rng):
    frames = long_run_frames(rng)

    # The full model must end where the cell analysis ends: cell (0, 0) is a worst cell.
    _worst_free, _worst_occupied, _reference, engine = prior_error.long_run(prior_error.WORST_START, WORST_FRAMES)
    assert long_run_worst(0, 0) and gm.Record.unpack(frames[-1][2][0]).free == engine.free
    return [(frames[number][0], frames[number][1], LONG_RUN_CONFIG) for number in LONG_RUN_KEPT]


CASES = {
    "workload": (case_workload, 101),
    "random": (case_random, 102),
    "overflow": (case_overflow, 103),
    "survival": (case_survival, 104),
    "converge_one": (case_converge_one, 105),
    "skewed": (case_skewed, 106),
    "backlog": (case_backlog, 110),
    "config_change": (case_config_change, 107),
    "empty": (case_empty, 108),
    "sametwo": (case_sametwo, 109),
    "replace": (case_replace, 111),
    "ready_level": (case_ready_level, 112),
    "long_run": (case_long_run, 113),
    "front": (case_front, 114),
    "paced": (case_paced, 115),
}

# Cases whose bench needs the words that each source beat brings to each partition
WORD_COUNT_CASES = ("ready_level",)


# OUTPUT

def write_hex(path, values, digits, what):
    with open(path, "w") as handle:
        handle.write(f"// Generated by {COMMAND}; do not edit.\n")
        handle.write(f"// {what}\n")
        for value in values:
            assert 0 <= value < 1 << (4 * digits)
            handle.write(f"{value:0{digits}x}\n")


def beat_word_counts(tiles):
    """For each source beat, the words that its super-tile has brought each partition so
    far, the marker counted at the last beat; partition k in bits [16k+15:16k]."""
    lines = []
    for source, _evidence, config in tiles:
        words = gm.partition_words(source, config, gm.Counts())
        totals = [0] * 4
        for beat in range(gm.SOURCE_BEATS):
            for partition in range(4):
                while totals[partition] < len(words[partition]) and words[partition][totals[partition]][0] == beat:
                    totals[partition] += 1
            lines.append(sum(count << (16 * partition) for partition, count in enumerate(totals)))
    return lines


def write_case(directory, tiles, word_counts=False):
    os.makedirs(directory, exist_ok=True)
    results, total, per_tile = gm.process(tiles)
    results_b0, _total, _per_tile = gm.process(tiles, b0=True)
    write_hex(os.path.join(directory, "src.hex"),
              [beat for source, _e, _c in tiles for beat in source], 64, "source beats")
    write_hex(os.path.join(directory, "evd.hex"),
              [beat for _s, evidence, _c in tiles for beat in evidence], 16, "evidence beats")
    write_hex(os.path.join(directory, "cfg.hex"),
              [config.to_word() for _s, _e, config in tiles], 18,
              "configuration per super-tile: NOISE, SURVIVAL, GATE, DECAY, BIRTH, PRUNE")
    write_hex(os.path.join(directory, "res.hex"), results, 64, "expected result beats")
    # Both result files carry the same header, so where B0 changes nothing they are one
    # object in the repository.
    write_hex(os.path.join(directory, "res_b0.hex"), results_b0, 64, "expected result beats")
    write_hex(os.path.join(directory, "info.hex"),
              [len(tiles), total.vanished, total.overflow, total.candidates], 8,
              "super-tiles, VANISHED, OVERFLOW, candidates reaching binning")
    if word_counts:
        write_hex(os.path.join(directory, "words.hex"), beat_word_counts(tiles), 16,
                  "words of each partition after each source beat of its super-tile")
    changed = sum(a0 != b0 for a0, b0 in zip(results, results_b0))
    return total, per_tile, changed


def summary(name, tiles, total, per_tile, changed):
    count = len(tiles)
    busiest = max(max(words) for _counts, words in per_tile)
    lines = [
        f"{name}: {count} super-tiles, "
        f"candidates per destination {total.candidates / (1024 * count):.3f}, "
        f"binned {total.binned}, vanished {total.vanished}, overflow {total.overflow}, "
        f"busiest partition {busiest} words",
        f"  per super-tile candidates/cell "
        + " ".join(f"{counts.candidates / 1024:.2f}" for counts, _w in per_tile)
        + ", words per partition "
        + " ".join("/".join(str(w) for w in words) for _c, words in per_tile),
        f"  merges {total.merges} into slots {total.merged_into}, placed {total.placed}, "
        f"evictions {total.evictions} (B0 drops {total.b0_drops}, equal {total.equal_evictions}), "
        f"gate ties {total.gate_ties}, same-beat pairs {total.same_beat_pairs}, "
        f"result beats changed by B0 {changed}",
        f"  births {total.births}, prunes {total.prunes}, clipped evidence {total.clipped_evidence}, "
        f"saturated variance {total.saturated_sxx}, saturated covariance {total.saturated_sxy}",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    for name in arguments.names:
        generate, seed = CASES[name]
        tiles = generate(random.Random(seed))
        total, per_tile, changed = write_case(os.path.join(arguments.out, name), tiles,
                                              name in WORD_COUNT_CASES)
        print(summary(name, tiles, total, per_tile, changed))
        if name == "workload":
            print(f"FIGURE candidates_per_cell {total.candidates / (1024 * len(tiles)):.3f}")
        if name == "long_run":
            worst_free, _o, reference, engine = prior_error.long_run(prior_error.WORST_START, WORST_FRAMES)
            print(f"  worst cells end at free mass {engine.free} where a 16-bit prior gives {reference.free}")


if __name__ == "__main__":
    main()
