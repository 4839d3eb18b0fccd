"""Reference model self-checks"""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import pupil_tracker_model as model  # noqa: E402
from pupil_tracker_model import (  # noqa: E402
    BIST, CORE_RESET, EVENT, FITTED, GLINTED, MOMENTS, RESET_CONIC, RING_CHECK,
    TAP_STATUS, Model, decode, event_data, gate_weight, solve)

CASES = gen_cases.CASES_DIRECTORY


def read_words(path):
    with open(path) as source:
        return [int(line, 16) for line in source
                if line.strip() and not line.startswith("//")]


def replay(name, **options):
    """Run a case's stimulus through the model; return (checks failed, packets)."""
    engine = Model(**options)
    failed = 0
    for word in read_words(os.path.join(CASES, name + ".ops.hex")):
        op, gap, arg = decode(word)
        value = engine.apply(op, gap, arg)
        if op == RING_CHECK and value != arg & 0xFFFFFFFF:
            failed += 1
        if op == TAP_STATUS and value != arg & 3:
            failed += 1
    return failed, [beat for packet in engine.packets for beat in packet]


def expected_packets(name):
    return read_words(os.path.join(CASES, name + ".packets.hex"))


def circle_moments(cx, cy, radius, weight=4, points=720):
    sums = {key: 0 for key in MOMENTS}
    for index in range(points):
        angle = 2 * math.pi * index / points
        x = round(cx + radius * math.cos(angle))
        y = round(cy + radius * math.sin(angle))
        for a, b in MOMENTS:
            sums[a, b] += weight * (x - 128) ** a * (y - 96) ** b
    return sums


def test_reset_circle_weights():
    print("reset circle: weight on and off the circle")
    assert gate_weight(RESET_CONIC, 3, 128 + 24, 96) == 4
    assert gate_weight(RESET_CONIC, 3, 128, 96 - 24) == 4
    assert gate_weight(RESET_CONIC, 3, 128 + 29, 96) == 1
    assert gate_weight(RESET_CONIC, 3, 128 + 40, 96) == 0


def test_solver_circle():
    print("solver: circle of radius 40 at (150, 80)")
    code, conic, centre = solve(circle_moments(150, 80, 40), 720, 32)
    assert code == 0
    assert abs(centre[0] / 256 - 150) < 0.2
    assert abs(centre[1] / 256 - 80) < 0.2
    assert abs(conic[0] - conic[2]) < 1 << 16
    assert abs(conic[1]) < 1 << 16


def test_solver_codes():
    print("solver: too few fitted events and a singular system")
    assert solve(circle_moments(150, 80, 40), 31, 32)[0] == 1
    assert solve({key: 0 for key in MOMENTS}, 0, 0)[0] == 2
    assert solve(circle_moments(128, 96, 10), 720, 32)[0] == 2


def test_packet_layout():
    print("packets: start marker and beat index")
    engine = Model()
    for index in range(model.BATCH_EVENTS):
        engine.apply(EVENT, 0, event_data(index // 4, index & 1, 96, 128 + 24))
    packet = engine.packets[0]
    assert len(packet) == 9
    for beat, word in enumerate(packet):
        assert word >> 63 == (beat == 0)
        assert word >> 60 & 7 == beat % 8
    assert packet[4] >> 44 & 0xFFFF == 128 << 8
    assert packet[4] >> 28 & 0xFFFF == 96 << 8


def test_surface_and_glint():
    print("surface: increments, decay, glint allocation")
    engine = Model()
    for count in range(4):
        engine.apply(EVENT, 0, event_data(0, 1, 90, 100))
    assert engine.surface[(90 & 63) * 128 + (100 & 127)] == 255
    assert engine.counters[GLINTED] == 1
    assert engine.clusters[0].valid
    engine.apply(EVENT, 300, event_data(300, 0, 91, 110))
    engine.apply(EVENT, 300, event_data(600, 0, 91, 110))
    assert engine.surface[(91 & 63) * 128 + (110 & 127)] == 32


def test_bist_status():
    print("BIST status: set by a passing run, cleared by a core reset")
    engine = Model()
    assert engine.apply(TAP_STATUS, 0, 0) == 0
    engine.apply(BIST, 0, 2)
    assert engine.apply(TAP_STATUS, 0, 0) == 3
    assert engine.bist_status(in_reset=True) == 0
    assert engine.apply(TAP_STATUS, 0, 4) == 0
    engine.apply(BIST, 0, 2)
    engine.apply(CORE_RESET, 0, 64)
    assert engine.apply(TAP_STATUS, 0, 0) == 0


def test_cases_replay():
    print("cases: every stimulus replays to its packets and counter checks")
    for name in gen_cases.RUNS:
        failed, packets = replay(name)
        assert failed == 0, name
        assert packets == expected_packets(name), name
        print("  %-13s %4d packets" % (name, len(packets) // 9))


def test_replay_catches_a_bad_packet():
    print("cases: a corrupted expected packet is found")
    packets = expected_packets("camera")
    packets[9] ^= 1 << 30
    assert replay("camera")[1] != packets


def test_cases_headers():
    print("cases: generator comment on the first line")
    for name in gen_cases.RUNS:
        for suffix in (".ops.hex", ".packets.hex"):
            with open(os.path.join(CASES, name + suffix)) as source:
                assert source.readline().startswith(gen_cases.HEADER)


def test_rules_are_exercised():
    print("cases: the sweep and slot rules change the expected packets")
    for name, options in (("idle_wrap", {"sweep": False}),
                          ("one_bank", {"sweep": False}),
                          ("window", {"slot_expiry": False}),
                          ("window", {"equal_codes_older": False})):
        failed, packets = replay(name, **options)
        assert failed or packets != expected_packets(name), (name, options)


def test_one_bank_wrap_phases():
    print("one_bank: glints of the moved rows and of the pixel past the wrap")
    case = gen_cases.one_bank()
    print("  %d from the moved rows, %d from the held pixel"
          % (case.moved_glints, case.held_glints))
    assert case.moved_glints == 3
    assert case.held_glints == 0

    # Break each rule in turn, which must change the outcome
    assert gen_cases.one_bank(slot_expiry=False).moved_glints == 0
    assert gen_cases.one_bank(sweep=False).held_glints == 1


def test_radius_fractions():
    print("radius: fitted fractions at radius 10 and 40")
    small, large = gen_cases.radius().fractions
    print("  %.3f and %.3f" % (small, large))
    assert abs(small - large) <= 0.1 * max(small, large)


def test_small_pupil_and_empty_batch():
    print("radius: a radius-10 pupil is singular, an empty batch is too few")
    case = gen_cases.radius()
    assert case.small_codes and all(code in (2, 3) for code in case.small_codes[2:])
    assert all(code == 1 and fitted == 0 for code, fitted in case.empty_outcomes)


def test_age_margins():
    print("cases: no read within the margin of half the wrap")
    for run in (gen_cases.idle_wrap, gen_cases.window):
        case = run()
        assert min(case.model.margins) >= gen_cases.AGE_MARGIN, case.name


def test_workload_tracks():
    print("workload: most fits accepted, no event dropped")
    case = gen_cases.workload()
    summary = case.summary()
    assert summary["accepted"] * 4 >= summary["batches"] * 3
    assert summary["dropped"] == 0
    assert case.model.lifetime[FITTED] > 0


if __name__ == "__main__":
    tests = [value for key, value in sorted(globals().items())
             if key.startswith("test_")]
    for test in tests:
        test()
    print("%d checks passed" % len(tests))
