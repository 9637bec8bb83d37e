#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys

CHAIN_COUNT = 16
CHAIN_DOMAINS = ["lclk"] * 14 + ["rxclk", "pclk"]
CLOCK_ROOTS = {
    "lclk": "u_occ_lclk.u_clock_or",
    "rxclk": "u_occ_rxclk.u_clock_or",
}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"cannot read the netlist at line {line}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value, match.start(), match.end()))
        position = match.end()
    return tokens


def base_cell(cell):
    return CELL_SUFFIX.sub("", cell)


def is_buffer(cell):
    return re.match(r"(BUF|HB|INV|CKINV)", base_cell(cell)) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", base_cell(cell)) is not None


def is_clock_gate(cell):
    return base_cell(cell).startswith("ICG")


def is_flop(cell):
    return re.match(r"(DFF|SDF)", base_cell(cell)) is not None


def is_scan_flop(cell):
    return base_cell(cell).startswith("SDF")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name):
        return name
    return "\\" + name + " "


def read_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", match.group(2)):
                for piece in declaration.group(1).split(","):
                    words = re.sub(r"\[[^\]]*\]", " ", piece).split()
                    if words and words[0] in ("input", "inout", "output"):
                        break
                    words = [word for word in words if word not in ("reg", "wire", "logic")]
                    if words:
                        names.add(words[-1])
            outputs[match.group(1)] = names
    return outputs


class Netlist:

    def __init__(self, path, outputs):
        with open(path) as handle:
            self.text = handle.read()
        self.outputs = outputs
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []
        self.tokens = tokenize(self.text)
        self.position = 0
        self.parse()
        self.connect()

    # parser
    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("netlist ends inside a statement")
        return self.tokens[self.position]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            line = self.text.count("\n", 0, token[2]) + 1
            raise NetlistError(f"expected '{value}' at line {line}, found '{token[1]}'")
        self.position += 1
        return token

    def parse(self):
        self.take("module")
        self.take()
        self.take("(")
        while self.take()[1] != ")":
            pass
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif keyword == "assign":
                self.take()
                left, _ = self.parse_expression()
                self.take("=")
                right, _ = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("assign of unequal widths")
                self.assigns.extend(zip(right, left))
            else:
                self.parse_instance()

    def parse_declaration(self):
        direction = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.take()[1]
            if bits:
                self.ranges[name] = bits
            if direction != "wire":
                self.directions[name] = direction
            if self.take()[1] == ";":
                break

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_expression(self):
        start = self.peek()[2]
        kind, value, _, end = self.take()
        if value == "{":
            bits = []
            while True:
                part, _ = self.parse_expression()
                bits.extend(part)
                if self.take()[1] == "}":
                    break
            return bits, (start, self.tokens[self.position - 1][3])
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value and value[0] != "'" else 1
            return [None] * width, (start, end)
        if self.peek()[1] == "[" and kind == "ident":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
            else:
                lsb = msb
            end = self.take("]")[3]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)], (start, end)
        return self.expand(value), (start, end)

    def parse_instance(self):
        start = self.peek()[2]
        cell = self.take()[1]
        name = self.take()[1]
        self.take("(")
        pins = {}
        spans = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == ")":
                bits, span = [], None
            else:
                bits, span = self.parse_expression()
            self.take(")")
            pins[pin] = bits
            spans[pin] = span
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        end = self.take(";")[3]
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = {"cell": cell, "pins": pins, "spans": spans, "statement": (start, end)}

    # connectivity
    def connect(self):
        self.loads = {}
        self.driver = {}
        self.aliases = {}
        self.alias_source = {}
        for source, target in self.assigns:
            self.aliases.setdefault(source, []).append(target)
            self.alias_source[target] = source
        for name, instance in self.instances.items():
            cell = instance["cell"]
            if cell not in self.outputs:
                raise NetlistError(f"no model of {cell} (instance {name})")
            for pin, bits in instance["pins"].items():
                for bit in bits:
                    if bit is None:
                        continue
                    if pin in self.outputs[cell]:
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    # scan inputs and scan_out ports reached through buffers, inverters and assigns
    def scan_fanout(self, net):
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and self.directions.get("scan_out") == "output":
                found.append(("port", current, parity))
            for target in self.aliases.get(current, []):
                pending.append((target, parity))
            for name, pin in self.loads.get(current, []):
                cell = self.instances[name]["cell"]
                output = self.instances[name]["pins"].get("Y", [None])[0]
                if is_buffer(cell) and pin == "A" and output is not None:
                    pending.append((output, parity ^ is_inverter(cell)))
                elif is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", name, parity))
        return found

    def clock_domain(self, flop):
        net = self.instances[flop]["pins"]["CLK"][0]
        for _ in range(200):
            if net in self.alias_source:
                net = self.alias_source[net]
                continue
            if net not in self.driver:
                return ""
            name, _ = self.driver[net]
            for domain, prefix in (("lclk", "u_occ_lclk."), ("rxclk", "u_occ_rxclk."), ("pclk", "u_pclk_mux.")):
                if name.startswith(prefix):
                    return domain
            cell = self.instances[name]["cell"]
            if is_clock_gate(cell):
                net = self.instances[name]["pins"]["CLK"][0]
            elif is_buffer(cell):
                net = self.instances[name]["pins"]["A"][0]
            else:
                return ""
        return ""


# chain trace
def trace_chain(netlist, index):
    net = f"scan_in[{index}]"
    flops = []
    inverting_links = 0
    seen = set()
    while True:
        ends = netlist.scan_fanout(net)
        if len(ends) != 1:
            names = ", ".join(end[1] for end in ends) or "nothing"
            raise NetlistError(f"chain {index}: {net} reaches {names}")
        kind, name, parity = ends[0]
        inverting_links += parity
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise NetlistError(f"chain {index} ends at {name}")
            return flops, inverting_links
        if name in seen:
            raise NetlistError(f"chain {index} loops at {name}")
        seen.add(name)
        flops.append(name)
        net = netlist.instances[name]["pins"].get("QN", [None])[0]
        if net is None:
            raise NetlistError(f"chain {index}: {name} has no QN net")


def load(netlist_path, models):
    outputs = read_outputs(models)
    return Netlist(netlist_path, outputs)


def command_chains(arguments):
    netlist = load(arguments.netlist, arguments.models)
    chains = []
    for index in range(CHAIN_COUNT):
        flops, inverting_links = trace_chain(netlist, index)
        domains = sorted({netlist.clock_domain(flop) for flop in flops})

        # every flop inverts through QN, and so does any inverter on a link
        chains.append({
            "chain": index,
            "length": len(flops),
            "inverting": (len(flops) + inverting_links) % 2 == 1,
            "inverting_links": inverting_links,
            "domains": domains,
            "flops": flops,
        })
    with open(arguments.out, "w") as handle:
        json.dump({"netlist": os.path.abspath(arguments.netlist), "chains": chains}, handle, indent=1)
    failed = False
    print(f"{'chain':>5} {'length':>6} {'inverting':>9} {'domain':<6} first and last flop")
    for chain in chains:
        expected = CHAIN_DOMAINS[chain["chain"]]
        domain = ",".join(chain["domains"]) or "none"
        note = ""
        if chain["domains"] != [expected]:
            note = f"  (expected {expected})"
            failed = True
        if chain["length"] == 0:
            note += "  (empty)"
            failed = True
        ends = f"{chain['flops'][0]} .. {chain['flops'][-1]}" if chain["flops"] else ""
        print(f"{chain['chain']:>5} {chain['length']:>6} {'yes' if chain['inverting'] else 'no':>9} {domain:<6} {ends}{note}")
    return 1 if failed else 0


def command_stimulus(arguments):
    with open(arguments.chains) as handle:
        chains = json.load(handle)["chains"]
    longest = max(chain["length"] for chain in chains)
    shifts = 2 * longest + 64
    generator = random.Random(arguments.seed)
    with open(arguments.out, "w") as handle:
        for _ in range(shifts):
            handle.write(f"{generator.getrandbits(CHAIN_COUNT):04x}\n")
    print(shifts)
    return 0


def command_break(arguments):
    netlist = load(arguments.netlist, arguments.models)
    with open(arguments.chains) as handle:
        chains = json.load(handle)["chains"]
    chain = chains[arguments.chain]
    if chain["length"] < 3:
        raise NetlistError(f"chain {arguments.chain} is too short to skip a flop")
    skipped = chain["flops"][chain["length"] // 2]
    following = chain["flops"][chain["length"] // 2 + 1]
    source = netlist.instances[skipped]["spans"]["SI"]
    target = netlist.instances[following]["spans"]["SI"]
    if source is None or target is None:
        raise NetlistError("scan input without a connection")
    text = netlist.text
    # the space ends an escaped name
    broken = text[:target[0]] + text[source[0]:source[1]] + " " + text[target[1]:]
    with open(arguments.out, "w") as handle:
        handle.write(broken)
    print(f"chain {arguments.chain}: SI of {following} moved to the scan input net of {skipped}")
    return 0


def command_check(arguments):
    with open(arguments.chains) as handle:
        chains = json.load(handle)["chains"]
    with open(arguments.stimulus) as handle:
        stimulus = [int(line, 16) for line in handle if line.strip()]
    with open(arguments.observed) as handle:
        observed = [line.strip() for line in handle if line.strip()]
    if len(observed) != len(stimulus):
        print(f"scan shift: {len(observed)} samples for {len(stimulus)} shifts")
        return 1
    shifts = len(stimulus)

    # observed[n] is scan_out sampled before the n-th rising scan_clk edge, msb first
    failing = []
    print(f"{'chain':>5} {'length':>6} {'inverting':>9} {'seen':>10} {'unknown':>7}  result")
    for chain in chains:
        index = chain["chain"]
        length = chain["length"]
        inverting = int(chain["inverting"])
        given = [(word >> index) & 1 for word in stimulus]
        seen = [sample[CHAIN_COUNT - 1 - index] for sample in observed]
        unknown = sum(1 for value in seen[length:] if value not in "01")
        mismatches = sum(1 for step in range(length, shifts)
                         if seen[step] in "01" and int(seen[step]) != given[step - length] ^ inverting)
        ok = length > 0 and 2 * length < shifts and unknown == 0 and mismatches == 0

        # the delay and polarity the samples actually show, for the report
        shown = "none"
        for delay in range(0, shifts // 2):
            for polarity in (0, 1):
                if all(seen[step] == str(given[step - delay] ^ polarity) for step in range(delay, shifts)):
                    shown = f"{delay}{' inv' if polarity else ''}"
                    break
            if shown != "none":
                break
        result = "PASS" if ok else "FAIL"
        if not ok:
            failing.append(str(index))
        print(f"{index:>5} {length:>6} {'yes' if inverting else 'no':>9} {shown:>10} {unknown:>7}  {result}"
              + ("" if ok else f", {mismatches} of {shifts - length} bits wrong"))
    print(f"{shifts} shifts, longest chain {max(chain['length'] for chain in chains)}")
    if failing:
        print(f"failing chains: {' '.join(failing)}")
    return 1 if failing else 0


def command_clock_pins(arguments):
    netlist = load(arguments.netlist, arguments.models)
    lines = []
    for domain, root in CLOCK_ROOTS.items():
        if root not in netlist.instances:
            raise NetlistError(f"no instance {root}")
        start = netlist.instances[root]["pins"]["Y"][0]

        # deepest flop reached through buffers only, so no clock gate hides a pulse
        best = None
        pending = [(start, 0, 0)]
        seen = set()
        while pending:
            net, depth, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in netlist.loads.get(net, []):
                cell = netlist.instances[name]["cell"]
                output = netlist.instances[name]["pins"].get("Y", [None])[0]
                if is_buffer(cell) and pin == "A" and output is not None:
                    pending.append((output, depth + 1, parity ^ is_inverter(cell)))
                elif is_flop(cell) and pin == "CLK" and parity == 0 and not name.startswith(("u_occ_", "u_pclk_")):
                    key = (-depth, name)
                    if best is None or key < best[0]:
                        best = (key, name)
            for target in netlist.aliases.get(net, []):
                pending.append((target, depth, parity))
        if best is None:
            raise NetlistError(f"no ungated register clock pin behind {root}")
        leaf = best[1]
        print(f"{domain}: controller output {root}/Y, register {leaf}/CLK, {-best[0][0]} tree cells")
        lines.append(f"    assign {domain}_root_probe = dut.{verilog_name(root)}.Y;")
        lines.append(f"    assign {domain}_leaf_probe = dut.{verilog_name(leaf)}.CLK;")
        # the clock pins of the controller's two gates, so that the controller's
        # own delay can be told from that of the clock-port buffer ahead of it
        prefix = root.rsplit(".", 1)[0]
        for gate in ("func", "scan"):
            name = f"{prefix}.u_{gate}_gate.u_icg"
            if name not in netlist.instances:
                raise NetlistError(f"no instance {name}")
            pins = netlist.instances[name]["pins"]
            pin = "CLK" if "CLK" in pins else "A"
            lines.append(f"    assign {domain}_{gate}_in_probe = dut.{verilog_name(name)}.{pin};")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


def command_ungate(arguments):
    netlist = load(arguments.netlist, arguments.models)
    text = netlist.text
    edits = []
    for root in ("u_occ_lclk", "u_occ_rxclk"):
        name = f"{root}.u_func_gate.u_icg"
        if name not in netlist.instances:
            raise NetlistError(f"no instance {name}")
        instance = netlist.instances[name]
        pins = {pin: text[span[0]:span[1]] for pin, span in instance["spans"].items() if span}
        cell = instance["cell"]
        vt = CELL_SUFFIX.search(cell).group(1)
        replacement = (f"AND2x2_ASAP7_75t_{vt} {verilog_name(name)}(.A({pins['CLK']} ), "
                       f".B({pins['ENA']} ), .Y({pins['GCLK']} ));")
        edits.append((*instance["statement"], replacement))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print("functional clock gates of both controllers replaced by AND2 gates")
    return 0


SCAN_FLOP_BODY = """(QN, D, SE, SI, CLK);
\toutput QN;
\tinput D, SE, SI, CLK;
\treg state;

\talways @(posedge CLK) begin
\t\tif (CLK === 1'b1) state <= SE ? ~SI : ~D;
\t\telse if ((SE ? ~SI : ~D) !== state) state <= 1'bx;
\tend

\tbuf #0.01 (QN, state);
endmodule"""


def command_models(arguments):
    # the kit's RVT models, renamed to each Vt of the netlist
    sources = sorted(name for name in os.listdir(arguments.kit) if name.startswith("asap7sc7p5t_") or name == "empty.v")
    if not any(name.startswith("asap7sc7p5t_SEQ") for name in sources):
        raise NetlistError(f"no sequential cell models in {arguments.kit}")
    written = []
    for vt in ("L", "SL"):
        for name in sources:
            with open(os.path.join(arguments.kit, name)) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)

            # Icarus ignores specify blocks, so the timing sections only cost run time.
            # The delayed inputs that the timing checks would drive become the inputs.
            text = re.sub(r"\n[ \t]*// Timing\n.*?endspecify\n", "\n", text, flags=re.S)
            text = re.sub(r"^[ \t]*wire delayed_[^;]*;\n", "", text, flags=re.M)
            text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

            # one primitive for each XOR and XNOR cell instead of five, with the same
            # result in four states, because the CRC trees dominate the run time
            text = re.sub(r"module (X(N?)OR2\w+) \(Y, A, B\);.*?endmodule",
                          lambda match: (f"module {match.group(1)} (Y, A, B);\n\toutput Y;\n\tinput A, B;\n\n"
                                         f"\t{'xnor' if match.group(2) else 'xor'} (Y, A, B);\nendmodule"),
                          text, flags=re.S)

            # The scan flops are behavioural, which takes 40% off the shift run. Only
            # rising transitions act: a rise into an unknown clock keeps the state only
            # where the new value equals it, as the kit's table does, and a rise out of
            # it counts as an edge.
            text, count = re.subn(r"module (SDFH\w+) \(QN, D, SE, SI, CLK\);.*?endmodule",
                                  lambda match: f"module {match.group(1)} {SCAN_FLOP_BODY}", text, flags=re.S)
            if "_SEQ_" in name and count == 0:
                raise NetlistError(f"no scan flops in {name}")

            # Flop outputs change 10 ps after the clock edge. With zero delay a flop
            # deeper in a buffered clock tree would take the new value of its neighbour.
            if "_SEQ_" in name:
                text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", text, flags=re.M)
            if "specify" in text or "delayed_" in text:
                raise NetlistError(f"timing sections of {name} not removed")

            target = os.path.join(arguments.out, vt, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            with open(target, "w") as handle:
                handle.write(text)
            written.append(target)
    for path in written:
        print(path)
    return 0


def main():
    parser = argparse.ArgumentParser(description="gate-level netlist helpers for the own simulations")
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models")
    models.add_argument("--kit", required=True)
    models.add_argument("--out", required=True)

    for name in ("chains", "break", "clock-pins", "ungate"):
        command = commands.add_parser(name)
        command.add_argument("netlist")
        command.add_argument("--models", nargs="+", required=True)
        command.add_argument("--out", required=True)
        if name == "break":
            command.add_argument("--chains", required=True)
            command.add_argument("--chain", type=int, default=5)

    stimulus = commands.add_parser("stimulus")
    stimulus.add_argument("--chains", required=True)
    stimulus.add_argument("--seed", type=int, default=1)
    stimulus.add_argument("--out", required=True)

    check = commands.add_parser("check")
    check.add_argument("--chains", required=True)
    check.add_argument("--stimulus", required=True)
    check.add_argument("--observed", required=True)

    arguments = parser.parse_args()
    handlers = {
        "models": command_models,
        "chains": command_chains,
        "stimulus": command_stimulus,
        "break": command_break,
        "check": command_check,
        "clock-pins": command_clock_pins,
        "ungate": command_ungate,
    }
    try:
        return handlers[arguments.command](arguments)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"{arguments.command}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
