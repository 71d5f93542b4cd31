# FDE block-level model

import heapq

import numpy as np

import fde_arith as arith

N = arith.N
SLOT = 128
R = 6
SLOTS_PLAIN = 28
SLOTS_WITH_TAPS = 30
RELEASE_SLOT = 26
USERS = 6
TAP_SLOTS = 8
WEIGHT_SLOTS = 8
OUTPUT_FIFO = 8
WEIGHT_DEADLINE = 3300

ADDRESS_ENABLE = 0x04
ADDRESS_NOISE = 0x08
ADDRESS_ALIGN = 0x0C
RESET_REGISTERS = {ADDRESS_ENABLE: 0, ADDRESS_NOISE: 0x0002_8F5C, ADDRESS_ALIGN: 0}
BEFORE_TRAFFIC = 0xFFFFF


def second_pass_slot(u):
    return 12 + 3 * u if u < 5 else 27


# Run every case at both extremes of the timing that the RTL may choose, so that the
# expected output never depends on it.
PROFILES = {
    "fast": dict(chip_write=2, block_start=1, config=15, tap_start=1, tap_interval=1,
                 latency=128, write_back=1, fifo_room=OUTPUT_FIFO, stall_phases=(7,), release=RELEASE_SLOT),
    "slow": dict(chip_write=130, block_start=4, config=250, tap_start=20, tap_interval=3,
                 latency=142, write_back=2, fifo_room=4, stall_phases=(5, 6, 7), release=RELEASE_SLOT),
}

# Release of the chip buffer half at the block end instead of after its last read.
LATE_RELEASE = dict(PROFILES["fast"], release=None)


class Scenario:
    def __init__(self, name):
        self.name = name
        self.beats = []
        self.tap_beats = []
        self.regs = []
        self.initial_registers = dict(RESET_REGISTERS)
        self.stall = None
        self.fabric_reset_beat = None
        self.symbols = {}
        self.notes = ""

    def beat_times(self):
        return np.cumsum([gap for gap, _, _ in self.beats])


class TapSet:
    def __init__(self, index, user, beats, tap_slot, complete_time):
        self.index = index
        self.user = user
        self.tap_slot = tap_slot
        self.complete_time = complete_time
        self.h = [np.array([complex(b[2], b[3]) for b in beats[16 * a:16 * a + 16]]) for a in range(2)]
        self.weight_slot = None
        self.weights = None
        self.weights_float = None
        self.weight_start = None
        self.noise = None


class BlockState:
    def __init__(self):
        self.tail_prev = {}
        self.tail_prev_float = {}


class Model:
    def __init__(self, scenario, profile, settings=None):
        self.scenario = scenario
        self.p = settings if settings is not None else PROFILES[profile]
        self.profile = profile
        self.log = []

    def note(self, t, text):
        self.log.append(f"{t:7d} {text}")

    # Configuration

    def config_events(self):
        times = self.scenario.beat_times()
        events = []
        for order, (chip, address, data) in enumerate(self.scenario.regs):
            if chip == BEFORE_TRAFFIC:
                continue
            events.append((int(times[chip]) + self.p["config"], order, address, data))
        if self.scenario.fabric_reset_beat is not None:
            t = int(times[self.scenario.fabric_reset_beat]) + self.p["config"]
            for address, data in RESET_REGISTERS.items():
                events.append((t, -1, address, data))
        events.sort()
        return events

    def initial_config(self):
        registers = dict(self.scenario.initial_registers)
        for chip, address, data in self.scenario.regs:
            if chip == BEFORE_TRAFFIC:
                registers[address] = data
        return registers

    # Main loop

    def run(self):
        sc = self.scenario
        p = self.p
        times = [int(t) for t in sc.beat_times()]
        registers = self.initial_config()
        enable = registers[ADDRESS_ENABLE] & 0x3F
        noise = registers[ADDRESS_NOISE] & 0xFFFF_FFFF
        align = registers[ADDRESS_ALIGN] & 0x7F
        config_events = self.config_events()
        config_index = 0

        # Input state
        write_times = [t + p["chip_write"] for t in times]
        beat_index = 0
        input_state = "wait"
        half_state = ["free", "free"]
        next_half = 0
        restart_next = True
        fill = None
        pending_blocks = []

        # Tap input state
        tap_beats = sc.tap_beats
        tap_index = 0
        tap_offer_time = None
        tap_receiving = None
        tap_slot_used = [False] * TAP_SLOTS
        pending_sets = []
        set_count = 0

        # Sequencer state
        job = 0
        job_events = []
        event_order = 0
        running = None
        block_starts = []
        tap_slot_of = [None] * USERS
        weight_slot_of = [None] * USERS
        weight_slot_used = [False] * WEIGHT_SLOTS
        tap_slots_to_free = []
        valid = [False] * USERS
        active_prev = [False] * USERS
        state = BlockState()
        sets_by_user = [None] * USERS

        # Output state
        scheduled = {}
        fifo = []
        outputs = []
        last_count = 0
        stall_until = -1
        output_blocks = []

        counts = {"drops": 0, "tap_errors": 0, "blocks": 0}
        chip127_time = {}
        block_cycles = []

        t = 0
        limit = (times[-1] if times else 0) + 40 * SLOT * SLOTS_WITH_TAPS
        while True:
            # Load configuration
            while config_index < len(config_events) and config_events[config_index][0] <= t:
                _, _, address, data = config_events[config_index]
                config_index += 1
                if address == ADDRESS_ENABLE:
                    enable = data & 0x3F
                elif address == ADDRESS_NOISE:
                    noise = data & 0xFFFF_FFFF
                elif address == ADDRESS_ALIGN and (data & 0x7F) != align:
                    align = data & 0x7F
                    if input_state == "filling":
                        half_state[fill["half"]] = "free"
                    input_state = "wait"
                    fill = None
                    restart_next = True
                    self.note(t, f"align {align}, block being filled discarded")

            # Write chips
            while beat_index < len(times) and write_times[beat_index] <= t:
                q = beat_index
                beat_index += 1
                n = (q - align) % N
                _, r0, r1 = sc.beats[q]
                if n == 0 and input_state in ("wait", "dropping"):
                    if half_state[next_half] in ("pending", "processing"):
                        counts["drops"] += 1
                        restart_next = True
                        input_state = "dropping"
                        self.note(t, f"drop block at beat {q}")
                        continue
                    fill = {"half": next_half, "restart": restart_next, "first_beat": q,
                            "r0": np.zeros(N, dtype=complex), "r1": np.zeros(N, dtype=complex)}
                    half_state[next_half] = "filling"
                    restart_next = False
                    input_state = "filling"
                if input_state != "filling":
                    continue
                fill["r0"][n] = r0
                fill["r1"][n] = r1
                if n == N - 1:
                    half_state[fill["half"]] = "pending"
                    fill["complete_time"] = t
                    chip127_time[fill["first_beat"]] = times[q]
                    pending_blocks.append(fill)
                    next_half ^= 1
                    fill = None
                    input_state = "wait"

            # Accept tap beats
            if tap_index < len(tap_beats):
                start_chip = tap_beats[tap_index][0]
                if start_chip < len(times) and times[start_chip] + p["tap_start"] <= t:
                    if tap_offer_time is None:
                        tap_offer_time = t
                    ready = tap_receiving is not None or not all(tap_slot_used)
                    if ready and t >= tap_offer_time:
                        beat = tap_beats[tap_index]
                        tap_index += 1
                        tap_offer_time = t + p["tap_interval"]
                        if tap_receiving is None:
                            slot = tap_slot_used.index(False)
                            tap_slot_used[slot] = True
                            tap_receiving = {"slot": slot, "beats": []}
                        tap_receiving["beats"].append(beat)
                        if beat[2]:
                            beats = tap_receiving["beats"]
                            users = {b[1] for b in beats}
                            if len(beats) == 32 and len(users) == 1 and beats[0][1] < USERS:
                                pending_sets.append(TapSet(set_count, beats[0][1], [(b[1], b[2], b[3], b[4]) for b in beats],
                                                           tap_receiving["slot"], t + 1))
                                self.note(t, f"tap set {set_count} for user {beats[0][1]} in tap slot {tap_receiving['slot']}")
                                set_count += 1
                            else:
                                tap_slot_used[tap_receiving["slot"]] = False
                                counts["tap_errors"] += 1
                                self.note(t, f"tap set discarded ({len(beats)} beats, users {sorted(users)})")
                            tap_receiving = None

            # Drain output
            low = False
            if sc.stall is not None:
                if sc.stall["kind"] == "brief":
                    low = (t % 8) in p["stall_phases"]
                elif sc.stall["kind"] == "long":
                    low = t <= stall_until
            if fifo and not low:
                chip = fifo.pop(0)
                outputs.append(chip)
                if chip[1]:
                    last_count += 1
                    if sc.stall is not None and sc.stall["kind"] == "long" and last_count == sc.stall["after_last"]:
                        stall_until = t + sc.stall["cycles"]
                        self.note(t, f"output stall for {sc.stall['cycles']} cycles")
                    if chip[4] is not None and chip[4] in chip127_time and chip[5]:
                        block_cycles.append(t - chip127_time[chip[4]])

            # Advance job pipeline
            advance = len(fifo) < p["fifo_room"]
            if advance:
                job += 1
                for chip in scheduled.pop(job, []):
                    fifo.append(chip)

                while job_events and job_events[0][0] <= job:
                    _, _, kind, data = heapq.heappop(job_events)
                    if kind == "weights":
                        tap_set = data
                        tap_set.noise = noise
                        tap_set.weight_start = t
                        tap_set.weights, tap_set.weights_float = compute_weights(tap_set, noise)
                        self.note(t, f"weight unit starts set {tap_set.index}, NOISE 0x{noise:08X}")
                    elif kind == "slot28":
                        block = data
                        complete_sets = [s for s in pending_sets if s.complete_time <= t]
                        if complete_sets and not pending_blocks:
                            tap_set = complete_sets[0]
                            pending_sets.remove(tap_set)
                            assert not all(weight_slot_used), "no free weight slot"
                            tap_set.weight_slot = weight_slot_used.index(False)
                            weight_slot_used[tap_set.weight_slot] = True
                            block["tap_set"] = tap_set
                            end = block["job_start"] + SLOT * SLOTS_WITH_TAPS
                            weight_job = block["job_start"] + 29 * SLOT + R + p["latency"] + 127 + p["write_back"]
                            heapq.heappush(job_events, (weight_job, event_order, "weights", tap_set))
                            event_order += 1
                            self.note(t, f"T jobs for set {tap_set.index} (user {tap_set.user})")
                        else:
                            end = job
                        heapq.heappush(job_events, (end, event_order, "end", block))
                        event_order += 1
                    elif kind == "release":
                        half_state[data["half"]] = "free"
                    elif kind == "end":
                        block = data
                        if p["release"] is None:
                            half_state[block["half"]] = "free"
                        counts["blocks"] += 1
                        running = None

                # Start block
                if running is None and pending_blocks and pending_blocks[0]["complete_time"] + p["block_start"] <= t:
                    block = pending_blocks.pop(0)
                    half_state[block["half"]] = "processing"
                    block["job_start"] = job
                    block["tap_set"] = None
                    running = block
                    number = len(block_starts)
                    block_starts.append(block)

                    # Retire tap slots
                    for slot in tap_slots_to_free:
                        tap_slot_used[slot] = False
                    tap_slots_to_free = []

                    # Sample enables
                    en = [bool((enable >> u) & 1) for u in range(USERS)]
                    for u in range(USERS):
                        if not en[u]:
                            valid[u] = False

                    # Take over weights
                    if number >= 2 and block_starts[number - 2]["tap_set"] is not None:
                        tap_set = block_starts[number - 2]["tap_set"]
                        u = tap_set.user
                        assert t >= tap_set.weight_start + WEIGHT_DEADLINE, "takeover before the weight unit deadline"
                        if weight_slot_of[u] is not None:
                            weight_slot_used[weight_slot_of[u]] = False
                        if tap_slot_of[u] is not None:
                            tap_slots_to_free.append(tap_slot_of[u])
                        weight_slot_of[u] = tap_set.weight_slot
                        tap_slot_of[u] = tap_set.tap_slot
                        sets_by_user[u] = tap_set
                        valid[u] = en[u]
                        self.note(t, f"set {tap_set.index} takes over for user {u}, valid {int(valid[u])}")

                    active = [en[u] and valid[u] for u in range(USERS)]
                    prev_ok = [active[u] and active_prev[u] and not block["restart"] for u in range(USERS)]
                    active_prev = active
                    self.note(t, f"block {number} starts (beat {block['first_beat']}), active "
                                 f"{''.join(str(int(a)) for a in active)}, restart {int(block['restart'])}")

                    # Compute block and schedule its output
                    results = process_block(block, active, prev_ok, sets_by_user, state)
                    for u, chips, chips_float in results:
                        first = job + second_pass_slot(u) * SLOT + R + p["latency"] + p["write_back"]
                        for i in range(N):
                            last = i == N - 1
                            entry = (u, int(last), int(chips[0][i]), int(chips[1][i]), block["first_beat"],
                                     last and u == max(x for x in range(USERS) if active[x]))
                            scheduled.setdefault(first + i, []).append(entry)
                        output_blocks.append({"block": number, "first_beat": block["first_beat"], "user": u,
                                              "chips": chips[0] + 1j * chips[1], "float": chips_float})

                    heapq.heappush(job_events, (job + SLOT * SLOTS_PLAIN, event_order, "slot28", block))
                    event_order += 1
                    if p["release"] is not None:
                        heapq.heappush(job_events, (job + SLOT * p["release"], event_order, "release", block))
                        event_order += 1

            # Stop when everything has drained
            idle = (beat_index >= len(times) and running is None and not pending_blocks and not scheduled
                    and not fifo and not job_events and config_index >= len(config_events))
            if idle:
                if tap_index < len(tap_beats):
                    raise RuntimeError(f"{sc.name}: tap beat {tap_index} is never accepted")
                break
            t += 1
            if t > limit:
                raise RuntimeError(f"{sc.name}: model did not drain")

        self.outputs = [(u, last, i, q) for u, last, i, q, _, _ in outputs]
        self.counts = counts
        self.output_blocks = output_blocks
        self.block_cycles = block_cycles
        self.blocks = [(b["first_beat"], b["restart"], b["tap_set"].index if b["tap_set"] else None) for b in block_starts]
        self.unused_sets = len(pending_sets)
        return self


def compute_weights(tap_set, noise):
    spectra = []
    spectra_float = []
    for a in range(2):
        x_re, x_im = arith.feed_taps(tap_set.h[a].real.astype(np.int64), tap_set.h[a].imag.astype(np.int64))
        spectra.append(arith.fft128(x_re, x_im, False, arith.SCALE_TAPS))
        padded = np.zeros(N, dtype=complex)
        padded[:arith.TAPS] = tap_set.h[a]
        spectra_float.append(np.fft.fft(padded) / 4)
    w = arith.weights(spectra[0][0], spectra[0][1], spectra[1][0], spectra[1][1], noise)
    h0, h1 = spectra_float
    d = np.abs(h0) ** 2 + np.abs(h1) ** 2 + noise
    w_float = (np.conj(h0) * 2.0 ** 24 / d, np.conj(h1) * 2.0 ** 24 / d)
    return w, w_float


def process_block(block, active, prev_ok, sets_by_user, state):
    """Bit-exact jobs of one block, with a float reference of the same chain beside it."""
    r = [block["r0"], block["r1"]]
    spectra = []
    spectra_float = []
    for a in range(2):
        x_re, x_im = arith.feed_chips(r[a].real.astype(np.int64), r[a].imag.astype(np.int64))
        spectra.append(arith.fft128(x_re, x_im, False, arith.SCALE_ALL))
        spectra_float.append(np.fft.fft(r[a] * 16) / 128)

    results = []
    for u in range(USERS):
        if not active[u]:
            continue
        tap_set = sets_by_user[u]
        w0_re, w0_im, w1_re, w1_im = tap_set.weights
        wf0, wf1 = tap_set.weights_float

        # First pass
        z_re, z_im = arith.combine(w0_re, w0_im, w1_re, w1_im, *spectra[0], *spectra[1])
        first = arith.fft128(z_re, z_im, True, arith.SCALE_NONE)
        yf0 = spectra_float[0]
        yf1 = spectra_float[1]
        first_float = np.fft.ifft((wf0 * yf0 + wf1 * yf1) / 4096) * N

        # Corrections and second pass
        corrected = []
        corrected_float = []
        for a in range(2):
            h = tap_set.h[a]
            t_re, t_im = arith.tails(h.real, h.imag, first[0][N - 15:], first[1][N - 15:])
            if prev_ok[u]:
                p_re, p_im = state.tail_prev[(u, a)]
                pf = state.tail_prev_float[(u, a)]
            else:
                p_re = np.zeros(15, dtype=np.int64)
                p_im = np.zeros(15, dtype=np.int64)
                pf = np.zeros(15, dtype=complex)
            c_re, c_im = arith.correction(t_re, t_im, p_re, p_im)
            x_re, x_im = arith.feed_corrected(r[a].real.astype(np.int64), r[a].imag.astype(np.int64), c_re, c_im)
            corrected.append(arith.fft128(x_re, x_im, False, arith.SCALE_ALL))
            xf = r[a] * 16
            xf[:15] += float_tail(h, first_float) - pf
            corrected_float.append(np.fft.fft(xf) / 128)

        z_re, z_im = arith.combine(w0_re, w0_im, w1_re, w1_im, *corrected[0], *corrected[1])
        second = arith.fft128(z_re, z_im, True, arith.SCALE_NONE)
        second_float = np.fft.ifft((wf0 * corrected_float[0] + wf1 * corrected_float[1]) / 4096) * N

        # Store previous tails
        for a in range(2):
            h = tap_set.h[a]
            state.tail_prev[(u, a)] = arith.tails(h.real, h.imag, second[0][N - 15:], second[1][N - 15:])
            state.tail_prev_float[(u, a)] = float_tail(h, second_float)
        results.append((u, second, second_float))
    return results


def float_tail(h, chips):
    x = chips[N - 15:]
    t = np.zeros(15, dtype=complex)
    for m in range(15):
        for k in range(m + 1, 16):
            t[m] += h[k] * x[N + m - k - (N - 15)]
    return t / 16384


def same_result(first, second):
    return first.outputs == second.outputs and first.counts == second.counts and first.blocks == second.blocks


def run_checked(scenario):
    """Run every timing profile and insist that they agree."""
    models = [Model(scenario, name).run() for name in PROFILES]
    reference = models[0]
    for other in models[1:]:
        if not same_result(other, reference):
            detail = [f"{m.profile}: counts {m.counts}, blocks {m.blocks}" for m in models]
            raise RuntimeError(f"{scenario.name}: result depends on timing\n" + "\n".join(detail))
    late = Model(scenario, "late", LATE_RELEASE).run()
    return models, same_result(late, reference)
