import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "flow"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "checks"))

import check_layout  # noqa: E402
import scan_shift  # noqa: E402


def stop(message):
    sys.exit(f"layout_faults: {message}")


# DEF EDITS
def read_layout(path):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    views = os.path.join(HERE, "..", "..", "build", "flow", "views")
    masters = check_layout.read_lef([
        os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"),
        os.path.join(views, check_layout.BANK + ".lef"), os.path.join(views, check_layout.INDEX + ".lef")])
    design = check_layout.read_def(path)
    return masters, design, check_layout.connectivity(design, masters)


def edit_section(text, section, edit):
    """Rewrites each statement of a DEF section through edit(name, statement), which may return None to drop it."""
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.M | re.S)
    if not match:
        stop(f"no {section} section")
    kept = 0
    pieces = []
    statements = list(re.finditer(r"^\s*- (\S+).*?;[ \t]*\n", match.group(2), re.M | re.S))
    if sum(len(statement.group(0)) for statement in statements) != len(match.group(2)):
        stop(f"unparsed text in the {section} section")
    for statement in statements:
        changed = edit(statement.group(1), statement.group(0))
        if changed is not None:
            pieces.append(changed)
            kept += 1
    body = "".join(pieces)
    return text[:match.start()] + f"{section} {kept} ;\n" + body + text[match.end(2):]


def move_pins(text, moves):
    """moves: {net: (pins to take out, pins to put in)}, each pin as (instance, pin) in the DEF's spelling."""
    done = set()

    def edit(name, statement):
        if name not in moves:
            return statement
        take, put = moves[name]
        head, plus, rest = statement.partition(" +")
        for instance, pin in take:
            item = f"( {instance} {pin} )"
            if item not in head:
                stop(f"net {name} has no {item}")
            head = head.replace(" " + item, "", 1)
        head = head.rstrip(" ;\n") + "".join(f" ( {instance} {pin} )" for instance, pin in put)
        done.add(name)
        return head + plus + rest if plus else head + " ;\n"

    text = edit_section(text, "NETS", edit)
    if done != set(moves):
        stop(f"nets {sorted(set(moves) - done)} not found")
    return text


def remove_group(path, synthesized_path):
    masters, design, links = read_layout(path)
    synthesized = check_layout.read_synthesized(synthesized_path)
    if not synthesized:
        stop(f"no synthesized netlist {synthesized_path}")
    groups = check_layout.spare_groups(design)
    centres = check_layout.group_centres(design, masters, groups)
    cells = check_layout.logic_cells(design, masters, synthesized)
    if len(centres) < 2 or not cells:
        stop(f"{len(centres)} placed spare groups and {len(cells)} logic cells, too few to remove one")
    nearest = check_layout.nearest_groups(cells, centres)

    # Worst distance with each group gone, where the cells nearest to it fall back to their second group
    worst = {}
    for group in centres:
        worst[group] = max(((second if first[1] == group else first)[0], name)
                           for name, (first, second) in nearest.items())
    group = max(worst, key=lambda key: worst[key][0])
    distance, cell = worst[group]
    if distance <= check_layout.SPARE_REACH:
        stop(f"no single group leaves a cell beyond {check_layout.SPARE_REACH:.0f} um when removed "
             f"(at most {distance:.1f} um, group {group})")

    members = set(groups[group].values())
    text = open(path, encoding="utf-8").read()
    text = edit_section(text, "COMPONENTS", lambda name, statement: None if name in members else statement)

    def drop(name, statement):
        connections = design["nets"].get(name, {}).get("connections", [])
        if connections and all(instance in members for instance, _ in connections):
            return None
        for instance, pin in connections:
            if instance in members:
                statement = statement.replace(f" ( {instance} {pin} )", "", 1)
        return statement

    text = edit_section(text, "NETS", drop)
    open(path, "w", encoding="utf-8").write(text)
    print(f"layout_faults: spare group {group} removed ({len(members)} cells), which leaves {cell} "
          f"{distance:.1f} um from the nearest group")


def functional_flops(design):
    return sorted(name for name, component in design["components"].items()
                  if check_layout.SCAN_FLOP.match(component["master"]) and not check_layout.SPARE.match(name))


def spare_flop_driven(path):
    masters, design, links = read_layout(path)
    spares = sorted(name for name, component in design["components"].items()
                    if check_layout.SPARE.match(name) and check_layout.SCAN_FLOP.match(component["master"]))
    if not spares:
        stop("no spare flop")
    spare = spares[0]
    tie_net = links["net_of"].get((spare, "D"))
    if tie_net is None:
        stop(f"{spare} D is unconnected")
    for flop in functional_flops(design):
        net = links["net_of"].get((flop, "D"))
        source = links["driver"].get(net)
        if source and not check_layout.SPARE.match(source[0]) \
                and design["components"][source[0]]["master"] != "sky130_fd_sc_hd__conb_1":
            break
    else:
        stop("no functional flop's D net has a logic driver")
    text = open(path, encoding="utf-8").read()
    text = move_pins(text, {tie_net: ([(spare, "D")], []), net: ([], [(spare, "D")])})
    open(path, "w", encoding="utf-8").write(text)
    print(f"layout_faults: {spare} D reads {net}, driven by {source[0]} {source[1]}")


def off_chain(path):
    masters, design, links = read_layout(path)
    flops = functional_flops(design)
    functional = set(flops)
    for flop in flops:
        before = links["net_of"].get((flop, "SCD"))
        output = links["net_of"].get((flop, "Q"))
        after = [instance for instance, pin in links["readers"].get(output, [])
                 if pin == "SCD" and instance in functional and instance != flop]
        if before is not None and output is not None and len(after) == 1:
            break
    else:
        stop("no functional flop whose Q feeds the next flop's SCD directly")
    following = after[0]
    text = open(path, encoding="utf-8").read()
    text = move_pins(text, {before: ([(flop, "SCD")], [(following, "SCD")]),
                            output: ([(following, "SCD")], [(flop, "SCD")])})
    open(path, "w", encoding="utf-8").write(text)
    print(f"layout_faults: {flop} SCD reads its own Q ({output}), {following} SCD reads {before}")


# NETLIST EDITS
INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |[A-Za-z_]\w*) *\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    design = os.path.join(HERE, "..", "..", "design.json")
    top = __import__("json").load(open(design))["top"]
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    models = [os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v"),
              os.path.join(HERE, "..", "..", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"),
              os.path.join(HERE, "..", "..", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v")]
    netlist = scan_shift.Netlist.read(path, top)
    netlist.link(scan_shift.pin_directions(models))
    text = open(path, encoding="utf-8").read()
    spans = {}
    for match in INSTANCE.finditer(text):
        spans[scan_shift.bare(match.group(2).strip())] = (match.start(3), match.end(3))
    return netlist, text, spans


def raw_pin(text, spans, instance, pin):
    start, end = spans[instance]
    for match in CONNECTION.finditer(text, start, end):
        if match.group(1) == pin:
            return match
    stop(f"{instance} has no connection on {pin}")


def rewire(text, spans, changes):
    """changes: [(instance, pin, new raw expression)], applied from the end of the file so spans stay valid."""
    located = [(raw_pin(text, spans, instance, pin), expression) for instance, pin, expression in changes]
    for match, expression in sorted(located, key=lambda item: -item[0].start(2)):
        text = text[:match.start(2)] + expression + text[match.end(2):]
    return text


def netlist_flops(netlist):
    spares = sorted(name for name, cell in netlist.cells.items()
                    if check_layout.SPARE.match(name) and scan_shift.SCAN_FLOP.match(cell))
    functional = sorted(name for name, cell in netlist.cells.items()
                        if scan_shift.SCAN_FLOP.match(cell) and not check_layout.SPARE.match(name))
    return spares, functional


def spare_flop_driven_netlist(path):
    netlist, text, spans = read_netlist(path)
    spares, functional = netlist_flops(netlist)
    if not spares:
        stop("no spare flop")
    spare = spares[0]
    for flop in functional:
        net = netlist.pin_net(flop, "D")
        source = netlist.drivers.get(net)
        if source and not check_layout.SPARE.match(source[0]) and netlist.cells[source[0]] not in (
                "<assign>", "sky130_fd_sc_hd__conb_1"):
            break
    else:
        stop("no functional flop's D net has a logic driver")
    expression = raw_pin(text, spans, flop, "D").group(2)
    text = rewire(text, spans, [(spare, "D", expression)])
    open(path, "w", encoding="utf-8").write(text)
    print(f"layout_faults: {spare} D reads {net}, driven by {source[0]} {source[1]}")


def off_chain_netlist(path):
    netlist, text, spans = read_netlist(path)
    _, functional = netlist_flops(netlist)
    chained = set(functional)
    for flop in functional:
        before = netlist.pin_net(flop, "SCD")
        output = netlist.pin_net(flop, "Q")
        after = [instance for instance, pin in netlist.loads.get(output, [])
                 if pin == "SCD" and instance in chained and instance != flop]
        if before is not None and output is not None and len(after) == 1:
            break
    else:
        stop("no functional flop whose Q feeds the next flop's SCD directly")
    following = after[0]
    before_raw = raw_pin(text, spans, flop, "SCD").group(2)
    output_raw = raw_pin(text, spans, flop, "Q").group(2)
    text = rewire(text, spans, [(flop, "SCD", output_raw), (following, "SCD", before_raw)])
    open(path, "w", encoding="utf-8").write(text)
    print(f"layout_faults: {flop} SCD reads its own Q ({output}), {following} SCD reads {before}")


def main():
    parser = argparse.ArgumentParser(description="Planted faults of the spare cells and the scan chains")
    parser.add_argument("fault", choices=["group-removed", "spare-flop-driven", "off-chain"])
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--def", dest="def_file")
    where.add_argument("--netlist")
    parser.add_argument("--synth", default="build/synth/pune_hre.v", help="the synthesized netlist, for group-removed")
    arguments = parser.parse_args()
    try:
        if arguments.def_file and arguments.fault == "group-removed":
            remove_group(arguments.def_file, arguments.synth)
        elif arguments.def_file:
            {"spare-flop-driven": spare_flop_driven, "off-chain": off_chain}[arguments.fault](arguments.def_file)
        elif arguments.fault == "group-removed":
            stop("a group is removed from a DEF only")
        else:
            {"spare-flop-driven": spare_flop_driven_netlist,
             "off-chain": off_chain_netlist}[arguments.fault](arguments.netlist)
    except scan_shift.CheckError as error:
        stop(str(error))


if __name__ == "__main__":
    main()
