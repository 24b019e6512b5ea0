import math
from dataclasses import dataclass, replace

# FORMATS

LATENCY_BASE = 24
MAX_GATES = 512
MAX_PULSES = 64
CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20)
CORDIC_WIDTH = 34
HALF_TURN = 1 << 19

# REGISTER MAP

ADDR_CTRL = 0x000
ADDR_STATUS = 0x004
ADDR_ID = 0x008
ADDR_GATES = 0x010
ADDR_DWELL = 0x014
ADDR_VEL_SCALE_SHORT = 0x018
ADDR_VEL_SCALE_LONG = 0x01C
ADDR_WEIGHT_SHORT = 0x020
ADDR_WEIGHT_LONG = 0x024
ADDR_LAG_SHIFT = 0x028
ADDR_COEF = 0x100

STATUS_PENDING = 1 << 0
STATUS_BANK = 1 << 1
STATUS_PULSE_ERR = 1 << 8
STATUS_DWELL_ERR = 1 << 9


def latency(oversample):
    return LATENCY_BASE + oversample


def coef_address(oversample, row, column):
    return ADDR_COEF + 4 * (oversample * row + column)


def id_value(oversample):
    return 0x5350_0100 | oversample


# ARITHMETIC HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def satu16(value):
    return max(0, min(65535, value))


def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


class ModelError(Exception):
    pass


class AmbiguityError(ModelError):
    pass


# CONFIGURATION

@dataclass(frozen=True)
class Configuration:
    gates: int
    dwell: int
    vel_scale_short: int
    vel_scale_long: int
    weight_short: int
    weight_long: int
    lag_shift: int
    coef: tuple

    @classmethod
    def reset(cls, oversample):
        identity = tuple(tuple(1024 if i == j else 0 for j in range(oversample)) for i in range(oversample))
        return cls(gates=512, dwell=64, vel_scale_short=0x8000, vel_scale_long=0x5555,
                   weight_short=0x4000, weight_long=0x4000, lag_shift=16, coef=identity)

    @property
    def oversample(self):
        return len(self.coef)

    def check(self):
        if not 1 <= self.gates <= MAX_GATES:
            raise ModelError(f"gate count {self.gates} out of range")
        if not 1 <= self.dwell <= MAX_PULSES:
            raise ModelError(f"dwell length {self.dwell} out of range")
        for name in ("vel_scale_short", "vel_scale_long", "weight_short", "weight_long"):
            if not 0 <= getattr(self, name) <= 0xFFFF:
                raise ModelError(f"{name} out of range")
        if not 0 <= self.lag_shift <= 31:
            raise ModelError("lag shift out of range")
        if not 3 <= self.oversample <= 6:
            raise ModelError("oversampling factor out of range")
        for row in self.coef:
            if len(row) != self.oversample:
                raise ModelError("coefficient matrix is not square")
            for value in row:
                if not -2048 <= value <= 2047:
                    raise ModelError(f"coefficient {value} out of range")
        return self

    def register_writes(self):
        self.check()
        writes = [
            (ADDR_GATES, self.gates - 1),
            (ADDR_DWELL, self.dwell - 1),
            (ADDR_VEL_SCALE_SHORT, self.vel_scale_short),
            (ADDR_VEL_SCALE_LONG, self.vel_scale_long),
            (ADDR_WEIGHT_SHORT, self.weight_short),
            (ADDR_WEIGHT_LONG, self.weight_long),
            (ADDR_LAG_SHIFT, self.lag_shift),
        ]
        k = self.oversample
        for i in range(k):
            for j in range(k):
                writes.append((coef_address(k, i, j), self.coef[i][j] & 0xFFF))
        return writes

    def with_changes(self, **changes):
        return replace(self, **changes).check()


# WHITENING

def whiten(coef, samples):
    k = len(coef)
    if len(samples) != k:
        raise ModelError("gate does not hold K samples")
    whitened = []
    for row in coef:
        acc_i = 0
        acc_q = 0
        for j in range(k):
            acc_i += row[j] * samples[j][0]
            acc_q += row[j] * samples[j][1]
        whitened.append((sat16((acc_i + 512) >> 10), sat16((acc_q + 512) >> 10)))
    return tuple(whitened)


# LAG PRODUCTS AND POWER

def lag_product(current, previous):
    re = current[0] * previous[0] + current[1] * previous[1]
    im = current[1] * previous[0] - current[0] * previous[1]
    return round_shift(re, 9), round_shift(im, 9)


def power_product(current):
    return round_shift(current[0] * current[0] + current[1] * current[1], 9)


def gate_sums(current, previous):
    s_pw = sum(power_product(y) for y in current)
    if previous is None:
        return s_pw, None, None
    s_re = 0
    s_im = 0
    for y, p in zip(current, previous):
        re, im = lag_product(y, p)
        s_re += re
        s_im += im
    return s_pw, s_re, s_im


# ACCUMULATION

def accumulate(sums, accumulators, first, interval):
    s_pw, s_re, s_im = sums
    if first:
        return (s_pw & 0xFFFFFFFF, 0, 0, 0, 0)
    pw, ls_re, ls_im, ll_re, ll_im = accumulators
    pw = (pw + s_pw) & 0xFFFFFFFF
    if interval == 0:
        ls_re = to_signed(ls_re + s_re, 32)
        ls_im = to_signed(ls_im + s_im, 32)
    else:
        ll_re = to_signed(ll_re + s_re, 32)
        ll_im = to_signed(ll_im + s_im, 32)
    return (pw, ls_re, ls_im, ll_re, ll_im)


# CORDIC

def cordic(x0, y0):
    x = x0
    y = y0
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = HALF_TURN
    limit = 1 << (CORDIC_WIDTH - 1)
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        if not (-limit <= x < limit and -limit <= y < limit):
            raise ModelError("CORDIC value exceeds its 34-bit width")
    phase = to_signed((z + 8) >> 4, 16)
    return x, phase


# MOMENTS

def lag_magnitude(magnitude, shift):
    half = 1 << (shift - 1) if shift > 0 else 0
    return satu16((magnitude + half) >> shift)


def unfold(phase_short, phase_long):
    difference = to_signed(phase_long - phase_short, 16)
    k_short = (2 * difference - phase_short + (1 << 15)) >> 16
    k_long = (3 * difference - phase_long + (1 << 15)) >> 16
    return k_short, k_long


def velocity(phase_short, phase_long, config):
    k_short, k_long = unfold(phase_short, phase_long)
    turns_short = phase_short + (k_short << 16)
    turns_long = phase_long + (k_long << 16)
    v_short = (turns_short * config.vel_scale_short + (1 << 15)) >> 16
    v_long = (turns_long * config.vel_scale_long + (1 << 15)) >> 16
    return sat16((v_short * config.weight_short + v_long * config.weight_long + (1 << 14)) >> 15)


@dataclass(frozen=True)
class Moments:
    power: int
    velocity: int
    lag_short: int
    lag_long: int

    def word(self):
        return (self.power << 48) | ((self.velocity & 0xFFFF) << 32) | (self.lag_short << 16) | self.lag_long


def moments(config, accumulators):
    pw, ls_re, ls_im, ll_re, ll_im = accumulators
    magnitude_short, phase_short = cordic(ls_re, ls_im)
    magnitude_long, phase_long = cordic(ll_re, ll_im)
    return Moments(power=pw,
                   velocity=velocity(phase_short, phase_long, config),
                   lag_short=lag_magnitude(magnitude_short, config.lag_shift),
                   lag_long=lag_magnitude(magnitude_long, config.lag_shift))


# ONE GATE OF ONE PULSE

def process_gate(config, samples, previous, accumulators, first, last, interval):
    current = whiten(config.coef, samples)
    if first:
        new_accumulators = accumulate(gate_sums(current, None), None, True, interval)
    elif previous is None or accumulators is None:
        new_accumulators = None
    else:
        new_accumulators = accumulate(gate_sums(current, previous), accumulators, False, interval)
    result = None
    if last and new_accumulators is not None:
        result = moments(config, new_accumulators)
    return current, new_accumulators, result


def process_dwell(config, pulses, intervals):
    # Whole dwell of complete pulses on one configuration, for checks by hand.
    previous = [None] * len(pulses[0])
    accumulators = [None] * len(pulses[0])
    results = []
    for n, (pulse, interval) in enumerate(zip(pulses, intervals)):
        last = n == len(pulses) - 1
        for g, samples in enumerate(pulse):
            previous[g], accumulators[g], result = process_gate(
                config, samples, previous[g], accumulators[g], n == 0, last, interval)
            if last:
                results.append(result)
    return results


# STREAM EVENTS

EVENT_NONE = 0
EVENT_LOAD = 1
EVENT_APPLY = 2
EVENT_RST = 3
EVENT_HRST = 4
EVENT_BOTH = 5
EVENT_APPLY_ERR = 6
EVENT_STATUS = 7
EVENT_WRITE_CFG = 8
EVENT_WAIT_IDLE = 9

# Stream margins in clk cycles. The resets and the handshake run on hclk and through synchronizers, so the model
# only decides outcomes that these margins make certain and reports everything else as ambiguous.
LOAD_TO_APPLY = 400
APPLY_TO_DWELL = 64
SWITCH_TO_APPLY = 96
RESET_TO_APPLY = 96
HANDSHAKE_WINDOW = 48
RESET_TO_PULSE = 8
STATUS_SETTLE = 24
STATUS_HOLD = 40
CLK_PERIOD_MIN_NS = 8.0
HCLK_PERIOD_NS = 20.0

# An APPLY's write goes on the bus after the next hclk edge and completes two edges later, less than three hclk
# periods after its line, so it has certainly completed this many lines on.
APPLY_TO_OKAY = math.floor(3 * HCLK_PERIOD_NS / CLK_PERIOD_MIN_NS) + 1


@dataclass
class Line:
    valid: int = 0
    i: int = 0
    q: int = 0
    pulse_start: int = 0
    interval: int = 0
    dwell_end: int = 0
    event: int = EVENT_NONE
    argument: int = 0
    expect: int = 0
    ignore: int = 0

    def word(self):
        return ((self.i & 0xFFFF) | (self.q & 0xFFFF) << 16 | self.valid << 32 | self.pulse_start << 33
                | self.interval << 34 | self.dwell_end << 35 | self.expect << 36 | self.ignore << 37
                | self.event << 40 | self.argument << 48)


@dataclass(frozen=True)
class World:
    live: Configuration
    bank: int
    staged: bool
    errors: tuple          # PULSE_ERR, DWELL_ERR as 0, 1 or None when unknown
    since_apply: tuple     # error set since the pending APPLY


@dataclass
class Output:
    line: int
    gate: int
    moments: object        # Moments, or None when the value is not determined


class Stream:
    # Per-cycle model of the block at its ports. A set of worlds holds every configuration state that the
    # synchronizer timing allows, and a moment is expected only when all of them agree on it.

    def __init__(self, oversample, configurations):
        self.k = oversample
        self.configurations = [c.check() for c in configurations]
        self.reset_config = Configuration.reset(oversample)
        self.latency = latency(oversample)
        self.fabric = self.reset_config
        self.worlds = {World(self.reset_config, 0, False, (0, 0), (False, False))}
        self.apply_line = None
        self.apply_config = None
        self.stage_ready = 0
        self.last_load = -LOAD_TO_APPLY
        self.last_switch = -SWITCH_TO_APPLY
        self.last_reset_end = 0
        self.idle_since_reset = True
        self.status_hold_until = -1
        self.status = {}
        self.outputs = []
        self.previous = [None] * MAX_GATES
        self.accumulators = [None] * MAX_GATES
        self.written = [-1] * MAX_GATES
        self._restart_aligner(0)

    # helpers

    def _agree(self, values, what):
        values = set(values)
        if len(values) != 1:
            raise AmbiguityError(f"{what} depends on synchronizer timing")
        return values.pop()

    def _change(self, n, what):
        if n <= self.status_hold_until:
            raise AmbiguityError(f"{what} at line {n} falls in the window of a STATUS read")

    def _set_error(self, n, index, worlds=None):
        self._change(n, "error flag change")
        updated = set()
        for w in self.worlds:
            if worlds is None or w in worlds:
                errors = list(w.errors)
                since = list(w.since_apply)
                errors[index] = 1
                if w.staged:
                    since[index] = True
                    if n < self.apply_line + APPLY_TO_DWELL:
                        errors[index] = None
                w = replace(w, errors=tuple(errors), since_apply=tuple(since))
            updated.add(w)
        self.worlds = updated

    def _restart_aligner(self, first_pulse_line):
        self.waiting = True
        self.first_pulse_line = first_pulse_line
        self.in_pulse = False
        self.pulse_count = 0
        self.previous_last = True
        self.gate_index = 0
        self.complete_gates = 0
        self.buffer = []

    # events

    def _event(self, n, line):
        code = line.event
        if code == EVENT_NONE:
            return
        if code in (EVENT_LOAD, EVENT_WRITE_CFG):
            if not 0 <= line.argument < len(self.configurations):
                raise ModelError(f"line {n}: no configuration {line.argument}")
            self.fabric = self.configurations[line.argument]
            self.last_load = n
        elif code == EVENT_APPLY:
            self._apply(n)
        elif code == EVENT_APPLY_ERR:
            if not all(w.staged for w in self.worlds) or n < self.apply_line + STATUS_SETTLE:
                raise AmbiguityError(f"line {n}: APPLY_ERR without a certain pending apply")
            if n < self.last_load + LOAD_TO_APPLY:
                raise ModelError(f"line {n}: APPLY_ERR while configuration writes may be queued")
            self.status_hold_until = max(self.status_hold_until, n + STATUS_HOLD)
        elif code == EVENT_RST:
            self._compute_reset(n, line.argument, both=False)
        elif code == EVENT_HRST:
            self._fabric_reset(n, line.argument)
        elif code == EVENT_BOTH:
            self._fabric_reset(n, line.argument)
            self._compute_reset(n, line.argument, both=True)
        elif code == EVENT_STATUS:
            self.status[n] = self._status(n)
            self.status_hold_until = n + STATUS_HOLD
        elif code == EVENT_WAIT_IDLE:
            if any(o.line + self.latency >= n for o in self.outputs):
                raise ModelError(f"line {n}: WAIT_IDLE with gates in flight")
            if any(w.staged for w in self.worlds):
                raise AmbiguityError(f"line {n}: WAIT_IDLE with an apply that may still be pending")
            self.idle_since_reset = True
            self.last_switch = min(self.last_switch, n - SWITCH_TO_APPLY)
        else:
            raise ModelError(f"line {n}: unknown event {code}")

    def _apply(self, n):
        if any(w.staged for w in self.worlds):
            raise AmbiguityError(f"line {n}: APPLY while an apply may be pending")
        if n < self.last_load + LOAD_TO_APPLY:
            raise ModelError(f"line {n}: APPLY less than {LOAD_TO_APPLY} cycles after a configuration load")
        if n < self.last_switch + SWITCH_TO_APPLY:
            raise ModelError(f"line {n}: APPLY less than {SWITCH_TO_APPLY} cycles after a bank switch")
        if not self.idle_since_reset and n < self.last_reset_end + RESET_TO_APPLY:
            raise ModelError(f"line {n}: APPLY too close to a reset")
        self._change(n, "APPLY")
        self.apply_line = n
        self.apply_config = self.fabric
        self.stage_ready = n + APPLY_TO_DWELL
        updated = set()
        for w in self.worlds:
            errors = tuple(None if e else 0 for e in w.errors)
            updated.add(replace(w, staged=True, errors=errors, since_apply=(False, False)))
        self.worlds = updated

    def _split_pending(self, n):
        # An apply caught by rst_n inside its handshake may or may not reach the compute side.
        if self.apply_line is None or n >= self.apply_line + HANDSHAKE_WINDOW:
            return False
        return any(w.staged for w in self.worlds)

    def _apply_in_flight(self, n):
        if self.apply_line is None or n >= self.apply_line + APPLY_TO_OKAY:
            return False
        return any(w.staged for w in self.worlds)

    def _fabric_reset(self, n, length):
        if length < 2:
            raise ModelError(f"line {n}: hresetn shorter than 2 hclk cycles")
        if n < self.last_load + LOAD_TO_APPLY:
            raise ModelError(f"line {n}: hresetn while configuration writes may be queued")
        self._change(n, "hresetn")
        self.fabric = self.reset_config

        # An APPLY that got OKAY is kept however soon hresetn follows. One whose write may still be on the bus is
        # either cut, which may drop or copy it, or refused after the reset, since PENDING reads 1 for the first
        # cycles. A snapshot that mixes programmed and reset values is not modelled.
        if self._apply_in_flight(n):
            self.worlds = self.worlds | {replace(w, staged=False) for w in self.worlds}
        self.last_reset_end = max(self.last_reset_end,
                                  n + math.ceil((length + 1) * HCLK_PERIOD_NS / CLK_PERIOD_MIN_NS))
        self.idle_since_reset = False

    def _compute_reset(self, n, length, both):
        if length < 8:
            raise ModelError(f"line {n}: rst_n shorter than 80 ns")
        self._change(n, "rst_n")
        length_ns = length * 10 + (HCLK_PERIOD_NS if both else 0)
        release = n + math.ceil(length_ns / CLK_PERIOD_MIN_NS)
        recopy = not both and self._split_pending(n)
        worlds = {World(self.reset_config, 0, False, (0, 0), (False, False))}
        if recopy:
            worlds.add(World(self.reset_config, 0, True, (0, 0), (False, False)))
            self.stage_ready = max(self.stage_ready, release + 24)
        self.worlds = worlds

        # gates in flight
        for o in self.outputs:
            if n - 2 <= o.line + self.latency <= n:
                raise AmbiguityError(f"line {n}: reset meets the output of the gate from line {o.line}")
        self.outputs = [o for o in self.outputs if o.line + self.latency < n]
        for g in range(MAX_GATES):
            if self.written[g] >= 0 and self.written[g] + self.k + 12 >= n:
                self.previous[g] = None
                self.accumulators[g] = None

        self._restart_aligner(release + RESET_TO_PULSE + 2)
        self.last_reset_end = max(self.last_reset_end, release + 3)
        self.idle_since_reset = False

    def _status(self, n):
        if n < self.last_load + LOAD_TO_APPLY:
            raise ModelError(f"line {n}: STATUS while configuration writes may be queued")
        if n < self.last_reset_end + STATUS_SETTLE:
            raise AmbiguityError(f"line {n}: STATUS too close to a reset")
        value = 0
        if all(w.staged for w in self.worlds):
            if n < self.apply_line + STATUS_SETTLE:
                raise AmbiguityError(f"line {n}: STATUS too close to APPLY")
            value |= STATUS_PENDING
        elif any(w.staged for w in self.worlds):
            raise AmbiguityError(f"line {n}: PENDING depends on synchronizer timing")
        elif n < self.last_switch + SWITCH_TO_APPLY:
            raise AmbiguityError(f"line {n}: STATUS while the old bank may still drain")
        if n < self.last_switch + STATUS_SETTLE:
            raise AmbiguityError(f"line {n}: STATUS too close to a bank switch")
        if self._agree((w.bank for w in self.worlds), "BANK"):
            value |= STATUS_BANK
        pulse_error, dwell_error = self._agree((w.errors for w in self.worlds), "error flags")
        if pulse_error is None or dwell_error is None:
            raise AmbiguityError(f"line {n}: error flags depend on when the configuration was taken")
        if pulse_error:
            value |= STATUS_PULSE_ERR
        if dwell_error:
            value |= STATUS_DWELL_ERR
        return value

    # sample stream

    def _dwell_start(self, n):
        updated = set()
        switched = False
        for w in self.worlds:
            if w.staged:
                if n < self.stage_ready:
                    raise AmbiguityError(f"line {n}: dwell starts before the pending configuration is certainly copied")
                errors = tuple(None if s else 0 for s in w.since_apply)
                w = World(self.apply_config, w.bank ^ 1, False, errors, (False, False))
                switched = True
            updated.add(w)
        if switched:
            self._change(n, "bank switch")
            self.last_switch = n
        self.worlds = updated

    def _pulse_start(self, n, line):
        if self.waiting and n < self.first_pulse_line:
            raise AmbiguityError(f"line {n}: pulse start too close to the end of rst_n")
        if self.in_pulse:
            short = {w for w in self.worlds if self.complete_gates < w.live.gates}
            if short:
                self._set_error(n, 0, short)
        if self.waiting or self.previous_last:
            self._dwell_start(n)
            self.pulse_count = 1
        else:
            self.pulse_count += 1
        self.waiting = False
        self.in_pulse = True
        self.first = self.pulse_count == 1
        self.interval = line.interval
        dwell_end = bool(line.dwell_end)
        self.last = self._agree((dwell_end or self.pulse_count == w.live.dwell for w in self.worlds), "last pulse")
        wrong = {w for w in self.worlds if dwell_end != (self.pulse_count == w.live.dwell)}
        if wrong:
            self._set_error(n, 1, wrong)
        self.previous_last = self.last
        self.gate_index = 0
        self.complete_gates = 0
        self.buffer = []

    def _sample(self, n, line):
        if not line.valid:
            return
        if line.pulse_start:
            self._pulse_start(n, line)
        elif self.waiting:
            return
        in_range = self._agree((self.gate_index < w.live.gates for w in self.worlds), "gate count")
        if not in_range:
            self._set_error(n, 0)
            return
        self.buffer.append((to_signed(line.i, 16), to_signed(line.q, 16)))
        if len(self.buffer) == self.k:
            self._gate(n, self.gate_index, self.buffer)
            self.gate_index += 1
            self.complete_gates += 1
            self.buffer = []

    def _gate(self, n, g, samples):
        results = set()
        for w in self.worlds:
            results.add(process_gate(w.live, samples, self.previous[g], self.accumulators[g],
                                     self.first, self.last, self.interval))
        previous = {r[0] for r in results}
        accumulators = {r[1] for r in results}
        values = {r[2] for r in results}
        self.previous[g] = previous.pop() if len(previous) == 1 else None
        self.accumulators[g] = accumulators.pop() if len(accumulators) == 1 else None
        self.written[g] = n
        if self.last:
            self.outputs.append(Output(n, g, values.pop() if len(values) == 1 else None))

    def step(self, n, line):
        self._event(n, line)
        self._sample(n, line)

    def run(self, lines):
        for n, line in enumerate(lines):
            self.step(n, line)
        return self.outputs, self.status


def run_stream(oversample, lines, configurations):
    return Stream(oversample, configurations).run(lines)
