"""Read what the spare check and finder need from a final DEF and the cells' LEF."""
import re
from collections import defaultdict

SPARE = re.compile(r"spare_(\d+)_(k\d+|hold\d+)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lef(path):
    """Size in microns and signal pin directions of every macro."""
    sizes = {}
    pins = defaultdict(dict)
    macro = pin = None
    use = direction = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin, use, direction = words[1], "SIGNAL", None
        elif words[0] == "DIRECTION" and pin:
            direction = words[1]
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                pins[macro][pin] = direction
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    return sizes, pins


def read_def(path):
    """Units, components {name: (master, x, y, orient, status)} and nets {name: [(inst, pin)]}."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    components = {}
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        found = PLACEMENT.search(statement)
        if not found:
            components[words[1]] = (words[2], None, None, None, "UNPLACED")
            continue
        status, x, y, orient = found.groups()
        components[words[1]] = (words[2], int(x), int(y), orient, status)
    start = text.index("\nNETS")
    end = text.index("\nEND NETS")
    nets = {}
    for statement in re.split(r"\n\s*- ", text[start:end])[1:]:
        head = statement.split("+", 1)[0].split(";", 1)[0]
        name, _, rest = head.partition(" ")
        nets[name.strip()] = CONNECTION.findall(rest)
    return units, components, nets


def plain(name):
    return name.replace("\\", "")


def centre(component, sizes, units):
    master, x, y, orient, _ = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def is_logic(master):
    return not (master.startswith("RM_") or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap")
                or master == "sg13g2_antennanp")
