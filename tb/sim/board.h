// Board controller
#pragma once

#include <cstdint>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "case_config.h"

namespace tb {

// A read of a link counter, judged after the run against the events at the pins
struct LinkRead {
    int address = 0;
    uint32_t value = 0;
    double start_ps = 0;
    double end_ps = 0;
    double clear_start_ps = -1e18;  // the last write that cleared the counter before the read
    double clear_end_ps = -1e18;
    std::string where;
};

// Link counter and status block of link n at 0x0C0 + 0x20n, 16 counters and two status words
constexpr int LINK_BLOCK_BASE = 0x0C0, LINK_BLOCK_END = 0x13F;

class Board {
public:
    explicit Board(const Config& config);

    // Run control
    void begin_startup(double now);
    void begin_traffic(double traffic_start_ps);
    void begin_end(double now);
    bool startup_done() const;
    bool end_done() const;
    size_t pending_before_end() const;

    // Pins
    uint64_t next_pin_time() const { return next_pin_ps_; }
    void fire(uint64_t now);
    bool sck() const { return sck_; }
    bool cs_n() const { return cs_n_; }
    unsigned out() const { return out_; }
    unsigned drive() const { return drive_; }
    void observe(double now, unsigned io, bool irq_n, bool device_drive, unsigned resets);

    // Hooks: a write to the domain reset register took effect, and named expectations
    std::function<void(uint32_t domains, double now)> on_domain_reset;
    std::function<void(bool low, double now)> on_board_reset;
    std::function<bool(const std::string& name, uint32_t* low, uint32_t* high)> expected_range;
    std::function<double(int host)> resend_time;
    std::function<double(int flow, double since_ps)> park_time;
    std::function<long(int flow)> spill_held;
    std::function<bool(int link, int offset, double now, uint32_t* value, uint32_t* mask, std::string* why)>
        link_status;
    const std::vector<LinkRead>& link_reads() const { return link_reads_; }

    long errors() const { return errors_; }
    long reads_checked() const { return reads_checked_; }
    long transfers() const { return transfers_; }
    double least_read_setup_ps() const { return least_setup_ps_; }

private:
    struct Step {
        double delay_ps = 0;
        bool sck = false;
        bool cs_n = false;
        unsigned out = 0;
        unsigned drive = 0;
        int sample = -1;          // read data nibble sampled on this rising edge
        bool hold = false;        // wait for the release trigger before this step
        bool effect = false;      // the access takes effect on this edge
    };

    void error(double now, const char* format, ...) __attribute__((format(printf, 3, 4)));
    void start_next(double now);
    void build_transfer(const RegisterAction& action);
    void schedule(double now);
    void finish_action(double now);
    bool eligible(const RegisterAction& action) const;

    const Config& config_;
    double half_ps_;
    size_t next_action_ = 0;
    int phase_ = -1;              // -1 before start-up, then the RegisterAction::When being served
    double traffic_start_ps_ = -1;
    bool busy_ = false;
    double ready_ps_ = 0;         // earliest start of the next transfer
    double action_start_ps_ = 0;
    double previous_start_ps_ = 0;

    std::vector<Step> steps_;
    size_t step_ = 0;
    uint64_t next_pin_ps_ = ~uint64_t(0);
    bool waiting_irq_ = false;
    double irq_deadline_ps_ = 0;
    bool timed_ = false;          // a board reset or pause runs until next_pin_ps_
    bool board_reset_done_ = false;
    double poll_start_ps_ = -1;
    long polls_ = 0;
    bool holding_ = false;
    double hold_since_ps_ = 0;
    double last_step_ps_ = 0;

    bool sck_ = false;
    bool cs_n_ = true;
    unsigned out_ = 0;
    unsigned drive_ = 0;

    unsigned io_ = 0;
    double io_changed_ps_ = 0;
    bool irq_n_ = true;
    bool device_drive_ = false;
    unsigned resets_ = 0;
    std::vector<std::vector<double>> releases_;
    uint32_t read_value_ = 0;
    std::map<int, uint32_t> last_reads_;
    std::vector<LinkRead> link_reads_;
    std::map<int, std::pair<double, double>> link_clears_;

    long errors_ = 0;
    long reads_checked_ = 0;
    long transfers_ = 0;
    long contention_reports_ = 0;
    double least_setup_ps_ = 1e18;
};

}  // namespace tb
