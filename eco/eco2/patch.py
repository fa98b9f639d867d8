#!/usr/bin/env python3
# Functional patch of ECO 2, found between the base's and the changed RTL's netlists:
#   python3 eco/eco2/patch.py BASE_NETLIST ECO_NETLIST UNIT OUTPUT_DIR

import gzip
import os
import random
import re
import sys

base_netlist, eco_netlist, unit, output_dir = sys.argv[1:5]
os.makedirs(output_dir, exist_ok=True)

lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
logic_libs = sorted(name for name in os.listdir(lib_dir)
                    if re.match(r"asap7sc7p5t_\w+_LVT_SS_nldm_2\d+\.lib\.gz$", name))

# Cell functions
# A Liberty function becomes a Python expression on integers that hold one bit per pattern.
functions = {}
for name in logic_libs:
    with gzip.open(os.path.join(lib_dir, name), "rt") as file:
        cell = None
        pin = None
        for line in file:
            match = re.match(r"\s*cell \((\S+)\)", line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r"\s*pin \((\S+)\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function : "(.*)";', line)
            if match and cell:
                functions[cell][pin] = match.group(1)
functions["TIEHIx1_ASAP7_75t_L"] = {"H": "1"}
functions["TIELOx1_ASAP7_75t_L"] = {"L": "0"}


def python_expression(text):
    text = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Z]\w*)\b", r"pins['\1']", text).strip()


compiled = {}
for cell, outputs in functions.items():
    for pin, text in outputs.items():
        compiled[(cell, pin)] = compile(python_expression(text), cell + "/" + pin, "eval")


# Netlists
# Each module holds its cells as (type, name, {pin: net}), with nets as plain bit names.
def bit_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def read_modules(path):
    with open(path) as file:
        text = file.read()
    modules = {}
    for match in re.finditer(r"^module (\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name = bit_name(match.group(1))
        body = match.group(3)
        tokens = {}
        declarations = re.findall(r"^\s*(?:input|output|wire)\b.*?;", body, re.M)
        ports = {}
        widths = {}
        for direction, width, names in re.findall(r"^\s*(input|output|wire)\s+(\[\d+:\d+\])?\s*(.*?);", body, re.M):
            for port in names.split(","):
                port = bit_name(port)
                high, low = [int(value) for value in width[1:-1].split(":")] if width else (None, None)
                widths[port] = (high, low) if width else None
                if direction == "wire":
                    continue
                if width:
                    for index in range(low, high + 1):
                        ports[f"{port}[{index}]"] = direction
                else:
                    ports[port] = direction
        cells = []
        raw = {}
        pattern = r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(\s*((?:\.\w+\((?:[^()]*)\),?\s*)*)\);"
        for cell_type, cell_name, connections in re.findall(pattern, body, re.M):
            if cell_type in ("input", "output", "wire", "assign"):
                continue
            pins = {}
            raw[bit_name(cell_name)] = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
                if net.strip():
                    pins[pin] = bit_name(net)
                    raw[bit_name(cell_name)][pin] = net.strip()
                    tokens[bit_name(net)] = net.strip() + " " if net.strip().startswith("\\") else net.strip()
            cells.append((bit_name(cell_type), bit_name(cell_name), pins))
        if re.search(r"^\s*assign ", body, re.M):
            sys.exit(f"{name}: assign statements are not read")
        modules[name] = {"ports": ports, "cells": cells, "tokens": tokens, "declarations": declarations,
                         "header": match.group(2), "widths": widths, "raw": raw}
    return modules


def find_unit(modules):
    for name in modules:
        if name.endswith("." + unit):
            return name
    sys.exit(f"no module of {unit}")


base_modules = read_modules(base_netlist)
eco_modules = read_modules(eco_netlist)
base = base_modules[find_unit(base_modules)]
eco = eco_modules[find_unit(eco_modules)]

state_prefixes = ("DFFHQN", "ICG")


def is_state(cell_type):
    return cell_type.startswith(state_prefixes)


def outputs_of(cell_type):
    if is_state(cell_type):
        return {"QN"} if cell_type.startswith("DFFHQN") else {"GCLK"}
    return set(functions[cell_type])


# Structure of one side: the driver of each net, its loads, and the free inputs. A register's
# output counts as an input named after the register, so that both sides share it.
def structure(module):
    drivers = {}
    loads = {}
    inputs = {}
    for port, direction in module["ports"].items():
        if direction == "input":
            inputs[port] = port
    for cell in module["cells"]:
        cell_type, name, pins = cell
        for pin, net in pins.items():
            if pin in outputs_of(cell_type):
                if is_state(cell_type):
                    inputs[net] = name + "." + pin
                else:
                    drivers[net] = (cell, pin)
            else:
                loads.setdefault(net, []).append((cell, pin))
    return drivers, loads, inputs


base_drivers, base_loads, base_inputs = structure(base)
eco_drivers, eco_loads, eco_inputs = structure(eco)

# Stimulus
# Random bits alone seldom make two lanes' keys equal, so in most patterns the four lanes of
# pt_key copy one key, with each bit flipped at a rate that differs between pattern groups.
width = 8192
mask = (1 << width) - 1
random.seed(2)
group = width // 4
quarters = [((1 << group) - 1) << (index * group) for index in range(4)]


def random_word():
    return random.getrandbits(width)


def biased_word():
    sparse = random_word() & random_word() & random_word()
    dense = random_word() | random_word() | random_word()
    return (random_word() & (quarters[0] | quarters[1])) | (sparse & quarters[2]) | (dense & quarters[3])


stimulus = {}
lane_width = 32
lane_bus = "pt_key"
for position in range(lane_width):
    common = random_word()
    for lane in range(4):
        flip = ((random_word() & random_word() & random_word() & random_word() & random_word()) & quarters[0]) \
            | ((random_word() & random_word() & random_word()) & quarters[1]) \
            | (random_word() & quarters[3])
        stimulus[f"{lane_bus}[{lane * lane_width + position}]"] = common ^ flip
for source in sorted(set(base_inputs.values()) | set(eco_inputs.values())):
    if source not in stimulus:
        stimulus[source] = biased_word()


def simulate(drivers, inputs):
    values = {"1'h0": 0, "1'h1": mask}
    for net, source in inputs.items():
        values[net] = stimulus[source]

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in drivers:
                sys.exit(f"net {top} has no driver")
            (cell_type, name, pins), pin = drivers[top]
            waiting = [pins[other] for other in pins if other not in outputs_of(cell_type)
                       and pins[other] not in values]
            if waiting:
                stack.extend(waiting)
                continue
            pin_values = {other: values[pins[other]] for other in pins if other not in outputs_of(cell_type)}
            if functions[cell_type][pin] in ("0", "1"):
                result = mask if functions[cell_type][pin] == "1" else 0
            else:
                result = eval(compiled[(cell_type, pin)], {"pins": pin_values})
            values[top] = result & mask
            stack.pop()
        return values[net]

    for net in list(drivers):
        value(net)
    return values


base_values = simulate(base_drivers, base_inputs)
eco_values = simulate(eco_drivers, eco_inputs)


# Points: register inputs and the unit's outputs. A register input is named REGISTER.D.
def points(module):
    found = {}
    for cell_type, name, pins in module["cells"]:
        if cell_type.startswith("DFFHQN"):
            found[name + ".D"] = pins["D"]
        elif cell_type.startswith("ICG"):
            found[name + ".ENA"] = pins["ENA"]
    for port, direction in module["ports"].items():
        if direction == "output":
            found[port] = port
    return found


base_points = points(base)
eco_points = points(eco)
missing = sorted(set(base_points) - set(eco_points))
if missing:
    sys.exit(f"registers or outputs of the base missing from the changed netlist: {missing[:8]}")
changed = []
for point, net in sorted(eco_points.items()):
    if point not in base_points or eco_values[net] != base_values[base_points[point]]:
        changed.append(point)
for point in changed:
    if not point.endswith(".D"):
        sys.exit(f"{point} changed; only register inputs may")

# Base nets by function
# A net of the changed netlist whose patterns equal a base net's takes that net. The proof of
# the patched unit rejects a false match.
by_value = {}
for net, value in base_values.items():
    if net.startswith("1'h") or value in (0, mask):
        continue
    if net in base_drivers or net in base_inputs:
        by_value.setdefault(value, net)

eco_registers = {name: (cell_type, pins) for cell_type, name, pins in eco["cells"] if cell_type.startswith("DFFHQN")}
base_registers = {name for cell_type, name, pins in base["cells"] if cell_type.startswith("DFFHQN")}
new_registers = sorted(set(eco_registers) - base_registers)

# Copy of the changed cones
new_cells = []
new_nets = {}
sources = {}


def new_net():
    name = f"eco2_net_{len(new_nets)}"
    new_nets[name] = True
    return ("new", name)


def source(net):
    if net in sources:
        return sources[net]
    if net.startswith("1'h"):
        sources[net] = ("constant", net[-1])
    elif net in eco_inputs and eco_inputs[net].split(".")[0] in new_registers:
        sources[net] = ("new", eco_inputs[net].replace(".", "_"))
        new_nets[sources[net][1]] = True
    elif eco_values[net] in by_value:
        sources[net] = ("base", by_value[eco_values[net]])
    elif eco_values[net] ^ mask in by_value:
        output = new_net()
        new_cells.append(["INVx1_ASAP7_75t_L", {"A": ("base", by_value[eco_values[net] ^ mask]), "Y": output}])
        sources[net] = output
    elif net in eco_inputs:
        sys.exit(f"input {net} of the changed netlist is not in the base")
    else:
        (cell_type, name, pins), pin = eco_drivers[net]
        output = new_net()
        sources[net] = output
        connections = {pin: output}
        for other, other_net in pins.items():
            if other not in outputs_of(cell_type):
                connections[other] = source(other_net)
        new_cells.append([cell_type, connections])
    return sources[net]


rewired = {}
for point in changed:
    register = point[:-2]
    if register in new_registers:
        continue
    rewired[register] = source(eco_points[point])
register_pins = {}
for register in new_registers:
    cell_type, pins = eco_registers[register]
    if pins["CLK"] not in eco["ports"]:
        sys.exit(f"new register {register} is clocked by {pins['CLK']}, not by a port")
    register_pins[register] = {"CLK": ("clock", pins["CLK"]), "D": source(pins["D"]), "QN": source(pins["QN"])}

# Base nets found in the layout
# A net is found by its driver, or by the driver ahead of a buffer that drives it, since the flow
# may have removed that buffer. A unit's input is traced through the top to the driver in another
# unit or to the top's port. A load pin comes last, because timing repair may have swapped a
# gate's inputs; the layout script reports a net that it finds so.
top_name = next(name for name in base_modules if "$" not in name and "." not in name)
top = base_modules[top_name]
structures = {}


def structure_of(module_name):
    if module_name not in structures:
        structures[module_name] = structure(base_modules[module_name])
    return structures[module_name]


def connection_bits(module, text):
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in reversed(text[1:-1].split(",")):
            bits.extend(connection_bits(module, part))
        return bits
    name = bit_name(text)
    if module["widths"].get(name):
        high, low = module["widths"][name]
        return [f"{name}[{index}]" for index in range(low, high + 1)]
    return [name]


def port_bit(module, port, offset):
    if module["widths"].get(port):
        return f"{port}[{module['widths'][port][1] + offset}]"
    return port


unit_instances = {}
top_drivers = {}
for cell_type, name, pins in top["cells"]:
    if cell_type in base_modules:
        unit_instances[name] = cell_type
        for pin, text in top["raw"][name].items():
            bits = connection_bits(top, text)
            for offset, bit in enumerate(bits):
                if base_modules[cell_type]["ports"].get(port_bit(base_modules[cell_type], pin, offset)) == "output":
                    top_drivers[bit] = ("unit", name, port_bit(base_modules[cell_type], pin, offset))
    elif cell_type in functions or is_state(cell_type):
        for pin, net in pins.items():
            if pin in outputs_of(cell_type):
                top_drivers[net] = ("cell", name, pin)
unit_instance = next(name for name, module in unit_instances.items() if module == find_unit(base_modules))


def driver_references(module_name, prefix, net, depth=0):
    module = base_modules[module_name]
    drivers, loads, inputs = structure_of(module_name)
    found = []
    if net in drivers:
        (cell_type, name, pins), pin = drivers[net]
        found.append(("pin", prefix + name, pin))
        if cell_type.startswith("BUF") and depth < 3:
            found += driver_references(module_name, prefix, pins["A"], depth + 1)
    elif net in inputs and "." in inputs[net]:
        register, pin = inputs[net].rsplit(".", 1)
        found.append(("pin", prefix + register, pin))
    elif module["ports"].get(net) == "input":
        port, offset = (net.rsplit("[", 1)[0], int(net.rsplit("[", 1)[1][:-1])) if "[" in net else (net, 0)
        instance = prefix[:-1]
        low = module["widths"][port][1] if module["widths"].get(port) else 0
        top_bit = connection_bits(top, top["raw"][instance][port])[offset - low]
        found += top_references(top_bit, depth)
    return found


def top_references(bit, depth):
    if top["ports"].get(bit) == "input":
        return [("port", bit)]
    if bit not in top_drivers:
        return []
    kind, name, pin = top_drivers[bit]
    if kind == "unit":
        return driver_references(unit_instances[name], name + "/", pin, depth)
    return driver_references(top_name, "", bit, depth)


def references(net):
    found = driver_references(find_unit(base_modules), unit_instance + "/", net)
    for (cell_type, name, pins), pin in base_loads.get(net, []):
        if name not in rewired:
            found.append(("load", unit_instance + "/" + name, pin))
    if not found:
        sys.exit(f"base net {net} has no pin to find it by")
    return found[:6]


# Tcl lists for the layout script
def tcl_word(text):
    return "{" + text + "}"


def tcl_source(reference):
    kind, name = reference
    if kind == "base":
        ways = " ".join("{" + " ".join(tcl_word(part) for part in way) + "}" for way in references(name))
        return f"{{base {ways}}}"
    return f"{{{kind} {tcl_word(name)}}}"


with open(os.path.join(output_dir, "patch.tcl"), "w") as file:
    file.write("# Written by eco/eco2/patch.py\n")
    file.write(f"set patch_unit {unit}\n")
    file.write("set patch_cells {\n")
    for index, (cell_type, connections) in enumerate(new_cells):
        pins = " ".join(f"{pin} {tcl_source(reference)}" for pin, reference in sorted(connections.items()))
        file.write(f"  {{eco2_cell_{index} {cell_type} {{{pins}}}}}\n")
    file.write("}\n")
    file.write("set patch_registers {\n")
    for register in new_registers:
        cell_type = eco_registers[register][0]
        pins = " ".join(f"{pin} {tcl_source(reference)}" for pin, reference in sorted(register_pins[register].items()))
        file.write(f"  {{{tcl_word(register)} {cell_type} {{{pins}}}}}\n")
    file.write("}\n")
    file.write("set patch_inputs {\n")
    for register, reference in sorted(rewired.items()):
        file.write(f"  {{{tcl_word(register)} D {tcl_source(reference)}}}\n")
    file.write("}\n")


# The patched unit as a netlist, for the proof against the changed one
def verilog_net(reference):
    kind, name = reference
    if kind == "constant":
        return "1'h" + name
    if kind == "base":
        return base["tokens"].get(name, name)
    return "\\" + name + " "


with open(os.path.join(output_dir, "patched_unit.v"), "w") as file:
    file.write(f"module patched_unit ({base['header']});\n")
    for line in base["declarations"]:
        file.write(line.rstrip() + "\n")
    for net in sorted(new_nets):
        file.write(f"  wire \\{net} ;\n")
    for cell_type, name, pins in base["cells"]:
        connections = {pin: ("base", net) for pin, net in pins.items()}
        if name in rewired:
            connections["D"] = rewired[name]
        text = ", ".join(f".{pin}({verilog_net(reference)})" for pin, reference in connections.items())
        file.write(f"  {cell_type} \\{name}  ({text});\n")
    for index, (cell_type, connections) in enumerate(new_cells):
        text = ", ".join(f".{pin}({verilog_net(reference)})" for pin, reference in connections.items())
        file.write(f"  {cell_type} \\eco2_cell_{index}  ({text});\n")
    for register in new_registers:
        cell_type = eco_registers[register][0]
        pins = dict(register_pins[register])
        pins["CLK"] = ("base", pins["CLK"][1])
        text = ", ".join(f".{pin}({verilog_net(reference)})" for pin, reference in pins.items())
        file.write(f"  {cell_type} \\{register}  ({text});\n")
    file.write("endmodule\n")

# Summary
counts = {}
for cell_type, connections in new_cells:
    counts[cell_type] = counts.get(cell_type, 0) + 1
lines = [
    f"unit {unit}: {len(base['cells'])} cells in the base, {len(eco['cells'])} in the changed netlist",
    f"changed register inputs: {len(changed)}",
    f"new registers: {' '.join(new_registers) or 'none'}",
    f"copied cells: {len(new_cells)}, new registers: {len(new_registers)}",
    f"base nets taken: {sum(1 for reference in sources.values() if reference[0] == 'base')}",
]
lines += [f"  {count:4d} {cell_type}" for cell_type, count in sorted(counts.items())]
lines += ["changed:"] + [f"  {point}" for point in changed]
with open(os.path.join(output_dir, "patch.rpt"), "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines[:5 + len(counts)]))
