#include <algorithm>
#include <array>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <mutex>
#include <random>
#include <string>
#include <thread>
#include <vector>

#include "Vrx_full_dut.h"
#include "ais_tx.h"
#include "rx.h"
#include "verilated.h"

using namespace osier;

namespace {

// SETTINGS
struct Options {
    int slots = 75;              // loaded slots
    int first_slot = 2;          // first loaded slot, after the first floors
    double level = -80.0;        // dBFS of every burst
    int threads = 4;             // channel generation
    int verilator_threads = 1;
    uint64_t seed = 7;
    bool model_only = false;
    std::string plant;           // seam, counter or packet: a deliberate fault
    std::string channels;        // file that keeps the channel samples between runs
    long progress = 5000;        // frames between progress lines
};

constexpr int ENTRIES = 16;
constexpr int FIRST_BIN = 64;
constexpr double SLOT_SECONDS = 2.0 / 75.0;
constexpr double SPREAD_SECONDS = 40.0 * 1852.0 / 299792458.0;   // 40 nautical miles
constexpr int WARM_FRAMES = 24;                                   // channelizer history and decimator
constexpr int SEAM_FRAMES = 2;

int entry_bin(int e) { return FIRST_BIN + 2 * e; }

// Pin time of the sample at the centre of model frame f
double frame_time(double f) { return (2048.0 * f - 14465.0) / 102.4e6; }

// SCENE
struct Sent {
    int entry = 0;
    int slot = 0;
    double start = 0;            // seconds from ADC sample 0 to the first ramp bit
    double offset = 0;           // carrier offset, Hz
    Bits bits;
};

Scene full_load_scene(const Options& o, std::vector<Sent>* sent, const EpochPlan& plan) {
    Scene scene;
    scene.seed = o.seed;
    scene.antennas[0].noisy = true;
    scene.antennas[0].noise_db = -69.0;
    scene.antennas[1].noisy = true;
    scene.antennas[1].noise_db = -69.0;
    scene.antennas[1].gain_db = -2.0;
    scene.antennas[1].delay = 20e-9;

    std::mt19937_64 random(o.seed);
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    for (int k = o.first_slot; k < o.first_slot + o.slots; ++k) {
        const uint64_t slot_frame = slot_offset(plan, uint32_t(k % plan.slots_per_epoch)) +
                                    uint64_t(k / plan.slots_per_epoch) * plan.frames_per_epoch;
        const double t0 = frame_time(double(slot_frame));
        for (int e = 0; e < ENTRIES; ++e) {
            Burst b;
            b.kind = BurstKind::ais;
            b.rf_hz = 160.0e6 + 25.0e3 * entry_bin(e);
            b.level_db = o.level;
            b.start = t0 + SPREAD_SECONDS * unit(random);
            b.offset_hz = -1000.0 + 2000.0 * unit(random);
            b.phase = 6.283 * unit(random);
            b.seed = 1000 * uint64_t(k) + uint64_t(e);
            b.antennas = 3;
            prepare_burst(&b);
            scene.bursts.push_back(b);

            Sent s;
            s.entry = e;
            s.slot = k;
            s.start = b.start;
            s.offset = b.offset_hz;
            Bits data = byte_order(b.message);
            const Bits fcs = fcs_bits(data);
            data.insert(data.end(), fcs.begin(), fcs.end());
            s.bits = data;
            sent->push_back(s);
        }
    }
    return scene;
}

// CHANNEL SAMPLES
// The 16 mapped bins of both antennas for every frame, generated in chunks
// of frames on several threads. A chunk starts its decimator and channelizer
// WARM_FRAMES early, which fills every history with the samples a run from
// pair 0 would hold, and repeats the last SEAM_FRAMES of the chunk before it
// so that the seams can be compared.
struct Channels {
    uint64_t frames = 0;
    std::vector<Cplx> bins[2];   // frame * ENTRIES + entry
    const Cplx* at(int a, uint64_t f) const { return &bins[a][f * ENTRIES]; }
};

bool generate(const Scene& scene, uint64_t frames, int threads, bool plant_seam, Channels* out, std::string* error) {
    out->frames = frames;
    for (auto& b : out->bins) b.assign(frames * ENTRIES, Cplx());
    const Renderer renderer(scene);
    const uint64_t chunks = uint64_t(std::max(1, threads)) * 4;
    const uint64_t size = (frames + chunks - 1) / chunks;
    std::vector<std::vector<Cplx>> seams(chunks * 2);
    std::vector<int> failed(chunks, 0);

    auto work = [&](uint64_t c) {
        const uint64_t first = c * size, last = std::min(frames, first + size);
        if (first >= last) return;
        const uint64_t from = first > uint64_t(WARM_FRAMES) ? first - WARM_FRAMES : 0;
        for (int a = 0; a < 2; ++a) {
            Ddc ddc;
            Channelizer channelizer;
            auto frame = std::make_unique<Frame>();
            std::vector<int> adc;
            for (uint64_t g = from; g < last; ++g) {
                renderer.render(a, 4096 * g, 4096, &adc);
                bool got = false;
                for (uint64_t k = 0; k < 2048; ++k) {
                    DecSample d;
                    if (ddc.push_pair(2048 * g + k, adc[2 * k], adc[2 * k + 1], &d) && channelizer.push(d, frame.get()))
                        got = true;
                }
                if (!got || frame->f != g) {
                    failed[c] = 1;
                    return;
                }
                Cplx* dest = nullptr;
                if (g >= first) {
                    dest = &out->bins[a][g * ENTRIES];
                } else if (c > 0 && g + SEAM_FRAMES >= first) {
                    seams[2 * c + a].resize(SEAM_FRAMES * ENTRIES);
                    dest = &seams[2 * c + a][(g + SEAM_FRAMES - first) * ENTRIES];
                }
                if (dest)
                    for (int e = 0; e < ENTRIES; ++e) dest[e] = frame->bin[size_t(entry_bin(e))];
                if (plant_seam && dest && g + 1 == last && c == 0) dest[0].i ^= 1;
            }
        }
    };

    std::vector<std::thread> pool;
    uint64_t next = 0;
    std::mutex lock;
    for (int t = 0; t < std::max(1, threads); ++t)
        pool.emplace_back([&]() {
            for (;;) {
                uint64_t c;
                {
                    std::lock_guard<std::mutex> hold(lock);
                    c = next++;
                }
                if (c >= chunks) return;
                work(c);
            }
        });
    for (auto& t : pool) t.join();

    for (uint64_t c = 0; c < chunks; ++c) {
        if (failed[c]) {
            *error = "channel frames out of step in chunk " + std::to_string(c);
            return false;
        }
        const uint64_t first = c * size;
        if (c == 0 || first >= frames || first < uint64_t(SEAM_FRAMES) + WARM_FRAMES) continue;
        for (int a = 0; a < 2; ++a)
            for (int k = 0; k < SEAM_FRAMES * ENTRIES; ++k) {
                const Cplx& x = seams[2 * c + a][size_t(k)];
                const Cplx& y = out->bins[a][(first - SEAM_FRAMES) * ENTRIES + size_t(k)];
                if (x.i != y.i || x.q != y.q) {
                    *error = "chunk " + std::to_string(c) + " differs from the chunk before at frame " +
                             std::to_string(first - SEAM_FRAMES + uint64_t(k) / ENTRIES);
                    return false;
                }
            }
    }
    return true;
}

// The channel file holds a header of the scene's options and frame count,
// then both antennas' samples as int32 pairs.
struct ChannelHeader {
    char magic[8] = {'O', 'S', 'R', 'X', 'C', 'H', '1', 0};
    double level = 0;
    int32_t slots = 0, first_slot = 0;
    uint64_t seed = 0, frames = 0;
};

ChannelHeader channel_header(const Options& o, uint64_t frames) {
    ChannelHeader h;
    h.level = o.level;
    h.slots = o.slots;
    h.first_slot = o.first_slot;
    h.seed = o.seed;
    h.frames = frames;
    return h;
}

bool load_channels(const std::string& path, const ChannelHeader& want, Channels* out) {
    std::FILE* file = std::fopen(path.c_str(), "rb");
    if (!file) return false;
    ChannelHeader h;
    bool ok = std::fread(&h, sizeof h, 1, file) == 1 && std::memcmp(h.magic, want.magic, 8) == 0 &&
              h.level == want.level && h.slots == want.slots && h.first_slot == want.first_slot &&
              h.seed == want.seed && h.frames == want.frames;
    out->frames = want.frames;
    for (auto& b : out->bins) {
        b.assign(want.frames * ENTRIES, Cplx());
        ok = ok && std::fread(b.data(), sizeof(Cplx), b.size(), file) == b.size();
    }
    std::fclose(file);
    return ok;
}

bool save_channels(const std::string& path, const ChannelHeader& h, const Channels& channels) {
    std::FILE* file = std::fopen(path.c_str(), "wb");
    if (!file) return false;
    bool ok = std::fwrite(&h, sizeof h, 1, file) == 1;
    for (auto& b : channels.bins) ok = ok && std::fwrite(b.data(), sizeof(Cplx), b.size(), file) == b.size();
    return std::fclose(file) == 0 && ok;
}

// PACKETS
std::string describe(const rx::Packet& w) {
    char text[256];
    if (w.empty()) return "empty packet";
    if ((w[0] >> 24) == 1 && w.size() >= 8)
        std::snprintf(text, sizeof text, "msg entry %u bin %u status 0x%02x n %u pair %u fraction %u (%zu words)",
                      (w[3] >> 16) & 255, w[3] & 511, w[3] >> 24, w[6] & 0xFFFF, w[5], w[6] >> 24, w.size());
    else if ((w[0] >> 24) == 2 && w.size() >= 8)
        std::snprintf(text, sizeof text, "iq entry %u bin %u flags 0x%02x burst %u index %u m %u", (w[3] >> 16) & 255,
                      w[3] & 511, w[3] >> 24, w[4] >> 16, w[4] & 0xFFFF, w[7] & 0xFFFF);
    else
        std::snprintf(text, sizeof text, "descriptor %08x, %zu words", w[0], w.size());
    return text;
}

struct Decoded {
    int good = 0;                // bursts with a good message carrying their bits
    int repeated = 0;            // bursts reported more than once
    int other_good = 0;          // good messages matching no burst
    int failed = 0;              // failed-frame packets
    std::vector<const Sent*> missed;
};

Decoded score(const std::vector<rx::Packet>& packets, const std::vector<Sent>& sent) {
    std::map<std::pair<int, Bits>, int> reported;
    Decoded d;
    for (const rx::Packet& w : packets) {
        if (w.size() < 8 || (w[0] >> 24) != 1) continue;
        if (!((w[3] >> 24) & 1)) {
            ++d.failed;
            continue;
        }
        const int n = int(w[6] & 0xFFFF);
        Bits bits;
        for (int i = 0; i < n && 8 + size_t(i / 32) < w.size(); ++i) bits.push_back(int((w[8 + i / 32] >> (31 - i % 32)) & 1));
        ++reported[{int((w[3] >> 16) & 255), bits}];
    }
    int matched = 0;
    for (const Sent& s : sent) {
        auto it = reported.find({s.entry, s.bits});
        if (it == reported.end()) {
            d.missed.push_back(&s);
            continue;
        }
        ++d.good;
        d.repeated += it->second > 1;
        matched += it->second;
    }
    int total = 0;
    for (auto& r : reported) total += r.second;
    d.other_good = total - matched;
    return d;
}

// RTL RUN
struct RtlResult {
    std::vector<rx::Packet> packets;
    uint32_t counters[7] = {};   // DROPPED_JOBS, JOBS, FRAMES_GOOD, FRAMES_FAILED, CUT_JOBS, NO_FLAG, IQ_JOBS
    uint32_t fifo_drops = 0;
    bool ok = true;
    std::string error;
    double seconds = 0;
};

const uint16_t COUNTER_ADDR[7] = {0x1011, 0x1013, 0x1014, 0x1015, 0x1016, 0x1017, 0x1019};
const char* COUNTER_NAME[7] = {"DROPPED_JOBS", "JOBS", "FRAMES_GOOD", "FRAMES_FAILED", "CUT_JOBS", "NO_FLAG", "IQ_JOBS"};

class Bench {
public:
    Bench(const Channels& channels, const std::vector<uint64_t>& slots, const rx::Map& map, const Options& o)
        : channels_(channels), slots_(slots), map_(map), options_(o) {
        dut_ = std::make_unique<Vrx_full_dut>();
    }

    RtlResult run(uint64_t frames) {
        RtlResult result;
        const auto begin = std::chrono::steady_clock::now();
        auto last_report = begin;

        // RESET
        dut_->dsp_rst = 1;
        dut_->det_rst = 1;
        idle_inputs();
        for (int k = 0; k < 64; ++k) tick();
        dut_->dsp_rst = 0;
        dut_->det_rst = 0;
        for (int k = 0; k < 600; ++k) tick();

        // MAP AND THRESHOLDS ON BOTH SIDES
        for (int e = 0; e < ENTRIES; ++e) {
            const uint32_t value = map_[size_t(e)].value();
            if (!write_copy(uint16_t(0x1000 + e), value) || !write_det(uint16_t(0x1000 + e), value)) {
                result.ok = false;
                result.error = "map write to entry " + std::to_string(e) + " not acknowledged";
                return result;
            }
        }
        for (int k = 0; k < 600; ++k) tick();

        // FRAMES
        streaming_ = true;
        uint64_t shown = 0;
        while (stream_cycle_ < frames * 2048) {
            tick();
            const uint64_t f = stream_cycle_ / 2048;
            if (options_.progress > 0 && f >= shown + uint64_t(options_.progress)) {
                shown = f;
                const auto now = std::chrono::steady_clock::now();
                const double total = std::chrono::duration<double>(now - begin).count();
                const double step = std::chrono::duration<double>(now - last_report).count();
                last_report = now;
                std::fprintf(stderr, "rtl frame %llu of %llu, %.0f s, %.0f dsp cycles/s, %zu packets\n",
                             (unsigned long long)f, (unsigned long long)frames, total,
                             double(options_.progress) * 2048.0 / step, packets_.size());
            }
        }
        streaming_ = false;

        // DRAIN, then the counters
        for (uint64_t k = 0; k < 40 * 2048; ++k) tick();
        for (int c = 0; c < 7; ++c) {
            uint32_t value = 0;
            if (!read_det(COUNTER_ADDR[c], &value)) {
                result.ok = false;
                result.error = std::string("read of ") + COUNTER_NAME[c] + " not acknowledged";
            }
            result.counters[c] = value;
        }
        result.fifo_drops = dut_->fifo_drops;
        if (!current_.empty()) {
            result.ok = false;
            result.error = "export stream ends inside a packet";
        }
        result.packets = packets_;
        result.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
        return result;
    }

private:
    void idle_inputs() {
        dut_->a_valid = 0;
        dut_->b_valid = 0;
        dut_->copy_req = 0;
        dut_->copy_ack = 0;
        dut_->bus_req = 0;
        dut_->bus_write = 0;
        dut_->slot_start = 0;
    }

    // One step of the 614.4 MHz grid that carries both clocks: dsp_clk
    // toggles every 3 steps, det_clk every 4.
    void tick() {
        for (;;) {
            ++step_;
            const bool dsp_change = step_ % 3 == 0, det_change = step_ % 4 == 0;
            if (!dsp_change && !det_change) continue;
            const bool dsp_level = (step_ / 3) & 1, det_level = (step_ / 4) & 1;
            const bool dsp_rise = dsp_change && dsp_level, det_rise = det_change && det_level;
            dut_->dsp_clk = dsp_level;
            dut_->det_clk = det_level;
            dut_->eval();
            if (det_rise) on_det();
            if (dsp_rise) {
                on_dsp();
                dut_->eval();
                return;
            }
            if (det_rise) dut_->eval();
        }
    }

    void on_dsp() {
        dut_->copy_req = 0;
        dut_->copy_ack = 0;
        if (copy_step_ > 0) {
            if (copy_step_ == 3) dut_->copy_ack = 1;
            if (++copy_step_ == 5) copy_step_ = 0;
        }
        if (copy_start_) {
            dut_->copy_req = 1;
            dut_->copy_addr = copy_addr_;
            dut_->copy_wdata = copy_data_;
            copy_start_ = false;
            copy_step_ = 1;
        }

        dut_->a_valid = 0;
        dut_->b_valid = 0;
        if (!streaming_) return;
        const uint64_t f = stream_cycle_ / 2048;
        const unsigned phase = unsigned(stream_cycle_ % 2048);

        // slot start shown until four frames after it, as the time base does
        while (next_slot_ + 1 < slots_.size() && slots_[next_slot_] + 4 <= f) ++next_slot_;
        dut_->slot_start = uint32_t(slots_[next_slot_]) & 0xFFFFFF;
        if (phase % 2 == 0) {
            const int antenna = (phase % 4) / 2;
            const unsigned j = phase / 4;
            const unsigned bin = bitrev9(j);
            const bool up = f >= rx::FIRST_UP_FRAME;
            Cplx c;
            for (int e = 0; e < ENTRIES; ++e)
                if (entry_bin(e) == int(bin)) c = channels_.at(antenna, f)[e];
            if (antenna == 0) {
                dut_->a_valid = 1;
                dut_->a_bin = bin;
                dut_->a_i = uint32_t(c.i) & 0x3FFFFF;
                dut_->a_q = uint32_t(c.q) & 0x3FFFFF;
                dut_->a_frame = uint32_t(f) & 0xFFFFFF;
                dut_->a_first = j == 0;
                dut_->a_up = up;
            } else {
                dut_->b_valid = 1;
                dut_->b_bin = bin;
                dut_->b_i = uint32_t(c.i) & 0x3FFFFF;
                dut_->b_q = uint32_t(c.q) & 0x3FFFFF;
                dut_->b_frame = uint32_t(f) & 0xFFFFFF;
                dut_->b_first = j == 0;
                dut_->b_up = up;
            }
        }
        ++stream_cycle_;
    }

    void on_det() {
        if (dut_->export_valid) {
            current_.push_back(dut_->export_data);
            if (dut_->export_last) {
                packets_.push_back(current_);
                current_.clear();
            }
        }
        if (dut_->bus_ack) {
            bus_acked_ = true;
            bus_value_ = dut_->bus_rdata;
            bus_error_ = dut_->bus_err;
        }
        dut_->bus_req = 0;
        if (bus_start_) {
            dut_->bus_req = 1;
            dut_->bus_addr = bus_addr_;
            dut_->bus_write = bus_write_;
            dut_->bus_wdata = bus_data_;
            bus_start_ = false;
        }
    }

    bool write_copy(uint16_t addr, uint32_t value) {
        copy_addr_ = addr;
        copy_data_ = value;
        copy_start_ = true;
        for (int k = 0; k < 20; ++k) tick();
        return copy_step_ == 0 && !copy_start_;
    }

    bool access_det(uint16_t addr, bool write, uint32_t data, uint32_t* value) {
        bus_addr_ = addr;
        bus_write_ = write;
        bus_data_ = data;
        bus_start_ = true;
        bus_acked_ = false;
        for (int k = 0; k < 400 && !bus_acked_; ++k) tick();
        for (int k = 0; k < 8; ++k) tick();
        if (value) *value = bus_value_;
        return bus_acked_ && !bus_error_;
    }
    bool write_det(uint16_t addr, uint32_t value) { return access_det(addr, true, value, nullptr); }
    bool read_det(uint16_t addr, uint32_t* value) { return access_det(addr, false, 0, value); }

    const Channels& channels_;
    const std::vector<uint64_t>& slots_;
    rx::Map map_;
    Options options_;
    std::unique_ptr<Vrx_full_dut> dut_;
    uint64_t step_ = 0;
    bool streaming_ = false;
    uint64_t stream_cycle_ = 0;
    size_t next_slot_ = 0;
    bool copy_start_ = false;
    int copy_step_ = 0;
    uint16_t copy_addr_ = 0;
    uint32_t copy_data_ = 0;
    bool bus_start_ = false, bus_write_ = false, bus_acked_ = false, bus_error_ = false;
    uint16_t bus_addr_ = 0;
    uint32_t bus_data_ = 0, bus_value_ = 0;
    rx::Packet current_;
    std::vector<rx::Packet> packets_;
};

// A missed burst with the contexts of its entry that started near it: the
// job, the acquisition and every path's frame against the sent bits.
void explain_miss(const Sent& s, const std::vector<rx::ContextRecord>& contexts) {
    const double start = (s.start * 102.4e6 + 14465.0) / 2048.0;
    std::printf("  model missed entry %d slot %d: burst from frame %.1f, offset %+.0f Hz\n", s.entry, s.slot, start,
                s.offset);
    int found = 0;
    for (const rx::ContextRecord& c : contexts) {
        if (c.job.entry != s.entry || std::fabs(double(c.job.start) - start) > 400.0) continue;
        ++found;
        std::printf("    job start %llu (%+.1f), antennas %d, %s, floors 0x%04x 0x%04x, engine %d, %s%s%s\n",
                    (unsigned long long)c.job.start, double(c.job.start) - start, c.record.antennas,
                    c.record.peak ? "peak" : "rise", c.record.floor_a, c.record.floor_b, c.engine,
                    c.acquired ? "acquired" : "not acquired", c.no_flag ? ", no flag" : "",
                    c.expired ? ", expired" : (c.cut ? ", cut" : ""));
        if (c.acquired)
            std::printf("    K %d sd %d tau %d S %d %d %d\n", c.acquisition.K, c.acquisition.sd, c.acquisition.tau,
                        c.acquisition.S[0], c.acquisition.S[1], c.acquisition.S[2]);
        for (int p = 0; p < rx::PATHS; ++p) {
            const rx::PathFrame& f = c.paths[p];
            int errors = 0, first = -1;
            const size_t n = std::min(f.bits.size(), s.bits.size());
            for (size_t i = 0; i < n; ++i)
                if (int(f.bits[i]) != s.bits[i]) {
                    ++errors;
                    if (first < 0) first = int(i);
                }
            std::printf("    path %d: flag %d at bit %d, ended %d good %d n %d, %d of %zu bits differ (first %d), "
                        "used %d %d\n",
                        p, int(f.flag), f.flag_bit, int(f.ended), int(f.good), f.n, errors, n, first, int(f.used[0]),
                        int(f.used[1]));
        }
    }
    if (!found) std::printf("    no context of entry %d started within 400 frames\n", s.entry);
}

bool number(const char* text, double* out) {
    char* end = nullptr;
    *out = std::strtod(text, &end);
    return end != text && *end == '\0';
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Options o;
    for (int k = 1; k < argc; ++k) {
        const std::string arg = argv[k];
        double v = 0;
        if (arg.rfind("+", 0) == 0) continue;
        if (arg == "--plant" && k + 1 < argc) {
            o.plant = argv[++k];
            continue;
        }
        if (arg == "--channels" && k + 1 < argc) {
            o.channels = argv[++k];
            continue;
        }
        if (k + 1 >= argc || !number(argv[k + 1], &v)) {
            if (arg == "--model-only") {
                o.model_only = true;
                continue;
            }
            std::fprintf(stderr, "usage: fullload [--slots N] [--level DBFS] [--threads N] [--seed N] "
                                 "[--progress FRAMES] [--model-only] [--channels FILE] [--plant seam|counter|packet]\n");
            return 2;
        }
        ++k;
        if (arg == "--slots") o.slots = int(v);
        else if (arg == "--level") o.level = v;
        else if (arg == "--threads") o.threads = int(v);
        else if (arg == "--seed") o.seed = uint64_t(v);
        else if (arg == "--progress") o.progress = long(v);
        else {
            std::fprintf(stderr, "fullload: unknown option %s\n", arg.c_str());
            return 2;
        }
    }

    // The RTL reads its tables by paths from the repository root and only
    // warns when they are missing, so a run from elsewhere must stop here.
    for (const char* table : {"rtl/gen/engine_gain.hex", "rtl/gen/ais_template.hex"}) {
        std::FILE* file = std::fopen(table, "r");
        if (!file) {
            std::printf("FAIL tables: %s not found, run from the repository root\n", table);
            return 1;
        }
        std::fclose(file);
    }

    // SCENE AND SLOT GRID
    const EpochPlan plan = EpochPlan::real();
    std::vector<Sent> sent;
    const Scene scene = full_load_scene(o, &sent, plan);
    double last_end = 0;
    for (const Burst& b : scene.bursts) last_end = std::max(last_end, b.start + b.length);
    const uint64_t frames = uint64_t(last_end * ADC_RATE / 4096.0) + 2 * 1334;
    std::vector<uint64_t> slots;
    {
        rx::SlotGrid grid(plan);
        for (uint64_t g = 0; g < frames + 4 * 1334; ++g)
            if (grid.starts(g)) slots.push_back(g);
    }
    std::printf("scene %zu bursts at %.1f dBFS in %d slots from slot %d, %llu frames, offsets within 1 kHz, "
                "starts within %.1f us of the slot\n",
                scene.bursts.size(), o.level, o.slots, o.first_slot, (unsigned long long)frames,
                SPREAD_SECONDS * 1e6);

    // CHANNEL SAMPLES
    auto t0 = std::chrono::steady_clock::now();
    Channels channels;
    std::string error;
    const ChannelHeader header = channel_header(o, frames);
    if (!o.channels.empty() && o.plant != "seam" && load_channels(o.channels, header, &channels)) {
        std::printf("channels %llu frames read from %s\n", (unsigned long long)frames, o.channels.c_str());
    } else {
        if (!generate(scene, frames, o.threads, o.plant == "seam", &channels, &error)) {
            std::printf("FAIL channel samples: %s\n", error.c_str());
            return 1;
        }
        std::printf("channels %llu frames on %d threads in %.1f s, chunk seams equal\n", (unsigned long long)frames,
                    o.threads, std::chrono::duration<double>(std::chrono::steady_clock::now() - t0).count());
        if (!o.channels.empty() && !save_channels(o.channels, header, channels)) {
            std::printf("FAIL channel samples: cannot write %s\n", o.channels.c_str());
            return 1;
        }
    }
    std::fflush(stdout);

    // BIT-EXACT MODEL
    rx::RxSettings settings;
    for (int e = 0; e < ENTRIES; ++e) settings.map[size_t(e)] = rx::MapEntry{rx::TYPE_AIS, 0, entry_bin(e)};
    t0 = std::chrono::steady_clock::now();
    std::vector<rx::Packet> model_packets;
    std::vector<rx::ContextRecord> contexts;
    rx::Counters mc;
    {
        rx::RxChain chain(settings);
        chain.keep_traces = true;
        size_t next_slot = 0;
        Cplx bins[2][FFT_SIZE];
        for (uint64_t g = 0; g < frames; ++g) {
            for (int a = 0; a < 2; ++a)
                for (int e = 0; e < ENTRIES; ++e) bins[a][entry_bin(e)] = channels.at(a, g)[e];
            const bool slot = next_slot < slots.size() && slots[next_slot] == g;
            if (slot) ++next_slot;
            const bool up = g >= rx::FIRST_UP_FRAME;
            chain.push_frame(g, bins[0], up, bins[1], up, slot);
            for (rx::ExportPacket& p : chain.take_packets()) model_packets.push_back(p.words);
            for (rx::ContextRecord& c : chain.take_contexts()) {
                c.symbols.clear();
                contexts.push_back(std::move(c));
            }
        }
        mc = chain.counters();
    }
    if (o.plant == "counter") ++mc.dropped_jobs;
    const Decoded md = score(model_packets, sent);
    std::printf("model %zu packets in %.1f s: %d of %zu bursts with a good FCS, %d reported twice or more, %d other "
                "good, %d failed frames; JOBS %u DROPPED_JOBS %u JOB_FIFO_DROPS %u NO_FLAG %u most busy %d %d\n",
                model_packets.size(), std::chrono::duration<double>(std::chrono::steady_clock::now() - t0).count(),
                md.good, sent.size(), md.repeated, md.other_good, md.failed, mc.jobs, mc.dropped_jobs,
                mc.job_fifo_drops, mc.no_flag, mc.most_busy[0], mc.most_busy[1]);
    for (size_t k = 0; k < md.missed.size() && k < 20; ++k) explain_miss(*md.missed[k], contexts);
    std::fflush(stdout);
    int failures = 0;
    auto verdict = [&](bool ok, const std::string& name, const std::string& detail) {
        std::printf("%s %s: %s\n", ok ? "PASS" : "FAIL", name.c_str(), detail.c_str());
        failures += !ok;
    };
    const bool model_clean = md.good == int(sent.size()) && mc.dropped_jobs == 0 && mc.job_fifo_drops == 0;
    verdict(model_clean, "model: no dropped burst",
            std::to_string(md.good) + " of " + std::to_string(sent.size()) + " decoded, DROPPED_JOBS " +
                std::to_string(mc.dropped_jobs) + ", JOB_FIFO_DROPS " + std::to_string(mc.job_fifo_drops));
    if (o.model_only) {
        std::printf("%d failed\n", failures);
        return failures ? 1 : 0;
    }

    // RTL
    Bench bench(channels, slots, settings.map, o);
    RtlResult rtl = bench.run(frames);
    if (o.plant == "packet" && !rtl.packets.empty()) rtl.packets[0].back() ^= 1u;
    if (!rtl.ok) verdict(false, "rtl run", rtl.error);
    const Decoded rd = score(rtl.packets, sent);
    std::printf("rtl %zu packets in %.0f s (%.0f dsp cycles/s): %d of %zu bursts with a good FCS, %d reported twice "
                "or more, %d other good, %d failed frames; JOB_FIFO_DROPS %u",
                rtl.packets.size(), rtl.seconds, double(frames) * 2048.0 / rtl.seconds, rd.good, sent.size(),
                rd.repeated, rd.other_good, rd.failed, rtl.fifo_drops);
    for (int c = 0; c < 7; ++c) std::printf(" %s %u", COUNTER_NAME[c], rtl.counters[c]);
    std::printf("\n");
    for (size_t k = 0; k < rd.missed.size() && k < 20; ++k)
        std::printf("  rtl missed entry %d slot %d\n", rd.missed[k]->entry, rd.missed[k]->slot);

    // PACKETS AS SETS
    std::map<rx::Packet, int> count;
    for (const rx::Packet& p : model_packets) ++count[p];
    for (const rx::Packet& p : rtl.packets) --count[p];
    int only_model = 0, only_rtl = 0, shown = 0;
    for (auto& c : count) {
        if (c.second > 0) only_model += c.second;
        if (c.second < 0) only_rtl -= c.second;
        if (c.second != 0 && shown < 20) {
            std::printf("  %s only: %s\n", c.second > 0 ? "model" : "rtl", describe(c.first).c_str());
            ++shown;
        }
    }
    verdict(only_model == 0 && only_rtl == 0, "rtl packets equal the model's as sets",
            std::to_string(model_packets.size()) + " model, " + std::to_string(rtl.packets.size()) + " rtl, " +
                std::to_string(only_model) + " only in the model, " + std::to_string(only_rtl) + " only in the rtl");
    const uint32_t model_counts[7] = {mc.dropped_jobs, mc.jobs, mc.frames_good, mc.frames_failed, mc.cut_jobs,
                                      mc.no_flag, mc.iq_jobs};
    std::string counts;
    bool same = rtl.fifo_drops == mc.job_fifo_drops;
    for (int c = 0; c < 7; ++c) {
        same = same && rtl.counters[c] == model_counts[c];
        counts += std::string(c ? ", " : "") + COUNTER_NAME[c] + " " + std::to_string(rtl.counters[c]) + "/" +
                  std::to_string(model_counts[c]);
    }
    verdict(same, "rtl counters equal the model's", counts + " (rtl/model)");
    verdict(rd.good == int(sent.size()) && rtl.counters[0] == 0 && rtl.fifo_drops == 0, "rtl: no dropped burst",
            std::to_string(rd.good) + " of " + std::to_string(sent.size()) + " decoded, DROPPED_JOBS " +
                std::to_string(rtl.counters[0]) + ", JOB_FIFO_DROPS " + std::to_string(rtl.fifo_drops));
    std::printf("%d failed\n", failures);
    return failures ? 1 : 0;
}
