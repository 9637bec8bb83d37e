"""Input cones of the registers that the patch leaves alone, release 1.0 against the ECO.

The sign-off command's equivalence check leaves the two CRC units' contribution
registers and the receive checks behind them undecided, because the patched
RTL's synthesis builds the 512-bit XOR trees differently from release 1.0's.
This check stands in for those points: every register whose next state the
patch does not change (by eco/rtl_changes.py) must have, in the ECO's final
netlist, the same input cone as in release 1.0's final netlist, gate by gate
down to registers, macros, ports and ties, with buffers and inverter pairs
passed through and the pins of symmetric gates taken in any order. A register
whose cone differs and whose next state is not listed as changed fails the
check, as does a register that is missing from either netlist.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import SEQUENTIAL, TIE, Netlist, base_name, family, read_directions, signature  # noqa: E402

NEXT_STATE = {"DFF": "D", "SDF": "D", "ASY": "D"}


class Cones:
    """Structural numbers of cones, shared by both netlists so that they compare."""

    def __init__(self):
        self.table = {}
        self.nodes = []

    def intern(self, node):
        if node not in self.table:
            self.table[node] = len(self.nodes)
            self.nodes.append(node)
        return self.table[node]

    def of(self, netlist, net, memo, inputs_of):
        if net in memo:
            return memo[net]
        if net.startswith("'"):
            result = self.intern(("const", net[1:]))
        elif net not in netlist.driver:
            kind = "port" if netlist.ports.get(net) == "input" else "undriven"
            result = self.intern((kind, net))
        else:
            name, pin = netlist.driver[net]
            master, pins = netlist.instances[name]
            if master in TIE:
                result = self.intern(("const", TIE[master]))
            elif netlist.sequential(name):
                result = self.intern(("state", base_name(name), pin))
            else:
                kind = family(master)
                inputs = inputs_of(master, pins)
                if kind == "BUF" and len(inputs) == 1:
                    result = self.of(netlist, next(iter(inputs.values())), memo, inputs_of)
                elif kind == "INV" and len(inputs) == 1:
                    child = self.of(netlist, next(iter(inputs.values())), memo, inputs_of)
                    node = self.nodes[child]
                    result = node[1] if node[0] == "INV" else self.intern(("INV", child))
                else:
                    children = {input_pin: self.of(netlist, input_net, memo, inputs_of)
                                for input_pin, input_net in inputs.items()}
                    result = self.intern(("gate", pin) + signature(kind, children))
        memo[net] = result
        return result


def main():
    sys.setrecursionlimit(1000000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release", help="release 1.0's final netlist")
    parser.add_argument("eco", help="the ECO's final netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", required=True, help="registers whose next state the patch changes")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    outputs = read_directions(arguments.lef)
    changed = set()
    for line in open(arguments.changes):
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("changed", "new"):
            changed.update(fields[1].split("|"))
        elif fields:
            raise SystemExit(f"cone_check: cannot read change line: {line.strip()}")

    def inputs_of(master, pins):
        return {pin: net for pin, net in pins.items() if pin not in outputs.get(master, ())}

    release = Netlist(arguments.release, outputs)
    eco = Netlist(arguments.eco, outputs)
    cones = Cones()
    memo_release, memo_eco = {}, {}

    def registers(netlist):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            if SEQUENTIAL.match(master) and not master.startswith("ICG"):
                pin = NEXT_STATE.get(master[:3])
                if pin is None or pin not in pins:
                    raise SystemExit(f"cone_check: no next-state pin on {name} ({master})")
                found[name] = pins[pin]
        return found

    old, new = registers(release), registers(eco)
    same, listed, failures = 0, 0, []
    for name, net in sorted(old.items()):
        if name not in new:
            failures.append(f"missing in the ECO: {name}")
            continue
        equal = cones.of(release, net, memo_release, inputs_of) == cones.of(eco, new[name], memo_eco, inputs_of)
        if equal:
            same += 1
        elif base_name(name) in changed:
            listed += 1
        else:
            failures.append(f"cone differs, next state not changed by the patch: {name}")
    added = sorted(name for name in new if name not in old)
    for name in added:
        if base_name(name) not in changed:
            failures.append(f"register not in release 1.0 and not listed as new: {name}")

    with open(arguments.report, "w") as handle:
        handle.write(f"registers of release 1.0: {len(old)}; same cone in the ECO: {same}; "
                     f"differing and listed as changed: {listed}; new: {len(added)}\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
    print(f"cone_check: {len(old)} registers of release 1.0, {same} with the same cone, "
          f"{listed} changed as listed, {len(added)} new, {len(failures)} failures")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print("cone_check: FAIL")
        return 1
    print("cone_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
