/* Event scoreboard */

#ifndef SCHED_SCOREBOARD_H
#define SCHED_SCOREBOARD_H

#include <stdint.h>
#include <stdio.h>

#ifdef __cplusplus
extern "C" {
#endif

enum sb_kind {
    SB_DOUBLE_BINDING = 0,
    SB_ORDER,
    SB_LOSS,
    SB_DUPLICATION,
    SB_UNKNOWN_EVENT,
    SB_FRAMING,
    SB_MIXED_FLOW,
    SB_INFLIGHT_LIMIT,
    SB_ID_REUSE,
    SB_BURST_SIZE,
    SB_CONFORMANCE,
    SB_KIND_COUNT
};

enum sb_stat {
    SB_STAT_ACCEPTED = 0,
    SB_STAT_DELIVERED,
    SB_STAT_REDELIVERED,
    SB_STAT_BURSTS,
    SB_STAT_COMPLETED,
    SB_STAT_COMPLETIONS_IGNORED,
    SB_STAT_CONSUMED,
    SB_STAT_VOID_BURSTS,
    SB_STAT_VOID_EVENTS,
    SB_STAT_DOUBT_BURSTS,
    SB_STAT_DOUBT_RETURNED,
    SB_STAT_DOUBT_CONSUMED,
    SB_STAT_LINK_DOWNS,
    SB_STAT_APPENDED,
    SB_STAT_COMPLETIONS_TAKEN,
    SB_STAT_DOUBT_UNRESOLVED,
    SB_STAT_SIZE_EXACT,
    SB_STAT_SIZE_BOUNDED,
    SB_STAT_SIZE_UNCHECKED,
    SB_STAT_HOST_MIXED_BURSTS,
    SB_STAT_SHAPER_VISITS,
    SB_STAT_SHAPER_SEGMENTS,
    SB_STAT_SHAPER_POPS,
    SB_STAT_SHAPER_EVENTS,
    SB_STAT_SHAPER_UNCHECKED_POPS,
    SB_STAT_SHAPER_INTERVALS,
    SB_STAT_COUNT
};

typedef struct sb_report {
    int kind;
    uint64_t time;
    uint64_t id;
    int host;
    int flow;
    int core;
    int other_core;
    const char *text;
} sb_report;

typedef struct sb_scoreboard sb_scoreboard;
typedef void (*sb_callback)(const sb_report *report, void *context);

sb_scoreboard *sb_create(void);
void sb_destroy(sb_scoreboard *board);

void sb_set_abort_on_first(sb_scoreboard *board, int enable);
void sb_set_settle_time(sb_scoreboard *board, uint64_t time);
void sb_set_inflight_limit(sb_scoreboard *board, int core, int limit);
void sb_set_print_limit(sb_scoreboard *board, unsigned limit);
void sb_set_log(sb_scoreboard *board, FILE *log);
void sb_set_callback(sb_scoreboard *board, sb_callback callback, void *context);
void sb_set_append_order(sb_scoreboard *board, int enable);
void sb_set_completion_acks(sb_scoreboard *board, int enable);

void sb_accepted(sb_scoreboard *board, uint64_t time, uint64_t id, int host, int flow, int queue);
void sb_appended(sb_scoreboard *board, uint64_t time, uint64_t id);
uint64_t sb_append_mark(const sb_scoreboard *board);
void sb_dispatched(sb_scoreboard *board, uint64_t time, int core, unsigned tag, uint64_t mark);
void sb_burst_header(sb_scoreboard *board, uint64_t time, int core, unsigned tag, int count);
void sb_delivered(sb_scoreboard *board, uint64_t time, int core, uint64_t id);
void sb_completed(sb_scoreboard *board, uint64_t time, int core, unsigned tag);
void sb_completion_taken(sb_scoreboard *board, uint64_t time, int core, unsigned tag);
void sb_discard_point(sb_scoreboard *board, uint64_t time);
void sb_link_down(sb_scoreboard *board, uint64_t time, int host);
void sb_link_up(sb_scoreboard *board, uint64_t time, int host);
uint64_t sb_finish(sb_scoreboard *board, uint64_t time);

void sb_set_shaper_settle_time(sb_scoreboard *board, uint64_t time);
void sb_shaper_profile(sb_scoreboard *board, uint64_t time, int profile, int integer, int fraction, int depth);
void sb_shaper_queue(sb_scoreboard *board, uint64_t time, int queue, int index);
void sb_shaper_visit(sb_scoreboard *board, uint64_t time, int queue);
void sb_shaper_pop(sb_scoreboard *board, uint64_t time, int queue, int count);
void sb_shaper_reset(sb_scoreboard *board, uint64_t time);
int sb_shaper_least_slack(const sb_scoreboard *board, int64_t *slack, int *queue);

uint64_t sb_violations(const sb_scoreboard *board, int kind);
uint64_t sb_total_violations(const sb_scoreboard *board);
uint64_t sb_stat_value(const sb_scoreboard *board, int stat);
const char *sb_kind_name(int kind);
const char *sb_stat_name(int stat);

#ifdef __cplusplus
}

#include <functional>
#include <memory>
#include <string>
#include <vector>

namespace sched {

constexpr int kHosts = 4;
constexpr int kCoresPerHost = 4;
constexpr int kCores = kHosts * kCoresPerHost;
constexpr int kFlows = 8192;
constexpr int kQueues = 64;
constexpr int kBurstMax = 8;
constexpr uint64_t kForever = ~uint64_t(0);

struct Report {
    sb_kind kind;
    uint64_t time;
    uint64_t id;
    int host;
    int flow;
    int core;
    int other_core;
    std::string text;
};

struct ScoreboardOptions {
    bool abort_on_first = false;
    uint64_t settle_time = kForever;
    size_t recall = size_t(1) << 20;
    unsigned print_limit = 20;
    size_t keep_reports = 1000;
    FILE *log = stderr;
};

class Scoreboard {
public:
    explicit Scoreboard(const ScoreboardOptions &options = ScoreboardOptions());
    ~Scoreboard();
    Scoreboard(const Scoreboard &) = delete;
    Scoreboard &operator=(const Scoreboard &) = delete;

    void set_abort_on_first(bool enable);
    void set_settle_time(uint64_t time);
    void set_inflight_limit(int core, int limit);
    void set_print_limit(unsigned limit);
    void set_log(FILE *log);
    void on_violation(std::function<void(const Report &)> callback);
    void set_append_order(bool enable);
    void set_completion_acks(bool enable);

    void accepted(uint64_t time, uint64_t id, int host, int flow, int queue);
    void appended(uint64_t time, uint64_t id);
    uint64_t append_mark() const;
    void dispatched(uint64_t time, int core, unsigned tag, uint64_t mark);
    void burst_header(uint64_t time, int core, unsigned tag, int count);
    void delivered(uint64_t time, int core, uint64_t id);
    void completed(uint64_t time, int core, unsigned tag);
    void completion_taken(uint64_t time, int core, unsigned tag);
    void discard_point(uint64_t time);
    void link_down(uint64_t time, int host);
    void link_up(uint64_t time, int host);
    uint64_t finish(uint64_t time);

    // Rate shaper settings as the shaper applies them, its visits and its served pops
    void set_shaper_settle_time(uint64_t time);
    void shaper_profile(uint64_t time, int profile, int integer, int fraction, int depth);
    void shaper_queue(uint64_t time, int queue, int index);
    void shaper_visit(uint64_t time, int queue);
    void shaper_pop(uint64_t time, int queue, int count);
    void shaper_reset(uint64_t time);
    bool shaper_least_slack(int64_t *slack, int *queue) const;

    uint64_t violations(sb_kind kind) const;
    uint64_t total_violations() const;
    uint64_t stat(sb_stat which) const;
    const std::vector<Report> &reports() const;
    void print_summary(FILE *out) const;

private:
    struct State;
    std::unique_ptr<State> state_;
};

}  // namespace sched

#endif

#endif
