#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "ais_tx.h"
#include "osier_model.h"

namespace rxbench {

using Bins = std::array<osier::Cplx, osier::FFT_SIZE>;

// CHANNEL FRAMES FROM THE BIT-EXACT CHAIN
// Frame f of antenna a is bins[a][f], counted from pair 0 of the scene.
struct ChannelRun {
    std::vector<Bins> bins[2];
};

inline void render_channels(const osier::Scene& scene, uint64_t frames, ChannelRun* run) {
    const osier::Renderer renderer(scene);
    const uint64_t chunk = 2048 * 8;
    std::vector<int> adc;
    auto frame = std::make_unique<osier::Frame>();
    for (int a = 0; a < 2; ++a) {
        osier::Ddc ddc;
        osier::Channelizer channelizer;
        run->bins[a].clear();
        run->bins[a].reserve(frames);
        for (uint64_t first = 0; run->bins[a].size() < frames; first += chunk) {
            renderer.render(a, 2 * first, 2 * chunk, &adc);
            for (uint64_t k = 0; k < chunk && run->bins[a].size() < frames; ++k) {
                osier::DecSample d;
                if (ddc.push_pair(first + k, adc[2 * k], adc[2 * k + 1], &d) && channelizer.push(d, frame.get()))
                    run->bins[a].push_back(frame->bin);
            }
        }
    }
}

// An AIS burst of the generator at bin b of the default NCO word
inline osier::Burst ais_burst(int bin, double level_db, double start_s, uint64_t seed, double offset_hz = 0.0) {
    osier::Burst b;
    b.kind = osier::BurstKind::ais;
    b.rf_hz = 160.0e6 + 25.0e3 * bin;
    b.level_db = level_db;
    b.start = start_s;
    b.offset_hz = offset_hz;
    b.seed = seed;
    osier::prepare_burst(&b);
    return b;
}

// Seconds at which the sample of model frame f is centred on the ADC time line
inline double frame_time(double frame) { return (2048.0 * frame - 14465.0) / 102.4e6; }

// CLOCKS
// dsp_clk 102.4 MHz and det_clk 76.8 MHz from one reference: half periods
// of 3 and 4 steps of 1/614.4 MHz. The callbacks run after the rising edge
// of their clock and set the inputs for the next one.
template <class Dut>
struct TwoClocks {
    Dut* dut = nullptr;
    uint64_t step = 0;
    uint64_t dsp_cycle = 0, det_cycle = 0;
    std::function<void()> on_dsp, on_det;

    void advance() {
        if (step == 0) {
            dut->dsp_clk = 0;
            dut->det_clk = 0;
            dut->eval();
        }
        for (;;) {
            ++step;
            const bool dsp_change = step % 3 == 0, det_change = step % 4 == 0;
            if (!dsp_change && !det_change) continue;
            const bool dsp_level = (step / 3) & 1, det_level = (step / 4) & 1;
            const bool dsp_rise = dsp_change && dsp_level, det_rise = det_change && det_level;
            dut->dsp_clk = dsp_level;
            dut->det_clk = det_level;
            dut->eval();
            if (dsp_rise) {
                ++dsp_cycle;
                if (on_dsp) on_dsp();
            }
            if (det_rise) {
                ++det_cycle;
                if (on_det) on_det();
            }
            if (dsp_rise || det_rise) {
                dut->eval();
                return;
            }
        }
    }

    void run_dsp(uint64_t cycles) {
        const uint64_t end = dsp_cycle + cycles;
        while (dsp_cycle < end) advance();
    }
};

// CHANNELIZER STREAMS
// Both antennas' streams as the channelizer gives them: one word every 4
// cycles in bit-reversed bin order, 512 words a frame of 2,048 cycles, B two
// cycles after A. The source returns the bins of a frame and its up flag.
struct ChannelDriver {
    uint64_t cycle = 0;                  // dsp cycles since the stream started
    uint64_t first_frame = 0;            // source frame of the first stream frame
    uint32_t tag_offset = 0;             // frame tag = (frame + tag_offset) mod 2**24
    bool running = false;
    std::function<const Bins*(uint64_t frame, int antenna, bool* up)> source;

    uint64_t frame() const { return first_frame + cycle / 2048; }
    unsigned phase() const { return unsigned(cycle % 2048); }
    uint32_t tag(uint64_t frame) const { return uint32_t(frame + tag_offset) & 0xFFFFFF; }

    template <class Dut>
    void drive(Dut* d) {
        d->a_valid = 0;
        d->b_valid = 0;
        if (!running) return;
        const uint64_t f = frame();
        const unsigned p = phase();
        if (p % 2 == 0) {
            const int antenna = (p % 4) / 2;
            const unsigned j = p / 4;
            const unsigned bin = osier::bitrev9(j);
            bool up = true;
            const Bins* bins = source(f, antenna, &up);
            const osier::Cplx c = (*bins)[bin];
            if (antenna == 0) {
                d->a_valid = 1;
                d->a_bin = bin;
                d->a_i = uint32_t(c.i) & 0x3FFFFF;
                d->a_q = uint32_t(c.q) & 0x3FFFFF;
                d->a_frame = tag(f);
                d->a_first = j == 0;
                d->a_up = up;
            } else {
                d->b_valid = 1;
                d->b_bin = bin;
                d->b_i = uint32_t(c.i) & 0x3FFFFF;
                d->b_q = uint32_t(c.q) & 0x3FFFFF;
                d->b_frame = tag(f);
                d->b_first = j == 0;
                d->b_up = up;
            }
        }
        ++cycle;
    }
};

// REPORTING
struct Failures {
    long count = 0;
    int shown = 12;
    void add(const std::string& what) {
        if (count < shown) printf("FAIL %s\n", what.c_str());
        ++count;
    }
};

}  // namespace rxbench
