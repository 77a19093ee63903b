// Case file settings
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace tb {

constexpr int HOSTS = 4;
constexpr int CORES_PER_HOST = 4;

struct HostSettings {
    bool active = true;
    double rate = 1e6;             // events per second
    std::vector<std::pair<double, double>> rate_changes;  // from this time after the traffic start, this rate
    std::string pattern = "poisson";
    int group_size = 1;            // groups pattern: events sent back to back
    double group_gap_ps = 1e6;     // groups pattern: mean gap between groups
    int flows = 16;
    int flow_base = -1;            // -1 places host n at n * 2048
    double skew = 0.0;             // Zipf exponent over the host's flows
    int cold_flows = 0;            // further flows chosen uniformly
    double cold_share = 0.0;       // share of events that go to the cold flows
    double ppm = 0.0;              // forwarded clock offset
    double ppm_swing = 0.0;
    double swing_period_ps = 50e6;
};

struct Window {
    int host = 0;
    double at_ps = 0;
    double length_ps = 0;
};

struct Hold {
    std::string kind = "exp";      // fixed, uniform, exp
    double first_ps = 500e3;       // fixed value, uniform low, exp mean
    double second_ps = 0;          // uniform high
};

struct Expectations {
    long delivered_min = 1;
    double latency_max_ps = 0;     // zero: not checked
    double rate_min = 0;           // delivered events per second, zero: not checked
    long rejects_min = 0;
    long returned_min = 0;         // bursts returned by the device after a session end
};

struct StubFault {
    std::string kind;              // duplicate, lose, exclusive, reorder
    double at_ps = 0;
};

struct Config {
    std::string name = "unnamed";
    std::string path;
    uint64_t seed = 1;
    double run_ps = 50e6;
    double drain_ps = 200e6;
    double reset_ps = 1e6;
    double start_limit_ps = 200e6;  // time allowed for every link to come up
    HostSettings hosts[HOSTS];
    std::vector<int> queues;
    Hold hold;
    std::vector<std::pair<double, Hold>> hold_changes;  // from this time after the traffic start
    double frame_error_in = 0;     // probability that an inbound frame has a flipped bit
    double frame_error_out = 0;
    bool frame_error_type = false;  // let flips hit the bits that set the frame length
    std::vector<Window> stalls;
    std::vector<Window> drops;
    Expectations expect;
    std::vector<std::string> requires_features;
    std::vector<StubFault> stub_faults;
    std::vector<Window> stub_orphans;   // host field holds the queue
    int resend_idles = 16;
    double rx_setup_ps = 300;
    double rx_hold_ps = 300;
    double reject_retry_ps = 5e6;
    std::string description;
    bool report_dispatch_gap = false;
    double rate_timeline_ps = 0;    // print delivered rate in windows of this length
    std::vector<std::string> plusargs;  // handed to the simulated design
};

// Parse a case file, throws std::runtime_error with the file and line on any unparsed line
Config load_case(const std::string& path);

}  // namespace tb
