// Pin-level scoreboard
#include "checker.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>

namespace tb {

namespace {
// A completion cannot act before its three words have crossed the pins
constexpr double COMPLETION_FRAME_PS = 3 * 4 * 1e6 / 600.0;

// Shaper settings are judged from two rounds and four core cycles after they change, when every
// carry that a visit uses comes from the new fraction
constexpr double SHAPER_SETTLE_PS = 260 * 1e6 / 90.0;

Checker* shaper_probe_checker = nullptr;

// Frames already in the transmit path still leave the pins this long after a core reset
constexpr double RESET_SETTLE_PS = 2e6;

// SRAM commands already issued still reach the pins this long after a core reset
constexpr double COMMANDS_UNDER_WAY_PS = 1e6;
}  // namespace

Checker::Checker() {
    events_.resize(1);
    accepted_.resize(1);
#ifdef TB_HAS_SCOREBOARD
    shared_.set_print_limit(10);
    shared_.set_log(stdout);
    shared_.set_completion_acks(true);
    shared_.on_violation([this](const sched::Report& report) {
        if (report.kind == SB_LOSS) shared_losses_.push_back(report.id);
    });
    shared_.set_shaper_settle_time(uint64_t(SHAPER_SETTLE_PS));
#endif
    shaper_probe_checker = this;
}

// Shaper probes: the shaper's copies of its registers, its visits and the served pops with their k
void Checker::shaper_profile(int profile, uint32_t data, double time_ps) {
#ifdef TB_HAS_SCOREBOARD
    shared_.shaper_profile(uint64_t(time_ps), profile, int((data >> 16) & 15), int(data & 0xffff), int((data >> 20) & 31));
#else
    (void)profile, (void)data, (void)time_ps;
#endif
}

void Checker::shaper_queue_word(int word, uint32_t indices, double time_ps) {
#ifdef TB_HAS_SCOREBOARD
    for (int i = 0; i < 8; i++) shared_.shaper_queue(uint64_t(time_ps), 8 * word + i, int((indices >> (3 * i)) & 7));
#else
    (void)word, (void)indices, (void)time_ps;
#endif
}

void Checker::shaper_visit(int queue, double time_ps) {
#ifdef TB_HAS_SCOREBOARD
    shared_.shaper_visit(uint64_t(time_ps), queue);
#else
    (void)queue, (void)time_ps;
#endif
}

void Checker::shaper_pop(int queue, int count, double judged_ps) {
#ifdef TB_HAS_SCOREBOARD
    shared_.shaper_pop(uint64_t(judged_ps), queue, count);
#else
    (void)queue, (void)count, (void)judged_ps;
#endif
}

void Checker::shaper_reset(double time_ps) {
#ifdef TB_HAS_SCOREBOARD
    shared_.shaper_reset(uint64_t(time_ps));
#else
    (void)time_ps;
#endif
}

bool Checker::shared_scoreboard() const {
#ifdef TB_HAS_SCOREBOARD
    return true;
#else
    return false;
#endif
}

// Tell the shared scoreboard once, in the host's acceptance order
void Checker::event_accepted(uint32_t id, double time_ps) {
    if (accepted_[id]) return;
    accepted_[id] = true;
    events_[id].order = accepted_count_[events_[id].host]++;
#ifdef TB_HAS_SCOREBOARD
    const EventRecord& event = events_[id];
    shared_.accepted(uint64_t(time_ps), id, event.host, event.fields.flow, event.fields.queue);
#else
    (void)time_ps;
#endif
}

// The RTL build names the flow engine's appends and dispatches, so order over all hosts and burst sizes are checked
void Checker::use_append_probe() {
    append_probe_ = true;
#ifdef TB_HAS_SCOREBOARD
    shared_.set_append_order(true);
#endif
}

void Checker::event_appended(uint32_t id, double time_ps) {
    if (id == 0 || id >= events_.size()) {
        error(time_ps, "append probe names event %u, which no host made", id);
        return;
    }
#ifdef TB_HAS_SCOREBOARD
    if (!accepted_[id] && accept_through_) accept_through_(events_[id].host, id, time_ps);
    if (!accepted_[id]) error(time_ps, "event %u appended to its flow before its host sent it", id);
    shared_.appended(uint64_t(time_ps), id);
#endif
}

void Checker::dispatch_accepted(int assembler) {
#ifdef TB_HAS_SCOREBOARD
    if (assembler >= 0 && assembler < HOSTS) dispatch_marks_[assembler] = shared_.append_mark();
#else
    (void)assembler;
#endif
}

void Checker::dispatch_bound(int assembler, int core, int tag, double time_ps) {
#ifdef TB_HAS_SCOREBOARD
    if (assembler >= 0 && assembler < HOSTS)
        shared_.dispatched(uint64_t(time_ps), core, unsigned(tag), dispatch_marks_[assembler]);
#else
    (void)assembler;
    (void)core;
    (void)tag;
    (void)time_ps;
#endif
}

std::string Checker::shared_mode() const {
#ifdef TB_HAS_SCOREBOARD
    char text[160];
    snprintf(text, sizeof text, "%s, burst sizes %lu exact, %lu bounded, %lu unchecked",
             append_probe_ ? "flow order from the append probe" : "order per host only",
             (unsigned long)shared_.stat(SB_STAT_SIZE_EXACT), (unsigned long)shared_.stat(SB_STAT_SIZE_BOUNDED),
             (unsigned long)shared_.stat(SB_STAT_SIZE_UNCHECKED));
    return text;
#else
    return "not built in";
#endif
}

void Checker::link_down(int host, double time_ps) {
    // Note the open bursts whose flow already has a later event on the device
    for (int burst : open_bursts_[host]) {
        BurstRecord& record = bursts_[burst];
        if (record.flow < 0) continue;
        const FlowRecord& flow = flows_[record.flow];
        size_t later = size_t(record.first_index) + size_t(record.count);
        if (later < flow.ids.size() && accepted_[flow.ids[later]]) record.later_accepted = true;
    }
#ifdef TB_HAS_SCOREBOARD
    shared_.link_down(uint64_t(time_ps), host);
#else
    (void)host;
    (void)time_ps;
#endif
}

void Checker::link_up(int host, double time_ps) {
#ifdef TB_HAS_SCOREBOARD
    shared_.link_up(uint64_t(time_ps), host);
#else
    (void)host;
    (void)time_ps;
#endif
}

void Checker::completion_leaves(int host, int core, int tag, double time_ps) {
#ifdef TB_HAS_SCOREBOARD
    shared_.completed(uint64_t(time_ps), host * CORES_PER_HOST + core, unsigned(tag));
#else
    (void)host;
    (void)core;
    (void)tag;
    (void)time_ps;
#endif
}

// Across a core reset, a loss report is explained when it names an event the device discarded
long Checker::shared_violations(double time_ps) {
#ifdef TB_HAS_SCOREBOARD
    long total = long(shared_.finish(uint64_t(time_ps)));
    if (core_resets_.empty() || total == 0) return total;
    long explained = 0;
    for (uint64_t id : shared_losses_)
        if (id < events_.size() && discarded_event(uint32_t(id))) explained++;
    printf("shared scoreboard: %ld of %ld reports are losses of events discarded by a core reset\n", explained, total);
    return total - explained;
#else
    (void)time_ps;
    return 0;
#endif
}

void Checker::shared_summary(FILE* out) const {
#ifdef TB_HAS_SCOREBOARD
    shared_.print_summary(out);
#else
    (void)out;
#endif
}

void Checker::error(double time_ps, const char* format, ...) {
    error_count_++;
    if (error_count_ > 25) return;
    char text[512];
    va_list arguments;
    va_start(arguments, format);
    vsnprintf(text, sizeof text, format, arguments);
    va_end(arguments);
    printf("ERROR: %.3f us: %s\n", time_ps * 1e-6, text);
    if (error_count_ == 25) printf("ERROR: further scoreboard errors not printed\n");
    fflush(stdout);
}

uint32_t Checker::new_event(int host, int flow, int queue, double time_ps) {
    generated_at_.push_back({time_ps, host});
    meter_.made(queue, time_ps);
    EventRecord record;
    record.host = host;
    record.fields.flow = flow;
    record.fields.queue = queue;
    record.fields.id = uint32_t(events_.size());
    FlowRecord& flow_record = flows_[flow];
    if (!flow_record.ids.empty() && flow_record.host != host) flow_record.shared = true;
    flow_record.host = host;
    record.fields.index = uint32_t(flow_record.ids.size());
    flow_record.ids.push_back(record.fields.id);
    events_.push_back(record);
    accepted_.push_back(false);
    generated_++;
    return record.fields.id;
}

// A flow is free when every earlier event of it has a completion the device accepted
void Checker::event_sent(uint32_t id, double first_bit_ps) {
    EventRecord& record = events_[id];
    record.sends++;
    if (record.sends > 1) return;
    FlowRecord& flow = flows_[record.fields.flow];
    record.first_bit_ps = first_bit_ps;
    record.free_flow = !flow.shared && flow.committed == record.fields.index && flow.first_sent == record.fields.index;
    if (flow.first_sent == record.fields.index) flow.first_sent++;
}

void Checker::event_rejected(uint32_t id) {
    rejects_++;
    events_[id].sends += 1;
}

int Checker::burst_started(int host, int core, int tag, int count, double header_ps) {
    BurstRecord record;
    record.host = host;
    record.core = core;
    record.tag = tag;
    record.count = count;
    record.mark = disturbances_[host];
    record.header_ps = header_ps;
    bursts_.push_back(record);
    int burst = int(bursts_.size()) - 1;
    open_bursts_[host].push_back(burst);
    bursts_delivered_++;
    burst_events_ += count;
    core_bursts_[host * CORES_PER_HOST + core]++;
    core_burst_events_[host * CORES_PER_HOST + core] += count;
    if (count == 8) core_full_bursts_[host * CORES_PER_HOST + core]++;
#ifdef TB_HAS_SCOREBOARD
    shared_.burst_header(uint64_t(header_ps), host * CORES_PER_HOST + core, unsigned(tag), count);
#endif
    return burst;
}

// Decide from the first event where the flow stands, then check the rest run on from it
void Checker::start_flow_burst(int burst, BurstRecord& record, const EventFields& fields, double time_ps) {
    FlowRecord& flow = flows_[fields.flow];
    record.flow = fields.flow;
    record.first_index = fields.index;
    uint32_t start = fields.index;
    if (flow.shared) return;
    if (skip_after_reset(burst, record, flow, start, time_ps)) return;
    if (flow.current >= 0 && flow.current != burst) {
        BurstRecord& previous = bursts_[flow.current];
        uint32_t previous_end = previous.first_index + uint32_t(previous.count);
        bool in_doubt = disturbances_[previous.host] > previous.mark;
        if (previous.state == ACCEPTED || previous.state == RETURNED) {
            if (start != flow.committed)
                error(time_ps, "flow %d: burst to host %d core %d starts at event %u, expected %u",
                      fields.flow, record.host, record.core, start, flow.committed);
        } else if (start == previous_end && previous.state == COMPLETION_SENT
                   && record.header_ps >= previous.completion_ps + COMPLETION_FRAME_PS) {
            previous.inferred_accepted = true;
            flow.committed = previous_end;
        } else if (start == previous.first_index && in_doubt) {
            previous.inferred_returned = true;
        } else if (start == previous_end) {
            error(time_ps, "flow %d held by host %d core %d and given to host %d core %d",
                  fields.flow, previous.host, previous.core, record.host, record.core);
        } else {
            error(time_ps, "flow %d: burst to host %d core %d starts at event %u, previous burst covered %u to %u",
                  fields.flow, record.host, record.core, start, previous.first_index, previous_end - 1);
        }
    } else if (start != flow.committed) {
        error(time_ps, "flow %d: burst to host %d core %d starts at event %u, expected %u",
              fields.flow, record.host, record.core, start, flow.committed);
    }
    flow.current = burst;
}

void Checker::burst_event(int burst, const Descriptor& descriptor, double time_ps) {
    BurstRecord& record = bursts_[burst];
    EventFields fields;
    if (!parse_descriptor(descriptor, fields) || fields.id == 0 || fields.id >= events_.size()) {
        error(time_ps, "host %d core %d: corrupt descriptor %016llx%016llx", record.host, record.core,
              (unsigned long long)descriptor.high, (unsigned long long)descriptor.low);
        record.received++;
        return;
    }
    EventRecord& event = events_[fields.id];
#ifdef TB_HAS_SCOREBOARD
    if (!accepted_[fields.id] && accept_through_) accept_through_(event.host, fields.id, time_ps);
    shared_.delivered(uint64_t(time_ps), record.host * CORES_PER_HOST + record.core, fields.id);
#endif
    if (!(event.fields.flow == fields.flow && event.fields.index == fields.index && event.fields.queue == fields.queue)) {
        error(time_ps, "event %u: descriptor fields changed", fields.id);
    }
    if (event.sends == 0) error(time_ps, "event %u delivered before it was sent", fields.id);
    record.ids.push_back(fields.id);
    if (record.received == 0) {
        start_flow_burst(burst, record, fields, time_ps);
    } else if (fields.flow != record.flow) {
        error(time_ps, "host %d core %d: burst mixes flows %d and %d", record.host, record.core, record.flow, fields.flow);
    } else if (!flows_[fields.flow].shared && fields.index != record.first_index + uint32_t(record.received)) {
        error(time_ps, "flow %d: event %u out of order in burst, expected %u", fields.flow, fields.index,
              record.first_index + uint32_t(record.received));
    }
    record.received++;
    if (record.received == record.count) record.state = HELD;
    delivered_++;
    event.deliveries++;
    event.last_delivery_ps = time_ps;
    meter_.delivered(record.host, record.core, fields.id, event.fields.queue, event.deliveries == 1, time_ps);
    last_delivery_ps_ = time_ps;
    if (event.deliveries == 1 && time_ps >= window_start_ && time_ps <= window_end_) delivered_in_window_++;
    if (event.deliveries == 1) {
        first_deliveries_ps_.push_back(time_ps);
        first_delivery_hosts_.push_back(event.host);
    }

    // Record the pin-to-pin latency of a free-flow event on its first delivery
    if (event.deliveries == 1 && event.free_flow && event.sends == 1 && event.first_bit_ps >= 0) {
        double latency = record.header_ps - event.first_bit_ps;
        int bin = latency < 0 ? 0 : int(latency / BIN_PS);
        latency_bins_[bin > BINS ? BINS : bin]++;
        latency_count_++;
        latency_sum_ += latency;
        if (latency > latency_max_) latency_max_ = latency;
        host_latency_count_[record.host]++;
        host_latency_sum_[record.host] += latency;
        if (latency > host_latency_max_[record.host]) host_latency_max_[record.host] = latency;
        int core = record.host * CORES_PER_HOST + record.core;
        core_latency_count_[core]++;
        if (latency > core_latency_max_[core]) core_latency_max_[core] = latency;
        free_events_.push_back({latency, fields.id, fields.flow, record.host, record.core, record.tag, event.first_bit_ps,
                                record.header_ps});
    }
}

// Latest burst of a flow, -1 before its first
int Checker::flow_burst(int flow) const {
    auto found = flows_.find(flow);
    return found == flows_.end() ? -1 : found->second.current;
}

// A flow that only this host has made, so the pin scoreboard follows its bursts
bool Checker::own_flow(int flow, int host) const {
    auto found = flows_.find(flow);
    return found != flows_.end() && found->second.host == host && !found->second.shared;
}

bool Checker::burst_complete(int burst) const { return bursts_[burst].received >= bursts_[burst].count; }

void Checker::burst_abandoned(int burst, double) {
    BurstRecord& record = bursts_[burst];
    if (record.state == RECEIVING) record.state = HELD;
}

void Checker::completion_sent(int burst, double time_ps) {
    BurstRecord& record = bursts_[burst];
    if (record.completion_ps <= 0) record.completion_ps = time_ps;
    record.completion_copies.push_back(time_ps);
    if (record.state != HELD) return;
    record.state = COMPLETION_SENT;
}

void Checker::commit(BurstRecord& record) {
    FlowRecord& flow = flows_[record.flow];
    if (flow.shared) {
        for (uint32_t id : record.ids) {
            EventRecord& event = events_[id];
            event.completed = true;
            if (event.skipped) {
                event.skipped = false;
                discarded_--;
            }
        }
        completed_ += record.count;
        return;
    }
    uint32_t end = record.first_index + uint32_t(record.count);
    if (flow.current >= 0 && &bursts_[flow.current] == &record) flow.committed = end;
    for (uint32_t index = record.first_index; index < end && index < flow.ids.size(); index++) {
        EventRecord& event = events_[flow.ids[index]];
        event.completed = true;
        if (event.skipped) {
            event.skipped = false;
            discarded_--;
        }
    }
    completed_ += record.count;
}

void Checker::completion_accepted(int burst, double time_ps) {
    BurstRecord& record = bursts_[burst];
#ifdef TB_HAS_SCOREBOARD
    shared_.completion_taken(uint64_t(time_ps), record.host * CORES_PER_HOST + record.core, unsigned(record.tag));
#endif
    if (record.state == RETURNED) {
        accepted_completions_.push_back({burst, true});
        return;
    }
    if (record.state != COMPLETION_SENT) {
        error(time_ps, "host %d core %d: completion accepted in state %d", record.host, record.core, int(record.state));
        return;
    }
    accepted_completions_.push_back({burst, false});
    if (record.inferred_returned)
        error(time_ps, "flow %d: events %u to %u given to another core although their completion was accepted",
              record.flow, record.first_index, record.first_index + record.count - 1);
    record.state = ACCEPTED;
    commit(record);
}

// Every burst of the host that has no accepted completion was returned by the device
void Checker::session_renewed(int host, double time_ps) {
    disturbances_[host]++;
    for (int burst : open_bursts_[host]) {
        BurstRecord& record = bursts_[burst];
        if (record.state == ACCEPTED || record.state == RETURNED) continue;
        if (record.inferred_accepted)
            error(time_ps, "flow %d released by host %d core %d without an accepted completion",
                  record.flow, record.host, record.core);
        record.state = RETURNED;
        returned_bursts_++;
        if (record.later_accepted) returned_ahead_++;
        if (record.flow >= 0) {
            FlowRecord& flow = flows_[record.flow];
            if (flow.current == burst) flow.committed = record.first_index;
        }
    }
    std::vector<int> still_open;
    open_bursts_[host].swap(still_open);
}

// The first burst of a flow after a core reset may pass over events that were on chip at the reset
bool Checker::skip_after_reset(int burst, BurstRecord& record, FlowRecord& flow, uint32_t start, double time_ps) {
    if (core_resets_.empty() || flow.resets_seen == core_resets_.size()
        || record.header_ps <= core_resets_.back() + RESET_SETTLE_PS)
        return false;
    flow.resets_seen = core_resets_.size();
    double reset = core_resets_.back();
    uint32_t base = flow.committed;
    if (start < base) {
        error(time_ps, "flow %d: burst to host %d core %d after the core reset starts at event %u, %u were completed",
              record.flow, record.host, record.core, start, base);
    }
    for (uint32_t index = base; index < start && index < flow.ids.size(); index++) {
        EventRecord& event = events_[flow.ids[index]];
        if (event.sends == 0 || event.first_bit_ps >= reset) {
            error(time_ps, "flow %d: event %u passed over after the core reset, but it was sent after the reset",
                  record.flow, index);
        }
        if (!event.skipped && !event.completed) {
            event.skipped = true;
            discarded_++;
        }
    }
    if (start > base) flow.committed = start;
    flow.current = burst;
    return true;
}

void Checker::core_reset(double time_ps) {
    core_resets_.push_back(time_ps);
#ifdef TB_HAS_SCOREBOARD
    shared_.discard_point(uint64_t(time_ps));
#endif
    for (int host = 0; host < HOSTS; host++) disturbances_[host]++;
}

// Quiet after a core reset: nothing outstanding but events sent before the last reset, nothing delivered lately
bool Checker::settled(double time_ps) const {
    if (core_resets_.empty()) return drained();
    if (time_ps - last_delivery_ps_ < 100e6 || time_ps - core_resets_.back() < 100e6) return false;
    for (size_t id = 1; id < events_.size(); id++) {
        const EventRecord& event = events_[id];
        if (event.completed || event.skipped) continue;
        if (event.sends == 0 || event.first_bit_ps >= core_resets_.back()
            || event.last_delivery_ps >= core_resets_.back() + RESET_SETTLE_PS)
            return false;
    }
    return true;
}

bool Checker::discarded_event(uint32_t id) const {
    const EventRecord& event = events_[id];
    return !event.completed && (event.skipped || (discards_classified_ && event.order >= 0 && event.sends > 0
        && !core_resets_.empty() && event.first_bit_ps < core_resets_.back()
        && event.last_delivery_ps < core_resets_.back()));
}

// Sort the events left over after core resets into discards, and check that each host lost a prefix
void Checker::classify_discards(double time_ps) {
    if (core_resets_.empty() || discards_classified_) return;
    discards_classified_ = true;
    for (size_t id = 1; id < events_.size(); id++) {
        const EventRecord& event = events_[id];
        if (event.completed || event.skipped) continue;
        if (discarded_event(uint32_t(id))) discarded_++;
    }
    for (double reset : core_resets_) {
        for (int host = 0; host < HOSTS; host++) {
            long kept_low = -1, lost_high = -1;
            size_t kept_id = 0, lost_id = 0;
            for (size_t id = 1; id < events_.size(); id++) {
                const EventRecord& event = events_[id];
                if (event.host != host || event.order < 0 || event.sends == 0 || event.first_bit_ps >= reset) continue;
                if (event.last_delivery_ps > reset + RESET_SETTLE_PS) {
                    if (kept_low < 0 || event.order < kept_low) {
                        kept_low = event.order;
                        kept_id = id;
                    }
                } else if (!event.completed && event.order > lost_high) {
                    lost_high = event.order;
                    lost_id = id;
                }
            }
            if (kept_low >= 0 && lost_high > kept_low) {
                const EventRecord& kept = events_[kept_id];
                const EventRecord& lost = events_[lost_id];
                error(time_ps, "host %d: core reset at %.3f us discarded the host's accepted event %ld (flow %d index %u, "
                      "sent %.3f us, last delivered %.3f us) but kept its earlier event %ld (flow %d index %u, sent %.3f us, "
                      "delivered again %.3f us)", host, reset * 1e-6, lost_high, lost.fields.flow, lost.fields.index,
                      lost.first_bit_ps * 1e-6, lost.last_delivery_ps * 1e-6, kept_low, kept.fields.flow, kept.fields.index,
                      kept.first_bit_ps * 1e-6, kept.last_delivery_ps * 1e-6);
            }
        }
    }
    long discard_low, discard_high, stale_low, stale_high;
    completion_ranges(&discard_low, &discard_high, &stale_low, &stale_high);
    printf("core resets %zu: %ld events discarded, %ld more counted with bursts whose completion came after the "
           "reset, up to %ld more with completions sent just before it\n", core_resets_.size(), discarded_,
           discard_low - discarded_, discard_high - discard_low);
}

// Place each accepted completion against the core resets. A copy of a
// completion sent at or after a reset reaches the link after the reset has
// ended the session, so it is never accepted in that session. A completion
// accepted after the session of its burst had ended is stale, and counts
// against the last reset if a copy of it was sent after that reset. One
// accepted in its own session found its record cleared if no copy was sent
// before a reset that came while the burst was out, and may have if the
// last copy sent before that reset was sent in the 2 us before it. Its
// burst's events were then still held, so the reset counted them as
// discarded. STALE_COMPLETIONS counts from the last reset only.
void Checker::completion_ranges(long* discard_low, long* discard_high, long* stale_low, long* stale_high) const {
    *discard_low = *discard_high = discarded_;
    *stale_low = *stale_high = 0;
    double last_reset = core_resets_.empty() ? -1 : core_resets_.back();
    for (const AcceptedCompletion& completion : accepted_completions_) {
        const BurstRecord& record = bursts_[completion.burst];
        if (completion.session_ended) {
            if (!record.completion_copies.empty() && record.completion_copies.back() > last_reset) {
                (*stale_low)++;
                (*stale_high)++;
            }
            continue;
        }
        for (double reset : core_resets_) {
            if (record.header_ps >= reset) continue;
            double last_before = -1;
            for (double copy : record.completion_copies)
                if (copy < reset) last_before = copy;
            bool after = last_before < 0;
            bool maybe = !after && last_before > reset - 2e6;
            if (after) *discard_low += record.count;
            if (after || maybe) *discard_high += record.count;
            if (reset == last_reset && after) (*stale_low)++;
            if (reset == last_reset && (after || maybe)) (*stale_high)++;
        }
    }
}

// Expected counter ranges for register reads at the end of the run
bool Checker::expected_range(const std::string& name, uint32_t* low, uint32_t* high) const {
    long discard_low, discard_high, stale_low, stale_high;
    completion_ranges(&discard_low, &discard_high, &stale_low, &stale_high);
    if (name == "discarded") {
        *low = uint32_t(discard_low);
        *high = uint32_t(discard_high);
        return true;
    }
    if (name == "stale") {
        *low = uint32_t(stale_low);
        *high = uint32_t(stale_high);
        return true;
    }
    return false;
}

double Checker::window_rate() const {
    double length = window_end_ - window_start_;
    return length > 0 ? delivered_in_window_ / (length * 1e-12) : 0;
}

// First deliveries of one host's events, or every host's, per second over a window
double Checker::rate_between(int host, double from_ps, double to_ps) const {
    long count = 0;
    for (size_t i = 0; i < first_deliveries_ps_.size(); i++)
        if (first_deliveries_ps_[i] >= from_ps && first_deliveries_ps_[i] < to_ps
            && (host < 0 || first_delivery_hosts_[i] == host))
            count++;
    return to_ps > from_ps ? count / ((to_ps - from_ps) * 1e-12) : 0;
}

// Events one host, or every host, made per second over a window
double Checker::offered_between(int host, double from_ps, double to_ps) const {
    long count = 0;
    for (const auto& made : generated_at_)
        if (made.first >= from_ps && made.first < to_ps && (host < 0 || made.second == host)) count++;
    return to_ps > from_ps ? count / ((to_ps - from_ps) * 1e-12) : 0;
}

void Checker::final_check(double time_ps) {
    if (final_checked_) return;
    final_checked_ = true;
    classify_discards(time_ps);
    long missing = 0;
    for (const auto& entry : flows_) {
        const FlowRecord& flow = entry.second;
        bool complete = true;
        for (uint32_t index = flow.shared ? 0 : flow.committed; index < flow.ids.size(); index++)
            complete = complete && (events_[flow.ids[index]].completed || discarded_event(flow.ids[index]));
        if (!complete) {
            if (missing < 5)
                error(time_ps, "flow %d (host %d): %zu events generated, %u completed", entry.first, flow.host,
                      flow.ids.size(), flow.committed);
            missing++;
        }
    }
    if (missing > 0) error(time_ps, "%ld flows did not complete every event", missing);
}

// Nearest-rank percentile of the free-flow latencies, over the run or on one host or core
double Checker::latency_percentile_ps(double share, int host, int core) const {
    std::vector<double> sorted;
    for (const SlowEvent& event : free_events_)
        if ((host < 0 || event.host == host) && (core < 0 || event.core == core)) sorted.push_back(event.latency_ps);
    if (sorted.empty()) return 0;
    size_t rank = size_t(std::ceil(share * double(sorted.size())));
    rank = std::min(std::max(rank, size_t(1)), sorted.size());
    std::nth_element(sorted.begin(), sorted.begin() + long(rank - 1), sorted.end());
    return sorted[rank - 1];
}

// Slowest free-flow events, over the run or on one host or core
std::vector<Checker::SlowEvent> Checker::slowest(size_t count, int host, int core) const {
    std::vector<SlowEvent> chosen;
    for (const SlowEvent& event : free_events_)
        if ((host < 0 || event.host == host) && (core < 0 || event.core == core)) chosen.push_back(event);
    std::sort(chosen.begin(), chosen.end(), [](const SlowEvent& a, const SlowEvent& b) { return a.latency_ps > b.latency_ps; });
    if (chosen.size() > count) chosen.resize(count);
    return chosen;
}

void Checker::report(FILE* out, const Config& config) const {
    fprintf(out, "events generated %ld, delivered %ld, completed %ld, rejects %ld, returned bursts %ld\n",
            generated_, delivered_, completed_, rejects_, returned_bursts_);
    if (returned_bursts_ > 0)
        fprintf(out, "returned bursts whose flow had a later event accepted when the link went down: %ld\n",
                returned_ahead_);
    fprintf(out, "bursts %ld, average burst %.2f events\n", bursts_delivered_,
            bursts_delivered_ ? double(burst_events_) / bursts_delivered_ : 0.0);
    for (int host = 0; host < HOSTS; host++) {
        fprintf(out, "  host %d bursts by core (count, average, share of eight):", host);
        for (int c = host * CORES_PER_HOST; c < (host + 1) * CORES_PER_HOST; c++)
            fprintf(out, " %ld %.2f %.0f%%", core_bursts_[c], core_bursts_[c] ? double(core_burst_events_[c]) / core_bursts_[c] : 0.0,
                    core_bursts_[c] ? 100.0 * core_full_bursts_[c] / core_bursts_[c] : 0.0);
        fprintf(out, "\n");
    }
    fprintf(out, "delivered in the measurement window (%.1f to %.1f us): %.2f M events/s\n", window_start_ * 1e-6,
            window_end_ * 1e-6, window_rate() * 1e-6);
    if (latency_count_ == 0) {
        fprintf(out, "free-flow latency: no free-flow events\n");
        return;
    }
    fprintf(out, "free-flow latency, pin to pin: %ld events, mean %.1f ns, max %.1f ns\n", latency_count_,
            latency_sum_ / latency_count_ * 1e-3, latency_max_ * 1e-3);
    fprintf(out, "free-flow latency percentiles: 99th %.1f ns, 99.9th %.1f ns\n", latency_percentile_ps(0.99) * 1e-3,
            latency_percentile_ps(0.999) * 1e-3);
    for (int host = 0; host < HOSTS; host++)
        if (host_latency_count_[host] > 0)
            fprintf(out, "  host %d: %ld events, mean %.1f ns, max %.1f ns; by core %ld/%.0f %ld/%.0f %ld/%.0f %ld/%.0f ns\n",
                    host, host_latency_count_[host], host_latency_sum_[host] / host_latency_count_[host] * 1e-3,
                    host_latency_max_[host] * 1e-3, core_latency_count_[4 * host], core_latency_max_[4 * host] * 1e-3,
                    core_latency_count_[4 * host + 1], core_latency_max_[4 * host + 1] * 1e-3,
                    core_latency_count_[4 * host + 2], core_latency_max_[4 * host + 2] * 1e-3,
                    core_latency_count_[4 * host + 3], core_latency_max_[4 * host + 3] * 1e-3);
    long peak = 1;
    for (int i = 0; i <= BINS; i++) peak = latency_bins_[i] > peak ? latency_bins_[i] : peak;
    for (int i = 0; i <= BINS; i++) {
        if (latency_bins_[i] == 0) continue;
        int bar = int(50.0 * latency_bins_[i] / peak);
        if (i < BINS)
            fprintf(out, "  %5.0f-%5.0f ns %8ld %s\n", i * BIN_PS * 1e-3, (i + 1) * BIN_PS * 1e-3, latency_bins_[i],
                    std::string(bar, '#').c_str());
        else
            fprintf(out, "  over %5.0f ns %8ld %s\n", i * BIN_PS * 1e-3, latency_bins_[i], std::string(bar, '#').c_str());
    }
    if (config.report_dispatch_gap) dispatch_gap_report(out);

    // Print the delivered rate window by window from the start of the traffic
    if (config.rate_timeline_ps > 0 && !first_deliveries_ps_.empty()) {
        double start = first_deliveries_ps_.front();
        std::vector<long> counts;
        for (double time : first_deliveries_ps_) {
            size_t slot = size_t((time - start) / config.rate_timeline_ps);
            if (slot >= counts.size()) counts.resize(slot + 1, 0);
            counts[slot]++;
        }
        fprintf(out, "delivered rate by %.0f us window:\n", config.rate_timeline_ps * 1e-6);
        for (size_t i = 0; i < counts.size(); i++)
            fprintf(out, "  %8.1f us %7.2f M events/s\n", (start + i * config.rate_timeline_ps) * 1e-6,
                    counts[i] / (config.rate_timeline_ps * 1e-12) * 1e-6);
    }
}

// For every burst, how long after its header left the pins the next event of the flow came in
void Checker::dispatch_gap_report(FILE* out) const {
    constexpr int GAP_BINS = 40;
    constexpr double GAP_BIN_PS = 20e3;
    constexpr double GAP_LOW_PS = -400e3;
    long bins[GAP_BINS] = {};
    long below = 0, above = 0, samples = 0;
    for (const BurstRecord& burst : bursts_) {
        if (burst.flow < 0) continue;
        const FlowRecord& flow = flows_.at(burst.flow);
        if (flow.shared) continue;
        uint32_t next = burst.first_index + uint32_t(burst.count);
        if (next >= flow.ids.size()) continue;
        const EventRecord& event = events_[flow.ids[next]];
        if (event.first_bit_ps < 0) continue;
        double gap = event.first_bit_ps - burst.header_ps;
        samples++;
        int bin = int(std::floor((gap - GAP_LOW_PS) / GAP_BIN_PS));
        if (bin < 0) below++;
        else if (bin >= GAP_BINS) above++;
        else bins[bin]++;
    }
    fprintf(out, "next event of the flow, first bit in, minus burst header first bit out: %ld bursts\n", samples);
    fprintf(out, "  before %5.0f ns %8ld\n", GAP_LOW_PS * 1e-3, below);
    for (int i = 0; i < GAP_BINS; i++)
        fprintf(out, "  %5.0f to %5.0f ns %8ld\n", (GAP_LOW_PS + i * GAP_BIN_PS) * 1e-3,
                (GAP_LOW_PS + (i + 1) * GAP_BIN_PS) * 1e-3, bins[i]);
    fprintf(out, "  after %5.0f ns %8ld\n", (GAP_LOW_PS + GAP_BINS * GAP_BIN_PS) * 1e-3, above);
}

// Collect the four words of an event, then place it by its address
void SpillWatch::word(double time_ps, bool write, uint32_t address, uint64_t data) {
    uint32_t slot = address >> 2;
    unsigned index = address & 3;
    Assembly& assembly = assembly_[write][slot];
    if (assembly.present & (1u << index)) assembly = Assembly();
    assembly.words[index] = data & 0xFFFFFFFFFull;
    assembly.present |= 1u << index;
    if (assembly.present != 0xF) return;

    // Take D[127:0] from E[127:0]
    Descriptor descriptor;
    const uint64_t* w = assembly.words;
    descriptor.low = w[0] | (w[1] << 36);
    descriptor.high = (w[1] >> 28) | (w[2] << 8) | (w[3] << 44);
    assembly_[write].erase(slot);
    EventFields fields;
    if (!parse_descriptor(descriptor, fields) || fields.id == 0) {
        unrecognized_++;
        return;
    }
    event(time_ps, write, slot >= SPILL_EVENTS, fields);
}

// A write places an event, a read takes it out; a reissued command changes nothing
void SpillWatch::event(double time_ps, bool write, bool parking, const EventFields& fields) {
    Place& place = places_[fields.id];
    place.flow = fields.flow;
    // Commands still under way at the pins when the reset began act on discarded events
    if (resets_seen_ && time_ps < last_reset_ps_ + COMMANDS_UNDER_WAY_PS) {
        if (write && !place.discarded) {
            place.discarded = true;
            place.spill = false;
            place.parking = false;
            held_at_reset_.push_back(fields.id);
        }
        return;
    }
    if (place.discarded) {
        if (stale_accesses_++ < 10)
            printf("ERROR: %.3f us: SRAM pins: event %u of flow %d %s the %s FIFO after a core reset discarded it\n",
                   time_ps * 1e-6, fields.id, fields.flow, write ? "written to" : "read from",
                   parking ? "parking" : "spill");
        return;
    }
    if (!parking) {
        if (write) {
            spill_writes_++;
            spill_write_times_.push_back(time_ps);
        } else {
            spill_reads_++;
            spill_read_times_.push_back(time_ps);
        }
        if (place.spill == write) return;
        place.spill = write;
        (write ? spill_placed_ : spill_taken_)++;
        in_spill_ += write ? 1 : -1;
        flow_spill_[fields.flow] += write ? 1 : -1;
        spill_history_.push_back({time_ps, in_spill_});
        return;
    }
    if (write) {
        park_writes_++;
        flow_park_times_[fields.flow].push_back(time_ps);
        if (!place.ever_parked) {
            place.ever_parked = true;
            flow_parked_[fields.flow]++;
            parked_total_++;
        }
    } else {
        park_reads_++;
    }
    if (place.parking == write) return;
    place.parking = write;
    in_parking_ += write ? 1 : -1;
    long& count = flow_parking_[fields.flow];
    count += write ? 1 : -1;
    flow_parking_history_[fields.flow].push_back({time_ps, count});
}

// Every event in the two FIFOs is discarded, and the FIFOs restart empty
void SpillWatch::core_reset(double time_ps) {
    resets_seen_ = true;
    last_reset_ps_ = time_ps;
    held_at_reset_.clear();
    spill_placed_ = 0;
    spill_taken_ = 0;
    for (auto& entry : places_) {
        Place& place = entry.second;
        if (!place.spill && !place.parking) continue;
        held_at_reset_.push_back(entry.first);
        place.discarded = true;
        place.spill = false;
        place.parking = false;
    }
    in_spill_ = 0;
    in_parking_ = 0;
    spill_history_.push_back({time_ps, 0});
    for (auto& entry : flow_spill_) entry.second = 0;
    for (auto& entry : flow_parking_) {
        if (entry.second != 0) flow_parking_history_[entry.first].push_back({time_ps, 0});
        entry.second = 0;
    }
    printf("SRAM pins: core reset at %.3f us discards %zu events in the spill and parking FIFOs\n", time_ps * 1e-6,
           held_at_reset_.size());
}

long SpillWatch::flow_in_spill(int flow) const {
    auto found = flow_spill_.find(flow);
    return found == flow_spill_.end() ? 0 : found->second;
}

long SpillWatch::parked_events(int flow) const {
    if (flow < 0) return parked_total_;
    auto found = flow_parked_.find(flow);
    return found == flow_parked_.end() ? 0 : found->second;
}

// First write of an event of the flow to the parking FIFO at or after a time, or -1
double SpillWatch::park_time(int flow, double since_ps) const {
    auto found = flow_park_times_.find(flow);
    if (found == flow_park_times_.end()) return -1;
    for (double time : found->second)
        if (time >= since_ps) return time;
    return -1;
}

// Count held at a time from a history of changes
static long count_at(const std::vector<std::pair<double, long>>& history, double time_ps) {
    long count = 0;
    for (const auto& change : history) {
        if (change.first > time_ps) break;
        count = change.second;
    }
    return count;
}

bool SpillWatch::spill_empty_between(double from_ps, double to_ps, std::string* detail) const {
    long most = count_at(spill_history_, from_ps);
    for (const auto& change : spill_history_)
        if (change.first > from_ps && change.first < to_ps) most = std::max(most, change.second);
    long writes = 0;
    for (double time : spill_write_times_)
        if (time >= from_ps && time < to_ps) writes++;
    char text[160];
    snprintf(text, sizeof text, "at most %ld events in the spill FIFO, %ld spill writes", most, writes);
    *detail = text;
    return most == 0 && writes == 0;
}

bool SpillWatch::parked_between(int flow, long count, double from_ps, double to_ps, std::string* detail) const {
    static const std::vector<std::pair<double, long>> none;
    auto found = flow_parking_history_.find(flow);
    const std::vector<std::pair<double, long>>& history = found == flow_parking_history_.end() ? none : found->second;
    long least = count_at(history, from_ps);
    for (const auto& change : history)
        if (change.first > from_ps && change.first < to_ps) least = std::min(least, change.second);
    char text[160];
    snprintf(text, sizeof text, "at least %ld events of flow %d in the parking FIFO throughout, %ld expected", least,
             flow, count);
    *detail = text;
    return least >= count;
}

// Most events in any window of the given length, and where that window starts
static long busiest_window(const std::vector<double>& times, double window_ps, double* start_ps) {
    long most = 0;
    size_t first = 0;
    *start_ps = 0;
    for (size_t last = 0; last < times.size(); last++) {
        while (times[last] - times[first] >= window_ps) first++;
        if (long(last - first + 1) > most) {
            most = long(last - first + 1);
            *start_ps = times[first];
        }
    }
    return most;
}

void SpillWatch::report(FILE* out) const {
    fprintf(out, "SRAM pins: spill writes %ld, spill reads %ld, parking writes %ld, parking reads %ld, "
            "%ld events parked, %ld words unrecognized, %ld in the spill and %ld parked at the end\n",
            spill_writes_, spill_reads_, park_writes_, park_reads_, parked_total_, unrecognized_, in_spill_,
            in_parking_);
    for (auto change = spill_history_.rbegin(); change != spill_history_.rend(); ++change) {
        if (change->second != 0) break;
        if (change + 1 == spill_history_.rend() || (change + 1)->second != 0)
            fprintf(out, "  spill FIFO empty from %.3f us to the end\n", change->first * 1e-6);
    }
    const double window_ps = 10e6;
    const std::pair<const char*, const std::vector<double>*> ways[] = {{"writes", &spill_write_times_},
                                                                       {"reads", &spill_read_times_}};
    for (const auto& way : ways) {
        double start_ps;
        long most = busiest_window(*way.second, window_ps, &start_ps);
        if (most > 0)
            fprintf(out, "  spill %s: busiest 10 us from %.3f us, %ld events, %.2f M events/s\n", way.first,
                    start_ps * 1e-6, most, most / (window_ps * 1e-6));
    }
    for (const auto& entry : flow_park_times_) {
        const std::vector<double>& times = entry.second;
        fprintf(out, "  flow %d: %ld events parked, parking writes from %.3f to %.3f us\n", entry.first,
                parked_events(entry.first), times.front() * 1e-6, times.back() * 1e-6);
    }
}

}  // namespace tb

// Shaper probes of tb_top, with the probe's own time in ps
extern "C" void tb_shaper_profile(int profile, int data, long long time_ps) {
    tb::shaper_probe_checker->shaper_profile(profile, uint32_t(data), double(time_ps));
}

extern "C" void tb_shaper_queue_word(int word, int indices, long long time_ps) {
    tb::shaper_probe_checker->shaper_queue_word(word, uint32_t(indices), double(time_ps));
}

extern "C" void tb_shaper_visit(int queue, long long time_ps) {
    tb::shaper_probe_checker->shaper_visit(queue, double(time_ps));
}

extern "C" void tb_shaper_pop(int queue, int count, long long judged_ps) {
    tb::shaper_probe_checker->shaper_pop(queue, count, double(judged_ps));
}

extern "C" void tb_shaper_reset(long long time_ps) { tb::shaper_probe_checker->shaper_reset(double(time_ps)); }
