// Pin-level scoreboard
#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <unordered_map>
#include <vector>

#include "case_config.h"
#include "frames.h"
#include "queue_meter.h"

#ifdef TB_HAS_SCOREBOARD
#include "scoreboard.h"
#endif

namespace tb {

class Checker {
public:
    Checker();

    // Failures
    void error(double time_ps, const char* format, ...) __attribute__((format(printf, 3, 4)));
    long errors() const { return error_count_; }

    // Events from the hosts
    uint32_t new_event(int host, int flow, int queue, double time_ps);
    const EventFields& fields(uint32_t id) const { return events_[id].fields; }
    void event_sent(uint32_t id, double first_bit_ps);
    void event_rejected(uint32_t id);

    // Bursts at the host pins; mark is the host's disturbance count when the header arrived
    int burst_started(int host, int core, int tag, int count, double header_ps);
    void burst_event(int burst, const Descriptor& descriptor, double time_ps);
    bool burst_complete(int burst) const;
    int burst_flow(int burst) const { return bursts_[burst].flow; }
    double burst_header_ps(int burst) const { return bursts_[burst].header_ps; }
    bool burst_accepted(int burst) const { return bursts_[burst].state == ACCEPTED; }
    int flow_burst(int flow) const;
    bool own_flow(int flow, int host) const;
    int deliveries(uint32_t id) const { return events_[id].deliveries; }
    void burst_abandoned(int burst, double time_ps);
    void completion_sent(int burst, double time_ps);
    void completion_accepted(int burst, double time_ps);

    // Session changes seen by a host
    void host_disturbed(int host) { disturbances_[host]++; }
    void session_renewed(int host, double time_ps);

    // Core resets issued by the board controller; the store's events are discarded
    void core_reset(double time_ps);
    size_t core_resets() const { return core_resets_.size(); }
    double last_core_reset() const { return core_resets_.empty() ? -1 : core_resets_.back(); }
    bool settled(double time_ps) const;
    bool expected_range(const std::string& name, uint32_t* low, uint32_t* high) const;
    void completion_ranges(long* discard_low, long* discard_high, long* stale_low, long* stale_high) const;
    long discarded() const { return discarded_; }

    // Shared scoreboard of the reference model, fed alongside this one
    void event_accepted(uint32_t id, double time_ps);
    void set_accept_through(std::function<void(int host, uint32_t id, double time_ps)> accept_through) {
        accept_through_ = accept_through;
    }
    void link_down(int host, double time_ps);
    void link_up(int host, double time_ps);
    void completion_leaves(int host, int core, int tag, double time_ps);
    void use_append_probe();
    void event_appended(uint32_t id, double time_ps);
    void dispatch_accepted(int assembler);
    void dispatch_bound(int assembler, int core, int tag, double time_ps);
    void shaper_profile(int profile, uint32_t data, double time_ps);
    void shaper_queue_word(int word, uint32_t indices, double time_ps);
    void shaper_visit(int queue, double time_ps);
    void shaper_pop(int queue, int count, double judged_ps);
    void shaper_reset(double time_ps);
    std::string shared_mode() const;
    bool shared_scoreboard() const;
    long shared_violations(double time_ps);
    void shared_summary(FILE* out) const;

    // Measurement window and final checks
    void set_window(double start_ps, double end_ps) { window_start_ = start_ps; window_end_ = end_ps; }
    long outstanding() const { return generated_ - completed_ - discarded_; }
    bool drained() const { return outstanding() == 0; }
    void final_check(double time_ps);
    bool final_checked() const { return final_checked_; }
    void report(FILE* out, const Config& config) const;
    double latency_max_ps(int host = -1, int core = -1) const {
        return host < 0 ? latency_max_ : core < 0 ? host_latency_max_[host] : core_latency_max_[host * CORES_PER_HOST + core];
    }
    double latency_percentile_ps(double share, int host = -1, int core = -1) const;
    double rate_between(int host, double from_ps, double to_ps) const;
    double offered_between(int host, double from_ps, double to_ps) const;
    long delivered() const { return delivered_; }
    double last_delivery(uint32_t id) const { return id < events_.size() ? events_[id].last_delivery_ps : -1; }
    long completed() const { return completed_; }
    long rejects() const { return rejects_; }
    long returned_bursts() const { return returned_bursts_; }
    double window_rate() const;
    const QueueMeter& meter() const { return meter_; }

    // Slowest free-flow events, for a stage breakdown from the device trace
    struct SlowEvent {
        double latency_ps;
        uint32_t id;
        int flow;
        int host;
        int core;
        int tag;
        double first_bit_ps;
        double header_ps;
    };
    std::vector<SlowEvent> slowest(size_t count, int host = -1, int core = -1) const;

private:
    enum BurstState { RECEIVING, HELD, COMPLETION_SENT, ACCEPTED, RETURNED };

    struct EventRecord {
        EventFields fields;
        int host = 0;
        double first_bit_ps = -1;
        int sends = 0;
        bool free_flow = false;
        int deliveries = 0;
        double last_delivery_ps = -1;
        long order = -1;             // position in the host's acceptance order
        bool completed = false;
        bool skipped = false;        // passed over by the first burst of its flow after a core reset
    };

    struct FlowRecord {
        int host = 0;
        std::vector<uint32_t> ids;
        uint32_t committed = 0;
        uint32_t first_sent = 0;
        int current = -1;
        size_t resets_seen = 0;
        bool shared = false;         // made by more than one host, so its order is the shared scoreboard's
    };

    struct BurstRecord {
        int host = 0;
        int core = 0;
        int tag = 0;
        int count = 0;
        int received = 0;
        int flow = -1;
        uint32_t first_index = 0;
        BurstState state = RECEIVING;
        std::vector<uint32_t> ids;
        long mark = 0;
        bool inferred_accepted = false;
        bool inferred_returned = false;
        double header_ps = 0;
        double completion_ps = 0;
        bool later_accepted = false; // a later event of the flow was accepted when the host's link went down
        std::vector<double> completion_copies;   // time of every copy of the completion sent
    };

    // A completion the device accepted, and whether the session of its burst had ended by then
    struct AcceptedCompletion {
        int burst;
        bool session_ended;
    };

    struct SharedBurstKey {
        int core;
        int tag;
    };

    void dispatch_gap_report(FILE* out) const;
    bool skip_after_reset(int burst, BurstRecord& record, FlowRecord& flow, uint32_t start, double time_ps);
    void classify_discards(double time_ps);
    bool discarded_event(uint32_t id) const;
    void start_flow_burst(int burst, BurstRecord& record, const EventFields& fields, double time_ps);
    void commit(BurstRecord& record);

    std::vector<EventRecord> events_;
    QueueMeter meter_;
    std::vector<bool> accepted_;
    std::function<void(int, uint32_t, double)> accept_through_;
    bool append_probe_ = false;
    uint64_t dispatch_marks_[HOSTS] = {0, 0, 0, 0};
#ifdef TB_HAS_SCOREBOARD
    sched::Scoreboard shared_;
#endif
    std::unordered_map<int, FlowRecord> flows_;
    std::vector<BurstRecord> bursts_;
    std::vector<int> open_bursts_[HOSTS];
    long disturbances_[HOSTS] = {0, 0, 0, 0};

    long error_count_ = 0;
    long generated_ = 0;
    long delivered_ = 0;
    long completed_ = 0;
    long delivered_in_window_ = 0;
    std::vector<double> first_deliveries_ps_;
    std::vector<int> first_delivery_hosts_;
    std::vector<std::pair<double, int>> generated_at_;   // time and host of every event made
    long bursts_delivered_ = 0;
    long burst_events_ = 0;
    long rejects_ = 0;
    long returned_bursts_ = 0;
    long returned_ahead_ = 0;
    long accepted_count_[HOSTS] = {0, 0, 0, 0};
    std::vector<double> core_resets_;
    long discarded_ = 0;
    std::vector<AcceptedCompletion> accepted_completions_;
    std::vector<uint64_t> shared_losses_;   // every loss the shared scoreboard reports
    double last_delivery_ps_ = 0;
    bool discards_classified_ = false;
    bool final_checked_ = false;
    double window_start_ = 0;
    double window_end_ = 0;

    // Free-flow latency, 25 ns bins to 3 us
    static constexpr int BINS = 120;
    static constexpr double BIN_PS = 25e3;
    long latency_bins_[BINS + 1] = {};
    long latency_count_ = 0;
    double latency_sum_ = 0;
    double latency_max_ = 0;
    std::vector<SlowEvent> free_events_;  // every free-flow event, for percentiles and the slowest
    long core_bursts_[HOSTS * CORES_PER_HOST] = {};
    long core_burst_events_[HOSTS * CORES_PER_HOST] = {};
    long core_full_bursts_[HOSTS * CORES_PER_HOST] = {};
    long host_latency_count_[HOSTS] = {0, 0, 0, 0};
    double host_latency_sum_[HOSTS] = {0, 0, 0, 0};
    double host_latency_max_[HOSTS] = {0, 0, 0, 0};
    double core_latency_max_[HOSTS * CORES_PER_HOST] = {};
    long core_latency_count_[HOSTS * CORES_PER_HOST] = {};
};

// Events through the SRAM, read from its pins
// The spill FIFO holds events 0 to 114,687 and the parking FIFO the 16,384
// after them, each event in four words at addresses 4e to 4e + 3, word w
// holding E[36w+35:36w].
class SpillWatch {
public:
    static constexpr uint32_t SPILL_EVENTS = 114688;

    void word(double time_ps, bool write, uint32_t address, uint64_t data);

    long spill_writes() const { return spill_writes_; }
    long spill_reads() const { return spill_reads_; }
    long park_writes() const { return park_writes_; }
    long park_reads() const { return park_reads_; }
    long unrecognized() const { return unrecognized_; }
    long in_spill() const { return in_spill_; }
    long in_parking() const { return in_parking_; }
    long flow_in_spill(int flow) const;
    long parked_events(int flow) const;
    double park_time(int flow, double since_ps) const;

    // A core reset discards the events in both FIFOs and restarts them empty
    void core_reset(double time_ps);
    const std::vector<uint32_t>& held_at_reset() const { return held_at_reset_; }
    long stale_accesses() const { return stale_accesses_; }

    // Events placed in and taken from the spill FIFO since the last core reset, or the start
    long spill_placed() const { return spill_placed_; }
    long spill_taken() const { return spill_taken_; }

    // Situations over part of the run, with what was seen in detail
    bool spill_empty_between(double from_ps, double to_ps, std::string* detail) const;
    bool parked_between(int flow, long count, double from_ps, double to_ps, std::string* detail) const;
    void report(FILE* out) const;

private:
    struct Assembly {
        uint64_t words[4] = {0, 0, 0, 0};
        unsigned present = 0;
    };
    struct Place {
        bool spill = false;
        bool parking = false;
        bool ever_parked = false;
        bool discarded = false;    // in a FIFO when a core reset began
        int flow = 0;
    };

    void event(double time_ps, bool write, bool parking, const EventFields& fields);

    std::unordered_map<uint32_t, Assembly> assembly_[2];
    std::unordered_map<uint32_t, Place> places_;
    std::unordered_map<int, long> flow_spill_;
    std::unordered_map<int, long> flow_parking_;
    std::unordered_map<int, long> flow_parked_;
    std::unordered_map<int, std::vector<double>> flow_park_times_;
    std::unordered_map<int, std::vector<std::pair<double, long>>> flow_parking_history_;
    std::vector<std::pair<double, long>> spill_history_;
    std::vector<double> spill_write_times_;
    std::vector<double> spill_read_times_;
    long spill_writes_ = 0;
    long spill_reads_ = 0;
    long park_writes_ = 0;
    long park_reads_ = 0;
    long unrecognized_ = 0;
    long in_spill_ = 0;
    long in_parking_ = 0;
    long parked_total_ = 0;
    std::vector<uint32_t> held_at_reset_;
    bool resets_seen_ = false;
    double last_reset_ps_ = 0;
    long stale_accesses_ = 0;
    long spill_placed_ = 0;
    long spill_taken_ = 0;
};

}  // namespace tb
