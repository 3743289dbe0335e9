#!/usr/bin/env python3
import random
import sys
from math import isqrt
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from pic_model import ANTENNAS, BLEND_GUARD, LAYERS, RB_TONES, blend_rb, recip, rnd  # noqa: E402

FRAME = 13
FIRST_FRAME_CYCLE = 20
ENERGY_CYCLE = 1        # energy_valid in the load frame
CORR_CYCLE = 8          # antenna 0 of the correlation, in the frame after the compute frame
BLEND_CYCLE = 9         # blend_start in that same frame of the RB's last tone
CAPTURE_CYCLE = 3       # the stored word is in the staging register from here
WEIGHT_CYCLE = 5        # in the RB's first load frame, after the last RB's factors took theirs
PRODUCT_LIMIT = 1 << 25  # a lane product over 8
CORRELATION_LIMIT = RB_TONES * PRODUCT_LIMIT
MEAN_SQUARE_LIMIT = 512 * 512
ENERGY_LIMIT = 2 * RB_TONES * MEAN_SQUARE_LIMIT
R40_CORRECTION = (1 << 20) + 9


# RANDOM SOURCE
class Source:
    # Only random() is used, because its stream is the one that Python keeps fixed across versions.
    def __init__(self, seed):
        self.generator = random.Random(seed)

    def random(self):
        return self.generator.random()

    def randint(self, low, high):
        return low + min(high - low, int(self.generator.random() * (high - low + 1)))

    def choice(self, values):
        return values[self.randint(0, len(values) - 1)]


# SOFT MEANS
# 24 means (I and Q of 12 tones) whose squares add up to E exactly. A square of 512^2 stands for a mean of
# -512, because +512 does not fit 10 bits.
def four_squares(value):
    for a in range(min(512, isqrt(value)), -1, -1):
        left_a = value - a * a
        if left_a > 3 * MEAN_SQUARE_LIMIT:
            break
        for b in range(min(a, isqrt(left_a)), -1, -1):
            left_b = left_a - b * b
            if left_b > 2 * MEAN_SQUARE_LIMIT:
                break
            for c in range(min(b, isqrt(left_b)), -1, -1):
                left_c = left_b - c * c
                if left_c > MEAN_SQUARE_LIMIT:
                    break
                d = isqrt(left_c)
                if d * d == left_c and d <= c:
                    return [a, b, c, d]
    return None


# The first 20 magnitudes are drawn near an even share, closely near the top of the range, and the last
# four are solved. A draw whose last four have no solution is drawn again.
def energy_means(source, energy):
    if not 0 <= energy <= ENERGY_LIMIT or ENERGY_LIMIT - 1023 < energy < ENERGY_LIMIT:
        raise ValueError(f"energy {energy} is no sum of 24 squares of 10-bit means")
    for _ in range(100):
        magnitudes = []
        left = energy
        for slot in range(2 * RB_TONES - 4):
            slots_after = 2 * RB_TONES - slot - 1
            low = isqrt(max(0, left - slots_after * MEAN_SQUARE_LIMIT))
            if low * low < left - slots_after * MEAN_SQUARE_LIMIT:
                low += 1
            high = min(512, isqrt(left))
            middle = min(high, max(low, isqrt(left // (slots_after + 1))))
            spread = middle // 4 if middle < 400 else 1
            magnitude = min(high, max(low, middle + source.randint(-spread, spread)))
            magnitudes.append(magnitude)
            left -= magnitude * magnitude
        last = four_squares(left)
        if last is not None:
            break
    else:
        raise ValueError(f"no means found for E {energy}")
    magnitudes += last
    means = [-magnitude if magnitude == 512 or source.random() < 0.5 else magnitude for magnitude in magnitudes]
    for i in range(len(means) - 1, 0, -1):
        j = source.randint(0, i)
        means[i], means[j] = means[j], means[i]
    if sum(m * m for m in means) != energy or any(not -512 <= m <= 511 for m in means):
        raise ValueError(f"means for {energy} are wrong")
    return [(means[2 * t], means[2 * t + 1]) for t in range(RB_TONES)]


# LANE PRODUCTS
# One correlation C' split into 12 products over 8, each within +-2^25.
def split_correlation(source, value):
    if abs(value) > CORRELATION_LIMIT:
        raise ValueError(f"correlation {value} out of range")
    parts = []
    left = value
    for tone in range(RB_TONES):
        after = RB_TONES - tone - 1
        low = max(-PRODUCT_LIMIT, left - after * PRODUCT_LIMIT)
        high = min(PRODUCT_LIMIT, left + after * PRODUCT_LIMIT)
        part = source.randint(low, high) if after else left
        parts.append(part)
        left -= part
    return parts


# CORRECTIONS
# The smallest C' whose blend correction rnd(8 C' f, 19 + k) is the target, so that C' - 1 gives one less.
def correlation_for(target, energy, weight):
    r, k = recip(energy)
    factor = weight * r
    low = (2 * target - 1) << (15 + k)
    value = -(-low // factor)
    if rnd(8 * value * factor, 19 + k) != target:
        raise ValueError(f"no C' for a correction of {target} at E {energy}, w {weight}")
    return value


# C' f exactly on the rounding half of the correction (2 target - 1) / 2, for an odd multiple.
def half_correlation(odd, energy, weight):
    r, k = recip(energy)
    factor = weight * r
    twos = (factor & -factor).bit_length() - 1
    value = odd << (15 + k - twos)
    if (8 * value * factor) % (1 << (19 + k)) != 1 << (18 + k):
        raise ValueError("not a half")
    return value


def correction(value, energy, weight):
    r, k = recip(energy)
    return rnd(8 * value * weight * r, 19 + k)


# RESOURCE BLOCKS
# An RB is its weight, its stored word h[a][l], the energies E_l and the correlations C'[a][l].
def new_rb(weight):
    return {"weight": weight, "h": [[[0, 0] for _ in range(LAYERS)] for _ in range(ANTENNAS)],
            "energy": [0] * LAYERS, "c": [[[0, 0] for _ in range(LAYERS)] for _ in range(ANTENNAS)]}


def random_entry(source):
    return source.choice([32767, -32768, 0, -1, source.randint(-32768, 32767), source.randint(-2048, 2047)])


def random_correlation(source):
    bits = source.randint(0, 29)
    value = source.randint(0, min(CORRELATION_LIMIT, 1 << bits))
    return value if source.random() < 0.5 else -value


def random_energy(source):
    if source.random() < 0.1:
        return source.choice([0, 1, BLEND_GUARD - 1, source.randint(0, BLEND_GUARD - 1)])
    k = source.randint(10, 22)
    energy = source.choice([1 << k, (2 << k) - 1, source.randint(1 << k, (2 << k) - 1)])
    return ENERGY_LIMIT if energy > ENERGY_LIMIT - 1023 else energy


# Near the top of the range not every E is a sum of 24 squares of 10-bit means, so a drawn E steps down
# to the next one that is.
def settled_energy(source, energy):
    while True:
        try:
            return energy, energy_means(source, energy)
        except ValueError:
            energy -= 1


def random_rb(source):
    rb = new_rb(source.choice([0, 1, 255, 128, source.randint(0, 255), source.randint(0, 255)]))
    rb["means"] = [None] * LAYERS
    for layer in range(LAYERS):
        energy, rb["means"][layer] = settled_energy(source, random_energy(source))
        rb["energy"][layer] = energy
        for a in range(ANTENNAS):
            for part in range(2):
                rb["h"][a][layer][part] = random_entry(source)
                value = random_correlation(source)
                blended = energy >= BLEND_GUARD and rb["weight"] > 0
                if blended and source.random() < 0.15:
                    # a correction near the 16-bit edge of this entry, or just past a rounding half
                    h = rb["h"][a][layer][part]
                    target = source.choice([32767 - h, 32768 - h, -32768 - h, -32769 - h,
                                            source.randint(-70000, 70000)])
                    value = correlation_for(target, energy, rb["weight"]) - source.randint(0, 1)
                    if abs(value) > CORRELATION_LIMIT:
                        value = random_correlation(source)
                rb["c"][a][layer][part] = value
    return rb


def set_entry(rb, a, layer, part, h, value):
    if abs(value) > CORRELATION_LIMIT:
        raise ValueError(f"C' {value} out of range")
    rb["h"][a][layer][part] = h
    rb["c"][a][layer][part] = value


def edge_rbs():
    rbs = []

    # Finding R40: a correction of 2^20 + 9 and its negative, at both ends of h, and the clip edges of y
    # (corrections of 2^18 and 2^18 + 1, y = 2^19 and beyond) in every layer at k = 10 to 13.
    rb = new_rb(255)
    targets = [(0, R40_CORRECTION), (0, -R40_CORRECTION), (-32768, R40_CORRECTION), (32767, -R40_CORRECTION),
               (-32768, 1 << 18), (32767, -(1 << 18)), (-32768, (1 << 18) + 1), (32767, -(1 << 18) - 1)]
    for layer, energy in enumerate([1024, 2047, 4096, 16383]):
        rb["energy"][layer] = energy
        for index, (h, target) in enumerate(targets):
            set_entry(rb, index // 2, layer, index % 2, h, correlation_for(target, energy, 255))
    rbs.append(rb)

    # The 16-bit saturation of h + correction, with sums just inside and just past both ends. The largest
    # E leaves corrections of about 10,000 within reach of C', so h makes up the rest.
    rb = new_rb(200)
    sums = [32766, 32767, 32768, 32769, -32767, -32768, -32769, -32770]
    for layer, energy in enumerate([1500, 70000, 1 << 20, ENERGY_LIMIT]):
        rb["energy"][layer] = energy
        reach = min(40000, correction(CORRELATION_LIMIT, energy, 200) - 1)
        for index, total in enumerate(sums):
            target = reach if total > 0 else -reach
            set_entry(rb, index // 2, layer, index % 2, total - target, correlation_for(target, energy, 200))
    rbs.append(rb)

    # Corrections exactly on a rounding half, which rounds up, and the C' one below.
    rb = new_rb(128)
    for layer, energy in enumerate([1024, 3000, 99999, 5000000]):
        rb["energy"][layer] = energy
        for a in range(ANTENNAS):
            odd = [1, -1, 3, -5][a]
            value = half_correlation(odd, energy, 128)
            set_entry(rb, a, layer, 0, -1, value)
            set_entry(rb, a, layer, 1, 0, value - 1)
    rbs.append(rb)

    # The guard: E = 0, 1023 (kept whatever C' is) and 1024, 1025 (blended), with C' at both limits.
    rb = new_rb(255)
    for layer, energy in enumerate([0, BLEND_GUARD - 1, BLEND_GUARD, BLEND_GUARD + 1]):
        rb["energy"][layer] = energy
        for a in range(ANTENNAS):
            set_entry(rb, a, layer, 0, [1234, -32768, 32767, 0][a], CORRELATION_LIMIT if a % 2 else -CORRELATION_LIMIT)
            set_entry(rb, a, layer, 1, [-1234, 32767, -32768, 7][a], -CORRELATION_LIMIT if a % 2 else CORRELATION_LIMIT)
    rbs.append(rb)

    # Every exponent k = 10 to 22 at both ends of its octave, and E at its largest, 24 x 512^2.
    energies = []
    for k in range(10, 23):
        energies += [1 << k, min(ENERGY_LIMIT, (2 << k) - 1)]
    energies.append(ENERGY_LIMIT)
    for first in range(0, len(energies), LAYERS):
        for weight in (1, 255):
            rb = new_rb(weight)
            for layer in range(LAYERS):
                energy = energies[(first + layer) % len(energies)]
                rb["energy"][layer] = energy
                for a in range(ANTENNAS):
                    set_entry(rb, a, layer, 0, 0, CORRELATION_LIMIT >> a)
                    set_entry(rb, a, layer, 1, -1, -(CORRELATION_LIMIT >> (3 * a)))
            rbs.append(rb)

    # Weight 0 blends with f = 0, and C' at its limits on the largest factor.
    rb = new_rb(0)
    for layer in range(LAYERS):
        rb["energy"][layer] = [1024, 5000, 1 << 20, ENERGY_LIMIT][layer]
        for a in range(ANTENNAS):
            set_entry(rb, a, layer, 0, 32767, CORRELATION_LIMIT)
            set_entry(rb, a, layer, 1, -32768, -CORRELATION_LIMIT)
    rbs.append(rb)
    return rbs


def expected_word(rb):
    correlation = [[(8 * rb["c"][a][layer][0], 8 * rb["c"][a][layer][1]) for layer in range(LAYERS)]
                   for a in range(ANTENNAS)]
    matrix = [[tuple(rb["h"][a][layer]) for layer in range(LAYERS)] for a in range(ANTENNAS)]
    return blend_rb(matrix, correlation, rb["energy"], rb["weight"])


def pack_word(matrix):
    word = 0
    for a in range(ANTENNAS):
        for layer in range(LAYERS):
            entry_i, entry_q = matrix[a][layer]
            word |= ((entry_i & 0xFFFF) | ((entry_q & 0xFFFF) << 16)) << (32 * (4 * a + layer))
    return word


# FRAME SCHEDULE
# As the sequencer runs blend passes: tone t loads in frame L_t, computes in C_t and correlates in
# C_t + 1. A load waits for the compute of the tone before, a tone computes after its load and after
# the tone before, and an RB's first tone never loads in the frame that blends the last RB, which is
# the frame after the compute of its last tone. Stalls add whole frames.
def schedule(source, count):
    loads, computes, blends = [], [], []
    last_load = -1
    last_compute = 0
    blend_frame = -1
    for _ in range(count):
        rb_loads, rb_computes = [], []
        for tone in range(RB_TONES):
            load = max(last_load + 1, last_compute) + (source.random() < 0.1) + 4 * (source.random() < 0.01)
            if tone == 0 and load == blend_frame:
                load += 1
            compute = max(load + 1, last_compute + 1) + (source.random() < 0.1)
            rb_loads.append(load)
            rb_computes.append(compute)
            last_load, last_compute = load, compute
        blend_frame = last_compute + 1
        loads.append(rb_loads)
        computes.append(rb_computes)
        blends.append(blend_frame)
    return loads, computes, blends


def cycle_of(frame, cycle):
    return FIRST_FRAME_CYCLE + FRAME * frame + cycle


def junk(source, bits):
    return sum(source.randint(0, 0xFFFF) << (16 * i) for i in range(bits // 16))


def write_vectors(path, source, random_count):
    rbs = edge_rbs()
    rbs += [random_rb(source) for _ in range(random_count)]
    loads, computes, blends = schedule(source, len(rbs))
    records = []
    for index, rb in enumerate(rbs):
        means = rb.get("means") or [energy_means(source, rb["energy"][layer]) for layer in range(LAYERS)]
        products = [[split_correlation(source, rb["c"][a][layer][part]) for part in range(2)]
                    for a in range(ANTENNAS) for layer in range(LAYERS)]
        records.append((cycle_of(loads[index][0], WEIGHT_CYCLE), f"W {rb['weight']:02x}"))
        for tone in range(RB_TONES):
            mean_word = 0
            for layer in range(LAYERS):
                mean_i, mean_q = means[layer][tone]
                mean_word |= ((mean_i & 0x3FF) | ((mean_q & 0x3FF) << 10)) << (20 * layer)
            first, last = int(tone == 0), int(tone == RB_TONES - 1)
            records.append((cycle_of(loads[index][tone], ENERGY_CYCLE), f"E {first} {last} {mean_word:020x}"))
            for a in range(ANTENNAS):
                lane_word = 0
                for layer in range(LAYERS):
                    parts = products[LAYERS * a + layer]
                    product_i = (8 * parts[0][tone]) & ((1 << 33) - 1)
                    product_q = (8 * parts[1][tone]) & ((1 << 33) - 1)
                    lane_word |= (product_i | (product_q << 33)) << (66 * layer)
                records.append((cycle_of(computes[index][tone] + 1, CORR_CYCLE + a), f"C {a} {first} {lane_word:066x}"))
        # The staging register holds the next RB's prefetched word until the blend captures the stored one.
        stored = [[tuple(rb["h"][a][layer]) for layer in range(LAYERS)] for a in range(ANTENNAS)]
        records.append((cycle_of(blends[index], 0), f"S {junk(source, 512):0128x}"))
        records.append((cycle_of(blends[index], CAPTURE_CYCLE), f"S {pack_word(stored):0128x}"))
        records.append((cycle_of(blends[index], BLEND_CYCLE),
                        f"B {index} {pack_word(expected_word(rb)):0128x}"))

    records.sort(key=lambda record: record[0])
    with open(path, "w") as out:
        for cycle, text in records:
            out.write(f"{cycle} {text}\n")

    back_to_back = sum(loads[index][0] == computes[index - 1][-1] for index in range(1, len(rbs)))
    corrections = 0
    saturated = 0
    for rb in rbs:
        for layer in range(LAYERS):
            if rb["energy"][layer] < BLEND_GUARD:
                continue
            for a in range(ANTENNAS):
                for part in range(2):
                    value = correction(rb["c"][a][layer][part], rb["energy"][layer], rb["weight"])
                    corrections += value == R40_CORRECTION or value == -R40_CORRECTION
                    saturated += not -32768 <= rb["h"][a][layer][part] + value <= 32767
    exponents = {recip(rb["energy"][layer])[1] for rb in rbs for layer in range(LAYERS)
                 if rb["energy"][layer] >= BLEND_GUARD}
    guarded = sum(rb["energy"][layer] < BLEND_GUARD for rb in rbs for layer in range(LAYERS))
    if corrections < 2:
        raise ValueError("the corrections of finding R40 are missing")
    if exponents != set(range(10, 23)) or guarded == 0:
        raise ValueError(f"exponents {sorted(exponents)} and {guarded} guarded layers do not cover the range")
    print(f"{len(rbs)} RBs ({len(rbs) - random_count} edge, {back_to_back} back to back), {16 * len(rbs)} entries, "
          f"{guarded} layers kept by the guard, k 10 to 22, {saturated} saturated, {corrections} corrections of "
          f"+-(2^20 + 9), last blend at cycle {cycle_of(blends[-1], 30)}")


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write_vectors(out / "blend_vectors.txt", Source(40), 400)


if __name__ == "__main__":
    main()
