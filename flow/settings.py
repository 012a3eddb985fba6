import re
from pathlib import Path


def read_settings(paths):
    """Variables of one or more make includes, as strings; a later file's value wins."""
    if isinstance(paths, (str, Path)):
        paths = [paths]
    settings = {}
    for line in (line for path in paths for line in Path(path).read_text().splitlines()):
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def lef_sizes(paths):
    """Width and height of each MACRO of the LEF files, in um."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_cells(path, top):
    """Instances of the top module of a flat netlist, as (master, name) pairs."""
    text = Path(path).read_text()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.MULTILINE)
    if not start:
        raise SystemExit(f"netlist: no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    cells = []
    for match in re.finditer(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.MULTILINE):
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        cells.append((master, name))
    return cells
