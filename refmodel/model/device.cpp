// Scheduler device model

#include "device.h"

#include <algorithm>

namespace sched {

namespace {

// Link budgets in thirds of a bit per clk_core cycle: 2.4 Gb/s at 90 MHz
constexpr int kTransmitPerCycle = 80;
constexpr int kHeaderCost = 3 * 32;
constexpr int kEventCost = 3 * 144;

// SRAM budgets in thousandths of an event per clk_core cycle
constexpr int kSpillWritePerCycle = 130;
constexpr int kRefillReadPerCycle = 259;
constexpr int kTokenUnit = 1000;

}  // namespace

Device::Device(const Config &config, FrameSink &sink) : config_(config), sink_(sink), fault_(config.fault)
{
    for (FlowEntry &flow : flows_)
        flow = FlowEntry{kIdle, 0, 0, 0, 0, 0, kNoFlow, false};
    std::fill(std::begin(ready_head_), std::end(ready_head_), kNoFlow);
    std::fill(std::begin(ready_tail_), std::end(ready_tail_), kNoFlow);
    for (int link = 0; link < kLinks; link++) {
        transmit_core_[link] = 3;
        assembler_core_[link] = 3;
        for (int level = 0; level < kLevels; level++)
            assembler_queue_[link][level] = 63;
    }
}

void Device::configure()
{
    for (uint64_t &queues : level_queues_)
        queues = 0;
    for (int queue = 0; queue < kQueues; queue++)
        level_queues_[priority[queue] & 3] |= uint64_t(1) << queue;
    update_orphans();
}

void Device::update_room(int core)
{
    bool room = live_[core] && records_used_[core] < inflight_limit[core] && frame_queues_[core].count <= 2;
    if (room)
        room_ |= 1u << core;
    else
        room_ &= ~(1u << core);
}

void Device::update_orphans()
{
    uint64_t served = 0;
    for (int core = 0; core < kCores; core++)
        if (live_[core])
            served |= queue_mask[core];

    // Pass the parking FIFO through when a queue stops being orphaned
    uint64_t cleared = orphans_ & served;
    orphans_ = ~served;
    if (cleared != 0 && parking_.count > 0) {
        if (pass_active_)
            pass_again_ = true;
        else
            pass_pending_ = true;
    }
}

void Device::ingress_push(int link, const Descriptor &event)
{
    int tail = (ingress_head_[link] + ingress_count_[link]) % kIngressDepth;
    ingress_[link * kIngressDepth + tail] = event;
    ingress_count_[link]++;
}

int Device::allocate_slot()
{
    int slot;
    if (fresh_slots_ < kSlots) {
        slot = fresh_slots_++;
    } else {
        slot = free_head_;
        free_head_ = next_slot_[slot];
        free_list_count_--;
    }
    free_slots_--;
    return slot;
}

void Device::free_chain(int first, int last, int count)
{
    if (free_list_count_ == 0)
        free_head_ = first;
    else
        next_slot_[free_tail_] = uint16_t(first);
    free_tail_ = last;
    free_list_count_ += count;
    free_slots_ += count;
}

void Device::store_event(const Descriptor &event)
{
    int slot = allocate_slot();
    slot_event_[slot] = event;
    enqueue(event, slot);
}

void Device::append_ready(int flow)
{
    FlowEntry &entry = flows_[flow];
    int queue = entry.queue;
    entry.ready_next = kNoFlow;
    if (ready_tail_[queue] == kNoFlow)
        ready_head_[queue] = uint16_t(flow);
    else
        flows_[ready_tail_[queue]].ready_next = uint16_t(flow);
    ready_tail_[queue] = uint16_t(flow);
    eligible_ |= uint64_t(1) << queue;
}

int Device::pop_ready(int queue)
{
    int flow = ready_head_[queue];
    if (flow == kNoFlow)
        return -1;
    ready_head_[queue] = flows_[flow].ready_next;
    if (ready_head_[queue] == kNoFlow) {
        ready_tail_[queue] = kNoFlow;
        eligible_ &= ~(uint64_t(1) << queue);
    }
    return flow;
}

void Device::enqueue(const Descriptor &event, int slot)
{
    FlowEntry &entry = flows_[event.flow];

    // Append to the flow's list
    if (entry.pending == 0)
        entry.head = uint16_t(slot);
    else
        next_slot_[entry.tail] = uint16_t(slot);
    entry.tail = uint16_t(slot);
    entry.pending++;
    counters_.enqueued++;
    sink_.appended(now_, event);

    // Make an idle flow ready in the event's queue, counted when the queue is shaped
    if (entry.state == kIdle) {
        entry.queue = event.queue;
        entry.state = kReady;
        entry.counted = applied_[event.queue] != 0;
        append_ready(event.flow);
    } else if (entry.queue != event.queue) {
        counters_.queue_mismatches++;
    }
    if (entry.counted) {
        held_count_++;
        held_by_queue_[entry.queue]++;
        int64_t excess = held_count_ - std::max(slot_limit, excess_floor_);
        if (excess > counters_.held_excess_peak) {
            counters_.held_excess_peak = excess;
            counters_.held_excess_limit = slot_limit;
        }

        // Leave out the events of queues that cannot be held, unshaped or with a token
        if (excess > counters_.holdable_excess_peak) {
            for (int queue = 0; queue < kQueues; queue++)
                if (applied_[queue] == 0 || count_[queue] > 0)
                    excess -= held_by_queue_[queue];
            if (excess > counters_.holdable_excess_peak) {
                counters_.holdable_excess_peak = excess;
                counters_.holdable_excess_limit = slot_limit;
            }
        }
        counters_.counted_enqueues++;
        if (from_spill_)
            counters_.counted_from_spill++;
        if (applied_[entry.queue] == 0)
            counters_.counted_unshaped++;
        counters_.held_peak = std::max<uint64_t>(counters_.held_peak, uint64_t(held_count_));
    }
}

int Device::dispatch(uint64_t now, int core, int flow, bool planted)
{
    FlowEntry &entry = flows_[flow];
    int link = core / kCoresPerHost;

    // Take k events from the head
    int count = std::min<int>(entry.pending, kBurstMax);
    if (fault_ == Fault::short_burst && count >= 2 && !planted) {
        count--;
        fault_ = Fault::none;
        counters_.planted++;
    }
    int first = entry.head;
    int last = first;
    for (int i = 1; i < count; i++)
        last = next_slot_[last];
    if (count == entry.pending) {
        entry.pending = 0;
        counters_.full_takes++;
    } else {
        entry.head = next_slot_[last];
        entry.pending = uint16_t(entry.pending - count);
        counters_.write_backs++;
    }
    if (!planted) {
        entry.state = kBound;
        entry.owner = uint8_t(core);
    }

    // Write the in-flight record
    int index = 0;
    while (records_[core][index].in_use)
        index++;
    Record &record = records_[core][index];
    record.in_use = true;
    record.planted = planted;
    record.completion_sent = false;
    record.generation = uint8_t(record.generation + 1);
    record.count = uint8_t(count);
    record.flow = uint16_t(flow);
    record.first = uint16_t(first);
    record.last = uint16_t(last);
    records_used_[core]++;
    counters_.dispatches++;
    counters_.dispatched_events += count;

    // Read the events in chain order
    Descriptor events[kBurstMax + 1];
    int slot = first;
    for (int i = 0; i < count; i++) {
        events[i] = slot_event_[slot];
        slot = next_slot_[slot];
    }
    int frames = count;
    if (plant_in_burst(events, frames))
        counters_.planted++;

    // Queue the burst for the transmitter
    unsigned tag = make_tag(link, index, record.generation);
    sink_.dispatched(now, core, tag);
    FrameQueue &queue = frame_queues_[core];
    link_frames_[link] += frames + 1;
    Frame header{true, uint8_t(frames), uint16_t(tag), Descriptor{}};
    queue.push(header);
    for (int i = 0; i < frames; i++)
        queue.push(Frame{false, 0, 0, events[i]});
    update_room(core);
    return count;
}

// Plant a swap or a repeat in the frames
bool Device::plant_in_burst(Descriptor *events, int &frames)
{
    int count = frames;
    if (fault_ == Fault::reorder && count >= 2 && events[0].host == events[1].host) {
        std::swap(events[0], events[1]);
        fault_ = Fault::none;
        return true;
    }
    if (fault_ == Fault::host_reorder) {
        for (int i = 0; i + 1 < count; i++) {
            if (events[i].host == events[i + 1].host)
                continue;
            std::swap(events[i], events[i + 1]);
            fault_ = Fault::none;
            return true;
        }
        return false;
    }
    if (fault_ == Fault::duplication && count < kBurstMax) {
        for (int i = count; i > 1; i--)
            events[i] = events[i - 1];
        events[1] = events[0];
        frames++;
        fault_ = Fault::none;
        return true;
    }
    return false;
}

void Device::complete(int flow, int core, int count)
{
    FlowEntry &entry = flows_[flow];
    if (entry.state != kBound || entry.owner != core)
        counters_.internal_errors++;
    if (entry.counted) {
        held_count_ -= count;
        held_by_queue_[entry.queue] -= count;
        if (held_count_ < 0)
            counters_.internal_errors++;
    }
    if (entry.pending != 0) {
        entry.state = kReady;
        append_ready(flow);
    } else {
        entry.state = kIdle;
        entry.counted = false;
    }
}

void Device::return_chain(int core, const Record &record)
{
    FlowEntry &entry = flows_[record.flow];

    // Splice the chain back at the head
    if (entry.pending != 0)
        next_slot_[record.last] = entry.head;
    else
        entry.tail = record.last;
    entry.head = record.first;
    entry.pending = uint16_t(entry.pending + record.count);
    counters_.returned_bursts++;
    counters_.returned_events += record.count;

    // Make the flow ready again
    bool owned = entry.state == kBound && entry.owner == core;
    if (owned || entry.state == kIdle) {
        entry.state = kReady;
        append_ready(record.flow);
    } else if (!record.planted) {
        counters_.internal_errors++;
    }
}

void Device::completion(uint64_t, int core, unsigned tag)
{
    int link = core / kCoresPerHost;
    int index = (tag >> 4) & 7;
    Record &record = records_[core][index];

    // Drop a completion of an old session or a reused record
    bool current = record.in_use && (tag >> 7) == epoch_[link] && (tag & 15) == (record.generation & 15u);
    if (!current) {
        counters_.stale_completions++;
        return;
    }

    // Free the chain and release the flow
    free_chain(record.first, record.last, record.count);
    if (!record.planted)
        complete(record.flow, core, record.count);
    record.in_use = false;
    records_used_[core]--;
    update_room(core);
    counters_.completions++;
}

void Device::completion_sent(int core, unsigned tag)
{
    int index = (tag >> 4) & 7;
    Record &record = records_[core][index];
    int link = core / kCoresPerHost;
    if (record.in_use && make_tag(link, index, record.generation) == tag)
        record.completion_sent = true;
}

void Device::session_end(uint64_t, int link)
{
    // Mark the link's cores down
    for (int core = link * kCoresPerHost; core < (link + 1) * kCoresPerHost; core++)
        live_[core] = false;
    update_orphans();

    // Flush the outbound path
    for (int core = link * kCoresPerHost; core < (link + 1) * kCoresPerHost; core++) {
        counters_.flushed_frames += frame_queues_[core].count;
        frame_queues_[core].clear();
    }
    link_frames_[link] = 0;
    transmit_budget_[link] = 0;

    // Return every in-flight burst to the head of its flow
    for (int core = link * kCoresPerHost; core < (link + 1) * kCoresPerHost; core++) {
        for (Record &record : records_[core]) {
            if (!record.in_use)
                continue;
            bool doubtful = fault_ == Fault::doubt_loss && record.completion_sent;
            if (fault_ == Fault::loss || doubtful) {
                free_chain(record.first, record.last, record.count);
                if (!record.planted)
                    complete(record.flow, core, record.count);
                fault_ = Fault::none;
                counters_.planted++;
            } else {
                return_chain(core, record);
            }
            record.in_use = false;
            records_used_[core]--;
        }
    }

    for (int core = link * kCoresPerHost; core < (link + 1) * kCoresPerHost; core++)
        update_room(core);

    // Start a new epoch
    epoch_[link] = uint8_t((epoch_[link] + 1) & 63);
}

void Device::session_start(uint64_t, int link)
{
    for (int core = link * kCoresPerHost; core < (link + 1) * kCoresPerHost; core++) {
        live_[core] = true;
        update_room(core);
    }
    update_orphans();
}

void Device::park(const Descriptor &event)
{
    parking_.push(event);
    parked_[event.flow] = 1;
    counters_.parked++;
    counters_.parking_peak = std::max<uint64_t>(counters_.parking_peak, parking_.count);
}

// Clear the parked bits, which the pass rebuilds from the events it leaves behind
void Device::start_pass()
{
    pass_pending_ = false;
    pass_again_ = false;
    pass_active_ = true;
    pass_left_ = parking_.count;
    std::fill(parked_.begin(), parked_.end(), 0);
    counters_.parking_passes++;
}

void Device::parking_pass()
{
    sram_tokens_ = std::min(sram_tokens_ + kRefillReadPerCycle, kTokenUnit);
    if (sram_tokens_ < kTokenUnit)
        return;
    if (pass_left_ == 0) {
        pass_active_ = false;
        pass_pending_ = pass_again_;
        return;
    }
    sram_tokens_ -= kTokenUnit;

    // Let an event in when its queue is served and no earlier event of its flow stayed
    Descriptor event = parking_.pop();
    pass_left_--;
    bool served = !orphaned(event.queue) && !parked_[event.flow];
    if (served && free_slots_ > 0) {
        store_event(event);
        counters_.unparked++;
        return;
    }

    // Keep it, and try again later if only room was missing
    if (served)
        pass_again_ = true;
    parking_.push(event);
    parked_[event.flow] = 1;
}

void Device::enqueue_step(uint64_t now)
{
    // Hold every newer event while the parking FIFO is passed through
    if (!pass_active_ && pass_pending_ && free_slots_ > config_.spill_threshold)
        start_pass();
    if (pass_active_) {
        parking_pass();
        return;
    }

    // Change spill mode
    switch (mode_) {
    case SpillMode::direct:
        if (free_slots_ < config_.spill_threshold) {
            mode_ = SpillMode::spilling;
            counters_.spill_episodes++;
        }
        break;
    case SpillMode::spilling:
        if (free_slots_ >= config_.refill_threshold) {
            mode_ = spill_.count == 0 ? SpillMode::direct : SpillMode::draining;
            drain_start_ = now;
        }
        break;
    case SpillMode::draining:
        if (spill_.count == 0) {
            mode_ = SpillMode::direct;
            counters_.drain_ticks_peak = std::max(counters_.drain_ticks_peak, now - drain_start_);
        }
        break;
    }

    // Refill from the spill head while draining
    if (mode_ == SpillMode::draining) {
        sram_tokens_ = std::min(sram_tokens_ + kRefillReadPerCycle, kTokenUnit);
        if (sram_tokens_ < kTokenUnit || free_slots_ <= config_.spill_threshold)
            return;
        sram_tokens_ -= kTokenUnit;
        Descriptor event = spill_.pop();
        if (config_.orphan_rule == OrphanRule::tail && orphaned(event.queue)) {
            spill_.push(event);
            counters_.orphan_rewrites++;
            return;
        }
        if (config_.orphan_rule != OrphanRule::tail && (orphaned(event.queue) || parked_[event.flow])) {
            park(event);
            return;
        }
        from_spill_ = true;
        store_event(event);
        from_spill_ = false;
        counters_.refilled++;
        return;
    }

    // Pace spill writes by the SRAM
    bool sram_full = spill_.count + parking_.count >= kSpillDepth;
    if (mode_ == SpillMode::spilling) {
        sram_tokens_ = std::min(sram_tokens_ + kSpillWritePerCycle, kTokenUnit);
        if (sram_tokens_ < kTokenUnit || sram_full)
            return;
    } else if (free_slots_ == 0) {
        return;
    }

    // Take one event from the ingress buffers in turn
    for (int i = 0; i < kLinks; i++) {
        int link = (ingress_turn_ + i) % kLinks;
        if (ingress_count_[link] == 0)
            continue;
        Descriptor &head = ingress_[link * kIngressDepth + ingress_head_[link]];
        bool to_parking = mode_ == SpillMode::direct && config_.orphan_rule == OrphanRule::park_all &&
                          parked_[head.flow];
        if (to_parking && sram_full)
            return;
        Descriptor event = head;
        ingress_head_[link] = (ingress_head_[link] + 1) % kIngressDepth;
        ingress_count_[link]--;
        ingress_turn_ = (link + 1) % kLinks;
        if (mode_ == SpillMode::spilling) {
            sram_tokens_ -= kTokenUnit;
            spill_.push(event);
            counters_.spilled++;
            if (applied_[event.queue] != 0)
                counters_.spilled_shaped++;
            counters_.spill_peak = std::max<uint64_t>(counters_.spill_peak, spill_.count);
        } else if (to_parking) {
            park(event);
            counters_.parked_from_ingress++;
        } else {
            store_event(event);
        }
        return;
    }
}

int Device::choose_queue(int link, int core)
{
    uint64_t candidates = eligible_ & shaper_eligible_ & queue_mask[core] & ~holdoff_[link];
    if (candidates == 0)
        return -1;
    for (int level = kLevels - 1; level >= 0; level--) {
        uint64_t queues = candidates & level_queues_[level];
        if (queues == 0)
            continue;

        // Take the next queue after the last one served at this level
        int last = assembler_queue_[link][level];
        uint64_t after = last == 63 ? 0 : queues & (~uint64_t(0) << (last + 1));
        int queue = __builtin_ctzll(after ? after : queues);
        assembler_queue_[link][level] = queue;
        return queue;
    }
    return -1;
}

void Device::assemble(uint64_t now, int link)
{
    // Let refused queues be chosen again after their hold
    uint64_t held_off = holdoff_[link];
    while (held_off != 0) {
        int queue = __builtin_ctzll(held_off);
        held_off &= held_off - 1;
        if (now >= holdoff_until_[link][queue])
            holdoff_[link] &= ~(uint64_t(1) << queue);
    }

    if (eligible_ == 0)
        return;
    unsigned room = (room_ >> (link * kCoresPerHost)) & 15u;
    if (room == 0)
        return;
    for (int i = 1; i <= kCoresPerHost; i++) {
        int local = (assembler_core_[link] + i) & 3;
        int core = link * kCoresPerHost + local;

        // Skip a core that is down, has no record free or already has a burst in preparation
        if (!((room >> local) & 1))
            continue;
        int queue = choose_queue(link, core);
        if (queue < 0)
            continue;

        // Refuse a pop of a shaped queue with no token or a pending debit, and leave the queue alone a while
        if (!pop_allowed(queue)) {
            holdoff_[link] |= uint64_t(1) << queue;
            holdoff_until_[link][queue] = now + kRefusalHold;
            counters_.refused_pops++;
            continue;
        }

        int flow = pop_ready(queue);
        if (flow < 0)
            continue;
        int count = dispatch(now, core, flow, false);
        assembler_core_[link] = local;
        sink_.shaper_pop(now, queue, count);

        // Mark the debit pending until the dispatch response has been applied
        if (applied_[queue] != 0) {
            pending_[queue] = true;
            served_pops_ |= uint64_t(1) << queue;
            debits_.push_back(Debit{now + kResponseDelay, uint8_t(queue), uint8_t(count)});
            counters_.shaped_pops++;
            counters_.shaped_events += uint64_t(count);
        }
        return;
    }
}

void Device::transmit(uint64_t now, int link)
{
    if (!wire_up_[link])
        return;
    if (link_frames_[link] == 0) {
        transmit_budget_[link] = 0;
        return;
    }
    transmit_budget_[link] += kTransmitPerCycle;
    for (;;) {
        // Pick the next core with a frame, round robin at frame boundaries
        int chosen = -1;
        for (int i = 1; i <= kCoresPerHost; i++) {
            int local = (transmit_core_[link] + i) & 3;
            if (frame_queues_[link * kCoresPerHost + local].count > 0) {
                chosen = local;
                break;
            }
        }
        if (chosen < 0) {
            transmit_budget_[link] = 0;
            return;
        }

        int core = link * kCoresPerHost + chosen;
        FrameQueue &queue = frame_queues_[core];
        const Frame &frame = queue.front();
        int cost = frame.header ? kHeaderCost : kEventCost;
        if (transmit_budget_[link] < cost)
            return;

        // Send the frame
        transmit_budget_[link] -= cost;
        transmit_core_[link] = chosen;
        Frame sent = frame;
        queue.pop();
        link_frames_[link]--;
        if (queue.count == 2)
            update_room(core);
        if (sent.header)
            sink_.burst_header(now, core, sent.tag, sent.count);
        else
            sink_.event_frame(now, core, sent.event);
    }
}

void Device::step(uint64_t now)
{
    now_ = now;

    // Measure HELD's excess from the limit, or from HELD itself after a write set the limit below it
    if (slot_limit != last_limit_) {
        excess_floor_ = held_count_ > slot_limit ? held_count_ : 0;
        last_limit_ = slot_limit;
    }
    if (held_count_ <= slot_limit)
        excess_floor_ = 0;

    // Pass HELD above the limit, or the spill out of direct mode, through two registers
    bool above = held_count_ > slot_limit;
    if (above && !above_)
        counters_.limit_episodes++;
    above_ = above;
    hold_ = hold_stages_[1];
    hold_stages_[1] = hold_stages_[0];
    hold_stages_[0] = above || mode_ != SpillMode::direct;
    if (mode_ != SpillMode::direct)
        counters_.spill_hold_cycles++;
    if (held_ != 0)
        counters_.held_cycles++;

    // Show the links the held bits of kHeldDelay cycles before
    if (now >= uint64_t(kHeldDelay))
        held_visible_ = held_history_[(now - kHeldDelay) % kHeldHistory];

    enqueue_step(now);
    for (int link = 0; link < kLinks; link++)
        assemble(now, link);
    shaper_step(now);
    for (int link = 0; link < kLinks; link++)
        transmit(now, link);

    held_history_[now % kHeldHistory] = held_;
    register_eligibility();
}

// Load the shaper's part of queue_eligible, then M_q and P_q, as at the end of the cycle
void Device::register_eligibility()
{
    shaper_eligible_ = mark_register_ & ~(pending_register_ | served_pops_);
    mark_register_ = mark_previous_;
    mark_previous_ = shaper_mark_;
    pending_register_ = (pending_register_ & ~debited_previous_) | served_pops_;
    debited_previous_ = debited_;
    debited_ = 0;
    served_pops_ = 0;
}

void Device::update_mark(int queue)
{
    uint64_t bit = uint64_t(1) << queue;
    int count = count_[queue];
    bool shaped = applied_[queue] != 0;
    if (!shaped || count > 0)
        shaper_mark_ |= bit;
    else
        shaper_mark_ &= ~bit;

    // Hold the count to the width of its field
    counters_.least_count = std::min(counters_.least_count, count);
    counters_.most_count = std::max(counters_.most_count, count);
    if (count < -8 || count > 31)
        counters_.internal_errors++;
}

void Device::visit(uint64_t now, int queue)
{
    int index = queue_profile[queue] & 7;
    int start;
    if (index != applied_[queue]) {
        applied_[queue] = uint8_t(index);
        count_[queue] = index == 0 ? 0 : depth[index];
        start = count_[queue];
        if (index != 0)
            counters_.profile_joins++;
    } else {
        start = count_[queue];
        int yield = index == 0 ? 0 : rate_integer[index] + carry_[index];
        int cap = std::max(index == 0 ? 0 : depth[index], yield + 1);
        count_[queue] = std::min(count_[queue] + yield, cap);
    }
    update_mark(queue);

    // Set or clear the held bit from the count before the refill
    uint64_t bit = uint64_t(1) << queue;
    if (hold_ && index != 0 && start <= 0)
        held_ |= bit;
    else
        held_ &= ~bit;
    sink_.shaper_visit(now, queue);
}

void Device::shaper_step(uint64_t now)
{
    int phase = int(now % kRoundCycles);

    // Advance profile p in cycle p, its carry for the next round
    if (phase == 0)
        for (int profile = 1; profile < kProfiles; profile++)
            carry_[profile] = carry_next_[profile];
    if (phase >= 1 && phase < kProfiles) {
        int sum = accumulator_[phase] + rate_fraction[phase];
        carry_next_[phase] = sum >= 65536 ? 1 : 0;
        accumulator_[phase] = sum & 65535;
    }

    if (phase % 2 == 0) {
        visit(now, phase / 2);
        return;
    }

    // Apply the oldest debit whose response came before this cycle
    size_t waiting = 0;
    for (size_t i = debit_head_; i < debits_.size() && debits_[i].due < now; i++)
        waiting++;
    counters_.debit_peak = std::max<uint64_t>(counters_.debit_peak, waiting);
    if (waiting == 0)
        return;
    Debit debit = debits_[debit_head_++];
    if (debit_head_ == debits_.size()) {
        debits_.clear();
        debit_head_ = 0;
    }
    counters_.debits++;
    if (fault_ == Fault::lost_debits && counters_.shaped_pops > 2000) {
        counters_.planted++;
    } else {
        count_[debit.queue] -= debit.count;
    }
    pending_[debit.queue] = false;
    debited_ |= uint64_t(1) << debit.queue;
    update_mark(debit.queue);

    // Let a debit set the held bit, never clear it
    if (hold_ && applied_[debit.queue] != 0 && count_[debit.queue] <= 0)
        held_ |= uint64_t(1) << debit.queue;
}

bool Device::plant_second_binding(uint64_t now, int core, unsigned tag)
{
    if (fault_ != Fault::double_binding)
        return false;
    int link = core / kCoresPerHost;
    int index = (tag >> 4) & 7;
    const Record &record = records_[core][index];
    if (!record.in_use || make_tag(link, index, record.generation) != tag)
        return false;
    const FlowEntry &entry = flows_[record.flow];
    if (entry.pending == 0 || entry.state != kBound || entry.owner != core)
        return false;

    // Bind the flow's next events to a second core as well
    for (int other = 0; other < kCores; other++) {
        if (other == core || !live_[other] || !wire_up_[other / kCoresPerHost])
            continue;
        if (records_used_[other] >= inflight_limit[other] || frame_queues_[other].count > 0)
            continue;
        dispatch(now, other, record.flow, true);
        fault_ = Fault::none;
        counters_.planted++;
        return true;
    }
    return false;
}

int Device::records_in_use() const
{
    int total = 0;
    for (int core = 0; core < kCores; core++)
        total += records_used_[core];
    return total;
}

int Device::frames_queued() const
{
    int total = 0;
    for (const FrameQueue &queue : frame_queues_)
        total += queue.count;
    return total;
}

bool Device::empty() const
{
    for (int link = 0; link < kLinks; link++)
        if (ingress_count_[link] != 0)
            return false;
    return free_slots_ == kSlots && spill_.count == 0 && parking_.count == 0 && records_in_use() == 0 &&
           frames_queued() == 0;
}

uint64_t Device::check_idle_state()
{
    uint64_t errors = 0;
    for (const FlowEntry &entry : flows_)
        if (entry.state != kIdle || entry.pending != 0)
            errors++;
    if (eligible_ != 0 || free_list_count_ + (kSlots - fresh_slots_) != kSlots)
        errors++;
    if (held_count_ != 0 || debit_head_ != debits_.size())
        errors++;
    counters_.internal_errors += errors;
    return errors;
}

}  // namespace sched
