import math
import random
from collections import deque

import pytest

from model import bounds
from model.bounds import PortSetting
from model.rcs_model import (CONFORMING, EXCESS, FRONT_PANEL, IDLE_OUTPUT, PORTS, SWEEP_CYCLES,
                             RcsModel)
from model.scenarios import (Bench, bunched_reservation, configured_model, fp_backlog_worst_case,
                             refill_delays)

FULL = 0xFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF
WORD = 0xFFFFFFFFFFFFFFFF
BIT_64 = 1 << 64


def swept(classes=4, record=True, release="1.1"):
    model = RcsModel(classes=classes, record=record, release=release)
    for _ in range(SWEEP_CYCLES):
        model.step()
    return model


def run(model, cycles, **traffic):
    for _ in range(cycles):
        model.step(**traffic)


class Traffic:
    # unique descriptors, and a record of what was accepted for the scoreboard

    def __init__(self, model):
        self.model = model
        self.sequence = 0
        self.fp_pattern = FULL
        self.fp_accepted = deque()
        self.rc_accepted = {}
        self.outputs = []

    def step(self, fp=False, rc=None):
        model = self.model
        fp_desc = None
        if fp:
            self.sequence += 1
            fp_desc = self.fp_pattern ^ self.sequence
            if model.fp_in_ready:
                self.fp_accepted.append(fp_desc)
        offers = None
        if rc:
            offers = [None] * PORTS
            for port, pass_class in rc.items():
                self.sequence += 1
                offers[port] = (pass_class, self.sequence)
                if model.ports[port].ready:
                    self.rc_accepted.setdefault((port, pass_class), deque()).append(self.sequence)
        output = model.step(fp_desc, offers)
        if output.valid:
            self.outputs.append(output)
        return output


# grants and timing

def test_one_grant_per_cycle_with_every_source_backlogged():
    model = swept(record=False)
    for p in range(PORTS):
        model.set_bucket(p, interval=80, quantum=765, depth=4, enable=1)
        for c in range(4):
            model.set_bucket(model.class_bucket(p, c), interval=80, quantum=192, depth=2, enable=1)
    traffic = Traffic(model)
    for n in range(500):
        traffic.step(fp=True, rc={p: n % 4 for p in range(PORTS)})
    before = len(traffic.outputs)
    for n in range(1000):
        traffic.step(fp=True, rc={p: n % 4 for p in range(PORTS)})
    assert len(traffic.outputs) - before == 1000


def test_front_panel_latency_is_four_edges_with_an_empty_path():
    model = swept()
    traffic = Traffic(model)
    for gap in (1, 2, 5, 9):
        output = traffic.step(fp=True)
        edges = 0
        while not output.valid:
            output = traffic.step()
            edges += 1
        assert edges == 4
        run(model, gap)


def test_front_panel_alone_is_granted_every_cycle():
    model = swept()
    traffic = Traffic(model)
    for _ in range(10):
        traffic.step(fp=True)
    before = len(traffic.outputs)
    for _ in range(2000):
        traffic.step(fp=True)
    assert len(traffic.outputs) - before == 2000
    assert model.fp_in_ready


def test_class_regrant_at_least_four_cycles_apart():
    model = configured_model({b: (80, 40 * 256, 80) for b in range(8 + 32)}, record=True)
    bench = Bench(model, fp_rate=(1, 2))
    for p in range(PORTS):
        bench.backlog_classes(p, [0, 1, 2, 3] if p < 2 else [p % 4])
    for _ in range(3000):
        bench.step()
    last = {}
    for grant in model.grants:
        if grant.kind in (CONFORMING, EXCESS):
            key = grant.port, grant.pass_class
            if key in last:
                assert grant.cycle - last[key] >= 4
            last[key] = grant.cycle
    spacing = [b.cycle - a.cycle for a, b in zip(model.grants, model.grants[1:])
               if a.kind == CONFORMING and b.kind == CONFORMING and a.port == b.port == 0]
    assert 1 in spacing

    # one class alone is granted every fourth cycle
    model = configured_model({b: (80, 40 * 256, 80) for b in range(8 + 32)}, record=True)
    bench = Bench(model, fp_rate=(0, 1))
    bench.backlog_classes(5, [2])
    for _ in range(400):
        bench.step()
    cycles = [grant.cycle for grant in model.grants[-50:]]
    assert {b - a for a, b in zip(cycles, cycles[1:])} == {4}


def test_backlogged_class_is_granted_every_fourth_cycle_beside_excess_classes():
    # port 6, class 1 conforming with a backlog, classes 0 and 2 excess, every class offered
    # a descriptor in turn, so an excess head often leaves as its next descriptor arrives
    model = configured_model({6: (80, 80 * 256, 80), 8 + 6 * 3 + 1: (80, 80 * 256, 80)},
                             classes=3, record=True)
    bench = Bench(model, fp_rate=(0, 1))
    bench.backlog_classes(6, [0, 1, 2])
    for _ in range(4000):
        bench.step()
    cycles = [grant.cycle for grant in model.grants if grant.kind == CONFORMING]
    assert len(cycles) > 900
    assert {b - a for a, b in zip(cycles[10:], cycles[11:])} == {4}
    assert any(grant.kind == EXCESS for grant in model.grants)


def test_match_stage_encoding_and_order():
    model = swept()
    model.set_excess_enable(0xFF)
    traffic = Traffic(model)
    random_source = random.Random(7)
    for _ in range(4000):
        rc = {p: random_source.randrange(4) for p in range(PORTS) if random_source.random() < 0.05}
        traffic.step(fp=random_source.random() < 0.5, rc=rc)
    for _ in range(400):
        traffic.step()

    assert sum(sum(port.drops) for port in model.ports) == 0
    fp_expected = traffic.fp_accepted
    for output in traffic.outputs:
        if output.recirc:
            assert output.desc >> 64 == 0
            expected = traffic.rc_accepted[(output.port, output.pass_class)].popleft()
            assert output.desc == expected
        else:
            assert (output.port, output.pass_class) == (0, 0)
            assert output.desc == fp_expected.popleft()
    assert not fp_expected
    assert all(not queue for queue in traffic.rc_accepted.values())
    assert model.ms == (False, 0, 0, 0, 0)


# re-entry queues

def test_class_error_is_discarded_and_counted():
    model = swept(classes=5)
    model.set_excess_enable(1)
    traffic = Traffic(model)
    for pass_class in (5, 6, 7, 0, 5):
        traffic.step(rc={0: pass_class})
        traffic.step()
    for _ in range(20):
        traffic.step()
    assert model.read(0x440) == (4, True)
    assert [output.pass_class for output in traffic.outputs] == [0]


def test_full_class_never_blocks_another_class():
    # port 0 reserves 10 Gb/s for class 0 and 50 Gb/s for class 1, and class 0 gets 30 Gb/s
    model = swept()
    slot_rate = 0.175 / 100
    model.set_bucket(0, interval=80, quantum=bounds.quantum_code(60 * slot_rate * 80), depth=12,
                     enable=1)
    model.set_bucket(model.class_bucket(0, 0), interval=80,
                     quantum=bounds.quantum_code(10 * slot_rate * 80), depth=3, enable=1)
    model.set_bucket(model.class_bucket(0, 1), interval=80,
                     quantum=bounds.quantum_code(50 * slot_rate * 80), depth=9, enable=1)
    traffic = Traffic(model)
    due = [0.0, 0.0]
    offered = [30 * slot_rate, 50 * slot_rate]
    delivered = [0, 0]
    ready_low = 0
    for n in range(12000):
        for c in (0, 1):
            due[c] += offered[c]
        pass_class = 0 if due[0] >= due[1] else 1
        rc = None
        if due[pass_class] >= 1:
            ready_low += not model.ports[0].ready
            if model.ports[0].ready:
                due[pass_class] -= 1
                rc = {0: pass_class}
        output = traffic.step(fp=True, rc=rc)
        if output.recirc and n >= 6000:
            delivered[output.pass_class] += 1
    assert model.ports[0].drops[0] > 0
    assert model.ports[0].drops[1] == 0
    assert ready_low == 0
    assert delivered[1] == pytest.approx(6000 * offered[1], abs=3)


def test_rc_ready_stays_high_at_one_grant_and_one_descriptor_in_two_cycles():
    # every class of port 0 is full and takes the idle slots as excess, while the front panel
    # holds every other slot, so the port is granted at most once in two cycles
    model = swept()
    model.set_excess_enable(1)
    traffic = Traffic(model)
    for n in range(400):
        traffic.step(fp=True, rc={0: n % 4})
    ready_low = 0
    grants = []
    for n in range(600):
        rc = None
        if n % 2 == 0:
            ready_low += not model.ports[0].ready
            rc = {0: n // 2 % 4}
        before = model.grants_port[0]
        traffic.step(fp=n % 2 == 0, rc=rc)
        grants.append(model.grants_port[0] != before)
    assert not any(grants[n] and grants[n + 1] for n in range(len(grants) - 1))
    assert sum(grants) > 200
    assert ready_low == 0


def test_rc_ready_falls_when_the_port_is_granted_every_cycle():
    # the same port with the front panel quiet is granted in every idle slot, and every grant
    # reloads a head, so queue writes wait and the skid fills
    model = swept()
    model.set_excess_enable(1)
    traffic = Traffic(model)
    for n in range(400):
        traffic.step(fp=True, rc={0: n % 4})
    ready_low = 0
    for n in range(600):
        rc = None
        if n % 2 == 0:
            ready_low += not model.ports[0].ready
            rc = {0: n // 2 % 4}
        traffic.step(rc=rc)
    assert ready_low > 0


# shaper and calendar

@pytest.mark.parametrize("classes", [3, 4, 5, 6])
def test_refill_delay_with_every_bucket_due_in_one_slot(classes):
    count = 8 + 8 * classes
    model = configured_model({b: (80, 256, 8) for b in range(count)}, classes=classes, record=True)
    run(model, 80 * 8)

    delays = refill_delays(model)
    assert max(delays[b] for b in range(8)) <= bounds.PORT_DELAY_BOUND
    assert max(delays[b] for b in range(8, count)) <= bounds.CLASS_DELAY_BOUND
    assert model.late_writes == 0
    due = {}
    for refill in model.refills:
        due.setdefault(refill.due, set()).add(refill.bucket)
    assert all(len(buckets) == count for buckets in due.values())
    assert all(model.calendar_events(b) == 1 for b in range(count))


def test_refill_delay_with_random_intervals_and_toggles():
    classes = 6
    count = 8 + 8 * classes
    random_source = random.Random(3)
    model = swept(classes=classes)
    for b in range(count):
        model.set_bucket(b, interval=random_source.choice([80, 81, 88, 96, 120, 160, 1023]),
                         quantum=256, depth=4, enable=1)
    for n in range(20000):
        if n % 37 == 0:
            b = random_source.randrange(count)
            model.set_bucket(b, enable=random_source.random() < 0.7)
        if n % 101 == 0:
            b = random_source.randrange(count)
            model.set_bucket(b, interval=random_source.choice([80, 80, 81, 97, 1023]))
        model.step()
        if n % 500 == 0:
            for b in range(count):
                events = model.calendar_events(b)
                assert events == (model.scheduled_mask >> b & 1)
    delays = refill_delays(model)
    assert max(delays[b] for b in range(8)) <= bounds.PORT_DELAY_BOUND
    assert max(delays[b] for b in range(8, count)) <= bounds.CLASS_DELAY_BOUND
    assert model.late_writes == 0


@pytest.mark.parametrize("interval, quantum", [(80, 768), (97, 878), (1023, 5000)])
def test_long_run_rate_is_quantum_over_interval(interval, quantum):
    model = swept(classes=4)
    for b in range(8 + 32):
        model.set_bucket(b, interval=80 + b, quantum=256, depth=4, enable=1)
    model.set_bucket(7, interval=interval, quantum=quantum, depth=255)
    model.set_bucket(model.class_bucket(7, 3), interval=interval, quantum=quantum, depth=255)
    bench = Bench(model, fp_rate=(1, 1))
    bench.backlog_classes(7, [3])
    run_cycles = 40 * interval
    for _ in range(200):
        bench.step()
    start_refills = model.refill_count[7]
    start_grants = model.grants_conforming[7]
    for _ in range(run_cycles):
        bench.step()
    assert model.refill_count[7] - start_refills == pytest.approx(run_cycles / interval, abs=1)
    granted = model.grants_conforming[7] - start_grants
    assert granted == pytest.approx(run_cycles * quantum / 256 / interval, abs=quantum / 256 + 2)


def test_disable_and_enable_within_one_interval_keeps_the_schedule():
    model = swept()
    bucket = model.class_bucket(2, 1)
    model.set_bucket(bucket, interval=200, quantum=256, depth=255, enable=1)
    run(model, 450)
    due_before = [r.due for r in model.refills if r.bucket == bucket]

    # off and on again between two due slots
    run(model, 30)
    model.set_bucket(bucket, enable=0)
    run(model, 40)
    assert model.calendar_events(bucket) == 1
    model.set_bucket(bucket, enable=1)
    run(model, 1000)
    due = [r.due for r in model.refills if r.bucket == bucket]
    assert all(b - a == 200 for a, b in zip(due, due[1:]))
    assert due[:len(due_before)] == due_before

    # off across a due slot, then on again within the interval
    model.set_bucket(bucket, enable=0)
    run(model, 190)
    model.set_bucket(bucket, enable=1)
    run(model, 1000)
    due = [r.due for r in model.refills if r.bucket == bucket]
    assert all(b - a >= 200 for a, b in zip(due, due[1:]))
    assert model.calendar_events(bucket) == 1
    assert model.late_writes == 0


def test_enable_during_sweep_is_armed_once_after_it():
    model = RcsModel(record=True)
    run(model, 40)
    assert not model.write(0x300 + 4 * 9, 1)
    assert model.poke(0x300 + 4 * 9, 1) and model.poke(0x000 + 4 * 9, 80)
    assert model.poke(0x100 + 4 * 9, 256)
    run(model, SWEEP_CYCLES - 40)
    run(model, 800)
    refills = [r for r in model.refills if r.bucket == 9]
    assert refills[0].landed - SWEEP_CYCLES <= bounds.CLASS_DELAY_BOUND
    assert all(b.due - a.due == 80 for a, b in zip(refills, refills[1:]))
    assert len(refills) == 10
    assert model.calendar_events(9) == 1


def test_depth_write_caps_the_count_at_once():
    model = swept()
    model.set_bucket(3, interval=80, quantum=10 * 256, depth=20, enable=1)
    run(model, 10)
    assert model.read(0x300 + 12)[0] >> 16 == 10 * 256
    model.set_bucket(3, depth=4)
    model.step()
    assert model.tokens[3] == 4 * 256
    assert not model.eligible(3)
    model.step()
    assert model.eligible(3)


def test_register_refusals():
    model = swept()
    assert not model.write(0x000, 79)
    assert model.write(0x000, 80)
    assert not model.write(0x200, 0)
    assert not model.write(0x200, 0x100)
    assert not model.write(0x480, 1)
    assert not model.write(0x000 + 4 * 40, 100)
    assert model.read(0x404) == (4 | 40 << 8, True)
    assert model.read(0x500 + 4 * 4) == (0, False)
    assert model.read(0x0FC) == (0, False)


def test_info_gives_the_revision():
    for classes in (3, 6):
        count = 8 + 8 * classes
        assert swept(classes=classes).read(0x404) == (classes | count << 8, True)
        model = swept(classes=classes, release="1.2")
        assert model.read(0x404) == (classes | count << 8 | 1 << 16, True)
        assert not model.write(0x404, 0)


def test_mark_excess_read_back_and_core_reset():
    model = swept(release="1.2")
    for data, expected in ((0x100, 0x100), (0x1A5, 0x1A5), (0xFFFFFE00, 0), (0xFFFFFFFF, 0x1FF)):
        assert model.write(0x400, data)
        model.step()
        assert model.read(0x400) == (expected, True)

    # mid-traffic core reset
    traffic = Traffic(model)
    for n in range(50):
        traffic.step(fp=True, rc={3: n % 4})
    model.reset()
    run(model, SWEEP_CYCLES)
    assert model.read(0x400) == (0, True)
    assert model.write(0x400, 0x100)
    model.step()
    assert model.read(0x400) == (0x100, True)

    # release 1.1 has no bit 8
    model = swept()
    assert model.write(0x400, 0xFFFFFFFF)
    model.step()
    assert model.read(0x400) == (0xFF, True)


# excess

@pytest.mark.parametrize("setting", ["class disabled", "quantum zero", "port disabled"])
def test_class_that_can_never_conform_is_served_in_idle_slots(setting):
    model = swept()
    model.set_bucket(4, interval=80, quantum=512, depth=4, enable=1)
    bucket = model.class_bucket(4, 2)
    model.set_bucket(bucket, interval=80, quantum=512, depth=4, enable=1)
    if setting == "class disabled":
        model.set_bucket(bucket, enable=0)
    elif setting == "quantum zero":
        model.set_bucket(bucket, quantum=0)
    else:
        model.set_bucket(4, enable=0)
    traffic = Traffic(model)

    # no idle slot while the front panel is backlogged
    for n in range(300):
        traffic.step(fp=True, rc={4: 2} if n < 20 else None)
    assert not any(output.recirc for output in traffic.outputs)

    # drained from idle slots
    run(model, 200)
    assert model.grants_port[4] == 20
    assert all(g.kind == EXCESS for g in model.grants if g.port == 4 and g.kind != FRONT_PANEL)


def test_class_that_can_conform_waits_for_tokens():
    model = swept()
    model.set_bucket(4, interval=80, quantum=512, depth=4, enable=1)
    model.set_bucket(model.class_bucket(4, 2), interval=200, quantum=256, depth=2, enable=1)
    traffic = Traffic(model)
    for n in range(20):
        traffic.step(rc={4: 2})
        traffic.step()
    run(model, 1000)
    assert model.grants_port[4] == 6
    assert all(g.kind == CONFORMING for g in model.grants if g.port == 4)


def excess_mark_run(release, control):
    # port 1 holds far more tokens than one class can spend and port 5 has no bucket settings,
    # which leaves port 1 only conforming grants and port 5 only excess grants
    model = swept(release=release)
    for bucket in (1, model.class_bucket(1, 0)):
        model.set_bucket(bucket, interval=80, quantum=40 * 256, depth=80, enable=1)
    assert model.set_excess_enable(control)
    traffic = Traffic(model)
    outputs = []
    for n in range(1200):
        if n % 7 == 0:
            traffic.fp_pattern ^= BIT_64
        rc = {1: 0} if n % 4 == 0 else {5: 2} if n % 4 == 2 else None
        outputs.append(traffic.step(fp=n % 5 < 2, rc=rc))
    for _ in range(100):
        outputs.append(traffic.step())
    return model, traffic, outputs


@pytest.mark.parametrize("release, control, marking", [
    ("1.1", 0, False),
    ("1.1", 0xFFFFFF00, False),
    ("1.2", 0, False),
    ("1.2", 0xFFFFFE00, False),
    ("1.2", 0x100, True),
], ids=["1.1", "1.1 bit 8 written", "1.2 clear", "1.2 undefined bits", "1.2 marking"])
def test_excess_mark_on_the_output(release, control, marking):
    model, traffic, _ = excess_mark_run(release, control)
    assert sum(sum(port.drops) for port in model.ports) == 0
    assert len(model.grants) == len(traffic.outputs)

    kinds = {}
    fp_bits = set()
    for grant, output in zip(model.grants, traffic.outputs):
        kinds[grant.kind, grant.port] = kinds.get((grant.kind, grant.port), 0) + 1
        if grant.kind == FRONT_PANEL:
            desc = traffic.fp_accepted.popleft()
            assert output.desc == desc
            fp_bits.add(desc >> 64 & 1)
            continue
        assert (output.recirc, output.port, output.pass_class) == (1, grant.port, grant.pass_class)
        expected = traffic.rc_accepted[(grant.port, grant.pass_class)].popleft()
        assert output.desc & WORD == expected
        mark = grant.kind == EXCESS and marking
        assert output.desc >> 64 == mark
    assert set(kinds) == {(FRONT_PANEL, 0), (CONFORMING, 1), (EXCESS, 5)}
    assert min(kinds.values()) > 100
    assert fp_bits == {0, 1}
    assert model.ms == IDLE_OUTPUT


def test_release_1_2_with_mark_clear_drives_release_1_1_outputs():
    _, _, old = excess_mark_run("1.1", 0xFFFFFE00)
    _, _, new = excess_mark_run("1.2", 0xFFFFFE00)
    assert new == old


# front-panel backlog and depth rule

LEGAL = [PortSetting(4, 765, 80, 4)] * 8
PORT_CASES = {
    "legal": LEGAL,
    "mixed": [PortSetting(4, 640, 80, 4)] * 4 + [PortSetting(5, 893, 80, 4)] * 4,
    "one class": [PortSetting(5, 876, 80, 1)] * 7 + [None],
}


@pytest.mark.parametrize("case", PORT_CASES)
def test_fp_backlog_bound_covers_simulated_worst_case(case):
    ports = PORT_CASES[case]
    active = [setting for setting in ports if setting is not None]
    run_cycles = 480
    worst = fp_backlog_worst_case(ports, staggers=(0, 3), run=run_cycles)
    bound = bounds.fp_backlog_bound(active, delay_bound=worst.port_spread + 1,
                                    horizon=run_cycles + 80)
    assert worst.unavailable <= math.ceil(bounds.FP_RATE * bounds.FP_PIPELINE)
    assert worst.backlog <= bound.backlog <= worst.backlog + 8
    assert worst.outstanding <= bound.outstanding
    assert worst.ready_low == 0


def test_ready_stays_high_under_the_depth_rules():
    assert sum(s.depth + -(-s.quantum // 256) for s in LEGAL) <= 56
    assert sum(bounds.rate(s.quantum, s.interval) for s in LEGAL) <= bounds.RESERVATION
    bound = bounds.fp_backlog_bound(LEGAL, delay_bound=bounds.PORT_DELAY_BOUND)
    assert bound.outstanding < bounds.FP_READY_LIMIT


def test_depth_rule_against_bunched_refills():
    quantum = 14 * 256
    short = bunched_reservation(15, periods=10)
    assert short.grants / short.periods < 28
    assert short.cap_loss > 0

    needed = bounds.depth_needed(quantum, 80, short.delay)
    smallest = next(depth for depth in range(15, needed + 1)
                    if bunched_reservation(depth, periods=10).cap_loss == 0)
    assert smallest <= needed <= smallest + 1

    legal = bounds.legal_depth(quantum, 80, bounds.CLASS_DELAY_BOUND)
    result = bunched_reservation(legal, classes=6, periods=10)
    assert result.delay <= bounds.CLASS_DELAY_BOUND
    assert result.cap_loss == 0 and result.grants == 28 * result.periods
