#!/usr/bin/env python3
# Case expansion into testbench stimulus

import argparse
import json
import os
import random
import sys

from cqe_ref import format_writes, ideal_writes, make_record
from traffic import Generator

REG_CONTROL = 0x04
REG_RX_CREDIT_LIMIT = 0x0C
REG_TX_REPLAY_TIMER = 0x10
REG_RECORDS_REJECTED = 0x40
QUEUE_CONFIG = 0x100000
QUEUE_COUNTERS = 0x200000
VECTOR_REGISTERS = 0x300000

# MAX_FRAMES of asic_model.sv
ASIC_FRAMES = 32768

NAMED_REGISTERS = {
    "DEVICE_ID": 0x00, "CONTROL": 0x04, "LINK_STATUS": 0x08,
    "RX_CREDIT_LIMIT": 0x0C, "TX_REPLAY_TIMER": 0x10, "STORE_STATUS": 0x14,
    "TX_OUTSTANDING": 0x18, "RX_CRC_ERRORS": 0x20, "RX_SEQ_GAPS": 0x24,
    "RX_DUPLICATES": 0x28, "RX_CLOCK_LOSSES": 0x2C, "TX_REJECTIONS": 0x30,
    "TX_REPLAY_TIMEOUTS": 0x34, "ECC_CORRECTED": 0x38,
    "ECC_UNCORRECTABLE": 0x3C, "RECORDS_REJECTED": 0x40, "ERROR_LOG_LOST": 0x44,
    "TIMEOUT_FLUSHES": 0x70, "INTERRUPT_MESSAGES": 0x74, "TIMEOUT_STATUS": 0x78,
    "CPU_CONTROL": 0x50, "FW_STATUS": 0x54, "TEARDOWN_REQUEST": 0x58, "LINK_HOLD": 0x5C,
    "CPU_HALT_PC": 0x60, "FW_HEARTBEAT": 0x64, "ERROR_LOG_STATUS": 0x80,
}


class CaseError(Exception):
    pass


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.stim = []
        self.queues = {}
        self.frames = []
        self.chains = []
        self.pending = []
        self.fill = 4
        self.plusargs = []
        self.next_base = 0x100000000
        self.last_id = {}
        self.waiting = {}
        self.frame_lines = []
        self.chain_now = []
        self.epoch = {}
        self.generated = []
        self.notes = []
        self.expect = {"queues": {}, "frames": [], "counters": False,
                       "registers": [], "limits": {}, "vectors": {}}

    def emit(self, *words):
        self.stim.append(" ".join(str(w) for w in words))

    def write(self, address, value):
        self.emit("qw", "%06x" % address, "%08x" % (value & 0xFFFFFFFF))

    # Queue set-up

    def queue(self, args):
        number = int(args[0])
        words = [a for a in args[1:] if a != "interrupt"]
        options = dict(zip(words[0::2], words[1::2]))
        if "moderation" in options:
            raise CaseError("moderation is set per vector with the vector command")
        log2size = int(options.get("size", 6))
        if not 6 <= log2size <= 15:
            raise CaseError("ring size 2^%d out of range" % log2size)
        ring_bytes = 16 << log2size
        align = max(4096, ring_bytes)
        base = int(options["base"], 0) if "base" in options else \
            (self.next_base + align - 1) // align * align
        self.next_base = max(self.next_base, base + ring_bytes)
        wb = int(options.get("wb", "0"), 0) or 0x200000000 + 64 * number
        cfg = {"log2size": log2size, "base": "%x" % base, "wb": "%x" % wb,
               "timeout": int(options.get("timeout", 0)),
               "vector": int(options.get("vector", 0)),
               "interrupt": "interrupt" in args}
        self.queues[number] = cfg
        self.expect["queues"][str(number)] = cfg
        self.epoch[number] = self.epoch.get(number, -1) + 1
        registers = QUEUE_CONFIG + 32 * number
        self.emit("hbcfg", number, "%08x" % (base >> 32), "%08x" % (base & 0xFFFFFFFF), log2size)
        self.write(registers + 0x04, base & 0xFFFFF000)
        self.write(registers + 0x08, base >> 32)
        self.write(registers + 0x0C, wb & 0xFFFFFFF8)
        self.write(registers + 0x10, wb >> 32)
        self.write(registers + 0x14, cfg["timeout"])
        self.emit("mark", "enable", number)
        control = 1 | (log2size << 1) | (int(cfg["interrupt"]) << 16) | (cfg["vector"] << 24)
        self.write(registers, control)

    # A range of queues with the same options, and vectors counted up from
    # vector_from where it is given
    def queue_range(self, args):
        first, count = int(args[0]), int(args[1])
        words = list(args[2:])
        start = None
        if "vector_from" in words:
            place = words.index("vector_from")
            start = int(words[place + 1])
            del words[place:place + 2]
        for number in range(first, first + count):
            extra = ["vector", str(start + number - first)] if start is not None else []
            self.queue([str(number)] + words + extra)

    def vector(self, args):
        number = int(args[0])
        words = [a for a in args[1:] if a != "disabled"]
        options = dict(zip(words[0::2], words[1::2]))
        settings = {"count": int(options.get("count", 0)), "time": int(options.get("time", 0)),
                    "enabled": "disabled" not in args}
        if not 0 <= number <= 255 or settings["count"] > 255 or settings["time"] > 65535:
            raise CaseError("vector %d settings out of range" % number)
        if str(number) in self.expect["vectors"]:
            self.emit("mark", "vector_set", number)
            self.expect.setdefault("vector_changes", []).append([number, settings])
        else:
            self.expect["vectors"][str(number)] = settings
        registers = VECTOR_REGISTERS + 16 * number
        self.write(registers + 0x4, (settings["time"] << 16) | settings["count"])
        self.write(registers, int(settings["enabled"]))

    # Record orders

    def add(self, queue, indices):
        if queue not in self.queues:
            raise CaseError("queue %d used before it is configured" % queue)
        for index in indices:
            self.pending.append((queue, index))

    def pattern(self, args):
        name, queue, first, count = args[0], int(args[1]), int(args[2]), int(args[3])
        indices = list(range(first, first + count))
        if name == "in_order":
            order = indices
        elif name == "last_late":
            if count % 4:
                raise CaseError("last_late needs whole lines")
            order = []
            for line in range(count // 4):
                order += indices[4 * line:4 * line + 3]
                if line:
                    order.append(indices[4 * line - 1])
            order.append(indices[-1])
        elif name == "reversed_groups":
            lines = int(args[4]) if len(args) > 4 else 4
            if lines < 1 or count % (4 * lines):
                raise CaseError("reversed_groups needs whole groups of %d lines" % lines)
            order = []
            for group in range(count // (4 * lines)):
                for line in reversed(range(lines)):
                    start = 4 * lines * group + 4 * line
                    order += indices[start:start + 4]
        elif name == "shuffled_lines":
            order = list(indices)
            lines = [order[i:i + 4] for i in range(0, count, 4)]
            for line in lines:
                self.random.shuffle(line)
            order = [i for line in lines for i in line]
        else:
            raise CaseError("unknown pattern %s" % name)
        self.add(queue, order)

    def spread(self, args):
        first_queue, queues, first, count = (int(a) for a in args[:4])
        for index in range(first, first + count):
            for queue in range(first_queue, first_queue + queues):
                self.add(queue, [index])

    def spread_random(self, args):
        first_queue, queues, first, count, seed = (int(a) for a in args[:5])
        order = [queue for queue in range(first_queue, first_queue + queues) for _ in range(count)]
        random.Random(seed).shuffle(order)
        next_index = {queue: first for queue in range(first_queue, first_queue + queues)}
        for queue in order:
            self.add(queue, [next_index[queue]])
            next_index[queue] += 1

    def last_slots(self, args):
        first_queue, queues, line = (int(a) for a in args[:3])
        for slot in range(3):
            for queue in range(first_queue, first_queue + queues):
                self.add(queue, [4 * line + slot])
        for queue in range(first_queue, first_queue + queues):
            self.add(queue, [4 * line + 3])

    def line_slots(self, args):
        queue, first_line, count = (int(a) for a in args[:3])
        slots = [int(s) for s in args[3]]
        if not slots or any(s > 3 for s in slots):
            raise CaseError("line_slots takes slots 0 to 3, for example 012")
        for line in range(first_line, first_line + count):
            self.add(queue, [4 * line + s for s in slots])

    # Interleave the records held so far, one frame of each queue in turn,
    # or as many records as a turn gives a queue
    def in_turn(self, args):
        if len(args) % 2:
            raise CaseError("in_turn takes pairs of a queue and its records per turn")
        turns = {}
        for queue, count in zip(args[0::2], args[1::2]):
            if int(count) < 1:
                raise CaseError("a turn of queue %s needs at least one record" % queue)
            turns[int(queue)] = int(count)
        orders = {}
        for queue, index in self.pending:
            orders.setdefault(queue, []).append((queue, index))
        self.pending = []
        positions = {queue: 0 for queue in orders}
        while any(positions[queue] < len(order) for queue, order in orders.items()):
            for queue, order in orders.items():
                step = turns.get(queue, self.fill)
                self.pending += order[positions[queue]:positions[queue] + step]
                positions[queue] += step

    # Frame packing

    def record_for(self, queue, index):
        log2size = self.queues[queue]["log2size"]
        wire_index = index % (2 << log2size) if index >= 0 else -index
        status = self.random.randrange(256)
        fields = self.random.getrandbits(88)
        return make_record(queue, wire_index, status, fields)

    def send(self):
        self.pack()
        self.emit("go")

    def pack(self):
        position = 0
        while position < len(self.pending):
            group = self.pending[position:position + self.fill]
            position += len(group)
            records = []
            chain = []
            self.chain_now = chain
            for queue, index in group:
                records.append(self.record_for(queue, index))
                record_id = 4 * len(self.frames) + len(records) - 1
                key = (queue, self.epoch[queue], index)
                before = (queue, self.epoch[queue], index - 1)
                if key in self.last_id:
                    previous = -2
                elif index == 0:
                    previous = -1
                else:
                    previous = self.last_id.get(before, -2)

                # Leave a record whose lower neighbour comes later waiting for it
                if previous == -2 and key not in self.last_id and index > 0:
                    self.waiting.setdefault(before, (len(self.frames), len(records) - 1))
                if key not in self.last_id:
                    self.last_id[key] = record_id
                    self.link_waiting(key, record_id)
                chain.append(previous)
            self.add_frame(records, chain)
        self.pending = []

    # A record is in order once every lower index of its queue has been
    # sent, so a record packed ahead of its lower neighbour points forward to
    # it. Without the link the ASIC would treat it and every later record of
    # its queue as general for the rest of the run.
    def link_waiting(self, key, record_id):
        waiting = self.waiting.pop(key, None)
        if waiting is None:
            return
        frame, slot = waiting
        if frame == len(self.frames):
            self.chain_now[slot] = record_id
        else:
            self.frame_lines[frame][1][slot] = record_id
            self.emit_frame(frame)

    def emit_frame(self, frame):
        line, previous, words, mask = self.frame_lines[frame]
        self.stim[line] = "fr %x %s %s" % (mask, " ".join(words), " ".join(str(p) for p in previous))

    def add_frame(self, records, chain):
        mask = (1 << len(records)) - 1
        words = []
        for slot in range(4):
            record = records[slot] if slot < len(records) else 0
            words += ["%08x" % ((record >> (32 * w)) & 0xFFFFFFFF) for w in (3, 2, 1, 0)]
        previous = chain + [-2] * (4 - len(chain))
        self.stim.append("")
        self.frame_lines.append((len(self.stim) - 1, previous, words, mask))
        self.emit_frame(len(self.frames))
        self.frames.append(records)
        self.expect["frames"].append(["%032x" % r for r in records])

    # Constrained-random traffic, expanded here so that its records, marks
    # and expectations are those of a written case
    def random_traffic(self, seed, device_us, overrides):
        generator = Generator(seed, device_us, overrides)
        self.generated = generator.generate()
        self.notes.append("random traffic: %s" % generator.describe())
        self.notes.append("random traffic: %s" % generator.summary())
        for number, text in enumerate(self.generated, 1):
            try:
                self.command(text.split())
            except (CaseError, ValueError, IndexError, KeyError) as error:
                raise CaseError("generated line %d (%s): %s" % (number, text, error))

    # Commands

    @staticmethod
    def register_address(name):
        address = NAMED_REGISTERS.get(name)
        return int(name, 0) if address is None else address

    def command(self, words):
        op, args = words[0], words[1:]
        if op == "queue":
            self.queue(args)
        elif op == "queues":
            self.queue_range(args)
        elif op == "vector":
            self.vector(args)
        elif op == "pattern":
            self.pattern(args)
        elif op == "indices":
            self.add(int(args[0]), [int(a) for a in args[1:]])
        elif op == "wire_indices":
            self.add(int(args[0]), [-int(a) for a in args[1:]])
        elif op == "stride":
            queue, first, step, count = (int(a) for a in args[:4])
            self.add(queue, [first + step * n for n in range(count)])
        elif op == "spread":
            self.spread(args)
        elif op == "spread_random":
            self.spread_random(args)
        elif op == "last_slots":
            self.last_slots(args)
        elif op == "line_slots":
            self.line_slots(args)
        elif op == "in_turn":
            self.in_turn(args)
        elif op == "fill":
            self.fill = int(args[0])
            if not 1 <= self.fill <= 4:
                raise CaseError("fill must be 1 to 4")
        elif op == "send":
            self.send()
        elif op == "frame":
            if self.pending or not 2 <= len(args) <= 5:
                raise CaseError("frame takes a queue and one to four indices, with no records held")
            self.add(int(args[0]), [int(a) for a in args[1:]])
            fill, self.fill = self.fill, 4
            self.pack()
            self.fill = fill
        elif op == "random":
            self.random_traffic(int(args[0]), int(args[1]), dict(a.split("=", 1) for a in args[2:]))
        elif op == "wait_link":
            self.emit("link", int(args[0]) if args else 200)
        elif op == "drain":
            self.emit("drain", int(args[0]) if args else 200)
        elif op == "teardown":
            queue = int(args[0])
            cfg = self.queues[queue]
            control = 1 | (cfg["log2size"] << 1) | (1 << 8) | (int(cfg["interrupt"]) << 16) | \
                (cfg["vector"] << 24)
            self.emit("mark", "teardown", queue)
            self.write(QUEUE_CONFIG + 32 * queue, control)
            self.emit("qpoll", "%06x" % (QUEUE_CONFIG + 32 * queue), "00000101", "00000000",
                      int(args[1]) if len(args) > 1 else 100)
        elif op == "revector":
            first, count, vector = int(args[0]), int(args[1]), int(args[2])
            for queue in range(first, first + count):
                cfg = self.queues[queue]
                control = 1 | (cfg["log2size"] << 1) | (int(cfg["interrupt"]) << 16) | \
                    ((vector + queue - first) << 24)
                self.emit("mark", "vector", queue)
                self.expect.setdefault("revectors", []).append([queue, vector + queue - first])
                self.write(QUEUE_CONFIG + 32 * queue, control)
        elif op == "teardown_request":
            queue = int(args[0])
            self.emit("mark", "teardown_request", queue)
            self.write(NAMED_REGISTERS["TEARDOWN_REQUEST"], queue | (1 << 31))
            self.emit("qpoll", "%06x" % NAMED_REGISTERS["TEARDOWN_REQUEST"], "80000000", "00000000", 200)
        elif op == "flush":
            queue = int(args[0])
            cfg = self.queues[queue]
            control = 1 | (cfg["log2size"] << 1) | (1 << 9) | (int(cfg["interrupt"]) << 16) | \
                (cfg["vector"] << 24)
            self.emit("mark", "flush", queue)
            self.write(QUEUE_CONFIG + 32 * queue, control)
            self.emit("qpoll", "%06x" % (QUEUE_CONFIG + 32 * queue), "00000200", "00000000", 100)
        elif op == "disable":
            queue = int(args[0])
            self.emit("mark", "disable", queue)
            self.write(QUEUE_CONFIG + 32 * queue, self.queues[queue]["log2size"] << 1)
        elif op == "asic_reset":
            frame = -2 if args[0] == "now" else int(args[0])
            self.emit("arst", frame, int(args[1]), int(args[2]) if len(args) > 2 else 3000)
        elif op == "stall_reader":
            self.emit("stall", int(args[0]))
        elif op == "asic_rewind":
            self.emit("rewind", int(args[0]))
        elif op == "asic_stray_ahead":
            self.emit("stray", int(args[0]))
        elif op == "lose_down_words":
            self.emit("dropdown", int(args[0]))
        elif op == "lose_up_word":
            self.emit("dropup", int(args[0]))
        elif op == "hb_early_credit":
            self.emit("hbcex")
        elif op == "lose_status_words":
            self.emit("lose", int(args[0]), int(args[1]))
        elif op == "rx_bad_crc":
            self.emit("rxbad", int(args[0]))
        elif op in ("tx_bad_crc", "tx_lose_start", "hb_reject"):
            code = {"tx_bad_crc": "txbad", "tx_lose_start": "txlose", "hb_reject": "hbrej"}[op]
            self.emit(code, int(args[0]))
        elif op == "tx_bad_crc_number":
            self.emit("txbadnum", int(args[0]))
        elif op == "hb_replay":
            self.emit("hbreplay")
        elif op == "hb_reject_random":
            self.emit("hbrand", int(args[0]))
        elif op == "hb_no_request_repeat":
            self.emit("hbrepeat", 0)
        elif op == "hb_hold_acks":
            self.emit("hbhold", 1)
        elif op == "hb_release_acks":
            self.emit("hbhold", 0)
        elif op == "hb_credits":
            self.emit("hbcred", int(args[0]))
        elif op == "asic_hold_credits":
            self.emit("ahold", int(args[0]))
        elif op == "replay_timer":
            self.write(REG_TX_REPLAY_TIMER, int(args[0]))
        elif op == "rx_credit_limit":
            self.write(REG_RX_CREDIT_LIMIT, int(args[0]) | (int(args[1]) << 8))
        elif op == "wait_us":
            self.emit("wait", int(float(args[0]) * 1000))
        elif op == "backlog":
            self.emit("backlog", int(args[0]))
        elif op == "wait_ns":
            self.emit("wait", int(args[0]))
        elif op in ("core_reset", "core_reset_credit_high"):
            self.emit("dreset", "core" if op == "core_reset" else "corehigh", int(args[0]) if args else 700)
            self.emit("abandon")
            self.emit("hbreset")
            self.emit("mark", "core_reset", 0)
        elif op == "qspi_clock":
            mhz = float(args[0])
            if not 0 < mhz <= 12.5:
                raise CaseError("qspi_sck runs at up to 12.5 MHz")
            self.emit("qclock", int(round(500000 / mhz)))
        elif op == "background_read":
            if args[0] == "off":
                self.emit("bgread", "ff000000")
            else:
                self.emit("bgread", "%06x" % self.register_address(args[0]))
        elif op == "error_log":
            self.emit("elog")
        elif op == "expect_resend_log":
            self.expect["resend_log"] = True
        elif op == "osc_stop":
            self.emit("oscstop", int(float(args[0]) * 1000))
            self.emit("abandon")
            self.emit("hbreset")
            self.emit("mark", "core_reset", 0)
        elif op == "domain_reset":
            self.emit("dreset", args[0], int(args[1]) if len(args) > 1 else 200)
        elif op == "expect_reg":
            address = self.register_address(args[0])
            relation = args[1]
            if relation not in ("eq", "ge", "le"):
                raise CaseError("relation must be eq, ge or le")
            self.emit("qx", "%06x" % address)
            self.expect["registers"].append({"address": "%x" % address, "relation": relation,
                                             "value": "%x" % int(args[2], 0),
                                             "mask": "%x" % int(args[3], 0) if len(args) > 3
                                             else "ffffffff"})
        elif op == "expect_reg_count":
            address = self.register_address(args[0])
            self.emit("qx", "%06x" % address)
            self.expect["registers"].append({"address": "%x" % address, "relation": "eq",
                                             "log": args[1], "value": "0", "mask": "ffffffff"})
        elif op == "qspi_gap":
            if int(args[0]) < 80:
                raise CaseError("qspi_cs_n must stay high for at least 80 ns")
            self.emit("qgap", int(args[0]))
        elif op == "expect_rise":
            address = self.register_address(args[0])
            self.expect.setdefault("rises", []).append({"address": "%x" % address, "value": int(args[1], 0)})
        elif op == "write_reg":
            for step in range(int(args[2]) if len(args) > 2 else 1):
                self.write(self.register_address(args[0]), int(args[1], 0) + step)
        elif op == "wait_reg":
            self.emit("qpoll", "%06x" % self.register_address(args[0]), "%08x" % int(args[1], 0),
                      "%08x" % int(args[2], 0), int(args[3]) if len(args) > 3 else 100)
        elif op == "sample_reg":
            address = self.register_address(args[0])
            for _ in range(int(args[2])):
                self.emit("wait", int(float(args[1]) * 1000))
                self.emit("qr", "%06x" % address)
        elif op == "read_reg":
            address = NAMED_REGISTERS.get(args[0])
            self.emit("qr", "%06x" % (int(args[0], 0) if address is None else address))
        elif op == "counters":
            self.expect["counters"] = True
            self.emit("qr", "%06x" % REG_RECORDS_REJECTED)
            for queue in sorted(self.queues):
                for offset in range(0, 16, 4):
                    self.emit("qr", "%06x" % (QUEUE_COUNTERS + 16 * queue + offset))
        elif op == "expect_log":
            self.expect.setdefault("log_counts", []).append(
                {"kind": args[0], "relation": args[1], "value": int(args[2])})
        elif op == "limit":
            self.expect["limits"][args[0]] = float(args[1])
        elif op == "xcheck":
            self.emit("xcheck", int(args[0]))
        elif op == "train":
            self.emit("train", int(args[0]), int(args[1]))
        elif op == "plusarg":
            self.plusargs.append("+" + args[0])
        elif op == "statistics":
            self.expect["statistics"] = True
        elif op == "expect_fail":
            self.expect["expect_fail"] = " ".join(args) or "a planted fault"
        elif op == "timeout_us":
            self.plusargs.append("+timeout_us=%d" % int(args[0]))
        elif op == "drift":
            self.emit("drift", int(args[0]), int(args[1]))
        else:
            raise CaseError("unknown command %s" % op)


def expand(path, out_dir, full):
    name = os.path.splitext(os.path.basename(path))[0]
    case = Case(name, seed=sum(name.encode()))
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if words[0] == "full":
                if not full:
                    continue
                words = words[1:]
            elif words[0] == "short":
                if full:
                    continue
                words = words[1:]
            try:
                case.command(words)
            except (CaseError, ValueError, IndexError, KeyError) as error:
                raise CaseError("%s:%d: %s" % (path, number, error))
    if case.pending:
        raise CaseError("%s: records left without a send" % path)
    if len(case.frames) > ASIC_FRAMES:
        raise CaseError("%s: %d frames, the ASIC model holds %d" % (path, len(case.frames), ASIC_FRAMES))
    if full:
        case.expect["statistics"] = True
    case.emit("end")
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "stim.txt"), "w") as handle:
        handle.write("\n".join(case.stim) + "\n")
    with open(os.path.join(out_dir, "expect.json"), "w") as handle:
        json.dump(case.expect, handle, indent=1)
    with open(os.path.join(out_dir, "plusargs"), "w") as handle:
        handle.write(" ".join(case.plusargs) + "\n")
    with open(os.path.join(out_dir, "ideal.txt"), "w") as handle:
        handle.write(format_writes(ideal_writes(case.expect)[1]))
    if case.generated:
        with open(os.path.join(out_dir, "generated.case"), "w") as handle:
            handle.write("# Commands that random expanded into\n" + "\n".join(case.generated) + "\n")
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("out_dir")
    parser.add_argument("--full", action="store_true")
    args = parser.parse_args()
    try:
        case = expand(args.case, args.out_dir, args.full)
    except (CaseError, OSError) as error:
        print("casegen: %s" % error)
        return 1
    records = sum(len(f) for f in case.frames)
    for text in case.notes:
        print("  " + text)
    print("  stimulus: %d frames, %d records, %d queues" % (len(case.frames), records, len(case.queues)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
