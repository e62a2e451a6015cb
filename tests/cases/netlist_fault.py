#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# netlist_fault.py : faulty netlist copies for the own checks
# -----------------------------------------------------------------------------
"""Writes a copy of a flat netlist with one deliberate fault.

swap-links   two flops of one scan chain exchange their scan inputs
drop-reset   the register behind an output port holds its start value
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = ("Y", "QN", "Q")


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group(3).strip().lstrip("\\")
        pins = dict(PIN.findall(match.group(4)))
        instances[name] = {"master": match.group(2), "pins": pins, "span": match.span(4)}
    return instances


def reconnect(text, instance, pin, net):
    """Returns the text with one pin of the instance moved to another net."""
    start, end = instance["span"]
    body = text[start:end]
    new_body, count = re.subn(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, net), body)
    if count != 1:
        sys.exit("netlist_fault: pin %s not found once" % pin)
    return text[:start] + new_body + text[end:]


# -----------------------------------------------------------------------------
# Two chain links exchanged
# -----------------------------------------------------------------------------
def swap_links(text, arguments):
    flops = {}
    with open(arguments.chains) as report:
        for line in report:
            words = line.split()
            if len(words) == 4 and int(words[0]) == arguments.chain:
                flops[int(words[1])] = words[3].replace("\\", "")
    first, second = (flops[position] for position in arguments.positions)
    instances = read_instances(text)

    # The later edit comes first, so that the earlier span stays valid
    pairs = [(instances[first], instances[second]["pins"]["SI"]),
             (instances[second], instances[first]["pins"]["SI"])]
    pairs.sort(key=lambda pair: pair[0]["span"][0], reverse=True)
    for instance, net in pairs:
        text = reconnect(text, instance, "SI", net)
    print("netlist_fault: scan inputs of %s and %s exchanged (chain %d, positions %d and %d)"
          % (first, second, arguments.chain, *arguments.positions))
    return text


# -----------------------------------------------------------------------------
# Output register without reset
# -----------------------------------------------------------------------------
def drop_reset(text, arguments):
    instances = read_instances(text)
    driver_of = {}
    for name, instance in instances.items():
        for pin in OUTPUT_PINS:
            if pin in instance["pins"]:
                driver_of[instance["pins"][pin].strip()] = name

    # Back from the port through buffers and inverters to its register
    net = arguments.port
    while True:
        name = driver_of.get(net)
        if name is None:
            sys.exit("netlist_fault: no register found behind %s" % arguments.port)
        master = instances[name]["master"]
        if master.startswith(("BUF", "HB", "INV")):
            net = instances[name]["pins"]["A"].strip()
            continue
        if master.startswith(("SDFH", "DFFH")):
            break
        sys.exit("netlist_fault: %s is driven by %s (%s), not by a register"
                 % (arguments.port, name, master))

    # D on its own QN: the register toggles its start value and never settles
    register = instances[name]
    text = reconnect(text, register, "D", register["pins"]["QN"])
    print("netlist_fault: %s (%s) behind %s loads its own output" % (name, master, arguments.port))
    return text


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("output")
    faults = parser.add_subparsers(dest="fault", required=True)

    swap = faults.add_parser("swap-links")
    swap.add_argument("--chains", required=True, help="chain report")
    swap.add_argument("--chain", type=int, default=0)
    swap.add_argument("--positions", type=int, nargs=2, default=[3, 7])

    reset = faults.add_parser("drop-reset")
    reset.add_argument("--port", required=True)

    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text = source.read()
    if arguments.fault == "swap-links":
        text = swap_links(text, arguments)
    else:
        text = drop_reset(text, arguments)
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
