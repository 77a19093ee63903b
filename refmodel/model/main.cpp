// Reference model driver

#include <chrono>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

#include "scoreboard.h"
#include "traffic.h"

using namespace sched;

namespace {

// Completions cross the inbound link within 780 cycles, retry included
constexpr uint64_t kSettleTime = 800;

void usage(FILE *out)
{
    fprintf(out,
            "usage: refmodel [options]\n"
            "  --seed N                 random seed (1)\n"
            "  --events N               events to generate (2000000)\n"
            "  --no-drops               no link drops\n"
            "  --no-overload            no overload phases, so rarely a spill\n"
            "  --no-orphans             serve every queue from two hosts\n"
            "  --no-hot-flows           flows drawn uniformly\n"
            "  --no-shaper              leave every queue unshaped\n"
            "  --shaper-change-us N     mean time between shaper register writes (500)\n"
            "  --other-queue N          events in a thousand that name a random queue, not their flow's (10)\n"
            "  --probe-us N             a host's resend interval for each queue with set-aside events (10)\n"
            "  --slow-profiles N        percent of profile draws below a busy queue's arrival rate (10)\n"
            "  --train-length N         mean events in a train of one flow (1, no trains)\n"
            "  --trains N               trains each host interleaves (4)\n"
            "  --ordered-completions    each core completes its bursts in order\n"
            "  --drop-interval-us N     mean time between drops of one link (15000)\n"
            "  --spill-threshold N      free slots below which the spill starts (512)\n"
            "  --refill-threshold N     free slots from which the spill drains (4096)\n"
            "  --spill-orphan RULE      tail, park or park-all, for events of orphaned queues (park-all)\n"
            "  --plant FAULT            double-binding, reorder, loss, duplication, host-reorder,\n"
            "                           short-burst, doubt-loss, lost-debits or oldest-probe\n"
            "  --abort-on-first         abort at the first violation\n"
            "  --no-append-order        check order per host only, and no burst size\n"
            "  --no-completion-acks     decide bursts in doubt by the flow's next delivery only\n"
            "  --progress N             accepted events between progress lines (10000000)\n");
}

uint64_t number(const char *text, const char *option)
{
    char *end = nullptr;
    unsigned long long value = strtoull(text, &end, 0);
    if (!end || *end != '\0') {
        fprintf(stderr, "refmodel: %s needs a number, got '%s'\n", option, text);
        exit(2);
    }
    return value;
}

const char *rule_name(OrphanRule rule)
{
    switch (rule) {
    case OrphanRule::tail:
        return "tail";
    case OrphanRule::park:
        return "park";
    default:
        return "park-all";
    }
}

const char *fault_name(Fault fault)
{
    switch (fault) {
    case Fault::double_binding:
        return "double-binding";
    case Fault::reorder:
        return "reorder";
    case Fault::loss:
        return "loss";
    case Fault::duplication:
        return "duplication";
    case Fault::host_reorder:
        return "host-reorder";
    case Fault::short_burst:
        return "short-burst";
    case Fault::doubt_loss:
        return "doubt-loss";
    case Fault::lost_debits:
        return "lost-debits";
    case Fault::oldest_probe:
        return "oldest-probe";
    default:
        return "none";
    }
}

}  // namespace

int main(int argc, char **argv)
{
    TrafficOptions options;
    bool abort_on_first = false;
    bool append_order = true;
    bool completion_acks = true;

    // Parse options
    for (int i = 1; i < argc; i++) {
        std::string option = argv[i];
        auto value = [&]() -> const char * {
            if (i + 1 >= argc) {
                fprintf(stderr, "refmodel: %s needs a value\n", option.c_str());
                exit(2);
            }
            return argv[++i];
        };
        if (option == "--seed") {
            options.seed = number(value(), "--seed");
        } else if (option == "--events") {
            options.events = number(value(), "--events");
        } else if (option == "--no-drops") {
            options.drops = false;
        } else if (option == "--no-overload") {
            options.overload = false;
        } else if (option == "--no-orphans") {
            options.orphans = false;
        } else if (option == "--no-hot-flows") {
            options.hot_flows = false;
        } else if (option == "--no-shaper") {
            options.shaper = false;
        } else if (option == "--slow-profiles") {
            options.slow_profile_share = int(number(value(), "--slow-profiles"));
        } else if (option == "--other-queue") {
            options.other_queue_permille = int(number(value(), "--other-queue"));
        } else if (option == "--probe-us") {
            options.probe_interval = number(value(), "--probe-us") * kCyclesPerMicrosecond;
        } else if (option == "--shaper-change-us") {
            options.shaper_change_interval = number(value(), "--shaper-change-us") * kCyclesPerMicrosecond;
        } else if (option == "--train-length") {
            options.train_length = int(number(value(), "--train-length"));
        } else if (option == "--trains") {
            options.trains = int(number(value(), "--trains"));
        } else if (option == "--ordered-completions") {
            options.shuffled_completions = false;
        } else if (option == "--drop-interval-us") {
            options.drop_interval = number(value(), "--drop-interval-us") * kCyclesPerMicrosecond;
        } else if (option == "--spill-threshold") {
            options.device.spill_threshold = int(number(value(), "--spill-threshold"));
        } else if (option == "--refill-threshold") {
            options.device.refill_threshold = int(number(value(), "--refill-threshold"));
        } else if (option == "--spill-orphan") {
            std::string rule = value();
            if (rule == "tail")
                options.device.orphan_rule = OrphanRule::tail;
            else if (rule == "park")
                options.device.orphan_rule = OrphanRule::park;
            else if (rule == "park-all")
                options.device.orphan_rule = OrphanRule::park_all;
            else {
                fprintf(stderr, "refmodel: unknown spill orphan rule '%s'\n", rule.c_str());
                return 2;
            }
        } else if (option == "--plant") {
            std::string fault = value();
            if (fault == "double-binding")
                options.device.fault = Fault::double_binding;
            else if (fault == "reorder")
                options.device.fault = Fault::reorder;
            else if (fault == "loss")
                options.device.fault = Fault::loss;
            else if (fault == "duplication")
                options.device.fault = Fault::duplication;
            else if (fault == "host-reorder")
                options.device.fault = Fault::host_reorder;
            else if (fault == "short-burst")
                options.device.fault = Fault::short_burst;
            else if (fault == "doubt-loss")
                options.device.fault = Fault::doubt_loss;
            else if (fault == "lost-debits")
                options.device.fault = Fault::lost_debits;
            else if (fault == "oldest-probe")
                options.device.fault = Fault::oldest_probe;
            else if (fault != "none") {
                fprintf(stderr, "refmodel: unknown fault '%s'\n", fault.c_str());
                return 2;
            }
        } else if (option == "--abort-on-first") {
            abort_on_first = true;
        } else if (option == "--no-append-order") {
            append_order = false;
        } else if (option == "--no-completion-acks") {
            completion_acks = false;
        } else if (option == "--progress") {
            options.progress = number(value(), "--progress");
        } else if (option == "--help" || option == "-h") {
            usage(stdout);
            return 0;
        } else {
            fprintf(stderr, "refmodel: unknown option '%s'\n", option.c_str());
            usage(stderr);
            return 2;
        }
    }
    if (options.progress == 0)
        options.progress = ~uint64_t(0);

    printf("refmodel: seed %" PRIu64 ", %" PRIu64 " events, drops %s, overload %s, orphans %s, hot flows %s, "
           "trains %d of mean length %d, completions %s, spill orphan rule %s, shaper %s, planted fault %s\n",
           options.seed, options.events, options.drops ? "on" : "off", options.overload ? "on" : "off",
           options.orphans ? "on" : "off", options.hot_flows ? "on" : "off", options.trains, options.train_length,
           options.shuffled_completions ? "shuffled" : "ordered",
           rule_name(options.device.orphan_rule), options.shaper ? "on" : "off", fault_name(options.device.fault));
    fflush(stdout);

    // Run the model against the scoreboard
    ScoreboardOptions board_options;
    board_options.abort_on_first = abort_on_first;
    board_options.settle_time = kSettleTime;
    board_options.print_limit = 10;
    board_options.log = stdout;
    Scoreboard board(board_options);
    board.set_append_order(append_order);
    board.set_completion_acks(completion_acks);
    Traffic traffic(options, board);
    auto start = std::chrono::steady_clock::now();
    bool drained = traffic.run();
    uint64_t violations = board.finish(traffic.now());
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    uint64_t idle_errors = drained ? traffic.device().check_idle_state() : 0;

    // Print the summary
    const TrafficCounters &counts = traffic.counters();
    const DeviceCounters &device = traffic.device().counters();
    double bursts = double(device.dispatches ? device.dispatches : 1);
    printf("refmodel summary\n");
    printf("  seed                     %" PRIu64 "\n", options.seed);
    printf("  simulated time           %.3f ms\n", double(traffic.now()) / (1000.0 * kCyclesPerMicrosecond));
    printf("  wall time                %.1f s\n", seconds);
    printf("  generated                %" PRIu64 "\n", counts.generated);
    printf("  accepted                 %" PRIu64 "\n", counts.accepted);
    printf("  enqueued                 %" PRIu64 "\n", device.enqueued);
    printf("  delivered                %" PRIu64 "\n", counts.delivered);
    printf("  returned                 %" PRIu64 "\n", device.returned_events);
    printf("  returned bursts          %" PRIu64 "\n", device.returned_bursts);
    printf("  rejected                 %" PRIu64 "\n", counts.rejected);
    printf("  probes (accepted)        %" PRIu64 " (%" PRIu64 ")\n", counts.probes, counts.probes_accepted);
    printf("  resent after a probe     %" PRIu64 "\n", counts.resent);
    printf("  set-aside peak           %" PRIu64 " events, %" PRIu64 " queues of a host\n", counts.set_aside_peak,
           counts.aside_queues_peak);
    printf("  spilled                  %" PRIu64 " (%" PRIu64 " naming a shaped queue)\n", device.spilled,
           device.spilled_shaped);
    printf("  refilled                 %" PRIu64 "\n", device.refilled);
    printf("  spill episodes           %" PRIu64 "\n", device.spill_episodes);
    printf("  spill peak               %" PRIu64 "\n", device.spill_peak);
    printf("  longest drain            %.1f us\n", double(device.drain_ticks_peak) / kCyclesPerMicrosecond);
    printf("  orphan spill rewrites    %" PRIu64 "\n", device.orphan_rewrites);
    printf("  parked                   %" PRIu64 " (%" PRIu64 " from ingress)\n", device.parked,
           device.parked_from_ingress);
    printf("  unparked                 %" PRIu64 "\n", device.unparked);
    printf("  parking peak             %" PRIu64 "\n", device.parking_peak);
    printf("  parking passes           %" PRIu64 "\n", device.parking_passes);
    printf("  drops                    %" PRIu64 "\n", counts.drops);
    printf("  stale completions        %" PRIu64 "\n", device.stale_completions);
    printf("  completions sent         %" PRIu64 " (%" PRIu64 " held over a drop)\n", counts.completions_sent,
           counts.completions_held);
    printf("  completions              %" PRIu64 "\n", device.completions);
    printf("  bursts                   %" PRIu64 "\n", device.dispatches);
    printf("  mean burst               %.2f\n", double(device.dispatched_events) / bursts);
    printf("  head write-backs         %" PRIu64 "\n", device.write_backs);
    printf("  bursts emptying the flow %" PRIu64 "\n", device.full_takes);
    printf("  flushed frames           %" PRIu64 "\n", device.flushed_frames);
    printf("  queue mismatches         %" PRIu64 "\n", device.queue_mismatches);
    printf("  queue reassignments      %" PRIu64 " (%" PRIu64 " taken back)\n", counts.reassignments,
           counts.restores);
    printf("  overload phases          %" PRIu64 " (%" PRIu64 " with slow cores)\n", counts.overload_phases,
           counts.slow_phases);
    printf("  shaper writes            %" PRIu64 " profile, %" PRIu64 " queue, %" PRIu64 " pauses, %" PRIu64 " limit\n",
           counts.profile_writes, counts.queue_writes, counts.pauses, counts.limit_writes);
    printf("  profile joins            %" PRIu64 "\n", device.profile_joins);
    printf("  shaped pops (events)     %" PRIu64 " (%" PRIu64 ")\n", device.shaped_pops, device.shaped_events);
    printf("  refused pops             %" PRIu64 "\n", device.refused_pops);
    printf("  debits, waiting peak     %" PRIu64 ", %" PRIu64 "\n", device.debits, device.debit_peak);
    printf("  count range              %d to %d\n", device.least_count, device.most_count);
    printf("  slot limit episodes      %" PRIu64 ", HELD peak %" PRIu64 ", cycles with a held queue %" PRIu64 "\n",
           device.limit_episodes, device.held_peak, device.held_cycles);
    printf("  HELD above the limit     %" PRId64 " at most (limit %d then), cycles out of direct mode %" PRIu64 "\n",
           device.held_excess_peak, device.held_excess_limit, device.spill_hold_cycles);
    printf("  the same, queues out of tokens %" PRId64 " at most (limit %d then)\n", device.holdable_excess_peak,
           device.holdable_excess_limit);
    printf("  counted enqueues         %" PRIu64 " (%" PRIu64 " from the spill, %" PRIu64 " into unshaped queues)\n",
           device.counted_enqueues, device.counted_from_spill, device.counted_unshaped);
    printf("  host order errors        %" PRIu64 "\n", counts.host_order_errors);
    printf("  internal errors          %" PRIu64 "\n", device.internal_errors);
    printf("  planted faults           %" PRIu64 "\n", device.planted + counts.planted);
    printf("scoreboard summary\n");
    board.print_summary(stdout);

    // Decide the result
    int status = 0;
    if (!drained) {
        printf("refmodel: FAIL, the device did not drain\n");
        status = 2;
    } else if (options.device.fault != Fault::none && !traffic.fault_placed()) {
        printf("refmodel: FAIL, the planted fault %s found no place to go in\n", fault_name(options.device.fault));
        status = 3;
    } else if (violations != 0 || device.internal_errors != 0 || idle_errors != 0 || counts.host_order_errors != 0) {
        printf("refmodel: FAIL, %" PRIu64 " violations, %" PRIu64 " internal errors, %" PRIu64 " host order errors\n",
               violations, device.internal_errors, counts.host_order_errors);
        status = 1;
    } else {
        printf("refmodel: PASS\n");
    }
    return status;
}
