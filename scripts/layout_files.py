import gzip
import os


def open_text(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} is missing")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# class, width, height and signal pin directions of each macro
def read_macros(lef_paths):
    macros = {}
    for path in lef_paths:
        name = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    kind = ""
                    width = height = 0.0
                    pins = {}
                    direction = use = None
                elif name is None:
                    continue
                elif words[0] == "PIN" and pin is None:
                    pin = words[1]
                    direction = use = None
                elif pin is not None and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin is not None and words[0] == "USE":
                    use = words[1]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use in (None, "SIGNAL", "CLOCK"):
                        pins[pin] = direction
                    pin = None
                elif pin is None and words[0] == "CLASS":
                    kind = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and words[0] == "SIZE":
                    width, height = float(words[1]), float(words[3])
                elif pin is None and words[0] == "END" and len(words) > 1 and words[1] == name:
                    macros[name] = (kind, width, height, pins)
                    name = None
    return macros


# buffers and inverters
def is_repeater(macro):
    return macro[3] == {"A": "INPUT", "Y": "OUTPUT"}


# the statements of one DEF section as lists of words
def statements(def_path, section):
    inside = False
    words = []
    with open_text(def_path) as layout:
        for line in layout:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " ") and stripped.endswith(";"):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            for word in stripped.split():
                if word == ";":
                    if words:
                        yield words
                    words = []
                else:
                    words.append(word)
    if not inside:
        raise ValueError(f"{def_path} has no {section} section")
    raise ValueError(f"{def_path} ends inside its {section} section")


def read_components(def_path):
    components = {}
    for words in statements(def_path, "COMPONENTS"):
        if words[0] == "-":
            components[words[1]] = words[2]
    return components


# a port appears as the instance PIN
def read_nets(def_path):
    nets = {}
    for words in statements(def_path, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index + 3 < len(words) + 1 and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = connections
    return nets
