#include <cmath>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>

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
    t.host.bad_fcs_allowed = 1;
    t.host.allow_sequence_gaps = true;
    reset_with_reads(t, 2, 0x0500, 0xC8000000, "dsp reset");
    int restarts = 0;
    for (const std::string &n : t.notes)
        if (n.find("pair_count restarted") == 0) ++restarts;
    if (restarts != 1) t.fail("dsp reset restarted pair_count " + std::to_string(restarts) + " times");

    // the UTC setting is gone with the reset and is written again
    t.set_utc_even_first_pulse();
    t.host.allow_sequence_gaps = false;
    uint64_t records = t.stats_records;
    t.wait_stats_records(records + 3, 6500 * FS_PER_US);
    return t.finish("dsp datapath reset alone: chains restart and match, control block answers");
}

int dr3_reset_det(Top &t) {
    traffic(t);
    if (!bring_up(t)) return t.finish("");
    t.write(0x1000, 0x00001051);
    uint32_t map = 0;
    t.read(0x1000, map);
    if (map != 0x1051) t.fail("MAP entry 0 reads back wrong");
    t.wait_stats_records(1, 3000 * FS_PER_US);

    reset_with_reads(t, 3, 0x1010, 0x00000400, "det reset");
    t.read(0x1000, map);
    if (map != 0) t.fail("MAP entry survived the det reset");
    for (const std::string &n : t.notes)
        if (n.find("pair_count restarted") == 0) t.fail("det reset restarted the dsp datapath");
    uint64_t records = t.stats_records;
    t.wait_stats_records(records + 2, 3000 * FS_PER_US);
    return t.finish("det reset alone: registers answer err then reset values, dsp side untouched");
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

int reset_adc_a(Top &t) {
    traffic(t);
    if (!bring_up(t)) return t.finish("");
    t.wait_stats_records(1, 3000 * FS_PER_US);
    reset_with_reads(t, 0, 0x0100, 0, "adc_a reset");
    if (!wait_status(t, STATUS_UP_A, STATUS_UP_A, 1500 * FS_PER_US) || !(status_now(t) & STATUS_UP_A))
        t.fail("antenna A did not come back after its capture reset");
    uint32_t sequencer = 0;
    t.read(0x0303, sequencer);
    if ((sequencer >> 16) == 0) t.fail("restart count of antenna A did not advance");
    for (const std::string &n : t.notes)
        if (n.find("pair_count restarted") == 0) t.fail("capture reset restarted the dsp datapath");
    uint64_t records = t.stats_records;
    t.wait_stats_records(records + 2, 3000 * FS_PER_US);
    return t.finish("adc_a reset alone: antenna A restarts and rejoins, B and statistics equal");
}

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
    t.read(0x1010, value);
    if (value != 0x400) t.fail("det read after the loss returned " + std::to_string(value));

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
    run_past_pps(t, 3, 100 * FS_PER_US);
    status = status_now(t);
    if (!(status & STATUS_PPS) || (status & STATUS_HOLDOVER)) t.fail("holdover did not end at the returning pulse");
    uint32_t pulses = 0;
    t.read(0x0040, pulses);
    if (pulses != 4) t.fail("pulse count " + std::to_string(pulses) + " after three real pulses and a virtual one");
    t.wait_stats_records(t.stats_records + 1, 2000 * FS_PER_US);
    return t.finish("1PPS lost and back: loss and holdover reported, pulses and slots kept");
}

}  // namespace

int run_scenario(Top &t, const std::string &name) {
    static const std::map<std::string, std::function<int(Top &)>> scenarios = {
        {"tones_bursts", tones_bursts},   {"strong_weak", strong_weak},
        {"eth_stalls", eth_stalls},       {"dr3_reset_dsp", dr3_reset_dsp},
        {"dr3_reset_det", dr3_reset_det}, {"reset_eth_tx", reset_eth_tx},
        {"reset_eth_rx", reset_eth_rx},   {"reset_adc_a", reset_adc_a},
        {"dr2_repeat", dr2_repeat},       {"dr4_lost_adc", dr4_lost_adc},
        {"dr6_pps_handover", dr6_pps_handover}, {"pps_holdover", pps_holdover},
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
    };
    auto it = scenarios.find(name);
    if (it == scenarios.end()) {
        printf("FAIL scenario %s is not written\n", name.c_str());
        return 1;
    }
    return it->second(t);
}

}  // namespace tb
