#include <array>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vstats_dut.h"
#include "args.h"
#include "osier_model.h"
#include "verilated.h"

namespace {

constexpr uint32_t OUTPUT_DELAY = 130;     // pairs from a frame's last pair to its first word
constexpr int RECORD_WORDS = 1028;
constexpr int STREAMS = 1024;
constexpr uint64_t TAP_LIMIT = 4096;       // cycles from a slot end to its last floor

uint64_t mix(uint64_t x) {
    x ^= x >> 33;
    x *= 0xff51afd7ed558ccdull;
    x ^= x >> 33;
    x *= 0xc4ceb9fe1a85ec53ull;
    return x ^ (x >> 33);
}

// Channel word of antenna a, bin b, frame f: a level that depends on the
// stream, noise on top, and now and then a word near full scale.
osier::Cplx channel_word(int a, unsigned b, uint64_t f) {
    uint64_t h = mix((uint64_t(a) << 40) ^ (uint64_t(b) << 24) ^ f);
    int level = 64 + int((b * 37 + a * 1000) % 3000);
    osier::Cplx c;
    c.i = int32_t(int64_t(h & 0xFFFF) * level / 65536) - level / 2;
    c.q = int32_t(int64_t((h >> 16) & 0xFFFF) * level / 65536) - level / 2;
    if (((h >> 40) & 511) == 7) {
        c.i = ((h >> 50) & 1) ? 2097151 : -2097152;
        c.q = int32_t((h >> 52) & 0xFFFFF) - 524288;
    }
    return c;
}

// What one run drives. Frames and pairs are counted from the reset, and
// start_frame is added for the DUT's own numbering.
struct Plan {
    bool full = false;                  // real slot and 1PPS lengths
    uint64_t start_frame = 0;
    uint64_t last_frame = 680;
    uint64_t first_marker = 20000;
    int pulses = 1000;                  // markers driven
    std::set<int> missing;              // pulses, from 1, with no marker and no pin edge
    std::set<int> unmarked;             // pulses with a pin edge and no marker
    bool jitter = false;                // markers a few pairs off the period
    int extra_after = 0;                // pulse followed by one more edge
    uint32_t extra_divisor = 8;         // that edge's distance, in parts of a period
    uint64_t stall_first = 490, stall_last = 620;   // frames without rec_ready
    uint64_t down_first = 361, down_last = 424;     // antenna A down
    bool preloads = true;
    bool utc_first_even = false;        // UTC names pulse 1 an even second
    bool utc_edge = false;              // UTC writes in and around the cycle of a pulse
    uint32_t pps_pairs() const { return full ? 102400000u : 196608u; }
};

struct Tap {
    uint32_t stream;
    uint64_t value;
    bool moved;
    uint64_t cycle;
};

struct Harness {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vstats_dut> dut;
    osier::Stats model;
    std::map<uint64_t, std::array<osier::Frame, 2>> frames;   // by frame number
    std::map<uint64_t, std::array<bool, 2>> frame_up;
    std::vector<uint64_t> markers;      // pairs since the reset
    struct Preload {
        uint64_t frame;
        int stream;
        uint64_t value;
    };
    std::deque<Preload> preloads;   // applied when the model reaches their slot
    std::vector<osier::SlotRecord> closed;   // model slots in order
    long mismatches = 0;
    uint64_t cycle = 0;
    uint64_t start_frame = 0;

    void tick() {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
        ++cycle;
    }

    void report(const std::string &text) {
        if (mismatches < 12) printf("FAIL mismatch: %s\n", text.c_str());
        ++mismatches;
    }

    const osier::Frame &frame(int a, uint64_t f) {
        auto it = frames.find(f);
        if (it == frames.end()) {
            std::array<osier::Frame, 2> pair;
            for (int k = 0; k < 2; ++k) {
                pair[k].f = f;
                pair[k].tag = uint32_t(f & 0xFFFFFF);
                for (unsigned b = 0; b < 512; ++b) pair[k].bin[b] = channel_word(k, b, f);
            }
            it = frames.emplace(f, pair).first;
        }
        return it->second[a];
    }

    // Runs the model over frames [first, first + count) and returns its
    // record. first is the DUT's frame number.
    std::vector<uint32_t> model_slot(uint64_t first, uint32_t count, uint32_t slot, uint32_t epoch) {
        model.open_slot(first, slot, epoch);
        for (uint64_t f = first; f < first + count; ++f)
            for (int a = 0; a < 2; ++a) model.push_frame(a, frame(a, f), frame_up[f][a]);
        while (!preloads.empty() && preloads.front().frame < first + count) {
            model.preload(preloads.front().stream, preloads.front().value);
            preloads.pop_front();
        }
        uint64_t end_pair = (first + count - start_frame) << 11;
        uint32_t pairs = 0;
        for (size_t m = 1; m < markers.size(); ++m)
            if (markers[m] < end_pair + 4 * 2048) pairs = uint32_t(markers[m] - markers[m - 1]);
        osier::SlotRecord r = model.close_slot(pairs);
        closed.push_back(r);
        return r.words;
    }
};

// Marker offset of pulse k (from 1) against its nominal place, in pairs.
int64_t marker_jitter(const Plan &plan, int k) {
    if (!plan.jitter) return 0;
    return int64_t(mix(uint64_t(k) * 977) % 7) - 3;
}

}  // namespace

int main(int argc, char **argv) {
    tb::Args args(argc, argv);
    Harness h;
    h.context = std::make_unique<VerilatedContext>();
    h.context->commandArgs(argc, argv);
    h.dut = std::make_unique<Vstats_dut>(h.context.get());
    h.context->fatalOnError(false);   // an RTL $error becomes a FAIL line below
    Vstats_dut *d = h.dut.get();

    // SCENARIO
    const std::string scenario = args.text("scenario", "records");
    Plan plan;
    if (scenario == "records") {
    } else if (scenario == "wrap") {
        plan.start_frame = (uint64_t(1) << 24) - 300;   // the frame tag wraps in slot 0 of the third epoch
    } else if (scenario == "missing_pulse") {
        plan.missing = {6};
        plan.last_frame = 760;
        plan.stall_first = plan.stall_last = UINT64_MAX;
    } else if (scenario == "first_epoch") {
        plan.full = true;
        plan.first_marker = 1000 * 2048 + 700;
        plan.pulses = 1;
        plan.last_frame = 2345;
        plan.stall_first = plan.stall_last = UINT64_MAX;
        plan.down_first = plan.down_last = UINT64_MAX;
        plan.preloads = false;
        plan.utc_first_even = true;
    } else if (scenario == "extra_edge") {
        // The monitor's first loss comes before pulse 1. Pulse 3 has an extra
        // edge an eighth of a period after it, pulse 4 is missing and pulse 5
        // returns.
        plan.first_marker = 196608 + 256 + 3000;
        plan.pulses = 5;
        plan.missing = {4};
        plan.extra_after = 3;
        plan.last_frame = (plan.first_marker + 4 * 196608) / 2048 + 8;
        plan.stall_first = plan.stall_last = UINT64_MAX;
    } else if (scenario == "half_edge") {
        // An edge exactly half a period after pulse 3 is pulse 4 by the
        // marker rule, and no edge follows it.
        plan.pulses = 3;
        plan.extra_after = 3;
        plan.extra_divisor = 2;
        plan.last_frame = (plan.first_marker + 2 * 196608 + 98304 + 196608 + 256) / 2048 + 8;
        plan.stall_first = plan.stall_last = UINT64_MAX;
    } else if (scenario == "unmarked") {
        plan.unmarked = {4};
        plan.pulses = 5;
        plan.last_frame = (plan.first_marker + 4 * 196608) / 2048 + 8;
        plan.stall_first = plan.stall_last = UINT64_MAX;
    } else if (scenario == "utc_edge" || scenario == "utc_edge_holdover") {
        // Pulses 5 on are virtual in the holdover case. The first virtual
        // pulse comes at the loss, so its writes start from the second, when
        // the spacing is the period.
        plan.utc_edge = true;
        if (scenario == "utc_edge_holdover") plan.pulses = 4;
        plan.last_frame = 5000;
        plan.stall_first = plan.stall_last = UINT64_MAX;
        plan.down_first = plan.down_last = UINT64_MAX;
        plan.preloads = false;
    } else if (scenario == "spans") {
        plan.jitter = true;
        plan.missing = {20};
        plan.last_frame = 2200;
        plan.stall_first = plan.stall_last = UINT64_MAX;
        plan.preloads = false;
    } else {
        printf("FAIL scenario %s is not written\n", scenario.c_str());
        return 1;
    }
    plan.start_frame = uint64_t(args.number("start_frame", long(plan.start_frame)));
    plan.last_frame = uint64_t(args.number("frames", long(plan.last_frame)));
    h.start_frame = plan.start_frame;
    const uint32_t pps_pairs = plan.pps_pairs();
    const uint32_t start_pair = uint32_t(plan.start_frame << 11);
    std::mt19937 random(5);

    // RESET
    d->rst = 1;
    d->marker_up = 1;
    d->rec_ready = 1;
    for (int i = 0; i < 8; ++i) h.tick();
    d->rst = 0;
    d->eval();
    if (d->pair_count != start_pair) {
        printf("FAIL the DUT starts at pair 0x%08x, the test at 0x%08x: build and scenario differ\n",
               d->pair_count, start_pair);
        return 1;
    }

    if (args.number("model_nf_bias", 0)) h.model.preload(3, 1);

    // RUN
    std::vector<uint32_t> record;
    std::deque<std::vector<uint32_t>> records;
    std::vector<std::pair<uint64_t, uint64_t>> preloads = {{5, 0x00000A0B0C0ull}, {600, 0x0FFFFFFFFFFull},
                                                           {1023, 0x000000000001ull}};
    if (!plan.preloads) preloads.clear();
    struct Access {
        bool write;
        uint16_t addr;
        uint32_t data;
        bool refused = false;           // answered with an error
        bool check = false;             // read compared with expect
        uint32_t expect = 0;
        int trial = -1;                 // UTC_SECONDS write of this trial
    };
    std::deque<Access> accesses;
    auto address = [](uint16_t a) {
        char text[8];
        snprintf(text, sizeof text, "0x%04x", a);
        return std::string(text);
    };
    for (const auto &p : preloads) {
        accesses.push_back({true, uint16_t(0x0800 + 2 * p.first), uint32_t(p.second)});
        accesses.push_back({true, uint16_t(0x0801 + 2 * p.first), uint32_t(p.second >> 32)});
        accesses.push_back({false, uint16_t(0x0800 + 2 * p.first), 0});
    }
    if (plan.utc_first_even) {
        accesses.push_front({true, 0x0045, 1000});
        accesses.push_front({true, 0x0044, 1});
    }

    // UTC TRIALS
    // Each trial writes UTC_PULSE and, in the next cycle, UTC_SECONDS, so
    // that the UTC_SECONDS request reaches the time base one cycle before,
    // in, or one cycle after the cycle in which the pulse count steps from n
    // to n + 1. The write names pulse n + 1, n + 2 or n + 3 and flips its
    // parity, to even on real pulses and to odd in holdover, so a setting
    // that takes effect a pulse early or late moves an epoch start. The
    // pulse cycle is predicted a period after the last one and checked.
    struct Trial {
        int offset;                     // request cycle minus pulse cycle
        int ahead;                      // pulse named, counted from n
        uint32_t before = 0;            // n
        uint32_t named = 0;
        uint32_t seconds = 0;
        uint64_t aim = 0;               // predicted pulse cycle, as a pair
        bool refused = false;
        bool answered = false;
        uint32_t seconds_shown = 0, base_shown = 0;   // UTC_SECONDS and UTC_BASE after the write
    };
    std::vector<Trial> trials;
    if (plan.utc_edge)
        for (int ahead = 1; ahead <= 3; ++ahead)
            for (int offset = -1; offset <= 1; ++offset) trials.push_back({offset, ahead});
    const bool utc_holdover = scenario == "utc_edge_holdover";
    size_t trial_next = 0;
    int trial_armed = -1;
    uint32_t effect_due = 0;                           // no trial before this pulse
    std::map<uint64_t, Access> timed;                  // by pair
    std::vector<std::pair<uint32_t, int>> parity_changes;   // from this pulse, even seconds have this count parity
    int parity_now = 0;
    uint32_t utc_seconds_expected = 0, utc_base_expected = 0;
    std::set<uint32_t> placed_before;                  // holdover pulses whose slot 0 was placed before the write
    uint32_t count_before = 0;
    bool trials_done = false;

    size_t preload_next = 0;
    bool bus_busy = false;
    Access current{};
    uint64_t bus_started = 0;
    bool stall_seen = false;
    uint64_t record_words_seen = 0;
    std::vector<uint64_t> slot_ends;               // cycle of each boundary word of A
    std::vector<std::vector<Tap>> tap_groups;
    std::vector<Tap> taps;
    int done_strobes = 0;
    uint32_t last_pulse = 0;
    int span_checks = 0, span_longest = 0, spans_wrong = 0;
    std::vector<uint64_t> span_markers;            // A markers since the last gap
    uint64_t pulse_seen_cycle = 0;
    bool span_due = false;
    struct Change {
        uint64_t pair;
        uint32_t pulses;
    };
    std::vector<Change> loss_rises, loss_falls, hold_rises, hold_falls;
    uint64_t hold_shown_present = 0;               // pairs with holdover and the 1PPS present
    bool lost_before = false, hold_before = false;

    for (uint64_t pair = 0;; ++pair) {
        uint64_t frame_rel = pair >> 11;
        uint64_t frame_now = plan.start_frame + frame_rel;
        if (frame_rel > plan.last_frame + 8) break;
        if (uint32_t(d->pair_count - start_pair) != uint32_t(pair)) {
            printf("FAIL pair count 0x%08x out of step with the test\n", d->pair_count);
            return 1;
        }

        // 1PPS markers on both antennas, B one pair after A
        d->a_pps = d->b_pps = 0;
        d->pps_async = 0;
        if (pair + 3 >= plan.first_marker) {
            uint64_t since = pair + 3 - plan.first_marker;
            int k = int(since / pps_pairs) + 1;
            int64_t place = int64_t(plan.first_marker + uint64_t(k - 1) * pps_pairs) + marker_jitter(plan, k);
            bool driven = k <= plan.pulses && !plan.missing.count(k);
            if (driven) {
                d->a_pps = int64_t(pair) == place && !plan.unmarked.count(k);
                d->b_pps = int64_t(pair) == place + 1 && !plan.unmarked.count(k);
                d->pps_async = int64_t(pair) + 3 >= place && int64_t(pair) + 3 < place + 1000;
            }
        }
        bool extra_marker = false;
        if (plan.extra_after) {
            int64_t extra = int64_t(plan.first_marker + uint64_t(plan.extra_after - 1) * pps_pairs +
                                    pps_pairs / plan.extra_divisor);
            extra_marker = int64_t(pair) == extra;
            if (extra_marker) d->a_pps = 1;
            if (int64_t(pair) == extra + 1) d->b_pps = 1;
            if (int64_t(pair) + 3 >= extra && int64_t(pair) + 3 < extra + 1000) d->pps_async = 1;
        }
        if (d->a_pps) {
            h.markers.push_back(pair);
            if (!extra_marker || plan.extra_divisor <= 2) span_markers.push_back(pair);   // half a period counts
        }

        // channel streams: frame f leaves after its last pair, A on 4j, B on 4j + 2
        d->a_valid = d->b_valid = 0;
        if (pair >= 2048 + OUTPUT_DELAY) {
            uint64_t offset = pair - OUTPUT_DELAY;
            uint64_t f_rel = (offset >> 11) - 1;
            uint64_t f = plan.start_frame + f_rel;
            uint32_t within = uint32_t(offset & 2047);
            int position = int(within >> 2);
            bool up_a = !(f_rel >= plan.down_first && f_rel <= plan.down_last);
            h.frame_up[f] = {up_a, true};
            if ((within & 3) == 0 || (within & 3) == 2) {
                int a = (within & 3) == 0 ? 0 : 1;
                unsigned bin = osier::bitrev9(unsigned(position));
                const osier::Cplx &c = h.frame(a, f).bin[bin];
                if (a == 0) {
                    d->a_valid = 1;
                    d->a_bin = bin;
                    d->a_i = c.i & 0x3FFFFF;
                    d->a_q = c.q & 0x3FFFFF;
                    d->a_frame = uint32_t(f & 0xFFFFFF);
                    d->a_first = position == 0;
                    d->a_up = up_a;
                    if (position == 0 && d->a_frame == (d->slot_start & 0xFFFFFF)) slot_ends.push_back(h.cycle);
                } else {
                    d->b_valid = 1;
                    d->b_bin = bin;
                    d->b_i = c.i & 0x3FFFFF;
                    d->b_q = c.q & 0x3FFFFF;
                    d->b_frame = uint32_t(f & 0xFFFFFF);
                    d->b_first = position == 0;
                    d->b_up = 1;
                }
            }
        }

        // register accesses: UTC at the start, noise-floor preloads inside
        // slot 0 of the epoch at frame 297, each a low write, a high write and
        // a read back
        d->bus_req = 0;
        bool bus_allowed = plan.utc_first_even || plan.utc_edge ? frame_rel >= 2 : frame_rel >= 310;
        auto due = timed.find(pair);
        bool timed_now = due != timed.end();
        if (timed_now && bus_busy) {
            h.report("bus still busy at the timed access to " + address(due->second.addr) + " at pair " +
                     std::to_string(pair));
            timed.erase(due);
            timed_now = false;
        }
        bool timed_near = !timed.empty() && timed.begin()->first <= pair + 16;
        if (timed_now || (!bus_busy && !accesses.empty() && bus_allowed && !timed_near)) {
            if (timed_now) {
                current = due->second;
                timed.erase(due);
            } else {
                current = accesses.front();
                accesses.pop_front();
            }
            d->bus_req = 1;
            d->bus_write = current.write;
            d->bus_addr = current.addr;
            d->bus_wdata = current.data;
            bus_started = h.cycle;
            bus_busy = true;
        }

        d->rec_ready = !(frame_rel >= plan.stall_first && frame_rel <= plan.stall_last) && (random() % 100) < 85;
        d->eval();

        // record stream, taken at the coming edge
        if (d->rec_valid && d->rec_ready) {
            record.push_back(d->rec_data);
            ++record_words_seen;
            if (d->rec_last) {
                if (record.size() != RECORD_WORDS)
                    h.report("record of " + std::to_string(record.size()) + " words");
                records.push_back(record);
                record.clear();
            }
        }
        h.tick();
        if (h.context->gotError()) {
            printf("FAIL RTL assertion at pair %llu, pulse count %u\n", (unsigned long long)pair, d->pulse_count);
            return 1;
        }

        // loss and holdover
        bool lost = d->pps_lost, hold = d->holdover;
        if (lost != lost_before) (lost ? loss_rises : loss_falls).push_back({pair, d->pulse_count});
        if (hold != hold_before) (hold ? hold_rises : hold_falls).push_back({pair, d->pulse_count});
        if (hold && !lost) ++hold_shown_present;
        lost_before = lost;
        hold_before = hold;

        // floor tap
        if (d->floor_valid) taps.push_back({d->floor_stream, d->floor_value, bool(d->floor_moved), h.cycle});
        if (d->floor_done) {
            ++done_strobes;
            tap_groups.push_back(taps);
            taps.clear();
        }

        // bus completion
        if (bus_busy && d->bus_ack) {
            bus_busy = false;
            if (d->bus_err && !current.refused)
                h.report("access to 0x" + std::to_string(current.addr) + " answered with an error");
            if (!d->bus_err && current.refused)
                h.report("access to " + address(current.addr) + " at pair " + std::to_string(pair) +
                         " accepted, expected an error");
            if (current.check && d->bus_rdata != current.expect)
                h.report("register " + address(current.addr) + " reads " + std::to_string(d->bus_rdata) +
                         ", expected " + std::to_string(current.expect));
            if (current.trial >= 0) {
                Trial &t = trials[size_t(current.trial)];
                t.answered = true;
                accesses.push_back({false, 0x0045, 0, false, true, t.seconds_shown});
                accesses.push_back({false, 0x0046, 0, false, true, t.base_shown});
            }
            if (h.cycle - bus_started > 8) h.report("access answered after more than 8 cycles");
            if (current.write && (current.addr & 1) && current.addr >= 0x0800)
                h.preloads.push_back({frame_now, int((current.addr - 0x0800) / 2), preloads[preload_next].second});
            if (!current.write && current.addr >= 0x0800) {
                if (d->bus_rdata != uint32_t(preloads[preload_next].second))
                    h.report("floor low word reads back " + std::to_string(d->bus_rdata));
                ++preload_next;
            }
        } else if (bus_busy && h.cycle - bus_started > 64) {
            h.report("register access never answered");
            bus_busy = false;
        }

        // UTC trial aim and the next trial
        if (plan.utc_edge && d->pulse_count != count_before) {
            uint32_t n = d->pulse_count;
            count_before = n;
            if (trial_armed >= 0 && n == trials[size_t(trial_armed)].before + 1) {
                const Trial &t = trials[size_t(trial_armed)];
                if (pair != t.aim)
                    h.report("UTC trial " + std::to_string(trial_armed) + ": pulse " + std::to_string(n) +
                             " taken at pair " + std::to_string(pair) + ", aimed at " + std::to_string(t.aim));
                trial_armed = -1;
            }
            bool eligible = utc_holdover ? d->holdover && n >= uint32_t(plan.pulses) + 2 : n >= 1;
            if (trial_armed < 0 && trial_next < trials.size() && n >= effect_due && eligible) {
                Trial &t = trials[trial_next];
                uint32_t named = n + uint32_t(t.ahead);
                bool named_even = int(named & 1) == parity_now;
                if (named_even == utc_holdover) {
                    t.before = n;
                    t.named = named;
                    t.seconds = 2000000 + 2 * uint32_t(trial_next) + (utc_holdover ? 1 : 0);
                    t.aim = pair + pps_pairs;
                    t.refused = named <= n + (t.offset >= 0 ? 1 : 0);
                    timed[t.aim + uint64_t(t.offset) - 1] = {true, 0x0044, named};
                    timed[t.aim + uint64_t(t.offset)] = {true, 0x0045, t.seconds, t.refused, false, 0, int(trial_next)};
                    if (!t.refused) {
                        parity_now = int(named & 1) ^ int(t.seconds & 1);
                        parity_changes.push_back({named, parity_now});
                        utc_seconds_expected = t.seconds;
                        utc_base_expected = named;
                        // The grid of a virtual pulse is placed when its frame starts, before this write.
                        if (utc_holdover && t.offset < 0 && t.ahead == 1) placed_before.insert(named);
                    }
                    t.seconds_shown = utc_seconds_expected;
                    t.base_shown = utc_base_expected;
                    effect_due = t.refused ? n + 1 : named;
                    trial_armed = int(trial_next++);
                }
            }
            if (!trials_done && trial_next == trials.size() && trial_armed < 0 && n >= effect_due + 3) {
                trials_done = true;
                plan.last_frame = frame_rel + 72;
            }
        }

        // marker spans, a few cycles after each pulse
        if (d->pulse_count != last_pulse) {
            last_pulse = d->pulse_count;
            pulse_seen_cycle = h.cycle;
            span_due = true;
        }
        if (span_due && h.cycle == pulse_seen_cycle + 3) {
            span_due = false;
            // a virtual pulse starts the history again
            if (!h.markers.empty() && pair - h.markers.back() > pps_pairs / 2) {
                span_markers.clear();
            } else if (span_markers.size() >= 2) {
                size_t periods = span_markers.size() - 1;
                if (periods > 16) periods = 16;
                uint32_t want = uint32_t(span_markers.back() - span_markers[span_markers.size() - 1 - periods]);
                ++span_checks;
                if (int(periods) > span_longest) span_longest = int(periods);
                if (d->span_pairs != want || d->span_info != uint32_t(periods)) {
                    if (spans_wrong++ < 4)
                        h.report("span after pulse " + std::to_string(last_pulse) + ": " +
                                 std::to_string(d->span_pairs) + " pairs over " +
                                 std::to_string(d->span_info & 0x1F) + " periods, expected " +
                                 std::to_string(want) + " over " + std::to_string(periods));
                }
            }
        }

        if (frame_rel >= plan.stall_first && frame_rel <= plan.stall_last) stall_seen = true;
    }

    // statistics drop count over the bus, beside CHAIN_STATUS
    uint32_t drops_read = 0;
    bool drops_answered = false;
    d->bus_req = 1;
    d->bus_write = 0;
    d->bus_addr = 0x0502;
    d->eval();
    h.tick();
    d->bus_req = 0;
    for (int i = 0; i < 8 && !drops_answered; ++i) {
        d->eval();
        if (d->bus_ack) {
            drops_answered = true;
            drops_read = d->bus_rdata;
            if (d->bus_err) h.report("drop count read answered with an error");
        }
        h.tick();
    }
    if (!drops_answered) h.report("drop count read not answered");

    // COMPARE
    uint64_t expect_first = 0;
    bool have_first = false;
    int compared = 0, skipped_slots = 0, grid = 0;
    std::map<uint64_t, uint32_t> heads;
    std::map<uint64_t, uint32_t> epochs;
    for (const std::vector<uint32_t> &r : records) {
        if (r.size() != RECORD_WORDS) continue;
        uint64_t first = r[2];
        uint32_t count = r[0] & 0x7FF, slot = (r[0] >> 16) & 0xFF;
        // a dropped record leaves slots the model must still run
        while (have_first && expect_first < first) {
            uint64_t end = expect_first + 64;
            if (end > first) end = first;
            h.model_slot(expect_first, uint32_t(end - expect_first), 0, 0);
            ++skipped_slots;
            expect_first = end;
        }
        std::vector<uint32_t> m = h.model_slot(first, count, slot, r[1]);
        int shown = 0;
        for (size_t w = 0; w < m.size(); ++w)
            if (m[w] != r[w] && shown++ < 4) {
                char text[160];
                snprintf(text, sizeof text, "record of frame %llu word %zu: RTL 0x%08x model 0x%08x",
                         (unsigned long long)first, w, r[w], m[w]);
                h.report(text);
            }
        heads[first] = r[0];
        epochs[first] = r[1];
        expect_first = first + count;
        have_first = true;
        ++compared;
    }

    // FLOOR TAP
    // Group k of the tap belongs to the k-th closed slot. Every stream is
    // shown once with the model's floor after that slot end and whether the
    // update ran, and the last one within the limit of its slot end.
    int tap_groups_checked = 0;
    uint64_t tap_latest = 0;
    for (size_t k = 0; k < tap_groups.size() && k < h.closed.size(); ++k) {
        const std::vector<Tap> &g = tap_groups[k];
        const osier::SlotRecord &r = h.closed[k];
        std::vector<int> seen(STREAMS, 0);
        int wrong = 0;
        for (const Tap &t : g) {
            if (t.stream >= STREAMS) continue;
            ++seen[t.stream];
            bool moved = r.up[t.stream / 512] && r.blocks[t.stream] > 0;
            if ((t.value != r.nf[t.stream] || t.moved != moved) && wrong++ < 3) {
                char text[200];
                snprintf(text, sizeof text, "floor tap of slot at frame %llu stream %u: 0x%011llx moved %d, model 0x%011llx moved %d",
                         (unsigned long long)r.first_frame, t.stream, (unsigned long long)t.value, int(t.moved),
                         (unsigned long long)r.nf[t.stream], int(moved));
                h.report(text);
            }
        }
        for (int s = 0; s < STREAMS; ++s)
            if (seen[s] != 1) {
                h.report("floor tap of slot at frame " + std::to_string(r.first_frame) + " shows stream " +
                         std::to_string(s) + " " + std::to_string(seen[s]) + " times");
                break;
            }
        if (!g.empty()) {
            uint64_t end = 0;
            for (uint64_t c : slot_ends)
                if (c <= g.front().cycle) end = c;
            uint64_t latency = g.back().cycle - end;
            if (latency > tap_latest) tap_latest = latency;
            if (end == 0 || latency > TAP_LIMIT)
                h.report("floor tap of slot at frame " + std::to_string(r.first_frame) + " ends " +
                         std::to_string(latency) + " cycles after its slot end");
        }
        ++tap_groups_checked;
    }
    if (!taps.empty() && taps.size() >= size_t(STREAMS)) h.report("a floor tap group without floor_done");
    if (tap_groups_checked < 2) h.report("only " + std::to_string(tap_groups_checked) + " floor tap groups");

    // SCENARIO CHECKS
    auto expect = [&](uint64_t first_rel, uint32_t slot, int epoch, uint32_t frames, const char *what) {
        uint64_t first = plan.start_frame + first_rel;
        auto it = heads.find(first);
        if (it == heads.end()) {
            h.report(std::string(what) + ": no record at frame " + std::to_string(first));
            return;
        }
        ++grid;
        if (((it->second >> 16) & 0xFF) != slot || (it->second & 0x7FF) != frames ||
            (epoch >= 0 && epochs[first] != uint32_t(epoch))) {
            char text[200];
            snprintf(text, sizeof text, "%s: record at frame %llu is slot %u of epoch %u with %u frames, expected slot %u of epoch %d with %u",
                     what, (unsigned long long)first, (it->second >> 16) & 0xFF, epochs[first], it->second & 0x7FF, slot,
                     epoch, frames);
            h.report(text);
        }
    };
    uint64_t pulse_frame[12];
    for (int k = 1; k < 12; ++k)
        pulse_frame[k] = (plan.first_marker + uint64_t(k - 1) * pps_pairs + marker_jitter(plan, k)) >> 11;

    if (scenario == "records" || scenario == "wrap") {
        // The epoch of the fourth pulse is predicted from the second, so its
        // slots sit exactly on the grid, and slot 1 has antenna A down.
        for (int k = 0; k < 3; ++k) {
            if (pulse_frame[4] + 64 * (k + 1) + 4 > plan.stall_first) continue;
            expect(pulse_frame[4] + 64 * k, uint32_t(k), 4, 64, "epoch of pulse 4");
            auto it = heads.find(plan.start_frame + pulse_frame[4] + 64 * k);
            if (it != heads.end() && bool((it->second >> 14) & 1) != (k != 1))
                h.report("antenna A up flag of slot " + std::to_string(k));
        }
        // Before the first epoch the predicted epoch is epoch 0 at frame 0.
        // The second pulse's marker falls in its slot 1, so it starts slot 0
        // of epoch 2 at its own frame and shortens slot 1 of epoch 0.
        expect(0, 0, 0, 64, "first epoch");
        expect(64, 1, 0, uint32_t(pulse_frame[2] - 64), "first epoch");
        expect(pulse_frame[2], 0, 2, 64, "first epoch");
        expect(pulse_frame[2] + 64, 1, 2, 64, "first epoch");
        expect(pulse_frame[2] + 128, 2, 2, uint32_t(pulse_frame[4] - pulse_frame[2] - 128), "first epoch");

        // DR-24: the long stall drops two records, counted and readable
        uint32_t drops = d->drop_count;
        if (!stall_seen || drops < 2) h.report("the stall over two slot ends dropped " + std::to_string(drops) + " records");
        if (int(drops) != skipped_slots)
            h.report(std::to_string(drops) + " records counted as dropped, " + std::to_string(skipped_slots) +
                     " missing from the stream");
        if (drops_read != drops)
            h.report("drop count register reads " + std::to_string(drops_read) + ", the unit holds " + std::to_string(drops));
        if (scenario == "wrap") {
            bool across = false;
            for (const auto &e : heads)
                if (e.first < (uint64_t(1) << 24) && e.first + (e.second & 0x7FF) > (uint64_t(1) << 24)) across = true;
            if (!across) h.report("no record spans the frame tag wrap");
            if (heads.empty() || heads.rbegin()->first < (uint64_t(1) << 24) + 256)
                h.report("statistics did not run on past the frame tag wrap");
        }
    } else if (scenario == "missing_pulse") {
        // DR-16: pulse 6 is even and has no marker, so slot 0 of its epoch
        // starts at the frame predicted from pulse 5, and slot 2 before it
        // keeps its 64 frames. Pulse 8 is back on its own marker.
        uint64_t predicted = pulse_frame[4] + 192;
        expect(pulse_frame[4] + 128, 2, 4, uint32_t(predicted - pulse_frame[4] - 128), "before the missing pulse");
        expect(predicted, 0, 6, 64, "missing even pulse");
        expect(predicted + 64, 1, 6, 64, "missing even pulse");
        expect(predicted + 128, 2, 6, uint32_t(pulse_frame[8] - predicted - 128), "missing even pulse");
        expect(pulse_frame[8], 0, 8, 64, "after the missing pulse");
    } else if (scenario == "first_epoch") {
        // DR-23: pulse 1 is named even and its marker is at frame 1,000,
        // inside slot 0 of the predicted epoch, more than 64 frames after its
        // start, so slot 0 starts again at that frame.
        expect(0, 0, 0, uint32_t(pulse_frame[1]), "first epoch at full length");
        expect(pulse_frame[1], 0, 1, 1334, "first epoch at full length");
    } else if (scenario == "extra_edge") {
        // The loss comes a period plus 1 ms after the last counted pulse, the
        // first before any pulse, and holdover follows it within a few pairs.
        const uint64_t limit = pps_pairs + 256;
        const uint64_t third = plan.first_marker + 2 * pps_pairs;
        auto near = [](uint64_t seen, uint64_t want, uint64_t slack) { return seen + slack >= want && seen <= want + slack; };
        if (loss_rises.size() != 2 || loss_falls.size() != 2 || hold_rises.size() != 1 || hold_falls.size() != 1) {
            h.report("1PPS lost " + std::to_string(loss_rises.size()) + " and back " + std::to_string(loss_falls.size()) +
                     " times, holdover entered " + std::to_string(hold_rises.size()) + " and left " +
                     std::to_string(hold_falls.size()) + " times, expected 2, 2, 1 and 1");
        } else {
            char text[240];
            if (!near(loss_rises[0].pair, limit, 4) || loss_rises[0].pulses != 0) {
                snprintf(text, sizeof text, "first loss at pair %llu with %u pulses, expected %llu with none",
                         (unsigned long long)loss_rises[0].pair, loss_rises[0].pulses, (unsigned long long)limit);
                h.report(text);
            }
            if (!near(loss_rises[1].pair, third + limit, 8)) {
                snprintf(text, sizeof text, "loss after pulse 3 at pair %llu, expected %llu, a period and 1 ms after it",
                         (unsigned long long)loss_rises[1].pair, (unsigned long long)(third + limit));
                h.report(text);
            }
            if (hold_rises[0].pair < loss_rises[1].pair || hold_rises[0].pair > loss_rises[1].pair + 4 ||
                hold_rises[0].pulses != 4) {
                snprintf(text, sizeof text, "holdover from pair %llu at pulse %u, the loss at %llu",
                         (unsigned long long)hold_rises[0].pair, hold_rises[0].pulses,
                         (unsigned long long)loss_rises[1].pair);
                h.report(text);
            }
            if (hold_falls[0].pair < loss_falls[1].pair || hold_falls[0].pair > loss_falls[1].pair + 16 ||
                hold_falls[0].pulses != 5) {
                snprintf(text, sizeof text, "holdover left at pair %llu at pulse %u, the 1PPS back at %llu",
                         (unsigned long long)hold_falls[0].pair, hold_falls[0].pulses,
                         (unsigned long long)loss_falls[1].pair);
                h.report(text);
            }
            if (hold_shown_present != hold_falls[0].pair - loss_falls[1].pair)
                h.report("holdover shown with the 1PPS present for " + std::to_string(hold_shown_present) + " pairs");
            printf("1PPS lost at pairs %llu and %llu, holdover from %llu to %llu, both shown for %llu pairs\n",
                   (unsigned long long)loss_rises[0].pair, (unsigned long long)loss_rises[1].pair,
                   (unsigned long long)hold_rises[0].pair, (unsigned long long)hold_falls[0].pair,
                   (unsigned long long)hold_shown_present);
        }
        if (d->pulse_count != 5) h.report("pulse count " + std::to_string(d->pulse_count) + " at the end, expected 5");
    } else if (scenario == "half_edge") {
        // The monitor counts the edge as the marker rule does, so the loss
        // comes a period plus 1 ms after it and holdover follows at once.
        const uint64_t edge = plan.first_marker + 2 * pps_pairs + pps_pairs / 2;
        const uint64_t due = edge + pps_pairs + 256;
        if (loss_rises.size() != 1 || hold_rises.size() != 1) {
            h.report("1PPS lost " + std::to_string(loss_rises.size()) + " times and holdover entered " +
                     std::to_string(hold_rises.size()) + " times, expected once each");
        } else {
            char text[200];
            if (loss_rises[0].pair + 4 < due || loss_rises[0].pair > due + 4) {
                snprintf(text, sizeof text, "loss at pair %llu, expected %llu, a period and 1 ms after the half-period edge",
                         (unsigned long long)loss_rises[0].pair, (unsigned long long)due);
                h.report(text);
            }
            if (hold_rises[0].pair < loss_rises[0].pair || hold_rises[0].pair > loss_rises[0].pair + 4) {
                snprintf(text, sizeof text, "holdover from pair %llu, the loss at %llu",
                         (unsigned long long)hold_rises[0].pair, (unsigned long long)loss_rises[0].pair);
                h.report(text);
            }
        }
        if (d->pulse_count != 5) h.report("pulse count " + std::to_string(d->pulse_count) + " at the end, expected 5");
    } else if (scenario == "unmarked") {
        // With the pin present and no marker, the time base holds over a
        // period plus 1 ms after pulse 3 and the monitor declares no loss.
        const uint64_t due = plan.first_marker + 2 * pps_pairs + pps_pairs + 256;
        if (!loss_rises.empty() || hold_rises.size() != 1 || hold_falls.size() != 1) {
            h.report("1PPS lost " + std::to_string(loss_rises.size()) + " times, holdover entered " +
                     std::to_string(hold_rises.size()) + " and left " + std::to_string(hold_falls.size()) +
                     " times, expected 0, 1 and 1");
        } else if (hold_rises[0].pair < due || hold_rises[0].pair > due + 8 || hold_rises[0].pulses != 4 ||
                   hold_falls[0].pulses != 5) {
            char text[200];
            snprintf(text, sizeof text, "holdover from pair %llu at pulse %u to pulse %u, expected from %llu at pulse 4 to 5",
                     (unsigned long long)hold_rises[0].pair, hold_rises[0].pulses, hold_falls[0].pulses,
                     (unsigned long long)due);
            h.report(text);
        }
        if (d->pulse_count != 5) h.report("pulse count " + std::to_string(d->pulse_count) + " at the end, expected 5");
    } else if (plan.utc_edge) {
        // Every real pulse whose frame the records cover starts an epoch
        // exactly when its UTC second is even, and the epoch carries its
        // count. A virtual pulse moves no slot, so an even one starts an
        // epoch only where the prediction reaches it from the last start,
        // two seconds or more before it.
        const bool check_numbers = !utc_holdover || args.number("holdover_epoch_numbers", 0);
        auto even_second = [&](uint32_t q) {
            int parity = 0;
            for (const auto &c : parity_changes)
                if (c.first <= q) parity = c.second;
            if (placed_before.count(q)) parity ^= 1;
            return int(q & 1) == parity;
        };
        size_t answered = 0;
        for (const Trial &t : trials) answered += t.answered;
        if (trial_next < trials.size() || answered < trials.size())
            h.report(std::to_string(trial_next) + " of " + std::to_string(trials.size()) + " UTC trials ran, " +
                     std::to_string(answered) + " answered");
        uint64_t covered_end = 0;
        for (const auto &e : heads) covered_end = std::max(covered_end, e.first + (e.second & 0x7FF));
        std::map<uint64_t, uint32_t> pulse_at;
        int epochs_checked = 0, long_epochs = 0, short_epochs = 0;
        uint32_t last_start = 0;
        for (uint32_t q = 2;; ++q) {
            uint64_t f = plan.start_frame + ((plan.first_marker + uint64_t(q - 1) * pps_pairs) >> 11);
            if (f >= covered_end) break;
            pulse_at[f] = q;
            auto it = heads.find(f);
            bool starts = it != heads.end() && ((it->second >> 16) & 0xFF) == 0;
            bool real = q <= uint32_t(plan.pulses);
            bool expected = even_second(q) && (real || last_start == 0 || q - last_start >= 2);
            if (starts != expected)
                h.report("pulse " + std::to_string(q) + (starts ? " starts" : " does not start") +
                         " an epoch at frame " + std::to_string(f) + ", its UTC second is " +
                         (even_second(q) ? "even" : "odd"));
            else if (starts && check_numbers && epochs[f] != q)
                h.report("epoch at pulse " + std::to_string(q) + " numbered " + std::to_string(epochs[f]));
            else if (starts)
                ++epochs_checked;
            if (starts && last_start != 0 && q - last_start == 3) ++long_epochs;
            if (starts && last_start != 0 && q - last_start == 1) ++short_epochs;
            if (starts) last_start = q;
        }
        for (const auto &e : heads)
            if (((e.second >> 16) & 0xFF) == 0 && e.first > plan.start_frame + (plan.first_marker >> 11) &&
                !pulse_at.count(e.first))
                h.report("slot 0 at frame " + std::to_string(e.first) + ", where no pulse falls");
        if (epochs_checked < 12) h.report("only " + std::to_string(epochs_checked) + " epoch starts checked");
        if (utc_holdover ? long_epochs < 6 : short_epochs < 6)
            h.report(std::to_string(long_epochs) + " three-second and " + std::to_string(short_epochs) +
                     " one-second epochs, too few for the settings written");
        for (size_t k = 0; k < trials.size(); ++k)
            printf("UTC trial %zu: request %+d cycles from the pulse to %u, names %u, %s\n", k, trials[k].offset,
                   trials[k].before + 1, trials[k].named, trials[k].refused ? "refused" : "accepted");
        printf("UTC trials: %zu answered, %d epoch starts on the even seconds%s, %d after one second, %d after three\n",
               answered, epochs_checked, check_numbers ? " with their pulse counts" : "", short_epochs, long_epochs);
    } else if (scenario == "spans") {
        if (span_checks < 12 || span_longest != 16)
            h.report(std::to_string(span_checks) + " spans checked, the longest over " + std::to_string(span_longest) +
                     " periods");
    }

    printf("%d records compared, %d slots checked on the epoch grid, %u dropped (register %u), %llu record words\n",
           compared, grid, d->drop_count, drops_read, (unsigned long long)record_words_seen);
    printf("floor tap: %d slot ends checked against the model, %d done strobes, last floor %llu cycles after its slot end\n",
           tap_groups_checked, done_strobes, (unsigned long long)tap_latest);
    if (span_checks) printf("spans: %d checked, up to %d periods\n", span_checks, span_longest);
    if (h.mismatches) {
        printf("FAIL %ld mismatches\n", h.mismatches);
        return 1;
    }
    printf("PASS %s: %d statistics records equal to the model word for word, %d floor tap slot ends, %u dropped and counted\n",
           scenario.c_str(), compared, tap_groups_checked, d->drop_count);
    return 0;
}
