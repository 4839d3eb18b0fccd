"""Synthetic eye scenes"""

import math
import random

WIDTH = 256
HEIGHT = 192


class Pupil:
    def __init__(self, cx, cy, a, b=None, angle=0.0):
        self.cx = cx
        self.cy = cy
        self.a = a
        self.b = a if b is None else b
        self.angle = angle


class Scene:
    """Event source of one eye: pupil edge, glints and background noise.

    Positions move per event, so a saccade is given as a number of events.
    """

    def __init__(self, seed, pupil, glints=(), noise=0.15, glint_rate=0.08,
                 columns=(0, WIDTH - 1), word_bursts=0.0):
        self.random = random.Random(seed)
        self.pupil = pupil
        self.glints = list(glints)
        self.noise = noise
        self.glint_rate = glint_rate
        self.columns = columns
        self.word_bursts = word_bursts
        self.burst = []
        self.steps = 0
        self.velocity = (0.0, 0.0)

    def saccade(self, cx, cy, events):
        """Move the pupil centre to (cx, cy) over the next events."""
        self.steps = max(1, events)
        self.velocity = ((cx - self.pupil.cx) / self.steps,
                         (cy - self.pupil.cy) / self.steps)

    def jump(self, cx, cy):
        self.pupil.cx = cx
        self.pupil.cy = cy
        self.steps = 0
        self.velocity = (0.0, 0.0)

    def advance(self):
        if self.steps:
            self.pupil.cx += self.velocity[0]
            self.pupil.cy += self.velocity[1]
            self.steps -= 1
            if not self.steps:
                self.velocity = (0.0, 0.0)

    def edge(self):
        pupil = self.pupil
        theta = self.random.uniform(0.0, 2.0 * math.pi)
        jitter = self.random.uniform(-1.0, 1.0)
        ex = (pupil.a + jitter) * math.cos(theta)
        ey = (pupil.b + jitter) * math.sin(theta)
        cos_angle = math.cos(pupil.angle)
        sin_angle = math.sin(pupil.angle)
        x = pupil.cx + ex * cos_angle - ey * sin_angle
        y = pupil.cy + ex * sin_angle + ey * cos_angle

        # Pick the polarity from the edge motion, at random when still
        normal = (ex * cos_angle - ey * sin_angle) * self.velocity[0] \
            + (ex * sin_angle + ey * cos_angle) * self.velocity[1]
        if abs(normal) < 1e-9 or self.random.random() < 0.2:
            polarity = self.random.randrange(2)
        else:
            polarity = int(normal < 0)
        return round(x), round(y), polarity

    def background(self):
        x = self.random.randint(*self.columns)
        y = self.random.randrange(HEIGHT)
        return x, y, self.random.randrange(2)

    def start_burst(self):
        roll = self.random.random()
        if self.glints and roll < self.glint_rate:
            gx, gy = self.random.choice(self.glints)
            x = gx + self.random.randint(-1, 1)
            y = gy + self.random.randint(-1, 1)
            self.burst = [(x, y, 1)] * self.random.randint(3, 6)
            return True
        if roll < self.glint_rate + self.word_bursts:
            x, y, _ = self.background()
            length = self.random.randint(4, 12)
            self.burst = [(x, (y + 64 * self.random.randrange(3)) % HEIGHT,
                           self.random.randrange(2)) for _ in range(length)]
            return True
        return False

    def next(self):
        self.advance()
        if not self.burst:
            self.start_burst()
        if self.burst:
            x, y, polarity = self.burst.pop()
        elif self.random.random() < self.noise:
            x, y, polarity = self.background()
        else:
            x, y, polarity = self.edge()
        x = min(WIDTH - 1, max(0, x))
        y = min(HEIGHT - 1, max(0, y))
        return x, y, polarity
