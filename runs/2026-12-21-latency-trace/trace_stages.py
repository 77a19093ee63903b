#!/usr/bin/env python3
# Event trace stages
"""usage: trace_stages.py events LOG TRACE [COUNT]
       trace_stages.py flows TRACE START [FLOW ...]"""
import collections
import re
import statistics
import sys

BUDGET = [("first bit to frame check", 126.7), ("to ingress write", 60.0), ("to ingress pop", 55.6),
          ("to append", 311.1), ("to ready-list pop", 400.0), ("to header in frame FIFO", 266.7),
          ("to header take", 214.4), ("to first bit out", 44.4)]

EVENT = re.compile(r"\s+event (\d+) host (\d+) core (\d+) tag (\d+): ([\d.]+) ns, in ([\d.]+) us, "
                   r"header out ([\d.]+) us(.*)")


def read_slowest(log, count):
    events = []
    for line in open(log):
        match = EVENT.match(line)
        if not match:
            continue
        stages = collections.defaultdict(list)
        for part in match.group(8).split(", ")[1:]:
            kind, time = part.split()
            stages[kind].append(float(time) * 1e6)
        events.append(dict(id=int(match.group(1)), host=int(match.group(2)), core=int(match.group(3)),
                           latency=float(match.group(5)), first=float(match.group(6)) * 1e6,
                           out=float(match.group(7)) * 1e6, stages=stages))
    if not events:
        sys.exit(f"ERROR: no slowest events in {log}")
    return events[:count]


def event_rows(log, trace, count):
    events = read_slowest(log, count)
    takes = collections.defaultdict(list)
    pops = collections.defaultdict(list)
    frames = collections.defaultdict(list)
    for line in open(trace):
        field = line.split()
        if field[0] == "tx_take":
            takes[int(field[1])].append((int(field[4]), int(field[2]), int(field[3])))
        elif field[0] == "ready_pop":
            pops[int(field[1])].append(int(field[3]))
        elif field[0] in ("header", "frame"):
            frames[int(field[1])].append((int(field[4]), int(field[2]), field[0] == "frame"))

    rows = []
    for event in events:
        link, core, stage = event["host"], event["core"], event["stages"]
        header = stage["header"][0]
        take = min(t for t, c, kind in takes[link] if t >= header and c == core and kind == 0)
        bounds = [event["first"], stage["rx_frame"][0], stage["ingress"][0], stage["pop"][0],
                  stage["append"][0], stage["ready_pop"][0], header, take, event["out"]]
        times = [(b - a) / 1e3 for a, b in zip(bounds, bounds[1:])]

        # Log times are rounded to 1 ns, so a pop in the append's own cycle or the event's own pop is left out
        append, pop = stage["append"][0], stage["ready_pop"][0]
        ahead = sum(1 for t in pops[link] if append + 1000 <= t < pop - 1000)
        previous = max([t for t, c, is_event in frames[link] if c == core and is_event and t < header] + [0])
        preparation = max(0.0, (previous - append) / 1e3)
        sent = sum(1 for t, c, is_event in frames[link] if c == core and t < pop)
        taken = sum(1 for t, c, kind in takes[link] if c == core and t < pop)
        own = sum(1 for t, c, kind in takes[link] if header < t < take and c == core)
        others = sum(1 for t, c, kind in takes[link] if header < t < take and c != core)
        rows.append(dict(event=event, times=times, ahead=ahead, preparation=preparation, owed=sent - taken,
                         own=own, others=others, header_out=(event["out"] - header) / 1e3))
    return rows


def print_events(log, trace, count):
    print("budget rows, busy link: " + ", ".join(f"{name} {value}" for name, value in BUDGET))
    failed = 0
    for row in event_rows(log, trace, count):
        event = row["event"]

        # Stop on a wait long enough for the testbench to match a later header of the core
        if min(row["times"]) < 0:
            print(f"ERROR: event {event['id']}: stages out of order, the trace matched another burst")
            failed += 1
            continue
        print(f"event {event['id']} host {event['host']} core {event['core']}: {event['latency']:.1f} ns, stages "
              + " ".join(f"{t:.1f}" for t in row["times"])
              + f"; choices ahead {row['ahead']}, previous burst in preparation {row['preparation']:.0f} ns"
              f" after the append, frames owed at the pop {row['owed']}, taken before the header: own"
              f" {row['own']}, other cores {row['others']}")
    if failed:
        sys.exit(f"ERROR: {failed} events not split")


def print_flows(trace, start, wanted):
    pops = collections.defaultdict(list)
    appends = collections.defaultdict(list)
    flow_of = {}
    frames = collections.defaultdict(list)
    for line in open(trace):
        field = line.split()
        if field[0] == "ready_pop":
            pops[int(field[2])].append(int(field[3]) / 1e6)
        elif field[0] == "append":
            appends[int(field[1])].append(int(field[2]) / 1e6)
        elif field[0] == "rx_frame":
            flow_of[int(field[2])] = int(field[3])
        elif field[0] == "frame" and int(field[3]) in flow_of:
            frames[flow_of[int(field[3])]].append(int(field[4]) / 1e6)

    # Take the 48 flows with the most bursts when none are named
    flows = wanted or sorted(pops, key=lambda flow: -len(pops[flow]))[:48]
    send, hold, wait = [], [], []
    for flow in flows:
        times = [t for t in pops[flow] if t > start]
        flow_send = flow_hold = flow_wait = 0.0
        for first, second in zip(times, times[1:]):
            burst = [t for t in frames[flow] if first <= t < second]
            release = [t for t in appends[flow] if first < t <= second]
            if not burst or not release:
                continue
            send.append(burst[-1] - first)
            hold.append(release[-1] - burst[-1])
            wait.append(second - release[-1])
            flow_send += send[-1]
            flow_hold += hold[-1]
            flow_wait += wait[-1]
        if wanted and times:
            print(f"flow {flow}: {len(times)} bursts after {start} us, last pop at {times[-1]:.1f} us, send"
                  f" {flow_send:.1f} us, hold and completion {flow_hold:.1f} us, wait for a choice {flow_wait:.1f} us")
    if not send:
        sys.exit("ERROR: no complete burst cycle found")
    for name, values in (("pop to last event frame into the frame FIFO", send),
                         ("last frame to the release append (hold and completion)", hold),
                         ("release append to the next pop", wait)):
        print(f"{name}: {len(values)} bursts, mean {statistics.mean(values):.2f} us,"
              f" median {statistics.median(values):.2f} us, max {max(values):.2f} us")


if __name__ == "__main__":
    if len(sys.argv) >= 4 and sys.argv[1] == "events":
        print_events(sys.argv[2], sys.argv[3], int(sys.argv[4]) if len(sys.argv) > 4 else 12)
    elif len(sys.argv) >= 4 and sys.argv[1] == "flows":
        print_flows(sys.argv[2], float(sys.argv[3]), [int(flow) for flow in sys.argv[4:]])
    else:
        sys.exit(__doc__)
