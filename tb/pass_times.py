#!/usr/bin/env python3
# Pass times of a round-robin spread run

import argparse
import statistics
import sys


def main():
    parser = argparse.ArgumentParser(description="Split the rounds of a round-robin run log into passes")
    parser.add_argument("log")
    parser.add_argument("--frames", type=int, default=32, help="frames per pass")
    parser.add_argument("--passes", type=int, default=4, help="passes per round, the last completing the lines")
    parser.add_argument("--skip", type=int, default=2, help="rounds left out at each end")
    args = parser.parse_args()

    # Read the new frames, the line frames and the grants in order
    starts = {}
    lines = []
    short = []
    grants = []
    with open(args.log) as handle:
        for text in handle:
            words = text.split()
            if not words:
                continue
            if words[0] == "ANEW":
                starts[int(words[3])] = int(words[1])
            elif words[0] == "LINE":
                lines.append(int(words[1]))
            elif words[0] in ("WB", "INT"):
                short.append(int(words[1]))
            elif words[0] == "LOOP":
                grants.append(int(words[1]))
    round_frames = args.frames * args.passes
    rounds = len(starts) // round_frames
    if rounds < 2 * args.skip + 1 or len(lines) % rounds or len(grants) < len(starts):
        print("pass_times: %d frames, %d lines and %d loops do not make whole rounds"
              % (len(starts), len(lines), len(grants)))
        return 1
    per_round = len(lines) // rounds
    middle = range(args.skip, rounds - args.skip)
    print("%d rounds of %d frames and %d lines, rounds %d to %d used"
          % (rounds, round_frames, per_round, middle[0], middle[-1]))

    # Time from the first frame of each pass to the first frame of the next
    def pass_time(number, index):
        first = number * round_frames + index * args.frames
        return (starts[first + args.frames] - starts[first]) / 1000

    for index in range(args.passes):
        times = [pass_time(number, index) for number in middle]
        print("pass %d: mean %.1f ns, least %.1f ns, most %.1f ns"
              % (index + 1, statistics.mean(times), min(times), max(times)))
    rounds_ns = [(starts[(number + 1) * round_frames] - starts[number * round_frames]) / 1000 for number in middle]
    print("round: mean %.1f ns, %.2f M records/s" % (statistics.mean(rounds_ns),
                                                     4 * round_frames * 1000 / statistics.mean(rounds_ns)))

    # Split the last pass at its first line, its last grant and its last frame
    steps = {"first frame to its first line frame": [], "line output of the round": [],
             "short frames among the lines": [], "output left at the last grant": [],
             "last grant to its frame": [], "last frame to the next pass": []}
    for number in middle:
        first = number * round_frames + (args.passes - 1) * args.frames
        last = (number + 1) * round_frames - 1
        line_first = lines[number * per_round]
        line_end = lines[(number + 1) * per_round - 1] + 68000
        steps["first frame to its first line frame"].append(line_first - starts[first])
        steps["line output of the round"].append(line_end - line_first)
        steps["short frames among the lines"].append(1000 * sum(line_first <= t <= line_end for t in short))
        steps["output left at the last grant"].append(line_end - grants[last])
        steps["last grant to its frame"].append(starts[last] - grants[last])
        steps["last frame to the next pass"].append(starts[last + 1] - starts[last])
    for name, values in steps.items():
        print("last pass, %s: mean %.1f, least %.1f" % (name, statistics.mean(values) / 1000, min(values) / 1000))
    return 0


if __name__ == "__main__":
    sys.exit(main())
