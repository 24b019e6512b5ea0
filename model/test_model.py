import math
import random
import unittest

from . import arcus_spp_model as m
from .arcus_spp_model import Configuration, Line

GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(14))


def turns(phase):
    return phase / 65536.0


def phase_error(phase, reference_turns):
    return abs((turns(phase) - reference_turns + 0.5) % 1.0 - 0.5) * 65536.0


class Arithmetic(unittest.TestCase):

    def test_angle_table(self):
        table = tuple(round(math.atan(2.0 ** -i) / (2.0 * math.pi) * 2 ** 20) for i in range(14))
        self.assertEqual(table, m.CORDIC_ANGLES)

    def test_whitening_identity_round_and_saturation(self):
        k = 4
        identity = Configuration.reset(k).coef
        samples = [(-32768, 32767), (1, -1), (0, 0), (12345, -23456)]
        self.assertEqual(m.whiten(identity, samples), tuple(samples))
        half = tuple(tuple(512 if i == j else 0 for j in range(k)) for i in range(k))
        self.assertEqual(m.whiten(half, [(1, -1), (3, -3), (-5, 5), (0, 0)]),
                         ((1, 0), (2, -1), (-2, 3), (0, 0)))
        full = tuple(tuple(2047 for _ in range(k)) for _ in range(k))
        self.assertEqual(m.whiten(full, [(32767, -32768)] * k), ((32767, -32768),) * k)

    def test_full_scale_lag_product(self):
        # -32768 in I and Q on consecutive pulses gives 2^31, which rounds to +2^22 and stays positive
        self.assertEqual(m.lag_product((-32768, -32768), (-32768, -32768)), (1 << 22, 0))
        self.assertEqual(m.power_product((-32768, -32768)), 1 << 22)
        self.assertEqual(m.lag_product((-32768, 0), (32767, 0)), ((-32768 * 32767 + 256) >> 9, 0))
        self.assertLess(abs(m.lag_product((32767, -32768), (-32768, 32767))[1]), (1 << 22) + 1)

    def test_full_scale_dwell(self):
        for k in (3, 4, 6):
            config = Configuration.reset(k).with_changes(gates=1, dwell=2, lag_shift=10)
            full = [[(-32768, -32768)] * k]
            result = m.process_dwell(config, [full, full], [0, 0])[0]
            self.assertEqual(result.power, 2 * k << 22)
            magnitude, phase = m.cordic(k << 22, 0)
            self.assertLessEqual(abs(phase), 1)
            self.assertAlmostEqual(magnitude / (GAIN * (k << 22)), 1.0, places=4)
            self.assertEqual(result.lag_short, m.lag_magnitude(magnitude, 10))
            self.assertEqual(result.lag_long, 0)

    def test_accumulator_bound(self):
        self.assertLess(m.MAX_PULSES * 6 * (1 << 22), 1 << 31)

    def test_lag_magnitude(self):
        self.assertEqual(m.lag_magnitude(5, 0), 5)
        self.assertEqual(m.lag_magnitude(70000, 0), 65535)
        self.assertEqual(m.lag_magnitude(3, 1), 2)
        self.assertEqual(m.lag_magnitude(2, 2), 1)
        self.assertEqual(m.lag_magnitude(1, 2), 0)
        self.assertEqual(m.lag_magnitude((1 << 33) - 1, 31), 4)


class Cordic(unittest.TestCase):

    def check(self, x, y, phase_lsb=3.0):
        magnitude, phase = m.cordic(x, y)
        reference = math.atan2(y, x) / (2.0 * math.pi)
        self.assertLessEqual(phase_error(phase, reference), phase_lsb, (x, y, phase))
        expected = GAIN * math.hypot(x, y)
        self.assertLessEqual(abs(magnitude - expected), expected * 2.0 ** -12 + 16, (x, y, magnitude))

    def test_zero(self):
        magnitude, phase = m.cordic(0, 0)
        self.assertEqual(magnitude, 0)
        self.assertEqual(phase, (sum(m.CORDIC_ANGLES) + 8) >> 4)
        self.assertAlmostEqual(turns(phase) * 360.0, 99.9, places=1)

    def test_axes(self):
        # the iterations end one step off the exact axis, so each axis reads within one LSB of it
        for scale in (1 << 20, 1 << 24, (1 << 31) - 1):
            self.assertEqual(m.cordic(scale, 0)[1], 1)
            self.assertEqual(m.cordic(0, scale)[1], 16383)
            self.assertEqual(m.cordic(0, -scale)[1], -16383)
            self.assertEqual(m.cordic(-scale, 0)[1], -32767)
            for x, y in ((scale, 0), (0, scale), (0, -scale), (-scale, 0)):
                self.check(x, y, phase_lsb=1.0)

    def test_near_half_turn(self):
        for scale in (1 << 22, 1 << 28, (1 << 31) - 1):
            for y in (1, -1, 1000, -1000):
                self.check(-scale, y)
            self.assertGreater(m.cordic(-scale, 1)[1], 32760)
            self.assertLess(m.cordic(-scale, -1)[1], -32760)

    def test_full_scale_pre_rotation(self):
        # -2^31 on both inputs is the widest case for the 34-bit datapath
        for x, y in ((-(1 << 31), -(1 << 31)), (-(1 << 31), (1 << 31) - 1), ((1 << 31) - 1, (1 << 31) - 1)):
            self.check(x, y)

    def test_random_points(self):
        rng = random.Random(7)
        for _ in range(3000):
            radius = math.exp(rng.uniform(math.log(1 << 20), math.log(1 << 31)))
            angle = rng.uniform(-math.pi, math.pi)
            x = max(-(1 << 31), min((1 << 31) - 1, int(radius * math.cos(angle))))
            y = max(-(1 << 31), min((1 << 31) - 1, int(radius * math.sin(angle))))
            self.check(x, y)


class Unfolding(unittest.TestCase):
    # rows of the table in the specification: range of t, and the unfolding numbers
    TABLE = (((-1.0, -0.5), -1, -1), ((-0.5, -1 / 3), 0, -1), ((-1 / 3, 1 / 3), 0, 0),
             ((1 / 3, 0.5), 0, 1), ((0.5, 1.0), 1, 1))

    def phases(self, t):
        short = m.to_signed(round(t * 65536), 16)
        long = m.to_signed(round(1.5 * t * 65536), 16)
        return short, long

    def test_table(self):
        reset = Configuration.reset(4)
        for (low, high), k_short, k_long in self.TABLE:
            for step in range(1, 40):
                t = low + (high - low) * step / 40
                short, long = self.phases(t)
                self.assertEqual(m.unfold(short, long), (k_short, k_long), t)
                self.assertLessEqual(abs(m.velocity(short, long, reset) - t * 32768), 2, t)

    def test_difference_column(self):
        for (low, high), _, _ in self.TABLE:
            t = (low + high) / 2
            short, long = self.phases(t)
            difference = m.to_signed(long - short, 16) / 65536
            self.assertAlmostEqual(difference, t / 2, places=4)

    def test_end_to_end(self):
        # a clean target at velocity t through a whole dwell
        k = 4
        config = Configuration.reset(k).with_changes(gates=1, dwell=7, lag_shift=12)
        for t in (-0.93, -0.6, -0.42, -0.1, 0.0, 0.2, 0.38, 0.45, 0.7, 0.97):
            phase = 0.1
            pulses = []
            intervals = []
            for n in range(7):
                interval = n % 2
                phase += t * (1.5 if interval else 1.0)
                angle = 2 * math.pi * phase
                pulses.append([[(round(20000 * math.cos(angle)), round(20000 * math.sin(angle)))] * k])
                intervals.append(interval)
            result = m.process_dwell(config, pulses, intervals)[0]
            self.assertLessEqual(abs(result.velocity - t * 32768), 8, t)


class StreamRules(unittest.TestCase):

    def setUp(self):
        self.k = 4
        self.config = Configuration.reset(self.k).with_changes(gates=2, dwell=2, lag_shift=8)
        self.lines = []
        self.rng = random.Random(3)

    def idle(self, count):
        self.lines.extend(Line() for _ in range(count))

    def pulse(self, gates, interval=0, dwell_end=0, extra=0):
        values = []
        for n in range(gates * self.k + extra):
            value = (self.rng.randint(-30000, 30000), self.rng.randint(-30000, 30000))
            values.append(value)
            self.lines.append(Line(valid=1, i=value[0] & 0xFFFF, q=value[1] & 0xFFFF, pulse_start=int(n == 0),
                                   interval=interval, dwell_end=dwell_end))
        return [values[g * self.k:(g + 1) * self.k] for g in range(gates)]

    def apply(self):
        self.lines.append(Line(event=m.EVENT_LOAD))
        self.idle(m.LOAD_TO_APPLY - 1)
        self.lines.append(Line(event=m.EVENT_APPLY))
        self.idle(m.APPLY_TO_DWELL - 1)

    def run_lines(self):
        return m.run_stream(self.k, self.lines, [self.config])

    def test_dwell_matches_process_dwell(self):
        self.apply()
        first = self.pulse(2)
        second = self.pulse(2, interval=1, dwell_end=1)
        self.idle(40)
        outputs, _ = self.run_lines()
        expected = m.process_dwell(self.config, [first, second], [0, 1])
        self.assertEqual([o.moments for o in outputs], expected)
        self.assertEqual(outputs[0].line, len(self.lines) - 40 - self.k - 1)

    def test_malformed_pulses(self):
        self.apply()
        first = self.pulse(2, extra=3)
        short = self.pulse(1, dwell_end=1)
        self.pulse(2)
        self.idle(100)
        self.lines.append(Line(event=m.EVENT_STATUS))
        outputs, status = self.run_lines()
        expected = m.process_dwell(self.config, [first[:1], short], [0, 0])
        self.assertEqual([o.moments for o in outputs], expected)
        self.assertEqual(status[len(self.lines) - 1], m.STATUS_BANK | m.STATUS_PULSE_ERR)

    def test_samples_before_first_pulse_start(self):
        self.lines.append(Line(valid=1, i=5, q=5))
        self.apply()
        gates = self.pulse(2, dwell_end=1)
        self.idle(100)
        self.lines.append(Line(event=m.EVENT_STATUS))
        outputs, status = self.run_lines()
        self.assertEqual([o.moments for o in outputs], m.process_dwell(self.config, [gates], [0]))
        self.assertEqual(status[len(self.lines) - 1], m.STATUS_BANK | m.STATUS_DWELL_ERR)

    def test_compute_reset_drops_gates_in_flight(self):
        self.apply()
        self.pulse(2)
        self.pulse(2, dwell_end=1)
        self.lines[-1].event = m.EVENT_RST
        self.lines[-1].argument = 8
        self.idle(40)
        after = self.pulse(2, dwell_end=1)
        self.idle(40)
        outputs, _ = self.run_lines()
        reset = Configuration.reset(self.k)
        expected = [m.process_gate(reset, gate, None, None, True, True, 0)[2] for gate in after]
        self.assertEqual([o.moments for o in outputs], expected)

    def test_reset_at_output_edge_is_refused(self):
        self.apply()
        self.pulse(2, dwell_end=1)
        self.idle(m.latency(self.k))
        self.lines[-1].event = m.EVENT_RST
        self.lines[-1].argument = 8
        with self.assertRaises(m.AmbiguityError):
            self.run_lines()

    def test_apply_too_close_to_dwell_is_refused(self):
        self.lines.append(Line(event=m.EVENT_LOAD))
        self.idle(m.LOAD_TO_APPLY - 1)
        self.lines.append(Line(event=m.EVENT_APPLY))
        self.idle(10)
        self.pulse(2, dwell_end=1)
        with self.assertRaises(m.AmbiguityError):
            self.run_lines()

    def reset_after_apply(self, code, offset, length, reads=True):
        # A snapshot that differs from the live configuration, a reset some lines after its APPLY, then one dwell.
        snapshot = self.config.with_changes(vel_scale_short=0x6000, weight_long=0x3000, lag_shift=6,
                                            coef=((900, -80, 0, 0), (-80, 900, -80, 0), (0, -80, 900, -80),
                                                  (0, 0, -80, 900)))
        self.apply()
        self.pulse(2)
        self.pulse(2, interval=1, dwell_end=1)
        self.idle(m.SWITCH_TO_APPLY)
        self.lines.append(Line(event=m.EVENT_LOAD, argument=1))
        self.idle(m.LOAD_TO_APPLY - 1)
        apply_line = len(self.lines)
        self.lines.append(Line(event=m.EVENT_APPLY))
        self.idle(offset - 1)
        self.lines.append(Line(event=code, argument=length))
        self.idle(apply_line + 60 - len(self.lines))
        if reads:
            self.lines.append(Line(event=m.EVENT_STATUS))
        self.idle(apply_line + 110 - len(self.lines))
        first = self.pulse(2)
        second = self.pulse(2, interval=1, dwell_end=1)
        self.idle(m.SWITCH_TO_APPLY)
        if reads:
            self.lines.append(Line(event=m.EVENT_STATUS))
        self.idle(2)
        outputs, status = m.run_stream(self.k, self.lines, [self.config, snapshot])
        outputs = [o.moments for o in outputs[2:]]
        return snapshot, [first, second], outputs, [status[n] for n in sorted(status)]

    def test_hresetn_keeps_an_apply_that_got_okay(self):
        # also inside the handshake, where the compute side may not have seen the request yet
        for offset in (m.APPLY_TO_OKAY, m.APPLY_TO_OKAY + 3, 20, 28):
            self.setUp()
            snapshot, pulses, outputs, status = self.reset_after_apply(m.EVENT_HRST, offset, 2)
            self.assertEqual(outputs, m.process_dwell(snapshot, pulses, [0, 1]), offset)
            self.assertEqual(status, [m.STATUS_PENDING | m.STATUS_BANK, 0], offset)

    def test_hresetn_during_the_apply_write_is_ambiguous(self):
        _, _, outputs, _ = self.reset_after_apply(m.EVENT_HRST, 1, 2, reads=False)
        self.assertEqual(outputs, [None, None])
        self.setUp()
        with self.assertRaises(m.AmbiguityError):
            self.reset_after_apply(m.EVENT_HRST, m.APPLY_TO_OKAY - 1, 2)

    def test_compute_reset_in_the_handshake_is_ambiguous(self):
        _, _, outputs, _ = self.reset_after_apply(m.EVENT_RST, 1, 8, reads=False)
        self.assertEqual(outputs, [None, None])

    def test_both_resets_lose_the_apply(self):
        _, pulses, outputs, _ = self.reset_after_apply(m.EVENT_BOTH, 1, 8, reads=False)
        self.assertEqual(outputs, m.process_dwell(Configuration.reset(self.k), pulses, [0, 1]))

    def test_events_are_those_of_the_bench(self):
        # The bench knows events 1 to 9 only.
        self.lines.append(Line(event=m.EVENT_WAIT_IDLE + 1))
        with self.assertRaises(m.ModelError):
            self.run_lines()

    def test_register_writes(self):
        writes = self.config.register_writes()
        self.assertEqual(len(writes), 7 + self.k * self.k)
        self.assertEqual(writes[0], (m.ADDR_GATES, 1))
        self.assertEqual(writes[1], (m.ADDR_DWELL, 1))
        self.assertEqual(writes[7], (0x100, 1024))
        self.assertEqual(writes[-1], (0x100 + 4 * (self.k * self.k - 1), 1024))
        negative = self.config.with_changes(coef=((-1,) * 4,) * 4)
        self.assertEqual(negative.register_writes()[7], (0x100, 0xFFF))


if __name__ == "__main__":
    unittest.main()
