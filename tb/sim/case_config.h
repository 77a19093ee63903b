// Case file settings
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace tb {

constexpr int HOSTS = 4;
constexpr int CORES_PER_HOST = 4;

// Bad frames sent back to back, each behind twelve idle words
struct BadFrames {
    double at_ps = 0;
    int count = 0;
    bool type = false;             // a word of type 11 other than idle, else an acknowledge with a bad check code
};

// One bit of the next frame of a type, or of the next idle word, flipped on the wire
struct TypeFlip {
    double at_ps = 0;              // from the start of the traffic, -1: from power-on
    bool outbound = false;
    std::string frame;             // idle, event, completion, control, header or link_init
    int bit = 0;                   // frame bit F[bit], or bit of the idle word
};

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
    std::vector<int> queues;       // queues of the hot flows, empty: the case's queues
    std::vector<int> cold_queues;  // queues of the cold flows, empty: as the hot flows
    bool late_completions = false; // cores finish bursts of an ended session and complete them
    int lose_rejects = 0;          // the first rejects that arrive are lost, as if corrupted on the wire
    double init_pair_ps = 0;       // a second link init request this long after each one, zero: none
    double ack_delay_ps = 0.25e6;  // acknowledge this long after the first frame it covers is accepted
    double ack_spacing_ps = 0;     // and no sooner than this after the last acknowledge
    std::string start_after;       // ready or startup: stray words from power-on until then, empty: none
    int start_idles = 64;          // and then these idle words in front of the first link init request
    std::vector<BadFrames> bad_frames;
    std::vector<TypeFlip> type_flips;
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

// A delivered-rate limit over part of the run, for one host or all
struct RateWindow {
    int host = -1;                 // -1: every host
    double rate = 0;
    double from_ps = -1;           // -1: the measurement window
    double to_ps = -1;
};

// A host link that must have been down, forwarded clock stopped, for at least this long
struct LinkDown {
    int host = 0;
    double length_ps = 0;
};

// Spill situations seen at the SRAM pins, times from the start of the traffic
struct SpillWindow {
    int flow = -1;                 // parked_flow: the flow, -1 for spill_empty
    long count = 0;
    double from_ps = 0;
    double to_ps = 0;
};

// Free-flow latency limit, one check each
struct LatencyLimit {
    double max_ps = 0;
    int host = -1;                 // -1: every host
    int core = -1;                 // -1: every core of the host
};

// A check on the events of some queues over a window: delivered rate near a value or at most a value, first
// deliveries as a share of the events made, or the most deliveries of one queue inside any interval
struct QueueCheck {
    enum Kind { NEAR, MOST, SHARE, BURST } kind = NEAR;
    std::vector<int> queues;
    std::string queue_text;        // as the case wrote them
    double rate = 0;
    double tolerance = 0;          // NEAR: relative
    double share = 0;
    long burst_min = -1;           // BURST: -1 not checked
    long burst_max = -1;
    double length_ps = 0;
    double from_ps = 0;
    double to_ps = 0;
    std::string where;
};

struct Expectations {
    long delivered_min = 1;
    std::vector<LatencyLimit> latency_limits;
    bool ingress_full = false;     // every link fabric reset meets full ingress buffers
    long reject_window_min = 0;    // rejects followed by an orphan change before the next event of the queue
    std::vector<int> first_cycle;  // probe domains whose first cycle after a reset must be offered a transfer
    double rate_min = 0;           // delivered events per second, zero: not checked
    long rejects_min = 0;
    long returned_min = 0;         // bursts returned by the device after a session end
    std::vector<RateWindow> rate_windows;
    std::vector<LinkDown> link_down;
    std::vector<std::pair<int, long>> parked_min;   // flow (-1 any) and distinct events parked
    std::vector<SpillWindow> spill_empty;           // no event in the spill FIFO throughout
    std::vector<SpillWindow> parked_flow;           // at least count events of the flow parked throughout
    long rejected_twice_min = 0;   // rejected events that a crossing retry request made the host send twice
    long lost_rejects_min = 0;     // lost rejects that each must be repeated and taken
    long spill_reset_held = -1;    // events in the SRAM at the last core reset, -1: not checked
    long spill_reset_after = 0;    // events written to the spill FIFO after it and read back
    double recovery_max_ps = 0;    // within this time of the loss
    std::vector<std::pair<int, long>> link_inits_max;  // host and the most link inits it may see
    std::vector<std::pair<int, double>> ack_latest_min;   // host and how late its latest acknowledge must be
    std::vector<std::pair<int, long>> reserve_headers_min;  // host and the burst headers that must find more
                                                            // than 11 frames unacknowledged
    bool resend_gaps = false;      // go-backs after retry requests and after timeouts must be seen
    long resend_gaps_retry_min = 0;    // go-backs after a retry request that must be seen
    long resend_gaps_timeout_min = 0;  // go-backs after an acknowledge timeout that must be seen
    long resend_gaps_follow_min = 0;   // go-backs whose first frame followed the last one that must be seen
    std::vector<QueueCheck> queue_checks;
    std::vector<int> first_request;    // hosts whose link must come up on their first link init request
    bool hunts_end = false;        // no host still hunts when the first frame after a go-back starts
    long hunts_end_min = 0;        // go-backs at a frame that follows the last after a retry request sent in a hunt
    bool digest = false;           // the deliveries must hash to this value
    uint64_t digest_value = 0;
};

// A bad control frame in front of the next new event of a queue, so that the retry request crosses the event
struct RetryCross {
    int host = 0;
    int queue = 0;
    double at_ps = 0;
    int idles = 16;                // idle words between the bad frame and the event
};

// A bad acknowledge, then idle words, then the next new event, to time the receiver's hunt. An embedded
// probe sends no idle words and an event that hides a completion of a held burst behind two idle words.
struct HuntProbe {
    int host = 0;
    double at_ps = 0;
    int idles = 0;
    bool embedded = false;
    bool realign = false;          // sixteen bad frames and stray words in front of the idle words
};

struct StubFault {
    std::string kind;              // duplicate, lose, exclusive, reorder
    double at_ps = 0;
};

// Probe domains: receive 0 to 3, link fabric left and right, core, SRAM, management
constexpr int PROBE_DOMAINS = 9;
constexpr int PROBE_LINK_LEFT = 4, PROBE_LINK_RIGHT = 5, PROBE_CORE = 6, PROBE_SRAM = 7, PROBE_MGMT = 8;
const char* probe_domain_name(int domain);

// Board controller step, run in file order through the QSPI port
struct RegisterAction {
    enum Kind { WRITE, READ, WAIT_IRQ, BOARD_RESET, PAUSE } kind = WRITE;
    enum When { STARTUP, TRAFFIC, END } when = TRAFFIC;
    double at_ps = 0;              // from the start of the traffic
    int address = 0;
    uint32_t data = 0;
    bool check = false;
    uint32_t expect = 0;
    uint32_t mask = 0xFFFFFFFF;
    bool check_least = false;      // the read must be at least this value
    uint32_t least = 0;
    bool check_most = false;       // and at most this value
    uint32_t most = 0;
    int field_high = 31;           // the read is judged on these bits only
    int field_low = 0;
    std::string expect_named;      // discarded, stale, link and the others, judged by the testbench
    int release_domain = -1;       // hold the access clock until this probe domain leaves reset
    int resend_host = -1;          // or until this host resends set-aside events
    int park_flow = -1;            // or until an event of this flow is written to the parking FIFO
    double release_offset_ps = 0;
    bool cut = false;              // raise qspi_cs_n before the last data clock
    bool poll = false;             // read again until the value equals expect
    double length_ps = 0;          // board reset and pause: how long
    double within_ps = 100e6;      // wait_irq limit, and the longest hold for on_parked
    std::string where;             // file and line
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
    std::vector<Window> ack_mutes;     // the host sends no acknowledges
    std::vector<Window> go_back_spoils;    // from at_ps the host spoils the first frame of the next go-back
    Expectations expect;
    std::vector<std::string> requires_features;
    std::vector<StubFault> stub_faults;
    std::vector<Window> stub_orphans;   // host field holds the queue
    int resend_idles = 16;
    double rx_setup_ps = 300;
    double rx_hold_ps = 300;
    double reject_retry_ps = 5e6;
    bool reject_probe = false;      // set aside by queue and resend one probe a queue each reject_retry
    std::vector<RetryCross> retry_crosses;
    std::vector<HuntProbe> hunt_probes;
    std::string description;
    bool report_dispatch_gap = false;
    double rate_timeline_ps = 0;    // print delivered rate in windows of this length
    bool report_queue_rates = false;
    std::vector<std::pair<double, double>> queue_rate_windows;  // print every queue's rates over these too
    size_t report_slowest = 0;      // print this many of the slowest free-flow events
    int report_slowest_host = -1;   // of this host only, -1: every host
    int report_slowest_core = -1;   // of this core of the host only
    std::vector<std::string> plusargs;  // handed to the simulated design
    std::vector<RegisterAction> actions;
    double qspi_clock_hz = 5e6;
    double startup_wait_ps = 40e6;      // from board reset release to the first QSPI transfer
};

// Parse a case file, throws std::runtime_error with the file and line on any unparsed line
Config load_case(const std::string& path);

}  // namespace tb
