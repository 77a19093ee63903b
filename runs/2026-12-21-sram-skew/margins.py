#!/usr/bin/env python3
"""SRAM budget margins for capture and forwarded clock phases."""
import argparse

T = 7.5
STEP = 1.875 / 8

# device figures, Trellis speed 8, ns
COMMAND_OUT = (2.84, 3.21)
CLOCK_OUT = (2.56, 2.94)
ENABLE_OUT = (2.88, 3.31)
INPUT = (0.92, 0.97)
REGISTER_SETUP, REGISTER_HOLD = 0.32, 0.26

# assumed SRAM part and skews, ns
SETUP, HOLD = 1.5, 0.5
CLOCK_TO_VALID, OUTPUT_HOLD = 4.2, 1.5
HIGH_Z, LOW_Z = 3.5, 1.5
CLOCK_SKEW = 0.25


def margins(capture, forward, flight, board_skew):
    """Every SRAM budget row; capture is the lag of clk_sram_capture and
    forward the extra lag of the forwarded SRAM clock, both after clk_sram."""
    skew = CLOCK_SKEW + board_skew
    edge = T / 2 + forward
    return {
        "address setup": edge + CLOCK_OUT[0] - COMMAND_OUT[1] - skew - SETUP,
        "address hold": T + COMMAND_OUT[0] - (edge + CLOCK_OUT[1]) - skew - HOLD,
        "write data setup": edge + CLOCK_OUT[0] - (capture + COMMAND_OUT[1]) - skew - SETUP,
        "write data hold": T + capture + COMMAND_OUT[0] - (edge + CLOCK_OUT[1]) - skew - HOLD,
        "read setup": 2 * T + capture - (edge + CLOCK_OUT[1] + 2 * flight + CLOCK_TO_VALID + INPUT[1])
                      - REGISTER_SETUP - skew,
        "read hold": T + edge + CLOCK_OUT[0] + 2 * flight + OUTPUT_HOLD + INPUT[0] - (2 * T + capture)
                     - REGISTER_HOLD - skew,
        "read to write": capture + ENABLE_OUT[0] - (edge - 2 * T + CLOCK_OUT[1] + HIGH_Z + 2 * flight) - skew,
        "write to read": edge + CLOCK_OUT[0] + T + LOW_Z - (T + capture + ENABLE_OUT[1]) - skew,
    }


def smallest(capture, forward, low, high, board_skew):
    rows = {}
    for flight in (low, high):
        for name, value in margins(capture, forward, flight, board_skew).items():
            rows[name] = min(rows.get(name, value), value)
    return rows


def flight_range(capture, forward, board_skew, floor):
    ok = [f / 1000 for f in range(0, 3001)
          if min(margins(capture, forward, f / 1000, board_skew).values()) >= floor - 1e-9]
    return (ok[0], ok[-1]) if ok else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--board-skew", type=float, default=0.1)
    parser.add_argument("--low", type=float, default=0.31)
    parser.add_argument("--high", type=float, default=1.55)
    args = parser.parse_args()

    # print each row at the present phase
    print(f"rows at 4 steps (0.94 ns), forwarded clock unmoved, board skew {args.board_skew} ns")
    for flight in (0.31, 0.5, 1.0, 1.5, 1.55):
        values = margins(4 * STEP, 0, flight, args.board_skew)
        print(f"  flight {flight:.2f}: " + ", ".join(f"{k} {v:.2f}" for k, v in values.items()))

    # compare capture and forwarded clock phases
    print(f"\nsmallest margin over flights {args.low} to {args.high} ns, and flight ranges")
    print("  capture  forward  wd-setup  rd-setup  rd-hold  addr-setup  addr-hold  smallest  "
          "range>=0.3  range>=0.5")
    for forward_steps in (-2, 0, 2):
        for steps in range(0, 9):
            capture, forward = steps * STEP, forward_steps * STEP
            rows = smallest(capture, forward, args.low, args.high, args.board_skew)
            low3 = flight_range(capture, forward, args.board_skew, 0.3)
            low5 = flight_range(capture, forward, args.board_skew, 0.5)
            text = lambda r: f"{r[0]:.2f}-{r[1]:.2f}" if r else "none"
            print(f"  {steps:>2} st   {forward_steps:>3} st  {rows['write data setup']:8.2f}  "
                  f"{rows['read setup']:8.2f}  {rows['read hold']:7.2f}  {rows['address setup']:10.2f}  "
                  f"{rows['address hold']:9.2f}  {min(rows.values()):8.2f}  {text(low3):>10}  {text(low5):>10}")

    # show the sums that no phase moves
    print("\nsums that no phase moves, at the flight range's ends")
    for flight in (args.low, args.high):
        m = margins(0, 0, flight, args.board_skew)
        print(f"  flight {flight:.2f}: write data setup + read setup {m['write data setup'] + m['read setup']:.2f}")
    window = margins(0, 0, 1.0, args.board_skew)
    spread = 2 * (args.high - args.low)
    print(f"  read setup + read hold {window['read setup'] + window['read hold']:.2f} at one flight, "
          f"{window['read setup'] + window['read hold'] - spread:.2f} over the range")


if __name__ == "__main__":
    main()
