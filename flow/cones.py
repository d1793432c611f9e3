"""usage: cones.py SYNTH_NETLIST START_NETLIST OUT_TCL [--changed LIST]

Writes an ECO's logic as Tcl lists: the registers that the new netlist adds to the start netlist,
with --changed the registers whose next state the change alters (named in LIST, one name per line,
'#' starts a comment), and the gates of their fan-in cones in the new netlist back to registers that
both netlists hold and to input ports. Gates are named after their synthesis names with an 'eco'
prefix. Releases 1.2 (eco/lane_reset_status) and release 4.0's mend (mend/) use it.
"""
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S)}
        cells[name.lstrip("\\")] = (master, {pin: net.lstrip("\\").strip() for pin, net in pins.items()})
    if not cells:
        sys.exit(f"cones.py: no cells read from {path}")
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"cones.py: no module header in {path}")
    inputs = set()
    for match in re.finditer(r"\binput\s+(?:wire\s+)?(\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text):
        width, name = match.groups()
        name = name.lstrip("\\")
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            inputs.add(name)
    if not inputs:
        sys.exit(f"cones.py: no input port read from {path}")
    return cells, inputs


def is_register(master):
    return re.search(r"__(s?df|dlx|dlr|s?dlclkp)", master) is not None


def tcl_word(text):
    return "{" + text + "}"


def read_changed(path):
    names = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    if not names:
        sys.exit(f"cones.py: {path} names no register")
    return names


def main():
    arguments = sys.argv[1:]
    changed_list = None
    if len(arguments) == 5 and arguments[3] == "--changed":
        changed_list = arguments[4]
        arguments = arguments[:3]
    if len(arguments) != 3:
        sys.exit(__doc__)
    synth_path, start_path, out_path = arguments
    synth, synth_inputs = read_netlist(synth_path)
    start, start_inputs = read_netlist(start_path)
    changed = read_changed(changed_list) if changed_list else []
    driver = {}
    for name, (master, pins) in synth.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in driver:
                    sys.exit(f"cones.py: net {net} has two drivers in {synth_path}")
                driver[net] = name

    added = sorted(name for name, (master, _) in synth.items() if is_register(master) and name not in start)
    if not added:
        sys.exit("cones.py: the new netlist adds no register")
    for name in changed:
        for netlist, label in ((synth, synth_path), (start, start_path)):
            if name not in netlist or not is_register(netlist[name][0]):
                sys.exit(f"cones.py: {name} is no register in {label}")
    removed = sorted(name for name, (master, _) in start.items()
                     if is_register(master) and name not in synth and not name.startswith("scan_lockup")
                     and not name.startswith("spare_"))

    # fan-in cones back to registers that both netlists hold and to input ports
    gates = []
    leaves = set()
    seen = set()
    stack = [synth[name][1]["D"] for name in added + changed]
    while stack:
        net = stack.pop()
        cell = driver.get(net)
        if cell is None:
            if net in synth_inputs and net in start_inputs:
                continue
            sys.exit(f"cones.py: net {net} in a cone has no driving cell and is no input port of both netlists")
        master = synth[cell][0]
        if is_register(master):
            if cell in added:
                continue
            if cell not in start:
                sys.exit(f"cones.py: register {cell} at a cone's input is not in {start_path}")
            if [pin for pin, source in synth[cell][1].items() if source == net] != ["Q"]:
                sys.exit(f"cones.py: a cone takes register {cell} at another pin than Q")
            leaves.add(cell)
            continue
        if not master.startswith("sky130_fd_sc_hd__"):
            sys.exit(f"cones.py: cone reaches {cell} ({master}), which is no kit cell")
        if cell in seen:
            continue
        seen.add(cell)
        gates.append(cell)
        for pin, source in synth[cell][1].items():
            if pin not in OUTPUT_PINS:
                stack.append(source)

    # a cone net is a leaf register's output, an input port or a new net of the change
    def net_reference(net):
        cell = driver.get(net)
        if cell is None:
            return ["port", net]
        if cell in leaves:
            return ["register", cell]
        return ["net", net if cell in added else "eco_" + net.strip("_")]

    def reference_word(net):
        return tcl_word(" ".join(map(tcl_word, net_reference(net))))

    with open(out_path, "w") as out:
        sources = ", ".join([synth_path, start_path] + ([changed_list] if changed_list else []))
        out.write(f"# generated by flow/cones.py from {sources}\n")
        out.write("set eco_registers {\n")
        for name in added:
            master, pins = synth[name]
            out.write(f"  {{{master} {tcl_word(name)} {reference_word(pins['D'])} {tcl_word(pins['Q'])}}}\n")
        out.write("}\nset eco_changed {\n")
        for name in changed:
            out.write(f"  {{{tcl_word(name)} {reference_word(synth[name][1]['D'])}}}\n")
        out.write("}\nset eco_gates {\n")
        for name in sorted(gates):
            master, pins = synth[name]
            connections = " ".join(f"{pin} {reference_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{master} {tcl_word('eco' + name.rstrip('_'))} {{{connections}}}}}\n")
        out.write("}\n")
        out.write(f"set eco_removed_registers {{{' '.join(map(tcl_word, removed))}}}\n")
    print(f"cones.py: {len(added)} new registers, {len(changed)} changed registers, {len(gates)} gates in their cones, "
          f"{len(leaves)} registers at the cones' inputs, {len(removed)} registers removed")


if __name__ == "__main__":
    main()
