#!/usr/bin/env python3
# Empty pops of the event trace
"""usage: empty_pops.py LOG TRACE [LOG TRACE ...]

LOG is a design-point log with ``report slowest N`` for N above the count of
free-flow events, TRACE the event trace of the same run."""
import collections
import importlib.util
import os
import statistics
import sys

CORE_CYCLE = 11111.1
BUDGET_APPEND_TO_POP = 400.0
BUDGET_BUSY = 1478.9
LIMIT_CYCLES = 14

# Reuse the stage split of the latency trace run
here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location(
    "trace_stages", os.path.join(here, "..", "2026-12-21-latency-trace", "trace_stages.py"))
trace_stages = importlib.util.module_from_spec(spec)
spec.loader.exec_module(trace_stages)


def read_pops(trace):
    pops = collections.defaultdict(list)
    requests = collections.defaultdict(list)
    for line in open(trace):
        field = line.split()
        if field[0] == "pop_request":
            requests[int(field[1])].append((int(field[3]), int(field[2])))
        elif field[0] == "ready_pop":
            pops[int(field[1])].append((int(field[3]), False, -1))
        elif field[0] == "empty_pop":
            if len(field) != 4:
                sys.exit(f"ERROR: {trace}: empty_pop line without its queue: {line.strip()}")
            pops[int(field[1])].append((int(field[3]), True, int(field[2])))
    if not pops or not requests:
        sys.exit(f"ERROR: {trace}: no pop or pop_request lines")
    return pops, requests


def pop_figures(pops):
    total = empty = longest = 0
    runs = collections.Counter()
    for link, results in pops.items():
        results.sort()
        run = 0
        for time, is_empty, queue in results:
            total += 1
            if is_empty:
                empty += 1
                run += 1
            else:
                runs[run] += 1
                longest = max(longest, run)
                run = 0
    return total, empty, longest, runs


def race_figures(pops, requests):
    # Pair every answer with its request, then find the served pop of another assembler that emptied the queue
    served = collections.defaultdict(list)
    empties = []
    for link, results in pops.items():
        asked = requests[link]
        index = 0
        for time, is_empty, queue in results:
            while index + 1 < len(asked) and asked[index + 1][0] < time:
                index += 1
            request, requested_queue = asked[index]
            if is_empty:
                if requested_queue != queue:
                    sys.exit(f"ERROR: link {link}: empty pop of queue {queue} at {time} after a request of"
                             f" queue {requested_queue}")
                empties.append((link, queue, request, time))
            else:
                served[requested_queue].append((time, request, link))
    for queue in served:
        served[queue].sort()
    spread = collections.Counter()
    unmatched = 0
    for link, queue, request, answer in empties:
        before = [s for s in served[queue] if s[0] < answer and s[2] != link]
        if not before:
            unmatched += 1
            continue
        spread[round((request - before[-1][1]) / CORE_CYCLE)] += 1
    return spread, unmatched


def event_figures(log, trace, pops, requests):
    rows = trace_stages.event_rows(log, trace, 1 << 30)
    by_count = collections.defaultdict(list)
    clean = []
    costs = []
    most = (0, None)
    for row in rows:
        event = row["event"]
        link = event["host"]
        append, pop = event["stages"]["append"][0], event["stages"]["ready_pop"][0]
        empties = [time for time, is_empty, queue in pops[link] if is_empty and append + 1000 <= time < pop - 1000]
        ahead = len(empties)
        wait = row["times"][4]

        # Take each empty pop ahead from its request to the assembler's next request
        for answer in empties:
            asked = max(t for t, queue in requests[link] if t < answer)
            following = min(t for t, queue in requests[link] if t > answer)
            costs.append((following - asked) / CORE_CYCLE)
        by_count[ahead].append(wait)
        if ahead > most[0]:
            most = (ahead, event["id"], wait, event["latency"])
        if row["ahead"] == 0 and row["preparation"] == 0 and row["own"] == 0:
            clean.append((ahead, wait, event["latency"], event["id"]))
    return rows, by_count, clean, most, costs


def main(pairs):
    for log, trace in pairs:
        pops, requests = read_pops(trace)
        for link in requests:
            requests[link].sort()
        for link in pops:
            pops[link].sort()
        total, empty, longest, runs = pop_figures(pops)
        print(f"== {os.path.basename(log)}")
        print(f"pops {total}, empty {empty} ({100.0 * empty / total:.1f} %), longest run of empty pops"
              f" before a served pop {longest}")
        print("served pops by the empty pops just before them: "
              + ", ".join(f"{n}: {runs[n]}" for n in sorted(runs)))
        spread, unmatched = race_figures(pops, requests)
        print("empty pop's request less the request of the other assembler's served pop that emptied the queue,"
              " cycles: " + ", ".join(f"{n}: {spread[n]}" for n in sorted(spread))
              + f"; no served pop of another assembler found {unmatched}")

        rows, by_count, clean, most, costs = event_figures(log, trace, pops, requests)
        print(f"free-flow events {len(rows)}, with an empty pop of their assembler between append and pop"
              f" {sum(len(v) for n, v in by_count.items() if n > 0)}")
        for n in sorted(by_count):
            waits = by_count[n]
            print(f"  {n} empty pops ahead: {len(waits)} events, append to pop mean {statistics.mean(waits):.1f} ns,"
                  f" max {max(waits):.1f} ns")
        print(f"most empty pops ahead of one event: {most[0]} (event {most[1]}, append to pop {most[2]:.1f} ns,"
              f" {most[3]:.1f} ns in all)")
        spread = collections.Counter(round(c) for c in costs)
        print(f"empty pops ahead of an event, request to the next request: {len(costs)}, mean"
              f" {statistics.mean(costs):.1f} cycles, max {max(costs):.1f}, over {LIMIT_CYCLES} cycles"
              f" {sum(1 for c in costs if c > LIMIT_CYCLES + 0.05)}; cycles: "
              + ", ".join(f"{n}: {spread[n]}" for n in sorted(spread)))
        print(f"most empty pops ahead of an event that meets the visible conditions: {max(c[0] for c in clean)}")

        # Events that meet every condition the trace shows, split by empty pops ahead
        for label, chosen in (("no empty pop", [c for c in clean if c[0] == 0]),
                              ("with empty pops", [c for c in clean if c[0] > 0])):
            if not chosen:
                print(f"visible conditions met, {label}: no events")
                continue
            worst_wait = max(chosen, key=lambda c: c[1])
            worst_total = max(chosen, key=lambda c: c[2])
            over = sum(1 for c in chosen if c[1] > BUDGET_APPEND_TO_POP)
            print(f"visible conditions met, {label}: {len(chosen)} events, append to pop max {worst_wait[1]:.1f} ns"
                  f" (event {worst_wait[3]}), over {BUDGET_APPEND_TO_POP} ns {over}, latency max"
                  f" {worst_total[2]:.1f} ns (event {worst_total[3]}), over {BUDGET_BUSY} ns"
                  f" {sum(1 for c in chosen if c[2] > BUDGET_BUSY)}")


if __name__ == "__main__":
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        sys.exit(__doc__)
    main(list(zip(sys.argv[1::2], sys.argv[2::2])))
