#include <algorithm>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "Vhost_port.h"
#include "args.h"
#include "host_model.h"
#include "kernel.h"
#include "verilated.h"

namespace {

using namespace tb;

constexpr int64_t NS = 1000000;   // fs
constexpr int64_t US = 1000 * NS;

// EXPORT BUDGET
// thousandths of a byte and eth_tx_clk cycles
constexpr int64_t CREDIT_RATE = 51;
constexpr int64_t CREDIT_MAX = 4096000;
constexpr int64_t CREDIT_MIN = -4096000;
constexpr int64_t FRAME_EXTRA = 20;        // preamble and gap, byte times
constexpr int64_t START_SLACK = 64;        // choice to preamble, cycles

// A frame as seen at the RGMII pins: the cycle of its first preamble byte
// and its length from destination MAC through FCS.
struct WireFrame {
    uint64_t start = 0;
    int64_t length = 0;
    int kind = 0;         // packet kind, 0 for ARP
};

bool held_kind(int kind) { return kind >= KIND_MESSAGE && kind <= KIND_STATS; }

struct Harness {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vhost_port> dut;
    std::unique_ptr<Kernel> kernel;
    std::unique_ptr<Clock> dsp, tx, rx;
    HostModel host;
    std::vector<std::string> failures;
    bool last_txc = false, last_dsp = false;
    uint32_t sequence = 1;

    // bus slave, answering two cycles after each request
    int bus_wait = -1;

    // statistics record stream
    std::vector<uint32_t> record;
    size_t record_next = 0;
    bool record_active = false;
    bool ready_before = false;
    bool reset_before = false;
    int64_t reset_end = -1;          // eth_tx_rst fall, fs
    int64_t window_extra = 0;        // counted as in reset after the fall
    uint64_t taken_in_reset = 0;
    uint64_t drops = 0;
    std::vector<uint32_t> waiting;   // offered once the record being read ends

    // wire
    uint64_t tx_cycle = 0;
    bool wire_dv = false;
    uint64_t wire_start = 0;
    uint64_t frames_counted = 0;
    std::vector<WireFrame> wire;

    void fail(const std::string &text) {
        if (failures.size() < 20) printf("FAIL %s\n", text.c_str());
        failures.push_back(text);
    }

    std::string now_text() const {
        char text[40];
        snprintf(text, sizeof text, "t=%.3f us", double(kernel->now()) / double(US));
        return text;
    }

    bool in_reset_window() const {
        return dut->eth_tx_rst || (reset_end >= 0 && kernel->now() < reset_end + window_extra);
    }

    void on_dsp_edge() {
        Vhost_port *d = dut.get();
        d->bus_ack = 0;
        d->bus_err = 0;
        d->bus_rdata = 0;
        if (bus_wait > 0 && --bus_wait == 0) {
            d->bus_ack = 1;
            bus_wait = -1;
        }
        if (d->bus_req) bus_wait = 2;

        // A word moves on an edge where valid and the ready seen through the
        // cycle before were both high.
        if (record_active) {
            if (d->stats_valid && ready_before) {
                ++record_next;
                if (reset_before) ++taken_in_reset;
            }
            if (record_next == record.size()) {
                record_active = false;
                if (!waiting.empty()) {
                    offer(waiting.front());
                    waiting.erase(waiting.begin());
                }
            }
        }
        d->stats_valid = record_active;
        d->stats_data = record_active ? record[record_next] : 0;
        d->stats_last = record_active && record_next + 1 == record.size();
        d->eval();
        ready_before = d->stats_ready;
        reset_before = in_reset_window();
    }

    // The receiver sees a byte on each rising edge and its frame ends on the
    // first edge without data.
    void on_tx_edge(bool rising) {
        uint8_t ctl = dut->eth_tx_ctl, data = dut->eth_txd;
        host.receiver.edge(rising, ctl, data);
        if (rising) {
            ++tx_cycle;
            bool dv = ctl & 1;
            if (dv && !wire_dv) wire_start = tx_cycle;
            wire_dv = dv;
        }
        if (host.receiver.frames_seen != frames_counted) {
            frames_counted = host.receiver.frames_seen;
            WireFrame f;
            f.start = wire_start;
            if (!host.receiver.frames.empty()) {
                const Bytes &bytes = host.receiver.frames.back();
                f.length = int64_t(bytes.size());
                bool arp = bytes.size() > 13 && bytes[12] == 0x08 && bytes[13] == 0x06;
                f.kind = !arp && bytes.size() > 42 ? bytes[42] : 0;
            }
            wire.push_back(f);
        }
    }

    void settle() {
        Vhost_port *d = dut.get();
        if (d->dsp_clk && !last_dsp) on_dsp_edge();
        last_dsp = d->dsp_clk;
        if (d->eth_txc != last_txc) {
            bool rising = d->eth_txc;
            kernel->after(1 * NS, [this, rising] { on_tx_edge(rising); });
        }
        last_txc = d->eth_txc;
    }

    void run_for(int64_t fs) { kernel->run(dut.get(), kernel->now() + fs, [this] { settle(); }); }

    void poll() {
        host.poll(now_text());
        for (const std::string &f : host.faults) fail("host: " + f);
        host.faults.clear();
    }

    bool command(const std::vector<RegOp> &ops, Reply &reply) {
        uint32_t seq = sequence++;
        host.send_command(seq, ops);
        int64_t end = kernel->now() + 200 * US;
        while (kernel->now() < end) {
            run_for(1 * US);
            poll();
            for (auto it = host.replies.begin(); it != host.replies.end(); ++it)
                if (it->sequence == seq) {
                    reply = *it;
                    host.replies.erase(it);
                    return true;
                }
        }
        fail("no reply to command " + std::to_string(seq));
        return false;
    }

    uint32_t access(bool write, uint16_t addr, uint32_t value = 0) {
        Reply r;
        if (!command({{write, addr, value}}, r) || r.ops.size() != 1) return 0;
        if (r.ops[0].result != 0) fail("access to " + std::to_string(addr) + " failed");
        return r.ops[0].data;
    }

    void offer(uint32_t tag) {
        record.assign(1028, 0);
        record[0] = 0xA5000040u | (tag << 16);
        record[1] = tag;
        record[2] = 1000 + tag;
        record[3] = 196608;
        for (int i = 4; i < 1028; ++i) record[i] = 0x9E370001u * uint32_t(i) + tag;
        record_next = 0;
        record_active = true;
    }

    // At a slot end a record that no word of was taken is withdrawn, and
    // the new one is offered after a record still being read.
    void slot_end(uint32_t next_tag) {
        if (record_active && record_next == 0) {
            record_active = false;
            dut->stats_valid = 0;
            dut->stats_last = 0;
            ++drops;
        }
        if (next_tag == 0) return;
        if (record_active)
            waiting.push_back(next_tag);
        else
            offer(next_tag);
    }
};

// The budget is replayed over the frames seen at the pins, each charged
// from its first preamble byte. A held frame must start with the credit not
// negative, and the first one after the flood within START_SLACK cycles of
// the credit reaching zero, which also pins the floor.
void check_budget(Harness &h, int64_t credit_min, uint64_t after) {
    int64_t credit = CREDIT_MAX;
    uint64_t cycle = 0;
    bool first_checked = false;
    int held = 0;
    for (const WireFrame &f : h.wire) {
        uint64_t idle = f.start - cycle;
        int64_t before = credit;
        credit = std::min(CREDIT_MAX, credit + CREDIT_RATE * int64_t(idle));
        if (held_kind(f.kind)) {
            ++held;
            if (credit < 0) {
                char text[160];
                snprintf(text, sizeof text, "kind %d frame started at cycle %llu with the credit at %.3f bytes",
                         f.kind, (unsigned long long)f.start, double(credit) / 1000.0);
                h.fail(text);
            }
            if (!first_checked && f.start > after) {
                first_checked = true;
                int64_t wait = before >= 0 ? 0 : (-before + CREDIT_RATE - 1) / CREDIT_RATE;
                int64_t late = int64_t(idle) - wait;
                printf("first held frame after the flood: %llu idle cycles, %lld after the credit reached zero\n",
                       (unsigned long long)idle, (long long)late);
                if (late > START_SLACK)
                    h.fail("first held frame after the flood started " + std::to_string(late) +
                           " cycles after the credit reached zero");
            }
        }
        int64_t busy = f.length + FRAME_EXTRA;
        credit = std::max(credit_min, credit + CREDIT_RATE * busy - 1000 * busy);
        cycle = f.start + uint64_t(busy);
    }
    if (!first_checked) h.fail("no held frame after the flood");
    printf("budget: %zu frames at the pins, %d held\n", h.wire.size(), held);
}

}  // namespace

int main(int argc, char **argv) {
    Args args(argc, argv);
    Harness h;
    h.context = std::make_unique<VerilatedContext>();
    h.context->commandArgs(argc, argv);
    h.dut = std::make_unique<Vhost_port>(h.context.get());
    h.kernel = std::make_unique<Kernel>(h.context.get());
    h.window_extra = args.number("window_extra_us", 0) * US;
    int64_t model_floor = args.number("model_floor", CREDIT_MIN);
    Vhost_port *d = h.dut.get();

    // CLOCKS AND RESETS
    d->por_rst = d->dsp_rst = d->eth_rx_rst = d->eth_tx_rst = 1;
    d->domain_down = 0;
    d->status_in = 0x000000DF;
    d->time_pulse = 0;
    d->time_pair = 0;
    d->eth_mdio_i = 1;
    d->adc_sdio_i = 1;
    d->eval();
    h.dsp = std::make_unique<Clock>(*h.kernel, 9765625, 2, 1 * NS, [d](bool v) { d->dsp_clk = v; });
    h.tx = std::make_unique<Clock>(*h.kernel, 4 * NS, 1, 2 * NS, [d](bool v) { d->eth_tx_clk = v; });
    h.rx = std::make_unique<Clock>(*h.kernel, 4000080, 1, 3 * NS, [&h, d](bool v) {
        d->eth_rxc = v;
        bool next_rising = !v;
        h.kernel->after(2 * NS, [&h, d, next_rising] {
            uint8_t ctl = 0, nibble = 0;
            h.host.sender.launch(next_rising, ctl, nibble);
            d->eth_rx_ctl = ctl;
            d->eth_rxd = nibble;
        });
    });
    h.dsp->start();
    h.tx->start();
    h.rx->start();
    h.run_for(200 * NS);
    d->por_rst = d->dsp_rst = 0;
    d->eth_tx_rst = 0;
    d->eth_rx_rst = 0;
    h.run_for(5 * US);
    h.poll();

    int cases = 0;

    // REPLY FLOOD
    // Commands of eight reads at line rate keep the replies back to back for
    // 300 us, far past the time in which they take the credit to its floor.
    // A statistics record waits behind them.
    if (args.selects("case", "budget")) {
        ++cases;
        h.access(true, 0x1108, 0x0000000C);
        h.run_for(5 * US);
        std::vector<RegOp> reads(8, RegOp{false, 0x0008, 0});
        for (int k = 0; k < 264; ++k) h.host.send_command(h.sequence++, reads);
        h.run_for(20 * US);
        h.offer(1);
        int64_t end = h.kernel->now() + 2500 * US;
        while (h.kernel->now() < end && (h.host.sender.busy() || h.host.stats.size() < 4)) {
            h.run_for(10 * US);
            h.poll();
            h.host.replies.clear();
        }
        h.run_for(5 * US);
        h.poll();
        uint64_t flood_end = 0;
        for (const WireFrame &f : h.wire)
            if (f.kind == KIND_REPLY) flood_end = f.start;
        size_t replies = 0;
        for (const WireFrame &f : h.wire) replies += f.kind == KIND_REPLY;
        printf("budget: %zu replies, the last starting at cycle %llu\n", replies, (unsigned long long)flood_end);
        if (h.host.stats.size() != 4)
            h.fail("budget: " + std::to_string(h.host.stats.size()) + " statistics packets, expected 4");
        check_budget(h, model_floor, flood_end);
        h.wire.clear();
    }

    // STATISTICS THROUGH AN ETH_TX RESET
    // A record offered while eth_tx is in reset is not taken and is
    // withdrawn at the slot end. The next one is offered in the reset too
    // and taken after the release, when statistics export is back at its
    // reset value (off), so it is discarded and counted once.
    if (args.selects("case", "stats_reset")) {
        ++cases;
        h.access(true, 0x1108, 0x0000000C);
        h.offer(1);
        h.run_for(150 * US);
        h.poll();
        if (h.host.stats.size() != 4 || h.record_active)
            h.fail("stats_reset: record before the reset not sent, " + std::to_string(h.host.stats.size()) +
                   " packets");
        h.host.stats.clear();

        d->eth_tx_rst = 1;
        h.run_for(5 * US);
        h.offer(2);
        h.run_for(100 * US);
        h.slot_end(3);
        h.run_for(100 * US);
        h.poll();
        h.host.next_kind_sequence.clear();
        d->eth_tx_rst = 0;
        h.reset_end = h.kernel->now();
        h.run_for(100 * US);
        h.slot_end(0);
        h.poll();
        h.host.status.clear();

        uint32_t discards = h.access(false, 0x110A);
        if (h.taken_in_reset != 0)
            h.fail("stats_reset: " + std::to_string(h.taken_in_reset) + " record words taken while eth_tx was in reset");
        if (h.drops != 1) h.fail("stats_reset: " + std::to_string(h.drops) + " records withdrawn, expected 1");
        if (h.record_active) h.fail("stats_reset: record offered in the reset not taken after the release");
        if ((discards & 0xFFFF) != 1)
            h.fail("stats_reset: TX_DISCARDS 15:0 reads " + std::to_string(discards & 0xFFFF) +
                   " after the release, expected 1");
        if (!h.host.stats.empty()) h.fail("stats_reset: statistics sent while their export was off");

        h.access(true, 0x1108, 0x0000000C);
        h.offer(4);
        h.run_for(150 * US);
        h.poll();
        bool whole = h.host.stats.size() == 4;
        for (size_t p = 0; whole && p < 4; ++p)
            whole = h.host.stats[p].header.part == p && h.host.stats[p].head[1] == 4 &&
                    h.host.stats[p].words[255] == h.record[4 + 256 * p + 255];
        if (!whole) h.fail("stats_reset: record after the reset not sent whole");
    }

    h.poll();
    if (cases == 0) h.fail("no case selected");
    if (!h.failures.empty()) {
        printf("FAIL %zu failures, first: %s\n", h.failures.size(), h.failures[0].c_str());
        return 1;
    }
    printf("PASS %d export cases as specified\n", cases);
    return 0;
}
