#!/usr/bin/env python3
# Planted faults in the coalescer model
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODEL = os.path.join(HERE, "..", "coalescer.m")

# name: (title, failures that count as caught, text in coalescer.m, replacement)
FAULTS = {
    "no_forward": (
        "context loop without forwarding",
        ("image erases an entry that the host already holds",
         "line in the loop belongs to another line",
         "empty slot of the open line has the wrong phase"),
        """    if pipe[4].valid & pipe[4].queue = o.queue then
      c := pipe[4].context;
    else
      c := o.context;
    end;""",
        """    c := o.context;""",
    ),
    "no_hold": (
        "records classified during a refill",
        ("refill installs a line outside the window",
         "refill overwrites a window line in use"),
        """    if d >= RING | j > WINDOW | j >= c.gap | (j = 0 & mask_full(m) & mask_empty(c.pend)) then""",
        """    if false then""",
    ),
    "refill_at_leaving_line": (
        "refill sent at a leaving line",
        ("refill installs a line outside the window",),
        """    if n > WINDOW | !mask_full(old[n].mask) then""",
        """    if true then""",
    ),
    "far_line_by_position": (
        "far line images classified by position",
        ("gather arrives for a window line that is not leaving",
         "gather merges a slot that is not pending"),
        """  if o.far then""",
        """  if dg > WINDOW then""",
    ),
    "in_order_stored": (
        "in-order records stored without a hold",
        ("store allocation found the free list empty",),
        """  if o.in_order & j >= 1 & in_order_entries() >= IN_ORDER_RESERVE then""",
        """  if false then""",
    ),
    "teardown_during_refill": (
        "teardown taken during a refill",
        ("drained queues hold every accepted record once",),
        """      if c.refill then
        defer(o);
      elsif c.up & !c.teardown then""",
        """      if c.up & !c.teardown then""",
    ),
    "strict_line_order": (
        "every line image checked in ring order",
        ("line images leave out of ring order",),
        """    if o.source = FROM_LINE then""",
        """    if true then""",
    ),
    "no_write_back_wait": (
        "far list read while a dropped tail row waits",
        ("far list read misses a newer tail row",),
        """function far_list_waits () : boolean;
begin
  return write_back_pending();
end;""",
        """function far_list_waits () : boolean;
begin
  return false;
end;""",
    ),
    "refill_keeps_before": (
        "refill leaves the element before the tail",
        ("far tail table names the tail of its list",),
        """  elsif far_head[c.queue] = far_tail[c.queue].tail then
    set_tail_word(c.queue, far_head[c.queue], true, NONE);
""",
        "",
    ),
    "join_keeps_tail": (
        "tail join at the cached tail leaves the tail table",
        ("far tail table names the tail of its list",),
        """      set_tail_word(c.queue, cached.entry, false, NONE);
""",
        "",
    ),
    "deferral_bound_on_reissue": (
        "deferred records held by the deferral bound",
        ("deadlock",),
        """    reissue := !next.refill_wait & !busy_line[next.queue] & command_space();""",
        """    reissue := !next.refill_wait & !busy_line[next.queue] & space_for_issue();""",
    ),
    "gap_not_lowered": (
        "far record leaves the far gap of a nearer line",
        ("refill overwrites a window line in use",
         "refill installs a line outside the window",
         "far node at an open line with stored records"),
        """    elsif j < c.gap then
      c.gap := j;
    end;""",
        """    end;""",
    ),
    "refill_misses_window": (
        "records of lines that a refill brings in classified during it",
        ("refill overwrites a window line in use",
         "refill installs a line outside the window"),
        """    if d >= RING | j > WINDOW | j >= c.gap | (j = 0 & mask_full(m) & mask_empty(c.pend)) then""",
        """    if d >= RING | j > WINDOW | (j = 0 & mask_full(m) & mask_empty(c.pend)) then""",
    ),
    "reissue_without_rewind": (
        "re-issued records behind one deferred again go on",
        ("re-issued operation passes out of order",
         "re-issued operation is not the head of the deferral buffer"),
        """    for p : 1..2 do
      if pipe[p].valid & (pipe[p].kind = OP_RECORD | pipe[p].kind = OP_TEARDOWN)
         & pipe[p].reissued then
        undefine pipe[p];
        pipe[p].valid := false;
      end;
    end;
    return;""",
        """    return;""",
    ),
    "park_drops_newer_row": (
        "parking forgets a cached row newer than the link RAM",
        ("far node holds no record",),
        """  if cached.valid then
    parked := cached;
    clear_set(cached);
  end;""",
        """  if cached.valid then
    clear_set(cached);
  end;""",
    ),
    "insert_keeps_before": (
        "node inserted before the tail keeps the element before it",
        ("far tail table names the tail of its list",),
        """    else
      set_tail_word(q, far_tail[q].tail, false, NONE);
    end;""",
        """    end;""",
    ),
}


def planted(name):
    title, _, old, new = FAULTS[name]
    with open(MODEL) as f:
        text = f.read()
    if text.count(old) != 1:
        sys.exit(f"plant: {name}: text to replace found {text.count(old)} times in coalescer.m")
    body = text.replace(old, new).split("\n", 1)[1]
    return (f"-- Coalescer model, {title}\n"
            f"-- Generated by model/broken/plant.py from model/coalescer.m\n" + body)


def write_all():
    for name in FAULTS:
        with open(os.path.join(HERE, name + ".m"), "w") as f:
            f.write(planted(name))
        print(f"plant: wrote {name}.m")


def check_all():
    stale = 0
    for name in FAULTS:
        path = os.path.join(HERE, name + ".m")
        current = open(path).read() if os.path.exists(path) else ""
        if current != planted(name):
            print(f"plant: {name}.m is out of date, run plant.py --write")
            stale += 1
    return stale


def run_all(build, names, timeout, threads, scenario):
    os.makedirs(build, exist_ok=True)
    missed = []
    for name in names:
        _, expected, _, _ = FAULTS[name]
        source = os.path.join(build, name + ".m")
        text = planted(name)
        if scenario:
            if text.count("RUN_SCENARIO : 0;") != 1:
                sys.exit(f"plant: {name}: no scenario constant to set")
            text = text.replace("RUN_SCENARIO : 0;", f"RUN_SCENARIO : {scenario};")
        with open(source, "w") as f:
            f.write(text)
        print(f"plant: {name}: rumur and gcc", flush=True)
        subprocess.run(["rumur", "--threads", str(threads), "--output", source[:-2] + ".c", source],
                       check=True)
        subprocess.run(["gcc", "-O2", "-mcx16", "-o", source[:-2], source[:-2] + ".c",
                        "-lpthread"], check=True)
        print(f"plant: {name}: checking, expecting \"{' or '.join(expected)}\"", flush=True)
        try:
            result = subprocess.run([source[:-2]], capture_output=True, text=True,
                                    timeout=timeout)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = ""
        with open(source[:-2] + ".out", "w") as f:
            f.write(output)
        if "error(s) found" in output and any(message in output for message in expected):
            print(f"plant: {name}: caught")
        else:
            print(f"plant: {name}: MISSED, see {source[:-2]}.out")
            missed.append(name)
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", action="store_true", help="rewrite the planted copies")
    parser.add_argument("--check", action="store_true", help="fail if a copy is out of date")
    parser.add_argument("--run", metavar="BUILD", help="check every planted copy in BUILD")
    parser.add_argument("--only", nargs="*", default=list(FAULTS))
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--scenario", type=int, default=0,
                        help="run one scenario, 1 to 5 in the order of scenario_t")
    args = parser.parse_args()

    if args.write:
        write_all()
    if args.check and check_all():
        sys.exit(1)
    if args.run:
        missed = run_all(args.run, args.only, args.timeout, args.threads, args.scenario)
        print(f"plant: {len(args.only) - len(missed)} of {len(args.only)} planted faults caught")
        if missed:
            sys.exit(1)


if __name__ == "__main__":
    main()
