#include <stdexcept>
#include <thread>

#include "rx.h"

namespace osier {
namespace rx {

namespace {

constexpr int BLOCK_FRAMES = 16;
constexpr int FRAME_SAMPLES = 4096;

}  // namespace

// SCENE FRAMES

SceneFrames::SceneFrames(const Scene& scene, int threads) : renderer_(scene), threads_(threads) {
    block_[0].resize(BLOCK_FRAMES);
    block_[1].resize(BLOCK_FRAMES);
    block_first_ = 0;
    fill(0, BLOCK_FRAMES);
}

SceneFrames::~SceneFrames() = default;

void SceneFrames::fill(uint64_t first, int count) {
    bool failed[2] = {false, false};
    auto work = [this, first, count, &failed](int a) {
        std::vector<int> x;
        DecSample sample;
        for (int k = 0; k < count; ++k) {
            const uint64_t g = first + uint64_t(k);
            renderer_.render(a, FRAME_SAMPLES * g, FRAME_SAMPLES, &x);
            bool got = false;
            for (int m = 0; m < FRAME_SAMPLES; m += 2) {
                if (!ddc_[a].push_pair((FRAME_SAMPLES * g + uint64_t(m)) / 2, x[size_t(m)], x[size_t(m) + 1], &sample))
                    continue;
                if (channelizer_[a].push(sample, &block_[a][size_t(k)])) got = true;
            }
            if (!got || block_[a][size_t(k)].f != g) failed[a] = true;
        }
    };
    if (threads_ >= 2) {
        std::thread other(work, 1);
        work(0);
        other.join();
    } else {
        work(0);
        work(1);
    }
    if (failed[0] || failed[1]) throw std::runtime_error("channel frames out of step");
}

const Frame& SceneFrames::next(int antenna) { return block_[antenna][size_t(next_frame_ - block_first_)]; }

void SceneFrames::advance() {
    ++next_frame_;
    if (next_frame_ - block_first_ == BLOCK_FRAMES) {
        block_first_ = next_frame_;
        fill(block_first_, BLOCK_FRAMES);
    }
}

// SLOT GRID

SlotGrid::SlotGrid(const EpochPlan& plan, std::vector<uint64_t> even_marker_frames)
    : plan_(plan), markers_(std::move(even_marker_frames)) {}

uint64_t SlotGrid::next_start() const {
    if (slot_ + 1 == plan_.slots_per_epoch) return anchor_ + plan_.frames_per_epoch;
    return anchor_ + slot_offset(plan_, slot_ + 1);
}

bool SlotGrid::starts(uint64_t g) {
    bool start = g == 0;
    while (next_marker_ < markers_.size() && markers_[next_marker_] < g) ++next_marker_;
    if (next_marker_ < markers_.size() && markers_[next_marker_] == g && g > 0) {
        anchor_ = g;
        if (slot_ != 0) {
            slot_ = 0;
            start = true;
        }
        return start;
    }
    if (!start && g == next_start()) {
        if (++slot_ == plan_.slots_per_epoch) {
            anchor_ += plan_.frames_per_epoch;
            slot_ = 0;
        }
        start = true;
    }
    return start;
}

}  // namespace rx
}  // namespace osier
