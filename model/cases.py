# FDE test case generator

import os
import sys

import numpy as np

import fde_arith as arith
import fde_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")
N = model.N
ENABLE = model.ADDRESS_ENABLE
NOISE = model.ADDRESS_NOISE
ALIGN = model.ADDRESS_ALIGN
IRQ_ENABLE = 0x20
BEFORE = model.BEFORE_TRAFFIC

RESET_CORE_PREFIX_BEAT = 700
RESET_FABRIC_BEAT = 4 * N + 60


class Builder:
    def __init__(self, name, seed, users, amplitude=150, noise_lsb=4.0):
        self.scenario = model.Scenario(name)
        self.rng = np.random.default_rng(seed)
        self.users = users
        self.amplitude = amplitude
        self.noise_lsb = noise_lsb
        self.channels = {u: [self.channel() for _ in range(2)] for u in range(8)}

    # Channels and chips

    def channel(self):
        k = np.arange(16)
        profile = np.exp(-k / 1.5)
        h = (self.rng.normal(0, 1, 16) + 1j * self.rng.normal(0, 1, 16)) * np.sqrt(profile / 2)
        h /= np.sqrt(np.sum(np.abs(h) ** 2))
        return np.round(h * 16384)

    def taps(self, user, estimate_error=40.0):
        result = []
        for a in range(2):
            h = self.channels[user][a]
            error = self.rng.normal(0, estimate_error, 16) + 1j * self.rng.normal(0, estimate_error, 16)
            result.append(np.clip(np.round(h + error), -32768, 32767))
        return result

    def chips(self, beats, gaps):
        symbols = {}
        received = [np.zeros(beats + 16, dtype=complex) for _ in range(2)]
        for u in self.users:
            s = self.amplitude * ((2 * self.rng.integers(0, 2, beats) - 1) + 1j * (2 * self.rng.integers(0, 2, beats) - 1))
            symbols[u] = s
            for a in range(2):
                received[a][:beats + 15] += np.convolve(s, self.channels[u][a]) / 16384
        beat_list = []
        for q in range(beats):
            values = []
            for a in range(2):
                v = received[a][q] + self.rng.normal(0, self.noise_lsb) + 1j * self.rng.normal(0, self.noise_lsb)
                values.append(complex(np.clip(np.round(v.real), -2048, 2047), np.clip(np.round(v.imag), -2048, 2047)))
            beat_list.append((int(gaps[q]), values[0], values[1]))
        self.scenario.beats = beat_list
        self.scenario.symbols = symbols

    def regular_gaps(self, beats):
        gaps = []
        while len(gaps) < beats:
            d = int(self.rng.integers(0, 11))
            gaps += [30 + d, 30 - d]
        return gaps[:beats]

    def irregular_gaps(self, beats):
        patterns = [[20, 20, 20, 20, 70], [30, 30, 30, 30, 30], [25, 35, 20, 40, 30], [45, 20, 20, 45, 20],
                    [20, 60, 20, 20, 30]]
        gaps = []
        while len(gaps) < beats:
            gaps += patterns[int(self.rng.integers(0, len(patterns)))]
        return gaps[:beats]

    # Events

    def reg(self, chip, address, data):
        self.scenario.regs.append((chip, address, data))

    def tap_set(self, start_chip, user, taps=None, beats=32, user_change=None):
        if taps is None:
            taps = self.taps(user)
        flat = list(taps[0]) + list(taps[1])
        while len(flat) < beats:
            flat.append(complex(self.rng.integers(-500, 500), self.rng.integers(-500, 500)))
        for index in range(beats):
            beat_user = user_change if (user_change is not None and index >= 16) else user
            value = flat[index]
            self.scenario.tap_beats.append((start_chip, beat_user, int(index == beats - 1),
                                            int(value.real), int(value.imag)))


# Weight corners

def tap_spectra(taps):
    spectra = []
    for a in range(2):
        x_re, x_im = arith.feed_taps(np.real(taps[a]).astype(np.int64), np.imag(taps[a]).astype(np.int64))
        spectra.append(arith.fft128(x_re, x_im, False, arith.SCALE_TAPS))
    return spectra


def reciprocal_step_shows(h_values, d):
    z = 34 - d.bit_length()
    reciprocal = (1 << 50) // (d << z)
    for h in h_values:
        low = arith.clamp16(arith.round_shift(h * reciprocal, z - 26))
        high = arith.clamp16(arith.round_shift(h * (reciprocal + 1), z - 26))
        if low != high:
            return True
    return False


def divider_noise(taps):
    """NOISE that puts one bin's second quotient digit within 64 of the 3 Dn boundary."""
    spectra = tap_spectra(taps)
    # Take D from the divisors with z = 2 where 4 (2^34 - Dn) lies within 64 below 3 Dn. The second digit
    # then depends on the low bits of 3 Dn, and the bin is kept only if R + 1 would change one of its weights.
    lowest = ((1 << 36) + 1 + 27) // 28
    highest = ((1 << 36) + 64) // 28
    for k in range(N):
        a0, b0 = int(spectra[0][0][k]), int(spectra[0][1][k])
        a1, b1 = int(spectra[1][0][k]), int(spectra[1][1][k])
        energy = a0 * a0 + b0 * b0 + a1 * a1 + b1 * b1
        for d in range(lowest, highest + 1):
            sigma2 = d - energy
            if 0 <= sigma2 < (1 << 32) and reciprocal_step_shows((a0, -b0, a1, -b1), d):
                return sigma2, k
    return None, None


def dc_chips(taps, noise, rng):
    """Constant chips whose first-pass output for these taps has an odd real and an even imaginary part."""
    spectra = tap_spectra(taps)
    w = arith.weight_bin(spectra[0][0][0], spectra[0][1][0], spectra[1][0][0], spectra[1][1][0], noise)
    while True:
        r = [complex(int(rng.integers(-900, 900)), int(rng.integers(-900, 900))) for _ in range(2)]
        z_re, z_im = arith.combine(w[0], w[1], w[2], w[3], int(r[0].real) * 16, int(r[0].imag) * 16,
                                   int(r[1].real) * 16, int(r[1].imag) * 16)
        if z_re % 2 == 1 and z_im % 2 == 0:
            return r


def beat(align, block, n):
    return align + N * block + n


# Cases

def case_workload():
    b = Builder("workload", 11, users=range(6))
    align = 0
    blocks = 14
    b.chips(align + N * blocks, b.regular_gaps(align + N * blocks))
    b.reg(BEFORE, ENABLE, 0x3F)
    b.reg(BEFORE, NOISE, 0x0100_0000)
    b.reg(BEFORE, IRQ_ENABLE, 0x3)
    for u in range(6):
        b.tap_set(beat(align, 0, 40), u)
    for block in range(6, 11):
        b.tap_set(beat(align, block, 60), block - 6)
    b.reg(beat(align, 9, 50), NOISE, 0x0080_0000)
    b.scenario.notes = "six users, one tap update a block under full load, NOISE change in block 9"
    return b


def case_users():
    b = Builder("users", 12, users=[0, 1, 3], amplitude=250)
    align = 0
    blocks = 11
    b.chips(align + N * blocks, b.regular_gaps(align + N * blocks))
    b.reg(BEFORE, ENABLE, 0b001011)
    b.reg(BEFORE, NOISE, 0x0040_0000)
    b.tap_set(beat(align, 0, 40), 0)
    b.tap_set(beat(align, 0, 40), 1)
    b.tap_set(beat(align, 2, 50), 5)
    b.tap_set(beat(align, 3, 50), 3)
    b.reg(beat(align, 5, 60), ENABLE, 0b001001)
    b.reg(beat(align, 6, 60), ENABLE, 0b111011)
    b.tap_set(beat(align, 8, 45), 1)
    b.scenario.notes = ("user 3 enabled before its taps, user 1 disabled in block 5 and re-enabled in block 6 "
                        "(silent until new taps), user 5 given taps while disabled, user 4 enabled with no taps")
    return b


def case_taps():
    b = Builder("taps", 13, users=[0, 2], amplitude=250)
    align = 0
    blocks = 11
    b.chips(align + N * blocks, b.regular_gaps(align + N * blocks))
    b.reg(BEFORE, ENABLE, 0b000101)
    b.reg(BEFORE, NOISE, 0x0020_0000)
    b.reg(BEFORE, IRQ_ENABLE, 0x3)
    b.tap_set(beat(align, 0, 40), 0)
    b.tap_set(beat(align, 0, 40), 2)
    at = beat(align, 2, 45)
    b.tap_set(at, 0, beats=20)
    b.tap_set(at, 2, beats=33)
    b.tap_set(at, 0, user_change=2)
    b.tap_set(at, 6)
    b.tap_set(at, 7)
    b.tap_set(at, 0)
    b.tap_set(beat(align, 4, 50), 2)
    b.tap_set(beat(align, 5, 50), 2)
    at = beat(align, 7, 40)
    b.tap_set(at, 0)
    b.tap_set(at, 2)
    b.tap_set(at, 0)
    b.scenario.notes = ("five malformed sets (20 beats, 33 beats, user change, user 6, user 7), "
                        "user 2 updated during its own update, three sets back to back")
    return b


def case_backpressure():
    b = Builder("backpressure", 14, users=[0, 1, 2], amplitude=200)
    align = 0
    blocks = 8
    b.chips(align + N * blocks, b.regular_gaps(align + N * blocks))
    b.reg(BEFORE, ENABLE, 0b000111)
    b.reg(BEFORE, NOISE, 0x0020_0000)
    for u in range(3):
        b.tap_set(beat(align, 0, 40), u)
    b.tap_set(beat(align, 5, 60), 1)
    b.scenario.stall = {"kind": "brief"}
    b.scenario.notes = "out_ready low in 2 of every 8 cycles; same output as without stalls"
    return b


def case_backpressure_drop():
    b = Builder("backpressure_drop", 15, users=[0, 1], amplitude=250)
    align = 0
    blocks = 10
    b.chips(align + N * blocks, b.regular_gaps(align + N * blocks))
    b.reg(BEFORE, ENABLE, 0b000011)
    b.reg(BEFORE, IRQ_ENABLE, 0x1)
    b.reg(BEFORE, NOISE, 0x0020_0000)
    b.tap_set(beat(align, 0, 40), 0)
    b.tap_set(beat(align, 0, 40), 1)
    b.scenario.stall = {"kind": "long", "after_last": 3, "cycles": 5400}
    b.scenario.notes = ("out_ready low for 5,400 cycles from the cycle after the third out_last beat; "
                        "block 6 (beats 768 to 895) is dropped and block 7 restarts")
    return b


def case_align():
    b = Builder("align", 16, users=[1], amplitude=300)
    first = 37
    beats = first + N * 3 + 60 + 41 + N * 4
    b.chips(beats, b.irregular_gaps(beats))
    b.reg(BEFORE, ALIGN, first)
    b.reg(BEFORE, ENABLE, 0b010010)
    b.tap_set(beat(first, 0, 50), 1)
    b.tap_set(beat(first, 0, 50), 4)
    b.reg(beat(first, 3, 60), ALIGN, 10)
    b.scenario.notes = ("ALIGN 37 from reset with irregular spacing, changed to 10 at beat 481; "
                        "the block being filled is discarded and the block from beat 522 restarts")
    return b


def case_reset_core(workload):
    b = Builder("reset_core", 17, users=range(6))
    registers = dict(model.RESET_REGISTERS)
    for chip, address, data in workload.scenario.regs:
        if chip == BEFORE or chip <= RESET_CORE_PREFIX_BEAT:
            registers[address] = data
    b.scenario.initial_registers = registers
    align = registers[ALIGN]
    blocks = 7
    b.chips(align + N * blocks, b.regular_gaps(align + N * blocks))
    for u in range(3):
        b.tap_set(beat(align, 0, 40), u)
    b.scenario.notes = (f"run after workload through beat {RESET_CORE_PREFIX_BEAT} and a core reset; "
                        "no register writes, the core must use the register file's values")
    return b


def case_reset_fabric():
    b = Builder("reset_fabric", 18, users=[0, 1], amplitude=250)
    align = 20
    beats = align + N * 10
    b.chips(beats, b.regular_gaps(beats))
    b.reg(BEFORE, ALIGN, align)
    b.reg(BEFORE, ENABLE, 0b000011)
    b.reg(BEFORE, NOISE, 0x0010_0000)
    b.tap_set(beat(align, 0, 40), 0)
    b.tap_set(beat(align, 0, 40), 1)
    b.scenario.fabric_reset_beat = RESET_FABRIC_BEAT + align
    b.reg(6 * N + 50, ENABLE, 0b000011)
    b.tap_set(6 * N + 60, 0)
    b.tap_set(6 * N + 60, 1)
    b.scenario.notes = (f"hresetn pulsed after beat {RESET_FABRIC_BEAT + align}; the core returns to the reset "
                        "configuration (ALIGN 0 restarts the blocks, ENABLE 0 clears the valid bits)")
    return b


def case_weight_range():
    b = Builder("weight_range", 19, users=[0, 1, 2], amplitude=400)
    align = 0
    blocks = 12

    # Strong channel for user 0, and a NOISE that meets the divider corner in one bin
    b.channels[0] = [np.round(b.rng.normal(0, 7000, 16)) + 1j * np.round(b.rng.normal(0, 7000, 16))
                     for _ in range(2)]
    noise = None
    while noise is None:
        strong = b.taps(0)
        noise, corner_bin = divider_noise(strong)

    # Tap set far below the real channel of user 1, so that NOISE 16 saturates its weights
    weak = [np.array([2 - 1j, 0, -1, 0, 1j] + [0] * 11), np.array([1, 1j, 0, 0, -1] + [0] * 11)]

    # Two taps on each antenna whose products round at an exact tie on constant chips
    tie = np.zeros(16, dtype=complex)
    tie[14] = 8193
    tie[15] = -1
    b.channels[2] = [tie, tie]

    beats = align + N * blocks
    b.chips(beats, b.regular_gaps(beats))

    # Hold the chips constant in three blocks
    for block in (6, 8, 10):
        r0, r1 = dc_chips([tie, tie], 16, b.rng)
        for n in range(N):
            q = beat(align, block, n)
            b.scenario.beats[q] = (b.scenario.beats[q][0], r0, r1)
    b.scenario.symbols = {}

    b.reg(BEFORE, ENABLE, 0b000111)
    b.reg(BEFORE, NOISE, noise)
    b.tap_set(beat(align, 0, 40), 0, taps=strong)
    b.reg(beat(align, 2, 50), NOISE, 16)
    b.tap_set(beat(align, 2, 60), 1, taps=weak)
    b.tap_set(beat(align, 2, 60), 2, taps=[tie, tie])
    b.scenario.notes = (f"NOISE 0x{noise:08X} puts bin {corner_bin} of user 0 on a divider corner; user 1 with "
                        "tap values near zero and NOISE 16 saturates its weights and the combiner; user 2 "
                        "with taps 8193 and -1 at 14 and 15 on constant chips in blocks 6, 8 and 10")
    return b


# Output files

def header(name):
    return f"// generated by model/cases.py, case {name}\n"


def write_case(builder, models):
    sc = builder.scenario
    reference = models[0]
    folder = os.path.join(CASES, sc.name)
    os.makedirs(folder, exist_ok=True)

    with open(os.path.join(folder, "chips.hex"), "w") as f:
        f.write(header(sc.name))
        for gap, r0, r1 in sc.beats:
            word = ((gap & 0xFF) << 56) | ((int(r0.real) & 0xFFF) << 36) | ((int(r0.imag) & 0xFFF) << 24) \
                | ((int(r1.real) & 0xFFF) << 12) | (int(r1.imag) & 0xFFF)
            f.write(f"{word:016X}\n")

    with open(os.path.join(folder, "taps.hex"), "w") as f:
        f.write(header(sc.name))
        for start_chip, user, last, i, q in sc.tap_beats:
            word = ((start_chip & 0xFFFFF) << 44) | ((user & 7) << 41) | ((last & 1) << 40) \
                | ((i & 0xFFFF) << 16) | (q & 0xFFFF)
            f.write(f"{word:016X}\n")

    with open(os.path.join(folder, "regs.hex"), "w") as f:
        f.write(header(sc.name))
        for chip, address, data in sc.regs:
            word = ((chip & 0xFFFFF) << 44) | ((address & 0xFFF) << 32) | (data & 0xFFFF_FFFF)
            f.write(f"{word:016X}\n")

    with open(os.path.join(folder, "expect.hex"), "w") as f:
        f.write(header(sc.name))
        for user, last, i, q in reference.outputs:
            word = ((user & 7) << 33) | ((last & 1) << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF)
            f.write(f"{word:016X}\n")

    with open(os.path.join(folder, "counts.hex"), "w") as f:
        f.write(header(sc.name))
        values = [len(sc.beats), len(sc.tap_beats), len(sc.regs), len(reference.outputs),
                  reference.counts["drops"], reference.counts["tap_errors"], reference.counts["blocks"]]
        for value in values:
            f.write(f"{value:08X}\n")


def figures(builder, reference):
    sc = builder.scenario
    signal = 0.0
    error = 0.0
    arithmetic = 0.0
    for block in reference.output_blocks:
        fixed = block["chips"]
        if block["user"] in sc.symbols:
            sent = sc.symbols[block["user"]][block["first_beat"]:block["first_beat"] + N] * 16
            gain = np.vdot(sent, fixed) / np.vdot(sent, sent)
            signal += np.sum(np.abs(gain * sent) ** 2)
            error += np.sum(np.abs(fixed - gain * sent) ** 2)
        arithmetic += np.sum(np.abs(fixed - block["float"]) ** 2)
    saturated = sum(int(np.sum(np.abs(b["chips"].real) >= 32767) + np.sum(np.abs(b["chips"].imag) >= 32767))
                    for b in reference.output_blocks)
    total = sum(np.sum(np.abs(b["float"]) ** 2) for b in reference.output_blocks)
    sinr = 10 * np.log10(signal / error) if error > 0 else float("inf")
    precision = 10 * np.log10(total / arithmetic) if arithmetic > 0 else float("inf")
    return sinr, precision, saturated


def build_all():
    workload = case_workload()
    return [workload, case_users(), case_taps(), case_backpressure(), case_backpressure_drop(),
            case_align(), case_reset_core(workload), case_reset_fabric(), case_weight_range()]


def main():
    selected = sys.argv[1:]
    failures = 0
    for builder in build_all():
        sc = builder.scenario
        if selected and sc.name not in selected:
            continue
        print(f"case {sc.name}: {sc.notes}")
        try:
            models, late_same = model.run_checked(sc)
        except (RuntimeError, AssertionError) as problem:
            print(f"  FAIL {problem}")
            failures += 1
            continue
        reference = models[0]
        write_case(builder, models)
        sinr, precision, saturated = figures(builder, reference)
        users = sorted({b["user"] for b in reference.output_blocks})
        cycles = ", ".join(f"{m.profile} {max(m.block_cycles)}" for m in models if m.block_cycles)
        print(f"  {len(sc.beats)} beats, {len(sc.tap_beats)} tap beats, {len(sc.regs)} writes, "
              f"{len(reference.outputs)} output chips of users {users}")
        print(f"  drops {reference.counts['drops']}, tap errors {reference.counts['tap_errors']}, "
              f"blocks {reference.counts['blocks']}, most block cycles {cycles or 'none'}")
        if not late_same:
            print("  note: the result differs when the chip buffer half is released at the block end")
        sinr_text = f"chip SINR {sinr:.1f} dB" if sc.symbols else "no chip SINR (constant chips)"
        print(f"  {sinr_text}, fixed against float {precision:.1f} dB, {saturated} saturated outputs")
    print("CASES PASS" if failures == 0 else f"CASES FAIL ({failures})")
    return failures == 0


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
