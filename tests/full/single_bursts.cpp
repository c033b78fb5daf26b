#include <atomic>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <string>
#include <thread>
#include <vector>

#include "ais_tx.h"
#include "rx.h"

using namespace osier;

namespace {

constexpr int RUNS = 12;
constexpr uint64_t FRAMES = 4500;
constexpr double START = 60.0e-3;      // past the first floors at frame 1,348

struct Outcome {
    int decoded = 0;                    // a good message with the sent bits
    int jobs = 0;
    int repeated = 0;                   // bursts with more than one job
    int failed = 0;                     // failed-frame packets
};

// One burst in bin 79 against -69 dBFS noise on both antennas, SIM_SHORT slots
Outcome run_one(double level, int r) {
    Scene scene;
    scene.seed = 100 + uint64_t(r);
    for (int a = 0; a < 2; ++a) {
        scene.antennas[a].noisy = true;
        scene.antennas[a].noise_db = -69.0;
    }
    Burst b;
    b.kind = BurstKind::ais;
    b.rf_hz = 161.975e6;
    b.level_db = level;
    b.start = START + r * 0.013e-3;
    b.offset_hz = (r % 5 - 2) * 400.0;
    b.phase = 0.3 * r;
    b.seed = 500 + uint64_t(r);
    b.antennas = 3;
    prepare_burst(&b);
    scene.bursts.push_back(b);
    Bits sent = byte_order(b.message);
    const Bits fcs = fcs_bits(sent);
    sent.insert(sent.end(), fcs.begin(), fcs.end());

    rx::RxSettings settings;
    settings.map[0] = rx::MapEntry{rx::TYPE_AIS, 0, 79};
    rx::RxChain chain(settings);
    rx::SceneFrames source(scene, 1);
    rx::SlotGrid grid(EpochPlan::sim_short());
    Outcome o;
    for (uint64_t g = 0; g < FRAMES; ++g, source.advance()) {
        const bool up = g >= rx::FIRST_UP_FRAME;
        chain.push_frame(g, source.next(0).bin.data(), up, source.next(1).bin.data(), up, grid.starts(g));
        o.jobs += int(chain.last_jobs().size());
        for (const rx::ExportPacket& p : chain.take_packets()) {
            const rx::Packet& w = p.words;
            if (!((w[3] >> 24) & 1)) {
                ++o.failed;
                continue;
            }
            Bits bits;
            for (int i = 0; i < int(w[6] & 0xFFFF); ++i) bits.push_back(int((w[8 + i / 32] >> (31 - i % 32)) & 1));
            if (bits == sent) o.decoded = 1;
        }
    }
    o.repeated = o.jobs > 1;
    return o;
}

}  // namespace

int main(int argc, char** argv) {
    std::vector<double> levels;
    int threads = 2;
    for (int k = 1; k < argc; ++k) {
        if (std::string(argv[k]) == "--threads" && k + 1 < argc) threads = std::atoi(argv[++k]);
        else levels.push_back(std::atof(argv[k]));
    }
    if (levels.empty()) levels = {-80, -91, -93, -95, -97, -99};

    std::vector<Outcome> outcomes(levels.size() * RUNS);
    std::atomic<size_t> next{0};
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t)
        pool.emplace_back([&]() {
            for (size_t k; (k = next++) < outcomes.size();) outcomes[k] = run_one(levels[k / RUNS], int(k % RUNS));
        });
    for (auto& t : pool) t.join();

    for (size_t l = 0; l < levels.size(); ++l) {
        Outcome sum;
        for (int r = 0; r < RUNS; ++r) {
            const Outcome& o = outcomes[l * RUNS + size_t(r)];
            sum.decoded += o.decoded;
            sum.jobs += o.jobs;
            sum.repeated += o.repeated;
            sum.failed += o.failed;
        }
        std::printf("level %.0f dBFS: %d of %d decoded, %d jobs, %d bursts with more than one job, %d failed frames\n",
                    levels[l], sum.decoded, RUNS, sum.jobs, sum.repeated, sum.failed);
    }
    return 0;
}
