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
            if len(stack) == 1:
                raise ValueError(f"{path}: a closing brace near token {position} closes no group")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""

        # Simple attribute: name : value, where some libraries leave out the semicolon
        if following == ":":
            if position + 2 >= len(tokens):
                raise ValueError(f"{path}: attribute {token} has no value")
            stack[-1].attributes[token] = tokens[position + 2]
            position += 3
            continue

        # Complex attribute or group: name ( arguments ) followed by ; or {
        if following != "(":
            raise ValueError(f"{path}: unexpected '{token}' near token {position}")
        arguments = []
        position += 2
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position])
            position += 1
        if position == len(tokens):
            raise ValueError(f"{path}: the arguments of {token} are not closed")
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            group = Group(token, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes.setdefault(token, arguments)
    if len(stack) > 1:
        raise ValueError(f"{path}: the file ends inside {stack[-1].kind} {stack[-1].name}, so it is cut short")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(values, where):
    """Numbers of a Liberty index or values attribute, row by row."""
    rows = []
    for row in values:
        try:
            rows.append([float(value) for value in row.replace(",", " ").split()])
        except ValueError:
            raise ValueError(f"{where}: '{row}' is not a list of numbers") from None
    return rows


class Table:
    """A lookup table with its axes named by variable."""

    def __init__(self, group, templates, where):
        self.where = where
        if group.get("values") is None:
            raise ValueError(f"{where} has no values")
        self.values = numbers(group.get("values"), where)
        self.variables = []
        self.indices = []
        if group.name == "scalar":
            if len(self.values) != 1 or len(self.values[0]) != 1:
                raise ValueError(f"{where} is scalar but holds more than one value")
            return

        # Take the axes from the template, and the indices from the table where it has its own
        template = templates.get(group.name)
        if template is None:
            raise ValueError(f"{where} names the template {group.name}, which the library does not define")
        for axis in (1, 2):
            variable = template.get(f"variable_{axis}")
            index = group.get(f"index_{axis}") or template.get(f"index_{axis}")
            if variable is None:
                break
            if not index:
                raise ValueError(f"{where} has no index for {variable}")
            self.variables.append(variable)
            self.indices.append(numbers(index, where)[0])
        if not self.variables:
            raise ValueError(f"{where}: template {group.name} names no variable")

        # Check that the values fill the indices
        if len(self.indices) == 1:
            shape = [len(row) for row in self.values]
            if shape != [len(self.indices[0])] and shape != [1] * len(self.indices[0]):
                raise ValueError(f"{where} has values of shape {shape} for an index of {len(self.indices[0])}")
        elif len(self.values) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in self.values):
            raise ValueError(f"{where} has {len(self.values)} rows of values for indices of "
                             f"{len(self.indices[0])} by {len(self.indices[1])}")

    def at(self, **point):
        """Interpolate, and extrapolate linearly past the table's edges as timers do."""
        if not self.indices:
            return self.values[0][0]
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise ValueError(f"{self.where} is indexed by {missing[0]}, which the check does not give")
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
        self.library = library.name
        self.name = name
        self.group = cells[0]
        self.templates = {group.name: group for group in library.find("lu_table_template")}
        self.pins = {}
        for pin in self.group.find("pin"):
            self.pins[pin.name] = pin
        for bus in self.group.find("bus"):
            for pin in bus.find("pin"):
                self.pins[pin.name] = pin
                pin.attributes.setdefault("direction", bus.get("direction"))

    def pin(self, name):
        if name not in self.pins:
            raise ValueError(f"library {self.library}: cell {self.name} has no pin {name}")
        return self.pins[name]

    def direction(self, pin):
        direction = self.pin(pin).get("direction")
        if direction is None:
            raise ValueError(f"library {self.library}: pin {pin} of {self.name} has no direction")
        return direction

    def capacitance(self, pin):
        value = self.pin(pin).get("capacitance")
        if value is None:
            raise ValueError(f"library {self.library}: pin {pin} of {self.name} has no capacitance")
        try:
            return float(value)
        except ValueError:
            raise ValueError(f"library {self.library}: pin {pin} of {self.name} has capacitance '{value}'") from None

    def arcs(self, pin, kind, related=None):
        """Timing groups of a pin by timing type, and by related pin where one is named."""
        found = []
        for timing in self.pin(pin).find("timing"):
            if timing.get("timing_type", "combinational") != kind:
                continue
            if related is not None and timing.get("related_pin") != related:
                continue
            found.append(timing)
        return found

    def table(self, pin, timing, kind):
        groups = timing.find(kind)
        if not groups:
            return None
        where = f"library {self.library}: {kind} of pin {pin} from {timing.get('related_pin')}"
        return Table(groups[0], self.templates, where)


def time_unit_ps(library):
    """Picoseconds in the library's time unit."""
    unit = library.get("time_unit")
    if unit is None:
        raise ValueError(f"library {library.name} states no time unit")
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
