"""Writes a copy of a level's DEF with one floorplan or scan fault in it."""

import re
import shutil
import sys

# Objects to break, by level
PICKS = {
    "attn_slice": {
        "pin": "fill_data[0]",
        "macro": "u_bank.u_key0.u_macro",
        "chain": 3,
    },
    "yorkton_attn": {
        "pin": "fill_data[0]",
        "result_pin": "res_data[0]",
        "register_pin": "reg_addr[0]",
        "slice": "u_slice_0",
        "moved_slice": "u_slice_1",
        "chain": 3,
        "register_chain": 8,
        "synchronizer": "u_ack_sync.stage1",
    },
}

ORIENT_FLIP = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
ORIENT_MIRROR_X = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}


class Layout:
    """The text of a placed DEF, with the few edits that the faults need."""

    def __init__(self, text):
        self.text = text
        self.design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(map(int, die.groups()))
        self.unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def section(self, name):
        start = re.search(r"^%s \d+ ;\n" % name, self.text, re.M)
        end = self.text.index("END %s\n" % name, start.end())
        return start.end(), end

    def replace_section(self, name, body):
        start, end = self.section(name)
        self.text = self.text[:start] + body + self.text[end:]
        count = len(re.findall(r"^\s*- ", body, re.M))
        self.text = re.sub(r"^%s \d+ ;" % name, "%s %d ;" % (name, count), self.text, count=1, flags=re.M)

    def statements(self, name):
        start, end = self.section(name)
        return re.findall(r"^\s*- .*?;\n", self.text[start:end], re.M | re.S)

    # Components
    def component(self, name):
        line = re.search(r"^\s*- %s (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$"
                         % re.escape(name), self.text, re.M)
        if not line:
            sys.exit("no component %s" % name)
        return line

    def set_component(self, name, x=None, y=None, orient=None):
        line = self.component(name)
        _, old_x, old_y, old_orient = line.groups()
        text = re.sub(r"\( -?\d+ -?\d+ \) \S+ ;$", "( %d %d ) %s ;" % (
            int(old_x) if x is None else x, int(old_y) if y is None else y, orient or old_orient), line.group(0))
        self.text = self.text[:line.start()] + text + self.text[line.end():]

    def add_component(self, name, master, x, y, orient="N"):
        start, end = self.section("COMPONENTS")
        body = self.text[start:end] + "    - %s %s + PLACED ( %d %d ) %s ;\n" % (name, master, x, y, orient)
        self.replace_section("COMPONENTS", body)

    def first_cell(self):
        line = re.search(r"^\s*- (\S+) (\S+_ASAP7_75t_\w+) \+ PLACED \( (-?\d+) (-?\d+) \)", self.text, re.M)
        return line.group(1), int(line.group(3)), int(line.group(4))

    # Pins
    def pin(self, name):
        entry = re.search(r"^\s*- %s \+ NET .*?;\n" % re.escape(name), self.text, re.M | re.S)
        if not entry:
            sys.exit("no pin %s" % name)
        return entry

    def move_pin(self, name, edge, along=None):
        x0, y0, x1, y1 = self.die
        spot = {
            "west": (x0, along if along is not None else (y0 + y1) // 2, "E"),
            "east": (x1, along if along is not None else (y0 + y1) // 2, "W"),
            "south": (along if along is not None else (x0 + x1) // 2, y0, "N"),
            "north": (along if along is not None else (x0 + x1) // 2, y1, "S"),
        }[edge]
        entry = self.pin(name)
        moved = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+",
                       lambda m: "+ %s ( %d %d ) %s" % (m.group(1), *spot), entry.group(0), count=1)
        self.text = self.text[:entry.start()] + moved + self.text[entry.end():]

    def set_pin_layer(self, name, layer=None, step=None):
        entry = self.pin(name)

        def swap(match):
            number = int(match.group(1))
            return "+ LAYER M%d " % (number + step if step else int(layer[1:]))

        changed = re.sub(r"\+ LAYER M(\d+) ", swap, entry.group(0))
        self.text = self.text[:entry.start()] + changed + self.text[entry.end():]

    # Supply wires
    def supply(self, net):
        for statement in self.statements("SPECIALNETS"):
            if re.match(r"\s*- %s " % net, statement):
                return statement
        sys.exit("no special net %s" % net)

    def replace_statement(self, old, new):
        if self.text.count(old) != 1:
            sys.exit("statement not unique")
        self.text = self.text.replace(old, new)

    def drop_supply_layer(self, net):
        statement = self.supply(net)
        head, _, wires = statement.partition("+ ROUTED ")
        pieces = re.split(r"\n\s*NEW ", wires.rstrip().rstrip(";").rstrip())
        stripe = re.compile(r"M(\d+) \d+ .*\) \( ")
        layers = [int(stripe.match(piece).group(1)) if stripe.match(piece) else 0 for piece in pieces]
        top = max(layers)
        kept = [piece for piece, layer in zip(pieces, layers) if layer != top]
        self.replace_statement(statement, head + "+ ROUTED " + "\n      NEW ".join(kept) + " ;\n")
        return "M%d" % top

    def add_supply_stripe(self, net, layer, width, start, end):
        statement = self.supply(net)
        stripe = "\n      NEW %s %d + SHAPE STRIPE ( %d %d ) ( %d %d ) ;\n" % (layer, width, *start, *end)
        self.replace_statement(statement, statement.rstrip().rstrip(";").rstrip() + stripe)

    # Netlist
    def netlist(self):
        nets = {}
        pins = {}
        for statement in self.statements("NETS"):
            name = statement.split()[1]
            members = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
            nets[name] = (statement, members)
            for member in members:
                pins[member] = name
        masters = dict(re.findall(r"^\s*- (\S+) (\S+) ", self.text[slice(*self.section("COMPONENTS"))], re.M))
        return nets, pins, masters

    def move_connection(self, member, target=None):
        """Takes an instance pin off its net, and onto the target net if one is given."""
        nets, pins, _ = self.netlist()
        token = " ( %s %s )" % member
        if member in pins:
            statement = nets[pins[member]][0]
            self.replace_statement(statement, statement.replace(token, "", 1))
        if target:
            nets, _, _ = self.netlist()
            statement = nets[target][0]
            self.replace_statement(statement, re.sub(r"^(\s*- \S+)", lambda m: m.group(1) + token, statement, count=1))

    def chain(self, index):
        """The flops of a scan chain, from its scan output back to its input."""
        nets, pins, masters = self.netlist()
        net = pins[("PIN", "scan_out[%d]" % index)]
        flops = []
        while ("PIN", "scan_in[%d]" % index) not in nets[net][1]:
            drivers = [(inst, pin) for inst, pin in nets[net][1]
                       if inst != "PIN" and (pin in ("Y", "QN", "Q") or pin.startswith("scan_out"))]
            if len(drivers) != 1:
                sys.exit("chain %d: net %s has drivers %s" % (index, net, drivers))
            inst, pin = drivers[0]
            master = masters[inst]
            if master.startswith("SDFH"):
                flops.append(inst)
                net = pins[(inst, "SI")]
            elif master.startswith("DLL"):
                net = pins[(inst, "D")]
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = pins[(inst, "A")]
            elif pin.startswith("scan_out"):
                net = pins[(inst, pin.replace("scan_out", "scan_in"))]
            else:
                sys.exit("chain %d reaches %s/%s" % (index, inst, pin))
        return flops


def placed_fault(fault, layout):
    """Applies a fault to a placed layout and returns a note for the log."""
    picks = PICKS[layout.design]
    x0, y0, x1, y1 = layout.die
    um = layout.unit
    keepout_x = (x1 - x0) // 3
    keepout_y = (y1 - y0) // 2

    if fault == "utilization":
        rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", layout.text, re.M)
        ceiling = min(map(int, rows)) + 0.8 * (max(map(int, rows)) - min(map(int, rows)))
        layout.text = re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n",
                             lambda m: "" if int(m.group(1)) > ceiling else m.group(0), layout.text, flags=re.M)
        return "rows above y %.2f removed" % (ceiling / um)
    if fault == "macros_at_end":
        layout.set_component(picks["macro"], x=int(0.8 * x1))
        return "%s moved to x %.2f" % (picks["macro"], 0.8 * x1 / um)
    if fault == "macro_orientation":
        orient = layout.component(picks["macro"]).group(4)
        layout.set_component(picks["macro"], orient=ORIENT_FLIP[orient])
        return "%s turned from %s to %s" % (picks["macro"], orient, ORIENT_FLIP[orient])
    if fault == "pin_side":
        layout.move_pin(picks["pin"], "north")
        return "%s moved to the north edge" % picks["pin"]
    if fault == "pin_strip":
        # The strip faces the keep-out, a third of the way along the die,
        # which falls near a third of the way along the slice.
        layout.move_pin(picks["pin"], "south", along=(x1 - x0) // 3)
        return "%s moved to x %.2f of the south edge" % (picks["pin"], (x1 - x0) / 3 / um)
    if fault == "signal_pin_layers":
        layout.set_pin_layer(picks["pin"], layer="M9")
        return "%s moved to M9" % picks["pin"]
    if fault in ("supply_VDD", "supply_VSS"):
        net = fault.split("_")[1]
        layer = layout.drop_supply_layer(net)
        return "%s stripes on %s removed" % (net, layer)
    if fault == "supply_pins":
        layout.set_pin_layer("VDD", step=-1)
        return "VDD pins moved one layer down"
    if fault == "slvt_share":
        start, end = layout.section("COMPONENTS")
        body = re.sub(r"^(\s*- \S+ \w+_ASAP7_75t_)(?:R|L) ", r"\1SL ", layout.text[start:end], flags=re.M)
        layout.text = layout.text[:start] + body + layout.text[end:]
        return "every cell made SLVT"
    if fault in ("scan_swap", "scan_coverage"):
        master = "DFFHQNx1_ASAP7_75t_R" if fault == "scan_swap" else "SDFHx1_ASAP7_75t_R"
        _, x, y = layout.first_cell()
        layout.add_component("unstitched_flop", master, x, y)
        return "unconnected %s added" % master
    if fault == "scan_chain":
        flops = layout.chain(picks["chain"])
        victim = flops[len(flops) // 2]
        layout.move_connection((victim, "SI"))
        return "SI of %s in chain %d left open" % (victim, picks["chain"])
    if fault == "scan_balance":
        flops = layout.chain(0)
        _, pins, _ = layout.netlist()
        layout.move_connection((flops[0], "SI"), pins[(flops[101], "QN")])
        return "chain 0 skips 100 flops before %s" % flops[0]
    if fault == "scan_chain_ends":
        if "synchronizer" not in picks:
            sys.exit("%s has no synchronizer" % layout.design)
        last = layout.chain(picks["register_chain"])[0]
        nets, pins, _ = layout.netlist()
        stages = [inst for inst, pin in pins if pin == "D" and picks["synchronizer"] in inst]
        layout.move_connection((last, "D"), pins[(stages[0], "D")])
        return "%s, last in chain %d, takes the data of %s" % (last, picks["register_chain"], stages[0])
    if fault == "clock_gate_test":
        gate = re.search(r"^\s*- (\S+) ICG\S+ ", layout.text, re.M).group(1)
        layout.move_connection((gate, "SE"))
        return "SE of %s left open" % gate
    if fault == "outline_ratio":
        layout.text = layout.text.replace("DIEAREA ( %d %d ) ( %d %d )" % layout.die,
                                          "DIEAREA ( %d %d ) ( %d %d )" % (x0, y0, x1, y0 + int(1.1 * (y1 - y0))), 1)
        return "die made 10% taller"
    if fault in ("keepout_placement", "keepout_routing"):
        kind = "PLACEMENT" if fault == "keepout_placement" else "LAYER M3"
        body = "".join(s for s in layout.statements("BLOCKAGES") if not s.strip().startswith("- %s " % kind))
        layout.replace_section("BLOCKAGES", body)
        return "%s blockage removed" % kind
    if fault == "keepout_cells":
        name, _, _ = layout.first_cell()
        layout.set_component(name, x=keepout_x, y=keepout_y)
        return "%s moved into the keep-out" % name
    if fault == "keepout_supply":
        layout.add_supply_stripe("VDD", "M5", 120, (keepout_x, keepout_y - 30 * um), (keepout_x, keepout_y + 30 * um))
        return "VDD stripe on M5 across the keep-out"
    if fault == "slice_count":
        layout.add_component("u_slice_8", "attn_slice", x0, y0, "N")
        return "ninth slice added"
    if fault == "slice_orientation":
        orient = layout.component(picks["slice"]).group(4)
        layout.set_component(picks["slice"], orient=ORIENT_MIRROR_X[orient])
        return "%s mirrored to %s" % (picks["slice"], ORIENT_MIRROR_X[orient])
    if fault == "channel_width":
        x = int(layout.component(picks["moved_slice"]).group(2))
        layout.set_component(picks["moved_slice"], x=x + 3 * um)
        return "%s moved 3 um east" % picks["moved_slice"]
    if fault == "pins_fill_west":
        layout.move_pin(picks["pin"], "east")
        return "%s moved to the east edge" % picks["pin"]
    if fault == "pins_res_east":
        layout.move_pin(picks["result_pin"], "west")
        return "%s moved to the west edge" % picks["result_pin"]
    if fault == "pins_reg_north":
        layout.move_pin(picks["register_pin"], "north", along=(x1 - x0) // 4)
        return "%s moved along the north edge, away from the channel" % picks["register_pin"]
    sys.exit("unknown fault %s" % fault)


def routed_wires(source, target):
    """Strips one net of its wires, lifts another to M9 and, at the top,
    runs a third across the keep-out on M4. Reads the file line by line,
    since a routed top is large."""
    edits = []
    with open(source) as layout, open(target, "w") as out:
        in_nets = False
        net = None
        first_point = None
        keepout = None
        for line in layout:
            if line.startswith("DESIGN "):
                top = line.split()[1] == "yorkton_attn"
            elif line.startswith("DIEAREA"):
                x0, y0, x1, y1 = map(int, re.findall(r"-?\d+", line))
                if top:
                    keepout = ((x1 - x0) // 3, (y1 - y0) // 2)
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if in_nets:
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                    first_point = None
                    signal = False
                if "+ USE SIGNAL" in line:
                    signal = True
                wanted = len(edits) < (3 if keepout else 2)
                routing = re.match(r"\s*\+ ROUTED M\d+ \( (-?\d+) (-?\d+) \)", line)
                if routing and wanted and signal:
                    first_point = tuple(map(int, routing.groups()))
                    if not edits:
                        edits.append("%s stripped of its wires" % net)
                        net = "stripped"
                if net == "stripped":
                    if line.rstrip().endswith(";"):
                        out.write("      ;\n")
                        net = None
                    continue
                if first_point and line.rstrip().endswith(";"):
                    x, y = first_point
                    if len(edits) == 1:
                        extra = "NEW M9 ( %d %d ) ( %d * )" % (x, y, x + 2000)
                        edits.append("%s given an M9 segment" % net)
                    else:
                        kx, ky = keepout
                        extra = "NEW M4 ( %d %d ) ( %d * )" % (kx - 10000, ky, kx + 10000)
                        edits.append("%s given an M4 segment across the keep-out" % net)
                    line = line.rstrip().rstrip(";").rstrip() + "\n      " + extra + " ;\n"
                    first_point = None
            out.write(line)
    if len(edits) < (3 if keepout else 2):
        sys.exit("only %d routed nets found in %s" % (len(edits), source))
    return "; ".join(edits)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: floorplan_faults.py FAULT IN.def OUT.def")
    fault, source, target = sys.argv[1:]

    if fault == "routing_setting":
        shutil.copyfile(source, target)
        with open(target.rsplit(".", 1)[0] + ".tcl", "w") as settings:
            settings.write("set max_routing_layer M9\n")
        note = "the flow's top routing layer set to M9"
    elif fault == "routed_wires":
        note = routed_wires(source, target)
    else:
        with open(source) as handle:
            layout = Layout(handle.read())
        note = placed_fault(fault, layout)
        with open(target, "w") as handle:
            handle.write(layout.text)
    print("%s: %s" % (fault, note))


if __name__ == "__main__":
    main()
