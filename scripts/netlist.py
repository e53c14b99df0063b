import gzip
import re

DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])*|[{},]")


def bit_name(token):
    """One net bit as a plain string: \\a[3]  and a[3] both become a[3]."""
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []               # names in declaration order
        self.direction = {}           # port name to input or output
        self.widths = {}              # bus name to (msb, lsb)
        self.instances = []           # (cell, name, {pin bit: net bit})
        self.assigns = []             # (target bit, source bit)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def expand(expression, module):
    """The net bits of a connection, most significant first."""
    bits = []
    for token in TOKEN.findall(expression):
        if token in "{},":
            continue
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            value = token.split("'")[1][1:].replace("_", "")
            if token.split("'")[1][0] in "bB":
                bits += [f"1'b{digit}" for digit in value.rjust(width, "0")]
            else:
                bits += [f"1'b{(int(value, 16 if token.split(chr(39))[1][0] in 'hH' else 10) >> shift) & 1}"
                         for shift in range(width - 1, -1, -1)]
            continue
        name = bit_name(token)
        ranged = re.match(r"^([^\[]+)\[(\d+):(\d+)\]$", name)
        if ranged:
            base, msb, lsb = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if msb >= lsb else 1
            bits += [f"{base}[{index}]" for index in range(msb, lsb + step, step)]
        elif token.startswith("\\"):
            bits.append(name)
        else:
            bits += module.bits(name)
    return bits


def connections(text):
    """Yield (pin, expression) from the body of an instance."""
    position = 0
    while True:
        dot = text.find(".", position)
        if dot < 0:
            return
        opening = text.find("(", dot)
        pin = text[dot + 1:opening].strip()
        depth = 0
        for index in range(opening, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        yield pin, text[opening + 1:index]
        position = index + 1


def read(paths):
    """Every module of the structural netlists, by name."""
    modules = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            source = handle.read()
        source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
        source = re.sub(r"//[^\n]*", " ", source)
        source = re.sub(r"\(\*.*?\*\)", " ", source, flags=re.S)
        source = re.sub(r"\bendmodule\b", ";endmodule;", source)
        module = None
        pending = []
        for statement in source.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] == "module":
                name = re.split(r"[\s(#]", words[1], 1)[0]
                module = Module(name)
                modules[name] = module
                continue
            if words[0] == "endmodule":
                for cell, name, body in pending:
                    module.instances.append((cell, name, body))
                module = None
                pending = []
                continue
            if module is None:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind = declaration.group(1)
                for name in re.split(r"\s*,\s*", declaration.group(5).strip()):
                    name = bit_name(name.strip())
                    if declaration.group(2):
                        module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if kind != "wire":
                        module.ports.append(name)
                        module.direction[name] = kind
                continue
            if words[0] == "assign":
                target, source_expression = words[1].split("=", 1)
                pending.append(("=", target, source_expression))
                continue
            match = re.match(r"^(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if match:
                pending.append((match.group(1), bit_name(match.group(2)), match.group(3)))
                continue
            raise ValueError(f"{path}: unread statement in {module.name}: {statement[:120]}")

    # Connections are expanded once every bus width of the module is known.
    for module in modules.values():
        instances = []
        for cell, name, body in module.instances:
            if cell == "=":
                targets = expand(name, module)
                sources = expand(body, module)
                if len(targets) != len(sources):
                    raise ValueError(f"{module.name}: assign of {len(sources)} bits to {len(targets)}")
                module.assigns += list(zip(targets, sources))
                continue
            pins = {}
            for pin, expression in connections(body):
                nets = expand(expression, module)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    pins.update({f"{pin}[{len(nets) - 1 - index}]": net for index, net in enumerate(nets)})
            instances.append((cell, name, pins))
        module.instances = instances
    return modules
