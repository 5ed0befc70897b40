# ==========================================================================
# netlist.py
# Reader of flat gate-level Verilog netlists
# ==========================================================================

import re

COMMENTS  = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
NAME      = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE    = re.compile(rf"module\s+({NAME})\s*\(", re.S)
DECLARE   = re.compile(r"(input|output|inout|wire)\b\s*(\[[^\]]*\])?\s*(.*)", re.S)
ASSIGN    = re.compile(r"assign\s+(.+?)\s*=\s*(.+)", re.S)
INSTANCE  = re.compile(rf"([A-Za-z_][\w$]*)\s+({NAME})\s*\((.*)\)", re.S)
PIN_START = re.compile(r"(?:^|[\s,])\.[A-Za-z_]\w*\s*\(")
PIN       = re.compile(rf"\.([A-Za-z_]\w*)\s*\(\s*({NAME}(?:\s*\[\d+\])?|[^()]*?)\s*\)")


class NetlistError(Exception):
    pass


def plain(name):
    """A name without the escape and its closing blank."""
    return name[1:].strip() if name.startswith("\\") else name.strip()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs, self.outputs = set(), set()
        self.instances = []
        self.assigns = {}
        with open(path) as source:
            text = COMMENTS.sub(" ", source.read())
        text = re.sub(r"\bendmodule\b", ";", text)

        modules = 0
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if MODULE.match(statement):
                modules += 1
                self.top = plain(MODULE.match(statement).group(1))
                continue
            declaration = DECLARE.fullmatch(statement)
            if declaration:
                kind, width, names = declaration.groups()
                for name in names.split(","):
                    self.declare(kind, width, plain(name))
                continue
            assign = ASSIGN.fullmatch(statement)
            if assign:
                self.assigns[plain(assign.group(1))] = plain(assign.group(2))
                continue
            instance = INSTANCE.fullmatch(statement)
            if instance:
                cell, name, body = instance.groups()
                pins = {pin: plain(net) for pin, net in PIN.findall(body)}
                if len(pins) != len(PIN_START.findall(body)):
                    raise NetlistError(f"{path}: cannot read the pins of {plain(name)}")
                self.instances.append((cell, plain(name), pins))
                continue
            raise NetlistError(f"{path}: cannot read '{statement[:80]}'")
        if modules != 1:
            raise NetlistError(f"{path}: {modules} modules, a flat netlist has one")

    def declare(self, kind, width, name):
        bits = [name]
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        if kind == "input":
            self.inputs.update(bits)
        elif kind == "output":
            self.outputs.update(bits)
