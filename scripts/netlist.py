import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_LEF = os.path.join(KIT, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")
SRAM_LEF = os.path.join(KIT, "sky130_sram_macros", "lef", "sky130_sram_2kbyte_1rw1r_32x512_8.lef")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


# LEF VIEWS
def read_lef(paths=(CELL_LEF, SRAM_LEF)):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def plain(name):
    return name[1:] if name.startswith("\\") else name


# STRUCTURAL VERILOG
class Netlist:
    def __init__(self, path, masters=None):
        self.masters = masters if masters is not None else read_lef()
        self.ports = {}                     # port bit -> direction
        self.instances = {}                 # name -> (master, {pin: net})
        self.loads = {}                     # net -> [(instance, pin)]
        self.drivers = {}                   # net -> (instance, pin)
        self.alias = {}
        self.top = None
        self.read(path)

    def read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        tokens = TOKEN.findall(text)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        widths = {}
        for words in statements:
            if not words:
                continue
            if words[0] == "module":
                self.top = plain(words[1])
            elif words[0] in ("input", "output", "inout", "wire"):
                rest = words[1:]
                high = low = None
                if rest and rest[0] == "[":
                    high, low = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    name = plain(name)
                    if words[0] != "wire":
                        if high is None:
                            self.ports[name] = words[0]
                        else:
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = words[0]
                    widths[name] = (high, low)
            elif words[0] == "assign":
                equals = words.index("=")
                left = self.bits(words[1:equals], widths)
                right = self.bits(words[equals + 1:], widths)
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths: {' '.join(words)}")
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif words[0] in ("endmodule", "timescale"):
                continue
            else:
                self.instance(words, widths)
        if self.top is None:
            raise NetlistError(f"{path} holds no module")

        for name, (master, pins) in self.instances.items():
            directions = self.masters[master]["pins"]
            for pin, net in pins.items():
                net = self.net(net)
                if directions.get(pin.split("[")[0], directions.get(pin, "INPUT")) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        # Outputs of the block are loads of the net that an assign or a cell gives them.
        for name, direction in self.ports.items():
            net = self.net(name)
            if direction == "input":
                self.drivers.setdefault(net, ("PORT", name))
            else:
                self.loads.setdefault(net, []).append(("PORT", name))

    def bits(self, words, widths):
        if words and words[0] == "{":
            parts = []
            group = []
            for word in words[1:-1]:
                if word == ",":
                    parts.append(group)
                    group = []
                else:
                    group.append(word)
            parts.append(group)
            return [bit for part in parts for bit in self.bits(part, widths)]
        if len(words) == 1 and "'" in words[0]:
            size, value = words[0].split("'")
            digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:].zfill(int(size))
            return [f"1'b{digit}" for digit in digits]
        name = plain(words[0])
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if len(words) != 1:
            raise NetlistError(f"expression not understood: {' '.join(words)}")
        high, low = widths.get(name, (None, None))
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def instance(self, words, widths):
        master, name = words[0], plain(words[1])
        if words[2] != "(":
            raise NetlistError(f"statement not understood: {' '.join(words[:6])}")
        if master not in self.masters:
            raise NetlistError(f"{name}: cell {master} is in no LEF")
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise NetlistError(f"{name}: connection not understood")
            pin = words[position + 1]
            depth = 0
            end = position + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            expression = words[position + 3:end]
            position = end + 1
            if not expression:
                continue
            nets = self.bits(expression, widths)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        self.instances[name] = (master, pins)

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        net = self.instances[name][1].get(pin)
        return None if net is None else self.net(net)


# BUFFERS AND INVERTERS
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_\d+$")


def through(netlist, instance):
    master = netlist.master(instance)
    if BUFFER.search(master):
        return "X", 0
    if INVERTER.search(master):
        return "Y", 1
    return None, 0
