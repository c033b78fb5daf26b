#include <cmath>
#include <cstdio>
#include <string>
#include <vector>

#include "rx_decode.h"

namespace {

using rxdecode::Bench;
using rxdecode::Expected;
using rxdecode::Job;

constexpr uint64_t FRAMES = 1800;
constexpr uint64_t TAG_BASE = 0xFFFC00;      // tags wrap at frame 1024

struct Burst {
    int entry;
    int bin;
    double level_a, level_b;     // dBFS on each antenna, below -200 for none
    double offset_hz;
    uint64_t start;              // frame
    uint64_t seed;
    std::string what;
};

}  // namespace

int engine_test(tb::Args& args) {
    Bench bench;
    bench.failures.shown = int(args.number("show", 30));
    const bool bad_expect = args.number("bad_expect", 0) != 0;

    // SCENE
    // One burst per entry. Entry 4 holds two ships in different sectors
    // (RX-3), entry 5 loses antenna B mid-burst, entry 6 meets a map mark.
    const std::vector<Burst> bursts = {
        {0, 79, -66, -66, 0.0, 300, 41, "both antennas, 23 dB"},
        {1, 81, -76, -78, 0.0, 310, 42, "both antennas, 13 dB"},
        {2, 83, -70, -70, 1000.0, 320, 43, "+1 kHz"},
        {3, 85, -70, -70, -1000.0, 330, 44, "-1 kHz"},
        {4, 87, -62, -88, 0.0, 340, 45, "ship X strong on A"},
        {4, 87, -88, -62, 0.0, 343, 46, "ship Y strong on B"},
        {5, 89, -66, -66, 0.0, 350, 47, "antenna B down from frame 900"},
        {6, 91, -66, -66, 0.0, 360, 48, "map mark at frame 760"},
        {7, 93, -64, -300, 0.0, 370, 49, "antenna A alone"},
        {8, 95, -66, -66, 0.0, 380, 50, "antenna B down from frame 420, before the start flag"},
        {9, 97, -74, -74, 500.0, 390, 51, "both antennas, 15 dB, +500 Hz"},
        {10, 99, -85, -85, 0.0, 400, 52, "both antennas, 4 dB"},
        {11, 101, -20, -26, -500.0, 410, 53, "strong, ring shifts above 0"},
    };
    osier::Scene scene;
    scene.seed = 9;
    for (auto& antenna : scene.antennas) {
        antenna.noisy = true;
        antenna.noise_db = -50.0;
    }
    for (const Burst& b : bursts)
        for (int a = 0; a < 2; ++a) {
            const double level = a ? b.level_b : b.level_a;
            if (level < -200) continue;
            osier::Burst burst = rxbench::ais_burst(b.bin, level, rxbench::frame_time(double(b.start)), b.seed, b.offset_hz);
            burst.antennas = 1u << a;
            scene.bursts.push_back(burst);
        }
    rxbench::ChannelRun run;
    rxbench::render_channels(scene, FRAMES, &run);

    std::array<int, 16> bins{};
    for (int e = 0; e < 16; ++e) bins[e] = 100 + e;
    for (const Burst& b : bursts) bins[b.entry] = b.bin;
    // Code 15 goes into entry 5's ring of B alone, so that the collision of
    // entry 4 keeps its ship on B; each context reads only its own entry.
    rxdecode::FrameWords words = rxdecode::ring_frames(
        run, bins, [](uint64_t, int) { return false; }, [](uint64_t g, int e) { return e == 6 && g == 760; });
    for (uint64_t g = 900; g < 960; ++g) words[g][1][5] = rxref::ring_word(0, 0, false, false).pack();
    for (uint64_t g = 420; g < 440; ++g) words[g][1][8] = rxref::ring_word(0, 0, false, false).pack();

    // JOBS
    bench.tag_base = TAG_BASE;
    bench.frames = &words;
    bench.bins = bins;
    bench.pulses.push({7, 0x0001F000u, false});
    bench.pulses.push({8, 0x0001F000u + 102400000u, true});
    std::vector<Expected> expected;
    for (const Burst& b : bursts) {
        if (b.what == "ship Y strong on B") continue;
        Job job;
        job.entry = b.entry;
        job.start = b.start + uint64_t(b.entry % 3);
        job.floor[0] = rxdecode::floor_code(run, 0, b.bin, 40, 290);
        job.floor[1] = rxdecode::floor_code(run, 1, b.bin, 40, 290);
        job.offer = job.start + 20;
        bench.jobs.push_back(job);
    }
    for (const Job& job : bench.jobs)
        expected.push_back(rxdecode::model_context(job, bins[job.entry], words, TAG_BASE, bench.pulses));

    if (args.number("list", 0))
        for (const Expected& x : expected) {
            printf("entry %d: finished %d cut %d no_flag %d symbols %zu reports", x.job.entry, x.finished, x.cut,
                   x.no_flag, x.symbols.size());
            for (const auto& r : x.reports) printf(" [path %d good %d n %d]", r.path, r.good, r.n);
            printf("\n");
        }

    // what each job must show in the model, so that the scene keeps its intent
    auto good_paths = [&](int entry) {
        std::vector<int> paths;
        for (const Expected& x : expected)
            if (x.job.entry == entry)
                for (const auto& r : x.reports)
                    if (r.good) paths.push_back(r.path);
        return paths;
    };
    auto require = [&](bool ok, const std::string& what) {
        if (!ok) bench.failures.add("case intent: " + what);
    };
    for (int e : {0, 1, 2, 3, 7, 11}) require(!good_paths(e).empty(), "entry " + std::to_string(e) + " decodes");
    for (const Expected& x : expected)
        if (x.job.entry == 11) require(x.acquisition.K > 0, "entry 11 needs the extra shift K");
    const auto collision = good_paths(4);
    require(collision.size() == 2, "the two-sector collision gives two good frames (RX-3), got " +
                                       std::to_string(collision.size()));
    require(!good_paths(5).empty(), "entry 5 decodes with antenna B dropped after its start flag");
    require(!good_paths(8).empty(), "entry 8 decodes with antenna B dropped before its start flag");
    for (const Expected& x : expected) {
        bool dropped = false;
        for (const auto& t : x.symbols) dropped |= t.dropped[1];
        if (x.job.entry == 5 || x.job.entry == 8) require(dropped, "entry " + std::to_string(x.job.entry) + " drops B");
        for (const auto& r : x.reports) {
            if (x.job.entry == 5 && r.path == 0) require(r.used[1], "entry 5 reports B as used, dropped after the flag");
            if (x.job.entry == 8 && r.path == 0) require(!r.used[1], "entry 8 reports B as unused");
        }
    }
    for (const Expected& x : expected) {
        if (x.job.entry == 6) require(x.cut && x.reports.empty(), "entry 6 is cut by the map mark");
        if (x.job.entry != 6) require(x.finished && !x.cut, "job of entry " + std::to_string(x.job.entry) + " finishes");
    }

    // RUN
    bench.frame_cycles = int(args.number("frame_cycles", 512));
    bench.grant_rate = int(args.number("grant_rate", 85));
    bench.pkt_gnt_delay = int(args.number("packet_delay", 3));
    bench.reset();
    bench.run(FRAMES);
    rxdecode::compare(bench, expected, bad_expect);

    uint32_t good = 0, failed = 0, cut = 0, flagless = 0;
    for (const Expected& x : expected) {
        for (const auto& r : x.reports) (r.good ? good : failed) += 1;
        cut += x.cut;
        flagless += x.no_flag;
    }
    auto counter = [&](const char* name, uint32_t got, uint32_t want) {
        if (got != want)
            bench.failures.add(std::string("counter ") + name + " " + std::to_string(got) + ", expected " + std::to_string(want));
    };
    counter("FRAMES_GOOD", bench.dut->frames_good, good);
    counter("FRAMES_FAILED", bench.dut->frames_failed, failed);
    counter("CUT_JOBS", bench.dut->cut_jobs, cut);
    counter("NO_FLAG", bench.dut->no_flag, flagless);
    counter("JOBS", bench.dut->jobs, uint32_t(bench.jobs.size()));
    counter("DROPPED_JOBS", bench.dut->dropped_jobs, 0);

    printf("engine: %zu jobs, %u good frames, %u failed, %u cut, %u without a flag, %ld ring reads in %llu cycles\n",
           bench.jobs.size(), good, failed, cut, flagless, bench.read_requests, (unsigned long long)bench.cycle);
    if (bench.failures.count) {
        printf("FAIL engine: %ld errors\n", bench.failures.count);
        return 1;
    }
    printf("PASS engine: every traced symbol, acquisition and message packet equal to the bit-exact engine\n");
    return 0;
}
