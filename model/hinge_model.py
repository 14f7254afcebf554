#!/usr/bin/env python3
# ============================================================================
# hinge_model.py : bit-exact reference model of hinge_slice
# ============================================================================

import argparse
import sys

# ============================================================================
# Constants
# ============================================================================
REFRESH_VECTORS = 64
SEGMENT_PASSES = 16
DELAY_LINE_VECTORS = 512
SOURCE_RESET = 0x9E3779B97F4A7C15
MASK64 = (1 << 64) - 1

ADDRESS_CONTROL = 0x000
ADDRESS_SEED = 0x004
ADDRESS_BIQUAD = 0x010
ADDRESS_DELAY = 0x080
ADDRESS_ROOT = 0x100


class AmbiguousWrite(Exception):
    """A write whose place against a boundary changes the outcome."""


# ============================================================================
# Number formats
# ============================================================================
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def unpack_entry(word24):
    return (signed(word24, 12), signed(word24 >> 12, 12))


def pack_entry(entry):
    return (entry[0] & 0xFFF) | ((entry[1] & 0xFFF) << 12)


def unpack_vector(data):
    """s_axis_tdata to four complex input samples."""
    return [unpack_entry(data >> (24 * t)) for t in range(4)]


def pack_vector(samples):
    data = 0
    for t, sample in enumerate(samples):
        data |= pack_entry(sample) << (24 * t)
    return data


def pack_output(outputs):
    """Four complex 16-bit outputs to m_axis_tdata."""
    data = 0
    for r, (i, q) in enumerate(outputs):
        data |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * r)
    return data


# ============================================================================
# Random source and Gaussian (section 2.4)
# ============================================================================
def xorshift_step(state):
    state ^= (state << 13) & MASK64
    state ^= state >> 7
    state ^= (state << 17) & MASK64
    return state


def gaussian(state):
    state = xorshift_step(state)
    total = sum((state >> (12 * i)) & 0xFFF for i in range(4))
    return state, total - 8190


# ============================================================================
# Biquad step and interpolation (section 2.4)
# ============================================================================
def biquad_step(coefficients, record, x):
    """One transposed direct-form II step; record is [s1, s2, e0, e1]."""
    b0, b1, b2, a1, a2 = coefficients
    s1, s2, e0, e1 = record
    accumulator = b0 * x + s1
    y = saturate(round_half_up(accumulator, 14), 16)
    endpoint = saturate(round_half_up(accumulator, 16), 12)
    new_s1 = saturate(b1 * x - a1 * y + s2, 32)
    new_s2 = saturate(b2 * x - a2 * y, 32)
    return [new_s1, new_s2, e1, endpoint]


def interpolate(e0, e1, position):
    return e0 + (((e1 - e0) * position + 8) >> 4)


# ============================================================================
# Fading generator
# ============================================================================
class FadingGenerator:
    """16 x TAPS complex processes sharing one xorshift source."""

    def __init__(self, taps):
        self.taps = taps
        self.source = SOURCE_RESET
        # records[k][p] = (I record, Q record), each [s1, s2, e0, e1]
        self.records = [[[[0, 0, 0, 0], [0, 0, 0, 0]] for _ in range(16)] for _ in range(taps)]

    def load_seed(self, seed):
        self.source = seed if seed != 0 else SOURCE_RESET

    def run_pass(self, position, biquads):
        """Fading matrices G[k][r][t] of one pass, stepping the biquads at j = 15."""
        fading = []
        for k in range(self.taps):
            matrix = [[None] * 4 for _ in range(4)]
            for pair in range(16):
                record_i, record_q = self.records[k][pair]
                matrix[pair // 4][pair % 4] = (
                    interpolate(record_i[2], record_i[3], position),
                    interpolate(record_q[2], record_q[3], position),
                )
                if position == SEGMENT_PASSES - 1:
                    self.source, x_i = gaussian(self.source)
                    self.records[k][pair][0] = biquad_step(biquads[k], record_i, x_i)
                    self.source, x_q = gaussian(self.source)
                    self.records[k][pair][1] = biquad_step(biquads[k], record_q, x_q)
            fading.append(matrix)
        return fading


# ============================================================================
# Roots memory layout (interface description, section 4.5)
# ============================================================================
def roots_from_words(words):
    """Sixteen 48-bit words of one tap to the matrices R and T."""
    transmit = [[None] * 4 for _ in range(4)]
    receive = [[None] * 4 for _ in range(4)]
    for t in range(4):
        for h in range(2):
            word = words[2 * t + h]
            transmit[2 * h][t] = unpack_entry(word)
            transmit[2 * h + 1][t] = unpack_entry(word >> 24)
    for r in range(4):
        for h in range(2):
            word = words[8 + 2 * r + h]
            receive[r][2 * h] = unpack_entry(word)
            receive[r][2 * h + 1] = unpack_entry(word >> 24)
    return receive, transmit


def words_from_roots(receive, transmit):
    words = [0] * 16
    for t in range(4):
        for h in range(2):
            words[2 * t + h] = pack_entry(transmit[2 * h][t]) | (pack_entry(transmit[2 * h + 1][t]) << 24)
    for r in range(4):
        for h in range(2):
            words[8 + 2 * r + h] = pack_entry(receive[r][2 * h]) | (pack_entry(receive[r][2 * h + 1]) << 24)
    return words


# ============================================================================
# Coefficients (section 2.3)
# ============================================================================
def tap_coefficients(receive, fading, transmit):
    product = [[None] * 4 for _ in range(4)]
    for r in range(4):
        for t in range(4):
            real = 0
            imaginary = 0
            for u in range(4):
                term = complex_multiply(fading[r][u], transmit[u][t])
                real += term[0]
                imaginary += term[1]
            product[r][t] = (real, imaginary)
    coefficients = [[None] * 4 for _ in range(4)]
    for r in range(4):
        for t in range(4):
            real = 0
            imaginary = 0
            for v in range(4):
                term = complex_multiply(receive[r][v], product[v][t])
                real += term[0]
                imaginary += term[1]
            coefficients[r][t] = (
                saturate(round_half_up(real, 22), 12),
                saturate(round_half_up(imaginary, 22), 12),
            )
    return coefficients


# ============================================================================
# Channel output (section 2.1)
# ============================================================================
def channel_output(history, count, coefficients, delays):
    """Y[m] for vector m = count - 1, with history[n] the samples of vector n."""
    m = count - 1
    outputs = []
    for r in range(4):
        real = 0
        imaginary = 0
        for k, (matrix, delay) in enumerate(zip(coefficients, delays)):
            n = m - delay
            if n < 0:
                continue
            samples = history[n % DELAY_LINE_VECTORS]
            for t in range(4):
                term = complex_multiply(matrix[r][t], samples[t])
                real += term[0]
                imaginary += term[1]
        outputs.append((
            saturate(round_half_up(real, 11), 16),
            saturate(round_half_up(imaginary, 11), 16),
        ))
    return outputs


# ============================================================================
# Slice
# ============================================================================
class Pass:
    """Result of one coefficient pass, waiting for its bank swap."""

    def __init__(self, number, position, coefficients, delays, open_result):
        self.number = number
        self.position = position
        self.coefficients = coefficients
        self.delays = delays
        self.open_result = open_result
        self.fading = None


class Slice:
    """clk-domain state of hinge_slice, stepped one event at a time."""

    def __init__(self, taps):
        if taps % 2 or not 6 <= taps <= 10:
            raise ValueError(f"TAPS = {taps} is not an even value from 6 to 10")
        self.taps = taps
        # roots memory keeps its content through both resets; None is unknown
        self.roots = [[None] * 16 for _ in range(taps)]
        self.pass_log = []
        self.reset()

    # ------------------------------------------------------------------------
    # Reset (section 6.3)
    # ------------------------------------------------------------------------
    def reset(self):
        self.hold = True
        self.seed = SOURCE_RESET
        self.seed_pending = False
        self.biquads = [[0] * 5 for _ in range(self.taps)]
        self.delays = [0] * self.taps
        self.fading = FadingGenerator(self.taps)
        self.pass_count = 0
        self.running = None
        self.bank = None
        self.bank_delays = [0] * self.taps
        self.bank_open = False
        self.count = 0
        self.history = [None] * DELAY_LINE_VECTORS
        self.near_writes = []

    # ------------------------------------------------------------------------
    # Register writes (interface description, section 4)
    # ------------------------------------------------------------------------
    def decode(self, address):
        """Register kind and indices of an address, or None where unmapped."""
        if address == ADDRESS_CONTROL:
            return ("control",)
        if ADDRESS_SEED <= address < ADDRESS_SEED + 4:
            return ("seed", address - ADDRESS_SEED)
        if ADDRESS_BIQUAD <= address < ADDRESS_DELAY:
            k, c = divmod(address - ADDRESS_BIQUAD, 8)
            if k < self.taps and c < 5:
                return ("biquad", k, c)
            return None
        if ADDRESS_DELAY <= address < ADDRESS_ROOT:
            k = address - ADDRESS_DELAY
            return ("delay", k) if k < self.taps else None
        if ADDRESS_ROOT <= address < 0x1000:
            k, w = divmod(address - ADDRESS_ROOT, 16)
            return ("root", k, w) if k < self.taps else None
        return None

    def write(self, address, value, race=False):
        register = self.decode(address)
        if register is None:
            return
        kind = register[0]
        if kind == "control":
            self.hold = bool(value & 1)
        elif kind == "seed":
            if self.hold:
                quarter = register[1]
                self.seed &= ~(0xFFFF << (16 * quarter)) & MASK64
                self.seed |= (value & 0xFFFF) << (16 * quarter)
                self.seed_pending = True
        elif kind == "biquad":
            if self.hold:
                self.biquads[register[1]][register[2]] = signed(value, 16)
        elif kind == "delay":
            self.delays[register[1]] = value & 0x1FF
        else:
            self.roots[register[1]][register[2]] = value & ((1 << 48) - 1)
            if race and self.running is not None:
                self.running.open_result = True

    def write_near_boundary(self, address, value):
        """A write that lands within the window of the next boundary vector."""
        self.near_writes.append((address, value, self.hold, list(self.delays)))
        self.write(address, value)

    def forget_root(self, k, w):
        if k < self.taps:
            self.roots[k][w] = None

    # ------------------------------------------------------------------------
    # Refresh boundary (section 5.2)
    # ------------------------------------------------------------------------
    def boundary(self):
        if self.running is not None:
            self.bank = self.running.coefficients
            self.bank_delays = self.running.delays
            self.bank_open = self.running.open_result
            self.running = None
        near_root = self.check_near_writes()
        if not self.hold:
            self.start_pass()
            if near_root:
                self.running.open_result = True

    def check_near_writes(self):
        """Raise where a near write decides the boundary; report a near root write."""
        near_root = False
        for address, value, hold_before, delays_before in self.near_writes:
            register = self.decode(address)
            if register is None:
                continue
            kind = register[0]
            if kind == "control" and hold_before != self.hold:
                raise AmbiguousWrite(f"hold change at {address:#05x} near vector {self.count}")
            if kind == "delay" and not self.hold and delays_before[register[1]] != self.delays[register[1]]:
                raise AmbiguousWrite(f"delay write at {address:#05x} near vector {self.count}")
            if kind == "root":
                near_root = True
        self.near_writes = []
        return near_root

    # ------------------------------------------------------------------------
    # Coefficient pass (sections 2.3, 2.4 and 5.2)
    # ------------------------------------------------------------------------
    def start_pass(self):
        position = self.pass_count % SEGMENT_PASSES
        delays = list(self.delays)
        biquads = [list(row) for row in self.biquads]
        if self.seed_pending:
            self.fading.load_seed(self.seed)
            self.seed_pending = False
        fading = self.fading.run_pass(position, biquads)
        coefficients = []
        open_result = False
        for k in range(self.taps):
            zero = all(entry == (0, 0) for row in fading[k] for entry in row)
            if zero:
                coefficients.append([[(0, 0)] * 4 for _ in range(4)])
                continue
            if any(word is None for word in self.roots[k]):
                open_result = True
                coefficients.append([[(0, 0)] * 4 for _ in range(4)])
                continue
            receive, transmit = roots_from_words(self.roots[k])
            coefficients.append(tap_coefficients(receive, fading[k], transmit))
        self.running = Pass(self.pass_count, position, coefficients, delays, open_result)
        self.running.fading = fading
        self.pass_log.append((self.count, self.running))
        self.pass_count += 1

    # ------------------------------------------------------------------------
    # Accepted vector (sections 2.1 and 4.4)
    # ------------------------------------------------------------------------
    def vector(self, data):
        """Output of one accepted vector: (m_axis_tdata, open) where open marks a free value."""
        if self.count % REFRESH_VECTORS == 0:
            self.boundary()
        self.history[self.count % DELAY_LINE_VECTORS] = unpack_vector(data)
        self.count += 1
        if self.bank is None:
            return 0, False
        outputs = channel_output(self.history, self.count, self.bank, self.bank_delays)
        return pack_output(outputs), self.bank_open


# ============================================================================
# Event files
# ============================================================================
def run_events(lines):
    """Expected outputs of an event list, as (data, open) pairs."""
    model = None
    results = []
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        kind, arguments = fields[0], fields[1:]
        if kind == "taps":
            model = Slice(int(arguments[0]))
            continue
        if model is None:
            raise ValueError(f"line {number}: the first event must be 'taps'")
        if kind == "reset":
            model.reset()
        elif kind == "write":
            race = len(arguments) > 2 and arguments[2] == "race"
            model.write(int(arguments[0], 0), int(arguments[1], 0), race)
        elif kind == "near":
            model.write_near_boundary(int(arguments[0], 0), int(arguments[1], 0))
        elif kind == "unknown":
            model.forget_root(int(arguments[0]), int(arguments[1]))
        elif kind == "vector":
            results.append(model.vector(int(arguments[0], 16)))
        else:
            raise ValueError(f"line {number}: unknown event '{kind}'")
    return results


EVENT_FORMAT = """\
EVENTS holds one event per line, in the order in which they act on the clk
domain ('#' starts a comment):

  taps N                   sizing parameter, first line
  reset                    clk-domain reset (rst_n)
  write ADDR VALUE [race]  write applied in the clk domain; race marks a root
                           write that may meet the running pass
  near ADDR VALUE          write that may land on either side of the next
                           boundary vector
  unknown K W              root word whose write was applied or discarded
  vector DATA              accepted vector, s_axis_tdata in hex

OUTPUT gets one line per vector: m_axis_tdata in hex, or '-' where the
specification leaves the value open.
"""


def main():
    parser = argparse.ArgumentParser(description="hinge_slice reference model", epilog=EVENT_FORMAT,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("events", help="event file, or - for standard input")
    parser.add_argument("-o", "--output", help="output file (default: standard output)")
    arguments = parser.parse_args()

    source = sys.stdin if arguments.events == "-" else open(arguments.events)
    with source:
        results = run_events(source.readlines())

    target = open(arguments.output, "w") if arguments.output else sys.stdout
    with target:
        for data, open_value in results:
            target.write("-\n" if open_value else f"{data:032x}\n")


if __name__ == "__main__":
    main()
