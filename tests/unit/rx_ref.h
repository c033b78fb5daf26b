#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdlib>
#include <vector>

namespace rxref {

// The receive-side rules are written again here rather than taken from the
// bit-exact model, so that a misreading shared by RTL and model still fails.

// ARITHMETIC
inline int64_t rnd(int64_t x, int s) { return s == 0 ? x : (x + (int64_t(1) << (s - 1))) >> s; }

inline int64_t sat(int64_t x, int bits) {
    const int64_t high = (int64_t(1) << (bits - 1)) - 1;
    const int64_t low = -high - 1;
    return x > high ? high : (x < low ? low : x);
}

inline int msb(uint64_t v) {
    int b = -1;
    while (v) {
        v >>= 1;
        ++b;
    }
    return b;
}

inline int64_t sign_extend(uint64_t v, int bits) {
    const uint64_t m = uint64_t(1) << (bits - 1);
    v &= (m << 1) - 1;
    return int64_t(v ^ m) - int64_t(m);
}

inline uint16_t f16(uint64_t v) {
    if (v < 1024) return uint16_t(v);
    const int e = msb(v) - 9;
    return uint16_t((e << 10) | ((v >> e) & 1023));
}

inline uint64_t f16_value(uint16_t code) {
    const int e = code >> 10;
    return uint64_t(code & 1023) << e;
}

// RING WORD
// {s[3:0], I[15:0], Q[15:0]}
struct RingWord {
    int s = 0;
    int i = 0;
    int q = 0;

    uint64_t pack() const {
        return (uint64_t(s & 15) << 32) | (uint64_t(uint16_t(i)) << 16) | uint16_t(q);
    }
    static RingWord unpack(uint64_t w) {
        RingWord r;
        r.s = int((w >> 32) & 15);
        r.i = int(sign_extend(w >> 16, 16));
        r.q = int(sign_extend(w, 16));
        return r;
    }
    // value in channelizer units, 0 for the codes 14 and 15
    int64_t value_i() const { return s <= 6 ? int64_t(i) << s : 0; }
    int64_t value_q() const { return s <= 6 ? int64_t(q) << s : 0; }
};

inline bool fits16(int64_t v) { return v >= -32768 && v <= 32767; }

inline RingWord ring_word(int64_t i, int64_t q, bool up, bool mark) {
    RingWord r;
    if (!up) {
        r.s = 15;
        return r;
    }
    if (mark) {
        r.s = 14;
        return r;
    }
    r.s = 6;
    for (int s = 0; s <= 6; ++s)
        if (fits16(rnd(i, s)) && fits16(rnd(q, s))) {
            r.s = s;
            break;
        }
    r.i = int(sat(rnd(i, r.s), 16));
    r.q = int(sat(rnd(q, r.s), 16));
    return r;
}

// MAP
struct MapEntry {
    int type = 0;
    int group = 0;
    int bin = 0;
    uint32_t pack() const { return (uint32_t(type & 3) << 12) | (uint32_t(group & 3) << 10) | uint32_t(bin & 511); }
    static MapEntry unpack(uint32_t v) {
        MapEntry m;
        m.type = int((v >> 12) & 3);
        m.group = int((v >> 10) & 3);
        m.bin = int(v & 511);
        return m;
    }
};

using Map = std::array<MapEntry, 16>;

// Head of every entry (-1 when it belongs to no group) and the size of each head's group
inline void groups_of(const Map& map, std::array<int, 16>* head, std::array<int, 16>* size) {
    head->fill(-1);
    size->fill(0);
    for (int e = 0; e < 16; ++e) {
        if ((*head)[e] >= 0 || map[e].type == 0) continue;
        int last = map[e].type == 2 ? std::min(e + map[e].group, 15) : e;
        for (int k = e; k <= last; ++k) (*head)[k] = e;
        (*size)[e] = last - e + 1;
    }
}

// JOB RECORDS
inline uint64_t job_word(int entry, int kind, int antennas, uint32_t frame16, int size, bool peak, uint16_t floor_a,
                         uint16_t floor_b) {
    return (uint64_t(1) << 63) | (uint64_t(entry & 15) << 56) | (uint64_t(kind & 3) << 54) |
           (uint64_t(antennas & 3) << 52) | (uint64_t(frame16 & 0xFFFF) << 36) | (uint64_t((size - 1) & 3) << 34) |
           (uint64_t(peak) << 33) | (uint64_t(floor_b) << 16) | floor_a;
}

// PULSE RECORDS AND TIME STAMPS
struct PulseRecord {
    uint32_t pulse = 0;
    uint32_t marker = 0;
    bool hold = true;
};

struct Stamp {
    uint32_t pulse = 0;
    uint32_t pair = 0;
    int fraction = 0;
    bool hold = false;
};

// x = 24 F + r in 1/24 of a frame
inline Stamp stamp(uint64_t frame, int r, const PulseRecord& newest, const PulseRecord* older) {
    const uint32_t base = uint32_t((frame & 0x1FFFFF) << 11) - 14465u;
    const PulseRecord* rec = &newest;
    uint32_t w = base - newest.marker;
    if ((w >> 31) && older) {
        rec = older;
        w = base - older->marker;
    }
    const uint64_t v = ((uint64_t(w) << 8) + uint64_t(65536 * r / 3)) & ((uint64_t(1) << 40) - 1);
    Stamp s;
    s.pulse = rec->pulse;
    s.pair = uint32_t(v >> 8);
    s.fraction = int(v & 255);
    s.hold = rec->hold;
    return s;
}

// FRAMES
using Bits = std::vector<int>;

// ISO/IEC 3309 register, preset to ones, bits in order of reception
inline unsigned crc16(const Bits& bits, unsigned reg = 0xFFFF) {
    for (int b : bits) {
        const unsigned feedback = (reg ^ unsigned(b)) & 1u;
        reg >>= 1;
        if (feedback) reg ^= 0x8408u;
    }
    return reg;
}

// data bits followed by the complemented check sequence, lowest bit first
inline Bits with_fcs(const Bits& data) {
    Bits out = data;
    const unsigned value = crc16(data) ^ 0xFFFFu;
    for (int k = 0; k < 16; ++k) out.push_back(int((value >> k) & 1u));
    return out;
}

inline Bits stuffed(const Bits& bits) {
    Bits out;
    int run = 0;
    for (int b : bits) {
        out.push_back(b);
        run = b ? run + 1 : 0;
        if (run == 5) {
            out.push_back(0);
            run = 0;
        }
    }
    return out;
}

// Deframer rules on the bits after the start flag: stuffed zeros removed,
// six ones and a zero end the frame, seven ones abort it, and the frame
// fails past 1,030 collected bits or 1,280 bits after the flag.
struct Deframed {
    bool ended = false;
    bool good = false;
    int n = 0;
    Bits bits;
};

inline Deframed deframe(const Bits& after_flag) {
    Deframed d;
    Bits collected;
    int ones = 0, passed = 0;
    bool six = false;
    for (int b : after_flag) {
        ++passed;
        if (six) {
            d.ended = true;
            d.n = b == 0 ? int(collected.size()) - 6 : int(collected.size());
            if (b == 0) d.good = d.n >= 16 && crc16(Bits(collected.begin(), collected.begin() + d.n)) == 0xF0B8;
            break;
        }
        if (ones == 5) {
            if (b == 0) ones = 0;
            else six = true;
        } else {
            collected.push_back(b);
            ones = b ? ones + 1 : 0;
            if (collected.size() > 1030) {
                d.ended = true;
                d.n = int(collected.size());
                break;
            }
        }
        if (passed >= 1280) {
            d.ended = true;
            d.n = int(collected.size());
            break;
        }
    }
    d.bits.assign(collected.begin(), collected.begin() + std::min<size_t>(collected.size(), size_t(std::max(d.n, 0))));
    return d;
}

}  // namespace rxref
