#pragma once
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "adc.h"
#include "args.h"
#include "host_model.h"
#include "kernel.h"
#include "osier_model.h"
#include "verilated.h"

namespace tb {

constexpr int64_t FS_PER_NS = 1000000;
constexpr int64_t FS_PER_US = 1000 * FS_PER_NS;
constexpr int64_t PAIR_FS_NUM = 9765625;           // one pair, 9.765625 ns
constexpr uint64_t PPS_PAIRS = 196608;              // SIM_SHORT 1PPS period
constexpr int64_t PPS_FS = int64_t(PPS_PAIRS) * PAIR_FS_NUM;
constexpr int FRAMES_PER_SLOT = 64;                 // SIM_SHORT
constexpr int SLOTS_PER_EPOCH = 3;

// One antenna's chain checked against the bit-exact model: the capture
// stream against the samples driven on its pins, the decimator against the
// model fed from the capture stream, and the channelizer against the model
// fed from the decimator stream.
struct ChainCheck {
    int antenna = 0;
    AdcDriver *adc = nullptr;

    osier::Ddc ddc;
    osier::Channelizer channelizer;
    std::deque<osier::DecSample> dec_expected;
    struct FrameExpected {
        osier::Frame frame;
        bool up;
    };
    std::deque<FrameExpected> frames_expected;
    std::deque<FrameExpected> frames_done;    // frames whose words all matched, for statistics
    int position = 0;
    bool frame_clean = true;

    int64_t next_sample = -1;      // index in adc->sent of the next s0
    uint32_t last_pair = 0;
    bool have_pair = false;
    int64_t strobes = -1, last_down_n = -1;   // decimator strobes since the restart
    uint64_t pairs = 0, dec_outputs = 0, chan_words = 0, frames = 0, markers = 0;
    std::vector<int64_t> marker_offsets_fs;      // pin time of the marked pair less the 1PPS edge
    std::vector<uint32_t> marker_pairs;          // pair number of each marker
    int bias = 0;                                // deliberate model error, negative check
    std::vector<uint64_t> pair_cycle = std::vector<uint64_t>(65536, 0);   // cycle of each pair at the trim input
    std::vector<uint64_t> last_bin_cycle = std::vector<uint64_t>(256, 0); // by frame, low 8 bits
    int64_t dec_latency = -1, chan_latency = -1;

    void restart();
};

// A message or IQ packet as it left on the wire: the words of the export
// stream after the descriptor (pulse, pair, then the body), big-endian.
struct ExportPacket {
    uint8_t kind = 0;
    uint32_t sequence = 0;
    int64_t time = 0;
    std::vector<uint32_t> words;
};

class Top {
public:
    Top(int argc, char **argv);
    ~Top();

    Args args;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vtb_top> top;
    std::unique_ptr<Kernel> kernel;
    std::unique_ptr<Clock> ref_clock, clock25, rx_clock;
    std::unique_ptr<AdcDriver> adc[2];
    SignalSource source[2];
    ChainCheck chain[2];
    HostModel host;

    // 1PPS
    int64_t pps_first = 0;
    bool pps_running = true;
    std::vector<int64_t> pps_edges;
    int64_t pps_next = 0;

    // checks
    std::vector<std::string> failures;
    std::vector<std::string> notes;
    void fail(const std::string &text);
    std::string now_text() const;
    uint64_t dsp_cycles = 0;
    bool check_chains = true;
    bool rx_running = true;
    uint8_t late_pairs[2] = {0, 0};         // pairs whose data the board delays by one sample
    int64_t pin_lag_fs[2] = {0, 0};         // pin time of the captured samples after that delay

    // statistics scoreboard
    osier::Stats stats_model;
    uint64_t stats_records = 0, grid_checks = 0;
    std::deque<std::vector<uint32_t>> rtl_records;                  // assembled from packets
    std::map<uint32_t, std::pair<uint32_t, uint32_t>> record_heads;  // first frame: word 0, epoch
    std::vector<StatsPacket> parts;
    uint64_t last_record_end = 0;
    bool have_record_end = false;
    bool stats_enabled = false;
    bool utc_accepted = false;
    uint32_t utc_pulse = 0, utc_seconds = 0;
    bool model_record(uint64_t first, uint32_t frames, uint32_t slot, uint32_t epoch,
                      std::vector<uint32_t> &words, uint32_t &other_marker_pairs);
    void check_slot_grid();
    void expect_record(uint64_t first, uint32_t slot, uint32_t epoch, uint32_t frames);
    std::vector<uint32_t> pulse_pairs() const;
    bool even_second(uint32_t count) const;
    void model_gap(uint64_t from, uint64_t to);
    bool records_skipped = false;    // records were held back on purpose
    std::map<uint64_t, std::string> records_excused;   // first frame of a slot whose record may be lost, and why
    std::vector<uint32_t> marker_choices;
    void collect_stats();

    // ADC SPI ends: register files and the transfers seen
    struct SpiTransfer {
        int chip;
        bool read;
        uint16_t addr;
        uint8_t data;
    };
    uint8_t adc_registers[2][8192] = {};
    std::vector<SpiTransfer> spi_log;

    // register bus, seen from the top level
    struct BusAccess {
        uint16_t addr;
        uint64_t request_cycle, ack_cycle;
        bool err;
        bool dsp_in_reset, det_in_reset;
    };
    std::vector<BusAccess> bus_log;
    uint64_t release_cycle[4] = {0, 0, 0, 0};   // adc_a, adc_b, dsp, det leave reset or loss
    std::vector<uint64_t> tx_release_cycles, rx_release_cycles;   // eth domains seen out of reset
    std::vector<uint64_t> eth_requests;        // cycles of requests into the eth_tx bridge
    std::function<void(uint16_t)> on_bus_request;
    std::vector<std::pair<int64_t, StatusPacket>> status_seen;
    void poll();
    void check_span(const StatusPacket &s);
    uint64_t span_checks = 0, span_held = 0;
    uint32_t span_periods_max = 0;

    // message and IQ packets from the wire, in order of arrival
    std::deque<ExportPacket> messages, iq_packets;
    std::vector<ExportPacket> message_log, iq_log;
    uint64_t message_count = 0, iq_count = 0;

    // hooks of the receive-side scoreboard: every evaluation, every dsp_clk
    // edge, a dsp datapath reset, and each frame of an antenna that matched
    std::function<void()> settle_hook, dsp_edge_hook, dsp_reset_hook;
    std::function<void(int, const ChainCheck::FrameExpected &)> frame_hook;
    int64_t pps_period_fs = PPS_FS;
    bool stats_latency_checked = true;   // off while a scenario holds the statistics export back
    bool stats_checked = true;           // off at the real slot length, which the record model does not plan

    // running
    void start();
    void run_for(int64_t fs);
    void run_until(int64_t fs);
    int64_t now() const { return kernel->now(); }

    // register commands: send and wait for the reply
    uint32_t sequence = 1;
    bool command(const std::vector<RegOp> &ops, Reply &reply, int64_t timeout = 200 * FS_PER_US,
                 bool drop_reply = false);
    bool read(uint16_t addr, uint32_t &value, bool expect_ok = true);
    bool write(uint16_t addr, uint32_t value, bool expect_ok = true);
    bool wait_reply(uint32_t seq, Reply &reply, int64_t timeout);

    // scenario steps
    void configure_host();
    void set_utc_even_first_pulse();
    bool wait_stats_records(uint64_t count, int64_t timeout);
    int finish(const std::string &summary);

private:
    void settle();
    void on_dsp_edge();
    void chain_edge(ChainCheck &c, uint32_t pair, uint32_t s0, uint32_t s1, bool pps, bool up,
                    bool dec_valid, bool dec_up, uint32_t dec_i, uint32_t dec_q, uint32_t dec_index,
                    bool chan_valid, bool chan_first, bool chan_up, uint32_t bin, uint32_t chan_i,
                    uint32_t chan_q, uint32_t chan_frame);
    void pps_edge();
    void take_export_frames();
    void spi_settle();
    bool spi_active_ = false, last_sclk_ = false;
    int spi_chip_ = 0, spi_bits_ = 0, spi_sent_ = 0;
    uint32_t spi_instruction_ = 0, spi_data_ = 0;
    struct PairDelay {
        bool dco = false;
        uint8_t history[2] = {0, 0};
        uint8_t driven = 0;
    };
    PairDelay pair_delay_[2];
    bool last_dsp_clk_ = false, last_txc_ = false, finishing_ = false;
    uint32_t last_pair_count_ = 0;
    uint32_t last_domain_down_ = 0xF;
    bool last_tx_down_ = true, last_rx_down_ = true;
    int record_word_ = 0;
    uint64_t record_start_cycle_ = 0;
    uint32_t record_head_ = 0;
    bool record_offered_ = false;
public:
    int64_t stats_latency_max = -1;
private:
};

int run_scenario(Top &t, const std::string &name);

// RECEIVE-SIDE SCENARIOS
int rx_single(Top &t);
int rx_collisions(Top &t);
int rx3_two_sector(Top &t);
int dr8_vde_group(Top &t);
int rx_asm_iq(Top &t);
int rx_lost_a(Top &t);
int dr7_rejoin(Top &t);
int dr3_job_fifo(Top &t);
int rx4_map_change(Top &t);
int rx5_threshold_copy(Top &t);
int rx_export_hold(Top &t);
int rx2_arrival(Top &t);
int rx2_arrival_ppm(Top &t);

// FULL-LENGTH SCENARIOS
int full_rates(Top &t);
int full_load(Top &t);
int full_mixed(Top &t);
int full_export_worst(Top &t);
int full_failover_a(Top &t);
int full_failover_b(Top &t);
int full_pps(Top &t);

}  // namespace tb
