"""Settings of the flow's stages, read from their Tcl files"""

import pathlib
import re

SETTINGS = pathlib.Path(__file__).resolve().parent / "settings"


def read(stage):
    """Return the plain 'set NAME VALUE' lines of a stage's settings as strings."""
    values = {}
    text = (SETTINGS / f"{stage}.tcl").read_text()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\"[^\"]*\"|\S+)\s*$", text, re.M):
        value = match.group(2)
        if value[0] in "{\"":
            value = value[1:-1]
        values[match.group(1)] = " ".join(value.split())
    return values


def number(stage, name):
    return float(read(stage)[name])
