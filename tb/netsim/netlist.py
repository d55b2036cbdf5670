"""Reader for the flat netlist that OpenROAD writes, and the cell models for its simulation."""

import os
import re
import subprocess
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

# Cells with no logic are left out of the simulated copy.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)
KEYWORDS = ("wire", "input", "output", "inout", "module", "endmodule", "reg", "supply0", "supply1")

# Cells that hold state. Each needs a checker in tb/netsim/cells_tb.sv.
SEQUENTIAL = re.compile(r"^(SDF[HL]|DFF|DH[L]|DL[L]|ICG)")


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


class Instance:
    def __init__(self, cell, name, pins, index):
        self.cell = cell
        self.name = name
        self.pins = pins          # pin -> net name, "" when open
        self.index = index        # statement number in the netlist


class Netlist:
    """Statements of one module, kept as text so that a copy can be written back with edits."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise NetlistError(f"{path} does not exist")
        with open(path) as handle:
            text = handle.read()
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one module, found {len(modules)}")
        self.path = path
        self.module = modules[0]
        self.statements = text.split(";")
        self.instances = []
        self.aliases = {}
        self.dropped = 0
        for index, statement in enumerate(self.statements):
            body = re.sub(r"//[^\n]*", "", statement).strip()
            if not body:
                continue
            head = body.split(None, 1)[0]
            if head in KEYWORDS or head.startswith("module"):
                continue
            if head == "assign":
                match = ASSIGN.match(body)
                if not match:
                    raise NetlistError(f"{path}: cannot read '{body[:80]}'")
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = INSTANCE.match(body)
            if not match:
                raise NetlistError(f"{path}: cannot read '{body[:80]}'")
            cell, name, connections = match.groups()
            pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
            if len(re.findall(r"(?:^|[\s,])\.\w+\s*\(", connections)) != len(pins):
                raise NetlistError(f"{path}: cannot read the pins of {name}")
            if PHYSICAL.match(cell):
                self.statements[index] = ""
                self.dropped += 1
                continue
            self.instances.append(Instance(cell, net_name(name), pins, index))
        if not self.instances:
            raise NetlistError(f"{path}: no instances")
        self.renamed = self.rename_clashes()
        self.by_name = {inst.name: inst for inst in self.instances}

    def rename_clashes(self):
        """Renames instances that share their name with a net, which Verilog forbids.

        OpenROAD allows the clash (a buffer that drives a net of its own name), but Icarus
        rejects the netlist, so the copy gives such an instance the suffix _cell.
        """
        nets = {net for inst in self.instances for net in inst.pins.values()}
        renamed = 0
        for inst in self.instances:
            if inst.name not in nets:
                continue
            statement = self.statements[inst.index]
            head = re.compile(r"^(\s*%s\s+)(\\\S+\s|%s\b)" % (re.escape(inst.cell), re.escape(inst.name)))
            if not head.search(statement):
                raise NetlistError(f"cannot rename the instance {inst.name}")
            inst.name += "_cell"
            new_name = inst.name if re.fullmatch(r"[A-Za-z_]\w*", inst.name) else "\\" + inst.name + " "
            self.statements[inst.index] = head.sub(lambda match: match.group(1) + new_name, statement, count=1)
            renamed += 1
        return renamed

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 16:
            net = self.aliases[net]
            seen += 1
        return net

    def loads(self):
        """net -> [(instance, pin)] for every connection, outputs included."""
        table = {}
        for inst in self.instances:
            for pin, net in inst.pins.items():
                if net:
                    table.setdefault(self.resolve(net), []).append((inst, pin))
        return table

    def cells(self):
        return sorted({inst.cell for inst in self.instances})

    def reconnect(self, inst, pin, net):
        """Rewrites one pin connection of an instance in the copy."""
        statement = self.statements[inst.index]
        pattern = re.compile(r"\.%s\(\s*[^()]*?\s*\)" % re.escape(pin))
        if not pattern.search(statement):
            raise NetlistError(f"{inst.name} has no pin {pin}")
        if net and not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
            net = "\\" + net + " "
        replacement = f".{pin}({net})"
        self.statements[inst.index] = pattern.sub(lambda _: replacement, statement, count=1)
        inst.pins[pin] = net_name(net)

    def add(self, cell, name, pins):
        """Adds one instance at the end of the module; pins maps pin to a plain net name."""
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        self.statements.insert(-1, f"\n {cell} {name} ({connections})")
        inst = Instance(cell, name, dict(pins), len(self.statements) - 2)
        # Wires go ahead of the first instance, since Icarus wants them declared before use.
        first = min(other.index for other in self.instances)
        for net in pins.values():
            self.statements[first] = f"\n wire {net};" + self.statements[first]
        self.instances.append(inst)
        self.by_name[name] = inst
        return inst

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(";".join(self.statements))


def fresh(out_dir):
    """Makes out_dir and clears what an earlier run left there, so no old verdict survives."""
    os.makedirs(out_dir, exist_ok=True)
    for entry in os.listdir(out_dir):
        if entry.endswith((".log", ".vvp", ".svh", ".txt", ".v", ".ys", ".new")):
            os.remove(os.path.join(out_dir, entry))


# CELL MODELS
def liberty_files(cells):
    """TT Liberty files of the families and threshold flavours the netlist uses."""
    home = os.environ.get("FLOW_HOME", "")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    if not home or not os.path.isdir(folder):
        raise NetlistError("FLOW_HOME does not point at a kit with platforms/asap7/lib/NLDM")
    flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
    used = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        if match:
            used.add(flavours[match.group(1)])
    files = []
    for flavour in sorted(used):
        for family, stamp in (("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"),
                              ("INVBUF", "220122"), ("SEQ", "220123")):
            name = f"asap7sc7p5t_{family}_{flavour}_TT_nldm_{stamp}.lib"
            for candidate in (name, name + ".gz"):
                if os.path.isfile(os.path.join(folder, candidate)):
                    files.append(os.path.join(folder, candidate))
                    break
            else:
                raise NetlistError(f"missing Liberty file {name}")
    return files


def verilog_models():
    """Hand-written models in models/, by module name."""
    found = {}
    folder = os.path.join(ROOT, "models")
    for entry in sorted(os.listdir(folder)):
        if entry.endswith(".sv"):
            path = os.path.join(folder, entry)
            with open(path) as handle:
                for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                    found[name] = path
    return found


def cell_models(cells, out_dir, log, damage=False):
    """Writes out_dir/cells.v from the Liberty functions and returns the model files to compile.

    The ICG and the SRAM macros come from models/. A cell that has neither source stops the run.
    With damage set, the first SDFH model drives QN from the wrong polarity, which the cell
    check must catch.
    """
    os.makedirs(out_dir, exist_ok=True)
    handmade = verilog_models()
    from_liberty = [cell for cell in cells if cell not in handmade]
    extra = sorted({handmade[cell] for cell in cells if cell in handmade})
    target = os.path.join(out_dir, "cells.v")
    script = os.path.join(out_dir, "cells.ys")
    with open(script, "w") as handle:
        for path in liberty_files(from_liberty):
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"select {' '.join(from_liberty)}\n")
        handle.write(f"write_verilog -noattr -selected {target}.new\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(out_dir, "cells.log"), "-s", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise NetlistError(f"yosys failed on the cell models, see {out_dir}/cells.log")
    with open(target + ".new") as handle:
        text = handle.read()
    written = set(re.findall(r"^module\s+(\w+)", text, re.M))
    missing = [cell for cell in from_liberty if cell not in written]
    if missing:
        raise NetlistError(f"no model for {', '.join(missing[:8])}")
    empty = [cell for cell in from_liberty if re.search(r"^module\s+%s\s*\(\s*\)\s*;" % cell, text, re.M)]
    if empty:
        raise NetlistError(f"cells without pins in the netlist: {', '.join(empty[:8])}")
    if damage:
        match = re.search(r"^module SDFH\w+\(.*?^endmodule", text, re.M | re.S)
        if not match or "assign QN = IQN;" not in match.group(0):
            raise NetlistError("no SDFH model to damage")
        text = text[:match.start()] + match.group(0).replace("assign QN = IQN;", "assign QN = ~IQN;") \
            + text[match.end():]
        log("fault: QN of the first SDFH model inverted")
    with open(target, "w") as handle:
        handle.write("// Generated by tb/netsim/netlist.py from the kit's TT Liberty files (yosys read_liberty).\n")
        handle.write(text)
    os.remove(target + ".new")
    log(f"cell models: {len(from_liberty)} from Liberty, {len(extra)} files from models/")
    return [target] + extra


# Sequential cells the bench knows, by the macro that checks them.
CHECKERS = (("SDFH", "CHECK_SDFH"), ("DFFHQN", "CHECK_DFFHQN"), ("DFFASRHQN", "CHECK_DFFASRHQN"),
            ("ICG", "CHECK_ICG"))


def check_cells(cells, models, out_dir, log):
    """Runs tb/netsim/cells_tb.sv on every sequential cell of the netlist."""
    lines = []
    for cell in cells:
        if not SEQUENTIAL.match(cell):
            continue
        for prefix, macro in CHECKERS:
            if cell.startswith(prefix + "x"):
                lines.append(f"`{macro}({cell})")
                break
        else:
            raise NetlistError(f"no model check for the sequential cell {cell}")
    if not lines:
        raise NetlistError("the netlist holds no sequential cell")
    with open(os.path.join(out_dir, "cells_list.svh"), "w") as handle:
        handle.write("// Generated by tb/netsim/netlist.py from the netlist's cell list.\n")
        handle.write("\n".join(lines) + "\n")
    binary = os.path.join(out_dir, "cells.vvp")
    command = ["iverilog", "-g2012", "-s", "cells_tb", "-I", out_dir, "-o", binary,
               os.path.join(ROOT, "tb", "netsim", "cells_tb.sv")] + models
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise NetlistError("iverilog failed on the cell bench:\n" + result.stdout[-2000:])
    try:
        result = subprocess.run(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise NetlistError("the cell bench timed out")
    with open(os.path.join(out_dir, "cells_tb.log"), "w") as handle:
        handle.write(result.stdout)
    verdict = [line for line in result.stdout.splitlines() if line.startswith("CELLS ")]
    if result.returncode != 0 or not verdict or not verdict[-1].startswith("CELLS PASS"):
        raise NetlistError("cell models fail their check:\n" + "\n".join(verdict[:20]))
    log(f"cell models: {len(lines)} sequential cells checked, {verdict[-1]}")


# SIMULATION
def simulate(top, out_dir, sources, plusargs, timeout, tag, log):
    """Builds and runs one bench in Icarus; True when its last verdict line is a pass."""
    binary = os.path.join(out_dir, top + ".vvp")
    started = time.time()
    result = subprocess.run(["iverilog", "-g2012", "-s", top, "-I", out_dir, "-o", binary] + sources,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise NetlistError("iverilog failed:\n" + result.stdout[-3000:])
    messages = result.stdout.splitlines()
    with open(os.path.join(out_dir, top + "_build.log"), "w") as handle:
        handle.write(result.stdout)
    for line in messages[:5]:
        log("iverilog: " + line)
    log(f"compiled in {time.time() - started:.0f} s, {len(messages)} lines of messages")
    started = time.time()
    try:
        result = subprocess.run(["vvp", "-n", binary] + plusargs, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"simulation timed out after {timeout} s")
    with open(os.path.join(out_dir, top + ".log"), "w") as handle:
        handle.write(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.startswith(tag + " ")]
    for line in lines:
        print(line, flush=True)
    log(f"simulated in {time.time() - started:.0f} s")
    if result.returncode != 0:
        raise NetlistError(f"vvp exited with {result.returncode}")
    verdicts = [line for line in lines if line.startswith((tag + " PASS", tag + " FAIL"))]
    if not verdicts:
        raise NetlistError(f"the bench gave no verdict, see {out_dir}/{top}.log")
    return verdicts[-1].startswith(tag + " PASS") and not any(line.startswith(tag + " FAIL") for line in lines)

