import re

# Output pins of the kit cells; every other pin is an input
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT"}

MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)")


class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self, path, top):
        with open(path) as source:
            self.text = source.read()
        header = None
        for match in MODULE.finditer(self.text):
            if match.group(1) == top:
                header = match
        if header is None:
            raise ValueError(f"{path}: no module {top}")
        body_end = self.text.index("endmodule", header.end())
        body = self.text[header.end():body_end]

        # PORTS
        self.inputs = set()
        self.outputs = set()
        for direction, _, high, low, name in DECLARATION.findall(body):
            if high:
                bits = [f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            else:
                bits = [name]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        # INSTANCES
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        for match in INSTANCE.finditer(body):
            master = match.group(1)
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = match.group(2).strip()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
            span = (header.end() + match.start(1), header.end() + match.end())
            instance = Instance(master, name, pins, span)
            self.instances[name] = instance
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))


# Buffers, inverters and the hold delay cells
def is_buffer(instance):
    return re.match(r"sg13g2_(buf|inv|dlygate4sd[123])_\d+$", instance.master) is not None


def is_inverter(instance):
    return instance.master.startswith("sg13g2_inv_")


def buffer_output(instance):
    return instance.pins.get("Y" if is_inverter(instance) else "X", "")


def is_scan_flop(instance):
    return "SCD" in instance.pins
