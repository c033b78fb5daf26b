#include <algorithm>
#include <cstdio>
#include <string>
#include <vector>

#include "rx_decode.h"

namespace {

using rxdecode::Bench;
using rxdecode::Job;

constexpr uint64_t TAG_BASE = 0xFFF000;     // low 16 bits wrap at frame 4096, tags at 4096 too
constexpr int IQ_LATENCY = 64;              // cycles an IQ record may take through the scheduler

Job ais(int entry, uint64_t start, uint64_t offer) {
    Job j;
    j.entry = entry;
    j.start = start;
    j.kind = 1;
    j.offer = offer;
    j.floor[0] = 0x0123;
    j.floor[1] = 0x0234;
    j.antennas = 1 + (entry % 3);
    return j;
}

Job iq(int entry, int kind, uint64_t frame, uint64_t offer) {
    Job j;
    j.entry = entry;
    j.start = frame;
    j.kind = kind;
    j.offer = offer;
    j.floor[0] = 0x0042;
    j.floor[1] = 0x0043;
    return j;
}

}  // namespace

int scheduler_test(tb::Args& args) {
    Bench bench;
    bench.failures.shown = int(args.number("show", 30));
    const bool bad_expect = args.number("bad_expect", 0) != 0;
    const uint64_t frames = 2120;

    // Rings of zero samples: every context ends without a start flag about
    // 360 frames after its start, so recent starts hold their contexts while
    // the ring advances.
    rxdecode::FrameWords words(frames);
    for (auto& f : words)
        for (auto& a : f) a.fill(0);

    // JOBS
    // 36 recent AIS jobs at frame 1100 with IQ records among them, six whose
    // start leaves the readable frames while they wait, two that are no
    // longer readable when they arrive, and a later trickle for the engine
    // balance.
    std::vector<Job>& jobs = bench.jobs;
    std::vector<bool> must_drop;
    for (int k = 0; k < 36; ++k) {
        jobs.push_back(ais(k % 16, 1095 - uint64_t(k), 1100));
        must_drop.push_back(false);
        if (k == 10) jobs.push_back(iq(3, 2, 1080, 1100)), must_drop.push_back(false);
        if (k == 20) jobs.push_back(iq(3, 3, 1090, 1100)), must_drop.push_back(false);
        if (k == 34) jobs.push_back(iq(12, 2, 1094, 1100)), must_drop.push_back(false);
    }
    for (int k = 0; k < 6; ++k) jobs.push_back(ais(k, 110 + uint64_t(k), 1110)), must_drop.push_back(true);
    jobs.push_back(iq(12, 3, 1108, 1112)), must_drop.push_back(false);
    for (int k = 0; k < 2; ++k) jobs.push_back(ais(9, 20 + uint64_t(k), 1120)), must_drop.push_back(true);

    // The list now holds 12 waiting jobs, since a start's age is checked only
    // when its job is about to take a context. Of 22 more, the last two find
    // it full, and an IQ record behind them still passes.
    for (int k = 0; k < 22; ++k) {
        jobs.push_back(ais(k % 16, 1118 + uint64_t(k % 5), 1125));
        must_drop.push_back(k >= 20);
        if (k == 21) jobs.push_back(iq(7, 2, 1120, 1125)), must_drop.push_back(false);
    }
    for (int k = 0; k < 12; ++k) jobs.push_back(ais(k, 1480 + 7 * uint64_t(k), 1490 + 9 * uint64_t(k))), must_drop.push_back(false);

    // With the trickle's twelve contexts busy, 36 more jobs fill the other 20
    // and leave 16 waiting. Then ring_ok falls, as in a dsp reset: every
    // context is let go and every waiting job dropped. Four later jobs run.
    std::vector<bool> released(jobs.size(), false);
    for (size_t k = jobs.size() - 12; k < jobs.size(); ++k) released[k] = true;
    for (int k = 0; k < 36; ++k) {
        jobs.push_back(ais(k % 16, 1685 - uint64_t(k), 1690));
        must_drop.push_back(k >= 20);
        released.push_back(k < 20);
    }
    for (int k = 0; k < 4; ++k) {
        jobs.push_back(ais(k, 1715 + uint64_t(k), 1720));
        must_drop.push_back(false);
        released.push_back(false);
    }

    // starts 849 and 850 frames old against ring_frame - 1 = 1749
    jobs.push_back(ais(5, 900, 1750)), must_drop.push_back(false), released.push_back(false);
    jobs.push_back(ais(6, 899, 1750)), must_drop.push_back(true), released.push_back(false);
    released.resize(jobs.size(), false);
    bench.ring_lost_frame = 1700;
    bench.ring_lost_cycles = 300;

    bench.tag_base = TAG_BASE;
    bench.frames = &words;
    bench.frame_cycles = int(args.number("frame_cycles", 384));
    bench.iq_ready_rate = 70;
    bench.reset();
    bench.run(frames, 2000000);

    // ORDER AND DROPS
    std::vector<uint64_t> want_assigned, want_iq;
    uint32_t want_dropped = 0;
    for (size_t k = 0; k < jobs.size(); ++k) {
        const uint64_t w = jobs[k].word(TAG_BASE);
        if (jobs[k].kind != 1) want_iq.push_back(w);
        else if (must_drop[k]) ++want_dropped;
        else want_assigned.push_back(w);
    }
    if (bad_expect) std::swap(want_assigned[3], want_assigned[4]);
    std::vector<uint64_t> got;
    for (const auto& a : bench.assignments) got.push_back(a.job);
    for (size_t k = 0; k < std::max(got.size(), want_assigned.size()); ++k) {
        const uint64_t g = k < got.size() ? got[k] : 0, w = k < want_assigned.size() ? want_assigned[k] : 0;
        if (g != w) {
            char text[160];
            snprintf(text, sizeof text, "order: assignment %zu is job %016llx, expected %016llx", k,
                     (unsigned long long)g, (unsigned long long)w);
            bench.failures.add(text);
        }
    }

    // the engine with fewer busy contexts, engine 0 on a tie
    int most = 0, ties = 0, to_one = 0;
    for (const auto& a : bench.assignments) {
        const int want = a.busy[1] < a.busy[0] ? 1 : 0;
        if (a.engine != want)
            bench.failures.add("balance: job " + std::to_string(a.job >> 36 & 0xFFFF) + " to engine " +
                               std::to_string(a.engine) + " with " + std::to_string(a.busy[0]) + " and " +
                               std::to_string(a.busy[1]) + " busy");
        ties += a.busy[0] == a.busy[1];
        to_one += a.engine;
        most = std::max({most, a.busy[0], a.busy[1]});
        // the rebuilt start is the 24-bit tag of the job's start
        const uint32_t start16 = uint32_t(a.job >> 36) & 0xFFFF;
        if ((a.start & 0xFFFF) != start16)
            bench.failures.add("start: rebuilt " + std::to_string(a.start) + " for low bits " + std::to_string(start16));
    }
    for (size_t k = 0; k < jobs.size(); ++k)
        if (jobs[k].kind == 1 && !must_drop[k])
            for (const auto& a : bench.assignments)
                if (a.job == jobs[k].word(TAG_BASE) && a.start != bench.tag(jobs[k].start))
                    bench.failures.add("start: job " + std::to_string(k) + " rebuilt as " + std::to_string(a.start) +
                                       ", expected " + std::to_string(bench.tag(jobs[k].start)));

    // At four times real time the 32 busy contexts keep up with the ring: a
    // context without a start flag ends once bit 47 is decided, about 366
    // frames after its start, so the four waiting jobs get contexts by then.
    for (size_t k = 32; k < 36 && k < bench.assignments.size(); ++k) {
        const uint64_t frame = bench.assignments[k].cycle / uint64_t(bench.frame_cycles);
        const uint64_t due = 1095 - (k - 32) + 366 + 8;
        if (frame > due)
            bench.failures.add("keep-up: assignment " + std::to_string(k) + " at frame " + std::to_string(frame) +
                               ", contexts should have freed by frame " + std::to_string(due));
    }

    // IQ records in order, each out soon after it was taken
    if (bench.iq_out != want_iq)
        bench.failures.add("iq: " + std::to_string(bench.iq_out.size()) + " records out, not the " +
                           std::to_string(want_iq.size()) + " taken, in order");
    size_t out = 0;
    for (const auto& t : bench.taken) {
        if (((t.second >> 54) & 3) == 1) continue;
        if (out < bench.iq_cycles.size() && bench.iq_cycles[out] > t.first + IQ_LATENCY)
            bench.failures.add("iq: record " + std::to_string(out) + " out " + std::to_string(bench.iq_cycles[out] - t.first) +
                               " cycles after it was taken");
        ++out;
    }

    // counters
    auto counter = [&](const char* name, uint32_t value, uint32_t want) {
        if (value != want)
            bench.failures.add(std::string("counter ") + name + " " + std::to_string(value) + ", expected " + std::to_string(want));
    };
    counter("DROPPED_JOBS", bench.dut->dropped_jobs, want_dropped);
    counter("JOBS", bench.dut->jobs, uint32_t(want_assigned.size()));
    uint32_t let_go = 0;
    for (size_t k = 0; k < jobs.size(); ++k) let_go += released[k];
    counter("NO_FLAG", bench.dut->no_flag, uint32_t(want_assigned.size()) - let_go);
    if (!bench.busy_cleared_cycle || bench.busy_cleared_cycle > bench.ring_lost_cycle + 64)
        bench.failures.add("ring_ok: contexts still busy " + std::to_string(bench.busy_cleared_cycle - bench.ring_lost_cycle) +
                           " cycles after ring_ok fell");
    counter("FRAMES_GOOD", bench.dut->frames_good, 0);
    if (most != 16) bench.failures.add("contexts: at most " + std::to_string(most) + " busy in one engine, expected 16");
    if (!bench.packets.empty()) bench.failures.add("packets: " + std::to_string(bench.packets.size()) + " sent from zero rings");

    printf("scheduler: %zu assignments (%d to engine 1, %d on a tie), %u dropped, %zu IQ records, %llu cycles\n",
           bench.assignments.size(), to_one, ties, unsigned(bench.dut->dropped_jobs), bench.iq_out.size(),
           (unsigned long long)bench.cycle);
    if (bench.failures.count) {
        printf("FAIL scheduler: %ld errors\n", bench.failures.count);
        return 1;
    }
    printf("PASS scheduler: oldest first, fewer busy engine first, unreadable starts dropped, IQ records in order, "
           "contexts let go without ring_ok\n");
    return 0;
}

// RX-10: starts 960 and 1,000 frames old are dropped whether the contexts
// are free or all busy, and a context whose frames expire under a slow ring
// port ends as dropped, each leaving every context free within a slot.
int scheduler_rx10_test(tb::Args& args) {
    const bool bad_input = args.number("bad_expect", 0) != 0;
    constexpr uint64_t SLOT_FRAMES = 1334;
    long errors = 0;
    const uint64_t old_ages[2] = {bad_input ? 849u : 960u, bad_input ? 848u : 1000u};

    // WAITING JOBS
    {
        Bench bench;
        bench.failures.shown = int(args.number("show", 30));
        const uint64_t frames = 2900;
        rxdecode::FrameWords words(frames);
        for (auto& f : words)
            for (auto& a : f) a.fill(0);
        std::vector<Job>& jobs = bench.jobs;
        std::vector<bool> must_drop;

        // contexts free: both old jobs at frame 1100
        for (uint64_t age : old_ages) jobs.push_back(ais(3, 1100 - 1 - age, 1100)), must_drop.push_back(true);

        // every context busy from frame 1300, then the old jobs and one recent job
        for (int k = 0; k < 32; ++k) jobs.push_back(ais(k % 16, 1295 - uint64_t(k % 8), 1300)), must_drop.push_back(false);
        for (uint64_t age : old_ages) jobs.push_back(ais(9, 1310 - 1 - age, 1310)), must_drop.push_back(true);
        jobs.push_back(ais(10, 1306, 1310)), must_drop.push_back(false);

        bench.tag_base = TAG_BASE;
        bench.frames = &words;
        bench.frame_cycles = int(args.number("frame_cycles", 384));
        bench.reset();
        bench.run(frames, 2000000);

        std::vector<uint64_t> want;
        uint32_t want_dropped = 0;
        for (size_t k = 0; k < jobs.size(); ++k)
            if (must_drop[k]) ++want_dropped;
            else want.push_back(jobs[k].word(TAG_BASE));
        std::vector<uint64_t> got;
        for (const auto& a : bench.assignments) {
            got.push_back(a.job);
            const uint64_t frame = a.cycle / uint64_t(bench.frame_cycles);
            if (frame < 1300)
                bench.failures.add("rx10: a context taken at frame " + std::to_string(frame) + " by an old job");
        }
        if (got != want)
            bench.failures.add("rx10: " + std::to_string(got.size()) + " assignments, expected the " +
                               std::to_string(want.size()) + " recent jobs in order");
        if (bench.dut->dropped_jobs != want_dropped)
            bench.failures.add("rx10: counter DROPPED_JOBS " + std::to_string(bench.dut->dropped_jobs) + ", expected " +
                               std::to_string(want_dropped));
        if (bench.busy_written > 1310 + SLOT_FRAMES)
            bench.failures.add("rx10: a context busy until frame " + std::to_string(bench.busy_written) +
                               ", more than a slot after the old jobs at frame 1310");
        printf("rx10 waiting: %zu assignments, %u dropped, last busy frame %llu\n", bench.assignments.size(),
               unsigned(bench.dut->dropped_jobs), (unsigned long long)bench.busy_written);
        errors += bench.failures.count;
    }

    // EXPIRED FRAMES
    // A job 849 frames old takes a context, and with the ring port granted
    // one request in a hundred its frames leave the ring before pass 4.
    {
        Bench bench;
        bench.failures.shown = int(args.number("show", 30));
        const uint64_t offer = 1100, frames = offer + SLOT_FRAMES + 200;
        rxdecode::FrameWords words(frames);
        for (auto& f : words)
            for (auto& a : f) a.fill(0);
        bench.jobs.push_back(ais(4, offer - 1 - 849, offer));
        bench.tag_base = TAG_BASE;
        bench.frames = &words;
        bench.frame_cycles = 128;
        bench.grant_rate = bad_input ? 100 : 1;
        bench.reset();
        bench.run(frames, 2000000);
        uint64_t taken = 0;
        for (const auto& a : bench.assignments) taken = a.cycle / 128;
        if (bench.assignments.size() != 1)
            bench.failures.add("rx10 expiry: " + std::to_string(bench.assignments.size()) + " assignments, expected 1");
        if (bench.dut->dropped_jobs != 1)
            bench.failures.add("rx10 expiry: counter DROPPED_JOBS " + std::to_string(bench.dut->dropped_jobs) +
                               ", expected 1 for the context whose frames expired");
        if (bench.dut->no_flag != 0 || !bench.packets.empty())
            bench.failures.add("rx10 expiry: the expired context reported or counted NO_FLAG");
        if (bench.busy_written > taken + SLOT_FRAMES)
            bench.failures.add("rx10 expiry: context busy until frame " + std::to_string(bench.busy_written) +
                               ", more than a slot after it was taken at frame " + std::to_string(taken));
        printf("rx10 expiry: taken at frame %llu, free at frame %llu, %u dropped\n", (unsigned long long)taken,
               (unsigned long long)bench.busy_written, unsigned(bench.dut->dropped_jobs));
        errors += bench.failures.count;
    }

    if (errors) {
        printf("FAIL scheduler rx10: %ld errors\n", errors);
        return 1;
    }
    printf("PASS scheduler rx10: starts 960 and 1,000 frames old dropped with contexts free and busy, an expired "
           "context dropped, every context free within a slot\n");
    return 0;
}
