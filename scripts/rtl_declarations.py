"""Register declarations of the RTL by hierarchical path"""

import re
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", re.M)
DECLARATION = r"^\s*(?:(?:input|output)\s+)?(?:logic|reg|bit|\w+_t)\s+(?:signed\s+)?((?:\[[^\]]+\]\s*)*){name}\s*((?:\[[^\]]+\]\s*)*)[;,=)]"


class DeclarationError(Exception):
    pass


class Design:
    def __init__(self, files, top):
        self.modules = {}
        for path in files:
            for match in MODULE.finditer(Path(path).read_text()):
                self.modules[match.group(1)] = match.group(2)
        if top not in self.modules:
            raise DeclarationError(f"no module {top} in the RTL")
        self.top = top

    def module_of(self, scope):
        """The module that holds the register at scope (dotted instance path, generate blocks passed over)."""
        module = self.top
        for part in [part for part in scope.split(".") if part]:
            found = {name: cell for cell, name in INSTANCE.findall(self.modules[module])}.get(part)
            if found is not None:
                if found not in self.modules:
                    raise DeclarationError(f"{scope}: module {found} of {part} is not in the RTL")
                module = found
        return module

    def shape(self, path):
        """Packed and unpacked dimensions of the register at a dotted path, as written."""
        scope, _dot, name = path.rpartition(".")
        module = self.module_of(scope)
        found = re.findall(DECLARATION.format(name=re.escape(name)), self.modules[module], re.M)
        if len({item for item in found}) != 1:
            raise DeclarationError(f"{path}: {len(found)} declarations of {name} in module {module}")
        packed, unpacked = found[0]
        return re.findall(r"\[[^\]]+\]", packed), re.findall(r"\[[^\]]+\]", unpacked)
