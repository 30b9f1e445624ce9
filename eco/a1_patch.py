#!/usr/bin/env python3
"""Gate-level patch of revision A1 for the spare cells of a routed A0 level, written as Tcl for eco/a1_eco.tcl."""
import argparse
import copy
import glob
import gzip
import os
import random
import re
import sys
import zlib

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


def read_functions():
    functions = {}
    paths = glob.glob(f"{FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*.lib*")
    if not paths:
        raise SystemExit(f"a1_patch: no Liberty file under {FLOW_HOME}/platforms/asap7/lib/NLDM")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[match.end():end]
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    outputs[pin.group(1)] = function.group(1)
            functions.setdefault(match.group(1), outputs)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"pins['{m.group(1)}']", expression)
    if expression.strip() in ("0", "1"):
        return None, int(expression)
    return compile(expression, "<liberty>", "eval"), None


# names as the database holds them: brackets inside an escaped Verilog name keep a backslash
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self, path, functions):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"^module\s+(\S+)", text, re.M)
        if not module:
            raise SystemExit(f"a1_patch: no module in {path}")
        self.top = module.group(1)
        body = text[module.end():text.find("endmodule", module.end())]
        self.inputs = []
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = plain(name)
                if direction == "input":
                    if width:
                        high, low = map(int, re.findall(r"\d+", width))
                        self.inputs += [f"{name}[{bit}]" for bit in range(low, high + 1)]
                    else:
                        self.inputs.append(name)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
        for kind, name, pins_text in statement.findall(body):
            if kind in ("input", "output", "wire", "assign", "module", "inout"):
                continue
            name = plain(name)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+\s)|[^)]*)\)", pins_text):
                net = plain(net)
                if net:
                    pins[pin] = net
            outputs = functions.get(kind)
            if outputs is None and not REGISTER.match(kind) and not CLOCK_GATE.match(kind):
                outputs = {}
            self.cells[name] = (kind, pins)
            for pin, net in pins.items():
                is_output = (outputs is not None and pin in outputs) or \
                    ((REGISTER.match(kind) or CLOCK_GATE.match(kind)) and pin in ("Q", "QN", "GCLK"))
                if is_output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.assigns = {}
        for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", body, re.M):
            self.assigns[plain(left)] = plain(right)
        self.functions = {kind: {pin: compile_function(text) for pin, text in outputs.items()}
                          for kind, outputs in functions.items()}
        self.registers = {}
        for name, (kind, pins) in self.cells.items():
            if REGISTER.match(kind):
                self.registers.setdefault(name.split("$")[0].replace("\\", ""), name)

    def register(self, key):
        if key not in self.registers:
            raise SystemExit(f"a1_patch: no register {key} in the netlist")
        return self.cells[self.registers[key]]

    def is_buffer(self, cell):
        kind, pins = self.cells[cell]
        return re.match(r"^(BUF|HB\d)", kind) is not None

    def is_inverter(self, cell):
        kind, pins = self.cells[cell]
        return re.match(r"^(INV|CKINV)", kind) is not None

    # the net at the root of a buffer tree, and every net of that tree
    def tree(self, net):
        while net in self.driver and self.is_buffer(self.driver[net][0]):
            net = self.cells[self.driver[net][0]][1]["A"]
        members = [net]
        for member in members:
            for cell, pin in self.loads.get(member, []):
                if self.is_buffer(cell) and "Y" in self.cells[cell][1]:
                    members.append(self.cells[cell][1]["Y"])
        return members


class Simulation:
    def __init__(self, netlist, samples, seed):
        self.netlist = netlist
        self.samples = samples
        self.seed = seed
        self.mask = (1 << samples) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.state = {}
        for key in netlist.registers:
            self.set_register(key, self.bits(key))
        for name in netlist.inputs:
            self.values[name] = self.bits(name)

    # every free value is drawn from its own name, so that two netlists see the same
    def bits(self, name, chance=0.5):
        draw = random.Random(self.seed * 1000003 + zlib.crc32(name.encode()))
        value = 0
        for index in range(self.samples):
            if draw.random() < chance:
                value |= 1 << index
        return value

    def set_register(self, key, value):
        self.state[key] = value
        kind, pins = self.netlist.cells[self.netlist.registers[key]]
        if "Q" in pins:
            self.values[pins["Q"]] = value
        if "QN" in pins:
            self.values[pins["QN"]] = ~value & self.mask

    def set_input(self, name, value):
        self.values[name] = value

    def value(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            name = stack[-1]
            if name in self.values:
                stack.pop()
                continue
            if name not in netlist.driver:
                if name in netlist.assigns:
                    source = netlist.assigns[name]
                    if source in self.values:
                        self.values[name] = self.values[source]
                        stack.pop()
                    else:
                        stack.append(source)
                    continue
                # nets without a driver (macro outputs, open pins) are free
                self.values[name] = self.bits(name)
                stack.pop()
                continue
            cell, pin = netlist.driver[name]
            kind, pins = netlist.cells[cell]
            if REGISTER.match(kind) or CLOCK_GATE.match(kind) or kind not in netlist.functions:
                self.values[name] = self.bits(name)
                stack.pop()
                continue
            code, constant = netlist.functions[kind][pin]
            if code is None:
                self.values[name] = self.mask if constant else 0
                stack.pop()
                continue
            missing = []
            inputs = {}
            for input_pin, input_net in pins.items():
                if input_pin in netlist.functions[kind]:
                    continue
                if input_net not in self.values:
                    missing.append(input_net)
                else:
                    inputs[input_pin] = self.values[input_net]
            if missing:
                stack.extend(missing)
                continue
            self.values[name] = eval(code, {}, {"pins": inputs}) & self.mask
            stack.pop()
        return self.values[net]


def count(value):
    return bin(value).count("1")


def fail(message):
    print(f"A1 PATCH FAIL: {message}")
    sys.exit(1)


def d_net(netlist, key):
    kind, pins = netlist.register(key)
    return pins["D"]


def qn_net(netlist, key):
    kind, pins = netlist.register(key)
    if "QN" not in pins:
        fail(f"register {key} has no QN")
    return pins["QN"]


# The root of the buffer and inverter chain that ends at a register's D pin, and whether it is inverted there.
def chain_root(netlist, net):
    inverted = False
    while net in netlist.driver:
        cell, pin = netlist.driver[net]
        if netlist.is_buffer(cell):
            net = netlist.cells[cell][1]["A"]
        elif netlist.is_inverter(cell):
            net = netlist.cells[cell][1]["A"]
            inverted = not inverted
        else:
            return net, cell, pin, inverted
    fail(f"net {net} has no logic driver")


class Patch:
    def __init__(self):
        self.gates = []
        self.taps = {}
        self.moves = []
        self.flops = []

    def tap(self, symbol, nets):
        self.taps[symbol] = list(nets)
        return symbol

    def gate(self, kind, inputs, output, near=()):
        self.gates.append((kind, inputs, output, list(near)))
        return output

    def count(self):
        kinds = {}
        for kind, inputs, output, near in self.gates:
            kinds[kind] = kinds.get(kind, 0) + 1
        return kinds

    # AND of literals (symbol, True for the signal itself, False for its complement), as a positive symbol
    def conjunction(self, literals, name):
        literals = list(literals)
        serial = 0
        while len(literals) > 1 or not literals[0][1]:
            negative = [literal for literal in literals if not literal[1]]
            positive = [literal for literal in literals if literal[1]]
            serial += 1
            symbol = f"{name}_{serial}"
            if len(literals) == 1:
                self.gate("INV", {"A": literals[0][0]}, symbol)
                literals = [(symbol, True)]
            elif len(negative) >= 2:
                self.gate("NOR2", {"A": negative[0][0], "B": negative[1][0]}, symbol)
                literals = negative[2:] + positive + [(symbol, True)]
            elif len(positive) >= 2:
                self.gate("NAND2", {"A": positive[0][0], "B": positive[1][0]}, symbol)
                literals = positive[2:] + negative + [(symbol, False)]
            else:
                self.gate("INV", {"A": positive[0][0]}, symbol)
                literals = negative + [(symbol, False)]
        return literals[0][0]

    def write(self, path, level, change, anchors, netlist_path):
        with open(path, "w") as handle:
            handle.write(f"# written by eco/a1_patch.py from {netlist_path}\n")
            handle.write(f"set a1_level {level}\n")
            handle.write(f"set a1_change {change}\n")
            handle.write("set a1_anchors {\n" + "".join(f"    {{{name}}}\n" for name in anchors) + "}\n")
            handle.write("set a1_taps [dict create]\n")
            for symbol, nets in self.taps.items():
                handle.write(f"dict set a1_taps {symbol} {{{' '.join('{' + net + '}' for net in nets)}}}\n")
            handle.write("set a1_gates {\n")
            for kind, inputs, output, near in self.gates:
                pins = " ".join(f"{pin} {net}" for pin, net in inputs.items())
                cells = " ".join("{" + cell + "}" for cell in near)
                handle.write(f"    {{{kind} {{{pins}}} {output} {{{cells}}}}}\n")
            handle.write("}\n")
            handle.write("set a1_flops {\n")
            for clock, pins in self.flops:
                handle.write(f"    {{{clock} {{{' '.join(f'{pin} {net}' for pin, net in pins.items())}}}}}\n")
            handle.write("}\n")
            handle.write("set a1_moves {\n")
            for cell, pin, symbol in self.moves:
                handle.write(f"    {{{{{cell}}} {pin} {symbol}}}\n")
            handle.write("}\n")


SPARE_MASTERS = {"INV": "INVx1", "INVx2": "INVx2", "NAND2": "NAND2x1", "NOR2": "NOR2x1", "AOI22": "AOI22x1",
                 "OAI22": "OAI22x1"}


# the A0 netlist with the patch applied, each tap on its first net
def apply(netlist, patch):
    patched = copy.deepcopy(netlist)

    def resolve(symbol):
        return patch.taps[symbol][0] if symbol in patch.taps else f"a1_{symbol}"

    def connect(cell, pin, net, output):
        kind, pins = patched.cells[cell]
        old = pins.get(pin)
        if old is not None:
            if output:
                patched.driver.pop(old, None)
            else:
                patched.loads[old].remove((cell, pin))
        pins[pin] = net
        if output:
            if net in patched.driver:
                fail(f"net {net} would have two drivers")
            patched.driver[net] = (cell, pin)
        else:
            patched.loads.setdefault(net, []).append((cell, pin))

    for cell, pin, symbol in patch.moves:
        connect(cell, pin, resolve(symbol), pin in ("Y", "QN", "Q"))
    for index, (kind, inputs, output, near) in enumerate(patch.gates):
        cell = f"a1_gate_{index}"
        patched.cells[cell] = (f"{SPARE_MASTERS[kind]}_ASAP7_75t_L", {})
        for pin, symbol in inputs.items():
            connect(cell, pin, resolve(symbol), False)
        connect(cell, "Y", resolve(output), True)
    for index, (clock, pins) in enumerate(patch.flops):
        cell = f"a1_flop_{index}"
        patched.cells[cell] = ("SDFHx1_ASAP7_75t_L", {})
        for pin, symbol in pins.items():
            connect(cell, pin, resolve(symbol), pin == "QN")
        patched.registers["write_stall"] = cell
    return patched


# Slice, change 1: the masked result wins over an exact hit when its override flag is set.
def slice_patch(netlist, seed):
    select_d = d_net(netlist, "u_resolve.r4_mac_from_masked")
    root, driver, driver_pin, inverted = chain_root(netlist, select_d)
    masked_hit = d_net(netlist, "u_resolve.r4_masked_hit")
    exact_hit = d_net(netlist, "u_resolve.r4_exact_hit")
    override = d_net(netlist, "u_resolve.r4_masked_override")
    print(f"select of the MAC result: net {root}, driven by {driver}/{driver_pin}, "
          f"{'inverted' if inverted else 'true'} at u_resolve.r4_mac_from_masked")

    # the override flag is that of the lowest masked hit, so it implies a masked hit
    simulation = Simulation(netlist, 4096, seed)
    mask = simulation.mask
    hit, exact, flag, select = (simulation.value(net) for net in (masked_hit, exact_hit, override, select_d))
    if select != hit & ~exact & mask:
        fail("the A0 select is not r3_masked_hit & ~exact_hit")
    if flag & ~hit:
        fail("the override flag is set without a masked hit")
    if not flag & hit & exact:
        fail("no sample with a masked hit, its override flag and an exact hit")

    # The select fans out from its root through buffers and inverters. The override flag arrives late,
    # so it joins the select after that tree, beside the loads: a NOR2 and an INVx2 next to the largest
    # group of loads of the true select, and one more INVx2 next to the loads of the inverted select.
    polarity = {root: not inverted}
    order = [root]
    for net in order:
        for cell, pin in netlist.loads.get(net, []):
            if netlist.is_buffer(cell) or netlist.is_inverter(cell):
                output = netlist.cells[cell][1]["Y"]
                polarity[output] = polarity[net] != netlist.is_inverter(cell)
                order.append(output)

    def logic_loads(net):
        return [load for load in netlist.loads.get(net, [])
                if not netlist.is_buffer(load[0]) and not netlist.is_inverter(load[0])]

    anchor = max((net for net in order if polarity[net]), key=lambda net: (len(logic_loads(net)), -order.index(net)))
    path = [anchor]
    while path[-1] != root:
        path.append(netlist.cells[netlist.driver[path[-1]][0]][1]["A"])
    path.reverse()
    keep = {(netlist.driver[net][0], "A") for net in path[1:]}
    true_loads = []
    inverted_loads = []
    for net in path:
        for load in netlist.loads.get(net, []):
            if load not in keep:
                (true_loads if polarity[net] else inverted_loads).append(load)
    print(f"select tree: {len(order)} nets; the override joins at {anchor}, {len(true_loads)} loads of the select and "
          f"{len(inverted_loads)} of its inverse move")

    patch = Patch()
    patch.tap("override", netlist.tree(override))
    patch.tap("select", [anchor])
    near = sorted({cell for cell, pin in true_loads})
    patch.gate("NOR2", {"A": "select", "B": "override"}, "select_a1_n", near)
    patch.gate("INVx2", {"A": "select_a1_n"}, "select_a1", near)
    for cell, pin in true_loads:
        patch.moves.append((cell, pin, "select_a1"))
    if inverted_loads:
        patch.gate("INVx2", {"A": "select_a1"}, "select_a1_inverse", sorted({cell for cell, pin in inverted_loads}))
        for cell, pin in inverted_loads:
            patch.moves.append((cell, pin, "select_a1_inverse"))

    def select_a1(simulation):
        hit, exact, flag = (simulation.value(net) for net in (masked_hit, exact_hit, override))
        return hit & (~exact | flag) & simulation.mask

    # The MAC VRF registers are held to the A0 netlist with only the select changed.
    forced = {}

    def vrf_a1(key):
        def function(before, after, model):
            if "simulation" not in forced:
                simulation = Simulation(netlist, before.samples, before.seed)
                value = select_a1(before)
                simulation.values[root] = ~value & simulation.mask if inverted else value
                forced["simulation"] = simulation
            return forced["simulation"].value(d_net(netlist, key))
        return function

    expected = {"u_resolve.r4_mac_from_masked": lambda before, after, model: select_a1(before)}
    for bit in range(10):
        expected[f"u_resolve.r4_mac_vrf[{bit}]"] = vrf_a1(f"u_resolve.r4_mac_vrf[{bit}]")
    anchors = [driver] + [netlist.registers[key] for key in
                          ("u_resolve.r4_mac_from_masked", "u_resolve.r4_masked_override")]
    return patch, expected, anchors, {}


# Top, change 2: STATUS bit 17 (write_stall), sticky, set by a WRITE_CMD stalled on a full buffer
# outside the flush, cleared by a STATUS write with bit 17 set.
def top_model(netlist, simulation):
    s = simulation
    mask = s.mask
    n = lambda value: ~value & mask
    port = lambda name: s.value(name)
    q = lambda key: s.state[key]
    address = [port(f"ahb_haddr[{bit}]") for bit in range(12)]
    start = port("ahb_hsel") & port("ahb_hready") & port("ahb_htrans[1]")
    high = 0
    for bit in range(6, 12):
        high |= address[bit]
    global_page = n(high)
    slice_page = n(address[11] | address[10]) & (address[9] ^ address[8])

    def offset(value):
        result = mask
        for bit in range(4):
            result &= address[2 + bit] if (value >> bit) & 1 else n(address[2 + bit])
        return result

    hit = {"config": global_page & offset(0), "status": global_page & offset(1), "read_hi": global_page & offset(2),
           "wdata_lo": slice_page & offset(0), "wdata_hi": slice_page & offset(1), "write_cmd": slice_page & offset(2),
           "read_sel": slice_page & offset(3), "read_lo": slice_page & offset(4),
           "counter": slice_page & address[5] & n(address[4])}
    mapped = 0
    for value in hit.values():
        mapped |= value
    size = [port(f"ahb_hsize[{bit}]") for bit in range(3)]
    bad_format = n(n(size[0]) & size[1] & n(size[2])) | address[0] | address[1]
    hwrite = port("ahb_hwrite")
    core_ready = q("u_ahb.u_sync_core_ready.stage2")
    flushing = q("u_ahb.flush_req") | q("u_ahb.u_sync_flush_ack.stage2")
    core_write = hwrite & hit["write_cmd"]
    core_read = n(hwrite) & (hit["read_lo"] | hit["counter"])
    access_bad = bad_format | n(mapped) | ((core_write | core_read) & n(core_ready))
    ready = q("u_ahb.ahb_hreadyout")
    response = q("u_ahb.ahb_hresp")
    stalled = n(ready) & n(response)
    dp_slice = [q(f"u_ahb.dp_slice[{bit}]") for bit in range(3)]

    def select(values, bits):
        result = 0
        for k in range(8):
            term = mask
            for bit in range(3):
                term &= bits[bit] if (k >> bit) & 1 else n(bits[bit])
            result |= term & values[k]
        return result

    full = []
    nearly_full = []
    for k in range(8):
        write = [q(f"g_slice[{k}].u_buffer.write_gray[{bit}]") for bit in range(3)]
        pending = q(f"g_slice[{k}].u_buffer.write_pending")
        read = [q(f"g_slice[{k}].u_buffer.g_pointer_sync[{bit}].u_sync_read.stage2") for bit in range(3)]
        full_bits = 0
        nearly_bits = 0
        for index in range(s.samples):
            w = [(value >> index) & 1 for value in write]
            r = [(value >> index) & 1 for value in read]
            # the free slot: a push is counted from the edge after it, before its pointer moves
            write_bin = (w[2] << 2) | ((w[2] ^ w[1]) << 1) | (w[2] ^ w[1] ^ w[0])
            write_bin += (pending >> index) & 1
            read_bin = (r[2] << 2) | ((r[2] ^ r[1]) << 1) | (r[2] ^ r[1] ^ r[0])
            fill = (write_bin - read_bin) & 7
            if fill & 4:
                full_bits |= 1 << index
            if fill == 3:
                nearly_bits |= 1 << index
        full.append(full_bits)
        nearly_full.append(nearly_bits)
    hresetn = port("ahb_hresetn")
    dp_write_cmd = q("u_ahb.dp_write_cmd")
    dp_read = q("u_ahb.dp_read")
    dp_table = q("u_ahb.dp_table")
    room_dp = n(select(full, dp_slice))
    send = stalled & dp_read & n(q("u_ahb.dp_sent")) & core_ready & n(flushing) & (n(dp_table) | room_dp)
    push_all = (ready & dp_write_cmd) | (send & dp_table)
    push = [push_all & select([mask if j == k else 0 for j in range(8)], dp_slice) for k in range(8)]
    room = [n(full[k]) & n(push[k] & nearly_full[k]) for k in range(8)]
    room_addr = select(room, [address[6], address[7], address[9]])
    stall_set = ready & start & n(access_bad) & core_write & n(flushing) & n(room_addr)
    status_write = ready & q("u_ahb.dp_status")
    status_read = ready & start & n(access_bad) & n(hwrite) & hit["status"]
    return {"hresetn": hresetn, "stall_set": stall_set, "status_write": status_write, "status_read": status_read,
            "hwdata17": port("ahb_hwdata[17]"), "start_core_write": start & core_write & n(room_addr)}


def bias_top(netlist, simulation):
    s = simulation
    draw = random.Random(s.seed)
    addresses = [0] * 12
    for index in range(s.samples):
        pick = draw.random()
        if pick < 0.3:
            address = 0x004
        elif pick < 0.6:
            address = 0x100 + 0x40 * draw.randrange(8) + 0x08
        elif pick < 0.7:
            address = draw.choice([0x000, 0x008, 0x104, 0x10C, 0x110, 0x120]) + 0x40 * draw.randrange(8)
        else:
            address = draw.randrange(4096)
        for bit in range(12):
            if (address >> bit) & 1:
                addresses[bit] |= 1 << index
    for bit in range(12):
        s.set_input(f"ahb_haddr[{bit}]", addresses[bit])
    for bit, one in enumerate((0, 1, 0)):
        s.set_input(f"ahb_hsize[{bit}]", s.bits(f"ahb_hsize[{bit}]", 0.9 if one else 0.1))
    for name in ("ahb_hresetn", "ahb_hsel", "ahb_hready", "ahb_htrans[1]"):
        s.set_input(name, s.bits(name, 0.85))


def top_patch(netlist, seed):
    for key in ("u_ahb.ahb_hreadyout", "u_ahb.dp_write_cmd", "u_ahb.flush_req", "u_ahb.u_sync_flush_ack.stage2",
                "u_ahb.dp_status", "u_ahb.ahb_hrdata[17]"):
        netlist.register(key)
    simulation = Simulation(netlist, 8192, seed)
    bias_top(netlist, simulation)
    mask = simulation.mask
    model = top_model(netlist, simulation)
    care = model["hresetn"]
    target = model["status_read"]
    if not target & care or not model["stall_set"] & care:
        fail("the samples hold no STATUS read or no stalled write")
    # A STATUS read and a stalled WRITE_CMD never share an address phase, so the read data can take
    # write_stall without its set term, which arrives late, and with the reset in the read term.
    if target & model["stall_set"] & care:
        fail("a STATUS read and a stalled write share an address phase in the samples")

    # the STATUS read of an address phase, as a product of nets that the netlist already has
    signatures = {}
    for net in netlist.driver:
        kind, pins = netlist.cells[netlist.driver[net][0]]
        if kind.startswith("TIE"):
            continue
        signatures[net] = simulation.value(net)
    factors = []
    remaining = ~target & care & mask
    for step in range(4):
        best = None
        for net, value in sorted(signatures.items()):
            for positive in (True, False):
                literal = value if positive else ~value & mask
                if target & care & ~literal:
                    continue
                killed = count(remaining & ~literal)
                if killed and (best is None or killed > best[0]):
                    best = (killed, net, positive, literal)
        if best is None:
            break
        killed, net, positive, literal = best
        factors.append((net, positive))
        remaining &= literal
        if not remaining:
            break
    if remaining:
        fail(f"no product of at most 4 nets gives the STATUS read ({count(remaining)} samples left)")
    print("STATUS read of an address phase: " + " & ".join(("" if positive else "~") + net for net, positive in factors))

    patch = Patch()
    patch.tap("ready_n", netlist.tree(qn_net(netlist, "u_ahb.ahb_hreadyout")))
    patch.tap("ready_next", netlist.tree(d_net(netlist, "u_ahb.ahb_hreadyout")))
    patch.tap("write_cmd_next", netlist.tree(d_net(netlist, "u_ahb.dp_write_cmd")))
    patch.tap("flush_req_n", netlist.tree(qn_net(netlist, "u_ahb.flush_req")))
    patch.tap("flush_ack_n", netlist.tree(qn_net(netlist, "u_ahb.u_sync_flush_ack.stage2")))
    patch.tap("status_n", netlist.tree(qn_net(netlist, "u_ahb.dp_status")))
    patch.tap("hwdata17", netlist.tree("ahb_hwdata[17]"))
    patch.tap("hresetn", netlist.tree("ahb_hresetn"))
    old_data = d_net(netlist, "u_ahb.ahb_hrdata[17]")
    patch.tap("hrdata17_old", [old_data])
    literals = []
    for index, (net, positive) in enumerate(factors):
        literals.append((patch.tap(f"status_term_{index}", netlist.tree(net)), positive))

    # set term: ahb_hreadyout falls on a WRITE_CMD outside the flush
    patch.gate("NOR2", {"A": "ready_n", "B": "ready_next"}, "ready_fall")
    patch.gate("NAND2", {"A": "flush_req_n", "B": "flush_ack_n"}, "flushing")
    patch.gate("INV", {"A": "write_cmd_next"}, "write_cmd_next_n")
    patch.gate("NOR2", {"A": "write_cmd_next_n", "B": "flushing"}, "write_cmd_open")
    patch.gate("NAND2", {"A": "ready_fall", "B": "write_cmd_open"}, "stall_set_n")

    # clear term: STATUS write with bit 17 set
    patch.gate("NOR2", {"A": "ready_n", "B": "status_n"}, "status_write")
    patch.gate("NAND2", {"A": "status_write", "B": "hwdata17"}, "stall_clear_n")
    patch.gate("INV", {"A": "stall_clear_n"}, "stall_clear")
    patch.gate("NOR2", {"A": "write_stall_n", "B": "stall_clear"}, "write_stall_kept")

    # next state, held low in reset
    patch.gate("OAI22", {"A1": "stall_set_n", "A2": "stall_set_n", "B1": "write_stall_n", "B2": "stall_clear"},
               "write_stall_hold")
    patch.gate("NAND2", {"A": "write_stall_hold", "B": "hresetn"}, "write_stall_next_n")
    patch.gate("INV", {"A": "write_stall_next_n"}, "write_stall_next")
    patch.flops.append(("hclk", {"D": "write_stall_next", "QN": "write_stall_n"}))

    # Read data bit 17 is joined beside its register, since the old data there is late: joined 60 um
    # away in the bus strip, it missed setup by 67 ps at SS.
    status_read = patch.conjunction(literals + [("hresetn", True)], "status_read")
    register = netlist.registers["u_ahb.ahb_hrdata[17]"]
    near = [register, netlist.driver[old_data][0]]
    patch.gate("AOI22", {"A1": "hrdata17_old", "A2": "hrdata17_old", "B1": status_read, "B2": "write_stall_kept"},
               "hrdata17_next_n", near)
    patch.gate("INV", {"A": "hrdata17_next_n"}, "hrdata17_next", near)
    patch.moves.append((register, "D", "hrdata17_next"))

    def expected_stall(before, after, model):
        stall = after.state["write_stall"]
        return model["hresetn"] & (model["stall_set"] | (stall & ~(model["status_write"] & model["hwdata17"])))

    def expected_data(before, after, model):
        return before.value(old_data) | (model["status_read"] & expected_stall(before, after, model))

    expected = {"u_ahb.ahb_hrdata[17]": expected_data, "write_stall": expected_stall}
    anchors = [netlist.registers[key] for key in ("u_ahb.ahb_hreadyout", "u_ahb.dp_write_cmd", "u_ahb.dp_status",
                                                  "u_ahb.ahb_hrdata[17]", "u_ahb.flush_req")]
    return patch, expected, anchors, {"bias": bias_top, "model": top_model}


# Every register's next state on fresh samples: the changed ones against the A1 functions, the rest unchanged.
def check(netlist, patch, expected, hooks, seed):
    patched = apply(netlist, patch)
    before = Simulation(netlist, 4096, seed)
    after = Simulation(patched, 4096, seed)
    for simulation in (before, after):
        if "bias" in hooks:
            hooks["bias"](simulation.netlist, simulation)
    model = hooks["model"](netlist, before) if "model" in hooks else {}
    changed = []
    for key, name in patched.registers.items():
        kind, pins = patched.cells[name]
        if "D" not in pins:
            continue
        value = after.value(pins["D"])
        if key in expected:
            if value != expected[key](before, after, model):
                fail(f"next state of {key} differs from the A1 function")
            if key not in netlist.registers or value != before.value(netlist.cells[netlist.registers[key]][1]["D"]):
                changed.append(key)
        elif value != before.value(netlist.cells[netlist.registers[key]][1]["D"]):
            fail(f"next state of {key} changes, and the A1 functions leave it alone")
    missing = [key for key in expected if key not in changed]
    if missing:
        fail(f"the samples never change {', '.join(missing)}")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=("rmt_slice", "riverine_rmt"))
    parser.add_argument("netlist")
    parser.add_argument("patch")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, read_functions())
    print(f"{arguments.netlist}: module {netlist.top}, {len(netlist.cells)} cells, {len(netlist.registers)} registers")
    if arguments.level == "rmt_slice":
        change = 1
        patch, expected, anchors, hooks = slice_patch(netlist, arguments.seed)
    else:
        change = 2
        patch, expected, anchors, hooks = top_patch(netlist, arguments.seed)
    changed = check(netlist, patch, expected, hooks, arguments.seed + 1000)
    kinds = patch.count()
    total = sum(kinds.values())
    patch.write(arguments.patch, arguments.level, change, anchors, arguments.netlist)
    print(f"change {change}: {total} gates (" + ", ".join(f"{number} {kind}" for kind, number in sorted(kinds.items()))
          + f"), {len(patch.flops)} flops; registers with a new next state: {', '.join(changed)}"
          )
    print(f"A1 PATCH PASS: {arguments.patch}")


if __name__ == "__main__":
    main()
