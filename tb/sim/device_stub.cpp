// Word-level device stand-in for testbench self-tests
#include "device_stub.h"

#include <cstdio>
#include <cstring>

namespace tb {

namespace {
constexpr int ALIGN_IDLES = 64;
constexpr size_t WINDOW = 15;
constexpr double RETRY_TIMEOUT_PS = 4e6;
constexpr double DOWN_PS = 100e6;
constexpr int GAP_IDLES = 12;
}  // namespace

DeviceStub& DeviceStub::instance() {
    static DeviceStub stub;
    return stub;
}

void DeviceStub::configure(const Config& config, double (*now)()) {
    config_ = &config;
    now_ = now;
    faults_done_.assign(config.stub_faults.size(), false);
}

bool DeviceStub::orphaned(int queue, double now) const {
    for (const Window& window : config_->stub_orphans)
        if (window.host == queue && now >= window.at_ps && now < window.at_ps + window.length_ps) return true;
    return false;
}

bool DeviceStub::fault_due(const char* kind, double now, bool possible) {
    for (size_t i = 0; i < config_->stub_faults.size(); i++) {
        if (faults_done_[i] || config_->stub_faults[i].kind != kind || now < config_->stub_faults[i].at_ps) continue;
        if (!possible) return false;
        faults_done_[i] = true;
        printf("stub: injecting fault '%s' at %.3f us\n", kind, now * 1e-6);
        return true;
    }
    return false;
}

// Align on the idle nibble at one of four offsets, then cut 12-bit words
void DeviceStub::rx_nibbles(int link, unsigned nibbles) {
    double now = now_();
    Link& state = links_[link];
    state.last_rx_ps = now;
    for (int lane = 0; lane < 3; lane++)
        state.history[lane] = ((state.history[lane] << 4) | ((nibbles >> (4 * lane)) & 0xF)) & 0xFF;
    if (state.offset < 0) {
        for (int offset = 0; offset < 4; offset++) {
            bool idle = true;
            for (int lane = 0; lane < 3; lane++) idle = idle && ((state.history[lane] >> (4 - offset)) & 0xF) == 0xC;
            state.idle_run[offset] = idle ? state.idle_run[offset] + 1 : 0;
            if (state.idle_run[offset] >= ALIGN_IDLES) {
                state.offset = offset;
                state.words.clear();
                state.bad_run = 0;
                break;
            }
        }
        return;
    }
    uint16_t word = 0;
    for (int lane = 2; lane >= 0; lane--) word = uint16_t((word << 4) | ((state.history[lane] >> (4 - state.offset)) & 0xF));
    if (state.words.empty()) {
        state.length = inbound_length(word);
        if (state.length == 0) return;
    }
    state.words.push_back(word);
    if (int(state.words.size()) < state.length) return;
    std::vector<uint16_t> words;
    words.swap(state.words);
    rx_frame(link, words, now);
}

void DeviceStub::rx_frame(int link, const std::vector<uint16_t>& words, double now) {
    Link& state = links_[link];
    Bits frame = from_words(words, 12);
    FrameType type = inbound_type(words[0]);
    if (!check_code_good(frame)) {
        if (++state.bad_run >= 16) {
            state.offset = -1;
            for (int& run : state.idle_run) run = 0;
        }
        if (type != CONTROL && state.in_session && !state.rejecting
            && (!state.retry_blocked || now - state.retry_ps > RETRY_TIMEOUT_PS)) {
            state.retry_due = true;
            state.retry_blocked = true;
            state.retry_ps = now;
        }
        return;
    }
    state.bad_run = 0;
    if (type == CONTROL) {
        int kind = int(frame.get(32, 30));
        int value = int(frame.get(29, 26));
        if (kind == IN_INIT_REQUEST) {
            if (state.in_session) end_session(link, now);
            state.init_due = true;
        } else if (state.in_session && kind == IN_ACK) {
            out_advance(state, value, now);
        } else if (state.in_session && kind == IN_RETRY) {
            out_advance(state, value, now);
            state.next_out = 0;
            state.last_progress_ps = now;
            state.gap_owed = true;
        }
        return;
    }
    if (!state.in_session) return;
    int sequence = int(type == EVENT ? frame.get(139, 136) : frame.get(30, 27));
    bool toggle = type == EVENT ? frame.get(140, 140) != 0 : frame.get(13, 13) != 0;

    // answer the rejected frame sent again with the old toggle by the same reject
    if (sequence == state.expected_in && toggle != state.toggle) {
        state.reject_due = true;
        state.reject_sequence = sequence;
        state.reject_toggle = toggle;
        return;
    }
    if (sequence != state.expected_in) {
        if (!state.rejecting && (!state.retry_blocked || now - state.retry_ps > RETRY_TIMEOUT_PS)) {
            state.retry_due = true;
            state.retry_blocked = true;
            state.retry_ps = now;
        }
        return;
    }
    state.rejecting = false;
    if (type == EVENT) accept_event(link, frame, now);
    else accept_completion(link, frame, now);
}

void DeviceStub::accept_event(int link, const Bits& frame, double now) {
    Link& state = links_[link];
    Descriptor descriptor = descriptor_of(frame);
    int flow_number = int(descriptor.low & 0x1FFF);
    int queue = int((descriptor.low >> 16) & 63);
    if (orphaned(queue, now)) {
        state.rejecting = true;
        state.reject_due = true;
        state.reject_sequence = state.expected_in;
        state.reject_toggle = state.toggle;
        state.toggle = !state.toggle;
        return;
    }
    state.expected_in = (state.expected_in + 1) & 15;
    state.retry_blocked = false;
    state.freed = (state.freed + 1) & 511;
    if (!state.ack_due) {
        state.ack_due = true;
        state.ack_due_ps = now + 0.3e6;
    }
    if (fault_due("lose", now)) return;
    Flow& flow = flows_[flow_number];
    flow.pending.push_back({descriptor, flow_number});
    if (flow.owner < 0 && !flow.ready) {
        flow.ready = true;
        ready_.push_back(flow_number);
    }
}

void DeviceStub::accept_completion(int link, const Bits& frame, double now) {
    Link& state = links_[link];
    state.expected_in = (state.expected_in + 1) & 15;
    state.retry_blocked = false;
    if (!state.ack_due) {
        state.ack_due = true;
        state.ack_due_ps = now + 0.3e6;
    }
    int core_index = link * CORES_PER_HOST + int(frame.get(32, 31));
    int tag = int(frame.get(26, 14));
    Record& record = cores_[core_index].records[(tag >> 4) & 7];
    if ((tag >> 7) != state.epoch || !record.used || record.generation != (tag & 15)) {
        stale_++;
        return;
    }
    Flow& flow = flows_[record.flow];
    flow.owner = -1;
    if (!flow.pending.empty() && !flow.ready) {
        flow.ready = true;
        ready_.push_back(record.flow);
    }
    record.used = false;
    record.generation = (record.generation + 1) & 15;
    record.events.clear();
}

// Return every burst of the link's cores to the head of its flow
void DeviceStub::end_session(int link, double now) {
    Link& state = links_[link];
    state.in_session = false;
    for (int c = 0; c < CORES_PER_HOST; c++) {
        Core& core = cores_[link * CORES_PER_HOST + c];
        core.slot.clear();
        for (Record& record : core.records) {
            if (!record.used) continue;
            Flow& flow = flows_[record.flow];
            flow.pending.insert(flow.pending.begin(), record.events.begin(), record.events.end());
            returned_ += long(record.events.size());
            flow.owner = -1;
            if (!flow.ready) {
                flow.ready = true;
                ready_.push_back(record.flow);
            }
            record.used = false;
            record.generation = (record.generation + 1) & 15;
            record.events.clear();
        }
    }
    state.base_out = (state.base_out + int(state.sent_high)) & 15;
    state.retry_buffer.clear();
    state.next_out = 0;
    state.sent_high = 0;
    state.rejecting = false;
    state.epoch = (state.epoch + 1) & 63;
    printf("stub: link %d session ended at %.3f us\n", link, now * 1e-6);
}

void DeviceStub::out_advance(Link& state, int sequence, double now) {
    size_t accepted = size_t((sequence - state.base_out) & 15);
    if (accepted > state.sent_high) return;
    for (size_t i = 0; i < accepted; i++) state.retry_buffer.pop_front();
    state.base_out = sequence & 15;
    state.next_out = state.next_out > accepted ? state.next_out - accepted : 0;
    state.sent_high -= accepted;
    if (accepted > 0) state.last_progress_ps = now;
}

// Fill empty core slots from the ready flows, one burst at a time
void DeviceStub::dispatch(int link, double now) {
    for (int c = 0; c < CORES_PER_HOST; c++) {
        Core& core = cores_[link * CORES_PER_HOST + c];
        if (!core.slot.empty()) continue;
        int free_record = -1;
        for (int r = 0; r < 8 && free_record < 0; r++)
            if (!core.records[r].used) free_record = r;
        if (free_record < 0) continue;

        // Give a flow bound in the last 200 ns to a second core when the fault is armed
        int flow_number = -1;
        int bound = -1;
        for (auto& entry : flows_)
            if (entry.second.owner >= 0 && !entry.second.pending.empty() && now - entry.second.bound_ps < 200e3)
                bound = entry.first;
        if (fault_due("exclusive", now, bound >= 0)) flow_number = bound;
        while (flow_number < 0 && !ready_.empty()) {
            int candidate = ready_.front();
            ready_.pop_front();
            Flow& flow = flows_[candidate];
            if (!flow.ready) continue;
            flow.ready = false;
            if (!flow.pending.empty()) flow_number = candidate;
        }
        if (flow_number < 0) return;

        Flow& flow = flows_[flow_number];
        Record& record = core.records[free_record];
        size_t count = flow.pending.size() < 8 ? flow.pending.size() : 8;
        record.used = true;
        record.flow = flow_number;
        record.events.assign(flow.pending.begin(), flow.pending.begin() + long(count));
        flow.pending.erase(flow.pending.begin(), flow.pending.begin() + long(count));
        flow.owner = link * CORES_PER_HOST + c;
        flow.bound_ps = now;

        std::vector<Event> sent = record.events;
        if (fault_due("duplicate", now, sent.size() < 8)) sent.insert(sent.begin(), sent.front());
        if (fault_due("reorder", now, sent.size() >= 2)) std::swap(sent[0], sent[1]);
        int tag = (links_[link].epoch << 7) | (free_record << 4) | record.generation;
        core.slot.push_back({true, c, int(sent.size()), tag, Descriptor()});
        for (const Event& event : sent) core.slot.push_back({false, c, 0, 0, event.descriptor});
    }
}

// One outbound word per link clock: link init, control, resends, then new frames
uint16_t DeviceStub::tx_word(int link) {
    double now = now_();
    Link& state = links_[link];
    if (state.tx_position < state.tx_words.size()) return state.tx_words[state.tx_position++];
    uint16_t word = next_word(link, now);
    state.quiet = word == OUTBOUND_IDLE ? state.quiet + 1 : 0;
    return word;
}

uint16_t DeviceStub::next_word(int link, double now) {
    Link& state = links_[link];

    // Declare the link down after 100 us without clock or alignment
    if (state.offset >= 0) state.unaligned_since_ps = now;
    if (state.in_session && (now - state.last_rx_ps > DOWN_PS || now - state.unaligned_since_ps > DOWN_PS)) {
        end_session(link, now);
        state.offset = -1;
        for (int& run : state.idle_run) run = 0;
    }

    Bits frame;
    if (state.init_due && state.offset >= 0) {
        state.init_due = false;
        state.in_session = true;
        state.expected_in &= 15;
        state.freed = 0;
        state.last_progress_ps = now;
        state.last_ack_ps = now;
        state.retry_blocked = false;
        state.rejecting = false;
        state.toggle = false;
        state.gap_owed = false;
        frame = outbound_link_init(state.expected_in, state.base_out, 256, state.epoch);
        printf("stub: link %d session started at %.3f us, epoch %d\n", link, now * 1e-6, state.epoch);
    } else if (!state.in_session) {
        return OUTBOUND_IDLE;
    } else if (state.reject_due) {
        state.reject_due = false;
        frame = outbound_control(OUT_REJECT, state.reject_sequence, 0, state.reject_toggle);
    } else if (state.retry_due) {
        state.retry_due = false;
        frame = outbound_control(OUT_RETRY, state.expected_in, 0);
    } else if ((state.ack_due && now >= state.ack_due_ps) || now - state.last_ack_ps > 1.5e6) {
        state.ack_due = false;
        state.last_ack_ps = now;
        frame = outbound_control(OUT_ACK, state.expected_in, state.freed);
    } else {
        if (!state.retry_buffer.empty() && state.next_out > 0 && now - state.last_progress_ps > RETRY_TIMEOUT_PS) {
            state.next_out = 0;
            state.last_progress_ps = now;
            state.gap_owed = true;
        }
        dispatch(link, now);
        if (state.next_out == state.retry_buffer.size() && state.retry_buffer.size() < WINDOW) {
            for (int i = 0; i < CORES_PER_HOST; i++) {
                Core& core = cores_[link * CORES_PER_HOST + (state.next_core + i) % CORES_PER_HOST];
                if (core.slot.empty()) continue;
                OutFrame out = core.slot.front();
                core.slot.pop_front();
                int sequence = (state.base_out + int(state.retry_buffer.size())) & 15;
                state.retry_buffer.push_back(out.header ? outbound_header(out.core, sequence, out.count, out.tag)
                                                        : outbound_event(out.core, sequence, out.descriptor));
                state.next_core = (state.next_core + i + 1) % CORES_PER_HOST;
                break;
            }
        }
        if (state.next_out >= state.retry_buffer.size()) return OUTBOUND_IDLE;

        // Put twelve idle words in front of the first frame after a go-back, resent or new
        if (state.gap_owed && state.quiet < GAP_IDLES) return OUTBOUND_IDLE;
        state.gap_owed = false;
        if (state.next_out == 0) state.last_progress_ps = now;
        frame = state.retry_buffer[state.next_out++];
        if (state.next_out > state.sent_high) state.sent_high = state.next_out;
    }
    state.tx_words = to_words(frame, 16);
    state.tx_position = 0;
    return state.tx_words[state.tx_position++];
}

unsigned DeviceStub::status() const {
    unsigned bits = 0;
    for (int link = 0; link < HOSTS; link++)
        if (links_[link].in_session) bits |= 1u << link;
    return bits;
}

}  // namespace tb

// Called from the stand-in top level
extern "C" void stub_rx_nibbles(int link, int nibbles) {
    tb::DeviceStub::instance().rx_nibbles(link, unsigned(nibbles));
}

extern "C" int stub_tx_word(int link) { return tb::DeviceStub::instance().tx_word(link); }

extern "C" int stub_status() { return int(tb::DeviceStub::instance().status()); }
