// Timing wheel

#ifndef SCHED_WHEEL_H
#define SCHED_WHEEL_H

#include <cstdint>
#include <queue>
#include <vector>

namespace sched {

template <typename Action>
class Wheel {
public:
    static constexpr uint64_t kSpan = 1u << 16;

    void schedule(uint64_t now, uint64_t time, const Action &action)
    {
        if (time <= now)
            time = now + 1;
        if (time - now < kSpan)
            buckets_[time & (kSpan - 1)].push_back(action);
        else
            far_.push({time, action});
        size_++;
    }

    // Hand over the actions due at now, oldest scheduled first
    template <typename Handler>
    void run(uint64_t now, Handler &&handler)
    {
        while (!far_.empty() && far_.top().time - now < kSpan) {
            buckets_[far_.top().time & (kSpan - 1)].push_back(far_.top().action);
            far_.pop();
        }
        std::vector<Action> &bucket = buckets_[now & (kSpan - 1)];
        if (bucket.empty())
            return;
        current_.swap(bucket);
        size_ -= current_.size();
        for (const Action &action : current_)
            handler(action);
        current_.clear();
    }

    size_t size() const { return size_; }

private:
    struct Far {
        uint64_t time;
        Action action;
        bool operator<(const Far &other) const { return time > other.time; }
    };

    std::vector<std::vector<Action>> buckets_ = std::vector<std::vector<Action>>(kSpan);
    std::priority_queue<Far> far_;
    std::vector<Action> current_;
    size_t size_ = 0;
};

}  // namespace sched

#endif
