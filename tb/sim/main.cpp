// Top-level testbench main
#include <chrono>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "verilated.h"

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

double now_ps() { return double(context->time()); }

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

}  // namespace

int tb_printf(const char* format, ...) {
    char buffer[4096];
    va_list arguments;
    va_start(arguments, format);
    int length = vsnprintf(buffer, sizeof buffer, format, arguments);
    va_end(arguments);
    if (strstr(buffer, "ERROR") || strstr(buffer, "%Error") || strstr(buffer, "%Fatal")) design_errors++;
    fputs(buffer, stdout);
    return length;
}

long tb_design_errors() { return design_errors; }

int main(int argc, char** argv) {
    std::string case_path;
    double progress_ps = 20e6;
    for (int i = 1; i < argc; i++) {
        std::string argument = argv[i];
        if (argument == "--progress" && i + 1 < argc) progress_ps = std::stod(argv[++i]) * 1e6;
        else if (argument.rfind("+", 0) == 0) continue;
        else case_path = argument;
    }
    if (case_path.empty()) {
        fprintf(stderr, "usage: %s [--progress MICROSECONDS] CASE_FILE\n", argv[0]);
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
    context->fatalOnError(false);
    context->errorLimit(1000000);
    auto top = std::make_unique<Vtb_top>(context, "tb_top");

    tb::Checker checker;
    std::vector<std::unique_ptr<tb::Host>> hosts;
    for (int h = 0; h < tb::HOSTS; h++)
        hosts.push_back(std::make_unique<tb::Host>(h, config, checker, config.seed * 7919 + uint64_t(h) * 104729 + 1));
    checker.set_accept_through([&hosts](int host, uint32_t id, double time_ps) { hosts[host]->accept_through(id, time_ps); });
    tb::DeviceStub::instance().configure(config, now_ps);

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

    enum Stage { RESET, STARTUP, TRAFFIC, DRAIN, DONE } stage = RESET;
    std::vector<Check> checks;
    bool links_came_up = false;
    bool drained = false;
    double traffic_start = 0, traffic_end = 0, next_progress = progress_ps;
    auto wall_start = std::chrono::steady_clock::now();
    const uint64_t NEVER = ~uint64_t(0);
    uint64_t stage_time = uint64_t(config.reset_ps);

    // Advance to the next host pin change or design event, whichever is first
    while (stage != DONE && !context->gotFinish()) {
        uint64_t next = top->eventsPending() ? top->nextTimeSlot() : NEVER;
        for (auto& host : hosts) next = std::min(next, host->next_pin_time());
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
        }
        top->eval();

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

        if (top->status != last_status || bool(top->irq_n) != last_irq) {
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
        if (next < stage_time && stage != STARTUP && stage != DRAIN) continue;
        switch (stage) {
            case RESET:
                top->board_reset_n = 1;
                printf("board reset released at %.3f us\n", now * 1e-6);
                stage = STARTUP;
                stage_time = uint64_t(now + config.start_limit_ps);
                break;
            case STARTUP: {
                bool all_up = true;
                for (auto& host : hosts) all_up = all_up && host->up();
                if (all_up) {
                    links_came_up = true;
                    traffic_start = now + 1e6;
                    traffic_end = traffic_start + config.run_ps;
                    double warmup = std::min(10e6, config.run_ps / 5);
                    checker.set_window(traffic_start + warmup, traffic_end);
                    for (auto& host : hosts) host->start_traffic(traffic_start, traffic_end);
                    printf("all links up at %.3f us, traffic from %.3f to %.3f us\n", now * 1e-6,
                           traffic_start * 1e-6, traffic_end * 1e-6);
                    stage = TRAFFIC;
                    stage_time = uint64_t(traffic_end);
                } else if (next >= stage_time) {
                    for (int h = 0; h < tb::HOSTS; h++)
                        printf("host %d: %s\n", h, hosts[h]->state().c_str());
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
                bool idle = checker.drained();
                for (auto& host : hosts) idle = idle && host->idle();
                if (idle) {
                    drained = true;
                    printf("drained at %.3f us\n", now * 1e-6);
                    stage = DONE;
                } else if (next >= stage_time) {
                    printf("ERROR: time-out after %.0f us of drain, %ld events outstanding\n", config.drain_ps * 1e-6,
                           checker.outstanding());
                    for (int h = 0; h < tb::HOSTS; h++)
                        printf("host %d: %s\n", h, hosts[h]->state().c_str());
                    stage = DONE;
                }
                break;
            }
            case DONE:
                break;
        }
    }
    double end_ps = now_ps();
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    top->final();

    long shared_violations = -1;
    if (links_came_up) {
        if (drained) checker.final_check(end_ps);
        shared_violations = checker.shared_violations(end_ps);
    }

    // Report
    printf("\nresults for case %s at %.3f us\n", config.name.c_str(), end_ps * 1e-6);
    for (int h = 0; h < tb::HOSTS; h++) {
        const tb::HostCounters& c = hosts[h]->counters();
        printf("host %d: generated %ld, frames %ld, resent %ld, go-backs %ld, timeouts %ld, retries sent %ld, "
               "received %ld, rejects %ld, link inits %ld, injected errors in %ld out %ld, discarded %ld, bad %ld\n",
               h, hosts[h]->generated(), c.frames_sent, c.resent_frames, c.go_backs, c.timeouts, c.retries_sent,
               c.retries_received, c.rejects_received, c.link_inits, c.errors_injected_in, c.errors_injected_out,
               c.discarded, c.bad_frames);
    }
    checker.report(stdout, config);
    if (checker.shared_scoreboard()) checker.shared_summary(stdout);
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
        snprintf(text, sizeof text, "%ld violations", shared_violations);
        add("shared scoreboard", shared_violations == 0, shared_violations < 0 ? "not run, the links did not come up" : text);
    } else {
        add("shared scoreboard", false, "the reference model's scoreboard library is not built in");
    }
    long simulator_errors = long(context->errorCount()) + (context->gotError() ? 1 : 0);
    snprintf(text, sizeof text, "%ld ERROR lines, %ld simulator errors", tb_design_errors(), simulator_errors);
    add("design assertions", tb_design_errors() == 0 && simulator_errors == 0, text);
    long sram_violations = sram_control.violations + sram_data.violations;
    snprintf(text, sizeof text, "%ld violations", sram_violations);
    add("SRAM input timing", sram_violations == 0, text);
    long minimum = config.expect.delivered_min > 0 ? config.expect.delivered_min : 1;
    snprintf(text, sizeof text, "%ld completed, at least %ld expected", checker.completed(), minimum);
    add("traffic delivered", checker.completed() >= minimum, text);
    if (config.expect.latency_max_ps > 0) {
        snprintf(text, sizeof text, "max %.1f ns, limit %.1f ns", checker.latency_max_ps() * 1e-3,
                 config.expect.latency_max_ps * 1e-3);
        add("free-flow latency", checker.latency_max_ps() > 0 && checker.latency_max_ps() <= config.expect.latency_max_ps, text);
    }
    if (config.expect.rate_min > 0) {
        snprintf(text, sizeof text, "%.2f M events/s, at least %.2f expected", checker.window_rate() * 1e-6,
                 config.expect.rate_min * 1e-6);
        add("delivered rate", checker.window_rate() >= config.expect.rate_min, text);
    }
    if (config.expect.rejects_min > 0) {
        snprintf(text, sizeof text, "%ld rejects, at least %ld expected", checker.rejects(), config.expect.rejects_min);
        add("rejects seen", checker.rejects() >= config.expect.rejects_min, text);
    }
    if (config.expect.returned_min > 0) {
        snprintf(text, sizeof text, "%ld returned bursts, at least %ld expected", checker.returned_bursts(),
                 config.expect.returned_min);
        add("bursts returned", checker.returned_bursts() >= config.expect.returned_min, text);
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
