#include <cmath>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vrx_rings_dut.h"
#include "args.h"
#include "rx_bench.h"
#include "rx_ref.h"
#include "verilated.h"

namespace {

using rxbench::Bins;
using rxref::MapEntry;

constexpr int READ_LATENCY = 2;                  // det cycles from address to word
constexpr uint64_t FIRST = 12;                   // first model frame streamed
constexpr uint64_t FRAMES = 1160;                // model frames rendered
constexpr uint32_t TAG_OFFSET = (1u << 24) - 700;   // tags wrap at model frame 700
constexpr uint32_t READABLE = 1008;
constexpr uint32_t GUARD = 16;
constexpr int BURST_BIN = 79;
constexpr int CORNER_BIN = 200;
constexpr int RANDOM_BIN = 201;

struct MapChange {
    uint64_t frame;       // model frame whose stream is running
    unsigned phase;       // dsp cycle within that frame
    int entry;
    MapEntry value;
};

// 22-bit corner values around each shift boundary and at full scale
const std::vector<std::pair<int, int>> CORNERS = {
    {32767, -32768}, {32768, 0}, {-32769, 5}, {-32768, 32767}, {65533, -65534}, {65534, 1},
    {65535, 0}, {-65535, 0}, {-65536, -65537}, {131069, 7}, {131070, -131072}, {131071, 0},
    {262140, -262144}, {262142, 262141}, {1048575, -1048576}, {1048544, 1048543},
    {2097151, -2097152}, {-2097152, -2097152}, {2097151, 2097151}, {2097087, 2097088},
    {2095103, -2095104}, {0, 0}, {1, -1}, {-1, 1}, {16383, -16384}};

struct Harness {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vrx_rings_dut> dut;
    rxbench::TwoClocks<Vrx_rings_dut> clocks;
    rxbench::ChannelDriver driver;
    rxbench::ChannelRun run;
    rxbench::Failures failures;
    std::mt19937_64 random{7};

    std::array<MapEntry, 16> map{};
    std::vector<MapChange> changes;
    size_t next_change = 0;

    // expected words and samples by model frame, built when its stream starts
    struct FrameWords {
        std::array<std::array<uint64_t, 16>, 2> word{};
        std::array<std::array<osier::Cplx, 16>, 2> sample{};
        uint16_t marked = 0;          // entries that must carry the map mark
        uint16_t either = 0;          // entries that may carry it (first frame)
        bool up[2] = {true, true};
        bool built = false;
    };
    std::vector<FrameWords> frames{FRAMES};
    std::vector<Bins> corner_bins[2];

    // word stream
    uint64_t writing = FIRST;      // model frame whose words come next
    int word_index = 0;
    std::vector<uint64_t> stored_step;   // step at which frame f was complete, 0 before
    long words_seen = 0;
    int frames_complete = 0;
    int burst_words = 0, burst_max = 0, burst_max_shift = 0, down_words = 0, mark_words = 0;
    long corner_words = 0;
    uint64_t last_bin_step[2] = {0, 0};

    // det side
    uint32_t seen_ring_frame = 0;
    bool ring_started = false;
    long ring_steps = 0, reads = 0, oldest_reads = 0, newest_reads = 0;
    uint32_t max_lead = 0;
    struct Read {
        uint64_t due;
        int64_t frame[2];      // model frame read on each port, -1 for none
        int entry[2];
    };
    std::deque<Read> reads_pending;

    int bad_expect = 0;
    bool checking = true;
    bool restarted = false;        // streaming again after a dsp reset
    uint64_t stop_frame = FRAMES;

    std::string where(uint64_t f, int a, int e) const {
        char text[96];
        snprintf(text, sizeof text, "frame %llu (tag %06x) antenna %c entry %d", (unsigned long long)f,
                 driver.tag(f), "AB"[a], e);
        return text;
    }

    bool up_of(uint64_t f, int a) const {
        if (a == 1 && f >= 500 && f < 540) return false;
        if (a == 0 && f >= 900 && f < 906) return false;
        if (f >= 1000 && f < 1002) return false;
        return true;
    }

    const Bins* source(uint64_t f, int a, bool* up) {
        *up = up_of(f, a);
        return &corner_bins[a][f];
    }

    void build_frame(uint64_t f) {
        FrameWords& w = frames[f];
        for (int a = 0; a < 2; ++a) {
            w.up[a] = up_of(f, a);
            for (int e = 0; e < 16; ++e) {
                const osier::Cplx c = corner_bins[a][f][map[e].bin];
                const bool mark = (w.marked >> e) & 1;
                w.word[a][e] = rxref::ring_word(c.i, c.q, w.up[a], mark).pack();
                w.sample[a][e] = c;
            }
        }
        w.built = true;
    }

    void set_entry(int e, MapEntry value) {
        map[e] = value;
        dut->map_write = 1;
        dut->map_entry = e;
        dut->map_value = value.pack();
    }

    // DSP SIDE
    void on_dsp() {
        check_words();
        dut->map_write = 0;
        if (driver.running) {
            const uint64_t f = driver.frame();
            const unsigned p = driver.phase();
            if (p == 0 && f < FRAMES && !frames[f].built) build_frame(f);
            while (next_change < changes.size() && changes[next_change].frame == f &&
                   changes[next_change].phase == p) {
                const MapChange& c = changes[next_change++];
                set_entry(c.entry, c.value);
            }
            if (p == 2045) last_bin_step[0] = clocks.step;
            if (f + 1 >= stop_frame) driver.running = false;
        }
        driver.drive(dut.get());
    }

    void check_words() {
        if (!dut->word_valid) return;
        ++words_seen;
        const uint64_t f = writing;
        const int e = word_index / 2, a = word_index % 2;
        if (f >= FRAMES || !frames[f].built) {
            failures.add("ring word mismatch: word for frame " + std::to_string(f) + " that was never streamed");
            return;
        }
        FrameWords& w = frames[f];
        const std::string at = where(f, a, e);
        if (dut->word_entry != unsigned(e) || dut->word_antenna != unsigned(a))
            failures.add("ring word order: " + at + ": got entry " + std::to_string(dut->word_entry) +
                         " antenna " + std::to_string(dut->word_antenna));
        if (dut->word_frame != driver.tag(f))
            failures.add("ring word frame: " + at + ": tag " + std::to_string(dut->word_frame));
        if (word_index == 0 && clocks.step <= last_bin_step[0] && f + 1 == driver.frame())
            failures.add("ring word timing: " + at + ": written before the last bin of antenna B");

        uint64_t expect = w.word[a][e];
        if (bad_expect && f == 300 && e == 0 && a == 0) expect ^= 1;
        const uint64_t got = dut->word_data;
        const bool may_mark = (w.either >> e) & 1;
        const uint64_t mark_word = rxref::ring_word(0, 0, w.up[a], true).pack();
        if (got != expect && !(may_mark && got == mark_word)) {
            const rxref::RingWord g = rxref::RingWord::unpack(got), x = rxref::RingWord::unpack(expect);
            char text[200];
            snprintf(text, sizeof text, "ring word mismatch: %s: s %d I %d Q %d, expected s %d I %d Q %d (sample %d, %d)",
                     at.c_str(), g.s, g.i, g.q, x.s, x.i, x.q, w.sample[a][e].i, w.sample[a][e].q);
            failures.add(text);
        }
        if (!((w.marked >> e) & 1) && !may_mark) {
            const int si = int(rxref::sign_extend(dut->word_i, 22)), sq = int(rxref::sign_extend(dut->word_q, 22));
            if (si != w.sample[a][e].i || sq != w.sample[a][e].q)
                failures.add("ring word sample: " + at + ": word_i/q " + std::to_string(si) + ", " +
                             std::to_string(sq) + ", expected " + std::to_string(w.sample[a][e].i) + ", " +
                             std::to_string(w.sample[a][e].q));
        }

        // stored without clipping: the readback lies within the rounding of the sample
        const rxref::RingWord g = rxref::RingWord::unpack(got);
        if (map[e].bin == BURST_BIN && w.up[a] && !((w.marked >> e) & 1)) {
            ++burst_words;
            const int64_t ei = g.value_i() - w.sample[a][e].i, eq = g.value_q() - w.sample[a][e].q;
            const int64_t bound = g.s == 0 ? 0 : (int64_t(1) << (g.s - 1));
            if (g.s > 6 || std::llabs(ei) > bound || std::llabs(eq) > bound)
                failures.add("ring word clipped: " + at + ": readback error " + std::to_string(ei) + ", " +
                             std::to_string(eq) + " at shift " + std::to_string(g.s));
            burst_max = std::max(burst_max, std::max(std::abs(w.sample[a][e].i), std::abs(w.sample[a][e].q)));
            burst_max_shift = std::max(burst_max_shift, g.s);
        }
        if (!w.up[a]) ++down_words;
        if (g.s == 14) ++mark_words;
        if (map[e].bin == CORNER_BIN || map[e].bin == RANDOM_BIN) ++corner_words;

        if (++word_index == 32) {
            word_index = 0;
            stored_step[f] = clocks.step;
            ++frames_complete;
            ++writing;
        }
    }

    // DET SIDE
    int64_t model_frame(uint32_t tag) const {
        const uint32_t f = (tag - driver.tag_offset) & 0xFFFFFF;
        return f < FRAMES ? int64_t(f) : -1;
    }

    void on_det() {
        // words due this cycle
        while (!reads_pending.empty() && reads_pending.front().due == clocks.det_cycle) {
            const Read r = reads_pending.front();
            reads_pending.pop_front();
            for (int a = 0; a < 2; ++a) {
                if (r.frame[a] < 0) continue;
                const uint64_t got = a ? dut->rd_data_b : dut->rd_data_a;
                const FrameWords& w = frames[r.frame[a]];
                const uint64_t expect = w.word[a][r.entry[a]];
                const bool may_mark = (w.either >> r.entry[a]) & 1;
                if (got != expect && !(may_mark && got == rxref::ring_word(0, 0, w.up[a], true).pack())) {
                    char text[160];
                    snprintf(text, sizeof text, "ring read mismatch: %s: read %09llx, expected %09llx",
                             where(uint64_t(r.frame[a]), a, r.entry[a]).c_str(), (unsigned long long)got,
                             (unsigned long long)expect);
                    failures.add(text);
                }
                ++reads;
            }
        }

        if (!checking) return;
        const uint32_t ring = dut->ring_frame;
        bool fresh = false;
        if (ring != seen_ring_frame) {
            if (ring_started && ring != ((seen_ring_frame + 1) & 0xFFFFFF))
                failures.add("ring_frame step: " + std::to_string(seen_ring_frame) + " to " + std::to_string(ring));
            // from 0 after a dsp reset straight to the first frame's count
            if (!ring_started && restarted && ring != ((driver.tag(FIRST) + 1) & 0xFFFFFF))
                failures.add("ring_frame after the restart: 0 to " + std::to_string(ring) + ", expected " +
                             std::to_string((driver.tag(FIRST) + 1) & 0xFFFFFF));
            const int64_t newest = model_frame((ring - 1) & 0xFFFFFF);
            if (newest < 0 || stored_step[newest] == 0 || stored_step[newest] > clocks.step)
                failures.add("ring_frame early: det sees " + std::to_string(ring) + " before frame " +
                             std::to_string(newest) + " is stored");
            ring_started = true;
            seen_ring_frame = ring;
            fresh = true;
            ++ring_steps;
        }
        if (!ring_started) return;

        // the writer may run at most the guard ahead of what det reads
        if (writing < FRAMES && word_index > 0) {
            const uint32_t lead = (driver.tag(writing) - ring) & 0xFFFFFF;
            max_lead = std::max(max_lead, lead);
            if (lead >= GUARD)
                failures.add("ring guard: writing frame tag " + std::to_string(driver.tag(writing)) +
                             " while det sees ring_frame " + std::to_string(ring));
        }

        // one read per port: newest, oldest readable or any readable frame
        Read r;
        r.due = clocks.det_cycle + READ_LATENCY;
        for (int a = 0; a < 2; ++a) {
            const unsigned pick = unsigned(random() % 8);
            uint32_t back;
            if (fresh || pick == 0) {
                back = 0;
                ++newest_reads;
            } else if (pick == 1) {
                back = READABLE - 1;
                ++oldest_reads;
            } else {
                back = uint32_t(random() % READABLE);
            }
            const uint32_t tag = (ring - 1 - back) & 0xFFFFFF;
            const int64_t f = model_frame(tag);
            r.entry[a] = int(random() % 16);
            r.frame[a] = (f >= int64_t(FIRST) && f < int64_t(FRAMES) && stored_step[f]) ? f : -1;
            if (back == READABLE - 1 && r.frame[a] < 0) --oldest_reads;
            const uint32_t address = (uint32_t(r.entry[a]) << 10) | (tag & 1023);
            if (a) dut->rd_addr_b = address;
            else dut->rd_addr_a = address;
        }
        reads_pending.push_back(r);
    }

    void prepare() {
        osier::Scene scene;
        scene.seed = 11;
        scene.antennas[0].noisy = true;
        scene.antennas[0].noise_db = -70.0;
        scene.antennas[1].noisy = true;
        scene.antennas[1].noise_db = -70.0;
        scene.antennas[1].gain_db = -6.0;
        scene.bursts.push_back(rxbench::ais_burst(BURST_BIN, -1.0, rxbench::frame_time(100.0), 3));
        scene.bursts.push_back(rxbench::ais_burst(81, -25.0, rxbench::frame_time(40.0), 4));
        osier::Burst tone;
        tone.kind = osier::BurstKind::tone;
        tone.rf_hz = 160.0e6 - 100 * 25.0e3;
        tone.level_db = -30.0;
        tone.length = INFINITY;
        scene.bursts.push_back(tone);
        rxbench::render_channels(scene, FRAMES, &run);

        // corner values in one bin and random 22-bit values in the next
        for (int a = 0; a < 2; ++a) {
            corner_bins[a] = run.bins[a];
            for (uint64_t f = 0; f < FRAMES; ++f) {
                const auto& c = CORNERS[(f + 13 * a) % CORNERS.size()];
                corner_bins[a][f][CORNER_BIN].i = a ? c.second : c.first;
                corner_bins[a][f][CORNER_BIN].q = a ? c.first : c.second;
                corner_bins[a][f][RANDOM_BIN].i = int(rxref::sign_extend(random(), 22));
                corner_bins[a][f][RANDOM_BIN].q = int(rxref::sign_extend(random(), 22));
            }
        }

        const int bins[16] = {79, 81, 412, 79, 79, 0, 100, 511, CORNER_BIN, 79, RANDOM_BIN, 256, 300, 301, 5, 510};
        const int types[16] = {1, 1, 2, 1, 2, 1, 0, 2, 2, 1, 2, 1, 2, 2, 1, 1};
        for (int e = 0; e < 16; ++e) {
            map[e].type = types[e];
            map[e].group = e == 12 ? 1 : 0;
            map[e].bin = bins[e];
        }
        auto change = [&](uint64_t f, unsigned p, int e, int type, int group, int bin) {
            MapEntry m;
            m.type = type;
            m.group = group;
            m.bin = bin;
            changes.push_back({f, p, e, m});
            frames[f].marked |= uint16_t(1u << e);
        };
        change(600, 1024, 5, 1, 0, 81);       // new bin
        // entry 0 holds bin 79 for entries 3, 4 and 9 and takes bin 95 after
        // bin 79 has passed and before bin 95 arrives
        change(700, 1960, 0, 1, 0, 95);
        change(800, 300, 12, 1, 1, 300);      // new type, same bin
        change(801, 1500, 13, 2, 0, BURST_BIN);
        change(803, 10, 13, 2, 0, 301);
        frames[FIRST].either = 0xFFFF;
        stored_step.assign(FRAMES, 0);
    }

    bool execute() {
        clocks.dut = dut.get();
        clocks.on_dsp = [this] { on_dsp(); };
        clocks.on_det = [this] { on_det(); };
        driver.first_frame = FIRST;
        driver.tag_offset = TAG_OFFSET;
        driver.source = [this](uint64_t f, int a, bool* up) { return source(f, a, up); };

        dut->dsp_rst = 1;
        dut->det_rst = 1;
        for (int e = 0; e < 16; ++e) {
            set_entry(e, map[e]);
            clocks.run_dsp(1);
        }
        dut->map_write = 0;
        clocks.run_dsp(20);
        dut->dsp_rst = 0;
        dut->det_rst = 0;
        clocks.run_dsp(40);
        driver.running = true;
        while (driver.running) clocks.run_dsp(2048);
        clocks.run_dsp(4096);

        // a dsp reset clears ring_frame
        checking = false;
        dut->dsp_rst = 1;
        clocks.run_dsp(16);
        dut->dsp_rst = 0;
        clocks.run_dsp(400);
        if (dut->ring_frame != 0)
            failures.add("ring_frame after a dsp reset: " + std::to_string(dut->ring_frame) + ", expected 0");

        // the stream again at other tags, under the map as the writes left it
        stop_frame = FIRST + 240;
        for (uint64_t f = FIRST; f < stop_frame; ++f) {
            frames[f].built = false;
            frames[f].marked = 0;
        }
        stored_step.assign(FRAMES, 0);
        writing = FIRST;
        word_index = 0;
        driver.cycle = 0;
        driver.tag_offset = 0x5A5A00;
        ring_started = false;
        seen_ring_frame = 0;
        restarted = true;
        checking = true;
        driver.running = true;
        while (driver.running) clocks.run_dsp(2048);
        clocks.run_dsp(4096);
        return true;
    }
};

}  // namespace

int main(int argc, char** argv) {
    tb::Args args(argc, argv);
    Harness h;
    h.context = std::make_unique<VerilatedContext>();
    h.context->commandArgs(argc, argv);
    h.dut = std::make_unique<Vrx_rings_dut>(h.context.get());
    h.bad_expect = int(args.number("bad_expect", 0));
    h.failures.shown = int(args.number("show", 12));

    h.prepare();
    h.execute();

    const long expected_frames = long(FRAMES - FIRST) - 1 + 239;
    if (h.frames_complete < expected_frames)
        h.failures.add("ring word count: " + std::to_string(h.frames_complete) + " frames stored of " +
                       std::to_string(expected_frames));
    if (h.ring_steps < expected_frames - 2)
        h.failures.add("ring_frame advanced " + std::to_string(h.ring_steps) + " times for " +
                       std::to_string(expected_frames) + " frames");
    if (h.oldest_reads < 1000) h.failures.add("too few reads of the oldest readable frame");
    if (h.burst_words == 0 || h.burst_max < (1 << 18))
        h.failures.add("burst level: peak " + std::to_string(h.burst_max) + " in " + std::to_string(h.burst_words) +
                       " words, below -6 dBFS");

    printf("rings: %d frames, %ld words, %ld reads (%ld newest, %ld oldest readable), writer lead at most %u frames\n",
           h.frames_complete, h.words_seen, h.reads, h.newest_reads, h.oldest_reads, h.max_lead);
    printf("rings: burst peak %.2f dBFS at shift %d, %d down words, %d marked words, %ld corner words\n",
           20.0 * std::log10(h.burst_max / 524288.0), h.burst_max_shift, h.down_words, h.mark_words, h.corner_words);
    if (h.failures.count) {
        printf("FAIL rings: %ld errors\n", h.failures.count);
        return 1;
    }
    printf("PASS rings: every word and readback equal to the ring-word rule, burst stored without clipping\n");
    return 0;
}
