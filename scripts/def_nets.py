"""Net statements of a DEF file as written by the router, for the ECO's splice and comparison."""
import re

STATEMENT_START = re.compile(r"^\s+- (\S+)")


def sections(path):
    """Lines of the file, and (first, last) line indexes of the NETS and SPECIALNETS statements."""
    with open(path) as file:
        lines = file.readlines()
    bounds = {}
    for index, line in enumerate(lines):
        for section in ("NETS", "SPECIALNETS"):
            if line.startswith(f"{section} "):
                bounds[section] = [index + 1, None]
            elif line.startswith(f"END {section}"):
                bounds[section][1] = index
    for section in ("NETS", "SPECIALNETS"):
        if section not in bounds or bounds[section][1] is None:
            raise SystemExit(f"{path}: no complete {section} section")
    return lines, bounds


def statements(lines, first, last):
    """Net name to (first, last) line indexes of its statement, in file order."""
    found = {}
    index = first
    while index < last:
        match = STATEMENT_START.match(lines[index])
        if not match:
            raise SystemExit(f"line {index + 1}: expected a net statement, read {lines[index].strip()[:60]}")
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= last:
                raise SystemExit(f"line {start + 1}: statement of {match.group(1)} has no end")
        found[match.group(1)] = (start, index + 1)
        index += 1
    return found


def split_statement(text):
    """Pins of a net statement, and the rest (attributes and wiring) with white space folded."""
    head, _, rest = text.partition("+")
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return pins, " ".join(rest.split())
