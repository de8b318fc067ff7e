# Miter of the design and one mutant, with clocks as enables and the macros
# as a shared abstract memory (run by yosys -y, settings in the environment)

import os

from pyosys import libyosys as ys

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def name(text):
    return ys.IdString("\\" + text)


def key(signal):
    return ys.log_signal(signal)


serial = [0]


def fresh():
    serial[0] += 1
    return ys.IdString(f"$proof${serial[0]}")


# Both designs, flat, with the kit cells empty
slang = "read_slang --ignore-assertions --empty-blackboxes --top puw_vga"
cells = os.environ["CELLS"]
run(f"{slang} {os.environ['GATE_FILES']} {cells}")
run("rename puw_vga gate")
run("design -stash mutant")
run(f"{slang} {os.environ['GOLD_FILES']} {cells}")
run("rename puw_vga gold")
run("design -copy-from mutant gate")

# Lost reset: the register keeps its clock and data and loses its reset
resetless = os.environ.get("RESETLESS", "").strip()
if resetless:
    gate = design.module(name("gate"))
    driver = "$driver$" + resetless
    found = [c for c in gate.cells_.values()
             if c.name.str() == driver or c.name.str().startswith(driver + "[")]
    if not found or any(c.type.str() not in ("$aldff", "$aldffe") for c in found):
        raise SystemExit(f"miter.py: no register {resetless} with a reset")
    for cell in found:
        plain = "$dffe" if cell.type.str() == "$aldffe" else "$dff"
        replacement = gate.addCell(fresh(), ys.IdString(plain))
        for port in ("CLK", "D", "Q", "EN"):
            if cell.hasPort(name(port)):
                replacement.setPort(name(port), cell.getPort(name(port)))
        for parameter in ("CLK_POLARITY", "EN_POLARITY", "WIDTH"):
            if cell.hasParam(name(parameter)):
                replacement.setParam(name(parameter), cell.getParam(name(parameter)))
        gate.remove(cell)
    ys.log(f"miter.py: {len(found)} registers of {resetless} without reset\n")

run("miter -equiv -flatten -make_assert gold gate miter")
run("hierarchy -top miter")
run("opt_clean")
run(f"read_verilog -sv -formal {os.environ['PAIR']}")
run("proc")

miter = design.module(name("miter"))
clock = key(ys.SigSpec(miter.wire(name("in_clk"))))
bus_clock = key(ys.SigSpec(miter.wire(name("in_hclk"))))

# Inputs held low, as the interface allows in normal operation
for port in os.environ.get("HOLD_LOW", "").split():
    wire = miter.wire(name("in_" + port))
    wire.port_input = False
    miter.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(0, wire.width)))
    ys.log(f"miter.py: {port} held low\n")

ticks = {}
for port in ("clk_tick", "hclk_tick"):
    wire = miter.addWire(name(port), 1)
    wire.port_input = True
    ticks[port] = ys.SigSpec(wire)
miter.fixup_ports()
tick_of = {clock: ticks["clk_tick"], bus_clock: ticks["hclk_tick"]}

# Macro pairs
macro_type = "\\RM_IHPSG13_2P_1024x32_c2_bm_bist"
macros = {c.name.str(): c for c in miter.cells_.values() if c.type.str() == macro_type}
pairs = 0
for cell_name, gold_cell in list(macros.items()):
    if not cell_name.startswith("\\gold."):
        continue
    gate_cell = macros.get("\\gate." + cell_name[len("\\gold."):])
    if gate_cell is None:
        raise SystemExit(f"miter.py: {cell_name} has no mutant twin")
    pair = miter.addCell(fresh(), name("puw_macro_pair"))
    pair.setPort(name("clk"), ys.SigSpec(miter.wire(name("in_clk"))))
    pair.setPort(name("tick"), ticks["clk_tick"])
    for role, macro in (("gold", gold_cell), ("gate", gate_cell)):
        for side in ("A", "B"):
            if key(macro.getPort(name(f"{side}_CLK"))) != clock:
                raise SystemExit(f"miter.py: {cell_name} port {side} is not on clk")
            if not macro.getPort(name(f"{side}_BIST_EN")).is_fully_zero():
                raise SystemExit(f"miter.py: {cell_name} port {side} has BIST on")
            for pin in ("MEN", "WEN", "REN", "ADDR", "DIN", "BM", "DOUT"):
                pair.setPort(name(f"{role}_{side.lower()}_{pin.lower()}"), macro.getPort(name(f"{side}_{pin}")))
    miter.remove(gold_cell)
    miter.remove(gate_cell)
    pairs += 1
if pairs != 10:
    raise SystemExit(f"miter.py: {pairs} macro pairs, 10 expected")

# Clock gates as enables: a gated register loads on a clock edge where the
# gate's enable or test enable was high before the edge
gates = {}
for cell in list(miter.cells_.values()):
    if cell.type.str() == "\\sg13g2_slgcp_1":
        enable = miter.Or(fresh(), cell.getPort(name("GATE")), cell.getPort(name("SCE")))
        gates[key(cell.getPort(name("GCLK")))] = (cell.getPort(name("CLK")), enable)
        miter.remove(cell)

# Registers step on their own clock's tick, under one global clock
registers = 0
for cell in list(miter.cells_.values()):
    kind = cell.type.str()
    if kind.startswith("\\") and kind != "\\puw_macro_pair":
        raise SystemExit(f"miter.py: cell {cell.name.str()} of type {kind} is left")
    if not cell.hasPort(name("CLK")) or kind == "\\puw_macro_pair":
        continue
    if kind not in ("$dff", "$dffe", "$aldff", "$aldffe", "$adff", "$adffe"):
        raise SystemExit(f"miter.py: register {cell.name.str()} of type {kind}")
    if cell.getParam(name("CLK_POLARITY")).as_int() != 1:
        raise SystemExit(f"miter.py: register {cell.name.str()} on a falling edge")
    source = cell.getPort(name("CLK"))
    load = None
    if key(source) in gates:
        source, load = gates[key(source)]
    if key(source) not in tick_of:
        raise SystemExit(f"miter.py: register {cell.name.str()} on clock {key(source)}")
    step = tick_of[key(source)]
    if load is not None:
        step = miter.And(fresh(), step, load)
    data = miter.Mux(fresh(), cell.getPort(name("Q")), cell.getPort(name("D")), step)
    cell.setPort(name("D"), data)
    cell.setPort(name("CLK"), ys.SigSpec(miter.wire(name("in_clk"))))
    registers += 1

ys.log(f"miter.py: {pairs} macro pairs, {len(gates)} clock gates, {registers} registers\n")

# Flat model from a start of zeros
run("hierarchy -top miter")
run("flatten")
run("async2sync")
run("opt_clean")
run("setundef -undriven -anyseq")
run("setundef -init -zero")
run("check -assert")
run(f"write_rtlil {os.environ['OUT']}")
