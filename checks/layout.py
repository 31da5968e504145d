"""Components, rows and outline of a DEF, and cell sizes from LEF."""

import re


class LayoutError(Exception):
    pass


def read_lef_sizes(paths):
    """Size and class of every macro in the LEF files: {name: (width, height, class)}."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    sizes[macro] = [0.0, 0.0, ""]
                elif macro and words[0] == "CLASS" and not sizes[macro][2]:
                    sizes[macro][2] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[0] == "SIZE":
                    sizes[macro][:2] = float(words[1]), float(words[3])
                elif macro and words[0] == "PIN":
                    sizes[macro][2] = sizes[macro][2] or "unknown"
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise LayoutError(f"no macro sizes in {' '.join(paths)}")
    return {name: tuple(size) for name, size in sizes.items()}


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []          # (x, y, site count, step x) in um
        self.components = []    # (name, master, status, x, y, orient) in um
        self.read()

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise LayoutError(f"{self.path}: no UNITS or DIEAREA")
        self.units = int(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                                 text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, count, step / self.units))
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise LayoutError(f"{self.path}: no COMPONENTS section")
        entry = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
        place = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
        for match in entry.finditer(section.group(2)):
            name, master, rest = match.groups()
            located = place.search(rest)
            if located:
                status, x, y, orient = located.groups()
                self.components.append((name, master, status, int(x) / self.units, int(y) / self.units, orient))
            else:
                self.components.append((name, master, "UNPLACED", None, None, None))
        if len(self.components) != int(section.group(1)):
            raise LayoutError(f"{self.path}: {len(self.components)} components read, {section.group(1)} declared")

    def core(self):
        """The rows' bounding box, as OpenROAD takes the core."""
        if not self.rows:
            raise LayoutError(f"{self.path}: no rows")
        low_x = min(row[0] for row in self.rows)
        low_y = min(row[1] for row in self.rows)
        high_x = max(row[0] + row[2] * row[3] for row in self.rows)
        heights = sorted({row[1] for row in self.rows})
        row_height = min(upper - lower for lower, upper in zip(heights, heights[1:])) if len(heights) > 1 else 0.27
        high_y = heights[-1] + row_height
        return low_x, low_y, high_x, high_y


def box(component, sizes):
    """Placed outline of a component, with the LEF size turned by its orientation."""
    name, master, status, x, y, orient = component
    if master not in sizes:
        raise LayoutError(f"no LEF size for {master} ({name})")
    width, height, _ = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height
