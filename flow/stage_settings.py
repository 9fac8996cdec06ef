"""Settings of the flow's stages, read from their Tcl files"""

import os
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent
SETTINGS = pathlib.Path(__file__).resolve().parent / "settings"


def path(stage):
    """A stage's settings file: the block's own (the folder in FLOW_BLOCK_SETTINGS, which make
    sets from BLOCK) where it has one, else the shared one."""
    block = os.environ.get("FLOW_BLOCK_SETTINGS", "")
    if block:
        folder = pathlib.Path(block)
        if not folder.is_absolute():
            folder = ROOT / folder
        if not folder.is_dir():
            raise SystemExit(f"stage_settings: no block settings folder {folder}")
        if (folder / f"{stage}.tcl").is_file():
            return folder / f"{stage}.tcl"
    return SETTINGS / f"{stage}.tcl"


def read(stage):
    """Return the plain 'set NAME VALUE' lines of a stage's settings as strings."""
    values = {}
    text = path(stage).read_text()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\"[^\"]*\"|\S+)\s*$", text, re.M):
        value = match.group(2)
        if value[0] in "{\"":
            value = value[1:-1]
        values[match.group(1)] = " ".join(value.split())
    return values


def number(stage, name):
    return float(read(stage)[name])
