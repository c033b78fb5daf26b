#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "Vtb_gate.h"
#include "adc.h"
#include "args.h"
#include "host_model.h"
#include "kernel.h"
#include "verilated.h"

namespace {

using namespace tb;

constexpr int64_t FS_PER_NS = 1000000;
constexpr int64_t FS_PER_US = 1000 * FS_PER_NS;
constexpr int64_t PAIR_FS = 9765625;

class Bench {
public:
    Bench(int argc, char **argv) : args(argc, argv) {
        context = std::make_unique<VerilatedContext>();
        context->commandArgs(argc, argv);
        top = std::make_unique<Vtb_gate>(context.get());
        kernel = std::make_unique<Kernel>(context.get());
    }

    ~Bench() { top->final(); }

    Args args;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vtb_gate> top;
    std::unique_ptr<Kernel> kernel;
    std::unique_ptr<Clock> ref_clock, clock25, rx_clock;
    std::unique_ptr<AdcDriver> adc[2];
    SignalSource source[2];
    HostModel host;
    std::vector<std::string> failures;
    uint32_t sequence = 1;
    uint64_t frames = 0;
    std::vector<int64_t> frame_ends;   // time at which the receiver completed each frame
    bool last_txc = false;

    void fail(const std::string &text) {
        printf("FAIL %s (t=%.3f us)\n", text.c_str(), double(kernel->now()) / double(FS_PER_US));
        failures.push_back(text);
    }

    // CLOCKS AND PINS
    void start(int64_t pps_at) {
        Vtb_gate *t = top.get();
        t->ref_clk = 0;
        t->adc_a_dco = t->adc_b_dco = 0;
        t->eth_clk25 = t->eth_rxc = t->eth_rx_ctl = 0;
        t->eth_rxd = 0;
        t->pps_in = 0;
        t->eval();

        ref_clock = std::make_unique<Clock>(*kernel, PAIR_FS, 2, 1000 * 1000, [t](bool level) { t->ref_clk = level; });
        ref_clock->start();

        const int64_t phases[2] = {1300 * 1000, 3900 * 1000};
        for (int a = 0; a < 2; ++a) {
            source[a].tones = {{160.0e6 + 25.0e3 * (79 + 2 * a), 0.25, 0.3 * a}};
            source[a].noise_rms = 0.01;
            source[a].seed = uint64_t(5 + a);
            auto drive = [t, a](bool dco, uint8_t pairs) {
                if (a == 0) {
                    t->adc_a_dco = dco;
                    t->adc_a_d = pairs;
                } else {
                    t->adc_b_dco = dco;
                    t->adc_b_d = pairs;
                }
            };
            SignalSource *s = &source[a];
            adc[a] = std::make_unique<AdcDriver>(*kernel, phases[a], drive, [s](uint64_t n) { return (*s)(n); },
                                                 uint64_t(17 + a));
            adc[a]->start();
        }

        clock25 = std::make_unique<Clock>(*kernel, 19999400, 1, 7 * FS_PER_NS, [t](bool level) { t->eth_clk25 = level; });
        clock25->start();
        rx_clock = std::make_unique<Clock>(*kernel, 4000080, 1, 3 * FS_PER_NS, [t, this](bool level) {
            t->eth_rxc = level;
            bool next_rising = !level;
            kernel->after(2 * FS_PER_NS, [t, this, next_rising] {
                uint8_t ctl = 0, nibble = 0;
                host.sender.launch(next_rising, ctl, nibble);
                t->eth_rx_ctl = ctl;
                t->eth_rxd = nibble;
            });
        });
        rx_clock->start();

        kernel->at(pps_at, [t] { t->pps_in = 1; });
        kernel->at(pps_at + 100 * FS_PER_US, [t] { t->pps_in = 0; });
    }

    // The transmit pins are sampled 1 ns after each edge of eth_txc.
    void settle() {
        Vtb_gate *t = top.get();
        if (t->eth_txc != last_txc) {
            bool rising = t->eth_txc;
            kernel->after(1 * FS_PER_NS, [this, rising] {
                size_t before = host.receiver.frames.size();
                host.receiver.edge(rising, top->eth_tx_ctl, top->eth_txd);
                if (host.receiver.frames.size() > before) frame_ends.push_back(kernel->now());
            });
        }
        last_txc = t->eth_txc;
    }

    void run_for(int64_t fs) {
        kernel->run(top.get(), kernel->now() + fs, [this] { settle(); });
    }

    // Every frame the device sends is printed with its time, so that the
    // netlist's log can be compared with the RTL's line for line.
    void poll() {
        for (const Bytes &frame : host.receiver.frames) {
            std::string hex;
            char byte[3];
            for (uint8_t b : frame) {
                snprintf(byte, sizeof byte, "%02x", b);
                hex += byte;
            }
            int64_t end = frames < frame_ends.size() ? frame_ends[frames] : -1;
            printf("frame %llu ends %.6f us %zu bytes %s\n", (unsigned long long)frames++,
                   double(end) / double(FS_PER_US), frame.size(), hex.c_str());
        }
        host.poll("t=" + std::to_string(kernel->now() / FS_PER_US) + " us");
    }

    bool command(const std::vector<RegOp> &ops, Reply &reply) {
        uint32_t seq = sequence++;
        host.send_command(seq, ops);
        int64_t end = kernel->now() + 200 * FS_PER_US;
        while (kernel->now() < end) {
            run_for(2 * FS_PER_US);
            poll();
            for (auto it = host.replies.begin(); it != host.replies.end(); ++it)
                if (it->sequence == seq && it->session == host.session) {
                    reply = *it;
                    host.replies.erase(it);
                    if (reply.ops.size() != ops.size()) {
                        fail("reply to command " + std::to_string(seq) + " has " + std::to_string(reply.ops.size()) +
                             " operations");
                        return false;
                    }
                    return true;
                }
        }
        fail("no reply to command " + std::to_string(seq));
        return false;
    }

    bool read(uint16_t addr, uint32_t &value) {
        Reply r;
        if (!command({{false, addr, 0}}, r)) return false;
        value = r.ops[0].data;
        printf("read 0x%04x result %d value 0x%08x\n", addr, r.ops[0].result, value);
        if (r.ops[0].result != 0) fail("read of register " + std::to_string(addr) + " returned an error");
        return r.ops[0].result == 0;
    }

    void expect(uint16_t addr, uint32_t expected, const char *name) {
        uint32_t value = 0;
        if (read(addr, value) && value != expected) {
            char text[120];
            snprintf(text, sizeof text, "%s reads 0x%08x, expected 0x%08x", name, value, expected);
            fail(text);
        }
    }
};

// SMOKE
// The smallest run that takes every clock, both ADC ports, the 1PPS pin and
// the UDP port through the image: ARP, register reads and a write in the
// control, det and eth domains, both antennas up with their sample FIFOs
// running without a slip, and the status packet of a pulse.
int smoke(Bench &b) {
    const int64_t pps_at = b.args.number("pps_us", 150) * FS_PER_US;
    b.start(pps_at);
    b.run_for(80 * FS_PER_US);

    b.host.send_arp_request();
    int64_t end = b.kernel->now() + 50 * FS_PER_US;
    while (b.host.arp_replies.empty() && b.kernel->now() < end) {
        b.run_for(2 * FS_PER_US);
        b.poll();
    }
    if (b.host.arp_replies.empty()) b.fail("no ARP reply");

    b.expect(0x0000, 0x56444553, "IDENTITY");
    b.expect(0x0001, 0x00010001, "VERSION");
    Reply r;
    if (b.command({{true, 0x0008, 0xA5C30F1E}}, r) && r.ops[0].result != 0) b.fail("SCRATCH write refused");
    b.expect(0x0008, 0xA5C30F1E, "SCRATCH");
    uint32_t status = 0, value = 0;
    if (b.read(0x0002, status) && (status & 0xC3) != 0xC3)
        b.fail("STATUS 0x" + std::to_string(status) + " lacks an ADC clock or a PLL lock");
    b.read(0x1000, value);
    b.read(0x1104, value);

    if (b.kernel->now() < pps_at - 50 * FS_PER_US) b.run_for(pps_at - 50 * FS_PER_US - b.kernel->now());
    b.poll();
    for (int a = 0; a < 2; ++a) {
        uint16_t base = uint16_t(0x0300 + 0x0100 * a);
        if (b.read(base + 3, value) && !(value & 0x10)) b.fail(std::string("antenna ") + char('A' + a) + " is not up");
        if (b.read(base + 2, value) && ((value & 0x1F) == 0 || (value & 0x1F) >= 16 || (value >> 16) != 0))
            b.fail(std::string("sample FIFO ") + char('A' + a) + " status 0x" + std::to_string(value) +
                   ", not filled or slipped");
        b.read(uint16_t(0x0100 + 0x0100 * a), value);
    }

    size_t status_before = b.host.status.size();
    uint32_t pulse_before = status_before ? b.host.status.back().header.pulse : 0;
    if (b.kernel->now() < pps_at + 20 * FS_PER_US) b.run_for(pps_at + 20 * FS_PER_US - b.kernel->now());
    b.poll();
    bool counted = false;
    for (size_t k = status_before; k < b.host.status.size(); ++k) {
        const StatusPacket &s = b.host.status[k];
        printf("status packet pulse %u status 0x%08x events 0x%08x cause 0x%08x\n", s.header.pulse, s.status,
               s.events, s.cause);
        if (s.header.pulse == pulse_before + 1) counted = true;
    }
    if (!counted) b.fail("no status packet for the first 1PPS edge");
    for (const std::string &f : b.host.faults) b.fail("host: " + f);

    printf("gate: %llu frames from the device, %llu frames sent, %.1f us simulated\n",
           (unsigned long long)b.frames, (unsigned long long)b.host.sender.frames_sent,
           double(b.kernel->now()) / double(FS_PER_US));
    if (!b.failures.empty()) {
        printf("FAIL %zu failures, first: %s\n", b.failures.size(), b.failures[0].c_str());
        return 1;
    }
    printf("PASS ARP, register reads and a write in four domains, both antennas up and a pulse's status packet\n");
    return 0;
}

}  // namespace

int main(int argc, char **argv) {
    Bench b(argc, argv);
    return smoke(b);
}
