# ----------------------------------------------------------------------------
# layout_reader.py  DEF outline, supply shapes and macro placement
# ----------------------------------------------------------------------------
import dataclasses
import re

ORIENTATIONS = {"N", "S", "FN", "FS", "W", "E", "FW", "FE"}


class LayoutError(ValueError):
    pass


@dataclasses.dataclass(frozen=True)
class Wire:
    net: str
    layer: str
    width: float
    start: tuple
    end: tuple

    def box(self):
        half = self.width / 2
        return (min(self.start[0], self.end[0]) - half, min(self.start[1], self.end[1]) - half,
                max(self.start[0], self.end[0]) + half, max(self.start[1], self.end[1]) + half)


@dataclasses.dataclass(frozen=True)
class Via:
    net: str
    layer: str
    name: str
    point: tuple


@dataclasses.dataclass(frozen=True)
class Component:
    name: str
    master: str
    point: tuple
    orientation: str


@dataclasses.dataclass
class Layout:
    units: int
    outline: list
    wires: list
    vias: list
    components: dict

    def bounds(self):
        return polygon_bounds(self.outline)


# ============================================================================
# Outline geometry
# ============================================================================
def inside_polygon(point, polygon):
    """Even-odd test; a point on an edge counts as inside."""
    x, y = point
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if x1 == x2 == x and min(y1, y2) <= y <= max(y1, y2):
            return True
        if y1 == y2 == y and min(x1, x2) <= x <= max(x1, x2):
            return True
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y):
            if x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
                crossings += 1
    return crossings % 2 == 1


def polygon_bounds(polygon):
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    return min(xs), min(ys), max(xs), max(ys)


def box_inside_polygon(box, polygon):
    """True when the whole box lies in a rectilinear polygon."""
    left, bottom, right, top = box
    corners = [(left, bottom), (right, bottom), (right, top), (left, top)]
    if not all(inside_polygon(corner, polygon) for corner in corners):
        return False
    # A notch can cut into a box whose corners are all inside
    for x, y in polygon:
        if left < x < right and bottom < y < top:
            return False
    return True


def outline_from_rectangle(box):
    left, bottom, right, top = box
    return [(left, bottom), (right, bottom), (right, top), (left, top)]


# ============================================================================
# DEF reading
# ============================================================================
def _points(text, units):
    points = []
    previous = None
    for group in re.findall(r"\(([^)]*)\)", text):
        fields = group.split()
        if len(fields) < 2:
            raise LayoutError(f"cannot read point '({group})'")
        values = []
        for index, field in enumerate(fields[:2]):
            if field == "*":
                if previous is None:
                    raise LayoutError(f"point '({group})' repeats a missing point")
                values.append(previous[index])
            else:
                values.append(int(field))
        previous = tuple(values)
        points.append((values[0] / units, values[1] / units))
    return points


def _statements(lines):
    """Join the lines of a DEF section into statements ending in ';'."""
    statement = []
    for line in lines:
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []
    if statement and " ".join(statement).strip():
        raise LayoutError("section ends inside a statement")


def _special_routes(statement, units):
    match = re.match(r"-\s+(\S+)", statement)
    if not match:
        raise LayoutError(f"cannot read special net '{statement[:60]}'")
    net = match.group(1)
    wires, vias = [], []
    for segment in re.split(r"\+\s*ROUTED|\bNEW\b|\+\s*FIXED|\+\s*COVER", statement)[1:]:
        segment = re.split(r"\+\s*USE\b|\+\s*SOURCE\b|\+\s*WEIGHT\b|;", segment)[0]
        match = re.match(r"\s*(\S+)\s+(\d+)\s*(.*)$", segment)
        if not match:
            continue
        layer, width, rest = match.group(1), int(match.group(2)) / units, match.group(3)
        if re.search(r"\b(RECT|POLYGON|VIRTUAL)\b", rest):
            raise LayoutError(f"route form not handled in {net}: '{segment.strip()[:60]}'")
        rest = re.sub(r"\+\s*SHAPE\s+\S+", "", rest)
        rest = re.sub(r"\+\s*MASK\s+\S+", "", rest)
        points = _points(rest, units)
        via_name = re.sub(r"\([^)]*\)", " ", rest).split()
        if len(points) == 1 and via_name:
            vias.append(Via(net, layer, via_name[0], points[0]))
        elif len(points) >= 2:
            for start, end in zip(points, points[1:]):
                wires.append(Wire(net, layer, width, start, end))
            if via_name:
                vias.append(Via(net, layer, via_name[0], points[-1]))
        else:
            raise LayoutError(f"cannot read route '{segment.strip()[:60]}' of {net}")
    return wires, vias


def read_def(path, nets=("VDD", "VSS")):
    """Outline, special wires and vias of the given nets, and components."""
    units = None
    outline = None
    wires, vias, components = [], [], {}
    section = None
    body = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    if units is None:
                        raise LayoutError(f"{path}: DIEAREA before UNITS")
                    outline = _points(stripped, units)
                    if len(outline) == 2:
                        (left, bottom), (right, top) = outline
                        outline = outline_from_rectangle((left, bottom, right, top))
                elif re.match(r"(SPECIALNETS|COMPONENTS)\s+\d+", stripped):
                    section = stripped.split()[0]
                    body = []
                continue
            if stripped.startswith(f"END {section}"):
                for statement in _statements(body):
                    if section == "SPECIALNETS":
                        name = statement.split()[1] if len(statement.split()) > 1 else ""
                        if name in nets:
                            found_wires, found_vias = _special_routes(statement, units)
                            wires += found_wires
                            vias += found_vias
                    else:
                        component = _component(statement, units)
                        if component:
                            components[component.name] = component
                section = None
                continue
            body.append(line)
    if units is None or outline is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if section is not None:
        raise LayoutError(f"{path}: {section} has no END")
    return Layout(units, outline, wires, vias, components)


def _component(statement, units):
    match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
    if not match:
        raise LayoutError(f"cannot read component '{statement[:60]}'")
    placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
    if not placed:
        return None
    orientation = placed.group(3)
    if orientation not in ORIENTATIONS:
        raise LayoutError(f"component {match.group(1)} has orientation {orientation}")
    name = match.group(1).replace("\\", "")
    point = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    return Component(name, match.group(2), point, orientation)


# ============================================================================
# Macro placement
# ============================================================================
def to_local(component, size, point):
    """Top-level point into the macro's own coordinates."""
    width, height = size
    x = point[0] - component.point[0]
    y = point[1] - component.point[1]
    if component.orientation == "N":
        return (x, y)
    if component.orientation == "S":
        return (width - x, height - y)
    if component.orientation == "FN":
        return (width - x, y)
    if component.orientation == "FS":
        return (x, height - y)
    raise LayoutError(f"{component.name}: orientation {component.orientation} is not handled")


def placed_box(component, size):
    width, height = size
    if component.orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component.point
    return (x, y, x + width, y + height)


def read_macro_size(lef_path, master):
    pattern = re.compile(rf"^\s*MACRO\s+{re.escape(master)}\s*$")
    with open(lef_path) as stream:
        inside = False
        for line in stream:
            if pattern.match(line):
                inside = True
            elif inside:
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match:
                    return float(match.group(1)), float(match.group(2))
                if re.match(rf"\s*END\s+{re.escape(master)}\s*$", line):
                    break
    raise LayoutError(f"{lef_path}: no SIZE for MACRO {master}")
