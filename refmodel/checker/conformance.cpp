// Rate shaper conformance check

#include "conformance.h"

#include <algorithm>
#include <cinttypes>
#include <cstdio>

namespace sched {

namespace {

constexpr uint64_t kOpen = ~uint64_t(0);
constexpr int64_t kFractionOne = 65536;

}  // namespace

// The check keeps, for each queue in a segment of unchanged settings, its visits in order and the
// events of the pops judged between and at them. With visits v_1 (the start) to v_j, X_j the events
// judged before v_j and Y_j those judged at or before it, an interval holding visits v_i to v_(j-1)
// has X_j - Y_(i-1) events, and the bound for its m = j - i visits splits by the identity
//   ceiling(m F / 65,536) = floor(j F / 65,536) - floor(i F / 65,536) + [r_j > r_i], r_n = n F mod 65,536.
// So an interval breaks the bound exactly when L_j - R_i - [r_j > r_i] exceeds C_max + 7, with
// L_j = X_j - j I - floor(j F / 65,536) and R_i = Y_(i-1) - i I - floor(i F / 65,536). R takes integer
// values, so the least R with the largest r among its holders decides every j in constant time.

ShaperConformance::ShaperConformance(Reporter reporter) : reporter_(std::move(reporter)) {}

bool ShaperConformance::settled(const Queue &queue, uint64_t time) const
{
    return time >= queue.changed + settle_;
}

void ShaperConformance::change(uint64_t time, int number)
{
    Queue &queue = queues_[number];
    queue.changed = std::max(queue.changed, time);
    if (queue.segment.active && queue.segment.end == kOpen)
        queue.segment.end = time;
}

void ShaperConformance::profile(uint64_t time, int number, int integer, int fraction, int depth)
{
    if (number < 1 || number >= kShaperProfiles)
        return;
    Profile &profile = profiles_[number];
    if (profile.integer == integer && profile.fraction == fraction && profile.depth == depth)
        return;
    profile = Profile{integer, fraction, depth};
    for (int queue = 0; queue < kShaperQueues; queue++)
        if (queues_[queue].index == number)
            change(time, queue);
}

void ShaperConformance::queue_profile(uint64_t time, int number, int index)
{
    if (number < 0 || number >= kShaperQueues)
        return;
    Queue &queue = queues_[number];
    if (queue.index == index)
        return;
    queue.index = index & 7;
    change(time, number);
}

void ShaperConformance::reset(uint64_t time)
{
    for (int queue = 0; queue < kShaperQueues; queue++)
        change(time, queue);
}

void ShaperConformance::start(Queue &queue, uint64_t time)
{
    const Profile &profile = profiles_[queue.index];
    Segment &segment = queue.segment;
    segment = Segment{};
    segment.active = true;
    segment.after = queue.changed;
    segment.integer = profile.integer;
    segment.fraction = profile.fraction;
    int64_t cap = std::max<int64_t>(profile.depth, profile.integer + (profile.fraction != 0 ? 2 : 1));
    segment.constant = cap + 7;
    segment.depth = profile.depth;
    segment.open = true;
    segment.open_time = time;
    counts_.segments++;
}

void ShaperConformance::insert_start(Segment &segment, uint64_t index)
{
    uint64_t product = index * uint64_t(segment.fraction);
    int64_t start = segment.events - int64_t(index) * segment.integer - int64_t(product / kFractionOne);
    uint64_t remainder = product % kFractionOne;
    bool better = !segment.have_start || start < segment.least_start ||
                  (start == segment.least_start && remainder > segment.least_remainder);
    if (!better)
        return;
    segment.have_start = true;
    segment.least_start = start;
    segment.least_remainder = remainder;
    segment.least_index = index;
    segment.least_events = segment.events;
}

void ShaperConformance::evaluate(Segment &segment, int queue, uint64_t index, int64_t events, uint64_t time)
{
    if (!segment.have_start)
        return;
    counts_.intervals++;
    uint64_t product = index * uint64_t(segment.fraction);
    int64_t end = events - int64_t(index) * segment.integer - int64_t(product / kFractionOne);
    int64_t least = segment.least_start + (segment.least_remainder < product % kFractionOne ? 1 : 0);
    int64_t excess = end - least - segment.constant;
    if (!counts_.slack_seen || -excess < counts_.least_slack) {
        counts_.slack_seen = true;
        counts_.least_slack = -excess;
        counts_.least_slack_queue = queue;
    }
    if (excess <= 0)
        return;

    // Report the first breach of a segment, and count the intervals after it that still hold it
    counts_.breaches++;
    if (segment.broken)
        return;
    segment.broken = true;

    // Name the interval that breaks the bound
    int64_t popped = events - segment.least_events;
    int64_t visits = int64_t(index - segment.least_index);
    int64_t carries = (visits * segment.fraction + kFractionOne - 1) / kFractionOne;
    int64_t bound = segment.constant + visits * segment.integer + carries;
    char text[240];
    snprintf(text, sizeof text,
             "queue %d: %" PRId64 " events popped in an interval with %" PRId64 " visits, bound %" PRId64
             " (C_max + 7 = %" PRId64 ", rate %" PRId64 " + %" PRId64 "/65536, depth %d)",
             queue, popped, visits, bound, segment.constant, segment.integer, segment.fraction, segment.depth);
    reporter_(time, queue, text);
}

void ShaperConformance::close_open(Segment &segment, int queue)
{
    uint64_t index = segment.closed + 1;
    int64_t before = segment.events + segment.before_open;
    int64_t through = before + segment.at_open;
    if (index >= 2) {
        // A start with no events since the visit before it is never worse than the next start
        if (through > segment.events)
            insert_start(segment, index);
        evaluate(segment, queue, index, before, segment.open_time);
    }
    segment.events = through;
    segment.before_open = segment.after_open;
    segment.at_open = 0;
    segment.after_open = 0;
    segment.closed = index;
    segment.closed_time = segment.open_time;
    segment.open = false;
}

// Close the segment at its end as if a visit came there, which counts no yield
void ShaperConformance::finalize(Segment &segment, int queue)
{
    if (segment.open)
        close_open(segment, queue);
    uint64_t index = segment.closed + 1;
    insert_start(segment, index);
    evaluate(segment, queue, index, segment.events + segment.before_open,
             segment.end == kOpen ? segment.closed_time : segment.end);
    segment.active = false;
}

void ShaperConformance::visit(uint64_t time, int number)
{
    if (number < 0 || number >= kShaperQueues)
        return;
    counts_.visits++;
    if (settle_ == 0) {
        if (!settle_reported_)
            reporter_(time, number, "shaper visits reported with no settle time set, so nothing can be judged");
        settle_reported_ = true;
        return;
    }
    Queue &queue = queues_[number];
    Segment &segment = queue.segment;

    if (segment.active) {
        if (segment.end != kOpen && time >= segment.end) {
            // A visit after the change counts no more, and the last pop of the old settings has come by the settle time
            if (time >= segment.end + settle_)
                finalize(segment, number);
        } else if (segment.open && time <= segment.open_time) {
            reporter_(time, number, "shaper visit reported out of order");
        } else {
            if (segment.open)
                close_open(segment, number);
            segment.open = true;
            segment.open_time = time;
        }
    }

    if (!segment.active && queue.index != 0 && settled(queue, time))
        start(queue, time);
}

void ShaperConformance::pop(uint64_t time, int number, int count)
{
    if (number < 0 || number >= kShaperQueues)
        return;
    Segment &segment = queues_[number].segment;
    if (count < 1 || count > 8) {
        char text[96];
        snprintf(text, sizeof text, "queue %d: pop of %d events", number, count);
        reporter_(time, number, text);
        return;
    }
    if (!segment.active || time >= segment.end) {
        counts_.unchecked_pops++;
        return;
    }

    // A pop judged before its visit was closed, or before the segment began, would be judged wrongly
    bool late = (segment.closed > 0 && time <= segment.closed_time) || time < segment.after;
    if (late) {
        counts_.late_pops++;
        char text[160];
        snprintf(text, sizeof text, "queue %d: pop judged at %" PRIu64 " reported after the check moved past it",
                 number, time);
        reporter_(time, number, text);
        return;
    }

    counts_.pops++;
    counts_.events += uint64_t(count);
    if (!segment.open || time < segment.open_time)
        segment.before_open += count;
    else if (time == segment.open_time)
        segment.at_open += count;
    else
        segment.after_open += count;
}

void ShaperConformance::finish()
{
    for (int queue = 0; queue < kShaperQueues; queue++)
        if (queues_[queue].segment.active)
            finalize(queues_[queue].segment, queue);
}

}  // namespace sched
