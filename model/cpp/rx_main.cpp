#include <algorithm>
#include <chrono>
#include <cmath>
#include <cerrno>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "ais_tx.h"
#include "rx.h"

using namespace osier;

namespace {

void usage() {
    std::fprintf(stderr,
                 "usage: osier_rx --scene FILE [options]\n"
                 "  --scene FILE            scene in the generator's text format\n"
                 "  --frames N              frames to run (default: two slots past the last burst)\n"
                 "  --sim-short             SIM_SHORT time base: 64-frame slots, 96-frame 1PPS period\n"
                 "  --map E:TYPE:GROUP:BIN  map entry E (type 0 off, 1 AIS, 2 IQ); repeatable.\n"
                 "                          The default map is 0:1:0:79 and 1:1:0:81.\n"
                 "  --map-write F:E:VALUE   host write of MAP[E] before frame F; repeatable\n"
                 "  --energy-threshold V    ENERGY_THRESHOLD (default 0x2000)\n"
                 "  --correlation-threshold V  CORRELATION_THRESHOLD (default 0x78)\n"
                 "  --pps PAIR              1PPS markers at PAIR + k periods (default: none)\n"
                 "  --down ANTENNA[:F]      hold antenna A or B down from frame F (default 0) to the end,\n"
                 "                          as after a lost ADC clock; repeatable\n"
                 "  --words                 print every export word after its packet line\n"
                 "  --jobs                  print every job record as the detector writes it, and every\n"
                 "                          end notice in the frame the detector takes it\n"
                 "  --trace                 print each context's acquisition and symbol values\n"
                 "  --threads N             1, or 2 to run each antenna's chain on its own thread (default 2)\n");
}

bool parse_number(const std::string& text, long long* value) {
    char* end = nullptr;
    errno = 0;
    *value = std::strtoll(text.c_str(), &end, 0);
    return errno == 0 && !text.empty() && *end == '\0';
}

bool split_numbers(const std::string& text, size_t count, std::vector<long long>* out) {
    out->clear();
    std::stringstream in(text);
    std::string part;
    while (std::getline(in, part, ':')) {
        long long v;
        if (!parse_number(part, &v)) return false;
        out->push_back(v);
    }
    return out->size() == count;
}

std::string hex_bits(const std::vector<uint8_t>& bits, int n) {
    std::string out;
    char digit[4];
    for (int i = 0; i < n; i += 4) {
        int v = 0;
        for (int b = 0; b < 4; ++b) v = (v << 1) | (i + b < n ? bits[size_t(i + b)] : 0);
        std::snprintf(digit, sizeof digit, "%x", v);
        out += digit;
    }
    return out;
}

void print_packet(const rx::ExportPacket& p, bool words) {
    const rx::Packet& w = p.words;
    const unsigned kind = w[0] >> 24;
    if (kind == 1) {
        const unsigned status = w[3] >> 24;
        const int n = int(w[6] & 0xFFFF);
        std::vector<uint8_t> bits;
        for (int i = 0; i < n; ++i) bits.push_back(uint8_t((w[8 + i / 32] >> (31 - i % 32)) & 1));
        std::printf("msg frame %llu engine %d entry %u bin %u path %u good %u hold %u used %u%u n %d pulse %u pair %u "
                    "fraction %u bits %s\n",
                    (unsigned long long)p.frame, p.writer, (w[3] >> 16) & 255, w[3] & 511, (status >> 4) & 3,
                    status & 1, (status >> 1) & 1, (status >> 2) & 1, (status >> 3) & 1, n, w[4], w[5], w[6] >> 24,
                    hex_bits(bits, n).c_str());
    } else {
        std::printf("iq frame %llu entry %u bin %u burst %u index %u flags 0x%02x m %u ea %u eb %u pulse %u pair %u\n",
                    (unsigned long long)p.frame, (w[3] >> 16) & 255, w[3] & 511, w[4] >> 16, w[4] & 0xFFFF,
                    w[3] >> 24, w[7] & 0xFFFF, w[7] >> 24, (w[7] >> 16) & 255, w[5], w[6]);
    }
    if (words) {
        std::printf("words");
        for (uint32_t v : w) std::printf(" %08x", v);
        std::printf("\n");
    }
}

void print_context(const rx::ContextRecord& c) {
    const rx::Acquisition& a = c.acquisition;
    std::printf("context engine %d entry %d start %llu assigned %llu finished %llu cut %d expired %d no_flag %d "
                "reports %zu\n",
                c.engine, c.job.entry, (unsigned long long)c.job.start, (unsigned long long)c.assigned,
                (unsigned long long)c.finished, int(c.cut), int(c.expired), int(c.no_flag), c.reports.size());
    if (!c.acquired) return;
    std::printf("acquisition K %d sd %d", a.K, a.sd);
    for (int p = 0; p < rx::PATHS; ++p)
        std::printf(" A%d %d tau%d %d w%d %d %d sz%d %d S%d %d", p, a.angle_p[p], p, a.tau_p[p], p, a.w_re[p],
                    a.w_im[p], p, a.sz[p], p, a.S[p]);
    std::printf("\n");
    for (const rx::SymbolTrace& t : c.symbols) {
        std::printf("symbol %d x %d %d %d %d alone %d %d %d %d D %d %d %d %d %d %d z %d %d %d", t.k, t.x[0].i,
                    t.x[0].q, t.x[1].i, t.x[1].q, t.x_alone[0].i, t.x_alone[0].q, t.x_alone[1].i, t.x_alone[1].q,
                    t.D[0].i, t.D[0].q, t.D[1].i, t.D[1].q, t.D[2].i, t.D[2].q, t.z[0], t.z[1], t.z[2]);
        for (int p = 0; p < rx::PATHS; ++p)
            std::printf(" M%d %d %d %d %d", p, t.metric[p][0], t.metric[p][1], t.metric[p][2], t.metric[p][3]);
        std::printf(" d %d %d %d active %d%d%d dropped %d%d\n", t.decision[0], t.decision[1], t.decision[2],
                    int(t.active[0]), int(t.active[1]), int(t.active[2]), int(t.dropped[0]), int(t.dropped[1]));
    }
}

}  // namespace

int run(int argc, char** argv) {
    std::string scene_name;
    long long frames = -1, pps = -1, threads = 2;
    bool sim_short = false, words = false, trace = false, jobs = false;
    rx::RxSettings settings;
    bool map_given = false;
    struct MapWrite {
        long long frame, entry, value;
    };
    std::vector<MapWrite> writes;
    long long down_from[2] = {-1, -1};

    // OPTIONS
    for (int k = 1; k < argc; ++k) {
        const std::string arg = argv[k];
        auto value = [&](long long* out) {
            if (k + 1 >= argc || !parse_number(argv[k + 1], out)) {
                std::fprintf(stderr, "osier_rx: %s needs a number\n", arg.c_str());
                std::exit(2);
            }
            ++k;
        };
        std::vector<long long> parts;
        long long v;
        if (arg == "--scene" && k + 1 < argc) {
            scene_name = argv[++k];
        } else if (arg == "--frames") {
            value(&frames);
        } else if (arg == "--sim-short") {
            sim_short = true;
        } else if (arg == "--words") {
            words = true;
        } else if (arg == "--jobs") {
            jobs = true;
        } else if (arg == "--trace") {
            trace = true;
        } else if (arg == "--threads") {
            value(&threads);
        } else if (arg == "--pps") {
            value(&pps);
        } else if (arg == "--energy-threshold") {
            value(&v);
            settings.energy_threshold = uint32_t(v) & 0xFFFF;
        } else if (arg == "--correlation-threshold") {
            value(&v);
            settings.correlation_threshold = uint32_t(v) & 0xFF;
        } else if (arg == "--map" && k + 1 < argc) {
            if (!split_numbers(argv[++k], 4, &parts) || parts[0] < 0 || parts[0] > 15) {
                std::fprintf(stderr, "osier_rx: --map takes E:TYPE:GROUP:BIN, not %s\n", argv[k]);
                return 2;
            }
            if (!map_given) settings.map = rx::Map{};
            map_given = true;
            rx::MapEntry e;
            e.type = int(parts[1]);
            e.group = int(parts[2]);
            e.bin = int(parts[3]) & 511;
            settings.map[size_t(parts[0])] = e;
        } else if (arg == "--map-write" && k + 1 < argc) {
            if (!split_numbers(argv[++k], 3, &parts) || parts[1] < 0 || parts[1] > 15) {
                std::fprintf(stderr, "osier_rx: --map-write takes F:E:VALUE, not %s\n", argv[k]);
                return 2;
            }
            writes.push_back({parts[0], parts[1], parts[2]});
        } else if (arg == "--down" && k + 1 < argc) {
            const std::string text = argv[++k];
            const size_t colon = text.find(':');
            const std::string name = text.substr(0, colon);
            long long from = 0;
            const int antenna = name == "A" || name == "a" ? 0 : name == "B" || name == "b" ? 1 : -1;
            if (antenna < 0 || (colon != std::string::npos && (!parse_number(text.substr(colon + 1), &from) || from < 0))) {
                std::fprintf(stderr, "osier_rx: --down takes A or B and an optional :FRAME, not %s\n", text.c_str());
                return 2;
            }
            down_from[antenna] = from;
        } else if (arg == "--help" || arg == "-h") {
            usage();
            return 0;
        } else {
            usage();
            return 2;
        }
    }
    if (!map_given) {
        settings.map[0] = rx::MapEntry{rx::TYPE_AIS, 0, 79};
        settings.map[1] = rx::MapEntry{rx::TYPE_AIS, 0, 81};
    }
    if (scene_name.empty()) {
        usage();
        return 2;
    }

    // SCENE
    std::ifstream file(scene_name);
    if (!file) {
        std::fprintf(stderr, "osier_rx: cannot read %s\n", scene_name.c_str());
        return 2;
    }
    std::stringstream text;
    text << file.rdbuf();
    Scene scene;
    std::string error;
    if (!parse_scene(text.str(), &scene, &error)) {
        std::fprintf(stderr, "osier_rx: %s\n", error.c_str());
        return 2;
    }
    const EpochPlan plan = sim_short ? EpochPlan::sim_short() : EpochPlan::real();
    const uint64_t slot_frames = plan.frames_per_epoch / plan.slots_per_epoch;
    if (frames < 0) {
        double last = 0;
        for (const Burst& b : scene.bursts)
            if (std::isfinite(b.length)) last = std::max(last, b.start + b.length);
        frames = (long long)(last * ADC_RATE / 4096.0) + 2 * (long long)slot_frames;
    }

    // PULSES
    std::vector<uint64_t> even_markers;
    std::vector<std::pair<uint64_t, rx::PulseRecord>> records;   // frame boundary of arrival
    if (pps >= 0) {
        for (uint32_t P = 1;; ++P) {
            const uint64_t marker = uint64_t(pps) + uint64_t(P - 1) * plan.pps_period_pairs;
            if (marker / 2048 > uint64_t(frames)) break;
            if (P % 2 == 0) even_markers.push_back(marker / 2048);
            records.push_back({(marker + 24 + 2047) / 2048, rx::PulseRecord{P, uint32_t(marker), false}});
        }
    }
    rx::SlotGrid grid(plan, even_markers);

    // RUN
    const auto begin = std::chrono::steady_clock::now();
    rx::SceneFrames source(scene, int(threads));
    rx::RxChain chain(settings);
    chain.keep_traces = trace;
    size_t next_record = 0, next_write = 0;
    std::sort(writes.begin(), writes.end(), [](const MapWrite& a, const MapWrite& b) { return a.frame < b.frame; });
    for (uint64_t g = 0; g < uint64_t(frames); ++g, source.advance()) {
        while (next_record < records.size() && records[next_record].first <= g) chain.pulse(records[next_record++].second);
        while (next_write < writes.size() && uint64_t(writes[next_write].frame) <= g) {
            chain.write_map(int(writes[next_write].entry), uint32_t(writes[next_write].value));
            ++next_write;
        }
        // A down antenna's words carry shift code 15 whatever its channelizer gives, so the rendered
        // samples need no zeroing while it stays down.
        bool up[2];
        for (int a = 0; a < 2; ++a)
            up[a] = g >= rx::FIRST_UP_FRAME && !(down_from[a] >= 0 && g >= uint64_t(down_from[a]));
        chain.push_frame(g, source.next(0).bin.data(), up[0], source.next(1).bin.data(), up[1], grid.starts(g));
        if (jobs)
            for (const rx::EndNotice& n : chain.last_notices())
                std::printf("notice frame %llu head %d start %u end %u\n", (unsigned long long)g, n.head, n.start, n.end);
        if (jobs)
            for (uint64_t w : chain.last_jobs()) {
                const rx::JobRecord r = rx::JobRecord::from(w);
                std::printf("job frame %llu word %016llx entry %d kind %d antennas %d start %u size %d peak %d "
                            "floor_a %u floor_b %u\n",
                            (unsigned long long)g, (unsigned long long)w, r.entry, r.kind, r.antennas, r.start,
                            r.size_less_one + 1, int(r.peak), r.floor_a, r.floor_b);
            }
        for (const rx::ContextRecord& c : chain.take_contexts()) print_context(c);
        for (const rx::ExportPacket& p : chain.take_packets()) print_packet(p, words);
    }
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();

    const rx::Counters& c = chain.counters();
    std::printf("counters jobs %u dropped_jobs %u job_fifo_drops %u frames_good %u frames_failed %u cut_jobs %u "
                "no_flag %u iq_jobs %u most_busy %d %d\n",
                c.jobs, c.dropped_jobs, c.job_fifo_drops, c.frames_good, c.frames_failed, c.cut_jobs, c.no_flag,
                c.iq_jobs, c.most_busy[0], c.most_busy[1]);
    std::printf("run %lld frames in %.2f s, %.3f s per %llu-frame slot\n", frames, seconds,
                seconds * double(slot_frames) / double(frames), (unsigned long long)slot_frames);
    return 0;
}

int main(int argc, char** argv) {
    try {
        return run(argc, argv);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "osier_rx: %s\n", error.what());
        return 1;
    }
}
