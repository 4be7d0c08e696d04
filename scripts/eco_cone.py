#!/usr/bin/env python3
import argparse
import re
import sys

GENERATED_NET = re.compile(r"^_\d+_$")
DRIVE_SUFFIX = re.compile(r"_\d+$")
BUFFER_FUNCTIONS = {"sg13g2_buf", "sg13g2_dlygate4sd1", "sg13g2_dlygate4sd2", "sg13g2_dlygate4sd3"}


def read_liberty(paths):
    """Pin directions, and which cells are registers, macros or blocks."""
    outputs = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]:$]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|ff_bank|statetable)\s*\(", line):
                    sequential.add(cell)
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs, sequential


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0] + "".join(text[1:].split()[1:])
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//.*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.ports = set()
        self.cells = {}      # instance -> master
        self.pins = {}       # instance -> {pin: net}
        self.driver = {}     # net -> (instance, pin)
        self.loads = {}      # net -> [(instance, pin)]
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                body = re.sub(r"^\w+\s*(\[[^\]]*\])?", "", statement)
                for name in body.split(","):
                    self.ports.add(net_name(name))
                continue
            if keyword in ("module", "wire", "endmodule", "reg", "supply0", "supply1", "tri"):
                continue
            if keyword == "assign":
                raise SystemExit(f"{path}: assignments are not handled: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                if statement.startswith("endmodule"):
                    continue
                raise SystemExit(f"{path}: unread statement: {statement[:80]}")
            master, instance, body = match.group(1), net_name(match.group(2)), match.group(3)
            self.cells[instance] = master
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                if not net.strip():
                    continue
                net = net.strip() if net.strip().startswith("{") else net_name(net)
                connections[pin] = net
                if pin in outputs.get(master, ()):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
            self.pins[instance] = connections

    def function(self, instance):
        return DRIVE_SUFFIX.sub("", self.cells[instance])


def main():
    parser = argparse.ArgumentParser(description="gates that a functional ECO adds to a routed netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--pin", nargs="+", required=True, help="REGISTER/PIN of the new netlist")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Each changed register pin's cone is walked back until it meets a net that the
    # routed netlist has: a port, an output of a register or macro of the same name, an
    # RTL-named net with a driver of the same function, or the output of a gate of the
    # same function on the same inputs. Buffers of the routed netlist are looked through.
    outputs, sequential = read_liberty(args.liberty)
    routed = Netlist(args.routed, outputs)
    new = Netlist(args.new, outputs)
    anchored = lambda master: master in sequential or not outputs.get(master) or \
        not master.startswith("sg13g2_") or master.startswith("RM_")

    # Every routed net's root: the net behind any chain of buffers.
    def root(net):
        seen = set()
        while net in routed.driver and net not in seen:
            seen.add(net)
            instance, _ = routed.driver[net]
            if routed.function(instance) not in BUFFER_FUNCTIONS:
                break
            net = routed.pins[instance]["A"]
        return net

    # Existing gates by function and the roots of their inputs.
    gates = {}
    for instance, master in routed.cells.items():
        if anchored(master) or routed.function(instance) in BUFFER_FUNCTIONS:
            continue
        pins = routed.pins[instance]
        outs = [pin for pin in pins if pin in outputs[master]]
        if len(outs) != 1:
            continue
        key = (routed.function(instance),
               tuple(sorted((pin, root(net)) for pin, net in pins.items() if pin not in outs)))
        gates.setdefault(key, pins[outs[0]])

    added = []          # (name, master, {pin: ("routed"|"new", net)})
    mapping = {}

    def map_net(net):
        if net in mapping:
            return mapping[net]
        if net.startswith("{") or "'" in net:
            raise SystemExit(f"constant or bus {net} in the cone is not handled")
        if net in new.ports and net not in new.driver:
            result = ("routed", net)
        elif net not in new.driver:
            raise SystemExit(f"net {net} has no driver in {args.new}")
        else:
            instance, pin = new.driver[net]
            master = new.cells[instance]
            if anchored(master):
                if instance not in routed.pins or pin not in routed.pins[instance]:
                    raise SystemExit(f"{instance}/{pin} of {args.new} is not in {args.routed}")
                result = ("routed", routed.pins[instance][pin])
            elif (not GENERATED_NET.match(net) and net in routed.driver
                  and routed.function(routed.driver[net][0]) == new.function(instance)):
                result = ("routed", net)
            else:
                inputs = {p: map_net(n) for p, n in new.pins[instance].items() if p != pin}
                key = (new.function(instance),
                       tuple(sorted((p, root(n)) for p, (kind, n) in inputs.items())))
                if all(kind == "routed" for kind, _ in inputs.values()) and key in gates:
                    result = ("routed", gates[key])
                else:
                    connections = dict(inputs)
                    connections[pin] = ("new", net)
                    added.append((f"{args.prefix}{len(added) + 1}", master, connections))
                    result = ("new", net)
        mapping[net] = result
        return result

    moved = []
    for spec in args.pin:
        instance, pin = spec.rsplit("/", 1)
        if instance not in new.pins or pin not in new.pins[instance]:
            raise SystemExit(f"{spec} is not in {args.new}")
        if instance not in routed.pins:
            raise SystemExit(f"{instance} is not in {args.routed}")
        target = map_net(new.pins[instance][pin])
        current = routed.pins[instance].get(pin)
        if target[0] == "routed" and root(target[1]) == root(current or ""):
            print(f"{spec}: unchanged", file=sys.stderr)
            continue
        moved.append((instance, pin, target))

    def tcl(text):
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cone.py from {args.new} and {args.routed}.\n")
        out.write("set eco_cells {\n")
        for name, master, _ in added:
            out.write(f"    {{{name} {master}}}\n")
        out.write("}\nset eco_pins {\n")
        for name, _, connections in added:
            for pin, (kind, net) in sorted(connections.items()):
                out.write(f"    {{{name} {pin} {kind} {tcl(net)}}}\n")
        for instance, pin, (kind, net) in moved:
            out.write(f"    {{{tcl(instance)} {pin} {kind} {tcl(net)}}}\n")
        out.write("}\n")
    for name, master, connections in added:
        print(f"add {name} {master} " + " ".join(f"{p}={k}:{n}" for p, (k, n) in sorted(connections.items())))
    for instance, pin, (kind, net) in moved:
        print(f"move {instance}/{pin} from {routed.pins[instance].get(pin)} to {kind}:{net}")
    if not added and not moved:
        raise SystemExit("no change found")


if __name__ == "__main__":
    main()
