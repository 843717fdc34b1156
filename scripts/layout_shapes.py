"""Die, cell boxes and macro boxes of a DEF, with cell sizes from LEF, for the KLayout pictures."""
import re

SWAPPED = ("E", "W", "FE", "FW")


def read_lef(paths):
    """Macro name to (width, height, is_block)."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2), re.M)
            if size:
                block = bool(re.search(r"^\s*CLASS\s+BLOCK\b", match.group(2), re.M))
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def read_def(path, sizes):
    """Die box and a list of (name, master, box, is_block), boxes as (x0, y0, x1, y1) in um."""
    text = open(path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
    die = tuple(int(value) / scale for value in corners)
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            section, re.M):
        if master not in sizes:
            raise ValueError(f"{master} is in none of the LEF files")
        width, height, block = sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        placed.append((name.replace("\\", ""), master, (x0, y0, x0 + width, y0 + height), block))
    return die, placed
