import os
import re
import subprocess
from collections import defaultdict

from gate_sim import ROOT, CheckError

SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")
NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
TIE_KINDS = ("tiehi", "tielo")
HIGH_KINDS = ("nand", "aoi")
SEQUENTIAL_KINDS = ("flop", "latch")


def read_settings(names, path=SETTINGS):
    # Lists are joined onto one line, so the kit's table reads as words.
    script = f"source {{{path}}}\n" + "".join(f'puts "{name}\\t[join [set {name}]]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if result.returncode:
        raise CheckError(f"tclsh could not read {path}: {result.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckError(f"{path} sets no {', '.join(missing)}")
    return values


def read_kit(values):
    words = values["spare_kit"].split()
    if not words or len(words) % 3:
        raise CheckError(f"spare_kit is not a table of kind, master and count: {values['spare_kit']}")
    return {kind: (master, int(count)) for kind, master, count in zip(words[0::3], words[1::3], words[2::3])}


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = None
        self.pins = {}

    def data_inputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "INPUT" and use == "SIGNAL"]

    def clock_inputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "INPUT" and use == "CLOCK"]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"no LEF {path}")
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = pin = None
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["", "SIGNAL"]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    master.pins[pin] = tuple(master.pins[pin])
                    pin = None
                elif pin and words[0] == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif pin and words[0] == "USE":
                    master.pins[pin][1] = words[1]
    if not masters:
        raise CheckError(f"no cell in {' '.join(paths)}")
    return masters


def kit_library():
    values = read_settings(["tech_lef", "cell_lefs", "spare_kit"])
    return read_kit(values), read_lefs(values["cell_lefs"].split())


def netlist_ports(path):
    # Port bits and the nets of assign statements: a spare output on any of
    # them drives something.
    with open(path) as handle:
        text = handle.read()
    found = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                found.update(f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1))
            else:
                found.add(name)
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        found.update((left.lstrip("\\"), right.lstrip("\\")))
    return found


# SPARE CELLS
# A cell named spare_<c>_<r>_<kind><n> is a spare only when a tie cell of
# its group alone drives each of its data inputs and its outputs drive
# nothing, but for a gate's group clock net, which only the group's flops
# and latch take, and a tie cell's net into its own group. Any other cell of
# such a name is functional, and the reason is kept for the reports.
class Spares:
    def __init__(self, cells, masters, kit, ports=()):
        self.cells = cells
        self.masters = masters
        self.kit = kit
        self.ports = set(ports)
        self.on_net = defaultdict(list)
        for name, (_, pins) in cells.items():
            for pin, net in pins.items():
                self.on_net[net].append((name, pin))
        self.kinds = {}
        self.reasons = {}
        for name in cells:
            match = NAME.match(name)
            if not match:
                continue
            reason = self._structure(name, match)
            if reason:
                self.reasons[name] = reason
            else:
                self.kinds[name] = match.group(3)

    def _direction(self, name, pin):
        master = self.masters.get(self.cells[name][0])
        if master is None or pin not in master.pins:
            return None
        return master.pins[pin][0]

    def _structure(self, name, match):
        column, row, kind, _ = match.groups()
        group = f"spare_{column}_{row}"
        master_name, pins = self.cells[name]
        if kind not in self.kit:
            return f"{kind} is no kind of the spare kit"
        master = self.masters.get(master_name)
        if master is None:
            return f"its master {master_name} is in no LEF"

        # DATA INPUTS
        for pin in master.data_inputs():
            net = pins.get(pin)
            if net is None:
                return f"{pin} is not connected"
            if net in self.ports:
                return f"{pin} is on the port or assigned net {net}"
            drivers = [(other, other_pin) for other, other_pin in self.on_net[net]
                       if (other, other_pin) != (name, pin) and self._direction(other, other_pin) != "INPUT"]
            ties = [other for other, _ in drivers if self._is_tie(other, group)]
            if len(drivers) != 1 or len(ties) != 1:
                found = ", ".join(f"{other}/{other_pin}" for other, other_pin in drivers) or "nothing"
                return f"{pin} is driven by {found}, not by a tie cell of {group} alone"

        # OUTPUTS
        for pin in master.outputs():
            net = pins.get(pin)
            if net is None:
                continue
            if net in self.ports:
                return f"{pin} drives the port or assigned net {net}"
            loads = [(other, other_pin) for other, other_pin in self.on_net[net] if (other, other_pin) != (name, pin)]
            if kind == "gate":
                if net != f"{group}_clock":
                    if loads:
                        return f"{pin} drives {net}, not the group's clock net {group}_clock"
                    continue
                wrong = [f"{other}/{other_pin}" for other, other_pin in loads
                         if not self._is_group_clock_pin(other, other_pin, group)]
            elif kind in TIE_KINDS:
                wrong = [f"{other}/{other_pin}" for other, other_pin in loads
                         if not other.startswith(group + "_") or self._direction(other, other_pin) != "INPUT"]
            else:
                wrong = [f"{other}/{other_pin}" for other, other_pin in loads]
            if wrong:
                more = f" and {len(wrong) - 1} more" if len(wrong) > 1 else ""
                return f"{pin} drives {wrong[0]}{more}"
        return ""

    def _is_tie(self, name, group):
        match = NAME.match(name)
        if not match or f"spare_{match.group(1)}_{match.group(2)}" != group or match.group(3) not in TIE_KINDS:
            return False
        return self.cells[name][0] == self.kit.get(match.group(3), ("",))[0]

    def _is_group_clock_pin(self, name, pin, group):
        match = NAME.match(name)
        if not match or f"spare_{match.group(1)}_{match.group(2)}" != group or match.group(3) not in SEQUENTIAL_KINDS:
            return False
        master = self.masters.get(self.cells[name][0])
        return master is not None and pin in master.clock_inputs()

    def tie_kind(self, net):
        kinds = set()
        for name, _ in self.on_net.get(net, []):
            match = NAME.match(name)
            if match and match.group(3) in TIE_KINDS:
                kinds.add(match.group(3))
        return kinds.pop() if len(kinds) == 1 else None

    def is_spare(self, name):
        return name in self.kinds

    def of_kind(self, *kinds):
        return sorted(name for name, kind in self.kinds.items() if kind in kinds)

    def clock_nets(self):
        # The nets on the clock pins of the spare flops and latches, each
        # with the cells it clocks; a pin left open is named on its own.
        nets, open_pins = defaultdict(list), []
        for name in self.of_kind(*SEQUENTIAL_KINDS):
            master_name, pins = self.cells[name]
            for pin in self.masters[master_name].clock_inputs():
                if pin in pins:
                    nets[pins[pin]].append(name)
                else:
                    open_pins.append(f"{name}/{pin}")
        return dict(nets), open_pins


def load_netlist_spares(cells, netlist):
    kit, masters = kit_library()
    return Spares(cells, masters, kit, netlist_ports(netlist))


def listing(names, limit):
    text = ", ".join(names[:limit]) or "none"
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text
