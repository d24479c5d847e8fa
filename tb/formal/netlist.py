#!/usr/bin/env python3
"""Netlist rewrites for the formal proofs"""

import json
import sys

GATE = "ICGx1_ASAP7_75t_R"


def new_bit(counter):
    counter[0] += 1
    return counter[0]


def add_gate(cells, name, kind, a, b, y):
    cells[name] = {
        "hide_name": 1,
        "type": kind,
        "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [a], "B": [b], "Y": [y]},
    }


# replace each clock gate by a load enable on the flops that it clocks
def ungate(source, target, top):
    design = json.load(open(source))
    module = design["modules"][top]
    cells = module["cells"]
    counter = [max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))]

    # collect the gates: gated clock bit to clock bit and enable bit
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        enable = new_bit(counter)
        add_gate(cells, f"$ungate${name}", "$or", pins["ENA"][0], pins["SE"][0], enable)
        gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
        del cells[name]
    print(f"netlist: {len(gates)} clock gates replaced")

    # put each gated flop on the clock, with the gate's enable
    moved = 0
    for name, cell in list(cells.items()):
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] not in gates:
            continue
        root, enable = gates[clock[0]]
        if cell["type"] == "$dffe":
            both = new_bit(counter)
            polarity = cell["parameters"]["EN_POLARITY"]
            own = cell["connections"]["EN"][0]
            if int(polarity, 2) == 0:
                sys.exit(f"netlist: {name} has an active-low enable behind a clock gate")
            add_gate(cells, f"$ungate${name}$en", "$and", own, enable, both)
            enable = both
        elif cell["type"] != "$dff":
            sys.exit(f"netlist: {name} of type {cell['type']} takes a gated clock")
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [root]
        cell["connections"]["EN"] = [enable]
        moved += 1
    print(f"netlist: {moved} flops moved onto the clock")

    # no other cell may read a gated clock
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
                sys.exit(f"netlist: {name} reads a gated clock on {port}")
    json.dump(design, open(target, "w"))


# tie the pin bit that reads a wire bit to 1, and rename the module
def stick(source, target, module_name, new_name, wire, wire_bit, port, port_bit):
    design = json.load(open(source))
    module = design["modules"][module_name]
    read = module["netnames"][wire]["bits"][int(wire_bit)]
    found = [name for name, cell in module["cells"].items()
             if port in cell["connections"] and len(cell["connections"][port]) > int(port_bit)
             and cell["connections"][port][int(port_bit)] == read and cell["port_directions"][port] == "input"]
    if len(found) != 1:
        sys.exit(f"netlist: {len(found)} cells read {wire}[{wire_bit}] on {port}[{port_bit}]")
    cell = module["cells"][found[0]]
    cell["connections"][port][int(port_bit)] = "1"
    places = {bit: f"{name}[{index}]" for name, net in module["netnames"].items() for index, bit in enumerate(net["bits"])}
    output = [places.get(bit, "?") for bit in cell["connections"]["Y"]]
    print(f"netlist: {cell['type']} cell {found[0]} ({cell['attributes'].get('src', '')}), "
          f"{port}[{port_bit}] tied to 1, output {output[0]} to {output[-1]}")
    design["modules"] = {new_name: module}
    json.dump(design, open(target, "w"))


def add_cell(cells, name, kind, widths, connections, directions):
    cells[name] = {
        "hide_name": 1,
        "type": kind,
        "parameters": widths,
        "attributes": {},
        "port_directions": directions,
        "connections": connections,
    }


# Let the asynchronous assertion of a reset input reach each flop a cycle
# late. In the first cycle that the reset is high, every flop bit whose next
# state reads the reset may take the next state that it would have without it.
def skew(source, target, top, reset):
    design = json.load(open(source))
    module = design["modules"][top]
    cells = module["cells"]
    counter = [max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))]
    reset_bit = module["ports"][reset]["bits"][0]
    flops = {name: cell for name, cell in cells.items() if cell["type"] == "$dff"}
    others = [kind for kind in {cell["type"] for name, cell in cells.items() if name not in flops}
              if "dff" in kind or "latch" in kind or "mem" in kind]
    if others:
        sys.exit(f"netlist: {top} holds state in {', '.join(others)}, which the rewrite does not cover")

    # find the logic that reads the reset
    reached = {reset_bit}
    cone = []
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if name in flops or name in cone:
                continue
            inputs = [bit for port, bits in cell["connections"].items()
                      if cell["port_directions"][port] == "input" for bit in bits]
            if reached.intersection(inputs):
                cone.append(name)
                for port, bits in cell["connections"].items():
                    if cell["port_directions"][port] == "output":
                        reached.update(bits)
                changed = True

    # copy that logic with the reset held at 0
    twin = {reset_bit: "0"}
    for name in cone:
        for port, bits in cells[name]["connections"].items():
            if cells[name]["port_directions"][port] == "output":
                for bit in bits:
                    twin[bit] = new_bit(counter)
    for name in cone:
        cell = json.loads(json.dumps(cells[name]))
        cell["connections"] = {port: [twin.get(bit, bit) for bit in bits]
                               for port, bits in cell["connections"].items()}
        cells[f"$skew${name}"] = cell

    # the first cycle of the reset
    clock = next(iter(flops.values()))["connections"]["CLK"][0]
    before, after, first = new_bit(counter), new_bit(counter), new_bit(counter)
    one = {"WIDTH": "1"}
    add_cell(cells, "$skew$before", "$dff", {"WIDTH": "1", "CLK_POLARITY": "1"},
             {"CLK": [clock], "D": [reset_bit], "Q": [before]},
             {"CLK": "input", "D": "input", "Q": "output"})
    add_cell(cells, "$skew$after", "$not", {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"},
             {"A": [before], "Y": [after]}, {"A": "input", "Y": "output"})
    add_gate(cells, "$skew$first", "$and", reset_bit, after, first)

    # give each flop bit that reads the reset a free choice of next state
    skewed = 0
    for name, cell in flops.items():
        for index, bit in enumerate(cell["connections"]["D"]):
            if bit not in reached:
                continue
            late, choose, next_state = new_bit(counter), new_bit(counter), new_bit(counter)
            add_cell(cells, f"$skew${name}${index}$late", "$anyseq", one, {"Y": [late]}, {"Y": "output"})
            add_gate(cells, f"$skew${name}${index}$choose", "$and", late, first, choose)
            add_cell(cells, f"$skew${name}${index}$mux", "$mux", one,
                     {"A": [bit], "B": [twin[bit]], "S": [choose], "Y": [next_state]},
                     {"A": "input", "B": "input", "S": "input", "Y": "output"})
            cell["connections"]["D"][index] = next_state
            skewed += 1
    print(f"netlist: {len(cone)} cells read {reset}, {skewed} flop bits may see its assertion a cycle late")
    json.dump(design, open(target, "w"))


if __name__ == "__main__":
    command, *arguments = sys.argv[1:]
    {"ungate": ungate, "stick": stick, "skew": skew}[command](*arguments)
