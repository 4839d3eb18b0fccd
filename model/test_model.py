"""Reference model self-checks"""

import math
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import pupil_tracker_model as model  # noqa: E402
from pupil_tracker_model import (  # noqa: E402
    BIST, CORE_RESET, EVENT, FITTED, FRACTION_BITS, GLINTED, MOMENTS,
    RESET_CONIC, RING_CHECK, TAP_STATUS, GateState, Model, circle_conic,
    decode, event_data, gate_weight, solve, window_origin)
from scene import Pupil, Scene  # noqa: E402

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


def circle_moments(cx, cy, radius, weight=4, points=720, clip=False):
    """Totals of a drawn circle as the accumulator holds them."""
    wx0, wy0 = window_origin(cx, cy)
    sums = {key: 0 for key in MOMENTS}
    for index in range(points):
        angle = 2 * math.pi * index / points
        x = round(cx + radius * math.cos(angle))
        y = round(cy + radius * math.sin(angle))
        if clip and not (wx0 <= x <= wx0 + 127 and wy0 <= y <= wy0 + 63):
            continue
        for a, b in MOMENTS:
            sums[a, b] += weight * (x - 128) ** a * (y - 96) ** b
    return {key: value << (FRACTION_BITS if sum(key) <= 1 else 0)
            for key, value in sums.items()}


def arc_moments(cx, cy, radius, start, span, batches=6, weight=64):
    """Totals after batches of 256 saturated events on one arc, k = 1."""
    wx0, wy0 = window_origin(cx, cy)
    totals = {key: 0 for key in MOMENTS}
    for batch in range(batches):
        sums = {key: 0 for key in MOMENTS}
        for index in range(256):
            angle = math.radians(start + span * (index + batch / batches) / 256)
            x = min(255, max(0, round(cx + radius * math.cos(angle))))
            y = min(191, max(0, round(cy + radius * math.sin(angle))))
            if not (wx0 <= x <= wx0 + 127 and wy0 <= y <= wy0 + 63):
                continue
            for a, b in MOMENTS:
                sums[a, b] += weight * (x - 128) ** a * (y - 96) ** b
        for key in MOMENTS:
            fraction = FRACTION_BITS if sum(key) <= 1 else 0
            totals[key] += (sums[key] << fraction) - (totals[key] >> 1)
    return totals


# Centre, window extremes and array corners, for pupils inside the array
def places(radius):
    return [(128, 96), (64, max(32, radius + 1)), (192, min(160, 190 - radius)),
            (radius + 1, radius + 1), (254 - radius, 190 - radius),
            (radius + 1, 190 - radius), (254 - radius, radius + 1)]


def assert_fit(conic, cx, cy, radius):
    x0, y0, major, minor = gen_cases.ellipse(conic)
    assert abs(x0 - cx) <= 1 and abs(y0 - cy) <= 1, (x0, y0, cx, cy)
    assert abs(major - radius) <= 1 and abs(minor - radius) <= 1, (
        major, minor, radius)


def assert_fit_ellipse(conic, pupil):
    x0, y0, major, minor = gen_cases.ellipse(conic)
    cx, cy, a, b = pupil
    assert abs(x0 - cx) <= 1 and abs(y0 - cy) <= 1
    assert abs(major - a) <= 1 and abs(minor - b) <= 1


def tracked_pupil(radius, cx, cy, batches=12, seed=7):
    """Track a pupil at the full rate with the gate started on its circle."""
    case = gen_cases.Case("tracked")
    case.model.gate = GateState(True, circle_conic(cx, cy, radius),
                                *window_origin(cx, cy))
    case.batches(Scene(seed, Pupil(cx, cy, radius), glint_rate=0.0), batches)
    return case


def glint_run(glints, saccade=True, events=256 * 24):
    """The workload's pupil at the full rate, with glints of its own."""
    case = gen_cases.Case("glints")
    scene = gen_cases.eye(11, glints=(), glint_rate=0.0)
    if saccade:
        scene.saccade(112, 88, events)
    source = gen_cases.GlintBursts(scene, glints, seed=13)
    while source.scene_events < events:
        case.event(*source.next())
    return case.model


def test_reset_circle_weights():
    print("reset circle: weight on and off the circle")
    assert gate_weight(RESET_CONIC, 3, 128 + 24, 96) == 4
    assert gate_weight(RESET_CONIC, 3, 128, 96 - 24) == 4
    assert gate_weight(RESET_CONIC, 3, 128 + 29, 96) == 1
    assert gate_weight(RESET_CONIC, 3, 128 + 40, 96) == 0


def test_solver_circle():
    print("solver: circle of radius 40 at (150, 80)")
    code, conic, centre, depth = solve(circle_moments(150, 80, 40), 720, 32)
    assert code == 0
    assert depth > 0
    assert abs(centre[0] / 256 - 150) < 0.2
    assert abs(centre[1] / 256 - 80) < 0.2
    assert abs(conic[0] - conic[2]) < 1 << 16
    assert abs(conic[1]) < 1 << 16


def test_solver_codes():
    print("solver: too few events, singular, thin and one-sided fits")
    assert solve(circle_moments(150, 80, 40), 31, 32)[0] == 1
    assert solve({key: 0 for key in MOMENTS}, 0, 0)[0] == 2
    assert solve(circle_moments(128, 96, 3), 720, 32)[0] == 2
    assert solve(arc_moments(128, 96, 10, 30, 90), 256, 32)[0] == 3
    assert solve(arc_moments(128, 96, 25, 30, 135), 256, 32)[0] == 6


def test_solver_small_and_large_circles():
    print("solver: circles of radius 10 and 40 at the centre and the corners")
    for radius in (10, 40):
        for cx, cy in places(radius):
            moments = circle_moments(cx, cy, radius, clip=True)
            code, conic = solve(moments, 720, 32)[:2]
            assert code == 0, (radius, cx, cy)
            assert_fit(conic, cx, cy, radius)


def test_tracking_small_and_large_pupils():
    print("tracking: pupils of radius 10 and 40 at the full rate, every fit")
    for radius in (10, 40):
        for cx, cy in places(radius):
            case = tracked_pupil(radius, cx, cy)
            codes = [outcome[1] for outcome in case.model.outcomes]
            assert codes == [0] * len(codes), (radius, cx, cy, codes)
            for conic in case.model.conics:
                assert_fit(conic, cx, cy, radius)
        print("  radius %d: every batch accepted within 1 px" % radius)


def test_forgetting_keeps_fractions():
    print("accumulator: the forgetting step keeps the low totals' fractions")
    engine = Model()
    engine.sums[(0, 0)] = 3
    engine.sums[(2, 0)] = 3
    engine.close_batch()
    engine.close_batch()
    assert engine.totals[(0, 0)] == 3 << (FRACTION_BITS - 1)
    assert engine.totals[(2, 0)] == 2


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
    print("surface: increments, decay, a strong event held in acquisition")
    engine = Model()
    for count in range(4):
        engine.apply(EVENT, 0, event_data(0, 1, 90, 100))
    assert engine.surface[(90 & 63) * 128 + (100 & 127)] == 255
    assert engine.counters[GLINTED] == 0
    assert engine.held_events == 1
    assert not any(cluster.valid for cluster in engine.clusters)
    engine.apply(EVENT, 300, event_data(300, 0, 91, 110))
    engine.apply(EVENT, 300, event_data(600, 0, 91, 110))
    assert engine.surface[(91 & 63) * 128 + (110 & 127)] == 32


def test_allocation_needs_two_candidates():
    print("glints: allocation outside the band, on a second strong event")
    engine = Model()
    engine.gate = GateState(True, RESET_CONIC, 64, 64)

    # A strong event inside the band is fitted and never allocates
    for _ in range(6):
        engine.apply(EVENT, 0, event_data(0, 1, 96, 128 + 24))
    assert engine.counters[GLINTED] == 0
    assert engine.counters[FITTED] == 6

    # Outside the band a strong event is a candidate, a strong event far
    # from it becomes the newer one, and the next near it allocates
    for _ in range(4):
        engine.apply(EVENT, 0, event_data(0, 1, 80, 100))
    assert engine.candidates == [(100, 80), None]
    for _ in range(4):
        engine.apply(EVENT, 0, event_data(0, 1, 120, 100))
    assert engine.counters[GLINTED] == 0
    assert engine.candidates == [(100, 120), (100, 80)]
    engine.apply(EVENT, 0, event_data(0, 1, 120, 100))
    assert engine.counters[GLINTED] == 1
    assert engine.candidates == [None, (100, 80)]
    assert engine.clusters[0].valid and engine.clusters[0].gy == 120 << 4

    # A match takes an event whatever its distance
    engine.clusters[0].gx = (128 + 24) << 4
    engine.clusters[0].gy = 96 << 4
    engine.apply(EVENT, 0, event_data(0, 0, 96, 128 + 24))
    assert engine.counters[GLINTED] == 2


def strong(engine, x, y, distance=0, tracking=True, settled=True):
    """Offer a saturated polarity-1 event straight to the glint rule."""
    return engine.glint_event(x, y, 1, 255, distance, tracking, settled)


def test_alternating_glints_allocate():
    print("glints: two alternating glints allocate within four events")
    engine = Model()
    first, second = (137, 97), (142, 101)
    taken = [strong(engine, *(first, second)[index % 2])[0]
             for index in range(4)]
    assert taken == [False, False, True, True], taken
    assert sum(cluster.valid for cluster in engine.clusters) == 2


def test_candidates_cleared_at_batch_close():
    print("glints: a candidate does not outlive its batch")
    engine = Model()
    strong(engine, 137, 97)
    engine.close_batch()
    assert engine.candidates == [None, None]
    assert strong(engine, 137, 97) == (False, False)
    assert not any(cluster.valid for cluster in engine.clusters)


def test_allocation_waits_for_a_settled_gate():
    print("glints: no allocation while the tracking conic is not settled")
    engine = Model()
    for _ in range(4):
        assert strong(engine, 137, 97, settled=False) == (False, False)
    assert not any(cluster.valid for cluster in engine.clusters)
    assert strong(engine, 137, 97, tracking=False) == (False, True)


def test_cluster_in_the_band_expires():
    print("glints: only matches beyond the band keep a cluster")
    engine = Model()
    strong(engine, 137, 97)
    strong(engine, 137, 97)
    strong(engine, 200, 60)
    strong(engine, 200, 60)
    assert sum(cluster.valid for cluster in engine.clusters) == 2
    limit = engine.field(model.GLINT, 16, 4)
    for _ in range(limit + 1):
        # The first cluster sees only events within the band, the second
        # one beyond it, and both see events of an acquiring batch
        assert strong(engine, 137, 97, distance=2)[0]
        assert strong(engine, 137, 97, distance=1, tracking=False)[0]
        assert strong(engine, 200, 60, distance=1)[0]
        engine.close_batch()
    valid = [(cluster.gx >> 4, cluster.gy >> 4)
             for cluster in engine.clusters if cluster.valid]
    assert valid == [(200, 60)], valid


def saturated_expiry_close(limit):
    """Close after a refresh that expires a cluster whose age saturates first."""
    age = 0
    for close in range(1, 40):
        age = min(15, age + 1)
        if age > limit:
            return close
    return None


def expiry_close(limit, refreshes):
    """Close after the last refresh that expires a cluster in the model."""
    engine = Model()
    glint = model.RESET_VALUES[model.GLINT] & ~0xF0000 | limit << 16
    engine.write_register(model.GLINT, glint)
    strong(engine, 137, 97)
    assert strong(engine, 137, 97)[0]

    # Refresh the cluster after some closes with a match beyond the band
    for _ in range(refreshes):
        engine.close_batch()
        assert strong(engine, 137, 97, distance=1)[0]

    # Match it within the band only, which leaves its age, until it expires
    closes = 0
    while engine.clusters[0].valid:
        assert closes < 40
        assert strong(engine, 137, 97, distance=2)[0]
        engine.close_batch()
        closes += 1
    return closes


def test_age_limit_expiry_close():
    print("glints: a cluster expires at close L + 1 after its last refresh")
    for limit in range(16):
        for refreshes in ((0,) if limit == 0 else (0, 3)):
            close = expiry_close(limit, refreshes)
            assert close == limit + 1, (limit, refreshes, close)
        if limit < 15:
            assert close == saturated_expiry_close(limit), limit
    assert saturated_expiry_close(15) is None
    print("  limits 0 to 14 as with the saturated age, limit 15 at close 16")


def test_settled_after_two_agreeing_fits():
    print("solver: two accepted fits of one depth settle the gate")
    case = tracked_pupil(10, 128, 96, batches=4)
    states = [case.model.next_gate[batch] for batch in sorted(case.model.next_gate)]
    assert all(state.tracking and state.settled for state in states)
    engine = Model()
    engine.totals = circle_moments(128, 96, 10)
    engine.batch_fitted = 200
    engine.close_batch()
    assert engine.next_gate[2].tracking and not engine.next_gate[2].settled
    engine.sums = {key: 0 for key in MOMENTS}
    engine.batch_fitted = 200
    engine.close_batch()
    assert engine.next_gate[3].settled

    # A fit of another size does not settle
    engine.totals = circle_moments(128, 96, 14)
    engine.batch_fitted = 200
    engine.close_batch()
    assert engine.next_gate[4].tracking and not engine.next_gate[4].settled


def test_glint_free_pupil_allocates_nothing():
    print("glints: the workload's pupil without glints at the full rate")
    for saccade in (False, True):
        engine = glint_run([], saccade)
        print("  saccade %d: FITTED %d, GLINTED %d"
              % (saccade, engine.lifetime[FITTED], engine.lifetime[GLINTED]))
        assert engine.lifetime[GLINTED] == 0
        assert not any(cluster.valid for cluster in engine.clusters)


def test_two_glints_tracked():
    print("glints: two glints tracked, fitted count within 5%")
    for saccade in (False, True):
        clear = glint_run([], saccade).lifetime[FITTED]
        engine = glint_run(gen_cases.GLINTS, saccade)
        fitted = engine.lifetime[FITTED]
        print("  saccade %d: FITTED %d against %d (%+.1f%%), GLINTED %d"
              % (saccade, fitted, clear, 100.0 * (fitted - clear) / clear,
                 engine.lifetime[GLINTED]))
        assert abs(fitted - clear) <= gen_cases.GLINT_FITTED_CHANGE * clear
        for gx, gy in gen_cases.GLINTS:
            assert any(cluster.valid and abs(cluster.gx / 16 - gx) <= 1
                       and abs(cluster.gy / 16 - gy) <= 1
                       for cluster in engine.clusters), (gx, gy)


def test_acquisition_allocates_nothing():
    print("glints: a far pupil in acquisition is held, never allocated")
    case = gen_cases.Case("far")
    gen_cases.set_config(case, acquire_band=4, min_fitted=255)
    case.batches(Scene(5, Pupil(40, 40, 12), noise=0.0, glint_rate=0.0), 10,
                 gap=6)
    codes = [outcome[1] for outcome in case.model.outcomes]
    print("  codes %s, held %d" % (codes, case.model.held_events))
    assert not case.model.gate.tracking
    assert case.model.lifetime[GLINTED] == 0
    assert case.model.held_events > 0


def test_reacquire_glint_phases():
    print("reacquire: the bench's glint phases meet the allocation outcome")
    counts = gen_cases.reacquire().glint_counts
    clear_fitted, clear_glinted, clear_clusters = counts["clear"]
    fitted, glinted, clusters = counts["glints"]
    print("  FITTED %d and %d, GLINTED %d and %d"
          % (clear_fitted, fitted, clear_glinted, glinted))
    assert clear_glinted == 0 and not clear_clusters
    assert abs(fitted - clear_fitted) <= 0.05 * clear_fitted
    assert len(clusters) == 2


def test_glint_on_the_edge_is_fitted():
    print("glints: a glint on the pupil's edge is never allocated")
    edge = (round(140 + 36 * math.cos(0.2)), round(96 + 36 * math.sin(0.2)))
    clear = glint_run([], saccade=False)
    engine = glint_run([edge], saccade=False)
    print("  glint at %s: FITTED %d against %d, GLINTED %d"
          % (edge, engine.lifetime[FITTED], clear.lifetime[FITTED],
             engine.lifetime[GLINTED]))
    assert engine.lifetime[GLINTED] == 0
    assert engine.lifetime[FITTED] > clear.lifetime[FITTED]
    for conic in engine.conics[8:]:
        assert_fit_ellipse(conic, (140, 96, 36, 26))


def run_scene(case, scene, batches):
    """Offer a scene's events for a number of batches; return GLINTED per batch."""
    glinted = []
    for _ in range(batches):
        start = case.model.lifetime[GLINTED]
        case.batches(scene, 1)
        glinted.append(case.model.lifetime[GLINTED] - start)
    return glinted


def test_jump_and_size_change_end_clean():
    print("glints: a jump and a size change of a glint-free pupil end with "
          "no cluster")
    for (before, after) in (((120, 100, 10), (132, 100, 10)),
                            ((128, 96, 40), (128, 96, 10))):
        case = gen_cases.Case("transient")
        gen_cases.set_config(case, acquire=10, acquire_band=8)
        case.model.gate = GateState(True, circle_conic(*before),
                                    *window_origin(*before[:2]))
        run_scene(case, Scene(91, Pupil(*before), noise=0.0, glint_rate=0.0),
                  6)
        glinted = run_scene(case, Scene(95, Pupil(*after), noise=0.0,
                                        glint_rate=0.0), 22)
        clusters = sum(cluster.valid for cluster in case.model.clusters)
        print("  %s to %s: GLINTED per batch %s, %d clusters"
              % (before, after, glinted, clusters))
        assert not any(glinted[-4:]) and not clusters


def test_noisy_small_pupil_allocates_nothing():
    print("glints: a radius-10 pupil in 10% noise from a core reset")
    for seed in (4, 5, 6):
        case = gen_cases.Case("noisy")
        gen_cases.set_config(case, acquire=10, acquire_band=8)
        glinted = run_scene(case, Scene(seed, Pupil(114, 106, 10), noise=0.1,
                                        glint_rate=0.0), 24)
        mark = len(case.model.outcomes) - 8
        errors = gen_cases.fit_errors(case.model.outcomes[mark:],
                                      case.model.conics[mark:], 114, 106, 10)
        print("  seed %d: GLINTED in the last 8 batches %s, errors %.2f and "
              "%.2f px" % ((seed, glinted[-8:]) + errors))
        assert not any(glinted[-8:])
        assert not any(cluster.valid for cluster in case.model.clusters)
        assert max(errors) <= 1


def test_large_pupil_from_a_one_sided_reset_window():
    print("acquisition: a radius-40 pupil whose reset window holds one arc")
    for cx in (67, 189):
        case = gen_cases.Case("wide")
        glinted = run_scene(case, Scene(95, Pupil(cx, 95, 40), noise=0.0,
                                        glint_rate=0.0), 10)
        codes = [outcome[1] for outcome in case.model.outcomes]
        errors = gen_cases.fit_errors(case.model.outcomes[3:],
                                      case.model.conics[3:], cx, 95, 40)
        print("  (%d, 95): codes %s, errors %.2f and %.2f px"
              % ((cx, codes) + errors))
        assert max(errors) <= 1 and not any(glinted)
        assert codes[3:].count(0) >= 5


def test_solver_rejects_short_arcs():
    print("solver: arcs of 90 and 135 degrees are rejected or within 1 px")
    for radius, spans in ((10, (90, 135)), (25, (90, 135, 180)), (40, (90,))):
        for cx, cy in ((128, 96), (radius + 1, radius + 1)):
            for span in spans:
                for start in range(0, 360, 30):
                    code, conic = solve(arc_moments(cx, cy, radius, start,
                                                    span), 256, 32)[:2]
                    if code == 0:
                        assert_fit(conic, cx, cy, radius)


@pytest.mark.xfail(strict=True, reason="open: arcs of 135 degrees and more "
                   "are accepted off the circle at event level")
def test_event_arcs_rejected_or_within_1px():
    print("radius: the bench's arc of 135 degrees")
    for span, size, codes, errors in gen_cases.radius().arc_results:
        assert max(errors) <= gen_cases.RADIUS_TOLERANCE, (span, size, codes)


def test_smallest_radius():
    print("solver: radius 5 fits near every corner, radius 3 at the centre "
          "does not")
    for radius in (5,):
        for cx, cy in ((radius + 1, radius + 1), (254 - radius, 190 - radius),
                       (radius + 1, 190 - radius), (254 - radius, radius + 1)):
            for dx in (0, 0.25, 0.5):
                moments = circle_moments(cx + dx, cy + dx, radius)
                code, conic = solve(moments, 720, 32)[:2]
                assert code == 0, (radius, cx, cy, dx)
                assert_fit(conic, cx + dx, cy + dx, radius)
    assert solve(circle_moments(128, 96, 3), 720, 32)[0] == 2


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
    print("one_bank: strong events of the moved rows and of the pixel past "
          "the wrap")
    case = gen_cases.one_bank()
    print("  %d from the moved rows, %d from the held pixel"
          % (case.moved_strong, case.wrap_strong))
    assert case.moved_strong == 3
    assert case.wrap_strong == 0

    # Break each rule in turn, which must change the outcome
    assert gen_cases.one_bank(slot_expiry=False).moved_strong == 0
    assert gen_cases.one_bank(sweep=False).wrap_strong == 1


def test_one_bank_starved_phases():
    print("one_bank: the probes of the starved phases read stale past the wrap")
    case = gen_cases.one_bank()
    for bank in (3, 1):
        print("  bank %d: %d strong, fitted %s"
              % (bank, case.starve[bank]["strong"], case.starve[bank]["fitted"]))
    assert case.starve[3] == {"strong": 0, "surface": [150], "fitted": [18, 17]}
    assert case.starve[1] == {"strong": 0, "surface": [150], "fitted": [9, 13]}

    # Without the sweep every probe reads aliased and is held out of the fit
    starved = gen_cases.one_bank(sweep=False)
    assert starved.starve[3]["strong"] == 35
    assert starved.starve[3]["fitted"] == [0, 0]
    assert starved.starve[1]["strong"] == 22
    assert starved.starve[1]["fitted"] == [0, 0]


def test_radius_fractions():
    print("radius: fitted fractions at radius 10 and 40")
    small, large = gen_cases.radius().fractions
    print("  %.3f and %.3f" % (small, large))
    assert abs(small - large) <= 0.1 * max(small, large)


def test_small_pupil_and_empty_batch():
    print("radius: a radius-10 pupil is fitted, an empty batch is too few")
    case = gen_cases.radius()
    print("  codes %s, errors %.2f and %.2f px"
          % ((case.small_codes,) + case.small_errors))
    assert case.small_codes[2:] == [0] * (len(case.small_codes) - 2)
    assert max(case.small_errors) <= gen_cases.RADIUS_TOLERANCE
    assert all(code == 1 and fitted == 0 for code, fitted in case.empty_outcomes)
    assert 4 in case.outside_codes


def test_age_margins():
    print("cases: no read within the margin of half the wrap")
    for run in (gen_cases.idle_wrap, gen_cases.window, gen_cases.one_bank):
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
