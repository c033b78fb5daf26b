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
        S += disc * cd(rx_tables::TC[j], -rx_tables::TS[j]);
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


// Job starts against job_start(), in frames: from a strong energy job through
// the training peak to energy jobs up to 8 bits late.
constexpr int JOB_SHIFTS[] = {-8, -4, 0, 4, 8, 16, 24, 32, 40};

struct ExactRun {
    bool decoded = false;
    double error = 0;        // reported arrival less the pin time, 1/24 frame
    double phi_error = 0;    // the same before tau is cut, with C_A and C_F as given
};

ExactRun exact_engine(const Case& c, uint64_t J, const rx::EngineConstants& constants) {
    rx::EngineJob job;
    job.start = J;
    job.floor_code[0] = f16(c.floor);
    job.floor_code[1] = f16(c.floor);
    rx::EngineContext context(job, constants);
    rx::Rings rings;
    for (size_t f = 0; f < c.channel.size() && !context.finished(); ++f) {
        rings.store(0, 0, f, rx::ring_word(c.channel[f]));
        rings.store(1, 0, f, rx::RingWord());
        rings.written = f + 1;
        context.advance(rings);
    }
    ExactRun run;
    const Bits data = byte_order(c.burst.message);
    const double t_true = pin_units(c.start + (RAMP_BITS + 24) / AIS_BAUD);
    for (const rx::MessageReport& r : context.reports()) {
        if (!r.good || r.n != int(data.size()) + 16) continue;
        bool same = true;
        for (size_t i = 0; i < data.size(); ++i) same = same && r.bits[i] == data[i];
        if (!same) continue;
        const int angle = context.acquisition().angle_p[r.path];
        const int64_t scaled = int64_t((65536 - angle + constants.c_f) & 0xFFFF) * 500;
        run.decoded = true;
        run.error = double(r.arrival) - t_true;
        run.phi_error = run.error + double(scaled & 0xFFFF) / 65536.0;
        break;
    }
    return run;
}

// ARRIVAL SPREAD
// Bursts through the whole receive chain, so that the burst detector opens
// the jobs: 16 AIS entries over the band, short messages at levels from
// -50 to -95 dBFS against -66 dBFS noise, carrier offsets to +/-1 kHz, on
// both antennas, A alone or B alone, with random phases and starts.

constexpr double SPREAD_NOISE_DB = -66.0;
constexpr int SPREAD_MESSAGE_BITS = 16;
constexpr int SPREAD_BURSTS_PER_ENTRY = 8;
const double SPREAD_LEVELS[] = {-50, -60, -70, -78, -84, -88, -91, -94};
const double SPREAD_OFFSETS[] = {0, 1000, -1000, 480, -900};

struct SentBurst {
    int entry = 0;
    double level = 0, offset = 0, start = 0;
    unsigned antennas = 3;
    Bits bits;
    int found = 0;
};

// In-channel SNR of a burst from the power of its channel samples: the mean
// over the 24 training bits against the mean over 128 frames that end 16
// frames before the ramp, less one.
double channel_snr(const std::vector<double>& power, double ramp_frame) {
    const long train = long(std::ceil(ramp_frame + RAMP_BITS * 50000.0 / AIS_BAUD));
    const long flag = long(std::floor(ramp_frame + (RAMP_BITS + 24) * 50000.0 / AIS_BAUD));
    const long quiet_end = long(std::floor(ramp_frame)) - 16;
    double burst = 0, noise = 0;
    for (long f = train; f < flag; ++f) burst += power[size_t(f)];
    for (long f = quiet_end - 128; f < quiet_end; ++f) noise += power[size_t(f)];
    burst /= double(flag - train);
    noise /= 128.0;
    return std::max(1e-3, burst / noise - 1.0);
}

void spread(int scenes) {
    std::printf("level_db antennas offset_hz snr_db path d error\n");
    for (int scene_number = 0; scene_number < scenes; ++scene_number) {
        Scene scene;
        scene.seed = 9001 + uint64_t(scene_number);
        for (int a = 0; a < 2; ++a) {
            scene.antennas[a].noisy = true;
            scene.antennas[a].noise_db = SPREAD_NOISE_DB;
        }
        rx::RxSettings settings;
        int bins[rx::ENTRIES];
        for (int e = 0; e < rx::ENTRIES; ++e) {
            bins[e] = e < 8 ? 40 + 9 * e + scene_number % 5 : -(30 + 11 * (e - 8)) - scene_number % 3;
            settings.map[size_t(e)] = rx::MapEntry{rx::TYPE_AIS, 0, bins[e] & 511};
        }
        std::vector<SentBurst> sent;
        const uint64_t key = stream_key(uint64_t(scene_number), 99);
        double last = 0;
        const size_t levels = sizeof SPREAD_LEVELS / sizeof SPREAD_LEVELS[0];
        const size_t offsets = sizeof SPREAD_OFFSETS / sizeof SPREAD_OFFSETS[0];
        for (int e = 0; e < rx::ENTRIES; ++e)
            for (int k = 0; k < SPREAD_BURSTS_PER_ENTRY; ++k) {
                const uint64_t index = uint64_t(e * SPREAD_BURSTS_PER_ENTRY + k);
                auto uniform = [&](int draw) { return double(prng_word(key, 4 * index + uint64_t(draw)) >> 11) * 0x1p-53; };
                Burst b;
                b.kind = BurstKind::ais;
                b.rf_hz = 160.0e6 + 25.0e3 * bins[e];
                b.level_db = SPREAD_LEVELS[(index + uint64_t(scene_number)) % levels];
                b.offset_hz = SPREAD_OFFSETS[(index / levels + uint64_t(scene_number)) % offsets];
                b.seed = 20000 + 1000 * uint64_t(scene_number) + index;
                b.phase = 2 * PI * uniform(0);
                b.antennas = 1 + unsigned(index % 3);
                b.message = ais_payload(b.seed, -1, SPREAD_MESSAGE_BITS);
                b.symbols = ais_symbols(b.message);
                b.length = double(b.symbols.size()) / AIS_BAUD;
                b.running.assign(1, 0);
                for (int v : b.symbols) b.running.push_back(b.running.back() + v);
                b.start = 30e-3 + double(k) * 32e-3 + double(e) * 1.7e-3 + 2e-3 * uniform(1);
                scene.bursts.push_back(b);
                SentBurst sb;
                sb.entry = e;
                sb.level = b.level_db;
                sb.offset = b.offset_hz;
                sb.start = b.start;
                sb.antennas = b.antennas;
                const Bits data = byte_order(b.message);
                const Bits fcs = fcs_bits(data);
                sb.bits.assign(data.begin(), data.end());
                sb.bits.insert(sb.bits.end(), fcs.begin(), fcs.end());
                sent.push_back(sb);
                last = std::max(last, b.start + b.length);
            }

        const uint64_t frames = uint64_t(last * PAIR_RATE / 2048.0) + 400;
        std::vector<double> power[rx::ENTRIES][2];
        rx::SceneFrames source(scene, 2);
        rx::RxChain chain(settings);
        chain.keep_traces = true;
        rx::SlotGrid grid(EpochPlan::sim_short());
        for (uint64_t g = 0; g < frames; ++g, source.advance()) {
            const bool up = g >= rx::FIRST_UP_FRAME;
            for (int e = 0; e < rx::ENTRIES; ++e)
                for (int a = 0; a < 2; ++a)
                    power[e][a].push_back(double(osier::power(source.next(a).bin[size_t(bins[e] & 511)])));
            chain.push_frame(g, source.next(0).bin.data(), up, source.next(1).bin.data(), up, grid.starts(g));
            for (const rx::ContextRecord& c : chain.take_contexts())
                for (const rx::MessageReport& r : c.reports) {
                    if (!r.good) continue;
                    for (SentBurst& sb : sent) {
                        if (sb.entry != c.job.entry || int(sb.bits.size()) != r.n) continue;
                        bool same = true;
                        for (int i = 0; i < r.n; ++i) same = same && int(r.bits[size_t(i)]) == sb.bits[size_t(i)];
                        if (!same) continue;
                        ++sb.found;
                        const double ramp_frame = (sb.start * PAIR_RATE + LATENCY_PAIRS) / 2048.0;
                        double snr = 0;
                        for (int a = 0; a < 2; ++a)
                            if ((r.path == 0 && r.used[a]) || r.path == a + 1) snr += channel_snr(power[c.job.entry][a], ramp_frame);
                        const double flag = pin_units(sb.start + (RAMP_BITS + 24) / AIS_BAUD);
                        std::printf("%.0f %u %.0f %.2f %d %.2f %.3f\n", sb.level, sb.antennas, sb.offset,
                                    10 * std::log10(snr), r.path, ramp_frame + RAMP_BITS * 50000.0 / AIS_BAUD -
                                    double(c.job.start + 42), double(r.arrival) - flag);
                    }
                }
        }
        int missed = 0;
        for (const SentBurst& sb : sent) missed += sb.found != 1;
        std::printf("# scene %d: %zu bursts, %d not decoded once\n", scene_number, sent.size(), missed);
        std::fflush(stdout);
    }
}
}  // namespace

int main(int argc, char** argv) {
    if (argc > 1 && std::string(argv[1]) == "spread") {
        spread(argc > 2 ? std::atoi(argv[2]) : 1);
        return 0;
    }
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

    // C_A AND C_F
    // The bit-exact engine with C_A = C_F = 0 gives x = floor(phi); phi less the
    // pin time, averaged over the clean bursts and every job start, is the
    // estimator's offset beta. C_A = ceil(beta - 1/2) and C_F = 65536 (1/2 + C_A - beta) / 500
    // then centre the cut of tau on the pin time, so that a clean arrival lies
    // within half a step of it.
    rx::EngineConstants constants;
    constants.c_t = best_ct;
    constants.c_f = 0;
    constants.c_a = 0;
    constants.r_hi = int(std::lround(16 * level[2]));
    constants.r_lo = int(std::lround(16 * level[0]));
    double phi_sum = 0;
    int phi_count = 0;
    for (const Case& c : cases)
        for (int shift : JOB_SHIFTS) {
            if (c.noisy) continue;
            const ExactRun run = exact_engine(c, job_start(c) + shift, constants);
            if (!run.decoded) continue;
            phi_sum += run.phi_error;
            ++phi_count;
        }
    const double beta = phi_sum / std::max(1, phi_count);
    constants.c_a = int(std::ceil(beta - 0.5));
    constants.c_f = int(std::lround(65536.0 * (0.5 + constants.c_a - beta) / 500.0));
    std::printf("arrival offset beta %.3f (1/24 frame) over %d clean runs: C_A = %d, C_F = %d\n", beta, phi_count,
                constants.c_a, constants.c_f);

    // BIT-EXACT CHECK
    // d is the training's first frame less n0, so a job opened by the training
    // peak has d near 0 and an energy job at high SNR up to +9.
    std::printf("bit-exact engine with C_T %d, C_F %d, C_A %d, R_HI %d, R_LO %d, arrival less pin time (1/24 frame):\n",
                constants.c_t, constants.c_f, constants.c_a, constants.r_hi, constants.r_lo);
    std::printf("  %6s  %13s  %6s %6s %6s  %13s  %6s %6s\n", "d", "clean decoded", "mean", "min", "max",
                "noisy decoded", "mean", "std");
    double worst = 0;
    int decoded[2] = {0, 0}, runs[2] = {0, 0};
    for (int shift : JOB_SHIFTS) {
        double sum[2] = {0, 0}, square[2] = {0, 0}, low = 1e9, high = -1e9, d = 0;
        int count[2] = {0, 0}, total[2] = {0, 0};
        for (const Case& c : cases) {
            const uint64_t J = job_start(c) + shift;
            d = pin_units(c.start + RAMP_BITS / AIS_BAUD) / 24.0 - double(J + 42);
            const ExactRun run = exact_engine(c, J, constants);
            ++total[c.noisy];
            if (!run.decoded) continue;
            ++count[c.noisy];
            sum[c.noisy] += run.error;
            square[c.noisy] += run.error * run.error;
            if (!c.noisy) {
                low = std::min(low, run.error);
                high = std::max(high, run.error);
                worst = std::max(worst, std::fabs(run.error));
            }
        }
        for (int k = 0; k < 2; ++k) {
            decoded[k] += count[k];
            runs[k] += total[k];
        }
        const double mean_noisy = sum[1] / std::max(1, count[1]);
        std::printf("  %6.1f  %6d of %-4d  %6.2f %6.2f %6.2f  %6d of %-4d  %6.2f %6.2f\n", std::round(d * 10) / 10,
                    count[0], total[0], sum[0] / std::max(1, count[0]), low, high, count[1], total[1], mean_noisy,
                    std::sqrt(std::max(0.0, square[1] / std::max(1, count[1]) - mean_noisy * mean_noisy)));
    }
    std::printf("clean %d of %d and noisy %d of %d decoded, worst clean arrival %.2f (1/24 frame)\n", decoded[0],
                runs[0], decoded[1], runs[1], worst);
    return 0;
}
