#include <algorithm>
#include <chrono>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <string>
#include <vector>

#include "ais_tx.h"
#include "rx.h"

using namespace osier;
using cd = std::complex<double>;

namespace {

int passed = 0;
int failed = 0;
std::string plant;   // deliberately broken input, empty for a normal run
std::string only;    // run one group of checks

void check(const std::string& name, bool ok, const std::string& detail) {
    std::printf("%s %s: %s\n", ok ? "PASS" : "FAIL", name.c_str(), detail.c_str());
    std::fflush(stdout);
    ++(ok ? passed : failed);
}

std::string fmt(const char* f, double a = 0, double b = 0, double c = 0, double d = 0) {
    char text[256];
    std::snprintf(text, sizeof text, f, a, b, c, d);
    return text;
}

bool wanted(const char* group) { return only.empty() || only == group; }

const double PI = std::acos(-1.0);
constexpr double PAIR_RATE = 102.4e6;
constexpr double AIS_A = 161.975e6;
constexpr double SYMBOL_PAIRS = PAIR_RATE / AIS_BAUD;
constexpr double FIRST_START = 21.0e-3;   // bursts start after ring_ok, frame 1,008
constexpr double FLOOR_START = 54.0e-3;   // and well after the first floors, frame 1,348

// SCENES

Bits unstuffed_frame(const Bits& message) {
    const Bits flag = {0, 1, 1, 1, 1, 1, 1, 0};
    Bits data = byte_order(message);
    const Bits fcs = fcs_bits(data);
    data.insert(data.end(), fcs.begin(), fcs.end());
    Bits out;
    for (int k = 0; k < TRAINING_BITS; ++k) out.push_back(k & 1);
    out.insert(out.end(), flag.begin(), flag.end());
    out.insert(out.end(), data.begin(), data.end());
    out.insert(out.end(), flag.begin(), flag.end());
    return out;
}

Burst ais_burst(double rf, double level, double start, double offset, uint64_t seed, unsigned antennas,
                const Bits& message = Bits(), bool stuffing = true) {
    Burst b;
    b.kind = BurstKind::ais;
    b.rf_hz = rf;
    b.level_db = level;
    b.start = start;
    b.offset_hz = offset;
    b.phase = 0.1 * double(seed % 31);
    b.seed = seed;
    b.antennas = antennas;
    prepare_burst(&b);
    if (!message.empty() || !stuffing) {
        if (!message.empty()) b.message = message;
        if (stuffing) {
            b.symbols = ais_symbols(b.message);
        } else {
            const std::vector<int> levels = nrzi(unstuffed_frame(b.message));
            b.symbols.assign(RAMP_BITS, levels.front());
            b.symbols.insert(b.symbols.end(), levels.begin(), levels.end());
            b.symbols.insert(b.symbols.end(), RAMP_BITS, levels.back());
        }
        b.length = double(b.symbols.size()) / AIS_BAUD;
        b.running.assign(1, 0);
        for (int a : b.symbols) b.running.push_back(b.running.back() + a);
    }
    return b;
}

Scene noisy_scene(double noise_a = -69.0, double noise_b = -69.0) {
    Scene s;
    s.seed = 11;
    s.antennas[0].noisy = noise_a < 0;
    s.antennas[0].noise_db = noise_a;
    s.antennas[1].noisy = noise_b < 0;
    s.antennas[1].noise_db = noise_b;
    return s;
}

struct MapWrite {
    uint64_t frame;
    int entry;
    uint32_t value;
};

struct Run {
    std::vector<rx::ExportPacket> packets;
    std::vector<rx::ContextRecord> contexts;
    std::vector<uint64_t> jobs;
    rx::Counters counters;
};

Run run_scene(const Scene& scene, const rx::RxSettings& settings, uint64_t frames,
              const std::vector<MapWrite>& writes = {}, int64_t b_down_from = -1) {
    Run run;
    rx::SceneFrames source(scene, 2);
    rx::RxChain chain(settings);
    chain.keep_traces = true;
    rx::SlotGrid grid(EpochPlan::sim_short());
    for (uint64_t g = 0; g < frames; ++g, source.advance()) {
        for (const MapWrite& w : writes)
            if (w.frame == g) chain.write_map(w.entry, w.value);
        const bool up = g >= rx::FIRST_UP_FRAME;
        const bool up_b = up && !(b_down_from >= 0 && g >= uint64_t(b_down_from));
        chain.push_frame(g, source.next(0).bin.data(), up, source.next(1).bin.data(), up_b, grid.starts(g));
        for (uint64_t j : chain.last_jobs()) run.jobs.push_back(j);
        for (rx::ExportPacket& p : chain.take_packets()) run.packets.push_back(p);
        for (rx::ContextRecord& c : chain.take_contexts()) run.contexts.push_back(c);
    }
    run.counters = chain.counters();
    return run;
}

rx::RxSettings ais_settings() {
    rx::RxSettings s;
    s.map[0] = rx::MapEntry{rx::TYPE_AIS, 0, 79};
    s.map[1] = rx::MapEntry{rx::TYPE_AIS, 0, 81};
    return s;
}

uint64_t frames_after(const Burst& b) { return uint64_t((b.start + b.length) * ADC_RATE / 4096.0) + 300; }

// MESSAGES

struct Message {
    int entry = 0, bin = 0, path = 0;
    bool good = false, hold = false, used[2] = {false, false};
    int n = 0;
    uint32_t pulse = 0, pair = 0;
    int fraction = 0;
    Bits bits;
};

std::vector<Message> messages(const Run& run) {
    std::vector<Message> out;
    for (const rx::ExportPacket& p : run.packets) {
        const rx::Packet& w = p.words;
        if (w.empty() || (w[0] >> 24) != 1) continue;
        Message m;
        const unsigned status = w[3] >> 24;
        m.good = status & 1;
        m.hold = (status >> 1) & 1;
        m.used[0] = (status >> 2) & 1;
        m.used[1] = (status >> 3) & 1;
        m.path = int((status >> 4) & 3);
        m.entry = int((w[3] >> 16) & 255);
        m.bin = int(w[3] & 511);
        m.pulse = w[4];
        m.pair = w[5];
        m.fraction = int(w[6] >> 24);
        m.n = int(w[6] & 0xFFFF);
        for (int i = 0; i < m.n && 8 + size_t(i / 32) < w.size(); ++i) m.bits.push_back(int((w[8 + i / 32] >> (31 - i % 32)) & 1));
        const bool sizes = (w[0] & 0xFFFF) == w.size() - 1 && w.size() == size_t(8 + (m.n + 31) / 32) &&
                           w[1] == w[4] && w[2] == w[5] && w[7] == 0;
        if (!sizes) m.good = false;
        out.push_back(m);
    }
    return out;
}

Bits sent_bits(const Burst& b) {
    Bits data = byte_order(b.message);
    const Bits fcs = fcs_bits(data);
    data.insert(data.end(), fcs.begin(), fcs.end());
    return data;
}

// Pin time of the first start-flag bit, in pairs, and the reported arrival
double flag_pair(const Burst& b, double delay = 0.0) { return (b.start + delay + (RAMP_BITS + 24) / AIS_BAUD) * PAIR_RATE; }
double arrival_pair(const Message& m) { return double(m.pair) + m.fraction / 256.0; }

const Message* find_good(const std::vector<Message>& list, const Bits& bits, int entry) {
    for (const Message& m : list)
        if (m.good && m.entry == entry && m.bits == bits) return &m;
    return nullptr;
}

// CHECKS

void test_tables(const std::string& root) {
    using namespace rx_tables;
    bool ok = true;
    const double turn = plant == "tables" ? 2.002 * PI : 2 * PI;
    for (int i = 0; i < 14; ++i) ok = ok && AT[i] == std::lround(65536.0 * std::atan(std::ldexp(1.0, -i)) / turn);
    for (int r = 0; r < 24; ++r) ok = ok && F[r] == std::lround(64.0 * r / 24.0);
    for (int j = 0; j < 125; ++j) {
        const double x = 6 * (j + 0.5 - 9) / 500.0;
        const double h = x > 0 && x < 1 ? std::pow(std::sin(PI * x), 2) : 0.0;
        ok = ok && TC[j] == std::lround(511 * h * std::cos(2 * PI * 6 * j / 125.0)) &&
             TS[j] == std::lround(511 * h * std::sin(2 * PI * 6 * j / 125.0));
    }
    for (int m = 128; m < 512; ++m) ok = ok && GAIN[m - 128] == std::lround(65536.0 / std::sqrt(double(m)));
    check("receive tables against their formulas", ok, "AT, F, TC, TS and G");

    // The template again, from the C++ generator's phase table.
    const std::vector<double> table = gmsk_phase_table();
    std::vector<int> levels;
    int level = 1;
    for (int k = 0; k < 36; ++k) {
        const int bit = k < 28 ? (k & 1) : (k == 28 || (k == 35 && plant != "template") ? 0 : 1);
        if (!bit) level = -level;
        levels.push_back(level);
    }
    auto phase = [&](double u) {
        double sum = 0;
        for (int k = 0; k < int(levels.size()); ++k) {
            const double x = std::min(std::max(u - k - 0.5, -3.0), 3.0) + 3.0;
            const double pos = x * TABLE_STEPS;
            const long long i = std::min((long long)std::floor(pos), (long long)table.size() - 2);
            sum += levels[size_t(k)] * (table[size_t(i)] + (pos - double(i)) * (table[size_t(i) + 1] - table[size_t(i)]));
        }
        return 0.5 * PI * sum;
    };
    int differ = 0;
    for (int k = 0; k < 167; ++k) {
        const double u1 = k / 50000.0 * AIS_BAUD + 4, u0 = (k - 5) / 50000.0 * AIS_BAUD + 4;
        const double turn = std::sin(phase(u1) - phase(u0));
        if ((turn >= 0 ? 1 : -1) != TEMPLATE[k]) ++differ;
    }
    check("AIS template from the C++ pulse table", differ == 0, fmt("%.0f of 167 signs differ", differ));

    // hex files against the header
    bool files = true;
    std::vector<long> gains, signs;
    for (const char* name : {"rtl/gen/engine_gain.hex", "rtl/gen/ais_template.hex"}) {
        std::ifstream in(root + "/" + name);
        files = files && bool(in);
        std::string line;
        while (std::getline(in, line)) {
            if (line.empty() || line.rfind("//", 0) == 0) continue;
            (std::strstr(name, "gain") ? gains : signs).push_back(std::strtol(line.c_str(), nullptr, 16));
        }
    }
    if (plant == "hex" && gains.size() > 7) gains[7] += 1;
    files = files && gains.size() == 384 && signs.size() == 167;
    for (size_t i = 0; files && i < gains.size(); ++i) files = gains[i] == GAIN[i];
    for (size_t i = 0; files && i < signs.size(); ++i) files = (signs[i] ? 1 : -1) == TEMPLATE[i];
    check("receive hex files match the model header", files, fmt("%.0f gains, %.0f template signs", gains.size(), signs.size()));
}

void test_units() {
    // ring word shift
    const Cplx edge{plant == "ring" ? 32768 : 32767, -32768};
    const rx::RingWord wide = rx::ring_word(Cplx{65535, 1});
    const rx::RingWord full = rx::ring_word(Cplx{-2097152, 2097151});
    bool ok = rx::ring_word(edge).s == 0 && rx::ring_word(Cplx{32768, 0}).s == 1 && wide.s == 2 && wide.i == 16384 &&
              wide.q == 0 && full.s == 6 && full.i == -32768 && full.q == 32767;
    const rx::RingWord w{5, -3, 1234};
    ok = ok && rx::RingWord::from(w.bits()).i == -3 && rx::RingWord::from(w.bits()).q == 1234 &&
         rx::RingWord::from(w.bits()).s == 5;
    check("ring word shift and packing", ok, "s = 0, 1, 2 and a saturated 6, and a round trip");

    // gain exponent over every f16 code
    bool scaling = true;
    for (int code = 0; code < 65536; ++code) {
        if ((code >> 10) > 34) break;
        const rx::Scaling s = rx::engine_scaling(uint16_t(code));
        const double ideal = 16.0 / std::sqrt(double(s.v));
        const double got = s.gain * std::pow(2.0, -(12 + s.e / 2.0)) * (plant == "scaling" ? 1.1 : 1.0);
        scaling = scaling && s.m >= 128 && s.m <= 511 && s.e % 2 == 0 && std::fabs(got / ideal - 1) < 0.01;
    }
    check("engine scaling over every floor code", scaling, "m in 128..511 and gain within 1% of 16/sqrt(v)");

    // time stamps against the formula with wrapped markers
    const uint64_t x = 24 * 1953125 + 13;   // frame 1953125 mod 2^21
    const uint32_t frame_pair = uint32_t(uint64_t(2048) * (1953125 & 0x1FFFFF) - 14465);
    auto expect = [&](const rx::Stamp& s, uint32_t pulse, uint32_t marker) {
        const uint64_t v = (uint64_t(uint32_t(frame_pair - marker)) << 8) + 65536 * 13 / 3;
        return s.pulse == pulse && s.pair == uint32_t(v >> 8) && s.fraction == int(v & 255);
    };
    rx::PulseState pulses;
    pulses.push(rx::PulseRecord{7, 3999000000u, false});
    pulses.push(rx::PulseRecord{8, plant == "stamp" ? 3990000000u : 4100000000u, false});
    const rx::Stamp second = rx::stamp(pulses, x);
    bool stamps = expect(second, 7, 3999000000u);

    // a real pulse in a virtual one's place replaces it, and with no record
    // before the time the oldest of the 16 kept is used
    rx::PulseState many;
    for (uint32_t P = 1; P <= 20; ++P) many.push(rx::PulseRecord{P, 4100000000u + P * 1000u, true});
    many.push(rx::PulseRecord{20, 4100020500u, false});
    const rx::Stamp oldest = rx::stamp(many, x);
    stamps = stamps && many.records.size() == 16 && !many.newest.hold && many.newest.marker == 4100020500u &&
             expect(oldest, 5, 4100005000u);
    check("time stamps from the kept pulse records", stamps,
          fmt("pulse %.0f pair %.0f fraction %.0f, then pulse %.0f with none before", second.pulse, second.pair,
              second.fraction, oldest.pulse));

    const uint64_t record = rx::JobRecord{5, rx::JOB_IQ, 3, 0xBEEF, 3, true, 0x1234, 0x5678}.word() ^
                            (plant == "job" ? uint64_t(1) << 40 : 0);
    const rx::JobRecord r = rx::JobRecord::from(record);
    rx::Rings rings;
    rings.written = 70000;
    const rx::EngineJob job = rx::engine_job(rx::JobRecord{3, rx::JOB_AIS, 1, 4000, 0, false, 7, 9}, rings);
    check("job record fields", (record >> 63) == 1 && r.entry == 5 && r.kind == 2 && r.antennas == 3 && r.start == 0xBEEF &&
                                   r.size_less_one == 3 && r.peak && r.floor_b == 0x1234 && r.floor_a == 0x5678 &&
                                   rx::rebuild_start(0x12F000, 0xEF00) == 0x12EF00 &&
                                   rx::rebuild_start(0x130100, 0xEF00) == 0x12EF00 &&
                                   rx::rebuild_start(0x000010, 0xFFF0) == 0xFFFFF0 && job.start == 69536 &&
                                   job.entry == 3 && job.floor_code[0] == 9 && job.floor_code[1] == 7,
          "fields of a packed record and a start rebuilt across a 16-bit wrap");
}

// Bit sequences straight into one path's deframer
void test_deframer() {
    auto feed = [](const Bits& bits, rx::Deframer* d) {
        int number = 2;
        for (int b : bits)
            if (d->push(b, number++)) break;
    };
    const Bits flag = {0, 1, 1, 1, 1, 1, 1, 0};
    auto with_flag = [&](const Bits& body) {
        Bits bits(10, 1);
        for (int k = 0; k < 10; ++k) bits[size_t(k)] = k & 1;
        bits.insert(bits.end(), flag.begin(), flag.end());
        bits.insert(bits.end(), body.begin(), body.end());
        return bits;
    };

    // a good frame with stuffing
    Bits data = byte_order(ais_payload(3));
    const Bits fcs = fcs_bits(data);
    data.insert(data.end(), fcs.begin(), fcs.end());
    if (plant == "deframer") data[5] ^= 1;
    Bits body = stuff(data);
    body.insert(body.end(), flag.begin(), flag.end());
    rx::Deframer good;
    feed(with_flag(body), &good);
    bool ok = good.ended() && good.frame().good && good.frame().n == 184 && good.frame().flag_bit == 12;

    // an end flag right after the start flag, which shares no bits with it
    rx::Deframer empty;
    feed(with_flag({1, 1, 1, 1, 1, 1, 0}), &empty);
    ok = ok && empty.ended() && !empty.frame().good && empty.frame().n == 0;

    // seven ones abort, with the five collected ones reported
    rx::Deframer abort;
    feed(with_flag({1, 0, 1, 1, 1, 1, 1, 1, 1}), &abort);
    ok = ok && abort.ended() && !abort.frame().good && abort.frame().n == 7;

    // no flag by bit 47
    rx::Deframer none;
    feed(Bits(60, 1), &none);
    ok = ok && none.ended() && !none.frame().flag;

    // too long; even the most stuffed bits reach 1,031 collected before 1,280 have passed
    rx::Deframer longest;
    Bits ones_zero;
    for (int k = 0; k < 1100; ++k) ones_zero.push_back(k % 3 == 0);
    feed(with_flag(ones_zero), &longest);
    ok = ok && longest.ended() && longest.frame().n == 1031;
    rx::Deframer endless;
    Bits stuffed;
    for (int k = 0; k < 1400; ++k) stuffed.push_back(k % 6 != 5);
    feed(with_flag(stuffed), &endless);
    ok = ok && endless.ended() && endless.frame().n == 1031;
    check("deframer edge cases", ok,
          fmt("good n %.0f, empty n %.0f, abort n %.0f, too long n %.0f", good.frame().n, empty.frame().n,
              abort.frame().n, longest.frame().n) +
              fmt(", endless n %.0f", endless.frame().n));
}

// High-SNR bursts on both antennas at three carrier offsets, with the
// arrival check on each.
void test_decode() {
    double worst = 0;
    int good = 0, paths_good = 0, runs = 0, one_job = 0, jobs = 0;
    for (double offset : {0.0, 1000.0, -1000.0}) {
        Scene scene = noisy_scene();
        scene.antennas[1].gain_db = plant == "weak_b" ? -60.0 : -3.0;
        scene.antennas[1].delay = 30e-9;
        const double start = FIRST_START + 0.37e-3 * (offset / 1000.0 + 1);
        const Burst b = ais_burst(AIS_A, -50.0, start, offset, 41 + uint64_t(runs), 3);
        scene.bursts.push_back(b);
        rx::RxSettings settings = ais_settings();
        if (plant == "late") settings.constants.c_a -= 200;
        if (plant == "low_peak") settings.correlation_threshold = 40;
        const Run run = run_scene(scene, settings, frames_after(b));
        ++runs;
        const std::vector<Message> list = messages(run);
        const Message* m = find_good(list, sent_bits(b), 0);
        if (m && m->used[0] && m->used[1] && m->path == 0 && m->bin == 79) ++good;
        bool both = false;
        for (const rx::ContextRecord& c : run.contexts)
            both = both || (c.paths[1].good && c.paths[2].good &&
                            Bits(c.paths[1].bits.begin(), c.paths[1].bits.end()) == sent_bits(b) &&
                            Bits(c.paths[2].bits.begin(), c.paths[2].bits.end()) == sent_bits(b));
        paths_good += both;
        // A -50 dBFS burst leaks into bin 81, 50 kHz away, well above that
        // entry's floor, so only jobs and messages of the burst's own entry count.
        int ais_jobs = 0, own_messages = 0;
        for (uint64_t j : run.jobs)
            ais_jobs += rx::JobRecord::from(j).kind == rx::JOB_AIS && rx::JobRecord::from(j).entry == 0;
        for (const Message& own : list) own_messages += own.entry == 0;
        one_job += ais_jobs == 1 && own_messages == 1;
        jobs += ais_jobs;
        if (m) worst = std::max(worst, std::fabs(arrival_pair(*m) - flag_pair(b)));
        else worst = 1e9;
    }
    check("high-SNR bursts decode on both antennas", good == runs && paths_good == runs,
          fmt("%.0f of %.0f summed paths and %.0f of %.0f A-alone and B-alone pairs right, offsets 0 and +/-1 kHz", good,
              runs, paths_good, runs));
    check("each burst opens one job", one_job == runs,
          fmt("%.0f of %.0f bursts gave exactly one AIS job and one message in their entry, %.0f such jobs", one_job,
              runs, jobs));
    check("arrival within 1/8 symbol", worst <= SYMBOL_PAIRS / 8,
          fmt("worst error %.1f pairs against %.1f", worst, SYMBOL_PAIRS / 8));
}

void test_one_antenna() {
    // B hears nothing at all
    {
        Scene scene = noisy_scene(-69.0, 0.0);
        const Burst b = ais_burst(AIS_A, -50.0, FIRST_START, 200.0, 52, plant == "deaf" ? 0 : 1);
        scene.bursts.push_back(b);
        const Run run = run_scene(scene, ais_settings(), frames_after(b));
        const std::vector<Message> list = messages(run);
        const Message* m = find_good(list, sent_bits(b), 0);
        bool b_alone_failed = true;
        for (const rx::ContextRecord& c : run.contexts) b_alone_failed = b_alone_failed && !c.paths[2].good;
        check("antenna B silent", m != nullptr && b_alone_failed,
              m ? fmt("good frame on path %.0f, B alone finds none", m->path) : std::string("no good frame"));
    }
    // B down before the burst
    {
        Scene scene = noisy_scene();
        const Burst b = ais_burst(AIS_A, -50.0, FIRST_START, -300.0, 53, 3);
        scene.bursts.push_back(b);
        const Run run = run_scene(scene, ais_settings(), frames_after(b), {}, plant == "deaf" ? -1 : 1030);
        const std::vector<Message> list = messages(run);
        const Message* m = find_good(list, sent_bits(b), 0);
        bool ok = m != nullptr && m->used[0] && !m->used[1];
        for (const Message& other : list) ok = ok && !other.used[1];
        check("antenna B down", ok,
              m ? fmt("good frame, used A %.0f B %.0f", m->used[0], m->used[1]) : std::string("no good frame"));
    }
}

void test_flag_byte() {
    Bits message = ais_payload(61, 244123456);
    // byte 9 is 0x7E, written most significant bit first as the field order
    for (int k = 0; k < 8; ++k) message[size_t(72 + k)] = (0x7E >> (7 - k)) & 1;
    Scene scene = noisy_scene();
    const Burst b = ais_burst(AIS_A, -45.0, FIRST_START, 400.0, 61, 3, message, plant != "unstuffed");
    scene.bursts.push_back(b);
    const Run run = run_scene(scene, ais_settings(), frames_after(b));
    const Message* m = find_good(messages(run), sent_bits(b), 0);
    check("0x7E byte in the data", m != nullptr, m ? "good frame with the right 184 bits" : "no good frame with the sent bits");
}

void test_long() {
    const int bits = plant == "too_long" ? 1016 : 1008;
    Scene scene = noisy_scene();
    Burst b = ais_burst(AIS_A, -45.0, FIRST_START, -700.0, 71, 3, ais_payload(71, 366000001, bits));
    scene.bursts.push_back(b);
    const Run run = run_scene(scene, ais_settings(), frames_after(b));
    const Message* m = find_good(messages(run), sent_bits(b), 0);
    check("1,008 data bits", m != nullptr && m->n == 1024,
          m ? fmt("good frame, n = %.0f", m->n) : fmt("no good frame with the sent %.0f bits", bits + 16));
}

// Floor periods from the first up frame, and silent antennas
void test_floors() {
    const uint64_t first_up = plant == "early_up" ? 0 : rx::FIRST_UP_FRAME;
    const uint64_t expected = rx::FIRST_UP_FRAME + 1333;
    const uint64_t frames = expected + 1500;

    // noise on both antennas: the floors are set one period after the first up
    // frame, from the larger of the least clean sums that end in frames 7 and
    // 15 mod 16. Seed 5 leaves the partial sum of frame 15 far below the
    // least clean sums, and the larger least in the blocks that end in frame
    // 15, so a floor taken from that sum shows.
    {
        Scene scene = noisy_scene();
        scene.seed = 5;
        rx::SceneFrames source(scene, 2);
        rx::RxChain chain(ais_settings());
        rx::SlotGrid grid(EpochPlan::sim_short());
        int64_t set_at[2] = {-1, -1};
        uint64_t first_floor[2] = {0, 0};
        uint64_t powers[2][8] = {};
        uint64_t least[2][2] = {{~uint64_t(0), ~uint64_t(0)}, {~uint64_t(0), ~uint64_t(0)}};
        uint64_t any_least[2] = {~uint64_t(0), ~uint64_t(0)};
        for (uint64_t g = 0; g <= expected + 2; ++g, source.advance()) {
            const bool up = g >= first_up;
            chain.push_frame(g, source.next(0).bin.data(), up, source.next(1).bin.data(), up, grid.starts(g));
            for (int a = 0; a < 2; ++a) {
                if (set_at[a] < 0 && chain.detector().floor_set(0, a)) {
                    set_at[a] = int64_t(g);
                    first_floor[a] = chain.detector().floor(0, a);
                }

                // own least eight-frame sums over the first period, from the eighth up frame
                powers[a][g & 7] = up ? power(source.next(a).bin[79]) : 0;
                const uint64_t from = rx::FIRST_UP_FRAME + (plant == "dirty_sums" ? 0 : 7);
                if (g >= from && g < expected) {
                    uint64_t e = 0;
                    for (uint64_t p : powers[a]) e += p;
                    any_least[a] = std::min(any_least[a], e);
                    if (g % 16 == 7 || g % 16 == 15) least[a][g % 16 == 15] = std::min(least[a][g % 16 == 15], e);
                }
            }
        }
        check("first floors one period after the first up frame",
              set_at[0] == int64_t(expected) && set_at[1] == int64_t(expected),
              fmt("set at frames %.0f and %.0f, expected %.0f", double(set_at[0]), double(set_at[1]), double(expected)));
        uint64_t floor[2];
        for (int a = 0; a < 2; ++a)
            floor[a] = plant == "one_least" ? any_least[a] : std::max(least[a][0], least[a][1]);
        check("first floors from the larger of two block leasts",
              first_floor[0] == floor[0] && first_floor[1] == floor[1] && floor[0] > 0 && floor[1] > 0,
              fmt("H %.0f and %.0f, expected %.0f and %.0f", double(first_floor[0]), double(first_floor[1]),
                  double(floor[0]), double(floor[1])) +
                  fmt(", least sums ending in frames 7 and 15 mod 16 %.0f, %.0f on A and %.0f, %.0f on B",
                      double(least[0][0]), double(least[0][1]), double(least[1][0]), double(least[1][1])));
    }

    // no signal at all: floors of 0, and P = 0 holds no group high
    {
        Scene scene = noisy_scene(0.0, 0.0);
        if (plant == "faint") scene.bursts.push_back(ais_burst(AIS_A, -60.0, 40.0e-3, 0.0, 95, 1));
        rx::SceneFrames source(scene, 2);
        rx::RxChain chain(ais_settings());
        rx::SlotGrid grid(EpochPlan::sim_short());
        int jobs = 0, high = 0;
        for (uint64_t g = 0; g < frames; ++g, source.advance()) {
            const bool up = g >= rx::FIRST_UP_FRAME;
            chain.push_frame(g, source.next(0).bin.data(), up, source.next(1).bin.data(), up, grid.starts(g));
            jobs += int(chain.last_jobs().size());
            for (int a = 0; a < 2; ++a) high += chain.detector().high(0, a) || chain.detector().high(1, a);
        }
        const bool floors = chain.detector().floor_set(0, 0) && chain.detector().floor_set(0, 1) &&
                            chain.detector().floor(0, 0) == 0 && chain.detector().floor(0, 1) == 0;
        check("silent antennas hold no group high", floors && jobs == 0 && high == 0,
              fmt("floors set to 0: %.0f, %.0f jobs, %.0f high antenna-frames over %.0f frames", floors, jobs, high,
                  double(frames)));
    }
}

// Noise alone at 2 LSB rms per ADC on eight AIS entries, thresholds at
// their reset values: no job may open, and the largest eight-frame sum must
// stay 2 dB below the rise. The floors against each stream's mean sum are
// checked in a run of their own, so that a miss there hides no other check.
void test_noise_floors(bool floors) {
    const auto begin = std::chrono::steady_clock::now();
    const uint64_t frames = 40000;
    const double noise_db = 20.0 * std::log10(2.0 * std::sqrt(2.0) / FULL_SCALE);
    Scene scene = noisy_scene(noise_db, noise_db);
    rx::RxSettings settings;
    const int entries[8] = {0, 1, 2, 3, 4, 5, 6, 9};
    const int bins[8] = {79, 140, 412, 100, 30, 180, 460, 230};
    for (int k = 0; k < 8; ++k) settings.map[entries[k]] = rx::MapEntry{rx::TYPE_AIS, 0, bins[k]};

    rx::SceneFrames source(scene, 2);
    rx::RxChain chain(settings);
    rx::SlotGrid grid(EpochPlan::sim_short());
    uint64_t jobs = 0;
    double sum[8][2] = {}, counted[8][2] = {};
    uint64_t least_floor[8][2], largest_floor[8][2] = {};
    double largest = 0.0;
    int largest_entry = 0, largest_antenna = 0;
    uint64_t largest_frame = 0;
    for (auto& row : least_floor) row[0] = row[1] = ~uint64_t(0);
    for (uint64_t g = 0; g < frames; ++g, source.advance()) {
        const bool up = g >= rx::FIRST_UP_FRAME;
        chain.push_frame(g, source.next(0).bin.data(), up, source.next(1).bin.data(), up, grid.starts(g));
        jobs += chain.last_jobs().size();
        for (int k = 0; k < 8; ++k)
            for (int a = 0; a < 2; ++a) {
                const rx::BurstDetector& detector = chain.detector();
                if (!detector.floor_set(entries[k], a)) continue;
                const uint64_t h = detector.floor(entries[k], a), e = detector.energy(entries[k], a);
                sum[k][a] += double(e);
                counted[k][a] += 1.0;
                least_floor[k][a] = std::min(least_floor[k][a], h);
                largest_floor[k][a] = std::max(largest_floor[k][a], h);

                // a one-entry group rises at 256 E >= H T
                const double rise = h ? 256.0 * double(e) / (double(h) * settings.energy_threshold) : 1e9;
                if (rise > largest) {
                    largest = rise;
                    largest_entry = entries[k];
                    largest_antenna = a;
                    largest_frame = g;
                }
            }
    }

    // FLOORS AGAINST THE MEAN
    double least_ratio = 1e9, largest_ratio = 0.0;
    bool all_set = true;
    for (int k = 0; k < 8; ++k)
        for (int a = 0; a < 2; ++a) {
            if (counted[k][a] == 0.0) {
                all_set = false;
                continue;
            }
            const double mean = sum[k][a] / counted[k][a];
            least_ratio = std::min(least_ratio, double(least_floor[k][a]) / mean);
            largest_ratio = std::max(largest_ratio, double(largest_floor[k][a]) / mean);
        }
    const double largest_db = 10.0 * std::log10(largest);
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    const std::string detail =
        fmt("%.0f jobs in %.0f frames, H against the mean E %.3f to %.3f (bound 0.2)", double(jobs), double(frames),
            all_set ? least_ratio : 0.0, all_set ? largest_ratio : 0.0) +
        fmt(", largest E / (32 H) %.2f dB (bound -2) on entry %.0f antenna %.0f at frame %.0f", largest_db,
            largest_entry, largest_antenna, double(largest_frame)) +
        fmt(", %.1f s", seconds);
    if (floors)
        check("noise floors at least 0.2 of the mean", all_set && least_ratio >= 0.2, detail);
    else
        check("noise opens no job at the reset threshold", all_set && jobs == 0 && largest_db <= -2.0, detail);
}

// Detector rules on a hand-built stream: the least E over eight clean
// words, H kept as an eight-frame sum and the 3 dB hysteresis
void test_detector() {
    rx::Map map{};
    map[0] = rx::MapEntry{rx::TYPE_AIS, 0, 79};
    rx::BurstDetector detector;
    detector.reset();
    // H = 8 puts the rise at E >= 201 and the fall at E <= 100
    detector.set_thresholds(plant == "threshold" ? 6433 : 6432, 0x78);
    const bool up[2] = {true, true};
    constexpr uint64_t FLOORS = 1333;

    // one frame of entry 0 on both antennas at power p
    auto frame = [&](uint64_t g, int p, int shift, std::vector<uint64_t>* jobs) {
        std::vector<rx::WordOut> words;
        for (int a = 0; a < 2; ++a) {
            rx::WordOut w;
            w.entry = 0;
            w.antenna = a;
            w.frame = g;
            for (int i = 0; i * i <= p; ++i)
                for (int q = 0; q <= i; ++q)
                    if (i * i + q * q == p) w.sample = Cplx{i, q};
            w.word = shift >= rx::SHIFT_MARK ? rx::RingWord{shift, 0, 0} : rx::ring_word(w.sample);
            words.push_back(w);
        }
        bool marks[rx::ENTRIES] = {};
        std::vector<uint64_t> written = detector.frame(g, words, map, g % 64 == 0, up, marks);
        if (jobs) jobs->insert(jobs->end(), written.begin(), written.end());
    };

    // power 1 from frame 0 and words with s = 14 at frames 500 and 508,
    // passed without a mark so the floors stay; the sums ending in frames 503
    // and 511, one of each block, hold less than 8
    for (uint64_t g = 0; g < FLOORS; ++g) {
        const bool hole = g == 500 || g == 508;
        frame(g, hole ? 0 : 1, hole ? (plant == "clean_zero" ? 0 : rx::SHIFT_MARK) : 0, nullptr);
    }
    frame(FLOORS, 1, 0, nullptr);
    const bool least = detector.floor_set(0, 0) && detector.floor_set(0, 1) && detector.floor(0, 0) == 8 &&
                       detector.floor(0, 1) == 8;

    // E steps across both thresholds: 7 + 193 = 200 does not rise, 7 + 194 =
    // 201 does, 7 * 13 + 10 = 101 stays high and 7 * 13 + 9 = 100 falls
    std::vector<uint64_t> jobs;
    uint64_t g = FLOORS + 1;
    auto hold = [&](int p, int frames) {
        bool high = false;
        for (int k = 0; k < frames; ++k, ++g) {
            frame(g, p, 0, &jobs);
            high = detector.high(0, 0) && detector.high(0, 1);
        }
        return high;
    };
    bool steps = !hold(1, 20);
    steps = steps && !hold(193, 1);
    steps = steps && !hold(1, 8);
    steps = steps && hold(194, 1);
    for (int k = 0; k < 8; ++k) steps = steps && hold(13, 1);
    steps = steps && hold(10, 1);
    for (int k = 0; k < 8; ++k) steps = steps && hold(13, 1);
    const bool fall = !hold(9, 1) && !detector.high(0, 0) && !detector.high(0, 1);
    hold(1, 8);

    // record of the rise carries f16(H >> 3)
    bool record = false;
    for (uint64_t j : jobs) {
        const rx::JobRecord r = rx::JobRecord::from(j);
        if (r.kind == rx::JOB_AIS) record = r.floor_a == f16(1) && r.floor_b == f16(1);
    }

    check("least E over eight clean words", least,
          fmt("H %.0f and %.0f, expected 8 on both antennas", double(detector.floor(0, 0)),
              double(detector.floor(0, 1))));
    check("energy rise at 256 P >= F T and fall at 512 P < F T", steps && fall && record,
          fmt("steps to the fall as expected: %.0f, fall at E = 100: %.0f, job record with f16(H >> 3): %.0f", steps,
              fall, record));
}

struct IqPacket {
    int flags = 0, entry = 0, bin = 0, burst = 0, index = 0, ea = 0, eb = 0, m = 0;
    uint32_t pulse = 0, pair = 0;
    std::vector<cd> samples[2];
};

std::vector<IqPacket> iq_packets(const Run& run) {
    std::vector<IqPacket> out;
    for (const rx::ExportPacket& p : run.packets) {
        const rx::Packet& w = p.words;
        if ((w[0] >> 24) != 2) continue;
        IqPacket q;
        q.flags = int(w[3] >> 24);
        q.entry = int((w[3] >> 16) & 255);
        q.bin = int(w[3] & 511);
        q.burst = int(w[4] >> 16);
        q.index = int(w[4] & 0xFFFF);
        q.pulse = w[5];
        q.pair = w[6];
        q.ea = int(w[7] >> 24);
        q.eb = int((w[7] >> 16) & 255);
        q.m = int(w[7] & 0xFFFF);
        std::vector<uint8_t> bytes;
        for (size_t i = 8; i < w.size(); ++i)
            for (int b = 3; b >= 0; --b) bytes.push_back(uint8_t(w[i] >> (8 * b)));
        auto s12 = [](unsigned v) { return int(v & 0x800 ? int(v) - 4096 : int(v)); };
        for (int k = 0; k < q.m; ++k)
            for (int a = 0; a < 2; ++a) {
                const uint8_t* t = &bytes[size_t(6 * k + 3 * a)];
                const unsigned I = (unsigned(t[0]) << 4) | (t[1] >> 4);
                const unsigned Q = (unsigned(t[1] & 15) << 8) | t[2];
                const int e = a ? q.eb : q.ea;
                q.samples[a].push_back(cd(std::ldexp(s12(I), e), std::ldexp(s12(Q), e)));
            }
        out.push_back(q);
    }
    return out;
}

rx::RxSettings vde_settings(bool split) {
    rx::RxSettings s;
    s.map[0] = rx::MapEntry{rx::TYPE_AIS, 0, 79};
    for (int e = 0; e < 4; ++e) s.map[size_t(2 + e)] = rx::MapEntry{rx::TYPE_IQ, split || e ? 0 : 3, 400 + e};
    return s;
}

void test_vde_group() {
    Scene scene = noisy_scene();
    Burst b;
    b.kind = BurstKind::vde;
    b.rf_hz = 157.2375e6;
    b.level_db = -50.0;
    b.start = FLOOR_START;
    b.length = 4.0e-3;
    b.seed = 81;
    b.antennas = 3;
    prepare_burst(&b);
    scene.bursts.push_back(b);
    const Run run = run_scene(scene, vde_settings(plant == "split_group"), 3010);

    std::vector<rx::JobRecord> iq, ends;
    for (uint64_t j : run.jobs) {
        const rx::JobRecord r = rx::JobRecord::from(j);
        if (r.kind == rx::JOB_IQ) iq.push_back(r);
        if (r.kind == rx::JOB_END) ends.push_back(r);
    }
    const bool one_job = iq.size() == 1 && ends.size() == 1 && iq[0].entry == 2 && iq[0].size_less_one == 3 &&
                         ((ends[0].start - iq[0].start) & 0xFFFF) > 150;
    const std::vector<IqPacket> packets = iq_packets(run);
    bool same = !packets.empty();
    int firsts = 0, lasts = 0;
    for (const IqPacket& p : packets) {
        same = same && p.burst == packets[0].burst && (p.index != 0 || (p.pair == packets[0].pair && p.pulse == packets[0].pulse));
        firsts += p.flags & 1;
        lasts += (p.flags >> 1) & 1;
    }
    check("four-entry VDE group gives one IQ job", one_job && same && firsts == 4 && lasts == 4,
          fmt("%.0f IQ jobs, %.0f end records, %.0f packets, %.0f first flags", iq.size(), ends.size(), packets.size(), firsts) +
              fmt(", %.0f last flags", lasts));

    // samples against the ring words they came from
    double worst = 0;
    int samples = 0;
    if (!packets.empty() && !iq.empty()) {
        Scene again = scene;
        rx::SceneFrames source(again, 2);
        uint64_t start = 0;
        for (uint64_t j : run.jobs)
            if (rx::JobRecord::from(j).kind == rx::JOB_IQ) start = rx::JobRecord::from(j).start;
        std::vector<Cplx> bins[2];
        for (uint64_t g = 0; g < start + 232; ++g, source.advance())
            if (g >= start)
                for (int a = 0; a < 2; ++a) bins[a].push_back(source.next(a).bin[plant == "samples" ? 401 : 400]);
        const IqPacket& p = packets[0];
        for (int a = 0; a < 2 && p.entry == 2; ++a)
            for (int k = 0; k < p.m; ++k) {
                const rx::RingWord w = rx::ring_word(bins[a][size_t(k)]);
                const cd ring(std::ldexp(w.i, w.s), std::ldexp(w.q, w.s));
                const int e = a ? p.eb : p.ea;
                worst = std::max(worst, std::abs(p.samples[a][size_t(k)] - ring) / std::ldexp(1.0, e));
                ++samples;
            }
    }
    check("IQ samples rebuild the ring words", samples > 0 && worst <= 0.75,
          fmt("%.0f samples, worst error %.3f of the exponent's LSB", samples, worst));
}

void test_cut() {
    // AIS burst on entry 0 with entry 0 moved to bin 200 in mid-burst
    {
        Scene scene = noisy_scene();
        const Burst b = ais_burst(AIS_A, -50.0, FIRST_START, 0.0, 91, 3);
        scene.bursts.push_back(b);
        const uint32_t value = plant == "same_value" ? rx::MapEntry{rx::TYPE_AIS, 0, 79}.value()
                                                     : rx::MapEntry{rx::TYPE_AIS, 0, 200}.value();
        const Run run = run_scene(scene, ais_settings(), frames_after(b), {{1700, 0, value}});
        int entry0 = 0, jobs = 0;
        for (const Message& m : messages(run)) entry0 += m.entry == 0;
        for (uint64_t j : run.jobs) jobs += rx::JobRecord::from(j).entry == 0;
        check("map change cuts an AIS job", run.counters.cut_jobs >= 1 && int(run.counters.cut_jobs) == jobs && entry0 == 0,
              fmt("CUT_JOBS %.0f of %.0f jobs, %.0f message packets for entry 0", run.counters.cut_jobs, jobs, entry0));
    }
    // VDE group with its third entry rewritten in mid-burst
    {
        Scene scene = noisy_scene();
        Burst b;
        b.kind = BurstKind::vde;
        b.rf_hz = 157.2375e6;
        b.level_db = -50.0;
        b.start = FLOOR_START;
        b.length = 8.0e-3;
        b.seed = 82;
        b.antennas = 3;
        prepare_burst(&b);
        scene.bursts.push_back(b);
        const uint32_t value = plant == "same_value" ? rx::MapEntry{rx::TYPE_IQ, 0, 402}.value()
                                                     : rx::MapEntry{rx::TYPE_IQ, 0, 410}.value();
        const Run run = run_scene(scene, vde_settings(false), 3250, {{2950, 4, value}});
        const std::vector<IqPacket> packets = iq_packets(run);
        int cut = 0, after = 0;
        uint64_t first_frame = 0;
        for (uint64_t j : run.jobs)
            if (rx::JobRecord::from(j).kind == rx::JOB_IQ) first_frame = rx::JobRecord::from(j).start;
        int total = 0;
        for (const IqPacket& p : packets) {
            cut += (p.flags >> 5) & 1;
            if ((p.flags >> 5) & 1) total = std::max(total, p.index * 232 + p.m);
            if ((p.flags >> 5) & 1 && !((p.flags >> 1) & 1)) ++after;
        }
        check("map change cuts an IQ burst", cut == 4 && after == 0 && first_frame + uint64_t(total) == 2950 &&
                                                  run.counters.cut_jobs == 1,
              fmt("%.0f packets with the cut flag, copy ends before frame %.0f, CUT_JOBS %.0f", cut,
                  double(first_frame) + total, run.counters.cut_jobs));
    }
}

}  // namespace

// Clean bursts on A at three carrier offsets and four start phases within a
// frame, each through the decimator and channelizer once, and the engine run
// from job starts that put the training's first frame from 9 frames after n0
// to 41 before it: every arrival within half a step and the specification's
// offset of 0.1 step.
void test_arrival() {
    double worst = 0;
    int runs = 0, decoded = 0;
    for (int burst = 0; burst < 12; ++burst) {
        const double offset = 1000.0 * (burst % 3 - 1);
        Scene scene;
        scene.seed = 5;
        const double start = 4.0e-3 + 0.29e-3 * (burst % 3) + 0.27 * (burst / 3) * 2048.0 / PAIR_RATE;
        const Burst b = ais_burst(AIS_A, -50.0, start, offset, 61 + uint64_t(burst), 1);
        scene.bursts.push_back(b);
        Renderer renderer(scene);
        Ddc ddc;
        Channelizer channelizer;
        DecSample sample;
        Frame frame;
        std::vector<Cplx> channel;
        std::vector<int> x;
        const uint64_t frames = uint64_t((b.start + b.length) * PAIR_RATE / 2048.0) + 200;
        for (uint64_t first = 0; first < frames * 4096; first += 65536) {
            renderer.render(0, first, 65536, &x);
            for (size_t k = 0; k < 65536; k += 2)
                if (ddc.push_pair((first + k) / 2, x[k], x[k + 1], &sample) && channelizer.push(sample, &frame))
                    channel.push_back(frame.bin[79]);
        }
        rx::EngineConstants constants;
        if (plant == "uncut") constants.c_f = 0;
        const double training = (b.start * PAIR_RATE + 14465.0) / 2048.0 + RAMP_BITS * 50000.0 / AIS_BAUD;
        const double flag = 24.0 * (flag_pair(b) + 14465.0) / 2048.0;
        for (int d = 9; d >= -41; d -= 5) {
            rx::EngineJob job;
            job.start = uint64_t(std::floor(training)) - uint64_t(42 + d);
            job.floor_code[0] = job.floor_code[1] = f16(1);
            rx::EngineContext context(job, constants);
            rx::Rings rings;
            for (size_t f = 0; f < channel.size() && !context.finished(); ++f) {
                rings.store(0, 0, f, rx::ring_word(channel[f]));
                rings.store(1, 0, f, rx::RingWord());
                rings.written = f + 1;
                context.advance(rings);
            }
            ++runs;
            double error = 1e9;
            for (const rx::MessageReport& r : context.reports())
                if (r.good && Bits(r.bits.begin(), r.bits.end()) == sent_bits(b)) error = double(r.arrival) - flag;
            decoded += error < 1e8;
            worst = std::max(worst, std::fabs(error));
        }
    }
    check("arrival against the job start", decoded == runs && worst <= 0.6,
          fmt("%.0f of %.0f decoded, worst error %.2f of 0.6 steps", decoded, runs, worst));
}

// Two bursts 13 dB over 2 LSB rms of noise on one entry at ENERGY_THRESHOLD
// 0xFFFF, neither of which lifts the group. W's training peak opens a job,
// and S starts 428 frames after W, once W's end flag has passed, so its
// training peak falls inside the hold-off of W's job. W's end notice must let
// S's peak open a job of its own.
void test_weak_after_peak() {
    const double noise = 20.0 * std::log10(2.0 * std::sqrt(2.0) / FULL_SCALE);
    const double level = 20.0 * std::log10(0.22 / FULL_SCALE);
    auto frame_s = [](double f) { return (2048.0 * f - 14465.0) / PAIR_RATE; };
    Scene scene = noisy_scene(noise, noise);
    const double second = plant == "early_second" ? 1700.5 : 1780.5;
    const Burst w = ais_burst(AIS_A, level, frame_s(1352.5), 200.0, 811, 3, ais_payload(811, -1, 8));
    const Burst s = ais_burst(AIS_A, level, frame_s(second), -150.0, 812, 3, ais_payload(812, -1, 8));
    scene.bursts = {w, s};
    rx::RxSettings settings;
    settings.map[0] = rx::MapEntry{rx::TYPE_AIS, 0, 79};
    settings.energy_threshold = 0xFFFF;
    const Run run = run_scene(scene, settings, frames_after(s));
    int jobs = 0, peaks = 0;
    for (uint64_t j : run.jobs) {
        const rx::JobRecord r = rx::JobRecord::from(j);
        if (r.kind != rx::JOB_AIS || r.entry != 0) continue;
        ++jobs;
        peaks += r.peak;
    }
    int good_w = 0, good_s = 0;
    for (const Message& m : messages(run)) {
        good_w += m.good && m.entry == 0 && m.bits == sent_bits(w);
        good_s += m.good && m.entry == 0 && m.bits == sent_bits(s);
    }
    check("weak burst after a peak job's end opens its own job", jobs == 2 && peaks == 2 && good_w == 1 && good_s == 1,
          fmt("%.0f AIS jobs (%.0f by a peak), good messages W %.0f and S %.0f, expected 2, 2, 1 and 1", jobs, peaks,
              good_w, good_s));
}

int main(int argc, char** argv) {
    std::string root = ".";
    for (int k = 1; k + 1 < argc; k += 2) {
        if (!std::strcmp(argv[k], "--root")) root = argv[k + 1];
        else if (!std::strcmp(argv[k], "--plant")) plant = argv[k + 1];
        else if (!std::strcmp(argv[k], "--only")) only = argv[k + 1];
    }
    if (wanted("tables")) test_tables(root);
    if (wanted("units")) test_units();
    if (wanted("units")) test_deframer();
    if (wanted("detector")) test_detector();
    if (wanted("floors")) test_floors();
    if (wanted("noise")) test_noise_floors(false);
    if (only == "noise_floors") test_noise_floors(true);
    if (wanted("decode")) test_decode();
    if (wanted("arrival")) test_arrival();
    if (wanted("antenna")) test_one_antenna();
    if (wanted("flag")) test_flag_byte();
    if (wanted("long")) test_long();
    if (wanted("vde")) test_vde_group();
    if (wanted("cut")) test_cut();
    if (wanted("weak")) test_weak_after_peak();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
