"""Register next-state logic of two netlists compared by random simulation.

Registers pair by instance name. Every register output, input port and SRAM
output gets the same random words in both netlists, drawn with several
densities of ones so that wide all-zero and all-one conditions occur, and the
functional D of each register is compared. The scan path is held off (SCE=0).
Prints the registers whose next state differs and exits 0; the proof is the
equivalence check's."""

import argparse
import hashlib
import re
import sys

import numpy

from netlist import Netlist, read_liberty

DENSITIES = numpy.array([0.5, 0.03, 0.1, 0.9, 0.97, 0.01, 0.99, 0.5])
WORDS = 256


def seeded(key):
    return numpy.random.default_rng(int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little"))


def random_words(key, group):
    """The same words for the same source in every netlist. The density of
    ones in each word is drawn per group (a bus), so that a whole bus is often
    all zeros or all ones in the same word."""
    densities = DENSITIES[seeded("group " + group).integers(0, len(DENSITIES), WORDS)]
    bits = seeded(key).random((WORDS, 64)) < densities[:, None]
    return numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).ravel()


def group_of(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def source_function(netlist):
    def source(net, driver):
        if driver is None:
            raise ValueError("net %s has no driver" % net)
        name, pin = driver
        if name == "PORT":
            return random_words("port " + pin, group_of(pin))
        master = netlist.master(name)
        cell = netlist.cells.get(master)
        if cell is None:
            return random_words("macro %s %s" % (name, pin), name + " " + group_of(pin))
        function = cell["outputs"].get(pin)
        if function == "IQ":
            return random_words("register " + name, group_of(name))
        if function == "IQN":
            return ~random_words("register " + name, group_of(name))
        raise ValueError("net %s is driven by %s/%s, which is no source" % (net, name, pin))
    return source


def next_state(netlist, registers):
    nets = []
    for name in registers:
        pins = netlist.instances[name][1]
        if "D" not in pins:
            raise ValueError("register %s has no D connection" % name)
        nets.append(pins["D"])
    values = netlist.evaluate(nets, source_function(netlist))
    return {name: values[net] for name, net in zip(registers, nets)}


def differing(first, second, skip_prefix=None):
    shared = sorted(set(first.registers()) & set(second.registers()))
    only_first = sorted(set(first.registers()) - set(second.registers()))
    only_second = sorted(set(second.registers()) - set(first.registers()))
    if skip_prefix:
        only_first = [name for name in only_first if not name.startswith(skip_prefix)]
        only_second = [name for name in only_second if not name.startswith(skip_prefix)]
    if only_first or only_second:
        raise ValueError("registers do not pair: %s | %s" % (only_first[:5], only_second[:5]))
    left = next_state(first, shared)
    right = next_state(second, shared)
    return [name for name in shared if not numpy.array_equal(left[name], right[name])], len(shared)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spares", default="spare_", help="register prefix that only one netlist has")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    cells = read_liberty(arguments.liberty)
    points, count = differing(Netlist(arguments.first, cells), Netlist(arguments.second, cells), arguments.spares)
    print("compare: %d registers paired, %d differ" % (count, len(points)))
    for name in points:
        print("differs\t" + name)


if __name__ == "__main__":
    sys.exit(main())
