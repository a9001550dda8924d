"""Read the parts of a DEF file that the floorplan scripts need."""

import re


class Def:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.rows = []
        self.declared = {}
        self.unparsed = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path, nets=False):
    design = Def()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design.units = int(text.split()[3])
                elif text.startswith("ROW "):
                    words = text.split()
                    design.rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                        "count": int(words[7]), "step": int(words[11])})
                elif text.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif text.startswith(("COMPONENTS", "PINS", "BLOCKAGES")) or (
                    nets and text.startswith("NETS ")
                ):
                    words = text.split()
                    section = words[0]
                    design.declared[section] = int(words[1])
                continue
            if text.startswith("END " + section):
                if statement.strip():
                    design.unparsed.append((section, statement.strip()))
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            if section == "COMPONENTS":
                _component(design, statement)
            elif section == "PINS":
                _pin(design, statement)
            elif section == "NETS":
                _net(design, statement)
            elif section == "BLOCKAGES":
                _blockage(design, statement)
            statement = ""
    if design.die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return design


def _component(design, statement):
    words = statement.split()
    name, master = unescape(words[1]), words[2]
    entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
    match = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
    if match:
        entry["status"] = match.group(1)
        entry["x"], entry["y"] = int(match.group(2)), int(match.group(3))
        entry["orient"] = match.group(4)
    design.components[name] = entry


def _pin(design, statement):
    words = statement.split()
    name = unescape(words[1])
    entry = {"net": None, "direction": None, "use": None, "layers": [], "x": None, "y": None}
    match = re.search(r"\+ NET (\S+)", statement)
    if match:
        entry["net"] = unescape(match.group(1))
    match = re.search(r"\+ DIRECTION (\S+)", statement)
    if match:
        entry["direction"] = match.group(1)
    match = re.search(r"\+ USE (\S+)", statement)
    if match:
        entry["use"] = match.group(1)
    entry["layers"] = re.findall(r"\+ LAYER (\S+)", statement)
    match = re.search(r"\+ (?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if match:
        entry["x"], entry["y"] = int(match.group(1)), int(match.group(2))
    design.pins[name] = entry


TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def _net(design, statement):
    words = statement.split()
    name = unescape(words[1])
    body = statement.split("+")[0]
    terms = [(unescape(inst), pin) for inst, pin in TERM.findall(body)]
    design.nets[name] = terms

    # Record a statement that holds more than its name and connections
    if words[0] != "-" or TERM.sub("", body).split()[2:]:
        design.unparsed.append(("NETS", statement.strip()))


def _blockage(design, statement):
    if "PLACEMENT" not in statement:
        return
    numbers = [int(n) for n in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)[0]]
    design.blockages.append({"soft": "+ SOFT" in statement, "box": tuple(numbers)})


def read_lefs(paths):
    """Sizes, classes and pin directions of the cells, and the routing layers in order."""
    masters = {}
    layers = []
    sites = {}
    for path in paths:
        with open(path) as handle:
            master = pin = layer = site = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and master is None and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "LAYER" and master is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                    layers.append(layer)
                elif words[0] == "MACRO":
                    master = {"width": 0.0, "height": 0.0, "class": "", "subclass": "", "pins": {}}
                    masters[words[1]] = master
                elif master is not None and words[0] == "CLASS" and not master["class"] and pin is None:
                    master["class"] = words[1]
                    master["subclass"] = words[2] if len(words) > 2 and words[2] != ";" else ""
                elif master is not None and words[0] == "SIZE":
                    master["width"], master["height"] = float(words[1]), float(words[3])
                elif master is not None and words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif master is not None and pin and words[0] == "DIRECTION":
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and pin and words[1] == pin:
                    pin = None
    return masters, layers, sites


def read_settings(path):
    """Read the plain 'set name value' lines of a Tcl settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{"):
                settings[match.group(1)] = value[1:-1].split()
                continue
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings
