import gzip
import re


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


class Def:
    def __init__(self, path):
        self.components = []
        self.rows = []
        self.units = None
        component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
        in_components = False
        with open_text(path) as text:
            for line in text:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    x, y = int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = int(words[11]), int(words[12])
                    self.rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
                elif line.startswith("COMPONENTS "):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    in_components = False
                elif in_components:
                    match = component.match(line)
                    if match:
                        self.components.append((match.group(1), match.group(2)))
        if self.units is None:
            raise ValueError(f"{path}: no UNITS line")
        if not self.components:
            raise ValueError(f"{path}: no COMPONENTS")

    def core_box(self, site_sizes):
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            if site not in site_sizes:
                raise ValueError(f"site {site} has no size")
            width, height = site_sizes[site]
            if count_x > 1:
                width = step_x / self.units
            if count_y > 1:
                height = step_y / self.units
            x_max = (x + count_x * width * self.units) / self.units
            y_max = (y + count_y * height * self.units) / self.units
            boxes.append((x / self.units, y / self.units, x_max, y_max))
        if not boxes:
            raise ValueError("no ROW statements")
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


def read_site_sizes(paths):
    sizes = {}
    for path in paths:
        site = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and not line[0].isspace():
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sizes[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
    return sizes
