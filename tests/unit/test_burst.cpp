#include <algorithm>
#include <cmath>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vrx_burst_dut.h"
#include "args.h"
#include "rx_bench.h"
#include "rx_burst_ref.h"
#include "rx.h"
#include "rx_ref.h"
#include "verilated.h"

namespace {

using rxbench::Bins;
using rxref::JobRecord;
using rxref::MapEntry;

// Tags count from a multiple of the 1,333-frame floor period, so that a
// period counted from the reset and one counted on the tag agree; the low
// 16 bits wrap at stream frame 3,104.
constexpr uint32_t TAG_OFFSET = 1333 * 96;
constexpr uint64_t LEAD = 2 * 1333;           // quiet frames before each case, two floor periods

struct Case {
    std::string name;
    uint64_t frames = 0;
    std::vector<Bins> bins[2];
    std::vector<uint8_t> up[2];
    rxref::Map map{};
    uint32_t energy = 0x2000, correlation = 0x78;
    std::vector<uint64_t> slots;               // first frames of the slots
    uint64_t full_from = 0, full_to = 0;       // frames in which the job FIFO's reader stalls
    std::vector<struct Action> actions;        // register traffic in the middle of a frame
    std::vector<JobRecord> expect;
    uint64_t expect_drops = 0;
    long peaks = 0, rises = 0, falls = 0;
    int64_t max_corr = 0;
    std::vector<std::array<uint64_t, 16>> floors_a;   // H of every entry at every frame, antenna A
    std::vector<rxref::BurstRef::PeakEvent> peak_events;
    std::vector<rxref::BurstRef::LatePeak> late_peaks;
    std::vector<rxref::BurstRef::RiseEvent> rise_events;
    std::vector<rxref::BurstRef::HeldRise> held_rises;
    std::map<int, int> ais_jobs;               // AIS jobs the DUT must write, by entry
    std::map<int, std::array<uint16_t, 2>> job_floors;   // floor codes of the DUT's first job, by entry
    bool from_reset = false;                   // starts 16 down frames after the reset, not two floor periods on
    std::vector<struct NoticeIn> notices;      // end notices, in order
    std::vector<rxref::BurstRef::NoticeTaken> notices_taken;
    std::map<int, std::vector<struct Intended>> intended;   // AIS jobs a notice case must give, by entry
};

// END NOTICES
// A notice reaches the detector between its work on frame - 1 and on frame,
// so the group takes it in its step of frame. Frames are stream frames, and
// start and end go out as the low 16 bits of their tags.
struct NoticeIn {
    uint64_t frame;
    int head;
    uint64_t start, end;
    int outcome = 1;       // what the case means to happen: taken 1, discarded 0, never taken -1
};

// A job that a notice case must give, opened by a peak
struct Intended {
    uint64_t start;
    int antennas;
    int64_t opened = -1;   // frame of the opening, when the case fixes it
};

uint16_t notice_tag(uint64_t f) { return uint16_t((f + TAG_OFFSET) & 0xFFFF); }

// REGISTER TRAFFIC
// A completed write (or one answered with err) and a det reset, as the dsp
// copies see them. The copies follow the rules of the map copy.
struct Action {
    uint64_t frame = 0;
    bool det_reset = false;
    uint16_t addr = 0;
    uint32_t data = 0;
    bool err = false;
};

struct Copies {
    rxref::Map map{};
    uint32_t energy = 0x2000, correlation = 0x78;

    // entries whose copy changed
    uint16_t apply(const Action& a) {
        const rxref::Map before = map;
        if (a.det_reset) {
            *this = Copies();
        } else if (!a.err) {
            if ((a.addr & 0xFFF0) == 0x1000) map[a.addr & 15] = rxref::MapEntry::unpack(a.data & 0x3DFF);
            if (a.addr == 0x1010) energy = a.data & 0xFFFF;
            if (a.addr == 0x1012) correlation = a.data & 0xFF;
        }
        uint16_t changed = 0;
        for (int e = 0; e < 16; ++e)
            if (map[e].pack() != before[e].pack()) changed |= uint16_t(1u << e);
        return changed;
    }
};

Action write(uint64_t frame, uint16_t addr, uint32_t data, bool err = false) {
    Action a;
    a.frame = frame;
    a.addr = addr;
    a.data = data;
    a.err = err;
    return a;
}

Action det_reset(uint64_t frame) {
    Action a;
    a.frame = frame;
    a.det_reset = true;
    return a;
}

// The writes that give a case its settings before the stream starts
std::vector<Action> setup_actions(const Case& c) {
    std::vector<Action> out = {det_reset(0)};
    for (int e = 0; e < 16; ++e)
        if (c.map[e].pack()) out.push_back(write(0, uint16_t(0x1000 + e), c.map[e].pack()));
    if (c.energy != Copies().energy) out.push_back(write(0, 0x1010, c.energy));
    if (c.correlation != Copies().correlation) out.push_back(write(0, 0x1012, c.correlation));
    return out;
}

MapEntry entry(int type, int group, int bin) {
    MapEntry m;
    m.type = type;
    m.group = group;
    m.bin = bin;
    return m;
}

// SYNTHETIC STREAMS
// Complex noise on the listed bins, with constant-envelope pulses on top.
struct Pulse {
    int bin;
    unsigned antennas;
    uint64_t from, to;     // frames from .. to - 1
    double amplitude;
};

void synthesize(Case* c, const std::vector<int>& bins, double sigma, const std::vector<Pulse>& pulses, uint64_t seed) {
    std::mt19937_64 random(seed);
    std::normal_distribution<double> normal(0.0, sigma);
    std::uniform_real_distribution<double> turn(0.0, 2.0 * M_PI);
    for (int a = 0; a < 2; ++a) {
        c->bins[a].assign(c->frames, Bins{});
        for (uint64_t f = 0; f < c->frames; ++f) {
            for (int b : bins) {
                double i = normal(random), q = normal(random);
                for (const Pulse& p : pulses)
                    if (p.bin == b && ((p.antennas >> a) & 1) && f >= p.from && f < p.to) {
                        const double phase = turn(random);
                        i += p.amplitude * std::cos(phase);
                        q += p.amplitude * std::sin(phase);
                    }
                c->bins[a][f][b].i = int32_t(std::lround(i));
                c->bins[a][f][b].q = int32_t(std::lround(q));
            }
        }
    }
}

// A carrier of constant envelope on one bin of both antennas, whose phase
// jumps at random every frame, so that its power is flat and its c signs are
// random. From each frame in training, for 167 frames, the phase instead
// turns by a quarter turn either way against the frame five before, as the
// template's signs say, so that corr reaches 167 at the last of them.
struct Stretch {
    uint64_t from, to;     // frames from .. to - 1
    double amplitude;
};

void carrier(Case* c, int bin, double amplitude, const std::vector<Stretch>& louder,
             const std::vector<uint64_t>& training, const std::vector<int>& pattern, uint64_t seed) {
    std::mt19937_64 random(seed);
    std::uniform_real_distribution<double> turn(0.0, 2.0 * M_PI);
    for (int a = 0; a < 2; ++a) {
        c->bins[a].resize(c->frames, Bins{});
        std::vector<double> phase(c->frames, 0.0);
        for (uint64_t f = 0; f < c->frames; ++f) {
            phase[f] = turn(random);
            for (uint64_t first : training)
                if (f >= first && f < first + pattern.size() && f >= 5)
                    phase[f] = phase[f - 5] + 0.5 * M_PI * pattern[f - first];
            double level = amplitude;
            for (const Stretch& s : louder)
                if (f >= s.from && f < s.to) level = s.amplitude;
            c->bins[a][f][bin].i = int32_t(std::lround(level * std::cos(phase[f])));
            c->bins[a][f][bin].q = int32_t(std::lround(level * std::sin(phase[f])));
        }
    }
}

// The first floor of one stream as the text gives it: the larger of the
// least clean eight-frame sums ending at tags 7 and 15 modulo 16 over the
// period from the first up frame, as f16(H >> 3).
uint16_t first_floor_code(const Case& c, int a, int bin, uint64_t first_up) {
    uint64_t least[2] = {UINT64_MAX, UINT64_MAX};
    for (uint64_t f = first_up + 7; f < first_up + 1333; ++f) {
        if ((f + TAG_OFFSET) % 8 != 7) continue;
        uint64_t e = 0;
        for (uint64_t k = f - 7; k <= f; ++k) {
            const int64_t i = c.bins[a][k][bin].i, q = c.bins[a][k][bin].q;
            e += uint64_t(i * i + q * q);
        }
        uint64_t& m = least[(f + TAG_OFFSET) % 16 == 15];
        m = std::min(m, e);
    }
    return rxref::f16(std::max(least[0], least[1]) >> 3);
}

// Every case starts with two floor periods of quiet frames, taken in turn
// from its frames 20 to 279. The first 16 are down, as the channelizer's
// refill after a dsp reset leaves them. The periods count from frame 16, and
// the first floors come from the sums of eight up words, from frame 23 on.
void lead(Case* c, uint64_t n) {
    for (int a = 0; a < 2; ++a) {
        std::vector<Bins> front;
        for (uint64_t k = 0; k < n; ++k) front.push_back(k < 16 ? Bins{} : c->bins[a][20 + k % 260]);
        c->bins[a].insert(c->bins[a].begin(), front.begin(), front.end());
        c->up[a].insert(c->up[a].begin(), n, 1);
        std::fill(c->up[a].begin(), c->up[a].begin() + 16, 0);
    }
    c->frames += n;
    const uint64_t length = c->slots[1] - c->slots[0];
    for (uint64_t& s : c->slots) s += n;
    while (c->slots.front() > length) c->slots.insert(c->slots.begin(), c->slots.front() - length);
    for (Action& a : c->actions) a.frame += n;
    for (NoticeIn& k : c->notices) {
        k.frame += n;
        k.start += n;
        k.end += n;
    }
    if (c->full_to > c->full_from) {
        c->full_from += n;
        c->full_to += n;
    }
}

void all_up(Case* c) {
    c->up[0].assign(c->frames, 1);
    c->up[1].assign(c->frames, 1);
}

void down(Case* c, int a, uint64_t from, uint64_t to) {
    for (uint64_t f = from; f < to; ++f) {
        c->up[a][f] = 0;
        c->bins[a][f] = Bins{};
    }
}

void slot_plan(Case* c, uint64_t first, uint64_t length) {
    for (uint64_t s = first; s < c->frames + length; s += length) c->slots.push_back(s);
}

// REFERENCE
void expect_case(Case* c, const std::vector<int>& pattern) {
    Copies copies;
    for (const Action& a : setup_actions(*c)) copies.apply(a);
    rxref::BurstRef reference;
    reference.map = copies.map;
    reference.energy_threshold = copies.energy;
    reference.correlation_threshold = copies.correlation;
    reference.tag_offset = TAG_OFFSET;
    reference.pattern = pattern;
    reference.reset();
    std::array<std::array<uint64_t, 16>, 2> word;
    std::array<std::array<std::pair<int, int>, 16>, 2> sample;
    size_t slot = 0, action = 0, notice = 0;
    for (uint64_t f = 0; f < c->frames; ++f) {
        uint16_t marked = 0;
        while (action < c->actions.size() && c->actions[action].frame == f) marked |= copies.apply(c->actions[action++]);
        for (; notice < c->notices.size() && c->notices[notice].frame == f; ++notice) {
            const NoticeIn& k = c->notices[notice];
            reference.notice(k.head, notice_tag(k.start), notice_tag(k.end));
        }
        reference.map = copies.map;
        reference.energy_threshold = copies.energy;
        reference.correlation_threshold = copies.correlation;
        for (int a = 0; a < 2; ++a)
            for (int e = 0; e < 16; ++e) {
                const osier::Cplx s = c->bins[a][f][copies.map[e].bin];
                word[a][e] = rxref::ring_word(s.i, s.q, c->up[a][f], (marked >> e) & 1).pack();
                sample[a][e] = {s.i, s.q};
            }
        bool start = false;
        while (slot < c->slots.size() && c->slots[slot] <= f) {
            start = c->slots[slot] == f;
            ++slot;
        }
        reference.frame(f, word, sample, start, false, &c->expect, marked);
        std::array<uint64_t, 16> fa;
        for (int e = 0; e < 16; ++e) fa[e] = reference.floor(e, 0);
        c->floors_a.push_back(fa);
    }
    // The reader drains the FIFO between frames except while it stalls,
    // when the first 32 records fill it and the rest are dropped.
    constexpr int FIFO_DEPTH = 32;
    int held = 0;
    c->expect_drops = 0;
    for (JobRecord& r : c->expect) {
        if (r.frame < c->full_from || r.frame >= c->full_to) continue;
        r.dropped = held == FIFO_DEPTH;
        if (r.dropped) ++c->expect_drops;
        else ++held;
    }
    c->peaks = reference.peaks_seen;
    c->rises = reference.rises_seen;
    c->falls = reference.falls_seen;
    c->max_corr = reference.max_corr;
    c->peak_events = reference.peak_events;
    c->late_peaks = reference.late_peaks;
    c->rise_events = reference.rise_events;
    c->held_rises = reference.held_rises;
    c->notices_taken = reference.notices_taken;
}

std::string describe(uint64_t w) {
    char text[160];
    static const char* kinds[4] = {"?", "AIS", "IQ", "end"};
    snprintf(text, sizeof text, "%016llx (entry %d %s antennas %d frame %04x size %d peak %d H_B %04x H_A %04x)",
             (unsigned long long)w, int((w >> 56) & 15), kinds[(w >> 54) & 3], int((w >> 52) & 3),
             unsigned((w >> 36) & 0xFFFF), int((w >> 34) & 3) + 1, int((w >> 33) & 1), unsigned((w >> 16) & 0xFFFF),
             unsigned(w & 0xFFFF));
    return text;
}

// The same case through the bit-exact model's detector. The two are written
// apart, so a difference shows a reading of the text that they do not share.
long model_check(const Case& c, bool bad_expect) {
    Copies copies;
    for (const Action& a : setup_actions(c)) copies.apply(a);
    osier::rx::BurstDetector model;
    model.reset();
    std::vector<uint64_t> got;
    size_t slot = 0, action = 0, notice = 0;
    for (uint64_t f = 0; f < c.frames; ++f) {
        uint16_t marked = 0;
        while (action < c.actions.size() && c.actions[action].frame == f) marked |= copies.apply(c.actions[action++]);
        for (; notice < c.notices.size() && c.notices[notice].frame == f; ++notice) {
            const NoticeIn& k = c.notices[notice];
            osier::rx::EndNotice n;
            n.head = k.head;
            n.start = notice_tag(k.start);
            n.end = notice_tag(k.end);
            model.notice(n);
        }
        model.set_thresholds(copies.energy, copies.correlation);
        osier::rx::Map map;
        for (int e = 0; e < 16; ++e) map[e] = osier::rx::MapEntry::from(copies.map[e].pack());
        std::vector<osier::rx::WordOut> words;
        for (int e = 0; e < 16; ++e)
            for (int a = 0; a < 2; ++a) {
                osier::rx::WordOut w;
                w.entry = e;
                w.antenna = a;
                w.frame = f + TAG_OFFSET;
                w.sample = c.bins[a][f][copies.map[e].bin];
                w.word = osier::rx::RingWord::from(
                    rxref::ring_word(w.sample.i, w.sample.q, c.up[a][f], (marked >> e) & 1).pack());
                words.push_back(w);
            }
        bool start = false;
        while (slot < c.slots.size() && c.slots[slot] <= f) {
            start = c.slots[slot] == f;
            ++slot;
        }
        const bool up[2] = {bool(c.up[0][f]), bool(c.up[1][f])};
        for (uint64_t w : model.frame(f + TAG_OFFSET, words, map, start, up)) got.push_back(w);
    }
    long differences = 0;
    const size_t n = std::max(got.size(), c.expect.size());
    for (size_t k = 0; k < n; ++k) {
        uint64_t x = k < c.expect.size() ? c.expect[k].word : 0;
        const uint64_t y = k < got.size() ? got[k] : 0;
        if (bad_expect && k == 0) x ^= uint64_t(1) << 40;
        if (x != y && differences++ < 6)
            printf("FAIL model check %s: record %zu: test reference %s, bit-exact model %s\n", c.name.c_str(), k,
                   describe(x).c_str(), describe(y).c_str());
    }
    printf("model check %-10s %zu records in the test reference, %zu in the bit-exact model\n", c.name.c_str(),
           c.expect.size(), got.size());
    return differences;
}

// HARNESS
struct Harness {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vrx_burst_dut> dut;
    rxbench::TwoClocks<Vrx_burst_dut> clocks;
    rxbench::ChannelDriver driver;
    rxbench::Failures failures;
    Case* c = nullptr;

    struct Seen {
        uint64_t word;
        uint64_t frame;
        bool full;
    };
    std::vector<Seen> seen;      // records offered on the FIFO's write side
    std::vector<Seen> read;      // records out of its read side
    int64_t processing = -1;     // stream frame of the newest ring word
    bool stalled = false;
    int bad_expect = 0;

    std::deque<Action> bus;
    int bus_step = 0;
    size_t next_action = 0;
    std::deque<uint64_t> notice_queue;   // {head, start, end}, one a cycle
    size_t next_notice = 0;
    Copies copies;               // what the dsp copies must hold once the bus is idle

    void drive_bus() {
        dut->bus_req = 0;
        dut->bus_ack = 0;
        dut->bus_err = 0;
        dut->det_in_reset = 0;
        if (bus.empty()) return;
        const Action& a = bus.front();
        if (a.det_reset) {
            dut->det_in_reset = 1;
        } else if (bus_step == 0) {
            dut->bus_req = 1;
            dut->bus_addr = a.addr;
            dut->bus_write = 1;
            dut->bus_wdata = a.data;
        } else if (bus_step == 3) {
            dut->bus_ack = 1;
            dut->bus_err = a.err;
        }
        if (++bus_step == (a.det_reset ? 16 : 4)) {
            bus_step = 0;
            copies.apply(a);
            bus.pop_front();
        }
    }

    void check_copies(const std::string& when) {
        if (dut->copy_energy != copies.energy || dut->copy_correlation != copies.correlation)
            failures.add(c->name + ": dsp copies " + when + ": thresholds " + std::to_string(dut->copy_energy) + ", " +
                         std::to_string(dut->copy_correlation) + ", expected " + std::to_string(copies.energy) + ", " +
                         std::to_string(copies.correlation));
        for (int e = 0; e < 16; ++e) {
            dut->copy_entry = e;
            dut->eval();
            if (dut->copy_map != copies.map[e].pack())
                failures.add(c->name + ": dsp copies " + when + ": map entry " + std::to_string(e) + " " +
                             std::to_string(dut->copy_map) + ", expected " + std::to_string(copies.map[e].pack()));
        }
    }

    int64_t stream_frame(uint32_t tag) const { return int64_t((tag - TAG_OFFSET) & 0xFFFFFF); }

    void on_dsp() {
        if (dut->word_valid) processing = stream_frame(dut->word_frame);
        if (dut->job_valid) seen.push_back({dut->job_data, uint64_t(std::max<int64_t>(processing, 0)), bool(dut->job_full)});

        // the slot start shown from four frames after the previous one
        uint64_t shown = c->slots.back();
        for (uint64_t s : c->slots)
            if (int64_t(s) + 4 > processing) {
                shown = s;
                break;
            }
        dut->slot_start = uint32_t(shown + TAG_OFFSET);
        stalled = processing >= int64_t(c->full_from) && processing < int64_t(c->full_to);

        // register traffic in the middle of its frame, after the detector has
        // finished the frame before
        if (driver.running && driver.phase() == 1024) {
            if (next_action < c->actions.size() && c->actions[next_action].frame == driver.frame())
                check_copies("before the traffic of frame " + std::to_string(driver.frame()));
            while (next_action < c->actions.size() && c->actions[next_action].frame == driver.frame())
                bus.push_back(c->actions[next_action++]);
        }
        drive_bus();

        // notices at the same point of their frame, one a cycle
        if (driver.running && driver.phase() == 1024)
            for (; next_notice < c->notices.size() && c->notices[next_notice].frame == driver.frame(); ++next_notice) {
                const NoticeIn& k = c->notices[next_notice];
                notice_queue.push_back(uint64_t(k.head & 15) << 32 | uint64_t(notice_tag(k.start)) << 16 |
                                       notice_tag(k.end));
            }
        dut->notice_valid = !notice_queue.empty();
        if (!notice_queue.empty()) {
            dut->notice_data = notice_queue.front();
            notice_queue.pop_front();
        }

        if (driver.running && driver.frame() >= c->frames) driver.running = false;
        driver.drive(dut.get());
    }

    // The word offered now moves at the next edge when ready is set now.
    void on_det() {
        dut->det_job_ready = !stalled;
        if (dut->det_job_valid && dut->det_job_ready)
            read.push_back({dut->det_job_data, uint64_t(std::max<int64_t>(processing, 0)), false});
    }

    void run(Case& cs) {
        c = &cs;
        read.clear();
        stalled = false;
        clocks.on_det = [this] { on_det(); };
        copies = Copies();
        seen.clear();
        processing = -1;
        next_action = 0;
        next_notice = 0;
        notice_queue.clear();
        clocks.on_dsp = [this] { on_dsp(); };
        driver = rxbench::ChannelDriver();
        driver.tag_offset = TAG_OFFSET;
        driver.source = [this](uint64_t f, int a, bool* up) {
            *up = c->up[a][f];
            return &c->bins[a][f];
        };
        dut->dsp_rst = 1;
        dut->det_rst = 1;
        for (const Action& a : setup_actions(cs)) bus.push_back(a);
        while (!bus.empty()) clocks.run_dsp(1);
        clocks.run_dsp(20);
        check_copies("after the settings");
        dut->dsp_rst = 0;
        dut->det_rst = 0;
        clocks.run_dsp(40);
        driver.running = true;
        while (driver.running) clocks.run_dsp(2048);
        clocks.run_dsp(3 * 2048);
        check_copies("at the end");
        compare();
    }

    void compare() {
        std::vector<JobRecord> expect;
        for (const JobRecord& r : c->expect)
            if (!r.dropped) expect.push_back(r);
        if (bad_expect == 1 && !expect.empty()) expect[expect.size() / 2].word ^= uint64_t(1) << 52;
        // records taken by the FIFO, which must leave it in det_clk unchanged
        // and in order
        std::vector<Seen> taken;
        long offered_full = 0;
        for (const Seen& s : seen) {
            if (s.full) ++offered_full;
            else taken.push_back(s);
        }
        size_t first_difference = 0;
        while (first_difference < std::min(taken.size(), read.size()) &&
               taken[first_difference].word == read[first_difference].word)
            ++first_difference;
        long held = 0;
        for (const Seen& s : taken) held += s.frame >= c->full_from && s.frame < c->full_to;
        if (c->full_to > c->full_from && held != 32)
            failures.add(c->name + ": job FIFO depth: " + std::to_string(held) +
                         " records taken while the reader stalled, the FIFO holds 32");
        if (taken.size() != read.size() || first_difference < read.size())
            failures.add(c->name + ": job FIFO: " + std::to_string(taken.size()) + " records taken, " +
                         std::to_string(read.size()) + " read out, the same up to record " +
                         std::to_string(first_difference) + (first_difference < taken.size() ? ", taken at frame " +
                         std::to_string(taken[first_difference].frame) : std::string()));
        auto by_frame = [](auto& list) {
            std::stable_sort(list.begin(), list.end(), [](const auto& x, const auto& y) {
                return x.frame != y.frame ? x.frame < y.frame : x.word < y.word;
            });
        };
        by_frame(expect);

        // records of one frame may come in any order; the DUT may write them
        // up to one frame late
        size_t k = 0;
        long shown = 0;
        for (; k < std::min(expect.size(), taken.size()); ++k) {
            const bool same = expect[k].word == taken[k].word;
            if (!same) {
                // look for the same record within its frame
                bool found = false;
                for (size_t j = k + 1; j < taken.size() && taken[j].frame <= expect[k].frame + 1; ++j)
                    if (taken[j].word == expect[k].word) {
                        std::swap(taken[j], taken[k]);
                        found = true;
                        break;
                    }
                if (!found) {
                    if (shown++ < 8)
                        failures.add(c->name + ": job record " + std::to_string(k) + " at frame " +
                                     std::to_string(taken[k].frame) + ": " + describe(taken[k].word) +
                                     ", expected at frame " + std::to_string(expect[k].frame) + ": " +
                                     describe(expect[k].word));
                    else
                        ++failures.count;
                    continue;
                }
            }
            const int64_t late = int64_t(taken[k].frame) - int64_t(expect[k].frame);
            if (late < 0 || late > 1)
                failures.add(c->name + ": job record " + describe(taken[k].word) + " written while frame " +
                             std::to_string(taken[k].frame) + " was taken, expected " + std::to_string(expect[k].frame));
        }
        for (size_t j = k; j < expect.size(); ++j)
            if (shown++ < 12)
                failures.add(c->name + ": job record missing, expected at frame " + std::to_string(expect[j].frame) +
                             ": " + describe(expect[j].word));
        for (size_t j = k; j < taken.size(); ++j)
            if (shown++ < 12)
                failures.add(c->name + ": job record unexpected at frame " + std::to_string(taken[j].frame) + ": " +
                             describe(taken[j].word));
        if (uint64_t(offered_full) != c->expect_drops)
            failures.add(c->name + ": job record offered while full " + std::to_string(offered_full) + ", expected " +
                         std::to_string(c->expect_drops));
        if (dut->fifo_drops != c->expect_drops)
            failures.add(c->name + ": JOB_FIFO_DROPS " + std::to_string(dut->fifo_drops) + ", expected " +
                         std::to_string(c->expect_drops));

        // AIS jobs counted on the DUT's own records, apart from the reference
        for (const auto& [entry, wanted] : c->ais_jobs) {
            std::vector<std::pair<uint64_t, bool>> jobs;   // frame taken, opened by a peak
            for (const Seen& s : taken)
                if (int((s.word >> 56) & 15) == entry && int((s.word >> 54) & 3) == 1)
                    jobs.push_back({s.frame, bool((s.word >> 33) & 1)});
            std::sort(jobs.begin(), jobs.end());
            const int written = int(jobs.size());
            std::string starts;
            for (const auto& [frame, peak] : jobs) starts += " " + std::to_string(frame) + (peak ? " (peak)" : " (rise)");
            const bool first = entry == c->ais_jobs.begin()->first;
            const int expected = wanted + (bad_expect == 2 && first ? 1 : 0) - (bad_expect == 3 && first ? 1 : 0);
            if (written != expected)
                failures.add(c->name + ": entry " + std::to_string(entry) + ": " + std::to_string(written) +
                             " AIS jobs written, expected " + std::to_string(expected) +
                             (starts.empty() ? std::string() : "; written while frames" + starts + " were taken"));
        }
        // floors of the first job of an entry, against the case's own figures
        for (const auto& [entry, codes] : c->job_floors) {
            const Seen* first = nullptr;
            for (const Seen& s : taken)
                if (int((s.word >> 56) & 15) == entry && !first) first = &s;
            uint16_t wanted[2] = {codes[0], codes[1]};
            if (bad_expect == 3) ++wanted[0];
            if (!first) {
                failures.add(c->name + ": entry " + std::to_string(entry) + ": no job record to carry the floor codes");
                continue;
            }
            const uint16_t got[2] = {uint16_t(first->word & 0xFFFF), uint16_t((first->word >> 16) & 0xFFFF)};
            for (int a = 0; a < 2; ++a)
                if (got[a] != wanted[a]) {
                    char text[200];
                    snprintf(text, sizeof text,
                             "entry %d: floor code of antenna %c in its first job record 0x%04x, expected 0x%04x",
                             entry, 'A' + a, got[a], wanted[a]);
                    failures.add(c->name + ": " + text);
                }
        }
        printf("case %-10s %llu frames, %zu records expected (%llu dropped), %zu taken; %ld rises, %ld falls, "
               "%ld peaks, largest |corr| %lld\n",
               c->name.c_str(), (unsigned long long)c->frames, c->expect.size(),
               (unsigned long long)c->expect_drops, taken.size(), c->rises, c->falls, c->peaks,
               (long long)c->max_corr);
    }
};

// CASES
// Each case names what it must show. These checks read the reference's
// records, so that a reference that drifts from the intent fails too.
struct Intent {
    rxbench::Failures* failures;
    const Case* c;

    std::vector<uint64_t> records(int entry, int kind) const {
        std::vector<uint64_t> out;
        for (const JobRecord& r : c->expect)
            if (int((r.word >> 56) & 15) == entry && int((r.word >> 54) & 3) == kind) out.push_back(r.word);
        return out;
    }
    void require(bool ok, const std::string& what) const {
        if (!ok) failures->add(c->name + ": case intent: " + what);
    }
};

uint32_t start16(uint64_t w) { return uint32_t((w >> 36) & 0xFFFF); }
int antennas(uint64_t w) { return int((w >> 52) & 3); }
uint32_t tag16(uint64_t f) { return uint32_t(f + TAG_OFFSET) & 0xFFFF; }

Case chain_case(const std::string& name, const rxbench::ChannelRun& run, uint64_t frames, uint32_t energy) {
    Case c;
    c.name = name;
    c.frames = frames;
    c.bins[0] = run.bins[0];
    c.bins[1] = run.bins[1];
    all_up(&c);
    c.map[0] = entry(1, 0, 79);
    c.map[1] = entry(1, 0, 81);
    c.map[2] = entry(1, 0, 83);
    c.map[3] = entry(2, 0, 79);
    c.energy = energy;
    slot_plan(&c, 50, 600);
    return c;
}

// An AIS burst whose data repeats the training sequence and a flag from its
// bit 48 on, so that the correlator peaks again about 250 frames after the
// training. Stuffing puts a zero after the copy's fifth one, so the copy
// differs from a flag in one bit.
osier::Burst training_in_data(int bin, double level_db, double start_s, uint64_t seed) {
    osier::Burst b = rxbench::ais_burst(bin, level_db, start_s, seed);
    osier::Bits sent = osier::byte_order(b.message);
    for (int k = 0; k < 32; ++k) sent[48 + k] = k & 1;
    const int flag[8] = {0, 1, 1, 1, 1, 1, 1, 0};
    for (int k = 0; k < 8; ++k) sent[80 + k] = flag[k];
    b.message = osier::byte_order(sent);
    b.symbols = osier::ais_symbols(b.message);
    b.length = double(b.symbols.size()) / osier::AIS_BAUD;
    b.running.assign(1, 0);
    for (int level : b.symbols) b.running.push_back(b.running.back() + level);
    return b;
}

// An AIS burst of 56 data bits. With alternating set, the first 48 are 0,
// 1, 0, 1 on the air, so that the correlator finds the training's pattern
// again in the data, from about 250 frames after the burst's start.
osier::Burst short_burst(int bin, double level_db, double start_s, uint64_t seed, double offset_hz, bool alternating) {
    osier::Burst b = rxbench::ais_burst(bin, level_db, start_s, seed, offset_hz);
    osier::Bits sent = osier::byte_order(osier::ais_payload(seed, -1, 56));
    if (alternating)
        for (int k = 0; k < 48; ++k) sent[k] = k & 1;
    b.message = osier::byte_order(sent);
    b.symbols = osier::ais_symbols(b.message);
    b.length = double(b.symbols.size()) / osier::AIS_BAUD;
    b.running.assign(1, 0);
    for (int level : b.symbols) b.running.push_back(b.running.back() + level);
    return b;
}

// A constant-envelope pulse whose phase turns by a quarter cycle over
// every five frames, in the direction of the template's sign, so that the
// correlator reaches 167 at frame from + 166. Data of random phase follows,
// and from frame step on the amplitude is louder.
void add_trained(Case* c, int a, int bin, uint64_t from, uint64_t to, double amplitude, uint64_t step, double louder,
                 const std::vector<int>& pattern, uint64_t seed) {
    std::mt19937_64 random(seed);
    std::uniform_real_distribution<double> turn(0.0, 2.0 * M_PI);
    std::vector<double> phase;
    for (uint64_t f = from - 5; f < to; ++f) {
        const int64_t k = int64_t(f) - int64_t(from);
        if (k >= 0 && k < rxref::TEMPLATE_POINTS)
            phase.push_back(phase[phase.size() - 5] + pattern[k] * M_PI / 2);
        else
            phase.push_back(turn(random));
        const double level = f < step ? amplitude : louder;
        c->bins[a][f][bin].i += int32_t(std::lround(level * std::cos(phase.back())));
        c->bins[a][f][bin].q += int32_t(std::lround(level * std::sin(phase.back())));
    }
}

// A carrier of flat power as in carrier(), whose training stretches are
// each sent on their own antennas, so that a peak can come on A or B alone.
// A training stretch from frame T gives a peak at T + 166, an event of frame
// T + 167 and a start of T - 43.
struct Training {
    uint64_t first;
    unsigned antennas;
};

void trained_carrier(Case* c, int bin, double amplitude, const std::vector<Training>& training,
                     const std::vector<Stretch>& louder, const std::vector<int>& pattern, uint64_t seed) {
    std::mt19937_64 random(seed);
    std::uniform_real_distribution<double> turn(0.0, 2.0 * M_PI);
    for (int a = 0; a < 2; ++a) {
        c->bins[a].resize(c->frames, Bins{});
        std::vector<double> phase(c->frames, 0.0);
        for (uint64_t f = 0; f < c->frames; ++f) {
            phase[f] = turn(random);
            for (const Training& t : training)
                if (((t.antennas >> a) & 1) && f >= t.first && f < t.first + pattern.size() && f >= 5)
                    phase[f] = phase[f - 5] + 0.5 * M_PI * pattern[f - t.first];
            double level = amplitude;
            for (const Stretch& s : louder)
                if (f >= s.from && f < s.to) level = s.amplitude;
            c->bins[a][f][bin].i = int32_t(std::lround(level * std::cos(phase[f])));
            c->bins[a][f][bin].q = int32_t(std::lround(level * std::sin(phase[f])));
        }
    }
}

// The case is run only when +cases names it.
bool named(const tb::Args& args, const std::string& name) {
    return !args.text("cases").empty() && args.selects("cases", name);
}

}  // namespace

int main(int argc, char** argv) {
    tb::Args args(argc, argv);
    Harness h;
    h.context = std::make_unique<VerilatedContext>();
    h.context->commandArgs(argc, argv);
    h.dut = std::make_unique<Vrx_burst_dut>(h.context.get());
    h.clocks.dut = h.dut.get();
    h.bad_expect = int(args.number("bad_expect", 0));
    h.failures.shown = int(args.number("show", 30));

    std::vector<int> pattern;
    if (!rxref::load_template("rtl/gen/ais_template.hex", &pattern)) {
        printf("FAIL burst: rtl/gen/ais_template.hex missing or not 167 lines of 0 and 1\n");
        return 1;
    }

    std::vector<Case> cases;

    // AIS bursts of the generator through the bit-exact chain, 5 dB weaker
    // for the correlator so that energy never rises at the top threshold
    const uint64_t chain_frames = 2050;
    auto chain_scene = [](double level) {
        osier::Scene scene;
        scene.seed = 5;
        for (auto& antenna : scene.antennas) {
            antenna.noisy = true;
            antenna.noise_db = -50.0;
        }
        scene.bursts.push_back(rxbench::ais_burst(79, level, rxbench::frame_time(700.0), 21));
        osier::Burst only_a = rxbench::ais_burst(81, level - 2.0, rxbench::frame_time(1000.0), 22);
        only_a.antennas = 1;
        scene.bursts.push_back(only_a);
        scene.bursts.push_back(rxbench::ais_burst(83, level + 1.0, rxbench::frame_time(750.0), 23, 1000.0));
        return scene;
    };
    if (args.selects("cases", "ais_energy")) {
        rxbench::ChannelRun run;
        rxbench::render_channels(chain_scene(-69.0), chain_frames, &run);
        cases.push_back(chain_case("ais_energy", run, chain_frames, 0x2000));
    }
    if (args.selects("cases", "ais_peaks")) {
        rxbench::ChannelRun run;
        rxbench::render_channels(chain_scene(-74.0), chain_frames, &run);
        cases.push_back(chain_case("ais_peaks", run, chain_frames, 0xFFFF));
    }

    if (args.selects("cases", "peak_window")) {
        // A tone opens an AIS job by energy at frame 700, and an AIS burst
        // gives a training peak inside the hold-off. At bin 85 the tone ends
        // and a weak burst's start lies within 64 frames of the job's, at
        // bin 87 it lies beyond them, and at bin 89 a strong burst rides on a
        // tone that never ends, so the group is never low.
        osier::Scene scene = chain_scene(-200.0);
        scene.bursts.clear();
        for (int bin : {85, 87, 89}) {
            osier::Burst tone;
            tone.kind = osier::BurstKind::tone;
            tone.rf_hz = 160.0e6 + 25.0e3 * bin;
            tone.level_db = -70.0;
            tone.start = rxbench::frame_time(700.0);
            tone.length = bin == 89 ? 1.0 : 60 * 20e-6;
            scene.bursts.push_back(tone);
        }
        scene.bursts.push_back(rxbench::ais_burst(85, -79.0, rxbench::frame_time(740.0), 24));
        scene.bursts.push_back(rxbench::ais_burst(87, -79.0, rxbench::frame_time(800.0), 25));
        scene.bursts.push_back(rxbench::ais_burst(89, -52.0, rxbench::frame_time(790.0), 27));
        rxbench::ChannelRun run;
        rxbench::render_channels(scene, 1150, &run);
        Case c = chain_case("peak_window", run, 1150, 0x2000);
        c.map = rxref::Map{};
        c.map[0] = entry(1, 0, 85);
        c.map[1] = entry(1, 0, 87);
        c.map[2] = entry(1, 0, 89);
        c.correlation = 80;
        cases.push_back(std::move(c));
    }

    for (const bool outage : {true, false}) {
        // Three AIS bursts before the first floors, two of them with a second
        // training peak in their data. The floors are set in the middle of
        // the bursts. In the first case B is down for 10 frames in the first
        // burst, so only A's floors are set then. The chain's first 40
        // frames are dropped, because its filters are still filling there.
        const std::string name = outage ? "first_floors" : "first_floors_up";
        if (!args.selects("cases", name)) continue;
        const double skip = 40.0;
        osier::Scene scene = chain_scene(-200.0);
        scene.bursts.clear();
        scene.bursts.push_back(training_in_data(79, -69.0, rxbench::frame_time(skip + 300.0), 28));
        osier::Burst only_a = rxbench::ais_burst(81, -71.0, rxbench::frame_time(skip + 450.0), 29);
        only_a.antennas = 1;
        scene.bursts.push_back(only_a);
        scene.bursts.push_back(training_in_data(83, -68.0, rxbench::frame_time(skip + 600.0), 30));
        rxbench::ChannelRun run;
        rxbench::render_channels(scene, 2000 + uint64_t(skip), &run);
        for (auto& bins : run.bins) bins.erase(bins.begin(), bins.begin() + int(skip));
        Case c = chain_case(name, run, 2000, 0x2000);
        c.map = rxref::Map{};
        c.map[0] = entry(1, 0, 79);
        c.map[1] = entry(1, 0, 81);
        c.map[2] = entry(1, 0, 83);
        c.slots.clear();
        slot_plan(&c, 40, 64);
        if (outage) down(&c, 1, 700, 710);
        cases.push_back(std::move(c));
    }

    if (args.selects("cases", "data_peaks")) {
        // Bursts after the first floors at ENERGY_THRESHOLD 0xFFFF. On bins
        // 79 (both antennas) and 300 (A alone) a burst about 13 dB over the
        // noise never lifts its group, and the peaks of its alternating data
        // must open no second job. On bin 85 a strong burst rises and falls,
        // and a weak one 850 frames later, inside the hold-off, is found by
        // its training peak alone and opens its own job, whose data peaks
        // again open none.
        osier::Scene scene = chain_scene(-200.0);
        scene.bursts.clear();
        scene.bursts.push_back(short_burst(79, -72.0, rxbench::frame_time(700.0), 41, 200.0, true));
        osier::Burst only_a = short_burst(300 - 512, -71.0, rxbench::frame_time(707.0), 42, -300.0, true);
        only_a.antennas = 1;
        scene.bursts.push_back(only_a);
        scene.bursts.push_back(short_burst(85, -50.0, rxbench::frame_time(320.0), 43, 0.0, false));
        scene.bursts.push_back(short_burst(85, -72.0, rxbench::frame_time(1170.0), 44, 0.0, true));
        rxbench::ChannelRun run;
        rxbench::render_channels(scene, 2300, &run);
        Case c = chain_case("data_peaks", run, 2300, 0xFFFF);
        c.map = rxref::Map{};
        c.map[0] = entry(1, 0, 79);
        c.map[1] = entry(1, 0, 300);
        c.map[2] = entry(1, 0, 85);
        c.ais_jobs = {{0, 1}, {1, 1}, {2, 2}};
        cases.push_back(std::move(c));
    }

    for (const int tenths : {-780, -770, -760, -758}) {
        // CR-4: a burst near the threshold with the training and a flag
        // repeated in its data rises, dips below the fall threshold in
        // mid-burst, and must still open one job alone, floors set and the
        // thresholds at their reset values. Levels are in tenths of a dB.
        // The burst dips for fewer than 32 frames in a row only from about
        // -75.9 to -75.8 dBFS on the present floors, so that level follows
        // any change of the floor rule.
        char label[16];
        snprintf(label, sizeof label, "dip_%g", -0.1 * tenths);
        const std::string name = label;
        if (!args.selects("cases", name)) continue;
        osier::Scene scene = chain_scene(-200.0);
        scene.bursts = {training_in_data(79, 0.1 * tenths, rxbench::frame_time(700.0), 28)};
        rxbench::ChannelRun run;
        rxbench::render_channels(scene, 2100, &run);
        Case c = chain_case(name, run, 2100, 0x2000);
        c.map = rxref::Map{};
        c.map[0] = entry(1, 0, 79);
        c.ais_jobs = {{0, 1}};
        cases.push_back(std::move(c));
    }

    for (const bool inside : {true, false}) {
        // CR-3's limit at ENERGY_THRESHOLD 0xFFFF: a weak burst at frame 500
        // never lifts the group and opens a job by its peak (opening 708). A
        // second burst that does not lift the group either, starting 990
        // frames or less after that opening, is taken for its data and opens
        // none, and one starting later opens its own job by its training
        // peak. The detected starts lie 14 frames inside and 16 frames beyond
        // the window. The second burst at -70 dBFS stays 3 to 4 dB below the
        // level that lifts the group, where its rise would open a job.
        const std::string name = inside ? "hold_inside" : "hold_outside";
        if (!args.selects("cases", name)) continue;
        osier::Scene scene = chain_scene(-200.0);
        scene.bursts = {short_burst(79, -76.0, rxbench::frame_time(500.0), 45, 0.0, false),
                        rxbench::ais_burst(79, -70.0, rxbench::frame_time(inside ? 1685.0 : 1715.0), 46)};
        rxbench::ChannelRun run;
        rxbench::render_channels(scene, 2900, &run);
        Case c = chain_case(name, run, 2900, 0xFFFF);
        c.map = rxref::Map{};
        c.map[0] = entry(1, 0, 79);
        c.ais_jobs = {{0, inside ? 1 : 2}};
        cases.push_back(std::move(c));
    }

    if (args.selects("cases", "below_rise")) {
        // A carrier of flat power gives the floors, and at frame 300 its
        // phase follows the training template, so a peak opens a job while
        // the group stays below. A pulse 18 dB above the carrier from frame
        // 767, 300 frames after that opening, lifts the group inside the
        // hold-off, and its rise must open a second job.
        Case c;
        c.name = "below_rise";
        c.frames = 1100;
        c.map[0] = entry(1, 0, 100);
        carrier(&c, 100, 40.0, {{767, 867, 320.0}}, {300}, pattern, 36);
        all_up(&c);
        slot_plan(&c, 64, 128);
        c.ais_jobs = {{0, 2}};
        cases.push_back(std::move(c));
    }

    if (args.selects("cases", "rise_at_floors")) {
        // A burst 18 dB above the carrier from frame 1,100, before the first
        // floors, opens its job by its training peak and lifts the group at
        // the first floors (frame 1,333). The group was never below, so that
        // rise opens no second job.
        Case c;
        c.name = "rise_at_floors";
        c.frames = 1700;
        c.from_reset = true;
        c.map[0] = entry(1, 0, 100);
        carrier(&c, 100, 40.0, {{1100, 1500, 320.0}}, {1100}, pattern, 37);
        all_up(&c);
        slot_plan(&c, 40, 64);
        c.ais_jobs = {{0, 1}};
        cases.push_back(std::move(c));
    }

    if (args.selects("cases", "floor_blocks")) {
        // Noise whose frames 400 to 407 on A are 26 dB weaker, a block that
        // ends at a tag of 7 modulo 16, in the first floor period. The first
        // floor on A must be the larger of the two interleaved leasts, not
        // that block, so the noise opens no job, and a pulse at frame 1,500
        // opens one whose record carries both floors.
        Case c;
        c.name = "floor_blocks";
        c.frames = 1700;
        c.from_reset = true;
        c.map[0] = entry(1, 0, 100);
        const double sigma = 30.0;
        synthesize(&c, {100}, sigma, {{100, 3, 1500, 1600, 20 * sigma}}, 38);
        for (uint64_t f = 400; f < 408; ++f) {
            c.bins[0][f][100].i /= 20;
            c.bins[0][f][100].q /= 20;
        }
        all_up(&c);
        slot_plan(&c, 40, 64);
        c.ais_jobs = {{0, 1}};
        cases.push_back(std::move(c));
    }

    for (const std::string name : {"quiet_reached", "quiet_never", "quiet_late_a"}) {
        // A rise inside the hold-off of a job that a training peak opened on
        // a group that never went high opens a job only on an antenna that
        // was quiet, below the fall threshold for 32 frames in a row after
        // the opening. The peak of the weak pulse from frame 300 opens the
        // job in frame 467.
        //  * quiet_reached: the weak pulse sits far below the fall
        //    threshold, and a strong pulse 300 frames after the opening
        //    rises on both antennas and opens a second job;
        //  * quiet_never: the weak pulse sits between the fall and rise
        //    thresholds and crosses the rise threshold 100 frames after the
        //    opening, which opens no second job;
        //  * quiet_late_a: the weak pulse on B alone sits far below, and A
        //    is down until frame 700 under a strong pulse, so it rises as it
        //    is enabled at frame 832 and opens no second job.
        if (!args.selects("cases", name)) continue;
        Case c;
        c.name = name;
        c.frames = 1300;
        c.map[0] = entry(1, 0, 120);
        // The floors of this noise are near 3,170, so at ENERGY_THRESHOLD
        // 0xFFFF the fall threshold lies at an amplitude of 221 and the rise
        // at 316, where the eight-frame sum of the middle level varies by 8%.
        const double sigma = 30.0, strong = 600.0, weak = 120.0, middle = 265.0;
        c.energy = 0xFFFF;
        std::vector<Pulse> pulses;
        if (name == "quiet_reached") pulses.push_back({120, 3, 767, 900, strong});
        if (name == "quiet_late_a") pulses.push_back({120, 1, 300, 1100, strong});
        synthesize(&c, {120}, sigma, pulses, 36);
        if (name == "quiet_reached")
            for (int a = 0; a < 2; ++a) add_trained(&c, a, 120, 300, 1000, weak, 1000, 0, pattern, 37 + a);
        if (name == "quiet_never")
            for (int a = 0; a < 2; ++a) add_trained(&c, a, 120, 300, 1100, middle, 567, 400.0, pattern, 39 + a);
        if (name == "quiet_late_a") add_trained(&c, 1, 120, 300, 1100, weak, 1100, 0, pattern, 41);
        all_up(&c);
        if (name == "quiet_late_a") down(&c, 0, 290, 700);
        slot_plan(&c, 64, 128);
        c.ais_jobs = {{0, name == "quiet_reached" ? 2 : 1}};
        cases.push_back(std::move(c));
    }

    if (args.selects("cases", "vde")) {
        // DR-8: a 100 kHz VDE-like burst of the generator over a four-entry
        // group, 20 dB above the group's floor, gives one job and one end
        osier::Scene scene = chain_scene(-200.0);
        scene.bursts.clear();
        osier::Burst vde;
        vde.kind = osier::BurstKind::vde;
        vde.rf_hz = 160.0e6 + 41.5 * 25.0e3;
        vde.level_db = -66.0;
        vde.start = rxbench::frame_time(700.0);
        vde.length = 0.016;
        vde.seed = 26;
        osier::prepare_burst(&vde);
        scene.bursts.push_back(vde);
        rxbench::ChannelRun run;
        rxbench::render_channels(scene, 1600, &run);
        Case c = chain_case("vde", run, 1600, 0x2000);
        c.map = rxref::Map{};
        c.map[4] = entry(2, 3, 40);
        for (int e = 5; e < 8; ++e) c.map[e] = entry(0, 0, 36 + e);
        cases.push_back(std::move(c));
    }

    if (args.selects("cases", "groups")) {
        // a four-entry group, a one-entry IQ group with a join, and an AIS
        // entry whose second rise falls inside the hold-off
        Case c;
        c.name = "groups";
        c.frames = 1750;
        c.energy = 0x1000;
        for (int e = 0; e < 4; ++e) c.map[e] = entry(e == 0 ? 2 : 1, e == 0 ? 3 : 2, 300 + e);
        c.map[4] = entry(2, 0, 100);
        c.map[5] = entry(1, 0, 120);
        c.map[6] = entry(2, 1, 200);
        c.map[7] = entry(1, 3, 201);
        const double sigma = 30.0, strong = 600.0;
        synthesize(&c, {300, 301, 302, 303, 100, 120, 200, 201}, sigma,
                   {{300, 3, 400, 700, strong}, {301, 3, 400, 700, strong}, {302, 3, 401, 700, strong},
                    {303, 3, 402, 700, strong}, {302, 3, 900, 1000, 20 * sigma},
                    {100, 1, 400, 500, strong}, {100, 2, 403, 500, strong}, {100, 1, 520, 600, strong},
                    {100, 1, 700, 800, strong}, {100, 2, 720, 800, strong},
                    {120, 3, 400, 450, strong}, {120, 3, 470, 600, strong}, {120, 3, 1620, 1680, strong},
                    {200, 1, 1000, 1100, strong}, {201, 2, 1000, 1100, strong}},
                   31);
        all_up(&c);
        slot_plan(&c, 64, 128);
        cases.push_back(std::move(c));
    }

    if (args.selects("cases", "down")) {
        // antenna B down for 50 frames and A for two, bursts before, during and after
        Case c;
        c.name = "down";
        c.frames = 1300;
        c.energy = 0x1000;
        c.map[0] = entry(2, 0, 100);
        c.map[1] = entry(1, 0, 120);
        const double sigma = 30.0, strong = 600.0;
        synthesize(&c, {100, 120}, sigma,
                   {{100, 2, 400, 450, strong}, {100, 2, 620, 640, strong}, {100, 1, 620, 660, strong},
                    {100, 2, 700, 740, strong}, {100, 2, 800, 850, strong}, {100, 2, 950, 1000, strong},
                    {120, 2, 700, 760, strong}, {120, 3, 1110, 1200, strong}},
                   32);
        all_up(&c);
        down(&c, 1, 600, 651);
        down(&c, 0, 1100, 1102);
        slot_plan(&c, 64, 128);
        cases.push_back(std::move(c));
    }

    if (args.selects("cases", "one_down")) {
        // RX-8: B down from the reset, so its power and floor stay 0, and a
        // one-entry IQ group on A with two bursts
        Case c;
        c.name = "one_down";
        c.frames = 1300;
        c.energy = 0x1000;
        c.map[0] = entry(2, 0, 100);
        c.map[1] = entry(1, 0, 120);
        const double sigma = 30.0, strong = 600.0;
        synthesize(&c, {100, 120}, sigma, {{100, 1, 400, 500, strong}, {100, 1, 800, 900, strong}}, 35);
        all_up(&c);
        slot_plan(&c, 64, 128);
        cases.push_back(std::move(c));
    }

    if (args.selects("cases", "full_load")) {
        // a burst in every entry in every slot of 1,240 frames, 140 frames
        // apart, and the FIFO's reader stalled for two slots
        Case c;
        c.name = "full_load";
        const uint64_t slot = 1240, first = 40;
        const int slots = 7;
        c.frames = first + slot * slots;
        std::vector<int> bins;
        std::vector<Pulse> pulses;
        for (int e = 0; e < 16; ++e) {
            c.map[e] = entry(e % 2 ? 2 : 1, 0, 10 + 20 * e);
            bins.push_back(10 + 20 * e);
            for (int s = 1; s < slots; ++s)
                pulses.push_back({10 + 20 * e, 3, first + slot * s + 20 + e, first + slot * s + 1100, 400.0});
        }
        synthesize(&c, bins, 40.0, pulses, 33);
        all_up(&c);
        slot_plan(&c, first, slot);
        c.full_from = first + slot * 2 + 100;
        c.full_to = c.full_from + 2 * slot + 100;
        cases.push_back(std::move(c));
    }

    if (args.selects("cases", "copies")) {
        // RX-5: the dsp copies take the reset values at power-on and at a det
        // reset, so a burst opens one job that ends with it when only the map
        // is written. Noise of constant power keeps the default threshold
        // free of false rises. The map written again after the det reset
        // clears the entry's floors, so the last burst waits for the end of
        // the next floor period.
        Case c;
        c.name = "copies";
        c.frames = 1600;
        c.map[0] = entry(2, 0, 100);
        std::mt19937_64 random(34);
        std::uniform_real_distribution<double> turn(0.0, 2.0 * M_PI);
        for (int a = 0; a < 2; ++a) {
            c.bins[a].assign(c.frames, Bins{});
            for (uint64_t f = 0; f < c.frames; ++f) {
                const double phase = turn(random);
                osier::Cplx n;
                n.i = int32_t(std::lround(200.0 * std::cos(phase)));
                n.q = int32_t(std::lround(200.0 * std::sin(phase)));
                c.bins[a][f][0] = n;
                c.bins[a][f][100] = n;
                const bool burst = (f >= 300 && f < 400) || (f >= 600 && f < 700) || (f >= 1400 && f < 1500);
                if (burst) {
                    const double p2 = turn(random);
                    c.bins[a][f][100].i += int32_t(std::lround(2000.0 * std::cos(p2)));
                    c.bins[a][f][100].q += int32_t(std::lround(2000.0 * std::sin(p2)));
                }
            }
        }
        all_up(&c);
        slot_plan(&c, 64, 128);
        c.actions = {write(500, 0x1010, 0x7FFF, true), write(520, 0x1010, 0xFFFF), write(530, 0x1005, 0x0255),
                     write(540, 0x1012, 0x1A5), det_reset(800), write(820, 0x1000, entry(2, 0, 100).pack())};
        cases.push_back(std::move(c));
    }

    // END NOTICES
    // A carrier of flat power on entry 0 (bin 100) keeps the group below its
    // threshold, so that only a notice ends the hold-off of a job. The
    // training at frame 300 opens that job in frame 467 with start 257, and
    // the hold-off runs to frame 1,667. These cases run only when named.
    // CORRELATION_THRESHOLD is 140 because the template's sidelobe 21
    // frames before the peak reaches 118 and, with the carrier's random
    // signs in front of the training, passes 120 often enough to take the
    // peak's place.
    auto notice_case = [&](const std::string& name, uint64_t frames, const std::vector<Training>& training) {
        Case c;
        c.name = name;
        c.frames = frames;
        c.correlation = 140;
        c.map[0] = entry(1, 0, 100);
        trained_carrier(&c, 100, 40.0, training, {}, pattern, 50);
        all_up(&c);
        slot_plan(&c, 64, 128);
        return c;
    };
    for (const bool at_x : {false, true}) {
        // A notice taken in frame 700 holds X, and the training peak at
        // frame 967 (start 757) lies after it by one frame, so it opens a job
        // inside the hold-off. With X at 757 it does not lie after X.
        const std::string name = at_x ? "notice_at_x" : "notice_after";
        if (!named(args, name)) continue;
        Case c = notice_case(name, 1300, {{300, 3}, {800, 3}});
        c.notices = {{700, 0, 257, at_x ? 757u : 756u}};
        c.intended[0] = {{257, 3, 467}};
        if (!at_x) c.intended[0].push_back({757, 3, 967});
        cases.push_back(std::move(c));
    }
    if (named(args, "notice_data_peak")) {
        // X at 900 from a notice in frame 500: the peak with start 657
        // lies before it and opens nothing, and the one with start 1,107
        // opens a job.
        Case c = notice_case("notice_data_peak", 1500, {{300, 3}, {700, 3}, {1150, 3}});
        c.notices = {{500, 0, 257, 900}};
        c.intended[0] = {{257, 3, 467}, {1107, 3, 1317}};
        cases.push_back(std::move(c));
    }
    for (const std::string name : {"notice_kept", "notice_kept_late", "notice_kept_latest", "notice_kept_join"}) {
        // The hold-off keeps the peak of A alone at frame 867 (start
        // 657). A notice in frame 900 with X at 656 opens the job in that
        // step, with the kept peak's start and antenna; with X at 657 it opens
        // none. In notice_kept_latest a later peak of B alone (frame 1,167,
        // start 957) replaces the kept one before a notice in frame 1,250
        // with X at 700, which the first kept peak would not pass. In
        // notice_kept_join the notice comes in frame 1,000 with X at 600,
        // where a peak of B alone is decided, and that peak joins the job
        // that the kept peak opens.
        if (!named(args, name)) continue;
        std::vector<Training> training = {{300, 3}, {700, 1}};
        if (name == "notice_kept_latest") training.push_back({1000, 2});
        if (name == "notice_kept_join") training.push_back({833, 2});
        Case c = notice_case(name, 1300, training);
        c.intended[0] = {{257, 3, 467}};
        if (name == "notice_kept") {
            c.notices = {{900, 0, 257, 656}};
            c.intended[0].push_back({657, 1, 900});
        } else if (name == "notice_kept_late") {
            c.notices = {{900, 0, 257, 657}};
        } else if (name == "notice_kept_latest") {
            c.notices = {{1250, 0, 257, 700}};
            c.intended[0].push_back({957, 2, 1250});
        } else {
            c.notices = {{1000, 0, 257, 600}};
            c.intended[0].push_back({657, 3, 1000});
        }
        cases.push_back(std::move(c));
    }
    if (named(args, "notice_kept_training")) {
        // The training peak of A alone (start 657) and a later peak of B
        // alone (start 957) both lie after the notice's X at 600, which comes
        // in frame 1,250. The training peak's job is the one the burst needs.
        Case c = notice_case("notice_kept_training", 1300, {{300, 3}, {700, 1}, {1000, 2}});
        c.notices = {{1250, 0, 257, 600}};
        c.intended[0] = {{257, 3, 467}, {657, 1, 1250}};
        cases.push_back(std::move(c));
    }
    if (named(args, "notice_other")) {
        // A notice whose start (258) is not the job's is discarded, so
        // the peak with start 657 stays held off although it lies after that
        // notice's X. The job's own notice in frame 900 holds X at 800, and
        // the peak with start 957 opens a job.
        Case c = notice_case("notice_other", 1300, {{300, 3}, {700, 3}, {1000, 3}});
        c.notices = {{500, 0, 258, 400, 0}, {900, 0, 257, 800}};
        c.intended[0] = {{257, 3, 467}, {957, 3, 1167}};
        cases.push_back(std::move(c));
    }
    if (named(args, "notice_older")) {
        // The training at frame 1,600 opens a second job after the first
        // job's hold-off (start 1,557, opened in frame 1,767). The first
        // job's notice, late in frame 1,800, is discarded, so the peak with
        // start 1,957 is held off. The second job's notice holds X at 2,100,
        // and the peak with start 2,357 opens a job.
        Case c = notice_case("notice_older", 2700, {{300, 3}, {1600, 3}, {2000, 3}, {2400, 3}});
        c.notices = {{1800, 0, 257, 1700, 0}, {2300, 0, 1557, 2100}};
        c.intended[0] = {{257, 3, 467}, {1557, 3, 1767}, {2357, 3, 2567}};
        cases.push_back(std::move(c));
    }
    for (const bool later_first : {false, true}) {
        // Two notices for head 0 in one frame, the first job's (start
        // 257) and the second job's (start 1,557), in either order. The later
        // start is kept, so X is 1,700 and the peak with start 1,957 opens a
        // job.
        const std::string name = later_first ? "notice_order_down" : "notice_order_up";
        if (!named(args, name)) continue;
        Case c = notice_case(name, 2300, {{300, 3}, {1600, 3}, {2000, 3}});
        const NoticeIn first = {1800, 0, 257, 1300, -1}, second = {1800, 0, 1557, 1700};
        c.notices = later_first ? std::vector<NoticeIn>{second, first} : std::vector<NoticeIn>{first, second};
        c.intended[0] = {{257, 3, 467}, {1557, 3, 1767}, {1957, 3, 2167}};
        cases.push_back(std::move(c));
    }
    if (named(args, "notice_map")) {
        // Entry 0 has a kept peak (start 657, A alone) when the map
        // moves it to bin 101 in frame 880. The change clears its job and
        // the kept peak, so its notice in frame 900 with X at 600 opens
        // nothing. Entry 1 (bin 110) holds X at 756 from frame 700, and the
        // change of entry 5 in frame 750 leaves it, so its peak with start
        // 757 opens a job.
        Case c = notice_case("notice_map", 1300, {{300, 3}, {700, 1}});
        c.map[1] = entry(1, 0, 110);
        c.map[5] = entry(1, 0, 200);
        trained_carrier(&c, 101, 40.0, {}, {}, pattern, 51);
        trained_carrier(&c, 110, 40.0, {{300, 3}, {800, 3}}, {}, pattern, 52);
        trained_carrier(&c, 200, 40.0, {}, {}, pattern, 53);
        trained_carrier(&c, 201, 40.0, {}, {}, pattern, 54);
        c.actions = {write(750, 0x1005, entry(1, 0, 201).pack()), write(880, 0x1000, entry(1, 0, 101).pack())};
        c.notices = {{700, 1, 257, 756}, {900, 0, 257, 600, 0}};
        c.intended[0] = {{257, 3, 467}};
        c.intended[1] = {{257, 3, 467}, {757, 3, 967}};
        c.intended[5] = {};
        cases.push_back(std::move(c));
    }
    if (named(args, "notice_iq")) {
        // Entry 0 as in notice_after. Entries 4 and 5 form an IQ group
        // on bins 130 and 131, with pulses 20 dB over the carrier on bin 130
        // from frames 300 and 600 and training under the second. Notices
        // naming head 4 and entry 5 with the start of the group's jobs, and
        // one naming an AIS entry's start on head 4, change none of its
        // records.
        Case c = notice_case("notice_iq", 1300, {{300, 3}, {800, 3}});
        c.map[4] = entry(2, 1, 130);
        trained_carrier(&c, 130, 40.0, {{600, 3}}, {{300, 500, 400.0}, {600, 800, 400.0}}, pattern, 55);
        trained_carrier(&c, 131, 40.0, {}, {}, pattern, 56);
        c.notices = {{700, 0, 257, 756}};
        c.intended[0] = {{257, 3, 467}, {757, 3, 967}};
        cases.push_back(std::move(c));
    }

    // The first-floors cases and those marked from_reset start from the reset,
    // with their first 16 frames down.
    for (Case& c : cases) {
        lead(&c, c.from_reset || c.name.rfind("first_floors", 0) == 0 ? 16 : LEAD);
        if (c.name == "one_down") down(&c, 1, 0, c.frames);
        if (c.name == "floor_blocks") c.job_floors[0] = {first_floor_code(c, 0, 100, 16), first_floor_code(c, 1, 100, 16)};
        for (const auto& [e, jobs] : c.intended) c.ais_jobs[e] = int(jobs.size());
        if (c.name == "notice_iq") {
            // notices with the IQ group's own starts, 20 frames after each
            // job is written, to its head and to its second entry
            Case probe = c;
            expect_case(&probe, pattern);
            for (const JobRecord& r : probe.expect)
                if (((r.word >> 56) & 15) == 4 && ((r.word >> 54) & 3) == 2) {
                    const uint64_t start = ((r.word >> 36) - TAG_OFFSET) & 0xFFFF;
                    c.notices.push_back({r.frame + 20, 4, start, start + 10, 0});
                    c.notices.push_back({r.frame + 20, 5, start, start + 10, -1});
                }
            c.notices.push_back({LEAD + 760, 4, LEAD + 257, LEAD + 300, 0});
            std::stable_sort(c.notices.begin(), c.notices.end(),
                             [](const NoticeIn& x, const NoticeIn& y) { return x.frame < y.frame; });
        }
    }

    // The largest |corr| of the weaker AIS scene as the threshold, and one
    // above it: the first must give a peak and the second none, so the
    // correlator's value is checked to the count.
    int corr_max = -1;
    Case peaks_scene;
    for (const Case& c : cases)
        if (c.name == "ais_peaks") {
            peaks_scene = c;
            Case probe = c;
            probe.expect.clear();
            probe.floors_a.clear();
            probe.correlation = 0;
            expect_case(&probe, pattern);
            corr_max = int(probe.max_corr);
        }
    if (corr_max > 0 && (args.selects("cases", "corr_at") || args.text("cases").empty())) {
        for (int above = 0; above < 2; ++above) {
            Case c = peaks_scene;
            c.name = above ? "corr_above" : "corr_at";
            c.correlation = uint32_t(corr_max + above);
            cases.push_back(std::move(c));
        }
    }

    if (cases.empty()) {
        printf("FAIL burst: no case selected\n");
        return 1;
    }

    const bool list = args.number("list", 0) != 0;
    const bool one_job = args.number("one_job", 0) != 0;
    // what each case must show, checked against the reference's records
    const bool intents = one_job || args.number("intents", 0) != 0;
    for (Case& c : cases) {
        expect_case(&c, pattern);
        if (list)
            for (const JobRecord& r : c.expect)
                printf("%s: frame %llu%s %s\n", c.name.c_str(), (unsigned long long)r.frame, r.dropped ? " dropped" : "",
                       describe(r.word).c_str());
        if (args.number("model_check", 0) || !intents) continue;
        Intent in{&h.failures, &c};
        if (!c.intended.empty()) {
            // NOTICE CASES
            // the AIS jobs of each entry as the case means them, all opened
            // by a peak, and what became of each notice
            for (const auto& [e, jobs] : c.intended) {
                std::vector<const JobRecord*> got;
                for (const JobRecord& r : c.expect)
                    if (int((r.word >> 56) & 15) == e && int((r.word >> 54) & 3) == 1) got.push_back(&r);
                std::string list;
                for (const JobRecord* r : got)
                    list += " " + std::to_string(((r->word >> 36) - TAG_OFFSET - LEAD) & 0xFFFF) + "/" +
                            std::to_string(antennas(r->word)) + " at " + std::to_string(r->frame - LEAD);
                in.require(got.size() == jobs.size(), "entry " + std::to_string(e) + ": " + std::to_string(jobs.size()) +
                                                          " AIS jobs, the reference writes" + list);
                for (size_t k = 0; k < std::min(got.size(), jobs.size()); ++k) {
                    const uint64_t w = got[k]->word;
                    const bool frame_ok = jobs[k].opened < 0 ||
                                          got[k]->frame == uint64_t(jobs[k].opened) + LEAD + rxref::BurstRef::WRITE_DELAY;
                    in.require(start16(w) == tag16(jobs[k].start + LEAD) && antennas(w) == jobs[k].antennas &&
                                   ((w >> 33) & 1) && frame_ok,
                               "entry " + std::to_string(e) + ": job " + std::to_string(k) + " starts at " +
                                   std::to_string(jobs[k].start) + " with antennas " + std::to_string(jobs[k].antennas) +
                                   ", opened by a peak" +
                                   (jobs[k].opened < 0 ? std::string() : " in frame " + std::to_string(jobs[k].opened)) +
                                   "; the reference writes" + list);
                }
            }
            for (const NoticeIn& k : c.notices) {
                int outcome = -1;
                for (const auto& t : c.notices_taken)
                    if (t.head == k.head && t.frame == k.frame && t.start == notice_tag(k.start)) outcome = t.matched;
                in.require(outcome == k.outcome, "notice of head " + std::to_string(k.head) + " in frame " +
                                                     std::to_string(k.frame - LEAD) + " " +
                                                     (outcome > 0 ? "taken" : outcome == 0 ? "discarded" : "never taken") +
                                                     ", expected " +
                                                     (k.outcome > 0 ? "taken" : k.outcome == 0 ? "discarded" : "never taken"));
            }
            if (c.name == "notice_iq")
                in.require(in.records(4, 2).size() == 2 && in.records(4, 3).size() == 2,
                           "entry 4: an IQ job and an end record for each pulse");
        }
        if (c.name == "ais_energy") {
            const auto j79 = in.records(0, 1), j81 = in.records(1, 1), j83 = in.records(2, 1), iq = in.records(3, 2);
            auto starts = [](const std::vector<uint64_t>& jobs) {
                std::string text;
                for (uint64_t w : jobs)
                    text += " " + std::to_string(int64_t((start16(w) - TAG_OFFSET) & 0xFFFF) - int64_t(LEAD)) +
                            ((w >> 33) & 1 ? " (peak)" : " (rise)");
                return text;
            };
            // one job per burst, run as a test of its own
            if (one_job) {
                in.require(j79.size() == 1 && antennas(j79[0]) == 3,
                           "one AIS job on bin 79 from both antennas, burst at frame 700; jobs start at" + starts(j79));
                in.require(j81.size() == 1 && antennas(j81[0]) == 1,
                           "one AIS job on bin 81 from antenna A alone, burst at frame 1000; jobs start at" + starts(j81));
            }
            in.require(!j79.empty() && antennas(j79[0]) == 3 && !((j79[0] >> 33) & 1),
                       "the first bin 79 job is an energy job from both antennas");
            in.require(!j81.empty() && antennas(j81[0]) == 1 && !((j81[0] >> 33) & 1),
                       "the first bin 81 job is an energy job from antenna A alone");
            in.require(j83.size() == 1, "one AIS job on bin 83 at +1 kHz");
            in.require(iq.size() == 1 && in.records(3, 3).size() == 1, "one IQ job and one end record on bin 79");
        } else if (c.name == "ais_peaks") {
            const auto j79 = in.records(0, 1), j83 = in.records(2, 1);
            in.require(!j79.empty() && ((j79[0] >> 33) & 1), "a peak opens the bin 79 job");
            in.require(!j79.empty() && std::abs(int(start16(j79[0])) - int(tag16(700 + LEAD))) < 40,
                       "the peak job starts within 40 frames of the burst");
            in.require(!j83.empty() && ((j83[0] >> 33) & 1), "a peak opens the +1 kHz job");
            in.require(in.records(3, 2).empty(), "no IQ job with the energy threshold at its top");
        } else if (c.name == "groups") {
            const auto vde = in.records(0, 2);
            in.require(vde.size() == 2 && ((vde[0] >> 34) & 3) == 3 && antennas(vde[0]) == 3,
                       "the four-entry group opens one job for its burst and one for its single-bin burst");
            in.require(in.records(1, 2).empty() && in.records(2, 2).empty() && in.records(3, 2).empty() &&
                           in.records(1, 1).empty() && in.records(3, 1).empty(),
                       "no job from the group's other entries");
            in.require(in.records(0, 3).size() == 2, "an end record for each of the group's jobs");
            const auto iq = in.records(4, 2);
            in.require(iq.size() == 3 && antennas(iq[0]) == 3 && antennas(iq[1]) == 1 && antennas(iq[2]) == 1,
                       "bin 100: B joins within 6 frames, a new job after the fall, none for a late rise");
            in.require(in.records(4, 3).size() == 3, "bin 100: an end record for each job");
            in.require(in.records(5, 1).size() == 2,
                       "bin 120: the second rise is held off, the third, 1,220 frames on, opens a job");
            in.require(in.records(6, 2).size() == 1 && in.records(7, 1).empty(),
                       "the two-entry group takes its second entry's burst");
        } else if (c.name == "down") {
            const auto iq = in.records(0, 2);
            bool b_while_down = false;
            for (uint64_t w : iq) {
                const uint64_t rise = ((start16(w) - TAG_OFFSET + 8) & 0xFFFF) - LEAD;
                if ((antennas(w) & 2) && rise >= 600 && rise < 832) b_while_down = true;
            }
            in.require(!b_while_down, "no job from B while down or before the end of its first whole slot");
            in.require(iq.size() == 4 && antennas(iq[0]) == 2 && antennas(iq[1]) == 1 && antennas(iq[2]) == 2 &&
                           antennas(iq[3]) == 2,
                       "bin 100: jobs from B before it goes down, from A while B is down, from B as it is "
                       "enabled in mid-burst, and from B after");
            const auto ais = in.records(1, 1);
            in.require(ais.size() == 1 && antennas(ais[0]) == 2,
                       "bin 120: one job, from B alone, while A waits for a whole slot");
        } else if (c.name == "one_down") {
            const auto iq = in.records(0, 2), end = in.records(0, 3);
            bool from_b = false;
            for (const JobRecord& r : c.expect) from_b |= (antennas(r.word) & 2) != 0;
            in.require(iq.size() == 2 && antennas(iq[0]) == 1 && antennas(iq[1]) == 1 && end.size() == 2,
                       "bin 100: one job from A and one end record for each burst with B down since the reset");
            in.require(!from_b, "no record names B");
        } else if (c.name == "vde") {
            const auto iq = in.records(4, 2), end = in.records(4, 3);
            in.require(iq.size() == 1 && ((iq[0] >> 34) & 3) == 3 && end.size() == 1,
                       "one job of the four-entry group and one end record");
            bool other = false;
            for (const JobRecord& r : c.expect) other |= ((r.word >> 56) & 15) != 4;
            in.require(!other, "no record from another entry");
        } else if (c.name == "peak_window") {
            const auto at85 = in.records(0, 1), at87 = in.records(1, 1), at89 = in.records(2, 1);
            in.require(at85.size() == 1 && !((at85[0] >> 33) & 1), "bin 85: the energy job alone");
            in.require(at87.size() == 2 && ((at87[1] >> 33) & 1),
                       "bin 87: the energy job and one opened by the peak, " + std::to_string(at87.size()) + " opened");
            in.require(at89.size() == 1 && !((at89[0] >> 33) & 1), "bin 89: the energy job alone, the group never low");
        } else if (c.name == "copies") {
            const auto iq = in.records(0, 2), end = in.records(0, 3);
            in.require(iq.size() == 2 && end.size() == 2,
                       "one job and one end record for the bursts after power-on and after the det reset, none at the top threshold");
        } else if (c.name.rfind("first_floors", 0) == 0) {
            // jobs that start within a burst, which lasts about 1,270 frames;
            // a rise on noise after the hold-off is not counted
            const uint64_t from[3] = {300, 450, 600};
            const char* what[3] = {"bin 79, both antennas", "bin 81, antenna A alone", "bin 83, both antennas"};
            for (int e = 0; e < 3; ++e) {
                int inside = 0;
                for (uint64_t w : in.records(e, 1)) {
                    const int64_t start = int64_t((start16(w) - TAG_OFFSET) & 0xFFFF) - 16;
                    inside += start >= int64_t(from[e]) - 50 && start < int64_t(from[e]) + 1280;
                }
                in.require(inside == 1, std::string("one AIS job for the burst on ") + what[e] + ", " +
                                            std::to_string(inside) + " opened");
            }
        } else if (c.name == "data_peaks") {
            // a peak event more than 64 frames after a job's start, inside
            // its hold-off, shows that the data gave the peaks the rule is for
            auto later_peak = [&c](int e, uint64_t start, uint64_t open) {
                for (const auto& p : c.peak_events)
                    if (p.entry == e && p.start > start + 64 && p.frame > open && p.frame <= open + 1200) return true;
                return false;
            };
            auto first_peak = [&c](int e, uint64_t from) {
                for (const auto& p : c.peak_events)
                    if (p.entry == e && p.frame >= from) return &p;
                return static_cast<const rxref::BurstRef::PeakEvent*>(nullptr);
            };
            const char* what[2] = {"bin 79, both antennas", "bin 300, antenna A alone"};
            for (int e = 0; e < 2; ++e) {
                const auto jobs = in.records(e, 1);
                const auto* first = first_peak(e, 0);
                in.require(jobs.size() == 1 && ((jobs[0] >> 33) & 1),
                           std::string("one AIS job, opened by a peak, for the burst on ") + what[e] + ", " +
                               std::to_string(jobs.size()) + " opened");
                in.require(first && later_peak(e, first->start, first->frame),
                           std::string("a data peak more than 64 frames after the job's start on ") + what[e]);
            }
            const auto at85 = in.records(2, 1);
            in.require(at85.size() == 2 && !((at85[0] >> 33) & 1) && ((at85[1] >> 33) & 1),
                       "bin 85: a job by energy for the strong burst, and one by its training peak for the weak "
                       "burst inside the hold-off, " + std::to_string(at85.size()) + " opened");
            const auto* weak = first_peak(2, LEAD + 1170);
            const uint64_t strong_open = at85.empty() ? 0 : ((start16(at85[0]) - TAG_OFFSET) & 0xFFFF) + 8;
            in.require(weak && weak->frame <= strong_open + 1200,
                       "bin 85: the weak burst's training peak inside the strong burst's hold-off");
            in.require(weak && later_peak(2, weak->start, weak->frame),
                       "bin 85: a data peak of the weak burst more than 64 frames after its job's start");
        } else if (c.name.rfind("dip_", 0) == 0) {
            // one frame below would have let this peak open a second job
            bool dipped = false;
            for (const auto& p : c.late_peaks) dipped |= p.entry == 0 && p.dipped;
            const auto jobs = in.records(0, 1);
            in.require(!jobs.empty() && !((jobs[0] >> 33) & 1),
                       "the burst lifts the group and opens its job by energy");
            in.require(dipped,
                       "a data peak inside the hold-off after the group dipped below on every enabled antenna");
        } else if (c.name == "hold_inside" || c.name == "hold_outside") {
            const bool inside = c.name == "hold_inside";
            const uint64_t second = LEAD + (inside ? 1685 : 1715);
            const auto jobs = in.records(0, 1);
            auto stream = [](uint64_t w) { return uint64_t((start16(w) - TAG_OFFSET) & 0xFFFF); };
            const uint64_t opened = c.expect.empty() ? 0 : c.expect[0].frame - rxref::BurstRef::WRITE_DELAY;
            bool rise = false;
            for (const auto& r : c.rise_events) rise |= r.entry == 0;
            in.require(!jobs.empty() && ((jobs[0] >> 33) & 1) &&
                           std::abs(int64_t(stream(jobs[0])) - int64_t(LEAD + 500)) < 20,
                       "the weak burst opens a job by its peak");
            in.require(!rise, "neither burst lifts the group");
            if (inside) {
                bool held = false;
                for (const auto& p : c.late_peaks)
                    held |= p.entry == 0 && !p.opens && std::abs(int64_t(p.start) - int64_t(second)) < 20 &&
                            p.start <= opened + 990;
                in.require(jobs.size() == 1 && held,
                           "the second burst's training peak, its start at most 990 frames after the opening, "
                           "is held off");
            } else {
                in.require(jobs.size() == 2 && ((jobs[1] >> 33) & 1) &&
                               std::abs(int64_t(stream(jobs[1])) - int64_t(second)) < 20 &&
                               stream(jobs[1]) > opened + 990,
                           "the second burst, starting more than 990 frames after the opening, opens a job by its "
                           "peak");
            }
        } else if (c.name.rfind("quiet_", 0) == 0) {
            const auto jobs = in.records(0, 1);
            std::vector<uint64_t> opened;
            for (const JobRecord& r : c.expect)
                if (((r.word >> 54) & 3) == 1) opened.push_back(r.frame - rxref::BurstRef::WRITE_DELAY - LEAD);
            const int64_t start = jobs.empty() ? -1 : int64_t((start16(jobs[0]) - TAG_OFFSET) & 0xFFFF) - int64_t(LEAD);
            in.require(!jobs.empty() && ((jobs[0] >> 33) & 1) && std::abs(start - 257) <= 4 && opened[0] == 467,
                       "the weak pulse's training peak opens the first job in frame 467");
            const uint64_t lifted = c.name == "quiet_reached" ? 767 : c.name == "quiet_never" ? 567 : 832;
            uint64_t first_rise = 0;
            for (const auto& r : c.rise_events)
                if (r.entry == 0 && r.frame >= LEAD + 467 && !first_rise) first_rise = r.frame - LEAD;
            in.require(first_rise >= lifted && first_rise <= lifted + 8,
                       "the group first rises after the opening at frame " + std::to_string(first_rise) +
                           ", expected " + std::to_string(lifted) + " to " + std::to_string(lifted + 8));
            const rxref::BurstRef::HeldRise* held = nullptr;
            for (const auto& r : c.held_rises)
                if (r.entry == 0 && r.frame - LEAD == first_rise && !held) held = &r;
            in.require(held != nullptr, "that rise is inside the hold-off of the first job");
            if (c.name == "quiet_reached") {
                in.require(held && held->opens && held->quiet == 3, "both antennas quiet at the rise, which opens a job");
                in.require(jobs.size() == 2 && !((jobs[1] >> 33) & 1) && antennas(jobs[1]) == 3,
                           "a second job, opened by the rise on both antennas");
            } else if (c.name == "quiet_never") {
                in.require(held && !held->opens && held->quiet == 0, "neither antenna quiet at the rise");
                in.require(jobs.size() == 1, "no second job");
            } else {
                in.require(held && held->antenna == 0 && !held->opens && held->quiet == 2,
                           "the rise is on A, never quiet, with B quiet");
                in.require(jobs.size() == 1 && antennas(jobs[0]) == 2, "one job, from B alone");
            }
        } else if (c.name == "below_rise") {
            const auto jobs = in.records(0, 1);
            auto stream = [](uint64_t w) { return uint64_t((start16(w) - TAG_OFFSET) & 0xFFFF); };
            bool early_rise = false;
            for (const auto& r : c.rise_events) early_rise |= r.entry == 0 && r.frame < LEAD + 767;
            in.require(!jobs.empty() && ((jobs[0] >> 33) & 1) &&
                           std::abs(int64_t(stream(jobs[0])) - int64_t(LEAD + 257)) < 20,
                       "the training phases open a job by their peak");
            in.require(!early_rise, "the group is never high before the pulse");
            const uint64_t opened = c.expect.empty() ? 0 : c.expect[0].frame - rxref::BurstRef::WRITE_DELAY;
            const uint64_t second = c.expect.size() < 2 ? 0 : c.expect[1].frame - rxref::BurstRef::WRITE_DELAY;
            in.require(jobs.size() == 2 && !((jobs[1] >> 33) & 1) &&
                           std::abs(int64_t(stream(jobs[1])) - int64_t(LEAD + 762)) < 20 && second > opened &&
                           second <= opened + 1200,
                       "the pulse opens a second job by its rise, inside the first job's hold-off");
        } else if (c.name == "rise_at_floors") {
            const uint64_t floors = 16 + 1333;
            const auto jobs = in.records(0, 1);
            const uint64_t opened = c.expect.empty() ? 0 : c.expect[0].frame - rxref::BurstRef::WRITE_DELAY;
            bool early_rise = false, rise_at_floors = false;
            for (const auto& r : c.rise_events) {
                if (r.entry != 0) continue;
                early_rise |= r.frame < floors;
                rise_at_floors |= r.frame == floors && r.frame <= opened + 1200;
            }
            in.require(jobs.size() == 1 && ((jobs[0] >> 33) & 1) && opened < floors,
                       "one job, opened by the burst's peak before the first floors");
            in.require(!early_rise && rise_at_floors,
                       "the group rises first at the first floors, inside the hold-off");
        } else if (c.name == "floor_blocks") {
            // the least of every clean sliding sum, which the block sets
            uint64_t sliding = UINT64_MAX;
            for (uint64_t f = 16 + 7; f < 16 + 1333; ++f) {
                uint64_t e = 0;
                for (uint64_t k = f - 7; k <= f; ++k) {
                    const int64_t i = c.bins[0][k][100].i, q = c.bins[0][k][100].q;
                    e += uint64_t(i * i + q * q);
                }
                sliding = std::min(sliding, e);
            }
            const uint64_t h = c.floors_a[16 + 1333][0];
            const auto floors = c.job_floors.find(0);
            in.require(floors != c.job_floors.end() && rxref::f16(h >> 3) == floors->second[0],
                       "H of A in the reference is the larger of the two interleaved leasts");
            in.require(4 * sliding < h, "the low block's sum lies far below that floor");
            const auto jobs = in.records(0, 1);
            in.require(jobs.size() == 1 && !((jobs[0] >> 33) & 1) &&
                           std::abs(int64_t((start16(jobs[0]) - TAG_OFFSET) & 0xFFFF) - int64_t(16 + 1500)) < 20,
                       "one job, opened by the pulse's rise");
        } else if (c.name == "corr_at") {
            bool peak = false;
            for (int e = 0; e < 3; ++e)
                for (uint64_t w : in.records(e, 1)) peak |= (w >> 33) & 1;
            in.require(peak, "a peak at a threshold equal to the largest |corr|");
        } else if (c.name == "corr_above") {
            in.require(c.expect.empty(), "no peak at a threshold above the largest |corr|");
        } else if (c.name == "full_load") {
            // RX-1: the floors do not climb under load
            const uint64_t early = c.floors_a[LEAD + 40 + 1240 + 10][0], late = c.floors_a[c.frames - 1][0];
            in.require(early > 0 && late < 2 * early, "H of entry 0 stays within twice its unloaded value");
            for (int e = 0; e < 16; ++e)
                in.require(in.records(e, e % 2 ? 2 : 1).size() == 6, "a job for every burst of entry " + std::to_string(e));
            in.require(c.expect_drops >= 8, "the full FIFO drops jobs");
        }
    }

    if (args.number("model_check", 0)) {
        long differences = 0;
        for (const Case& c : cases) differences += model_check(c, h.bad_expect == 1);
        if (differences) {
            printf("FAIL model check: %ld records differ between the test reference and the bit-exact model\n",
                   differences);
            return 1;
        }
        printf("PASS model check: the test reference and the bit-exact detector agree on %zu cases\n", cases.size());
        return 0;
    }

    for (Case& c : cases) h.run(c);

    if (h.failures.count) {
        printf("FAIL burst: %ld errors\n", h.failures.count);
        return 1;
    }
    printf("PASS burst: %zu cases, every job record equal to the detector rules\n", cases.size());
    return 0;
}
