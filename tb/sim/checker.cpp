// Pin-level scoreboard
#include "checker.h"

#include <cmath>
#include <cstdarg>
#include <cstdio>

namespace tb {

namespace {
// A completion cannot act before its three words have crossed the pins
constexpr double COMPLETION_FRAME_PS = 3 * 4 * 1e6 / 600.0;
}  // namespace

Checker::Checker() {
    events_.resize(1);
    accepted_.resize(1);
#ifdef TB_HAS_SCOREBOARD
    shared_.set_print_limit(10);
    shared_.set_log(stdout);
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
#ifdef TB_HAS_SCOREBOARD
    const EventRecord& event = events_[id];
    shared_.accepted(uint64_t(time_ps), id, event.host, event.fields.flow, event.fields.queue);
#else
    (void)time_ps;
#endif
}

void Checker::link_down(int host, double time_ps) {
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

long Checker::shared_violations(double time_ps) {
#ifdef TB_HAS_SCOREBOARD
    return long(shared_.finish(uint64_t(time_ps)));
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

uint32_t Checker::new_event(int host, int flow, int queue, double) {
    EventRecord record;
    record.host = host;
    record.fields.flow = flow;
    record.fields.queue = queue;
    record.fields.id = uint32_t(events_.size());
    FlowRecord& flow_record = flows_[flow];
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
    record.free_flow = flow.committed == record.fields.index && flow.first_sent == record.fields.index;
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
    if (record.received == 0) {
        start_flow_burst(burst, record, fields, time_ps);
    } else if (fields.flow != record.flow) {
        error(time_ps, "host %d core %d: burst mixes flows %d and %d", record.host, record.core, record.flow, fields.flow);
    } else if (fields.index != record.first_index + uint32_t(record.received)) {
        error(time_ps, "flow %d: event %u out of order in burst, expected %u", fields.flow, fields.index,
              record.first_index + uint32_t(record.received));
    }
    record.received++;
    if (record.received == record.count) record.state = HELD;
    delivered_++;
    event.deliveries++;
    if (event.deliveries == 1 && time_ps >= window_start_ && time_ps <= window_end_) delivered_in_window_++;
    if (event.deliveries == 1) first_deliveries_ps_.push_back(time_ps);

    // Record the pin-to-pin latency of a free-flow event on its first delivery
    if (event.deliveries == 1 && event.free_flow && event.sends == 1 && event.first_bit_ps >= 0) {
        double latency = record.header_ps - event.first_bit_ps;
        int bin = latency < 0 ? 0 : int(latency / BIN_PS);
        latency_bins_[bin > BINS ? BINS : bin]++;
        latency_count_++;
        latency_sum_ += latency;
        if (latency > latency_max_) latency_max_ = latency;
    }
}

bool Checker::burst_complete(int burst) const { return bursts_[burst].received >= bursts_[burst].count; }

void Checker::burst_abandoned(int burst, double) {
    BurstRecord& record = bursts_[burst];
    if (record.state == RECEIVING) record.state = HELD;
}

void Checker::completion_sent(int burst, double time_ps) {
    BurstRecord& record = bursts_[burst];
    if (record.state != HELD) return;
    record.state = COMPLETION_SENT;
    record.completion_ps = time_ps;
}

void Checker::commit(BurstRecord& record) {
    FlowRecord& flow = flows_[record.flow];
    uint32_t end = record.first_index + uint32_t(record.count);
    if (flow.current >= 0 && &bursts_[flow.current] == &record) flow.committed = end;
    completed_ += record.count;

}

void Checker::completion_accepted(int burst, double time_ps) {
    BurstRecord& record = bursts_[burst];
    if (record.state == RETURNED) return;
    if (record.state != COMPLETION_SENT) {
        error(time_ps, "host %d core %d: completion accepted in state %d", record.host, record.core, int(record.state));
        return;
    }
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
        if (record.flow >= 0) {
            FlowRecord& flow = flows_[record.flow];
            if (flow.current == burst) flow.committed = record.first_index;
        }
    }
    std::vector<int> still_open;
    open_bursts_[host].swap(still_open);
}

double Checker::window_rate() const {
    double length = window_end_ - window_start_;
    return length > 0 ? delivered_in_window_ / (length * 1e-12) : 0;
}

void Checker::final_check(double time_ps) {
    long missing = 0;
    for (const auto& entry : flows_) {
        const FlowRecord& flow = entry.second;
        if (flow.committed != flow.ids.size()) {
            if (missing < 5)
                error(time_ps, "flow %d (host %d): %zu events generated, %u completed", entry.first, flow.host,
                      flow.ids.size(), flow.committed);
            missing++;
        }
    }
    if (missing > 0) error(time_ps, "%ld flows did not complete every event", missing);
}

void Checker::report(FILE* out, const Config& config) const {
    fprintf(out, "events generated %ld, delivered %ld, completed %ld, rejects %ld, returned bursts %ld\n",
            generated_, delivered_, completed_, rejects_, returned_bursts_);
    fprintf(out, "bursts %ld, average burst %.2f events\n", bursts_delivered_,
            bursts_delivered_ ? double(burst_events_) / bursts_delivered_ : 0.0);
    fprintf(out, "delivered in the measurement window (%.1f to %.1f us): %.2f M events/s\n", window_start_ * 1e-6,
            window_end_ * 1e-6, window_rate() * 1e-6);
    if (latency_count_ == 0) {
        fprintf(out, "free-flow latency: no free-flow events\n");
        return;
    }
    fprintf(out, "free-flow latency, pin to pin: %ld events, mean %.1f ns, max %.1f ns\n", latency_count_,
            latency_sum_ / latency_count_ * 1e-3, latency_max_ * 1e-3);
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

}  // namespace tb
