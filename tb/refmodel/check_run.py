#!/usr/bin/env python3
# Run log checker

import argparse
import bisect
import sys

from cqe_ref import Model, empty_slot, load_json

REG_STORE_STATUS = 0x14
REG_RECORDS_REJECTED = 0x40
REG_TEARDOWN_REQUEST = 0x58
QUEUE_CONFIG = 0x100000
QUEUE_COUNTERS = 0x200000
FLUSH_REQUEST = 1 << 9
TEARDOWN_BUSY = 0x101
# Scan, issuer and grant time of a timeout beyond Q_TIMEOUT with the record
# path, the time that each other due queue adds, and the time limit slack of
# a vector, Specification, Timeout flush and interrupt vectors
TIMEOUT_SLACK_US = 17.2
TIMEOUT_PER_QUEUE_US = 1.5
VECTOR_TIME_SLACK = 7500000
STORE_LIMITS = ("store_full_entries", "min_store_peak", "min_frames_ahead", "min_in_order_while_full")


class Run:
    def __init__(self, path):
        self.lines = []
        self.errors = []
        with open(path) as handle:
            for number, text in enumerate(handle, 1):
                words = text.split()
                if not words:
                    continue
                self.lines.append((number, words))

    def of(self, *kinds):
        return [(n, w) for n, w in self.lines if w[0] in kinds]


class Checker:
    def __init__(self, expect, run):
        self.expect = expect
        self.run = run
        self.failures = []
        self.notes = []
        self.figures = {}
        self.window = None
        self.teardown_span = None

    def fail(self, text):
        if len(self.failures) < 40:
            self.failures.append(text)

    # Rebuild the accepted stream from the ASIC log

    def accepted_stream(self):
        frames = self.expect["frames"]
        new_frames = {}
        last_start = {}
        for _, words in self.run.of("ANEW"):
            new_frames[int(words[2])] = (int(words[3]), int(words[4]))

        # The accepted copy of a frame is the last one sent before its acknowledgement
        acks = [(int(w[1]), int(w[2])) for _, w in self.run.of("AACK")]
        acked_at = {}
        position = 0
        for time, base in acks:
            while position < base:
                acked_at[position] = time
                position += 1
        for _, words in self.run.of("ATX"):
            sequence, time = int(words[2]), int(words[1])
            if time <= acked_at.get(sequence, 1 << 62):
                last_start[sequence] = time
        ends = self.run.of("AEND")
        if not ends:
            self.fail("run log has no AEND line, the run did not finish")
            return [], {}
        acked = int(ends[-1][1][2])
        dropped = sum(int(w[4]) for _, w in self.run.of("ADROP"))
        if acked != len(frames) - dropped or len(new_frames) != len(frames) - dropped:
            self.fail("ASIC sent %d of %d frames, %d acknowledged, %d dropped unsent"
                      % (len(new_frames), len(frames), acked, dropped))
        used = sorted(index for _, (index, _) in new_frames.items())
        if used != sorted(set(used)):
            self.fail("a stimulus frame was sent as two new frames")
        stream = []
        marks = [(int(w[4]), w[2], int(w[3]), int(w[1])) for _, w in self.run.of("MARK")]
        for sequence in range(acked):
            while marks and marks[0][0] <= sequence:
                _, kind, queue, time = marks.pop(0)
                stream.append(("event", kind, queue, time))
            if sequence not in new_frames:
                self.fail("acknowledged frame %d was never sent" % sequence)
                continue
            index, _ = new_frames[sequence]
            for slot, record in enumerate(frames[index]):
                slot_end = last_start.get(sequence, 0) + 16000 * (slot + 1)
                stream.append(("record", int(record, 16), slot_end, last_start.get(sequence, 0)))
        for _, kind, queue, time in marks:
            stream.append(("event", kind, queue, time))
        return stream, new_frames

    # Records seen by the stand-in decoder, in acceptance order

    def check_decoded(self, stream):
        decoded = [int(w[2], 16) for _, w in self.run.of("SREC")]
        if not decoded:
            return
        sent = [item[1] for item in stream if item[0] == "record"]
        if decoded != sent[:len(decoded)] or len(decoded) != len(sent):
            for number, (got, want) in enumerate(zip(decoded, sent)):
                if got != want:
                    self.fail("decoded record %d is %032x, sent %032x" % (number, got, want))
                    return
            self.fail("%d records decoded, %d sent" % (len(decoded), len(sent)))

    # Time of the first read after a mark that shows the bits of the mask
    # clear, or None if no read did
    def poll_done(self, address, mask, asked):
        for _, words in self.run.of("REG"):
            time = int(words[1])
            if time >= asked and int(words[2], 16) == address and not int(words[3], 16) & mask:
                return time
        return None

    # A teardown changes the model state at its mark, which holds only if
    # no record of its queue is in a frame that the ASIC started between
    # the mark and the poll read that shows the teardown done
    def check_teardown_order(self, stream, latest, index):
        _, kind, q, asked = stream[index]
        if kind == "teardown":
            done = self.poll_done(QUEUE_CONFIG + 32 * q, TEARDOWN_BUSY, asked)
        else:
            done = self.poll_done(REG_TEARDOWN_REQUEST, 1 << 31, asked)
        if done is None:
            self.fail("queue %d: the poll after the %s at %d ns never saw it done" % (q, kind, asked // 1000))
            return
        last = bisect.bisect_left(latest, done) - 1
        for item in stream[index + 1:last + 1]:
            if item[0] == "record" and (item[1] >> 117) & 0x7FF == q:
                self.fail("queue %d: index %d is in a frame sent during the %s at %d ns, so the checker "
                          "cannot order the two" % (q, (item[1] >> 96) & 0xFFFF, kind, asked // 1000))
                return

    # Run the model over the accepted stream

    def build_model(self, stream):
        model = Model(self.expect["queues"])
        completion_time = {}

        # Find the last record of a frame that started before each moment
        latest = [1 << 62] * (len(stream) + 1)
        for index in range(len(stream) - 1, -1, -1):
            start = stream[index][3] if stream[index][0] == "record" else 1 << 62
            latest[index] = min(start, latest[index + 1])

        # A flush takes effect at some cut of the stream between its mark and
        # the poll that sees it done, and it changes no model state, so the
        # open line after every record of its queue in that span is a
        # candidate for the line that it sent
        self.flush_ends = {}
        pending = {}
        for index, item in enumerate(stream):
            if item[0] == "event":
                _, kind, q, asked = item
                model.event(kind, q, asked)
                if kind == "flush":
                    done = self.poll_done(QUEUE_CONFIG + 32 * q, FLUSH_REQUEST, asked)
                    self.flush_ends[len(model.flushes) - 1] = done
                    last = bisect.bisect_left(latest, done) - 1 if done is not None else index
                    pending.setdefault(q, []).append((model.flushes[-1][2], last))
                if kind in ("teardown", "teardown_request"):
                    self.check_teardown_order(stream, latest, index)
                continue
            _, record, start, _ = item
            queue = model.queue((record >> 117) & 0x7FF)
            before = len(queue.full_lines)
            model.record(record, start)
            for line in queue.full_lines[before:]:
                completion_time[(queue.number, line)] = start
            if queue.number in pending:
                pending[queue.number] = [(cuts, last) for cuts, last in pending[queue.number] if last >= index]
                for cuts, _ in pending[queue.number]:
                    if queue.open_line() != cuts[-1]:
                        cuts.append(queue.open_line())
        return model, completion_time

    # Queue settings at a time, with the vector of the last Q_CONTROL write
    # that moved it
    def config_at(self, q, time):
        cfg = self.expect["queues"].get(str(q))
        if cfg is None:
            return None
        if not hasattr(self, "revectors"):
            marks = [int(w[1]) for _, w in self.run.of("MARK") if w[2] == "vector"]
            self.revectors = [(t, q_v[0], q_v[1]) for t, q_v in zip(marks, self.expect.get("revectors", []))]
        for moved, queue, vector in self.revectors:
            if queue == q and moved <= time:
                cfg = dict(cfg, vector=vector)
        return cfg

    def queue_of(self, address):
        for number, cfg in self.expect["queues"].items():
            base = int(cfg["base"], 16)
            size = 16 << cfg["log2size"]
            if base <= address < base + size:
                return int(number), cfg, (address - base) // 64
        return None, None, None

    # Replay host writes against the model

    def check_writes(self, model, completion_time):
        memory = {}
        next_full = {q: 0 for q in model.queues}
        full_written = {q: set() for q in model.queues}
        seen = {q: set() for q in model.queues}
        written = {q: None for q in model.queues}
        writebacks = {q: 0 for q in model.queues}
        carried = {q: {} for q in model.queues}
        partial_images = {q: [] for q in model.queues}
        vector_events = {}
        partial_count = {q: 0 for q in model.queues}
        latencies = []
        replay_windows = self.replay_windows()
        line_run = 0
        longest_run = 0
        seen_short = False
        for number, words in self.run.of("LINE", "WB", "INT"):
            kind = words[0]
            time = int(words[1])
            if kind == "LINE":
                line_run += 1
                if seen_short:
                    longest_run = max(longest_run, line_run)
            else:
                line_run = 0
                seen_short = True
            if kind == "LINE":
                address = int(words[3], 16) << 6
                partial = words[4] == "1"
                poisoned = words[5] == "1"
                payload = int(words[6], 16)
                q, cfg, ring_line = self.queue_of(address)
                if q is None:
                    self.fail("line %d: write to %x outside every ring" % (number, address))
                    continue
                queue = model.queues[q]
                k = cfg["log2size"]
                ring_lines = (1 << k) // 4
                slots = [(payload >> (128 * s)) & ((1 << 128) - 1) for s in range(4)]
                if poisoned:
                    self.fail("line %d: queue %d line poisoned" % (number, q))
                if not partial:
                    pending = [a for a in queue.full_lines
                               if a % ring_lines == ring_line and a not in full_written[q]]
                    if not pending:
                        self.fail("line %d: queue %d full line at ring line %d that the model does not "
                                  "expect, or a second time" % (number, q, ring_line))
                        continue
                    line = min(pending)
                    next_full[q] += 1
                    for s in range(4):
                        position = 4 * line + s
                        if slots[s] != queue.entries.get(position):
                            self.fail("line %d: queue %d position %d holds %032x, expected %032x"
                                      % (number, q, position, slots[s],
                                         queue.entries.get(position, 0)))
                        seen[q].add(position)
                        carried[q].setdefault(position, time)
                    full_written[q].add(line)
                    start = completion_time.get((q, line))
                    if start is not None and time < start:
                        self.fail("line %d: queue %d line %d written before its last record arrived"
                                  % (number, q, line))
                    if start is not None and not self.in_windows(time, start, replay_windows):
                        latencies.append((time + 68000 - start, q, line, number))
                else:
                    partial_count[q] += 1
                    front = 0
                    while front in full_written[q]:
                        front += 1
                    line = front + (ring_line - front) % ring_lines
                    empties = 0
                    newly = []
                    for s in range(4):
                        position = 4 * line + s
                        lap = position >> k
                        if slots[s] == empty_slot(lap):
                            empties += 1
                            if position in seen[q]:
                                self.fail("line %d: queue %d position %d emptied after it was written"
                                          % (number, q, position))
                        elif slots[s] == queue.entries.get(position):
                            seen[q].add(position)
                            if position not in carried[q]:
                                carried[q][position] = time
                                newly.append(position)
                        else:
                            self.fail("line %d: queue %d partial slot %d at position %d holds %032x"
                                      % (number, q, s, position, slots[s]))
                    if empties == 0:
                        self.fail("line %d: queue %d partial flag on a full image" % (number, q))
                    partial_images[q].append((number, time, newly))
                memory[address] = payload
            elif kind == "WB":
                value = int(words[4], 16)
                q = (value >> 16) & 0x7FF
                cfg = self.config_at(q, time)
                if cfg is None:
                    self.fail("line %d: writeback for unconfigured queue %d" % (number, q))
                    continue
                if (int(words[3], 16) << 3) != int(cfg["wb"], 16):
                    self.fail("line %d: queue %d writeback to %x, configured %s"
                              % (number, q, int(words[3], 16) << 3, cfg["wb"]))
                k = cfg["log2size"]
                modulus = 1 << (k + 1)
                index = value & 0xFFFF
                previous = written[q] or 0
                absolute = previous + (index - previous) % modulus
                if index >= modulus or value >> 27:
                    self.fail("line %d: queue %d writeback value %08x out of range" % (number, q, value))
                if absolute - previous > (1 << k):
                    self.fail("line %d: queue %d writeback %d jumps more than a ring past %d"
                              % (number, q, absolute, previous))
                base = int(cfg["base"], 16)
                queue = model.queues[q]
                for position in range(max(previous, absolute - (1 << k)), absolute):
                    slot_address = base + 16 * (position % (1 << k))
                    line_address = slot_address & ~63
                    slot = (memory.get(line_address, 0) >> (128 * ((slot_address >> 4) & 3))) \
                        & ((1 << 128) - 1)
                    if position not in queue.entries or slot != queue.entries[position]:
                        self.fail("line %d: queue %d writeback %d ahead of position %d in host memory"
                                  % (number, q, absolute, position))
                        break
                written[q] = absolute
                writebacks[q] += 1
                if cfg.get("interrupt"):
                    vector_events.setdefault(cfg.get("vector", 0), []).append(("WB", time, q, number))
            else:
                vector = int(words[3])
                q = int(words[4])
                cfg = self.config_at(q, time)
                if cfg is None or not cfg.get("interrupt"):
                    self.fail("line %d: interrupt from queue %d without interrupts enabled" % (number, q))
                    continue
                if vector != cfg.get("vector", 0):
                    self.fail("line %d: queue %d interrupt vector %d, configured %d"
                              % (number, q, vector, cfg.get("vector", 0)))
                vector_events.setdefault(vector, []).append(("INT", time, q, number))

        # Every flush sends the entries that its queue's open line held at one
        # of its cuts in a partial image, unless that line was empty there.
        # A line completed inside the span has an empty cut of its own, so a
        # full image never stands in for the flush.
        images = {}
        for _, words in self.run.of("LINE"):
            q, _, ring_line = self.queue_of(int(words[3], 16) << 6)
            images.setdefault((q, ring_line), []).append(words)
        for number, (q, asked, cuts) in enumerate(model.flushes):
            queue = model.queues[q]
            ring_lines = (1 << queue.log2size) // 4
            if self.flush_ends.get(number) is None:
                self.fail("queue %d: the poll after the flush at %d ns never saw Q_CONTROL[9] clear"
                          % (q, asked // 1000))
            if any(not positions or any(int(w[1]) >= asked and w[4] == "1"
                                        and all(self.slot_matches(w, queue, p) for p in positions)
                                        for w in images.get((q, line % ring_lines), []))
                   for line, positions in cuts):
                continue
            positions = cuts[0][1]
            self.fail("queue %d: no partial line image after the flush at %d ns holds positions %s%s"
                      % (q, asked // 1000, sorted(positions),
                         ", nor those of the %d later cuts" % (len(cuts) - 1) if len(cuts) > 1 else ""))

        # Check what must have reached the host, except where a core reset lost it
        for q, queue in model.queues.items():
            if queue.lossy:
                continue
            if next_full[q] != len(queue.full_lines):
                self.fail("queue %d: %d of %d full lines written"
                          % (q, next_full[q], len(queue.full_lines)))
            for line in queue.partial_lines:
                for s in range(4):
                    position = 4 * line + s
                    if position in queue.entries and position not in seen[q]:
                        self.fail("queue %d: torn-down position %d never written" % (q, position))
            for line in queue.full_lines:
                for s in range(4):
                    if 4 * line + s not in seen[q]:
                        self.fail("queue %d: position %d never written" % (q, 4 * line + s))
            if queue.accepted == 0:
                continue
            expected = queue.written
            cfg = self.expect["queues"][str(q)]
            base = int(cfg["base"], 16)
            k = cfg["log2size"]
            while expected in queue.entries:
                slot_address = base + 16 * (expected % (1 << k))
                slot = (memory.get(slot_address & ~63, 0) >> (128 * ((slot_address >> 4) & 3))) \
                    & ((1 << 128) - 1)
                if slot != queue.entries[expected]:
                    break
                expected += 1
            # A queue whose written index never left 0 has no writeback to show
            if (written[q] or 0) != expected:
                self.fail("queue %d: last writeback %s, expected written index %d"
                          % (q, written[q], expected))
        self.check_vectors(vector_events)
        self.count_new_writebacks(vector_events)
        if vector_events:
            self.figures["interrupt_messages"] = sum(1 for events in vector_events.values()
                                                     for event in events if event[0] == "INT")
            self.figures["vectors_with_messages"] = sum(1 for events in vector_events.values()
                                                        if any(event[0] == "INT" for event in events))
        self.check_timeouts(model, carried, partial_images)
        self.partial_count = partial_count
        self.latencies = latencies
        self.figures["longest_line_run"] = longest_run

    # Interrupt messages against the writebacks and moderation of each vector.
    # A message covers exactly the writebacks of its vector between the
    # message before it and itself on the link, so it follows at least one
    # of them (C with a count limit alone) and names the queue of one.

    def check_vectors(self, vector_events):
        self.replays = [window for window in self.replay_windows() if window[1] < 1 << 62]
        ends = self.run.of("END")
        end = int(ends[-1][1][1]) if ends else 0
        resets = [int(w[1]) for _, w in self.run.of("DRESET") if w[2] in ("core", "corehigh", "board")]
        vectors = self.expect.get("vectors", {})
        marks = [int(w[1]) for _, w in self.run.of("MARK") if w[2] == "vector_set"]
        changes = list(zip(marks, self.expect.get("vector_changes", [])))
        for vector, all_events in sorted(vector_events.items()):
            settings = vectors.get(str(vector), {})
            enabled_from = None if settings.get("enabled", True) else 1 << 62
            for time, (number, later) in changes:
                if number == vector:
                    settings = later
                    if later.get("enabled", True) and enabled_from is not None:
                        enabled_from = min(enabled_from, time)
            count = settings.get("count", 0)
            limit = settings.get("time", 0) * 1000000
            enabled = settings.get("enabled", True)

            # A vector enabled late may send nothing before its enable
            for kind, time, q, number in all_events:
                if kind == "INT" and enabled_from is not None and time < enabled_from:
                    self.fail("line %d: vector %d sent a message while disabled" % (number, vector))

            # A core reset clears every vector, so check each epoch alone
            epochs = [[]]
            for event in all_events:
                while len(epochs) <= sum(1 for reset in resets if reset <= event[1]):
                    epochs.append([])
                epochs[-1].append(event)
            for events in epochs:
                self.check_vector_epoch(vector, events, count, limit, enabled, end,
                                        events is epochs[-1] and not any(r > end for r in resets))

    def check_vector_epoch(self, vector, events, count, limit, enabled, end, last_epoch):
        # Order by log line, which is the order of arrival at the host bridge
        writebacks = [(number, time, q) for kind, time, q, number in events if kind == "WB"]
        messages = [(number, time, q) for kind, time, q, number in events if kind == "INT"]
        for k, (number, time, q) in enumerate(messages):
            if not enabled:
                self.fail("line %d: vector %d is disabled and sent a message" % (number, vector))
            previous = messages[k - 1][0] if k >= 1 else -1
            covered = [item for item in writebacks if previous < item[0] < number]
            need = count if count and not limit else 1
            if len(covered) < need:
                self.fail("line %d: vector %d message %d follows %d writebacks of the vector since the "
                          "message before it, at least %d needed" % (number, vector, k + 1, len(covered), need))
                continue
            if not any(queue == q for _, _, queue in covered):
                self.fail("line %d: vector %d message carries queue %d, which wrote back none of the "
                          "writebacks since the message before it" % (number, vector, q))
            fresh = [wrote for _, wrote, _ in covered]

            # The time limit runs from the hand-off of a writeback to the
            # transmit link, and a replay delays its arrival at the bridge
            # after the hand-off, so a replay moves both bounds
            handed = min([fresh[0]] + [start - 1000000 for start, end in self.replays
                                       if start <= fresh[0] <= end + 2000000])
            delay = sum(min(end, time) - max(start, fresh[0]) for start, end in self.replays
                        if start < time and end > fresh[0])
            if limit and (not count or len(fresh) < count) and time < handed + limit - 200000:
                self.fail("line %d: vector %d message %.2f us after its first writeback, time "
                          "limit %d us" % (number, vector, (time - fresh[0]) / 1e6, limit // 1000000))
            if limit and time > fresh[0] + limit + VECTOR_TIME_SLACK + delay:
                self.fail("line %d: vector %d message %.2f us after the first writeback since the last "
                          "message, time limit %d us" % (number, vector, (time - fresh[0]) / 1e6,
                                                            limit // 1000000))
        if not enabled or not last_epoch:
            return
        last = messages[-1][0] if messages else -1
        pending = [wrote for line, wrote, _ in writebacks if line > last]
        if not pending:
            return
        if not count and not limit:
            self.fail("vector %d: %d writebacks after its last message raised none" % (vector, len(pending)))
        elif count and len(pending) >= count:
            self.fail("vector %d: %d writebacks after its last message, count limit %d"
                      % (vector, len(pending), count))
        elif limit and end - pending[0] > limit + VECTOR_TIME_SLACK:
            self.fail("vector %d: no message %.2f us after the first writeback, time limit %d us"
                      % (vector, (end - pending[0]) / 1e6, limit // 1000000))

    # The fewest writebacks of its vector that a message follows since the
    # message of the vector before it, or since the last core reset. A
    # writeback handed while a message waits is covered by that message, so
    # with a count limit C every message follows at least C of them.

    def count_new_writebacks(self, vector_events):
        resets = [int(w[1]) for _, w in self.run.of("DRESET") if w[2] in ("core", "corehigh", "board")]
        fewest = None
        for events in vector_events.values():
            since = 0
            epoch = 0
            for kind, time, _, _ in sorted(events, key=lambda event: event[3]):
                passed = sum(1 for reset in resets if reset <= time)
                if passed != epoch:
                    epoch, since = passed, 0
                if kind == "WB":
                    since += 1
                else:
                    fewest = since if fewest is None else min(fewest, since)
                    since = 0
        if fewest is not None:
            self.figures["new_writebacks"] = fewest

    # Every entry that joins the open line of a queue with a timeout leaves
    # in a line image within the timeout and the slack of the scan, and a
    # partial image that no flush or teardown asked for comes no sooner than
    # the timeout after the oldest entry that it carries for the first time.

    def check_timeouts(self, model, carried, partial_images):
        timed = {q: cfg["timeout"] for q, cfg in self.expect["queues"].items() if cfg.get("timeout")}
        if not timed:
            return
        limits = self.expect.get("limits", {})
        slack = limits.get("timeout_slack_us", TIMEOUT_SLACK_US + TIMEOUT_PER_QUEUE_US * (len(timed) - 1)) * 1000000
        ends = self.run.of("END")
        end = int(ends[-1][1][1]) if ends else 0
        asked = {int(w[3]) for _, w in self.run.of("MARK") if w[2] in ("flush", "teardown", "teardown_request")}
        worst = 0
        for name, timeout in timed.items():
            q = int(name)
            queue = model.queues.get(q)
            if queue is None or queue.lossy:
                continue
            for position, opened in sorted(queue.opened.items()):
                if opened is None or position not in queue.entries:
                    continue
                deadline = opened + timeout * 1000000 + slack
                sent = carried[q].get(position)
                if sent is None:
                    if end > deadline:
                        self.fail("queue %d: position %d never left, timeout %d us" % (q, position, timeout))
                    continue
                worst = max(worst, sent - opened - timeout * 1000000)
                if sent > deadline:
                    self.fail("queue %d: position %d left %.2f us after it joined the open line, timeout "
                              "%d us" % (q, position, (sent - opened) / 1e6, timeout))
            if q in asked:
                continue

            # A timeout that falls due while a record completes its line
            # sends the next line if that holds an entry (Interface, Where
            # requests meet), so one early image may follow each entry that
            # was still waiting when its timeout fell due
            overdue = sorted(opened + timeout * 1000000 for position, opened in queue.opened.items()
                             if opened is not None and carried[q].get(position, 1 << 62) > opened + timeout * 1000000)
            for number, time, newly in partial_images[q]:
                opened = [queue.opened.get(p) for p in newly if queue.opened.get(p) is not None]
                if opened and time < min(opened) + timeout * 1000000 and overdue and overdue[0] <= time:
                    overdue = [due for due in overdue if due > time]
                    continue
                if opened and time < min(opened) + timeout * 1000000:
                    self.fail("line %d: queue %d partial line %.2f us after its oldest entry, timeout %d us"
                              % (number, q, (time - min(opened)) / 1e6, timeout))
        self.figures["timeout_worst_over_us"] = round(worst / 1e6, 2)

    @staticmethod
    def slot_matches(words, queue, position):
        payload = int(words[6], 16)
        return (payload >> (128 * (position % 4))) & ((1 << 128) - 1) == queue.entries.get(position)

    # An ASIC reset opens no window. It stops the receive link only, and a
    # line that a record has already completed must still leave in time.
    def replay_windows(self):
        windows = []
        start = None
        for number, words in self.run.of("HBREPLAY", "HBGAP", "HBRESET"):
            if words[0] == "HBRESET":
                farthest = 0
            elif words[0] == "HBGAP":
                if start is not None:
                    farthest = max(farthest, (int(words[2]) - first) % 512)
            elif words[2] == "start":
                if start is None:
                    start = int(words[1])
                    first = int(words[3]) % 512
                    farthest = 0
            elif start is not None:
                end = int(words[1])
                if farthest:
                    end = self.resend_caught_up(number, end, (first + farthest) % 512)
                windows.append((start, end))
                start = None
        if start is not None:
            windows.append((start, 1 << 62))

        # A transmit retrain resends every unacknowledged frame, like a replay.
        # The first bring-up has nothing to resend, so it opens no window.
        down = None
        up = False
        for _, words in self.run.of("HBSTATE", "HBUP"):
            time = int(words[1])
            if words[0] == "HBSTATE" and down is None and up:
                down = time
            elif words[0] == "HBUP":
                if down is not None:
                    windows.append((down, time + 10000000))
                down = None
                up = True
        if down is not None:
            windows.append((down, 1 << 62))
        return windows

    # The bridge ends a replay when it takes the rejected frame again, but the
    # frames that followed it on the wire are resent after it, and new frames
    # wait until the resend has caught up. Close the window when the last
    # frame that reached the bridge before the resend starts again at the
    # pins, at the retrain window if the link goes down first, or never if
    # the frame does not arrive.
    def resend_caught_up(self, after, end, last):
        for number, words in self.run.of("LINE", "WB", "INT", "HBSTATE", "HBRESET"):
            if number <= after:
                continue
            if words[0] in ("HBSTATE", "HBRESET"):
                return max(end, int(words[1]))
            if int(words[2]) == last:
                return max(end, int(words[1]))
        return 1 << 62

    @staticmethod
    def in_windows(time, start, windows):
        return any(low <= time and start <= high for low, high in windows)

    # Register reads against the model

    def check_registers(self, model):
        reads = {}
        for _, words in self.run.of("REG"):
            reads.setdefault(int(words[2], 16), []).append(int(words[3], 16))
        for address, value in sorted(self.expected_registers(model).items()):
            if address not in reads:
                self.fail("register %06x was not read" % address)
            elif reads[address][-1] != value:
                self.fail("register %06x reads %d, model %d" % (address, reads[address][-1], value))
        # A register that must rise by at least a given amount between its
        # first and its last read
        for item in self.expect.get("rises", []):
            address = int(item["address"], 16)
            values = reads.get(address, [])
            if len(values) < 2:
                self.fail("register %06x read %d times, its rise needs two reads" % (address, len(values)))
            elif (values[-1] - values[0]) & 0xFFFFFFFF < item["value"]:
                self.fail("register %06x rose by %d, expected at least %d"
                          % (address, (values[-1] - values[0]) & 0xFFFFFFFF, item["value"]))
            else:
                self.figures["rise_%06x" % address] = (values[-1] - values[0]) & 0xFFFFFFFF

        # Each expectation has its own read, in order
        own_reads = [(int(w[2], 16), int(w[3], 16)) for _, w in self.run.of("XREG")]
        for number, item in enumerate(self.expect.get("registers", [])):
            address = int(item["address"], 16)
            if number >= len(own_reads) or own_reads[number][0] != address:
                self.fail("register %06x was not read for expectation %d" % (address, number + 1))
                continue
            value = own_reads[number][1] & int(item.get("mask", "ffffffff"), 16)
            target = int(item["value"], 16)
            if "log" in item:
                target = len(self.run.of(item["log"]))
            relation = item.get("relation", "eq")
            good = value == target if relation == "eq" else \
                value >= target if relation == "ge" else value <= target
            if not good:
                self.fail("register %06x reads %x, expected %s %x" % (address, value, relation, target))

    def expected_registers(self, model):
        registers = {}
        if not self.expect.get("counters"):
            return registers
        registers[REG_RECORDS_REJECTED] = len(model.rejects)
        for q, queue in model.queues.items():
            if queue.lossy:
                continue
            base = QUEUE_COUNTERS + 16 * q
            registers[base] = queue.accepted
            registers[base + 4] = len(queue.full_lines)
            registers[base + 8] = self.partial_count.get(q, 0)
            registers[base + 12] = queue.rejected
        return registers

    # Figures for the full-length runs

    def measure(self, new_frames):
        frames = self.expect["frames"]
        first_start = {}
        for _, words in self.run.of("ATX"):
            first_start.setdefault(int(words[2]), int(words[1]))
        times = []
        for sequence, (index, _) in sorted(new_frames.items()):
            if sequence in first_start:
                times.extend([first_start[sequence]] * len(frames[index]))
        if len(times) >= 64:
            times.sort()
            low = times[len(times) // 10]
            high = times[(9 * len(times)) // 10]
            if high > low:
                count = (9 * len(times)) // 10 - len(times) // 10
                self.figures["input_rate_mrps"] = round(count * 1e6 / (high - low), 2)
                self.window = (low, high)
        ends = self.run.of("END")
        if ends:
            self.figures["device_time_us"] = round(int(ends[-1][1][1]) / 1e6, 1)
        self.figures["records"] = sum(len(frames[index]) for index, _ in new_frames.values())
        line_times = [int(w[1]) for _, w in self.run.of("LINE")]
        if len(line_times) >= 16:
            low = line_times[len(line_times) // 10]
            high = line_times[(9 * len(line_times)) // 10]
            count = (9 * len(line_times)) // 10 - len(line_times) // 10
            if high > low:
                self.figures["line_rate_mlps"] = round(count * 1e6 / (high - low), 2)
        if self.latencies:
            worst = max(self.latencies)
            self.figures["worst_latency_ns"] = round(worst[0] / 1000, 1)
            self.figures["latency_lines"] = len(self.latencies)
        stops = [int(w[1]) for _, w in self.run.of("ARST") if w[2] == "stop"]
        recoveries = []
        for stop in stops:
            later = [int(w[1]) for _, w in self.run.of("ATX") if int(w[1]) > stop]
            if later:
                recoveries.append(later[0] - stop)
        if recoveries:
            self.figures["worst_recovery_us"] = round(max(recoveries) / 1e6, 2)

    # Teardown figures: the images that a teardown sends, their spacing at the
    # pins, and the input rate of the other queues while they leave. The
    # teardown with the most images is taken.
    def measure_teardown(self, new_frames):
        frames = self.expect["frames"]
        images = {}
        for _, words in self.run.of("LINE"):
            if words[4] != "1":
                continue
            q, _, _ = self.queue_of(int(words[3], 16) << 6)
            if q is not None:
                images.setdefault(q, []).append(int(words[1]))
        best = None
        for _, words in self.run.of("MARK"):
            if words[2] not in ("teardown", "teardown_request"):
                continue
            start, q = int(words[1]), int(words[3])
            times = sorted(t for t in images.get(q, []) if t >= start)
            if best is None or len(times) > len(best[1]):
                best = (start, times, q)
        if best is None or len(best[1]) < 8:
            return
        start, times, torn = best
        gaps = [b - a for a, b in zip(times, times[1:])]
        self.figures["teardown_lines"] = len(times)
        self.figures["teardown_us"] = round((times[-1] - start) / 1e6, 2)
        self.figures["teardown_gap_ns"] = round((times[-1] - times[0]) / (len(times) - 1) / 1000, 1)
        self.figures["teardown_min_gap_ns"] = round(min(gaps) / 1000, 1)
        self.teardown_span = (len(times), times[-1] - times[0])
        first_start = {}
        for _, words in self.run.of("ATX"):
            first_start.setdefault(int(words[2]), int(words[1]))
        count = sum(len(frames[index]) for sequence, (index, _) in new_frames.items()
                    if start <= first_start.get(sequence, -1) <= times[-1])
        if count >= 64:
            self.figures["teardown_input_rate_mrps"] = round(count * 1e6 / (times[-1] - start), 2)

        # Rate of the other queues from their first record to the teardown
        before = []
        for sequence, (index, _) in new_frames.items():
            sent = first_start.get(sequence, -1)
            if 0 <= sent < start:
                others = [r for r in frames[index] if (int(r, 16) >> 117) & 0x7FF != torn]
                if others:
                    before.append((sent, len(others)))
        if before:
            first = min(sent for sent, _ in before)
            count = sum(n for _, n in before)
            if count >= 1024 and start > first:
                self.figures["before_teardown_input_rate_mrps"] = round(count * 1e6 / (start - first), 2)

    # Credit loop statistics. They only print, and no limit reads them.

    def measure_loop(self):
        if not self.expect.get("statistics"):
            return
        low, high = self.window or (0, 1 << 62)
        for _, words in self.run.of("LSTOP"):
            self.notes.append("loop statistics stop at %s ps: %s" % (words[1], " ".join(words[2:])))
            high = min(high, int(words[1]))

        # Split the loop of every frame granted in the window into its steps
        loops = [[int(w) for w in words[1:]] for _, words in self.run.of("LOOP")]
        loops = [times for times in loops if len(times) == 10 and low <= times[0] <= high]
        if not loops:
            self.notes.append("loop statistics: no frame granted and done in the window")
            return
        period = sum(t[1] - t[0] for t in loops) / len(loops)
        self.figures["loop_frames"] = len(loops)
        self.figures["loop_core_period_ps"] = round(period, 1)
        spans = [(t[9] - t[0]) / period for t in loops]
        self.figures["loop_grant_to_done_cycles"] = round(sum(spans) / len(spans), 2)
        self.figures["loop_grant_to_done_range"] = "%d to %d" % (round(min(spans)), round(max(spans)))
        steps = ("pin", "asic_sync", "asic_answer", "link_and_capture", "fifo_crossing", "fifo_read",
                 "issue_to_s4", "s4_to_release", "count_crossing")
        for number, step in enumerate(steps):
            mean = sum(t[number + 1] - t[number] for t in loops) / len(loops)
            self.figures["loop_step%d_%s_ns" % (number + 1, step)] = round(mean / 1000, 1)

        # Time from each frame done to the next grant, which is the three
        # cycles of the verdict when grants wait for that done alone
        grant_times = sorted(int(words[1]) for _, words in self.run.of("LGRANT"))
        waits = []
        for times in loops:
            later = bisect.bisect_right(grant_times, times[9])
            if later < len(grant_times):
                waits.append((grant_times[later] - times[9]) / period)
        if waits:
            self.figures["loop_done_to_grant_cycles"] = round(sum(waits) / len(waits), 2)

        # Charge terms of the snapshot behind every grant in the window
        grants = [[int(w) for w in words[1:]] for _, words in self.run.of("LGRANT")]
        grants = [g for g in grants if low <= g[0] <= high]
        if grants:
            sums = {"n": 0, "u": 0, "h": 0, "far": 0, "p": 0, "charge": 0, "limit": 0}
            forms = {"whole": 0, "half": 0, "thirds": 0, "quarters": 0}
            at_least = 0
            over = 0
            for _, frames, units, held, three, later, filled, flush, far, queued, _ in grants:
                records = 4 * (frames + 1)
                # Far field 1 is the slow level of the far path charge and 2
                # the fast level, at which the whole and half forms charge
                # 15 units a record and 2 more a line, and 32 units once,
                # and the whole form keeps the flush line free
                fast = far == 2
                ahead = units + 17 * held + (15 if fast else 44) * queued
                reserve = 423 - 17 * flush
                half = 127 if three >= 256 else three // 2
                choices = {"whole": (4 * (frames + 1), reserve if fast else 440 - 17 * flush),
                           "half": (2 * (frames + 1) + half, reserve)}
                if later != 0x1FFF:
                    spare = later & 3
                    choices["thirds"] = ((later >> 2) // 17 + (records + (0 if spare == 3 else spare)) // 3,
                                         reserve)
                if filled < 256:
                    choices["quarters"] = (frames + 1 + filled // 4, reserve)

                def far_units(name):
                    if not far:
                        return 0
                    if fast and name == "whole":
                        return 32
                    if fast and name == "half":
                        return 30 * (frames + 1) + 32
                    return 176 * (frames + 1)
                form = max(choices, key=lambda name: choices[name][1] - ahead - far_units(name) - 17 * choices[name][0])
                lines, limit = choices[form]
                far_charge = far_units(form)
                charge = ahead + far_charge + 17 * lines + 17 * flush
                if charge - 17 * flush > limit:
                    over += 1
                forms[form] += 1
                at_least += three >= records
                for name, value in (("n", 17 * records), ("u", units), ("h", 17 * held),
                                    ("far", ahead - units - 17 * held + far_charge), ("p", 17 * lines),
                                    ("charge", charge), ("limit", limit + 17 * flush)):
                    sums[name] += value
            self.figures["grant_count"] = len(grants)
            for name, total in sums.items():
                self.figures["grant_%s_units" % name] = round(total / len(grants), 1)
            self.figures["grant_t_at_least_n_pct"] = round(100 * at_least / len(grants), 1)
            self.figures["grant_forms"] = " ".join("%s %d" % item for item in forms.items())
            self.figures["grant_over_limit"] = over

        # Time means of the credit unit's inputs between the window edges
        sums = [[int(w) for w in words[1:]] for _, words in self.run.of("LSUM")]
        sums = [row for row in sums if low <= row[0] <= high]
        if len(sums) >= 2 and sums[-1][1] > sums[0][1]:
            first, last = sums[0], sums[-1]
            cycles = last[1] - first[1]
            frames = (last[2] - first[2]) / cycles
            units = (last[3] - first[3]) / cycles
            held = 17 * (last[4] - first[4]) / cycles
            self.figures["mean_frames_out"] = round(frames, 2)
            self.figures["mean_n_units"] = round(68 * frames, 1)
            self.figures["mean_u_units"] = round(units, 1)
            self.figures["mean_h_units"] = round(held, 1)
            self.figures["mean_far_units"] = round(44 * (last[5] - first[5]) / cycles, 1)

        # Output frames sent in the window and in the whole run
        kinds = {"LINE": 17, "WB": 4, "INT": 4}
        busy = sum(kinds[words[0]] for _, words in self.run.of(*kinds) if low <= int(words[1]) <= high)
        if self.window:
            self.figures["output_busy_pct"] = round(100 * 4000 * busy / (high - low), 1)
        self.figures["output_lines"] = len(self.run.of("LINE"))
        self.figures["output_writebacks"] = len(self.run.of("WB"))
        self.figures["output_messages"] = len(self.run.of("INT"))

    # Reorder store fill and the in-order frames that pass it

    def measure_store(self):
        limits = self.expect.get("limits", {})
        if not any(name in limits for name in STORE_LIMITS):
            return
        reads = [(int(w[1]), int(w[3], 16)) for _, w in self.run.of("REG")
                 if int(w[2], 16) == REG_STORE_STATUS]
        if reads:
            self.figures["store_peak"] = max(max(v & 0x7FF, (v >> 16) & 0x7FF) for _, v in reads)

        # Count in-order frames sent while an older frame waited, which the
        # ASIC does only when it holds no early credit
        news = [(int(w[1]), int(w[3])) for _, w in self.run.of("ANEW")]
        unsent = sorted({index for _, index in news})
        done = set()
        lowest = 0
        ahead = []
        for time, index in news:
            while lowest < len(unsent) and unsent[lowest] in done:
                lowest += 1
            if lowest < len(unsent) and unsent[lowest] < index:
                ahead.append(time)
            done.add(index)
        if news:
            self.figures["frames_ahead"] = len(ahead)

        # Count in-order frames sent between two reads that show the store full
        mark = limits.get("store_full_entries")
        if mark is not None and reads:
            full = 0
            in_order = [int(w[1]) for _, w in self.run.of("ANEW") if w[4] == "1"]
            for time in in_order:
                before = [v for t, v in reads if t <= time]
                after = [v for t, v in reads if t >= time]
                if before and after and (before[-1] & 0x7FF) >= mark and (after[0] & 0x7FF) >= mark:
                    full += 1
            self.figures["in_order_while_full"] = full

    # Word 1 of every resend entry of the error log (codes 0x08 and 0x09)
    # against the resends that the host bridge saw, in order
    def check_resend_log(self):
        if not self.expect.get("resend_log"):
            return
        entries = [(int(w[2], 16) & 0xFF, int(w[3], 16) & 0xFFFF) for _, w in self.run.of("ELOG")
                   if int(w[2], 16) & 0xFF in (0x08, 0x09)]
        starts = [int(w[2]) for _, w in self.run.of("HBRESEND")]
        self.figures["resend_entries"] = " ".join("%02x:%d" % entry for entry in entries)
        self.figures["resends_on_wire"] = " ".join(str(start) for start in starts)
        if not entries:
            self.fail("no resend entry in the error log")
        elif len(entries) != len(starts):
            self.fail("%d resend entries in the error log, %d resends on the wire" % (len(entries), len(starts)))
        for number, ((code, index), start) in enumerate(zip(entries, starts)):
            if index != start:
                self.fail("resend entry %d (code 0x%02x) gives sequence number %d, the resend on the wire "
                          "starts at %d" % (number, code, index, start))

    def check_figures(self):
        for item in self.expect.get("log_counts", []):
            count = len(self.run.of(item["kind"]))
            relation = item["relation"]
            good = count == item["value"] if relation == "eq" else \
                count >= item["value"] if relation == "ge" else count <= item["value"]
            self.figures["log_" + item["kind"]] = count
            if not good:
                self.fail("%d %s log lines, expected %s %d" % (count, item["kind"], relation, item["value"]))
        limits = self.expect.get("limits", {})
        latency = limits.get("latency_ns", 2000)
        if "worst_latency_ns" in self.figures and self.figures["worst_latency_ns"] > latency:
            self.fail("worst line latency %.1f ns over %d ns" % (self.figures["worst_latency_ns"], latency))
        if "min_rate_mrps" in limits:
            rate = self.figures.get("input_rate_mrps")
            if rate is None or rate < limits["min_rate_mrps"]:
                self.fail("input rate %s M/s below %s M/s" % (rate, limits["min_rate_mrps"]))
        if "max_line_run" in limits and self.figures["longest_line_run"] > limits["max_line_run"]:
            self.fail("%d line frames in a row while writebacks waited, share allows %d"
                      % (self.figures["longest_line_run"], limits["max_line_run"]))
        for name in ("store_peak", "frames_ahead", "in_order_while_full", "interrupt_messages",
                     "vectors_with_messages", "latency_lines", "new_writebacks", "teardown_lines",
                     "teardown_input_rate_mrps"):
            if "min_" + name in limits:
                value = self.figures.get(name)
                if value is None or value < limits["min_" + name]:
                    self.fail("%s is %s, expected at least %d" % (name, value, limits["min_" + name]))
        # Paced images start at least the pacing apart, and each reaches the
        # pins within the latency bound, so n images span (n - 2) pacings
        if "teardown_pacing_ns" in limits:
            span = self.teardown_span
            if span is None:
                self.fail("no teardown with at least 8 images to check the pacing on")
            elif span[0] >= 3 and span[1] < 1000 * limits["teardown_pacing_ns"] * (span[0] - 2):
                self.fail("%d teardown images within %.1f us, paced at %d ns"
                          % (span[0], span[1] / 1e6, limits["teardown_pacing_ns"]))
        if limits.get("recovery_us"):
            recovery = self.figures.get("worst_recovery_us")
            if recovery is None or recovery > limits["recovery_us"]:
                self.fail("recovery %s us over %s us" % (recovery, limits["recovery_us"]))

    def check(self):
        for number, words in self.run.of("ERR"):
            self.fail("log line %d: %s" % (number, " ".join(words[1:])))
        resets = [int(w[1]) for _, w in self.run.of("DRESET") if w[2] in ("ctrl", "core", "corehigh", "board", "pll")]
        retrains = [int(w[1]) for _, w in self.run.of("DRESET") if w[2] in ("tx", "hb", "core", "corehigh", "board", "pll")]
        for number, words in self.run.of("HBLOST"):
            time = int(words[1])
            if not any(start <= time <= start + 50000000 for start in retrains):
                self.fail("log line %d: transmit link lost without a reset (%s)" % (number, words[2]))
        for number, words in self.run.of("ABADWORD"):
            time = int(words[1])
            if not any(start <= time <= start + 5000000 for start in resets):
                self.fail("log line %d: receive status word %s with a bad check field" % (number, words[2]))
        stream, new_frames = self.accepted_stream()
        model, completion_time = self.build_model(stream)
        self.check_decoded(stream)
        self.check_writes(model, completion_time)
        self.check_registers(model)
        self.measure(new_frames)
        self.measure_teardown(new_frames)
        self.measure_loop()
        self.measure_store()
        self.check_resend_log()
        self.check_figures()
        self.model = model
        return not self.failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("expect")
    parser.add_argument("log")
    parser.add_argument("--name", default="case")
    args = parser.parse_args()
    try:
        checker = Checker(load_json(args.expect), Run(args.log))
        passed = checker.check()
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL %s: checker could not read its inputs (%s)" % (args.name, error))
        return 1
    rejects = len(checker.model.rejects)
    print("  model: %d queues, %d records rejected" % (len(checker.model.queues), rejects))
    for name, value in sorted(checker.figures.items()):
        print("  figure %s = %s" % (name, value))
    for text in checker.notes:
        print("  note: %s" % text)
    if passed:
        print("PASS %s" % args.name)
        return 0
    for text in checker.failures[1:]:
        print("  miss: %s" % text)
    print("FAIL %s: %s" % (args.name, checker.failures[0]))
    return 1


if __name__ == "__main__":
    sys.exit(main())
