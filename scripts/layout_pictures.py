# Pictures of the routed macro: cells by unit, global-route congestion and the clock trees
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
)]
def_file = os.environ["DMM_DEF"]
congestion_file = os.environ["DMM_CONGESTION"]
pictures = os.environ["DMM_PICTURES"]
image_width = int(os.environ.get("DMM_PICTURE_WIDTH", "1200"))


def fail(message):
    print(f"layout_pictures: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# cell sizes and output pins
# Some cells of the library give no pin direction, so outputs are also known by name.
output_names = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
masters = {}
for path in lef_files:
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "block": False, "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                if pin in output_names:
                    masters[name]["outputs"].add(pin)
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                else:
                    masters[name]["outputs"].discard(pin)
            elif words[0] == "END" and words[1:] == [name]:
                name = None
                pin = None

# placed components, the connections of every net, and the wires of the clock nets
component_line = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
components = {}
net_pins = {}
net_use = {}
clock_wiring = {}
die = None
dbu = None
declared = {}
with open(def_file) as source:
    section = None
    statement = []
    for line in source:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS") or line.startswith("NETS"):
                section = line.split()[0].lower()
                declared[section] = int(line.split()[1])
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = component_line.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components[unescape(name)] = (master, int(x), int(y), orient)
            elif line.lstrip().startswith("-"):
                fail(f"component not placed: {line.strip()}")
        else:
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.partition(" + ")[0].split(None, 2)
            name = unescape(words[1])
            net_pins[name] = [(unescape(inst), pin) for inst, pin in connection.findall(words[2] if len(words) > 2 else "")]
            use = re.search(r"\+ USE (\w+)", text)
            net_use[name] = use.group(1) if use else "SIGNAL"
            if net_use[name] == "CLOCK" and "+ ROUTED" in text:
                clock_wiring[name] = text.split("+ ROUTED", 1)[1].split(" + ")[0].rstrip(" ;")
if die is None or dbu is None or not components or not net_pins:
    fail(f"{def_file} has no die, units, components or nets")
if declared != {"components": len(components), "nets": len(net_pins)}:
    fail(f"{def_file} declares {declared}, read {len(components)} components and {len(net_pins)} nets")
for name, (master, x, y, orient) in components.items():
    if master not in masters:
        fail(f"{name} is a {master}, which no LEF defines")

pin_nets = {}
for net, pins in net_pins.items():
    for inst, pin in pins:
        pin_nets[(inst, pin)] = net


def is_output(inst, pin):
    return inst != "PIN" and pin in masters[components[inst][0]]["outputs"]


def cell_box(name):
    master, x, y, orient = components[name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * dbu), y + round(height * dbu))


# Clock nets, by tracing each clock port through buffers, inverters and clock gates
clock_of = {}
for clock in ("clk", "axi_clk"):
    pending = [net for net, pins in net_pins.items() if ("PIN", clock) in pins]
    while pending:
        net = pending.pop()
        if net in clock_of:
            if clock_of[net] != clock:
                fail(f"clock net {net} is reached from both clocks")
            continue
        clock_of[net] = clock
        for inst, pin in net_pins[net]:
            if inst == "PIN" or is_output(inst, pin):
                continue
            master = components[inst][0]
            if re.match(r"(BUF|INV|CKINV|HB)", master) or (master.startswith("ICG") and pin == "CLK"):
                for output in masters[master]["outputs"]:
                    if (inst, output) in pin_nets:
                        pending.append(pin_nets[(inst, output)])
untraced = [net for net, use in net_use.items() if use == "CLOCK" and net not in clock_of]
if untraced:
    fail(f"{len(untraced)} clock nets reach neither clock, first {untraced[0]}")

# Cell classes. Registers, clock gates and ties carry their unit in the name (lane0.x, bank[2].y);
# the logic that synthesis made has flat names.
unit_name = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(?:\[\d+\])?\.")
register_master = re.compile(r"(SDF|DFF|DLL|ICG)")
# Cells of the spare rule whose inputs are all still on a spare tie net. A used spare takes its
# place in the units like any other cell.
spare_name = re.compile(r"spare_\d+_")
spare_tie = re.compile(r"spare_\d+_tie_lo$")
input_pins = defaultdict(list)
for (inst, pin), net in pin_nets.items():
    if inst != "PIN" and not is_output(inst, pin):
        input_pins[inst].append(net)
category = {}
unit = {}
for name, (master, x, y, orient) in components.items():
    match = unit_name.match(name)
    if re.match(r"(FILLER|TAPCELL|DECAP)", master):
        category[name] = "fill and taps"
    elif spare_name.match(name) and all(spare_tie.match(net) for net in input_pins[name]):
        category[name] = "SPARE"
    elif masters[master]["block"]:
        category[name] = "SRAM"
    elif re.match(r"(BUF|INV|CKINV|HB)", master) and any(
            pin_nets.get((name, pin)) in clock_of for pin in ("A", "Y")):
        category[name] = "clock tree"
    elif re.match(r"hold(_delay)?\d+$", name):
        category[name] = "hold buffers"
    elif match:
        category[name] = "unit"
        unit[name] = match.group(1)
    elif register_master.match(master):
        category[name] = "unit"
        unit[name] = "top level"
    else:
        category[name] = "logic"
register_units = sorted({unit[name] for name in unit if register_master.match(components[name][0])})
for name in list(unit):
    if unit[name] not in register_units:
        category[name] = "SRAM"
        del unit[name]

# Logic takes the unit of the cells that it drives, nearest first, and where nothing labelled lies
# ahead of it, that of the cells that drive it.
fanout = defaultdict(list)
fanin = defaultdict(list)
for net, pins in net_pins.items():
    if net in clock_of or net_use[net] not in ("SIGNAL", "SCAN", "RESET"):
        continue
    drivers = [inst for inst, pin in pins if is_output(inst, pin)]
    loads = [inst for inst, pin in pins if inst != "PIN" and not is_output(inst, pin)]
    for driver in drivers:
        fanout[driver].extend(loads)
    for load in loads:
        fanin[load].extend(drivers)
pending = {name for name, kind in category.items() if kind in ("logic", "hold buffers")}
for links in (fanout, fanin):
    while True:
        found = {}
        for name in pending:
            votes = Counter(unit[other] for other in links[name] if other in unit)
            if votes:
                found[name] = min(votes, key=lambda label: (-votes[label], label))
        if not found:
            break
        unit.update(found)
        pending -= found.keys()
logic = [name for name, kind in category.items() if kind == "logic"]
print(f"layout_pictures: {len(components)} cells, {len(register_units)} units, {len(logic)} logic cells, "
      f"{sum(1 for name in logic if name not in unit)} of them without a unit")


# drawing
def hex_color(text):
    return int(text.lstrip("#"), 16)


def tint(color, amount):
    red, green, blue = (color >> 16) & 255, (color >> 8) & 255, color & 255
    return (round(red + (255 - red) * amount) << 16) | (round(green + (255 - green) * amount) << 8) | round(blue + (255 - blue) * amount)


class Picture:
    text_generator = db.TextGenerator.default_generator()

    def __init__(self, title):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.text_layer = self.layer(0x000000)
        self.legend_x = die.right + 6 * dbu
        self.legend_y = die.top - 4 * dbu
        self.text(title, self.legend_x, self.legend_y, 3.4)
        self.legend_y -= 9 * dbu

    def layer(self, fill, frame=None, pattern=0, line=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, pattern, line))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text(self, words, x, y, height):
        region = self.text_generator.text(words.upper(), self.layout.dbu, height / self.text_generator.dheight())
        self.top.shapes(self.text_layer).insert(region.moved(db.Vector(x, y)))

    def legend(self, layers, label):
        size = 3 * dbu
        for index, layer in enumerate(layers):
            x = self.legend_x + index * (size + dbu)
            self.box(layer, db.Box(x, self.legend_y, x + size, self.legend_y + size))
        self.text(label, self.legend_x + len(layers) * (size + dbu) + dbu, self.legend_y + dbu // 4, 2.6)
        self.legend_y -= round(4.6 * dbu)

    def note(self, words):
        self.text(words, self.legend_x, self.legend_y + dbu // 4, 2.2)
        self.legend_y -= round(3.6 * dbu)

    def save(self, file_name):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, pattern, line in self.styles + [(self.text_layer, 0, 0, 0, 1)]:
            info = self.layout.get_info(index)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        margin = 3 * dbu
        box = db.Box(die.left - margin, die.bottom - margin, self.legend_x + 78 * dbu, die.top + margin)
        height = round(image_width * box.height() / box.width())
        path = os.path.join(pictures, file_name)
        view.save_image_with_options(path, image_width, height, 0, 2, 0, box.to_dtype(self.layout.dbu), False)
        print(f"layout_pictures: wrote {path} ({image_width} x {height})")


os.makedirs(pictures, exist_ok=True)
design = os.path.basename(def_file)

# 1: cells by unit
# Neighbouring units get distant hues. A unit that is not named here takes a spare colour.
unit_colors = {"compact": "#1f77b4", "ingest": "#2ca02c", "lane0": "#ff7f0e", "project": "#9467bd",
               "ray_stage": "#8c564b", "regs": "#393b79", "resp": "#bcbd22", "second_lane": "#e377c2",
               "sequencer": "#17becf", "top level": "#e6ab02"}
spare_colors = ["#637939", "#7b4173", "#843c39", "#3182bd"]
picture = Picture(f"Cells by unit, {design}")
fill_layer = picture.layer(0xf2f2f2)
unassigned_layer = picture.layer(0xb0b0b0)
unit_layers = {}
for name in register_units:
    if name not in unit_colors:
        if not spare_colors:
            fail(f"no colour left for the unit {name}")
        unit_colors[name] = spare_colors.pop(0)
    color = hex_color(unit_colors[name])
    unit_layers[name] = (picture.layer(tint(color, 0.55)), picture.layer(color))
sram_layer = picture.layer(0xfff3c4, 0x404040, line=2)
clock_layer = picture.layer(0x000000)
hold_layer = picture.layer(0xe31a1c)
spare_layer = picture.layer(0xff00ff, line=2)
counts = Counter()
for name, kind in category.items():
    if kind == "fill and taps":
        layer = fill_layer
    elif kind == "SRAM":
        layer = sram_layer
        kind = "SRAM" if masters[components[name][0]]["block"] else "SRAM ties"
    elif kind == "clock tree":
        layer = clock_layer
    elif kind == "hold buffers":
        layer = hold_layer
    elif kind == "SPARE":
        layer = spare_layer
    elif name not in unit:
        layer = unassigned_layer
        kind = "no unit"
    else:
        logic, register = unit_layers[unit[name]]
        layer = logic if kind == "logic" else register
        kind = unit[name]
    counts[kind] += 1
    picture.box(layer, cell_box(name))
picture.note("dark: registers and clock gates")
picture.note("light: logic, by the cells it drives")
picture.legend_y -= dbu
for name in register_units:
    picture.legend(unit_layers[name], f"{name} ({counts[name]})")
for label, layer, kind in (("SRAM", sram_layer, "SRAM"), ("clock tree cells", clock_layer, "clock tree"),
                           ("hold buffers", hold_layer, "hold buffers"), ("SPARE", spare_layer, "SPARE"),
                           ("logic, no unit", unassigned_layer, "no unit"),
                           ("fill and taps", fill_layer, "fill and taps")):
    picture.legend([layer], f"{label} ({counts[kind]})")
picture.save("units.png")

# 2: congestion after global routing
cells = []
macros = []
source_name = os.path.basename(congestion_file)
with open(congestion_file) as source:
    for line in source:
        words = line.split()
        if words[0] == "gcell":
            x0, y0, x1, y1, horizontal_usage, horizontal_capacity, vertical_usage, vertical_capacity = map(float, words[1:])
            score = 0.0
            for usage, capacity in ((horizontal_usage, horizontal_capacity), (vertical_usage, vertical_capacity)):
                if capacity > 0:
                    score = max(score, usage / capacity)
                elif usage > 0:
                    score = float("inf")
            cells.append((db.DBox(x0, y0, x1, y1), score))
        elif words[0] == "macro":
            macros.append((unescape(words[1]), db.DBox(*map(float, words[2:6]))))
        elif words[0] == "database":
            source_name = words[1]
if not cells:
    fail(f"{congestion_file} has no GCells")
# viridis, in ten steps from 0 to 100%, then overflow
ramp = ["#440154", "#482878", "#3e4989", "#31688e", "#26828e", "#1f9e89", "#35b779", "#6ece58", "#b5de2b", "#fde725"]
picture = Picture(f"Routing usage, {source_name}")
bins = [picture.layer(hex_color(color)) for color in ramp] + [picture.layer(0xff0000)]
# The router counts blocked tracks as used, so an SRAM (blocked on M2 to M4) reads as full. Its
# outline is hatched over the map.
outline_layer = picture.layer(0x202020, 0xffffff, pattern=5, line=2)
die_layer = picture.layer(0x000000, 0x000000, pattern=1, line=1)
# The counts leave out GCells under an SRAM.
histogram = Counter()
for box, score in cells:
    index = 10 if score > 1.0 else min(int(score * 10), 9)
    if not any(macro.contains(box.center()) for name, macro in macros):
        histogram[index] += 1
    picture.box(bins[index], box.to_itype(picture.layout.dbu))
for name, box in macros:
    picture.box(outline_layer, box.to_itype(picture.layout.dbu))
picture.box(die_layer, die)
picture.note("used tracks of each GCell, in its")
picture.note("busier direction, in percent")
picture.note("power straps and blockages count")
picture.note("as used tracks. GCells outside")
picture.note("the SRAMs are counted")
picture.legend_y -= dbu
for index in range(10, -1, -1):
    label = "over 100%" if index == 10 else f"{index * 10}-{index * 10 + 10}%"
    picture.legend([bins[index]], f"{label} ({histogram[index]} GCells)" if index == 10 else f"{label} ({histogram[index]})")
picture.legend([outline_layer], "SRAM, blocked on M1 to M4")
picture.save("congestion.png")
print(f"layout_pictures: {sum(histogram.values())} GCells outside the SRAMs, {histogram[9] + histogram[10]} at 90% "
      f"or more, {histogram[10]} over 100%")


# 3: clock trees
def wire_boxes(wiring, half_width):
    boxes = []
    for statement in wiring.split(" NEW "):
        words = statement.split()
        previous = None
        index = 1
        keyword = None
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                index = end + 1
                if keyword == "RECT":
                    keyword = None
                    continue
                x = previous[0] if values[0] == "*" and previous else int(values[0])
                y = previous[1] if values[1] == "*" and previous else int(values[1])
                if previous is not None and keyword != "VIRTUAL":
                    left, right = sorted((previous[0], x))
                    bottom, top = sorted((previous[1], y))
                    boxes.append(db.Box(left - half_width, bottom - half_width, right + half_width, top + half_width))
                previous = (x, y)
                keyword = None
            else:
                keyword = word
                index += 1
    return boxes


# A leaf net reaches registers, SRAMs or other sinks; the rest of the tree drives only buffers,
# inverters and clock gates.
def is_leaf(net):
    for inst, pin in net_pins[net]:
        if inst == "PIN" or is_output(inst, pin):
            continue
        master = components[inst][0]
        if not (re.match(r"(BUF|INV|CKINV|HB)", master) or (master.startswith("ICG") and pin == "CLK")):
            return True
    return False


picture = Picture(f"Clock trees, {design}")
faint_layer = picture.layer(0xebebeb)
sram_outline = picture.layer(0xf7f7f7, 0x9a9a9a)
leaf_layers = {"clk": picture.layer(0x9ecae1), "axi_clk": picture.layer(0xfdae6b)}
trunk_layers = {"clk": picture.layer(0x2171b5), "axi_clk": picture.layer(0xd94801)}
buffer_layers = {"clk": picture.layer(0x08306b), "axi_clk": picture.layer(0x7f2704)}
gate_layer = picture.layer(0x00a651, 0x00441b)
die_layer = picture.layer(0x000000, 0x707070, pattern=1, line=1)
for name, kind in category.items():
    if kind == "SRAM" and masters[components[name][0]]["block"]:
        picture.box(sram_outline, cell_box(name))
    elif kind not in ("fill and taps", "SRAM"):
        picture.box(faint_layer, cell_box(name))
segments = Counter()
for net, wiring in clock_wiring.items():
    clock = clock_of[net]
    leaf = is_leaf(net)
    layer = leaf_layers[clock] if leaf else trunk_layers[clock]
    for box in wire_boxes(wiring, round((0.12 if leaf else 0.3) * dbu)):
        picture.box(layer, box)
        segments[(clock, leaf)] += 1
markers = Counter()
marker = round(0.55 * dbu)
for name, (master, x, y, orient) in components.items():
    outputs = [pin_nets.get((name, pin)) for pin in masters[master]["outputs"]]
    clocks = {clock_of[net] for net in outputs if net in clock_of}
    if not clocks:
        continue
    clock = clocks.pop()
    if master.startswith("ICG"):
        layer = gate_layer
        markers["clock gates"] += 1
    else:
        layer = buffer_layers[clock]
        markers[clock] += 1
    center = cell_box(name).center()
    picture.box(layer, db.Box(center.x - marker, center.y - marker, center.x + marker, center.y + marker))
picture.box(die_layer, die)
for clock in ("clk", "axi_clk"):
    if not segments[(clock, True)] or not segments[(clock, False)]:
        fail(f"{def_file} has no routed {clock} tree: {dict(segments)}")
    picture.legend([trunk_layers[clock]], f"{clock} tree wires")
    picture.legend([leaf_layers[clock]], f"{clock} leaf wires")
    picture.legend([buffer_layers[clock]], f"{clock} buffers ({markers[clock]})")
picture.legend([gate_layer], f"clock gates ({markers['clock gates']})")
picture.legend([sram_outline], "SRAM")
picture.legend([faint_layer], "other cells")
picture.save("clock_tree.png")
