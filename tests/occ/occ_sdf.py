#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gatesim_netlist

ESCAPED = re.compile(r"\\(\S+)\s")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
SDF_NAME = re.compile(r"(?:[A-Za-z0-9_]|\\.)+")
DELAY_VALUE = re.compile(r"\((-?[0-9.]*(?::-?[0-9.]*){0,2})\)")
PINLESS = re.compile(r"^[ \t]*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s+\S+\s*\(\s*\)\s*;\n", re.M)
PROBE = re.compile(r"dut\.(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*\.(\w+)\s*;")


class PrepareError(Exception):
    pass


def legal_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


# escaped netlist names to plain ones, because the SDF reader of Icarus splits
# instance names at every dot and has no escapes
def read_map(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            escaped, plain = line.split()
            names[escaped] = plain
    return names


def command_netlist(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()
    plain = set(PLAIN.findall(ESCAPED.sub(" ", text)))
    names = {}
    for escaped in sorted(set(ESCAPED.findall(text))):
        name = legal_name(escaped)
        if name in plain:
            raise PrepareError(f"{escaped} and {name} would become one name")
        plain.add(name)
        names[escaped] = name
    renamed = ESCAPED.sub(lambda match: names[match.group(1)] + " ", text)

    # fill and tap cells have no pins, and half a million of them make every
    # scope search of the SDF reader slow
    renamed, pinless = PINLESS.subn("", renamed)

    with open(arguments.out, "w") as handle:
        handle.write("`timescale 1ns/1fs\n")
        handle.write(renamed)
    with open(arguments.map, "w") as handle:
        for escaped, name in names.items():
            handle.write(f"{escaped} {name}\n")
    print(f"{len(names)} escaped names made plain, {pinless} fill and tap cells left out")
    return 0


def command_rename(arguments):
    names = read_map(arguments.map)
    with open(arguments.file) as handle:
        text = handle.read()
    missing = sorted({name for name in ESCAPED.findall(text) if name not in names})
    if missing:
        raise PrepareError(f"{arguments.file}: {missing[0]} is not in the netlist")
    with open(arguments.out, "w") as handle:
        handle.write(ESCAPED.sub(lambda match: names[match.group(1)] + " ", text))
    return 0


def skip_group(text, start):
    depth = 0
    for match in re.compile(r"[()]").finditer(text, start):
        depth += 1 if match.group() == "(" else -1
        if depth == 0:
            return match.end()
    raise PrepareError("SDF ends inside a group")


def unescape(word):
    return re.sub(r"\\(.)", r"\1", word)


def read_probes(path):
    with open(path) as handle:
        text = handle.read()
    probes = [(name.strip().lstrip("\\"), pin) for name, pin in PROBE.findall(text)]
    # a controller output, a register clock pin and the clock pins of the
    # controller's two gates, for each of lclk and rxclk
    if len(probes) != 8:
        raise PrepareError(f"{path}: {len(probes)} probes instead of 8")
    return probes


# every cell that a watched pin depends on, through clock and data pins alike
def clock_cone(netlist, probes):
    cone = set()
    pending = []
    for instance, pin in probes:
        if instance not in netlist.instances:
            raise PrepareError(f"no instance {instance}")
        cell = netlist.instances[instance]["cell"]
        if pin in netlist.outputs[cell]:
            pending.append(instance)
        else:
            net = netlist.instances[instance]["pins"][pin][0]
            pending.append(netlist.driver[net][0])
    while pending:
        name = pending.pop()
        if name in cone:
            continue
        cone.add(name)
        cell = netlist.instances[name]["cell"]
        for pin, bits in netlist.instances[name]["pins"].items():
            if pin in netlist.outputs[cell]:
                continue
            for bit in bits:
                while bit in netlist.alias_source:
                    bit = netlist.alias_source[bit]
                if bit in netlist.driver:
                    pending.append(netlist.driver[bit][0])
    return cone


def strip_groups(text, keyword):
    pieces = []
    position = 0
    count = 0
    for match in re.finditer(r"[ \t]*\(" + keyword + r"\b", text):
        if match.start() < position:
            continue
        pieces.append(text[position:match.start()])
        position = skip_group(text, match.start() + match.group().index("("))
        while position < len(text) and text[position] == "\n":
            position += 1
        count += 1
    pieces.append(text[position:])
    return "".join(pieces), count


def command_sdf(arguments):
    names = read_map(arguments.map)
    netlist = gatesim_netlist.load(arguments.netlist, arguments.models)
    probes = read_probes(arguments.probes)
    cone = clock_cone(netlist, probes)
    if arguments.drop:
        cone = {name for name in cone if not name.startswith(arguments.drop)}
    with open(arguments.sdf) as handle:
        text = handle.read()

    # Only the cells that the watched clocks depend on are annotated. The SDF
    # reader searches the scope for every entry, which takes hours for all of them.
    header_end = text.index("(CELL")
    kept = [text[:header_end].rstrip(" ")]
    annotated = set()
    wires = 0
    position = header_end
    for match in re.finditer(r"[ \t]*\(CELL\b", text):
        if match.start() < position - 1:
            continue
        start = match.start() + match.group().index("(")
        end = skip_group(text, start)
        group = text[start:end]
        position = end
        instance = re.search(r"\(INSTANCE\s*([^)]*?)\s*\)", group).group(1)
        if instance == "":
            lines = []
            for line in group.splitlines(keepends=True):
                wire = re.match(r"\s*\(INTERCONNECT\s+\S+\s+(\S+)", line)
                if wire is None:
                    lines.append(line)
                elif "/" in wire.group(1) and unescape(wire.group(1).rsplit("/", 1)[0]) in cone:
                    lines.append(line)
                    wires += 1
            kept.append("".join(lines) + "\n")
        elif unescape(instance) in cone:
            kept.append(" " + group + "\n")
            annotated.add(unescape(instance))
    kept.append(")\n")
    text = "".join(kept)

    # tie cells have no arcs, anything else without an entry would run at zero delay
    missing = sorted(cone - annotated)
    untimed = [name for name in missing if not netlist.instances[name]["cell"].startswith("TIE")]
    if untimed:
        raise PrepareError(f"{len(untimed)} cells behind the watched pins have no SDF entry, first {untimed[0]}")

    # Icarus has no conditional delays and no timing checks
    text, conditions = strip_groups(text, "COND")
    text, timing_checks = strip_groups(text, "TIMINGCHECK")

    unknown = set()

    def plain(match):
        word = match.group()
        if "\\" not in word:
            return word
        escaped = unescape(word)
        if escaped not in names:
            unknown.add(escaped)
            return word
        return names[escaped]

    text = SDF_NAME.sub(plain, text)
    if unknown:
        raise PrepareError(f"{len(unknown)} SDF names not in the netlist, first {sorted(unknown)[0]}")

    # Icarus ignores TIMESCALE and reads the numbers in the units of the module,
    # and in those of the bench for INTERCONNECT, so everything goes to ns
    header = re.search(r"\(TIMESCALE\s+1\s*ps\)", text)
    if not header:
        raise PrepareError("SDF timescale is not 1ps")
    text = text[:header.start()] + "(TIMESCALE 1ns)" + text[header.end():]
    text = DELAY_VALUE.sub(lambda match: "(" + ":".join(
        f"{float(value) / 1000:.7f}" if value else "" for value in match.group(1).split(":")) + ")", text)
    if arguments.misname:
        text, count = re.subn(r"\(INSTANCE " + re.escape(names.get(arguments.misname, arguments.misname)) + r"\)",
                              "(INSTANCE no_such_instance)", text)
        if count != 1:
            raise PrepareError(f"no CELL entry of {arguments.misname} to misname")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    with open(arguments.out + ".cells", "w") as handle:
        handle.write("\n".join(sorted(cone)) + "\n")
    print(f"{len(cone)} cells behind the watched pins, {len(annotated)} CELL and {wires} INTERCONNECT entries kept, "
          f"{conditions} COND and {timing_checks} TIMINGCHECK groups removed, no entry for {' '.join(missing) or 'none'}")
    return 0


def command_models(arguments):
    sources = sorted(name for name in os.listdir(arguments.kit) if name.startswith("asap7sc7p5t_") or name == "empty.v")
    if not any(name.startswith("asap7sc7p5t_SEQ") for name in sources):
        raise PrepareError(f"no sequential cell models in {arguments.kit}")
    written = []
    for vt in ("L", "SL"):
        for name in sources:
            with open(os.path.join(arguments.kit, name)) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            text, count = re.subn(r"`timescale\s+1ns/10ps", "`timescale 1ns/1fs", text)
            if count == 0 and name != "empty.v":
                raise PrepareError(f"no timescale in {name}")

            # Icarus cannot elaborate ifnone on an edge-sensitive path. These are on
            # the asynchronous set and reset pins only, and the conditional paths
            # beside them carry the same arc.
            text, count = re.subn(r"^[ \t]*ifnone \((posedge|negedge) [^;]*;\n", "", text, flags=re.M)
            target = os.path.join(arguments.out, vt, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            with open(target, "w") as handle:
                handle.write(text)
            written.append(target)
    for path in written:
        print(path)
    return 0


def main():
    parser = argparse.ArgumentParser(description="netlist, SDF and cell models for the annotated clock controller run")
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models")
    models.add_argument("--kit", required=True)
    models.add_argument("--out", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("netlist")
    netlist.add_argument("--out", required=True)
    netlist.add_argument("--map", required=True)

    rename = commands.add_parser("rename")
    rename.add_argument("file")
    rename.add_argument("--map", required=True)
    rename.add_argument("--out", required=True)

    sdf = commands.add_parser("sdf")
    sdf.add_argument("sdf")
    sdf.add_argument("--netlist", required=True)
    sdf.add_argument("--models", nargs="+", required=True)
    sdf.add_argument("--probes", required=True)
    sdf.add_argument("--map", required=True)
    sdf.add_argument("--out", required=True)
    sdf.add_argument("--drop", help="leave out the cells whose names start with this")
    sdf.add_argument("--misname", help="give the CELL entry of this instance a name that does not exist")

    arguments = parser.parse_args()
    handlers = {
        "models": command_models,
        "netlist": command_netlist,
        "rename": command_rename,
        "sdf": command_sdf,
    }
    try:
        return handlers[arguments.command](arguments)
    except (PrepareError, gatesim_netlist.NetlistError, OSError, ValueError, KeyError, AttributeError) as error:
        print(f"{arguments.command}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
