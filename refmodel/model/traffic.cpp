// Hosts, cores and board controller

#include "traffic.h"

#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <iterator>

namespace sched {

namespace {

// Inbound link budget in bits per clk_core cycle: 1.8 Gb/s at 90 MHz
constexpr int kInboundPerCycle = 20;
constexpr int kEventFrameBits = 144;
constexpr int kCompletionBits = 36;

constexpr uint32_t kRateUnit = 1u << 16;
constexpr size_t kOutboxDepth = 64;
constexpr int kHotFlows = 32;
constexpr int kWarmFlows = 512;
constexpr uint64_t kRetryInterval = 100 * kCyclesPerMicrosecond;
constexpr uint64_t kFrozenRetry = 10 * kCyclesPerMicrosecond;
constexpr uint64_t kStallLimit = 50000 * kCyclesPerMicrosecond;

double wall_seconds()
{
    using namespace std::chrono;
    return duration<double>(steady_clock::now().time_since_epoch()).count();
}

const char *mode_name(SpillMode mode)
{
    switch (mode) {
    case SpillMode::direct:
        return "direct";
    case SpillMode::spilling:
        return "spilling";
    default:
        return "draining";
    }
}

}  // namespace

Traffic::Traffic(const TrafficOptions &options, Scoreboard &board)
    : options_(options), board_(board), random_(options.seed), device_(options.device, *this)
{
}

bool Traffic::fault_placed() const
{
    return options_.device.fault != Fault::none && device_.counters().planted + counters_.planted > 0;
}

void Traffic::setup()
{
    // Draw queue priorities and the flows' usual queues
    for (int queue = 0; queue < kQueues; queue++)
        device_.priority[queue] = uint8_t(random_.below(kLevels));
    for (uint16_t &queue : flow_queue_)
        queue = uint16_t(random_.below(kQueues));
    for (int i = 0; i < kHotFlows; i++)
        hot_flows_.push_back(uint16_t(random_.below(kFlows)));
    for (int i = 0; i < kWarmFlows; i++)
        warm_flows_.push_back(uint16_t(random_.below(kFlows)));

    // Serve the low queues from two hosts and the high ones from one host only
    for (int queue = 0; queue < kQueues; queue++) {
        uint16_t cores = 0;
        bool local = options_.orphans && queue >= kQueues / 2;
        int first = int(random_.below(kHosts));
        int second = (first + 1 + int(random_.below(kHosts - 1))) % kHosts;
        for (int host : {first, second}) {
            int picks = local ? int(random_.between(1, 4)) : int(random_.between(1, 2));
            for (int i = 0; i < picks; i++)
                cores |= uint16_t(1u << (host * kCoresPerHost + int(random_.below(kCoresPerHost))));
            if (local)
                break;
        }
        home_cores_[queue] = cores;
    }
    for (int core = 0; core < kCores; core++) {
        bool served = false;
        for (int queue = 0; queue < kQueues; queue++)
            served |= (home_cores_[queue] >> core) & 1;
        if (!served)
            home_cores_[random_.below(kQueues / 2)] |= uint16_t(1u << core);
    }
    for (int queue = 0; queue < kQueues; queue++)
        for (int core = 0; core < kCores; core++)
            if ((home_cores_[queue] >> core) & 1)
                device_.queue_mask[core] |= uint64_t(1) << queue;

    // Draw core limits and speeds
    for (int core = 0; core < kCores; core++) {
        int limit = random_.chance(0.7) ? kRecords : int(random_.between(1, kRecords - 1));
        device_.inflight_limit[core] = limit;
        board_.set_inflight_limit(core, limit);
        cores_[core].speed = int(random_.between(100, 250));
    }

    // Start every session and the hosts' trains
    for (Host &host : hosts_)
        host.trains.resize(size_t(std::max(options_.trains, 1)));
    device_.configure();
    for (int link = 0; link < kLinks; link++) {
        device_.set_wire(link, true);
        device_.session_start(0, link);
    }

    // Schedule drops, retries and the first load phase
    for (int host = 0; host < kHosts; host++) {
        if (options_.drops) {
            uint64_t first = uint64_t(-std::log(1.0 - random_.uniform()) * double(options_.drop_interval));
            if (options_.device.fault == Fault::loss && host == 0)
                first = 1000 * kCyclesPerMicrosecond;
            if (options_.device.fault == Fault::doubt_loss)
                first = uint64_t(1000 + 700 * host) * kCyclesPerMicrosecond;
            wheel_.schedule(now_, first, Action{kDrop, uint8_t(host), 0});
        }
    }
    next_phase();
    fault_armed_ = options_.device.fault == Fault::double_binding;
    probe_fault_armed_ = options_.device.fault == Fault::oldest_probe;

    // Shape about half of the queues, and change the shaper now and then
    board_.set_shaper_settle_time(2 * kRoundCycles + 4);
    if (options_.shaper) {
        for (int profile = 1; profile < kProfiles; profile++)
            draw_profile(profile);
        for (int queue = 0; queue < kQueues; queue++)
            write_queue_profile(queue, random_.chance(0.5) ? 0 : int(random_.between(1, kProfiles - 1)));
        device_.slot_limit = int(random_.between(512, 4096));
        wheel_.schedule(now_, now_ + options_.shaper_change_interval, Action{kShaperChange, 0, 0});
    }
}

void Traffic::write_profile(int profile, int integer, int fraction, int depth)
{
    device_.rate_integer[profile] = integer;
    device_.rate_fraction[profile] = fraction;
    device_.depth[profile] = depth;
    board_.shaper_profile(now_, profile, integer, fraction, depth);
    counters_.profile_writes++;
}

void Traffic::write_queue_profile(int queue, int index)
{
    device_.queue_profile[queue] = uint8_t(index);
    board_.shaper_queue(now_, queue, index);
    counters_.queue_writes++;
}

// Draw a rate in events per round of 1.42 us, a share of them below a busy queue's arrival rate
void Traffic::draw_profile(int profile)
{
    int integer;
    int fraction = int(random_.below(65536));
    uint64_t kind = random_.below(100);
    if (kind < uint64_t(options_.slow_profile_share)) {
        integer = 0;
        fraction = int(random_.between(4000, 40000));
    } else if (kind < uint64_t(options_.slow_profile_share) + 40) {
        integer = int(random_.between(1, 2));
    } else {
        integer = int(random_.between(2, 15));
    }
    write_profile(profile, integer, fraction, int(random_.below(32)));
}

void Traffic::change_shaper()
{
    if (!generating_)
        return;
    uint64_t kind = random_.below(20);
    if (kind < 8) {
        draw_profile(int(random_.between(1, kProfiles - 1)));
    } else if (kind < 16) {
        write_queue_profile(int(random_.below(kQueues)), int(random_.below(kProfiles)));
    } else if (kind < 17) {
        // Pause a profile until a later change draws it again
        int profile = int(random_.between(1, kProfiles - 1));
        write_profile(profile, 0, 0, device_.depth[profile]);
        counters_.pauses++;
    } else {
        device_.slot_limit = int(random_.between(256, 4096));
        counters_.limit_writes++;
    }
    uint64_t gap = uint64_t(-std::log(1.0 - random_.uniform()) * double(options_.shaper_change_interval));
    wheel_.schedule(now_, now_ + gap + 1, Action{kShaperChange, 0, 0});
}

// Give every profile at least one event a round once generation ends, so paused and slow queues drain
void Traffic::release_profiles()
{
    if (!options_.shaper)
        return;
    for (int profile = 1; profile < kProfiles; profile++)
        if (device_.rate_integer[profile] == 0)
            write_profile(profile, 1, device_.rate_fraction[profile], device_.depth[profile]);
}

void Traffic::next_phase()
{
    uint64_t length;
    if (!options_.overload || overload_) {
        overload_ = false;
        slow_factor_ = 1;
        for (Host &host : hosts_)
            host.rate = uint32_t(random_.between(40, 80) * kRateUnit / 1000);
        length = random_.between(2000, 8000) * kCyclesPerMicrosecond;
    } else {
        // Offer more than the cores can take, sometimes with slow cores too
        overload_ = true;
        counters_.overload_phases++;
        slow_factor_ = random_.chance(0.3) ? 3 : 1;
        if (slow_factor_ > 1)
            counters_.slow_phases++;
        for (Host &host : hosts_)
            host.rate = kRateUnit;
        length = random_.between(300, 1500) * kCyclesPerMicrosecond;
    }
    wheel_.schedule(now_, now_ + length, Action{kPhase, 0, 0});
}

// Draw a hot, warm or any flow
uint16_t Traffic::draw_flow()
{
    uint64_t draw = random_.below(100);
    if (options_.hot_flows && draw < 30)
        return hot_flows_[random_.below(kHotFlows)];
    if (options_.hot_flows && draw < 70)
        return warm_flows_[random_.below(kWarmFlows)];
    return uint16_t(random_.below(kFlows));
}

void Traffic::generate(Host &host, int index)
{
    host.generate_credit += host.rate;
    while (host.generate_credit >= kRateUnit) {
        if (host.outbox.size() + host.resend.size() >= kOutboxDepth || counters_.generated >= options_.events) {
            host.generate_credit = kRateUnit;
            break;
        }
        host.generate_credit -= kRateUnit;

        // Draw a flow, or continue one of the host's trains of one flow, mostly in its usual queue
        uint16_t flow;
        if (options_.train_length > 1) {
            Train &train = host.trains[random_.below(host.trains.size())];
            if (train.left == 0) {
                train.flow = draw_flow();
                train.left = int(random_.between(1, 2 * uint64_t(options_.train_length) - 1));
            }
            train.left--;
            flow = train.flow;
        } else {
            flow = draw_flow();
        }
        uint8_t queue = uint8_t(random_.below(1000) < uint64_t(options_.other_queue_permille) ? random_.below(kQueues) : flow_queue_[flow]);
        uint64_t id = uint64_t(index) << 56 | host.next_id++;
        host.outbox.push_back(Descriptor{id, flow, queue, uint8_t(index)});
        counters_.generated++;
    }
    if (counters_.generated >= options_.events && generating_) {
        generating_ = false;
        release_profiles();
        print_progress("generation done");
    }
}

void Traffic::send(Host &host, int index)
{
    if (!host.wire_up)
        return;
    host.inbound_budget = std::min(host.inbound_budget + kInboundPerCycle, kEventFrameBits);
    if (host.aside_queues != 0)
        probe(host, index);
    while (host.inbound_budget >= kEventFrameBits && (!host.resend.empty() || !host.outbox.empty())) {
        bool resent = !host.resend.empty();
        Descriptor event = resent ? host.resend.front() : host.outbox.front();

        // Hold back every event of a queue with events set aside, and every event of their flows behind them
        const FlowAside &flow = host.aside[event.flow];
        bool behind = !flow.empty() && flow.front().id < event.id;
        if (((host.aside_queues >> event.queue) & 1) || behind) {
            if (resent) {
                host.resend.pop_front();
                host.resend_count[event.flow]--;
            } else {
                host.outbox.pop_front();
            }
            set_aside(host, event);
            continue;
        }
        if (!device_.ingress_room(index))
            break;

        // Send the frame, which the receiver takes or rejects
        if (resent) {
            host.resend.pop_front();
            host.resend_count[event.flow]--;
        } else {
            host.outbox.pop_front();
        }
        host.inbound_budget -= kEventFrameBits;
        if (device_.rejected(event.queue)) {
            counters_.rejected++;
            host.aside_queues |= uint64_t(1) << event.queue;
            host.next_probe[event.queue] = now_ + options_.probe_interval;
            set_aside(host, event);
            continue;
        }
        accept(host, index, event);
    }
}

// Keep each flow's set-aside events in the order the host made them
void Traffic::set_aside(Host &host, const Descriptor &event)
{
    FlowAside &flow = host.aside[event.flow];
    if (flow.empty()) {
        flow.events.clear();
        flow.head = 0;
    }
    auto begin = flow.events.begin() + long(flow.head);
    auto place = std::upper_bound(begin, flow.events.end(), event,
                                  [](const Descriptor &a, const Descriptor &b) { return a.id < b.id; });
    bool new_head = place == begin;
    if (new_head && begin != flow.events.end())
        host.aside_heads[flow.front().queue].erase({flow.front().id, event.flow});
    flow.events.insert(place, event);
    if (new_head)
        host.aside_heads[event.queue].insert({event.id, event.flow});
    host.aside_events[event.queue]++;
    host.set_aside++;
    counters_.set_aside_peak = std::max(counters_.set_aside_peak, host.set_aside);
    counters_.aside_queues_peak =
        std::max<uint64_t>(counters_.aside_queues_peak, uint64_t(__builtin_popcountll(host.aside_queues)));
}

Descriptor Traffic::take_aside(Host &host, uint16_t number)
{
    FlowAside &flow = host.aside[number];
    Descriptor event = flow.front();
    host.aside_heads[event.queue].erase({event.id, number});
    flow.head++;
    if (!flow.empty()) {
        const Descriptor &next = flow.front();
        host.aside_heads[next.queue].insert({next.id, number});
    }
    host.aside_events[event.queue]--;
    host.set_aside--;
    return event;
}

// Probe each queue with set-aside events at most once per interval, with its oldest event that heads its flow
void Traffic::probe(Host &host, int index)
{
    uint64_t queues = host.aside_queues;
    while (queues != 0) {
        int queue = __builtin_ctzll(queues);
        queues &= queues - 1;
        if (now_ < host.next_probe[queue])
            continue;
        if (host.aside_events[queue] == 0) {
            host.aside_queues &= ~(uint64_t(1) << queue);
            continue;
        }

        // Pass over flows with older events still waiting to be resent
        uint16_t flow = kNoFlow;
        for (const auto &head : host.aside_heads[queue])
            if (host.resend_count[head.second] == 0) {
                flow = head.second;
                break;
            }
        if (flow == kNoFlow) {
            host.next_probe[queue] = now_ + options_.probe_interval;
            continue;
        }
        if (host.inbound_budget < kEventFrameBits || !device_.ingress_room(index))
            return;

        host.inbound_budget -= kEventFrameBits;
        counters_.probes++;
        if (device_.rejected(queue)) {
            counters_.rejected++;
            host.next_probe[queue] = now_ + options_.probe_interval;
            continue;
        }

        // Plant a probe that overtakes an older set-aside event of its flow in another queue
        Descriptor taken;
        uint16_t oldest = probe_fault_armed_ ? oldest_of_queue(host, queue) : flow;
        if (oldest != flow && oldest != kNoFlow) {
            FlowAside &aside = host.aside[oldest];
            size_t i = aside.head;
            while (aside.events[i].queue != queue)
                i++;
            taken = aside.events[i];
            aside.events.erase(aside.events.begin() + long(i));
            host.aside_events[queue]--;
            host.set_aside--;
            counters_.planted++;
            probe_fault_armed_ = false;
        } else {
            taken = take_aside(host, flow);
        }

        // Resend the rest once the probe is taken
        accept(host, index, taken);
        counters_.probes_accepted++;
        host.aside_queues &= ~(uint64_t(1) << queue);
        release(host);
    }
}

// Resend, in their order, the set-aside events that no held-back queue holds behind it
void Traffic::release(Host &host)
{
    std::vector<Descriptor> released;
    for (bool again = true; again;) {
        again = false;
        for (int queue = 0; queue < kQueues; queue++) {
            if (((host.aside_queues >> queue) & 1) || host.aside_heads[queue].empty())
                continue;
            std::vector<uint16_t> flows;
            for (const auto &head : host.aside_heads[queue])
                flows.push_back(head.second);
            for (uint16_t flow : flows) {
                while (!host.aside[flow].empty() && !((host.aside_queues >> host.aside[flow].front().queue) & 1)) {
                    released.push_back(take_aside(host, flow));
                    host.resend_count[flow]++;
                }
            }
            again = true;
        }
    }
    auto older = [](const Descriptor &a, const Descriptor &b) { return a.id < b.id; };
    std::sort(released.begin(), released.end(), older);
    std::deque<Descriptor> merged;
    std::merge(host.resend.begin(), host.resend.end(), released.begin(), released.end(), std::back_inserter(merged),
               older);
    host.resend.swap(merged);
    counters_.resent += released.size();
}

// Check that a host sends each flow's events in the order it made them
void Traffic::accept(Host &, int index, const Descriptor &event)
{
    uint64_t &through = accepted_through_[size_t(index) * kFlows + event.flow];
    if (event.id + 1 <= through)
        counters_.host_order_errors++;
    through = std::max(through, event.id + 1);
    device_.ingress_push(index, event);
    board_.accepted(now_, event.id, index, event.flow, event.queue);
    counters_.accepted++;
}

// Find the flow of the oldest set-aside event of a queue, wherever it stands in its flow
uint16_t Traffic::oldest_of_queue(Host &host, int queue)
{
    uint64_t best = ~uint64_t(0);
    uint16_t chosen = kNoFlow;
    for (int other = 0; other < kQueues; other++)
        for (const auto &head : host.aside_heads[other]) {
            const FlowAside &flow = host.aside[head.second];
            for (size_t i = flow.head; i < flow.events.size(); i++)
                if (flow.events[i].queue == queue && flow.events[i].id < best) {
                    best = flow.events[i].id;
                    chosen = head.second;
                }
        }
    return chosen;
}

void Traffic::burst_header(uint64_t now, int core, unsigned tag, int count)
{
    board_.burst_header(now, core, tag, count);
    CoreModel &model = cores_[core];
    model.tag = tag;
    model.count = count;
    model.received = 0;
}

void Traffic::appended(uint64_t now, const Descriptor &event) { board_.appended(now, event.id); }

void Traffic::dispatched(uint64_t now, int core, unsigned tag)
{
    board_.dispatched(now, core, tag, board_.append_mark());
}

void Traffic::event_frame(uint64_t now, int core, const Descriptor &event)
{
    board_.delivered(now, core, event.id);
    counters_.delivered++;
    CoreModel &model = cores_[core];
    if (++model.received != model.count)
        return;

    // Work on the burst, then complete it
    uint64_t work = uint64_t(model.count) * uint64_t(model.speed) * uint64_t(slow_factor_);
    uint64_t due = now + random_.between(50, 250) + work * random_.between(50, 150) / 100;
    if (!options_.shuffled_completions) {
        due = std::max(due, model.last_completion + 1);
        model.last_completion = due;
    }
    wheel_.schedule(now, due, Action{kSendCompletion, uint8_t(core), uint16_t(model.tag)});

    if (fault_armed_ && device_.plant_second_binding(now, core, model.tag))
        fault_armed_ = false;
}

void Traffic::send_completion(int core, unsigned tag)
{
    Host &host = hosts_[core / kCoresPerHost];
    board_.completed(now_, core, tag);
    device_.completion_sent(core, tag);
    counters_.completions_sent++;
    Action arrival{kArriveCompletion, uint8_t(core), uint16_t(tag)};
    if (!host.wire_up) {
        host.held.push_back(arrival);
        counters_.completions_held++;
        return;
    }

    // Cross the inbound link, sometimes after a retry
    host.inbound_budget -= kCompletionBits;
    uint64_t latency = random_.between(20, 60);
    if (random_.chance(0.02))
        latency += random_.between(360, 720);
    wheel_.schedule(now_, now_ + latency, arrival);
}

void Traffic::deliver_completion(int core, unsigned tag)
{
    Host &host = hosts_[core / kCoresPerHost];

    // Hold a completion caught on the wire by a drop until link init
    if (!host.wire_up) {
        host.held.push_back(Action{kArriveCompletion, uint8_t(core), uint16_t(tag)});
        counters_.completions_held++;
        return;
    }
    board_.completion_taken(now_, core, tag);
    device_.completion(now_, core, tag);
}

void Traffic::drop(int index)
{
    Host &host = hosts_[index];
    if (!generating_ || !host.wire_up)
        return;
    counters_.drops++;
    host.wire_up = false;
    device_.set_wire(index, false);
    board_.link_down(now_, index);
    for (int core = index * kCoresPerHost; core < (index + 1) * kCoresPerHost; core++)
        cores_[core].count = 0;

    uint64_t down = kDropDetect + random_.between(10, 2000) * kCyclesPerMicrosecond;
    wheel_.schedule(now_, now_ + kDropDetect, Action{kDeclareDown, uint8_t(index), 0});
    wheel_.schedule(now_, now_ + down, Action{kRestore, uint8_t(index), 0});
}

void Traffic::declare_down(int index)
{
    device_.session_end(now_, index);
    if (device_.orphan_vector() != 0 && !reassign_pending_) {
        reassign_pending_ = true;
        uint64_t delay = random_.between(20, 500) * kCyclesPerMicrosecond;
        wheel_.schedule(now_, now_ + delay, Action{kReassign, 0, 0});
    }
}

void Traffic::restore(int index)
{
    Host &host = hosts_[index];

    // Run link init
    host.wire_up = true;
    host.inbound_budget = 0;
    device_.set_wire(index, true);
    device_.session_start(now_, index);
    board_.link_up(now_, index);

    // Resend completions of the old session, which the device drops as stale
    for (const Action &arrival : host.held)
        wheel_.schedule(now_, now_ + random_.between(20, 60), arrival);
    host.held.clear();

    // Schedule the next drop and the return of borrowed queues
    if (options_.drops) {
        uint64_t gap = uint64_t(-std::log(1.0 - random_.uniform()) * double(options_.drop_interval));
        wheel_.schedule(now_, now_ + gap, Action{kDrop, uint8_t(index), 0});
    }
    uint64_t delay = random_.between(20, 500) * kCyclesPerMicrosecond;
    wheel_.schedule(now_, now_ + delay, Action{kRestoreHome, uint8_t(index), 0});
}

void Traffic::reassign()
{
    // Wait while the device holds the masks for a parking pass
    if (device_.masks_frozen()) {
        wheel_.schedule(now_, now_ + kFrozenRetry, Action{kReassign, 0, 0});
        return;
    }
    reassign_pending_ = false;
    uint64_t orphans = device_.orphan_vector();
    if (orphans == 0)
        return;

    // Find live cores
    std::vector<int> hosts;
    for (int host = 0; host < kHosts; host++)
        if (device_.live(host * kCoresPerHost))
            hosts.push_back(host);
    if (hosts.empty()) {
        reassign_pending_ = true;
        wheel_.schedule(now_, now_ + kRetryInterval, Action{kReassign, 0, 0});
        return;
    }

    // Lend each orphaned queue to one or two cores of a live host
    for (int queue = 0; queue < kQueues; queue++) {
        if (!((orphans >> queue) & 1))
            continue;
        int host = hosts[random_.below(hosts.size())];
        int picks = int(random_.between(1, 2));
        for (int i = 0; i < picks; i++) {
            int core = host * kCoresPerHost + int(random_.below(kCoresPerHost));
            device_.queue_mask[core] |= uint64_t(1) << queue;
            borrowed_cores_[queue] |= uint16_t(1u << core);
        }
        counters_.reassignments++;
    }
    device_.update_orphans();
}

void Traffic::restore_home(int index)
{
    if (device_.masks_frozen()) {
        wheel_.schedule(now_, now_ + kFrozenRetry, Action{kRestoreHome, uint8_t(index), 0});
        return;
    }
    for (int queue = 0; queue < kQueues; queue++) {
        if (borrowed_cores_[queue] == 0)
            continue;
        bool home_live = false;
        for (int core = 0; core < kCores; core++)
            if ((home_cores_[queue] >> core) & 1)
                home_live |= device_.live(core);
        if (!home_live)
            continue;

        // Take the queue back from the cores that borrowed it
        for (int core = 0; core < kCores; core++)
            if (((borrowed_cores_[queue] & ~home_cores_[queue]) >> core) & 1)
                device_.queue_mask[core] &= ~(uint64_t(1) << queue);
        borrowed_cores_[queue] = 0;
        counters_.restores++;
    }
    device_.update_orphans();
}

void Traffic::handle(const Action &action)
{
    switch (action.kind) {
    case kSendCompletion:
        send_completion(action.target, action.tag);
        break;
    case kArriveCompletion:
        deliver_completion(action.target, action.tag);
        break;
    case kDrop:
        drop(action.target);
        break;
    case kDeclareDown:
        declare_down(action.target);
        break;
    case kRestore:
        restore(action.target);
        break;
    case kReassign:
        reassign();
        break;
    case kRestoreHome:
        restore_home(action.target);
        break;
    case kPhase:
        next_phase();
        break;
    case kShaperChange:
        change_shaper();
        break;
    }
}

bool Traffic::drained() const
{
    if (generating_ || counters_.accepted != counters_.generated)
        return false;
    for (const Host &host : hosts_)
        if (!host.wire_up || !host.outbox.empty() || !host.resend.empty() || host.set_aside != 0)
            return false;
    return device_.empty();
}

void Traffic::print_progress(const char *label)
{
    printf("refmodel: %s: %" PRIu64 " accepted, %" PRIu64 " delivered, %.1f ms, spill %s %d, parked %d, %" PRIu64
           " drops, %" PRIu64 " violations, %.0f s\n",
           label, counters_.accepted, counters_.delivered, double(now_) / (1000.0 * kCyclesPerMicrosecond),
           mode_name(device_.mode()), device_.spill_depth(), device_.parking_depth(), counters_.drops,
           board_.total_violations(),
           wall_seconds() - wall_start_);
    fflush(stdout);
}

bool Traffic::run()
{
    wall_start_ = wall_seconds();
    setup();
    uint64_t activity = 0;
    uint64_t activity_time = 0;
    auto handler = [this](const Action &action) { handle(action); };

    for (;; now_++) {
        wheel_.run(now_, handler);
        for (int index = 0; index < kHosts; index++) {
            if (generating_)
                generate(hosts_[index], index);
            send(hosts_[index], index);
        }
        device_.step(now_);

        // Report progress
        if (counters_.accepted >= last_progress_ + options_.progress) {
            last_progress_ = counters_.accepted / options_.progress * options_.progress;
            print_progress("progress");
        }
        if ((now_ & 1023) != 0)
            continue;

        // Stop when drained, or fail when nothing moves
        if (drained())
            break;
        uint64_t moved = counters_.delivered + device_.counters().completions;
        if (moved != activity) {
            activity = moved;
            activity_time = now_;
        } else if (now_ - activity_time > kStallLimit) {
            print_progress("drain stalled");
            return false;
        }
    }
    print_progress("drained");
    return true;
}

}  // namespace sched
