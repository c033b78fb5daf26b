#include <algorithm>
#include <cstdlib>

#include "rx.h"

namespace osier {
namespace rx {

namespace {

using namespace rx_tables;

constexpr int TRAINING_SYMBOLS = 16;          // symbols behind w_p and S_p
constexpr int TONE_POINTS = 125;
constexpr int SYMBOL_UNITS = 125;       // one symbol in 1/24 of a frame
constexpr int FLAG_FIRST_LOW = 8;
constexpr int FLAG_FIRST_HIGH = 40;
constexpr int MAX_COLLECTED = 1030;
constexpr int MAX_AFTER_FLAG = 1280;
constexpr int DECISION_DELAY = 14;
constexpr int RUN_ON_BITS = 64;

inline int64_t mag(int64_t x) { return x < 0 ? -x : x; }

inline int64_t rnd0(int64_t x, int s) { return s > 0 ? rnd(x, s) : x; }

inline int32_t wrap24(int64_t x) {
    const int64_t low = x & 0xFFFFFF;
    return int32_t(low >= 0x800000 ? low - 0x1000000 : low);
}

inline int64_t floor_div(int64_t a, int64_t b) {
    const int64_t q = a / b;
    return (a % b != 0 && ((a < 0) != (b < 0))) ? q - 1 : q;
}

inline int64_t mod(int64_t a, int64_t b) { return a - floor_div(a, b) * b; }

}  // namespace

int msb(uint64_t v) {
    int m = -1;
    while (v) {
        ++m;
        v >>= 1;
    }
    return m;
}

// SCALING

Scaling engine_scaling(uint16_t code) {
    Scaling sc;
    const int exponent = code >> 10;
    const uint64_t mantissa = code & 1023u;
    sc.v = exponent == 0 ? mantissa : (mantissa << exponent);
    if (sc.v == 0) sc.v = 1;
    const int L = msb(sc.v);
    sc.e = int(2 * floor_div(L - 7, 2));
    sc.m = int(sc.e >= 0 ? (sc.v >> sc.e) : (sc.v << -sc.e));
    sc.gain = GAIN[sc.m - GAIN_FIRST];
    return sc;
}

// TIME STAMPS

Stamp stamp(const PulseState& pulses, uint64_t x) {
    const uint64_t F = (x / 24) & 0x1FFFFF;
    const uint64_t r = x % 24;
    const uint32_t frame_pair = uint32_t(2048 * F - 14465);

    // the newest record before the time, or the oldest kept
    const PulseRecord* rec = &pulses.records.back();
    for (const PulseRecord& candidate : pulses.records)
        if (!((frame_pair - candidate.marker) >> 31)) {
            rec = &candidate;
            break;
        }
    const uint32_t w = frame_pair - rec->marker;
    const uint64_t v = ((uint64_t(w) << 8) + (65536 * r) / 3) & ((uint64_t(1) << 40) - 1);
    Stamp s;
    s.pulse = rec->pulse;
    s.pair = uint32_t(v >> 8);
    s.fraction = int(v & 255);
    s.hold = rec->hold;
    return s;
}

// ENGINE CONTEXT

EngineContext::EngineContext(const EngineJob& job, const EngineConstants& constants)
    : job_(job), constants_(constants), n0_(job.start + 42), first_frame_(job.start + 41),
      next_frame_(job.start + 41) {
    acq_.scaling[0] = engine_scaling(job.floor_code[0]);
    acq_.scaling[1] = engine_scaling(job.floor_code[1]);
}

bool EngineContext::no_flag() const {
    if (!finished_ || cut_ || expired_ || !reports_.empty()) return false;
    for (const PathState& p : paths_)
        if (p.deframer.frame().flag) return false;
    return true;
}

bool EngineContext::read_frame(const Rings& rings, uint64_t frame) {
    for (int a = 0; a < 2; ++a) {
        const RingWord& w = rings.word(a, job_.entry, frame);
        Sample s;
        s.s = (w.s <= 6 || w.s == SHIFT_MARK) ? w.s : SHIFT_DOWN;
        s.i = s.s <= 6 ? w.i : 0;
        s.q = s.s <= 6 ? w.q : 0;
        samples_[a].push_back(s);
        if (w.s == SHIFT_MARK) cut_ = true;
    }
    ++next_frame_;
    return !cut_;
}

// Reads every frame up to last: waits on a frame still ahead, and stops the
// context on a cut or on a frame that has expired.
EngineContext::Fetch EngineContext::fetch(const Rings& rings, uint64_t last) {
    while (next_frame_ <= last) {
        if (!rings.readable(next_frame_)) {
            if (next_frame_ >= rings.written) return WAIT;
            expired_ = true;
            finished_ = true;
            return STOP;
        }
        if (!read_frame(rings, next_frame_)) {
            finished_ = true;
            return STOP;
        }
    }
    return READY;
}

void EngineContext::symbol_position(int path, int k, uint64_t* n, int* r) const {
    const uint64_t t = 24 * n0_ + uint64_t(acq_.tau_p[path]) + uint64_t(SYMBOL_UNITS) * uint64_t(k);
    *n = t / 24;
    *r = int(t % 24);
}

uint64_t EngineContext::last_frame(int k) const {
    uint64_t last = 0;
    for (int p = 0; p < PATHS; ++p) {
        uint64_t n;
        int r;
        symbol_position(p, k, &n, &r);
        last = std::max(last, n + 1);
    }
    return last;
}

// Frame of the bit that step k decides
uint64_t EngineContext::decided_frame(int k) const {
    uint64_t n;
    int r;
    symbol_position(0, k - DECISION_DELAY, &n, &r);
    return n;
}

uint64_t EngineContext::notice_end() const {
    if (good_reported_) return good_end_;
    return last_step_ >= DECISION_DELAY ? decided_frame(last_step_) : job_.start;
}

Cplx EngineContext::symbol_sample(int antenna, int path, int k) const {
    uint64_t n;
    int r;
    symbol_position(path, k, &n, &r);
    const Scaling& sc = acq_.scaling[antenna];
    auto y = [&](const Sample& s, bool quad) -> int64_t {
        if (s.s > 6) return 0;
        const int64_t m = quad ? s.q : s.i;
        return sat(rnd(m * sc.gain, 12 + sc.e / 2 + acq_.K - s.s), 18);
    };
    const Sample& s0 = sample(antenna, n);
    const Sample& s1 = sample(antenna, n + 1);
    Cplx x;
    const int64_t i0 = y(s0, false), i1 = y(s1, false), q0 = y(s0, true), q1 = y(s1, true);
    x.i = int32_t(sat(i0 + rnd((i1 - i0) * F[r], 6), 18));
    x.q = int32_t(sat(q0 + rnd((q1 - q0) * F[r], 6), 18));
    return x;
}

void EngineContext::acquire_timing() {
    // pass 1: peak and extra shift
    int64_t peak = 0;
    for (int a = 0; a < 2; ++a) {
        const Scaling& sc = acq_.scaling[a];
        for (uint64_t n = n0_ - 1; n <= n0_ + 124; ++n) {
            const Sample& s = sample(a, n);
            if (s.s > 6) continue;
            const int shift = 12 + sc.e / 2 - s.s;
            peak = std::max(peak, mag(s.i * sc.gain) >> shift);
            peak = std::max(peak, mag(s.q * sc.gain) >> shift);
        }
    }
    acq_.peak = peak;
    acq_.K = 0;
    while ((peak >> acq_.K) >= (int64_t(1) << 15)) ++acq_.K;
    acq_.sd = std::max(0, 2 * msb(uint64_t(peak >> acq_.K)) - 14);

    // pass 2: each antenna's discriminator against the training tone
    auto y = [&](int a, uint64_t n, bool quad) -> int64_t {
        const Sample& s = sample(a, n);
        if (s.s > 6) return 0;
        const Scaling& sc = acq_.scaling[a];
        return sat(rnd((quad ? s.q : s.i) * sc.gain, 12 + sc.e / 2 + acq_.K - s.s), 18);
    };
    int64_t s_re[2] = {0, 0}, s_im[2] = {0, 0};
    for (int a = 0; a < 2; ++a)
        for (int j = 0; j < TONE_POINTS; ++j) {
            const uint64_t n = n0_ + uint64_t(j);
            const int64_t disc = y(a, n, true) * y(a, n - 1, false) - y(a, n, false) * y(a, n - 1, true);
            const int64_t dq = sat(rnd0(disc, acq_.sd), 18);
            s_re[a] += dq * TC[j];
            s_im[a] -= dq * TS[j];
        }

    // one grid per path
    for (int p = 0; p < PATHS; ++p) {
        const int64_t re = p == 0 ? s_re[0] + s_re[1] : s_re[p - 1];
        const int64_t im = p == 0 ? s_im[0] + s_im[1] : s_im[p - 1];
        acq_.s_re[p] = re;
        acq_.s_im[p] = im;
        const int top = msb(uint64_t(std::max(mag(re), mag(im))));
        acq_.s_shift[p] = std::max(0, top - 18);

        // CORDIC
        int64_t X = re >> acq_.s_shift[p], Y = im >> acq_.s_shift[p];
        int angle = 0;
        if (X < 0) {
            X = -X;
            Y = -Y;
            angle = 32768;
        }
        for (int i = 0; i < 14; ++i) {
            const int64_t x = X, yv = Y;
            if (yv >= 0) {
                X = x + (yv >> i);
                Y = yv - (x >> i);
                angle += AT[i];
            } else {
                X = x - (yv >> i);
                Y = yv + (x >> i);
                angle -= AT[i];
            }
            angle &= 0xFFFF;
        }
        acq_.angle_p[p] = angle;
        const int64_t turn = ((int64_t((65536 - angle + constants_.c_f) & 0xFFFF) * 500) >> 16) + constants_.c_t;
        acq_.tau_p[p] = int(mod(turn, SYMBOL_UNITS));
    }
    acq_.angle = acq_.angle_p[0];
    acq_.tau = acq_.tau_p[0];
    timed_ = true;
}

// x[k] on every grid, the drops from path 0's grid and the products D_p[k]
void EngineContext::symbol_products(int k, SymbolTrace* t) {
    t->k = k;
    uint64_t n;
    int r;
    symbol_position(0, k, &n, &r);
    for (int a = 0; a < 2; ++a)
        if (sample(a, n).s == SHIFT_DOWN || sample(a, n + 1).s == SHIFT_DOWN) dropped_[a] = true;

    auto product = [&](int path, int a) {
        const Cplx x = symbol_sample(a, path, k);
        const Cplx& px = previous_x_[path][a];
        const int64_t re = int64_t(x.i) * px.i + int64_t(x.q) * px.q;
        const int64_t im = int64_t(x.q) * px.i - int64_t(x.i) * px.q;
        Cplx d;
        d.i = int32_t(sat(rnd0(re, acq_.sd), 18));
        d.q = int32_t(sat(rnd0(im, acq_.sd), 18));
        previous_x_[path][a] = x;
        return d;
    };
    const Cplx d0a = product(0, 0), d0b = product(0, 1);
    t->x[0] = previous_x_[0][0];
    t->x[1] = previous_x_[0][1];
    t->D[0].i = (dropped_[0] ? 0 : d0a.i) + (dropped_[1] ? 0 : d0b.i);
    t->D[0].q = (dropped_[0] ? 0 : d0a.q) + (dropped_[1] ? 0 : d0b.q);
    t->D[1] = product(1, 0);
    t->D[2] = product(2, 1);
    t->x_alone[0] = previous_x_[1][0];
    t->x_alone[1] = previous_x_[2][1];
    t->dropped[0] = dropped_[0];
    t->dropped[1] = dropped_[1];
}

void EngineContext::acquire_paths() {
    // pass 3: training products give each path's carrier rotation
    uint64_t n;
    int r;
    symbol_position(0, 0, &n, &r);
    for (int a = 0; a < 2; ++a)
        if (sample(a, n).s == SHIFT_DOWN || sample(a, n + 1).s == SHIFT_DOWN) dropped_[a] = true;
    for (int p = 0; p < PATHS; ++p)
        for (int a = 0; a < 2; ++a) previous_x_[p][a] = symbol_sample(a, p, 0);
    trace_.clear();
    for (int k = 1; k <= TRAINING_SYMBOLS; ++k) {
        SymbolTrace t;
        symbol_products(k, &t);
        trace_.push_back(t);
    }
    for (int p = 0; p < PATHS; ++p) {
        int64_t ur = 0, ui = 0;
        for (const SymbolTrace& t : trace_) {
            ur += t.D[p].i;
            ui += t.D[p].q;
        }
        acq_.u_re[p] = ur;
        acq_.u_im[p] = ui;
        int su = 0;
        while ((std::max(mag(ur), mag(ui)) >> su) >= 512) ++su;
        acq_.su[p] = su;
        acq_.w_re[p] = int(ur >> su);
        acq_.w_im[p] = int(ui >> su);

        // pass 4: training level
        int64_t total = 0;
        for (const SymbolTrace& t : trace_)
            total += mag(int64_t(t.D[p].q) * acq_.w_re[p] - int64_t(t.D[p].i) * acq_.w_im[p]);
        acq_.a_sum[p] = total;
        acq_.sz[p] = std::max(0, msb(uint64_t(total)) - 14);
        acq_.S[p] = int((total >> acq_.sz[p]) >> 4);
    }
    acquired_ = true;
}

void EngineContext::add_report(int p, int k) {
    const PathFrame& f = paths_[p].deframer.frame();
    MessageReport r;
    r.path = p;
    r.good = f.good;
    r.n = f.n;
    r.bits = f.bits;
    r.used[0] = f.used[0] && p != 2;
    r.used[1] = f.used[1] && p != 1;
    r.step = k;
    r.arrival = 24 * n0_ + uint64_t(acq_.tau_p[p]) + uint64_t(SYMBOL_UNITS) * uint64_t(f.flag_bit) -
                uint64_t(SYMBOL_UNITS) - uint64_t(int64_t(constants_.c_a));
    reports_.push_back(r);
}

void EngineContext::step(int k) {
    if (k > TRAINING_SYMBOLS) {
        SymbolTrace fresh;
        symbol_products(k, &fresh);
        trace_.push_back(fresh);
    }
    SymbolTrace* t = &trace_[size_t(k - 1)];

    // a path whose antennas have left path 0 ends before this step
    const bool gone[PATHS] = {t->dropped[0] && t->dropped[1], t->dropped[0], t->dropped[1]};
    for (int p = 0; p < PATHS; ++p)
        if (paths_[p].active && gone[p]) {
            paths_[p].deframer.stop();
            paths_[p].active = false;
            paths_[p].deframer.frame().last_step = k;
        }

    auto tail16 = [](const PathFrame& f) {
        unsigned v = 0;
        for (int i = std::max(0, f.n - 16); i < f.n; ++i) v = (v << 1) | f.bits[size_t(i)];
        return v;
    };
    for (int p = 0; p < PATHS; ++p) {
        PathState& path = paths_[p];
        t->active[p] = path.active;
        if (!path.active) continue;
        const Cplx& D = t->D[p];
        const int z = int(sat(rnd0(int64_t(D.q) * acq_.w_re[p] - int64_t(D.i) * acq_.w_im[p], acq_.sz[p]), 14));
        t->z[p] = z;

        // add, compare, select
        int64_t next_metric[4];
        uint16_t next_survivor[4];
        for (int sn = 0; sn < 4; ++sn) {
            const int bk = sn >> 1, bnext = sn & 1;
            int64_t best = 0;
            int best_p = 0;
            for (int pv = 0; pv < 2; ++pv) {
                const int s = 2 * pv + bk;
                const int q = (pv == bk) + (bnext == bk);
                const int64_t R = q == 2 ? constants_.r_hi : (q == 1 ? 16 : constants_.r_lo);
                const int64_t score = int64_t(path.metric[s]) + (bk ? 1 : -1) * R * z - ((int64_t(acq_.S[p]) * R * R) >> 5);
                if (pv == 0 || score > best) {
                    best = score;
                    best_p = pv;
                }
            }
            next_metric[sn] = best;
            next_survivor[sn] = uint16_t((path.survivor[2 * best_p + bk] << 1) | bnext);
        }
        const int64_t base = next_metric[0];
        int pick = 0;
        for (int sn = 0; sn < 4; ++sn) {
            path.metric[sn] = wrap24(next_metric[sn] - base);
            path.survivor[sn] = next_survivor[sn];
            t->metric[p][sn] = path.metric[sn];
            if (path.metric[sn] > path.metric[pick]) pick = sn;
        }
        if (k < DECISION_DELAY + 1) continue;
        const int decision = (path.survivor[pick] >> 15) & 1;
        t->decision[p] = decision;

        // bits from decisions, numbered by the decision's symbol
        const int number = k - DECISION_DELAY;
        if (path.previous >= 0) {
            const bool searching = !path.deframer.in_frame();
            path.active = !path.deframer.push(decision == path.previous ? 1 : 0, number);
            PathFrame& f = path.deframer.frame();
            if (searching && path.deframer.in_frame()) {
                const SymbolTrace& at = trace_[size_t(f.flag_bit - 1)];
                f.used[0] = !at.dropped[0];
                f.used[1] = !at.dropped[1];
            }
            if (!path.active) {
                f.last_step = k;

                // a good frame is reported at once, unless the context already has it
                if (f.good) {
                    bool repeat = false;
                    for (const MessageReport& r : reports_)
                        if (r.good && r.n == f.n && tail16(paths_[r.path].deframer.frame()) == tail16(f)) repeat = true;
                    if (!repeat) add_report(p, k);
                    if (!good_reported_) {
                        good_reported_ = true;
                        good_end_ = decided_frame(k);
                        deadline_bit_ = f.end_bit + RUN_ON_BITS;
                    }
                }
            }
        }
        path.previous = decision;
    }

    // the other paths run on for 64 bits after the first good frame
    if (good_reported_ && k - DECISION_DELAY >= deadline_bit_)
        for (int p = 0; p < PATHS; ++p)
            if (paths_[p].active) {
                paths_[p].deframer.stop();
                paths_[p].active = false;
                paths_[p].deframer.frame().last_step = k;
            }
}

void EngineContext::final_report() {
    if (good_reported_) return;
    for (int p = 0; p < PATHS; ++p)
        if (paths_[p].deframer.frame().flag) {
            add_report(p, next_step_ - 1);
            return;
        }
}

bool EngineContext::advance(const Rings& rings) {
    if (finished_) return true;

    // acquisition window
    if (!timed_) {
        const Fetch got = fetch(rings, n0_ + 124);
        if (got != READY) return got == STOP;
        acquire_timing();
    }
    if (!acquired_) {
        const Fetch got = fetch(rings, last_frame(TRAINING_SYMBOLS));
        if (got != READY) return got == STOP;
        acquire_paths();
    }

    // symbol steps
    for (;;) {
        if (!paths_[0].active && !paths_[1].active && !paths_[2].active) {
            final_report();
            return finished_ = true;
        }
        const int k = next_step_;
        const Fetch got = fetch(rings, last_frame(k));
        if (got != READY) return got == STOP;
        step(k);
        last_step_ = k;
        ++next_step_;
    }
}

// DEFRAMER

void Deframer::finish(int n) {
    frame_.n = std::max(0, n);
    frame_.bits.assign(collected_.begin(), collected_.begin() + frame_.n);
    frame_.ended = true;
    frame_.end_bit = number_;
}

void Deframer::stop() {
    if (frame_.ended) return;
    if (in_frame_)
        finish(int(collected_.size()));
    else
        frame_.ended = true;
}

bool Deframer::push(int bit, int number) {
    if (frame_.ended) return true;
    number_ = number;
    if (!in_frame_) {
        window_ = ((window_ << 1) | uint32_t(bit)) & 0xFF;
        ++seen_;
        const int first = number - 7;
        if (seen_ >= 8 && window_ == 0x7E && first >= FLAG_FIRST_LOW && first <= FLAG_FIRST_HIGH) {
            in_frame_ = true;
            frame_.flag = true;
            frame_.flag_bit = first;
        } else if (number >= FLAG_FIRST_HIGH + 7) {
            frame_.ended = true;
        }
        return frame_.ended;
    }

    ++since_flag_;
    const int count = int(collected_.size());
    if (six_) {
        // a 0 ends the frame, whose last six collected bits were the flag's
        if (bit == 0) {
            finish(count - 6);
            frame_.good = frame_.n >= 16 && crc16_bits(frame_.bits, frame_.n) == 0xF0B8;
        } else {
            finish(count);
        }
        return true;
    }
    if (ones_ == 5) {
        if (bit == 0)
            ones_ = 0;
        else
            six_ = true;
    } else {
        collected_.push_back(uint8_t(bit));
        ones_ = bit ? ones_ + 1 : 0;
        if (int(collected_.size()) > MAX_COLLECTED) {
            finish(int(collected_.size()));
            return true;
        }
    }
    if (since_flag_ >= MAX_AFTER_FLAG) {
        finish(int(collected_.size()));
        return true;
    }
    return false;
}

unsigned crc16_bits(const std::vector<uint8_t>& bits, int n) {
    unsigned reg = 0xFFFF;
    for (int i = 0; i < n; ++i) {
        const unsigned feedback = (reg ^ bits[size_t(i)]) & 1u;
        reg >>= 1;
        if (feedback) reg ^= 0x8408u;
    }
    return reg;
}

// JOB RECORDS

uint64_t JobRecord::word() const {
    return (uint64_t(1) << 63) | (uint64_t(entry & 15) << 56) | (uint64_t(kind & 3) << 54) |
           (uint64_t(antennas & 3) << 52) | (uint64_t(start & 0xFFFF) << 36) | (uint64_t(size_less_one & 3) << 34) |
           (uint64_t(peak) << 33) | (uint64_t(floor_b) << 16) | floor_a;
}

JobRecord JobRecord::from(uint64_t w) {
    JobRecord r;
    r.entry = int((w >> 56) & 15);
    r.kind = int((w >> 54) & 3);
    r.antennas = int((w >> 52) & 3);
    r.start = uint32_t((w >> 36) & 0xFFFF);
    r.size_less_one = int((w >> 34) & 3);
    r.peak = (w >> 33) & 1;
    r.floor_b = uint16_t((w >> 16) & 0xFFFF);
    r.floor_a = uint16_t(w & 0xFFFF);
    return r;
}

uint32_t rebuild_start(uint32_t ring_frame, uint32_t start16) {
    const uint32_t newest = (ring_frame - 1) & TAG_MASK;
    const uint32_t back = (newest - start16) & 0xFFFF;
    return (newest - back) & TAG_MASK;
}

EngineJob engine_job(const JobRecord& record, const Rings& rings) {
    const uint32_t tag = rebuild_start(rings.ring_frame(), record.start);
    const uint64_t newest = rings.written - 1;
    EngineJob job;
    job.entry = record.entry;
    job.start = newest - ((newest - tag) & TAG_MASK);
    job.floor_code[0] = record.floor_a;
    job.floor_code[1] = record.floor_b;
    return job;
}

// EXPORT PACKETS

std::vector<Packet> context_packets(const EngineContext& context, const PulseState& pulses, int bin) {
    std::vector<Packet> out;
    for (const MessageReport& r : context.reports())
        out.push_back(message_packet(r, context.job().entry, bin, stamp(pulses, r.arrival)));
    return out;
}

Packet message_packet(const MessageReport& r, int entry, int bin, const Stamp& arrival) {
    const int bit_words = (r.n + 31) / 32;
    Packet p;
    p.push_back((1u << 24) | uint32_t(2 + 5 + bit_words));
    p.push_back(arrival.pulse);
    p.push_back(arrival.pair);
    const uint32_t status = uint32_t(r.good) | (uint32_t(arrival.hold) << 1) | (uint32_t(r.used[0]) << 2) |
                            (uint32_t(r.used[1]) << 3) | (uint32_t(r.path & 3) << 4);
    p.push_back((status << 24) | (uint32_t(entry & 255) << 16) | uint32_t(bin & 511));
    p.push_back(arrival.pulse);
    p.push_back(arrival.pair);
    p.push_back((uint32_t(arrival.fraction & 255) << 24) | uint32_t(r.n & 0xFFFF));
    p.push_back(0);
    for (int w = 0; w < bit_words; ++w) {
        uint32_t word = 0;
        for (int b = 0; b < 32; ++b) {
            const int i = 32 * w + b;
            if (i < r.n && r.bits[size_t(i)]) word |= 1u << (31 - b);
        }
        p.push_back(word);
    }
    return p;
}

int iq_value(const RingWord& word, int exponent, bool quadrature) {
    const int64_t mantissa = quadrature ? word.q : word.i;
    const int64_t v = word.s >= 14 ? 0 : (mantissa << word.s);
    return int(sat(rnd0(v, exponent), 12));
}

int iq_exponent(const std::vector<RingWord>& words) {
    for (int e = 0;; ++e) {
        bool fits = true;
        for (const RingWord& w : words) {
            if (w.s >= 14) continue;
            for (int part = 0; part < 2 && fits; ++part) {
                const int64_t v = int64_t(part ? w.q : w.i) << w.s;
                const int64_t r = rnd0(v, e);
                fits = r >= -2048 && r <= 2047;
            }
            if (!fits) break;
        }
        if (fits) return e;
    }
}

Packet iq_packet(const IqBlock& b) {
    const int m = int(b.words[0].size());
    std::vector<uint8_t> bytes;
    for (int k = 0; k < m; ++k)
        for (int a = 0; a < 2; ++a) {
            const uint32_t I = uint32_t(iq_value(b.words[a][size_t(k)], b.exponent[a], false)) & 0xFFF;
            const uint32_t Q = uint32_t(iq_value(b.words[a][size_t(k)], b.exponent[a], true)) & 0xFFF;
            bytes.push_back(uint8_t(I >> 4));
            bytes.push_back(uint8_t(((I & 15) << 4) | (Q >> 8)));
            bytes.push_back(uint8_t(Q & 255));
        }
    while (bytes.size() % 4) bytes.push_back(0);
    Packet p;
    p.push_back((2u << 24) | uint32_t(2 + 5 + bytes.size() / 4));
    p.push_back(b.first.pulse);
    p.push_back(b.first.pair);
    p.push_back((uint32_t(b.flags & 255) << 24) | (uint32_t(b.entry & 255) << 16) | uint32_t(b.bin & 511));
    p.push_back((uint32_t(b.burst & 0xFFFF) << 16) | uint32_t(b.index & 0xFFFF));
    p.push_back(b.first.pulse);
    p.push_back(b.first.pair);
    p.push_back((uint32_t(b.exponent[0] & 255) << 24) | (uint32_t(b.exponent[1] & 255) << 16) | uint32_t(m & 0xFFFF));
    for (size_t i = 0; i < bytes.size(); i += 4)
        p.push_back((uint32_t(bytes[i]) << 24) | (uint32_t(bytes[i + 1]) << 16) | (uint32_t(bytes[i + 2]) << 8) |
                    bytes[i + 3]);
    return p;
}

}  // namespace rx
}  // namespace osier
