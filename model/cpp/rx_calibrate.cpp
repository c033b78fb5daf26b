#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "ais_tx.h"
#include "rx.h"

using namespace osier;
using cd = std::complex<double>;

namespace {

const double PI = std::acos(-1.0);
constexpr int BIN = 79;
constexpr double RF = 161.975e6;
constexpr double PAIR_RATE = 102.4e6;
constexpr double LATENCY_PAIRS = 14465.0;
constexpr int TRAINING_SYMBOLS = 16;      // symbols behind w and the training level

struct Case {
    double offset_hz;
    bool noisy;
    uint64_t seed;
    double start;            // seconds
    std::vector<Cplx> channel;
    uint64_t floor = 1;
    Burst burst;
};

// Channel samples of bin 79 of antenna A, from frame 0.
void render_case(Case* c, int frames) {
    Scene scene;
    scene.seed = c->seed;
    scene.antennas[0].noisy = c->noisy;
    scene.antennas[0].noise_db = -69.0;
    Burst& b = c->burst;
    b.kind = BurstKind::ais;
    b.rf_hz = RF;
    b.level_db = c->noisy ? -92.0 : -40.0;
    b.start = c->start;
    b.offset_hz = c->offset_hz;
    b.phase = double(c->seed % 17) * 0.37;
    b.seed = c->seed;
    b.antennas = 1;
    prepare_burst(&b);
    scene.bursts.push_back(b);

    Renderer renderer(scene);
    Ddc ddc;
    Channelizer channelizer;
    Frame frame;
    DecSample sample;
    std::vector<int> x;
    const size_t chunk = 1 << 16;
    const uint64_t total = uint64_t(frames) * 4096;
    uint64_t quiet = 0;
    int quiet_frames = 0;
    for (uint64_t first = 0; first < total; first += chunk) {
        renderer.render(0, first, chunk, &x);
        for (size_t k = 0; k < chunk; k += 2) {
            if (!ddc.push_pair((first + k) / 2, x[k], x[k + 1], &sample)) continue;
            if (!channelizer.push(sample, &frame)) continue;
            c->channel.push_back(frame.bin[BIN]);
            if (frame.f >= 8 && frame.f < 40) {
                quiet += power(frame.bin[BIN]);
                ++quiet_frames;
            }
        }
    }
    c->floor = quiet_frames ? std::max<uint64_t>(1, quiet / uint64_t(quiet_frames)) : 1;
}

// Frame time of a pin time, in 1/24 of a frame
double pin_units(double seconds) { return 24.0 * (seconds * PAIR_RATE + LATENCY_PAIRS) / 2048.0; }

// DOUBLE-PRECISION ENGINE
// The steps of the bit-exact engine without rounding, on one antenna.
struct FloatRun {
    double tau = 0;
    double n0 = 0;
    std::vector<double> z;       // z[k], k = 0 unused
    double S = 0;
};

FloatRun float_engine(const Case& c, uint64_t J, double c_t, int symbols) {
    FloatRun run;
    const double scale = 16.0 / std::sqrt(double(c.floor));
    auto y = [&](uint64_t n) { return cd(c.channel[n].i, c.channel[n].q) * scale; };
    const uint64_t n0 = J + 42;
    run.n0 = double(n0);

    cd S = 0;
    for (int j = 0; j < 125; ++j) {
        const uint64_t n = n0 + uint64_t(j);
        const double disc = std::imag(y(n) * std::conj(y(n - 1)));
        S += disc * std::exp(cd(0, -2 * PI * 6 * j / 125.0));
    }
    double turn = std::arg(S) / (2 * PI);
    turn -= std::floor(turn);
    double tau = std::fmod((1.0 - turn) * 500.0 + c_t, 125.0);
    if (tau < 0) tau += 125.0;
    run.tau = tau;

    auto x = [&](int k) {
        const double t = 24.0 * double(n0) + tau + 125.0 * k;
        const double pos = t / 24.0;
        const uint64_t n = uint64_t(std::floor(pos));
        const double f = pos - double(n);
        return y(n) + (y(n + 1) - y(n)) * f;
    };
    std::vector<cd> D(size_t(symbols) + 1);
    cd previous = x(0);
    for (int k = 1; k <= symbols; ++k) {
        const cd now = x(k);
        D[size_t(k)] = now * std::conj(previous);
        previous = now;
    }
    cd u = 0;
    for (int k = 1; k <= TRAINING_SYMBOLS; ++k) u += D[size_t(k)];
    const cd w = u / std::abs(u);
    run.z.assign(size_t(symbols) + 1, 0.0);
    double total = 0;
    for (int k = 1; k <= symbols; ++k) {
        run.z[size_t(k)] = std::imag(D[size_t(k)] * std::conj(w));
        if (k <= TRAINING_SYMBOLS) total += std::fabs(run.z[size_t(k)]);
    }
    run.S = total / TRAINING_SYMBOLS;
    return run;
}

// Transmitted symbol whose centre is nearest to the middle of the interval
// of D[k], and the offset of that middle from the centre
int symbol_index(const Case& c, const FloatRun& run, int k, double* offset) {
    const double t = 24.0 * run.n0 + run.tau + 125.0 * k - 62.5;
    const double centre0 = pin_units(c.start + 0.5 / AIS_BAUD);
    const int j = int(std::lround((t - centre0) / 125.0));
    if (offset) *offset = t - (centre0 + 125.0 * j);
    return j;
}

uint64_t job_start(const Case& c) {
    // a correlation job would start 209 frames before the end of the flag
    const double flag_end = pin_units(c.start + (RAMP_BITS + 32) / AIS_BAUD) / 24.0;
    return uint64_t(std::floor(flag_end)) - 209;
}

struct Levels {
    double eye = 1e9;        // least a z / S over the data
    double mean[3] = {0, 0, 0};
    int count[3] = {0, 0, 0};
};

void measure(const Case& c, const FloatRun& run, int symbols, Levels* lv) {
    const std::vector<int>& a = c.burst.symbols;
    for (int k = 26; k < symbols; ++k) {
        const int j = symbol_index(c, run, k, nullptr);
        if (j < 1 || j + 1 >= int(a.size()) - RAMP_BITS) continue;
        const int q = (a[size_t(j - 1)] == a[size_t(j)]) + (a[size_t(j + 1)] == a[size_t(j)]);
        const double v = a[size_t(j)] * run.z[size_t(k)] / run.S;
        lv->eye = std::min(lv->eye, v);
        lv->mean[q] += std::fabs(run.z[size_t(k)]) / run.S;
        ++lv->count[q];
    }
}

}  // namespace

int main(int argc, char** argv) {
    int seeds = argc > 1 ? std::atoi(argv[1]) : 6;
    const int frames = 1700;
    std::vector<Case> cases;
    for (int noisy = 0; noisy < 2; ++noisy)
        for (double offset : {0.0, 1000.0, -1000.0})
            for (int s = 0; s < seeds; ++s) {
                Case c;
                c.offset_hz = offset;
                c.noisy = noisy;
                c.seed = uint64_t(101 + s + 17 * noisy);
                c.start = 1.0e-3 + double(s) / (seeds * AIS_BAUD) + (offset > 0 ? 0.3e-6 : 0.0);
                render_case(&c, frames);
                cases.push_back(c);
            }
    std::printf("rx_calibrate: %zu bursts of %d frames, bin %d, -40 dBFS clean and -92 dBFS against -69 dBFS noise\n",
                cases.size(), frames, BIN);

    // C_T: widest least eye over the clean bursts
    const int symbols = 200;
    double best_eye = -1e9;
    int best_ct = 0;
    for (int ct = 0; ct < 125; ++ct) {
        double eye = 0;
        int n = 0;
        for (const Case& c : cases) {
            if (c.noisy) continue;
            Levels lv;
            measure(c, float_engine(c, job_start(c), ct, symbols), symbols, &lv);
            eye += lv.eye;
            ++n;
        }
        eye /= n;
        if (eye > best_eye) {
            best_eye = eye;
            best_ct = ct;
        }
        if (ct % 5 == 0) std::printf("  C_T %3d  mean least eye %.4f\n", ct, eye);
    }
    std::printf("C_T = %d (mean least eye %.4f of the training level)\n", best_ct, best_eye);

    // R_HI and R_LO from the clean bursts at that grid
    Levels all;
    double offsets = 0, offset_count = 0;
    for (const Case& c : cases) {
        if (c.noisy) continue;
        const FloatRun run = float_engine(c, job_start(c), best_ct, symbols);
        measure(c, run, symbols, &all);
        for (int k = 26; k < symbols; ++k) {
            double off;
            symbol_index(c, run, k, &off);
            offsets += off;
            ++offset_count;
        }
    }
    double level[3];
    for (int q = 0; q < 3; ++q) level[q] = all.mean[q] / all.count[q];
    std::printf("mean |z| / S by neighbours equal: q=0 %.4f (%d), q=1 %.4f (%d), q=2 %.4f (%d)\n", level[0],
                all.count[0], level[1], all.count[1], level[2], all.count[2]);
    std::printf("R_HI = %.2f, R_LO = %.2f sixteenths\n", 16 * level[2], 16 * level[0]);
    std::printf("mean offset of the product interval from the symbol centre %.2f / 125 symbol\n", offsets / offset_count);

    // C_A: arrival of the flag's first bit against its pin time
    double error_sum[2] = {0, 0};
    int error_count[2] = {0, 0};
    for (const Case& c : cases) {
        const FloatRun run = float_engine(c, job_start(c), best_ct, symbols);
        const double t_true = pin_units(c.start + (RAMP_BITS + 24) / AIS_BAUD);
        const double centre0 = pin_units(c.start + 0.5 / AIS_BAUD);
        const double t_centre = centre0 + 125.0 * (RAMP_BITS + 24);
        const int k_f = int(std::lround((t_centre + 62.5 - 24.0 * run.n0 - run.tau) / 125.0));
        const double t = 24.0 * run.n0 + run.tau + 125.0 * k_f - 125.0;
        error_sum[c.noisy] += t - t_true;
        ++error_count[c.noisy];
    }
    const double mean_error = (error_sum[0] + error_sum[1]) / (error_count[0] + error_count[1]);
    std::printf("arrival before C_A: clean %.2f, noisy %.2f, all %.2f (1/24 frame)\n", error_sum[0] / error_count[0],
                error_sum[1] / error_count[1], mean_error);
    const int best_ca = int(std::lround(mean_error));
    std::printf("C_A = %d\n", best_ca);

    // BIT-EXACT CHECK
    rx::EngineConstants constants;
    constants.c_t = best_ct;
    constants.c_a = best_ca;
    constants.r_hi = int(std::lround(16 * level[2]));
    constants.r_lo = int(std::lround(16 * level[0]));
    double exact_sum[2] = {0, 0};
    double exact_worst = 0;
    int decoded[2] = {0, 0}, runs[2] = {0, 0};
    for (const Case& c : cases) {
        rx::EngineJob job;
        job.start = job_start(c);
        job.floor_code[0] = f16(c.floor);
        job.floor_code[1] = f16(c.floor);
        rx::EngineContext context(job, constants);
        rx::Rings rings;
        for (size_t f = 0; f < c.channel.size() && !context.finished(); ++f) {
            rx::RingWord w = rx::ring_word(c.channel[f]);
            rings.store(0, 0, f, w);
            rings.store(1, 0, f, rx::RingWord());
            rings.written = f + 1;
            context.advance(rings);
        }
        ++runs[c.noisy];
        const Bits data = byte_order(c.burst.message);
        for (const rx::MessageReport& r : context.reports()) {
            if (!r.good || r.n != int(data.size()) + 16) continue;
            bool same = true;
            for (size_t i = 0; i < data.size(); ++i) same = same && r.bits[i] == data[i];
            if (!same) continue;
            ++decoded[c.noisy];
            const double error = double(r.arrival) - pin_units(c.start + (RAMP_BITS + 24) / AIS_BAUD);
            exact_sum[c.noisy] += error;
            exact_worst = std::max(exact_worst, std::fabs(error));
            break;
        }
    }
    std::printf("bit-exact engine with C_T %d, C_A %d, R_HI %d, R_LO %d: clean %d of %d decoded, mean arrival error "
                "%.2f; noisy %d of %d, mean %.2f; worst %.2f (1/24 frame)\n",
                constants.c_t, constants.c_a, constants.r_hi, constants.r_lo, decoded[0], runs[0],
                exact_sum[0] / std::max(1, decoded[0]), decoded[1], runs[1], exact_sum[1] / std::max(1, decoded[1]),
                exact_worst);
    return 0;
}
