#!/usr/bin/env python3
# Reference model and checker self-test

import json
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from casegen import expand                                   # noqa: E402
from check_run import Checker, Run                           # noqa: E402
from cqe_ref import crc8, crc16, crc32, ideal_writes, make_entry, prbs7  # noqa: E402

results = []


def report(name, good, detail=""):
    results.append(good)
    print("%s %s%s" % ("PASS" if good else "FAIL", name, (": " + detail) if detail else ""))


# Check the CRCs against a bytewise table implementation and catalogue values


def table_crc(data, poly, width, init):
    table = []
    for byte in range(256):
        value = byte << (width - 8)
        for _ in range(8):
            value = (value << 1) ^ poly if value & (1 << (width - 1)) else value << 1
        table.append(value & ((1 << width) - 1))
    crc = init
    for byte in data:
        crc = ((crc << 8) & ((1 << width) - 1)) ^ table[((crc >> (width - 8)) ^ byte) & 0xFF]
    return crc


def bits_of(data):
    return [(byte >> (7 - i)) & 1 for byte in data for i in range(8)]


check = b"123456789"
for name, function, poly, width, init, catalogue in (
        ("crc16", crc16, 0x1021, 16, 0xFFFF, 0x29B1),
        ("crc32", crc32, 0x04C11DB7, 32, 0xFFFFFFFF, 0x0376E6E7),
        ("crc8", crc8, 0x07, 8, 0x00, 0xF4)):
    bitwise = function(bits_of(check))
    table = table_crc(check, poly, width, init)
    report("%s_check_value" % name, bitwise == catalogue == table,
           "bitwise %x, table %x, catalogue %x" % (bitwise, table, catalogue))
    broken = function(bits_of(b"123456780"))
    report("%s_detects_change" % name, broken != catalogue, "%x" % broken)

sequence = prbs7(254)
report("prbs7_period", sequence[:127] == sequence[127:] and sum(sequence[:127]) == 64,
       "%d ones in a period" % sum(sequence[:127]))


# Build an ideal run log for a case


def ideal_log(expect):
    model, writes = ideal_writes(expect)
    lines = ["MARK 0 enable %s 0" % number for number in expect["queues"]]
    time = 1000000
    for frame in range(len(expect["frames"])):
        lines.append("ANEW %d %d %d 1" % (time, frame, frame))
        lines.append("ATX %d %d" % (time, frame))
        for item in writes:
            if item[1] == frame + 1:
                time += 70000
                if item[0] == "L":
                    lines.append("LINE %d 0 %x %d 0 %x" % (time, item[2], item[3], item[4]))
                elif item[0] == "W":
                    lines.append("WB %d 0 %x %x" % (time, item[2], item[3]))
                else:
                    lines.append("INT %d 0 %d %d" % (time, item[2], item[3]))
        time += 64000
    count = len(expect["frames"])
    lines.append("AEND %d %d %d" % (time, count, count))
    return lines


def run_checker(expect, lines):
    with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    checker = Checker(expect, Run(path))
    good = checker.check()
    os.unlink(path)
    return good, checker.failures


cases = {
    "in_order": "queue 1 size 6\npattern in_order 1 0 96\nsend\n",
    "last_late": "queue 2 size 7\npattern last_late 2 0 64\nsend\n",
    "reversed": "queue 3 size 6\npattern reversed_groups 3 0 64\nsend\n",
    "skip_written": "queue 4 size 6\nindices 4 4 5 6 7 0 1 2 3\nsend\n",
    "wrap": "queue 5 size 6\npattern in_order 5 0 62\nindices 5 64 62 63\nsend\n",
    "spread": "queue 6 size 6\nqueue 7 size 6\nqueue 8 size 6 interrupt vector 9\n"
              "spread 6 3 0 20\nsend\n",
    "spread_random": "queue 6 size 6\nqueue 7 size 6\nqueue 8 size 6\nqueue 9 size 6\n"
                     "spread_random 6 4 0 24 5\nsend\n",
    "vectors": "queue 6 size 6 interrupt vector 9\nqueue 7 size 6 interrupt vector 9\n"
               "queue 8 size 6 interrupt vector 10\nvector 10 count 2\nspread 6 3 0 24\nsend\n",
}

work = tempfile.mkdtemp()
logs = {}
for name, text in cases.items():
    path = os.path.join(work, name + ".case")
    with open(path, "w") as handle:
        handle.write(text)
    expand(path, os.path.join(work, name), False)
    with open(os.path.join(work, name, "expect.json")) as handle:
        expect = json.load(handle)
    lines = ideal_log(expect)
    good, failures = run_checker(expect, lines)
    report("checker_accepts_%s" % name, good, "; ".join(failures[:2]))
    logs[name] = (expect, lines)


# Expand a case and return its stimulus frames with their records


def expand_text(name, text):
    path = os.path.join(work, name + ".case")
    with open(path, "w") as handle:
        handle.write(text)
    case = expand(path, os.path.join(work, name), False)
    frames = []
    with open(os.path.join(work, name, "stim.txt")) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "fr":
                frames.append([int(p) for p in words[18:22]])
    records = [((r >> 117) & 0x7FF, (r >> 96) & 0xFFFF) for f in case.frames for r in f]
    return records, frames


# Random spread keeps each queue in ring order and follows its seed

records, _ = expand_text("random_a", "queue 6 size 6\nqueue 7 size 6\nqueue 8 size 6\n"
                         "spread_random 6 3 4 20 11\nsend\n")
again, _ = expand_text("random_b", "queue 6 size 6\nqueue 7 size 6\nqueue 8 size 6\n"
                       "spread_random 6 3 4 20 11\nsend\n")
other, _ = expand_text("random_c", "queue 6 size 6\nqueue 7 size 6\nqueue 8 size 6\n"
                       "spread_random 6 3 4 20 12\nsend\n")
per_queue = {q: [i for rq, i in records if rq == q] for q in (6, 7, 8)}
report("spread_random_ring_order", all(per_queue[q] == list(range(4, 24)) for q in per_queue),
       "; ".join("%d: %s" % (q, per_queue[q][:6]) for q in per_queue))
queues = [q for q, _ in records]
round_robin = [6, 7, 8] * 20
report("spread_random_not_round_robin", queues != round_robin and len(queues) == 60)
report("spread_random_same_seed", records == again)
report("spread_random_other_seed", [q for q, _ in other] != queues)


# A record sent ahead of its lower neighbour points forward to it

records, frames = expand_text("forward", "queue 9 size 6\nfill 1\nindices 9 0 1 2 4 5 6 3 7\nsend\n")
report("chain_points_forward", frames[3][0] == 4 * 6 and frames[6][0] == 4 * 2 and frames[7][0] == 4 * 5,
       "previous of 4, 3 and 7: %d, %d, %d" % (frames[3][0], frames[6][0], frames[7][0]))
records, frames = expand_text("forward_in_frame", "queue 9 size 6\nindices 9 0 1 3 2\nsend\n")
report("chain_points_forward_in_frame", frames[0] == [-1, 0, 3, 1], "previous %s" % frames[0])


# Store figures from ASIC frames and STORE_STATUS reads


def store_figures(limits, lines):
    with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    checker = Checker({"limits": limits}, Run(path))
    checker.measure_store()
    checker.check_figures()
    os.unlink(path)
    return checker.figures, checker.failures


store_log = ["REG 1000 000014 03e803d0", "ANEW 2000 0 0 0", "ANEW 3000 1 2 1", "ANEW 4000 2 3 1",
             "REG 5000 000014 03fa03fe", "ANEW 6000 3 1 0", "REG 7000 000014 03800390"]
store_limits = {"store_full_entries": 997, "min_store_peak": 1000, "min_frames_ahead": 2,
                "min_in_order_while_full": 1}
figures, failures = store_figures(store_limits, store_log)
report("store_figures", figures.get("store_peak") == 1022 and figures.get("frames_ahead") == 2
       and figures.get("in_order_while_full") == 0 and failures == ["in_order_while_full is 0, expected at least 1"],
       "%s %s" % (figures, failures))
store_log[0] = "REG 1000 000014 03e803e5"
figures, failures = store_figures(store_limits, store_log)
report("store_figures_full", figures.get("in_order_while_full") == 2 and not failures,
       "%s %s" % (figures, failures))
figures, failures = store_figures(store_limits, [line for line in store_log if not line.startswith("REG")])
report("store_figures_without_reads_fail", len(failures) == 2, "; ".join(failures))


# Plant one fault at a time and expect the checker to catch it


def mutate(lines, kind, position=0):
    out = list(lines)
    indices = [i for i, line in enumerate(out) if line.startswith(kind)]
    return out, indices


def drop_line(lines):
    out, index = mutate(lines, "LINE")
    del out[index[1]]
    return out


def double_line(lines):
    out, index = mutate(lines, "LINE")
    out.insert(index[2] + 1, out[index[2]])
    return out


def flip_phase(lines):
    out, index = mutate(lines, "LINE")
    words = out[index[0]].split()
    words[6] = "%x" % (int(words[6], 16) ^ (1 << 255))
    out[index[0]] = " ".join(words)
    return out


def swap_slots(lines):
    out, index = mutate(lines, "LINE")
    words = out[index[0]].split()
    payload = int(words[6], 16)
    low = payload & ((1 << 128) - 1)
    second = (payload >> 128) & ((1 << 128) - 1)
    payload = (payload >> 256 << 256) | (low << 128) | second
    words[6] = "%x" % payload
    out[index[0]] = " ".join(words)
    return out


def early_writeback(lines):
    out, index = mutate(lines, "WB")
    target = index[3]
    line_before = max(i for i, line in enumerate(out[:target]) if line.startswith("LINE"))
    item = out.pop(target)
    out.insert(line_before, item)
    return out


def early_interrupt(lines):
    out, index = mutate(lines, "INT")
    target = index[1]
    item = out.pop(target)
    writeback = max(i for i, line in enumerate(out[:target]) if line.startswith("WB"))
    out.insert(writeback, item)
    return out


def partial_wrong_phase(lines):
    out, index = mutate(lines, "AEND")
    words = out[-1].split()
    cfg_line = "LINE %d 0 %x 1 0 %x" % (int(words[1]), 0x100000000 >> 6, 1 << 255)
    out.insert(index[0], cfg_line)
    return out


def interrupt_other_queue(lines):
    out, index = mutate(lines, "INT")
    for position in index:
        words = out[position].split()
        if words[3] == "9":
            words[4] = "7" if words[4] == "6" else "6"
            out[position] = " ".join(words)
            return out
    raise AssertionError("no message to move")


def moderation_ignored(lines):
    out, index = mutate(lines, "WB")
    for position in index:
        words = out[position].split()
        if (int(words[4], 16) >> 16) & 0x7FF == 8:
            out.insert(position + 1, "INT %d 0 10 8" % (int(words[1]) + 1000))
            return out
    raise AssertionError("no writeback of queue 8")


def message_missing(lines):
    out, index = mutate(lines, "INT")
    for position in reversed(index):
        if out[position].split()[3] == "9":
            del out[position]
            return out
    raise AssertionError("no message of vector 9")


def message_without_writeback(lines):
    # Hand a message of vector 9 after the next writeback of the vector, so
    # that the message after it follows no writeback of its own
    out, index = mutate(lines, "INT")
    messages = [position for position in index if out[position].split()[3] == "9"]
    for position, later in zip(messages, messages[1:]):
        for other in range(position + 1, later):
            words = out[other].split()
            if words[0] == "WB" and (int(words[4], 16) >> 16) & 0x7FF in (6, 7):
                message = out.pop(position).split()
                message[1] = str(int(words[1]) + 1000)
                out.insert(other, " ".join(message))
                return out
    raise AssertionError("no writeback of vector 9 between two of its messages")


def missing_last_writeback(lines):
    out, index = mutate(lines, "WB")
    del out[index[-1]]
    return out


def early_line(lines):
    out, index = mutate(lines, "LINE")
    words = out[index[-1]].split()
    words[1] = "0"
    out[index[-1]] = " ".join(words)
    return out


def late_line(lines):
    out, index = mutate(lines, "LINE")
    words = out[index[4]].split()
    words[1] = str(int(words[1]) + 5000000)
    out[index[4]] = " ".join(words)
    return out


faults = (
    ("dropped_line", "in_order", drop_line),
    ("doubled_line", "in_order", double_line),
    ("wrong_phase", "last_late", flip_phase),
    ("swapped_slots", "reversed", swap_slots),
    ("writeback_ahead", "in_order", early_writeback),
    ("interrupt_ahead", "spread", early_interrupt),
    ("empty_slot_phase", "in_order", partial_wrong_phase),
    ("missing_final_writeback", "in_order", missing_last_writeback),
    ("line_before_its_records", "skip_written", early_line),
    ("line_over_2us", "in_order", late_line),
    ("interrupt_other_queue", "vectors", interrupt_other_queue),
    ("moderation_ignored", "vectors", moderation_ignored),
    ("message_missing", "vectors", message_missing),
    ("message_without_writeback", "vectors", message_without_writeback),
)
for name, case, function in faults:
    expect, lines = logs[case]
    good, failures = run_checker(expect, function(lines))
    report("checker_catches_%s" % name, not good, failures[0] if failures else "not caught")


# A replay lasts until the frames that followed the rejected one on the
# wire have been resent. A line whose record arrives during that resend may
# leave late, and one whose record arrives after it may not.


def replay_log(expect, lines, caught_up_late):
    out = list(lines)
    frames = [i for i, line in enumerate(out) if line.split()[0] in ("LINE", "WB", "INT")]
    for number, i in enumerate(frames):
        words = out[i].split()
        words[2] = str(number % 512)
        out[i] = " ".join(words)

    # Take the record time of the tenth line from a clean check
    with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as handle:
        handle.write("\n".join(out) + "\n")
    checker = Checker(expect, Run(handle.name))
    checker.check()
    os.unlink(handle.name)
    late = [i for i in frames if out[i].startswith("LINE")][9]
    record = [int(out[late].split()[1]) + 68000 - latency
              for latency, _, _, number in checker.latencies if number == late + 1][0]
    position = frames.index(late)
    rejected, resent, last = frames[position - 3], frames[position - 2], frames[position - 1]

    # Reject frame n - 3, resend it, then n - 2 and n - 1, then send line n late
    words = out[last].split()
    caught_up = record + 200000 if caught_up_late else int(words[1])
    words[1] = str(caught_up)
    out[last] = " ".join(words)
    words = out[late].split()
    words[1] = str(record + 2500000)
    out[late] = " ".join(words)
    begin = min(caught_up, record) - 400000
    marks = ["HBREPLAY %d start %d" % (begin, position - 3),
             "HBGAP %d %d %d" % (begin + 20000, position - 2, position - 3),
             "HBGAP %d %d %d" % (begin + 40000, position - 1, position - 3),
             "HBRESEND %d %d" % (begin + 60000, position - 3)]
    out.insert(resent, "HBREPLAY %d end %d" % (begin + 100000, position - 2))
    for mark in reversed(marks):
        out.insert(rejected, mark)
    return out


expect, lines = logs["in_order"]
good, failures = run_checker(expect, replay_log(expect, lines, True))
report("checker_excuses_line_behind_resend", good, "; ".join(failures[:2]))
good, failures = run_checker(expect, replay_log(expect, lines, False))
found = [text for text in failures if "worst line latency" in text]
report("checker_catches_line_over_2us_after_resend", bool(found), found[0] if found else "; ".join(failures))


# The first bring-up of the transmit link resends nothing, so a line that
# leaves late in the 10 us after it is not excused


def late_after_bring_up(lines):
    out = late_line(lines)
    return ["HBSTATE 100000 train", "HBUP 500000 1"] + out


expect, lines = logs["in_order"]
good, failures = run_checker(expect, late_after_bring_up(lines))
found = [text for text in failures if "worst line latency" in text]
report("checker_catches_line_over_2us_after_bring_up", bool(found), found[0] if found else "; ".join(failures))


# A timeout sends the partial open line no sooner than its timeout and
# within the slack of the scan


def timeout_log(partial_us, end_us=40):
    expect, lines = logs["timeout"]
    cfg = expect["queues"]["11"]
    payload = 0
    for slot, text in enumerate(expect["frames"][0]):
        record = int(text, 16)
        payload |= make_entry(record, cfg["log2size"]) << (128 * slot)
    out = [line for line in lines if not line.startswith("AEND")]
    if partial_us is not None:
        out.append("LINE %d 0 %x 1 0 %x" % (partial_us * 1000000, int(cfg["base"], 16) >> 6, payload))
        out.append("WB %d 0 %x %x" % (partial_us * 1000000 + 100000, int(cfg["wb"], 16) >> 3, (11 << 16) | 2))
    out.append("AEND %d 1 1" % (end_us * 1000000))
    out.append("END %d" % (end_us * 1000000))
    return expect, out


expand_text("timeout", "queue 11 size 6 timeout 5\nindices 11 0 1\nsend\n")
with open(os.path.join(work, "timeout", "expect.json")) as handle:
    logs["timeout"] = (json.load(handle), None)
logs["timeout"] = (logs["timeout"][0], ideal_log(logs["timeout"][0]))
for name, partial_us, expected in (("timeout_in_time", 9, ""), ("timeout_early", 3, "partial line"),
                                   ("timeout_late", 30, "left"), ("timeout_missing", None, "never left")):
    good, failures = run_checker(*timeout_log(partial_us))
    found = [text for text in failures if expected and expected in text]
    if expected:
        report("checker_catches_" + name, not good and bool(found), found[0] if found else "; ".join(failures))
    else:
        report("checker_accepts_" + name, good, "; ".join(failures))


# A vector with a time limit sends its message between the limit and the
# limit with the check slack after its first writeback


def vector_time_log(delay_us):
    expect, lines = logs["vector_time"]
    out = []
    for line in lines:
        words = line.split()
        if words[0] == "INT":
            wrote = [int(other.split()[1]) for other in out if other.startswith("WB")][-1]
            words[1] = str(wrote + int(delay_us * 1000000))
        out.append(" ".join(words))
    return expect, out


expand_text("vector_time", "queue 6 size 6 interrupt vector 9\nvector 9 time 10\nindices 6 0 1 2 3\nsend\n")
with open(os.path.join(work, "vector_time", "expect.json")) as handle:
    vector_expect = json.load(handle)
logs["vector_time"] = (vector_expect, ideal_log(vector_expect))
for name, delay_us, expected in (("vector_time_in_time", 12, ""), ("vector_time_early", 3, "after its first"),
                                 ("vector_time_late", 25, "since the last")):
    good, failures = run_checker(*vector_time_log(delay_us))
    found = [text for text in failures if expected and expected in text]
    if expected:
        report("checker_catches_" + name, not good and bool(found), found[0] if found else "; ".join(failures))
    else:
        report("checker_accepts_" + name, good, "; ".join(failures))


# A register flush takes effect between its mark and the poll read that sees
# Q_CONTROL[9] clear, so a frame in flight at the mark may complete the open
# line first, and a frame sent after that read may not


def flush_log(expect, steps):
    cfg = expect["queues"]["12"]
    records = [int(text, 16) for frame in expect["frames"] for text in frame]
    entries = [make_entry(record, cfg["log2size"]) for record in records]
    lines = ["MARK 0 enable 12 0"]
    for time, step, value in steps:
        if step == "frame":
            lines += ["ANEW %d %d %d 1" % (time, value, value), "ATX %d %d" % (time, value)]
        elif step == "ack":
            lines.append("AACK %d %d" % (time, value))
        elif step in ("flush", "teardown"):
            lines.append("MARK %d %s 12 %d" % (time, step, value))
        elif step == "poll":
            lines.append("REG %d %06x %08x" % (time, 0x100000 + 32 * 12, value))
        else:
            payload = 0
            for slot in range(4):
                payload |= (entries[slot] if slot < len(value) else 0) << (128 * slot)
            lines.append("LINE %d 0 %x %d 0 %x" % (time, int(cfg["base"], 16) >> 6, len(value) < 4, payload))
            lines.append("WB %d 0 %x %x" % (time + 100000, int(cfg["wb"], 16) >> 3, (12 << 16) | len(value)))
    count = len(expect["frames"])
    lines.append("AEND %d %d %d" % (steps[-1][0] + 1000000, count, count))
    return lines


expand_text("flush_four", "queue 12 size 6\nindices 12 0 1\nsend\nindices 12 2 3\nsend\n")
expand_text("flush_three", "queue 12 size 6\nindices 12 0 1\nsend\nindices 12 2\nsend\n")
flush_expect = {}
for name in ("flush_four", "flush_three"):
    with open(os.path.join(work, name, "expect.json")) as handle:
        flush_expect[name] = json.load(handle)
in_flight = [(1000000, "frame", 0), (1100000, "frame", 1), (1200000, "ack", 1), (1500000, "flush", 1),
             (1600000, "ack", 2)]
flush_runs = (
    ("accepts_flush_line_done_in_flight", "flush_four",
     in_flight[:4] + [(1400000, "line", [0, 1, 2, 3])] + in_flight[4:] + [(5000000, "poll", 0x13)], ""),
    ("accepts_flush_of_in_flight_record", "flush_three",
     in_flight + [(1700000, "line", [0, 1, 2]), (5000000, "poll", 0x13)], ""),
    ("accepts_flush_at_mark", "flush_three",
     in_flight + [(1700000, "line", [0, 1]), (5000000, "poll", 0x13)], ""),
    ("catches_flush_image_missing", "flush_three",
     in_flight + [(5000000, "poll", 0x13)], "no partial line image after the flush"),
    ("catches_flush_line_done_after_poll", "flush_four",
     [(1000000, "frame", 0), (1200000, "ack", 1), (1500000, "flush", 1), (5000000, "poll", 0x13),
      (5100000, "frame", 1), (5300000, "ack", 2), (5400000, "line", [0, 1, 2, 3])],
     "no partial line image after the flush"),
    ("catches_flush_poll_not_done", "flush_four",
     in_flight[:4] + [(1400000, "line", [0, 1, 2, 3])] + in_flight[4:] + [(5000000, "poll", 0x213)],
     "never saw Q_CONTROL[9] clear"),
    ("catches_teardown_of_record_in_flight", "flush_three",
     in_flight[:3] + [(1500000, "teardown", 1), (1600000, "ack", 2), (5000000, "poll", 0x0)],
     "cannot order the two"),
)
for name, case, steps, expected in flush_runs:
    good, failures = run_checker(flush_expect[case], flush_log(flush_expect[case], steps))
    found = [text for text in failures if expected and expected in text]
    if expected:
        report("checker_" + name, not good and bool(found), found[0] if found else "; ".join(failures))
    else:
        report("checker_" + name, good, "; ".join(failures))

passed = sum(results)
print("%d passed, %d failed" % (passed, len(results) - passed))
sys.exit(0 if passed == len(results) else 1)
