// Hosts, cores and board controller

#ifndef SCHED_TRAFFIC_H
#define SCHED_TRAFFIC_H

#include <cstdint>
#include <deque>
#include <set>
#include <utility>
#include <vector>

#include "device.h"
#include "random.h"
#include "scoreboard.h"
#include "wheel.h"

namespace sched {

// Model time is counted in clk_core cycles of 90 MHz
constexpr uint64_t kCyclesPerMicrosecond = 90;
constexpr uint64_t kDropDetect = 100 * kCyclesPerMicrosecond;

struct TrafficOptions {
    uint64_t seed = 1;
    uint64_t events = 2000000;
    bool drops = true;
    bool overload = true;
    bool orphans = true;
    bool hot_flows = true;
    bool shuffled_completions = true;
    int train_length = 1;
    int trains = 4;
    bool shaper = true;
    int slow_profile_share = 10;
    int other_queue_permille = 10;
    uint64_t shaper_change_interval = 500 * kCyclesPerMicrosecond;
    uint64_t probe_interval = 10 * kCyclesPerMicrosecond;
    uint64_t drop_interval = 15000 * kCyclesPerMicrosecond;
    uint64_t progress = 10000000;
    Device::Config device;
};

struct TrafficCounters {
    uint64_t generated = 0;
    uint64_t accepted = 0;
    uint64_t rejected = 0;
    uint64_t probes = 0;
    uint64_t probes_accepted = 0;
    uint64_t resent = 0;
    uint64_t set_aside_peak = 0;
    uint64_t host_order_errors = 0;
    uint64_t planted = 0;
    uint64_t aside_queues_peak = 0;
    uint64_t delivered = 0;
    uint64_t completions_sent = 0;
    uint64_t completions_held = 0;
    uint64_t drops = 0;
    uint64_t reassignments = 0;
    uint64_t restores = 0;
    uint64_t overload_phases = 0;
    uint64_t slow_phases = 0;
    uint64_t profile_writes = 0;
    uint64_t queue_writes = 0;
    uint64_t pauses = 0;
    uint64_t limit_writes = 0;
};

class Traffic : public FrameSink {
public:
    Traffic(const TrafficOptions &options, Scoreboard &board);

    // Run until every event is generated and the device has drained
    bool run();

    uint64_t now() const { return now_; }
    const TrafficCounters &counters() const { return counters_; }
    Device &device() { return device_; }
    bool fault_placed() const;

    void burst_header(uint64_t now, int core, unsigned tag, int count) override;
    void event_frame(uint64_t now, int core, const Descriptor &event) override;
    void appended(uint64_t now, const Descriptor &event) override;
    void dispatched(uint64_t now, int core, unsigned tag) override;
    void shaper_visit(uint64_t now, int queue) override { board_.shaper_visit(now, queue); }
    void shaper_pop(uint64_t now, int queue, int count) override { board_.shaper_pop(now, queue, count); }

private:
    enum ActionKind : uint8_t {
        kSendCompletion,
        kArriveCompletion,
        kDrop,
        kDeclareDown,
        kRestore,
        kReassign,
        kRestoreHome,
        kPhase,
        kShaperChange,
    };

    struct Action {
        uint8_t kind;
        uint8_t target;
        uint16_t tag;
    };

    struct Train {
        uint16_t flow = 0;
        int left = 0;
    };

    // A flow's set-aside events in the order the host made them, taken from the front
    struct FlowAside {
        std::vector<Descriptor> events;
        size_t head = 0;
        bool empty() const { return head == events.size(); }
        const Descriptor &front() const { return events[head]; }
    };

    // Set-aside events by flow, and for each queue the flows whose oldest set-aside event names it
    struct Host {
        std::vector<Train> trains;
        std::deque<Descriptor> outbox;
        std::deque<Descriptor> resend;
        std::vector<uint32_t> resend_count = std::vector<uint32_t>(kFlows);
        std::vector<FlowAside> aside = std::vector<FlowAside>(kFlows);
        std::set<std::pair<uint64_t, uint16_t>> aside_heads[kQueues];
        uint32_t aside_events[kQueues] = {};
        uint64_t aside_queues = 0;
        uint64_t next_probe[kQueues] = {};
        uint64_t set_aside = 0;
        std::vector<Action> held;
        uint64_t next_id = 0;
        uint32_t rate = 0;
        uint32_t generate_credit = 0;
        int inbound_budget = 0;
        bool wire_up = true;
    };

    struct CoreModel {
        unsigned tag = 0;
        int count = 0;
        int received = 0;
        int speed = 0;
        uint64_t last_completion = 0;
    };

    void setup();
    void handle(const Action &action);
    void generate(Host &host, int index);
    uint16_t draw_flow();
    void send(Host &host, int index);
    void set_aside(Host &host, const Descriptor &event);
    Descriptor take_aside(Host &host, uint16_t flow);
    void probe(Host &host, int index);
    void release(Host &host);
    uint16_t oldest_of_queue(Host &host, int queue);
    void accept(Host &host, int index, const Descriptor &event);
    void send_completion(int core, unsigned tag);
    void deliver_completion(int core, unsigned tag);
    void drop(int host);
    void declare_down(int host);
    void restore(int host);
    void reassign();
    void restore_home(int host);
    void next_phase();
    void write_profile(int profile, int integer, int fraction, int depth);
    void write_queue_profile(int queue, int index);
    void draw_profile(int profile);
    void change_shaper();
    void release_profiles();
    bool drained() const;
    void print_progress(const char *label);

    TrafficOptions options_;
    Scoreboard &board_;
    Random random_;
    Device device_;
    Wheel<Action> wheel_;
    TrafficCounters counters_;
    uint64_t now_ = 0;
    bool fault_armed_ = false;
    bool probe_fault_armed_ = false;
    bool generating_ = true;
    bool overload_ = false;
    int slow_factor_ = 1;
    uint64_t last_progress_ = 0;
    double wall_start_ = 0;

    Host hosts_[kHosts];
    CoreModel cores_[kCores];
    std::vector<uint16_t> flow_queue_ = std::vector<uint16_t>(kFlows);
    std::vector<uint64_t> accepted_through_ = std::vector<uint64_t>(kHosts * kFlows);
    std::vector<uint16_t> hot_flows_;
    std::vector<uint16_t> warm_flows_;
    uint16_t home_cores_[kQueues] = {};
    uint16_t borrowed_cores_[kQueues] = {};
    bool reassign_pending_ = false;
};

}  // namespace sched

#endif
