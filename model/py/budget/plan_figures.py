#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

PAIR_RATE = 102.4e6
PAIR_NS = 1e9 / PAIR_RATE
FRAME_PAIRS = 2048
CHANNEL_RATE = PAIR_RATE / FRAME_PAIRS
SYMBOL_RATE = 9600.0
FRAMES_PER_EPOCH = 100_000
SLOTS_PER_EPOCH = 75
CHECKS = []


def check(ok, text):
    CHECKS.append((ok, text))


def table_path(name):
    path = os.path.join(ROOT, "rtl", "gen", name)
    if not os.path.isfile(path):
        raise SystemExit("plan_figures: table %s not found" % path)
    return path


def half_band_taps():
    with open(table_path("coeffs_pkg.sv")) as f:
        taps = [int(v) for v in re.findall(r"HB\d_TAPS = (\d+);", f.read())]
    if len(taps) != 4:
        raise SystemExit("plan_figures: half-band tables not found")
    return taps


def prototype_length():
    with open(table_path("pfb_coef.hex")) as f:
        words = [w for w in f.read().split("\n") if w and not w.startswith("//")]
    return len(words)


# CHANNEL SAMPLE TIME
# u_k[n] sums u_{k-1}[2n+1-t], so the centre tap (N_k-1)/2 puts the centre of
# u_k[n] at u_{k-1}[2n+1-(N_k-1)/2]. Unwinding four stages gives the centre in
# mixer samples, and the symmetric prototype adds (taps-1)/2 decimator samples.
def channel_sample_centre():
    offset = 0.0                                   # mixer sample = 16 n + offset
    scale = 1
    for taps in half_band_taps():
        offset = offset + scale * (1 - (taps - 1) / 2)
        scale *= 2
    # after four stages: centre of u4[n] at 16 n + offset
    proto = prototype_length()
    # frame f ends at n = 256 f + 255 and spans 4096 samples back
    centre_n = 255 - 4095 + (proto - 1) / 2        # relative to 256 f
    mixer = 16 * centre_n + offset                 # relative to 4096 f
    return mixer / 2                               # pairs, relative to 2048 f


def slot_table(frames, slots):
    starts = [math.ceil(k * frames / slots) for k in range(slots)] + [frames]
    return [starts[k + 1] - starts[k] for k in range(slots)]


def main():
    parser = argparse.ArgumentParser(description="Timing, slot, ring and export figures of the plan.")
    parser.add_argument("--export-limit", type=float, default=51.0, help="export limit in Mb/s")
    args = parser.parse_args()

    print("Channel sample time")
    centre = channel_sample_centre()
    print("  sample of frame f stands for pair 2048 f %+g (its first sample)" % centre)
    print("  that is %.3f us before the end of its frame" % ((FRAME_PAIRS - 1 - centre) * PAIR_NS / 1e3))
    check(centre == int(centre), "channel sample centre falls on a whole pair")

    print("Slots")
    lengths = slot_table(FRAMES_PER_EPOCH, SLOTS_PER_EPOCH)
    print("  real: %d slots per epoch, lengths %s (first six), sum %d frames"
          % (SLOTS_PER_EPOCH, lengths[:6], sum(lengths)))
    print("  longest %d, shortest %d frames, %.4f ms nominal"
          % (max(lengths), min(lengths), FRAMES_PER_EPOCH / SLOTS_PER_EPOCH / CHANNEL_RATE * 1e3))
    short = slot_table(192, 3)
    print("  SIM_SHORT: 3 slots of %s frames, 1PPS every 96 frames (%d pairs)" % (short, 96 * FRAME_PAIRS))
    check(sum(lengths) == FRAMES_PER_EPOCH and set(lengths) == {1333, 1334}, "slot lengths")

    print("Epoch against a free-running reference")
    for ppm in (-100, -20, 20, 100):
        frames = 2 * PAIR_RATE * (1 + ppm * 1e-6) / FRAME_PAIRS
        last = lengths[-1] + (frames - FRAMES_PER_EPOCH)
        print("  %+4d ppm: %.1f frames per epoch, last slot %.1f frames" % (ppm, frames, last))
        check(0 < last < 2048, "last slot fits the 11-bit frame field at %+d ppm" % ppm)
    window = PAIR_RATE * 1e-3
    print("  1PPS loss window 1 ms = %d pairs = %.0f frames; a +/-100 ppm reference moves a pulse by %d pairs"
          % (window, window / FRAME_PAIRS, PAIR_RATE * 100e-6))

    print("Time of arrival through one second, reference at +20 ppm")
    pairs = PAIR_RATE * (1 + 20e-6)
    for t in (0.25, 0.5, 0.999):
        q = t * pairs
        print("  t = %.3f s: scaled by the nominal 102,400,000 pairs %+.3f us late"
              % (t, (q / PAIR_RATE - t) * 1e6))
    print("  marker quantization: one pair, %.3f ns" % PAIR_NS)

    # Pulse P falls at pair phi + k T, and its marker is the first pair at or
    # after it. An arrival at 0.999 s is q pairs after marker P, and the host
    # scales q by the span of K periods over K. The scaling error alone is
    # swept over the pulse phase; the stamp's own 4.883 ns comes on top.
    period = 102402048.98
    t = 0.999
    print("  scaling error of an arrival at %.3f s, %.2f pairs a second, pulse phase swept over one pair"
          % (t, period))
    worst = {}
    for periods in (1, 16):
        high = 0.0
        for step in range(200):
            phase = step / 200.0
            first = math.ceil(phase)
            last = math.ceil(phase + periods * period)
            rate = (last - first) / periods
            q = phase + t * period - first
            error = (q / rate - q / period) * 1e9
            high = max(high, abs(error))
        worst[periods] = high
        bound = t * PAIR_NS / periods
        print("    span of %2d periods: worst %.3f ns, bound (q / N_P) * 9.766 ns / K = %.3f ns"
              % (periods, high, bound))
        check(high <= bound + 1e-3, "scaling error within the bound over %d periods" % periods)
    check(worst[1] > 9.0, "one period shows the near-one-pair shortfall")
    check(worst[16] + 4.883 < 5.5, "time of arrival at the end of a second within 5.5 ns over 16 periods")
    print("    stamp bound at the end of a second: %.2f ns with 16 periods, %.2f ns with one"
          % (4.883 + PAIR_NS / 16, 4.883 + PAIR_NS))

    print("Rings")
    depth = 1024
    samples_per_symbol = CHANNEL_RATE / SYMBOL_RATE
    lead = 40 * samples_per_symbol
    print("  %d samples = %.2f ms; %.4f samples per symbol" % (depth, depth / CHANNEL_RATE * 1e3, samples_per_symbol))
    print("  job start %.1f samples before the correlation peak" % lead)
    latency = 16
    guard = 16
    slack = depth - guard - math.ceil(lead) - latency
    print("  with %d frames of detection latency and %d of guard, a job may wait %d frames (%.2f ms) for a context"
          % (latency, guard, slack, slack / CHANNEL_RATE * 1e3))
    check(slack > 0, "ring slack positive")
    ebr = 32 * depth * 36 / (512 * 36)
    print("  32 rings of %d x 36 bits: %d EBR in 512 x 36 mode" % (depth, ebr))
    reads = 76.8e6
    need = 32 * CHANNEL_RATE
    print("  read port per antenna %.1f M words/s against %.2f M words/s for 32 contexts in real time"
          % (reads / 1e6, need / 1e6))

    print("Diversity weighting, B 5 dB stronger with its floor 10 dB higher")
    # Effective SNR of a weighted sum of one-symbol products when the
    # signal-by-noise terms dominate: (sum w S)^2 / (sum w^2 S N).
    signal = (1.0, 10 ** 0.5)
    floor = (1.0, 10.0)
    for name, weight in (("plain sum", (1.0, 1.0)), ("divided by the floor", (1.0, 0.1))):
        num = sum(w * x for w, x in zip(weight, signal)) ** 2
        den = sum(w * w * x * n for w, x, n in zip(weight, signal, floor))
        print("  %-22s %+.2f dB against antenna A alone" % (name, 10 * math.log10(num / den)))

    print("Export load, frames from preamble to gap")
    frame_extra = 8 + 14 + 20 + 8 + 4 + 12
    iq_payload = 36 + 6 * 232
    iq = 16 * CHANNEL_RATE / 232 * (iq_payload + frame_extra) * 8
    stats = 37.5 * 4 * (16 + 16 + 1024 + frame_extra) * 8
    longest = 36 + 4 * math.ceil(1280 / 32)
    messages = 37.5 * 32 * (longest + frame_extra) * 8
    status = 2 * (16 + 28 + frame_extra) * 8
    total = iq + stats + messages + status
    for name, value in (("IQ, 16 entries, both antennas", iq), ("statistics", stats),
                        ("messages, 32 per slot at the longest", messages), ("status", status),
                        ("total", total)):
        print("  %-38s %6.2f Mb/s" % (name, value / 1e6))
    check(total < args.export_limit * 1e6, "export load under %g Mb/s" % args.export_limit)

    print("PLLs")
    for name, ref, clki, fb, outs in (("core", 102.4, 1, 1, (("CLKOP", 6), ("CLKOS", 8))),
                                      ("eth", 25.0, 1, 5, (("CLKOP", 5),))):
        pfd = ref / clki
        vco = pfd * fb * outs[0][1]
        text = ", ".join("%s /%d = %.1f MHz" % (o, d, vco / d) for o, d in outs)
        print("  %s: PFD %.1f MHz, VCO %.1f MHz, %s" % (name, pfd, vco, text))
        check(3.125 <= pfd <= 400 and 400 <= vco <= 800, "%s PLL inside the PFD and VCO ranges" % name)

    print()
    bad = [t for ok, t in CHECKS if not ok]
    for t in bad:
        print("plan_figures: failed: %s" % t, file=sys.stderr)
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
