#include <cstdio>
#include <functional>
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

struct Harness {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vhost_port> dut;
    std::unique_ptr<Kernel> kernel;
    std::unique_ptr<Clock> dsp, tx, rx;
    HostModel host;
    std::vector<std::string> failures;
    bool accept_bad_fcs = false;

    // bus slave: a register file with an error range, counting executions
    std::map<uint16_t, uint32_t> registers;
    std::map<uint16_t, int> executions;
    int bus_wait = -1;
    uint16_t bus_addr = 0;
    bool bus_write = false;
    uint32_t bus_wdata = 0;
    uint64_t bus_requests = 0;

    // statistics record stream
    std::vector<uint32_t> record;
    size_t record_next = 0;
    bool record_active = false;
    bool ready_before = false;

    bool last_txc = false, last_dsp = false;
    uint32_t sequence = 1;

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

        // bus: answer two cycles after the request, error in 0x0F00-0x0FFF
        d->bus_ack = 0;
        d->bus_err = 0;
        d->bus_rdata = 0;
        if (bus_wait > 0 && --bus_wait == 0) {
            bool err = (bus_addr & 0xFF00) == 0x0F00;
            d->bus_ack = 1;
            d->bus_err = err;
            if (!err) {
                ++executions[bus_addr];
                if (bus_write)
                    registers[bus_addr] = bus_wdata;
                else
                    d->bus_rdata = registers[bus_addr];
            }
            bus_wait = -1;
        }
        if (d->bus_req) {
            if (bus_wait > 0) fail("bus request while one is pending");
            ++bus_requests;
            bus_addr = d->bus_addr;
            bus_write = d->bus_write;
            bus_wdata = d->bus_wdata;
            bus_wait = 2;
        }

        // statistics record: a word moves on an edge where valid and the
        // ready seen through the cycle before were both high
        if (record_active) {
            if (d->stats_valid && ready_before) ++record_next;
            if (record_next == record.size()) {
                record_active = false;
                d->stats_valid = 0;
                d->stats_last = 0;
            } else {
                d->stats_valid = 1;
                d->stats_data = record[record_next];
                d->stats_last = record_next + 1 == record.size();
            }
        }
        d->eval();
        ready_before = d->stats_ready;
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

    bool wait_reply(uint32_t seq, Reply &reply, int64_t timeout = 100 * US) {
        int64_t end = kernel->now() + timeout;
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
        return false;
    }

    bool command(const std::vector<RegOp> &ops, Reply &reply) {
        uint32_t seq = sequence++;
        host.send_command(seq, ops);
        if (!wait_reply(seq, reply)) {
            fail("no reply to command " + std::to_string(seq));
            return false;
        }
        return true;
    }

    uint32_t read(uint16_t addr, int expect_result = 0) {
        Reply r;
        if (!command({{false, addr, 0}}, r) || r.ops.size() != 1) return 0;
        if (r.ops[0].result != expect_result)
            fail("read of " + std::to_string(addr) + " returned result " + std::to_string(r.ops[0].result));
        return r.ops[0].data;
    }

    void write(uint16_t addr, uint32_t value, int expect_result = 0) {
        Reply r;
        if (!command({{true, addr, value}}, r) || r.ops.size() != 1) return;
        if (r.ops[0].result != expect_result)
            fail("write of " + std::to_string(addr) + " returned result " + std::to_string(r.ops[0].result));
    }
};

}  // namespace

int main(int argc, char **argv) {
    Args args(argc, argv);
    Harness h;
    h.context = std::make_unique<VerilatedContext>();
    h.context->commandArgs(argc, argv);
    h.dut = std::make_unique<Vhost_port>(h.context.get());
    h.kernel = std::make_unique<Kernel>(h.context.get());
    h.accept_bad_fcs = args.number("accept_bad_fcs", 0) != 0;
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

    // ARP
    h.host.send_arp_request();
    Bytes other = arp_request(h.host.host_mac, h.host.host_ip, 0xC0A80A63);
    h.host.sender.send(other);
    h.run_for(20 * US);
    h.poll();
    if (h.host.arp_replies.size() != 1)
        h.fail("ARP: " + std::to_string(h.host.arp_replies.size()) + " replies to one request for us and one for another address");

    // REGISTERS
    if (h.read(0x0000) != 0x56444553) h.fail("IDENTITY");
    if (h.read(0x0001) != 0x00010001) h.fail("VERSION");
    h.write(0x0008, 0x12345678);
    if (h.read(0x0008) != 0x12345678) h.fail("SCRATCH does not keep its value");
    h.write(0x0300, 0xCAFEF00D);
    if (h.registers[0x0300] != 0xCAFEF00D) h.fail("bus write did not reach the bus");
    if (h.read(0x0300) != 0xCAFEF00D) h.fail("bus read returned the wrong value");
    h.read(0x0002, 0);

    // an error stops the rest of the command
    {
        Reply r;
        h.command({{true, 0x0301, 1}, {false, 0x0F10, 0}, {true, 0x0302, 2}}, r);
        if (r.ops.size() != 3 || r.ops[0].result != 0 || r.ops[1].result != 1 || r.ops[2].result != 2 || !r.error)
            h.fail("results of a command with a failing operation");
        if (h.executions[0x0302] != 0) h.fail("operation after a failed one was executed");
    }

    // a domain that is down is answered inside the host port
    d->domain_down = 0x1;
    uint64_t requests = h.bus_requests;
    h.read(0x0105, 1);
    if (h.bus_requests != requests) h.fail("request to a down domain reached the bus");
    d->domain_down = 0;

    // BAD FCS AND MALFORMED COMMANDS
    uint32_t errors = h.read(0x0007);
    uint32_t bad = h.sequence++;
    h.host.send_command(bad, {{true, 0x0303, 0xBAD}}, true);
    Reply r;
    bool answered = h.wait_reply(bad, r, 40 * US);
    if (answered != h.accept_bad_fcs) h.fail("bad FCS: command with a bad FCS was " + std::string(answered ? "answered" : "dropped"));
    if (h.executions[0x0303] != (h.accept_bad_fcs ? 1 : 0)) h.fail("bad FCS: command executed");
    Bytes payload = command_payload(h.host.session, h.sequence++, {{false, 0x0000, 0}});
    payload.resize(payload.size() - 2);
    h.host.sender.send(udp_frame(h.host.device_mac, h.host.host_mac, h.host.host_ip, h.host.device_ip,
                                 h.host.host_port, h.host.device_port, payload));
    h.run_for(40 * US);
    h.poll();
    if (!h.host.replies.empty()) h.fail("malformed command answered");
    uint32_t errors_after = h.read(0x0007);
    if ((errors_after >> 16) != (errors >> 16) + 1 || (errors_after & 0xFFFF) != (errors & 0xFFFF) + 1)
        h.fail("RX_ERRORS did not count one bad FCS and one malformed command");

    // REPEATS
    uint32_t counts = h.read(0x0006);
    uint32_t seq = h.sequence++;
    std::vector<RegOp> once = {{true, 0x0310, 0x1111}, {false, 0x0310, 0}};
    h.host.send_command(seq, once);
    Reply first, again;
    if (!h.wait_reply(seq, first)) h.fail("no reply to the command to repeat");
    h.host.send_command(seq, once);
    if (!h.wait_reply(seq, again)) h.fail("no reply to the repeat");
    if (h.executions[0x0310] != 2) h.fail("repeat executed again on the bus");
    if (!again.repeat || first.repeat || again.ops.size() != first.ops.size() ||
        (again.ops.size() == 2 && again.ops[1].data != first.ops[1].data))
        h.fail("repeat reply differs from the stored one or lacks its flag");
    h.host.session ^= 0x00010000;
    h.host.send_command(seq, once);
    if (!h.wait_reply(seq, again) || again.repeat) h.fail("same sequence in a new session not executed");
    if (h.executions[0x0310] != 4) h.fail("new session did not execute");
    uint32_t counts_after = h.read(0x0006);
    if ((counts_after >> 16) != (counts >> 16) + 1) h.fail("COMMANDS did not count one repeat");

    // STATISTICS AND STATUS PACKETS
    h.write(0x1104, 0x0200);
    h.write(0x1105, 0x00000099);
    h.write(0x1108, 0x0000000C);
    h.host.export_mac = h.host.host_mac;
    h.run_for(5 * US);
    h.record.assign(1028, 0);
    h.record[0] = 0xA501C040;
    h.record[1] = 42;
    h.record[2] = 1234;
    h.record[3] = 196608;
    for (int i = 4; i < 1028; ++i) h.record[i] = 0x9E370001u * uint32_t(i);
    d->time_pulse = 7;
    d->time_pair = 5555;
    h.record_next = 0;
    h.record_active = true;
    h.run_for(150 * US);
    h.poll();
    if (h.host.stats.size() != 4) h.fail(std::to_string(h.host.stats.size()) + " statistics packets for one record");
    for (size_t p = 0; p < h.host.stats.size(); ++p) {
        const StatsPacket &s = h.host.stats[p];
        if (s.header.part != p || s.header.sequence != h.host.stats[0].header.sequence + p ||
            s.header.pulse != h.host.stats[0].header.pulse || s.header.pairs != h.host.stats[0].header.pairs)
            h.fail("statistics part " + std::to_string(p) + " header");
        for (int i = 0; i < 4; ++i)
            if (s.head[i] != h.record[i]) h.fail("statistics part " + std::to_string(p) + " record header word");
        for (int i = 0; i < 256; ++i)
            if (s.words[i] != h.record[4 + 256 * p + i]) {
                h.fail("statistics part " + std::to_string(p) + " word " + std::to_string(i));
                break;
            }
    }
    if (!h.host.stats.empty() && h.host.stats[0].header.pulse != 7) h.fail("statistics header pulse count");

    // a pulse count change sends a status packet with STATUS as it is
    size_t status_before = h.host.status.size();
    d->time_span = 0x061A8030;
    d->time_span_info = 0x00010010;
    d->time_pulse = 8;
    h.run_for(30 * US);
    h.poll();
    if (h.host.status.size() != status_before + 1) h.fail("no status packet for a pulse count change");
    else if ((h.host.status.back().status & 0xFF) != 0xDF) h.fail("status packet STATUS field");
    else if (h.host.status.back().span_pairs != 0x061A8030 || h.host.status.back().span_info != 0x00010010)
        h.fail("status packet span fields");

    // a record while statistics export is off is discarded and counted
    h.write(0x1108, 0x00000008);
    uint32_t discards = h.read(0x110A);
    h.record_next = 0;
    h.record_active = true;
    h.run_for(150 * US);
    h.poll();
    if (h.host.stats.size() != 4) h.fail("statistics sent while their export is off");
    uint32_t discards_after = h.read(0x110A);
    if ((discards_after & 0xFFFF) != (discards & 0xFFFF) + 1)
        h.fail("discarded record not counted: TX_DISCARDS from " + std::to_string(discards) + " to " +
               std::to_string(discards_after) + ", record words taken " + std::to_string(h.record_next));

    h.poll();
    printf("host: %llu frames, %llu bus requests\n", (unsigned long long)h.host.frames,
           (unsigned long long)h.bus_requests);
    if (!h.failures.empty()) {
        printf("FAIL %zu failures, first: %s\n", h.failures.size(), h.failures[0].c_str());
        return 1;
    }
    printf("PASS ARP, register commands, errors, repeats and statistics and status packets as specified\n");
    return 0;
}
