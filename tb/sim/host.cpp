// Host model: link PHY, link layer, traffic and four cores
#include "host.h"

#include <algorithm>
#include <cmath>
#include <cstdio>

namespace tb {

namespace {
constexpr double NOMINAL_PERIOD_PS = 1e6 / 300.0;
constexpr double RETRY_TIMEOUT_PS = 4e6;
constexpr double ACK_INTERVAL_PS = 1.5e6;
constexpr double INIT_INTERVAL_PS = 2e6;
constexpr double SESSION_LOSS_PS = 10e6;
constexpr double INIT_REQUEST_STOP_PS = 1e6;
constexpr double OUTBOUND_EVENT_PS = 9 * 2 * NOMINAL_PERIOD_PS;
constexpr double CROSS_HOLD_PS = 1e6;
constexpr double PROBE_QUIET_PS = 2e6;
constexpr double PROBE_HOLD_PS = 10e6;
constexpr int PROBE_AFTER_IDLES = 16;
constexpr int HUNT_IDLES = 12;
constexpr size_t WINDOW = 15;
constexpr int ALIGN_IDLES = 64;
constexpr int LOSS_FRAMES = 16;
constexpr int HUNT_COUNT_WORDS = 128;
constexpr uint16_t TYPE_ERROR_WORD = 0xFFF;
constexpr int REALIGN_STRAYS = 16;
constexpr double PENDING_LIMIT_PS = 1e6;

// What the interface requires of the device's acknowledges, from the frame's last bit or the last
// acknowledge's first bit to an acknowledge's first bit at the pins
constexpr double DEVICE_ACK_SPACING_PS = 0.2e6;
constexpr double DEVICE_ACK_TIME_PS = 0.5e6;
constexpr double DEVICE_ACK_GO_BACK_PS = 0.6e6;   // when a go-back resend started between the frame and the acknowledge
constexpr double DEVICE_ACK_PERIOD_PS = 2e6;
constexpr long DEVICE_ACK_PRINTS = 5;
constexpr double ACK_REACH_PS = 170e3;

// The register map's bound on the carry of a link counter to the core, and the time that the pins can lie
// away from the link fabric's decision, an acknowledge lost on the wire included
constexpr double COUNTER_CARRY_PS = 2.5e6;
constexpr double COUNTER_MARGIN_PS = 3e6;
constexpr double DOWN_PS = 100e6;
constexpr double RX_RESET_PS = 5e6;

long count_between(const std::vector<double>& times, double from, double to) {
    long count = 0;
    for (double time : times)
        if (time > from && time <= to) count++;
    return count;
}
}  // namespace

const char* link_counter_name(int counter) {
    static const char* names[LINK_TALLIES] = {
        "FRAMES_ACCEPTED", "CHECK_ERRORS", "TYPE_ERRORS", "SEQUENCE_DISCARDS", "RETRIES_SENT", "REJECTS_SENT",
        "FRAMES_SENT", "FRAMES_RESENT", "RETRIES_RECEIVED", "GO_BACKS", "LINK_INIT_REQUESTS", "LINK_INITS",
        "SESSION_ENDS", "LINK_DOWNS", "ALIGNMENT_LOSSES", "CLOCK_LOSSES", "sequenced frames decided"};
    return counter >= 0 && counter < LINK_TALLIES ? names[counter] : "unused";
}

Host::Host(int index, const Config& config, Checker& checker, uint64_t seed)
    : index_(index), config_(config), settings_(config.hosts[index]), checker_(checker), random_(seed) {
    // Start each host at its own phase
    bit_start_ps_ = std::uniform_real_distribution<double>(0, NOMINAL_PERIOD_PS)(random_);
    next_pin_ps_ = uint64_t(std::llround(bit_start_ps_));

    // Weight the host's flows by a Zipf law
    for (int i = 0; i < settings_.flows; i++) flow_weights_.push_back(1.0 / std::pow(i + 1.0, settings_.skew));
    flow_choice_ = std::discrete_distribution<int>(flow_weights_.begin(), flow_weights_.end());

    // The receive domains leave power-on reset 640 ns after the link fabric, which the watch counts as a stop
    tally(CLOCK_LOSSES, 0, true);
    start_held_ = !settings_.start_after.empty();

    for (const HuntProbe& probe : config.hunt_probes) {
        if (probe.host != index_) continue;
        HuntTrial trial;
        trial.probe = probe;
        trials_.push_back(trial);
    }

    for (const TypeFlip& flip : settings_.type_flips) {
        FlipTrial trial;
        trial.flip = flip;
        static const std::map<std::string, FrameType> types = {
            {"idle", IDLE}, {"event", EVENT}, {"completion", COMPLETION}, {"control", CONTROL}, {"header", HEADER},
            {"link_init", LINK_INIT}};
        trial.type = types.at(flip.frame);
        flips_.push_back(trial);
    }
}

double Host::period_ps(double now) const {
    double ppm = settings_.ppm;
    if (settings_.ppm_swing != 0) ppm += settings_.ppm_swing * std::sin(2 * M_PI * now / settings_.swing_period_ps + index_);
    return NOMINAL_PERIOD_PS / (1 + ppm * 1e-6);
}

// Stall and drop windows count from the start of the traffic
bool Host::in_window(const std::vector<Window>& windows, double now, double* end) const {
    if (traffic_start_ps_ <= 0) return false;
    for (const Window& window : windows) {
        double start = traffic_start_ps_ + window.at_ps;
        if (window.host == index_ && now >= start && now < start + window.length_ps) {
            if (end) *end = start + window.length_ps;
            return true;
        }
    }
    return false;
}

// Alternate a data change at the bit start with a clock edge a quarter period later
void Host::fire(uint64_t now_ps) {
    double now = double(now_ps);
    double period = period_ps(now);
    double drop_end = 0;
    if (edge_next_) {
        if (!clock_ && in_window(config_.drops, now, &drop_end)) {
            // Hold the clock low through the drop
            if (!dropped_) drop_begin(now, drop_end);
            bit_start_ps_ = drop_end;
            edge_next_ = false;
        } else {
            if (dropped_) {
                dropped_ = false;
                bit_in_word_ = 0;
                word_phase_ = -1;
                for (int& run : idle_run_) run = 0;
                rx_hunting_ = false;
                rx_words_.clear();
                restart(now);
            }
            clock_ = !clock_;
            bit_start_ps_ += period / 2;
            edge_next_ = false;
        }
        next_pin_ps_ = uint64_t(std::llround(bit_start_ps_));
        if (next_pin_ps_ <= now_ps) next_pin_ps_ = now_ps + 1;
        return;
    }
    if (!dropped_) {
        if (bit_in_word_ == 0) {
            word_ = next_word(now);
            mirror_word(now, word_);
        }
        unsigned bits = 0;
        for (int lane = 0; lane < 3; lane++)
            if ((word_ >> (4 * lane + 3 - bit_in_word_)) & 1) bits |= 1u << lane;
        data_ = bits;
        bit_in_word_ = (bit_in_word_ + 1) % 4;
    }
    edge_next_ = true;
    next_pin_ps_ = uint64_t(std::llround(bit_start_ps_ + period / 4));
    if (next_pin_ps_ <= now_ps) next_pin_ps_ = now_ps + 1;
}

void Host::drop_begin(double now, double end) {
    // Count what the device sees: one or two stops of the receive domain, perhaps an alignment loss, and a
    // down declaration 100 us on, which ends the session, if the clock stays away that long
    tally(CLOCK_LOSSES, now, true);
    tally(CLOCK_LOSSES, now, false);
    tally(ALIGNMENT_LOSSES, now, false);
    if (end - now >= DOWN_PS / 2) {
        bool sure = end - now >= DOWN_PS + 10e6;
        tally(LINK_DOWNS, now + DOWN_PS, sure);
        tally(SESSION_ENDS, now + DOWN_PS, sure && phase_ == UP);
        for (int counter : {RETRIES_SENT, REJECTS_SENT, FRAMES_SENT, FRAMES_RESENT, LINK_INITS})
            tally(counter, now + DOWN_PS, false);
    }
    mirror_certain_ = false;
    mirror_aligned_ = false;
    mirror_hunting_ = false;
    mirror_idle_run_ = 0;
    mirror_words_.clear();
    last_change_ps_ = now;

    // Keep watching the words the device sends, but take no frame from them
    drop_start_ps_ = now;
    dropped_ = true;
    phase_ = DOWN;
    tx_words_.clear();
    tx_position_ = 0;
    checker_.host_disturbed(index_);
    checker_.link_down(index_, now);
    printf("host %d: link dropped at %.3f us\n", index_, now * 1e-6);
}

void Host::restart(double now) {
    if (phase_ != DOWN) {
        checker_.host_disturbed(index_);
        checker_.link_down(index_, now);
    }
    phase_ = ALIGNING;
    align_words_left_ = 128;
    link_init_ps_ = -1;
    last_change_ps_ = now;
    printf("host %d: link restarting at %.3f us\n", index_, now * 1e-6);
}

// Send the case's idle words and then the first link init request
void Host::release_start(double now) {
    start_held_ = false;
    phase_ = ALIGNING;
    align_words_left_ = settings_.start_idles + 1;
    printf("host %d: stray words end at %.3f us, %d idle words and a link init request follow\n", index_, now * 1e-6,
           settings_.start_idles);
}

// Send stray words from now on and take nothing from the device, whose state the reset has cleared
void Host::board_reset(double now) {
    silent_ = true;
    phase_ = DOWN;
    tx_words_.clear();
    tx_position_ = 0;
    checker_.host_disturbed(index_);
    checker_.link_down(index_, now);
    printf("host %d: board reset at %.3f us, stray words from now on\n", index_, now * 1e-6);
}

void Host::start_traffic(double start_ps, double end_ps) {
    traffic_on_ = settings_.active;
    traffic_start_ps_ = start_ps;
    traffic_end_ps_ = end_ps;
    next_arrival_ps_ = start_ps;
}

// Offered rate, with the case's later rate changes applied in order
double Host::rate_at(double time_ps) const {
    double rate = settings_.rate;
    for (const auto& change : settings_.rate_changes)
        if (time_ps >= traffic_start_ps_ + change.first) rate = change.second;
    return rate;
}

// Create events up to now, by pattern
void Host::generate(double now) {
    if (!traffic_on_) return;
    std::uniform_real_distribution<double> unit(0, 1);
    while (next_arrival_ps_ <= now && next_arrival_ps_ < traffic_end_ps_) {
        double rate = rate_at(next_arrival_ps_);
        if (rate <= 0) {
            next_arrival_ps_ += 100e3;
            continue;
        }
        int count = settings_.pattern == "groups" ? settings_.group_size : 1;
        int base = settings_.flow_base >= 0 ? settings_.flow_base : index_ * 2048;
        int offset = flow_choice_(random_);
        if (settings_.cold_flows > 0 && unit(random_) < settings_.cold_share)
            offset = settings_.flows + std::uniform_int_distribution<int>(0, settings_.cold_flows - 1)(random_);
        int flow = (base + offset) & 0x1FFF;
        const std::vector<int>* queues = settings_.queues.empty() ? &config_.queues : &settings_.queues;
        if (offset >= settings_.flows && !settings_.cold_queues.empty()) queues = &settings_.cold_queues;
        int queue = (*queues)[(unsigned(flow) * 2654435761u >> 7) % queues->size()];
        for (int i = 0; i < count; i++) {
            pending_events_.push_back(checker_.new_event(index_, flow, queue, next_arrival_ps_));
            generated_++;
        }
        if (settings_.pattern == "periodic") next_arrival_ps_ += 1e12 / rate;
        else if (settings_.pattern == "groups") next_arrival_ps_ += settings_.group_gap_ps * (0.5 + unit(random_));
        else next_arrival_ps_ += -std::log(1 - unit(random_)) * 1e12 / rate;
    }
    if (next_arrival_ps_ >= traffic_end_ps_) traffic_on_ = false;
}

bool Host::idle() const {
    bool cores_idle = true;
    for (const Core& core : cores_) cores_idle = cores_idle && !core.receiving && core.held.empty();
    return window_.empty() && pending_events_.empty() && pending_completions_.empty() && set_aside_.empty()
        && cores_idle;
}

std::string Host::state() const {
    static const char* names[] = {"down", "aligning", "initializing", "up"};
    char text[256];
    size_t aside = 0;
    for (const auto& entry : set_aside_) aside += entry.second.size();
    snprintf(text, sizeof text, "%s, window %zu, pending %zu, set aside %zu, credits %d", names[phase_], window_.size(),
             pending_events_.size(), aside, credits_);
    return text;
}

// Load a frame into the word stream, flipping one bit when the case asks or at the configured rate
void Host::start_frame(const Bits& frame) {
    Bits sent = frame;
    FrameType type = inbound_type(uint16_t(frame.get(frame.width - 1, frame.width - 12)));
    frame_flip_ = flip_due(now_ps_, type, false);
    if (frame_flip_ >= 0) {
        flip_sent_ = frame_flip_;
        FlipTrial& trial = flips_[frame_flip_];
        sent.flip(trial.flip.bit);
        trial.seen = inbound_type(uint16_t(sent.get(sent.width - 1, sent.width - 12)));
        if (type == EVENT) trial.sequence = int(frame.get(139, 136));
        if (type == COMPLETION) trial.sequence = int(frame.get(30, 27));
        printf("host %d: flip of inbound %s bit %d at %.3f us, first word %03x sent as %03x, a %s\n", index_,
               type_name(type), trial.flip.bit, now_ps_ * 1e-6, unsigned(frame.get(frame.width - 1, frame.width - 12)),
               unsigned(sent.get(sent.width - 1, sent.width - 12)), type_name(trial.seen));
    } else if (config_.frame_error_in > 0 && std::uniform_real_distribution<double>(0, 1)(random_) < config_.frame_error_in) {
        // Keep the type field so that the frame length stays right, unless asked
        int top = config_.frame_error_type ? sent.width - 1 : sent.width - 1 - inbound_type_bits(EVENT);
        sent.flip(std::uniform_int_distribution<int>(0, top)(random_));
        counters_.errors_injected_in++;
    }
    tx_words_ = to_words(sent, 12);
    tx_position_ = 0;
    counters_.frames_sent++;
}

uint16_t Host::next_word(double now) {
    now_ps_ = now;
    if (start_held_ || silent_) return TYPE_ERROR_WORD;
    if (tx_position_ < tx_words_.size()) return tx_words_[tx_position_++];
    generate(now);
    run_cores(now);
    release_set_aside(now);
    if (in_window(config_.stalls, now)) return idle_word(now);
    if (choose_frame(now)) return tx_words_[tx_position_++];
    return idle_word(now);
}

// An idle word between frames, with one bit flipped when the case asks
uint16_t Host::idle_word(double now) {
    int index = flip_due(now, IDLE, false);
    if (index < 0) return INBOUND_IDLE;
    FlipTrial& trial = flips_[index];
    flip_sent_ = index;
    uint16_t word = uint16_t(INBOUND_IDLE ^ (1u << trial.flip.bit));
    trial.seen = inbound_type(word);
    printf("host %d: flip of an inbound idle word bit %d at %.3f us, sent as %03x, a %s\n", index_, trial.flip.bit,
           now * 1e-6, word, type_name(trial.seen));
    return word;
}

// The case's next flip in one direction, taken when it is due and this frame or idle word has its type
int Host::flip_due(double now, FrameType type, bool outbound) {
    for (size_t i = 0; i < flips_.size(); i++) {
        FlipTrial& trial = flips_[i];
        if (trial.made_ps >= 0 || trial.flip.outbound != outbound) continue;
        if (trial.flip.at_ps >= 0 && (traffic_start_ps_ <= 0 || now < traffic_start_ps_ + trial.flip.at_ps)) return -1;
        if (trial.type != type) return -1;
        trial.made_ps = now;
        return int(i);
    }
    return -1;
}

// Note what the host's receiver took a flipped outbound first word for
void Host::flip_received(double now, FrameType sent, FrameType seen) {
    FlipTrial& trial = flips_[flip_];
    trial.seen = seen;
    printf("host %d: flip of outbound %s bit %d at %.3f us, received as a %s\n", index_, type_name(sent),
           trial.flip.bit, now * 1e-6, type_name(seen));
}

// Pick the next frame: control first, then the sequenced window, then new frames
bool Host::choose_frame(double now) {
    if (phase_ == ALIGNING) {
        if (--align_words_left_ > 0) return false;
        phase_ = INITIALIZING;
        next_init_request_ps_ = now;
    }
    if (phase_ == INITIALIZING) {
        if (now < next_init_request_ps_) return false;
        init_pair_next_ = settings_.init_pair_ps > 0 && !init_pair_next_;
        next_init_request_ps_ = now + (init_pair_next_ ? settings_.init_pair_ps : INIT_INTERVAL_PS);
        last_init_request_ps_ = now;
        if (link_init_ps_ >= 0 && now - link_init_ps_ > INIT_REQUEST_STOP_PS)
            checker_.error(now, "host %d: link init request %.3f us after link init arrived", index_,
                           (now - link_init_ps_) * 1e-6);
        counters_.link_init_requests++;
        start_frame(inbound_control(IN_INIT_REQUEST, 0));
        return true;
    }
    if (phase_ != UP) return false;

    // Take the session as ended when no acknowledge has come for 10 us
    if (now - last_rx_valid_ps_ > SESSION_LOSS_PS) {
        counters_.session_losses++;
        printf("host %d: no acknowledge from the device for %.1f us, requesting link init\n", index_,
               (now - last_rx_valid_ps_) * 1e-6);
        restart(now);
        return false;
    }

    // Give the line to the case's bad frames, then to a hunt probe, which sends no sequenced frame during its
    // quiet time
    bool frame_loaded = false;
    if (bad_frame_turn(now, &frame_loaded)) return frame_loaded;
    if (probe_turn(now, &frame_loaded)) return frame_loaded;
    bool probe_quiet = probe_stage_ == PROBE_QUIET;

    if (!probe_quiet && !window_.empty() && next_index_ > 0 && now - last_progress_ps_ > RETRY_TIMEOUT_PS) {
        counters_.timeouts++;
        go_back(0, now);
    }
    if (resend_idles_left_ > 0) {
        resend_idles_left_--;
        return false;
    }

    // Keep the gap behind a crossing's bad frame exact, so no acknowledge goes into it
    bool crossing_due = cross_idles_left_ > 0;
    if (cross_idles_left_ > 0 && --cross_idles_left_ > 0) return false;

    // Hold the line idle behind the crossing's event until the retry request comes, so the resend starts at once
    if (now < cross_hold_until_ps_) return false;

    if (retry_due_ && !crossing_due) {
        retry_due_ = false;
        retry_sent_ps_ = now;
        counters_.retries_sent++;
        retry_sent(expected_outbound_, now);
        outbound_acknowledged(expected_outbound_, now);
        first_unacked_ps_ = -1;
        start_frame(inbound_control(IN_RETRY, expected_outbound_));
        return true;
    }
    bool muted = in_window(config_.ack_mutes, now);
    if (!crossing_due && !muted && ((ack_due_ && now >= ack_due_ps_) || now - last_ack_ps_ > ACK_INTERVAL_PS)) {
        // Note how late and how close the host's own acknowledges are
        if (first_unacked_ps_ >= 0) counters_.ack_latest_ps = std::max(counters_.ack_latest_ps, now - first_unacked_ps_);
        if (counters_.acks_sent > 0 && (counters_.ack_least_spacing_ps < 0 || now - last_ack_ps_ < counters_.ack_least_spacing_ps))
            counters_.ack_least_spacing_ps = now - last_ack_ps_;
        counters_.acks_sent++;
        first_unacked_ps_ = -1;
        ack_due_ = false;
        last_ack_ps_ = now;
        outbound_acknowledged(expected_outbound_, now);
        start_frame(inbound_control(IN_ACK, expected_outbound_));
        return true;
    }
    if (probe_quiet) return false;

    // Admit a new frame into the window, completions ahead of events
    if (next_index_ == window_.size() && window_.size() < WINDOW) {
        if (!pending_completions_.empty()) {
            Completion completion = pending_completions_.front();
            pending_completions_.pop_front();
            Frame frame;
            frame.core = completion.core;
            frame.tag = completion.tag;
            frame.burst = completion.burst;
            window_.push_back(frame);
        } else {
            while (!pending_events_.empty() && held_back(pending_events_.front())) {
                uint32_t id = pending_events_.front();
                pending_events_.pop_front();
                set_aside_[aside_key(id)].push_back(id);
            }
            if (!pending_events_.empty() && credits_ > 0) {
                Frame frame;
                frame.is_event = true;
                frame.id = pending_events_.front();
                pending_events_.pop_front();
                window_.push_back(frame);
            }
        }
    }

    // Send the next frame of the window, with the current reject toggle
    if (next_index_ < window_.size()) {
        Frame& frame = window_[next_index_];
        int sequence = (base_sequence_ + int(next_index_)) & 15;
        if (frame.is_event) {
            if (credits_ <= 0) return false;
            if (next_index_ == sent_high_ && !crossing_due && start_crossing(frame, now)) return true;
            credits_--;
            if (frame.sent_once) counters_.resent_frames++;

            // Note when a probe event goes out again after its go-back, and whether it was delivered before
            if (frame.sent_once && probe_stage_ == PROBE_RESEND && frame.id == trials_[trial_].id) {
                HuntTrial& trial = trials_[trial_];
                trial.resend_ps = now;
                trial.deliveries_at_resend = checker_.deliveries(frame.id);
                printf("host %d: hunt probe event %u resent at %.3f us\n", index_, frame.id, now * 1e-6);
                probe_stage_ = PROBE_WAIT;
                trial_++;
            }
            Descriptor descriptor = make_descriptor(checker_.fields(frame.id));
            start_frame(inbound_event(sequence, descriptor, reject_toggle_));
            if (frame_flip_ >= 0) flips_[frame_flip_].id = frame.id;
            // The first bit is sampled a quarter period after it is driven
            checker_.event_sent(frame.id, now + period_ps(now) / 4);
        } else {
            if (frame.sent_once) counters_.resent_frames++;
            start_frame(inbound_completion(frame.core, sequence, frame.tag, reject_toggle_));
            if (frame_flip_ >= 0) flips_[frame_flip_].burst = frame.burst;
            checker_.completion_sent(frame.burst, now);
            if (!frame.sent_once) checker_.completion_leaves(index_, frame.core, frame.tag, now);
        }
        double end = now + double(tx_words_.size()) * 2 * period_ps(now);
        frame_end_ps_[sequence] = end;
        if (frame.copies++ == 0) frame.first_end_ps = end;
        frame.last_end_ps = end;
        if (crossing_due) cross_hold_until_ps_ = end + CROSS_HOLD_PS;
        // Start the retry timer when this frame is the only one outstanding
        if (next_index_ == 0) last_progress_ps_ = now;
        frame.sent_once = true;
        next_index_++;
        if (next_index_ > sent_high_) sent_high_ = next_index_;
        return true;
    }
    return false;
}

// Put a bad control frame and a gap in front of the event when a crossing is due for its queue
bool Host::start_crossing(const Frame& frame, double now) {
    if (cross_idles_left_ > 0) return false;
    while (next_cross_ < config_.retry_crosses.size() && config_.retry_crosses[next_cross_].host != index_)
        next_cross_++;
    if (next_cross_ >= config_.retry_crosses.size() || traffic_start_ps_ <= 0) return false;
    const RetryCross& cross = config_.retry_crosses[next_cross_];
    if (now < traffic_start_ps_ + cross.at_ps || checker_.fields(frame.id).queue != cross.queue) return false;
    next_cross_++;

    // Spoil the check code only, so the frame keeps its length
    Bits bad = inbound_control(IN_ACK, expected_outbound_);
    bad.flip(0);
    tx_words_ = to_words(bad, 12);
    tx_position_ = 0;
    counters_.frames_sent++;
    counters_.crossings_set_up++;
    cross_idles_left_ = cross.idles + 1;
    bad_frame_end_ps_ = now + double(tx_words_.size()) * 2 * period_ps(now);
    printf("host %d: bad frame at %.3f us, %d idle words, then event %u of queue %d\n", index_, now * 1e-6, cross.idles,
           frame.id, cross.queue);
    return true;
}

// Retire every frame before the named sequence number
void Host::advance_to(int sequence, double now, const char* what) {
    size_t accepted = size_t((sequence - base_sequence_) & 15);
    if (accepted > sent_high_) {
        checker_.error(now, "host %d: %s names sequence %d, only %zu frames from %d were sent", index_, what,
                       sequence, sent_high_, base_sequence_);
        return;
    }
    for (size_t i = 0; i < accepted; i++) {
        Frame& frame = window_.front();
        tally(FRAMES_ACCEPTED, now, true);

        // A go-back gave the credit of this event back, but the device had accepted an earlier copy
        if (frame.is_event && i >= next_index_) credits_--;
        if (frame.is_event) checker_.event_accepted(frame.id, now);
        else checker_.completion_accepted(frame.burst, now);
        if (frame.is_event) probe_accepted(frame.id);
        for (HuntTrial& trial : trials_) {
            if (!frame.is_event) break;
            if (trial.id != 0 && trial.id == frame.id) trial.accepted_ps = now;
            if (trial.feed[0] == frame.id || trial.feed[1] == frame.id) trial.feed_accepted++;
        }
        window_.pop_front();
    }
    base_sequence_ = sequence & 15;
    next_index_ = next_index_ > accepted ? next_index_ - accepted : 0;
    sent_high_ -= accepted;
    if (accepted > 0 || window_.empty()) last_progress_ps_ = now;
    if (accepted > 0) last_change_ps_ = now;
}

// The device delivered an event before its acknowledge: it accepted every earlier frame too
void Host::accept_through(uint32_t id, double now) {
    for (size_t i = 0; i < window_.size() && i < sent_high_; i++) {
        if (!window_[i].is_event) continue;
        checker_.event_accepted(window_[i].id, now);
        if (window_[i].id == id) return;
    }
}

void Host::go_back(size_t index, double now) {
    for (size_t i = index; i < next_index_; i++)
        if (window_[i].is_event) credits_++;
    if (next_index_ > index) counters_.go_backs++;
    next_index_ = index;
    resend_idles_left_ = config_.resend_idles;
    last_progress_ps_ = now;
}

// Set the reject toggle. Frames sent with the old one no longer count as copies.
void Host::set_toggle(bool value) {
    reject_toggle_ = value;
    for (Frame& frame : window_) {
        frame.copies = 0;
        frame.crossed = false;
    }
}

// Take a reject only when it carries the present toggle and names an event frame not yet accepted
void Host::reject(int sequence, bool toggle, double now) {
    // Ignore a repeat of a reject already taken, which carries the toggle from before the flip
    if (toggle != reject_toggle_) {
        counters_.rejects_repeated++;
        printf("host %d: repeated reject of sequence %d with toggle %d at %.3f us ignored\n", index_, sequence,
               int(toggle), now * 1e-6);
        return;
    }

    size_t named = size_t((sequence - base_sequence_) & 15);
    if (named >= sent_high_ || !window_[named].is_event) {
        counters_.rejects_ignored++;
        printf("host %d: reject of sequence %d with toggle %d at %.3f us ignored, it names %s, %zu frames from %d sent "
               "with that toggle\n",
               index_, sequence, int(toggle), now * 1e-6, named >= sent_high_ ? "no frame sent" : "a completion",
               sent_high_, base_sequence_);
        checker_.error(now, "host %d: reject names sequence %d, which is not an event frame the host holds unaccepted",
                       index_, sequence);
        return;
    }
    advance_to(sequence, now, "reject");

    // Count a rejected event that a crossing retry request made the host send twice
    Frame& rejected = window_.front();
    if (rejected.copies >= 2 && rejected.crossed) {
        double after_second = now - rejected.last_end_ps;
        bool first_copy = answer_ps_ > 0 && after_second < answer_ps_ - OUTBOUND_EVENT_PS;
        if (first_copy) counters_.rejected_sent_twice++;
        printf("host %d: event %u rejected at %.3f us after %d copies with toggle %d, %.0f ns after the first copy "
               "ended and %.0f ns after the last, device answer time %.0f ns: %s\n",
               index_, rejected.id, now * 1e-6, rejected.copies, int(reject_toggle_),
               (now - rejected.first_end_ps) * 1e-3, after_second * 1e-3, answer_ps_ * 1e-3,
               first_copy ? "the reject answers the first copy" : "the copy it answers is not certain");
    }

    // Time the recovery of a lost reject by the repeat that names its event
    if (lost_reject_ps_ >= 0 && rejected.id == lost_reject_event_) {
        double recovery = now - lost_reject_ps_;
        counters_.lost_rejects_recovered++;
        counters_.recovery_max_ps = std::max(counters_.recovery_max_ps, recovery);
        lost_reject_ps_ = -1;
        printf("host %d: reject of event %u taken %.3f us after the lost one\n", index_, rejected.id, recovery * 1e-6);
    }

    int flow = checker_.fields(rejected.id).flow;
    printf("host %d: event %u of flow %d rejected at %.3f us, sequence %d, toggle %d\n", index_, rejected.id, flow,
           now * 1e-6, sequence, int(reject_toggle_));
    checker_.event_rejected(rejected.id);
    go_back(0, now);

    // Set aside the flow's unaccepted events, or with the probe rule the queue's, ahead of those already aside
    int key = aside_key(rejected.id);
    probes_.erase(key);
    std::deque<uint32_t> aside;
    std::deque<Frame> kept;
    for (Frame& frame : window_) {
        if (frame.is_event && aside_key(frame.id) == key) aside.push_back(frame.id);
        else kept.push_back(frame);
    }
    window_.swap(kept);
    sent_high_ = 0;
    aside.insert(aside.end(), set_aside_[key].begin(), set_aside_[key].end());
    std::deque<uint32_t> others;
    for (uint32_t id : pending_events_) {
        if (aside_key(id) == key) aside.push_back(id);
        else others.push_back(id);
    }
    pending_events_.swap(others);
    set_aside_[key].swap(aside);
    set_aside_until_[key] = now + config_.reject_retry_ps;
    set_toggle(!reject_toggle_);
    last_change_ps_ = now;
}

// Note the event that a lost reject named, as the host would have taken it
void Host::lose_reject(int sequence, bool toggle, double now) {
    counters_.rejects_lost++;
    size_t named = size_t((sequence - base_sequence_) & 15);
    bool taken = toggle == reject_toggle_ && named < sent_high_ && window_[named].is_event;
    printf("host %d: reject of sequence %d with toggle %d lost at %.3f us%s\n", index_, sequence, int(toggle),
           now * 1e-6, taken ? "" : ", one the host would not have taken");
    if (!taken || lost_reject_ps_ >= 0) return;
    counters_.lost_rejects_named++;
    lost_reject_event_ = window_[named].id;
    lost_reject_ps_ = now;
}

// Set-aside events go by flow, or by queue with the probe rule
int Host::aside_key(uint32_t id) const {
    return config_.reject_probe ? checker_.fields(id).queue : checker_.fields(id).flow;
}

// An event waits while its flow, or with the probe rule its queue, is set aside, unless it is the probe itself
bool Host::held_back(uint32_t id) const {
    int key = aside_key(id);
    if (!set_aside_.count(key)) return false;
    auto probe = probes_.find(key);
    return probe == probes_.end() || probe->second != id;
}

// An accepted probe lets the rest of its queue's set-aside events go, in their order
void Host::probe_accepted(uint32_t id) {
    if (probes_.empty()) return;
    int queue = checker_.fields(id).queue;
    auto probe = probes_.find(queue);
    if (probe == probes_.end() || probe->second != id) return;
    probes_.erase(probe);
    std::deque<uint32_t>& aside = set_aside_[queue];
    pending_events_.insert(pending_events_.begin(), aside.begin(), aside.end());
    set_aside_.erase(queue);
    set_aside_until_.erase(queue);
}

// Time at which the next set-aside events go back into the queue, or -1
double Host::next_resend_ps() const {
    double next = -1;
    for (const auto& entry : set_aside_until_)
        if (next < 0 || entry.second < next) next = entry.second;
    return next;
}

// Put set-aside events back at the head of the queue when their time has come
void Host::release_set_aside(double now) {
    for (auto entry = set_aside_until_.begin(); entry != set_aside_until_.end();) {
        if (now < entry->second) {
            ++entry;
            continue;
        }
        std::deque<uint32_t>& aside = set_aside_[entry->first];

        // Probe a held queue with its oldest event alone, and keep the rest aside until the probe is accepted
        if (config_.reject_probe) {
            if (!aside.empty()) {
                probes_[entry->first] = aside.front();
                pending_events_.push_front(aside.front());
                aside.pop_front();
                counters_.probes++;
            }
            entry = set_aside_until_.erase(entry);
            continue;
        }
        pending_events_.insert(pending_events_.begin(), aside.begin(), aside.end());
        set_aside_.erase(entry->first);
        entry = set_aside_until_.erase(entry);
    }
}

double Host::hold_time(double now) {
    std::uniform_real_distribution<double> unit(0, 1);
    const Hold* chosen = &config_.hold;
    for (const auto& change : config_.hold_changes)
        if (traffic_start_ps_ > 0 && now >= traffic_start_ps_ + change.first) chosen = &change.second;
    const Hold& hold = *chosen;
    if (hold.kind == "fixed") return hold.first_ps;
    if (hold.kind == "uniform") return hold.first_ps + unit(random_) * (hold.second_ps - hold.first_ps);
    return -std::log(1 - unit(random_)) * hold.first_ps;
}

// Return completions whose hold time has passed
void Host::run_cores(double now) {
    for (int c = 0; c < CORES_PER_HOST; c++) {
        Core& core = cores_[c];
        for (auto held = core.held.begin(); held != core.held.end();) {
            if (held->due > now) {
                ++held;
                continue;
            }
            pending_completions_.push_back({c, held->tag, held->burst});

            // The burst that an embedded completion named must still be its flow's latest
            if (probe_stage_ == PROBE_HOLD && held->burst == trials_[trial_].burst) {
                HuntTrial& trial = trials_[trial_];
                trial.release_ps = now;
                trial.bound_at_release = checker_.flow_burst(trial.flow) == trial.burst;
                printf("host %d: hunt probe: core %d completes burst tag %d of flow %d at %.3f us, %s\n", index_, c,
                       trial.tag, trial.flow, now * 1e-6,
                       trial.bound_at_release ? "the flow stayed bound" : "the flow was given another burst meanwhile");
                probe_stage_ = PROBE_WAIT;
                trial_++;
            }
            held = core.held.erase(held);
        }
    }
}

// Sample on both edges of the forwarded clock, with the data as it was just before the edge
void Host::observe(uint64_t now_ps, bool clock, unsigned data) {
    if (silent_) return;
    double now = double(now_ps);
    if (data != seen_data_) {
        if (now - edge_ps_ < config_.rx_hold_ps && phase_ != DOWN) {
            if (counters_.hold_violations++ == 0)
                checker_.error(now, "host %d: outbound data changed %.0f ps after the clock edge (hold %.0f ps)",
                               index_, now - edge_ps_, config_.rx_hold_ps);
        }
        data_before_ = seen_data_;
        data_changed_ps_ = now;
        seen_data_ = data;
    }
    if (clock == seen_clock_) return;
    seen_clock_ = clock;
    // A change at the edge itself counts as zero setup, and the old value is sampled
    unsigned sampled = data_changed_ps_ == now ? data_before_ : seen_data_;
    if (now - data_changed_ps_ < config_.rx_setup_ps && phase_ != DOWN) {
        if (counters_.setup_violations++ == 0)
            checker_.error(now, "host %d: outbound data changed %.0f ps before the clock edge (setup %.0f ps)",
                           index_, now - data_changed_ps_, config_.rx_setup_ps);
    }
    edge_ps_ = now;
    rx_bit(now, sampled);
}

// Hunt for the idle nibble 1100 on all four lanes, then cut words at that offset
void Host::rx_bit(double now, unsigned bits) {
    for (int lane = 0; lane < 4; lane++) lane_history_[lane] = ((lane_history_[lane] << 1) | ((bits >> lane) & 1)) & 0xFF;
    bit_times_[bit_count_ % 4] = now;
    int phase = int(bit_count_ % 4);
    bit_count_++;
    if (word_phase_ < 0) {
        bool idle = true;
        for (int lane = 0; lane < 4; lane++) idle = idle && (lane_history_[lane] & 0xF) == 0xC;
        idle_run_[phase] = idle ? idle_run_[phase] + 1 : 0;
        if (idle_run_[phase] >= ALIGN_IDLES) {
            word_phase_ = phase;
            bad_run_ = 0;
            rx_hunting_ = false;
            rx_words_.clear();
            reset_outbound_watch();
            counters_.alignments++;
        }
        return;
    }
    if (phase != word_phase_) return;
    uint16_t word = 0;
    for (int lane = 3; lane >= 0; lane--) word = uint16_t((word << 4) | (lane_history_[lane] & 0xF));
    rx_word(now, word, bit_times_[(bit_count_ - 4) % 4]);
}

void Host::rx_word(double now, uint16_t word, double first_bit_ps) {
    watch_outbound(now, word, first_bit_ps);
    if (phase_ == DOWN) return;

    // Hunt after a bad frame until twelve successive idle words have passed, as the device does, and count every
    // 128 hunted words as a bad frame
    if (rx_hunting_) {
        rx_idle_run_ = word == OUTBOUND_IDLE ? rx_idle_run_ + 1 : 0;
        if (rx_idle_run_ >= HUNT_IDLES) {
            rx_hunting_ = false;
            if (flip_ >= 0 && flips_[flip_].hunt_end_ps < 0) flips_[flip_].hunt_end_ps = now;
        } else if (++rx_hunt_words_ % HUNT_COUNT_WORDS == 0) rx_bad(now);
        return;
    }
    if (rx_words_.empty()) {
        FrameType type = outbound_type(word);
        rx_length_ = outbound_length(word);
        rx_first_bit_ps_ = first_bit_ps;
        rx_flip_bit_ = -1;
        int index = flip_due(now, type, true);
        if (index >= 0) {
            flip_ = index;
            rx_flip_bit_ = type == IDLE ? 15 - flips_[index].flip.bit : rx_length_ * 16 - 1 - flips_[index].flip.bit;
            if (type == HEADER) flips_[index].sequence = (word >> 8) & 15;
            if (type == EVENT) flips_[index].sequence = (word >> 6) & 15;
        } else if (spoil_due(now, word)) {
            rx_flip_bit_ = rx_length_ * 16 - 1;
            counters_.errors_injected_out++;
        } else if (rx_length_ > 0 && config_.frame_error_out > 0
                   && std::uniform_real_distribution<double>(0, 1)(random_) < config_.frame_error_out) {
            // The type code sets an outbound frame's length, so keep it unless asked
            int first = config_.frame_error_type ? 0 : outbound_type_bits(type);
            rx_flip_bit_ = std::uniform_int_distribution<int>(first, rx_length_ * 16 - 1)(random_);
            counters_.errors_injected_out++;
        }
        if (rx_flip_bit_ >= 0 && rx_flip_bit_ < 16) {
            word ^= uint16_t(0x8000 >> rx_flip_bit_);
            rx_length_ = outbound_length(word);
        }
        if (index >= 0) flip_received(now, type, outbound_type(word));
        if (rx_length_ == 0) {
            if (word != OUTBOUND_IDLE) {
                counters_.bad_frames++;
                rx_bad(now);
            }
            return;
        }
    } else if (rx_flip_bit_ >= 0 && rx_flip_bit_ / 16 == int(rx_words_.size())) {
        word ^= uint16_t(0x8000 >> (rx_flip_bit_ % 16));
    }
    rx_words_.push_back(word);
    if (int(rx_words_.size()) < rx_length_) return;
    std::vector<uint16_t> words;
    words.swap(rx_words_);
    rx_frame(now, words, rx_first_bit_ps_);
}

// Count a bad frame, lose alignment after 16 in a row, else hunt and ask for a resend
void Host::rx_bad(double now) {
    rx_words_.clear();
    if (++bad_run_ >= LOSS_FRAMES) {
        word_phase_ = -1;
        for (int& run : idle_run_) run = 0;
        rx_hunting_ = false;
        return;
    }
    if (!rx_hunting_) {
        rx_hunting_ = true;
        rx_idle_run_ = 0;
        rx_hunt_words_ = 0;
    }
    rx_discard(now);
}

void Host::rx_discard(double now) {
    counters_.discarded++;
    if (phase_ != UP) return;
    if (!retry_blocked_ || now - retry_sent_ps_ > RETRY_TIMEOUT_PS) {
        retry_due_ = true;
        retry_blocked_ = true;
    }
}

void Host::rx_frame(double now, const std::vector<uint16_t>& words, double first_bit_ps) {
    Bits frame = from_words(words, 16);
    FrameType type = outbound_type(words[0]);
    bool good = check_code_good(frame);

    // Lose the first rejects when the case asks, as a bit error on the wire would
    if (good && type == CONTROL && phase_ == UP && int(frame.get(24, 23)) == OUT_REJECT
        && counters_.rejects_lost < settings_.lose_rejects) {
        lose_reject(int(frame.get(22, 19)), frame.bit(9), now);
        good = false;
    }
    if (!good) {
        counters_.bad_frames++;
        rx_bad(now);
        return;
    }
    bad_run_ = 0;
    if (type == LINK_INIT) {
        link_init(now, frame);
        return;
    }
    if (type == CONTROL) {
        int kind = int(frame.get(24, 23));
        if (phase_ != UP) return;
        if (kind == OUT_ACK || kind == OUT_RETRY || kind == OUT_REJECT) last_rx_valid_ps_ = now;
        int value = int(frame.get(22, 19));

        // Note what the device says about a probe's sequence number while the probe runs
        if (probe_stage_ == PROBE_GAP || probe_stage_ == PROBE_QUIET) {
            HuntTrial& trial = trials_[trial_];
            if (kind == OUT_RETRY && value == trial.sequence) trial.retry_named = true;
            if (probe_stage_ == PROBE_QUIET && (kind == OUT_ACK || kind == OUT_RETRY || kind == OUT_REJECT)
                && value != trial.sequence) {
                if (!trial.named_past)
                    printf("host %d: hunt probe: control kind %d names sequence %d at %.3f us, probe sent %d\n", index_,
                           kind, value, now * 1e-6, trial.sequence);
                trial.named_past = true;
            }
        }
        if (kind == OUT_ACK) {
            advance_to(value, now, "acknowledge");
            int freed = int(frame.get(18, 10));
            credits_ += (freed - last_freed_) & 511;
            if (freed != last_freed_) last_change_ps_ = now;
            last_freed_ = freed;
        } else if (kind == OUT_RETRY) {
            counters_.retries_received++;
            if (flip_sent_ >= 0 && flips_[flip_sent_].retry_ps < 0) {
                flips_[flip_sent_].retry_ps = now;
                flips_[flip_sent_].retry_number = value;
            }
            advance_to(value, now, "retry request");
            cross_hold_until_ps_ = -1;
            if (bad_frame_end_ps_ >= 0) {
                answer_ps_ = now - bad_frame_end_ps_;
                bad_frame_end_ps_ = -1;
                printf("host %d: retry request %.0f ns after the bad frame ended\n", index_, answer_ps_ * 1e-3);
            }
            // A retry request that comes after an event was sent crosses it on the wire
            if (!window_.empty() && window_.front().copies > 0) window_.front().crossed = true;
            bool probe_holds = probe_stage_ == PROBE_GAP || probe_stage_ == PROBE_QUIET;
            if (!window_.empty() && !probe_holds) go_back(0, now);
        } else if (kind == OUT_REJECT) {
            counters_.rejects_received++;
            reject(value, frame.bit(9), now);
        } else {
            checker_.error(now, "host %d: unknown outbound control kind %d", index_, kind);
        }
        return;
    }

    // Accept sequenced frames in order only
    if (phase_ != UP) return;
    int sequence = int(type == HEADER ? frame.get(27, 24) : frame.get(137, 134));
    if (sequence != expected_outbound_) {
        rx_discard(now);
        return;
    }
    expected_outbound_ = (expected_outbound_ + 1) & 15;
    retry_blocked_ = false;
    if (flip_ >= 0 && flips_[flip_].sequence == sequence && flips_[flip_].accepted_ps < 0) flips_[flip_].accepted_ps = now;
    if (first_unacked_ps_ < 0) first_unacked_ps_ = now;
    if (!ack_due_) {
        ack_due_ = true;
        ack_due_ps_ = std::max(now + settings_.ack_delay_ps, last_ack_ps_ + settings_.ack_spacing_ps);
    }
    if (type == HEADER) deliver_header(now, frame, first_bit_ps);
    else deliver_event(now, frame);
}

// Adopt the device's numbering and credits, resend every frame it did not accept
void Host::link_init(double now, const Bits& frame) {
    if (phase_ != INITIALIZING && phase_ != UP) return;
    int next_inbound = int(frame.get(56, 53));
    int next_outbound = int(frame.get(52, 49));
    int free_slots = int(frame.get(48, 40));
    int epoch = int(frame.get(39, 34));

    // The device answered a request, so it decides the frames it receives. It decided that request at least.
    if (!mirror_certain_) {
        Tally& requests = tallies_[LINK_INIT_REQUESTS];
        if (!requests.maybe.empty()) {
            requests.sure.push_back(requests.maybe.back());
            requests.maybe.pop_back();
        }
        mirror_certain_ = true;
    }
    epoch_ = epoch;
    last_change_ps_ = now;
    if (phase_ == UP) {
        checker_.host_disturbed(index_);
        checker_.link_down(index_, now);
    }
    advance_to(next_inbound, now, "link init");
    base_sequence_ = next_inbound;
    checker_.session_renewed(index_, now);
    checker_.link_up(index_, now);

    // Cores drop every burst of the old session, or finish and complete the held ones if asked
    for (Core& core : cores_) {
        core.receiving = false;
        if (!settings_.late_completions) core.held.clear();
    }
    next_index_ = 0;
    sent_high_ = 0;
    set_toggle(false);
    link_init_ps_ = now;
    raw_init_untaken_ = false;
    if (probe_stage_ != PROBE_WAIT && trial_ < trials_.size()) {
        trials_[trial_].finished = true;
        trials_[trial_].verdict = "a link init came while the probe ran";
        probe_stage_ = PROBE_WAIT;
        trial_++;
    }
    cross_idles_left_ = 0;
    cross_hold_until_ps_ = -1;
    credits_ = free_slots;
    last_freed_ = 0;
    expected_outbound_ = next_outbound;
    retry_due_ = false;
    retry_blocked_ = false;
    ack_due_ = false;
    first_unacked_ps_ = -1;
    last_progress_ps_ = now;
    last_rx_valid_ps_ = now;
    last_ack_ps_ = now;
    phase_ = UP;
    ever_up_ = true;
    if (requests_at_first_init_ < 0) requests_at_first_init_ = counters_.link_init_requests;
    counters_.link_inits++;
    if (free_slots > 256) checker_.error(now, "host %d: link init offers %d credits", index_, free_slots);
    printf("host %d: link up at %.3f us, epoch %d, inbound from %d, outbound from %d, %d credits, %zu frames to resend\n",
           index_, now * 1e-6, epoch, next_inbound, next_outbound, free_slots, window_.size());
    init_pair_next_ = false;
    if (settings_.init_pair_ps > 0)
        printf("host %d: last link init request started %.0f ns before link init arrived\n", index_,
               (now - last_init_request_ps_) * 1e-3);
}

void Host::deliver_header(double now, const Bits& frame, double first_bit_ps) {
    int core_index = int(frame.get(29, 28));
    Core& core = cores_[core_index];
    if (core.receiving)
        checker_.error(now, "host %d core %d: burst header before the previous burst was complete", index_, core_index);
    core.receiving = true;
    core.count = int(frame.get(23, 21)) + 1;
    core.tag = int(frame.get(20, 8));
    core.received = 0;
    core.burst = checker_.burst_started(index_, core_index, core.tag, core.count, first_bit_ps);
}

void Host::deliver_event(double now, const Bits& frame) {
    int core_index = int(frame.get(139, 138));
    Core& core = cores_[core_index];
    if (!core.receiving) {
        checker_.error(now, "host %d core %d: event frame without a burst header", index_, core_index);
        return;
    }
    checker_.burst_event(core.burst, outbound_descriptor_of(frame), now);
    if (++core.received < core.count) return;
    core.receiving = false;
    EventFields fields;
    bool known = parse_descriptor(outbound_descriptor_of(frame), fields);
    core.held.push_back({core.burst, core.tag, now + hold_time(now), known ? fields.flow : -1, known ? fields.queue : 0});
}

// Put a bad acknowledge on the line. Only its check code is spoilt, so it keeps its length.
static std::vector<uint16_t> bad_acknowledge(int expected) {
    Bits bad = inbound_control(IN_ACK, expected);
    bad.flip(0);
    return to_words(bad, 12);
}

// Run the hunt probe in progress, and say whether it takes this word
bool Host::probe_turn(double now, bool* frame_loaded) {
    if (trial_ >= trials_.size()) return false;
    HuntTrial& trial = trials_[trial_];
    bool line_free = window_.empty() && resend_idles_left_ == 0 && cross_idles_left_ == 0 && now >= cross_hold_until_ps_
                     && credits_ > 0;
    switch (probe_stage_) {
    case PROBE_WAIT:
        if (traffic_start_ps_ <= 0 || now < traffic_start_ps_ + trial.probe.at_ps || !line_free) return false;
        if (trial.probe.embedded) {
            // Take a burst of one of the host's own flows that a core holds, keep it held and queue two more events
            // of the flow
            for (int c = 0; c < CORES_PER_HOST && !trial.started; c++) {
                for (Core::Held& held : cores_[c].held) {
                    if (held.flow < 0 || !checker_.own_flow(held.flow, index_)) continue;
                    held.due = now + PROBE_HOLD_PS;
                    trial.started = true;
                    trial.start_ps = now;
                    trial.burst = held.burst;
                    trial.core = c;
                    trial.tag = held.tag;
                    trial.flow = held.flow;
                    for (uint32_t& id : trial.feed) {
                        id = checker_.new_event(index_, held.flow, held.queue, now);
                        pending_events_.push_back(id);
                        generated_++;
                    }
                    printf("host %d: hunt probe at %.3f us: core %d holds burst tag %d of flow %d, two more events "
                           "of the flow queued\n", index_, now * 1e-6, c, held.tag, held.flow);
                    break;
                }
            }
            if (trial.started) probe_stage_ = PROBE_FEED;
            return false;
        }
        if (pending_events_.empty() || held_back(pending_events_.front())) return false;
        trial.started = true;
        trial.start_ps = now;
        trial.sequence = base_sequence_;
        tx_words_ = bad_acknowledge(expected_outbound_);
        tx_position_ = 0;
        counters_.frames_sent++;

        // Make the receiver lose alignment with sixteen bad frames, each behind the twelve idle words that end its
        // hunt, and keep it hunting with stray words until it has unlocked
        if (trial.probe.realign) {
            std::vector<uint16_t> bad = tx_words_;
            tx_words_.clear();
            for (int i = 0; i < LOSS_FRAMES; i++) {
                tx_words_.insert(tx_words_.end(), HUNT_IDLES, INBOUND_IDLE);
                tx_words_.insert(tx_words_.end(), bad.begin(), bad.end());
            }
            tx_words_.insert(tx_words_.end(), REALIGN_STRAYS, TYPE_ERROR_WORD);
            counters_.frames_sent += LOSS_FRAMES - 1;
        }
        probe_idles_left_ = trial.probe.idles;
        probe_stage_ = PROBE_GAP;
        *frame_loaded = true;
        return true;
    case PROBE_FEED:
        // Send the carrier straight after the bad frame once the device has taken the two events
        if (trial.feed_accepted < 2 || !line_free) return false;
        trial.sequence = base_sequence_;
        tx_words_ = bad_acknowledge(expected_outbound_);
        tx_position_ = 0;
        counters_.frames_sent++;
        probe_idles_left_ = 0;
        probe_stage_ = PROBE_GAP;
        *frame_loaded = true;
        return true;
    case PROBE_GAP:
        if (probe_idles_left_ > 0) {
            probe_idles_left_--;
            return true;
        }
        probe_event(now);
        *frame_loaded = true;
        return true;
    case PROBE_QUIET:
        if (probe_idles_left_ > 0) {
            probe_idles_left_--;
            return true;
        }
        if (now >= probe_quiet_until_ps_) probe_quiet_end(now);
        return false;
    case PROBE_RESEND:
    case PROBE_HOLD:
        return false;
    }
    return false;
}

// Send the probe's event, or the carrier of an embedded completion, which stays out of the window
void Host::probe_event(double now) {
    HuntTrial& trial = trials_[trial_];
    if (trial.probe.embedded) {
        Bits completion = inbound_completion(trial.core, trial.sequence, trial.tag, reject_toggle_);
        Bits carrier(144);
        carrier.set(143, 141, INBOUND_EVENT_CODE);
        carrier.set(140, 140, reject_toggle_);
        carrier.set(139, 136, trial.sequence);
        carrier.set(131, 108, 0xCCCCCC);
        carrier.set(107, 72, completion.get(35, 0));
        // Flow 8191 is never made, so a carrier taken as an event shows as a corrupt delivery
        carrier.set(20, 8, 0x1FFF);
        seal(carrier);
        tx_words_ = to_words(carrier, 12);
        std::vector<uint16_t> inner(tx_words_.begin() + 3, tx_words_.begin() + 6);
        if (tx_words_[1] != INBOUND_IDLE || tx_words_[2] != INBOUND_IDLE || !check_code_good(from_words(inner, 12)))
            checker_.error(now, "host %d: testbench fault, the carrier does not hold the completion", index_);
    } else {
        Frame frame;
        frame.is_event = true;
        frame.id = pending_events_.front();
        pending_events_.pop_front();
        credits_--;
        tx_words_ = to_words(inbound_event(trial.sequence, make_descriptor(checker_.fields(frame.id)), reject_toggle_), 12);
        checker_.event_sent(frame.id, now + period_ps(now) / 4);
        frame.sent_once = true;
        frame.copies = 1;
        frame.first_end_ps = frame.last_end_ps = now + double(tx_words_.size()) * 2 * period_ps(now);
        trial.id = frame.id;
        window_.push_back(frame);
        next_index_ = 1;
        sent_high_ = 1;
        last_progress_ps_ = now;
    }
    tx_position_ = 0;
    counters_.frames_sent++;
    trial.event_end_ps = now + double(tx_words_.size()) * 2 * period_ps(now);
    frame_end_ps_[trial.sequence] = trial.event_end_ps;
    probe_idles_left_ = PROBE_AFTER_IDLES;
    probe_quiet_until_ps_ = trial.event_end_ps + PROBE_QUIET_PS;
    probe_stage_ = PROBE_QUIET;
    if (trial.probe.embedded)
        printf("host %d: hunt probe at %.3f us: bad frame, then an event with sequence %d that holds a completion of "
               "core %d tag %d behind two idle words\n", index_, now * 1e-6, trial.sequence, trial.core, trial.tag);
    else if (trial.probe.realign)
        printf("host %d: realign probe at %.3f us: %d bad frames, %d stray words, %d idle words, then event %u with "
               "sequence %d\n", index_, now * 1e-6, LOSS_FRAMES, REALIGN_STRAYS, trial.probe.idles, trial.id,
               trial.sequence);
    else
        printf("host %d: hunt probe at %.3f us: bad frame, %d idle words, then event %u with sequence %d\n", index_,
               now * 1e-6, trial.probe.idles, trial.id, trial.sequence);
}

// Judge what the device took during the quiet time, then go back as a retry request asked
void Host::probe_quiet_end(double now) {
    HuntTrial& trial = trials_[trial_];
    if (trial.probe.embedded) {
        if (trial.named_past) {
            trial.finished = true;
            trial.verdict = "the device took a frame inside the hunt";
        }
        probe_stage_ = PROBE_HOLD;
        return;
    }
    bool accepted = trial.accepted_ps >= 0;
    int needed = trial.probe.realign ? ALIGN_IDLES : HUNT_IDLES;
    printf("host %d: %s probe event %u %s within %.0f us, retry request naming %d %s\n", index_,
           trial.probe.realign ? "realign" : "hunt", trial.id, accepted ? "acknowledged" : "not acknowledged",
           PROBE_QUIET_PS * 1e-6, trial.sequence, trial.retry_named ? "seen" : "not seen");
    if (trial.probe.idles >= needed) {
        if (!accepted) {
            trial.finished = true;
            trial.verdict = trial.probe.realign ? "not acknowledged although 64 idle words came before it"
                                                : "not acknowledged although twelve idle words came before it";
            go_back(0, now);
        }
        probe_stage_ = PROBE_WAIT;
        trial_++;
        return;
    }
    if (accepted) {
        trial.finished = true;
        trial.verdict = trial.probe.realign ? "acknowledged, so the receiver aligned too early"
                                            : "acknowledged, so the hunt ended too early";
        probe_stage_ = PROBE_WAIT;
        trial_++;
        return;
    }

    // An unaligned receiver never sees the event, so only a hunt draws a retry request
    if (!trial.retry_named && !trial.probe.realign) {
        trial.finished = true;
        trial.verdict = "no retry request named its sequence number";
    }
    go_back(0, now);
    probe_stage_ = PROBE_RESEND;
}

// Settle every trial from what was delivered by the end
void Host::finish_probes(double) {
    for (HuntTrial& trial : trials_) {
        if (trial.finished) continue;
        trial.finished = true;
        if (!trial.started) {
            trial.verdict = "never started";
            continue;
        }
        if (trial.probe.embedded) {
            int latest = trial.flow >= 0 ? checker_.flow_burst(trial.flow) : -1;
            if (trial.release_ps < 0) trial.verdict = "the held burst was never completed";
            else if (!trial.bound_at_release) trial.verdict = "the flow was given another burst while the core held it";
            else if (!checker_.burst_accepted(trial.burst)) trial.verdict = "the genuine completion was not acknowledged";
            else if (latest == trial.burst || latest < 0 || checker_.burst_header_ps(latest) < trial.release_ps)
                trial.verdict = "no later burst of the flow after the genuine completion";
            else {
                trial.passed = true;
                trial.verdict = "stayed bound, released by the genuine completion";
            }
            continue;
        }
        int deliveries = checker_.deliveries(trial.id);
        if (trial.probe.idles >= (trial.probe.realign ? ALIGN_IDLES : HUNT_IDLES)) {
            trial.passed = trial.accepted_ps >= 0 && trial.resend_ps < 0 && deliveries == 1;
            trial.verdict = trial.passed ? "accepted directly" : "not delivered exactly once";
        } else if (trial.resend_ps < 0) {
            trial.verdict = "never resent";
        } else if (trial.deliveries_at_resend > 0) {
            trial.verdict = "delivered before its resend";
        } else if (trial.accepted_ps < trial.resend_ps || deliveries != 1) {
            trial.verdict = "not accepted exactly once after the go-back";
        } else {
            trial.passed = true;
            trial.verdict = trial.probe.realign ? "not accepted before alignment, accepted once after the go-back"
                                                : "not accepted in the hunt, accepted once after the go-back";
        }
    }
}

// Judge each bit flip: the receiver took the flipped first word for no frame, hunted, and the frame went through
// once after a resend
void Host::finish_flips() {
    constexpr double RETRY_WITHIN_PS = 3e6;
    for (FlipTrial& trial : flips_) {
        bool sequenced = trial.type == EVENT || trial.type == COMPLETION || trial.type == HEADER;
        if (trial.made_ps < 0) {
            trial.verdict = "never made";
        } else if (trial.seen != STRAY) {
            trial.verdict = std::string("the flipped word reads as a ") + type_name(trial.seen);
        } else if (!trial.flip.outbound) {
            bool retried = trial.retry_ps >= 0 && trial.retry_ps - trial.made_ps < RETRY_WITHIN_PS;
            if (!retried) trial.verdict = "no retry request from the device within 3 us";
            else if (sequenced && trial.retry_number != trial.sequence) trial.verdict = "the retry request named another frame";
            else if (trial.type == EVENT && checker_.deliveries(trial.id) != 1) trial.verdict = "not delivered exactly once";
            else if (trial.type == COMPLETION && !checker_.burst_accepted(trial.burst)) trial.verdict = "never accepted";
            else trial.passed = true;
        } else {
            if (trial.hunt_end_ps < 0) trial.verdict = "the host's hunt never ended";
            else if (sequenced && trial.accepted_ps < 0) trial.verdict = "the frame was not accepted after a resend";
            else trial.passed = true;
        }
        if (!trial.passed) continue;
        char text[160];
        if (trial.flip.outbound)
            snprintf(text, sizeof text, "stray word, hunt ended after %.0f ns%s", (trial.hunt_end_ps - trial.made_ps) * 1e-3,
                     sequenced ? ", accepted after the resend" : "");
        else
            snprintf(text, sizeof text, "stray word, retry request naming %d after %.0f ns%s", trial.retry_number,
                     (trial.retry_ps - trial.made_ps) * 1e-3, sequenced ? ", accepted once after the resend" : "");
        trial.verdict = text;
    }
}

// Take the first frame of the device's next go-back, a resent frame that does not follow the last one, as spoilt
// when the case asks, so that the host hunts through the frames behind it
bool Host::spoil_due(double now, uint16_t first_word) {
    const std::vector<Window>& spoils = config_.go_back_spoils;
    while (next_spoil_ < spoils.size() && spoils[next_spoil_].host != index_) next_spoil_++;
    if (next_spoil_ >= spoils.size() || traffic_start_ps_ <= 0 || now < traffic_start_ps_ + spoils[next_spoil_].at_ps)
        return false;
    FrameType type = outbound_type(first_word);
    if ((type != HEADER && type != EVENT) || raw_last_number_ < 0 || phase_ != UP) return false;
    int sequence = type == HEADER ? (first_word >> 8) & 15 : (first_word >> 6) & 15;
    long number = raw_high_number_ + 1 - ((raw_high_number_ + 1 - sequence) & 15);
    if (number > raw_high_number_ || number == raw_last_number_ + 1) return false;
    next_spoil_++;
    printf("host %d: outbound frame %d at %.3f us, the first of a go-back, spoilt in its check code\n", index_,
           sequence, now * 1e-6);
    return true;
}

// Find outbound go-backs in the words the device sent and count the idle words in front of each
void Host::watch_outbound(double now, uint16_t word, double first_bit_ps) {
    // Judge a held frame once no copy of it has followed for 1 us
    if (pending_number_ >= 0 && now - pending_ps_ > PENDING_LIMIT_PS) settle_pending(-1, false, now);
    if (raw_words_.empty()) {
        if (word == OUTBOUND_IDLE) {
            // Frames are cut from the words only after twelve idle words, as the device hunts, before they are
            // judged as acknowledges
            if (++raw_idles_ >= HUNT_IDLES) ack_watch_ready_ = true;
            return;
        }
        raw_length_ = outbound_length(word);
        if (raw_length_ == 0) {
            raw_idles_ = 0;
            return;
        }
        raw_gap_ = raw_idles_;
        raw_idles_ = 0;
        raw_first_bit_ps_ = first_bit_ps;
        raw_hunting_ = rx_hunting_ && phase_ == UP;
    }
    raw_words_.push_back(word);
    if (int(raw_words_.size()) < raw_length_) return;
    FrameType type = outbound_type(raw_words_[0]);
    Bits frame = from_words(raw_words_, 16);
    raw_words_.clear();
    if (!check_code_good(frame)) return;
    if (type == CONTROL) {
        int kind = int(frame.get(24, 23));
        if (kind == OUT_ACK || kind == OUT_RETRY) judge_device_ack(raw_first_bit_ps_, kind, int(frame.get(22, 19)));
        if (kind == OUT_RETRY) tally(RETRIES_SENT, now, true);
        if (kind == OUT_REJECT) tally(REJECTS_SENT, now, true);
        return;
    }
    if (type == LINK_INIT) {
        tally(LINK_INITS, now, true);

        // A link init that the host did not take was followed by its next request, which ended that session
        if (raw_init_untaken_) tally(SESSION_ENDS, now, true);
        raw_init_untaken_ = true;

        // Number the frames of the new session from the outbound number it names, taken or not
        int next_outbound = int(frame.get(52, 49));
        raw_high_number_ = (raw_high_number_ & ~15L) + 16 + next_outbound - 1;
        raw_last_number_ = raw_high_number_;
        raw_acknowledged_ = raw_high_number_ + 1;
        acks_in_flight_.clear();
        device_base_estimate_ = raw_acknowledged_;
        retry_watch_number_ = -1;
        pending_number_ = -1;

        // Judge the device's acknowledges of the new session from here
        device_acked_ = int(frame.get(56, 53));
        device_last_ack_ps_ = -1;
        device_session_ps_ = raw_first_bit_ps_;
        return;
    }
    if (type != HEADER && type != EVENT) return;
    int sequence = int(type == HEADER ? frame.get(27, 24) : frame.get(137, 134));

    // Number the frames on from the highest sent, which the window of 15 allows
    long previous = raw_last_number_;
    if (previous < 0) raw_high_number_ = (raw_high_number_ | 15) + 1 + sequence;
    long number = raw_high_number_ + 1 - ((raw_high_number_ + 1 - sequence) & 15);
    bool resent = number <= raw_high_number_;
    raw_last_number_ = number;
    raw_high_number_ = std::max(raw_high_number_, number);

    // Count the frames that the device had not seen acknowledged when it chose this one, this one included. An
    // acknowledge counts from 170 ns after its first bit, sooner than the 205 ns of the specification (20 ns of
    // frame, 127 ns of receive path, and the 58 ns from the choice to this frame's first bit), so the count can
    // only be too low.
    while (!acks_in_flight_.empty() && acks_in_flight_.front().first <= raw_first_bit_ps_ - ACK_REACH_PS) {
        device_base_estimate_ = std::max(device_base_estimate_, acks_in_flight_.front().second);
        acks_in_flight_.pop_front();
    }
    if (previous >= 0 && !resent && device_base_estimate_ >= 0) {
        int open = int(number - device_base_estimate_ + 1);
        counters_.outbound_most_open = std::max(counters_.outbound_most_open, open);
        if (type == HEADER && open > 11) counters_.outbound_headers_past_events++;
        if (type == EVENT && open > 11) counters_.outbound_events_past_limit++;
    }

    // The first frame after the host aligns has no number to follow
    if (previous < 0) {
        tally(FRAMES_SENT, now, false);
        tally(FRAMES_RESENT, now, false);
    } else {
        tally(resent ? FRAMES_RESENT : FRAMES_SENT, now, true);
    }
    bool go_back_start = previous >= 0 && resent && number != previous + 1;
    settle_pending(number, go_back_start, now);
    if (previous < 0) return;

    // A resent frame at or before the last one starts a go-back, the retry request's when it lands at the named
    // frame or at one that an acknowledge moved it forward to
    bool watching = retry_watch_decided_ && retry_watch_number_ >= 0;
    if (resent && number <= previous) {
        bool after_retry = watching && number >= retry_watch_number_;
        judge_go_back(now, number, previous, raw_gap_, after_retry, raw_hunting_, false, raw_first_bit_ps_);
        return;
    }

    // Any other frame that a retry request named is the first after its go-back, new, resent or ahead of the last.
    // It cannot be if it started sooner after the request than an acknowledge can reach the window and a frame
    // chosen then the pins, and it is held until the frames behind it show whether a go-back followed.
    if (watching && number == retry_watch_number_ && raw_first_bit_ps_ >= retry_watch_ps_ + ACK_REACH_PS) {
        if (pending_number_ < 0) {
            pending_number_ = number;
            pending_previous_ = previous;
            pending_gap_ = raw_gap_;
            pending_hunting_ = raw_hunting_;
            pending_retry_hunting_ = retry_watch_hunting_;
            pending_follows_ = !resent || number == previous + 1;
            pending_ps_ = raw_first_bit_ps_;
            raw_go_back_ps_ = raw_first_bit_ps_;
        }
        return;
    }

    // A resent frame ahead of the last one that is not judged is left over from a resend that an acknowledge
    // moved forward, or was staged before the go-back, and needs no gap
    if (resent && number > previous + 1) {
        tally(GO_BACKS, now, false);
        counters_.outbound_stale++;
        printf("host %d: outbound frame %d after %ld at %.3f us skips ahead without a go-back, %d idle words in "
               "front\n", index_, sequence, previous & 15, now * 1e-6, raw_gap_);
    }
}

// Note the frame that a retry request names, numbered as the outbound frames are
void Host::retry_sent(int expected, double now) {
    retry_watch_number_ = raw_last_number_ < 0 ? -1 : raw_high_number_ + 1 - ((raw_high_number_ + 1 - expected) & 15);
    retry_watch_ps_ = now;
    retry_watch_decided_ = false;
    retry_watch_hunting_ = rx_hunting_;
}

// Settle a held frame. A copy of it or another go-back within 1 us leaves open whether the device had chosen it
// before the retry request took effect, so it is not judged. With neither it was the first frame after the go-back.
void Host::settle_pending(long number, bool go_back_start, double now) {
    if (pending_number_ < 0) return;
    if (number == pending_number_ || go_back_start) {
        counters_.outbound_staged++;
        printf("host %d: outbound frame %ld at %.3f us is not judged, a go-back followed within 1 us\n", index_,
               pending_number_ & 15, pending_ps_ * 1e-6);
        pending_number_ = -1;
        return;
    }
    if (now - pending_ps_ <= PENDING_LIMIT_PS) return;
    long held = pending_number_;
    pending_number_ = -1;
    if (pending_retry_hunting_ && pending_follows_) counters_.go_backs_new_hunting++;
    judge_go_back(now, held, pending_previous_, pending_gap_, true, pending_hunting_, pending_follows_, pending_ps_);
}

// Count the idle words in front of the first frame after a go-back, and note a frame that the host's hunt
// swallowed because they were too few
void Host::judge_go_back(double now, long number, long previous, int gap, bool after_retry, bool hunting, bool follows,
                         double first_bit_ps) {
    raw_go_back_ps_ = std::max(raw_go_back_ps_, first_bit_ps);
    if (after_retry) retry_watch_number_ = -1;
    tally(GO_BACKS, now, true);
    (after_retry ? counters_.outbound_go_backs_retry : counters_.outbound_go_backs_timeout)++;
    if (follows) counters_.outbound_go_backs_new++;
    if (counters_.outbound_least_gap < 0 || gap < counters_.outbound_least_gap) counters_.outbound_least_gap = gap;
    if (gap < HUNT_IDLES) counters_.outbound_short_gaps++;
    printf("host %d: outbound go-back from %ld to %ld at %.3f us after %s, %d idle words in front%s\n", index_,
           previous & 15, number & 15, first_bit_ps * 1e-6, after_retry ? "a retry request" : "a timeout", gap,
           follows ? ", a new frame or one that follows the last" : "");

    // A device timeout that ends a hunt which swallowed the first frame after a go-back shows the time lost
    if (!after_retry && hunt_loss_ps_ >= 0) {
        double wait = first_bit_ps - hunt_loss_ps_;
        counters_.timeouts_after_hunt++;
        counters_.timeout_wait_ps = std::max(counters_.timeout_wait_ps, wait);
        printf("host %d: the device's timeout resend at %.3f us came %.3f us after the frame lost in the hunt\n",
               index_, first_bit_ps * 1e-6, wait * 1e-6);
    }
    hunt_loss_ps_ = -1;
    if (hunting && gap < HUNT_IDLES) {
        counters_.hunts_over_go_back++;
        hunt_loss_ps_ = first_bit_ps;
        printf("host %d: outbound frame %ld at %.3f us, the first after a go-back, started inside the host's hunt\n",
               index_, number & 15, first_bit_ps * 1e-6);
    }
}

void Host::reset_outbound_watch() {
    raw_words_.clear();
    retry_watch_number_ = -1;
    pending_number_ = -1;
    hunt_loss_ps_ = -1;
    raw_idles_ = 0;
    raw_last_number_ = -1;
    raw_acknowledged_ = 0;
    acks_in_flight_.clear();
    device_base_estimate_ = -1;
    ack_watch_ready_ = false;
    device_acked_ = -1;
    device_last_ack_ps_ = -1;
    device_session_ps_ = -1;
}

// Judge an acknowledge or retry request of the device against the interface. Both cover the frames before the
// number they name, and each frame is judged from the end of its last copy, which is no earlier than the copy
// that the device accepted. Spacing and period apply to acknowledges alone, within one session as the words
// show it.
void Host::judge_device_ack(double first_bit_ps, int kind, int named) {
    if (!ack_watch_ready_) return;
    if (kind == OUT_ACK) {
        counters_.device_acks++;
        if (device_last_ack_ps_ >= 0) {
            double spacing = first_bit_ps - device_last_ack_ps_;
            if (counters_.device_least_spacing_ps < 0 || spacing < counters_.device_least_spacing_ps)
                counters_.device_least_spacing_ps = spacing;
            if (spacing < DEVICE_ACK_SPACING_PS && counters_.device_ack_close++ < DEVICE_ACK_PRINTS)
                printf("host %d: device acknowledge at %.3f us only %.0f ns after the last one\n", index_,
                       first_bit_ps * 1e-6, spacing * 1e-3);
        }
        double since = device_last_ack_ps_ >= 0 ? device_last_ack_ps_ : device_session_ps_;
        if (since >= 0) {
            double gap = first_bit_ps - since;
            counters_.device_longest_gap_ps = std::max(counters_.device_longest_gap_ps, gap);
            if (gap > DEVICE_ACK_PERIOD_PS && counters_.device_ack_gaps++ < DEVICE_ACK_PRINTS)
                printf("host %d: device acknowledge at %.3f us %.3f us after the last one or link init\n", index_,
                       first_bit_ps * 1e-6, gap * 1e-6);
        }
        device_last_ack_ps_ = first_bit_ps;
    }
    if (device_acked_ < 0) {
        device_acked_ = named;
        return;
    }
    int covered = (named - device_acked_) & 15;
    for (int k = 0; k < covered; k++) {
        int sequence = (device_acked_ + k) & 15;
        if (frame_end_ps_[sequence] < 0) continue;
        double late = first_bit_ps - frame_end_ps_[sequence];
        bool behind_go_back = raw_go_back_ps_ > frame_end_ps_[sequence] && raw_go_back_ps_ < first_bit_ps;
        counters_.device_frames_judged++;
        if (behind_go_back) {
            counters_.device_go_back_latest_ps = std::max(counters_.device_go_back_latest_ps, late);
            if (late <= DEVICE_ACK_GO_BACK_PS) continue;
        } else {
            counters_.device_latest_ps = std::max(counters_.device_latest_ps, late);
        }
        if (late > DEVICE_ACK_TIME_PS && counters_.device_ack_late++ < DEVICE_ACK_PRINTS)
            printf("host %d: device %s at %.3f us covers frame %d %.0f ns after its end\n", index_,
                   kind == OUT_ACK ? "acknowledge" : "retry request", first_bit_ps * 1e-6, sequence, late * 1e-3);
    }
    device_acked_ = named;
}

// Number the outbound frames that an acknowledge or retry request the host sends covers
void Host::outbound_acknowledged(int expected, double now) {
    if (raw_last_number_ < 0) return;
    long number = raw_high_number_ + 1 - ((raw_high_number_ + 1 - expected) & 15);
    raw_acknowledged_ = std::max(raw_acknowledged_, number);
    acks_in_flight_.push_back({now, raw_acknowledged_});
}

// Send the case's bad frames back to back, each behind twelve idle words so that the receiver decides it
bool Host::bad_frame_turn(double now, bool* frame_loaded) {
    const std::vector<BadFrames>& groups = settings_.bad_frames;
    if (bad_left_ == 0) {
        if (next_bad_ >= groups.size() || traffic_start_ps_ <= 0 || now < traffic_start_ps_ + groups[next_bad_].at_ps)
            return false;
        bad_left_ = groups[next_bad_].count;
        bad_gap_ = HUNT_IDLES;
        printf("host %d: %d bad %s from %.3f us\n", index_, bad_left_,
               groups[next_bad_].type ? "type words" : "acknowledges", now * 1e-6);
    }
    *frame_loaded = false;
    if (bad_gap_ > 0) {
        bad_gap_--;
        return true;
    }
    if (groups[next_bad_].type) {
        tx_words_.assign(1, TYPE_ERROR_WORD);
    } else {
        Bits bad = inbound_control(IN_ACK, expected_outbound_);
        bad.flip(0);
        tx_words_ = to_words(bad, 12);
    }
    tx_position_ = 0;
    counters_.frames_sent++;
    bad_gap_ = HUNT_IDLES;
    if (--bad_left_ == 0) next_bad_++;
    *frame_loaded = true;
    return true;
}

void Host::tally(int counter, double time_ps, bool sure) {
    (sure ? tallies_[counter].sure : tallies_[counter].maybe).push_back(time_ps);
}

// Follow the device receiver word by word: alignment after 64 idle words, frames by type and length, a hunt
// for twelve idle words after a bad frame, and the loss of alignment after 16 bad frames in a row
void Host::mirror_word(double now, uint16_t word) {
    // Take the device as aligned again after 64 idle words that start after a receive domain reset has ended
    if (mirror_realign_after_ps_ >= 0 && now > mirror_realign_after_ps_) {
        mirror_realign_run_ = word == INBOUND_IDLE ? mirror_realign_run_ + 1 : 0;
        if (mirror_realign_run_ >= ALIGN_IDLES) {
            mirror_realign_after_ps_ = -1;
            mirror_certain_ = true;
            mirror_aligned_ = true;
            mirror_hunting_ = false;
            mirror_bad_run_ = 0;
            mirror_words_.clear();
            return;
        }
    }
    if (!mirror_aligned_) {
        mirror_idle_run_ = word == INBOUND_IDLE ? mirror_idle_run_ + 1 : 0;
        if (mirror_idle_run_ >= ALIGN_IDLES) {
            mirror_aligned_ = true;
            mirror_hunting_ = false;
            mirror_bad_run_ = 0;
            mirror_words_.clear();
        }
        return;
    }
    if (mirror_hunting_) {
        mirror_idle_run_ = word == INBOUND_IDLE ? mirror_idle_run_ + 1 : 0;
        if (mirror_idle_run_ >= HUNT_IDLES) {
            mirror_hunting_ = false;
        } else if (++mirror_hunt_words_ % HUNT_COUNT_WORDS == 0) {
            mirror_bad(now);
        }
        return;
    }
    if (mirror_words_.empty()) {
        if (word == INBOUND_IDLE) return;
        if (inbound_type(word) == STRAY) {
            tally(TYPE_ERRORS, now, mirror_certain_ && now > mirror_unsure_until_ps_);
            mirror_bad(now);
            return;
        }
        mirror_length_ = inbound_length(word);
    }
    mirror_words_.push_back(word);
    if (int(mirror_words_.size()) == mirror_length_) mirror_frame(now);
}

// Decide a whole frame as the receiver does: check code, reserved bits and control kind
void Host::mirror_frame(double now) {
    FrameType type = inbound_type(mirror_words_[0]);
    Bits frame = from_words(mirror_words_, 12);
    mirror_words_.clear();
    bool good = check_code_good(frame);
    int kind = -1;
    if (type == EVENT) {
        good = good && frame.get(23, 22) == 0;
    } else if (type == COMPLETION) {
        good = good && frame.get(12, 8) == 0;
    } else {
        kind = int(frame.get(32, 30));
        good = good && frame.get(25, 8) == 0 && kind <= IN_INIT_REQUEST;
    }
    bool sure = mirror_certain_ && now > mirror_unsure_until_ps_;
    if (!good) {
        tally(CHECK_ERRORS, now, sure);
        mirror_bad(now);
        return;
    }
    mirror_bad_run_ = 0;
    if (type != CONTROL) tally(SEQUENCED_DECIDED, now, sure);
    else if (kind == IN_RETRY) {
        tally(RETRIES_RECEIVED, now, sure);
        if (sure) retry_watch_decided_ = true;
    }
    else if (kind == IN_INIT_REQUEST) tally(LINK_INIT_REQUESTS, now, sure);
}

void Host::mirror_bad(double now) {
    mirror_hunting_ = true;
    mirror_idle_run_ = 0;
    mirror_hunt_words_ = 0;
    if (++mirror_bad_run_ < LOSS_FRAMES) return;
    tally(ALIGNMENT_LOSSES, now, mirror_certain_ && now > mirror_unsure_until_ps_);
    mirror_aligned_ = false;
    mirror_hunting_ = false;
    mirror_idle_run_ = 0;
}

// A domain reset written by the board controller, as this link sees it
void Host::domain_reset(uint32_t domains, double now) {
    // A receive domain reset stops the domain once and loses alignment, and the device aligns again after it
    if ((domains >> index_) & 1) {
        tally(CLOCK_LOSSES, now, true);
        tally(ALIGNMENT_LOSSES, now, mirror_certain_ && mirror_aligned_);
        mirror_certain_ = false;
        mirror_realign_after_ps_ = now + RX_RESET_PS;
        mirror_realign_run_ = 0;
        mirror_aligned_ = false;
        mirror_hunting_ = false;
        mirror_idle_run_ = 0;
        mirror_words_.clear();
    }

    // A link fabric or core reset ends the session, and the frame the transmitter had chosen may never reach the
    // pins. Frames that reach the receiver around a link fabric reset may be lost before the link fabric decides
    // them.
    if ((domains >> index_) & 1 || domains & 0x30) {
        retry_watch_number_ = -1;
        pending_number_ = -1;
    }
    if (domains & 0x30) {
        tally(SESSION_ENDS, now, phase_ == UP);
        for (int counter : {RETRIES_SENT, REJECTS_SENT, FRAMES_SENT, FRAMES_RESENT, LINK_INITS})
            tally(counter, now, false);
    }
    if (domains & 0x10) {
        double from = now - COUNTER_MARGIN_PS;
        for (int counter : {CHECK_ERRORS, TYPE_ERRORS, RETRIES_RECEIVED, LINK_INIT_REQUESTS, SEQUENCED_DECIDED}) {
            Tally& events = tallies_[counter];
            std::vector<double> kept;
            for (double time : events.sure) (time > from ? events.maybe : kept).push_back(time);
            events.sure.swap(kept);
        }
        mirror_unsure_until_ps_ = now + RX_RESET_PS;
    }
}

// The range a read of a link counter may return, from the events at the pins. A read returns the count as it
// was up to 2.5 us earlier, and a clear keeps the events that were counted but not yet carried.
CountRange Host::counter_range(int counter, double clear_start_ps, double clear_end_ps, double read_start_ps,
                               double read_end_ps) const {
    double low_from = clear_end_ps + COUNTER_MARGIN_PS;
    double low_to = read_start_ps - COUNTER_CARRY_PS - COUNTER_MARGIN_PS;
    double high_from = clear_start_ps - COUNTER_CARRY_PS - COUNTER_MARGIN_PS;
    double high_to = read_end_ps + COUNTER_MARGIN_PS;
    auto least = [&](int k) { return count_between(tallies_[k].sure, low_from, low_to); };
    auto sure_most = [&](int k) { return count_between(tallies_[k].sure, high_from, high_to); };
    auto most = [&](int k) { return sure_most(k) + count_between(tallies_[k].maybe, high_from, high_to); };
    CountRange range;
    if (counter == SEQUENCE_DISCARDS) {
        // Every good event or completion frame decided is accepted, rejected or discarded, once
        range.low = least(SEQUENCED_DECIDED) - sure_most(FRAMES_ACCEPTED) - most(REJECTS_SENT);
        range.high = most(SEQUENCED_DECIDED) - least(FRAMES_ACCEPTED) - least(REJECTS_SENT);
    } else {
        range.low = least(counter);
        range.high = most(counter);

        // A retry request that names the next new frame is a go-back with nothing to resend
        if (counter == GO_BACKS) range.high += most(RETRIES_RECEIVED);
    }
    range.low = std::max(range.low, 0L);
    return range;
}

// The status words of a quiet link in a session, as the host last saw it
bool Host::link_status(int offset, double now, uint32_t* value, uint32_t* mask, std::string* why) const {
    // A link declared down shows no clock, no session and no open receiver, and keeps the last epoch. Whether a
    // stopped receive domain still shows alignment, and what the receiver expects next, the pins do not show.
    if (dropped_ && now - drop_start_ps_ > DOWN_PS + COUNTER_CARRY_PS + COUNTER_MARGIN_PS && offset == 0x10) {
        *value = 0x10u | uint32_t(epoch_) << 8;
        *mask = 0x3F1Eu;
        return true;
    }
    if (phase_ != UP || !window_.empty() || now - last_change_ps_ < COUNTER_CARRY_PS + COUNTER_MARGIN_PS) {
        *why = "the link was not quiet in a session";
        return false;
    }
    if (offset == 0x10) {
        // The bit offset of the alignment does not show at the pins
        *value = 0xFu | uint32_t(reject_toggle_) << 5 | uint32_t(epoch_) << 8 | uint32_t(base_sequence_) << 16;
        *mask = ~0xC0u;
    } else {
        *value = uint32_t(credits_) | uint32_t(last_freed_) << 16;
        *mask = ~0u;
    }
    return true;
}

}  // namespace tb
