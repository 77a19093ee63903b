// Random source

#ifndef SCHED_RANDOM_H
#define SCHED_RANDOM_H

#include <cstdint>

namespace sched {

class Random {
public:
    explicit Random(uint64_t seed)
    {
        for (uint64_t &word : state_) {
            seed += 0x9e3779b97f4a7c15ull;
            uint64_t mixed = seed;
            mixed = (mixed ^ (mixed >> 30)) * 0xbf58476d1ce4e5b9ull;
            mixed = (mixed ^ (mixed >> 27)) * 0x94d049bb133111ebull;
            word = mixed ^ (mixed >> 31);
        }
    }

    uint64_t next()
    {
        uint64_t result = rotate(state_[1] * 5, 7) * 9;
        uint64_t shifted = state_[1] << 17;
        state_[2] ^= state_[0];
        state_[3] ^= state_[1];
        state_[1] ^= state_[2];
        state_[0] ^= state_[3];
        state_[2] ^= shifted;
        state_[3] = rotate(state_[3], 45);
        return result;
    }

    // Draw from 0 to limit - 1
    uint64_t below(uint64_t limit) { return uint64_t((unsigned __int128)next() * limit >> 64); }

    // Draw from low to high inclusive
    uint64_t between(uint64_t low, uint64_t high) { return low + below(high - low + 1); }

    bool chance(double probability) { return double(next() >> 11) * 0x1.0p-53 < probability; }

    double uniform() { return double(next() >> 11) * 0x1.0p-53; }

private:
    static uint64_t rotate(uint64_t value, int bits) { return (value << bits) | (value >> (64 - bits)); }

    uint64_t state_[4];
};

}  // namespace sched

#endif
