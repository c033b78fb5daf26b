#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <string>
#include <vector>

#include "rx_ref.h"

namespace rxref {

constexpr int TEMPLATE_POINTS = 167;

inline bool load_template(const std::string& path, std::vector<int>* t) {
    std::ifstream in(path);
    std::string line;
    t->clear();
    while (std::getline(in, line)) {
        if (line.empty() || line.rfind("//", 0) == 0) continue;
        if (line == "1") t->push_back(1);
        else if (line == "0") t->push_back(-1);
        else return false;
    }
    return int(t->size()) == TEMPLATE_POINTS;
}

struct JobRecord {
    uint64_t word = 0;
    uint64_t frame = 0;       // frame whose words the detector was taking when it wrote the record
    bool dropped = false;
};

// Where the text leaves a choice, the detector below reads it as follows:
// * after a dsp reset each antenna counts as coming back, so it opens no job
//   before the end of its first whole slot, and the slot in which the first
//   word arrives is not whole; floor periods end 1333, 2666 and so on frames
//   after the first frame in which either antenna is up, and the first is
//   whole when the antenna stays up;
// * only an eight-frame sum whose words all have s < 14 enters a least E,
//   and the words before the dsp reset do not count among them, so the
//   first such sum ends seven frames after the first frame up;
// * the two leasts of a stream take the sums that end in frames 7 and 15
//   mod 16 of the frame tag, and both restart at every period end whether
//   the antenna was up or not;
// * a group is below on an antenna while the antenna is enabled, every
//   stream of the group there has a floor and the group is not high there;
//   it has been low there since the opening once it was below in 32 frames
//   in a row after the opening frame, the first of them after a frame from
//   the opening on in which the group was high on either antenna;
// * a map change resets the group state kept under the entry and under the
//   head of its group in the new map, after the floor update of the frame;
// * a job is written in frame open + 6 before the events of that frame, and
//   an event joins it only until then;
// * an end record carries zero floors, as the bit-exact model writes it, and
//   a fall seen before its job is written gives its end record right after
//   that job;
// * the hold-off of a type 1 group covers events in frames open + 1 .. open + 1200,
//   and an antenna counts as low since the opening from a frame after it;
//   only the antennas enabled in the peak's frame must have been low;
// * a rise inside the hold-off looks at the frames from the opening to the
//   one before its own, where the group must never have been high on either
//   antenna, and its own antenna must have been quiet: below the fall
//   threshold, enabled and with every floor set, in 32 frames in a row after
//   the opening frame; once quiet, the antenna stays so until the next
//   opening;
// * the low count for a peak starts afresh with the first frame after a high
//   one, whatever the quiet count held;
// * a peak at frame f is an event of frame f + 1, where it is decided;
// * the floors in a job record are those at its write;
// * a notice that arrives before the detector's work on frame f is taken in
//   the group's step of frame f, after the write of the job opened six
//   frames before and before the events; the latest job has been written
//   once the group has a job open and none pending, and a notice kept under
//   an entry that heads no group stays kept;
// * a peak that the hold-off keeps replaces the kept peak, and one of the
//   same step with the same start adds its antenna to it.
class BurstRef {
public:
    static constexpr int WRITE_DELAY = 6;
    static constexpr int HOLD_OFF = 1200;
    static constexpr uint64_t PEAK_AFTER = 64;
    static constexpr int PEAK_QUIET = 32;
    static constexpr int LOW_FRAMES = 32;
    static constexpr int RISE_START = 8;
    static constexpr uint64_t FLOOR_PERIOD = 1333;
    static constexpr int PEAK_START = 209;

    Map map{};
    uint32_t energy_threshold = 0x2000;
    uint32_t correlation_threshold = 0x78;
    uint64_t tag_offset = 0;      // frame tag of frame f is f + tag_offset
    std::vector<int> pattern;

    uint64_t drops = 0;
    long peaks_seen = 0, rises_seen = 0, falls_seen = 0;
    int64_t max_corr = 0;

    // peaks that became events, for a case to show what its streams held
    struct PeakEvent {
        int entry, antenna;
        uint64_t frame, start;
    };
    std::vector<PeakEvent> peak_events;

    // Peaks inside the hold-off and more than 64 frames after the job's
    // start, whether they open a job or not. dipped marks one after the group
    // had been below, following a high frame, on every enabled antenna since
    // the opening, which a single frame below would count as low.
    struct LatePeak {
        int entry, antenna;
        uint64_t frame, start, job_start, opened;
        bool dipped, opens;
    };
    std::vector<LatePeak> late_peaks;

    // rises on a group that has floors, for a case to show when it was lifted
    struct RiseEvent {
        int entry, antenna;
        uint64_t frame;
    };
    std::vector<RiseEvent> rise_events;

    // Rises inside the hold-off, whether they open a job or not, with the
    // antennas quiet since the opening (bit 0 A, bit 1 B)
    struct HeldRise {
        int entry, antenna;
        uint64_t frame, opened;
        bool opens;
        int quiet;
    };
    std::vector<HeldRise> held_rises;

    // corr[f] of every type 1 stream, for a probe of the correlator
    bool keep_corr = false;
    std::vector<std::array<std::array<int, 2>, 16>> corr_trace;

    // An end notice as the queue gives it, low 16 bits of the frame tags
    void notice(int head, uint16_t start, uint16_t end) {
        Kept& k = kept_[head & 15];
        if (k.valid && int16_t(uint16_t(k.start - start)) > 0) return;
        k.valid = true;
        k.start = start;
        k.end = end;
    }

    // Notices taken, matched or discarded, for a case to show what happened
    struct NoticeTaken {
        int head;
        uint64_t frame;
        uint16_t start, end;
        bool matched;
        bool opened;      // the kept peak opened a job
    };
    std::vector<NoticeTaken> notices_taken;

    void reset() {
        for (auto& k : kept_) k = Kept();
        notices_taken.clear();
        for (auto& pair : stream_)
            for (auto& s : pair) s = Stream();
        for (auto& a : antenna_) a = Antenna();
        for (auto& g : group_) g = Group();
        first_ = true;
        period_started_ = false;
        period_first_ = 0;
        drops = 0;
        corr_trace.clear();
        peak_events.clear();
        late_peaks.clear();
        rise_events.clear();
        held_rises.clear();
    }

    // H of entry e, antenna a, an eight-frame sum (0 while unset)
    uint64_t floor(int e, int a) const { return stream_[e][a].h; }

    // One frame: the ring words and channel samples of the 16 entries of both
    // antennas, whether a slot starts at this frame, and whether the FIFO is
    // full while its records are written. Records written go to out.
    void frame(uint64_t f, const std::array<std::array<uint64_t, 16>, 2>& word,
               const std::array<std::array<std::pair<int, int>, 16>, 2>& sample, bool slot_start, bool full,
               std::vector<JobRecord>* out, uint16_t changed = 0) {
        std::array<int, 16> head, size;
        groups_of(map, &head, &size);

        // FLOOR PERIOD END
        // Periods count from the first frame in which either antenna is up.
        if (!period_started_ && ((((word[0][0] >> 32) & 15) != 15) || (((word[1][0] >> 32) & 15) != 15))) {
            period_started_ = true;
            period_first_ = f;
            for (int a = 0; a < 2; ++a) {
                antenna_[a].period_up = true;
                for (int e = 0; e < 16; ++e) stream_[e][a].clear_leasts();
            }
        }
        if (period_started_ && f > period_first_ && (f - period_first_) % FLOOR_PERIOD == 0) {
            for (int a = 0; a < 2; ++a) {
                if (antenna_[a].period_up)
                    for (int e = 0; e < 16; ++e) {
                        Stream& s = stream_[e][a];
                        if (!s.min_valid[0] || !s.min_valid[1]) continue;
                        const uint64_t m = std::max(s.min_e[0], s.min_e[1]);
                        if (!s.h_set) {
                            s.h = m;
                            s.h_set = true;
                        } else {
                            const int64_t d = int64_t(m) - int64_t(s.h);
                            s.h = uint64_t(int64_t(s.h) + (d < 0 ? (d >> 2) : ((d + 63) >> 6)));
                        }
                    }
                antenna_[a].period_up = true;
                for (int e = 0; e < 16; ++e) stream_[e][a].clear_leasts();
            }
        }

        // SLOT END
        if (slot_start) {
            for (int a = 0; a < 2; ++a) {
                Antenna& ant = antenna_[a];
                if (!first_ && ant.slot_seen && ant.slot_up && ant.whole_slots < 2) ++ant.whole_slots;
                ant.slot_seen = true;
                ant.slot_up = true;
            }
        }
        first_ = false;

        // MAP CHANGES
        for (int e = 0; e < 16; ++e) {
            if (!((changed >> e) & 1)) continue;
            for (int a = 0; a < 2; ++a) {
                stream_[e][a].h = 0;
                stream_[e][a].h_set = false;
            }
            group_[e] = Group();
            if (head[e] >= 0) group_[head[e]] = Group();
        }

        // POWER
        // Block 0 ends in frame 7 mod 16 and block 1 in frame 15.
        const uint64_t phase = (f + tag_offset) % 16;
        const int block = phase == 7 ? 0 : phase == 15 ? 1 : -1;
        bool up[2];
        for (int a = 0; a < 2; ++a) {
            up[a] = ((word[a][0] >> 32) & 15) != 15;
            if (!up[a]) {
                antenna_[a].slot_up = false;
                antenna_[a].period_up = false;
                antenna_[a].whole_slots = 0;
            }
            for (int e = 0; e < 16; ++e) {
                Stream& s = stream_[e][a];
                const int64_t i = sample[a][e].first, q = sample[a][e].second;
                const bool zero = ((word[a][e] >> 32) & 15) >= 14;
                const uint64_t p = zero ? 0 : uint64_t(i * i) + uint64_t(q * q);
                s.e = s.e + p - s.p[s.n % 8];
                s.p[s.n % 8] = p;
                ++s.n;
                s.clean = zero ? 0 : std::min(s.clean + 1, 8);
                if (s.clean < 8 || block < 0) continue;
                if (!s.min_valid[block] || s.e < s.min_e[block]) s.min_e[block] = s.e;
                s.min_valid[block] = true;
            }
        }
        bool enabled[2];
        for (int a = 0; a < 2; ++a) enabled[a] = up[a] && antenna_[a].whole_slots >= 1;

        // CORRELATION
        struct Event {
            int antenna;
            bool peak;
            uint64_t start;
        };
        std::array<std::vector<Event>, 16> events;
        if (keep_corr) corr_trace.emplace_back();
        for (int e = 0; e < 16; ++e) {
            if (head[e] != e || map[e].type != 1) continue;
            for (int a = 0; a < 2; ++a) {
                Stream& s = stream_[e][a];
                const RingWord w = RingWord::unpack(word[a][e]);
                const int64_t mi = w.s >= 14 ? 0 : w.i, mq = w.s >= 14 ? 0 : w.q;
                const int64_t pi = s.mi[(s.cn + 1) % 6], pq = s.mq[(s.cn + 1) % 6];   // f - 5
                s.mi[s.cn % 6] = mi;
                s.mq[s.cn % 6] = mq;
                ++s.cn;
                const int c = (mq * pi - mi * pq) >= 0 ? 1 : -1;
                s.c[s.ck % TEMPLATE_POINTS] = c;
                ++s.ck;
                int corr = 0;
                for (int k = 0; k < TEMPLATE_POINTS; ++k) corr += pattern[k] * s.c[(s.ck + k) % TEMPLATE_POINTS];
                if (keep_corr) corr_trace.back()[e][a] = corr;
                const int now = std::abs(corr);
                max_corr = std::max<int64_t>(max_corr, now);
                // decide frame f - 1
                if (s.corr_count >= 2) {
                    const int mid = s.corr1, before = s.corr2;
                    const uint64_t pf = f - 1;
                    if (uint32_t(mid) >= correlation_threshold && mid >= before && mid > now &&
                        (!s.peaked || pf - s.last_peak > uint64_t(PEAK_QUIET))) {
                        s.peaked = true;
                        s.last_peak = pf;
                        ++peaks_seen;
                        if (enabled[a]) {
                            events[e].push_back({a, true, pf - PEAK_START});
                            peak_events.push_back({e, a, f, pf - PEAK_START});
                        }
                    }
                }
                s.corr2 = s.corr1;
                s.corr1 = now;
                ++s.corr_count;
            }
        }

        // ENERGY
        for (int e = 0; e < 16; ++e) {
            if (head[e] != e) continue;
            Group& g = group_[e];
            bool high[2], low[2], quiet[2];
            for (int a = 0; a < 2; ++a) {
                uint64_t p = 0, h = 0;
                bool unset = false;
                for (int k = e; k < e + size[e]; ++k) {
                    p += stream_[k][a].e;
                    h += stream_[k][a].h;
                    unset |= !stream_[k][a].h_set;
                }
                // an antenna not enabled, or a stream without a floor, is
                // neither high nor low
                if (!enabled[a] || unset) {
                    high[a] = low[a] = quiet[a] = false;
                    continue;
                }
                // H is an eight-frame sum: high from 256 P >= F T, low again at 512 P < F T
                const unsigned __int128 power = (unsigned __int128)p * 256;
                const unsigned __int128 floor = (unsigned __int128)h * energy_threshold;
                high[a] = p > 0 && (g.high[a] ? !(power * 2 < floor) : power >= floor);
                low[a] = !high[a];
                quiet[a] = power * 2 < floor;
            }
            for (int a = 0; a < 2; ++a) g.quiet_now[a] = quiet[a];
            const bool any = high[0] || high[1];
            std::vector<Event> rises;
            for (int a = 0; a < 2; ++a)
                if (enabled[a] && high[a] && !g.high[a]) {
                    ++rises_seen;
                    rises.push_back({a, false, f - RISE_START});
                    rise_events.push_back({e, a, f});
                }
            events[e].insert(events[e].begin(), rises.begin(), rises.end());
            g.fall = g.any && !any;
            // Below counts only once the group has been high since the
            // opening, because a burst that never lifts it is never seen to
            // end, and low only after 32 such frames in a row, because a
            // burst near the threshold dips below it in mid-burst.
            for (int a = 0; a < 2; ++a) {
                const bool below = g.opened && f > g.open_frame && low[a] && g.high_since;
                g.below_run[a] = below ? std::min(g.below_run[a] + 1, LOW_FRAMES) : 0;
                if (g.below_run[a] == LOW_FRAMES) g.low_since[a] = true;
                if (below) g.dipped[a] = true;
            }
            if (g.opened && f > g.open_frame && any) g.high_since = true;
            g.low_enabled = (g.low_since[0] || !enabled[0]) && (g.low_since[1] || !enabled[1]);
            g.dipped_enabled = (g.dipped[0] || !enabled[0]) && (g.dipped[1] || !enabled[1]);
            g.any_before = g.any;
            g.high[0] = high[0];
            g.high[1] = high[1];
            g.any = any;
            if (g.fall) ++falls_seen;
        }

        // JOBS
        for (int e = 0; e < 16; ++e) {
            if (head[e] != e) continue;
            Group& g = group_[e];
            const int type = map[e].type;
            if (g.pending && f >= g.open_frame + WRITE_DELAY) {
                g.pending = false;
                emit(job_word(e, type == 1 ? 1 : 2, g.antennas, uint32_t(g.start + tag_offset), size[e], g.peak,
                              f16(stream_[e][0].h >> 3), f16(stream_[e][1].h >> 3)),
                     f, full, out);
                if (type == 2) {
                    g.iq_open = true;
                    if (g.end_waiting) {
                        g.end_waiting = false;
                        g.iq_open = false;
                        emit(job_word(e, 3, 0, uint32_t(g.end_frame + tag_offset), size[e], false, 0, 0), f, full, out);
                    }
                }
            }
            // END NOTICE
            if (kept_[e].valid) {
                const Kept k = kept_[e];
                kept_[e] = Kept();
                const bool written = g.opened && !g.pending;
                const bool matched = type == 1 && written && uint16_t(g.start + tag_offset) == k.start;
                bool opened = false;
                if (matched) {
                    g.x_held = true;
                    g.x = k.end;
                    if (g.kept_peak && after(g.kept_start, k.end)) {
                        open(&g, f, g.kept_start, g.kept_antennas, true);
                        opened = true;
                    }
                }
                notices_taken.push_back({e, f, k.start, k.end, matched, opened});
            }

            for (const Event& ev : events[e]) {
                if (g.pending) {
                    g.antennas |= 1 << ev.antenna;
                    continue;
                }
                // inside the hold-off only a peak of a burst that energy
                // missed, or a rise after a job that never lifted the group,
                // opens a job
                const bool holding = type == 1 && g.opened && f - g.open_frame <= uint64_t(HOLD_OFF);
                const bool late = ev.peak && ev.start > g.start + PEAK_AFTER;
                const bool unlifted = !ev.peak && !g.lifted && g.quiet[ev.antenna];
                const bool ended = ev.peak && g.x_held && after(ev.start, g.x);
                if (holding && late)
                    late_peaks.push_back({e, ev.antenna, f, ev.start, g.start, g.open_frame, g.dipped_enabled,
                                          g.low_enabled});
                if (holding && !ev.peak) held_rises.push_back({e, ev.antenna, f, g.open_frame, unlifted, int(g.quiet[0]) | int(g.quiet[1]) << 1});
                if (holding && !(late && g.low_enabled) && !unlifted && !ended) {
                    if (ev.peak) {
                        if (g.kept_peak && g.kept_frame == f && g.kept_start == ev.start) {
                            g.kept_antennas |= 1 << ev.antenna;
                        } else {
                            g.kept_peak = true;
                            g.kept_frame = f;
                            g.kept_start = ev.start;
                            g.kept_antennas = 1 << ev.antenna;
                        }
                    }
                    continue;
                }
                if (type == 2 && (g.any_before || g.iq_open)) continue;
                open(&g, f, ev.start, 1 << ev.antenna, ev.peak);
            }
            // the rise exception reads the frames before the event's own
            if (g.opened) {
                if (f > g.open_frame && !g.lifted)
                    for (int a = 0; a < 2; ++a) {
                        g.quiet_run[a] = g.quiet_now[a] ? std::min(g.quiet_run[a] + 1, LOW_FRAMES) : 0;
                        if (g.quiet_run[a] == LOW_FRAMES) g.quiet[a] = true;
                    }
                g.lifted |= g.any;
            }
            if (type == 2 && g.fall) {
                if (g.iq_open) {
                    g.iq_open = false;
                    emit(job_word(e, 3, 0, uint32_t(f + tag_offset), size[e], false, 0, 0), f, full, out);
                } else if (g.pending) {
                    g.end_waiting = true;
                    g.end_frame = f;
                }
            }
        }
    }

private:
    // s after x as a 16-bit two's complement difference of the tags
    bool after(uint64_t s, uint16_t x) const { return int16_t(uint16_t(uint16_t(s + tag_offset) - x)) > 0; }

    struct Stream {
        uint64_t p[8] = {0, 0, 0, 0, 0, 0, 0, 0};
        uint64_t n = 0;
        uint64_t e = 0;
        uint64_t min_e[2] = {0, 0};           // least E of the blocks ending in frames 7 and 15 mod 16
        bool min_valid[2] = {false, false};
        int clean = 0;            // words with s < 14 in a row, up to 8
        uint64_t h = 0;
        bool h_set = false;
        int64_t mi[6] = {0, 0, 0, 0, 0, 0}, mq[6] = {0, 0, 0, 0, 0, 0};
        uint64_t cn = 0;
        int c[TEMPLATE_POINTS];
        uint64_t ck = 0;
        int corr1 = 0, corr2 = 0;
        uint64_t corr_count = 0;
        bool peaked = false;
        uint64_t last_peak = 0;
        Stream() {
            for (int& v : c) v = 1;
        }
        void clear_leasts() { min_valid[0] = min_valid[1] = false; }
    };
    struct Antenna {
        bool slot_seen = false;
        bool slot_up = true;
        bool period_up = true;
        int whole_slots = 0;
    };
    struct Group {
        bool high[2] = {false, false};
        bool any = false, any_before = false, fall = false;
        bool opened = false, pending = false, iq_open = false, end_waiting = false, peak = false;
        bool high_since = false;              // high on either antenna from the opening frame on
        int below_run[2] = {0, 0};            // frames in a row below on that antenna, up to 32
        bool low_since[2] = {false, false};   // low on that antenna since the opening
        bool low_enabled = false;             // low since the opening on every enabled antenna
        bool dipped[2] = {false, false};      // below on that antenna in some frame since the opening
        bool dipped_enabled = false;
        bool lifted = false;                  // high on either antenna from the opening to the last frame
        bool quiet_now[2] = {false, false};   // below the fall threshold on that antenna in this frame
        int quiet_run[2] = {0, 0};            // such frames in a row after the opening, up to 32
        bool quiet[2] = {false, false};       // quiet on that antenna from the opening to the last frame
        uint64_t open_frame = 0, start = 0, end_frame = 0;
        int antennas = 0;
        bool x_held = false;                  // end frame of the latest job from its notice
        uint16_t x = 0;
        bool kept_peak = false;               // latest peak the hold-off kept from opening a job
        uint64_t kept_start = 0, kept_frame = 0;
        int kept_antennas = 0;
    };

    struct Kept {
        bool valid = false;
        uint16_t start = 0, end = 0;
    };

    void open(Group* g, uint64_t f, uint64_t start, int antennas, bool peak) {
        g->opened = true;
        g->low_since[0] = g->low_since[1] = false;
        g->below_run[0] = g->below_run[1] = 0;
        g->dipped[0] = g->dipped[1] = false;
        g->high_since = g->any;
        g->lifted = false;
        g->quiet_run[0] = g->quiet_run[1] = 0;
        g->quiet[0] = g->quiet[1] = false;
        g->pending = true;
        g->open_frame = f;
        g->antennas = antennas;
        g->start = start;
        g->peak = peak;
        g->x_held = false;
        g->kept_peak = false;
    }

    void emit(uint64_t word, uint64_t f, bool full, std::vector<JobRecord>* out) {
        JobRecord r;
        r.word = word;
        r.frame = f;
        r.dropped = full;
        if (full) ++drops;
        out->push_back(r);
    }

    std::array<std::array<Stream, 2>, 16> stream_;
    std::array<Antenna, 2> antenna_;
    std::array<Group, 16> group_;
    std::array<Kept, 16> kept_;
    bool first_ = true;
    bool period_started_ = false;
    uint64_t period_first_ = 0;
};

}  // namespace rxref
