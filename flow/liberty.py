"""Liberty reading for the flow's rule tables"""

import re


def cells(path):
    """Return {cell: {"area": float, "pins": {name: direction}}} for every cell of a Liberty file."""
    text = open(path).read()
    found = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        body = block(text, match.end() - 1)
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", block(body, pin.end() - 1))
            pins[pin.group(1)] = direction.group(1) if direction else "internal"
        found[match.group(1)] = {"area": float(area.group(1)) if area else 0.0, "pins": pins}
    return found


def block(text, start):
    """Return the text of the brace group that opens at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    return text[start + 1:]


def signal_pins(cell):
    """Count the input and output pins of a cell, supplies aside."""
    return sum(1 for direction in cell["pins"].values() if direction in ("input", "output", "inout"))
