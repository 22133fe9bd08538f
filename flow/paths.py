#!/usr/bin/env python3
# Worst paths of one clock
import argparse
import collections
import json
import re
import sys

CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB"}
SETUP_PORTS = {"TRELLIS_FF": ("DI", "M", "CE", "LSR"), "TRELLIS_COMB": ("WD", "WAD", "WRE")}
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
GROUP = re.compile(r"(_TRELLIS_|_LUT4_|_CCU2C_|_DP16KD|_DPR16X4|\$).*$")


def clock_short(name):
    name = name.split(" ")[-1].replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return name.split(".")[-1]


def base_port(port):
    return port.rstrip("0123456789")


def ram_side(port):
    """Port side of a DP16KD, A or B, from names such as ADA3, DOB0, CLKA."""
    return base_port(port)[-1]


def group(cell):
    return re.sub(r"\[\d+\]", "", GROUP.sub("", cell))


def unit_of(cell):
    """Unit of a cell, one level down inside the coalescer."""
    parts = cell.split(".")
    return ".".join(parts[:2]) if parts[0] == "core" and len(parts) > 2 else parts[0] if len(parts) > 1 else "top"


def location(bel):
    match = BEL.match(bel)
    return (int(match.group(1)), int(match.group(2))) if match else None


def read_arcs(path):
    arcs = []
    types = {}
    places = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 10:
            raise ValueError("%s:%d: unparsed arc line" % (path, number))
        net, source, source_type, source_port, source_bel, sink, sink_type, sink_port, sink_bel, delay = fields
        arcs.append((net, source, source_port, sink, sink_port, float(delay)))
        types[source], types[sink] = source_type, sink_type
        places[source], places[sink] = location(source_bel), location(sink_bel)
    if not arcs:
        raise ValueError("%s: no arcs" % path)
    return arcs, types, places


def calibrate(report):
    """Cell delays seen on the reported critical paths, by cell type and ports."""
    logic = collections.defaultdict(float)
    launch = collections.defaultdict(float)
    setup = collections.defaultdict(float)
    for path in report.get("critical_paths", []):
        for segment in path["path"]:
            cell = segment["from"]["cell"]
            key = (base_port(segment["from"]["port"]), base_port(segment["to"]["port"]))
            if segment["type"] == "logic":
                logic[cell, key] = max(logic[cell, key], segment["delay"])
            elif segment["type"] == "clk-to-q":
                launch[cell] = max(launch[cell], segment["delay"])
            elif segment["type"] == "setup":
                setup[cell] = max(setup[cell], segment["delay"])
    return logic, launch, setup


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arcs", help="routed arcs written by flow/arcs.py")
    parser.add_argument("report", help="nextpnr JSON report with --detailed-timing-report")
    parser.add_argument("--clock", required=True, help="clock as name:MHz, name is the last part of the net")
    parser.add_argument("--count", type=int, default=10, help="distinct paths to list")
    parser.add_argument("--hops", type=int, default=0, help="paths whose every net is listed")
    parser.add_argument("--tolerance", type=float, default=0.5,
                        help="largest difference in ns from nextpnr's own worst arrival")
    args = parser.parse_args()
    clock_name, _, mhz = args.clock.partition(":")
    period = 1000.0 / float(mhz)

    # Read the routed arcs and the report
    print("paths: reading %s" % args.arcs)
    try:
        arcs, types, places = read_arcs(args.arcs)
        report = json.load(open(args.report))
    except (OSError, ValueError) as exc:
        print("  FAIL %s" % exc)
        sys.exit(1)
    if "detailed_net_timings" not in report:
        print("  FAIL %s has no detailed net timings" % args.report)
        sys.exit(1)

    # Find the clock net of every register and RAM port
    clock_nets = {net for net, source, port, sink, sink_port, _ in arcs
                  if sink_port in CLOCK_PORTS and clock_short(net) == clock_name}
    if not clock_nets:
        print("  FAIL no clock net named %s" % clock_name)
        sys.exit(1)
    clocked = set()
    for net, source, port, sink, sink_port, _ in arcs:
        if net in clock_nets and sink_port in CLOCK_PORTS:
            clocked.add((sink, "A" if sink_port == "CLKA" else "B" if sink_port == "CLKB" else ""))

    def in_domain(cell, port):
        kind = types[cell]
        if kind == "DP16KD":
            return (cell, ram_side(port)) in clocked
        return (cell, "") in clocked

    # Estimate cell delays from the reported paths, the slowest seen for a
    # type where a port pair was never reported
    logic, launch, setup = calibrate(report)
    by_type = collections.defaultdict(float)
    launch_type = collections.defaultdict(float)
    for (cell, key), delay in logic.items():
        by_type[types.get(cell), key] = max(by_type[types.get(cell), key], delay)
        by_type[types.get(cell)] = max(by_type[types.get(cell)], delay)
    for cell, delay in launch.items():
        launch_type[types.get(cell)] = max(launch_type[types.get(cell)], delay)
    if not launch_type.get("TRELLIS_FF") or not by_type.get("TRELLIS_COMB"):
        print("  FAIL the critical paths of the report name no register launch or LUT")
        sys.exit(1)

    # Carry arcs rarely appear on a reported path, so their delay is fitted
    # below from the exact arrivals rather than taken from the LUT arcs
    carry = [0.0]

    def is_carry(inport, outport):
        return base_port(inport) == "FCI" or base_port(outport) == "FCO"

    def cell_delay(cell, inport, outport):
        kind = types[cell]
        key = (base_port(inport), base_port(outport))
        if key not in [k[1] for k in by_type if isinstance(k, tuple) and k[0] == kind] and is_carry(inport, outport):
            return carry[0]
        return by_type.get((kind, key)) or by_type.get(kind) or by_type["TRELLIS_COMB"]

    # Build the timing graph of the clock without its clock nets
    fanin = collections.defaultdict(list)
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    for net, source, port, sink, sink_port, delay in arcs:
        if net in clock_nets or sink_port in CLOCK_PORTS:
            continue
        outputs[source].add(port)
        inputs[sink].add(sink_port)
        fanin[sink, sink_port].append(((source, port), delay, net))

    def is_start(cell, port):
        kind = types[cell]
        if kind in ("TRELLIS_FF", "DP16KD"):
            return in_domain(cell, port)
        return kind == "TRELLIS_COMB" and port == "F" and in_domain(cell, port)

    # Propagate the latest arrival, iteratively to keep the stack flat. A
    # LUT RAM output starts a path at its write clock and also passes its
    # read address through.
    arrival = {}
    best = {}
    active = set()

    def output_arrival(node):
        cell, port = node
        worst = (None, None)
        if is_start(cell, port):
            worst = (launch.get(cell) or launch_type.get(types[cell]) or launch_type["TRELLIS_FF"], None)
        if types[cell] not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            return worst
        for inport in inputs[cell]:
            if base_port(inport) in SETUP_PORTS.get(types[cell], ()):
                continue
            value = arrival.get((cell, inport))
            if value is None:
                continue
            value += cell_delay(cell, inport, port)
            if worst[0] is None or value > worst[0]:
                worst = (value, (cell, inport))
        return worst

    def resolve(target):
        stack = [target]
        while stack:
            node = stack[-1]
            if node in arrival:
                stack.pop()
                continue
            cell, port = node
            is_input = node in fanin
            pending = []
            if is_input:
                for driver, _, _ in fanin[node]:
                    if driver not in arrival:
                        pending.append(driver)
            elif types[cell] in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                for inport in inputs[cell]:
                    if base_port(inport) not in SETUP_PORTS.get(types[cell], ()) and (cell, inport) not in arrival:
                        pending.append((cell, inport))
            if pending and node not in active:
                active.add(node)
                stack.extend(pending)
                continue
            if pending:
                raise ValueError("combinational loop through %s.%s" % node)
            active.discard(node)
            stack.pop()
            if is_input:
                worst = (None, None)
                for driver, delay, net in fanin[node]:
                    value = arrival[driver]
                    if value is not None and (worst[0] is None or value + delay > worst[0]):
                        worst = (value + delay, (driver, delay, net))
                arrival[node], best[node] = worst
            else:
                arrival[node], best[node] = output_arrival(node)

    # Take the exact arrival of every endpoint from the report
    exact = {}
    for entry in report["detailed_net_timings"]:
        for end in entry["endpoints"]:
            launch_clock = clock_short(entry["event"])
            capture_clock = clock_short(end["event"])
            if launch_clock == clock_name and capture_clock == clock_name:
                key = (end["cell"], end["port"])
                exact[key] = max(exact.get(key, 0.0), max(end["delay"]))
    if not exact:
        print("  FAIL no %s endpoint in the detailed net timings" % clock_name)
        sys.exit(1)

    # Rank the endpoints by their exact arrival plus setup
    def required_slack(node):
        return period - exact[node] - setup.get(node[0], 0.0)

    ranked = sorted((node for node in exact), key=required_slack)
    failing = [node for node in ranked if required_slack(node) < 0]
    print("paths: %s at %.2f ns, %d endpoints timed, %d fail" % (clock_name, period, len(exact), len(failing)))
    units = collections.Counter(unit_of(node[0]) for node in failing)
    worst = {}
    for node in ranked:
        worst.setdefault(unit_of(node[0]), required_slack(node))
    print("paths: worst slack and failing endpoints by unit")
    for unit, slack in sorted(worst.items(), key=lambda item: item[1])[:12]:
        print("  %-28s %6.2f ns %6d" % (unit[:28], slack, units[unit]))

    # Show where each unit was placed
    spread = collections.defaultdict(list)
    for cell, place in places.items():
        if place and types[cell] in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
            spread[unit_of(cell)].append(place)
    print("paths: placed units, median and 10% to 90% of X and Y")
    for unit, spots in sorted(spread.items(), key=lambda item: -len(item[1]))[:16]:
        xs = sorted(spot[0] for spot in spots)
        ys = sorted(spot[1] for spot in spots)
        low, middle, high = int(0.1 * len(xs)), len(xs) // 2, int(0.9 * (len(xs) - 1))
        print("  %-28s %6d cells  X%d (%d to %d)  Y%d (%d to %d)" % (
            unit[:28], len(spots), xs[middle], xs[low], xs[high], ys[middle], ys[low], ys[high]))

    def walk(node):
        hops = []
        carries = 0
        point = node
        while point is not None and best.get(point) is not None:
            step = best[point]
            if point in fanin:
                driver, delay, net = step
                hops.append((net, driver[0], point[0], delay))
                point = driver
            else:
                carries += is_carry(step[1], point[1])
                point = step
        return hops, point, carries

    # Fit the carry delay on the worst endpoints whose paths hold carry arcs
    try:
        fits = []
        for node in [node for node in ranked if node in fanin][:40]:
            resolve(node)
            if arrival[node] is None:
                continue
            carries = walk(node)[2]
            if carries:
                fits.append((exact[node] - arrival[node]) / carries)
        if fits:
            carry[0] = max(0.0, sorted(fits)[len(fits) // 2])
            arrival.clear()
            best.clear()
        print("paths: carry arcs taken at %.3f ns, fitted on %d paths" % (carry[0], len(fits)))
    except ValueError as exc:
        print("  FAIL %s" % exc)
        sys.exit(1)

    # Trace the worst distinct paths back from their endpoints
    try:
        worst_error = 0.0
        shown = set()
        listed = 0
        for node in ranked:
            if listed >= args.count:
                break
            if node not in fanin:
                continue
            resolve(node)
            if arrival[node] is None:
                continue
            worst_error = max(worst_error, abs(arrival[node] - exact[node])) if not listed else worst_error
            hops, point, _ = walk(node)
            start = point[0] if point else "?"
            pair = (group(start), group(node[0]))
            if pair in shown:
                continue
            shown.add(pair)
            listed += 1
            routing = sum(hop[3] for hop in hops)
            levels = sum(1 for hop in hops if types[hop[2]] == "TRELLIS_COMB")
            longest = max(hops, key=lambda hop: hop[3])
            a, b = places.get(longest[1]), places.get(longest[2])
            span = abs(a[0] - b[0]) + abs(a[1] - b[1]) if a and b else -1
            print("path %d: slack %.2f ns, arrival %.2f ns (traced %.2f)" % (
                listed, required_slack(node), exact[node], arrival[node]))
            print("  from %s at X%d/Y%d" % ((start[:90],) + (places.get(start) or (-1, -1))))
            print("  to   %s.%s at X%d/Y%d" % ((node[0][:90], node[1]) + (places.get(node[0]) or (-1, -1))))
            print("  %d logic levels, %.2f ns routing, %.2f ns cells, longest net %.2f ns over %d tiles (%s)" % (
                levels, routing, arrival[node] - routing, longest[3], span, longest[0][:60]))
            if listed <= args.hops:
                for net, source, sink, delay in reversed(hops):
                    a, b = places.get(source) or (-1, -1), places.get(sink) or (-1, -1)
                    print("    %5.2f ns  X%d/Y%d to X%d/Y%d  %s" % ((delay,) + a + b + (net[:80],)))
    except ValueError as exc:
        print("  FAIL %s" % exc)
        sys.exit(1)

    # Check the trace against the reported worst path
    print("paths: traced worst arrival differs from the report by %.2f ns" % worst_error)
    if worst_error > args.tolerance:
        print("  FAIL the traced arrival is more than %.2f ns off, the cell delay estimates do not hold" % args.tolerance)
        sys.exit(1)
    print("paths: PASS")


main()
