"""DEF nets section"""

import re
from pathlib import Path


class DefNets:
    """A DEF file cut into the text before its NETS section, the section's entries by net name, and
    the text after it, so that entries can be compared and exchanged byte for byte."""

    def __init__(self, path):
        self.path = Path(path)
        self.head = []
        self.entries = {}
        self.order = []
        self.tail = []
        part = self.head
        name = None
        with open(self.path) as handle:
            for line in handle:
                if part is self.head and line.startswith("NETS "):
                    self.count_line = line
                    part = None
                    continue
                if part is None:
                    if line.startswith("END NETS"):
                        part = self.tail
                    elif line.startswith("    - "):
                        name = line.split()[1]
                        if name in self.entries:
                            raise ValueError(f"{self.path}: net {name} is listed twice")
                        self.entries[name] = [line]
                        self.order.append(name)
                        continue
                    elif name is None:
                        raise ValueError(f"{self.path}: text before the first net: {line.strip()}")
                    else:
                        self.entries[name].append(line)
                        continue
                part.append(line)
        if part is not self.tail:
            raise ValueError(f"{self.path}: no complete NETS section")
        declared = int(self.count_line.split()[1])
        if declared != len(self.order):
            raise ValueError(f"{self.path}: NETS {declared} declared, {len(self.order)} listed")

    def text(self, name):
        return "".join(self.entries[name])

    def pins(self, name):
        """The connections of a net, as a sorted list of (instance, pin)."""
        text = self.text(name)
        connections = re.split(r"\+ ", text, maxsplit=1)[0]
        return sorted(re.findall(r"\( (\S+) (\S+) \)", connections))

    def routing(self, name):
        """The routing statements of a net, one string each."""
        text = self.text(name)
        if "+ ROUTED" not in text and "+ FIXED" not in text:
            return []
        body = re.split(r"\+ (?:ROUTED|FIXED) ", text, maxsplit=1)[1]
        body = re.split(r"\n\s*\+ (?!ROUTED|FIXED)", body)[0]
        return [statement.strip().rstrip(";").strip() for statement in re.split(r"\n\s+NEW ", body)]

    def layers(self, name):
        """The layers that a net's routing draws on, vias named by their lower metal."""
        return sorted({statement.split()[0] for statement in self.routing(name)})

    def write(self, path, entries):
        """Write the file with the entries given, in this file's order."""
        with open(path, "w") as handle:
            handle.writelines(self.head)
            handle.write(f"NETS {len(self.order)} ;\n")
            for name in self.order:
                handle.writelines(entries.get(name, self.entries[name]))
            handle.writelines(self.tail)
