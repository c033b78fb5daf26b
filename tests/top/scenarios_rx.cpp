#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>

#include "ais_tx.h"
#include "harness.h"
#include "rx.h"

namespace tb {

namespace {

using namespace osier::rx;

constexpr double FRAME_S = 2048.0 / 102.4e6;
constexpr int SHORT_MESSAGE_BITS = 16;          // two bytes keep a burst near 9 ms
// The burst detector sets its floors at the end of its first 1,333-frame
// period, counted from the first frame that is up (about frame 15), so at
// frame 1,348 (27.6 ms), and a group with no floor stays low. The first
// burst therefore starts at 30 ms; +burst_us moves it for a negative run.
double BURST_US = 30000.0;
constexpr int IQ_BLOCK = 232;
constexpr int IQ_LONGEST = 6666;

using MapList = std::vector<std::pair<int, uint32_t>>;

// BURSTS SENT
struct SentBurst {
    std::string name;
    int entry = 0;
    unsigned antennas = 3;
    bool expect = true;            // must be decoded exactly once
    bool failed_frame = false;     // sent with a wrong FCS, so reported as a failed frame
    double flag_s = 0.0;           // waveform time of the start flag's first bit
    double end_s = 0.0;
    std::vector<int> bits;         // data and FCS as the message carries them
    int found = 0;
};

// RECEIVE-SIDE SCOREBOARD
// The model rings are written from the model channelizer frames, which the
// harness has matched to the RTL, and from the dsp map copy as the ring
// writer takes it for each frame. The bit-exact burst detector runs on the
// same words, and every job that det_top takes from the job FIFO runs
// through the model engine or the IQ copy rule on those rings. Ring words,
// job records, engine traces and every packet on the wire must equal the
// model's word for word.
struct RxCheck {
    Rings rings;
    std::deque<ChainCheck::FrameExpected> frames[2];
    struct FrameControl {
        Map map;
        uint32_t energy, correlation;
        bool slot_start;
    };
    std::map<uint32_t, FrameControl> control_of_frame;   // by frame tag, from its first ring word
    Map last_map;
    bool have_last_map = false;
    Map map_seen, map_at_readout;       // copy after the last dsp_clk edge, and as the writer took it
    uint32_t map_words[7] = {};

    BurstDetector detector;
    std::deque<uint64_t> model_jobs, rtl_jobs;
    uint64_t jobs_compared = 0, job_mismatches = 0, rtl_jobs_dropped = 0;

    struct RtlWord {
        int entry, antenna;
        uint32_t frame;
        uint64_t data;
    };
    std::deque<RtlWord> rtl_words;
    uint64_t words_checked = 0, word_mismatches = 0;

    struct Context {
        EngineContext engine;
        int bin;
        uint64_t taken;            // det cycle of the job
        bool done;
        size_t reported = 0;       // reports already made into model packets
        bool noticed = false;      // end notice given
    };
    std::vector<EndNotice> notices;  // end notices for the detector's next frame
    std::vector<Context> contexts;

    // One IQ job, in arrival order; a job waits while an older one of its
    // head runs, and every entry of the group keeps the head's length.
    struct IqJob {
        int head = 0, size = 1;
        uint64_t start = 0, end = UINT64_MAX;
        bool started = false;
        uint64_t next = 0;                   // first frame of the next block
        int index = 0;
        int burst = 0;
        bool done = false;
        uint64_t taken = 0;
    };
    std::vector<IqJob> iq_jobs;
    int iq_bursts = 0;
    uint64_t iq_dropped = 0;

    struct ModelPacket {
        int kind = 0;
        int entry = 0;
        int bin = 0;
        MessageReport report;
        IqBlock block;
        uint64_t stamp_x = 0;
        uint64_t from_cycle = 0;   // det cycle from which its pulse records apply
        uint64_t made_frame = 0;
        bool matched = false;
    };
    std::vector<ModelPacket> packets;

    struct PulseView {
        uint64_t cycle;
        PulseState state;
    };
    std::vector<PulseView> pulses;
    uint32_t last_pulse_words[3] = {};
    bool have_pulse_view = false, last_old_valid = false;

    // engine trace records waiting for the model context to reach them
    struct SymbolRecord {
        uint32_t start;
        int entry, k;
        int x[2][2], d[3][2], z[3], metric[3][4], decision[3];
    };
    struct AcqRecord {
        uint32_t start;
        int entry, K, sd, angle, tau, w[3][2], sz[3], S[3];
    };
    std::deque<SymbolRecord> symbol_records;
    std::deque<AcqRecord> acq_records;
    uint64_t symbols_compared = 0, acquisitions_compared = 0, trace_mismatches = 0;

    struct JobSeen {
        uint64_t cycle;
        JobRecord job;
    };
    std::vector<JobSeen> jobs;
    uint64_t ais_jobs = 0, iq_started = 0, cut = 0, no_flag = 0;
    uint64_t messages_matched = 0, iq_matched = 0;
    uint64_t det_cycles = 0;
    bool last_det_clk = false;
    std::vector<ExportPacket> message_log, iq_log;

    uint64_t loss_frame = 0;      // model packets made before it may be lost on the wire
    int ring_bias = 0, message_bias = 0, iq_bias = 0, job_bias = 0, trace_bias = 0;
    bool stop_on_fail = false;    // a negative run ends at its first failure
    double arrival_bias_ns = 0.0;
    bool check_arrivals = false;
    std::vector<SentBurst> sent;
};

RxCheck rx;

void compare_traces(Top &t);

uint64_t bits_of(const uint32_t *w, int low, int bits) {
    uint64_t v = 0;
    for (int k = 0; k < bits; ++k) v |= uint64_t((w[(low + k) / 32] >> ((low + k) % 32)) & 1u) << k;
    return v;
}

PulseRecord pulse_record(const uint32_t *w) {
    PulseRecord r;
    r.hold = w[0] & 1;
    r.marker = uint32_t(bits_of(w, 1, 32));
    r.pulse = uint32_t(bits_of(w, 33, 32));
    return r;
}

std::string hex_words(const std::vector<uint32_t> &w, size_t from, size_t count) {
    std::string text;
    char part[16];
    for (size_t k = from; k < w.size() && k < from + count; ++k) {
        snprintf(part, sizeof part, " %08x", w[k]);
        text += part;
    }
    return text;
}

std::vector<int> message_bits(const ExportPacket &p) {
    std::vector<int> bits;
    uint32_t n = p.words[5] & 0xFFFF;
    for (uint32_t k = 0; k < n && 7 + k / 32 < p.words.size(); ++k)
        bits.push_back(int((p.words[7 + k / 32] >> (31 - k % 32)) & 1));
    return bits;
}

int packet_entry(const ExportPacket &p) { return int((p.words[2] >> 16) & 0xFF); }

void reset_det_side() {
    rx.loss_frame = rx.rings.written;
    rx.contexts.clear();
    rx.notices.clear();
    rx.symbol_records.clear();
    rx.acq_records.clear();
    for (RxCheck::IqJob &j : rx.iq_jobs) j.done = true;
    rx.iq_bursts = 0;
}

// MODEL PACKETS
// The packets of one block of frames first to last, one per entry of the
// group. The bin is the map's when the packet is made, as det writes the
// map's bin of that moment.
void iq_block_out(RxCheck::IqJob &j, uint64_t first, uint64_t last, bool final_block, bool cut) {
    for (int e = j.head; e < j.head + j.size && e < ENTRIES; ++e) {
        RxCheck::ModelPacket m;
        m.kind = KIND_IQ;
        m.entry = e;
        IqBlock &block = m.block;
        block.entry = e;
        block.bin = rx.map_seen[e].bin;
        block.burst = j.burst;
        block.index = j.index;
        bool up[2] = {true, true};
        for (int a = 0; a < 2; ++a) {
            for (uint64_t f = first; f <= last; ++f) block.words[a].push_back(rx.rings.word(a, e, f));
            for (const RingWord &w : block.words[a]) up[a] = up[a] && w.s != SHIFT_DOWN;
            block.exponent[a] = iq_exponent(block.words[a]);
        }
        if (rx.iq_bias && block.index == 0) ++block.words[0][0].i;
        block.flags = (block.index == 0 ? 1 : 0) | (final_block ? 2 : 0) | (up[0] ? 8 : 0) | (up[1] ? 16 : 0) |
                      (cut ? 32 : 0);
        m.stamp_x = 24 * first;
        m.from_cycle = j.taken;
        m.made_frame = rx.rings.written;
        rx.packets.push_back(m);
    }
    ++j.index;
}

// A job starts when it is the oldest of its head, and is dropped if its
// start is no longer readable then; the burst number counts the jobs
// started. A block goes out once its frames are 32 frames older than the
// newest, and, unless it ends the run, the frame after it too, so that a
// mark on that frame makes it the last block. A mark on any entry of the
// group ends the run before the marked frame.
void iq_advance() {
    if (rx.rings.written < 33) return;
    const uint64_t available = rx.rings.written - 33;
    std::array<bool, ENTRIES> waiting{};
    for (RxCheck::IqJob &j : rx.iq_jobs) {
        if (j.done || waiting[j.head]) continue;
        waiting[j.head] = true;
        if (!j.started) {
            if (!rx.rings.readable(j.start)) {
                j.done = true;
                ++rx.iq_dropped;
                waiting[j.head] = false;
                continue;
            }
            j.started = true;
            j.next = j.start;
            j.burst = rx.iq_bursts++ & 0xFFFF;
        }
        while (!j.done) {
            uint64_t limit = std::min(j.end, j.start + IQ_LONGEST);
            uint64_t last = std::min(j.next + IQ_BLOCK - 1, limit);
            bool at_limit = last == limit;
            if (last + (at_limit ? 0 : 1) > available) break;
            if (last < j.next) {
                j.done = true;
                break;
            }
            bool cut = false;
            for (uint64_t f = j.next; f <= last + (at_limit ? 0 : 1) && !cut; ++f)
                for (int e = j.head; e < j.head + j.size && e < ENTRIES && !cut; ++e)
                    if (rx.rings.word(0, e, f).s == SHIFT_MARK || rx.rings.word(1, e, f).s == SHIFT_MARK) {
                        cut = true;
                        last = f - 1;
                    }
            if (cut) ++rx.cut;
            if (cut && last + 1 == j.next) {
                j.done = true;
                break;
            }
            iq_block_out(j, j.next, last, cut || at_limit, cut);
            j.next = last + 1;
            j.done = cut || at_limit;
        }
        if (j.done) waiting[j.head] = false;
    }
}

// A context's end notice goes with its first good frame, or else with its end.
void give_notice(RxCheck::Context &c) {
    EndNotice n;
    n.head = c.engine.job().entry;
    n.start = uint16_t(c.engine.job().start);
    n.end = uint16_t(c.engine.notice_end());
    rx.notices.push_back(n);
    c.noticed = true;
}

// Runs every model context and IQ copy over the frames stored so far.
void advance() {
    // A good frame is reported in the step in which its path ends, and one
    // reported before a cut stands.
    for (RxCheck::Context &c : rx.contexts) {
        if (c.done) continue;
        const bool finished = c.engine.advance(rx.rings);
        for (; c.reported < c.engine.reports().size(); ++c.reported) {
            RxCheck::ModelPacket m;
            m.kind = KIND_MESSAGE;
            m.entry = c.engine.job().entry;
            m.bin = c.bin;
            m.report = c.engine.reports()[c.reported];
            if (rx.message_bias && !m.report.bits.empty()) m.report.bits[0] ^= 1;
            m.from_cycle = c.taken;
            m.made_frame = rx.rings.written;
            rx.packets.push_back(m);
            if (m.report.good && !c.noticed) give_notice(c);
        }
        if (!finished) continue;
        c.done = true;
        if (!c.noticed) give_notice(c);
        if (c.engine.cut()) ++rx.cut;
        if (c.engine.no_flag()) ++rx.no_flag;
    }
    iq_advance();
}

// Job records in the order offered, model against RTL.
void compare_jobs(Top &t) {
    while (!rx.model_jobs.empty() && !rx.rtl_jobs.empty()) {
        uint64_t want = rx.model_jobs.front(), got = rx.rtl_jobs.front();
        rx.model_jobs.pop_front();
        rx.rtl_jobs.pop_front();
        ++rx.jobs_compared;
        if (want != got && rx.job_mismatches++ < 6) {
            char text[160];
            snprintf(text, sizeof text, "job record mismatch: RTL 0x%016llx model 0x%016llx",
                     (unsigned long long)got, (unsigned long long)want);
            t.fail(text);
        }
    }
}

// A frame is stored in the model rings once both antennas' model frames and
// the RTL's first ring word of it (which gives the map copy) are in. The
// RTL's ring words of the frame are then compared with the model's.
void store_frames(Top &t) {
    while (!rx.frames[0].empty() && !rx.frames[1].empty()) {
        const ChainCheck::FrameExpected &fa = rx.frames[0].front(), &fb = rx.frames[1].front();
        if (fa.frame.f != fb.frame.f) {
            int older = fa.frame.f < fb.frame.f ? 0 : 1;
            t.fail("receive model: frame " + std::to_string(rx.frames[older].front().frame.f) +
                   " of one antenna only");
            rx.frames[older].pop_front();
            continue;
        }
        uint32_t tag = fa.frame.tag & TAG_MASK;
        auto it = rx.control_of_frame.find(tag);
        if (it == rx.control_of_frame.end()) return;
        const RxCheck::FrameControl control = it->second;
        const Map &map = control.map;
        const ChainCheck::FrameExpected *by_antenna[2] = {&fa, &fb};
        uint64_t f = fa.frame.f;
        std::vector<WordOut> words;
        for (int e = 0; e < ENTRIES; ++e) {
            bool marked = rx.have_last_map && !(rx.last_map[e] == map[e]);
            for (int a = 0; a < 2; ++a) {
                WordOut w;
                w.entry = e;
                w.antenna = a;
                w.frame = f;
                w.sample = by_antenna[a]->frame.bin[map[e].bin];
                if (!by_antenna[a]->up)
                    w.word = RingWord{SHIFT_DOWN, 0, 0};
                else if (marked)
                    w.word = RingWord{SHIFT_MARK, 0, 0};
                else
                    w.word = ring_word(w.sample);
                if (rx.ring_bias && e == 0 && a == 0 && w.word.s <= 6) w.word.i += 1;
                rx.rings.store(a, e, f, w.word);
                words.push_back(w);
            }
        }
        rx.rings.written = f + 1;
        rx.last_map = map;
        rx.have_last_map = true;
        rx.control_of_frame.erase(it);
        bool up[2] = {fa.up, fb.up};
        rx.frames[0].pop_front();
        rx.frames[1].pop_front();

        // burst detector, against the job records the RTL offers, with the
        // end notices of the model contexts made since the frame before
        for (const EndNotice &n : rx.notices) rx.detector.notice(n);
        rx.notices.clear();
        rx.detector.set_thresholds(control.energy, control.correlation);
        for (uint64_t job : rx.detector.frame(f, words, map, control.slot_start, up))
            rx.model_jobs.push_back(job ^ uint64_t(rx.job_bias));
        compare_jobs(t);

        while (!rx.rtl_words.empty() && ((tag - rx.rtl_words.front().frame) & TAG_MASK) < (1u << 23)) {
            RxCheck::RtlWord w = rx.rtl_words.front();
            rx.rtl_words.pop_front();
            uint64_t frame = f - ((tag - w.frame) & TAG_MASK);
            if (frame + 1000 < rx.rings.written) continue;
            uint64_t want = rx.rings.word(w.antenna, w.entry, frame).bits();
            ++rx.words_checked;
            if (want != w.data && rx.word_mismatches++ < 8) {
                char text[200];
                snprintf(text, sizeof text,
                         "ring word mismatch: frame %llu entry %d antenna %c: RTL 0x%09llx model 0x%09llx",
                         (unsigned long long)frame, w.entry, 'A' + w.antenna, (unsigned long long)w.data,
                         (unsigned long long)want);
                t.fail(text);
            }
        }
        advance();
        compare_traces(t);
    }
}

// PROBES
// The ring writer's output, the dsp copies and the slot start at each
// frame's first ring word, and the job records offered to the job FIFO, at
// every dsp_clk edge.
void dsp_edge(Top &t) {
    Vtb_top *v = t.top.get();
    if (v->burst_job_valid) {
        rx.rtl_jobs.push_back(v->burst_job_data);
        if (v->burst_job_full) ++rx.rtl_jobs_dropped;
        compare_jobs(t);
    }
    // The writer compares its registered copy of the map when a frame's
    // read-out starts, so the map of that frame is the copy one edge earlier.
    if (v->ring_readout) rx.map_at_readout = rx.map_seen;
    if (!std::equal(v->map_copy.data(), v->map_copy.data() + 7, rx.map_words)) {
        std::copy(v->map_copy.data(), v->map_copy.data() + 7, rx.map_words);
        for (int e = 0; e < ENTRIES; ++e) rx.map_seen[e] = MapEntry::from(uint32_t(bits_of(rx.map_words, 14 * e, 14)));
    }
    if (!v->ring_word_valid) return;
    uint64_t data = v->ring_word_data;
    if (v->ring_word_entry == 0 && v->ring_word_antenna == 0) {
        RxCheck::FrameControl c;
        c.map = rx.map_at_readout;
        c.energy = v->energy_copy;
        c.correlation = v->correlation_copy;
        c.slot_start = (v->slot_start & TAG_MASK) == v->ring_word_frame;
        rx.control_of_frame[v->ring_word_frame] = c;
    }
    rx.rtl_words.push_back({int(v->ring_word_entry), int(v->ring_word_antenna), v->ring_word_frame, data});
    store_frames(t);
}

// ENGINE TRACE
int64_t signed_bits(const uint32_t *w, int low, int bits) {
    uint64_t v = bits_of(w, low, bits);
    return int64_t(v << (64 - bits)) >> (64 - bits);
}

// A field of a probe, whether Verilator holds it in an integer or in words
template <std::size_t N>
uint64_t field(const VlWide<N> &w, int low, int bits) {
    return bits_of(w.data(), low, bits);
}
uint64_t field(uint64_t w, int low, int bits) { return (w >> low) & ((uint64_t(1) << bits) - 1); }

RxCheck::Context *context_of(uint32_t start, int entry) {
    for (RxCheck::Context &c : rx.contexts)
        if (c.engine.job().entry == entry && (c.engine.job().start & TAG_MASK) == start) return &c;
    return nullptr;
}

void trace_mismatch(Top &t, const std::string &text) {
    if (rx.trace_mismatches++ < 6) t.fail("engine trace mismatch: " + text);
}

// Each record is compared once the model context has run that far, as
// the decoder's unit test compares them.
void compare_traces(Top &t) {
    while (!rx.acq_records.empty()) {
        const RxCheck::AcqRecord &r = rx.acq_records.front();
        RxCheck::Context *c = context_of(r.start, r.entry);
        if (c && !c->engine.acquired() && !c->done) return;
        if (!c) {
            trace_mismatch(t, "acquisition of a job the model has not, entry " + std::to_string(r.entry));
        } else {
            const Acquisition &m = c->engine.acquisition();
            bool same = r.K == m.K && r.sd == m.sd && r.angle == m.angle && r.tau == m.tau;
            for (int p = 0; p < 3; ++p)
                same = same && r.w[p][0] == m.w_re[p] && r.w[p][1] == m.w_im[p] && r.sz[p] == m.sz[p] && r.S[p] == m.S[p];
            if (!same)
                trace_mismatch(t, "acquisition of entry " + std::to_string(r.entry) + " from frame " +
                                      std::to_string(r.start) + ": RTL K " + std::to_string(r.K) + " A " +
                                      std::to_string(r.angle) + " tau " + std::to_string(r.tau) + ", model K " +
                                      std::to_string(m.K) + " A " + std::to_string(m.angle) + " tau " + std::to_string(m.tau));
            ++rx.acquisitions_compared;
        }
        rx.acq_records.pop_front();
    }
    while (!rx.symbol_records.empty()) {
        const RxCheck::SymbolRecord &r = rx.symbol_records.front();
        RxCheck::Context *c = context_of(r.start, r.entry);
        if (c && c->engine.symbols().size() < size_t(r.k) && !c->done) return;
        if (!c || r.k < 1 || c->engine.symbols().size() < size_t(r.k)) {
            trace_mismatch(t, "symbol " + std::to_string(r.k) + " of entry " + std::to_string(r.entry) +
                                  " from frame " + std::to_string(r.start) + " beyond the model");
            rx.symbol_records.pop_front();
            continue;
        }
        const SymbolTrace &m = c->engine.symbols()[size_t(r.k - 1)];
        std::string diff;
        for (int a = 0; a < 2; ++a)
            if (r.x[a][0] != m.x[a].i || r.x[a][1] != m.x[a].q) diff += " x" + std::string(a ? "B" : "A");
        for (int p = 0; p < 3; ++p) {
            if (r.d[p][0] != m.D[p].i || r.d[p][1] != m.D[p].q) diff += " D" + std::to_string(p);
            if (!m.active[p]) continue;
            if (r.z[p] != m.z[p] + (rx.trace_bias && r.k == 20 ? 1 : 0)) diff += " z" + std::to_string(p);
            for (int q = 0; q < 4; ++q)
                if ((r.metric[p][q] & 0xFFFFFF) != (m.metric[p][q] & 0xFFFFFF)) {
                    diff += " M" + std::to_string(p);
                    break;
                }
            if (m.decision[p] >= 0 && r.decision[p] != m.decision[p]) diff += " decision" + std::to_string(p);
        }
        if (!diff.empty())
            trace_mismatch(t, "entry " + std::to_string(r.entry) + " from frame " + std::to_string(r.start) +
                                  " symbol " + std::to_string(r.k) + ":" + diff);
        ++rx.symbols_compared;
        rx.symbol_records.pop_front();
    }
}

void collect_traces(Top &t) {
    Vtb_top *v = t.top.get();
    for (int e = 0; e < 2; ++e) {
        if ((v->trace_symbol_valid >> e) & 1) {
            RxCheck::SymbolRecord r;
            r.start = uint32_t(field(v->trace_start, 24 * e, 24));
            r.entry = int(field(v->trace_entry, 4 * e, 4));
            r.k = int(field(v->trace_symbol, 11 * e, 11));
            // I of A sits at index 0, then Q of A, I of B and Q of B
            for (int i = 0; i < 4; ++i) r.x[i / 2][i % 2] = int(signed_bits(v->trace_x.data(), 18 * (4 * e + i), 18));
            for (int p = 0; p < 3; ++p) {
                int low = 38 * (3 * e + p);
                r.d[p][1] = int(signed_bits(v->trace_d.data(), low, 19));
                r.d[p][0] = int(signed_bits(v->trace_d.data(), low + 19, 19));
                r.z[p] = int(signed_bits(v->trace_z.data(), 14 * (3 * e + p), 14));
                for (int q = 0; q < 4; ++q)
                    r.metric[p][q] = int(signed_bits(v->trace_metric.data(), 24 * (4 * (3 * e + p) + q), 24));
                r.decision[p] = int(field(v->trace_decision, 3 * e + p, 1));
            }
            rx.symbol_records.push_back(r);
        }
        if ((v->trace_acq_valid >> e) & 1) {
            RxCheck::AcqRecord r;
            r.start = uint32_t(field(v->trace_acq_start, 24 * e, 24));
            r.entry = int(field(v->trace_acq_entry, 4 * e, 4));
            r.K = int(field(v->trace_k, 4 * e, 4));
            r.sd = int(field(v->trace_sd, 4 * e, 4));
            r.angle = int(field(v->trace_angle, 16 * e, 16));
            r.tau = int(field(v->trace_tau, 7 * e, 7));
            for (int p = 0; p < 3; ++p) {
                int low = 20 * (3 * e + p);
                r.w[p][1] = int(signed_bits(v->trace_w.data(), low, 10));
                r.w[p][0] = int(signed_bits(v->trace_w.data(), low + 10, 10));
                r.sz[p] = int(field(v->trace_sz, 5 * (3 * e + p), 5));
                r.S[p] = int(field(v->trace_s, 11 * (3 * e + p), 11));
            }
            rx.acq_records.push_back(r);
        }
    }
    compare_traces(t);
}

// det_top's side of the job FIFO and its pulse records, at every det_clk
// edge.
void det_edge(Top &t) {
    Vtb_top *v = t.top.get();
    ++rx.det_cycles;

    // det keeps the records that arrive on pulse_new, so the model's list
    // takes each new record in turn. A restart of the handshake leaves the
    // newest with no older one, and the list starts again from it.
    uint32_t words[3] = {v->det_pulse_new[0], v->det_pulse_new[1], v->det_pulse_new[2] & 1u};
    bool restart = !v->det_pulse_old_valid && rx.last_old_valid;
    rx.last_old_valid = v->det_pulse_old_valid;
    if (!rx.have_pulse_view || restart || !std::equal(words, words + 3, rx.last_pulse_words)) {
        PulseState state = restart ? PulseState() : rx.pulses.back().state;
        PulseRecord record = pulse_record(v->det_pulse_new.data());
        if (restart)
            state.records.front() = record, state.newest = record;
        else
            state.push(record);
        rx.pulses.push_back({rx.det_cycles, state});
        std::copy(words, words + 3, rx.last_pulse_words);
        rx.have_pulse_view = true;
    }

    if (v->trace_symbol_valid || v->trace_acq_valid) collect_traces(t);

    if (v->rst_det) {
        if (!rx.contexts.empty() || rx.iq_bursts) reset_det_side();
        return;
    }
    if (!(v->det_job_valid && v->det_job_ready)) return;
    uint64_t word = v->det_job_data;
    JobRecord job = JobRecord::from(word);
    rx.jobs.push_back({rx.det_cycles, job});

    // the 16-bit start, rebuilt against det's ring_frame, then taken to the
    // model's full frame count
    uint32_t start24 = rebuild_start(v->det_ring_frame, job.start);
    uint64_t written = rx.rings.written;
    uint64_t start = written - ((uint32_t(written) - start24) & TAG_MASK);
    const Map &map = rx.last_map;
    if (job.kind == JOB_AIS) {
        ++rx.ais_jobs;
        EngineJob e;
        e.entry = job.entry;
        e.start = start;
        e.floor_code[0] = job.floor_a;
        e.floor_code[1] = job.floor_b;
        rx.contexts.push_back({EngineContext(e), map[job.entry].bin, rx.det_cycles, false});
    } else if (job.kind == JOB_IQ) {
        RxCheck::IqJob j;
        j.head = job.entry;
        j.size = job.size_less_one + 1;
        j.start = start;
        j.taken = rx.det_cycles;
        rx.iq_jobs.push_back(j);
        ++rx.iq_started;
    } else if (job.kind == JOB_END) {
        // the oldest job of the head with no end yet takes it
        for (RxCheck::IqJob &j : rx.iq_jobs)
            if (!j.done && j.head == job.entry && j.end == UINT64_MAX) {
                j.end = start;
                break;
            }
    }
    advance();
}

// MATCHING
// The stamp may be formed at any point of a context's run, so a model
// packet matches when every word agrees under the pulse records det held
// at some cycle from the job on.
template <class Make>
bool match(Top &t, const ExportPacket &p, int kind, const Make &make, const char *what) {
    size_t best = SIZE_MAX, best_same = 0;
    std::vector<uint32_t> best_words;
    for (size_t k = 0; k < rx.packets.size(); ++k) {
        RxCheck::ModelPacket &m = rx.packets[k];
        if (m.matched || m.kind != kind || m.entry != packet_entry(p)) continue;
        if (kind == KIND_IQ && m.block.index != int(p.words[3] & 0xFFFF)) continue;
        for (size_t v = 0; v < rx.pulses.size(); ++v) {
            if (v + 1 < rx.pulses.size() && rx.pulses[v + 1].cycle <= m.from_cycle) continue;
            Packet words = make(m, rx.pulses[v].state);
            std::vector<uint32_t> body(words.begin() + 1, words.end());
            if (body == p.words) {
                m.matched = true;
                return true;
            }
            size_t same = 0;
            while (same < body.size() && same < p.words.size() && body[same] == p.words[same]) ++same;
            if (best == SIZE_MAX || same > best_same) {
                best = k;
                best_same = same;
                best_words = body;
            }
        }
    }
    char text[400];
    if (best == SIZE_MAX)
        snprintf(text, sizeof text, "%s mismatch: entry %d, first words%s, has no model packet", what,
                 packet_entry(p), hex_words(p.words, 2, 5).c_str());
    else
        snprintf(text, sizeof text, "%s mismatch: entry %d word %zu: RTL%s, model%s", what, packet_entry(p),
                 best_same, hex_words(p.words, best_same, 4).c_str(), hex_words(best_words, best_same, 4).c_str());
    t.fail(text);
    return false;
}

void collect(Top &t) {
    t.poll();
    while (!t.messages.empty()) {
        ExportPacket p = t.messages.front();
        t.messages.pop_front();
        if (p.words.size() < 7) {
            t.fail("message packet of " + std::to_string(p.words.size()) + " words");
            continue;
        }
        uint32_t n = p.words[5] & 0xFFFF;
        if (p.words.size() != 7 + (n + 31) / 32) t.fail("message packet length does not follow n");
        rx.message_log.push_back(p);
        bool matched = match(t, p, KIND_MESSAGE, [](const RxCheck::ModelPacket &m, const PulseState &s) {
            return message_packet(m.report, m.entry, m.bin, stamp(s, m.report.arrival));
        }, "message");
        if (matched) ++rx.messages_matched;
        const bool good = p.words[2] >> 24 & 1;
        std::vector<int> bits = message_bits(p);
        bool known = false;
        for (SentBurst &s : rx.sent)
            if (s.failed_frame != good && s.entry == packet_entry(p) && s.bits == bits) {
                known = true;
                if (++s.found > 1) t.fail("burst '" + s.name + "' reported twice");
            }
        if (!known && good)
            t.fail("good message on entry " + std::to_string(packet_entry(p)) + " matches no burst sent");
    }
    while (!t.iq_packets.empty()) {
        ExportPacket p = t.iq_packets.front();
        t.iq_packets.pop_front();
        if (p.words.size() < 7) {
            t.fail("IQ packet of " + std::to_string(p.words.size()) + " words");
            continue;
        }
        uint32_t m = p.words[6] & 0xFFFF;
        if (m < 1 || m > IQ_BLOCK || p.words.size() != 7 + (6 * m + 3) / 4)
            t.fail("IQ packet length does not follow m");
        rx.iq_log.push_back(p);
        bool matched = match(t, p, KIND_IQ, [](const RxCheck::ModelPacket &mp, const PulseState &s) {
            IqBlock block = mp.block;
            block.first = stamp(s, mp.stamp_x);
            if (block.first.hold) block.flags |= 4;
            return iq_packet(block);
        }, "IQ");
        if (matched) ++rx.iq_matched;
    }
}

// The host's reading of an arrival: the pulse's edge plus (q + fraction)
// pairs scaled by N_P, the pairs between that pulse's marker and the next.
// Its error against the flag's pin time must lie within the specification's
// bound at the message's in-channel SNR, and messages whose flags reach the
// pins together within the bound of their difference (Specification, Time of
// arrival).
void check_arrivals(Top &t) {
    // BOUND
    constexpr double STEP_NS = 2048.0 / 24.0 / 102.4e6 * 1e9;   // 833.3 ns
    constexpr double STAMP_NS = 5.49;
    constexpr double OFFSET_NS = STEP_NS / 10;                   // b
    constexpr double NOISE_A = 535.0, NOISE_C = 500.0;            // sigma^2 = (a / rho + c / rho^2) steps^2
    constexpr double COVER = 3.29;
    auto sigma_ns = [](double rho) { return STEP_NS * std::sqrt(NOISE_A / rho + NOISE_C / (rho * rho)); };
    auto bound_ns = [&](double rho) { return STAMP_NS + STEP_NS / 2 + OFFSET_NS + COVER * sigma_ns(rho); };

    // IN-CHANNEL SNR
    // The mean power of the burst's 24 training bits in its bin, against that
    // of 128 frames that end 16 frames before its ramp, less one, from the
    // pin samples through the bit-exact decimator and channelizer.
    auto channel_snr = [&t](int antenna, int bin, double ramp_s) {
        const double ramp_frame = (ramp_s * 102.4e6 + 14465.0) / 2048.0;
        const int64_t first = int64_t(std::floor(ramp_frame)) - 200;
        const int64_t train = int64_t(std::ceil(ramp_frame + osier::RAMP_BITS * 50000.0 / osier::AIS_BAUD));
        const int64_t flag = int64_t(std::floor(ramp_frame + (osier::RAMP_BITS + osier::TRAINING_BITS) * 50000.0 /
                                                osier::AIS_BAUD));
        const int64_t quiet = int64_t(std::floor(ramp_frame)) - 16;
        if (first < 0) return -1.0;
        osier::Ddc ddc;
        osier::Channelizer channelizer;
        osier::DecSample sample;
        osier::Frame frame;
        double burst = 0, noise = 0;
        for (uint64_t pair = 2048 * uint64_t(first); pair < 2048 * uint64_t(flag + 1); ++pair) {
            const int x0 = t.source[antenna](2 * pair), x1 = t.source[antenna](2 * pair + 1);
            if (!ddc.push_pair(pair, x0, x1, &sample) || !channelizer.push(sample, &frame)) continue;
            const int64_t f = int64_t(frame.f);
            const double p = double(osier::power(frame.bin[size_t(bin & 511)]));
            if (f >= train && f < flag) burst += p;
            if (f >= quiet - 128 && f < quiet) noise += p;
        }
        if (noise <= 0) return -1.0;
        return std::max(1e-3, burst / double(flag - train) / (noise / 128.0) - 1.0);
    };

    std::vector<uint32_t> markers = t.pulse_pairs();
    struct Seen {
        double arrival, sigma;
    };
    std::map<double, std::vector<Seen>> by_time;
    for (const ExportPacket &p : rx.message_log) {
        const bool good = p.words[2] >> 24 & 1;
        std::vector<int> bits = message_bits(p);
        const SentBurst *burst = nullptr;
        for (const SentBurst &s : rx.sent)
            if (s.failed_frame != good && s.entry == packet_entry(p) && s.bits == bits) burst = &s;
        if (!burst) continue;
        uint32_t pulse = p.words[3];
        double q = double(p.words[4]) + double(p.words[5] >> 24) / 256.0;
        if (pulse < 1) {
            t.fail("arrival of '" + burst->name + "' names pulse 0");
            continue;
        }
        double n_p = double(PPS_PAIRS);
        if (pulse < markers.size())
            n_p = double(markers[pulse] - markers[pulse - 1]);
        else if (markers.size() >= 2)
            n_p = double(markers.back() - markers[markers.size() - 2]);
        double edge = double(t.pps_first) + double(pulse - 1) * double(t.pps_period_fs);
        double arrival = edge + q / n_p * double(t.pps_period_fs) + rx.arrival_bias_ns * 1e6;
        int antenna = burst->antennas == 2 ? 1 : 0;
        uint64_t sample = uint64_t(std::llround(burst->flag_s * osier::ADC_RATE));
        const std::vector<int64_t> &rising = t.chain[antenna].adc->rising_times;
        if (sample >= rising.size()) {
            t.fail("arrival of '" + burst->name + "': its flag sample was never driven");
            continue;
        }

        // path 0 adds the tone sums of its antennas, so their SNRs add
        uint32_t status = p.words[2] >> 24;
        int path = int((status >> 4) & 3);
        int bin = int(p.words[2] & 511);
        double ramp_s = burst->flag_s - double(osier::RAMP_BITS + osier::TRAINING_BITS) / osier::AIS_BAUD;
        double rho = 0;
        bool measured = true;
        for (int a = 0; a < 2; ++a) {
            if (!(path == a + 1 || (path == 0 && (status >> (2 + a) & 1)))) continue;
            double r = channel_snr(a, bin, ramp_s);
            measured = measured && r > 0;
            rho += r;
        }
        if (!measured || rho <= 0) {
            t.fail("arrival of '" + burst->name + "': no in-channel SNR");
            continue;
        }
        double error_ns = (arrival - double(rising[sample])) / 1e6;
        double bound = bound_ns(rho);
        char text[240];
        snprintf(text, sizeof text,
                 "arrival of '%s': pulse %u and %.3f pairs, %.1f ns from the flag's pin time, bound %.1f ns at "
                 "%.1f dB SNR",
                 burst->name.c_str(), pulse, q, error_ns, bound, 10 * std::log10(rho));
        t.notes.push_back(text);
        if (std::fabs(error_ns) > bound) t.fail(text);
        by_time[burst->flag_s].push_back({arrival, sigma_ns(rho)});
    }
    for (const auto &b : by_time)
        for (size_t i = 0; i < b.second.size(); ++i)
            for (size_t k = i + 1; k < b.second.size(); ++k) {
                const Seen &x = b.second[i], &y = b.second[k];
                double bound = STEP_NS + 2 * (STAMP_NS + OFFSET_NS) + COVER * std::hypot(x.sigma, y.sigma);
                double apart = std::fabs(x.arrival - y.arrival) / 1e6;
                if (apart <= bound) continue;
                char text[200];
                snprintf(text, sizeof text, "arrivals of the bursts at %.1f us differ by %.1f ns, bound %.1f ns",
                         b.first * 1e6, apart, bound);
                t.fail(text);
            }
}

// STEPS
void rx_enable(Top &t) {
    rx.ring_bias = int(t.args.number("model_ring_bias", 0));
    rx.message_bias = int(t.args.number("model_message_bias", 0));
    rx.iq_bias = int(t.args.number("model_iq_bias", 0));
    rx.arrival_bias_ns = double(t.args.number("arrival_bias_ns", 0));
    rx.job_bias = int(t.args.number("model_job_bias", 0));
    rx.trace_bias = int(t.args.number("model_trace_bias", 0));
    rx.stop_on_fail = rx.ring_bias || rx.message_bias || rx.iq_bias || rx.job_bias || rx.trace_bias ||
                      rx.arrival_bias_ns != 0.0;
    rx.pulses.push_back({rx.det_cycles, PulseState()});
    t.frame_hook = [&t](int antenna, const ChainCheck::FrameExpected &e) {
        rx.frames[antenna].push_back(e);
        store_frames(t);
    };
    t.dsp_edge_hook = [&t] { dsp_edge(t); };
    t.settle_hook = [&t] {
        bool clock = t.top->det_clk;
        if (clock && !rx.last_det_clk) det_edge(t);
        rx.last_det_clk = clock;
    };
    t.dsp_reset_hook = [] {
        rx.rings.clear();
        rx.frames[0].clear();
        rx.frames[1].clear();
        rx.rtl_words.clear();
        rx.control_of_frame.clear();
        rx.have_last_map = false;
        rx.detector.reset();
        rx.model_jobs.clear();
        rx.rtl_jobs.clear();
        reset_det_side();
    };
}

void run_until_us(Top &t, double us) {
    int64_t until = int64_t(us * double(FS_PER_US));
    while (t.now() < until && !t.kernel->stopped() && !(rx.stop_on_fail && !t.failures.empty())) {
        t.run_for(std::min<int64_t>(20 * FS_PER_US, until - t.now()));
        t.collect_stats();
        collect(t);
    }
}

// Runs past the last burst until every model context and IQ run has
// finished and each of their packets has been seen on the wire, for at most
// limit_us. A path that found a flag runs until six ones in its bits end or
// abort it, which after a burst can take many symbols of noise.
void run_out(Top &t, double limit_us = 15000.0) {
    double last = 0.0;
    for (const SentBurst &s : rx.sent) last = std::max(last, s.end_s);
    run_until_us(t, last * 1e6 + 500.0);
    auto settled = [] {
        for (const RxCheck::Context &c : rx.contexts)
            if (!c.done) return false;
        for (const RxCheck::IqJob &j : rx.iq_jobs)
            if (!j.done) return false;
        for (const RxCheck::ModelPacket &m : rx.packets)
            if (!m.matched && m.made_frame >= rx.loss_frame) return false;
        return true;
    };
    double end_us = std::max(last * 1e6, double(t.now()) / double(FS_PER_US)) + limit_us;
    while (!settled() && double(t.now()) / double(FS_PER_US) < end_us && !t.kernel->stopped() &&
           !(rx.stop_on_fail && !t.failures.empty()))
        run_until_us(t, double(t.now()) / double(FS_PER_US) + 100.0);
}

// The packets of the group at head, split into runs at each first packet:
// one run per burst on every entry, and the runs of one burst carry one
// burst number, the same first stamp and the same sample counts. With
// ended_by_fall >= 0, that many runs of the head end with a last packet
// that is not cut.
void expect_iq_group(Top &t, int head, int size, int bursts, int ended_by_fall = -1) {
    collect(t);
    std::vector<std::vector<std::vector<const ExportPacket *>>> runs(size);
    for (const ExportPacket &p : rx.iq_log) {
        int entry = packet_entry(p);
        if (entry < head || entry >= head + size) continue;
        auto &list = runs[entry - head];
        if ((p.words[3] & 0xFFFF) == 0 || list.empty()) list.emplace_back();
        list.back().push_back(&p);
    }
    for (int k = 0; k < size; ++k)
        if (int(runs[k].size()) != bursts)
            t.fail("IQ group at entry " + std::to_string(head) + ": entry " + std::to_string(head + k) + " has " +
                   std::to_string(runs[k].size()) + " runs, expected " + std::to_string(bursts));
    int falls = 0;
    for (size_t r = 0; r < runs[0].size(); ++r) {
        const std::vector<const ExportPacket *> &first = runs[0][r];
        for (int k = 0; k < size; ++k) {
            if (r >= runs[k].size()) continue;
            const std::vector<const ExportPacket *> &list = runs[k][r];
            for (size_t i = 0; i < list.size(); ++i) {
                uint32_t flags = list[i]->words[2] >> 24;
                if ((list[i]->words[3] & 0xFFFF) != i || bool(flags & 1) != (i == 0) ||
                    bool(flags & 2) != (i + 1 == list.size()))
                    t.fail("IQ run " + std::to_string(r) + " of entry " + std::to_string(head + k) +
                           ": packet order or first and last flags");
            }
            bool same = list.size() == first.size() && (list[0]->words[3] >> 16) == (first[0]->words[3] >> 16) &&
                        list[0]->words[4] == first[0]->words[4] && list[0]->words[5] == first[0]->words[5];
            for (size_t i = 0; same && i < list.size(); ++i)
                same = (list[i]->words[6] & 0xFFFF) == (first[i]->words[6] & 0xFFFF);
            if (!same)
                t.fail("IQ run " + std::to_string(r) + ": entry " + std::to_string(head + k) +
                       " differs in burst number, start, stamp or length from the group head");
        }
        if (((first.back()->words[2] >> 24) & 0x22) == 0x02) ++falls;
    }
    if (ended_by_fall >= 0 && falls != ended_by_fall)
        t.fail("IQ group at entry " + std::to_string(head) + ": " + std::to_string(falls) +
               " runs ended with a last packet, expected " + std::to_string(ended_by_fall));
}

void expect_cut(Top &t, int entry) {
    collect(t);
    bool cut = false;
    for (const ExportPacket &p : rx.iq_log)
        if (packet_entry(p) == entry && ((p.words[2] >> 24) & 0x22) == 0x22) cut = true;
    if (!cut) t.fail("no IQ packet of entry " + std::to_string(entry) + " ends with the cut flag");
}

// DOMAIN_RESET bit 3 alone: det must enter and leave its reset.
void det_reset(Top &t) {
    t.write(0x0005, 1u << 3);
    int64_t end = t.now() + 50 * FS_PER_US;
    while (t.now() < end && !(t.top->domain_down & 8)) t.run_for(100 * FS_PER_NS);
    end = t.now() + 50 * FS_PER_US;
    while (t.now() < end && (t.top->domain_down & 8)) t.run_for(100 * FS_PER_NS);
    if (t.top->domain_down & 8) t.fail("det did not leave its reset");
}

// After a det reset the detector registers hold their reset values and the
// dsp copies that burst detection uses hold the same values (RX-5).
void expect_det_registers_reset(Top &t, bool counters) {
    uint32_t value = 0;
    for (int e = 0; e < 16; ++e) {
        t.read(uint16_t(0x1000 + e), value);
        if (value != 0) t.fail("MAP entry " + std::to_string(e) + " survived the det reset");
    }
    for (int e = 0; e < 224; e += 32)
        if (field(t.top->map_copy, e, std::min(32, 224 - e)) != 0) t.fail("the dsp copy of the map survived the det reset");
    t.read(0x1010, value);
    if (value != t.top->energy_copy)
        t.fail("ENERGY_THRESHOLD reads " + std::to_string(value) + " after the det reset, its dsp copy holds " +
               std::to_string(t.top->energy_copy));
    t.read(0x1012, value);
    if (value != t.top->correlation_copy)
        t.fail("CORRELATION_THRESHOLD reads " + std::to_string(value) + " after the det reset, its dsp copy holds " +
               std::to_string(t.top->correlation_copy));
    if (!counters) return;
    t.read(0x1013, value);
    if (value != 0) t.fail("JOBS after the det reset reads " + std::to_string(value));
}

// Runs while busy() holds, for at most timeout_us; true when it ended.
bool run_while(Top &t, const std::function<bool()> &busy, double timeout_us) {
    int64_t end = t.now() + int64_t(timeout_us * double(FS_PER_US));
    while (busy() && t.now() < end) t.run_for(FS_PER_US);
    return !busy();
}

uint32_t det_counter(Top &t, uint16_t addr) {
    uint32_t value = 0;
    t.read(addr, value);
    return value;
}

// Every burst that must decode was reported once, and every model packet
// made well before the end left the device.
int finish(Top &t, const std::string &summary) {
    if (rx.stop_on_fail && !t.failures.empty()) return t.finish(summary);
    run_until_us(t, double(t.now()) / double(FS_PER_US) + 200.0);
    if (rx.check_arrivals) check_arrivals(t);
    for (const SentBurst &s : rx.sent)
        if (s.expect && s.found != 1)
            t.fail("burst '" + s.name + "' decoded " + std::to_string(s.found) + " times, expected once");
    for (const RxCheck::Context &c : rx.contexts)
        if (!c.done) {
            char text[200];
            snprintf(text, sizeof text,
                     "model context of entry %d from frame %llu still running at frame %llu, paths ended %d%d%d",
                     c.engine.job().entry, (unsigned long long)c.engine.job().start,
                     (unsigned long long)rx.rings.written, int(c.engine.path(0).ended), int(c.engine.path(1).ended),
                     int(c.engine.path(2).ended));
            t.fail(text);
        }
    size_t unmatched = 0;
    for (const RxCheck::ModelPacket &m : rx.packets)
        if (!m.matched && m.made_frame >= rx.loss_frame && m.made_frame + 200 < rx.rings.written &&
            unmatched++ < 4)
            t.fail(std::string(m.kind == KIND_MESSAGE ? "message" : "IQ packet") + " of entry " +
                   std::to_string(m.entry) + " in the model never left the device");
    if (rx.word_mismatches > 8) t.fail(std::to_string(rx.word_mismatches) + " ring word mismatches in all");
    compare_traces(t);
    if (rx.trace_mismatches > 6) t.fail(std::to_string(rx.trace_mismatches) + " engine trace mismatches in all");
    if (rx.job_mismatches > 6) t.fail(std::to_string(rx.job_mismatches) + " job record mismatches in all");
    if (rx.model_jobs.size() > 1 || rx.rtl_jobs.size() > 1) {
        char first[64] = "";
        const std::deque<uint64_t> &left = rx.model_jobs.empty() ? rx.rtl_jobs : rx.model_jobs;
        snprintf(first, sizeof first, ", first 0x%016llx", (unsigned long long)left.front());
        t.fail("job records left over: " + std::to_string(rx.model_jobs.size()) + " in the model, " +
               std::to_string(rx.rtl_jobs.size()) + " from the RTL" + first);
    }
    uint32_t dropped = det_counter(t, 0x1011), fifo_drops = det_counter(t, 0x0510);
    if (dropped || fifo_drops)
        t.notes.push_back("DROPPED_JOBS " + std::to_string(dropped) + ", JOB_FIFO_DROPS " + std::to_string(fifo_drops));
    printf("receive side: %llu job records compared, %llu offered while the FIFO was full, %llu symbols and %llu "
           "acquisitions of the engine trace compared\n",
           (unsigned long long)rx.jobs_compared, (unsigned long long)rx.rtl_jobs_dropped,
           (unsigned long long)rx.symbols_compared, (unsigned long long)rx.acquisitions_compared);
    printf("receive side: %llu ring words checked, %zu jobs taken (%llu AIS, %llu IQ), %zu model packets, "
           "%llu of %zu messages and %llu of %zu IQ packets matched, %llu cut and %llu without a flag in the model\n",
           (unsigned long long)rx.words_checked, rx.jobs.size(), (unsigned long long)rx.ais_jobs,
           (unsigned long long)rx.iq_started, rx.packets.size(), (unsigned long long)rx.messages_matched,
           rx.message_log.size(), (unsigned long long)rx.iq_matched, rx.iq_log.size(),
           (unsigned long long)rx.cut, (unsigned long long)rx.no_flag);
    for (const SentBurst &s : rx.sent) printf("burst '%s': decoded %d times\n", s.name.c_str(), s.found);
    for (const RxCheck::JobSeen &j : rx.jobs)
        printf("job taken at det cycle %llu: entry %d kind %d antennas %d start %u peak %d floors %04x %04x\n",
               (unsigned long long)j.cycle, j.job.entry, j.job.kind, j.job.antennas, j.job.start, int(j.job.peak),
               j.job.floor_a, j.job.floor_b);
    for (const RxCheck::IqJob &j : rx.iq_jobs)
        printf("model IQ job: head %d size %d burst %d start %llu end %lld, next block at frame %llu, started %d, "
               "done %d\n", j.head, j.size, j.burst, (unsigned long long)j.start,
               j.end == UINT64_MAX ? -1ll : (long long)j.end, (unsigned long long)j.next, int(j.started), int(j.done));
    for (const RxCheck::Context &c : rx.contexts)
        printf("model context: entry %d start %llu next frame %llu of %llu written, acquired %d, finished %d\n",
               c.engine.job().entry, (unsigned long long)c.engine.job().start,
               (unsigned long long)c.engine.next_frame(), (unsigned long long)rx.rings.written,
               int(c.engine.acquired()), int(c.engine.finished()));
    return t.finish(summary);
}

// MAP ENTRIES
enum EntryType { OFF = 0, AIS = 1, IQ = 2 };

uint32_t map_entry(EntryType type, int group, int bin) {
    return (uint32_t(type) << 12) | (uint32_t(group) << 10) | (uint32_t(bin) & 0x1FF);
}

double bin_hz(double b) { return 160.0e6 + 25.0e3 * b; }

void begin(Top &t) { BURST_US = double(t.args.number("burst_us", 30000)); }

// SCENE
// One scene per run, rendered for both antennas in blocks.
struct RxScene {
    osier::Scene scene;
    std::shared_ptr<osier::Renderer> renderer;

    // The noise is the ADC's and the analog front end's together, -66 dBFS
    // over the Nyquist zone, where a channel's least eight-frame power keeps
    // the detector's floor above zero; at -72 dBFS many floors round to 0
    // and hold their groups high from the first floor on. A steady carrier
    // outside the mapped bins keeps the samples busy enough for the harness
    // to find each captured pair among those driven.
    RxScene() {
        scene.seed = 501;
        for (int a = 0; a < 2; ++a) {
            scene.antennas[a].noisy = true;
            scene.antennas[a].noise_db = -66.0;
        }
        tone(-199, -30);
    }

    // A short AIS burst that starts at start_us; its start flag follows the
    // ramp and the training, 32 bits later. Returns its index.
    size_t ais(Top &t, const std::string &name, int entry, double bin, double level_db, double start_us,
               double offset_hz, unsigned antennas = 3, bool expect = true) {
        osier::Burst b;
        b.kind = osier::BurstKind::ais;
        b.rf_hz = bin_hz(bin);
        b.level_db = level_db;
        b.offset_hz = offset_hz;
        b.seed = 7000 + scene.bursts.size();
        b.antennas = antennas;
        b.phase = 0.37 * double(scene.bursts.size());
        osier::prepare_burst(&b);
        b.message = osier::ais_payload(b.seed, -1, SHORT_MESSAGE_BITS);
        b.symbols = osier::ais_symbols(b.message);
        b.length = double(b.symbols.size()) / osier::AIS_BAUD;
        b.running.assign(1, 0);
        for (int s : b.symbols) b.running.push_back(b.running.back() + s);
        b.start = start_us * 1e-6;
        scene.bursts.push_back(b);

        SentBurst s;
        s.name = name;
        s.entry = entry;
        s.antennas = antennas;
        s.expect = expect;
        s.flag_s = b.start + double(osier::RAMP_BITS + osier::TRAINING_BITS) / osier::AIS_BAUD;
        osier::Bits data = osier::byte_order(b.message);
        osier::Bits fcs = osier::fcs_bits(data);
        s.bits.assign(data.begin(), data.end());
        s.bits.insert(s.bits.end(), fcs.begin(), fcs.end());
        s.end_s = b.start + b.length;
        rx.sent.push_back(s);
        return scene.bursts.size() - 1;
    }

    // A VDE burst of a 100 kHz channel, or any burst taken as IQ.
    void vde(double centre_bin, double level_db, double start_us, double length_us) {
        osier::Burst b;
        b.kind = osier::BurstKind::vde;
        b.rf_hz = bin_hz(centre_bin);
        b.level_db = level_db;
        b.start = start_us * 1e-6;
        b.length = length_us * 1e-6;
        b.seed = 9100 + scene.bursts.size();
        osier::prepare_burst(&b);
        scene.bursts.push_back(b);
    }

    // A steady tone, or a tone burst when length_us is given.
    void tone(double bin, double level_db, double start_us = 0.0, double length_us = INFINITY) {
        osier::Burst b;
        b.kind = osier::BurstKind::tone;
        b.rf_hz = bin_hz(bin);
        b.level_db = level_db;
        b.start = start_us * 1e-6;
        b.length = length_us * 1e-6;
        osier::prepare_burst(&b);
        scene.bursts.push_back(b);
    }

    void install(Top &t) {
        renderer = std::make_shared<osier::Renderer>(scene);
        for (int a = 0; a < 2; ++a) {
            auto block = std::make_shared<std::vector<int>>();
            auto first = std::make_shared<uint64_t>(UINT64_MAX);
            auto r = renderer;
            t.source[a].render = [r, block, first, a](uint64_t n) {
                const uint64_t size = 8192;
                if (*first == UINT64_MAX || n < *first || n >= *first + size) {
                    *first = n - n % size;
                    r->render(a, *first, size, block.get());
                }
                return (*block)[n - *first];
            };
        }
    }
};

// BRING-UP
// The image comes up, answers ARP, exports everything to the host, names
// the first pulse an even second and takes the map.
bool bring_up(Top &t, const MapList &map) {
    t.pps_first = 150 * FS_PER_US;
    t.start();
    t.run_until(80 * FS_PER_US);
    t.host.send_arp_request();
    int64_t end = t.now() + 50 * FS_PER_US;
    while (t.host.arp_replies.empty() && t.now() < end) {
        t.run_for(2 * FS_PER_US);
        t.poll();
    }
    if (t.host.arp_replies.empty()) {
        t.fail("no ARP reply");
        return false;
    }
    t.configure_host();
    t.write(0x1108, 0x0000000F);
    t.set_utc_even_first_pulse();
    rx_enable(t);
    for (const auto &m : map) t.write(uint16_t(0x1000 + m.first), m.second);
    return true;
}

double slots_us(double slots) { return slots * 64 * FRAME_S * 1e6; }

}  // namespace

// SCENARIOS
// Four bursts in four channels at offsets up to the specification's 1 kHz,
// from 52 dB to 14 dB over the channel noise.
int rx_single(Top &t) {
    begin(t);
    RxScene s;
    s.ais(t, "bin 79 at -50 dBFS", 0, 79, -50, BURST_US, 0);
    s.ais(t, "bin 81 at -70 dBFS, +480 Hz", 1, 81, -70, BURST_US + 250, 480);
    s.ais(t, "bin -120 at -85 dBFS, -900 Hz", 2, -120, -85, BURST_US + 500, -900);
    s.ais(t, "bin 160 at -88 dBFS, +1000 Hz", 3, 160, -88, BURST_US + 750, 1000);
    s.install(t);
    if (!bring_up(t, {{0, map_entry(AIS, 0, 79)}, {1, map_entry(AIS, 0, 81)},
                      {2, map_entry(AIS, 0, 512 - 120)}, {3, map_entry(AIS, 0, 160)}}))
        return t.finish("");
    run_out(t);
    rx.check_arrivals = true;
    return finish(t, "single AIS bursts at four offsets and levels decoded, equal to the model");
}

// Equal bursts in one channel, a strong one over a weak one in another, and
// two bursts in adjacent channels. Only the strong burst and the adjacent
// pair must decode; the model decides the rest.
int rx_collisions(Top &t) {
    begin(t);
    RxScene s;
    s.ais(t, "equal pair, first", 0, 40, -70, BURST_US, 150, 3, false);
    s.ais(t, "equal pair, second", 0, 40, -70, BURST_US + 20, -350, 3, false);
    s.ais(t, "strong over weak, strong", 1, -60, -55, BURST_US + 100, 200);
    s.ais(t, "strong over weak, weak", 1, -60, -80, BURST_US + 130, -300, 3, false);
    s.ais(t, "adjacent, lower", 2, 100, -60, BURST_US + 200, 0);
    s.ais(t, "adjacent, upper", 3, 101, -60, BURST_US + 210, 0);
    s.install(t);
    if (!bring_up(t, {{0, map_entry(AIS, 0, 40)}, {1, map_entry(AIS, 0, 512 - 60)},
                      {2, map_entry(AIS, 0, 100)}, {3, map_entry(AIS, 0, 101)}}))
        return t.finish("");
    run_out(t);
    return finish(t, "colliding bursts in one and in adjacent channels, equal to the model");
}

// Ship X strong on A and absent on B, ship Y the reverse, in one channel
// within 6 frames, so one job takes both.
int rx3_two_sector(Top &t) {
    begin(t);
    RxScene s;
    s.ais(t, "ship X on A", 0, 79, -60, BURST_US, 120, 1);
    s.ais(t, "ship Y on B", 0, 79, -60, BURST_US + 50, -260, 2);
    s.install(t);
    if (!bring_up(t, {{0, map_entry(AIS, 0, 79)}})) return t.finish("");
    run_out(t);
    return finish(t, "two-sector collision: both ships decoded, equal to the model");
}

// A 100 kHz VDE burst over a four-entry group makes one IQ job.
int dr8_vde_group(Top &t) {
    begin(t);
    RxScene s;
    s.vde(41.5, -60, BURST_US, 4000);
    s.install(t);
    if (!bring_up(t, {{4, map_entry(IQ, 3, 40)}, {5, map_entry(OFF, 0, 41)}, {6, map_entry(OFF, 0, 42)},
                      {7, map_entry(OFF, 0, 43)}}))
        return t.finish("");
    run_until_us(t, BURST_US + 4000);
    run_out(t);
    expect_iq_group(t, 4, 4, 1, 1);
    return finish(t, "VDE burst over four entries: one job, one start and stamp in every bin");
}

// An ASM entry exported as IQ.
int rx_asm_iq(Top &t) {
    begin(t);
    RxScene s;
    s.ais(t, "ASM burst", 2, 78, -65, BURST_US, 300, 3, false);
    s.install(t);
    if (!bring_up(t, {{2, map_entry(IQ, 0, 78)}})) return t.finish("");
    run_out(t);
    expect_iq_group(t, 2, 1, 1, 1);
    return finish(t, "ASM entry exported as IQ, equal to the model");
}

// DCO A stops in mid-burst, and B decodes alone.
int rx_lost_a(Top &t) {
    begin(t);
    RxScene s;
    size_t k = s.ais(t, "burst over the loss", 0, 79, -60, BURST_US, 0);
    s.install(t);
    if (!bring_up(t, {{0, map_entry(AIS, 0, 79)}})) return t.finish("");
    const osier::Burst &b = s.scene.bursts[k];
    t.kernel->at(int64_t((b.start + 0.5 * b.length) * 1e15), [&t] { t.adc[0]->stop(); });
    run_out(t, 3000);
    // A leaves path 0 after the start flag, so the message still counts A as
    // used; what the loss must not cost is the good frame.
    if (rx.message_log.empty()) t.fail("no message after the loss of A");
    for (const ExportPacket &p : rx.message_log)
        if (((p.words[2] >> 24) & 0x01) == 0) t.fail("message after the loss of A has a failed FCS");
    return finish(t, "ADC A lost in mid-burst: B decodes alone, equal to the model");
}

// A rejoins after three slots down and opens no job with no burst on the air.
int dr7_rejoin(Top &t) {
    begin(t);
    RxScene s;
    s.install(t);
    MapList map;
    for (int e = 0; e < 8; ++e) map.push_back({e, map_entry(AIS, 0, 60 + 3 * e)});
    for (int e = 8; e < 16; ++e) map.push_back({e, map_entry(IQ, 0, 512 - 100 + 5 * e)});
    if (!bring_up(t, map)) return t.finish("");
    run_until_us(t, BURST_US);
    uint64_t jobs = rx.jobs.size();
    t.adc[0]->stop();
    run_until_us(t, BURST_US + slots_us(3));
    t.adc[0]->restart();
    run_until_us(t, BURST_US + slots_us(8));
    if (rx.jobs.size() != jobs)
        t.fail("A's loss and rejoin opened " + std::to_string(rx.jobs.size() - jobs) + " jobs with no burst on the air");
    if (det_counter(t, 0x0510) || det_counter(t, 0x1011)) t.fail("jobs dropped across the rejoin");
    return finish(t, "A down for three slots and back: no false job, no drop");
}

// det reset alone with twelve jobs in the contexts, then a burst after it.
int dr3_job_fifo(Top &t) {
    begin(t);
    RxScene s;
    MapList map;
    for (int e = 0; e < 12; ++e) {
        s.ais(t, "burst " + std::to_string(e), e, 30 + 4 * e, -60, BURST_US + 3 * e, 0, 3, false);
        map.push_back({e, map_entry(AIS, 0, 30 + 4 * e)});
    }
    // the map written after the reset leaves the floors unset until the next
    // floor period ends (frame 2,681)
    s.ais(t, "after the reset", 12, 90, -60, BURST_US + 27500, 0);
    map.push_back({12, map_entry(AIS, 0, 90)});
    s.install(t);
    if (!bring_up(t, map)) return t.finish("");

    // reset det as the jobs reach the job FIFO, 6 frames after the rises
    run_until_us(t, BURST_US + 40 * FRAME_S * 1e6);
    uint64_t taken = rx.jobs.size();
    det_reset(t);
    expect_det_registers_reset(t, true);
    for (const auto &m : map) t.write(uint16_t(0x1000 + m.first), m.second);
    run_out(t);
    char note[120];
    snprintf(note, sizeof note, "%llu jobs taken before the det reset, %llu after it",
             (unsigned long long)taken, (unsigned long long)(rx.jobs.size() - taken));
    t.notes.push_back(note);
    return finish(t, "det reset with jobs running: no duplicate, no stale job, the next burst decoded");
}

// A map write in mid-burst and in mid-export cuts both jobs, 200 frames
// after the start flag.
int rx4_map_change(Top &t) {
    begin(t);
    RxScene s;
    size_t k = s.ais(t, "AIS cut by the map", 3, 79, -60, BURST_US, 0, 3, false);
    s.ais(t, "IQ cut by the map", 5, 81, -60, BURST_US + 20, 0, 3, false);
    s.install(t);
    if (!bring_up(t, {{3, map_entry(AIS, 0, 79)}, {5, map_entry(IQ, 0, 81)}})) return t.finish("");
    run_until_us(t, rx.sent[k].flag_s * 1e6 + 200 * FRAME_S * 1e6);
    uint32_t cut_before = det_counter(t, 0x1016);
    t.write(0x1003, map_entry(AIS, 0, 200));
    t.write(0x1005, map_entry(IQ, 0, 200));
    run_out(t);
    if (det_counter(t, 0x1016) - cut_before != 2) t.fail("CUT_JOBS did not count both jobs");
    expect_cut(t, 5);
    for (const ExportPacket &p : rx.message_log)
        if (((p.words[2] >> 16) & 0xFF) == 3) t.fail("a message reported for the cut entry");
    return finish(t, "map write in mid-burst and mid-export: both jobs cut, equal to the model");
}

// After power-on and after a det reset, with only the map written, a tone
// burst opens one IQ job that ends with it. The map written after the reset
// marks the entry, which leaves its floors unset until the end of the next
// 1,333-frame floor period (frame 2,681, 54.9 ms), so the second burst
// comes after that.
int rx5_threshold_copy(Top &t) {
    begin(t);
    RxScene s;
    s.tone(120, -60, BURST_US, 1500);
    s.tone(120, -60, BURST_US + 27500, 1500);
    s.install(t);
    if (!bring_up(t, {{6, map_entry(IQ, 0, 120)}})) return t.finish("");
    run_until_us(t, BURST_US + 1500);
    run_out(t, 2000);
    expect_iq_group(t, 6, 1, 1, 1);
    det_reset(t);
    expect_det_registers_reset(t, false);
    t.write(0x1006, map_entry(IQ, 0, 120));
    run_until_us(t, BURST_US + 29000);
    run_out(t, 2000);
    expect_iq_group(t, 6, 1, 2, 2);
    return finish(t, "only the map written, after power-on and a det reset: one job per burst");
}

// eth_tx held in reset while the export queue fills: the PHY oscillator
// stops for 5 ms, the Ethernet PLL loses lock and holds eth_tx in reset.
// Packets being sent or written at the reset may be lost, so the bursts
// need not all decode, but every packet that leaves must equal the model.
// A statistics record may be missing only if the reset cut it, it was
// withdrawn untaken at the next slot end, or it was taken after the release
// while statistics export was still off. Every other record must arrive.
int rx_export_hold(Top &t) {
    const int bad_expect = int(t.args.number("bad_expect", 0));
    begin(t);
    RxScene s;
    MapList map;
    for (int e = 0; e < 6; ++e) {
        s.ais(t, "burst " + std::to_string(e), e, 20 + 7 * e, -60, BURST_US + 40 * e, 0, 3, false);
        map.push_back({e, map_entry(AIS, 0, 20 + 7 * e)});
    }
    s.tone(150, -60, BURST_US + 200, 3000);
    map.push_back({8, map_entry(IQ, 0, 150)});
    s.install(t);
    if (!bring_up(t, map)) return t.finish("");

    // RECORD PROBE
    // A record's first frame is word 2, so one withdrawn untaken follows on
    // from the record before it.
    struct Record {
        uint32_t head = 0;
        uint64_t first = 0, offered = 0, taken = 0;
        bool withdrawn = false, reset_throughout = true;
    };
    std::vector<Record> records;
    bool offered = false, last_reset = false;
    int word = 0, words_in_reset = 0;
    uint64_t next_first = 0, reset_cycle = 0, release_cycle = 0;
    std::function<void()> scoreboard = t.dsp_edge_hook;
    t.dsp_edge_hook = [&] {
        scoreboard();
        Vtb_top *p = t.top.get();
        const bool in_reset = p->rst_eth_tx;
        if (in_reset && !last_reset) reset_cycle = t.dsp_cycles;
        if (!in_reset && last_reset) release_cycle = t.dsp_cycles;
        last_reset = in_reset;

        if (word == 0 && p->rec_valid && !offered) {
            offered = true;
            Record r;
            r.head = p->rec_data;
            r.first = next_first;
            r.offered = t.dsp_cycles;
            records.push_back(r);
        }
        if (offered && !in_reset) records.back().reset_throughout = false;
        if (word == 0 && !p->rec_valid && offered) {
            offered = false;
            records.back().withdrawn = true;
            next_first = records.back().first + (records.back().head & 0x7FF);
        }
        if (p->rec_valid && p->rec_ready) {
            if (in_reset) ++words_in_reset;
            if (word == 0) {
                offered = false;
                records.back().taken = t.dsp_cycles;
            }
            if (word == 2) records.back().first = p->rec_data;
            if (++word == 1028) {
                word = 0;
                next_first = records.back().first + (records.back().head & 0x7FF);
            }
        }
    };

    // HOLD
    double hold_from = rx.sent[0].flag_s * 1e6 + 3000;
    run_until_us(t, hold_from);
    t.host.allow_sequence_gaps = true;
    t.host.bad_fcs_allowed = 8;
    t.clock25->running = false;
    t.stats_latency_checked = false;
    run_until_us(t, hold_from + 5000);
    if (!t.top->rst_eth_tx) t.fail("eth_tx not in reset with the PHY oscillator stopped");
    t.clock25->running = true;
    if (!run_while(t, [&t] { return bool(t.top->rst_eth_tx); }, 2000))
        t.fail("eth_tx did not leave its reset within 2 ms of the oscillator's return");
    // statistics records of the hold are lost, so the model runs over them
    rx.loss_frame = rx.rings.written;
    t.collect_stats();

    // The last record taken before the reset was cut if it is not complete
    // at the host, and its parts that arrived are dropped.
    const Record *before = nullptr;
    for (const Record &r : records)
        if (r.taken && r.taken < reset_cycle) before = &r;
    if (before) {
        bool whole = t.record_heads.count(uint32_t(before->first)) != 0;
        for (const std::vector<uint32_t> &w : t.rtl_records) whole = whole || w[2] == uint32_t(before->first);
        if (!whole) t.records_excused[before->first] = "cut by the eth_tx reset";
    }
    t.parts.clear();

    // EXPORT ON AGAIN
    t.have_record_end = false;
    t.records_skipped = true;
    t.host.next_kind_sequence.clear();
    t.host.export_mac.fill(0xFF);
    t.configure_host();
    const uint64_t enabled_cycle = t.dsp_cycles;
    t.write(0x1108, 0x0000000F);
    run_until_us(t, double(t.now()) / double(FS_PER_US) + 2000.0);
    t.stats_latency_checked = true;
    run_out(t);

    // RECORD CHECKS
    char text[240];
    if (words_in_reset) {
        snprintf(text, sizeof text, "%d statistics words taken while eth_tx was in reset", words_in_reset);
        t.fail(text);
    }
    if (!reset_cycle || !release_cycle || !enabled_cycle) t.fail("testbench: eth_tx reset, release or export enable not seen");
    uint32_t withdrawn = 0, discarded = 0;
    for (const Record &r : records) {
        if (r.withdrawn) {
            ++withdrawn;
            t.records_excused[r.first] = "withdrawn untaken at the next slot end";
            if (r.offered < reset_cycle || r.offered > release_cycle) {
                snprintf(text, sizeof text, "record of the slot from frame %llu withdrawn, though offered while eth_tx "
                         "was out of reset", (unsigned long long)r.first);
                t.fail(text);
            }
            if (t.record_heads.count(uint32_t(r.first))) {
                snprintf(text, sizeof text, "record of the slot from frame %llu arrived, though it was withdrawn",
                         (unsigned long long)r.first);
                t.fail(text);
            }
        } else if (r.reset_throughout) {
            snprintf(text, sizeof text, "record of the slot from frame %llu not withdrawn, though eth_tx was in reset "
                     "from its offer to the next slot end", (unsigned long long)r.first);
            t.fail(text);
        }
        if (r.taken > release_cycle && r.taken <= enabled_cycle) {
            t.records_excused[r.first] = "taken while statistics export was off";
            if (!t.record_heads.count(uint32_t(r.first))) ++discarded;
        }
    }
    if (bad_expect == 1) {
        uint64_t last_missing = UINT64_MAX;
        for (const auto &excused : t.records_excused)
            if (!t.record_heads.count(uint32_t(excused.first))) last_missing = excused.first;
        t.records_excused.erase(last_missing);
    }

    // COUNTERS
    Reply reply;
    uint32_t drops_read = 0, discards_read = 0;
    if (t.command({{false, 0x0502, 0}, {false, 0x110A, 0}}, reply)) {
        drops_read = reply.ops[0].data;
        discards_read = reply.ops[1].data & 0xFFFF;
        const uint32_t drops = withdrawn + (bad_expect == 2 ? 1 : 0);
        if (reply.ops[0].result || reply.ops[1].result) t.fail("STATS_DROPS and TX_DISCARDS reads refused");
        if (drops_read != drops) {
            snprintf(text, sizeof text, "STATS_DROPS reads %u, expected %u withdrawn records", drops_read, drops);
            t.fail(text);
        }
        if (discards_read < discarded) {
            snprintf(text, sizeof text, "TX_DISCARDS 15:0 reads %u, fewer than the %u records discarded after the release",
                     discards_read, discarded);
            t.fail(text);
        }
    }
    snprintf(text, sizeof text, "eth_tx in reset from dsp cycle %llu to %llu, statistics export on by %llu, %zu records "
             "offered, %u withdrawn, %u discarded, STATS_DROPS %u, TX_DISCARDS 15:0 %u", (unsigned long long)reset_cycle,
             (unsigned long long)release_cycle, (unsigned long long)enabled_cycle, records.size(), withdrawn, discarded,
             drops_read, discards_read);
    t.notes.push_back(text);
    for (const Record &r : records)
        if (r.offered + 300000 > reset_cycle && r.offered < enabled_cycle + 300000) {
            snprintf(text, sizeof text, "record of frame %llu: offered %llu, taken %llu, withdrawn %d",
                     (unsigned long long)r.first, (unsigned long long)r.offered, (unsigned long long)r.taken,
                     int(r.withdrawn));
            t.notes.push_back(text);
        }

    int result = finish(t, "eth_tx held in reset while the queue fills: every packet after the release equal to the model, "
                           "every statistics record not withdrawn, cut or taken with its export off received");
    t.dsp_edge_hook = scoreboard;
    return result;
}

// Arrivals just before and after a pulse and in holdover, each with one
// burst on A alone and one on B alone at the same pin time.
int rx2_arrival(Top &t) {
    begin(t);
    RxScene s;
    const double pps_us = double(PPS_FS) / double(FS_PER_US);
    const double flag_us = double(osier::RAMP_BITS + osier::TRAINING_BITS) / osier::AIS_BAUD * 1e6;
    double edge = 150.0 + 31 * pps_us, next = edge + pps_us;
    s.ais(t, "before a pulse, A", 0, 60, -55, edge - 35.0 - flag_us, 0, 1);
    s.ais(t, "before a pulse, B", 1, 64, -55, edge - 35.0 - flag_us, 0, 2);
    s.ais(t, "after a pulse, A", 2, 68, -55, edge + 40.0 - flag_us, 0, 1);
    s.ais(t, "after a pulse, B", 3, 72, -55, edge + 40.0 - flag_us, 0, 2);
    s.ais(t, "in holdover, A", 4, 76, -55, next + 120.0 - flag_us, 0, 1);
    s.ais(t, "in holdover, B", 5, 80, -55, next + 120.0 - flag_us, 0, 2);
    s.install(t);
    MapList map;
    for (int e = 0; e < 6; ++e) map.push_back({e, map_entry(AIS, 0, 60 + 4 * e)});
    if (!bring_up(t, map)) return t.finish("");
    run_until_us(t, edge + 0.3 * pps_us);
    t.pps_running = false;
    run_out(t);
    rx.check_arrivals = true;
    return finish(t, "arrivals around a pulse and in holdover, equal for both antennas");
}

// Arrivals late in a second with the board reference 20 ppm fast against
// the 1PPS, so each second holds 196,612 pairs.
int rx2_arrival_ppm(Top &t) {
    begin(t);
    t.pps_period_fs = PPS_FS + PPS_FS / 50000;
    RxScene s;
    const double pps_us = double(t.pps_period_fs) / double(FS_PER_US);
    const double flag_us = double(osier::RAMP_BITS + osier::TRAINING_BITS) / osier::AIS_BAUD * 1e6;
    s.ais(t, "late in a second, A", 0, 60, -55, 150.0 + 31 * pps_us - 60.0 - flag_us, 0, 1);
    s.ais(t, "late in a second, B", 1, 64, -55, 150.0 + 31 * pps_us - 60.0 - flag_us, 0, 2);
    s.install(t);
    if (!bring_up(t, {{0, map_entry(AIS, 0, 60)}, {1, map_entry(AIS, 0, 64)}})) return t.finish("");
    run_out(t);
    rx.check_arrivals = true;
    return finish(t, "arrivals with the reference 20 ppm fast, equal for both antennas");
}

namespace {

// DOMAIN_RESET bit 2 alone: the dsp datapath must enter and leave its reset.
bool dsp_reset(Top &t) {
    t.write(0x0005, 1u << 2);
    int64_t end = t.now() + 50 * FS_PER_US;
    while (t.now() < end && !(t.top->domain_down & 4)) t.run_for(100 * FS_PER_NS);
    end = t.now() + 2000 * FS_PER_US;
    while (t.now() < end && (t.top->domain_down & 4)) t.run_for(100 * FS_PER_NS);
    if (t.top->domain_down & 4) t.fail("dsp did not leave its reset");
    return !(t.top->domain_down & 4);
}

}  // namespace

// RX-9: a dsp reset with an AIS context and an IQ run going. Until 1,008
// frames have been written after it no frame is readable, so the training
// peaks of the early bursts, some with starts before frame 0, open jobs that
// are dropped and counted and decode nothing. A burst after that decodes.
int rx9_dsp_reset(Top &t) {
    begin(t);
    const int bad_expect = int(t.args.number("bad_expect", 0));
    RxScene s;
    const double reset_us = BURST_US + 5000;
    s.ais(t, "across the reset", 0, 79, -60, BURST_US, 0, 3, false);
    s.tone(120, -60, BURST_US + 2000, 5000);
    if (bad_expect == 2) s.tone(120, -60, reset_us + 29000, 1500);
    MapList map = {{0, map_entry(AIS, 0, 79)}, {1, map_entry(IQ, 0, 120)}};

    // Eight bursts 10 frames apart, so that some give their training peak
    // within 209 frames of frame 0 and so a job start before it.
    const int early = 8;
    for (int k = 0; k < early; ++k) {
        s.ais(t, "early " + std::to_string(k), 2 + k, 90 + 4 * k, -60, reset_us - 1300.0 + 200.0 * k, 0, 3, false);
        map.push_back({2 + k, map_entry(AIS, 0, 90 + 4 * k)});
    }
    const int late_entry = 2 + early;
    // after ring_ok and after the first floors, set 1,348 frames into the restart
    s.ais(t, "after ring_ok", late_entry, 60, -60, reset_us + 29000, 0);
    map.push_back({late_entry, map_entry(AIS, 0, 60)});
    s.install(t);
    if (!bring_up(t, map)) return t.finish("");

    // The scoreboard's rings follow ring_ok. An AIS job that det takes while
    // it is low is kept from the model contexts, whose frame arithmetic does
    // not hold for a start before frame 0, and is counted here instead.
    // Packets made before the reset may be lost with their contexts. Frames
    // of the restarted chain are counted apart, because a frame from before
    // the reset can still be stored after it.
    struct LowTake {
        uint64_t cycle;
        JobRecord job;
    };
    std::vector<LowTake> low_takes;
    uint64_t ok_cycle = 0, new_frames = 0;
    bool restarted = false;
    std::function<void()> reset_hook = t.dsp_reset_hook, settle_hook = t.settle_hook;
    std::function<void(int, const ChainCheck::FrameExpected &)> frame_hook = t.frame_hook;
    t.dsp_reset_hook = [reset_hook, &restarted, &new_frames] {
        reset_hook();
        rx.rings.ok = false;
        restarted = false;
        new_frames = 0;
        for (RxCheck::ModelPacket &m : rx.packets)
            if (!m.matched) m.made_frame = 0;
        rx.loss_frame = 1;
    };
    t.frame_hook = [frame_hook, &restarted, &new_frames](int antenna, const ChainCheck::FrameExpected &e) {
        if (!rx.rings.ok && e.frame.f < 64) restarted = true;
        if (restarted && e.frame.f < 64 + new_frames) new_frames = std::max<uint64_t>(new_frames, e.frame.f + 1);
        frame_hook(antenna, e);
    };
    t.settle_hook = [&t, settle_hook, &ok_cycle, &restarted, &new_frames, &low_takes] {
        Vtb_top *v = t.top.get();
        const bool rising = v->det_clk && !rx.last_det_clk;
        if (!rx.rings.ok && rising && !v->rst_det && v->det_job_valid && v->det_job_ready &&
            JobRecord::from(v->det_job_data).kind == JOB_AIS) {
            low_takes.push_back({rx.det_cycles + 1, JobRecord::from(v->det_job_data)});
            v->det_job_valid = 0;
            settle_hook();
            v->det_job_valid = 1;
        } else {
            settle_hook();
        }
        if (rx.rings.ok) return;
        if (restarted && new_frames >= uint64_t(READABLE_FRAMES) && rx.rings.written >= uint64_t(READABLE_FRAMES)) {
            rx.rings.ok = true;
            ok_cycle = rx.det_cycles;
            t.notes.push_back("model ring_ok at " + std::to_string(rx.rings.written) + " frames written, det cycle " +
                              std::to_string(ok_cycle));
        }
    };

    char text[240];
    run_until_us(t, reset_us);
    t.host.bad_fcs_allowed = 20;
    t.host.allow_sequence_gaps = true;
    const uint32_t frame_at_reset = t.top->det_ring_frame;
    if (!dsp_reset(t)) return finish(t, "");
    const double release_us = double(t.now()) / double(FS_PER_US);
    const uint32_t frame_at_release = t.top->det_ring_frame;
    t.set_utc_even_first_pulse();
    run_until_us(t, release_us + 1000);
    snprintf(text, sizeof text, "det ring_frame %u before the dsp reset, %u at its release, %u 1 ms later",
             frame_at_reset, frame_at_release, uint32_t(t.top->det_ring_frame));
    t.notes.push_back(text);
    t.host.allow_sequence_gaps = false;
    const uint32_t dropped_before = det_counter(t, 0x1011);
    const size_t messages_before = rx.message_log.size(), iq_before = rx.iq_log.size();
    const uint64_t counted_from = rx.det_cycles;

    // past ring_ok, before the last burst's job
    run_until_us(t, reset_us + 28000);
    if (!ok_cycle) t.fail("fewer than 1,008 frames written 28 ms after the dsp reset");
    const uint32_t dropped_after = det_counter(t, 0x1011);
    run_out(t);

    uint64_t low_jobs = 0, before_zero = 0;
    for (const LowTake &j : low_takes) {
        printf("AIS job taken while fewer than 1,008 frames were written, det cycle %llu: entry %d start %u peak %d\n",
               (unsigned long long)j.cycle, j.job.entry, j.job.start, int(j.job.peak));
        if (j.job.start >= 0xFF00) ++before_zero;
        if (j.cycle >= counted_from) ++low_jobs;
    }
    snprintf(text, sizeof text,
             "dsp release at %.1f us; %llu AIS jobs taken while fewer than 1,008 frames were written, %llu of them "
             "starting before frame 0; DROPPED_JOBS %u to %u",
             release_us, (unsigned long long)low_jobs, (unsigned long long)before_zero, dropped_before, dropped_after);
    t.notes.push_back(text);
    if (before_zero == 0) t.fail("no job after the dsp reset starts before frame 0");
    if (dropped_after - dropped_before != low_jobs + (bad_expect == 1 ? 1 : 0))
        t.fail("DROPPED_JOBS rose by " + std::to_string(dropped_after - dropped_before) + " for " +
               std::to_string(low_jobs) + " AIS jobs taken while fewer than 1,008 frames were written");
    for (size_t k = messages_before; k < rx.message_log.size(); ++k) {
        const int entry = packet_entry(rx.message_log[k]);
        if (entry != late_entry) t.fail("message of entry " + std::to_string(entry) + " after the dsp reset");
    }
    for (size_t k = iq_before; k < rx.iq_log.size(); ++k)
        t.fail("IQ packet of entry " + std::to_string(packet_entry(rx.iq_log[k])) + " after the dsp reset");
    return finish(t, "dsp reset with jobs running: no frame from before it read, jobs dropped until 1,008 frames, "
                     "the next burst decoded");
}

// RX-16: the edge of pulse 18 comes 384 pairs late, 1.5 times the 256 pairs
// after which the pulse monitor places a virtual pulse under SIM_SHORT. The
// real pulse must take the virtual one's count, reach det as a record of its
// own without holdover, and stamp the bursts of its second.
int rx16_late_pulse(Top &t) {
    begin(t);
    const int bad_expect = int(t.args.number("bad_expect", 0));
    const int delay_pairs = int(t.args.number("pulse_delay_pairs", 384));
    const int index = 17;                       // edge 17 from 0, pulse 18, an odd second
    const uint32_t pulse = uint32_t(index + 1) + (bad_expect == 1 ? 1 : 0);
    const int64_t delay_fs = int64_t(delay_pairs) * PAIR_FS_NUM;
    RxScene s;
    const double pps_us = double(PPS_FS) / double(FS_PER_US);
    const double flag_us = double(osier::RAMP_BITS + osier::TRAINING_BITS) / osier::AIS_BAUD * 1e6;
    const double edge_us = 150.0 + index * pps_us + double(delay_fs) / double(FS_PER_US);
    s.ais(t, "after the late pulse, A", 0, 60, -55, edge_us + 40.0 - flag_us, 0, 1);
    s.ais(t, "after the late pulse, B", 1, 64, -55, edge_us + 40.0 - flag_us, 0, 2);
    s.install(t);
    if (!bring_up(t, {{0, map_entry(AIS, 0, 60)}, {1, map_entry(AIS, 0, 64)}})) return t.finish("");

    // the harness's edge is held back and driven late
    const int64_t edge = t.pps_first + index * t.pps_period_fs;
    t.kernel->at(edge - FS_PER_US, [&t] { t.pps_running = false; });
    t.kernel->at(edge + delay_fs, [&t, edge, delay_fs] {
        t.top->pps_in = 1;
        t.pps_edges.push_back(edge + delay_fs);
        t.pps_running = true;
        t.kernel->after(100 * FS_PER_US, [&t] { t.top->pps_in = 0; });
    });
    run_out(t);

    // RECORDS
    std::vector<uint32_t> markers = t.pulse_pairs();
    if (markers.size() <= size_t(index)) {
        t.fail("fewer than " + std::to_string(index + 1) + " markers captured");
        return finish(t, "");
    }
    const uint32_t real = markers[size_t(index)];
    size_t virtual_view = SIZE_MAX, real_view = SIZE_MAX;
    for (size_t v = 0; v < rx.pulses.size(); ++v) {
        const PulseRecord &r = rx.pulses[v].state.newest;
        if (r.pulse != pulse) continue;
        if (r.hold && virtual_view == SIZE_MAX) virtual_view = v;
        if (!r.hold && r.marker == real && virtual_view != SIZE_MAX && real_view == SIZE_MAX) real_view = v;
    }
    char text[240];
    if (virtual_view == SIZE_MAX) {
        snprintf(text, sizeof text, "det held no virtual pulse %u before the edge %d pairs late", pulse, delay_pairs);
        t.fail(text);
    } else {
        snprintf(text, sizeof text, "virtual pulse %u at marker %u, real marker %u", pulse,
                 rx.pulses[virtual_view].state.newest.marker, real);
        t.notes.push_back(text);
    }
    if (real_view == SIZE_MAX) {
        snprintf(text, sizeof text, "no record of pulse %u at the real marker %u without holdover reached det", pulse,
                 real);
        t.fail(text);
    }

    // STAMPS
    const bool hold_expected = bad_expect == 2;
    int stamped = 0;
    for (const ExportPacket &p : rx.message_log) {
        if (!(p.words[2] >> 24 & 1)) continue;
        ++stamped;
        const bool hold = (p.words[2] >> 25) & 1;
        if (p.words[0] != pulse || hold != hold_expected) {
            snprintf(text, sizeof text, "message of entry %d stamped with pulse %u, %u pairs, holdover %d", packet_entry(p),
                     p.words[0], p.words[1], int(hold));
            t.fail(text);
        }
    }
    if (stamped != 2) t.fail(std::to_string(stamped) + " good messages after the late pulse, expected 2");

    // check_arrivals takes each pulse's edge from the first one, so the late
    // edge is given to it as the first edge moved on by the delay
    t.pps_first += delay_fs;
    rx.check_arrivals = true;
    return finish(t, "1PPS edge late: the real pulse replaces the virtual one, bursts stamped on it without holdover");
}

// RX-17: entry 0 moves from a quiet bin to one with a carrier 12 dB above the
// channel noise, entry 1 the other way. The map change returns their floors
// to not set, so neither opens a job until the next floor period has set
// them, and the burst on each new bin after that opens exactly one job that
// ends with it.
int rx17_remap_floor(Top &t) {
    begin(t);
    const int bad_expect = int(t.args.number("bad_expect", 0));
    RxScene s;
    s.tone(140, -90);
    s.tone(144, -90);
    const double remap_us = 34000.0, burst_us = 57000.0, length_us = 1500.0;
    s.tone(140, -70, burst_us, length_us);
    s.tone(104, -84, burst_us, length_us);
    s.install(t);
    if (!bring_up(t, {{0, map_entry(IQ, 0, 100)}, {1, map_entry(IQ, 0, 144)}})) return t.finish("");
    run_until_us(t, remap_us);
    const size_t jobs_before = rx.jobs.size();
    if (jobs_before) t.fail(std::to_string(jobs_before) + " jobs before the map change");
    t.write(0x1000, map_entry(IQ, 0, 140));
    t.write(0x1001, map_entry(IQ, 0, 104));
    run_until_us(t, burst_us);
    const uint64_t burst_cycle = rx.det_cycles;
    run_until_us(t, burst_us + 1000);
    const uint64_t window_end = rx.det_cycles;
    run_out(t, 3000);

    // one IQ job an entry, taken within 1 ms of the burst's start
    for (int e = 0; e < 2; ++e) {
        int in_window = 0, outside = 0;
        for (size_t k = jobs_before; k < rx.jobs.size(); ++k) {
            const RxCheck::JobSeen &j = rx.jobs[k];
            if (j.job.entry != e || j.job.kind != JOB_IQ) continue;
            if (j.cycle >= burst_cycle && j.cycle < window_end)
                ++in_window;
            else
                ++outside;
        }
        const int expected = bad_expect == 1 ? 2 : 1;
        if (in_window != expected || outside)
            t.fail("entry " + std::to_string(e) + ": " + std::to_string(in_window) + " IQ jobs at the burst and " +
                   std::to_string(outside) + " elsewhere after the map change, expected " + std::to_string(expected) +
                   " and 0");
        expect_iq_group(t, e, 1, 1, 1);
    }
    return finish(t, "map change between bins 12 dB apart: floors set afresh, one job for the first burst");
}

namespace {

// The generator's message of this seed has data just after the start flag
// that matches the training template above CORRELATION_THRESHOLD 60 to 100
// frames after the training peak, at some sub-frame timings of the burst.
constexpr uint64_t EARLY_MESSAGE_SEED = 691;

// A fraction in [0, 1) drawn from seed
double unit_draw(uint64_t seed, uint64_t stream, uint64_t index) {
    return double(osier::prng_word(osier::stream_key(seed, stream), index) >> 11) / 9007199254740992.0;
}

// An AIS burst of the given message whose first ramp bit starts at start_s,
// at its own amplitude in LSB on each antenna (0 for none). A burst with
// wrong_fcs has the last bit of its FCS inverted.
size_t framed_burst(RxScene &s, const std::string &name, int entry, double bin, const osier::Bits &message,
                    double start_s, double lsb_a, double lsb_b, double offset_hz, bool wrong_fcs, double phase) {
    osier::Burst b;
    b.kind = osier::BurstKind::ais;
    b.rf_hz = bin_hz(bin);
    b.offset_hz = offset_hz;
    b.phase = phase;
    b.message = message;

    // training, start flag, stuffed data and FCS, end flag, then NRZI with
    // a ramp at each end
    static const osier::Bits flag = {0, 1, 1, 1, 1, 1, 1, 0};
    osier::Bits data = osier::byte_order(b.message), fcs = osier::fcs_bits(data);
    if (wrong_fcs) fcs.back() ^= 1;
    osier::Bits sent = data;
    sent.insert(sent.end(), fcs.begin(), fcs.end());
    osier::Bits frame;
    for (int k = 0; k < osier::TRAINING_BITS; ++k) frame.push_back(k & 1);
    frame.insert(frame.end(), flag.begin(), flag.end());
    const osier::Bits body = osier::stuff(sent);
    frame.insert(frame.end(), body.begin(), body.end());
    frame.insert(frame.end(), flag.begin(), flag.end());
    const std::vector<int> levels = osier::nrzi(frame);
    b.symbols.assign(osier::RAMP_BITS, levels.front());
    b.symbols.insert(b.symbols.end(), levels.begin(), levels.end());
    b.symbols.insert(b.symbols.end(), osier::RAMP_BITS, levels.back());
    b.length = double(b.symbols.size()) / osier::AIS_BAUD;
    b.running.assign(1, 0);
    for (int v : b.symbols) b.running.push_back(b.running.back() + v);

    b.start = start_s;
    const double lsb[2] = {lsb_a, lsb_b};
    for (int a = 0; a < 2; ++a) {
        if (lsb[a] <= 0) continue;
        b.antennas = 1u << a;
        b.level_db = 20.0 * std::log10(lsb[a] / osier::FULL_SCALE);
        s.scene.bursts.push_back(b);
    }

    SentBurst burst;
    burst.name = name;
    burst.entry = entry;
    burst.antennas = (lsb_a > 0 ? 1u : 0u) | (lsb_b > 0 ? 2u : 0u);
    burst.failed_frame = wrong_fcs;
    burst.flag_s = start_s + double(osier::RAMP_BITS + osier::TRAINING_BITS) / osier::AIS_BAUD;
    burst.end_s = b.start + b.length;
    burst.bits = sent;
    rx.sent.push_back(burst);
    return rx.sent.size() - 1;
}

// Waveform time of the channel sample of frame f, which stands for pair
// 2048 f - 14465
double frame_s(double f) { return (2048.0 * f - 14465.0) / 102.4e6; }

// An AIS burst whose start flag reaches the pins with the channel sample of
// frame flag_frame.
size_t early_burst(RxScene &s, const std::string &name, int entry, double bin, int data_bits, double flag_frame,
                   double lsb_a, double lsb_b, bool wrong_fcs, double phase) {
    const double start_s = frame_s(flag_frame) - double(osier::RAMP_BITS + osier::TRAINING_BITS) / osier::AIS_BAUD;
    const size_t index = framed_burst(s, name, entry, bin, osier::ais_payload(EARLY_MESSAGE_SEED, -1, data_bits),
                                      start_s, lsb_a, lsb_b, 0.0, wrong_fcs, phase);
    rx.sent[index].flag_s = frame_s(flag_frame);
    return index;
}

}  // namespace

// Three AIS bursts after ring_ok (frame 1,008) and before the detector's
// first floors (frame 1,348), with ADC B's clock stopped for 200 us from 12
// bits into the first burst's data. Each burst must open one job and give
// one message packet, good or failed as it was sent, within the arrival
// bound. +seed draws the noise, the carrier phases and each burst's timing
// within its flag frame.
int rx_first_floors(Top &t) {
    begin(t);
    const int bad_expect = int(t.args.number("bad_expect", 0));
    const uint64_t seed = uint64_t(t.args.number("seed", 27));
    RxScene s;
    s.scene.seed = 500 + seed;
    const double noise_db = 20.0 * std::log10(2.0 * std::sqrt(2.0) / osier::FULL_SCALE);   // 2 LSB rms
    for (int a = 0; a < 2; ++a) s.scene.antennas[a].noise_db = noise_db;
    double phase[3], timing[3];
    for (int k = 0; k < 3; ++k) {
        phase[k] = 2.0 * M_PI * unit_draw(seed, 40, uint64_t(k));
        timing[k] = unit_draw(seed, 41, uint64_t(k));
    }
    const size_t first = early_burst(s, "entry 0, A and B", 0, 79, 16, 1030 + timing[0], 900, 700, false, phase[0]);
    early_burst(s, "entry 1, A alone", 1, 81, 24, 1045 + timing[1], 500, 0, false, phase[1]);
    early_burst(s, "entry 2, wrong FCS", 2, 412 - 512, 16, 1060 + timing[2], 800, 800, true, phase[2]);
    s.install(t);
    const MapList map = {{0, map_entry(AIS, 0, 79)}, {1, map_entry(AIS, 0, 81)}, {2, map_entry(AIS, 0, 412)},
                         {5, map_entry(AIS, 0, 150)}};
    if (!bring_up(t, map)) return t.finish("");

    // B stops 12 bits into the data, after the 8-bit start flag, and its
    // source moves on by the samples of the stop to stay on pin time
    const double stop_s = rx.sent[first].flag_s + 20.0 / osier::AIS_BAUD;
    t.kernel->at(int64_t(stop_s * 1e15), [&t] { t.adc[1]->stop(); });
    t.kernel->at(int64_t((stop_s + 200e-6) * 1e15), [&t] {
        const std::vector<int64_t> &edges = t.adc[1]->rising_times;
        const int64_t last_edge = edges.empty() ? t.now() : edges.back();
        const uint64_t skipped = uint64_t(double(t.now() - last_edge) * osier::ADC_RATE / 1e15);
        auto render = t.source[1].render;
        t.source[1].render = [render, skipped](uint64_t n) { return render(n + skipped); };
        t.adc[1]->restart();
    });
    run_out(t);
    rx.check_arrivals = true;

    // JOBS and message packets by entry
    const uint32_t bursts = 3, jobs = det_counter(t, 0x1013);
    char text[200];
    snprintf(text, sizeof text, "JOBS reads %u for %u bursts", jobs, bursts);
    t.notes.push_back(text);
    if (jobs != bursts) t.fail(text);
    for (const auto &m : map) {
        const int entry = m.first;
        const SentBurst *burst = nullptr;
        for (const SentBurst &b : rx.sent)
            if (b.entry == entry) burst = &b;
        int packets = 0, good = 0;
        for (const ExportPacket &p : rx.message_log)
            if (packet_entry(p) == entry) {
                ++packets;
                good += p.words[2] >> 24 & 1;
            }
        const int expected = burst || (bad_expect == 1 && entry == 5) ? 1 : 0;
        if (packets != expected) {
            snprintf(text, sizeof text, "entry %d (bin %u): %d message packets, expected %d", entry, m.second & 511,
                     packets, expected);
            t.fail(text);
        } else if (burst && good != (burst->failed_frame ? 0 : 1)) {
            snprintf(text, sizeof text, "entry %d (bin %u): the message packet's FCS flag is %d", entry,
                     m.second & 511, good);
            t.fail(text);
        }
    }
    return finish(t, "three AIS bursts before the first floors: one job and one message each");
}

// Two AIS bursts just after the detector's first floors (frame 1,348) at
// ENERGY_THRESHOLD 0xFFFF, where neither lifts its group above the
// threshold. The first 48 data bits alternate like the training, so the
// correlator peaks again in the data, more than 64 frames after each job's
// start. A group that was never high has not been seen to end, so each burst
// must open one job on one context and give its message once. +seed draws
// the noise, the carrier phases and each burst's timing within its first
// frame.
int rx_data_peaks(Top &t) {
    begin(t);
    const int bad_expect = int(t.args.number("bad_expect", 0));
    const uint64_t seed = uint64_t(t.args.number("seed", 1));
    RxScene s;
    s.scene.seed = 700 + seed;
    const double noise_db = 20.0 * std::log10(2.0 * std::sqrt(2.0) / osier::FULL_SCALE);   // 2 LSB rms
    for (int a = 0; a < 2; ++a) s.scene.antennas[a].noise_db = noise_db;

    // 56 data bits, the first 48 of them 0, 1, 0, 1 on the air
    auto message = [](uint64_t payload_seed) {
        osier::Bits sent = osier::byte_order(osier::ais_payload(payload_seed, -1, 56));
        for (int k = 0; k < 48; ++k) sent[k] = k & 1;
        return osier::byte_order(sent);
    };
    double phase[2], timing[2];
    for (int k = 0; k < 2; ++k) {
        phase[k] = 2.0 * M_PI * unit_draw(seed, 50, uint64_t(k));
        timing[k] = unit_draw(seed, 51, uint64_t(k));
    }
    framed_burst(s, "entry 0, A and B", 0, 79, message(801), frame_s(1367 + timing[0]), 0.22, 0.22, 200.0, false,
                 phase[0]);
    framed_burst(s, "entry 1, A alone", 1, 300 - 512, message(802), frame_s(1374 + timing[1]), 0.25, 0.0, -300.0,
                 false, phase[1]);
    s.install(t);
    const MapList map = {{0, map_entry(AIS, 0, 79)}, {1, map_entry(AIS, 0, 300)}};
    if (!bring_up(t, map)) return t.finish("");
    t.write(0x1010, 0xFFFF);

    // CONTEXTS keeps its peaks since the last read
    run_until_us(t, frame_s(1355) * 1e6);
    const uint32_t jobs_before = det_counter(t, 0x1013);
    det_counter(t, 0x1018);
    run_out(t);

    // COUNTERS
    const uint32_t bursts = 2 + (bad_expect == 1 ? 1 : 0);
    const uint32_t jobs = det_counter(t, 0x1013), no_flag = det_counter(t, 0x1017);
    const uint32_t contexts = det_counter(t, 0x1018);
    const uint32_t peak_engine0 = (contexts >> 16) & 0xFF, peak_engine1 = contexts >> 24;
    char text[200];
    snprintf(text, sizeof text, "JOBS reads %u for %u bursts (%u before them), NO_FLAG %u, CONTEXTS peaks %u and %u",
             jobs, bursts, jobs_before, no_flag, peak_engine0, peak_engine1);
    t.notes.push_back(text);
    if (jobs != bursts) t.fail(text);
    if (no_flag != 0) t.fail("NO_FLAG reads " + std::to_string(no_flag) + ", expected 0");
    if (peak_engine0 + peak_engine1 > bursts)
        t.fail("CONTEXTS peaks " + std::to_string(peak_engine0) + " and " + std::to_string(peak_engine1) +
               " for " + std::to_string(bursts) + " bursts, at most one context each");

    // MESSAGES
    for (const SentBurst &b : rx.sent) {
        int packets = 0, good = 0;
        for (const ExportPacket &p : rx.message_log)
            if (packet_entry(p) == b.entry) {
                ++packets;
                good += p.words[2] >> 24 & 1;
            }
        if (packets != 1 || good != 1) {
            snprintf(text, sizeof text, "burst '%s': %d message packets, %d of them good, expected one good",
                     b.name.c_str(), packets, good);
            t.fail(text);
        }
    }
    return finish(t, "two weak AIS bursts with training-like data: one job, one context and one message each");
}

// A weak burst W at ENERGY_THRESHOLD 0xFFFF never lifts its group and opens
// a job by its training peak. A strong burst S starts 428 frames later,
// after W has left the air, and lifts the group inside that job's hold-off.
// The group has been below and never high since W's job opened, so S's rise
// is a new burst and must open a job of its own. +seed draws the noise, the
// carrier phases and each burst's timing within its first frame.
int rx_rise_after_weak(Top &t) {
    begin(t);
    const int bad_expect = int(t.args.number("bad_expect", 0));
    const uint64_t seed = uint64_t(t.args.number("seed", 1));
    RxScene s;
    s.scene.seed = 900 + seed;
    const double noise_db = 20.0 * std::log10(2.0 * std::sqrt(2.0) / osier::FULL_SCALE);   // 2 LSB rms
    for (int a = 0; a < 2; ++a) s.scene.antennas[a].noise_db = noise_db;
    double phase[2], timing[2];
    for (int k = 0; k < 2; ++k) {
        phase[k] = 2.0 * M_PI * unit_draw(seed, 60, uint64_t(k));
        timing[k] = unit_draw(seed, 61, uint64_t(k));
    }
    const double weak_frame = 1352, strong_frame = 1780;
    framed_burst(s, "W, 0.22 LSB", 0, 79, osier::ais_payload(811, -1, 8), frame_s(weak_frame + timing[0]), 0.22, 0.22,
                 200.0, false, phase[0]);
    framed_burst(s, "S, 20 LSB", 0, 79, osier::ais_payload(812, -1, 8), frame_s(strong_frame + timing[1]), 20.0, 20.0,
                 -150.0, false, phase[1]);
    s.install(t);
    if (!bring_up(t, {{0, map_entry(AIS, 0, 79)}})) return t.finish("");
    t.write(0x1010, 0xFFFF);

    // W's job before S starts
    run_until_us(t, frame_s(strong_frame - 2) * 1e6);
    const uint32_t jobs_before = det_counter(t, 0x1013);
    run_out(t);

    // COUNTERS
    const uint32_t bursts = 2 + (bad_expect == 1 ? 1 : 0);
    const uint32_t jobs = det_counter(t, 0x1013), no_flag = det_counter(t, 0x1017);
    std::string starts;
    bool strong_job = false;
    for (const RxCheck::JobSeen &j : rx.jobs) {
        if (j.job.kind != JOB_AIS || j.job.entry != 0) continue;
        starts += " " + std::to_string(j.job.start) + (j.job.peak ? " (peak)" : " (rise)");
        strong_job |= j.job.start + 16 >= strong_frame && j.job.start <= strong_frame + 60;
    }
    char text[240];
    snprintf(text, sizeof text, "JOBS reads %u for %u bursts (%u before S), NO_FLAG %u, AIS jobs start at%s", jobs,
             bursts, jobs_before, no_flag, starts.c_str());
    t.notes.push_back(text);
    if (jobs != bursts) t.fail(text);
    if (no_flag != 0) t.fail("NO_FLAG reads " + std::to_string(no_flag) + ", expected 0");
    if (jobs_before != 1) t.fail("JOBS reads " + std::to_string(jobs_before) + " before S, expected W's job alone");
    if (!strong_job) {
        snprintf(text, sizeof text, "no AIS job starts within 16 frames before and 60 after S's first frame %.0f",
                 strong_frame);
        t.fail(text);
    }

    // MESSAGES
    for (const SentBurst &b : rx.sent) {
        int good = 0;
        for (const ExportPacket &p : rx.message_log)
            if (packet_entry(p) == b.entry && (p.words[2] >> 24 & 1) && message_bits(p) == b.bits) ++good;
        if (good != 1) t.fail("burst '" + b.name + "': " + std::to_string(good) + " good message packets, expected one");
    }
    return finish(t, "a strong burst inside the hold-off of a weak burst's peak job opens its own job");
}

// Two weak AIS bursts on one entry at ENERGY_THRESHOLD 0xFFFF, neither of
// which lifts the group. W's training peak opens a job, and S starts 428
// frames after W, once W's end flag has passed, so S's training peak falls
// inside the hold-off of W's job. The end notice of W's job holds W's end
// frame, and S's peak, which starts after it, must open a job of its own.
// +seed draws the noise, the carrier phases and each burst's timing within
// its first frame.
int rx_weak_after_peak(Top &t) {
    begin(t);
    const int bad_expect = int(t.args.number("bad_expect", 0));
    const uint64_t seed = uint64_t(t.args.number("seed", 1));
    RxScene s;
    s.scene.seed = 900 + seed;
    const double noise_db = 20.0 * std::log10(2.0 * std::sqrt(2.0) / osier::FULL_SCALE);   // 2 LSB rms
    for (int a = 0; a < 2; ++a) s.scene.antennas[a].noise_db = noise_db;
    double phase[2], timing[2];
    for (int k = 0; k < 2; ++k) {
        phase[k] = 2.0 * M_PI * unit_draw(seed, 60, uint64_t(k));
        timing[k] = unit_draw(seed, 61, uint64_t(k));
    }
    const double weak_frame = 1352, second_frame = 1780;
    framed_burst(s, "W, 0.22 LSB", 0, 79, osier::ais_payload(811, -1, 8), frame_s(weak_frame + timing[0]), 0.22, 0.22,
                 200.0, false, phase[0]);
    framed_burst(s, "S, 0.22 LSB", 0, 79, osier::ais_payload(812, -1, 8), frame_s(second_frame + timing[1]), 0.22,
                 0.22, -150.0, false, phase[1]);
    s.install(t);
    if (!bring_up(t, {{0, map_entry(AIS, 0, 79)}})) return t.finish("");
    t.write(0x1010, 0xFFFF);

    // W's job before S starts
    run_until_us(t, frame_s(second_frame - 2) * 1e6);
    const uint32_t jobs_before = det_counter(t, 0x1013);
    run_out(t);

    // COUNTERS
    const uint32_t bursts = 2 + (bad_expect == 1 ? 1 : 0);
    const uint32_t jobs = det_counter(t, 0x1013), no_flag = det_counter(t, 0x1017);
    std::string starts;
    std::vector<JobRecord> ais;
    for (const RxCheck::JobSeen &j : rx.jobs) {
        if (j.job.kind != JOB_AIS || j.job.entry != 0) continue;
        starts += " " + std::to_string(j.job.start) + (j.job.peak ? " (peak)" : " (rise)");
        ais.push_back(j.job);
    }
    char text[240];
    snprintf(text, sizeof text, "JOBS reads %u for %u bursts (%u before S), NO_FLAG %u, AIS jobs start at%s", jobs,
             bursts, jobs_before, no_flag, starts.c_str());
    t.notes.push_back(text);
    if (jobs != bursts) t.fail(text);
    if (jobs_before != 1) t.fail("JOBS reads " + std::to_string(jobs_before) + " before S, expected W's job alone");

    // S's job
    // S's training peak lies about 40 bits after its first ramp bit, so a
    // job that it opens starts within a few frames of that bit. The start
    // against the peak itself is checked by the job records against the
    // model.
    const bool want_rise = bad_expect == 2;
    bool second_job = false;
    for (size_t k = 1; k < ais.size(); ++k)
        second_job |= ais[k].peak != want_rise && ais[k].start + 40 >= second_frame && ais[k].start <= second_frame + 16;
    if (!second_job) {
        snprintf(text, sizeof text,
                 "no AIS job after W's opened by %s with its start within 40 frames before and 16 after S's first "
                 "frame %.0f",
                 want_rise ? "a rise" : "S's training peak", second_frame);
        t.fail(text);
    }

    // MESSAGES
    for (const SentBurst &b : rx.sent) {
        int good = 0;
        for (const ExportPacket &p : rx.message_log)
            if (packet_entry(p) == b.entry && (p.words[2] >> 24 & 1) && message_bits(p) == b.bits) ++good;
        if (good != 1) t.fail("burst '" + b.name + "': " + std::to_string(good) + " good message packets, expected one");
    }
    return finish(t, "a weak burst inside the hold-off of a weak burst's peak job, after its end notice, opens its own "
                     "job");
}

// Noise alone until frame 1,362 with every threshold at its reset value, the
// map written before the first floor period begins. Each first floor must
// hold both interleaved eight-frame leasts, so that one low block of noise
// cannot set it and open a job on noise. Then one AIS burst on each mapped
// bin from frame 1,362 on, entries 2 and 3 on one bin, each decoded once
// from its own job, the first one within the arrival bound. +seed draws the
// noise, the carrier phases and each burst's timing within its first frame.
// The default seed's noise on entry 0 of B holds an eight-frame sum of 2
// against a mean near 80, which a floor from the least of all sums would
// take, where the larger interleaved least is 26.
int rx_floor_blocks(Top &t) {
    begin(t);
    const int bad_expect = int(t.args.number("bad_expect", 0));
    const uint64_t seed = uint64_t(t.args.number("seed", 332));
    RxScene s;
    s.scene.seed = 1000 + seed;
    const double noise_db = 20.0 * std::log10(2.0 * std::sqrt(2.0) / osier::FULL_SCALE);   // 2 LSB rms
    for (int a = 0; a < 2; ++a) s.scene.antennas[a].noise_db = noise_db;

    // entry, bin, first frame, level on A and B in LSB, carrier offset, data bits
    struct Plan {
        int entry, bin;
        double frame, lsb_a, lsb_b, offset_hz;
        int bits;
    };
    const Plan plans[] = {{0, 79, 1362, 900, 700, 1000, 40},  {1, 140, 1364, 600, 600, -400, 24},
                          {2, 412, 1365, 500, 800, 300, 32},  {4, 30, 1367, 700, 400, -800, 24},
                          {5, 180, 1368, 800, 800, 600, 16},  {6, 460, 1370, 400, 700, -200, 40},
                          {9, 230, 1371, 600, 500, 900, 32}};
    MapList map;
    std::map<int, double> first_frame;
    for (size_t k = 0; k < sizeof plans / sizeof plans[0]; ++k) {
        const Plan &p = plans[k];
        first_frame[p.entry] = p.frame;
        const double phase = 2.0 * M_PI * unit_draw(seed, 70, k), timing = unit_draw(seed, 71, k);
        const double bin = p.bin > 255 ? p.bin - 512 : p.bin;
        const size_t index = framed_burst(s, "entry " + std::to_string(p.entry) + ", bin " + std::to_string(p.bin),
                                          p.entry, bin, osier::ais_payload(920 + k, -1, p.bits),
                                          frame_s(p.frame + timing), p.lsb_a, p.lsb_b, p.offset_hz, false, phase);
        map.push_back({p.entry, map_entry(AIS, 0, p.bin)});
        if (p.entry == 2) {
            // entry 3 takes the same bin, so it opens its own job for this burst
            SentBurst twin = rx.sent[index];
            twin.name = "entry 3, bin 412";
            twin.entry = 3;
            rx.sent.push_back(twin);
            map.push_back({3, map_entry(AIS, 0, p.bin)});
            first_frame[3] = p.frame;
        }
    }
    s.install(t);
    if (!bring_up(t, map)) return t.finish("");

    // Noise alone until frame 1,360 is stored. A job opened by frame 1,354
    // has been written by then, and the first burst reaches the rings later.
    const uint64_t quiet_frame = 1360;
    while (rx.rings.written <= quiet_frame && !t.kernel->stopped())
        run_until_us(t, double(t.now()) / double(FS_PER_US) + 20.0);
    const uint32_t jobs_before = det_counter(t, 0x1013), expected_before = bad_expect == 1 ? 2 : 0;
    char text[200];
    snprintf(text, sizeof text, "JOBS reads %u once frame %llu is stored, on noise alone, expected %u", jobs_before,
             (unsigned long long)quiet_frame, expected_before);
    t.notes.push_back(text);
    if (jobs_before != expected_before) t.fail(text);
    run_out(t);
    rx.check_arrivals = true;

    // one good message on every mapped entry
    for (const auto &m : map) {
        int packets = 0, good = 0;
        for (const ExportPacket &p : rx.message_log)
            if (packet_entry(p) == m.first) {
                ++packets;
                good += p.words[2] >> 24 & 1;
            }
        if (packets != 1 || good != 1) {
            snprintf(text, sizeof text, "entry %d (bin %u): %d message packets, %d of them good, expected one good",
                     m.first, m.second & 511, packets, good);
            t.fail(text);
        }
    }

    // one job on every mapped entry, opened by its own burst
    for (const auto &m : map) {
        std::string starts;
        int jobs = 0, own = 0;
        for (const RxCheck::JobSeen &j : rx.jobs) {
            if (j.job.kind != JOB_AIS || int(j.job.entry) != m.first) continue;
            ++jobs;
            own += j.job.start + 16 >= first_frame[m.first] && j.job.start <= first_frame[m.first] + 30;
            starts += " " + std::to_string(j.job.start);
        }
        if (jobs != 1 || own != 1) {
            snprintf(text, sizeof text, "entry %d: AIS jobs start at%s, expected one within 16 frames before and 30 "
                     "after its burst's first frame %.0f", m.first, starts.c_str(), first_frame[m.first]);
            t.fail(text);
        }
    }
    return finish(t, "noise alone at the reset thresholds opens no job, and each burst after it decodes once");
}

namespace {

// EXPORT BUDGET
// Every frame at the RGMII transmit pins: the eth_txc cycle of its first
// preamble byte, its byte times from preamble to gap, and its kind.
struct WireFrame {
    uint64_t cycle;
    int64_t time;
    uint32_t cost;
    int kind;                    // payload kind, -1 for ARP
    bool held;                   // messages, IQ and statistics
    int64_t credit;              // the packet builder's credit at its first byte
};

struct WireMonitor {
    std::vector<WireFrame> frames;
    uint64_t cycle = 0;
    bool dv = false, in_frame = false;
    uint8_t low = 0;
    std::vector<uint8_t> head;
    uint32_t bytes = 0;
    uint64_t first_cycle = 0;
    int64_t first_time = 0, first_credit = 0;

    // the packet builder's credit, once a cycle
    int64_t credit_last = 0, credit_low = INT64_MAX, credit_high = INT64_MIN;
    uint64_t over_ceiling = 0, fast_rises = 0;
    std::string first_over, first_rise;
    bool have_credit = false;

    void sample(Top &t, bool rising) {
        Vtb_top *v = t.top.get();
        if (rising) {
            ++cycle;
            low = v->eth_txd & 15;
            dv = v->eth_tx_ctl & 1;
            credit(t);
            return;
        }
        const uint8_t byte = uint8_t(low | ((v->eth_txd & 15) << 4));
        if (dv) {
            if (!in_frame) {
                in_frame = true;
                bytes = 0;
                head.clear();
                first_cycle = cycle;
                first_time = t.now();
                first_credit = credit_last;
            }
            ++bytes;
            if (head.size() < 51) head.push_back(byte);
        } else if (in_frame) {
            // preamble and SFD, then type at bytes 20 and 21 and the payload kind at byte 50
            in_frame = false;
            WireFrame f{first_cycle, first_time, bytes + 12, -2, false, first_credit};
            if (head.size() > 21 && head[20] == 0x08 && head[21] == 0x06) f.kind = -1;
            if (head.size() == 51 && head[20] == 0x08 && head[21] == 0x00) f.kind = head[50];
            f.held = f.kind == KIND_MESSAGE || f.kind == KIND_IQ || f.kind == KIND_STATS;
            frames.push_back(f);
        }
    }

    void credit(Top &t) {
        Vtb_top *v = t.top.get();
        if (v->rst_eth_tx) {
            have_credit = false;
            return;
        }
        const int64_t value = int32_t(v->export_credit);
        const int64_t ceiling = int32_t(v->export_credit_max), rate = int32_t(v->export_credit_rate);
        credit_low = std::min(credit_low, value);
        credit_high = std::max(credit_high, value);
        if (value > ceiling && over_ceiling++ == 0)
            first_over = std::to_string(value) + " against its ceiling of " + std::to_string(ceiling) + " at " +
                         t.now_text();
        // The ceiling test is registered, so one cycle may earn twice.
        if (have_credit && value - credit_last > 2 * rate && fast_rises++ == 0)
            first_rise = "from " + std::to_string(credit_last) + " to " + std::to_string(value) + " at " +
                         t.now_text();
        credit_last = value;
        have_credit = true;
    }
};

// A held frame starts only on a credit of zero or more, and the credit never
// exceeds the 4,096-byte ceiling, so the held frames before any held frame
// cost at most the ceiling plus the 51 Mb/s earned since the first of them
// started, whatever the replies took. The slack covers the FCS and gap of a
// frame still on the wire when the next one is chosen, and the cycles from
// that choice to the pins.
void expect_held_within_budget(Top &t, const WireMonitor &wire, int64_t ceiling_bytes) {
    constexpr double EARNED_PER_BYTE_TIME = 51.0 / 1000.0;
    constexpr int64_t SLACK_BYTES = 32;
    double spent = 0, lowest = 0, worst = -1e18;
    size_t held = 0, worst_from = 0, worst_to = 0, lowest_at = 0;
    for (size_t k = 0; k < wire.frames.size(); ++k) {
        const WireFrame &f = wire.frames[k];
        if (!f.held) continue;
        const double level = spent - EARNED_PER_BYTE_TIME * double(f.cycle);
        if (held && level - lowest > worst) {
            worst = level - lowest;
            worst_from = lowest_at;
            worst_to = k;
        }
        if (!held || level < lowest) {
            lowest = level;
            lowest_at = k;
        }
        spent += f.cost;
        ++held;
    }
    if (held < 8) {
        t.fail("only " + std::to_string(held) + " held frames at the pins");
        return;
    }
    double run = 0;
    for (size_t k = worst_from; k < worst_to; ++k) run += wire.frames[k].held ? wire.frames[k].cost : 0;
    char text[240];
    snprintf(text, sizeof text,
             "held frames from %.3f to %.3f us cost %.0f bytes before the last one started, %.0f over the 51 Mb/s "
             "earned in between",
             double(wire.frames[worst_from].time) / double(FS_PER_US),
             double(wire.frames[worst_to].time) / double(FS_PER_US), run, worst);
    t.notes.push_back(text);
    if (worst > double(ceiling_bytes + SLACK_BYTES))
        t.fail(std::string("held frames beyond the budget: ") + text + ", ceiling " + std::to_string(ceiling_bytes) +
               " bytes");
}

// The budget rebuilt at the pins charges every frame, replies included, and
// forgives debt only beyond the cost of the longest frame (1,518 bytes and
// 20 of preamble and gap), which a held frame that starts on a credit of
// zero or more cannot reach alone. A packet builder that keeps any floor at
// or below that never has more credit than this, so no held frame may start
// while it is below zero.
void expect_held_starts_in_credit(Top &t, const WireMonitor &wire) {
    constexpr double EARNED_PER_BYTE_TIME = 51.0 / 1000.0, CEILING_BYTES = 4096.0, FLOOR_BYTES = -1538.0;
    constexpr double SLACK_BYTES = 32.0;
    double credit = CEILING_BYTES, lowest = CEILING_BYTES;
    uint64_t free_from = 0, early = 0;
    std::string first;
    for (const WireFrame &f : wire.frames) {
        if (free_from && f.cycle > free_from)
            credit = std::min(CEILING_BYTES, credit + EARNED_PER_BYTE_TIME * double(f.cycle - free_from));
        if (f.held) {
            lowest = std::min(lowest, credit);
            if (credit < -SLACK_BYTES && early++ == 0) {
                char text[160];
                snprintf(text, sizeof text, "at %.3f us with %.0f bytes of credit", double(f.time) / double(FS_PER_US),
                         credit);
                first = text;
            }
        }
        credit = std::max(FLOOR_BYTES, credit - (1.0 - EARNED_PER_BYTE_TIME) * double(f.cost));
        free_from = f.cycle + f.cost;
    }
    char text[120];
    snprintf(text, sizeof text, "held frames start on at least %.0f bytes of the budget rebuilt at the pins", lowest);
    t.notes.push_back(text);
    if (early) t.fail(std::to_string(early) + " held frames started in debt, the first " + first);
}

void expect_credit_in_range(Top &t, const WireMonitor &wire) {
    t.notes.push_back("packet builder credit from " + std::to_string(wire.credit_low) + " to " +
                      std::to_string(wire.credit_high));
    if (wire.over_ceiling)
        t.fail("export credit above its ceiling in " + std::to_string(wire.over_ceiling) + " cycles, first " +
               wire.first_over);
    if (wire.fast_rises)
        t.fail("export credit rose faster than it is earned in " + std::to_string(wire.fast_rises) +
               " cycles, first " + wire.first_rise);
}

// Statistics records that the host port takes none of before the next
// slot end are dropped and counted, so after each step the scoreboard is
// told to run the model over any gap before the next record.
void run_dropping_records(Top &t, double until_us) {
    t.stats_latency_checked = false;
    do {
        run_until_us(t, std::min(until_us, double(t.now()) / double(FS_PER_US) + 20.0));
        t.have_record_end = false;
        t.records_skipped = true;
    } while (double(t.now()) / double(FS_PER_US) < until_us);
}

// Register commands of eight IDENTITY reads back to back at line rate for
// flood_us. The command queue fills and stays full, so the replies leave
// back to back and some commands are dropped.
int64_t reply_flood(Top &t, double flood_us) {
    const std::vector<RegOp> reads(8, RegOp{false, 0x0000, 0});
    const double command_ns = 8.0 * double(8 + t.host.make_command(0, reads).size() + 12);
    const uint32_t first = t.sequence;
    const int commands = int(flood_us * 1000.0 / command_ns);
    for (int c = 0; c < commands; ++c) t.host.send_command(t.sequence++, reads);
    const int64_t start = t.now();
    uint64_t replies = 0, wrong = 0;
    auto take_replies = [&] {
        t.poll();
        while (!t.host.replies.empty()) {
            const Reply &r = t.host.replies.front();
            bool ok = r.session == t.host.session && r.sequence >= first && r.sequence < t.sequence && !r.repeat &&
                      !r.error && r.ops.size() == 8;
            for (const OpResult &o : r.ops) ok = ok && o.result == 0 && o.data == 0x56444553;
            wrong += !ok;
            ++replies;
            t.host.replies.pop_front();
        }
    };
    while (t.host.sender.busy()) {
        run_dropping_records(t, double(t.now()) / double(FS_PER_US) + 20.0);
        take_replies();
    }
    const int64_t end = t.now();
    run_dropping_records(t, double(end) / double(FS_PER_US) + 200.0);
    take_replies();
    if (wrong) t.fail(std::to_string(wrong) + " replies to the flood differ from a read of IDENTITY");

    char text[200];
    snprintf(text, sizeof text, "%d commands sent in %.1f us from %.1f us, %llu replies", commands,
             double(end - start) / double(FS_PER_US), double(start) / double(FS_PER_US), (unsigned long long)replies);
    t.notes.push_back(text);
    return end;
}

}  // namespace

// Reply floods with the statistics export pending. +floods floods of
// +flood_us, each +flood_step_us longer than the one before, end at
// different points of the credit's count. The 3 ms between them refill the
// credit. At the pins, held frames must keep to the export budget, and the
// packet builder's credit must stay at or below its ceiling and rise no
// faster than it is earned.
int export_budget_flood(Top &t) {
    begin(t);
    const int floods = int(t.args.number("floods", 4));
    const double flood_us = double(t.args.number("flood_us", 2000));
    const double flood_step_us = double(t.args.number("flood_step_us", 30));
    const int64_t ceiling_bytes = 4096 + t.args.number("budget_bias_bytes", 0);
    RxScene s;
    s.install(t);
    if (!bring_up(t, {})) return t.finish("");

    auto wire = std::make_shared<WireMonitor>();
    std::function<void()> settle = t.settle_hook;
    auto last_txc = std::make_shared<bool>(false);
    t.settle_hook = [&t, wire, settle, last_txc] {
        settle();
        const bool txc = t.top->eth_txc;
        if (txc != *last_txc) t.kernel->after(1 * FS_PER_NS, [&t, wire, txc] { wire->sample(t, txc); });
        *last_txc = txc;
    };

    t.wait_stats_records(2, 4000 * FS_PER_US);
    std::vector<int64_t> ends;
    for (int k = 0; k < floods; ++k) {
        ends.push_back(reply_flood(t, flood_us + k * flood_step_us));
        run_dropping_records(t, double(t.now()) / double(FS_PER_US) + 3000.0);
    }
    t.collect_stats();
    const uint64_t records = t.stats_records;
    t.wait_stats_records(records + 2, 6000 * FS_PER_US);
    t.stats_latency_checked = true;
    t.wait_stats_records(records + 4, 6000 * FS_PER_US);

    // the first held frames after each flood, with the credit they started on
    for (size_t k = 0; k < ends.size(); ++k) {
        std::string credits;
        int count = 0;
        for (const WireFrame &f : wire->frames)
            if (f.time > ends[k] && f.held && count++ < 4) credits += " " + std::to_string(f.credit);
        t.notes.push_back("flood " + std::to_string(k) + ": the next held frames started on credits of" + credits);
    }
    expect_held_within_budget(t, *wire, ceiling_bytes);
    expect_held_starts_in_credit(t, *wire);
    expect_credit_in_range(t, *wire);

    // Every record that arrived was compared, but the ones dropped in the
    // floods leave slots of the grid without a record.
    t.collect_stats();
    t.stats_checked = false;
    return finish(t, "reply floods with statistics pending: held frames within the export budget");
}

namespace {

// CHANNELIZER TIMES
// The time at which each frame had left the channelizer on both antennas
void record_frame_times(Top &t, const std::shared_ptr<std::map<uint64_t, int64_t>> &frame_out) {
    auto scoreboard = t.frame_hook;
    t.frame_hook = [&t, frame_out, scoreboard](int antenna, const ChainCheck::FrameExpected &e) {
        scoreboard(antenna, e);
        int64_t &out = (*frame_out)[e.frame.f];
        out = std::max(out, t.now());
    };
}

// First frame whose channel sample stands for a pin time after the last bit
// of the burst's end flag, which the ramp follows
uint64_t end_flag_frame(const SentBurst &b) {
    const double end_s = b.end_s - double(osier::RAMP_BITS) / osier::AIS_BAUD;
    return uint64_t(std::ceil((end_s * 102.4e6 + 14465.0) / 2048.0));
}

const SentBurst *burst_of(const ExportPacket &p) {
    const bool good = p.words[2] >> 24 & 1;
    const std::vector<int> bits = message_bits(p);
    for (const SentBurst &s : rx.sent)
        if (s.failed_frame != good && s.entry == packet_entry(p) && s.bits == bits) return &s;
    return nullptr;
}

// Each message of a sent burst against the limit, from its end flag at the
// channelizer output to the host port. The harness takes a packet from the
// wire when it polls, so the figure also holds the packet's wait in the host
// port, its time on the wire and up to one poll, and can only overstate the
// time to the export queue.
void check_latency(Top &t, const std::map<uint64_t, int64_t> &frame_out, double limit_ms) {
    collect(t);
    for (const ExportPacket &p : rx.message_log) {
        const SentBurst *burst = burst_of(p);
        if (!burst) continue;
        const uint64_t frame = end_flag_frame(*burst);
        auto out = frame_out.find(frame);
        if (out == frame_out.end()) {
            t.fail("latency: '" + burst->name + "' has no channelizer time for frame " + std::to_string(frame));
            continue;
        }
        const double ms = double(p.time - out->second) / 1e12;
        char text[300];
        snprintf(text, sizeof text,
                 "latency: '%s' on path %u, end flag out of the channelizer at %.3f ms (frame %llu), message at "
                 "the host at %.3f ms, %.3f ms after the end flag, limit %.1f ms",
                 burst->name.c_str(), (p.words[2] >> 28) & 3, double(out->second) / 1e12, (unsigned long long)frame,
                 double(p.time) / 1e12, ms, limit_ms);
        t.notes.push_back(text);
        if (ms > limit_ms) t.fail(text);
    }
}

}  // namespace

// Ship X on antenna A alone and ship Y on B alone, one bit apart, collide on
// entry 4 among single bursts on the other entries, after the detector's
// first floors. Paths 1 and 2 end with X and Y while path 0 may run on for
// 64 bits more, and every message must be published within 5 ms of its end
// flag leaving the channelizer. +seed draws the noise, the carrier phases
// and each burst's timing within its first frame.
int rx_collision_latency(Top &t) {
    begin(t);
    const int bad_expect = int(t.args.number("bad_expect", 0));
    const uint64_t seed = uint64_t(t.args.number("seed", 1));
    RxScene s;
    s.scene.seed = 1100 + seed;
    const double noise_db = 20.0 * std::log10(2.0 * std::sqrt(2.0) / osier::FULL_SCALE);   // 2 LSB rms
    for (int a = 0; a < 2; ++a) s.scene.antennas[a].noise_db = noise_db;

    // entry, bin, first frame, level on A and B in LSB, carrier offset, data bits
    struct Plan {
        int entry, bin;
        double frame, lsb_a, lsb_b, offset_hz;
        int bits;
    };
    const Plan plans[] = {{0, 79, 1362, 900, 700, 1000, 40}, {1, 140, 1364, 600, 600, -400, 24},
                          {2, 412, 1365, 500, 800, 300, 32}, {4, 30, 1363, 800, 0, 300, 40},
                          {5, 180, 1368, 800, 800, 600, 16}, {6, 460, 1370, 400, 700, -200, 40}};
    MapList map;
    size_t ship_x = 0;
    for (size_t k = 0; k < sizeof plans / sizeof plans[0]; ++k) {
        const Plan &p = plans[k];
        const double phase = 2.0 * M_PI * unit_draw(seed, 80, k), timing = unit_draw(seed, 81, k);
        const double bin = p.bin > 255 ? p.bin - 512 : p.bin;
        const std::string name = p.entry == 4 ? "ship X, entry 4 on A" : "entry " + std::to_string(p.entry);
        const size_t index = framed_burst(s, name, p.entry, bin, osier::ais_payload(1120 + k, -1, p.bits),
                                          frame_s(p.frame + timing), p.lsb_a, p.lsb_b, p.offset_hz, false, phase);
        map.push_back({p.entry, map_entry(AIS, 0, p.bin)});
        if (p.entry == 2) {
            SentBurst twin = rx.sent[index];
            twin.name = "entry 3";
            twin.entry = 3;
            rx.sent.push_back(twin);
            map.push_back({3, map_entry(AIS, 0, p.bin)});
        }
        if (p.entry == 4) {
            ship_x = index;
            const double y_start = frame_s(p.frame + timing) + 1.0 / osier::AIS_BAUD;
            framed_burst(s, "ship Y, entry 4 on B", 4, bin, osier::ais_payload(1140, -1, 40), y_start, 0, 800, -200.0,
                         false, 2.0 * M_PI * unit_draw(seed, 82, 0));
        }
    }
    map.push_back({9, map_entry(AIS, 0, 230)});
    s.install(t);
    if (!bring_up(t, map)) return t.finish("");
    auto frame_out = std::make_shared<std::map<uint64_t, int64_t>>();
    record_frame_times(t, frame_out);
    run_out(t);
    rx.check_arrivals = true;

    // SCENE INTENT
    // The model's context of entry 4 reports X on path 1 and Y on path 2 and
    // reads on past the limit, so a report at its last step would be late.
    const SentBurst &x = rx.sent[ship_x], &y = rx.sent[ship_x + 1];
    bool collision = false;
    char text[300];
    for (const RxCheck::Context &c : rx.contexts) {
        if (c.engine.job().entry != 4 || !c.done) continue;
        int x_path = -1, y_path = -1;
        for (const MessageReport &r : c.engine.reports()) {
            const std::vector<int> bits(r.bits.begin(), r.bits.end());
            if (r.good && bits == x.bits) x_path = r.path;
            if (r.good && bits == y.bits) y_path = r.path;
        }
        const uint64_t last = c.engine.next_frame(), end = end_flag_frame(x);
        snprintf(text, sizeof text,
                 "entry 4: model context from frame %llu reports X on path %d and Y on path %d, reads to frame %llu, "
                 "X's end flag leaves the channelizer in frame %llu",
                 (unsigned long long)c.engine.job().start, x_path, y_path, (unsigned long long)last,
                 (unsigned long long)end);
        t.notes.push_back(text);
        collision |= x_path == 1 && y_path == 2 && last > end + 250;
    }
    if (!collision)
        t.fail("scene intent: no model context of entry 4 reports X on path 1 and Y on path 2 and reads on beyond 5 ms "
               "after X's end flag");

    // PATHS AND LATENCY
    for (const ExportPacket &p : rx.message_log) {
        const SentBurst *burst = burst_of(p);
        const int path = int((p.words[2] >> 28) & 3);
        if (burst == &x && path != 1) t.fail("ship X reported on path " + std::to_string(path) + ", expected 1");
        if (burst == &y && path != 2) t.fail("ship Y reported on path " + std::to_string(path) + ", expected 2");
    }
    check_latency(t, *frame_out, bad_expect == 1 ? 1.0 : 5.0);
    return finish(t, "two-sector collision among single bursts: every message out within 5 ms of its end flag");
}

}  // namespace tb
