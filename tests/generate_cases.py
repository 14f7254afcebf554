#!/usr/bin/env python3
# ============================================================================
# generate_cases.py : bench stimulus and expected outputs per run
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import hinge_model as model  # noqa: E402

# ============================================================================
# Bench timing, in ticks of 100 fs
# ============================================================================
# The bench keeps clk edges on whole picoseconds and ring_clk edges on half
# picoseconds, so no edge of one clock ever coincides with an edge of the other.
TICKS_PER_NS = 10000
CLK_PERIOD = 9410
CLK_FIRST_RISE = 4700
RING_PERIOD = 50000
EDGE_MARGIN = 1000

LATENCY = 38
WINDOW = 32
RESET_RING_CYCLES = 8
APPLY_BOUND = 3 * RING_PERIOD + 8 * CLK_PERIOD
PASS_BOUND = 1900
FADING_CLEAR = 512

# clk edges after a fall at which an output may still appear: none, since
# m_axis_tvalid is low at every edge that samples rst_n low
RESET_OUTPUT_SLACK = 0
# ring edges after a fall where a frame may still be decoded
RING_FALL_SLACK = 3

OP_VECTOR = 1
OP_IDLE = 2
OP_FRAME = 3
OP_RESET = 4
OP_END = 6

RESET_CLK = 1
RESET_RING = 2

COMMAND = "python3 tests/generate_cases.py"


class ScheduleError(Exception):
    """A stimulus whose outcome the specification leaves open where it must not."""


# ============================================================================
# Clock edges
# ============================================================================
def clk_edge_time(k):
    return CLK_FIRST_RISE + CLK_PERIOD * k


def next_clk_edge(time):
    """Index of the first clk rising edge after time."""
    return max(0, (time - CLK_FIRST_RISE) // CLK_PERIOD + 1)


# ============================================================================
# Frames
# ============================================================================
class Frame:
    def __init__(self, address, words, hop, lead, push_time):
        self.address = address
        self.words = list(words)
        self.hop = hop
        self.lead = lead
        self.push_time = push_time
        self.header_edge = None
        self.end_edge = None
        self.end_time = None
        self.alternative = False
        self.status = None

    @property
    def header(self):
        return ((self.hop & 0xF) << 12) | (self.address & 0xFFF)

    @property
    def value(self):
        return sum(word << (16 * i) for i, word in enumerate(self.words))

    @property
    def apply_bound(self):
        return self.end_time + APPLY_BOUND


# ============================================================================
# Timeline: the bench's stream process, ring driver and reset pins
# ============================================================================
class Timeline:
    def __init__(self, name, taps, seed):
        self.name = name
        self.taps = taps
        self.rng = random.Random(seed)
        self.phase = self.rng.randrange(20, 4980) * 10 + 5
        self.negedge = 1
        self.commands = []
        self.vectors = []
        self.frames = []
        self.resets = []
        self.ring_last_word = -1000
        self.number = 0
        self.options = 0
        self.ring_junk = False
        self.pending = []
        self.vector_actions = {}

    # ------------------------------------------------------------------------
    # Time
    # ------------------------------------------------------------------------
    def now(self):
        return CLK_PERIOD * self.negedge

    def ring_edge_time(self, j):
        return self.phase + RING_PERIOD * j

    def next_ring_edge(self, time):
        return max(0, (time - self.phase) // RING_PERIOD + 1)

    def clear_of_edges(self, time):
        clk_offset = (time - CLK_FIRST_RISE) % CLK_PERIOD
        ring_offset = (time - self.phase) % RING_PERIOD
        return (EDGE_MARGIN <= clk_offset <= CLK_PERIOD - EDGE_MARGIN
                and EDGE_MARGIN <= ring_offset <= RING_PERIOD - EDGE_MARGIN)

    def clear_time(self, time):
        while not self.clear_of_edges(time):
            time += 500
        return time

    # ------------------------------------------------------------------------
    # Stream process
    # ------------------------------------------------------------------------
    def at(self, time, action):
        """Run action at the first clk falling edge at or after time."""
        self.pending.append((time, len(self.pending), action))
        self.pending.sort(key=lambda item: (item[0], item[1]))

    def after_vector(self, number, offset, action):
        """Run action offset clk cycles after vector number is driven."""
        self.vector_actions.setdefault(number, []).append((offset, action))

    def run_due(self):
        while self.pending and self.pending[0][0] <= self.now():
            _, _, action = self.pending.pop(0)
            action()

    def step(self):
        if self.commands and self.commands[-1][0] == OP_IDLE:
            self.commands[-1] = (OP_IDLE, self.commands[-1][1] + 1, 0, 0)
        else:
            self.commands.append((OP_IDLE, 1, 0, 0))
        self.negedge += 1
        self.run_due()

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def idle_until(self, time):
        """Idle until the current clk falling edge is later than time."""
        while self.now() <= time:
            self.step()

    def idle_to_edge(self, edge):
        """Idle so that the next vector is sampled at clk rising edge number edge."""
        if edge < self.negedge:
            raise ScheduleError(f"{self.name}: edge {edge} has passed")
        self.idle(edge - self.negedge)

    def vector(self, data, counted=True):
        """Drive one valid; counted is False where the scenario expects it to be refused."""
        self.run_due()
        record = {"edge": self.negedge, "data": data}
        if counted:
            for offset, action in self.vector_actions.pop(self.number, []):
                self.at(self.now() + offset * CLK_PERIOD, action)
            self.number += 1
        self.vectors.append(record)
        self.commands.append((OP_VECTOR, 0, data, 0))
        self.negedge += 1
        self.run_due()
        return record

    def end(self, drain=LATENCY + 30):
        if self.pending or self.vector_actions:
            raise ScheduleError(f"{self.name}: actions left at the end")
        self.commands.append((OP_END, drain, 0, 0))
        self.negedge += drain

    # ------------------------------------------------------------------------
    # Ring driver
    # ------------------------------------------------------------------------
    def frame_start(self, push_time, lead):
        """ring_clk falling edge at which the driver would send the header of a frame pushed now."""
        ready = max(0, (push_time - self.phase - RING_PERIOD // 2) // RING_PERIOD + 1)
        return max(ready, self.ring_last_word + 1 + lead)

    def ring_negedge_time(self, j):
        return self.phase + RING_PERIOD // 2 + RING_PERIOD * j

    def frame(self, address, words, hop=0, lead=1):
        """Queue a frame; the driver sends it from the first ring_clk falling edge that it may."""
        frame = Frame(address, words, hop, lead, self.now())
        start = self.frame_start(frame.push_time, lead)
        frame.header_edge = start + 1
        frame.end_edge = start + len(words) + 2
        frame.end_time = self.ring_edge_time(frame.end_edge)
        self.ring_last_word = start + len(words)
        self.frames.append(frame)
        self.commands.append((OP_FRAME, len(self.frames) - 1, 0, 0))
        return frame

    def write(self, address, value, hop=0, lead=1):
        words = 3 if model.ADDRESS_ROOT <= address < 0x1000 else 1
        return self.frame(address, [(value >> (16 * i)) & 0xFFFF for i in range(words)], hop, lead)

    def ring_idle_time(self):
        """Time of the ring edge that samples the gap word after the last queued frame."""
        return self.ring_edge_time(self.ring_last_word + 2)

    # ------------------------------------------------------------------------
    # Reset pins
    # ------------------------------------------------------------------------
    def reset(self, which, fall, rise):
        if fall < self.now():
            raise ScheduleError(f"{self.name}: reset fall in the past")
        for time in (fall, rise):
            if not self.clear_of_edges(time):
                raise ScheduleError(f"{self.name}: reset edge at {time} meets a clock edge")
        self.resets.append((which, fall, rise))
        self.commands.append((OP_RESET, which, (fall - self.now()) | ((rise - fall) << 32), 0))

    def minimum_reset(self, which, earliest):
        """Hold reset low for exactly eight ring_clk edges and at least 42 clk edges."""
        fall = self.clear_time(max(earliest, self.now()))
        while True:
            fall = self.clear_time(fall)
            rise = fall + RESET_RING_CYCLES * RING_PERIOD + 1500
            ring_low = self.next_ring_edge(rise) - self.next_ring_edge(fall)
            clk_low = next_clk_edge(rise) - next_clk_edge(fall)
            if ring_low == RESET_RING_CYCLES and clk_low >= 42 and self.clear_of_edges(rise):
                break
            fall += 500
        self.reset(which, fall, rise)
        if which & RESET_CLK:
            self.number = 0
        return fall, rise


# ============================================================================
# Ring state at each ring_clk edge
# ============================================================================
RUN = "run"
FALL = "fall"
HELD = "held"
WAIT = "wait"


def ring_states(timeline, last_edge):
    framed = set()
    for frame in timeline.frames:
        framed.update(range(frame.header_edge, frame.end_edge))
    ring_resets = [(fall, rise) for which, fall, rise in timeline.resets if which & RESET_RING]
    states = []
    mode = RUN
    low_count = 0
    high_count = 0
    for j in range(last_edge + 1):
        time = timeline.ring_edge_time(j)
        if any(fall < time < rise for fall, rise in ring_resets):
            low_count += 1
            high_count = 0
            mode = WAIT
            states.append(FALL if low_count <= RING_FALL_SLACK else HELD)
            continue
        low_count = 0
        if mode == WAIT:
            high_count += 1
            if high_count >= 3 and j not in framed:
                mode = RUN
        states.append(RUN if mode == RUN else WAIT)
    return states


# ============================================================================
# Outcome of each frame
# ============================================================================
def required_words(taps, address):
    """Data words that an address calls for, or None where it is unmapped."""
    if address == model.ADDRESS_CONTROL:
        return 1
    if model.ADDRESS_SEED <= address < model.ADDRESS_SEED + 4:
        return 1
    if model.ADDRESS_BIQUAD <= address < model.ADDRESS_DELAY:
        k, c = divmod(address - model.ADDRESS_BIQUAD, 8)
        return 1 if k < taps and c < 5 else None
    if model.ADDRESS_DELAY <= address < model.ADDRESS_ROOT:
        return 1 if address - model.ADDRESS_DELAY < taps else None
    if model.ADDRESS_ROOT <= address < 0x1000:
        return 3 if (address - model.ADDRESS_ROOT) // 16 < taps else None
    return None


def frame_status(timeline, frame, states):
    """'taken', 'discarded' or 'either' from the frame's own words and the resets."""
    if frame.hop != 0 or required_words(timeline.taps, frame.address) != len(frame.words):
        return "discarded"
    is_root = frame.address >= model.ADDRESS_ROOT
    discarded = False
    either = False

    # ring reset against the frame's words
    window = states[frame.header_edge:frame.end_edge + 1]
    if any(state in (HELD, WAIT) for state in window):
        discarded = True
    elif any(state == FALL for state in window):
        either = True

    for which, fall, rise in timeline.resets:
        in_flight = frame.end_time < fall <= frame.apply_bound
        if which & RESET_CLK:
            if fall < frame.end_time < rise:
                discarded = True
            elif rise < frame.end_time:
                edges_after = frame.end_edge - timeline.next_ring_edge(rise)
                if edges_after < 3:
                    either = True
            elif in_flight:
                if is_root:
                    either = True
                else:
                    discarded = True
        if which & RESET_RING and in_flight:
            either = True

    if discarded:
        return "discarded"
    if either:
        return "either"
    return "taken"


# ============================================================================
# Vector acceptance
# ============================================================================
def accept_vectors(timeline):
    """Mark each driven vector as accepted, and whether its output appears."""
    windows = []
    for which, fall, rise in timeline.resets:
        if which & RESET_CLK:
            windows.append((next_clk_edge(fall), next_clk_edge(rise) + 2))
    last = None
    for record in timeline.vectors:
        k = record["edge"]
        for first, _ in windows:
            if last is not None and last < first <= k:
                last = None
        in_reset = any(first <= k < release for first, release in windows)
        record["accepted"] = not in_reset and (last is None or k - last >= WINDOW)
        record["output"] = False
        if not record["accepted"]:
            continue
        last = k
        output_edge = k + LATENCY
        killed = False
        for first, _ in windows:
            if first > k and first <= output_edge:
                if output_edge - first < RESET_OUTPUT_SLACK:
                    raise ScheduleError(f"{timeline.name}: output at edge {output_edge} meets a reset")
                killed = True
        record["output"] = not killed


# ============================================================================
# Model events
# ============================================================================
def model_events(timeline, states):
    """Time-ordered events for the model, as (time, order, kind, arguments)."""
    accept_vectors(timeline)
    events = []
    order = 0

    # vectors and their numbers since reset
    resets = sorted(fall for which, fall, rise in timeline.resets if which & RESET_CLK)
    boundaries = []
    number = 0
    reset_index = 0
    for record in timeline.vectors:
        time = clk_edge_time(record["edge"])
        while reset_index < len(resets) and resets[reset_index] < time:
            number = 0
            reset_index += 1
        if not record["accepted"]:
            continue
        if number % model.REFRESH_VECTORS == 0:
            boundaries.append(time)
        number += 1
        events.append((time, order, "vector", record))
        order += 1
    for fall in resets:
        events.append((fall, order, "reset", None))
        order += 1

    # writes
    alternatives = False
    for frame in timeline.frames:
        frame.status = frame_status(timeline, frame, states)
        if frame.status == "discarded":
            continue
        is_root = frame.address >= model.ADDRESS_ROOT
        if frame.status == "either":
            if not is_root:
                raise ScheduleError(f"{timeline.name}: write to {frame.address:#05x} may be lost")
            k, w = divmod(frame.address - model.ADDRESS_ROOT, 16)
            events.append((frame.apply_bound, order, "unknown", (k, w)))
            order += 1
            continue
        if frame.address == CONTROL_ADDRESS and not frame.value & 1:
            rises = [rise for which, fall, rise in timeline.resets if which & RESET_CLK and rise < frame.end_time]
            if rises and frame.end_time < max(rises) + (FADING_CLEAR + 8) * CLK_PERIOD:
                raise ScheduleError(f"{timeline.name}: hold cleared before the fading clear ends")
        low = frame.end_time - 3 * CLK_PERIOD
        high = frame.apply_bound + CLK_PERIOD
        near = [time for time in boundaries if low <= time <= high]
        race = is_root and any(
            time <= frame.apply_bound and frame.end_time <= time + (PASS_BOUND + 3) * CLK_PERIOD
            for time in boundaries)
        if near and frame.alternative:
            alternatives = True
            events.append((near[0] - 1, order, "write_a", (frame, race)))
            events.append((near[0] + 1, order + 1, "write_b", (frame, race)))
            order += 2
        elif near:
            events.append((near[0] - 1, order, "near", frame))
            order += 1
        else:
            events.append((frame.apply_bound, order, "write", (frame, race)))
            order += 1
    events.sort(key=lambda event: (event[0], event[1]))
    return events, alternatives


def run_model(timeline, events, branch, listing=None):
    """Expected outputs of one branch, as (data, open) per output; listing gets the model's event file."""
    slice_model = model.Slice(timeline.taps)
    expected = []
    lines = [f"taps {timeline.taps}"]
    for _, _, kind, argument in events:
        if kind == "vector":
            data, open_value = slice_model.vector(argument["data"])
            if argument["output"]:
                expected.append((data, open_value))
            note = "" if argument["output"] else "  # output lost to reset"
            lines.append(f"vector {argument['data']:024x}{note}")
        elif kind == "reset":
            slice_model.reset()
            lines.append("reset")
        elif kind == "unknown":
            slice_model.forget_root(*argument)
            lines.append(f"unknown {argument[0]} {argument[1]}")
        elif kind == "near":
            slice_model.write_near_boundary(argument.address, argument.value)
            lines.append(f"near {argument.address:#05x} {argument.value:#x}")
        elif kind == "write" or kind == "write_" + branch:
            frame, race = argument
            slice_model.write(frame.address, frame.value, race)
            lines.append(f"write {frame.address:#05x} {frame.value:#x}" + (" race" if race else ""))
    if listing:
        with open(listing, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return expected, slice_model


# ============================================================================
# Case files
# ============================================================================
def header_line(arguments):
    return f"// generated by {COMMAND} {arguments}; do not edit\n"


def encode_command(timeline, command):
    op, argument, data, extra = command
    if op == OP_FRAME:
        frame = timeline.frames[argument]
        argument = frame.header | (len(frame.words) << 16) | (frame.lead << 20)
        data = frame.value
        extra = frame.header_edge
    return (extra << 128) | (data << 32) | ((argument & 0xFFFFFF) << 8) | op


def write_case(timeline, directory, arguments, expected_a, expected_b, end_time):
    os.makedirs(directory, exist_ok=True)
    header = header_line(arguments)

    lines = []
    vector_index = 0
    for command in timeline.commands:
        op, argument, data, extra = command
        if op == OP_VECTOR:
            record = timeline.vectors[vector_index]
            vector_index += 1
            word = (data << 32) | (int(record["output"]) << 8) | op
        else:
            word = encode_command(timeline, command)
        lines.append(f"{word:x}\n")
    with open(os.path.join(directory, "stim.hex"), "w") as handle:
        handle.write(header)
        handle.writelines(lines)

    for suffix, expected in (("a", expected_a), ("b", expected_b)):
        path = os.path.join(directory, f"expect_{suffix}.hex")
        if expected is None:
            if os.path.exists(path):
                os.remove(path)
            continue
        with open(path, "w") as handle:
            handle.write(header)
            for data, open_value in expected:
                handle.write(f"{(int(open_value) << 128) | data:x}\n")

    config = [
        ("version", 1),
        ("commands", len(lines)),
        ("outputs", len(expected_a)),
        ("branches", 2 if expected_b is not None else 1),
        ("ring phase, 100 fs", timeline.phase),
        ("clk period, ps", CLK_PERIOD // 10),
        ("latency, clk cycles", LATENCY),
        ("watchdog, ns", end_time // TICKS_PER_NS * 3 // 2 + 2000),
        ("options", timeline.options | (2 if timeline.ring_junk else 0)),
        ("ring junk seed", timeline.rng.getrandbits(31) | 1),
    ]
    with open(os.path.join(directory, "config.hex"), "w") as handle:
        handle.write(header)
        for name, value in config:
            handle.write(f"{value:08x}  // {name}\n")


def build(timeline, directory, arguments, listing=None):
    last_edge = max([frame.end_edge for frame in timeline.frames] + [0]) + 8
    last_edge = max(last_edge, timeline.next_ring_edge(timeline.now()) + 8)
    states = ring_states(timeline, last_edge)
    events, alternatives = model_events(timeline, states)
    timeline.events = events
    expected_a, model_a = run_model(timeline, events, "a", listing)
    expected_b = None
    if alternatives:
        expected_b, _ = run_model(timeline, events, "b")
    write_case(timeline, directory, arguments, expected_a, expected_b, timeline.now())
    return expected_a, expected_b, model_a


# ============================================================================
# Configuration values
# ============================================================================
ROOT_ADDRESS = model.ADDRESS_ROOT
DELAY_ADDRESS = model.ADDRESS_DELAY
BIQUAD_ADDRESS = model.ADDRESS_BIQUAD
SEED_ADDRESS = model.ADDRESS_SEED
CONTROL_ADDRESS = model.ADDRESS_CONTROL

OPTION_THROUGHPUT = 1


def random_sample(rng, span=2048):
    return (rng.randrange(-span, span), rng.randrange(-span, span))


def random_vector(rng):
    return model.pack_vector([random_sample(rng) for _ in range(4)])


def quiet_data(rng):
    """Random vectors, except numbers 128 to 639, which no nonzero coefficient can reach."""
    return lambda number: 0 if 128 <= number < 640 else random_vector(rng)


def root_word(first, second):
    return model.pack_entry(first) | (model.pack_entry(second) << 24)


def random_roots(rng, taps, span=700):
    return [[root_word(random_sample(rng, span), random_sample(rng, span)) for _ in range(16)]
            for _ in range(taps)]


def wideband_biquads(rng, taps):
    return [[rng.randrange(12000, 20000), rng.randrange(-6000, 6000), rng.randrange(-3000, 3000),
             rng.randrange(-8000, 8000), rng.randrange(0, 6000)] for _ in range(taps)]


def spread_delays(rng, taps):
    return [0] + sorted(rng.sample(range(1, 511), taps - 2)) + [511]


# ============================================================================
# Scenario steps
# ============================================================================
def power_up(timeline):
    """Both resets at minimum length; returns the release time."""
    _, rise = timeline.minimum_reset(RESET_CLK | RESET_RING, timeline.now() + 2000)
    timeline.idle_until(rise + 5 * RING_PERIOD)
    return rise


def configure(timeline, roots=None, biquads=None, seed=None, delays=None, hold=None, taps=None):
    last = None
    for k, words in enumerate(roots or []):
        if taps is not None and k not in taps:
            continue
        for w, word in enumerate(words):
            last = timeline.write(ROOT_ADDRESS + 16 * k + w, word)
    for k, row in enumerate(biquads or []):
        for c, value in enumerate(row):
            last = timeline.write(BIQUAD_ADDRESS + 8 * k + c, value & 0xFFFF)
    if seed is not None:
        for q in range(4):
            last = timeline.write(SEED_ADDRESS + q, (seed >> (16 * q)) & 0xFFFF)
    for k, delay in enumerate(delays or []):
        last = timeline.write(DELAY_ADDRESS + k, delay)
    if hold is not None:
        last = timeline.write(CONTROL_ADDRESS, int(hold))
    return last


def settle(timeline, frame):
    timeline.idle_until(frame.apply_bound + CLK_PERIOD)


def stream(timeline, count, data, interval=WINDOW):
    for _ in range(count):
        timeline.vector(data(timeline.number))
        timeline.idle(interval - 1)


def stream_to(timeline, number, data):
    stream(timeline, number - timeline.number, data)


def pass_at(final, number):
    return next(result for _, result in final.pass_log if result.number == number)


def require(condition, message):
    if not condition:
        raise ScheduleError(message)


# ============================================================================
# Run: sustained workload
# ============================================================================
def case_workload(taps, seed):
    timeline = Timeline("workload", taps, seed)
    timeline.options |= OPTION_THROUGHPUT
    rng = timeline.rng

    power_up(timeline)
    last = configure(timeline, random_roots(rng, taps), wideband_biquads(rng, taps),
                     rng.getrandbits(64), spread_delays(rng, taps), hold=False)
    settle(timeline, last)
    stream(timeline, 2240, lambda number: random_vector(rng))
    timeline.end()

    def verify(expected_a, expected_b, final):
        require(sum(1 for data, _ in expected_a if data) > 1000, "workload: too few nonzero outputs")
        before = pass_at(final, 31).fading
        after = pass_at(final, 32).fading
        nonzero = 0
        for k in range(taps):
            for r in range(4):
                for t in range(4):
                    for part in range(2):
                        step = abs(after[k][r][t][part] - before[k][r][t][part])
                        require(step <= (abs(after[k][r][t][part]) >> 4) + 1, "workload: G jumps at the boundary")
                        nonzero += after[k][r][t][part] != 0
        require(nonzero > 200 * taps // 8, "workload: segment endpoints are zero")
    return timeline, verify


# ============================================================================
# Run: each reset alone in mid-traffic
# ============================================================================
def case_resets(taps, seed):
    timeline = Timeline("resets", taps, seed)
    rng = timeline.rng
    data = quiet_data(rng)
    marks = {}

    power_up(timeline)
    last = configure(timeline, random_roots(rng, taps), wideband_biquads(rng, taps),
                     rng.getrandbits(64), spread_delays(rng, taps), hold=False)
    settle(timeline, last)

    # frames for other slices
    for number in range(40, 1300, 97):
        timeline.after_vector(number, 7, lambda: timeline.write(
            DELAY_ADDRESS + rng.randrange(taps), rng.randrange(512), hop=rng.randrange(1, 16)))

    # ring reset in mid-frame, then the first frame after it
    def first_frame(start):
        frame = timeline.write(DELAY_ADDRESS + 1, 3)
        require(frame.header_edge == start + 1, "resets: first frame missed its edge")
        marks["first"] = frame

    def ring_cut():
        frame = timeline.write(ROOT_ADDRESS + 16 * 2 + 5, rng.getrandbits(48))
        marks["cut"] = frame
        _, rise = timeline.minimum_reset(RESET_RING, timeline.ring_edge_time(frame.header_edge) + 1000)
        start = timeline.next_ring_edge(rise) + 2
        timeline.at(timeline.ring_negedge_time(start - 1) + 1, lambda: first_frame(start))

    timeline.after_vector(1230, 3, ring_cut)

    # rst_n alone; a hold clear whose frame ends while it is low
    def clk_reset():
        fall, rise = timeline.minimum_reset(RESET_CLK, timeline.now() + 500)
        marks["clk"] = (fall, rise)
        timeline.at(fall + 2 * CLK_PERIOD, lambda: marks.setdefault("lost", timeline.write(CONTROL_ADDRESS, 0)))

    timeline.after_vector(1300, 10, clk_reset)
    stream_to(timeline, 1301, data)

    # valids while rst_n is low, then the second and third edges after it
    fall, rise = marks["clk"]
    release = next_clk_edge(rise)
    while timeline.negedge + WINDOW < release + 1:
        timeline.vector(random_vector(rng), counted=False)
        timeline.idle(WINDOW - 1)
    timeline.idle_to_edge(release + 1)
    timeline.vector(random_vector(rng), counted=False)
    timeline.number = 0

    # reconfigure under the hold that reset set
    timeline.after_vector(2, 5, lambda: configure(
        timeline, random_roots(rng, taps), wideband_biquads(rng, taps), rng.getrandbits(64),
        spread_delays(rng, taps), taps=(0, 1)))
    timeline.after_vector(70, 5, lambda: timeline.write(CONTROL_ADDRESS, 0))
    stream_to(timeline, 128 + 1152 + 128, data)
    timeline.end()

    def verify(expected_a, expected_b, final):
        require(marks["cut"].status == "discarded", "resets: cut frame not discarded")
        require(marks["first"].status == "taken", "resets: first frame after ring reset not taken")
        require(marks["lost"].status == "discarded", "resets: frame under rst_n not discarded")
        require(any(data for data, _ in expected_a[1216:1301]), "resets: no traffic before rst_n")
        require(any(data for data, _ in expected_a[-100:]), "resets: no traffic after rst_n")
    return timeline, verify


# ============================================================================
# Run: minimum resets swept against a ring-to-clk transfer
# ============================================================================
def case_reset_sweep(taps, seed):
    timeline = Timeline("reset_sweep", taps, seed)
    rng = timeline.rng
    data = quiet_data(rng)

    power_up(timeline)
    roots = random_roots(rng, taps)
    settle(timeline, configure(timeline, roots))

    words = [(k, w) for k in range(taps) for w in range(16)]
    rng.shuffle(words)
    fine = [-260000 + i * CLK_PERIOD for i in range(30)]
    coarse = [20000, 80000, 160000, 240000, 320000, 380000, 405000, 430000, 455000, 480000, 520000, 600000]
    steps = []
    for which in (RESET_CLK, RESET_RING, RESET_CLK | RESET_RING):
        for offset in fine + coarse:
            k, w = words[len(steps) % len(words)]

            # frame timing: the sweep offset is the frame end less the reset fall
            base = timeline.now() + 20000
            start = max(timeline.frame_start(base, 1),
                        timeline.next_ring_edge(base + max(offset, 0) + 20000) - 5)
            end_time = timeline.ring_edge_time(start + 5)
            fall = timeline.clear_time(end_time - offset)
            while True:
                fall = timeline.clear_time(fall)
                rise = fall + RESET_RING_CYCLES * RING_PERIOD + 1500
                if (timeline.next_ring_edge(rise) - timeline.next_ring_edge(fall) == RESET_RING_CYCLES
                        and timeline.clear_of_edges(rise)):
                    break
                fall += 500
            push_edge = max(timeline.negedge, timeline.ring_negedge_time(start - 1) // CLK_PERIOD + 1)

            actions = [(push_edge, 1, "frame"), (fall // CLK_PERIOD, 0, "reset")]
            if which & RESET_CLK:
                first = next_clk_edge(fall)
                release = next_clk_edge(rise)
                actions += [(first + 3, 2, "refused"), (first + 20, 2, "refused"),
                            (release + 1, 2, "refused"), (release + 2, 2, "vector")]
            step = {"which": which, "offset": offset, "word": (k, w)}
            for edge, _, kind in sorted(actions):
                timeline.idle_to_edge(edge)
                if kind == "frame":
                    step["frame"] = timeline.write(ROOT_ADDRESS + 16 * k + w, rng.getrandbits(48))
                    require(step["frame"].end_time == end_time, "reset_sweep: frame off its edge")
                elif kind == "reset":
                    timeline.reset(which, fall, rise)
                elif kind == "refused":
                    timeline.vector(random_vector(rng), counted=False)
                else:
                    timeline.number = 0
                    timeline.vector(random_vector(rng))
            steps.append(step)
            settle_time = max(rise, end_time + APPLY_BOUND) + 400000
            if which & RESET_CLK:
                settle_time = max(settle_time, clk_edge_time(release + 2 + LATENCY + 8))
            timeline.idle_until(settle_time)

    # rewrite the root words whose last write may or may not have landed
    last_edge = timeline.next_ring_edge(timeline.now()) + 8
    states = ring_states(timeline, last_edge)
    unknown = set()
    for step in steps:
        status = frame_status(timeline, step["frame"], states)
        step["status"] = status
        if status == "taken":
            unknown.discard(step["word"])
        elif status == "either":
            unknown.add(step["word"])
    for k, w in sorted(unknown):
        timeline.write(ROOT_ADDRESS + 16 * k + w, roots[k][w])

    # channel check; vector 0 of the last reset has passed, so the first pass is at vector 64
    last_rise = max(rise for which, fall, rise in timeline.resets if which & RESET_CLK)
    timeline.idle_until(last_rise + 600 * CLK_PERIOD)
    settle(timeline, configure(timeline, biquads=wideband_biquads(rng, taps), seed=rng.getrandbits(64),
                               delays=spread_delays(rng, taps), hold=False))
    stream_to(timeline, 64 + 1152 + 192, data)
    timeline.end()

    def verify(expected_a, expected_b, final):
        for which in (RESET_CLK, RESET_RING, RESET_CLK | RESET_RING):
            seen = {step["status"] for step in steps if step["which"] == which}
            require(seen == {"taken", "discarded", "either"}, f"reset_sweep: outcomes {seen} for reset {which}")
        require(not any(open_value for _, open_value in expected_a), "reset_sweep: open outputs")
        require(sum(1 for data, _ in expected_a[-192:] if data) > 150, "reset_sweep: check phase is zero")
    return timeline, verify


# ============================================================================
# Run: delays
# ============================================================================
def residue_placement(timeline, target):
    """Gap before the vector and push offset after it that end a frame at window cycle target."""
    for extra in range(0, 8):
        edge = timeline.negedge + extra
        for offset in range(1, WINDOW):
            start = timeline.frame_start(CLK_PERIOD * (edge + offset), 1)
            end_time = timeline.ring_edge_time(start + 3)
            if (next_clk_edge(end_time) - edge) % WINDOW == target:
                return extra, offset
    raise ScheduleError("delays: no placement for a window cycle")


def case_delays(taps, seed):
    timeline = Timeline("delays", taps, seed)
    rng = timeline.rng
    data = quiet_data(rng)
    marks = {"residues": set()}

    power_up(timeline)
    delays = [0] + [rng.randrange(1, 400) for _ in range(taps - 2)] + [511]
    last = configure(timeline, random_roots(rng, taps), wideband_biquads(rng, taps),
                     rng.getrandbits(64), delays, hold=False)
    settle(timeline, last)
    stream_to(timeline, 1216 + 2, data)

    # one delay write in every window cycle, without hold
    sequences = {0: [5, 0, 511, 0, 1, 0], 1: [0, 1, 0, 2, 3, 0], taps - 1: [0, 511, 510, 0, 7, 511]}
    counts = [0] * taps
    refreshes = (WINDOW + taps - 1) // taps
    for index in range(WINDOW):
        k = index % taps
        number = 1216 + 64 * (index // taps) + 4 + 6 * k
        stream_to(timeline, number, data)
        sequence = sequences.get(k)
        value = sequence[counts[k]] if sequence else rng.randrange(512)
        counts[k] += 1
        extra, offset = residue_placement(timeline, index)
        timeline.idle(extra)
        edge = timeline.negedge
        timeline.vector(data(timeline.number))
        timeline.idle(offset - 1)
        frame = timeline.write(DELAY_ADDRESS + k, value)
        marks["residues"].add((next_clk_edge(frame.end_time) - edge) % WINDOW)
        timeline.idle(WINDOW - offset)

    # a delay write that meets a boundary: either refresh is allowed
    boundary = 1216 + 64 * (refreshes + 1)
    stream_to(timeline, boundary - 1, data)
    timeline.vector(data(timeline.number))
    timeline.idle(11)
    marks["either"] = timeline.write(DELAY_ADDRESS + 2, 9)
    marks["either"].alternative = True
    timeline.idle(WINDOW - 12)

    # delays under hold take effect with the first coefficients after it
    held = boundary + 64
    timeline.after_vector(held + 10, 3, lambda: timeline.write(CONTROL_ADDRESS, 1))
    timeline.after_vector(held + 70, 3, lambda: configure(
        timeline, delays=[511 if d == 0 else (0 if d == 511 else (d + 37) % 512) for d in delays]))
    timeline.after_vector(held + 100, 3, lambda: timeline.write(CONTROL_ADDRESS, 0))
    stream_to(timeline, held + 192 + 128, data)
    timeline.end()

    def verify(expected_a, expected_b, final):
        require(marks["residues"] == set(range(WINDOW)), "delays: window cycles not all covered")
        require(expected_b is not None and expected_a != expected_b, "delays: the boundary write changes nothing")
        require(any(data for data, _ in expected_a[held + 192:]), "delays: no output after hold")
    return timeline, verify


# ============================================================================
# Run: root writes during a pass, with and without hold
# ============================================================================
def case_roots(taps, seed):
    timeline = Timeline("roots", taps, seed)
    rng = timeline.rng
    data = quiet_data(rng)

    power_up(timeline)
    roots = random_roots(rng, taps)
    last = configure(timeline, roots, wideband_biquads(rng, taps), rng.getrandbits(64),
                     spread_delays(rng, taps), hold=False)
    settle(timeline, last)

    # without hold: two taps rewritten at full ring rate while pass 19 runs
    def burst_free():
        for k in (1, taps - 2):
            for w in range(16):
                timeline.write(ROOT_ADDRESS + 16 * k + w, rng.getrandbits(48))
        timeline.write(ROOT_ADDRESS + 16 + 3, rng.getrandbits(48))
        timeline.write(ROOT_ADDRESS + 16 + 3, rng.getrandbits(48))

    # with hold: every word once the running pass has ended, half of them with one entry kept
    def burst_held():
        for k in range(taps):
            for w in range(16):
                word = rng.getrandbits(48)
                if (k + w) % 2:
                    word = (word & ~0xFFFFFF) | (roots[k][w] & 0xFFFFFF)
                timeline.write(ROOT_ADDRESS + 16 * k + w, word)
        timeline.write(ROOT_ADDRESS + 16 * (taps - 1) + 15, rng.getrandbits(48))
        timeline.write(CONTROL_ADDRESS, 0)

    timeline.after_vector(1220, 3, burst_free)
    timeline.after_vector(1350, 3, lambda: timeline.write(CONTROL_ADDRESS, 1))
    timeline.after_vector(1410, 3, burst_held)
    stream_to(timeline, 1536 + 64 + 128, data)
    timeline.end()

    def verify(expected_a, expected_b, final):
        opened = [index for index, (_, open_value) in enumerate(expected_a) if open_value]
        require(opened == list(range(1280, 1344)), "roots: open outputs are not refresh 20")
        require(pass_at(final, 22).delays is not None, "roots: no pass after hold")
        require(sum(1 for data, _ in expected_a[1600:] if data) > 100, "roots: no output after hold")
    return timeline, verify


# ============================================================================
# Run: seeds and biquad coefficients
# ============================================================================
def case_seeds(taps, seed):
    timeline = Timeline("seeds", taps, seed)
    rng = timeline.rng
    data = quiet_data(rng)

    power_up(timeline)
    last = configure(timeline, random_roots(rng, taps), wideband_biquads(rng, taps), 0,
                     spread_delays(rng, taps), hold=False)
    settle(timeline, last)

    # seed and biquad writes without hold are discarded
    for number in (150, 300, 450, 600):
        timeline.after_vector(number, 5, lambda: (
            timeline.write(SEED_ADDRESS + rng.randrange(4), rng.getrandbits(16)),
            timeline.write(BIQUAD_ADDRESS + 8 * rng.randrange(taps) + rng.randrange(5), rng.getrandbits(16))))

    # two quarters of a seed and new biquads under a short hold in refresh 30
    def quarters():
        timeline.write(CONTROL_ADDRESS, 1)
        timeline.write(SEED_ADDRESS + 0, rng.getrandbits(16))
        timeline.write(SEED_ADDRESS + 2, rng.getrandbits(16))
        timeline.write(SEED_ADDRESS + 2, rng.getrandbits(16))
        for c, value in enumerate(wideband_biquads(rng, 1)[0]):
            timeline.write(BIQUAD_ADDRESS + c, value & 0xFFFF)
        timeline.write(CONTROL_ADDRESS, 0)

    timeline.after_vector(1925, 3, quarters)
    stream_to(timeline, 2240, data)
    timeline.end()

    def verify(expected_a, expected_b, final):
        require(pass_at(final, 31).position == 15, "seeds: pass 31 is not at j = 15")
        require(sum(1 for data, _ in expected_a[2176:] if data) > 50, "seeds: no output after the new seed")
    return timeline, verify


# ============================================================================
# Run: gaps and overruns
# ============================================================================
def case_gaps(taps, seed):
    timeline = Timeline("gaps", taps, seed)
    rng = timeline.rng
    data = quiet_data(rng)
    counts = {"overrun": 0, "held": 0, "long": 0}

    power_up(timeline)
    last = configure(timeline, random_roots(rng, taps), wideband_biquads(rng, taps),
                     rng.getrandbits(64), spread_delays(rng, taps), hold=False)
    settle(timeline, last)

    while timeline.number < 1152 + 160:
        number = timeline.number
        if number % 64 == 20 and rng.random() < 0.5:
            timeline.after_vector(number + 1, 4, lambda: timeline.write(DELAY_ADDRESS + rng.randrange(taps),
                                                                          rng.randrange(512)))
        if number % 64 == 40:
            timeline.after_vector(number + 1, 9, lambda: timeline.write(
                rng.randrange(0x1000), rng.getrandbits(16), hop=rng.randrange(1, 16)))
        choice = rng.random()
        if choice < 0.03:
            # valid held high: accepted every 32 edges
            length = rng.randrange(2, 100)
            for cycle in range(length):
                timeline.vector(data(timeline.number), counted=cycle % WINDOW == 0)
            counts["held"] += 1
            timeline.idle(WINDOW - 1 - (length - 1) % WINDOW)
            continue
        timeline.vector(data(number))
        gap = WINDOW
        if choice < 0.13:
            offset = rng.randrange(1, WINDOW)
            timeline.idle(offset - 1)
            timeline.vector(random_vector(rng), counted=False)
            counts["overrun"] += 1
            gap -= offset
        elif choice < 0.15:
            gap += rng.randrange(2100, 2600)
            counts["long"] += 1
        elif choice < 0.35:
            gap += rng.randrange(1, 120)
        timeline.idle(gap - 1)
    timeline.end()

    def verify(expected_a, expected_b, final):
        require(counts["overrun"] > 20 and counts["held"] > 5 and counts["long"] > 5,
                f"gaps: too few irregular cases {counts}")
        require(sum(1 for data, _ in expected_a[1152:] if data) > 100, "gaps: no output")
    return timeline, verify


# ============================================================================
# Run: full-scale operands and saturation
# ============================================================================
SATURATION_PASS = 33
COEFFICIENT_TARGETS = [
    (-290, -1741), (-1344, 1504), (-2048, 0), (0, -2048),
    (2047, 0), (0, 2047), (-1741, -290), (1504, -1344),
    (-1, -1), (1, 1), (-1344, -290), (-290, 1504),
]
COEFFICIENT_CORNERS = [(-2048, -2048), (-2048, 2047), (2047, -2048), (2047, 2047)]
SAMPLE_CORNERS = [
    (-2048, -2048), (-2048, 2047), (2047, -2048), (2047, 2047),
    (-1344, 1504), (-290, -1741), (-2048, 0), (0, -2048),
]
TRANSMIT_CANDIDATES = [(-2048, 0), (0, -2048), (-2048, -2048), (2047, 2047),
                       (-2048, 2047), (2047, -2048), (2047, 0), (0, 2047)]


def diagonal_coefficient(a, g, b):
    c = model.complex_multiply(a, model.complex_multiply(g, b))
    return (model.saturate(model.round_half_up(c[0], 22), 12), model.saturate(model.round_half_up(c[1], 22), 12))


def diagonal_roots(g, target):
    """Receive and transmit diagonal entries (a, b) that turn fading g into coefficient target."""
    if any(part in (-2048, 2047) for part in target):
        grid = [-2048, -1536, -1024, -512, 0, 512, 1024, 1536, 2047]
        for b in TRANSMIT_CANDIDATES:
            for a in ((i, q) for i in grid for q in grid):
                if diagonal_coefficient(a, g, b) == target:
                    return a, b
    for b in TRANSMIT_CANDIDATES:
        gb = model.complex_multiply(g, b)
        norm = gb[0] * gb[0] + gb[1] * gb[1]
        if norm == 0:
            continue
        # a = target * 2^22 / gb
        real = (target[0] * gb[0] + target[1] * gb[1]) * (1 << 22) / norm
        imaginary = (target[1] * gb[0] - target[0] * gb[1]) * (1 << 22) / norm
        for step_i in range(-3, 4):
            for step_q in range(-3, 4):
                a = (round(real) + step_i, round(imaginary) + step_q)
                if not all(-2048 <= part <= 2047 for part in a):
                    continue
                if diagonal_coefficient(a, g, b) == target:
                    return a, b
    return None


def fading_at(taps, biquads, seed, number):
    generator = model.FadingGenerator(taps)
    generator.load_seed(seed)
    for p in range(number + 1):
        fading = generator.run_pass(p % model.SEGMENT_PASSES, biquads)
    return fading


def full_scale_sample(rng):
    return tuple(rng.choice((-2048, 2047)) if rng.random() < 0.5 else rng.randrange(-2048, 2048) for _ in range(2))


def aligned_roots(fading):
    """Constant R and T entries that saturate every coefficient of a tap to (2047, 2047)."""
    grid = [-2048, -1536, -1024, -512, 0, 512, 1024, 1536, 2047]
    for a in ((i, q) for i in grid for q in grid):
        for b in TRANSMIT_CANDIDATES:
            receive = [[a] * 4 for _ in range(4)]
            transmit = [[b] * 4 for _ in range(4)]
            if model.tap_coefficients(receive, fading, transmit)[0][0] == (2047, 2047):
                return receive, transmit
    raise ScheduleError("saturation: no roots align a tap")


def case_saturation(taps, seed):
    timeline = Timeline("saturation", taps, seed)
    rng = timeline.rng
    controlled = range(taps // 2 - 1)

    # fading of the target pass, from the seed and biquads alone
    biquads = []
    for k in range(taps):
        if k in controlled:
            biquads.append([32767, 0, 0, 0, 0])
        else:
            biquads.append([-32768, 32767, -32768, -32768, 32767])
    source = rng.getrandbits(64)
    fading = fading_at(taps, biquads, source, SATURATION_PASS)

    # roots that turn chosen fading entries into the target coefficients
    slots = [(k, r) for k in controlled for r in range(4)]
    receive = [[[(0, 0)] * 4 for _ in range(4)] for _ in range(taps)]
    transmit = [[[(0, 0)] * 4 for _ in range(4)] for _ in range(taps)]
    assigned = {}
    for index, target in enumerate(COEFFICIENT_TARGETS[:len(slots)]):
        for slot in sorted(slots, key=lambda slot: abs(complex(*fading[slot[0]][slot[1]][slot[1]]))):
            if slot in assigned:
                continue
            k, r = slot
            found = diagonal_roots(fading[k][r][r], target)
            if found:
                receive[k][r][r], transmit[k][r][r] = found
                assigned[slot] = target
                break
        else:
            if index < 6:
                raise ScheduleError(f"saturation: no roots give coefficient {target}")

    # aligned taps drive the outputs into saturation, the others give every corner coefficient
    def fading_sum(k):
        return abs(complex(*[sum(entry[part] for row in fading[k] for entry in row) for part in range(2)]))

    aligned = sorted(range(len(controlled), taps), key=fading_sum)[-2:]
    for k in range(len(controlled), taps):
        if k in aligned:
            receive[k], transmit[k] = aligned_roots(fading[k])
            continue
        for i in range(4):
            for j in range(4):
                receive[k][i][j] = (rng.choice((-2048, 2047)), rng.choice((-2048, 2047)))
                transmit[k][i][j] = (rng.choice((-2048, 2047)), rng.choice((-2048, 2047)))
    roots = [model.words_from_roots(receive[k], transmit[k]) for k in range(taps)]
    delays = [0 if k in controlled else k - len(controlled) + 1 for k in range(taps)]

    power_up(timeline)
    settle(timeline, configure(timeline, roots, biquads, source, delays, hold=False))

    first = 64 * (SATURATION_PASS + 1)

    def samples(number):
        if 128 <= number < 640:
            return 0
        if first <= number < first + 32:
            return model.pack_vector([SAMPLE_CORNERS[(number + 3 * t) % len(SAMPLE_CORNERS)] for t in range(4)])
        if first + 32 <= number < first + 64:
            return model.pack_vector([COEFFICIENT_CORNERS[(number // 8) % 4]] * 4)
        return model.pack_vector([full_scale_sample(rng) for _ in range(4)])

    stream_to(timeline, first + 64, samples)
    timeline.end()

    def verify(expected_a, expected_b, final):
        coefficients = pass_at(final, SATURATION_PASS).coefficients
        for (k, r), target in assigned.items():
            require(coefficients[k][r][r] == target, f"saturation: coefficient {k},{r} is not {target}")
        entries = {entry for matrix in coefficients for row in matrix for entry in row}
        require(all(corner in entries for corner in COEFFICIENT_CORNERS),
                "saturation: a corner coefficient is missing")
        extremes = sum(1 for matrix in coefficients for row in matrix for entry in row
                       for part in entry if part in (-2048, 2047))
        require(extremes > 50, "saturation: few saturated coefficients")
        parts = [(data >> (16 * i)) & 0xFFFF for data, _ in expected_a[1152:] for i in range(8)]
        require(parts.count(0x7FFF) > 10 and parts.count(0x8000) > 10, "saturation: outputs do not saturate")
        endpoints = [value for tap in final.fading.records for process in tap for record in process
                     for value in record[2:]]
        require(endpoints.count(2047) > 10 and endpoints.count(-2048) > 10, "saturation: endpoints do not saturate")
    return timeline, verify


# ============================================================================
# Run: hold
# ============================================================================
def case_hold(taps, seed):
    timeline = Timeline("hold", taps, seed)
    rng = timeline.rng
    data = quiet_data(rng)

    power_up(timeline)
    delays = spread_delays(rng, taps)
    settle(timeline, configure(timeline, random_roots(rng, taps), wideband_biquads(rng, taps),
                               rng.getrandbits(64), delays, hold=False))

    # a new seed under a short hold, loaded by pass 15 and drawn at passes 15 and 31
    timeline.after_vector(900, 3, lambda: configure(timeline, hold=True) and configure(
        timeline, seed=rng.getrandbits(64), hold=False))

    # hold set while pass 19 runs; delays, roots and biquads written under it
    def held_writes():
        configure(timeline, delays=[(d + 101) % 512 for d in delays])
        for w in range(16):
            timeline.write(ROOT_ADDRESS + 16 * 3 + w, rng.getrandbits(48))
        for c, value in enumerate(wideband_biquads(rng, 1)[0]):
            timeline.write(BIQUAD_ADDRESS + c, value & 0xFFFF)

    timeline.after_vector(1230, 3, lambda: timeline.write(CONTROL_ADDRESS, 1))
    timeline.after_vector(1290, 3, held_writes)
    timeline.after_vector(1380, 3, lambda: timeline.write(CONTROL_ADDRESS, 0))

    # hold across a segment boundary: pass 31 steps the biquads, pass 32 comes two refreshes later
    timeline.after_vector(2120, 3, lambda: timeline.write(CONTROL_ADDRESS, 1))
    timeline.after_vector(2250, 3, lambda: timeline.write(CONTROL_ADDRESS, 0))
    stream_to(timeline, 2496, data)
    timeline.end()

    def verify(expected_a, expected_b, final):
        starts = {result.number: count for count, result in final.pass_log}
        require(starts[19] == 1216 and starts[20] == 1408, "hold: passes around the first hold")
        require(starts[31] == 2112 and starts[32] == 2304, "hold: passes around the segment boundary")
        require(pass_at(final, 32).position == 0, "hold: j after hold")
        require(sum(1 for data, _ in expected_a[2432:] if data) > 50, "hold: no output at the end")
    return timeline, verify


# ============================================================================
# Run: ring frames, ring resets and the tap count
# ============================================================================
def case_ring(taps, seed):
    timeline = Timeline("ring", taps, seed)
    timeline.ring_junk = True
    rng = timeline.rng
    marks = {"refused": [], "taken": []}

    power_up(timeline)
    delays = [0] + sorted(rng.sample(range(1, 60), taps - 1))
    settle(timeline, configure(timeline, random_roots(rng, taps), wideband_biquads(rng, taps),
                               rng.getrandbits(64), delays))

    def refuse(address, words, hop=0):
        marks["refused"].append(timeline.frame(address, words, hop))

    # wrong lengths
    refuse(ROOT_ADDRESS + 0, [rng.getrandbits(16)])
    refuse(ROOT_ADDRESS + 1, [rng.getrandbits(16) for _ in range(2)])
    refuse(ROOT_ADDRESS + 2, [rng.getrandbits(16) for _ in range(4)])
    refuse(DELAY_ADDRESS + 0, [])
    refuse(DELAY_ADDRESS + 0, [77, 78])
    refuse(DELAY_ADDRESS + 1, [79, 80, 81])
    refuse(CONTROL_ADDRESS, [0, 0])
    refuse(CONTROL_ADDRESS, [])
    refuse(SEED_ADDRESS, [rng.getrandbits(16) for _ in range(2)])
    refuse(BIQUAD_ADDRESS, [rng.getrandbits(16) for _ in range(2)])

    # unmapped addresses, including those that a short decode would alias
    for address in (0x001, 0x002, 0x003, 0x008, 0x00F, 0x0FF, 0x800, 0xFFF):
        refuse(address, [0])
    for k, c in ((0, 5), (1, 6), (2, 7), (taps, 0), (taps, 4), (taps + 1, 2)):
        refuse(BIQUAD_ADDRESS + 8 * k + c, [rng.getrandbits(16)])
    for k in range(taps, min(taps + 8, 128)):
        refuse(DELAY_ADDRESS + k, [rng.randrange(512)])
    for k in (taps, taps + 1, 8 + taps % 8):
        refuse(ROOT_ADDRESS + 16 * k + rng.randrange(16), [rng.getrandbits(16) for _ in range(3)])

    # a whole tap configuration beyond TAPS, which a larger slice would show as extra echoes
    spare = [value for value in range(1, 60) if value not in delays]
    for k in (taps, taps + 1):
        for w, word in enumerate(random_roots(rng, 1)[0]):
            refuse(ROOT_ADDRESS + 16 * k + w, [(word >> (16 * i)) & 0xFFFF for i in range(3)])
        for c, value in enumerate(wideband_biquads(rng, 1)[0]):
            refuse(BIQUAD_ADDRESS + 8 * k + c, [value & 0xFFFF])
        refuse(DELAY_ADDRESS + k, [spare.pop(rng.randrange(len(spare)))])

    # other slices' frames
    for hop in range(1, 16):
        if hop == 1:
            refuse(CONTROL_ADDRESS, [0], hop)
        elif hop % 3 == 0:
            refuse(ROOT_ADDRESS + 16 * (hop % taps) + hop, [rng.getrandbits(16) for _ in range(3)], hop)
        else:
            refuse(DELAY_ADDRESS + hop % taps, [rng.randrange(512)], hop)
    timeline.idle_until(timeline.ring_idle_time() + RING_PERIOD)

    # ring reset; a header at the third edge after it is refused, the frame after it taken
    _, rise = timeline.minimum_reset(RESET_RING, timeline.now() + 3000)
    third = timeline.next_ring_edge(rise) + 2
    timeline.idle_until(timeline.ring_negedge_time(third - 2))
    marks["third"] = timeline.write(DELAY_ADDRESS + 2, 77)
    require(marks["third"].header_edge == third, "ring: header missed the third edge")
    marks["taken"].append(timeline.write(ROOT_ADDRESS + 16 * 3 + 4, rng.getrandbits(48)))
    timeline.idle_until(timeline.ring_idle_time() + 4 * RING_PERIOD)

    # ring reset in mid-frame; the first frame after it is taken
    marks["cut"] = timeline.write(ROOT_ADDRESS + 16 * 1 + 9, rng.getrandbits(48))
    _, rise = timeline.minimum_reset(RESET_RING, timeline.ring_edge_time(marks["cut"].header_edge) + 1000)
    fourth = timeline.next_ring_edge(rise) + 3
    timeline.idle_until(timeline.ring_negedge_time(fourth - 2))
    moved = spare.pop()
    marks["taken"].append(timeline.write(DELAY_ADDRESS + 3, moved))
    require(marks["taken"][-1].header_edge == fourth, "ring: first frame missed its edge")
    timeline.idle_until(timeline.ring_idle_time() + RING_PERIOD)
    settle(timeline, configure(timeline, hold=False))

    # a frame that starts while ring_rst_n is low
    def during_reset():
        fall = timeline.clear_time(timeline.now() + 20000)
        first = timeline.next_ring_edge(fall)
        push = timeline.ring_negedge_time(first - 1) // CLK_PERIOD + 1
        steps = sorted([(fall // CLK_PERIOD, "reset"), (push, "frame")])
        for edge, kind in steps:
            timeline.idle_to_edge(max(edge, timeline.negedge))
            if kind == "reset":
                timeline.minimum_reset(RESET_RING, fall)
            else:
                marks["during"] = timeline.write(DELAY_ADDRESS + 4, 200)
                require(marks["during"].header_edge == first + 1, "ring: frame missed the reset")

    timeline.after_vector(1400, 4, during_reset)

    # isolated full-scale vectors show one echo per tap
    impulse = model.pack_vector([(-2048, 2047)] * 4)
    impulses = (1218, 1282)

    def samples(number):
        if number in impulses:
            return impulse
        if 128 <= number < 640 or 1100 <= number < 1344:
            return 0
        return random_vector(rng)

    stream_to(timeline, 1472, samples)
    timeline.end()

    def verify(expected_a, expected_b, final):
        require(all(frame.status == "discarded" for frame in marks["refused"]), "ring: a refused frame is taken")
        require(marks["third"].status == "discarded", "ring: header at the third edge is taken")
        require(marks["cut"].status == "discarded", "ring: cut frame is taken")
        require(marks["during"].status == "discarded", "ring: frame during reset is taken")
        require(all(frame.status == "taken" for frame in marks["taken"]), "ring: first frame is refused")
        for start in impulses:
            echoes = sum(1 for data, _ in expected_a[start:start + 60] if data)
            require(echoes == taps, f"ring: {echoes} echoes for {taps} taps")
    return timeline, verify


# ============================================================================
# Run: biquad state at its limit
# ============================================================================
# Two steps keep |s1| below 2^31 for any coefficients, so the limit needs the
# third step (pass 47). Its effect reaches the ports through the endpoint of
# the fourth step (pass 63), which pass 65 interpolates and vector 4224 swaps in.
STATE_LIMIT = 1 << 31
UNSTABLE_BIQUAD = [32767, 32767, 32767, -32768, -32768]
LIMIT_STEPS = 4
LIMIT_VISIBLE = 64 * (16 * LIMIT_STEPS + 2)
LIMIT_VECTORS = LIMIT_VISIBLE + 64


def state_sums(taps, biquads, seed, steps):
    """Sums b1 x - a1 y + s2 of every process before sat32, per step, and the records after the last step."""
    generator = model.FadingGenerator(taps)
    generator.load_seed(seed)
    sums = []
    for _ in range(steps):
        found = []
        for k in range(taps):
            b0, b1, b2, a1, a2 = biquads[k]
            for pair in range(16):
                for part in range(2):
                    generator.source, x = model.gaussian(generator.source)
                    record = generator.records[k][pair][part]
                    y = model.saturate(model.round_half_up(b0 * x + record[0], 14), 16)
                    found.append(b1 * x - a1 * y + record[1])
                    generator.records[k][pair][part] = model.biquad_step(biquads[k], record, x)
        sums.append(found)
    return sums, generator.records


def wrapping_step(coefficients, record, x):
    """A biquad step whose s1 wraps at 32 bits instead of saturating."""
    b0, b1, b2, a1, a2 = coefficients
    s1, s2, e0, e1 = record
    accumulator = b0 * x + s1
    y = model.saturate(model.round_half_up(accumulator, 14), 16)
    endpoint = model.saturate(model.round_half_up(accumulator, 16), 12)
    return [model.signed(b1 * x - a1 * y + s2, 32), model.saturate(b2 * x - a2 * y, 32), e1, endpoint]


def case_biquad_limit(taps, seed):
    timeline = Timeline("biquad_limit", taps, seed)
    rng = timeline.rng
    data = quiet_data(rng)
    unstable = range(taps // 2)

    # Q2.14 filters outside the stability triangle, on half the taps
    biquads = wideband_biquads(rng, taps)
    for k in unstable:
        biquads[k] = list(UNSTABLE_BIQUAD)

    # a seed whose third step crosses both limits
    for _ in range(100):
        source = rng.getrandbits(64)
        sums, records = state_sums(taps, biquads, source, LIMIT_STEPS)
        high = sum(1 for value in sums[2] if value >= STATE_LIMIT)
        low = sum(1 for value in sums[2] if value < -STATE_LIMIT)
        if high >= 2 and low >= 2:
            break
    else:
        raise ScheduleError("biquad_limit: no seed takes the third step to both limits")

    # small roots on the unstable taps keep their coefficients off sat12
    roots = [random_roots(rng, 1, 150 if k in unstable else 700)[0] for k in range(taps)]

    power_up(timeline)
    settle(timeline, configure(timeline, roots, biquads, source, spread_delays(rng, taps), hold=False))
    stream_to(timeline, LIMIT_VECTORS, data)
    timeline.end()

    def verify(expected_a, expected_b, final):
        for step in range(2):
            require(all(-STATE_LIMIT <= value < STATE_LIMIT for value in sums[step]),
                    f"biquad_limit: step {step + 1} reaches the limit")
        require(pass_at(final, 16 * (LIMIT_STEPS - 1) - 1).position == 15, "biquad_limit: pass 47 is not at j = 15")
        require(final.fading.records == records, "biquad_limit: the model's records differ from the stepped ones")
        require(not any(open_value for _, open_value in expected_a), "biquad_limit: open outputs")

        # the same run with s1 wrapping differs first where the fourth endpoint comes in
        original = model.biquad_step
        model.biquad_step = wrapping_step
        try:
            wrapped, _ = run_model(timeline, timeline.events, "a")
        finally:
            model.biquad_step = original
        require(wrapped[:LIMIT_VISIBLE] == expected_a[:LIMIT_VISIBLE], "biquad_limit: wrapping shows too early")
        require(wrapped[LIMIT_VISIBLE:] != expected_a[LIMIT_VISIBLE:], "biquad_limit: the limit is not seen at the ports")
    return timeline, verify


# ============================================================================
# Run: rst_n falling just before an output's edge
# ============================================================================
def case_reset_valid(taps, seed):
    timeline = Timeline("reset_valid", taps, seed)
    rng = timeline.rng

    power_up(timeline)
    settle(timeline, configure(timeline, random_roots(rng, taps), wideband_biquads(rng, taps),
                               rng.getrandbits(64), spread_delays(rng, taps), hold=False))

    # rst_n falls in clk cycle E + offset of a vector accepted at edge E, whose
    # output edge is E + 38: the first edge that samples it low is then E + 36,
    # E + 37 or E + 38, and for the offset of 38 the output edge comes first.
    # The first vector under test comes once the coefficients are nonzero;
    # after each reset the coefficients are zero, and the run checks valid.
    steps = []
    count = 1300
    for offset in (LATENCY - 3, LATENCY - 2, LATENCY - 1, LATENCY):
        for phase in (1500, 3400, 5200, 7000):
            stream_to(timeline, count, lambda number: random_vector(rng))
            record = timeline.vector(random_vector(rng))
            fall, rise = timeline.minimum_reset(RESET_CLK, clk_edge_time(record["edge"] + offset) + phase)
            require(next_clk_edge(fall) == record["edge"] + offset + 1,
                    f"reset_valid: fall at {fall} left clk cycle {offset}")
            steps.append({"offset": offset, "record": record})
            timeline.idle_to_edge(next_clk_edge(rise) + 2)
            count = 3
    stream_to(timeline, 3, lambda number: random_vector(rng))
    timeline.end()

    def verify(expected_a, expected_b, final):
        for step in steps:
            record = step["record"]
            require(record["accepted"], "reset_valid: vector under test refused")
            require(record["output"] == (step["offset"] >= LATENCY),
                    f"reset_valid: output of the vector at edge {record['edge']} misplaced")
        outputs = [record for record in timeline.vectors if record["output"]]
        require(len(outputs) == len(expected_a), "reset_valid: outputs and vectors disagree")
        index = max(i for i, record in enumerate(outputs) if record["edge"] < steps[0]["record"]["edge"])
        require(all(data for data, _ in expected_a[index - 20:index + 1]), "reset_valid: zero output before a fall")
    return timeline, verify


# ============================================================================
# Command line
# ============================================================================
CASES = {
    "workload": case_workload,
    "resets": case_resets,
    "reset_sweep": case_reset_sweep,
    "delays": case_delays,
    "roots": case_roots,
    "seeds": case_seeds,
    "gaps": case_gaps,
    "saturation": case_saturation,
    "hold": case_hold,
    "ring": case_ring,
    "biquad_limit": case_biquad_limit,
    "reset_valid": case_reset_valid,
}


def main():
    parser = argparse.ArgumentParser(description="hinge_slice bench cases")
    parser.add_argument("--taps", type=int, default=8)
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases", "bench"))
    parser.add_argument("--only", nargs="*", choices=sorted(CASES))
    parser.add_argument("--events", help="folder for the model's event file of each run")
    arguments = parser.parse_args()
    if arguments.events:
        os.makedirs(arguments.events, exist_ok=True)

    command = f"--taps {arguments.taps}"
    for index, name in enumerate(CASES):
        if arguments.only and name not in arguments.only:
            continue
        timeline, verify = CASES[name](arguments.taps, 1000 + index)
        listing = os.path.join(arguments.events, f"{name}.events") if arguments.events else None
        expected_a, expected_b, final = build(timeline, os.path.join(arguments.output, name), command, listing)
        verify(expected_a, expected_b, final)
        taken = sum(1 for frame in timeline.frames if frame.status == "taken")
        print(f"{name:12s} {len(timeline.vectors):5d} valids {len(expected_a):5d} outputs "
              f"{sum(1 for data, _ in expected_a if data):5d} nonzero "
              f"{sum(1 for _, open_value in expected_a if open_value):3d} open "
              f"{len(timeline.frames):4d} frames {taken:4d} taken "
              f"{timeline.now() / TICKS_PER_NS / 1000:6.1f} us")


if __name__ == "__main__":
    main()
