import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        if not re.search(r"^\s*module\s+\w+", text, re.M):
            raise SystemExit(f"{path}: no module")

        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if not high else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction

        # cells by name: master and pin to net
        self.cells = {}
        for master, name, body in INSTANCE.findall(text):
            if master == "module":
                continue
            pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
            self.cells[name.lstrip("\\").rstrip()] = (master, pins)

        self.assigned = {left.lstrip("\\"): right.lstrip("\\") for left, right in ASSIGN.findall(text)}
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net and not net.startswith("{"):
                    self.driver[net] = (name, pin)

    def resolve(self, net):
        """The net behind a chain of assignments."""
        for _ in range(len(self.assigned)):
            if net not in self.assigned:
                break
            net = self.assigned[net]
        return net

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1].get(pin)

    def logic_cells(self):
        """Standard cells that are neither macros nor tap, fill or decap cells."""
        return [name for name, (master, _) in self.cells.items()
                if "_ASAP7_" in master and not PHYSICAL.match(master)]
