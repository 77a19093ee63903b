// Word-level device stand-in for testbench self-tests
#pragma once

#include <cstdint>
#include <deque>
#include <unordered_map>
#include <vector>

#include "case_config.h"
#include "frames.h"

namespace tb {

class DeviceStub {
public:
    static DeviceStub& instance();
    void configure(const Config& config, double (*now)());

    void rx_nibbles(int link, unsigned nibbles);
    uint16_t tx_word(int link);
    unsigned status() const;
    long stale_completions() const { return stale_; }
    long returned_events() const { return returned_; }

private:
    struct Event {
        Descriptor descriptor;
        int flow;
    };

    struct Flow {
        std::deque<Event> pending;
        int owner = -1;
        bool ready = false;
        double bound_ps = 0;
    };

    struct Record {
        bool used = false;
        int generation = 0;
        int flow = -1;
        std::vector<Event> events;
    };

    struct OutFrame {
        bool header = false;
        int core = 0;
        int count = 0;
        int tag = 0;
        Descriptor descriptor;
    };

    struct Core {
        Record records[8];
        std::deque<OutFrame> slot;
    };

    struct Link {
        unsigned history[3] = {0, 0, 0};
        int idle_run[4] = {0, 0, 0, 0};
        int offset = -1;
        int bad_run = 0;
        std::vector<uint16_t> words;
        int length = 0;
        double last_rx_ps = 0;
        double unaligned_since_ps = 0;

        bool in_session = false;
        int epoch = 0;
        int expected_in = 0;
        bool retry_due = false;
        bool retry_blocked = false;
        double retry_ps = -1e18;
        bool rejecting = false;
        bool toggle = false;
        bool reject_due = false;
        int reject_sequence = 0;
        bool reject_toggle = false;
        int freed = 0;
        bool ack_due = false;
        double ack_due_ps = 0;
        double last_ack_ps = 0;
        bool init_due = false;

        std::deque<Bits> retry_buffer;
        int base_out = 0;
        size_t next_out = 0;
        size_t sent_high = 0;
        double last_progress_ps = 0;
        bool gap_owed = false;
        int quiet = 0;
        std::vector<uint16_t> tx_words;
        size_t tx_position = 0;
        int next_core = 0;
    };

    uint16_t next_word(int link, double now);
    void rx_frame(int link, const std::vector<uint16_t>& words, double now);
    void accept_event(int link, const Bits& frame, double now);
    void accept_completion(int link, const Bits& frame, double now);
    void end_session(int link, double now);
    void dispatch(int link, double now);
    void out_advance(Link& state, int sequence, double now);
    bool orphaned(int queue, double now) const;
    bool fault_due(const char* kind, double now, bool possible = true);

    const Config* config_ = nullptr;
    double (*now_)() = nullptr;
    Link links_[HOSTS];
    Core cores_[HOSTS * CORES_PER_HOST];
    std::unordered_map<int, Flow> flows_;
    std::deque<int> ready_;
    std::vector<bool> faults_done_;
    long stale_ = 0;
    long returned_ = 0;
};

}  // namespace tb
