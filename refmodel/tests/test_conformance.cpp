// Conformance check unit tests

#include <algorithm>
#include <cstdint>
#include <functional>
#include <string>
#include <utility>
#include <vector>

#include "scoreboard.h"

using namespace sched;

namespace {

constexpr uint64_t kRound = 128;
constexpr uint64_t kSettle = 2 * kRound + 4;

std::string failure;

#define CHECK(condition)                                                          \
    do {                                                                          \
        if (!(condition)) {                                                       \
            failure = std::string("line ") + std::to_string(__LINE__) + ": " #condition; \
            return false;                                                         \
        }                                                                         \
    } while (0)

ScoreboardOptions quiet()
{
    ScoreboardOptions options;
    options.log = nullptr;
    return options;
}

// A shaper of one queue in one profile, stepped a cycle at a time as the specification describes
struct Bucket {
    int queue = 5;
    int profile = 3;
    int integer = 1;
    int fraction = 0;
    int depth = 0;
    int burst = 8;
    int response = 6;
    uint64_t idle_until = 3 * kRound;

    // Planted faults
    int short_debit_at = -1;
    bool ignore_pending = false;

    int count = 0;
    int applied = 0;
    int accumulator = 0;
    int carry_next = 0;
    int carry = 0;
    bool pending = false;
    std::vector<std::pair<uint64_t, int>> debits;
    uint64_t last_pop = 0;
    int pops = 0;
    int least_count = 0;

    void configure(Scoreboard &board, uint64_t time)
    {
        board.shaper_profile(time, profile, integer, fraction, depth);
        board.shaper_queue(time, queue, profile);
    }

    int cap(int yield) const { return std::max(depth, yield + 1); }

    void step(Scoreboard &board, uint64_t time)
    {
        uint64_t phase = time % kRound;

        // Judge a pop on the state at the start of the cycle
        bool allowed = applied != 0 && count > 0 && (!pending || ignore_pending);
        if (allowed && time >= idle_until && (pops == 0 || time >= last_pop + 3)) {
            int events = burst;
            board.shaper_pop(time, queue, events);
            pops++;
            last_pop = time;
            pending = true;
            debits.push_back({time + uint64_t(response), pops == short_debit_at ? events - 1 : events});
        }

        // Carry the fraction once a round, for the next round
        if (phase == 0)
            carry = carry_next;
        if (phase == uint64_t(profile)) {
            accumulator += fraction;
            carry_next = accumulator >= 65536 ? 1 : 0;
            accumulator &= 65535;
        }

        if (phase % 2 == 0) {
            if (phase / 2 != uint64_t(queue))
                return;
            board.shaper_visit(time, queue);
            if (applied != profile) {
                applied = profile;
                count = depth;
            } else {
                int yield = integer + carry;
                count = std::min(count + yield, cap(yield));
            }
            return;
        }

        // Apply a debit in a debit cycle once its response has come
        if (!debits.empty() && time >= debits.front().first) {
            count -= debits.front().second;
            debits.erase(debits.begin());
            pending = !debits.empty();
            least_count = std::min(least_count, count);
        }
    }

    void run(Scoreboard &board, uint64_t from, uint64_t to)
    {
        for (uint64_t time = from; time < to; time++)
            step(board, time);
    }
};

// Feed visits every round from the first and pops, in time order
void feed(Scoreboard &board, int queue, uint64_t first, int visits, const std::vector<std::pair<uint64_t, int>> &pops)
{
    size_t next = 0;
    for (int n = 0; n < visits; n++) {
        uint64_t visit = first + uint64_t(n) * kRound;
        while (next < pops.size() && pops[next].first < visit) {
            board.shaper_pop(pops[next].first, queue, pops[next].second);
            next++;
        }
        board.shaper_visit(visit, queue);
    }
    for (; next < pops.size(); next++)
        board.shaper_pop(pops[next].first, queue, pops[next].second);
}

Scoreboard *fresh(Scoreboard &board)
{
    board.set_shaper_settle_time(kSettle);
    return &board;
}

// Clean runs

bool clean_greedy_bursts_of_eight()
{
    for (int depth : {0, 1, 4, 8, 31}) {
        for (int fraction : {0, 1, 21845, 32768, 65535}) {
            Scoreboard board(quiet());
            fresh(board);
            Bucket bucket;
            bucket.depth = depth;
            bucket.fraction = fraction;
            bucket.integer = 2;
            bucket.configure(board, 0);
            bucket.run(board, 0, 200 * kRound);
            CHECK(board.finish(200 * kRound) == 0);
            int64_t slack = -1;
            CHECK(board.shaper_least_slack(&slack, nullptr));
            CHECK(slack >= 0);
            CHECK(bucket.least_count >= -7);
            CHECK(board.stat(SB_STAT_SHAPER_POPS) > 0);
        }
    }
    return true;
}

// A greedy queue with a deep bucket meets the bound exactly
bool clean_greedy_reaches_bound()
{
    Scoreboard board(quiet());
    fresh(board);
    Bucket bucket;
    bucket.depth = 31;
    bucket.integer = 1;
    bucket.fraction = 0;
    bucket.configure(board, 0);
    bucket.run(board, 0, 100 * kRound);
    CHECK(board.finish(100 * kRound) == 0);
    int64_t slack = -1;
    int queue = -1;
    CHECK(board.shaper_least_slack(&slack, &queue));
    CHECK(slack == 0);
    CHECK(queue == 5);
    return true;
}

bool clean_single_event_bursts()
{
    Scoreboard board(quiet());
    fresh(board);
    Bucket bucket;
    bucket.burst = 1;
    bucket.integer = 15;
    bucket.fraction = 40000;
    bucket.depth = 3;
    bucket.configure(board, 0);
    bucket.run(board, 0, 300 * kRound);
    CHECK(board.finish(300 * kRound) == 0);
    CHECK(board.stat(SB_STAT_SHAPER_SEGMENTS) == 1);
    return true;
}

// A change of rate and depth in mid-traffic gives the queue its new depth, which the check allows
bool clean_profile_change()
{
    Scoreboard board(quiet());
    fresh(board);
    Bucket bucket;
    bucket.integer = 1;
    bucket.depth = 2;
    bucket.configure(board, 0);
    bucket.run(board, 0, 50 * kRound + 7);

    // Raise the depth and move the queue to another profile, as the next visit applies it
    bucket.profile = 6;
    bucket.depth = 31;
    bucket.fraction = 12345;
    bucket.configure(board, 50 * kRound + 7);
    bucket.run(board, 50 * kRound + 7, 120 * kRound);
    CHECK(board.finish(120 * kRound) == 0);
    CHECK(board.stat(SB_STAT_SHAPER_SEGMENTS) == 2);
    CHECK(board.stat(SB_STAT_SHAPER_UNCHECKED_POPS) > 0);
    return true;
}

bool clean_unshaped_queue_unchecked()
{
    Scoreboard board(quiet());
    fresh(board);
    for (uint64_t time = 0; time < 20 * kRound; time += 3) {
        if (time % 2 == 0 && (time % kRound) / 2 == 9)
            board.shaper_visit(time, 9);
        board.shaper_pop(time, 9, 8);
    }
    CHECK(board.finish(20 * kRound) == 0);
    CHECK(board.stat(SB_STAT_SHAPER_POPS) == 0);
    CHECK(board.stat(SB_STAT_SHAPER_UNCHECKED_POPS) > 800);
    return true;
}

// Exact edges of the bound, I_p = 1 and F_p = 32,768 with depth 0, so C_max = 3 and the constant 10
bool clean_exact_edge()
{
    for (int extra : {0, 1}) {
        Scoreboard board(quiet());
        fresh(board);
        board.shaper_profile(0, 2, 1, 32768, 0);
        board.shaper_queue(0, 4, 2);
        uint64_t visit = 4 * kRound + 8;

        // Two visits in the interval allow 10 + 2 + 1 = 13 events
        std::vector<std::pair<uint64_t, int>> pops = {
            {visit + 1, 8}, {visit + kRound + 6, 4}, {visit + 2 * kRound + 4, 1 + extra}};
        feed(board, 4, visit, 8, pops);
        uint64_t end = visit + 10 * kRound;
        CHECK(board.finish(end) == uint64_t(extra));
        CHECK(board.violations(SB_CONFORMANCE) == uint64_t(extra));
        int64_t slack = -1;
        CHECK(board.shaper_least_slack(&slack, nullptr));
        CHECK(slack == -extra);
    }
    return true;
}

// Pops judged in the cycle of a visit come before its yield
bool clean_pop_at_visit()
{
    for (uint64_t offset : {0, 1}) {
        Scoreboard board(quiet());
        fresh(board);
        board.shaper_profile(0, 1, 1, 0, 0);
        board.shaper_queue(0, 0, 1);
        uint64_t visit = 3 * kRound;

        // Between two visits at most C_max + 7 = 9 events, one more with the visit
        std::vector<std::pair<uint64_t, int>> pops = {
            {visit + kRound + 1, 8}, {visit + kRound + 70, 1}, {visit + 2 * kRound - offset, 1}};
        feed(board, 0, visit, 4, pops);
        CHECK(board.finish(visit + 5 * kRound) == offset);
    }
    return true;
}

// Planted faults

// A debit one event short once lets the greedy queue take one event more than the bound
bool fault_short_debit()
{
    Scoreboard board(quiet());
    fresh(board);
    Bucket bucket;
    bucket.depth = 31;
    bucket.integer = 1;
    bucket.short_debit_at = 2;
    bucket.configure(board, 0);
    bucket.run(board, 0, 100 * kRound);
    CHECK(board.finish(100 * kRound) == 1);
    CHECK(board.violations(SB_CONFORMANCE) == 1);
    const Report &report = board.reports().front();
    CHECK(report.kind == SB_CONFORMANCE);
    CHECK(report.text.find("queue 5:") == 0);
    int64_t slack = 0;
    CHECK(board.shaper_least_slack(&slack, nullptr));
    CHECK(slack == -1);
    return true;
}

// Pops served while a debit is pending break the bound at once
bool fault_pop_while_pending()
{
    Scoreboard board(quiet());
    fresh(board);
    Bucket bucket;
    bucket.depth = 4;
    bucket.integer = 2;
    bucket.ignore_pending = true;
    bucket.configure(board, 0);
    bucket.run(board, 0, 40 * kRound);
    CHECK(board.finish(40 * kRound) == 1);
    CHECK(board.violations(SB_CONFORMANCE) == 1);
    CHECK(bucket.least_count < -8);
    return true;
}

bool fault_pop_reported_late()
{
    Scoreboard board(quiet());
    fresh(board);
    board.shaper_profile(0, 1, 3, 0, 8);
    board.shaper_queue(0, 2, 1);
    board.shaper_visit(3 * kRound + 4, 2);
    board.shaper_visit(4 * kRound + 4, 2);
    board.shaper_visit(5 * kRound + 4, 2);
    board.shaper_pop(4 * kRound + 2, 2, 3);
    CHECK(board.finish(6 * kRound) == 1);
    CHECK(board.violations(SB_CONFORMANCE) == 1);
    CHECK(board.reports().front().text.find("reported after") != std::string::npos);
    return true;
}

bool fault_no_settle_time()
{
    Scoreboard board(quiet());
    board.shaper_profile(0, 1, 3, 0, 8);
    board.shaper_queue(0, 2, 1);
    board.shaper_visit(4, 2);
    board.shaper_visit(4 + kRound, 2);
    CHECK(board.finish(2 * kRound) == 1);
    CHECK(board.violations(SB_CONFORMANCE) == 1);
    return true;
}

bool fault_burst_out_of_range()
{
    Scoreboard board(quiet());
    fresh(board);
    board.shaper_pop(10, 2, 9);
    CHECK(board.finish(20) == 1);
    CHECK(board.violations(SB_CONFORMANCE) == 1);
    return true;
}

// A core reset ends every segment, so the burst of a bucket loaded again after it is allowed
bool clean_reset_restarts()
{
    Scoreboard board(quiet());
    fresh(board);
    Bucket bucket;
    bucket.depth = 16;
    bucket.integer = 1;
    bucket.configure(board, 0);
    bucket.run(board, 0, 40 * kRound);
    board.discard_point(40 * kRound);
    bucket.applied = 0;
    bucket.count = 0;
    bucket.pending = false;
    bucket.debits.clear();
    bucket.run(board, 40 * kRound, 80 * kRound);
    CHECK(board.finish(80 * kRound) == 0);
    CHECK(board.stat(SB_STAT_SHAPER_SEGMENTS) == 2);
    return true;
}

}  // namespace

extern "C" int c_interface_conformance(void);

bool conformance_c_interface()
{
    CHECK(c_interface_conformance() == 0);
    return true;
}

const std::vector<std::pair<const char *, std::function<bool()>>> &conformance_tests(std::string **text)
{
    static const std::vector<std::pair<const char *, std::function<bool()>>> tests = {
        {"clean_greedy_bursts_of_eight", clean_greedy_bursts_of_eight},
        {"clean_greedy_reaches_bound", clean_greedy_reaches_bound},
        {"clean_single_event_bursts", clean_single_event_bursts},
        {"clean_profile_change", clean_profile_change},
        {"clean_unshaped_queue_unchecked", clean_unshaped_queue_unchecked},
        {"clean_exact_edge", clean_exact_edge},
        {"clean_pop_at_visit", clean_pop_at_visit},
        {"clean_reset_restarts", clean_reset_restarts},
        {"fault_short_debit", fault_short_debit},
        {"fault_pop_while_pending", fault_pop_while_pending},
        {"fault_pop_reported_late", fault_pop_reported_late},
        {"fault_no_settle_time", fault_no_settle_time},
        {"fault_burst_out_of_range", fault_burst_out_of_range},
        {"conformance_c_interface", conformance_c_interface},
    };
    *text = &failure;
    return tests;
}
