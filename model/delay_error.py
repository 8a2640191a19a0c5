#!/usr/bin/env python3
"""Error of the parabolic and the quantized focusing delay against the exact delay."""

import argparse
import math
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import katsura_model as model
import sonar

MAX_SAMPLES = 4096
BANDS = [(0.5, 1.0), (1.0, 2.0), (2.0, 5.0), (5.0, 10.0), (10.0, 20.0), (20.0, 50.0)]


def quantized_tau(words, d0_register, m):
    """tau of every (beam, element) at range m, as the delay generator forms it, in samples."""
    v = numpy.arange(model.ELEMENTS, dtype=numpy.int64) * 2 - 47
    steer = numpy.array([model.signed(words[b], 16) for b in range(model.BEAMS)], dtype=numpy.int64)
    focus = numpy.array([model.signed(words[64 + b], 16) for b in range(model.BEAMS)], dtype=numpy.int64)
    rho = words[128 + model.zone(m)] & 0xFFFF
    product = (focus * rho) >> 8
    value = (steer[:, None] * v[None, :] * 4 + ((product[:, None] * (v * v)[None, :]) >> 7)
             + model.signed(d0_register, 16) * 256)
    return value / 65536.0


def float_tau(geometry, m, kind):
    r = geometry.range_at(m)
    if kind == "zone":
        r = geometry.range_ref / geometry.zone_rho(model.zone(m))
    x = numpy.array([geometry.x(e) for e in range(model.ELEMENTS)])
    theta = numpy.array(geometry.angles)[:, None]
    scale = sonar.SAMPLE_RATE / sonar.SOUND_SPEED
    if kind == "exact":
        path = numpy.sqrt(r * r - 2.0 * r * x[None, :] * numpy.sin(theta) + x[None, :] ** 2)
        return geometry.d0 - (path - r) * scale
    return geometry.d0 + (x[None, :] * numpy.sin(theta) - x[None, :] ** 2 * numpy.cos(theta) ** 2 / (2.0 * r)) * scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kappa", type=float, default=2.0, help="carrier over sample rate")
    parser.add_argument("--near", type=float, default=1.0, help="near end of the focused range (m)")
    args = parser.parse_args()

    geometry = sonar.ArrayGeometry(kappa=args.kappa, range_start=0.0, d0=6.0, range_near=args.near)
    words = geometry.table()
    d0_register = geometry.d0_register

    # Check the vector form against the model at a few points
    for e, b, m in ((0, 0, 100), (47, 63, 4095), (20, 31, 700)):
        assert quantized_tau(words, d0_register, m)[b, e] * 65536 == model.tau(e, b, m, words, d0_register)

    rows = []
    for low, high in BANDS:
        parabolic = 0.0
        zoned = 0.0
        quantized = 0.0
        for m in range(MAX_SAMPLES):
            r = geometry.range_at(m)
            if not low <= r < high:
                continue
            exact = float_tau(geometry, m, "exact")
            parabolic = max(parabolic, float(numpy.abs(float_tau(geometry, m, "parabolic") - exact).max()))
            zoned = max(zoned, float(numpy.abs(float_tau(geometry, m, "zone") - exact).max()))
            quantized = max(quantized, float(numpy.abs(quantized_tau(words, d0_register, m) - exact).max()))
        rows.append((low, min(high, geometry.range_at(MAX_SAMPLES - 1)), parabolic, zoned, quantized))

    print("Array of 48 elements at %.2f mm pitch, beams -45 to +45 degrees, KAPPA %.4f, reference range %.4f m"
          % (geometry.pitch * 1e3, geometry.kappa_register / 4096.0, geometry.range_ref))
    print("Largest |tau - exact| in samples over elements and beams. The zoned delay is the parabolic")
    print("form with the inverse range of the 32-sample zone; the quantized delay is the one the")
    print("delay generator forms. The phase error is KAPPA times the quantized delay error.")
    print()
    print("%-14s %11s %11s %11s %12s" % ("range (m)", "parabolic", "zoned", "quantized", "phase (deg)"))
    for low, high, parabolic, zoned, quantized in rows:
        note = "  below the focused range" if high <= args.near else ""
        print("%5.1f to %5.1f %11.4f %11.4f %11.4f %12.1f%s"
              % (low, high, parabolic, zoned, quantized, quantized * args.kappa * 360.0, note))
    focused = [row for row in rows if row[0] >= args.near]
    worst = [max(row[column] for row in focused) for column in (2, 3, 4)]
    print()
    print("from %.1f m: parabolic %.4f, zoned %.4f, quantized %.4f samples (%.1f degrees)"
          % (args.near, worst[0], worst[1], worst[2], worst[2] * args.kappa * 360.0))


if __name__ == "__main__":
    main()
