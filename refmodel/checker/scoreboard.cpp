// Event scoreboard

#include "scoreboard.h"

#include <algorithm>
#include <cinttypes>
#include <cstdlib>
#include <deque>
#include <unordered_map>

#include "conformance.h"
#include "id_table.h"

namespace sched {

namespace {

constexpr uint32_t kNone = 0xffffffffu;
constexpr uint64_t kNoMark = ~uint64_t(0);

enum EventState : uint8_t { kWaiting, kLive, kSettling, kConsumed, kRetired };
enum BurstState : uint8_t { kBurstFree, kBurstLive, kBurstSettling };
enum DoubtOutcome : uint8_t { kDoubtOpen, kDoubtVoid, kDoubtConsumed };

const char *const kKindNames[SB_KIND_COUNT] = {
    "double_binding", "order",          "loss",     "duplication", "unknown_event",
    "framing",        "mixed_flow",     "inflight_limit", "id_reuse",    "burst_size",
    "conformance",
};

const char *const kStatNames[SB_STAT_COUNT] = {
    "accepted",         "delivered",      "redelivered",    "bursts",         "completed",
    "completions_ignored", "consumed",    "void_bursts",    "void_events",    "doubt_bursts",
    "doubt_returned",   "doubt_consumed", "link_downs",     "appended",       "completions_taken",
    "doubt_unresolved", "size_exact",     "size_bounded",   "size_unchecked", "host_mixed_bursts",
    "shaper_visits",    "shaper_segments", "shaper_pops",   "shaper_events",  "shaper_unchecked_pops",
    "shaper_intervals",
};

struct Event {
    uint64_t id;
    uint64_t seq;
    uint64_t append;
    uint32_t burst;
    uint32_t accept_seq;
    uint16_t flow;
    uint8_t host;
    uint8_t queue;
    uint8_t state;
    bool in_stream;
    bool overtaken;
    bool returned;
};

struct Burst {
    uint64_t completed_time = 0;
    uint64_t dispatch_mark = kNoMark;
    uint64_t header_mark = 0;
    uint32_t doubt_slot = kNone;
    uint32_t events[kBurstMax];
    std::vector<uint32_t> extra;
    uint32_t generation = 0;
    int count = 0;
    int received = 0;
    int held = 0;
    int core = 0;
    unsigned tag = 0;
    int flow = -1;
    uint8_t state = kBurstFree;
    bool doubt = false;
    bool mixed = false;
    bool conflict = false;

    uint32_t at(int i) const { return i < kBurstMax ? events[i] : extra[i - kBurstMax]; }

    void add(uint32_t event)
    {
        if (held < kBurstMax)
            events[held] = event;
        else
            extra.push_back(event);
        held++;
    }
};

struct Stream {
    std::vector<uint32_t> ring;
    uint64_t base = 0;
    uint64_t end = 0;
    uint64_t cursor = 0;

    uint32_t at(uint64_t seq) const { return ring[seq & (ring.size() - 1)]; }

    void push(uint32_t event)
    {
        if (end - base == ring.size()) {
            std::vector<uint32_t> larger(ring.empty() ? 4 : 2 * ring.size());
            for (uint64_t seq = base; seq < end; seq++)
                larger[seq & (larger.size() - 1)] = at(seq);
            ring.swap(larger);
        }
        ring[end & (ring.size() - 1)] = event;
        end++;
    }
};

struct SettledEntry {
    uint32_t burst;
    uint32_t generation;
};

// A completion that may not have reached the device when its link dropped
struct Doubt {
    uint64_t first_id;
    uint32_t burst;
    uint32_t generation;
    int core;
    int flow;
    unsigned tag;
    uint8_t outcome;
    bool taken;
};

struct Core {
    std::vector<uint32_t> live;
    uint32_t open = kNone;
    std::deque<SettledEntry> settled;
    std::unordered_map<unsigned, SettledEntry> awaiting;
    std::unordered_map<unsigned, uint64_t> dispatch_marks;
    size_t compact_at = 64;
    int limit = 0;
};

}  // namespace

struct Scoreboard::State {
    ScoreboardOptions options;
    std::function<void(const Report &)> callback;
    ShaperConformance shaper{[this](uint64_t time, int, const std::string &text) {
        report(SB_CONFORMANCE, time, 0, -1, -1, -1, -1, text);
    }};

    std::vector<Event> events;
    std::vector<uint32_t> free_events;
    IdTable table;
    std::deque<uint32_t> recall;

    std::vector<Burst> bursts;
    std::vector<uint32_t> free_bursts;

    std::vector<Stream> streams = std::vector<Stream>(kHosts * kFlows);
    std::vector<uint32_t> holder = std::vector<uint32_t>(kFlows, kNone);
    std::vector<uint32_t> settling = std::vector<uint32_t>(kFlows, kNone);
    std::vector<uint64_t> release_mark = std::vector<uint64_t>(kFlows, 0);
    std::vector<uint32_t> accept_count = std::vector<uint32_t>(kHosts * kFlows, 0);
    std::vector<int64_t> last_append = std::vector<int64_t>(kHosts * kFlows, -1);
    std::vector<Doubt> doubts[kHosts];
    Core cores[kCores];
    bool host_down[kHosts] = {};
    bool finished = false;
    bool append_order = false;
    bool completion_acks = false;
    uint64_t append_total = 0;
    uint64_t append_cut = 0;

    uint64_t counts[SB_KIND_COUNT] = {};
    uint64_t stats[SB_STAT_COUNT] = {};
    uint64_t total = 0;
    std::vector<Report> reports;

    int flow_of(const Event &event) const { return event.flow; }
    int host_of(const Event &event) const { return event.host; }

    // Streams follow the device's append order per flow, or the acceptance order per host and flow
    Stream &stream_of(const Event &event)
    {
        return streams[append_order ? event.flow : event.host * kFlows + event.flow];
    }

    // Record one violation
    void report(sb_kind kind, uint64_t time, uint64_t id, int host, int flow, int core, int other_core,
                const std::string &text)
    {
        counts[kind]++;
        total++;
        Report entry{kind, time, id, host, flow, core, other_core, text};
        if (options.log && counts[kind] <= options.print_limit) {
            fprintf(options.log,
                    "scoreboard: %s at %" PRIu64 ": event %016" PRIx64 " host %d flow %d core %d other core %d: %s\n",
                    kKindNames[kind], time, id, host, flow, core, other_core, text.c_str());
            if (counts[kind] == options.print_limit)
                fprintf(options.log, "scoreboard: further %s reports are counted only\n", kKindNames[kind]);
        }
        if (reports.size() < options.keep_reports)
            reports.push_back(entry);
        if (callback)
            callback(entry);
        if (options.abort_on_first) {
            if (options.log)
                fflush(options.log);
            std::abort();
        }
    }

    void report_event(sb_kind kind, uint64_t time, const Event &event, int core, int other_core,
                      const std::string &text)
    {
        report(kind, time, event.id, host_of(event), flow_of(event), core, other_core, text);
    }

    uint32_t new_burst()
    {
        uint32_t index;
        if (!free_bursts.empty()) {
            index = free_bursts.back();
            free_bursts.pop_back();
        } else {
            index = uint32_t(bursts.size());
            bursts.emplace_back();
        }
        Burst &burst = bursts[index];
        burst.generation++;
        burst.held = 0;
        burst.extra.clear();
        burst.received = 0;
        burst.flow = -1;
        burst.doubt = false;
        burst.doubt_slot = kNone;
        burst.dispatch_mark = kNoMark;
        burst.header_mark = 0;
        burst.mixed = false;
        burst.conflict = false;
        burst.state = kBurstLive;
        return index;
    }

    void free_burst(uint32_t index)
    {
        bursts[index].state = kBurstFree;
        bursts[index].generation++;
        free_bursts.push_back(index);
    }

    // Advance the cursor
    void advance(Stream &stream, uint64_t from)
    {
        uint64_t seq = std::max(from, stream.base);
        while (seq < stream.end) {
            const Event &event = events[stream.at(seq)];
            if (event.state == kWaiting && !event.overtaken)
                break;
            seq++;
        }
        stream.cursor = seq;
    }

    void retire(uint32_t index)
    {
        events[index].state = kRetired;
        if (options.recall == 0) {
            table.erase(events[index].id);
            free_events.push_back(index);
            return;
        }
        recall.push_back(index);
        if (recall.size() > options.recall) {
            uint32_t oldest = recall.front();
            recall.pop_front();
            table.erase(events[oldest].id);
            free_events.push_back(oldest);
        }
    }

    void pop_consumed(Stream &stream)
    {
        while (stream.base < stream.end && events[stream.at(stream.base)].state == kConsumed) {
            retire(stream.at(stream.base));
            stream.base++;
        }
        if (stream.cursor < stream.base)
            stream.cursor = stream.base;
    }

    void release_flows(uint32_t index)
    {
        const Burst &burst = bursts[index];
        for (int i = 0; i < burst.held; i++) {
            int flow = flow_of(events[burst.at(i)]);
            if (holder[flow] == index)
                holder[flow] = kNone;
        }
    }

    // Note how a burst in doubt was decided
    void decide_doubt(const Burst &burst, uint8_t outcome)
    {
        if (!burst.doubt || burst.doubt_slot == kNone)
            return;
        std::vector<Doubt> &list = doubts[burst.core / kCoresPerHost];
        if (burst.doubt_slot < list.size())
            list[burst.doubt_slot].outcome = outcome;
    }

    // Return a void burst's events
    void void_burst(uint32_t index)
    {
        Burst &burst = bursts[index];
        decide_doubt(burst, kDoubtVoid);
        release_flows(index);
        if (burst.flow >= 0 && settling[burst.flow] == index)
            settling[burst.flow] = kNone;
        for (int i = 0; i < burst.held; i++) {
            Event &event = events[burst.at(i)];
            if (event.burst != index || (event.state != kLive && event.state != kSettling))
                continue;
            event.state = kWaiting;
            event.burst = kNone;
            event.returned = true;
            Stream &stream = stream_of(event);
            stream.cursor = std::min(stream.cursor, event.seq);
            stats[SB_STAT_VOID_EVENTS]++;
        }
        free_burst(index);
    }

    void consume_burst(uint32_t index)
    {
        Burst &burst = bursts[index];
        decide_doubt(burst, kDoubtConsumed);
        if (burst.flow >= 0 && settling[burst.flow] == index)
            settling[burst.flow] = kNone;
        for (int i = 0; i < burst.held; i++) {
            Event &event = events[burst.at(i)];
            if (event.burst != index || event.state != kSettling)
                continue;
            event.state = kConsumed;
            stats[SB_STAT_CONSUMED]++;
        }
        for (int i = 0; i < burst.held; i++)
            pop_consumed(stream_of(events[burst.at(i)]));
        free_burst(index);
    }

    // Settle the flow's last completion at its next delivery
    void resolve_settling(int flow, uint32_t current, uint32_t event_index)
    {
        uint32_t index = settling[flow];
        if (index == kNone || index == current)
            return;
        settling[flow] = kNone;
        Burst &burst = bursts[index];
        const Event &event = events[event_index];
        if (burst.doubt && event.state == kSettling && event.burst == index) {
            stats[SB_STAT_DOUBT_RETURNED]++;
            void_burst(index);
            return;
        }
        if (burst.doubt)
            stats[SB_STAT_DOUBT_CONSUMED]++;
        consume_burst(index);
    }

    // Count a burst's events and its flow's waiting ones appended before a mark, up to eight. Events
    // that a burst passed over are left out, because the order or loss check reports them.
    int taken_or_waiting(const Burst &burst, uint64_t mark)
    {
        int count = 0;
        for (int i = 0; i < burst.held; i++) {
            const Event &event = events[burst.at(i)];
            if (event.append < mark && event.append >= append_cut)
                count++;
        }
        const Stream &stream = streams[burst.flow];
        for (uint64_t seq = std::max(stream.cursor, stream.base); seq < stream.end && count < kBurstMax; seq++) {
            const Event &event = events[stream.at(seq)];
            if (event.append >= mark)
                break;
            if (event.state == kWaiting && !event.overtaken && event.append >= append_cut)
                count++;
        }
        return std::min(count, kBurstMax);
    }

    // Check k = min(pending, 8) at the dispatch, or between the flow's release and the header, once
    // the burst has all its frames
    void check_size(uint64_t time, int core, const Burst &burst)
    {
        if (!append_order || burst.flow < 0 || burst.mixed || burst.held == 0 || burst.count < 1 ||
            burst.count > kBurstMax) {
            stats[SB_STAT_SIZE_UNCHECKED]++;
            return;
        }
        // A mark equal to the cut of a discard point counts no event appended before it, so such a burst,
        // dispatched with no append between it and a core reset, cannot be judged either
        bool exact = burst.dispatch_mark != kNoMark;
        if ((exact ? burst.dispatch_mark : burst.header_mark) <= append_cut) {
            stats[SB_STAT_SIZE_UNCHECKED]++;
            return;
        }
        uint64_t low_mark = exact ? burst.dispatch_mark : release_mark[burst.flow];
        uint64_t high_mark = exact ? burst.dispatch_mark : burst.header_mark;
        int low = taken_or_waiting(burst, low_mark);
        int high = high_mark == low_mark ? low : taken_or_waiting(burst, high_mark);
        stats[exact ? SB_STAT_SIZE_EXACT : SB_STAT_SIZE_BOUNDED]++;
        if (burst.count >= low && burst.count <= high)
            return;
        char text[160];
        if (exact)
            snprintf(text, sizeof text, "burst of %d events, %d of its flow were waiting at the dispatch", burst.count,
                     low);
        else
            snprintf(text, sizeof text, "burst of %d events, %d to %d of its flow were waiting before the header",
                     burst.count, low, high);
        report_event(SB_BURST_SIZE, time, events[burst.at(0)], core, -1, text);
    }

    void check_order(uint64_t time, int core, Event &event)
    {
        Stream &stream = stream_of(event);
        if (event.overtaken) {
            event.overtaken = false;
            report_event(SB_ORDER, time, event, core, -1, "delivered after a later event of its host and flow");
            return;
        }
        if (event.seq > stream.cursor) {
            for (uint64_t seq = stream.cursor; seq < event.seq; seq++) {
                Event &older = events[stream.at(seq)];
                if (older.state == kWaiting)
                    older.overtaken = true;
            }
        }
        if (event.seq >= stream.cursor)
            advance(stream, event.seq + 1);
    }

    void compact_settled(Core &core)
    {
        std::deque<SettledEntry> kept;
        for (const SettledEntry &entry : core.settled) {
            const Burst &burst = bursts[entry.burst];
            if (burst.generation == entry.generation && burst.state == kBurstSettling)
                kept.push_back(entry);
        }
        core.settled.swap(kept);
        core.compact_at = 2 * core.settled.size() + 64;
    }
};

Scoreboard::Scoreboard(const ScoreboardOptions &options) : state_(new State)
{
    state_->options = options;
}

Scoreboard::~Scoreboard() = default;

void Scoreboard::set_abort_on_first(bool enable) { state_->options.abort_on_first = enable; }
void Scoreboard::set_settle_time(uint64_t time) { state_->options.settle_time = time; }
void Scoreboard::set_print_limit(unsigned limit) { state_->options.print_limit = limit; }
void Scoreboard::set_log(FILE *log) { state_->options.log = log; }
void Scoreboard::on_violation(std::function<void(const Report &)> callback) { state_->callback = std::move(callback); }
void Scoreboard::set_append_order(bool enable) { state_->append_order = enable; }
void Scoreboard::set_completion_acks(bool enable) { state_->completion_acks = enable; }
uint64_t Scoreboard::append_mark() const { return state_->append_total; }

void Scoreboard::set_inflight_limit(int core, int limit)
{
    if (core >= 0 && core < kCores)
        state_->cores[core].limit = limit;
}

void Scoreboard::accepted(uint64_t time, uint64_t id, int host, int flow, int queue)
{
    State &self = *state_;

    // Check fields
    if (host < 0 || host >= kHosts || flow < 0 || flow >= kFlows || queue < 0 || queue >= kQueues) {
        self.report(SB_FRAMING, time, id, host, flow, -1, -1, "accepted event with a field out of range");
        return;
    }
    if (self.table.find(id) != IdTable::kEmpty) {
        self.report(SB_ID_REUSE, time, id, host, flow, -1, -1, "accepted id is still known to the scoreboard");
        return;
    }

    // Record the event, and append it to its host's stream unless the device's append order is given
    uint32_t index;
    if (!self.free_events.empty()) {
        index = self.free_events.back();
        self.free_events.pop_back();
    } else {
        index = uint32_t(self.events.size());
        self.events.emplace_back();
    }
    Event &event = self.events[index];
    event.id = id;
    event.seq = 0;
    event.append = kNoMark;
    event.burst = kNone;
    event.accept_seq = self.accept_count[host * kFlows + flow]++;
    event.flow = uint16_t(flow);
    event.host = uint8_t(host);
    event.queue = uint8_t(queue);
    event.state = kWaiting;
    event.in_stream = false;
    event.overtaken = false;
    event.returned = false;
    if (!self.append_order) {
        Stream &stream = self.stream_of(event);
        event.seq = stream.end;
        event.in_stream = true;
        stream.push(index);
    }
    self.table.insert(id, index);
    self.stats[SB_STAT_ACCEPTED]++;
}

void Scoreboard::appended(uint64_t time, uint64_t id)
{
    State &self = *state_;
    if (!self.append_order)
        return;

    // Find the accepted event
    uint32_t index = self.table.find(id);
    if (index == IdTable::kEmpty) {
        self.report(SB_UNKNOWN_EVENT, time, id, -1, -1, -1, -1, "appended id was never accepted");
        return;
    }
    Event &event = self.events[index];
    if (event.in_stream || event.state != kWaiting) {
        self.report_event(SB_DUPLICATION, time, event, -1, -1, "appended to its flow a second time");
        return;
    }

    // Keep each host's acceptance order within the flow
    int64_t &last = self.last_append[event.host * kFlows + event.flow];
    if (int64_t(event.accept_seq) < last)
        self.report_event(SB_ORDER, time, event, -1, -1, "appended after a later accepted event of its host and flow");
    else
        last = event.accept_seq;

    // Place it in the flow's stream
    Stream &stream = self.stream_of(event);
    event.seq = stream.end;
    event.append = self.append_total++;
    event.in_stream = true;
    stream.push(index);
    self.stats[SB_STAT_APPENDED]++;
}

void Scoreboard::dispatched(uint64_t, int core, unsigned tag, uint64_t mark)
{
    if (core >= 0 && core < kCores)
        state_->cores[core].dispatch_marks[tag] = mark;
}

void Scoreboard::discard_point(uint64_t time)
{
    state_->append_cut = state_->append_total;
    state_->shaper.reset(time);
}

void Scoreboard::set_shaper_settle_time(uint64_t time) { state_->shaper.set_settle_time(time); }

void Scoreboard::shaper_profile(uint64_t time, int profile, int integer, int fraction, int depth)
{
    state_->shaper.profile(time, profile, integer, fraction, depth);
}

void Scoreboard::shaper_queue(uint64_t time, int queue, int index) { state_->shaper.queue_profile(time, queue, index); }
void Scoreboard::shaper_visit(uint64_t time, int queue) { state_->shaper.visit(time, queue); }
void Scoreboard::shaper_pop(uint64_t time, int queue, int count) { state_->shaper.pop(time, queue, count); }
void Scoreboard::shaper_reset(uint64_t time) { state_->shaper.reset(time); }

bool Scoreboard::shaper_least_slack(int64_t *slack, int *queue) const
{
    const ConformanceCounts &counts = state_->shaper.counts();
    if (slack)
        *slack = counts.least_slack;
    if (queue)
        *queue = counts.least_slack_queue;
    return counts.slack_seen;
}

void Scoreboard::burst_header(uint64_t time, int core, unsigned tag, int count)
{
    State &self = *state_;
    if (core < 0 || core >= kCores) {
        self.report(SB_FRAMING, time, 0, -1, -1, core, -1, "burst header for a core out of range");
        return;
    }
    int host = core / kCoresPerHost;
    Core &slot = self.cores[core];
    self.stats[SB_STAT_BURSTS]++;

    // Check the header against the core's state
    if (self.host_down[host]) {
        self.report(SB_FRAMING, time, 0, host, -1, core, -1, "burst header on a link that is down");
        return;
    }
    if (slot.open != kNone && self.bursts[slot.open].received < self.bursts[slot.open].count)
        self.report(SB_FRAMING, time, 0, host, self.bursts[slot.open].flow, core, -1,
                 "burst header before the previous burst of the core had all its events");
    if (count < 1 || count > kBurstMax)
        self.report(SB_FRAMING, time, 0, host, -1, core, -1, "burst count out of range");
    for (uint32_t index : slot.live)
        if (self.bursts[index].tag == tag)
            self.report(SB_FRAMING, time, 0, host, self.bursts[index].flow, core, -1, "burst tag already live on the core");
    if (slot.limit > 0 && int(slot.live.size()) + 1 > slot.limit)
        self.report(SB_INFLIGHT_LIMIT, time, 0, host, -1, core, -1, "more bursts outstanding than the core's limit");

    // Open the burst, with its dispatch mark when one was given
    uint32_t index = self.new_burst();
    Burst &burst = self.bursts[index];
    burst.core = core;
    burst.tag = tag;
    burst.count = count;
    burst.header_mark = self.append_total;
    auto mark = slot.dispatch_marks.find(tag);
    if (mark != slot.dispatch_marks.end()) {
        burst.dispatch_mark = mark->second;
        slot.dispatch_marks.erase(mark);
    }
    slot.live.push_back(index);
    slot.open = index;
}

void Scoreboard::delivered(uint64_t time, int core, uint64_t id)
{
    State &self = *state_;
    if (core < 0 || core >= kCores) {
        self.report(SB_FRAMING, time, id, -1, -1, core, -1, "event frame for a core out of range");
        return;
    }
    int host = core / kCoresPerHost;
    self.stats[SB_STAT_DELIVERED]++;

    // Find the core's open burst
    if (self.host_down[host]) {
        self.report(SB_FRAMING, time, id, host, -1, core, -1, "event frame on a link that is down");
        return;
    }
    uint32_t current = self.cores[core].open;
    if (current == kNone) {
        self.report(SB_FRAMING, time, id, host, -1, core, -1, "event frame outside a burst");
        return;
    }
    Burst &burst = self.bursts[current];
    if (burst.received >= burst.count)
        self.report(SB_FRAMING, time, id, host, burst.flow, core, -1, "more event frames than the burst header's count");
    burst.received++;

    // Look the event up
    uint32_t index = self.table.find(id);
    if (index == IdTable::kEmpty) {
        self.report(SB_UNKNOWN_EVENT, time, id, host, -1, core, -1, "delivered id was never accepted");
        return;
    }
    if (self.events[index].state == kRetired) {
        self.report_event(SB_DUPLICATION, time, self.events[index], core, -1, "delivered again after it was consumed");
        return;
    }
    if (!self.events[index].in_stream) {
        self.report_event(SB_ORDER, time, self.events[index], core, -1, "delivered before the device appended it to its flow");
        return;
    }
    int flow = self.flow_of(self.events[index]);
    self.resolve_settling(flow, current, index);
    Event &event = self.events[index];

    // Reject a second delivery
    switch (event.state) {
    case kConsumed:
    case kRetired:
        self.report_event(SB_DUPLICATION, time, event, core, -1, "delivered again after it was consumed");
        return;
    case kSettling:
        self.report_event(SB_DUPLICATION, time, event, core, self.bursts[event.burst].core,
                       "delivered again after its burst was completed");
        return;
    case kLive:
        self.report_event(SB_DUPLICATION, time, event, core, self.bursts[event.burst].core,
                       "delivered while already in a live burst");
        return;
    default:
        break;
    }

    // Check order and binding
    self.check_order(time, core, event);
    if (burst.flow < 0) {
        burst.flow = flow;
    } else if (burst.flow != flow && !burst.mixed) {
        burst.mixed = true;
        self.report_event(SB_MIXED_FLOW, time, event, core, -1, "burst carries events of two flows");
    }
    uint32_t owner = self.holder[flow];
    if (owner == kNone) {
        self.holder[flow] = current;
    } else if (owner != current && !burst.conflict) {
        burst.conflict = true;
        self.report_event(SB_DOUBLE_BINDING, time, event, core, self.bursts[owner].core,
                       "flow delivered while another live burst holds it");
    }

    // Take the event into the burst
    event.state = kLive;
    event.burst = current;
    if (event.returned) {
        event.returned = false;
        self.stats[SB_STAT_REDELIVERED]++;
    }
    burst.add(index);
    if (burst.received != burst.count)
        return;

    // Check the whole burst
    self.check_size(time, core, burst);
    for (int i = 1; i < burst.held; i++) {
        if (self.events[burst.at(i)].host != self.events[burst.at(0)].host) {
            self.stats[SB_STAT_HOST_MIXED_BURSTS]++;
            break;
        }
    }
}

void Scoreboard::completed(uint64_t time, int core, unsigned tag)
{
    State &self = *state_;
    if (core < 0 || core >= kCores) {
        self.report(SB_FRAMING, time, 0, -1, -1, core, -1, "completion for a core out of range");
        return;
    }
    Core &slot = self.cores[core];

    // Find the live burst
    auto found = std::find_if(slot.live.begin(), slot.live.end(),
                              [&](uint32_t index) { return self.bursts[index].tag == tag; });
    if (found == slot.live.end()) {
        self.stats[SB_STAT_COMPLETIONS_IGNORED]++;
        return;
    }
    uint32_t index = *found;
    slot.live.erase(found);
    if (slot.open == index)
        slot.open = kNone;
    Burst &burst = self.bursts[index];
    if (burst.received < burst.count)
        self.report(SB_FRAMING, time, 0, core / kCoresPerHost, burst.flow, core, -1,
                 "completion before the whole burst arrived");
    self.stats[SB_STAT_COMPLETED]++;

    // Release the flow and let the burst settle
    self.release_flows(index);
    burst.state = kBurstSettling;
    burst.completed_time = time;
    for (int i = 0; i < burst.held; i++) {
        Event &event = self.events[burst.at(i)];
        if (event.burst == index && event.state == kLive)
            event.state = kSettling;
    }
    if (burst.flow < 0) {
        self.free_burst(index);
        return;
    }
    self.release_mark[burst.flow] = self.append_total;
    uint32_t older = self.settling[burst.flow];
    if (older != kNone) {
        if (self.bursts[older].doubt)
            self.stats[SB_STAT_DOUBT_CONSUMED]++;
        self.consume_burst(older);
    }
    self.settling[burst.flow] = index;

    // Keep the completion until the device takes it, or keep recent ones for a link drop
    if (self.completion_acks) {
        slot.awaiting[tag] = {index, burst.generation};
        return;
    }
    slot.settled.push_back({index, burst.generation});
    uint64_t settle = self.options.settle_time;
    while (!slot.settled.empty()) {
        const SettledEntry &entry = slot.settled.front();
        const Burst &front = self.bursts[entry.burst];
        bool stale = front.generation != entry.generation || front.state != kBurstSettling;
        bool old = settle != kForever && front.completed_time + settle <= time;
        if (!stale && !old)
            break;
        slot.settled.pop_front();
    }
    if (slot.settled.size() > slot.compact_at)
        self.compact_settled(slot);
}

void Scoreboard::completion_taken(uint64_t time, int core, unsigned tag)
{
    State &self = *state_;
    if (core < 0 || core >= kCores)
        return;
    Core &slot = self.cores[core];
    self.stats[SB_STAT_COMPLETIONS_TAKEN]++;
    SettledEntry entry{kNone, 0};
    auto found = slot.awaiting.find(tag);
    if (found != slot.awaiting.end()) {
        entry = found->second;
        slot.awaiting.erase(found);
    }

    // Decide a burst in doubt
    std::vector<Doubt> &list = self.doubts[core / kCoresPerHost];
    for (auto doubt = list.rbegin(); doubt != list.rend(); ++doubt) {
        if (doubt->core != core || doubt->tag != tag || doubt->taken)
            continue;
        doubt->taken = true;
        if (doubt->outcome == kDoubtVoid)
            self.report(SB_DUPLICATION, time, doubt->first_id, core / kCoresPerHost, doubt->flow, core, -1,
                        "the device took the completion of a burst and delivered its events again");
        if (doubt->outcome != kDoubtOpen)
            return;
        Burst &burst = self.bursts[doubt->burst];
        if (burst.generation == doubt->generation && burst.state == kBurstSettling) {
            self.stats[SB_STAT_DOUBT_CONSUMED]++;
            self.consume_burst(doubt->burst);
        }
        return;
    }

    // Consume a completed burst at once
    if (entry.burst == kNone)
        return;
    Burst &burst = self.bursts[entry.burst];
    if (burst.generation == entry.generation && burst.state == kBurstSettling && !burst.doubt)
        self.consume_burst(entry.burst);
}

void Scoreboard::link_down(uint64_t time, int host)
{
    State &self = *state_;
    if (host < 0 || host >= kHosts)
        return;
    self.host_down[host] = true;
    self.stats[SB_STAT_LINK_DOWNS]++;
    uint64_t settle = self.options.settle_time;

    for (int core = host * kCoresPerHost; core < (host + 1) * kCoresPerHost; core++) {
        Core &slot = self.cores[core];

        // Void every burst not completed
        for (uint32_t index : slot.live) {
            self.stats[SB_STAT_VOID_BURSTS]++;
            if (self.bursts[index].flow >= 0)
                self.release_mark[self.bursts[index].flow] = self.append_total;
            self.void_burst(index);
        }
        slot.live.clear();
        slot.open = kNone;

        // Put completions in doubt that the device has not taken, or recent ones
        std::vector<SettledEntry> candidates;
        if (self.completion_acks) {
            for (const auto &entry : slot.awaiting)
                candidates.push_back(entry.second);
        } else {
            candidates.assign(slot.settled.begin(), slot.settled.end());
        }
        for (const SettledEntry &entry : candidates) {
            Burst &burst = self.bursts[entry.burst];
            if (burst.generation != entry.generation || burst.state != kBurstSettling || burst.doubt)
                continue;
            if (!self.completion_acks && settle != kForever && burst.completed_time + settle <= time)
                continue;
            burst.doubt = true;
            burst.doubt_slot = uint32_t(self.doubts[host].size());
            uint64_t first = burst.held > 0 ? self.events[burst.at(0)].id : 0;
            self.doubts[host].push_back({first, entry.burst, burst.generation, core, burst.flow, burst.tag, kDoubtOpen, false});
            self.stats[SB_STAT_DOUBT_BURSTS]++;
        }
        slot.settled.clear();
        slot.compact_at = 64;
    }
}

void Scoreboard::link_up(uint64_t time, int host)
{
    State &self = *state_;
    if (host < 0 || host >= kHosts)
        return;
    self.host_down[host] = false;
    std::vector<Doubt> &list = self.doubts[host];

    // Without acknowledgements only the flow's next delivery decides a doubt
    if (!self.completion_acks) {
        std::vector<Doubt> open;
        for (const Doubt &doubt : list)
            if (doubt.outcome == kDoubtOpen)
                open.push_back(doubt);
        for (Doubt &doubt : open)
            self.bursts[doubt.burst].doubt_slot = uint32_t(&doubt - open.data());
        list.swap(open);
        return;
    }

    // Link init has told the host every completion the device took, so the others were returned
    for (const Doubt &doubt : list) {
        if (doubt.taken)
            continue;
        if (doubt.outcome == kDoubtConsumed) {
            self.report(SB_LOSS, time, doubt.first_id, host, doubt.flow, doubt.core, -1,
                        "the device did not take the completion, and the burst was not returned to its flow");
            continue;
        }
        if (doubt.outcome != kDoubtOpen)
            continue;
        Burst &burst = self.bursts[doubt.burst];
        if (burst.generation == doubt.generation && burst.state == kBurstSettling) {
            self.stats[SB_STAT_DOUBT_RETURNED]++;
            self.void_burst(doubt.burst);
        }
    }
    list.clear();
    for (int core = host * kCoresPerHost; core < (host + 1) * kCoresPerHost; core++)
        self.cores[core].awaiting.clear();
}

uint64_t Scoreboard::finish(uint64_t time)
{
    State &self = *state_;
    if (self.finished)
        return self.total;
    self.finished = true;
    self.shaper.finish();

    // Leave every burst still in doubt unconsumed, so it is reported as lost
    for (int host = 0; host < kHosts; host++) {
        for (const Doubt &doubt : self.doubts[host]) {
            if (doubt.taken)
                continue;
            if (doubt.outcome == kDoubtOpen) {
                self.stats[SB_STAT_DOUBT_UNRESOLVED]++;
            } else if (doubt.outcome == kDoubtConsumed && self.completion_acks) {
                self.stats[SB_STAT_DOUBT_UNRESOLVED]++;
                self.report(SB_LOSS, time, doubt.first_id, host, doubt.flow, doubt.core, -1,
                            "burst consumed while its completion was still in doubt at the end");
            }
        }
    }

    // Settle the last completion of every flow
    for (int flow = 0; flow < kFlows; flow++) {
        uint32_t index = self.settling[flow];
        if (index == kNone || self.bursts[index].doubt)
            continue;
        self.consume_burst(index);
    }

    // Report bursts left open
    for (int core = 0; core < kCores; core++)
        for (uint32_t index : self.cores[core].live)
            if (self.bursts[index].received < self.bursts[index].count)
                self.report(SB_FRAMING, time, 0, core / kCoresPerHost, self.bursts[index].flow, core, -1,
                         "burst still missing events at the end");

    // Report every event not consumed
    for (Stream &stream : self.streams) {
        for (uint64_t seq = stream.base; seq < stream.end; seq++) {
            const Event &event = self.events[stream.at(seq)];
            if (event.state == kConsumed)
                continue;
            const char *text = "accepted but never delivered";
            int core = -1;
            if (event.state == kSettling) {
                text = "completion still in doubt at the end";
                core = self.bursts[event.burst].core;
            } else if (event.state == kLive) {
                text = "delivered in a burst that was never completed";
                core = self.bursts[event.burst].core;
            } else if (event.returned) {
                text = "returned by a link drop and never delivered again";
            } else if (event.overtaken) {
                text = "skipped by a later event of its host and flow and never delivered";
            }
            self.report_event(SB_LOSS, time, event, core, -1, text);
        }
    }

    // Report every event never appended to its flow
    for (const Event &event : self.events)
        if (self.append_order && event.state == kWaiting && !event.in_stream)
            self.report_event(SB_LOSS, time, event, -1, -1, "accepted but never appended to its flow");
    return self.total;
}

uint64_t Scoreboard::violations(sb_kind kind) const
{
    return kind >= 0 && kind < SB_KIND_COUNT ? state_->counts[kind] : 0;
}

uint64_t Scoreboard::total_violations() const { return state_->total; }

uint64_t Scoreboard::stat(sb_stat which) const
{
    const ConformanceCounts &shaper = state_->shaper.counts();
    switch (which) {
    case SB_STAT_SHAPER_VISITS:
        return shaper.visits;
    case SB_STAT_SHAPER_SEGMENTS:
        return shaper.segments;
    case SB_STAT_SHAPER_POPS:
        return shaper.pops;
    case SB_STAT_SHAPER_EVENTS:
        return shaper.events;
    case SB_STAT_SHAPER_UNCHECKED_POPS:
        return shaper.unchecked_pops;
    case SB_STAT_SHAPER_INTERVALS:
        return shaper.intervals;
    default:
        return which >= 0 && which < SB_STAT_COUNT ? state_->stats[which] : 0;
    }
}

const std::vector<Report> &Scoreboard::reports() const { return state_->reports; }

void Scoreboard::print_summary(FILE *out) const
{
    const State &self = *state_;
    for (int i = 0; i < SB_STAT_COUNT; i++)
        fprintf(out, "  %-24s %" PRIu64 "\n", kStatNames[i], stat(sb_stat(i)));
    int64_t slack = 0;
    int queue = -1;
    if (shaper_least_slack(&slack, &queue))
        fprintf(out, "  %-24s %" PRId64 " (queue %d)\n", "shaper_least_slack", slack, queue);
    else
        fprintf(out, "  %-24s none\n", "shaper_least_slack");
    for (int i = 0; i < SB_KIND_COUNT; i++)
        fprintf(out, "  violations %-13s %" PRIu64 "\n", kKindNames[i], self.counts[i]);
    fprintf(out, "  violations total         %" PRIu64 "\n", self.total);
}

}  // namespace sched

// C interface
struct sb_scoreboard {
    sched::Scoreboard board;
    sb_callback callback = nullptr;
    void *context = nullptr;
};

extern "C" {

sb_scoreboard *sb_create(void) { return new sb_scoreboard; }
void sb_destroy(sb_scoreboard *board) { delete board; }

void sb_set_abort_on_first(sb_scoreboard *board, int enable) { board->board.set_abort_on_first(enable != 0); }
void sb_set_settle_time(sb_scoreboard *board, uint64_t time) { board->board.set_settle_time(time); }
void sb_set_inflight_limit(sb_scoreboard *board, int core, int limit) { board->board.set_inflight_limit(core, limit); }
void sb_set_print_limit(sb_scoreboard *board, unsigned limit) { board->board.set_print_limit(limit); }
void sb_set_log(sb_scoreboard *board, FILE *log) { board->board.set_log(log); }
void sb_set_append_order(sb_scoreboard *board, int enable) { board->board.set_append_order(enable != 0); }
void sb_set_completion_acks(sb_scoreboard *board, int enable) { board->board.set_completion_acks(enable != 0); }

void sb_set_callback(sb_scoreboard *board, sb_callback callback, void *context)
{
    board->callback = callback;
    board->context = context;
    if (!callback) {
        board->board.on_violation(nullptr);
        return;
    }
    board->board.on_violation([board](const sched::Report &report) {
        sb_report entry{report.kind, report.time, report.id, report.host, report.flow,
                        report.core, report.other_core, report.text.c_str()};
        board->callback(&entry, board->context);
    });
}

void sb_accepted(sb_scoreboard *board, uint64_t time, uint64_t id, int host, int flow, int queue)
{
    board->board.accepted(time, id, host, flow, queue);
}

void sb_appended(sb_scoreboard *board, uint64_t time, uint64_t id) { board->board.appended(time, id); }
uint64_t sb_append_mark(const sb_scoreboard *board) { return board->board.append_mark(); }

void sb_dispatched(sb_scoreboard *board, uint64_t time, int core, unsigned tag, uint64_t mark)
{
    board->board.dispatched(time, core, tag, mark);
}

void sb_burst_header(sb_scoreboard *board, uint64_t time, int core, unsigned tag, int count)
{
    board->board.burst_header(time, core, tag, count);
}

void sb_delivered(sb_scoreboard *board, uint64_t time, int core, uint64_t id) { board->board.delivered(time, core, id); }
void sb_completed(sb_scoreboard *board, uint64_t time, int core, unsigned tag) { board->board.completed(time, core, tag); }
void sb_completion_taken(sb_scoreboard *board, uint64_t time, int core, unsigned tag)
{
    board->board.completion_taken(time, core, tag);
}
void sb_discard_point(sb_scoreboard *board, uint64_t time) { board->board.discard_point(time); }
void sb_link_down(sb_scoreboard *board, uint64_t time, int host) { board->board.link_down(time, host); }
void sb_link_up(sb_scoreboard *board, uint64_t time, int host) { board->board.link_up(time, host); }
uint64_t sb_finish(sb_scoreboard *board, uint64_t time) { return board->board.finish(time); }

void sb_set_shaper_settle_time(sb_scoreboard *board, uint64_t time) { board->board.set_shaper_settle_time(time); }

void sb_shaper_profile(sb_scoreboard *board, uint64_t time, int profile, int integer, int fraction, int depth)
{
    board->board.shaper_profile(time, profile, integer, fraction, depth);
}

void sb_shaper_queue(sb_scoreboard *board, uint64_t time, int queue, int index)
{
    board->board.shaper_queue(time, queue, index);
}

void sb_shaper_visit(sb_scoreboard *board, uint64_t time, int queue) { board->board.shaper_visit(time, queue); }

void sb_shaper_pop(sb_scoreboard *board, uint64_t time, int queue, int count)
{
    board->board.shaper_pop(time, queue, count);
}

void sb_shaper_reset(sb_scoreboard *board, uint64_t time) { board->board.shaper_reset(time); }

int sb_shaper_least_slack(const sb_scoreboard *board, int64_t *slack, int *queue)
{
    return board->board.shaper_least_slack(slack, queue) ? 1 : 0;
}

uint64_t sb_violations(const sb_scoreboard *board, int kind) { return board->board.violations(sb_kind(kind)); }
uint64_t sb_total_violations(const sb_scoreboard *board) { return board->board.total_violations(); }
uint64_t sb_stat_value(const sb_scoreboard *board, int stat) { return board->board.stat(sb_stat(stat)); }

const char *sb_kind_name(int kind)
{
    return kind >= 0 && kind < SB_KIND_COUNT ? sched::kKindNames[kind] : "unknown";
}

const char *sb_stat_name(int stat)
{
    return stat >= 0 && stat < SB_STAT_COUNT ? sched::kStatNames[stat] : "unknown";
}

}
