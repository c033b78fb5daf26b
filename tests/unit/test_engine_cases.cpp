#include <algorithm>
#include <cmath>
#include <cstdio>
#include <string>
#include <vector>

#include "rx_decode.h"

namespace {

using rxdecode::Bench;
using rxdecode::Expected;
using rxdecode::Job;

constexpr uint64_t TAG_BASE = 0xFFFC00;
constexpr uint64_t LIMIT_FRAMES = 250;       // 5 ms
constexpr uint64_t SLOT_FRAMES = 1334;       // 26.67 ms, rounded up
constexpr uint64_t WRAP = (uint64_t(1) << 21) - 1;   // stamps count frames modulo 2**21
constexpr uint64_t ROUND_CYCLES = 384;       // one round of an engine's slots
constexpr uint64_t GRANT_CYCLES = 16;

struct Ship {
    int entry;
    int bin;
    double level_a, level_b;     // dBFS, below -200 for none
    double start;                // frame, may be fractional
    uint64_t seed;
    double offset_hz = 0.0;
    int data_bits = 0;           // 0 for the generator's own message
};

// Frame in which the end flag of a reported frame has been read, from its
// arrival, its bit count and the stuffed zeros its bits take on the air
uint64_t end_flag_frame(const osier::rx::MessageReport& r) {
    int ones = 0, stuffed = 0;
    for (int k = 0; k < r.n; ++k) {
        const bool one = r.bits[size_t(k)] != 0;
        ones = one ? ones + 1 : 0;
        if (ones == 5) {
            ++stuffed;
            ones = 0;
        }
    }
    const uint64_t first = r.arrival + 125 + uint64_t(osier::rx_tables::C_A);
    const uint64_t end = first + 125 * uint64_t(15 + r.n + stuffed);
    return (end / 24 + 2 - TAG_BASE) & WRAP;
}

// Frames written when step k of a context can run: its last frame n + 1 on
// any path's grid, plus one
uint64_t step_frame(const rxdecode::Expected& x, int k) {
    const uint64_t n0 = x.job.start + 42;
    uint64_t last = 0;
    for (int p = 0; p < 3; ++p)
        last = std::max(last, (24 * n0 + uint64_t(x.acquisition.tau_p[p]) + 125 * uint64_t(k)) / 24 + 1);
    return last + 1;
}

}  // namespace

int engine_case_test(tb::Args& args) {
    Bench bench;
    bench.failures.shown = int(args.number("show", 30));
    const std::string which = args.text("case");
    auto require = [&](bool ok, const std::string& what) {
        if (!ok) bench.failures.add("case intent: " + what);
    };

    // SCENE
    // rx12: one ship on both antennas, and ADC A lost from frame 800, in the
    // middle of its message. rx15: ship X strong on A and ship Y strong on B
    // in each of three entries, Y 0, 5.2 and 15.6 frames after X. report:
    // ship X on A alone and ship Y on B alone one bit later, 40 data bits
    // each, so that paths 1 and 2 end with good frames while path 0 runs on.
    std::vector<Ship> ships;
    uint64_t frames = 2000, loss = 0;
    if (which == "rx12") {
        ships = {{0, 79, -66, -66, 300, 61}};
        loss = 800;
        frames = 3100;
    } else if (which == "rx15") {
        const double delay[3] = {0.0, 5.2, 15.6};
        for (int k = 0; k < 3; ++k) {
            ships.push_back({1 + k, 81 + 2 * k, -62, -88, 300.0 + 10 * k, 70 + uint64_t(k)});
            ships.push_back({1 + k, 81 + 2 * k, -88, -62, 300.0 + 10 * k + delay[k], 80 + uint64_t(k)});
        }
    } else if (which == "runon") {
        // ship X strong on A with 72 data bits and ship Y strong on B with
        // 168, in one slot, so that Y's end flag comes 96 bits after X's
        ships = {{4, 30, -62, -88, 300.0, 91, 0.0, 72}, {4, 30, -88, -62, 300.0, 92, 0.0, 168}};
    } else if (which == "report") {
        const double bit = 50e3 / osier::AIS_BAUD;
        const double start = 300.0 + double(args.number("timing", 40)) / 100.0;
        ships = {{4, 30, -20.2, -300, start, uint64_t(args.number("ship_seed", 107)), 300.0, 40},
                 {4, 30, -300, -20.2, start + bit, uint64_t(args.number("ship_seed", 107)) + 1, -200.0, 40}};
        frames = 1500;
    } else {
        printf("FAIL engine case: +case= must name rx12, rx15, runon or report, not '%s'\n", which.c_str());
        return 1;
    }
    osier::Scene scene;
    scene.seed = which == "report" ? uint64_t(args.number("seed", 23)) : 19;
    for (auto& antenna : scene.antennas) {
        antenna.noisy = true;
        antenna.noise_db = which == "report" ? 20.0 * std::log10(2.0 * std::sqrt(2.0) / osier::FULL_SCALE) : -50.0;
    }
    for (const Ship& s : ships)
        for (int a = 0; a < 2; ++a) {
            const double level = a ? s.level_b : s.level_a;
            if (level < -200) continue;
            osier::Burst burst = rxbench::ais_burst(s.bin, level, rxbench::frame_time(s.start), s.seed, s.offset_hz);
            if (s.data_bits) {
                burst.message = osier::ais_payload(s.seed, -1, s.data_bits);
                burst.symbols = osier::ais_symbols(burst.message);
                burst.length = double(burst.symbols.size()) / osier::AIS_BAUD;
                burst.running.assign(1, 0);
                for (int v : burst.symbols) burst.running.push_back(burst.running.back() + v);
            }
            burst.antennas = 1u << a;
            scene.bursts.push_back(burst);
        }
    rxbench::ChannelRun run;
    rxbench::render_channels(scene, frames, &run);

    std::array<int, 16> bins{};
    for (int e = 0; e < 16; ++e) bins[e] = 100 + e;
    for (const Ship& s : ships) bins[s.entry] = s.bin;
    rxdecode::FrameWords words = rxdecode::ring_frames(
        run, bins, [&](uint64_t g, int a) { return loss && a == 0 && g >= loss; },
        [](uint64_t, int) { return false; });

    // JOBS
    bench.tag_base = TAG_BASE;
    bench.frames = &words;
    bench.bins = bins;
    bench.pulses.push({7, 0x0001F000u, false});
    for (size_t k = 0; k < ships.size(); ++k) {
        if (k > 0 && ships[k].entry == ships[k - 1].entry) continue;
        Job job;
        job.entry = ships[k].entry;
        job.start = uint64_t(ships[k].start);
        job.floor[0] = rxdecode::floor_code(run, 0, ships[k].bin, 40, 290);
        job.floor[1] = rxdecode::floor_code(run, 1, ships[k].bin, 40, 290);
        job.offer = job.start + 20;
        bench.jobs.push_back(job);
    }
    std::vector<Expected> expected;
    for (const Job& job : bench.jobs)
        expected.push_back(rxdecode::model_context(job, bins[job.entry], words, TAG_BASE, bench.pulses));

    // INTENT IN THE MODEL
    uint64_t end_frame = 0;
    for (const Expected& x : expected) {
        std::vector<const osier::rx::MessageReport*> good;
        for (const auto& r : x.reports)
            if (r.good) good.push_back(&r);
        require(x.finished && !x.cut, "the job of entry " + std::to_string(x.job.entry) + " finishes");
        if (which == "rx12") {
            require(good.size() == 1, "one good frame with antenna A lost, got " + std::to_string(good.size()));
            if (good.empty()) continue;
            end_frame = end_flag_frame(*good[0]);
            int dropped_at = 0;
            for (const auto& t : x.symbols)
                if (t.dropped[0] && !dropped_at) dropped_at = t.k;
            const uint64_t since = (good[0]->arrival + 125 + osier::rx_tables::C_A - 24 * (x.job.start + TAG_BASE + 42)) &
                                   (24 * (WRAP + 1) - 1);
            const int first_bit = int(since / 125);
            require(dropped_at > first_bit && uint64_t(loss) < end_frame,
                    "antenna A leaves path 0 between the start flag and the end flag, at symbol " + std::to_string(dropped_at));
            // the model's own report and release
            const uint64_t step_frame = x.job.start + 42 + (125 * uint64_t(good[0]->step)) / 24;
            require(step_frame <= end_frame + LIMIT_FRAMES,
                    "the model reports the good frame at frame " + std::to_string(step_frame) + ", its end flag at " +
                        std::to_string(end_frame));
            const uint64_t last = x.job.start + 42 + (125 * uint64_t(x.symbols.size())) / 24;
            require(last <= end_frame + SLOT_FRAMES, "the model's context runs to frame " + std::to_string(last));
        } else if (which == "rx15" || which == "runon") {
            require(good.size() == 2 && good[0]->bits != good[1]->bits,
                    "entry " + std::to_string(x.job.entry) + " decodes both ships, got " + std::to_string(good.size()) +
                        " good frames");
            printf("%s entry %d:", which.c_str(), x.job.entry);
            for (const auto* r : good) printf(" good frame of %d bits on path %d", r->n, r->path);
            printf("\n");
        } else {
            // X on path 1 and Y on path 2, each reported in the step where its
            // path ended, while path 0 runs on beyond the limit
            int on_path[3] = {-1, -1, -1};
            for (const auto* r : good)
                for (size_t s = 0; s < ships.size(); ++s) {
                    const osier::Bits data = osier::byte_order(osier::ais_payload(ships[s].seed, -1, ships[s].data_bits));
                    osier::Bits sent = data, fcs = osier::fcs_bits(data);
                    sent.insert(sent.end(), fcs.begin(), fcs.end());
                    if (std::equal(sent.begin(), sent.end(), r->bits.begin(), r->bits.end())) on_path[r->path] = int(s);
                }
            require(good.size() == 2 && on_path[1] == 0 && on_path[2] == 1,
                    "ship X decoded on path 1 and ship Y on path 2, got " + std::to_string(good.size()) + " good frames");
            for (const auto* r : good)
                require(r->step == x.last_step[r->path], "the model reports path " + std::to_string(r->path) +
                                                             "'s good frame in step " + std::to_string(r->step) +
                                                             ", its path ended in step " +
                                                             std::to_string(x.last_step[r->path]));
            if (good.empty()) continue;
            end_frame = end_flag_frame(*good[0]);
            const uint64_t last = step_frame(x, int(x.symbols.size()));
            require(last > end_frame + LIMIT_FRAMES,
                    "path 0 runs on to frame " + std::to_string(last) + ", beyond 5 ms of the first end flag at frame " +
                        std::to_string(end_frame));
            printf("report: path 0 %s, last step %zu needs frame %llu; first end flag at frame %llu\n",
                   x.path_flag[0] ? "found a start flag" : "found no start flag", x.symbols.size(),
                   (unsigned long long)last, (unsigned long long)end_frame);
        }
    }

    // RUN
    bench.frame_cycles = int(args.number("frame_cycles", 512));
    bench.grant_rate = int(args.number("grant_rate", 85));
    bench.pkt_gnt_delay = int(args.number("packet_delay", 3));
    bench.reset();
    bench.run(frames);
    // RX-12 LIMITS
    if (which == "rx12") {
        uint64_t reported = 0;
        // status bit 0 of the first body word marks a good frame
        for (size_t k = 0; k < bench.packets.size(); ++k)
            if (bench.packets[k].size() > 3 && (bench.packets[k][3] >> 24) & 1) reported = bench.packet_written[k];
        if (!reported || !end_frame)
            bench.failures.add("limit: no good frame reported");
        else if (reported > end_frame + LIMIT_FRAMES)
            bench.failures.add("limit: good frame reported at frame " + std::to_string(reported) + ", " +
                               std::to_string(reported - end_frame) + " frames after its end flag, beyond 5 ms");
        if (bench.busy_written > end_frame + SLOT_FRAMES)
            bench.failures.add("release: context busy until frame " + std::to_string(bench.busy_written) +
                               ", more than a slot after the end flag at " + std::to_string(end_frame));
        printf("rx12: end flag at frame %llu, good frame out at frame %llu, context free at frame %llu\n",
               (unsigned long long)end_frame, (unsigned long long)reported, (unsigned long long)bench.busy_written);
    }

    // REPORT TIMING
    // A good frame's packet is granted within two rounds of the trace of the
    // step in which its path ended, one for the step itself and one to form
    // the packet, and leaves within 5 ms of its end flag.
    if (which == "report") {
        auto step_cycle = [&](const Expected& x, int k, uint64_t* cycle) {
            for (const rxdecode::SymbolRecord& s : bench.symbols)
                if (s.start == bench.tag(x.job.start) && s.entry == x.job.entry && s.k == k) {
                    *cycle = s.cycle;
                    return true;
                }
            return false;
        };
        for (const Expected& x : expected) {
            uint64_t last_cycle = 0;
            step_cycle(x, int(x.symbols.size()), &last_cycle);
            for (size_t i = 0; i < x.reports.size(); ++i) {
                const osier::rx::MessageReport& r = x.reports[i];
                if (!r.good) continue;
                const std::string what = "path " + std::to_string(r.path) + "'s good frame";
                size_t found = bench.packets.size();
                for (size_t k = 0; k < bench.packets.size(); ++k)
                    if (bench.packets[k] == x.packets[i]) found = k;
                uint64_t ended = 0;
                if (found == bench.packets.size() || !step_cycle(x, r.step, &ended)) {
                    bench.failures.add("report timing: " + what + " has no packet or no trace of step " +
                                       std::to_string(r.step));
                    continue;
                }
                const uint64_t granted = bench.packet_cycle[found], end = end_flag_frame(r);
                printf("report: %s ended in step %d at cycle %llu, packet granted at cycle %llu (+%lld), out at "
                       "frame %llu, end flag at frame %llu; last step %zu at cycle %llu\n",
                       what.c_str(), r.step, (unsigned long long)ended, (unsigned long long)granted,
                       (long long)(granted - ended), (unsigned long long)bench.packet_written[found],
                       (unsigned long long)end, x.symbols.size(), (unsigned long long)last_cycle);
                if (granted > ended + 2 * ROUND_CYCLES + GRANT_CYCLES)
                    bench.failures.add("report timing: " + what + " granted " + std::to_string(granted - ended) +
                                       " cycles after step " + std::to_string(r.step) + ", where its path ended, bound " +
                                       std::to_string(2 * ROUND_CYCLES + GRANT_CYCLES));
                if (bench.packet_written[found] > end + LIMIT_FRAMES)
                    bench.failures.add("limit: " + what + " out at frame " + std::to_string(bench.packet_written[found]) +
                                       ", " + std::to_string(bench.packet_written[found] - end) +
                                       " frames after its end flag, beyond 5 ms");
            }
        }
    }

    rxdecode::compare(bench, expected);

    uint32_t good = 0, failed = 0;
    for (const Expected& x : expected)
        for (const auto& r : x.reports) (r.good ? good : failed) += 1;
    if (bench.dut->frames_good != good)
        bench.failures.add("counter FRAMES_GOOD " + std::to_string(bench.dut->frames_good) + ", expected " + std::to_string(good));
    if (bench.dut->frames_failed != failed)
        bench.failures.add("counter FRAMES_FAILED " + std::to_string(bench.dut->frames_failed) + ", expected " +
                           std::to_string(failed));

    printf("engine %s: %zu jobs, %u good frames, %u failed\n", which.c_str(), bench.jobs.size(), good, failed);
    if (bench.failures.count) {
        printf("FAIL engine %s: %ld errors\n", which.c_str(), bench.failures.count);
        return 1;
    }
    printf("PASS engine %s: traces and packets equal to the bit-exact engine, intent and limits met\n", which.c_str());
    return 0;
}
