// Delivered rates by queue
#include "queue_meter.h"

#include <algorithm>
#include <cmath>

namespace tb {

void QueueMeter::made(int queue, double time_ps) {
    if (queue >= 0 && queue < QUEUES) made_[queue].push_back(time_ps);
}

void QueueMeter::mix(uint64_t value) {
    for (int byte = 0; byte < 8; byte++) {
        digest_ ^= (value >> (8 * byte)) & 0xFF;
        digest_ *= 0x100000001b3ull;
    }
}

void QueueMeter::delivered(int host, int core, uint32_t id, int queue, bool first, double time_ps) {
    mix(uint64_t(std::llround(time_ps)));
    mix(uint64_t(host * 4 + core) << 32 | id);
    if (queue >= 0 && queue < QUEUES) deliveries_[queue].push_back({time_ps, first});
}

// Count the times in [from, to) of a sorted list
static long count_between(const std::vector<double>& times, double from_ps, double to_ps) {
    return long(std::lower_bound(times.begin(), times.end(), to_ps) - std::lower_bound(times.begin(), times.end(), from_ps));
}

double QueueMeter::delivered_rate(const std::vector<int>& queues, double from_ps, double to_ps) const {
    long count = 0;
    for (int queue : queues)
        for (const Delivery& delivery : deliveries_[queue])
            if (delivery.time_ps >= from_ps && delivery.time_ps < to_ps) count++;
    return to_ps > from_ps ? count / ((to_ps - from_ps) * 1e-12) : 0;
}

double QueueMeter::first_rate(const std::vector<int>& queues, double from_ps, double to_ps) const {
    long count = 0;
    for (int queue : queues)
        for (const Delivery& delivery : deliveries_[queue])
            if (delivery.first && delivery.time_ps >= from_ps && delivery.time_ps < to_ps) count++;
    return to_ps > from_ps ? count / ((to_ps - from_ps) * 1e-12) : 0;
}

double QueueMeter::offered_rate(const std::vector<int>& queues, double from_ps, double to_ps) const {
    long count = 0;
    for (int queue : queues) count += count_between(made_[queue], from_ps, to_ps);
    return to_ps > from_ps ? count / ((to_ps - from_ps) * 1e-12) : 0;
}

// Slide a window over the deliveries, which arrive in time order
long QueueMeter::busiest(int queue, double length_ps, double from_ps, double to_ps, double* at_ps) const {
    const std::vector<Delivery>& list = deliveries_[queue];
    long most = 0;
    size_t tail = 0;
    *at_ps = -1;
    for (size_t head = 0; head < list.size(); head++) {
        if (list[head].time_ps < from_ps || list[head].time_ps >= to_ps) continue;
        while (list[tail].time_ps < from_ps || list[tail].time_ps <= list[head].time_ps - length_ps) tail++;
        long inside = long(head - tail + 1);
        if (inside > most) {
            most = inside;
            *at_ps = list[tail].time_ps;
        }
    }
    return most;
}

void QueueMeter::report(FILE* out, double from_ps, double to_ps) const {
    fprintf(out, "queue rates from %.1f to %.1f us, M events/s made, delivered, first delivered:\n", from_ps * 1e-6,
            to_ps * 1e-6);
    for (int queue = 0; queue < QUEUES; queue++) {
        if (made_[queue].empty() && deliveries_[queue].empty()) continue;
        std::vector<int> one{queue};
        fprintf(out, "  queue %2d %8.4f %8.4f %8.4f\n", queue, offered_rate(one, from_ps, to_ps) * 1e-6,
                delivered_rate(one, from_ps, to_ps) * 1e-6, first_rate(one, from_ps, to_ps) * 1e-6);
    }
}

}  // namespace tb
