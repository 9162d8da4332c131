#!/usr/bin/env python3
"""Inputs of the depth converters and filter multipliers change only with a valid operand, and data inputs
stop at an AND with their link's valid."""

import argparse
import re

from check_common import CheckError, Connectivity, fail, is_buffer, read_lef_pins, read_netlist, Vcd

# Pins that carry clock, load enable or scan into an operand's consumer, not operand data
CONTROL_PINS = {"CLK", "ENA", "SE", "SI"}

# Cells that may stand between a data input and its isolation gate
PORT_BUFFER = re.compile(r"^(BUF|HB\d)")
ISOLATION_GATE = re.compile(r"^AND2x")


class Group:
    def __init__(self, name, consumer, operands, valid):
        self.name = name
        self.consumer = consumer
        self.operands = operands
        self.valid = valid


def operand_groups(netlist):
    """Operand registers and the valid registers of their stage, by RTL register name."""
    groups = []
    test = "u_depth.u_test."
    for lane in range(4):
        groups.append(Group(
            f"depth converter {lane}",
            f"{test}g_convert[{lane}].u_convert.",
            [f"{test}d1_depth_q[{32 * lane + bit}]" for bit in range(32)],
            [f"{test}d1_valid_q", f"{test}d1_mask_q[{lane}]"]))
    lanes = sorted({int(match.group(1)) for name in netlist.instances
                    for match in [re.match(r"u_sampler\.g_lane\[(\d+)\]\.", name)] if match})
    if not lanes:
        raise CheckError("no sampler lane in the netlist")
    for lane in lanes:
        prefix = f"u_sampler.g_lane[{lane}].u_lane."
        groups.append(Group(
            f"filter multipliers, lane {lane}",
            f"{prefix}u_filter.",
            [f"{prefix}bank_fraction_{axis}[{bit}]" for axis in "uv" for bit in range(8)],
            [f"{prefix}bank_valid"]))
    return groups


def register_flops(netlist):
    """Flops by the RTL register name that synthesis keeps ahead of a '$' suffix."""
    flops = {}
    for name, master in netlist.masters.items():
        if re.match(r"(DFF|SDF)", master):
            flops[re.sub(r"\$.*$", "", name)] = name
    return flops


def output_net(connectivity, flop):
    outputs = connectivity.output_nets(flop)
    if "QN" in outputs:
        return outputs["QN"], True
    if "Q" in outputs:
        return outputs["Q"], False
    raise CheckError(f"flop {flop} has no output connected")


def trace_source(connectivity, net):
    """First cell other than a buffer or inverter behind a net, or the port."""
    for _ in range(64):
        if net in connectivity.netlist.ports:
            return net
        if net not in connectivity.driver:
            return None
        instance, _ = connectivity.driver[net]
        if not is_buffer(connectivity.netlist.masters[instance]):
            return instance
        net = next(iter(connectivity.input_nets(instance).values()))
    return None


def foreign_inputs(connectivity, group, operand_flops):
    """Data inputs of a consumer that come from anything but the group's operand registers."""
    netlist = connectivity.netlist
    members = [name for name in netlist.instances if name.startswith(group.consumer)]
    if not members:
        raise CheckError(f"no cell of {group.name} under {group.consumer}")
    found = set()
    for member in members:
        for pin, net in connectivity.input_nets(member).items():
            if pin in CONTROL_PINS:
                continue
            driver = connectivity.driver.get(net)
            if driver and driver[0].startswith(group.consumer):
                continue
            source = trace_source(connectivity, net)
            if source is None or source.startswith(group.consumer) or source in operand_flops:
                continue
            found.add(source)
    return len(members), sorted(found)


# Input isolation

class Link:
    def __init__(self, text):
        valid, _, ports = text.partition("=")
        self.valid = valid.strip()
        self.ports = [port.strip() for port in ports.split(",") if port.strip()]
        if not self.valid or not self.ports:
            raise CheckError(f"link {text!r} is not VALID=PORT,PORT,...")


class IsolatedBit:
    def __init__(self, port, bit, valid, output):
        self.port = port
        self.bit = bit
        self.valid = valid
        self.output = output


def port_bits(netlist, name):
    """Input bits of a port, lowest first."""
    if netlist.ports.get(name) == "input":
        return [name]
    bits = [(int(match.group(1)), port) for port, direction in netlist.ports.items() if direction == "input"
            for match in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", port)] if match]
    if not bits:
        raise CheckError(f"the netlist has no input port {name}")
    return [port for _, port in sorted(bits)]


def link_bits(netlist, link):
    """Every data bit of a link with the valid bit that qualifies it. A valid of L bits splits each data
    port into L equal lanes, lane 0 in the low bits."""
    valids = port_bits(netlist, link.valid)
    pairs = []
    for port in link.ports:
        bits = port_bits(netlist, port)
        if len(bits) % len(valids):
            raise CheckError(f"{port} has {len(bits)} bits, which do not split into {len(valids)} lanes "
                             f"of {link.valid}")
        width = len(bits) // len(valids)
        pairs += [(port, bit, valids[index // width]) for index, bit in enumerate(bits)]
    return pairs


def cells_behind(connectivity, net):
    """Cells that a net reaches through buffers alone, as (instance, pin)."""
    masters = connectivity.netlist.masters
    ends = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in connectivity.loads.get(net, []):
            outputs = list(connectivity.output_nets(instance).values())
            if PORT_BUFFER.match(masters[instance]) and len(outputs) == 1:
                pending.append(outputs[0])
            else:
                ends.append((instance, pin))
    return ends


def source_port(connectivity, net):
    """Input port behind a net through buffers and inverters, and whether it arrives inverted."""
    netlist = connectivity.netlist
    inverted = False
    for _ in range(64):
        if netlist.ports.get(net) == "input":
            return net, inverted
        if net not in connectivity.driver:
            return None, inverted
        instance, _ = connectivity.driver[net]
        master = netlist.masters[instance]
        inputs = connectivity.input_nets(instance)
        if not is_buffer(master) or len(inputs) != 1:
            return f"{instance} ({master})", inverted
        inverted ^= master.startswith(("INV", "CKINV"))
        net = next(iter(inputs.values()))
    return None, inverted


def isolation_structure(connectivity, links):
    """Isolation gate of every data bit, and what is wrong where there is none."""
    netlist = connectivity.netlist
    found = []
    misses = []
    for link in links:
        for port, bit, valid in link_bits(netlist, link):
            ends = cells_behind(connectivity, netlist.net(bit))
            if len(ends) != 1:
                cells = ", ".join(f"{instance} ({netlist.masters[instance]})" for instance, _ in ends[:3])
                reason = f"reaches {len(ends)} cells through buffers" + (f": {cells}" if cells else "")
                misses.append((port, bit, reason))
                continue
            gate, pin = ends[0]
            master = netlist.masters[gate]
            if not ISOLATION_GATE.match(master):
                misses.append((port, bit, f"reaches {gate} ({master}) pin {pin} first, which is no AND2"))
                continue
            inputs = connectivity.input_nets(gate)
            other = [net for name, net in inputs.items() if name != pin]
            source, inverted = source_port(connectivity, other[0]) if len(other) == 1 else (None, False)
            if source != valid or inverted:
                traced = "nothing" if source is None else ("the complement of " if inverted else "") + source
                misses.append((port, bit, f"{gate}'s other input comes from {traced}, not {valid}"))
                continue
            outputs = list(connectivity.output_nets(gate).values())
            found.append(IsolatedBit(port, bit, valid, outputs[0]))
    return found, misses


class PortActivity:
    def __init__(self):
        self.valid_samples = 0
        self.port_changes = 0
        self.changes = 0
        self.changes_without_valid = 0
        self.wrong_samples = 0
        self.first_fault = None

    def fault(self, time):
        if self.first_fault is None or time < self.first_fault:
            self.first_fault = time


def isolation_activity(dump, bits):
    """Each port's isolated outputs in one run: they change only while their valid is high or falls,
    and every sample of the dump's changes shows the port bit AND its valid."""
    ports = {}
    for bit in bits:
        activity = ports.setdefault(bit.port, PortActivity())
        activity.port_changes += len(dump.toggles(bit.bit))
        changes = dump.toggles(bit.output)
        activity.changes += len(changes)
        for time in changes:
            if dump.value_at(bit.valid, time) == "0" and dump.value_at(bit.valid, time - 1) == "0":
                activity.changes_without_valid += 1
                activity.fault(time)
        times = sorted({time for name in (bit.bit, bit.valid, bit.output) for time, _ in dump.changes[name]})
        for time in times:
            data, valid = dump.value_at(bit.bit, time), dump.value_at(bit.valid, time)
            if data not in "01" or valid not in "01":
                continue
            activity.valid_samples += valid == "1"
            if dump.value_at(bit.output, time) != ("1" if data == valid == "1" else "0"):
                activity.wrong_samples += 1
                activity.fault(time)
    return ports


def print_isolation(links, isolated, unisolated, runs, misses):
    """Tables of the input isolation, and its misses."""
    ports = [(link, port) for link in links for port in link.ports]
    gated = {}
    for bit in isolated:
        gated[bit.port] = gated.get(bit.port, 0) + 1
    faults = {}
    for port, bit, reason in unisolated:
        faults.setdefault(port, []).append((bit, reason))
    total = sum(gated.values()) + len(unisolated)
    print(f"\ninput isolation: {total} data bits of {len(ports)} ports, each to pass an AND2 with its link's valid")
    print(f"{'port':16} {'valid':16} {'bits':>6} {'isolated':>9}")
    for link, port in ports:
        bits = gated.get(port, 0) + len(faults.get(port, []))
        print(f"{port:16} {link.valid:16} {bits:6d} {gated.get(port, 0):9d}")
        if port in faults:
            bit, reason = faults[port][0]
            print(f"{'':16} {bit} {reason}")
            misses.append(f"{port} has {len(faults[port])} of {bits} bits without an isolation gate")

    if not isolated:
        return
    print(f"\n{'run':12} {'port':16} {'valid samples':>13} {'port changes':>12} {'gate changes':>12} "
          f"{'without valid':>13} {'not port AND valid':>18}")
    for run, activity, timescale_ps in runs:
        for link, port in ports:
            if port not in activity:
                continue
            counts = activity[port]
            print(f"{run:12} {port:16} {counts.valid_samples:13d} {counts.port_changes:12d} {counts.changes:12d} "
                  f"{counts.changes_without_valid:13d} {counts.wrong_samples:18d}")
            if counts.first_fault is not None:
                print(f"{'':12} first at {counts.first_fault * timescale_ps / 1000:.3f} ns")
            if counts.changes_without_valid:
                misses.append(f"run {run}: the isolated {port} changes {counts.changes_without_valid} times "
                              f"while {link.valid} is low")
            if counts.wrong_samples:
                misses.append(f"run {run}: the isolated {port} differs from {port} AND {link.valid} "
                              f"in {counts.wrong_samples} samples")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--vcd", nargs=2, action="append", metavar=("RUN", "FILE"), required=True)
    parser.add_argument("--scope", required=True, help="the design's scope in the dumps, dot separated")
    parser.add_argument("--clock", default="core_clk", help="clock port of the operand registers")
    parser.add_argument("--consumers", nargs="*", default=["depth converter"],
                        help="groups whose consumer may take data from their operand registers only")
    parser.add_argument("--input-isolation", action="append", default=[], metavar="VALID=PORT,PORT",
                        help="a link's valid input and its data inputs, each bit of which must reach an AND2 with "
                             "the valid through buffers alone; a valid of L bits splits each port into L lanes")
    parser.add_argument("--inputs-only", action="store_true",
                        help="judge the input isolation alone, without the converter and multiplier groups")
    arguments = parser.parse_args()
    if arguments.inputs_only and not arguments.input_isolation:
        parser.error("--inputs-only needs --input-isolation")

    try:
        netlist = read_netlist(arguments.netlist)
        connectivity = Connectivity(netlist, read_lef_pins(arguments.lef))
        groups = [] if arguments.inputs_only else operand_groups(netlist)
        links = [Link(text) for text in arguments.input_isolation]
        isolated, unisolated = isolation_structure(connectivity, links)
    except (CheckError, OSError) as error:
        fail(str(error))
    flops = register_flops(netlist)

    # Nets of operand and valid registers; a QN output holds the register's complement
    signals = {}
    misses = []
    for group in groups:
        for register in group.operands + group.valid:
            if register not in flops:
                fail(f"register {register} of {group.name} is not in the netlist")
            try:
                signals[register] = output_net(connectivity, flops[register])
            except CheckError as error:
                fail(str(error))
        if any(group.name.startswith(kind) for kind in arguments.consumers):
            operand_flops = {flops[register] for register in group.operands}
            try:
                cells, foreign = foreign_inputs(connectivity, group, operand_flops)
            except CheckError as error:
                fail(str(error))
            print(f"{group.name}: {cells} cells, fed by {len(operand_flops)} operand registers"
                  + (f" and {len(foreign)} other cells: {', '.join(foreign[:5])}" if foreign else " only"))
            if foreign:
                misses.append(f"{group.name} takes data from {len(foreign)} cells besides its operand registers")

    wanted = {net for net, _ in signals.values()}
    if groups:
        wanted.add(arguments.clock)
        print(f"\n{'run':12} {'group':28} {'cycles':>7} {'valid':>7} {'changes':>8} {'changes without valid':>22}")
    wanted |= {name for bit in isolated for name in (bit.bit, bit.valid, bit.output)}
    runs = []
    for run, path in arguments.vcd:
        try:
            dump = Vcd(path, arguments.scope, wanted)
        except (CheckError, OSError) as error:
            fail(str(error))
        if isolated:
            runs.append((run, isolation_activity(dump, isolated), dump.timescale_ps))
        if not groups:
            continue

        def value(register, time):
            net, inverted = signals[register]
            bit = dump.value_at(net, time)
            if bit not in "01":
                return None
            return (bit == "1") != inverted

        # A cycle is judged at its falling clock edge, once its registers have settled
        samples = [time for time, bit in dump.changes[arguments.clock] if bit == "0" and time != dump.start]
        if not samples:
            fail(f"{arguments.clock} does not toggle in {path}")
        for group in groups:
            toggle_times = sorted({time for register in group.operands
                                   for time in dump.toggles(signals[register][0])})
            valid_cycles = sum(1 for time in samples if all(value(register, time) for register in group.valid))
            bad = [time for time in toggle_times if not all(value(register, time) for register in group.valid)]
            print(f"{run:12} {group.name:28} {len(samples):7d} {valid_cycles:7d} {len(toggle_times):8d} {len(bad):22d}")
            if bad:
                first = ", ".join(f"{time * dump.timescale_ps / 1000:.3f}" for time in bad[:5])
                print(f"{'':12} first at {first} ns")
                misses.append(f"run {run}: {group.name} changes {len(bad)} times without a valid operand")

    if links:
        print_isolation(links, isolated, unisolated, runs, misses)

    if misses:
        fail("; ".join(misses))
    if groups:
        print("PASS: converter and multiplier inputs change only with a valid operand")
    if links:
        print(f"PASS: every bit of the {sum(len(link.ports) for link in links)} data inputs passes an AND2 with its "
              f"link's valid right behind the port, and the gates pass data only while it is high")


if __name__ == "__main__":
    main()
