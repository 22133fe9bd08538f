#!/usr/bin/env python3
# I/O check of the routed design
import argparse
import collections
import csv
import json
import os
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# Output port of every clock cell, for tracing a clock net back to its source
CLOCK_OUTPUTS = {
    "TRELLIS_IO": ("O",),
    "DCCA": ("CLKO",),
    "TRELLIS_ECLKBUF": ("ECLKO",),
    "ECLKSYNCB": ("ECLKO",),
    "ECLKBRIDGECS": ("ECSOUT",),
    "CLKDIVF": ("CDIVX",),
    "EHXPLLL": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"),
}
BUFFERS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI"}
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "bidirectional": "BIDIR"}


def expand(ports):
    names = []
    for item in ports.split():
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
        if match:
            names += ["%s[%d]" % (match.group(1), i) for i in range(int(match.group(2)), int(match.group(3)) + 1)]
        else:
            names.append(item)
    return names


def fields(text):
    return dict(item.split("=", 1) for item in text.split(";")) if text != "-" else {}


def number(value, binary=False):
    value = value.strip()
    if binary or (len(value) == 32 and set(value) <= {"0", "1"}):
        return int(value, 2)
    return int(value)


def read_table(path, columns):
    with open(path, newline="") as f:
        rows = list(csv.DictReader(f))
    if not rows or set(columns) - set(rows[0]):
        sys.exit("iocheck: %s lacks the columns %s" % (path, ", ".join(columns)))
    return rows


def read_cells(path):
    cells = {}
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header[:3] != ["cell", "type", "bel"] or "connections" not in header:
            sys.exit("iocheck: %s is not a cells table from flow/arcs.py" % path)
        for line in f:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(row) != len(header):
                sys.exit("iocheck: unparsed line in %s: %s" % (path, line.strip()))
            for key in ("parameters", "attributes", "connections"):
                row[key] = fields(row[key])
            cells[row["cell"]] = row
    return cells


def read_vccio(path):
    supplies = {}
    tile = None
    for line in open(path):
        if line.startswith(".tile"):
            tile = line.split()[1]
        match = re.match(r"enum: BANK\.VCCIO (\d)V(\d)", line)
        if match and tile:
            bank = re.search(r"BANKREF(\d+)$", tile)
            if not bank:
                sys.exit("iocheck: VCCIO in tile %s, which is no bank reference" % tile)
            supplies[int(bank.group(1))] = "%s.%s V" % match.groups()
    return supplies


def read_frequencies(path):
    found = {}
    for line in open(path):
        match = re.match(r'FREQUENCY (PORT|NET) "(\w+)" ([\d.]+) MHz;', line.strip())
        if match:
            found[match.group(2)] = float(match.group(3))
    return found


def read_arcs(path):
    arcs = []
    for line in open(path):
        parts = line.rstrip("\n").split("\t")
        if len(parts) != 10:
            sys.exit("iocheck: unparsed line in %s: %s" % (path, line.strip()))
        arcs.append(dict(net=parts[0], driver=parts[1], driver_type=parts[2], driver_port=parts[3],
                         user=parts[5], user_type=parts[6], user_port=parts[7], delay=float(parts[9])))
    return arcs


class Design:
    def __init__(self, cells):
        self.cells = cells
        self.balls = None
        self.drivers = {}
        for cell in cells.values():
            for port in CLOCK_OUTPUTS.get(cell["type"], ()):
                net = cell["connections"].get(port)
                if net:
                    self.drivers[net] = (cell, port)

    def source(self, net):
        """Follow a clock net through its buffers to the cell that makes it."""
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            cell, port = self.drivers[net]
            if cell["type"] not in BUFFERS:
                return cell, port
            net = cell["connections"].get(BUFFERS[cell["type"]])
        return None, None

    def bank_of_pad(self, logic):
        if self.balls is None:
            self.balls = load_balls()
        pad = self.cells.get(logic["cell"].rsplit("$", 1)[0])
        return self.balls.get(pad["attributes"].get("LOC"), {}).get("bank") if pad else None

    def bank_of_sync(self, cell):
        match = re.search(r"_BK(\d+)$", cell["bel"])
        return int(match.group(1)) if match else None

    def describe(self, net):
        cell, port = self.source(net)
        if cell is None:
            return "no source"
        if cell["type"] == "ECLKSYNCB":
            return "ECLKSYNCB of bank %s from %s" % (self.bank_of_sync(cell), self.describe(cell["connections"].get("ECLKI")))
        if cell["type"] == "CLKDIVF":
            edge, _ = self.source(cell["connections"].get("CLKI"))
            bank = self.bank_of_sync(edge) if edge is not None and edge["type"] == "ECLKSYNCB" else None
            return "CLKDIVF of bank %s" % bank
        if cell["type"] == "EHXPLLL":
            return "PLL %s" % port
        if cell["type"] == "TRELLIS_IO":
            return "pin %s" % cell["cell"].split("$")[0]
        return "%s %s" % (cell["type"], port)


def io_cell_kind(logic):
    """Name the I/O register primitives that nextpnr packed into one IOLOGIC."""
    if logic is None:
        return None
    parameters, connections = logic["parameters"], logic["connections"]
    names = []
    if parameters.get("IDDRXN.MODE") == "IDDRX2":
        names.append("IDDRX2F")
    if parameters.get("ODDRXN.MODE") == "ODDRX2":
        names.append("ODDRX2F")
    if parameters.get("MODE") == "IDDRX1_ODDRX1" and "TXDATA0" in connections:
        names.append("ODDRX1F")
    if parameters.get("MODE") == "IDDRX1_ODDRX1" and "RXDATA0" in connections:
        names.append("IDDRX1F")
    if any(port in connections for port in ("MOVE", "LOADN", "DIRECTION")):
        names.append("DELAYF")
    return names


def check_ports(args, design, arcs, supplies, errors):
    balls = load_balls()
    plan = read_table(args.plan, ["Ports", "Bank", "VCCIO", "Standard", "I/O cell", "Edge clock", "Word clock"])
    pads = {name.split("$")[0]: cell for name, cell in design.cells.items() if cell["type"] == "TRELLIS_IO"}
    pad_drivers = {arc["user"]: arc["driver_type"] for arc in arcs
                   if arc["user_type"] == "TRELLIS_IO" and arc["user_port"] == "I"}
    planned = set()
    output_banks = set()
    bank_plan = {}
    print("iocheck: %d pads in the routed design, %d plan rows in %s" % (len(pads), len(plan), args.plan))
    for row in plan:
        bank = int(row["Bank"])
        if bank_plan.setdefault(bank, row["VCCIO"]) != row["VCCIO"]:
            errors.append("bank %d planned at both %s and %s" % (bank, bank_plan[bank], row["VCCIO"]))
        standard, _, direction = row["Standard"].partition(" ")
        before = len(errors)
        for port in expand(row["Ports"]):
            planned.add(port)
            pad = pads.get(port)
            if pad is None:
                errors.append("%s: no pad in the routed design" % port)
                continue

            # Site, bank and standard
            ball = pad["attributes"].get("LOC")
            site = balls.get(ball)
            location = re.fullmatch(r"X(\d+)/Y(\d+)/PIO([A-D])", pad["bel"])
            if site is None or location is None:
                errors.append("%s: ball %s at %s is not a PIO of %s" % (port, ball, pad["bel"], PACKAGE))
                continue
            if (int(location.group(1)), int(location.group(2)), location.group(3)) != (site["col"], site["row"], site["pio"]):
                errors.append("%s: placed at %s, ball %s is R%dC%d PIO%s" % (port, pad["bel"], ball, site["row"], site["col"], site["pio"]))
            if site["bank"] != bank:
                errors.append("%s: ball %s is in bank %s, the plan says %d" % (port, ball, site["bank"], bank))
            if pad["attributes"].get("IO_TYPE") != standard:
                errors.append("%s: IO_TYPE %s, the plan says %s" % (port, pad["attributes"].get("IO_TYPE"), standard))
            if pad["parameters"].get("DIR") != DIRECTIONS.get(direction):
                errors.append("%s: direction %s, the plan says %s" % (port, pad["parameters"].get("DIR"), direction))
            if direction != "input":
                output_banks.add(site["bank"])

            # I/O register and its clocks
            logic = design.cells.get(port + "$tr_io$IOL")
            kinds = io_cell_kind(logic)
            wanted = row["I/O cell"]
            if wanted in ("none", "fabric register"):
                if kinds:
                    errors.append("%s: %s in the I/O cell, the plan says %s" % (port, " with ".join(kinds), wanted))
                driver = pad_drivers.get(pad["cell"], "no driver")
                if wanted == "fabric register" and driver != "TRELLIS_FF":
                    errors.append("%s: output not driven straight by a flip-flop (%s)" % (port, driver))
                continue
            if " with ".join(kinds or ["none"]) != wanted:
                errors.append("%s: I/O cell %s, the plan says %s" % (port, " with ".join(kinds or ["none"]), wanted))
                continue
            edge = design.describe(logic["connections"]["ECLK"]) if "ECLK" in logic["connections"] else "-"
            word = design.describe(logic["connections"]["CLK"]) if "CLK" in logic["connections"] else "-"
            if edge != row["Edge clock"]:
                errors.append("%s: edge clock %s, the plan says %s" % (port, edge, row["Edge clock"]))
            if word != row["Word clock"]:
                errors.append("%s: word clock %s, the plan says %s" % (port, word, row["Word clock"]))
        print("iocheck: %-44s bank %d, %s, %s, %s" % (
            row["Ports"], bank, row["Standard"], row["I/O cell"],
            "%d disagreements" % (len(errors) - before) if len(errors) > before else "as planned"))

    for port in sorted(set(pads) - planned):
        errors.append("%s: routed pad that the plan does not list" % port)

    # Bank supplies set by the bitstream
    for bank in sorted(bank_plan):
        routed = supplies.get(bank)
        if routed is None and bank in output_banks:
            errors.append("bank %d drives outputs but the routed design sets no VCCIO" % bank)
        elif routed is None:
            print("iocheck: bank %d has inputs only and the bitstream sets no VCCIO, the board supplies %s"
                  % (bank, bank_plan[bank]))
        elif routed != bank_plan[bank]:
            errors.append("bank %d: routed VCCIO %s, the plan says %s" % (bank, routed, bank_plan[bank]))
        else:
            print("iocheck: bank %d VCCIO %s" % (bank, routed))
    for bank in sorted(set(supplies) - set(bank_plan)):
        errors.append("bank %d has VCCIO %s in the routed design but no plan row" % (bank, supplies[bank]))
    return len(planned)


def load_balls():
    with open(os.path.join(DATABASE, DEVICE, "iodb.json")) as f:
        iodb = json.load(f)
    banks = {(m["row"], m["col"], m["pio"]): m["bank"] for m in iodb["pio_metadata"]}
    return {ball: dict(site, bank=banks.get((site["row"], site["col"], site["pio"])))
            for ball, site in iodb["packages"][PACKAGE].items()}


def pll_figures(design, frequencies):
    plls = [c for c in design.cells.values() if c["type"] == "EHXPLLL"]
    if len(plls) != 1:
        return {}
    p = plls[0]["parameters"]
    if p.get("FEEDBK_PATH") != "CLKOP":
        sys.exit("iocheck: PLL feedback %s, only CLKOP feedback is derived" % p.get("FEEDBK_PATH"))
    clkop = frequencies["osc_clk"] / number(p["CLKI_DIV"]) * number(p["CLKFB_DIV"])
    vco = clkop * number(p["CLKOP_DIV"])

    def phase_ps(output):
        divider = number(p[output + "_DIV"])
        steps = 8 * (number(p[output + "_CPHASE"]) - (divider - 1)) + number(p[output + "_FPHASE"])
        return steps / 8.0 * 1e6 / vco

    return {
        "PLL VCO": vco,
        "transmit unit interval": 1e6 / (2 * clkop),
        "forwarded clock after data": phase_ps("CLKOS") - phase_ps("CLKOP"),
        "core_clk": vco / number(p["CLKOS2_DIV"]),
        "ctrl_clk": vco / number(p["CLKOS3_DIV"]),
    }


def pad_delays(arcs, prefix, to_pad):
    """Routed delays between the pads of one port group and the registers behind them."""
    found = {}
    for arc in arcs:
        if to_pad and arc["user_type"] == "TRELLIS_IO" and arc["user_port"] == "I" and arc["user"].startswith(prefix):
            found[arc["user"].split("$")[0]] = arc["delay"]
        if (not to_pad and arc["driver_type"] == "TRELLIS_IO" and arc["driver"].startswith(prefix)
                and arc["user_type"] == "TRELLIS_FF"):
            name = arc["driver"].split("$")[0]
            found[name] = max(found.get(name, 0.0), arc["delay"])
    return found


def routed_figures(design, arcs, frequencies):
    logic = [c for c in design.cells.values() if c["type"] == "IOLOGIC" and c["cell"].startswith("rx_")]
    receive = [c for c in logic if io_cell_kind(c) == ["IDDRX2F", "DELAYF"]]
    taps = {number(c["parameters"].get("DELAY.DEL_VALUE", "1"), binary=True) for c in receive}
    status_clock = design.cells.get("rx_stat_clk$tr_io$IOL", {"connections": {}})["connections"]
    counts = collections.Counter(c["type"] for c in design.cells.values())
    syncs = collections.Counter(design.bank_of_sync(c) for c in design.cells.values() if c["type"] == "ECLKSYNCB")

    figures = {
        "receive unit interval": 1e6 / (2 * frequencies["rx_clk_p"]),
        "receive lanes with DELAYF and IDDRX2F": len(receive),
        "DELAYF tap loaded at start": taps.pop() if len(taps) == 1 else "mixed %s" % sorted(taps),
        "rx_stat_clk is ctrl_clk inverted": "yes" if (
            status_clock.get("TXDATA0") == "$PACKER_GND_NET" and status_clock.get("TXDATA1") == "$PACKER_VCC_NET"
            and design.describe(status_clock.get("CLK")) == "PLL CLKOS3") else "no",
        "CLKDIVF": counts["CLKDIVF"],
        "ECLKBRIDGECS": counts["ECLKBRIDGECS"],
        "EHXPLLL": counts["EHXPLLL"],
    }
    for bank in (2, 3, 6, 7):
        figures["ECLKSYNCB of bank %d" % bank] = syncs[bank]
    figures.update(pll_figures(design, frequencies))

    # Routed pad delays, worst pin of each group
    groups = [
        ("receive status register to pad", ("rx_stat_strobe", "rx_stat_data"), True),
        ("transmit status pad to capture register", ("hb_stat_strobe", "hb_stat_data"), False),
        ("QSPI output register to pad", ("qspi_io",), True),
    ]
    for name, prefixes, to_pad in groups:
        delays = {}
        for prefix in prefixes:
            delays.update(pad_delays(arcs, prefix, to_pad))
        if delays:
            figures[name] = max(delays.values())
            print("iocheck: %s, %s" % (name, ", ".join("%s %.2f" % item for item in sorted(delays.items()))))
    inputs = {}
    for prefix in ("qspi_sck", "qspi_cs_n", "qspi_io"):
        inputs.update(pad_delays(arcs, prefix, False))
    if inputs:
        figures["QSPI input pads to synchronizer spread"] = max(inputs.values()) - min(inputs.values())
        print("iocheck: QSPI input pads to synchronizer, %s" % ", ".join("%s %.2f" % i for i in sorted(inputs.items())))
    return figures


def constant_data(logic):
    """True for an output register whose four data inputs are tied, such as a forwarded clock."""
    ties = ("$PACKER_GND_NET", "$PACKER_VCC_NET")
    return all(logic["connections"].get("TXDATA%d" % i) in ties for i in range(4))


def check_edge_clocks(design, arcs, figures, errors):
    """Each x2 register and the divider of its word clock must share one ECLKSYNCB."""
    groups = collections.defaultdict(list)
    for logic in sorted(design.cells.values(), key=lambda c: c["cell"]):
        kinds = io_cell_kind(logic) or []
        if logic["type"] != "IOLOGIC" or not {"ODDRX2F", "IDDRX2F"} & set(kinds):
            continue
        port = logic["cell"].split("$")[0]
        connections = logic["connections"]
        edge, _ = design.source(connections.get("ECLK"))
        divider, _ = design.source(connections.get("CLK"))
        if "ODDRX2F" in kinds and constant_data(logic):
            print("iocheck: %s sends a constant pattern, so its edge clock need not be its divider's" % port)
            continue
        if edge is None or edge["type"] != "ECLKSYNCB":
            errors.append("%s: edge clock %s, not an ECLKSYNCB" % (port, design.describe(connections.get("ECLK"))))
            continue
        if divider is None or divider["type"] != "CLKDIVF":
            errors.append("%s: word clock %s, not a CLKDIVF" % (port, design.describe(connections.get("CLK"))))
            continue
        divider_edge, _ = design.source(divider["connections"].get("CLKI"))
        if divider_edge is not edge:
            errors.append("%s: edge clock from the ECLKSYNCB at %s, but its word clock divider %s runs from %s; "
                          "the two must share one ECLKSYNCB so that every edge and restart is common"
                          % (port, edge["bel"], divider["cell"],
                             divider_edge["bel"] if divider_edge is not None else "no ECLKSYNCB"))
            continue
        groups[(edge["cell"], divider["cell"])].append(logic)

    # Shared edge clocks, their spines and routed delays
    for (edge_name, divider_name), members in sorted(groups.items()):
        edge, divider = design.cells[edge_name], design.cells[divider_name]
        direction = "receive" if any("IDDRX2F" in io_cell_kind(m) for m in members) else "transmit"
        figures["%s data registers on their divider's ECLKSYNCB" % direction] = len(members)
        spines = sorted({m["connections"]["ECLK"] for m in members} | {divider["connections"]["CLKI"]})
        edge_delays = {arc["user"]: arc["delay"] for arc in arcs
                       if arc["driver"] == edge_name and arc["driver_port"] == "ECLKO"}
        shown = []
        for spine in spines:
            match = re.search(r"\$eclk(\d+)_(\d)$", spine)
            buffer = spine + "$buffer"
            if buffer not in edge_delays:
                errors.append("%s edge clock: no routed arc from %s to %s" % (direction, edge_name, buffer))
                continue
            shown.append("%s %.3f ns" % ("bank %s ECLK%s" % match.groups() if match else spine, edge_delays[buffer]))
        word = [arc for arc in arcs if arc["net"] == divider["connections"].get("CDIVX")]
        fanout = [arc["delay"] for arc in arcs if arc["driver_type"] == "DCCA" and arc["user_type"] == "IOLOGIC"
                  and arc["user"] in {m["cell"] for m in members}]
        banks = sorted({design.bank_of_pad(m) for m in members})
        print("iocheck: %s edge clock, ECLKSYNCB at %s drives %s and %d x2 registers in bank%s %s"
              % (direction, edge["bel"], divider["bel"], len(members), "s" if len(banks) > 1 else "",
                 " and ".join(str(b) for b in banks)))
        print("iocheck: %s edge clock routed from ECLKSYNCB to %s" % (direction, ", ".join(shown)))
        if len(fanout) != len(members) or not word:
            errors.append("%s word clock: routed arcs to %d of %d registers and %d from CDIVX"
                          % (direction, len(fanout), len(members), len(word)))
            continue
        print("iocheck: %s word clock routed from CDIVX to %s, then to the registers %.3f to %.3f ns"
              % (direction, ", ".join("%s %.3f ns" % (arc["user_type"], arc["delay"]) for arc in word),
                 min(fanout), max(fanout)))


def check_figures(args, figures, errors):
    table = read_table(args.figures, ["Figure", "Rule", "Value", "Unit", "Budget"])
    for row in table:
        name, rule, unit = row["Figure"], row["Rule"], row["Unit"]
        if name not in figures:
            errors.append("figure %r: not found in the routed design" % name)
            continue
        routed = figures[name]
        shown = "%g %s" % (round(routed, 3), unit) if isinstance(routed, (int, float)) else str(routed)
        try:
            stated = float(row["Value"])
        except ValueError:
            stated = row["Value"]
        if rule == "equal" and isinstance(stated, float) and isinstance(routed, (int, float)):
            good = abs(routed - stated) <= 1e-6 * max(1.0, abs(stated))
        elif rule == "equal":
            good = routed == stated
        elif rule == "at most" and isinstance(stated, float) and isinstance(routed, (int, float)):
            good = routed <= stated
        else:
            errors.append("figure %r: unknown rule %r" % (name, rule))
            continue
        print("iocheck: %-42s %-12s stated %s %s %s (%s)" % (
            name, shown, rule, row["Value"], unit, "ok" if good else "MISMATCH"))
        if not good:
            errors.append("figure %r is %s in the routed design, the specification (%s) states %s %s %s"
                          % (name, shown, row["Budget"], rule, row["Value"], unit))
    return len(table)


def main():
    parser = argparse.ArgumentParser(
        description="Check the I/O cells, clocks, banks and routed pad delays of a routed design "
                    "against the tables that the specification includes.")
    parser.add_argument("cells", help="cells table written by flow/arcs.py")
    parser.add_argument("arcs", help="arcs table written by flow/arcs.py")
    parser.add_argument("config", help="nextpnr --textcfg output")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--plan", required=True, help="I/O cell table of the specification (CSV)")
    parser.add_argument("--figures", required=True, help="routed figure table of the specification (CSV)")
    args = parser.parse_args()
    for path in (args.cells, args.arcs, args.config, args.lpf, args.plan, args.figures):
        if not os.path.isfile(path):
            sys.exit("iocheck: FAIL, %s is missing" % path)

    errors = []
    print("iocheck: reading %s" % args.cells)
    design = Design(read_cells(args.cells))
    arcs = read_arcs(args.arcs)
    supplies = read_vccio(args.config)
    frequencies = read_frequencies(args.lpf)

    # Pads, I/O cells, clocks and banks
    ports = check_ports(args, design, arcs, supplies, errors)

    # Edge and word clock of every x2 register
    figures = routed_figures(design, arcs, frequencies)
    check_edge_clocks(design, arcs, figures, errors)

    # Figures of the budgets
    figures = check_figures(args, figures, errors)

    for text in errors:
        print("iocheck: FAIL " + text)
    print("iocheck: %d ports and %d figures checked, %d disagreements" % (ports, figures, len(errors)))
    print("iocheck: %s" % ("PASS" if not errors else "FAIL"))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
