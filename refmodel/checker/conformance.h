// Rate shaper conformance check

#ifndef SCHED_CONFORMANCE_H
#define SCHED_CONFORMANCE_H

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

namespace sched {

constexpr int kShaperQueues = 64;
constexpr int kShaperProfiles = 8;

struct ConformanceCounts {
    uint64_t visits = 0;
    uint64_t pops = 0;
    uint64_t events = 0;
    uint64_t unchecked_pops = 0;
    uint64_t segments = 0;
    uint64_t intervals = 0;
    uint64_t late_pops = 0;
    uint64_t breaches = 0;
    bool slack_seen = false;
    int64_t least_slack = 0;
    int least_slack_queue = -1;
};

// Judges the events popped from every shaped queue against the specification's bound
//   events <= C_max + 7 + m x I_p + ceiling(m x F_p / 65,536)
// over every interval with m visits of the queue, once its settings have held for the settle time.
class ShaperConformance {
public:
    using Reporter = std::function<void(uint64_t time, int queue, const std::string &text)>;

    explicit ShaperConformance(Reporter reporter);

    void set_settle_time(uint64_t time) { settle_ = time; }
    uint64_t settle_time() const { return settle_; }

    void profile(uint64_t time, int profile, int integer, int fraction, int depth);
    void queue_profile(uint64_t time, int queue, int index);
    void visit(uint64_t time, int queue);
    void pop(uint64_t time, int queue, int count);
    void reset(uint64_t time);
    void finish();

    const ConformanceCounts &counts() const { return counts_; }

private:
    struct Profile {
        int integer = 0;
        int fraction = 0;
        int depth = 0;
    };

    // One stretch of unchanged settings, from its start visit to the first change after it
    struct Segment {
        bool active = false;
        bool broken = false;
        uint64_t after = 0;
        uint64_t end = ~uint64_t(0);
        int64_t integer = 0;
        int64_t fraction = 0;
        int64_t constant = 0;
        int depth = 0;
        uint64_t closed = 0;
        uint64_t closed_time = 0;
        bool open = false;
        uint64_t open_time = 0;
        int64_t events = 0;
        int64_t before_open = 0;
        int64_t at_open = 0;
        int64_t after_open = 0;
        bool have_start = false;
        int64_t least_start = 0;
        uint64_t least_remainder = 0;
        uint64_t least_index = 0;
        int64_t least_events = 0;
    };

    struct Queue {
        int index = 0;
        uint64_t changed = 0;
        Segment segment;
    };

    void change(uint64_t time, int queue);
    void start(Queue &queue, uint64_t time);
    void close_open(Segment &segment, int queue);
    void insert_start(Segment &segment, uint64_t index);
    void evaluate(Segment &segment, int queue, uint64_t index, int64_t events, uint64_t time);
    void finalize(Segment &segment, int queue);
    bool settled(const Queue &queue, uint64_t time) const;

    Reporter reporter_;
    uint64_t settle_ = 0;
    bool settle_reported_ = false;
    Profile profiles_[kShaperProfiles];
    Queue queues_[kShaperQueues];
    ConformanceCounts counts_;
};

}  // namespace sched

#endif
