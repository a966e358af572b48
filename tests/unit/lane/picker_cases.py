#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from prach_model.engine import PASS8_ORDER, accumulate  # noqa: E402
from prach_model.hexfile import write_hex  # noqa: E402
from prach_model.picker import pick  # noqa: E402

BOUNDARIES = (0, 63, 64, 127, 128, 191, 192, 255)


def boundary_ties(generator):
    power = generator.integers(0, 4, 256)
    for lag in BOUNDARIES:
        for step in (-2, -1, 0, 1, 2):
            power[(lag + step) % 256] = generator.choice([90, 95, 100, 100, 100])
    return power


def single_boundary(lag):
    power = np.full(256, 10)
    power[lag] = 500
    return power


def plateau(generator):
    power = generator.integers(0, 50, 256)
    for lag in (62, 63, 64, 65, 190, 191, 192, 254, 255, 0, 1):
        power[lag] = 700
    return power


def ramp():
    return np.arange(256) * 3 + 1


def strong_neighbours():
    # 139 of 256 bins occupied: a peak one lag away keeps 0.34 of its power
    lags = np.arange(256)
    power = np.zeros(256)
    for centre, height in ((100, 1.0), (180, 0.9), (40, 0.25)):
        distance = (lags - centre + 128) % 256 - 128
        with np.errstate(invalid="ignore", divide="ignore"):
            shape = np.sin(139 * np.pi * distance / 256) / (139 * np.sin(np.pi * distance / 256))
        shape[distance == 0] = 1.0
        power += height * shape ** 2
    return np.round(power * (1 << 24)).astype(np.int64)


# powers that the engine's own outputs seldom give: maxima on quarter
# boundaries, ties, plateaus, saturation and fewer maxima than PEAKS
def occasions(generator):
    yield [(0, np.zeros(256, dtype=np.int64), False), (0, boundary_ties(generator), True)]
    for offset in (1, 63, 64, 200):
        yield [(offset, np.zeros(256, dtype=np.int64), False), (offset, boundary_ties(generator), True)]
    for lag in BOUNDARIES:
        yield [(17, np.zeros(256, dtype=np.int64), False), (17, single_boundary(lag), True)]
    yield [(5, np.zeros(256, dtype=np.int64), False), (5, plateau(generator), True)]
    yield [(0, np.full(256, 7), False), (128, np.full(256, 7), True)]
    yield [(9, np.zeros(256, dtype=np.int64), False), (9, ramp(), True)]
    yield [(0, np.zeros(256, dtype=np.int64), False), (0, strong_neighbours(), True)]
    large = generator.integers(3 << 30, 1 << 32, 256)
    yield [(0, large, False), (128, large, False), (77, generator.integers(0, 1 << 32, 256), True)]
    yield [(0, generator.integers(0, 1 << 26, 256), False), (128, generator.integers(0, 1 << 26, 256), True),
           (0, generator.integers(0, 1 << 26, 256), False), (128, generator.integers(0, 1 << 26, 256), True)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--peaks", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    generator = np.random.default_rng(2024)
    accumulator = np.zeros(256, dtype=np.int64)
    commands = []
    index = 0
    for occasion in occasions(generator):
        for number, (offset, power, picking) in enumerate(occasion):
            power = np.asarray(power, dtype=np.int64)
            first = number == 0
            accumulator = accumulate(accumulator, power, offset, first)
            folder = arguments.out / f"seg{index:02d}"
            folder.mkdir(parents=True, exist_ok=True)
            write_hex(folder / "outputs.hex", [(lag, int(power[lag])) for lag in PASS8_ORDER], 2)
            write_hex(folder / "acc_out.hex", accumulator)
            write_hex(folder / "peaks.hex", pick(accumulator, arguments.peaks) if picking else [])
            commands.append((0, 0, offset, 1, int(first), int(picking)))
            index += 1
    write_hex(arguments.out / "segments.hex", commands, 6)
    print(f"{index} segments with injected powers in {arguments.out}")


if __name__ == "__main__":
    main()
