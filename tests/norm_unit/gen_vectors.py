#!/usr/bin/env python3
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from pic_model import ANTENNAS, LAYERS, channel_power, narrow, recip, rnd  # noqa: E402

FRAME = 13
LOAD_CYCLE = 1
Z_CYCLE = 4
POWER_BOUND = 37  # stage_valid to power_ready with the squares pushed to the free cycles


# RANDOM SOURCE
class Source:
    # Only random() is used, because its stream is the one that Python keeps fixed across versions.
    def __init__(self, seed):
        self.generator = random.Random(seed)

    def random(self):
        return self.generator.random()

    def randint(self, low, high):
        return low + min(high - low, int(self.generator.random() * (high - low + 1)))

    def randrange(self, low, high=None):
        if high is None:
            low, high = 0, low
        return self.randint(low, high - 1)

    def choice(self, values):
        return values[self.randint(0, len(values) - 1)]


# RECIPROCAL VECTORS
# Every m16 (X = m16, k = 15), both ends of every exponent, and random X over the whole range.
def recip_values(source):
    values = list(range(1 << 15, 1 << 16))
    for k in range(26):
        values += [1 << k, (2 << k) - 1, (1 << k) + 1]
    values += [7, 1024, 1799, (1 << 26) - 1]
    values += [source.randrange(1, 1 << 26) for _ in range(4000)]
    return values


def write_recip(path, source):
    with open(path, "w") as out:
        for value in recip_values(source):
            mantissa, exponent = recip(value)
            out.write(f"{value:07x} {mantissa:04x} {exponent:02x}\n")


# NORMALIZATION VECTORS
def signed_hex(value, bits):
    return f"{value & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def pack_stage(matrix):
    word = 0
    for a in range(ANTENNAS):
        for layer in range(LAYERS):
            entry_i, entry_q = matrix[a][layer]
            entry = (entry_i & 0xFFFF) | ((entry_q & 0xFFFF) << 16)
            word |= entry << (32 * (4 * a + layer))
    return word


def tone_beats(powers, matched, variance, noise):
    beats = []
    for layer in range(LAYERS):
        z16 = [narrow(part, 11, "z") for part in matched[layer]]
        weighted = sum(variance[m] * powers[m] for m in range(LAYERS) if m != layer)
        interference = rnd(weighted, 10)
        denominator = max(powers[layer] + noise[layer] + interference, 1)
        noise_total = max(noise[layer] + interference, 1)
        mantissa, exponent = recip(denominator)
        x = [narrow(part * mantissa, 5 + exponent, "x") for part in z16]
        mantissa, exponent = recip(noise_total)
        sinr = narrow(powers[layer] * mantissa, 8 + exponent, "sinr", unsigned=True)
        beats.append((x[0] & 0xFFFF) | ((x[1] & 0xFFFF) << 16) | (sinr << 32))
    return beats


# Edge channel: p = 1017, 1792, 0 and a plain layer. With v = 0 and N = 7, 7, 1 the first three layers
# get d = 1024 (recip 65535, k = 10), n = 7 (recip 37449, k = 2) and d = n = 1 (recip 65535, k = 0).
EDGE_MATRIX = [[(1443, 0), (1915, 53), (0, 0), (900, -700)]] + [[(0, 0)] * 3 + [(-300, 120)]] * 3
EDGE_NOISE = [7, 7, 1, 40]


def edge_tones():
    scale = 1 << 11
    tones = []
    # beat 16384 r over 2^15 and 16 r over 2^5 land exactly on 32767.5 and saturate, and the
    # negative pair rounds to -32767 and saturates to -32768
    tones.append(([(16384 * scale, -16384 * scale), (1000 * scale, 5 * scale),
                   (16 * scale, -16 * scale), (3000 * scale, -3000 * scale)], [0, 0, 0, 0]))
    tones.append(([(16383 * scale, -16385 * scale), (-32768 * scale, 32767 * scale),
                   (15 * scale, -17 * scale), ((1 << 35) - 1, -(1 << 35))], [0, 0, 0, 0]))
    # z exactly on the half of the capture rounding
    tones.append(([(16384 * scale - 1024, -16384 * scale - 1024), (1024, -1024),
                   (16 * scale + 1023, -16 * scale + 1024), (0, 0)], [0, 0, 0, 0]))
    return tones


def random_matrix(source):
    scale = source.choice([64, 1024, 8192, 32767])
    return [[(source.randint(-scale, min(scale, 32767)), source.randint(-scale, min(scale, 32767)))
             for _ in range(LAYERS)] for _ in range(ANTENNAS)]


def random_tone(source):
    matched = []
    for _ in range(LAYERS):
        reach = source.choice([1 << 20, 1 << 27, 1 << 33, 1 << 35])
        matched.append((source.randrange(-reach, reach), source.randrange(-reach, reach)))
    variance = [source.choice([0, 255, source.randrange(256)]) for _ in range(LAYERS)]
    return matched, variance


def write_norm(path, source, random_rbs):
    # RB 0 is the edge channel, staged with nothing else in flight. Each later RB is staged while the
    # last one's tones are loaded and their beats run, some of them after a first word that they drop.
    rbs = [(EDGE_MATRIX, EDGE_NOISE, edge_tones())]
    for _ in range(random_rbs):
        noise = [source.choice([0, 1, source.randrange(1 << 10), source.randrange(1 << 15)]) for _ in range(LAYERS)]
        tones = [random_tone(source) for _ in range(source.randint(2, 12))]
        rbs.append((random_matrix(source), noise, tones))

    stages = []
    loads = []
    beats = []
    stage_cycle = 20
    free_cycle = stage_cycle + POWER_BOUND + 1
    load_frame = -1
    z_frame = -1
    for index, (matrix, noise, tones) in enumerate(rbs):
        if index > 0 and source.random() < 0.3:
            stages.append((stage_cycle - source.randint(5, 20), pack_stage(random_matrix(source)), None))
        powers = channel_power(matrix)
        stages.append((stage_cycle, pack_stage(matrix), powers))
        first_cycle = None
        for position, (matched, variance) in enumerate(tones):
            load_frame = max(load_frame + 1 + (source.random() < 0.15), z_frame - 1,
                             -(-(free_cycle - LOAD_CYCLE) // FRAME) if position == 0 else 0)
            z_frame = max(load_frame + 2 + (source.random() < 0.15), z_frame + 1)
            load_cycle = FRAME * load_frame + LOAD_CYCLE
            if position == 0:
                first_cycle = load_cycle
            loads.append((load_cycle, int(position == 0), variance, noise, FRAME * z_frame + Z_CYCLE, matched))
            beats += tone_beats(powers, matched, variance, noise)
        stage_cycle = first_cycle + 21 + source.randint(0, 3 * FRAME)
        free_cycle = stage_cycle + POWER_BOUND + 1

    with open(path, "w") as out:
        for cycle, word, powers in stages:
            expected = 0 if powers is None else sum(p << (16 * layer) for layer, p in enumerate(powers))
            out.write(f"S {cycle} {int(powers is not None)} {word:0128x} {expected:016x}\n")
        for load_cycle, first, variance, noise, z_cycle, matched in loads:
            packed_variance = sum(v << (8 * layer) for layer, v in enumerate(variance))
            packed_noise = sum(n << (16 * layer) for layer, n in enumerate(noise))
            packed_z = "".join(signed_hex(part, 36) for layer in reversed(matched) for part in reversed(layer))
            out.write(f"T {load_cycle} {first} {packed_variance:08x} {packed_noise:016x} {z_cycle} {packed_z}\n")
        for beat in beats:
            out.write(f"B {beat:012x}\n")


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    source = Source(12)
    write_recip(out / "recip_vectors.txt", source)
    write_norm(out / "norm_vectors.txt", source, 60)


if __name__ == "__main__":
    main()
