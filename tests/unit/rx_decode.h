#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <set>
#include <memory>
#include <random>
#include <string>
#include <type_traits>
#include <vector>

#include "Vrx_decode_dut.h"
#include "args.h"
#include "rx.h"
#include "rx_bench.h"
#include "rx_ref.h"
#include "verilated.h"

namespace rxdecode {

namespace rx = osier::rx;

// Bits lo .. lo + width - 1 of a Verilator port of any width
template <class T>
uint64_t field(const T& port, int lo, int width) {
    uint64_t v = 0;
    for (int b = 0; b < width; ++b) {
        const int bit = lo + b;
        uint64_t word;
        if constexpr (std::is_integral<T>::value) word = uint64_t(port) >> bit;
        else word = uint64_t(port[bit / 32]) >> (bit % 32);
        v |= (word & 1) << b;
    }
    return v;
}

inline int64_t signed_field(uint64_t v, int width) { return rxref::sign_extend(v, width); }

struct Job {
    int entry = 0;
    uint64_t start = 0;          // frame J, full count
    uint16_t floor[2] = {0, 0};  // f16(H) codes, A and B
    int kind = 1;                // 1 AIS, 2 IQ, 3 IQ end
    uint64_t offer = 0;          // frame count of ring_frame at which the job is offered
    int antennas = 3;

    uint64_t word(uint64_t tag_base) const {
        return rxref::job_word(entry, kind, kind == 3 ? 0 : antennas, uint32_t((start + tag_base) & 0xFFFF), 1, false,
                               floor[0], floor[1]);
    }
};

struct SymbolRecord {
    int engine, context, entry;
    uint32_t start;
    int k;
    int x[2][2];          // antenna, I/Q
    int x_path[2][2];     // A on path 1's grid, B on path 2's
    int d[3][2];          // path, Re/Im
    int z[3];
    int32_t metric[3][4];
    int decision[3];
    uint64_t cycle;
};

struct AcqRecord {
    int engine, context, entry;
    uint32_t start;
    int K, sd, angle, tau;
    int path_angle[3], path_tau[3];
    int w[3][2];
    int sz[3], S[3];
};

struct Notice {
    uint64_t cycle;
    uint64_t written;    // frames written in that cycle
    int head;
    uint32_t start, end;
};

struct Assignment {
    uint64_t cycle;
    int engine;
    uint64_t job;
    uint32_t start;
    int busy[2];         // busy contexts in the cycle of the assignment
};

// FRAMES
// Ring words of every frame: words[frame][antenna][entry]
using FrameWords = std::vector<std::array<std::array<uint64_t, 16>, 2>>;

class Bench {
public:
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vrx_decode_dut> dut;
    rxbench::Failures failures;
    std::mt19937_64 random{3};

    // settings
    int frame_cycles = 512;          // det cycles per ring frame
    int grant_rate = 100;            // chance in 100 of rd_gnt
    int iq_ready_rate = 100;
    int pkt_gnt_delay = 3;
    uint64_t first_frame = 0;        // frame count written first
    uint64_t ring_lost_frame = 0;    // ring_ok falls when this frame is written, 0 for never
    int ring_lost_cycles = 0;
    uint64_t tag_base = 0;           // tag of frame count g is (g + tag_base) mod 2**24
    rx::PulseState pulses;

    const FrameWords* frames = nullptr;
    std::vector<Job> jobs;
    std::array<int, 16> bins{};

    // results
    uint64_t cycle = 0;
    uint64_t written = 0;            // frames written, as a count from 0
    std::vector<uint64_t> iq_out;
    std::vector<std::pair<uint64_t, uint64_t>> taken;     // cycle and word of every job record taken
    std::vector<uint64_t> iq_cycles;                      // cycle of every IQ record out
    std::vector<rx::Packet> packets;
    std::vector<uint64_t> packet_written;                 // frames written when each packet ended
    std::vector<uint64_t> packet_cycle;                   // cycle in which each packet was granted
    uint64_t busy_written = 0;                            // frames written in the last cycle with a busy context
    std::vector<SymbolRecord> symbols;
    std::vector<AcqRecord> acquisitions;
    std::vector<Assignment> assignments;
    std::vector<Notice> notices;
    long read_requests = 0, unreadable_reads = 0;

    Bench() {
        context = std::make_unique<VerilatedContext>();
        dut = std::make_unique<Vrx_decode_dut>(context.get());
    }

    uint32_t tag(uint64_t g) const { return uint32_t(g + tag_base) & 0xFFFFFF; }

    void set_pulses(const rx::PulseRecord& newest, const rx::PulseRecord& older, bool older_valid) {
        dut->pulse_new[0] = uint32_t(newest.hold) | (newest.marker << 1);
        dut->pulse_new[1] = (newest.marker >> 31) | (newest.pulse << 1);
        dut->pulse_new[2] = newest.pulse >> 31;
        dut->pulse_old[0] = uint32_t(older.hold) | (older.marker << 1);
        dut->pulse_old[1] = (older.marker >> 31) | (older.pulse << 1);
        dut->pulse_old[2] = older.pulse >> 31;
        dut->pulse_old_valid = older_valid;
    }

    // The records reach det_stamp one change at a time, oldest first, as the
    // dsp side sends them, so that its list holds every record the model keeps.
    void send_pulses() {
        const auto& r = pulses.records;
        set_pulses(r.back(), r.back(), false);
        for (int k = 0; k < 2; ++k) edge();
        for (size_t k = r.size() - 1; k-- > 0;) {
            set_pulses(r[k], r[k + 1], true);
            for (int n = 0; n < 2; ++n) edge();
        }
    }

    void reset() {
        dut->rst = 1;
        dut->ring_ok = 1;
        dut->job_valid = 0;
        dut->iq_ready = 1;
        dut->rd_gnt = 0;
        dut->pkt_gnt = 0;
        send_pulses();
        for (int e = 0; e < 16; ++e) {
            dut->bin_write = 1;
            dut->bin_entry = e;
            dut->bin_value = bins[e];
            edge();
        }
        dut->bin_write = 0;
        for (int k = 0; k < 8; ++k) edge();
        dut->rst = 0;
        edge();
    }

    // Runs until every frame is written and the engines are idle, or a limit
    void run(uint64_t last_frame, uint64_t idle_cycles = 400000) {
        written = first_frame;
        ring_.assign(2, std::vector<uint64_t>(16 * 1024, 0));
        uint64_t next_write = cycle + frame_cycles;
        size_t next_job = 0;
        uint64_t quiet = 0;
        while (true) {
            if (cycle >= next_write && written < last_frame) {
                for (int a = 0; a < 2; ++a)
                    for (int e = 0; e < 16; ++e) ring_[a][(e << 10) | (tag(written) & 1023)] = (*frames)[written][a][e];
                ++written;
                next_write += frame_cycles;
            }
            dut->ring_frame = tag(written);
            if (ring_lost_frame && written == ring_lost_frame && !ring_lost_seen_) {
                ring_lost_seen_ = true;
                ring_lost_until_ = cycle + uint64_t(ring_lost_cycles);
                ring_lost_cycle = cycle;
            }
            dut->ring_ok = !(ring_lost_seen_ && cycle < ring_lost_until_);
            if (ring_lost_seen_ && !busy_cleared_cycle && !dut->busy0 && !dut->busy1) busy_cleared_cycle = cycle;

            // jobs in order, each once ring_frame reaches its offer frame
            if (!job_pending_ && next_job < jobs.size() && written >= jobs[next_job].offer) {
                job_pending_ = true;
                dut->job_valid = 1;
                dut->job_data = jobs[next_job].word(tag_base);
                ++next_job;
            }

            step();
            if (dut->busy0 || dut->busy1) busy_written = written;

            const bool busy = dut->busy0 || dut->busy1 || job_pending_ || next_job < jobs.size() || in_packet_;
            if (written >= last_frame && !busy) {
                if (++quiet > 2000) break;
            } else {
                quiet = 0;
            }
            if (written >= last_frame && cycle > next_write + idle_cycles) {
                failures.add("decode: engines still busy " + std::to_string(idle_cycles) + " cycles after the last frame");
                break;
            }
        }
    }

    uint64_t ring_lost_cycle = 0, busy_cleared_cycle = 0;

private:
    bool ring_lost_seen_ = false;
    uint64_t ring_lost_until_ = 0;
    std::vector<std::vector<uint64_t>> ring_;
    bool job_pending_ = false;
    std::deque<std::pair<uint64_t, uint32_t>> reads_;   // due cycle, address
    bool in_packet_ = false, granted_ = false;
    int gnt_wait_ = 0;
    uint64_t gnt_cycle_ = 0;
    rx::Packet packet_;

    void edge() {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
        ++cycle;
    }

    // One cycle: the inputs that answer the outputs of this cycle, the edge,
    // then the outputs of the next cycle.
    void step() {
        dut->eval();

        // ring read: data exactly three cycles after a granted request, noise otherwise
        const bool gnt = dut->rd_req && int(random() % 100) < grant_rate;
        dut->rd_gnt = gnt;
        if (!reads_.empty() && reads_.front().first == cycle) {
            const uint32_t address = reads_.front().second;
            reads_.pop_front();
            dut->rd_data_a = ring_[0][address];
            dut->rd_data_b = ring_[1][address];
        } else {
            dut->rd_data_a = random() & 0xFFFFFFFFFull;
            dut->rd_data_b = random() & 0xFFFFFFFFFull;
        }
        dut->iq_ready = int(random() % 100) < iq_ready_rate;

        // packet port: grant after a delay, then collect from the descriptor
        // to the last word
        const bool open = in_packet_;
        dut->pkt_gnt = 0;
        if (dut->pkt_req && !in_packet_ && ++gnt_wait_ >= pkt_gnt_delay) {
            dut->pkt_gnt = 1;
            in_packet_ = true;
            gnt_wait_ = 0;
            gnt_cycle_ = cycle;
            packet_.clear();
            expected_words_ = dut->pkt_words;
        }

        // outputs as the inputs of this cycle leave them
        dut->eval();
        if (gnt) {
            reads_.push_back({cycle + 3, dut->rd_addr});
            ++read_requests;
            // the 16 ring slots past the newest frame hold no readable frame
            const uint32_t ahead = (uint32_t(dut->rd_addr) - tag(written - 1)) & 1023;
            if (ahead >= 1 && ahead <= 16 && dut->ring_ok) {
                ++unreadable_reads;
                if (unreadable_reads <= 4)
                    failures.add("ring read of an unreadable frame: address " + std::to_string(dut->rd_addr) +
                                 " with ring_frame " + std::to_string(tag(written)));
            }
        }
        if (dut->iq_valid && dut->iq_ready) {
            iq_out.push_back(dut->iq_data);
            iq_cycles.push_back(cycle);
        }
        const bool word = open && dut->pkt_valid;
        const uint32_t data = dut->pkt_data;
        const bool last = dut->pkt_last;
        if (dut->notice_valid)
            notices.push_back({cycle, written, int(dut->notice_data >> 32), uint32_t(dut->notice_data >> 16) & 0xFFFF,
                               uint32_t(dut->notice_data) & 0xFFFF});
        if (dut->assign_valid)
            assignments.push_back({cycle, int(dut->assign_engine), dut->assign_job, dut->assign_start,
                                   {int(dut->busy0), int(dut->busy1)}});
        collect_traces();
        if (dut->job_valid && dut->job_ready) {
            job_pending_ = false;
            taken.push_back({cycle, dut->job_data});
        }

        edge();
        if (!job_pending_) dut->job_valid = 0;
        if (word) {
            packet_.push_back(data);
            if (last) {
                in_packet_ = false;
                finish_packet();
            }
        }
    }

    uint32_t expected_words_ = 0;

    void finish_packet() {
        const uint32_t descriptor = packet_.empty() ? 0 : packet_[0];
        if ((descriptor & 0xFFFF) != expected_words_ || packet_.size() != expected_words_ + 1u)
            failures.add("packet: pkt_words " + std::to_string(expected_words_) + ", descriptor " +
                         std::to_string(descriptor) + ", " + std::to_string(packet_.size()) + " words with it");
        packets.push_back(packet_);
        packet_written.push_back(written);
        packet_cycle.push_back(gnt_cycle_);
    }

    void collect_traces() {
        for (int e = 0; e < 2; ++e) {
            if ((dut->trace_symbol_valid >> e) & 1) {
                SymbolRecord r;
                r.engine = e;
                r.cycle = cycle;
                r.context = int(field(dut->trace_context, 4 * e, 4));
                r.start = uint32_t(field(dut->trace_start, 24 * e, 24));
                r.entry = int(field(dut->trace_entry, 4 * e, 4));
                r.k = int(field(dut->trace_symbol, 11 * e, 11));
                // index 0 to 3: I of A, Q of A, I of B, Q of B
                for (int i = 0; i < 4; ++i)
                    r.x[i / 2][i % 2] = int(signed_field(field(dut->trace_x, 18 * (4 * e + i), 18), 18));
                for (int i = 0; i < 4; ++i)
                    r.x_path[i / 2][i % 2] = int(signed_field(field(dut->trace_x_path, 18 * (4 * e + i), 18), 18));
                for (int p = 0; p < 3; ++p) {
                    const int lo = 38 * (3 * e + p);
                    r.d[p][1] = int(signed_field(field(dut->trace_d, lo, 19), 19));
                    r.d[p][0] = int(signed_field(field(dut->trace_d, lo + 19, 19), 19));
                    r.z[p] = int(signed_field(field(dut->trace_z, 14 * (3 * e + p), 14), 14));
                    for (int s = 0; s < 4; ++s)
                        r.metric[p][s] = int32_t(signed_field(field(dut->trace_metric, 24 * (4 * (3 * e + p) + s), 24), 24));
                    r.decision[p] = int(field(dut->trace_decision, 3 * e + p, 1));
                }
                symbols.push_back(r);
            }
            if ((dut->trace_acq_valid >> e) & 1) {
                AcqRecord r;
                r.engine = e;
                r.context = int(field(dut->trace_acq_context, 4 * e, 4));
                r.start = uint32_t(field(dut->trace_acq_start, 24 * e, 24));
                r.entry = int(field(dut->trace_acq_entry, 4 * e, 4));
                r.K = int(field(dut->trace_k, 4 * e, 4));
                r.sd = int(field(dut->trace_sd, 4 * e, 4));
                r.angle = int(field(dut->trace_angle, 16 * e, 16));
                r.tau = int(field(dut->trace_tau, 7 * e, 7));
                for (int p = 0; p < 3; ++p) {
                    r.path_angle[p] = int(field(dut->trace_path_angle, 16 * (3 * e + p), 16));
                    r.path_tau[p] = int(field(dut->trace_path_tau, 7 * (3 * e + p), 7));
                    const int lo = 20 * (3 * e + p);
                    r.w[p][1] = int(signed_field(field(dut->trace_w, lo, 10), 10));
                    r.w[p][0] = int(signed_field(field(dut->trace_w, lo + 10, 10), 10));
                    r.sz[p] = int(field(dut->trace_sz, 5 * (3 * e + p), 5));
                    r.S[p] = int(field(dut->trace_s, 11 * (3 * e + p), 11));
                }
                acquisitions.push_back(r);
            }
        }
    }
};

// RING CONTENTS
// Ring words of every frame from the channel samples of each entry's bin,
// with code 15 where an antenna is down and 14 where the map mark falls.
inline FrameWords ring_frames(const rxbench::ChannelRun& run, const std::array<int, 16>& bins,
                              const std::function<bool(uint64_t, int)>& down,
                              const std::function<bool(uint64_t, int)>& mark) {
    const uint64_t frames = run.bins[0].size();
    FrameWords words(frames);
    for (uint64_t g = 0; g < frames; ++g)
        for (int a = 0; a < 2; ++a)
            for (int e = 0; e < 16; ++e) {
                const osier::Cplx c = run.bins[a][g][bins[e]];
                words[g][a][e] = rxref::ring_word(c.i, c.q, !down(g, a), mark(g, e)).pack();
            }
    return words;
}

// f16 of the least eight-frame power over frames from .. to - 1, divided by
// eight, as the detector's floor would have it
inline uint16_t floor_code(const rxbench::ChannelRun& run, int antenna, int bin, uint64_t from, uint64_t to) {
    uint64_t least = ~uint64_t(0);
    for (uint64_t g = from + 7; g < to; ++g) {
        uint64_t e = 0;
        for (uint64_t k = g - 7; k <= g; ++k) e += osier::power(run.bins[antenna][k][bin]);
        least = std::min(least, e);
    }
    return rxref::f16(least >> 3);
}

// EXPECTED CONTEXTS
// One job through the bit-exact engine, fed frame by frame from the frame at
// which the job is offered, as the engine testbench use of the model has it.
struct Expected {
    Job job;
    int bin = 0;
    bool acquired = false;
    rx::Acquisition acquisition;
    std::vector<rx::SymbolTrace> symbols;
    std::vector<rx::MessageReport> reports;
    std::vector<rx::Packet> packets;
    int last_step[3] = {0, 0, 0};     // step in which each path ended
    bool path_flag[3] = {};           // path found a start flag
    bool cut = false, no_flag = false, finished = false;
    uint64_t notice_end = 0;     // X of the end notice, full count
};

inline Expected model_context(const Job& job, int bin, const FrameWords& frames, uint64_t tag_base,
                              const rx::PulseState& pulses) {
    Expected x;
    x.job = job;
    x.bin = bin;
    rx::Rings rings;
    rings.ok = true;
    rx::EngineJob engine_job;
    engine_job.entry = job.entry;
    engine_job.start = job.start + tag_base;
    engine_job.floor_code[0] = job.floor[0];
    engine_job.floor_code[1] = job.floor[1];
    rx::EngineContext context(engine_job);
    for (uint64_t g = 0; g < frames.size(); ++g) {
        for (int a = 0; a < 2; ++a)
            for (int e = 0; e < 16; ++e) rings.store(a, e, g + tag_base, rx::RingWord::from(frames[g][a][e]));
        rings.written = g + tag_base + 1;
        if (g + 1 >= job.offer && context.advance(rings)) {
            x.finished = true;
            break;
        }
    }
    x.acquired = context.acquired();
    x.acquisition = context.acquisition();
    x.symbols = context.symbols();
    x.reports = context.reports();
    x.cut = context.cut();
    x.no_flag = context.no_flag();
    x.notice_end = context.notice_end();
    for (int p = 0; p < 3; ++p) {
        x.last_step[p] = context.path(p).last_step;
        x.path_flag[p] = context.path(p).flag;
    }
    for (const rx::MessageReport& r : x.reports)
        x.packets.push_back(rx::message_packet(r, job.entry, bin, rx::stamp(pulses, r.arrival)));
    return x;
}

// DUT traces and packets against the expected contexts. Contexts are known
// by their start tag and entry.
inline void compare(Bench& bench, const std::vector<Expected>& expected, bool bad_expect = false) {
    auto& failures = bench.failures;
    std::map<std::pair<uint32_t, int>, size_t> index;
    for (size_t i = 0; i < expected.size(); ++i)
        index[{bench.tag(expected[i].job.start), expected[i].job.entry}] = i;
    std::vector<int> next_k(expected.size(), 1), acquired(expected.size(), 0);
    long compared = 0, mismatches = 0;
    auto where = [&](size_t i, int k) {
        return "job " + std::to_string(i) + " (entry " + std::to_string(expected[i].job.entry) + ") symbol " +
               std::to_string(k);
    };
    auto mismatch = [&](const std::string& text) {
        if (mismatches++ < 16) failures.add("trace mismatch: " + text);
        else ++failures.count;
    };

    for (const AcqRecord& r : bench.acquisitions) {
        auto it = index.find({r.start, r.entry});
        if (it == index.end()) {
            mismatch("acquisition of an unknown job, start " + std::to_string(r.start) + " entry " + std::to_string(r.entry));
            continue;
        }
        const size_t i = it->second;
        const rx::Acquisition& a = expected[i].acquisition;
        ++acquired[i];
        char text[800];
        int n = snprintf(text, sizeof text, "job %zu acquisition: K %d sd %d A %d tau %d", i, r.K, r.sd, r.angle, r.tau);
        bool same = expected[i].acquired && r.K == a.K && r.sd == a.sd && r.angle == a.angle && r.tau == a.tau;
        for (int p = 0; p < 3; ++p) {
            same = same && r.w[p][0] == a.w_re[p] && r.w[p][1] == a.w_im[p] && r.sz[p] == a.sz[p] && r.S[p] == a.S[p] &&
                   r.path_angle[p] == a.angle_p[p] && r.path_tau[p] == a.tau_p[p];
            n += snprintf(text + n, sizeof text - n, " A%d %d tau%d %d w%d (%d,%d) sz %d S %d", p, r.path_angle[p], p,
                          r.path_tau[p], p, r.w[p][0], r.w[p][1], r.sz[p], r.S[p]);
        }
        if (!same) {
            n += snprintf(text + n, sizeof text - n, "; model K %d sd %d A %d tau %d", a.K, a.sd, a.angle, a.tau);
            for (int p = 0; p < 3; ++p)
                n += snprintf(text + n, sizeof text - n, " A%d %d tau%d %d w%d (%d,%d) sz %d S %d", p, a.angle_p[p], p,
                              a.tau_p[p], p, a.w_re[p], a.w_im[p], a.sz[p], a.S[p]);
            mismatch(text);
        }
    }

    for (const SymbolRecord& r : bench.symbols) {
        auto it = index.find({r.start, r.entry});
        if (it == index.end()) {
            mismatch("symbol of an unknown job, start " + std::to_string(r.start) + " entry " + std::to_string(r.entry));
            continue;
        }
        const size_t i = it->second;
        const Expected& x = expected[i];
        if (r.k != next_k[i]) mismatch(where(i, r.k) + ": expected symbol " + std::to_string(next_k[i]) + " next");
        next_k[i] = r.k + 1;
        if (r.k < 1 || size_t(r.k) > x.symbols.size()) {
            mismatch(where(i, r.k) + ": beyond the model's " + std::to_string(x.symbols.size()) + " symbols");
            continue;
        }
        const rx::SymbolTrace& t = x.symbols[size_t(r.k - 1)];
        ++compared;
        std::string diff;
        for (int a = 0; a < 2; ++a) {
            int expect_i = t.x[a].i;
            if (bad_expect && i == 0 && r.k == 30 && a == 0) expect_i ^= 1;
            if (r.x[a][0] != expect_i || r.x[a][1] != t.x[a].q)
                diff += " x" + std::string(a ? "B" : "A") + " (" + std::to_string(r.x[a][0]) + "," + std::to_string(r.x[a][1]) +
                        ") model (" + std::to_string(expect_i) + "," + std::to_string(t.x[a].q) + ")";
            // an antenna alone on its own path's grid, while that path runs
            if (t.active[1 + a] && (r.x_path[a][0] != t.x_alone[a].i || r.x_path[a][1] != t.x_alone[a].q))
                diff += " x" + std::string(a ? "B" : "A") + " path " + std::to_string(1 + a) + " (" +
                        std::to_string(r.x_path[a][0]) + "," + std::to_string(r.x_path[a][1]) + ") model (" +
                        std::to_string(t.x_alone[a].i) + "," + std::to_string(t.x_alone[a].q) + ")";
        }
        for (int p = 0; p < 3; ++p) {
            if (r.d[p][0] != t.D[p].i || r.d[p][1] != t.D[p].q)
                diff += " D" + std::to_string(p) + " (" + std::to_string(r.d[p][0]) + "," + std::to_string(r.d[p][1]) +
                        ") model (" + std::to_string(t.D[p].i) + "," + std::to_string(t.D[p].q) + ")";
            if (!t.active[p]) continue;
            if (r.z[p] != t.z[p])
                diff += " z" + std::to_string(p) + " " + std::to_string(r.z[p]) + " model " + std::to_string(t.z[p]);
            for (int q = 0; q < 4; ++q)
                if ((r.metric[p][q] & 0xFFFFFF) != (t.metric[p][q] & 0xFFFFFF)) {
                    diff += " M" + std::to_string(p) + "[" + std::to_string(q) + "] " + std::to_string(r.metric[p][q]) +
                            " model " + std::to_string(t.metric[p][q]);
                    break;
                }
            if (t.decision[p] >= 0 && r.decision[p] != t.decision[p])
                diff += " decision" + std::to_string(p) + " " + std::to_string(r.decision[p]) + " model " +
                        std::to_string(t.decision[p]);
        }
        if (!diff.empty()) mismatch(where(i, r.k) + ":" + diff);
    }

    for (size_t i = 0; i < expected.size(); ++i) {
        const Expected& x = expected[i];
        if (x.acquired && acquired[i] != 1)
            mismatch("job " + std::to_string(i) + ": " + std::to_string(acquired[i]) + " acquisition records");
        if (size_t(next_k[i] - 1) != x.symbols.size())
            mismatch("job " + std::to_string(i) + " (entry " + std::to_string(x.job.entry) + "): " +
                     std::to_string(next_k[i] - 1) + " symbols traced, the model ran " + std::to_string(x.symbols.size()));
    }

    // one end notice per finished context, as a set
    std::multiset<std::array<uint32_t, 3>> notices_wanted, notices_got;
    for (const Expected& x : expected)
        if (x.finished)
            notices_wanted.insert({uint32_t(x.job.entry), bench.tag(x.job.start) & 0xFFFF,
                                   uint32_t(x.notice_end) & 0xFFFF});
    for (const Notice& n : bench.notices) notices_got.insert({uint32_t(n.head), n.start, n.end});
    for (const auto& n : notices_wanted) {
        auto it = notices_got.find(n);
        if (it != notices_got.end()) {
            notices_got.erase(it);
            continue;
        }
        failures.add("notice mismatch: model notice head " + std::to_string(n[0]) + " start " + std::to_string(n[1]) +
                     " end " + std::to_string(n[2]) + " not sent");
    }
    for (const auto& n : notices_got)
        failures.add("notice mismatch: notice head " + std::to_string(n[0]) + " start " + std::to_string(n[1]) + " end " +
                     std::to_string(n[2]) + " not in the model");

    // packets compared as sets: the order of contexts finishing is free
    std::multiset<rx::Packet> want, got(bench.packets.begin(), bench.packets.end());
    for (const Expected& x : expected)
        for (const rx::Packet& p : x.packets) want.insert(p);
    for (const rx::Packet& p : want) {
        auto it = got.find(p);
        if (it != got.end()) {
            got.erase(it);
            continue;
        }
        char text[200];
        snprintf(text, sizeof text, "packet mismatch: model packet of %zu words, descriptor %08x, body word 2 %08x, not sent",
                 p.size(), p.empty() ? 0 : p[0], p.size() > 3 ? p[3] : 0);
        failures.add(text);
    }
    for (const rx::Packet& p : got) {
        char text[200];
        snprintf(text, sizeof text, "packet mismatch: packet of %zu words, descriptor %08x, body word 2 %08x, not in the model",
                 p.size(), p.empty() ? 0 : p[0], p.size() > 3 ? p[3] : 0);
        failures.add(text);
    }
    printf("decode: %zu contexts, %ld symbols compared, %zu acquisitions, %zu packets, %zu end notices\n",
           expected.size(), compared, bench.acquisitions.size(), bench.packets.size(), bench.notices.size());
}

}  // namespace rxdecode
