#include <cstdio>
#include <map>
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
constexpr int64_t DSP_PERIOD = 9765625;   // fs

constexpr uint16_t LATE_FIRST = 0x0E00;   // answered after the bus time-out
constexpr uint16_t LATE_LAST = 0x0E7F;
constexpr uint16_t DEAD_FIRST = 0x0E80;   // never answered
constexpr uint16_t DEAD_LAST = 0x0EFF;
constexpr int LATE_CYCLES = 600;
constexpr uint64_t NEVER = ~uint64_t(0);

struct BusAccess {
    uint64_t due;
    uint16_t addr;
    bool write;
    uint32_t wdata;
};

struct Harness {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vhost_port> dut;
    std::unique_ptr<Kernel> kernel;
    std::unique_ptr<Clock> dsp, tx, rx;
    HostModel host;
    std::vector<std::string> failures;
    bool last_txc = false, last_dsp = false;

    // bus slave: a register file that answers each request after its own
    // latency, so that a late answer can meet a later request
    std::map<uint16_t, uint32_t> registers;
    std::map<uint16_t, int> executions;
    std::vector<BusAccess> pending;
    uint64_t dsp_cycle = 0;
    int bus_latency = 2;

    // eth_tx reset path of the top, used by one case: the request is
    // registered once in dsp_clk and then reaches eth_tx_rst after path_fs,
    // which is held for 16 cycles after the request ends
    bool follow_reset = false;
    int64_t reset_path_fs = 0;
    bool last_request = false;
    int reset_tail = 0;
    int tx_resets = 0;

    void fail(const std::string &text) {
        if (failures.size() < 20) printf("FAIL %s\n", text.c_str());
        failures.push_back(text);
    }

    std::string now_text() const {
        char text[40];
        snprintf(text, sizeof text, "t=%.3f us", double(kernel->now()) / double(US));
        return text;
    }

    void on_dsp_edge() {
        Vhost_port *d = dut.get();
        ++dsp_cycle;
        d->bus_ack = 0;
        d->bus_err = 0;
        d->bus_rdata = 0;
        for (auto it = pending.begin(); it != pending.end();) {
            if (it->due != dsp_cycle) {
                ++it;
                continue;
            }
            if (d->bus_ack) fail("two bus answers in one cycle");
            d->bus_ack = 1;
            ++executions[it->addr];
            if (it->write)
                registers[it->addr] = it->wdata;
            else
                d->bus_rdata = registers[it->addr];
            it = pending.erase(it);
        }
        if (follow_reset) {
            bool request = (d->domain_reset >> 5) & 1;
            if (request && !last_request) {
                ++tx_resets;
                kernel->after(DSP_PERIOD + reset_path_fs, [this] { dut->eth_tx_rst = 1; });
            }
            if (last_request && !request) {
                reset_tail = 16;
            } else if (reset_tail > 0 && --reset_tail == 0) {
                d->eth_tx_rst = 0;
                host.next_kind_sequence.clear();
            }
            last_request = request;
        }
        if (d->bus_req) {
            if (!pending.empty()) fail("bus request while one is pending, " + now_text());
            uint16_t addr = d->bus_addr;
            uint64_t due = dsp_cycle + uint64_t(bus_latency);
            if (addr >= LATE_FIRST && addr <= LATE_LAST) due = dsp_cycle + LATE_CYCLES;
            if (addr >= DEAD_FIRST && addr <= DEAD_LAST) due = NEVER;
            pending.push_back({due, addr, bool(d->bus_write), d->bus_wdata});
        }
        d->eval();
    }

    void settle() {
        Vhost_port *d = dut.get();
        if (d->dsp_clk && !last_dsp) on_dsp_edge();
        last_dsp = d->dsp_clk;
        if (d->eth_txc != last_txc) {
            bool rising = d->eth_txc;
            kernel->after(1 * NS, [this, rising] { host.receiver.edge(rising, dut->eth_tx_ctl, dut->eth_txd); });
        }
        last_txc = d->eth_txc;
    }

    void run_for(int64_t fs) { kernel->run(dut.get(), kernel->now() + fs, [this] { settle(); }); }

    void poll() {
        host.poll(now_text());
        for (const std::string &f : host.faults) fail("host: " + f);
        host.faults.clear();
    }

    // Every reply to (session, sequence) that arrives within the time
    std::vector<Reply> collect(uint32_t session, uint32_t sequence, int64_t time) {
        std::vector<Reply> found;
        int64_t end = kernel->now() + time;
        while (kernel->now() < end) {
            run_for(1 * US);
            poll();
            for (auto it = host.replies.begin(); it != host.replies.end();)
                if (it->session == session && it->sequence == sequence) {
                    found.push_back(*it);
                    it = host.replies.erase(it);
                } else {
                    ++it;
                }
        }
        return found;
    }

    bool one_reply(uint32_t sequence, Reply &reply, int64_t time = 60 * US) {
        std::vector<Reply> found = collect(host.session, sequence, time);
        if (found.size() != 1) {
            fail("sequence " + std::to_string(sequence) + ": " + std::to_string(found.size()) +
                 " replies, expected 1");
            return false;
        }
        reply = found[0];
        return true;
    }

    uint32_t read_local(uint16_t addr, uint32_t sequence) {
        Reply r;
        host.send_command(sequence, {{false, addr, 0}});
        if (!one_reply(sequence, r) || r.ops.size() != 1) return 0;
        return r.ops[0].data;
    }
};

bool same_body(const Reply &a, const Reply &b) {
    if (a.session != b.session || a.sequence != b.sequence || a.error != b.error || a.ops.size() != b.ops.size())
        return false;
    for (size_t k = 0; k < a.ops.size(); ++k)
        if (a.ops[k].result != b.ops[k].result || a.ops[k].write != b.ops[k].write ||
            a.ops[k].addr != b.ops[k].addr || a.ops[k].data != b.ops[k].data)
            return false;
    return true;
}

}  // namespace

int main(int argc, char **argv) {
    Args args(argc, argv);
    Harness h;
    h.context = std::make_unique<VerilatedContext>();
    h.context->commandArgs(argc, argv);
    h.dut = std::make_unique<Vhost_port>(h.context.get());
    h.kernel = std::make_unique<Kernel>(h.context.get());
    int bad_expect = int(args.number("bad_expect", 0));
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
    h.host.status.clear();

    uint32_t sequence = 1;
    int cases = 0;

    // REPEAT BEHIND ITS ORIGINAL
    // The original is slow on the bus and ends with a time-out, and an ARP
    // request and the repeat reach the queue while it runs.
    if (args.selects("case", "behind")) {
        ++cases;
        h.bus_latency = 300;
        uint32_t counts = h.read_local(0x0006, sequence++);
        uint32_t seq = sequence++;
        std::vector<RegOp> ops = {{true, 0x0320, 0xA1}, {false, 0x0320, 0}, {false, 0x0E10, 0}, {true, 0x0321, 7}};
        h.host.send_command(seq, ops);
        h.host.send_arp_request();
        h.host.send_command(seq, ops);
        std::vector<Reply> replies = h.collect(h.host.session, seq, 60 * US);
        if (replies.size() != 2) {
            h.fail("behind: " + std::to_string(replies.size()) + " replies to a command and its repeat");
        } else {
            if (replies[0].repeat || !replies[1].repeat) h.fail("behind: repeat flags out of order");
            if (!same_body(replies[0], replies[1])) h.fail("behind: repeat reply differs from the original's");
            const Reply &r = replies[0];
            if (r.ops.size() != 4 || r.ops[0].result != 0 || r.ops[1].result != 0 || r.ops[1].data != 0xA1 ||
                r.ops[2].result != 1 || r.ops[3].result != 2 || !r.error)
                h.fail("behind: results of the original");
        }
        int accesses = bad_expect == 1 ? 4 : 2;
        if (h.executions[0x0320] != accesses)
            h.fail("behind: " + std::to_string(h.executions[0x0320]) + " bus accesses to 0x0320, expected " +
                   std::to_string(accesses));
        if (h.executions[0x0321] != 0) h.fail("behind: operation after a failed one executed");
        h.poll();
        if (h.host.arp_replies.size() != 1) h.fail("behind: no ARP reply between the command and its repeat");
        h.host.arp_replies.clear();
        uint32_t after = h.read_local(0x0006, sequence++);
        if ((after >> 16) != (counts >> 16) + 1 || (after & 0xFFFF) != (counts & 0xFFFF) + 2)
            h.fail("behind: COMMANDS did not count one repeat and two commands");
        h.bus_latency = 2;
    }

    // RESEND AFTER A LOST REPLY
    if (args.selects("case", "resend")) {
        ++cases;
        uint32_t seq = sequence++;
        std::vector<RegOp> ops = {{true, 0x0322, 5}};
        h.host.send_command(seq, ops);
        h.collect(h.host.session, seq, 20 * US);
        h.host.send_command(seq, ops);
        Reply r;
        if (h.one_reply(seq, r) && !r.repeat) h.fail("resend: reply to the resend lacks the repeat flag");
        int runs = bad_expect == 3 ? 2 : 1;
        if (h.executions[0x0322] != runs)
            h.fail("resend: write executed " + std::to_string(h.executions[0x0322]) + " times, expected " +
                   std::to_string(runs));
    }

    // LATE COPY AFTER A NEWER COMMAND
    // Only an order-keeping link avoids this case. The stored entry holds the
    // newer command, so the copy executes again.
    if (args.selects("case", "late")) {
        ++cases;
        uint32_t first = sequence++, second = sequence++;
        std::vector<RegOp> write_one = {{true, 0x0323, 1}}, write_two = {{true, 0x0323, 2}};
        Reply r;
        h.host.send_command(first, write_one);
        h.one_reply(first, r);
        h.host.send_command(second, write_two);
        h.one_reply(second, r);
        h.host.send_command(first, write_one);
        bool answered = h.one_reply(first, r);
        int runs = bad_expect == 2 ? 2 : 3;
        if (answered && r.repeat) h.fail("late: late copy answered as a repeat");
        if (h.executions[0x0323] != runs)
            h.fail("late: " + std::to_string(h.executions[0x0323]) + " writes to 0x0323, expected " + std::to_string(runs));
        if (h.registers[0x0323] != 1) h.fail("late: register does not hold the late copy's value");
    }

    // TWO SESSIONS INTERLEAVED
    if (args.selects("case", "sessions")) {
        ++cases;
        uint32_t own = h.host.session, other = own ^ 0x00020000;
        uint32_t seq = sequence++;
        std::vector<RegOp> ops = {{true, 0x0324, 9}};
        Reply r;
        h.host.send_command(seq, ops);
        h.collect(own, seq, 20 * US);
        h.host.session = other;
        h.read_local(0x0008, sequence++);
        h.host.session = own;
        h.host.send_command(seq, ops);
        if (h.one_reply(seq, r) && r.repeat) h.fail("sessions: resend answered from another session's entry");
        int runs = bad_expect == 4 ? 1 : 2;
        if (h.executions[0x0324] != runs)
            h.fail("sessions: " + std::to_string(h.executions[0x0324]) + " writes to 0x0324, expected " +
                   std::to_string(runs));
    }

    // STORED SESSION AND SEQUENCE REUSED
    // Only the session and sequence are compared, so a different command
    // under the stored pair gets the stored reply and does not execute.
    if (args.selects("case", "reuse")) {
        ++cases;
        uint32_t seq = sequence++;
        Reply first, second;
        h.host.send_command(seq, {{true, 0x0325, 3}});
        h.one_reply(seq, first);
        h.host.send_command(seq, {{true, 0x0325, 4}});
        if (h.one_reply(seq, second) && (!second.repeat || !same_body(first, second)))
            h.fail("reuse: reused pair not answered with the stored reply");
        uint32_t kept = bad_expect == 5 ? 4 : 3;
        if (h.executions[0x0325] != 1 || h.registers[0x0325] != kept)
            h.fail("reuse: register holds " + std::to_string(h.registers[0x0325]) + ", expected " +
                   std::to_string(kept));
    }

    // RESEND STORM WHILE THE ORIGINAL RUNS
    // Every copy arrives during the original, the queue takes 22 and the
    // rest are dropped and counted.
    if (args.selects("case", "storm")) {
        ++cases;
        h.bus_latency = 450;
        uint32_t errors = h.read_local(0x0007, sequence++);
        uint32_t seq = sequence++;
        std::vector<RegOp> ops;
        for (int k = 0; k < 8; ++k) ops.push_back({true, uint16_t(0x0330 + k), uint32_t(0x100 + k)});
        const int copies = 30;
        for (int i = 0; i < copies; ++i) h.host.send_command(seq, ops);
        std::vector<Reply> replies = h.collect(h.host.session, seq, 200 * US);
        h.bus_latency = 2;
        uint32_t dropped = (h.read_local(0x0007, sequence++) - errors) & 0xFFFF;
        for (int k = 0; k < 8; ++k)
            if (h.executions[uint16_t(0x0330 + k)] != 1)
                h.fail("storm: write to " + std::to_string(0x0330 + k) + " executed " +
                       std::to_string(h.executions[uint16_t(0x0330 + k)]) + " times");
        if ((dropped == 0) != (bad_expect == 6)) h.fail("storm: " + std::to_string(dropped) + " copies dropped");
        if (replies.size() + dropped != size_t(copies))
            h.fail("storm: " + std::to_string(replies.size()) + " replies and " + std::to_string(dropped) +
                   " drops for " + std::to_string(copies) + " copies");
        for (size_t i = 0; i < replies.size(); ++i)
            if (replies[i].repeat != (i != 0) || !same_body(replies[i], replies[0]))
                h.fail("storm: reply " + std::to_string(i) + " differs from the first" +
                       (replies[i].repeat ? "" : ", no repeat flag"));
        printf("storm: %zu replies, %u copies dropped\n", replies.size(), dropped);
    }

    // ETH_TX RESET BEFORE THE REPLY
    // The reply waits until its queue leaves reset and is then sent whole.
    if (args.selects("case", "tx_reset")) {
        ++cases;
        h.bus_latency = 300;
        uint32_t seq = sequence++;
        h.host.send_command(seq, {{true, 0x0326, 6}});
        h.run_for(2 * US);
        d->eth_tx_rst = 1;
        h.run_for(10 * US);
        d->eth_tx_rst = 0;
        h.host.next_kind_sequence.clear();
        Reply r;
        if (h.one_reply(seq, r) && r.repeat != (bad_expect == 7)) h.fail("tx_reset: repeat flag of the reply");
        if (h.executions[0x0326] != 1) h.fail("tx_reset: write executed " + std::to_string(h.executions[0x0326]) + " times");
        h.bus_latency = 2;
    }

    // ETH_TX RESET IN THE MIDDLE OF A REPLY
    // The reply is cut, its words after the release are dropped, and the
    // resend is answered from the stored entry.
    if (args.selects("case", "tx_cut")) {
        ++cases;
        uint32_t seq = sequence++;
        std::vector<RegOp> ops;
        for (int k = 0; k < 8; ++k) ops.push_back({true, uint16_t(0x0350 + k), uint32_t(k)});
        h.host.send_command(seq, ops);
        for (int i = 0; i < 2000 && h.executions[0x0357] == 0; ++i) h.run_for(10 * NS);
        h.run_for(100 * NS);
        d->eth_tx_rst = 1;
        h.run_for(100 * NS);
        d->eth_tx_rst = 0;
        h.host.bad_fcs_allowed = 1;
        std::vector<Reply> cut = h.collect(h.host.session, seq, 20 * US);
        h.host.next_kind_sequence.clear();
        if (!cut.empty()) h.fail("tx_cut: reply not cut by the reset");
        h.host.send_command(seq, ops);
        Reply r;
        if (h.one_reply(seq, r) && r.repeat != (bad_expect != 8)) h.fail("tx_cut: repeat flag of the resend's reply");
        for (int k = 0; k < 8; ++k)
            if (h.executions[uint16_t(0x0350 + k)] != 1) h.fail("tx_cut: a write executed again");
        printf("tx_cut: %d frames cut on the wire\n", h.host.bad_fcs_seen);
        h.host.bad_fcs_allowed = 0;
    }

    // REPEAT WITH ANOTHER OPERATION COUNT
    // Session and sequence alone make a repeat, so it gets the stored reply
    // with the stored count and length, one way and the other.
    if (args.selects("case", "count")) {
        ++cases;
        uint32_t one = sequence++, two = sequence++;
        Reply first, second;
        h.host.send_command(one, {{true, 0x0342, 1}});
        h.one_reply(one, first);
        h.host.send_command(one, {{true, 0x0342, 2}, {true, 0x0343, 3}});
        bool flag = bad_expect != 9;
        if (h.one_reply(one, second) && (second.repeat != flag || !same_body(first, second)))
            h.fail("count: two operations under a stored pair of one not answered with the stored reply");
        h.host.send_command(two, {{true, 0x0344, 4}, {true, 0x0345, 5}});
        h.one_reply(two, first);
        h.host.send_command(two, {{true, 0x0344, 6}});
        if (h.one_reply(two, second) && (!second.repeat || !same_body(first, second)))
            h.fail("count: one operation under a stored pair of two not answered with the stored reply");
        if (h.executions[0x0342] != 1 || h.executions[0x0343] != 0 || h.executions[0x0344] != 1 ||
            h.executions[0x0345] != 1 || h.registers[0x0342] != 1 || h.registers[0x0344] != 4)
            h.fail("count: a repeat executed");
    }

    // BUS ANSWER AFTER THE TIME-OUT
    // The first read ends with an error at the time-out, and the next read,
    // queued behind it, must get its own answer and not the late one.
    if (args.selects("case", "late_answer")) {
        ++cases;
        h.bus_latency = 100;
        h.registers[0x0E40] = 0x5A5A0E40;
        h.registers[0x0346] = 0x00000346;
        uint32_t slow = sequence++, next = sequence++;
        h.host.send_command(slow, {{false, 0x0E40, 0}});
        h.host.send_command(next, {{false, 0x0346, 0}});
        Reply first, second;
        if (h.one_reply(slow, first, 30 * US) &&
            (first.ops.size() != 1 || first.ops[0].result != 1 || first.ops[0].data != 0))
            h.fail("late_answer: timed-out read did not end with an error");
        uint32_t want = bad_expect == 10 ? 0x5A5A0E40 : 0x00000346;
        if (h.one_reply(next, second, 30 * US) &&
            (second.ops.size() != 1 || second.ops[0].result != 0 || second.ops[0].data != want)) {
            char text[120];
            snprintf(text, sizeof text, "late_answer: next read returned result %u data 0x%08X, expected 0 and 0x%08X",
                     second.ops.empty() ? 99u : unsigned(second.ops[0].result),
                     second.ops.empty() ? 0u : unsigned(second.ops[0].data), unsigned(want));
            h.fail(text);
        }
        if (h.executions[0x0346] != 1)
            h.fail("late_answer: " + std::to_string(h.executions[0x0346]) + " reads of 0x0346, expected 1");
        h.bus_latency = 2;
    }

    // BUS UNIT THAT NEVER ANSWERS
    // Bus operations after its time-out wait for the answer, end with an
    // error without reaching the bus, and run again after a dsp reset.
    // Local registers are not held.
    if (args.selects("case", "dead")) {
        ++cases;
        uint32_t dead = sequence++, held = sequence++, after = sequence++;
        Reply r;
        h.host.send_command(dead, {{false, 0x0E90, 0}});
        h.host.send_command(held, {{true, 0x0008, 0x1234}, {true, 0x0347, 7}});
        if (h.one_reply(dead, r, 30 * US) && (r.ops.size() != 1 || r.ops[0].result != 1))
            h.fail("dead: read of a dead unit did not end with an error");
        int reached = bad_expect == 11 ? 1 : 0;
        if (h.one_reply(held, r, 30 * US) &&
            (r.ops.size() != 2 || r.ops[0].result != 0 || r.ops[1].result != 1))
            h.fail("dead: held operation did not end with an error after a local one");
        if (h.executions[0x0347] != reached)
            h.fail("dead: held write reached the bus " + std::to_string(h.executions[0x0347]) + " times, expected " +
                   std::to_string(reached));
        d->domain_down = 0x4;
        h.pending.clear();
        h.run_for(1 * US);
        d->domain_down = 0;
        h.run_for(1 * US);
        h.host.send_command(after, {{true, 0x0347, 8}, {false, 0x0347, 0}});
        if (h.one_reply(after, r) && (r.ops.size() != 2 || r.ops[0].result != 0 || r.ops[1].data != 8))
            h.fail("dead: bus not released by a dsp reset");
    }

    // ETH_TX RESET BY ITS OWN COMMAND
    // The reply must wait for the release and then go out whole, with the
    // reset reaching the reply queue tx_reset_path_ps after the request.
    if (args.selects("case", "tx_reset_own")) {
        ++cases;
        h.follow_reset = true;
        h.reset_path_fs = args.number("tx_reset_path_ps", 40000) * 1000;
        uint32_t seq = sequence++;
        h.host.send_command(seq, {{true, 0x0005, 0x20}});
        Reply r;
        bool flag = bad_expect == 12;
        if (h.one_reply(seq, r, 30 * US) && (r.repeat != flag || r.ops.size() != 1 || r.ops[0].result != 0))
            h.fail("tx_reset_own: reply to the reset is not the original's");
        if (h.tx_resets != 1) h.fail("tx_reset_own: " + std::to_string(h.tx_resets) + " eth_tx resets, expected 1");
        if (h.reset_tail != 0 || d->eth_tx_rst) h.fail("tx_reset_own: eth_tx still in reset");
        h.follow_reset = false;
    }

    h.poll();
    if (!h.failures.empty()) {
        printf("FAIL %zu failures, first: %s\n", h.failures.size(), h.failures[0].c_str());
        return 1;
    }
    printf("PASS %d repeat cases as specified\n", cases);
    return 0;
}
