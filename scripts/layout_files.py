"""Readers for the flow's netlists, DEF and LEF files, shared by the project's checks."""

import gzip
import re

WORD = re.compile(r"\S+")
VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "logic", "supply0", "supply1",
    "tri", "parameter", "localparam", "specify", "endspecify", "primitive", "endprimitive", "always", "initial",
    "begin", "end", "function", "endfunction", "task", "endtask", "generate", "endgenerate", "genvar",
}
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.S)


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def verilog_instances(path):
    """Yield (module, cell, instance) for every instance in a structural netlist."""
    with open_text(path) as text:
        source = text.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    source = re.sub(r"\(\*.*?\*\)", " ", source, flags=re.S)
    source = re.sub(r"\bendmodule\b", "endmodule;", source)
    module = None
    for part in source.split(";"):
        part = part.strip()
        if not part:
            continue
        head = part.split(None, 1)[0]
        if head == "module":
            module = re.split(r"[\s(#]", part.split(None, 1)[1], 1)[0]
            continue
        if head == "endmodule":
            module = None
            continue
        if head in VERILOG_KEYWORDS or head.startswith("`"):
            continue
        match = INSTANCE.match(part)
        if match:
            yield module, match.group(1), match.group(3)


def def_tokens(path):
    with open_text(path) as text:
        for line in text:
            if line.lstrip().startswith("#"):
                continue
            for word in WORD.findall(line):
                yield word


def plain(name):
    """A DEF or Verilog name without its escapes: g_bank\\[0\\].q becomes g_bank[0].q."""
    return name.replace("\\", "")


class Def:
    """The parts of a DEF that the checks need: units, die, rows, components, pins and net connections."""

    def __init__(self, path, nets=False):
        self.path = path
        self.read_nets = nets
        self.nets = {}         # name: [(instance or "PIN", pin)], names without escapes
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = []   # dicts: name, master, status, x, y, orient, halo
        self.pins = []         # dicts: name, direction, layer, x, y, box
        self.blockages = []
        self.sections = set()
        self._read()

    def _read(self):
        words = list(def_tokens(self.path))
        i = 0
        count = len(words)
        while i < count:
            word = words[i]
            if word == "UNITS" and words[i + 1] == "DISTANCE":
                self.units = int(words[i + 3])
                i += 4
            elif word == "DIEAREA":
                end = words.index(";", i)
                numbers = [int(w) for w in words[i + 1:end] if re.fullmatch(r"-?\d+", w)]
                xs, ys = numbers[0::2], numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
                i = end + 1
            elif word == "ROW":
                end = words.index(";", i)
                row = words[i:end]
                self.rows.append({"site": row[2], "x": int(row[3]), "y": int(row[4]), "orient": row[5],
                                  "count": int(row[7]) if len(row) > 7 and row[6] == "DO" else 1,
                                  "step": int(row[11]) if len(row) > 11 and row[10] == "STEP" else 0})
                i = end + 1
            elif word in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") and i + 2 < count and words[i + 2] == ";":
                self.sections.add(word)
                i = self._section(words, i + 3, word)
            else:
                i += 1

    def _section(self, words, i, kind):
        while words[i] != "END":
            if words[i] != "-":
                i += 1
                continue
            end = words.index(";", i)
            item = words[i + 1:end]
            if kind == "NETS":
                if self.read_nets:
                    self.nets[plain(item[0])] = self._connections(item)
            elif kind == "COMPONENTS":
                self.components.append(self._component(item))
            elif kind == "PINS":
                self.pins.append(self._pin(item))
            else:
                self.blockages.append(item)
            i = end + 1
        return i + 2

    @staticmethod
    def _connections(item):
        found = []
        j = 1
        while j + 3 < len(item) and item[j] == "(" and item[j + 3] == ")":
            found.append((plain(item[j + 1]), plain(item[j + 2])))
            j += 4
        return found

    @staticmethod
    def _component(item):
        found = {"name": plain(item[0]), "master": item[1], "status": None, "x": None, "y": None, "orient": None, "halo": None}
        for j, word in enumerate(item):
            if word in ("PLACED", "FIXED", "COVER") and item[j + 1] == "(":
                found.update(status=word, x=int(item[j + 2]), y=int(item[j + 3]), orient=item[j + 5])
            elif word == "UNPLACED":
                found["status"] = word
            elif word == "HALO":
                numbers = [w for w in item[j + 1:j + 6] if re.fullmatch(r"-?\d+", w)]
                found["halo"] = tuple(int(w) for w in numbers[:4])
        return found

    @staticmethod
    def _pin(item):
        found = {"name": plain(item[0]), "direction": None, "use": "SIGNAL", "layer": None, "x": None, "y": None,
                 "box": None, "orient": None}
        j = 1
        while j < len(item):
            word = item[j]
            if word == "DIRECTION":
                found["direction"] = item[j + 1]
            elif word == "USE":
                found["use"] = item[j + 1]
            elif word == "LAYER" and found["layer"] is None:
                found["layer"] = item[j + 1]
                numbers = [int(w) for w in item[j + 2:j + 12] if re.fullmatch(r"-?\d+", w)][:4]
                if len(numbers) == 4:
                    found["box"] = tuple(numbers)
            elif word in ("PLACED", "FIXED", "COVER") and item[j + 1] == "(":
                found["x"], found["y"], found["orient"] = int(item[j + 2]), int(item[j + 3]), item[j + 5]
            j += 1
        return found

    def core(self):
        """The box that the rows cover, in DEF units; the die where there are no rows."""
        if not self.rows:
            return self.die
        heights = sorted({row["y"] for row in self.rows})
        pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
        return (min(row["x"] for row in self.rows), heights[0],
                max(row["x"] + row["count"] * row["step"] for row in self.rows), heights[-1] + pitch)


def lef_macros(paths):
    """{name: {"size": (w, h), "class": str, "pins": {pin: (direction, [(layer, box)])}}} from LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open_text(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "MACRO":
                    macro = {"size": None, "class": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif head == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif head == "CLASS" and pin is None:
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif head == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = [None, []]
                elif head == "DIRECTION" and pin is not None:
                    macro["pins"][pin][0] = words[1]
                elif head == "LAYER" and pin is not None:
                    layer = words[1]
                elif head == "RECT" and pin is not None and layer is not None:
                    numbers = [float(w) for w in words[1:] if re.fullmatch(r"-?[\d.]+", w)][:4]
                    macro["pins"][pin][1].append((layer, tuple(numbers)))
                elif head == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                        layer = None
                    elif words[1] in macros and macros[words[1]] is macro:
                        macro = None
    return macros
