# FDE bit-exact arithmetic

import sys

import numpy as np

N = 128
TAPS = 16
TAIL = 15

SCALE_ALL = 0x7F
SCALE_NONE = 0x00
SCALE_TAPS = 0x03

BR2 = (0, 2, 1, 3)


def sat16(x):
    return np.clip(x, -32768, 32767)


def bitrev7(p):
    result = 0
    for bit in range(7):
        result = (result << 1) | ((p >> bit) & 1)
    return result


BITREV = np.array([bitrev7(p) for p in range(N)], dtype=np.int64)


def round_away(value):
    return int(np.sign(value) * np.floor(abs(value) + 0.5))


# Build twiddle table
TW_RE = np.array([round_away(16384 * np.cos(2 * np.pi * e / N)) for e in range(N)], dtype=np.int64)
TW_IM = np.array([round_away(-16384 * np.sin(2 * np.pi * e / N)) for e in range(N)], dtype=np.int64)


def twmul(re, im, e):
    wr = TW_RE[e]
    wi = TW_IM[e]
    out_re = sat16((re * wr - im * wi + 8192) >> 14)
    out_im = sat16((re * wi + im * wr + 8192) >> 14)
    return out_re, out_im


def fft128(x_re, x_im, inverse=False, scale_mask=SCALE_ALL):
    """128-point transform, natural order in and out, stage by stage as the pipeline computes it."""
    re = np.asarray(x_re, dtype=np.int64).copy()
    im = np.asarray(x_im, dtype=np.int64).copy()

    # Conjugate input for inverse
    if inverse:
        im = sat16(-im)

    # Reorder to stream order
    re = re[BITREV]
    im = im[BITREV]

    positions = np.arange(N)
    for k in range(7):
        s = 1 << k

        # Apply general twiddles
        if k == 2 or k == 4:
            m = (positions // s) % 4
            j = positions % s
            exponent = j * np.array(BR2)[m] * (32 // s)
            re, im = twmul(re, im, exponent)
        if k == 6:
            upper = positions[64:]
            re[64:], im[64:] = twmul(re[64:], im[64:], upper - 64)

        # Select butterfly pairs
        top = positions[(positions % (2 * s)) < s]
        bottom = top + s
        a_re = re[top]
        a_im = im[top]
        b_re = re[bottom].copy()
        b_im = im[bottom].copy()

        # Rotate by -j in odd stages
        if k % 2 == 1:
            rotate = (top % s) >= s // 2
            rotated_re = np.where(rotate, b_im, b_re)
            rotated_im = np.where(rotate, -b_re, b_im)
            b_re = rotated_re
            b_im = rotated_im

        sum_re = a_re + b_re
        sum_im = a_im + b_im
        diff_re = a_re - b_re
        diff_im = a_im - b_im

        # Scale or saturate
        # A scaled difference of 32767 and -32768 rounds up to 32768, so it is clamped as well.
        if (scale_mask >> k) & 1:
            re[top] = sat16((sum_re + 1) >> 1)
            im[top] = sat16((sum_im + 1) >> 1)
            re[bottom] = sat16((diff_re + 1) >> 1)
            im[bottom] = sat16((diff_im + 1) >> 1)
        else:
            re[top] = sat16(sum_re)
            im[top] = sat16(sum_im)
            re[bottom] = sat16(diff_re)
            im[bottom] = sat16(diff_im)

    # Conjugate output for inverse
    if inverse:
        im = sat16(-im)
    return re, im


def combine(w0_re, w0_im, w1_re, w1_im, y0_re, y0_im, y1_re, y1_im):
    z_re = w0_re * y0_re - w0_im * y0_im + w1_re * y1_re - w1_im * y1_im
    z_im = w0_re * y0_im + w0_im * y0_re + w1_re * y1_im + w1_im * y1_re
    return sat16((z_re + 2048) >> 12), sat16((z_im + 2048) >> 12)


def round_shift(product, n):
    if n >= 0:
        return product << n
    return (product + (1 << (-n - 1))) >> (-n)


def clamp16(value):
    return max(-32768, min(32767, value))


def weight_bin(a0, b0, a1, b1, sigma2):
    a0, b0, a1, b1, sigma2 = int(a0), int(b0), int(a1), int(b1), int(sigma2)
    d = a0 * a0 + b0 * b0 + a1 * a1 + b1 * b1 + sigma2
    if d == 0:
        d = 1
    z = 34 - d.bit_length()
    reciprocal = (1 << 50) // (d << z)

    def f(h):
        return clamp16(round_shift(h * reciprocal, z - 26))

    return f(a0), f(-b0), f(a1), f(-b1)


def weights(h0_re, h0_im, h1_re, h1_im, sigma2):
    """Per-bin weights W0, W1 (Q12) from channel spectra H0, H1 (Q12) and NOISE (Q24)."""
    result = np.zeros((4, N), dtype=np.int64)
    for b in range(N):
        result[:, b] = weight_bin(h0_re[b], h0_im[b], h1_re[b], h1_im[b], sigma2)
    return result[0], result[1], result[2], result[3]


def tails(h_re, h_im, x_re, x_im):
    """Channel spill t[0..14] of the last 15 chips x[113..127] (Q4) through taps h (Q14)."""
    h_re = [int(v) for v in h_re]
    h_im = [int(v) for v in h_im]
    x_re = [int(v) for v in x_re]
    x_im = [int(v) for v in x_im]
    t_re = np.zeros(TAIL, dtype=np.int64)
    t_im = np.zeros(TAIL, dtype=np.int64)
    for m in range(TAIL):
        acc_re = 0
        acc_im = 0
        for k in range(m + 1, TAPS):
            n = N + m - k - (N - TAIL)
            acc_re += h_re[k] * x_re[n] - h_im[k] * x_im[n]
            acc_im += h_re[k] * x_im[n] + h_im[k] * x_re[n]
        t_re[m] = clamp16((acc_re + 8192) >> 14)
        t_im[m] = clamp16((acc_im + 8192) >> 14)
    return t_re, t_im


def correction(cur_re, cur_im, prev_re, prev_im):
    return sat16(np.asarray(cur_re) - np.asarray(prev_re)), sat16(np.asarray(cur_im) - np.asarray(prev_im))


def feed_chips(r_re, r_im):
    """A and B job input: 12-bit chips in Q4 chip units."""
    return np.asarray(r_re, dtype=np.int64) << 4, np.asarray(r_im, dtype=np.int64) << 4


def feed_corrected(r_re, r_im, c_re, c_im):
    """F job input: chips with the correction added to chips 0..14."""
    x_re, x_im = feed_chips(r_re, r_im)
    x_re[:TAIL] = sat16(x_re[:TAIL] + np.asarray(c_re, dtype=np.int64))
    x_im[:TAIL] = sat16(x_im[:TAIL] + np.asarray(c_im, dtype=np.int64))
    return x_re, x_im


def feed_taps(h_re, h_im):
    """T job input: 16 taps, zero-padded to 128."""
    x_re = np.zeros(N, dtype=np.int64)
    x_im = np.zeros(N, dtype=np.int64)
    x_re[:TAPS] = h_re
    x_im[:TAPS] = h_im
    return x_re, x_im


def check():
    failures = 0

    def report(name, ok, detail):
        nonlocal failures
        print(f"check {name:32s} {'ok' if ok else 'FAIL'}  {detail}")
        if not ok:
            failures += 1

    rng = np.random.default_rng(1)

    # Compare forward and inverse with numpy
    worst_forward = 0.0
    worst_inverse = 0.0
    for _ in range(50):
        x = rng.integers(-20000, 20000, N) + 1j * rng.integers(-20000, 20000, N)
        re, im = fft128(x.real.astype(np.int64), x.imag.astype(np.int64), False, SCALE_ALL)
        error = np.abs((re + 1j * im) - np.fft.fft(x) / 128)
        worst_forward = max(worst_forward, error.max())
        x = rng.integers(-200, 200, N) + 1j * rng.integers(-200, 200, N)
        re, im = fft128(x.real.astype(np.int64), x.imag.astype(np.int64), True, SCALE_NONE)
        error = np.abs((re + 1j * im) - np.fft.ifft(x) * 128)
        worst_inverse = max(worst_inverse, error.max())
    report("forward against numpy", worst_forward < 4.0, f"max error {worst_forward:.2f} LSB")
    report("inverse against numpy", worst_inverse < 24.0, f"max error {worst_inverse:.2f} LSB")

    # Check A/B job scaling Y = DFT(r)/8
    r = rng.integers(-2048, 2048, N) + 1j * rng.integers(-2048, 2048, N)
    x_re, x_im = feed_chips(r.real.astype(np.int64), r.imag.astype(np.int64))
    y_re, y_im = fft128(x_re, x_im, False, SCALE_ALL)
    error = np.abs((y_re + 1j * y_im) - np.fft.fft(r) / 8)
    report("chip spectrum Y = DFT(r)/8", error.max() < 4.0, f"max error {error.max():.2f} LSB")

    # Check inverse returns Q4 chips, at half scale to keep partial sums in range
    bias = np.zeros(N, dtype=complex)
    worst = 0.0
    for _ in range(100):
        r = rng.integers(-1024, 1024, N) + 1j * rng.integers(-1024, 1024, N)
        x_re, x_im = feed_chips(r.real.astype(np.int64), r.imag.astype(np.int64))
        y_re, y_im = fft128(x_re, x_im, False, SCALE_ALL)
        back_re, back_im = fft128(y_re, y_im, True, SCALE_NONE)
        error = (back_re + 1j * back_im) - 16 * r
        bias += error / 100
        worst = max(worst, np.abs(error[2:]).max())
    report("inverse of Y gives Q4 chips", worst < 64.0, f"max error {worst:.1f} Q4 LSB on chips 2..127")

    # The half-up rounding of seven scaled stages leaves a mean offset in every bin,
    # which the inverse gathers on chips 0 and 1.
    report("rounding bias on chip 0", 40 < bias[0].real < 80 and 40 < bias[0].imag < 80,
           f"mean error chip 0 {bias[0].real:.1f}{bias[0].imag:+.1f}j, chip 1 {bias[1].real:.1f}{bias[1].imag:+.1f}j")

    # Check T job scaling H = DFT(h)/4
    h = (rng.normal(0, 4000, TAPS) + 1j * rng.normal(0, 4000, TAPS)).round()
    x_re, x_im = feed_taps(h.real.astype(np.int64), h.imag.astype(np.int64))
    h_re, h_im = fft128(x_re, x_im, False, SCALE_TAPS)
    padded = np.zeros(N, dtype=complex)
    padded[:TAPS] = h
    error = np.abs((h_re + 1j * h_im) - np.fft.fft(padded) / 4)
    rms = np.sqrt(np.mean(error ** 2))
    report("tap spectrum H = DFT(h)/4", rms < 4.0 and error.max() < 16.0,
           f"rms error {rms:.2f}, max {error.max():.2f} LSB")

    # Check weight examples, one antenna, NOISE = 0x28F5C
    w = weight_bin(4096, 0, 0, 0, 0x28F5C)
    report("weight |H| = 1", w == (4055, 0, 0, 0), f"W0 = {w[0]} ({w[0] / 4096:.4f})")
    w = weight_bin(410, 0, 0, 0, 0x28F5C)
    report("weight |H| = 0.1", abs(w[0] - 20480) <= 16 and w[1:] == (0, 0, 0), f"W0 = {w[0]} ({w[0] / 4096:.3f})")

    # Compare weights with the float formula
    worst = 0.0
    for _ in range(2000):
        a0, b0, a1, b1 = rng.integers(-8000, 8000, 4)
        sigma2 = int(rng.integers(1, 1 << 26))
        d = (a0 * a0 + b0 * b0 + a1 * a1 + b1 * b1 + sigma2) / 2.0 ** 24
        exact = np.array([a0, -b0, a1, -b1]) / 4096.0 / d * 4096.0
        if np.abs(exact).max() > 32000:
            continue
        worst = max(worst, np.abs(np.array(weight_bin(a0, b0, a1, b1, sigma2)) - exact).max())
    report("weights against float", worst <= 1.0, f"max error {worst:.3f} LSB")
    report("weight D = 0", weight_bin(0, 0, 0, 0, 0) == (0, 0, 0, 0), "D forced to 1")

    # Check tails against a linear convolution
    h = rng.integers(-6000, 6000, TAPS) + 1j * rng.integers(-6000, 6000, TAPS)
    x = rng.integers(-8000, 8000, N) + 1j * rng.integers(-8000, 8000, N)
    t_re, t_im = tails(h.real, h.imag, x.real[N - TAIL:], x.imag[N - TAIL:])
    spill = np.convolve(np.concatenate([x[N - TAIL:], np.zeros(TAIL)]), h)[TAIL:2 * TAIL] / 16384
    error = np.abs((t_re + 1j * t_im) - spill)
    report("tails against convolution", error.max() <= 0.71, f"max error {error.max():.2f} LSB")

    # Check the circular identity the tails serve
    s_prev = rng.integers(-3000, 3000, N) + 1j * rng.integers(-3000, 3000, N)
    s_cur = rng.integers(-3000, 3000, N) + 1j * rng.integers(-3000, 3000, N)
    linear = np.convolve(np.concatenate([s_prev, s_cur]), h)[N:2 * N] / 16384
    circular = np.fft.ifft(np.fft.fft(s_cur) * np.fft.fft(np.concatenate([h, np.zeros(N - TAPS)]))) / 16384
    t_cur = tails(h.real, h.imag, s_cur.real[N - TAIL:], s_cur.imag[N - TAIL:])
    t_prev = tails(h.real, h.imag, s_prev.real[N - TAIL:], s_prev.imag[N - TAIL:])
    c_re, c_im = correction(t_cur[0], t_cur[1], t_prev[0], t_prev[1])
    fixed = linear.copy()
    fixed[:TAIL] += c_re + 1j * c_im
    error = np.abs(fixed - circular)
    report("linear plus correction is circular", error.max() < 2.0, f"max error {error.max():.2f} LSB")

    # Check saturation at the limits
    big = np.full(N, 32767, dtype=np.int64)
    re, im = fft128(big, big, True, SCALE_NONE)
    report("inverse saturates", re[0] == 32767 and im[0] == 32767, f"bin 0 = ({re[0]}, {im[0]})")

    # Check the clamp of a scaled stage
    x_re = np.zeros(N, dtype=np.int64)
    x_re[0] = 32767
    x_re[64] = -32768
    re, im = fft128(x_re, np.zeros(N, dtype=np.int64), False, 0x01)
    report("scaled stage clamps 32768", re.max() == 32767 and re[1] == 32767, f"bin 1 = {re[1]}")

    print("CHECK PASS" if failures == 0 else f"CHECK FAIL ({failures})")
    return failures == 0


if __name__ == "__main__":
    if "--check" in sys.argv[1:]:
        sys.exit(0 if check() else 1)
    print("usage: fde_arith.py --check")
    sys.exit(2)
