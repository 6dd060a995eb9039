#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import liberty  # noqa: E402
import netlist  # noqa: E402


class ScanError(Exception):
    pass


class TraceError(Exception):
    def __init__(self, message, stages):
        super().__init__(message)
        self.stages = stages


class Report:
    def __init__(self, name, quiet=False):
        self.name = name
        self.quiet = quiet
        self.failures = 0

    def say(self, text):
        if not self.quiet:
            print("scan %s: %s" % (self.name, text), flush=True)

    def fail(self, text):
        self.failures += 1
        if not self.quiet:
            print("FAIL scan %s: %s" % (self.name, text), flush=True)


def need_tool(name):
    if shutil.which(name) is None:
        raise ScanError("no %s on the path" % name)


def run_tool(command, log, limit, what, environment=None):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=limit, env=environment)
    except subprocess.TimeoutExpired:
        raise ScanError("%s timed out after %d s (log %s)" % (what, limit, log))
    except OSError as error:
        raise ScanError("%s did not start: %s" % (what, error))
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-12:]
        raise ScanError("%s exited with %d (log %s):\n  %s" % (what, result.returncode, log, "\n  ".join(tail)))


# a database is written out as a netlist by openroad
def netlist_of(design, target, limit):
    if not os.path.isfile(design):
        raise ScanError("no design %s" % design)
    if design.endswith(".v"):
        return design
    if not design.endswith(".odb"):
        raise ScanError("%s is neither a database (.odb) nor a netlist (.v)" % design)
    need_tool("openroad")
    if os.path.exists(target):
        os.remove(target)
    environment = dict(os.environ, SCAN_ODB=os.path.abspath(design), SCAN_NETLIST=os.path.abspath(target))
    run_tool(["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(HERE, "write_netlist.tcl")],
             target + ".log", limit, "openroad writing the netlist of %s" % design, environment)
    if not os.path.isfile(target):
        raise ScanError("openroad wrote no netlist for %s" % design)
    return target


class Design:
    def __init__(self, paths, liberty_paths):
        self.paths = paths
        self.modules = {}
        self.texts = {}
        for path in paths:
            modules, self.texts[path] = netlist.read_modules(path)
            for module in modules:
                if module.name in self.modules:
                    raise ScanError("module %s is in %s and in %s"
                                    % (module.name, self.modules[module.name].path, path))
                self.modules[module.name] = module
        masters = {instance.master for module in self.modules.values() for instance in module.instances}
        wanted = masters - set(self.modules)
        self.cells = liberty.read_cells(liberty_paths, wanted)
        missing = sorted(wanted - set(self.cells))
        if missing:
            raise ScanError("no Liberty cell for %s" % ", ".join(missing))
        self.roles = {name: liberty.role_of(cell) for name, cell in self.cells.items()}
        for module in self.modules.values():
            netlist.bind(module, self.cells, self.modules)
        self.links = {}
        self.clocks = {}
        self.networks = {}

    def role(self, instance):
        return self.roles.get(instance.master)

    def instances(self):
        return sum(len(module.instances) for module in self.modules.values())

    # a chain through a block, from an output port bit back to an input port bit
    def link(self, module, bit):
        key = (module.name, bit)
        if key not in self.links:
            try:
                self.links[key] = self.trace(module, bit)
            except TraceError as error:
                self.links[key] = error
        if isinstance(self.links[key], TraceError):
            raise self.links[key]
        return self.links[key]

    # from a net back to the input port that it shifts from, with the stages
    # from that port on
    def trace(self, module, net):
        stages = []
        seen = set()
        reader = net
        while True:
            driver = module.drivers.get(net)
            if driver is None:
                if net.startswith("1'b"):
                    raise TraceError("ends at %s, which is tied to %s" % (reader, net), stages)
                raise TraceError("ends at %s, whose net %s has no driver" % (reader, net), stages)
            if driver[0] == "port":
                stages.reverse()
                return driver[1], stages
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            if (id(instance), pin) in seen:
                raise TraceError("loops back to %s/%s" % (instance.name, pin), stages)
            seen.add((id(instance), pin))
            if instance.master in self.modules:
                try:
                    data, inner = self.link(self.modules[instance.master], pin)
                except TraceError as error:
                    raise TraceError("enters %s at %s and %s" % (instance.name, pin, error), stages)
                stages.append(("block", instance, inner))
            else:
                role = self.role(instance)
                if role.kind in ("buffer", "inverter"):
                    stages.append((role.kind, instance, None))
                elif role.kind == "scan_flop" and pin == role.output:
                    stages.append(("flop", instance, None))
                elif not self.cells[instance.master].inputs():
                    raise TraceError("reaches the tie cell %s (%s)" % (instance.name, instance.master), stages)
                else:
                    raise TraceError("reaches %s/%s (%s), which is neither a buffer, an inverter nor a scan "
                                     "flop's output" % (instance.name, pin, instance.master), stages)
                data = role.data
            net = instance.pins.get(data)
            reader = "%s/%s" % (instance.name, data)
            if net is None:
                raise TraceError("ends at %s, which is not connected" % reader, stages)

    # the input port bit that a clock net comes from
    def clock_port(self, module, net):
        key = (module.name, net)
        if key in self.clocks:
            return self.clocks[key]
        start = net
        seen = set()
        while True:
            driver = module.drivers.get(net)
            if driver is None:
                raise ScanError("%s: the clock net %s ends at %s, which has no driver" % (module.name, start, net))
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            role = self.role(instance)
            if id(instance) in seen or role is None or role.kind not in ("buffer", "inverter", "clock_gate") \
                    or pin != role.output:
                raise ScanError("%s: the clock net %s comes from %s/%s (%s), not from a port through buffers "
                                "and clock gates" % (module.name, start, instance.name, pin, instance.master))
            seen.add(id(instance))
            net = instance.pins.get(role.clock or role.data)
            if net is None:
                raise ScanError("%s: %s has no clock input" % (module.name, instance.name))
        self.clocks[key] = driver[1]
        return driver[1]

    # the clock ports of a module and its blocks, and their flops and latches
    # by instance path
    def storage(self, module):
        clocks = set()
        flops = []
        latches = []
        for instance in module.instances:
            if instance.master in self.modules:
                block_clocks, block_flops, block_latches = self.storage(self.modules[instance.master])
                for port in block_clocks:
                    net = instance.pins.get(port)
                    if net is None:
                        raise ScanError("%s: clock pin %s/%s is not connected" % (module.name, instance.name, port))
                    clocks.add(self.clock_port(module, net))
                flops.extend((instance,) + path for path in block_flops)
                latches.extend((instance,) + path for path in block_latches)
                continue
            role = self.role(instance)
            if role.kind in ("scan_flop", "flop"):
                flops.append((instance,))
                net = instance.pins.get(role.clock)
                if net is None:
                    raise ScanError("%s: flop %s has no clock" % (module.name, instance.name))
                clocks.add(self.clock_port(module, net))
            elif role.kind == "latch":
                latches.append((instance,))
        return clocks, flops, latches

    # the instances that take no part in shifting, and the input ports that
    # the others reach
    def network(self, module, scan_out):
        if module.name in self.networks:
            return self.networks[module.name]
        kept = set()
        reached = set()
        pending = []
        if module.directions.get(scan_out) == "output":
            pending.extend(module.port_bits(scan_out))
        for instance in module.instances:
            if instance.master in self.modules:
                inputs = self.network(self.modules[instance.master], scan_out)[1]
                pending.extend(instance.pins[port] for port in inputs if port in instance.pins)
                continue
            role = self.role(instance)
            if role.kind in ("scan_flop", "flop", "latch", "clock_gate"):
                kept.add(id(instance))
                pending.extend(instance.pins[pin] for pin in role.network if pin in instance.pins)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = module.drivers.get(net)
            if driver is None:
                continue
            if driver[0] == "port":
                reached.add(driver[1])
                continue
            if driver[0] == "assign":
                pending.append(driver[1])
                continue
            _, instance, pin = driver
            if instance.master in self.modules:
                if pin not in self.modules[instance.master].port_bits(scan_out):
                    raise ScanError("%s: shifting depends on %s/%s, which is no scan output; run with --logic full"
                                    % (module.name, instance.name, pin))
                continue
            if id(instance) in kept:
                continue
            kept.add(id(instance))
            pending.extend(instance.pins[pin] for pin in self.role(instance).network if pin in instance.pins)
        held = [instance for instance in module.instances
                if instance.master not in self.modules and id(instance) not in kept]
        self.networks[module.name] = (held, reached)
        return held, reached


class Chain:
    def __init__(self, index, scan_in, scan_out):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.error = None
        self.flops = []
        self.parities = []
        self.inverting = 0
        self.inverters = 0
        self.buffers = 0

    def add(self, design, stages, prefix=()):
        for kind, instance, inner in stages:
            if kind == "block":
                self.add(design, inner, prefix + (instance,))
            elif kind == "buffer":
                self.buffers += 1
            else:
                if kind == "inverter" or design.role(instance).inverting:
                    self.inverting += 1
                if kind == "inverter":
                    self.inverters += 1
                else:
                    self.flops.append(prefix + (instance,))
                    self.parities.append(self.inverting % 2)

    def length(self):
        return len(self.flops)

    def parity(self):
        return self.inverting % 2


def path_name(path):
    return "/".join(instance.name for instance in path)


def trace_chains(design, top, scan_in, scan_out, report):
    for port, direction in ((scan_in, "input"), (scan_out, "output")):
        if top.directions.get(port) != direction:
            raise ScanError("%s has no %s port %s" % (top.name, direction, port))
    count = len(top.port_bits(scan_out))
    for port in (scan_in, scan_out):
        if top.port_bits(port) != ["%s[%d]" % (port, index) for index in range(count - 1, -1, -1)]:
            raise ScanError("%s and %s must both be [%d:0]" % (scan_in, scan_out, count - 1))
    chains = []
    for index in range(count):
        chain = Chain(index, "%s[%d]" % (scan_in, index), "%s[%d]" % (scan_out, index))
        chains.append(chain)
        try:
            source, stages = design.trace(top, chain.scan_out)
        except TraceError as error:
            # the flops between the break and the scan output
            chain.add(design, list(reversed(error.stages)))
            chain.error = "%s traces back through %d flops and %s" % (chain.scan_out, chain.length(), error)
            report.fail("chain %d: %s" % (index, chain.error))
            continue
        chain.add(design, stages)
        if source != chain.scan_in:
            chain.error = "%s traces back through %d flops to %s, not to %s" % (
                chain.scan_out, chain.length(), source, chain.scan_in)
        elif not chain.flops:
            chain.error = "%s traces back to %s through no flop" % (chain.scan_out, source)
        if chain.error:
            report.fail("chain %d: %s" % (index, chain.error))
            continue
        report.say("chain %d: %s to %s, %d flops, %d inverters, %d buffers, %d inverting stages, so the chain %s"
                   % (index, chain.scan_in, chain.scan_out, chain.length(), chain.inverters, chain.buffers,
                      chain.inverting, "inverts" if chain.parity() else "does not invert"))
    return chains


def check_storage(design, top, chains, report):
    clocks, flops, latches = design.storage(top)
    placed = {}
    for chain in chains:
        for path in chain.flops:
            key = tuple(id(instance) for instance in path)
            if key in placed:
                report.fail("flop %s is on chain %d and on chain %d" % (path_name(path), placed[key], chain.index))
            placed[key] = chain.index
    loose = [path for path in flops if tuple(id(instance) for instance in path) not in placed]
    plain = [path for path in loose if design.role(path[-1]).kind != "scan_flop"]
    report.say("%d flops, %d on the chains, clocked from %s"
               % (len(flops), len(placed), ", ".join(sorted(clocks)) or "no port"))
    if loose:
        report.fail("%d flops are on no chain (%d of them are not scan flops), among them %s"
                    % (len(loose), len(plain), ", ".join(path_name(path) for path in loose[:3])))
    if latches:
        report.fail("%d latches outside the clock gates are on no chain, among them %s"
                    % (len(latches), ", ".join(path_name(path) for path in latches[:3])))
    for port in clocks:
        if "[" in port:
            raise ScanError("the clock port bit %s cannot be driven by the harness" % port)
    return clocks


def read_chain_list(path):
    chains = {}
    current = None
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise ScanError("cannot read the chain list %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"chain (\d+) (\d+)", line)
        if match:
            current = int(match.group(1))
            chains[current] = (int(match.group(2)), [])
        elif line.startswith("  ") and line.strip() and current is not None:
            chains[current][1].append(re.sub(r"\\(.)", r"\1", line.strip()))
        else:
            raise ScanError("%s:%d: cannot read '%s'" % (path, number, line))
    for index, (count, names) in chains.items():
        if count != len(names):
            raise ScanError("%s: chain %d says %d flops and lists %d" % (path, index, count, len(names)))
    return chains


def compare_chains(chains, path, report):
    listed = read_chain_list(path)
    if sorted(listed) != list(range(len(chains))):
        report.fail("%s lists chains %s, the netlist has %d" % (path, sorted(listed), len(chains)))
    for chain in chains:
        if chain.error or chain.index not in listed:
            continue
        names = [path_name(flop) for flop in chain.flops]
        wanted = listed[chain.index][1]
        if names == wanted:
            continue
        position = next((index for index, (have, want) in enumerate(zip(names, wanted)) if have != want),
                        min(len(names), len(wanted)))
        report.fail("chain %d differs from %s at position %d: the netlist has %s, the list %s"
                    % (chain.index, path, position, names[position] if position < len(names) else "no flop",
                       wanted[position] if position < len(wanted) else "no flop"))
    report.say("chains compared with %s" % path)


def escaped(name):
    return "\\%s " % name


def write_harness(path, top, clocks, enable, scan_in, scan_out, count):
    connections = [".%s(clock)" % escaped(port) for port in sorted(clocks)]
    connections += [".%s(scan_en)" % escaped(enable), ".%s(scan_in)" % escaped(scan_in),
                    ".%s(scan_out)" % escaped(scan_out)]
    lines = ["module scan_harness (clock, scan_en, scan_in, scan_out);",
             "  input clock;",
             "  input scan_en;",
             "  input [%d:0] scan_in;" % (count - 1),
             "  output [%d:0] scan_out;" % (count - 1),
             "  %s top (" % escaped(top.name),
             ",\n".join("    " + connection for connection in connections),
             "  );",
             "endmodule"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Cells whose outputs reach only D inputs, clock gate enables, macros and
# functional outputs are held unknown in a copy of the netlist. A pass then
# holds for every value that they could take, and the run takes a fraction
# of the time that it takes with every cell switching.
def write_held(design, top, scan_out, out, report):
    held = {}
    pending = [top]
    while pending:
        module = pending.pop()
        if module.name not in held:
            held[module.name] = design.network(module, scan_out)[0]
            pending.extend(design.modules[instance.master] for instance in module.instances
                           if instance.master in design.modules)
    sources = []
    cells = set()
    total = 0
    kept = 0
    for index, (path, text) in enumerate(design.texts.items()):
        starts = {}
        for module in design.modules.values():
            if module.path == path:
                starts.update((instance.start, instance) for instance in held.get(module.name, []))
                total += len(module.instances)
                kept += len(module.instances) - len(held.get(module.name, []))
        pieces = []
        position = 0
        for start in sorted(starts):
            instance = starts[start]
            if not text.startswith(instance.master, start):
                raise ScanError("%s: instance %s does not start with its cell name" % (path, instance.name))
            pieces += [text[position:start], instance.master + "_held"]
            position = start + len(instance.master)
            cells.add(instance.master)
        pieces.append(text[position:])
        target = os.path.join(out, "shift_%d.v" % index)
        with open(target, "w") as stream:
            stream.write("".join(pieces))
        sources.append(target)
    report.say("%d of %d instances take part in shifting, the other %d are held unknown"
               % (kept, total, total - kept))
    return sources, cells


def write_simulation(args, design, top, chains, clocks, report):
    out = args.out
    traced = [chain for chain in chains if not chain.error]
    count = len(chains)

    # patterns: one of length L to load, a second to unload what the flops held
    longest = max(chain.length() for chain in traced)
    length = longest + args.margin
    cycles = 2 * length
    generator = random.Random(args.seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]
    vectors = []
    for cycle in range(cycles):
        unknown = compared = expected = applied = 0
        for chain in chains:
            bit = 1 << chain.index
            applied |= bit * streams[chain.index][cycle]
            if chain.error:
                continue
            if cycle < chain.length():
                unknown |= bit
            else:
                compared |= bit
                expected |= bit * (streams[chain.index][cycle - chain.length()] ^ chain.parity())
        vectors.append("%0*x" % (count, ((unknown << count | compared) << count | expected) << count | applied))
    with open(os.path.join(out, "vectors.hex"), "w") as stream:
        stream.write("\n".join(vectors) + "\n")

    # the state of every flop once the first pattern is in
    probes = []
    with open(os.path.join(out, "loaded.hex"), "w") as loaded, \
            open(os.path.join(out, "scan_flops.vh"), "w") as task:
        task.write("task check_flops;\n  begin\n")
        for chain in traced:
            for position, path in enumerate(chain.flops):
                state = streams[chain.index][length - 1 - position] ^ chain.parities[position]
                reference = "dut.top." + ".".join(escaped(instance.name) for instance in path)
                loaded.write("%d\n" % state)
                task.write("    check_flop(%d, %d, %s.%s);\n"
                           % (len(probes), chain.index, reference, design.role(path[-1]).output))
                probes.append((chain, position, path))
        task.write("  end\nendtask\n")

    sources = design.paths
    held_cells = set()
    if args.logic == "held":
        sources, held_cells = write_held(design, top, args.scan_out, out, report)
    with open(os.path.join(out, "models.v"), "w") as stream:
        stream.write("`timescale 1ps / 1ps\n")
        for name in sorted(design.cells):
            stream.write(liberty.model(design.cells[name]))
        for name in sorted(held_cells):
            stream.write(liberty.held_model(design.cells[name], name + "_held"))
    write_harness(os.path.join(out, "harness.v"), top, clocks, args.scan_enable, args.scan_in, args.scan_out,
                  count)
    report.say("patterns of %d bits (longest chain %d, margin %d, seed %d), %d cycles at %g ns"
               % (length, longest, args.margin, args.seed, cycles, args.period))
    parameters = {"CHAINS": count, "CYCLES": cycles, "LOAD": length, "FLOPS": len(probes), "PERIOD": args.period}
    return sources, parameters, probes, length


def run_simulation(args, sources, parameters, report):
    out = args.out
    image = os.path.join(out, "scan.vvp")
    if os.path.exists(image):
        os.remove(image)
    started = time.time()
    command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", image, "-I", out]
    for key, value in parameters.items():
        command += ["-P", "scan_tb.%s=%s" % (key, value)]
    command += [os.path.join(HERE, "scan_tb.sv"), os.path.join(out, "harness.v"), os.path.join(out, "models.v")]
    run_tool(command + sources, os.path.join(out, "compile.log"), args.timeout, "iverilog")
    compiled = time.time() - started
    started = time.time()
    log = os.path.join(out, "simulation.log")
    run_tool(["vvp", "-n", image, "+vectors=" + os.path.join(out, "vectors.hex"),
              "+loaded=" + os.path.join(out, "loaded.hex")], log, args.timeout, "vvp")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.split("\n")[0]
    report.say("%s, %s cells: compiled in %.1f s, simulated in %.1f s"
               % (version, args.logic, compiled, time.time() - started))
    return log


def judge(report, chains, probes, length, log):
    summaries = {}
    ended = False
    wrong = {}
    with open(log) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if re.fullmatch(r"scan_tb: \d+ chains, \d+ cycles, \d+ flops, period [0-9.]+ ns", line) \
                or re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\S+\)", line) \
                or re.fullmatch(r"mismatch chain \d+ cycle \d+ scan_out \S expected \S", line):
            continue
        if re.fullmatch(r"scan_tb: end at \d+", line):
            ended = True
            continue
        match = re.fullmatch(r"chain (\d+) mismatches (\d+) first (-?\d+) wrong flops (\d+)", line)
        if match:
            summaries[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])
            continue
        match = re.fullmatch(r"flop (\d+) chain (\d+) state (\S) expected (\S)", line)
        if match:
            chain, position, path = probes[int(match.group(1))]
            if chain.index not in wrong or position < wrong[chain.index][0]:
                wrong[chain.index] = (position, path_name(path), match.group(3), match.group(4))
            continue
        if line.startswith("FAIL scan_tb: "):
            report.fail(line[len("FAIL scan_tb: "):])
            continue
        report.fail("the simulation printed an unexpected line: %s" % line)
    if not ended:
        report.fail("the simulation ended without its summary (log %s)" % log)
        return
    for chain in chains:
        if chain.error:
            continue
        if chain.index not in summaries:
            report.fail("chain %d: the simulation gave no result" % chain.index)
            continue
        mismatches, first, wrong_flops = summaries[chain.index]
        delay = chain.length()
        if mismatches == 0 and wrong_flops == 0:
            report.say("chain %d: PASS, %s follows %s after exactly %d cycles, %s, and every flop held its bit"
                       % (chain.index, chain.scan_out, chain.scan_in, delay,
                          "inverted" if chain.parity() else "not inverted"))
            continue
        if mismatches:
            if first < delay:
                where = "scan_out was known before %d shifts" % delay
            elif first < length:
                where = "the first pattern came out wrong"
            elif first < length + delay:
                where = "the bits held after the load came out wrong, from position %d" % (delay - 1 - first + length)
            else:
                where = "the second pattern came out wrong"
            report.fail("chain %d: %d of %d cycles mismatched, the first at cycle %d: %s"
                        % (chain.index, mismatches, 2 * length, first, where))
        if wrong_flops:
            if chain.index not in wrong:
                report.fail("chain %d: %d flops held a wrong bit, and none was listed" % (chain.index, wrong_flops))
                continue
            position, name, state, expected = wrong[chain.index]
            report.fail("chain %d: %d flops held a wrong bit after the load, the first at position %d (%s): %s, "
                        "expected %s" % (chain.index, wrong_flops, position, name, state, expected))


def simulate(args, report):
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        need_tool(tool)
    started = time.time()
    paths = [netlist_of(args.design, os.path.join(args.out, "top.v"), args.timeout)]
    for index, block in enumerate(args.block):
        paths.append(netlist_of(block, os.path.join(args.out, "block_%d.v" % index), args.timeout))
    design = Design(paths, args.liberty)
    if args.top not in design.modules or design.modules[args.top].path != paths[0]:
        raise ScanError("%s does not define %s" % (paths[0], args.top))
    top = design.modules[args.top]
    if top.directions.get(args.scan_enable) != "input":
        raise ScanError("%s has no input port %s" % (top.name, args.scan_enable))
    report.say("%s: %d instances of %d cells, read in %.1f s"
               % (", ".join([args.design] + args.block), design.instances(), len(design.cells),
                  time.time() - started))

    chains = trace_chains(design, top, args.scan_in, args.scan_out, report)
    clocks = check_storage(design, top, chains, report)
    if args.chains:
        compare_chains(chains, args.chains, report)
    else:
        report.say("no chain list given, so the chain order was not compared")
    if all(chain.error for chain in chains):
        raise ScanError("no chain to simulate")
    sources, parameters, probes, length = write_simulation(args, design, top, chains, clocks, report)
    log = run_simulation(args, sources, parameters, report)
    judge(report, chains, probes, length, log)


def arguments(argv=None):
    parser = argparse.ArgumentParser(description="scan shift simulation of a placed or routed netlist")
    parser.add_argument("--name", required=True, help="label of the printed lines")
    parser.add_argument("--design", required=True, help="database (.odb) or netlist (.v)")
    parser.add_argument("--block", action="append", default=[], help="database or netlist of a hardened block")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", help="the flow's chain list to compare with")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--logic", choices=("held", "full"), default="held",
                        help="hold the cells outside the shift network unknown, or simulate every cell")
    return parser.parse_args(argv)


def main():
    args = arguments()
    report = Report(args.name)
    started = time.time()
    try:
        simulate(args, report)
    except (ScanError, netlist.NetlistError, liberty.LibertyError) as error:
        report.fail(str(error))
    except Exception:
        report.fail("the script crashed:\n" + traceback.format_exc())
    report.say("%.1f s in all" % (time.time() - started))
    report.say("FAIL" if report.failures else "PASS")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
