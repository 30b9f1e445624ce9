#!/usr/bin/env python3
"""Fabric reset check: no register that keeps its value through a fabric reset has ahb_hresetn in its next state.

ahb_hresetn may fall at any moment, so at the edge where it falls each register that reads it may see it or not.
A register that the fabric reset sets to a constant is set at the next edge anyway. A register that keeps its
value through the reset (a buffer's pointer or storage, the request register) must not read the port at all,
or its value can disagree with the registers beside it (a pointer moved without its storage word).

The top's RTL is read by Yosys (proc, flatten, techmap to single-bit gates), with the slices and the ASAP7 clock
gate as black boxes. For each flop the next state is its D input and, behind a clock gate, the gate's enable. A
flop whose next state reads ahb_hresetn (through gates, up to flops and ports) must, with ahb_hresetn at 0 and
every other input and flop unknown, have its gate enable at 1 and its D input at a constant, by three-valued
simulation. Such a flop is reset by the fabric reset; any other flop that reads the port fails the check.
Three-valued simulation can call a reset register unknown where two paths join, never the reverse, so the
check may fail a register that is in fact reset, but does not pass one that keeps its value.

Usage: fabric_reset_cone.py RTL_DIR WORK_DIR. Prints FABRIC RESET PASS or FABRIC RESET FAIL as its last line.
"""
import json
import os
import subprocess
import sys

PORT = "ahb_hresetn"
TOP = "riverine_rmt"
BLACK_BOXES = ("rmt_slice", "ICGx1_ASAP7_75t_R")


def fail(message):
    print(f"fabric reset: {message}")
    print("FABRIC RESET FAIL")
    sys.exit(1)


def netlist(rtl_dir, work_dir):
    os.makedirs(work_dir, exist_ok=True)
    stub = os.path.join(work_dir, "black_boxes.v")
    with open(stub, "w") as handle:
        handle.write("(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule\n")
    sources = sorted(os.path.join(rtl_dir, name) for name in os.listdir(rtl_dir) if name.endswith(".v"))
    if not sources:
        fail(f"no RTL in {rtl_dir}")
    out = os.path.join(work_dir, "top.json")
    script = "; ".join([
        "read_verilog -sv " + " ".join(sources + [stub]),
        "blackbox rmt_slice",
        f"hierarchy -check -top {TOP}",
        "proc", "flatten", "opt_clean", "techmap", "opt_clean",
        f"write_json {out}",
    ])
    log = os.path.join(work_dir, "yosys.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"yosys stopped with status {status}, see {log}")
    with open(out) as handle:
        return json.load(handle)["modules"][TOP]


def main():
    if len(sys.argv) != 3:
        fail("usage: fabric_reset_cone.py RTL_DIR WORK_DIR")
    module = netlist(sys.argv[1], sys.argv[2])
    if PORT not in module["ports"]:
        fail(f"the top has no port {PORT}")
    port_bits = set(module["ports"][PORT]["bits"])
    inputs = set()
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            inputs.update(bit for bit in port["bits"] if isinstance(bit, int))

    # the driver of every bit
    driver = {}
    flops = []
    gates = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        if kind == "$scopeinfo":
            continue
        if kind == "ICGx1_ASAP7_75t_R":
            gates[connections["GCLK"][0]] = (name, connections["ENA"][0])
            driver[connections["GCLK"][0]] = (name, cell)
            continue
        if kind in ("$_DFF_P_", "$_DFF_N_"):
            flops.append((name, connections["C"][0], connections["D"][0], connections["Q"][0]))
            driver[connections["Q"][0]] = (name, cell)
            continue
        if kind.startswith("$_DFF") or kind.startswith("$_SDFF") or kind.startswith("$_DLATCH") or kind.startswith("$_ALDFF"):
            fail(f"cell {name} of type {kind} is not read by this check")
        if kind in BLACK_BOXES:
            for pin, direction in directions.items():
                if direction == "output":
                    for bit in connections[pin]:
                        driver[bit] = (name, cell)
            continue
        if not kind.startswith("$_"):
            fail(f"cell {name} of type {kind} is not read by this check")
        for pin, direction in directions.items():
            if direction == "output":
                for bit in connections[pin]:
                    driver[bit] = (name, cell)
    # yosys writes single-bit gates without port directions in some versions
    for name, cell in module["cells"].items():
        if cell["type"].startswith("$_") and not cell["type"].startswith("$_DFF") and "Y" in cell["connections"]:
            driver[cell["connections"]["Y"][0]] = (name, cell)

    combinational = {"$_BUF_", "$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_", "$_ANDNOT_",
                     "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"}

    def is_gate(bit):
        return bit in driver and driver[bit][1]["type"] in combinational

    # whether the port reaches a bit through gates
    reaches = {}

    def reads_port(bit):
        stack = [bit]
        order = []
        while stack:
            current = stack.pop()
            if current in reaches or not isinstance(current, int):
                continue
            if current in port_bits:
                reaches[current] = True
                continue
            if not is_gate(current):
                reaches[current] = False
                continue
            order.append(current)
            reaches[current] = None
            cell = driver[current][1]
            for pin, bits in cell["connections"].items():
                if pin != "Y":
                    stack.extend(bits)
        for current in reversed(order):
            cell = driver[current][1]
            reaches[current] = any(reaches.get(b) is True for pin, bits in cell["connections"].items()
                                   if pin != "Y" for b in bits if isinstance(b, int))
        return reaches.get(bit) is True if isinstance(bit, int) else False

    # three-valued value of a bit with the port at 0: 0, 1 or None (unknown)
    values = {}

    def value(bit):
        if bit == "0":
            return 0
        if bit == "1":
            return 1
        if not isinstance(bit, int):
            return None
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in port_bits:
                values[current] = 0
                stack.pop()
                continue
            if not is_gate(current):
                values[current] = None
                stack.pop()
                continue
            cell = driver[current][1]
            pending = [b for pin, bits in cell["connections"].items() if pin != "Y" for b in bits
                       if isinstance(b, int) and b not in values]
            if pending:
                stack.extend(pending)
                continue
            values[current] = evaluate(cell)
            stack.pop()
        return values[bit]

    def evaluate(cell):
        pins = {pin: value_of(bits[0]) for pin, bits in cell["connections"].items() if pin != "Y"}
        kind = cell["type"]
        a, b = pins.get("A"), pins.get("B")
        if kind == "$_BUF_":
            return a
        if kind == "$_NOT_":
            return None if a is None else 1 - a
        if kind in ("$_AND_", "$_NAND_", "$_ANDNOT_"):
            if kind == "$_ANDNOT_":
                b = None if b is None else 1 - b
            result = 0 if 0 in (a, b) else (1 if (a, b) == (1, 1) else None)
            return result if kind != "$_NAND_" or result is None else 1 - result
        if kind in ("$_OR_", "$_NOR_", "$_ORNOT_"):
            if kind == "$_ORNOT_":
                b = None if b is None else 1 - b
            result = 1 if 1 in (a, b) else (0 if (a, b) == (0, 0) else None)
            return result if kind != "$_NOR_" or result is None else 1 - result
        if kind in ("$_XOR_", "$_XNOR_"):
            if a is None or b is None:
                return None
            return (a ^ b) if kind == "$_XOR_" else 1 - (a ^ b)
        if kind in ("$_MUX_", "$_NMUX_"):
            s = pins.get("S")
            if s is None:
                result = a if a == b else None
            else:
                result = b if s else a
            return result if kind == "$_MUX_" or result is None else 1 - result
        if kind in ("$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"):
            c, d = pins.get("C"), pins.get("D")

            def and2(x, y):
                return 0 if 0 in (x, y) else (1 if (x, y) == (1, 1) else None)

            def or2(x, y):
                return 1 if 1 in (x, y) else (0 if (x, y) == (0, 0) else None)

            if kind == "$_AOI3_":
                result = or2(and2(a, b), c)
            elif kind == "$_OAI3_":
                result = and2(or2(a, b), c)
            elif kind == "$_AOI4_":
                result = or2(and2(a, b), and2(c, d))
            else:
                result = and2(or2(a, b), or2(c, d))
            return None if result is None else 1 - result
        fail(f"gate type {kind} is not evaluated by this check")

    def value_of(bit):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        return values.get(bit)

    # flops by the register bit that they hold
    names = {}
    for net, entry in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0].count("."), item[0])):
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = net if len(entry["bits"]) == 1 else f"{net}[{index}]"

    reset, kept, failures = [], [], []
    for cell_name, clock, d, q in flops:
        name = names.get(q, cell_name)
        gate = gates.get(clock)
        enable = gate[1] if gate else None
        if not (reads_port(d) or (enable is not None and reads_port(enable))):
            kept.append(name)
            continue
        next_value = value(d)
        open_gate = 1 if enable is None else value(enable)
        if next_value is not None and open_gate == 1:
            reset.append(name)
        else:
            why = []
            if next_value is None:
                why.append("its D input is not a constant")
            if open_gate != 1:
                why.append(f"its clock gate {gate[0]} is not open")
            failures.append((name, f"reads {PORT}, and with the port at 0 {' and '.join(why)}"))
    if not flops:
        fail("the netlist holds no flop")
    if not reset:
        fail(f"no flop is reset by {PORT}")
    print(f"fabric reset: {len(flops)} flops in the top's RTL outside the slices: {len(reset)} reset by {PORT}, "
          f"{len(kept)} that do not read it")
    # one line a register and reason, with its bits counted
    groups = {}
    for name, why in failures:
        register = name.rsplit("[", 1)[0] if name.endswith("]") else name
        groups.setdefault((register, why), []).append(name)
    for (register, why), members in sorted(groups.items()):
        print(f"fabric reset: {register} ({len(members)} bits) {why}")
    if failures:
        print(f"fabric reset: {len(failures)} flops read {PORT} and keep their value through the reset")
        print("FABRIC RESET FAIL")
        sys.exit(1)
    print("FABRIC RESET PASS")


if __name__ == "__main__":
    main()
