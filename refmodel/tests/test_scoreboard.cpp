// Scoreboard unit tests

#include <sys/wait.h>
#include <unistd.h>

#include <csignal>
#include <cstdio>
#include <functional>
#include <initializer_list>
#include <string>
#include <vector>

#include "scoreboard.h"

extern "C" int c_interface_double_binding(void);
extern "C" int c_interface_clean_drop(void);
extern "C" int c_interface_short_burst(void);

using namespace sched;

const std::vector<std::pair<const char *, std::function<bool()>>> &conformance_tests(std::string **text);

namespace {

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

uint64_t id(int host, int number) { return uint64_t(host) << 56 | uint64_t(number); }

// Send a burst header and its events
void burst(Scoreboard &board, uint64_t &time, int core, unsigned tag, std::initializer_list<uint64_t> events)
{
    board.burst_header(time++, core, tag, int(events.size()));
    for (uint64_t event : events)
        board.delivered(time++, core, event);
}

// Count the violations of other kinds than the one expected
uint64_t others(const Scoreboard &board, sb_kind expected)
{
    uint64_t total = 0;
    for (int kind = 0; kind < SB_KIND_COUNT; kind++)
        if (kind != expected)
            total += board.violations(sb_kind(kind));
    return total;
}

// Clean sequences

bool clean_bursts()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    for (int n = 0; n < 6; n++)
        board.accepted(time++, id(0, n), 0, 5, 1);
    board.accepted(time++, id(1, 0), 1, 5, 1);
    board.accepted(time++, id(1, 1), 1, 77, 2);

    burst(board, time, 3, 0x10, {id(0, 0), id(1, 0), id(0, 1)});
    burst(board, time, 9, 0x20, {id(1, 1)});
    board.completed(time++, 3, 0x10);
    burst(board, time, 12, 0x30, {id(0, 2), id(0, 3), id(0, 4), id(0, 5)});
    board.completed(time++, 9, 0x20);
    board.completed(time++, 12, 0x30);

    CHECK(board.finish(time) == 0);
    CHECK(board.stat(SB_STAT_CONSUMED) == 8);
    CHECK(board.stat(SB_STAT_BURSTS) == 3);
    return true;
}

bool clean_hosts_interleave_in_one_flow()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 8, 0);
    board.accepted(time++, id(1, 0), 1, 8, 0);
    board.accepted(time++, id(0, 1), 0, 8, 0);

    // Order between hosts is not defined at the pins
    burst(board, time, 0, 1, {id(1, 0), id(0, 0), id(0, 1)});
    board.completed(time++, 0, 1);
    CHECK(board.finish(time) == 0);
    return true;
}

bool clean_drop_returns_burst()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    for (int n = 0; n < 5; n++)
        board.accepted(time++, id(2, n), 2, 300, 4);

    // Drop link 1 in the middle of a burst to core 5
    board.burst_header(time++, 5, 0x44, 3);
    board.delivered(time++, 5, id(2, 0));
    board.delivered(time++, 5, id(2, 1));
    board.link_down(time++, 1);

    // Re-deliver the void events first, then the rest
    burst(board, time, 14, 0x51, {id(2, 0), id(2, 1), id(2, 2), id(2, 3)});
    board.completed(time++, 5, 0x44);
    board.completed(time++, 14, 0x51);
    board.link_up(time++, 1);
    burst(board, time, 5, 0x81, {id(2, 4)});
    board.completed(time++, 5, 0x81);

    CHECK(board.finish(time) == 0);
    CHECK(board.stat(SB_STAT_VOID_BURSTS) == 1);
    CHECK(board.stat(SB_STAT_VOID_EVENTS) == 2);
    CHECK(board.stat(SB_STAT_REDELIVERED) == 2);
    CHECK(board.stat(SB_STAT_COMPLETIONS_IGNORED) == 1);
    return true;
}

bool clean_doubt_returned()
{
    Scoreboard board(quiet());
    board.set_settle_time(100);
    uint64_t time = 1000;
    board.accepted(time++, id(0, 0), 0, 9, 0);
    board.accepted(time++, id(0, 1), 0, 9, 0);

    // The completion was sent just before the drop, and the device never saw it
    burst(board, time, 2, 0x7, {id(0, 0), id(0, 1)});
    board.completed(time, 2, 0x7);
    time += 50;
    board.link_down(time++, 0);
    burst(board, time, 8, 0x9, {id(0, 0), id(0, 1)});
    board.completed(time++, 8, 0x9);

    CHECK(board.finish(time) == 0);
    CHECK(board.stat(SB_STAT_DOUBT_BURSTS) == 1);
    CHECK(board.stat(SB_STAT_DOUBT_RETURNED) == 1);
    CHECK(board.stat(SB_STAT_CONSUMED) == 2);
    return true;
}

bool clean_doubt_consumed()
{
    Scoreboard board(quiet());
    board.set_settle_time(100);
    uint64_t time = 1000;
    for (int n = 0; n < 3; n++)
        board.accepted(time++, id(0, n), 0, 9, 0);

    // The device took the completion before the drop
    burst(board, time, 2, 0x7, {id(0, 0), id(0, 1)});
    board.completed(time, 2, 0x7);
    time += 50;
    board.link_down(time++, 0);
    burst(board, time, 8, 0x9, {id(0, 2)});
    board.completed(time++, 8, 0x9);

    CHECK(board.finish(time) == 0);
    CHECK(board.stat(SB_STAT_DOUBT_CONSUMED) == 1);
    return true;
}

bool fault_doubt_never_resolved()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    board.accepted(time++, id(3, 0), 3, 1, 0);
    burst(board, time, 15, 0x3, {id(3, 0)});
    board.completed(time++, 15, 0x3);
    board.link_down(time++, 3);
    board.link_up(time++, 3);

    // Nothing decides the doubt, so the burst counts as lost
    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_LOSS) == 1);
    CHECK(board.stat(SB_STAT_DOUBT_UNRESOLVED) == 1);
    return true;
}

// Device append order and burst sizes

// Accept and append events in the order given
void accept_and_append(Scoreboard &board, uint64_t &time, int flow, std::initializer_list<uint64_t> events)
{
    for (uint64_t event : events)
        board.accepted(time++, event, int(event >> 56), flow, 0);
    for (uint64_t event : events)
        board.appended(time++, event);
}

bool clean_append_order_across_hosts()
{
    Scoreboard board(quiet());
    board.set_append_order(true);
    uint64_t time = 0;
    accept_and_append(board, time, 8, {id(1, 0), id(0, 0), id(2, 0), id(0, 1)});

    board.dispatched(time++, 0, 1, board.append_mark());
    burst(board, time, 0, 1, {id(1, 0), id(0, 0), id(2, 0), id(0, 1)});
    board.completed(time++, 0, 1);
    CHECK(board.finish(time) == 0);
    CHECK(board.stat(SB_STAT_APPENDED) == 4);
    CHECK(board.stat(SB_STAT_SIZE_EXACT) == 1);
    return true;
}

bool fault_reorder_across_hosts()
{
    Scoreboard board(quiet());
    board.set_append_order(true);
    uint64_t time = 0;
    accept_and_append(board, time, 8, {id(0, 0), id(1, 0), id(0, 1)});

    // Host 1's event overtakes host 0's, which was appended first
    burst(board, time, 0, 1, {id(1, 0), id(0, 0), id(0, 1)});
    board.completed(time++, 0, 1);
    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_ORDER) == 1);
    return true;
}

bool fault_reorder_across_hosts_between_bursts()
{
    Scoreboard board(quiet());
    board.set_append_order(true);
    uint64_t time = 0;
    accept_and_append(board, time, 8, {id(2, 0), id(3, 0)});

    burst(board, time, 4, 1, {id(3, 0)});
    board.completed(time++, 4, 1);
    burst(board, time, 9, 2, {id(2, 0)});
    board.completed(time++, 9, 2);
    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_ORDER) == 1);
    return true;
}

bool fault_append_against_acceptance()
{
    Scoreboard board(quiet());
    board.set_append_order(true);
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 8, 0);
    board.accepted(time++, id(0, 1), 0, 8, 0);
    board.appended(time++, id(0, 1));
    board.appended(time++, id(0, 0));

    burst(board, time, 0, 1, {id(0, 1), id(0, 0)});
    board.completed(time++, 0, 1);
    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_ORDER) == 1);
    return true;
}

bool fault_delivered_before_append()
{
    Scoreboard board(quiet());
    board.set_append_order(true);
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 8, 0);
    burst(board, time, 0, 1, {id(0, 0)});
    board.completed(time++, 0, 1);
    board.appended(time++, id(0, 0));
    CHECK(board.finish(time) >= 1);
    CHECK(board.violations(SB_ORDER) == 1);
    return true;
}

bool fault_never_appended()
{
    Scoreboard board(quiet());
    board.set_append_order(true);
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 8, 0);
    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_LOSS) == 1);
    return true;
}

bool clean_burst_sizes()
{
    Scoreboard board(quiet());
    board.set_append_order(true);
    uint64_t time = 0;
    std::vector<uint64_t> events;
    for (int n = 0; n < 11; n++)
        events.push_back(id(n % 2, n));
    for (uint64_t event : events)
        board.accepted(time++, event, int(event >> 56), 40, 3);
    for (int n = 0; n < 10; n++)
        board.appended(time++, events[n]);

    // Eight of ten at the dispatch, then two with one more appended before the header
    board.dispatched(time++, 6, 0x11, board.append_mark());
    burst(board, time, 6, 0x11, {events[0], events[1], events[2], events[3], events[4], events[5], events[6], events[7]});
    board.completed(time++, 6, 0x11);
    board.dispatched(time++, 2, 0x12, board.append_mark());
    board.appended(time++, events[10]);
    burst(board, time, 2, 0x12, {events[8], events[9]});
    board.completed(time++, 2, 0x12);

    // Without a dispatch mark, any size between the release and the header passes
    burst(board, time, 3, 0x13, {events[10]});
    board.completed(time++, 3, 0x13);
    CHECK(board.finish(time) == 0);
    CHECK(board.stat(SB_STAT_SIZE_EXACT) == 2);
    CHECK(board.stat(SB_STAT_SIZE_BOUNDED) == 1);
    return true;
}

bool fault_short_burst()
{
    Scoreboard board(quiet());
    board.set_append_order(true);
    uint64_t time = 0;
    accept_and_append(board, time, 40, {id(0, 0), id(1, 0), id(0, 1), id(1, 1), id(0, 2)});

    // Five were waiting at the dispatch, the burst takes three
    board.dispatched(time++, 6, 0x11, board.append_mark());
    burst(board, time, 6, 0x11, {id(0, 0), id(1, 0), id(0, 1)});
    board.completed(time++, 6, 0x11);
    burst(board, time, 7, 0x12, {id(1, 1), id(0, 2)});
    board.completed(time++, 7, 0x12);
    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_BURST_SIZE) == 1);
    return true;
}

bool fault_short_burst_bounded()
{
    Scoreboard board(quiet());
    board.set_append_order(true);
    uint64_t time = 0;
    accept_and_append(board, time, 40, {id(0, 0), id(0, 1), id(0, 2), id(0, 3)});

    // Three wait when the first burst completes, so the next must take all three
    burst(board, time, 6, 0x11, {id(0, 0)});
    board.completed(time++, 6, 0x11);
    burst(board, time, 7, 0x12, {id(0, 1), id(0, 2)});
    board.completed(time++, 7, 0x12);
    burst(board, time, 7, 0x13, {id(0, 3)});
    board.completed(time++, 7, 0x13);
    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_BURST_SIZE) == 1);
    return true;
}

bool fault_long_burst()
{
    Scoreboard board(quiet());
    board.set_append_order(true);
    uint64_t time = 0;
    accept_and_append(board, time, 40, {id(0, 0), id(0, 1)});
    board.accepted(time++, id(0, 2), 0, 40, 0);

    // The burst takes an event appended after its dispatch
    board.dispatched(time++, 6, 0x11, board.append_mark());
    board.appended(time++, id(0, 2));
    burst(board, time, 6, 0x11, {id(0, 0), id(0, 1), id(0, 2)});
    board.completed(time++, 6, 0x11);
    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_BURST_SIZE) == 1);
    return true;
}

// Completions acknowledged by the device

bool clean_doubt_taken_at_link_init()
{
    Scoreboard board(quiet());
    board.set_completion_acks(true);
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 9, 0);
    board.accepted(time++, id(0, 1), 0, 9, 0);
    burst(board, time, 2, 0x7, {id(0, 0)});
    board.completed(time++, 2, 0x7);
    board.link_down(time++, 0);
    board.completion_taken(time++, 2, 0x7);
    board.link_up(time++, 0);
    burst(board, time, 1, 0x8, {id(0, 1)});
    board.completed(time++, 1, 0x8);
    board.completion_taken(time++, 1, 0x8);
    CHECK(board.finish(time) == 0);
    CHECK(board.stat(SB_STAT_DOUBT_BURSTS) == 1);
    CHECK(board.stat(SB_STAT_CONSUMED) == 2);
    return true;
}

bool clean_doubt_returned_at_link_init()
{
    Scoreboard board(quiet());
    board.set_completion_acks(true);
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 9, 0);
    burst(board, time, 2, 0x7, {id(0, 0)});
    board.completed(time++, 2, 0x7);
    board.link_down(time++, 0);
    board.link_up(time++, 0);
    burst(board, time, 1, 0x8, {id(0, 0)});
    board.completed(time++, 1, 0x8);
    board.completion_taken(time++, 1, 0x8);
    CHECK(board.finish(time) == 0);
    CHECK(board.stat(SB_STAT_DOUBT_RETURNED) == 1);
    CHECK(board.stat(SB_STAT_REDELIVERED) == 1);
    return true;
}

bool fault_doubt_burst_lost()
{
    Scoreboard board(quiet());
    board.set_completion_acks(true);
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 9, 0);
    board.accepted(time++, id(0, 1), 0, 9, 0);
    burst(board, time, 2, 0x7, {id(0, 0), id(0, 1)});
    board.completed(time++, 2, 0x7);

    // The device never took the completion, returned the burst and lost it
    board.link_down(time++, 0);
    board.link_up(time++, 0);
    CHECK(board.finish(time) == 2);
    CHECK(board.violations(SB_LOSS) == 2);
    return true;
}

bool fault_doubt_burst_skipped()
{
    Scoreboard board(quiet());
    board.set_completion_acks(true);
    uint64_t time = 0;
    for (int n = 0; n < 3; n++)
        board.accepted(time++, id(0, n), 0, 9, 0);
    burst(board, time, 2, 0x7, {id(0, 0), id(0, 1)});
    board.completed(time++, 2, 0x7);
    board.link_down(time++, 0);

    // Another host gets the flow's next event, which looks as if the completion was taken
    burst(board, time, 5, 0x9, {id(0, 2)});
    board.completed(time++, 5, 0x9);
    board.completion_taken(time++, 5, 0x9);
    board.link_up(time++, 0);
    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_LOSS) == 1);
    return true;
}

bool fault_doubt_taken_and_redelivered()
{
    Scoreboard board(quiet());
    board.set_completion_acks(true);
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 9, 0);
    burst(board, time, 2, 0x7, {id(0, 0)});
    board.completed(time++, 2, 0x7);
    board.link_down(time++, 0);
    burst(board, time, 5, 0x9, {id(0, 0)});
    board.completed(time++, 5, 0x9);
    board.completion_taken(time++, 5, 0x9);
    board.completion_taken(time++, 2, 0x7);
    board.link_up(time++, 0);
    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_DUPLICATION) == 1);
    return true;
}

bool fault_doubt_open_at_end()
{
    Scoreboard board(quiet());
    board.set_completion_acks(true);
    uint64_t time = 0;
    board.accepted(time++, id(1, 0), 1, 9, 0);
    burst(board, time, 6, 0x7, {id(1, 0)});
    board.completed(time++, 6, 0x7);
    board.link_down(time++, 1);
    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_LOSS) == 1);
    CHECK(board.stat(SB_STAT_DOUBT_UNRESOLVED) == 1);
    return true;
}

// Planted faults

bool fault_double_binding()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    for (int n = 0; n < 4; n++)
        board.accepted(time++, id(0, n), 0, 11, 0);

    burst(board, time, 1, 0x1, {id(0, 0), id(0, 1)});
    burst(board, time, 7, 0x2, {id(0, 2), id(0, 3)});
    board.completed(time++, 1, 0x1);
    board.completed(time++, 7, 0x2);

    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_DOUBLE_BINDING) == 1);
    const Report &report = board.reports().at(0);
    CHECK(report.id == id(0, 2) && report.flow == 11 && report.core == 7 && report.other_core == 1);
    return true;
}

bool fault_double_binding_same_core()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 11, 0);
    board.accepted(time++, id(0, 1), 0, 11, 0);

    burst(board, time, 4, 0x1, {id(0, 0)});
    burst(board, time, 4, 0x2, {id(0, 1)});
    board.completed(time++, 4, 0x1);
    board.completed(time++, 4, 0x2);

    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_DOUBLE_BINDING) == 1);
    return true;
}

bool clean_rebind_after_completion()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 11, 0);
    board.accepted(time++, id(0, 1), 0, 11, 0);

    burst(board, time, 4, 0x1, {id(0, 0)});
    board.completed(time++, 4, 0x1);
    burst(board, time, 9, 0x2, {id(0, 1)});
    board.completed(time++, 9, 0x2);
    CHECK(board.finish(time) == 0);
    return true;
}

bool fault_reorder()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    for (int n = 0; n < 3; n++)
        board.accepted(time++, id(1, n), 1, 500, 9);

    burst(board, time, 6, 0x5, {id(1, 1), id(1, 0), id(1, 2)});
    board.completed(time++, 6, 0x5);

    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_ORDER) == 1);
    CHECK(board.reports().at(0).id == id(1, 0));
    return true;
}

bool fault_reorder_across_bursts()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    for (int n = 0; n < 3; n++)
        board.accepted(time++, id(1, n), 1, 500, 9);

    burst(board, time, 6, 0x5, {id(1, 0), id(1, 2)});
    board.completed(time++, 6, 0x5);
    burst(board, time, 6, 0x6, {id(1, 1)});
    board.completed(time++, 6, 0x6);

    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_ORDER) == 1);
    return true;
}

bool fault_reorder_in_redelivery()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    for (int n = 0; n < 2; n++)
        board.accepted(time++, id(0, n), 0, 70, 1);

    burst(board, time, 0, 0x1, {id(0, 0), id(0, 1)});
    board.link_down(time++, 0);
    burst(board, time, 4, 0x2, {id(0, 1), id(0, 0)});
    board.completed(time++, 4, 0x2);

    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_ORDER) == 1);
    return true;
}

bool fault_loss_never_delivered()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 1, 0);
    board.accepted(time++, id(0, 1), 0, 2, 0);
    burst(board, time, 0, 0x1, {id(0, 0)});
    board.completed(time++, 0, 0x1);

    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_LOSS) == 1);
    CHECK(board.reports().at(0).id == id(0, 1));
    return true;
}

bool fault_loss_return_skipped()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    for (int n = 0; n < 4; n++)
        board.accepted(time++, id(2, n), 2, 33, 5);

    // The device drops the void burst instead of returning it
    burst(board, time, 9, 0x1, {id(2, 0), id(2, 1)});
    board.link_down(time++, 2);
    burst(board, time, 1, 0x2, {id(2, 2), id(2, 3)});
    board.completed(time++, 1, 0x2);

    CHECK(board.finish(time) == 2);
    CHECK(board.violations(SB_LOSS) == 2);
    return true;
}

bool fault_loss_burst_never_completed()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 1, 0);
    burst(board, time, 3, 0x1, {id(0, 0)});

    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_LOSS) == 1);
    return true;
}

bool fault_duplication_in_burst()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 3, 0);
    board.accepted(time++, id(0, 1), 0, 3, 0);

    burst(board, time, 2, 0x1, {id(0, 0), id(0, 0), id(0, 1)});
    board.completed(time++, 2, 0x1);

    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_DUPLICATION) == 1);
    return true;
}

bool fault_duplication_after_completion()
{
    Scoreboard board(quiet());
    board.set_settle_time(100);
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 3, 0);
    burst(board, time, 2, 0x1, {id(0, 0)});
    board.completed(time, 2, 0x1);

    // A drop long after the completion does not excuse a re-delivery
    time += 500;
    board.link_down(time++, 0);
    board.link_up(time++, 0);
    burst(board, time, 2, 0x2, {id(0, 0)});
    board.completed(time++, 2, 0x2);

    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_DUPLICATION) == 1);
    return true;
}

bool fault_duplication_without_drop()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 3, 0);
    burst(board, time, 2, 0x1, {id(0, 0)});
    board.completed(time++, 2, 0x1);
    burst(board, time, 10, 0x2, {id(0, 0)});
    board.completed(time++, 10, 0x2);

    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_DUPLICATION) == 1);
    return true;
}

bool fault_duplication_while_live_elsewhere()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 3, 0);
    burst(board, time, 2, 0x1, {id(0, 0)});
    burst(board, time, 6, 0x2, {id(0, 0)});
    board.completed(time++, 2, 0x1);
    board.completed(time++, 6, 0x2);

    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_DUPLICATION) == 1);
    CHECK(board.reports().at(0).other_core == 2);
    return true;
}

// Other checks

bool unknown_and_recalled_ids()
{
    ScoreboardOptions options = quiet();
    options.recall = 2;
    Scoreboard board(options);
    uint64_t time = 0;

    // Retire four events of one flow, each at the next delivery of the flow
    for (int n = 0; n < 5; n++)
        board.accepted(time++, id(0, n), 0, 6, 0);
    for (int n = 0; n < 5; n++) {
        burst(board, time, 0, unsigned(n), {id(0, n)});
        board.completed(time++, 0, unsigned(n));
    }

    // Only the two most recent retired ids are still recalled
    burst(board, time, 1, 9, {id(0, 0)});
    burst(board, time, 2, 9, {id(0, 3)});
    burst(board, time, 3, 9, {id(0, 1)});
    burst(board, time, 4, 9, {id(3, 77)});
    CHECK(board.finish(time) == 4);
    CHECK(board.violations(SB_UNKNOWN_EVENT) == 3);
    CHECK(board.violations(SB_DUPLICATION) == 1);
    return true;
}

bool framing_errors()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    for (int n = 0; n < 6; n++)
        board.accepted(time++, id(0, n), 0, 20 + n, 0);

    // Event outside a burst, short burst, long burst, early completion, bad count
    board.delivered(time++, 0, id(0, 0));
    board.burst_header(time++, 0, 0x1, 2);
    board.delivered(time++, 0, id(0, 0));
    board.burst_header(time++, 0, 0x2, 1);
    board.delivered(time++, 0, id(0, 1));
    board.delivered(time++, 0, id(0, 2));
    board.burst_header(time++, 1, 0x3, 2);
    board.delivered(time++, 1, id(0, 3));
    board.completed(time++, 1, 0x3);
    board.burst_header(time++, 2, 0x4, 9);
    CHECK(board.violations(SB_FRAMING) == 5);

    // Tag reuse while live, and frames on a link that is down
    board.burst_header(time++, 0, 0x1, 1);
    board.link_down(time++, 3);
    board.burst_header(time++, 12, 0x5, 1);
    board.delivered(time++, 12, id(0, 4));
    CHECK(board.violations(SB_FRAMING) == 8);
    CHECK(board.violations(SB_MIXED_FLOW) == 1);
    return true;
}

bool mixed_flow()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    board.accepted(time++, id(0, 0), 0, 1, 0);
    board.accepted(time++, id(0, 1), 0, 2, 0);
    burst(board, time, 0, 0x1, {id(0, 0), id(0, 1)});
    board.completed(time++, 0, 0x1);

    CHECK(board.finish(time) == 1);
    CHECK(board.violations(SB_MIXED_FLOW) == 1);
    return true;
}

bool inflight_limit()
{
    Scoreboard board(quiet());
    board.set_inflight_limit(5, 2);
    uint64_t time = 0;
    for (int n = 0; n < 3; n++)
        board.accepted(time++, id(1, n), 1, 40 + n, 0);
    burst(board, time, 5, 0x1, {id(1, 0)});
    burst(board, time, 5, 0x2, {id(1, 1)});
    CHECK(board.violations(SB_INFLIGHT_LIMIT) == 0);
    burst(board, time, 5, 0x3, {id(1, 2)});
    CHECK(board.violations(SB_INFLIGHT_LIMIT) == 1);
    for (unsigned tag = 1; tag <= 3; tag++)
        board.completed(time++, 5, tag);
    CHECK(board.finish(time) == 1);
    return true;
}

bool id_reuse()
{
    Scoreboard board(quiet());
    board.accepted(0, 55, 0, 1, 0);
    board.accepted(1, 55, 1, 2, 0);
    CHECK(board.violations(SB_ID_REUSE) == 1);
    CHECK(board.stat(SB_STAT_ACCEPTED) == 1);
    return true;
}

bool report_fields_and_callback()
{
    Scoreboard board(quiet());
    std::vector<Report> seen;
    board.on_violation([&](const Report &report) { seen.push_back(report); });
    board.accepted(5, id(3, 1), 3, 4000, 63);
    board.accepted(6, id(3, 2), 3, 4000, 63);
    board.burst_header(7, 13, 0x99, 2);
    board.delivered(8, 13, id(3, 2));
    board.delivered(9, 13, id(3, 1));

    CHECK(seen.size() == 1);
    CHECK(seen[0].kind == SB_ORDER && seen[0].time == 9 && seen[0].id == id(3, 1));
    CHECK(seen[0].host == 3 && seen[0].flow == 4000 && seen[0].core == 13);
    CHECK(!seen[0].text.empty());
    return true;
}

bool abort_on_first()
{
    pid_t child = fork();
    if (child == 0) {
        ScoreboardOptions options = quiet();
        options.abort_on_first = true;
        Scoreboard board(options);
        board.delivered(0, 0, 1234);
        _exit(0);
    }
    int status = 0;
    CHECK(child > 0);
    CHECK(waitpid(child, &status, 0) == child);
    CHECK(WIFSIGNALED(status) && WTERMSIG(status) == SIGABRT);
    return true;
}

bool c_interface()
{
    CHECK(c_interface_double_binding() == 0);
    CHECK(c_interface_clean_drop() == 0);
    CHECK(c_interface_short_burst() == 0);
    CHECK(std::string(sb_kind_name(SB_LOSS)) == "loss");
    return true;
}

bool only_expected_kinds()
{
    Scoreboard board(quiet());
    uint64_t time = 0;
    for (int n = 0; n < 2; n++)
        board.accepted(time++, id(0, n), 0, 11, 0);
    burst(board, time, 1, 0x1, {id(0, 0)});
    burst(board, time, 7, 0x2, {id(0, 1)});
    board.completed(time++, 1, 0x1);
    board.completed(time++, 7, 0x2);
    board.finish(time);
    CHECK(others(board, SB_DOUBLE_BINDING) == 0);
    return true;
}

}  // namespace

int main()
{
    const std::vector<std::pair<const char *, std::function<bool()>>> tests = {
        {"clean_bursts", clean_bursts},
        {"clean_hosts_interleave_in_one_flow", clean_hosts_interleave_in_one_flow},
        {"clean_drop_returns_burst", clean_drop_returns_burst},
        {"clean_doubt_returned", clean_doubt_returned},
        {"clean_doubt_consumed", clean_doubt_consumed},
        {"fault_doubt_never_resolved", fault_doubt_never_resolved},
        {"clean_append_order_across_hosts", clean_append_order_across_hosts},
        {"fault_reorder_across_hosts", fault_reorder_across_hosts},
        {"fault_reorder_across_hosts_between_bursts", fault_reorder_across_hosts_between_bursts},
        {"fault_append_against_acceptance", fault_append_against_acceptance},
        {"fault_delivered_before_append", fault_delivered_before_append},
        {"fault_never_appended", fault_never_appended},
        {"clean_burst_sizes", clean_burst_sizes},
        {"fault_short_burst", fault_short_burst},
        {"fault_short_burst_bounded", fault_short_burst_bounded},
        {"fault_long_burst", fault_long_burst},
        {"clean_doubt_taken_at_link_init", clean_doubt_taken_at_link_init},
        {"clean_doubt_returned_at_link_init", clean_doubt_returned_at_link_init},
        {"fault_doubt_burst_lost", fault_doubt_burst_lost},
        {"fault_doubt_burst_skipped", fault_doubt_burst_skipped},
        {"fault_doubt_taken_and_redelivered", fault_doubt_taken_and_redelivered},
        {"fault_doubt_open_at_end", fault_doubt_open_at_end},
        {"clean_rebind_after_completion", clean_rebind_after_completion},
        {"fault_double_binding", fault_double_binding},
        {"fault_double_binding_same_core", fault_double_binding_same_core},
        {"fault_reorder", fault_reorder},
        {"fault_reorder_across_bursts", fault_reorder_across_bursts},
        {"fault_reorder_in_redelivery", fault_reorder_in_redelivery},
        {"fault_loss_never_delivered", fault_loss_never_delivered},
        {"fault_loss_return_skipped", fault_loss_return_skipped},
        {"fault_loss_burst_never_completed", fault_loss_burst_never_completed},
        {"fault_duplication_in_burst", fault_duplication_in_burst},
        {"fault_duplication_after_completion", fault_duplication_after_completion},
        {"fault_duplication_without_drop", fault_duplication_without_drop},
        {"fault_duplication_while_live_elsewhere", fault_duplication_while_live_elsewhere},
        {"unknown_and_recalled_ids", unknown_and_recalled_ids},
        {"framing_errors", framing_errors},
        {"mixed_flow", mixed_flow},
        {"inflight_limit", inflight_limit},
        {"id_reuse", id_reuse},
        {"report_fields_and_callback", report_fields_and_callback},
        {"abort_on_first", abort_on_first},
        {"c_interface", c_interface},
        {"only_expected_kinds", only_expected_kinds},
    };

    int passed = 0;
    int failed = 0;
    for (const auto &test : tests) {
        failure.clear();
        bool ok = test.second();
        if (ok) {
            passed++;
            printf("pass %s\n", test.first);
        } else {
            failed++;
            printf("FAIL %s: %s\n", test.first, failure.c_str());
        }
        fflush(stdout);
    }
    std::string *text = nullptr;
    for (const auto &test : conformance_tests(&text)) {
        text->clear();
        if (test.second()) {
            passed++;
            printf("pass %s\n", test.first);
        } else {
            failed++;
            printf("FAIL %s: %s\n", test.first, text->c_str());
        }
        fflush(stdout);
    }
    printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
