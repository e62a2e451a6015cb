#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco3_points.py : nets of the base netlist that revision eco3 rewires
# -----------------------------------------------------------------------------
# The synthesised key check has no net names, so its nets are found by
# function: the netlist is simulated with random register values, the RTL's
# signals are computed from the same values, and a net whose values match a
# signal (or its complement) in every lane is taken for it. Register values
# are drawn so that rare terms (an entry selected, a linger count of 1)
# occur in many lanes. The result is a Tcl table for flow/scripts/eco3.tcl.
#
#   eco3_points.py --netlist build/balkhash_fle/results/asap7/balkhash_fle/base/6_final.v
#                  --out flow/scripts/eco3_points.tcl
# -----------------------------------------------------------------------------
import argparse
import glob
import gzip
import os
import random
import re
import sys

WINDOW = 32
SLOTS = 8
LANES = 4096
COALESCE = "u_coalesce."
LIBRARY_DIR = "platforms/asap7/lib/NLDM"


# =============================================================================
# Cells and netlist
# =============================================================================
def cell_functions(flow_home):
    """Output functions of every standard cell at the slow corner."""
    functions = {}
    for vt in ("RVT", "LVT", "SLVT"):
        for path in glob.glob(os.path.join(flow_home, LIBRARY_DIR, f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*")):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as library:
                text = library.read()
            for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
                end = text.find("\n  cell", cell.end())
                body = text[cell.end():end if end > 0 else len(text)]
                pins = {}
                for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                    following = body.find(" pin (", pin.end())
                    chunk = body[pin.end():following if following > 0 else len(body)]
                    direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                    pins[pin.group(1)] = (direction.group(1) if direction else None,
                                          function.group(1) if function else None)
                functions[cell.group(1)] = pins
    return functions


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    body = text[text.find(");") + 2:]
    for match in re.finditer(r"^ (\w+) (\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            if pin.group(2).strip():
                pins[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip("\\")] = (master, pins)
    return instances


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        self.gates = {}
        for name, (master, pins) in self.instances.items():
            library = functions.get(master, {})
            for pin, net in pins.items():
                direction = library.get(pin, (None, None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
            outputs = [(pin, library[pin][1]) for pin in pins if library.get(pin, (None,))[0] == "output"]
            if outputs and all(function and "IQ" not in function for _, function in outputs):
                self.gates[name] = [(pin, self.expression(function)) for pin, function in outputs]
        self.order = self.sorted_gates()

    @staticmethod
    def expression(function):
        text = function.strip()
        if text in ("0", "1"):
            return text
        text = text.replace("!", "~").replace("*", "&").replace("+", "|")
        return compile(re.sub(r"\)\s+\(", ")&(", text), "cell", "eval")

    def inputs(self, name):
        master, pins = self.instances[name]
        library = self.functions[master]
        return {pin: net for pin, net in pins.items() if library.get(pin, (None,))[0] == "input"}

    def sorted_gates(self):
        order = []
        state = {}
        for start in self.gates:
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    order.append(name)
                    continue
                if name in state:
                    continue
                state[name] = True
                stack.append((name, True))
                for net in self.inputs(name).values():
                    source = self.driver.get(net)
                    if source and source[0] in self.gates and source[0] not in state:
                        stack.append((source[0], False))
        return order

    def register_output(self, register):
        return self.instances[register][1]["QN"]

    def simulate(self, values, rng, mask):
        for name in self.order:
            pins = self.instances[name][1]
            environment = {}
            for pin, net in self.inputs(name).items():
                if net not in values:
                    values[net] = rng.getrandbits(LANES)
                environment[pin] = values[net]
            for pin, expression in self.gates[name]:
                if expression == "1":
                    result = mask
                elif expression == "0":
                    result = 0
                else:
                    result = eval(expression, {}, environment) & mask
                if pin in pins:
                    values[pins[pin]] = result
        return values


# =============================================================================
# Register values and the RTL's signals
# =============================================================================
class Registers:
    """Each register holds its value in QN's complement, as synthesis kept it."""

    def __init__(self, netlist, rng):
        self.netlist = netlist
        self.rng = rng
        self.mask = (1 << LANES) - 1
        self.value = {}
        self.nets = {}

    def set(self, name, bits):
        self.value[name] = bits & self.mask
        self.nets[self.netlist.register_output(name)] = ~bits & self.mask

    def flag(self, name, chance):
        bits = 0
        for lane in range(LANES):
            if self.rng.random() < chance:
                bits |= 1 << lane
        self.set(name, bits)

    def word(self, names, draw):
        words = [0] * len(names)
        for lane in range(LANES):
            number = draw()
            for bit in range(len(names)):
                if (number >> bit) & 1:
                    words[bit] |= 1 << lane
        for name, bits in zip(names, words):
            self.set(name, bits)
        return [self.value[name] for name in names]


def equals(bits, constant, mask):
    result = mask
    for position, lanes in enumerate(bits):
        result &= lanes if (constant >> position) & 1 else ~lanes & mask
    return result


def rtl_signals(registers):
    """The signals of fle_coalesce that the edit needs, per lane."""
    rng = registers.rng
    mask = registers.mask
    flag = registers.flag
    word = registers.word

    def entry_number():
        return rng.randrange(WINDOW) if rng.random() < 0.95 else rng.randrange(64)

    retire = word([f"{COALESCE}retire_ptr_q[{bit}]$_DFF_P_" for bit in range(3)], lambda: rng.randrange(SLOTS))
    slot_entry = [word([f"{COALESCE}g_slot[{slot}].entry_q[{bit}]$_DFF_P_" for bit in range(6)], entry_number)
                  for slot in range(SLOTS)]
    active = []
    location_valid = []
    for entry in range(WINDOW):
        flag(f"{COALESCE}entry_active_q[{entry}]$_DFF_P_", 0.5)
        flag(f"{COALESCE}location_valid_q[{entry}]$_DFFE_PP_", 0.5)
        flag(f"{COALESCE}entry_linger_q[{entry}]$_DFFE_PP_", 0.6)
        flag(f"{COALESCE}g_entry[{entry}].extended_q$_DFFE_PP_", 0.5)
        word([f"{COALESCE}linger_count_q[{entry}][{bit}]$_DFFE_PP_" for bit in range(8)],
             lambda: 1 if rng.random() < 0.6 else rng.randrange(256))
        flag(f"{COALESCE}m2_match_q[{entry}]$_DFF_P_", 0.05)
        flag(f"{COALESCE}requeue_hold[{entry}]$_DFF_P_", 0.05)
        for slot in range(SLOTS):
            flag(f"{COALESCE}g_slot[{slot}].hold_q[{entry}]$_DFF_P_", 0.03)
        active.append(registers.value[f"{COALESCE}entry_active_q[{entry}]$_DFF_P_"])
        location_valid.append(registers.value[f"{COALESCE}location_valid_q[{entry}]$_DFFE_PP_"])
    for slot in range(SLOTS):
        flag(f"{COALESCE}slot_valid_q[{slot}]$_DFFE_PP_", 0.3)
    flag("u_miss_in.miss_ready_q$_DFF_P_", 0.7)
    flag(f"{COALESCE}requeue_valid$_DFFE_PP_", 0.3)
    settle = word([f"{COALESCE}requeue_settle_q[{bit}]$_DFFE_PP_" for bit in range(6)],
                  lambda: 0 if rng.random() < 0.6 else rng.randrange(64))
    flag(f"{COALESCE}m2_merge_q$_DFF_P_", 0.3)
    flag("u_inserter.insert_done$_DFF_P_", 0.5)
    flag("u_inserter.insert_done_ok$_DFF_P_", 0.4)
    done_entry = word([f"u_inserter.insert_done_entry[{bit}]$_DFF_P_" for bit in range(6)], entry_number)
    value = registers.value

    # Entry under check
    update_entry = []
    for bit in range(6):
        lanes = 0
        for slot in range(SLOTS):
            lanes |= equals(retire, slot, mask) & slot_entry[slot][bit]
        update_entry.append(lanes)
    selected = [equals(update_entry, entry, mask) for entry in range(WINDOW)]

    # Failure of the entry's chain
    failing = value["u_inserter.insert_done$_DFF_P_"] & ~value["u_inserter.insert_done_ok$_DFF_P_"] & mask

    # End of the entry's linger, which ~tag_pending and linger_last set
    requeue_valid = value[f"{COALESCE}requeue_valid$_DFFE_PP_"]
    linger_hold = requeue_valid
    for bits in settle:
        linger_hold |= bits
    matches = [value[f"{COALESCE}m2_match_q[{entry}]$_DFF_P_"] for entry in range(WINDOW)]
    lower = 0
    linger_last = []
    pending_not = []
    for entry in range(WINDOW):
        m2_hold = matches[entry] & lower
        lower |= matches[entry]
        pending = (value[f"{COALESCE}m2_merge_q$_DFF_P_"] & m2_hold) \
            | (requeue_valid & value[f"{COALESCE}requeue_hold[{entry}]$_DFF_P_"])
        for slot in range(SLOTS):
            pending |= value[f"{COALESCE}slot_valid_q[{slot}]$_DFFE_PP_"] \
                & value[f"{COALESCE}g_slot[{slot}].hold_q[{entry}]$_DFF_P_"]
        count = [value[f"{COALESCE}linger_count_q[{entry}][{bit}]$_DFFE_PP_"] for bit in range(8)]
        linger_last.append(value[f"{COALESCE}entry_linger_q[{entry}]$_DFFE_PP_"]
                           & value["u_miss_in.miss_ready_q$_DFF_P_"] & equals(count, 1, mask))
        pending_not.append(~pending & mask)

    ended = 0
    for entry in range(WINDOW):
        ended |= selected[entry] & ~active[entry] & ~location_valid[entry]
    return {
        "ended": ended & mask,
        "inactive": [~bits & mask for bits in active],
        "failed_high": [failing & ~done_entry[5] & equals(done_entry[4:5], half, mask) for half in range(2)],
        "failed_low": [equals(done_entry[:4], low, mask) for low in range(16)],
        "linger_last": linger_last,
        "pending_not": pending_not,
        "linger_hold": linger_hold,
        "absent": [~bits & mask for bits in location_valid],
        "select_high": [~update_entry[5] & equals(update_entry[4:5], half, mask) & mask for half in range(2)],
        "select_nibble": [equals(update_entry[:4], number, mask) for number in range(16)],
        "select_middle": [equals(update_entry[2:4], number, mask) for number in range(4)],
        "select_low": [equals(update_entry[:2], number, mask) for number in range(4)],
    }


# =============================================================================
# Points
# =============================================================================
def find_points(netlist, seed):
    rng = random.Random(seed)
    registers = Registers(netlist, rng)
    signals = rtl_signals(registers)
    mask = registers.mask
    values = netlist.simulate(dict(registers.nets), rng, mask)
    by_value = {}
    for net, lanes in values.items():
        by_value.setdefault(lanes, []).append(net)

    def unbuffered(nets):
        return [net for net in nets
                if net in netlist.driver and not netlist.instances[netlist.driver[net][0]][0].startswith("BUF")]

    def one(name, lanes, inverted=False):
        nets = unbuffered(by_value.get(~lanes & mask if inverted else lanes, []))
        if not nets:
            sys.exit(f"eco3_points: no net for {name}")
        return nets[0]

    def several(name, signal):
        return [one(f"{name}[{index}]", lanes) for index, lanes in enumerate(signals[signal])]

    points = {
        "ended_net": one("~c1_entry_ended", signals["ended"], inverted=True),
        "linger_hold": one("linger_hold", signals["linger_hold"]),
        "failed_high": several("failed_high", "failed_high"),
        "failed_low": several("failed_low", "failed_low"),
        "select_high": several("select_high", "select_high"),
        "select_nibble": [(unbuffered(by_value.get(lanes, [])) + [""])[0] for lanes in signals["select_nibble"]],
        "select_middle": several("select_middle", "select_middle"),
        "select_low": several("select_low", "select_low"),
    }

    # The gates of the entry compare, back from the ended net. An entry whose
    # state reaches its gate through inverters is taken at that gate.
    cone = []
    front = [points["ended_net"]]
    seen = set()
    while front:
        net = front.pop()
        source = netlist.driver.get(net)
        if not source or source[0] not in netlist.gates or source[0] in seen:
            continue
        seen.add(source[0])
        cone.append(source[0])
        front.extend(netlist.inputs(source[0]).values())

    entries = []
    for entry in range(WINDOW):
        pins = [(gate, pin, net) for gate in cone for pin, net in netlist.inputs(gate).items()
                if values.get(net) == signals["inactive"][entry]
                and not netlist.instances[gate][0].startswith(("BUF", "INV"))]
        if len(pins) != 1:
            sys.exit(f"eco3_points: entry {entry} enters the compare at {len(pins)} pins")
        extended = netlist.register_output(f"{COALESCE}g_entry[{entry}].extended_q$_DFFE_PP_")
        entries.append((entry, *pins[0],
                        one(f"~location_valid_q[{entry}]", signals["absent"][entry]),
                        one(f"linger_last[{entry}]", signals["linger_last"][entry]), extended,
                        one(f"~tag_pending[{entry}]", signals["pending_not"][entry])))
    points["entries"] = entries
    return points


def braced(nets):
    return " ".join(f"{{{net}}}" for net in nets)


def write_table(path, netlist_path, seed, points):
    lines = [
        "# " + "-" * 77,
        "# eco3_points.tcl : base nets of the key check's entry compare",
        "# " + "-" * 77,
        f"# Generated by flow/eco3_points.py (seed {seed}) from {os.path.basename(netlist_path)} of the base",
        "",
        "# ~c1_entry_ended, and linger_hold",
        f"set ended_net   {{{points['ended_net']}}}",
        f"set linger_hold {{{points['linger_hold']}}}",
        "",
        "# insert_done & ~insert_done_ok & insert_done_entry[5:4] == 0, 1, and",
        "# insert_done_entry[3:0] == 0 to 15",
        f"set failed_high {{{braced(points['failed_high'])}}}",
        "set failed_low {",
    ]
    for low in range(0, 16, 4):
        lines.append("  " + braced(points["failed_low"][low:low + 4]))
    lines += [
        "}",
        "",
        "# update_entry[5:4] == 0, 1, [3:0] == 0 to 15 where synthesis made it,",
        "# [3:2] == 0 to 3 and [1:0] == 0 to 3",
        f"set select_high   {{{braced(points['select_high'])}}}",
        "set select_nibble {",
        *["  " + braced(points["select_nibble"][value:value + 4]) for value in range(0, 16, 4)],
        "}",
        f"set select_middle {{{braced(points['select_middle'])}}}",
        f"set select_low    {{{braced(points['select_low'])}}}",
        "",
        "# Entry, compare gate, its pin on ~entry_active_q and that net,",
        "# ~location_valid_q, linger_last, extended_q's QN and ~tag_pending",
        "set entry_points {",
    ]
    for entry, gate, pin, inactive, absent, last, extended, pending in points["entries"]:
        lines.append(f"  {{{entry:2d} {{{gate}}} {pin:2s} {{{inactive}}} {{{absent}}} {{{last}}}"
                     f" {{{extended}}} {{{pending}}}}}")
    lines.append("}")
    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    netlist = Netlist(args.netlist, cell_functions(args.flow_home))
    points = find_points(netlist, args.seed)
    write_table(args.out, args.netlist, args.seed, points)
    print(f"eco3_points: ended net {points['ended_net']}, {len(points['entries'])} entries written to {args.out}")


if __name__ == "__main__":
    main()
