#include "rx.h"

namespace osier {
namespace rx {

// MAP

MapEntry MapEntry::from(uint32_t value) {
    MapEntry e;
    e.type = int((value >> 12) & 3);
    e.group = int((value >> 10) & 3);
    e.bin = int(value & 511);
    return e;
}

std::vector<Group> map_groups(const Map& map, std::array<int, ENTRIES>* entry_group) {
    std::vector<Group> groups;
    std::array<int, ENTRIES> owner;
    owner.fill(-1);
    for (int e = 0; e < ENTRIES; ++e) {
        if (owner[e] >= 0 || map[e].type == TYPE_OFF) continue;
        Group g;
        g.head = e;
        g.type = map[e].type;
        g.size = g.type == TYPE_IQ ? std::min(e + map[e].group, ENTRIES - 1) - e + 1 : 1;
        for (int k = e; k < e + g.size; ++k) owner[k] = int(groups.size());
        groups.push_back(g);
    }
    if (entry_group) *entry_group = owner;
    return groups;
}

// RING WORDS

RingWord RingWord::from(uint64_t bits) {
    RingWord w;
    w.s = int((bits >> 32) & 15);
    w.i = int16_t(uint16_t((bits >> 16) & 0xFFFF));
    w.q = int16_t(uint16_t(bits & 0xFFFF));
    return w;
}

RingWord ring_word(const Cplx& c) {
    RingWord w;
    w.s = 6;
    for (int s = 0; s <= 6; ++s) {
        const int64_t i = s ? rnd(c.i, s) : c.i;
        const int64_t q = s ? rnd(c.q, s) : c.q;
        if (i >= -32768 && i <= 32767 && q >= -32768 && q <= 32767) {
            w.s = s;
            break;
        }
    }
    w.i = int(sat(w.s ? rnd(c.i, w.s) : c.i, 16));
    w.q = int(sat(w.s ? rnd(c.q, w.s) : c.q, 16));
    return w;
}

Rings::Rings() { clear(); }

void Rings::clear() {
    for (auto& ring : words_) ring.assign(size_t(ENTRIES) * RING_FRAMES, RingWord());
    written = 0;
}

void Rings::store(int antenna, int entry, uint64_t frame, const RingWord& word) {
    words_[antenna][(size_t(entry) << 10) | size_t(frame & (RING_FRAMES - 1))] = word;
}

}  // namespace rx
}  // namespace osier
