// Scheduler device model

#ifndef SCHED_DEVICE_H
#define SCHED_DEVICE_H

#include <cstdint>
#include <vector>

#include "scoreboard.h"

namespace sched {

constexpr int kLinks = kHosts;
constexpr int kSlots = 8192;
constexpr int kRecords = 8;
constexpr int kLevels = 4;
constexpr int kIngressDepth = 256;
constexpr int kSpillDepth = 131072;
constexpr int kFrameQueueDepth = 16;
constexpr uint16_t kNoFlow = 0xffff;

struct Descriptor {
    uint64_t id;
    uint16_t flow;
    uint8_t queue;
    uint8_t host;
};

enum class SpillMode { direct, spilling, draining };
enum class OrphanRule { tail, park, park_all };
enum class Fault { none, double_binding, reorder, loss, duplication, host_reorder, short_burst, doubt_loss, lost_debits, oldest_probe };

constexpr int kProfiles = 8;
constexpr int kRoundCycles = 128;
constexpr int kResponseDelay = 6;
constexpr int kRefusalHold = 5;

// Held bits reach the link receivers one register and a crossing of under 0.2 us later
constexpr int kHeldDelay = 19;
constexpr int kHeldHistory = 32;

class FrameSink {
public:
    virtual ~FrameSink() = default;
    virtual void burst_header(uint64_t now, int core, unsigned tag, int count) = 0;
    virtual void event_frame(uint64_t now, int core, const Descriptor &event) = 0;
    virtual void appended(uint64_t now, const Descriptor &event) = 0;
    virtual void dispatched(uint64_t now, int core, unsigned tag) = 0;
    virtual void shaper_visit(uint64_t now, int queue) = 0;
    virtual void shaper_pop(uint64_t now, int queue, int count) = 0;
};

struct DeviceCounters {
    uint64_t enqueued = 0;
    uint64_t spilled = 0;
    uint64_t refilled = 0;
    uint64_t orphan_rewrites = 0;
    uint64_t parked = 0;
    uint64_t parked_from_ingress = 0;
    uint64_t unparked = 0;
    uint64_t parking_peak = 0;
    uint64_t parking_passes = 0;
    uint64_t spill_episodes = 0;
    uint64_t spill_peak = 0;
    uint64_t drain_ticks_peak = 0;
    uint64_t dispatches = 0;
    uint64_t dispatched_events = 0;
    uint64_t full_takes = 0;
    uint64_t write_backs = 0;
    uint64_t completions = 0;
    uint64_t stale_completions = 0;
    uint64_t returned_bursts = 0;
    uint64_t returned_events = 0;
    uint64_t flushed_frames = 0;
    uint64_t queue_mismatches = 0;
    uint64_t internal_errors = 0;
    uint64_t planted = 0;
    uint64_t shaped_pops = 0;
    uint64_t shaped_events = 0;
    uint64_t refused_pops = 0;
    uint64_t debits = 0;
    uint64_t debit_peak = 0;
    uint64_t profile_joins = 0;
    uint64_t limit_episodes = 0;
    uint64_t spill_hold_cycles = 0;
    uint64_t held_peak = 0;
    int64_t held_excess_peak = 0;
    int held_excess_limit = 0;
    int64_t holdable_excess_peak = 0;
    int holdable_excess_limit = 0;
    uint64_t spilled_shaped = 0;
    uint64_t spilled_while_direct_hold = 0;
    uint64_t counted_enqueues = 0;
    uint64_t counted_from_spill = 0;
    uint64_t counted_unshaped = 0;
    uint64_t held_cycles = 0;
    int least_count = 0;
    int most_count = 0;
};

class Device {
public:
    struct Config {
        int spill_threshold = 512;
        int refill_threshold = 4096;
        OrphanRule orphan_rule = OrphanRule::park_all;
        Fault fault = Fault::none;
    };

    Device(const Config &config, FrameSink &sink);

    // Configuration registers
    uint64_t queue_mask[kCores] = {};
    uint8_t priority[kQueues] = {};
    int inflight_limit[kCores] = {};
    void configure();

    // Shaper registers, taken by the shaper at its visits and advances
    int rate_integer[kProfiles] = {};
    int rate_fraction[kProfiles] = {};
    int depth[kProfiles] = {};
    uint8_t queue_profile[kQueues] = {};
    int slot_limit = 4096;

    // Link side
    bool ingress_room(int link) const { return ingress_count_[link] < kIngressDepth; }
    void ingress_push(int link, const Descriptor &event);
    bool orphaned(int queue) const { return (orphans_ >> queue) & 1; }
    bool rejected(int queue) const { return ((orphans_ | held_visible_) >> queue) & 1; }
    uint64_t held_queues() const { return held_; }
    int held_events() const { return held_count_; }
    bool above_limit() const { return above_; }
    bool hold() const { return hold_; }
    uint64_t orphan_vector() const { return orphans_; }
    void set_wire(int link, bool up) { wire_up_[link] = up; }
    void completion(uint64_t now, int core, unsigned tag);
    void completion_sent(int core, unsigned tag);
    void session_end(uint64_t now, int link);
    void session_start(uint64_t now, int link);
    bool live(int core) const { return live_[core]; }
    void update_orphans();

    // Core clock
    void step(uint64_t now);

    // Plant a second binding of the flow of a delivered burst
    bool plant_second_binding(uint64_t now, int core, unsigned tag);

    // State for the drain and the summary
    SpillMode mode() const { return mode_; }
    int free_slots() const { return free_slots_; }
    int spill_depth() const { return spill_.count; }
    int parking_depth() const { return parking_.count; }
    bool masks_frozen() const { return pass_active_; }
    int records_in_use() const;
    int frames_queued() const;
    bool empty() const;
    const DeviceCounters &counters() const { return counters_; }
    uint64_t check_idle_state();

private:
    struct FlowEntry {
        uint8_t state;
        uint8_t owner;
        uint8_t queue;
        uint16_t head;
        uint16_t tail;
        uint16_t pending;
        uint16_t ready_next;
        bool counted;
    };

    struct Record {
        bool in_use;
        bool planted;
        bool completion_sent;
        uint8_t generation;
        uint8_t count;
        uint16_t flow;
        uint16_t first;
        uint16_t last;
    };

    struct Frame {
        bool header;
        uint8_t count;
        uint16_t tag;
        Descriptor event;
    };

    struct EventFifo {
        std::vector<Descriptor> slots = std::vector<Descriptor>(kSpillDepth);
        int head = 0;
        int count = 0;
        void push(const Descriptor &event) { slots[(head + count++) % kSpillDepth] = event; }
        const Descriptor &front() const { return slots[head]; }
        Descriptor pop()
        {
            Descriptor event = slots[head];
            head = (head + 1) % kSpillDepth;
            count--;
            return event;
        }
    };

    struct FrameQueue {
        Frame frames[kFrameQueueDepth];
        int head = 0;
        int count = 0;
        void push(const Frame &frame) { frames[(head + count++) % kFrameQueueDepth] = frame; }
        const Frame &front() const { return frames[head]; }
        void pop() { head = (head + 1) % kFrameQueueDepth; count--; }
        void clear() { head = count = 0; }
    };

    enum FlowState : uint8_t { kIdle, kReady, kBound };

    // Store and link memory
    bool from_spill_ = false;
    int allocate_slot();
    bool plant_in_burst(Descriptor *events, int &frames);
    void free_chain(int first, int last, int count);
    void store_event(const Descriptor &event);

    // Flow engine operations
    void enqueue(const Descriptor &event, int slot);
    int dispatch(uint64_t now, int core, int flow, bool planted);
    void complete(int flow, int core, int count);
    void return_chain(int core, const Record &record);

    // Ready lists
    void append_ready(int flow);
    int pop_ready(int queue);

    // Units stepped each cycle
    void enqueue_step(uint64_t now);
    void park(const Descriptor &event);
    void start_pass();
    void parking_pass();
    void assemble(uint64_t now, int link);
    void transmit(uint64_t now, int link);
    int choose_queue(int link, int core);
    void update_room(int core);

    // Rate shaper
    struct Debit {
        uint64_t due;
        uint8_t queue;
        uint8_t count;
    };
    void shaper_step(uint64_t now);
    void visit(uint64_t now, int queue);
    void update_mark(int queue);
    void register_eligibility();
    bool pop_allowed(int queue) const
    {
        return applied_[queue] == 0 || (count_[queue] > 0 && !pending_[queue]);
    }

    unsigned make_tag(int link, int record, int generation) const
    {
        return unsigned((epoch_[link] & 63) << 7 | record << 4 | (generation & 15));
    }

    Config config_;
    FrameSink &sink_;
    Fault fault_;
    DeviceCounters counters_;

    std::vector<FlowEntry> flows_ = std::vector<FlowEntry>(kFlows);
    std::vector<Descriptor> slot_event_ = std::vector<Descriptor>(kSlots);
    std::vector<uint16_t> next_slot_ = std::vector<uint16_t>(kSlots);
    int fresh_slots_ = 0;
    int free_head_ = 0;
    int free_tail_ = 0;
    int free_list_count_ = 0;
    int free_slots_ = kSlots;

    uint16_t ready_head_[kQueues];
    uint16_t ready_tail_[kQueues];
    uint64_t eligible_ = 0;
    uint64_t level_queues_[kLevels] = {};

    Record records_[kCores][kRecords] = {};
    int records_used_[kCores] = {};
    FrameQueue frame_queues_[kCores];
    bool live_[kCores] = {};
    uint8_t epoch_[kLinks] = {};
    bool wire_up_[kLinks] = {};
    uint64_t orphans_ = 0;

    int assembler_core_[kLinks] = {};
    int assembler_queue_[kLinks][kLevels] = {};
    int transmit_core_[kLinks] = {};
    int transmit_budget_[kLinks] = {};
    int link_frames_[kLinks] = {};
    uint32_t room_ = 0;

    std::vector<Descriptor> ingress_ = std::vector<Descriptor>(kLinks * kIngressDepth);
    int ingress_head_[kLinks] = {};
    int ingress_count_[kLinks] = {};
    int ingress_turn_ = 0;

    EventFifo spill_;
    EventFifo parking_;
    std::vector<uint8_t> parked_ = std::vector<uint8_t>(kFlows);
    bool pass_active_ = false;
    bool pass_pending_ = false;
    bool pass_again_ = false;
    int pass_left_ = 0;
    SpillMode mode_ = SpillMode::direct;
    int sram_tokens_ = 0;
    uint64_t drain_start_ = 0;
    uint64_t now_ = 0;

    int count_[kQueues] = {};
    uint8_t applied_[kQueues] = {};
    bool pending_[kQueues] = {};
    uint64_t shaper_mark_ = ~uint64_t(0);
    uint64_t mark_previous_ = ~uint64_t(0);
    uint64_t mark_register_ = ~uint64_t(0);
    uint64_t pending_register_ = 0;
    uint64_t served_pops_ = 0;
    uint64_t debited_ = 0;
    uint64_t debited_previous_ = 0;
    uint64_t shaper_eligible_ = ~uint64_t(0);
    uint64_t held_ = 0;
    uint64_t held_visible_ = 0;
    uint64_t held_history_[kHeldHistory] = {};
    bool hold_stages_[2] = {};
    bool hold_ = false;
    int excess_floor_ = 0;
    int held_by_queue_[kQueues] = {};
    int last_limit_ = -1;
    int accumulator_[kProfiles] = {};
    int carry_[kProfiles] = {};
    int carry_next_[kProfiles] = {};
    std::vector<Debit> debits_;
    size_t debit_head_ = 0;
    int held_count_ = 0;
    bool above_ = false;
    uint64_t holdoff_[kLinks] = {};
    uint64_t holdoff_until_[kLinks][kQueues] = {};
};

}  // namespace sched

#endif
