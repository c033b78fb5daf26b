#include <algorithm>

#include "rx.h"

namespace osier {
namespace rx {

namespace {

constexpr int TEMPLATE_LENGTH = 167;
constexpr int PEAK_HOLD = 32;
constexpr int JOIN_FRAMES = 6;
constexpr int BURST_FRAMES = 1200;
constexpr uint64_t FLOOR_PERIOD = 1333;
constexpr int PEAK_AFTER = 64;
constexpr int LOW_FRAMES = 32;
constexpr int RISE_LEAD = 8;
constexpr int PEAK_LEAD = 209;

int template_sum() {
    int sum = 0;
    for (int k = 0; k < TEMPLATE_LENGTH; ++k) sum += rx_tables::TEMPLATE[k];
    return sum;
}

int mantissa(const RingWord& w, bool quadrature) {
    if (w.s >= SHIFT_MARK) return 0;
    return quadrature ? w.q : w.i;
}

int64_t magnitude(int v) { return v < 0 ? -int64_t(v) : int64_t(v); }

// s lies after x in 16-bit frame numbers
bool after(int64_t s, uint16_t x) { return int16_t(uint16_t(uint64_t(s) - x)) > 0; }

}  // namespace

void BurstDetector::reset() {
    const int start = template_sum();
    for (Stream& s : streams_) {
        s = Stream();
        s.signs.fill(1);
        for (RingWord& w : s.words) w = RingWord{0, 0, 0};
        s.corr[0] = s.corr[1] = s.corr[2] = start;
    }
    for (Antenna& a : antennas_) a = Antenna();
    for (GroupState& g : groups_) g = GroupState();
    notice_kept_.fill(false);
    anchored_ = false;
    anchor_ = 0;
    started_ = true;
}

void BurstDetector::notice(const EndNotice& n) {
    if (!started_) reset();
    const size_t head = size_t(n.head & (ENTRIES - 1));
    if (notice_kept_[head] && int16_t(uint16_t(notices_[head].start - n.start)) > 0) return;
    notices_[head] = n;
    notice_kept_[head] = true;
}

void BurstDetector::close_slot() {
    for (int a = 0; a < 2; ++a) {
        Antenna& ant = antennas_[a];
        if (ant.slot_up && ant.waiting) {
            ant.waiting = false;
            ant.enabled = true;
        }
    }
}

void BurstDetector::close_period() {
    for (int a = 0; a < 2; ++a) {
        Antenna& ant = antennas_[a];
        if (!ant.period_up) continue;
        for (int e = 0; e < ENTRIES; ++e) {
            Stream& s = streams_[2 * e + a];
            if (!s.least_set[0] || !s.least_set[1]) continue;
            const int64_t m = int64_t(std::max(s.least[0], s.least[1]));
            if (!s.floor_set) {
                s.floor = uint64_t(m);
                s.floor_set = true;
            } else {
                const int64_t d = m - int64_t(s.floor);
                s.floor = uint64_t(int64_t(s.floor) + (d < 0 ? (d >> 2) : ((d + 63) >> 6)));
            }
        }
    }
}

uint64_t BurstDetector::job_word(int head, const GroupState& g, int kind, uint64_t frame) const {
    JobRecord r;
    r.entry = head;
    r.kind = kind;
    r.start = uint32_t(frame & 0xFFFF);
    r.size_less_one = g.size - 1;
    if (kind != JOB_END) {
        r.antennas = g.antennas;
        r.peak = g.peak;
        r.floor_a = f16(streams_[2 * head].floor >> 3);
        r.floor_b = f16(streams_[2 * head + 1].floor >> 3);
    }
    return r.word();
}

std::vector<uint64_t> BurstDetector::frame(uint64_t g, const std::vector<WordOut>& words, const Map& map,
                                           bool slot_start, const bool up[2], const bool* marks) {
    if (!started_) reset();
    std::vector<uint64_t> written;

    // FLOOR PERIOD AND SLOT ENDS
    // Periods count from the first frame in which either antenna is up, so
    // the down frames after a reset do not spoil the first one.
    if (!anchored_ && (up[0] || up[1])) {
        anchored_ = true;
        anchor_ = g;
        for (int a = 0; a < 2; ++a) antennas_[a].period_up = true;
        for (Stream& s : streams_) s.least_set[0] = s.least_set[1] = false;
    } else if (anchored_ && g > anchor_ && (g - anchor_) % FLOOR_PERIOD == 0) {
        close_period();
        for (int a = 0; a < 2; ++a) antennas_[a].period_up = true;
        for (Stream& s : streams_) s.least_set[0] = s.least_set[1] = false;
    }
    if (slot_start) {
        if (g > 0) close_slot();
        for (int a = 0; a < 2; ++a) antennas_[a].slot_up = true;
    }
    for (int a = 0; a < 2; ++a)
        if (!up[a]) {
            antennas_[a].enabled = false;
            antennas_[a].waiting = true;
            antennas_[a].slot_up = false;
            antennas_[a].period_up = false;
        }

    // a map change starts its entry's detector afresh
    bool marked[ENTRIES] = {};
    if (marks) {
        for (int e = 0; e < ENTRIES; ++e) marked[e] = marks[e];
    } else {
        for (const WordOut& w : words)
            if (w.word.s == SHIFT_MARK) marked[w.entry] = true;
    }
    std::array<int, ENTRIES> owner;
    map_groups(map, &owner);
    for (int e = 0; e < ENTRIES; ++e) {
        if (!marked[e]) continue;
        for (int a = 0; a < 2; ++a) streams_[2 * e + a].floor_set = false;
        groups_[e] = GroupState();
        if (owner[e] >= 0) groups_[map_groups(map)[size_t(owner[e])].head] = GroupState();
    }

    // POWER AND CORRELATION
    bool peak[2 * ENTRIES] = {};
    for (const WordOut& w : words) {
        Stream& s = streams_[2 * w.entry + w.antenna];
        const bool zero = w.word.s >= SHIFT_MARK;
        s.power[g & 7] = zero ? 0 : power(w.sample);
        s.energy = 0;
        for (uint64_t p : s.power) s.energy += p;

        // least E of the aligned blocks, frames 7 and 15 mod 16 apart, only
        // over eight up and unmarked words
        s.clean = zero ? 0 : std::min(s.clean + 1, 8);
        const int block = int(g >> 3 & 1);
        if ((g & 7) == 7 && s.clean == 8 && (!s.least_set[block] || s.energy < s.least[block])) {
            s.least[block] = s.energy;
            s.least_set[block] = true;
        }

        const RingWord& old = s.words[(g + 1) % 6];   // frame g - 5
        const int64_t turn = int64_t(mantissa(w.word, true)) * mantissa(old, false) -
                             int64_t(mantissa(w.word, false)) * mantissa(old, true);
        s.words[g % 6] = w.word;
        s.signs[g % TEMPLATE_LENGTH] = turn >= 0 ? 1 : -1;
        int corr = 0;
        for (int k = 0; k < TEMPLATE_LENGTH; ++k)
            corr += rx_tables::TEMPLATE[k] * s.signs[(g + 1 + uint64_t(k)) % TEMPLATE_LENGTH];
        s.corr[2] = s.corr[1];
        s.corr[1] = s.corr[0];
        s.corr[0] = corr;

        // peak at g - 1, decided now
        const int64_t c1 = magnitude(s.corr[1]);
        const int64_t f = int64_t(g) - 1;
        if (c1 >= int64_t(correlation_threshold_) && c1 >= magnitude(s.corr[2]) && c1 > magnitude(s.corr[0]) &&
            f - s.last_peak > PEAK_HOLD) {
            s.last_peak = f;
            peak[2 * w.entry + w.antenna] = true;
        }
    }

    // GROUPS
    for (const Group& group : map_groups(map)) {
        GroupState& gs = groups_[group.head];
        gs.size = group.size;
        gs.type = group.type;

        // energy against the group's floors, falling 3 dB below the rise; an
        // antenna that is not enabled, or a stream with no floor yet, is never high
        bool high[2], low[2], under_fall[2];
        for (int a = 0; a < 2; ++a) {
            unsigned __int128 P = 0, F = 0;
            bool floors = true;
            for (int e = group.head; e < group.head + group.size; ++e) {
                P += streams_[2 * e + a].energy;
                F += streams_[2 * e + a].floor;
                floors = floors && streams_[2 * e + a].floor_set;
            }
            high[a] = antennas_[a].enabled && floors && P > 0 && P * (gs.high[a] ? 512 : 256) >= F * energy_threshold_;
            low[a] = antennas_[a].enabled && floors && !high[a];
            under_fall[a] = antennas_[a].enabled && floors && P * 512 < F * energy_threshold_;
        }
        const bool was_high = gs.high[0] || gs.high[1];
        const bool fall = was_high && !high[0] && !high[1];
        bool rise[2];
        for (int a = 0; a < 2; ++a) rise[a] = high[a] && !gs.high[a];
        gs.high[0] = high[0];
        gs.high[1] = high[1];

        // low since the opening on every antenna that is enabled now, after 32
        // frames in a row below that all follow a high frame since the opening:
        // a group without floors is never low, a burst that never lifts the
        // group is never seen to end, and a few frames below in mid-burst are
        // not an end. While the group has not been high, 32 frames in a row
        // below the fall threshold make an antenna quiet instead.
        bool quiet_rise[2];
        bool low_on_enabled = true;
        for (int a = 0; a < 2; ++a) {
            quiet_rise[a] = !gs.been_high && gs.been_quiet[a];
            const bool below = gs.ever_opened && g > gs.opened && (gs.been_high ? low[a] : under_fall[a]);
            gs.low_run[a] = below ? std::min(gs.low_run[a] + 1, LOW_FRAMES) : 0;
            if (gs.low_run[a] == LOW_FRAMES) {
                if (gs.been_high) gs.low_since_open[a] = true;
                else gs.been_quiet[a] = true;
            }
            low_on_enabled = low_on_enabled && (gs.low_since_open[a] || !antennas_[a].enabled);
        }
        gs.been_high = gs.been_high || high[0] || high[1];

        // write the job opened six frames ago
        if (gs.open && g - gs.opened >= JOIN_FRAMES) {
            gs.open = false;
            written.push_back(job_word(group.head, gs, gs.type == TYPE_IQ ? JOB_IQ : JOB_AIS, gs.start));
            if (gs.type == TYPE_IQ) {
                gs.iq_running = true;
                if (gs.end_waiting) {
                    written.push_back(job_word(group.head, gs, JOB_END, gs.end_frame));
                    gs.end_waiting = false;
                    gs.iq_running = false;
                }
            }
        }

        auto open = [&](int antennas, int64_t start, bool by_peak) {
            gs.open = true;
            gs.ever_opened = true;
            gs.low_since_open[0] = gs.low_since_open[1] = false;
            gs.been_high = high[0] || high[1];
            gs.been_quiet[0] = gs.been_quiet[1] = false;
            gs.low_run[0] = gs.low_run[1] = 0;
            gs.opened = g;
            gs.start = uint64_t(start);
            gs.antennas = antennas;
            gs.peak = by_peak;
            gs.ended = false;
            gs.kept = false;
        };

        // end notice of the latest job, taken once that job is written
        if (notice_kept_[size_t(group.head)]) {
            const EndNotice& n = notices_[size_t(group.head)];
            notice_kept_[size_t(group.head)] = false;
            if (gs.type == TYPE_AIS && gs.ever_opened && !gs.open && uint16_t(gs.start) == n.start) {
                gs.ended = true;
                gs.end_mark = n.end;
                if (gs.kept && after(gs.kept_start, n.end)) open(gs.kept_antennas, gs.kept_start, true);
            }
        }

        // events: rises, then peaks, antenna A first
        auto event = [&](int a, int64_t start, bool by_peak) {
            if (gs.open) {
                gs.antennas |= 1 << a;
                return;
            }
            // inside the hold-off only a new burst opens a job: a peak that the
            // energy detector missed or that starts after the job's end, or a
            // rise on a quiet antenna after a job whose burst never lifted the
            // group
            if (gs.type == TYPE_AIS && gs.ever_opened && g - gs.opened <= BURST_FRAMES &&
                !(by_peak && low_on_enabled && start > int64_t(gs.start) + PEAK_AFTER) &&
                !(by_peak && gs.ended && after(start, gs.end_mark)) && !(!by_peak && quiet_rise[a])) {
                // A peak of the other antenna within the join frames joins the
                // kept one, as it would join the job that one opened.
                if (by_peak) {
                    if (gs.kept && uint16_t(uint64_t(start - gs.kept_start)) < JOIN_FRAMES) {
                        gs.kept_antennas |= 1 << a;
                    } else {
                        gs.kept = true;
                        gs.kept_start = start;
                        gs.kept_antennas = 1 << a;
                    }
                }
                return;
            }
            if (gs.type == TYPE_IQ && (by_peak || was_high || gs.iq_running)) return;
            open(1 << a, start, by_peak);
        };
        for (int a = 0; a < 2; ++a)
            if (rise[a]) event(a, int64_t(g) - RISE_LEAD, false);
        if (gs.type == TYPE_AIS)
            for (int a = 0; a < 2; ++a)
                if (peak[2 * group.head + a] && antennas_[a].enabled) event(a, int64_t(g) - 1 - PEAK_LEAD, true);

        // the fall that ends an IQ job
        if (gs.type == TYPE_IQ && fall) {
            if (gs.iq_running) {
                written.push_back(job_word(group.head, gs, JOB_END, g));
                gs.iq_running = false;
            } else if (gs.open) {
                gs.end_waiting = true;
                gs.end_frame = g;
            }
        }
    }
    return written;
}

}  // namespace rx
}  // namespace osier
