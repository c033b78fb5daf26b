#include <algorithm>
#include <cmath>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>

#include "Vtb_top___024root.h"
#include "ais_tx.h"
#include "harness.h"

namespace tb {

namespace {

constexpr int64_t PAIR_FS = PAIR_FS_NUM;
constexpr uint32_t STATUS_ADC_A = 1u << 0, STATUS_ADC_B = 1u << 1, STATUS_UP_A = 1u << 2,
                   STATUS_UP_B = 1u << 3, STATUS_PPS = 1u << 4, STATUS_HOLDOVER = 1u << 5;

// RF frequency of channelizer bin b at the default NCO word
double bin_hz(double b) { return 160.0e6 + 25.0e3 * b; }

uint64_t sample_at(double us) { return uint64_t(us * 204.8); }

// A burst here is a tone switched on and off, which keeps the other
// scenarios' stimulus cheap to generate.
Tone burst(double bin, double amplitude, double start_us, double length_us, double phase) {
    uint64_t first = sample_at(start_us);
    return Tone{bin_hz(bin), amplitude, phase, first, first + sample_at(length_us) - 1};
}

void traffic(Top &t) {
    for (int a = 0; a < 2; ++a) {
        SignalSource &s = t.source[a];
        s.seed = 100 + a;
        s.noise_rms = 0.002;
        double gain = a == 0 ? 1.0 : 0.7;
        s.tones = {
            {bin_hz(79), 0.05 * gain, 0.3 + a},
            {bin_hz(81), 0.03 * gain, 1.1 + a},
            {bin_hz(-150.5), 0.02 * gain, 0.7},
            {bin_hz(199), 0.02 * gain, 2.0},
        };
        for (int k = 0; k < 12; ++k)
            s.tones.push_back(burst(-180 + 33 * k + 0.25 * a, 0.15 * gain, 400 + 450 * k, 300, 0.1 * k));
    }
}

// Brings the image up, answers ARP, points exports at the host and names the
// first pulse an even second.
bool bring_up(Top &t) {
    t.pps_first = 150 * FS_PER_US;
    t.start();
    t.run_until(80 * FS_PER_US);

    t.host.send_arp_request();
    int64_t end = t.now() + 50 * FS_PER_US;
    while (t.host.arp_replies.empty() && t.now() < end) {
        t.run_for(2 * FS_PER_US);
        t.poll();
    }
    if (t.host.arp_replies.empty()) {
        t.fail("no ARP reply");
        return false;
    }

    uint32_t identity = 0;
    if (!t.read(0x0000, identity) || identity != 0x56444553) t.fail("IDENTITY reads wrong");
    t.configure_host();
    t.set_utc_even_first_pulse();
    return true;
}

uint32_t status_now(Top &t) {
    uint32_t value = 0;
    t.read(0x0002, value);
    return value;
}

// Runs until the 1PPS edge number index (from 0) has passed by margin.
void run_past_pps(Top &t, int index, int64_t margin) {
    t.run_until(t.pps_first + index * PPS_FS + margin);
    t.poll();
}

// A reset write followed in the same command by reads of a register of the
// domain, so the reads meet the release a few cycles apart. Results must go
// from error to ok once, and every ok read must return the reset value.
void reset_with_reads(Top &t, int bit, uint16_t addr, uint32_t reset_value, const char *name,
                      bool expect_error_first = true) {
    std::vector<RegOp> first = {{true, 0x0005, 1u << bit}};
    std::vector<RegOp> reads;
    for (int k = 0; k < 7; ++k) first.push_back({false, addr, 0});
    for (int k = 0; k < 8; ++k) reads.push_back({false, addr, 0});
    size_t bus_before = t.bus_log.size();

    // the second command waits in the queue and runs right after the first
    uint32_t seq = t.sequence;
    t.sequence += 2;
    t.host.send_command(seq, first);
    t.host.send_command(seq + 1, reads);
    Reply r, r2;
    if (!t.wait_reply(seq, r, 200 * FS_PER_US) || !t.wait_reply(seq + 1, r2, 200 * FS_PER_US)) {
        t.fail(std::string(name) + ": no reply to the reset and read commands");
        return;
    }
    if (r.ops.empty() || r.ops[0].result != 0) t.fail(std::string(name) + ": reset write refused");
    r.ops.insert(r.ops.end(), r2.ops.begin(), r2.ops.end());
    int errors = 0, oks = 0;
    bool ok_seen = false;
    for (size_t k = 1; k < r.ops.size(); ++k) {
        if (r.ops[k].result == 0) {
            ok_seen = true;
            ++oks;
            if (r.ops[k].data != reset_value) {
                char text[160];
                snprintf(text, sizeof text, "%s: read of 0x%04x after the reset returned 0x%08x, expected 0x%08x",
                         name, addr, r.ops[k].data, reset_value);
                t.fail(text);
            }
        } else {
            ++errors;
            if (ok_seen) t.fail(std::string(name) + ": error after an ok read during the release");
            if (r.ops[k].data != 0) t.fail(std::string(name) + ": failed read returned data");
        }
    }

    // distance from the release, as the host port sees it, to the first
    // access on the bus after it
    int64_t gap = -1;
    for (size_t i = bus_before; i < t.bus_log.size(); ++i)
        if (t.bus_log[i].request_cycle >= t.release_cycle[bit] && t.release_cycle[bit] > 0) {
            gap = int64_t(t.bus_log[i].request_cycle - t.release_cycle[bit]);
            break;
        }
    char note[200];
    snprintf(note, sizeof note, "%s: %d reads in reset, %d after the release; first bus access %lld "
             "cycles after the release", name, errors, oks, (long long)gap);
    t.notes.push_back(note);
    if (expect_error_first && errors == 0) t.fail(std::string(name) + ": no read met the domain in reset");
    if (oks == 0) {
        // the release came after the command: read again at once
        uint32_t value = 0;
        t.read(addr, value);
        if (value != reset_value) t.fail(std::string(name) + ": register not at its reset value");
    }
}

// Runs until done() holds, in steps, for at most timeout.
bool run_while_not(Top &t, const std::function<bool()> &done, int64_t step, int64_t timeout) {
    int64_t end = t.now() + timeout;
    while (!done() && t.now() < end) t.run_for(step);
    return done();
}

// Waits for a status packet, sent from now on, whose masked STATUS matches.
bool wait_status(Top &t, uint32_t mask, uint32_t value, int64_t timeout) {
    int64_t start = t.now(), end = start + timeout;
    while (t.now() < end) {
        t.run_for(5 * FS_PER_US);
        t.poll();
        for (const auto &s : t.status_seen)
            if (s.first > start && (s.second.status & mask) == value) return true;
    }
    return false;
}

// Steady tones, AIS bursts in GMSK and a VDE burst across the passband,
// from the project's burst generator, with B 3 dB weaker and 5 ns later.
void ais_scene(Top &t) {
    auto scene = std::make_shared<osier::Scene>();
    scene->seed = 77;
    for (int a = 0; a < 2; ++a) {
        scene->antennas[a].noisy = true;
        scene->antennas[a].noise_db = -72.0;
    }
    scene->antennas[1].gain_db = -3.0;
    scene->antennas[1].delay = 5e-9;
    auto add = [&](osier::BurstKind kind, double bin, double level, double start_us, double offset) {
        osier::Burst b;
        b.kind = kind;
        b.rf_hz = bin_hz(bin);
        b.level_db = level;
        b.start = start_us * 1e-6;
        b.length = kind == osier::BurstKind::tone ? INFINITY : 1e-3;   // AIS sets its own
        b.offset_hz = offset;
        b.seed = uint64_t(1000 + bin);
        b.mmsi = 211000000 + int(bin);
        osier::prepare_burst(&b);
        scene->bursts.push_back(b);
    };
    add(osier::BurstKind::tone, 199, -40, 0, 0);
    add(osier::BurstKind::tone, -150.5, -35, 0, 0);
    add(osier::BurstKind::ais, 79, -20, 500, 250);
    add(osier::BurstKind::ais, 81, -26, 1300, -400);
    add(osier::BurstKind::ais, -120, -14, 2100, 0);
    add(osier::BurstKind::ais, 160, -30, 2900, 900);
    add(osier::BurstKind::vde, 40, -22, 1700, 0);
    auto renderer = std::make_shared<osier::Renderer>(*scene);
    for (int a = 0; a < 2; ++a) {
        auto block = std::make_shared<std::vector<int>>();
        auto first = std::make_shared<uint64_t>(UINT64_MAX);
        t.source[a].render = [renderer, block, first, a](uint64_t n) {
            const uint64_t size = 8192;
            if (*first == UINT64_MAX || n < *first || n >= *first + size) {
                *first = n - n % size;
                renderer->render(a, *first, size, block.get());
            }
            return (*block)[n - *first];
        };
    }
}

// REGISTER MAP WALK
std::string hex32(uint32_t v) {
    char text[16];
    snprintf(text, sizeof text, "0x%08x", v);
    return text;
}

// detector thresholds after a det reset, in the registers and their dsp copies
constexpr uint32_t ENERGY_RESET = 0x2000, CORRELATION_RESET = 0x78;

enum Access { RO, RW, WO, W1C };

struct Register {
    uint16_t addr;
    std::string name;
    Access access;
    uint32_t reset;
    uint32_t fields;    // defined bits, the rest reserved
    bool live;          // a level or count, checked against the state it reports
};

std::vector<Register> register_map() {
    std::vector<Register> m = {
        {0x0000, "IDENTITY", RO, 0x56444553, ~0u, false},
        {0x0001, "VERSION", RO, 0x00010001, ~0u, false},
        {0x0002, "STATUS", RO, 0, 0x00003FFF, true},
        {0x0003, "EVENTS", W1C, 0, 0x0000FFFF, true},
        {0x0004, "EVENT_MASK", RW, 0x3F, 0x0000FFFF, false},
        {0x0005, "DOMAIN_RESET", RW, 0, 0x3F, true},
        {0x0006, "COMMANDS", RO, 0, ~0u, true},
        {0x0007, "RX_ERRORS", RO, 0, ~0u, false},
        {0x0008, "SCRATCH", RW, 0, ~0u, false},
        {0x0040, "PULSE_COUNT", RO, 0, ~0u, false},
        {0x0041, "PAIRS_A", RO, 0, ~0u, false},
        {0x0042, "PAIRS_B", RO, 0, ~0u, false},
        {0x0043, "MARKER_SKEW", RO, 0, ~0u, false},
        {0x0044, "UTC_PULSE", RW, 0, ~0u, false},
        {0x0045, "UTC_SECONDS", RW, 0, ~0u, false},
        {0x0046, "UTC_BASE", RO, 0, ~0u, false},
    };
    for (int a = 0; a < 2; ++a) {
        std::string side = a == 0 ? "_A" : "_B";
        uint16_t capture = uint16_t(0x0100 + 0x100 * a), path = uint16_t(0x0300 + 0x100 * a);
        for (int k = 0; k < 7; ++k)
            m.push_back({uint16_t(capture + k), "DELAY_TAP" + std::to_string(k) + side, RW, 0, 0x7F, false});
        m.push_back({uint16_t(capture + 7), "ALIGN" + side, RW, 0, 0x7F, false});
        m.push_back({path, "TRIM_OFFSET" + side, RW, 0, 0xFFFF, false});
        m.push_back({uint16_t(path + 1), "TRIM_GAIN" + side, RW, 0x8000, 0x3FFFF, false});
        m.push_back({uint16_t(path + 2), "FIFO_STATUS" + side, RO, 0, 0xFFFF001F, true});
        m.push_back({uint16_t(path + 3), "SEQUENCER" + side, RO, 0, 0xFFFF001F, true});
        m.push_back({uint16_t(path + 4), "RESTART" + side, WO, 0, 0x1, false});
    }
    m.push_back({0x0500, "NCO_FREQ", RW, 0xC8000000, ~0u, false});
    m.push_back({0x0501, "CHAIN_STATUS", RO, 0, 0x3, true});
    m.push_back({0x0502, "STATS_DROPS", RO, 0, ~0u, false});
    m.push_back({0x0510, "JOB_FIFO_DROPS", RO, 0, ~0u, false});
    for (int e = 0; e < 16; ++e)
        m.push_back({uint16_t(0x1000 + e), "MAP" + std::to_string(e), RW, 0, 0x3DFF, false});
    m.push_back({0x1010, "ENERGY_THRESHOLD", RW, ENERGY_RESET, 0xFFFF, false});
    m.push_back({0x1011, "DROPPED_JOBS", RO, 0, ~0u, false});
    m.push_back({0x1012, "CORRELATION_THRESHOLD", RW, CORRELATION_RESET, 0xFF, false});
    m.push_back({0x1013, "JOBS", RO, 0, ~0u, false});
    m.push_back({0x1014, "FRAMES_GOOD", RO, 0, ~0u, false});
    m.push_back({0x1015, "FRAMES_FAILED", RO, 0, ~0u, false});
    m.push_back({0x1016, "CUT_JOBS", RO, 0, ~0u, false});
    m.push_back({0x1017, "NO_FLAG", RO, 0, ~0u, false});
    m.push_back({0x1018, "CONTEXTS", RO, 0, 0xFFFF1F1F, false});
    m.push_back({0x1019, "IQ_JOBS", RO, 0, ~0u, false});
    m.push_back({0x1100, "MAC_HIGH", RW, 0x0200, 0xFFFF, false});
    m.push_back({0x1101, "MAC_LOW", RW, 0x00000001, ~0u, false});
    m.push_back({0x1102, "IP", RW, 0xC0A80A02, ~0u, false});
    m.push_back({0x1103, "PORT", RW, 0x1388, 0xFFFF, false});
    m.push_back({0x1104, "HOST_MAC_HIGH", RW, 0xFFFF, 0xFFFF, false});
    m.push_back({0x1105, "HOST_MAC_LOW", RW, 0xFFFFFFFF, ~0u, false});
    m.push_back({0x1106, "HOST_IP", RW, 0xC0A80A01, ~0u, false});
    m.push_back({0x1107, "HOST_PORT", RW, 0x1388, 0xFFFF, false});
    m.push_back({0x1108, "EXPORT_ENABLE", RW, 0x8, 0xF, false});
    m.push_back({0x1109, "TX_FRAMES", RO, 0, ~0u, true});
    m.push_back({0x110A, "TX_DISCARDS", RO, 0, ~0u, false});
    m.push_back({0x1110, "MDIO_COMMAND", RW, 0, 0x13FFFFFF, false});
    m.push_back({0x1111, "MDIO_STATUS", RO, 0, 0x8000FFFF, false});
    m.push_back({0x1200, "SPI_COMMAND", RW, 0, 0x019FFFFF, false});
    m.push_back({0x1201, "SPI_STATUS", RO, 0, 0x800000FF, false});
    m.push_back({0x1202, "SPI_DIVIDER", RW, 9, 0xFF, false});
    return m;
}

const Register &find_register(const std::vector<Register> &map, uint16_t addr) {
    for (const Register &r : map)
        if (r.addr == addr) return r;
    return map.front();
}

bool is_mapped(const std::vector<Register> &map, int addr) {
    if (addr >= 0x0800 && addr <= 0x0FFF) return true;
    for (const Register &r : map)
        if (r.addr == addr) return true;
    return false;
}

// An operation with the outcome that the interface note gives for it.
struct Check {
    RegOp op;
    int result;           // 0 ok, 1 error, 2 not executed
    uint32_t want;        // read data under mask
    uint32_t mask;
    std::string what;
};

Check expect_read(uint16_t addr, uint32_t want, const std::string &what, uint32_t mask = ~0u) {
    return {{false, addr, 0}, 0, want, mask, what};
}
Check expect_write(uint16_t addr, uint32_t value, const std::string &what, int result = 0) {
    return {{true, addr, value}, result, 0, ~0u, what};
}
Check expect_refused(bool write, uint16_t addr, const std::string &what) {
    return {{write, addr, write ? 0xFFFFFFFFu : 0u}, 1, 0, ~0u, what};
}

// Sends the operations as commands of at most per_command operations, with up
// to twelve commands waiting in the device, and returns each result in order.
// An operation whose reply is missing or does not echo it gets result 0xFF.
std::vector<OpResult> run_ops(Top &t, const std::vector<RegOp> &ops, size_t per_command = 8) {
    std::vector<OpResult> results(ops.size());
    std::deque<std::pair<uint32_t, size_t>> pending;
    auto collect = [&](size_t keep) {
        while (pending.size() > keep) {
            uint32_t seq = pending.front().first;
            size_t first = pending.front().second, count = std::min(per_command, ops.size() - first);
            pending.pop_front();
            Reply r;
            bool ok = t.wait_reply(seq, r, 400 * FS_PER_US) && r.ops.size() == count;
            if (!ok) t.fail("regmap: no reply to command " + std::to_string(seq));
            for (size_t k = 0; k < count; ++k) {
                if (!ok || r.ops[k].addr != ops[first + k].addr || r.ops[k].write != ops[first + k].write)
                    results[first + k].result = 0xFF;
                else
                    results[first + k] = r.ops[k];
            }
        }
    };
    for (size_t next = 0; next < ops.size(); next += per_command) {
        std::vector<RegOp> chunk(ops.begin() + long(next),
                                 ops.begin() + long(std::min(next + per_command, ops.size())));
        uint32_t seq = t.sequence++;
        t.host.send_command(seq, chunk);
        pending.push_back({seq, next});
        if (pending.size() >= 12) collect(6);
    }
    collect(0);
    return results;
}

// Runs the checks, each in a command of its own when alone is set, and
// reports every operation whose result or data differs from the note.
int run_checks(Top &t, const std::vector<Check> &checks, bool alone = false) {
    std::vector<RegOp> ops;
    for (const Check &c : checks) ops.push_back(c.op);
    std::vector<OpResult> results = run_ops(t, ops, alone ? 1 : 8);
    int misses = 0;
    for (size_t k = 0; k < checks.size(); ++k) {
        const Check &c = checks[k];
        const OpResult &r = results[k];
        bool data_ok = (c.op.write || c.result != 0) ? r.data == 0 : (r.data & c.mask) == (c.want & c.mask);
        if (r.result == c.result && data_ok) continue;
        ++misses;
        std::string want = "result " + std::to_string(c.result);
        if (c.result == 0 && !c.op.write) want += " data " + hex32(c.want & c.mask) + " under " + hex32(c.mask);
        t.fail("regmap: " + c.what + (c.op.write ? ": write " : ": read ") + hex32(c.op.addr) + " gave result " +
               std::to_string(r.result) + " data " + hex32(r.data) + ", expected " + want);
    }
    return misses;
}

// Waits until the next slot end is far enough away that a noise-floor write
// and its read-back cannot straddle the slot-end update, which lags the frame
// count by up to three frames.
void clear_of_slot_end(Top &t, int frames_needed) {
    for (int k = 0; k < 400; ++k) {
        int32_t since = int32_t((t.top->pair_count >> 11) - t.top->slot_start);
        if ((since < 0 && -since >= frames_needed) || since >= 6) return;
        t.run_for(10 * FS_PER_US);
    }
    t.fail("regmap: no time clear of a slot end");
}

// Sends one command that changes the device address and tells the host model
// the new address at once, since the reply already comes from it.
void address_command(Top &t, const std::vector<Check> &checks, const std::function<void()> &apply) {
    std::vector<RegOp> ops;
    for (const Check &c : checks) ops.push_back(c.op);
    uint32_t seq = t.sequence++;
    t.host.send_command(seq, ops);
    apply();
    Reply r;
    if (!t.wait_reply(seq, r, 200 * FS_PER_US) || r.ops.size() != ops.size()) {
        t.fail("regmap: no reply from the new device address after a write of " + hex32(ops[0].addr));
        return;
    }
    for (size_t k = 0; k < checks.size(); ++k) {
        const Check &c = checks[k];
        bool data_ok = c.op.write ? r.ops[k].data == 0 : (r.ops[k].data & c.mask) == (c.want & c.mask);
        if (r.ops[k].result != c.result || !data_ok)
            t.fail("regmap: " + c.what + ": " + hex32(c.op.addr) + " gave result " + std::to_string(r.ops[k].result) +
                   " data " + hex32(r.ops[k].data));
    }
    // the receive side takes the new setting within 1 us
    t.run_for(2 * FS_PER_US);
}

Mac mac_of(uint32_t high, uint32_t low) {
    return Mac{{uint8_t(high >> 8), uint8_t(high), uint8_t(low >> 24), uint8_t(low >> 16), uint8_t(low >> 8),
                uint8_t(low)}};
}

uint32_t map_copy_entry(Top &t, int e) {
    const uint32_t *w = t.top->map_copy.data();
    uint64_t pair = uint64_t(w[(14 * e) / 32]) | (uint64_t(w[std::min((14 * e) / 32 + 1, 6)]) << 32);
    return uint32_t(pair >> ((14 * e) % 32)) & 0x3FFF;
}

// Domain reset probes as the host port sees them, cycle by cycle.
struct DomainWatch {
    uint64_t rise[4] = {0, 0, 0, 0}, fall[4] = {0, 0, 0, 0};
    int rises[4] = {0, 0, 0, 0};
    uint32_t last = 0;
};

void watch_domains(Top &t, DomainWatch &w) {
    w.last = t.top->domain_down;
    t.dsp_edge_hook = [&t, &w] {
        uint32_t down = t.top->domain_down;
        for (int d = 0; d < 4; ++d) {
            bool was = (w.last >> d) & 1, is = (down >> d) & 1;
            if (!was && is) {
                w.rise[d] = t.dsp_cycles;
                ++w.rises[d];
            }
            if (was && !is) w.fall[d] = t.dsp_cycles;
        }
        w.last = down;
    };
}

// The control block takes a local register operation eight cycles after the
// bus request of a dsp register read just before it in the same command:
// the request register, the unit's acknowledge and the answer register,
// then store, fetch, fetch data, issue and the local access.
constexpr uint64_t LOCAL_AFTER_BUS = 8;

// Two requests on DOMAIN_RESET: a write during a running request restarts
// its 16 cycles. Two writes five cycles apart hold det in reset five cycles
// longer than one write, in one reset.
void restart_rule(Top &t, DomainWatch &w) {
    int lengths[2] = {0, 0};
    for (int writes = 1; writes <= 2; ++writes) {
        int rises = w.rises[3];
        std::vector<RegOp> ops(size_t(writes), RegOp{true, 0x0005, 1u << 3});
        std::vector<OpResult> r = run_ops(t, ops);
        run_while_not(t, [&t] { return (t.top->domain_down & 8) == 0; }, 1 * FS_PER_US, 50 * FS_PER_US);
        if (w.rises[3] != rises + 1) {
            t.fail("regmap: " + std::to_string(writes) + " DOMAIN_RESET writes gave " +
                   std::to_string(w.rises[3] - rises) + " det resets");
            return;
        }
        lengths[writes - 1] = int(w.fall[3] - w.rise[3]);
        for (const OpResult &o : r)
            if (o.result != 0) t.fail("regmap: DOMAIN_RESET write refused");
    }
    int extra = lengths[1] - lengths[0];
    t.notes.push_back("DOMAIN_RESET: det in reset " + std::to_string(lengths[0]) + " cycles after one write, " +
                      std::to_string(lengths[1]) + " after two writes five cycles apart");
    if (extra < 3 || extra > 7)
        t.fail("regmap: a second DOMAIN_RESET write five cycles into the request lengthened the reset by " +
               std::to_string(extra) + " cycles, expected 5");
}

// Two requests on EVENTS: where the hardware sets a bit in the cycle in which
// a host write clears it, the bit stays set. The bit is det's in-reset bit
// (11), set again as det leaves reset. Local and SPI reads between the reset
// write and the clear move the clear across the release, in one command or
// in a second one queued behind it, and the clear's cycle is known from the
// bus request of the dsp read just before it.
void events_rule(Top &t, DomainWatch &w) {
    struct Padding {
        bool split;
        int local, spi;
        int last;   // clear cycle less release cycle on its latest attempt
    };
    std::vector<Padding> paddings;
    for (int split = 0; split <= 1; ++split)
        for (int spi = 0; spi <= 5; ++spi)
            for (int local = 0; local + spi <= 5; ++local) paddings.push_back({split != 0, local, spi, 1000});
    std::map<int, std::vector<bool>> outcome;   // clear cycle less release cycle: bit 11 kept

    auto attempt = [&](Padding &p) {
        std::vector<RegOp> reset = {{true, 0x0005, 1u << 3}}, clear;
        for (int k = 0; k < p.local; ++k) clear.push_back({false, 0x0008, 0});
        for (int k = 0; k < p.spi; ++k) clear.push_back({false, 0x1202, 0});
        clear.push_back({false, 0x0501, 0});
        clear.push_back({true, 0x0003, 1u << 11});
        size_t bus_before = t.bus_log.size();
        uint32_t first = t.sequence, second = first;
        t.sequence += p.split ? 2 : 1;
        if (p.split) {
            second = first + 1;
            t.host.send_command(first, reset);
            t.host.send_command(second, clear);
        } else {
            reset.insert(reset.end(), clear.begin(), clear.end());
            t.host.send_command(first, reset);
        }
        Reply r;
        bool answered = t.wait_reply(first, r, 100 * FS_PER_US) && (!p.split || t.wait_reply(second, r, 100 * FS_PER_US));
        run_while_not(t, [&t] { return (t.top->domain_down & 8) == 0; }, 1 * FS_PER_US, 50 * FS_PER_US);
        uint32_t events = 0;
        t.read(0x0003, events);
        uint64_t request = 0;
        for (size_t i = bus_before; i < t.bus_log.size(); ++i)
            if (t.bus_log[i].addr == 0x0501) request = t.bus_log[i].request_cycle;
        t.write(0x0003, 0xFFFF);
        if (!answered || request == 0 || w.fall[3] == 0) {
            t.fail("regmap: EVENTS attempt not answered or not seen on the bus");
            return;
        }
        p.last = int(int64_t(request + LOCAL_AFTER_BUS) - int64_t(w.fall[3]));
        outcome[p.last].push_back((events >> 11) & 1);
    };

    // every padding once, then those that came nearest to the cycles still
    // missing, since the det clock's phase moves the release by a cycle
    for (Padding &p : paddings) attempt(p);
    for (int extra = 0; extra < 40 && (!outcome.count(0) || !outcome.count(1)); ++extra) {
        int target = outcome.count(0) ? 1 : 0;
        std::vector<Padding *> near;
        for (Padding &p : paddings)
            if (std::abs(p.last - target) <= 1) near.push_back(&p);
        if (near.empty()) break;
        attempt(*near[size_t(extra) % near.size()]);
    }

    std::string seen;
    for (const auto &o : outcome) {
        int kept = int(std::count(o.second.begin(), o.second.end(), true));
        seen += (seen.empty() ? "" : ", ") + std::to_string(o.first) + ":" + std::to_string(kept) + "/" +
                std::to_string(o.second.size());
        bool want = o.first <= 0;
        for (bool k : o.second)
            if (k != want)
                t.fail("regmap: EVENTS bit 11 " + std::string(k ? "kept" : "cleared") + " with the host clear " +
                       std::to_string(o.first) + " cycles after det left reset");
    }
    t.notes.push_back("EVENTS clear against the det release, offset:kept/tries " + seen);
    if (!outcome.count(0)) t.fail("regmap: no EVENTS clear landed in the cycle in which det left reset");
    if (!outcome.count(1)) t.fail("regmap: no EVENTS clear landed one cycle after det left reset");
}

// Two requests on the MDIO and SPI masters: a command write while a transfer
// runs is refused with an error and leaves the running command in place.
void busy_rules(Top &t) {
    run_checks(t, {expect_write(0x1110, 0xFFFFFFFF, "MDIO_COMMAND read of PHY 31 register 31, reserved bits set"),
                   expect_read(0x1111, 0x80000000, "MDIO_STATUS busy", 0x80000000),
                   expect_read(0x1110, 0x13FFFFFF, "MDIO_COMMAND while busy, reserved bits read as zero"),
                   expect_write(0x1110, 0x00000000, "MDIO_COMMAND written while busy", 1)});
    run_checks(t, {expect_read(0x1110, 0x13FFFFFF, "MDIO_COMMAND after a refused write")});
    uint32_t status = 0x80000000;
    for (int k = 0; k < 40 && (status & 0x80000000); ++k) {
        t.run_for(2 * FS_PER_US);
        t.read(0x1111, status);
    }
    // nothing drives MDIO but its pull-up, so a read returns ones
    if (status != 0x0000FFFF) t.fail("regmap: MDIO_STATUS after the read is " + hex32(status) + ", expected 0x0000ffff");
    run_checks(t, {expect_write(0x1110, 0x0AAA5555, "MDIO_COMMAND write of PHY 21 register 10"),
                   expect_read(0x1110, 0x0AAA5555 & 0x13FFFFFF, "MDIO_COMMAND written")});
    status = 0x80000000;
    for (int k = 0; k < 40 && (status & 0x80000000); ++k) {
        t.run_for(2 * FS_PER_US);
        t.read(0x1111, status);
    }

    size_t transfers = t.spi_log.size();
    t.adc_registers[1][0x1FFF] = 0x96;
    run_checks(t, {expect_write(0x1200, 0xFFFFFFFF, "SPI_COMMAND read of ADC B register 0x1fff, reserved bits set"),
                   expect_read(0x1201, 0x80000000, "SPI_STATUS busy", 0x80000000),
                   expect_read(0x1200, 0x019FFFFF, "SPI_COMMAND while busy, reserved bits read as zero"),
                   expect_write(0x1200, 0x00001234, "SPI_COMMAND written while busy", 1)});
    run_checks(t, {expect_read(0x1200, 0x019FFFFF, "SPI_COMMAND after a refused write")});
    status = 0x80000000;
    for (int k = 0; k < 40 && (status & 0x80000000); ++k) {
        t.run_for(2 * FS_PER_US);
        t.read(0x1201, status);
    }
    if (status != 0x96) t.fail("regmap: SPI_STATUS after the read is " + hex32(status) + ", expected 0x00000096");
    if (t.spi_log.size() != transfers + 1 || !t.spi_log.back().read || t.spi_log.back().chip != 1 ||
        t.spi_log.back().addr != 0x1FFF)
        t.fail("regmap: the refused SPI write started a transfer or the first one went wrong");
}

// DOMAIN RESETS, FIRST ACCESS AFTER THE RELEASE
// The control block decides in the fetch-data step of an operation whether
// to refuse it, from domain_down as it stands in that cycle, and puts an
// accepted access on the bus two cycles later. So the access in the first
// cycle after a domain's reset ends, as the host port sees it, is the one
// whose bus request comes two cycles after the first cycle with the
// domain's domain_down bit low. A refused operation ends its command, so
// each attempt has one read of the domain, placed by padding operations
// that are never refused: local reads take 5 cycles, SPI reads 6 and an
// Ethernet bridge read about 10. The testbench watches domain_down and the
// bus in every dsp_clk cycle and corrects the padding from the miss it
// measured on the attempt before.
constexpr int64_t DECODE_TO_REQUEST = 2;

struct FirstAccess {
    int bit;
    uint16_t addr;
    uint32_t value;         // the register's value after the reset
    std::string name;
    bool need_last = true;  // also place a read in the last cycle of the reset
    bool hit = false, last_refused = false;
    int attempts = 0, refused = 0;
    std::string offsets;    // read's fetch-data cycle less the release cycle, per attempt
};

// The release cycle as the testbench takes it. The negative run moves it a
// cycle early, so the read refused in the last cycle of the reset counts as
// a miss.
uint64_t release_of(Top &t, const DomainWatch &w, int bit) {
    return uint64_t(int64_t(w.fall[bit]) + t.args.number("release_shift", 0));
}

void first_access_note(Top &t, const FirstAccess &f) {
    t.notes.push_back(f.name + ": read of " + hex32(f.addr) + " decided at these cycles from the release: " +
                      f.offsets + (f.hit ? "; hit at attempt " + std::to_string(f.attempts) : "; no hit"));
    if (!f.hit)
        t.fail(f.name + ": no register access reached the domain in the first cycle after its reset, attempts " +
               std::to_string(f.attempts));
    if (f.refused == 0) t.fail(f.name + ": no read was refused while the domain was in reset");
    if (f.need_last && !f.last_refused) t.fail(f.name + ": no read was decided in the last cycle of the reset");
}

// Judges the reads of one attempt against the cycle in which the first of
// them was decided: refused with no data before the release, the register's
// value from the release on, and no read on the bus before it.
void judge_reads(Top &t, FirstAccess &f, const std::vector<OpResult> &reads, size_t bus_before, int64_t decode,
                 uint64_t rise, uint64_t fall) {
    bool in_reset = decode < int64_t(fall);
    for (size_t k = 0; k < reads.size(); ++k) {
        const OpResult &r = reads[k];
        int want = k == 0 ? (in_reset ? 1 : 0) : (in_reset ? 2 : 0);
        if (r.result != want)
            t.fail(f.name + ": read " + std::to_string(k) + " decided " + std::to_string(decode - int64_t(fall)) +
                   " cycles from the release gave result " + std::to_string(r.result) + ", expected " +
                   std::to_string(want));
        else if (r.result == 0 && r.data != f.value)
            t.fail(f.name + ": read of " + hex32(f.addr) + " after the release returned " + hex32(r.data) +
                   ", expected " + hex32(f.value));
        else if (r.result != 0 && r.data != 0)
            t.fail(f.name + ": a refused read returned data");
    }
    if (in_reset && reads[0].result == 1) ++f.refused;
    if (decode + 1 == int64_t(fall) && reads[0].result == 1) f.last_refused = true;
    for (size_t i = bus_before; i < t.bus_log.size(); ++i)
        if (t.bus_log[i].addr == f.addr && t.bus_log[i].request_cycle >= rise &&
            t.bus_log[i].request_cycle < fall + uint64_t(DECODE_TO_REQUEST))
            t.fail(f.name + ": a read of " + hex32(f.addr) + " reached the bus " +
                   std::to_string(int64_t(fall) - int64_t(t.bus_log[i].request_cycle)) + " cycles before the release");
}

// dsp and det: the reset write, an Ethernet bridge read whose request marks
// the write's cycle, padding and the reads in one command.
void first_access_in_command(Top &t, DomainWatch &w, FirstAccess &f, int64_t length_guess) {
    int64_t length = length_guess, bridge = 10;   // write to release, bridge read's length
    int64_t last_delay = -1;
    std::map<std::pair<int, int>, int64_t> seen;   // write to decision, as measured for each padding
    for (f.attempts = 1; f.attempts <= 24 && !(f.hit && f.last_refused); ++f.attempts) {
        // the first cycle after the release, then the last one before it
        int64_t aim = length - (f.hit ? 1 : 0);
        struct Plan {
            int local, spi;
            int64_t delay;
        };
        std::vector<Plan> plans;
        for (int spi = 0; spi <= 5; ++spi)
            for (int local = 0; local + spi <= 5; ++local)
                plans.push_back({local, spi, seen.count({local, spi}) ? seen[{local, spi}]
                                                                     : 3 + bridge + 5 * local + 6 * spi});
        // the nearest delay, another plan of it when the same delay missed
        std::stable_sort(plans.begin(), plans.end(), [aim](const Plan &a, const Plan &b) {
            return std::llabs(a.delay - aim) < std::llabs(b.delay - aim);
        });
        Plan p = plans[0];
        if (p.delay == last_delay && plans.size() > 1) p = plans[size_t(f.attempts) % 3];
        last_delay = p.delay;

        std::vector<RegOp> ops = {{true, 0x0005, 1u << f.bit}, {false, 0x1108, 0}};
        for (int k = 0; k < p.local; ++k) ops.push_back({false, 0x0008, 0});
        for (int k = 0; k < p.spi; ++k) ops.push_back({false, 0x1202, 0});
        size_t first_read = ops.size();
        while (ops.size() < 8) ops.push_back({false, f.addr, 0});
        size_t bus_before = t.bus_log.size(), eth_before = t.eth_requests.size();
        int rises = w.rises[f.bit];
        std::vector<OpResult> results = run_ops(t, ops);
        run_while_not(t, [&t, &f] { return ((t.top->domain_down >> f.bit) & 1) == 0; }, 1 * FS_PER_US, 100 * FS_PER_US);
        if (w.rises[f.bit] != rises + 1 || t.eth_requests.size() == eth_before) {
            t.fail(f.name + ": the reset write gave " + std::to_string(w.rises[f.bit] - rises) +
                   " resets or the bridge read never started");
            continue;
        }
        for (size_t k = 1; k < first_read; ++k)
            if (results[k].result != 0) t.fail(f.name + ": the control block refused a padding read during the reset");

        // The bridge read's request comes five cycles after the reset write,
        // and an accepted read's request two after its decision.
        uint64_t fall = release_of(t, w, f.bit);
        int64_t write = int64_t(t.eth_requests[eth_before]) - 5;
        length = int64_t(fall) - write;
        int64_t decode = write + p.delay;
        for (size_t i = bus_before; i < t.bus_log.size(); ++i)
            if (t.bus_log[i].addr == f.addr) {
                decode = int64_t(t.bus_log[i].request_cycle) - DECODE_TO_REQUEST;
                bridge = decode - write - 3 - 5 * p.local - 6 * p.spi;
                break;
            }
        seen[{p.local, p.spi}] = decode - write;
        std::vector<OpResult> reads(results.begin() + long(first_read), results.end());
        judge_reads(t, f, reads, bus_before, decode, w.rise[f.bit], fall);
        f.offsets += " " + std::to_string(decode - int64_t(fall));
        if (decode == int64_t(fall) && reads[0].result == 0) f.hit = true;
    }
    --f.attempts;
}

// adc_a and adc_b: the restart outlasts the operations of one command, so
// the reads go in a second command queued behind the reset write. Three det
// reads ahead of the write hold the first command until the second has
// arrived. The control block collects two words for each operation of the
// second command before it starts it, so one read fewer there moves the
// read by two cycles. A STATS_DROPS read after the write marks the write's cycle, and a
// CHAIN_STATUS read at the head of the second command marks its start, so
// the padding between that start and the read is chosen from the measured
// distances.
// The operation after a dsp register read is decided six cycles after the
// read's bus request: the request register, the unit's acknowledge, the
// answer register, store, fetch and fetch data.
constexpr int64_t DSP_READ_TO_DECISION = 6;

void first_access_after_restart(Top &t, DomainWatch &w, FirstAccess &f) {
    int64_t length = 65, base = 30;   // write to release, write to the second command's start less its collection
    int64_t last_delay = -1;
    std::map<std::vector<int>, int64_t> seen;   // write to decision, as measured for each padding
    for (f.attempts = 1; f.attempts <= 24 && !(f.hit && f.last_refused); ++f.attempts) {
        int64_t aim = length - (f.hit ? 1 : 0);
        // The control block collects two words per operation of the second
        // command before it starts it, so local and SPI reads there move the
        // read by 7 and 8 cycles. An Ethernet bridge read ahead of the mark
        // gives the steps between.
        struct Plan {
            int local, spi, bridge, reads;
            int64_t delay;
        };
        std::vector<Plan> plans;
        // As many reads as the eight operations of a command leave room for,
        // so that the delays leave no gap in the range the restart needs.
        for (int reads = 1; reads <= 6; ++reads)
            for (int bridge = 0; bridge <= 1; ++bridge)
                for (int spi = 0; spi <= 4; ++spi)
                    for (int local = 0; local + spi <= 4 && 1 + bridge + local + spi + reads <= 8; ++local) {
                        std::vector<int> key = {local, spi, bridge, reads};
                        int64_t guess = base + 2 * (1 + local + spi + bridge + reads) + DSP_READ_TO_DECISION +
                                        5 * local + 6 * spi +
                                        12 * bridge;
                        plans.push_back({local, spi, bridge, reads, seen.count(key) ? seen[key] : guess});
                    }
        std::stable_sort(plans.begin(), plans.end(), [aim](const Plan &a, const Plan &b) {
            return std::llabs(a.delay - aim) < std::llabs(b.delay - aim);
        });
        Plan p = plans[0];
        if (p.delay == last_delay) p = plans[size_t(f.attempts) % 3];
        last_delay = p.delay;

        std::vector<RegOp> reset(3, RegOp{false, 0x1012, 0});
        reset.push_back({true, 0x0005, 1u << f.bit});
        reset.push_back({false, 0x0502, 0});
        std::vector<RegOp> probe;
        if (p.bridge) probe.push_back({false, 0x1108, 0});
        probe.push_back({false, 0x0501, 0});
        for (int k = 0; k < p.local; ++k) probe.push_back({false, 0x0008, 0});
        for (int k = 0; k < p.spi; ++k) probe.push_back({false, 0x1202, 0});
        size_t first_read = probe.size();
        for (int k = 0; k < p.reads; ++k) probe.push_back({false, f.addr, 0});
        size_t bus_before = t.bus_log.size();
        int rises = w.rises[f.bit];
        uint32_t first = t.sequence;
        t.sequence += 2;
        t.host.send_command(first, reset);
        t.host.send_command(first + 1, probe);
        Reply r1, r2;
        bool answered = t.wait_reply(first, r1, 200 * FS_PER_US) && t.wait_reply(first + 1, r2, 200 * FS_PER_US) &&
                        r2.ops.size() == probe.size();
        run_while_not(t, [&t, &f] { return ((t.top->domain_down >> f.bit) & 1) == 0; }, 1 * FS_PER_US, 1500 * FS_PER_US);
        if (!answered || w.rises[f.bit] != rises + 1 || ((t.top->domain_down >> f.bit) & 1) != 0) {
            t.fail(f.name + ": the reset and read commands were not answered, or the antenna did not restart once");
            continue;
        }
        uint64_t mark = 0, stamp = 0;
        for (size_t i = bus_before; i < t.bus_log.size(); ++i) {
            if (t.bus_log[i].addr == 0x0502 && mark == 0) mark = t.bus_log[i].request_cycle;
            if (t.bus_log[i].addr == 0x0501 && stamp == 0) stamp = t.bus_log[i].request_cycle;
        }
        if (mark == 0 || stamp == 0) {
            t.fail(f.name + ": a marking read never reached the bus");
            continue;
        }
        for (size_t k = 0; k < first_read; ++k)
            if (r2.ops[k].result != 0) t.fail(f.name + ": the control block refused a padding read during the reset");

        // a dsp read right after the reset write has its request five cycles later
        uint64_t fall = release_of(t, w, f.bit);
        int64_t write = int64_t(mark) - 5;
        int64_t decode = int64_t(stamp) + DSP_READ_TO_DECISION + 5 * p.local + 6 * p.spi;
        length = int64_t(fall) - write;
        base = int64_t(stamp) - write - 2 * int64_t(probe.size()) - 12 * p.bridge;
        seen[{p.local, p.spi, p.bridge, p.reads}] = decode - write;
        std::vector<OpResult> reads(r2.ops.begin() + long(first_read), r2.ops.end());
        judge_reads(t, f, reads, bus_before, decode, w.rise[f.bit], fall);
        f.offsets += " " + std::to_string(decode - int64_t(fall));
        if (decode == int64_t(fall) && reads[0].result == 0) f.hit = true;
    }
    --f.attempts;
}

// SCENARIOS
int tones_bursts(Top &t) {
    ais_scene(t);
    t.adc_registers[1][0x0014] = 0x3C;
    if (!bring_up(t)) return t.finish("");

    // ADC SPI: a write to ADC A and a read from ADC B
    t.write(0x1200, (0u << 24) | (0x0014u << 8) | 0xA5);
    uint32_t spi = 0x80000000u;
    for (int n = 0; n < 20 && (spi & 0x80000000u); ++n) t.read(0x1201, spi);
    t.write(0x1200, (1u << 24) | (1u << 23) | (0x0014u << 8));
    spi = 0x80000000u;
    for (int n = 0; n < 20 && (spi & 0x80000000u); ++n) t.read(0x1201, spi);
    if ((spi & 0xFF) != 0x3C) t.fail("SPI read from ADC B returned " + std::to_string(spi & 0xFF));
    if (t.spi_log.size() != 2 || t.spi_log[0].chip != 0 || t.spi_log[0].addr != 0x14 ||
        t.spi_log[0].data != 0xA5 || t.spi_log[0].read || t.spi_log[1].chip != 1 || !t.spi_log[1].read)
        t.fail("SPI transfers seen at the ADCs differ from the commands");

    t.wait_stats_records(4, 6000 * FS_PER_US);

    // every status packet after the first pulse shows clocks, antennas and 1PPS
    int packets = 0;
    for (const auto &s : t.status_seen) {
        if (s.first < t.pps_first + 100 * FS_PER_US) continue;
        ++packets;
        uint32_t want = STATUS_ADC_A | STATUS_ADC_B | STATUS_UP_A | STATUS_UP_B | STATUS_PPS;
        if ((s.second.status & (want | STATUS_HOLDOVER)) != want)
            t.fail("status packet shows 0x" + std::to_string(s.second.status));
    }
    if (packets < 2) t.fail("fewer than two status packets after the first pulse");
    if (t.span_periods_max < 2 || t.span_held != 0)
        t.fail("status packet spans: at most " + std::to_string(t.span_periods_max) + " periods, " +
               std::to_string(t.span_held) + " held with no gap in the markers");

    // MARKER_SKEW is B's marker less A's for the last pulse both saw
    uint32_t skew = 0;
    t.read(0x0043, skew);
    const std::vector<uint32_t> &ma = t.chain[0].marker_pairs, &mb = t.chain[1].marker_pairs;
    if (!ma.empty() && !mb.empty() && int32_t(skew) != int32_t(mb.back() - ma.back()))
        t.fail("MARKER_SKEW reads " + std::to_string(int32_t(skew)) + ", markers differ by " +
               std::to_string(int32_t(mb.back() - ma.back())));
    uint32_t pairs_a = 0;
    t.read(0x0041, pairs_a);
    if (ma.size() >= 2 && pairs_a != ma.back() - ma[ma.size() - 2])
        t.fail("PAIRS_A reads " + std::to_string(pairs_a));
    return t.finish("tones and bursts: both chains, statistics, SPI and status as expected");
}

int strong_weak(Top &t) {
    for (int a = 0; a < 2; ++a) {
        SignalSource &s = t.source[a];
        s.seed = 300 + a;
        s.noise_rms = 0.0005;
        // a full-scale carrier two channels from a weak one, on each antenna
        s.tones = {{bin_hz(a == 0 ? 79 : 81), 0.985, 0.2}, {bin_hz(a == 0 ? 81 : 79), 2e-4, 1.0},
                   {bin_hz(-40), 1e-3, 0.5}};
    }
    if (!bring_up(t)) return t.finish("");

    // noise-floor preloads, applied in the model as their replies return,
    // well inside a slot
    t.run_until(t.pps_first + 300 * FS_PER_US);
    const int streams[3] = {81, 512 + 79, 512 + 300};
    const uint64_t floors[3] = {0x0123456789Aull, 0x00000004000ull, 0xFFFFFFFFFFFull};
    for (int k = 0; k < 3; ++k) {
        uint16_t low = uint16_t(0x0800 + 2 * streams[k]);
        Reply r;
        t.command({{true, low, uint32_t(floors[k])}, {true, uint16_t(low + 1), uint32_t(floors[k] >> 32)}}, r);
        for (const OpResult &o : r.ops)
            if (o.result != 0) t.fail("noise-floor preload refused");
        t.stats_model.preload(streams[k], floors[k]);
        uint32_t back_low = 0, back_high = 0;
        t.read(low, back_low);
        t.read(uint16_t(low + 1), back_high);
        if (back_low != uint32_t(floors[k]) || back_high != uint32_t(floors[k] >> 32))
            t.fail("noise floor of stream " + std::to_string(streams[k]) + " reads back wrong");
    }
    t.wait_stats_records(4, 6000 * FS_PER_US);
    return t.finish("full-scale carriers beside weak channels, with floor preloads, equal to the model");
}

int eth_stalls(Top &t) {
    traffic(t);
    if (!bring_up(t)) return t.finish("");
    uint32_t errors_before = 0;
    t.read(0x0007, errors_before);

    // a bad FCS and a malformed command: dropped, counted, no reply
    uint32_t seq = t.sequence++;
    t.host.send_command(seq, {{true, 0x0008, 0xBAD0BAD0}}, true);
    Bytes wrong = t.host.make_command(t.sequence++, {{false, 0x0000, 0}});
    {
        Bytes payload = command_payload(t.host.session, t.sequence - 1, {{false, 0x0000, 0}});
        payload.push_back(0);   // one byte too many
        wrong = udp_frame(t.host.device_mac, t.host.host_mac, t.host.host_ip, t.host.device_ip,
                          t.host.host_port, t.host.device_port, payload);
    }
    t.host.sender.send(wrong);
    t.run_for(60 * FS_PER_US);
    t.poll();
    if (!t.host.replies.empty()) t.fail("a dropped command was answered");
    uint32_t scratch = 0, errors_after = 0;
    t.read(0x0008, scratch);
    if (scratch == 0xBAD0BAD0) t.fail("a command with a bad FCS was executed");
    t.read(0x0007, errors_after);
    if ((errors_after >> 16) != (errors_before >> 16) + 1 ||
        (errors_after & 0xFFFF) != (errors_before & 0xFFFF) + 1)
        t.fail("RX_ERRORS went from 0x" + std::to_string(errors_before) + " to 0x" +
               std::to_string(errors_after));

    // the PHY receive clock stops between frames for 12 us
    t.rx_running = false;
    t.run_for(12 * FS_PER_US);
    t.rx_running = true;

    // ten commands of eight operations back to back at the minimum gap
    uint32_t first = t.sequence;
    for (int c = 0; c < 10; ++c) {
        std::vector<RegOp> ops;
        for (int k = 0; k < 8; ++k)
            ops.push_back(k == 0 ? RegOp{true, 0x0008, uint32_t(0x1000 + c)} : RegOp{false, 0x0008, 0});
        t.host.send_command(t.sequence++, ops);
    }
    for (uint32_t s = first; s < t.sequence; ++s) {
        Reply r;
        if (!t.wait_reply(s, r, 300 * FS_PER_US)) {
            t.fail("no reply to burst command " + std::to_string(s));
            continue;
        }
        if (r.repeat || r.error) t.fail("burst command flagged repeat or error");
        for (size_t k = 1; k < r.ops.size(); ++k)
            if (r.ops[k].data != 0x1000 + (s - first)) t.fail("burst command read the wrong SCRATCH");
    }
    t.run_for(50 * FS_PER_US);
    t.poll();
    if (!t.host.replies.empty()) t.fail("more replies than commands");

    // statistics export held off for a while: those records are discarded
    // and counted, the rest still match
    t.wait_stats_records(2, 4000 * FS_PER_US);
    uint32_t discards_before = 0, discards_after = 0;
    t.read(0x110A, discards_before);
    t.write(0x1108, 0x00000008);
    t.run_for(1500 * FS_PER_US);
    t.write(0x1108, 0x0000000C);
    t.read(0x110A, discards_after);
    if ((discards_after & 0xFFFF) <= (discards_before & 0xFFFF))
        t.fail("no statistics record counted as discarded while the export was off");
    t.collect_stats();
    t.have_record_end = false;
    t.records_skipped = true;
    uint64_t records = t.stats_records;
    t.wait_stats_records(records + 2, 3000 * FS_PER_US);
    return t.finish("Ethernet errors, stalls and bursts answered exactly once, statistics equal");
}

int dr3_reset_dsp(Top &t) {
    traffic(t);
    if (!bring_up(t)) return t.finish("");
    t.wait_stats_records(2, 4000 * FS_PER_US);

    // mid-slot, with a statistics record possibly in flight
    t.host.bad_fcs_allowed = 20;
    t.host.allow_sequence_gaps = true;
    reset_with_reads(t, 2, 0x0500, 0xC8000000, "dsp reset");

    // NCO_FREQ read in the first cycle after the release, with the padding
    // reads answered by the control block and the SPI master during the reset
    DomainWatch watch;
    watch_domains(t, watch);
    FirstAccess f{2, 0x0500, 0xC8000000, "dsp reset"};
    first_access_in_command(t, watch, f, 35);
    first_access_note(t, f);

    // The noise floors clear in the 1,024 cycles after the release, and the
    // statistics unit answers a preload access meanwhile with an error.
    size_t bus_before = t.bus_log.size();
    std::vector<RegOp> clearing = {{true, 0x0005, 1u << 2}, {false, 0x1108, 0}};
    for (int k = 0; k < 5; ++k) clearing.push_back({false, 0x1202, 0});
    clearing.push_back({false, 0x0800, 0});
    std::vector<OpResult> during = run_ops(t, clearing);
    run_while_not(t, [&t] { return (t.top->domain_down & 4) == 0; }, 1 * FS_PER_US, 100 * FS_PER_US);
    bool unit_error = false;
    for (size_t i = bus_before; i < t.bus_log.size(); ++i)
        if (t.bus_log[i].addr == 0x0800 && t.bus_log[i].err && t.bus_log[i].request_cycle > watch.fall[2] &&
            t.bus_log[i].request_cycle < watch.fall[2] + 1024)
            unit_error = true;
    if (during.back().result != 1 || during.back().data != 0 || !unit_error)
        t.fail("dsp reset: a noise-floor read during the clear after the reset was not answered with an error by "
               "the statistics unit");
    t.run_for(20 * FS_PER_US);
    uint32_t floor = 1;
    if (t.read(0x0800, floor) && floor != 0) t.fail("dsp reset: noise floor of stream 0 is " + hex32(floor) + " after the clear");
    t.dsp_edge_hook = nullptr;

    int restarts = 0;
    for (const std::string &n : t.notes)
        if (n.find("pair_count restarted") == 0) ++restarts;
    if (restarts != f.attempts + 2)
        t.fail("dsp resets restarted pair_count " + std::to_string(restarts) + " times, for " +
               std::to_string(f.attempts + 2) + " reset writes");

    // the UTC setting is gone with the reset and is written again
    t.set_utc_even_first_pulse();
    t.host.allow_sequence_gaps = false;
    uint64_t records = t.stats_records;
    t.wait_stats_records(records + 3, 6500 * FS_PER_US);
    return t.finish("dsp datapath reset alone: error while in reset, first access after the release answered, "
                    "chains restart and match, control block answers");
}

int dr3_reset_det(Top &t) {
    traffic(t);
    if (!bring_up(t)) return t.finish("");
    t.write(0x1000, 0x00001051);
    t.write(0x1010, 0x00003000);
    t.write(0x1012, 0x00000070);
    uint32_t map = 0;
    t.read(0x1000, map);
    if (map != 0x1051) t.fail("MAP entry 0 reads back wrong");
    t.wait_stats_records(1, 3000 * FS_PER_US);

    // the dsp copies of the map and thresholds hold their reset values while
    // det is in reset, from the cycle after det_down rises
    uint64_t down_cycles = 0, wrong_copies = 0;
    uint32_t copy_energy = 0, copy_correlation = 0;
    DomainWatch watch;
    watch_domains(t, watch);
    std::function<void()> domains = t.dsp_edge_hook;
    t.dsp_edge_hook = [&t, &down_cycles, &wrong_copies, &copy_energy, &copy_correlation, domains] {
        domains();
        if (!(t.top->domain_down & 8)) return;
        ++down_cycles;
        bool map_clear = true;
        for (int e = 0; e < 16; ++e) map_clear = map_clear && map_copy_entry(t, e) == 0;
        copy_energy = t.top->energy_copy;
        copy_correlation = t.top->correlation_copy;
        if (!map_clear || copy_energy != ENERGY_RESET || copy_correlation != CORRELATION_RESET) ++wrong_copies;
    };

    reset_with_reads(t, 3, 0x1012, CORRELATION_RESET, "det reset");
    t.read(0x1000, map);
    if (map != 0) t.fail("MAP entry survived the det reset");

    // MAP entry 0, written before the first reset, read in the first cycle
    // after the release
    FirstAccess f{3, 0x1000, 0, "det reset"};
    first_access_in_command(t, watch, f, 38);
    first_access_note(t, f);
    t.dsp_edge_hook = nullptr;
    t.notes.push_back("det reset: " + std::to_string(down_cycles) + " cycles in reset, dsp copies off their reset "
                      "values in " + std::to_string(wrong_copies));
    if (wrong_copies > 1)
        t.fail("det reset: dsp copies off their reset values while det was in reset, thresholds " + hex32(copy_energy) +
               " and " + hex32(copy_correlation));

    for (const std::string &n : t.notes)
        if (n.find("pair_count restarted") == 0) t.fail("det reset restarted the dsp datapath");
    uint64_t records = t.stats_records;
    t.wait_stats_records(records + 2, 3000 * FS_PER_US);
    return t.finish("det reset alone: error while in reset, first access after the release answered, dsp copies "
                    "at reset values, dsp side untouched");
}

// Waits for the domain reset probe to rise and then to fall.
bool reset_pulse(Top &t, const std::function<bool()> &in_reset, int64_t step, const char *name) {
    if (!run_while_not(t, in_reset, step, 20 * FS_PER_US) ||
        !run_while_not(t, [&in_reset] { return !in_reset(); }, step, 10 * FS_PER_US)) {
        t.fail(std::string(name) + " reset command did not assert and release the domain reset");
        return false;
    }
    return true;
}

int reset_eth_tx(Top &t) {
    traffic(t);
    if (!bring_up(t)) return t.finish("");
    t.wait_stats_records(1, 3000 * FS_PER_US);
    uint32_t commands_before = 0;
    t.read(0x0006, commands_before);
    auto in_reset = [&t] { return bool(t.top->rst_eth_tx); };

    // MID-TRAFFIC RESET
    // One command writes SCRATCH and resets eth_tx through DOMAIN_RESET, which
    // may cut its own reply and a statistics frame. The resend is answered
    // from the repeat store.
    t.host.bad_fcs_allowed = 40;
    uint32_t cut = t.sequence++;
    std::vector<RegOp> write = {{true, 0x0008, 0x0000C0DE}, {true, 0x0005, 1u << 5}};
    t.host.send_command(cut, write);
    reset_pulse(t, in_reset, 2 * FS_PER_NS, "eth_tx");

    // packets sent before the reset are sorted first, then every kind's
    // sequence starts again and the Ethernet registers are back at reset
    t.poll();
    t.host.next_kind_sequence.clear();
    t.host.export_mac.fill(0xFF);

    Reply r;
    if (!t.wait_reply(cut, r, 100 * FS_PER_US)) {
        t.notes.push_back("reply cut by the eth_tx reset, command resent");
        t.host.send_command(cut, write);
        if (!t.wait_reply(cut, r, 200 * FS_PER_US)) t.fail("resent command not answered");
        else if (!r.repeat) t.fail("resent reset command executed again");
    } else if (r.repeat) {
        t.fail("first reply to the reset command flagged repeat");
    }
    if (r.ops.size() != 2 || r.ops[0].result != 0 || r.ops[1].result != 0)
        t.fail("reset command not answered ok");

    // a resend, as after a reply lost on the wire, comes from the repeat
    // store, which the reset kept, and does not reset again
    size_t releases = t.tx_release_cycles.size();
    t.host.send_command(cut, write);
    Reply again;
    if (!t.wait_reply(cut, again, 100 * FS_PER_US)) t.fail("resent reset command not answered");
    else if (!again.repeat) t.fail("resent reset command not answered from the repeat store");
    if (t.tx_release_cycles.size() != releases) t.fail("resent reset command reset eth_tx again");
    uint32_t value = 0;
    t.read(0x0008, value);
    if (value != 0x0000C0DE) t.fail("SCRATCH write across the eth_tx reset lost");
    uint32_t commands_after = 0;
    t.read(0x0006, commands_after);
    if ((commands_after & 0xFFFF) - (commands_before & 0xFFFF) != 3)
        t.fail("commands executed across the eth_tx reset: " +
               std::to_string((commands_after & 0xFFFF) - (commands_before & 0xFFFF)) + ", expected 3");
    t.read(0x0005, value);
    if (value & (1u << 5)) t.fail("DOMAIN_RESET still shows eth_tx in reset");
    t.read(0x1108, value);
    if (value != 0x00000008) t.fail("EXPORT_ENABLE not at its reset value after the eth_tx reset");

    // FIRST CYCLE AFTER THE RELEASE
    // Each attempt resets eth_tx and reads EXPORT_ENABLE through the bridge,
    // in the same command and in a second one queued behind it. Reads of the
    // det domain, the control block and the dsp bus placed between the reset
    // and the bridge reads move the bridge reads against the release, until
    // one reaches the bridge in the first dsp_clk cycle in which the host
    // port sees eth_tx out of reset. The reads of the second command come
    // later, because its start waits for the first one's reply.
    bool hit = false;
    int attempts = 0;
    std::string offsets;
    struct Padding {
        int det, local, bus;
    };
    std::vector<Padding> paddings;
    for (int det = 1; det <= 2; ++det)
        for (int local = 0; local <= 3; ++local)
            for (int bus = 0; bus <= 2 && det + local + bus <= 5; ++bus) paddings.push_back({det, local, bus});
    for (size_t attempt = 0; attempt < paddings.size() && !hit; ++attempt) {
        ++attempts;
        std::vector<RegOp> first = {{true, 0x0005, 1u << 5}};
        for (int k = 0; k < paddings[attempt].det; ++k) first.push_back({false, 0x1010, 0});
        for (int k = 0; k < paddings[attempt].local; ++k) first.push_back({false, 0x0008, 0});
        for (int k = 0; k < paddings[attempt].bus; ++k) first.push_back({false, 0x0500, 0});
        while (first.size() < 8) first.push_back({false, 0x1108, 0});
        std::vector<RegOp> second(8, RegOp{false, 0x1108, 0});
        size_t requests_before = t.eth_requests.size(), releases_before = t.tx_release_cycles.size();
        uint32_t s1 = t.sequence, s2 = t.sequence + 1;
        t.sequence += 2;
        t.host.send_command(s1, first);
        t.host.send_command(s2, second);
        if (!reset_pulse(t, in_reset, 2 * FS_PER_NS, "eth_tx")) break;
        t.poll();
        t.host.next_kind_sequence.clear();
        Reply r1, r2;
        bool got1 = t.wait_reply(s1, r1, 100 * FS_PER_US);
        bool got2 = t.wait_reply(s2, r2, 100 * FS_PER_US);
        if (!got2) {
            t.fail("no reply to the bridge reads behind an eth_tx reset");
            continue;
        }

        // bridge reads in order: error while the release has not crossed,
        // then the reset value
        std::vector<int> results;
        for (const Reply *reply : {&r1, &r2}) {
            if (reply == &r1 && !got1) {
                for (const RegOp &o : first)
                    if (o.addr == 0x1108) results.push_back(-1);
                continue;
            }
            for (const OpResult &o : reply->ops) {
                if (o.addr != 0x1108) continue;
                results.push_back(o.result);
                if (o.result == 0 && o.data != 0x00000008) t.fail("EXPORT_ENABLE read back wrong after the release");
            }
        }
        bool ok_seen = false;
        for (int result : results) {
            if (result == 0) ok_seen = true;
            else if (result > 0 && ok_seen) t.fail("bridge read failed after an ok read during the eth_tx release");
        }
        if (!ok_seen) t.fail("no bridge read answered ok after the eth_tx release");
        if (t.tx_release_cycles.size() == releases_before) {
            t.fail("the host port never saw eth_tx leave reset");
            continue;
        }
        uint64_t release = t.tx_release_cycles.back();
        int64_t offset = -1;
        size_t index = 0;
        for (size_t i = requests_before; i < t.eth_requests.size(); ++i)
            if (t.eth_requests[i] >= release) {
                offset = int64_t(t.eth_requests[i] - release);
                index = i - requests_before;
                break;
            }
        offsets += (offsets.empty() ? "" : " ") + std::to_string(offset);
        if (offset == 0 && index < results.size() && results[index] >= 0) {
            hit = true;
            t.notes.push_back("eth_tx: bridge read in the first cycle after the release answered " +
                              std::string(results[index] == 0 ? "ok" : "with an error") + ", attempt " +
                              std::to_string(attempts));
        }
    }
    t.notes.push_back("eth_tx: first bridge read after each release, cycles: " + offsets);
    if (!hit) t.fail("no bridge read reached the first cycle after an eth_tx release");

    t.configure_host();
    t.collect_stats();
    t.have_record_end = false;
    t.records_skipped = true;
    uint64_t records = t.stats_records;
    t.wait_stats_records(records + 2, 3000 * FS_PER_US);
    return t.finish("eth_tx reset by register: sequences restart, one execution, first-cycle read, statistics equal");
}

int reset_eth_rx(Top &t) {
    traffic(t);
    if (!bring_up(t)) return t.finish("");
    t.write(0x0008, 0x11111111);
    run_while_not(t, [&t] { return !t.host.sender.busy(); }, 8 * FS_PER_NS, 20 * FS_PER_US);
    auto in_reset = [&t] { return bool(t.top->rst_eth_rx); };

    // MID-FRAME RESET
    // The reset command is followed at the minimum gap by a SCRATCH write,
    // which is still on the wire when the reset lands.
    uint32_t reset_seq = t.sequence++, cut = t.sequence++;
    uint64_t sent_before = t.host.sender.frames_sent;
    t.host.send_command(reset_seq, {{true, 0x0005, 1u << 4}});
    t.host.send_command(cut, {{true, 0x0008, 0x22222222}});
    if (!run_while_not(t, in_reset, 2 * FS_PER_NS, 20 * FS_PER_US)) {
        t.fail("eth_rx reset command did not assert the domain reset");
        return t.finish("");
    }
    if (t.host.sender.frames_sent != sent_before + 1 || !t.host.sender.busy())
        t.fail("the second frame was not on the wire when the receive reset asserted");
    run_while_not(t, [&in_reset] { return !in_reset(); }, 2 * FS_PER_NS, 10 * FS_PER_US);
    run_while_not(t, [&t] { return !t.host.sender.busy(); }, 8 * FS_PER_NS, 20 * FS_PER_US);
    Reply r;
    if (!t.wait_reply(reset_seq, r, 100 * FS_PER_US) || r.ops.size() != 1 || r.ops[0].result != 0)
        t.fail("eth_rx reset command not answered ok");
    uint32_t value = 0;
    t.read(0x0008, value);
    if (value != 0x11111111) t.fail("a command cut by the receive reset was executed: SCRATCH 0x" + std::to_string(value));
    if (t.wait_reply(cut, r, 20 * FS_PER_US)) t.fail("a command cut by the receive reset was answered");

    // FIRST CYCLE AFTER THE RELEASE
    // The harness watches the domain reset in 1 ns steps and queues a frame
    // as soon as it falls. The sender launches a symbol 2 ns after each edge
    // for the next one, so the preamble starts at the first rising edge of
    // eth_rxc after the release edge.
    uint32_t again = t.sequence++;
    t.host.send_command(again, {{true, 0x0005, 1u << 4}});
    if (!run_while_not(t, in_reset, 1 * FS_PER_NS, 20 * FS_PER_US) ||
        !run_while_not(t, [&in_reset] { return !in_reset(); }, 1 * FS_PER_NS, 10 * FS_PER_US)) {
        t.fail("second eth_rx reset did not assert and release");
        return t.finish("");
    }
    int64_t released = t.now();
    uint32_t probe = t.sequence++;
    t.host.send_command(probe, {{false, 0x0008, 0}, {false, 0x0000, 0}});
    bool rxc = t.top->eth_rxc, dv_first = false;
    int64_t first_edge = -1;
    while (t.now() < released + 20 * FS_PER_NS) {
        t.run_for(1 * FS_PER_NS);
        if (t.top->eth_rxc && !rxc) {
            first_edge = t.now();
            dv_first = t.top->eth_rx_ctl;
            break;
        }
        rxc = t.top->eth_rxc;
    }
    if (first_edge < 0 || !dv_first)
        t.fail("the probe frame did not start at the first eth_rxc edge after the release");
    else
        t.notes.push_back("eth_rx: frame starts at the rising edge " +
                          std::to_string(double(first_edge - released) / FS_PER_NS) +
                          " ns after the release was seen, the first after the release edge");
    if (!t.wait_reply(again, r, 100 * FS_PER_US)) t.fail("second eth_rx reset command not answered");
    if (!t.wait_reply(probe, r, 100 * FS_PER_US))
        t.fail("the frame in the first cycle after the receive reset was not answered");
    else if (r.ops.size() != 2 || r.ops[0].result != 0 || r.ops[0].data != 0x11111111 || r.ops[1].data != 0x56444553)
        t.fail("the frame in the first cycle after the receive reset was answered wrong");
    t.write(0x0008, 0x33333333);
    t.read(0x0008, value);
    if (value != 0x33333333) t.fail("commands after the receive reset not executed");
    t.read(0x0005, value);
    if (value & (1u << 4)) t.fail("DOMAIN_RESET still shows eth_rx in reset");
    t.wait_stats_records(2, 4000 * FS_PER_US);
    return t.finish("eth_rx reset by register: cut frame dropped, frame in the first cycle after the release answered");
}

int reset_adc(Top &t, int antenna) {
    traffic(t);
    if (!bring_up(t)) return t.finish("");
    t.wait_stats_records(1, 3000 * FS_PER_US);
    const char *name = antenna == 0 ? "adc_a reset" : "adc_b reset";
    uint16_t page = uint16_t(0x0100 + 0x100 * antenna), path = uint16_t(0x0300 + 0x100 * antenna);
    uint32_t up_bit = antenna == 0 ? STATUS_UP_A : STATUS_UP_B;
    reset_with_reads(t, antenna, page, 0, name);
    if (!wait_status(t, up_bit, up_bit, 1500 * FS_PER_US) || !(status_now(t) & up_bit))
        t.fail(std::string(name) + ": the antenna did not come back after its capture reset");

    // the other antenna's capture registers answer throughout
    DomainWatch watch;
    watch_domains(t, watch);
    FirstAccess f{antenna, page, uint32_t(t.args.number("first_value_bias", 0)), name};
    uint32_t restarts_before = 0, restarts_after = 0;
    t.read(uint16_t(path + 3), restarts_before);
    first_access_after_restart(t, watch, f);
    first_access_note(t, f);
    t.read(uint16_t(path + 3), restarts_after);
    if ((restarts_after >> 16) - (restarts_before >> 16) != uint32_t(f.attempts))
        t.fail(std::string(name) + ": " + std::to_string((restarts_after >> 16) - (restarts_before >> 16)) +
               " restarts for " + std::to_string(f.attempts) + " reset writes");
    uint32_t other = 0;
    t.read(uint16_t(0x0300 + 0x100 * (1 - antenna) + 3), other);
    if (!(other & 0x10)) t.fail(std::string(name) + ": the other antenna went down");
    t.dsp_edge_hook = nullptr;
    for (const std::string &n : t.notes)
        if (n.find("pair_count restarted") == 0) t.fail(std::string(name) + ": capture reset restarted the dsp datapath");
    uint64_t records = t.stats_records;
    t.wait_stats_records(records + 2, 3000 * FS_PER_US);
    return t.finish(std::string(name) + " alone: error while down, first access after the release answered, "
                    "chains and statistics equal");
}

int reset_adc_a(Top &t) { return reset_adc(t, 0); }
int reset_adc_b(Top &t) { return reset_adc(t, 1); }

// The board delays every pair of antenna A but pair 2 by one sample, and
// ALIGN slips pair 2 by one bit pair at every restart, so the capture is
// right only if each restart slips pair 2 exactly once. Three restarts run:
// two by RESTART and one by DOMAIN_RESET.
int slip_restarts(Top &t) {
    traffic(t);
    if (!bring_up(t)) return t.finish("");
    t.wait_stats_records(1, 3000 * FS_PER_US);
    t.write(0x0107, 0x04);
    uint32_t align = 0;
    t.read(0x0107, align);
    if (align != 0x04) t.fail("ALIGN of antenna A reads back " + std::to_string(align));

    // the delay starts with the first restart request
    t.on_bus_request = [&t](uint16_t addr) {
        if (addr != 0x0304) return;
        t.late_pairs[0] = 0x7F & ~0x04;
        t.pin_lag_fs[0] = 2 * AdcDriver::HALF_NUM / AdcDriver::HALF_DEN;
    };
    uint32_t restarts_before = 0, sequencer = 0;
    t.read(0x0303, restarts_before);
    for (int restart = 0; restart < 3; ++restart) {
        if (restart < 2)
            t.write(0x0304, 1);
        else
            t.write(0x0005, 1u << 0);
        t.run_for(20 * FS_PER_US);
        if (!run_while_not(t, [&t] { return (status_now(t) & STATUS_UP_A) != 0; }, 20 * FS_PER_US,
                           1500 * FS_PER_US)) {
            t.fail("antenna A not back up after restart " + std::to_string(restart + 1));
            break;
        }
        uint64_t records = t.stats_records;
        t.wait_stats_records(records + 1, 3000 * FS_PER_US);
    }
    t.on_bus_request = nullptr;
    t.read(0x0303, sequencer);
    if ((sequencer >> 16) - (restarts_before >> 16) != 3)
        t.fail("antenna A restarted " + std::to_string((sequencer >> 16) - (restarts_before >> 16)) +
               " times, expected 3");
    if (t.chain[0].pairs == 0) t.fail("no capture pairs of antenna A checked");
    for (const std::string &n : t.notes)
        if (n.find("pair_count restarted") == 0) t.fail("a capture restart reset the dsp datapath");
    return t.finish("word slip of pair 2 across three restarts: antenna A captured right after each");
}

int dr2_repeat(Top &t) {
    traffic(t);
    if (!bring_up(t)) return t.finish("");
    uint32_t counts_before = 0;
    t.read(0x0006, counts_before);

    // datapath reset whose reply is lost, resent after a 1PPS
    t.host.bad_fcs_allowed = 1;
    t.host.allow_sequence_gaps = true;
    Reply lost;
    uint32_t reset_seq = t.sequence;
    t.command({{true, 0x0005, 1u << 2}}, lost, 0, true);
    t.run_for(30 * FS_PER_US);
    t.poll();
    t.host.replies.clear();
    run_past_pps(t, 1, 50 * FS_PER_US);
    t.host.send_command(reset_seq, {{true, 0x0005, 1u << 2}});
    Reply again;
    if (!t.wait_reply(reset_seq, again, 200 * FS_PER_US) || !again.repeat)
        t.fail("resent reset not answered from the repeat store");
    int restarts = 0;
    for (const std::string &n : t.notes)
        if (n.find("pair_count restarted") == 0) ++restarts;
    if (restarts != 1) t.fail("the datapath reset ran " + std::to_string(restarts) + " times");
    t.host.allow_sequence_gaps = false;

    // UTC write for the next pulse whose reply is lost, resent after it
    uint32_t pulse = 0;
    t.read(0x0040, pulse);
    uint32_t utc_seq = t.sequence;
    std::vector<RegOp> utc = {{true, 0x0044, pulse + 1}, {true, 0x0045, 2000}};
    t.command(utc, lost, 0, true);
    t.run_for(30 * FS_PER_US);
    t.poll();
    Reply first;
    bool have_first = false;
    for (auto it = t.host.replies.begin(); it != t.host.replies.end(); ++it)
        if (it->sequence == utc_seq) {
            first = *it;
            have_first = true;
            t.host.replies.erase(it);
            break;
        }
    if (!have_first || first.ops.size() != 2 || first.ops[1].result != 0)
        t.fail("UTC write for the next pulse not accepted");
    t.utc_accepted = true;
    t.utc_pulse = pulse + 1;
    t.utc_seconds = 2000;
    run_past_pps(t, 2, 50 * FS_PER_US);
    t.host.send_command(utc_seq, utc);
    if (!t.wait_reply(utc_seq, again, 200 * FS_PER_US) || !again.repeat)
        t.fail("resent UTC write not answered from the repeat store");
    else if (again.ops.size() != 2 || again.ops[1].result != first.ops[1].result)
        t.fail("repeat of the UTC write differs from its first reply");
    uint32_t base = 0;
    t.read(0x0046, base);
    if (base != pulse + 1) t.fail("UTC_BASE is " + std::to_string(base));

    // a repeat that arrives while its original still waits: two replies,
    // the second flagged, one execution
    uint32_t twin = t.sequence++;
    std::vector<RegOp> slow = {{true, 0x0008, 0x7777}, {false, 0x1010, 0}, {false, 0x1010, 0},
                               {false, 0x1010, 0}, {false, 0x1010, 0}};
    t.host.send_command(twin, slow);
    t.host.send_command(twin, slow);
    Reply one, two;
    if (!t.wait_reply(twin, one, 200 * FS_PER_US) || !t.wait_reply(twin, two, 200 * FS_PER_US))
        t.fail("twin command not answered twice");
    else if (one.repeat || !two.repeat || one.ops.size() != two.ops.size())
        t.fail("twin replies: repeat flags " + std::to_string(one.repeat) + " and " + std::to_string(two.repeat));

    uint32_t counts_after = 0;
    t.read(0x0006, counts_after);
    uint32_t repeats = (counts_after >> 16) - (counts_before >> 16);
    if (repeats != 3) t.fail("repeats counted: " + std::to_string(repeats) + ", expected 3");

    t.wait_stats_records(t.stats_records + 3, 5000 * FS_PER_US);
    return t.finish("dropped replies across a 1PPS: one execution each, repeats from the store");
}

int dr4_lost_adc(Top &t) {
    traffic(t);
    if (!bring_up(t)) return t.finish("");
    t.wait_stats_records(1, 3000 * FS_PER_US);

    // stop DCO A one dsp_clk cycle after the read reaches the bus
    bool armed = true;
    int64_t stopped_at = -1;
    t.on_bus_request = [&](uint16_t addr) {
        if (!armed || (addr & 0xFF00) != 0x0100) return;
        armed = false;
        t.kernel->after(PAIR_FS, [&] {
            t.adc[0]->stop();
            stopped_at = t.now();
        });
    };
    Reply r;
    int64_t sent = t.now();
    t.command({{false, 0x0107, 0}}, r, 100 * FS_PER_US);
    if (stopped_at < 0) t.fail("the adc_a read never reached the register bus");
    if (!r.ops.empty())
        t.notes.push_back(std::string("adc_a read answered ") + (r.ops[0].result ? "with an error" : "ok") +
                          " after " + std::to_string((t.now() - sent) / FS_PER_US) + " us");
    t.on_bus_request = nullptr;

    // once the loss is declared, the capture registers answer with an error
    t.run_for(5 * FS_PER_US);
    uint32_t value = 0;
    t.read(0x0107, value, false);
    t.read(0x1000, value);
    if (value != 0) t.fail("det read after the loss returned " + std::to_string(value));

    // a status packet within 1 ms shows the clock and antenna down
    bool seen = false;
    int64_t end = stopped_at + 1000 * FS_PER_US;
    while (!seen && t.now() < end) {
        t.run_for(10 * FS_PER_US);
        t.poll();
        for (const auto &s : t.status_seen)
            if (s.first > stopped_at && !(s.second.status & STATUS_ADC_A) && !(s.second.status & STATUS_UP_A))
                seen = true;
    }
    if (!seen) t.fail("no status packet with ADC A down within 1 ms of the loss");
    uint64_t records = t.stats_records;
    t.wait_stats_records(records + 2, 3000 * FS_PER_US);
    return t.finish("lost DCO A: bus answered, loss reported, antenna B and statistics equal");
}

int dr6_pps_handover(Top &t) {
    traffic(t);
    if (!bring_up(t)) return t.finish("");
    run_past_pps(t, 1, 100 * FS_PER_US);
    uint32_t before = 0;
    t.read(0x0040, before);

    // DCO A stops 30 dsp_clk cycles before the third edge
    int64_t edge = t.pps_first + 2 * PPS_FS;
    t.kernel->at(edge - 30 * PAIR_FS, [&t] { t.adc[0]->stop(); });
    run_past_pps(t, 3, 600 * FS_PER_US);
    uint32_t after = 0;
    t.read(0x0040, after);
    if (after != before + 2) t.fail("pulses counted across the hand-over: " + std::to_string(after - before));
    uint32_t status = status_now(t);
    if (!(status & STATUS_PPS) || (status & STATUS_HOLDOVER))
        t.fail("STATUS shows 1PPS loss or holdover: 0x" + std::to_string(status));
    for (const auto &s : t.status_seen)
        if (s.first > t.pps_first + 100 * FS_PER_US &&
            (!(s.second.status & STATUS_PPS) || (s.second.status & STATUS_HOLDOVER)))
            t.fail("status packet with 1PPS loss or holdover after the hand-over");
    t.wait_stats_records(t.stats_records + 1, 2000 * FS_PER_US);
    return t.finish("DCO A lost before a 1PPS edge: pulse taken from B, no loss, no holdover");
}

int adc_rejoin(Top &t) {
    traffic(t);
    if (!bring_up(t)) return t.finish("");
    t.wait_stats_records(1, 3000 * FS_PER_US);

    // DCO A stops for 400 us and returns
    int64_t stopped = t.now();
    t.adc[0]->stop();
    if (!wait_status(t, STATUS_ADC_A | STATUS_UP_A, 0, 1000 * FS_PER_US))
        t.fail("no status packet with ADC A lost within 1 ms");
    t.run_until(stopped + 400 * FS_PER_US);
    t.adc[0]->restart();

    // EVENTS keeps the bits the loss set, so they are cleared to let the
    // return send its own status packet
    t.write(0x0003, 0xFFFFFFFF);
    if (!wait_status(t, STATUS_ADC_A | STATUS_UP_A, STATUS_ADC_A | STATUS_UP_A, 1500 * FS_PER_US))
        t.fail("antenna A not back up within 1.5 ms of its clock");
    uint32_t sequencer = 0;
    t.read(0x0303, sequencer);
    if ((sequencer & 0x10) == 0) t.fail("SEQUENCER does not show antenna A up");
    for (const std::string &n : t.notes)
        if (n.find("pair_count restarted") == 0) t.fail("the rejoin reset the dsp datapath");
    t.wait_stats_records(t.stats_records + 2, 3000 * FS_PER_US);
    return t.finish("DCO A lost and back: loss reported, A rejoins without a reload, chains and statistics equal");
}

int pps_holdover(Top &t) {
    traffic(t);
    if (!bring_up(t)) return t.finish("");

    // cycles in which STATUS would show holdover with the 1PPS present
    std::vector<uint64_t> both_shown;
    std::function<void()> before = t.dsp_edge_hook;
    t.dsp_edge_hook = [&t, &both_shown, before] {
        if (before) before();
        auto *root = t.top->rootp;
        if (root->tb_top__DOT__dut__DOT__holdover && !root->tb_top__DOT__dut__DOT__pps_lost)
            both_shown.push_back(t.dsp_cycles);
    };

    // the 1PPS stops after its second edge and returns for the fourth
    run_past_pps(t, 1, 200 * FS_PER_US);
    t.pps_running = false;
    int64_t due = t.pps_first + 2 * PPS_FS;
    while (t.now() < due + 1500 * FS_PER_US) {
        t.run_for(5 * FS_PER_US);
        t.poll();
    }
    int64_t lost_at = -1;
    for (const auto &s : t.status_seen)
        if (s.first > due && !(s.second.status & STATUS_PPS) && (s.second.status & STATUS_HOLDOVER)) {
            lost_at = s.first;
            break;
        }
    if (lost_at < 0)
        t.fail("no status packet with the 1PPS lost and holdover");
    else if (lost_at - due > 1000 * FS_PER_US + 3 * FS_PER_US)
        t.fail("1PPS loss reported " + std::to_string((lost_at - due) / FS_PER_US) + " us after the missed edge");
    else
        t.notes.push_back("1PPS loss on the wire within " + std::to_string((lost_at - due) / FS_PER_US + 1) +
                          " us of the missed edge");
    uint32_t status = status_now(t);
    if ((status & STATUS_PPS) || !(status & STATUS_HOLDOVER)) t.fail("STATUS during holdover");

    t.pps_running = true;
    uint64_t returned = t.dsp_cycles;
    run_past_pps(t, 3, 100 * FS_PER_US);
    status = status_now(t);
    if (!(status & STATUS_PPS) || (status & STATUS_HOLDOVER)) t.fail("holdover did not end at the returning pulse");
    uint32_t pulses = 0;
    t.read(0x0040, pulses);
    if (pulses != 4) t.fail("pulse count " + std::to_string(pulses) + " after three real pulses and a virtual one");

    // only the returning edge may show both, until its marker ends holdover
    if (!both_shown.empty()) {
        if (both_shown.front() < returned || both_shown.back() - both_shown.front() + 1 != both_shown.size())
            t.fail("holdover shown with the 1PPS present in " + std::to_string(both_shown.size()) +
                   " cycles between cycle " + std::to_string(both_shown.front()) + " and " +
                   std::to_string(both_shown.back()) + ", not only at the returning edge");
        else
            t.notes.push_back("holdover shown with the 1PPS present for " + std::to_string(both_shown.size()) +
                              " cycles at the returning edge");
    }
    t.wait_stats_records(t.stats_records + 1, 2000 * FS_PER_US);
    t.dsp_edge_hook = before;
    return t.finish("1PPS lost and back: loss and holdover reported, pulses and slots kept");
}

// An edge an eighth of a period after a counted pulse is no pulse, so the
// loss falls due a period and 256 pairs after the last counted pulse. Each
// STATUS read sits between two PULSE_COUNT reads, whose bus requests give
// the cycle in which it was taken.
int pps_extra_edge(Top &t) {
    const int bad_expect = int(t.args.number("bad_expect", 0));
    constexpr uint64_t LATE_PAIRS = 256;        // 1 ms under SIM_SHORT
    constexpr uint64_t SLACK_PAIRS = 64;        // synchronizer and marker window
    traffic(t);

    // The harness drives none of its edges here.
    t.pps_running = false;
    t.pps_period_fs = INT64_MAX / 4;
    if (!bring_up(t)) return t.finish("");

    // EDGES
    const int64_t first = t.now() + 300 * FS_PER_US;
    const int64_t edges[3] = {first, first + PPS_FS, first + PPS_FS + PPS_FS / 8};
    uint64_t edge_cycle[3] = {0, 0, 0};
    for (int k = 0; k < 3; ++k) {
        t.kernel->at(edges[k], [&t, &edges, &edge_cycle, k] {
            t.top->pps_in = 1;
            t.pps_edges.push_back(edges[k]);
            edge_cycle[k] = t.dsp_cycles;
        });
        t.kernel->at(edges[k] + 20 * FS_PER_US, [&t] { t.top->pps_in = 0; });
    }

    // READS
    struct Reading {
        uint64_t from = 0, to = 0;
        uint32_t status = 0, count_from = 0, count_to = 0;
    };
    std::vector<Reading> readings;
    auto sample = [&] {
        size_t bus_before = t.bus_log.size();
        Reply r;
        if (!t.command({{false, 0x0040, 0}, {false, 0x0002, 0}, {false, 0x0040, 0}}, r)) return;
        Reading reading;
        int seen = 0;
        for (size_t i = bus_before; i < t.bus_log.size() && seen < 2; ++i)
            if (t.bus_log[i].addr == 0x0040) (seen++ == 0 ? reading.from : reading.to) = t.bus_log[i].request_cycle;
        if (seen < 2 || r.ops[0].result || r.ops[1].result || r.ops[2].result) {
            t.fail("PULSE_COUNT and STATUS reads not answered ok from the bus");
            return;
        }
        reading.count_from = r.ops[0].data;
        reading.status = r.ops[1].data;
        reading.count_to = r.ops[2].data;
        readings.push_back(reading);
    };

    // Sparse up to the loss, back to back across it, then sparse again past
    // the time at which a timer restarted by the extra edge would run out.
    const int64_t due = edges[1] + int64_t(PPS_PAIRS + LATE_PAIRS) * PAIR_FS;
    while (t.now() < due - 20 * FS_PER_US) {
        t.run_until(std::min(t.now() + 100 * FS_PER_US, due - 20 * FS_PER_US));
        sample();
    }

    // EVENTS keeps the bits of the first pulse, which would hold back the
    // status packet of the loss.
    t.write(0x0003, 0xFFFFFFFF);
    while (t.now() < due + 30 * FS_PER_US) sample();
    while (t.now() < due + 1200 * FS_PER_US) {
        t.run_for(20 * FS_PER_US);
        sample();
    }

    // REGISTER CHECKS
    const uint64_t declare = edge_cycle[1] + PPS_PAIRS + LATE_PAIRS - (bad_expect == 2 ? 1024 : 0);
    const uint32_t counted = bad_expect == 1 ? 3 : 2;
    int together = 0, early = 0, late = 0, miscounted = 0;
    char text[240];
    for (const Reading &r : readings) {
        const bool present = r.status & STATUS_PPS, hold = r.status & STATUS_HOLDOVER;
        if (present && hold && together++ == 0) {
            snprintf(text, sizeof text, "STATUS 0x%08x reads the 1PPS present in holdover, %lld pairs after the last counted pulse",
                     r.status, (long long)(r.from - edge_cycle[1]));
            t.fail(text);
        }
        if (r.from > edge_cycle[2] + SLACK_PAIRS && r.to < declare) {
            if ((r.count_from != counted || r.count_to != counted) && miscounted++ == 0) {
                snprintf(text, sizeof text, "PULSE_COUNT %u after the extra edge, expected %u", r.count_to, counted);
                t.fail(text);
            }
            if ((!present || hold) && early++ == 0) {
                snprintf(text, sizeof text, "STATUS 0x%08x %lld pairs after the last counted pulse, before the loss is due",
                         r.status, (long long)(r.to - edge_cycle[1]));
                t.fail(text);
            }
        }
        if (r.from >= declare + SLACK_PAIRS && (present || !hold || r.count_from != 3 || r.count_to != 3) &&
            late++ == 0) {
            snprintf(text, sizeof text,
                     "1PPS not declared lost with a virtual pulse %lld pairs after the last counted pulse: STATUS "
                     "0x%08x, PULSE_COUNT %u",
                     (long long)(r.from - edge_cycle[1]), r.status, r.count_to);
            t.fail(text);
        }
    }
    snprintf(text, sizeof text, "%zu STATUS reads, %d with the 1PPS present in holdover, %d before the loss and %d after it wrong",
             readings.size(), together, early, late);
    t.notes.push_back(text);

    // STATUS PACKETS
    int64_t lost_at = -1;
    int mixed = 0;
    for (const auto &s : t.status_seen) {
        if (s.first < edges[0]) continue;
        const bool present = s.second.status & STATUS_PPS, hold = s.second.status & STATUS_HOLDOVER;
        if (present && hold && mixed++ == 0) {
            snprintf(text, sizeof text, "status packet with STATUS 0x%08x, cause 0x%x: the 1PPS present in holdover",
                     s.second.status, s.second.cause);
            t.fail(text);
        }
        if (lost_at < 0 && !present) {
            lost_at = s.first;
            if (!hold) t.fail("status packet with the 1PPS lost but no holdover");
        }
    }
    if (lost_at < 0 || lost_at > due + int64_t(SLACK_PAIRS) * PAIR_FS + 1000 * FS_PER_US)
        t.fail("no status packet with the 1PPS lost within 1 ms of the loss falling due");
    else if (lost_at < due)
        t.fail("status packet with the 1PPS lost before the loss was due");
    else
        t.notes.push_back("1PPS loss on the wire " + std::to_string((lost_at - due) / FS_PER_US) +
                          " us after it fell due");
    return t.finish("1PPS edge an eighth of a period after a pulse: not counted, loss and holdover a period and "
                    "256 pairs after the last pulse, never with the 1PPS present");
}

// eth_rst_n must be low whenever por_dsp is asserted and rise 10 ms after
// its release, at power-up and after the core PLL regains lock. The ADC and
// PHY receive clocks stay idle, which keeps the two 10 ms waits short.
int phy_reset(Top &t) {
    const int bad_expect = int(t.args.number("bad_expect", 0));
    const int64_t hold = (bad_expect == 1 ? 11 : 10) * 1000 * FS_PER_US;
    const int64_t slack = FS_PER_US;           // reset chain and output flop
    t.check_chains = false;
    t.rx_running = false;

    int64_t por_fall = -1, phy_rise = -1;
    bool por_last = true, phy_last = false;
    int overlaps = 0;
    t.settle_hook = [&] {
        const bool por = t.top->por_dsp, phy = t.top->eth_rst_n;
        if (por && phy && overlaps++ == 0) t.fail("eth_rst_n high while por_dsp is asserted");
        if (por_last && !por) por_fall = t.now();
        if (!phy_last && phy) phy_rise = t.now();
        por_last = por;
        phy_last = phy;
    };
    t.start();
    for (auto &driver : t.adc) driver->stop();

    auto release = [&](const char *when) {
        if (!run_while_not(t, [&] { return por_fall >= 0; }, FS_PER_US, 200 * FS_PER_US)) {
            t.fail(std::string("por_dsp not released ") + when);
            return;
        }
        const int64_t from = por_fall;
        run_while_not(t, [&] { return phy_rise >= from; }, 10 * FS_PER_US, from + hold + slack + 100 * FS_PER_US - t.now());
        char text[200];
        if (phy_rise < from) {
            snprintf(text, sizeof text, "eth_rst_n still low %.3f ms after por_dsp released %s", double(t.now() - from) / 1e12,
                     when);
            t.fail(text);
            return;
        }
        const int64_t delay = phy_rise - from;
        snprintf(text, sizeof text, "eth_rst_n released %.6f ms after por_dsp %s, expected %.0f ms", double(delay) / 1e12,
                 when, double(hold) / 1e12);
        if (delay < hold || delay > hold + slack)
            t.fail(text);
        else
            t.notes.push_back(text);
    };
    release("at power-up");

    // LOCK LOSS
    // por_dsp resets eth_tx too, so every kind's sequence starts again.
    t.run_for(50 * FS_PER_US);
    t.poll();
    por_fall = -1;
    t.ref_clock->running = false;
    t.run_for(2 * FS_PER_US);
    t.host.next_kind_sequence.clear();
    if (!t.top->por_dsp) t.fail("por_dsp not asserted with the board reference stopped");
    if (t.top->eth_rst_n) t.fail("eth_rst_n high with the board reference stopped");
    t.ref_clock->running = true;
    release("after the core PLL regained lock");

    t.settle_hook = nullptr;
    return t.finish("eth_rst_n low with por_dsp and released 10 ms after it, at power-up and after a lock loss");
}

// The PHY oscillator stops from frame 100 to frame 212, so the Ethernet PLL
// loses lock and eth_tx stays in reset across two slot ends. The record
// offered at the first must be withdrawn at the second and counted, the next
// one taken whole after the release, and no word taken in reset.
int stats_tx_hold(Top &t) {
    const int bad_expect = int(t.args.number("bad_expect", 0));
    constexpr uint64_t STOP_FRAME = 100, RETURN_FRAME = 212;
    traffic(t);
    if (!bring_up(t)) return t.finish("");
    t.host.bad_fcs_allowed = 8;

    // RECORD PROBE
    struct Record {
        uint32_t head = 0, first = 0;
        uint64_t offered = 0, taken = 0, done = 0;
        int in_reset = 0;
    };
    std::vector<Record> taken, withdrawn;
    Record current, offer;
    bool offered = false, stopped = false, restarted = false, last_reset = false;
    int word = 0, words_in_reset = 0;
    uint64_t release_frame = 0;
    t.dsp_edge_hook = [&] {
        Vtb_top *p = t.top.get();
        const uint64_t frame = p->pair_count >> 11;
        if (!stopped && frame >= STOP_FRAME) {
            stopped = true;
            t.clock25->running = false;
            t.stats_latency_checked = false;
        }
        if (stopped && !restarted && frame >= RETURN_FRAME) {
            restarted = true;
            t.clock25->running = true;
        }
        const bool in_reset = p->rst_eth_tx;
        if (restarted && last_reset && !in_reset) release_frame = frame;
        last_reset = in_reset;

        if (word == 0 && p->rec_valid && !offered) {
            offered = true;
            offer = Record();
            offer.head = p->rec_data;
            offer.offered = frame;
        }
        if (word == 0 && !p->rec_valid && offered) {
            offered = false;
            offer.done = frame;
            withdrawn.push_back(offer);
        }
        if (p->rec_valid && p->rec_ready) {
            if (word == 0) {
                current = offer;
                current.taken = frame;
                offered = false;
            }
            if (word == 2) current.first = p->rec_data;
            if (in_reset) {
                ++current.in_reset;
                ++words_in_reset;
            }
            if (++word == 1028) {
                current.done = frame;
                taken.push_back(current);
                word = 0;
            }
        }
    };
    t.wait_stats_records(1, 3000 * FS_PER_US);

    // OUTAGE
    // Nothing is polled until the release, so that the sequences and the
    // destination can be set back to their reset values first.
    if (!run_while_not(t, [&] { return release_frame > 0; }, 10 * FS_PER_US, 4000 * FS_PER_US)) {
        t.fail("eth_tx did not leave reset after the PHY oscillator returned");
        t.dsp_edge_hook = nullptr;
        return t.finish("");
    }
    t.host.next_kind_sequence.clear();
    t.host.export_mac.fill(0xFF);
    run_while_not(t, [&t] { return !t.top->rst_eth_rx && !t.top->eth_tx_down && !t.top->eth_rx_down; }, FS_PER_US,
                  100 * FS_PER_US);

    // slot ends inside the outage, from the last record taken before it
    uint64_t end = 0;
    for (const Record &r : taken)
        if (r.taken < STOP_FRAME) end = uint64_t(r.first) + (r.head & 0x7FF);
    const uint64_t cut = end + FRAMES_PER_SLOT, next = cut + FRAMES_PER_SLOT;
    char text[240];
    if (end == 0 || cut <= STOP_FRAME || next >= RETURN_FRAME) {
        snprintf(text, sizeof text, "testbench: slot ends at frames %llu and %llu, not both inside the outage",
                 (unsigned long long)cut, (unsigned long long)next);
        t.fail(text);
    }
    auto taken_from = [&](uint64_t frame) {
        for (const Record &r : taken)
            if (r.first == frame) return &r;
        return (const Record *)nullptr;
    };
    run_while_not(t, [&] { return taken_from(cut) != nullptr; }, 10 * FS_PER_US, 1500 * FS_PER_US);
    t.run_for(100 * FS_PER_US);
    t.stats_latency_checked = true;

    // COUNTERS
    Reply r;
    if (t.command({{false, 0x0502, 0}, {false, 0x110A, 0}}, r)) {
        const uint32_t drops_expected = bad_expect == 1 ? 2 : 1;
        if (r.ops[0].result || r.ops[1].result) t.fail("STATS_DROPS and TX_DISCARDS reads refused");
        if (r.ops[0].data != drops_expected) {
            snprintf(text, sizeof text, "STATS_DROPS reads %u, expected %u for the record of the slot from frame %llu",
                     r.ops[0].data, drops_expected, (unsigned long long)end);
            t.fail(text);
        }
        // the record taken after the release meets statistics export at its
        // reset value, off, and is read and discarded whole
        if ((r.ops[1].data & 0xFFFF) != 1) {
            snprintf(text, sizeof text, "TX_DISCARDS 15:0 reads %u before EXPORT_ENABLE is written back, expected 1",
                     r.ops[1].data & 0xFFFF);
            t.fail(text);
        }
    }

    // EXPORT ON AGAIN
    t.poll();
    t.have_record_end = false;
    t.records_skipped = true;
    t.configure_host();
    uint64_t records = t.stats_records;
    t.wait_stats_records(records + 2, 3000 * FS_PER_US);
    t.dsp_edge_hook = nullptr;

    // RECORD CHECKS
    if (words_in_reset) {
        snprintf(text, sizeof text, "%d statistics words taken while eth_tx was in reset", words_in_reset);
        t.fail(text);
    }
    if (taken_from(end)) {
        snprintf(text, sizeof text, "record of the slot from frame %llu taken, though eth_tx was in reset until after the "
                 "next slot end", (unsigned long long)end);
        t.fail(text);
    }
    bool withdrawn_ok = withdrawn.size() == 1 && withdrawn[0].offered >= cut && withdrawn[0].done >= next &&
                        withdrawn[0].done < RETURN_FRAME;
    if (!withdrawn_ok) {
        snprintf(text, sizeof text, "%zu statistics records withdrawn, expected the one offered at frame %llu, at the slot "
                 "end at frame %llu", withdrawn.size(), (unsigned long long)cut, (unsigned long long)next);
        t.fail(text);
    }
    const Record *after = taken_from(cut);
    if (!after) {
        snprintf(text, sizeof text, "record of the slot from frame %llu not taken whole after the release",
                 (unsigned long long)cut);
        t.fail(text);
    } else if (after->taken < release_frame || after->in_reset || after->done >= next + FRAMES_PER_SLOT) {
        snprintf(text, sizeof text, "record of the slot from frame %llu taken from frame %llu to %llu, eth_tx released at "
                 "frame %llu", (unsigned long long)cut, (unsigned long long)after->taken,
                 (unsigned long long)after->done, (unsigned long long)release_frame);
        t.fail(text);
    }
    snprintf(text, sizeof text, "outage from frame %llu to %llu, eth_tx released at frame %llu, %zu records taken, "
             "%zu withdrawn", (unsigned long long)STOP_FRAME, (unsigned long long)RETURN_FRAME,
             (unsigned long long)release_frame, taken.size(), withdrawn.size());
    t.notes.push_back(text);

    // The grid check would miss the withdrawn and discarded records.
    t.stats_checked = false;
    return t.finish("eth_tx in reset across two slot ends: one record withdrawn and counted, the next taken whole "
                    "after the release, no word taken in reset");
}

// Cycle of the next event that the hook records, predicted from the last
// two, or 0 before two have been seen.
uint64_t next_of(const std::vector<uint64_t> &seen, uint64_t after) {
    if (seen.size() < 2) return 0;
    uint64_t period = seen.back() - seen[seen.size() - 2], next = seen.back();
    while (next <= after) next += period;
    return next;
}

// Sends a command so that its first operation's bus request falls in the
// given dsp_clk cycle, with latency the cycles from sending to that request.
// The frame meets eth_rx_clk and then dsp_clk, so the latency varies by a
// cycle with the send time, and attempt moves the send by fractions of one.
void send_for_cycle(Top &t, uint32_t seq, const std::vector<RegOp> &ops, uint64_t cycle, int64_t latency,
                    int attempt) {
    int64_t at = t.now() + (int64_t(cycle) - latency - int64_t(t.dsp_cycles)) * PAIR_FS + (attempt % 4) * PAIR_FS / 4;
    t.kernel->at(std::max(at, t.now()), [&t, seq, ops] { t.host.send_command(seq, ops); });
}

// Two requests on the time base: a pulse counted in the cycle in which a
// UTC_SECONDS write reaches the time base is counted first, so a write naming
// that pulse is refused. Each attempt sends seven writes 9 cycles apart at the
// next pulse, which the testbench sees as the time base's pulse_increment
// (rtl/stats/time_base.sv), and judges every write by the cycle in which its
// request leaves the bus's request register, one after the control block's.
constexpr int64_t REQUEST_REGISTER = 1;

void utc_rule(Top &t) {
    std::vector<uint64_t> pulses;
    std::function<void()> before = t.dsp_edge_hook;
    t.dsp_edge_hook = [&t, &pulses, before] {
        if (before) before();
        if (t.top->rootp->tb_top__DOT__dut__DOT__u_time_base__DOT__pulse_increment) pulses.push_back(t.dsp_cycles);
    };
    run_while_not(t, [&pulses] { return pulses.size() >= 2; }, 20 * FS_PER_US, 5000 * FS_PER_US);
    int64_t latency = 150;
    std::map<int64_t, std::vector<int>> outcome;   // request less pulse: results
    for (int attempt = 0; attempt < 6 && !outcome.count(0); ++attempt) {
        uint32_t count = 0;
        t.read(0x0040, count);
        uint64_t pulse = next_of(pulses, t.dsp_cycles + 2000);
        std::vector<RegOp> ops = {{true, 0x0044, count + 1}};
        for (uint32_t k = 0; k < 7; ++k) ops.push_back({true, 0x0045, 3000 + k});
        uint32_t seq = t.sequence++;
        size_t bus_before = t.bus_log.size();
        uint64_t target = pulse - 9 - 27;   // the fourth UTC_SECONDS write on the pulse
        send_for_cycle(t, seq, ops, target, latency, attempt);
        t.run_until(t.now() + (int64_t(pulse) - int64_t(t.dsp_cycles) + 200) * PAIR_FS);
        Reply r;
        if (!t.wait_reply(seq, r, 100 * FS_PER_US) || r.ops.size() != ops.size()) {
            t.fail("regmap: no reply to the UTC writes at a pulse");
            continue;
        }
        if (pulses.back() < pulse - 2 || pulses.back() > pulse + 2) {
            t.fail("regmap: the pulse came at cycle " + std::to_string(pulses.back()) + ", predicted " +
                   std::to_string(pulse));
            continue;
        }
        pulse = pulses.back();
        std::vector<uint64_t> requests;
        for (size_t i = bus_before; i < t.bus_log.size(); ++i)
            if (t.bus_log[i].addr == 0x0044 || t.bus_log[i].addr == 0x0045) requests.push_back(t.bus_log[i].request_cycle);
        if (!requests.empty()) latency += int64_t(requests[0]) - int64_t(target);
        for (size_t k = 1; k < r.ops.size() && k < requests.size(); ++k) {
            int64_t offset = int64_t(requests[k]) + REQUEST_REGISTER - int64_t(pulse);
            int result = r.ops[k].result;
            outcome[offset].push_back(result);
            if (result != (offset < 0 ? 0 : 1))
                t.fail("regmap: UTC_SECONDS write " + std::to_string(offset) + " cycles from a pulse gave result " +
                       std::to_string(result) + ", expected " + std::to_string(offset < 0 ? 0 : 1));
            if (result != 0) break;
        }
    }
    std::string seen;
    for (const auto &o : outcome)
        for (int r : o.second) seen += (seen.empty() ? "" : ", ") + std::to_string(o.first) + ":" + std::to_string(r);
    t.notes.push_back("UTC_SECONDS writes against a pulse, request less pulse cycle:result " + seen);
    if (!outcome.count(0)) t.fail("regmap: no UTC_SECONDS write reached the bus in the cycle of a pulse");
    t.dsp_edge_hook = before;
}

// Two requests on a noise floor: where a preload write meets the slot-end
// update of its stream in one cycle, the written half wins and the other
// takes the update. The testbench sees each stream's update where the
// statistics pipeline writes it back (stage 8 of rtl/stats/channel_stats.sv),
// predicts stream 300's update at the next slot end and aims an NF_HIGH
// write at it.
void floor_rule(Top &t) {
    const int stream = 300;
    std::vector<uint64_t> updates;
    std::function<void()> before = t.dsp_edge_hook;
    t.dsp_edge_hook = [&t, &updates, before] {
        if (before) before();
        auto *root = t.top->rootp;
        uint32_t valid = root->tb_top__DOT__dut__DOT__u_stats__DOT__pipe_valid;
        uint32_t close = root->tb_top__DOT__dut__DOT__u_stats__DOT__pipe_close;
        const uint32_t *word = root->tb_top__DOT__dut__DOT__u_stats__DOT__pipe_stream.data();
        uint32_t at = 70;   // stage 8 of the packed [11:1][9:0] stream tags
        uint32_t tag = uint32_t(((uint64_t(word[at / 32 + 1]) << 32) | word[at / 32]) >> (at % 32)) & 0x3FF;
        if (((valid >> 7) & 1) && ((close >> 7) & 1) && tag == uint32_t(stream)) updates.push_back(t.dsp_cycles);
    };
    run_while_not(t, [&updates] { return updates.size() >= 2; }, 50 * FS_PER_US, 6000 * FS_PER_US);
    int64_t latency = 150;
    std::map<int64_t, int> outcome;   // request less update: written half kept, other half updated
    uint16_t low = uint16_t(0x0800 + 2 * stream), high = uint16_t(low + 1);
    for (int attempt = 0; attempt < 8 && !outcome.count(0); ++attempt) {
        uint64_t update = next_of(updates, t.dsp_cycles + 20000);
        if (update == 0) break;
        // the floor before, and its update by the slot's least block power,
        // which is zero with silent antennas
        uint32_t old_low = 0, old_high = 0;
        t.read(low, old_low);
        t.read(high, old_high);
        int64_t floor = int64_t((uint64_t(old_high) << 32) | old_low);
        uint64_t updated = uint64_t(floor + ((0 - floor) >> 2));
        uint32_t y = 0x0AB + uint32_t(attempt);
        std::vector<RegOp> ops = {{true, high, y}};
        uint32_t seq = t.sequence++;
        size_t bus_before = t.bus_log.size();
        send_for_cycle(t, seq, ops, update, latency, attempt);
        t.run_until(t.now() + (int64_t(update) - int64_t(t.dsp_cycles) + 200) * PAIR_FS);
        Reply r;
        if (!t.wait_reply(seq, r, 100 * FS_PER_US) || r.ops.size() != 1 || r.ops[0].result != 0) {
            t.fail("regmap: the preload at a slot end was not answered ok");
            continue;
        }
        uint64_t request = 0;
        for (size_t i = bus_before; i < t.bus_log.size() && request == 0; ++i)
            if (t.bus_log[i].addr == high) request = t.bus_log[i].request_cycle;
        latency += int64_t(request) - int64_t(update);
        if (updates.back() + 300 < update || request == 0) {
            t.fail("regmap: stream " + std::to_string(stream) + " was not updated at the predicted slot end");
            continue;
        }
        update = updates.back();
        uint32_t back_low = 0, back_high = 0;
        t.read(low, back_low);
        t.read(high, back_high);
        int64_t offset = int64_t(request) - int64_t(update);
        bool kept = back_high == y && back_low == uint32_t(updated);
        outcome[offset] = kept;
        if (offset == 0 && !kept)
            t.fail("regmap: an NF_HIGH write in the cycle of its stream's slot-end update leaves " + hex32(back_high) +
                   " " + hex32(back_low) + ", expected " + hex32(y) + " " + hex32(uint32_t(updated)));
    }
    std::string seen;
    for (const auto &o : outcome) seen += (seen.empty() ? "" : ", ") + std::to_string(o.first) + ":" + std::to_string(o.second);
    t.notes.push_back("NF_HIGH preloads against the slot-end update, request less update cycle:written value kept " + seen);
    if (!outcome.count(0)) t.fail("regmap: no preload reached the bus in the cycle of its stream's slot-end update");
    t.dsp_edge_hook = before;
}

int regmap_walk(Top &t) {
    const std::vector<Register> map = register_map();
    const bool bias = t.args.number("walk_bias", 0) != 0;   // negative run: one wrong reset value expected

    // Silent antennas keep every noise floor at zero and the first pulse
    // comes late, so the reset values hold while they are read. The chains
    // are not compared, because trim and NCO writes change them.
    t.check_chains = false;
    t.pps_first = 1200 * FS_PER_US;
    t.start();
    t.run_until(60 * FS_PER_US);
    t.host.send_arp_request();
    run_while_not(t, [&t] { t.poll(); return !t.host.arp_replies.empty(); }, 2 * FS_PER_US, 50 * FS_PER_US);
    if (t.host.arp_replies.empty()) {
        t.fail("no ARP reply");
        return t.finish("");
    }
    uint32_t status = 0;
    for (int k = 0; k < 60 && (status & 0xC) != 0xC; ++k) {
        t.read(0x0002, status);
        if ((status & 0xC) != 0xC) t.run_for(10 * FS_PER_US);
    }
    if ((status & 0xC) != 0xC) t.fail("regmap: antennas not up after power-on");
    DomainWatch watch;
    watch_domains(t, watch);

    // RESET VALUES
    std::vector<Check> resets;
    for (const Register &r : map) {
        if (r.live) continue;
        uint32_t want = r.reset;
        if (bias && r.addr == 0x0008) want = 1;
        resets.push_back(expect_read(r.addr, want, r.name + " reset value"));
    }
    resets.push_back(expect_read(0x0002, 0x000000CF, "STATUS: clocks, antennas and PLLs up, no domain down",
                                 ~0x30u));
    resets.push_back(expect_read(0x0003, 0, "EVENTS reserved bits", 0xFFFF0000));
    resets.push_back(expect_read(0x0005, 0, "DOMAIN_RESET: no domain in reset"));
    resets.push_back(expect_read(0x0302, 0, "FIFO_STATUS_A: no slip, reserved bits", 0xFFFFFFE0));
    resets.push_back(expect_read(0x0402, 0, "FIFO_STATUS_B: no slip, reserved bits", 0xFFFFFFE0));
    resets.push_back(expect_read(0x0303, 0x10, "SEQUENCER_A: antenna up, sequencer idle", 0x0000FFFF));
    resets.push_back(expect_read(0x0403, 0x10, "SEQUENCER_B: antenna up, sequencer idle", 0x0000FFFF));
    resets.push_back(expect_read(0x0501, 0, "CHAIN_STATUS reserved bits", ~0x3u));
    int reset_misses = run_checks(t, resets);
    if (bias) return t.finish("");

    // counters of this run so far
    uint32_t commands = 0, frames = 0, fifo = 0;
    uint32_t executed = t.sequence - 1;
    t.read(0x0006, commands);
    if (commands != executed) t.fail("regmap: COMMANDS reads " + hex32(commands) + ", " + std::to_string(executed) +
                                     " commands executed");
    t.run_for(5 * FS_PER_US);
    t.poll();
    uint64_t frames_before = t.host.frames;
    t.read(0x1109, frames);
    t.poll();
    if (frames < frames_before || frames >= t.host.frames)
        t.fail("regmap: TX_FRAMES reads " + std::to_string(frames) + ", the host got " +
               std::to_string(frames_before) + " frames before the read");
    // a running sample FIFO stays inside the limits of rtl/capture/sample_fifo.sv
    for (uint16_t a : {0x0302, 0x0402}) {
        t.read(a, fifo);
        if ((fifo & 0x1F) < 2 || (fifo & 0x1F) > 8)
            t.fail("regmap: FIFO_STATUS occupancy " + std::to_string(fifo & 0x1F) + ", outside 2 to 8");
    }

    // noise floors, at zero with silent antennas
    std::vector<Check> floors;
    for (int w = 0x0800; w <= 0x0FFF; ++w) floors.push_back(expect_read(uint16_t(w), 0, "noise floor reset value"));
    reset_misses += run_checks(t, floors);
    t.notes.push_back("reset values: " + std::to_string(resets.size() + floors.size() + 2) + " reads, " +
                      std::to_string(reset_misses) + " misses");

    // READ AND WRITE
    // Every RW register takes all ones, with its reserved bits, then an
    // alternating pattern with the reserved bits still set, and its reset
    // value again. The reserved bits read as zero.
    std::vector<Check> simple;
    for (const Register &r : map) {
        if (r.access != RW) continue;
        if (r.addr == 0x0005 || r.addr == 0x0044 || r.addr == 0x0045 || (r.addr >= 0x1100 && r.addr <= 0x1108) ||
            r.addr == 0x1110 || r.addr == 0x1200)
            continue;
        uint32_t pattern = 0x5A5A5A5A | ~r.fields;
        simple.push_back(expect_write(r.addr, 0xFFFFFFFF, r.name + " all ones"));
        simple.push_back(expect_read(r.addr, r.fields, r.name + " all ones read back"));
        simple.push_back(expect_write(r.addr, pattern, r.name + " pattern"));
        simple.push_back(expect_read(r.addr, pattern & r.fields, r.name + " pattern read back"));
        simple.push_back(expect_write(r.addr, r.reset, r.name + " reset value"));
        simple.push_back(expect_read(r.addr, r.reset, r.name + " reset value read back"));
    }
    int rw_misses = run_checks(t, simple);

    // DOMAIN_RESET: reserved bits only, which reset nothing
    int rises = watch.rises[0] + watch.rises[1] + watch.rises[2] + watch.rises[3];
    size_t tx_releases = t.tx_release_cycles.size(), rx_releases = t.rx_release_cycles.size();
    rw_misses += run_checks(t, {expect_write(0x0005, 0xFFFFFFC0, "DOMAIN_RESET reserved bits"),
                                expect_read(0x0005, 0, "DOMAIN_RESET after a write of reserved bits")});
    t.run_for(5 * FS_PER_US);
    if (watch.rises[0] + watch.rises[1] + watch.rises[2] + watch.rises[3] != rises ||
        t.tx_release_cycles.size() != tx_releases || t.rx_release_cycles.size() != rx_releases)
        t.fail("regmap: a DOMAIN_RESET write of reserved bits reset a domain");

    // UTC_PULSE and UTC_SECONDS: a write is taken while the named pulse is
    // ahead, refused once it is not, and UTC_SECONDS keeps the last one taken
    rw_misses += run_checks(t, {
        expect_write(0x0044, 0xFFFFFFFF, "UTC_PULSE all ones"),
        expect_read(0x0044, 0xFFFFFFFF, "UTC_PULSE read back"),
        expect_write(0x0045, 0xFFFFFFFF, "UTC_SECONDS for a pulse ahead"),
        expect_read(0x0045, 0xFFFFFFFF, "UTC_SECONDS read back"),
        expect_read(0x0046, 0xFFFFFFFF, "UTC_BASE after an accepted write"),
        expect_write(0x0044, 0x5A5A5A5A, "UTC_PULSE pattern"),
        expect_write(0x0045, 0xA5A5A5A5, "UTC_SECONDS pattern"),
        expect_read(0x0045, 0xA5A5A5A5, "UTC_SECONDS pattern read back"),
    });
    rw_misses += run_checks(t, {
        expect_read(0x0046, 0x5A5A5A5A, "UTC_BASE after the pattern"),
        expect_write(0x0044, 0, "UTC_PULSE of a pulse already counted"),
        expect_read(0x0044, 0, "UTC_PULSE read back"),
        expect_write(0x0045, 1234, "UTC_SECONDS for a pulse already counted", 1),
    });
    rw_misses += run_checks(t, {expect_read(0x0045, 0xA5A5A5A5, "UTC_SECONDS after a refused write"),
                                expect_read(0x0046, 0x5A5A5A5A, "UTC_BASE after a refused write")});

    // Dsp copies of the detector settings follow each write that the bus
    // completes without an error.
    std::vector<Check> detector;
    for (int e = 0; e < 16; ++e)
        detector.push_back(expect_write(uint16_t(0x1000 + e), 0xFFFFC000u | uint32_t(0x2000 + 37 * e), "MAP entry"));
    detector.push_back(expect_write(0x1010, 0x1234, "ENERGY_THRESHOLD"));
    detector.push_back(expect_write(0x1012, 0x5A, "CORRELATION_THRESHOLD"));
    rw_misses += run_checks(t, detector);
    t.run_for(1 * FS_PER_US);
    for (int e = 0; e < 16; ++e) {
        uint32_t want = (0x2000 + 37 * e) & 0x3DFF;
        if (map_copy_entry(t, e) != want)
            t.fail("regmap: dsp copy of MAP entry " + std::to_string(e) + " holds " + hex32(map_copy_entry(t, e)) +
                   ", register " + hex32(want));
    }
    if (t.top->energy_copy != 0x1234 || t.top->correlation_copy != 0x5A)
        t.fail("regmap: dsp copies of the thresholds hold " + hex32(t.top->energy_copy) + " and " +
               hex32(t.top->correlation_copy));
    std::vector<Check> restore;
    for (int e = 0; e < 16; ++e) restore.push_back(expect_write(uint16_t(0x1000 + e), 0, "MAP entry off"));
    restore.push_back(expect_write(0x1010, ENERGY_RESET, "ENERGY_THRESHOLD reset value"));
    restore.push_back(expect_write(0x1012, CORRELATION_RESET, "CORRELATION_THRESHOLD reset value"));
    rw_misses += run_checks(t, restore);

    // EXPORT_ENABLE: back within a few cycles, away from a slot end, so no
    // statistics record leaves meanwhile
    clear_of_slot_end(t, 4);
    rw_misses += run_checks(t, {
        expect_write(0x1108, 0xFFFFFFFF, "EXPORT_ENABLE all ones"),
        expect_read(0x1108, 0xF, "EXPORT_ENABLE all ones read back"),
        expect_write(0x1108, 0xFFFFFFF0, "EXPORT_ENABLE reserved bits only"),
        expect_read(0x1108, 0, "EXPORT_ENABLE reserved bits read back"),
    });

    // Host address registers, with every export off so nothing is sent to them
    std::vector<Check> host_fields;
    for (uint16_t a = 0x1104; a <= 0x1107; ++a) {
        const Register &r = find_register(map, a);
        host_fields.push_back(expect_write(a, 0xFFFFFFFF, r.name + " all ones"));
        host_fields.push_back(expect_read(a, r.fields, r.name + " all ones read back"));
        host_fields.push_back(expect_write(a, 0x5A5A5A5A | ~r.fields, r.name + " pattern"));
        host_fields.push_back(expect_read(a, 0x5A5A5A5A & r.fields, r.name + " pattern read back"));
        host_fields.push_back(expect_write(a, r.reset, r.name + " reset value"));
    }
    host_fields.push_back(expect_write(0x1108, 0x8, "EXPORT_ENABLE reset value"));
    host_fields.push_back(expect_read(0x1108, 0x8, "EXPORT_ENABLE reset value read back"));
    rw_misses += run_checks(t, host_fields);

    // Device address registers: the reply to each write comes from the new
    // address, and the next command goes to it.
    struct AddressStep {
        uint16_t addr;
        uint32_t value;
    };
    const AddressStep steps[] = {
        {0x1100, 0xFFFF0AAB}, {0x1101, 0xFFFFFFFF}, {0x1101, 0x5A5AA5A5}, {0x1100, 0x0200},
        {0x1101, 0x00000001}, {0x1102, 0xFFFFFFFF}, {0x1102, 0x0AFF7F01}, {0x1102, 0xC0A80A02},
        {0x1103, 0xFFFF9C41}, {0x1103, 0x5A5A1388}, {0x1103, 0x1388},
    };
    uint32_t mac_high = 0x0200, mac_low = 1;
    for (const AddressStep &s : steps) {
        const Register &r = find_register(map, s.addr);
        address_command(t,
                        {expect_write(s.addr, s.value, r.name + " write"),
                         expect_read(s.addr, s.value & r.fields, r.name + " read back from the new address")},
                        [&t, &s, &mac_high, &mac_low] {
                            if (s.addr == 0x1100) mac_high = s.value & 0xFFFF;
                            if (s.addr == 0x1101) mac_low = s.value;
                            t.host.device_mac = mac_of(mac_high, mac_low);
                            if (s.addr == 0x1102) t.host.device_ip = s.value;
                            if (s.addr == 0x1103) t.host.device_port = uint16_t(s.value);
                        });
    }

    // MDIO and SPI masters, whose command writes start transfers
    busy_rules(t);
    rw_misses += run_checks(t, {expect_write(0x1200, 0x00A5A5A5, "SPI_COMMAND pattern"),
                                expect_read(0x1200, 0x00A5A5A5 & 0x019FFFFF, "SPI_COMMAND pattern read back")});

    // Noise floors: a write of either half sets that half at once and leaves
    // the other
    clear_of_slot_end(t, 8);
    rw_misses += run_checks(t, {
        expect_write(0x0800 + 2 * 77, 0x13579BDF, "NF_LOW of stream 77"),
        expect_read(0x0800 + 2 * 77, 0x13579BDF, "NF_LOW of stream 77 in use"),
        expect_read(0x0801 + 2 * 77, 0, "NF_HIGH of stream 77 kept"),
        expect_write(0x0801 + 2 * 77, 0xFFFFFABC, "NF_HIGH of stream 77"),
        expect_read(0x0800 + 2 * 77, 0x13579BDF, "NF_LOW of stream 77 kept"),
        expect_read(0x0801 + 2 * 77, 0xABC, "NF_HIGH of stream 77, reserved bits read as zero"),
        expect_write(0x0801 + 2 * 901, 0x123, "NF_HIGH of stream 901"),
        expect_read(0x0800 + 2 * 901, 0, "NF_LOW of stream 901 kept"),
    });
    for (int first = 0; first < 1024; first += 32) {
        clear_of_slot_end(t, 8);
        std::vector<Check> writes, reads;
        for (int s = first; s < first + 32; ++s) {
            uint32_t low = 0xA5000000u ^ (uint32_t(s) * 0x9E3779B9u), high = (uint32_t(s) * 7u) & 0xFFF;
            uint16_t a = uint16_t(0x0800 + 2 * s);
            writes.push_back(expect_write(a, low, "NF_LOW of stream " + std::to_string(s)));
            writes.push_back(expect_write(uint16_t(a + 1), 0xFFFFF000u | high, "NF_HIGH of stream " + std::to_string(s)));
            reads.push_back(expect_read(a, low, "NF_LOW of stream " + std::to_string(s) + " read back"));
            reads.push_back(expect_read(uint16_t(a + 1), high, "NF_HIGH of stream " + std::to_string(s) + " read back"));
        }
        rw_misses += run_checks(t, writes) + run_checks(t, reads);
    }
    t.notes.push_back("read and write: " + std::to_string(rw_misses) + " misses");

    // READ ONLY, WRITE ONLY AND WRITE ONE TO CLEAR
    std::vector<Check> refused, after;
    for (const Register &r : map) {
        if (r.access != RO) continue;
        refused.push_back(expect_refused(true, r.addr, r.name + " is read only"));
    }
    int other_misses = run_checks(t, refused, true);
    for (uint16_t a : {0x0000, 0x0001, 0x0007, 0x0502, 0x0510, 0x1011, 0x1013, 0x1014, 0x1015, 0x1016, 0x1017, 0x1019}) {
        const Register &r = find_register(map, a);
        after.push_back(expect_read(a, r.reset, r.name + " after a refused write"));
    }
    after.push_back(expect_read(0x0046, 0x5A5A5A5A, "UTC_BASE after a refused write"));
    uint32_t sequencer_a = 0, sequencer_b = 0;
    t.read(0x0303, sequencer_a);
    t.read(0x0403, sequencer_b);
    after.push_back(expect_read(0x0304, 0, "RESTART_A reads 0"));
    after.push_back(expect_read(0x0404, 0, "RESTART_B reads 0"));
    after.push_back(expect_write(0x0304, 0xFFFFFFFE, "RESTART_A without bit 0"));
    after.push_back(expect_write(0x0404, 0xFFFFFFFE, "RESTART_B without bit 0"));
    other_misses += run_checks(t, after);
    t.run_for(30 * FS_PER_US);
    other_misses += run_checks(t, {expect_read(0x0303, sequencer_a, "SEQUENCER_A: no restart without bit 0"),
                                   expect_read(0x0403, sequencer_b, "SEQUENCER_B: no restart without bit 0")});

    uint32_t events = 0, events_after = 0;
    t.write(0x0005, 1u << 3);   // sets EVENTS bit 11 twice over
    run_while_not(t, [&t] { return (t.top->domain_down & 8) == 0; }, 1 * FS_PER_US, 50 * FS_PER_US);
    t.read(0x0003, events);
    if (!(events & (1u << 11))) t.fail("regmap: EVENTS bit 11 not set by the det reset");
    t.write(0x0003, 0);
    t.read(0x0003, events_after);
    if (events_after != events) t.fail("regmap: EVENTS changed on a write of zeros");
    t.write(0x0003, 0xFFFFFFFF);
    t.read(0x0003, events_after);
    if (events_after != 0) t.fail("regmap: EVENTS reads " + hex32(events_after) + " after a write of ones");

    // UNMAPPED ADDRESSES
    // Every free word address up to 0x12FF is read, the first and last of
    // each free run are written, and each page above is tried at both ends.
    std::vector<Check> unmapped;
    for (int a = 0; a <= 0x12FF; ++a) {
        if (is_mapped(map, a)) continue;
        unmapped.push_back(expect_refused(false, uint16_t(a), "unmapped"));
        if (is_mapped(map, a - 1) || a == 0x12FF || is_mapped(map, a + 1))
            unmapped.push_back(expect_refused(true, uint16_t(a), "unmapped"));
    }
    for (int page = 0x13; page <= 0xFF; ++page)
        for (int a : {page << 8, (page << 8) | 0xFF}) {
            unmapped.push_back(expect_refused(false, uint16_t(a), "unmapped"));
            unmapped.push_back(expect_refused(true, uint16_t(a), "unmapped"));
        }
    int unmapped_misses = run_checks(t, unmapped, true);
    unmapped_misses += run_checks(t, {expect_refused(false, 0x0009, "unmapped"),
                                      {{false, 0x0008, 0}, 2, 0, ~0u, "read after a failed operation"},
                                      {{true, 0x0008, 1}, 2, 0, ~0u, "write after a failed operation"}});
    Reply flagged, clean;
    t.command({{false, 0x0008, 0}, {true, 0x0001, 0}}, flagged);
    t.command({{false, 0x0008, 0}}, clean);
    if (!flagged.error || clean.error)
        t.fail("regmap: reply error flag " + std::to_string(flagged.error) + " after a refused write, " +
               std::to_string(clean.error) + " after a read");
    t.notes.push_back("unmapped: " + std::to_string(unmapped.size()) + " accesses, " +
                      std::to_string(unmapped_misses) + " misses");

    // TWO REQUESTS ON ONE REGISTER
    restart_rule(t, watch);
    events_rule(t, watch);
    utc_rule(t);
    floor_rule(t);

    // a second restart request within the first one's 16 cycles starts no
    // second restart
    uint32_t before = 0, after_restart = 0;
    t.read(0x0303, before);
    run_ops(t, {{true, 0x0005, 1u << 0}, {true, 0x0005, 1u << 0}});
    run_while_not(t, [&t] { return (t.top->domain_down & 1) == 0; }, 10 * FS_PER_US, 1500 * FS_PER_US);
    t.read(0x0303, after_restart);
    if ((after_restart >> 16) != (before >> 16) + 1)
        t.fail("regmap: two restart writes of antenna A five cycles apart gave " +
               std::to_string((after_restart >> 16) - (before >> 16)) + " restarts");

    t.dsp_edge_hook = nullptr;
    return t.finish("register map walked: reset values, read and write, refusals, unmapped addresses and the "
                    "outcomes of two requests on one register");
}

}  // namespace

int rx9_dsp_reset(Top &t);
int rx16_late_pulse(Top &t);
int rx17_remap_floor(Top &t);
int rx_first_floors(Top &t);
int rx_data_peaks(Top &t);
int rx_rise_after_weak(Top &t);
int rx_weak_after_peak(Top &t);
int rx_floor_blocks(Top &t);
int rx_collision_latency(Top &t);
int export_budget_flood(Top &t);

int run_scenario(Top &t, const std::string &name) {
    static const std::map<std::string, std::function<int(Top &)>> scenarios = {
        {"tones_bursts", tones_bursts},   {"strong_weak", strong_weak},
        {"eth_stalls", eth_stalls},       {"dr3_reset_dsp", dr3_reset_dsp},
        {"dr3_reset_det", dr3_reset_det}, {"reset_eth_tx", reset_eth_tx},
        {"reset_eth_rx", reset_eth_rx},   {"reset_adc_a", reset_adc_a},
        {"reset_adc_b", reset_adc_b},
        {"dr2_repeat", dr2_repeat},       {"dr4_lost_adc", dr4_lost_adc},
        {"dr6_pps_handover", dr6_pps_handover}, {"pps_holdover", pps_holdover},
        {"pps_extra_edge", pps_extra_edge}, {"phy_reset", phy_reset}, {"stats_tx_hold", stats_tx_hold},
        {"adc_rejoin", adc_rejoin},       {"slip_restarts", slip_restarts},
        {"rx_single", rx_single},
        {"rx_collisions", rx_collisions},
        {"rx3_two_sector", rx3_two_sector},
        {"dr8_vde_group", dr8_vde_group},
        {"rx_asm_iq", rx_asm_iq},
        {"rx_lost_a", rx_lost_a},
        {"dr7_rejoin", dr7_rejoin},
        {"dr3_job_fifo", dr3_job_fifo},
        {"rx4_map_change", rx4_map_change},
        {"rx5_threshold_copy", rx5_threshold_copy},
        {"rx_export_hold", rx_export_hold},
        {"rx2_arrival", rx2_arrival},
        {"rx2_arrival_ppm", rx2_arrival_ppm},
        {"rx9_dsp_reset", rx9_dsp_reset},
        {"rx16_late_pulse", rx16_late_pulse},
        {"rx17_remap_floor", rx17_remap_floor},
        {"rx_first_floors", rx_first_floors},
        {"rx_data_peaks", rx_data_peaks},
        {"rx_rise_after_weak", rx_rise_after_weak},
        {"rx_weak_after_peak", rx_weak_after_peak},
        {"rx_floor_blocks", rx_floor_blocks},
        {"rx_collision_latency", rx_collision_latency},
        {"export_budget_flood", export_budget_flood},
        {"full_rates", full_rates},
        {"full_load", full_load},
        {"full_mixed", full_mixed},
        {"full_export_worst", full_export_worst},
        {"full_failover_a", full_failover_a},
        {"full_failover_b", full_failover_b},
        {"full_pps", full_pps},
        {"regmap_walk", regmap_walk},
    };
    auto it = scenarios.find(name);
    if (it == scenarios.end()) {
        printf("FAIL scenario %s is not written\n", name.c_str());
        return 1;
    }
    return it->second(t);
}

}  // namespace tb
