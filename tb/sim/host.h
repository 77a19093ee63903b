// Host model: link PHY, link layer, traffic and four cores
#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "case_config.h"
#include "checker.h"
#include "frames.h"

namespace tb {

struct HostCounters {
    long frames_sent = 0;
    long resent_frames = 0;
    long go_backs = 0;
    long timeouts = 0;
    long retries_sent = 0;
    long retries_received = 0;
    long rejects_received = 0;
    long rejects_ignored = 0;
    long rejects_repeated = 0;
    long rejects_lost = 0;
    long probes = 0;
    long lost_rejects_named = 0;
    long lost_rejects_recovered = 0;
    double recovery_max_ps = 0;
    long rejected_sent_twice = 0;
    long crossings_set_up = 0;
    long link_init_requests = 0;
    long link_inits = 0;
    long errors_injected_in = 0;
    long errors_injected_out = 0;
    long discarded = 0;
    long bad_frames = 0;
    long alignments = 0;
    long setup_violations = 0;
    long hold_violations = 0;
    long session_losses = 0;
    long outbound_go_backs_retry = 0;
    long outbound_go_backs_timeout = 0;
    long outbound_short_gaps = 0;
    long outbound_stale = 0;
    long outbound_go_backs_new = 0;     // first frames after a go-back that followed the last frame, mostly new ones
    long outbound_staged = 0;           // frames named by a retry request that went out before it took effect
    long hunts_over_go_back = 0;        // first frames after a go-back that started inside the host's hunt
    long go_backs_new_hunting = 0;      // go-backs at a frame that follows the last, after a retry request sent in a hunt
    long timeouts_after_hunt = 0;       // device timeouts that ended such a hunt
    double timeout_wait_ps = 0;         // longest wait from the frame lost in the hunt to the timeout resend
    int outbound_least_gap = -1;

    // The host's own acknowledges: latest after the frame they cover, least spacing
    long acks_sent = 0;
    double ack_latest_ps = 0;
    double ack_least_spacing_ps = -1;

    // The device's acknowledges against the interface, from the words it sent
    long device_acks = 0;
    long device_frames_judged = 0;
    long device_ack_close = 0;      // closer than the device's least spacing
    long device_ack_late = 0;       // first covering acknowledge later than 0.5 us after the frame
    long device_ack_gaps = 0;       // more than 2 us without an acknowledge in a session
    double device_least_spacing_ps = -1;
    double device_latest_ps = 0;
    double device_longest_gap_ps = 0;
    double device_go_back_latest_ps = 0;    // latest of the acknowledges behind a go-back resend

    // Outbound frames unacknowledged when the device chose a new one, at least: the most, and the burst
    // headers and event frames that found more than 11
    int outbound_most_open = 0;
    long outbound_headers_past_events = 0;
    long outbound_events_past_limit = 0;
};

// Link counters in the order of a link's block in the register map, then the good event and completion
// frames that the receiver decided, from which the sequence discards follow
enum LinkTally {
    FRAMES_ACCEPTED, CHECK_ERRORS, TYPE_ERRORS, SEQUENCE_DISCARDS, RETRIES_SENT, REJECTS_SENT, FRAMES_SENT,
    FRAMES_RESENT, RETRIES_RECEIVED, GO_BACKS, LINK_INIT_REQUESTS, LINK_INITS, SESSION_ENDS, LINK_DOWNS,
    ALIGNMENT_LOSSES, CLOCK_LOSSES, LINK_COUNTERS, SEQUENCED_DECIDED = LINK_COUNTERS, LINK_TALLIES
};
const char* link_counter_name(int counter);

// Times of the events of one counter that the device must count, and of those it may count
struct Tally {
    std::vector<double> sure;
    std::vector<double> maybe;
};

struct CountRange {
    long low = 0;
    long high = 0;
};

// One hunt probe and what the device did with it
struct HuntTrial {
    HuntProbe probe;
    bool started = false;
    bool finished = false;
    bool passed = false;
    std::string verdict;
    double start_ps = -1;
    int sequence = 0;
    uint32_t id = 0;                // probe event, zero for a carrier of an embedded completion
    double event_end_ps = -1;
    bool retry_named = false;       // a retry request named the probe's sequence number
    bool named_past = false;        // an acknowledge, retry request or reject named a later number during the quiet time
    double accepted_ps = -1;
    double resend_ps = -1;
    int deliveries_at_resend = 0;

    // Embedded completion: the held burst, its flow and the two events queued behind it
    int burst = -1;
    int core = 0;
    int tag = 0;
    int flow = -1;
    uint32_t feed[2] = {0, 0};
    int feed_accepted = 0;
    double release_ps = -1;
    bool bound_at_release = false;
};

// One bit flip of the case and what the receiver made of it
struct FlipTrial {
    TypeFlip flip;
    FrameType type = IDLE;
    double made_ps = -1;
    FrameType seen = IDLE;          // type the receiver takes the flipped first word for
    int sequence = -1;              // sequenced frame: its number
    uint32_t id = 0;                // inbound event
    int burst = -1;                 // inbound completion
    double retry_ps = -1;           // inbound: the device's first retry request after the flip
    int retry_number = -1;
    double hunt_end_ps = -1;        // outbound: the host's hunt ended
    double accepted_ps = -1;        // outbound sequenced frame: accepted after the flip
    bool passed = false;
    std::string verdict;
};

class Host {
public:
    Host(int index, const Config& config, Checker& checker, uint64_t seed);

    // Inbound pins, driven by the host
    uint64_t next_pin_time() const { return next_pin_ps_; }
    void fire(uint64_t now);
    bool clock_pin() const { return clock_; }
    unsigned data_pins() const { return data_; }

    // Outbound pins, sampled by the host
    void observe(uint64_t now, bool clock, unsigned data);

    // Run control
    void release_start(double now);
    bool start_held() const { return start_held_; }
    long requests_at_first_init() const { return requests_at_first_init_; }
    void board_reset(double now);
    bool up() const { return phase_ == UP; }
    bool ever_up() const { return ever_up_; }
    void start_traffic(double start_ps, double end_ps);
    bool idle() const;
    std::string state() const;
    const HostCounters& counters() const { return counters_; }
    long generated() const { return generated_; }
    int credits() const { return credits_; }
    size_t waiting_events() const { return pending_events_.size(); }
    bool lost_reject_open() const { return lost_reject_ps_ >= 0; }
    double next_resend_ps() const;
    void accept_through(uint32_t id, double now);
    const std::vector<HuntTrial>& hunt_trials() const { return trials_; }
    void finish_probes(double now);
    const std::vector<FlipTrial>& flip_trials() const { return flips_; }
    void finish_flips();

    // Link counters and status as the pins show them
    void domain_reset(uint32_t domains, double now);
    CountRange counter_range(int counter, double clear_start_ps, double clear_end_ps, double read_start_ps,
                             double read_end_ps) const;
    bool link_status(int offset, double now, uint32_t* value, uint32_t* mask, std::string* why) const;

private:
    enum Phase { DOWN, ALIGNING, INITIALIZING, UP };

    struct Frame {
        bool is_event = false;
        uint32_t id = 0;
        int core = 0;
        int tag = 0;
        int burst = -1;
        bool sent_once = false;

        // Copies sent with the current reject toggle
        int copies = 0;
        double first_end_ps = 0;
        double last_end_ps = 0;
        bool crossed = false;
    };

    struct Completion {
        int core;
        int tag;
        int burst;
    };

    struct Core {
        bool receiving = false;
        int burst = -1;
        int count = 0;
        int received = 0;
        int tag = 0;
        struct Held {
            int burst;
            int tag;
            double due;
            int flow;
            int queue;
        };
        std::deque<Held> held;
    };

    // PHY
    double period_ps(double now) const;
    void drop_begin(double now, double end);
    bool in_window(const std::vector<Window>& windows, double now, double* end = nullptr) const;
    void rx_bit(double now, unsigned bits);
    void rx_word(double now, uint16_t word, double first_bit_ps);
    void rx_bad(double now);

    // Link layer, transmit side
    uint16_t next_word(double now);
    uint16_t idle_word(double now);
    int flip_due(double now, FrameType type, bool outbound);
    void flip_received(double now, FrameType sent, FrameType seen);
    void start_frame(const Bits& frame);
    bool choose_frame(double now);
    void generate(double now);
    double rate_at(double time_ps) const;
    void advance_to(int sequence, double now, const char* what);
    void go_back(size_t index, double now);
    void reject(int sequence, bool toggle, double now);
    void lose_reject(int sequence, bool toggle, double now);
    void set_toggle(bool value);
    bool start_crossing(const Frame& frame, double now);
    void restart(double now);
    void release_set_aside(double now);
    int aside_key(uint32_t id) const;
    bool held_back(uint32_t id) const;
    void probe_accepted(uint32_t id);
    bool probe_turn(double now, bool* frame_loaded);
    void probe_quiet_end(double now);
    void probe_event(double now);
    bool spoil_due(double now, uint16_t first_word);
    void watch_outbound(double now, uint16_t word, double first_bit_ps);
    void reset_outbound_watch();
    void retry_sent(int expected, double now);
    void settle_pending(long number, bool go_back_start, double now);
    void judge_go_back(double now, long number, long previous, int gap, bool after_retry, bool hunting, bool follows,
                       double first_bit_ps);
    void outbound_acknowledged(int expected, double now);
    void judge_device_ack(double first_bit_ps, int kind, int named);
    bool bad_frame_turn(double now, bool* frame_loaded);

    // Device receiver as the words sent imply
    void tally(int counter, double time_ps, bool sure);
    void mirror_word(double now, uint16_t word);
    void mirror_frame(double now);
    void mirror_bad(double now);

    // Link layer, receive side
    void rx_frame(double now, const std::vector<uint16_t>& words, double first_bit_ps);
    void rx_discard(double now);
    void link_init(double now, const Bits& frame);
    void deliver_header(double now, const Bits& frame, double first_bit_ps);
    void deliver_event(double now, const Bits& frame);
    void run_cores(double now);
    double hold_time(double now);

    int index_;
    const Config& config_;
    const HostSettings& settings_;
    Checker& checker_;
    std::mt19937_64 random_;
    HostCounters counters_;

    // PHY transmit state
    double bit_start_ps_ = 0;
    bool edge_next_ = false;
    uint64_t next_pin_ps_ = 0;
    bool clock_ = false;
    unsigned data_ = 0;
    int bit_in_word_ = 0;
    uint16_t word_ = INBOUND_IDLE;
    bool dropped_ = false;

    // PHY receive state
    bool seen_clock_ = false;
    unsigned seen_data_ = 0;
    unsigned data_before_ = 0;
    double data_changed_ps_ = -1e18;
    double edge_ps_ = -1e18;
    unsigned lane_history_[4] = {0, 0, 0, 0};
    double bit_times_[4] = {0, 0, 0, 0};
    long bit_count_ = 0;
    int idle_run_[4] = {0, 0, 0, 0};
    int word_phase_ = -1;
    int bad_run_ = 0;
    std::vector<uint16_t> rx_words_;
    double rx_first_bit_ps_ = 0;
    int rx_length_ = 0;
    int rx_flip_bit_ = -1;
    bool rx_hunting_ = false;
    int rx_idle_run_ = 0;
    int rx_hunt_words_ = 0;

    // Stray words from power-on until released, and after a board reset for good
    bool start_held_ = false;
    bool silent_ = false;
    long requests_at_first_init_ = -1;

    // Link state
    Phase phase_ = ALIGNING;
    bool ever_up_ = false;
    int align_words_left_ = 128;
    double next_init_request_ps_ = 0;
    double last_init_request_ps_ = 0;
    bool init_pair_next_ = false;
    std::vector<uint16_t> tx_words_;
    size_t tx_position_ = 0;
    int resend_idles_left_ = 0;

    std::deque<Frame> window_;
    int base_sequence_ = 0;
    size_t next_index_ = 0;
    size_t sent_high_ = 0;
    double last_progress_ps_ = 0;
    int credits_ = 0;
    int last_freed_ = 0;

    std::deque<uint32_t> pending_events_;
    std::deque<Completion> pending_completions_;
    std::map<int, std::deque<uint32_t>> set_aside_;
    std::map<int, double> set_aside_until_;
    std::map<int, uint32_t> probes_;    // queue and the probe out for it, with the probe rule
    bool reject_toggle_ = false;
    double link_init_ps_ = -1;

    // Lost reject that still waits for the device to repeat it: its event and arrival time
    uint32_t lost_reject_event_ = 0;
    double lost_reject_ps_ = -1;

    // Retry crossings: the next unused one, idles left before the event, the bad frame's end, the answer time
    // and the end of the quiet time behind the event
    size_t next_cross_ = 0;
    int cross_idles_left_ = 0;
    double bad_frame_end_ps_ = -1;
    double answer_ps_ = -1;
    double cross_hold_until_ps_ = -1;

    // Hunt probes of this host in case order, the one in progress and its stage
    enum ProbeStage { PROBE_WAIT, PROBE_FEED, PROBE_GAP, PROBE_QUIET, PROBE_RESEND, PROBE_HOLD };
    std::vector<HuntTrial> trials_;
    size_t trial_ = 0;
    ProbeStage probe_stage_ = PROBE_WAIT;
    int probe_idles_left_ = 0;
    double probe_quiet_until_ps_ = -1;

    // Bit flips of the case in order, the last inbound one made and the outbound one being received
    std::vector<FlipTrial> flips_;
    int flip_sent_ = -1;
    int frame_flip_ = -1;
    int flip_ = -1;
    double now_ps_ = 0;

    // Outbound word stream as the device sent it, before any bit error the host injects
    std::vector<uint16_t> raw_words_;
    int raw_length_ = 0;
    int raw_idles_ = 0;
    int raw_gap_ = 0;
    long raw_last_number_ = -1;     // -1 until the first sequenced frame after alignment
    long raw_high_number_ = 15;
    long raw_acknowledged_ = 0;     // first frame number that no acknowledge or retry request of the host covers
    bool raw_hunting_ = false;      // the host was hunting when the frame in hand started
    std::deque<std::pair<double, long>> acks_in_flight_;  // the host's acknowledges, first bit and number covered
    long device_base_estimate_ = -1;                       // the window base the device had at the latest, -1 unknown

    // The frame number that the host's last retry request named, until the first frame after its go-back, and
    // whether the device's receiver decided that request as the words sent imply
    long retry_watch_number_ = -1;
    double retry_watch_ps_ = -1;
    bool retry_watch_decided_ = false;
    bool retry_watch_hunting_ = false;  // the host was hunting when it sent the request

    // A frame named by the retry request that did not go back, held until the frames behind it show whether the
    // device had chosen it before the request took effect
    long pending_number_ = -1;
    long pending_previous_ = -1;
    int pending_gap_ = 0;
    bool pending_hunting_ = false;
    bool pending_retry_hunting_ = false;
    bool pending_follows_ = false;     // new, or following the last frame, rather than ahead of it
    double pending_ps_ = -1;
    double hunt_loss_ps_ = -1;      // first bit of the last first frame after a go-back lost in a hunt

    int expected_outbound_ = 0;
    bool retry_due_ = false;
    double retry_sent_ps_ = -1e18;
    bool retry_blocked_ = false;
    bool ack_due_ = false;
    double ack_due_ps_ = 0;
    double last_ack_ps_ = 0;
    double first_unacked_ps_ = -1;  // acceptance of the first outbound frame no acknowledge has covered

    // The device's acknowledges as sent: end of the last copy of each inbound sequence number, the next
    // number the device has acknowledged (-1 unknown), its last acknowledge and the start of its session
    double frame_end_ps_[16] = {-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1};
    int device_acked_ = -1;
    double device_last_ack_ps_ = -1;
    double device_session_ps_ = -1;
    double raw_first_bit_ps_ = 0;
    bool ack_watch_ready_ = false;  // twelve idle words seen since the host aligned
    double raw_go_back_ps_ = -1;    // first bit of the last outbound go-back resend
    double last_rx_valid_ps_ = 0;

    Core cores_[CORES_PER_HOST];

    // Link counter events, and the device receiver's alignment, hunt and bad run as the words sent imply.
    // The mirror is certain once the device has shown that it decides frames, and stays so until a drop or a
    // receive domain reset.
    Tally tallies_[LINK_TALLIES];
    bool mirror_certain_ = false;
    double mirror_unsure_until_ps_ = -1;
    double mirror_realign_after_ps_ = -1;
    int mirror_realign_run_ = 0;
    bool mirror_aligned_ = false;
    bool mirror_hunting_ = false;
    int mirror_idle_run_ = 0;
    int mirror_hunt_words_ = 0;
    int mirror_bad_run_ = 0;
    std::vector<uint16_t> mirror_words_;
    int mirror_length_ = 0;
    bool raw_init_untaken_ = false;
    double drop_start_ps_ = -1;
    int epoch_ = 0;
    double last_change_ps_ = 0;

    // The case's next spoilt go-back
    size_t next_spoil_ = 0;

    // Bad frames of the case: the next group, frames left in it and idle words before the next one
    size_t next_bad_ = 0;
    int bad_left_ = 0;
    int bad_gap_ = 0;

    // Traffic
    bool traffic_on_ = false;
    double traffic_start_ps_ = 0;
    double traffic_end_ps_ = 0;
    double next_arrival_ps_ = 0;
    long generated_ = 0;
    std::vector<double> flow_weights_;
    std::discrete_distribution<int> flow_choice_;
};

}  // namespace tb
