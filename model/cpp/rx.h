#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "ais_tx.h"
#include "gen/rx_tables.h"
#include "osier_model.h"

namespace osier {
namespace rx {

// The receive side of "Unit interfaces and arithmetic" to the bit. Frame
// numbers are kept as 64-bit counts inside the model and cut to the width of
// each field where the RTL has one (24-bit tags, 16-bit job starts).

constexpr int ENTRIES = 16;
constexpr int RING_FRAMES = 1024;
constexpr int READABLE_FRAMES = 1008;
constexpr uint32_t TAG_MASK = 0xFFFFFF;
constexpr int PATHS = 3;
constexpr int CONTEXTS_PER_ENGINE = 16;
constexpr int PENDING_JOBS = 32;
constexpr int JOB_FIFO_DEPTH = 32;

constexpr int SHIFT_DOWN = 15;
constexpr int SHIFT_MARK = 14;

int msb(uint64_t v);                       // -1 for 0

// MAP

enum EntryType { TYPE_OFF = 0, TYPE_AIS = 1, TYPE_IQ = 2 };

struct MapEntry {
    int type = TYPE_OFF;
    int group = 0;       // further entries of an IQ group
    int bin = 0;

    uint32_t value() const { return (uint32_t(type & 3) << 12) | (uint32_t(group & 3) << 10) | uint32_t(bin & 511); }
    static MapEntry from(uint32_t value);
    bool operator==(const MapEntry& o) const { return value() == o.value(); }
};

using Map = std::array<MapEntry, ENTRIES>;

struct Group {
    int head = 0;
    int type = TYPE_OFF;
    int size = 1;        // entries head .. head + size - 1
};

// Groups in head order; entry_group[e] is the group index or -1.
std::vector<Group> map_groups(const Map& map, std::array<int, ENTRIES>* entry_group = nullptr);

// RING WORDS

struct RingWord {
    int s = SHIFT_DOWN;
    int i = 0;
    int q = 0;

    uint64_t bits() const { return (uint64_t(s & 15) << 32) | (uint64_t(uint16_t(i)) << 16) | uint16_t(q); }
    static RingWord from(uint64_t bits);
};

// Shift code and mantissas of a channel sample (s = 0..6).
RingWord ring_word(const Cplx& c);

// 32 rings of 1,024 frames as the det side reads them.
class Rings {
public:
    Rings();
    void clear();
    void store(int antenna, int entry, uint64_t frame, const RingWord& word);
    const RingWord& word(int antenna, int entry, uint64_t frame) const {
        return words_[antenna][(size_t(entry) << 10) | size_t(frame & (RING_FRAMES - 1))];
    }

    // Frames 0 .. written - 1 have been stored, so ring_frame = written mod 2^24.
    uint64_t written = 0;
    bool ok = true;      // ring_ok: false after a reset until ring_frame has reached 1,008
    bool readable(uint64_t frame) const {
        return ok && frame < written && written - 1 - frame < uint64_t(READABLE_FRAMES);
    }
    uint32_t ring_frame() const { return uint32_t(written & TAG_MASK); }

private:
    std::vector<RingWord> words_[2];
};

// PULSE RECORDS AND TIME STAMPS

struct PulseRecord {
    uint32_t pulse = 0;
    uint32_t marker = 0;     // m_P
    bool hold = true;
};

constexpr int PULSE_RECORDS = 16;

// The records det_clk keeps, newest first. newest, older and older_valid
// mirror the first two for the ports that carry only those.
struct PulseState {
    PulseRecord newest;      // {0, 0, 1} after a dsp reset
    PulseRecord older;
    bool older_valid = false;
    std::vector<PulseRecord> records{PulseRecord()};

    // A record with the newest's pulse count replaces it.
    void push(const PulseRecord& r) {
        if (r.pulse == records.front().pulse)
            records.front() = r;
        else
            records.insert(records.begin(), r);
        if (records.size() > size_t(PULSE_RECORDS)) records.pop_back();
        newest = records[0];
        older_valid = records.size() > 1;
        if (older_valid) older = records[1];
    }
};

struct Stamp {
    uint32_t pulse = 0;
    uint32_t pair = 0;
    int fraction = 0;
    bool hold = false;
};

// x = 24 F + r in 1/24 of a frame
Stamp stamp(const PulseState& pulses, uint64_t x);

// JOB RECORDS

enum JobKind { JOB_AIS = 1, JOB_IQ = 2, JOB_END = 3 };

struct JobRecord {
    int entry = 0;           // group head
    int kind = JOB_AIS;
    int antennas = 0;        // bit 0 A, bit 1 B
    uint32_t start = 0;      // low 16 bits of the start (or fall) frame
    int size_less_one = 0;
    bool peak = false;
    uint16_t floor_b = 0;    // f16(H >> 3) of the head entry, antenna B
    uint16_t floor_a = 0;

    uint64_t word() const;
    static JobRecord from(uint64_t word);
};

// The 24-bit frame at or before ring_frame - 1 whose low 16 bits are start16.
uint32_t rebuild_start(uint32_t ring_frame, uint32_t start16);

// ENGINE

struct Scaling {
    uint64_t v = 1;          // floor value of the f16 code, 1 for 0
    int e = 0;               // even exponent, may be negative
    int m = 256;             // 128 .. 511
    int gain = 0;            // G
};

Scaling engine_scaling(uint16_t floor_code);

// Values of one context's acquisition. The grid values are per path, and
// angle and tau repeat path 0's.
struct Acquisition {
    int64_t peak = 0;        // M
    int K = 0;
    int sd = 0;
    int64_t s_re[PATHS] = {}, s_im[PATHS] = {};   // S_p before its shift
    int s_shift[PATHS] = {};
    int angle_p[PATHS] = {};        // A_p
    int tau_p[PATHS] = {};
    int angle = 0;
    int tau = 0;
    int64_t u_re[PATHS] = {}, u_im[PATHS] = {};
    int su[PATHS] = {};
    int w_re[PATHS] = {}, w_im[PATHS] = {};
    int64_t a_sum[PATHS] = {};      // A_p
    int sz[PATHS] = {};
    int S[PATHS] = {};
    Scaling scaling[2];
};

struct SymbolTrace {
    int k = 0;
    Cplx x[2];                       // A and B on path 0's grid
    Cplx x_alone[2];                 // A on path 1's grid, B on path 2's
    Cplx D[PATHS];
    int z[PATHS] = {};
    int32_t metric[PATHS][4] = {};   // M' after the step
    int decision[PATHS] = {-1, -1, -1};   // b(a_(k-14)), -1 before k = 15
    bool active[PATHS] = {};         // path still running at this step
    bool dropped[2] = {};            // antenna out of path 0 from this symbol
};

struct PathFrame {
    bool flag = false;       // start flag found
    int flag_bit = 0;        // k_f
    bool ended = false;      // path finished
    bool good = false;
    int n = 0;
    std::vector<uint8_t> bits;
    bool used[2] = {};       // antenna not dropped at the flag's symbol
    int last_step = 0;
    int end_bit = 0;         // number of the bit that ended the frame
};

// One path's bits from its decisions to a frame: flag search, unstuffing,
// end flag and the failure rules. push() returns true once the path has ended.
class Deframer {
public:
    bool push(int bit, int number);
    void stop();             // end a running path, its frame failed
    bool ended() const { return frame_.ended; }
    bool in_frame() const { return in_frame_; }
    const PathFrame& frame() const { return frame_; }
    PathFrame& frame() { return frame_; }

private:
    void finish(int n);

    uint32_t window_ = 0;            // last bits, newest in bit 0
    int seen_ = 0;                   // bits seen in the search
    bool in_frame_ = false;
    int ones_ = 0;
    bool six_ = false;
    int since_flag_ = 0;
    int number_ = 0;
    std::vector<uint8_t> collected_;
    PathFrame frame_;
};

struct MessageReport {
    int path = 0;
    bool good = false;
    int n = 0;
    std::vector<uint8_t> bits;
    uint64_t arrival = 0;    // x of the arrival, 1/24 frame
    bool used[2] = {};
    int step = 0;            // symbol step in which it was reported
};

struct EngineJob {
    int entry = 0;
    uint64_t start = 0;      // J, full frame count
    uint16_t floor_code[2] = {0, 0};
};

// Engine constants; the defaults are the committed ones. The calibration
// and the tests may run the engine with others.
struct EngineConstants {
    int c_t = rx_tables::C_T;
    int c_f = rx_tables::C_F;        // turn added to the angle before tau is cut, 1/65536
    int c_a = rx_tables::C_A;
    int r_hi = rx_tables::R_HI;
    int r_lo = rx_tables::R_LO;
};

// One context. advance() runs every step whose frames are readable and
// returns true once the context has finished (reported, no flag or cut).
class EngineContext {
public:
    explicit EngineContext(const EngineJob& job, const EngineConstants& constants = EngineConstants());

    bool advance(const Rings& rings);
    bool finished() const { return finished_; }
    bool cut() const { return cut_; }
    bool expired() const { return expired_; }   // needed a frame no longer readable
    bool no_flag() const;

    const EngineJob& job() const { return job_; }
    const Acquisition& acquisition() const { return acq_; }
    bool acquired() const { return acquired_; }
    const std::vector<SymbolTrace>& symbols() const { return trace_; }
    const PathFrame& path(int p) const { return paths_[p].deframer.frame(); }
    const std::vector<MessageReport>& reports() const { return reports_; }
    uint64_t next_frame() const { return next_frame_; }   // first frame not yet read

    // X of the end notice: the frame of t_(0,k-14) for the step k of the
    // first good report, or else for the last step, or J before step 14
    uint64_t notice_end() const;

private:
    struct Sample {
        int64_t i = 0, q = 0;
        int s = 0;
    };

    struct PathState {
        int32_t metric[4] = {0, 0, 0, 0};
        uint16_t survivor[4] = {0, 0, 0, 0};
        bool active = true;
        int previous = -1;               // last decision
        Deframer deframer;
    };

    enum Fetch { READY, WAIT, STOP };

    Fetch fetch(const Rings& rings, uint64_t last);
    bool read_frame(const Rings& rings, uint64_t frame);
    const Sample& sample(int antenna, uint64_t frame) const { return samples_[antenna][frame - first_frame_]; }
    Cplx symbol_sample(int antenna, int path, int k) const;
    void symbol_position(int path, int k, uint64_t* n, int* r) const;
    uint64_t last_frame(int k) const;
    uint64_t decided_frame(int k) const;
    void acquire_timing();
    void symbol_products(int k, SymbolTrace* t);
    void acquire_paths();
    void step(int k);
    void add_report(int p, int k);
    void final_report();

    EngineJob job_;
    EngineConstants constants_;
    uint64_t n0_;
    uint64_t first_frame_;
    uint64_t next_frame_;
    std::vector<Sample> samples_[2];
    Acquisition acq_;
    bool acquired_ = false;
    bool timed_ = false;
    int next_step_ = 1;
    Cplx previous_x_[PATHS][2];          // x[k-1] per grid and antenna
    bool dropped_[2] = {false, false};
    std::vector<SymbolTrace> trace_;
    PathState paths_[PATHS];
    bool good_reported_ = false;
    uint64_t good_end_ = 0;              // decided_frame of the first good report's step
    int last_step_ = 0;                  // highest k for which step(k) ran
    int deadline_bit_ = 0;
    bool finished_ = false;
    bool cut_ = false;
    bool expired_ = false;
    std::vector<MessageReport> reports_;
};

// ISO/IEC 3309 register over n bits, preset to ones
unsigned crc16_bits(const std::vector<uint8_t>& bits, int n);

// The context's job from an AIS job record, its start rebuilt against the
// rings' ring_frame as the scheduler does.
EngineJob engine_job(const JobRecord& record, const Rings& rings);

// EXPORT PACKETS

// Packet as the export queue holds it: descriptor first.
using Packet = std::vector<uint32_t>;

Packet message_packet(const MessageReport& report, int entry, int bin, const Stamp& arrival);

// A finished context's message packets in report order
std::vector<Packet> context_packets(const EngineContext& context, const PulseState& pulses, int bin);

struct IqBlock {
    int flags = 0;           // bit 0 first, 1 last, 2 holdover, 3 A up, 4 B up, 5 cut
    int entry = 0;
    int bin = 0;
    int burst = 0;
    int index = 0;
    Stamp first;
    int exponent[2] = {0, 0};
    std::vector<RingWord> words[2];   // per antenna, frames in order
};

Packet iq_packet(const IqBlock& block);

// Exponent of one antenna over a packet's ring words
int iq_exponent(const std::vector<RingWord>& words);
int iq_value(const RingWord& word, int exponent, bool quadrature);

// RING WRITER AND BURST DETECTOR

struct RxSettings {
    Map map{};
    uint32_t energy_threshold = 0x2000;
    uint32_t correlation_threshold = 0x0078;
    EngineConstants constants;
};

// One ring word as the writer presents it, with the channel sample behind it
struct WordOut {
    int entry = 0;
    int antenna = 0;
    uint64_t frame = 0;
    RingWord word;
    Cplx sample;
};

// Streams are s = 2 * entry + antenna, in the writer's order.
// End notice of an AIS job, low 16 bits of its frames
struct EndNotice {
    int head = 0;
    uint16_t start = 0;
    uint16_t end = 0;
};

class BurstDetector {
public:
    void reset();

    // Keeps a notice for its head until the group's step of the next frame.
    void notice(const EndNotice& n);
    void set_thresholds(uint32_t energy, uint32_t correlation) {
        energy_threshold_ = energy & 0xFFFF;
        correlation_threshold_ = correlation & 0xFF;
    }

    // Frame g: its 32 words in order, the map in force, and whether a slot
    // starts at g. Returns the job records written in this frame. The map
    // marks of the frame are taken from words with s = 14 unless given.
    std::vector<uint64_t> frame(uint64_t g, const std::vector<WordOut>& words, const Map& map, bool slot_start,
                                const bool up[2], const bool* marks = nullptr);

    uint64_t floor(int entry, int antenna) const { return streams_[2 * entry + antenna].floor; }
    bool floor_set(int entry, int antenna) const { return streams_[2 * entry + antenna].floor_set; }
    bool enabled(int antenna) const { return antennas_[antenna].enabled; }
    int correlation(int entry, int antenna) const { return streams_[2 * entry + antenna].corr[0]; }
    uint64_t energy(int entry, int antenna) const { return streams_[2 * entry + antenna].energy; }
    bool high(int head, int antenna) const { return groups_[head].high[antenna]; }

private:
    struct Stream {
        std::array<uint64_t, 8> power{};    // p of frames g-7 .. g by g mod 8
        uint64_t energy = 0;                 // E[g]
        int clean = 0;                       // words with s < 14 in a row, up to 8
        uint64_t least[2] = {0, 0};          // least clean E of the period, frames 7 and 15 mod 16
        bool least_set[2] = {false, false};
        uint64_t floor = 0;                  // H, an eight-frame sum
        bool floor_set = false;
        std::array<RingWord, 6> words{};     // frames g-5 .. g by g mod 6
        std::array<int8_t, 167> signs{};     // c of frames g-166 .. g by g mod 167
        int corr[3] = {0, 0, 0};             // corr[g], corr[g-1], corr[g-2]
        int64_t last_peak = -1000;
    };

    struct Antenna {
        bool enabled = false;
        bool waiting = true;                 // came back, no whole slot up yet
        bool slot_up = false;                // up on every frame of the slot so far
        bool period_up = true;               // up on every frame of the floor period so far
    };

    struct GroupState {
        bool high[2] = {false, false};
        bool open = false;                   // job opened and not yet written
        uint64_t opened = 0;
        bool ever_opened = false;
        bool low_since_open[2] = {false, false};   // low on that antenna in a frame after the opening
        bool been_high = false;              // high on either antenna in a frame since the opening
        bool been_quiet[2] = {false, false}; // 32 frames in a row below the fall threshold, never high
        int low_run[2] = {0, 0};             // frames in a row below on that antenna since then
        uint64_t start = 0;
        int antennas = 0;
        bool peak = false;
        int size = 1;
        int type = TYPE_OFF;
        bool iq_running = false;             // type 2 job written, no end yet
        bool end_waiting = false;            // fall seen before its job was written
        uint64_t end_frame = 0;
        bool ended = false;                  // end frame X of the latest job held
        uint16_t end_mark = 0;               // X
        bool kept = false;                   // a peak kept from opening a job by the hold-off
        int64_t kept_start = 0;
        int kept_antennas = 0;
    };

    void close_slot();
    void close_period();
    uint64_t job_word(int head, const GroupState& g, int kind, uint64_t frame) const;

    std::array<Stream, 2 * ENTRIES> streams_{};
    Antenna antennas_[2];
    std::array<GroupState, ENTRIES> groups_{};
    std::array<EndNotice, ENTRIES> notices_{};
    std::array<bool, ENTRIES> notice_kept_{};
    bool started_ = false;
    bool anchored_ = false;                  // first up frame seen
    uint64_t anchor_ = 0;                    // where the first floor period starts
    uint32_t energy_threshold_ = 0x2000;
    uint32_t correlation_threshold_ = 0x0078;
};

// RECEIVE CHAIN

struct ExportPacket {
    uint64_t frame = 0;      // frame boundary at which it was written
    int writer = 0;          // 0 and 1 engines, 2 IQ exporter
    Packet words;
};

struct ContextRecord {
    int engine = 0;
    uint64_t assigned = 0;   // frame boundary of the assignment
    uint64_t finished = 0;
    EngineJob job;
    JobRecord record;
    bool acquired = false;
    Acquisition acquisition;
    std::vector<SymbolTrace> symbols;
    std::vector<MessageReport> reports;
    PathFrame paths[PATHS];
    bool cut = false;
    bool expired = false;
    bool no_flag = false;
};

struct Counters {
    uint32_t job_fifo_drops = 0;
    uint32_t dropped_jobs = 0;
    uint32_t jobs = 0;
    uint32_t frames_good = 0;
    uint32_t frames_failed = 0;
    uint32_t cut_jobs = 0;
    uint32_t no_flag = 0;
    uint32_t iq_jobs = 0;
    int busy[2] = {0, 0};
    int most_busy[2] = {0, 0};
};

// The receive side from the channelizer streams to the export queue, one
// frame at a time from a dsp reset at frame 0. Engines are taken to keep up
// with the rings, so a context finishes in the frame in which its last frame
// becomes readable. No frame is readable before frame 1,007 is written.
class RxChain {
public:
    explicit RxChain(const RxSettings& settings);

    // Host write of MAP[entry]; the dsp copy changes before the next frame.
    void write_map(int entry, uint32_t value);
    void write_thresholds(uint32_t energy, uint32_t correlation);
    void pulse(const PulseRecord& record) { pulses_.push(record); }

    // Channel samples of frame g of both antennas (bin order) and their up flags
    void push_frame(uint64_t g, const Cplx* bins_a, bool up_a, const Cplx* bins_b, bool up_b, bool slot_start);

    std::vector<ExportPacket> take_packets();
    std::vector<ContextRecord> take_contexts();
    const std::vector<WordOut>& last_words() const { return words_; }
    const std::vector<uint64_t>& last_jobs() const { return jobs_written_; }
    const std::vector<EndNotice>& last_notices() const { return notices_taken_; }   // handed to the detector in this frame
    const Counters& counters() const { return counters_; }
    const BurstDetector& detector() const { return detector_; }
    const Map& map() const { return dsp_map_; }
    const Rings& rings() const { return rings_; }
    bool keep_traces = false;

private:
    struct Context {
        bool busy = false;
        std::unique_ptr<EngineContext> engine;
        size_t reported = 0;          // reports already written as packets
        bool noticed = false;         // end notice given
        ContextRecord record;
    };

    struct PendingJob {
        JobRecord record;
        uint32_t start = 0;       // rebuilt 24-bit start
    };

    struct IqJob {
        JobRecord record;
        uint64_t start = 0;
        uint64_t end = 0;         // last frame to copy
        bool end_known = false;
        bool started = false;
        uint64_t next = 0;        // next frame to copy
        int index = 0;
        int burst = 0;
    };

    void run_contexts();
    void schedule();
    void emit_reports(int engine, Context& context);
    void finish_context(int engine, Context& context);
    void notice(int head, uint32_t start, uint64_t end);
    void run_exporter();
    uint64_t full_frame(uint32_t tag) const;

    RxSettings settings_;
    Map dsp_map_;
    Map det_map_;
    std::array<bool, ENTRIES> mark_{};
    Rings rings_;
    BurstDetector detector_;
    std::deque<uint64_t> job_fifo_;
    std::deque<PendingJob> pending_;
    std::vector<Context> contexts_[2];
    std::array<std::deque<IqJob>, ENTRIES> iq_jobs_;
    PulseState pulses_;
    Counters counters_;
    std::vector<WordOut> words_;
    std::vector<uint64_t> jobs_written_;
    std::vector<EndNotice> notices_;          // made in this frame
    std::vector<EndNotice> notices_taken_;
    std::vector<ExportPacket> packets_;
    std::vector<ContextRecord> finished_;
    uint64_t frame_ = 0;
    uint32_t burst_count_ = 0;
};

// SCENES

// Channel frames of both antennas of a scene from pair 0, each antenna's
// chain on its own thread when threads is 2.
class SceneFrames {
public:
    SceneFrames(const Scene& scene, int threads = 2);
    ~SceneFrames();

    // Frame g of both antennas, g counting from 0 on each call
    const Frame& next(int antenna);
    void advance();
    uint64_t frame() const { return next_frame_; }

private:
    void fill(uint64_t first, int count);

    Renderer renderer_;
    int threads_;
    Ddc ddc_[2];
    Channelizer channelizer_[2];
    std::vector<Frame> block_[2];
    uint64_t block_first_ = 0;
    uint64_t next_frame_ = 0;
};

// The first frame whose inputs all follow pair 0, so earlier frames are down.
constexpr uint64_t FIRST_UP_FRAME = 15;

// Slot starts of the time base. Epochs start at frame 0 and at the markers of
// even pulses. A marker in slot 0 of its epoch moves the slots after it, and
// one anywhere else starts slot 0 at its own frame.
class SlotGrid {
public:
    SlotGrid(const EpochPlan& plan, std::vector<uint64_t> even_marker_frames = {});
    bool starts(uint64_t g);        // called for every frame in order

private:
    uint64_t next_start() const;

    EpochPlan plan_;
    std::vector<uint64_t> markers_;
    size_t next_marker_ = 0;
    uint64_t anchor_ = 0;
    uint32_t slot_ = 0;
};

}  // namespace rx
}  // namespace osier
