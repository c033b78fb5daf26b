#include <algorithm>
#include <array>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <random>

#include "ais_tx.h"
#include "harness.h"
#include "rx.h"

// The receive-side scoreboard and scene are taken whole into a namespace of
// their own, so these runs check ring words, job records, engine traces and
// packets exactly as the short scenarios do, without a second definition of
// the short scenarios at link time.
namespace full {
namespace tb {
using namespace ::tb;
using ::tb::ExportPacket;
}
#include "scenarios_rx.cpp"
}  // namespace full

namespace full {
namespace tb {
namespace {

constexpr double SLOT_S = 1.0 / 37.5;
constexpr double SPREAD_S = 40.0 * 1852.0 / 299792458.0;   // 40 nautical miles
constexpr int LONG_MESSAGE_BITS = 168;
constexpr int FIVE_SLOT_BITS = 1008;
constexpr uint32_t STATUS_ADC_A = 1u << 0, STATUS_ADC_B = 1u << 1, STATUS_UP_A = 1u << 2, STATUS_UP_B = 1u << 3;

// RATES AND WIRE COUNTERS
// Every dsp_clk edge counts the decimator outputs and channel words of each
// antenna, the words by bin, and every eth_txc rising edge counts the bytes
// the MAC drives with TX_CTL high.
struct Counters {
    uint64_t dec[2] = {0, 0};
    uint64_t words[2] = {0, 0};
    std::vector<uint64_t> bins[2] = {std::vector<uint64_t>(512, 0), std::vector<uint64_t>(512, 0)};
    uint64_t wire_bytes = 0, wire_frames = 0;
    bool last_txc = false, last_ctl = false;
};
Counters counters;

// A line a millisecond of simulated time, with the wall time, so a run's
// speed can be read while it goes.
uint64_t progress_cycles = 0;
std::chrono::steady_clock::time_point wall_start = std::chrono::steady_clock::now();

void progress() {
    if (++progress_cycles % 102400) return;
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    printf("progress %llu ms simulated, %.1f s\n", (unsigned long long)(progress_cycles / 102400), wall);
    fflush(stdout);
}

void count_dsp(Top &t) {
    Vtb_top *v = t.top.get();
    if (v->dec_a_valid) ++counters.dec[0];
    if (v->dec_b_valid) ++counters.dec[1];
    if (v->chan_a_valid) {
        ++counters.words[0];
        ++counters.bins[0][v->chan_a_bin & 511];
    }
    if (v->chan_b_valid) {
        ++counters.words[1];
        ++counters.bins[1][v->chan_b_bin & 511];
    }
}

void count_wire(Top &t) {
    bool txc = t.top->eth_txc, ctl = t.top->eth_tx_ctl;
    if (txc && !counters.last_txc) {
        if (ctl) ++counters.wire_bytes;
        if (ctl && !counters.last_ctl) ++counters.wire_frames;
        counters.last_ctl = ctl;
    }
    counters.last_txc = txc;
}

// Chains the counters behind whatever hooks the scoreboard set.
void install_counters(Top &t) {
    auto dsp = t.dsp_edge_hook, settle = t.settle_hook;
    t.dsp_edge_hook = [&t, dsp] {
        if (dsp) dsp();
        count_dsp(t);
        progress();
    };
    t.settle_hook = [&t, settle] {
        if (settle) settle();
        count_wire(t);
    };
}

// A frame on the wire occupies its bytes from the preamble to the FCS and
// the 12-byte gap after it.
double wire_rate(const Counters &from, const Counters &to, double seconds) {
    double bytes = double(to.wire_bytes - from.wire_bytes) + 12.0 * double(to.wire_frames - from.wire_frames);
    return bytes * 8.0 / seconds;
}

void figure(Top &t, const char *name, double value, const char *unit) {
    char text[200];
    snprintf(text, sizeof text, "figure %s %.6g %s", name, value, unit);
    printf("%s\n", text);
}

double now_s(Top &t) { return double(t.now()) / 1e15; }

// det_clk cycles are counted from the scoreboard's start
double det_zero_s = 0.0;

// A negative run names the checks it plants a fault in, +plant=rate,drops
// for example, and each planted check must then fail.
bool planted(Top &t, const std::string &name) {
    std::string list = "," + t.args.text("plant", "") + ",";
    return list.find("," + name + ",") != std::string::npos;
}

// SLOT-SYNCHRONOUS AIS
// A burst on entry e of slot k starts at that slot's pin time plus a ship's
// propagation delay of up to 40 nautical miles, with a carrier offset within
// +/-1 kHz. The slot's pin time is taken from the 1PPS edge that starts the
// epoch, since the marker and the slot grid are fixed to it.
size_t ais_burst(Top &t, RxScene &s, const std::string &name, int entry, double bin, double level_db, double start_s,
                 double offset_hz, int bits, bool expect = true) {
    size_t k = s.ais(t, name, entry, bin, level_db, start_s * 1e6, offset_hz, 3, expect);
    osier::Burst &b = s.scene.bursts[k];
    b.message = osier::ais_payload(b.seed, -1, bits);
    b.symbols = osier::ais_symbols(b.message);
    b.length = double(b.symbols.size()) / osier::AIS_BAUD;
    b.running.assign(1, 0);
    for (int v : b.symbols) b.running.push_back(b.running.back() + v);
    SentBurst &sent = rx.sent.back();
    osier::Bits data = osier::byte_order(b.message);
    osier::Bits fcs = osier::fcs_bits(data);
    sent.bits.assign(data.begin(), data.end());
    sent.bits.insert(sent.bits.end(), fcs.begin(), fcs.end());
    sent.end_s = b.start + b.length;
    return k;
}

double slot_pin_s(Top &t, int slot) { return double(t.pps_first) / 1e15 + double(slot) * SLOT_S; }

int bin_of(int entry) { return -180 + 24 * entry; }
uint32_t map_bin(int bin) { return uint32_t(bin < 0 ? 512 + bin : bin); }

struct LoadPlan {
    int first_slot = 1, slots = 5;
    double level_db = -84.0;
    std::vector<int> ais_entries;
    std::vector<int> five_slot_entries;     // these send one long message from the first slot
    std::vector<int> asm_entries;           // IQ entries that carry AIS-like ASM bursts
    std::vector<int> vde_heads;             // four-entry VDE groups, one burst a slot
    unsigned antennas = 3;
};

void plan_scene(Top &t, RxScene &s, const LoadPlan &plan) {
    // the bring-up sets the same first edge, later
    t.pps_first = int64_t(t.args.number("pps_first_us", 1500)) * FS_PER_US;
    std::mt19937_64 random(uint64_t(t.args.number("seed", 2026)));
    std::uniform_real_distribution<double> spread(0.0, SPREAD_S), offset(-1000.0, 1000.0);
    for (int slot = plan.first_slot; slot < plan.first_slot + plan.slots; ++slot) {
        double start = slot_pin_s(t, slot);
        for (int e : plan.ais_entries) {
            bool five = std::find(plan.five_slot_entries.begin(), plan.five_slot_entries.end(), e) !=
                        plan.five_slot_entries.end();
            if (five && slot != plan.first_slot) continue;
            char name[80];
            snprintf(name, sizeof name, "slot %d entry %d%s", slot, e, five ? " five slots" : "");
            ais_burst(t, s, name, e, bin_of(e), plan.level_db, start + spread(random), offset(random),
                      five ? FIVE_SLOT_BITS : LONG_MESSAGE_BITS);
        }
        for (int e : plan.asm_entries) {
            char name[80];
            snprintf(name, sizeof name, "slot %d ASM entry %d", slot, e);
            ais_burst(t, s, name, e, bin_of(e), plan.level_db, start + spread(random), offset(random),
                      LONG_MESSAGE_BITS, false);
        }
        for (int head : plan.vde_heads)
            s.vde(bin_of(head) + 1.5, plan.level_db + 6.0, (start + spread(random)) * 1e6, 0.8 * SLOT_S * 1e6);
    }
}

// The map and the rest of the bring-up of the short scenarios, with the
// statistics export still on but its record checks left to the short runs,
// which know their slot length.
bool full_bring_up(Top &t, const LoadPlan &plan) {
    MapList map;
    for (int e : plan.ais_entries) map.push_back({e, map_entry(AIS, 0, int(map_bin(bin_of(e))))});
    for (int e : plan.asm_entries) map.push_back({e, map_entry(IQ, 0, int(map_bin(bin_of(e))))});
    for (int head : plan.vde_heads) {
        map.push_back({head, map_entry(IQ, 3, int(map_bin(bin_of(head))))});
        for (int k = 1; k < 4; ++k) map.push_back({head + k, map_entry(OFF, 0, int(map_bin(bin_of(head) + k)))});
    }
    t.stats_checked = false;
    t.pps_period_fs = 1000000 * FS_PER_US;
    t.pps_first = int64_t(t.args.number("pps_first_us", 1500)) * FS_PER_US;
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

    // The map goes in with commands of eight writes, the most a command
    // carries, before the channelizer's first up frame, so the first floor
    // period (frames 15 to 1,347) covers every mapped stream and slot 1 is
    // the first whole slot with floors set.
    for (size_t first = 0; first < map.size(); first += 8) {
        Reply reply;
        std::vector<RegOp> ops;
        for (size_t k = first; k < map.size() && k < first + 8; ++k)
            ops.push_back({true, uint16_t(0x1000 + map[k].first), map[k].second});
        if (!t.command(ops, reply)) t.fail("no reply to a MAP command");
        for (const OpResult &o : reply.ops)
            if (o.result != 0) t.fail("MAP write refused");
    }
    figure(t, "map_written_frame", double(t.top->pair_count >> 11), "");
    t.configure_host();
    t.write(0x1108, 0x0000000F);
    t.set_utc_even_first_pulse();
    rx_enable(t);
    det_zero_s = now_s(t);
    install_counters(t);
    return true;
}

// A burst not decoded once, and with +explain_from=k every burst from slot
// k, with the model contexts of its entry that started near its flag and
// every message of that entry on the wire near it: the job, the
// acquisition and each path's frame against the sent bits.
void explain_misses(Top &t) {
    int from_slot = int(t.args.number("explain_from", 1000000));
    int shown = 0;
    for (const SentBurst &b : rx.sent) {
        int slot = -1;
        sscanf(b.name.c_str(), "slot %d", &slot);
        if (!b.expect || (b.found == 1 && slot < from_slot) || shown++ >= 40) continue;
        double flag_frame = b.flag_s * 50e3 + 14465.0 / 2048.0;
        printf("burst '%s': found %d, flag near frame %.1f\n", b.name.c_str(), b.found, flag_frame);
        for (const RxCheck::Context &c : rx.contexts) {
            const EngineJob &job = c.engine.job();
            if (job.entry != b.entry || std::fabs(double(job.start) - flag_frame) > 400.0) continue;
            const Acquisition &a = c.engine.acquisition();
            printf("  model context from frame %llu (%+.1f), floors 0x%04x 0x%04x, %s, K %d sd %d tau %d%s%s%s\n",
                   (unsigned long long)job.start, double(job.start) - flag_frame, job.floor_code[0], job.floor_code[1],
                   c.engine.acquired() ? "acquired" : "not acquired", a.K, a.sd, a.tau,
                   c.engine.no_flag() ? ", no flag" : "", c.engine.cut() ? ", cut" : "",
                   c.engine.expired() ? ", expired" : "");
            for (int p = 0; p < PATHS; ++p)
                printf("    path %d acquisition: S (%lld, %lld) shift %d, sz %d, w (%d, %d), A %lld, tau %d\n", p,
                       (long long)a.s_re[p], (long long)a.s_im[p], a.s_shift[p], a.sz[p], a.w_re[p], a.w_im[p],
                       (long long)a.a_sum[p], a.tau_p[p]);
            for (int p = 0; p < PATHS; ++p) {
                const PathFrame &f = c.engine.path(p);
                int errors = 0, first = -1;
                size_t n = std::min(f.bits.size(), b.bits.size());
                for (size_t i = 0; i < n; ++i)
                    if (int(f.bits[i]) != b.bits[i]) {
                        ++errors;
                        if (first < 0) first = int(i);
                    }
                printf("    path %d: flag %d at bit %d, ended %d good %d n %d, %d of %zu bits differ (first %d), "
                       "used %d %d, last step %d\n", p, int(f.flag), f.flag_bit, int(f.ended), int(f.good), f.n, errors, n,
                       first, int(f.used[0]), int(f.used[1]), f.last_step);
            }
        }
        for (const RxCheck::JobSeen &j : rx.jobs)
            if (j.job.entry == b.entry && std::fabs(double(j.job.start) - flag_frame) <= 400.0)
                printf("  job taken at %.3f ms: kind %d antennas %d start %u peak %d floors %04x %04x\n",
                       double(j.cycle) / 76.8e3, j.job.kind, j.job.antennas, j.job.start, int(j.job.peak),
                       j.job.floor_a, j.job.floor_b);
        for (const ExportPacket &p : rx.message_log) {
            double at_s = double(p.time) / 1e15;
            if (packet_entry(p) != b.entry || at_s < b.flag_s || at_s > b.end_s + 0.030) continue;
            printf("  message at %.3f ms: status 0x%02x (path %u) n %u\n", at_s * 1e3, p.words[2] >> 24,
                   (p.words[2] >> 28) & 3, p.words[5] & 0xFFFF);
        }
    }
}

// Zero dropped bursts: every burst sent decoded once (checked by finish),
// and both drop counters read 0 over the UDP port.
void expect_no_drops(Top &t) {
    explain_misses(t);
    uint32_t dropped = det_counter(t, 0x1011), fifo_drops = det_counter(t, 0x0510);
    if (planted(t, "drops")) ++fifo_drops;
    figure(t, "DROPPED_JOBS", dropped, "");
    figure(t, "JOB_FIFO_DROPS", fifo_drops, "");
    if (dropped) t.fail("DROPPED_JOBS reads " + std::to_string(dropped));
    if (fifo_drops) t.fail("JOB_FIFO_DROPS reads " + std::to_string(fifo_drops));
    int decoded = 0, expected = 0;
    for (const SentBurst &b : rx.sent)
        if (b.expect) {
            ++expected;
            if (b.found == 1) ++decoded;
        }
    figure(t, "messages_decoded", decoded, "");
    figure(t, "messages_sent", expected, "");
}

// Each slot's one-slot messages, 1.5 ms into the next slot, and both drop
// counters then, so a run that is cut short still shows the slots it ran.
void slot_figures(Top &t, int slot) {
    std::string prefix = "slot " + std::to_string(slot) + " entry";
    int sent = 0, decoded = 0;
    for (const SentBurst &b : rx.sent)
        if (b.expect && b.name.compare(0, prefix.size(), prefix) == 0 && b.name.find("five") == std::string::npos) {
            ++sent;
            if (b.found == 1) ++decoded;
        }
    char name[60];
    snprintf(name, sizeof name, "slot_%d_decoded", slot);
    figure(t, name, decoded, "");
    snprintf(name, sizeof name, "slot_%d_sent", slot);
    figure(t, name, sent, "");
    snprintf(name, sizeof name, "slot_%d_DROPPED_JOBS", slot);
    figure(t, name, det_counter(t, 0x1011), "");
    snprintf(name, sizeof name, "slot_%d_JOB_FIFO_DROPS", slot);
    figure(t, name, det_counter(t, 0x0510), "");
    int used[4] = {0, 0, 0, 0};
    for (const ExportPacket &p : rx.message_log) {
        if (!(p.words[2] >> 24 & 1)) continue;
        std::vector<int> bits = message_bits(p);
        for (const SentBurst &b : rx.sent)
            if (b.entry == packet_entry(p) && b.bits == bits && b.name.compare(0, prefix.size(), prefix) == 0)
                ++used[(p.words[2] >> 26) & 3];
    }
    printf("slot %d so far: good messages with both antennas %d, A alone %d, B alone %d\n", slot, used[3], used[1],
           used[2]);
    printf("receive side so far: %zu jobs taken, %llu messages matched, %zu failures\n", rx.jobs.size(),
           (unsigned long long)rx.messages_matched, t.failures.size());
    fflush(stdout);
}

// Runs to the end of the last slot planned, then lets every context end.
void run_load(Top &t, const LoadPlan &plan, Counters &at_start, double &start_s) {
    double first = slot_pin_s(t, plan.first_slot);
    run_until_us(t, first * 1e6);
    at_start = counters;
    start_s = now_s(t);
    for (int slot = plan.first_slot; slot < plan.first_slot + plan.slots; ++slot) {
        run_until_us(t, slot_pin_s(t, slot + 1) * 1e6 + 1500.0);
        slot_figures(t, slot);
    }
    run_out(t, 30000.0);
}

void report_rate(Top &t, const Counters &from, double from_s) {
    double seconds = now_s(t) - from_s;
    double rate = wire_rate(from, counters, seconds);
    figure(t, "wire_rate", rate / 1e6, "Mb/s");
    figure(t, "wire_seconds", seconds, "s");
    figure(t, "wire_frames", double(counters.wire_frames - from.wire_frames), "");
    double limit = planted(t, "wire") ? rate * 0.999 : 51.0e6;
    if (rate > limit) {
        char text[120];
        snprintf(text, sizeof text, "export at the RGMII pins %.3f Mb/s, above %.3f Mb/s", rate / 1e6, limit / 1e6);
        t.fail(text);
    }
}

LoadPlan plan_from_args(Top &t, LoadPlan plan) {
    plan.first_slot = int(t.args.number("first_slot", plan.first_slot));
    plan.slots = int(t.args.number("slots", plan.slots));
    return plan;
}

}  // namespace

// SCENARIOS
// Rates over one real slot from the first whole slot after the chains are up.
int full_rates(Top &t) {
    begin(t);
    RxScene s;
    s.install(t);
    LoadPlan none;
    if (!full_bring_up(t, none)) return t.finish("");
    run_until_us(t, slot_pin_s(t, 0) * 1e6 + 2000.0);
    Counters start = counters;
    double begin_s = now_s(t);
    run_until_us(t, slot_pin_s(t, 1) * 1e6 + 2000.0);
    double seconds = now_s(t) - begin_s;
    for (int a = 0; a < 2; ++a) {
        double dec = double(counters.dec[a] - start.dec[a]) / seconds;
        double words = double(counters.words[a] - start.words[a]) / seconds;
        char name[40];
        snprintf(name, sizeof name, "decimator_%c", 'A' + a);
        figure(t, name, dec / 1e6, "Msps");
        snprintf(name, sizeof name, "channel_words_%c", 'A' + a);
        figure(t, name, words / 1e6, "Mwords/s");
        double expected = planted(t, "rate") ? 12.8e6 + 4.0 / seconds : 12.8e6;
        if (std::fabs(dec - expected) > 2.0 / seconds) {
            char text[120];
            snprintf(text, sizeof text, "decimator %c ran at %.6f Msps", 'A' + a, dec / 1e6);
            t.fail(text);
        }
        uint64_t low = UINT64_MAX, high = 0;
        for (int b = 0; b < 512; ++b) {
            uint64_t n = counters.bins[a][b] - start.bins[a][b];
            low = std::min(low, n);
            high = std::max(high, n);
        }
        snprintf(name, sizeof name, "channel_rate_low_%c", 'A' + a);
        figure(t, name, double(low) / seconds / 1e3, "ksps");
        snprintf(name, sizeof name, "channel_rate_high_%c", 'A' + a);
        figure(t, name, double(high) / seconds / 1e3, "ksps");
        if (std::fabs(double(low) / seconds - 50e3) > 2.0 / seconds ||
            std::fabs(double(high) / seconds - 50e3) > 2.0 / seconds) {
            char text[140];
            snprintf(text, sizeof text, "channels of antenna %c ran at %.4f to %.4f ksps", 'A' + a,
                     double(low) / seconds / 1e3, double(high) / seconds / 1e3);
            t.fail(text);
        }
    }
    figure(t, "window", seconds * 1e3, "ms");
    return t.finish("12.8 Msps out of each decimator and 50 ksps in all 512 channels of both antennas over a slot");
}

// Sixteen AIS entries, one 168-bit message per entry, slot and antenna pair.
int full_load(Top &t) {
    begin(t);
    LoadPlan plan;
    for (int e = 0; e < 16; ++e) plan.ais_entries.push_back(e);
    plan = plan_from_args(t, plan);
    RxScene s;
    plan_scene(t, s, plan);
    s.install(t);
    if (!full_bring_up(t, plan)) return t.finish("");
    Counters start;
    double start_s = 0.0;
    run_load(t, plan, start, start_s);
    report_rate(t, start, start_s);
    expect_no_drops(t);
    return finish(t, "16 AIS entries on both antennas in every slot: every message decoded, no job dropped");
}

// AIS on entries 0 to 7 (two of them five-slot messages), a VDE group on 8
// to 11 and ASM entries 12 to 15 exported as IQ.
int full_mixed(Top &t) {
    begin(t);
    LoadPlan plan;
    for (int e = 0; e < 8; ++e) plan.ais_entries.push_back(e);
    plan.five_slot_entries = {2, 5};
    plan.vde_heads = {8};
    plan.asm_entries = {12, 13, 14, 15};
    plan = plan_from_args(t, plan);
    RxScene s;
    plan_scene(t, s, plan);
    s.install(t);
    if (!full_bring_up(t, plan)) return t.finish("");
    Counters start;
    double start_s = 0.0;
    run_load(t, plan, start, start_s);
    report_rate(t, start, start_s);
    expect_no_drops(t);
    return finish(t, "AIS, a VDE group and ASM entries as IQ: every message decoded, export within 51 Mb/s");
}

// Every entry IQ on both antennas, a burst on each in every slot.
int full_export_worst(Top &t) {
    begin(t);
    LoadPlan plan;
    for (int e = 0; e < 16; e += 4) plan.vde_heads.push_back(e);
    plan = plan_from_args(t, plan);
    RxScene s;
    plan_scene(t, s, plan);
    s.install(t);
    if (!full_bring_up(t, plan)) return t.finish("");
    Counters start;
    double start_s = 0.0;
    run_load(t, plan, start, start_s);
    report_rate(t, start, start_s);
    expect_no_drops(t);
    return finish(t, "every entry IQ on both antennas: export within 51 Mb/s");
}

// The ADC clock of one antenna is lost at full load in the slot after the
// first one sent. The messages while it is down must decode from the other
// antenna alone.
int full_failover(Top &t, int antenna) {
    begin(t);
    LoadPlan plan;
    for (int e = 0; e < 16; ++e) plan.ais_entries.push_back(e);
    plan = plan_from_args(t, plan);
    RxScene s;
    plan_scene(t, s, plan);
    s.install(t);
    if (!full_bring_up(t, plan)) return t.finish("");

    // LOSS
    uint32_t clock_bit = antenna == 0 ? STATUS_ADC_A : STATUS_ADC_B;
    run_until_us(t, slot_pin_s(t, plan.first_slot + 1) * 1e6 + 1500.0);
    slot_figures(t, plan.first_slot);

    // EVENTS still holds the bits that the bring-up set, and only a bit that
    // goes from 0 to 1 sends a status packet, so they are cleared first.
    t.write(0x0003, 0xFFFFFFFF);
    double lost_s = slot_pin_s(t, plan.first_slot + 1) + 0.3 * SLOT_S;
    run_until_us(t, lost_s * 1e6);
    t.adc[antenna]->stop();
    int64_t last_edge = t.adc[antenna]->rising_times.empty() ? t.now() : t.adc[antenna]->rising_times.back();
    size_t seen_before = t.status_seen.size();
    int64_t packet_at = -1, register_at = -1;
    int64_t limit = int64_t(SLOT_S * 1e15);
    int64_t end = t.now() + limit;
    while ((packet_at < 0 || register_at < 0) && t.now() < end) {
        uint32_t status = 0;
        t.read(0x0002, status);
        if (register_at < 0 && !(status & clock_bit)) register_at = t.now();
        collect(t);
        for (size_t k = seen_before; k < t.status_seen.size() && packet_at < 0; ++k)
            if (!(t.status_seen[k].second.status & clock_bit)) packet_at = t.status_seen[k].first;
    }
    figure(t, "loss_to_packet", packet_at < 0 ? -1.0 : double(packet_at - last_edge) / 1e9, "us");
    figure(t, "loss_to_register", register_at < 0 ? -1.0 : double(register_at - last_edge) / 1e9, "us");
    fflush(stdout);

    // A planted fault sets each limit just below the time measured.
    int64_t packet_limit = limit, register_limit = limit;
    if (planted(t, "loss")) {
        packet_limit = packet_at < 0 ? limit : packet_at - last_edge - 1;
        register_limit = register_at < 0 ? limit : register_at - last_edge - 1;
    }
    char text[120];
    if (packet_at < 0 || packet_at - last_edge > packet_limit) {
        snprintf(text, sizeof text, "no status packet with the clock lost within %.3f us", double(packet_limit) / 1e9);
        t.fail(text);
    }
    if (register_at < 0 || register_at - last_edge > register_limit) {
        snprintf(text, sizeof text, "STATUS did not show the clock lost within %.3f us", double(register_limit) / 1e9);
        t.fail(text);
    }
    if (planted(t, "loss")) return t.finish("");

    // RETURN
    // The clock returns 0.4 slot after it was lost. The antenna rejoins at
    // the next slot boundary, its detection resumes after that whole slot of
    // valid statistics, and every message from the slot after it must use
    // both antennas.
    double back_s = slot_pin_s(t, plan.first_slot + 1) + 0.7 * SLOT_S;
    run_until_us(t, back_s * 1e6);

    // The driver takes each sample by the count it has driven, so the source
    // is moved on by the samples of the stop to keep the waveform on pin time.
    uint64_t skipped = uint64_t(double(t.now() - last_edge) * osier::ADC_RATE / 1e15);
    auto render = t.source[antenna].render;
    t.source[antenna].render = [render, skipped](uint64_t n) { return render(n + skipped); };
    figure(t, "samples_skipped", double(skipped), "");
    t.adc[antenna]->restart();
    t.write(0x0003, 0xFFFFFFFF);
    uint32_t up_bit = antenna == 0 ? STATUS_UP_A : STATUS_UP_B;
    int64_t up_at = -1;
    end = t.now() + int64_t(SLOT_S * 1e15);
    while (up_at < 0 && t.now() < end) {
        uint32_t status = 0;
        t.read(0x0002, status);
        if (status & up_bit) up_at = t.now();
        run_until_us(t, double(t.now()) / double(FS_PER_US) + 100.0);
    }
    figure(t, "return_to_up", up_at < 0 ? -1.0 : (double(up_at) / 1e15 - back_s) * 1e3, "ms");
    if (up_at < 0) t.fail("the antenna was not up within a slot of its clock's return");
    for (const std::string &n : t.notes)
        if (n.find("pair_count restarted") == 0) t.fail("the rejoin reset the dsp datapath");
    for (int slot = plan.first_slot + 1; slot < plan.first_slot + plan.slots; ++slot) {
        run_until_us(t, slot_pin_s(t, slot + 1) * 1e6 + 1500.0);
        slot_figures(t, slot);
    }
    run_out(t, 30000.0);
    expect_no_drops(t);

    // Jobs by the antennas that opened them, and good messages by the
    // antennas they used (status bits 2 and 3), for each slot.
    std::map<int, std::array<int, 4>> jobs, messages;
    for (const RxCheck::JobSeen &j : rx.jobs) {
        double at_s = det_zero_s + double(j.cycle) / 76.8e6;
        int slot = int(std::floor((at_s - slot_pin_s(t, 0)) / SLOT_S));
        if (j.job.kind == JOB_AIS) ++jobs[slot][j.job.antennas & 3];
    }
    for (const ExportPacket &p : rx.message_log) {
        if (!(p.words[2] >> 24 & 1)) continue;
        std::vector<int> bits = message_bits(p);
        int slot = -1;
        for (const SentBurst &b : rx.sent)
            if (b.entry == packet_entry(p) && b.bits == bits) sscanf(b.name.c_str(), "slot %d", &slot);
        // a planted fault reads every message as one without B
        ++messages[slot][(p.words[2] >> 26) & (planted(t, "rejoin") ? 1 : 3)];
    }
    const char *used[4] = {"none", "A", "B", "both"};
    char name[80];
    for (auto &m : jobs)
        for (int u = 1; u < 4; ++u) {
            snprintf(name, sizeof name, "slot_%d_jobs_%s", m.first, used[u]);
            figure(t, name, m.second[u], "");
        }
    int first_both = plan.first_slot + 3;
    int both = 0, single = 0;
    for (auto &m : messages) {
        for (int u = 0; u < 4; ++u) {
            snprintf(name, sizeof name, "slot_%d_messages_%s", m.first, used[u]);
            figure(t, name, m.second[u], "");
        }
        if (m.first < first_both) continue;
        both += m.second[3];
        single += m.second[0] + m.second[1] + m.second[2];
    }
    figure(t, "messages_both_after_rejoin", both, "");
    figure(t, "messages_single_after_rejoin", single, "");
    if (single || !both)
        t.fail(std::to_string(single) + " messages without both antennas and " + std::to_string(both) +
               " with both from the slot after the first whole valid slot");
    return finish(t, std::string("ADC ") + char('A' + antenna) +
                         " lost at full load: loss reported within a slot, every message decoded, the antenna rejoins");
}

int full_failover_a(Top &t) { return full_failover(t, 0); }
int full_failover_b(Top &t) { return full_failover(t, 1); }

}  // namespace tb
}  // namespace full

namespace tb {

int full_rates(Top &t) { return full::tb::full_rates(t); }
int full_load(Top &t) { return full::tb::full_load(t); }
int full_mixed(Top &t) { return full::tb::full_mixed(t); }
int full_export_worst(Top &t) { return full::tb::full_export_worst(t); }
int full_failover_a(Top &t) { return full::tb::full_failover_a(t); }
int full_failover_b(Top &t) { return full::tb::full_failover_b(t); }

// The real 1PPS period is one second, 37.5 slots, which no run of this set
// reaches within its time limit, so the scenario fails rather than pass
// untested.
int full_pps(Top &t) {
    t.fail("1PPS loss at the real period needs more than a second of simulated time; not run");
    return t.finish("");
}

}  // namespace tb
