#!/usr/bin/env python3
import argparse
import collections
import re

parser = argparse.ArgumentParser(description="nets of the release netlist that the refused-flag change taps, found by function")
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "HI", "LO", "GCLK")

# output functions of the library's cells
functions = {}
liberty = open(args.liberty).read()
for cell_match in re.finditer(r'\bcell \("?(\w+)"?\)', liberty):
    end = liberty.find("\n    cell (", cell_match.end())
    body = liberty[cell_match.end():end if end > 0 else len(liberty)]
    for pin_match in re.finditer(r'pin \("?(\w+)"?\) \{(.*?)\n        \}', body, re.S):
        function = re.search(r'function : "([^"]*)"', pin_match.group(2))
        if function and 'direction : "output"' in pin_match.group(2):
            functions[(cell_match.group(1), pin_match.group(1))] = function.group(1)

# instances, drivers and loads of the netlist
instances = {}
drivers = {}
loads = collections.defaultdict(list)
netlist = open(args.netlist).read()
for match in re.finditer(r"^\s*(sky130_\S+)\s+(\S+)\s*\((.*?)\);", netlist, re.S | re.M):
    master, name, body = match.groups()
    name = name.lstrip("\\")
    pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))


def register(name):
    matches = [instance for instance in instances if instance.startswith(name + "$")]
    if len(matches) != 1:
        raise SystemExit(f"taps: {len(matches)} registers named {name}")
    return matches[0]


def output_net(name):
    return instances[register(name)][1]["Q"]


def is_register(master):
    return re.search(r"__(s?df|dl|edf)", master) is not None


# Every net in the fan-out of the given registers, up to a depth, is evaluated over all values of those registers at
# once, one bit of a Python integer for each combination. A net that depends on any other signal is dropped.
def evaluate(variables, depth):
    count = len(variables)
    patterns = 1 << count
    every = (1 << patterns) - 1
    values = {}
    for index, net in enumerate(variables):
        value = 0
        for pattern in range(patterns):
            if pattern >> index & 1:
                value |= 1 << pattern
        values[net] = value

    def value_of(net):
        if net in values:
            return values[net]
        values[net] = None
        if net not in drivers:
            return None
        name, pin = drivers[net]
        master, pins = instances[name]
        function = functions.get((master, pin))
        if function is None or is_register(master):
            return None
        inputs = {}
        for input_pin in set(re.findall(r"\b([A-Z]\w*)\b", function)):
            if input_pin not in pins:
                return None
            input_value = value_of(pins[input_pin])
            if input_value is None:
                return None
            inputs[input_pin] = input_value
        expression = re.sub(r"\b([A-Z]\w*)\b", r'inputs["\1"]', function.replace("!", "~"))
        values[net] = eval(expression) & every
        return values[net]

    frontier = list(variables)
    reached = set()
    for _ in range(depth):
        following = []
        for net in frontier:
            for name, _ in loads.get(net, []):
                master, pins = instances[name]
                if is_register(master):
                    continue
                for pin, out_net in pins.items():
                    if (master, pin) in functions and out_net not in reached:
                        reached.add(out_net)
                        following.append(out_net)
        frontier = following
    return {net: value_of(net) for net in sorted(reached) if value_of(net) is not None}, values, every


# The nets that carry a function are given strongest driver first, since every tap gains a long wire.
def strength(net):
    master = instances[drivers[net][0]][0]
    return -int(re.search(r"_(\d+)$", master).group(1))


def find(name, variables, target, depth=8):
    results, values, every = evaluate(variables, depth)
    wanted = target(values) & every
    nets = sorted((net for net, value in results.items() if value == wanted), key=lambda net: (strength(net), net))
    if not nets:
        raise SystemExit(f"taps: no net is {name}")
    return nets


address = [output_net(f"u_ahb_port.core_addr[{bit}]") for bit in range(2, 16)]


def bit(values, number):
    return values[address[number - 2]]


def address_zero(values, bits):
    result = -1
    for number in bits:
        result &= ~bit(values, number)
    return result


state = [output_net(f"u_gap_seq.reg_state[{bit}]") for bit in range(3)]
request = output_net("u_ahb_port.reg_req")

taps = collections.OrderedDict()
# the decode of a low register that a read may address (index 0 to 11), inverted
def low_read(values):
    index_low = 0
    for index in range(12):
        term = -1
        for number in range(2, 6):
            term &= bit(values, number) if index >> (number - 2) & 1 else ~bit(values, number)
        index_low |= term
    return address_zero(values, range(6, 16)) & index_low


# address bits 15 to 6 at zero, from the buffered bits and the partial decodes that the release's own decode reads
def address_any(values, bits):
    result = 0
    for number in bits:
        result |= bit(values, number)
    return result


# Bit 9 is taken inverted, since every net that carries it upright runs on met4.
for number in (10, 15):
    taps[f"address_{number}"] = find(f"address bit {number}", address, lambda v, n=number: bit(v, n))
taps["address_9_n"] = find("address bit 9 inverted", address, lambda v: ~bit(v, 9))
taps["address_11_to_14"] = find("any of address bits 11 to 14", address, lambda v: address_any(v, range(11, 15)))
taps["address_6_to_8"] = find("any of address bits 6 to 8", address, lambda v: address_any(v, range(6, 9)))
# The read data's select, east of the register file, takes index 2 from a net of its own, since one net cannot reach
# both sides; it comes first, so that the longer way gets the stronger net.
taps["index_2_n_read"] = find("address bits 5 to 2 not at 2", address, lambda v: ~(address_zero(v, (5, 4, 2)) & bit(v, 3)))
taps["index_2_n"] = taps["index_2_n_read"]
taps["idle_request_n"] = find("no request in the idle state", state + [request],
                              lambda v: ~(~v[state[0]] & ~v[state[1]] & ~v[state[2]] & v[request]))
taps["write"] = [output_net("u_ahb_port.core_write")]
taps["write_data_6"] = [output_net("u_ahb_port.core_wdata[6]")]
taps["error_next"] = [instances[register("u_gap_seq.reg_error_q")][1]["D"]]

# The read data register's next state comes from an o21ai whose B1 holds the old value (a nand2 of the register's own
# output) and whose A inputs carry the new data; the flag enters on B1, off the SRAM's read path on A2.
read_register = register("u_gap_seq.reg_rdata_q[6]")
next_driver, _ = drivers[instances[read_register][1]["D"]]
master, pins = instances[next_driver]
hold_driver, _ = drivers.get(pins.get("B1"), (None, None))
if "__o21ai_" not in master or hold_driver is None or \
        instances[read_register][1]["Q"] not in instances[hold_driver][1].values():
    raise SystemExit(f"taps: reg_rdata_q[6] is not loaded through an o21ai with its hold term on B1 ({master} {next_driver})")
taps["read_data_6_hold"] = [pins["B1"]]

# The flag's clear is the register file's own: the clear pin's net of reg_error_q, which must come from the core reset
# synchronizer's last stage through buffers and the synchronizer's test-mode bypass alone, and not from the bridge's
# reset. The bypass passes the core reset port itself in test mode.
BUFFERS = r"__(buf|clkbuf|dlygate\w*|clkdlybuf\w*)_\d+$"


def source(net):
    while net in drivers:
        name, pin = drivers[net]
        master, pins = instances[name]
        if not re.search(BUFFERS, master):
            return net
        net = pins["A"]
    return net


reset_net = instances[register("u_gap_seq.reg_error_q")][1]["RESET_B"]
bypass_net = source(reset_net)
name, pin = drivers[bypass_net]
master, pins = instances[name]
if "__mux2_" not in master or source(pins["A1"]) != "core_rst_n":
    raise SystemExit(f"taps: the clear of reg_error_q comes from {master} {name}, not the core reset bypass")
last_stage = source(pins["A0"])
if drivers.get(last_stage, ("", ""))[0] != register("u_core_reset_sync.stage[1]"):
    raise SystemExit(f"taps: the core reset bypass takes {last_stage}, not the synchronizer's last stage")
taps["core_reset"] = [reset_net]

with open(args.output, "w") as output:
    for name, nets in taps.items():
        output.write(name + " " + " ".join(nets) + "\n")
        print(f"taps: {name}: {' '.join(nets)}")
