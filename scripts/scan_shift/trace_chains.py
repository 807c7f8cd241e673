#!/usr/bin/env python3
import argparse
import re
import sys

CORE_CHAINS = 15
CHAIN_CLOCKS = ["clk"] * CORE_CHAINS + ["cfg_clk"]
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|[./])stage1_q")

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + NAME + r"(?:\[\d+\])?)\s*=\s*(" + NAME + r"(?:\[\d+\])?|\d+'b[01])\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(" + NAME + r")\s*;", re.M)
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
OUTPUT = re.compile(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def net_name(token):
    return token.strip()


def read_netlist(path):
    text = open(path).read()
    top = MODULE.search(text)
    if not top:
        sys.exit(f"FAIL scan chains: no module in {path}")
    body = top.group(2)

    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction

    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            if net and not net.startswith("{"):
                connections[pin] = net_name(net)
        instances[net_name(name)] = (cell, connections)

    assigns = [(net_name(left), net_name(right)) for left, right in ASSIGN.findall(body)]
    return top.group(1), ports, instances, assigns


def read_outputs(paths):
    outputs = {}
    for path in paths:
        for name, body in MODULE.findall(open(path).read()):
            outputs[name] = set(OUTPUT.findall(body))
    return outputs


SPARE_FLOP = re.compile(r"^spare_g\d+_flop$")


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_inverter(cell):
    return cell.startswith("INV")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


class Netlist:
    def __init__(self, ports, instances, assigns, outputs):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = {}
        self.aliases = {}
        for name, (cell, connections) in instances.items():
            for pin, net in connections.items():
                if pin in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in assigns:
            self.aliases.setdefault(right, []).append(left)
            self.driver.setdefault(left, ("assign", right))

    # SI pins and scan outputs reachable from a net through buffers and inverters
    def scan_targets(self, net):
        targets = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and self.ports.get(current) == "output":
                targets.append(("port", current, inversions))
            for alias in self.aliases.get(current, []):
                pending.append((alias, inversions))
            for name, pin in self.loads.get(current, []):
                cell = self.instances[name][0]
                if pin == "SI" and is_scan_flop(cell):
                    targets.append(("flop", name, inversions))
                elif pin == "A" and (is_buffer(cell) or is_inverter(cell)):
                    output = self.instances[name][1].get("Y")
                    if output:
                        pending.append((output, inversions + is_inverter(cell)))
        return targets

    # input port behind a net through buffers only
    def buffered_source(self, net):
        for _ in range(64):
            if self.ports.get(net) == "input":
                return net
            driver = self.driver.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            cell, connections = self.instances[name]
            if not is_buffer(cell):
                return None
            net = connections.get("A")
        return None

    # clock port behind a clock pin, through clock gates and single-input cells
    def clock_root(self, net, cache):
        path = []
        root = None
        for _ in range(128):
            if net in cache:
                root = cache[net]
                break
            path.append(net)
            if self.ports.get(net) == "input":
                root = net
                break
            driver = self.driver.get(net)
            if driver is None:
                break
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            cell, connections = self.instances[name]
            if cell.startswith("ICG"):
                net = connections.get("CLK")
                continue
            inputs = [n for p, n in connections.items() if p != pin]
            if len(inputs) != 1:
                break
            net = inputs[0]
        for visited in path:
            cache[visited] = root
        return root


def trace(netlist, chain_count):
    chains = []
    errors = []
    on_chain = {}
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        flops = []
        inversions = 0
        end = None
        net = port
        for _ in range(len(netlist.instances) + 1):
            targets = netlist.scan_targets(net)
            if len(targets) != 1:
                where = flops[-1] if flops else port
                found = ", ".join(t[1] for t in targets) or "nothing"
                errors.append(f"chain {index}: {where} reaches {found}, not one scan input or scan_out")
                break
            kind, name, extra = targets[0]
            inversions += extra
            if kind == "port":
                end = name
                break
            if name in on_chain:
                errors.append(f"chain {index}: {name} is reached again (already on chain {on_chain[name]})")
                break
            on_chain[name] = index
            flops.append(name)
            inversions += 1
            net = netlist.instances[name][1].get("QN")
            if net is None:
                errors.append(f"chain {index}: {name} has no QN connection")
                break
        chains.append({"index": index, "flops": flops, "inverted": inversions % 2, "end": end})
        if end is not None and end != f"scan_out[{index}]":
            errors.append(f"chain {index}: ends on {end}, not scan_out[{index}]")
    return chains, errors, on_chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--cells", action="store_true", help="print the cell types that the netlist uses")
    parser.add_argument("--lengths")
    parser.add_argument("--inversions")
    arguments = parser.parse_args()

    top, ports, instances, assigns = read_netlist(arguments.netlist)
    used = sorted({cell for cell, _ in instances.values()})
    if arguments.cells:
        print("\n".join(used))
        return 0

    outputs = read_outputs(arguments.models)
    missing = [cell for cell in used if cell not in outputs]
    if missing:
        print(f"FAIL scan chains: no simulation model for {' '.join(missing)}")
        return 1

    netlist = Netlist(ports, instances, assigns, outputs)
    chain_count = len([p for p in ports if p.startswith("scan_in[")])
    chains, errors, on_chain = trace(netlist, chain_count)
    if chain_count != len(CHAIN_CLOCKS):
        errors.append(f"{chain_count} scan inputs, {len(CHAIN_CLOCKS)} chains expected")

    # clocks and synchronizer stages
    cache = {}
    for chain in chains:
        expected = CHAIN_CLOCKS[chain["index"]] if chain["index"] < len(CHAIN_CLOCKS) else None
        roots = {}
        for name in chain["flops"]:
            root = netlist.clock_root(instances[name][1].get("CLK"), cache)
            roots.setdefault(root, []).append(name)
        chain["clock"] = " ".join(sorted(str(root) for root in roots))
        for root, names in roots.items():
            if root != expected:
                errors.append(f"chain {chain['index']}: {len(names)} flops on {root}, not {expected} (first {names[0]})")
        if chain["flops"] and SYNCHRONIZER_FIRST_STAGE.search(chain["flops"][-1]):
            errors.append(f"chain {chain['index']}: ends on synchronizer first stage {chain['flops'][-1]}")
        for name in chain["flops"]:
            if SYNCHRONIZER_FIRST_STAGE.search(name):
                print(f"note: chain {chain['index']} passes synchronizer first stage {name}")

    # a clock gate whose test enable is off scan_en still shifts while its functional enable
    # happens to be high, which a random pattern keeps high, so the connection is checked here
    # spare flops are the second exception to full scan: every input on their group's tie-low
    tie_low = {connections.get("L") for cell, connections in instances.values() if cell.startswith("TIELO")}
    spares = sorted(name for name, (cell, _) in instances.items() if is_scan_flop(cell) and SPARE_FLOP.match(name))
    for name in spares:
        connections = instances[name][1]
        loose = [pin for pin in ("CLK", "D", "SE", "SI") if connections.get(pin) not in tie_low]
        if loose:
            errors.append(f"spare flop {name}: {' '.join(loose)} not on a tie-low")
        if name in on_chain:
            errors.append(f"spare flop {name} is on a chain")
    print(f"{len(spares)} spare flops, every input on a tie-low unless listed below")

    off_enable = []
    for name, (cell, connections) in instances.items():
        if name in spares:
            continue
        if is_scan_flop(cell) or cell.startswith("ICG"):
            if netlist.buffered_source(connections.get("SE")) != "scan_en":
                off_enable.append(name)
    if off_enable:
        errors.append(f"{len(off_enable)} scan flops or clock gates with SE not on scan_en (first {off_enable[0]})")

    scan_flops = [name for name, (cell, _) in instances.items() if is_scan_flop(cell) and name not in spares]
    unchained = [name for name in scan_flops if name not in on_chain]
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain (first {unchained[0]})")
    for name, (cell, connections) in sorted(instances.items()):
        if cell.startswith("DFF"):
            print(f"not scanned: {name} ({cell})")

    print(f"{'chain':>5}  {'clock':<8} {'flops':>6}  {'inverted':>8}  end")
    for chain in chains:
        print(f"{chain['index']:>5}  {chain['clock']:<8} {len(chain['flops']):>6}  {chain['inverted']:>8}  {chain['end']}")
    print(f"{len(scan_flops)} scan flops, {len(on_chain)} on chains")

    # a broken chain gets length 0, which the testbench counts as a failure
    if arguments.lengths:
        with open(arguments.lengths, "w") as lengths, open(arguments.inversions, "w") as inversions:
            for chain in chains:
                length = len(chain["flops"]) if chain["end"] else 0
                lengths.write(f"{length:04x} // chain {chain['index']} {chain['clock']}\n")
                inversions.write(f"{chain['inverted']}\n")

    for error in errors:
        print(f"FAIL scan chains: {error}")
    if errors:
        return 1
    print(f"PASS scan chains: {len(chains)} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
