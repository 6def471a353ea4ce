"""Liberty reader for the model checks."""

import bisect
import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    """One Liberty group: its kind, arguments, attributes and subgroups."""

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]

    def get(self, attribute, default=None):
        return self.attributes.get(attribute, default)


def read(path):
    """Parse a Liberty file, plain or gzipped, into its library group."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = [token[1:-1] if token.startswith('"') else token for token in TOKEN.findall(text)]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""

        # Simple attribute: name : value, where some libraries leave out the semicolon
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2]
            position += 3
            continue

        # Complex attribute or group: name ( arguments ) followed by ; or {
        if following != "(":
            raise ValueError(f"{path}: unexpected '{token}' near token {position}")
        arguments = []
        position += 2
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position])
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            group = Group(token, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes.setdefault(token, arguments)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(values):
    """Numbers of a Liberty index or values attribute, row by row."""
    rows = []
    for row in values:
        rows.append([float(value) for value in row.replace(",", " ").split()])
    return rows


class Table:
    """A lookup table with its axes named by variable."""

    def __init__(self, group, templates):
        template = templates.get(group.name, Group("template", []))
        self.variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
        self.indices = []
        for axis in (1, 2):
            index = group.get(f"index_{axis}") or template.get(f"index_{axis}")
            if index:
                self.indices.append(numbers(index)[0])
        self.values = numbers(group.get("values"))
        if group.name == "scalar":
            self.variables = []

    def at(self, **point):
        """Interpolate, and extrapolate linearly past the table's edges as timers do."""
        if not self.indices:
            return self.values[0][0]
        first = point[self.variables[0]]
        if len(self.indices) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indices[0], row, first)
        second = point[self.variables[1]]
        column = [interpolate(self.indices[1], row, second) for row in self.values]
        return interpolate(self.indices[0], column, first)


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    lower = upper - 1
    fraction = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


class Cell:
    """A cell's pins, each with its direction, capacitance and timing groups."""

    def __init__(self, library, name):
        cells = library.find("cell", name)
        if not cells:
            raise ValueError(f"library {library.name} has no cell {name}")
        self.group = cells[0]
        self.templates = {group.name: group for group in library.find("lu_table_template")}
        self.pins = {}
        for pin in self.group.find("pin"):
            self.pins[pin.name] = pin
        for bus in self.group.find("bus"):
            for pin in bus.find("pin"):
                self.pins[pin.name] = pin
                pin.attributes.setdefault("direction", bus.get("direction"))

    def direction(self, pin):
        return self.pins[pin].get("direction")

    def capacitance(self, pin):
        return float(self.pins[pin].get("capacitance", "0"))

    def arcs(self, pin, kind, related=None):
        """Timing groups of a pin by timing type, and by related pin where one is named."""
        found = []
        for timing in self.pins[pin].find("timing"):
            if timing.get("timing_type", "combinational") != kind:
                continue
            if related is not None and timing.get("related_pin") != related:
                continue
            found.append(timing)
        return found

    def table(self, timing, kind):
        groups = timing.find(kind)
        return Table(groups[0], self.templates) if groups else None


def time_unit_ps(library):
    """Picoseconds in the library's time unit."""
    unit = library.get("time_unit", "1ns")
    found = re.fullmatch(r"(\d+(?:\.\d+)?)(ps|ns)", unit)
    if not found:
        raise ValueError(f"library {library.name}: time unit '{unit}' not read")
    return float(found.group(1)) * (1.0 if found.group(2) == "ps" else 1000.0)


def load_unit_ff(library):
    """Femtofarads in the library's capacitance unit."""
    unit = library.get("capacitive_load_unit")
    if not unit or len(unit) != 2:
        raise ValueError(f"library {library.name}: capacitive load unit not read")
    scale = {"ff": 1.0, "pf": 1000.0}.get(unit[1].lower())
    if scale is None:
        raise ValueError(f"library {library.name}: capacitive load unit '{unit[1]}' not read")
    return float(unit[0]) * scale
