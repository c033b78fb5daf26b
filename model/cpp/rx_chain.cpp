#include <algorithm>

#include "rx.h"

namespace osier {
namespace rx {

namespace {

constexpr int IQ_BLOCK = 232;
constexpr int IQ_LONGEST = 6666;       // E is at most J + 6666
constexpr int IQ_LAG = 32;
constexpr int START_AGE = 850;         // a pending job this old is dropped

}  // namespace

RxChain::RxChain(const RxSettings& settings) : settings_(settings), dsp_map_(settings.map), det_map_(settings.map) {
    detector_.reset();
    detector_.set_thresholds(settings.energy_threshold, settings.correlation_threshold);
    for (auto& engine : contexts_) engine.resize(CONTEXTS_PER_ENGINE);
}

void RxChain::write_map(int entry, uint32_t value) { det_map_[size_t(entry)] = MapEntry::from(value); }

void RxChain::write_thresholds(uint32_t energy, uint32_t correlation) {
    settings_.energy_threshold = energy;
    settings_.correlation_threshold = correlation;
    detector_.set_thresholds(energy, correlation);
}

uint64_t RxChain::full_frame(uint32_t tag) const {
    const uint64_t newest = rings_.written - 1;
    return newest - ((newest - tag) & TAG_MASK);
}

void RxChain::push_frame(uint64_t g, const Cplx* bins_a, bool up_a, const Cplx* bins_b, bool up_b, bool slot_start) {
    frame_ = g;

    // MAP COPY
    for (int e = 0; e < ENTRIES; ++e)
        if (!(dsp_map_[size_t(e)] == det_map_[size_t(e)])) {
            dsp_map_[size_t(e)] = det_map_[size_t(e)];
            mark_[size_t(e)] = true;
        }

    // RING WRITER
    bool marked[ENTRIES];
    for (int e = 0; e < ENTRIES; ++e) marked[e] = mark_[size_t(e)];
    const Cplx* bins[2] = {bins_a, bins_b};
    const bool up[2] = {up_a, up_b};
    words_.clear();
    for (int e = 0; e < ENTRIES; ++e) {
        for (int a = 0; a < 2; ++a) {
            WordOut w;
            w.entry = e;
            w.antenna = a;
            w.frame = g;
            w.sample = bins[a][dsp_map_[size_t(e)].bin];
            if (!up[a])
                w.word = RingWord{SHIFT_DOWN, 0, 0};
            else if (mark_[size_t(e)])
                w.word = RingWord{SHIFT_MARK, 0, 0};
            else
                w.word = ring_word(w.sample);
            rings_.store(a, e, g, w.word);
            words_.push_back(w);
        }
        mark_[size_t(e)] = false;
    }
    rings_.written = g + 1;
    rings_.ok = rings_.written >= uint64_t(READABLE_FRAMES);

    // BURST DETECTOR AND JOB FIFO
    // End notices of the frame before reach the detector ahead of this frame.
    notices_taken_.swap(notices_);
    notices_.clear();
    for (const EndNotice& n : notices_taken_) detector_.notice(n);
    jobs_written_ = detector_.frame(g, words_, dsp_map_, slot_start, up, marked);
    for (uint64_t job : jobs_written_) {
        if (job_fifo_.size() >= JOB_FIFO_DEPTH)
            ++counters_.job_fifo_drops;
        else
            job_fifo_.push_back(job);
    }

    // SCHEDULER INPUT
    while (!job_fifo_.empty()) {
        const JobRecord r = JobRecord::from(job_fifo_.front());
        const uint32_t start = rebuild_start(rings_.ring_frame(), r.start);
        if (r.kind == JOB_AIS) {
            if (pending_.size() >= PENDING_JOBS) {
                ++counters_.dropped_jobs;
                notice(r.entry, r.start, r.start);
            } else
                pending_.push_back(PendingJob{r, start});
        } else if (r.kind == JOB_IQ) {
            IqJob job;
            job.record = r;
            job.start = full_frame(start);
            iq_jobs_[size_t(r.entry)].push_back(job);
        } else if (r.kind == JOB_END) {
            for (IqJob& job : iq_jobs_[size_t(r.entry)])
                if (!job.end_known) {
                    job.end = full_frame(start);
                    job.end_known = true;
                    break;
                }
        }
        job_fifo_.pop_front();
    }

    run_contexts();
    schedule();
    run_exporter();
}

// CONTEXTS

void RxChain::notice(int head, uint32_t start, uint64_t end) {
    EndNotice n;
    n.head = head;
    n.start = uint16_t(start);
    n.end = uint16_t(end);
    notices_.push_back(n);
}

// Message packets of the reports made since the last call, stamped now. The
// first good one carries the context's end notice.
void RxChain::emit_reports(int engine, Context& context) {
    EngineContext& ctx = *context.engine;
    const int entry = ctx.job().entry;
    for (; context.reported < ctx.reports().size(); ++context.reported) {
        const MessageReport& r = ctx.reports()[context.reported];
        ExportPacket packet;
        packet.frame = frame_;
        packet.writer = engine;
        packet.words = message_packet(r, entry, det_map_[size_t(entry)].bin, stamp(pulses_, r.arrival));
        packets_.push_back(packet);
        ++(r.good ? counters_.frames_good : counters_.frames_failed);
        if (r.good && !context.noticed) {
            notice(entry, uint32_t(ctx.job().start), ctx.notice_end());
            context.noticed = true;
        }
    }
}

void RxChain::finish_context(int engine, Context& context) {
    EngineContext& ctx = *context.engine;
    emit_reports(engine, context);
    if (!context.noticed) notice(ctx.job().entry, uint32_t(ctx.job().start), ctx.notice_end());
    if (ctx.cut()) ++counters_.cut_jobs;
    if (ctx.expired()) ++counters_.dropped_jobs;
    if (ctx.no_flag()) ++counters_.no_flag;

    if (keep_traces) {
        ContextRecord& rec = context.record;
        rec.finished = frame_;
        rec.acquired = ctx.acquired();
        rec.acquisition = ctx.acquisition();
        rec.symbols = ctx.symbols();
        rec.reports = ctx.reports();
        for (int p = 0; p < PATHS; ++p) rec.paths[p] = ctx.path(p);
        rec.cut = ctx.cut();
        rec.expired = ctx.expired();
        rec.no_flag = ctx.no_flag();
        finished_.push_back(rec);
    }
    context.engine.reset();
    context.busy = false;
    --counters_.busy[engine];
}

void RxChain::run_contexts() {
    for (int engine = 0; engine < 2; ++engine)
        for (Context& context : contexts_[engine]) {
            if (!context.busy) continue;
            if (context.engine->advance(rings_))
                finish_context(engine, context);
            else
                emit_reports(engine, context);
        }
}

void RxChain::schedule() {
    while (!pending_.empty()) {
        if (counters_.busy[0] >= CONTEXTS_PER_ENGINE && counters_.busy[1] >= CONTEXTS_PER_ENGINE) return;
        const PendingJob job = pending_.front();
        pending_.pop_front();
        const uint64_t start = full_frame(job.start);
        if (!rings_.ok || ((rings_.written - 1 - start) & TAG_MASK) >= uint64_t(START_AGE)) {
            ++counters_.dropped_jobs;
            notice(job.record.entry, job.record.start, job.record.start);
            continue;
        }
        const int engine = counters_.busy[0] <= counters_.busy[1] ? 0 : 1;
        Context* free = nullptr;
        for (Context& c : contexts_[engine])
            if (!c.busy) {
                free = &c;
                break;
            }
        EngineJob ej;
        ej.entry = job.record.entry;
        ej.start = start;
        ej.floor_code[0] = job.record.floor_a;
        ej.floor_code[1] = job.record.floor_b;
        free->busy = true;
        free->reported = 0;
        free->noticed = false;
        free->engine = std::make_unique<EngineContext>(ej, settings_.constants);
        free->record = ContextRecord();
        free->record.engine = engine;
        free->record.assigned = frame_;
        free->record.job = ej;
        free->record.record = job.record;
        ++counters_.jobs;
        ++counters_.busy[engine];
        counters_.most_busy[engine] = std::max(counters_.most_busy[engine], counters_.busy[engine]);
        if (free->engine->advance(rings_))
            finish_context(engine, *free);
        else
            emit_reports(engine, *free);
    }
}

// IQ EXPORTER

void RxChain::run_exporter() {
    // while ring_ok is 0 waiting jobs are discarded, uncounted
    if (!rings_.ok) {
        for (auto& queue : iq_jobs_) queue.clear();
        return;
    }
    const uint64_t available = rings_.written - 1 - IQ_LAG;
    for (int head = 0; head < ENTRIES; ++head) {
        auto& queue = iq_jobs_[size_t(head)];
        while (!queue.empty()) {
            IqJob& job = queue.front();
            const int size = job.record.size_less_one + 1;
            if (!job.started) {
                if (!rings_.readable(job.start)) {
                    ++counters_.dropped_jobs;
                    queue.pop_front();
                    continue;
                }
                job.started = true;
                job.next = job.start;
                job.burst = int(burst_count_++ & 0xFFFF);
                ++counters_.iq_jobs;
            }

            // one block at a time while its frames, and the frame after it, are in
            bool ended = false;
            while (!ended) {
                const uint64_t limit = job.end_known ? std::min(job.end, job.start + IQ_LONGEST) : job.start + IQ_LONGEST;
                uint64_t last = std::min(job.next + IQ_BLOCK - 1, limit);
                const bool at_limit = last == limit;
                if (last + (at_limit ? 0 : 1) > available) break;

                // a map mark ends the burst before the marked frame
                bool cut = false;
                for (uint64_t f = job.next; f <= last + (at_limit ? 0 : 1) && !cut; ++f)
                    for (int e = head; e < head + size && !cut; ++e)
                        for (int a = 0; a < 2; ++a)
                            if (rings_.word(a, e, f).s == SHIFT_MARK) {
                                cut = true;
                                last = f - 1;
                                break;
                            }
                if (cut && last + 1 == job.next) {
                    // the mark sits on the first frame of a block
                    ended = true;
                    ++counters_.cut_jobs;
                    break;
                }
                const bool final_block = cut || at_limit;
                const Stamp first = stamp(pulses_, 24 * job.next);
                for (int e = head; e < head + size; ++e) {
                    IqBlock block;
                    block.entry = e;
                    block.bin = det_map_[size_t(e)].bin;
                    block.burst = job.burst;
                    block.index = job.index;
                    block.first = first;
                    bool up[2] = {true, true};
                    for (uint64_t f = job.next; f <= last; ++f)
                        for (int a = 0; a < 2; ++a) {
                            const RingWord& w = rings_.word(a, e, f);
                            block.words[a].push_back(w);
                            if (w.s == SHIFT_DOWN) up[a] = false;
                        }
                    for (int a = 0; a < 2; ++a) block.exponent[a] = iq_exponent(block.words[a]);
                    block.flags = int(job.index == 0) | (int(final_block) << 1) | (int(first.hold) << 2) |
                                  (int(up[0]) << 3) | (int(up[1]) << 4) | (int(cut) << 5);
                    ExportPacket packet;
                    packet.frame = frame_;
                    packet.writer = 2;
                    packet.words = iq_packet(block);
                    packets_.push_back(packet);
                }
                ++job.index;
                job.next = last + 1;
                if (final_block) {
                    ended = true;
                    if (cut) ++counters_.cut_jobs;
                }
            }
            if (!ended) break;
            queue.pop_front();
        }
    }
}

std::vector<ExportPacket> RxChain::take_packets() {
    std::vector<ExportPacket> out;
    out.swap(packets_);
    return out;
}

std::vector<ContextRecord> RxChain::take_contexts() {
    std::vector<ContextRecord> out;
    out.swap(finished_);
    return out;
}

}  // namespace rx
}  // namespace osier
