"""Fan-in cones of the registers that an RTL change alters, from the netlists before and after it."""
import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"module\s+pce\s*\(.*?\);(.*)endmodule", text, re.S).group(1)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            bits = [name] if not width else [f"{name}[{bit}]" for bit in range(int(width), -1, -1)]
            for bit in bits:
                ports[bit] = kind
    cells = {}
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(((?:[^()])*)\)", connections):
            bits = split_bus(nets)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        cells[name] = (master, pins)
    return ports, cells


def is_register(master):
    return master.startswith("DFF") or master.startswith("SDF")


def is_boundary(master):
    return is_register(master) or master.startswith("ICG") or master.startswith("fakeregfile")


def is_output(master, pin):
    return pin.split("[")[0] in OUTPUT_PINS or (master.startswith("fakeregfile") and pin.startswith("rdata_out"))


class Netlist:
    def __init__(self, path):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.memo = {}

    def source(self, net):
        """Boundary that a net starts at, or None for a gate's output."""
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return "constant " + net[-1]
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return "port " + net
            return "undriven " + net
        cell, pin = self.driver[net]
        master = self.cells[cell][0]
        if is_boundary(master):
            return f"cell {cell} {pin}"
        if master.startswith("TIEHI"):
            return "constant 1"
        if master.startswith("TIELO"):
            return "constant 0"
        return None

    def signature(self, net):
        """Hash of a net's fan-in structure up to registers, ports and macros, blind to gate and net names."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            boundary = self.source(current)
            if boundary is not None:
                self.memo[current] = hashlib.sha1(boundary.encode()).hexdigest()
                stack.pop()
                continue
            cell, out_pin = self.driver[current]
            master, pins = self.cells[cell]
            inputs = [pins[pin] for pin in sorted(pins) if not is_output(master, pin)]
            missing = [bit for bit in inputs if bit not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            text = master + " " + out_pin + " " + " ".join(f"{pin}={self.memo[pins[pin]]}" for pin in sorted(pins)
                                                           if not is_output(master, pin))
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        """Every input pin of a register, clock gate or macro, and every output port, with the net that feeds it."""
        points = {}
        for name, (master, pins) in self.cells.items():
            if not is_boundary(master):
                continue
            for pin, net in pins.items():
                if not is_output(master, pin) and pin not in ("CLK", "clk", "rclk", "wclk"):
                    points[f"{name}/{pin}"] = net
        for port, kind in self.ports.items():
            if kind == "output":
                points[port] = port
        return points

    def cone(self, net, gates):
        stack = [net]
        while stack:
            current = stack.pop()
            if self.source(current) is not None:
                continue
            cell = self.driver[current][0]
            if cell in gates:
                continue
            gates.add(cell)
            master, pins = self.cells[cell]
            stack.extend(net for pin, net in pins.items() if not is_output(master, pin))
        return gates


def net_reference(netlist, net, names):
    boundary = netlist.source(net)
    if boundary is None:
        return names.setdefault(net, f"eco_net_{len(names)}")
    kind, _, rest = boundary.partition(" ")
    if kind == "port":
        return "port:" + rest
    if kind == "cell":
        cell, pin = rest.split(" ")
        return f"cell:{cell}:{pin}"
    if kind == "constant":
        return "constant:" + rest
    raise SystemExit(f"FAIL cone: net {net} is undriven in the new netlist")


def main():
    netlist_path, registers_path, out_path = sys.argv[1:4]
    netlist = Netlist(netlist_path)
    with open(registers_path) as handle:
        registers = [line.strip() for line in handle if line.strip() and not line.startswith("#")]

    # Buffers carry no function, so the copy leaves them out and joins their loads to their input.
    def through_buffers(net):
        while netlist.source(net) is None:
            cell = netlist.driver[net][0]
            master, pins = netlist.cells[cell]
            if not master.startswith("BUF"):
                break
            net = pins["A"]
        return net

    names = {}
    gates = set()
    lines = []
    for register in registers:
        if register not in netlist.cells:
            raise SystemExit(f"FAIL cone: register {register} is not in {netlist_path}")
        master, pins = netlist.cells[register]
        if not is_register(master) or "D" not in pins:
            raise SystemExit(f"FAIL cone: {register} is not a register with a D input ({master})")
        net = through_buffers(pins["D"])
        lines.append(f"register {register} D {net_reference(netlist, net, names)}")
        for cell in sorted(netlist.cone(net, set())):
            if not netlist.cells[cell][0].startswith("BUF"):
                gates.add(cell)

    for cell in sorted(gates):
        master, pins = netlist.cells[cell]
        connections = []
        for pin in sorted(pins):
            net = pins[pin] if is_output(master, pin) else through_buffers(pins[pin])
            connections.append(f"{pin}={net_reference(netlist, net, names)}")
        lines.append(f"gate {master} " + " ".join(connections))

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(registers)} registers, {len(gates)} gates, {len(names)} nets")


if __name__ == "__main__":
    main()
