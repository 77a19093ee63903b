// Top-level testbench main
#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <limits>
#include <map>
#include <memory>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "verilated.h"

#include "board.h"
#include "case_config.h"
#include "checker.h"
#include "device_stub.h"
#include "host.h"
#include "tb_printf.h"

#ifndef TB_FEATURES
#define TB_FEATURES ""
#endif

namespace {

long design_errors = 0;
VerilatedContext* context = nullptr;

// A run from random register values counts the design's ERROR lines only from the end of the power-on reset
// sequence. Until then flops with a synchronous reset keep their random values, because the PLL that clocks them
// has not locked, and the design's own checks read them.
bool random_start = false;
bool power_on_done = false;
long early_design_errors = 0;

double now_ps() { return double(context->time()); }
tb::Checker* probe_checker = nullptr;

// Setup and hold check on a group of synchronous pins
struct PinTimer {
    const char* name;
    double setup_ps;
    double hold_ps;
    uint64_t value = 0;
    double changed_ps = -1e18;
    double edge_ps = -1e18;
    long violations = 0;

    void sample(double now, uint64_t next, bool checked) {
        if (next == value) return;
        if (checked && now - edge_ps < hold_ps) report(now, "hold", now - edge_ps);
        value = next;
        changed_ps = now;
    }
    void edge(double now, bool checked) {
        if (checked && now - changed_ps < setup_ps) report(now, "setup", now - changed_ps);
        edge_ps = now;
    }
    void report(double now, const char* what, double margin) {
        if (violations++ < 5)
            printf("ERROR: %.3f us: SRAM %s %s violation, %.0f ps\n", now * 1e-6, name, what, margin);
    }
};

struct Check {
    std::string name;
    bool passed;
    std::string detail;
};

// Print the slowest free-flow events, with their way through the device when a trace was written
void report_slowest(const tb::Checker& checker, const tb::Config& config, VerilatedContext* context) {
    const char* match = context->commandArgsPlusMatch("trace_events=");
    std::string trace_name = match && *match ? std::string(match).substr(strlen("+trace_events=")) : "";
    std::map<uint32_t, std::vector<std::string>> stages;
    std::vector<tb::Checker::SlowEvent> slowest =
        checker.slowest(config.report_slowest, config.report_slowest_host, config.report_slowest_core);
    size_t shown = slowest.size();
    if (!trace_name.empty()) {
        FILE* trace = fopen(trace_name.c_str(), "r");
        if (!trace) printf("ERROR: cannot read the event trace %s\n", trace_name.c_str());
        // Index the events by id, flow and core, so that each line is tested against its own events only
        std::map<long, std::vector<size_t>> by_id, by_flow, by_core;
        for (size_t i = 0; i < shown; i++) {
            by_id[long(slowest[i].id)].push_back(i);
            by_flow[long(slowest[i].flow)].push_back(i);
            by_core[long(slowest[i].host) * 4 + slowest[i].core].push_back(i);
        }
        const std::vector<size_t> none;
        auto find = [&none](const std::map<long, std::vector<size_t>>& index, long key) -> const std::vector<size_t>& {
            auto found = index.find(key);
            return found == index.end() ? none : found->second;
        };
        char line[256];
        while (trace && fgets(line, sizeof line, trace)) {
            // Split a line into its kind, its numbers and the time at the end
            std::istringstream stream(line);
            std::string kind;
            stream >> kind;
            std::vector<long> values;
            for (long value; stream >> value;) values.push_back(value);
            if (values.empty()) continue;
            double time = double(values.back());
            values.pop_back();
            char text[96];
            snprintf(text, sizeof text, "%s %.3f", kind.c_str(), time * 1e-6);

            // Match event lines by id, flow lines by flow and header lines by link, core and tag, inside the event's wait
            const std::vector<size_t>* candidates = &none;
            if ((kind == "ingress" || kind == "pop" || kind == "read" || kind == "rx_frame") && values.size() >= 2)
                candidates = &find(by_id, values[1]);
            else if (kind == "frame" && values.size() == 3)
                candidates = &find(by_id, values[2]);
            else if ((kind == "tx_take" || kind == "header") && values.size() == 3)
                candidates = &find(by_core, values[0] * 4 + values[1]);
            else if ((kind == "enqueue" || kind == "append") && values.size() == 1)
                candidates = &find(by_flow, values[0]);
            else if (kind == "ready_pop" && values.size() == 2)
                candidates = &find(by_flow, values[1]);
            for (size_t i : *candidates) {
                const tb::Checker::SlowEvent& event = slowest[i];
                bool inside = time >= event.first_bit_ps && time <= event.header_ps;
                bool match = false;
                if ((kind == "ingress" || kind == "pop" || kind == "read") && values.size() == 2)
                    match = values[1] == long(event.id);
                else if (kind == "rx_frame" && values.size() == 3)
                    match = values[1] == long(event.id);
                else if (kind == "tx_take" && values.size() == 3)
                    match = inside && values[0] == event.host && values[1] == event.core && values[2] == 0;
                else if (kind == "frame" && values.size() == 3)
                    match = values[2] == long(event.id);
                else if (kind == "header" && values.size() == 3)
                    match = inside && values[0] == event.host && values[1] == event.core && values[2] == event.tag;
                else if ((kind == "enqueue" || kind == "append") && values.size() == 1)
                    match = inside && values[0] == event.flow;
                else if (kind == "ready_pop" && values.size() == 2)
                    match = inside && values[1] == event.flow;
                if (match) stages[event.id].push_back(text);
            }
        }
        if (trace) fclose(trace);
    }
    // Summarize the events the report covers
    if (config.report_slowest_host >= 0) {
        std::vector<tb::Checker::SlowEvent> all =
            checker.slowest(std::numeric_limits<size_t>::max(), config.report_slowest_host, config.report_slowest_core);
        double sum = 0;
        for (const tb::Checker::SlowEvent& event : all) sum += event.latency_ps;
        std::string where = "host " + std::to_string(config.report_slowest_host);
        if (config.report_slowest_core >= 0) where += " core " + std::to_string(config.report_slowest_core);
        if (!all.empty())
            printf("free-flow latency of %s: %zu events, mean %.1f ns, 99.9th percentile %.1f ns, max %.1f ns\n",
                   where.c_str(), all.size(), sum / double(all.size()) * 1e-3,
                   checker.latency_percentile_ps(0.999, config.report_slowest_host, config.report_slowest_core) * 1e-3,
                   all.front().latency_ps * 1e-3);
        else
            printf("free-flow latency of %s: no free-flow events\n", where.c_str());
    }
    printf("slowest free-flow events:\n");
    for (size_t i = 0; i < shown; i++) {
        const tb::Checker::SlowEvent& event = slowest[i];
        printf("  event %u host %d core %d tag %d: %.1f ns, in %.3f us, header out %.3f us", event.id, event.host,
               event.core, event.tag, event.latency_ps * 1e-3, event.first_bit_ps * 1e-6, event.header_ps * 1e-6);
        for (const std::string& stage : stages[event.id]) printf(", %s", stage.c_str());
        printf("\n");
    }
}

}  // namespace

// Probes of the device's append and dispatch points, called from tb_top
extern "C" void tb_append_probe() { probe_checker->use_append_probe(); }
extern "C" void tb_event_appended(int id) { probe_checker->event_appended(uint32_t(id), now_ps()); }
extern "C" void tb_dispatch_accepted(int assembler) { probe_checker->dispatch_accepted(assembler); }

extern "C" void tb_dispatch_bound(int assembler, int core, int tag) {
    probe_checker->dispatch_bound(assembler, core, tag, now_ps());
}

int tb_printf(const char* format, ...) {
    char buffer[4096];
    va_list arguments;
    va_start(arguments, format);
    int length = vsnprintf(buffer, sizeof buffer, format, arguments);
    va_end(arguments);
    // The SRAM model's errors have a check of their own
    bool sram_model = strncmp(buffer, "ERROR: SRAM model", 17) == 0;
    if (!sram_model && (strstr(buffer, "ERROR") || strstr(buffer, "%Error") || strstr(buffer, "%Fatal")))
        (random_start && !power_on_done ? early_design_errors : design_errors)++;
    fputs(buffer, stdout);
    return length;
}

long tb_design_errors() { return design_errors; }

int main(int argc, char** argv) {
    std::string case_path;
    double progress_ps = 20e6;
    long long seed_override = -1;
    double run_override_ps = -1;
    for (int i = 1; i < argc; i++) {
        std::string argument = argv[i];
        try {
            if (argument == "--progress" && i + 1 < argc) progress_ps = std::stod(argv[++i]) * 1e6;
            else if (argument == "--seed" && i + 1 < argc) seed_override = std::stoll(argv[++i]);
            else if (argument == "--run" && i + 1 < argc) run_override_ps = std::stod(argv[++i]) * 1e6;
            else if (argument.rfind("+", 0) == 0) continue;
            else case_path = argument;
        } catch (const std::exception&) {
            printf("ERROR: %s needs a number, not '%s'\n0 passed, 1 failed\n", argument.c_str(), argv[i]);
            return 2;
        }
    }
    if (case_path.empty()) {
        fprintf(stderr, "usage: %s [--progress MICROSECONDS] [--seed N] [--run MICROSECONDS] CASE_FILE\n", argv[0]);
        printf("0 passed, 1 failed\n");
        return 2;
    }

    tb::Config config;
    try {
        config = tb::load_case(case_path);
    } catch (const std::exception& failure) {
        printf("ERROR: %s\n0 passed, 1 failed\n", failure.what());
        return 1;
    }
    printf("case %s: %s\n", config.name.c_str(), config.description.c_str());
    if (seed_override >= 0) {
        config.seed = uint64_t(seed_override);
        printf("seed %llu from the command line\n", (unsigned long long)config.seed);
    }
    if (run_override_ps > 0) {
        config.run_ps = run_override_ps;
        printf("run %.0f us from the command line\n", config.run_ps * 1e-6);
    }

    // A case that needs a port this build lacks is a listed miss
    std::string features = TB_FEATURES;
    for (const std::string& feature : config.requires_features) {
        if ((" " + features + " ").find(" " + feature + " ") == std::string::npos) {
            printf("FAIL requires %s, which this build does not have\n0 passed, 1 failed\n", feature.c_str());
            return 1;
        }
    }

    context = new VerilatedContext;
    std::vector<const char*> arguments(argv, argv + argc);
    for (const std::string& plusarg : config.plusargs) arguments.push_back(plusarg.c_str());
    context->commandArgs(int(arguments.size()), arguments.data());
    const char* rand_reset = context->commandArgsPlusMatch("verilator+rand+reset+");
    random_start = rand_reset && *rand_reset && strcmp(rand_reset, "+verilator+rand+reset+0") != 0;
    bool power_on_reset_seen = false;
    long early_simulator_errors = 0;
    context->fatalOnError(false);
    context->errorLimit(1000000);
    auto top = std::make_unique<Vtb_top>(context, "tb_top");

    tb::Checker checker;
    probe_checker = &checker;
    std::vector<std::unique_ptr<tb::Host>> hosts;
    for (int h = 0; h < tb::HOSTS; h++)
        hosts.push_back(std::make_unique<tb::Host>(h, config, checker, config.seed * 7919 + uint64_t(h) * 104729 + 1));
    checker.set_accept_through([&hosts](int host, uint32_t id, double time_ps) { hosts[host]->accept_through(id, time_ps); });
    tb::DeviceStub::instance().configure(config, now_ps);

    // Board controller, and what a domain reset means to the scoreboards
    tb::Board board(config);
    std::vector<double> sessions_end_at;
    bool ingress_full_seen = false;
    bool core_reset_written = false;
    bool core_in_reset = false;
    long link_resets = 0;
    board.on_domain_reset = [&](uint32_t domains, double now) {
        printf("board: domain reset 0x%02X, host credits", domains);
        for (auto& host : hosts) printf(" %d", host->credits());
        printf(", events waiting");
        for (auto& host : hosts) printf(" %zu", host->waiting_events());
        printf("\n");
        if (domains & 0x10) {
            link_resets++;
            bool full = true;
            for (int h = 0; h < tb::HOSTS; h++)
                if (config.hosts[h].active && (hosts[h]->credits() > 0 || hosts[h]->waiting_events() == 0)) full = false;
            ingress_full_seen = ingress_full_seen || full;
        }
        if (domains & 0x20) core_reset_written = true;
        for (auto& host : hosts) host->domain_reset(domains, now);
        if (domains & 0x30) sessions_end_at.push_back(now + 1e6);
    };
    board.on_board_reset = [&](bool low, double now) {
        top->board_reset_n = !low;
        if (low)
            for (auto& host : hosts) host->board_reset(now);
    };
    board.resend_time = [&](int host) { return hosts[host]->next_resend_ps(); };
    board.link_status = [&](int link, int offset, double now, uint32_t* value, uint32_t* mask, std::string* why) {
        return hosts[link]->link_status(offset, now, value, mask, why);
    };
    tb::SpillWatch spill;
    board.expected_range = [&](const std::string& name, uint32_t* low, uint32_t* high) {
        if (name == "spilled" || name == "refilled") {
            *low = *high = uint32_t(name == "spilled" ? spill.spill_placed() : spill.spill_taken());
            return true;
        }
        if (name == "parking" || name == "parked") {
            *low = *high = uint32_t(name == "parking" ? spill.in_parking() : spill.parked_events(-1));
            return true;
        }
        return checker.expected_range(name, low, high);
    };
    board.park_time = [&](int flow, double since) { return spill.park_time(flow, since); };
    board.spill_held = [&](int flow) { return spill.flow_in_spill(flow); };

    top->board_reset_n = 0;
    top->link_rx_clk = 0;
    top->link_rx_data = 0;
    top->qspi_sck = 0;
    top->qspi_cs_n = 1;
    top->qspi_out = 0;
    top->qspi_drive = 0;
    context->time(0);
    top->eval();

    PinTimer sram_control{"address and control", 1500, 500};
    PinTimer sram_data{"write data", 1500, 500};
    bool sram_clock = false;
    bool data_edge = false;
    unsigned last_status = 0;
    bool last_irq = true;
    uint32_t sram_accesses = 0;
    long sram_missed = 0;

    // Longest gap in each forwarded clock, and longest time each status pin stayed low in the traffic
    unsigned last_clocks = 0;
    double clock_edge_ps[tb::HOSTS] = {0, 0, 0, 0};
    double clock_gap_ps[tb::HOSTS] = {0, 0, 0, 0};
    double status_fell_ps[tb::HOSTS] = {-1, -1, -1, -1};
    double status_low_ps[tb::HOSTS] = {0, 0, 0, 0};

    enum Stage { RESET, STARTUP, TRAFFIC, DRAIN, END, DONE } stage = RESET;
    std::vector<Check> checks;
    bool links_came_up = false;
    bool drained = false;
    double traffic_start = 0, traffic_end = 0, next_progress = progress_ps;
    double reset_release_ps = -1;
    double ready_since_ps[tb::HOSTS] = {-1, -1, -1, -1};
    auto wall_start = std::chrono::steady_clock::now();
    const uint64_t NEVER = ~uint64_t(0);
    uint64_t stage_time = uint64_t(config.reset_ps);

    // Advance to the next host pin change or design event, whichever is first
    while (stage != DONE && !context->gotFinish()) {
        uint64_t next = top->eventsPending() ? top->nextTimeSlot() : NEVER;
        for (auto& host : hosts) next = std::min(next, host->next_pin_time());
        next = std::min(next, board.next_pin_time());
        next = std::min(next, stage_time);
        context->time(next);
        double now = double(next);

        bool pins_changed = false;
        for (auto& host : hosts) {
            if (host->next_pin_time() == next) {
                host->fire(next);
                pins_changed = true;
            }
        }
        if (pins_changed) {
            unsigned clocks = 0, data = 0;
            for (int h = 0; h < tb::HOSTS; h++) {
                clocks |= unsigned(hosts[h]->clock_pin()) << h;
                data |= hosts[h]->data_pins() << (3 * h);
            }
            top->link_rx_clk = clocks;
            top->link_rx_data = data;
            for (int h = 0; h < tb::HOSTS; h++) {
                if (((clocks ^ last_clocks) >> h) & 1) {
                    if (clock_edge_ps[h] > 0) clock_gap_ps[h] = std::max(clock_gap_ps[h], now - clock_edge_ps[h]);
                    clock_edge_ps[h] = now;
                }
            }
            last_clocks = clocks;
        }
        if (board.next_pin_time() == next) {
            board.fire(next);
            top->qspi_sck = board.sck();
            top->qspi_cs_n = board.cs_n();
            top->qspi_out = board.out();
            top->qspi_drive = board.drive();
        }
        top->eval();
        board.observe(now, top->qspi_in, top->irq_n, top->probe_qspi_drive, top->probe_reset);
        if (!power_on_done) {
            if (top->probe_reset != 0) {
                power_on_reset_seen = true;
            } else if (power_on_reset_seen) {
                power_on_done = true;
                if (random_start) early_simulator_errors = long(context->errorCount());
                if (random_start)
                    printf("power-on reset sequence ended at %.3f us, %ld ERROR lines of the design before it from the "
                           "random initial values, not judged\n", now * 1e-6, early_design_errors);
            }
        }

        // Time a core reset from its assertion inside the device
        bool core_reset_now = (top->probe_reset >> tb::PROBE_CORE) & 1;
        if (core_reset_now && !core_in_reset && core_reset_written) {
            checker.core_reset(now);
            spill.core_reset(now);
            core_reset_written = false;
        }
        core_in_reset = core_reset_now;

        // Release a host held to stray words 1 us after its receive domain has left reset and the core has granted
        // its link a session, or once the start-up accesses are done
        for (int h = 0; h < tb::HOSTS; h++) {
            if (!hosts[h]->start_held()) continue;
            bool after_startup = config.hosts[h].start_after == "startup";
            bool ready = after_startup
                ? stage == STARTUP && board.startup_done() && now >= reset_release_ps + config.startup_wait_ps
                : !((top->probe_reset >> h) & 1) && ((top->probe_grant >> h) & 1);
            if (!ready) ready_since_ps[h] = -1;
            else if (ready_since_ps[h] < 0) ready_since_ps[h] = now;
            if (ready && now >= ready_since_ps[h] + (after_startup ? 0 : 1e6)) hosts[h]->release_start(now);
        }

        // Sessions end at a link fabric or core reset, whatever the hosts have noticed yet
        if (!sessions_end_at.empty() && now >= sessions_end_at.front()) {
            sessions_end_at.erase(sessions_end_at.begin());
            for (int h = 0; h < tb::HOSTS; h++) {
                checker.host_disturbed(h);
                checker.link_down(h, now);
            }
        }

        for (int h = 0; h < tb::HOSTS; h++)
            hosts[h]->observe(next, (top->link_tx_clk >> h) & 1, (top->link_tx_data >> (4 * h)) & 0xF);

        // Check SRAM input timing at the SRAM's rising clock edge
        uint64_t control = uint64_t(top->sram_addr) | (uint64_t(top->sram_bw_n) << 19) | (uint64_t(top->sram_we_n) << 23)
                         | (uint64_t(top->sram_ce1_n) << 24) | (uint64_t(top->sram_adv_ld) << 25)
                         | (uint64_t(top->sram_cen_n) << 26) | (uint64_t(top->sram_zz) << 27);
        sram_control.sample(now, control, stage != RESET);
        sram_data.sample(now, top->sram_dq_seen, data_edge);
        if (top->sram_clk != sram_clock) {
            sram_clock = top->sram_clk;
            if (sram_clock) {
                sram_control.edge(now, stage != RESET);
                sram_data.edge(now, data_edge);
                data_edge = top->sram_data_edge;
            }
        }

        // Follow every event written to or read from the SRAM
        if (top->sram_access_count != sram_accesses) {
            if (top->sram_access_count != sram_accesses + 1 && sram_missed++ == 0)
                printf("ERROR: %.3f us: the testbench missed an SRAM access\n", now * 1e-6);
            sram_accesses = top->sram_access_count;
            spill.word(now, top->sram_access_write, top->sram_access_address, top->sram_access_data);
        }

        if (top->status != last_status || bool(top->irq_n) != last_irq) {
            for (int h = 0; h < tb::HOSTS; h++) {
                bool was = (last_status >> h) & 1, is = (top->status >> h) & 1;
                if (was && !is && stage == TRAFFIC) status_fell_ps[h] = now;
                if (!was && is && status_fell_ps[h] >= 0) {
                    status_low_ps[h] = std::max(status_low_ps[h], now - status_fell_ps[h]);
                    status_fell_ps[h] = -1;
                }
            }
            printf("pins: status %x, irq_n %d at %.3f us\n", top->status, top->irq_n, now * 1e-6);
            last_status = top->status;
            last_irq = top->irq_n;
        }

        if (now >= next_progress) {
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            printf("progress: %.0f us, wall %.1f s, %.1f us/s, delivered %ld, completed %ld, outstanding %ld\n",
                   now * 1e-6, wall, wall > 0 ? now * 1e-6 / wall : 0.0, checker.delivered(), checker.completed(),
                   checker.outstanding());
            fflush(stdout);
            next_progress += progress_ps;
        }

        // Step through reset, link start-up, traffic and drain
        if (next < stage_time && stage != STARTUP && stage != DRAIN && stage != END) continue;
        switch (stage) {
            case RESET:
                top->board_reset_n = 1;
                board.begin_startup(now);
                reset_release_ps = now;
                printf("board reset released at %.3f us\n", now * 1e-6);
                stage = STARTUP;
                stage_time = uint64_t(now + config.start_limit_ps);
                break;
            case STARTUP: {
                bool all_up = true;
                for (auto& host : hosts) all_up = all_up && host->up();
                if (all_up && board.startup_done()) {
                    links_came_up = true;
                    traffic_start = now + 1e6;
                    traffic_end = traffic_start + config.run_ps;
                    double warmup = std::min(10e6, config.run_ps / 5);
                    checker.set_window(traffic_start + warmup, traffic_end);
                    for (auto& host : hosts) host->start_traffic(traffic_start, traffic_end);
                    board.begin_traffic(traffic_start);
                    printf("all links up at %.3f us, traffic from %.3f to %.3f us\n", now * 1e-6,
                           traffic_start * 1e-6, traffic_end * 1e-6);
                    stage = TRAFFIC;
                    stage_time = uint64_t(traffic_end);
                } else if (next >= stage_time) {
                    for (int h = 0; h < tb::HOSTS; h++)
                        printf("host %d: %s\n", h, hosts[h]->state().c_str());
                    if (!board.startup_done()) printf("ERROR: the board controller's start-up accesses did not finish\n");
                    stage = DONE;
                }
                break;
            }
            case TRAFFIC:
                printf("traffic ended at %.3f us, %ld events outstanding\n", now * 1e-6, checker.outstanding());
                stage = DRAIN;
                stage_time = uint64_t(now + config.drain_ps);
                break;
            case DRAIN: {
                bool idle = checker.settled(now) && board.startup_done() && sessions_end_at.empty();
                for (auto& host : hosts) idle = idle && host->idle();
                if (idle && board.end_done()) {
                    drained = true;
                    printf("drained at %.3f us\n", now * 1e-6);
                    checker.final_check(now);
                    stage = DONE;
                } else if (idle && board.pending_before_end() == 0) {
                    drained = true;
                    printf("drained at %.3f us, board controller's last accesses follow\n", now * 1e-6);
                    checker.final_check(now);
                    board.begin_end(now);
                    stage = END;
                } else if (next >= stage_time) {
                    printf("ERROR: time-out after %.0f us of drain, %ld events outstanding\n", config.drain_ps * 1e-6,
                           checker.outstanding());
                    for (int h = 0; h < tb::HOSTS; h++)
                        printf("host %d: %s\n", h, hosts[h]->state().c_str());
                    stage = DONE;
                }
                break;
            }
            case END:
                if (board.end_done()) {
                    stage = DONE;
                } else if (next >= stage_time) {
                    printf("ERROR: the board controller's last accesses did not finish\n");
                    stage = DONE;
                }
                break;
            case DONE:
                break;
        }
    }
    double end_ps = now_ps();
    for (int h = 0; h < tb::HOSTS; h++) {
        if (status_fell_ps[h] >= 0) status_low_ps[h] = std::max(status_low_ps[h], end_ps - status_fell_ps[h]);
        if (clock_edge_ps[h] > 0) clock_gap_ps[h] = std::max(clock_gap_ps[h], end_ps - clock_edge_ps[h]);
    }
    long sram_model_violations = long(top->sram_violations);
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    unsigned top_first_cycle = top->probe_first_cycle;
    long reject_windows = long(top->probe_reject_windows);
    long early_pops = long(top->probe_early_pops);
    top->final();

    long shared_violations = -1;
    if (links_came_up) shared_violations = checker.shared_violations(end_ps);

    // Report
    printf("\nresults for case %s at %.3f us\n", config.name.c_str(), end_ps * 1e-6);
    long rejected_sent_twice = 0;
    long lost_rejects = 0, lost_recovered = 0, lost_open = 0;
    double recovery_max_ps = 0;
    for (int h = 0; h < tb::HOSTS; h++) {
        const tb::HostCounters& c = hosts[h]->counters();
        printf("host %d: generated %ld, frames %ld, resent %ld, go-backs %ld, timeouts %ld, retries sent %ld, "
               "received %ld, rejects %ld, ignored %ld, link inits %ld, injected errors in %ld out %ld, discarded %ld, "
               "bad %ld\n",
               h, hosts[h]->generated(), c.frames_sent, c.resent_frames, c.go_backs, c.timeouts, c.retries_sent,
               c.retries_received, c.rejects_received, c.rejects_ignored, c.link_inits, c.errors_injected_in,
               c.errors_injected_out, c.discarded, c.bad_frames);
        if (c.crossings_set_up > 0)
            printf("host %d: %ld retry crossings set up, %ld rejected events sent twice\n", h, c.crossings_set_up,
                   c.rejected_sent_twice);
        rejected_sent_twice += c.rejected_sent_twice;
        if (c.rejects_received > 0 || c.rejects_lost > 0)
            printf("host %d: %ld repeated rejects ignored, %ld rejects lost for %ld events, %ld of those events "
                   "rejected again and taken, longest %.3f us after the first loss\n",
                   h, c.rejects_repeated, c.rejects_lost, c.lost_rejects_named, c.lost_rejects_recovered,
                   c.recovery_max_ps * 1e-6);
        if (c.probes > 0) printf("host %d: %ld probes of held queues sent\n", h, c.probes);
        lost_rejects += c.lost_rejects_named;
        lost_recovered += c.lost_rejects_recovered;
        lost_open += hosts[h]->lost_reject_open() ? 1 : 0;
        recovery_max_ps = std::max(recovery_max_ps, c.recovery_max_ps);
    }
    checker.report(stdout, config);
    const tb::QueueMeter& meter = checker.meter();
    if (config.report_queue_rates) {
        double warmup = std::min(10e6, config.run_ps / 5);
        meter.report(stdout, traffic_start + warmup, traffic_end);
        for (const auto& window : config.queue_rate_windows)
            meter.report(stdout, traffic_start + window.first, traffic_start + window.second);
    }
    printf("deliveries digest 0x%08X\n", meter.digest());

    // Hunt probes, one line a trial
    long hunt_trials = 0, hunt_passed = 0, embedded_trials = 0, embedded_passed = 0, realign_trials = 0,
         realign_passed = 0;
    for (int h = 0; h < tb::HOSTS; h++) {
        hosts[h]->finish_probes(end_ps);
        for (const tb::HuntTrial& trial : hosts[h]->hunt_trials()) {
            std::string kind = trial.probe.embedded ? "embedded completion" : std::to_string(trial.probe.idles) + " idle words";
            printf("%s probe host %d at %.1f us, %s: %s, %s\n", trial.probe.realign ? "realign" : "hunt", h,
                   trial.probe.at_ps * 1e-6, kind.c_str(), trial.passed ? "passed" : "FAILED", trial.verdict.c_str());
            long& trials = trial.probe.embedded ? embedded_trials : trial.probe.realign ? realign_trials : hunt_trials;
            long& passes = trial.probe.embedded ? embedded_passed : trial.probe.realign ? realign_passed : hunt_passed;
            trials++;
            if (trial.passed) passes++;
        }
    }
    // Bit flips, one line each
    long flip_trials = 0, flip_passed = 0;
    for (int h = 0; h < tb::HOSTS; h++) {
        hosts[h]->finish_flips();
        for (const tb::FlipTrial& trial : hosts[h]->flip_trials()) {
            printf("flip host %d %s %s bit %d: %s, %s\n", h, trial.flip.outbound ? "outbound" : "inbound",
                   tb::type_name(trial.type), trial.flip.bit, trial.passed ? "caught" : "FAILED", trial.verdict.c_str());
            flip_trials++;
            if (trial.passed) flip_passed++;
        }
    }
    long go_backs_retry = 0, go_backs_timeout = 0, go_backs_new = 0, short_gaps = 0, stale = 0, staged = 0;
    long hunt_losses = 0, hunt_timeouts = 0, hunt_new = 0;
    double hunt_wait_ps = 0;
    int least_gap = -1;
    for (auto& host : hosts) {
        const tb::HostCounters& c = host->counters();
        go_backs_retry += c.outbound_go_backs_retry;
        go_backs_timeout += c.outbound_go_backs_timeout;
        go_backs_new += c.outbound_go_backs_new;
        short_gaps += c.outbound_short_gaps;
        stale += c.outbound_stale;
        staged += c.outbound_staged;
        hunt_losses += c.hunts_over_go_back;
        hunt_new += c.go_backs_new_hunting;
        hunt_timeouts += c.timeouts_after_hunt;
        hunt_wait_ps = std::max(hunt_wait_ps, c.timeout_wait_ps);
        if (c.outbound_least_gap >= 0 && (least_gap < 0 || c.outbound_least_gap < least_gap)) least_gap = c.outbound_least_gap;
    }
    printf("outbound go-backs: %ld after retry requests, %ld of them at a new frame or one that follows the last, %ld after "
           "timeouts, %ld with fewer than 12 idle words in front, least %d; %ld frames ahead of the last without a "
           "go-back, %ld frames named by a retry request not judged\n", go_backs_retry, go_backs_new,
           go_backs_timeout, short_gaps, least_gap, stale, staged);
    printf("hunts: %ld first frames after a go-back started inside a host's hunt, %ld device timeouts ended such a "
           "hunt, longest wait %.3f us; %ld go-backs at a new frame or one that follows the last after a retry request sent in a "
           "hunt\n", hunt_losses, hunt_timeouts, hunt_wait_ps * 1e-6, hunt_new);

    // Acknowledges of both sides, one line a host
    long device_acks = 0, device_judged = 0, device_violations = 0;
    for (int h = 0; h < tb::HOSTS; h++) {
        const tb::HostCounters& c = hosts[h]->counters();
        printf("acknowledges host %d: %ld sent, latest %.0f ns after the first frame covered, least spacing %.0f ns; "
               "device %ld, least spacing %.0f ns, longest gap %.0f ns, latest %.0f ns after the frame (%.0f ns behind a "
               "go-back) over %ld frames, "
               "%ld too close, %ld gaps too long, %ld late; outbound at least %d frames unacknowledged, %ld headers "
               "and %ld event frames past 11\n", h, c.acks_sent, c.ack_latest_ps * 1e-3,
               c.ack_least_spacing_ps * 1e-3, c.device_acks, c.device_least_spacing_ps * 1e-3,
               c.device_longest_gap_ps * 1e-3, c.device_latest_ps * 1e-3, c.device_go_back_latest_ps * 1e-3, c.device_frames_judged, c.device_ack_close,
               c.device_ack_gaps, c.device_ack_late, c.outbound_most_open, c.outbound_headers_past_events,
               c.outbound_events_past_limit);
        device_acks += c.device_acks;
        device_judged += c.device_frames_judged;
        device_violations += c.device_ack_close + c.device_ack_gaps + c.device_ack_late;
    }
    if (config.report_slowest > 0) report_slowest(checker, config, context);
    if (checker.shared_scoreboard()) checker.shared_summary(stdout);
    spill.report(stdout);
    printf("simulated %.1f us in %.1f s wall, %.2f us/s\n", end_ps * 1e-6, wall, wall > 0 ? end_ps * 1e-6 / wall : 0.0);

    auto add = [&](const std::string& name, bool passed, const std::string& detail) {
        checks.push_back({name, passed, detail});
    };
    char text[256];
    add("links came up", links_came_up, "");
    add("drained", drained, links_came_up ? "" : "not reached");
    snprintf(text, sizeof text, "%ld scoreboard errors", checker.errors());
    add("scoreboard", checker.errors() == 0, text);
    if (checker.shared_scoreboard()) {
        snprintf(text, sizeof text, "%ld violations, %s", shared_violations, checker.shared_mode().c_str());
        add("shared scoreboard", shared_violations == 0, shared_violations < 0 ? "not run, the links did not come up" : text);
    } else {
        add("shared scoreboard", false, "the reference model's scoreboard library is not built in");
    }
    long simulator_errors = long(context->errorCount()) - early_simulator_errors;
    if (context->gotError() && (early_simulator_errors == 0 || simulator_errors > 0)) simulator_errors++;
    snprintf(text, sizeof text, "%ld ERROR lines, %ld simulator errors", tb_design_errors(), simulator_errors);
    add("design assertions", tb_design_errors() == 0 && simulator_errors == 0, text);
    long sram_violations = sram_control.violations + sram_data.violations;
    snprintf(text, sizeof text, "%ld violations", sram_violations);
    add("SRAM input timing", sram_violations == 0, text);
    snprintf(text, sizeof text, "%ld model violations, %ld accesses missed, %ld accesses to discarded events",
             sram_model_violations, sram_missed, spill.stale_accesses());
    add("SRAM bus", sram_model_violations == 0 && sram_missed == 0 && spill.stale_accesses() == 0, text);
    long minimum = config.expect.delivered_min > 0 ? config.expect.delivered_min : 1;
    snprintf(text, sizeof text, "%ld completed, at least %ld expected", checker.completed(), minimum);
    add("traffic delivered", checker.completed() >= minimum, text);
    snprintf(text, sizeof text, "%ld acknowledges, %ld frames judged, %ld outside the interface's spacing, period or "
             "time", device_acks, device_judged, device_violations);
    add("device acknowledges", links_came_up && device_acks > 0 && device_judged > 0 && device_violations == 0, text);
    snprintf(text, sizeof text, "%ld go-backs, %ld of them at a new frame or one that follows the last, %ld with fewer than 12 "
             "idle words in front, least %d", go_backs_retry + go_backs_timeout, go_backs_new, short_gaps, least_gap);
    add("resend gap", short_gaps == 0, text);
    for (const tb::LatencyLimit& limit : config.expect.latency_limits) {
        double latency = checker.latency_max_ps(limit.host, limit.core);
        std::string where = limit.host < 0 ? "" : " on host " + std::to_string(limit.host);
        if (limit.host >= 0 && limit.core >= 0) where += " core " + std::to_string(limit.core);
        snprintf(text, sizeof text, "max %.1f ns%s, 99.9th percentile %.1f ns, limit %.1f ns", latency * 1e-3, where.c_str(),
                 checker.latency_percentile_ps(0.999, limit.host, limit.core) * 1e-3, limit.max_ps * 1e-3);
        add("free-flow latency", latency > 0 && latency <= limit.max_ps, text);
    }
    if (!config.actions.empty()) {
        char setup[64] = "no reads";
        if (board.least_read_setup_ps() < 1e15) snprintf(setup, sizeof setup, "least read data setup %.1f ns",
                                                         board.least_read_setup_ps() * 1e-3);
        snprintf(text, sizeof text, "%ld transfers, %ld reads checked, %ld errors, %s", board.transfers(),
                 board.reads_checked(), board.errors(), setup);
        add("register access", board.errors() == 0 && board.end_done(), text);
    }

    // Judge every link counter read against the events at the pins around it
    if (!board.link_reads().empty()) {
        long outside = 0;
        for (const tb::LinkRead& read : board.link_reads()) {
            int link = (read.address - tb::LINK_BLOCK_BASE) >> 5;
            int counter = (read.address - tb::LINK_BLOCK_BASE) & 0x1F;
            tb::CountRange range = hosts[link]->counter_range(counter, read.clear_start_ps, read.clear_end_ps,
                                                              read.start_ps, read.end_ps);
            bool inside = long(read.value) >= range.low && long(read.value) <= range.high;
            if (!inside) outside++;
            printf("link counters: link %d %s at %.3f us read %u, expected %ld to %ld%s, %s (%s)\n", link,
                   tb::link_counter_name(counter), read.start_ps * 1e-6, read.value, range.low, range.high,
                   read.clear_start_ps > 0 ? " since the clear" : "", inside ? "inside" : "OUTSIDE", read.where.c_str());
        }
        snprintf(text, sizeof text, "%zu counter reads, %ld outside the range the pins allow", board.link_reads().size(),
                 outside);
        add("link counters", outside == 0 && board.end_done(), text);
    }
    if (config.expect.ingress_full) {
        snprintf(text, sizeof text, "%ld link fabric resets", link_resets);
        add("ingress buffers full at a link reset", ingress_full_seen, text);
    }
    if (checker.core_resets() > 0) {
        snprintf(text, sizeof text, "%ld ingress pops within 4,096 cycles of a core reset", early_pops);
        add("ingress held while the flow table clears", early_pops == 0, text);
    }
    if (config.expect.reject_window_min > 0) {
        snprintf(text, sizeof text, "%ld events checked after their queue stopped being orphaned, at least %ld expected",
                 reject_windows, config.expect.reject_window_min);
        add("reject window", reject_windows >= config.expect.reject_window_min, text);
    }
    for (int domain : config.expect.first_cycle) {
        bool offered = (top_first_cycle >> domain) & 1;
        snprintf(text, sizeof text, "%s", offered ? "a transfer was offered in the first cycle after a reset"
                                                  : "no reset ended with a transfer offered");
        add(std::string("first cycle after ") + tb::probe_domain_name(domain) + " reset", offered, text);
    }
    if (config.expect.rate_min > 0) {
        snprintf(text, sizeof text, "%.2f M events/s, at least %.2f expected", checker.window_rate() * 1e-6,
                 config.expect.rate_min * 1e-6);
        add("delivered rate", checker.window_rate() >= config.expect.rate_min, text);
    }
    for (const tb::RateWindow& window : config.expect.rate_windows) {
        double from = window.from_ps >= 0 ? traffic_start + window.from_ps : traffic_start + std::min(10e6, config.run_ps / 5);
        double to = window.from_ps >= 0 ? traffic_start + window.to_ps : traffic_end;
        double rate = links_came_up ? checker.rate_between(window.host, from, to) : 0;
        std::string who = window.host < 0 ? "every host" : "host " + std::to_string(window.host);
        snprintf(text, sizeof text, "%s %.2f M events/s from %.1f to %.1f us, at least %.2f expected, %.2f offered",
                 who.c_str(), rate * 1e-6, (from - traffic_start) * 1e-6, (to - traffic_start) * 1e-6,
                 window.rate * 1e-6, checker.offered_between(window.host, from, to) * 1e-6);
        add("delivered rate of " + who, rate >= window.rate, text);
    }
    // A link counts as down while its forwarded clock is stopped, and the device must declare it down after 100 us
    for (const tb::LinkDown& down : config.expect.link_down) {
        int h = down.host;
        double declared = down.length_ps - 100e6;
        snprintf(text, sizeof text, "forwarded clock stopped %.3f ms, status low %.3f ms, at least %.3f and %.3f ms expected",
                 clock_gap_ps[h] * 1e-9, status_low_ps[h] * 1e-9, down.length_ps * 1e-9, declared * 1e-9);
        add("link " + std::to_string(h) + " down", clock_gap_ps[h] >= down.length_ps && status_low_ps[h] >= declared, text);
    }
    for (const auto& parked : config.expect.parked_min) {
        long count = spill.parked_events(parked.first);
        std::string what = parked.first < 0 ? "events" : "events of flow " + std::to_string(parked.first);
        snprintf(text, sizeof text, "%ld %s written to the parking FIFO, at least %ld expected", count, what.c_str(),
                 parked.second);
        add("events parked", count >= parked.second, text);
    }
    // The spill held events at the last core reset, none of them came back, and the spill worked again after it
    if (config.expect.spill_reset_held >= 0) {
        long held = long(spill.held_at_reset().size());
        long delivered_after = 0;
        double reset = checker.core_resets() > 0 ? checker.last_core_reset() : -1;
        for (uint32_t id : spill.held_at_reset())
            if (checker.last_delivery(id) > reset) delivered_after++;
        long written = spill.spill_placed();
        long read = spill.spill_taken();
        snprintf(text, sizeof text, "%ld events in the SRAM at the reset, %ld of them delivered after it, %ld read back; "
                 "%ld events written to the spill FIFO and %ld read after it; at least %ld and %ld expected", held,
                 delivered_after,
                 spill.stale_accesses(), written, read, config.expect.spill_reset_held, config.expect.spill_reset_after);
        add("spill across a core reset", reset >= 0 && held >= config.expect.spill_reset_held && delivered_after == 0
            && spill.stale_accesses() == 0 && read >= config.expect.spill_reset_after, text);
    }
    for (const tb::SpillWindow& window : config.expect.spill_empty) {
        std::string detail;
        bool passed = spill.spill_empty_between(traffic_start + window.from_ps, traffic_start + window.to_ps, &detail);
        snprintf(text, sizeof text, "from %.1f to %.1f us, %s", window.from_ps * 1e-6, window.to_ps * 1e-6, detail.c_str());
        add("spill FIFO empty", passed && links_came_up, text);
    }
    for (const tb::SpillWindow& window : config.expect.parked_flow) {
        std::string detail;
        bool passed = spill.parked_between(window.flow, window.count, traffic_start + window.from_ps,
                                           traffic_start + window.to_ps, &detail);
        snprintf(text, sizeof text, "from %.1f to %.1f us, %s", window.from_ps * 1e-6, window.to_ps * 1e-6, detail.c_str());
        add("flow " + std::to_string(window.flow) + " parked", passed && links_came_up, text);
    }
    if (config.expect.rejects_min > 0) {
        snprintf(text, sizeof text, "%ld rejects, at least %ld expected", checker.rejects(), config.expect.rejects_min);
        add("rejects seen", checker.rejects() >= config.expect.rejects_min, text);
    }
    if (config.expect.rejected_twice_min > 0) {
        snprintf(text, sizeof text, "%ld, at least %ld expected", rejected_sent_twice, config.expect.rejected_twice_min);
        add("rejected events sent twice", rejected_sent_twice >= config.expect.rejected_twice_min, text);
    }
    // Every lost reject must be repeated by the device and taken in time, and at least the minimum lost
    if (config.expect.lost_rejects_min > 0) {
        snprintf(text, sizeof text, "%ld events lost a reject, %ld rejected again and taken, %ld still open, longest "
                 "%.3f us, at least %ld and each within %.3f us expected", lost_rejects, lost_recovered, lost_open,
                 recovery_max_ps * 1e-6, config.expect.lost_rejects_min, config.expect.recovery_max_ps * 1e-6);
        add("lost rejects repeated", lost_rejects >= config.expect.lost_rejects_min && lost_open == 0
            && lost_recovered == lost_rejects && recovery_max_ps <= config.expect.recovery_max_ps, text);
    }
    if (config.expect.returned_min > 0) {
        snprintf(text, sizeof text, "%ld returned bursts, at least %ld expected", checker.returned_bursts(),
                 config.expect.returned_min);
        add("bursts returned", checker.returned_bursts() >= config.expect.returned_min, text);
    }
    for (const auto& [host, least] : config.expect.ack_latest_min) {
        const tb::HostCounters& c = hosts[host]->counters();
        snprintf(text, sizeof text, "latest %.0f ns after the first frame covered, %.0f to 500 ns expected, least "
                 "spacing %.0f ns, at least 400 ns expected", c.ack_latest_ps * 1e-3, least * 1e-3,
                 c.ack_least_spacing_ps * 1e-3);
        add("acknowledges of host " + std::to_string(host) + " at the limit", c.ack_latest_ps >= least
            && c.ack_latest_ps <= 0.5e6 && c.ack_least_spacing_ps >= 0.4e6, text);
    }
    for (const auto& [host, least] : config.expect.reserve_headers_min) {
        long headers = hosts[host]->counters().outbound_headers_past_events;
        long events = hosts[host]->counters().outbound_events_past_limit;
        snprintf(text, sizeof text, "%ld burst headers and %ld event frames sent with more than 11 frames "
                 "unacknowledged, at least %ld and none expected", headers, events, least);
        add("window places kept for headers on link " + std::to_string(host), headers >= least && events == 0, text);
    }
    for (const auto& [host, most] : config.expect.link_inits_max) {
        long inits = hosts[host]->counters().link_inits;
        snprintf(text, sizeof text, "%ld, at most %ld expected", inits, most);
        add("link inits of host " + std::to_string(host), inits <= most, text);
    }

    if (hunt_trials > 0) {
        snprintf(text, sizeof text, "%ld of %ld trials met their rule", hunt_passed, hunt_trials);
        add("hunt after a bad frame", hunt_passed == hunt_trials, text);
    }
    if (realign_trials > 0) {
        snprintf(text, sizeof text, "%ld of %ld trials met their rule", realign_passed, realign_trials);
        add("alignment after a loss", realign_passed == realign_trials, text);
    }
    if (embedded_trials > 0) {
        snprintf(text, sizeof text, "%ld of %ld trials kept the burst bound until its genuine completion", embedded_passed,
                 embedded_trials);
        add("completion inside a hunt", embedded_passed == embedded_trials, text);
    }
    if (flip_trials > 0) {
        snprintf(text, sizeof text, "%ld of %ld flipped type bits caught", flip_passed, flip_trials);
        add("type bit errors", flip_passed == flip_trials, text);
    }
    if (config.expect.resend_gaps) {
        snprintf(text, sizeof text, "%ld after retry requests, %ld of them at a new frame or one that follows the last, and %ld "
                 "after timeouts, at least %ld, %ld and %ld expected", go_backs_retry, go_backs_new, go_backs_timeout,
                 config.expect.resend_gaps_retry_min, config.expect.resend_gaps_follow_min,
                 config.expect.resend_gaps_timeout_min);
        add("go-backs seen", go_backs_retry + go_backs_timeout > 0
            && go_backs_retry >= config.expect.resend_gaps_retry_min
            && go_backs_new >= config.expect.resend_gaps_follow_min
            && go_backs_timeout >= config.expect.resend_gaps_timeout_min, text);
    }
    if (config.expect.hunts_end) {
        snprintf(text, sizeof text, "%ld first frames after a go-back started inside a hunt, %ld device timeouts ended "
                 "such a hunt, longest wait %.3f us; %ld go-backs at a new frame or one that follows the last after a retry "
                 "request sent in a hunt, at least %ld expected", hunt_losses, hunt_timeouts, hunt_wait_ps * 1e-6,
                 hunt_new, config.expect.hunts_end_min);
        add("hunt ended at every go-back", links_came_up && hunt_losses == 0 && hunt_new >= config.expect.hunts_end_min,
            text);
    }
    for (int host : config.expect.first_request) {
        long requests = hosts[host]->requests_at_first_init();
        snprintf(text, sizeof text, "link init came after %ld link init requests, 1 expected", requests);
        add("link " + std::to_string(host) + " up on its first request", requests == 1, text);
    }

    // Queue rates over their windows, counted at the host pins
    for (const tb::QueueCheck& check : config.expect.queue_checks) {
        double from = traffic_start + check.from_ps, to = traffic_start + check.to_ps;
        std::string name = (check.queues.size() == 1 ? "queue " : "queues ") + check.queue_text;
        double offered = meter.offered_rate(check.queues, from, to);
        bool ran = links_came_up && check.to_ps <= config.run_ps;
        if (check.kind == tb::QueueCheck::NEAR || check.kind == tb::QueueCheck::MOST) {
            double rate = meter.delivered_rate(check.queues, from, to);
            bool passed = check.kind == tb::QueueCheck::NEAR ? std::fabs(rate - check.rate) <= check.tolerance * check.rate
                                                             : rate <= check.rate;
            if (check.kind == tb::QueueCheck::NEAR)
                snprintf(text, sizeof text, "%.4f M events/s delivered from %.1f to %.1f us, %.4f M expected within %.2f %%, "
                         "off by %+.3f %%, %.4f M offered (%s)", rate * 1e-6, check.from_ps * 1e-6, check.to_ps * 1e-6,
                         check.rate * 1e-6, check.tolerance * 100, (rate / check.rate - 1) * 100, offered * 1e-6,
                         check.where.c_str());
            else
                snprintf(text, sizeof text, "%.4f M events/s delivered from %.1f to %.1f us, at most %.4f M expected, "
                         "%.4f M offered (%s)", rate * 1e-6, check.from_ps * 1e-6, check.to_ps * 1e-6, check.rate * 1e-6,
                         offered * 1e-6, check.where.c_str());
            add("delivered rate of " + name, ran && passed, text);
        } else if (check.kind == tb::QueueCheck::SHARE) {
            double rate = meter.first_rate(check.queues, from, to);
            snprintf(text, sizeof text, "%.4f M events/s first delivered from %.1f to %.1f us, %.4f M offered, share %.4f, "
                     "at least %.4f expected (%s)", rate * 1e-6, check.from_ps * 1e-6, check.to_ps * 1e-6, offered * 1e-6,
                     offered > 0 ? rate / offered : 0.0, check.share, check.where.c_str());
            add("share delivered of " + name, ran && offered > 0 && rate >= check.share * offered, text);
        } else {
            double at = -1;
            long most = meter.busiest(check.queues[0], check.length_ps, from, to, &at);
            bool passed = (check.burst_min < 0 || most >= check.burst_min) && (check.burst_max < 0 || most <= check.burst_max);
            std::string range = check.burst_max < 0 ? "at least " + std::to_string(check.burst_min)
                              : check.burst_min < 0 ? "at most " + std::to_string(check.burst_max)
                              : std::to_string(check.burst_min) + " to " + std::to_string(check.burst_max);
            snprintf(text, sizeof text, "most events delivered within %.3f us %ld, from %.3f us, in %.1f to %.1f us; "
                     "%s expected (%s)", check.length_ps * 1e-6, most, (at - traffic_start) * 1e-6, check.from_ps * 1e-6,
                     check.to_ps * 1e-6, range.c_str(), check.where.c_str());
            add("burst of " + name, ran && passed, text);
        }
    }
    if (config.expect.digest) {
        snprintf(text, sizeof text, "0x%08X, 0x%08X expected", meter.digest(), uint32_t(config.expect.digest_value));
        add("deliveries digest", links_came_up && drained && meter.digest() == uint32_t(config.expect.digest_value), text);
    }

    int passed = 0, failed = 0;
    for (const Check& check : checks) {
        printf("%s %s%s%s\n", check.passed ? "PASS" : "FAIL", check.name.c_str(), check.detail.empty() ? "" : ": ",
               check.detail.c_str());
        (check.passed ? passed : failed)++;
    }
    printf("%d passed, %d failed\n", passed, failed);
    fflush(stdout);
    return failed == 0 ? 0 : 1;
}
