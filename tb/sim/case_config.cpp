// Case file settings
#include "case_config.h"

#include <fstream>
#include <sstream>
#include <stdexcept>

namespace tb {

namespace {

struct Line {
    std::string file;
    int number = 0;
    std::vector<std::string> words;
    size_t next = 0;

    [[noreturn]] void fail(const std::string& message) const {
        throw std::runtime_error(file + ":" + std::to_string(number) + ": " + message);
    }
    bool more() const { return next < words.size(); }
    std::string word() {
        if (!more()) fail("missing value");
        return words[next++];
    }
    bool take(const std::string& keyword) {
        if (more() && words[next] == keyword) {
            next++;
            return true;
        }
        return false;
    }
    void done() const {
        if (more()) fail("unexpected '" + words[next] + "'");
    }

    double number_value(const std::string& text, const std::string& what) const {
        try {
            size_t used = 0;
            double value = std::stod(text, &used);
            if (used != text.size()) fail("bad " + what + " '" + text + "'");
            return value;
        } catch (const std::logic_error&) {
            fail("bad " + what + " '" + text + "'");
        }
    }

    // Times carry a unit: ps, ns, us or ms
    double time() {
        std::string text = word();
        static const struct { const char* suffix; double scale; } units[] = {
            {"ps", 1}, {"ns", 1e3}, {"us", 1e6}, {"ms", 1e9}};
        for (const auto& unit : units) {
            std::string suffix = unit.suffix;
            if (text.size() > suffix.size() && text.compare(text.size() - suffix.size(), suffix.size(), suffix) == 0)
                return number_value(text.substr(0, text.size() - suffix.size()), "time") * unit.scale;
        }
        fail("time '" + text + "' needs a unit (ps, ns, us, ms)");
    }

    // Rates may carry k or M
    double rate() {
        std::string text = word();
        double scale = 1;
        if (!text.empty() && (text.back() == 'k' || text.back() == 'M')) {
            scale = text.back() == 'k' ? 1e3 : 1e6;
            text.pop_back();
        }
        return number_value(text, "rate") * scale;
    }

    double real() { return number_value(word(), "number"); }

    long integer() {
        std::string text = word();
        double value = number_value(text, "integer");
        if (value != double(long(value))) fail("'" + text + "' is not an integer");
        return long(value);
    }
};

// One list item, a number or a range such as 0-7
std::vector<int> parse_items(Line& line, const std::string& text, int limit) {
    std::vector<int> values;
    size_t dash = text.find('-');
    long first = 0, last = 0;
    try {
        if (dash == std::string::npos) {
            first = last = std::stol(text);
        } else {
            first = std::stol(text.substr(0, dash));
            last = std::stol(text.substr(dash + 1));
        }
    } catch (const std::logic_error&) {
        line.fail("bad list item '" + text + "'");
    }
    if (first < 0 || last >= limit || first > last) line.fail("list item '" + text + "' out of range");
    for (long value = first; value <= last; value++) values.push_back(int(value));
    return values;
}

std::vector<int> parse_list(Line& line, int limit) {
    std::vector<int> values;
    while (line.more()) {
        std::vector<int> items = parse_items(line, line.word(), limit);
        values.insert(values.end(), items.begin(), items.end());
    }
    return values;
}

// Register addresses and data are numbers in C notation
uint32_t parse_value(Line& line, uint64_t limit, const char* what) {
    std::string text = line.word();
    try {
        size_t used = 0;
        unsigned long long value = std::stoull(text, &used, 0);
        if (used != text.size() || value > limit) line.fail(std::string("bad ") + what + " '" + text + "'");
        return uint32_t(value);
    } catch (const std::logic_error&) {
        line.fail(std::string("bad ") + what + " '" + text + "'");
    }
}

// Reset register bits: rx0 to rx3, link, core, sram, mgmt
int reset_bit(Line& line, const std::string& name) {
    static const char* names[] = {"rx0", "rx1", "rx2", "rx3", "link", "core", "sram", "mgmt"};
    for (int bit = 0; bit < 8; bit++)
        if (name == names[bit]) return bit;
    line.fail("unknown domain '" + name + "' (rx0 to rx3, link, core, sram, mgmt)");
}

int probe_domain(Line& line, const std::string& name) {
    for (int domain = 0; domain < PROBE_DOMAINS; domain++)
        if (name == probe_domain_name(domain)) return domain;
    if (name == "link") return PROBE_LINK_LEFT;
    line.fail("unknown domain '" + name + "'");
}

// Take the common tail of a register action: at WHEN, then options
void parse_action_tail(Line& line, RegisterAction& action) {
    if (!line.take("at")) line.fail("expected 'at'");
    if (line.take("startup")) {
        action.when = RegisterAction::STARTUP;
    } else if (line.take("end")) {
        action.when = RegisterAction::END;
    } else {
        action.at_ps = line.time();
    }
    while (line.more()) {
        if (line.take("expect")) {
            if (action.kind != RegisterAction::READ) line.fail("only a read can expect a value");
            if (!line.more()) line.fail("missing value");
            std::string text = line.words[line.next];
            if (text == "discarded" || text == "stale" || text == "parking" || text == "parked" || text == "spilled"
                || text == "refilled" || text == "image_check" || text == "link") {
                action.expect_named = line.word();
            } else {
                action.check = true;
                action.expect = parse_value(line, 0xFFFFFFFFull, "value");
            }
        } else if (line.take("min")) {
            if (action.kind != RegisterAction::READ) line.fail("only a read can expect a value");
            action.check_least = true;
            action.least = parse_value(line, 0xFFFFFFFFull, "value");
        } else if (line.take("max")) {
            if (action.kind != RegisterAction::READ) line.fail("only a read can expect a value");
            action.check_most = true;
            action.most = parse_value(line, 0xFFFFFFFFull, "value");
        } else if (line.take("mask")) {
            action.mask = parse_value(line, 0xFFFFFFFFull, "mask");
        } else if (line.take("on_release")) {
            action.release_domain = probe_domain(line, line.word());
            if (line.take("offset")) action.release_offset_ps = line.time();
        } else if (line.take("on_resend")) {
            action.resend_host = int(line.integer());
            if (action.resend_host < 0 || action.resend_host >= HOSTS) line.fail("host out of range");
            if (line.take("offset")) action.release_offset_ps = line.time();
        } else if (line.take("on_parked")) {
            action.park_flow = int(line.integer());
            if (action.park_flow < 0 || action.park_flow > 8191) line.fail("flow out of range");
            if (line.take("offset")) action.release_offset_ps = line.time();
        } else if (line.take("bits")) {
            if (action.kind != RegisterAction::READ) line.fail("only a read can be judged on some bits");
            std::string text = line.word();
            size_t colon = text.find(':');
            if (colon == std::string::npos) line.fail("bits needs HIGH:LOW");
            action.field_high = int(line.number_value(text.substr(0, colon), "bit"));
            action.field_low = int(line.number_value(text.substr(colon + 1), "bit"));
            if (action.field_low < 0 || action.field_high > 31 || action.field_low > action.field_high)
                line.fail("bits out of range");
        } else if (line.take("cut")) {
            if (action.kind != RegisterAction::WRITE) line.fail("only a write can be cut short");
            action.cut = true;
        } else if (line.take("within")) {
            action.within_ps = line.time();
        } else if (line.take("until")) {
            if (action.kind != RegisterAction::READ) line.fail("only a read can wait for a value");
            action.poll = true;
            action.check = true;
            action.expect = parse_value(line, 0xFFFFFFFFull, "value");
        } else {
            line.fail("unexpected '" + line.words[line.next] + "'");
        }
    }
}

void parse_host(Config& config, Line& line) {
    std::string which = line.word();
    std::vector<int> hosts;
    if (which == "all") {
        for (int h = 0; h < HOSTS; h++) hosts.push_back(h);
    } else {
        long h = line.number_value(which, "host");
        if (h < 0 || h >= HOSTS) line.fail("host must be 0 to 3 or all");
        hosts.push_back(int(h));
    }
    std::string key = line.word();
    size_t resume = line.next;
    for (int h : hosts) {
        line.next = resume;
        HostSettings& host = config.hosts[h];
        if (key == "rate") {
            double rate = line.rate();
            if (line.take("after")) {
                host.rate_changes.push_back({line.time(), rate});
                host.active = true;
            } else {
                host.rate = rate;
                host.active = host.rate > 0 || !host.rate_changes.empty();
            }
        } else if (key == "off") {
            host.active = false;
            host.rate = 0;
        } else if (key == "pattern") {
            host.pattern = line.word();
            if (host.pattern == "groups") {
                host.group_size = int(line.integer());
                host.group_gap_ps = line.time();
                if (host.group_size < 1) line.fail("group size must be at least 1");
            } else if (host.pattern != "poisson" && host.pattern != "periodic") {
                line.fail("pattern must be poisson, periodic or groups");
            }
        } else if (key == "flows") {
            host.flows = int(line.integer());
            if (host.flows < 1 || host.flows > 2048) line.fail("flows must be 1 to 2048");
            host.cold_flows = 0;
            host.cold_share = 0;
            while (line.more()) {
                if (line.take("skew")) {
                    host.skew = line.real();
                } else if (line.take("base")) {
                    host.flow_base = int(line.integer());
                } else if (line.take("cold")) {
                    host.cold_flows = int(line.integer());
                    host.cold_share = line.real();
                    if (host.cold_share < 0 || host.cold_share > 1) line.fail("cold share must be 0 to 1");
                } else {
                    line.fail("expected skew, base or cold");
                }
            }
        } else if (key == "queues") {
            host.queues.clear();
            host.cold_queues.clear();
            std::vector<int>* list = &host.queues;
            while (line.more()) {
                if (line.take("cold")) {
                    list = &host.cold_queues;
                    continue;
                }
                std::vector<int> items = parse_items(line, line.word(), 64);
                list->insert(list->end(), items.begin(), items.end());
            }
            if (host.queues.empty()) line.fail("host queues needs at least one queue");
        } else if (key == "late_completions") {
            host.late_completions = true;
        } else if (key == "init_pair") {
            host.init_pair_ps = line.time();
            if (host.init_pair_ps <= 0 || host.init_pair_ps >= 2e6) line.fail("init_pair must be above 0 and below 2 us");
        } else if (key == "acknowledge") {
            host.ack_delay_ps = line.time();
            host.ack_spacing_ps = 0.4e6;
            if (line.take("spacing")) host.ack_spacing_ps = line.time();
            if (host.ack_delay_ps <= 0 || host.ack_delay_ps > 0.5e6 || host.ack_spacing_ps < 0.4e6
                || host.ack_spacing_ps > 1.5e6)
                line.fail("acknowledge needs a delay above 0 and at most 0.5 us, and a spacing of 0.4 to 1.5 us");
        } else if (key == "lose_rejects") {
            host.lose_rejects = int(line.integer());
            if (host.lose_rejects < 1) line.fail("lose_rejects needs at least 1");
        } else if (key == "bad_frames") {
            BadFrames bad;
            bad.count = int(line.integer());
            if (bad.count < 1) line.fail("bad_frames needs at least 1");
            bad.type = line.take("type");
            if (!line.take("at")) line.fail("expected 'at'");
            bad.at_ps = line.time();
            host.bad_frames.push_back(bad);
        } else if (key == "flip") {
            TypeFlip flip;
            if (line.take("out")) flip.outbound = true;
            else if (!line.take("in")) line.fail("expected 'in' or 'out'");
            flip.frame = line.word();
            static const struct { const char* name; int in_bits; int out_bits; } frames[] = {
                {"idle", 12, 16}, {"event", 144, 144}, {"completion", 36, 0}, {"control", 36, 32},
                {"header", 0, 32}, {"link_init", 0, 64}};
            int width = 0;
            for (const auto& frame : frames)
                if (flip.frame == frame.name) width = flip.outbound ? frame.out_bits : frame.in_bits;
            if (width == 0) line.fail("no " + flip.frame + (flip.outbound ? " outbound" : " inbound"));
            flip.bit = int(line.integer());
            if (flip.bit < 0 || flip.bit >= width) line.fail("bit out of range");
            if (!line.take("at")) line.fail("expected 'at'");
            flip.at_ps = line.take("startup") ? -1 : line.time();
            host.type_flips.push_back(flip);
        } else if (key == "start_after") {
            host.start_after = line.word();
            if (host.start_after != "ready" && host.start_after != "startup") line.fail("start_after takes ready or startup");
            if (line.take("idles")) {
                host.start_idles = int(line.integer());
                if (host.start_idles < 1 || host.start_idles > 1000) line.fail("idles must be 1 to 1000");
            }
        } else if (key == "ppm") {
            host.ppm = line.real();
            if (line.more()) {
                host.ppm_swing = line.real();
                host.swing_period_ps = line.time();
            }
        } else {
            line.fail("unknown host setting '" + key + "'");
        }
        line.done();
    }
}

Window parse_window(Line& line, int limit, const char* what) {
    Window window;
    window.host = int(line.integer());
    if (window.host < 0 || window.host >= limit) line.fail(std::string(what) + " out of range");
    if (!line.take("at")) line.fail("expected 'at'");
    window.at_ps = line.time();
    if (!line.take("for")) line.fail("expected 'for'");
    window.length_ps = line.time();
    line.done();
    return window;
}

// Queues as one word: numbers and ranges joined by commas, such as 0,8-15
std::vector<int> parse_queue_word(Line& line) {
    std::vector<int> queues;
    std::string text = line.word();
    size_t start = 0;
    while (start <= text.size()) {
        size_t comma = text.find(',', start);
        std::string item = text.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
        std::vector<int> values = parse_items(line, item, 64);
        queues.insert(queues.end(), values.begin(), values.end());
        if (comma == std::string::npos) break;
        start = comma + 1;
    }
    return queues;
}

// expect queue_rate QUEUES RATE within P% | max RATE, queue_share QUEUES S, queue_burst Q min N [max N] within T,
// each ending with from T to T
QueueCheck parse_queue_check(Line& line, const std::string& what) {
    QueueCheck check;
    check.where = line.file + ":" + std::to_string(line.number);
    check.queue_text = line.more() ? line.words[line.next] : "";
    check.queues = parse_queue_word(line);
    if (what == "queue_rate") {
        if (line.take("max")) {
            check.kind = QueueCheck::MOST;
            check.rate = line.rate();
        } else {
            check.kind = QueueCheck::NEAR;
            check.rate = line.rate();
            if (!line.take("within")) line.fail("expected 'within' or 'max'");
            std::string text = line.word();
            if (text.empty() || text.back() != '%') line.fail("tolerance needs a % sign");
            check.tolerance = line.number_value(text.substr(0, text.size() - 1), "tolerance") / 100;
            if (check.rate <= 0 || check.tolerance <= 0) line.fail("rate and tolerance must be above 0");
        }
    } else if (what == "queue_share") {
        check.kind = QueueCheck::SHARE;
        check.share = line.real();
        if (check.share <= 0) line.fail("share must be above 0");
    } else {
        check.kind = QueueCheck::BURST;
        if (check.queues.size() != 1) line.fail("queue_burst takes one queue");
        while (line.more() && !(line.words[line.next] == "within")) {
            if (line.take("min")) check.burst_min = line.integer();
            else if (line.take("max")) check.burst_max = line.integer();
            else line.fail("expected min, max or within");
        }
        if (check.burst_min < 0 && check.burst_max < 0) line.fail("queue_burst needs min or max");
        if (!line.take("within")) line.fail("expected 'within'");
        check.length_ps = line.time();
    }
    if (!line.take("from")) line.fail("expected 'from'");
    check.from_ps = line.time();
    if (!line.take("to")) line.fail("expected 'to'");
    check.to_ps = line.time();
    if (check.to_ps <= check.from_ps) line.fail("window ends before it starts");
    return check;
}

}  // namespace

const char* probe_domain_name(int domain) {
    static const char* names[PROBE_DOMAINS] = {"rx0", "rx1", "rx2", "rx3", "link_left", "link_right",
                                               "core", "sram", "mgmt"};
    return domain >= 0 && domain < PROBE_DOMAINS ? names[domain] : "none";
}

Config load_case(const std::string& path) {
    std::ifstream input(path);
    if (!input) throw std::runtime_error("cannot open case file " + path);
    Config config;
    config.path = path;
    std::string text;
    int number = 0;
    while (std::getline(input, text)) {
        number++;
        size_t hash = text.find('#');
        std::string comment = hash == std::string::npos ? "" : text.substr(hash + 1);
        if (hash != std::string::npos) text = text.substr(0, hash);
        Line line;
        line.file = path;
        line.number = number;
        std::istringstream stream(text);
        for (std::string word; stream >> word;) line.words.push_back(word);
        if (line.words.empty()) continue;
        std::string key = line.word();
        if (key == "name") {
            config.name = line.word();
        } else if (key == "describe") {
            std::string rest;
            while (line.more()) rest += (rest.empty() ? "" : " ") + line.word();
            config.description += (config.description.empty() ? "" : " ") + rest;
        } else if (key == "seed") {
            config.seed = uint64_t(line.integer());
        } else if (key == "run") {
            config.run_ps = line.time();
        } else if (key == "drain") {
            config.drain_ps = line.time();
        } else if (key == "reset") {
            config.reset_ps = line.time();
        } else if (key == "startup") {
            config.start_limit_ps = line.time();
        } else if (key == "host") {
            parse_host(config, line);
        } else if (key == "queues") {
            config.queues = parse_list(line, 64);
            if (config.queues.empty()) line.fail("queues needs at least one queue");
        } else if (key == "hold") {
            Hold hold;
            hold.kind = line.word();
            if (hold.kind == "fixed" || hold.kind == "exp") {
                hold.first_ps = line.time();
            } else if (hold.kind == "uniform") {
                hold.first_ps = line.time();
                hold.second_ps = line.time();
                if (hold.second_ps < hold.first_ps) line.fail("uniform bounds reversed");
            } else {
                line.fail("hold must be fixed, uniform or exp");
            }
            if (line.take("after")) config.hold_changes.push_back({line.time(), hold});
            else config.hold = hold;
        } else if (key == "frame_error") {
            while (line.more()) {
                if (line.take("in")) config.frame_error_in = line.real();
                else if (line.take("out")) config.frame_error_out = line.real();
                else if (line.take("type")) config.frame_error_type = true;
                else line.fail("expected in, out or type");
            }
        } else if (key == "stall") {
            config.stalls.push_back(parse_window(line, HOSTS, "host"));
            continue;
        } else if (key == "drop") {
            config.drops.push_back(parse_window(line, HOSTS, "host"));
            continue;
        } else if (key == "spoil_go_back") {
            Window spoil;
            spoil.host = int(line.integer());
            if (spoil.host < 0 || spoil.host >= HOSTS) line.fail("host out of range");
            if (!line.take("at")) line.fail("expected 'at'");
            spoil.at_ps = line.time();
            config.go_back_spoils.push_back(spoil);
        } else if (key == "mute_acks") {
            config.ack_mutes.push_back(parse_window(line, HOSTS, "host"));
            continue;
        } else if (key == "expect") {
            std::string what = line.word();
            if (what == "delivered_min") config.expect.delivered_min = line.integer();
            else if (what == "latency_max") {
                LatencyLimit limit;
                limit.max_ps = line.time();
                if (line.take("host")) {
                    limit.host = int(line.integer());
                    if (limit.host < 0 || limit.host >= HOSTS) line.fail("host out of range");
                    if (line.take("core")) {
                        limit.core = int(line.integer());
                        if (limit.core < 0 || limit.core >= CORES_PER_HOST) line.fail("core out of range");
                    }
                }
                config.expect.latency_limits.push_back(limit);
            }
            else if (what == "ingress_full") config.expect.ingress_full = true;
            else if (what == "reject_window_min") config.expect.reject_window_min = line.integer();
            else if (what == "first_cycle") {
                while (line.more()) config.expect.first_cycle.push_back(probe_domain(line, line.word()));
            }
            else if (what == "rate_min") {
                RateWindow window;
                window.rate = line.rate();
                while (line.more()) {
                    if (line.take("host")) {
                        window.host = int(line.integer());
                        if (window.host < 0 || window.host >= HOSTS) line.fail("host out of range");
                    } else if (line.take("from")) {
                        window.from_ps = line.time();
                        if (!line.take("to")) line.fail("expected 'to'");
                        window.to_ps = line.time();
                        if (window.to_ps <= window.from_ps) line.fail("window ends before it starts");
                    } else {
                        line.fail("expected host or from");
                    }
                }
                if (window.host < 0 && window.from_ps < 0) config.expect.rate_min = window.rate;
                else config.expect.rate_windows.push_back(window);
            }
            else if (what == "link_down") {
                LinkDown down;
                down.host = int(line.integer());
                if (down.host < 0 || down.host >= HOSTS) line.fail("host out of range");
                down.length_ps = line.time();
                config.expect.link_down.push_back(down);
            }
            else if (what == "parked_min") {
                long count = line.integer();
                int flow = -1;
                if (line.take("flow")) flow = int(line.integer());
                config.expect.parked_min.push_back({flow, count});
            }
            else if (what == "spill_empty" || what == "parked_flow") {
                SpillWindow window;
                if (what == "parked_flow") {
                    window.flow = int(line.integer());
                    window.count = line.integer();
                    if (window.flow < 0 || window.flow > 8191 || window.count < 1) line.fail("bad flow or count");
                }
                if (!line.take("from")) line.fail("expected 'from'");
                window.from_ps = line.time();
                if (!line.take("to")) line.fail("expected 'to'");
                window.to_ps = line.time();
                if (window.to_ps <= window.from_ps) line.fail("window ends before it starts");
                (what == "spill_empty" ? config.expect.spill_empty : config.expect.parked_flow).push_back(window);
            }
            else if (what == "spill_reset") {
                config.expect.spill_reset_held = line.integer();
                config.expect.spill_reset_after = line.integer();
                if (config.expect.spill_reset_held < 1 || config.expect.spill_reset_after < 1)
                    line.fail("spill_reset needs two counts of at least 1");
            }
            else if (what == "rejects_min") config.expect.rejects_min = line.integer();
            else if (what == "returned_min") config.expect.returned_min = line.integer();
            else if (what == "link_inits_max") {
                int host = int(line.integer());
                if (host < 0 || host >= HOSTS) line.fail("host out of range");
                config.expect.link_inits_max.push_back({host, line.integer()});
            }
            else if (what == "acknowledge_latest_min" || what == "reserve_headers_min") {
                int host = int(line.integer());
                if (host < 0 || host >= HOSTS) line.fail("host out of range");
                if (what == "acknowledge_latest_min") config.expect.ack_latest_min.push_back({host, line.time()});
                else config.expect.reserve_headers_min.push_back({host, line.integer()});
            }
            else if (what == "rejected_twice_min") config.expect.rejected_twice_min = line.integer();
            else if (what == "resend_gaps_min") {
                config.expect.resend_gaps = true;
                config.expect.resend_gaps_retry_min = line.integer();
                config.expect.resend_gaps_timeout_min = line.integer();
                if (line.more()) config.expect.resend_gaps_follow_min = line.integer();
                if (config.expect.resend_gaps_retry_min + config.expect.resend_gaps_timeout_min < 1)
                    line.fail("resend_gaps_min needs at least one go-back");
            }
            else if (what == "lost_rejects_min") {
                config.expect.lost_rejects_min = line.integer();
                if (config.expect.lost_rejects_min < 1) line.fail("lost_rejects_min needs at least 1");
                if (!line.take("within")) line.fail("expected 'within'");
                config.expect.recovery_max_ps = line.time();
            }
            else if (what == "queue_rate" || what == "queue_share" || what == "queue_burst")
                config.expect.queue_checks.push_back(parse_queue_check(line, what));
            else if (what == "first_request") {
                int host = int(line.integer());
                if (host < 0 || host >= HOSTS) line.fail("host out of range");
                config.expect.first_request.push_back(host);
            }
            else if (what == "hunts_end") {
                config.expect.hunts_end = true;
                if (line.more()) config.expect.hunts_end_min = line.integer();
            }
            else if (what == "digest") {
                config.expect.digest = true;
                config.expect.digest_value = parse_value(line, 0xFFFFFFFFull, "digest");
            }
            else line.fail("unknown expectation '" + what + "'");
        } else if (key == "requires") {
            while (line.more()) config.requires_features.push_back(line.word());
        } else if (key == "stub_fault") {
            StubFault fault;
            fault.kind = line.word();
            if (fault.kind != "duplicate" && fault.kind != "lose" && fault.kind != "exclusive"
                && fault.kind != "reorder")
                line.fail("stub fault must be duplicate, lose, exclusive or reorder");
            if (!line.take("at")) line.fail("expected 'at'");
            fault.at_ps = line.time();
            config.stub_faults.push_back(fault);
        } else if (key == "stub_orphan") {
            config.stub_orphans.push_back(parse_window(line, 64, "queue"));
            continue;
        } else if (key == "write" || key == "read") {
            RegisterAction action;
            action.kind = key == "write" ? RegisterAction::WRITE : RegisterAction::READ;
            action.where = path + ":" + std::to_string(number);
            action.address = int(parse_value(line, 0xFFFF, "address"));
            if (action.kind == RegisterAction::WRITE) action.data = parse_value(line, 0xFFFFFFFFull, "data");
            parse_action_tail(line, action);
            config.actions.push_back(action);
        } else if (key == "domain_reset") {
            RegisterAction action;
            action.where = path + ":" + std::to_string(number);
            action.address = 0xFF0;
            while (line.more() && line.words[line.next] != "at") action.data |= 1u << reset_bit(line, line.word());
            if (action.data == 0) line.fail("reset needs at least one domain");
            parse_action_tail(line, action);
            config.actions.push_back(action);
        } else if (key == "board_reset" || key == "pause") {
            RegisterAction action;
            action.kind = key == "pause" ? RegisterAction::PAUSE : RegisterAction::BOARD_RESET;
            action.where = path + ":" + std::to_string(number);
            action.length_ps = line.time();
            parse_action_tail(line, action);
            if (action.length_ps <= 0) line.fail(key + " needs a length above 0");
            if (action.kind == RegisterAction::BOARD_RESET && action.when != RegisterAction::END)
                line.fail("a board reset is made after the drain, at end");
            config.actions.push_back(action);
        } else if (key == "wait_irq") {
            RegisterAction action;
            action.kind = RegisterAction::WAIT_IRQ;
            action.where = path + ":" + std::to_string(number);
            parse_action_tail(line, action);
            config.actions.push_back(action);
        } else if (key == "qspi_clock") {
            config.qspi_clock_hz = line.rate();
            if (config.qspi_clock_hz <= 0 || config.qspi_clock_hz > 5e6) line.fail("qspi_clock must be above 0 and at most 5M");
        } else if (key == "startup_wait") {
            config.startup_wait_ps = line.time();
        } else if (key == "plusarg") {
            config.plusargs.push_back("+" + line.word());
        } else if (key == "report") {
            std::string what = line.word();
            if (what == "dispatch_gap") config.report_dispatch_gap = true;
            else if (what == "rate_timeline") config.rate_timeline_ps = line.time();
            else if (what == "queue_rates") {
                config.report_queue_rates = true;
                if (line.take("from")) {
                    double from = line.time();
                    if (!line.take("to")) line.fail("expected 'to'");
                    config.queue_rate_windows.push_back({from, line.time()});
                }
            }
            else if (what == "slowest") {
                config.report_slowest = size_t(line.integer());
                if (line.take("host")) {
                    config.report_slowest_host = int(line.integer());
                    if (config.report_slowest_host < 0 || config.report_slowest_host >= HOSTS) line.fail("host out of range");
                    if (line.take("core")) {
                        config.report_slowest_core = int(line.integer());
                        if (config.report_slowest_core < 0 || config.report_slowest_core >= CORES_PER_HOST)
                            line.fail("core out of range");
                    }
                }
            }
            else line.fail("unknown report '" + what + "'");
        } else if (key == "resend_idles") {
            config.resend_idles = int(line.integer());
        } else if (key == "rx_window") {
            config.rx_setup_ps = line.time();
            config.rx_hold_ps = line.time();
        } else if (key == "reject_retry") {
            config.reject_retry_ps = line.time();
        } else if (key == "reject_probe") {
            config.reject_probe = true;
        } else if (key == "retry_cross") {
            RetryCross cross;
            cross.host = int(line.integer());
            if (cross.host < 0 || cross.host >= HOSTS) line.fail("host out of range");
            if (!line.take("queue")) line.fail("expected 'queue'");
            cross.queue = int(line.integer());
            if (cross.queue < 0 || cross.queue >= 64) line.fail("queue out of range");
            if (!line.take("at")) line.fail("expected 'at'");
            cross.at_ps = line.time();
            if (line.take("idles")) cross.idles = int(line.integer());
            if (cross.idles < 12) line.fail("a receiver hunts for twelve idle words, so idles must be at least 12");
            config.retry_crosses.push_back(cross);
        } else if (key == "hunt_probe" || key == "embedded_completion" || key == "realign_probe") {
            HuntProbe probe;
            probe.host = int(line.integer());
            if (probe.host < 0 || probe.host >= HOSTS) line.fail("host out of range");
            if (!line.take("at")) line.fail("expected 'at'");
            probe.at_ps = line.time();
            probe.embedded = key == "embedded_completion";
            probe.realign = key == "realign_probe";
            if (!probe.embedded) {
                if (!line.take("idles")) line.fail("expected 'idles'");
                probe.idles = int(line.integer());
                int most = probe.realign ? 200 : 64;
                if (probe.idles < 0 || probe.idles > most) line.fail("idles must be 0 to " + std::to_string(most));
            }
            config.hunt_probes.push_back(probe);
        } else {
            line.fail("unknown keyword '" + key + "'");
        }
        line.done();
        (void)comment;
    }
    for (const HostSettings& host : config.hosts)
        if (host.flows + host.cold_flows > 2048)
            throw std::runtime_error(path + ": a host has more than 2048 flows");
    if (!config.hunt_probes.empty() && config.resend_idles < 12)
        throw std::runtime_error(path + ": a host that probes the hunt must send at least twelve resend idle words");
    if (config.queues.empty())
        for (int q = 0; q < 64; q++) config.queues.push_back(q);
    return config;
}

}  // namespace tb
