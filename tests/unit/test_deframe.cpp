#include <cmath>
#include <cstdio>
#include <random>
#include <string>
#include <vector>

#include "rx_decode.h"

namespace {

using rxdecode::Bench;
using rxdecode::Expected;
using rxdecode::Job;
using rxref::Bits;

constexpr uint64_t TAG_BASE = 0x3F000;

struct Frame {
    int entry;
    int bin;
    uint64_t start;
    Bits data;             // in order of transmission
    int flip_fcs = -1;     // check sequence bit sent inverted
    std::string what;
    Bits after_flag;       // bits sent after the start flag, when not a plain frame
};

// The bits after the start flag: stuffed data and check sequence and the end
// flag, or the frame's own bits; the ramp-down holds the level, which reads
// as ones.
Bits sent_after_flag(const Frame& f) {
    if (!f.after_flag.empty()) return f.after_flag;
    Bits body = rxref::with_fcs(f.data);
    if (f.flip_fcs >= 0) body[f.data.size() + size_t(f.flip_fcs)] ^= 1;
    Bits bits = rxref::stuffed(body);
    const Bits flag = {0, 1, 1, 1, 1, 1, 1, 0};
    bits.insert(bits.end(), flag.begin(), flag.end());
    return bits;
}

// Levels of a whole burst: ramp, training, flag, the bits after it, ramp,
// NRZI from level 1
std::vector<int> burst_levels(const Frame& f) {
    Bits bits;
    for (int k = 0; k < 24; ++k) bits.push_back(k & 1);
    const Bits flag = {0, 1, 1, 1, 1, 1, 1, 0};
    bits.insert(bits.end(), flag.begin(), flag.end());
    const Bits tail = sent_after_flag(f);
    bits.insert(bits.end(), tail.begin(), tail.end());
    std::vector<int> levels;
    int level = 1;
    for (int b : bits) {
        if (!b) level = -level;
        levels.push_back(level);
    }
    std::vector<int> out(8, levels.front());
    out.insert(out.end(), levels.begin(), levels.end());
    out.insert(out.end(), 8, levels.back());
    return out;
}

Bits random_bits(std::mt19937_64& random, int n) {
    Bits b(static_cast<size_t>(n));
    for (int& v : b) v = int(random() & 1);
    return b;
}

int longest_run(const Bits& b, size_t from, size_t to) {
    int best = 0, run = 0;
    for (size_t k = from; k < to; ++k) {
        run = b[k] ? run + 1 : 0;
        best = std::max(best, run);
    }
    return best;
}

}  // namespace

int deframe_test(tb::Args& args) {
    Bench bench;
    bench.failures.shown = int(args.number("show", 30));
    const bool bad_expect = args.number("bad_expect", 0) != 0;
    std::mt19937_64 random(77);
    std::vector<Frame> frames;

    // ones that run from the data into the check sequence and from the check
    // sequence into the end flag, and data that starts with five ones after
    // the start flag
    {
        Frame f{0, 79, 300, {}, -1, "stuffing across the check sequence and both flags"};
        for (int tries = 0; tries < 100000; ++tries) {
            Bits d = random_bits(random, 168);
            for (int k = 0; k < 5; ++k) d[size_t(k)] = 1;
            for (int k = 164; k < 168; ++k) d[size_t(k)] = 1;
            const Bits all = rxref::with_fcs(d);
            if (all[168] == 1 && longest_run(all, 179, 184) == 5) {
                f.data = d;
                break;
            }
        }
        frames.push_back(f);
    }
    frames.push_back({1, 81, 320, random_bits(random, 1008), -1, "1,008 data bits"});
    {
        Frame f{2, 83, 340, random_bits(random, 168), -1, "0x7E patterns and six ones in the data"};
        const Bits flag = {0, 1, 1, 1, 1, 1, 1, 0};
        for (size_t at : {16u, 40u, 80u, 152u})
            for (size_t k = 0; k < 8; ++k) f.data[at + k] = flag[k];
        for (size_t k = 100; k < 106; ++k) f.data[k] = 1;
        frames.push_back(f);
    }
    frames.push_back({3, 85, 360, random_bits(random, 168), 3, "check sequence bit 3 inverted"});
    frames.push_back({4, 87, 380, random_bits(random, 168), -1, "168 random data bits"});
    frames.push_back({5, 89, 400, random_bits(random, 440), -1, "440 data bits"});
    {
        // seven ones after 100 stuffed data bits abort the frame
        Frame f{6, 91, 410, {}, -1, "seven ones abort the frame"};
        f.after_flag = rxref::stuffed(random_bits(random, 100));
        for (int k = 0; k < 7; ++k) f.after_flag.push_back(1);
        const Bits more = random_bits(random, 40);
        f.after_flag.insert(f.after_flag.end(), more.begin(), more.end());
        frames.push_back(f);
    }
    {
        Frame f{7, 93, 420, {}, -1, "more than 1,030 bits collected"};
        f.after_flag = rxref::stuffed(random_bits(random, 1100));
        frames.push_back(f);
    }
    {
        Frame f{8, 95, 430, {}, -1, "1,280 bits after the flag with no end"};
        f.after_flag = rxref::stuffed(Bits(1100, 1));
        frames.push_back(f);
    }

    if (frames[0].data.empty()) {
        printf("FAIL deframe: no data found for the stuffing case\n");
        return 1;
    }

    // SCENE
    osier::Scene scene;
    scene.seed = 19;
    for (auto& antenna : scene.antennas) {
        antenna.noisy = true;
        antenna.noise_db = -50.0;
    }
    uint64_t last = 0;
    for (const Frame& f : frames) {
        osier::Burst b = rxbench::ais_burst(f.bin, -60.0, rxbench::frame_time(double(f.start)), 60 + f.entry);
        b.symbols = burst_levels(f);
        b.running.assign(1, 0);
        for (int a : b.symbols) b.running.push_back(b.running.back() + a);
        b.length = double(b.symbols.size()) / osier::AIS_BAUD;
        scene.bursts.push_back(b);
        last = std::max(last, f.start + uint64_t(b.length * 50000.0) + 60);
    }
    const uint64_t total = last + 40;
    rxbench::ChannelRun run;
    rxbench::render_channels(scene, total, &run);

    std::array<int, 16> bins{};
    for (int e = 0; e < 16; ++e) bins[e] = 200 + e;
    for (const Frame& f : frames) bins[f.entry] = f.bin;
    const rxdecode::FrameWords words =
        rxdecode::ring_frames(run, bins, [](uint64_t, int) { return false; }, [](uint64_t, int) { return false; });

    bench.tag_base = TAG_BASE;
    bench.frames = &words;
    bench.bins = bins;
    bench.pulses.push({3, 0x00400000u, false});
    std::vector<Expected> expected;
    for (const Frame& f : frames) {
        Job job;
        job.entry = f.entry;
        job.start = f.start;
        job.floor[0] = rxdecode::floor_code(run, 0, f.bin, 40, 290);
        job.floor[1] = rxdecode::floor_code(run, 1, f.bin, 40, 290);
        job.offer = job.start + 20;
        bench.jobs.push_back(job);
        expected.push_back(rxdecode::model_context(job, f.bin, words, TAG_BASE, bench.pulses));
    }

    // RUN
    bench.frame_cycles = int(args.number("frame_cycles", 384));
    bench.grant_rate = int(args.number("grant_rate", 90));
    bench.reset();
    bench.run(total);
    rxdecode::compare(bench, expected);

    // FRAMES AGAINST THE BITS SENT
    // Each entry must report its frame on path 0 with the bits sent, the
    // residue deciding the status.
    int checked = 0;
    for (const Frame& f : frames) {
        Bits tail = sent_after_flag(f);
        tail.insert(tail.end(), 8, 1);
        const rxref::Deframed d = rxref::deframe(tail);
        Bits want = d.bits;
        const bool good = d.good;
        if (!d.ended) bench.failures.add("deframe reference: the frame of entry " + std::to_string(f.entry) + " never ends");
        if (f.after_flag.empty() && good == (f.flip_fcs >= 0))
            bench.failures.add("deframe reference: residue of entry " + std::to_string(f.entry));
        if (f.after_flag.empty() && (size_t(d.n) != f.data.size() + 16 || d.bits != (f.flip_fcs >= 0 ? d.bits : rxref::with_fcs(f.data))))
            bench.failures.add("deframe reference: bits of entry " + std::to_string(f.entry));
        if (bad_expect && f.entry == 2) want[40] ^= 1;
        const rxdecode::rx::Packet* found = nullptr;
        for (const auto& p : bench.packets)
            if (p.size() >= 8 && int((p[3] >> 16) & 0xFF) == f.entry && ((p[3] >> 28) & 3) == 0) found = &p;
        if (!found) {
            bench.failures.add("deframe: no path-0 message for entry " + std::to_string(f.entry) + " (" + f.what + ")");
            continue;
        }
        const rxdecode::rx::Packet& p = *found;
        const int n = int(p[6] & 0xFFFF);
        const bool status_good = (p[3] >> 24) & 1;
        Bits got;
        for (int k = 0; k < n && size_t(8 + k / 32) < p.size(); ++k) got.push_back(int((p[size_t(8 + k / 32)] >> (31 - k % 32)) & 1));
        std::string diff;
        if (status_good != good) diff += std::string(" status ") + (status_good ? "good" : "failed");
        if (n != d.n) diff += " n " + std::to_string(n) + " of " + std::to_string(d.n);
        else if (got != want) {
            size_t k = 0;
            while (k < got.size() && got[k] == want[k]) ++k;
            diff += " bit " + std::to_string(k) + " differs";
        }
        if (!diff.empty()) bench.failures.add("deframe mismatch: entry " + std::to_string(f.entry) + " (" + f.what + "):" + diff);
        ++checked;
    }

    printf("deframe: %d frames checked against the bits sent, %zu packets, %llu cycles\n", checked,
           bench.packets.size(), (unsigned long long)bench.cycle);
    if (bench.failures.count) {
        printf("FAIL deframe: %ld errors\n", bench.failures.count);
        return 1;
    }
    printf("PASS deframe: stuffing, flags, lengths and check sequence as sent, and equal to the bit-exact engine\n");
    return 0;
}
