#!/usr/bin/env python3
"""Small-pupil acquisition limits"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from scene import HEIGHT, WIDTH, Pupil, Scene  # noqa: E402

BATCHES = 30
JUDGED_BATCHES = 10
TOLERANCE = 1.0
ADVICE_BAND = 8
RADII = (11, 12, 13, 14, 15, 16, 17, 17.3, 18)
CORNER_GAP = 5
OFFSETS = range(20, 42, 2)
ROW = 96.4
WINDOW_CENTRE_X = 64


def track(cx, cy, radius, advice):
    """Run a still, clean pupil from a core reset; return (held, worst error, codes)."""
    case = gen_cases.Case("acquire_limit")
    case.settle()
    if advice:
        gen_cases.set_config(case, acquire=int(radius), acquire_band=ADVICE_BAND)
    scene = Scene(5, Pupil(cx, cy, radius), glints=(), noise=0.0, glint_rate=0.0)
    case.batches(scene, BATCHES)

    # Judge the last batches: every fit accepted and within the tolerance
    outcomes = case.model.outcomes[-JUDGED_BATCHES:]
    conics = case.model.conics[-JUDGED_BATCHES:]
    errors = []
    for outcome, conic in zip(outcomes, conics):
        if outcome[1] == 0:
            x0, y0, major, minor = gen_cases.ellipse(conic)
            errors.append(max(abs(x0 - cx), abs(y0 - cy), abs(major - radius), abs(minor - radius)))
    held = len(errors) == len(outcomes) and max(errors) <= TOLERANCE
    worst = max(errors) if errors else None
    return held, worst, [outcome[1] for outcome in outcomes]


def describe(result):
    held, worst, codes = result
    error = "none accepted" if worst is None else "worst %.2f px" % worst
    return "%s, %s, codes %s" % ("held" if held else "lost", error, codes)


def main():
    # Pupils near the corners, with the advice and with the reset values
    print("corners: pupil centred %d px plus its radius from each corner" % CORNER_GAP)
    for radius in RADII:
        distance = CORNER_GAP + radius
        for cx, cy in ((distance, HEIGHT - 1 - distance), (distance, distance),
                       (WIDTH - 1 - distance, distance),
                       (WIDTH - 1 - distance, HEIGHT - 1 - distance)):
            print("radius %4.1f at (%5.1f, %5.1f): advice %s; reset values %s"
                  % (radius, cx, cy, describe(track(cx, cy, radius, True)),
                     describe(track(cx, cy, radius, False))), flush=True)

    # Pupils left of the clamped window centre, with the advice
    print("offsets: pupil at y = %.1f, left of the window centre x = %d"
          % (ROW, WINDOW_CENTRE_X))
    for radius in RADII:
        for offset in OFFSETS:
            cx = WINDOW_CENTRE_X - offset + 0.3
            print("radius %4.1f, %4.1f px from the window centre: advice %s"
                  % (radius, WINDOW_CENTRE_X - cx, describe(track(cx, ROW, radius, True))), flush=True)


if __name__ == "__main__":
    main()
