// Delivered rates by queue
#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

namespace tb {

class QueueMeter {
public:
    static constexpr int QUEUES = 64;

    void made(int queue, double time_ps);
    void delivered(int host, int core, uint32_t id, int queue, bool first, double time_ps);

    // Events of the listed queues per second over [from, to): every delivery, first deliveries only, or made
    double delivered_rate(const std::vector<int>& queues, double from_ps, double to_ps) const;
    double first_rate(const std::vector<int>& queues, double from_ps, double to_ps) const;
    double offered_rate(const std::vector<int>& queues, double from_ps, double to_ps) const;

    // Most deliveries of one queue inside any interval of the given length within [from, to)
    long busiest(int queue, double length_ps, double from_ps, double to_ps, double* at_ps) const;

    // FNV-1a over every event frame delivered (time, host, core and event id, in delivery order), folded to 32 bits
    uint32_t digest() const { return uint32_t(digest_ ^ (digest_ >> 32)); }

    void report(FILE* out, double from_ps, double to_ps) const;

private:
    struct Delivery {
        double time_ps;
        bool first;
    };

    void mix(uint64_t value);

    std::vector<Delivery> deliveries_[QUEUES];
    std::vector<double> made_[QUEUES];
    uint64_t digest_ = 0xcbf29ce484222325ull;
};

}  // namespace tb
