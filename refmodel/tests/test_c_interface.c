/* Scoreboard through the C interface */

#include "scoreboard.h"

struct seen {
    int reports;
    int kind;
    uint64_t id;
    int core;
    int other_core;
    uint64_t time;
};

static void remember(const sb_report *report, void *context)
{
    struct seen *seen = (struct seen *)context;
    if (seen->reports++ == 0) {
        seen->kind = report->kind;
        seen->id = report->id;
        seen->core = report->core;
        seen->other_core = report->other_core;
        seen->time = report->time;
    }
}

/* Bind one flow to cores 1 and 6 and expect exactly one double binding */
int c_interface_double_binding(void)
{
    struct seen seen = {0, -1, 0, -1, -1, 0};
    sb_scoreboard *board = sb_create();
    int failures = 0;

    sb_set_log(board, 0);
    sb_set_callback(board, remember, &seen);
    sb_accepted(board, 10, 100, 0, 42, 3);
    sb_accepted(board, 11, 101, 0, 42, 3);

    sb_burst_header(board, 20, 1, 0x11, 1);
    sb_delivered(board, 21, 1, 100);
    sb_burst_header(board, 22, 6, 0x12, 1);
    sb_delivered(board, 23, 6, 101);
    sb_completed(board, 30, 1, 0x11);
    sb_completed(board, 31, 6, 0x12);

    if (sb_finish(board, 40) != 1)
        failures++;
    if (sb_violations(board, SB_DOUBLE_BINDING) != 1)
        failures++;
    if (seen.reports != 1 || seen.kind != SB_DOUBLE_BINDING || seen.id != 101 || seen.core != 6 ||
        seen.other_core != 1 || seen.time != 23)
        failures++;
    if (sb_stat_value(board, SB_STAT_CONSUMED) != 2)
        failures++;
    sb_destroy(board);
    return failures;
}

/* Drop a link and take the re-delivery of its burst */
int c_interface_clean_drop(void)
{
    sb_scoreboard *board = sb_create();
    int failures = 0;

    sb_set_log(board, 0);
    sb_accepted(board, 1, 7, 2, 9, 0);
    sb_accepted(board, 2, 8, 2, 9, 0);
    sb_burst_header(board, 3, 8, 0x20, 2);
    sb_delivered(board, 4, 8, 7);
    sb_link_down(board, 5, 2);

    sb_burst_header(board, 6, 13, 0x30, 2);
    sb_delivered(board, 7, 13, 7);
    sb_delivered(board, 8, 13, 8);
    sb_completed(board, 9, 13, 0x30);
    sb_link_up(board, 10, 2);

    if (sb_finish(board, 11) != 0)
        failures++;
    if (sb_stat_value(board, SB_STAT_REDELIVERED) != 1 || sb_stat_value(board, SB_STAT_VOID_BURSTS) != 1)
        failures++;
    sb_destroy(board);
    return failures;
}

/* Append two hosts' events to one flow, dispatch them as a short burst, and take the completion */
int c_interface_short_burst(void)
{
    sb_scoreboard *board = sb_create();
    int failures = 0;

    sb_set_log(board, 0);
    sb_set_append_order(board, 1);
    sb_set_completion_acks(board, 1);
    sb_accepted(board, 1, 50, 0, 77, 1);
    sb_accepted(board, 2, 60, 3, 77, 1);
    sb_appended(board, 3, 60);
    sb_appended(board, 4, 50);
    sb_dispatched(board, 5, 2, 0x15, sb_append_mark(board));

    sb_burst_header(board, 6, 2, 0x15, 1);
    sb_delivered(board, 7, 2, 60);
    sb_completed(board, 8, 2, 0x15);
    sb_completion_taken(board, 9, 2, 0x15);
    sb_burst_header(board, 10, 2, 0x16, 1);
    sb_delivered(board, 11, 2, 50);
    sb_completed(board, 12, 2, 0x16);
    sb_completion_taken(board, 13, 2, 0x16);

    if (sb_finish(board, 14) != 1 || sb_violations(board, SB_BURST_SIZE) != 1)
        failures++;
    if (sb_stat_value(board, SB_STAT_COMPLETIONS_TAKEN) != 2 || sb_stat_value(board, SB_STAT_CONSUMED) != 2)
        failures++;
    sb_destroy(board);
    return failures;
}

/* Pop 12 events of a queue of depth 0 and rate 0.5 between two visits, where 9 are allowed */
int c_interface_conformance(void)
{
    sb_scoreboard *board = sb_create();
    int failures = 0;
    int64_t slack = 0;
    int queue = -1;
    int n;

    sb_set_log(board, 0);
    sb_set_shaper_settle_time(board, 260);
    sb_shaper_profile(board, 0, 7, 0, 32768, 0);
    sb_shaper_queue(board, 0, 30, 7);
    for (n = 3; n < 6; n++) {
        sb_shaper_visit(board, 128 * (uint64_t)n + 60, 30);
        if (n == 4) {
            sb_shaper_pop(board, 128 * 4 + 61, 30, 8);
            sb_shaper_pop(board, 128 * 4 + 90, 30, 4);
        }
    }

    if (sb_finish(board, 1000) != 1)
        failures++;
    if (sb_violations(board, SB_CONFORMANCE) != 1 || sb_stat_value(board, SB_STAT_SHAPER_POPS) != 2)
        failures++;
    if (!sb_shaper_least_slack(board, &slack, &queue) || slack != -3 || queue != 30)
        failures++;
    sb_destroy(board);
    return failures;
}
