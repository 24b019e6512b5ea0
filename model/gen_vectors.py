import argparse
import math
import os
import random
import re
import sys

from . import arcus_spp_model as model
from .arcus_spp_model import (Configuration, Line, EVENT_LOAD, EVENT_APPLY, EVENT_RST, EVENT_HRST, EVENT_BOTH,
                              EVENT_APPLY_ERR, EVENT_STATUS, EVENT_WRITE_CFG, EVENT_WAIT_IDLE)

COMMAND = "python3 -m model.gen_vectors"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RST_LENGTH = 8
HRST_LENGTH = 2


# SCENARIO BUILDER

class Scenario:
    def __init__(self, name, oversample, seed):
        self.name = name
        self.k = oversample
        self.latency = model.latency(oversample)
        self.rng = random.Random(seed)
        self.lines = []
        self.events = {}
        self.configurations = []

    @property
    def cycle(self):
        return len(self.lines)

    def configuration(self, config):
        if config not in self.configurations:
            self.configurations.append(config.check())
        return self.configurations.index(config)

    def event(self, code, argument=0, at=None):
        at = self.cycle if at is None else at
        if at in self.events:
            raise model.ModelError(f"{self.name}: two events on line {at}")
        self.events[at] = (code, argument)
        return at

    def load(self, config, code=EVENT_LOAD, at=None):
        return self.event(code, self.configuration(config), at)

    def idle(self, count, junk=False):
        for _ in range(count):
            line = Line()
            if junk:
                line.i = self.rng.getrandbits(16)
                line.q = self.rng.getrandbits(16)
                line.pulse_start = self.rng.getrandbits(1)
                line.interval = self.rng.getrandbits(1)
                line.dwell_end = self.rng.getrandbits(1)
            self.lines.append(line)

    def idle_until(self, cycle, junk=False):
        self.idle(max(0, cycle - self.cycle), junk)

    def sample(self, value, pulse_start=0, interval=0, dwell_end=0):
        self.lines.append(Line(valid=1, i=value[0] & 0xFFFF, q=value[1] & 0xFFFF, pulse_start=pulse_start,
                               interval=interval, dwell_end=dwell_end))

    def junk_samples(self, count):
        for _ in range(count):
            self.sample((self.rng.getrandbits(16), self.rng.getrandbits(16)), 0,
                        self.rng.getrandbits(1), self.rng.getrandbits(1))

    def pulse(self, gates, interval, dwell_end=0, extra=0, partial=0, holes=0.0):
        # gates: list of K-sample lists; partial: leading samples of one more gate; extra: samples past the last gate
        first = True
        samples = [s for gate in gates for s in gate]
        samples += [random_sample(self.rng) for _ in range(partial + extra)]
        for value in samples:
            if not first and holes and self.rng.random() < holes:
                self.idle(self.rng.randint(1, 3), junk=True)
            self.sample(value, int(first), interval if first else self.rng.getrandbits(1),
                        dwell_end if first else self.rng.getrandbits(1))
            first = False

    def start_dwell_after_apply(self, apply_line):
        self.idle_until(apply_line + model.APPLY_TO_DWELL)

    def setup(self, config):
        self.load(config)
        self.idle(model.LOAD_TO_APPLY)
        apply_line = self.event(EVENT_APPLY)
        self.idle(1)
        return apply_line

    def status(self):
        return self.event(EVENT_STATUS, 0)

    # run the model and fill in the checks

    def finish(self):
        for at in self.events:
            if at >= self.cycle:
                self.idle_until(at + 1)
        for at, (code, argument) in self.events.items():
            self.lines[at].event = code
            self.lines[at].argument = argument
        self.idle(2)
        outputs, status = model.run_stream(self.k, self.lines, self.configurations)
        for line in self.lines:
            line.expect = 0
            line.ignore = 0
        expected = []
        for output in outputs:
            if output.moments is None:
                self.lines[output.line].ignore = 1
            else:
                self.lines[output.line].expect = 1
                expected.append(output.moments)
        for at, value in status.items():
            if value & ~0x303:
                raise model.ModelError("STATUS value outside the checked bits")
            self.lines[at].argument = (value & 3) | ((value >> 8) & 3) << 6
        self.expected = expected
        self.ignored = sum(1 for o in outputs if o.moments is None)
        self.checked_status = len(status)
        return self

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stimulus.hex"), "w") as f:
            for line in self.lines:
                f.write(f"{line.word():016x}\n")
        with open(os.path.join(folder, "expected.hex"), "w") as f:
            for value in self.expected:
                f.write(f"{value.word():020x}\n")
        with open(os.path.join(folder, "configs.hex"), "w") as f:
            for config in self.configurations:
                f.write(f"{0xFFF:03x}{0:08x}\n")
                for address, data in config.register_writes():
                    f.write(f"{address:03x}{data & 0xFFFFFFFF:08x}\n")
        with open(os.path.join(folder, "README"), "w") as f:
            f.write(f"Generated by `{COMMAND}` (model/gen_vectors.py) from the reference model; edit the generator, "
                    f"not these files.\n")
            f.write(f"K = {self.k}: {self.cycle} cycles, {len(self.expected)} moments checked, {self.ignored} "
                    f"ignored, {self.checked_status} STATUS reads, {len(self.configurations)} configurations.\n")

    def summary(self):
        return (f"{self.name:15s} {self.cycle:6d} cycles  {len(self.expected):5d} moments expected  "
                f"{self.ignored:3d} ignored  {self.checked_status:2d} status checks")


# SIGNALS

def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def random_sample(rng):
    choice = rng.random()
    if choice < 0.05:
        return (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
    if choice < 0.1:
        return (0, 0)
    bits = rng.randint(1, 16)
    return (rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1),
            rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1))


class Weather:
    # One scatterer per gate with its own power and velocity. The velocity t is a fraction of the extended
    # Nyquist velocity, so the phase moves by t turns over a short interval and by 1.5 t over a long one.

    def __init__(self, rng, gates, oversample, full_scale=0.0):
        self.rng = rng
        self.k = oversample
        self.targets = []
        for _ in range(gates):
            if rng.random() < full_scale:
                amplitude = 32767.0
            else:
                amplitude = math.exp(rng.uniform(math.log(150.0), math.log(24000.0)))
            offsets = [rng.uniform(-0.08, 0.08) for _ in range(oversample)]
            self.targets.append([amplitude, rng.uniform(-0.98, 0.98), rng.random(), offsets,
                                 rng.uniform(0.005, 0.08)])

    def pulse(self, interval, gates=None):
        result = []
        for target in self.targets[:gates]:
            amplitude, speed, phase, offsets, spread = target
            phase = (phase + speed * (1.5 if interval else 1.0) + self.rng.gauss(0.0, spread)) % 1.0
            target[2] = phase
            noise = amplitude * 0.05 + 20.0
            gate = []
            for offset in offsets:
                angle = 2.0 * math.pi * (phase + offset)
                gate.append((clamp16(amplitude * math.cos(angle) + self.rng.gauss(0.0, noise)),
                             clamp16(amplitude * math.sin(angle) + self.rng.gauss(0.0, noise))))
            result.append(gate)
        return result


def decorrelating(oversample, strength, scale=1024):
    coef = []
    for i in range(oversample):
        row = []
        for j in range(oversample):
            if i == j:
                row.append(scale)
            elif abs(i - j) == 1:
                row.append(-strength)
            else:
                row.append(strength // 4 if abs(i - j) == 2 else 0)
        coef.append(tuple(row))
    return tuple(coef)


def identity(oversample):
    return decorrelating(oversample, 0)


def configuration(oversample, gates, dwell, strength=180, scale=1024, vel_scale_short=0x8000,
                  vel_scale_long=0x5555, weight_short=0x4000, weight_long=0x4000, lag_shift=10):
    return Configuration(gates=gates, dwell=dwell, vel_scale_short=vel_scale_short, vel_scale_long=vel_scale_long,
                         weight_short=weight_short, weight_long=weight_long, lag_shift=lag_shift,
                         coef=decorrelating(oversample, strength, scale)).check()


class Intervals:
    # Staggered intervals alternate short and long across dwells.

    def __init__(self):
        self.count = 0

    def next(self):
        self.count += 1
        return self.count % 2


def emit_pulse(s, weather, intervals, gates=None, dwell_end=0, **kwargs):
    interval = intervals.next()
    s.pulse(weather.pulse(interval, gates), interval, dwell_end, **kwargs)


def emit_dwell(s, weather, intervals, pulses, gates=None, gap=0, junk=False, end_tag=True):
    starts = []
    for n in range(pulses):
        if n and gap:
            s.idle(gap, junk)
        starts.append(s.cycle)
        emit_pulse(s, weather, intervals, gates, int(end_tag and n == pulses - 1))
    return starts


def spread_gap(s, pulses, gates, end_at):
    # Idle cycles between pulses so that a dwell of this many pulses lasts until end_at.
    if pulses < 2:
        return 0
    return max(0, math.ceil((end_at - s.cycle - pulses * gates * s.k) / (pulses - 1)))


# SCENARIOS

def workload(k):
    s = Scenario("workload", k, 1001)
    config = configuration(k, 512, 4, strength=160, lag_shift=9)
    apply_line = s.setup(config)
    s.start_dwell_after_apply(apply_line)
    weather = Weather(s.rng, 512, k, full_scale=0.01)
    intervals = Intervals()
    for _ in range(3):
        emit_dwell(s, weather, intervals, 4)
    return s


def apply_rounds(s, first, second, rounds, gates):
    # Dwell d on the live configuration spans the APPLY, and dwell d+1 on the new one follows back to back.
    weather = Weather(s.rng, gates, s.k, full_scale=0.05)
    intervals = Intervals()
    apply_line = s.setup(first)
    load = s.load(second)
    s.start_dwell_after_apply(apply_line)
    switch = s.cycle
    live, other = first, second
    for _ in range(rounds):
        ready = max(load + model.LOAD_TO_APPLY, switch + model.SWITCH_TO_APPLY) + model.APPLY_TO_DWELL + 8
        emit_dwell(s, weather, intervals, live.dwell, gap=spread_gap(s, live.dwell, live.gates, ready))
        s.event(EVENT_APPLY, at=s.cycle - model.APPLY_TO_DWELL - 6)
        switch = s.cycle
        emit_dwell(s, weather, intervals, other.dwell)
        emit_dwell(s, weather, intervals, other.dwell)
        emit_dwell(s, weather, intervals, 1)
        load = s.load(live, at=switch + 1)
        live, other = other, live
    s.idle_until(max(load + model.LOAD_TO_APPLY, switch + model.SWITCH_TO_APPLY) + 4)
    s.status()
    s.idle(50)
    return s


def apply_min(k):
    s = Scenario("apply_min", k, 1002)
    first = configuration(k, 1, 8, strength=200, vel_scale_short=30000, vel_scale_long=20000,
                          weight_short=20000, weight_long=12768, lag_shift=6)
    second = Configuration(gates=1, dwell=2, vel_scale_short=0x8000, vel_scale_long=0x5555, weight_short=8192,
                           weight_long=24576, lag_shift=4,
                           coef=tuple(tuple((900 if i == j else 60 * (j - i)) for j in range(k))
                                      for i in range(k))).check()
    return apply_rounds(s, first, second, 4, 1)


def apply_max(k):
    s = Scenario("apply_max", k, 1003)
    first = configuration(k, 512, 2, strength=150, lag_shift=8)
    second = configuration(k, 512, 2, strength=260, scale=980, vel_scale_short=40000, vel_scale_long=26667,
                           weight_short=22000, weight_long=10768, lag_shift=7)
    weather = Weather(s.rng, 512, k, full_scale=0.02)
    intervals = Intervals()
    apply_line = s.setup(first)
    load = s.load(second)
    s.start_dwell_after_apply(apply_line)
    switch = s.cycle
    emit_dwell(s, weather, intervals, 2)
    s.event(EVENT_APPLY, at=max(load + model.LOAD_TO_APPLY, switch + model.SWITCH_TO_APPLY) + 100)
    emit_dwell(s, weather, intervals, 2)
    return s


def hreset_pending(k):
    s = Scenario("hreset_pending", k, 1004)
    long = configuration(k, 8, 16, strength=120, lag_shift=9)
    snapshot = configuration(k, 8, 3, strength=240, vel_scale_short=36000, vel_scale_long=24000,
                             weight_short=24576, weight_long=8192, lag_shift=7)
    later = configuration(k, 8, 2, strength=60, scale=1100, vel_scale_short=20000, vel_scale_long=13333,
                          weight_short=10000, weight_long=22768, lag_shift=8)
    weather = Weather(s.rng, 8, k, full_scale=0.05)
    intervals = Intervals()
    apply_line = s.setup(long)
    load = s.load(snapshot)
    s.start_dwell_after_apply(apply_line)

    # pending apply, then hresetn, a write and a refused apply during the wait
    pending = load + model.LOAD_TO_APPLY + 4
    s.event(EVENT_APPLY, at=pending)
    s.event(EVENT_HRST, HRST_LENGTH, at=pending + 100)
    s.event(EVENT_STATUS, at=pending + 160)
    s.load(later, EVENT_WRITE_CFG, at=pending + 200)
    s.event(EVENT_APPLY_ERR, at=pending + 200 + model.LOAD_TO_APPLY)
    s.event(EVENT_STATUS, at=pending + 210 + model.LOAD_TO_APPLY)
    emit_dwell(s, weather, intervals, 16, gap=spread_gap(s, 16, 8, pending + 260 + model.LOAD_TO_APPLY))
    emit_dwell(s, weather, intervals, 3)
    s.idle(s.latency + 12)
    s.event(EVENT_WAIT_IDLE)
    s.idle(1)
    apply_line = s.event(EVENT_APPLY)
    s.idle(1)
    s.start_dwell_after_apply(apply_line)
    switch = s.cycle
    emit_dwell(s, weather, intervals, 2)
    s.idle_until(switch + model.SWITCH_TO_APPLY + 10)
    s.status()
    s.idle(60)

    # hresetn with nothing pending
    s.event(EVENT_HRST, HRST_LENGTH)
    s.idle(40)
    s.status()
    s.idle(60)
    emit_dwell(s, weather, intervals, 2)
    return s


def reset_in_last_pulse(s, weather, intervals, config, code, length, fraction, last_start_at=0, on_write=False):
    # The reset falls in the dwell's last pulse with gates in flight, away from any output edge, and with on_write
    # in the cycle in which a gate's accumulators are written (cycle 7 + K after its last sample).
    pulses = config.dwell
    gap = spread_gap(s, pulses - 1, config.gates, last_start_at)
    emit_dwell(s, weather, intervals, pulses - 1, gates=config.gates, gap=gap, end_tag=False)
    s.idle(gap)
    start = s.cycle
    emit_pulse(s, weather, intervals, config.gates, 1)
    outputs = [start + (g + 1) * s.k - 1 + s.latency for g in range(config.gates)]
    r = start + int(fraction * config.gates * s.k)
    while any(r - 2 <= o <= r for o in outputs) or (on_write and (r - start - 6) % s.k):
        r += 1
    s.event(code, length, at=r)
    release = r + math.ceil((length * 10 + (20 if code == EVENT_BOTH else 0)) / model.CLK_PERIOD_MIN_NS)
    s.idle_until(release)
    s.junk_samples(12)
    s.idle_until(release + model.RESET_TO_PULSE + 16, junk=True)
    return r


def reset_compute(k):
    s = Scenario("reset_compute", k, 1005)
    config = configuration(k, 16, 3, strength=200, vel_scale_short=33000, vel_scale_long=22000,
                           weight_short=16000, weight_long=16768, lag_shift=8)
    weather = Weather(s.rng, 512, k, full_scale=0.03)
    intervals = Intervals()
    apply_line = s.setup(config)
    s.start_dwell_after_apply(apply_line)
    emit_dwell(s, weather, intervals, 3, gates=16)

    # rst_n in the last pulse of a dwell, with gates in flight and an accumulator write cancelled
    reset_in_last_pulse(s, weather, intervals, config, EVENT_RST, RST_LENGTH, 0.5, on_write=True)

    # Gate 0 misses the first pulse after the reset, so its second pulse adds to the sums of before the reset.
    s.pulse([], intervals.next(), partial=k - 1)
    emit_pulse(s, weather, intervals, 1, 1)

    # traffic resumes on the reset configuration
    emit_dwell(s, weather, intervals, 1, gates=512)
    s.idle(s.latency + 12)
    s.status()
    s.idle(50)
    s.event(EVENT_WAIT_IDLE)
    s.idle(1)

    # re-applied configuration
    apply_line = s.event(EVENT_APPLY)
    s.idle(1)
    s.start_dwell_after_apply(apply_line)
    switch = s.cycle
    emit_dwell(s, weather, intervals, 3, gates=16)
    s.idle_until(switch + model.SWITCH_TO_APPLY + 4)
    s.status()
    s.idle(50)

    # rst_n while an apply waits for its dwell, so the staged bank is lost
    s.event(EVENT_APPLY)
    s.idle(model.HANDSHAKE_WINDOW + 12)
    s.event(EVENT_RST, RST_LENGTH)
    s.idle(1)
    s.junk_samples(20)
    s.idle(12, junk=True)
    emit_pulse(s, weather, intervals, 3, 0)
    emit_pulse(s, weather, intervals, 3, 1)
    s.idle(s.latency + 30)
    s.status()
    s.idle(50)
    s.event(EVENT_WAIT_IDLE)
    s.idle(1)
    apply_line = s.event(EVENT_APPLY)
    s.idle(1)
    s.start_dwell_after_apply(apply_line)
    emit_dwell(s, weather, intervals, 3, gates=16)
    s.idle(s.latency + 8)
    return s


def reset_both(k):
    s = Scenario("reset_both", k, 1006)
    first = configuration(k, 8, 3, strength=150, lag_shift=8)
    second = configuration(k, 4, 2, strength=300, vel_scale_short=31000, vel_scale_long=20667,
                           weight_short=12000, weight_long=20768, lag_shift=6)
    weather = Weather(s.rng, 8, k, full_scale=0.05)
    intervals = Intervals()
    apply_line = s.setup(first)
    load = s.load(second)
    s.start_dwell_after_apply(apply_line)
    switch = s.cycle
    emit_dwell(s, weather, intervals, 3)

    # both resets in the last pulse of a dwell, with an apply staged and gates in flight
    pending = max(load + model.LOAD_TO_APPLY, switch + model.SWITCH_TO_APPLY) + 4
    s.event(EVENT_APPLY, at=pending)
    reset_in_last_pulse(s, weather, intervals, first, EVENT_BOTH, RST_LENGTH, 0.4,
                        pending + model.HANDSHAKE_WINDOW + 4)

    # reset configuration, pulses cut short
    emit_pulse(s, weather, intervals, 2, 0)
    emit_pulse(s, weather, intervals, 2, 1)
    s.idle(s.latency + 30)
    s.status()
    s.idle(50)

    # a fresh load and apply after the reset
    apply_line = s.setup(second)
    s.start_dwell_after_apply(apply_line)
    switch = s.cycle
    emit_dwell(s, weather, intervals, 2, gates=4)
    s.idle_until(switch + model.SWITCH_TO_APPLY + 4)

    # both resets in a first pulse with nothing pending
    start = s.cycle
    emit_pulse(s, weather, intervals, 4, 0)
    s.event(EVENT_BOTH, RST_LENGTH, at=start + 6)
    s.idle_until(start + 6 + 13 + model.RESET_TO_PULSE + 16, junk=True)
    emit_pulse(s, weather, intervals, 1, 1)
    s.idle(s.latency + 30)
    s.status()
    s.idle(50)
    return s


def reset_sweep(k, offsets=tuple(range(1, 21)) + (23, 26, 30)):
    s = Scenario("reset_sweep", k, 1007)
    configs = [configuration(k, 2, 2, strength=140, lag_shift=8),
               configuration(k, 2, 2, strength=320, scale=940, vel_scale_short=28000, vel_scale_long=18667,
                             weight_short=21000, weight_long=11768, lag_shift=6)]
    weather = Weather(s.rng, 2, k, full_scale=0.1)
    intervals = Intervals()
    apply_line = s.setup(configs[0])
    s.start_dwell_after_apply(apply_line)
    switch = s.cycle
    emit_dwell(s, weather, intervals, 2)
    current = 0
    for code, length in ((EVENT_RST, RST_LENGTH), (EVENT_HRST, HRST_LENGTH)):
        for offset in offsets:
            s.idle_until(switch + model.SWITCH_TO_APPLY + 4)
            start = s.event(EVENT_APPLY)
            s.idle(1)
            s.event(code, length, at=start + offset)
            s.idle_until(start + 32)
            current ^= 1
            load = s.load(configs[current])
            s.idle_until(start + model.APPLY_TO_DWELL)

            # flush dwell whose configuration may depend on the handshake timing
            emit_pulse(s, weather, intervals, 1, 1)
            s.idle(s.latency + 8)
            s.event(EVENT_WAIT_IDLE)
            s.idle(1)

            # checked dwell on a new apply
            s.idle_until(load + model.LOAD_TO_APPLY)
            apply_line = s.event(EVENT_APPLY)
            s.idle(1)
            s.start_dwell_after_apply(apply_line)
            switch = s.cycle
            emit_dwell(s, weather, intervals, 2)
    s.idle(s.latency + 8)
    return s


def hreset_apply(k, rounds=2):
    s = Scenario("hreset_apply", k, 1011)
    first = configuration(k, 2, 2, strength=170, lag_shift=8)
    second = configuration(k, 2, 2, strength=290, scale=950, vel_scale_short=26000, vel_scale_long=17333,
                           weight_short=22000, weight_long=10768, lag_shift=6)
    weather = Weather(s.rng, 2, k, full_scale=0.1)
    intervals = Intervals()
    apply_line = s.setup(first)
    s.start_dwell_after_apply(apply_line)
    switch = s.cycle
    emit_dwell(s, weather, intervals, 2)
    s.idle_until(switch + model.SWITCH_TO_APPLY)
    s.status()
    s.idle(1)

    def apply_then_hresetn(snapshot, offset):
        # a random pad moves each APPLY to another hclk phase
        load = s.load(snapshot)
        s.idle_until(load + model.LOAD_TO_APPLY + s.rng.randrange(20))
        apply_line = s.event(EVENT_APPLY)
        s.idle(1)
        s.event(EVENT_HRST, HRST_LENGTH, at=apply_line + offset)
        return apply_line

    # hresetn once the APPLY has certainly got OKAY
    snapshot = second
    for _ in range(rounds):
        for offset in range(model.APPLY_TO_OKAY, model.APPLY_TO_OKAY + 12):
            apply_line = apply_then_hresetn(snapshot, offset)
            release = apply_line + offset + math.ceil((HRST_LENGTH + 1) * model.HCLK_PERIOD_NS
                                                      / model.CLK_PERIOD_MIN_NS)
            status = s.event(EVENT_STATUS, at=release + model.STATUS_SETTLE)

            # the dwell on the snapshot, then the old bank drained
            s.idle_until(max(apply_line + model.APPLY_TO_DWELL, status + model.STATUS_HOLD + 1))
            switch = s.cycle
            emit_dwell(s, weather, intervals, 2)
            s.idle_until(switch + model.SWITCH_TO_APPLY)
            s.status()
            s.idle(1)
            snapshot = first if snapshot == second else second

    # hresetn while the APPLY may still be on the bus, so that the dwell after it may run on either configuration.
    # An APPLY without a reset then makes the configuration certain again. BANK stays open, so STATUS is not read.
    for offset in range(1, model.APPLY_TO_OKAY):
        apply_line = apply_then_hresetn(snapshot, offset)
        s.idle_until(apply_line + model.APPLY_TO_DWELL)
        emit_dwell(s, weather, intervals, 2)
        s.idle(s.latency + 8)
        s.event(EVENT_WAIT_IDLE)
        s.idle(1)
        apply_line = s.setup(snapshot)
        s.start_dwell_after_apply(apply_line)
        switch = s.cycle
        emit_dwell(s, weather, intervals, 2)
        s.idle_until(switch + model.SWITCH_TO_APPLY)
        snapshot = first if snapshot == second else second
    s.idle(s.latency + 8)
    return s


def short_dwells(k):
    s = Scenario("short_dwells", k, 1008)
    config = Configuration(gates=1, dwell=3, vel_scale_short=0x8000, vel_scale_long=0x5555, weight_short=0x4000,
                           weight_long=0x4000, lag_shift=10, coef=identity(k)).check()
    apply_line = s.setup(config)
    s.start_dwell_after_apply(apply_line)
    full = [(-32768, -32768)] * k
    a = 20000

    def d(pulses, intervals):
        for n, (gate, interval) in enumerate(zip(pulses, intervals)):
            s.pulse([gate], interval, int(n == len(pulses) - 1))

    # full-scale samples on consecutive pulses
    d([full], [0])
    d([full, full], [0, 0])
    d([full, full], [1, 1])
    d([full, full, full], [0, 0, 1])
    d([[(32767, 32767)] * k, full], [0, 0])
    d([[(32767, -32768)] * k, [(-32768, 32767)] * k, full], [1, 0, 1])

    # lag sums on the axes, at zero and around half a turn
    base = [(a, 0)] * k
    d([base, [(0, a)] * k], [0, 0])
    d([base, [(0, -a)] * k], [0, 1])
    d([base, [(-a, 0)] * k], [0, 0])
    d([base, [(-a, 0)] * k], [0, 1])
    near = [(512, 0)] + [(32767, 0)] * (k - 1)
    above = [(-512, 1)] + [(-32768, 0)] * (k - 1)
    below = [(-512, -1)] + [(-32768, 0)] * (k - 1)
    d([near, above], [0, 0])
    d([near, below], [0, 0])
    d([near, above], [0, 1])
    d([near, below, below], [0, 1, 0])
    d([[(0, 0)] * k, [(a, a)] * k], [0, 0])
    d([[(0, 0)] * k, [(0, 0)] * k, [(0, 0)] * k], [0, 0, 1])
    d([[(1, 0)] * k, [(1, 0)] * k], [0, 0])
    d([[(1, 0)] * k, [(0, 1)] * k], [0, 1])

    # random one-, two- and three-pulse dwells back to back
    for _ in range(150):
        pulses = s.rng.choice((1, 1, 2, 2, 3))
        d([[random_sample(s.rng) for _ in range(k)] for _ in range(pulses)],
          [s.rng.getrandbits(1) for _ in range(pulses)])
    s.idle(s.latency + 4)
    return s


def malformed(k):
    s = Scenario("malformed", k, 1009)
    config = configuration(k, 4, 3, strength=200, vel_scale_short=30000, vel_scale_long=20000,
                           weight_short=18000, weight_long=14768, lag_shift=8)
    weather = Weather(s.rng, 4, k, full_scale=0.05)
    intervals = Intervals()

    # samples before the first pulse start are dropped without an error
    s.junk_samples(24)
    apply_line = s.setup(config)
    s.idle_until(apply_line + model.STATUS_SETTLE + 1)
    s.status()
    s.idle_until(apply_line + model.STATUS_SETTLE + model.STATUS_HOLD + 4)

    def p(gates=4, dwell_end=0, **kwargs):
        emit_pulse(s, weather, intervals, gates, dwell_end, **kwargs)

    # normal dwell
    p(); p(); p(dwell_end=1)
    s.idle(7, junk=True)

    # short middle pulse
    p(); p(gates=2); p(dwell_end=1)

    # pulse start in the middle of a gate, on the first pulse
    p(gates=2, partial=2); p(); p(dwell_end=1)
    s.idle(3, junk=True)

    # samples after the last gate
    p(extra=5); p(extra=3); p(dwell_end=1, extra=2)

    # dwell shorter than N
    p(); p(dwell_end=1)

    # dwell longer than N, so the rest forms the next dwell
    p(); p(); p(); p(); p(dwell_end=1)

    # last pulse cut short
    p(); p(); p(dwell_end=1, gates=2)

    # pulse without a complete gate
    p(); p(gates=0, partial=2); p(dwell_end=1)

    # idle cycles inside gates, with tags on idle cycles
    p(holes=0.3); p(holes=0.3); p(dwell_end=1, holes=0.3)
    s.idle(s.latency + 12, junk=True)
    s.status()
    s.idle(50)

    # a new configuration clears both error flags
    apply_line = s.event(EVENT_APPLY)
    s.idle(1)
    s.start_dwell_after_apply(apply_line)
    switch = s.cycle
    p(); p(); p(dwell_end=1)
    s.idle_until(switch + model.SWITCH_TO_APPLY + 4)
    s.status()
    s.idle(50)

    long_dwells(s, intervals)
    return s


CORNERS = ((-32768, -32768), (32767, -32768), (32767, 32767), (-32768, 32767))


def corner_pulse(count, gates, oversample):
    # Every sample sits on a corner of the I/Q square, and gate g turns by g quarter turns a pulse. The last gate
    # runs at about a third of that power.
    pulse = [[CORNERS[(g * count + g + i) % 4] for i in range(oversample)] for g in range(gates)]
    pulse[-1] = [(round(x * 0.6), round(y * 0.6)) for x, y in pulse[-1]]
    return pulse


def long_dwells(s, intervals):
    # The pulse counter runs past 8 at one gate, so that every bit of it decides where a dwell ends.
    k = s.k
    weather = Weather(s.rng, 1, k)
    counted = configuration(k, 1, 40, strength=160, lag_shift=12)
    apply_line = s.setup(counted)
    s.start_dwell_after_apply(apply_line)
    switch = s.cycle
    emit_dwell(s, weather, intervals, 40)
    s.idle_until(switch + model.SWITCH_TO_APPLY + 4)
    s.status()
    s.idle(50)

    # dwell-end tag at pulse 21 of 40, then the 40th pulse without its tag
    emit_dwell(s, weather, intervals, 21)
    s.idle(s.latency + 12)
    s.status()
    s.idle(50)
    emit_dwell(s, weather, intervals, 40, end_tag=False)
    emit_dwell(s, weather, intervals, 40)
    s.idle(s.latency + 12)
    s.status()
    s.idle(50)

    # Full-scale 64-pulse dwells over two gates more than the moment unit's power ring has slots, so that each
    # dwell starts two slots further on. The later dwells lack their gates on the first pulse, so their sums go on
    # from the dwell before and pass 2^30 and then 2^31. The last gate's sum differs from the others in its upper
    # bits, and it stays in the ring's input register while the others wait in their slots.
    slots = -(-13 // k) + 1
    gates = slots + 2
    full = configuration(k, gates, 64, strength=0, lag_shift=16)
    apply_line = s.setup(full)
    s.start_dwell_after_apply(apply_line)
    count = 0
    chained = max(n for n in range(1, 5) if k * (64 + 63 * (n - 1)) < 1024)   # power below 2^32
    for dwell, end_tag in enumerate((False, True, False, True)[:chained]):
        for n in range(64):
            interval = intervals.next()
            if dwell and n == 0:
                s.pulse([], interval, partial=k - 1)
            else:
                s.pulse(corner_pulse(count, gates, k), interval, int(end_tag and n == 63))
                count += 1
    s.idle(s.latency + 12)
    s.status()
    s.idle(50)


def random_configuration(rng, k):
    coef = []
    for i in range(k):
        row = []
        for j in range(k):
            if i == j:
                row.append(rng.randint(600, 1500))
            elif rng.random() < 0.08:
                row.append(rng.choice((-2048, 2047)))
            else:
                row.append(rng.randint(-400, 400))
        coef.append(tuple(row))
    weight_short = rng.randint(0, 32768)
    return Configuration(gates=rng.choice((1, 2, 3, 5, 8, 13, 21, 37)), dwell=rng.randint(1, 6),
                         vel_scale_short=rng.randint(0, 0xFFFF), vel_scale_long=rng.randint(0, 0xFFFF),
                         weight_short=weight_short, weight_long=min(0xFFFF, 32768 - weight_short + rng.randint(0, 64)),
                         lag_shift=rng.randint(0, 20), coef=tuple(coef)).check()


def random_traffic(k, length=6500):
    s = Scenario("random", k, 1010)
    rng = s.rng
    live = random_configuration(rng, k)
    apply_line = s.setup(live)
    upcoming = random_configuration(rng, k)
    load = s.load(upcoming)
    s.start_dwell_after_apply(apply_line)
    switch = s.cycle
    pending = False
    intervals = Intervals()
    while s.cycle < length:
        if pending:
            live, pending = upcoming, False
            switch = s.cycle
            upcoming = random_configuration(rng, k)
            load = s.load(upcoming, at=switch + 1)
        dwell_start = s.cycle

        # one dwell, now and then cut short, left without its end tag or malformed
        pulses = live.dwell
        end_at = pulses - 1
        if rng.random() < 0.12:
            pulses = rng.randint(1, live.dwell)
            end_at = pulses - 1 if rng.random() < 0.7 or pulses < live.dwell else None
        for n in range(pulses):
            if n:
                s.idle(rng.choice((0, 0, 0, 1, 3, 9, 20)), junk=True)
            gates = live.gates
            extra = 0
            partial = 0
            if rng.random() < 0.04:
                gates = rng.randint(0, live.gates - 1)
                partial = rng.randint(0, k - 1)
            elif rng.random() < 0.04:
                extra = rng.randint(1, 2 * k)
            samples = [[random_sample(rng) for _ in range(k)] for _ in range(gates)]
            s.pulse(samples, intervals.next(), int(n == end_at), extra=extra, partial=partial,
                    holes=0.05 if rng.random() < 0.3 else 0.0)

        # apply the next configuration inside this dwell or in the gap after it
        if rng.random() < 0.5 and s.cycle < length - 200:
            gap = rng.choice((0, 0, 2, 15, 40))
            at = max(load + model.LOAD_TO_APPLY, switch + model.SWITCH_TO_APPLY, dwell_start + 1,
                     s.cycle + gap - model.APPLY_TO_DWELL - 2)
            while at in s.events:
                at += 1
            s.event(EVENT_APPLY, at=at)
            s.idle_until(max(s.cycle + gap, at + model.APPLY_TO_DWELL + 2), junk=True)
            pending = True
        else:
            s.idle(rng.choice((0, 0, 5, 30)), junk=True)
    s.idle(s.latency + 4)
    return s


SCENARIOS = {
    "workload": workload,
    "apply_min": apply_min,
    "apply_max": apply_max,
    "hreset_pending": hreset_pending,
    "reset_compute": reset_compute,
    "reset_both": reset_both,
    "reset_sweep": reset_sweep,
    "hreset_apply": hreset_apply,
    "short_dwells": short_dwells,
    "malformed": malformed,
    "random": random_traffic,
}


def design_oversample():
    text = open(os.path.join(ROOT, "rtl", "arcus_spp.sv")).read()
    match = re.search(r"parameter\s+int\s+OVERSAMPLE\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit("rtl/arcus_spp.sv: no OVERSAMPLE default found")
    return int(match.group(1))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the bench vectors of every scenario from the reference model.")
    parser.add_argument("scenarios", nargs="*", metavar="SCENARIO", help=", ".join(SCENARIOS))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--oversample", type=int, default=design_oversample(), choices=range(3, 7))
    args = parser.parse_args(argv)
    unknown = [name for name in args.scenarios if name not in SCENARIOS]
    if unknown:
        parser.error(f"unknown scenario {', '.join(unknown)}")
    total = 0
    failed = 0
    for name in args.scenarios or list(SCENARIOS):
        try:
            scenario = SCENARIOS[name](args.oversample).finish()
        except model.ModelError as error:
            print(f"{name:15s} FAILED: {error}")
            failed += 1
            continue
        scenario.write(os.path.join(args.out, name))
        total += scenario.cycle
        print(scenario.summary())
    print(f"{'total':15s} {total:6d} cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
