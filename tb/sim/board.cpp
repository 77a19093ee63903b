// Board controller
#include "board.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>

namespace tb {

namespace {
constexpr uint8_t COMMAND_WRITE = 0x38;
constexpr uint8_t COMMAND_READ = 0xEB;
constexpr int TURNAROUND_CLOCKS = 8;
constexpr double READ_SETUP_PS = 10e3;
constexpr uint64_t NEVER = ~uint64_t(0);
}  // namespace

Board::Board(const Config& config)
    : config_(config), half_ps_(0.5e12 / config.qspi_clock_hz), releases_(PROBE_DOMAINS) {
    std::stable_sort(const_cast<Config&>(config).actions.begin(), const_cast<Config&>(config).actions.end(),
                     [](const RegisterAction& a, const RegisterAction& b) { return a.when < b.when; });
}

void Board::error(double now, const char* format, ...) {
    errors_++;
    char text[512];
    va_list arguments;
    va_start(arguments, format);
    vsnprintf(text, sizeof text, format, arguments);
    va_end(arguments);
    if (errors_ <= 25) printf("ERROR: %.3f us: board: %s\n", now * 1e-6, text);
}

void Board::begin_startup(double now) {
    phase_ = RegisterAction::STARTUP;
    ready_ps_ = now + config_.startup_wait_ps;
    next_pin_ps_ = uint64_t(ready_ps_);
}

void Board::begin_traffic(double traffic_start_ps) {
    phase_ = RegisterAction::TRAFFIC;
    traffic_start_ps_ = traffic_start_ps;
    if (!busy_ && next_action_ < config_.actions.size())
        next_pin_ps_ = uint64_t(std::max(ready_ps_, traffic_start_ps + config_.actions[next_action_].at_ps));
}

void Board::begin_end(double now) {
    phase_ = RegisterAction::END;
    if (!busy_) next_pin_ps_ = uint64_t(std::max(ready_ps_, now));
}

bool Board::eligible(const RegisterAction& action) const { return action.when <= phase_; }

bool Board::startup_done() const {
    return !busy_ && (next_action_ >= config_.actions.size() || config_.actions[next_action_].when != RegisterAction::STARTUP);
}

bool Board::end_done() const { return !busy_ && next_action_ >= config_.actions.size(); }

size_t Board::pending_before_end() const {
    size_t count = 0;
    for (size_t i = next_action_; i < config_.actions.size(); i++)
        if (config_.actions[i].when != RegisterAction::END) count++;
    return count;
}

// Lay out the pin steps of one transfer, SPI mode 0, changes on falling edges
void Board::build_transfer(const RegisterAction& action) {
    steps_.clear();
    step_ = 0;
    bool read = action.kind == RegisterAction::READ;
    uint8_t command = read ? COMMAND_READ : COMMAND_WRITE;
    bool trigger = action.release_domain >= 0 || action.resend_host >= 0 || action.park_flow >= 0;
    bool trigger_select = trigger && action.release_domain == PROBE_MGMT;
    double h = half_ps_;

    // Select, then the command on io0
    Step select;
    select.cs_n = false;
    select.out = (command >> 7) & 1;
    select.drive = 0x1;
    select.hold = trigger_select;
    steps_.push_back(select);
    Step current = select;
    current.hold = false;
    auto clock = [&](bool sample_edge, int sample, bool hold, bool effect, unsigned next_out, unsigned next_drive) {
        Step rise = current;
        rise.delay_ps = h;
        rise.sck = true;
        rise.sample = sample_edge ? sample : -1;
        rise.hold = hold;
        rise.effect = effect;
        steps_.push_back(rise);
        Step fall = rise;
        fall.delay_ps = h;
        fall.sck = false;
        fall.sample = -1;
        fall.hold = false;
        fall.effect = false;
        fall.out = next_out;
        fall.drive = next_drive;
        steps_.push_back(fall);
        current = fall;
    };
    unsigned address = unsigned(action.address) & 0xFFFF;
    for (int bit = 7; bit >= 0; bit--) {
        if (bit > 0) clock(false, 0, false, false, (command >> (bit - 1)) & 1, 0x1);
        else clock(false, 0, false, false, (address >> 12) & 0xF, 0xF);
    }

    // Address, four lines
    for (int nibble = 3; nibble >= 0; nibble--) {
        bool last = nibble == 0;
        unsigned next_out = 0, next_drive = 0xF;
        if (!last) next_out = (address >> (4 * (nibble - 1))) & 0xF;
        else if (!read) next_out = (action.data >> 28) & 0xF;
        else next_drive = 0;
        clock(false, 0, last && read && trigger && !trigger_select, last && read, next_out, next_drive);
    }

    // Write data, or turnaround and read data
    if (!read) {
        for (int nibble = 7; nibble >= 0; nibble--) {
            bool last = nibble == 0;
            if (last && action.cut) break;
            unsigned next_out = last ? 0 : (action.data >> (4 * (nibble - 1))) & 0xF;
            clock(false, 0, last && trigger && !trigger_select, last, next_out, last ? 0 : 0xF);
        }
    } else {
        for (int i = 0; i < TURNAROUND_CLOCKS; i++) clock(false, 0, false, false, 0, 0);
        for (int nibble = 0; nibble < 8; nibble++) clock(true, nibble, false, false, 0, 0);
    }

    // Deselect
    Step deselect = current;
    deselect.delay_ps = h;
    deselect.cs_n = true;
    deselect.drive = 0;
    steps_.push_back(deselect);
}

// Find the time of the next step, or wait for the release that it is held for
void Board::schedule(double now) {
    if (step_ >= steps_.size()) {
        next_pin_ps_ = NEVER;
        return;
    }
    const Step& step = steps_[step_];
    const RegisterAction& action = config_.actions[next_action_];
    if (!step.hold) {
        next_pin_ps_ = uint64_t(now + step.delay_ps);
        return;
    }
    if (!holding_) hold_since_ps_ = now;
    holding_ = true;

    // Wait for a host to schedule its resend, polling every 20 ns
    if (action.resend_host >= 0) {
        double resend = resend_time ? resend_time(action.resend_host) : -1;
        double at = resend + action.release_offset_ps;
        if (resend > 0 && at >= last_step_ps_ + step.delay_ps && at >= now) {
            holding_ = false;
            next_pin_ps_ = uint64_t(at);
            printf("board: %s access released %.0f ns from host %d's resend at %.3f us\n", action.where.c_str(),
                   action.release_offset_ps * 1e-3, action.resend_host, resend * 1e-6);
        } else if (now - hold_since_ps_ > 50e6) {
            error(now, "%s: host %d scheduled no resend within 50 us", action.where.c_str(), action.resend_host);
            holding_ = false;
            next_pin_ps_ = uint64_t(std::max(now, last_step_ps_ + step.delay_ps));
        } else {
            next_pin_ps_ = uint64_t(now + 20e3);
        }
        return;
    }
    // Wait for an event of the flow to reach the parking FIFO, polling every 20 ns
    if (action.park_flow >= 0) {
        double parked = park_time ? park_time(action.park_flow, action_start_ps_) : -1;
        double at = parked + action.release_offset_ps;
        if (parked >= 0 && at >= last_step_ps_ + step.delay_ps && at >= now) {
            holding_ = false;
            next_pin_ps_ = uint64_t(at);
            printf("board: %s access released %.0f ns after an event of flow %d was parked at %.3f us\n",
                   action.where.c_str(), action.release_offset_ps * 1e-3, action.park_flow, parked * 1e-6);
        } else if (parked >= 0 && at < now) {
            error(now, "%s: flow %d was parked at %.3f us, too early for an access %.0f ns after it",
                  action.where.c_str(), action.park_flow, parked * 1e-6, action.release_offset_ps * 1e-3);
            holding_ = false;
            next_pin_ps_ = uint64_t(std::max(now, last_step_ps_ + step.delay_ps));
        } else if (now - hold_since_ps_ > action.within_ps) {
            error(now, "%s: no event of flow %d was parked within %.1f us", action.where.c_str(), action.park_flow,
                  action.within_ps * 1e-6);
            holding_ = false;
            next_pin_ps_ = uint64_t(std::max(now, last_step_ps_ + step.delay_ps));
        } else {
            next_pin_ps_ = uint64_t(now + 20e3);
        }
        return;
    }
    for (double release : releases_[action.release_domain]) {
        if (release < previous_start_ps_) continue;
        double at = release + action.release_offset_ps;
        double earliest = std::max(now, step_ == 0 ? 0 : last_step_ps_ + step.delay_ps);
        if (at < earliest) {
            error(now, "%s: %s reset ended at %.3f us, too early for an access %.0f ns after it", action.where.c_str(),
                  probe_domain_name(action.release_domain), release * 1e-6, action.release_offset_ps * 1e-3);
            at = earliest;
        }
        holding_ = false;
        next_pin_ps_ = uint64_t(at);
        printf("board: %s access held for the %s reset, released %.0f ns after it ends at %.3f us\n",
               action.where.c_str(), probe_domain_name(action.release_domain), action.release_offset_ps * 1e-3,
               release * 1e-6);
        return;
    }
    next_pin_ps_ = NEVER;
}

void Board::start_next(double now) {
    if (busy_ || next_action_ >= config_.actions.size()) {
        next_pin_ps_ = NEVER;
        return;
    }
    const RegisterAction& action = config_.actions[next_action_];
    if (!eligible(action)) {
        next_pin_ps_ = NEVER;
        return;
    }
    double start = ready_ps_;
    if (action.when == RegisterAction::TRAFFIC) start = std::max(start, traffic_start_ps_ + action.at_ps);
    if (now < start) {
        next_pin_ps_ = uint64_t(start);
        return;
    }
    busy_ = true;
    previous_start_ps_ = action_start_ps_;
    action_start_ps_ = now;
    if (action.kind == RegisterAction::BOARD_RESET || action.kind == RegisterAction::PAUSE) {
        bool reset = action.kind == RegisterAction::BOARD_RESET;
        printf("board: %.3f us: %s %s for %.3f us\n", now * 1e-6, action.where.c_str(),
               reset ? "board_reset_n low" : "pause", action.length_ps * 1e-6);
        if (reset && on_board_reset) on_board_reset(true, now);
        timed_ = true;
        next_pin_ps_ = uint64_t(now + action.length_ps);
        return;
    }
    if (action.kind == RegisterAction::WAIT_IRQ) {
        printf("board: %.3f us: %s waiting for irq_n\n", now * 1e-6, action.where.c_str());
        waiting_irq_ = true;
        irq_deadline_ps_ = now + action.within_ps;
        next_pin_ps_ = uint64_t(irq_deadline_ps_);
        if (!irq_n_) finish_action(now);
        return;
    }
    transfers_++;
    build_transfer(action);
    schedule(now);
    if (next_pin_ps_ != NEVER && double(next_pin_ps_) <= now) fire(uint64_t(now));
}

void Board::finish_action(double now) {
    const RegisterAction& action = config_.actions[next_action_];
    if (action.kind == RegisterAction::BOARD_RESET) {
        board_reset_done_ = true;
        printf("board: %.3f us: board_reset_n high\n", now * 1e-6);
        if (on_board_reset) on_board_reset(false, now);
    }

    // Read again 1 us later until the value comes, within the limit
    if (action.poll && action.kind == RegisterAction::READ && read_value_ != action.expect) {
        if (poll_start_ps_ < 0) poll_start_ps_ = action_start_ps_;
        polls_++;
        if (now - poll_start_ps_ <= action.within_ps) {
            busy_ = false;
            ready_ps_ = now + 1e6;
            next_pin_ps_ = uint64_t(ready_ps_);
            return;
        }
        error(now, "%s: 0x%03X read 0x%08X, not 0x%08X, for %.1f us", action.where.c_str(), action.address, read_value_,
              action.expect, action.within_ps * 1e-6);
    }
    if (action.poll && poll_start_ps_ >= 0)
        printf("board: %.3f us: 0x%03X answered after %ld reads in %.3f us\n", now * 1e-6, action.address, polls_ + 1,
               (now - poll_start_ps_) * 1e-6);
    poll_start_ps_ = -1;
    polls_ = 0;
    if (action.kind == RegisterAction::WAIT_IRQ) {
        waiting_irq_ = false;
        if (irq_n_) error(now, "%s: irq_n stayed high for %.1f us", action.where.c_str(), action.within_ps * 1e-6);
        else printf("board: %.3f us: irq_n is low\n", now * 1e-6);
    }
    if (action.kind == RegisterAction::READ) {
        printf("board: %.3f us: read 0x%03X = 0x%08X (%s)\n", now * 1e-6, action.address, read_value_,
               action.where.c_str());
        last_reads_[action.address] = read_value_;

        // Judge only the named bits, shifted down
        int width = action.field_high - action.field_low + 1;
        uint32_t value = uint32_t((uint64_t(read_value_) >> action.field_low) & ((uint64_t(1) << width) - 1));
        if (action.check) {
            reads_checked_++;
            if ((value & action.mask) != (action.expect & action.mask))
                error(now, "%s: read 0x%03X bits %d:%d gave 0x%08X, expected 0x%08X under mask 0x%08X",
                      action.where.c_str(), action.address, action.field_high, action.field_low, value, action.expect,
                      action.mask);
        }
        if (action.check_least) {
            reads_checked_++;
            if (value < action.least)
                error(now, "%s: read 0x%03X bits %d:%d gave %u, expected at least %u", action.where.c_str(),
                      action.address, action.field_high, action.field_low, value, action.least);
        }
        if (action.check_most) {
            reads_checked_++;
            if (value > action.most)
                error(now, "%s: read 0x%03X bits %d:%d gave %u, expected at most %u", action.where.c_str(),
                      action.address, action.field_high, action.field_low, value, action.most);
        }
        // Judge IMAGE_CHECK against the complement of the XOR of the last reads of the other three
        if (action.expect_named == "image_check") {
            reads_checked_++;
            if (!last_reads_.count(0x008) || !last_reads_.count(0x009) || !last_reads_.count(0x00A)) {
                error(now, "%s: image_check needs reads of 0x008, 0x009 and 0x00A before it", action.where.c_str());
            } else {
                uint32_t expected = ~(last_reads_[0x008] ^ last_reads_[0x009] ^ last_reads_[0x00A]);
                printf("board: image check expected 0x%08X, read 0x%08X\n", expected, value);
                if (value != expected)
                    error(now, "%s: read 0x%03X gave 0x%08X, the complement of the XOR of the image registers is 0x%08X",
                          action.where.c_str(), action.address, value, expected);
            }
        } else if (action.expect_named == "link") {
            // Judge counters after the run, and status words now against the host's view
            int offset = (action.address - LINK_BLOCK_BASE) & 0x1F;
            int link = (action.address - LINK_BLOCK_BASE) >> 5;
            uint32_t expected = 0, mask = ~0u;
            std::string why;
            if (board_reset_done_) {
                error(now, "%s: the hosts' view of the links ends at the board reset", action.where.c_str());
            } else if (action.address < LINK_BLOCK_BASE || action.address > LINK_BLOCK_END) {
                error(now, "%s: 0x%03X is not in a link counter block", action.where.c_str(), action.address);
            } else if (offset < 0x10) {
                LinkRead read;
                read.address = action.address;
                read.value = value;
                read.start_ps = action_start_ps_;
                read.end_ps = now;
                auto clear = link_clears_.find(action.address);
                if (clear != link_clears_.end()) {
                    read.clear_start_ps = clear->second.first;
                    read.clear_end_ps = clear->second.second;
                }
                read.where = action.where;
                link_reads_.push_back(read);
            } else if (offset > 0x11) {
                reads_checked_++;
                if (value != 0) error(now, "%s: unused word 0x%03X reads 0x%08X", action.where.c_str(), action.address, value);
            } else if (!link_status || !link_status(link, offset, now, &expected, &mask, &why)) {
                error(now, "%s: no expectation for the status of link %d: %s", action.where.c_str(), link, why.c_str());
            } else {
                reads_checked_++;
                printf("board: link %d status word %d expected 0x%08X under mask 0x%08X, read 0x%08X\n", link,
                       offset - 0x10, expected, mask, value);
                if ((value & mask) != (expected & mask))
                    error(now, "%s: link %d status word 0x%03X reads 0x%08X, expected 0x%08X under mask 0x%08X",
                          action.where.c_str(), link, action.address, value, expected, mask);
            }
        } else if (!action.expect_named.empty()) {
            reads_checked_++;
            uint32_t low = 0, high = 0;
            if (!expected_range || !expected_range(action.expect_named, &low, &high)) {
                error(now, "%s: no expectation named %s", action.where.c_str(), action.expect_named.c_str());
            } else {
                printf("board: %s count expected %u to %u, read %u\n", action.expect_named.c_str(), low, high,
                       value);
                if (value < low || value > high)
                    error(now, "%s: %s count reads %u, expected %u to %u", action.where.c_str(),
                          action.expect_named.c_str(), value, low, high);
            }
        }
    }
    busy_ = false;
    next_action_++;
    ready_ps_ = now + 2 * half_ps_;
    if (next_action_ < config_.actions.size() && config_.actions[next_action_].release_domain == PROBE_MGMT)
        ready_ps_ = now;
    next_pin_ps_ = uint64_t(ready_ps_);
}

void Board::fire(uint64_t now_ps) {
    double now = double(now_ps);
    if (!busy_) {
        start_next(now);
        return;
    }
    if (holding_) {
        schedule(now);
        return;
    }
    if (waiting_irq_) {
        if (now >= irq_deadline_ps_) finish_action(now);
        return;
    }
    if (timed_) {
        timed_ = false;
        finish_action(now);
        return;
    }
    const RegisterAction& action = config_.actions[next_action_];
    const Step& step = steps_[step_];

    // Sample read data just before the rising edge
    if (step.sample >= 0) {
        double setup = now - io_changed_ps_;
        least_setup_ps_ = std::min(least_setup_ps_, setup);
        if (setup < READ_SETUP_PS)
            error(now, "%s: read data changed %.1f ns before the sampling edge", action.where.c_str(), setup * 1e-3);
        read_value_ = (read_value_ << 4) | (io_ & 0xF);
        if (step.sample == 0) read_value_ = io_ & 0xF;
    }
    last_step_ps_ = now;
    sck_ = step.sck;
    cs_n_ = step.cs_n;
    out_ = step.out;
    drive_ = step.drive;
    if (step.effect && action.kind == RegisterAction::WRITE) {
        printf("board: %.3f us: write 0x%03X = 0x%08X (%s)\n", now * 1e-6, action.address, action.data,
               action.where.c_str());
        if (action.address == 0xFF0 && on_domain_reset) on_domain_reset(action.data & 0xFF, now);

        // Note when a link counter is cleared. The clear lands in the core once the bridge has carried the write.
        if (action.address >= LINK_BLOCK_BASE && action.address <= LINK_BLOCK_END
            && ((action.address - LINK_BLOCK_BASE) & 0x1F) < 0x10)
            link_clears_[action.address] = {now, now + 1e6};

        // A write held for a parked event must land while later events of the flow are still in the spill
        if (action.park_flow >= 0) {
            long held = spill_held ? spill_held(action.park_flow) : 0;
            printf("board: %ld events of flow %d still in the spill FIFO as the write takes effect\n", held,
                   action.park_flow);
            if (held <= 0)
                error(now, "%s: no event of flow %d was left in the spill FIFO, so the write did not fall between two",
                      action.where.c_str(), action.park_flow);
        }
    }
    if (action.cut && step_ + 1 == steps_.size())
        printf("board: %.3f us: write 0x%03X cut short before its last data clock (%s)\n", now * 1e-6, action.address,
               action.where.c_str());
    step_++;
    if (step_ >= steps_.size()) {
        finish_action(now);
        return;
    }
    schedule(now);
}

void Board::observe(double now, unsigned io, bool irq_n, bool device_drive, unsigned resets) {
    io &= 0xF;
    if (io != io_) {
        io_ = io;
        io_changed_ps_ = now;
    }
    if (device_drive && drive_ != 0 && contention_reports_++ == 0)
        error(now, "the device drives qspi_io while the board controller drives it");
    if (!device_drive) contention_reports_ = 0;
    irq_n_ = irq_n;
    if (waiting_irq_ && !irq_n) {
        finish_action(now);
        next_pin_ps_ = uint64_t(now) + 1;
    }

    // Note every reset release, and resume a transfer held for one
    unsigned falling = resets_ & ~resets;
    resets_ = resets;
    for (int domain = 0; domain < PROBE_DOMAINS; domain++) {
        if (!((falling >> domain) & 1)) continue;
        releases_[domain].push_back(now);
        if (holding_ && busy_ && config_.actions[next_action_].release_domain == domain) schedule(now);
    }
}

}  // namespace tb
