#include "harness.h"

#include <algorithm>
#include <cmath>
#include <cstdio>

namespace tb {

namespace {

int sign_extend(uint32_t v, int bits) { return int32_t(v << (32 - bits)) >> (32 - bits); }

}  // namespace

void ChainCheck::restart() {
    ddc.restart();
    channelizer.restart();
    dec_expected.clear();
    frames_expected.clear();
    position = 0;
    strobes = -1;
    last_down_n = -1;
    next_sample = -1;
    marker_pairs.clear();
    frames_done.clear();
}

Top::Top(int argc, char **argv) : args(argc, argv) {
    context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    top = std::make_unique<Vtb_top>(context.get());
    kernel = std::make_unique<Kernel>(context.get());
    for (int a = 0; a < 2; ++a) {
        chain[a].antenna = a;
        chain[a].bias = int(args.number("model_channel_bias", 0));
    }
}

Top::~Top() { top->final(); }

// After 200 failures the run stops simulating, and the scenario runs out
// its remaining steps at once.
void Top::fail(const std::string &text) {
    if (failures.size() < 20) printf("FAIL %s (%s)\n", text.c_str(), now_text().c_str());
    failures.push_back(text);
    if (failures.size() == 200) kernel->stop();
}

std::string Top::now_text() const {
    char text[64];
    snprintf(text, sizeof text, "t=%.3f us", double(kernel->now()) / double(FS_PER_US));
    return text;
}

// CLOCKS AND PINS
void Top::start() {
    Vtb_top *t = top.get();
    t->ref_clk = 0;
    t->adc_a_dco = t->adc_b_dco = 0;
    t->eth_clk25 = 0;
    t->eth_rxc = 0;
    t->eth_rx_ctl = 0;
    t->eth_rxd = 0;
    t->pps_in = 0;
    t->adc_sdio_drive = 0;
    t->adc_sdio_value = 0;
    t->eval();

    // board reference and the clocks locked to it
    ref_clock = std::make_unique<Clock>(*kernel, PAIR_FS_NUM, 2, 1000 * 1000,
                                        [t](bool level) { t->ref_clk = level; });
    ref_clock->start();

    // Each ADC has its own phase, a slow sinusoidal phase drift and jitter.
    // The drift never changes the frequency on average, because the board
    // reference clocks both ADCs.
    const int64_t phases[2] = {1300 * 1000, 3900 * 1000};
    const double drift_fs[2] = {800e3, 600e3};
    const double drift_period_fs[2] = {230.0 * FS_PER_US, 170.0 * FS_PER_US};
    for (int a = 0; a < 2; ++a) {
        // A data change keeps the DCO level. The pairs in late_pairs carry
        // the data of two changes before, one DCO period late.
        auto drive = [t, a, this](bool dco, uint8_t pairs) {
            PairDelay &p = pair_delay_[a];
            if (dco == p.dco) {
                p.driven = uint8_t((pairs & ~late_pairs[a]) | (p.history[1] & late_pairs[a]));
                p.history[1] = p.history[0];
                p.history[0] = pairs;
            }
            p.dco = dco;
            if (a == 0) {
                t->adc_a_dco = dco;
                t->adc_a_d = p.driven;
            } else {
                t->adc_b_dco = dco;
                t->adc_b_d = p.driven;
            }
        };
        SignalSource *s = &source[a];
        adc[a] = std::make_unique<AdcDriver>(
            *kernel, phases[a], drive, [s](uint64_t n) { return (*s)(n); }, uint64_t(17 + a));
        AdcDriver *driver = adc[a].get();
        double amplitude = drift_fs[a], period = drift_period_fs[a];
        driver->wander = [amplitude, period](int64_t time) {
            return int64_t(amplitude * std::sin(2.0 * M_PI * double(time) / period));
        };
        driver->jitter_fs = 15 * 1000;
        driver->swap_edges = args.number("adc_swap_edges", 0) != 0 && a == 0;
        driver->start();
        chain[a].adc = driver;
    }

    if (args.number("model_nf_bias", 0)) stats_model.preload(3, 1);

    // PHY oscillator, 30 ppm fast, and the PHY receive clock, 20 ppm slow
    clock25 = std::make_unique<Clock>(*kernel, 19999400, 1, 7 * FS_PER_NS,
                                      [t](bool level) { t->eth_clk25 = level; });
    clock25->start();
    rx_clock = std::make_unique<Clock>(*kernel, 4000080, 1, 3 * FS_PER_NS, [t, this](bool level) {
        if (!rx_running) return;
        t->eth_rxc = level;
        // data for the next edge leaves 2 ns after this one, so each edge
        // sits in the middle of its data, as the PHY's delay places it
        bool next_rising = !level;
        kernel->after(2 * FS_PER_NS, [t, this, next_rising] {
            uint8_t ctl = 0, nibble = 0;
            host.sender.launch(next_rising, ctl, nibble);
            t->eth_rx_ctl = ctl;
            t->eth_rxd = nibble;
        });
    });
    rx_clock->start();

    // 1PPS
    pps_next = pps_first;
    pps_edge();
}

void Top::pps_edge() {
    int64_t at = pps_next;
    kernel->at(at, [this, at] {
        if (pps_running) {
            top->pps_in = 1;
            pps_edges.push_back(at);
        }
        kernel->after(100 * FS_PER_US, [this] { top->pps_in = 0; });
        pps_next = at + pps_period_fs;
        pps_edge();
    });
}

void Top::run_until(int64_t fs) {
    kernel->run(top.get(), fs, [this] { settle(); });
}

void Top::run_for(int64_t fs) { run_until(now() + fs); }

// The host model knows only the control kinds, so message and IQ frames are
// taken out of its queue first, with the same header and sequence checks.
void Top::take_export_frames() {
    std::deque<Bytes> rest;
    while (!host.receiver.frames.empty()) {
        Bytes frame = std::move(host.receiver.frames.front());
        host.receiver.frames.pop_front();
        Decoded d = decode_frame(frame);
        bool export_kind = d.error.empty() && d.udp && d.payload.size() >= 16 &&
                           (d.payload[0] == KIND_MESSAGE || d.payload[0] == KIND_IQ);
        if (!export_kind) {
            rest.push_back(std::move(frame));
            continue;
        }
        ++host.frames;
        Header h;
        std::string error;
        if (!parse_header(d.payload, h, error)) {
            fail("export packet header: " + error);
            continue;
        }
        if (d.src != host.device_mac || d.ip_src != host.device_ip || d.src_port != host.device_port)
            fail("export packet source");
        if (d.dst != host.export_mac || d.ip_dst != host.host_ip || d.dst_port != host.host_port)
            fail("destination of export kind " + std::to_string(h.kind));
        auto seen = host.next_kind_sequence.find(h.kind);
        if (!host.allow_sequence_gaps &&
            ((seen == host.next_kind_sequence.end() && h.sequence != 0) ||
             (seen != host.next_kind_sequence.end() && h.sequence != seen->second)))
            fail("kind " + std::to_string(h.kind) + " sequence " + std::to_string(h.sequence));
        host.next_kind_sequence[h.kind] = h.sequence + 1;
        ++host.kind_count[h.kind];
        if (d.payload.size() % 4 != 0) {
            fail("export packet of " + std::to_string(d.payload.size()) + " bytes");
            continue;
        }
        ExportPacket p;
        p.kind = h.kind;
        p.sequence = h.sequence;
        p.time = now();
        for (size_t b = 8; b < d.payload.size(); b += 4) p.words.push_back(get32(&d.payload[b]));
        if (h.kind == KIND_MESSAGE) {
            messages.push_back(std::move(p));
            ++message_count;
        } else {
            iq_packets.push_back(std::move(p));
            ++iq_count;
        }
    }
    host.receiver.frames = std::move(rest);
}

void Top::poll() {
    take_export_frames();
    host.poll(now_text());
    while (!host.status.empty()) {
        check_span(host.status.front());
        status_seen.push_back({now(), host.status.front()});
        host.status.pop_front();
    }
}

// The span in a status packet is the pairs between markers of the antenna
// it names, over the periods it names, ending at one of that antenna's two
// newest markers (the newer one may have arrived while the packet was on
// its way). A span held over a gap in the markers ends at an older one.
void Top::check_span(const StatusPacket &s) {
    // the markers come from the chain check, so without it there is nothing
    // to compare the span with
    if (!check_chains) return;
    int antenna = (s.span_info >> 16) & 1;
    uint32_t periods = s.span_info & 0x1F;
    const std::vector<uint32_t> &m = chain[antenna].marker_pairs;
    ++span_checks;
    if ((s.span_info & ~0x1001Fu) != 0 || periods > 16) {
        fail("status packet span field 0x" + std::to_string(s.span_info) + " out of range");
        return;
    }
    if (periods == 0) {
        if (s.span_pairs != 0) fail("status packet span of pairs over no period");
        return;
    }
    for (size_t back = 0; back < 2 && back < m.size(); ++back) {
        size_t j = m.size() - 1 - back;
        if (j >= periods && m[j] - m[j - periods] == s.span_pairs) {
            if (periods > span_periods_max) span_periods_max = periods;
            return;
        }
    }
    for (size_t j = periods; j < m.size(); ++j)
        if (m[j] - m[j - periods] == s.span_pairs) {
            ++span_held;
            return;
        }
    char text[200];
    snprintf(text, sizeof text, "status packet span of %u pairs over %u periods of antenna %c matches no markers",
             s.span_pairs, periods, 'A' + antenna);
    fail(text);
}

// MONITORS
void Top::settle() {
    Vtb_top *t = top.get();
    if (t->dsp_clk && !last_dsp_clk_) on_dsp_edge();
    last_dsp_clk_ = t->dsp_clk;
    if (settle_hook) settle_hook();

    // sample the transmit pins 1 ns after each edge of eth_txc
    if (t->eth_txc != last_txc_) {
        bool rising = t->eth_txc;
        kernel->after(1 * FS_PER_NS, [this, rising] {
            host.receiver.edge(rising, top->eth_tx_ctl, top->eth_txd);
        });
    }
    last_txc_ = t->eth_txc;
    spi_settle();
}

// The ADC takes SDIO on rising SCLK edges, 16 instruction bits then 8 data
// bits, and for a read drives its data from the falling edge after the
// instruction.
void Top::spi_settle() {
    Vtb_top *t = top.get();
    bool selected = (t->adc_cs_n & 3) != 3;
    if (selected && !spi_active_) {
        spi_active_ = true;
        spi_chip_ = (t->adc_cs_n & 1) ? 1 : 0;
        spi_bits_ = spi_sent_ = 0;
        spi_instruction_ = 0;
        spi_data_ = 0;
    } else if (!selected && spi_active_) {
        spi_active_ = false;
        t->adc_sdio_drive = 0;
        bool read = (spi_instruction_ >> 15) & 1;
        uint16_t addr = uint16_t(spi_instruction_ & 0x1FFF);
        if (spi_bits_ != 24 || ((spi_instruction_ >> 13) & 3) != 0) {
            fail("SPI transfer of " + std::to_string(spi_bits_) + " bits, instruction " +
                 std::to_string(spi_instruction_));
        } else {
            uint8_t data = read ? adc_registers[spi_chip_][addr] : uint8_t(spi_data_);
            if (!read) adc_registers[spi_chip_][addr] = data;
            spi_log.push_back({spi_chip_, read, addr, data});
        }
    }
    if (spi_active_ && t->adc_sclk != last_sclk_) {
        bool read = spi_bits_ >= 16 && ((spi_instruction_ >> 15) & 1);
        if (t->adc_sclk) {
            if (spi_bits_ < 16)
                spi_instruction_ = (spi_instruction_ << 1) | (t->adc_sdio_seen & 1);
            else if (!read)
                spi_data_ = (spi_data_ << 1) | (t->adc_sdio_seen & 1);
            ++spi_bits_;
        } else if (read && spi_sent_ < 8) {
            uint8_t value = adc_registers[spi_chip_][spi_instruction_ & 0x1FFF];
            t->adc_sdio_drive = 1;
            t->adc_sdio_value = (value >> (7 - spi_sent_)) & 1;
            ++spi_sent_;
        }
    }
    last_sclk_ = t->adc_sclk;
}

void Top::on_dsp_edge() {
    Vtb_top *t = top.get();
    ++dsp_cycles;
    uint32_t pair = t->pair_count;
    // a step back in pair_count is a dsp datapath reset
    if (pair < last_pair_count_) {
        notes.push_back("pair_count restarted at " + now_text());
        for (ChainCheck &c : chain) c.restart();
        stats_model = osier::Stats();
        if (args.number("model_nf_bias", 0)) stats_model.preload(3, 1);
        record_heads.clear();
        have_record_end = false;
        if (dsp_reset_hook) dsp_reset_hook();
    }
    last_pair_count_ = pair;

    // domains leaving reset, as the host port sees them
    uint32_t down = t->domain_down;
    for (int d = 0; d < 4; ++d)
        if (((last_domain_down_ >> d) & 1) && !((down >> d) & 1)) release_cycle[d] = dsp_cycles;
    last_domain_down_ = down;
    if (last_tx_down_ && !t->eth_tx_down) tx_release_cycles.push_back(dsp_cycles);
    if (last_rx_down_ && !t->eth_rx_down) rx_release_cycles.push_back(dsp_cycles);
    last_tx_down_ = t->eth_tx_down;
    last_rx_down_ = t->eth_rx_down;
    if (t->eth_req) eth_requests.push_back(dsp_cycles);

    // register bus
    if (t->bus_ack && !bus_log.empty() && bus_log.back().ack_cycle == 0) {
        bus_log.back().ack_cycle = dsp_cycles;
        bus_log.back().err = t->bus_err;
    }
    if (t->bus_req) {
        bus_log.push_back({t->bus_addr, dsp_cycles, 0, false, bool(t->rst_dsp), bool(t->rst_det)});
        if (on_bus_request) on_bus_request(t->bus_addr);
    }
    // statistics record: the first word offered, against the last bin of
    // the slot's last frame, B counted two cycles later for its stagger
    if (t->rec_valid && !record_offered_ && record_word_ == 0) {
        record_offered_ = true;
        record_start_cycle_ = dsp_cycles;
    }
    if (t->rec_valid && t->rec_ready) {
        if (record_word_ == 0) record_head_ = t->rec_data;
        if (record_word_ == 2) {
            uint64_t last = uint64_t(t->rec_data) + (record_head_ & 0x7FF) - 1;
            uint64_t a = chain[0].last_bin_cycle[last & 0xFF], b = chain[1].last_bin_cycle[last & 0xFF] + 2;
            uint64_t bin = a > b ? a : b;
            if (bin > 2 && bin <= record_start_cycle_) {
                int64_t latency = int64_t(record_start_cycle_ - bin);
                if (latency > stats_latency_max) stats_latency_max = latency;
                if (latency > 4096 && stats_latency_checked)
                    fail("statistics record offered " + std::to_string(latency) +
                         " cycles after its last bin, limit 4096");
            }
        }
        if (++record_word_ == 1028) {
            record_word_ = 0;
            record_offered_ = false;
        }
    }

    if (dsp_edge_hook) dsp_edge_hook();

    if (!check_chains) return;
    chain_edge(chain[0], pair, t->chain_a_s0, t->chain_a_s1, t->chain_a_pps, t->chain_a_up,
               t->dec_a_valid, t->dec_a_up, t->dec_a_i, t->dec_a_q, t->dec_a_index, t->chan_a_valid,
               t->chan_a_first, t->chan_a_up, t->chan_a_bin, t->chan_a_i, t->chan_a_q,
               t->chan_a_frame);
    chain_edge(chain[1], pair, t->chain_b_s0, t->chain_b_s1, t->chain_b_pps, t->chain_b_up,
               t->dec_b_valid, t->dec_b_up, t->dec_b_i, t->dec_b_q, t->dec_b_index, t->chan_b_valid,
               t->chan_b_first, t->chan_b_up, t->chan_b_bin, t->chan_b_i, t->chan_b_q,
               t->chan_b_frame);
}

void Top::chain_edge(ChainCheck &c, uint32_t pair, uint32_t s0, uint32_t s1, bool pps, bool up,
                     bool dec_valid, bool dec_up, uint32_t dec_i, uint32_t dec_q, uint32_t dec_index,
                     bool chan_valid, bool chan_first, bool chan_up, uint32_t bin, uint32_t chan_i,
                     uint32_t chan_q, uint32_t chan_frame) {
    const char *name = c.antenna == 0 ? "A" : "B";
    int x0 = sign_extend(s0, 14), x1 = sign_extend(s1, 14);

    // CAPTURE STREAM
    if (!up) {
        if (s0 != 0 || s1 != 0) fail(std::string("capture ") + name + ": nonzero samples with up = 0");
        c.next_sample = -1;
    } else {
        ++c.pairs;
        const std::vector<int16_t> &sent = c.adc->sent;
        if (c.next_sample < 0) {
            // find the pair among the samples driven lately
            int64_t end = int64_t(sent.size()) - 1;
            for (int64_t i = end - 1; i >= 0 && i > end - 400; --i)
                if (sent[i] == x0 && sent[i + 1] == x1) {
                    c.next_sample = i;
                    break;
                }
            if (c.next_sample < 0) fail(std::string("capture ") + name + ": pair not among the samples driven");
        } else if (c.next_sample + 1 >= int64_t(sent.size()) || sent[c.next_sample] != x0 ||
                   sent[c.next_sample + 1] != x1) {
            fail(std::string("capture ") + name + ": stream does not continue the driven samples");
            c.next_sample = -1;
        }
        if (c.next_sample >= 0) {
            if (pps) {
                // pin time of the marked pair's first bit, less the 1PPS edge
                int64_t pin = c.adc->rising_times[c.next_sample] + pin_lag_fs[c.antenna];
                int64_t best = INT64_MAX;
                for (int64_t e : pps_edges)
                    if (std::llabs(pin - e) < std::llabs(best)) best = pin - e;
                c.marker_offsets_fs.push_back(best);

                // C_pin = d_pps - d_sclk + 4.883 ns +/- 4.883 ns, and both
                // delays are zero at the model pins
                if (best < -500 * 1000 || best > 10266 * 1000)
                    fail(std::string("marker ") + name + ": first bit of the marked pair " +
                         std::to_string(double(best) / 1e6) + " ns after the 1PPS edge, outside 0 to 9.766 ns");
                c.marker_pairs.push_back(pair);
                if (args.number("debug_stats", 0))
                    printf("debug marker %c pair %u frame %u offset %.3f ns\n", 'A' + c.antenna, pair, pair >> 11,
                           double(best) / 1e6);
                ++c.markers;
            }
            c.next_sample += 2;
        }
        osier::DecSample out;
        if (c.ddc.push_pair(pair, x0, x1, &out)) c.dec_expected.push_back(out);
    }
    c.pair_cycle[pair & 0xFFFF] = dsp_cycles;

    // DECIMATOR
    if (dec_valid) {
        int i = sign_extend(dec_i, 18), q = sign_extend(dec_q, 18);
        if (dec_up) {
            if (c.dec_expected.empty()) {
                fail(std::string("decimator ") + name + ": output " + std::to_string(dec_index) +
                     " with no model output");
            } else {
                osier::DecSample e = c.dec_expected.front();
                c.dec_expected.pop_front();
                if (e.index != dec_index || e.i != i || e.q != q)
                    fail(std::string("decimator ") + name + ": mismatch at n " +
                         std::to_string(e.index) + ": RTL (" + std::to_string(i) + ", " +
                         std::to_string(q) + ") index " + std::to_string(dec_index) + ", model (" +
                         std::to_string(e.i) + ", " + std::to_string(e.q) + ")");
                ++c.dec_outputs;
                int64_t latency = int64_t(dsp_cycles - c.pair_cycle[(8 * uint64_t(e.index) + 7) & 0xFFFF]);
                if (c.dec_latency < 0) c.dec_latency = latency;
                if (latency != c.dec_latency || latency > 64)
                    fail(std::string("decimator ") + name + ": latency " + std::to_string(latency) +
                         " cycles, first " + std::to_string(c.dec_latency) + ", limit 64");
            }
        } else {
            while (!c.dec_expected.empty() && c.dec_expected.front().index == dec_index) {
                fail(std::string("decimator ") + name + ": output down while its pair was up");
                c.dec_expected.pop_front();
            }
        }

        // the model channelizer takes the RTL decimator stream
        // Up needs 4,096 up inputs since the restart, counted by strobe,
        // because the first strobe after a reset carries the index of a pair
        // from before it.
        int64_t n = int64_t(dec_index);
        int64_t k = ++c.strobes;
        if (!dec_up) c.last_down_n = k;
        osier::DecSample s;
        s.n = uint64_t(n);
        s.index = dec_index;
        s.i = i;
        s.q = q;
        osier::Frame frame;
        if (c.channelizer.push(s, &frame)) {
            bool frame_up = k >= 4095 && (c.last_down_n < 0 || k - c.last_down_n >= 4096);
            c.frames_expected.push_back({frame, frame_up});
        }
    }

    // CHANNELIZER
    if (chan_valid) {
        ++c.chan_words;
        if (c.frames_expected.empty()) {
            fail(std::string("channelizer ") + name + ": word with no model frame");
            return;
        }
        const ChainCheck::FrameExpected &e = c.frames_expected.front();
        unsigned want_bin = osier::bitrev9(unsigned(c.position));
        int i = sign_extend(chan_i, 22), q = sign_extend(chan_q, 22);
        int mi = e.frame.bin[want_bin].i + c.bias, mq = e.frame.bin[want_bin].q;
        bool ok = bin == want_bin && i == mi && q == mq &&
                  chan_frame == (e.frame.tag & 0xFFFFFF) && chan_first == (c.position == 0) &&
                  chan_up == e.up;
        if (!ok) {
            c.frame_clean = false;
            char text[240];
            snprintf(text, sizeof text,
                     "channelizer %s: mismatch frame %llu position %d: RTL bin %u (%d, %d) tag %u "
                     "first %d up %d, model bin %u (%d, %d) up %d",
                     name, (unsigned long long)e.frame.f, c.position, bin, i, q, chan_frame,
                     int(chan_first), int(chan_up), want_bin, mi, mq, int(e.up));
            fail(text);
        }
        if (c.position == 511 && ok) {
            c.last_bin_cycle[e.frame.f & 0xFF] = dsp_cycles;
            uint64_t last_pair = 2048 * e.frame.f + 2047;
            int64_t latency = int64_t(dsp_cycles - c.pair_cycle[last_pair & 0xFFFF]);
            if (e.up) {
                if (c.chan_latency < 0) c.chan_latency = latency;
                if (latency != c.chan_latency || latency > 6144)
                    fail(std::string("channelizer ") + name + ": latency " + std::to_string(latency) +
                         " cycles, first " + std::to_string(c.chan_latency) + ", limit 6144");
            }
        }
        if (++c.position == 512) {
            c.position = 0;
            ++c.frames;
            // a frame number that steps back starts the sequence again
            if (!c.frames_done.empty() && e.frame.f <= c.frames_done.back().frame.f) c.frames_done.clear();
            if (c.frame_clean) c.frames_done.push_back(e);
            if (c.frame_clean && frame_hook) frame_hook(c.antenna, e);
            c.frame_clean = true;
            c.frames_expected.pop_front();
        }
    }
}

// STATISTICS
// The model computes each record over the frames that the RTL record
// names, so every data word is compared exactly, and check_slot_grid()
// compares those boundaries with the epochs that the markers define.
bool Top::model_record(uint64_t first, uint32_t frames, uint32_t slot, uint32_t epoch,
                       std::vector<uint32_t> &words, uint32_t &other_marker_pairs) {
    uint64_t end = first + frames;
    for (ChainCheck &c : chain) {
        while (!c.frames_done.empty() && c.frames_done.front().frame.f < first) c.frames_done.pop_front();
        if (c.frames_done.empty() || c.frames_done.back().frame.f + 1 < end) return false;
    }
    stats_model.open_slot(first, slot, epoch);
    for (int a = 0; a < 2; ++a) {
        ChainCheck &c = chain[a];
        uint64_t expect = first;
        while (!c.frames_done.empty() && c.frames_done.front().frame.f < end) {
            const ChainCheck::FrameExpected &fe = c.frames_done.front();
            if (fe.frame.f != expect) {
                fail("statistics: frame " + std::to_string(expect) + " of antenna " +
                     std::string(1, char('A' + a)) + " missing from the model feed");
                expect = fe.frame.f;
            }
            stats_model.push_frame(a, fe.frame, fe.up);
            c.frames_done.pop_front();
            ++expect;
        }
    }

    // Pairs between the last two markers of the reference antenna. Which
    // antenna is the reference when the record forms, and whether a marker
    // arriving meanwhile counts, is not fixed to the cycle here, so word 3
    // may be any of these: the pulse list or either antenna's own markers,
    // before the slot end or with one marker more.
    uint64_t end_pair = end << 11;
    auto last_two = [end_pair](const std::vector<uint32_t> &markers, bool one_more) {
        size_t count = 0;
        for (size_t m = 0; m < markers.size(); ++m)
            if (markers[m] < end_pair + (one_more ? 4 * 2048 : 0)) count = m + 1;
        return count >= 2 ? markers[count - 1] - markers[count - 2] : 0u;
    };
    std::vector<uint32_t> pulses = pulse_pairs();
    uint32_t before = last_two(pulses, false);
    marker_choices.clear();
    for (bool more : {false, true}) {
        marker_choices.push_back(last_two(pulses, more));
        marker_choices.push_back(last_two(chain[0].marker_pairs, more));
        marker_choices.push_back(last_two(chain[1].marker_pairs, more));
    }
    other_marker_pairs = before;
    osier::SlotRecord record = stats_model.close_slot(before);
    words = record.words;
    return true;
}

// Epochs start at the frame of the marker of a pulse that is an even
// second: an even count by default, or by the accepted UTC setting. The
// first epoch after a reset cannot be predicted and is not checked.
std::vector<uint32_t> Top::pulse_pairs() const {
    // pulses placed at A's marker, or at B's less the skew of the last pulse
    // both saw
    std::vector<uint32_t> pulses;
    const std::vector<uint32_t> &a = chain[0].marker_pairs, &b = chain[1].marker_pairs;
    size_t i = 0, j = 0;
    int64_t skew = 0;
    while (i < a.size() || j < b.size()) {
        if (i < a.size() && j < b.size() && std::llabs(int64_t(a[i]) - int64_t(b[j])) <= 16) {
            skew = int64_t(b[j]) - int64_t(a[i]);
            pulses.push_back(a[i]);
            ++i;
            ++j;
        } else if (i < a.size() && (j >= b.size() || a[i] < b[j])) {
            pulses.push_back(a[i++]);
        } else {
            pulses.push_back(uint32_t(int64_t(b[j++]) - skew));
        }
    }

    // A marker less than half a period after the last pulse is no pulse. A
    // pulse missing for more than half a period past its time is placed one
    // measured period after the one before, as holdover places it.
    std::vector<uint32_t> filled;
    uint32_t period = uint32_t(PPS_PAIRS);
    for (uint32_t p : pulses) {
        if (!filled.empty() && p - filled.back() < period / 2) continue;
        while (!filled.empty() && p - filled.back() > period + period / 2) filled.push_back(filled.back() + period);
        if (!filled.empty() && p - filled.back() > period / 2) period = p - filled.back();
        filled.push_back(p);
    }
    return filled;
}

// The UTC setting decides the parity from its named pulse on, and counts
// before that keep the default, even counts being even seconds.
bool Top::even_second(uint32_t count) const {
    if (utc_accepted && count >= utc_pulse) return (int64_t(utc_seconds) + count - utc_pulse) % 2 == 0;
    return count % 2 == 0;
}

// Runs the model over slots whose records were not sent, so its floors
// follow the RTL's. Slot ends follow the epoch grid.
void Top::model_gap(uint64_t from, uint64_t to) {
    std::vector<uint64_t> starts = {0};
    std::vector<uint32_t> pulses = pulse_pairs();
    for (size_t m = 0; m < pulses.size(); ++m)
        if (even_second(uint32_t(m + 1))) starts.push_back(uint64_t(pulses[m]) >> 11);
    uint64_t current = from;
    while (current < to) {
        size_t e = 0;
        while (e + 1 < starts.size() && starts[e + 1] <= current) ++e;
        uint64_t epoch_start = starts[e];
        uint64_t k = (current - epoch_start) / FRAMES_PER_SLOT;
        uint64_t end = epoch_start + FRAMES_PER_SLOT * (k + 1);
        if (k >= SLOTS_PER_EPOCH - 1) end = epoch_start + FRAMES_PER_SLOT * SLOTS_PER_EPOCH;
        if (e + 1 < starts.size() && starts[e + 1] < end) end = starts[e + 1];
        if (end > to) end = to;
        std::vector<uint32_t> words;
        uint32_t other = 0;
        if (!model_record(current, uint32_t(end - current), uint32_t(k), 0, words, other)) {
            fail("statistics: frames of a discarded slot at " + std::to_string(current) + " missing");
            return;
        }
        notes.push_back("model ran the unsent slot at frame " + std::to_string(current) + " (" +
                        std::to_string(end - current) + " frames)");
        current = end;
    }
}

void Top::expect_record(uint64_t first, uint32_t slot, uint32_t epoch, uint32_t frames) {
    if (first + (frames ? frames : 1) > last_record_end) return;
    auto it = record_heads.find(uint32_t(first));
    char text[160];
    if (it == record_heads.end()) {
        auto excused = records_excused.find(first);
        if (excused != records_excused.end()) {
            notes.push_back("no record for the slot at frame " + std::to_string(first) + ", " + excused->second);
            return;
        }
        snprintf(text, sizeof text, "statistics: no record for slot %u of epoch %u at frame %llu", slot,
                 epoch, (unsigned long long)first);
        fail(text);
        return;
    }
    uint32_t head = it->second.first;
    if (((head >> 16) & 0xFF) != slot || it->second.second != epoch || (frames && (head & 0x7FF) != frames)) {
        snprintf(text, sizeof text,
                 "statistics: record at frame %llu is slot %u of epoch %u with %u frames, expected slot %u "
                 "of epoch %u with %u",
                 (unsigned long long)first, (head >> 16) & 0xFF, it->second.second, head & 0x7FF, slot, epoch,
                 frames);
        fail(text);
    }
    ++grid_checks;
}

void Top::check_slot_grid() {
    if (!stats_checked) return;
    std::vector<uint32_t> pulses = pulse_pairs();

    // First epoch after a reset, against the predicted epoch 0 at frame 0:
    // a marker in its slot 0 moves only the later slots, one elsewhere
    // starts slot 0 at its own frame and shortens the slot before it.
    for (size_t m = 0; m < pulses.size(); ++m) {
        uint32_t count = uint32_t(m + 1);
        if (!even_second(count)) continue;
        uint64_t start = uint64_t(pulses[m]) >> 11;
        if (start < FRAMES_PER_SLOT) {
            expect_record(0, 0, 0, uint32_t(start + FRAMES_PER_SLOT));
            expect_record(start + FRAMES_PER_SLOT, 1, count, FRAMES_PER_SLOT);
        } else if (start < uint64_t(FRAMES_PER_SLOT) * SLOTS_PER_EPOCH) {
            uint64_t cut = start / FRAMES_PER_SLOT;
            for (uint64_t k = 0; k < cut; ++k) expect_record(FRAMES_PER_SLOT * k, uint32_t(k), 0, FRAMES_PER_SLOT);
            if (start % FRAMES_PER_SLOT)
                expect_record(FRAMES_PER_SLOT * cut, uint32_t(cut), 0, uint32_t(start % FRAMES_PER_SLOT));
            expect_record(start, 0, count, FRAMES_PER_SLOT);
            expect_record(start + FRAMES_PER_SLOT, 1, count, FRAMES_PER_SLOT);
        }
        break;
    }
    // Later epochs sit on the grid of their own marker. A slot that the next
    // epoch's start cuts ends there, and the last slot's length is checked
    // only once that start is known.
    std::vector<std::pair<uint64_t, uint32_t>> epochs;
    for (size_t m = 0; m < pulses.size(); ++m)
        if (even_second(uint32_t(m + 1))) epochs.push_back({uint64_t(pulses[m]) >> 11, uint32_t(m + 1)});
    for (size_t e = 1; e < epochs.size(); ++e) {
        uint64_t start = epochs[e].first;
        bool known = e + 1 < epochs.size();
        uint64_t next = known ? epochs[e + 1].first : UINT64_MAX;
        for (uint32_t k = 0; k < SLOTS_PER_EPOCH; ++k) {
            uint64_t first = start + uint64_t(FRAMES_PER_SLOT) * k;
            if (first >= next) break;
            uint64_t end = k + 1 < SLOTS_PER_EPOCH ? first + FRAMES_PER_SLOT : next;
            if (end > next) end = next;
            expect_record(first, k, epochs[e].second, end == UINT64_MAX ? 0 : uint32_t(end - first));
        }
    }
}

void Top::collect_stats() {
    poll();
    while (!host.stats.empty()) {
        StatsPacket p = host.stats.front();
        host.stats.pop_front();
        if (!parts.empty()) {
            const StatsPacket &first = parts.front();
            bool same = p.header.part == parts.size() &&
                        p.header.sequence == first.header.sequence + parts.size() &&
                        p.header.pulse == first.header.pulse && p.header.pairs == first.header.pairs;
            for (int i = 0; i < 4; ++i) same = same && p.head[i] == first.head[i];
            if (!same) {
                fail("statistics part " + std::to_string(p.header.part) +
                     " does not continue its record");
                parts.clear();
            }
        }
        if (parts.empty() && p.header.part != 0) {
            fail("statistics record starts with part " + std::to_string(p.header.part));
            continue;
        }
        parts.push_back(p);
        if (parts.size() == 4) {
            std::vector<uint32_t> words(parts[0].head, parts[0].head + 4);
            for (const StatsPacket &q : parts) words.insert(words.end(), q.words.begin(), q.words.end());
            rtl_records.push_back(words);
            parts.clear();
        }
    }

    while (!rtl_records.empty()) {
        const std::vector<uint32_t> &r = rtl_records.front();
        uint32_t first = r[2], frames = r[0] & 0x7FF, slot = (r[0] >> 16) & 0xFF;
        if ((r[0] >> 24) != 0xA5) fail("statistics record without its 0xA5 mark");
        if (have_record_end && first != uint32_t(last_record_end))
            fail("statistics: record at frame " + std::to_string(first) +
                 " does not follow the previous one, which ended at " +
                 std::to_string(last_record_end));
        if (!have_record_end && records_skipped && first > last_record_end) {
            model_gap(last_record_end, first);
            records_skipped = false;
        }
        if (!stats_checked) {
            last_record_end = uint64_t(first) + frames;
            have_record_end = true;
            ++stats_records;
            rtl_records.pop_front();
            continue;
        }
        std::vector<uint32_t> m;
        uint32_t other = 0;
        if (!model_record(first, frames, slot, r[1], m, other)) {
            if (!finishing_) return;
            fail("statistics: frames of the record at frame " + std::to_string(first) +
                 " never came out of the channelizer");
            rtl_records.pop_front();
            continue;
        }
        int differences = 0;
        for (size_t w = 0; w < m.size() && w < r.size(); ++w) {
            bool ok = r[w] == m[w];
            if (w == 3)
                for (uint32_t choice : marker_choices) ok = ok || r[w] == choice;
            if (!ok && differences++ < 4) {
                char text[160];
                snprintf(text, sizeof text,
                         "statistics mismatch: record of frame %u word %zu: RTL 0x%08x model 0x%08x",
                         first, w, r[w], m[w]);
                fail(text);
            }
        }
        if (r.size() != m.size()) fail("statistics record length");
        record_heads[first] = {r[0], r[1]};
        last_record_end = uint64_t(first) + frames;
        have_record_end = true;
        ++stats_records;
        rtl_records.pop_front();
    }
}

bool Top::wait_stats_records(uint64_t count, int64_t timeout) {
    int64_t end = now() + timeout;
    while (stats_records < count && now() < end) {
        run_for(10 * FS_PER_US);
        collect_stats();
    }
    if (stats_records < count) {
        fail("only " + std::to_string(stats_records) + " statistics records checked of " +
             std::to_string(count));
        return false;
    }
    return true;
}

// REGISTER ACCESS
bool Top::wait_reply(uint32_t seq, Reply &reply, int64_t timeout) {
    int64_t end = now() + timeout;
    while (now() < end) {
        run_for(2 * FS_PER_US);
        poll();
        for (auto it = host.replies.begin(); it != host.replies.end(); ++it)
            if (it->sequence == seq && it->session == host.session) {
                reply = *it;
                host.replies.erase(it);
                return true;
            }
    }
    return false;
}

bool Top::command(const std::vector<RegOp> &ops, Reply &reply, int64_t timeout, bool drop_reply) {
    uint32_t seq = sequence++;
    host.send_command(seq, ops);
    if (drop_reply) return true;
    if (!wait_reply(seq, reply, timeout)) {
        fail("no reply to command " + std::to_string(seq));
        return false;
    }
    if (reply.ops.size() != ops.size()) {
        fail("reply to command " + std::to_string(seq) + " has " + std::to_string(reply.ops.size()) +
             " operations");
        return false;
    }
    for (size_t k = 0; k < ops.size(); ++k)
        if (reply.ops[k].addr != ops[k].addr || reply.ops[k].write != ops[k].write)
            fail("reply operation " + std::to_string(k) + " does not echo its command");
    return true;
}

bool Top::read(uint16_t addr, uint32_t &value, bool expect_ok) {
    Reply r;
    if (!command({{false, addr, 0}}, r)) return false;
    value = r.ops[0].data;
    bool ok = r.ops[0].result == 0;
    if (ok != expect_ok) {
        char text[120];
        snprintf(text, sizeof text, "read of 0x%04x returned result %d", addr, r.ops[0].result);
        fail(text);
    }
    return ok;
}

bool Top::write(uint16_t addr, uint32_t value, bool expect_ok) {
    Reply r;
    if (!command({{true, addr, value}}, r)) return false;
    bool ok = r.ops[0].result == 0;
    if (ok != expect_ok) {
        char text[120];
        snprintf(text, sizeof text, "write of 0x%04x returned result %d", addr, r.ops[0].result);
        fail(text);
    }
    return ok;
}

// Host MAC and export of statistics and status to it.
void Top::configure_host() {
    Reply r;
    uint32_t mac_high = (uint32_t(host.host_mac[0]) << 8) | host.host_mac[1];
    uint32_t mac_low = (uint32_t(host.host_mac[2]) << 24) | (uint32_t(host.host_mac[3]) << 16) |
                       (uint32_t(host.host_mac[4]) << 8) | host.host_mac[5];
    command({{true, 0x1104, mac_high}, {true, 0x1105, mac_low}, {true, 0x1108, 0x0000000C}}, r);
    for (const OpResult &o : r.ops)
        if (o.result != 0) fail("host configuration refused");
    host.export_mac = host.host_mac;
    stats_enabled = true;
}

// Names the first pulse an even UTC second, so the first epoch starts there.
void Top::set_utc_even_first_pulse() {
    Reply r;
    command({{true, 0x0044, 1}, {true, 0x0045, 1000}}, r);
    utc_accepted = r.ops.size() == 2 && r.ops[0].result == 0 && r.ops[1].result == 0;
    utc_pulse = 1;
    utc_seconds = 1000;
    if (!utc_accepted) fail("UTC setting refused");
}

int Top::finish(const std::string &summary) {
    finishing_ = true;
    collect_stats();
    check_slot_grid();
    for (const std::string &f : host.faults) fail("host: " + f);
    for (int a = 0; a < 2; ++a)
        printf("antenna %c: %llu pairs, %llu decimator outputs, %llu frames checked, %llu markers\n",
               'A' + a, (unsigned long long)chain[a].pairs, (unsigned long long)chain[a].dec_outputs,
               (unsigned long long)chain[a].frames, (unsigned long long)chain[a].markers);
    for (int a = 0; a < 2; ++a)
        if (!chain[a].marker_offsets_fs.empty()) {
            int64_t low = INT64_MAX, high = INT64_MIN;
            for (int64_t o : chain[a].marker_offsets_fs) {
                low = std::min(low, o);
                high = std::max(high, o);
            }
            printf("marker %c: first bit %.3f to %.3f ns after the 1PPS edge\n", 'A' + a, double(low) / 1e6,
                   double(high) / 1e6);
        }
    printf("status spans: %llu packets checked, %llu held over a gap, up to %u periods\n",
           (unsigned long long)span_checks, (unsigned long long)span_held, span_periods_max);
    printf("latency: decimator %lld, channelizer %lld, statistics up to %lld cycles\n",
           (long long)chain[0].dec_latency, (long long)chain[0].chan_latency, (long long)stats_latency_max);
    printf("host: %llu frames, %llu statistics records checked, %llu slot starts on the epoch grid, "
           "%llu dsp cycles, %s\n",
           (unsigned long long)host.frames, (unsigned long long)stats_records,
           (unsigned long long)grid_checks,
           (unsigned long long)dsp_cycles, now_text().c_str());
    for (const std::string &n : notes) printf("note: %s\n", n.c_str());
    if (!failures.empty()) {
        printf("FAIL %zu failures, first: %s\n", failures.size(), failures[0].c_str());
        return 1;
    }
    printf("PASS %s\n", summary.c_str());
    return 0;
}

}  // namespace tb

int main(int argc, char **argv) {
    tb::Top t(argc, argv);
    std::string scenario = t.args.text("scenario", "tones_bursts");
    return tb::run_scenario(t, scenario);
}
